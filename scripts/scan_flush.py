#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

import gate_models
from gate_models import fail, require

CHAINS = 17
BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def trace(chain, instances, assigns, driver):
    """Flops of one chain from scan_in to scan_out, and the inversions between the ports."""
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    source = f"scan_in[{chain}]"
    seen = set()
    while net != source:
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in driver:
            fail(f"chain {chain}: net {net} has no driver on the way back to {source}")
        name, cell, pin = driver[net]
        pins = instances[name][1]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif BUFFERS.match(cell):
            net = pins.get("A", "")
        elif INVERTERS.match(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            fail(f"chain {chain} passes {cell} {name}, which is neither a scan flop nor a buffer")
    flops.reverse()
    return flops, inversions % 2


def vectors(lengths, parities, seed):
    """One word a cycle: the inputs, the expected outputs and the mask of outputs to compare."""
    longest = max(lengths)
    cycles = 3 * longest + 16
    generator = random.Random(seed)

    # Each chain sees alternating bits for a chain length and then random bits, so both pass every flop.
    streams = []
    for chain in range(CHAINS):
        bits = [cycle % 2 for cycle in range(longest + 8)]
        bits += [generator.getrandbits(1) for _ in range(cycles - len(bits))]
        streams.append(bits)

    words = []
    for cycle in range(cycles):
        word = 0
        for chain in range(CHAINS):
            word |= streams[chain][cycle] << chain
            shifted = cycle - lengths[chain]
            if shifted >= 0:
                word |= (streams[chain][shifted] ^ parities[chain]) << (20 + chain)
                word |= 1 << (40 + chain)
        words.append(f"{word:016x}")
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", default="3", help="compile jobs")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    require("verilator")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    for path in (netlist, Path(arguments.macro_model)):
        if not path.is_file():
            fail(f"{path} does not exist")

    # CHAINS FROM THE NETLIST
    models = gate_models.build(netlist, out / "models", delayed=False)
    instances, assigns = gate_models.read_netlist(netlist)
    header = netlist.read_text()[:20000]
    width = re.search(r"^\s*input \[(\d+):0\] scan_in;", header, re.M)
    if not width or int(width[1]) + 1 != CHAINS:
        fail(f"the netlist has no scan_in[{CHAINS - 1}:0] port")
    outputs = gate_models.output_pins(models)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = (name, cell, pin)
    chains = [trace(chain, instances, assigns, driver) for chain in range(CHAINS)]
    lengths = [len(flops) for flops, _ in chains]
    parities = [parity for _, parity in chains]
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH") and name.startswith("spare_")}
    stitched = {flop for flops, _ in chains for flop in flops}
    if stitched & spare_flops:
        fail(f"spare flops on a chain: {sorted(stitched & spare_flops)[:5]}")
    if scan_flops - stitched:
        fail(f"{len(scan_flops - stitched)} scan flops are on no chain")
    if min(lengths) == 0:
        fail(f"chain {lengths.index(0)} has no flops")
    with open(out / "chains.txt", "w") as listing:
        for chain, (flops, parity) in enumerate(chains):
            listing.write(f"# chain {chain}: {len(flops)} flops, output inverted {parity}\n")
            listing.writelines(f"{flop}\n" for flop in flops)

    # SIMULATION
    words = vectors(lengths, parities, arguments.seed)
    (out / "vectors.hex").write_text("\n".join(words) + "\n")
    tb = Path(__file__).with_name("scan_flush_tb.sv")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", arguments.jobs,
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "scan_flush_tb", "-Mdir", str(out / "obj"), "-o", "scan_flush",
             str(models), arguments.macro_model, str(netlist), str(tb)]
    result = subprocess.run(build, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        fail(f"verilator failed; see {out / 'build.log'}")
    try:
        result = subprocess.run([str(out / "obj/scan_flush"), f"+vectors={out / 'vectors.hex'}", f"+cycles={len(words)}"],
                                capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s")
    log = result.stdout + result.stderr
    (out / "sim.log").write_text(log)
    if "SCAN FLUSH DONE" not in log:
        fail(f"the simulation did not finish; see {out / 'sim.log'}")

    # RESULTS
    totals = dict(re.findall(r"^(CHECKED|ERRORS) (\d+)$", log, re.M))
    if len(totals) != 2:
        fail(f"the log has no CHECKED or ERRORS line; see {out / 'sim.log'}")
    checked, errors = int(totals["CHECKED"]), int(totals["ERRORS"])
    chain_errors = {int(chain): int(count) for chain, count in re.findall(r"^CHAIN (\d+) errors (\d+)", log, re.M)}
    if len(chain_errors) != CHAINS:
        fail(f"the log reports {len(chain_errors)} chains; see {out / 'sim.log'}")
    expected = sum(len(words) - length for length in lengths)
    if checked != expected:
        fail(f"{checked} bits compared, {expected} planned")
    for chain in range(CHAINS):
        print(f"scan_chain_{chain}_length {lengths[chain]}")
    for chain in range(CHAINS):
        print(f"scan_chain_{chain}_errors {chain_errors[chain]}")
    print(f"scan_flops {len(scan_flops)}")
    print(f"scan_flops_on_chains {len(stitched)}")
    print(f"scan_spare_flops_off_chains {len(spare_flops)}")
    print(f"scan_shift_cycles {len(words)}")
    print(f"scan_bits_checked {checked}")
    print(f"scan_bit_errors {errors}")
    if errors:
        print(f"SCAN FLUSH FAIL: {errors} bits wrong; see {out / 'sim.log'}")
        sys.exit(1)
    print("SCAN FLUSH PASS")


if __name__ == "__main__":
    main()
