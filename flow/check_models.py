#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_models.py : Liberty views against flat port slack
# ------------------------------------------------------------------

import argparse
import os
import pathlib
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")

# Largest model to flat slack difference at any port (specification)
TOLERANCE_PS = 10.0

FLOW = pathlib.Path(__file__).resolve().parent


class Failure(Exception):
    pass


def read_slack(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    lines = path.read_text().splitlines()
    first = lines[0].split() if lines else []
    if len(first) != 3 or first[0] != "clock_arrival":
        raise Failure(f"{path}: no clock_arrival line")
    clock = first[1:]
    slack = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            raise Failure(f"{path}: unparsed line '{line}'")
        port, setup, hold = fields
        try:
            slack[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
        except ValueError:
            raise Failure(f"{path}: unparsed line '{line}'")
    if not slack:
        raise Failure(f"{path}: no port")
    return clock, slack


def session(side, corner, args):
    slack = args.out / f"{corner}_{side}.txt"
    log = args.out / f"{corner}_{side}.log"
    slack.unlink(missing_ok=True)
    env = dict(os.environ,
               PLATFORM_DIR=str(args.platform),
               CFR_VIEWS=str(args.views),
               CFR_SPEF=args.spef,
               CFR_CORNER=corner,
               CFR_SIDE=side,
               CFR_SLACK=str(slack))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(FLOW / "check_models.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"{side} session at {corner.upper()} ended with code {result.returncode}, see {log}")
    return read_slack(slack)


def port_order(port):
    base, _, bit = port.partition("[")
    return base, int(bit.rstrip("]") or -1)


def cell(value):
    return f"{value:9.1f}" if value is not None else f"{'-':>9}"


def compare(corner, args):
    flat_clock, flat = session("flat", corner, args)
    model_clock, model = session("model", corner, args)

    print(f"\nCorner {corner.upper()}, reference register early and late: {model_clock[0]} and "
          f"{model_clock[1]} ps from the clk pin of the views, {flat_clock[0]} and {flat_clock[1]} ps "
          f"past the clock root of the flat netlist")
    print(f"{'port':<20} {'setup':>9} {'':>9} {'':>7}   {'hold':>9}")
    print(f"{'':<20} {'model':>9} {'flat':>9} {'diff':>7}   {'model':>9} {'flat':>9} {'diff':>7}")

    misses = 0
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for port in sorted(set(flat) | set(model), key=port_order):
        row = f"{port:<20}"
        notes = []
        for index, check in enumerate(("setup", "hold")):
            ours = model.get(port, (None, None))[index]
            theirs = flat.get(port, (None, None))[index]
            if ours is None and theirs is None:
                row += f" {cell(None)} {cell(None)} {'':>7}  "
                continue
            if ours is None or theirs is None:
                row += f" {cell(ours)} {cell(theirs)} {'':>7}  "
                notes.append(f"{check} only {'flat' if ours is None else 'model'}")
                continue
            difference = ours - theirs
            row += f" {cell(ours)} {cell(theirs)} {difference:7.1f}  "
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > TOLERANCE_PS:
                notes.append(f"{check} off by {difference:.1f} ps")
        if notes:
            misses += 1
            row += " MISS " + ", ".join(notes)
        print(row.rstrip())
    print(f"Corner {corner.upper()}: {len(flat)} ports, {misses} outside {TOLERANCE_PS:.0f} ps, largest difference "
          + ", ".join(f"{check} {value:.1f} ps ({port})" for check, (value, port) in worst.items()))
    return misses == 0


def main():
    parser = argparse.ArgumentParser(description="Compare the port slack of the Liberty views with the flat macro.")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the flat macro, or none for a stand-in")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for logs and slack tables")
    parser.add_argument("--platform", type=pathlib.Path, default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    required = [args.views / name for name in ("cfr.lef", "cfr.v", "cfr_func.sdc")]
    for corner in args.corners:
        required += [args.views / f"cfr_{corner}.lib", args.views / f"cfr_{corner}_insertion.txt"]
    if args.spef != "none":
        required.append(pathlib.Path(args.spef))
    missing = [str(path) for path in required if not path.is_file()]
    if args.platform is None or not args.platform.is_dir():
        missing.append("platform folder (PLATFORM_DIR)")

    passed = not missing
    for path in missing:
        print(f"missing: {path}")
    if passed:
        for corner in args.corners:
            try:
                passed &= compare(corner, args)
            except Failure as failure:
                print(f"\nCorner {corner.upper()}: {failure}")
                passed = False

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
