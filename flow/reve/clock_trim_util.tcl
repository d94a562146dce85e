# ============================================================================
# clock_trim_util.tcl
# Shared steps of the routed clock trims
# ============================================================================

proc trim_buffer_like {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {![$master isBlock] && $inputs == 1 && $outputs == 1}
}

proc trim_signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc trim_is_flop {inst} {
  expr {[string match *DF* [[$inst getMaster] getName]] && [$inst findITerm CLK] ne "NULL"}
}

# Arrivals at the slow corner on extracted parasitics, in a session of its
# own (clock_arrivals.tcl), with the named pins' arrivals added. swap_env
# holds the TRIM_SWAP_* settings of threshold swaps, if any.
proc trim_arrivals {odb pins {swap_env {}} {stem arrivals}} {
  set trim_dir $::env(OBJECTS_DIR)/clock_trim
  set findings $trim_dir/$stem.txt
  set openroad_exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
  exec env {*}$swap_env TRIM_ODB=$odb TRIM_SPEF=$trim_dir/$stem.spef \
    TRIM_SDC=[lindex $::env(ECO_SDC_FILES) 0] TRIM_LIB_FILES=$::env(SLOW_LIB_FILES) \
    TRIM_FINDINGS=$findings TRIM_PINS=$pins \
    $openroad_exe -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(GUSTO_FLOW)/reve/clock_arrivals.tcl >@ stdout 2>@ stderr
  if {![file exists $findings]} {
    error "no arrivals from clock_arrivals.tcl"
  }
  return $findings
}
