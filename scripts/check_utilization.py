#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_utilization.py: cell and macro utilization of a level's core
# -----------------------------------------------------------------------------

import argparse
import sys

from check_floorplan import FILLER, core_box
from layout_files import platform_masters, read_def

# The slice's core is sized for this share of cells and macros
START_UTILIZATION = {"plog_slice": 0.62}
START_TOLERANCE = 0.01
STAGES = ["floorplan", "place", "cts", "route", "finish", "eco"]


def main():
    parser = argparse.ArgumentParser(description="Utilization of a level's core from its DEF and LEFs.")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=["plog_slice", "plog"])
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--expect-failure", action="store_true",
                        help="pass only if the DEF was read and the starting figure is missed")
    arguments = parser.parse_args()

    try:
        masters, _ = platform_masters(arguments.lef)
        design = read_def(arguments.def_file)
    except OSError as error:
        print("FAIL utilization: %s" % error)
        print("0 passed, 1 failed")
        return 1

    problems = []
    declared = design.declared.get("COMPONENTS")
    if declared is None or declared != len(design.components):
        problems.append("%s components declared, %d read" % (declared, len(design.components)))
    if not design.rows:
        problems.append("no rows")
    missing = sorted({component.master for component in design.components.values()
                      if component.master not in masters})
    if missing:
        problems.append("no LEF for %s" % " ".join(missing[:5]))
    if problems:
        print("FAIL utilization: %s: %s" % (arguments.def_file, "; ".join(problems)))
        print("0 passed, 1 failed")
        return 1

    # Areas in square microns
    cells = physical = macros = blocks = 0.0
    counts = {"cells": 0, "physical": 0, "macros": 0, "blocks": 0}
    for component in design.components.values():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK") and master.name.startswith("fake"):
            macros += area
            counts["macros"] += 1
        elif master.kind.startswith("BLOCK"):
            blocks += area
            counts["blocks"] += 1
        elif FILLER.match(master.name):
            physical += area
            counts["physical"] += 1
        else:
            cells += area
            counts["cells"] += 1
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - blocks
    if cells == 0 or free_area <= 0:
        print("FAIL utilization: %.0f um2 of cells in a free core of %.0f um2" % (cells, free_area))
        print("0 passed, 1 failed")
        return 1

    print("%-28s %10s %8s" % ("", "um2", "count"))
    print("%-28s %10.0f" % ("core", core_area))
    if blocks:
        print("%-28s %10.0f %8d" % ("hardened blocks", blocks, counts["blocks"]))
        print("%-28s %10.0f" % ("core less blocks", free_area))
    print("%-28s %10.0f %8d" % ("standard cells", cells, counts["cells"]))
    print("%-28s %10.0f %8d" % ("taps, fillers, decaps", physical, counts["physical"]))
    print("%-28s %10.0f %8d" % ("SRAM macros", macros, counts["macros"]))
    print("cells alone            %6.1f%%" % (100 * cells / free_area))
    print("cells and macros       %6.1f%%" % (100 * (cells + macros) / free_area))
    print("with taps and fillers  %6.1f%%" % (100 * (cells + physical + macros) / free_area))

    start = START_UTILIZATION.get(arguments.level)
    utilization = (cells + macros) / free_area
    if start is not None and arguments.stage == "floorplan":
        good = abs(utilization - start) <= START_TOLERANCE
        print("%s utilization.start: cells and macros %.1f%% at the floorplan, planned %.0f%% within %.0f point"
              % ("PASS" if good else "FAIL", 100 * utilization, 100 * start, 100 * START_TOLERANCE))
    else:
        good = True
        print("PASS utilization.read: %s at %s has no limit" % (arguments.level, arguments.stage))

    if arguments.expect_failure:
        good = not good
        print("%s: expected the starting figure to be missed" % ("PASS" if good else "FAIL"))
    print("%d passed, %d failed" % (1 if good else 0, 0 if good else 1))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
