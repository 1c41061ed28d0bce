# ============================================================================
# handoff.py  Hand-off views of sbs_top for the chip team
# ============================================================================
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TRUNK_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = {
    "func": "sample_* spec_* ring_in_* ring_out_* scan_in* scan_out*",
    "shift": "sample_* spec_* ring_in_* ring_out_* scan_in* scan_out* scan_en",
}

# The committed SDC and the stand-alone one agree to within the rounding of
# the written delays
SLACK_TOLERANCE = 0.002

OUTPUTS = ["sbs_top.gds", "sbs_top.lef", "sbs_top.v", "sbs_top.pg.v", "pin_table.rst",
           "manifest.txt", "summary.txt", "lib", "sdc", "spef", "trunk", "checks", "logs",
           "model"]


class Task:
    def __init__(self, name, command, needs=(), after=(), env=None, judge=None):
        self.name = name
        self.command = command
        self.needs = list(needs)
        self.after = list(after)
        self.env = env or {}
        self.judge = judge
        self.status = None
        self.note = ""
        self.seconds = 0.0


def log_path(out, name):
    return os.path.join(out, "logs", name + ".log")


def read(path):
    return open(path, errors="replace").read() if os.path.exists(path) else ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Verdicts from the logs
# ----------------------------------------------------------------------------
def tool_errors(text):
    return [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR|ERROR)", line)]


def slack_lines(text, tag):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "SLACK" and words[1] == tag:
            found[words[2]] = words[3:]
    return found


def judge_sdc_read(out, mode, corner):
    """The stand-alone SDC is read without a warning, covers the netlist's
    parasitics and gives the committed SDC's port slack."""
    def judge(text):
        notes = []
        if "SDC BEGIN" not in text or "SDC END" not in text:
            return False, "the session stopped before the SDC was read"
        read_part = text[text.index("SDC BEGIN"):text.index("SDC END")]
        warnings = [line for line in read_part.splitlines()
                    if re.search(r"warning|error", line, re.I)]
        if warnings:
            notes.append("%d warnings reading the SDC (%s)" % (len(warnings), warnings[0].strip()))
        committed = slack_lines(read(log_path(out, "sdc_%s_%s" % (mode, corner))), "committed")
        handoff = slack_lines(text, "handoff")
        if not committed or set(committed) != set(handoff):
            notes.append("port groups differ from the committed SDC's session")
        for group in sorted(committed):
            for side, ours, theirs in zip(("setup", "hold"), handoff.get(group, ["NA"] * 2),
                                          committed[group]):
                if ours == "NA" and theirs == "NA":
                    continue
                if "NA" in (ours, theirs) or abs(float(ours) - float(theirs)) > SLACK_TOLERANCE:
                    notes.append("%s %s slack %s against %s committed" % (group, side, ours, theirs))
        return not notes, "; ".join(notes)
    return judge


def judge_trunk(text):
    if "TRUNK PASS" in text:
        return True, ""
    reasons = [line.strip() for line in text.splitlines() if line.startswith("  ")]
    return False, "; ".join(reasons) or "no verdict"


