#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ranging_model as rm  # noqa: E402
from compare_revisions import records  # noqa: E402


def opcode(line):
    return (int(line, 16) >> 88) & 0xFF


def cycle(line):
    return int(line, 16) >> 96


def check_case(name, base, grade):
    problems = []
    base_stim, grade_stim = (records(os.path.join(folder, name, "stim.mem")) for folder in (base, grade))
    if not base_stim or opcode(base_stim[-1]) != rm.OP_END or not grade_stim or opcode(grade_stim[-1]) != rm.OP_END:
        return ["%s: a stimulus file does not end with its END record" % name]
    kept = base_stim[:-1]
    if grade_stim[:len(kept)] != kept:
        number = next(index for index, (old, new) in enumerate(zip(kept, grade_stim), 1) if old != new) \
            if len(grade_stim) > len(kept) else len(grade_stim)
        problems.append("%s: stimulus record %d of the base is not kept" % (name, number))
    added = grade_stim[len(kept):-1]
    if added and cycle(added[0]) <= cycle(kept[-1]):
        problems.append("%s: the added records start at cycle %d, not after the base's last at %d"
                        % (name, cycle(added[0]), cycle(kept[-1])))
    if cycle(grade_stim[-1]) < cycle(base_stim[-1]):
        problems.append("%s: the END record comes earlier than the base's" % name)
    base_expected, grade_expected = (records(os.path.join(folder, name, "expected.mem")) for folder in (base, grade))
    base_reports, grade_reports = base_expected[1:], grade_expected[1:]
    if grade_reports[:len(base_reports)] != base_reports:
        problems.append("%s: the base's reports are not the first of the grade's" % name)
    for folder, expected in ((base, base_expected), (grade, grade_expected)):
        if not expected or int(expected[0], 16) != len(expected) - 1:
            problems.append("%s: the report count of %s is wrong" % (name, folder))
    print("%-11s %6d records kept, %5d added, %3d reports kept, %3d added"
          % (name, len(kept), len(added), len(base_reports), len(grade_reports) - len(base_reports)))
    return problems


def main():
    parser = argparse.ArgumentParser(description="a grade's cases hold every record and report of the base "
                                                 "cases, and add only after them")
    parser.add_argument("base")
    parser.add_argument("grade")
    args = parser.parse_args()
    names = [sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name, "stim.mem")))
             for folder in (args.base, args.grade)]
    problems = []
    if not names[0]:
        problems.append("no cases in %s" % args.base)
    if names[0] != names[1]:
        problems.append("the folders hold different cases: %s against %s" % (names[0], names[1]))
    for name in names[0]:
        if name in names[1]:
            problems += check_case(name, args.base, args.grade)
    for problem in problems:
        print("FAIL " + problem)
    print("%d cases checked, %s" % (len(names[0]), "FAIL" if problems else "every base record and report kept"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
