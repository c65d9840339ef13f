# ==============================================================================
# check_capture_enable.tcl
# Fall of scan_en to the scan and test enables before the first capture pulse
# ==============================================================================

# In capture each clock controller takes the fall of scan_en into a two-flop
# synchronizer on its PLL clock, and its first pulse reaches the registers no
# earlier than three PLL periods after the edge at which the first stage
# (trigger_meta) takes the fall (Llanes-CHEM Specification, section 2.3; the
# controller's bench asserts that no pulse comes within three periods of the
# fall). By that pulse every scan flip-flop's SE pin and every clock gate's
# test enable in the controller's domain must be low and set up, and so must
# the controller's own gate enable and clock select, which the fall opens.
#
# The sign-off modes hold scan_en by case analysis, so this check frees it in
# capture and holds the two controllers' clock selects on the PLL clock
# instead, which keeps every register on the clock that it has in capture. For
# the domain of each controller, with times from the fall at the pin:
#
#   a_trig   earliest arrival of the fall at trigger_meta's D pin (early
#            derate), less the flop's hold time where that is positive
#   L_trig   latest clock arrival at trigger_meta's clock pin (late derate)
#   E1       the first edge that takes the fall: its source time is at least
#            a_trig - L_trig
#   pin      arrival of the fall (late derate) plus setup and the setup
#            uncertainty must be at most E1 + 3 periods + the pin's earliest
#            clock arrival
#
# The timer computes this as a setup check of three periods from scan_en, given
# an input delay of L_trig - a_trig on the domain's clock. The select has no
# timing check of its own: its arrival must come before the first pulse's
# earliest arrival at the multiplexer's PLL input.
#
# Inputs from the environment: CHECK_DEF, CHECK_SDC (the part's capture
# constraints), CHECK_CORNER, CHECK_RC with CHECK_SPEF, CHECK_REPORT, and
# CHECK_CAPTURE_PERIODS to replace the three periods (for the fault run only).

source [file join [file dirname [info script]] check_layout.tcl]

