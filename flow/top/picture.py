# Layout picture of a level
import os
import klayout.db as db
import klayout.lay as lay

lefs = os.environ["FLOW_LEFS"].split()
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE (200/0)"

# Read the design and mark the partitions, the SRAMs and the cells
layout = db.Layout()
layout.read(os.environ["PICTURE_DEF"], options)
top = layout.top_cell()
partition_layer = layout.layer(db.LayerInfo(201, 0, "PARTITION"))
sram_layer = layout.layer(db.LayerInfo(202, 0, "SRAM"))
cell_layer = layout.layer(db.LayerInfo(203, 0, "CELL"))
flop_layer = layout.layer(db.LayerInfo(204, 0, "FLOP"))
for inst in top.each_inst():
    name = inst.cell.name
    if name == os.environ["PICTURE_PARTITION"]:
        top.shapes(partition_layer).insert(inst.bbox())
    elif name.startswith("fake"):
        top.shapes(sram_layer).insert(inst.bbox())
    elif name.startswith(("FILLER", "TAPCELL")):
        continue
    elif name.startswith(("SDF", "DFF", "DLL", "ICG")):
        top.shapes(flop_layer).insert(inst.bbox())
    elif "ASAP7" in name:
        top.shapes(cell_layer).insert(inst.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()

# Draw each kind in a colour of its own
view.clear_layers()
styles = {
    "OUTLINE": (0x000000, 0xffffff, 1),
    "CELL": (0x909090, 0xa8a8a8, 0),
    "FLOP": (0x306030, 0x70b070, 0),
    "PARTITION": (0x2050a0, 0x90b0e0, 0),
    "SRAM": (0xa05000, 0xf0a040, 0),
    "M5.PIN": (0xd00000, 0xd00000, 0),
}
# Draw routed wires of the named layers too, lightly, lowest first
wire_colours = [0xc8d8c0, 0xd8c8e0, 0xe0d0b0, 0xb8d0e0]
for index, name in enumerate(reversed(os.environ.get("PICTURE_WIRES", "").split())):
    colour = wire_colours[index % len(wire_colours)]
    styles[name] = (colour, colour, 0)

for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.name not in styles:
        continue
    frame, fill, dither = styles[info.name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "1400"))
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"wrote {os.environ['PICTURE_PNG']} ({width} x {height})")
