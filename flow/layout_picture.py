# ------------------------------------------------------------------
# layout_picture.py : PNG of a placed or routed DEF
# ------------------------------------------------------------------
#
# klayout -zz -r flow/layout_picture.py -rd def=DEF -rd out=PNG [-rd width=800] [-rd routed=1]

import os
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_DFFHQNV2X.lef"),
    os.path.join(lef_dir, "fakeram7_64x28.lef"),
    os.path.join(lef_dir, "fakeram7_128x64.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

view = pya.LayoutView()
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Cell outlines, SRAM and pin shapes on M4, M7 supply pins
styles = {
    "OUTLINE": (0xc8d8f0, 0xc8d8f0, 0),
    "M4": (0xa03020, 0xa03020, 0),
    "M7": (0xe0b050, 0xe0b050, 0),
}
# Routed: wires on M3 to M7 as well (M2 is mostly rails)
if globals().get("routed") == "1":
    styles = {
        "OUTLINE": (0xe8eef8, 0xe8eef8, 0),
        "M3": (0x40a060, 0x40a060, 0),
        "M4": (0xa03020, 0xa03020, 0),
        "M5": (0x8040a0, 0x8040a0, 0),
        "M6": (0x20a0a0, 0x20a0a0, 0),
        "M7": (0xe0b050, 0xe0b050, 0),
    }
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in styles:
        continue
    fill, frame, dither = styles[info.name]
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
box = top.dbbox()
view.zoom_box(box.enlarged(1.0, 1.0))

width = int(globals().get("width", 800))
height = int(width * (box.height() + 2.0) / (box.width() + 2.0))
view.save_image(globals()["out"], width, height)
print("layout_picture: wrote", globals()["out"], width, "x", height)
