# Layout picture for the run records, from a DEF and the kit's LEF views
# klayout -zz -r flow/picture.py -rd placed=LAYOUT.def -rd out=PICTURE.png [-rd routing=1]
import os
import pya

pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
lefs = [
    os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    pdk + "/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    pdk + "/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_net_names = False
with_routing = globals().get("routing", "0") == "1"
config.produce_routing = with_routing
config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(placed, options, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1000, 680)
