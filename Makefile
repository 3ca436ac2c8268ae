# ------------------------------------------------------------------
# Makefile   build, test and sign-off of the directory slice
# ------------------------------------------------------------------

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS    ?= 8
STAGE      := python3 scripts/flow_stage.py
FLOW_ARGS  := NUM_CORES=$(THREADS)
BANK_OUT   := build/flow/results/asap7/dir_bank/base
SLICE_OUT  := build/flow/results/asap7/dir_slice/base

.PHONY: ci bench cases model lint docs \
        bank-synth bank-floorplan bank-gp bank-place bank-abstract bank-cts bank-grt bank-route bank-eco bank-finish bank-views bank bank-two-rows slice-views \
        slice-synth slice-floorplan slice-gp slice-place slice-cts slice-grt slice-route slice-eco slice-finish slice \
        check-floorplan four-state bank-scan-shift scan-shift early signoff handoff clean

# ---- verification --------------------------------------------------

bench:
	bash tb/run.sh

cases:
	python3 model/gen_cases.py

model:
	$(MAKE) -f model/Makefile.model

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-SPECIFYIGN --timescale 1ns/1ps tb/kit_lint.vlt rtl/dir_pkg.sv rtl/dir_bank_pkg.sv $(filter-out rtl/dir_pkg.sv rtl/dir_bank_pkg.sv,$(wildcard rtl/*.sv)) models/*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v --top-module dir_slice

docs:
	for doc in doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning "$$doc" /dev/null; done

# Four-state run of the RTL: no control output unknown after reset.
four-state:
	python3 scripts/four_state.py --out build/four_state

# Shift through every chain of the placed bank.
bank-scan-shift: bank-place
	python3 scripts/scan_shift.py dir_bank $(BANK_OUT)/3_place.odb --out build/scan_shift/dir_bank

# ---- bank partition ------------------------------------------------

# bank-gp stops after global placement, which is as far as continuous
# integration goes, and checks that database without cell legality.
bank-synth:
	$(STAGE) dir_bank synth $(FLOW_ARGS)
bank-floorplan: bank-synth
	$(STAGE) dir_bank floorplan $(FLOW_ARGS)
bank-gp: bank-floorplan
	$(STAGE) dir_bank global_place $(FLOW_ARGS)
	$(STAGE) dir_bank check $(FLOW_ARGS) CHECK_ODB=$(CURDIR)/$(BANK_OUT)/3_3_place_gp.odb CHECK_LEGAL=0
bank-place: bank-gp
	$(STAGE) dir_bank place $(FLOW_ARGS)
	$(STAGE) dir_bank check $(FLOW_ARGS)
bank-abstract: bank-place
	$(STAGE) dir_bank abstract $(FLOW_ARGS)
bank-cts: bank-place
	$(STAGE) dir_bank cts $(FLOW_ARGS)
bank-grt: bank-cts
	$(STAGE) dir_bank grt $(FLOW_ARGS)
bank-route: bank-grt
	$(STAGE) dir_bank route $(FLOW_ARGS)
bank-eco: bank-route
	$(STAGE) dir_bank eco $(FLOW_ARGS)
bank-finish: bank-eco
	$(STAGE) dir_bank finish $(FLOW_ARGS)
bank-views: bank-finish
	$(STAGE) dir_bank views $(FLOW_ARGS)
bank: bank-views

# The alternative floorplan, two rows of four macros, placed beside the
# one-row floorplan for comparison.
bank-two-rows:
	for stage in synth floorplan global_place place; do $(STAGE) dir_bank $$stage --variant two_rows $(FLOW_ARGS); done

# The bank with its clock tree balanced after it is built (runs/
# bank_clock_balance.rst), from the base placement through its views. The
# tree builder had left the clock gates' branches 6 to 26 ps off the free
# tree's, and each SRAM input needs 50 ps of hold: the hook brings every
# branch to one latency and clocks the SRAMs ahead of it before the
# repair. It is a variant of its own until the slice is rebuilt on it.
BALANCE = 'CLOCK_BALANCE_TCL=$$(FLOW_SCRIPTS)/bank_clock_balance.tcl'
bank-balanced: bank-place
	for stage in cts grt route eco finish views; do \
	  $(STAGE) dir_bank $$stage --variant bal $(BALANCE) $(FLOW_ARGS) --extra flow/scripts/bank_clock_balance.tcl || exit 1; done

# ---- slice top -----------------------------------------------------

# The slice is synthesized and placed against the bank's abstract from its
# placement, as far as continuous integration takes the bank, and its
# clock tree onward reads the views of the routed bank.
slice-synth: bank-abstract
	$(STAGE) dir_slice synth $(FLOW_ARGS)
slice-floorplan: slice-synth
	$(STAGE) dir_slice floorplan $(FLOW_ARGS)
slice-gp: slice-floorplan
	$(STAGE) dir_slice global_place $(FLOW_ARGS)
slice-place: slice-gp
	$(STAGE) dir_slice place $(FLOW_ARGS)
	$(STAGE) dir_slice check $(FLOW_ARGS)
slice-cts: slice-place bank-views
	$(STAGE) dir_slice cts $(FLOW_ARGS)
slice-grt: slice-cts
	$(STAGE) dir_slice grt $(FLOW_ARGS)
slice-route: slice-grt
	$(STAGE) dir_slice route $(FLOW_ARGS)
slice-eco: slice-route
	$(STAGE) dir_slice eco $(FLOW_ARGS)
slice-finish: slice-eco
	$(STAGE) dir_slice finish $(FLOW_ARGS)
slice: slice-finish
slice-views: slice-finish
	$(STAGE) dir_slice views $(FLOW_ARGS)

# ---- sparse-victim revision ----------------------------------------

ECO_SPARSE := build/eco/sparse

.PHONY: eco-source eco-bench eco-compare

# The base sources stay as they are, so the revision is built from a fresh
# copy with every patch in eco/ applied in name order. A hunk that does
# not apply exactly fails the target.
eco-source:
	rm -rf $(ECO_SPARSE)
	mkdir -p $(ECO_SPARSE)
	cp -r rtl model models tb tests designs scripts $(ECO_SPARSE)/
	for file in $$(ls eco/*.patch | LC_ALL=C sort); do \
	  patch -d $(ECO_SPARSE) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$file; \
	done

eco-bench: eco-source
	TB_OUT=$(CURDIR)/$(ECO_SPARSE)/tb bash $(ECO_SPARSE)/tb/run.sh

# The base rule exactly with SPARSE cleared: the same stimulus on both
# revisions' RTL, every port compared cycle by cycle.
eco-compare: eco-source
	python3 $(ECO_SPARSE)/scripts/compare_revisions.py --base . --eco $(ECO_SPARSE) --out build/eco/compare

.PHONY: bank-sparse slice-sparse

# The ECO bank is the base bank's closed database changed by
# flow/scripts/sparse_eco.tcl in the variant sparse. The slice's revision
# is the base slice's layout with the ECO bank's views and GDS.
SPARSE_ARGS := --variant sparse $(FLOW_ARGS)

bank-sparse: eco-source bank-finish
	$(STAGE) dir_bank sparse_eco $(SPARSE_ARGS)
	$(STAGE) dir_bank finish $(SPARSE_ARGS)
	$(STAGE) dir_bank views $(SPARSE_ARGS)

slice-sparse: bank-sparse slice-finish
	$(STAGE) dir_slice sparse_eco $(SPARSE_ARGS) BANK_VARIANT=sparse
	$(STAGE) dir_slice finish $(SPARSE_ARGS) BANK_VARIANT=sparse
	$(STAGE) dir_slice views $(SPARSE_ARGS) BANK_VARIANT=sparse

# ---- hand-off views ------------------------------------------------

HANDOFF         := build/handoff
HANDOFF_CORNERS := slow typical fast

# Each revision and level gets a folder of its own, emptied first, and a
# missing file stops the target. ASAP7 has one extraction rule set, so
# the slow, typical and fast parasitics are one extraction, and its SPEF
# is copied under each corner's name. A platform with a second rule set
# stops the target before anything is copied.
handoff: bank-views slice-views bank-sparse slice-sparse
	test "$$(ls $(FLOW_HOME)/platforms/asap7/*.rules | wc -l)" -eq 1
	for revision in base sparse; do \
	  for level in dir_bank dir_slice; do \
	    results=build/flow/results/asap7/$$level/$$revision; \
	    out=$(HANDOFF)/$$revision/$$level; \
	    rm -rf $$out; \
	    mkdir -p $$out; \
	    cp $$results/6_final.odb $$out/$$level.odb; \
	    cp $$results/6_final.gds $$out/$$level.gds; \
	    cp $$results/6_final.v $$out/$$level.v; \
	    cp $$results/views/$$level.lef $$out/$$level.lef; \
	    for corner in $(HANDOFF_CORNERS); do \
	      cp $$results/views/$${level}_$$corner.lib $$out/$${level}_$$corner.lib; \
	      cp $$results/6_final.spef $$out/$${level}_$$corner.spef; \
	    done; \
	    for mode in func shift; do \
	      cp flow/constraints/$$level.$$mode.sdc $$out/$$level.$$mode.sdc; \
	    done; \
	  done; \
	done

# ---- own checks ----

# Targets that sign-off does not measure, on the built databases and on
# sign-off's own netlists and parasitics. A missing input fails.
BANK_FINAL   ?= $(BANK_OUT)/6_final.odb
SLICE_FINAL  ?= $(SLICE_OUT)/6_final.odb
SIGNOFF_OUT  := build/signoff
FLAT_SLOW    ?= SS
FLAT_FAST    ?= FF

.PHONY: own-checks check-slvt check-outline check-ir-split flat-timing check-ir-split-eco flat-timing-eco check-bank-cell flat-timing-case

# Skew at the port registers is left to sign-off's clocks check.
own-checks: check-slvt check-outline check-ir-split flat-timing check-exceptions check-ir-split-eco flat-timing-eco check-bank-cell

check-slvt:
	python3 scripts/check_slvt.py dir_bank $(BANK_FINAL) dir_slice $(SLICE_FINAL)

check-outline:
	python3 scripts/check_outline.py dir_slice $(SLICE_FINAL) dir_bank $(BANK_FINAL)

check-ir-split:
	python3 scripts/check_ir_split.py

# Flat timing of one revision: output folder, bank and slice sign-off runs.
FLAT_TIMING = python3 scripts/flat_timing.py --out build/$(1) \
	  --bank-netlist $(SIGNOFF_OUT)/$(2)/layout/final.v \
	  --slice-netlist $(SIGNOFF_OUT)/$(3)/layout/final.v \
	  --bank-spef slow=$(SIGNOFF_OUT)/$(2)/parasitics/$(FLAT_SLOW).spef \
	  --bank-spef fast=$(SIGNOFF_OUT)/$(2)/parasitics/$(FLAT_FAST).spef \
	  --slice-spef slow=$(SIGNOFF_OUT)/$(3)/parasitics/$(FLAT_SLOW).spef \
	  --slice-spef fast=$(SIGNOFF_OUT)/$(3)/parasitics/$(FLAT_FAST).spef

flat-timing:
	$(call FLAT_TIMING,flat_timing,dir_bank,dir_slice)

# The sparse-victim revision, on its own sign-off runs' netlists,
# parasitics and reports.
check-ir-split-eco:
	python3 scripts/check_ir_split.py $(SIGNOFF_OUT)/dir_bank_eco/report.json $(SIGNOFF_OUT)/dir_slice_eco/report.json

flat-timing-eco:
	$(call FLAT_TIMING,flat_timing_eco,dir_bank_eco,dir_slice_eco)

# The flat timing check on its small case in tests/flat_timing, which it must
# pass, and on the same case with a register clocked from a register
# output, which it must fail.
flat-timing-case:
	python3 scripts/flat_timing_case.py

# Each slice revision's GDS must carry its own revision's bank cell.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
check-bank-cell:
	$(KLAYOUT_PYTHON) scripts/check_bank_cell.py $(SLICE_OUT)/6_final.gds $(BANK_OUT)/6_final.gds $(SPARSE_BANK_OUT)/6_final.gds
	$(KLAYOUT_PYTHON) scripts/check_bank_cell.py $(SPARSE_SLICE_OUT)/6_final.gds $(SPARSE_BANK_OUT)/6_final.gds $(BANK_OUT)/6_final.gds

EXCEPTIONS_BANK  ?= $(BANK_OUT)/3_place.odb
EXCEPTIONS_SLICE ?= $(SLICE_OUT)/3_place.odb

.PHONY: check-exceptions

# Both levels are checked even when the first one fails.
check-exceptions:
	status=0; \
	EXCEPTIONS_LEVEL=dir_bank EXCEPTIONS_ODB=$(EXCEPTIONS_BANK) openroad -no_init -exit scripts/check_exceptions.tcl || status=1; \
	EXCEPTIONS_LEVEL=dir_slice EXCEPTIONS_ODB=$(EXCEPTIONS_SLICE) openroad -no_init -exit scripts/check_exceptions.tcl || status=1; \
	exit $$status

# ---- end of own checks ----

# ---- sign-off ------------------------------------------------------

# Every level from its sources to GDS, the sign-off command on each, and
# the project's own checks. A sign-off miss does not stop it, since the
# misses are what it is run for; a failing flow step or own check does.
# Every sign-off and own check runs even after one fails, and the target
# fails at the end if any did.
# The two revisions of a level are signed off side by side, the banks
# first, since the slice's levels check reads the bank's report.
SIGNOFF_THREADS ?= 7
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS   ?=

signoff:
	$(MAKE) bank slice
	$(MAKE) bank-sparse slice-sparse eco-compare
	status=0; \
	$(MAKE) -k -j2 signoff-dir_bank signoff-dir_bank_eco || status=1; \
	$(MAKE) -k -j2 signoff-dir_slice signoff-dir_slice_eco || status=1; \
	$(MAKE) -k four-state scan-shift own-checks || status=1; \
	exit $$status

signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

SPARSE_BANK_OUT  := build/flow/results/asap7/dir_bank/sparse
SPARSE_SLICE_OUT := build/flow/results/asap7/dir_slice/sparse

scan-shift:
	python3 scripts/scan_shift.py dir_bank $(BANK_OUT)/6_final.odb --out build/scan_shift/dir_bank
	python3 scripts/scan_shift.py dir_slice $(SLICE_OUT)/6_final.odb $(BANK_OUT)/6_final.odb --out build/scan_shift/dir_slice
	python3 scripts/scan_shift.py dir_bank $(SPARSE_BANK_OUT)/6_final.odb --out build/scan_shift/dir_bank_eco
	python3 scripts/scan_shift.py dir_slice $(SPARSE_SLICE_OUT)/6_final.odb $(SPARSE_BANK_OUT)/6_final.odb --out build/scan_shift/dir_slice_eco

# ---- checks --------------------------------------------------------

check-floorplan:
	python3 scripts/check_floorplan.py dir_bank $(BANK_OUT)/3_place.odb

# ---- continuous integration ----------------------------------------

ci:
	signoff lock
	signoff run signoff/dir_bank.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-bench
	$(MAKE) flat-timing-case
	$(MAKE) bank-gp
	python3 scripts/check_floorplan.py dir_bank $(BANK_OUT)/3_3_place_gp.odb flow/dir_bank/config.mk
	signoff run signoff/dir_bank.toml --early $(BANK_OUT)/3_3_place_gp.odb
	$(MAKE) slice-synth
	EXCEPTIONS_LEVEL=dir_bank EXCEPTIONS_ODB=$(BANK_OUT)/3_place.odb openroad -no_init -exit scripts/check_exceptions.tcl
	signoff run signoff/dir_slice.toml --early $(SLICE_OUT)/1_2_yosys.v -D bank_model=abstract

clean:
	rm -rf build/flow build/tb build/signoff
