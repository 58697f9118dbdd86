# POST-ROUTE REPAIR (ECO), SECOND STAGE
# The repaired database of the first stage (eco.tcl), with its guides and
# without the wires that are to be routed again, is routed in detail,
# filled, and timed on its extraction. The timing data is loaded only
# after the route, so that the router has the process's memory to itself.
source flow/scripts/load.tcl
source flow/scripts/extract.tcl
read_db $out_dir/11_eco_repair.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# ROUTE
# The router stops after eco_route_iterations rounds (the design's
# setting), or after DETAILED_ROUTE_ITERATIONS where that is set. Rounds
# that eco_route_skip_rounds names are left out of the schedule.
set rounds $eco_route_iterations
if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
  set rounds $::env(DETAILED_ROUTE_ITERATIONS)
}
source flow/scripts/droute.tcl
set skip [expr {[info exists eco_route_skip_rounds] ? $eco_route_skip_rounds : {}}]
route_and_fill $out_dir/11_eco_drc.rpt $rounds $out_dir/11_eco_routed.odb $out_dir/11_antenna.txt $skip

# REPORTS
# The database is written first, since extraction drops the router's
# patches from it. The report is on extracted parasitics of the new route.
write_db $out_dir/11_eco.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
read_extracted 11_eco
set ::clock_tree_built 1
read_constraints func
source flow/scripts/stage_report.tcl
set_case_analysis 0 [get_ports {scan_en test_mode}]
stage_report 11_eco
