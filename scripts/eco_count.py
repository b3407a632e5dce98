#!/usr/bin/env python3
# ECO instance count

import argparse
import json
import os
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# Fillers are taken out and put back around every edit, and taps never change,
# so neither is an instance of the count.
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP"}


def read(path, what):
    print("eco count: reading the %s database %s" % (what, path))
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print("eco count: FAIL %s holds no design" % path)
        sys.exit(2)
    places = {}
    left_out = 0
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.getType() in LEFT_OUT:
            left_out += 1
            continue
        places[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    print("eco count: %d instances, %d fillers and taps left out" % (len(places), left_out))
    return places


def main():
    parser = argparse.ArgumentParser(description="Count the instances that an ECO added, removed, resized and moved.")
    parser.add_argument("--base", default="build/release/wme.odb", help="database the ECO started from")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="largest share of the base's instances")
    parser.add_argument("--except", dest="names", help="write the changed instances to this file as [frozen] except")
    args = parser.parse_args()

    for path, what in ((args.base, "base"), (args.eco, "ECO")):
        if not os.path.isfile(path):
            print("eco count: FAIL there is no %s database %s" % (what, path))
            return 2

    base = read(args.base, "base")
    eco = read(args.eco, "ECO")
    if not base:
        print("eco count: FAIL the base database has no instances")
        return 2

    # An instance counts once, as resized when its master changed and as moved otherwise.
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = []
    moved = []
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1] != after[1] or before[2] != after[2]:
            moved.append(name)

    total = len(added) + len(removed) + len(resized) + len(moved)
    limit = args.limit_pct / 100.0 * len(base)
    print("eco count: %-8s %7d" % ("added", len(added)))
    print("eco count: %-8s %7d" % ("removed", len(removed)))
    print("eco count: %-8s %7d" % ("resized", len(resized)))
    print("eco count: %-8s %7d" % ("moved", len(moved)))
    print("eco count: %-8s %7d of %d base instances (%.2f%%, limit %.1f%% or %d)"
          % ("total", total, len(base), 100.0 * total / len(base), args.limit_pct, int(limit)))

    if args.names:
        with open(args.names, "w") as handle:
            handle.write("except = [\n")
            for name in added + removed + resized + moved:
                handle.write("  %s,\n" % json.dumps(name))
            handle.write("]\n")
        print("eco count: wrote %d names to %s" % (total, args.names))

    if total > limit:
        print("eco count: FAIL %d changed instances is over %.1f%% of the base" % (total, args.limit_pct))
        return 1
    print("eco count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
