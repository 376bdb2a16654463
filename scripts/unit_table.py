#!/usr/bin/env python3
"""Cells, layout additions and workload power by unit"""

import argparse
import gzip
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path


class TableError(Exception):
    pass


def fail(message):
    raise TableError(message)


def progress(message):
    print(f"unit_table: {message}", flush=True)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {path}")
    return path


# Estimate model
#
# Cells per bit, the same for every unit. The kit's flops and full adders give
# inverted outputs, so a register bit and an adder bit each count an inverter,
# and its flops have no enable or reset, so a held or reset bit counts a gate.
COST = {
    "register": (2.0, "register bit (flop and inverter)"),
    "held": (1.0, "enable or synchronous reset of a register bit"),
    "adder": (2.0, "adder, subtractor, counter or negator bit (full adder and inverter)"),
    "compressor": (2.0, "3:2 counter bit of a reduction tree"),
    "booth": (2.0, "radix-4 partial-product bit (select of 0, x or 2x, and negation)"),
    "mux": (1.0, "2:1 select of a bit"),
    "gate": (1.0, "AND, OR, XOR, equality or decode of a bit"),
    "rom": (0.125, "stored bit of a table built from logic"),
    "clock_gate": (1.0, "clock gate"),
    "macro": (1.0, "memory macro"),
}


def term(kind, bits, what):
    return [(kind, bits, what)]


def registers(bits, what, held=0):
    return term("register", bits, what) + (term("held", held, f"{what}, enable or reset") if held else [])


def booth_multiplier(products, width, multiplier_bits, what):
    """Products of a width-bit value by a Booth-recoded multiplier, reduced to two rows."""
    rows = multiplier_bits // 2 + 1
    return (term("gate", products * rows * 3, f"{what}, digit recoding")
            + term("booth", products * rows * (width + 1), f"{what}, partial products")
            + term("compressor", products * (rows - 2) * (width + 1), f"{what}, reduction to two rows"))


def array_multiplier(products, width, multiplier_bits, what):
    return (term("gate", products * width * multiplier_bits, f"{what}, partial products")
            + term("adder", products * width * (multiplier_bits - 1), f"{what}, row adders"))


def copies(number, terms):
    return [(kind, bits * number, what) for kind, bits, what in terms]


def memory_wrapper(macros, gates):
    return term("macro", macros, "macros") + term("clock_gate", gates, "access clock gates")


def butterfly(stage):
    return (registers(8, "position count", held=8)
            + registers(2, "running and direction", held=2)
            + registers(32, "butterfly output")
            + registers(21, "frame start and attributes", held=21)
            + term("adder", 8, "position count")
            + term("gate", 24, "position compares")
            + term("adder", 4 * 18, "two adders and two subtractors")
            + term("mux", 64, "saturation")
            + term("mux", 0 if stage == 1 else 64, "halve or keep")
            + term("mux", 32, "line input select")
            + term("mux", 32, "butterfly output select"))


def quarter_rotator():
    return (registers(4, "swap and negate choices")
            + registers(32, "rotated output")
            + term("adder", 32, "negation")
            + term("mux", 64, "swap, negate and keep"))


def eighth_rotator():
    return (registers(11, "exponent and term choices")
            + registers(39, "signed terms")
            + term("mux", 72, "term select and negate")
            + term("adder", 36, "term adders")
            + term("compressor", 2 * 4 * 20, "scaling by 23170 in four 3:2 steps")
            + registers(111, "scaled rows")
            + term("compressor", 64, "offset row")
            + term("adder", 64, "final adders")
            + registers(34, "rounded parts")
            + term("mux", 32, "saturation")
            + registers(32, "saturated output"))


def sixteenth_rotator():
    return (registers(9, "turn choices and kind")
            + registers(70, "signed terms")
            + term("mux", 64, "term select and negate")
            + term("compressor", 2 * 10 * 32, "shifted rows of the constants in 3:2 steps")
            + registers(2 * 2 * 32, "reduced rows")
            + term("adder", 2 * 17, "final adders")
            + registers(34, "rounded parts")
            + term("mux", 32, "saturation")
            + registers(32, "saturated output"))


def general_rotator():
    return (registers(32, "operand copy")
            + booth_multiplier(4, 16, 17, "four 16 x 17 products")
            + registers(276, "reduced products and corrections")
            + term("compressor", 2 * 4 * 34, "merge of two products a part")
            + registers(132, "merged rows")
            + term("adder", 2 * 34, "final adders")
            + registers(38, "rounded parts")
            + term("mux", 32, "saturation")
            + registers(32, "saturated output"))


def twiddle(stage):
    if stage == 4:
        # the products of two 4-bit numbers take 90 values
        return (registers(16, "position and exponent")
                + term("gate", 16, "4 x 4 product")
                + term("adder", 12, "4 x 4 product")
                + term("rom", 90 * 34, "twiddle table, 90 entries")
                + registers(68, "two copies of cosine and sine"))
    return (registers(7, "position and turn")
            + term("gate", 3, "turn select")
            + term("rom", 8 * 34, "twiddle table, 8 entries")
            + registers(68, "two copies of cosine and sine"))


def delay_line(stage):
    depth = 256 >> stage
    return registers(32 * depth, f"{depth} samples of 32 bits")


def register_file_access(paired):
    if paired:
        return (registers(32, "write sample")
                + registers(32, "earlier sample")
                + registers(13, "phase and addresses", held=13)
                + term("adder", 12, "address counters")
                + registers(64, "read word and unpacked sample")
                + term("mux", 32, "unpack"))
    return (registers(32, "write sample")
            + registers(13, "active and addresses", held=13)
            + term("adder", 12, "address counters")
            + registers(32, "read sample"))


