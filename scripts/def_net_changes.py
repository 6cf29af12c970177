import argparse
import re
import sys
from collections import Counter

NET_SECTION = re.compile(r"^NETS (\d+) ;\n(.*?)^END NETS", re.S | re.M)
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")
NEXT_KEYWORD = re.compile(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+ ")


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    section = NET_SECTION.search(text)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit(f"{path}: net entry not understood: {entry[:80]}")
        name = entry.split()[1]
        wiring = Counter()
        start = WIRING.search(entry)
        if start:
            body = NEXT_KEYWORD.split(entry[start.start():])[0]
            for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) |\bNEW\b", body):
                if piece.strip():
                    wiring[piece.strip()] += 1
        nets[name] = wiring
    if len(nets) != int(section.group(1)):
        sys.exit(f"{path}: {len(nets)} nets read, the header gives {section.group(1)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Nets whose routed wires differ between two DEF files of one block.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--edited", help="file with one edited net name a line")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    edited = set()
    if args.edited:
        with open(args.edited) as handle:
            edited = {line.strip().replace("\\", "") for line in handle if line.strip()}

    def plain(name):
        return name.replace("\\", "")

    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    others = [name for name in changed if plain(name) not in edited]
    opened = [name for name in after if not after[name] and before.get(name)]

    print(f"nets before {len(before)}, after {len(after)}, new {len(added)}, removed {len(removed)}")
    print(f"edited nets {len(edited)}, wires changed on {len(changed) - len(others)} of them")
    print(f"other nets with changed wires {len(others)}")
    print(f"nets routed before and without wires after {len(opened)}")
    for name in others:
        print(f"changed {name}")
    for name in opened:
        print(f"open {name}")


if __name__ == "__main__":
    main()
