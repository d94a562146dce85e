# ============================================================================
# skip_loop.tcl
# Longest path of the skip loop into both banks, revision D
# ============================================================================

# Run by OpenSTA with SKIP_NETLIST, SKIP_SPEF and SKIP_SDC naming a routed
# engine's sign-off netlist, its SS parasitics and the functional SDC, and
# SKIP_LIMIT_PS the slack that the loop must keep. Revision A must keep the
# 150 ps that change 1 may use, and revision B at least zero.
set netlist $::env(SKIP_NETLIST)
set spef    $::env(SKIP_SPEF)
set sdc     $::env(SKIP_SDC)
set limit   $::env(SKIP_LIMIT_PS)
foreach path [list $netlist $spef $sdc] {
  if {![file readable $path]} {
    puts "SKIP LOOP FAIL: cannot read $path"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                  OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                  SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_verilog $netlist
link_design gusto_engine
read_sdc $sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Paths into the banks' address pins
# ----------------------------------------------------------------------------
# Every register that reaches a bank address is a start of the loop, so
# the worst path to those pins is the loop's slack.
set address_pins [get_pins -hierarchical u_scan.u_history.u_bank*/addr_in*]
if {[llength $address_pins] != 16} {
  puts "SKIP LOOP FAIL: expected 16 bank address pins, found [llength $address_pins]"
  exit 1
}
proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set loop [worst_path -to $address_pins]
if {$loop eq {}} {
  puts "SKIP LOOP FAIL: no timed path into the bank address pins"
  exit 1
}

report_checks -path_delay max -to $address_pins -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1

lassign $loop slack endpoint
puts [format "skip loop worst slack       %7.1f ps at %s" $slack $endpoint]
puts [format "required                    %7.1f ps" $limit]
if {$slack < $limit} {
  puts "SKIP LOOP FAIL"
  exit 1
}
puts "SKIP LOOP PASS"
