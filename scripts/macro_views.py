#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_views.py: macro timing views without power, for sign-off
# -----------------------------------------------------------------------------
# Sign-off adds the requirements' estimated power of each macro to what its
# Liberty view states. The kit's views state internal and leakage power of
# their own, so this writes a run-time copy of each view with its power
# groups and attributes taken out and its timing left as it is. The copies
# live in the build folder only.

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
VIEW_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
MACROS = ["fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"]

POWER_GROUP = re.compile(r"\b(internal_power|leakage_power)\s*\(")
POWER_ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:[^;]*;\s*$", re.M)


def strip_groups(text):
    kept = []
    position = 0
    removed = 0
    for match in POWER_GROUP.finditer(text):
        if match.start() < position:
            continue
        opening = text.index("{", match.end())
        depth = 1
        cursor = opening + 1
        while depth:
            if cursor >= len(text):
                sys.exit(f"macro_views: unbalanced group at offset {match.start()}")
            if text[cursor] == "{":
                depth += 1
            elif text[cursor] == "}":
                depth -= 1
            cursor += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        position = cursor
        if text.startswith("\n", position):
            position += 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description="Write the macros' Liberty views without power.")
    parser.add_argument("output_dir")
    parser.add_argument("--views", default=VIEW_DIR)
    arguments = parser.parse_args()

    os.makedirs(arguments.output_dir, exist_ok=True)
    for macro in MACROS:
        source = os.path.join(arguments.views, f"{macro}.lib")
        if not os.path.isfile(source):
            sys.exit(f"macro_views: cannot read {source}")
        with open(source) as handle:
            text = handle.read()

        text, groups = strip_groups(text)
        text, attributes = POWER_ATTRIBUTE.subn("", text)
        if groups == 0:
            sys.exit(f"macro_views: {source} states no internal or leakage power group")
        if POWER_GROUP.search(text) or text.count("{") != text.count("}"):
            sys.exit(f"macro_views: {source} still holds power or lost a brace")

        target = os.path.join(arguments.output_dir, f"{macro}.lib")
        with open(target, "w") as handle:
            handle.write(text)
        print(f"macro_views: {target}: {groups} power groups and {attributes} leakage attributes taken out")


if __name__ == "__main__":
    main()
