# Renders a routed GDS to a PNG: the signal and grid metal of M2 to M7,
# each in one colour, drawn bottom up. Cell outlines are left out, since at
# this scale they cover the die. The platform's layer file is only checked
# for, so that a broken kit path still fails.
# Run as: klayout -zz -r flow/layout_routed.py -rd gds=GDS -rd lyp=LYP -rd png=PNG
import os
import pya

if not os.path.isfile(lyp):
    raise SystemExit(f"layout_routed: {lyp} is missing")

LAYERS = [  # GDS layer, name, colour
    (20, "M2", 0x4a7bd1),
    (30, "M3", 0x3aa655),
    (40, "M4", 0xe39a2d),
    (50, "M5", 0xc8413b),
    (60, "M6", 0x8c5bb8),
    (70, "M7", 0x6b6b6b),
]

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.clear_layers()
for number, name, colour in LAYERS:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.width = 0
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(png, 1400, 1010, 0, 0, 0, pya.DBox(), False)
