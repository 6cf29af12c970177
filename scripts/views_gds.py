import argparse
import re
import sys

import klayout.db as kdb


def netlist_masters(path):
    """Cell names instantiated in the top module of a flat netlist."""
    masters = {}
    instance = re.compile(r"^\s*(\w+)\s+(\S+)\s+\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="netlist with supplies and physical cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that the kit ships without layout")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"VIEWS FAIL {message}")

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"rdu_top.gds: top cells {tops}, not [{args.top!r}]")

    masters = netlist_masters(args.netlist)
    if not masters:
        fail(f"{args.netlist}: no instances found")

    # Vias that the stream writer makes for the routing are cells of their own.
    cells = {cell.name: cell for cell in layout.each_cell()}
    library_cells = {name for name in cells if name != args.top and not name.startswith("VIA_")}
    for name in sorted(set(masters) - library_cells):
        fail(f"rdu_top.gds: no cell {name} ({masters[name]} instances in the netlist)")
    for name in sorted(library_cells - set(masters)):
        fail(f"rdu_top.gds: cell {name} is not used in the netlist")

    empty = sorted(name for name, cell in cells.items() if cell.is_empty() or cell.bbox().empty())
    for name in empty:
        if name in args.empty:
            print(f"rdu_top.gds: {name} is an empty cell ({masters.get(name, 0)} instances), "
                  "since the kit has no layout for it")
        else:
            fail(f"rdu_top.gds: cell {name} is empty")
    for name in args.empty:
        if name in masters and name not in empty:
            fail(f"rdu_top.gds: {name} has layout, though the kit ships none")

    bbox = layout.top_cell().dbbox() if len(tops) == 1 else None
    print(f"GDS: top cell {tops}, {len(library_cells)} library cells for {len(masters)} netlist cell names, "
          f"{len(cells) - len(library_cells) - 1} via cells, extent {bbox}")
    if failures:
        print(f"VIEWS FAIL {len(failures)} GDS checks failed")
        return 1
    print("GDS view passed its checks.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
