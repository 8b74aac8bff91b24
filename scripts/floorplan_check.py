#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py   Placed lane against its floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

RAM_MASTER       = "fakeram_256x64"
RAM_COUNT        = 4
START_UTIL       = 52.0        # percent, cells and banks over the core
START_UTIL_SLACK = 3.0         # points either way
PLACED_UTIL_MAX  = 62.0
CHAIN_COUNT      = 4
PIN_LAYERS       = {"M3", "M5"}
TOP_LAYER        = "M5"
HALO_UM          = 1.0
NOT_COUNTED      = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_GRID       = (6, 12)     # columns and rows of spare groups over the core
SPARE_REACH_UM   = 8.0         # a spare cell stands this near its grid point
SPARE_HALF_UM    = (2.5, 1.0)  # half width and height of a group's box
SPARE_CELLS      = {
    "tie_lo": "TIELOx1_ASAP7_75t_L", "tie_hi": "TIEHIx1_ASAP7_75t_L",
    "inv0": "INVx2_ASAP7_75t_L", "inv1": "INVx2_ASAP7_75t_L", "buf": "BUFx2_ASAP7_75t_L",
    "delay": "HB1xp67_ASAP7_75t_L", "nand2": "NAND2x1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L", "or2": "OR2x2_ASAP7_75t_L", "xor2": "XOR2x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L", "ao22": "AO22x1_ASAP7_75t_L", "oa21": "OA21x2_ASAP7_75t_L",
    "oa22": "OA22x2_ASAP7_75t_L", "flop0": "SDFHx1_ASAP7_75t_R", "flop1": "SDFHx1_ASAP7_75t_R",
}
BUFFER           = re.compile(r"^(BUF|HB)")
INVERTER         = re.compile(r"^(INV|CKINV)")

# Pin order west to east, in the order of the top's buses
WEST_BUSES = ["bcast_valid", "bcast_kind", "bcast_select", "bcast_data", "core_rst_n",
              "lane_index", "scan_en", "scan_in"]
