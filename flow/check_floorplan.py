#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py : floorplan, pin and scan targets of cfr
# ------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from pathlib import Path

# ==================================================================
# Targets
# ==================================================================

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
SIDE_SLOTS = 87
SIDE_LAYERS = ("M4", "M6")
NORTH_LAYER = "M5"
SCAN_CHAINS = 16
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
HISTOGRAM_EAST_MARGIN = 15.0
SRAM_ORIENTS = {"N", "FN", "FS", "S"}
MIRROR_NS = {"N": "FS", "FN": "S"}

# Die outline fixed at RTL freeze (width, height in um), and the core
# that settings.tcl sets as numbers inside a 1.08 um margin
FROZEN_DIE = (189.972, 135.0)
FROZEN_CORE = (187.812, 132.84)


def bus(name, high):
    return [f"{name}[{bit}]" for bit in range(high, -1, -1)]


WEST = (["tx0_in_valid"] + bus("tx0_in_i", 15) + bus("tx0_in_q", 15)
        + ["cfg_in_valid"] + bus("cfg_in_data", 15) + bus("cfg_instance_id", 3)
        + ["tx1_in_valid"] + bus("tx1_in_i", 15) + bus("tx1_in_q", 15))
EAST = (["tx0_out_valid"] + bus("tx0_out_i", 15) + bus("tx0_out_q", 15)
        + ["cfg_out_valid"] + bus("cfg_out_data", 15) + [None] * 4
        + ["tx1_out_valid"] + bus("tx1_out_i", 15) + bus("tx1_out_q", 15))
NORTH = ["clk", "rst_n", "scan_en"] + bus("scan_in", 15) + bus("scan_out", 15)

misses = []


def miss(text):
    misses.append(text)


# ==================================================================
# Readers
# ==================================================================

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lef_sizes(platform):
    sizes = {}
    classes = {}
    paths = list(Path(platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    paths += [Path(platform, "lef", f"{name}.lef") for name in ("fakeram7_64x28", "fakeram7_128x64")]
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit(f"check_floorplan: no LEF macros under {platform}")
    return sizes, classes


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"check_floorplan: {path} has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + 0.27))
    if not rows:
        raise SystemExit(f"check_floorplan: {path} has no rows")
    design["core"] = [min(row[0] for row in rows), min(row[1] for row in rows),
                      max(row[2] for row in rows), max(row[3] for row in rows)]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not layer or not place:
            pins[name] = None
            continue
        x0, y0, x1, y1 = (int(value) / scale for value in layer.groups()[1:])
        px, py = int(place.group(2)) / scale, int(place.group(3)) / scale
        corners = [transform(x, y, place.group(4)) for x, y in ((x0, y0), (x1, y1))]
        pins[name] = {
            "layer": layer.group(1),
            "x": px + (corners[0][0] + corners[1][0]) / 2,
            "y": py + (corners[0][1] + corners[1][1]) / 2,
        }
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    design["nets"] = nets

    special = []
    for found in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+)[^()]*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text):
        layer, width, x0, y0, x1, y1 = found.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(width) / 2
        special.append((layer, (min(x0, x1) - half) / scale, (min(y0, y1) - half) / scale,
                        (max(x0, x1) + half) / scale, (max(y0, y1) + half) / scale))
    design["special"] = special
    shapes = ""
    for section in ("PINS", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        shapes += found.group(1) if found else ""
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|LAYER) (M\d+|Pad)\b", shapes))

    blockages = []
    for found in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        blockages.append((found.group(1),) + tuple(int(value) / scale for value in found.groups()[1:]))
    design["blockages"] = blockages
    return design


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def box(component, sizes):
    width, height = sizes[component["master"]]
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# ==================================================================
# Checks
# ==================================================================

