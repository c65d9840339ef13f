# ==============================================================================
# synth.tcl
# gatesyn synthesis of chem at the slow corner
# ==============================================================================

# Words: top module, LANES, output folder, then the RTL files
set rtl [lassign $argv top lanes out]
file mkdir $out

# Speed grade settings from the environment, by default the 1.0 GHz part's
proc grade_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set constraints      [grade_setting SYNTH_SDC constraints/chem_flow.sdc]
set core_uncertainty [grade_setting SYNTH_CORE_UNCERTAINTY 130.0]
set leak_price       [grade_setting SYNTH_LEAK_PRICE 0.4]
set effort           [grade_setting SYNTH_EFFORT {}]

set_thread_count 4

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells at SS in three flavours. SLVT is priced up below, so that it
# takes only the latest paths and stays far below a quarter of the cells.
set cells $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $cells/asap7sc7p5t_${family}_${vt}_SS_nldm_*]
  }
}

# Memories last, since the first library sets the units (ps, fF)
foreach macro {fakeram_256x128 fakeregfile_32x46 fakeram7_128x64} {
  read_liberty $cells/$macro.lib
}

# Flip-flops are held to DFFHQNx1 and x2, which the scan step swaps for SDFH.
# Scan flip-flops and the platform's small cells are barred too.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top -parameter LANES=$lanes {*}$rtl

# Registers keep the names and polarity of the RTL for the equivalence check,
# and equal or constant ones are not joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from load enables. The test enable SE is tied low here and is
# joined to scan_en in the scan step.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

read_sdc -read_dir /opt/signoff $constraints

# Synthesis target only, never a sign-off constraint: clk_core is built with
# 100 ps of setup uncertainty over the 30 ps of the constraints, which leaves
# room for the clock tree, wires and routing on the engines' lane sums.
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The leakiest twin of a cell counts as 40% larger, not 4%, which keeps SLVT
# to the latest paths.
set_layout_estimate -figures [list leak_price $leak_price]

synthesize -stages $out/stages {*}[expr {$effort eq {} ? {} : [list -effort $effort]}]

write_netlist -flat $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/usage.rpt

# Worst setup slack inside each clock, by a timing with ideal clocks and
# unbuffered wide nets, which layout buffers
set report [open $out/slack.rpt w]
puts $report "# worst setup endpoint between registers of each clock"
close $report
foreach clock {clk_core clk_cnv clk_ring clk_test} {
  set report [open $out/slack.rpt a]
  puts -nonewline $report [format "%-10s " $clock]
  close $report
  report_checks -from [get_clocks $clock] -to [get_clocks $clock] -format end >> $out/slack.rpt
}

# Cells by unit. Registers, memories and instantiated cells carry the name of
# their top-level instance; other logic is shared out equally among the units
# whose cells it feeds, and logic that feeds only ports counts for the top.
set named [dict create]
set owners [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string first . $name] > 0} {
    dict lappend named [lindex [split $name .] 0] $cell
  } else {
    dict set owners $name {}
  }
}
foreach unit [dict keys $named] {
  set pins [get_pins -of_objects [dict get $named $unit] -filter "direction == input"]
  foreach cell [get_fanin -to $pins -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $owners $name]} {
      dict lappend owners $name $unit
    }
  }
}
set units [dict create $top 0.0]
dict for {unit cells} $named {
  dict incr units $unit [llength $cells]
}
dict for {name feeds} $owners {
  set feeds [lsort -unique $feeds]
  if {![llength $feeds]} {
    dict set units $top [expr {[dict get $units $top] + 1.0}]
  }
  foreach unit $feeds {
    dict set units $unit [expr {[dict get $units $unit] + 1.0 / [llength $feeds]}]
  }
}
set report [open $out/cells.rpt w]
puts $report [format "%-20s %10s" unit cells]
set total 0.0
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-20s %10.0f" $unit [dict get $units $unit]]
  set total [expr {$total + [dict get $units $unit]}]
}
puts $report [format "%-20s %10.0f" total $total]
close $report
