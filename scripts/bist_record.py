#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bist_record.py: memory BIST record of the RTL and the netlists
# -----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import textwrap

from check_floorplan import Report
from layout_files import plain

SLICES = 4
BANKS = 4
WAYS = 4
TABLE_FILES = 2
MACROS = 66
FAIL_BITS = 96
CYCLE_LIMIT = 20000

STATUS_IDLE = 0x1
STATUS_BUSY = 0x2
STATUS_DONE = 0x4
STATUS_PASS = 0x8

READS = ["STATUS0", "STATUS", "ERROR", "BIST_CYCLES", "BIST_FAIL0", "BIST_FAIL1", "BIST_FAIL2"]
READ_LINE = re.compile(r"^BIST READ (\w+) (\S+)\s*$")
BENCH_CYCLES = re.compile(r"^FIGURE mbist_cycles (\d+)\s*$")
INSTANCE = re.compile(r"^\s*(fakeram7_64x256|fakeregfile_128x64|fakeregfile_64x64|plog_slice)\s+(\\\S+|\w+)\s", re.M)

Macro = collections.namedtuple("Macro", "number path kind")
Run = collections.namedtuple("Run", "name plusargs faults")


# -----------------------------------------------------------------------------
# Macros and runs
# -----------------------------------------------------------------------------

def macro_table():
    """Every macro by its number (interface specification, section 6)."""
    macros = []
    for slice_index in range(SLICES):
        base = 16 * slice_index
        prefix = "u_slice%d." % slice_index
        for bank in range(BANKS):
            bank_path = prefix + "u_log_buffer.g_bank[%d]." % bank
            macros.append(Macro(base + 2 * bank, bank_path + "u_data_lo.u_macro", "fakeram7_64x256"))
            macros.append(Macro(base + 2 * bank + 1, bank_path + "u_data_hi.u_macro", "fakeram7_64x256"))
            macros.append(Macro(base + 8 + bank, bank_path + "u_header.g_128x64.u_macro", "fakeregfile_128x64"))
        for way in range(WAYS):
            macros.append(Macro(base + 12 + way, prefix + "u_coalescer.g_way[%d].u_way_file.g_64x64.u_macro" % way,
                                "fakeregfile_64x64"))
    for index in range(TABLE_FILES):
        macros.append(Macro(64 + index, "u_txn_table.g_file[%d].u_file.g_64x64.u_macro" % index, "fakeregfile_64x64"))
    return sorted(macros)


def bench_plusargs(design_path):
    with open(design_path) as handle:
        return json.load(handle)["bench"]["plusargs"]


def fault_lists(design_path):
    """The macro paths of each fault run of the block bench, in its order."""
    lists = []
    for line in bench_plusargs(design_path):
        words = line.split()
        if "+test=bist_fault" not in words:
            continue
        for word in words:
            if word.startswith("+macro_fault="):
                lists.append([path for path in word.split("=", 1)[1].split(",") if path])
    return lists


def own_runs(design_path):
    runs = [Run("clean", "", [])]
    for number, paths in enumerate(fault_lists(design_path), 1):
        runs.append(Run("fault%d" % number, "+macro_fault=" + ",".join(paths), paths))
    return runs


def bench_runs(design_path):
    runs = []
    number = 0
    for line in bench_plusargs(design_path):
        words = line.split()
        if "+test=bist" in words:
            runs.append(Run("clean", line, []))
        elif "+test=bist_fault" in words:
            number += 1
            runs.append(Run("fault%d" % number, line, []))
    return runs


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

def netlist_instances(path):
    """Macro and slice instances of a netlist, by plain name."""
    with open(path) as handle:
        text = handle.read()
    return {plain(name): kind for kind, name in INSTANCE.findall(text)}