def check_settings(settings):
    expected = {
        "frozen_core_width": FROZEN_CORE[0], "frozen_core_height": FROZEN_CORE[1],
        "side_slots": SIDE_SLOTS,
        "scan_chains": SCAN_CHAINS,
    }
    for name, value in expected.items():
        if name not in settings:
            miss(f"settings: {name} is not set")
        elif abs(float(settings[name]) - value) > 1e-9:
            miss(f"settings: {name} is {settings[name]}, the plan says {value}")
    if tuple(settings.get("side_layers", "").split()) != SIDE_LAYERS:
        miss(f"settings: side_layers is '{settings.get('side_layers')}', expected {' '.join(SIDE_LAYERS)}")
    if settings.get("north_layer") != NORTH_LAYER:
        miss(f"settings: north_layer is {settings.get('north_layer')}, expected {NORTH_LAYER}")
    for name in ("min_routing_layer", "max_routing_layer"):
        if settings.get(name) not in ROUTING_LAYERS:
            miss(f"settings: {name} {settings.get(name)} is outside M1..M7")
    if float(settings.get("macro_halo", 0)) <= 0:
        miss("settings: macro_halo must be positive")
    if float(settings.get("histogram_margin", 0)) < HISTOGRAM_EAST_MARGIN:
        miss(f"settings: histogram_margin under {HISTOGRAM_EAST_MARGIN} um")
    band, period = float(settings.get("m7_band", 0)), float(settings.get("m7_period", 1))
    if band / period < 1 / 3 - 1e-9:
        miss(f"settings: M7 bands of {band} um every {period} um are less than a third")


