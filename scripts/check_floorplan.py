#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import fnmatch
import math
import os
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
DESIGNS = {"lane": "cdd_lane", "top": "cdd_top"}
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


class Unreadable(Exception):
    pass


# Tcl settings

def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path, array):
    text = path.read_text()
    settings = {}
    for match in re.finditer(r"^set %s\((\w+)\)\s+" % array, text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            settings[match.group(1)] = rest[1:end]
        else:
            settings[match.group(1)] = rest.split("\n")[0].split(";")[0].strip()
    return settings


def number(settings, key):
    try:
        return float(settings[key])
    except (KeyError, ValueError):
        raise Unreadable(f"setting {key} missing or not a number")


# LEF

def read_lef(path, library):
    macro = layer = pin = None
    use = ""
    table = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            entry = library.setdefault("macros", {}).setdefault(macro, {"pins": {}})
        elif words[0] == "LAYER" and macro is None and len(words) == 2:
            layer = words[1]
            rules = library.setdefault("layers", {}).setdefault(layer, {"spacing": 0.0})
        elif words[0] == "END" and len(words) == 2 and words[1] in (macro, layer):
            macro = layer = pin = None
        elif macro is not None:
            if words[0] == "CLASS":
                entry["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], ""
            elif words[0] == "USE" and pin:
                use = words[1]
                entry.setdefault("uses", {})[pin] = use
            elif words[0] == "DIRECTION" and pin:
                entry.setdefault("directions", {})[pin] = words[1]
            elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
                entry["pins"].setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "OBS":
                pin = None
        elif layer is not None:
            if words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                values = [float(w) for w in words[1:] if re.fullmatch(r"[0-9.]+", w)]
                rules["spacing"] = max([rules["spacing"]] + values[1:])
            elif words[0] == "WIDTH" and words[-1] == ";" and len(words) == 3:
                rules["width"] = float(words[1])
            if table and words[-1].endswith(";"):
                table = False
    return library


# DEF

def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(3)
    return sections


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(v) / scale for v in die.groups()), "components": {}, "pins": [],
              "wires": [], "vias": [], "tracks": {}, "blockages": []}
    sections = def_sections(text)
    for part in ("COMPONENTS", "PINS"):
        if part not in sections:
            raise Unreadable(f"no {part} section")

    for statement in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            layout["components"][name] = (match.group(2), int(match.group(3)) / scale,
                                          int(match.group(4)) / scale, match.group(5))
        elif statement.strip():
            name = statement.split()[1]
            layout["components"][name.replace("\\", "")] = (statement.split()[2], None, None, None)

    for statement in sections["PINS"].split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        use = use.group(1) if use else "SIGNAL"
        for port in re.split(r"\+\s+PORT", statement):
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not shapes:
                continue
            if not place:
                raise Unreadable(f"pin {head.group(1)} has no place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *box in shapes:
                x0, y0, x1, y1 = (int(v) for v in box)
                if orient == "N":
                    rect = (x + x0, y + y0, x + x1, y + y1)
                elif orient == "S":
                    rect = (x - x1, y - y1, x - x0, y - y0)
                elif orient == "E":
                    rect = (x + y0, y - x1, x + y1, y - x0)
                elif orient == "W":
                    rect = (x - y1, y + x0, x - y0, y + x1)
                else:
                    raise Unreadable(f"pin {head.group(1)} in orientation {orient}")
                layout["pins"].append((head.group(1).replace("\\", ""), head.group(2), use, layer,
                                       tuple(v / scale for v in rect)))

    via_layers = {}
    for statement in sections.get("VIAS", "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if name:
            layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            via_layers[name.group(1)] = set(layers.groups()) if layers else set(
                re.findall(r"\+\s+RECT\s+(\S+)", statement))
    layout["via_layers"] = via_layers

    for statement in sections.get("SPECIALNETS", "").split(";"):
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            words = segment.split()
            layer, width = words[0], int(words[1]) / scale
            points = [(p[0], p[1]) for p in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)]
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", segment.strip())
            resolved, last = [], None
            for px, py in points:
                px = last[0] if px == "*" else int(px) / scale
                py = last[1] if py == "*" else int(py) / scale
                last = (px, py)
                resolved.append(last)
            if via and resolved:
                layout["vias"].append((via.group(1), resolved[-1]))
            elif len(resolved) == 2:
                (ax, ay), (bx, by) = resolved
                half = width / 2
                if ax == bx:
                    rect = (ax - half, min(ay, by), ax + half, max(ay, by))
                else:
                    rect = (min(ax, bx), ay - half, max(ax, bx), ay + half)
                layout["wires"].append((layer, width, rect))

    layout["nets"] = {}
    for statement in sections.get("NETS", "").split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head:
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0][head.end():])
            layout["nets"][head.group(1).replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in pins]

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        positions = layout["tracks"].setdefault((layer, axis), set())
        positions.update((int(start) + i * int(step)) / scale for i in range(int(count)))

    for match in re.finditer(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             sections.get("BLOCKAGES", "")):
        layout["blockages"].append((match.group(1), tuple(int(v) / scale for v in match.groups()[1:])))
    return layout


