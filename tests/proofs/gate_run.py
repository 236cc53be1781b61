#!/usr/bin/env python3
# Runs the memory clock gate proofs and their late-enable variant into build/gate_proofs: gate_run.py
import pathlib
import shutil
import sys

from run import judge, run

# Job, task, expected result and claim, as in run.py
RUNS = [
    ('memory_gate', 'wide', 'pass', 'ofu_sram_256x128: the macro clock rises once in a core cycle with ce or '
                                    'scan_en high at its rising edge, never in another'),
    ('memory_gate', 'narrow', 'pass', 'ofu_sram_256x64: the macro clock rises once in a core cycle with ce or '
                                      'scan_en high at its rising edge, never in another'),
    ('memory_gate', 'late', 'fail', 'as wide, the gate enable registered one cycle late'),
]

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent


def main():
    if len(sys.argv) != 1:
        sys.exit('usage: gate_run.py')
    for tool in ('sby', 'yosys', 'yosys-abc'):
        if shutil.which(tool) is None:
            sys.exit(f'gate proofs: {tool} is not installed')
    build = ROOT / 'build' / 'gate_proofs'
    late = build / 'late' / 'rtl' / 'ofu_sram_256x128.sv'
    if not late.is_file():
        sys.exit(f'gate proofs: no late-enable wrapper at {late}')

    lines = []
    failed = []
    for job, task, expected, claim in RUNS:
        code, status, frame, seconds = run(build, job, task)
        verdict, ok = judge(expected, code, status, frame)
        kind = 'proof' if expected == 'pass' else 'bad variant'
        lines.append(f'{job}/{task:7} {kind:12} {verdict:18} {seconds:3.0f} s  {claim}')
        if not ok:
            failed.append(f'{job}/{task}')

    proofs = sum(1 for entry in RUNS if entry[2] == 'pass')
    lines.append(f'gate proofs: {len(RUNS) - len(failed)} of {len(RUNS)} as expected '
                 f'({proofs} proofs, {len(RUNS) - proofs} bad variant)')
    if failed:
        lines.append('gate proofs: not as expected: ' + ' '.join(failed))
    text = '\n'.join(lines) + '\n'
    (build / 'results.txt').write_text(text)
    print(text, end='')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