def judge_marker(word):
    def judge(text):
        if word + " PASS" in text:
            return True, ""
        lines = [line.strip() for line in text.splitlines() if line.startswith("  ") or " FAIL" in line]
        return False, "; ".join(lines[:6]) or "no verdict"
    return judge


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------
def run(tasks, jobs, out):
    pending = list(tasks)
    running = {}
    done = {}
    while pending or running:
        for task in list(pending):
            if len(running) >= jobs:
                break
            blocked = [need for need in task.needs + task.after if need not in done]
            if blocked:
                continue
            failed = [need for need in task.needs if done[need].status != "pass"]
            pending.remove(task)
            if failed:
                task.status, task.note = "not run", "needs " + ", ".join(failed)
                done[task.name] = task
                continue
            environment = dict(os.environ, **task.env)
            stream = open(log_path(out, task.name), "w")
            task.started = time.time()
            running[task.name] = (task, stream, subprocess.Popen(
                task.command, stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=ROOT))
            print("start  %s" % task.name, flush=True)
        for name, (task, stream, process) in list(running.items()):
            if process.poll() is None:
                continue
            stream.close()
            task.seconds = time.time() - task.started
            text = read(log_path(out, name))
            passed, note = True, ""
            if process.returncode != 0:
                passed, note = False, "exit %d" % process.returncode
            errors = tool_errors(text)
            if errors:
                passed, note = False, errors[0][:120]
            if task.judge:
                judged, remark = task.judge(text)
                passed = passed and judged
                note = "; ".join(part for part in (note, remark) if part)
            task.status = "pass" if passed else "FAIL"
            task.note = note
            done[name] = task
            del running[name]
            print("%-6s %s (%.0f s)%s" % (task.status, name, task.seconds,
                                         "  " + note if note else ""), flush=True)
        time.sleep(0.5)
    return [done[task.name] for task in tasks]


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--spef", required=True, help="path with %%s for the corner name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    started = time.time()
    for name in OUTPUTS:
        path = os.path.join(out, name)
        if os.path.isdir(path) and not os.path.islink(path):
            shutil.rmtree(path)
        elif os.path.lexists(path):
            os.remove(path)
    for folder in ("lib", "sdc", "spef", "trunk", "checks", "logs", "model"):
        os.makedirs(os.path.join(out, folder), exist_ok=True)

    odb = os.path.abspath(args.odb)
    for path in (odb, args.gds):
        if not os.path.exists(path):
            print("handoff: %s does not exist" % path)
            return 1
    manifest = ["database  %s" % odb]

    shutil.copyfile(args.gds, os.path.join(out, "sbs_top.gds"))
    manifest.append("gds       copy of %s, sha256 %s" % (os.path.abspath(args.gds),
                                                         sha256(os.path.join(out, "sbs_top.gds"))))

    # Sign-off's extraction where it exists, else a nominal one of our own
    tasks = []
    spef = {corner: os.path.join(out, "spef", "sbs_top_%s.spef" % corner) for corner in CORNERS}
    extracted = os.path.join(out, "spef", "nominal.spef")
    missing = [corner for corner in CORNERS if not args.spef or not os.path.exists(args.spef % corner)]
    for corner in CORNERS:
        if corner in missing:
            continue
        source = os.path.abspath(args.spef % corner)
        if os.path.getmtime(source) < os.path.getmtime(odb):
            print("handoff: note: %s is older than the database" % source)
        shutil.copyfile(source, spef[corner])
        manifest.append("spef      %s: copy of sign-off's extraction %s" % (corner, source))
    spef_need = []
    if missing:
        tasks.append(Task("extract", ["openroad", "-no_splash", "-threads", "1", "-exit",
                                      os.path.join(HERE, "extract.tcl")],
                          env={"HANDOFF_ODB": odb, "HANDOFF_OUT": extracted}))
        spef_need = ["extract"]
        tasks.append(Task("spef_copies", ["sh", "-c", " && ".join(
            "cp %s %s" % (extracted, spef[corner]) for corner in missing)], needs=spef_need))
        spef_need = ["spef_copies"]
        for corner in missing:
            manifest.append("spef      %s: extract_parasitics with the flow's rules, nominal RC" % corner)

    for trunk, corner in TRUNK_CORNERS.items():
        os.symlink(os.path.relpath(spef[corner], os.path.join(out, "trunk")),
                   os.path.join(out, "trunk", trunk + ".spef"))

    openroad = ["openroad", "-no_splash", "-threads", "1", "-exit"]
    tasks.append(Task("abstract", openroad + [os.path.join(HERE, "abstract.tcl")],
                      env={"HANDOFF_ODB": odb, "HANDOFF_DIR": out}))
    tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    lef = os.path.join(out, "sbs_top.lef")
    tasks.append(Task("lef_clear", [sys.executable, os.path.join(HERE, "lef_abstract.py"), "clear", lef,
                                    "--tech-lef", tech_lef], needs=["abstract"]))
    antenna = os.path.join(out, "checks", "antenna.json")
    tasks.append(Task("antenna", ["openroad", "-python", "-no_splash", "-exit",
                                  os.path.join(HERE, "antenna.py"), odb, antenna]))
    tasks.append(Task("lef_antenna", [sys.executable, os.path.join(HERE, "lef_abstract.py"), "antenna", lef,
                                      "--antenna", antenna], needs=["lef_clear", "antenna"]))
    tasks.append(Task("lef_check", [sys.executable, os.path.join(HERE, "lef_abstract.py"), "check", lef,
                                    "--tech-lef", tech_lef, "--netlist", os.path.join(out, "sbs_top.pg.v")],
                      needs=["lef_antenna"], judge=judge_marker("LEF")))
    tasks.append(Task("pin_table", ["openroad", "-python", "-no_splash", "-exit",
                                    os.path.join(HERE, "pin_table.py"), odb,
                                    os.path.join(out, "pin_table.rst"),
                                    "--doc", os.path.join(ROOT, "doc", "integration.rst")],
                      judge=judge_marker("PINS")))

    for corner in CORNERS:
        for mode, ports in MODES.items():
            sdc = os.path.join(out, "sdc", "sbs_top_%s_%s.sdc" % (mode, corner))
            env = {"HANDOFF_ODB": odb, "HANDOFF_CORNER": corner, "HANDOFF_SPEF_FILE": spef[corner],
                   "HANDOFF_SOURCE": os.path.join(ROOT, "constraints", mode + ".sdc"),
                   "HANDOFF_MODE": mode, "HANDOFF_OUT": sdc, "HANDOFF_PORTS": ports}
            if mode == "func":
                env["HANDOFF_MODEL_OUT"] = os.path.join(out, "model", "sbs_top_%s.sdc" % corner)
            tasks.append(Task("sdc_%s_%s" % (mode, corner), openroad + [os.path.join(HERE, "sdc.tcl")],
                              needs=spef_need, env=env))
            tasks.append(Task("sta_%s_%s" % (mode, corner),
                              ["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "check_sdc.tcl")],
                              needs=["abstract", "sdc_%s_%s" % (mode, corner)],
                              env={"HANDOFF_CORNER": corner, "HANDOFF_NETLIST": os.path.join(out, "sbs_top.v"),
                                   "HANDOFF_SPEF_FILE": spef[corner], "HANDOFF_SDC": sdc, "HANDOFF_PORTS": ports},
                              judge=judge_sdc_read(out, mode, corner)))
        tasks.append(Task("model_%s" % corner, openroad + [os.path.join(HERE, "model.tcl")],
                          needs=["sdc_func_%s" % corner],
                          env={"HANDOFF_ODB": odb, "HANDOFF_CORNER": corner, "HANDOFF_SPEF_FILE": spef[corner],
                               "HANDOFF_SDC": os.path.join(out, "model", "sbs_top_%s.sdc" % corner),
                               "HANDOFF_OUT": os.path.join(out, "lib", "sbs_top_%s.lib" % corner)}))

    # The trunk verdict is the tree's own; its figures serve the comparison
    # whatever it says
    tasks.append(Task("trunk", ["make", "-s", "--no-print-directory", "-f", os.path.join(ROOT, "Makefile"),
                                "trunk-report", "TRUNK_ODB=" + odb,
                                "TRUNK_SPEF=" + os.path.join(out, "trunk", "%s.spef"),
                                "REPORTS=" + os.path.join(out, "trunk")],
                      needs=spef_need, judge=judge_trunk))
    tasks.append(Task("port_timing", [sys.executable, os.path.join(HERE, "port_timing.py"), "--out", out,
                                      "--source", os.path.join(ROOT, "constraints", "func.sdc")],
                      needs=["model_%s" % corner for corner in CORNERS]
                      + ["sta_func_%s" % corner for corner in CORNERS], after=["trunk"],
                      judge=judge_marker("PORTS")))

    done = run(tasks, args.jobs, out)

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------
    for source, target in (("lef_check", "lef.txt"), ("port_timing", "port_timing.txt"),
                           ("pin_table", "pin_table.txt")):
        if os.path.exists(log_path(out, source)):
            shutil.copyfile(log_path(out, source), os.path.join(out, "checks", target))
    manifest.append("netlists  write_verilog of the database, fill cells left out")
    manifest.append("lef       write_abstract_lef -bloat_occupied_layers, pins cleared by lef_abstract.py,"
                    " antenna areas from antenna.py")
    manifest.append("lib       write_timing_model, one corner a session, func mode")
    manifest.append("sdc       flow/handoff/sdc.tcl from constraints/func.sdc and shift.sdc")
    open(os.path.join(out, "manifest.txt"), "w").write("\n".join(manifest) + "\n")

    failed = [task for task in done if task.status != "pass"]
    lines = ["%-26s %-8s %6s  %s" % ("task", "status", "s", "note")]
    lines += ["%-26s %-8s %6.0f  %s" % (task.name, task.status, task.seconds, task.note) for task in done]
    lines.append("")
    if missing:
        lines.append("note: %s timed on a nominal extraction, not on sign-off's" % ", ".join(missing))
    lines.append("%d of %d tasks passed in %.0f s" % (len(done) - len(failed), len(done), time.time() - started))
    lines.append("HANDOFF FAIL" if failed else "HANDOFF PASS")
    open(os.path.join(out, "summary.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
