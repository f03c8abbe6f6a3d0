#!/usr/bin/env python3
"""Timing checks of the final layout's SDF for the gate-level runs with delays.

Two changes are made to the TIMINGCHECK entries, and each is counted in the summary:

* For the testbench's runs, the setup and hold checks of the scan-data pin SCD are dropped. There
  scan_en is held at 0, so every scan flop takes D and SCD is not sampled. The scan chains pass
  through lockup latches from one clock domain into the next, so SCD moves at another clock's
  phase, and the kit's models check it whatever SCE is. With --keep-scan-data (the scan-shift
  run, where SCD is sampled) they stay in. The checks of D stay in either way: sign-off times
  them in both modes.
* A negative setup, hold, recovery or removal limit is raised to zero. This only widens the window
  in which the check forbids a change, so a run that passes the raised checks also passes the
  kit's. The simulator's own handling of negative limits, which moves signals by delays of its
  own, is then not needed.

The SRAM macros' checks are left as they are: the kit's SRAM models, which the run uses, state
the condition of each check (an address check only at an edge where the port reads or writes,
and so on) as the kit's Liberty does.

usage: prepare_sdf.py [--keep-scan-data] IN.sdf OUT.sdf
"""
import re
import sys

CHECK = re.compile(r'^(\s*)\((SETUP|HOLD|RECOVERY|REMOVAL) (\((?:posedge|negedge) [^()]+\)|[^\s()]+) '
                   r'(\((?:posedge|negedge) [^()]+\)|[^\s()]+) \(([^()]*)\)\)\s*$')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def pin_of(event):
    return event.strip('()').split()[-1]


def main():
    arguments = sys.argv[1:]
    keep_scan_data = bool(arguments) and arguments[0] == '--keep-scan-data'
    if keep_scan_data:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    source, target = arguments
    dropped = raised = kept = 0
    in_check = False
    with open(source) as stream, open(target, 'w') as out:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith('(TIMINGCHECK'):
                in_check = True
            elif in_check and stripped.startswith('(') and not stripped.startswith('(SETUP') \
                    and not stripped.startswith('(HOLD') and not stripped.startswith('(RECOVERY') \
                    and not stripped.startswith('(REMOVAL') and not stripped.startswith('(WIDTH'):
                sys.exit(f'prepare_sdf: unknown timing check: {stripped}')
            elif stripped == ')':
                in_check = False
            if in_check and re.match(r'\s*\((SETUP|HOLD|RECOVERY|REMOVAL) ', line):
                match = CHECK.match(line)
                if not match:
                    sys.exit(f'prepare_sdf: unparsed timing check: {stripped}')
                indent, kind, data, reference, values = match.groups()
                if kind in ('SETUP', 'HOLD') and pin_of(data) == 'SCD' and not keep_scan_data:
                    dropped += 1
                    continue
                numbers = NUMBER.findall(values)
                if not numbers:
                    sys.exit(f'prepare_sdf: timing check without a limit: {stripped}')
                if any(float(n) < 0 for n in numbers):
                    values = NUMBER.sub(lambda m: '0.0000' if float(m.group()) < 0 else m.group(), values)
                    raised += 1
                else:
                    kept += 1
                line = f'{indent}({kind} {data} {reference} ({values}))\n'
            out.write(line)
    if kept + raised == 0:
        sys.exit('prepare_sdf: no timing check found')
    print(f'SDF checks: {kept + raised} kept, {raised} of them raised to zero, {dropped} on SCD dropped')


if __name__ == '__main__':
    main()
