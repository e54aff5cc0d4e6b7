"""Picture of where the ECO's delay buffers stand, over the die and its macros."""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_file, image_file, lef_list = sys.argv[1], sys.argv[2], sys.argv[3]
    prefix = "eco_hold"
    sizes = {}
    with open(lef_list) as handle:
        for lef in handle.read().split():
            master = None
            with open(lef) as lef_handle:
                for line in lef_handle:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        master = words[1]
                    elif words[:1] == ["SIZE"] and master:
                        sizes[master] = (float(words[1]), float(words[3]))
    units, die, macros, buffers = 1000, None, [], []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if master.startswith("fake"):
                    macros.append((master, x, y))
                elif name.startswith(prefix):
                    buffers.append((x, y))
    if die is None or not buffers:
        print(f"eco_map: no die or no cell named {prefix}* in {def_file}")
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    buffer_layer = layout.layer(3, 0)
    top.shapes(outline).insert(db.Box(*die))
    for master, x, y in macros:
        if master not in sizes:
            print(f"eco_map: no size for {master}")
            return 1
        width, height = sizes[master]
        top.shapes(macro_layer).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
    half = 1 * units
    for x, y in buffers:
        top.shapes(buffer_layer).insert(db.Box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-flag", "false")
    view.show_layout(layout, False)
    for layer, frame, fill in ((outline, 0x000000, 0xffffff), (macro_layer, 0x6060a0, 0xd8d8ec),
                               (buffer_layer, 0xd00000, 0xd00000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, 800, 420)
    print(f"eco_map: {len(buffers)} buffers, {len(macros)} macros, {image_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
