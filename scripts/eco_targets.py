"""Release 1.1's hold, setup and phase-window targets on the session tables."""

import argparse
import os
import sys


def worst(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                values[fields[1]] = None if fields[2] == "none" else float(fields[2])
            elif fields[0] != "end" or len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line")
    if set(values) != {"min", "max"}:
        raise ValueError(f"{path}: no worst slack for both sides")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir")
    parser.add_argument("--hold-ps", type=float, default=10.0)
    parser.add_argument("--setup-ps", type=float, default=20.0)
    args = parser.parse_args()

    sessions = ["func_ss", "func_ff", "shift_ss", "shift_ff", "late_ss", "late_ff", "early_ss", "early_ff"]
    try:
        table = {name: worst(os.path.join(args.timing_dir, f"{name}.tsv")) for name in sessions}
    except (OSError, ValueError) as error:
        print(f"FAIL  tables          {error}")
        print("eco_targets: could not judge")
        return 1

    items = []
    for corner in ("ff", "ss"):
        for mode in ("func", "shift"):
            items.append((f"hold_{corner}", f"{mode} {corner.upper()} hold", table[f"{mode}_{corner}"]["min"], args.hold_ps))
    items.append(("setup_ss", "func SS setup", table["func_ss"]["max"], args.setup_ps))
    for side in ("late", "early"):
        for corner in ("ff", "ss"):
            items.append((f"window_{side}_{corner}", f"crossings, s_axi_aclk 30 ps {side}, {corner.upper()} hold",
                           table[f"{side}_{corner}"]["min"], 0.0))

    failures = 0
    for name, what, slack, target in items:
        ok = slack is not None and slack >= target
        failures += not ok
        shown = "no path" if slack is None else f"{slack:.2f} ps"
        print(f"{'ok' if ok else 'FAIL':<5} {name:<17} {what}: {shown} (at least {target:g})")
    print(f"eco_targets: {len(items)} items, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
