#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py: scan chain lengths from a placed DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from layout_files import plain, read_def

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|HB[1-4]|INV|CKINV)")
INVERTER = re.compile(r"^(CK)?INV")
SYNC_FIRST_STAGE = re.compile(r"sync[^.]*\.stage1")
BLOCK_SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
# The top's scan outputs pass an AND gate with test_mode at the port, which
# test mode holds open
OUTPUT_GATE = re.compile(r"^scan_gate_out_\d+$")


class ChainError(Exception):
    pass


def connections_by_instance(design):
    """For each instance, the net on each of its pins."""
    pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
    return pins


def block_pin_net(pins, name):
    for pin, net in pins.items():
        if plain(pin) == name:
            return net
    return None


def next_stage(design, instance_pins, net, end_port, blocks=None):
    """What a chain net reaches through buffers, inverters and the scan
    output gates: a scan flop's SI pin, a hardened block's scan input or the
    chain's scan output, with the inverters passed."""
    targets = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in design.nets.get(current, []):
            if instance == "PIN":
                if plain(pin) == end_port:
                    targets.append((None, inversions))
                continue
            master = design.components[instance].master
            block_input = BLOCK_SCAN_IN.match(plain(pin))
            if SCAN_FLOP.match(master) and pin == "SI":
                targets.append((instance, inversions))
            elif blocks and master in blocks and block_input:
                targets.append(((instance, int(block_input.group(1))), inversions))
            elif (PASS_THROUGH.match(master) or OUTPUT_GATE.match(plain(instance))) and pin == "A":
                output = instance_pins[instance].get("Y")
                if output is not None:
                    pending.append((output, inversions + bool(INVERTER.match(master))))
    return targets


def trace_chains(design, chain_count=None, blocks=None):
    """Each chain of this level as a list of scan flops and its count of
    inversions, keyed by chain number. Chains from chain_count on belong to
    hardened blocks and are left out. With blocks, which maps a block's
    master to its own traced chains, a chain that enters a block goes on
    from the block's scan output, and the block's flops are listed as
    INSTANCE/FLOP."""
    instance_pins = connections_by_instance(design)

    chains = {}
    for port, pin in design.pins.items():
        match = re.match(r"^scan_in\[(\d+)\]$", plain(port))
        if not match:
            continue
        chain = int(match.group(1))
        if chain_count is not None and chain >= chain_count:
            continue
        end_port = "scan_out[%d]" % chain
        flops = []
        inversions = 0
        net = pin.net
        while True:
            targets = next_stage(design, instance_pins, net, end_port, blocks)
            if len(targets) != 1:
                raise ChainError("chain %d reaches %d scan inputs from net %s after %d flops"
                                 % (chain, len(targets), net, len(flops)))
            flop, passed = targets[0]
            inversions += passed
            if flop is None:
                break
            if isinstance(flop, tuple):
                instance, inner = flop
                inner_chains = blocks[design.components[instance].master]
                if inner not in inner_chains:
                    raise ChainError("chain %d enters %s at scan_in[%d], which the block does not trace"
                                     % (chain, plain(instance), inner))
                inner_flops, inner_inversions = inner_chains[inner]
                flops.extend("%s/%s" % (plain(instance), plain(name)) for name in inner_flops)
                inversions += inner_inversions
                net = block_pin_net(instance_pins[instance], "scan_out[%d]" % inner)
                if net is None:
                    raise ChainError("chain %d: scan_out[%d] of %s is not connected" % (chain, inner, plain(instance)))
                continue
            if flop in flops:
                raise ChainError("chain %d loops at %s" % (chain, plain(flop)))
            flops.append(flop)
            inversions += 1
            net = instance_pins[flop].get("QN")
            if net is None:
                raise ChainError("chain %d: output of %s is not connected" % (chain, plain(flop)))
        chains[chain] = (flops, inversions)
    return chains


def scan_flops(design):
    return [name for name, component in design.components.items() if SCAN_FLOP.match(component.master)]


def main():
    parser = argparse.ArgumentParser(description="Report scan chain lengths of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, help="chains of this level; later ones run through blocks")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    try:
        chains = trace_chains(design, arguments.chains)
    except ChainError as error:
        print("ERROR: %s" % error)
        return 1
    if not chains:
        print("ERROR: no scan_in port in %s" % arguments.def_file)
        return 1

    print("%-6s %7s %10s  %s" % ("chain", "flops", "inverting", "last flop"))
    for chain in sorted(chains):
        flops, inversions = chains[chain]
        last = plain(flops[-1]) if flops else "-"
        print("%-6d %7d %10s  %s" % (chain, len(flops), "yes" if inversions % 2 else "no", last))
    lengths = [len(chains[chain][0]) for chain in chains if chains[chain][0]]
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print("flops on chains %d of %d, lengths %d to %d, spread %.2f%%"
              % (sum(lengths), len(scan_flops(design)), min(lengths), max(lengths), 100 * spread))
    return 0


if __name__ == "__main__":
    sys.exit(main())
