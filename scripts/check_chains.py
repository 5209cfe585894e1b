#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_chains.py: scan chain counts and lengths at both levels
# -----------------------------------------------------------------------------

import argparse
import sys

from check_floorplan import Report
from layout_files import plain, read_def
from scan_chains import ChainError, trace_chains

CHAINS = {"plog_slice": 16, "plog": 8}
SPREAD = 0.05


def print_chains(level, chains):
    print("%s chains" % level)
    print("  %-6s %7s %10s  %s" % ("chain", "flops", "inverting", "last flop"))
    for chain in sorted(chains):
        flops, inversions = chains[chain]
        last = plain(flops[-1]) if flops else "-"
        print("  %-6d %7d %10s  %s" % (chain, len(flops), "yes" if inversions % 2 else "no", last))


def check_level(report, level, design):
    """Chains of the level's own flops, or None when they cannot be traced."""
    wanted = CHAINS[level]
    try:
        chains = trace_chains(design, wanted)
    except ChainError as error:
        report.check("%s.count" % level, False, str(error))
        return None
    print_chains(level, chains)
    lengths = [len(chains[chain][0]) for chain in sorted(chains)]
    good = sorted(chains) == list(range(wanted)) and all(lengths)
    report.check("%s.count" % level, good,
                 "%d chains with flops traced from scan_in to scan_out, %d wanted"
                 % (sum(1 for length in lengths if length), wanted))
    if not good:
        return None
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.check("%s.spread" % level, spread <= SPREAD,
                 "%d to %d flops, spread %.2f%% (at most %.0f%%)"
                 % (min(lengths), max(lengths), 100 * spread, 100 * SPREAD))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths of the slice and the top from their DEFs.")
    parser.add_argument("--slice", dest="slice_def", help="placed or routed DEF of plog_slice")
    parser.add_argument("--top", dest="top_def", help="placed or routed DEF of plog")
    parser.add_argument("--expect-failure", metavar="CHECK",
                        help="pass only if this check fails and every other check passes")
    arguments = parser.parse_args()
    if not arguments.slice_def and not arguments.top_def:
        parser.error("give --slice, --top or both")

    report = Report()
    designs = {}
    for level, path in (("plog_slice", arguments.slice_def), ("plog", arguments.top_def)):
        if not path:
            continue
        try:
            designs[level] = read_def(path)
        except OSError as error:
            report.check("%s.read" % level, False, str(error))

    chains = {level: check_level(report, level, design) for level, design in designs.items()}

    # The tester shifts all chains of the block together, so the longest one
    # sets the shift length, and the top's chains are compared with the slice's
    if chains.get("plog_slice") and chains.get("plog"):
        slice_longest = max(len(flops) for flops, _ in chains["plog_slice"].values())
        top_longest = max(len(flops) for flops, _ in chains["plog"].values())
        try:
            block = trace_chains(designs["plog"], blocks={"plog_slice": chains["plog_slice"]})
        except ChainError as error:
            report.check("block.chains", False, str(error))
        else:
            wanted = CHAINS["plog"] + 4 * CHAINS["plog_slice"]
            lengths = [len(flops) for flops, _ in block.values()]
            report.check("block.chains", sorted(block) == list(range(wanted)) and all(lengths),
                         "%d chains traced through the slices from the block ports, %d wanted, longest %d flops"
                         % (len(block), wanted, max(lengths, default=0)))
        print("ratio of the top's chain length to the slice's: %d / %d = %.3f"
              % (top_longest, slice_longest, top_longest / slice_longest))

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
