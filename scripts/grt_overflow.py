#!/usr/bin/env python3
# Global-route overflow from an OpenROAD log
#
# Reads the last final congestion report that global_route wrote to the log
# and fails when its total overflow is over the bound, or when the log holds
# no such report or a row that does not parse.

import argparse
import re
import sys


def final_overflow(path):
    lines = open(path).read().splitlines()
    starts = [i for i, line in enumerate(lines) if "GRT-0096" in line and "Final congestion report" in line]
    if not starts:
        raise ValueError("no final congestion report (GRT-0096) in %s" % path)
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Total"):
            match = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                raise ValueError("unparsed total row in %s: %s" % (path, line))
            return int(match.group(3))
    raise ValueError("the last final congestion report in %s has no total row" % path)


def main():
    parser = argparse.ArgumentParser(description="Check the global route's final overflow in a log.")
    parser.add_argument("--log", required=True, help="OpenROAD log of the global route")
    parser.add_argument("--bound", type=int, required=True, help="largest total overflow in tiles")
    args = parser.parse_args()
    try:
        overflow = final_overflow(args.log)
    except (OSError, ValueError) as error:
        print("grt overflow: FAIL %s" % error)
        return 1
    if overflow > args.bound:
        print("grt overflow: FAIL total overflow %d over the bound of %d" % (overflow, args.bound))
        return 1
    print("grt overflow: total overflow %d, bound %d" % (overflow, args.bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
