#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chain_record.py: scan chain record of both routed levels
# -----------------------------------------------------------------------------

import argparse
import hashlib
import sys
import textwrap

from check_floorplan import Report
from layout_files import plain, read_def
from scan_chains import ChainError, scan_flops, trace_chains

SLICES = 4
SLICE_CHAINS = 16
TOP_CHAINS = 8
ALL_CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS


def chain_place(chain):
    """Slice instance and slice chain of a block chain, or None and the chain
    at the top (interface specification, section 2.1)."""
    if chain < TOP_CHAINS:
        return None, chain
    return (chain - TOP_CHAINS) // SLICE_CHAINS, (chain - TOP_CHAINS) % SLICE_CHAINS


# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

def level_chains(report, level, design, wanted):
    try:
        chains = trace_chains(design, wanted)
    except ChainError as error:
        report.check("%s.trace" % level, False, str(error))
        return None
    lengths = [len(chains[chain][0]) for chain in sorted(chains)]
    good = sorted(chains) == list(range(wanted)) and all(lengths)
    report.check("%s.trace" % level, good,
                 "%d of %d chains traced from scan_in to scan_out, %d to %d flops"
                 % (sum(1 for length in lengths if length), wanted, min(lengths, default=0), max(lengths, default=0)))
    return chains if good else None


def block_chains(report, top, slice_chains, top_chains):
    """Each block chain's length, traced from the block's ports through the
    slices, and checked against the numbering of the specification."""
    try:
        block = trace_chains(top, blocks={"plog_slice": slice_chains})
    except ChainError as error:
        report.check("block.trace", False, str(error))
        return None
    misplaced = []
    for chain in range(ALL_CHAINS):
        slice_index, inner = chain_place(chain)
        if slice_index is None:
            wanted = [plain(flop) for flop in top_chains[inner][0]]
        else:
            wanted = ["u_slice%d/%s" % (slice_index, plain(flop)) for flop in slice_chains[inner][0]]
        if chain not in block or [plain(flop) for flop in block[chain][0]] != wanted:
            misplaced.append(chain)
    report.check("block.trace", sorted(block) == list(range(ALL_CHAINS)) and not misplaced,
                 "%d of %d chains traced through the slices, %d not as numbered%s"
                 % (len(block), ALL_CHAINS, len(misplaced),
                    " (" + " ".join(map(str, misplaced[:8])) + ")" if misplaced else ""))
    return None if misplaced else block


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def commit_text(commit):
    if commit.endswith("-dirty"):
        return "commit %s with changes not yet committed" % commit[:-len("-dirty")]
    return "commit %s" % commit


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=80, break_on_hyphens=False) + "\n"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_record(path, arguments, block, slice_design, top_design, slice_chains, top_chains):
    slice_lengths = [len(flops) for flops, _ in slice_chains.values()]
    top_lengths = [len(flops) for flops, _ in top_chains.values()]
    block_lengths = [len(block[chain][0]) for chain in range(ALL_CHAINS)]
    ratio = max(top_lengths) / max(slice_lengths)

    text = [".. " + "-" * 76, ".. chain_record.rst: scan chain record, written by make chain-record",
            ".. " + "-" * 76, ""]
    text += ["=" * 17, "Scan chain record", "=" * 17, ""]
    text.append(paragraph(
        "This record is written by ``make chain-record`` (``scripts/chain_record.py``) and is not edited "
        "by hand. Its lengths are traced in the routed DEFs of both levels, built from %s. The inputs "
        "are listed in this table." % commit_text(arguments.commit)))
    text.append(table(["Input", "File", "SHA-256, first 12"],
                      [("Top layout", "``%s``" % arguments.top_def, file_digest(arguments.top_def)),
                       ("Slice layout", "``%s``" % arguments.slice_def, file_digest(arguments.slice_def))]))
    text.append("")

    text += ["1 Lengths", "=========", ""]
    text.append(paragraph(
        "Each chain is traced from its ``scan_in`` port through buffers and inverters to the scan input "
        "of each flop in turn, and through the slice's own chain where it enters a slice, until it "
        "reaches its ``scan_out`` port. A chain of a slice instance runs through exactly one chain of "
        "the slice's layout and through no flop of the top, as the Logger interface specification, "
        "section 2.1, numbers them. The lengths are summarized in this table."))
    slice_flops = len(scan_flops(slice_design))
    top_flops = len(scan_flops(top_design))
    rows = [("Top", TOP_CHAINS, "{:,}".format(min(top_lengths)), "{:,}".format(max(top_lengths)),
             "{:,} of {:,}".format(sum(top_lengths), top_flops)),
            ("Slice", SLICE_CHAINS, "{:,}".format(min(slice_lengths)), "{:,}".format(max(slice_lengths)),
             "{:,} of {:,}".format(sum(slice_lengths), slice_flops)),
            ("Block", ALL_CHAINS, "{:,}".format(min(block_lengths)), "{:,}".format(max(block_lengths)),
             "{:,}".format(sum(block_lengths)))]
    text.append(table(["Level", "Chains", "Shortest", "Longest", "Scan flops on chains"], rows))
    text.append("")
    text.append(paragraph(
        "The longest top chain is {:.3f} of the longest slice chain ({:,} / {:,} flops), and a shift "
        "of all {} chains together takes {:,} cycles.".format(
            ratio, max(top_lengths), max(slice_lengths), ALL_CHAINS, max(block_lengths))))

    text += ["2 Chains", "========", ""]
    text.append(paragraph("The block's chains are listed in this table, with the chain of the slice's "
                          "layout that each slice chain runs through."))
    rows = []
    for chain in range(ALL_CHAINS):
        slice_index, inner = chain_place(chain)
        rows.append((chain, "``scan_in[%d]``" % chain, "``scan_out[%d]``" % chain,
                     "top" if slice_index is None else "u_slice%d" % slice_index,
                     "--" if slice_index is None else inner, "{:,}".format(block_lengths[chain])))
    text.append(table(["Chain", "Input", "Output", "Level", "Slice chain", "Flops"], rows))
    text.append("")

    text += ["3 Not checked", "=============", ""]
    text.append(paragraph(
        "The lengths are traced in the layouts' connectivity only. The shift through every chain is "
        "simulated by the scan shift check of the project's own checks, not by this record."))

    with open(path, "w") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")


