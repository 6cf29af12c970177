import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="design.json of a patched copy of the project, with paths from the project's root.")
    parser.add_argument("copy", help="the copy's folder, relative to the project's root")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    # RTL and bench from the copy, the rest as the project has it
    for table in (design, design["bench"]):
        for key in ("files", "inc"):
            table[key] = [os.path.join(args.copy, name) for name in table.get(key) or []]

    print(json.dumps(design, indent=1))


if __name__ == "__main__":
    main()
