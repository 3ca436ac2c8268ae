#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing_case.py   flat timing check on a small gated chain
# ------------------------------------------------------------------
"""Usage: flat_timing_case.py [--out DIR]

Synthesizes tests/flat_timing/slice.sv and bank.sv,
whose scan chains each pass three registers behind a clock gate, and
runs flat_timing.py on them in shift mode at the slow corner without
parasitics. The check must pass on them, with the scan enable's case
analysis kept off the clock gates and the SRAM derate read from the
bank's SDC. It must fail on the same case with one bank register
clocked from another register's output, and name that cause.
"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
CELLS = [
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "fakeram_256x64.lib",
]
BANK = os.path.join(ROOT, "tests", "flat_timing", "bank.sv")
SLICE = os.path.join(ROOT, "tests", "flat_timing", "slice.sv")
WRAPPERS = [os.path.join(ROOT, "rtl", name) for name in ("clock_gate.sv", "sram_1rw_256x64.sv")]

PASSED = "PASS flat timing dir_slice"
FAILED = "FAIL flat timing dir_slice"
EXPECTED = {
    "good": [PASSED, "case analysis of scan_en kept off", "derates of dir_bank.shift.sdc on */fakeram_256x64"],
    "broken": [FAILED, "registers unclocked, clocked from a register output"],
}


def synthesize(script, log):
    session = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if session.returncode != 0:
        raise SystemExit(f"FAIL flat timing case: yosys stopped, see {log}\n{session.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "flat_timing_case"))
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # ---- netlists --------------------------------------------------

    missing = [path for path in [*[os.path.join(LIBRARY, cell) for cell in CELLS], BANK, SLICE, *WRAPPERS]
               if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"FAIL flat timing case: {', '.join(missing)} missing")
    cells = "; ".join(f"read_liberty -lib {os.path.join(LIBRARY, cell)}" for cell in CELLS)
    bank_sources = " ".join([*WRAPPERS, BANK])
    netlists = {
        "good": os.path.join(out, "bank.v"),
        "broken": os.path.join(out, "bank_broken.v"),
    }
    for case, override in (("good", ""), ("broken", "-G CLOCK_FROM_REGISTER=1")):
        synthesize(f"{cells}; read_slang {bank_sources} --top dir_bank {override}; hierarchy -top dir_bank;"
                   f" flatten; opt_clean; write_verilog -noattr {netlists[case]}",
                   os.path.join(out, f"yosys_{case}.log"))
    slice_netlist = os.path.join(out, "slice.v")
    synthesize(f"{cells}; read_verilog -lib {netlists['good']}; read_slang {WRAPPERS[0]} {SLICE} --top dir_slice;"
               f" hierarchy -top dir_slice; flatten; opt_clean; write_verilog -noattr {slice_netlist}",
               os.path.join(out, "yosys_slice.log"))

    # ---- checks ----------------------------------------------------

    misses = []
    for case, expected in EXPECTED.items():
        command = [sys.executable, os.path.join(ROOT, "scripts", "flat_timing.py"),
                   "--bank-netlist", netlists[case], "--slice-netlist", slice_netlist,
                   "--no-parasitics", "--mode", "shift", "--corner", "slow", "--threads", "2",
                   "--out", os.path.join(out, case)]
        session = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        print(f"---- {case} case " + "-" * (54 - len(case)))
        print(session.stdout.rstrip())
        if session.stderr.strip():
            print(session.stderr.rstrip())
        if session.returncode != (0 if case == "good" else 1):
            misses.append(f"the {case} case exited with {session.returncode}")
        misses += [f"the {case} case printed no '{text}'" for text in expected if text not in session.stdout]

    if misses:
        print(f"FAIL flat timing case: {'; '.join(misses)}")
        sys.exit(1)
    print("PASS flat timing case: the gated chain passes, and a register clocked from a register output fails")


main()
