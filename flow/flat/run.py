#!/usr/bin/env python3
"""Flat timing and skew sessions"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
CORNER_TAGS = {"slow": "ss", "fast": "ff"}
MODES = ("func", "shift")
PERIOD = {"func": 12.5, "shift": 50.0}
WARNING = re.compile(r"^\s*(Warning|Error)\b")
INFINITE = float("inf")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("timing", "skew"))
    parser.add_argument("--level", choices=("separator", "engine"), default="separator")
    parser.add_argument("--trial", action="store_true", help="top without parasitics, clocks ideal at the top")
    parser.add_argument("--compare", type=int, default=1, help="also time the top on the engine's Liberty views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--skew-limit", type=float, default=0.7)
    parser.add_argument("--sta", default="sta")
    for name in ("slow-lib", "fast-lib", "sram-lib", "top-netlist", "top-slow-spef", "top-fast-spef",
                 "engine-netlist", "engine-slow-spef", "engine-fast-spef", "engine-slow-view",
                 "engine-fast-view", "sdc"):
        parser.add_argument(f"--{name}", default="")
    return parser.parse_args()


# Sessions
class Session:
    def __init__(self, check, corner, mode, view=False):
        self.check = check
        self.corner = corner
        self.mode = mode
        self.view = view
        self.name = f"{'view' if view else check}_{corner}" + ("" if check == "skew" else f"_{mode}")
        self.side = "max" if corner == "slow" else "min"
        self.judged = "setup" if corner == "slow" else "hold"
        self.seconds = 0.0
        self.status = "not run"
        self.facts = []
        self.problems = []

    def inputs(self, args):
        found = {"FLAT_CELL_LIB": getattr(args, f"{self.corner}_lib"), "FLAT_SDC": args.sdc}
        if args.level == "separator":
            found["FLAT_SRAM_LIB"] = args.sram_lib
            found["FLAT_TOP_NETLIST"] = args.top_netlist
            if not args.trial:
                found["FLAT_TOP_SPEF"] = getattr(args, f"top_{self.corner}_spef")
        if self.view:
            found["FLAT_ENGINE_VIEW"] = getattr(args, f"engine_{self.corner}_view")
        else:
            found["FLAT_ENGINE_NETLIST"] = args.engine_netlist
            found["FLAT_ENGINE_SPEF"] = getattr(args, f"engine_{self.corner}_spef")
        return found

    def run(self, args):
        folder = os.path.join(args.out, self.name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            os.remove(os.path.join(folder, stale))
        environment = dict(os.environ, FLAT_LEVEL=args.level, FLAT_CORNER=self.corner, FLAT_MODE=self.mode,
                           FLAT_TRIAL="1" if args.trial else "0", FLAT_OUT=folder)
        for name in ("FLAT_ENGINE_VIEW", "FLAT_TOP_SPEF", "FLAT_SRAM_LIB", "FLAT_TOP_NETLIST",
                     "FLAT_ENGINE_NETLIST", "FLAT_ENGINE_SPEF"):
            environment[name] = ""
        environment.update(self.inputs(args))
        command = [args.sta, "-no_init", "-no_splash", "-exit", os.path.join(HERE, f"{self.check}.tcl")]
        print(f"Starting {self.name}", flush=True)
        start = time.time()
        with open(os.path.join(folder, "session.log"), "w") as log:
            try:
                result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
                self.status = f"exit {result.returncode}" if result.returncode else ""
            except subprocess.TimeoutExpired:
                self.status = f"timed out after {args.timeout} s"
            except OSError as error:
                self.status = f"could not start {args.sta}: {error}"
        self.seconds = time.time() - start
        print(f"Finished {self.name} in {self.seconds:.0f} s{', ' + self.status if self.status else ''}", flush=True)

        path = os.path.join(folder, "facts.tsv")
        if os.path.exists(path):
            with open(path) as stream:
                self.facts = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
        with open(os.path.join(folder, "session.log"), errors="replace") as stream:
            self.problems = [line.strip() for line in stream if WARNING.match(line)]
        if not self.status and ["done", self.check] not in self.facts:
            self.status = "did not finish"

    def find(self, key):
        return [fact[1:] for fact in self.facts if fact[0] == key]


def plan_sessions(args):
    if args.check == "skew":
        return [Session("skew", corner, "func") for corner in CORNERS]
    found = [Session("timing", corner, mode) for corner in CORNERS for mode in MODES]
    if args.level == "separator" and args.compare and not args.trial:
        found += [Session("timing", corner, mode, view=True) for corner in CORNERS for mode in MODES]
    return found


def number(text):
    return INFINITE if text == "INF" else float(text)


def signed(value):
    return "n/a" if value is None or value == INFINITE else f"{value:+.3f}"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# Checks common to both reports
def common_lines(args, sessions, failures):
    lines = [f"Sessions ({args.jobs} at a time, one thread each)"]
    for session in sessions:
        lines.append(f"  {session.name:<18} {session.seconds:6.0f} s  {session.status or 'ok'}")
        if session.status:
            failures.append(f"{session.name} {session.status}")
    lines.append("")
    lines.append("Parasitic annotation (drivers: loaded and unannotated, partly annotated, without load)")
    listed = []
    for session in sessions:
        for loaded, partial, floating in session.find("annotation"):
            lines.append(f"  {session.name:<18} {int(loaded):6d} {int(partial):6d} {int(floating):6d}")
            if (int(loaded) or int(partial)) and not args.trial:
                failures.append(f"{session.name} leaves {loaded} loaded drivers unannotated and {partial} partly annotated")
        for kind in ("unannotated", "partial"):
            for (name,) in session.find(kind)[:3]:
                if len(listed) < 6:
                    listed.append(f"    {session.name}, {kind}: {name}")
    lines.extend(listed)
    lines.append("")
    return lines


def problem_lines(sessions, failures):
    problems = [f"  {session.name}: {line}" for session in sessions for line in session.problems]
    lines = [f"Warnings and errors in the session logs: {len(problems)}"] + problems[:20]
    if problems:
        failures.append(f"{len(problems)} warnings or errors in the session logs")
    return lines


# Boundary paths
def crossing(check, engine, direction):
    """Pin and arrival where a reported path enters or leaves the engine"""
    points = check.get("source_path", [])
    if engine == "engine":
        point = points[0] if direction == "in" else points[-1]
        return point["arrival"]
    inside = [index for index, point in enumerate(points) if point["pin"].startswith(f"{engine}/")]
    if not inside:
        return None
    return points[inside[0] if direction == "in" else inside[-1]]["arrival"]


def top_share(args, session, engine, direction, slack, engine_clock):
    """Time that the top takes on a core_clk path, against the engine's 60% budget"""
    path = os.path.join(args.out, session.name, f"boundary_{engine}_{direction}_max.json")
    with open(path) as stream:
        checks = json.load(stream).get("checks", [])
    arrival = crossing(checks[0], engine, direction) if checks else None
    if arrival is None:
        return None
    if direction == "in":
        return arrival * 1e9 - engine_clock
    return PERIOD[session.mode] + engine_clock - arrival * 1e9 - slack


