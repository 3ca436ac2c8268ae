# ------------------------------------------------------------------
# dir_bank.flow.sdc   directory bank constraints for implementation
# ------------------------------------------------------------------

# ---- clock ---------------------------------------------------------

set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---- on-chip variation ---------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ---- port environment ----------------------------------------------

set inputs  [get_ports {rst_n scan_in* req_* cfg_* res_credit} -filter "direction == input"]
set outputs [get_ports {scan_out* req_* cfg_* res_*} -filter "direction == output"]
set tests   [get_ports {scan_en test_mode}]

# clk has no driving cell here. The top's tree drives the bank's clock
# pin, and the timing views written from this file would otherwise count
# a port buffer into every arc of the bank.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $inputs $tests]
set_load 5 $outputs

# ---- top-side budget -----------------------------------------------

# Every crossing is flop to flop, and the top's spine takes 70% of the
# period on both sides of it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {round(0.7 * $clk_period)}]
set_input_delay  {*}$outside -max $top_share $inputs
set_input_delay  {*}$outside -min 0          $inputs
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0          $outputs

# ---- test controls -------------------------------------------------

# scan_en and test_mode are left free here, unlike in the sign-off
# modes, so that shift paths get hold repair in the same run. They
# change only at the 100 MHz shift rate, nine mission cycles, so their
# paths get nine cycles for setup and keep the hold check of one edge.
set_input_delay {*}$outside -max 0 $tests
set_input_delay {*}$outside -min 0 $tests
set_multicycle_path -setup 9 -from $tests
set_multicycle_path -hold 8 -from $tests

# ---- scan ports ----------------------------------------------------

# The chains carry no mission data while scan_en is 0, so their ports
# keep only the hold check at the mission period.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