LANE_ESTIMATES = {
    "ingest": (registers(50, "port")
               + registers(32, "X sample", held=32)
               + registers(71, "segment state", held=71)
               + registers(40, "block tags")
               + registers(6, "ready and status", held=6)
               + term("clock_gate", 2, "tag gates")
               + term("adder", 52, "channel, block, address, copy and span counters")
               + term("gate", 83, "channel, span and end compares")
               + term("mux", 59, "set selects and loads")
               + term("gate", 40, "segment and buffer state")),
    "segment": (registers(104, "copy tracking, macro port and data", held=4)
                + term("mux", 48, "address priority")
                + term("mux", 128, "data select")
                + term("mux", 96, "forward sample select")
                + term("gate", 20, "access priority")),
    "control": (registers(45, "configuration port")
                + registers(96, "start span and two setting sets")
                + registers(66, "phase, block, frame and output tracking", held=66)
                + term("clock_gate", 4, "setting gates")
                + term("adder", 40, "phase and output counters")
                + term("gate", 108, "register decode and phase compares")
                + term("mux", 48, "buffer, set and pass selects")
                + term("gate", 20, "apply state")),
    "chirp": (registers(144, "phase, first and second differences")
              + term("adder", 144, "recurrence adders")
              + term("mux", 144, "reseed selects")
              + registers(25, "index, quadrant and octant")
              + term("adder", 22, "index rounding and octant fold")
              + term("gate", 9, "octant test")
              + term("rom", 513 * 30, "octant table, 513 entries")
              + registers(33, "table output and quadrant")
              + term("mux", 30, "octant swap")
              + term("adder", 64, "quadrant negations")
              + term("mux", 96, "quadrant select")
              + registers(32, "chirp output")),
    "multiplier": (booth_multiplier(4, 16, 16, "four 16 x 16 products")
                   + registers(256, "reduced products and corrections")
                   + term("compressor", 2 * 4 * 34, "merge of two products a part")
                   + registers(126, "merged rows")
                   + term("adder", 2 * 34, "final adders")
                   + registers(38, "rounded parts")
                   + term("mux", 32, "saturation")
                   + registers(32, "product")),
    "reorder": (registers(86, "macro port, polarity and spectrum", held=4)
                + term("mux", 16, "address select")
                + term("mux", 32, "spectrum select")
                + term("gate", 8, "enables")),
    "output": (registers(126, "negate, shift and round stages", held=3)
               + term("adder", 34, "sign removal")
               + term("mux", 144, "shift by 0 to 15")
               + term("adder", 34, "rounding")
               + term("mux", 16, "saturation")
               + registers(32, "held samples", held=32)
               + registers(95, "macro port and read tracking", held=20)
               + term("adder", 8, "read index")
               + term("gate", 24, "read and slot tests")
               + registers(8, "slot states", held=8)
               + registers(144, "slot tags")
               + term("clock_gate", 8, "tag and offset gates")
               + term("mux", 96, "sample select")
               + term("mux", 108, "tag select")
               + registers(154, "skid entry and result port", held=154)
               + term("mux", 76, "spare or new")
               + registers(4, "valid and sent", held=4)),
    "seed": (registers(4, "beat order", held=4)
             + registers(137, "beat data and channel")
             + term("clock_gate", 5, "beat and hold gates")
             + term("gate", 30, "beat decode and order")
             + registers(23, "macro port and read tracking", held=6)
             + term("mux", 8, "address select")
             + term("mux", 128, "macro select")
             + registers(128, "held word")),
    "mem_segment": memory_wrapper(2, 2),
    "mem_reorder": memory_wrapper(2, 2),
    "mem_output": memory_wrapper(2, 2),
    "mem_seed": memory_wrapper(2, 2),
    "mem_stage1": memory_wrapper(1, 2),
    "mem_stage2": memory_wrapper(1, 2),
    "other": (registers(33, "engine input and reset")
              + registers(43, "engine input and frame attributes", held=11)
              + term("mux", 32, "forward or inverse input")),
}

for stage in range(1, 9):
    LANE_ESTIMATES[f"stage{stage}"] = butterfly(stage)
    LANE_ESTIMATES[f"line{stage}"] = register_file_access(stage == 1) if stage <= 2 else delay_line(stage)
    if stage in (1, 5):
        LANE_ESTIMATES[f"rotator{stage}"] = quarter_rotator()
    elif stage in (2, 6):
        LANE_ESTIMATES[f"rotator{stage}"] = eighth_rotator()
    elif stage in (3, 4, 7):
        LANE_ESTIMATES[f"rotator{stage}"] = general_rotator()
        LANE_ESTIMATES[f"twiddle{stage}"] = twiddle(stage)


def fold_engine():
    return (registers(192, "two setting sets")
            + term("clock_gate", 7, "set, sum, header and entry gates")
            + registers(60, "sequencing and sweep", held=60)
            + registers(32, "start span", held=32)
            + registers(54, "sample capture and phase decisions")
            + term("mux", 96, "set select")
            + term("mux", 96, "restart, resume or step")
            + term("adder", 48, "phase step")
            + registers(96, "phase and span base", held=96)
            + registers(4, "integration flags", held=4)
            + term("adder", 48, "span and integration counters")
            + registers(65, "span and integration counts", held=65)
            + registers(18, "integration number and saturation", held=18)
            + term("gate", 24, "block, index and bin compares")
            + registers(48, "delayed sample and offset")
            + term("adder", 16, "turn sum")
            + registers(40, "bin pipeline")
            + registers(8, "valid and forward pipeline", held=8)
            + registers(128, "bank word")
            + term("mux", 128, "bank select")
            + term("mux", 128, "forward or bank")
            + term("adder", 4 * 33, "saturating adds")
            + term("mux", 4 * 32, "saturation")
            + registers(128, "sums")
            + term("mux", 16, "fill address")
            + term("mux", 20, "bank port routing")
            + term("gate", 256, "bank write data")
            + registers(50, "header")
            + registers(26, "readout state and bin count", held=26)
            + term("adder", 26, "readout counters")
            + registers(256, "two bin entries")
            + term("mux", 256, "entry load")
            + term("mux", 128, "entry head")
            + term("mux", 128, "header, upper or lower word")
            + term("gate", 30, "readout control"))


def stokes():
    return (array_multiplier(16, 8, 4, "sixteen 8 x 4 half products")
            + registers(192, "half products")
            + term("adder", 4 * 3 * 18, "joins and sums of products")
            + registers(72, "powers and cross terms")
            + term("adder", 2 * 18, "I and Q")
            + registers(72, "Stokes parameters"))


def ingest_slice():
    return (registers(48, "output word", held=48)
            + registers(48, "skid word", held=48)
            + registers(3, "ready and valids", held=3)
            + term("mux", 48, "skid or input")
            + term("gate", 5, "handshake"))


TOP_ESTIMATES = {
    "ingest": copies(8, ingest_slice()),
    "stokes": copies(4, stokes()),
    "readout": (registers(4, "owner and valids", held=4)
                + registers(131, "output and skid", held=131)
                + term("mux", 192, "beam select")
                + term("mux", 65, "skid or input")
                + term("gate", 20, "round robin")),
    "config": (registers(46, "AHB-Lite data phase", held=46)
               + term("mux", 64, "read data")
               + term("gate", 60, "transfer decode")
               + registers(63, "narrow registers", held=63)
               + registers(548, "start span, fold and seed words", held=548)
               + registers(4, "seed words written", held=4)
               + term("clock_gate", 21, "word gates")
               + term("gate", 64, "write decode")
               + term("mux", 32 * 25, "register read select")
               + registers(236, "core sequencer and lane and fold ports", held=130)
               + term("clock_gate", 1, "data gate")
               + term("mux", 160, "step data")
               + term("mux", 288, "beam's fold words")
               + term("gate", 40, "step decode")),
    "crossings": (registers(466, "held command words")
                  + registers(141, "held seed words")
                  + term("clock_gate", 2, "holding gates")
                  + registers(11, "handshake and reset stretch", held=11)
                  + registers(6, "synchronizers", held=6)
                  + term("gate", 20, "handshake")
                  + registers(4, "reset synchronizers")
                  + term("gate", 4, "reset bypass")),
    "mem_fold": memory_wrapper(8, 8),
    "other": [],
}
for beam in range(4):
    TOP_ESTIMATES[f"fold{beam}"] = fold_engine()


