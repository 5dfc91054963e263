#!/usr/bin/env python3
# ------------------------------------------------------------------
# rc_correlation.py : fit estimate RC to the extraction per net
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Nets of at least this extracted capacitance (fF) set the values.
# Lighter nets read well above the extraction at any value.
HEAVY_CAP = 5.0

# A layer with less than this share of the heavy nets' estimated
# length is not fitted and keeps the platform value, scaled by the
# mean factor of the fitted layers
LAYER_SHARE = 0.01

# ==================================================================
# SPEF
# ==================================================================

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    name = None
    cap = res = 0.0
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if not line.strip():
                continue
            fields = line.split()
            key = fields[0]
            if section == "map" and key[0] == "*" and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key in ("*I", "*P"):
                if section != "conn":
                    raise SystemExit(f"{path}:{number}: unparsed line {line.strip()}")
                continue
            if key[0] == "*":
                section = None
                if key == "*D_NET":
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    cap = float(fields[2]) * cap_scale
                    res = 0.0
                elif key == "*RES":
                    section = "res"
                elif key == "*CONN":
                    section = "conn"
                elif key in ("*CAP", "*PORTS"):
                    section = "skip"
                elif key == "*END":
                    nets[name] = (cap, res)
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*C_UNIT":
                    cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                elif key == "*R_UNIT":
                    res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
                continue
            if section == "res":
                if len(fields) != 4:
                    raise SystemExit(f"{path}:{number}: unparsed resistor {line.strip()}")
                res += float(fields[3]) * res_scale
            elif section not in ("skip", "conn"):
                raise SystemExit(f"{path}:{number}: unparsed line {line.strip()}")
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def column(nets, spef, index):
    """One value per net, in the order of nets; a missing net fails."""
    missing = [net for net in nets if net not in spef]
    if missing:
        raise SystemExit(f"{len(missing)} nets missing, first {missing[0]}")
    return numpy.array([spef[net][index] for net in nets])


def state_spef(arguments, data, state):
    spef = read_spef(os.path.join(arguments.units, f"{state}_ss.spef"))
    return column(data["nets"], spef, 0), column(data["nets"], spef, 1)


# ==================================================================
# Paths
# ==================================================================


def read_paths(path):
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: unparsed line")
            paths[fields[0]] = tuple(float(field) for field in fields[1:])
    if not paths:
        raise SystemExit(f"{path}: no paths")
    return paths


def read_arcs(path):
    """Delay (ps) and net of every wire and cell arc on the paths."""
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("wire", "cell"):
                raise SystemExit(f"{path}:{number}: unparsed line")
            arcs[(fields[0], fields[1], fields[2])] = (float(fields[3]), fields[4])
    if not arcs:
        raise SystemExit(f"{path}: no arcs")
    return arcs


def matched_arcs(extracted, estimate, kind):
    keys = [key for key in extracted if key[0] == kind and key in estimate]
    return keys, numpy.array([extracted[key][0] for key in keys]), numpy.array([estimate[key][0] for key in keys])


# ==================================================================
# Data
# ==================================================================


def load(arguments):
    extracted = read_spef(arguments.extracted)
    nets = sorted(extracted)
    data = {"nets": nets, "cap": column(nets, extracted, 0), "res": column(nets, extracted, 1)}
    units = {}
    for name in LAYERS + ["via", "wire"]:
        units[name] = read_spef(os.path.join(arguments.units, f"unit_{name}_ss.spef"))
    # Unit runs are 1 fF/um and 1 kohm/um, so fF are um
    data["length"] = numpy.column_stack([column(nets, units[layer], 0) for layer in LAYERS])
    data["via_res"] = column(nets, units["via"], 1)
    wire_cap = column(nets, units["wire"], 0)
    wire_length = column(nets, units["wire"], 1) / 1e3
    # Clock wires had twice the capacitance per resistance
    data["clock"] = (wire_length > 1e-6) & (wire_cap > 1.5 * wire_length)
    data["signal"] = ~data["clock"]
    data["wire"] = wire_length
    data["index"] = {net: position for position, net in enumerate(nets)}
    return data


