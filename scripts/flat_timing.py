#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py   flat setup and hold across slice and banks
# ------------------------------------------------------------------
"""Usage:
  flat_timing.py --bank-netlist V --slice-netlist V
                 --bank-spef CORNER=SPEF ... --slice-spef CORNER=SPEF ...
  flat_timing.py --bank-netlist V --bank-alone [--no-parasitics]
  options: [--mode MODE ...] [--corner CORNER ...] [--threads N] [--out DIR]

Times the slice with the bank netlist linked under u_bank0 to u_bank3,
in sta, one session for every mode and corner, and fails on negative
setup or hold slack, on a register that its clock does not reach on
the edge it launches on, and on an unconstrained endpoint; each of the
last two is printed by its cause. --bank-alone times the bank netlist
by itself against its own constraints. Every corner needs both SPEFs
unless --no-parasitics is given, which is only good for a trial, as is
a choice of --mode or --corner.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TCL = os.path.join(ROOT, "scripts", "flat_timing.tcl")

MODES = ("func", "shift")
CORNERS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
BANKS = [f"u_bank{index}" for index in range(4)]

# The bank's own Liberty abstract is left out, so that the bank
# instances link to its netlist.
ABSTRACT = re.compile(r"/dir_bank_[a-z]+\.lib$")

RESULT = re.compile(r"^(SETUP|HOLD) (-?\d+\.\d+|-?inf|nan) (-?\d+\.\d+)$", re.I)
INSTANCE = re.compile(r"^INSTANCE (\S+) (\d+)$")
UNANNOTATED = re.compile(r"^UNANNOTATED (\d+)$")
UNCONSTRAINED = re.compile(r"There (?:is|are) (\d+) unconstrained endpoints?\.")
REGISTERS = re.compile(r"^REGISTERS (\d+)$")
CLASS = re.compile(r"^(UNCLOCKED|UNCONSTRAINED) (\d+) (\S+) (.+)$")
DERATE = re.compile(r"^DERATE (set_timing_derate .*\[get_lib_cells (\S+)\])$")
MOVED = re.compile(r"^MOVED (\S+) (\d+) (\d+)$")


class CannotRun(Exception):
    pass


def libraries():
    """Liberty files of each corner: the kit's cells and both SRAMs."""
    lists = {corner: [] for corner in CORNERS}
    for level in ("dir_bank", "dir_slice"):
        config = os.path.join(ROOT, "flow", level, "config.mk")
        command = ["make", "-s", "-C", FLOW_HOME, f"DESIGN_CONFIG={config}"]
        command += [f"print-{name}" for name in CORNERS.values()]
        output = subprocess.run(command, capture_output=True, text=True).stdout
        for line in output.splitlines():
            name, _, value = line.partition(":")
            for corner, variable in CORNERS.items():
                if name.strip() == variable:
                    lists[corner] += [path for path in value.split()
                                      if not ABSTRACT.search(path) and path not in lists[corner]]
    for corner, files in lists.items():
        missing = [path for path in files if not os.path.isfile(path)]
        if not files or missing:
            raise CannotRun(f"{corner} Liberty is missing: {missing[:2] or 'no files listed'}")
    return lists


def by_corner(entries, what):
    found = {}
    for entry in entries or []:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise CannotRun(f"--{what} takes CORNER=FILE with CORNER one of {', '.join(CORNERS)}: {entry!r}")
        found[corner] = os.path.abspath(path)
    return found


