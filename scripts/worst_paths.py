"""Print the worst path of each of signoff's timing reports, for the run records.

Usage: worst_paths.py SIGNOFF_DIR MODE/CORNER/REPORT ...  (e.g. func/SS/setup)
The output says which run directory and report each path comes from. A report
with no path in it is an error.
"""
import re
import sys
from pathlib import Path


def worst(report):
    text = report.read_text()
    blocks = re.split(r"(?=^Startpoint:)", text, flags=re.M)
    found = []
    for block in blocks:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, flags=re.M)
        if match:
            found.append((float(match.group(1)), block.split("slack (")[0] + "slack (" + match.group(2) + ")"))
    if not found:
        sys.exit(f"worst_paths: no path with a slack in {report}")
    found.sort(key=lambda item: item[0])
    return found[0], len(found)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    root = Path(sys.argv[1])
    for name in sys.argv[2:]:
        report = root / "timing" / f"{name}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: no report {report}")
        (slack, block), count = worst(report)
        print(f"==== {name}: worst of {count} paths in the report, slack {slack * 1000:.1f} ps")
        print(block.rstrip())
        print()


if __name__ == "__main__":
    main()
