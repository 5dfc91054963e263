#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff_sdc.py : hand-off SDC against the flow's constraints
# ------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys

MODES = ("func", "shift")

# Largest slack difference between the two SDC readings
TOLERANCE_PS = 0.5

FLOW = pathlib.Path(__file__).resolve().parent
ROOT = FLOW.parent

# Commands and object queries of a plain SDC file
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "group_path",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_propagated_clock", "set_sense",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_max_time_borrow",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_fanout", "set_max_transition",
    "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports",
}


class Failure(Exception):
    pass


def lint(path):
    """Reasons why the file is not plain SDC: helper calls, Tcl and build paths."""
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        # Object names are braced and may hold $ and [ ], so they are
        # blanked before the words are looked at.
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        where = f"{path.name}:{number}"
        command = bare.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"{where}: '{command}' is no SDC command")
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"{where}: '[{query}' is no SDC object query")
        if "$" in bare or ";" in bare:
            problems.append(f"{where}: Tcl variable or second command")
        if re.search(r"(^|[\s{])/\w", text):
            problems.append(f"{where}: absolute path")
    return problems


def references(path):
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", path.read_text())))


def read_slack(path, mode, side):
    """Slack table of one session: {port: (setup, hold)}, {row: (setup, hold)}, reference pins."""
    if not path.is_file():
        raise Failure(f"{path} was not written")
    ports, rows, chosen, header = {}, {}, [], {}
    count = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("mode", "side", "reference", "end"):
            if fields[0] == "reference":
                chosen.append(fields[1])
            elif fields[0] == "end":
                if not fields[1].isdigit():
                    raise Failure(f"{path}: unparsed line '{line}'")
                count = int(fields[1])
            else:
                header[fields[0]] = fields[1]
            continue
        try:
            values = tuple(None if value == "none" else float(value) for value in fields[-2:])
        except ValueError:
            raise Failure(f"{path}: unparsed line '{line}'")
        if len(fields) == 4 and fields[0] == "port":
            ports[fields[1]] = values
        elif len(fields) == 3 and fields[0] in ("design", "design_tns", "sram"):
            rows[fields[0]] = values
        else:
            raise Failure(f"{path}: unparsed line '{line}'")
    if header != {"mode": mode, "side": side}:
        raise Failure(f"{path}: header names {header}, not mode {mode} and side {side}")
    if count is None:
        raise Failure(f"{path}: no end line, the table is cut short")
    if count != len(ports) or not ports:
        raise Failure(f"{path}: {len(ports)} port rows against {count} ports of the design")
    missing = {"design", "design_tns", "sram"} - set(rows)
    if missing:
        raise Failure(f"{path}: no {', '.join(sorted(missing))} row")
    return ports, rows, chosen


def start(mode, side, args):
    slack = args.out / f"{mode}_{side}.txt"
    log = args.out / f"{mode}_{side}.log"
    slack.unlink(missing_ok=True)
    env = dict(os.environ,
               CFR_ROOT=str(ROOT),
               PLATFORM_DIR=str(args.platform),
               CFR_DB=str(args.db),
               CFR_SPEF=args.spef,
               CFR_VIEWS=str(args.views),
               CFR_MODE=mode,
               CFR_SIDE=side,
               CFR_SLACK=str(slack))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(FLOW / "check_handoff_sdc.tcl")]
    with open(log, "w") as handle:
        return subprocess.Popen(command, env=env, stdout=handle, stderr=subprocess.STDOUT)


def finish(process, mode, side, args):
    slack = args.out / f"{mode}_{side}.txt"
    log = args.out / f"{mode}_{side}.log"
    code = process.wait()
    if code != 0:
        reason = [line for line in log.read_text().splitlines()
                  if re.search(r"\[(WARNING|ERROR) STA|^Error", line)]
        raise Failure(f"{side} session ended with code {code}, see {log}\n    " + "\n    ".join(reason[-5:]))
    return read_slack(slack, mode, side)


