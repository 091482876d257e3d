"""A small picture of a placed level: outline, macros, cells and pins, from its DEF.

usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "outline": (1, 0x000000, 0),
    "cell": (2, 0x4a90d9, 1),
    "macro": (3, 0xd98c1a, 1),
    "pin": (4, 0xc0143c, 1),
}


def sizes(lefs):
    found = {}
    for lef in lefs:
        text = open(lef).read()
        for name, kind, width, height in re.findall(r"^MACRO (\S+)(.*?)SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            found[name] = (float(width), float(height), "CLASS BLOCK" in kind)
    return found


def main():
    definition, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    masters = sizes(lefs)
    text = open(definition).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}

    die = re.search(r"DIEAREA (.*?);", text).group(1)
    points = [db.DPoint(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        points = [points[0], db.DPoint(points[1].x, points[0].y), points[1], db.DPoint(points[0].x, points[1].y)]
    top.shapes(layers["outline"]).insert(db.DPath(points + [points[0]], 0.6))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        if master not in masters or master.startswith("TAPCELL"):
            continue
        width, height, block = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / scale, float(y) / scale
        top.shapes(layers["macro" if block else "cell"]).insert(db.DBox(left, bottom, left + width, bottom + height))

    if "\nPINS" in text:
        pins = text[text.index("\nPINS"):text.index("END PINS")]
        for x, y in re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins):
            centre = db.DPoint(float(x) / scale, float(y) / scale)
            top.shapes(layers["pin"]).insert(db.DBox(centre.x - 0.5, centre.y - 0.5, centre.x + 0.5, centre.y + 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for name, (number, color, dither) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 900, 480)


main()
