#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict

import layout_shapes

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Failures:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        state = "pass" if ok else "FAIL"
        print(f"check_floorplan: {state} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_kit(path):
    paths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("[list "):
                    value = value[len("[list "):-1].split()
                paths[match.group(1)] = value
    return paths


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", text, re.M):
            if match.group(2) == "ROUTING":
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE", "pins": pins}
    return masters, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, nets and the layers in use of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        count_x, step_x = int(match.group(4)), int(match.group(6)) / units
        rows.append((x, y, x + count_x * step_x))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "orient": place.group(3) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        nets[unescape(match.group(1))] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    used_layers = set(re.findall(r"\+ (?:LAYER|ROUTED|NEW|FIXED|SHIELD) (M\d+|V\d+)", text))
    used_layers |= set(re.findall(r"^\s*(?:\+ )?(?:ROUTED|NEW) (M\d+)", text, re.M))
    used_layers |= set(re.findall(r"^TRACKS \w+ -?\d+ DO \d+ STEP \d+ LAYER (\S+)", text, re.M))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "layers": used_layers}


def layer_number(name):
    match = re.match(r"[MV](\d+)$", name)
    return int(match.group(1)) if match else 0


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def south_order(ports):
    """The neighbour's pin order, west to east, from the port names."""
    widths = defaultdict(int)
    bases = []
    for name in ports:
        match = re.match(r"^(.+)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        if base not in bases:
            bases.append(base)
        if match:
            widths[base] += 1
    order = []
    for column in range(widths["snap_data"] // 64):
        for name in ("snap_data", "rest_data"):
            order += [f"{name}[{64 * column + i}]" for i in range(64)]
    data = {"snap_data", "rest_data", "l2w_data", "l2r_rsp_data"}
    for prefix in ("snap_", "rest_", "sw_", "haz_", "l2w_", "l2r_"):
        for base in bases:
            if base.startswith(prefix) and base not in data:
                order += bus(base, widths[base]) if widths[base] else [base]
    for byte in range(widths["l2w_data"] // 8):
        for name in ("l2w_data", "l2r_rsp_data"):
            order += [f"{name}[{8 * byte + i}]" for i in range(8)]
    return order


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def check_utilization(failures, floorplan, masters, settings):
    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + masters_row_height(masters))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif not component["master"].startswith("TAPCELL"):
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    target = float(settings["core_utilization"])
    failures.check("utilization", abs(utilization - target) <= 0.5,
                   f"{utilization:.2f}% at the floorplan (cells {cells:.0f} + macros {macros:.0f} um2 "
                   f"over a core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), target {target}%")
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = (float(settings["die_width"]), float(settings["die_height"]))
    failures.check("outline", abs(width - wanted[0]) < 0.001 and abs(height - wanted[1]) < 0.001
                   and abs(width - 2.0 * height) < 0.001,
                   f"die {width:.3f} x {height:.3f} um, width over height {width / height:.4f}, "
                   f"frozen outline {wanted[0]} x {wanted[1]} um")
    return core


def masters_row_height(masters):
    return min(m["height"] for m in masters.values() if m["class"] == "CORE" and m["height"] > 0)


def check_macros(failures, placed, masters, settings, core):
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    macros = {name: c for name, c in placed["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    boxes = {name: box(c, masters) for name, c in macros.items()}
    staging = {n: c for n, c in macros.items() if c["master"] == settings["staging_master"]}
    rob = {n: c for n, c in macros.items() if c["master"] == settings["rob_master"]}
    failures.check("macros found", len(staging) == 36 and len(rob) == 8 and len(macros) == 44,
                   f"{len(staging)} {settings['staging_master']}, {len(rob)} {settings['rob_master']}, {len(macros)} in all")

    # Halos and keep-outs
    missing = [n for n, c in macros.items()
               if not c["halo"] or c["halo"][0] < halo_x - 1e-6 or c["halo"][1] < halo_y - 1e-6
               or c["halo"][2] < halo_x - 1e-6 or c["halo"][3] < halo_y - 1e-6]
    failures.check("macro halos", not missing,
                   f"{len(macros) - len(missing)} of {len(macros)} macros carry a halo of at least {halo_x} x {halo_y} um"
                   + (f", first without: {missing[0]}" if missing else ""))
    keep_outs = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    intruders = []
    for name, component in placed["components"].items():
        if masters[component["master"]]["class"] == "BLOCK" or component["x"] is None:
            continue
        cell = box(component, masters)
        if any(overlaps(cell, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    failures.check("keep-outs", not intruders,
                   f"{len(intruders)} cells inside a macro keep-out" + (f", first {intruders[0]}" if intruders else ""))
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    outside = [n for n, b in boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    failures.check("macro overlap", not clashes and not outside,
                   f"{len(clashes)} overlapping pairs, {len(outside)} outside the core")

    # Orientation: every macro is R0 or MY, and its pin edge faces a channel
    wrong = [n for n, c in macros.items() if c["orient"] not in ("N", "FN")]
    failures.check("macro orientation", not wrong,
                   f"{len(macros) - len(wrong)} of {len(macros)} are R0 or MY" + (f", first other: {wrong[0]}" if wrong else ""))
    grid = float(settings["macro_grid_x"])
    channel = min(float(settings["staging_channel"]), float(settings["check_channel"]), float(settings["rob_channel"])) - grid
    blocked = []
    for name, component in macros.items():
        left, bottom, right, top = boxes[name]
        pin_side = (left - channel, bottom, left, top) if component["orient"] == "N" else (right, bottom, right + channel, top)
        if any(overlaps(pin_side, boxes[other]) for other in macros if other != name):
            blocked.append(name)
    failures.check("pins face a channel", not blocked,
                   f"{len(macros) - len(blocked)} of {len(macros)} macros have {channel} um free on their pin edge"
                   + (f", first blocked: {blocked[0]}" if blocked else ""))

    # Staging: tier A holds the even columns, bank 0 under bank 1, check column in the middle
    pattern = re.compile(settings["staging_pattern"])
    index = {}
    for name in staging:
        match = pattern.search(name)
        if match:
            index[(int(match.group(2)), int(match.group(1)))] = name
    failures.check("staging names", len(index) == len(staging),
                   f"{len(index)} of {len(staging)} staging macros named by bank and column")
    if len(index) == len(staging) == 36:
        tier_a = min(boxes[index[(0, 0)]][1], boxes[index[(16, 0)]][1])
        faults = []
        for (column, bank), name in index.items():
            tier = (column % 2) if column < 16 else column - 16
            lower = boxes[index[(column, 0)]]
            upper = boxes[index[(column, 1)]]
            bank_gap = float(settings.get("staging_bank_gap", 0))
            if abs(lower[0] - upper[0]) > 1e-6 or abs(upper[1] - lower[3] - bank_gap) > 1e-6:
                faults.append(f"column {column} banks not stacked")
            if (tier == 0) != (abs(lower[1] - tier_a) < 1e-6):
                faults.append(f"column {column} in the wrong tier")
        for tier, check_column in ((0, 16), (1, 17)):
            columns = [c for c in range(18) if (c < 16 and c % 2 == tier) or c == check_column]
            by_x = sorted(columns, key=lambda c: boxes[index[(c, 0)]][0])
            if by_x[len(by_x) // 2] != check_column:
                faults.append(f"check column {check_column} not in the middle of its tier")
        failures.check("staging tiers", not faults,
                       "tiers, stacks and check columns as planned" if not faults else "; ".join(sorted(set(faults))[:4]))
    pattern = re.compile(settings["rob_pattern"])
    order = sorted(rob, key=lambda n: boxes[n][0])
    numbers = [int(pattern.search(n).group(1)) if pattern.search(n) else -1 for n in order]
    failures.check("reorder buffer order", numbers == list(range(len(rob))),
                   f"west to east: {numbers}")


def read_routed_pins(path):
    """Die and pins of a routed DEF, read from its PINS section alone."""
    die, pins = layout_shapes.read_def_pins(path)
    placed = {}
    for name, pin in pins.items():
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        net = name if pin["use"] not in ("POWER", "GROUND") else pin["use"]
        placed[name] = {"net": "VDD" if net == "POWER" else "VSS" if net == "GROUND" else net,
                        "layer": layer, "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}
    return {"die": die, "pins": placed}


def check_pins(failures, placed, settings, label=""):
    die = placed["die"]
    pins = placed["pins"]
    ports = [name for name in pins if pins[name]["net"] not in ("VDD", "VSS")]
    expected = south_order(ports)
    unplaced = [n for n in ports if pins[n]["x"] is None]
    failures.check("pins placed" + label, not unplaced, f"{len(ports) - len(unplaced)} of {len(ports)} pins placed")
    south = sorted((n for n in ports if pins[n]["y"] is not None and abs(pins[n]["y"] - die[1]) < 1.0),
                   key=lambda n: pins[n]["x"])
    north = [n for n in ports if pins[n]["y"] is not None and abs(pins[n]["y"] - die[3]) < 1.0]
    failures.check("south pin order" + label, south == expected,
                   f"{len(south)} south pins, {len(expected)} expected in the neighbour's order"
                   + ("" if south == expected else f", first difference at position "
                      f"{next((i for i, (a, b) in enumerate(zip(south, expected)) if a != b), min(len(south), len(expected)))}"))
    north_wanted = [n for n in ports if n not in expected]
    failures.check("north pins" + label, sorted(north) == sorted(north_wanted),
                   f"{len(north)} on the north edge, {len(north_wanted)} expected (AXI4-Lite, trap, interrupt, scan, clocks, resets)")
    layers = settings["pin_layers"].split()
    alternate = all(pins[n]["layer"] == layers[i % len(layers)] for i, n in enumerate(south))
    failures.check("south pin layers" + label, alternate, f"south pins alternate over {' '.join(layers)}")
    middle = (die[0] + die[2]) / 2
    span = 0.1 * (die[2] - die[0])
    clocks = [n for n in settings["scan_clocks"].split() if n in pins]
    far = [n for n in clocks if abs(pins[n]["x"] - middle) > span]
    failures.check("clock pins" + label, len(clocks) == 2 and not far and all(n in north for n in clocks),
                   ", ".join(f"{n} at x = {pins[n]['x']:.2f} um" for n in clocks) + f", middle {middle:.2f} um")


def check_layers(failures, placed, settings, tech_layers):
    top = max(layer_number(v.split("-")[1]) for v in (settings["signal_layers"], settings["clock_layers"]))
    above = sorted(layer for layer in placed["layers"] if layer_number(layer) > 7)
    failures.check("routing layers", top <= 7 and not above and max(map(layer_number, tech_layers)) <= 7,
                   f"settings route up to M{top}, the layout uses up to M{max(map(layer_number, placed['layers']), default=0)}, "
                   f"the technology has {' '.join(tech_layers)}")


def check_scan(failures, placed, masters, settings):
    components = placed["components"]
    nets = placed["nets"]
    pins = placed["pins"]
    driver = {}
    port_of_net = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                port_of_net[net].append(pin)
            elif masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def trace_back(net, steps=64):
        """Follow a net back through buffers and inverters to a port or a flop output."""
        for _ in range(steps):
            if net in driver:
                inst, pin = driver[net]
                master = components[inst]["master"]
                if pin == "QN" or pin == "Q":
                    return ("flop", inst)
                source = "CLK" if "CLK" in masters[master]["pins"] and pin == "GCLK" else "A"
                if (inst, source) not in net_of:
                    return ("cell", inst)
                net = net_of[(inst, source)]
                continue
            ports = [p for p in port_of_net.get(net, []) if pins[p]["net"] == net]
            return ("port", ports[0]) if ports else ("none", net)
        return ("none", net)

    def trace_clock(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in driver:
                source_inst, pin = driver[net]
                master = masters[components[source_inst]["master"]]
                net = net_of.get((source_inst, "CLK" if "CLK" in master["pins"] else "A"))
                continue
            return next((p for p in port_of_net.get(net, [])), None)
        return None

    scan_flops = [n for n, c in components.items() if "SI" in masters[c["master"]]["pins"] and "SE" in masters[c["master"]]["pins"]]
    other_flops = [n for n, c in components.items()
                   if "CLK" in masters[c["master"]]["pins"] and ("QN" in masters[c["master"]]["pins"] or "Q" in masters[c["master"]]["pins"])
                   and n not in set(scan_flops) and masters[c["master"]]["class"] != "BLOCK"]
    previous = {}
    for flop in scan_flops:
        net = net_of.get((flop, "SI"))
        previous[flop] = trace_back(net) if net else ("none", None)
    follower = {}
    for flop, (kind, source) in previous.items():
        if kind in ("flop", "port"):
            follower.setdefault(source, []).append(flop)
    chain_ports = sorted((p for p in pins if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    limit = int(settings["scan_chain_limit"])
    chains = []
    seen = set()
    faults = []
    for port in chain_ports:
        chain = []
        head = port
        while head in follower:
            after = follower[head]
            if len(after) != 1:
                faults.append(f"{head} feeds {len(after)} scan inputs")
                break
            head = after[0]
            if head in seen:
                faults.append(f"{head} is in two chains")
                break
            seen.add(head)
            chain.append(head)
        out_port = "scan_out[" + port[8:]
        end = trace_back(pins[out_port]["net"]) if out_port in pins else ("none", None)
        if not chain or end != ("flop", chain[-1]):
            faults.append(f"{port} does not end at {out_port}")
        chains.append(chain)
    lengths = [len(c) for c in chains]
    failures.check("scan chains connected", not faults and len(seen) == len(scan_flops),
                   f"{len(chains)} chains hold {len(seen)} of {len(scan_flops)} scan flops"
                   + (f"; {faults[0]}" if faults else ""))
    failures.check("scan chain length", lengths and max(lengths) <= limit,
                   f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops a chain, at most {limit}")
    per_clock = defaultdict(int)
    mixed = 0
    for chain in chains:
        clocks = {trace_clock(flop) for flop in chain}
        if len(clocks) != 1:
            mixed += 1
        else:
            per_clock[clocks.pop()] += 1
    failures.check("one clock a chain", mixed == 0 and set(per_clock) <= set(settings["scan_clocks"].split()),
                   ", ".join(f"{clock}: {count} chains" for clock, count in sorted(per_clock.items(), key=str))
                   + (f", {mixed} chains mix clocks" if mixed else ""))
    flop_set = set(scan_flops) | set(other_flops)

    def flops_reached(start_nets):
        """Walk forward through other cells to the flops that some nets reach."""
        found, frontier, visited = set(), list(start_nets), set()
        for _ in range(8):
            following = []
            for net in frontier:
                for inst, pin in nets.get(net, []):
                    if inst == "PIN" or inst in visited:
                        continue
                    visited.add(inst)
                    pin_kinds = masters[components[inst]["master"]]["pins"]
                    if pin_kinds.get(pin) != "INPUT":
                        continue
                    if inst in flop_set:
                        found.add(inst)
                        continue
                    following += [net_of[(inst, out)] for out, kind in pin_kinds.items()
                                  if kind == "OUTPUT" and (inst, out) in net_of]
            frontier = following
        return found

    first = flops_reached(pins[port]["net"] for port in settings["reset_ports"].split())
    second = flops_reached(net_of[(flop, out)] for flop in first for out in ("Q", "QN") if (flop, out) in net_of)
    resets = first | second
    unscanned = sorted(set(other_flops) - resets)
    in_chains = sorted(resets & seen)
    # each reset has one first stage, and the second stage may be doubled for the port overrides
    reset_count = len(settings["reset_ports"].split())
    failures.check("full scan", not unscanned and not in_chains and len(first) == reset_count
                   and reset_count * 2 <= len(resets) <= reset_count * 3,
                   f"{len(other_flops)} flops outside the chains, {len(resets)} of them reset synchronizer stages"
                   + (f", synchronizer in a chain: {in_chains[0]}" if in_chains else "")
                   + (f", first other: {unscanned[0]}" if unscanned else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", help="routed DEF, whose pins are checked as well")
    args = parser.parse_args()

    failures = Failures()
    try:
        settings = read_settings(args.settings)
        kit = read_kit(args.kit)
        masters, tech_layers = read_lef([kit["kit_tech_lef"]] + kit["kit_cell_lefs"] + kit["kit_macro_lefs"])
        print(f"check_floorplan: read {len(masters)} masters and layers {' '.join(tech_layers)}", flush=True)
        floorplan = read_def(args.floorplan)
        print(f"check_floorplan: read {args.floorplan}, {len(floorplan['components'])} components", flush=True)
        placed = read_def(args.placed)
        print(f"check_floorplan: read {args.placed}, {len(placed['components'])} components", flush=True)
        core = check_utilization(failures, floorplan, masters, settings)
        check_macros(failures, placed, masters, settings, core)
        check_pins(failures, placed, settings)
        check_layers(failures, placed, settings, tech_layers)
        check_scan(failures, placed, masters, settings)
        if args.routed:
            routed = read_routed_pins(args.routed)
            print(f"check_floorplan: read the pins of {args.routed}, {len(routed['pins'])} pins", flush=True)
            check_pins(failures, routed, settings, " (routed)")
    except (OSError, KeyError, AttributeError, ValueError, IndexError, TypeError) as error:
        failures.check("inputs", False, f"could not be read or checked: {type(error).__name__}: {error}")
    print(f"check_floorplan: {failures.passed} passed, {failures.failed} failed")
    return 1 if failures.failed else 0


if __name__ == "__main__":
    sys.exit(main())
