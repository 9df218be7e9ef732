#!/usr/bin/env python3
"""Per-layer wire R and C of a routed level, fitted to its OpenRCX extraction."""

import argparse
import re
import sys

import numpy


def read_spef(path):
    names = {}
    totals = {}
    net = None
    section = None
    r_scale = c_scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key).replace("\\", "")
                totals[net] = [0.0, float(cap) * c_scale]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][0] += float(fields[3]) * r_scale
            elif net is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
    if r_scale is None or c_scale is None:
        sys.exit(f"fit_rc: {path} gives no R or C unit")
    return totals


def read_lengths(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in table]
    return header, rows


def read_platform(path):
    values = {}
    with open(path) as rc:
        for line in rc:
            match = re.match(r"^set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)$", line.strip())
            if match:
                options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)))
                values[match.group(2)] = {key: float(value) for key, value in options.items()}
            match = re.match(r"^set_wire_rc\s+-(signal|clock)\s+(.*)$", line.strip())
            if match:
                options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(2)))
                values[match.group(1)] = {key: float(value) for key, value in options.items()}
    return values


# Least squares with every coefficient kept positive. A column whose coefficient
# comes out negative is dropped and the rest fitted again.
def positive_fit(matrix, target):
    kept = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, kept], target, rcond=None)
        negative = [kept[i] for i, value in enumerate(solution) if value <= 0]
        if not negative:
            break
        kept = [column for column in kept if column not in negative]
    result = numpy.zeros(matrix.shape[1])
    result[kept] = solution
    return result


# Least squares under equality constraints, solved with their multipliers
def constrained_fit(matrix, target, rows, totals):
    size = matrix.shape[1]
    system = numpy.block([[2 * matrix.T @ matrix, rows.T], [rows, numpy.zeros((len(rows), len(rows)))]])
    right = numpy.concatenate([2 * matrix.T @ target, totals])
    return numpy.linalg.lstsq(system, right, rcond=None)[0][:size]


def percent(estimate, extracted):
    return 100.0 * (estimate - extracted) / extracted


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--lengths", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--platform", required=True, help="the level's rc.tcl from the platform")
parser.add_argument("--layers", required=True, help="first and last fitted routing layer, as M2-M6")
parser.add_argument("--flow", required=True, help="the fitted Tcl that the layout's stages read")
parser.add_argument("--run", required=True, help="the run fitted, named in the output header")
parser.add_argument("--output", required=True)
parser.add_argument("--summary", required=True, help="TSV of platform, fitted and extracted values per layer")
parser.add_argument("--dominant", type=float, default=0.5,
                    help="share of its length that puts a net on a layer in the check")
arguments = parser.parse_args()

header, rows = read_lengths(arguments.lengths)
extracted = read_spef(arguments.spef)
platform = read_platform(arguments.platform)
flow = read_platform(arguments.flow)

first, last = arguments.layers.split("-")
routing = [name for name in header[2:] if re.match(r"^M\d+$", name)]
fitted_layers = routing[routing.index(first):routing.index(last) + 1]
used_layers = routing[:routing.index(last) + 1]
vias = [f"V{name[1:]}" for name in used_layers[:-1]]

# Net table
# Nets with no wire, or missing from the SPEF, are left out. Short nets carry
# mostly pin access, which no per-length value can follow, so the fit takes nets
# of 1 um and more.
columns = {name: header.index(name) for name in used_layers + vias}
nets, uses, lengths, counts, targets = [], [], [], [], []
missing = 0
for row in rows:
    name = row[0].replace("\\", "")
    if name not in extracted:
        missing += 1
        continue
    layer_lengths = [float(row[columns[layer]]) for layer in used_layers]
    if sum(layer_lengths) < 1.0:
        continue
    nets.append(name)
    uses.append(row[1])
    lengths.append(layer_lengths)
    counts.append([float(row[columns[via]]) for via in vias])
    targets.append(extracted[name])
if missing > 0.01 * len(rows):
    sys.exit(f"fit_rc: {missing} of {len(rows)} nets are not in {arguments.spef}")
if not nets:
    sys.exit("fit_rc: no routed net to fit")

