#!/usr/bin/env python3
# ============================================================================
# floorplan.py  Outline, macro towers and pins of sbs_top
# ============================================================================
import argparse
import math
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILISATION   = 0.54
ASPECT        = 1.5      # width over height, long side north
CORE_MARGIN   = 10.0     # um between die and core, at least
SITE          = "CoreSite"
PAIR_CHANNEL  = 100.0    # um between the macros of a facing pair
FIR_GAP       = 130.0    # um between the coefficient table and the FFT delay below it
BANK_GAP      = 40.0     # um between the two cross-spectrum banks
GAIN_GAP      = 60.0     # um between the reorder tower and the gain table
PIN_CLEARANCE = 30.0     # um between a pin group and the nearest macro
NORTH_PITCH   = 2.88
SIDE_PITCH    = 5.04
WEST_SPAN     = (500.0, 800.0)

# Outline frozen at release 1.0, rows of the die and its core
FROZEN_ROWS   = 364

SCAN_FLOP     = "sg13g2_sdfrbpq_1"
TIE_CELL      = "sg13g2_tiehi"
FLOP          = re.compile(r"^sg13g2_s?df")
BUFFER        = re.compile(r"^sg13g2_buf_\d+$")

# Instance paths of the memories, in the order of the towers
MACROS = {
    "fft_stage1":    r"u_fft[./]u_stage1_delay[./]u_macro",
    "fir_coef":      r"u_fir[./]u_table[./]u_macro",
    "xspec_bank0":   r"u_xspec[./]u_bank0[./]u_macro",
    "xspec_bank1":   r"u_xspec[./]u_bank1[./]u_macro",
    "reorder_bank0": r"u_reorder[./]u_bank0[./]u_macro",
    "reorder_bank1": r"u_reorder[./]u_bank1[./]u_macro",
    "gain":          r"u_combiner[./]u_gain[./]u_macro",
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and words[-1] != ";":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_netlist(path):
    ports = {}
    instances = []
    ties = []
    uses = {}
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    port = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    token = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?")
    text = Path(path).read_text()
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith(".L_HI(") or stripped.startswith(".L_LO("):
            ties.append(stripped[6:].rstrip(" )"))
        elif stripped.startswith("."):
            for net in token.findall(stripped.split("(", 1)[1]):
                uses[net] = uses.get(net, 0) + 1
    for line in text.splitlines():
        match = port.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            bits = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
            ports[name] = (direction, bits)
            continue
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    # The floorplan gives every tied pin a tie cell of its own
    tied = sum(uses.get(net, 0) for net in ties)
    return ports, instances, tied


def bits(ports, name):
    if name not in ports:
        sys.exit(f"floorplan.py: port {name} is missing from the netlist")
    width = ports[name][1]
    return [name] if width == 0 else [f"{name}[{i}]" for i in range(width)]


def snap(value, grid=0.01):
    return round(round(value / grid) * grid, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram_lef = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    sizes = read_lef_sizes([platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", *sorted(sram_lef.glob("RM_IHPSG13_*.lef"))])
    ports, instances, tied = read_netlist(args.netlist)

    # ------------------------------------------------------------------------
    # Area at the start of placement
    # ------------------------------------------------------------------------
    # Scan replacement comes before placement, so every flop counts as a scan
    # flop. ABC's buffers are removed at the floorplan and count for nothing,
    # and each tied pin gets its own tie cell there.
    scan_area = sizes[SCAN_FLOP][0] * sizes[SCAN_FLOP][1]
    cell_area = macro_area = 0.0
    flops = buffers = cells = 0
    macro_names = {}
    for master, name in instances:
        if master not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macro_area += width * height
            macro_names[name] = master
        elif BUFFER.match(master):
            buffers += 1
        elif FLOP.match(master):
            flops += 1
            cell_area += scan_area
        else:
            cells += 1
            cell_area += width * height

    tie_area = sizes[TIE_CELL][0] * sizes[TIE_CELL][1]
    cell_area += (tied - sum(1 for master, _ in instances if master.startswith("sg13g2_tie"))) * tie_area
    core_area = (cell_area + macro_area) / UTILISATION

    # Die of ASPECT:1 whose core is about CORE_MARGIN inside it, on the row grid
    site_w, row_h = sizes[SITE]
    core_x = math.ceil(CORE_MARGIN / site_w) * site_w
    core_y = math.ceil(CORE_MARGIN / row_h) * row_h

    def outline(rows):
        die_h = rows * row_h + 2 * core_y
        die_w = ASPECT * die_h
        core_w = math.floor((die_w - 2 * core_x) / site_w) * site_w
        return die_w, die_h, core_w, rows * row_h

    # The outline is the frozen one, and the area derivation only reports
    # the utilisation that it gives
    rows = FROZEN_ROWS
    die_w, die_h, core_w, core_h = outline(rows)
    die_w, die_h = snap(die_w, 0.005), snap(die_h, 0.005)
    core = (snap(core_x, 0.005), snap(core_y, 0.005), snap(core_x + core_w, 0.005), snap(core_y + core_h, 0.005))

    # ------------------------------------------------------------------------
    # Macro towers
    # ------------------------------------------------------------------------
    # R0 puts a memory's pins on its south edge, MX on its north edge.
    placed = {}
    by_role = {}
    for role, pattern in MACROS.items():
        found = [n for n in macro_names if re.fullmatch(pattern, n)]
        if len(found) != 1:
            sys.exit(f"floorplan.py: {len(found)} instances match {pattern}")
        by_role[role] = found[0]

    def size(role):
        return sizes[macro_names[by_role[role]]]

    def place(role, x, y, orient):
        width, height = size(role)
        placed[role] = (snap(x, 0.005), snap(y, 0.005), orient, width, height)

    x0, y0, x1, y1 = core

    # North-west corner: the coefficient table flush north with its pins down
    # to the FIR, and the FFT stage-1 delay flush west below the FIR with its
    # pins down to the FFT. A macro blocks every vertical signal layer, so the
    # only crossing left is the FIR's output to FFT stage 1, round the east end
    # of the delay memory. (route-2 had the two memories as a facing pair: the
    # FFT's own nets then crossed the coefficient table between the channel and
    # the stages below it, and setup missed by 5.754 ns.)
    width, height = size("fir_coef")
    place("fir_coef", x0, y1 - height, "R0")
    place("fft_stage1", x0, y1 - height - FIR_GAP - size("fft_stage1")[1], "R0")

    # South-east tower: reorder banks flush south and east
    width, height = size("reorder_bank0")
    reorder_x = x1 - width
    place("reorder_bank0", reorder_x, y0, "MX")
    place("reorder_bank1", reorder_x, y0 + height + PAIR_CHANNEL, "R0")
    reorder_top = y0 + 2 * height + PAIR_CHANNEL

    # Cross-spectrum banks side by side, flush south from the west edge, pins
    # up to u_xspec and u_estimator above them. Stacked as a facing pair, the
    # bank logic in the channel reached u_estimator and u_combiner only round
    # bank 1 (950 um routes for 190 um spans, runs corr-1 and route-5).
    width, height = size("xspec_bank0")
    place("xspec_bank0", x0, y0, "MX")
    place("xspec_bank1", x0 + width + BANK_GAP, y0, "MX")
    if x0 + 2 * width + BANK_GAP + BANK_GAP > reorder_x:
        sys.exit("floorplan.py: the cross-spectrum banks do not fit west of the reorder tower")

    # Gain table above the reorder tower, flush east, pins up to the combiner
    width, height = size("gain")
    place("gain", x1 - width, reorder_top + GAIN_GAP, "MX")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    def spread(names, start, pitch):
        return [(name, snap(start + i * pitch, 0.01)) for i, name in enumerate(names)]

    # North, west to east, with the clock group at the middle where the
    # north-west tower leaves room, else just east of the sample group
    sample = bits(ports, "sample_q") + bits(ports, "sample_i") + bits(ports, "sample_valid") + bits(ports, "sample_sync")
    middle = bits(ports, "rst_smp_n") + bits(ports, "clk_smp") + bits(ports, "clk_scan")
    spec = (bits(ports, "spec_frame") + bits(ports, "spec_valid") + bits(ports, "spec_sideband")
            + bits(ports, "spec_bin") + bits(ports, "spec_re") + bits(ports, "spec_im"))
    tower_east = placed["fft_stage1"][0] + max(size("fft_stage1")[0], size("fir_coef")[0])
    sample_start = max(die_w / 2 - 4 * NORTH_PITCH - len(sample) * NORTH_PITCH, tower_east + PIN_CLEARANCE)
    middle_start = sample_start + (len(sample) + 3) * NORTH_PITCH
    spec_start = middle_start + (len(middle) + 3) * NORTH_PITCH
    north = (spread(sample, sample_start, NORTH_PITCH) + spread(middle, middle_start, NORTH_PITCH)
             + spread(spec, spec_start, NORTH_PITCH))
    if north[-1][1] > die_w - PIN_CLEARANCE:
        sys.exit("floorplan.py: the north pins do not fit east of the north-west tower")

    # West, north to south, between the south towers and the north-west tower
    west_names = (bits(ports, "clk_ring") + bits(ports, "rst_ring_n") + bits(ports, "ring_in_strobe")
                  + bits(ports, "ring_in_data") + bits(ports, "scan_en") + bits(ports, "test_mode")
                  + bits(ports, "scan_in"))
    west_macros = [p for p in placed.values() if p[0] < x0 + PIN_CLEARANCE]
    high = min([WEST_SPAN[1]] + [p[1] - PIN_CLEARANCE for p in west_macros if p[1] > WEST_SPAN[0]])
    low = max([WEST_SPAN[0]] + [p[1] + p[4] + PIN_CLEARANCE for p in west_macros if p[1] < high])
    pitch = min(12.0, (high - low) / (len(west_names) - 1))
    if pitch < SIDE_PITCH / 2:
        sys.exit("floorplan.py: no room for the west pins clear of the macros")
    top = (low + high) / 2 + pitch * (len(west_names) - 1) / 2
    west = spread(west_names, top, -pitch)

    # East, north to south, above the gain table
    east_names = bits(ports, "ring_out_strobe") + bits(ports, "ring_out_data") + bits(ports, "scan_out")
    gain_top = placed["gain"][1] + placed["gain"][4]
    top = gain_top + PIN_CLEARANCE + (len(east_names) - 1) * SIDE_PITCH
    east = spread(east_names, top, -SIDE_PITCH)

    edges = {"north": [n for n, _ in north], "west": [n for n, _ in west], "east": [n for n, _ in east]}
    unplaced = {bit for name in ports for bit in bits(ports, name)} - set(sum(edges.values(), []))
    if unplaced:
        sys.exit(f"floorplan.py: ports without a place: {' '.join(sorted(unplaced))}")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    (out / "floorplan.mk").write_text(
        "# Written by flow/floorplan.py from " + args.netlist + "\n"
        f"export DIE_AREA  = 0 0 {die_w:.3f} {die_h:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    lines = ["# Written by flow/floorplan.py", "set macros {"]
    for role, (x, y, orient, _, _) in placed.items():
        lines.append(f"    {{{MACROS[role]}}} {x:.3f} {y:.3f} {orient}")
    lines += ["}", "", "set block [ord::get_db_block]",
              "foreach {pattern x y orient} $macros {",
              "    set found {}",
              "    foreach inst [$block getInsts] {",
              "        if {[[$inst getMaster] isBlock] && [regexp \"^$pattern\\$\" [$inst getName]]} {",
              "            lappend found [$inst getName]",
              "        }",
              "    }",
              "    if {[llength $found] != 1} {",
              "        utl::error FLW 1 \"[llength $found] macros match $pattern\"",
              "    }",
              "    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact",
              "    [$block findInst [lindex $found 0]] setPlacementStatus FIRM",
              "}", ""]
    (out / "macros.tcl").write_text("\n".join(lines))

    lines = ["# Written by flow/floorplan.py", "set pins {"]
    for name, x in north:
        lines.append(f"    {{{name}}} Metal2 {x:.3f} {die_h:.3f}")
    for name, y in west:
        lines.append(f"    {{{name}}} Metal3 0.000 {y:.3f}")
    for name, y in east:
        lines.append(f"    {{{name}}} Metal3 {die_w:.3f} {y:.3f}")
    lines += ["}", "",
              "foreach {name layer x y} $pins {",
              "    if {$layer eq \"Metal2\"} { set pin_size {0.30 1.00} } else { set pin_size {1.00 0.30} }",
              "    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size"
              " -force_to_die_boundary",
              "}", ""]
    (out / "pins.tcl").write_text("\n".join(lines))

    summary = [
        f"cells            {cells + flops:8d}  ({flops} flops counted as {SCAN_FLOP}, {buffers} buffers left out,"
        f" {tied} tied pins)",
        f"cell_area_um2    {cell_area:12.0f}",
        f"macro_area_um2   {macro_area:12.0f}",
        f"core_area_um2    {(core[2] - core[0]) * (core[3] - core[1]):12.0f}  (target {core_area:.0f})",
        f"die_um           {die_w:.2f} x {die_h:.2f}",
        f"core_um          {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}",
    ]
    for role, (x, y, orient, width, height) in placed.items():
        summary.append(f"{role:16s} {x:8.2f} {y:8.2f} {orient:3s} {width:7.2f} x {height:6.2f}")
    for edge, names in edges.items():
        summary.append(f"{edge:5s} pins {len(names):3d}  {names[0]} .. {names[-1]}")
    (out / "floorplan.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
