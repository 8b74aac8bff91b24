#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_audit.py   Removed-cell and SLVT audit of a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

KIT_LEF    = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
SPARE      = re.compile(r"^\\?spare_")
SPARE_GATE = re.compile(r"^spare_(?P<place>[a-z_]+?)_(?P<group>\d+)_(?P<kind>\w+)$")
SPARE_OUTPUTS = {"Y", "QN"}
DECAP      = re.compile(r"^DECAP")

KIT_CELL   = re.compile(r"^\w+_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS   = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
              "supply1", "tri", "parameter", "localparam", "genvar", "integer", "specify",
              "defparam", "timescale"}
VT_NAMES   = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SLVT_LIMIT = 32.0


# ----------------------------------------------------------------------------
# Netlist readers
# ----------------------------------------------------------------------------

def read_verilog(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    spare_cells = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        instances = Counter()
        spares = Counter()
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] in KEYWORDS or words[0].startswith("`"):
                continue
            master = words[0]
            rest = statement.split(None, 1)[1].lstrip()
            if rest.startswith("#"):
                rest = re.sub(r"^#\s*\((?:[^()]|\([^()]*\))*\)", "", rest).lstrip()
            if re.match(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[[^\]]*\])?)\s*\(", rest):
                instances[master] += 1
                if SPARE.match(rest):
                    spares[master] += 1
        modules[name] = instances
        spare_cells[name] = spares

    if not modules:
        sys.exit(f"cell_audit: no module in {path}")
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"cell_audit: give --top, candidates are {sorted(tops)}")
        top = tops[0]
    if top not in modules:
        sys.exit(f"cell_audit: module {top} not in {path}")

    flat = Counter()

    def expand(module, count, depth):
        if depth > 64:
            sys.exit("cell_audit: hierarchy too deep")
        for master, number in modules[module].items():
            if master in modules:
                expand(master, count * number, depth + 1)
            else:
                flat[master] += count * number

    expand(top, 1, 0)
    return flat, spare_cells[top]


def read_def(path):
    flat = Counter()
    spares = Counter()
    inside = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if inside and words[0] == "-" and len(words) >= 3:
            flat[words[2]] += 1
            if SPARE.match(words[1]):
                spares[words[2]] += 1
    if not flat:
        sys.exit(f"cell_audit: no components in {path}")
    return flat, spares


def spare_use(path):
    """Spare gates of a DEF by place: groups, gates, and those whose output is on a net"""
    gate_place = {}
    groups = {}
    used = set()
    section = None
    statement = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"] and len(words) >= 3:
            match = SPARE_GATE.match(words[1].replace("\\", ""))
            if match and not match["kind"].startswith("tie"):
                gate_place[words[1]] = match["place"]
                groups.setdefault(match["place"], set()).add(match["group"])
        elif section == "NETS":
            statement.extend(words)
            if ";" in words:
                text = " ".join(statement)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if inst in gate_place and pin in SPARE_OUTPUTS:
                        used.add(inst)
                statement = []
    rows = {}
    for inst, place in gate_place.items():
        row = rows.setdefault(place, Counter())
        row["gates"] += 1
        row["used"] += inst in used
    return {place: (len(groups[place]), row["gates"], row["used"]) for place, row in rows.items()}