lengths = numpy.array(lengths)
counts = numpy.array(counts)
targets = numpy.array(targets)
resistance, capacitance = targets[:, 0], targets[:, 1]
clock = numpy.array([use == "CLOCK" for use in uses])
signal = ~clock

# Per-layer fit on signal nets
# R takes the via counts as well, since every via adds its resistance. C is fitted
# on length alone because the estimate has no capacitance per via. The coupling
# part of C spreads more on longer nets, so each net is weighted by one over the
# square root of its length. Unweighted, the long nets of the top set every
# layer's value and the top's M6 nets came out 14% high.
total_length = lengths.sum(axis=1)
weight = 1.0 / numpy.sqrt(total_length[signal])[:, None]
r_fit = positive_fit(numpy.hstack([lengths[signal], counts[signal]]) * weight, resistance[signal] * weight[:, 0])
layer_r = dict(zip(used_layers, r_fit[:len(used_layers)]))
via_r = dict(zip(vias, r_fit[len(used_layers):]))

# C of each fitted layer is then held to the total of the nets that run mostly
# on it, since those are the nets a layer is judged on. Fitted net by net alone,
# the top's few M6 nets came out 10% high, being shorter than the long M5 and M7
# nets that share their length.
share = lengths / total_length[:, None]
dominant = {layer: signal & (share[:, index] >= arguments.dominant)
            for index, layer in enumerate(used_layers) if layer in fitted_layers}
c_fit = constrained_fit(lengths[signal] * weight, capacitance[signal] * weight[:, 0],
                        numpy.array([lengths[chosen].sum(axis=0) for chosen in dominant.values()]),
                        numpy.array([capacitance[chosen].sum() for chosen in dominant.values()]))
layer_c = dict(zip(used_layers, c_fit))

for layer in fitted_layers:
    if layer_r[layer] <= 0 or layer_c[layer] <= 0:
        sys.exit(f"fit_rc: {layer} has too little wire for a fit (R {layer_r[layer]:.3g}, C {layer_c[layer]:.3g})")

# One value per length, for placement estimates without layers
# Each value is fitted through the origin over the nets' lengths, which lets the
# long nets set it. Their wire sets their delay, where the vias of the many
# short nets hardly count but would double a mean taken over all of them.
wire = {}
for kind, chosen in (("signal", signal), ("clock", clock)):
    if chosen.sum() == 0:
        sys.exit(f"fit_rc: no {kind} net routed")
    squares = (total_length[chosen] ** 2).sum()
    wire[kind] = ((resistance[chosen] * total_length[chosen]).sum() / squares,
                  (capacitance[chosen] * total_length[chosen]).sum() / squares)

# Fitted Tcl
lines = [
    f"# Wire RC of {arguments.level} (kOhm/um, fF/um), generated by flow/correlation/fit_rc.py",
    f"# from the OpenRCX extraction of {arguments.run}. Rebuild it with make correlation.",
]
for layer in routing:
    if layer not in platform:
        continue
    if layer in fitted_layers:
        lines.append(f"set_layer_rc -layer {layer} -resistance {layer_r[layer]:.5e} -capacitance {layer_c[layer]:.5e}")
    else:
        options = " ".join(f"-{key} {value:.5e}" for key, value in platform[layer].items())
        lines.append(f"set_layer_rc -layer {layer} {options}")
for kind in ("signal", "clock"):
    lines.append(f"set_wire_rc -{kind} -resistance {wire[kind][0]:.5e} -capacitance {wire[kind][1]:.5e}")
for via in sorted((name for name in platform if re.match(r"^V\d+$", name)), key=lambda name: int(name[1:])):
    value = via_r[via] if via_r.get(via, 0) > 0 else platform[via]["resistance"]
    lines.append(f"set_layer_rc -via {via} -resistance {value:.5e}")
with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")


# Estimate against extraction, per layer
# A layer is judged on the nets that run mostly on it, so that other layers'
# values hardly enter its figure.
def estimate(values_r, values_c, via_values, chosen):
    r = lengths[chosen] @ numpy.array([values_r[layer] for layer in used_layers]) \
        + counts[chosen] @ numpy.array([via_values[via] for via in vias])
    c = lengths[chosen] @ numpy.array([values_c[layer] for layer in used_layers])
    return r.sum(), c.sum()


