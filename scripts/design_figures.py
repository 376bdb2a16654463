#!/usr/bin/env python3
"""Design figures of a routed level"""

import argparse
import gzip
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGNS = {"lane": "cdd_lane", "top": "cdd_top"}
FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBERTY_GROUPS = ("AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
                  "SIMPLE_{}_TT_nldm_211120.lib.gz", "SEQ_{}_TT_nldm_220123.lib")
SLVT_LIMIT = 0.25
CORNERS = ("slow", "fast")

# Clock session of one level and corner, whose arrival window leaves out memories and blocks
CLOCK_SESSION = r"""
source $::env(ROOT)/flow/asap7.tcl
set corner $::env(CORNER)
set masters $::env(MASTERS)
if {[info commands read_lef] ne ""} {
  read_lef $kit(tech_lef)
  foreach lef [concat $kit(cell_lefs) $::env(LEFS)] {
    read_lef $lef
  }
}
foreach lib [concat [kit_liberty $corner] $::env(LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -setup -include_internal_latency -digits 2
report_clock_skew -hold -include_internal_latency -digits 2
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] in $masters} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late]} {
    puts [format "arrival %s %.2f %.2f %d" $name [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $late]]
  }
}
puts "session complete"
"""


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        self.failed += 0 if ok else 1


# Settings and views

def read_settings(path, array):
    text = path.read_text()
    settings = {}
    for match in re.finditer(r"^set %s\((\w+)\)\s+(\{[^}]*\}|\S+)" % array, text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"missing {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return masters


def read_flavors(folder):
    flavors = {}
    for flavor, suffix in FLAVORS.items():
        for group in LIBERTY_GROUPS:
            path = folder / f"asap7sc7p5t_{group.format(flavor)}"
            try:
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as stream:
                    names = re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", stream.read(), re.M)
            except OSError as error:
                raise Unreadable(f"cannot read {path}: {error}")
            if not names:
                raise Unreadable(f"no cells in {path}")
            for name in names:
                flavors[name] = suffix
    return flavors


def read_def(path):
    scale = die = None
    components = {}
    section = None
    statement = ""
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                statement += line
                if ";" not in line:
                    continue
                match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?",
                                  statement, re.S)
                statement = ""
                if not match:
                    raise Unreadable(f"unreadable component in {path}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if x is None:
                    raise Unreadable(f"{name} is not placed in {path}")
                components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    if scale is None or die is None or not components:
        raise Unreadable(f"no UNITS, DIEAREA or COMPONENTS in {path}")
    return tuple(value / scale for value in die), components


# Figures

def placed_areas(components, lef, blocks):
    cell_area = macro_area = block_area = 0.0
    outlines = {}
    for name, (master, x, y, orient) in components.items():
        if master not in lef or "size" not in lef[master]:
            raise Unreadable(f"no LEF size for {master}")
        width, height = lef[master]["size"]
        kind = lef[master].get("class", "")
        if kind.startswith("BLOCK"):
            if master in blocks:
                block_area += width * height
                outlines[name] = (x, y, x + width, y + height, orient)
            else:
                macro_area += width * height
            continue
        if kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        cell_area += width * height
    if cell_area == 0:
        raise Unreadable("no logic cells")
    return cell_area, macro_area, block_area, outlines


def read_netlist(path):
    masters = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) != "module":
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not masters:
        raise Unreadable(f"no instances in {path}")
    return masters


