source flow/scripts/load.tcl
load_checkpoint 3_scan_swap

# SUPPLIES, CORE GRID AND SRAM GRID
source flow/scripts/grid.tcl
define_grids

# BLOCK GRID
# A hardened block's supply pins are its top straps, joined from above.
# The core grid's straps on that layer stay off the block, whose open bands
# belong to the buses: the layer is obstructed over it while the grid is
# built.
set block [ord::get_db_block]
set block_covers {}
if {[llength $block_grid_connect]} {
  lassign $block_grid_connect lower upper cut_pitch
  define_pdn_grid -name blocks -macro -cells $block_masters
  add_pdn_connect -grid blocks -layers [list $lower $upper] -cut_pitch $cut_pitch
  set cover_layer [[ord::get_db_tech] findLayer $lower]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      set box [$inst getBBox]
      lappend block_covers [odb::dbObstruction_create $block $cover_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

pdngen
foreach cover $block_covers {
  odb::dbObstruction_destroy $cover
}
thin_grid_over_macros

# CHECK
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out_dir/4_pdn.odb
