import argparse
import pathlib
import re
import sys


def liberty_conditions(path):
    text = path.read_text()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+);", text)
    if not voltage or not temperature:
        sys.exit(f"views_notes: no nominal voltage or temperature in {path}")
    return float(voltage.group(1)), float(temperature.group(1))


def reference_pins(path):
    pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", path.read_text()))
    if not pins:
        sys.exit(f"views_notes: {path} names no reference pin for its port budgets")
    return sorted(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="NAME:SIGNOFF_CORNER")
    parser.add_argument("--empty-cells", nargs="*", default=[])
    args = parser.parse_args()

    corners = [entry.split(":") for entry in args.corners]
    sram_arcs = {}
    for name, _ in corners:
        record = args.work / name / "sram_arcs.txt"
        if not record.exists():
            sys.exit(f"views_notes: {record} is missing")
        sram_arcs[name] = [line for line in record.read_text().splitlines() if line.strip()]

    if args.parasitics == "signoff":
        names = ", ".join(args.spef.replace("CORNER", signoff) for _, signoff in corners)
        parasitics = f"the sign-off extraction ({names})"
    elif args.parasitics == "extract":
        parasitics = "an OpenRCX extraction of the database, the same at every corner"
    else:
        parasitics = "global-route estimates, so these views are not for hand-off"

    lines = [
        "Moorhen-RDU hand-off views",
        "==========================",
        "",
        "rdu_top is the FP64 row-reduction slice, a flat hard macro on ASAP7 with a",
        "900 MHz core clock (clk) and a 100 MHz register-port clock (reg_clk).",
        f"These views were written by 'make views' from {args.odb},",
        f"with parasitics from {parasitics}.",
        "",
        "Views",
        "-----",
        "",
        "rdu_top.gds             layout, top cell rdu_top",
        "rdu_top.lef             abstract: outline, pins, obstructions on M1 to M7, supply pins on M9",
        "rdu_top.v               netlist without supplies and without taps, fillers and decaps",
        "rdu_top_pg.v            netlist with VDD and VSS and every physical cell, for LVS",
        "rdu_top_func.sdc        functional mode constraints",
        "rdu_top_shift.sdc       scan shift constraints",
    ]
    for name, signoff in corners:
        voltage, temperature = liberty_conditions(args.views / f"rdu_top_{name}.lib")
        lines.append(f"rdu_top_{name}.lib".ljust(24) + f"timing model at {signoff} ({voltage:g} V, {temperature:g} C)")
        lines.append(f"rdu_top_{name}.spef".ljust(24) + f"parasitics for {signoff}")
    lines += [
        "",
        "Integration",
        "-----------",
        "",
        "- The chip grid joins the block on its M9 straps. The block's own M8 mesh lies",
        "  under them and is not in the abstract, so chip M8 must be kept off the block.",
        "- The delay arcs of the timing models (clock to output, clock tree) are nominal",
        "  and take the chip's derates like any cell. The setup and hold values already",
        "  hold the block's own derates (5% on cells and nets, 10% on the SRAMs), since",
        "  a derate on the instance never reaches a check. Only rst_n and reg_rst_n keep",
        "  nominal setup values, since they are asynchronous and bounded by a max delay",
        "  of one period rather than checked at a register.",
        "- Each clock-to-output table is set to the block's own nominal arrival at the",
        "  load that the SDC puts on its port (10 fF on the result port, 4 fF on the",
        "  others) and follows the output driver's slope elsewhere. It is the latest",
        "  path, and it also serves as the earliest.",
        "- The port budgets in the SDC count from the mean clock arrival at the block's",
        "  registers, through a reference register named in each file:",
    ]
    for mode in ("func", "shift"):
        for pin in reference_pins(args.views / f"rdu_top_{mode}.sdc"):
            lines.append(f"  {mode}: {pin}")
    lines += [
        "",
        "SRAM",
        "----",
        "",
        "The six SRAMs (fakeregfile_64x64) come from the ASAP7 platform with one typical",
        "Liberty, which serves every corner with a 10% derate. Timing through them is",
        "therefore an estimate. That covers every path into or out of an SRAM in flat",
        "timing with the netlist, SPEF and SDC.",
    ]
    if not any(sram_arcs.values()):
        lines.append("No setup, hold or clock-to-output arc of the models has its path through an")
        lines.append("SRAM, so the models do not rest on that Liberty.")
    for name, signoff in corners:
        if sram_arcs[name]:
            lines.append(f"Arcs of the {signoff} model with a path through an SRAM (estimates): "
                         + ", ".join(sram_arcs[name]) + ".")
    if args.empty_cells:
        lines += [
            "",
            "The kit ships no layout for " + ", ".join(args.empty_cells) + ", so the GDS holds "
            + ("it" if len(args.empty_cells) == 1 else "them") + " as an empty cell",
            "of that name, and DRC and LVS of the chip cannot see inside it.",
        ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
