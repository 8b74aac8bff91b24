#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rc_correlation.py   Flow parasitics against sign-off, path by path
# ----------------------------------------------------------------------------

import argparse
import re
import statistics
import sys
from pathlib import Path

import numpy

LAYERS = [f"M{index}" for index in range(1, 10)]
VARIANTS = [
    ("signoff", "sign-off SPEF in the flow"),
    ("platform", "global route, platform RC"),
    ("fitted", "global route, level RC"),
    ("rcx", "flow RCX, no cut R"),
    ("rcx_cuts", "flow RCX, cut R"),
]


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    return path


# ----------------------------------------------------------------------------
# Sign-off endpoints
# ----------------------------------------------------------------------------

def signoff_slacks(run):
    """Setup slack in ps of every endpoint of the SS func run, worst first."""
    slacks = {}
    facts = need(Path(run) / "timing" / "func" / "SS" / "sta.tsv")
    with open(facts) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 6:
                raise InputError(f"{facts}:{number}: short slack line")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                raise InputError(f"{facts}:{number}: bad slack {fields[4]!r}")
            end = fields[5]
            slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        raise InputError(f"{facts}: no setup slack lines")
    return sorted(slacks.items(), key=lambda item: item[1])


def write_ends(args):
    ends = signoff_slacks(args.signoff)[: args.count]
    Path(args.out).write_text("".join(f"{end}\n" for end, _ in ends))


# ----------------------------------------------------------------------------
# Session figures
# ----------------------------------------------------------------------------

def read_figures(path):
    figures = {"slack": {}, "slew": {}, "missing": [], "worst": None}
    path = need(path)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst" and len(fields) == 2:
                    figures["worst"] = float(fields[1])
                elif fields[0] in ("slack", "slew") and len(fields) == 3:
                    figures[fields[0]][fields[1]] = float(fields[2])
                elif fields[0] == "missing" and len(fields) == 3:
                    figures["missing"].append((fields[1], fields[2]))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: can't parse {line.strip()!r}")
    if figures["worst"] is None:
        raise InputError(f"{path}: no worst slack line")
    return figures


def differences(reference, figures):
    return [figures[name] - value for name, value in reference.items() if name in figures]


def summary(values):
    if not values:
        return "-", "-"
    worst = max(values, key=abs)
    return f"{statistics.median(values):+.1f}", f"{worst:+.1f}"


def table(args):
    folder = Path(args.dir)
    ends = signoff_slacks(args.signoff)[: args.count]
    reference_slack = dict(ends)
    figures = {name: read_figures(folder / f"{name}.tsv") for name, _ in VARIANTS}
    reference_slew = figures["signoff"]["slew"]
    if len(reference_slew) < args.count:
        raise InputError(f"{folder}/signoff.tsv: {len(reference_slew)} slew pins")
    worst_signoff = ends[0][1]

    print(f"{args.level}: {len(ends)} worst setup ends and {len(reference_slew)} worst slew pins of {args.signoff}")
    print(f"sign-off worst setup slack {worst_signoff:+.1f} ps, worst slew {max(reference_slew.values()):.1f} ps")
    print()
    header = f"{'Parasitics':<28}{'WNS ps':>9}{'slack med':>11}{'slack worst':>13}{'slew med':>10}{'slew worst':>12}{'missing':>9}"
    print(header)
    print("-" * len(header))
    for name, label in VARIANTS:
        variant = figures[name]
        slack_median, slack_worst = summary(differences(reference_slack, variant["slack"]))
        slew_median, slew_worst = summary(differences(reference_slew, variant["slew"]))
        print(f"{label:<28}{variant['worst']:>+9.1f}{slack_median:>11}{slack_worst:>13}"
              f"{slew_median:>10}{slew_worst:>12}{len(variant['missing']):>9}")
    print()
    print("Differences are the session's figure less sign-off's: slack against the run's")
    print("own endpoint slacks, slew against the sign-off SPEF read in the flow session.")


# ----------------------------------------------------------------------------
# Layer fit
# ----------------------------------------------------------------------------

