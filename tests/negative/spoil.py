#!/usr/bin/env python3
# ============================================================================
# spoil.py  Bad copies of good sbs_top databases
# ============================================================================
# Run as: openroad -python -exit spoil.py KIND GOOD.odb BAD.odb DETAILS.json [options]
import argparse
import json
import re
import sys

import odb

GATE = re.compile(r"^sg13g2_s?lgcp_")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|s?lgcp)_")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")


def fail(message):
    print(f"spoil: FAIL: {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst):
    master = inst.getMaster().getName()
    pin = "CLK" if GATE.match(master) else "A"
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


# ----------------------------------------------------------------------------
# SRAM off its planned place
# ----------------------------------------------------------------------------
def move_macro(block, args):
    inst = block.findInst(args.inst)
    if inst is None or not inst.getMaster().isBlock():
        fail(f"no macro {args.inst}")
    dbu = block.getDbUnitsPerMicron()
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + round(args.dx * dbu), y + round(args.dy * dbu))
    inst.setPlacementStatus(status)
    moved = inst.getLocation()
    return {"inst": args.inst, "from": [x / dbu, y / dbu], "to": [moved[0] / dbu, moved[1] / dbu],
            "status": inst.getPlacementStatus()}


# ----------------------------------------------------------------------------
# Pin on the south edge
# ----------------------------------------------------------------------------
# The pin keeps its layer, width and x, and is dropped to the die's lower edge
def move_pin(block, args):
    bterm = block.findBTerm(args.port)
    if bterm is None or not list(bterm.getBPins()):
        fail(f"no placed port {args.port}")
    pin = list(bterm.getBPins())[0]
    boxes = list(pin.getBoxes())
    die = block.getDieArea()
    shifted = []
    for box in boxes:
        shifted.append((box.getTechLayer(), box.xMin(), die.yMin(), box.xMax(), die.yMin() + box.getDY()))
        odb.dbBox.destroy(box)
    for layer, x_min, y_min, x_max, y_max in shifted:
        odb.dbBox_create(pin, layer, x_min, y_min, x_max, y_max)
    pin.setPlacementStatus("FIRM")
    box = pin.getBBox()
    dbu = block.getDbUnitsPerMicron()
    return {"port": args.port, "box": [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]}


# ----------------------------------------------------------------------------
# One supply pin off its net
# ----------------------------------------------------------------------------
# The first logic cell in the check's own order is taken, so it is listed
# among the check's first ten messages.
def drop_supply(block, args):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or re.match(r"sg13g2_(tie|fill|decap|antenna)", inst.getMaster().getName()):
            continue
        iterm = inst.findITerm(args.pin)
        if iterm is None or iterm.getNet() is None:
            continue
        net = iterm.getNet().getName()
        iterm.disconnect()
        return {"inst": inst.getName(), "pin": args.pin, "net": net, "master": inst.getMaster().getName()}
    fail(f"no standard cell with {args.pin} on a net")


# ----------------------------------------------------------------------------
# Gated registers on the ungated clock
# ----------------------------------------------------------------------------
# The clock of a register behind a gate is followed up through buffers and
# gates, and the register is moved onto the net that feeds the first gate.
def ungate(block, args):
    moved = 0
    feeds = {}
    for inst in block.getInsts():
        if not REGISTER.match(inst.getMaster().getName()):
            continue
        clock = inst.findITerm("CLK") or inst.findITerm("GATE_N")
        if clock is None or clock.getNet() is None:
            continue
        net = clock.getNet()
        gated = False
        for _ in range(64):
            source = driver(net)
            if source is None or not PASS_THROUGH.match(source.getInst().getMaster().getName()):
                break
            gated = gated or bool(GATE.match(source.getInst().getMaster().getName()))
            upstream = input_net(source.getInst())
            if upstream is None:
                break
            net = upstream
        if gated:
            clock.disconnect()
            clock.connect(net)
            feeds[net.getName()] = feeds.get(net.getName(), 0) + 1
            moved += 1
    if moved == 0:
        fail("no register behind a clock gate")
    return {"moved": moved, "nets": feeds}


# ----------------------------------------------------------------------------
# Buffer chain ahead of a regional gate
# ----------------------------------------------------------------------------
def delay_gate(block, args):
    gate = block.findInst(f"u_cg_{args.region}.u_cell")
    if gate is None:
        fail(f"no gate u_cg_{args.region}.u_cell")
    master = block.getDataBase().findMaster(args.buffer)
    if master is None:
        fail(f"no master {args.buffer}")
    clock = gate.findITerm("CLK")
    feed = clock.getNet()
    x, y = gate.getLocation()
    clock.disconnect()

    previous = feed
    for stage in range(args.stages):
        buffer = odb.dbInst_create(block, master, f"negative_delay_{args.region}_{stage}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        for supply in ("VDD", "VSS"):
            buffer.findITerm(supply).connect(block.findNet(supply))
        net = odb.dbNet_create(block, f"negative_delay_{args.region}_{stage}")
        net.setSigType(feed.getSigType())
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("X").connect(net)
        previous = net
    clock.connect(previous)
    return {"gate": gate.getName(), "feed": feed.getName(), "stages": args.stages, "buffer": args.buffer}


# ----------------------------------------------------------------------------
# Two scan inputs swapped
# ----------------------------------------------------------------------------
def swap_scan_in(block, args):
    nets = []
    for chain in args.chains:
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"no net on scan_in[{chain}]")
        nets.append(bterm.getNet())
    loads = [list(net.getITerms()) for net in nets]
    if not all(loads):
        fail("a scan input drives nothing")
    for net, terms in zip(reversed(nets), loads):
        for iterm in terms:
            iterm.disconnect()
            iterm.connect(net)
    return {"chains": args.chains,
            "loads": [[f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in terms] for terms in loads]}


KINDS = {
    "macro":  move_macro,
    "pin":    move_pin,
    "supply": drop_supply,
    "ungate": ungate,
    "delay":  delay_gate,
    "scan":   swap_scan_in,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("details")
    parser.add_argument("--inst", default="u_combiner.u_gain.u_macro")
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    parser.add_argument("--port", default="sample_valid")
    parser.add_argument("--pin", default="VDD")
    parser.add_argument("--region", default="front")
    parser.add_argument("--stages", type=int, default=4)
    parser.add_argument("--buffer", default="sg13g2_buf_1")
    parser.add_argument("--chains", type=int, nargs=2, default=[2, 3])
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, args.good) is None:
        fail(f"cannot read {args.good}")
    block = database.getChip().getBlock()
    details = KINDS[args.kind](block, args)
    details["kind"] = args.kind
    details["good"] = args.good

    odb.write_db(database, args.bad)
    with open(args.details, "w") as handle:
        json.dump(details, handle, indent=2)
    print(f"spoil: {args.kind}: {json.dumps(details)}")


if __name__ == "__main__":
    main()
