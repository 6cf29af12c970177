#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_lef

KIND_MASTERS = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "ao21": "AO21", "oa21": "OA21",
                "xor2": "XOR2", "hold": "HB4xp67", "delay": "HB1xp67", "flop": "SDFHx1",
                "tielo": "TIELO", "tiehi": "TIEHI"}
CLUSTER_CELL = re.compile(r"^spare_(\d+)_(" + "|".join(KIND_MASTERS) + r")(?:_(\d+))?$")
VERSION_SPARE = re.compile(r"^spare_version_(\d+)_(tielo|tiehi)$")
VERSION_TIE = re.compile(r"^u_regs/gen_version\\?\[(\d+)\\?\]")
VERSION_BITS = 8
CLOCK_PORTS = ("clk", "reg_clk")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TIE_OUTPUTS = {"TIEHI": ("H", 1), "TIELO": ("L", 0)}

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"SPARES FAIL {message}")


def section_counts(path):
    """The counts that the DEF's COMPONENTS and NETS headers declare."""
    opener = gzip.open if path.suffix == ".gz" else open
    counts = {}
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def tie_output(master):
    for prefix, (pin, value) in TIE_OUTPUTS.items():
        if master.startswith(prefix):
            return pin, value
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Spare clusters and version ties of a placed or final DEF.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed or final DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--max-distance", type=float, default=15.0,
                        help="largest distance (um) from a cell's centre to the nearest cluster's centre")
    parser.add_argument("--reach", type=float, default=10.0,
                        help="largest Manhattan distance (um) from a version bit's load to either of its ties")
    arguments = parser.parse_args()

    # INPUTS
    for path in [arguments.def_file] + arguments.lef:
        if not path.is_file():
            print(f"SPARES FAIL missing input {path}")
            return 1
    sizes, directions = read_lef(arguments.lef)
    try:
        design = read_def(arguments.def_file)
    except (AttributeError, ValueError):
        print(f"SPARES FAIL {arguments.def_file} could not be read as DEF, since a header or section is missing or malformed")
        return 1
    declared = section_counts(arguments.def_file)
    components = design["components"]
    nets = design["nets"]
    if declared.get("COMPONENTS") != len(components):
        fail(f"{len(components)} components read, the DEF declares {declared.get('COMPONENTS')}")
    if declared.get("NETS") != len(nets):
        fail(f"{len(nets)} nets read, the DEF declares {declared.get('NETS')}")
    units = design["units"]

    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        fail(f"no LEF for {len(missing)} masters, first {missing[0]}")
        print(f"SPARES FAIL {failures} checks failed")
        return 1

    def outline(name):
        master, place = components[name]
        width, height = sizes[master]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(place[1]) / units, int(place[2]) / units
        return left, bottom, left + width, bottom + height

    def centre(name):
        left, bottom, right, top = outline(name)
        return (left + right) / 2, (bottom + top) / 2

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def inputs(name):
        return [pin for pin, direction in directions[components[name][0]].items() if direction == "INPUT"]

    def loads(net, driver):
        return [(owner, pin) for owner, pin in nets.get(net, [])
                if (owner, pin) != driver and (owner == "PIN" or owner in components)]

    # Walks back from a clock pin's net through buffers, inverters and clock
    # gates to a clock port.
    def clock_port(net):
        for _ in range(64):
            connections = nets.get(net, [])
            ports = [pin for owner, pin in connections if owner == "PIN" and pin in CLOCK_PORTS]
            if ports:
                return ports[0]
            drivers = [owner for owner, pin in connections
                       if owner in components and directions[components[owner][0]].get(pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            master = components[drivers[0]][0]
            if master.startswith("ICG"):
                net = net_of.get((drivers[0], "CLK"))
            elif master.startswith(("BUF", "INV")):
                net = net_of.get((drivers[0], "A"))
            else:
                return None
        return None

    # SPARE INVENTORY
    clusters = {}
    version_spares = {}
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        cluster_match = CLUSTER_CELL.match(name)
        version_match = VERSION_SPARE.match(name)
        if cluster_match:
            cluster, kind, index = cluster_match.groups()
            if (index is None) != kind.startswith("tie"):
                fail(f"spare {name} is not named as a cell of its kind")
                continue
            clusters.setdefault(int(cluster), {}).setdefault(kind, []).append(name)
            expected = KIND_MASTERS[kind]
        elif version_match:
            version_spares.setdefault(int(version_match.group(1)), []).append(name)
            expected = version_match.group(2).upper()
        else:
            fail(f"spare {name} has a name of no known kind")
            continue
        if not master.startswith(expected):
            fail(f"spare {name} is a {master}, not a {expected} cell")
        if place is None or place[0] != "FIXED":
            fail(f"spare {name} is {place[0] if place else 'not placed'}, not FIXED")

    spare_names = [name for members in clusters.values() for names in members.values() for name in names]
    spare_names += [name for names in version_spares.values() for name in names]
    if not spare_names:
        fail(f"no spare cells in {arguments.def_file}")
    counts = {kind: sum(len(members.get(kind, [])) for members in clusters.values()) for kind in KIND_MASTERS}
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spare_names)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values()
                    if not master.startswith(PHYSICAL) and not master.startswith("fakeregfile"))
    print(f"spare_clusters {len(clusters)}")
    print(f"spare_cells {len(spare_names)}")
    for kind, count in counts.items():
        print(f"spare_{kind} {count}")
    print(f"spare_version_ties {len(spare_names) - sum(counts.values())}")
    print(f"spare_area_um2 {spare_area:.2f}")
    print(f"spare_area_share_pct {100 * spare_area / max(cell_area, 1e-9):.2f}")

    # CLUSTER CONTENTS AND TIES
    for cluster, members in sorted(clusters.items()):
        absent = [kind for kind in KIND_MASTERS if kind not in members]
        if absent:
            fail(f"cluster {cluster} has no {', '.join(absent)}")
        low_net = f"spare_{cluster}_low"
        for tie in members.get("tielo", []):
            if net_of.get((tie, "L")) != low_net:
                fail(f"{tie} drives {net_of.get((tie, 'L')) or 'no net'}, not {low_net}")
        cluster_names = {name for names in members.values() for name in names}
        for owner, pin in nets.get(low_net, []):
            if (owner == "PIN" or owner in components) and owner not in cluster_names:
                fail(f"{low_net} reaches {owner} {pin}, outside cluster {cluster}")
        for name in cluster_names:
            for pin in inputs(name):
                net = net_of.get((name, pin))
                if pin == "CLK" and components[name][0].startswith("SDF"):
                    if net is None or clock_port(net) is None:
                        fail(f"{name} has CLK on {net or 'no net'}, which no clock port drives")
                elif net != low_net:
                    fail(f"{name} has {pin} on {net or 'no net'}, not {low_net}")

    # DISTANCE TO THE NEAREST CLUSTER
    centres = []
    for members in clusters.values():
        points = [centre(name) for names in members.values() for name in names if components[name][1]]
        if points:
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    macros = [outline(name) for name, (master, place) in components.items() if master.startswith("fakeregfile") and place]

    # Global placement leaves a few port buffers over the SRAMs, which only
    # legalization moves out. They are counted but not measured.
    worst, worst_cell, measured, unplaced, over_macros = 0.0, None, 0, 0, 0
    for name, (master, place) in components.items():
        if not centres:
            break
        if name.startswith("spare_") or master.startswith(PHYSICAL) or master.startswith("fakeregfile"):
            continue
        if place is None:
            unplaced += 1
            continue
        x, y = centre(name)
        if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros):
            over_macros += 1
            continue
        measured += 1
        distance = min((x - cluster_x) ** 2 + (y - cluster_y) ** 2 for cluster_x, cluster_y in centres)
        if distance > worst:
            worst, worst_cell = distance, name
    worst = math.sqrt(worst)
    print(f"spare_distance_cells {measured}")
    print(f"spare_distance_cells_over_macros {over_macros}")
    if not centres:
        fail("no placed cluster to measure distances from")
    elif not measured:
        fail("no standard cell to measure")
    else:
        print(f"spare_distance_max_um {worst:.2f}")
        print(f"spare_distance_max_cell {worst_cell}")
    if unplaced:
        fail(f"{unplaced} cells are not placed, so their distance is unknown")
    if worst > arguments.max_distance:
        fail(f"{worst_cell} lies {worst:.2f} um from the nearest cluster, above {arguments.max_distance} um")

    # VERSION TIES
    version_ties = {}
    for name, (master, _) in components.items():
        match = VERSION_TIE.match(name)
        if match and master.startswith(tuple(TIE_OUTPUTS)):
            version_ties.setdefault(int(match.group(1)), []).append(name)
    for bit in sorted(set(version_ties) | set(version_spares)):
        if bit >= VERSION_BITS:
            fail(f"version tie for bit {bit}, beyond bit {VERSION_BITS - 1}")
    version = 0
    for bit in range(VERSION_BITS):
        own = version_ties.get(bit, [])
        spare = version_spares.get(bit, [])
        if len(own) != 1 or len(spare) != 1:
            fail(f"version bit {bit} has {len(own)} own ties and {len(spare)} spare ties, not one of each")
            continue
        own, spare = own[0], spare[0]
        own_pin, own_value = tie_output(components[own][0])
        _, spare_value = tie_output(components[spare][0])
        if spare_value is None or own_value == spare_value:
            fail(f"version bit {bit} has no tie of value {1 - own_value}")
            continue
        if components[own][1] is None or components[spare][1] is None:
            fail(f"version bit {bit} has an unplaced tie")
            continue
        version |= own_value << bit
        net = net_of.get((own, own_pin))
        bit_loads = loads(net, (own, own_pin)) if net else []
        print(f"version_bit{bit}_loads {len(bit_loads)}")
        if not bit_loads:
            fail(f"version bit {bit} tie {own} drives {net or 'no net'}, with no load")
            continue
        reach = {own: 0.0, spare: 0.0}
        for owner, pin in bit_loads:
            if owner == "PIN" or components[owner][1] is None:
                fail(f"version bit {bit} drives {owner} {pin}, which has no place to measure from")
                continue
            load_x, load_y = centre(owner)
            for tie in reach:
                tie_x, tie_y = centre(tie)
                reach[tie] = max(reach[tie], abs(load_x - tie_x) + abs(load_y - tie_y))
        print(f"version_bit{bit}_own_reach_um {reach[own]:.2f}")
        print(f"version_bit{bit}_spare_reach_um {reach[spare]:.2f}")
        for tie, distance in reach.items():
            if distance > arguments.reach:
                fail(f"version bit {bit} load lies {distance:.2f} um from {tie}, above {arguments.reach} um")
    print(f"version_value 0x{version:02x}")

    if failures:
        print(f"SPARES FAIL {failures} checks failed")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
