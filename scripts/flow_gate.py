#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flow_gate.py: fail a flow stage on faults that pending does not list
# -----------------------------------------------------------------------------
"""Read a stage's gate figures and constraint checks and compare them with
signoff/pending. Exit 1 on any fault that is not listed, and on any file or
line that cannot be read."""

import argparse
import re
import sys
from pathlib import Path

CHECK_LINE = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.?$")
GATE_LINE = re.compile(r"^(\w+) (-?[0-9.eE+-]+)$")
LAYOUT_COUNTS = {
    "route_overflow": "gcell edges over capacity after global route",
    "router_violations": "router violations after detailed route",
    "antenna_violations": "antenna violations",
}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    """Signal nets of a DEF that join two pins or more and have no wiring.
    A DEF without a NETS section, or a net that does not end, fails."""
    count = 0
    names = []
    in_nets = False
    seen_section = False
    entry = []
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if not in_nets:
                if text.startswith("NETS "):
                    in_nets = True
                    seen_section = True
                continue
            if text.startswith("END NETS"):
                if entry:
                    sys.exit(f"flow gate: unended net in {def_path}")
                break
            entry.append(text)
            if not text.endswith(";"):
                continue
            net = " ".join(entry)
            entry = []
            if "+ USE POWER" in net or "+ USE GROUND" in net:
                continue
            pins = len(re.findall(r"\( \S+ \S+ \)", net.split(" + ")[0]))
            wired = any(word in net for word in ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD"))
            if pins >= 2 and not wired:
                count += 1
                if len(names) < 5:
                    names.append(net.split()[1])
    if not seen_section:
        sys.exit(f"flow gate: no NETS section in {def_path}")
    return count, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--def", dest="def_file", help="routed DEF whose unrouted signal nets are counted")
    args = parser.parse_args()

    reports = Path(args.reports)
    gate_file = reports / f"{args.stage}.gate"
    checks_file = reports / f"{args.stage}.checks"
    listed = pending_keys(args.pending) if Path(args.pending).exists() else set()
    faults = []

    # Timing figures
    figures = {}
    for line in gate_file.read_text().splitlines():
        match = GATE_LINE.match(line.strip())
        if not match:
            sys.exit(f"flow gate: unparsed line in {gate_file}: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    if "setup_slack_ps" not in figures:
        sys.exit(f"flow gate: no setup_slack_ps in {gate_file}")
    if figures["setup_slack_ps"] < 0:
        faults.append(("setup_slack", f"worst setup slack {figures['setup_slack_ps']:.1f} ps"))

    # Figures that the stages after placement add
    if figures.get("hold_slack_ps", 0.0) < 0:
        faults.append(("hold_slack", f"worst hold slack {figures['hold_slack_ps']:.1f} ps"))
    if args.def_file:
        count, names = unrouted_nets(args.def_file)
        print(f"flow gate: {count} unrouted signal nets in {args.def_file}")
        if count:
            faults.append(("unrouted_nets", f"{count} signal nets with pins and no wire, such as {', '.join(names)}"))
    for key, text in LAYOUT_COUNTS.items():
        if figures.get(key, 0) > 0:
            faults.append((key, f"{figures[key]:.0f} {text}"))

    # Constraint checks: unconstrained endpoints, missing delays, unmatched names
    for line in checks_file.read_text().splitlines():
        match = CHECK_LINE.match(line.strip())
        if match:
            kind = re.sub(r"[^a-z]+", "_", match.group(2).lower()).strip("_")
            faults.append((kind, f"{match.group(1)} {match.group(2)}"))
        elif line.startswith("Warning:") or line.startswith("Error:"):
            faults.append(("check", line.strip()))

    failed = 0
    for kind, text in faults:
        key = f"flow_{args.level}_{args.stage}_{kind}"
        state = "pending" if key in listed else "FAIL"
        failed += state == "FAIL"
        print(f"{state:8s} {key:50s} {text}")
    print(f"flow gate {args.level} {args.stage}: {len(faults) - failed} listed, {failed} unlisted")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
