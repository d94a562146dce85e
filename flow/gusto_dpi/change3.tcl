# ============================================================================
# change3.tcl
# Change 3 on the routed revision B top
# ============================================================================

# REVC_START_DIR holds the routed revision B results. The stage writes
# 6_1_fill.odb of the revision C variant, with the list of spare cells that
# it used, its gate list and a net-by-net wiring comparison beside it.
source $::env(GUSTO_FLOW)/common/eco_route.tcl

set start_dir  $::env(REVC_START_DIR)
set result_dir $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)
read_db $start_dir/6_final.odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Longest new connection of a spare gate. The held BODY_END decode of an
# engine sits by its holding flops. In the top with the 8-entry event queue,
# placement puts both engines' holding flops between x = 159 and 211 um,
# while engine 0's busy net reaches the band only at x = 50 um, so engine
# 0's busy gate joins the spare buffer on that net 86.5 um away (run 40's
# revision B top; 48.1 um at most on the tops of release 3.0). The guard
# stops a mapping beyond 90 um, and the sign-off command's timing,
# electrical and equivalence checks judge the routed result.
set reach_um 90.0

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Names in the database keep the escapes of the flattened netlist.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}]
}

# The QN net of the one flop whose name matches the pattern. Every flop of
# the top is a scan flop with QN only, so the net carries the register's
# inverse.
proc register_inverse {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\\\$" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register matching $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$inst findITerm Q] ne "NULL"} {
    error "[plain_name $inst] ([[$inst getMaster] getName]) is not a flop with QN only"
  }
  if {[$pin getNet] eq "NULL"} {
    error "[plain_name $inst]/QN is unconnected"
  }
  return [$pin getNet]
}

# The held copy of an engine's event bit: the merge's holding flop whose D
# input the engine's ev_data pin reaches through combinational gates. The
# flattened netlist numbers these flops across both engines, so they are
# found from the engine's pin, not by name. Synthesis may build the select
# in front of the flop from one gate or from several (a NOR2, an AO21 and an
# inverter for ev_data[61] in the top with the 8-entry event queue), so the
# search goes forward one gate level at a time, repeaters included, and
# takes the holding flops at the first level that reaches any. Exactly one
# must be found there. The sign-off command's equivalence check proves the
# changed netlist equal to the one synthesized from revision C's patched
# RTL, so a wrong flop fails there.
proc held_event_inverse {engine pin_name} {
  set frontier [list [[$engine findITerm $pin_name] getNet]]
  set seen [dict create]
  set found {}
  for {set level 0} {$level < 8 && [llength $found] == 0 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach load [input_loads $net] {
        set gate [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [regexp {^u_event_merge\.held_data\[} [plain_name $gate]]} {
          lappend found $gate
          continue
        }
        set output [$gate findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend next [$output getNet]
      }
    }
    set frontier $next
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "expected one holding flop behind [$engine getName]/$pin_name, found [llength $found]"
  }
  set pin [[lindex $found 0] findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[plain_name [lindex $found 0]] has no connected QN"
  }
  return [$pin getNet]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gusto_engine"} {
    if {![regexp {^u_engine([0-9]+)$} [$inst getName] -> index]} {
      error "engine instance [$inst getName] does not follow u_engineN"
    }
    lappend engines $index
  }
}
set engines [lsort -integer $engines]
if {[llength $engines] != 2} {
  error "expected two engines, found [llength $engines]"
}

set sources [dict create]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set sources address_n$bit [register_inverse "u_core_regs\\.cfg_addr\\\[$bit\\\]\\S*"]
}

foreach e $engines {
  set engine [$block findInst u_engine$e]
  dict set sources working$e [[$engine findITerm busy] getNet]
  dict set sources held_n$e [register_inverse "u_event_merge\\.held\\\[$e\\\]\\S*"]
  set net [[$engine findITerm ev_ready] getNet]
  while {$net ne [dict get $sources held_n$e]} {
    set driver [lindex [concat {*}[lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [list]}}]] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "u_engine$e/ev_ready is not driven by the merge's held\[$e\] flop"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Event word bits 61:58 hold the type, taken from ev_data[63:60]
  foreach bit {58 59 60 61} {
    dict set sources type_n${bit}_$e [held_event_inverse $engine "ev_data\[[expr {$bit + 2}]\]"]
  }

  # The read bit reaches the response multiplexer through repeaters, so the
  # change goes in after the last of them.
  set net [[$engine findITerm {cfg_rdata[0]}] getNet]
  while 1 {
    set loads [input_loads $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      continue
    }
    break
  }
  foreach load [input_loads $net] {
    if {[string match gusto_engine [[[$load getInst] getMaster] getName]]} {
      error "read bit of u_engine$e reaches another engine on [$net getName]"
    }
  }
  dict set sources read$e $net
}

