# ============================================================================
# picture.py  Layout picture of a placed or routed block, by unit
# ============================================================================
# Run as: klayout -zz -r flow/picture.py -rd def=BLOCK.def -rd out=PICTURE.png
#         [-rd width=1000] [-rd mark=REGEX]

import glob
import os
import re

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
lef_files = [os.path.join(pdk, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
lef_files += sorted(glob.glob(os.path.join(pdk, "libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef")))

# ----------------------------------------------------------------------------
# Cell sizes from the LEF views
# ----------------------------------------------------------------------------
sizes = {}
for path in lef_files:
    master = None
    for line in open(path, errors="replace"):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# ----------------------------------------------------------------------------
# Die, components and pins from the DEF
# ----------------------------------------------------------------------------
text = open(globals()["def"]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

units = ["u_fft", "u_fir", "u_ingress", "u_reorder", "u_pair", "u_combiner", "u_xspec", "u_estimator",
         "u_regs", "u_power", "u_ring"]
colours = {
    "u_fft": 0x4060E0, "u_fir": 0x20A0E0, "u_ingress": 0x80C0F0,
    "u_reorder": 0x40B040, "u_pair": 0x80D080, "u_combiner": 0x108010,
    "u_xspec": 0xE08020, "u_estimator": 0xC03030,
    "u_regs": 0x808080, "u_power": 0x606060, "u_ring": 0xA040C0,
    "other": 0xC0C0C0, "macro": 0x303030, "die": 0x000000, "mark": 0xFF00FF,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(layers["die"]).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]),
                                            pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3]),
                                            pya.DPoint(die[0], die[1])], 2.0))

marked = re.compile(globals()["mark"]) if "mark" in globals() else None

for name, master, x, y, orient in component.findall(section):
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    x0 = float(x) / scale
    y0 = float(y) / scale
    path = name.replace("\\", "")
    if master.startswith("RM_IHPSG13"):
        group = "macro"
    else:
        group = next((unit for unit in units if path.startswith(unit + ".") or path.startswith(unit + "/")), "other")
    top.shapes(layers[group]).insert(box(x0, y0, x0 + size_x, y0 + size_y))
    # Marked cells are drawn 6 um wide, so that one shows at the picture's scale
    if marked and marked.search(path):
        top.shapes(layers["mark"]).insert(box(x0 - 3, y0 - 3, x0 + 3, y0 + 3))

# ----------------------------------------------------------------------------
# Render
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for name, index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(layers).index(name) + 1}/0"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    props.width = 1 if name in ("die", "macro") else 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
image_x = int(globals().get("width", 1000))
image_y = int(image_x * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
view.save_image(globals()["out"], image_x, image_y)
print(f"wrote {globals()['out']} ({image_x} x {image_y})")
