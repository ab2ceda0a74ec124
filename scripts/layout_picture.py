# Layout picture from a DEF
#
# Run with $PYTHON_EXE (it has the klayout module). DEF, PNG, WIDTH and HEIGHT
# come from the environment; HIDE lists layer name prefixes to leave out,
# EXTRA_LEFS names LEF files beyond the platform's (a slice abstract at the top),
# and ZOOM ("x0 y0 x1 y1" in um) draws that window instead of the whole layout.

import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef"]

# Read the DEF with the platform's LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in lefs] + os.environ.get("EXTRA_LEFS", "").split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.read_lef_with_def = False

print("layout_picture: reading", os.environ["DEF"])
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Hide the layers asked for
hidden = os.environ.get("HIDE", "").split()
for layer in view.each_layer():
    name = layer.source.split("@")[0]
    if any(name.startswith(prefix) for prefix in hidden) or ".LABEL" in name:
        layer.visible = False

# Save the picture
zoom = os.environ.get("ZOOM", "").split()
if zoom:
    view.zoom_box(db.DBox(*[float(value) for value in zoom]))
else:
    view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "1260")))
print("layout_picture: wrote", os.environ["PNG"])