def read_platform(path):
    values = {"layer": {}, "via": {}, "wire": {}}
    pattern = re.compile(r"^\s*(set_layer_rc|set_wire_rc)\s+(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            words = match.group(2).split()
            options = {}
            flags = []
            position = 0
            while position < len(words):
                if words[position] in ("-signal", "-clock"):
                    flags.append(words[position][1:])
                    position += 1
                else:
                    options[words[position][1:]] = words[position + 1]
                    position += 2
            if match.group(1) == "set_wire_rc":
                values["wire"][flags[0]] = (float(options["resistance"]), float(options["capacitance"]))
            elif "layer" in options:
                values["layer"][options["layer"]] = (float(options["resistance"]), float(options["capacitance"]))
            else:
                values["via"][options["via"]] = float(options["resistance"])
    return values


# ==================================================================
# Fit helpers
# ==================================================================


def nnls(matrix, target, iterations=200):
    """Non-negative least squares (Lawson and Hanson)."""
    count = matrix.shape[1]
    passive = numpy.zeros(count, bool)
    solution = numpy.zeros(count)
    for _ in range(iterations):
        gradient = matrix.T @ (target - matrix @ solution)
        if passive.all() or gradient[~passive].max() <= 1e-12 * abs(gradient).max():
            return solution
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            trial = numpy.zeros(count)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            negative = passive & (trial <= 0)
            step = min(solution[negative] / (solution[negative] - trial[negative]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
    raise SystemExit("nnls did not converge")


def layer_fit(length, target, platform):
    """Per-layer values; thin layers keep the platform value, scaled."""
    share = length.sum(axis=0) / length.sum()
    fitted = share >= LAYER_SHARE
    values = numpy.zeros(len(LAYERS))
    values[fitted] = nnls(length[:, fitted], target)
    factor = numpy.mean(values[fitted] / platform[fitted])
    values[~fitted] = platform[~fitted] * factor
    return values


def margin(estimate, extracted, offset=None):
    """Scale of the wire part that brings the sum and the median net up to the extraction."""
    base = offset if offset is not None else numpy.zeros_like(estimate)
    wire = estimate - base
    keep = (extracted > 0) & (wire > 0)
    need_sum = (extracted[keep].sum() - base[keep].sum()) / wire[keep].sum()
    need_median = numpy.median((extracted[keep] - base[keep]) / wire[keep])
    return max(1.0, need_sum, need_median)


def wire_delay_factor(data, extracted_arcs, estimate_arcs, net_scale):
    """Resistance scale that brings the wire delay on the worst paths up to the extraction.

    The estimate's wire delay of each net is taken to scale with its
    resistance and capacitance factors, which the caller gives per net.
    """
    keys, extracted, estimate = matched_arcs(extracted_arcs, estimate_arcs, "wire")
    scale = numpy.array([net_scale[data["index"][extracted_arcs[key][1]]] for key in keys])
    predicted = estimate * scale
    return max(1.0, extracted.sum() / predicted.sum()), len(keys)


def ratios(estimate, extracted, mask):
    keep = mask & (extracted > 0)
    ratio = estimate[keep] / extracted[keep]
    return {
        "nets": int(keep.sum()),
        "sum": estimate[keep].sum() / extracted[keep].sum(),
        "median": float(numpy.median(ratio)),
        "p10": float(numpy.percentile(ratio, 10)),
        "p90": float(numpy.percentile(ratio, 90)),
        "under": float((ratio < 1).mean()),
    }


RATIO_HEADER = (f"{'estimate / extraction':<34} {'nets':>7} {'sum':>6} {'median':>6} "
                f"{'p10':>6} {'p90':>6} {'under%':>6}")


def ratio_line(label, stats):
    return (f"{label:<34} {stats['nets']:>7} {stats['sum']:>6.3f} {stats['median']:>6.3f} "
            f"{stats['p10']:>6.3f} {stats['p90']:>6.3f} {100 * stats['under']:>6.1f}")


def classes(data):
    heavy = data["cap"] >= HEAVY_CAP
    return (("signal", data["signal"]), ("signal heavy", data["signal"] & heavy),
            ("clock", data["clock"]))


# ==================================================================
# Fit
# ==================================================================


def fit(arguments):
    data = load(arguments)
    platform = read_platform(arguments.platform)
    signal, clock, length = data["signal"], data["clock"], data["length"]
    heavy = signal & (data["cap"] >= HEAVY_CAP)
    print(f"nets {len(data['nets'])}, signal {signal.sum()}, heavy signal {heavy.sum()}, clock {clock.sum()}")

    # Unit runs must add up to the platform estimate
    old_res = numpy.array([platform["layer"][layer][0] for layer in LAYERS])
    old_cap = numpy.array([platform["layer"][layer][1] for layer in LAYERS])
    groute_cap, groute_res = state_spef(arguments, data, "groute_platform")
    placement_cap, placement_res = state_spef(arguments, data, "placement_platform")
    cap_error = abs(length @ old_cap - groute_cap).max()
    res_error = abs(length @ old_res * 1e3 + data["via_res"] - groute_res).max()
    print(f"unit runs against the platform estimate: {cap_error:.4f} fF, {res_error:.3f} ohm worst net")
    if cap_error > 1e-3 * groute_cap.max() or res_error > 1e-3 * groute_res.max():
        raise SystemExit("the unit runs do not add up to the platform estimate")

    print()
    print("Platform values against the extraction")
    print(RATIO_HEADER)
    for what, values in (("C", (placement_cap, groute_cap, data["cap"])),
                         ("R", (placement_res, groute_res, data["res"]))):
        for label, mask in classes(data):
            print(ratio_line(f"{what} placement, {label}", ratios(values[0], values[2], mask)))
            print(ratio_line(f"{what} global route, {label}", ratios(values[1], values[2], mask)))

    # Global route: per-layer capacitance and resistance on the heavy
    # nets, then resistance for the wire delay of the worst paths
    cap_values = layer_fit(length[heavy], data["cap"][heavy], old_cap)
    cap_values *= margin(length[heavy] @ cap_values, data["cap"][heavy])
    res_values = layer_fit(length[heavy] * 1e3, data["res"][heavy] - data["via_res"][heavy], old_res)
    res_values *= margin(length[heavy] @ res_values * 1e3 + data["via_res"][heavy], data["res"][heavy],
                         data["via_res"][heavy])
    wire_cap = numpy.maximum(length @ old_cap, 1e-9)
    wire_res = numpy.maximum(length @ old_res, 1e-9)
    net_scale = (length @ cap_values) / wire_cap * (length @ res_values) / wire_res
    arcs_extracted = read_arcs(os.path.join(arguments.units, "arcs_extracted.txt"))
    delay_factor, arc_count = wire_delay_factor(
        data, arcs_extracted, read_arcs(os.path.join(arguments.units, "arcs_groute_platform.txt")), net_scale)
    res_values *= delay_factor

    # Placement: one value per class
    wire = {}
    for label, mask in (("signal", heavy), ("clock", clock)):
        keep = mask & (data["wire"] > 0)
        cap = data["cap"][keep].sum() / data["wire"][keep].sum()
        cap *= margin(data["wire"][keep] * cap, data["cap"][keep])
        res = data["res"][keep].sum() / data["wire"][keep].sum() / 1e3
        res *= margin(data["wire"][keep] * res * 1e3, data["res"][keep])
        wire[label] = [res, cap]
    old_wire = platform["wire"]
    net_scale = numpy.where(
        clock,
        wire["clock"][0] * wire["clock"][1] / (old_wire["clock"][0] * old_wire["clock"][1]),
        wire["signal"][0] * wire["signal"][1] / (old_wire["signal"][0] * old_wire["signal"][1]))
    placement_factor, placement_arcs = wire_delay_factor(
        data, arcs_extracted, read_arcs(os.path.join(arguments.units, "arcs_placement_platform.txt")), net_scale)
    wire["signal"][0] *= placement_factor

    print()
    print("Per-layer values, resistance kohm/um, capacitance fF/um")
    print(f"{'layer':<6} {'R platform':>11} {'R fitted':>11} {'ratio':>6} {'C platform':>11} {'C fitted':>11}"
          f" {'ratio':>6} {'heavy um':>10} {'all um':>10}")
    for position, layer in enumerate(LAYERS):
        ratio_cap = cap_values[position] / old_cap[position] if old_cap[position] > 1e-6 else 0.0
        print(f"{layer:<6} {old_res[position]:>11.4e} {res_values[position]:>11.4e}"
              f" {res_values[position] / old_res[position]:>6.2f} {old_cap[position]:>11.4e}"
              f" {cap_values[position]:>11.4e} {ratio_cap:>6.2f}"
              f" {length[heavy, position].sum():>10.0f} {length[:, position].sum():>10.0f}")
    print(f"resistance scale for wire delay on the worst paths: global route {delay_factor:.3f}"
          f" ({arc_count} wire arcs), placement {placement_factor:.3f} ({placement_arcs} wire arcs)")
    for label in ("signal", "clock"):
        old = old_wire[label]
        new = wire[label]
        print(f"wire {label:<6} R {old[0]:.4e} -> {new[0]:.4e} ({new[0] / old[0]:.2f})"
              f"  C {old[1]:.4e} -> {new[1]:.4e} ({new[1] / old[1]:.2f})")

    write_values(arguments.output, res_values, cap_values, wire, platform)


def write_values(path, res_values, cap_values, wire, platform):
    with open(path, "w") as handle:
        handle.write("# Fitted to the OpenRCX extraction of run 6 by flow/rc_correlation.py\n")
        for position, layer in enumerate(LAYERS):
            if layer == "M1":
                # No estimate routes M1, so the platform value stays
                res, cap = platform["layer"]["M1"]
            else:
                res, cap = res_values[position], cap_values[position]
            handle.write(f"set_layer_rc -layer {layer} -resistance {res:.5e} -capacitance {cap:.5e}\n")
        for label in ("signal", "clock"):
            handle.write(f"set_wire_rc -{label} -resistance {wire[label][0]:.5e}"
                         f" -capacitance {wire[label][1]:.5e}\n")
        handle.write("\n")
        for via, value in platform["via"].items():
            handle.write(f"set_layer_rc -via {via} -resistance {value:.2E}\n")
    print(f"values written to {path}")


# ==================================================================
# Check
# ==================================================================

STATES = ("placement_platform", "groute_platform", "placement_fitted", "groute_fitted")


def check(arguments):
    data = load(arguments)
    print(RATIO_HEADER)
    for index, what in ((0, "C"), (1, "R")):
        reference = data["cap"] if index == 0 else data["res"]
        for state in STATES:
            values = state_spef(arguments, data, state)[index]
            for label, mask in classes(data):
                print(ratio_line(f"{what} {state}, {label}", ratios(values, reference, mask)))

    print()
    print("Setup paths to the extraction's worst endpoints, estimate less extraction (ps)")
    extracted = read_paths(os.path.join(arguments.units, "paths_extracted.txt"))
    print(f"{'state':<20} {'paths':>5} {'slack mean':>10} {'median':>7} {'min':>7} {'max':>7}"
          f" {'delay mean':>10} {'capture clock':>13}")
    for state in STATES:
        paths = read_paths(os.path.join(arguments.units, f"paths_{state}.txt"))
        if set(paths) != set(extracted):
            raise SystemExit(f"paths_{state}.txt has other endpoints")
        slack = numpy.array([paths[end][0] - extracted[end][0] for end in extracted])
        delay = numpy.array([paths[end][1] - extracted[end][1] for end in extracted])
        clock_delay = numpy.array([paths[end][2] - extracted[end][2] for end in extracted])
        print(f"{state:<20} {len(slack):>5} {slack.mean():>10.1f} {numpy.median(slack):>7.1f}"
              f" {slack.min():>7.1f} {slack.max():>7.1f} {delay.mean():>10.1f} {clock_delay.mean():>13.1f}")

    print()
    print("Arcs on those paths that both states share, estimate / extraction")
    extracted_arcs = read_arcs(os.path.join(arguments.units, "arcs_extracted.txt"))
    print(f"{'state':<20} {'wire arcs':>9} {'wire delay':>10} {'cell arcs':>9} {'cell delay':>10}")
    for state in STATES:
        arcs = read_arcs(os.path.join(arguments.units, f"arcs_{state}.txt"))
        wires = matched_arcs(extracted_arcs, arcs, "wire")
        cells = matched_arcs(extracted_arcs, arcs, "cell")
        print(f"{state:<20} {len(wires[0]):>9} {wires[2].sum() / wires[1].sum():>10.3f}"
              f" {len(cells[0]):>9} {cells[2].sum() / cells[1].sum():>10.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["fit", "check"])
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--platform")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    if arguments.step == "fit":
        if not arguments.platform or not arguments.output:
            parser.error("fit needs --platform and --output")
        fit(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    sys.exit(main())
