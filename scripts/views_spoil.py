import pathlib
import re
import sys

# Each spoil writes a new file in place of a linked one, so the views that the
# folder was linked from stay as they are.
SPOILS = {
    "lef-edge": ("abstract", "a product pin moved 1 um into the die, off the west edge"),
    "lef-layer": ("abstract", "the clock pin moved up to M8"),
    "lef-obstruction": ("abstract", "an obstruction on M8"),
    "lef-supply": ("abstract", "the VDD pin moved down to M8"),
    "lef-outline": ("abstract", "the outline 1 um narrower than the die"),
    "lib-setup": ("model-slow", "a setup value 30 ps smaller"),
    "lib-corner": ("model-slow", "the fast model in place of the slow one"),
    "gds-top": ("gds", "the top cell renamed"),
    "gds-cell": ("gds", "a standard cell emptied"),
}


def replace(path, text):
    path.unlink()
    path.write_text(text)


def spoil_lef(folder, name):
    path = folder / "rdu_top.lef"
    text = path.read_text()
    if name == "lef-edge":
        pin = re.search(r"(  PIN prod_ready\[0\]\n.*?RECT\s+)0 ([-0-9.]+) ([-0-9.]+)", text, re.S)
        right = float(pin.group(3)) + 1.0
        text = text[:pin.start()] + f"{pin.group(1)}1 {pin.group(2)} {right:.3f}" + text[pin.end():]
    elif name == "lef-layer":
        text, count = re.subn(r"(  PIN clk\n(?:(?!  END clk).)*?LAYER )M\d+", r"\g<1>M8", text, count=1, flags=re.S)
        assert count == 1
    elif name == "lef-obstruction":
        text, count = re.subn(r"\n  OBS\n", "\n  OBS\n    LAYER M8 ;\n     RECT  10 10 20 20 ;\n", text, count=1)
        assert count == 1
    elif name == "lef-supply":
        text, count = re.subn(r"(  PIN VDD\n(?:(?!  END VDD).)*?LAYER )M9", r"\g<1>M8", text, count=1, flags=re.S)
        assert count == 1
    elif name == "lef-outline":
        size = re.search(r"SIZE ([0-9.]+) BY", text)
        text = text[:size.start(1)] + f"{float(size.group(1)) - 1.0:.3f}" + text[size.end(1):]
    replace(path, text)


def spoil_lib(folder, name):
    path = folder / "rdu_top_slow.lib"
    if name == "lib-corner":
        text = (folder / "rdu_top_fast.lib").read_text().replace("rdu_top_fast", "rdu_top_slow")
    else:
        text = path.read_text()
        pin = text.index('pin("prod_valid[0]")')
        setup = text.index("timing_type : setup_rising;", pin)
        value = re.compile(r'values\("([-0-9.]+)"\)').search(text, setup)
        spoiled = float(value.group(1)) - 30.0
        text = text[:value.start(1)] + f"{spoiled:.5f}" + text[value.end(1):]
    replace(path, text)


def spoil_gds(folder, name):
    import klayout.db as kdb

    path = folder / "rdu_top.gds"
    layout = kdb.Layout()
    layout.read(str(path))
    if name == "gds-top":
        layout.top_cell().name = "rdu_top_spoiled"
    else:
        cell = next(cell for cell in layout.each_cell() if cell.name.startswith("DFFHQNx1"))
        cell.clear()
    path.unlink()
    layout.write(str(path))


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in SPOILS:
        sys.exit("usage: views_spoil.py FOLDER NAME, with NAME one of " + ", ".join(SPOILS))
    folder = pathlib.Path(sys.argv[1])
    name = sys.argv[2]
    check, description = SPOILS[name]
    if name.startswith("lef-"):
        spoil_lef(folder, name)
    elif name.startswith("lib-"):
        spoil_lib(folder, name)
    else:
        spoil_gds(folder, name)
    print(f"views_spoil: {name}, {description}", file=sys.stderr)
    print(check)


if __name__ == "__main__":
    main()
