import klayout.db as db
import klayout.lay as lay

# KLAYOUT BATCH VARIABLES
def_file = globals()["def_file"]
image_file = globals()["image_file"]
lef_files = globals()["lef_files"].split()

# READ
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Only cell outlines, placement blockages and signal pins are drawn, since the
# rails and the supply mesh would cover the placement.
shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN")
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    layer.visible = layer.source.split(" ")[0].split("@")[0] in shown
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(image_file, 3000, 700)
