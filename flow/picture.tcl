# ==============================================================================
# picture.tcl
# Picture of the placed or routed L
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Display settings apply only inside the viewer, which runs this once and closes
proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # The routed picture shows wires and no cell names
  if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
  }

  # Cells to mark, one colour a group of name patterns, over the cells and
  # the clock nets alone so that the marks stay visible
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    set group 0
    foreach patterns $::env(PICTURE_HIGHLIGHT) {
      foreach pattern $patterns {
        select -type Inst -name $pattern -highlight $group
      }
      incr group
    }
  }

  set width 1600
  if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
  }
  gui::fit
  save_image -width $width $::env(PICTURE_FILE)
}

gui::show draw false
