# klayout -b -r scripts/place_image.py -rd layout=PLACED.def -rd image=OUT.png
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

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Only cell outlines and placement blockages are drawn
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = properties.source
    properties.visible = "OUTLINE" in source or "PLACEMENT_BLK" in source
    if "PLACEMENT_BLK" in source:
        properties.fill_color = 0xf0b040
        properties.frame_color = 0xc08000
        properties.dither_pattern = 5
    else:
        properties.fill_color = 0x4070c0
        properties.frame_color = 0x203870
        properties.dither_pattern = 1
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1200, 760)
