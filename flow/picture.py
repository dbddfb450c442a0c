# Placement picture of a DEF: standard cells grey, RAMs blue, one pixel for 0.2 um.
# Written to doc/images/bowdene_dma_layout.png from the eco stage's DEF (before fill) by
#   make picture
import os
import re
import sys

import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
        "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x256"]
pixel = 0.2                                     # um
colors = {"cell": 0xff9a9a9a, "macro": 0xff3f6f9f, "frame": 0xff000000, "ground": 0xffffffff}

# MACRO SIZES
sizes = {}
for name in lefs:
    macro = None
    with open(os.path.join(platform, "lef", name + ".lef")) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# PLACEMENT
units = None
die = None
placed = []
with open(sys.argv[1]) as stream:
    text = stream.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
die = [int(value) / units for value in corners.groups()]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
    master = match.group(2)
    spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
    if spot is None:
        continue
    if master not in sizes:
        sys.exit(f"picture: no size for {master}")
    width, height = sizes[master]
    if spot.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(spot.group(1)) / units
    y = int(spot.group(2)) / units
    placed.append((master.startswith("fakeram"), x, y, x + width, y + height))
if not placed:
    sys.exit("picture: no placed component")

# DRAWING
columns = int(round((die[2] - die[0]) / pixel))
rows = int(round((die[3] - die[1]) / pixel))
image = lay.PixelBuffer(columns, rows)
image.fill(colors["ground"])


def paint(left, bottom, right, top, color):
    x0 = max(0, int((left - die[0]) / pixel))
    x1 = min(columns - 1, int((right - die[0]) / pixel))
    y0 = max(0, int((die[3] - top) / pixel))
    y1 = min(rows - 1, int((die[3] - bottom) / pixel))
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            image.set_pixel(x, y, color)


for macro, *box in sorted(placed):
    paint(*box, colors["macro"] if macro else colors["cell"])
paint(die[0], die[1], die[2], die[1], colors["frame"])
paint(die[0], die[3], die[2], die[3], colors["frame"])
paint(die[0], die[1], die[0], die[3], colors["frame"])
paint(die[2], die[1], die[2], die[3], colors["frame"])
image.write_png(sys.argv[2])
print(f"picture: {columns} x {rows} pixels at {pixel} um, {len(placed)} components, "
      f"{sum(1 for entry in placed if entry[0])} RAMs")
