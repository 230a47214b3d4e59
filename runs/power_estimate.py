#!/usr/bin/env python3
"""Split a sign-off run's activity file for runs/power_estimate.tcl.

Writes the activity of every pin whose instance a later layout keeps by name
(data.tcl) and the gated-clock activity of each clock gate of the RTL
(gates.tcl). Tree, gate and repair cells are left out of data.tcl, since a new
layout gives the same names to other cells.
"""
import re
import sys

ENTRY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
NEW_CELLS = re.compile(r'^(clkbuf|hold|rebuffer|split|load_slew|max_length|wire|max_cap|input\d|output\d|place\d)'
                       r'|icg|_clock_(feed|driver)')
GATE_OUTPUT = re.compile(r'(.*\.u_icg)(_copy\d+)?\.GCLK$')


def tcl_name(name):
    return name.replace('[', '\\[').replace(']', '\\]').replace('$', '\\$')


def main(activity_file, out_dir):
    data = []
    gates = {}
    with open(activity_file) as stream:
        for line in stream:
            line = line.rstrip('\n')
            if not line.startswith('set "::so::activity('):
                continue
            match = ENTRY.match(line)
            if not match:
                sys.exit(f'unparsed activity line: {line[:120]}')
            name = match.group(1).replace('\\', '')
            density, duty = float(match.group(2)), float(match.group(3))
            gate = GATE_OUTPUT.match(name)
            if gate:
                gates.setdefault(gate.group(1), (density, duty))
            if NEW_CELLS.search(name):
                continue
            data.append((name, density, duty))
    if not data or not gates:
        sys.exit(f'{activity_file}: no pin or no clock gate activity')
    with open(f'{out_dir}/data.tcl', 'w') as stream:
        for name, density, duty in data:
            stream.write(f'set "a({tcl_name(name)})" {{{density:g} {duty:g}}}\n')
    with open(f'{out_dir}/gates.tcl', 'w') as stream:
        for name, (density, duty) in sorted(gates.items()):
            stream.write(f'set "g({tcl_name(name)})" {{{density:g} {duty:g}}}\n')
    print(f'{len(data)} pins, {len(gates)} clock gates')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: power_estimate.py SIGNOFF_RUN/activity/activity.tcl OUT_DIR')
    main(sys.argv[1], sys.argv[2])
