#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Changed register cones between two synthesised netlists
# ============================================================================
# Usage: eco_patch.py OLD.v NEW.v PATCH.tcl SUMMARY.txt UNIT,UNIT [REGISTERS.txt]
#
# REGISTERS.txt lists registers (one name a line, '#' starts a comment) whose
# cones are taken from the new netlist even where their values agree: those
# whose old and new cones sign-off's equivalence check could not decide.
# Both netlists come from flow/synth.tcl, so registers keep their RTL names
# while gate and net names do not, and ABC restructures cones that the RTL
# change never touched. Each register's data input, clock-gate enable and
# reset are therefore compared by value over random patterns on the
# registers, macros and ports that the cones start from. A register whose
# values differ, or that the old netlist lacks, is patched, and its whole cone
# is written out with references that the ECO script can find in the routed
# database. Sign-off's equivalence check proves the result.

import hashlib
import os
import random
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbp|sg13g2_dllrq|sg13g2_dlhq|sg13g2_slgcp|RM_IHPSG13)")
GATE = re.compile(r"^sg13g2_slgcp")
FLOP = re.compile(r"^sg13g2_s?dfrbp|^sg13g2_dllrq")
FLOP_INPUTS = ("D", "CLK", "RESET_B")


PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def read_functions(path):
    """Output pin functions of the library's combinational cells, as Python expressions."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
        name, body = cell.groups()
        if "ff (" in body or "latch (" in body or "clock_gating" in body:
            continue
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;[^{}]*?function\s*:\s*"([^"]*)"', body, re.S):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", "MASK", expression))
            functions.setdefault(name, {})[pin.group(1)] = compile(expression, f"{name}.{pin.group(1)}", "eval")
    return functions


# Each pattern gives a bus a value below 2^k for a random k, so that decodes
# of small addresses and counts are reached, which uniform patterns would
# almost never hit (an address of 0x000C once in 65,536).
BUSES = {}


def bus_bits(bus, bit):
    if bus not in BUSES:
        generator = random.Random(hashlib.sha256(bus.encode()).digest())
        values = []
        for _ in range(PATTERNS):
            width = generator.randint(0, 40)
            values.append(generator.getrandbits(width) if width else 0)
        BUSES[bus] = values
    word = 0
    for index, value in enumerate(BUSES[bus]):
        word |= ((value >> bit) & 1) << index
    return word


def random_bits(name):
    """Values of a register output or port; bits of one bus share their pattern values."""
    match = re.match(r"^(.*?)\[(\d+)\](.*)$", name)
    if match:
        return bus_bits(match.group(1) + match.group(3), int(match.group(2)))
    return bus_bits(name, 0)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        msb, lsb, name = match.groups()
        if msb is None:
            inputs.add(name)
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                inputs.add(f"{name}[{bit}]")
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]+)?\s*\)")
    for match in cell.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin_match in pin.finditer(body):
            net = (pin_match.group(2) or "").strip()
            pins[pin_match.group(1)] = net.lstrip("\\").replace(" ", "") if net else ""
        cells[name.lstrip("\\")] = (master, pins)
    return cells, inputs


def is_output(master, pin):
    if master.startswith("RM_IHPSG13"):
        return "DOUT" in pin
    return pin in OUTPUTS


class Netlist:
    def __init__(self, path):
        self.cells, self.inputs = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net and is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.values = {}
        self.alias = {}

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'h0", "1'b0"):
            value = "c0"
        elif net in ("1'h1", "1'b1"):
            value = "c1"
        elif net not in self.driver:
            value = f"p:{net}" if net in self.inputs else f"open:{net}"
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if GATE.match(master):
                parts = [self.signature(pins.get(p, "")) for p in ("CLK", "GATE", "SCE")]
                value = "g:" + hashlib.sha1("|".join(parts).encode()).hexdigest()
            elif SEQUENTIAL.match(master):
                value = f"s:{name}:{pin}"
            elif master in ("sg13g2_tielo", "sg13g2_tiehi"):
                value = "c0" if master == "sg13g2_tielo" else "c1"
            else:
                parts = [master, pin] + [f"{p}={self.signature(n)}" for p, n in sorted(pins.items())
                                         if not is_output(master, p)]
                value = "f:" + hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[net] = value
        return value

    def value(self, net):
        """Values of a net over the random patterns, from registers, macros, ports and constants."""
        if net in self.values:
            return self.values[net]
        if net in ("1'h0", "1'b0", ""):
            value = 0
        elif net in ("1'h1", "1'b1"):
            value = MASK
        elif net not in self.driver:
            value = random_bits(f"port {net}")
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                value = 0 if master == "sg13g2_tielo" else MASK
            elif SEQUENTIAL.match(master):
                value = random_bits(f"{self.alias.get(name, name)}/{pin}")
            else:
                inputs = {p: self.value(n) for p, n in pins.items() if not is_output(master, p)}
                inputs["MASK"] = MASK
                value = eval(FUNCTIONS[master][pin], {}, inputs) & MASK
        self.values[net] = value
        return value

    def clock_key(self, net):
        """A clock net by name, or a clock gate by its clock and enable values."""
        if net in self.driver:
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            if GATE.match(master) and not name.startswith("u_cg_"):
                return (self.clock_key(pins["CLK"]), self.value(pins["GATE"]))
        return net

    def register_key(self, name):
        master, pins = self.cells[name]
        return (self.value(pins["D"]), self.clock_key(pins["CLK"]), self.value(pins.get("RESET_B", "")))

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if FLOP.match(master)}

    def cone(self, net, gates):
        """Combinational cells behind net, up to registers, gates, macros, ports and constants."""
        if net not in self.driver:
            return
        name, _ = self.driver[net]
        master, pins = self.cells[name]
        if SEQUENTIAL.match(master) or master in ("sg13g2_tielo", "sg13g2_tiehi") or name in gates:
            return
        gates[name] = None
        for pin, input_net in pins.items():
            if not is_output(master, pin):
                self.cone(input_net, gates)


def write_cones(netlist, registers, sources, name, out):
    """The cones of registers' data inputs as a module whose inputs are named by source."""
    gates = {}
    for register in registers:
        netlist.cone(netlist.cells[register][1]["D"], gates)
    nets = {}

    def wire(net):
        if net in ("1'h0", "1'b0", ""):
            return "1'b0"
        if net in ("1'h1", "1'b1"):
            return "1'b1"
        if net in netlist.driver:
            cell, pin = netlist.driver[net]
            master = netlist.cells[cell][0]
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                return "1'b0" if master == "sg13g2_tielo" else "1'b1"
            if cell not in gates:
                key = f"{netlist.alias.get(cell, cell)}/{pin}"
                return sources.setdefault(key, f"s{len(sources)}")
        else:
            return sources.setdefault(f"port {net}", f"s{len(sources)}")
        return nets.setdefault(net, f"{name}_n{len(nets)}")

    body = []
    for index, gate in enumerate(gates):
        master, pins = netlist.cells[gate]
        terms = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()) if net)
        body.append(f"  {master} {name}_g{index} ({terms});")
    for index, register in enumerate(registers):
        body.append(f"  assign o{index} = {wire(netlist.cells[register][1]['D'])};")
    return body, nets


