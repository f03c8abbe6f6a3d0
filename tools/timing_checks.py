#!/usr/bin/env python3
"""Judgement of one gate-level run with delays (tools/timing_sim.sh, tools/timing_scan.sh).

The run passes when all of these hold:

* the simulator exited 0, and the bench printed exactly one line that starts with its verdict word
  (--verdict: BENCH for the testbench, SCAN for the scan-shift bench), and that line is the word
  and PASS (BENCH PASS, or SCAN PASS: followed by the number of chains);
* the simulator's SDF summary line is there and shows every cell matched, every IOPATH and every
  timing check applied, no parse error and no skipped construct, and exactly as many
  INTERCONNECT entries left unresolved as the SDF has entries whose load is not an instance of
  the netlist (antenna diodes and bond pads, which the layout has and the netlist does not);
  every instance annotated but the SRAMs, each of which keeps its two BIST clock paths at the
  model's default (those clocks are tied off);
* every row of the timing-check report is read, their number equals the simulator's count, and
  every row is one of
  - a check before the bench first releases rst_n (--start-ns): registers start at 0 while the
    clocks run and the reset spreads;
  - in the testbench's runs (not the scan shift, where test mode puts every domain on core_clk),
    a setup or hold check on the first stage (``sample``) of a synchronizer, ``u_*_sync.sample``,
    whose input comes from another clock domain by design;
  - in the testbench's runs, a recovery or removal check on a stage of a reset synchronizer,
    ``u_*_sync.stages[N]``, whose reset is released asynchronously by design;
  - with --window-ns, a setup or hold check, on any register, clock gate or SRAM pin, within that
    long after a reset is asserted (``TSIM event: reset asserted`` from
    scripts/timing_sim/events.v): the
    clear reaches the registers while their clocks run, and the outputs of the cleared registers
    reach data inputs at any time in that stretch. The specification (section Resets) clears the
    registers from the assertion on, and reads no SRAM word written before a reset: the frame
    store only through the slot-valid vector, which a reset clears (section Frame store), a parent
    word only for a label that a link made CHILD after it (section Label table), and a record only
    for a root that a fresh run wrote after it (section Record unit). The kit's SRAM models report
    a missed check and do not act on it, so the bench cannot show this; the specification does.
With --window-ns, the monitor's start line must stand exactly once and each of its event lines
must be read; without it, no monitor line may stand. With --capture-reference (the scan-shift
run with +capture), each chain's captured bits (``capture chain N: ...``, 0, 1 or x) must equal
those of the reference run, the same netlist without delays, bit for bit, unknown bits included;
--scan-order names the flip-flop of each bit in the report.
Anything else fails, and the first rows of each kind are printed, with the number of rows that
each reset assertion allowed.

usage: timing_checks.py --log RUN.log --exit CODE --report CHECKS.txt --sdf CHECKS.sdf
                        --netlist NETLIST.v --start-ns T --srams N [--window-ns W] [--verdict WORD]
                        [--capture-reference REF.log --scan-order ORDER.txt]
"""
import argparse
import bisect
import re
import sys
from collections import Counter

HEADER = ['t', 'instance', 'cell', 'check', 't_ref', 't_event', 'limit', 'short_by']
SYNC_SAMPLE = re.compile(r'\.u_\w+_sync\.sample(\[\d+\])?\$')
RESET_STAGE = re.compile(r'\.u_\w+_sync\.stages\[\d+\]\$')
DATA_CHECKS = {'$setup', '$hold', '$setuphold'}
RESET_CHECKS = {'$recovery', '$removal', '$recrem'}


def fail(faults, text):
    faults.append(text)


def reset_window(times, time_ns, window_ns):
    """Index of the latest reset assertion at or before time_ns, if within window_ns of it."""
    index = bisect.bisect_right(times, time_ns) - 1
    if index >= 0 and time_ns - times[index] <= window_ns:
        return index
    return None



