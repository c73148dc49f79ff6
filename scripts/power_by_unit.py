#!/usr/bin/env python3
"""Power of two sign-off runs side by side, by unit, from the per-instance
tables (power/instances.tsv) that the sign-off power check writes.

usage: power_by_unit.py BASE.tsv ECO.tsv
"""
import collections
import csv
import re
import sys

UNITS = r'(gen_bank\[\d\]\.u_bank|u_crossbar|u_epoch_unit|u_state_memory|u_result_memory|u_register_port|u_sample_buffer)'
COLUMNS = ('internal_w', 'switching_w', 'leakage_w', 'total_w')


def load(path):
    table = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter='\t'):
            table[row['instance']] = (row['cell'], [float(row[column]) for column in COLUMNS])
    if not table:
        sys.exit(f'power_by_unit: no instances in {path}')
    return table


def unit_of(name, cell):
    name = name.replace('\\', '')
    if 'sram' in cell:
        return 'SRAM macros'
    if re.match(r'(clk|clkgated)', name) or re.search(r'clkbuf|clkinv|clkdlybuf', cell):
        return 'clock tree'
    if 'sdlclkp' in cell:
        return 'clock gates'
    lane = re.match(r'(gen_lane\[\d\]\.u_lane)(/gen_bank\[\d\]\.u_(accumulators|queue))?', name)
    if lane:
        return lane.group(1) + ('/' + lane.group(3) if lane.group(3) else '')
    unit = re.match(UNITS, name)
    if unit:
        return unit.group(1)
    # Repair buffers, diodes and port buffers that the flow adds at the top
    return 'top level: ' + re.sub(r'[0-9_]+$', '', name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, eco = load(sys.argv[1]), load(sys.argv[2])
    totals = collections.defaultdict(lambda: [0.0] * 4)
    for name in set(base) | set(eco):
        cell = (base.get(name) or eco.get(name))[0]
        before = base[name][1] if name in base else [0.0] * 4
        after = eco[name][1] if name in eco else [0.0] * 4
        for index in range(4):
            totals[unit_of(name, cell)][index] += after[index] - before[index]

    print('base %.3f mW, eco %.3f mW over the instance tables' %
          (sum(v[1][3] for v in base.values()) * 1e3, sum(v[1][3] for v in eco.values()) * 1e3))
    added = [name for name in eco if name not in base]
    print('cells only in eco: %d, %.3f mW' % (len(added), sum(eco[name][1][3] for name in added) * 1e3))
    print('%-40s %9s %9s %9s %9s' % ('eco minus base, mW', 'internal', 'switching', 'leakage', 'total'))
    for unit, values in sorted(totals.items(), key=lambda item: -abs(item[1][3])):
        if abs(values[3]) < 0.02e-3:
            continue
        print('%-40s %9.3f %9.3f %9.4f %9.3f' % (unit, *(value * 1e3 for value in values)))


main()
