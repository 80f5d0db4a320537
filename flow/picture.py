# Picture of a placed level from its DEF and the LEFs, for the documents:
# python picture.py OUT.png WIDTH_PX DEF LEF..
import sys
import klayout.db as db
import klayout.lay as lay

out, width, def_file, lefs = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4:]

options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
height = int(width * view.box().height() / view.box().width())
view.save_image(out, width, height)
