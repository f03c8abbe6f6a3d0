#!/usr/bin/env python3
"""Test of the reset-assertion rule of tools/timing_checks.py on small made-up inputs.

Each case writes a log, a timing-check report, an SDF and a netlist, runs the judgement with a
30 ns window and compares its exit code: a setup check 10 ns after a reset assertion passes; one
31 ns after it, a recovery check 10 ns after it, a log without the monitor's start line and a log
with an unread monitor line each fail. Two cases of the scan shift's capture follow: bits equal
to the reference pass, and one bit that differs from it (an unknown one) fails.

usage: judge_test.py OUT_DIR
"""
import os
import subprocess
import sys

SDF_LINE = ('[sdf] checks.sdf (Max, scope llucmajor_trg_tb.dut): cells 10/10 matched (0 not found, 0 CELLTYPE '
            'mismatch); IOPATH 20 (20 applied); INTERCONNECT/PORT 0 (0 applied, 0 unresolved); TIMINGCHECK 5 '
            '(5 applied); skipped constructs 0; parse errors 0; coverage: 2 of 10 annotatable instances fully '
            'annotated (8 partial, 0 not, 16 path rows at default)')
HEADER = 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by'
REGISTER = 'llucmajor_trg_tb.dut.u_core.u_labeler.count[3]$_DFF_PN0_'
ASSERTED = 'TSIM event: reset asserted at 1000.000 ns by rst_n'


def case(folder, name, monitor, rows, capture=None):
    """Write one case's files and return the judgement's exit code and output. capture: the run's
    and the reference's captured bits of one chain, for the scan shift's verdict."""
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    options = ['--window-ns', '30']
    verdict = 'BENCH PASS'
    if capture:
        verdict = 'SCAN PASS: 1 chains'
        monitor = [f'capture chain 0: {capture[0]}']
        options = ['--verdict', 'SCAN', '--capture-reference', os.path.join(path, 'reference.log'),
                   '--scan-order', os.path.join(path, 'order.txt')]
        with open(os.path.join(path, 'reference.log'), 'w') as stream:
            stream.write(f'capture chain 0: {capture[1]}\nSCAN PASS: 1 chains\n')
        with open(os.path.join(path, 'order.txt'), 'w') as stream:
            stream.write(''.join(f'0 {position} u_core.u_unit.bit{position}\n'
                                 for position in range(1, len(capture[1]) + 1)))
    with open(os.path.join(path, 'run.log'), 'w') as stream:
        stream.write('\n'.join(monitor + [SDF_LINE, verdict,
                                          f'[tchk] timing checks (report-only, unit 1ps): {len(rows)} violation(s) '
                                          f'on {len(rows)} instance(s)']) + '\n')
    with open(os.path.join(path, 'checks.txt'), 'w') as stream:
        stream.write(HEADER + '\n')
        for time_ps, check in rows:
            stream.write(f'{time_ps}\t{REGISTER}\tsg13g2_sdfrbpq_1\t{check}\t{time_ps + 50}\t{time_ps}\t200\t150\n')
    with open(os.path.join(path, 'checks.sdf'), 'w') as stream:
        stream.write('(DELAYFILE)\n')
    with open(os.path.join(path, 'netlist.v'), 'w') as stream:
        stream.write('module llucmajor_trg (a, b);\n  sg13g2_buf_1 u1 (.A(a), .X(b));\nendmodule\n')
    judge = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'tools', 'timing_checks.py')
    result = subprocess.run([sys.executable, judge, '--log', os.path.join(path, 'run.log'), '--exit', '0',
                             '--report', os.path.join(path, 'checks.txt'), '--sdf', os.path.join(path, 'checks.sdf'),
                             '--netlist', os.path.join(path, 'netlist.v'), '--start-ns', '301', '--srams', '8']
                            + options, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    folder = sys.argv[1]
    on = ['TSIM events: monitor on', ASSERTED]
    cases = [
        ('setup 10 ns after', on, [(1010000, '$setup')], 0, 'TSIM PASS', None),
        ('setup 31 ns after', on, [(1031000, '$setup')], 1, 'TSIM fault: $setup at 1031.000 ns', None),
        ('recovery 10 ns after', on, [(1010000, '$recovery')], 1, 'TSIM fault: $recovery at 1010.000 ns', None),
        ('no monitor', [ASSERTED], [(1010000, '$setup')], 1, 'monitor start lines', None),
        ('unread monitor line', on + ['TSIM event: something else at 5.000 ns'], [(1010000, '$setup')], 1,
         'monitor line unparsed', None),
        ('capture equal', [], [], 0, 'TSIM capture: 4 bits, 4 equal to the run without delays, 1 of them unknown',
         ('01x1', '01x1')),
        ('capture differs', [], [], 1, 'capture: chain 0 bit 3 (u_core.u_unit.bit1) is x, 1 without delays',
         ('01xx', '01x1')),
    ]
    failed = 0
    for name, monitor, rows, expected, text, capture in cases:
        code, output = case(folder, name.replace(' ', '_'), monitor, rows, capture)
        good = code == expected and text in output
        print(f'{"ok  " if good else "MISS"} {name}: exit {code}, expected {expected} with "{text}"')
        if not good:
            print(output)
            failed += 1
    if failed:
        print(f'TSIM JUDGE TEST FAIL: {failed} of {len(cases)} cases')
        return 1
    print(f'TSIM JUDGE TEST PASS: {len(cases)} cases')
    return 0


if __name__ == '__main__':
    sys.exit(main())
