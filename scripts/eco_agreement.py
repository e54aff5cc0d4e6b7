"""The ECO round's path-end slacks against a sign-off run's, on one layout."""

import argparse
import os
import sys


def read_eco(path):
    worst, ends = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = None if fields[2] == "none" else float(fields[2])
            elif fields[0] == "end" and len(fields) == 5:
                ends.setdefault(fields[1], {})[fields[3]] = float(fields[2])
            else:
                raise ValueError(f"{path}:{number}: unparsed line")
    if set(worst) != {"min", "max"}:
        raise ValueError(f"{path}: no worst slack for both sides")
    return worst, ends


def read_signoff(path):
    """Slack in ps by side and endpoint, from the run's table of facts."""
    ends = {"min": {}, "max": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: slack line with {len(fields)} fields")
            side, slack, end = fields[1], float(fields[4]) * 1000.0, fields[5]
            if end not in ends[side] or slack < ends[side][end]:
                ends[side][end] = slack
    if not ends["min"] or not ends["max"]:
        raise ValueError(f"{path}: no path-end slacks")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_dir")
    parser.add_argument("signoff_dir")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--hold-ps", type=float, default=1.0)
    parser.add_argument("--setup-ps", type=float, default=2.0)
    args = parser.parse_args()

    failures = 0
    rows = []
    try:
        for mode in ("func", "shift"):
            _, eco = read_eco(os.path.join(args.eco_dir, f"{mode}_ff.tsv"))
            signoff = read_signoff(os.path.join(args.signoff_dir, mode, "FF", "sta.tsv"))
            worst = sorted(signoff["min"].items(), key=lambda item: item[1])[: args.count]
            for end, slack in worst:
                ours = eco.get("min", {}).get(end)
                ok = ours is not None and abs(ours - slack) <= args.hold_ps
                failures += not ok
                rows.append((mode, "FF hold", end, slack, ours, ok))
        eco_worst, _ = read_eco(os.path.join(args.eco_dir, "func_ss.tsv"))
        signoff = read_signoff(os.path.join(args.signoff_dir, "func", "SS", "sta.tsv"))
        end, slack = min(signoff["max"].items(), key=lambda item: item[1])
        ours = eco_worst["max"]
        ok = ours is not None and abs(ours - slack) <= args.setup_ps
        failures += not ok
        rows.append(("func", "SS setup (worst)", end, slack, ours, ok))
    except (OSError, ValueError) as error:
        print(f"eco_agreement: {error}")
        print("eco_agreement: could not compare")
        return 1

    largest = {"hold": 0.0, "setup": 0.0}
    print(f"{'mode':<6} {'check':<17} {'sign-off':>9} {'ECO':>9} {'diff':>7}  end")
    for mode, check, end, slack, ours, ok in rows:
        diff = None if ours is None else ours - slack
        if diff is not None:
            key = "setup" if "setup" in check else "hold"
            largest[key] = max(largest[key], abs(diff))
        print(f"{mode:<6} {check:<17} {slack:9.2f} {'-' if ours is None else f'{ours:9.2f}':>9} "
              f"{'-' if diff is None else f'{diff:+7.2f}':>7}  {end}{'' if ok else '  FAIL'}")
    print(f"eco_agreement: largest difference {largest['hold']:.2f} ps hold (limit {args.hold_ps}), "
          f"{largest['setup']:.2f} ps setup (limit {args.setup_ps}); {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
