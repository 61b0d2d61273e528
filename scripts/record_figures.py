"""Writes a level's recorded figures in runs/signoff.csv from a sign-off report:

    record_figures.py NAME REPORT_JSON [CSV]

Every figure that the CSV already records for NAME takes the report's value,
rounded to six significant digits; other rows stay as they are. A recorded
figure that the report lacks (a run of some checks only) keeps its value and
is listed as kept; a report that cannot be read fails.
"""

import csv
import json
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    name, report = sys.argv[1], sys.argv[2]
    path = sys.argv[3] if len(sys.argv) == 4 else 'runs/signoff.csv'
    with open(report) as file:
        figures = json.load(file)['figures']
    with open(path, newline='') as file:
        rows = list(csv.reader(file))
    header, body = rows[0], rows[1:]
    changed = 0
    for row in body:
        if row[0] != name:
            continue
        if row[1] not in figures:
            print(f'record_figures: {name} {row[1]} kept at {row[2]}, not in {report}')
            continue
        value = format(float(figures[row[1]]), '.6g')
        if value != row[2]:
            print(f'record_figures: {name} {row[1]} {row[2]} -> {value}')
            row[2] = value
            changed += 1
    with open(path, 'w', newline='') as file:
        writer = csv.writer(file, lineterminator='\n')
        writer.writerow(header)
        writer.writerows(body)
    print(f'record_figures: {changed} figures of {name} changed in {path}')


if __name__ == '__main__':
    main()
