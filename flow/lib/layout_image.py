# Layout picture from a DEF
#
# klayout -zz -r flow/lib/layout_image.py -rd def_file=IN.def -rd lefs="A.lef B.lef" -rd lyp=L.lyp -rd png=OUT.png
#   [-rd size=WIDTHxHEIGHT]
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (31/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(lyp)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Hide the rails, so that cells, macros, straps and pins stand out
for layer in view.each_layer():
    if layer.source.split("/")[0].split(" ")[0] in ("12", "14", "13", "M1", "M2", "V1"):
        layer.visible = False

view.zoom_fit()
width, height = (int(value) for value in globals().get("size", "1200x1800").split("x"))
view.save_image(png, width, height)
print(f"layout_image: wrote {png}")
