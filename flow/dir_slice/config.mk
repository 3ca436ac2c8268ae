# ------------------------------------------------------------------
# config.mk   directory slice top-level flow settings
# ------------------------------------------------------------------

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts
export WORK_HOME    ?= $(PROJECT_ROOT)/build/flow

include $(PROJECT_ROOT)/flow/outline.mk

export PLATFORM     = asap7
export DESIGN_NAME  = dir_slice

# ---- macros ---------------------------------------------------------

# The bank is a hardened macro here. Synthesis and placement read the
# abstract of the placed bank, and the clock tree onward the views of the
# routed bank, whose insertion delay the tree needs.
export BANK_VARIANT    ?= base
BANK_MODEL              = abstract
ifneq ($(filter do-4% do-5% do-6% do-cts do-finish do-gds,$(MAKECMDGOALS)),)
BANK_MODEL              = views
endif
export BANK_RESULTS     = $(WORK_HOME)/results/asap7/dir_bank/$(BANK_VARIANT)/$(BANK_MODEL)
export MACRO_DIR        = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS  = $(MACRO_DIR)/lef/fakeregfile_64x64.lef $(BANK_RESULTS)/dir_bank.lef
export ADDITIONAL_LIBS  = $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib $(BANK_RESULTS)/dir_bank_slow.lib
export GDS_ALLOW_EMPTY  = fake.*

# ---- synthesis -----------------------------------------------------

# The bank is read as its abstract, so its own top and its SRAM wrapper
# stay out of the sources.
export VERILOG_FILES          ?= $(filter-out %/dir_bank.sv %/sram_1rw_256x64.sv, \
                                   $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(PROJECT_ROOT)/flow/constraints/dir_slice.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The top is mapped flat, as the bank is. Kept module boundaries left an
# inverter on every registered output that crossed one, and unbuffered
# reset and enable nets that fan out across them.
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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib $(BANK_RESULTS)/dir_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib $(BANK_RESULTS)/dir_bank_fast.lib

# ---- floorplan -----------------------------------------------------

# The outline follows from the banks and the figures in outline.mk.
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/slice_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
# The macro placer still runs after the script and must find every
# macro fixed and within the core, so it gets no halo of its own.
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export SLICE_PDN_HALO_Y    = 0.5
export PDN_TCL             = $(FLOW_SCRIPTS)/slice_pdn.tcl
export POST_TAPCELL_TCL    = $(FLOW_SCRIPTS)/slice_gaps.tcl

# The register files stand at the two ends of the south spine. At
# mid-length, standing across its full height, they left only M6 there
# for the east-west wires (789 wires against 374 tracks).
export SLICE_REGFILE_SITE  = ends

# The request side is fenced into the north spine at mid-length.
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/slice_regions.tcl
export SLICE_FENCE_DENSITY  = 0.5

# ---- placement -----------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_STRIPE_UM                = 8
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/slice_pins.tcl
# The west pins start a quarter of the height up, above the west
# register file.
export SLICE_WEST_PIN_LOW            = 0.25
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)/port_reach.tcl
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/legal_repair.tcl
export PLACE_DENSITY                 = 0.55

# Buffers that timing-driven placement keeps join no fence, so the fences
# pushed them to the far ends of the spines and the request flit then
# crossed the slice six times (-3.1 ns after repair). Placement keeps
# none of them, and the repair after it puts its own buffers in place.
export GPL_KEEP_OVERFLOW             = 0

# Every slice port is registered at its pin, here within 8 um. The rule
# is the interface's, for the ring and link ports; the reset synchronizer
# stands by its pin too. The scan ports are left out: the first and last
# flop of a chain are functional registers of the result side, and pulled
# to the west scan pins they were carried 250 to 300 um back into their
# fence by legalization, which cost run 16 its timing (-221.2 ps).
export PORT_REACH_UM                 = 8
export PORT_REACH_PORTS              = ring_ link_ rst_n

# rst_n is asynchronous and bounded by set_max_delay, with no input delay.
export ASYNC_INPUTS                  = rst_n

# ---- detailed placement --------------------------------------------

# Repair buffers in the fence join its group before legalization. Those
# that repair put on long wires over the banks must reach a spine or the
# gap between banks, up to 28 um away, beyond the stock reach of 100 rows.
# The reach is given in microns.
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/fence_members.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# improve_placement moved three fenced registers out of their regions
# (DPL-0008), as in the bank, so the detailed placer only legalizes.
export ENABLE_DPO            = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

# ---- clock tree ----------------------------------------------------

