# ==============================================================================
# port_timing.tcl
# Setup, hold and clock-to-output of each port on the routed layout
# ==============================================================================

source [file join [file dirname [info script]] load_layout.tcl]

# The model's constraints without their port delays, which are set below for
# each clock in turn. OpenSTA can crash once an input delay with a reference
# pin is replaced, so those commands are never run here. Loads are kept.
set loads {}
set sdc [open $::env(VIEWS_MODEL_SDC)]
set command ""
while {[gets $sdc line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} {
    continue
  }
  if {[regexp {^set_(input|output)_delay\s} $words]} {
    continue
  }
  if {[regexp {^set_load\s+(\S+)\s+\[get_ports\s+(\S+)\]} $words -> load pattern]} {
    lappend loads $pattern $load
  }
  uplevel #0 $words
}
close $sdc

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_corner_spef

# The model leaves clock uncertainty to its user
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# ------------------------------------------------------------------------------
# Ports against each clock
# ------------------------------------------------------------------------------

# Lines: check, port, clock, data edge, value in ps, and the load of an
# output in fF. setup and hold are the model's constraints (the data's time
# before and after the clock edge at the clock port), late and early the
# arrival at an output after that edge.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports && [get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# A path end has its slack; its arrival is that of its last point
proc arrival_of {path} {
  get_property [lindex [get_property $path points] end] arrival
}

set out [open $::env(VIEWS_PORT_TIMING) w]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max]
      if {[llength $path] && [get_property $path slack] < 1e9} {
        set value [expr {$period - [get_property $path slack]}]
        puts $out [format "setup %s %s %s %.3f" $name $clock $edge $value]
      }
      set path [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min]
      if {[llength $path] && [get_property $path slack] < 1e9} {
        set value [expr {-[get_property $path slack]}]
        puts $out [format "hold %s %s %s %.3f" $name $clock $edge $value]
      }
    }
  }

  foreach port $outputs {
    set name [get_full_name $port]
    set load 0.0
    foreach {pattern value} $loads {
      if {[string match $pattern $name]} {
        set load $value
      }
    }
    foreach edge {rise fall} {
      foreach {side check} {max late min early} {
        set path [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
        if {[llength $path] && [get_property $path slack] < 1e9} {
          puts $out [format "%s %s %s %s %.3f %s" $check $name $clock $edge [arrival_of $path] $load]
        }
      }
    }
  }
}
close $out