def estimate(terms):
    cells = sum(COST[kind][0] * bits for kind, bits, _ in terms)
    flops = sum(bits for kind, bits, _ in terms if kind == "register")
    return round(cells), flops


# Units
#
# Each unit takes the instances whose names start with one of its paths. The
# first unit that matches wins, so wrappers and sub-blocks stand ahead of their
# owners.

@dataclass
class Unit:
    key: str
    title: str
    paths: list
    group: str = ""
    owner: str = ""
    pattern: re.Pattern = None


def lane_units(netlist_text=""):
    # Release 1.1 rotates stages 3 and 7 by the constants of W16, without a twiddle lookup
    sixteenth = "g_sixteenth" in netlist_text
    units = [
        Unit("mem_segment", "memory wrappers: segment buffer (2 x 256x64)",
             [r"u_segment\.g_macro\[\d+\]\.u_segment\."], "memories"),
        Unit("mem_reorder", "memory wrappers: reorder buffer (2 x 256x32)",
             [r"u_reorder\.g_macro\[\d+\]\.u_spectrum\."], "memories"),
        Unit("mem_output", "memory wrappers: output buffer (2 x 256x64)",
             [r"u_output\.g_macro\[\d+\]\.u_output\."], "memories"),
        Unit("mem_seed", "memory wrappers: seed memory (2 x 256x128)",
             [r"u_seed\.g_macro\[\d+\]\.u_seed\."], "memories"),
        Unit("mem_stage1", "memory wrappers: stage 1 register file (64x64)",
             [r"u_fft\.u_stage1_line\."], "memories", "line1"),
        Unit("mem_stage2", "memory wrappers: stage 2 register file (64x64)",
             [r"u_fft\.u_stage2_line\."], "memories", "line2"),
        Unit("ingest", "ingest", [r"u_ingest\."]),
        Unit("segment", "segment buffer", [r"u_segment\."]),
        Unit("control", "sequencer", [r"u_control\."]),
    ]
    for stage in range(1, 9):
        if stage <= 2:
            scope, line = rf"u_fft\.u_stage{stage}\.", rf"u_fft\.u_stage{stage}_access\."
        else:
            scope, line = rf"u_fft\.g_stage\[{stage}\]\.u_stage\.", rf"u_fft\.g_stage\[{stage}\]\.u_line\."
        group = f"FFT stage {stage}"
        constant = sixteenth and stage in (3, 7)
        if stage in (3, 4, 7) and not constant:
            units.append(Unit(f"twiddle{stage}", f"stage {stage} twiddle", [scope + r"g_general\.u_twiddle\."], group))
        if stage in (1, 5):
            # the quarter turn writes the stage's output registers itself
            units.append(Unit(f"rotator{stage}", f"stage {stage} rotator (quarter turn)",
                              [scope + r"g_quarter\.", scope + r"out_data\["], group))
        elif stage in (2, 6):
            units.append(Unit(f"rotator{stage}", f"stage {stage} rotator (eighth turn)",
                              [scope + r"g_eighth\."], group))
        elif constant:
            units.append(Unit(f"rotator{stage}", f"stage {stage} rotator (sixteenth turn)",
                              [scope + r"g_sixteenth\."], group))
        elif stage in (3, 4, 7):
            units.append(Unit(f"rotator{stage}", f"stage {stage} rotator", [scope + r"g_general\."], group))
        kind = "register-file access" if stage <= 2 else "delay line"
        units.append(Unit(f"line{stage}", f"stage {stage} line ({kind})", [line], group))
        units.append(Unit(f"stage{stage}", f"stage {stage} butterfly", [scope], group))
    units += [
        Unit("chirp", "chirp generator with ROM", [r"u_chirp\."]),
        Unit("multiplier", "chirp multiplier", [r"u_multiplier\."]),
        Unit("reorder", "reorder buffer", [r"u_reorder\."]),
        Unit("output", "output buffer", [r"u_output\."]),
        Unit("seed", "seed memory", [r"u_seed\."]),
    ]
    return units


def top_units(netlist_text=""):
    units = [
        Unit("mem_fold", "memory wrappers: fold banks (8 x 256x128)", [r"u_fold\d\.u_bank\d\."], "memories"),
        Unit("ingest", "ingest slices (8)", [r"u_ingest_(edge|center)\d\."]),
        Unit("stokes", "Stokes (4)", [r"u_fold\d\.u_stokes\."]),
    ]
    units += [Unit(f"fold{beam}", f"fold engine {beam}", [rf"u_fold{beam}\."], "fold engines") for beam in range(4)]
    units += [
        Unit("readout", "readout", [r"u_readout\."]),
        Unit("config", "AHB-Lite and configuration", [r"u_ahb_slave\.", r"u_config_regs\.", r"u_config_core\."]),
        Unit("crossings", "crossings and reset synchronizers",
             [r"u_config_cdc\.", r"u_core_reset\.", r"u_fabric_reset\."]),
    ]
    return units


LEVELS = {
    "lane": {"top": "cdd_lane", "units": lane_units, "estimates": LANE_ESTIMATES, "blocks": []},
    "top": {"top": "cdd_top", "units": top_units, "estimates": TOP_ESTIMATES, "blocks": ["cdd_lane"]},
}

OTHER = "other"
BLOCK = "lane instances"

# Liberty

@dataclass
class Cell:
    name: str
    area: float
    pins: dict
    sequential: bool = False
    clock_gate: bool = False
    macro: bool = False


LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
LIBERTY_PIN = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
LIBERTY_DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?')
LIBERTY_AREA = re.compile(r'\barea\s*:\s*([0-9.eE+-]+)')