def check_netlists(report, macros, slice_path, top_path):
    slice_wanted = {macro.path.split(".", 1)[1]: macro.kind for macro in macros if macro.path.startswith("u_slice0.")}
    top_wanted = {macro.path: macro.kind for macro in macros if not macro.path.startswith("u_slice")}
    top_wanted.update({"u_slice%d" % index: "plog_slice" for index in range(SLICES)})
    for level, path, wanted in (("plog_slice", slice_path, slice_wanted), ("plog", top_path, top_wanted)):
        try:
            found = netlist_instances(path)
        except OSError as error:
            report.check("%s.macros" % level, False, str(error))
            continue
        missing = sorted(name for name in wanted if found.get(name) != wanted[name])
        extra = sorted(name for name in found if name not in wanted)
        report.check("%s.macros" % level, not missing and not extra,
                     "%d of %d instances found in %s%s%s" % (
                         len(wanted) - len(missing), len(wanted), path,
                         ", missing or of another type: " + " ".join(missing[:4]) if missing else "",
                         ", not numbered: " + " ".join(extra[:4]) if extra else ""))


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# -----------------------------------------------------------------------------
# Logs
# -----------------------------------------------------------------------------

def read_status(log_path):
    """Exit code and seconds of a run, as the make target wrote them."""
    status_path = log_path[:-len(".log")] + ".status"
    try:
        with open(status_path) as handle:
            words = handle.read().split()
        return int(words[0]), int(words[1])
    except (OSError, ValueError, IndexError):
        return None, None


def read_log(report, check, log_path, end_line, failure_mark):
    """The lines of a run's log, or None where the run did not end well."""
    code, seconds = read_status(log_path)
    try:
        with open(log_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report.check(check, False, str(error))
        return None, None
    failures = [line.strip() for line in lines if failure_mark in line]
    if code is None:
        problem = "no exit code beside %s" % log_path
    elif code == 124:
        problem = "%s timed out after %d s" % (log_path, seconds)
    elif code != 0:
        problem = "%s: the simulator exited with %d" % (log_path, code)
    elif not any(line.startswith(end_line) for line in lines):
        problem = "%s has no line %s" % (log_path, end_line)
    else:
        report.check(check, True, "%s, %d s" % (log_path, seconds))
        return lines, seconds
    report.check(check, False, problem + (", " + failures[0] if failures else ""))
    return None, None


def read_own_run(report, level, run, folder, reference_cycles):
    """Register values of one run of the own bench, checked, or None."""
    name = "%s.%s" % (level, run.name)
    lines, seconds = read_log(report, name + ".ran", os.path.join(folder, run.name + ".log"),
                              "BIST RUN END", "BIST RUN FAIL")
    if lines is None:
        return None

    texts = {}
    for line in lines:
        match = READ_LINE.match(line)
        if match:
            texts[match.group(1)] = match.group(2)
    missing = [read for read in READS if read not in texts]
    bad = ["%s=%s" % (read, texts[read]) for read in READS
           if read in texts and not re.fullmatch(r"[0-9a-fA-F]{8}", texts[read])]
    report.check(name + ".reads", not bad and not missing,
                 "%d of %d registers read%s%s" % (
                     len(READS) - len(missing) - len(bad), len(READS),
                     ", not parsed: " + " ".join(bad) if bad else "",
                     ", missing: " + " ".join(missing) if missing else ""))
    if bad or missing:
        return None
    values = {read: int(texts[read], 16) for read in READS}

    expected = 0
    for number in run.faults:
        expected |= 1 << number
    fails = values["BIST_FAIL0"] | values["BIST_FAIL1"] << 32 | values["BIST_FAIL2"] << 64
    wanted_status = STATUS_IDLE | STATUS_DONE | (STATUS_PASS if expected == 0 else 0)
    report.check(name + ".status",
                 values["STATUS0"] & (STATUS_IDLE | STATUS_BUSY) == STATUS_IDLE
                 and values["STATUS"] & 0xF == wanted_status and values["ERROR"] == 0,
                 "STATUS %08x before, %08x after (%08x wanted), ERROR %08x"
                 % (values["STATUS0"], values["STATUS"], wanted_status, values["ERROR"]))
    cycles = values["BIST_CYCLES"]
    good = 0 < cycles <= CYCLE_LIMIT and cycles == (reference_cycles or cycles)
    report.check(name + ".cycles", good, "BIST_CYCLES %d, at most %d%s"
                 % (cycles, CYCLE_LIMIT, ", as the RTL's clean run" if reference_cycles else ""))
    unexpected = [number for number in range(FAIL_BITS) if fails >> number & 1 and not expected >> number & 1]
    absent = [number for number in range(MACROS) if expected >> number & 1 and not fails >> number & 1]
    report.check(name + ".fail_bits", not unexpected and not absent,
                 "fail bits %017x, %d set%s%s" % (
                     fails, bin(fails).count("1"),
                     ", not faulty: " + " ".join(map(str, unexpected)) if unexpected else "",
                     ", faulty but clear: " + " ".join(map(str, absent)) if absent else ""))
    return {"fails": fails, "cycles": cycles, "status": values["STATUS"], "seconds": seconds}


def read_bench_run(report, run, folder, reference_cycles):
    name = "bench.%s" % run.name
    lines, seconds = read_log(report, name + ".ran", os.path.join(folder, run.name + ".log"),
                              "BENCH PASS", "MISMATCH")
    if lines is None:
        return None
    figures = [int(match.group(1)) for match in map(BENCH_CYCLES.match, lines) if match]
    cycles = figures[-1] if figures else None
    report.check(name + ".cycles", cycles == reference_cycles,
                 "mbist_cycles %s, %s in the own bench's RTL run" % (cycles, reference_cycles))
    return {"cycles": cycles, "seconds": seconds} if cycles == reference_cycles else None


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bit_text(result, number):
    if result is None:
        return "--"
    return str(result["fails"] >> number & 1)


def fail_words(fails):
    return "%01x_%08x_%08x" % (fails >> 64, fails >> 32 & 0xFFFFFFFF, fails & 0xFFFFFFFF)


def commit_text(commit):
    if commit.endswith("-dirty"):
        return "commit %s with changes not yet committed" % commit[:-len("-dirty")]
    return "commit %s" % commit


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=80, break_on_hyphens=False) + "\n"


