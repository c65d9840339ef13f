# ==============================================================================
# check_layout.tcl
# Libraries, layout and parasitics of the own timing checks
# ==============================================================================

# Sourced by the checks that time the routed layout in openroad. Inputs from
# the environment: CHECK_DEF, CHECK_CORNER, CHECK_REPORT (whose folder keeps
# the library copies), CHECK_RC and CHECK_SPEF or CHECK_SPEF_OUT.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram_256x128 fakeregfile_32x46 fakeram7_128x64}

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------

proc read_layout {} {
  global platform macros

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  # The platform's library files of each corner. The ICG cells' falling arc
  # from CLK to GCLK has a condition (ENA or SE). Where a case constant makes
  # it true (scan_en held at 1 in shift, the controllers' enable held at 1 in
  # func), OpenSTA drops the unconditioned rising arc, and the registers behind
  # the gate would see no clock. The condition is taken off in a copy in the
  # build folder.
  set process [dict get {ss SS ff FF tt TT} $::env(CHECK_CORNER)]
  set copies  [file join [file dirname $::env(CHECK_REPORT)] lib]
  file mkdir $copies
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                       OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      set path $platform/lib/NLDM/asap7sc7p5t_$file
      if {![file isfile $path]} {
        fail "no library $path"
      }
      read_liberty $path
    }

    set path $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    if {[catch {open $path} handle]} {
      fail "no library $path"
    }
    set text [read $handle]
    close $handle
    set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$gates != 10} {
      fail "$path: $gates ICG outputs found, 10 expected"
    }
    set copy $copies/[file tail $path]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
  }

  # The memories have a typical view only, used at every corner
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  read_def $::env(CHECK_DEF)
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc read_parasitics {} {
  global platform

  switch $::env(CHECK_RC) {
    spef {
      if {![info exists ::env(CHECK_SPEF)] || ![file isfile $::env(CHECK_SPEF)]} {
        fail "no parasitics file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : {}}]"
      }
      read_spef $::env(CHECK_SPEF)
    }
    extract {
      # An unrouted layout extracts to nothing, which would pass every limit
      set routed 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
          set routed 1
          break
        }
      }
      if {!$routed} {
        fail "$::env(CHECK_DEF) has no routed wires to extract"
      }
      # The timer takes the extraction only from a SPEF
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      if {![info exists ::env(CHECK_SPEF_OUT)]} {
        fail "CHECK_SPEF_OUT must name the file that keeps the extraction"
      }
      write_spef $::env(CHECK_SPEF_OUT)
      read_spef $::env(CHECK_SPEF_OUT)
    }
    placement {
      # Estimates from placement, while no routed layout exists
      source $platform/setRC.tcl
      estimate_parasitics -placement
    }
    default {
      fail "CHECK_RC must be spef, extract or placement, not $::env(CHECK_RC)"
    }
  }
}
