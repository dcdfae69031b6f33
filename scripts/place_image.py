# klayout -b -r scripts/place_image.py -rd layout=PLACED.def -rd image=OUT.png [-rd spares=LIST]
import os

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
platform = os.path.join(flow_home, "platforms/ihp-sg13g2")
sram = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

lefs = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, "RM_IHPSG13_1P_%s_c2_bm_bist.lef" % size) for size in ("512x64", "512x32", "512x16", "64x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pins = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
cellview = view.active_cellview()
design = cellview.layout()
top = cellview.cell


def layer_named(name):
    for index in design.layer_indexes():
        if design.get_info(index).name == name:
            return index
    return design.layer(pya.LayerInfo(name))


# The top cell's outline is the die, and the macros' outlines get a layer of
# their own, so that cells, macros and die can be told apart.
outline = layer_named("OUTLINE")
die = layer_named("DIE")
macro = layer_named("MACRO")
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
for cell in design.each_cell():
    if cell.name.startswith("RM_IHPSG13"):
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
    elif cell.name.startswith("sg13g2_fill"):
        cell.shapes(outline).clear()

# Spare clusters, from the list that scripts/check_spares.tcl writes (name,
# master, x and y in database units), drawn as one box each.
spare_layer = layer_named("SPARE")
spare_list = globals().get("spares", "")
if spare_list:
    clusters = {}
    for line in open(spare_list):
        fields = line.split()
        if len(fields) < 4 or not fields[0].startswith("spare_"):
            continue
        cluster = "_".join(fields[0].split("_")[:3])
        master = design.cell(fields[1])
        if master is None:
            raise RuntimeError("no cell %s for %s" % (fields[1], fields[0]))
        x, y = int(fields[2]), int(fields[3])
        box = pya.Box(x, y, x + master.bbox().width(), y + master.bbox().height())
        clusters[cluster] = clusters.get(cluster, pya.Box()) + box
    if not clusters:
        raise RuntimeError("no spare cell in %s" % spare_list)
    for box in clusters.values():
        top.shapes(spare_layer).insert(box.enlarged(6000, 6000))

# Flattened, so that no instance frame or cell name is drawn
design.flatten(cellview.cell_index, -1, True)
view.add_missing_layers()
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

styles = {
    "OUTLINE": (0x5080d0, 0x5080d0, 0),
    "MACRO": (0x909090, 0x404040, 0),
    "PLACEMENT_BLK": (0xf0b040, 0xc08000, 5),
    "DIE": (0xffffff, 0x000000, 1),
    "SPARE": (0xe02020, 0xa00000, 0),
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split()[0].split("@")[0]
    properties.visible = name in styles
    if name in styles:
        properties.fill_color, properties.frame_color, properties.dither_pattern = styles[name]
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1200, 760)
