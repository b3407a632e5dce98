#!/usr/bin/env python3
# Fallback revision design file

import argparse
import json
import os
import re
import sys

FALLBACK_CASES = "tests/cases/fallback"


def main():
    parser = argparse.ArgumentParser(description="Write the design file of the fallback revision from design.json.")
    parser.add_argument("--source", required=True, help="folder with the patched rtl, tb and model")
    parser.add_argument("--out", required=True, help="design file to write")
    parser.add_argument("--design", default="design.json", help="design file of the base revision")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    source = args.source.rstrip("/")

    # name the patched copies
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(os.path.join(source, name)):
            print("fallback design: FAIL %s has no %s" % (source, name))
            return 1
    design["files"] = ["%s/%s" % (source, name) for name in design["files"]]
    design["bench"]["files"] = ["%s/%s" % (source, name) for name in design["bench"]["files"]]
    design["model"] = "%s/%s" % (source, design["model"])
    design["spec"] = "doc/fallback.rst"
    print("fallback design: %d RTL files and the bench from %s" % (len(design["files"]), source))

    # Every run checks the ID register's revision. A run whose case has a fallback version reads it.
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        test = re.search(r"\+test=(\w+)", plusargs)
        words = plusargs + " +revision=1"
        if test and os.path.isfile(os.path.join(FALLBACK_CASES, test.group(1) + ".cfg.hex")):
            words += " +cases=" + FALLBACK_CASES
        runs.append(words)
        print("fallback design: run %s" % words)
    design["bench"]["plusargs"] = runs

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("fallback design: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
