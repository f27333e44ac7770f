# Global route congestion over a layout
import os
import re
import pya

platform = os.environ["PICTURE_PLATFORM"]
lef_folder = os.path.join(platform, "lef")

# Read the DEF with the technology, cell and macro LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_folder, "sg13g2_tech.lef")] + sorted(
    os.path.join(lef_folder, name)
    for name in os.listdir(lef_folder)
    if name.endswith(".lef") and name != "sg13g2_tech.lef")
config.macro_resolution_mode = 1
print(f"congestion_picture: reading {layout_def}")
view = pya.LayoutView()
index = view.load_layout(layout_def, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Read the overflowed routing cells of the report
pattern = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)")
with open(report) as source:
    boxes = [tuple(float(value) for value in found[1:]) for found in pattern.findall(source.read())]
if not boxes:
    raise RuntimeError(f"congestion_picture: no overflowed cell in {report}")
print(f"congestion_picture: {len(boxes)} overflowed routing cells")

# Draw them on a layer of their own, filled red
overflow_layer = layout.layer(pya.LayerInfo(999, 0, "overflow"))
for x_min, y_min, x_max, y_max in boxes:
    top.shapes(overflow_layer).insert(pya.DBox(x_min, y_min, x_max, y_max))
view.add_missing_layers()

# Show cells as outlines, without cell contents or lower layers
view.max_hier_levels = 1
view.min_hier_levels = 0
hidden = ("Metal1", "Metal2", "Metal3", "Metal4", "Via", "Cont", "Activ", "GatPoly", "NWell", "pSD", "nSD")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.startswith(hidden) or "VIA" in properties.source.upper():
        properties.visible = False
    if properties.source_layer == 999:
        properties.fill_color = 0xff0000
        properties.frame_color = 0xff0000
        properties.dither_pattern = 0
    layer.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, int(os.environ.get("PICTURE_WIDTH", "720")), int(os.environ.get("PICTURE_HEIGHT", "540")))
print(f"congestion_picture: wrote {png}")
