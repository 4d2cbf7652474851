# ------------------------------------------------------------------
# picture.py
# Small PNG of a level's placed layout
# ------------------------------------------------------------------

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

level = os.environ["LEVEL"]
stage = os.environ.get("STAGE", "4_place")
build = os.path.join("build", level)
output = os.environ.get("PICTURE", os.path.join(build, "pictures", stage + ".png"))
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(kit, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]
if level == "felting_cpe":
    for partition in ("cpe_lane", "cpe_exchange"):
        lef_files.append(os.path.join("build", partition, "abstract", partition + ".lef"))

missing = [path for path in lef_files if not os.path.exists(path)]
design = os.path.join(build, stage + ".def")
if missing or not os.path.exists(design):
    sys.exit("picture: missing " + " ".join(missing + [design]))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
# No GDS is read, so cells are drawn from their LEF even where the LEF
# names a GDS cell (FOREIGN).
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_routing = stage == "6_final"
options.lefdef_config.produce_obstructions = True
options.lefdef_config.obstructions_suffix = ".OBS"

# ------------------------------------------------------------------
# Colours by layer
# ------------------------------------------------------------------

# Layer name, colour and dither pattern (0 solid, 1 hollow). Rails and
# the lower metals are left out, because at this size they turn a
# whole partition grey. The M5 straps are dense at the top, so only
# the partitions show them.
styles = {
    "M4.OBS": (0xd0d0d0, 0),
    "M5.OBS": (0xd0d0d0, 0),
    "OUTLINE": (0x1f3b73, 1),
    "M4.PIN": (0xe8a33d, 0),
    "M6.PIN": (0x2bb673, 0),
    "M8": (0xf0b0b0, 1),
    "M9": (0xb8b8b8, 1),
    "OVERFLOW": (0xff0000, 0),
}
if level != "felting_cpe":
    styles["M5"] = (0x3d7fe8, 1)

# A routed top shows its M6 and M7 wires over the partitions. Its fill
# cells would cover the channels with outlines, so none are drawn.
if stage == "6_final" and level == "felting_cpe":
    del styles["OUTLINE"]
    styles["M6"] = (0x2bb673, 0)
    styles["M7"] = (0xe8a33d, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Cells from LEF alone would be drawn as labelled frames, so the layout
# is flattened into plain shapes first.
layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()
top.flatten(True)

# Overflowing gcells of the trial global route, when the placement
# report has them, are drawn on a layer of their own.
markers = os.path.join(build, "reports", "place_congestion_markers.rpt")
if stage == "4_place" and os.path.exists(markers):
    overflow = layout.layer(db.LayerInfo(1000, 0, "OVERFLOW"))
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(markers) as report:
        for match in pattern.finditer(report.read()):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            top.shapes(overflow).insert(db.DBox(x1, y1, x2, y2))
view.show_layout(layout, False)
view.add_missing_layers()

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    index = properties.layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    properties.visible = name in styles
    if name in styles:
        colour, pattern = styles[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()

# ------------------------------------------------------------------
# Image
# ------------------------------------------------------------------

box = top.dbbox()
scale = min(1200 / box.width(), 800 / box.height())
width = max(100, int(box.width() * scale))
height = max(100, int(box.height() * scale))

os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
view.save_image(output, width, height)
print("picture: wrote", output, width, "x", height)
