# ==============================================================================
# views_model.tcl
# laypnr settings for writing the timing models
# ==============================================================================

# laypnr times a gate's inputs that carry one signal as switching together,
# which takes up to 6 ps off an early arc. Sign-off times them one by one, so
# the models must too.
set_joint_inputs 0

# ------------------------------------------------------------------------------
# Slews of held nets
# ------------------------------------------------------------------------------

# laypnr gives a net that case analysis holds constant no slew, and leaves the
# arcs from held inputs out of a gate's output slew. Sign-off's timer computes
# every slew as if no case analysis were set, so a gate with a held input has
# that arc's slower edge (ring_in_frame in shift, up to 2 ps of setup). The
# slews are read with the case analysis lifted and set on every pin where they
# differ once it is back. A slew set on a driver reaches its loads unchanged,
# without the wire's share, so the loads of such a driver get theirs too.
set case_commands {}
set sdc [open $::env(VIEWS_MODEL_SDC)]
while {[gets $sdc line] >= 0} {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
    lappend case_commands [string trim $line] $objects
  }
}
close $sdc

proc pin_slews {pins} {
  set slews {}
  foreach pin $pins {
    lappend slews [list [get_property $pin slew_max_rise] [get_property $pin slew_min_rise] \
      [get_property $pin slew_max_fall] [get_property $pin slew_min_fall]]
  }
  return $slews
}

set model_pins [get_pins */*]
set held_slews [pin_slews $model_pins]
foreach {command objects} $case_commands {
  unset_case_analysis [subst $objects]
}
set free_slews [pin_slews $model_pins]
foreach {command objects} $case_commands {
  uplevel #0 $command
}

set changed {}
foreach pin $model_pins held $held_slews free $free_slews {
  foreach held_slew $held free_slew $free {
    if {abs($free_slew - $held_slew) > 0.001} {
      set name [get_full_name $pin]
      dict set changed $name 1
      if {[get_property $pin direction] eq "output"} {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
          dict set changed [get_full_name $load] 1
        }
      }
      break
    }
  }
}

set assigned 0
foreach pin $model_pins free $free_slews {
  if {![dict exists $changed [get_full_name $pin]]} {
    continue
  }
  foreach {edge side} {rise max rise min fall max fall min} free_slew $free {
    set_assigned_transition -$edge -$side $free_slew $pin
  }
  incr assigned
}
puts "views_model: slews of held nets set on $assigned of [llength $model_pins] pins"
