#!/usr/bin/env python3
# =============================================================================
# bist_table.py : per-macro BIST results from the netlist run logs
# =============================================================================

import argparse
import pathlib
import re
import sys

RUN = re.compile(r'^bist monitor: run (\d+) started from (AHB|the TAP), DONE read through '
                 r'(?:AHB|the TAP) after (\d+) core cycles, fail map ([0-9a-fx]{3})$')
MARCH = re.compile(r'^bist march: run (\d+), (\S+): (\d+) words, (\d+) writes and (\d+) reads in order, '
                   r'cycles (\d+) to (\d+) of the run$')
MACRO_CELL = re.compile(r'^\s*(fake\w+)\s+\\?(\S+)\s+\(', re.MULTILINE)


def read_log(path):
    runs = {}
    marches = {}
    text = path.read_text() if path.exists() else ''
    for line in text.splitlines():
        found = RUN.match(line)
        if found:
            number, source, cycles, fail_map = found.groups()
            runs[int(number)] = ('AHB' if source == 'AHB' else 'TAP', int(cycles), fail_map)
        found = MARCH.match(line)
        if found:
            number, macro, words, writes, reads, first, last = found.groups()
            marches[(int(number), macro)] = (int(words), int(writes) + int(reads), int(first), int(last))
    passed = ('\nBENCH PASS\n' in text and '\nBIST MONITOR PASS\n' in text
              and 'BENCH ERROR' not in text and 'BIST MONITOR ERROR' not in text)
    return runs, marches, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--bist', required=True, help='folder of the test=bist log')
    parser.add_argument('--macros', required=True, help='folder of the one-macro stuck-bit logs')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--order', required=True, help='macro paths in fail map order, bit 0 first')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    order = args.order.split()
    cells = {name: cell for cell, name in MACRO_CELL.findall(pathlib.Path(args.netlist).read_text())}
    runs, marches, bist_passed = read_log(pathlib.Path(args.bist) / 'test=bist.log')

    # Runs 1 and 2 of the bist test are started from AHB and from the TAP
    starts = {runs[number][0]: number for number in (1, 2) if number in runs}
    if set(starts) != {'AHB', 'TAP'}:
        sys.exit('bist_table: the bist log has no AHB and TAP runs')

    header = ('Macro', 'Type', 'Words', 'Ops', 'Last op AHB', 'Last op TAP',
              'From AHB', 'From TAP', 'Stuck at 1', 'Stuck at 0')
    rows = []
    failed = 0
    for bit, macro in enumerate(order):
        row = [macro, cells.get(macro, 'missing'), '', '', '', '']
        words = ops = None
        for column, source in ((4, 'AHB'), (5, 'TAP')):
            number = starts[source]
            march = marches.get((number, macro))
            if march:
                words, ops, _, last = march
                row[column] = str(last)
        row[2] = str(words) if words else '-'
        row[3] = str(ops) if ops else '-'

        for source in ('AHB', 'TAP'):
            number = starts[source]
            fail_map = runs[number][2]
            good = bist_passed and (number, macro) in marches and not int(fail_map, 16) >> bit & 1
            row.append('pass' if good else 'FAIL')
            failed += not good

        for value in ('1', '0'):
            name = f'test=bist_fault,mem_fault={value},mem_fault_macro={macro}.log'
            stuck_runs, _, passed = read_log(pathlib.Path(args.macros) / name)
            maps = sorted({fail_map for _, _, fail_map in stuck_runs.values()})
            good = passed and len(stuck_runs) == 2 and maps == [f'{1 << bit:03x}']
            row.append(f"{'/'.join(maps) or 'none'} {'named' if good else 'FAIL'}")
            failed += not good
        rows.append(row)

    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    lines = ['  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip()
             for line in [header] + rows]
    for number, (source, cycles, fail_map) in sorted(runs.items()):
        lines.append(f'run {number} of test=bist from {source}: {cycles} core cycles to DONE, fail map {fail_map}')
    lines.append(f'bist_table: {len(order)} macros, {failed} results failed')
    pathlib.Path(args.out).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