def lef_vias(path):
    cuts = {}
    name = None
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                cuts[name] = ["", 0]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer and layer.startswith("V"):
                cuts[name] = [layer, cuts[name][1] + 1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {via: tuple(value) for via, value in cuts.items() if value[1]}


def def_wires(path, vias):
    """Length in um on each metal and cut count on each via layer, by net."""
    nets = {}
    units = None
    section = None
    net = None
    layer = None
    last = None
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    vias[via] = ("", 0)
                cut = re.search(r"\+ LAYERS \S+ (V\d) ", line)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                if cut:
                    count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                    vias[via] = (cut.group(1), count)
                rects = re.findall(r"\+ RECT (V\d) ", line)
                if rects:
                    vias[via] = (rects[0], vias[via][1] + len(rects))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = {"length": dict.fromkeys(LAYERS, 0.0), "cuts": {}}
                    continue
                tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", line)
                patch = False
                for token in tokens:
                    if token in ("+", "NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "USE", "NOSHIELD", ";"):
                        continue
                    if token in ("RECT", "VIRTUAL"):
                        patch, last = token == "RECT", None
                    elif token in LAYERS:
                        layer, last = token, None
                    elif token.startswith("(") and patch:
                        patch = False
                    elif token.startswith("("):
                        values = token.strip("() ").split()
                        if len(values) < 2 or layer is None:
                            continue
                        point = [last[axis] if value == "*" and last else value for axis, value in enumerate(values[:2])]
                        try:
                            point = (float(point[0]), float(point[1]))
                        except (TypeError, ValueError):
                            continue
                        if last is not None:
                            nets[net]["length"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
                    elif token in vias:
                        cut, count = vias[token]
                        nets[net]["cuts"].setdefault(cut, []).append(count)
                        last = None
    if units is None or not nets:
        raise InputError(f"{path}: no units or no routed nets")
    return nets


def spef_nets(path):
    """Total capacitance in fF and summed resistance in ohms, by net."""
    names = {}
    nets = {}
    scale_c = scale_r = None
    net = None
    in_res = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and net is None and " " in line and not in_res:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3 or scale_c is None:
                    raise InputError(f"{path}:{number}: can't parse {line.strip()!r}")
                net = names.get(words[1], words[1].replace("\\", ""))
                nets[net] = [float(words[2]) * scale_c, 0.0]
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                net, in_res = None, False
            elif in_res and line.strip():
                words = line.split()
                if len(words) != 4:
                    raise InputError(f"{path}:{number}: can't parse {line.strip()!r}")
                nets[net][1] += float(words[3]) * scale_r
    if not nets or scale_r is None:
        raise InputError(f"{path}: no nets or no resistance unit")
    return nets


def platform_rc(path):
    values = {}
    for line in need(path).read_text().splitlines():
        found = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if found:
            values[found.group(1)] = (float(found.group(2)) * 1000.0, float(found.group(3)))
    return values


def fit_layers(wires, extracted, cut_ohms, used):
    rows_c, rows_r, totals_c, totals_r = [], [], [], []
    for net, (capacitance, resistance) in extracted.items():
        wire = wires.get(net)
        if wire is None or sum(wire["length"].values()) < 2.0:
            continue
        lengths = [wire["length"][layer] for layer in used]
        cuts = sum(cut_ohms.get(cut, 0.0) / count for cut, counts in wire["cuts"].items() for count in counts)
        rows_c.append(lengths)
        totals_c.append(capacitance)
        rows_r.append(lengths)
        totals_r.append(resistance - cuts)
    if len(rows_c) < 10 * len(used):
        raise InputError("too few nets matched between DEF and SPEF")
    per_c = numpy.linalg.lstsq(numpy.array(rows_c), numpy.array(totals_c), rcond=None)[0]
    per_r = numpy.linalg.lstsq(numpy.array(rows_r), numpy.array(totals_r), rcond=None)[0]
    return dict(zip(used, per_r)), dict(zip(used, per_c)), len(rows_c)


def fit(args):
    vias = lef_vias(args.lef)
    wires = def_wires(args.def_file, vias)
    cut_ohms = dict(zip(args.cuts.split()[0::2], map(float, args.cuts.split()[1::2])))
    platform = platform_rc(args.platform_rc)
    totals = {layer: sum(wire["length"][layer] for wire in wires.values()) for layer in LAYERS}
    used = [layer for layer in LAYERS if totals[layer] > 0.01 * sum(totals.values())]
    fits = []
    for label, path, ohms in (("sign-off", args.signoff_spef, cut_ohms), ("flow RCX", args.flow_spef, {})):
        fits.append((label, *fit_layers(wires, spef_nets(path), ohms, used)))

    print(f"{args.level}: per-layer fit over routed nets (R ohm/um, C fF/um)")
    header = f"{'Layer':<7}{'length um':>12}{'R platform':>12}" + "".join(
        f"{'R ' + label:>13}" for label, *_ in fits) + f"{'C platform':>12}" + "".join(
        f"{'C ' + label:>13}" for label, *_ in fits)
    print(header)
    print("-" * len(header))
    for layer in used:
        r_platform, c_platform = platform.get(layer, (0.0, 0.0))
        line = f"{layer:<7}{totals[layer]:>12.0f}{r_platform:>12.2f}"
        line += "".join(f"{resistances[layer]:>13.2f}" for _, resistances, _, _ in fits)
        line += f"{c_platform:>12.4f}"
        line += "".join(f"{capacitances[layer]:>13.4f}" for _, _, capacitances, _ in fits)
        print(line)
    print(f"nets fitted: " + ", ".join(f"{label} {count}" for label, _, _, count in fits))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Correlate the flow's parasitics with sign-off's.")
    commands = parser.add_subparsers(dest="command", required=True)

    ends = commands.add_parser("ends", help="list sign-off's worst setup endpoints")
    ends.add_argument("--signoff", required=True, help="sign-off run folder")
    ends.add_argument("--count", type=int, default=50)
    ends.add_argument("--out", required=True)

    compare = commands.add_parser("table", help="compare the sessions' figures with sign-off's")
    compare.add_argument("--level", required=True)
    compare.add_argument("--signoff", required=True, help="sign-off run folder")
    compare.add_argument("--dir", required=True, help="folder of the sessions' figures")
    compare.add_argument("--count", type=int, default=50)

    layers = commands.add_parser("fit", help="fit R and C per layer to an extraction")
    layers.add_argument("--level", required=True)
    layers.add_argument("--lef", required=True, help="technology LEF")
    layers.add_argument("--def", dest="def_file", required=True)
    layers.add_argument("--signoff-spef", required=True)
    layers.add_argument("--flow-spef", required=True)
    layers.add_argument("--platform-rc", required=True)
    layers.add_argument("--cuts", required=True, help="cut layers and ohms, 'V1 17.2 V2 17.2 ...'")

    args = parser.parse_args()
    try:
        {"ends": write_ends, "table": table, "fit": fit}[args.command](args)
    except (InputError, KeyError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
