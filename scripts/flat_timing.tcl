# ============================================================================
# flat_timing.tcl
# Flat timing of the top with both engines
# ============================================================================

set session_start [clock milliseconds]
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set work_dir $::env(FLAT_WORK)
set summary  [open $work_dir/summary_${corner}_${mode}.txt w]

# Every failure inside the session goes to the summary as one error line,
# so the caller never mistakes a crash for a clean session.
proc record {key value} {
  puts $::summary "$key $value"
  flush $::summary
}

proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$status} { return -options $options $message }
  return $text
}

proc step {name} {
  puts [format "flat %s %s: %s at %.1f s" $::corner $::mode $name \
    [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
  flush stdout
}

proc count_of {text pattern} {
  if {[regexp $pattern $text -> count]} { return $count }
  return 0
}

proc in_ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc loaded {name} {
  set pin [sta::find_pin $name]
  set net NULL
  if {$pin ne "NULL"} { set net [$pin net] }
  if {$net eq "NULL"} { set net [sta::find_net $name] }
  if {$net eq "NULL"} { return 0 }
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { set found 1 }
  }
  $pins finish
  return $found
}

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} { error "missing $what: $path" }
}

set status [catch {

  set engine_netlist $::env(FLAT_ENGINE_NETLIST)
  set top_netlist    $::env(FLAT_TOP_NETLIST)
  set sdc_file       $::env(FLAT_SDC)
  set parasitics     [expr {$::env(FLAT_PARASITICS) eq "1"}]
  if {$corner ni {SS FF}} { error "unknown corner $corner" }
  require_file $engine_netlist "engine netlist"
  require_file $top_netlist "top netlist"
  require_file $sdc_file "SDC"
  if {$parasitics} {
    set engine_spef $::env(FLAT_ENGINE_SPEF)
    set top_spef    $::env(FLAT_TOP_SPEF)
    require_file $engine_spef "engine SPEF"
    require_file $top_spef "top SPEF"
  }

  set report [open $work_dir/flat_${corner}_${mode}.rpt w]
  puts $report "Flat timing of gusto_dpi, corner $corner, mode $mode"
  puts $report "Engine netlist  $engine_netlist"
  puts $report "Top netlist     $top_netlist"
  puts $report "SDC             $sdc_file"
  if {$parasitics} {
    puts $report "Engine SPEF     $engine_spef (u_engine0, u_engine1)"
    puts $report "Top SPEF        $top_spef"
  } else {
    puts $report "Parasitics      none (development run)"
  }
  puts $report "SRAM macros     typical view only, derated by 10% in the SDC"

  # --------------------------------------------------------------------------
  # Liberty
  # --------------------------------------------------------------------------
  # SS is the platform's WC list and FF its BC list. Only the threshold
  # flavours that the netlists use are read.
  set flavours {}
  foreach netlist [list $engine_netlist $top_netlist] {
    set file [open $netlist]
    set text [read $file]
    close $file
    foreach {match tag} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} $text] {
      dict set flavours $tag 1
    }
  }
  unset text
  if {![dict size $flavours]} { error "no ASAP7 cells in the netlists" }

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach tag [lsort [dict keys $flavours]] {
    set vt ${tag}VT
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

    # The clock gates' CLK to GCLK fall arc carries a condition on ENA and
    # SE. With test_mode held at 1 in shift mode, OpenSTA then passes no
    # clock through the gate and leaves every engine register unclocked, so
    # the condition is dropped from a copy of the sequential library.
    set original $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    require_file $original "Liberty"
    set file [open $original]
    set text [read $file]
    close $file
    set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {!$dropped} { error "no clock gate condition found in $original" }
    set copy $work_dir/liberty_${corner}_${mode}/[file tail $original]
    file mkdir [file dirname $copy]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    unset text
    lappend libraries $copy
  }
  lappend libraries $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_128x64.lib

  step "reading Liberty"
  foreach library $libraries {
    require_file $library "Liberty"
    read_liberty $library
    puts $report "Liberty         $library"
  }

  # The SRAM views are in ns and pF, so the units are fixed before the SDC
  set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  step "linking"
  read_verilog $engine_netlist
  read_verilog $top_netlist
  set link_log [capture { link_design gusto_dpi }]
  puts $report $link_log

  # A module or cell that is not found becomes a black box with a warning
  # only. Boxes without connections are physical cells and do no harm.
  set black_boxes {}
  set leaf_count 0
  set sram_count 0
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaf_count
    set cell [$instance liberty_cell]
    if {$cell ne "NULL"} {
      if {[string match fakeram7_* [$cell name]]} { incr sram_count }
      continue
    }
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] net] ne "NULL"} {
        lappend black_boxes [get_full_name $instance]
        break
      }
    }
    $pins finish
  }
  $iterator finish
  record cells $leaf_count
  record srams $sram_count
  if {[llength $black_boxes]} {
    error "link left [llength $black_boxes] connected black boxes, first [lrange $black_boxes 0 4]"
  }
  foreach engine {u_engine0 u_engine1} {
    if {[get_cells -quiet $engine] eq ""} { error "no instance $engine in the top netlist" }
  }

  # The SDC derates the SRAMs through their Liberty cells, and finds none
  # without complaint if their views are missing
  if {$sram_count != 8} { error "$sram_count SRAM macros linked, 8 expected" }

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  set unannotated 0
  set partial 0
  if {$parasitics} {
    step "reading parasitics"
    read_spef $top_spef
    foreach engine {u_engine0 u_engine1} {
      read_spef -path $engine $engine_spef
    }
    set annotation [capture { report_parasitic_annotation -report_unannotated }]
    puts $report $annotation
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "unreadable parasitic annotation report"
    }

    # Drivers without a load (clock tree dummy loads, unread SRAM outputs,
    # unused inputs) get no parasitics and are not counted
    set drivers {}
    set inside 0
    foreach line [split $annotation \n] {
      if {[string match "Found * partially unannotated drivers." $line]} break
      if {$inside && [string trim $line] ne ""} { lappend drivers [string trim $line] }
      if {[string match "Found * unannotated drivers." $line]} { set inside 1 }
    }
    if {[llength $drivers] != $listed} { error "unreadable list of unannotated drivers" }
    foreach driver $drivers {
      if {[loaded $driver]} { incr unannotated }
    }
  }
  record unannotated $unannotated
  record partial $partial

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The netlists carry built clock trees, so latencies are propagated and
  # the port budgets count from the registers' mean arrival.
  step "reading constraints"
  set ::clock_tree_built 1
  source $sdc_file
  set_propagated_clock [all_clocks]
  puts $report [capture { report_units }]

  # --------------------------------------------------------------------------
  # Coverage of the constraints
  # --------------------------------------------------------------------------
  step "checking constraints"
  set checks [capture { check_setup -verbose }]
  puts $report "check_setup"
  puts $report $checks
  record unconstrained [count_of $checks {There (?:is|are) (\d+) unconstrained endpoint}]
  record unclocked     [count_of $checks {There (?:is|are) (\d+) register/latch pins? with no clock}]
  record no_input_delay  [count_of $checks {There (?:is|are) (\d+) input ports? missing set_input_delay}]
  record no_output_delay [count_of $checks {There (?:is|are) (\d+) output ports? missing set_output_delay}]
  record loops         [count_of $checks {There (?:is|are) (\d+) combinational loops?}]
  puts $report [capture { report_checks -unconstrained -group_path_count 5 -fields {slew cap} -digits 1 }]

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------
  set sides [expr {$corner eq "SS" ? {max min} : {min}}]
  foreach side $sides {
    set name [dict get {max setup min hold} $side]
    step "timing $name"
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-3} { error "no $name paths were timed" }
    record ${name}_wns [in_ps $worst]
    record ${name}_tns [in_ps [sta::total_negative_slack_cmd $side]]
    record ${name}_violations [sta::endpoint_violation_count $side]
    puts $report [capture {
      report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pins} -digits 1
    }]
  }
  close $report
  step "done"

} message]

if {$status} {
  record error [string map {\n " "} $message]
}
record seconds [format %.0f [expr {([clock milliseconds] - $session_start) / 1000.0}]]
close $summary
exit $status
