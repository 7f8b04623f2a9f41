#!/usr/bin/env python3
# Port wire under the engine abstract

import argparse
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
LEVEL = {name: index for index, name in enumerate(LAYERS)}
CHECKED = ["met1", "met2", "met3", "met4"]

# An output may carry unprotected wire only at its own pin shape, where the
# via landing can reach 0.1 um past the edge. Any more is wire that the top's
# antenna check never counts, because OpenROAD reads no partial metal area
# from an abstract.
OUTPUT_LIMIT_UM = 0.1


def fail(message):
    sys.exit(f"port-antennas: FAIL, {message}")


def read_lef(paths):
    vias, masters, thickness = {}, {}, {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
            value = re.search(r"THICKNESS (\S+)", match.group(2))
            if value:
                thickness[match.group(1)] = float(value.group(1))
        for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[match.group(1)] = [layer for layer in re.findall(r"LAYER (\S+) ;", match.group(2)) if layer in LEVEL]
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if not size:
                fail(f"macro {match.group(1)} in {path} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\S+)", pin.group(2))
                gate = re.search(r"ANTENNAGATEAREA\s+(\S+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", float(gate.group(1)) if gate else 0.0)
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    for layer in CHECKED:
        if layer not in thickness:
            fail(f"no THICKNESS for {layer} in the LEF files")
    return vias, masters, thickness


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    return text[start.end():end.start()]


def read_route(body, vias, net):
    # Each statement is a wire, a via at a point, or a patch at a point
    segments, cuts = [], []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        statement = statement.strip()
        match = re.fullmatch(r"(\S+)(?: TAPER| STYLE \d+)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)(?: (\S+))?(?: \( -?\d+ -?\d+ -?\d+ -?\d+ \))?", statement)
        if not match or match.group(1) not in LEVEL:
            fail(f"net {net}: unread route statement '{statement}'")
        layer = match.group(1)
        points, x, y = [], None, None
        for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", match.group(2)):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
        if len(points) == 1:
            segments.append((layer, points[0], points[0]))
        name = match.group(3)
        if name and name != "RECT":
            if name not in vias or len(vias[name]) < 2:
                fail(f"net {net}: unknown via {name}")
            cuts.append((vias[name][0], vias[name][-1], points[-1]))
    return segments, cuts


def touches(segment, point):
    (x1, y1), (x2, y2) = segment[1], segment[2]
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def outside_length(segment, box):
    # Length of a wire that lies outside a rectangle
    (x1, y1), (x2, y2) = segment[1], segment[2]
    if y1 == y2:
        low, high = sorted((x1, x2))
        if not box[1] <= y1 <= box[3]:
            return high - low
        return max(0, min(high, box[0]) - low) + max(0, high - max(low, box[2]))
    low, high = sorted((y1, y2))
    if not box[0] <= x1 <= box[2]:
        return high - low
    return max(0, min(high, box[1]) - low) + max(0, high - max(low, box[3]))


def component(segments, cuts, layer, seeds):
    # Metal joined to the seeds once this layer is made
    usable = [i for i, segment in enumerate(segments) if LEVEL[segment[0]] <= LEVEL[layer]]
    joined, queue = set(seeds), list(seeds)
    while queue:
        current = segments[queue.pop()]
        for i in usable:
            if i in joined:
                continue
            other = segments[i]
            linked = other[0] == current[0] and (touches(current, other[1]) or touches(current, other[2]) or touches(other, current[1]) or touches(other, current[2]))
            if not linked:
                for low, high, point in cuts:
                    if LEVEL[high] <= LEVEL[layer] and {current[0], other[0]} <= {low, high} and current[0] != other[0] and touches(current, point) and touches(other, point):
                        linked = True
                        break
            if linked:
                joined.add(i)
                queue.append(i)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    vias, masters, thickness = read_lef(args.lef)
    with open(args.def_file) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {args.def_file}")
    units = int(units.group(1))
    for match in re.finditer(r"^\s*- (\S+) \+ VIARULE \S+ .*?\+ LAYERS (\S+) \S+ (\S+)", section(text, "VIAS"), re.M):
        vias[match.group(1)] = [match.group(2), match.group(3)]

    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ [A-Z]+ [A-Z]+)*? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+", section(text, "COMPONENTS"), re.M):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction or not shape or not place:
            fail(f"pin {match.group(1)} has no direction, shape or north placement")
        x, y = int(place.group(1)), int(place.group(2))
        box = (x + int(shape.group(2)), y + int(shape.group(3)), x + int(shape.group(4)), y + int(shape.group(5)))
        pins[match.group(2)] = (match.group(1), direction.group(1), shape.group(1), box)
    if not pins:
        fail(f"no signal pin in {args.def_file}")

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?: \( \S+ \S+ \))+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        if match.group(1) in pins:
            nets[match.group(1)] = (re.findall(r"\( (\S+) (\S+) \)", match.group(2)), match.group(3))
    missing = sorted(set(pins) - set(nets))
    if missing:
        fail(f"no net for pins {missing}")

    lines, failures, floating = [], [], []
    print(f"port-antennas: reading {len(pins)} signal pins of {args.def_file}")
    for net in sorted(pins):
        pin, direction, pin_layer, box = pins[net]
        terms, body = nets[net]
        segments, cuts = read_route(body, vias, net)
        devices = []
        for instance, term in terms:
            if instance == "PIN":
                continue
            if instance not in cells or cells[instance][0] not in masters:
                fail(f"net {net}: no placed cell or master for {instance}")
            master, x, y = cells[instance]
            width, height, master_pins = masters[master]
            kind, gate = master_pins.get(term, ("", 0.0))
            outline = (x, y, x + round(width * units), y + round(height * units))
            source = kind == "OUTPUT" or "diode" in master
            devices.append((instance, source, gate, outline))
        if not devices:
            if segments:
                fail(f"net {net} has wire but no cell")
            lines.append(f"{pin:24s} {direction:6s} {pin_layer:5s} no cell, no wire")
            continue
        seeds = [i for i, segment in enumerate(segments) if segment[0] == pin_layer and (inside(box, segment[1]) or inside(box, segment[2]))]
        if not seeds:
            fail(f"net {net}: no wire reaches pin {pin}")

        # Measure the wire that the pin's own cells do not join from below
        figures = []
        for layer in CHECKED:
            if LEVEL[layer] < LEVEL[pin_layer]:
                continue
            joined = component(segments, cuts, layer, seeds)
            contacts = [segments[i][1] for i in joined if segments[i][0] == "li1"]
            reached = [device for device in devices if any(inside(device[3], point) for point in contacts)]
            wire = [segments[i] for i in joined if segments[i][0] == layer]
            if direction == "OUTPUT":
                unseen = not any(device[1] for device in reached)
            else:
                unseen = not any(device[2] > 0 for device in reached)
            if not unseen:
                continue
            length = sum(outside_length(segment, box) for segment in wire) / units
            side = 2 * thickness[layer] * length
            if length > 0:
                figures.append((layer, length, side))
        text_figures = ", ".join(f"{layer} {length:.1f} um ({side:.1f} um2 side)" for layer, length, side in figures) or "none"
        lines.append(f"{pin:24s} {direction:6s} {pin_layer:5s} {text_figures}")
        for layer, length, side in figures:
            if length <= OUTPUT_LIMIT_UM:
                continue
            if direction == "OUTPUT":
                failures.append(f"{pin} carries {length:.1f} um of {layer} ({side:.1f} um2 side) that its driver does not join from below")
            else:
                floating.append(f"{pin} {layer} {length:.1f} um ({side:.1f} um2 side)")

    with open(args.report, "w") as out:
        out.write("pin                      dir    layer  wire outside the pin shape not joined from below\n")
        out.write("\n".join(lines) + "\n")
    print(f"port-antennas: table in {args.report}")
    for item in floating:
        print(f"port-antennas: note, input {item} reaches no gate from below")
    if failures:
        for item in failures:
            print(f"port-antennas: {item}")
        outputs = len({item.split()[0] for item in failures})
        total = sum(1 for pin in pins.values() if pin[1] == "OUTPUT")
        sys.exit(f"port-antennas: FAIL, {outputs} of {total} outputs carry wire that the abstract cannot state")
    total = sum(1 for pin in pins.values() if pin[1] == "OUTPUT")
    print(f"port-antennas: PASS, none of {total} outputs carries unprotected wire beyond its pin shape")


if __name__ == "__main__":
    main()