foreach name {CHECK_DEF CHECK_SDC CHECK_CORNER CHECK_RC CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DEF CHECK_SDC} {
  if {![file isfile $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}

set corner  $::env(CHECK_CORNER)
set periods 3
if {[info exists ::env(CHECK_CAPTURE_PERIODS)] && $::env(CHECK_CAPTURE_PERIODS) ne ""} {
  set periods $::env(CHECK_CAPTURE_PERIODS)
  if {![string is integer -strict $periods] || $periods < 0} {
    fail "CHECK_CAPTURE_PERIODS must be a whole number, not $periods"
  }
}

# The domains and their controllers
set domains {clk_core u_occ_core clk_cnv u_occ_cnv}

# ------------------------------------------------------------------------------
# Layout, constraints and parasitics
# ------------------------------------------------------------------------------

read_layout
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "constraints $::env(CHECK_SDC) not read: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# Seconds from the timer's path objects to ps
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc one_pin {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] != 1} {
    fail "[llength $pins] pins match $pattern, one expected"
  }
  return $pins
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# The clocks of every register clock pin as the mode's constraints give them
set register_clock_pins [all_registers -edge_triggered -clock_pins]
set held_clocks [dict create]
foreach pin $register_clock_pins {
  dict set held_clocks [get_full_name $pin] [clock_names $pin]
}
if {[dict size $held_clocks] == 0} {
  fail "no register clock pins"
}
if {[lsearch -exact [get_property [get_ports scan_en] direction] input] < 0} {
  fail "scan_en is not an input port"
}

# ------------------------------------------------------------------------------
# Trigger and clock select of each controller, scan_en free
# ------------------------------------------------------------------------------

unset_case_analysis [get_ports scan_en]

set faults {}
set rows {}
set launch [dict create]

foreach {clock occ} $domains {
  set period [get_property [get_clocks $clock] period]
  set trigger_d  [one_pin "$occ.trigger_meta*/D"]
  set trigger_ck [one_pin "$occ.trigger_meta*/CLK"]

  unset_input_delay [get_ports scan_en]
  set_input_delay 0.0 -clock $clock [get_ports scan_en]

  set ends [find_timing_paths -path_delay min -fall_from [get_ports scan_en] -to $trigger_d]
  if {[llength $ends] != 1} {
    fail "$clock: [llength $ends] hold paths from the fall of scan_en to [get_full_name $trigger_d], one expected"
  }
  set end [lindex $ends 0]
  set a_trig [ps [$end data_arrival_time]]
  set hold   [ps [$end margin]]
  set l_trig [get_property $trigger_ck arrival_max_rise]
  if {![string is double -strict $l_trig] || $l_trig in {INF -INF}} {
    fail "$clock: no clock arrival at [get_full_name $trigger_ck]"
  }
  set offset [expr {$l_trig - $a_trig + max(0.0, $hold)}]
  dict set launch $clock $offset

  # The select of the multiplexer, with the fall given the input delay
  set_input_delay $offset -clock $clock [get_ports scan_en]
  set pll_input [one_pin "$occ.u_mux.u_cell/A1"]
  set pulse [get_property $pll_input arrival_min_rise]
  if {![string is double -strict $pulse] || $pulse in {INF -INF}} {
    fail "$clock: no clock arrival at [get_full_name $pll_input]"
  }
  set pulse [expr {$pulse + $periods * $period}]
  set select_pins [get_pins -quiet "$occ.u_mux.u_cell/A2 $occ.u_mux.u_cell/B2"]
  if {[llength $select_pins] != 2} {
    fail "$clock: the select pins of $occ.u_mux.u_cell not found"
  }
  set worst_select ""
  foreach pin $select_pins {
    set arrival -INF
    foreach edge {rise fall} {
      set value [get_property $pin arrival_max_$edge]
      if {[string is double -strict $value] && $value ni {INF -INF} && ($arrival eq "-INF" || $value > $arrival)} {
        set arrival $value
      }
    }
    if {$arrival eq "-INF"} {
      fail "$clock: the fall of scan_en does not reach [get_full_name $pin]"
    }
    if {$worst_select eq "" || $arrival > [lindex $worst_select 1]} {
      set worst_select [list [get_full_name $pin] $arrival]
    }
  }
  lassign $worst_select pin arrival
  dict set rows $clock trigger [list $a_trig $hold $l_trig $offset $period]
  dict set rows $clock select [list $pin [expr {$arrival - $offset}] [expr {$pulse - $offset}]]
}

# ------------------------------------------------------------------------------
# Registers kept on their capture clocks
# ------------------------------------------------------------------------------

unset_input_delay [get_ports scan_en]
foreach {clock occ} $domains {
  set_case_analysis 0 [one_pin "$occ.u_mux.u_cell/B2"]
  set_case_analysis 1 [one_pin "$occ.u_mux.u_cell/A2"]
}
set moved 0
foreach pin $register_clock_pins {
  set name [get_full_name $pin]
  if {[clock_names $pin] ne [dict get $held_clocks $name]} {
    if {[incr moved] <= 5} {
      lappend faults "clock pin $name has clocks {[clock_names $pin]} with scan_en free, {[dict get $held_clocks $name]} in capture"
    }
  }
}
if {$moved > 5} {
  lappend faults "[expr {$moved - 5}] more register clock pins have other clocks with scan_en free"
}

# ------------------------------------------------------------------------------
# Scan enables and test enables
# ------------------------------------------------------------------------------

# Every SE pin of a scan flip-flop or clock gate, by the domain of its clock
# pin. An SE pin tied to a constant (the controllers' own gates, spare cells)
# is counted apart.
proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set enables [dict create]
set counts [dict create]
foreach pin [get_pins -quiet */SE] {
  set cell [get_cells -of_objects $pin]
  set ref  [get_property $cell ref_name]
  if {[string match SDF* $ref]} {
    set kind scan
  } elseif {[string match ICG* $ref]} {
    set kind gate
  } else {
    continue
  }
  if {[tied $pin]} {
    dict incr counts "$kind tied"
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  set clocks [expr {[llength $clock_pin] == 1 ? [clock_names $clock_pin] : {}}]
  if {[llength $clocks] != 1} {
    lappend faults "[get_full_name $pin] has clocks {$clocks} in capture, one expected"
    continue
  }
  set clock [lindex $clocks 0]
  dict lappend enables $clock $pin
  dict incr counts "$kind $clock"
}

set_multicycle_path -setup $periods -from [get_ports scan_en] -to [get_clocks {clk_core clk_cnv}]

foreach {clock occ} $domains {
  if {![dict exists $enables $clock]} {
    fail "$clock: no scan or test enable pins"
  }
  set pins [dict get $enables $clock]
  set offset [dict get $launch $clock]
  unset_input_delay [get_ports scan_en]
  set_input_delay $offset -clock $clock [get_ports scan_en]

  set ends [find_timing_paths -path_delay max -fall_from [get_ports scan_en] \
              -through [get_pins scan_shift_gate/Y] -to $pins \
              -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set worst_arrival ""
  set least ""
  set low_bound ""
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {[get_name [get_property $end endpoint_clock]] ne $clock} {
      continue
    }
    if {[dict exists $reached $pin]} {
      continue
    }
    set arrival [expr {[ps [$end data_arrival_time]] - $offset}]
    set bound   [expr {[ps [$end data_required_time]] - $offset}]
    set slack   [ps [$end slack]]
    dict set reached $pin 1
    if {$worst_arrival eq "" || $arrival > [lindex $worst_arrival 1]} {
      set worst_arrival [list $pin $arrival $bound]
    }
    if {$least eq "" || $slack < [lindex $least 1]} {
      set least [list $pin $slack $arrival $bound]
    }
    if {$low_bound eq "" || $bound < $low_bound} {
      set low_bound $bound
    }
    if {$slack < 0.0} {
      dict incr counts "late $clock"
    }
  }
  set missing {}
  foreach pin $pins {
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing] > 0} {
    lappend faults "$clock: [llength $missing] enable pins not reached from scan_en through scan_shift_gate, first [lindex $missing 0]"
  }

  # The controller's gate enable, which the fall opens
  set enable [one_pin "$occ.u_gate.*u_cell/ENA"]
  set gate_ends [find_timing_paths -path_delay max -fall_from [get_ports scan_en] -to $enable]
  if {[llength $gate_ends] != 1} {
    fail "$clock: [llength $gate_ends] paths from the fall of scan_en to [get_full_name $enable], one expected"
  }
  set end [lindex $gate_ends 0]
  dict set rows $clock gate [list [get_full_name $enable] [expr {[ps [$end data_arrival_time]] - $offset}] \
                               [expr {[ps [$end data_required_time]] - $offset}]]
  dict set rows $clock enables [list [llength $pins] $worst_arrival $least $low_bound]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}

line [format "corner %s, mode capture with scan_en falling, parasitics %s, first pulse %d periods after the edge that takes the fall" \
        $corner $::env(CHECK_RC) $periods]
line "times in ps from the fall at the scan_en pin; bound = the first pulse at the pin's clock pin, less setup and setup uncertainty"
foreach {clock occ} $domains {
  lassign [dict get $rows $clock trigger] a_trig hold l_trig offset period
  line [format "%s: period %.1f, fall at %s.trigger_meta %.1f (hold %.1f), its clock %.1f, so the first taking edge at the source from %.1f" \
          $clock $period $occ $a_trig $hold $l_trig [expr {-$offset}]]
  lassign [dict get $rows $clock enables] count worst_arrival least low_bound
  set scan [expr {[dict exists $counts "scan $clock"] ? [dict get $counts "scan $clock"] : 0}]
  set gate [expr {[dict exists $counts "gate $clock"] ? [dict get $counts "gate $clock"] : 0}]
  if {$worst_arrival eq ""} {
    lappend faults "$clock: no path from the fall of scan_en to its $count enable pins"
    continue
  }
  lassign $worst_arrival pin arrival bound
  line [format "%-9s %5d scan enables, %4d test enables: latest arrival %8.1f at %s (bound %.1f), lowest bound %.1f" \
          $clock $scan $gate $arrival $pin $bound $low_bound]
  lassign $least pin slack arrival bound
  line [format "%-9s least slack %+.1f at %s (arrival %.1f, bound %.1f)" $clock $slack $pin $arrival $bound]
  if {$slack < 0.0} {
    lappend faults [format "%s: %d enable pins late, worst %s by %.1f ps" $clock [dict get $counts "late $clock"] $pin [expr {-$slack}]]
  }
  lassign [dict get $rows $clock gate] pin arrival bound
  line [format "%-9s gate enable %s: arrival %.1f, bound %.1f, slack %+.1f" $clock $pin $arrival $bound [expr {$bound - $arrival}]]
  if {$arrival > $bound} {
    lappend faults [format "%s: gate enable %s late by %.1f ps" $clock $pin [expr {$arrival - $bound}]]
  }
  lassign [dict get $rows $clock select] pin arrival bound
  line [format "%-9s clock select %s: arrival %.1f, first pulse at the PLL input %.1f, slack %+.1f" \
          $clock $pin $arrival $bound [expr {$bound - $arrival}]]
  if {$arrival > $bound} {
    lappend faults [format "%s: clock select %s late by %.1f ps" $clock $pin [expr {$arrival - $bound}]]
  }
}
foreach kind {scan gate} {
  if {[dict exists $counts "$kind tied"]} {
    line [format "%d %s enable pins tied to a constant, not timed" [dict get $counts "$kind tied"] \
            [expr {$kind eq "scan" ? "scan" : "test"}]]
  }
}
foreach key [lsort [dict keys $counts]] {
  if {[regexp {^(scan|gate) (\S+)$} $key -> kind clock] && $clock ni {clk_core clk_cnv tied}} {
    line [format "%d %s enable pins on %s, not at-speed in capture, not timed" [dict get $counts $key] \
            [expr {$kind eq "scan" ? "scan" : "test"}] $clock]
  }
}

foreach fault $faults {
  line "FAIL  $fault"
}
if {[llength $faults] > 0} {
  close $report
  exit 1
}
line "PASS  $corner capture"
close $report
exit 0
