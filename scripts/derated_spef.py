"""A copy of a SPEF with every resistance of its *RES sections multiplied by
FACTOR, so that a session that reads it for minimum or maximum analysis
(read_spef -min or -max) carries the constraints' wire derate into timing
views: write_timing_model sets set_timing_derate aside. Capacitances stay as
they are, so the wire delays scale with the factor while the loads stay.

    derated_spef.py IN OUT FACTOR

A SPEF with no resistance, or a *RES line it cannot read, fails.
"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    scaled = 0
    in_res = False
    with open(source) as file, open(target, 'w') as out:
        for line in file:
            if line.startswith('*RES'):
                in_res = True
            elif line.startswith('*'):
                in_res = False
            elif in_res and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f'derated_spef: cannot read resistance line {line.strip()!r} in {source}')
                fields[3] = format(float(fields[3]) * factor, '.6g')
                line = ' '.join(fields) + '\n'
                scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit(f'derated_spef: no resistance in {source}')
    print(f'derated_spef: {scaled} resistances of {source} times {factor} to {target}')


if __name__ == '__main__':
    main()
