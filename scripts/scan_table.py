#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_table.py: chain lengths and inversions as a testbench package
# -----------------------------------------------------------------------------

import argparse
import sys

from layout_files import read_def
from scan_chains import ChainError, trace_chains


def main():
    parser = argparse.ArgumentParser(description="Write the traced scan chains of a DEF as a SystemVerilog package.")
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("output", help="package file to write")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="hardened block and its DEF; chains through it are traced inside it")
    parser.add_argument("--chains", type=int, required=True, help="chains expected at the ports of this DEF")
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        master, _, path = entry.partition("=")
        if not path:
            print("ERROR: --block wants MASTER=DEF, got %s" % entry)
            return 1
        try:
            blocks[master] = trace_chains(read_def(path))
        except ChainError as error:
            print("ERROR: %s: %s" % (path, error))
            return 1

    try:
        chains = trace_chains(read_def(arguments.def_file), blocks=blocks or None)
    except ChainError as error:
        print("ERROR: %s: %s" % (arguments.def_file, error))
        return 1

    expected = list(range(arguments.chains))
    if sorted(chains) != expected:
        print("ERROR: %s traces chains %s, expected 0 to %d"
              % (arguments.def_file, sorted(chains) or "none", arguments.chains - 1))
        return 1
    empty = [chain for chain in expected if not chains[chain][0]]
    if empty:
        print("ERROR: chains without flops: %s" % " ".join(str(chain) for chain in empty))
        return 1

    lengths = [len(chains[chain][0]) for chain in expected]
    inverted = [chains[chain][1] % 2 for chain in expected]
    with open(arguments.output, "w") as out:
        out.write("// Traced from %s\n" % arguments.def_file)
        out.write("package scan_chain_table;\n")
        out.write("  localparam int CHAINS = %d;\n" % arguments.chains)
        out.write("  localparam int LONGEST = %d;\n" % max(lengths))
        out.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
        out.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join("1'b%d" % value for value in inverted))
        out.write("endpackage\n")
    print("%d chains, %d to %d flops, %d inverting: %s"
          % (arguments.chains, min(lengths), max(lengths), sum(inverted), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
