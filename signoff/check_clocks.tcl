# ==============================================================================
# check_clocks.tcl
# Insertion, skew and tree slew of the clocks
# ==============================================================================

source [file join [file dirname [info script]] check_layout.tcl]

# Inputs from the environment, besides CHECK_SPEF and CHECK_SPEF_OUT
foreach name {CHECK_DEF CHECK_SDC CHECK_MODE CHECK_CORNER CHECK_RC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DEF CHECK_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# Limits in ps. Insertion is judged with the late on-chip variation derate
# that timing at SS applies, which the constraints must set to at least 5%.
set insertion_limit 350.0
set late_derate     1.05
set skew_limit      80.0
set skew_clocks     {clk_core clk_cnv}

# The controllers' own registers hang on the raw pin clock ahead of the gate,
# by design, so they count for insertion but not for the balanced tree's skew.
set skew_exclude {u_occ_core[./]* u_occ_cnv[./]*}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

read_layout

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clock path slew limits are recorded on their way into the timer
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach word $args {
      if {[string is double -strict $word]} {
        set value $word
      } elseif {![string match -* $word]} {
        lappend objects $word
      }
    }
    if {$value eq "" || [llength $objects] == 0} {
      fail "set_max_transition $args: no value or no clocks"
    }
    foreach object $objects {
      foreach clock $object {
        dict set ::clock_slew_limits [get_name $clock] $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "constraints $::env(CHECK_SDC) not read: $message"
}

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_parasitics

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Sinks are the register clock pins and the memories' clock pins that a
# clock reaches. A pin that some clock reaches and whose cell passes no
# clock on is a leaf. Leaves that are neither kind are reported.
proc arrival_of {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value in {INF -INF}} {
    return ""
  }
  return $value
}

# The clock nets as the timer's objects (OpenROAD returns the database's)
proc clock_nets {} {
  set nets {}
  foreach net [sta::find_all_clk_nets] {
    set found [get_nets -quiet [$net getName]]
    if {[llength $found] != 1} {
      fail "clock net [$net getName] not found by name"
    }
    lappend nets $found
  }
  return $nets
}

proc sinks {} {
  set found {}
  set others {}
  set unclocked {}
  foreach net $::clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set passes 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        if {[llength [get_property $output clocks]] > 0} {
          set passes 1
        }
      }
      if {$passes} {
        continue
      }
      set macro [expr {[get_property $cell ref_name] in $::macros}]
      if {![get_property $pin is_register_clock] && !$macro} {
        lappend others [get_full_name $pin]
        continue
      }
      set arrival [arrival_of $pin]
      if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      foreach clock $clocks {
        lappend found [list [get_name $clock] [get_full_name $pin] $arrival [get_name $cell]]
      }
    }
  }
  return [list $found $others $unclocked]
}

set clock_nets [clock_nets]

# Every clock net must carry parasitics from the SPEF: one of another layout
# leaves nets out, and those would time as ideal wires
if {$::env(CHECK_RC) ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [split [sta::redirect_string_end] "\n"]
  set bare {}
  foreach net $clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {" [get_full_name $pin]" in $unannotated} {
        lappend bare [get_full_name $net]
      }
    }
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] clock nets without parasitics, first [lindex $bare 0]"
  }
}
lassign [sinks] derated others unclocked

# Every register clock pin must be reached, or a clock would be missing,
# except a spare flip-flop's, which a tie cell holds low
set registers [all_registers -edge_triggered -clock_pins]
set reached [dict create]
foreach sink $derated {
  dict set reached [lindex $sink 1] 1
}
set missing {}
set spares 0
foreach pin $registers {
  if {![dict exists $reached [get_full_name $pin]]} {
    set tied 0
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 1
      }
    }
    if {$tied} {
      incr spares
      continue
    }
    lappend missing [get_full_name $pin]
  }
}

# Plain arrivals, without the on-chip variation derates, for the spread and
# skew of the tree and beside the derated insertion
unset_timing_derate
lassign [sinks] nominal

# ------------------------------------------------------------------------------
# Tree slew
# ------------------------------------------------------------------------------

