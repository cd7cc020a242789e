#!/usr/bin/env python3
import re
import sys


def main():
    log = open(sys.argv[1]).read().splitlines()
    expected = open(sys.argv[2]).read().splitlines()
    got = {
        "back": [re.sub(r"^BACK \d+ start ", "BACK ", line) for line in log if line.startswith("BACK ")],
        "missing": [re.sub(r"^MISSING \d+ ", "MISSING ", line) for line in log if line.startswith("MISSING ")],
        "profile": [line for line in log if line.startswith("PROF ")],
    }
    want = {
        "back": [line for line in expected if line.startswith("BACK ")],
        "missing": [line for line in expected if line.startswith("MISSING ")],
        "profile": [line for line in expected if line.startswith("PROF ")],
    }
    errors = 0
    for name in ("back", "missing", "profile"):
        if len(got[name]) != len(want[name]):
            print("%s: %d lines, expected %d" % (name, len(got[name]), len(want[name])))
            errors += 1
        wrong = [(a, b) for a, b in zip(got[name], want[name]) if a != b]
        for a, b in wrong[:5]:
            print("%s differs\n  got      %s\n  expected %s" % (name, a, b))
        errors += len(wrong)
    ends = [line for line in log if line.startswith("END")]
    if not ends or "axi errors 0" not in ends[0]:
        print("the stream did not finish, or a register write failed")
        errors += 1
    if any("%Error" in line or "while port 1 reads it" in line for line in log):
        print("the log holds an error")
        errors += 1
    print("FRONT CHECK %s: %d profile lines of %d zones" % ("PASS" if errors == 0 else "FAIL", len(want["profile"]), len(want["back"])))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
