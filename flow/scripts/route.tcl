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
source flow/scripts/droute.tcl
route_and_fill $out_dir/10_route_drc.rpt $detailed_route_iterations $out_dir/10_detailed_route.odb $out_dir/10_antenna.txt
write_db $out_dir/10_route.odb

# EXTRACTION
# The route is extracted here, after its database is written, because
# extraction drops the router's patches and the ECO keeps the wires of the
# nets it does not change.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/10_route.spef
