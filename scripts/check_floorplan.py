#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py: floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------

import argparse
import math
import re
import sys

from layout_files import plain, platform_masters, read_def, read_settings
from scan_chains import INVERTER, OUTPUT_GATE, SCAN_FLOP, SYNC_FIRST_STAGE, ChainError, scan_flops, trace_chains

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------

TARGETS = {
    "plog_slice": {
        "aspect": 1.0,
        "aspect_tolerance": 0.02,
        "start_utilization": 0.62,
        "max_utilization": 0.72,
        "chains": 16,
        "chain_spread": 0.05,
        "max_routing_layer": "M6",
        "power_pin_layer": "M6",
    },
    "plog": {
        "aspect": 1.0 / 3.0,
        "aspect_tolerance": 0.05,
        "start_utilization": None,
        "max_utilization": 0.72,
        "chains": 8,
        "chain_spread": 0.05,
        "max_routing_layer": "M7",
        "power_pin_layer": "M9",
        "max_channel": 12.0,
        "max_north_gap": 4.0,
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB[1-4]|INV|CKINV)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
ASYNC_FLOP = re.compile(r"^DFFASRHQN")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed.append(name)


def layer_rank(layer):
    return LAYERS.index(layer) if layer in LAYERS else -1


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def component_box(component, master, units):
    """Placed outline in microns."""
    width, height = master.width, master.height
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component.x / units
    y = component.y / units
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def macro_pin_side(master, orientation):
    """Edge of the placed macro that holds its signal pins."""
    centres = []
    for pin, shapes in master.pins.items():
        if pin in ("VDD", "VSS"):
            continue
        for layer, box in shapes:
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    mean_x = sum(x for x, _ in centres) / len(centres)
    side = "west" if mean_x < master.width / 2 else "east"
    if orientation in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def core_box(design):
    units = design.units
    rows = design.rows
    x_min = min(row[0] for row in rows)
    y_min = min(row[1] for row in rows)
    x_max = max(row[0] + row[2] * 54 for row in rows)
    y_max = max(row[1] for row in rows) + 270
    return (x_min / units, y_min / units, x_max / units, y_max / units)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_settings(report, settings, targets):
    report.check("settings.routing_layers",
                 settings.get("max_routing_layer") == targets["max_routing_layer"]
                 and layer_rank(settings.get("max_clock_layer", "")) <= layer_rank(targets["max_routing_layer"])
                 and layer_rank(settings.get("min_routing_layer", "")) >= 1,
                 "signal %s-%s, clock %s-%s, specification top layer %s"
                 % (settings.get("min_routing_layer"), settings.get("max_routing_layer"),
                    settings.get("min_clock_layer"), settings.get("max_clock_layer"),
                    targets["max_routing_layer"]))
    report.check("settings.power_pins",
                 settings.get("power_pin_layer") == targets["power_pin_layer"],
                 "power pins on %s, specification %s" % (settings.get("power_pin_layer"), targets["power_pin_layer"]))
    report.check("settings.scan_chains",
                 settings.get("scan_chains") == targets["chains"]
                 and settings.get("scan_balance", 1.0) <= targets["chain_spread"],
                 "%s chains within %s, specification %d within %.2f"
                 % (settings.get("scan_chains"), settings.get("scan_balance"), targets["chains"], targets["chain_spread"]))
    if targets["start_utilization"] is not None:
        report.check("settings.utilization",
                     abs(settings.get("core_utilization", 0) - targets["start_utilization"]) < 1e-6,
                     "core sized at %s, specification %.2f" % (settings.get("core_utilization"), targets["start_utilization"]))
    if "slice_channel" in settings:
        report.check("settings.slice_channel",
                     settings["slice_channel"] <= targets["max_channel"],
                     "%.1f um between slices, at most %.1f" % (settings["slice_channel"], targets["max_channel"]))


def check_outline(report, design, masters, targets):
    units = design.units
    die = [value / units for value in design.die]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = height / width
    report.check("outline.aspect",
                 abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"] * targets["aspect"],
                 "%.1f x %.1f um, height over width %.3f, target %.3f" % (width, height, aspect, targets["aspect"]))

    # Hardened partitions count neither as cells nor as core
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    blocks = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise KeyError("no LEF for %s" % component.master)
        area = master.width * master.height
        if master.name == "plog_slice":
            core_area -= area
        elif master.kind.startswith("BLOCK"):
            blocks += area
        elif not FILLER.match(component.master):
            cells += area
    utilization = (cells + blocks) / core_area
    good = utilization <= targets["max_utilization"]
    if targets["start_utilization"] is not None:
        good = good and utilization >= targets["start_utilization"] - 0.02
    report.check("outline.utilization", good,
                 "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.3f (from %s to %.2f)"
                 % (cells, blocks, core_area, utilization, targets["start_utilization"], targets["max_utilization"]))
    return die


def check_macros(report, design, masters, settings, die, level):
    units = design.units
    halo = settings.get("macro_halo", 0.0)
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    macros = {}
    for name, component in design.components.items():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            macros[name] = (component, master, component_box(component, master, units))

    unplaced = [plain(name) for name, (component, _, _) in macros.items() if component.status not in ("FIXED", "FIRM", "PLACED")]
    report.check("macros.placed", not unplaced, "%d macros, unplaced: %s" % (len(macros), ", ".join(unplaced) or "none"))

    # Data macros face the centre line, register files face their partner
    wrong = []
    files = [(box, macro_pin_side(master, component.orientation))
             for component, master, box in macros.values() if master.name.startswith("fakeregfile")]
    reach = 2 * (halo + settings.get("file_macro_channel", 0.0)) + 0.1
    for name, (component, master, box) in macros.items():
        if not master.name.startswith("fake"):
            continue
        side = macro_pin_side(master, component.orientation)
        if master.name.startswith("fakeram"):
            middle = (box[0] + box[2]) / 2
            good = (middle < centre_x and side == "east") or (middle > centre_x and side == "west")
        else:
            good = False
            for other, other_side in files:
                if other == box or abs(other[1] - box[1]) > 0.01:
                    continue
                if side == "east" and other_side == "west" and 0 < other[0] - box[2] <= reach:
                    good = True
                if side == "west" and other_side == "east" and 0 < box[0] - other[2] <= reach:
                    good = True
        if not good:
            wrong.append("%s %s" % (plain(name), component.orientation))
    report.check("macros.orientation", not wrong,
                 "data macros face the centre line, files face their partner; wrong: %s" % (", ".join(wrong) or "none"))

    if level == "plog_slice":
        check_slice_macros(report, macros, die, centre_x, centre_y)
    else:
        check_top_macros(report, macros, die, centre_x)

    # Hard halo free of cells
    inside = []
    for name, component in design.components.items():
        master = masters[component.master]
        if master.kind.startswith("BLOCK") or component.x is None:
            continue
        box = component_box(component, master, units)
        for macro_name, (_, _, macro_box) in macros.items():
            keep_out = (macro_box[0] - halo + 0.001, macro_box[1] - halo + 0.001,
                        macro_box[2] + halo - 0.001, macro_box[3] + halo - 0.001)
            if overlap(box, keep_out):
                inside.append(plain(name))
                break
    report.check("keepouts.halo", not inside,
                 "%.2f um around each macro, cells inside: %d %s" % (halo, len(inside), " ".join(inside[:5])))

    # Soft channel on each memory's pin edge
    missing = []
    for name, (component, master, box) in macros.items():
        if not master.name.startswith("fake"):
            continue
        wanted = settings["data_macro_channel"] if "64x256" in master.name else settings["file_macro_channel"]
        side = macro_pin_side(master, component.orientation)
        found = False
        for soft, corners in design.blockages:
            if not soft:
                continue
            region = [value / units for value in corners]
            height_covered = region[1] <= box[1] + 0.01 and region[3] >= box[3] - 0.01
            if side == "west":
                beside = abs(region[2] - (box[0] - halo)) < 0.01
            else:
                beside = abs(region[0] - (box[2] + halo)) < 0.01
            if height_covered and beside and region[2] - region[0] >= wanted - 0.01:
                found = True
        if not found:
            missing.append(plain(name))
    report.check("keepouts.channels", not missing,
                 "soft channel on each pin edge; missing at: %s" % (", ".join(missing) or "none"))


def check_slice_macros(report, macros, die, centre_x, centre_y):
    bad = []
    for bank in range(4):
        for half, edge in (("lo", "west"), ("hi", "east")):
            pattern = re.compile(r"g_bank\[%d\]\.u_data_%s\." % (bank, half))
            found = [entry for name, entry in macros.items() if pattern.search(plain(name))]
            if len(found) != 1:
                bad.append("bank %d %s: %d macros" % (bank, half, len(found)))
                continue
            component, master, box = found[0]
            row_height = master.height
            at_edge = box[0] - die[0] < 2.5 if edge == "west" else die[2] - box[2] < 2.5
            if not at_edge:
                bad.append("bank %d %s not at the %s edge" % (bank, half, edge))
            row = int((box[1] - die[1]) // row_height)
            if row != bank:
                bad.append("bank %d %s in row %d" % (bank, half, row))
    report.check("macros.data_columns", not bad,
                 "low halves west, high halves east, bank b in row b; %s" % ("; ".join(bad) or "as planned"))

    bad = []
    for kind, pattern, north in (("way", r"g_way\[\d\]\.u_way_file\.", True),
                                 ("header", r"g_bank\[\d\]\.u_header\.", False)):
        found = [entry for name, entry in macros.items() if re.search(pattern, plain(name))]
        if len(found) != 4:
            bad.append("%d %s files" % (len(found), kind))
        for component, master, box in found:
            middle_x = (box[0] + box[2]) / 2
            middle_y = (box[1] + box[3]) / 2
            if abs(middle_x - centre_x) > (die[2] - die[0]) / 4:
                bad.append("%s file off the centre" % kind)
            if (middle_y > centre_y) != north:
                bad.append("%s file in the %s half" % (kind, "north" if middle_y > centre_y else "south"))
    report.check("macros.files", not bad,
                 "way files north centre, header files south centre; %s" % ("; ".join(bad) or "as planned"))


def check_top_macros(report, macros, die, centre_x):
    bad = []
    width = die[2] - die[0]
    slices = sorted((box[0], name, box) for name, (_, master, box) in macros.items() if master.name == "plog_slice")
    if len(slices) != 4:
        bad.append("%d slices" % len(slices))
    for index, (_, name, box) in enumerate(slices):
        if not re.search(r"u_slice%d$" % index, plain(name)):
            bad.append("%s in place %d" % (plain(name), index))
        if die[3] - box[3] > TARGETS["plog"]["max_north_gap"]:
            bad.append("%s not at the north edge" % plain(name))
    channels = [slices[index + 1][2][0] - slices[index][2][2] for index in range(len(slices) - 1)]
    if channels and max(channels) > TARGETS["plog"]["max_channel"]:
        bad.append("channel of %.1f um" % max(channels))
    for name, (component, master, box) in macros.items():
        if master.name.startswith("fake"):
            if abs((box[0] + box[2]) / 2 - centre_x) > width / 6:
                bad.append("%s off the centre" % plain(name))
            if slices and box[3] > min(entry[2][1] for entry in slices):
                bad.append("%s outside the strip" % plain(name))
    report.check("macros.top", not bad,
                 "slices west to east at the north edge, channels %s um, table files at the centre; %s"
                 % (" ".join("%.1f" % value for value in channels), "; ".join(bad) or "as planned"))


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def pin_edge(pin, die, units):
    x = pin.x / units
    y = pin.y / units
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), x, y


def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def slice_pin_rules(name):
    """Edge of a slice port, and the half of the edge for wide buses."""
    base, bit = bus_bit(name)
    if re.match(r"^(st|rl|wb)_", name):
        edge = "north"
    else:
        edge = "south"
    half = None
    if base in ("st_data", "lg_data"):
        half = "west" if bit < 256 else "east"
    elif base == "st_mask":
        half = "west" if bit < 32 else "east"
    return edge, half


def top_pin_rules(name):
    base, bit = bus_bit(name)
    match = re.match(r"^(st|rl|wb|lg|ak)(\d)_", name)
    if match:
        return ("north" if match.group(1) in ("st", "rl", "wb") else "south"), int(match.group(2))
    if re.match(r"^(tx_|apb_|scan_|test_mode|rst_n)", name):
        return "west", None
    return None, None


def check_pins(report, design, die, level, slice_lef_pins):
    units = design.units
    width = die[2] - die[0]
    centre_x = (die[0] + die[2]) / 2
    wrong = []
    unplaced = []
    for name, pin in design.pins.items():
        if pin.special:
            continue
        name = plain(name)
        if pin.x is None:
            unplaced.append(name)
            continue
        edge, x, y = pin_edge(pin, die, units)
        if name == "clk":
            if level == "plog_slice":
                good = edge == "south" and abs(x - centre_x) < 0.05 * width
            else:
                good = math.hypot(x - die[0], y - die[1]) < 20.0
            if not good:
                wrong.append("clk at (%.1f, %.1f)" % (x, y))
            continue
        if level == "plog_slice":
            wanted, half = slice_pin_rules(name)
            if edge != wanted:
                wrong.append("%s on %s" % (name, edge))
            elif half == "west" and x > centre_x or half == "east" and x < centre_x:
                wrong.append("%s in the wrong half" % name)
        else:
            wanted, index = top_pin_rules(name)
            if wanted is None:
                wrong.append("%s has no rule" % name)
            elif edge != wanted:
                wrong.append("%s on %s" % (name, edge))
            elif index is not None and index < 4 and slice_lef_pins is not None:
                wrong.extend(check_over_slice(name, index, x, design, slice_lef_pins, units))
            elif index == 4 and abs(x - centre_x) > width / 6:
                wrong.append("%s off the centre" % name)
    report.check("pins.placed", not unplaced, "unplaced: %s" % (" ".join(unplaced[:10]) or "none"))
    report.check("pins.sides", not wrong,
                 "%d ports checked; wrong: %s%s" % (len(design.pins), " ".join(wrong[:8]), " ..." if len(wrong) > 8 else ""))


def check_over_slice(name, index, x, design, slice_lef_pins, units):
    """A store, release, log or acknowledge pin lies over or under the pin of
    its slice."""
    instance = None
    for component_name, component in design.components.items():
        if plain(component_name) == "u_slice%d" % index:
            instance = component
    if instance is None:
        return ["u_slice%d missing" % index]
    slice_pin = re.sub(r"^(st|rl|wb|lg|ak)\d_", r"\1_", name)
    if slice_pin not in slice_lef_pins:
        return ["%s has no slice pin %s" % (name, slice_pin)]
    wanted = instance.x / units + slice_lef_pins[slice_pin]
    if abs(x - wanted) > 1.0:
        return ["%s %.1f um from its slice pin" % (name, x - wanted)]
    return []


# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

def check_layers(report, design, targets):
    top = layer_rank(targets["max_routing_layer"])
    high_pins = [plain(name) for name, pin in design.pins.items()
                 if not pin.special and any(layer_rank(layer) > top for layer in pin.layers)]
    high_nets = [plain(name) for name, layers in design.net_layers.items()
                 if any(layer_rank(layer) > top for layer in layers if layer in LAYERS)]
    report.check("layers.signals", not high_pins and not high_nets,
                 "nothing above %s; pins above: %s, nets above: %s"
                 % (targets["max_routing_layer"], " ".join(high_pins[:5]) or "none", " ".join(high_nets[:5]) or "none"))
    supply_top = layer_rank(targets["power_pin_layer"])
    supply_pins = {layer for pin in design.pins.values() if pin.special for layer in pin.layers}
    supply_wires = {layer for layers in design.special_layers.values() for layer in layers if layer in LAYERS}
    report.check("layers.supply",
                 supply_pins == {targets["power_pin_layer"]} and all(layer_rank(layer) <= supply_top for layer in supply_wires),
                 "supply pins on %s, grid on %s" % (" ".join(sorted(supply_pins)) or "none", " ".join(sorted(supply_wires)) or "none"))


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

def check_scan(report, design, targets, level):
    try:
        chains = trace_chains(design, targets["chains"])
    except ChainError as error:
        report.check("scan.chains", False, str(error))
        return
    own = {chain: entry for chain, entry in chains.items() if chain < targets["chains"]}
    lengths = [len(flops) for flops, _ in own.values()]
    report.check("scan.chains", len(own) == targets["chains"] and all(lengths),
                 "%d chains traced from scan_in to scan_out, %d wanted" % (len(own), targets["chains"]))
    if not lengths or not all(lengths):
        return
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.check("scan.lengths", spread <= targets["chain_spread"],
                 "lengths %d to %d, spread %.2f%% (at most %.0f%%)"
                 % (min(lengths), max(lengths), 100 * spread, 100 * targets["chain_spread"]))

    on_chains = [flop for flops, _ in own.values() for flop in flops]
    all_scan = scan_flops(design)
    plain_flops = [plain(name) for name, component in design.components.items()
                   if PLAIN_FLOP.match(component.master) and not ASYNC_FLOP.match(component.master)]
    report.check("scan.coverage",
                 len(on_chains) == len(set(on_chains)) == len(all_scan) and not plain_flops,
                 "%d of %d scan flops on chains, %d flops without scan: %s"
                 % (len(set(on_chains)), len(all_scan), len(plain_flops), " ".join(plain_flops[:5])))
    bad_ends = [plain(flops[-1]) for flops, _ in own.values() if SYNC_FIRST_STAGE.search(plain(flops[-1]))]
    report.check("scan.ends", not bad_ends, "chains ending on a synchronizer's first stage: %s" % (" ".join(bad_ends) or "none"))

    if level == "plog":
        check_block_chains(report, design, targets)

    check_scan_enable(report, design)


def check_block_chains(report, design, targets):
    """Chains from chain_count on pass straight through the slices, with
    nothing but buffers between a block port and the slice's pin."""
    instance_pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                instance_pins.setdefault(instance, {})[pin] = net

    def forward(net):
        ends = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    continue
                if BUFFER.match(design.components[instance].master) and pin == "A":
                    pending.append(instance_pins[instance].get("Y"))
                else:
                    ends.add((plain(instance), plain(pin)))
        return ends

    def backward(net):
        for _ in range(100):
            drivers = [(instance, pin) for instance, pin in design.nets.get(net, [])
                       if instance != "PIN" and (pin in ("Y", "QN") or design.components[instance].master == "plog_slice")]
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            # Buffers, and the gate that holds each scan output outside test mode
            passes = BUFFER.match(design.components[instance].master) or OUTPUT_GATE.match(plain(instance))
            if passes and pin == "Y":
                net = instance_pins[instance].get("A")
                continue
            return (plain(instance), plain(pin))
        return None

    ports = {plain(name): pin for name, pin in design.pins.items()}
    missing = []
    for chain in range(targets["chains"], targets["chains"] + 64):
        index, inner = divmod(chain - targets["chains"], 16)
        block = "u_slice%d" % index
        scan_in = ports.get("scan_in[%d]" % chain)
        scan_out = ports.get("scan_out[%d]" % chain)
        if scan_in is None or (block, "scan_in[%d]" % inner) not in forward(scan_in.net):
            missing.append("scan_in[%d]" % chain)
        if scan_out is None or backward(scan_out.net) != (block, "scan_out[%d]" % inner):
            missing.append("scan_out[%d]" % chain)
    report.check("scan.slices", not missing,
                 "64 slice chains joined to block ports; missing: %s" % (" ".join(missing[:5]) or "none"))


def check_scan_enable(report, design):
    """Every SE pin hangs on scan_en through buffers alone."""
    instance_pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                instance_pins.setdefault(instance, {})[pin] = net
    start = None
    for name, pin in design.pins.items():
        if plain(name) == "scan_en":
            start = pin.net
    reached = {}
    pending = [(start, 0)]
    visited = set()
    while pending:
        net, parity = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                continue
            master = design.components[instance].master
            if SCAN_FLOP.match(master) and pin == "SE":
                reached[instance] = parity
            elif BUFFER.match(master) and pin == "A":
                pending.append((instance_pins[instance].get("Y"), parity ^ bool(INVERTER.match(master))))
    inverted = [plain(name) for name, parity in reached.items() if parity]
    all_scan = scan_flops(design)
    report.check("scan.enable", len(reached) == len(all_scan) and not inverted,
                 "%d of %d SE pins on the scan_en tree, %d nets in the tree, %d inverted"
                 % (len(reached), len(all_scan), len(visited), len(inverted)))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def slice_pin_offsets(masters):
    """x of each slice pin from the slice's west edge, from its LEF."""
    master = masters.get("plog_slice")
    if master is None:
        return None
    offsets = {}
    for pin, shapes in master.pins.items():
        if shapes:
            layer, box = shapes[0]
            offsets[pin] = (box[0] + box[2]) / 2
    return offsets


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", action="append", default=[],
                        help="settings file, default flow/LEVEL/settings.tcl; later files override earlier ones")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--expect-failure", metavar="CHECK",
                        help="pass only if this check fails and every check ran")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings or ["flow/%s/settings.tcl" % arguments.level]:
        settings.update(read_settings(path))
    targets = TARGETS[arguments.level]
    masters, _ = platform_masters(arguments.lef)
    design = read_def(arguments.def_file)
    report = Report()

    check_settings(report, settings, targets)
    die = check_outline(report, design, masters, targets)
    check_macros(report, design, masters, settings, die, arguments.level)
    check_pins(report, design, die, arguments.level,
               slice_pin_offsets(masters) if arguments.level == "plog" else None)
    check_layers(report, design, targets)
    check_scan(report, design, targets, arguments.level)

    if arguments.expect_failure:
        good = report.failed == [arguments.expect_failure]
        print("%s: expected failure of %s, failed: %s"
              % ("PASS" if good else "FAIL", arguments.expect_failure, " ".join(report.failed) or "none"))
        print("%d passed, %d failed" % (1 if good else 0, 0 if good else 1))
        return 0 if good else 1

    print("%d passed, %d failed" % (report.passed, len(report.failed)))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
