#!/usr/bin/env python3
# ------------------------------------------------------------------
# flow_stage.py   run a flow stage when its inputs' content changed
# ------------------------------------------------------------------
"""Usage: flow_stage.py LEVEL STAGE [--variant NAME] [--extra FILE ...] [VAR=VALUE ...]

Runs one ORFS stage of a level through its do- targets, but only when the
content of its inputs, its settings or the previous stage changed. The
checkout is laid anew for every session, so file times mean nothing here.
The stage "check" runs scripts/check_placed.tcl in the level's flow
environment, every time, on the database that CHECK_ODB names or else
on the placed one.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "flow"

# ---- stages --------------------------------------------------------

# The abstract's obstructions above the signal layers are dropped once
# it is written.
ABSTRACT_LAYERS = ROOT / "flow" / "scripts" / "abstract_layers.tcl"

# The last repairs on the routed database read the router's own result,
# which the route stage keeps under its own name, and leave 5_route.odb.
ECO_EXTRACT = ROOT / "flow" / "scripts" / "eco_extract.tcl"
ECO_ROUTE = ROOT / "flow" / "scripts" / "eco_route.tcl"
ROUTED_COPY = ("5_route.odb", "5_route_drt.odb")

# A round whose detailed route stops on a pin without an access point
# (DRT-1231) runs again with the nets on the pins that the failed tries
# named routed anew as well (ECO_RETRIES times at most, the pins
# gathered in ECO_NO_ACCESS_LIST), and a last try routes every net
# again from its guides (eco_reroute_all.tcl says why).
ECO_REROUTE = ROOT / "flow" / "scripts" / "eco_reroute_all.tcl"
NO_ACCESS = "DRT-1231"
ECO_RETRIES = 2
ECO_NO_ACCESS_LIST = "5_4_eco_no_access_round{round}.txt"

# The second round repairs the first one's result on its own extracted
# wires (eco_route.tcl says why).
ECO_ROUNDS = (["ECO_ROUND=1", "ECO_SOURCE=5_route_drt.odb", "ECO_SPEF=5_4_eco.spef"],
              ["ECO_ROUND=2", "ECO_SOURCE=5_route.odb", "ECO_SPEF=5_5_eco.spef"])

# The slice's ECO stage has a third round (slice_eco_size.tcl), which
# makes no net: one session chooses masters on the second round's
# extracted wires, a second makes the changes and routes only the
# resized and moved cells' nets. Its detailed route, if
# it stops on a pin without an access point, runs again from the
# database written just before it, with the nets on the pins that the
# log names routed anew as well (SLICE_ECO_RETRIES times at most, the
# pins gathered over the tries), every other net keeping its wire; a
# last try then routes every net again from its guides.
SLICE_ECO_SIZE = ROOT / "flow" / "scripts" / "slice_eco_size.tcl"
SLICE_ECO_ROUND = ["ECO_ROUND=3", "ECO_SOURCE=5_route.odb", "ECO_SPEF=5_6_eco.spef"]
SLICE_NO_ACCESS_LIST = "5_6_eco_no_access.txt"
# Its routed result is extracted once more and each driver of a net over
# the slew limit takes a lower threshold, by a swap that keeps the wires.
SLICE_ECO_LAST = ["ECO_ROUND=3", "ECO_SOURCE=5_route.odb", "ECO_SPEF=5_7_eco.spef"]
SLICE_ECO_RETRIES = 3
NO_ACCESS_PIN = re.compile(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point")

# Each stage names the do- targets it runs, in order, and the result it
# leaves. Placement is split after global placement, which is as far as
# continuous integration takes the bank. The abstract is written once
# for each corner, in a session of its own, because with both corners
# loaded the fast view takes the slow clock-to-output.
STAGES = {
    "synth":        (["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb"),
    "floorplan":    (["do-floorplan"], "2_floorplan.odb"),
    "global_place": (["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"], "3_3_place_gp.odb"),
    "place":        (["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb"),
    "abstract":     ([["do-generate_abstract", "CORNERS=slow"],
                      ["do-generate_abstract", "CORNERS=typical"],
                      ["do-generate_abstract", "CORNERS=fast"],
                      ["run", f"RUN_SCRIPT={ABSTRACT_LAYERS}", "RUN_LOG_NAME_STEM=abstract_layers"]], "{design}_fast.lib"),
    "cts":          (["do-cts"], "4_cts.odb"),
    "grt":          (["do-5_1_grt"], "5_1_grt.odb"),
    "route":        (["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb"),
    "eco":          ([["run", f"RUN_SCRIPT={ECO_EXTRACT}", "RUN_LOG_NAME_STEM=5_4_eco_extract", *ECO_ROUNDS[0]],
                      ["run", f"RUN_SCRIPT={ECO_ROUTE}", "RUN_LOG_NAME_STEM=5_4_eco", *ECO_ROUNDS[0]],
                      ["run", f"RUN_SCRIPT={ECO_EXTRACT}", "RUN_LOG_NAME_STEM=5_5_eco_extract", *ECO_ROUNDS[1]],
                      ["run", f"RUN_SCRIPT={ECO_ROUTE}", "RUN_LOG_NAME_STEM=5_5_eco", *ECO_ROUNDS[1]]], "5_route.odb"),
    "finish":       (["do-finish", "do-gds"], "6_final.gds"),
    "views":        ([["do-generate_abstract", "CORNERS=slow", "ABSTRACT_SOURCE=6_final"],
                      ["do-generate_abstract", "CORNERS=typical", "ABSTRACT_SOURCE=6_final"],
                      ["do-generate_abstract", "CORNERS=fast", "ABSTRACT_SOURCE=6_final"],
                      ["run", f"RUN_SCRIPT={ABSTRACT_LAYERS}", "RUN_LOG_NAME_STEM=abstract_layers",
                       "ABSTRACT_SOURCE=6_final"]], "{design}_fast.lib"),
}

# The bank's sources, as its config.mk lists them.
BANK_SOURCES = ["dir_pkg.sv", "dir_bank*.sv", "clock_gate.sv", "sram_1rw_256x64.sv"]

# The sparse-victim revision is made on the base variant's finished
# database. The bank's ECO stage synthesizes the patched RTL, whose
# netlist is the reference of the script's proof and of sign-off, edits
# the database and routes the changed nets, and then goes through the
# same extraction and repair rounds as the base, both on its own result.
# Its finish and views follow as for the base.
SPARSE_ECO = ROOT / "flow" / "scripts" / "sparse_eco.tcl"
SPARSE_SOURCE = ROOT / "build" / "eco" / "sparse" / "rtl"
SPARSE_ROUNDS = (["ECO_ROUND=1", "ECO_SOURCE=5_route.odb", "ECO_SPEF=5_4_eco.spef"], ECO_ROUNDS[1])


def sparse_sources():
    return sorted(p for pattern in BANK_SOURCES for p in SPARSE_SOURCE.glob(pattern) if p.is_file())


STAGES["sparse_eco"] = ([["do-yosys-canonicalize", "do-yosys",
                          "VERILOG_FILES=" + " ".join(str(p) for p in sparse_sources())],
                         ["run", f"RUN_SCRIPT={SPARSE_ECO}", "RUN_LOG_NAME_STEM=5_3_sparse_eco"],
                         ["run", f"RUN_SCRIPT={ECO_EXTRACT}", "RUN_LOG_NAME_STEM=5_4_eco_extract", *SPARSE_ROUNDS[0]],
                         ["run", f"RUN_SCRIPT={ECO_ROUTE}", "RUN_LOG_NAME_STEM=5_4_eco", *SPARSE_ROUNDS[0]],
                         ["run", f"RUN_SCRIPT={ECO_EXTRACT}", "RUN_LOG_NAME_STEM=5_5_eco_extract", *SPARSE_ROUNDS[1]],
                         ["run", f"RUN_SCRIPT={ECO_ROUTE}", "RUN_LOG_NAME_STEM=5_5_eco", *SPARSE_ROUNDS[1]]],
                        "5_route.odb")

SLICE_ECO_TARGETS = STAGES["eco"][0] + [
    ["run", f"RUN_SCRIPT={ECO_EXTRACT}", "RUN_LOG_NAME_STEM=5_6_eco_extract", *SLICE_ECO_ROUND],
    ["run", f"RUN_SCRIPT={SLICE_ECO_SIZE}", "RUN_LOG_NAME_STEM=5_6_eco_choose", "ECO_SIZE_PHASE=choose",
     *SLICE_ECO_ROUND],
    ["run", f"RUN_SCRIPT={SLICE_ECO_SIZE}", "RUN_LOG_NAME_STEM=5_6_eco", "ECO_SIZE_PHASE=apply", *SLICE_ECO_ROUND],
    ["run", f"RUN_SCRIPT={ECO_EXTRACT}", "RUN_LOG_NAME_STEM=5_7_eco_extract", *SLICE_ECO_LAST],
    ["run", f"RUN_SCRIPT={SLICE_ECO_SIZE}", "RUN_LOG_NAME_STEM=5_7_eco_threshold", "ECO_SIZE_PHASE=threshold",
     *SLICE_ECO_LAST]]

# The slice's revision keeps the base slice's layout, so its ECO stage
# only takes that database over, and its finish merges the ECO bank's
# GDS and times it against the ECO bank's views (BANK_VARIANT).
SLICE_SPARSE_TARGETS = []

# Files that a revision's ECO stage takes from the base variant's
# finished results, under the names that its scripts and the next
# stages read.
REVISION_COPIES = {
    "dir_bank": [("6_final.odb", "5_base_final.odb"), ("6_final.sdc", "5_route.sdc"),
                 ("6_final.spef", "5_base_final.spef")],
    "dir_slice": [("6_final.odb", "5_route.odb"), ("6_final.sdc", "5_route.sdc")],
}
REVISIONS = ("sparse",)

# The GDS merge reads the final DEF with every LEF in the DEF's folder
# besides the flow's own list, so the routed bank's abstract that
# slice_bank_views.tcl copies into the results for the global route and
# the ECO stage (whose databases then hold it) would be read twice
# ("Duplicate MACRO name: dir_bank", run 58). The finish removes it.
FINISH_STRAYS = {"dir_slice": ["dir_bank_views.lef"]}
REVISION_STAGES = ("finish", "views")

ORDER = list(STAGES)

# Both levels have every stage.
LEVEL_STAGES = {"dir_bank": ORDER, "dir_slice": ORDER}

# A stage that needs the result of another than the one before it.
AFTER = {"abstract": "place", "cts": "place"}

# A revision's ECO stage follows the base variant's finish, not a stage
# of its own variant, so its own finish must not make it stale.
AFTER["sparse_eco"] = None

# A trial variant that starts from the base variant's result of an
# earlier stage: its first stage, and the files it takes over.
VARIANT_FROM = {"bal": ("cts", ["3_place.odb", "3_place.sdc"])}

# The bank's abstract is written from its placement, which is as far as
# continuous integration takes it, and its views from the routed bank.

# The bank's models as the slice reads them: its abstract from the placed
# bank through placement, and its views from the routed bank from the
# clock tree on, as the slice's config.mk chooses them too.
MODEL_STAGES = ("abstract", "views")
MODEL_FILES = ["{design}.lef", "{design}_slow.lib", "{design}_typical.lib", "{design}_fast.lib"]


def bank_model(stage):
    return "abstract" if ORDER.index(stage) <= ORDER.index("place") else "views"


def level_inputs(level, stage, settings):
    if level != "dir_slice":
        return []
    results = WORK / "results" / "asap7" / "dir_bank" / settings.get("BANK_VARIANT", "base")
    bank = results / bank_model(stage)
    files = [bank / "dir_bank.lef", bank / "dir_bank_slow.lib", bank / "dir_bank_fast.lib"]
    # The slice's GDS takes in the routed bank's.
    if ORDER.index(stage) >= ORDER.index("finish"):
        files.append(results / "6_final.gds")
    # Only the slice's own views read the bank's typical view.
    if stage == "views":
        files.append(bank / "dir_bank_typical.lib")
    return files


def digest_files(paths, stage):
    hasher = hashlib.sha256()
    for path in sorted(paths):
        if not path.is_file():
            sys.exit(f"flow_stage: input {path} is missing")
        hasher.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
        if path.suffix == ".mk":
            hasher.update(settings_text(path, stage).encode())
        elif path.suffix == ".lef" and ORDER.index(stage) < ORDER.index("grt"):
            hasher.update(footprint(path).encode())
        else:
            hasher.update(path.read_bytes())
    return hasher.hexdigest()


# A macro's obstructions matter to routing alone, so the stages before it
# read the abstract without them.
def footprint(path):
    return re.sub(r"\n  OBS\n.*?\n  END\n", "\n", path.read_text(), flags=re.S)


def files_under(folder, patterns):
    found = []
    for pattern in patterns:
        found.extend(p for p in (ROOT / folder).glob(pattern) if p.is_file())
    return found


# Sections of a level's settings that only the stages from the one named
# on are affected by, with the hook scripts that they name. They stay out
# of the earlier stages' digests, so that work on them does not send a
# level back to synthesis. The routing layers count from the floorplan,
# which records them for placement and routing.
SECTION_FIRST = {"floorplan": "floorplan", "placement": "global_place", "routing": "floorplan",
                 "detailed placement": "place", "clock tree": "cts", "global route": "grt",
                 "detailed route": "route", "eco": "eco", "finish": "finish", "views": "views"}
LATE_STAGES = ["cts", "grt", "route", "eco", "finish", "views"]
SCRIPT = re.compile(r"(?:\$\(FLOW_SCRIPTS\)|\$::env\(FLOW_SCRIPTS\))/([\w.]+\.tcl)")


def settings_text(path, stage):
    kept = []
    first = "synth"
    for line in path.read_text().splitlines(keepends=True):
        if line.startswith("# ---- "):
            first = SECTION_FIRST.get(line[7:].strip(" -\n"), "synth")
        if ORDER.index(first) <= ORDER.index(stage):
            kept.append(line)
    return "".join(kept)


# The hook scripts that the stage's settings name, and those they source.
def level_scripts(config, stage):
    found = []
    pending = SCRIPT.findall(settings_text(config, stage))
    while pending:
        name = pending.pop()
        path = ROOT / "flow" / "scripts" / name
        if path in found:
            continue
        if not path.is_file():
            sys.exit(f"flow_stage: hook script {path} is missing")
        found.append(path)
        pending += SCRIPT.findall(path.read_text())
    return found


def stage_inputs(level, stage):
    config = [ROOT / "flow" / level / "config.mk", ROOT / "flow" / "outline.mk"]
    constraints = files_under("flow/constraints", [f"{level}.flow.sdc"])
    if stage == "synth" and level == "dir_bank":
        return config + constraints + files_under("rtl", BANK_SOURCES)
    if stage == "synth":
        return config + constraints + files_under("rtl", ["*.sv"])
    scripts = level_scripts(config[0], stage)
    if stage in ("abstract", "views"):
        scripts += [ABSTRACT_LAYERS, ROOT / "flow" / "scripts" / "macro_row_line.tcl"]
    if stage == "eco":
        scripts += [ECO_EXTRACT, ECO_ROUTE, ECO_REROUTE]
    if stage == "sparse_eco" and level == "dir_slice":
        return config + constraints
    if stage == "sparse_eco":
        scripts += [ECO_EXTRACT, ECO_ROUTE, ECO_REROUTE, SPARSE_ECO]
        return config + constraints + scripts + sparse_sources()
    return config + constraints + scripts


def slice_eco_retry(command, log, results):
    """The slice's third ECO round failed: run its detailed route again
    while it stops on pins without an access point."""
    pins = []
    for attempt in range(1, SLICE_ECO_RETRIES + 2):
        text = log.read_text(errors="replace") if log and log.is_file() else ""
        found = NO_ACCESS_PIN.findall(text)
        if NO_ACCESS not in text or not found:
            sys.exit(f"flow_stage: dir_slice eco failed in {log.name if log else 'its third round'}")
        if not (results / "5_eco_round3_grt.odb").exists():
            sys.exit(f"flow_stage: dir_slice eco stopped on {NO_ACCESS} before it wrote 5_eco_round3_grt.odb")
        shutil.copy2(log, log.with_name(f"{log.stem}_{NO_ACCESS}_{attempt}.log"))
        pins += [pin for pin in found if pin not in pins]
        (results / SLICE_NO_ACCESS_LIST).write_text("\n".join(pins) + "\n")
        print(f"flow_stage: the third round's route stopped on {NO_ACCESS} at {', '.join(found)};"
              f" again (try {attempt}) with the nets on {len(pins)} pins routed anew", flush=True)
        last = attempt == SLICE_ECO_RETRIES + 1
        if last:
            print("flow_stage: the last try routes every net again from its guides", flush=True)
        if subprocess.run(command + ["ECO_RETRY=1"] + (["ECO_REROUTE_ALL=1"] if last else []),
                          cwd=os.environ["FLOW_HOME"]).returncode == 0:
            return
    sys.exit(f"flow_stage: dir_slice eco still stops on {NO_ACCESS} after {SLICE_ECO_RETRIES + 1} tries")


def eco_retry(command, run, log, results):
    """An ECO round's detailed route stopped on a pin without an access
    point: run the round again with the nets on the named pins routed
    anew, then, as the last try, with every net routed anew."""
    round_number = next(a.split("=", 1)[1] for a in run if a.startswith("ECO_ROUND="))
    listing = ECO_NO_ACCESS_LIST.format(round=round_number)
    pins = []
    for attempt in range(1, ECO_RETRIES + 2):
        text = log.read_text(errors="replace") if log.is_file() else ""
        found = NO_ACCESS_PIN.findall(text)
        if NO_ACCESS not in text or not found:
            sys.exit(f"flow_stage: ECO round {round_number} failed in {log.name}")
        shutil.copy2(log, log.with_name(f"{log.stem}_{NO_ACCESS}_{attempt}.log"))
        pins += [pin for pin in found if pin not in pins]
        (results / listing).write_text("\n".join(pins) + "\n")
        last = attempt == ECO_RETRIES + 1
        again = command + [f"ECO_NO_ACCESS_LIST={listing}"] + (["ECO_REROUTE_ALL=1"] if last else [])
        print(f"flow_stage: ECO round {round_number} stopped on {NO_ACCESS} at {', '.join(found)};"
              f" again (try {attempt}) with the nets on {len(pins)} pins routed anew"
              + (" and every other net as well" if last else ""), flush=True)
        if subprocess.run(again, cwd=os.environ["FLOW_HOME"]).returncode == 0:
            return
    sys.exit(f"flow_stage: ECO round {round_number} still stops on {NO_ACCESS} after {ECO_RETRIES + 1} tries")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level", choices=["dir_bank", "dir_slice"])
    parser.add_argument("stage", choices=ORDER + ["check"])
    parser.add_argument("--variant", default="base")
    parser.add_argument("--extra", nargs="+", default=[], help="further input files")
    parser.add_argument("--dry", action="store_true", help="only say whether the stage would run")
    parser.add_argument("--restamp", metavar="REASON",
                        help="record the present inputs for the stage's existing result without running it")
    parser.add_argument("--resume", nargs=2, metavar=("STEPS", "REASON"),
                        help="take the stage's first STEPS runs as done with the present inputs (an interrupted stage)")
    args, rest = parser.parse_known_args()
    make_args = [arg for arg in rest if arg != "--"]
    if any("=" not in arg for arg in make_args):
        parser.error(f"make arguments must be VAR=VALUE: {make_args}")
    settings = dict(arg.split("=", 1) for arg in make_args)

    base = ["make", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
            f"DESIGN_CONFIG={ROOT / 'flow' / args.level / 'config.mk'}",
            f"WORK_HOME={WORK}", f"FLOW_VARIANT={args.variant}"] + make_args
    # The slice's config.mk picks the bank's model by the make goal, and
    # the goal of the stages that run a script of their own (the ECO) is
    # "run", for which it kept the placed bank's abstract: the slice's
    # first ECO timed the routed top against it and read -4,012 ps setup
    # and -4,414 ps hold (run 40). Each stage names the model that its
    # inputs are digested with.
    if args.level == "dir_slice" and args.stage != "check":
        base.append(f"BANK_MODEL={bank_model(args.stage)}")
    if args.stage == "check":
        command = base + ["run", f"RUN_SCRIPT={ROOT / 'scripts' / 'check_placed.tcl'}",
                          "RUN_LOG_NAME_STEM=check_placed"]
        print("flow_stage:", " ".join(command), flush=True)
        sys.exit(subprocess.run(command, cwd=os.environ["FLOW_HOME"]).returncode)

    results = WORK / "results" / "asap7" / args.level / args.variant
    stamps = WORK / "stamps" / args.level / args.variant
    stamps.mkdir(parents=True, exist_ok=True)

    # ---- input digest ----------------------------------------------

    if args.stage not in LEVEL_STAGES[args.level]:
        parser.error(f"{args.level} has no stage {args.stage}")
    stages = LEVEL_STAGES[args.level]
    index = stages.index(args.stage)
    before = AFTER.get(args.stage, stages[index - 1] if index else None)
    before_variant = args.variant
    if args.stage == "sparse_eco":
        if args.variant not in REVISIONS:
            parser.error(f"sparse_eco runs in a revision's variant: {' '.join(REVISIONS)}")
        before, before_variant = "finish", "base"
        if args.level == "dir_bank" and not sparse_sources():
            sys.exit(f"flow_stage: {SPARSE_SOURCE} holds no patched bank sources; run make eco-source")
    elif args.stage == "finish" and args.variant in REVISIONS:
        before = "sparse_eco"
    elif args.variant in VARIANT_FROM and VARIANT_FROM[args.variant][0] == args.stage:
        before_variant = "base"
    previous = ""
    if before:
        previous_stamp = WORK / "stamps" / args.level / before_variant / f"{before}.sha"
        if not previous_stamp.exists():
            sys.exit(f"flow_stage: {args.level} {before} ({before_variant}) has not been run")
        previous = previous_stamp.read_text().strip()
    inputs = stage_inputs(args.level, args.stage) + level_inputs(args.level, args.stage, settings)
    inputs += [Path(p).resolve() for p in args.extra]
    # The stage's own targets count, so that a changed stage runs again.
    # The thread count changes no result and stays out.
    targets, result = STAGES[args.stage]
    if args.stage == "sparse_eco" and args.level == "dir_slice":
        targets = SLICE_SPARSE_TARGETS
    if args.stage == "eco" and args.level == "dir_slice":
        targets = SLICE_ECO_TARGETS
    # The slice shares no layer with a level above, so its views keep the
    # abstract as written; abstract_layers.tcl would only return, which a
    # script that the flow's run target executes may not do at its top.
    if args.stage == "views" and args.level == "dir_slice":
        targets = [run for run in targets if f"RUN_SCRIPT={ABSTRACT_LAYERS}" not in run]
    settings_text = " ".join(sorted(arg for arg in make_args if not arg.startswith("NUM_CORES=")))
    digest = hashlib.sha256((previous + digest_files(inputs, args.stage) + settings_text + repr(targets)).encode()).hexdigest()

    stamp = stamps / f"{args.stage}.sha"
    result = result.format(design=args.level)
    if stamp.exists() and stamp.read_text().strip() == digest and (results / result).exists():
        print(f"flow_stage: {args.level} {args.stage} ({args.variant}) is up to date")
        return
    if args.dry:
        print(f"flow_stage: {args.level} {args.stage} ({args.variant}) would run")
        return
    # A change that cannot alter the result (a comment, a hook left
    # unset) would otherwise send the level back through hours of runs.
    # The stamp is then written for the result as it stands, and the log
    # beside the stamps keeps the reason.
    if args.restamp:
        if not (results / result).exists():
            sys.exit(f"flow_stage: {args.level} {args.stage} ({args.variant}) has no {result} to restamp")
        stamp.write_text(digest + "\n")
        with open(stamps / "restamped.log", "a") as log:
            log.write(f"{args.stage}\t{digest}\t{args.restamp}\n")
        print(f"flow_stage: {args.level} {args.stage} ({args.variant}) restamped: {args.restamp}")
        return

    # ---- run -------------------------------------------------------

    # Stamps of stages that read this one no longer hold once it runs.
    stale = {args.stage}
    for later in stages[index + 1:]:
        if AFTER.get(later, stages[stages.index(later) - 1]) in stale:
            stale.add(later)
    if args.stage == "sparse_eco":
        stale.update(REVISION_STAGES)
    for name in stale:
        (stamps / f"{name}.sha").unlink(missing_ok=True)

    if args.stage == "eco" and not (results / ROUTED_COPY[1]).exists():
        sys.exit(f"flow_stage: {args.level} has no {ROUTED_COPY[1]}; run its route stage again")
    if args.stage == "sparse_eco":
        source = WORK / "results" / "asap7" / args.level / "base"
        results.mkdir(parents=True, exist_ok=True)
        for name, copy in REVISION_COPIES[args.level]:
            shutil.copy2(source / name, results / copy)
    if args.variant in VARIANT_FROM and VARIANT_FROM[args.variant][0] == args.stage:
        source = WORK / "results" / "asap7" / args.level / "base"
        results.mkdir(parents=True, exist_ok=True)
        for name in VARIANT_FROM[args.variant][1]:
            shutil.copy2(source / name, results / name)
    if args.stage == "finish":
        for name in FINISH_STRAYS.get(args.level, []):
            (results / name).unlink(missing_ok=True)
    runs = targets if not targets or isinstance(targets[0], list) else [targets]
    logs = WORK / "logs" / "asap7" / args.level / args.variant
    # Each run of a stage leaves a stamp of its own, so that a stage that
    # was stopped (a session's end) goes on from the run that did not
    # finish rather than from its first. A run's stamp holds the stage's
    # digest, and the runs are repeatable at a pinned thread count, so the
    # result is the one that an unbroken stage gives. --resume takes runs
    # that finished before their stamps existed as done, and logs why.
    def step_stamp(number):
        return stamps / f"{args.stage}.run{number}.sha"
    if args.resume:
        done, reason = int(args.resume[0]), args.resume[1]
        if not 0 < done < len(runs):
            parser.error(f"--resume takes 1 to {len(runs) - 1} of the stage's {len(runs)} runs")
        for number in range(done):
            step_stamp(number).write_text(digest + "\n")
        with open(stamps / "restamped.log", "a") as log:
            log.write(f"{args.stage} runs 0-{done - 1}\t{digest}\t{reason}\n")
    for number, run in enumerate(runs):
        if step_stamp(number).exists() and step_stamp(number).read_text().strip() == digest:
            print(f"flow_stage: run {number} of {args.level} {args.stage} ({args.variant}) is done:", " ".join(run))
            continue
        command = base + run
        print("flow_stage:", " ".join(command), flush=True)
        if subprocess.run(command, cwd=os.environ["FLOW_HOME"]).returncode == 0:
            step_stamp(number).write_text(digest + "\n")
            continue
        stem = next((a.split("=", 1)[1] for a in run if a.startswith("RUN_LOG_NAME_STEM=")), None)
        log = logs / f"{stem}.log" if stem else None
        if f"RUN_SCRIPT={SLICE_ECO_SIZE}" in run and "ECO_SIZE_PHASE=apply" in run:
            slice_eco_retry(command, log, results)
            step_stamp(number).write_text(digest + "\n")
            continue
        if (f"RUN_SCRIPT={ECO_ROUTE}" not in run
                or "ECO_REROUTE_ALL=1" in command
                or not log or not log.is_file() or NO_ACCESS not in log.read_text(errors="replace")):
            sys.exit(f"flow_stage: {args.level} {args.stage} ({args.variant}) failed: {' '.join(run)}")
        eco_retry(command, run, log, results)
        step_stamp(number).write_text(digest + "\n")
    if not (results / result).exists():
        sys.exit(f"flow_stage: {args.level} {args.stage} left no {result}")
    if args.stage == "route":
        shutil.copy2(results / ROUTED_COPY[0], results / ROUTED_COPY[1])

    # The abstract and the views are written to one set of names, so each
    # keeps a copy of its own that the level above reads.
    if args.stage in MODEL_STAGES:
        kept = results / args.stage
        kept.mkdir(exist_ok=True)
        for name in MODEL_FILES:
            shutil.copy2(results / name.format(design=args.level), kept)
    stamp.write_text(digest + "\n")


if __name__ == "__main__":
    main()
