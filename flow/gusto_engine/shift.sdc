# ============================================================================
# shift.sdc
# Engine constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Scan mux on while shifting
set_case_analysis 1 [get_ports scan_en]

# Clock gate held open while shifting
set_case_analysis 1 [get_ports test_mode]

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

# The tester drives and strobes at 20% of the shift period
set_input_delay  {*}$outside -max 2000 $engine_inputs
set_input_delay  {*}$outside -min 0    $engine_inputs
set_output_delay {*}$outside -max 2000 $engine_outputs
set_output_delay {*}$outside -min 0    $engine_outputs
