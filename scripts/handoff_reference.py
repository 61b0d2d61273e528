#!/usr/bin/env python3
"""Reference pins of the hand-off SDCs against sign-off's choice.

usage: handoff_reference.py HANDOFF TILE_SIGNOFF CLUSTER_SIGNOFF

Each level's MODE SDC in HANDOFF is written at SS, so each pin that it names
must be the one in sign-off's timing/MODE/SS/effective.sdc. The TT and FF
choices are printed beside it. A missing file, or an SDC without reference
pins, fails the check.
"""
import re
import sys

REFERENCE = re.compile(r"-clock \[get_clocks \{?([^\]}\s]+)\}?\].*?-reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]]+))\]")


def pins(path):
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        print("handoff_reference: %s" % error)
        return None
    for clock, braced, bare in REFERENCE.findall(text.replace("\\", "")):
        found.setdefault(clock, set()).add(braced or bare)
    if not found:
        print("handoff_reference: no reference pin in %s" % path)
        return None
    return found


def main():
    handoff, tile_signoff, cluster_signoff = sys.argv[1:4]
    failed = 0
    for level, signoff in (("nfa_tile", tile_signoff), ("nfa_cluster", cluster_signoff)):
        for mode in ("func", "shift"):
            written = pins("%s/%s/%s.%s.sdc" % (handoff, level, level, mode))
            chosen = {corner: pins("%s/timing/%s/%s/effective.sdc" % (signoff, mode, corner)) for corner in ("SS", "TT", "FF")}
            if written is None or any(found is None for found in chosen.values()):
                print("CHECK handoff_reference_%s_%s none 0 FAIL" % (level, mode))
                failed += 1
                continue
            for clock in sorted(set(written) | set(chosen["SS"])):
                mine = sorted(written.get(clock, {"none"}))
                theirs = sorted(chosen["SS"].get(clock, {"none"}))
                ok = len(mine) == 1 and mine == theirs
                failed += not ok
                print("CHECK handoff_reference_%s_%s_%s %s %s %s" % (level, mode, clock, ",".join(mine), ",".join(theirs), "PASS" if ok else "FAIL"))
                for corner in ("TT", "FF"):
                    print("  sign-off at %s: %s" % (corner, ",".join(sorted(chosen[corner].get(clock, {"none"})))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
