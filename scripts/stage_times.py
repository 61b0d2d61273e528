"""Stage times of a build, from the flow's logs: for each log folder given, the
steps grouped into stages (synthesis, floorplan, placement, clock tree, global
route, detailed route, finish, and an ECO round's own steps), each with the
sum of its steps' 'Elapsed time' lines and the time its last log was written.

    stage_times.py LABEL=LOG_FOLDER [LABEL=LOG_FOLDER ...]

A log without an 'Elapsed time' line, or a folder without logs, stops it with
exit status 1, since a missing time is never read as zero.
"""

import datetime
import os
import re
import sys

STAGES = [('1_', 'synthesis'), ('2_', 'floorplan'), ('3_', 'placement'), ('4_', 'clock tree'),
          ('5_1', 'global route'), ('5_2', 'detailed route'), ('5_3', 'detailed route'),
          ('6_eco', 'ECO round'), ('6_', 'finish')]
ELAPSED = re.compile(r'Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)')


def stage_of(name):
    for prefix, stage in STAGES:
        if name.startswith(prefix):
            return stage
    return None


def seconds(path):
    total = 0.0
    found = False
    with open(path, errors='replace') as file:
        for line in file:
            match = ELAPSED.search(line)
            if match:
                hours, minutes, secs = match.groups()
                total += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
                found = True
    return total if found else None


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    failed = False
    for argument in sys.argv[1:]:
        label, _, folder = argument.partition('=')
        logs = sorted(name for name in os.listdir(folder) if name.endswith('.log') and '.tmp.' not in name)
        if not logs:
            print(f'stage_times: no logs in {folder}')
            failed = True
            continue
        stages = {}
        for name in logs:
            stage = stage_of(name)
            if stage is None:
                continue
            path = os.path.join(folder, name)
            elapsed = seconds(path)
            if elapsed is None:
                print(f'stage_times: no elapsed time in {path}')
                failed = True
                continue
            entry = stages.setdefault(stage, [0.0, 0.0])
            entry[0] += elapsed
            entry[1] = max(entry[1], os.path.getmtime(path))
        for stage, (elapsed, finished) in sorted(stages.items(), key=lambda item: item[1][1]):
            when = datetime.datetime.fromtimestamp(finished, datetime.timezone.utc).strftime('%H:%M')
            print(f'{label}\t{stage}\t{elapsed / 60:.1f} min\tended {when} UTC')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
