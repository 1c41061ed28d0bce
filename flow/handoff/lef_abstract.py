# ============================================================================
# lef_abstract.py  Pin clearance, antenna data and check of the LEF abstract
# ============================================================================
import argparse
import json
import re
import sys

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer:
            pitches[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return pitches


def read_macro(path):
    """Size, pins (direction, use, shapes by layer) and obstructions of the
    only macro in an abstract."""
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1:
            if in_obs:
                in_obs = False
            layer = None
        elif words[0] == "END" and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") and words[0] != "ANTENNAMODEL" and pin is not None:
            antenna = pin.setdefault("antenna", {})
            antenna[words[0]] = antenna.get(words[0], 0.0) + float(words[1])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            box = tuple(float(value) for value in words[-4:])
            shapes = macro["obs"] if in_obs else pin["shapes"]
            shapes.setdefault(layer, []).append(box)
    return macro


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# Clearance
# ----------------------------------------------------------------------------
def free_rectangles(width, height, holes):
    """The die less the holes, as rectangles: x slabs between hole edges,
    each split in y around the holes that span it, then merged in x."""
    edges = sorted({0.0, width} | {x for hole in holes for x in (hole[0], hole[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and left < hole[2])
        free = []
        bottom = 0.0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        columns.append((left, right, tuple(free)))
    merged = []
    for left, right, free in columns:
        if merged and merged[-1][2] == free and abs(merged[-1][1] - left) < 1e-9:
            merged[-1] = (merged[-1][0], right, free)
        else:
            merged.append((left, right, free))
    return [(left, low, right, high) for left, right, free in merged for low, high in free]


def pin_clearances(macro, pitches):
    width, height = macro["size"]
    holes = {}
    for pin in macro["pins"].values():
        for layer, boxes in pin["shapes"].items():
            grow = pitches[layer]
            for box in boxes:
                holes.setdefault(layer, []).append(
                    (max(0.0, box[0] - grow), max(0.0, box[1] - grow),
                     min(width, box[2] + grow), min(height, box[3] + grow)))
    return holes


def clear(lef, tech_lef):
    """write_abstract_lef -bloat_occupied_layers covers the block's own pins,
    so the chip's router finds no access to them (DRT-0073). The obstruction
    of each layer that holds pins is written again with a pitch cleared
    around every pin shape."""
    macro = read_macro(lef)
    width, height = macro["size"]
    holes = pin_clearances(macro, read_pitches(tech_lef))

    text = open(lef).read()
    for layer, boxes in holes.items():
        block = re.search(r"(    LAYER %s ;\n)((?:     RECT .*\n)+)" % layer,
                          text[text.index("  OBS"):])
        if not block:
            continue
        rects = "".join("     RECT  %.3f %.3f %.3f %.3f ;\n" % box
                        for box in free_rectangles(width, height, boxes))
        start = text.index("  OBS") + block.start(2)
        text = text[:start] + rects + text[start + len(block.group(2)):]
        print("%-10s %4d pin shapes cleared, %4d obstruction rectangles" %
              (layer, len(boxes), rects.count("RECT")))
    open(lef, "w").write(text)


# ----------------------------------------------------------------------------
# Antenna data
# ----------------------------------------------------------------------------
def antenna(lef, data):
    """Writes the gate, diffusion and wire areas that antenna.py found on each
    signal pin's net into the pin's statement, ahead of its PORT, on the
    pin's own layer, so that the chip's antenna check counts them."""
    pins = json.load(open(data))["pins"]
    macro = read_macro(lef)
    text = open(lef).read()
    written = 0
    for name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if name not in pins:
            sys.exit("lef_abstract.py: no antenna data for pin %s" % name)
        record = pins[name]
        layer = sorted(pin["shapes"])[0]
        lines = ["    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;\n" % (area, metal)
                 for metal, area in sorted(record["metal"].items()) if area > 0]
        if record["diff"] > 0:
            lines.append("    ANTENNADIFFAREA %.4f LAYER %s ;\n" % (record["diff"], layer))
        if record["gate"] > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;\n")
            lines.append("    ANTENNAGATEAREA %.4f LAYER %s ;\n" % (record["gate"], layer))
        start = text.index("  PIN %s\n" % name)
        port = text.index("    PORT\n", start)
        text = text[:port] + "".join(lines) + text[port:]
        written += 1
    open(lef, "w").write(text)
    print("antenna data written on %d signal pins" % written)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def netlist_ports(netlist):
    text = open(netlist).read()
    body = text[text.index("module sbs_top"):]
    body = body[:body.index("endmodule")]
    ports = []
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                   body, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports += ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    return ports


def check(lef, netlist, tech_lef):
    macro = read_macro(lef)
    width, height = macro["size"]
    holes = pin_clearances(macro, read_pitches(tech_lef))
    failures = []

    for name, pin in macro["pins"].items():
        for layer in pin["shapes"]:
            if layer in CHIP_LAYERS:
                failures.append("pin %s has a shape on %s" % (name, layer))
    for layer in macro["obs"]:
        if layer in CHIP_LAYERS:
            failures.append("obstruction on %s" % layer)

    expected = netlist_ports(netlist)
    for name in expected:
        if name not in macro["pins"] or not macro["pins"][name]["shapes"]:
            failures.append("port %s has no pin" % name)
    for name in macro["pins"]:
        if name not in expected:
            failures.append("pin %s is no port of the netlist" % name)

    edges = {"north": 0, "south": 0, "east": 0, "west": 0}
    for name, pin in macro["pins"].items():
        boxes = [(layer, box) for layer, shapes in pin["shapes"].items() for box in shapes]
        if pin["use"] in ("POWER", "GROUND"):
            if {layer for layer, box in boxes} != {SUPPLY_LAYER}:
                failures.append("supply pin %s is not on %s alone" % (name, SUPPLY_LAYER))
            continue
        # The chip's antenna check needs the gates behind each input and the
        # driver behind each output
        data = pin.get("antenna", {})
        if pin["direction"] == "INPUT" and data.get("ANTENNAGATEAREA", 0.0) <= 0:
            failures.append("input pin %s has no antenna gate area" % name)
        if pin["direction"] == "OUTPUT" and data.get("ANTENNADIFFAREA", 0.0) <= 0:
            failures.append("output pin %s has no antenna diffusion area" % name)
        for layer, box in boxes:
            if layer not in SIGNAL_LAYERS:
                failures.append("pin %s is on %s" % (name, layer))
            touching = [edge for edge, test in (
                ("west", box[0] <= 0), ("south", box[1] <= 0),
                ("east", box[2] >= width), ("north", box[3] >= height)) if test]
            if not touching:
                failures.append("pin %s lies off the edges" % name)
            for edge in touching:
                edges[edge] += 1
        for layer, box in boxes:
            for blocked in macro["obs"].get(layer, []):
                if overlaps(box, blocked):
                    failures.append("pin %s is covered by the obstruction on %s" % (name, layer))
                    break

    # Every layer of the block is blocked but for a pitch around its pins
    print("%-10s %6s %6s %8s %8s" % ("layer", "pins", "obs", "blocked", "cleared"))
    for layer in BLOCKED_LAYERS + CHIP_LAYERS:
        pins = sum(len(pin["shapes"].get(layer, [])) for pin in macro["pins"].values())
        blocked = sum(area(box) for box in macro["obs"].get(layer, [])) / (width * height)
        cleared = 0.0
        if layer in holes:
            cleared = 1.0 - sum(area(box) for box in free_rectangles(width, height, holes[layer])) / (width * height)
        print("%-10s %6d %6d %7.2f%% %7.2f%%" %
              (layer, pins, len(macro["obs"].get(layer, [])), 100 * blocked, 100 * cleared))
        if layer in BLOCKED_LAYERS and blocked + cleared < 0.9999:
            failures.append("%s is open over %.2f%% of the block" % (layer, 100 * (1 - blocked - cleared)))
    print("signal pin shapes by edge: " + ", ".join("%s %d" % item for item in edges.items()))
    print("%d pins, %d ports in the netlist" % (len(macro["pins"]), len(expected)))

    for failure in failures:
        print("  " + failure)
    print("LEF FAIL" if failures else "LEF PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["clear", "antenna", "check"])
    parser.add_argument("lef")
    parser.add_argument("--tech-lef")
    parser.add_argument("--netlist")
    parser.add_argument("--antenna", help="antenna.py's JSON")
    args = parser.parse_args()
    if args.action == "clear":
        clear(args.lef, args.tech_lef)
        return 0
    if args.action == "antenna":
        antenna(args.lef, args.antenna)
        return 0
    return check(args.lef, args.netlist, args.tech_lef)


if __name__ == "__main__":
    sys.exit(main())
