#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_cells.py: ASAP7 cell models for every threshold flavour
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
MODEL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
FLOP_OUTPUT = re.compile(r"\bbuf\s*\(\s*(QN?)\s*,")

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models once for each flavour.")
    parser.add_argument("output")
    parser.add_argument("--models", default=MODEL_DIR)
    arguments = parser.parse_args()

    # The kit ships RVT models only. The LVT and SLVT cells have the same
    # functions, so each model is written again under their names.
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        path = os.path.join(arguments.models, name)
        with open(path) as handle:
            text = handle.read()
        found = 0
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(block_name, match.group(0))
            else:
                modules.setdefault(block_name, match.group(0))
            found += 1
        if not found:
            print("ERROR: no module in %s" % path)
            return 1

    # Flop outputs get 10 ps, so that in a run without specify blocks no
    # simulator can let a flop behind a clock gate or clock buffer take the
    # new value of its neighbour on the same edge.
    for name, text in modules.items():
        if "altos_dff" in text:
            text, count = FLOP_OUTPUT.subn(r"buf #(0.01) (\1,", text)
            if not count:
                print("ERROR: no output buffer in flop model %s" % name)
                return 1
            modules[name] = text

    cells = 0
    with open(arguments.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        out.write("`celldefine\n")
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                print("ERROR: unexpected model name %s" % name)
                return 1
            stem = name[:-len("R")]
            for flavour in FLAVOURS:
                out.write(re.sub(r"\b%sR\b" % re.escape(stem), stem + flavour, text, count=1) + "\n\n")
                cells += 1
        out.write("`endcelldefine\n")
    print("%d cell models in %d flavours, %d primitives: %s"
          % (len(modules), len(FLAVOURS), len(primitives), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