def read_liberty(path, macro=False):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    starts = [match for match in LIBERTY_CELL.finditer(text)]
    if not starts:
        fail(f"{path}: no cell in the Liberty file")
    cells = {}
    for index, match in enumerate(starts):
        body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        area = LIBERTY_AREA.search(body)
        if not area:
            fail(f"{path}: cell {match.group(1)} has no area")
        pins = {}
        for pin in LIBERTY_PIN.finditer(body):
            name = pin.group(2)
            if "[" in name:
                continue
            direction = LIBERTY_DIRECTION.search(body, pin.end())
            if not direction:
                fail(f"{path}: pin {name} of {match.group(1)} has no direction")
            pins[name] = direction.group(1)
        cells[match.group(1)] = Cell(match.group(1), float(area.group(1)), pins,
                                     sequential=bool(re.search(r"\b(ff|latch)\s*\(", body)),
                                     clock_gate="clock_gating_integrated_cell" in body, macro=macro)
    return cells


def kit_libraries(kit):
    folder = Path(kit) / "lib" / "NLDM"
    files = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {group} {flavor} slow Liberty file in {folder}, found {len(found)}")
            files.append(found[0])
    macros = [need(folder / f"{name}.lib", "memory Liberty")
              for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64")]
    return files, macros


# Physical cells carry no logic and have no Liberty
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_\w+$")


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{},;:.#=]|\S",
                   re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}


@dataclass
class Instance:
    name: str
    master: str
    pins: list = field(default_factory=list)  # (pin, [nets])


@dataclass
class Netlist:
    path: Path
    top: str
    ports: dict = field(default_factory=dict)   # bit name: direction
    instances: dict = field(default_factory=dict)
    driver: dict = field(default_factory=dict)  # net: instance name or "port"
    loads: dict = field(default_factory=lambda: defaultdict(list))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top, library):
    path = need(path, "netlist")
    text = path.read_text(errors="replace")
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
              if not match.group(0).startswith(("//", "/*"))]

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def unparsed(position, what):
        line = text[text.rfind("\n", 0, position) + 1:text.find("\n", position)].strip()
        fail(f"{where(position)}: unparsed line ({what}): {line[:120]}")

    netlist = Netlist(path, top)
    ranges = {}
    index = 0
    count = len(tokens)

    def peek():
        if index >= count:
            fail(f"{path}: the file ends inside a statement")
        return tokens[index][0]

    def take(expected=None):
        nonlocal index
        peek()
        token, position = tokens[index]
        if expected is not None and token != expected:
            unparsed(position, f"expected '{expected}'")
        index += 1
        return token, position

    def number():
        token, position = take()
        if not token.isdigit():
            unparsed(position, "expected a number")
        return int(token)

    def span():
        take("[")
        high = number()
        low = high
        if peek() == ":":
            take(":")
            low = number()
        take("]")
        return high, low

    def bits(name, bounds):
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def reference():
        token, position = take()
        if re.match(r"\d+'", token):
            return []
        if not re.match(r"\\|[A-Za-z_]", token):
            unparsed(position, "expected a net")
        name = plain(token)
        if peek() == "[":
            return bits(name, span())
        return bits(name, ranges[name]) if name in ranges else [name]

    def expression():
        if peek() == ")":
            return []
        if peek() != "{":
            return reference()
        take("{")
        nets = reference()
        while peek() == ",":
            take(",")
            nets += reference()
        take("}")
        return nets

    # Find the module
    while index + 1 < count and not (tokens[index][0] == "module" and plain(tokens[index + 1][0]) == top):
        index += 1
    if index + 1 >= count:
        fail(f"{path}: no module {top}")
    while take()[0] != ";":
        pass

    while True:
        token, position = take()
        if token == "endmodule":
            break
        if token in DECLARATIONS:
            bounds = span() if peek() == "[" else None
            while True:
                name = plain(take()[0])
                if bounds:
                    ranges[name] = bounds
                if token != "wire":
                    for bit in (bits(name, bounds) if bounds else [name]):
                        netlist.ports[bit] = token
                separator, at = take()
                if separator == ";":
                    break
                if separator != ",":
                    unparsed(at, "expected ',' or ';'")
            continue
        if not re.match(r"[A-Za-z_]", token) or token in ("assign", "module"):
            unparsed(position, "not an instance")
        master = token
        name, at = take()
        if name == "#":
            unparsed(at, "parameters on an instance")
        name = plain(name)
        take("(")
        instance = Instance(name, master)
        while peek() != ")":
            take(".")
            pin = take()[0]
            take("(")
            nets = expression()
            take(")")
            instance.pins.append((pin, nets))
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if name in netlist.instances:
            unparsed(position, f"second instance named {name}")
        netlist.instances[name] = instance

    # Connect pins by direction
    for bit, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[bit] = "port"
        else:
            netlist.loads[bit].append("port")
    for instance in netlist.instances.values():
        cell = library.get(instance.master)
        if cell is None:
            if PHYSICAL.match(instance.master):
                continue
            fail(f"{path}: no Liberty for {instance.master} ({instance.name})")
        for pin, nets in instance.pins:
            direction = cell.pins.get(pin)
            if direction is None:
                fail(f"{path}: {instance.master} has no pin {pin} ({instance.name})")
            for net in nets:
                if direction == "output":
                    if net in netlist.driver:
                        fail(f"{path}: net {net} has two drivers")
                    netlist.driver[net] = instance.name
                else:
                    netlist.loads[net].append(instance.name)
    return netlist


# Attribution by connectivity

def shares(netlist, fixed, direction, port_unit):
    """Unit shares of every instance that fixed leaves open, from its loads or its drivers.

    An instance's share is the mean over its neighbours, each fixed neighbour counting
    wholly for its unit and each open one with the shares it got the same way."""
    neighbours = {}
    for name in netlist.instances:
        if name in fixed:
            continue
        instance = netlist.instances[name]
        found = []
        for pin, nets in instance.pins:
            for net in nets:
                if direction == "out" and netlist.driver.get(net) == name:
                    found += netlist.loads.get(net, [])
                elif direction == "in" and netlist.driver.get(net) != name and net in netlist.driver:
                    found.append(netlist.driver[net])
        neighbours[name] = found

    # Resolve in order, each instance after its open neighbours
    waiting = {name: sum(1 for other in found if other in neighbours) for name, found in neighbours.items()}
    users = defaultdict(list)
    for name, found in neighbours.items():
        for other in found:
            if other in neighbours:
                users[other].append(name)
    ready = [name for name, left in waiting.items() if left == 0]
    result = {}
    while ready:
        name = ready.pop()
        total = Counter()
        votes = 0
        for other in neighbours[name]:
            if other == "port":
                unit = port_unit.get(name)
                if unit:
                    total[unit] += 1
                    votes += 1
            elif other in fixed:
                # hard blocks stand silent, like input ports
                if fixed[other] is None:
                    continue
                total[fixed[other]] += 1
                votes += 1
            else:
                for unit, share in result[other].items():
                    total[unit] += share
                votes += 1 if result[other] else 0
        result[name] = {unit: share / votes for unit, share in total.items()} if votes else {}
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(result) != len(neighbours):
        stuck = sorted(set(neighbours) - set(result))
        fail(f"{netlist.path}: a loop through {len(stuck)} unnamed cells, such as {', '.join(stuck[:3])}")
    return result


