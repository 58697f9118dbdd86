# POST-ROUTE REPAIR (ECO)
# Hold and slew are repaired on the routed database with extracted
# parasitics, at the slow and the fast corner together. Only the new and
# resized cells move, and only the nets whose pins were added, removed or
# moved lose their wires; the router then routes those and keeps the rest.
source flow/scripts/load.tcl
read_db $out_dir/10_route.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

# The fillers leave first, so that new cells find room in the rows.
remove_fillers

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
proc read_extracted {name} {
  global out_dir corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $out_dir/$name.spef
  }
}
read_extracted 11_eco_before
set ::clock_tree_built 1
read_constraints func
source flow/scripts/stage_report.tcl
stage_report 11_eco_before

# Every cell as routed: location, orientation and master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# REPAIR
# The scan controls stay free, as in the other stages, so that the shift
# paths get their hold repair too. Hold comes before setup here: the setup
# miss is listed, and the hold repair may take setup slack where it must.
global_route -start_incremental
repair_design
repair_hold

# Unchanged cells are locked while the new and resized cells are legalized,
# and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net loses its wires if any of its cells is new, resized or moved; the
# net that a new buffer split keeps the buffer's input, so it is found too.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed cells new, resized or moved; $destroyed of [dict size $touched] touched nets lose their wires"
global_route -end_incremental -congestion_report_file $out_dir/11_eco_congestion.rpt

# ROUTE
# DETAILED_ROUTE_ITERATIONS cuts the rounds here as in the route stage.
if {[info exists ::env(DETAILED_ROUTE_ITERATIONS)]} {
  set detailed_route_iterations $::env(DETAILED_ROUTE_ITERATIONS)
}
detailed_route -output_drc $out_dir/11_eco_drc.rpt -droute_end_iter $detailed_route_iterations -drc_report_iter_step 5 -verbose 1
write_db $out_dir/11_eco_routed.odb
if {[check_antennas -report_file $out_dir/11_antenna.txt]} {
  utl::error FLW 52 "antenna violations after the ECO route, see 11_antenna.txt"
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# REPORTS
# On extracted parasitics of the new route
read_extracted 11_eco
stage_report 11_eco
write_db $out_dir/11_eco.odb
