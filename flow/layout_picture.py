import pya

# klayout -zz -r flow/layout_picture.py -rd gds=... -rd layers=... -rd output=...
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(output, 1200, 600)
