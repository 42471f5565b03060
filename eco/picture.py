"""Draws the ECO's cells and wires from eco/picture_dump.py's table:
klayout -zz -r eco/picture.py -rd tsv=IN -rd png=OUT"""

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "fill": (0xeeeeee, 0xcccccc), "cell": (0xc6c6c6, 0x888888), "eco": (0xe31a1c, 0x99000d),
    "M1": (0x969696, 0x969696), "M2": (0x9ecae1, 0x6baed6), "M3": (0x4292c6, 0x2171b5),
    "M4": (0x41ab5d, 0x238b45), "M5": (0xfd8d3c, 0xd94801),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
numbers = {}
for row in open(tsv):  # noqa: F821, tsv comes from -rd
    kind, name, x1, y1, x2, y2 = row.rstrip("\n").split("\t")
    style = name if kind == "wire" else kind
    if style not in numbers:
        numbers[style] = len(numbers) + 1
    top.shapes(layout.layer(numbers[style], 0)).insert(db.DBox(float(x1), float(y1), float(x2), float(y2)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for style in ["fill", "cell", "eco", "M1", "M2", "M3", "M4", "M5"]:
    if style not in numbers:
        continue
    fill, frame = STYLES[style]
    props = lay.LayerPropertiesNode()
    props.source = f"{numbers[style]}/0@1"
    props.name = style
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0 if style in ("fill", "cell", "eco") else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 900, 720)  # noqa: F821, png comes from -rd
