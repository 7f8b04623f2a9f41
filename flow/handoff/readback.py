#!/usr/bin/env python3
# Hand-off view read-back

import argparse
import os
import re
import signal
import subprocess
import sys

CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
KIT_CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
SUPPLY_USES = {"POWER", "GROUND"}
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "readback.tcl")

FIGURE = re.compile(r"^(input|output) (\S+) (\S+) (\S+) (setup|hold|max|min) (-?\d+\.\d+)$")
NO_FIGURE = re.compile(r"^(input|output) (\S+) - - none 0$")
PORTS = re.compile(r"^ports (\d+) (\d+)$")
CLOCK = re.compile(r"^clock (\S+) (\d+\.\d+)$")
WARNING = re.compile(r"^\s*(\[(WARNING|ERROR) [A-Z]+-\d+\]|(Warning|Error):)")


class Failures(list):
    def add(self, text):
        print(f"readback: {text}")
        self.append(text)


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(low) >= int(high) else -1
    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]


# Readers of the three port lists
def lef_pins(path, macro, failures):
    with open(path) as source:
        text = source.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not body:
        failures.add(f"{path} has no MACRO {macro}")
        return {}
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body.group(1), re.M | re.S):
        name, block = match.group(1).replace("\\", ""), match.group(2)
        direction = re.search(r"^\s*DIRECTION (\S+) ;", block, re.M)
        use = re.search(r"^\s*USE (\S+) ;", block, re.M)
        if not direction:
            failures.add(f"{path}: pin {name} has no DIRECTION")
            continue
        pins[name] = {
            "direction": direction.group(1).lower(),
            "supply": bool(use and use.group(1) in SUPPLY_USES),
            "gate_area": bool(re.search(r"^\s*ANTENNAGATEAREA \S+", block, re.M)),
        }
    if not pins:
        failures.add(f"{path}: no pins in MACRO {macro}")
    return pins


def liberty_pins(path, cell, failures):
    with open(path) as source:
        lines = source.read().splitlines()
    widths = {}
    type_name = None
    pins = {}
    buses = {}
    stack = []
    in_cell = False
    for line in lines:
        group = re.match(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "type":
                type_name = name
            if kind == "cell" and name == cell:
                in_cell = True
            continue
        if type_name:
            for key in ("bit_from", "bit_to"):
                value = re.match(rf"^\s*{key}\s*:\s*(\d+)\s*;", line)
                if value:
                    widths.setdefault(type_name, {})[key] = int(value.group(1))
        if in_cell and stack and stack[-1][0] in ("pin", "bus"):
            kind, name = stack[-1]
            direction = re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)
            if direction:
                (pins if kind == "pin" else buses).setdefault(name, {})["direction"] = direction.group(1)
            bus_type = re.match(r"^\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", line)
            if bus_type and kind == "bus":
                buses.setdefault(name, {})["type"] = bus_type.group(1)
        closes = line.count("}") - line.count("{")
        for _ in range(max(closes, 0)):
            if stack:
                kind, name = stack.pop()
                if kind == "type":
                    type_name = None
                if kind == "cell" and name == cell:
                    in_cell = False
    if not pins and not buses:
        failures.add(f"{path} has no cell {cell} with pins")

    # Expand buses that list no bit pins
    for name, bus in buses.items():
        bounds = widths.get(bus.get("type"), {})
        if "bit_from" not in bounds or "bit_to" not in bounds:
            failures.add(f"{path}: bus {name} has no bus_type with bit_from and bit_to")
            continue
        for bit in expand(name, bounds["bit_from"], bounds["bit_to"]):
            pins.setdefault(bit, {"direction": bus.get("direction")})
            pins[bit].setdefault("direction", bus.get("direction"))
    return pins


