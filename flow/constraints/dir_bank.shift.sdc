# ------------------------------------------------------------------
# dir_bank.shift.sdc   directory bank constraints, scan shift
# ------------------------------------------------------------------

# ---- clock ---------------------------------------------------------

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---- mode ----------------------------------------------------------

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test-only muxing is on.
set_case_analysis 1 [get_ports test_mode]

# ---- on-chip variation ---------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ---- port environment ----------------------------------------------

set inputs  [get_ports {rst_n scan_en test_mode scan_in* req_* cfg_* res_credit} -filter "direction == input"]
set outputs [get_ports {scan_out* req_* cfg_* res_*} -filter "direction == output"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [get_ports clk] $inputs]
set_load 5 $outputs

# ---- top-side budget -----------------------------------------------

# The top's spine and the tester take 70% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {round(0.7 * $period)}]
set_input_delay  {*}$outside -max $top_share $inputs
set_input_delay  {*}$outside -min 0          $inputs
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0          $outputs
