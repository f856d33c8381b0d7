"""Layer RC fit to extraction"""

import argparse
import os
import re
import subprocess
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
MIN_LENGTH_UM = 10.0
MIN_SEGMENTS = 3
MIN_SHARE = 0.1
MIN_SUPPORT = 200
MAX_CONDITION = 1e3


def say(text):
    print(f"fit_rc: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return each net's total capacitance (fF) and summed resistance (kohm)."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = plain(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None:
        raise SystemExit(f"fit_rc: no units in {path}")
    return nets


def read_wires(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = {}
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows[plain(fields[0])] = {key: float(value) for key, value in zip(header[1:], fields[1:])}
    return rows


def read_kit(path):
    layers = {}
    vias = {}
    with open(path) as rc:
        for line in rc:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", line)
            if match:
                layers[match[1]] = (float(match[2]), float(match[3]) if match[3] else None)
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                vias[match[1]] = float(match[2])
    return layers, vias


def nnls(matrix, target, iterations=500):
    """Lawson and Hanson's active set method."""
    rows, columns = matrix.shape
    solution = np.zeros(columns)
    passive = np.zeros(columns, dtype=bool)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-10 * max(1.0, np.abs(gradient).max())
    for _ in range(iterations):
        if passive.all() or (gradient[~passive] <= tolerance).all():
            break
        candidate = np.where(passive, -np.inf, gradient).argmax()
        passive[candidate] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            steps = solution[blocked] / (solution[blocked] - trial[blocked])
            step = steps.min()
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit(names, matrix, target, fixed, weights):
    """Fit the free columns by weighted non-negative least squares, with fixed ones moved to the target."""
    fixed = dict(fixed)
    for index, name in enumerate(names):
        if name not in fixed and not matrix[:, index].any():
            fixed[name] = 0.0
    free = [index for index, name in enumerate(names) if name not in fixed]
    offset = np.zeros(len(target))
    for index, name in enumerate(names):
        if name in fixed:
            offset += matrix[:, index] * fixed[name]
    weighted = matrix[:, free] * weights[:, None]
    scale = np.sqrt((weighted ** 2).sum(axis=0))
    scale[scale == 0] = 1.0
    normal = weighted / scale
    singular = np.linalg.svd(normal, compute_uv=False)
    condition = singular[0] / singular[-1] if singular[-1] > 0 else np.inf
    values = nnls(normal, (target - offset) * weights) / scale
    result = dict(fixed)
    for index, value in zip(free, values):
        result[names[index]] = value
    return result, condition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, metavar=("WIRES", "SPEF"), required=True)
    parser.add_argument("--kit", help="the platform's setRC.tcl, by default from FLOW_HOME")
    parser.add_argument("--output", required=True)
    parser.add_argument("--weighted-nets", nargs=2, metavar=("LEVEL", "FILE"),
                        help="nets of LEVEL to count more, named in the first column of FILE")
    parser.add_argument("--weighted-count", type=int, help="take only the first COUNT nets of that file")
    parser.add_argument("--weight", type=float, default=10.0, help="how many times each of those nets counts")
    arguments = parser.parse_args()
    if arguments.weight <= 0:
        parser.error("--weight must be positive")

    kit = arguments.kit
    if kit is None:
        if "FLOW_HOME" not in os.environ:
            raise SystemExit("fit_rc: set FLOW_HOME or give --kit")
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "setRC.tcl")
    kit_layers, kit_vias = read_kit(kit)

    # Read the nets to count more
    weighted_level = None
    weighted_nets = set()
    if arguments.weighted_nets:
        weighted_level, weighted_path = arguments.weighted_nets
        with open(weighted_path) as listing:
            for line in listing:
                fields = line.split()
                if not fields or fields[0] == "net" or fields[0].startswith("#"):
                    continue
                if arguments.weighted_count is not None and len(weighted_nets) >= arguments.weighted_count:
                    break
                weighted_nets.add(plain(fields[0]))
        say(f"{len(weighted_nets)} nets of {weighted_level} from {weighted_path} count {arguments.weight:g} times")

    # Join routed lengths and extraction
    lengths, cuts, segments, resistance, capacitance, level_of, net_names = [], [], [], [], [], [], []
    for wires_path, spef_path in arguments.level:
        say(f"reading {spef_path}")
        spef = read_spef(spef_path)
        wires = read_wires(wires_path)
        level = wires_path.rsplit("/", 1)[-1].replace("_wires.tsv", "")
        missing = 0
        for net, row in wires.items():
            if net not in spef:
                missing += 1
                continue
            lengths.append([row["len_M1"]] + [row[f"len_{name}"] for name in LAYERS])
            segments.append([row[f"seg_{name}"] for name in LAYERS])
            cuts.append([row[f"via_{name}"] for name in CUTS])
            capacitance.append(spef[net][0])
            resistance.append(spef[net][1])
            level_of.append(level)
            net_names.append(net)
        say(f"{level}: {len(wires)} routed nets, {len(spef)} extracted, {missing} routed nets not extracted")
        if missing > 0.01 * len(wires):
            raise SystemExit(f"fit_rc: too many nets of {level} are missing from {spef_path}")
    lengths = np.array(lengths)
    segments = np.array(segments)
    cuts = np.array(cuts)
    resistance = np.array(resistance)
    capacitance = np.array(capacitance)
    level_of = np.array(level_of)
    total = lengths.sum(axis=1)
    listed = np.array([level == weighted_level and net in weighted_nets for level, net in zip(level_of, net_names)])

    # Keep nets whose every layer is either well sampled or a small stub
    # A layer carried by one or two segments of a net is the pin access or a jog, not a sample of that layer, so a
    # net with such a short piece that still holds a tenth of its length is left out of the fit.
    share = lengths[:, 1:] / np.maximum(total, 1e-9)[:, None]
    sparse = (segments > 0) & (segments < MIN_SEGMENTS) & (share > MIN_SHARE)
    kept = (total >= MIN_LENGTH_UM) & ~sparse.any(axis=1) & (resistance > 0) & (capacitance > 0)
    say(f"{kept.sum()} of {len(total)} nets kept (at least {MIN_LENGTH_UM} um, no layer with under {MIN_SEGMENTS} "
        f"segments and over {100 * MIN_SHARE:.0f}% of the net)")

    # Fix a layer that too few nets sample
    support = ((segments >= MIN_SEGMENTS) & (share > MIN_SHARE) & kept[:, None]).sum(axis=0)
    fixed_layers = {}
    for index, name in enumerate(LAYERS):
        if support[index] < MIN_SUPPORT:
            say(f"{name} is sampled by {support[index]} nets only, and keeps the kit's value")
            fixed_layers[name] = index
    via_support = ((cuts > 0) & kept[:, None]).sum(axis=0)
    if weighted_level is not None:
        if weighted_level not in level_of:
            raise SystemExit(f"fit_rc: no wires table of {weighted_level} for the weighted nets")
        say(f"{listed.sum()} of the weighted nets are routed and extracted, {(listed & kept).sum()} of them kept")

    # Count the listed nets more
    # The factor scales a net's squared residual, as if the net were in the fit that many times.
    extra = np.where(listed, np.sqrt(arguments.weight), 1.0)

    # Fit resistance per layer and per via
    # M1 is pin access only and keeps the kit's value. Each net is weighted by the inverse square root of its value,
    # so that long nets count most without one net deciding a layer.
    names = ["M1"] + LAYERS + CUTS
    matrix = np.hstack([lengths, cuts])[kept]
    fixed = {"M1": kit_layers["M1"][0]}
    fixed.update({name: kit_layers[name][0] for name in fixed_layers})
    for index, name in enumerate(CUTS):
        if via_support[index] < MIN_SUPPORT:
            say(f"{name} is in {via_support[index]} nets only, and keeps the kit's value")
            fixed[name] = kit_vias[name]
    weights = extra[kept] / np.sqrt(resistance[kept])
    r_fit, r_condition = fit(names, matrix, resistance[kept], fixed, weights)

    # Fit capacitance per layer
    # Each via also gets a capacitance, which takes up the pin access and layer changes and is not written. Spread
    # over the layers instead, that capacitance overstated the long top nets, which have few vias per micron.
    c_names = ["M1"] + LAYERS + CUTS
    c_fixed = {name: kit_layers[name][1] for name in fixed_layers}
    weights = extra[kept] / np.sqrt(capacitance[kept])
    c_fit, c_condition = fit(c_names, matrix, capacitance[kept], c_fixed, weights)
    say(f"condition numbers of the scaled fits: resistance {r_condition:.1f}, capacitance {c_condition:.1f}")
    if max(r_condition, c_condition) > MAX_CONDITION:
        raise SystemExit(f"fit_rc: the fit is ill-conditioned (over {MAX_CONDITION:.0f}), so no table is written")

    # Report the fit against the kit
    print()
    print(f"{'layer':6} {'nets':>6} {'length um':>11} {'kit r':>10} {'fit r':>10} {'ratio':>6} "
          f"{'kit c':>8} {'fit c':>8} {'ratio':>6}")
    for index, name in enumerate(LAYERS):
        kit_r, kit_c = kit_layers[name]
        note = " (kit)" if name in fixed_layers else ""
        print(f"{name:6} {support[index]:6d} {lengths[kept, index + 1].sum():11.0f} {kit_r:10.4e} {r_fit[name]:10.4e} "
              f"{r_fit[name] / kit_r:6.2f} {kit_c:8.4f} {c_fit[name]:8.4f} {c_fit[name] / kit_c:6.2f}{note}")
    print(f"{'M1':6} {'':6} {lengths[kept, 0].sum():11.0f} {kit_layers['M1'][0]:10.4e} {r_fit['M1']:10.4e} "
          f"{'':6} {'':8} {c_fit['M1']:8.4f} (pin access, not written)")
    print()
    print(f"{'via':6} {'nets':>6} {'count':>11} {'kit r':>10} {'fit r':>10} {'ratio':>6} {'fit c':>8}")
    for index, name in enumerate(CUTS):
        note = " (kit)" if name in fixed else ""
        print(f"{name:6} {via_support[index]:6d} {cuts[kept, index].sum():11.0f} {kit_vias[name]:10.4e} "
              f"{r_fit[name]:10.4e} {r_fit[name] / kit_vias[name]:6.2f} {c_fit[name]:8.4f}{note}")
    print("units: kohm/um and fF/um for layers, kohm and fF per via (via capacitance is not written)")

    # Report the residuals
    r_model = np.hstack([lengths, cuts]) @ np.array([r_fit[name] for name in names])
    c_model = np.hstack([lengths, cuts]) @ np.array([c_fit[name] for name in c_names])
    print()
    print(f"{'residuals':22} {'nets':>6} {'R mean':>7} {'R rms':>7} {'R p95':>7} {'C mean':>7} {'C rms':>7} {'C p95':>7}")
    groups = [("kept", kept)]
    for level in dict.fromkeys(level_of):
        groups.append((f"{level} kept", kept & (level_of == level)))
    groups.append(("over 100 um", kept & (total > 100)))
    if listed.any():
        groups.append(("weighted, kept", kept & listed))
        groups.append(("weighted, over 10 um", listed & (total >= MIN_LENGTH_UM)))
    groups.append(("all, over 10 um", total >= MIN_LENGTH_UM))
    for label, mask in groups:
        r_error = 100 * (r_model[mask] - resistance[mask]) / resistance[mask]
        c_error = 100 * (c_model[mask] - capacitance[mask]) / capacitance[mask]
        print(f"{label:22} {mask.sum():6d} {r_error.mean():+6.1f}% {np.sqrt((r_error ** 2).mean()):6.1f}% "
              f"{np.percentile(np.abs(r_error), 95):6.1f}% {c_error.mean():+6.1f}% "
              f"{np.sqrt((c_error ** 2).mean()):6.1f}% {np.percentile(np.abs(c_error), 95):6.1f}%")
    print()
    worst = np.argsort(-np.abs(c_model - capacitance) * kept)[:5]
    for index in worst:
        print(f"largest C residual: {net_names[index]} ({level_of[index]}) {total[index]:.1f} um, "
              f"extracted {capacitance[index]:.2f} fF, fitted {c_model[index]:.2f} fF")
    worst = np.argsort(-np.abs(r_model - resistance) * kept)[:5]
    for index in worst:
        print(f"largest R residual: {net_names[index]} ({level_of[index]}) {total[index]:.1f} um, "
              f"extracted {1e3 * resistance[index]:.1f} ohm, fitted {1e3 * r_model[index]:.1f} ohm")
    print()

    # Write the flow's table
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = subprocess.run(["git", "-C", repo, "log", "-1", "--format=%h"], capture_output=True, text=True,
                            check=True).stdout.strip()
    levels = list(dict.fromkeys(level_of))
    with open(arguments.output, "w") as table:
        table.write(f"# Generated by scripts/fit_rc.tcl and scripts/fit_rc.py from the routed {' and '.join(levels)} "
                    f"at commit {commit} and sign-off's extraction of them, do not edit\n")
        if listed.any():
            table.write(f"# {listed.sum()} nets of {weighted_level} count {arguments.weight:g} times\n")
        table.write("\n# Layers\n")
        for name in LAYERS:
            table.write(f"set_layer_rc -layer {name} -resistance {r_fit[name]:.5e} -capacitance {c_fit[name]:.5e}\n")
        table.write("\n# Vias\n")
        for name in CUTS:
            table.write(f"set_layer_rc -via {name} -resistance {r_fit[name]:.5e}\n")
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
