#!/usr/bin/env python3
"""A listed miss: a run that must fail at the reads it names and nowhere else"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench run")
    parser.add_argument("--offset", required=True, help="register offset of the reads that may fail, in hex")
    parser.add_argument("--gave", required=True, help="the value that the design reads there, in hex")
    parser.add_argument("--expected", required=True, help="the value that the run expects there, in hex")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"check_listed_miss: FAIL, cannot read {arguments.log}: {error}")
    allowed = re.compile(rf"ERROR cycle \d+: read of {arguments.offset} gave {arguments.gave}, "
                         rf"expected {arguments.expected} under mask ffffffff$")
    errors = [line for line in lines if line.startswith("ERROR")]
    other = [line for line in errors if not allowed.match(line)]
    summary = [line for line in lines if re.match(r"checked \d+ of \d+ cycles", line)]
    verdict = [line for line in lines if line.startswith("BENCH ")]
    print(f"check_listed_miss: {arguments.log}: {len(errors)} errors, {len(other)} of them elsewhere")
    for line in other[:10]:
        print(f"check_listed_miss:   {line}")
    if not summary or verdict != ["BENCH FAIL"]:
        print("check_listed_miss: FAIL, the run did not end with its summary and BENCH FAIL")
        return 1
    counted = int(re.search(r"(\d+) errors", summary[-1]).group(1))
    if other or not errors or counted != len(errors):
        print("check_listed_miss: FAIL, the run fails elsewhere than at the listed reads, or not at all")
        return 1
    print(f"check_listed_miss: PASS, the run fails at its {len(errors)} reads of {arguments.offset} alone "
          f"({arguments.gave} against {arguments.expected})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
