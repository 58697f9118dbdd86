source flow/scripts/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set mode $::env(MODE)
read_db $out_dir/$stage.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "final"} {
  read_spef $out_dir/final.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# HAND-OFF CONSTRAINTS
# The mode's SDC as sign-off reads it: the flow's read_constraints frees
# the test controls for hold repair, so the file is read directly here and
# the functional mode keeps scan_en and test_mode at 0. The port budgets
# are resolved on this layout's clock arrival.
read_sdc constraints/${design}_$mode.sdc
write_sdc $out_dir/${design}_$mode.sdc
