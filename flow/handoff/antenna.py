# ============================================================================
# antenna.py  Antenna data of the block's signal pins
# ============================================================================
# Run with: openroad -python -exit -no_splash antenna.py ODB OUT.json
#
# For each signal pin of the block, from the final database:
#   gate   gate area of every cell input on the pin's net (the kit's
#          ANTENNAGATEAREA of each input pin, macros included), um2
#   diff   diffusion area on the net: the driver's ANTENNADIFFAREA for an
#          output, and any antenna diode the flow put on the net, um2
#   metal  area of the net's own routed wire per routing layer, um2, as the
#          sum of its path segments (overlaps at bends count twice, so the
#          figure is high, never low); vias and their cuts are not counted
# lef_abstract.py writes these into the abstract's PIN statements, so that
# the chip's antenna check sees the gates and wires behind each pin.
import json
import sys

import odb


def areas(pairs):
    """Sum (area, layer) pairs of the kit's antenna models."""
    return sum(area for area, _ in pairs)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna.py ODB OUT.json")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    pins = {}
    missing = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        net = term.getNet()
        record = {"direction": term.getIoType(), "gate": 0.0, "diff": 0.0, "metal": {}, "loads": 0, "drivers": 0}
        if net is None:
            missing.append(f"{term.getName()}: no net")
            continue
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal():
                model = mterm.getDefaultAntennaModel()
                if model is not None:
                    record["gate"] += areas(model.getGateArea())
                    record["loads"] += 1
                elif not mterm.getDiffArea():
                    missing.append(f"{term.getName()}: {iterm.getInst().getName()}/{mterm.getName()} "
                                   f"({mterm.getMaster().getName()}) has no antenna data")
            record["diff"] += areas(mterm.getDiffArea())
            if iterm.isOutputSignal():
                record["drivers"] += 1
        wire = net.getWire()
        if wire is None:
            missing.append(f"{term.getName()}: net {net.getName()} is not routed")
        else:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    box = shape.shape
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / unit / unit
                    record["metal"][layer] = record["metal"].get(layer, 0.0) + area
        pins[term.getName()] = record

    for line in missing:
        print("antenna.py: " + line)
    json.dump({"pins": pins, "missing": missing}, open(sys.argv[2], "w"), indent=1, sort_keys=True)
    inputs = [r for r in pins.values() if r["direction"] == "INPUT"]
    outputs = [r for r in pins.values() if r["direction"] == "OUTPUT"]
    print(f"antenna.py: {len(pins)} signal pins, {len(inputs)} inputs "
          f"(gate area {min(r['gate'] for r in inputs):.4f} to {max(r['gate'] for r in inputs):.4f} um2), "
          f"{len(outputs)} outputs (diffusion area {min(r['diff'] for r in outputs):.4f} to "
          f"{max(r['diff'] for r in outputs):.4f} um2)")
    sys.exit(1 if missing else 0)


main()
