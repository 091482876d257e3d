"""A small picture of a routed level from its GDS, drawn with the kit's layer colours.

usage: $PYTHON_EXE scripts/gds_picture.py GDS LYP PNG [WIDTH [X0 Y0 X1 Y1]]

With a window in um, only that part of the level is drawn.
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    gds, properties, picture = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)

    # routing metals only, since the implant and well layers cover the whole block
    shown = {"M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}
    window = len(sys.argv) > 8
    # a window is drawn on white with one strong colour a metal, so that single wires stay visible
    colours = {"M2": 0x0000FF, "M3": 0x00A000, "M4": 0xFF0000, "M5": 0xA000A0, "M6": 0x00A0A0, "M7": 0x808000}
    if window:
        view.set_config("background-color", "#ffffff")
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        words = node.name.split()
        node.visible = len(words) > 3 and words[3] in shown and words[4] == "drawing"
        if window and node.visible:
            if words[3] in colours:
                node.fill_color = colours[words[3]]
                node.frame_color = colours[words[3]]
            else:
                node.visible = False
        view.set_layer_properties(layer, node)
        layer.next()
    view.max_hier()
    if window:
        view.zoom_box(db.DBox(*(float(value) for value in sys.argv[5:9])))
    else:
        view.zoom_fit()
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(picture, width, height)


if __name__ == "__main__":
    main()
