# ============================================================================
# power_groups.py  Power by cell group and clock region
# ============================================================================
import argparse
import collections
import math
import os
import re
import sys
import textwrap

import odb

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PORTS = {"clk_smp": "trunk", "clk_ring": "clk_ring", "clk_scan": "clk_scan only"}
REGIONS = ["trunk", "front", "spectral", "tracking", "estimator", "always-on", "clk_ring", "clk_scan only"]
GATE_REGIONS = {"u_cg_front": "front", "u_cg_spectral": "spectral",
                "u_cg_tracking": "tracking", "u_cg_estimator": "estimator"}
TAP_NET = "clk_aon"

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
MUX = re.compile(r"^sg13g2_mux2_")
GATE = re.compile(r"^sg13g2_s?lgcp_")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?dl[hl])")
TIE = re.compile(r"^sg13g2_tie")
DELAY = re.compile(r"^sg13g2_dly")

CLOCK_INPUTS = {"buffer": {"A"}, "mux": {"A0", "A1"}, "gate": {"CLK"}}
SINK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}

GROUPS = ["clock buffers and inverters", "clock gates", "flip-flops and latches", "SRAMs", "rest"]
REST = ["logic", "data buffers and inverters", "delay cells", "clock multiplexers",
        "tie cells", "antenna diodes", "fillers"]


def fail(message):
    print(f"power_groups.py: FAIL {message}")
    sys.exit(1)


def kind_of(master):
    name = master.getName()
    if master.getType() == "BLOCK":
        return "sram"
    if master.getType() == "CORE_SPACER":
        return "filler"
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna"
    if GATE.match(name):
        return "gate"
    if MUX.match(name):
        return "mux"
    if BUFFER.match(name):
        return "buffer"
    if SEQUENTIAL.match(name):
        return "sequential"
    if TIE.match(name):
        return "tie"
    return "logic"


def table_name(inst):
    # Sign-off writes names without the database's escapes (port_i_q\[0\] is
    # port_i_q[0] in the table), so they are dropped here as well.
    return inst.getName().replace("\\", "")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def count(number):
    return f"{number:,}"


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
def read_table(path):
    if not os.path.isfile(path):
        fail(f"no power table at {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}, line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            instance, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}, line {number}: power of {instance} is not a number ({fields[2:]})")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}, line {number}: power of {instance} is not finite ({fields[2:]})")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}, line {number}: total of {instance} is not the sum of its parts")
            if instance in rows:
                fail(f"{path}, line {number}: {instance} appears twice")
            rows[instance] = (cell, values)
    if not rows:
        fail(f"{path} has no rows")
    return rows


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(block):
    # Ports are traced in the order of PORTS, and a net keeps the region of
    # the first trace that reaches it. clk_scan therefore keeps only the nets
    # ahead of the two multiplexers.
    net_region = {}
    element_region = {}
    for port, start in PORTS.items():
        term = block.findBTerm(port)
        if term is None or term.getNet() is None:
            fail(f"no clock port {port} in the database")
        pending = [(term.getNet(), start)]
        while pending:
            net, region = pending.pop()
            if net.getName() in net_region:
                continue
            if region == "trunk" and net.getName() == TAP_NET:
                region = "always-on"
            net_region[net.getName()] = region
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                kind = kind_of(inst.getMaster())
                if kind not in CLOCK_INPUTS or iterm.getMTerm().getName() not in CLOCK_INPUTS[kind]:
                    continue
                below = region
                if kind == "gate" and region == "trunk":
                    wrapper = inst.getName().split(".")[0]
                    if wrapper not in GATE_REGIONS:
                        fail(f"clock gate {inst.getName()} on the trunk is no regional gate")
                    below = GATE_REGIONS[wrapper]
                element_region.setdefault(inst.getName(), below if kind == "gate" else region)
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        pending.append((out.getNet(), below))
    if TAP_NET not in net_region:
        fail(f"the always-on tap {TAP_NET} is not reached from clk_smp")
    missing = [name for name, region in GATE_REGIONS.items() if region not in net_region.values()]
    if missing:
        fail(f"regional gates not reached from clk_smp: {', '.join(missing)}")
    return net_region, element_region


def clock_net_of(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() in SINK_PINS and iterm.getNet() is not None:
            return iterm.getNet().getName()
    return None


def loads_of(inst):
    loads = 0
    sinks = 0
    for out in inst.getITerms():
        if not out.isOutputSignal() or out.getNet() is None:
            continue
        for iterm in out.getNet().getITerms():
            if not iterm.isInputSignal():
                continue
            kind = kind_of(iterm.getInst().getMaster())
            if kind == "antenna":
                continue
            loads += 1
            if kind in ("sequential", "sram") and iterm.getMTerm().getName() in SINK_PINS:
                sinks += 1
    return loads, sinks


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def simple_table(header, rows, total=None):
    body = [header] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows]
    if total:
        lines += [rule.replace("=", "-"), line(total)]
    return "\n".join(lines + [rule, ""])


