# What each 10 um window of the die holds, for the record of which windows the sign-off DRC draws checked.
# Run as: openroad -python -no_splash -exit scripts/drc_windows.py, with ODB set to the database and OUT to the JSON
# file written. The windows are the die's outline cut into ceil(width / 10 um) columns and ceil(height / 10 um) lines
# of equal size, as the sign-off command's help describes its DRC windows. For each window the file gives the logic
# cells (every standard cell but fill, decap and taps), the fill, decap and tap cells, the macros, and the signal
# wire segments and vias (supply nets left out) whose metal touches it.
import json
import math
import os
import sys

import odb
import openroad

WINDOW_UM = 10.0

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
left, bottom = die.xMin() / units, die.yMin() / units
width, height = die.dx() / units, die.dy() / units
columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
xs = [left + width * i / columns for i in range(columns + 1)]
ys = [bottom + height * j / lines for j in range(lines + 1)]


def squares(x0, y0, x1, y1):
    """The windows that a box in um touches."""
    first_i = max(0, min(columns - 1, int((x0 - left) / (width / columns))))
    last_i = max(0, min(columns - 1, int((x1 - left) / (width / columns))))
    first_j = max(0, min(lines - 1, int((y0 - bottom) / (height / lines))))
    last_j = max(0, min(lines - 1, int((y1 - bottom) / (height / lines))))
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            yield i, j


windows = {(i, j): {"logic": 0, "fill": 0, "macros": [], "wires": 0} for i in range(columns) for j in range(lines)}
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    corners = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
    if master.isBlock():
        for square in squares(*corners):
            windows[square]["macros"].append(inst.getName())
        continue
    name = master.getName()
    kind = "fill" if name.startswith(("FILLER", "DECAP", "TAPCELL")) else "logic"
    for square in squares(*corners):
        windows[square][kind] += 1

nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            rect = shape.shape
            for square in squares(rect.xMin() / units, rect.yMin() / units, rect.xMax() / units,
                                  rect.yMax() / units):
                windows[square]["wires"] += 1

if nets == 0:
    sys.exit("drc_windows: the database has no routed signal net")
with open(os.environ["OUT"], "w") as out:
    json.dump({"database": os.environ["ODB"], "columns": columns, "lines": lines, "xs": xs, "ys": ys,
               "routed_nets": nets,
               "windows": [dict(column=i, line=j, **windows[(i, j)]) for i, j in sorted(windows)]}, out, indent=0)
print(f"drc_windows: {columns} x {lines} windows, {nets} routed signal nets, written to {os.environ['OUT']}")
