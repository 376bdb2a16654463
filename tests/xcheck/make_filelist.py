#!/usr/bin/env python3
# File list for a bench of netlists

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'tests/scan'))
import cells_from_liberty  # noqa: E402

MODELS = sorted(ROOT.glob('rtl/sram_models/*.sv')) + [ROOT / 'tb/models/ICGx1_ASAP7_75t_R.sv']
HAND_CELLS = sorted((ROOT / 'tests/scan/cells').glob('*.sv'))
BENCH = ROOT / 'tests/xcheck/xcheck_tb.sv'


def check_netlist(path, module, instance=None):
    """Stops unless the netlist defines the module and, if given, places the instance's module"""
    if not path.is_file():
        raise SystemExit(f'filelist: missing {path}')
    text = path.read_text()
    if module not in cells_from_liberty.MODULE.findall(text):
        raise SystemExit(f'filelist: no module {module} in {path}')
    if instance and not re.search(rf'^\s*{instance}\s+\S+\s*\(', text, re.M):
        raise SystemExit(f'filelist: {path} places no {instance}')


def main():
    parser = argparse.ArgumentParser(description='Writes the file list of a bench of netlists')
    parser.add_argument('--top-netlist', help='netlist of cdd_top (none for a bench of the lane)')
    parser.add_argument('--lane-netlist', required=True, help='netlist of cdd_lane')
    parser.add_argument('--out', required=True, help='folder for the generated files')
    parser.add_argument('--liberty', nargs='*', help='Liberty files (default: the kit TT views)')
    parser.add_argument('--bench', default=str(BENCH), help='the bench, last in the list')
    parser.add_argument('--name', default='xcheck.f', help='name of the list')
    arguments = parser.parse_args()

    bench = Path(arguments.bench).absolute()
    lane = Path(arguments.lane_netlist).absolute()
    for path in MODELS + HAND_CELLS + [bench]:
        if not path.is_file():
            raise SystemExit(f'filelist: missing {path}')
    netlists = [lane]
    if arguments.top_netlist:
        top = Path(arguments.top_netlist).absolute()
        check_netlist(top, 'cdd_top', 'cdd_lane')
        print(f'filelist: cdd_top from {top}')
        netlists.insert(0, top)
    check_netlist(lane, 'cdd_lane')
    print(f'filelist: cdd_lane from {lane}')

    # model the cells from Liberty
    out = Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    cells = out / 'cells.sv'
    cells_from_liberty.generate_for_netlists(netlists, MODELS + HAND_CELLS, cells, arguments.liberty)

    # write the list, the bench last
    files = HAND_CELLS + [cells] + MODELS + netlists + [bench]
    filelist = out / arguments.name
    filelist.write_text('\n'.join(['--timescale 1ns/1ps'] + [str(path) for path in files]) + '\n')
    print(f'filelist: {filelist}')


if __name__ == '__main__':
    sys.exit(main())
