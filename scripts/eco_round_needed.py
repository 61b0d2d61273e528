"""Whether the cluster's second ECO round is needed, from the sign-off report of
a run of its parasitics, slack and electrical checks on the first round's
database (review finding C5).

    eco_round_needed.py REPORT_JSON

Exit 0: needed (a check failed); 3: not needed (all three pass); 1: the report
is missing, unreadable, or lacks one of the three checks, which is never read
as a pass. Prints one line a check and the decision.
"""

import json
import sys

CHECKS = ('parasitics', 'slack', 'electrical')


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        with open(sys.argv[1]) as file:
            checks = json.load(file)['checks']
    except (OSError, ValueError, KeyError) as error:
        print(f'eco_round_needed: cannot read {sys.argv[1]}: {error}')
        return 1
    failed = []
    for name in CHECKS:
        if name not in checks or 'status' not in checks[name]:
            print(f'eco_round_needed: no {name} check in {sys.argv[1]}')
            return 1
        status = checks[name]['status']
        misses = [item['name'] + ': ' + item.get('text', '')
                  for item in checks[name].get('items', []) if item.get('status') != 'pass']
        print(f'eco_round_needed: {name} {status}' + ''.join(f'\n  {miss}' for miss in misses))
        if status != 'pass':
            failed.append(name)
    if failed:
        print(f'eco_round_needed: second round needed ({", ".join(failed)} on the first round)')
        return 0
    print("eco_round_needed: second round not needed: the sign-off's parasitics, slack and "
          'electrical checks pass on the first round, whose database the second folder takes')
    return 3


if __name__ == '__main__':
    sys.exit(main())