# Timing report
def timing_report(args, sessions):
    failures = []
    lines = common_lines(args, sessions, failures)
    flat = [session for session in sessions if not session.view]
    views = [session for session in sessions if session.view]

    lines.append("Setup and hold at ss_100C_1v60 with max RC and at ff_n40C_1v95 with min RC")
    lines.append(f"{'Mode':<6} {'Check':<6} {'Corner':<13} {'WNS ns':>8} {'TNS ns':>9}  Worst path")
    judged = {}
    information = []
    for session in flat:
        slacks = {side: (float(wns), float(tns)) for side, wns, tns in session.find("slack")}
        worst = {side: (start, end) for side, slack, start, end in session.find("worst")}
        corner = CORNERS[session.corner]
        for side, check in (("max", "setup"), ("min", "hold")):
            if side not in slacks:
                failures.append(f"{session.name} gave no {check} slack")
                continue
            wns, tns = slacks[side]
            judged[(session.mode, check, session.corner)] = wns
            start, end = worst.get(side, ("", ""))
            lines.append(f"{session.mode:<6} {check:<6} {corner:<13} {wns:+8.3f} {tns:9.3f}  {start} -> {end}")
            if wns < 0:
                failures.append(f"{session.mode} {check} WNS {wns:+.3f} ns at {corner}")
        means = ", ".join(f"{group} {float(mean):.3f} ({count})" for clock, group, count, mean
                          in session.find("clock_mean") if clock == "core_clk")
        if means:
            information.append(f"{session.mode} {CORNERS[session.corner]}: mean core_clk arrival in ns (registers): {means}")
        for clock, pin, arrival in session.find("reference_arrival"):
            information.append(f"{session.mode} {CORNERS[session.corner]}: at_mean_arrival chose {pin} "
                               f"for {clock}, at {float(arrival):.3f} ns")
        for (size,) in session.find("check_setup"):
            if size != "0":
                with open(os.path.join(args.out, session.name, "check_setup.txt")) as stream:
                    finding = stream.readline().strip()
                if not any(finding in line for line in information):
                    information.append(f"check_setup: {finding}")
    for mode in MODES:
        for check in ("setup", "hold"):
            for corner in CORNERS:
                if (mode, check, corner) not in judged:
                    failures.append(f"no {mode} {check} figure at {CORNERS[corner]}")
    lines.append("")

    lines.append("Worst path across each engine boundary (more in each session's boundary.txt)")
    for session in flat:
        engine_clock = {group: float(mean) for clock, group, count, mean in session.find("clock_mean")
                        if clock == "core_clk"}
        for engine, direction, side, rank, *rest in session.find("boundary"):
            if side != session.side or rank != "1":
                if rank == "0" and side == session.side:
                    lines.append(f"  {session.mode:<5} {session.judged:<5} {engine:<9} {direction:<3} no path")
                continue
            slack, launch, capture, start, end = number(rest[0]), *rest[1:]
            share = ""
            if session.side == "max" and launch == capture == "core_clk" and engine in engine_clock:
                value = top_share(args, session, engine, direction, slack, engine_clock[engine])
                if value is not None:
                    share = f"  top share {value:.2f} of {0.6 * PERIOD[session.mode]:.2f} ns"
            lines.append(f"  {session.mode:<5} {session.judged:<5} {engine:<9} {direction:<3} {slack:+7.3f}  "
                         f"{launch}->{capture}  {start} -> {end}{share}")
    lines.append("")

    if views:
        lines.extend(compare_views(args, flat, views, failures))
        lines.append("")
    elif args.level == "separator":
        lines.append("Not compared with the engine's Liberty views" + (" in a trial" if args.trial else ""))
        lines.append("")

    lines.append("For information")
    lines.extend(f"  {line}" for line in information)
    lines.append("")
    lines.extend(problem_lines(sessions, failures))
    figures = ", ".join(f"{mode} {check} {CORNER_TAGS[corner]} {judged[(mode, check, corner)]:+.3f} ns"
                        for mode in MODES for check in ("setup", "hold") for corner in CORNERS
                        if (mode, check, corner) in judged)
    return lines, failures, figures


