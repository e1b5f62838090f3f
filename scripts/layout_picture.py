# ============================================================================
# layout_picture.py: small PNG of a placed or routed crf
# ============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd layout_def=DEF -rd lefs="LEF ..." -rd out=PNG
#   [-rd wires=1]   routed DEF: signal and clock wires on M2 to M7 in place of cell boxes

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Read the DEF over its LEFs
# ----------------------------------------------------------------------------
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.macro_resolution_mode = 1
config.produce_special_routing = False
options.lefdef_config = config
source = db.Layout()
source.read(layout_def, options)
top = source.top_cell()

# ----------------------------------------------------------------------------
# Standard cells and SRAMs as boxes
# ----------------------------------------------------------------------------
cells = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        macros.insert(instance.bbox())
    elif not name.startswith("VIA") and "TAPCELL" not in name:
        cells.insert(instance.bbox())

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
die = picture.layer(1, 0)
standard = picture.layer(2, 0)
sram = picture.layer(3, 0)
canvas.shapes(die).insert(top.bbox())
canvas.shapes(sram).insert(macros)

# ----------------------------------------------------------------------------
# Routed wires by layer
# ----------------------------------------------------------------------------
# Power straps are special wires, which the reader leaves out above.
metal_colors = {"M2": 0x3f7fbf, "M3": 0x3fa85f, "M4": 0xbf7f3f, "M5": 0x9f5fbf,
                "M6": 0xbf3f5f, "M7": 0x5fbfbf}
drawn = {}
if globals().get("wires", "0") == "1":
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name not in metal_colors:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        target = drawn.setdefault(info.name, picture.layer(10 + len(drawn), 0))
        canvas.shapes(target).insert(region)
    if not drawn:
        raise RuntimeError(f"{layout_def}: no wires on M2 to M7")
else:
    canvas.shapes(standard).insert(cells.merged())

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.max_hier()

styles = {1: (0xffffff, 0x808080, 1), 2: (0x7fa7d8, 0x7fa7d8, 1), 3: (0xf2f2f2, 0x202020, 2)}
for name, layer in drawn.items():
    number = picture.get_info(layer).layer
    styles[number] = (metal_colors[name], metal_colors[name], 1)
for layer, (fill, frame, width) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(out, 1000, 520)