def paragraph(text):
    return textwrap.fill(text, width=79) + "\n"


def section(number, title):
    heading = f"{number}. {title}"
    return f"{heading}\n{'=' * len(heading)}\n"


def main():
    parser = argparse.ArgumentParser(prog="power_groups.py")
    parser.add_argument("odb")
    parser.add_argument("table")
    parser.add_argument("out")
    parser.add_argument("--label")
    args = parser.parse_args()
    label = args.label or os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(args.table))))

    rows = read_table(args.table)
    if not os.path.isfile(args.odb):
        fail(f"no database at {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    insts = {}
    for inst in block.getInsts():
        name = table_name(inst)
        if name in insts:
            fail(f"two database instances read as {name} in the table")
        insts[name] = inst
    absent = [name for name in rows if name not in insts]
    if absent:
        fail(f"the database has no instance {absent[0]} ({len(absent)} such rows in the table)")
    unlisted = len(insts) - len(rows)
    if unlisted:
        fail(f"the table has no row for {unlisted} instances of the database")
    for name, (cell, values) in rows.items():
        if insts[name].getMaster().getName() != cell:
            fail(f"{name} is {cell} in the table and {insts[name].getMaster().getName()} in the database")

    net_region, element_region = trace_clocks(block)

    # Groups
    group_power = {group: [0, [0.0] * 4] for group in GROUPS}
    rest_power = {part: [0, [0.0] * 4] for part in REST}
    srams = []
    region_power = {region: {"buffer": [0, 0.0], "gate": [0, 0.0], "sequential": [0, 0.0]} for region in REGIONS}
    region_cells = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    untraced = collections.Counter()
    clock_logic = collections.Counter()
    dummy_loads = []

    def add(table, key, values):
        table[key][0] += 1
        table[key][1] = [sum(pair) for pair in zip(table[key][1], values)]

    for name, (cell, values) in rows.items():
        inst = insts[name]
        kind = kind_of(inst.getMaster())
        total = values[3]
        region = element_region.get(inst.getName())
        if kind == "buffer" and region is not None:
            add(group_power, "clock buffers and inverters", values)
            region_power[region]["buffer"][0] += 1
            region_power[region]["buffer"][1] += total
            loads, sinks = loads_of(inst)
            if loads == 0:
                dummy_loads.append(total)
            entry = region_cells[(region, cell)]
            entry[0] += 1
            entry[1] += total
            entry[2] += loads
            entry[3] += sinks
        elif kind == "gate":
            add(group_power, "clock gates", values)
            if region is None:
                untraced["clock gates"] += 1
            else:
                region_power[region]["gate"][0] += 1
                region_power[region]["gate"][1] += total
        elif kind == "sequential":
            add(group_power, "flip-flops and latches", values)
            clock = net_region.get(clock_net_of(inst))
            if clock is None:
                untraced["flip-flops and latches"] += 1
            else:
                region_power[clock]["sequential"][0] += 1
                region_power[clock]["sequential"][1] += total
        elif kind == "sram":
            add(group_power, "SRAMs", values)
            srams.append((name, cell, total))
        else:
            add(group_power, "rest", values)
            if kind == "buffer":
                part = "delay cells" if DELAY.match(cell) else "data buffers and inverters"
            elif kind == "mux":
                part = "clock multiplexers" if region is not None else "logic"
            elif kind == "tie":
                part = "tie cells"
            elif kind == "antenna":
                part = "antenna diodes"
            elif kind == "filler":
                part = "fillers"
            else:
                part = "logic"
            add(rest_power, part, values)
            if kind == "logic":
                if any(iterm.isInputSignal() and iterm.getNet() is not None
                       and iterm.getNet().getName() in net_region for iterm in inst.getITerms()):
                    clock_logic[cell] += 1

    # Totals
    table_total = sum(values[3] for cell, values in rows.values())
    group_total = sum(power[1][3] for power in group_power.values())
    print(f"power_groups.py: table total {table_total * 1e3:.4f} mW, groups {group_total * 1e3:.4f} mW, "
          f"{len(rows):,} rows, label {label}")
    if abs(table_total - group_total) * 1e3 > 0.01:
        fail(f"groups sum to {group_total * 1e3:.4f} mW, the table to {table_total * 1e3:.4f} mW")
    for what, number in untraced.items():
        print(f"power_groups.py: {number} {what} not on a traced clock net")
    for cell, number in sorted(clock_logic.items()):
        print(f"power_groups.py: {number} {cell} read a clock net, tracing stops there")

    # Document
    shown = os.path.abspath(args.table)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if shown.startswith(root + os.sep):
        shown = os.path.relpath(shown, root)
    else:
        shown = os.path.join(*shown.split(os.sep)[-3:])
    title = f"Power by Group and Clock Region ({label})"
    text = [f".. Generated by flow/power_groups.py from {shown} ({label}); do not edit.", "",
            "=" * len(title), title, "=" * len(title), ""]

    text.append(paragraph(
        f"The per-instance power table of sign-off run {label} (typical corner, "
        f"workload activity) gives {table_total * 1e3:.3f} mW over {len(rows):,} "
        f"instances of sbs_top. It is split here by cell group and by clock region. "
        f"The clock network is traced in the database from the ports clk_smp, "
        f"clk_ring and clk_scan through buffers, inverters, multiplexers and clock "
        f"gates, and a clock buffer is any buffer, inverter or delay cell on it."))

    text.append(section(1, "Groups"))
    text.append(paragraph("Every row of the table falls into exactly one of the groups below."))
    group_rows = []
    for group in GROUPS:
        number, values = group_power[group]
        group_rows.append([group, count(number), mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                           f"{100 * values[3] / table_total:.1f}"])
    sums = [sum(group_power[group][1][column] for group in GROUPS) for column in range(4)]
    text.append(simple_table(
        ["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
        group_rows,
        ["total", count(len(rows)), mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), "100.0"]))

    text.append(paragraph("The SRAM macros draw the power below."))
    text.append(simple_table(["instance", "macro", "total mW"],
                             [[f"``{name}``", cell, mw(total)] for name, cell, total in sorted(srams)]))

    text.append(paragraph(
        "The rest is made up as listed below. Data buffers and delay cells are those "
        "off the clock network, and the clock multiplexers are those on it."))
    text.append(simple_table(["part", "instances", "total mW"],
                             [[part, count(rest_power[part][0]), mw(rest_power[part][1][3])] for part in REST]))

    text.append(section(2, "Clock Regions"))
    text.append(paragraph(
        "Each clock buffer and register belongs to the region of the clock net that "
        "feeds it. A regional gate heads its own region. The trunk ends at the four "
        f"gates and at the always-on tap net {TAP_NET}, so the tap buffer that drives "
        f"{TAP_NET} counts with the trunk. Nets reached from clk_scan ahead of both "
        "multiplexers form the region clk_scan only."))
    text.append(paragraph(
        "The clock buffers, clock gates and registers of each region draw the power "
        "below. The clock tree column is the sum of buffers and gates."))
    region_rows = []
    for region in REGIONS:
        power = region_power[region]
        region_rows.append([region, count(power["buffer"][0]), mw(power["buffer"][1]),
                            count(power["gate"][0]), mw(power["gate"][1]),
                            mw(power["buffer"][1] + power["gate"][1]),
                            count(power["sequential"][0]), mw(power["sequential"][1])])
    sums = {kind: [sum(region_power[region][kind][index] for region in REGIONS) for index in (0, 1)]
            for kind in ("buffer", "gate", "sequential")}
    text.append(simple_table(
        ["region", "buffers", "buffers mW", "gates", "gates mW", "clock tree mW", "registers", "registers mW"],
        region_rows,
        ["total", count(sums["buffer"][0]), mw(sums["buffer"][1]), count(sums["gate"][0]), mw(sums["gate"][1]),
         mw(sums["buffer"][1] + sums["gate"][1]), count(sums["sequential"][0]), mw(sums["sequential"][1])]))

    text.append(paragraph(
        "The clock buffers of each region are listed by cell below. Loads are the "
        "input pins that they drive, antenna diodes left out, and sinks are the loads "
        "that are register or SRAM clock pins. "
        f"{len(dummy_loads):,} of the clock buffers drive no load at all "
        f"({sum(dummy_loads) * 1e3:.3f} mW). These are the dummy loads that the "
        "tree builder adds for balance."))
    cell_rows = []
    for region in REGIONS:
        cells = sorted((cell for key, cell in region_cells if key == region),
                       key=lambda cell: (cell.rstrip("0123456789"), int(re.sub(r".*_", "", cell) or 0)))
        for cell in cells:
            number, total, loads, sinks = region_cells[(region, cell)]
            cell_rows.append([region, cell, count(number), mw(total), count(loads), count(sinks)])
    text.append(simple_table(["region", "cell", "buffers", "total mW", "loads", "sinks"], cell_rows))

    if untraced or clock_logic:
        text.append(section(3, "Exceptions"))
        notes = [f"{number} {what} are not on a traced clock net." for what, number in untraced.items()]
        notes += [f"{number} {cell} cells read a clock net, and the trace stops there."
                  for cell, number in sorted(clock_logic.items())]
        text.append(paragraph(" ".join(notes)))

    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print(f"power_groups.py: wrote {args.out}")


main()