def netlist_ports(path, module, failures):
    with open(path) as source:
        text = source.read()
    body = re.search(rf"^module \\?{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        failures.add(f"{path} has no module {module}")
        return {}, []
    ports = {}
    declarations = []
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, high, low, names in re.findall(pattern, body.group(2), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            declarations.append((direction, high, low, name))
            for bit in expand(name, high or None, low or None):
                ports[bit] = {"direction": direction}
    if not ports:
        failures.add(f"{path}: module {module} declares no ports")
    return ports, declarations


def compare_pins(first_name, first, second_name, second, failures):
    for name in sorted(set(first) - set(second)):
        failures.add(f"pin {name} is in the {first_name} but not in the {second_name}")
    for name in sorted(set(second) - set(first)):
        failures.add(f"pin {name} is in the {second_name} but not in the {first_name}")
    for name in sorted(set(first) & set(second)):
        if first[name].get("supply") or second[name].get("supply"):
            continue
        if first[name]["direction"] != second[name]["direction"]:
            failures.add(f"pin {name} is {first[name]['direction']} in the {first_name} "
                         f"and {second[name]['direction']} in the {second_name}")


def write_wrapper(path, level, declarations):
    names = [name for _, _, _, name in declarations]
    with open(path, "w") as out:
        out.write(f"module {level}_readback ({', '.join(names)});\n")
        for direction, high, low, name in declarations:
            width = f"[{high}:{low}] " if high else ""
            out.write(f"  {direction} {width}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  {level} u_block ({connections});\nendmodule\n")


def scale_arcs(source_path, target_path, cell, port, factor, failures):
    with open(source_path) as source:
        lines = source.read().splitlines(keepends=True)
    tables = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
    stack = []
    scaled = 0
    for number, line in enumerate(lines):
        group = re.match(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            stack.append(group.groups())
        inside = ("cell", cell) in stack and ("pin", port) in stack and stack[-1][0] in tables
        values = re.match(r'^(\s*values\s*\(\s*")([^"]*)(".*)$', line, re.S)
        if values and inside:
            numbers = ",".join(f"{float(value) * factor:.5f}" for value in values.group(2).split(","))
            lines[number] = values.group(1) + numbers + values.group(3)
            scaled += 1
        for _ in range(max(line.count("}") - line.count("{"), 0)):
            if stack:
                stack.pop()
    if not scaled:
        failures.add(f"{source_path}: no delay or check table for pin {port} of cell {cell}")
    with open(target_path, "w") as target:
        target.writelines(lines)
    print(f"Wrote {target_path}, {scaled} tables of {port} scaled by {factor}")


# Timing sessions
def run_session(side, corner, args, environment, out, failures):
    figures = os.path.join(out, f"{side}_{corner}.txt")
    log = os.path.join(out, "logs", f"{side}_{corner}.log")
    if os.path.exists(figures):
        os.remove(figures)
    env = dict(os.environ, READBACK_SIDE=side, READBACK_CORNER=corner, READBACK_OUT=figures, **environment)
    command = ["openroad", "-exit", "-no_splash", "-threads", str(args.threads), SESSION]
    print(f"Running the {side} session at the {corner} corner, log in {log}", flush=True)
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        except OSError as error:
            failures.add(f"cannot start openroad: {error}")
            return None
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            failures.add(f"{side} session at {corner} ran over {args.timeout} s")
            return None
    with open(log, errors="replace") as output:
        warnings = [line.rstrip() for line in output if WARNING.match(line)]
    for line in warnings[:10]:
        print(f"  {side} {corner}: {line}")
    if len(warnings) > 10:
        print(f"  {side} {corner}: {len(warnings) - 10} more warnings in {log}")
    if status != 0:
        failures.add(f"{side} session at {corner} exited with status {status}, see {log}")
        return None
    if not os.path.exists(figures):
        failures.add(f"{side} session at {corner} wrote no {figures}")
        return None
    return read_figures(figures, failures)


def read_figures(path, failures):
    figures = {}
    launches = {}
    ports = {"input": set(), "output": set()}
    counts = None
    clocks = {}
    done = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            figure = FIGURE.match(line)
            empty = NO_FIGURE.match(line)
            if figure:
                direction, port, first, second, check, value = figure.groups()
                clock, other = (second, first) if direction == "input" else (first, second)
                key = (direction, port, clock, check)
                if key in figures:
                    failures.add(f"{path}:{number}: {port} {clock} {check} given twice")
                figures[key] = float(value)
                launches[key] = other
                ports[direction].add(port)
            elif empty:
                ports[empty.group(1)].add(empty.group(2))
            elif PORTS.match(line):
                counts = tuple(int(value) for value in PORTS.match(line).groups())
            elif CLOCK.match(line):
                clocks[CLOCK.match(line).group(1)] = float(CLOCK.match(line).group(2))
            elif line == "done" and not done:
                done = True
            else:
                failures.add(f"{path}:{number}: unparsed line: {line}")
    if not done:
        failures.add(f"{path} has no end mark")
    if counts != (len(ports["input"]), len(ports["output"])):
        failures.add(f"{path} names {len(ports['input'])} inputs and {len(ports['output'])} outputs against its count {counts}")
    return {"figures": figures, "launches": launches, "ports": ports, "clocks": clocks}


def compare(corner, view, block, args, failures):
    lines = []
    problems = 0
    worst = (0.0, None)

    # Ports and clocks on both sides
    for direction in ("input", "output"):
        for port in sorted(view["ports"][direction] ^ block["ports"][direction]):
            side = "view" if port in view["ports"][direction] else "block"
            failures.add(f"{corner}: {direction} {port} is only in the {side}")
    if view["clocks"] != block["clocks"]:
        failures.add(f"{corner}: clocks differ, view {view['clocks']} and block {block['clocks']}")

    # One row for each port and clock
    rows = {}
    for key in set(view["figures"]) | set(block["figures"]):
        direction, port, clock, check = key
        rows.setdefault((direction, port, clock), {})[check] = key
    for direction in ("input", "output"):
        for port in sorted(view["ports"][direction] & block["ports"][direction]):
            if not any(row[0] == direction and row[1] == port for row in rows):
                status = f"not compared: {args.not_compared[port]}" if port in args.not_compared else "no check on either side"
                lines.append(f"{port:<28} {direction:<6} {'-':<10} {status}")
    checks = {"input": ("setup", "hold"), "output": ("max", "min")}
    for (direction, port, clock) in sorted(rows):
        cells = []
        notes = []
        reason = args.not_compared.get(port)
        for check in checks[direction]:
            key = (direction, port, clock, check)
            mine, theirs = view["figures"].get(key), block["figures"].get(key)
            if mine is None or theirs is None:
                cells.append(f"{'-' if mine is None else f'{mine:.3f}':>8} {'-' if theirs is None else f'{theirs:.3f}':>8} {'':>7}")
                if mine is not None or theirs is not None:
                    notes.append(f"{check} only in the {'view' if mine is not None else 'block'}")
                continue
            difference = mine - theirs
            limit = max(args.tolerance * abs(theirs), args.floor)
            cells.append(f"{mine:8.3f} {theirs:8.3f} {difference:+7.3f}")
            if abs(difference) > limit:
                notes.append(f"{check} off by {difference:+.3f} ns, limit {limit:.3f}")
            if not reason and abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check} at {corner}")
            if view["launches"][key] != block["launches"][key]:
                notes.append(f"{check} launched by {view['launches'][key]} in the view, {block['launches'][key]} in the block")
        if reason:
            status = f"not compared: {reason}"
        elif notes:
            problems += 1
            for note in notes:
                failures.append(f"{corner}: {direction} {port} ({clock}): {note}")
            status = "FAIL " + "; ".join(notes)
        else:
            status = "ok"
        lines.append(f"{port:<28} {direction:<6} {clock:<10} {'  '.join(cells)}  {status}")

    header = (f"{'Port':<28} {'Side':<6} {'Clock':<10} "
              f"{'view':>8} {'block':>8} {'diff':>7}  {'view':>8} {'block':>8} {'diff':>7}  Status")
    title = (f"Read-back at the {corner} corner (ns). Inputs give setup then hold required at the clock, "
             f"outputs the latest then earliest arrival after it. Limit {args.tolerance:.0%} or {args.floor} ns.")
    table = [title, header, "-" * len(header)] + lines
    return table, problems, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--view", required=True, help="Liberty view, with {view} for ss, tt or ff")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True, help="SPEF, with {corner} for slow, typical or fast")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--block-lib", action="append", default=[], help="macro Liberty for the block, {view} allowed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--kit-lib", required=True, help="folder of the standard-cell Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--floor", type=float, default=0.01)
    parser.add_argument("--derates", type=int, choices=(0, 1), default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--not-compared", action="append", default=[], metavar="PORT=REASON",
                        help="a port that no Liberty arc can carry, listed with its reason and left out of the limit")
    parser.add_argument("--scale-arc", metavar="PORT=FACTOR",
                        help="read copies of the views with the tables of PORT's arcs scaled by FACTOR")
    args = parser.parse_args()

    failures = Failures()
    reasons = {}
    for entry in args.not_compared:
        port, _, reason = entry.partition("=")
        if not port or not reason.strip():
            sys.exit(f"readback: --not-compared {entry} gives no PORT=REASON")
        reasons[port] = reason.strip()
    args.not_compared = reasons
    scaled_port = None
    if args.scale_arc:
        scaled_port, _, factor = args.scale_arc.partition("=")
        try:
            scale_factor = float(factor)
        except ValueError:
            sys.exit(f"readback: --scale-arc {args.scale_arc} gives no PORT=FACTOR")
    corners = args.corners.split(",")
    for corner in corners:
        if corner not in CORNERS:
            sys.exit(f"readback: unknown corner {corner}")
    os.makedirs(os.path.join(args.out, "logs"), exist_ok=True)

    # Check the inputs
    def per_corner(template, corner):
        return template.format(corner=corner, view=CORNERS[corner])

    files = [args.lef, args.netlist, args.db, args.sdc, args.tech_lef]
    for corner in corners:
        files += [per_corner(args.view, corner), per_corner(args.spef, corner)]
        files += [per_corner(lib, corner) for lib in args.block_lib]
        files.append(os.path.join(args.kit_lib, f"sky130_fd_sc_hd__{KIT_CORNERS[corner]}.lib"))
    missing = sorted({path for path in files if not os.path.isfile(path)})
    for path in missing:
        failures.add(f"missing {path}")
    if missing:
        print(f"READBACK FAIL: {args.level}, {len(missing)} files missing")
        sys.exit(1)

    # Compare the pins
    print(f"Reading the pins of {args.lef}, {args.netlist} and the Liberty views")
    lef = lef_pins(args.lef, args.level, failures)
    netlist, declarations = netlist_ports(args.netlist, args.level, failures)
    signals = {name: pin for name, pin in lef.items() if not pin["supply"]}
    compare_pins("LEF", signals, "netlist", netlist, failures)
    for corner in corners:
        view = per_corner(args.view, corner)
        timing = liberty_pins(view, args.level, failures)
        compare_pins("LEF", lef, os.path.basename(view), timing, failures)
        plain = sorted(name for name, pin in lef.items() if pin["supply"] and name in timing)
        if plain:
            print(f"Note: supply pins {', '.join(plain)} are {timing[plain[0]]['direction']} pins in {view}, not pg_pin groups")
    print(f"LEF: {len(lef)} pins, {len(lef) - len(signals)} of them supplies; netlist: {len(netlist)} ports")
    for port in sorted(args.not_compared):
        if port not in signals:
            failures.add(f"port {port}, listed as not compared, is not a signal pin of {args.lef}")
        else:
            print(f"Not compared: {port}, {args.not_compared[port]}")

    # Check the antenna gate areas
    bare = sorted(name for name, pin in signals.items() if pin["direction"] == "input" and not pin["gate_area"])
    inputs = sum(1 for pin in signals.values() if pin["direction"] == "input")
    if bare:
        shown = ", ".join(bare[:8]) + (f" and {len(bare) - 8} more" if len(bare) > 8 else "")
        failures.add(f"{len(bare)} of {inputs} input pins in {args.lef} have no ANTENNAGATEAREA: {shown}")
    else:
        print(f"Every one of the {inputs} input pins has an ANTENNAGATEAREA")

    # Time the view and the block at each corner
    wrapper = os.path.join(args.out, f"{args.level}_readback.v")
    write_wrapper(wrapper, args.level, declarations)
    summary = []
    worst = (0.0, None)
    for corner in corners:
        report = os.path.join(args.out, f"readback_{corner}.txt")
        if os.path.exists(report):
            os.remove(report)
        view_path = per_corner(args.view, corner)
        if scaled_port:
            copy = os.path.join(args.out, f"scaled_{os.path.basename(view_path)}")
            scale_arcs(view_path, copy, args.level, scaled_port, scale_factor, failures)
            view_path = copy
        environment = {
            "READBACK_LEVEL": args.level,
            "READBACK_DERATES": str(args.derates),
            "READBACK_SDC": args.sdc,
            "READBACK_TECH_LEF": args.tech_lef,
            "READBACK_LEF": args.lef,
            "READBACK_VIEW": view_path,
            "READBACK_WRAPPER": wrapper,
            "READBACK_KIT_LIB": args.kit_lib,
            "READBACK_BLOCK_LIBS": " ".join(per_corner(lib, corner) for lib in args.block_lib),
            "READBACK_DB": args.db,
            "READBACK_SPEF": per_corner(args.spef, corner),
        }
        view = run_session("view", corner, args, environment, args.out, failures)
        block = run_session("block", corner, args, environment, args.out, failures)
        if view is None or block is None:
            continue
        table, problems, corner_worst = compare(corner, view, block, args, failures)
        if abs(corner_worst[0]) > abs(worst[0]):
            worst = corner_worst
        with open(report, "w") as out:
            out.write("\n".join(table) + "\n")
        print("\n".join(table))
        print(f"Wrote {report}, {problems} rows out of limit\n")
        summary.append(f"{corner} {problems}")

    if worst[1]:
        print(f"Largest difference {worst[0]:+.3f} ns, {worst[1]}")
    left_out = f"; not compared, carried by no Liberty arc: {', '.join(sorted(args.not_compared))}" if args.not_compared else ""
    if failures:
        print(f"READBACK FAIL: {args.level}, {len(failures)} findings, rows out of limit by corner: "
              f"{', '.join(summary) or 'none timed'}{left_out}")
        sys.exit(1)
    print(f"READBACK PASS: {args.level}, {len(corners)} corners, every compared port within "
          f"{args.tolerance:.0%} or {args.floor} ns{left_out}")


if __name__ == "__main__":
    main()