# -----------------------------------------------------------------------------
# Command
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths of both routed levels and their record.")
    parser.add_argument("--slice", dest="slice_def", required=True, help="routed DEF of plog_slice")
    parser.add_argument("--top", dest="top_def", help="routed DEF of plog")
    parser.add_argument("--commit")
    parser.add_argument("--out")
    parser.add_argument("--expect-failure", metavar="CHECK",
                        help="pass only if this check fails and every other check passes")
    arguments = parser.parse_args()

    report = Report()
    designs = {}
    for level, path in (("plog_slice", arguments.slice_def), ("plog", arguments.top_def)):
        if not path:
            continue
        try:
            designs[level] = read_def(path)
        except OSError as error:
            report.check("%s.trace" % level, False, str(error))

    slice_chains = top_chains = block = None
    if "plog_slice" in designs:
        slice_chains = level_chains(report, "plog_slice", designs["plog_slice"], SLICE_CHAINS)
    if "plog" in designs:
        top_chains = level_chains(report, "plog", designs["plog"], TOP_CHAINS)
    if slice_chains and top_chains:
        block = block_chains(report, designs["plog"], slice_chains, top_chains)

    if arguments.expect_failure:
        good = report.failed == [arguments.expect_failure]
        print("%s: expected failure of %s, failed: %s"
              % ("PASS" if good else "FAIL", arguments.expect_failure, " ".join(report.failed) or "none"))
        print("%d passed, %d failed" % (1 if good else 0, 0 if good else 1))
        return 0 if good else 1

    if arguments.out and not report.failed:
        if block is None or not arguments.commit:
            report.check("record", False, "a record needs both DEFs and --commit")
        else:
            write_record(arguments.out, arguments, block, designs["plog_slice"], designs["plog"],
                         slice_chains, top_chains)
            print("record written: %s" % arguments.out)
    print("%d passed, %d failed" % (report.passed, len(report.failed)))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
