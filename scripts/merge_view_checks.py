"""Merges two timing views of one block into the view that the level above
uses with its own derates (specification, Clocking, tile views):

    merge_view_checks.py PLAIN DERATED OUT

PLAIN is written from the kit's Liberty as it is, DERATED from the derated
copies (early for minimum, late for maximum analysis). The level above applies
its cell derate to a view's delay arcs, as to any cell, but never to its setup
and hold checks, which stand for paths inside the block. So OUT takes every
timing group of PLAIN and replaces the constraint groups (setup, hold,
recovery, removal) with those of DERATED. Both views must hold the same pins
and timing groups in the same order, or the merge fails.
"""

import re
import sys

TIMING = re.compile(r'\btiming\s*\(\s*\)\s*\{')
TYPE = re.compile(r'timing_type\s*:\s*"?([a-z_]+)"?')
PIN = re.compile(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
RELATED = re.compile(r'related_pin\s*:\s*"?([^";]+)"?')
CHECKS = ('setup_', 'hold_', 'recovery_', 'removal_')


def groups(text):
    """Each timing group as (start, end, key), in order."""
    found = []
    pins = [(m.start(), m.group(1)) for m in PIN.finditer(text)]
    for match in TIMING.finditer(text):
        start = match.start()
        depth = 0
        end = match.end() - 1
        while True:
            char = text[end]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        body = text[start:end + 1]
        kind = TYPE.search(body)
        related = RELATED.search(body)
        pin = [name for position, name in pins if position < start]
        key = (pin[-1] if pin else '', related.group(1) if related else '',
               kind.group(1) if kind else 'combinational')
        found.append((start, end + 1, key))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    plain_path, derated_path, out_path = sys.argv[1:]
    with open(plain_path) as file:
        plain = file.read()
    with open(derated_path) as file:
        derated = file.read()
    plain_groups = groups(plain)
    derated_groups = groups(derated)
    if [key for _, _, key in plain_groups] != [key for _, _, key in derated_groups]:
        sys.exit(f'merge_view_checks: {plain_path} and {derated_path} differ in their timing groups')
    if not plain_groups:
        sys.exit(f'merge_view_checks: no timing group in {plain_path}')
    pieces = []
    position = 0
    checks = 0
    for (start, end, key), (derated_start, derated_end, _) in zip(plain_groups, derated_groups):
        if key[2].startswith(CHECKS):
            pieces.append(plain[position:start])
            pieces.append(derated[derated_start:derated_end])
            position = end
            checks += 1
    pieces.append(plain[position:])
    if checks == 0:
        sys.exit(f'merge_view_checks: no setup or hold group in {plain_path}')
    with open(out_path, 'w') as file:
        file.write(''.join(pieces))
    print(f'merge_view_checks: {checks} of {len(plain_groups)} timing groups from {derated_path}, '
          f'the rest from {plain_path}, to {out_path}')


if __name__ == '__main__':
    main()