def threshold_mix(netlist, lef, flavors):
    counts = dict.fromkeys(FLAVORS.values(), 0)
    areas = dict.fromkeys(FLAVORS.values(), 0.0)
    blocks = {}
    for master, number in read_netlist(netlist).items():
        if master not in lef or "size" not in lef[master]:
            raise Unreadable(f"no LEF size for {master} in {netlist}")
        kind = lef[master].get("class", "")
        if kind.startswith("BLOCK"):
            blocks[master] = number
            continue
        if kind == "CORE SPACER":
            continue
        if master not in flavors:
            raise Unreadable(f"{master} is in no Liberty file")
        suffix = master.rsplit("_", 1)[-1]
        if suffix != flavors[master]:
            raise Unreadable(f"{master} is named _{suffix} but stands in the {flavors[master]} Liberty files")
        width, height = lef[master]["size"]
        counts[suffix] += number
        areas[suffix] += number * width * height
    if sum(counts.values()) == 0:
        raise Unreadable(f"no logic cells in {netlist}")
    return counts, areas, blocks


def threshold_report(title, counts, areas, report):
    total = sum(counts.values())
    area = sum(areas.values())
    print(f"threshold mix of {title}")
    print(f"  {'Vt':<6}{'cells':>8}{'share':>8}{'area um2':>11}{'share':>8}")
    for flavor, suffix in FLAVORS.items():
        print(f"  {flavor:<6}{counts[suffix]:>8}{100 * counts[suffix] / total:>7.1f}%"
              f"{areas[suffix]:>11.1f}{100 * areas[suffix] / area:>7.1f}%")
    print(f"  {'all':<6}{total:>8}{100.0:>7.1f}%{area:>11.1f}{100.0:>7.1f}%", flush=True)
    share = counts["SL"] / total
    report.item(share <= SLVT_LIMIT, f"threshold mix of {title}",
                f"{counts['SL']} SLVT of {total} cells ({100 * share:.1f}%, at most {100 * SLVT_LIMIT:.0f}%)")


def threshold_mixes(design, netlist, lef, flavors, hardened, finals, report):
    counts, areas, blocks = threshold_mix(netlist, lef, flavors)
    threshold_report(f"{design} from {netlist}", counts, areas, report)
    blocks = {block: copies for block, copies in blocks.items() if block in hardened}
    if not blocks:
        return

    # whole block: the top's own cells and those of each lane it places
    for block, copies in sorted(blocks.items()):
        block_netlist = finals[block] / f"{block}.v"
        block_counts, block_areas, _ = threshold_mix(block_netlist, lef, flavors)
        for suffix in counts:
            counts[suffix] += copies * block_counts[suffix]
            areas[suffix] += copies * block_areas[suffix]
    threshold_report(f"{design} with {', '.join(f'{copies} x {block}' for block, copies in sorted(blocks.items()))}",
                     counts, areas, report)


def utilization(level, die, settings, areas, report):
    cell_area, macro_area, block_area, _ = areas
    margin = float(settings["core_margin"][0])
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    share = (cell_area + macro_area) / (core - block_area)
    start = float(settings["utilization"][0])
    where = "core less the lane outlines" if level == "top" else "core"
    report.item(0 < share < 1, "utilization",
                f"{100 * share:.1f}% of the {where} ({core - block_area:.0f} um2): cells {cell_area:.0f} um2, "
                f"macros {macro_area:.0f} um2; placement started at {100 * start:.0f}%")


def channels(die, settings, outlines, report):
    limit = float(settings["channel"][0])
    middle = (die[0] + die[2]) / 2
    for side in ("west", "east"):
        lanes = sorted((box for box in outlines.values() if ((box[0] + box[2]) / 2 < middle) == (side == "west")),
                       key=lambda box: box[1])
        if len(lanes) != 2:
            raise Unreadable(f"{len(lanes)} lanes on the {side} side")
        south, north = lanes
        gap = north[1] - south[3]
        report.item(0 < gap <= limit + 1e-6, f"{side} channel", f"{gap:.3f} um between the lanes (at most {limit:g})")


# Clock

