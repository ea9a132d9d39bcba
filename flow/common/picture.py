import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layers)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
# an optional window in um, "x1,y1,x2,y2"
if globals().get("box"):
    x1, y1, x2, y2 = [float(value) for value in box.split(",")]
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
size = [int(value) for value in globals().get("size", "2400x1600").split("x")]
view.save_image_with_options(png, size[0], size[1], 0, 0, 0, pya.DBox(), False)
print("picture written to " + png)