def summary_figures(line, faults):
    """Figures of the simulator's SDF summary line."""
    patterns = {
        'cells': r'cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)',
        'iopath': r'IOPATH (\d+) \((\d+) applied\)',
        'interconnect': r'INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)',
        'checks': r'TIMINGCHECK (\d+) \((\d+) applied\)',
        'skipped': r'skipped constructs (\d+)',
        'parse': r'parse errors (\d+)',
        'coverage': r'coverage: (\d+) of (\d+) annotatable instances fully annotated '
                    r'\((\d+) partial, (\d+) not, (\d+) path rows at default\)',
    }
    figures = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, line)
        if not match:
            fail(faults, f'the SDF summary has no {name} figures')
            continue
        figures[name] = [int(group) for group in match.groups()]
    return figures


def monitor_events(log, faults):
    """Reset assertions (time, cause) from the log."""
    starts = [line for line in log if line.startswith('TSIM events:')]
    if len(starts) != 1 or starts[0].strip() != 'TSIM events: monitor on':
        fail(faults, f'{len(starts)} monitor start lines in the log, not one "TSIM events: monitor on"')
    resets = []
    pattern = re.compile(r'TSIM event: reset asserted at (\d+\.\d+) ns by (.+)$')
    for line in log:
        if not line.startswith('TSIM event:'):
            continue
        match = pattern.match(line.rstrip())
        if match:
            resets.append((float(match.group(1)), match.group(2)))
        else:
            fail(faults, f'monitor line unparsed: {line.rstrip()}')
    resets.sort()
    return resets


def captures(lines):
    """Chain number to its captured bits, from 'capture chain N: BITS' lines."""
    found = {}
    for line in lines:
        match = re.match(r'capture chain (\d+): ([01x]*)$', line.rstrip())
        if match:
            found[int(match.group(1))] = match.group(2)
    return found


def compare_captures(log, reference_path, order_path, faults):
    """The captured bits against the run without delays, and the unknown ones by unit."""
    try:
        reference = captures(open(reference_path).read().splitlines())
        order = {}
        for line in open(order_path):
            chain, position, name = line.split()
            order[(int(chain), int(position))] = name
    except (OSError, ValueError) as error:
        fail(faults, f'capture: the reference or the scan order cannot be read: {error}')
        return
    run = captures(log)
    if not run or sorted(run) != sorted(reference):
        fail(faults, f'capture: chains {sorted(run)} in the run, {sorted(reference)} in the reference')
        return
    units = Counter()
    bits = differ = 0
    for chain in sorted(run):
        length = sum(1 for (number, _) in order if number == chain)
        if len(run[chain]) != length or len(reference[chain]) != length:
            fail(faults, f'capture: chain {chain} has {len(run[chain])} bits in the run, '
                         f'{len(reference[chain])} in the reference, {length} flip-flops')
            continue
        for index, (got, expected) in enumerate(zip(run[chain], reference[chain])):
            bits += 1
            name = order.get((chain, length - index), '?')
            if got != expected:
                differ += 1
                if differ <= 10:
                    fail(faults, f'capture: chain {chain} bit {index} ({name}) is {got}, {expected} without delays')
            elif got == 'x':
                units['.'.join(name.split('.')[:2])] += 1
    if differ > 10:
        fail(faults, f'capture: {differ} bits in all differ from the run without delays')
    print(f'TSIM capture: {bits} bits, {bits - differ} equal to the run without delays, '
          f'{sum(units.values())} of them unknown in both')
    for unit, number in sorted(units.items()):
        print(f'TSIM capture unknown in both: {number} in {unit}')


def netlist_instances(path):
    """Instance name to cell name."""
    names = {}
    pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire'):
                names[match.group(2).lstrip('\\')] = match.group(1)
    return names


