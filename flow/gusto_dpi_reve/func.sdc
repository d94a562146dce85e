# ============================================================================
# func.sdc
# Revision E top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# Scan mux off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Clock gate test enables off in functional mode
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only. They are seen here when the
# levels are timed flat, and are hidden inside the engine abstract otherwise.
set typical_only [get_lib_cells -quiet */fakeram7_*]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ingress and events, core_clk
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 450 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tuser*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tuser*}]
set_output_delay {*}$core_outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

set_input_delay  {*}$core_outside -max 555 [get_ports ev_credit]
set_input_delay  {*}$core_outside -min 0   [get_ports ev_credit]
set_output_delay {*}$core_outside -max 555 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$core_outside -min 0   [get_ports {ev_valid ev_data*}]

# ----------------------------------------------------------------------------
# AHB-Lite, fabric_clk
# ----------------------------------------------------------------------------
set fabric_outside [at_mean_arrival fabric_clk]

set_input_delay  {*}$fabric_outside -max 1000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$fabric_outside -min 0    [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric_outside -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 4*NUM_ENGINES+2 shift on core_clk and the last chain on
# fabric_clk. They carry no data in functional mode, but the scan input
# pins are still timed, so they get the engine's 400 ps input budget.
set scan_count   [llength [get_ports scan_in*]]
set fabric_chain [expr {$scan_count - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside   -max 400 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside   -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_outside   -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside   -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$fabric_outside -max 400 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay  {*}$fabric_outside -min 0    [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -max 400 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric_outside -min 0    [get_ports "scan_out\[$fabric_chain\]"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both reset pins assert asynchronously and are released through the reset
# synchronizers. Their spread is bounded to one core period, so every
# synchronizer of a domain sees the release in the same cycle, and the hold
# check is dropped because assertion has no clock to hold against.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# Reset assertion is asynchronous, see the bound above
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Requests, acknowledges and reset states pass
# through two-flop synchronizers, and the held address, data and direction
# are read only after the synchronized request. A bound of 1000 ps, below
# one core period, keeps the held bits from arriving after the request that
# qualifies them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Asynchronous crossing, see the bound above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Asynchronous crossing, bounded like the opposite direction
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Asynchronous crossing, see the bound above
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