def compare_views(args, flat, views, failures):
    lines = ["Flat against the top on the engine's Liberty views (ns)"]
    lines.append(f"{'Mode':<6} {'Check':<6} {'Flat WNS':>9} {'View WNS':>9} {'Flat TNS':>9} {'View TNS':>9}")
    for session in flat:
        match = [view for view in views if (view.corner, view.mode) == (session.corner, session.mode)]
        figures = []
        for source in [session] + match:
            figures.append({side: (float(wns), float(tns)) for side, wns, tns in source.find("slack")}.get(session.side))
        if len(figures) == 2 and None not in figures:
            (flat_wns, flat_tns), (view_wns, view_tns) = figures
            lines.append(f"{session.mode:<6} {session.judged:<6} {flat_wns:+9.3f} {view_wns:+9.3f} {flat_tns:9.3f} {view_tns:9.3f}")

    table = {}
    for session in flat + views:
        for engine, pin, direction, setup, hold in session.find("port"):
            value = number(setup if session.side == "max" else hold)
            table.setdefault((session.mode, session.judged, pin), {})["view" if session.view else "flat"] = value
    rows = []
    unmatched = set()
    for (mode, check, pin), values in sorted(table.items()):
        if "flat" not in values or "view" not in values:
            if INFINITE not in values.values():
                failures.append(f"port {pin} is timed in the {' '.join(values)} sessions only")
            unmatched.add(pin)
            continue
        difference = None if INFINITE in values.values() else values["flat"] - values["view"]
        if values["flat"] < INFINITE or values["view"] < INFINITE:
            rows.append((mode, check, pin, values["flat"], values["view"], difference))
    path = os.path.join(args.out, "ports.txt")
    with open(path, "w") as stream:
        stream.write(f"{'Mode':<6} {'Check':<6} {'Port':<40} {'Flat':>8} {'View':>8} {'Flat-view':>9}\n")
        for mode, check, pin, flat_value, view_value, difference in rows:
            stream.write(f"{mode:<6} {check:<6} {pin:<40} {signed(flat_value):>8} {signed(view_value):>8} "
                         f"{signed(difference):>9}\n")
    lines.append(f"Worst slack through each engine port, {len(rows)} port checks, all in {path}")
    if unmatched:
        lines.append(f"  not in both readings and untimed: {', '.join(sorted(unmatched))}")
    for mode in MODES:
        for check in ("setup", "hold"):
            subset = [row for row in rows if row[:2] == (mode, check)]
            if not subset:
                continue
            worst = min(subset, key=lambda row: row[3])
            line = f"  {mode:<5} {check:<5} worst flat {signed(worst[3])} at {worst[2]} (view {signed(worst[4])})"
            known = [row for row in subset if row[5] is not None]
            if known:
                low = min(known, key=lambda row: row[5])
                high = max(known, key=lambda row: row[5])
                line += f", flat-view {low[5]:+.3f} to {high[5]:+.3f}"
            lines.append(line)
            one_sided = [row for row in subset if row[5] is None]
            if one_sided:
                lines.append(f"  {mode:<5} {check:<5} {len(one_sided)} ports timed in one reading only, "
                             f"for example {one_sided[0][2]}")
    return lines


