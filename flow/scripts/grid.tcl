# The power grid's recipe, shared by the grid stage and the drop estimate
# (scripts/ir_estimate.tcl): supplies, the core grid and the SRAM grid,
# from the level's settings. A connection is lower and upper layer, then
# optionally a cut pitch and further add_pdn_connect options.
proc define_grids {} {
  global grid_pin_layer grid_straps grid_connects sram_masters macro_halo
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  # CORE GRID
  # M1 and M2 rails under the rows and straps above, the top layer being
  # the block's supply pins. Straps stop at the bus bands' obstructions.
  define_pdn_grid -name core -pins $grid_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach strap $grid_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  # Single straps at set offsets, as layer, width, spacing and offset:
  # pairs that the regular pitch leaves out, such as the ones beside the
  # engine's bus bands (grid_single_straps, if the level sets it).
  set single_straps [expr {[info exists ::grid_single_straps] ? $::grid_single_straps : {}}]
  foreach strap $single_straps {
    lassign $strap layer width spacing offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [expr {4 * ($width + $spacing)}] -offset $offset -number_of_straps 1
  }
  foreach connect $grid_connects {
    lassign $connect lower upper cut_pitch options
    add_pdn_connect -grid core -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? "" : [list -cut_pitch $cut_pitch]}] {*}$options
  }

  # SRAM GRID
  # The macros' supply pins are M4 bars across their width, reached by the
  # M5 straps that pass over them, and by the level's own straps over the
  # macros (sram_grid_straps, as grid_straps), if it sets any.
  define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo
  set sram_straps [expr {[info exists ::sram_grid_straps] ? $::sram_grid_straps : {}}]
  foreach strap $sram_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid sram -layers {M4 M5}
  if {[llength $sram_straps]} {
    add_pdn_connect -grid sram -layers {M5 M6}
  }
}
