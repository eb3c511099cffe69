import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1:3]
lef_files = sys.argv[3:]

# the options hand out a copy of their LEF/DEF settings, which must be put back.
lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options = db.LoadLayoutOptions()
options.lefdef_config = lefdef
# clock wires are picked out by net name, when a list of clock nets is given
clock_nets = set()
if os.environ.get("PICTURE_CLOCK_NETS"):
    with open(os.environ["PICTURE_CLOCK_NETS"]) as names:
        clock_nets = set(names.read().split())
    lefdef.produce_net_names = True
    lefdef.net_property_name = "net"
    options.lefdef_config = lefdef
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells and macros on layers of their own, drawn from their outlines. Fill, taps and decaps are
# left out, so that the placed logic shows as a density.
physical_only = ("FILLER", "TAPCELL", "DECAP")
cell_layer = layout.layer(db.LayerInfo("CELLS"))
macro_layer = layout.layer(db.LayerInfo("MACROS"))
die_layer = layout.layer(db.LayerInfo("DIE"))
for instance in top.each_inst():
    if instance.cell.name.startswith("fake"):
        top.shapes(macro_layer).insert(instance.bbox())
    elif "_ASAP7_75t_" in instance.cell.name and not instance.cell.name.startswith(physical_only):
        top.shapes(cell_layer).insert(instance.bbox())
top.shapes(die_layer).insert(top.bbox())
top.clear_insts()

clock_layer = layout.layer(db.LayerInfo("CLOCK"))
clock_shapes = 0
for index in list(layout.layer_indexes()):
    if clock_nets and layout.get_info(index).name in ("M5", "M6"):
        for shape in top.shapes(index).each():
            if shape.property("net") in clock_nets:
                top.shapes(clock_layer).insert(shape.polygon)
                clock_shapes += 1
if clock_nets and not clock_shapes:
    sys.exit("no clock wire found on M5 or M6")

layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
view = lay.LayoutView()
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.clear_layers()
# later layers are drawn over earlier ones
styles = [
    ("DIE", 0xffffffff, 0xff000000, 1),
    ("CELLS", 0xff4a7fb5, 0xff4a7fb5, 0),
    ("MACROS", 0xff606060, 0xff202020, 0),
    ("M4.PIN", 0xffd62728, 0xffd62728, 0),
    ("M5.PIN", 0xffd62728, 0xffd62728, 0),
    ("CLOCK", 0xffff7f0e, 0xffff7f0e, 0),
]
for name, fill, frame, pattern in styles:
    if name not in layers:
        continue
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layers[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture, 960, 620)
