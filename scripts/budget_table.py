#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# budget_table.py: slice port budgets against flat timing
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
GROUPS = ("st", "rl", "wb", "lg", "ak", "trk", "cfg", "sts", "bist", "rst_n", "scan")

BUDGET = re.compile(r"^(input|output)_budget\s+(-?\d+)\s+(-?\d+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]")
ROW = re.compile(r"^(u_slice\d)\s+(\S+)\s+(in|out)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")


class TableError(Exception):
    pass


def group_of(port):
    if port.startswith("rst_n"):
        return "rst_n"
    return port.split("_")[0]


def read_budgets(sdc):
    budgets = {}
    for line in sdc.read_text().splitlines():
        match = BUDGET.match(line.strip())
        if not match:
            continue
        direction = "in" if match.group(1) == "input" else "out"
        groups = {group_of(port) for port in match.group(4).split()}
        if len(groups) != 1:
            raise TableError("budget line names several groups: %s" % line.strip())
        key = (groups.pop(), direction)
        if key in budgets:
            raise TableError("two budgets for %s %s" % key)
        budgets[key] = (int(match.group(2)), int(match.group(3)))
    if not budgets:
        raise TableError("no budget read from %s" % sdc)
    return budgets


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError("unparsed figure %r in %s" % (text, where))


def read_report(path):
    if not path.is_file():
        raise TableError("missing flat timing report %s" % path)
    rows = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("slice "):
            continue
        if re.match(r"^(worst_|setup_tns)", line):
            continue
        match = ROW.match(line)
        if not match:
            raise TableError("unparsed line in %s: %s" % (path, line))
        slice_name, group, direction = match.group(1), match.group(2), match.group(3)
        rows[(slice_name, group.rstrip("_*"), direction)] = tuple(
            number(match.group(index), path) for index in range(4, 8))
    if not rows:
        raise TableError("no rows in %s" % path)
    return rows


def signed(value):
    return "--" if value is None else "%+.1f" % value


def plain(value):
    return "--" if value is None else "%.1f" % value


def worst(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def misses(mode, slow, fast):
    found = []
    for (slice_name, group, direction), figures in sorted(slow.items()):
        if figures[0] is not None and figures[0] < 0:
            found.append("%s %s %s_* %s setup %.1f ps at SS" % (mode, slice_name, group, direction, figures[0]))
    for (slice_name, group, direction), figures in sorted(fast.items()):
        if figures[1] is not None and figures[1] < 0:
            found.append("%s %s %s_* %s hold %.1f ps at FF" % (mode, slice_name, group, direction, figures[1]))
    return found


def mode_table(mode, budgets, slow, fast):
    header = ["Group", "Dir", "Late", "Early", "Use SS", "Use FF"] + \
             ["Slice %s" % name[-1] for name in SLICES] + ["Binds"]
    lines = []
    for group in GROUPS:
        for direction in ("in", "out"):
            if (group, direction) not in budgets:
                continue
            late, early = budgets[(group, direction)]
            cells = []
            setups = []
            holds = []
            for slice_name in SLICES:
                key = (slice_name, group, direction)
                if key not in slow or key not in fast:
                    raise TableError("%s %s %s missing from the %s reports" % (slice_name, group, direction, mode))
                setup = slow[key][0]
                hold = fast[key][1]
                setups.append(setup)
                holds.append(hold)
                cells.append("%s / %s" % (signed(setup), signed(hold)))
            use_late = worst([slow[(s, group, direction)][2] for s in SLICES], max)
            use_early = worst([fast[(s, group, direction)][3] for s in SLICES], min)
            binding = []
            if any(value is not None for value in setups):
                binding.append("setup %d" % min((v, i) for i, v in enumerate(setups) if v is not None)[1])
            if any(value is not None for value in holds):
                binding.append("hold %d" % min((v, i) for i, v in enumerate(holds) if v is not None)[1])
            lines.append(["``%s``" % (group if group == "rst_n" else group + "_*"), direction,
                          str(late), str(early), plain(use_late), plain(use_early)]
                         + cells + [", ".join(binding) or "no path"])
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in lines]
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets against flat timing, as a table.")
    parser.add_argument("--sdc", required=True, type=Path, help="the slice's interface constraints")
    parser.add_argument("--flat", required=True, type=Path, help="folder of the flat timing reports")
    parser.add_argument("--commit", required=True, help="commit that the layouts were built from")
    parser.add_argument("--out", type=Path, help="table to write; without it the slacks are only judged")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the reports were read and a crossing misses")
    args = parser.parse_args()

    try:
        budgets = read_budgets(args.sdc)
        text = [
            ".. " + "-" * 76,
            ".. port_budgets.rst: slice budgets and flat slack, written by make budget-table",
            ".. " + "-" * 76,
            "",
            "This table is written by ``make budget-table`` (``scripts/budget_table.py``)",
            "from the slice's interface constraints and the flat timing reports of",
            "``make flat-timing``, on layouts built from commit %s. It is not edited by" % args.commit,
            "hand. Late and Early are the slice's budgets in ps. Use SS and Use FF are the",
            "worst uses of the four placements, counted from the slice's mean clock",
            "arrival (Logger specification, section 10.5). Each slice column gives the",
            "worst flat setup slack at SS and hold slack at FF of the paths that cross",
            "its boundary in that group, and Binds names the slice with the least slack.",
        ]
        found = []
        for mode in MODES:
            slow = read_report(args.flat / ("%s_slow.rpt" % mode))
            fast = read_report(args.flat / ("%s_fast.rpt" % mode))
            found += misses(mode, slow, fast)
            title = "Mode %s" % mode
            text += ["", title, "-" * len(title), "",
                     "The budgets and flat slacks in mode ``%s`` are listed in this table." % mode, ""]
            text += mode_table(mode, budgets, slow, fast)
        if args.out:
            args.out.write_text("\n".join(text) + "\n")
    except (TableError, OSError) as error:
        print("FAIL budget-table: %s" % error)
        return 1
    for line in found:
        print("FAIL crossing: %s" % line)
    if args.expect_failure:
        print("%s budget-table: %d crossing misses on a bad input" % ("PASS" if found else "FAIL", len(found)))
        return 0 if found else 1
    if found:
        return 1
    print("PASS crossing: every path across a slice boundary meets setup at SS and hold at FF in %s"
          % ", ".join(MODES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