platform_r = {layer: platform[layer]["resistance"] for layer in used_layers}
platform_c = {layer: platform[layer].get("capacitance", 0.0) for layer in used_layers}
platform_via = {via: platform[via]["resistance"] for via in vias}
fitted_via = {via: via_r[via] if via_r[via] > 0 else platform_via[via] for via in vias}
flow_r = {layer: flow[layer]["resistance"] for layer in used_layers}
flow_c = {layer: flow[layer].get("capacitance", 0.0) for layer in used_layers}
flow_via = {via: flow[via]["resistance"] for via in vias}

with open(arguments.summary, "w") as summary:
    summary.write("\t".join(["layer", "nets", "length_um",
                             "r_platform", "r_fitted", "c_platform", "c_fitted",
                             "r_extracted_kohm", "r_platform_err", "r_fitted_err",
                             "c_extracted_ff", "c_platform_err", "c_fitted_err", "r_flow_err", "c_flow_err"]) + "\n")
    for index, layer in enumerate(used_layers):
        if layer not in fitted_layers:
            continue
        chosen = signal & (share[:, index] >= arguments.dominant)
        if chosen.sum() < 20:
            sys.exit(f"fit_rc: only {chosen.sum()} nets run mostly on {layer}, too few to judge it")
        extracted_r = resistance[chosen].sum()
        extracted_c = capacitance[chosen].sum()
        platform_total = estimate(platform_r, platform_c, platform_via, chosen)
        fitted_total = estimate(layer_r, layer_c, fitted_via, chosen)
        flow_total = estimate(flow_r, flow_c, flow_via, chosen)
        summary.write("\t".join([
            layer, str(int(chosen.sum())), f"{lengths[signal, index].sum():.0f}",
            f"{platform_r[layer]:.5e}", f"{layer_r[layer]:.5e}",
            f"{platform_c[layer]:.5e}", f"{layer_c[layer]:.5e}",
            f"{extracted_r:.1f}", f"{percent(platform_total[0], extracted_r):.1f}",
            f"{percent(fitted_total[0], extracted_r):.1f}",
            f"{extracted_c:.1f}", f"{percent(platform_total[1], extracted_c):.1f}",
            f"{percent(fitted_total[1], extracted_c):.1f}",
            f"{percent(flow_total[0], extracted_r):.1f}", f"{percent(flow_total[1], extracted_c):.1f}"]) + "\n")
    for kind, chosen in (("signal", signal), ("clock", clock)):
        extracted_r = resistance[chosen].sum()
        extracted_c = capacitance[chosen].sum()
        platform_total = estimate(platform_r, platform_c, platform_via, chosen)
        fitted_total = estimate(layer_r, layer_c, fitted_via, chosen)
        flow_total = estimate(flow_r, flow_c, flow_via, chosen)
        summary.write("\t".join([
            f"{kind} nets", str(int(chosen.sum())), f"{total_length[chosen].sum():.0f}",
            "", "", "", "",
            f"{extracted_r:.1f}", f"{percent(platform_total[0], extracted_r):.1f}",
            f"{percent(fitted_total[0], extracted_r):.1f}",
            f"{extracted_c:.1f}", f"{percent(platform_total[1], extracted_c):.1f}",
            f"{percent(fitted_total[1], extracted_c):.1f}",
            f"{percent(flow_total[0], extracted_r):.1f}", f"{percent(flow_total[1], extracted_c):.1f}"]) + "\n")

    # The value per length is the extracted mean, so only the platform's can be off.
    for kind in ("signal", "clock"):
        summary.write("\t".join([
            f"{kind} wire", "", "",
            f"{platform[kind]['resistance']:.5e}", f"{wire[kind][0]:.5e}",
            f"{platform[kind]['capacitance']:.5e}", f"{wire[kind][1]:.5e}",
            "", f"{percent(platform[kind]['resistance'], wire[kind][0]):.1f}", "0.0",
            "", f"{percent(platform[kind]['capacitance'], wire[kind][1]):.1f}", "0.0",
            f"{percent(flow[kind]['resistance'], wire[kind][0]):.1f}",
            f"{percent(flow[kind]['capacitance'], wire[kind][1]):.1f}"]) + "\n")

print(f"fit_rc: {arguments.level}, {len(nets)} nets ({clock.sum()} clock), written {arguments.output}")