def sdf_unresolvable(path, instances):
    """INTERCONNECT entries whose load is not an instance of the netlist or is a bond pad, which has
    no timing, and those whose load is a port of the chip (outside the annotated scope, so neither
    applied nor unresolved)."""
    count = ports = 0
    entry = re.compile(r'^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s')
    with open(path) as stream:
        for line in stream:
            match = entry.match(line)
            if not match:
                continue
            load = match.group(2)
            if '.' not in load.replace('\\.', ''):
                ports += 1
                continue
            name = re.split(r'(?<!\\)\.', load)[0] if '\\' in load else load.rsplit('.', 1)[0]
            name = name.replace('\\', '')
            if instances.get(name, 'bondpad_70x70') == 'bondpad_70x70':
                count += 1
    return count, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--exit', type=int, required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--start-ns', type=float, required=True)
    parser.add_argument('--srams', type=int, required=True)
    parser.add_argument('--window-ns', type=float)
    parser.add_argument('--verdict', choices=['BENCH', 'SCAN'], default='BENCH')
    parser.add_argument('--capture-reference')
    parser.add_argument('--scan-order')
    args = parser.parse_args()
    faults = []

    try:
        log = open(args.log).read().splitlines()
    except OSError as error:
        print(f'TSIM FAIL: no log: {error}')
        return 1

    # The bench's verdict
    if args.exit != 0:
        fail(faults, f'the simulator exited {args.exit}')
    bench = [line for line in log if line.startswith(f'{args.verdict} ')]
    if args.verdict == 'BENCH':
        passed = len(bench) == 1 and bench[0].strip() == 'BENCH PASS'
    else:
        passed = len(bench) == 1 and re.fullmatch(rf'{args.verdict} PASS: \d+ chains', bench[0].strip()) is not None
    if not passed:
        fail(faults, f'the bench printed {bench[:3] or "no " + args.verdict + " line"}')
    errors = [line for line in log if line.startswith('ERROR') or ': error:' in line]
    for line in errors[:10]:
        fail(faults, f'log: {line.strip()}')
    figures_line = [line for line in log if line.startswith('FIGURE ')]

    # The annotation
    sdf_lines = [line for line in log if line.startswith('[sdf]')]
    if len(sdf_lines) != 1:
        fail(faults, f'{len(sdf_lines)} SDF summary lines in the log, not 1')
        figures = {}
    else:
        figures = summary_figures(sdf_lines[0], faults)
    instances = netlist_instances(args.netlist)
    if not instances:
        fail(faults, 'no instance read from the netlist')
    if 'cells' in figures:
        matched, total, missing, mismatched = figures['cells']
        if matched != total or missing or mismatched:
            fail(faults, f'cells matched {matched} of {total}, {missing} not found, {mismatched} mismatched')
    for name in ('iopath', 'checks'):
        if name in figures and figures[name][0] != figures[name][1]:
            fail(faults, f'{name}: {figures[name][1]} of {figures[name][0]} applied')
    if 'interconnect' in figures:
        total, applied, unresolved = figures['interconnect']
        expected, ports = sdf_unresolvable(args.sdf, instances)
        if unresolved != expected or applied + unresolved + ports != total:
            fail(faults, f'INTERCONNECT: {unresolved} unresolved, {expected} expected (loads not in the '
                         f'netlist or bond pads), {applied} applied of {total}, {ports} into the chip\'s ports')
    for name in ('skipped', 'parse'):
        if name in figures and figures[name][0] != 0:
            fail(faults, f'{name}: {figures[name][0]}')
    if 'coverage' in figures:
        full, annotatable, partial, bare, default_rows = figures['coverage']
        if bare or partial != args.srams or default_rows != 2 * args.srams or full + partial != annotatable:
            fail(faults, f'annotation coverage: {full} of {annotatable} full, {partial} partial, {bare} not, '
                         f'{default_rows} path rows at default (expected {args.srams} partial SRAMs with '
                         f'{2 * args.srams} BIST clock paths at default)')

    # The captured bits of the scan-shift run
    if args.capture_reference or args.scan_order:
        if not (args.capture_reference and args.scan_order):
            fail(faults, 'capture: --capture-reference and --scan-order go together')
        else:
            compare_captures(log, args.capture_reference, args.scan_order, faults)

    # The monitor's events
    if args.window_ns is not None:
        resets = monitor_events(log, faults)
    else:
        resets = []
        for line in [line for line in log if line.startswith('TSIM event')][:3]:
            fail(faults, f'a monitor line in a run without the reset rule: {line.rstrip()}')
    reset_times = [time for time, _ in resets]
    allowed_by = Counter()

    # The timing checks. The scan-shift bench runs every domain on core_clk in test mode, so the
    # synchronizers' rules apply to the testbench's runs alone.
    crossings = args.verdict == 'BENCH'
    count_lines = [line for line in log if line.startswith('[tchk]')]
    count = None
    unit_ns = None
    if len(count_lines) != 1:
        fail(faults, f'{len(count_lines)} timing-check summary lines in the log, not 1')
    else:
        match = re.search(r'\(report-only, unit (1|10|100)(fs|ps|ns)\): (\d+) violation\(s\)', count_lines[0])
        if not match:
            fail(faults, f'unparsed timing-check summary: {count_lines[0].strip()}')
        else:
            unit_ns = int(match.group(1)) * {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0}[match.group(2)]
            count = int(match.group(3))
    kinds = Counter()
    examples = {}
    rows = 0
    try:
        with open(args.report) as stream:
            header = stream.readline().rstrip('\n').split('\t')
            if header != HEADER:
                fail(faults, f'the timing-check report has the header {header}')
            for number, line in enumerate(stream, start=2):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != len(HEADER):
                    fail(faults, f'report line {number} unparsed: {line.strip()}')
                    continue
                try:
                    time_ns = int(fields[0]) * unit_ns
                    short_ps = int(fields[7]) * unit_ns * 1000.0
                except (ValueError, TypeError):
                    fail(faults, f'report line {number} unparsed: {line.strip()}')
                    continue
                rows += 1
                instance, check = fields[1], fields[3]
                if time_ns < args.start_ns:
                    kind = 'before the first release of rst_n'
                elif crossings and check in DATA_CHECKS and SYNC_SAMPLE.search(instance):
                    kind = 'synchronizer first stage'
                elif crossings and check in RESET_CHECKS and RESET_STAGE.search(instance):
                    kind = 'reset synchronizer release'
                elif check in DATA_CHECKS and reset_window(reset_times, time_ns, args.window_ns) is not None:
                    kind = 'after a reset assertion'
                    index = reset_window(reset_times, time_ns, args.window_ns)
                    allowed_by[(resets[index][0], f'reset asserted at {resets[index][0]:.3f} ns by {resets[index][1]}')] += 1
                else:
                    kind = 'outside the synchronizers'
                    if kinds[kind] < 20:
                        fail(faults, f'{check} at {time_ns:.3f} ns on {instance}, short by {short_ps:.0f} ps')
                kinds[kind] += 1
                examples.setdefault(kind, f'{check} at {time_ns:.3f} ns on {instance}')
    except OSError as error:
        fail(faults, f'no timing-check report: {error}')
    if count is not None and count != rows:
        fail(faults, f'the report has {rows} rows, the simulator counted {count}')
    if kinds['outside the synchronizers'] > 20:
        fail(faults, f'{kinds["outside the synchronizers"]} violations outside the synchronizers in all')

    for line in figures_line:
        print(line)
    for kind, number in sorted(kinds.items()):
        print(f'TSIM checks {kind}: {number} (first: {examples[kind]})')
    if args.window_ns is not None:
        print(f'TSIM events: {len(resets)} reset assertions')
    for (_, window), number in sorted(allowed_by.items()):
        print(f'TSIM allowed {number}: {window}')
    if faults:
        for fault in faults:
            print(f'TSIM fault: {fault}')
        print(f'TSIM FAIL: {len(faults)} faults')
        return 1
    window = '' if args.window_ns is None else f' but within {args.window_ns:g} ns after a reset assertion'
    print(f'TSIM PASS: {args.verdict} PASS, {rows} timing-check violations, none outside the synchronizers after '
          f'{args.start_ns:g} ns{window}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