def pick(share, tie_break, order):
    if not share:
        return None
    best = max(share.values())
    tied = [unit for unit, value in share.items() if value > best - 1e-9]
    if len(tied) > 1 and tie_break:
        best_tie = max(tie_break.get(unit, 0) for unit in tied)
        tied = [unit for unit in tied if tie_break.get(unit, 0) > best_tie - 1e-9]
    return min(tied, key=order.index)


def attribute(netlist, fixed, port_unit, order):
    """Units of the open instances: by their loads, ties and loadless cells by their drivers."""
    forward = shares(netlist, fixed, "out", port_unit)
    backward = shares(netlist, fixed, "in", {})
    units = {}
    spread = Counter()
    for name, share in forward.items():
        unit = pick(share, backward.get(name), order) or pick(backward.get(name), None, order) or OTHER
        units[name] = unit
        driven = pick(backward.get(name), None, order) or OTHER
        if driven != unit:
            spread[unit, driven] += 1
    return units, spread, forward


# Levels

def match_unit(units, name):
    for unit in units:
        if unit.pattern.match(name):
            return unit.key
    return None


ANONYMOUS = re.compile(r"^_\d+_$")


@dataclass
class Level:
    name: str
    units: list
    synth: Netlist = None
    final: Netlist = None
    synth_unit: dict = field(default_factory=dict)
    final_unit: dict = field(default_factory=dict)
    kind: dict = field(default_factory=dict)
    rows: dict = field(default_factory=dict)
    notes: dict = field(default_factory=dict)


def is_register(cell):
    return cell.sequential and not cell.clock_gate and not cell.macro


def synth_attribution(level):
    netlist = level.synth
    order = [unit.key for unit in level.units] + [OTHER, BLOCK]
    blocks = LEVELS[level.name]["blocks"]
    fixed = {}
    named_other = 0
    for name, instance in netlist.instances.items():
        if instance.master in blocks:
            fixed[name] = BLOCK
            continue
        unit = match_unit(level.units, name)
        if unit:
            fixed[name] = unit
        elif not ANONYMOUS.match(name):
            fixed[name] = OTHER
            named_other += 1

    # Stop where a unit's paths no longer match the netlist's names
    present = set(fixed.values())
    empty = [unit.title for unit in level.units if unit.key not in present]
    if empty:
        fail(f"{netlist.path}: no instance name matches the unit {', '.join(empty)}")

    # Count logic in front of a memory for its owner, since a wrapper holds only the macro and its clock gates
    wrappers = {unit.key: unit for unit in level.units if unit.group == "memories"}
    owners = [unit for unit in level.units if unit.group != "memories"]
    votes = dict(fixed)
    for name, unit in fixed.items():
        if unit in wrappers:
            votes[name] = wrappers[unit].owner or match_unit(owners, name) or OTHER
        elif unit == BLOCK:
            votes[name] = None

    units, spread, share = attribute(netlist, votes, {}, order)
    level.synth_unit = {**fixed, **units}
    level.notes["synth_named_other"] = named_other
    level.notes["synth_open"] = len(units)
    level.notes["synth_open_other"] = sum(1 for unit in units.values() if unit == OTHER)
    level.notes["synth_spread"] = spread
    level.notes["synth_split"] = sum(1 for name in units if share[name] and max(share[name].values()) <= 0.5)


# Cells that the layout adds, by name
INSERTED = [
    ("scan", re.compile(r"^scan_lockup_\d+$")),
    ("scan", re.compile(r"^scan_tie_low$")),
    ("clock", re.compile(r"^clkbuf_")),
    ("clock", re.compile(r"^\w*_root\d*$")),
    ("clock", re.compile(r"^\w+_clock_buffer$")),
    ("clock", re.compile(r"^\w+_lead_buffer$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|split|remap|load_slew|max_length|max_cap|wire|clone)\d+$")),
    ("repair", re.compile(r"^(input|output)\d+$")),
    ("repair", re.compile(r"^\w+_input\d*$")),
]


def inserted_kind(name, master):
    for kind, pattern in INSERTED:
        if pattern.match(name):
            return kind
    if master.startswith(("TIEHI", "TIELO")):
        return "repair"
    return None


def scan_twin(master):
    return re.sub(r"^DFF([HL])QN", r"SDF\1", master)


def final_attribution(level):
    synth, final = level.synth, level.final
    order = [unit.key for unit in level.units] + [OTHER, BLOCK]
    fixed = {}
    unknown = []
    for name, instance in final.instances.items():
        if PHYSICAL.match(instance.master):
            level.kind[name] = "physical"
            continue
        if name in synth.instances:
            fixed[name] = level.synth_unit[name]
            level.kind[name] = "kept"
            continue
        kind = inserted_kind(name, instance.master)
        if kind is None:
            unknown.append(f"{name} ({instance.master})")
            continue
        level.kind[name] = kind
        unit = match_unit(level.units, name)
        if unit:
            fixed[name] = unit
    if unknown:
        fail(f"{final.path}: {len(unknown)} cells of no known kind, such as {', '.join(unknown[:5])}")

    # Count output ports for the unit that drove them in synthesis
    port_driven = {}
    for net, loads in synth.loads.items():
        if "port" in loads and synth.driver.get(net) in level.synth_unit:
            port_driven[net] = level.synth_unit[synth.driver[net]]
    port_unit = {}
    for name, instance in final.instances.items():
        if name in fixed or level.kind.get(name) == "physical":
            continue
        for pin, nets in instance.pins:
            for net in nets:
                if final.driver.get(net) == name and "port" in final.loads.get(net, []):
                    port_unit[name] = port_driven.get(net, OTHER)

    open_cells = {name for name, kind in level.kind.items() if kind not in ("kept", "physical") and name not in fixed}
    physical = {name for name, kind in level.kind.items() if kind == "physical"}
    placed = {name: instance for name, instance in final.instances.items() if name not in physical}
    view = Netlist(final.path, final.top, final.ports, placed, final.driver, final.loads)
    votes = {name: (None if unit == BLOCK else unit) for name, unit in fixed.items()}
    units, spread, share = attribute(view, votes, port_unit, order)
    level.final_unit = {**fixed, **units}
    level.notes["final_open"] = len(open_cells)
    level.notes["final_open_other"] = sum(1 for name in open_cells if units[name] == OTHER)
    level.notes["final_split"] = sum(1 for name in open_cells if share[name] and max(share[name].values()) <= 0.5)


