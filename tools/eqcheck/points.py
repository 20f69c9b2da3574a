#!/usr/bin/env python3
# ============================================================================
# points.py : register pins that differ between two netlists
# ============================================================================

import json
import re
import sys

PIN_OF_POINT = {'data': 'D', 'clear': 'RESET_B', 'preset': 'SET_B', 'clock': 'CLK'}


def placeholders(before, after, out):
    """Give the earlier netlist a constant register for each one that only the
    later netlist has, since the job pairs registers one to one."""
    text_before = open(before).read()
    text_after = open(after).read()
    cell = re.compile(r'^\s*(sg13g2_\w*df\w*)\s+\\(\S+)\s+\((.*?)\);', re.M | re.S)
    names_before = {match.group(2) for match in cell.finditer(text_before)}
    wires_before = set(re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+);', text_before, re.M))
    lines = []
    for match in cell.finditer(text_after):
        if match.group(2) in names_before:
            continue
        clock = re.search(r'\.CLK\(([^)]*)\)', match.group(3)).group(1).strip()
        if clock.lstrip('\\') not in wires_before and clock not in wires_before:
            raise SystemExit(f'points: clock {clock} of {match.group(2)} is not in {before}')
        index = len(lines)
        lines.append(f'  wire placeholder_{index};\n'
                     f'  {match.group(1)} \\{match.group(2)}  (\n'
                     f'    .Q(placeholder_{index}),\n    .CLK({clock}),\n'
                     f"    .D(1'b0),\n    .RESET_B(1'b1)\n  );\n")
    end = text_before.rindex('endmodule')
    with open(out, 'w') as stream:
        stream.write(text_before[:end] + ''.join(lines) + text_before[end:])
    print(f'points: {len(lines)} placeholder registers for registers that only {after} has')


def points(report, out):
    data = json.load(open(report))
    diagnosis = data.get('diagnosis') or {}
    if data.get('verdict') not in ('INCONCLUSIVE', 'NOT_EQUIVALENT', 'EQUIVALENT'):
        raise SystemExit(f'points: verdict {data.get("verdict")}: {data.get("why")}')
    if diagnosis.get('undecided', 1) != 0:
        raise SystemExit(f'points: {diagnosis.get("undecided")} points not decided')
    if diagnosis.get('unmatched'):
        raise SystemExit(f'points: unpaired registers {diagnosis["unmatched"]}')
    failing = diagnosis.get('failing', [])
    if len(failing) != diagnosis.get('failing_found', -1):
        raise SystemExit('points: the report lists fewer differences than it found')
    with open(out, 'w') as stream:
        for item in failing:
            name, kind = item['candidate'].rsplit(':', 1)
            if kind not in PIN_OF_POINT:
                raise SystemExit(f'points: point kind {kind} of {name} is not handled')
            stream.write(f'{name} {PIN_OF_POINT[kind]}\n')
    print(f'points: {len(failing)} register inputs differ')


if __name__ == '__main__':
    if sys.argv[1] == 'placeholders':
        placeholders(*sys.argv[2:5])
    elif sys.argv[1] == 'points':
        points(*sys.argv[2:4])
    else:
        raise SystemExit('usage: points.py placeholders BEFORE AFTER OUT | points REPORT OUT')