def heading(title, rule):
    return [title, rule * len(title), ""]


def write_record(path, arguments, macros, runs, results, bench):
    gate_names = [run.name for run in runs if results["gate"].get(run.name)]
    skipped = [run.name for run in runs if run.name not in gate_names]
    clean = results["rtl"]["clean"]
    fault_run_of = {number: run.name for run in runs for number in run.faults}

    text = [".. " + "-" * 76, ".. bist_record.rst: BIST record, written by make bist-record", ".. " + "-" * 76, ""]
    text += ["=" * 18, "Memory BIST record", "=" * 18, ""]
    text.append(paragraph(
        "This record is written by ``make bist-record`` (``scripts/bist_record.py``) and is not edited by "
        "hand. Its routed netlists were built from %s. The inputs are listed in this table."
        % commit_text(arguments.commit)))
    inputs = []
    if gate_names:
        inputs.append(("Top netlist", arguments.top_netlist))
        inputs.append(("Slice netlist", arguments.slice_netlist))
    inputs.append(("Design description", arguments.design))
    text.append(table(["Input", "File", "SHA-256, first 12"],
                      [(name, "``%s``" % file_name, file_digest(file_name)) for name, file_name in inputs]))
    text.append("")

    text += heading("1 Runs", "=")
    text.append(paragraph(
        "Each run resets the block, writes ``BIST_CTRL.START`` over APB, polls ``STATUS`` until "
        "``BIST_DONE`` is set and then reads ``BIST_CYCLES`` and ``BIST_FAIL0`` to ``BIST_FAIL2`` "
        "(Logger integration notes, section 4). The RTL and the netlists are run by the same testbench, "
        "``tb/gate/bist_top_tb.sv``. The netlist runs read the top's routed netlist with the slice's at "
        "each of the four slice instances, the kit's cell models and the project's macro models, with "
        "no delays."))
    text.append(paragraph(
        "A fault run makes bit 0 of each listed macro stuck at 1 through the macro models' "
        "``+macro_fault`` plusarg. The fault lists are those of the block's testbench and name every "
        "macro once. In a netlist the slice's instances are flattened into escaped names, such as "
        "``u_slice0.\\u_log_buffer.g_bank[0].u_data_lo.u_macro``. The models drop the escapes before "
        "they compare, so the RTL paths name the same macros in both."))
    text.append(paragraph(
        "The runs and the registers read after them are listed in this table. The fail bits are given "
        "as ``BIST_FAIL2_BIST_FAIL1_BIST_FAIL0`` and the time as the wall-clock seconds of the "
        "simulation."))
    rows = []
    for run in runs:
        for level, label in (("rtl", "RTL"), ("gate", "Netlists")):
            result = results[level].get(run.name)
            if result is None:
                rows.append((run.name, label, fault_text(run.faults), "not run", "--", "--", "--"))
            else:
                rows.append((run.name, label, fault_text(run.faults), "{:,}".format(result["cycles"]),
                             "%08x" % result["status"], fail_words(result["fails"]), result["seconds"]))
    text.append(table(["Run", "Level", "Faulty macros", "BIST_CYCLES", "STATUS", "Fail bits", "Seconds"], rows))
    text.append("")
    summary = ("Every run reads ``STATUS.IDLE`` as 1 before the start and ``ERROR`` as 0 after the run. "
               "``BIST_CYCLES`` is {:,} core cycles in every run, within the limit of {:,}."
               .format(clean["cycles"], CYCLE_LIMIT))
    if skipped:
        summary += " The runs %s were not made on the netlists." % ", ".join(skipped)
    text.append(paragraph(summary))

    text += heading("2 Macros", "=")
    text.append(paragraph(
        "Each macro's fail bit is listed in this table for the fault-free run and for the fault run that "
        "names it. At each level the bit is set in that fault run and clear in the fault-free run, and "
        "no bit of a macro outside a run's fault list is set."))
    rows = []
    for macro in macros:
        fault_name = fault_run_of[macro.number]
        rows.append((macro.number, "``%s``" % macro.path, macro.kind,
                     bit_text(clean, macro.number), bit_text(results["gate"].get("clean"), macro.number),
                     fault_name, bit_text(results["rtl"].get(fault_name), macro.number),
                     bit_text(results["gate"].get(fault_name), macro.number)))
    text.append(table(["Macro", "Instance", "Type", "Clean RTL", "Clean netlists", "Fault run",
                       "Fault RTL", "Fault netlists"], rows))
    text.append("")

    text += heading("3 Testbench runs", "=")
    text.append(paragraph(
        "The block's testbench ran its BIST run and its fault runs on the RTL. Each of these runs "
        "compares the fail bits with its faulty macros itself. They are listed in this table."))
    rows = []
    for run in bench_runs(arguments.design):
        words = [word for word in run.plusargs.split() if not word.startswith("+macro_fault")]
        rows.append((run.name, " ".join(words), "BENCH PASS", "{:,}".format(bench[run.name]["cycles"]),
                     bench[run.name]["seconds"]))
    text.append(table(["Run", "Plusargs", "Result", "mbist_cycles", "Seconds"], rows))
    text.append("")

    text += heading("4 Not checked", "=")
    unchecked = ("The runs have no delays, so they show the function of the netlists and not their timing "
                 "in mode mbist. The macro models stand in for the macros. Each fault holds bit 0 of every "
                 "written word at 1, which ascending and descending March elements find alike, so the order "
                 "of the elements is not seen.")
    if skipped:
        unchecked += " The netlists did not take the runs %s." % ", ".join(skipped)
    text.append(paragraph(unchecked))

    with open(path, "w") as handle:
        handle.write("\n".join(text).rstrip("\n") + "\n")