def clock_session(level, corner, tool, settings, folder, places):
    design = DESIGNS[level]
    final = places.finals[design]
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    masters = settings["macro_masters"]
    lefs = [kit / "lef" / f"{master}.lef" for master in masters]
    libs = [kit / "lib" / "NLDM" / f"{master}.lib" for master in masters]
    views = places.lane_views
    for block in settings.get("blocks", []):
        lefs.append(views / f"{block}.lef")
        libs.append(views / f"{block}_{corner}.lib")
    inputs = [final / f"{design}.v", final / f"{design}.spef", ROOT / "constraints" / f"{design}.func.sdc"]
    for path in lefs + libs + inputs:
        if not path.is_file():
            raise Unreadable(f"missing {path}")

    script = folder / "clock_session.tcl"
    script.write_text(CLOCK_SESSION.lstrip())
    log = folder / f"clock_{level}_{corner}.log"
    environment = dict(os.environ, ROOT=str(ROOT), CORNER=corner, DESIGN=design,
                       MASTERS=" ".join(masters + settings.get("blocks", [])),
                       LEFS=" ".join(map(str, lefs)), LIBS=" ".join(map(str, libs)),
                       NETLIST=str(inputs[0]), SPEF=str(inputs[1]), SDC=str(inputs[2]))
    print(f"design figures: {design} clock session at the {corner} corner", flush=True)
    try:
        result = subprocess.run(shlex.split(tool) + [str(script)], env=environment, cwd=ROOT,
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"clock session did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "session complete" not in result.stdout:
        raise Unreadable(f"clock session failed with exit {result.returncode}, see {log}")
    return parse_clock(result.stdout, log)


def parse_clock(text, source):
    skews, arrivals = {}, {}
    clock = None
    for line in text.splitlines():
        head = re.match(r"^Clock (\S+)", line)
        if head:
            clock = head.group(1)
        skew = re.match(r"^\s*(-?[0-9.]+) (setup|hold) skew", line)
        if skew and clock:
            skews[(clock, skew.group(2))] = float(skew.group(1))
        arrival = re.match(r"^arrival (\S+) (-?[0-9.]+) (-?[0-9.]+) (\d+)$", line)
        if arrival:
            arrivals[arrival.group(1)] = (float(arrival.group(2)), float(arrival.group(3)), int(arrival.group(4)))
    if not arrivals or not skews:
        raise Unreadable(f"no clock arrival or skew in {source}")
    return skews, arrivals


def read_flat_clock(path, design_files):
    if not path.is_file():
        raise Unreadable(f"missing {path}; run make flat-timing first")
    if any(path.stat().st_mtime < other.stat().st_mtime for other in design_files):
        raise Unreadable(f"{path} is older than the final netlists or parasitics; run make flat-timing again")
    skews, arrivals = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            if words[0] == "skew":
                skews[(words[1], words[2])] = float(words[3])
            elif words[0] == "arrival":
                arrivals[(words[1], words[2])] = (float(words[3]), float(words[4]), int(words[5]))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"unreadable line in {path}: {line}")
    if not arrivals or not skews:
        raise Unreadable(f"no clock figures in {path}")
    return skews, arrivals


