# ============================================================================
# func.sdc
# Revision E engine constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan mux off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Clock gate test enable off in functional mode
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set engine_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port name] ni {scan_en test_mode}} {
    lappend engine_inputs $port
  }
}
set engine_outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Engine budgets are taken from the top. Its dispatcher, merge and register
# block launch every engine input from a register (110 ps clock to output),
# and about 290 ps of wire and decision logic across the band is left, so
# inputs get 400 ps. Engine outputs feed the dispatcher and merge decisions,
# which need about 500 ps of the cycle ahead of their registers.
set_input_delay  {*}$outside -max 400 $engine_inputs
set_input_delay  {*}$outside -min 0   $engine_inputs
set_output_delay {*}$outside -max 500 $engine_outputs
set_output_delay {*}$outside -min 0   $engine_outputs
