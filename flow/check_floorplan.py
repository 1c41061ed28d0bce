#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan targets on the placed database
# ============================================================================
# Run as: openroad -python -exit check_floorplan.py FLOORPLAN.odb PLACED.odb config.mk MACROS.tcl
# MACROS.tcl is the macro plan that flow/floorplan.py wrote.
import re
import sys
import tomllib
from pathlib import Path

import odb

UTILISATION = 54.0
TOLERANCE   = 1.0
ASPECT      = 1.5
ORIENTS     = {"R0", "MX"}
PIN_DEPTH   = 30.0
BANK_FRONT  = 300.0
BANKS       = re.compile(r"u_xspec[./]u_bank[01][./]u_macro")
SPARE       = re.compile(r"^spare_")
SCAN_FLOP   = "sg13g2_sdfrbpq_1"
FLOP        = re.compile(r"^sg13g2_s?df")
LIMITS      = Path(__file__).resolve().parent.parent / "signoff/sbs.limits.toml"

# Pin order per edge: north west to east, west and east north to south
EDGES = {
    "north": ["sample_q", "sample_i", "sample_valid", "sample_sync",
              "rst_smp_n", "clk_smp", "clk_scan",
              "spec_frame", "spec_valid", "spec_sideband", "spec_bin", "spec_re", "spec_im"],
    "west":  ["clk_ring", "rst_ring_n", "ring_in_strobe", "ring_in_data",
              "scan_en", "test_mode", "scan_in"],
    "east":  ["ring_out_strobe", "ring_out_data", "scan_out"],
}

failures = []


CHAINS = 8
FIRST_STAGE = re.compile(r"(u_sync_\w+|u_rst_\w+_sync)\.meta_q")


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area(master):
    return master.getWidth() * master.getHeight()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bits(block, name):
    found = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if match:
            found.append((int(match.group(1) or 0), bterm))
    return [bterm for _, bterm in sorted(found, key=lambda item: item[0])]


