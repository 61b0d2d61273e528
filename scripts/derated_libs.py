"""Derated copies of the kit's Liberty, for writing timing views that carry the
on-chip variation of the constraints.

write_timing_model sets every set_timing_derate aside, so a view written from
the design's own constraints times the block as if it had no variation, while
flat timing derates every cell inside it. These copies apply the constraints'
derates to the tables themselves: the early copy for minimum analysis, the late
copy for maximum analysis (read_liberty -min and -max), so that a view written
from them carries the block's variation in its arcs.

    derated_libs.py OUT EARLY LATE CHECK SRAM_EARLY SRAM_LATE LIB...

Every cell_rise and cell_fall table is multiplied by EARLY (early copy) or LATE
(late copy); in a library whose name starts with 'fakeram' (the SRAM views) by
SRAM_EARLY or SRAM_LATE, and its rise_constraint and fall_constraint tables by
CHECK in both copies. Transitions are left as they are, as set_timing_derate
leaves them. Copies go to OUT/early and OUT/late under the file's own name,
uncompressed, each library renamed NAME_early or NAME_late. A library with no
table scaled fails.
"""

import gzip
import os
import re
import sys

VALUES = re.compile(r'values\s*\(([^)]*)\)')
GROUP = re.compile(r'\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def scale_values(text, factor):
    def one(match):
        return format(float(match.group(0)) * factor, '.6g')
    return 'values(' + NUMBER.sub(one, text) + ')'


def derate(text, delay, check):
    """Scale the tables of the groups that the factors name; returns the text and
    the number of tables scaled."""
    out = []
    pos = 0
    count = 0
    for match in GROUP.finditer(text):
        factor = delay if match.group(1).startswith('cell_') else check
        if factor is None:
            continue
        # the group's body: from its opening brace to the matching close
        start = text.index('{', match.end())
        depth = 0
        end = start
        while True:
            char = text[end]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if start < pos:
            continue
        body = text[start:end + 1]
        scaled, found = VALUES.subn(lambda m: scale_values(m.group(1), factor), body)
        if found != 1:
            raise ValueError(f'{match.group(1)} at {match.start()}: {found} value tables')
        out.append(text[pos:start])
        out.append(scaled)
        pos = end + 1
        count += 1
    out.append(text[pos:])
    return ''.join(out), count


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    out = sys.argv[1]
    early, late, check, sram_early, sram_late = (float(value) for value in sys.argv[2:7])
    for side in ('early', 'late'):
        os.makedirs(os.path.join(out, side), exist_ok=True)
    for path in sys.argv[7:]:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as file:
            text = file.read()
        name = re.search(r'library\s*\(\s*"?([A-Za-z0-9_]+)', text)
        if not name:
            sys.exit(f'derated_libs: no library name in {path}')
        sram = name.group(1).startswith('fakeram')
        target = os.path.basename(path)
        if target.endswith('.gz'):
            target = target[:-3]
        for side, delay, sram_delay in (('early', early, sram_early), ('late', late, sram_late)):
            scaled, count = derate(text, sram_delay if sram else delay, check if sram else None)
            # a library name of its own, so that the early and late copies stand side by side
            scaled = re.sub(r'(library\s*\(\s*"?)' + name.group(1) + r'\b', r'\g<1>' + name.group(1) + '_' + side,
                            scaled, count=1)
            if count == 0:
                sys.exit(f'derated_libs: no table scaled in {path}')
            with open(os.path.join(out, side, target), 'w') as file:
                file.write(scaled)
        print(f'derated_libs: {target}: {count} tables, '
              f'{"SRAM " if sram else ""}early {sram_early if sram else early}, '
              f'late {sram_late if sram else late}{f", checks {check}" if sram else ""}')


if __name__ == '__main__':
    main()