# Geometry

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def place_rect(local, size, x, y, orient):
    # Map a rectangle of a master onto the die, for the orientations without turns
    flip_x, flip_y = FLIPS[orient]
    x0, y0, x1, y1 = local
    if flip_x:
        x0, x1 = size[0] - x1, size[0] - x0
    if flip_y:
        y0, y1 = size[1] - y1, size[1] - y0
    return (x + x0, y + y0, x + x1, y + y1)


def pin_side(pins, size, slack=0.01):
    # The edge that every signal pin of a master touches
    rects = [rect for shapes in pins.values() for rect in shapes]
    if not rects:
        return None
    for side, test in (("W", lambda r: r[0] <= slack), ("E", lambda r: r[2] >= size[0] - slack),
                       ("S", lambda r: r[1] <= slack), ("N", lambda r: r[3] >= size[1] - slack)):
        if all(test(r) for r in rects):
            return side
    return None


def turned_side(side, orient):
    flip_x, flip_y = FLIPS[orient]
    if flip_x:
        side = {"W": "E", "E": "W"}.get(side, side)
    if flip_y:
        side = {"S": "N", "N": "S"}.get(side, side)
    return side


# Spare groups

def spare_groups(settings, layout, macros, core, spares, logic, plan_path, report):
    # Read the groups that placement made, by name, grid square and second clock
    if not plan_path.is_file():
        raise Unreadable(f"missing {plan_path}")
    plan = {}
    for line in plan_path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            plan[words[0]] = (int(words[1]), int(words[2]), words[7] == "1")
    if not plan:
        raise Unreadable(f"{plan_path} names no group")

    # cells that a group holds, by kind and index
    words = tcl_words(settings["spare_masters"])
    masters = dict(zip(words[0::2], words[1::2]))
    rows = [tcl_words(row) for row in tcl_words(settings["spare_rows"])]
    hclk_rows = rows + [tcl_words(settings["spare_hclk_row"])] if "spare_hclk_row" in settings else rows

    def expected(hclk):
        cells, serial = {}, {}
        for kind in (kind for row in (hclk_rows if hclk else rows) for kind in row):
            cells[f"{kind}_{serial.get(kind, 0)}"] = masters[kind]
            serial[kind] = serial.get(kind, 0) + 1
        return cells

    # grid points, as the placement script lays them
    pitch = number(settings, "spare_pitch")
    columns = int((core[2] - core[0]) / pitch + 1e-9)
    grid_rows = int((core[3] - core[1]) / pitch + 1e-9)
    grid_x = core[0] + ((core[2] - core[0]) - columns * pitch) / 2
    grid_y = core[1] + ((core[3] - core[1]) - grid_rows * pitch) / 2

    # the net of each pin, and what drives each net
    net_of, drivers = {}, {}
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            master = layout["components"].get(component, (None,))[0]
            if macros.get(master, {}).get("directions", {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(master)

    faults = [f"{group} is missing" for group in sorted(set(plan) - set(spares))]
    faults += [f"{group} is not in {plan_path.name}" for group in sorted(set(spares) - set(plan))]
    centers, count = [], 0
    for group in sorted(set(plan) & set(spares)):
        row, column, hclk = plan[group]
        found = spares[group]
        wanted = expected(hclk)
        for cell in sorted(set(wanted) - set(found)):
            faults.append(f"{group} has no {cell}")
        for cell in sorted(set(found) - set(wanted)):
            faults.append(f"{group} has a {cell} too many")
        boxes = []
        for cell, (name, master, box) in sorted(found.items()):
            count += 1
            boxes.append(box)
            if wanted.get(cell, master) != master:
                faults.append(f"{name} is a {master}, not a {wanted[cell]}")
            entry = macros[master]
            for pin, direction in sorted(entry.get("directions", {}).items()):
                use = entry.get("uses", {}).get(pin, "SIGNAL")
                if direction != "INPUT" or use in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if net is None:
                    faults.append(f"{name}/{pin} is floating")
                elif use == "CLOCK":
                    clock = settings.get("spare_hclk" if cell.startswith("hflop_") else "spare_clock")
                    if ("PIN", clock) not in layout["nets"][net]:
                        faults.append(f"{name}/{pin} is not on the port net {clock}")
                elif drivers.get(net) != [masters["tie"]]:
                    faults.append(f"{name}/{pin} is on {net}, which no tie cell alone drives")
        center = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        centers.append(center)
        point = (grid_x + (column + 0.5) * pitch, grid_y + (row + 0.5) * pitch)
        if math.dist(center, point) > pitch / 2 + 0.01:
            faults.append(f"{group} stands {math.dist(center, point):.1f} um from its grid point")

    farthest = max((min(math.dist(cell, center) for center in centers) for cell in logic), default=0.0)
    report.item(not faults, "spare groups",
                f"{len(set(plan) & set(spares))} of {len(plan)} groups, {count} cells on a {pitch:g} um grid; "
                f"farthest logic cell {farthest:.1f} um from a group center"
                + (f"; {len(faults)} faults: {'; '.join(faults[:6])}" if faults else ""))


# Report

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check(level, def_path, lef_paths, plan_path, report):
    design = DESIGNS[level]
    settings = read_settings(ROOT / "flow" / level / "settings.tcl", "pnr")
    kit = read_settings(ROOT / "flow" / "asap7.tcl", "kit")
    limits = tomllib.loads((ROOT / "signoff" / f"{design}.limits.toml").read_text())
    library = {}
    for path in lef_paths:
        read_lef(path, library)
    macros = library.get("macros", {})
    layout = read_def(def_path)
    print(f"check_floorplan: {design} from {def_path}", flush=True)

    die = layout["die"]
    margin = number(settings, "core_margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    blocks = tcl_words(settings.get("blocks", ""))

    # sort the components by kind
    cells = blocks_placed = 0
    cell_area = macro_area = lane_area = spare_area = 0.0
    placed_blocks = {}
    flops, scan, exempt = [], 0, []
    spare_name = re.compile(r"(%s_r\d+c\d+)_([a-z0-9]+_\d+)" % re.escape(settings.get("spare_prefix", "spare")))
    spares, logic = {}, []
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in macros or "size" not in macros[master]:
            raise Unreadable(f"no LEF size for {master}")
        entry = macros[master]
        width, height = entry["size"]
        if x is None:
            raise Unreadable(f"{name} is not placed")
        if entry.get("class", "").startswith("BLOCK"):
            placed_blocks[name] = (master, x, y, orient)
            if master in blocks:
                lane_area += width * height
            else:
                macro_area += width * height
            continue
        if "WELLTAP" in entry.get("class", "") or "SPACER" in entry.get("class", ""):
            continue
        spare = spare_name.fullmatch(name)
        if spare:
            spares.setdefault(spare.group(1), {})[spare.group(2)] = (name, master, (x, y, x + width, y + height))
            spare_area += width * height
            continue
        logic.append((x + width / 2, y + height / 2))
        cells += 1
        cell_area += width * height
        if re.search(kit["scan_pattern"], master):
            scan += 1
        elif re.search(kit["flop_pattern"], master):
            patterns = tcl_words(settings.get("scan_exempt", ""))
            (exempt if any(fnmatch.fnmatchcase(name, p) for p in patterns) else flops).append(name)

    # utilization over the core less the blocks, which the spares do not count in
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / (core_area - lane_area)
    with_spares = (cell_area + spare_area + macro_area) / (core_area - lane_area)
    target = number(settings, "utilization")
    report.item(abs(utilization - target) <= 0.01, "utilization",
                f"{utilization:.4f} of the core{' less the lanes' if blocks else ''} without the spares, "
                f"{with_spares:.4f} with them (target {target:.2f} +/- 0.01; cells {cell_area:.1f} um2, "
                f"spares {spare_area:.1f} um2, macros {macro_area:.1f} um2)")

    spare_groups(settings, layout, macros, core, spares, logic, plan_path, report)

    # macros inside the core, apart, and facing logic
    outlines = {}
    for name, (master, x, y, orient) in placed_blocks.items():
        size = macros[master]["size"]
        outlines[name] = (x, y, x + size[0], y + size[1])
    for name, (master, x, y, orient) in sorted(placed_blocks.items()):
        box = outlines[name]
        others = [other for other in outlines if other != name and overlaps(box, outlines[other])]
        report.item(inside(box, core) and not others, f"macro {name}",
                    f"{master} {orient} at {x:.3f} {y:.3f}"
                    + ("" if inside(box, core) else ", outside the core")
                    + (f", overlaps {', '.join(others)}" if others else ""))
        if orient not in FLIPS:
            report.item(False, f"pins of {name}", f"orientation {orient} turns its pin edge")
            continue
        size = macros[master]["size"]
        side = pin_side(macros[master]["pins"], size)
        if side is None:
            raise Unreadable(f"{master} has no single pin edge")
        facing = turned_side(side, orient)
        rects = [place_rect(r, size, x, y, orient) for shapes in macros[master]["pins"].values() for r in shapes]
        depth = number(settings, "pin_probe")
        low = min(r[1] if facing in "EW" else r[0] for r in rects)
        high = max(r[3] if facing in "EW" else r[2] for r in rects)
        probe = {"E": (box[2], low, box[2] + depth, high), "W": (box[0] - depth, low, box[0], high),
                 "N": (low, box[3], high, box[3] + depth), "S": (low, box[1] - depth, high, box[1])}[facing]
        blockers = [other for other in outlines if other != name and overlaps(probe, outlines[other])]
        report.item(inside(probe, core) and not blockers, f"pins of {name}",
                    f"face {facing} onto {'logic' if inside(probe, core) and not blockers else 'no room'}"
                    + (f" ({', '.join(blockers)} in front)" if blockers else ""))

    # signal pins
    signal_pins = [pin for pin in layout["pins"] if pin[2] not in ("POWER", "GROUND")]
    if level == "lane":
        band = 25.0
        layers = set(tcl_words(settings["pin_layers"]))
        stray = [p[0] for p in signal_pins if abs(p[4][2] - die[2]) > 1e-3 or p[4][3] > die[1] + band
                 or p[3] not in layers]
        report.item(bool(signal_pins) and not stray, "lane pins",
                    f"{len(signal_pins)} on the east edge, {'/'.join(sorted(layers))}, within {band:.0f} um "
                    f"of the south edge" + (f"; not so: {', '.join(stray[:8])}" if stray else ""))

    # lanes, channels, keep-out and bumps at the top
    if level == "top":
        lanes = tcl_words(settings["lanes"])
        expected = {lanes[i]: tcl_words(lanes[i + 1]) for i in range(0, len(lanes), 2)}
        names = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
        for name, (side, row, orient) in expected.items():
            actual = placed_blocks.get(name, (None, 0, 0, "missing"))[3]
            report.item(actual == names[orient], f"orientation of {name}",
                        f"{actual} ({side} {row}, {names[orient]} wanted)")
        for side in ("west", "east"):
            pair = {row: name for name, (where, row, _) in expected.items() if where == side}
            if set(pair) != {"north", "south"} or not all(name in outlines for name in pair.values()):
                raise Unreadable(f"no {side} lane pair")
            gap = outlines[pair["north"]][1] - outlines[pair["south"]][3]
            limit = number(settings, "channel")
            report.item(0 < gap <= limit + 1e-6, f"{side} channel",
                        f"{gap:.3f} um between {pair['south']} and {pair['north']} (at most {limit:.0f})")

        center_x = (die[0] + die[2]) / 2
        center_y = (die[1] + die[3]) / 2
        kx0, ky0, kx1, ky1 = (float(v) for v in tcl_words(settings["keepout"]))
        keep = (center_x + kx0, die[1] + ky0, center_x + kx1, die[1] + ky1)
        bumps = [p for p in layout["pins"] if p[2] in ("POWER", "GROUND") and p[3] == "M9"]
        in_keep = [p for p in bumps if overlaps(p[4], keep)]
        m9 = [w for w in layout["wires"] if w[0] == "M9" and overlaps(w[2], keep)]
        m9_vias = [v for v in layout["vias"] if "M9" in layout["via_layers"].get(v[0], {"M9"})
                   and keep[0] < v[1][0] < keep[2] and keep[1] < v[1][1] < keep[3]]
        report.item(not in_keep and not m9 and not m9_vias, "fuse keep-out",
                    f"({keep[0]:.1f} {keep[1]:.1f}) to ({keep[2]:.1f} {keep[3]:.1f}) um holds "
                    f"{len(in_keep)} bumps, {len(m9)} M9 wires, {len(m9_vias)} M9 vias")

        pitch = number(settings, "bump_pitch")
        half = number(settings, "bump_pad") / 2
        quarter = number(settings, "m9_pitch") / 4
        wanted = {}
        reach = int(math.ceil(max(die[2] - die[0], die[3] - die[1]) / pitch)) + 1
        for column in range(-reach, reach):
            for row in range(-reach, reach):
                x = center_x + (column + 0.5) * pitch
                y = center_y + (row + 0.5) * pitch
                pad = (x - half, y - half, x + half, y + half)
                if inside(pad, die) and not overlaps(pad, keep):
                    wanted[(round(x, 3), round(y, 3))] = "VDD" if (column + row) % 2 == 0 else "VSS"
        # each pin is one strap of its bump's net under the pad; take it to the site whose pad holds it
        found = {}
        for name, net, use, layer, rect in bumps:
            strap = (rect[0] + rect[2]) / 2
            y = round((rect[1] + rect[3]) / 2, 3)
            sites = [site for site in wanted if site[1] == y and abs(site[0] - strap) <= half]
            x = sites[0][0] if len(sites) == 1 else strap + quarter if net == "VDD" else strap - quarter
            if found.get((round(x, 3), y), net) != net:
                net = "both"
            found[(round(x, 3), y)] = net
        report.item(found == wanted, "bumps",
                    f"{len(found)} found, {len(wanted)} sites at a {pitch:.0f} um pitch, VDD and VSS alternating"
                    + ("" if found == wanted else f"; {len(set(wanted.items()) ^ set(found.items()))} differ"))

    # free tracks on the lane's strap layers
    if level == "lane":
        share = number(settings, "free_tracks")
        for layer, axis in (("M5", "X"), ("M6", "Y")):
            tracks = sorted(layout["tracks"].get((layer, axis), ()))
            info = library.get("layers", {}).get(layer)
            if not tracks or not info or "width" not in info:
                raise Unreadable(f"no tracks or LEF rules for {layer}")
            # the wider straps over the memories carry no signal tracks of their own
            strap_width = number(settings, f"{layer.lower()}_width")
            straps = [((w[2][0] + w[2][2]) / 2 if axis == "X" else (w[2][1] + w[2][3]) / 2, w[1])
                      for w in layout["wires"] if w[0] == layer and abs(w[1] - strap_width) < 1e-6]
            blocked = sum(1 for t in tracks if any(
                abs(t - c) < width / 2 + info["width"] / 2 + info["spacing"] - 1e-6 for c, width in straps))
            free = 1 - blocked / len(tracks)
            report.item(free >= share, f"{layer} free tracks", f"{free:.3f} (at least {share:.2f})")

    # scan flops
    report.item(scan > 0 and not flops, "scan flops",
                f"{scan} scan flops, {len(flops)} plain, {len(exempt)} exempt by setting"
                + (f"; plain: {', '.join(flops[:8])}" if flops else ""))

    # routing layers
    wanted_layer = limits.get("routing", {}).get("top_layer")
    report.item(settings.get("max_layer") == wanted_layer, "routing layers",
                f"signals up to {settings.get('max_layer')} ({wanted_layer} in the limits)")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--lef", type=pathlib.Path, action="append", default=[],
                        help="further LEF files (default: the kit's and the lane views)")
    parser.add_argument("--spares", type=pathlib.Path,
                        help="the spare groups that placement made (default: the level's pnr/reports/spare_groups.txt)")
    args = parser.parse_args()

    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [kit / "asap7_tech_1x_201209.lef"] + sorted(kit.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += sorted(kit.glob("fakeram*.lef")) + sorted(kit.glob("fakeregfile*.lef"))
    if args.level == "top":
        lefs.append(ROOT / "build" / "cdd_lane" / "views" / "cdd_lane.lef")
    lefs += args.lef

    report = Report()
    plan = args.spares or ROOT / "build" / DESIGNS[args.level] / "pnr" / "reports" / "spare_groups.txt"
    try:
        for path in lefs + [args.def_file]:
            if not path.is_file():
                raise Unreadable(f"missing {path}")
        check(args.level, args.def_file, lefs, plan, report)
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        report.item(False, "input", f"cannot read: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
