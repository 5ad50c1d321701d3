# ----------------------------------------------------------------------------
# layout_image.py
# PNG of a placed or routed DEF
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/layout_image.py DEF PNG [WIDTH] [--units FILE] [--wires]
# The OpenROAD GUI cannot save images on a machine without a display, so the
# picture is drawn with KLayout's layout view from the DEF and the kit's LEFs.

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("png_path")
parser.add_argument("width", nargs="?", type=int, default=1200)
parser.add_argument("--units", help="instance boxes by unit from layout_units.tcl, drawn left of the layout")
parser.add_argument("--wires", action="store_true", help="draw the signal wires on M2 to M7")
arguments = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
]
for threshold in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{threshold}_1x_220121a.lef"))

# lefdef_config returns a copy, so it is set back once filled in. The kit's
# macros name a FOREIGN cell, so the LEF geometry is asked for explicitly.
lefdef = db.LEFDEFReaderConfiguration()
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options = db.LoadLayoutOptions()
options.lefdef_config = lefdef

view = lay.LayoutView(True)
view.load_layout(arguments.def_path, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()

# Instance and pin labels would cover the picture.
layout = view.active_cellview().layout()
top = layout.top_cell()
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for text in list(shapes.each(db.Shapes.STexts)):
            shapes.erase(text)

# The register files get a layer of their own, drawn from their instances.
macro_layer = layout.layer(db.LayerInfo(1000, 0, "MACRO"))
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == "fakeregfile_128x64":
        top.shapes(macro_layer).insert(instance.bbox())

# ============================================================================
# Unit panel
# ============================================================================

# Each unit is a layer of its own, filled solid, drawn one die width and a
# gap to the left of the layout. Cells that the script could give no unit
# are grey.
unit_styles = [
    ("ingress", "ingress", "#1f77b4"),
    ("lane_buffers", "lane buffers", "#9467bd"),
    ("aligner", "aligner", "#d62728"),
    ("gearbox", "gearbox", "#ff7f0e"),
    ("demapper", "demapper", "#2ca02c"),
    ("regs", "register port", "#8c564b"),
    ("clocking", "clocking", "#e377c2"),
    ("spares", "spare cells", "#000000"),
    ("other", "no unit", "#9e9e9e"),
]

text_layer = layout.layer(db.LayerInfo(1100, 0, "TEXT"))
frame_layer = layout.layer(db.LayerInfo(1101, 0, "FRAME"))
unit_layers = {}
if arguments.units:
    die = None
    boxes = []
    with open(arguments.units) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "die":
                die = db.DBox(*[float(word) for word in words[1:5]])
            elif words[0] in ("cell", "macro"):
                boxes.append((words[0], words[1], db.DBox(*[float(word) for word in words[3:7]])))
    if die is None or not boxes:
        raise SystemExit(f"layout_image: no die or no boxes in {arguments.units}")

    shift = db.DTrans(-die.width() * 1.08, 0.0)
    for index, (unit, label, color) in enumerate(unit_styles):
        unit_layers[unit] = layout.layer(db.LayerInfo(1200 + index, 0, "UNIT_" + unit))

    # Macros go on top with a frame, so the SRAM row reads as one row.
    for kind, unit, box in sorted(boxes, key=lambda entry: entry[0] == "macro"):
        layer = unit_layers.get(unit, unit_layers["other"])
        top.shapes(layer).insert(shift * box)
        if kind == "macro":
            top.shapes(frame_layer).insert(shift * box)
    top.shapes(frame_layer).insert(shift * die)

    # legend under both panels
    height = die.height()
    size = height * 0.05
    left = (shift * die).left
    step = (die.width() * 2.08) / 4.0
    for index, (unit, label, color) in enumerate(unit_styles):
        column = index % 4
        row = index // 4
        x = left + column * step
        y = die.bottom - size * 2.2 * (row + 1)
        top.shapes(unit_layers[unit]).insert(db.DBox(x, y, x + size, y + size))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + size * 1.5, y), size, -1))

    layout_title = "routed layout" if arguments.wires else "placed layout"
    for title, x in (("placement by unit", (shift * die).left), (layout_title, die.left)):
        top.shapes(text_layer).insert(db.DText(title, db.DTrans(x, die.top + size * 0.8), size * 1.2, -1))

# ============================================================================
# Layers and picture
# ============================================================================

# Pattern 1 is hollow, 0 solid, 5 light hatching. Later layers are drawn
# over earlier ones. With the wires, the lower layers are left out, since at
# this scale they cover the core evenly.
if arguments.wires:
    styles = [("M5", "#c5d3e0", "#c5d3e0", 1), ("M6", "#8fa6bd", "#8fa6bd", 1), ("M7", "#37536e", "#37536e", 1)]
else:
    styles = [("OUTLINE", "#9aa5b1", "#9aa5b1", 1)]
styles += [
    ("M9", "#1e88e5", "#1e88e5", 5),
    ("M8", "#1e88e5", "#1e88e5", 5),
    ("M4.PIN", "#d32f2f", "#d32f2f", 0),
    ("M5.PIN", "#d32f2f", "#d32f2f", 0),
    ("MACRO", "#4a2c7a", "#8e7cc3", 0),
]
styles += [("UNIT_" + unit, color, color, 0) for unit, label, color in unit_styles]
styles += [("FRAME", "#000000", "#000000", 1), ("TEXT", "#000000", "#000000", 1)]

view.clear_layers()
for name, frame, fill, pattern in styles:
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
    node.name = name
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

# Texts count as points in the bounding box, so a margin keeps them whole.
box = top.dbbox().enlarged(top.dbbox().width() * 0.02, top.dbbox().height() * 0.06)
view.zoom_box(box)
width = arguments.width * (2 if arguments.units else 1)
height = int(width * box.height() / box.width())
view.save_image(arguments.png_path, width, height)
print(f"{arguments.png_path}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
