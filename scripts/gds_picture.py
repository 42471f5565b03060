"""Draws the routed layout from its GDS as a PNG, metal by metal:
klayout -zz -r scripts/gds_picture.py -rd gds=IN -rd png=OUT

ASAP7 stream numbers: M2 20, M3 30, M4 40, M5 50, M6 60, M7 70, M8 80, M9 90 (datatype 0), and the cells'
boundary 100. The SRAMs have no GDS in the kit, so their corners of the die show only the grid and the wires
over them."""

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    (100, 0x303f9f, "boundary"),
    (20, 0x9ecae1, "M2"), (30, 0x4292c6, "M3"), (40, 0x41ab5d, "M4"), (50, 0xfd8d3c, "M5"),
    (60, 0xe31a1c, "M6"), (70, 0x6a51a3, "M7"), (80, 0x969696, "M8"), (90, 0x525252, "M9"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)  # noqa: F821, gds comes from -rd
view.max_hier()
view.clear_layers()
for number, colour, name in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if number in (80, 90) else 1
    props.transparent = number in (80, 90)
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 1200, 1500)  # noqa: F821, png comes from -rd