def macro_role(number):
    if number >= 64:
        return "table file %d" % (number - 64)
    offset = number % 16
    if offset < 8:
        return "data bits 511:256" if offset % 2 else "data bits 255:0"
    return "header files" if offset < 12 else "coalescer ways"


def fault_text(numbers):
    if not numbers:
        return "none"
    roles = []
    for number in sorted(numbers):
        if macro_role(number) not in roles:
            roles.append(macro_role(number))
    return "%d: %s" % (len(numbers), ", ".join(roles))


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def list_runs(arguments):
    runs = bench_runs(arguments.design) if arguments.bench else own_runs(arguments.design)
    for run in runs:
        print(("%s %s" % (run.name, run.plusargs)).rstrip())
    return 0


def write(arguments):
    report = Report()
    macros = macro_table()
    numbers = {macro.path: macro.number for macro in macros}

    runs = []
    for run in own_runs(arguments.design):
        unknown = [path for path in run.faults if path not in numbers]
        if unknown:
            report.check("design.faults", False, "%s names no numbered macro: %s" % (run.name, " ".join(unknown)))
        runs.append(run._replace(faults=[numbers[path] for path in run.faults if path in numbers]))
    covered = sorted(number for run in runs for number in run.faults)
    report.check("design.faults", covered == list(range(MACROS)),
                 "%d fault runs name %d macros, each of the %d once wanted" % (len(runs) - 1, len(covered), MACROS))

    gate_runs = arguments.gate_runs.split()
    if gate_runs:
        check_netlists(report, macros, arguments.slice_netlist, arguments.top_netlist)
        report.check("gate.runs", "clean" in gate_runs and set(gate_runs) <= {run.name for run in runs},
                     "netlist runs %s, the fault-free run among them" % " ".join(gate_runs))

    results = {"rtl": {}, "gate": {}}
    reference = None
    for level, names in (("rtl", [run.name for run in runs]), ("gate", gate_runs)):
        for run in runs:
            if run.name not in names:
                continue
            result = read_own_run(report, level, run, os.path.join(arguments.logs, level), reference)
            results[level][run.name] = result
            if result and reference is None:
                reference = result["cycles"]

    bench = {}
    if arguments.bench:
        for run in bench_runs(arguments.design):
            bench[run.name] = read_bench_run(report, run, os.path.join(arguments.logs, "bench"), reference)

    if arguments.expect_failure:
        good = report.failed == [arguments.expect_failure]
        print("%s: expected failure of %s, failed: %s"
              % ("PASS" if good else "FAIL", arguments.expect_failure, " ".join(report.failed) or "none"))
        print("%d passed, %d failed" % (1 if good else 0, 0 if good else 1))
        return 0 if good else 1

    if not report.failed and arguments.out:
        if not arguments.bench or not arguments.commit:
            report.check("record", False, "a record needs the testbench runs and --commit")
        else:
            write_record(arguments.out, arguments, macros, runs, results, bench)
            print("record written: %s" % arguments.out)
    print("%d passed, %d failed" % (report.passed, len(report.failed)))
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="BIST runs of the logger and their record.")
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="list the runs, one a line: NAME PLUSARGS")
    runs.add_argument("design")
    runs.add_argument("--bench", action="store_true", help="the block testbench's BIST runs")

    record = commands.add_parser("write", help="check the runs' logs and write the record")
    record.add_argument("design")
    record.add_argument("--logs", required=True, help="folder with rtl/, gate/ and bench/ logs")
    record.add_argument("--gate-runs", default="", help="runs made on the netlists")
    record.add_argument("--bench", action="store_true", help="check the block testbench's runs too")
    record.add_argument("--slice-netlist")
    record.add_argument("--top-netlist")
    record.add_argument("--commit")
    record.add_argument("--out")
    record.add_argument("--expect-failure", metavar="CHECK",
                        help="pass only if this check fails and every other check passes")
    arguments = parser.parse_args()

    if arguments.command == "runs":
        return list_runs(arguments)
    if arguments.gate_runs.split() and not (arguments.slice_netlist and arguments.top_netlist):
        parser.error("netlist runs need --slice-netlist and --top-netlist")
    return write(arguments)


if __name__ == "__main__":
    sys.exit(main())
