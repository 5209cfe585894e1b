#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slvt.py: SLVT share of a level's standard cells
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from layout_files import read_def

LIMIT = 0.32
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))

DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def netlist_masters(path):
    """Master of every instance of a flat netlist. Any line that is not a
    module header, declaration, assignment or instance is an error."""
    masters = []
    state = "outside"
    resume = state
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "comment":
                if "*/" in text:
                    state = resume
                continue
            if text.startswith("/*"):
                if "*/" not in text:
                    resume = state
                    state = "comment"
                elif not text.endswith("*/"):
                    raise ParseError("%s:%d: text after a comment: %s" % (path, number, text[:60]))
                continue
            if not text or text.startswith("//"):
                continue
            if state in ("header", "instance", "assign"):
                if text.endswith(";"):
                    state = "body"
                continue
            if text.startswith("endmodule"):
                state = "outside"
                continue
            if state == "outside":
                if not text.startswith("module "):
                    raise ParseError("%s:%d: outside a module: %s" % (path, number, text[:60]))
                state = "body" if text.endswith(";") else "header"
                continue
            if DECLARATION.match(text):
                if not text.endswith(";"):
                    raise ParseError("%s:%d: declaration over several lines: %s" % (path, number, text[:60]))
                continue
            if text.startswith("assign "):
                state = "body" if text.endswith(";") else "assign"
                continue
            match = INSTANCE.match(text)
            if not match:
                raise ParseError("%s:%d: unparsed line: %s" % (path, number, text[:60]))
            masters.append(match.group(1))
            state = "body" if text.endswith(";") else "instance"
    if state != "outside":
        raise ParseError("%s: ends inside a module" % path)
    return masters


def def_masters(path):
    design = read_def(path)
    declared = design.declared.get("COMPONENTS")
    if declared is None:
        raise ParseError("%s: no COMPONENTS section" % path)
    if declared != len(design.components):
        raise ParseError("%s: %d components declared, %d read" % (path, declared, len(design.components)))
    return [component.master for component in design.components.values()]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level.")
    parser.add_argument("input", help="netlist (.v) or DEF of the level")
    parser.add_argument("--block", action="append", default=["plog_slice"],
                        help="hardened block master, counted at its own level")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the input was read and the share is over the limit")
    arguments = parser.parse_args()

    try:
        if arguments.input.endswith(".def"):
            masters = def_masters(arguments.input)
        else:
            masters = netlist_masters(arguments.input)
    except (OSError, ParseError) as error:
        print("FAIL slvt: %s" % error)
        print("0 passed, 1 failed")
        return 1

    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    physical = macros = blocks = 0
    unknown = set()
    for master in masters:
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        elif MACRO.match(master):
            macros += 1
        elif master in arguments.block:
            blocks += 1
        else:
            unknown.add(master)

    # Taps, fillers and decaps have no function and stay out of both counts,
    # which gives the higher share
    total = sum(counts.values())
    print("%-8s %8s" % ("flavour", "cells"))
    for flavour, name in FLAVOURS:
        print("%-8s %8d" % (name, counts[flavour]))
    print("%-8s %8d" % ("total", total))
    print("left out: %d physical cells, %d SRAM macros, %d hardened blocks" % (physical, macros, blocks))

    if unknown:
        good = False
        detail = "masters that are neither kit cells, macros nor blocks: %s" % " ".join(sorted(unknown)[:5])
    elif total == 0:
        good = False
        detail = "no standard cell in %s" % arguments.input
    else:
        share = counts["SL"] / total
        good = share <= LIMIT
        detail = "%.1f%% of %d cells (at most %.0f%%)" % (100 * share, total, 100 * LIMIT)
    print("%s slvt: %s" % ("PASS" if good else "FAIL", detail))

    if arguments.expect_failure:
        good = not good and not unknown and total > 0
        print("%s: expected the share over the limit" % ("PASS" if good else "FAIL"))
    print("%d passed, %d failed" % (1 if good else 0, 0 if good else 1))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
