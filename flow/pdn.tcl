# ==============================================================================
# pdn.tcl
# Power grid from the rails to the M8 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M8

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Mesh
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.50

# Straps to the block's supply pins. Nine pairs on M8, the first 1.4 um from
# the south edge of the core and the last 1.6 um from the north edge: with
# seven pairs at 21.6 um the top 15 um had no M8, and VSS dropped 3.08% at
# the north tap macros, fed along M7 alone.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 3.00
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 18.36 -offset 1.42

# Four history macros of 12 mW each, in two pairs, draw more current than the
# core straps alone were sized for. With HISTORY_STRAPS set, M7 pairs run
# between the core's over each pair of history macros and its channel, at
# half the core pitch there, so that each macro has as many M7 straps as one
# had in Release 1.1. M7 carries few signals over the macros, whose pins are
# on M4.
if {[info exists ::env(HISTORY_STRAPS)] && $::env(HISTORY_STRAPS)} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set engine [lindex [split [$inst getName] .] 0]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {[dict exists $spans $engine]} {
      lassign [dict get $spans $engine] low high
      set x0 [expr {min($x0, $low)}]
      set x1 [expr {max($x1, $high)}]
    }
    dict set spans $engine [list $x0 $x1]
  }
  dict for {engine span} $spans {
    lassign $span x0 x1
    set first [expr {8.40 + ceil(($x0 - $core_x - 8.40) / 10.80) * 10.80}]
    set count [expr {int(floor(($x1 - $core_x - 1.632 - $first) / 10.80)) + 1}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset $first \
      -number_of_straps $count
    puts [format "History straps over %s: %d M7 pairs from %.2f um" $engine $count [expr {$core_x + $first}]]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via array between M6 and M7 leaves its cuts 34 nm apart, where
# the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the whole macro. M5 straps cross
# them and join the mesh on M6. The grid's halo is kept inside the rows' halo,
# so that the core straps still reach the first rail beside the macro.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeregfile_32x46 fakeram7_128x64} \
  -halo {1 1 1 1}

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.50

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
