# ------------------------------------------------------------------
# config.mk   directory bank partition flow settings
# ------------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
export WORK_HOME    ?= $(PROJECT_ROOT)/build/flow

include $(PROJECT_ROOT)/flow/outline.mk

export PLATFORM     = asap7
export DESIGN_NAME  = dir_bank

# ---- floorplan variant ---------------------------------------------

# One row of eight macros across the middle, or two rows of four in
# the variant two_rows.
ifeq ($(FLOW_VARIANT),two_rows)
export BANK_MACRO_ROWS = 2
else
export BANK_MACRO_ROWS = 1
endif

# ---- macros ---------------------------------------------------------

export MACRO_DIR       = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ---- synthesis -----------------------------------------------------

# The bank's own sources, so that a change to the top's RTL leaves the
# bank's results standing.
export VERILOG_FILES          ?= $(sort $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/, \
                                   dir_pkg.sv dir_bank*.sv clock_gate.sv sram_1rw_256x64.sv)))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(PROJECT_ROOT)/flow/constraints/dir_bank.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The bank is mapped flat. Kept module boundaries left an inverter on
# every registered output that crossed one, since the flops have QN only
# and ABC cannot reach across a boundary to absorb it.
export SYNTH_HIERARCHICAL      = 0

# The platform's list of barred cells is replaced, since its own
# assignment would win over a plain one here. DFFHQx4 has no scan twin,
# and ICG* keeps the instantiated ICGx1 clock gates as they are.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Synthesis alone also bars SLVT. Given all three flavours, ABC mapped
# over a third of the cells to SLVT against a limit of 25%, and the
# repair steps later bring SLVT in only where a path needs it.
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# ---- corners -------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The typical view is written only for the abstract, since sign-off
# reads every macro at the typical corner too.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- floorplan -----------------------------------------------------

# Target for the placed design: cells, taps and macros over the core.
export CORE_UTILIZATION     = 52
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/bank_outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/bank_pdn.tcl

# Least channel width, which the slice outline may widen, and the share
# of the height beside the macro row that the north band takes.
export BANK_CHANNEL_UM      = 9.5
export BANK_NORTH_SHARE     = 0.35
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/bank_macros.tcl
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0

# The macro placer still runs after the script and must find every
# macro fixed and within the core, so it gets no halo of its own.
export MACRO_PLACE_HALO     = 0 0

export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/bank_fences.tcl
export BANK_PORT_BAND_UM    = 2.7
export BANK_SOUTH_FENCE     = u_busy
export BANK_FENCE_DENSITY   = 0.5

# ---- placement -----------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_STRIPE_UM                = 8
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/bank_pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/port_reach.tcl
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/repair_setup.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/supply_connect.tcl
export PLACE_DENSITY                 = 0.45

# The global placer starts its timing and routability passes when the
# overflow averaged over its regions falls to a threshold, and the bank
# has four: the core and the three fences (port bands and busy table),
# which settle near 0.1 to 0.25 while the core's overflow is still high.
# At the stock thresholds the passes started with the core at 0.97 and
# 0.70, measured the congestion of cells not yet spread, and inflated
# them by 18.6% until the placement diverged in the frozen core (run 63;
# run 62's, in a larger core, took 61% and doubled the wire length).
# The thresholds below are the stock ones carried to that average: the
# passes start with the core near 0.67, 0.44 and 0.29 (run 64).
export GLOBAL_PLACEMENT_ARGS = -routability_snapshot_overflow 0.3 \
                               -routability_check_overflow 0.18 \
                               -timing_driven_net_reweight_overflow {30 15}

# Pins stand at least three M5 tracks apart, and a port register is kept
# within the reach of its pin, under the 10 um of the specification.
export BANK_PIN_TRACKS               = 3
export PORT_REACH_UM                 = 8

# The scan ports are left out, as in the slice: the first and last flop
# of a chain are functional registers, and their place is the chain's.
export PORT_REACH_PORTS              = req_ res_ cfg_ rst_n

# improve_placement moves fenced cells out of their regions (DPL-0008 on
# the busy table), so the detailed placer only legalizes.
export ENABLE_DPO                    = 0

# ---- clock tree ----------------------------------------------------

# The stock repair after the tree runs on constraints from before it, so
# it is skipped and the post-tree hook reads the constraints again and
# repairs. BUFx12 in LVT carries the tree, the first flavour named above.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold is repaired with a margin for the flat timing at the top, which
# read hold inside a block a few picoseconds worse than alone.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ---- abstract ------------------------------------------------------

# The slice is placed against the placed bank until the bank is routed.
export ABSTRACT_SOURCE ?= 3_place

# ---- routing -------------------------------------------------------

# M6 over the bank's north band, above the macro row and its keep-out,
# is left to the top's east-west wires between the bank's supply straps.
# The spines alone had to carry about 2,500 such wires at mid-length
# against 1,650 tracks. The bank keeps M6 below that line: without M6 the
# busy table and the result pins ran 1,300 gcells over capacity, and with
# M6 only below the macro row 100 gcells over the macros stayed over.
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export TOP_SHARED_LAYER     = M6

# ---- global route --------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/bank_route_layers.tcl


# ---- eco -----------------------------------------------------------

# The routed database's last repairs (eco_route.tcl) time it on
# parasitics extracted from its wires. On run 23's database that read
# setup 10.7 ps and hold 4.8 ps better than sign-off did (run 25), so
# setup is repaired with 15 ps of margin and hold with the 10 ps above.
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN  = 10

# The incremental global route of each ECO round keeps the global route's
# layer capacity (bank_grt_adjust.tcl says why).
export ECO_ROUTE_LAYERS_TCL = $(FLOW_SCRIPTS)/bank_grt_adjust.tcl