set slew_faults {}
set worst_slew [dict create]
dict for {clock limit} $clock_slew_limits {
  set worst 0.0
  set over 0
  foreach net $::clock_nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > $limit && [incr over] <= 10} {
        lappend slew_faults [format "%s slew %.1f ps at %s over %.1f ps" $clock $slew [get_full_name $pin] $limit]
      }
    }
  }
  if {$over > 10} {
    lappend slew_faults [format "%s slew over %.1f ps at %d more pins" $clock $limit [expr {$over - 10}]]
  }
  dict set worst_slew $clock $worst
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set faults {}
set report [open $::env(CHECK_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}

line [format "corner %s, mode %s, parasitics %s" $corner $mode $::env(CHECK_RC)]
line [format "%-9s %6s %9s %9s %9s %9s %9s  %s" clock sinks "min ps" "plain ps" "derated" "skew ps" "slew ps" "worst derated sink"]

foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set arrivals {}
  set tree {}
  set worst_pin ""
  set worst 0.0
  foreach sink $nominal {
    lassign $sink name pin arrival cell
    if {$name ne $clock} {
      continue
    }
    lappend arrivals $arrival
    if {$arrival >= $worst} {
      set worst $arrival
      set worst_pin $pin
    }
    set excluded 0
    foreach pattern $skew_exclude {
      if {[string match $pattern $cell]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend tree $arrival
    }
  }
  set derated_max 0.0
  set derated_pin ""
  foreach sink $derated {
    if {[lindex $sink 0] eq $clock && [lindex $sink 2] >= $derated_max} {
      set derated_max [lindex $sink 2]
      set derated_pin [lindex $sink 1]
    }
  }
  if {[llength $arrivals] == 0} {
    line [format "%-9s %6d %9s %9s %9s %9s %9s" $clock 0 - - - - -]
    continue
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set skew "-"
  if {[llength $tree] > 1} {
    set skew [format "%.1f" [expr {[tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree]}]]
  }
  set slew [expr {[dict exists $worst_slew $clock] ? [format "%.1f" [dict get $worst_slew $clock]] : "-"}]
  line [format "%-9s %6d %9.1f %9.1f %9.1f %9s %9s  %s" $clock [llength $arrivals] $low $high $derated_max $skew $slew $derated_pin]

  # A derated figure short of the plain one times the derate means that the
  # constraints left the derate out, and the limit would be judged too kindly.
  # Half a percent is left for the port drivers' own delays.
  if {$derated_max < $high * ($late_derate - 0.005)} {
    lappend faults [format "%s derated insertion %.1f ps is not %.2f x the plain %.1f ps" \
      $clock $derated_max $late_derate $high]
  }
  if {$derated_max > $insertion_limit} {
    lappend faults [format "%s insertion %.1f ps derated (%.1f ps plain) at %s over %.1f ps" \
      $clock $derated_max $high $derated_pin $insertion_limit]
  }
  if {$clock in $skew_clocks && $skew ne "-" && $skew > $skew_limit} {
    lappend faults [format "%s skew %s ps over %.1f ps" $clock $skew $skew_limit]
  }
}

if {[dict size $clock_slew_limits] == 0} {
  line "no clock path slew limit in the constraints"
}
if {$spares > 0} {
  line "$spares spare flip-flops with the clock pin tied low, not counted"
}
set faults [concat $faults $slew_faults]
foreach pin [lrange $missing 0 9] {
  lappend faults "register clock pin $pin is reached by no clock"
}
if {[llength $missing] > 10} {
  lappend faults "[expr {[llength $missing] - 10}] more register clock pins are reached by no clock"
}
foreach pin [lrange $unclocked 0 9] {
  lappend faults "clock pin $pin has no rising clock arrival"
}
if {[llength $others] > 0} {
  line [format "%d other clock leaves (not judged), first %s" [llength $others] [lindex $others 0]]
}

foreach fault $faults {
  line "FAIL  $fault"
}
if {[llength $faults] > 0} {
  close $report
  exit 1
}
line "PASS  $corner $mode"
close $report
exit 0