def port_order(port):
    base, _, bit = port.partition("[")
    return base, int(bit.rstrip("]") or -1)


def differences(name, ours, theirs):
    """Per check: (difference or None, note or None)."""
    result = []
    for check, handoff, flow in zip(("setup", "hold"), ours, theirs):
        if handoff is None and flow is None:
            result.append((None, None))
        elif handoff is None or flow is None:
            result.append((None, f"{name} {check} constrained only under the {'flow' if handoff is None else 'hand-off'} SDC"))
        else:
            difference = handoff - flow
            note = f"{name} {check} off by {difference:.3f} ps" if abs(difference) > TOLERANCE_PS else None
            result.append((difference, note))
    return result


def compare(mode, args):
    print(f"\nMode {mode}")
    sdc = args.views / f"cfr_{mode}.sdc"
    if not sdc.is_file():
        raise Failure(f"no {sdc}")
    problems = lint(sdc)
    for problem in problems:
        print(f"  FAIL {problem}")

    # Both sessions run at once
    sessions = {side: start(mode, side, args) for side in ("flow", "handoff")}
    try:
        flow_ports, flow_rows, chosen = finish(sessions["flow"], mode, "flow", args)
        handoff_ports, handoff_rows, _ = finish(sessions["handoff"], mode, "handoff", args)
    finally:
        for process in sessions.values():
            process.wait()

    later = []
    named = references(sdc)
    if named != sorted(chosen):
        later.append(f"reference pins {named} in the hand-off SDC, {sorted(chosen)} chosen by the flow's SDC")
    for port in sorted(set(flow_ports) ^ set(handoff_ports), key=port_order):
        later.append(f"port {port} only in the {'flow' if port in flow_ports else 'hand-off'} session")

    largest = None
    unconstrained = []
    for port in sorted(set(flow_ports) & set(handoff_ports), key=port_order):
        if flow_ports[port] == (None, None) and handoff_ports[port] == (None, None):
            unconstrained.append(port)
        for difference, note in differences(port, handoff_ports[port], flow_ports[port]):
            if note:
                later.append(note)
            if difference is not None and (largest is None or abs(difference) > abs(largest[0])):
                largest = (difference, port)
    for row in ("design", "design_tns", "sram"):
        for _, note in differences(row, handoff_rows[row], flow_rows[row]):
            if note:
                later.append(note)
    if largest is None:
        later.append("no port has a constrained path")
        largest = (0.0, "-")

    print(f"  ports            {len(flow_ports)} compared, largest difference {largest[0]:.3f} ps ({largest[1]})")
    print(f"  reference pin    {', '.join(named) or 'none (ideal clock)'}")
    print(f"  unconstrained    {', '.join(unconstrained) or 'none'}")
    for row in ("design", "design_tns", "sram"):
        print(f"  {row:<16} setup {handoff_rows[row][0]} / {flow_rows[row][0]}, "
              f"hold {handoff_rows[row][1]} / {flow_rows[row][1]} ps (hand-off / flow)")
    for problem in later:
        print(f"  FAIL {problem}")
    return not (problems or later)


def main():
    parser = argparse.ArgumentParser(description="Compare the port slack under the hand-off SDC with the flow's own SDC.")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--db", type=pathlib.Path, required=True, help="database that the views were written from")
    parser.add_argument("--spef", required=True, help="its SPEF, or none")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for logs and slack tables")
    parser.add_argument("--platform", type=pathlib.Path, default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    required = [args.db] + [args.views / f"cfr_{mode}.sdc" for mode in args.modes]
    if args.spef != "none":
        required.append(pathlib.Path(args.spef))
    missing = [str(path) for path in required if not path.is_file()]
    if args.platform is None or not args.platform.is_dir():
        missing.append("platform folder (PLATFORM_DIR)")

    passed = not missing
    for path in missing:
        print(f"missing: {path}")
    if passed:
        for mode in args.modes:
            try:
                passed &= compare(mode, args)
            except Failure as failure:
                print(f"  FAIL {failure}")
                passed = False

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
