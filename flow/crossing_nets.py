#!/usr/bin/env python3
# ============================================================================
# crossing_nets.py  Nets that must pass round an SRAM
# ============================================================================
# Run as: openroad -python -exit crossing_nets.py DATABASE.odb
# A net counts for a macro when all its cells lie within the macro's x span
# and some lie above it and some below, so that no vertical layer joins them.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
macros = [(inst.getName(), inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]

crossing = {name: [] for name, _ in macros}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = [term.getInst().getLocation() for term in net.getITerms()]
    if len(points) < 2:
        continue
    xs = [x for x, _ in points]
    for name, box in macros:
        if box.xMin() < min(xs) and max(xs) < box.xMax():
            above = any(y >= box.yMax() for _, y in points)
            below = any(y < box.yMin() for _, y in points)
            if above and below:
                crossing[name].append(net.getName())

for name, nets in crossing.items():
    print(f"{len(nets):5d}  {name}  {' '.join(nets[:4])}")