def check_utilization(floorplan, sizes, classes):
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in floorplan["components"].values():
        master = component["master"]
        if master not in sizes:
            miss(f"floorplan: no LEF size for {master}")
            continue
        if "WELLTAP" in classes.get(master, "") or master.startswith("TAPCELL"):
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = used / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    print(f"floorplan: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {utilization:.4f}, aspect {aspect:.3f}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss(f"floorplan: utilization {utilization:.4f}, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        miss(f"floorplan: aspect {aspect:.3f}, target {ASPECT}")


def check_outline(floorplan):
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"outline: die {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    if abs(width - FROZEN_DIE[0]) > 0.001 or abs(height - FROZEN_DIE[1]) > 0.001:
        miss(f"outline: die {width:.3f} x {height:.3f} um, frozen at {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")


def check_macros(placed, sizes, halo):
    core = placed["core"]
    width = core[2] - core[0]
    clk = placed["pins"].get("clk")
    srams = {name: component for name, component in placed["components"].items()
             if component["master"].startswith("fakeram7_")}
    if len(srams) != 8:
        miss(f"SRAMs: {len(srams)} placed, expected 8")
    by_branch = {}
    for name, component in srams.items():
        if component["at"] is None:
            miss(f"SRAM {name} is not placed")
            continue
        if component["orient"] not in SRAM_ORIENTS:
            miss(f"SRAM {name} is turned {component['orient']}, only R0, MY, MX and R180 are allowed")
        branch = re.match(r"u_branch(\d)/", name)
        if not branch:
            miss(f"SRAM {name} belongs to no branch")
            continue
        by_branch.setdefault(int(branch.group(1)), []).append(name)

    # Keep-out: no standard cell inside an SRAM halo
    keep_outs = []
    for name, component in srams.items():
        if component["at"] is None:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        keep_outs.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    for name, component in placed["components"].items():
        if component["master"].startswith("fakeram7_") or component["at"] is None:
            continue
        cell = box(component, sizes)
        for sram, area in keep_outs:
            if overlap(cell, area):
                miss(f"cell {name} lies in the keep-out of {sram}")

    for branch, names in sorted(by_branch.items()):
        windows = sorted((name for name in names if srams[name]["master"] == "fakeram7_64x28"),
                         key=lambda name: srams[name]["at"][0])
        histograms = [name for name in names if srams[name]["master"] == "fakeram7_128x64"]
        if len(windows) != 3 or len(histograms) != 1:
            miss(f"branch {branch}: {len(windows)} window and {len(histograms)} histogram SRAMs")
            continue
        for name in names:
            x0, y0, x1, y1 = box(srams[name], sizes)
            edge = y1 if branch == 0 else y0
            target = core[3] if branch == 0 else core[1]
            if abs(edge - target) > 1e-3:
                miss(f"SRAM {name} is not flush with the {'north' if branch == 0 else 'south'} core edge")
        for name in windows:
            x0, _, x1, _ = box(srams[name], sizes)
            if not core[0] + width / 3 <= (x0 + x1) / 2 <= core[0] + 2 * width / 3:
                miss(f"window SRAM {name} is outside the middle third")
        x0, _, x1, _ = box(srams[histograms[0]], sizes)
        if x0 < core[0] + 2 * width / 3 or core[2] - x1 < HISTOGRAM_EAST_MARGIN:
            miss(f"histogram SRAM {histograms[0]} is outside the east third or within "
                 f"{HISTOGRAM_EAST_MARGIN} um of the east edge")
        if clk:
            left = box(srams[windows[1]], sizes)[2]
            right = box(srams[windows[2]], sizes)[0]
            if not left < clk["x"] < right:
                miss(f"clk at x = {clk['x']:.3f} is not in the gap between {windows[1]} and {windows[2]}")

    # Branch 1 mirrors branch 0 across the horizontal centre
    for name in by_branch.get(0, []):
        twin = name.replace("u_branch0/", "u_branch1/", 1)
        if twin not in srams:
            miss(f"SRAM {name} has no twin {twin}")
            continue
        a, b = srams[name], srams[twin]
        if abs(a["at"][0] - b["at"][0]) > 1e-3 or MIRROR_NS.get(a["orient"]) != b["orient"]:
            miss(f"SRAM {twin} is not the mirror image of {name}")
        top = box(a, sizes)
        bottom = box(b, sizes)
        if abs((top[3] - core[3]) - (core[1] - bottom[1])) > 1e-3:
            miss(f"SRAM {twin} is not placed as the mirror image of {name}")


def check_pins(placed):
    pins = placed["pins"]
    die = placed["die"]
    for name in WEST + EAST + NORTH:
        if name is not None and pins.get(name) is None:
            miss(f"pin {name} is missing or unplaced")
    if misses:
        return

    west_y = []
    for slot, name in enumerate(WEST):
        pin = pins[name]
        layer = SIDE_LAYERS[slot % 2]
        if abs(pin["x"] - die[0]) > 1.0:
            miss(f"pin {name} is not on the west edge")
        if pin["layer"] != layer:
            miss(f"pin {name} is on {pin['layer']}, slot {slot} is {layer}")
        west_y.append(pin["y"])
    if any(upper <= lower for upper, lower in zip(west_y, west_y[1:])):
        miss("west pins are not in order from north to south")
    pitch = (west_y[0] - west_y[-1]) / (SIDE_SLOTS - 1)
    for slot, (name, y) in enumerate(zip(WEST, west_y)):
        if abs(y - (west_y[0] - slot * pitch)) > 0.05:
            miss(f"pin {name} is off the {pitch:.3f} um slot grid")

    for slot, name in enumerate(EAST):
        if name is None:
            continue
        pin = pins[name]
        partner = pins[WEST[slot]]
        if abs(pin["x"] - die[2]) > 1.0:
            miss(f"pin {name} is not on the east edge")
        if abs(pin["y"] - partner["y"]) > 1e-3 or pin["layer"] != partner["layer"]:
            miss(f"pin {name} at {pin['y']:.3f} um on {pin['layer']} does not match "
                 f"{WEST[slot]} at {partner['y']:.3f} um on {partner['layer']}")

    for name in NORTH:
        pin = pins[name]
        if abs(pin["y"] - die[3]) > 1.0:
            miss(f"pin {name} is not on the north edge")
        if pin["layer"] != NORTH_LAYER:
            miss(f"pin {name} is on {pin['layer']}, north pins are on {NORTH_LAYER}")
    if abs(pins["clk"]["x"] - (die[0] + die[2]) / 2) > 1.0:
        miss(f"clk at x = {pins['clk']['x']:.3f} um is not at the centre of the north edge")

    expected = set(filter(None, WEST + EAST + NORTH))
    for name, pin in pins.items():
        if name not in expected and name not in ("VDD", "VSS"):
            miss(f"pin {name} is not in the plan")


def check_scan(placed):
    components = placed["components"]
    flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    plain = [name for name, component in components.items() if component["master"].startswith("DFF")]
    if plain:
        miss(f"scan: {len(plain)} flops without scan, such as {plain[0]}")
    driver = {}
    loads = {}
    for net, terms in placed["nets"].items():
        for owner, pin in terms:
            if pin == "QN" and owner in flops:
                driver[net] = owner
            loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, terms in placed["nets"].items():
        for owner, pin in terms:
            net_of[(owner, pin)] = net

    # Repair buffers and inverters may sit between chain links
    def reached(net):
        found, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in loads.get(current, []):
                master = components.get(owner, {}).get("master", "")
                if pin == "SI" and owner in flops:
                    found.append(("SI", owner))
                elif owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "A" and master.startswith(("BUF", "INV")) and (owner, "Y") in net_of:
                    pending.append(net_of[(owner, "Y")])
        return found

    seen = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ends = False
        while net is not None:
            targets = reached(net)
            scan_inputs = [owner for kind, owner in targets if kind == "SI"]
            ends = ("PIN", f"scan_out[{chain}]") in targets
            if len(scan_inputs) != 1 or ends:
                break
            flop = scan_inputs[0]
            if flop in seen:
                miss(f"scan chain {chain} runs into {flop} a second time")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if not ends or length == 0:
            miss(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(length)
    print(f"scan: chains of {' '.join(str(length) for length in lengths)} flops")
    if len(seen) != len(flops):
        miss(f"scan: {len(flops) - len(seen)} of {len(flops)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        miss(f"scan: chain lengths differ by {max(lengths) - min(lengths)}")


def check_layers(placed, settings):
    for layer in placed["special_layers"]:
        if layer not in ROUTING_LAYERS:
            miss(f"layers: a shape on {layer}, above M7")
    bands = sorted(block[1:] for block in placed["blockages"] if block[0] == "M7")
    die = placed["die"]
    if not bands:
        miss("layers: no free M7 bands")
        return
    free = sum(band[2] - band[0] for band in bands)
    print(f"layers: {len(bands)} M7 bands, {free / (die[2] - die[0]):.3f} of the width free")
    if free / (die[2] - die[0]) < 1 / 3 - 0.005:
        miss(f"layers: M7 bands free {free / (die[2] - die[0]):.3f} of the width, under a third")
    starts = [band[0] for band in bands[1:]]
    steps = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
    if len(steps) > 1:
        miss(f"layers: M7 bands are not evenly spaced ({sorted(steps)})")
    for shape in placed["special"]:
        if shape[0] == "M7" and any(overlap(shape[1:], band) for band in bands):
            miss(f"layers: an M7 supply shape at x = {shape[1]:.3f} um lies in a free band")
            break


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    args = parser.parse_args()
    for path in (args.settings, args.floorplan, args.placed, args.platform):
        if not Path(path).exists():
            raise SystemExit(f"check_floorplan: {path} does not exist")

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.platform)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    check_settings(settings)
    check_utilization(floorplan, sizes, classes)
    check_outline(floorplan)
    check_macros(placed, sizes, float(settings.get("macro_halo", 0)))
    check_pins(placed)
    check_scan(placed)
    check_layers(placed, settings)

    if misses:
        for text in misses:
            print(f"MISS {text}")
        print(f"check_floorplan: {len(misses)} misses")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