def run(environment, log, threads):
    session = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(threads), TCL],
                             capture_output=True, text=True, env=dict(os.environ, **environment), cwd=ROOT)
    text = session.stdout + session.stderr
    with open(log, "w") as stream:
        stream.write(text)
    if session.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CannotRun(f"sta failed, see {log}")
    results = {}
    cells = {}
    unannotated = None
    unconstrained = 0
    registers = None
    classes = []
    derates = []
    moved = []
    for line in text.splitlines():
        if found := RESULT.match(line):
            worst = float(found[2])
            if worst != worst or abs(worst) == float("inf"):
                raise CannotRun(f"no {found[1].lower()} path is timed, see {log}")
            results[found[1]] = (worst, float(found[3]))
        elif found := INSTANCE.match(line):
            cells[found[1]] = int(found[2])
        elif found := UNANNOTATED.match(line):
            unannotated = int(found[1])
        elif found := UNCONSTRAINED.search(line):
            unconstrained = int(found[1])
        elif found := REGISTERS.match(line):
            registers = int(found[1])
        elif found := CLASS.match(line):
            classes.append((found[1], int(found[2]), found[3], found[4]))
        elif found := DERATE.match(line):
            derates.append(found[2])
        elif found := MOVED.match(line):
            moved.append((found[1], int(found[2]), int(found[3])))
    if set(results) != {"SETUP", "HOLD"} or unannotated is None or not registers:
        raise CannotRun(f"no slack, annotation or register lines in {log}")
    listed = sum(count for kind, count, _, _ in classes if kind == "UNCONSTRAINED")
    if listed != unconstrained:
        raise CannotRun(f"{unconstrained} unconstrained endpoints, of which {listed} are classified, see {log}")
    if environment["FLAT_INSTANCE_SDC"] and not derates:
        raise CannotRun(f"no lib cell derate read from {environment['FLAT_INSTANCE_SDC']}, see {log}")
    return results, cells, unannotated, unconstrained, classes, derates, moved


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--bank-spef", action="append")
    parser.add_argument("--slice-spef", action="append")
    parser.add_argument("--bank-alone", action="store_true")
    parser.add_argument("--no-parasitics", action="store_true")
    parser.add_argument("--mode", action="append", choices=MODES)
    parser.add_argument("--corner", action="append", choices=list(CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flat_timing"))
    arguments = parser.parse_args()
    modes = [mode for mode in MODES if mode in (arguments.mode or MODES)]
    corners = [corner for corner in CORNERS if corner in (arguments.corner or CORNERS)]

    top = "dir_bank" if arguments.bank_alone else "dir_slice"
    print(f"---- flat timing {top} " + "-" * (48 - len(top)))
    misses = []
    notes = []
    worst = {"SETUP": None, "HOLD": None}
    try:
        netlists = [arguments.bank_netlist] if arguments.bank_alone else [arguments.bank_netlist, arguments.slice_netlist]
        if None in netlists:
            raise CannotRun("--slice-netlist is needed unless --bank-alone is given")
        for path in netlists:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        bank_spefs = by_corner(arguments.bank_spef, "bank-spef")
        slice_spefs = by_corner(arguments.slice_spef, "slice-spef")
        for path in [*bank_spefs.values(), *slice_spefs.values()]:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        libs = libraries()
        os.makedirs(arguments.out, exist_ok=True)
        if arguments.no_parasitics:
            print("without parasitics: a trial of the script, not a timing result")
        if len(modes) < len(MODES) or len(corners) < len(CORNERS):
            print(f"modes {', '.join(modes)} and corners {', '.join(corners)} only: a trial, not a sign-off result")

        print(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>10s} {'hold TNS':>11s}"
              f" {'unannotated':>11s} {'unconstrained':>13s} {'unclocked':>9s}   (ps)")
        for corner, files in libs.items():
            if corner not in corners:
                continue
            if arguments.no_parasitics:
                top_spef, instance_spefs = "", []
            elif arguments.bank_alone:
                if corner not in bank_spefs:
                    raise CannotRun(f"no bank SPEF for the {corner} corner")
                top_spef, instance_spefs = bank_spefs[corner], []
            else:
                if corner not in bank_spefs or corner not in slice_spefs:
                    raise CannotRun(f"the {corner} corner lacks the slice or the bank SPEF")
                top_spef = slice_spefs[corner]
                instance_spefs = [word for bank in BANKS for word in (bank, bank_spefs[corner])]
            for mode in modes:
                sdc = os.path.join(ROOT, "flow", "constraints", f"{top}.{mode}.sdc")
                bank_sdc = "" if arguments.bank_alone else os.path.join(ROOT, "flow", "constraints", f"dir_bank.{mode}.sdc")
                environment = {
                    "FLAT_LIBS": " ".join(files),
                    "FLAT_NETLISTS": " ".join(os.path.abspath(path) for path in netlists),
                    "FLAT_TOP": top,
                    "FLAT_SDC": sdc,
                    "FLAT_INSTANCE_SDC": bank_sdc,
                    "FLAT_SPEF": top_spef,
                    "FLAT_INSTANCE_SPEFS": " ".join(instance_spefs),
                    "FLAT_INSTANCES": "" if arguments.bank_alone else " ".join(BANKS),
                }
                log = os.path.join(arguments.out, f"{top}.{mode}.{corner}.log")
                results, cells, unannotated, unconstrained, classes, derates, moved = run(environment, log, arguments.threads)
                unclocked = sum(count for kind, count, _, _ in classes if kind == "UNCLOCKED")
                setup, hold = results["SETUP"], results["HOLD"]
                print(f"{mode:6s} {corner:6s} {setup[0]:10.1f} {setup[1]:11.1f} {hold[0]:10.1f} {hold[1]:11.1f}"
                      f" {unannotated:11d} {unconstrained:13d} {unclocked:9d}")
                label = f"{mode} {corner}"
                if derates:
                    notes.append(f"{label}: derates of {os.path.basename(bank_sdc)} on {', '.join(sorted(set(derates)))}")
                for source, gate_pins, other_pins in moved:
                    notes.append(f"{label}: case analysis of {source} kept off {gate_pins} clock gate pins"
                                 f" and set on its {other_pins} other loads")
                if empty := [bank for bank in environment["FLAT_INSTANCES"].split() if not cells.get(bank)]:
                    raise CannotRun(f"{', '.join(empty)} hold no cells, so the bank netlist is not linked under them")
                for word, (slack, total) in results.items():
                    worst[word] = slack if worst[word] is None else min(worst[word], slack)
                    if slack < 0:
                        misses.append(f"{label}: {word.lower()} WNS {slack:.1f} ps, TNS {total:.1f} ps")
                if unannotated and not arguments.no_parasitics:
                    misses.append(f"{label}: {unannotated} drivers carry no parasitics")
                for kind, count, example, cause in classes:
                    plural = "s" if count > 1 else ""
                    what = f"register{plural} unclocked" if kind == "UNCLOCKED" else f"unconstrained endpoint{plural}"
                    misses.append(f"{label}: {count} {what}, {cause} (such as {example})")
    except CannotRun as error:
        misses.append(str(error))

    figures = ", ".join(f"{word.lower()} WNS {value:.1f} ps" for word, value in worst.items() if value is not None)
    figures = (figures or "nothing measured") + (" without parasitics" if arguments.no_parasitics else "")
    if len(modes) < len(MODES) or len(corners) < len(CORNERS):
        figures += f", {' and '.join(modes)} at {' and '.join(corners)} only"
    for note in notes:
        print(f"  {note}")
    if misses:
        for miss in misses:
            print(f"  {miss}")
        print(f"FAIL flat timing {top}: {figures}")
        sys.exit(1)
    print(f"PASS flat timing {top}: {figures}")


main()
