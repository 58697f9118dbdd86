source flow/scripts/load.tcl
load_checkpoint 9_global_route {estimate_parasitics -global_routing}
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# DETAILED ROUTE
# The router stops after the set number of rounds, and the markers left
# are counted in the report and by the checks that follow.
# DETAILED_ROUTE_ITERATIONS cuts the rounds for a first pass that must end
# within a session; the markers it leaves are counted like any others.
# A design that sets detailed_route_clip_size is routed in rounds of that
# worker size (droute.tcl), which bounds the router's memory; the others
# run the router's own loop.
if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
  set detailed_route_iterations $::env(DETAILED_ROUTE_ITERATIONS)
}
if {[info exists detailed_route_clip_size]} {
  source flow/scripts/droute.tcl
  route_in_rounds $out_dir/10_route_drc.rpt $detailed_route_iterations $detailed_route_clip_size
} else {
  detailed_route -output_drc $out_dir/10_route_drc.rpt -droute_end_iter $detailed_route_iterations -drc_report_iter_step 5 -verbose 1
}
# The routed database is kept before the checks below, so that a check
# that stops the stage leaves the route to read.
write_db $out_dir/10_detailed_route.odb

if {[check_antennas -report_file $out_dir/10_antenna.txt]} {
  utl::error FLW 51 "antenna violations after detailed routing, see 10_antenna.txt"
}
# FILL
# Fillers and decaps of every flavour fill the rows after routing; they
# carry only the rails, which join the grid by abutment.
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $out_dir/10_route.odb

# EXTRACTION
# The route is extracted here, after its database is written, because
# extraction drops the router's patches and the ECO keeps the wires of the
# nets it does not change.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/10_route.spef
