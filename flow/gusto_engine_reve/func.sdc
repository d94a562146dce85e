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

# Engine budgets are the top's share, counted from the engine's mean
# register arrival and derived from the flat paths at 1.000 ns (revision D
# routed, revision E's top at global route). The top launches every input
# from a register and delivers it 190 to 350 ps after that mean, which the
# input budgets cover. Each output gets the time that the top's decision
# takes after the pin, the top's earlier clock included.
set_input_delay  {*}$outside -max 300 $engine_inputs
set_input_delay  {*}$outside -max 320 [get_ports cfg_wdata*]
set_input_delay  {*}$outside -max 340 [get_ports {in_data* in_flow*}]
set_input_delay  {*}$outside -max 360 [get_ports {cfg_write ev_ready}]
set_input_delay  {*}$outside -max 520 [get_ports cfg_addr*]
set_input_delay  {*}$outside -min 0   $engine_inputs

set_output_delay {*}$outside -max 500 $engine_outputs
set_output_delay {*}$outside -max 600 [get_ports {busy in_ready}]
set_output_delay {*}$outside -max 620 [get_ports ev_valid]
set_output_delay {*}$outside -max 570 [get_ports cfg_ready]
set_output_delay {*}$outside -max 400 [get_ports ev_data*]
set_output_delay {*}$outside -max 450 [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0   $engine_outputs