# The top's clock is drawn by script (slice_clock_trunk.tcl): a trunk in
# the north spine from the west pin to the middle, a binary distribution
# of equal runs and matched buffers to a point above each bank's clock
# pin, and there a tap for the bank and taps for the spine quarters above
# and below it. The tree builder builds only the leaves below the spine
# taps and behind the clock gates. Grown from the west pin by the tree
# builder instead, with the banks hung on whatever net came nearest,
# bank 3 was clocked 157 ps late and the port registers spread 79.6 ps
# from their mean at SS (run 45).
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/slice_clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/slice_clock_post.tcl
export SLICE_TRUNK_BUFFER     = BUFx12_ASAP7_75t_L
export SLICE_TRUNK_PITCH_UM   = 110
export SLICE_TRIM_BUFFER      = BUFx12_ASAP7_75t_R
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable \
                                -buf_list {$(CTS_BUF_LIST)}

# Every macro's clock pin is taken off the net before the tree is built
# and hung afterwards (clock_tree_post.tcl). Each bank takes its own tap,
# and the spine taps are padded until their registers are clocked a
# bank's insertion delay after the bank pins (slice_clock_taps.tcl).
# The register files take chains from the taps of their quarters.
export MACRO_TAPS_TCL         = $(FLOW_SCRIPTS)/slice_clock_taps.tcl
export CLOCK_BY_ARRIVAL       = fakeregfile_64x64

# The stock repair after the tree runs on constraints from before it, so
# it is skipped and the post-tree hook reads the constraints again and
# repairs. Hold is repaired with a margin for the flat timing across the
# banks.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC            = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ---- global route --------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/slice_route_pre.tcl
export SLICE_CLOCK_LAYER_MIN = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers_end.tcl

# ---- detailed route ------------------------------------------------

# The trunk's rule returns to each layer's own width below M6, and the
# route stops if it would draw a width that the kit's deck forbids
# (slice_trunk_rule.tcl).
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_trunk_rule.tcl

# ---- routing -------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---- eco -----------------------------------------------------------

# The routed database's last repairs (eco_route.tcl) time it on
# parasitics extracted from its wires. Hold keeps a small margin for
# sign-off's own extraction; setup keeps 10 ps, since the ECO's setup
# repair is the slice's last and run 58's finish read +3.0 ps where
# sign-off read -17.1 ps.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 5

# The changed nets are routed globally with the layer above M7 named, as
# in the global route stage, so that M7 over the banks is not taken as
# blocked; the detailed router then routes every net again from its
# guides (slice_eco_pre.tcl says why).
export ECO_ROUTE_LAYERS_TCL = $(FLOW_SCRIPTS)/slice_eco_pre.tcl

# The slice's own repairs in each round before the stock ones
# (slice_eco_repair.tcl says what each mends): the SDC read again on the
# routed wires, and in the first round a buffer at the middle of its
# channel for each net across the bank row with a load over 90% of the
# slew limit, in a gap of four rows opened in that channel's blockage;
# then repair_design with buffers and sizes free, at a 10% margin on
# slew and capacitance.
export ECO_REPAIR_TCL           = $(FLOW_SCRIPTS)/slice_eco_repair.tcl
export SLICE_CHANNEL_SLEW_LIMIT = 288
export SLICE_CHANNEL_GAP_ROWS   = 4
export SLICE_CHANNEL_BUFFER     = BUFx12f_ASAP7_75t_R
export ECO_SLEW_MARGIN          = 10

# A third round makes no net: on the second round's extracted wires it
# gives the drivers of nets over the slew limit (the cells' library
# default, 320 ps, less ECO_SLEW_MARGIN) a stronger or lower-threshold
# master, and repairs setup by threshold swaps and upsizing alone; only
# the resized cells' nets are routed again (slice_eco_size.tcl says why).
export ECO_SIZE_TCL             = $(FLOW_SCRIPTS)/slice_eco_size.tcl
export ECO_SLEW_LIMIT           = 320

# ---- finish --------------------------------------------------------

# The banks' layout in the slice's GDS is the routed bank's own; the
# register files are the kit's abstracts (GDS_ALLOW_EMPTY above).
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/dir_bank/$(BANK_VARIANT)/6_final.gds
# ---- views ---------------------------------------------------------

# The slice's own timing views for chip integration, one corner a
# session, with the banks' views of the same corner. The typical corner
# is written only here.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_DIR)/lib/NLDM/fakeregfile_64x64.lib $(BANK_RESULTS)/dir_bank_typical.lib