def prove(old, new, registers, work):
    """Registers of the list whose data inputs Yosys cannot prove equal in both netlists."""
    if not registers:
        return []
    sources = {}
    old_names = [new.alias.get(name, name) for name in registers]
    gold, gold_nets = write_cones(old, old_names, sources, "gold", None)
    gate, gate_nets = write_cones(new, registers, sources, "gate", None)
    ports = [f"input {source}" for source in sorted(sources.values())] + [f"output o{i}" for i in range(len(registers))]
    with open(os.path.join(work, "cones.v"), "w") as out:
        for module, body, nets in (("gold", gold, gold_nets), ("gate", gate, gate_nets)):
            out.write(f"module {module} ({', '.join(ports)});\n")
            for net in nets.values():
                out.write(f"  wire {net};\n")
            out.write("\n".join(body) + "\nendmodule\n")
    script = os.path.join(work, "cones.ys")
    with open(script, "w") as out:
        out.write(f"read_liberty -ignore_miss_func {LIBERTY}\n")
        out.write(f"read_verilog {os.path.join(work, 'cones.v')}\n")
        out.write("hierarchy -check\nflatten\nopt_clean\n")
        out.write("equiv_make gold gate equiv\nhierarchy -top equiv\n")
        out.write("equiv_simple -seq 0\nequiv_status\n")
    log = os.path.join(work, "cones.log")
    subprocess.run(["yosys", "-q", "-l", log, "-s", script], check=True, stdout=subprocess.DEVNULL)
    text = open(log).read()
    if "equiv_status" not in text and "unproven" not in text.lower() and "Found" not in text:
        raise SystemExit(f"eco_patch: no equivalence status in {log}")
    failed = {int(number) for number in re.findall(r"Unproven \$equiv [^\n]*?\\o(\d+)_gold", text)}
    total = re.search(r"Found (\d+) \$equiv cells", text)
    proven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not total or not proven:
        raise SystemExit(f"eco_patch: equivalence status not read from {log}")
    if int(proven.group(2)) != len(failed):
        raise SystemExit(f"eco_patch: {proven.group(2)} unproven, but {len(failed)} outputs named in {log}")
    return [registers[i] for i in sorted(failed)]


