#!/usr/bin/env python3
# ============================================================================
# negative.py  Own checks of sbs_top run on bad inputs
# ============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT    = Path(__file__).resolve().parents[2]
SPOIL   = ROOT / "tests" / "negative" / "spoil.py"
VARIANT = "negative"
PLAN    = []          # the macro plan, set from --plan
GAIN    = "u_combiner.u_gain.u_macro"

# A sub-make must see only the variables given here, never the caller's
MAKE_VARIABLES = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")


class SetupError(Exception):
    pass


def results(folder):
    path = folder / "flow" / "results" / "ihp-sg13g2" / "sbs_top" / VARIANT
    path.mkdir(parents=True, exist_ok=True)
    return path


def make(target, **variables):
    return ["make", "--no-print-directory", "-C", str(ROOT), target] + [f"{k}={v}" for k, v in variables.items()]


def run(command, log):
    environment = {k: v for k, v in os.environ.items() if k not in MAKE_VARIABLES}
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n\n" + output)
    return result.returncode, output, time.time() - start


def spoil(kind, good, bad, folder, *options):
    if not Path(good).is_file():
        raise SetupError(f"missing good input {good}")
    details = folder / "spoil.json"
    code, _, _ = run(["openroad", "-python", "-exit", "-no_splash", str(SPOIL), kind, str(good), str(bad),
                           str(details), *options], folder / "spoil.log")
    if code != 0 or not details.is_file():
        raise SetupError(f"spoil.py {kind} failed, see {folder / 'spoil.log'}")
    return json.loads(details.read_text())


def link(good, target):
    if not Path(good).is_file():
        raise SetupError(f"missing good input {good}")
    target.unlink(missing_ok=True)
    target.symlink_to(os.path.abspath(good))


# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
def floorplan_command(folder):
    return make("check-floorplan", WORK_HOME=folder / "flow", FLOW_VARIANT=VARIANT, MACRO_PLAN=PLAN[0])


def floorplan_good(folder, inputs):
    link(inputs.floorplan, results(folder) / "2_floorplan.odb")
    link(inputs.place, results(folder) / "3_place.odb")
    return floorplan_command(folder)


def floorplan_macro(folder, inputs):
    link(inputs.floorplan, results(folder) / "2_floorplan.odb")
    details = spoil("macro", inputs.place, results(folder) / "3_place.odb", folder, "--inst", GAIN, "--dx", "-100")
    bad = f"{GAIN} moved 100 um west, from {details['from']} to {details['to']}"
    expect = [rf"^FAIL  {re.escape(GAIN)}: \d+ supply bars crossed by Metal5 of their net, [1-9]\d* not$",
              r"^\d+ failures$"]
    return bad, floorplan_command(folder), expect


# The gap to the reorder tower is 60 um in the plan, 40 um here
def floorplan_gap(folder, inputs):
    link(inputs.floorplan, results(folder) / "2_floorplan.odb")
    details = spoil("macro", inputs.place, results(folder) / "3_place.odb", folder, "--inst", GAIN, "--dy", "-20")
    bad = f"{GAIN} moved 20 um south, from {details['from']} to {details['to']}"
    expect = [rf"^FAIL  .*{re.escape(GAIN)}", r"^\d+ failures$"]
    return bad, floorplan_command(folder), expect


# Bank 1 back where the facing pair had it, 100 um above bank 0's pins
BANK = "u_xspec.u_bank1.u_macro"


def floorplan_bank(folder, inputs):
    link(inputs.floorplan, results(folder) / "2_floorplan.odb")
    details = spoil("macro", inputs.place, results(folder) / "3_place.odb", folder, "--inst", BANK, "--dx", "-824.48",
                    "--dy", "218.78")
    bad = f"{BANK} moved over bank 0, from {details['from']} to {details['to']}"
    expect = [r"^FAIL  u_xspec\.u_bank0\.u_macro MX at y [\d.]+ \(core edge [\d.]+\), 300 um in front of its pins "
              r"clear of u_xspec\.u_bank1\.u_macro$", r"^\d+ failures$"]
    return bad, floorplan_command(folder), expect


def floorplan_pin(folder, inputs):
    link(inputs.floorplan, results(folder) / "2_floorplan.odb")
    details = spoil("pin", inputs.place, results(folder) / "3_place.odb", folder, "--port", "sample_valid")
    bad = f"sample_valid moved from the north edge to the south edge, at {details['box']}"
    expect = [r"^FAIL  sample_valid on the north edge$", r"^\d+ failures$"]
    return bad, floorplan_command(folder), expect


