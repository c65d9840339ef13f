# ==============================================================================
# report_timing.tcl
# Placed timing per clock and the worst paths
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] geometry.tcl]
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set corner slow
set file   $::env(REPORT_FILE)
set report [open $file w]

# Writes one line to the report and the log
proc note {text} {
  upvar report report
  puts $report $text
  puts $text
}

note "Placed timing of [$block getName] at stage $::env(REPORT_STAGE), corner $corner"
note "Constraints: derates, uncertainties and port delays as in the flow's SDC"
note ""

# ------------------------------------------------------------------------------
# Cells and utilization over the L
# ------------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}

# Area of the L
set core [l_outline core]
dict with core {}
set core_area [expr {($ux - $lx) * ($uy - $ly) - ($ux - $nx) * ($uy - $ny)}]

note [format "Cells                 %8d  (registers %d, SLVT %.1f%%)" $cells $flops [expr {100.0 * $slvt / $cells}]]
note [format "Cell area             %8.1f um2 (taps included)" $cell_area]
note [format "Macro area            %8.1f um2" $macro_area]
note [format "Core area of the L    %8.1f um2" $core_area]
note [format "Utilization           %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
note ""

# ------------------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------------------

# Unconstrained endpoints, ports without delays, unclocked registers, loops.
# Registers with several clocks are expected: the flow's constraints leave
# test_mode and scan_en free, so clk_test reaches every register too.
set clean [check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
  -loops -generated_clocks]

# Spare flip-flops have their clock pins tied low and are left out
with_output_to_variable unclocked {check_setup -verbose -no_clock}
foreach line [split $unclocked \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![string match eco_spare_* $pin]} {
    puts "unclocked register pin $pin"
    set clean 0
  }
}
note "Constraint check: [expr {$clean ? {clean} : {FAILED, see the log}}]"
note ""

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------

note [format "%-10s %10s %12s %10s %10s" Clock "WNS (ps)" "TNS (ps)" Failing Endpoints]
set worst {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -to $clock -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1]
  set wns 1e30
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$paths eq ""} {
    note [format "%-10s %10s %12.1f %10d %10d" $name - $tns $failing 0]
  } else {
    note [format "%-10s %10.1f %12.1f %10d %10d" $name $wns $tns $failing [llength $paths]]
  }
  set ranked {}
  foreach path $paths {
    lappend ranked [list [get_property $path slack] $path]
  }
  dict set worst $name [lrange [lsort -real -index 0 $ranked] 0 9]
}
note ""

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Stages are the cells between the launching and the capturing register
dict for {name ranked} $worst {
  note "Worst paths into $name"
  note [format "  %9s %6s  %-44s %s" "slack" stages startpoint endpoint]
  foreach entry $ranked {
    set path [lindex $entry 1]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
    set stages [expr {max([llength $cells] - 2, 0)}]
    note [format "  %9.1f %6d  %-44s %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  note ""
}
close $report

foreach clock [all_clocks] {
  report_checks -path_delay max -to $clock -corner $corner -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $file
}

if {!$clean && [info exists ::env(REPORT_STRICT)] && $::env(REPORT_STRICT)} {
  utl::error FLW 910 "Unconstrained or unclocked endpoints, see the constraint check."
}