# Skew report
def skew_report(args, sessions):
    failures = []
    lines = common_lines(args, sessions, failures)
    lines.append("Arrival of the rising edge at each sink, propagated, derates lifted (ns)")
    lines.append(f"{'Corner':<13} {'Clock':<9} {'Region':<10} {'Sinks':>6} {'Earliest':>9} {'Latest':>8} {'Spread':>7}")
    extremes = []
    derated = []
    figures = []
    expected = ["engine"] if args.level == "engine" else ["top", "u_engine0", "u_engine1", "sram"]
    for session in sessions:
        corner = CORNERS[session.corner]
        for region, pin in session.find("unclocked"):
            failures.append(f"{session.name}: sink {pin} has no clock")
        sinks = {}
        for clock, region, pin, nominal_late, nominal_early, early, late in session.find("sink"):
            sinks.setdefault(clock, []).append((region, pin, float(nominal_early), float(nominal_late),
                                                float(early), float(late)))
        if session.status:
            continue
        for clock in ("core_clk", "ahb_hclk") if args.level == "separator" else ("core_clk",):
            found = sinks.get(clock, [])
            if not found:
                failures.append(f"{session.name}: no {clock} sink")
                continue
            regions = [region for region in expected if any(sink[0] == region for sink in found)]
            if clock == "core_clk":
                failures.extend(f"{session.name}: no core_clk sink in {region}" for region in expected
                                if region not in regions)
            for region in regions + (["all"] if len(regions) > 1 else []):
                subset = [sink for sink in found if region in ("all", sink[0])]
                earliest = min(subset, key=lambda sink: sink[2])
                latest = max(subset, key=lambda sink: sink[3])
                spread = latest[3] - earliest[2]
                lines.append(f"{corner:<13} {clock:<9} {region:<10} {len(subset):6d} "
                             f"{earliest[2]:9.3f} {latest[3]:8.3f} {spread:7.3f}")
            earliest = min(found, key=lambda sink: sink[2])
            latest = max(found, key=lambda sink: sink[3])
            spread = latest[3] - earliest[2]
            extremes.append(f"  {corner} {clock}: earliest {earliest[1]} ({earliest[0]}) {earliest[2]:.3f} ns, "
                            f"latest {latest[1]} ({latest[0]}) {latest[3]:.3f} ns")
            low = min(sink[4] for sink in found)
            high = max(sink[5] for sink in found)
            derated.append(f"  {corner} {clock}: {low:.3f} to {high:.3f} ns, spread {high - low:.3f} ns")
            if clock == "core_clk":
                figures.append(f"{corner} spread {spread:.3f} ns, insertion {latest[3]:.3f} ns")
                if spread > args.skew_limit:
                    failures.append(f"core_clk spread {spread:.3f} ns over {args.skew_limit} ns at {corner}")
    lines.append("")
    lines.append("Extremes")
    lines.extend(extremes)
    lines.append("")
    lines.append("With the SDC's derates, earliest early to latest late arrival (for information)")
    lines.extend(derated)
    lines.append("")
    lines.extend(problem_lines(sessions, failures))
    return lines, failures, "; ".join(figures)


