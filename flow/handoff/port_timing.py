# ============================================================================
# port_timing.py  Timing views against port budgets and trunk insertion
# ============================================================================
import argparse
import bisect
import fnmatch
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TRUNK = {"slow_1p08V_125C": "slow", "fast_1p32V_m40C": "fast"}

# The views carry no derate and see the clock pin undriven, while the trunk
# report times the derated tree behind sg13g2_buf_4. Their insertions must
# still agree to this much once the late derate is taken out.
INSERTION_TOLERANCE = 0.10


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    """Pins of the one cell, each with its capacitance and its timing groups
    as dictionaries of related_pin, timing_type and value lists by table."""
    pins = {}
    pin = None
    timing = None
    table = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'^pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin = pins.setdefault(match.group(1), {"capacitance": 0.0, "timings": []})
            timing = None
            continue
        match = re.match(r"^capacitance\s*:\s*([0-9.eE+-]+)\s*;", text)
        if match and pin is not None and timing is None:
            pin["capacitance"] = float(match.group(1))
            continue
        if text.startswith("timing()") and pin is not None:
            timing = {"values": {}}
            pin["timings"].append(timing)
            continue
        if timing is None:
            continue
        match = re.match(r"^(related_pin|timing_type)\s*:\s*\"?([^\";]+)\"?\s*;", text)
        if match:
            timing[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^(\w+)\((\w+)\)\s*\{", text)
        if match:
            table = timing["values"].setdefault(match.group(1), {})
            continue
        match = re.match(r'^(index_1|values)\("([^"]*)"\)', text)
        if match and table is not None:
            table[match.group(1)] = [float(value) for value in match.group(2).split(",")]
    return pins


def at_load(table, load):
    values = table["values"]
    if "index_1" not in table or len(values) == 1:
        return values[0]
    index = table["index_1"]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def arcs(pins, pattern, kind, clock):
    found = []
    for name, pin in pins.items():
        if not fnmatch.fnmatchcase(name, pattern):
            continue
        for timing in pin["timings"]:
            if timing.get("timing_type") == kind and timing.get("related_pin") == clock:
                found.append((name, timing["values"]))
    return found


# ----------------------------------------------------------------------------
# Constraints and reports
# ----------------------------------------------------------------------------
def read_sdc(path):
    """Clocks with period and uncertainty, port delays by group, loads and
    the late derate."""
    text = open(path).read()
    clocks, delays, loads = {}, [], []
    outside = {}
    derate = 1.0
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = {"period": float(words[words.index("-period") + 1])}
        elif words[0] == "set_clock_uncertainty":
            side = words[1][1:]
            clocks[words[-1].rstrip("]")][side] = float(words[2])
        elif words[0] == "set_timing_derate" and "-late" in words:
            derate = float(words[-1])
        elif words[0] == "set_load":
            loads.append((float(words[1]), re.findall(r"get_ports\s+(\S+?)\]", line) or ["*"]))
        match = re.match(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", line)
        if match:
            outside[match.group(1)] = match.group(2)
        if words[0] in ("set_input_delay", "set_output_delay") and ("-max" in words or "-min" in words):
            clock = words[words.index("-clock") + 1] if "-clock" in words else \
                outside[re.search(r"\{\*\}\$(\w+)", line).group(1)]
            value = float(next(word for word in words[1:] if re.match(r"^-?[0-9.]+$", word)))
            group = re.search(r"get_ports\s+\{?([^\]}]+)", line).group(1).split()
            for port in group:
                delays.append({"kind": "input" if words[0] == "set_input_delay" else "output",
                               "clock": clock, "side": "max" if "-max" in words else "min",
                               "group": port, "value": value})
    return clocks, delays, loads, derate


def load_of(loads, port):
    value = 0.0
    for load, patterns in loads:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            value = load
    return value


def read_trunk(path):
    rows = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[1] == "all":
            rows[words[0]] = {"min": float(words[2]), "max": float(words[3])}
    return rows


def read_log_lines(path, tag):
    return [line.split() for line in open(path) if line.startswith(tag + " ")]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True)
    args = parser.parse_args()

    failures = []
    budgets = read_sdc(args.source)[1]
    trunk = read_trunk(os.path.join(args.out, "trunk", "trunk.rpt"))

    print("Insertion of clk_smp in ns: the view's clock-tree paths against the trunk report,")
    print("whose figures carry the late derate, and the mean arrival of the hand-off SDC.")
    print()
    print("%-16s %8s %8s %8s %8s %8s %8s" % ("corner", "view min", "view max", "trunk min",
                                            "trunk max", "derate", "mean"))
    views = {}
    for corner in CORNERS:
        path = os.path.join(args.out, "lib", "sbs_top_%s.lib" % corner)
        if not os.path.exists(path):
            failures.append("%s: no timing view" % corner)
            continue
        views[corner] = read_liberty(path)
        clocks, delays, loads, derate = read_sdc(os.path.join(args.out, "sdc", "sbs_top_func_%s.sdc" % corner))
        tree = {}
        for timing in views[corner].get("clk_smp", {"timings": []})["timings"]:
            kind = timing.get("timing_type", "")
            if kind.endswith("_clock_tree_path"):
                tree[kind.split("_")[0]] = timing["values"]["cell_rise"]["values"][0]
        means = [words for words in read_log_lines(os.path.join(args.out, "logs", "sdc_func_%s.log" % corner), "MEAN")
                 if words[2] == "clk_smp"]
        mean = float(means[0][3]) if means else float("nan")
        row = trunk.get(TRUNK.get(corner), {})
        print("%-16s %8.3f %8.3f %8s %8s %8.2f %8.3f" % (
            corner, tree.get("min", float("nan")), tree.get("max", float("nan")),
            "%.3f" % row["min"] if row else "-", "%.3f" % row["max"] if row else "-", derate, mean))
        if "min" not in tree or "max" not in tree:
            failures.append("%s: the view has no clock-tree paths on clk_smp" % corner)
        elif corner in TRUNK:
            if not row:
                failures.append("%s: no trunk figures" % corner)
                continue
            for side in ("min", "max"):
                expected = row[side] / derate
                if abs(tree[side] - expected) > INSERTION_TOLERANCE:
                    failures.append("%s: view %s insertion %.3f ns against %.3f ns from the trunk report" %
                                    (corner, side, tree[side], expected))

    print()
    print("Port timing in ns. Setup and hold in the view are the worst over the group, and")
    print("clock-to-output is its late value at the SDC's load. The slack that a chip would")
    print("time from the view and the hand-off SDC stands beside the block's own slack from")
    print("the stand-alone STA of that SDC (derated, with the full output load).")
    print()
    header = "%-16s %-11s %-9s %8s %8s %8s %8s %8s %8s" % (
        "corner", "ports", "clock", "budget", "view", "slack", "block", "view", "slack")
    print("%-16s %-11s %-9s %8s %8s %8s %8s %8s %8s" % ("", "", "", "", "setup", "setup", "setup",
                                                     "hold", "hold"))
    print(header)
    for corner, pins in views.items():
        clocks, delays, loads, derate = read_sdc(os.path.join(args.out, "sdc", "sbs_top_func_%s.sdc" % corner))
        block = {words[2]: words[3:] for words in
                 read_log_lines(os.path.join(args.out, "logs", "sta_func_%s.log" % corner), "SLACK")}
        groups = []
        for delay in delays:
            if delay["group"] not in groups and delay["group"] in block:
                groups.append(delay["group"])
        for group in groups:
            entry = {delay["side"]: delay for delay in delays if delay["group"] == group}
            kind, clock = entry["max"]["kind"], entry["max"]["clock"]
            period = clocks[clock]["period"]
            budget = [budget["value"] for budget in budgets
                      if budget["group"] == group and budget["side"] == "max" and budget["kind"] == kind][0]
            if kind == "input":
                setups = arcs(pins, group, "setup_rising", clock)
                holds = arcs(pins, group, "hold_rising", clock)
                if not setups or not holds:
                    failures.append("%s: %s has no setup or hold arc to %s" % (corner, group, clock))
                    continue
                setup = max(max(table["values"][0] for table in values.values()) for name, values in setups)
                hold = max(max(table["values"][0] for table in values.values()) for name, values in holds)
                setup_slack = period - clocks[clock]["setup"] - entry["max"]["value"] - setup
                hold_slack = entry["min"]["value"] - hold - clocks[clock]["hold"]
                view_setup, view_hold = setup, hold
            else:
                outputs = arcs(pins, group, "rising_edge", clock)
                if not outputs:
                    failures.append("%s: %s has no clock-to-output arc from %s" % (corner, group, clock))
                    continue
                # The tables count the output's own wire, its pin capacitance,
                # into the load, as a chip's timer does
                delay = max(max(at_load(values[table], load_of(loads, name) + pins[name]["capacitance"])
                                for table in ("cell_rise", "cell_fall") if table in values)
                            for name, values in outputs)
                setup_slack = period - clocks[clock]["setup"] - entry["max"]["value"] - delay
                hold_slack = delay + entry["min"]["value"] - clocks[clock]["hold"]
                view_setup, view_hold = delay, delay
            own = block.get(group, ["NA", "NA"])
            print("%-16s %-11s %-9s %8.3f %8.3f %8.3f %8s %8.3f %8.3f %8s" % (
                corner, group, clock, budget, view_setup, setup_slack, own[0], view_hold, hold_slack, own[1]))
            for side, slack in (("setup", setup_slack), ("hold", hold_slack)):
                if slack < 0:
                    failures.append("%s: %s %s slack %.3f ns from the view" % (corner, group, side, slack))
    print()
    print("Output hold from a view uses its late clock-to-output, the only one it holds.")
    print()
    for failure in failures:
        print("  " + failure)
    print("PORTS FAIL" if failures else "PORTS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
