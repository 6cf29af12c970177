#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_")
SYNCHRONIZER = re.compile(r"(^|/)u_(enable_sync|clear_sync|core_reset|reg_reset|sync_[a-z]+)/")
CHANNEL_SRAM = re.compile(r"^gen_channel\\?\[(\d+)\\?\]\.u_channel/u_buffer_(a|b)/u_ram$")


def fail(message):
    print(f"FLOORPLAN FAIL {message}")
    return 1


def read_text(path):
    if not path.is_file():
        raise SystemExit(f"FLOORPLAN FAIL missing input {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(count_y), int(step_x)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = (master, place.groups() if place else None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        design["pins"].setdefault(name, []).append(
            {"layers": [layer[0] for layer in layers], "place": [tuple(map(int, point)) for point in place], "use": use.group(1) if use else "SIGNAL"})
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            design["blockages"].append(("+ SOFT" in entry, tuple(int(value) for value in rect.groups())))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed design.")
    parser.add_argument("--config", type=Path, required=True, help="flow/config.mk")
    parser.add_argument("--floorplan", type=Path, required=True, help="DEF of the floorplan with taps and grid")
    parser.add_argument("--placed", type=Path, required=True, help="DEF after global placement")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    sizes, directions = read_lef(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    failures = 0
    units = floorplan["units"]

    # ROUTING LAYERS
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        failures += fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        failures += fail(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for net in ("VDD", "VSS"):
        shapes = floorplan["pins"].get(net, [])
        layers = {layer for shape in shapes for layer in shape["layers"]}
        if not shapes or layers != {"M9"}:
            failures += fail(f"supply pins of {net} are on {sorted(layers) or 'no layer'}, not M9 alone")
    for name, shapes in placed["pins"].items():
        for shape in shapes:
            if shape["use"] == "SIGNAL" and any(int(layer[1:]) > 7 for layer in shape["layers"]):
                failures += fail(f"signal pin {name} lies above M7")

    # UTILIZATION AT THE FLOORPLAN
    rows = floorplan["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows))
    row_height = sizes[next(master for master, _ in floorplan["components"].values() if master.startswith("TAPCELL"))][1]
    core_area = (core[2] - core[0]) / units * ((core[3] - core[1]) / units + row_height)
    used = 0.0
    for master, _ in floorplan["components"].values():
        if master not in sizes:
            raise SystemExit(f"FLOORPLAN FAIL no LEF size for {master}")
        used += sizes[master][0] * sizes[master][1]
    utilization = 100 * used / core_area
    target = float(settings["STARTING_UTILIZATION"])
    print(f"utilization {utilization:.1f}% (target {target:.0f}%)")
    if abs(utilization - target) > 2.0:
        failures += fail(f"utilization {utilization:.1f}% is not within 2 points of {target:.0f}%")

    # MACROS AND KEEP-OUTS
    die = floorplan["die"]
    pin_halo = float(settings["MACRO_PIN_HALO"]) * units
    row_halo = float(settings["MACRO_ROWS_HALO_X"]) * units
    macros = {}
    for name, (master, place) in floorplan["components"].items():
        match = CHANNEL_SRAM.match(name)
        if master.startswith("fakeregfile"):
            if not match or not place:
                failures += fail(f"macro {name} is not a placed channel buffer")
                continue
            width, height = (value * units for value in sizes[master])
            x, y = int(place[1]), int(place[2])
            macros[(int(match.group(1)), match.group(2))] = (x, y, x + width, y + height, place[3])
    channels = 1 + max((channel for channel, _ in macros), default=-1)
    for channel in range(channels):
        for side in ("a", "b"):
            if (channel, side) not in macros:
                failures += fail(f"SRAM {side.upper()} of channel {channel} is missing")
    print(f"channels {channels}")
    for (channel, side), (left, bottom, right, top, orientation) in sorted(macros.items()):
        expected = "FN" if side == "a" else "N"
        if orientation != expected:
            failures += fail(f"SRAM {side.upper()} of channel {channel} is {orientation}, not {expected}")
        if side == "a" and left != core[0]:
            failures += fail(f"SRAM A of channel {channel} is not on the west edge of the core")
        if side == "b" and (channel, "a") in macros and left <= macros[(channel, "a")][2]:
            failures += fail(f"SRAM B of channel {channel} is not east of SRAM A")
        if channel > 0 and (channel - 1, side) in macros and bottom <= macros[(channel - 1, side)][1]:
            failures += fail(f"SRAM {side.upper()} of channel {channel} is not north of channel {channel - 1}")
        pin_edge = right if side == "a" else left
        slack = row_height * units / 2
        halo = [box for soft, box in floorplan["blockages"] if soft and (box[0] == pin_edge or box[2] == pin_edge)
                and box[1] <= bottom + slack and box[3] >= top - slack and abs((box[2] - box[0]) - pin_halo) <= 1]
        if not halo:
            failures += fail(f"SRAM {side.upper()} of channel {channel} has no keep-out of {pin_halo / units} um on its pin edge")
        for row in rows:
            row_top = row[1] + row_height * units
            if row[0] < right + row_halo - 1 and row[2] > left - row_halo + 1 and row[1] < top + row_halo - 1 and row_top > bottom - row_halo + 1:
                failures += fail(f"a row at y {row[1] / units} um enters the halo of SRAM {side.upper()} of channel {channel}")
                break

    # PIN SIDES
    bands = {}
    for (channel, _), (_, bottom, _, top, _) in macros.items():
        low, high = bands.get(channel, (bottom, top))
        bands[channel] = (min(low, bottom), max(high, top))
    for name, shapes in placed["pins"].items():
        if shapes[0]["use"] != "SIGNAL" or not shapes[0]["place"]:
            if shapes[0]["use"] == "SIGNAL":
                failures += fail(f"pin {name} is not placed")
            continue
        x, y = shapes[0]["place"][0]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        base = re.sub(r"\[\d+\]$", "", name)
        expected = "west" if base.startswith("prod_") else "east" if base.startswith("res_") else "south"
        if side != expected:
            failures += fail(f"pin {name} is on the {side} edge, not the {expected}")
        bit = re.search(r"\[(\d+)\]$", name)
        if base.startswith("prod_") and bit:
            width = {"prod_value": 64, "prod_row": 16}.get(base, 1)
            channel = int(bit.group(1)) // width
            if channel in bands and channel + 1 in bands and not bands[channel][1] <= y + 1 and y > bands[channel + 1][1]:
                failures += fail(f"pin {name} lies outside the band of channel {channel}")
            if channel in bands and channel + 1 in bands and y >= bands[channel + 1][0]:
                failures += fail(f"pin {name} lies north of the band of channel {channel}")
            if channel in bands and channel > 0 and y <= bands[channel - 1][1]:
                failures += fail(f"pin {name} lies south of the band of channel {channel}")

    # SCAN FLOPS
    scan = {name for name, (master, _) in placed["components"].items() if master.startswith("SDFH") and not SPARE.match(name)}
    spare_flops = {name for name, (master, _) in placed["components"].items() if master.startswith("SDFH") and SPARE.match(name)}
    for name, (master, _) in placed["components"].items():
        if master.startswith("DFF") and not SYNCHRONIZER.search(name):
            failures += fail(f"flop {name} ({master}) is not a scan flop")
        if master.startswith("SDF") and SYNCHRONIZER.search(name):
            failures += fail(f"synchronizer flop {name} is a scan flop")
    print(f"scan flops {len(scan)}, spare flops kept off the chains {len(spare_flops)}")

    # SCAN CHAINS
    loads, drivers = {}, {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = placed["components"].get(instance, ("", None))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            loads.setdefault(net, []).append((instance, pin))
    net_of = {(instance, pin): net for net, connections in placed["nets"].items() for instance, pin in connections}

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in placed["nets"][net] if owner == "PIN" and pin in ("clk", "reg_clk")]
            if ports:
                return ports[0]
            owner, _ = drivers.get(net, (None, None))
            if owner is None:
                return None
            master = placed["components"][owner][0]
            net = net_of.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    # A scan port may meet the chain through a buffer of its own.
    def buffered(net):
        """The output nets of the buffers that net drives."""
        return [net_of.get((instance, "Y")) for instance, pin in loads.get(net, [])
                if pin == "A" and placed["components"][instance][0].startswith("BUF")]

    def reaches(net, port):
        return any(("PIN", port) in placed["nets"].get(candidate, []) for candidate in [net] + buffered(net))

    chains = int(settings["SCAN_CHAINS_CORE"]) + 1
    stitched = set()
    for index in range(chains):
        net = next((net for net, connections in placed["nets"].items() if ("PIN", f"scan_in[{index}]") in connections), None)
        if net is not None and not any(pin == "SI" for _, pin in loads.get(net, [])) and len(buffered(net)) == 1:
            net = buffered(net)[0]
        domain = "reg_clk" if index == chains - 1 else "clk"
        length = 0
        while net is not None:
            following = [instance for instance, pin in loads.get(net, []) if pin == "SI" and instance in scan]
            if not following:
                break
            instance = following[0]
            if instance in stitched:
                failures += fail(f"chain {index} loops at {instance}")
                break
            stitched.add(instance)
            length += 1
            root = clock_root(instance)
            if root != domain:
                failures += fail(f"chain {index} on {domain} passes {instance}, clocked from {root}")
                break
            net = net_of.get((instance, "QN"))
        if length and not reaches(net, f"scan_out[{index}]"):
            failures += fail(f"chain {index} does not end on scan_out[{index}]")
        print(f"chain {index} on {domain}: {length} flops")
    if scan - stitched:
        failures += fail(f"{len(scan - stitched)} scan flops are on no chain")
    for name in sorted(spare_flops):
        for pin in ("D", "SI", "SE"):
            net = net_of.get((name, pin))
            if net is None or not SPARE.match(net):
                failures += fail(f"spare flop {name} has {pin} on {net}, not on its cluster's tie")

    if failures:
        print(f"FLOORPLAN FAIL {failures} checks failed")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