def main():
    args = parse_arguments()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, f"{args.check}.txt")
    sessions = plan_sessions(args)
    design = "engine alone" if args.level == "engine" else "separator with u_engine0 and u_engine1 flat"
    header = [f"Flat {args.check} of the {design}" + (" (trial: no top parasitics, clocks ideal at the top)"
                                                     if args.trial else ""), ""]

    needed = []
    for session in sessions:
        needed += [path for path in session.inputs(args).values() if path not in needed]
    missing = [path or "(not given)" for path in needed if not path or not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"Missing input {path}")
        verdict = f"FAIL flat {args.check}: missing input {', '.join(missing)}"
        with open(report_path, "w") as stream:
            stream.write("\n".join(header + ["Missing inputs"] + [f"  {path}" for path in missing] + ["", verdict]) + "\n")
        print(verdict)
        return 1
    header.append("Inputs")
    for path in needed:
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        header.append(f"  {path}  sha256 {digest(path)}  {stamp}")
    header.append("")

    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(lambda session: session.run(args), sessions))
    if args.check == "timing":
        lines, failures, figures = timing_report(args, sessions)
    else:
        lines, failures, figures = skew_report(args, sessions)
    if args.trial:
        failures.append("trial without the top's parasitics")
    lines.append("")
    lines.append(f"Run time {time.time() - started:.0f} s")
    if failures:
        lines.append("Failures")
        lines.extend(f"  {failure}" for failure in failures)
    verdict = f"{'FAIL' if failures else 'PASS'} flat {args.check}: {figures or 'no figures'}"
    if args.check == "skew":
        verdict += f" (limit {args.skew_limit} ns)"
    with open(report_path, "w") as stream:
        stream.write("\n".join(header + lines + ["", verdict]) + "\n")
    print(f"Report in {report_path}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