def read_lef_areas():
    areas = {}
    paths = sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    if not paths:
        sys.exit(f"cell_audit: no cell LEF in {KIT_LEF}")
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def area_of(counts, areas):
    missing = sorted(master for master in counts if master not in areas)
    if missing:
        sys.exit(f"cell_audit: no LEF size for {missing[:4]}")
    return sum(areas[master] * number for master, number in counts.items())


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Audit a netlist against the restricted library.")
    parser.add_argument("netlist", type=Path, help="gate-level Verilog or DEF")
    parser.add_argument("--removed", type=Path, default=Path("build/lib/dont_use.txt"),
                        help="removed-cell list written by restrict_lib.py")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--label", help="name printed with the results")
    args = parser.parse_args()

    if not args.removed.exists():
        sys.exit(f"cell_audit: {args.removed} missing, build the library first")
    removed = {line.strip() for line in args.removed.read_text().splitlines() if line.strip()}
    if not removed:
        sys.exit(f"cell_audit: {args.removed} is empty")

    if args.netlist.suffix == ".def":
        counts, spares = read_def(args.netlist)
    else:
        counts, spares = read_verilog(args.netlist, args.top)

    label = args.label or args.netlist.name
    by_vt = Counter()
    others = Counter()
    used_removed = Counter()
    for master, number in counts.items():
        if master in removed:
            used_removed[master] += number
        kit = KIT_CELL.match(master)
        if kit is None:
            others[master] += number
        elif not NOT_COUNTED.match(master):
            by_vt[kit["vt"]] += number

    total = sum(by_vt.values())
    if total == 0:
        sys.exit(f"cell_audit: {label}: no standard cells counted")
    slvt = 100.0 * by_vt["SL"] / total

    # Results
    print(f"cell_audit: {label}")
    print(f"  standard cells      {total:8d}   (tap, fill and decap not counted)")
    for vt in ("R", "L", "SL", "SRAM"):
        if by_vt[vt]:
            print(f"  {VT_NAMES[vt]:18s}  {by_vt[vt]:8d}   {100.0 * by_vt[vt] / total:5.1f}%")
    for master, number in sorted(others.items()):
        print(f"  other master        {number:8d}   {master}")
    print(f"  removed cells used  {sum(used_removed.values()):8d}")
    for master, number in sorted(used_removed.items()):
        print(f"    {master:32s} {number:6d}")

    # Spare and decap cells, apart; the spares are in the counts above too
    areas = read_lef_areas()
    kit_cells = {master: number for master, number in counts.items() if KIT_CELL.match(master)}
    cell_area = area_of({m: n for m, n in kit_cells.items() if not NOT_COUNTED.match(m)}, areas)
    spare_total = sum(spares.values())
    spare_area = area_of(spares, areas)
    spare_slvt = sum(number for master, number in spares.items() if master.endswith("_SL"))
    spare_removed = sum(number for master, number in spares.items() if master in removed)
    decaps = Counter({master: number for master, number in counts.items() if DECAP.match(master)})
    print(f"  standard-cell area  {cell_area:10.1f} um2")
    print(f"  spare cells         {spare_total:8d}   {spare_area:.1f} um2, "
          f"{100.0 * spare_area / cell_area:.2f}% of the cell area, {spare_slvt} SLVT, {spare_removed} removed")
    for master, number in sorted(spares.items()):
        print(f"    {master:32s} {number:6d}")
    if args.netlist.suffix == ".def":
        print(f"  spare gates by place {'groups':>8} {'gates':>6} {'used':>6} {'left':>6}")
        for place, (group_count, gates, used) in sorted(spare_use(args.netlist).items()):
            print(f"    {place:18s} {group_count:8d} {gates:6d} {used:6d} {gates - used:6d}")
    print(f"  decap cells         {sum(decaps.values()):8d}   {area_of(decaps, areas):.1f} um2")
    for master, number in sorted(decaps.items()):
        print(f"    {master:32s} {number:6d}")

    failures = []
    if used_removed:
        failures.append(f"{sum(used_removed.values())} instances of {len(used_removed)} removed cells")
    if slvt > args.slvt_limit:
        failures.append(f"SLVT share {slvt:.1f}% over {args.slvt_limit:.0f}%")
    if failures:
        print(f"cell_audit: FAIL {label}: " + "; ".join(failures))
        sys.exit(1)
    print(f"cell_audit: PASS {label}: SLVT {slvt:.1f}%, no removed cell")


if __name__ == "__main__":
    main()