foreach name [dict keys $sources] {
  if {[llength [[dict get $sources $name] getBTerms]] != 0} {
    error "source $name is on [[dict get $sources $name] getName], which reaches a port"
  }
}

# ----------------------------------------------------------------------------
# Gate list
# ----------------------------------------------------------------------------
# Each gate: name, spare kind, function, then pin and source pairs. A source
# is a net of the table above, the output of an earlier gate, or the tie of
# the spare's own group. The address decode is shared, and each engine gets
# its held BODY_END decode, its busy and the read bit. The engine's busy net
# also feeds the dispatcher's selection, a core-clock path, so a spare buffer
# beside its existing load drives the new connection, and the net itself
# gains one buffer input. Tapped directly, the new wire to engine 0's busy
# gate (82.2 um in run 40's revision B top) cost the path from u_engine0/busy
# to the dispatcher 10.1 ps of setup at SS.
#   offset_zero_n = (access_address[7:0] != 0)
#   end_held      = held & held_data[61:58] == BODY_END (4'b0011)
#   working_b     = working, repeated
#   busy_n        = !(working | end_held)
#   status_bit    = read | (offset_zero & busy)
set gates {
  addr_01       nand2 "address[1:0] != 0"     {A address_n0 B address_n1}
  addr_23       nand2 "address[3:2] != 0"     {A address_n2 B address_n3}
  addr_45       nand2 "address[5:4] != 0"     {A address_n4 B address_n5}
  addr_67       nand2 "address[7:6] != 0"     {A address_n6 B address_n7}
  addr_low_zero nor2  "address[3:0] == 0"     {A addr_01 B addr_23}
  addr_high_zero nor2 "address[7:4] == 0"     {A addr_45 B addr_67}
  offset_zero_n nand2 "address[7:0] != 0"     {A addr_low_zero B addr_high_zero}
}
foreach e $engines {
  lappend gates \
    type_high$e  nand2 "held_data[$e][61:60] != 0"           [list A type_n61_$e B type_n60_$e] \
    type_low$e   nor2  "held_data[$e][59:58] == 3"           [list A type_n59_$e B type_n58_$e] \
    held_end$e   nor2  "held[$e] & held_data[$e][61:60] == 0" [list A held_n$e B type_high$e] \
    working_b$e  buf   "engine busy[$e], repeated"           [list A working$e] \
    busy_n$e     aoi22 "!(engine_busy[$e])"                  [list A1 held_end$e A2 type_low$e B1 working_b$e B2 tiehi] \
    read_n$e     inv   "!cfg_rdata[$e][0]"                   [list A read$e] \
    status_bit$e oai22 "cfg_rdata[$e][0] | offset_zero & engine_busy[$e]" [list A1 offset_zero_n A2 busy_n$e B1 read_n$e B2 tielo]
}

# ----------------------------------------------------------------------------
# Free spare gates
# ----------------------------------------------------------------------------
# A spare is free while every input is on its group's ties and its output
# drives nothing.
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+)_(tiehi|tielo)$} [$inst getName] -> group kind]} {
    dict set tie_nets $group $kind [[$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] getNet]
  }
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+?)_(nand2|nor2|inv|aoi22|oai22|xor2|buf)_[0-9]+$} [$inst getName] -> group kind]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [input_loads $net]] != 0} { set tied 0 }
    } elseif {$net eq "NULL" || !([dict exists $tie_nets $group tiehi] && $net eq [dict get $tie_nets $group tiehi]) \
                && !([dict exists $tie_nets $group tielo] && $net eq [dict get $tie_nets $group tielo])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind [list $inst $group]
  }
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# Gates are mapped in order, each to the free spare of its kind nearest the
# pins it joins. A source net is joined at its pin nearest the response
# multiplexer, where the read bits' loads sit, since a long net such as an
# engine's busy already runs there. A gate's output is joined at its spare,
# and the read bit's loads at their own pins.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]])} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      } else {
        lappend points [center $inst]
      }
    }
  }
  return $points
}

set anchor_x 0.0
set anchor_y 0.0
set anchor_count 0
foreach e $engines {
  foreach load [input_loads [dict get $sources read$e]] {
    lassign [center [$load getInst]] x y
    set anchor_x [expr {$anchor_x + $x}]
    set anchor_y [expr {$anchor_y + $y}]
    incr anchor_count
  }
}
set anchor [list [expr {$anchor_x / $anchor_count}] [expr {$anchor_y / $anchor_count}]]

