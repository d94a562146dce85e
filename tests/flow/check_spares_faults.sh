#!/usr/bin/env bash
# ============================================================================
# check_spares_faults.sh
# Planted faults that the spare check must catch
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
engine_odb=${SPARES_ENGINE_ODB:-$root/build/flow/gusto_engine/results/asap7/gusto_engine/base/3_place.odb}
top_odb=${SPARES_TOP_ODB:-$root/build/flow/gusto_dpi/results/asap7/gusto_dpi/base/3_place.odb}
check=$root/scripts/check_spares.tcl
for odb in "$engine_odb" "$top_odb"; do
  if [ ! -f "$odb" ]; then
    echo "FAULT TEST FAIL: $odb is missing"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# Planting
# ----------------------------------------------------------------------------
cat >"$work/plant.tcl" <<'EOF'
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set fault $::env(PLANT_FAULT)

# The spares are freed of dont_touch, which blocks editing them
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    $inst setDoNotTouch 0
  }
}

proc centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc remove_cells {block cells} {
  foreach inst $cells {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend names [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
  }
}

switch $fault {
  lone_group {
    # The group that alone covers the points farthest from every other one,
    # on a 2 um grid and leaving out points over the engines
    set names [dict keys $groups]
    set centres [lmap group $names { centre [dict get $groups $group] }]
    set engines {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "gusto_engine"} { lappend engines [$inst getBBox] }
    }
    set core [$block getCoreArea]
    set loss [dict create]
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x 2000} {
      for {set y [$core yMin]} {$y <= [$core yMax]} {incr y 2000} {
        set over 0
        foreach box $engines {
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set over 1 }
        }
        if {$over} continue
        set first Inf
        set second Inf
        set nearest ""
        foreach group $names point $centres {
          set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
          if {$distance < $first} {
            set second $first
            set first $distance
            set nearest $group
          } elseif {$distance < $second} {
            set second $distance
          }
        }
        if {![dict exists $loss $nearest] || $second > [dict get $loss $nearest]} {
          dict set loss $nearest $second
        }
      }
    }
    set victim [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]
    puts [format "removing group %s, which leaves a point %.2f um from the next group" \
      $victim [expr {[dict get $loss $victim] / $dbu}]]
    remove_cells $block [dict get $groups $victim]
  }
  low_area {
    # One gate of each kind is kept in every group, so only the area falls
    foreach inst [$block getInsts] {
      if {[regexp {^spare_[A-Za-z0-9]+_[a-z0-9]+_([0-9]+)$} [$inst getName] -> copy] && $copy > 0} {
        remove_cells $block [list $inst]
      }
    }
  }
  untied_input {
    set nand [$block findInst spare_g01_nand2_0]
    [$nand findITerm A] disconnect
  }
  foreign_input {
    set nor [$block findInst spare_g02_nor2_0]
    [$nor findITerm A] disconnect
    [$nor findITerm A] connect [[[$block findInst spare_g03_tielo] findITerm L] getNet]
  }
  missing_kind {
    remove_cells $block [lmap inst [dict get $groups g01] {
      if {[string match XOR2* [[$inst getMaster] getName]]} { set inst } else { continue }
    }]
  }
  skip_moved {
    # Every group near the skip select's gates moves 60 um towards the
    # core's middle row. The gates are those that the check takes.
    set gates [lmap inst [$block getInsts] {
      if {[string match *u_skip_select* [$inst getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
        set inst
      } else {
        continue
      }
    }]
    lassign [centre $gates] gate_x gate_y
    set core [$block getCoreArea]
    set shift [expr {$gate_y > ([$core yMin] + [$core yMax]) / 2 ? -60000 : 60000}]
    dict for {group cells} $groups {
      lassign [centre $cells] x y
      if {hypot($x - $gate_x, $y - $gate_y) > 15.0 * $dbu} continue
      puts "moving group $group"
      foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $shift}]
      }
    }
  }
  no_spares {
    dict for {group cells} $groups { remove_cells $block $cells }
  }
  rewired - output_used {
    # A logic net, as a change stage would reach it
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[string match spare_* [$source getName]] || [regexp {^TIE} [[$source getMaster] getName]]} continue
      break
    }
    set names [open $::env(PLANT_OUTPUT).names w]
    puts $names "logic [$source getName]"
    dict for {group cells} $groups {
      foreach inst $cells { puts $names "spare [$inst getName]" }
    }
    if {$fault eq "rewired"} {
      # Two gates of two groups leave their ties, as change 3 leaves them
      foreach name {spare_g04_nand2_0 spare_g05_nor2_0} {
        set gate [$block findInst $name]
        [$gate findITerm A] disconnect
        [$gate findITerm A] connect $net
        [$gate findITerm Y] connect [odb::dbNet_create $block planted_${name}_y]
        puts $names "rewired $name"
      }
    } else {
      # An inverter keeps its tied input and drives a net
      set gate [$block findInst spare_g03_inv_0]
      [$gate findITerm Y] connect [odb::dbNet_create $block planted_inverter_y]
      puts $names "rewired spare_g03_inv_0"
    }
    close $names
  }
  keepout_hole - keepout_beside - keepout_grown {
    # A group goes whose loss leaves a hole, points over 25 um from every
    # other group, that fits in 26 x 26 um. The keep-out moves onto the hole,
    # 16 um beside it, or grows to 60 um over it.
    set names [dict keys $groups]
    set centres [lmap group $names { centre [dict get $groups $group] }]
    set reach [expr {25 * $dbu}]
    set core [$block getCoreArea]
    set hole ""
    foreach victim $names point $centres {
      lassign $point victim_x victim_y
      set box {}
      for {set x [expr {$victim_x - 40 * $dbu}]} {$x <= $victim_x + 40 * $dbu} {set x [expr {$x + 2 * $dbu}]} {
        if {$x < [$core xMin] || $x > [$core xMax]} continue
        for {set y [expr {$victim_y - 40 * $dbu}]} {$y <= $victim_y + 40 * $dbu} {set y [expr {$y + 2 * $dbu}]} {
          if {$y < [$core yMin] || $y > [$core yMax]} continue
          set covered 0
          foreach group $names other $centres {
            if {$group ne $victim && hypot($x - [lindex $other 0], $y - [lindex $other 1]) <= $reach} {
              set covered 1
              break
            }
          }
          if {$covered} continue
          if {$box eq ""} {
            set box [list $x $y $x $y]
          } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
          }
        }
      }
      if {$box eq ""} continue
      lassign $box x1 y1 x2 y2
      if {$x2 - $x1 <= 26 * $dbu && $y2 - $y1 <= 26 * $dbu &&
          $x1 - 17 * $dbu >= [$core xMin] && $x2 + 17 * $dbu <= [$core xMax] &&
          $y1 - 17 * $dbu >= [$core yMin] && $y2 + 17 * $dbu <= [$core yMax]} {
        set hole [list $victim [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        break
      }
    }
    if {$hole eq ""} { error "no group leaves a hole that fits in the keep-out" }
    lassign $hole victim x y
    remove_cells $block [dict get $groups $victim]
    set half [expr {($fault eq "keepout_grown" ? 30 : 15) * $dbu}]
    if {$fault eq "keepout_beside"} { set x [expr {$x - 16 * $dbu}] }
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
    odb::dbBlockage_create $block [expr {round($x - $half)}] [expr {round($y - $half)}] \
      [expr {round($x + $half)}] [expr {round($y + $half)}]
    puts [format "removed group %s, keep-out centred at (%.2f, %.2f)" $victim [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  keepout_missing {
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(PLANT_OUTPUT)
EOF

plant() {
  local fault=$1 source=$2
  PLANT_FAULT=${fault#top_} PLANT_OUTPUT="$work/$fault.odb" \
    openroad -no_init -exit -no_splash <(printf 'read_db %s\nsource %s\n' "$source" "$work/plant.tcl") \
    >"$work/plant_$fault.log" 2>&1 || { echo "FAULT TEST FAIL: could not plant $fault"; cat "$work/plant_$fault.log"; exit 1; }
}

for fault in lone_group low_area untied_input foreign_input missing_kind skip_moved no_spares \
             keepout_hole keepout_beside keepout_grown keepout_missing; do
  plant $fault "$engine_odb"
done
for fault in top_lone_group top_rewired top_output_used; do
  plant $fault "$top_odb"
done

# ----------------------------------------------------------------------------
# Used spare lists
# ----------------------------------------------------------------------------
# Each list names cells of the top as change 3's stage would, with a comment
rewired=$(sed -n 's/^rewired //p' "$work/top_rewired.odb.names")
logic_cell=$(sed -n 's/^logic //p' "$work/top_rewired.odb.names")
if [ "$(wc -w <<<"$rewired")" -ne 2 ] || [ -z "$logic_cell" ]; then
  echo "FAULT TEST FAIL: the rewired plant named no cells"
  exit 1
fi
write_list() {
  local name=$1
  shift
  { echo "# spares used by change 3"; printf '%s\n' "$@"; } >"$work/$name.txt"
}
write_list used_all $rewired
write_list used_one $(head -n 1 <<<"$rewired")
write_list used_logic $rewired "$logic_cell"
write_list used_inverter spare_g03_inv_0

# The second set of every group that has two leaves each group whole and
# the free share under 2%. Both NAND2 of g02 leave a gap in the band.
write_list used_second $(sed -n 's/^spare \(spare_[A-Za-z0-9]*_[a-z0-9]*_1\)$/\1/p' "$work/top_rewired.odb.names")
write_list used_g02 spare_g02_nand2_0 spare_g02_nand2_1
write_list used_joined "$(echo $rewired)"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case runs in the background, SPARES_JOBS (default 4) at a time, and
# leaves its verdict in NAME.result. A clean case must end on SPARES PASS
# with exit 0, a fault must end on SPARES FAIL with the expected reason and
# a non-zero exit. A hole case must pass while points inside the keep-out
# are out of reach.
run_case() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  (
    env -u CHECK_ODB -u CHECK_ENGINE_ODB -u SPARES_USED "$@" openroad -no_init -exit -no_splash "$check" >"$work/$name.log" 2>&1
    status=$?
    last=$(tail -n 1 "$work/$name.log")
    inner=$(sed -n 's/^  inside the keep-outs .* worst \([0-9.]*\) um.*/\1/p' "$work/$name.log")
    if [ "$expect" = hole ] && ! awk -v inner="${inner:-0}" 'BEGIN { exit !(inner > 25) }'; then
      echo "MISSED  $name: the points inside the keep-out are in reach (${inner:-none} um), so the case shows nothing"
    elif [ "$expect" = pass ] || [ "$expect" = hole ]; then
      if [ $status -eq 0 ] && [ "$last" = "SPARES PASS" ]; then
        echo "PASSED  $name${inner:+ (inside the keep-outs, worst $inner um)}"
      else
        echo "MISSED  $name: a clean database gave '$last' (exit $status)"
      fi
    elif [ $status -eq 0 ]; then
      echo "MISSED  $name: the check passed"
    elif ! printf '%s\n' "$last" | grep -q -E -- "^SPARES FAIL: .*$pattern"; then
      echo "MISSED  $name: last line '$last' does not match '$pattern'"
    else
      echo "CAUGHT  $name: $(grep -m1 -o -E -- "$pattern.*" "$work/$name.log" | cut -c1-100)"
    fi >"$work/$name.result"
  ) &
}

parallel=${SPARES_JOBS:-4}
run_case engine_clean   pass ""                                CHECK_ODB="$engine_odb"
run_case top_clean      pass ""                                CHECK_ODB="$top_odb" CHECK_ENGINE_ODB="$engine_odb"
run_case lone_group     fail "worst distance .* is over"       CHECK_ODB="$work/lone_group.odb"
run_case top_lone_group fail "worst distance .* is over"       CHECK_ODB="$work/top_lone_group.odb" CHECK_ENGINE_ODB="$engine_odb"
run_case low_area       fail "spare share .* is below"         CHECK_ODB="$work/low_area.odb"
run_case untied_input   fail "input spare_g01_nand2_0/A is open" CHECK_ODB="$work/untied_input.odb"
run_case foreign_input  fail "input spare_g02_nor2_0/A is not on a tie cell of group g02" CHECK_ODB="$work/foreign_input.odb"
run_case missing_kind   fail "group g01 lacks XOR2"            CHECK_ODB="$work/missing_kind.odb"
run_case skip_moved     fail "kept module \*u_skip_select\* has [01] spare groups" CHECK_ODB="$work/skip_moved.odb"
run_case no_spares      fail "no spare cells"                  CHECK_ODB="$work/no_spares.odb"
run_case keepout_hole   hole ""                                CHECK_ODB="$work/keepout_hole.odb"
run_case keepout_beside fail "worst distance .* is over"       CHECK_ODB="$work/keepout_beside.odb"
run_case keepout_grown  fail "is not the 30 x 30 um keep-out"  CHECK_ODB="$work/keepout_grown.odb"
run_case keepout_missing fail "expected the keep-out as the one placement blockage, found 0" CHECK_ODB="$work/keepout_missing.odb"
run_case top_no_keepout fail "the engine database holds 0 placement blockages" \
  CHECK_ODB="$top_odb" CHECK_ENGINE_ODB="$work/keepout_missing.odb"
run_case no_engine_odb  fail "without the engine database"     CHECK_ODB="$top_odb"
run_case missing_odb    fail "is missing"                      CHECK_ODB="$work/absent.odb"
run_case no_odb         fail "CHECK_ODB is not set"            CHECK_UNUSED=1

# Used spare lists at the top
top_case() {
  local name=$1 expect=$2 pattern=$3 odb=$4 list=$5
  run_case "$name" "$expect" "$pattern" CHECK_ODB="$work/$odb.odb" CHECK_ENGINE_ODB="$engine_odb" \
    ${list:+SPARES_USED="$work/$list"}
}
top_case listed_clean       pass ""                                             top_rewired     used_all.txt
top_case used_unlisted      fail "input spare_g05_nor2_0/A is not on a tie cell of group g05" top_rewired used_one.txt
top_case rewired_no_list    fail "input spare_g04_nand2_0/A is not on a tie cell of group g04" top_rewired ""
top_case listed_logic       fail "listed cell .* is not a spare cell of gusto_dpi" top_rewired    used_logic.txt
top_case missing_list       fail "used spare list .*absent.txt can't be read"   top_rewired     absent.txt
top_case joined_names       fail "is not one instance name"                     top_rewired     used_joined.txt
top_case output_unlisted    fail "output spare_g03_inv_0/Y drives"              top_output_used ""
top_case output_listed      pass ""                                             top_output_used used_inverter.txt
top_case listed_share       fail "free spare share .* is below"                 top_rewired     used_second.txt
top_case listed_reach       fail "worst distance .* is over"                    top_rewired     used_g02.txt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
wait
cases=28
cat "$work"/*.result
results=$(ls "$work"/*.result | wc -l)
missed=$(cat "$work"/*.result | grep -c '^MISSED')
if [ "$results" -ne $cases ]; then
  echo "FAULT TEST FAIL: only $results of $cases cases gave a verdict"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "FAULT TEST FAIL: $missed cases went wrong"
  exit 1
fi
echo "FAULT TEST PASS"
