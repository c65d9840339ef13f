# ==============================================================================
# clock_gates.tcl
# Inferred clock gates sized by fanout, on the scan enable
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The scan enable of the flops, scan_en qualified by test_mode (scan_swap.tcl)
set scan_enable [$block findNet scan_shift_enable]
if {$scan_enable eq "NULL"} {
  utl::error FLW 923 "No scan_shift_enable net: the scan flops are swapped first."
}

# Synthesis infers ICGx1 in RVT with its test enable tied low. The gated
# registers must shift with the rest of the chain, so SE goes to the scan
# enable of the flops. The OCC's own gates are sized in the RTL and stay.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && ![regexp {^u_occ_(core|cnv)[./]} [$inst getName]]} {
    lappend gates $inst
  }
}

set sizes {}
set joined 0
foreach inst $gates {

  # Size by the clock pins that the gate drives, as the clock gate wrapper
  # does: x1 up to 8, x2 up to 32, x3 up to 64, else x4
  set loads 0
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
  }
  if {$loads <= 8} {
    set drive 1
  } elseif {$loads <= 32} {
    set drive 2
  } elseif {$loads <= 64} {
    set drive 3
  } else {
    set drive 4
  }
  set master [$db findMaster ICGx${drive}_ASAP7_75t_L]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 920 "Clock gate [$inst getName] cannot become ICGx${drive}_ASAP7_75t_L."
  }
  dict incr sizes x$drive

  # Test enable
  set se [$inst findITerm SE]
  set tie [$se getNet]
  $se disconnect
  $se connect $scan_enable
  incr joined

  # A tie cell left without loads goes
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    utl::error FLW 921 "Clock gate [$inst getName] was left at ICGx1_ASAP7_75t_R."
  }
  if {[string match ICG* [[$inst getMaster] getName]] && ![regexp {^u_occ_(core|cnv)[./]} [$inst getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      utl::error FLW 922 "Clock gate [$inst getName] has its test enable off the scan enable."
    }
  }
}
puts "Clock gates: $joined on the scan enable, by size $sizes"
