# ============================================================================
# scan_util.tcl
# Scan flop swap and chain stitching by odb
# ============================================================================

# The flow's own scan commands do not work on ASAP7, so flops are swapped to
# their scan twins here and stitched by location after global placement.
# SDFHx1 has only QN, so every chain inverts from one flop to the next.

# Timing repair at the floorplan can move a flop to SLVT, and its twin is
# the RVT scan flop all the same, as the plan keeps flops RVT.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx[123]_ASAP7_75t_(R|SL)$} $master_name -> edge]} {
    return "SDF${edge}x1_ASAP7_75t_R"
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc has_async_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {RESETN SETN RESET SET}} { return 1 }
  }
  return 0
}

proc is_pass_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { return "" }
  return [list pin $iterm]
}

proc input_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { return "" }
  return $iterm
}

# Port that a clock pin is fed from, through buffers and clock gates. The
# answer is kept for each clock net, since every flop of a net asks again.
proc clock_source {inst {depth 0}} {
  set clock_pin [input_iterm $inst CLK]
  if {$clock_pin eq ""} { set clock_pin [input_iterm $inst A] }
  if {$clock_pin eq "" || $depth > 32} { return "unknown" }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} { return "none" }
  set key [$net getId]
  if {[info exists ::clock_source_of($key)]} { return $::clock_source_of($key) }

  set driver [net_driver $net]
  if {$driver eq ""} {
    set source "none"
  } else {
    lassign $driver kind object
    if {$kind eq "port"} {
      set source [$object getName]
    } elseif {[[[$object getInst] getMaster] isBlock]} {
      set source "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } else {
      set source [clock_source [$object getInst] [expr {$depth + 1}]]
    }
  }
  set ::clock_source_of($key) $source
  return $source
}

# Flops in the combinational fan-in of a data pin, a few levels deep
proc fanin_flops {inst {levels 4}} {
  set found {}
  set frontier [list [[input_iterm $inst D] getNet]]
  for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [net_driver $net]
      if {$driver eq "" || [lindex $driver 0] eq "port"} continue
      set source [[lindex $driver 1] getInst]
      if {[is_flop $source]} { lappend found $source; continue }
      if {[[$source getMaster] isBlock]} continue
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  return $found
}

# Flops reached from an output through single-fanout gates
proc fanout_flops {inst {levels 3}} {
  set net [[$inst findITerm QN] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    if {$net eq "NULL"} { return {} }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return {} }
    set load [[lindex $loads 0] getInst]
    if {[is_flop $load]} { return [list $load] }
    set outputs [lmap iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else { continue }
    }]
    if {[llength $outputs] != 1} { return {} }
    set net [[lindex $outputs 0] getNet]
  }
  return {}
}

# Reset synchronizer flops carry an asynchronous pin. The first stage of a
# synchronizer takes data from a flop of another clock and feeds only the
# second stage, which tells it apart from held data that a handshake reads.
proc scan_exclusion {inst} {
  if {[string match spare_* [$inst getName]]} { return "spare flop" }
  if {[$inst getName] in $::scan_port_registers} { return "handshake port register" }
  if {[has_async_pin $inst]} { return "reset synchronizer" }
  set clock [clock_source $inst]
  set foreign 0
  foreach source [fanin_flops $inst] {
    if {[clock_source $source] ne $clock} { set foreign 1 }
  }
  if {!$foreign} { return "" }
  set next [fanout_flops $inst]
  if {[llength $next] == 1 && [clock_source [lindex $next 0]] eq $clock} {
    return "synchronizer first stage"
  }
  return ""
}

# The handshake port registers stay out of the chains, so that they hold
# their reset values while both resets are held in shift mode.
set ::scan_handshake_ports {s_axis_tready ev_valid ahb_hreadyout ahb_hresp}
set ::scan_port_registers {}