def clock_report(level, tool, settings, folder, places, report):
    for corner in CORNERS:
        skews, arrivals = clock_session(level, corner, tool, settings, folder, places)
        for clock, (early, late, count) in sorted(arrivals.items()):
            measured = (clock, "setup") in skews and (clock, "hold") in skews
            report.item(measured, f"clock {clock} at the {corner} corner",
                        f"setup skew {skews.get((clock, 'setup'), float('nan')):.1f} ps, "
                        f"hold skew {skews.get((clock, 'hold'), float('nan')):.1f} ps, "
                        f"insertion {early:.1f} to {late:.1f} ps at {count} registers")
    if level == "lane":
        return

    # compare each lane copy in the flat session with the lane alone
    lane_settings = read_settings(ROOT / "flow" / "lane" / "settings.tcl", "pnr")
    design_files = [places.finals[design] / f"{design}.{kind}"
                    for design in DESIGNS.values() for kind in ("v", "spef")]
    for corner in CORNERS:
        _, lane = clock_session("lane", corner, tool, lane_settings, folder, places)
        flat_skews, flat = read_flat_clock(places.flat_timing / f"{corner}_func.clock", design_files)
        for clock in sorted({clock for clock, _ in flat}):
            parts = sorted(part for name, part in flat if name == clock)
            text = ", ".join(f"{part} {flat[(clock, part)][0]:.1f} to {flat[(clock, part)][1]:.1f}"
                             for part in parts)
            measured = (clock, "setup") in flat_skews and (clock, "hold") in flat_skews
            report.item(measured, f"clock {clock} across the levels at the {corner} corner",
                        f"setup skew {flat_skews.get((clock, 'setup'), float('nan')):.1f} ps, "
                        f"hold skew {flat_skews.get((clock, 'hold'), float('nan')):.1f} ps; insertion in ps: {text}")
            for part in parts:
                if not part.startswith("u_lane") or clock not in lane:
                    continue
                early, late, count = flat[(clock, part)]
                alone = lane[clock]
                report.item(count == alone[2], f"{part} registers on {clock} at the {corner} corner",
                            f"{count} clocked in the flat session, {alone[2]} in the lane alone; "
                            f"the top adds {early - alone[0]:.1f} to {late - alone[1]:.1f} ps to the lane's insertion")


def main():
    parser = argparse.ArgumentParser(description="Report the threshold mix, utilization, channels and clock of a level.")
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--final", type=pathlib.Path, help="the level's final folder (default build/DESIGN/final)")
    parser.add_argument("--lane-final", type=pathlib.Path, default=ROOT / "build" / "cdd_lane" / "final",
                        help="the lane's final folder, for the top's lanes")
    parser.add_argument("--lane-views", type=pathlib.Path, default=ROOT / "build" / "cdd_lane" / "views",
                        help="the lane's abstract and timing views, for the top")
    parser.add_argument("--flat-timing", type=pathlib.Path, default=ROOT / "build" / "checks" / "flat_timing",
                        help="folder of the flat timing run, for the top's clock")
    parser.add_argument("--timing-tool", default="sta -no_init -exit",
                        help="command line of the timing tool, which takes a Tcl script last")
    parser.add_argument("--dest", type=pathlib.Path, default=ROOT / "build" / "checks" / "figures")
    args = parser.parse_args()

    design = DESIGNS[args.level]
    final = args.final or ROOT / "build" / design / "final"
    args.finals = {design: final, "cdd_lane": final if args.level == "lane" else args.lane_final}
    def_file = final / f"{design}.def"
    netlist = final / f"{design}.v"
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    report = Report()
    try:
        settings = read_settings(ROOT / "flow" / args.level / "settings.tcl", "pnr")
        blocks = settings.get("blocks", [])
        lefs = sorted((kit / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += [kit / "lef" / f"{master}.lef" for master in settings["macro_masters"]]
        for level, block in DESIGNS.items():
            if block in blocks:
                block_settings = read_settings(ROOT / "flow" / level / "settings.tcl", "pnr")
                lefs += [kit / "lef" / f"{master}.lef" for master in block_settings["macro_masters"]]
        lefs += [args.lane_views / f"{block}.lef" for block in blocks]
        print(f"design figures: {design} from {netlist} and {def_file}", flush=True)
        lef = read_lefs(lefs)
        flavors = read_flavors(kit / "lib" / "NLDM")
        die, components = read_def(def_file)

        threshold_mixes(design, netlist, lef, flavors, blocks, args.finals, report)
        areas = placed_areas(components, lef, blocks)
        utilization(args.level, die, settings, areas, report)
        if args.level == "top":
            channels(die, settings, areas[3], report)
        args.dest.mkdir(parents=True, exist_ok=True)
        clock_report(args.level, args.timing_tool, settings, args.dest, args, report)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        report.item(False, "input", str(error))
    print(f"design figures: {design} {'FAIL' if report.failed else 'PASS'}, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
