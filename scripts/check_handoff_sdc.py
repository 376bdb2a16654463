#!/usr/bin/env python3
"""Hand-off constraints against the originals"""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = ROOT / "flow" / "sdc_slack.tcl"
LIMIT_PS = 1.0
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "group_path", "list", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_resistance",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}


class Report:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def item(self, ok, name, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line, flush=True)
        self.lines.append(line)
        self.failed += 0 if ok else 1


def commands(text):
    # Join continued lines, then take the first word of each command, of
    # each bracketed command outside braces, and each variable there
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        yield number, line.split()[0]
        depth = 0
        for position, char in enumerate(line):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "[" and depth == 0:
                yield number, (line[position + 1:].split() or [""])[0].rstrip("]")
            elif char == "$" and depth == 0:
                yield number, "a variable"


def check_text(mode, path, report):
    try:
        text = path.read_text()
    except OSError as error:
        report.item(False, f"{mode} text", f"cannot read {path}: {error}")
        return
    others = {}
    for number, word in commands(text):
        if word not in SDC_COMMANDS:
            others.setdefault(word, number)
    found = [f"{word} (line {number})" for word, number in others.items()]
    if not any(word == "set_input_delay" for _, word in commands(text)):
        found.append("no set_input_delay")
    report.item(not found, f"{mode} text",
                f"{path.name} holds SDC commands alone" if not found
                else f"{path.name} holds {', '.join(found)}")


def slack(tool, label, corner, sdc, out, environment):
    result_file = out / f"{label}.{corner}.slack"
    log = out / f"{label}.{corner}.log"
    env = dict(environment, CORNER=corner, CHECK_SDC=str(sdc), SLACK_OUT=str(result_file))
    print(f"sdc check: timing {sdc} at the {corner} corner", flush=True)
    try:
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(tool) + [str(SESSION)], env=env, cwd=ROOT, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"session did not run: {error}"
    if status != 0 or not result_file.is_file():
        return None, f"session ended with exit {status} and no result, see {log}"
    # worst slack, then a count and the slack of each pair of ports joined by
    # a path, for setup and for hold; any other line is a fault
    figures = {}
    counts = {}
    pairs = {"setup": {}, "hold": {}}
    try:
        for line in result_file.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("setup", "hold") and words[0] not in figures:
                figures[words[0]] = float(words[1])
            elif len(words) == 3 and words[0] == "port_paths" and words[1] in pairs and words[1] not in counts:
                counts[words[1]] = int(words[2])
            elif len(words) == 4 and words[0] in ("port_setup", "port_hold"):
                check = words[0][len("port_"):]
                if (words[1], words[2]) in pairs[check]:
                    raise ValueError(f"{words[1]} to {words[2]} twice")
                pairs[check][(words[1], words[2])] = float(words[3])
            else:
                raise ValueError(f"line '{line}'")
    except ValueError as error:
        return None, f"unreadable {result_file}: {error}"
    if set(figures) != {"setup", "hold"} or set(counts) != set(pairs):
        return None, f"unreadable {result_file}: a figure is missing"
    for check, count in counts.items():
        if count != len(pairs[check]):
            return None, f"unreadable {result_file}: {count} {check} port pairs named, {len(pairs[check])} listed"
    figures["pairs"] = pairs
    return figures, ""


def compare_port_paths(name, corner, before, after, report):
    # Each path from an input port to an output port times alike under both
    # forms, pair by pair, whether or not it is the worst path
    problems = []
    worst = 0.0
    for check in ("setup", "hold"):
        original = before["pairs"][check]
        plain = after["pairs"][check]
        for pair in sorted(set(original) ^ set(plain)):
            problems.append(f"{check} path {pair[0]} to {pair[1]} under one form only")
        for pair in sorted(set(original) & set(plain)):
            gap = abs(plain[pair] - original[pair])
            worst = max(worst, gap)
            if gap > LIMIT_PS:
                problems.append(f"{check} {pair[0]} to {pair[1]}: {original[pair]:.2f} and {plain[pair]:.2f} ps")
    count = len(before["pairs"]["setup"]) + len(before["pairs"]["hold"])
    if problems:
        detail = "; ".join(problems) + f" (original and plain; at most {LIMIT_PS:g} apart)"
    elif count:
        detail = (f"{len(before['pairs']['setup'])} setup and {len(before['pairs']['hold'])} hold pairs of ports, "
                  f"each apart by at most {worst:.3f} ps (at most {LIMIT_PS:g})")
    else:
        detail = "no path joins an input port to an output port under either form"
    report.item(not problems, f"{name} {corner} port to port", detail)


def main():
    parser = argparse.ArgumentParser(description="Check that plain hand-off SDCs time like the original ones.")
    parser.add_argument("--tool", required=True, help="command line of the timing tool, which takes a script last")
    parser.add_argument("--db", required=True, type=pathlib.Path)
    parser.add_argument("--spef", required=True, type=pathlib.Path)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "ORIGINAL", "PLAIN"),
                        help="a mode, its constraints and its plain constraints, with {corner} for the corner's name")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    summary = args.out / "sdc_check.txt"
    summary.unlink(missing_ok=True)
    environment = dict(os.environ, DB_IN=str(args.db.absolute()), SPEF_IN=str(args.spef.absolute()))
    report = Report()

    # a plain file for each mode and corner
    for name, _, plain in args.mode:
        if "{corner}" not in plain:
            parser.error(f"the plain constraints of {name} name no {{corner}}")

    # plain SDC commands only
    for name, _, plain in args.mode:
        for corner in args.corners:
            check_text(f"{name} {corner}", pathlib.Path(plain.replace("{corner}", corner)), report)

    # same worst slack, and the same slack on each path between ports, in
    # each mode at each corner
    for name, original, plain in args.mode:
        original = pathlib.Path(original).absolute()
        for corner in args.corners:
            corner_plain = pathlib.Path(plain.replace("{corner}", corner)).absolute()
            before, problem = slack(args.tool, f"{name}.original", corner, original, args.out, environment)
            if before is None:
                report.item(False, f"{name} {corner}", f"original: {problem}")
                continue
            after, problem = slack(args.tool, f"{name}.plain", corner, corner_plain, args.out, environment)
            if after is None:
                report.item(False, f"{name} {corner}", f"plain: {problem}")
                continue
            worst = max(abs(after[side] - before[side]) for side in ("setup", "hold"))
            report.item(worst <= LIMIT_PS, f"{name} {corner}",
                        f"{corner_plain.name}: setup {before['setup']:.2f} and {after['setup']:.2f} ps, "
                        f"hold {before['hold']:.2f} and {after['hold']:.2f} ps "
                        f"(original and plain; apart by {worst:.3f}, at most {LIMIT_PS:g})")
            compare_port_paths(name, corner, before, after, report)

    verdict = "FAIL" if report.failed else "PASS"
    report.lines.append(f"sdc check: {verdict}, {report.failed} failed")
    summary.write_text("\n".join(report.lines) + "\n")
    print(report.lines[-1], flush=True)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
