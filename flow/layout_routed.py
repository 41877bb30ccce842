# Renders the final GDS to a PNG with the platform's layer colours.
# Run as: klayout -zz -r flow/layout_routed.py -rd gds=GDS -rd lyp=LYP -rd png=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image_with_options(png, 1400, 1010, 0, 0, 0, pya.DBox(), False)
