"""Delay buffers of the hold ECO, pin by pin, from the session tables."""

import argparse
import math
import os
import re
import sys

HOLD_SESSIONS = ["func_ff", "shift_ff", "func_ss", "shift_ss"]
WINDOW_SESSIONS = ["late_ff", "late_ss", "early_ff", "early_ss"]


def read_table(path):
    worst, ends = {}, {"min": {}, "max": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = fields[2]
            elif fields[0] == "end" and len(fields) == 5:
                ends[fields[1]][fields[3]] = (float(fields[2]), fields[4])
            else:
                raise ValueError(f"{path}:{number}: unparsed line")
    if set(worst) != {"min", "max"}:
        raise ValueError(f"{path}: no worst slack for both sides")
    return worst, ends


def pin_class(pin, start):
    """The cause of a short hold, by where the path starts and ends."""
    if "/" not in pin:
        return "output port"
    if start.startswith("scan_in"):
        return "scan input port"
    if "/" not in start:
        return "input port"
    if pin.endswith("/SI"):
        return "scan shift"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir")
    parser.add_argument("plan")
    parser.add_argument("--hold-target", type=float, default=13.0,
                        help="hold slack to reach in func and shift at SS and FF (ps)")
    parser.add_argument("--window-target", type=float, default=4.0,
                        help="hold slack to reach on the crossings with s_axi_aclk moved (ps)")
    parser.add_argument("--setup-target", type=float, default=25.0,
                        help="setup slack at SS that a pin must keep (ps)")
    parser.add_argument("--buffer-ff", type=float, default=11.0,
                        help="least delay of one buffer at FF, derated (ps)")
    parser.add_argument("--buffer-ss", type=float, default=32.0,
                        help="most delay of one buffer at SS, derated (ps)")
    parser.add_argument("--setup-limit", type=float, default=150.0,
                        help="setup slack up to which the tables list ends (ps)")
    args = parser.parse_args()

    try:
        tables = {name: read_table(os.path.join(args.timing_dir, f"{name}.tsv"))
                  for name in HOLD_SESSIONS + WINDOW_SESSIONS}
    except (OSError, ValueError) as error:
        print(f"eco_plan: {error}")
        return 1

    setup = {pin: slack for pin, (slack, _) in tables["func_ss"][1]["max"].items()}
    need = {}
    for name in HOLD_SESSIONS + WINDOW_SESSIONS:
        target = args.hold_target if name in HOLD_SESSIONS else args.window_target
        for pin, (slack, start) in tables[name][1]["min"].items():
            if slack >= target:
                continue
            shortfall = target - slack
            if pin not in need or shortfall > need[pin][0]:
                need[pin] = (shortfall, slack, name, start)

    # Enough buffers for the shortfall at their least delay at FF, as many as
    # the pin's setup slack at SS allows at their most delay
    rows, short = [], 0
    for pin in sorted(need, key=lambda p: (-need[p][0], p)):
        shortfall, slack, session, start = need[pin]
        wanted = math.ceil(shortfall / args.buffer_ff)
        room = setup.get(pin, args.setup_limit) - args.setup_target
        fits = max(0, math.floor(room / args.buffer_ss))
        count = min(wanted, fits)
        note = "" if count == wanted else f"short: {wanted} wanted, setup allows {count}"
        short += count < wanted
        left = setup.get(pin, None)
        left = "-" if left is None else f"{left - count * args.buffer_ss:.1f}"
        rows.append((pin, pin_class(pin, start), count, f"{slack:.2f}", session, left, start, note))

    with open(args.plan, "w") as handle:
        handle.write("# Hold ECO plan, written by scripts/eco_plan.py from " + args.timing_dir + "\n")
        handle.write("# pin\tclass\tbuffers\thold_ps\tsession\tsetup_left_ps\tstartpoint\tnote\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")

    by_class = {}
    for row in rows:
        by_class.setdefault(row[1], [0, 0])
        by_class[row[1]][0] += 1
        by_class[row[1]][1] += row[2]
    for name, (pins, buffers) in sorted(by_class.items()):
        print(f"eco_plan: {name}: {pins} pins, {buffers} buffers")
    print(f"eco_plan: {len(rows)} pins, {sum(row[2] for row in rows)} buffers, {short} short of setup room")
    return 0


if __name__ == "__main__":
    sys.exit(main())
