# Layout picture of the final GDS: signal metals M2 to M7 and the SRAM outlines
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# SRAMs are abstracts in the GDS, so their cell boxes stand in for them
macros = pya.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("fakeram"):
        macros.insert(inst.bbox())
top.shapes(layout.layer(pya.LayerInfo(1000, 0))).insert(macros)

view.clear_layers()
for number, colour in [(20, 0x4e79a7), (30, 0xf28e2b), (40, 0x59a14f), (50, 0xe15759),
                       (60, 0xb07aa1), (70, 0x9c755f), (1000, 0x2b3a67)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier_levels = 2
view.zoom_fit()
view.save_image(out_file, 1100, 900)