# Power

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(folder, blocks, block_folders):
    folder = Path(folder)
    report = need(folder / "report.json", "sign-off report of the power check")
    table = need(folder / "power" / "instances.tsv", "power table")
    clocks = need(folder / "power" / "clocks.log", "cell groups of the power check")
    try:
        run = json.loads(report.read_text())
    except ValueError as error:
        fail(f"{report}: unreadable ({error})")
    check = run.get("checks", {}).get("power")
    if not check:
        fail(f"{report}: no power check")
    if check.get("status") != "pass":
        fail(f"{report}: the power check did not pass ({check.get('status')})")
    figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"{report}: no figure {name}")

    # Take each hardened block's power from its own run, since the note rounds it
    block_mw = {}
    for note in check.get("notes", []):
        match = re.match(r"each (\S+) counts with the ([0-9.eE+-]+) mW of its own run", note)
        if match:
            block_mw[match.group(1)] = match.group(2)
    for block in blocks:
        if block not in block_mw:
            fail(f"{report}: the power check counts no run of {block} of its own")
        own = read_power(block_folders[block], [], {})["figures"]["power_mw"]
        if f"{own:.4g}" != block_mw[block]:
            fail(f"{report}: {block} counts with {block_mw[block]} mW, and its run in {block_folders[block]} "
                 f"gives {own:.4f} mW")
        block_mw[block] = own

    groups = {}
    for number, line in enumerate(clocks.read_text().splitlines(), 1):
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            groups[match.group(2)] = match.group(1)
        elif line.startswith("GROUP"):
            fail(f"{clocks}:{number}: unparsed line: {line[:120]}")
    if not groups:
        fail(f"{clocks}: no cell groups")

    watts = {}
    with open(table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{table}: the header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        try:
            if len(row) != len(POWER_HEADER):
                raise ValueError
            watts[row[0]] = (row[1], float(row[5]))
        except ValueError:
            fail(f"{table}:{number}: unparsed line: {line[:120]}")
    if not watts:
        fail(f"{table}: no instances")
    progress(f"power: {len(watts)} instances, {figures['power_mw']:.3f} mW in {folder}")
    return {"folder": folder, "figures": figures, "groups": groups, "watts": watts, "block_mw": block_mw}


# Table

PARTS = ("clock", "registers", "logic", "memories")
COLUMNS = ("cells", "registers", "area", "estimate", "estimate_registers", "scan_area", "lockups", "clock_buffers",
           "icgs", "hold", "repair", "resized", "layout_area", "power_block") + tuple(f"power_{part}" for part in PARTS)


def empty_row():
    return {column: 0 for column in COLUMNS}


def build(level, library, power):
    rows = {unit.key: empty_row() for unit in level.units}
    rows[OTHER] = empty_row()
    rows[BLOCK] = empty_row()
    estimates = dict(LEVELS[level.name]["estimates"])
    for unit in level.units:
        if "sixteenth turn" in unit.title:
            estimates[unit.key] = sixteenth_rotator()
    for key, terms in estimates.items():
        if key not in rows:
            continue
        rows[key]["estimate"], rows[key]["estimate_registers"] = estimate(terms)

    # Count the synthesized cells
    for name, instance in level.synth.instances.items():
        row = rows[level.synth_unit[name]]
        cell = library[instance.master]
        row["cells"] += 1
        row["registers"] += is_register(cell)
        row["area"] += cell.area

    # Add what the layout changed
    for name, instance in level.final.instances.items():
        kind = level.kind[name]
        if kind == "physical":
            continue
        row = rows[level.final_unit[name]]
        cell = library[instance.master]
        if kind == "kept":
            before = library[level.synth.instances[name].master]
            twin = scan_twin(before.name)
            if twin != before.name:
                if twin not in library:
                    fail(f"no Liberty for {twin}, the scan twin of {before.name}")
                row["scan_area"] += library[twin].area - before.area
            row["resized"] += cell.name != twin
            row["layout_area"] += cell.area - before.area
            row["icgs"] += cell.clock_gate
            continue
        row["layout_area"] += cell.area
        if kind == "scan":
            row["scan_area"] += cell.area
            row["lockups"] += cell.sequential
        elif kind == "clock":
            row["clock_buffers"] += 1
        elif kind == "hold":
            row["hold"] += 1
        else:
            row["repair"] += 1
    removed = 0
    for name, instance in level.synth.instances.items():
        if name not in level.final.instances:
            row = rows[level.synth_unit[name]]
            row["repair"] -= 1
            row["layout_area"] -= library[instance.master].area
            removed += 1
    level.notes["removed"] = removed

    # Split the workload power
    watts = power["watts"]
    missing = sorted(set(level.final.instances) - set(watts))
    if missing:
        fail(f"the power table has no row for {len(missing)} cells of the final netlist, "
             f"such as {', '.join(missing[:3])}")
    unplaced = sorted(name for name, (master, _) in watts.items()
                      if name not in level.final.instances and not PHYSICAL.match(master))
    if unplaced:
        fail(f"the power table names {len(unplaced)} cells that the final netlist lacks, "
             f"such as {', '.join(unplaced[:3])}")
    physical_mw = 0.0
    for name, (master, value) in watts.items():
        if name not in level.final.instances or level.kind[name] == "physical":
            physical_mw += value * 1e3
            continue
        if library[master].macro:
            part = "memories"
        else:
            part = {"clock": "clock", "sequential": "registers"}.get(power["groups"].get(name), "logic")
        rows[level.final_unit[name]][f"power_{part}"] += value * 1e3
    level.notes["physical_mw"] = physical_mw
    for instance in level.final.instances.values():
        if instance.master in power["block_mw"]:
            rows[BLOCK]["power_block"] += power["block_mw"][instance.master]
    level.rows = rows


def check_totals(level, library, power):
    """Hold the sums over the units against the netlists' own totals and the sign-off's power."""
    rows = level.rows.values()

    # Count instance statements apart from the parser
    for netlist in (level.synth, level.final):
        text = netlist.path.read_text(errors="replace")
        statements = len(re.findall(r"^\s*(?!module\b)[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
        if statements != len(netlist.instances):
            fail(f"{netlist.path} has {statements} instance statements, and {len(netlist.instances)} were read")
    statements = len(level.synth.instances)
    cells = sum(row["cells"] for row in rows)
    if cells != statements:
        fail(f"the units hold {cells} cells, and {level.synth.path} has {statements} instances")
    area = sum(library[instance.master].area for instance in level.synth.instances.values())
    if abs(sum(row["area"] for row in rows) - area) > 1e-6 * area:
        fail(f"the units hold {sum(row['area'] for row in rows):.3f} um2, and the netlist {area:.3f} um2")
    flops = sum(1 for instance in level.synth.instances.values() if is_register(library[instance.master]))
    if sum(row["registers"] for row in rows) != flops:
        fail(f"the units hold {sum(row['registers'] for row in rows)} registers, and the netlist {flops}")

    # Turn the synthesized area into the final one
    final_area = sum(library[instance.master].area for name, instance in level.final.instances.items()
                     if level.kind[name] != "physical")
    added = sum(row["layout_area"] for row in rows)
    if abs(area + added - final_area) > 1e-6 * final_area:
        fail(f"synthesis {area:.3f} um2 and the layout additions {added:.3f} um2 miss the final {final_area:.3f} um2")
    kinds = Counter(level.kind.values())
    inserted = sum(row["repair"] + row["hold"] + row["clock_buffers"] for row in rows) + level.notes["removed"]
    lockups = sum(1 for name, kind in level.kind.items()
                  if kind == "scan" and library[level.final.instances[name].master].sequential)
    if inserted != kinds["repair"] + kinds["hold"] + kinds["clock"] or sum(row["lockups"] for row in rows) != lockups:
        fail("the units do not hold every inserted cell once")

    # Match the sign-off's total power
    figures = power["figures"]
    blocks = level.rows[BLOCK]["power_block"]
    total = sum(row[f"power_{part}"] for row in rows for part in PARTS) + level.notes["physical_mw"]
    if abs(total + blocks - figures["power_mw"]) > 1e-6 * figures["power_mw"]:
        fail(f"the units draw {total:.4f} mW and the blocks' own runs {blocks:.4f} mW, "
             f"and the sign-off {figures['power_mw']:.4f} mW")
    parts = {part: sum(row[f"power_{part}"] for row in rows) for part in PARTS}
    parts["logic"] += level.notes["physical_mw"]
    parts["memories"] += blocks
    groups = {"clock": "clock", "registers": "sequential", "logic": "combinational", "memories": "macro"}
    for part, figure in groups.items():
        if abs(parts[part] - figures[f"{figure}_power_mw"]) > 1e-6 * figures["power_mw"]:
            fail(f"the units' {part} draw {parts[part]:.4f} mW, and the sign-off's {figure} group "
                 f"{figures[figure + '_power_mw']:.4f} mW")
    level.notes["block_run_mw"] = blocks
    level.notes["synth_cells"] = statements
    level.notes["synth_area"] = area
    level.notes["final_area"] = final_area


def count(value, signed=False):
    value = round(value)
    return f"{value:+,}" if signed and value else f"{value:,}"


def um2(value, signed=False):
    text = f"{value:+,.1f}" if signed else f"{value:,.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def mw(value):
    return f"{value:.3f}"


HEADER = ["Unit", "Cells", "Registers", "Area (um2)", "Estimate (cells)", "Estimate (registers)",
          "Scan (um2)", "Lockup latches", "Clock buffers", "ICGs", "Hold buffers", "Repair (cells)", "Resized",
          "Layout adds (um2)", "Clock tree (mW)", "Registers (mW)", "Logic (mW)", "Memories (mW)", "Total (mW)"]


def table_row(title, row, estimated=True, parts=True):
    power = [row[f"power_{part}"] for part in PARTS]
    return ([title, count(row["cells"]), count(row["registers"]), um2(row["area"]),
             count(row["estimate"]) if estimated else "", count(row["estimate_registers"]) if estimated else "",
             um2(row["scan_area"], True), count(row["lockups"]), count(row["clock_buffers"]), count(row["icgs"]),
             count(row["hold"]), count(row["repair"], True), count(row["resized"]), um2(row["layout_area"], True)]
            + ([mw(value) for value in power] if parts else [""] * len(PARTS)) + [mw(sum(power) + row["power_block"])])


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    return lines + [""]


def add_rows(rows):
    total = empty_row()
    for row in rows:
        for column in total:
            total[column] += row[column]
    return total


def section(level, power, build, release=None):
    settings = LEVELS[level.name]
    top = settings["top"]
    heading = top + (f" in release {release}" if release else "")
    notes = level.notes
    titles = {unit.key: unit.title for unit in level.units} | {OTHER: OTHER}
    units = level.units + [Unit(OTHER, OTHER, [])]
    rows = [table_row(unit.title, level.rows[unit.key]) for unit in units]
    shown = [level.rows[unit.key] for unit in units]
    blocks = level.rows[BLOCK]
    if settings["blocks"]:
        rows.append(table_row(f"lane instances ({blocks['cells']}, hard blocks)", blocks, estimated=False, parts=False))
        shown.append(blocks)
    rows.append(table_row("total", add_rows(shown), parts=not settings["blocks"]))

    text = [heading, "~" * len(heading), ""]
    text += list_table(HEADER, rows)

    # Add up groups of units
    groups = defaultdict(list)
    for unit in level.units:
        if unit.group:
            groups[unit.group].append(level.rows[unit.key])
    group_rows = [table_row(group, add_rows(members)) for group, members in groups.items()]
    if level.name == "lane":
        engine = add_rows(level.rows[unit.key] for unit in level.units if unit.group.startswith("FFT"))
        group_rows.append(table_row("FFT engine, all stages", engine))
    else:
        engines = add_rows(groups["fold engines"])
        mean = {column: value / 4 for column, value in engines.items()}
        group_rows.append(table_row("fold engine, mean of four", mean))
    text += ["These groups add up rows of the table:", ""]
    text += list_table(HEADER, group_rows)

    synth_path = build / top / "synth" / f"{top}.v"
    final_path = build / top / "final" / f"{top}.v"
    largest = notes["synth_spread"].most_common(3)
    moves = [f"{number:,} from {titles[unit]} to {titles[driven]}" for (unit, driven), number in largest]
    moves = ", ".join(moves[:-1]) + " and " + moves[-1] if len(moves) > 1 else "".join(moves)
    named = (f"beside the {notes['synth_named_other']:,} named cells that lie outside every unit"
             if notes["synth_named_other"] else "and no named cell lies outside every unit")
    text += [
        f"Cells, registers and area are those of {synth_path}, with the slow-corner Liberty areas, and "
        f"macros count as cells. The rows add up to the netlist's {notes['synth_cells']:,} cells and "
        f"{notes['synth_area']:,.3f} um2, and with the layout additions to the {notes['final_area']:,.3f} um2 of "
        f"{final_path}, where fill, decap and tap cells are left out.",
        "",
        f"A cell whose name carries its hierarchy (registers, clock gates, macros) belongs to the unit of that path. "
        f"The other {notes['synth_open']:,} cells are attributed by connectivity. Each takes the unit that receives "
        f"most of its output: a named load counts wholly for its unit, and an unnamed load with the shares it got "
        f"in the same way. Ties, and cells with no load that counts, go by their drivers. Logic in front of a memory "
        f"counts for the memory's owner, because a wrapper holds only the macro and its clock gates. Ports"
        + (" and lanes count for no unit." if settings["blocks"] else " count for no unit."),
        "",
        f"This rule leaves {notes['synth_open_other']:,} cells in other, {named}. In {notes['synth_split']:,} "
        f"cells no unit takes more than half of the output. Attributed by their drivers, "
        f"{sum(notes['synth_spread'].values()):,} cells would change unit, among them {moves}. A row therefore holds "
        f"the logic that feeds its unit's registers, with the outputs of a neighbour that reach them unregistered.",
        "",
        f"The layout columns compare {final_path} with the synthesized netlist. Scan is the area that the scan flops "
        f"add over the plain ones, with the lockup latches. Clock buffers are those of the clock tree, and ICGs the "
        f"unit's clock gates. Repair counts the cells that timing and electrical repair add (rebuffer, split, remap, "
        f"load_slew and max_length buffers, port buffers and tie cells), less the {notes['removed']:,} synthesized "
        f"cells that repair removed. Resized counts the kept cells whose size or threshold changed, the scan swap "
        f"aside. Layout adds is the area that all of these add. An inserted cell takes its unit by the same rule over "
        f"the final netlist, in which a kept cell counts for its synthesized unit and an output port for the unit "
        f"that drove it in synthesis. This leaves {notes['final_open_other']:,} of the {notes['final_open']:,} "
        f"inserted cells in other, and in {notes['final_split']:,} of them no unit takes more than half.",
        "",
    ]
    figures = power["figures"]
    own = figures["power_mw"] - notes["block_run_mw"]
    text.append(
        f"Power is that of the sign-off's power check at the workload in {power['folder']}, "
        f"{figures['power_mw']:.3f} mW, split by the check's own groups: the clock tree (cells whose output carries "
        f"a clock, the ICGs among them), registers, memories (macros) and logic (the rest). Fill, decap and tap cells "
        f"draw {notes['physical_mw']:.3f} mW, and each column adds up to the check's own figure for its group.")
    if settings["blocks"]:
        each = ", ".join(f"{value:.3f} mW" for value in power["block_mw"].values())
        text[-1] += (f" Each lane counts with the {each} of its own run, as the check counts it, so the top's own "
                     f"cells draw {own:.3f} mW.")
    return text + [""]


def cost_table():
    rows = [[what[0].upper() + what[1:], f"{cells:g}"] for cells, what in COST.values()]
    return list_table(["Item", "Cells"], rows)


def run_level(name, arguments, library):
    settings = LEVELS[name]
    top = settings["top"]
    folder = arguments.build / top
    for block in settings["blocks"]:
        view = need(arguments.build / block / "views" / f"{block}_slow.lib", f"timing view of {block}")
        library.update(read_liberty(view, macro=True))
    synth_path = folder / "synth" / f"{top}.v"
    level = Level(name, settings["units"](need(synth_path, "synthesized netlist").read_text()))
    for unit in level.units:
        unit.pattern = re.compile("|".join(f"(?:{path})" for path in unit.paths))

    synth_path = folder / "synth" / f"{top}.v"
    progress(f"{name}: reading {synth_path}")
    level.synth = read_netlist(synth_path, top, library)
    progress(f"{name}: attributing the unnamed ones of {len(level.synth.instances)} synthesized cells")
    synth_attribution(level)

    final_path = folder / "final" / f"{top}.v"
    progress(f"{name}: reading {final_path}")
    level.final = read_netlist(final_path, top, library)
    progress(f"{name}: attributing the inserted ones of {len(level.final.instances)} final cells")
    final_attribution(level)

    power_folder = Path(arguments.power.format(level=name))
    progress(f"{name}: reading the power check in {power_folder}")
    block_folders = {block: Path(arguments.power.format(level=level)) for level, other in LEVELS.items()
                     for block in settings["blocks"] if other["top"] == block}
    power = read_power(power_folder, settings["blocks"], block_folders)
    build(level, library, power)
    check_totals(level, library, power)
    notes = level.notes
    progress(f"{name}: the units add up to {notes['synth_cells']} cells, {notes['synth_area']:.3f} um2 after "
             f"synthesis, {notes['final_area']:.3f} um2 after routing and {power['figures']['power_mw']:.3f} mW")
    return section(level, power, arguments.build, arguments.release)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", choices=sorted(LEVELS), default=["lane", "top"])
    parser.add_argument("--build", type=Path, default=Path("build"),
                        help="folder that holds LEVEL/synth and LEVEL/final")
    parser.add_argument("--power", default="build/power-{level}",
                        help="output folder of the sign-off's power check, where {level} stands for lane or top")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--output", type=Path, help="reStructuredText file, else standard output")
    parser.add_argument("--source", help="what the databases are, for the first line (default: their folder)")
    parser.add_argument("--release", help="release the databases belong to, for the headings, so that the tables "
                        "of several releases can stand in one document")
    arguments = parser.parse_args()

    # Remove the old table first, so that a failed run leaves none behind
    started = time.time()
    if arguments.output:
        arguments.output.unlink(missing_ok=True)
    try:
        cell_files, macro_files = kit_libraries(arguments.kit)
        progress(f"reading {len(cell_files)} cell and {len(macro_files)} memory Liberty files")
        library = {}
        for path in cell_files:
            library.update(read_liberty(path))
        for path in macro_files:
            library.update(read_liberty(path, macro=True))
        sections = []
        for name in arguments.level:
            sections += run_level(name, arguments, library)
    except TableError as error:
        print(f"unit_table: FAIL {error}", flush=True)
        return 1

    source = arguments.source or f"the databases in {arguments.build}"
    title = "Cells and power by unit" + (f" in release {arguments.release}" if arguments.release else "")
    text = [f".. Generated by scripts/unit_table.py (make unit-table) from {source}; do not edit.", "",
            title, "-" * len(title), "",
            "Each level's table gives, for each unit, its synthesized cells beside an estimate from its arithmetic, "
            "what the layout adds to it, and its power at the workload. You regenerate it with ``make unit-table`` "
            "once the sign-off's power check has run at both levels, and the script's --build and --power options "
            "point it at another release's databases.", "",
            "The estimate counts each operator, register and delay-line bit of a unit's RTL at the costs below, the "
            "same for every unit. The kit's flops and full adders give inverted outputs (QN, CON and SN), so a "
            "register bit and an adder bit each count the inverter that restores the polarity. Its flops have no "
            "enable or reset either, so a held or reset register bit counts one more cell.", ""]
    text += cost_table() + sections
    text = "\n".join(text).rstrip() + "\n"
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
        progress(f"wrote {arguments.output} in {time.time() - started:.0f} s")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
