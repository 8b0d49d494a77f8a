#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_clean.py : does a routed ECO round leave any violator?
# ----------------------------------------------------------------------------
"""Usage: flow/eco_clean.py BUILD STAGE

Reads the four report sessions of a routed ECO round (flow/eco.tcl with
ECO_REPAIR=none), STAGE_report_MODE_CORNER.log in BUILD for the modes func
and shift at the slow and the fast corner, and counts the violators that
each session's timer reports: setup, hold, slew and capacitance. Exit 0 if
every count is zero, 1 if any is not, and 2 if a log is missing or lacks one
of the four counts, which is never taken as zero. The trim stage runs its
second round unless this exits 0.
"""

import os
import re
import sys

KINDS = ("setup", "hold", "slew", "capacitance")
SESSIONS = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]


def read_counts(path):
    """The violator counts of one session's log, or None for an unread one."""
    if not os.path.isfile(path):
        return None
    with open(path) as file:
        text = file.read()
    counts = {}
    for kind in KINDS:
        found = re.findall(rf"^{kind} violators (\d+)\s*$", text, re.MULTILINE)
        # A report session prints its counts once, before it exits.
        if len(found) != 1:
            return None
        counts[kind] = int(found[0])
    return counts


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    build, stage = argv[1], argv[2]
    unread = []
    violated = []
    for mode, corner in SESSIONS:
        path = os.path.join(build, f"{stage}_report_{mode}_{corner}.log")
        counts = read_counts(path)
        if counts is None:
            unread.append(path)
            continue
        line = ", ".join(f"{kind} {counts[kind]}" for kind in KINDS)
        print(f"eco_clean: {stage} {mode} {corner}: {line}")
        violated += [f"{mode} {corner} {kind} {counts[kind]}" for kind in KINDS if counts[kind]]
    for path in unread:
        print(f"eco_clean: UNREAD {path} (missing, or not exactly one line per count)")
    if unread:
        return 2
    if violated:
        print(f"eco_clean: {stage} VIOLATORS: " + "; ".join(violated))
        return 1
    print(f"eco_clean: {stage} CLEAN")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
