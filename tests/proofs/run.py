#!/usr/bin/env python3
# Runs the mutant proofs and their bad variants into build/proofs: run.py [JOBS]
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

# Job, task, expected result and claim. A proof must close (sby PASS), a bad
# variant or a looser bound must fail with a counterexample. Longest first.
RUNS = [
    ('m105_census', 'bad', 'fail', 'ofu_census taking the level a cycle after the start'),
    ('m105_census', 'rtl', 'pass', 'ofu_census: no output depends on grp_level[1] while grp_start is low'),
    ('m30', 'bad', 'fail', 'as m30, words moving to the write register a cycle late on both sides'),
    ('m30', 'loose', 'fail', 'as m30, port refused for up to 4 cycles in a row'),
    ('m30', 'mutant', 'pass', 'mutant 30 of ofu_median matches the RTL at every output in every cycle, '
                              'port refused for at most 3 cycles in a row'),
    ('m112', 'mutant', 'pass', 'mutant 112 of ofu_decimator matches the RTL at every output in every cycle, '
                               'scan_en low, reset free, reference rows restarting as m112_restart proves'),
    ('m112', 'loose', 'fail', 'as m112, reference rows free after a reset'),
    ('m112', 'bad', 'fail', 'as m112, ref_quad_valid also stuck at 1 in the write enable of ref_level2_pixel'),
    ('m112_restart', 'rtl', 'pass', 'ofu_loader and ofu_decimator as in the top, scan_en low, any power-up state: '
                                    'the first level 1 reference row folded into level 2 after a core reset is row 0'),
    ('m112_restart', 'bad', 'fail', 'as m112_restart, a loader whose tile and beat position survive a core reset'),
    ('m15', 'bad', 'fail', 'as m15, the same bit stuck on the port of pair 1, which writes the mean of column 6'),
    ('m15', 'mutant', 'pass', 'mutant 15 of ofu_decimator matches the RTL at every output in every cycle'),
    ('m101', 'bad', 'fail', 'as m101, the next tile reading the beat index register'),
    ('m101', 'mutant', 'pass', 'mutant 101 of ofu_loader matches the RTL at every output in every cycle'),
    ('m30_stall', 'bad', 'fail', 'as m30_stall, words moving to the write register a cycle late'),
    ('m30_stall', 'loose', 'fail', 'as m30_stall, port refused for up to 4 cycles in a row'),
    ('m30_stall', 'rtl', 'pass', 'ofu_median never holds a result in a stalled network, '
                                 'port refused for at most 3 cycles in a row'),
    ('m105_fetch', 'bad', 'fail', 'ofu_fetch taking the level a cycle after the start'),
    ('m105_fetch', 'rtl', 'pass', 'ofu_fetch: no output depends on grp_level[1] while grp_start is low '
                                  '(pred_addr only with pred_rd)'),
    ('m15_column6', 'bad', 'fail', 'as m15_column6, the select of pair 1'),
    ('m15_column6', 'rtl', 'pass', 'ofu_decimator: pair 3 never selects its port into level 1 column 6 '
                                   'of the current window'),
    ('m105', 'bad', 'fail', 'as m105, a level 0 start loading level 2'),
    ('m105', 'mutant', 'pass', 'mutant 105 of ofu_scheduler matches the RTL at every output, grp_level[1] '
                               'only while grp_start is high'),
]

# sby has its own time-out in each job; this one only guards against a hang
GUARD_S = 900

SOURCE = pathlib.Path(__file__).resolve().parent
ROOT = SOURCE.parent.parent


def run(build, job, task):
    workdir = build / f'{job}_{task}'
    log = build / f'{job}_{task}.log'
    start = time.monotonic()
    with open(log, 'w') as out:
        # the jobs name their sources from the repository root
        process = subprocess.Popen(['sby', '-f', '-j', '1', '-d', str(workdir), str(SOURCE / f'{job}.sby'), task],
                                   cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=GUARD_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    seconds = time.monotonic() - start
    status_file = workdir / 'status'
    status = status_file.read_text().split()[0] if status_file.exists() and status_file.read_text().strip() else None
    frame = None
    for line in log.read_text(errors='replace').splitlines():
        match = re.search(r'summary: +failed assertion .* step (\d+)', line)
        if match:
            frame = int(match.group(1))
            break
    return code, status, frame, seconds


def judge(expected, code, status, frame):
    if expected == 'pass':
        if code == 0 and status == 'PASS':
            return 'proved', True
        if status == 'FAIL':
            return f'FAILS in frame {frame}' if frame is not None else 'FAILS', False
        return f'undecided ({status or "no status"}, exit {code})', False
    if code == 2 and status == 'FAIL' and frame is not None:
        return f'fails in frame {frame}', True
    if status == 'PASS':
        return 'PASSES, the proof cannot see it', False
    return f'undecided ({status or "no status"}, exit {code})', False


def main():
    if len(sys.argv) > 2:
        sys.exit('usage: run.py [JOBS]')
    workers = int(sys.argv[1]) if len(sys.argv) == 2 else 4
    for tool in ('sby', 'yosys', 'yosys-abc'):
        if shutil.which(tool) is None:
            sys.exit(f'mutant proofs: {tool} is not installed')
    build = ROOT / 'build' / 'proofs'
    if not (build / 'src').is_dir():
        sys.exit(f'mutant proofs: no derived units in {build / "src"}')

    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(run, build, job, task) for job, task, expected, claim in RUNS]
        results = [future.result() for future in futures]

    rows = []
    good = {'pass': 0, 'fail': 0}
    bad = []
    for (job, task, expected, claim), (code, status, frame, seconds) in zip(RUNS, results):
        verdict, ok = judge(expected, code, status, frame)
        kind = 'proof' if expected == 'pass' else 'looser bound' if task == 'loose' else 'bad variant'
        rows.append((f'{job}/{task}', kind, verdict, f'{seconds:.0f} s', claim))
        if ok:
            good[expected] += 1
        else:
            bad.append(f'{job}/{task}')

    rows.sort(key=lambda row: (row[1] != 'proof', row[0]))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines = []
    for row in rows:
        lines.append('  '.join(value.ljust(width) for value, width in zip(row, widths)) + '  ' + row[4])
    proofs = sum(1 for entry in RUNS if entry[2] == 'pass')
    variants = len(RUNS) - proofs
    lines.append(f'mutant proofs: {good["pass"]} of {proofs} proved, {good["fail"]} of {variants} variants failed as they must')
    if bad:
        lines.append('mutant proofs: not as expected: ' + ' '.join(bad))
    text = '\n'.join(lines) + '\n'
    (build / 'results.txt').write_text(text)
    print(text, end='')
    sys.exit(1 if bad else 0)


if __name__ == '__main__':
    main()
