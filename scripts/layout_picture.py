# Layout picture of a placed block
import os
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
print(f"layout_picture: reading {layout_def}")
view = pya.LayoutView()
view.load_layout(layout_def, options, True)

# Show cells as outlines and the supply straps faintly, without cell contents
view.max_hier_levels = 1
view.min_hier_levels = 0
hidden = ("Metal1", "Metal2", "Metal3", "Metal4", "Via", "Cont", "Activ", "GatPoly", "NWell", "pSD", "nSD")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name.startswith(hidden) or "VIA" in properties.source.upper():
        properties.visible = False
    layer.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, int(os.environ.get("PICTURE_WIDTH", "720")), int(os.environ.get("PICTURE_HEIGHT", "610")))
print(f"layout_picture: wrote {png}")
