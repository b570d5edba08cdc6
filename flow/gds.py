"""Stream the routed DEF to GDS with the kit's cell layouts, and draw a picture of it."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--cells-gds", action="append", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--top", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so they are replaced by ours,
# or the signal vias are lost with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.macro_layout_files = args.cells_gds
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    raise SystemExit(f"no cell {args.top} in {args.def_file}")

# Every placed cell must come from the kit's GDS, the SRAMs aside, which have no layout
# in the kit and stay as their LEF pins. The reader makes a cell of each via, named VIA_*.
kit = db.Layout()
for path in args.cells_gds:
    kit.read(path)
names = {cell.name for cell in kit.each_cell()}
empty = [
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).name not in names and not layout.cell(index).name.startswith(("fakeram", "VIA_"))
]
if empty:
    raise SystemExit(f"cells without a layout in the kit's GDS: {', '.join(sorted(empty)[:20])}")

layout.write(args.gds)
print(f"wrote {args.gds}: {top.child_instances()} instances, {layout.cells()} cells")

# Picture of the whole die with the signal metal alone (M2 to M7), every level drawn;
# implants, cell outlines and the supply mesh would hide the routing
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = round(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"wrote {args.png}: {args.width} x {height} px")
