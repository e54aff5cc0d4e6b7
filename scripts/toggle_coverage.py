"""Toggle coverage of the RTL under the testbench's DUT, from the simulator's coverage files."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def fields(key):
    # Keys are runs of a one-byte tag code, the tag, a one-byte value code and the value
    found = {}
    for match in re.finditer(r"\x01([a-z]+)\x02([^\x01]*)", key):
        found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--scope", default="spr_tb.dut")
    parser.add_argument("--source", default="rtl/")
    parser.add_argument("--min-percent", type=float, default=85.0)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    counts = collections.Counter()
    for path in args.files:
        lines = 0
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                match = POINT.match(line.rstrip("\n"))
                if not match:
                    sys.exit(f"toggle_coverage: unparsed line in {path}: {line[:80]!r}")
                key, count = match.groups()
                point = fields(key)
                if point.get("page", "").split("/")[0] != "v_toggle":
                    continue
                if not point.get("h", "").startswith(args.scope) or args.source not in point.get("f", ""):
                    continue
                counts[(point["h"], point.get("o", ""))] += int(count)
                lines += 1
        if lines == 0:
            sys.exit(f"toggle_coverage: no toggle point of {args.scope} in {path}")

    modules = collections.defaultdict(lambda: [0, 0])
    for (scope, _), count in counts.items():
        modules[scope][0] += 1
        modules[scope][1] += count > 0
    total = len(counts)
    covered = sum(1 for count in counts.values() if count > 0)
    percent = 100.0 * covered / total
    print(f"toggle coverage: {covered} of {total} toggle points of {args.scope} in {args.source} ({percent:.2f}%), "
          f"{len(args.files)} runs")
    worst = sorted(modules.items(), key=lambda item: item[1][1] / item[1][0])[: args.worst]
    for scope, (points, hit) in worst:
        print(f"  {scope}: {hit} of {points} ({100.0 * hit / points:.1f}%)")
    if percent < args.min_percent:
        print(f"toggle coverage: FAIL, below {args.min_percent}%")
        sys.exit(1)
    print("toggle coverage: pass")


if __name__ == "__main__":
    main()