EAST_BUSES = ["scan_out", "lane_busy", "lane_error", "reduce_valid", "reduce_data"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, flags=re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {"dbu": 1000}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["dbu"] = int(units.group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    rows = [tuple(map(float, match.groups())) for match in
            re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                        text, flags=re.M)]
    design["rows"] = [(x / dbu, y / dbu, (x + count * step) / dbu) for x, y, count, step in rows]

    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+\s+LAYER\s+(\w+)", entry)
        all_layers = set(re.findall(r"\+\s+LAYER\s+(\w+)", entry))
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pins.setdefault(words[1], []).append({
            "net": re.search(r"\+\s+NET\s+(\S+)", entry).group(1),
            "layer": layer.group(1) if layer else None,
            "layers": all_layers,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    design["pins"] = pins

    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    design["nets"] = nets

    special_layers = set()
    for entry in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|SHAPE\s+\w+)\s+(M\d+)", entry))
        special_layers.update(re.findall(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(M\d+)", entry))
    design["special_layers"] = special_layers

    blockages = []
    for entry in re.findall(r"-\s+PLACEMENT([^;]*);", "\n".join(
            re.findall(r"^BLOCKAGES.*?^END BLOCKAGES", text, flags=re.S | re.M))):
        partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            blockages.append((float(partial.group(1)) if partial else 100.0,
                              tuple(int(value) / dbu for value in rect.groups())))
    design["blockages"] = blockages
    return design


def bit_key(name):
    match = re.match(r"^(.*?)(?:\\?\[(\d+)\\?\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) is not None else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.failures = []

    def check(self, ok, item, detail):
        status = "ok  " if ok else "FAIL"
        print(f"  {status} {item:26s} {detail}")
        if not ok:
            self.failures.append(item)


def check_utilization(design, sizes, netlist_area, findings):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    ram_area = 0.0
    for component in design["components"].values():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        if component["master"] == RAM_MASTER:
            ram_area += width * height
        elif not NOT_COUNTED.match(component["master"]):
            cell_area += width * height
    placed = 100.0 * (cell_area + ram_area) / core_area
    findings.check(placed <= PLACED_UTIL_MAX, "placed utilization",
                   f"{placed:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, banks {ram_area:.0f}; "
                   f"at most {PLACED_UTIL_MAX:.0f}%)")
    if netlist_area is not None:
        start = 100.0 * (netlist_area + ram_area) / core_area
        findings.check(abs(start - START_UTIL) <= START_UTIL_SLACK, "starting utilization",
                       f"{start:.1f}% from the synthesized netlist (target {START_UTIL:.0f} "
                       f"+- {START_UTIL_SLACK:.0f})")
    return core


def check_macros(design, sizes, core, findings):
    rams = {name: c for name, c in design["components"].items() if c["master"] == RAM_MASTER}
    findings.check(len(rams) == RAM_COUNT, "bank count", f"{len(rams)} {RAM_MASTER}")
    width, height = sizes[RAM_MASTER]
    for name, ram in sorted(rams.items()):
        west = abs(ram["x"] - core[0]) < 0.01
        east = abs(ram["x"] + width - core[2]) < 0.01
        expected = "FN" if west else "N"
        findings.check((west or east) and ram["orient"] == expected and ram["status"] == "FIXED",
                       f"bank {name.replace(chr(92), '')}",
                       f"at ({ram['x']:.2f}, {ram['y']:.2f}) {ram['orient']} {ram['status']}; "
                       f"flush {'west' if west else 'east' if east else 'with neither edge'}, "
                       f"{expected} expected")
    tops = sorted(ram["y"] + height for ram in rams.values())
    findings.check(bool(tops) and abs(tops[-1] - core[3]) < 0.3, "banks at north end",
                   f"highest bank top {tops[-1] if tops else 0:.2f}, core top {core[3]:.2f}")

    # Keep-outs: no cell on a bank or its halo, and the hold-buffer strips present
    intruders = 0
    for component in design["components"].values():
        if component["master"] == RAM_MASTER or component["x"] is None:
            continue
        cell_width, cell_height = sizes.get(component["master"], (0.0, 0.0))
        for ram in rams.values():
            if (component["x"] < ram["x"] + width + HALO_UM and component["x"] + cell_width > ram["x"] - HALO_UM
                    and component["y"] < ram["y"] + height + HALO_UM
                    and component["y"] + cell_height > ram["y"] - HALO_UM):
                intruders += 1
                break
    findings.check(intruders == 0, "bank keep-outs", f"{intruders} cells inside a bank halo of {HALO_UM} um")
    strips = [b for b in design["blockages"] if b[0] < 100.0]
    findings.check(len(strips) >= 2, "hold-buffer strips", f"{len(strips)} partial blockages")


def check_pins(design, findings):
    die = design["die"]
    signal = {name: shapes for name, shapes in design["pins"].items()
              if shapes[0]["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, shapes in signal.items()
                if any(s["y"] is None or abs(s["y"] - die[1]) > 0.5 for s in shapes)]
    findings.check(not off_edge, "pins on south edge",
                   f"{len(signal) - len(off_edge)} of {len(signal)}" + (f", first off {off_edge[0]}" if off_edge else ""))
    layers = {s["layer"] for shapes in signal.values() for s in shapes}
    findings.check(layers <= PIN_LAYERS, "pin layers", f"{sorted(layers)}")

    def ordered(buses):
        names = []
        for bus in buses:
            bits = sorted((name for name in signal if bit_key(name)[0] == bus), key=lambda n: bit_key(n)[1])
            names.extend(bits)
        return names

    order = ordered(WEST_BUSES) + ordered(EAST_BUSES)
    xs = [signal[name][0]["x"] for name in order if name in signal]
    rising = all(a < b for a, b in zip(xs, xs[1:]))
    findings.check(rising and len(order) + 1 == len(signal), "pin order",
                   f"{len(order)} pins in bus order west to east" if rising else "order broken")
    middle = (die[0] + die[2]) / 2
    clock_x = signal.get("core_clk", [{"x": -1e9}])[0]["x"]
    findings.check(abs(clock_x - middle) < 0.02 * (die[2] - die[0]), "clock pin",
                   f"core_clk at x {clock_x:.2f}, middle {middle:.2f}")
    supply = [s for shapes in design["pins"].values() for s in shapes if s["use"] in ("POWER", "GROUND")]
    supply_layers = set().union(*(s["layers"] for s in supply)) if supply else set()
    findings.check(supply_layers == {"M5"}, "supply pins",
                   f"{len(supply)} supply pins on {sorted(supply_layers)}")


def check_chains(design, findings):
    components = design["components"]
    nets = design["nets"]
    flops = {name for name, c in components.items()
             if c["master"].startswith("SDFH") and not name.startswith("spare_")}
    plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    findings.check(not plain, "scan cells only", f"{len(flops)} scan flops, {len(plain)} plain flops")

    sinks = defaultdict(list)
    port_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_of.setdefault(net, []).append(pin)
            else:
                sinks[net].append((inst, pin))
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    for name, shapes in design["pins"].items():
        net_of[("PIN", name)] = shapes[0]["net"]

    def follow(net, inverted=False, depth=0):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        for inst, pin in sinks.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if pin == "SI":
                found.append(("flop", inst, inverted))
            elif pin == "A" and depth < 8 and (BUFFER.match(master) or INVERTER.match(master)):
                flip = bool(INVERTER.match(master))
                found.extend(follow(net_of.get((inst, "Y")), inverted != flip, depth + 1))
        for port in port_of.get(net, []):
            if port.startswith("scan_out"):
                found.append(("port", port, inverted))
        return found

    seen = set()
    lengths = []
    broken = []
    for chain in range(CHAIN_COUNT):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        end = None
        while net is not None and end is None:
            reached = follow(net)
            if len(reached) != 1:
                break
            kind, name, inverted = reached[0]
            if inverted:
                break
            if kind == "port":
                end = name
            elif name in seen:
                break
            else:
                seen.add(name)
                length += 1
                net = net_of.get((name, "QN"))
        lengths.append(length)
        if end != f"scan_out[{chain}]":
            broken.append(chain)
    findings.check(not broken, "chains stitched",
                   f"{CHAIN_COUNT} chains of {lengths}" + (f", broken {broken}" if broken else ""))
    findings.check(bool(lengths) and max(lengths) - min(lengths) <= 1, "chains balanced",
                   f"lengths {min(lengths)} to {max(lengths)}")
    findings.check(len(seen) == len(flops), "every flop on a chain", f"{len(seen)} of {len(flops)}")


def check_spares(design, core, findings):
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    clock = design["pins"].get("core_clk", [{}])[0].get("net")

    # Keep-outs: banks with their 1 um row halo, and the placement blockages
    keep_outs = [box for _, box in design["blockages"]]
    width, height = None, None
    bank_floor = None
    for component in components.values():
        if component["master"] == RAM_MASTER and component["x"] is not None:
            width, height = 16.72, 42.0
            keep_outs.append((component["x"] - HALO_UM, component["y"] - HALO_UM,
                              component["x"] + width + HALO_UM, component["y"] + height + HALO_UM))
            low = component["y"] - HALO_UM
            bank_floor = low if bank_floor is None else min(bank_floor, low)

    groups = defaultdict(dict)
    for name, component in components.items():
        match = re.match(r"^(spare_grid_r\d+_c\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][match.group(2)] = (name, component)

    columns, rows = SPARE_GRID
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows
    counts = defaultdict(lambda: [0, 0])
    expected_names = set()
    for row in range(rows):
        for column in range(columns):
            x = core[0] + (column + 0.5) * pitch_x
            y = core[1] + (row + 0.5) * pitch_y
            box = (x - SPARE_HALF_UM[0], y - SPARE_HALF_UM[1], x + SPARE_HALF_UM[0], y + SPARE_HALF_UM[1])
            if any(box[0] < k[2] and k[0] < box[2] and box[1] < k[3] and k[1] < box[3] for k in keep_outs):
                continue
            region = "bank channel" if bank_floor is not None and y >= bank_floor else "datapath"
            name = f"spare_grid_r{row:02d}_c{column}"
            expected_names.add(name)
            counts[region][1] += 1
            cells = groups.get(name, {})
            good = set(cells) == set(SPARE_CELLS)
            for role, (instance, component) in cells.items():
                if component["master"] != SPARE_CELLS.get(role) or component["x"] is None:
                    good = False
                elif abs(component["x"] - x) + abs(component["y"] - y) > SPARE_REACH_UM:
                    good = False
                elif role.startswith("flop"):
                    if net_of.get((instance, "CLK")) != clock or net_of.get((instance, "SI")) != f"{name}_lo":
                        good = False
            counts[region][0] += good

    for region in ("datapath", "bank channel"):
        placed, planned = counts[region]
        findings.check(planned > 0 and placed == planned, f"spares {region}",
                       f"{placed} of {planned} groups complete, within {SPARE_REACH_UM:.0f} um of the grid, "
                       f"flops on core_clk and off the chains")
    extra = sorted(set(groups) - expected_names)
    findings.check(not extra, "spares on the grid only", f"{len(groups)} groups" +
                   (f", off the grid: {extra[:4]}" if extra else ""))


def check_layers(design, config, findings):
    findings.check(config.get("MAX_ROUTING_LAYER") == TOP_LAYER, "top routing layer",
                   f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, {TOP_LAYER} expected")
    allowed = {f"M{i}" for i in range(1, int(TOP_LAYER[1:]) + 1)}
    findings.check(design["special_layers"] <= allowed, "supply layers", f"{sorted(design['special_layers'])}")


def netlist_area(path, sizes):
    text = Path(path).read_text()
    area = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, flags=re.M):
        if not NOT_COUNTED.match(master):
            width, height = sizes.get(master, (0.0, 0.0))
            area += width * height
    return area


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed lane against its floorplan.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--level", default="mce_lane")
    args = parser.parse_args()

    lefs = sorted(KIT.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [KIT / f"{RAM_MASTER}.lef"]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    config = read_config(args.config)
    area = netlist_area(args.netlist, sizes) if args.netlist else None

    print(f"floorplan_check: {args.level} {args.def_file}")
    findings = Findings()
    core = check_utilization(design, sizes, area, findings)
    check_macros(design, sizes, core, findings)
    check_pins(design, findings)
    check_chains(design, findings)
    check_spares(design, core, findings)
    check_layers(design, config, findings)

    if findings.failures:
        print(f"floorplan_check: FAIL {len(findings.failures)} items: {', '.join(findings.failures)}")
        sys.exit(1)
    print("floorplan_check: PASS")


if __name__ == "__main__":
    main()
