# Layout picture of a placed or routed DEF; run as: klayout -zz -r scripts/layout_picture.py
# PIC_DEF, PIC_PNG and PIC_LEFS (extra LEFs: macros, blocks) come from the environment.
import os

import pya

platform = os.environ["PLATFORM_DIR"]
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
kit_lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"]
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in kit_lefs] + os.environ.get("PIC_LEFS", "").split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.dbu = 0.001
# the supply straps would hide the blocks under them
lefdef.produce_special_routing = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
lefdef.produce_placement_blockages = False

view = pya.LayoutView()
index = view.load_layout(os.environ["PIC_DEF"], options, "")
view.max_hier()
view.clear_layers()


def show(layer, datatype, fill, frame, levels, width=1, pattern=0):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    props.lower_hier_level = levels[0]
    props.upper_hier_level = levels[1] + 1
    view.insert_layer(view.end_layers(), props)


# die outline, cells and macros, the block's own routing by layer, pins of the block
# (later entries are drawn on top)
show(235, 0, 0xffffff, 0x000000, (0, 0), 2, 1)
show(235, 0, 0xc6dcf0, 0x8fbfe8, (1, 1))
show(40, 251, 0x6b6b6b, 0x6b6b6b, (1, 1))
for layer, color in ((20, 0x9edae5), (30, 0x98df8a), (40, 0xffbb78), (50, 0xc5b0d5), (60, 0xf7b6d2),
                     (70, 0x17becf)):
    show(layer, 0, color, color, (0, 0))
show(40, 251, 0xd62728, 0xd62728, (0, 0), 3)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(os.environ.get("PIC_H", "800"))
view.save_image(os.environ["PIC_PNG"], int(height * box.width() / box.height()), height)