proc tap_point {net reference} {
  set best {}
  set best_distance Inf
  foreach point [net_points $net] {
    set distance [distance_um $point $reference]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "net [$net getName] has no pin"
  }
  return $best
}

# An AOI22 with both second inputs tied high is a NOR2, and an OAI22 with
# both second inputs tied low is a NAND2, so either stands in where its
# gates of that kind nearby cannot be spared.
set substitutes [dict create \
  nor2  {aoi22 {A A1 B B1 ties {A2 tiehi B2 tiehi}}} \
  nand2 {oai22 {A A1 B B1 ties {A2 tielo B2 tielo}}}]

set mapped [dict create]

# Every group keeps at least one free gate of each kind, so that the groups
# still cover the core for a later change.

# A substitute is taken only where it saves more than this much distance,
# so the AOI22 and OAI22 cells stay free for the gates that need them
set substitute_penalty_um 10.0
foreach {gate kind function pins} $gates {
  # Source nets are joined at the pin nearest the gate's other inputs, or
  # nearest the multiplexer where all inputs are source nets
  set points {}
  foreach {pin source} $pins {
    if {$source ni {tiehi tielo} && ![dict exists $sources $source]} {
      lappend points [center [lindex [dict get $mapped $source] 0]]
    }
  }
  set reference $anchor
  if {[llength $points] > 0} {
    set reference [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  }
  foreach {pin source} $pins {
    if {[dict exists $sources $source]} {
      lappend points [tap_point [dict get $sources $source] $reference]
    }
  }
  if {[regexp {^status_bit([0-9]+)$} $gate -> e]} {
    foreach load [input_loads [dict get $sources read$e]] {
      lappend points [center [$load getInst]]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set target [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

  set best {}
  set best_cost Inf
  foreach option [concat [list [list $kind {}]] [expr {[dict exists $substitutes $kind] ? [list [dict get $substitutes $kind]] : {}}]] {
    lassign $option option_kind -
    foreach candidate [expr {[dict exists $free $option_kind] ? [dict get $free $option_kind] : {}}] {
      set group [lindex $candidate 1]
      if {[llength [lsearch -all -index 1 [dict get $free $option_kind] $group]] < 2} continue
      set distance [distance_um [center [lindex $candidate 0]] $target]
      set cost [expr {$option_kind eq $kind ? $distance : $distance + $substitute_penalty_um}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $candidate
        set best_distance $distance
        set best_option $option
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $kind is left for $gate"
  }
  lassign $best_option used_kind pin_map
  set remaining {}
  foreach candidate [dict get $free $used_kind] {
    if {$candidate ne $best} { lappend remaining $candidate }
  }
  dict set free $used_kind $remaining

  # A substitute takes the gate's inputs on its first two pins and ties the rest
  if {$used_kind ne $kind} {
    set used_pins {}
    foreach {pin source} $pins {
      lappend used_pins [dict get $pin_map $pin] $source
    }
    lappend used_pins {*}[dict get $pin_map ties]
    set pins $used_pins
  }

  # Reach: the longest new connection, where a source net can be joined at
  # any of its pins
  set spare_point [center [lindex $best 0]]
  set reach 0.0
  foreach {pin source} $pins {
    if {$source in {tiehi tielo}} continue
    if {[dict exists $sources $source]} {
      set nearest Inf
      foreach point [net_points [dict get $sources $source]] {
        set nearest [expr {min($nearest, [distance_um $spare_point $point])}]
      }
    } else {
      set nearest [distance_um $spare_point [center [lindex [dict get $mapped $source] 0]]]
    }
    set reach [expr {max($reach, $nearest)}]
  }
  if {[regexp {^status_bit([0-9]+)$} $gate -> e]} {
    foreach load [input_loads [dict get $sources read$e]] {
      set reach [expr {max($reach, [distance_um $spare_point [center [$load getInst]]])}]
    }
  }
  puts [format "change 3: %-15s on %-20s at (%.1f, %.1f), %.1f um from its target, reach %.1f um" $gate [[lindex $best 0] getName] \
    {*}[lmap v [center [lindex $best 0]] {expr {$v / $dbu}}] $best_distance $reach]
  if {$reach > $reach_um} {
    error [format "%s on %s is %.1f um from a pin it joins, beyond %.1f um" $gate [[lindex $best 0] getName] $reach $reach_um]
  }
  dict set mapped $gate [list {*}$best $reach $used_kind $pins]
}

# ----------------------------------------------------------------------------
# Wiring before the change
# ----------------------------------------------------------------------------
# Each net's wiring as a sorted list of layer, rectangle and via entries
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
set before [dict create]
foreach net $signal_nets {
  dict set before [$net getName] [wire_shapes $net]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set changed [dict create]
proc mark_changed {net} {
  dict set ::changed [$net getName] $net
}

# The spares are dont_touch, so each is released for its own edits only
foreach {gate kind function -} $gates {
  lassign [dict get $mapped $gate] inst group reach kind pins
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {$source in {tiehi tielo}} {
      set net [dict get $tie_nets $group $source]
    } elseif {[dict exists $sources $source]} {
      set net [dict get $sources $source]
    } else {
      set net [[[lindex [dict get $mapped $source] 0] findITerm Y] getNet]
    }
    if {[$iterm getNet] eq $net} continue
    if {[$net isDoNotTouch] || [[$iterm getNet] isDoNotTouch]} {
      error "[$inst getName]/$pin: net [$net getName] or [[$iterm getNet] getName] is dont_touch"
    }
    mark_changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark_changed $net
  }

  # The read bit's old loads move to the status bit
  set output [$inst findITerm Y]
  set net [odb::dbNet_create $block change3_$gate]
  if {$net eq "NULL"} {
    error "net change3_$gate already exists"
  }
  $output connect $net
  mark_changed $net
  if {[regexp {^status_bit([0-9]+)$} $gate -> e]} {
    set read_net [dict get $sources read$e]
    foreach load [input_loads $read_net] {
      if {[$load getInst] eq [lindex [dict get $mapped read_n$e] 0]} continue
      $load disconnect
      $load connect $net
    }
    mark_changed $read_net
  }
  $inst setDoNotTouch 1
}

foreach net [eco_listed_nets] {
  mark_changed $net
}

foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Holding every other net as special wires for this route crashed the
# router in its write-back to this database (a double free after it had
# reached 0 violations). The route therefore runs as change 2's did, and
# the comparison below lists every net whose wiring moved.
puts "change 3: [dict size $changed] nets to route"

set drc_report $report_dir/5_change3_drc.rpt
eco_detailed_route "change 3" $drc_report

if {![design_is_routed]} {
  error "change 3 left unrouted nets"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  error "change 3 routed with $violations violations (see $drc_report)"
}

# ----------------------------------------------------------------------------
# Wiring after the change
# ----------------------------------------------------------------------------
# Nets outside the change whose wiring differs shape for shape from
# revision B's are listed as moved.
set moved {}
set kept 0
foreach net $signal_nets {
  set name [$net getName]
  if {[dict exists $changed $name]} continue
  if {[wire_shapes $net] ne [dict get $before $name]} {
    lappend moved $name
  } else {
    incr kept
  }
}

set handle [open $report_dir/change3_wiring.rpt w]
puts $handle "# Net-by-net wiring against the routed revision B top"
puts $handle [format "%-12s %d" kept $kept]
puts $handle [format "%-12s %d" changed [dict size $changed]]
puts $handle [format "%-12s %d" moved [llength $moved]]
foreach name [lsort [dict keys $changed]] {
  set shapes [wire_shapes [$block findNet $name]]
  set vias [llength [lsearch -all -index 0 $shapes via]]
  puts $handle [format "changed %-40s %4d segments %4d vias" $name [expr {[llength $shapes] - $vias}] $vias]
}
foreach name $moved {
  puts $handle "moved $name"
}
close $handle

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set handle [open $result_dir/change3_spares.txt w]
puts $handle "# Spare cells that change 3 uses, one a line"
foreach {gate kind function pins} $gates {
  puts $handle [[lindex [dict get $mapped $gate] 0] getName]
}
close $handle

set handle [open $report_dir/change3_gates.rpt w]
puts $handle [format "%-15s %-22s %-22s %10s  %s" gate spare master "reach_um" function]
foreach {gate kind function pins} $gates {
  lassign [dict get $mapped $gate] inst group reach
  puts $handle [format "%-15s %-22s %-22s %10.2f  %s" $gate [$inst getName] [[$inst getMaster] getName] $reach $function]
}
close $handle
puts "change 3: [expr {[llength $gates] / 4}] spare gates, wiring of $kept other nets unchanged, [llength $moved] moved"

write_db $result_dir/6_1_fill.odb
file copy -force $start_dir/6_final.sdc $result_dir/6_1_fill.sdc
puts "change 3 written to $result_dir/6_1_fill.odb"
