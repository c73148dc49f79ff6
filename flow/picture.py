# Layout picture for the run records, from a DEF and the kit's LEF views
# klayout -zz -r flow/picture.py -rd placed=LAYOUT.def -rd out=PICTURE.png [-rd routing=1] [-rd spares=1]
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

# Spare groups marked by a red box round each group's cells
if globals().get("spares", "0") == "1":
    import re
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    groups = {}
    pattern = re.compile(r"^\s*-\s+spare_([a-z]+\d*(?:_\d+)?)_\w+?_\d+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(placed) as layout_def:
        for line in layout_def:
            found = pattern.match(line)
            # The antenna diodes stand one by one beside gates, not as a group
            if found and found.group(1) != "antenna":
                groups.setdefault(found.group(1), []).append((int(found.group(2)), int(found.group(3))))
    if not groups:
        raise SystemExit("no spare cells in " + placed)
    marker = layout.layer(pya.LayerInfo(999, 0))
    margin = 15000
    for points in groups.values():
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        box = pya.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
        top.shapes(marker).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                            pya.Point(box.right, box.bottom), box.p1], 6000))
    view.add_missing_layers()
    for props in view.each_layer():
        if props.source_layer == 999:
            props.fill_color = 0xff0000
            props.frame_color = 0xff0000
            props.dither_pattern = 0
    print("spare groups marked:", len(groups))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1000, 680)