def main():
    old_path, new_path, patch_path, summary_path = sys.argv[1:5]
    units = sys.argv[5].split(",")
    forced = []
    if len(sys.argv) > 6:
        for line in open(sys.argv[6]):
            line = line.split("#")[0].strip()
            if line:
                forced.append(line)
    work = os.path.dirname(os.path.abspath(patch_path))
    old = Netlist(old_path)
    new = Netlist(new_path)
    old_registers = old.registers()
    new_registers = new.registers()

    # Registers that synthesis left without an RTL name (a sliced flop, say)
    # are paired by unit where exactly one is left on each side
    unnamed = re.compile(r"^(u_\w+)\._\d+_$")
    for unit in {m.group(1) for m in map(unnamed.match, old_registers ^ new_registers) if m}:
        gone = [n for n in old_registers - new_registers if unnamed.match(n) and n.startswith(unit + ".")]
        came = [n for n in new_registers - old_registers if unnamed.match(n) and n.startswith(unit + ".")]
        if len(gone) == 1 and len(came) == 1:
            new.alias[came[0]] = gone[0]
            print(f"eco_patch: {came[0]} of the new netlist is {gone[0]}")

    changed = []
    added = []
    unsupported = []
    for name in sorted(new_registers):
        old_name = new.alias.get(name, name)
        if old_name not in old_registers:
            added.append(name)
            continue
        new_key = new.register_key(name)
        old_key = old.register_key(old_name)
        if new_key[1:] != old_key[1:]:
            unsupported.append(name)
        elif new_key[0] != old_key[0]:
            changed.append(name)
    if unsupported:
        raise SystemExit("eco_patch: clock or reset changed on " + " ".join(unsupported[:20]))

    # Registers whose values agree but whose cones pass through a unit that
    # the patch touched are proved equal, and patched where the proof fails
    touched = tuple(f"{unit}." for unit in units)
    doubtful = []
    for name in sorted(new_registers):
        old_name = new.alias.get(name, name)
        if name in changed or old_name not in old_registers:
            continue
        gates = {}
        new.cone(new.cells[name][1]["D"], gates)
        if any(gate.startswith(touched) or not gate.startswith("u_") for gate in gates):
            if old.signature(old.cells[old_name][1]["D"]) != new.signature(new.cells[name][1]["D"]):
                doubtful.append(name)
    unproved = prove(old, new, doubtful, work)
    print(f"eco_patch: {len(doubtful)} registers proved, {len(unproved)} of them not equal or undecided")

    # Registers named in the list are patched whatever their values; a name
    # that is missing from either netlist, or that is patched anyway, is an
    # error, so that a stale list is seen
    listed = []
    for name in forced:
        matches = [r for r in new_registers if r == name or r.split("$")[0] == name]
        if len(matches) != 1 or new.alias.get(matches[0], matches[0]) not in old_registers:
            raise SystemExit(f"eco_patch: listed register {name} is not one register of both netlists")
        if matches[0] in changed or matches[0] in unproved:
            raise SystemExit(f"eco_patch: listed register {name} is patched anyway")
        listed.append(matches[0])
    changed = sorted(set(changed + unproved + listed))
    removed = sorted(old_registers - {new.alias.get(name, name) for name in new_registers})
    added_set = set(added)

    # Gates of every patched cone, and the enables of new fine-grain clock
    # gates, which the ECO turns into a hold multiplexer on a free leaf
    gates = {}
    enables = {}
    for name in changed + added:
        master, pins = new.cells[name]
        new.cone(pins["D"], gates)
        clock = pins["CLK"]
        if clock in new.driver:
            gate_name, _ = new.driver[clock]
            gate_master, gate_pins = new.cells[gate_name]
            if GATE.match(gate_master) and not gate_name.startswith("u_cg_"):
                new.cone(gate_pins["GATE"], gates)
                enables[name] = (gate_pins["GATE"], gate_pins["CLK"])

    def reference(net):
        if net in ("1'h0", "1'b0"):
            return "c:0"
        if net in ("1'h1", "1'b1"):
            return "c:1"
        if net not in new.driver:
            return f"p:{net}"
        name, pin = new.driver[net]
        master, _ = new.cells[name]
        if name in gates:
            return f"n:{net}"
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            return "c:0" if master == "sg13g2_tielo" else "c:1"
        if name in added_set:
            return f"n:{net}"
        if FLOP.match(master):
            return f"q:{new.alias.get(name, name)}"
        return f"m:{name}/{pin}"

    for name in changed + added:
        for pin in ("CLK", "RESET_B"):
            net = new.cells[name][1][pin]
            if net in new.driver and new.driver[net][0] in gates:
                raise SystemExit(f"eco_patch: {name}/{pin} is driven by patched logic")

    with open(patch_path, "w") as out:
        out.write("# Generated by flow/eco_patch.py from\n")
        out.write(f"#   {old_path}\n#   {new_path}\n")
        out.write("set ::eco_changed {\n")
        for name in changed:
            out.write(f"  {{{new.alias.get(name, name)}}} {{{reference(new.cells[name][1]['D'])}}}\n")
        out.write("}\n")
        out.write("set ::eco_added {\n")
        for name in added:
            master, pins = new.cells[name]
            enable, clock = enables.get(name, ("", pins["CLK"]))
            out.write(f"  {{{name}}} {master} {{{reference(pins['D'])}}} {{{pins['Q']}}} "
                      f"{{{reference(enable) if enable else ''}}} {{{clock}}} {{{pins['RESET_B']}}}\n")
        out.write("}\n")
        out.write("set ::eco_removed {\n")
        for name in removed:
            out.write(f"  {{{name}}}\n")
        out.write("}\n")
        out.write("set ::eco_gates {\n")
        for name in gates:
            master, pins = new.cells[name]
            terms = " ".join(f"{pin} {{{reference(net) if not is_output(master, pin) else 'n:' + net}}}"
                             for pin, net in sorted(pins.items()) if net)
            out.write(f"  {{{name}}} {master} {{{terms}}}\n")
        out.write("}\n")

        # Clock and reset nets of the new netlist for every register, so that
        # a new flop can find a sibling on the same leaf and reset
        out.write("set ::eco_domains {\n")
        for name in sorted(new_registers):
            if new.alias.get(name, name) in old_registers:
                master, pins = new.cells[name]
                out.write(f"  {{{new.alias.get(name, name)}}} {{{pins['CLK']}}} {{{pins.get('RESET_B', '')}}}\n")
        out.write("}\n")

    masters = {}
    for name in gates:
        masters[new.cells[name][0]] = masters.get(new.cells[name][0], 0) + 1
    with open(summary_path, "w") as out:
        out.write(f"registers changed {len(changed)}\n")
        out.write(f"registers added   {len(added)}\n")
        out.write(f"registers removed {len(removed)}\n")
        out.write(f"gates in cones    {len(gates)}\n")
        out.write(f"clock gate enables turned into multiplexers {len(enables)}\n")
        out.write(f"registers patched from the list {len(listed)}\n")
        for name in changed:
            out.write(f"changed {new.alias.get(name, name)}\n")
        for name in added:
            out.write(f"added   {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")
    print(open(summary_path).read().split("changed ")[0] if changed else open(summary_path).read())


LIBERTY = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
FUNCTIONS = read_functions(LIBERTY)

if __name__ == "__main__":
    main()
