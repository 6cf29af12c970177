import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"channel0": 0xd9603b, "channel1": 0x3b8bd9, "channel2": 0x4caf50, "channel3": 0x9c6ade,
           "channel4": 0xe0b030, "shared": 0x7f7f7f, "macro": 0x303030, "physical": 0xdddddd,
           "spare": 0xe6007e, "marker": 0xff0000}
# A router marker is a few nm wide; it is drawn as a square of this side (um) so that it shows.
MARKER_SIDE = 0.8


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def group_of(instance, master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or "TAP" in master:
        return "physical"
    if master.startswith("fakeregfile"):
        return "macro"
    if instance.startswith("spare_"):
        return "spare"
    match = re.match(r"gen_channel\\?\[(\d+)\\?\]", instance)
    if match:
        return f"channel{match.group(1)}"
    return "shared"


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG, cells coloured by channel.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--markers", help="the detailed router's violation report (-output_drc), drawn in red")
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    units = 1000.0
    die = None
    placed = 0
    in_components = False
    with open(args.def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if not match:
                    continue
                instance, master, x, y, orientation = match.groups()
                if master not in sizes:
                    sys.exit(f"layout_picture: no LEF size for {master}")
                width, height = sizes[master]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                top.shapes(layers[group_of(instance, master)]).insert(
                    db.DBox(left, bottom, left + width, bottom + height))
                placed += 1
    if die is None or placed == 0:
        sys.exit("layout_picture: no die area or no placed component in the DEF")
    markers = 0
    if args.markers:
        with open(args.markers) as file:
            for line in file:
                if "bbox" not in line:
                    continue
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line.split("bbox", 1)[1])]
                if len(numbers) < 4:
                    sys.exit(f"layout_picture: unparsed marker line: {line.strip()}")
                centre = db.DPoint((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2)
                half = MARKER_SIDE / 2
                top.shapes(layers["marker"]).insert(
                    db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
                markers += 1
    top.shapes(layers["physical"]).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                                    db.DPoint(die.right, die.bottom), die.p1], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.cellview(index).cell = top
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer + 1}/0"
        properties.source_layer = layout.get_info(layer).layer
        properties.source_datatype = 0
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(2, 2))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: {placed} components and {markers} markers drawn into {args.out}")


if __name__ == "__main__":
    main()
