#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_scan.py : scan shift simulation of the placed netlist
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAINS = 16
FLAVOURS = ("L", "R", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
SRAM_MODELS = ("tb/sram/fakeram7_64x28.sv", "tb/sram/fakeram7_128x64.sv")
BENCH = "tests/scan/cfr_scan_tb.sv"

# The models have no delays, and a gated flop sees the clock a few
# delta cycles after an ungated one. Every sequential output gets
# 20 ps, so that no flop can take its neighbour's new value.
CLOCK_TO_OUTPUT = "0.02"


def fail(message):
    print(f"scan-sim: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(step, command, log, timeout, env=None):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=env, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{step} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(f"{step}: {error}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            sys.stderr.write("".join(handle.readlines()[-20:]))
        fail(f"{step} exited with {result.returncode}, see {log}")
    print(f"scan-sim: {step} {seconds:.1f} s")
    return seconds


# ==================================================================
# Netlist
# ==================================================================

def write_netlist(database, out, flow_home, timeout):
    if not os.path.isfile(database):
        fail(f"missing placed database {database}, run make place first")
    stage = os.path.splitext(os.path.basename(database))[0]

    # A running flow may rewrite the database, so a copy is read
    shutil.copyfile(database, os.path.join(out, stage + ".odb"))
    netlist = os.path.join(out, stage + ".v")
    env = dict(os.environ, CFR_ROOT=ROOT, CFR_BUILD=out,
               PLATFORM_DIR=os.path.join(flow_home, "platforms", "asap7"),
               CFR_NETLIST_STAGE=stage, CFR_NETLIST=netlist)
    run("netlist", ["openroad", "-no_init", "-no_splash", "-exit", "flow/write_netlist.tcl"],
        os.path.join(out, "netlist.log"), timeout, env)
    os.remove(os.path.join(out, stage + ".odb"))
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no {netlist}")
    return netlist


def canonical(name):
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[canonical(left)] = canonical(right)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    cells = {}
    sinks = defaultdict(list)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]*)\s*\)")
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: resolve(canonical(net)) for pin, net in pin_pattern.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    return cells, sinks, resolve


def trace_chains(cells, sinks, resolve):
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDF")}
    if not flops:
        fail("no scan flop in the netlist")

    # Timing repair may buffer scan_en
    drivers = {}
    for name, (master, pins) in cells.items():
        if re.match(r"(BUF|HB|INV)", master) and "Y" in pins:
            drivers[pins["Y"]] = name

    def source(net):
        inversions = 0
        while net in drivers:
            master, pins = cells[drivers[net]]
            inversions += master.startswith("INV")
            net = pins.get("A", "")
        return net, inversions % 2

    for name, (master, pins) in cells.items():
        if (master.startswith("SDF") or master.startswith("ICG")) and source(pins.get("SE", "")) != ("scan_en", 0):
            fail(f"{name}: SE is {pins.get('SE')}, not driven by scan_en")

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = resolve(f"scan_in[{chain}]")
        port = resolve(f"scan_out[{chain}]")
        length = 0
        inversions = 0
        while True:
            # Scan inputs behind this net, also through repair buffers
            reached = []
            port_reached = False
            port_odd = 0
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, odd = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current == port:
                    port_reached, port_odd = True, odd
                for name, pin in sinks[current]:
                    master, pins = cells[name]
                    if pin == "SI" and name in flops:
                        reached.append((name, odd))
                    elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and pins.get("Y"):
                        frontier.append((pins["Y"], odd ^ master.startswith("INV")))
            if len(reached) > 1:
                fail(f"chain {chain}: net {net} reaches {len(reached)} scan inputs")
            if reached:
                if port_reached:
                    fail(f"chain {chain}: scan_out taps the chain at {net}")
                flop, odd = reached[0]
                if flop in on_chain:
                    fail(f"chain {chain}: {flop} is reached twice")
                on_chain.add(flop)
                length += 1
                inversions += 1 + odd
                net = cells[flop][1].get("QN", "")
            elif port_reached:
                inversions += port_odd
                break
            else:
                fail(f"chain {chain}: breaks at net {net or '(none)'} after {length} flops")
        chains.append((length, inversions % 2))

    missing = len(flops) - len(on_chain)
    if missing:
        fail(f"{missing} of {len(flops)} scan flops are on no chain")
    return chains


# ==================================================================
# Cell models
# ==================================================================

def write_models(out, flow_home):
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    models = os.path.join(out, "models")
    os.makedirs(models, exist_ok=True)
    primitives = {}
    cells = []
    for file in MODEL_FILES:
        path = os.path.join(stdcell, file)
        if not os.path.isfile(path):
            fail(f"missing cell model {path}")
        with open(path) as handle:
            text = handle.read()
        for body in re.findall(r"^primitive\s.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(body.split()[1].split("(")[0], body)
        text = re.sub(r"^primitive\s.*?^endprimitive", "", text, flags=re.M | re.S)
        if "SEQ" in file:
            text = re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #{CLOCK_TO_OUTPUT} (\2, ", text, flags=re.M)
        cells.append(text)
    if not primitives:
        fail(f"no UDP primitives in {stdcell}")

    files = [os.path.join(models, "primitives.v")]
    with open(files[0], "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    for flavour in FLAVOURS:
        path = os.path.join(models, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write("\n".join(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                                   for text in cells))
        files.append(path)
    return files


# ==================================================================
# Simulation
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=os.path.join(ROOT, "build/flow/4_place.odb"))
    parser.add_argument("--netlist", help="use this netlist instead of writing one from --db")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/scan"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for file in SRAM_MODELS + (BENCH, "flow/write_netlist.tcl"):
        if not os.path.isfile(os.path.join(ROOT, file)):
            fail(f"missing {file}")

    netlist = args.netlist or write_netlist(os.path.abspath(args.db), out, args.flow_home, args.timeout)
    if not os.path.isfile(netlist):
        fail(f"missing netlist {netlist}")

    chains = trace_chains(*read_netlist(netlist))
    chain_file = os.path.join(out, "chains.txt")
    with open(chain_file, "w") as handle:
        for chain, (length, parity) in enumerate(chains):
            handle.write(f"{chain} {length} {parity}\n")
    lengths = [length for length, _ in chains]
    print(f"scan-sim: netlist chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in total")

    models = write_models(out, args.flow_home)
    image = os.path.join(out, "cfr_scan.vvp")
    sources = models + [os.path.join(ROOT, file) for file in SRAM_MODELS] + \
        [netlist, os.path.join(ROOT, BENCH)]
    compile_seconds = run("compile", ["iverilog", "-g2012", "-s", "cfr_scan_tb", "-o", image] + sources,
                          os.path.join(out, "compile.log"), args.timeout)
    log = os.path.join(out, "scan.log")
    simulate_seconds = run("simulation", ["vvp", "-n", image, f"+chains={chain_file}"], log, args.timeout)

    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if len(verdict) != 1 or not verdict[0].startswith("SCAN PASS"):
        sys.stderr.write("\n".join(lines[-25:]) + "\n")
        fail(f"no pass verdict, see {log}")
    print(f"scan-sim: {verdict[0]} (compile {compile_seconds:.0f} s, "
          f"simulation {simulate_seconds:.0f} s)")


if __name__ == "__main__":
    main()