# ----------------------------------------------------------------------------
# Grid check
# ----------------------------------------------------------------------------
def grid_good(folder, inputs):
    link(inputs.grid, results(folder) / "3_place.odb")
    return make("check-grid", WORK_HOME=folder / "flow", FLOW_VARIANT=VARIANT)


def grid_supply(folder, inputs):
    details = spoil("supply", inputs.grid, results(folder) / "3_place.odb", folder, "--pin", "VDD")
    bad = f"{details['inst']}/VDD ({details['master']}) taken off VDD"
    expect = [rf"^FAIL  {re.escape(details['inst'])}/VDD is not on a power net$",
              r"^FAIL  1 supply pins are not on a supply net$",
              r"^grid check failed$"]
    return bad, make("check-grid", WORK_HOME=folder / "flow", FLOW_VARIANT=VARIANT), expect


# ----------------------------------------------------------------------------
# Gated share
# ----------------------------------------------------------------------------
def gated_good(folder, inputs):
    return make("gated-share", GATED_ODB=inputs.place)


def gated_share(folder, inputs):
    details = spoil("ungate", inputs.place, folder / "3_place.odb", folder)
    nets = ", ".join(details["nets"])
    bad = f"{details['moved']} registers behind clock gates moved onto {nets}"
    expect = [r"^registers (\d+), behind a clock gate 0, free \1, share 0\.0% \(at least 85\.0%\)$",
              r"^gated share FAIL$"]
    return bad, make("gated-share", GATED_ODB=folder / "3_place.odb"), expect


# ----------------------------------------------------------------------------
# Trunk report
# ----------------------------------------------------------------------------
# The database is kept outside the results folder, so no flow rule of the
# Makefile can rebuild it.
def trunk_command(folder, database):
    return make("trunk-report", TRUNK_ODB=database, TRUNK_SPEF="", WORK_HOME=folder / "flow", FLOW_VARIANT=VARIANT)


def trunk_good(folder, inputs):
    link(inputs.cts, folder / "4_cts.odb")
    return trunk_command(folder, folder / "4_cts.odb")


def trunk_skew(folder, inputs):
    details = spoil("delay", inputs.cts, folder / "4_cts.odb", folder, "--region", "front", "--stages", "4")
    bad = f"{details['stages']} x {details['buffer']} between {details['feed']} and {details['gate']}/CLK"
    expect = [r"^  slow: skew \d+\.\d+ ns above 0\.5 ns$", r"^TRUNK FAIL$"]
    return bad, trunk_command(folder, folder / "4_cts.odb"), expect


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Only the two swapped chains may miss, so a netlist or bench fault that
# spoils every chain is not taken for the swap.
def scan_swap(folder, inputs):
    if not Path(inputs.chains).is_file():
        raise SetupError(f"missing good input {inputs.chains}")
    details = spoil("scan", inputs.place, folder / "3_place.odb", folder, "--chains", "2", "3")
    bad = "scan_in[2] and scan_in[3] swapped (" + " and ".join(load[0] for load in details["loads"]) + ")"
    expect = [rf"^chain {chain} length \d+ checked \d+ errors [1-9]\d*$" for chain in (2, 3)]
    expect += [rf"^chain {chain} length \d+ checked [1-9]\d* errors 0$" for chain in (0, 1, 4, 5, 6, 7)]
    expect += [r"^scan_shift: FAIL: scan shift mismatch$"]
    command = make("scan-sim", SCAN_ODB=folder / "3_place.odb", SCAN_CHAINS=inputs.chains, SCAN_DIR=folder / "scan")
    return bad, command, expect


# ----------------------------------------------------------------------------
# Unknown-value check
# ----------------------------------------------------------------------------
def xcheck_command(folder, *options):
    return ["python3", str(ROOT / "tests" / "xcheck" / "xcheck.py"), "--work", str(folder / "xcheck"), *options]


def xcheck_good(folder, inputs):
    return xcheck_command(folder)


