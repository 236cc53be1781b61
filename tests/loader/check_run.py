#!/usr/bin/env python3
# Verdict on one run of the loader assertion bench: check_run.py LOG STATUS quiet|early|MESSAGE
import pathlib
import sys

MARKER = 'first reset has acted, assertions on'


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: check_run.py LOG STATUS quiet|early|MESSAGE')
    log, status, want = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    name = f'{log.parent.name}/{log.stem}'
    lines = log.read_text(errors='replace').splitlines()
    marked = next((number for number, line in enumerate(lines) if MARKER in line), None)
    ended = any(line.endswith(' done') and ': test ' in line for line in lines)
    loader = [(number, line) for number, line in enumerate(lines) if 'ofu_loader: ' in line]
    early = [line for number, line in loader if marked is None or number < marked]
    late = [line for number, line in loader if marked is not None and number > marked]
    errors = [line for line in lines if line.startswith('ERROR')]

    # the copy without the hold must show a loader assertion before the first reset
    if want == 'early':
        if early:
            print(f'{name}: fires before the first reset, as it must: {early[0].strip()}')
            return 0
        print(f'{name}: no loader assertion before the first reset from this start')
        return 1

    if marked is None or not ended:
        print(f'{name}: the run did not reach its end (exit {status})')
        return 1
    if early:
        print(f'{name}: a loader assertion fired before the first reset: {early[0].strip()}')
        return 1
    if want == 'quiet':
        if status != '0' or errors:
            print(f'{name}: exit {status}, {len(errors)} errors, first: {errors[0] if errors else "none"}')
            return 1
        print(f'{name}: quiet')
        return 0
    if not late or want not in late[0]:
        print(f'{name}: the first loader assertion after the first reset is not "{want}": '
              f'{late[0].strip() if late else "none"}')
        return 1
    print(f'{name}: fires after the first reset, as it must: {late[0].strip()}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
