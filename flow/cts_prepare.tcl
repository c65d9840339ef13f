# ==============================================================================
# cts_prepare.tcl
# SRAM clock pins taken off the clock nets before the tree
# ==============================================================================

set block [ord::get_db_block]

# The tree builder puts every SRAM on a macro tree of its own, clocked well
# ahead of the registers, which costs hold buffers at each SRAM input. Their
# clock pins are taken off before the tree and hung on the register tree
# after it (cts_macro_clocks.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![sta::is_clock $pin]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::macro_clock_pins]} {
  utl::error FLW 940 "No SRAM clock pin found on a clock net."
}
foreach entry $::macro_clock_pins {
  puts "SRAM clock pin off its net before the tree: [join $entry { }]"
}