def xcheck_reset(folder, inputs):
    source = ROOT / "rtl" / "sbs_ring.sv"
    text = source.read_text()
    line = "      out_strobe <= 1'b0;\n"
    if text.count(line) != 1:
        raise SetupError(f"{source} no longer holds the reset of out_strobe once")
    override = folder / "rtl" / "sbs_ring.sv"
    override.parent.mkdir(parents=True, exist_ok=True)
    override.write_text(text.replace(line, ""))
    bad = "reset of u_ring out_strobe (port ring_out_strobe) removed in sbs_ring.sv"
    expect = [r"^UNKNOWN ring_out_strobe at ", r"^xcheck: FAIL: unknown or wrong output values$"]
    return bad, xcheck_command(folder, "--override", str(override)), expect


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
CASES = {
    "floorplan-macro": ("check-floorplan", floorplan_macro, floorplan_good),
    "floorplan-gap":   ("check-floorplan", floorplan_gap,   floorplan_good),
    "floorplan-pin":   ("check-floorplan", floorplan_pin,   floorplan_good),
    "floorplan-bank":  ("check-floorplan", floorplan_bank,  floorplan_good),
    "grid-supply":     ("check-grid",      grid_supply,     grid_good),
    "gated-share":     ("gated-share",     gated_share,     gated_good),
    "trunk-skew":      ("trunk-report",    trunk_skew,      trunk_good),
    "xcheck-reset":    ("xcheck",          xcheck_reset,    xcheck_good),
    "scan-swap":       ("scan-sim",        scan_swap,       None),
}


def first_match(pattern, output):
    match = re.search(pattern, output, re.M)
    return match.group(0) if match else None


# The good input must pass, or a failure on the bad copy proves nothing
def control(check, good, inputs, work, controls):
    if good is None:
        return None
    if check not in controls:
        folder = work / "good" / check
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        try:
            code, _, seconds = run(good(folder, inputs), folder / "check.log")
        except SetupError as error:
            controls[check] = (str(error), 0.0)
        else:
            controls[check] = (None if code == 0 else f"fails on the good input, see {folder / 'check.log'}", seconds)
        verdict = controls[check][0] or "passes on the good input"
        print(f"good    {check:16s} {controls[check][1]:6.0f} s  {check} {verdict}", flush=True)
    return controls[check]


def run_case(name, inputs, work, controls):
    check, build, good = CASES[name]
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    record = {"case": name, "check": check, "bad": "", "seen": [], "command": ""}
    start = time.time()

    checked = control(check, good, inputs, work, controls)
    if checked and checked[0]:
        record.update(verdict="UNSURE", reason=f"{check} {checked[0]}", seconds=time.time() - start)
        return record

    try:
        bad, command, expect = build(folder, inputs)
    except SetupError as error:
        record.update(verdict="ERROR", reason=str(error), seconds=time.time() - start)
        return record
    code, output, seconds = run(command, folder / "check.log")
    seen = [first_match(pattern, output) for pattern in expect]
    record.update(bad=bad, command=" ".join(command), seen=[line for line in seen if line],
                  seconds=time.time() - start, check_seconds=seconds, exit=code)
    if code == 0:
        record.update(verdict="MISSED", reason=f"{check} passed on the bad input")
    elif None in seen:
        missing = [pattern for pattern, line in zip(expect, seen) if line is None]
        record.update(verdict="ERROR", reason=f"{check} failed without {missing[0]}, see {folder / 'check.log'}")
    else:
        record.update(verdict="CAUGHT", reason=f"{check} failed as expected")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plan", required=True, help="the macro plan that flow/floorplan.py wrote")
    parser.add_argument("cases", nargs="*", help=f"some of {', '.join(CASES)}")
    inputs = parser.parse_args()
    PLAN.append(os.path.abspath(inputs.plan))
    unknown = [name for name in inputs.cases if name not in CASES]
    if unknown:
        parser.error(f"no case {', '.join(unknown)}")
    work = Path(os.path.abspath(inputs.work))
    for name in ("floorplan", "place", "grid", "cts", "chains"):
        setattr(inputs, name, os.path.abspath(getattr(inputs, name)))
    work.mkdir(parents=True, exist_ok=True)

    names = inputs.cases or list(CASES)
    controls = {}
    records = []
    for name in names:
        record = run_case(name, inputs, work, controls)
        records.append(record)
        print(f"{record['verdict']:7s} {name:16s} {record.get('seconds', 0):6.0f} s  {record['reason']}")
        if record["bad"]:
            print(f"        bad input: {record['bad']}")
        for line in record["seen"]:
            print(f"        seen: {line}")
        sys.stdout.flush()

    summary = {"inputs": {name: getattr(inputs, name) for name in ("floorplan", "place", "grid", "cts", "chains")},
               "controls": {check: {"failure": failure, "seconds": seconds} for check, (failure, seconds) in controls.items()},
               "cases": records}
    (work / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    caught = sum(record["verdict"] == "CAUGHT" for record in records)
    print(f"\nnegative: {caught} of {len(records)} bad inputs caught")
    if caught != len(records):
        print("negative: FAIL")
        sys.exit(1)
    print("negative: PASS")


if __name__ == "__main__":
    main()