# Flops that drive the named output ports, through at most four inverters
# or buffers. Every port must be found, so that a renamed port cannot leave
# its register in a chain unnoticed.
proc port_registers {block port_names} {
  set found {}
  foreach port_name $port_names {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      error "no output port $port_name"
    }
    set inst ""
    set net  [$bterm getNet]
    for {set depth 0} {$depth <= 4} {incr depth} {
      lassign [net_driver $net] kind iterm
      if {$kind ne "pin"} {
        set inst ""
        break
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] || ![is_pass_cell $inst]} break
      set input [input_iterm $inst A]
      if {$input eq ""} {
        set inst ""
        break
      }
      set net [$input getNet]
    }
    if {$inst eq "" || ![is_flop $inst]} {
      error "output port $port_name is not driven by a flop"
    }
    lappend found [$inst getName]
  }
  return $found
}

# The top's handshake port registers, or none at a level without those ports
proc handshake_port_registers {block} {
  if {[$block findBTerm [lindex $::scan_handshake_ports 0]] eq "NULL"} {
    return {}
  }
  return [port_registers $block $::scan_handshake_ports]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
proc swap_scan_flops {block scan_enable_port} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    set twin_name  [scan_twin $old_master]
    if {$twin_name eq ""} {
      if {[is_flop $inst] && ![is_scan_flop $inst]} {
        lappend kept [list [$inst getName] $old_master [scan_exclusion $inst]]
      }
      continue
    }
    set reason [scan_exclusion $inst]
    if {$reason ne ""} {
      lappend kept [list [$inst getName] $old_master $reason]
      continue
    }
    set name      [$inst getName]
    set data_net  [[$inst findITerm D] getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    set out_net   [[$inst findITerm QN] getNet]
    set module    [$inst getModule]
    odb::dbInst_destroy $inst

    set twin [$db findMaster $twin_name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      set new_inst [odb::dbInst_create $block $twin $name $module]
    } else {
      set new_inst [odb::dbInst_create $block $twin $name]
    }
    [$new_inst findITerm D]   connect $data_net
    [$new_inst findITerm CLK] connect $clock_net
    [$new_inst findITerm SE]  connect $enable_net
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "${name}_qn"]
    }
    [$new_inst findITerm QN]  connect $out_net
    # Until the chains are stitched each flop shifts its own output
    [$new_inst findITerm SI]  connect $out_net
    incr swapped
  }
  utl::info FLW 911 "scan swap: $swapped flops to their scan twins, [llength $kept] left out"
  foreach entry $kept {
    utl::info FLW 912 "not scanned: [join $entry {, }]"
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in vertical stripes, one for each chain, snaking through
# each stripe so that consecutive flops are neighbours.
proc order_into_chains {flops chain_count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    list $inst {*}[inst_center $inst]
  }]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lsort -integer -index 2 [lrange $by_x $first $last]]
    set row_height 2160
    set ordered {}
    set rows [dict create]
    foreach entry $stripe {
      dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
    }
    set flip 0
    foreach row [lsort -integer [dict keys $rows]] {
      set entries [lsort -integer -index 1 [dict get $rows $row]]
      if {$flip} { set entries [lreverse $entries] }
      foreach entry $entries { lappend ordered [lindex $entry 0] }
      set flip [expr {!$flip}]
    }
    lappend chains $ordered
  }
  return $chains
}

# Net feeding a scan output port, followed back through its port buffers to
# the constant that the RTL ties it to.
proc tied_output_load {bterm} {
  set net [$bterm getNet]
  set load $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return [list $load $net] }
    set source [[lindex $driver 1] getInst]
    if {![is_pass_cell $source]} { return [list $load $net] }
    set load [input_iterm $source A]
    set net [$load getNet]
  }
  return [list $load $net]
}

proc remove_unloaded_ties {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set loaded 1 }
    }
    if {!$loaded} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Stitches one chain from an input net to an output load. The load is the
# scan output port or the scan input pin of a hardened block.
proc stitch_chain {block flops in_net out_load} {
  set previous $in_net
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set load [lindex $out_load 0]
  $load disconnect
  if {![string match *dbBTerm* $load]} {
    $load connect $previous
    return
  }

  # A port whose tie had no output buffer gets one here, so that the
  # chain's last flop drives no port directly
  set base [string map {[ _ ] {}} [$load getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}_buffer]
  set pin_box [$load getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block ${base}_buffered]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $load connect $port_net
}

proc scan_flops_on_clock {block clock_port} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_source $inst] eq $clock_port} {
      lappend found $inst
    }
  }
  return $found
}