def main():
    floorplan_db, placed_db, config, plan = sys.argv[1:5]

    # ------------------------------------------------------------------------
    # Utilisation at the start of placement
    # ------------------------------------------------------------------------
    # Flops not yet replaced count at the scan flop's area, which they take
    # before placement once scan replacement runs in the floorplan.
    block = load(floorplan_db)
    dbu = block.getDbUnitsPerMicron()
    scan_master = block.getDataBase().findMaster(SCAN_FLOP)
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = scan_used = 0
    flops = replaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += area(master)
        if FLOP.match(master.getName()):
            flops += 1
            replaced += master.getName().startswith("sg13g2_sdf")
            scan_used += area(scan_master)
        else:
            scan_used += area(master)
    print(f"info  {flops} flops, {replaced} scan flops; utilisation {100 * used / core_area:.2f}% as placed")
    utilisation = 100 * scan_used / core_area
    check(abs(utilisation - UTILISATION) <= TOLERANCE,
          f"utilisation at the start of placement {utilisation:.2f}% (target {UTILISATION}% +/- {TOLERANCE})")

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    block = load(placed_db)
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - ASPECT) <= 0.002 and width > height,
          f"outline {width:.2f} x {height:.2f} um, {width / height:.4f}:1 with the long side north")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 7, f"{len(macros)} macros")
    boxes = {}
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        boxes[inst.getName()] = box
        inside = die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]
        check(inst.getOrient() in ORIENTS and inst.isFixed() and inside,
              f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()} at "
              f"({box[0]:.2f}, {box[1]:.2f}) inside the die")
    # Each macro where the floorplan's plan puts it
    planned = re.findall(r"^\s*\{(\S+)\}\s+([\d.]+)\s+([\d.]+)\s+(R0|MX)\s*$", Path(plan).read_text(), re.M)
    check(len(planned) == 7, f"{len(planned)} macros in the plan {plan}")
    for pattern, x, y, orient in planned:
        found = [inst for inst in macros if re.fullmatch(pattern, inst.getName())]
        if len(found) != 1:
            check(False, f"{len(found)} macros match the plan's {pattern}")
            continue
        inst = found[0]
        ox, oy = (v / dbu for v in inst.getLocation())
        check(abs(ox - float(x)) < 0.01 and abs(oy - float(y)) < 0.01 and inst.getOrient() == orient,
              f"{inst.getName()} at ({ox:.2f}, {oy:.2f}) {inst.getOrient()} as planned ({float(x):.2f}, {float(y):.2f}) {orient}")
    # Cross-spectrum banks flush south with their pins up to open core
    core_um = box_um(block.getCoreArea(), dbu)
    banks = [inst for inst in macros if BANKS.fullmatch(inst.getName())]
    check(len(banks) == 2, f"{len(banks)} cross-spectrum banks")
    for inst in banks:
        box = boxes[inst.getName()]
        front = (box[0], box[3], box[2], box[3] + BANK_FRONT)
        blocked = [name for name, macro in boxes.items() if name != inst.getName() and overlaps(front, macro)]
        check(inst.getOrient() == "MX" and abs(box[1] - core_um[1]) < 0.01 and not blocked,
              f"{inst.getName()} {inst.getOrient()} at y {box[1]:.2f} (core edge {core_um[1]:.2f}), "
              f"{BANK_FRONT:.0f} um in front of its pins clear of {' '.join(blocked) or 'every macro'}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                check(False, f"{first} overlaps {second}")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    placed = set()
    for edge, ports in EDGES.items():
        sequence = []
        for name in ports:
            terms = bits(block, name)
            check(bool(terms), f"port {name} exists")
            sequence += terms
        positions = []
        for bterm in sequence:
            placed.add(bterm.getName())
            pins = list(bterm.getBPins())
            if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                check(False, f"{bterm.getName()} is placed")
                continue
            box = box_um(pins[0].getBBox(), dbu)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            on_edge = {"north": box[3] >= die[3] - 0.01, "west": box[0] <= die[0] + 0.01,
                       "east": box[2] >= die[2] - 0.01}[edge]
            if not on_edge:
                check(False, f"{bterm.getName()} on the {edge} edge")
            reach = {"north": (box[0], box[1] - PIN_DEPTH, box[2], box[3]),
                     "west":  (box[0], box[1], box[2] + PIN_DEPTH, box[3]),
                     "east":  (box[0] - PIN_DEPTH, box[1], box[2], box[3])}[edge]
            blocked = [name for name, macro in boxes.items() if overlaps(reach, macro)]
            if blocked:
                check(False, f"{bterm.getName()} clear of macros, not of {blocked[0]}")
            positions.append(x if edge == "north" else -y)
        in_order = all(a < b for a, b in zip(positions, positions[1:]))
        check(in_order and len(positions) == len(sequence),
              f"{edge} edge: {len(sequence)} pins on the edge, in order and clear of macros")
    signals = {b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    check(signals <= placed, f"every signal port has a side ({len(signals - placed)} without)")

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------
    settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(\S+)", Path(config).read_text(), re.M))
    limits = tomllib.loads(LIMITS.read_text())["routing"]
    check(settings.get("MAX_ROUTING_LAYER") == limits["top_layer"],
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is the top signal layer {limits['top_layer']}")

    supply_layers = set()
    pin_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                pin_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    check(pin_layers == {limits["top_supply_layer"]}, f"supply pins on {' '.join(sorted(pin_layers))}")
    check("TopMetal2" not in supply_layers and limits["top_supply_layer"] in supply_layers,
          f"supply wires on {' '.join(sorted(supply_layers))}")

    tech = block.getDataBase().getTech()
    top = tech.findLayer(limits["top_layer"]).getRoutingLevel()
    high = {pin.getBoxes()[0].getTechLayer().getName() for b in block.getBTerms() if b.getName() in signals
            for pin in b.getBPins() if pin.getBoxes() and pin.getBoxes()[0].getTechLayer().getRoutingLevel() > top}
    check(not high, f"signal pins at or below {limits['top_layer']}")

    # Every Metal4 bar of VDD!, VDDARRAY! and VSS! must be crossed by Metal5 of its net
    straps = {name: [wire for swire in block.findNet(name).getSWires() for wire in swire.getWires()
                     if not wire.isVia() and wire.getTechLayer().getName() == "Metal5"]
              for name in ("VDD", "VSS")}
    for inst in macros:
        place = inst.getBBox()
        mirrored = inst.getOrient() == "MX"
        crossed = missed = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet().getName() if iterm.getNet() else None
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer().getName() != "Metal4":
                        continue
                    low, high = geometry.yMin(), geometry.yMax()
                    if mirrored:
                        low, high = place.yMax() - high, place.yMax() - low
                    else:
                        low, high = place.yMin() + low, place.yMin() + high
                    left, right = place.xMin() + geometry.xMin(), place.xMin() + geometry.xMax()
                    if any(w.xMin() < right and left < w.xMax() and w.yMin() < high and low < w.yMax()
                           for w in straps.get(net, [])):
                        crossed += 1
                    else:
                        missed += 1
        check(crossed > 0 and missed == 0,
              f"{inst.getName()}: {crossed} supply bars crossed by Metal5 of their net, {missed} not")

    # ------------------------------------------------------------------------
    # Scan chains, traced from scan_in to scan_out on the placed database
    # ------------------------------------------------------------------------
    block = load(placed_db)
    # Spare flops stay off the chains, so that a metal-only change can take
    # one without breaking a chain
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdf") and not SPARE.match(inst.getName())}
    spares = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("sg13g2_sdf") and SPARE.match(inst.getName())]
    print(f"info  {len(spares)} spare scan flops, off the chains")
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        members = []
        last = None
        for _ in range(len(scan_flops) + 16):
            if net is None:
                break
            # The next scan flop or latch may sit behind repair buffers, and a
            # buffer on the same net may feed functional logic instead, so
            # every buffer of the net is followed
            step = None
            seen = set()
            frontier = [net]
            while frontier and step is None:
                current = frontier.pop(0)
                if current.getName() in seen:
                    continue
                seen.add(current.getName())
                if any(bterm.getName() == f"scan_out[{chain}]" for bterm in current.getBTerms()):
                    net = current
                    break
                for iterm in current.getITerms():
                    inst = iterm.getInst()
                    pin = iterm.getMTerm().getName()
                    master = inst.getMaster().getName()
                    if pin == "SCD" and master.startswith("sg13g2_sdf"):
                        step = (inst, "Q")
                    elif master.startswith("sg13g2_dllrq") and pin == "D":
                        step = step or (inst, "Q")
                    elif master.startswith("sg13g2_buf") and pin == "A":
                        out = inst.findITerm("X").getNet()
                        if out is not None:
                            frontier.append(out)
            if step is None:
                break
            inst, output = step
            if inst.getMaster().getName().startswith("sg13g2_sdf"):
                members.append(inst.getName())
                last = inst.getName()
            out = inst.findITerm(output)
            net = out.getNet() if out else None
        ends = net is not None and any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms())
        check(ends and members, f"chain {chain}: {len(members)} flops from scan_in[{chain}] to scan_out[{chain}]")
        check(last is None or not FIRST_STAGE.search(last), f"chain {chain} does not end on a synchroniser's first stage")
        chained.update(members)
        lengths.append(len(members))
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")
    if lengths and min(lengths) > 0:
        check(max(lengths) - min(lengths) <= max(2, max(lengths) // 100),
              f"chain lengths {min(lengths)} to {max(lengths)}")

    print(f"\n{len(failures)} failures" if failures else "\nfloorplan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
