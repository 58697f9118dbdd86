source flow/scripts/load.tcl
load_checkpoint 8_cts {estimate_parasitics -placement}
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK RULES
if {!$clock_ndr} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# GLOBAL ROUTE
# No overflow is allowed, so the stage fails where the detailed router
# would be left with a crowded edge.
set global_route_options [expr {[info exists global_route_options] ? $global_route_options : {}}]
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/9_congestion.rpt -verbose {*}$global_route_options
write_guides $out_dir/9_route.guide

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing and no diode
# is inserted. It stays in to fail the stage if rules are ever added.
if {[check_antennas -report_file $out_dir/9_antenna.txt]} {
  utl::error FLW 50 "antenna violations after global routing, see 9_antenna.txt"
}

# REPAIR ON ROUTED LENGTHS
# Hold met at the tree's placement estimate is short with routed wires
# (up to 49 ps at FF on the engine), so it is repaired again at both
# corners on the global-route parasitics, and the new buffers are routed
# incrementally. Slew and capacitance are repaired first, because a routed
# net can be far longer than its estimate (at the top, an engine's command
# input reached 3.6 ns of slew).
# global_route_repair is 1 for both repairs, hold for the hold repair
# alone and 0 for neither.
if {$global_route_repair ni {0 1 hold}} {
  utl::error FLW 54 "global_route_repair is $global_route_repair, not 0, 1 or hold"
}
if {$global_route_repair ne "0"} {
  # The global route's parasitics are written as a SPEF per corner and read
  # over the placement estimate, as in the ECO: every routed net is timed
  # on its global route, and a net that the repair makes or changes on its
  # placement estimate. Timed on the global route itself, every hold buffer
  # had the router route the changed nets again and count the whole grid's
  # overflow, and the engine's hold repair (2,741 endpoints) had not ended
  # its first pass after 20 minutes (run engine_gr_hold_direct).
  estimate_parasitics -global_routing -spef_file $out_dir/9_global_route.spef
  estimate_parasitics -placement
  foreach name $corners {
    set spef $out_dir/9_global_route_$name.spef
    if {![file exists $spef]} {
      set spef $out_dir/9_global_route.spef
    }
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $name] : {}}] $spef
  }
  global_route -start_incremental
  if {$global_route_repair eq "1"} {
    # The engines' and SRAMs' input pins have no slew limit in their views,
    # so the kit's 320 ps is set on the whole design for this repair.
    set_max_transition 320 [current_design]
    repair_design
  }
  if {[info exists global_route_hold_margin]} {
    set hold_margin $global_route_hold_margin
  }
  repair_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/9_congestion_incremental.rpt
  write_guides $out_dir/9_route.guide
}
global_connect
check_placement -verbose

# Fillers and decaps go in after detailed routing (route stage): the
# router's memory grows with every shape in a worker's window, and the
# fillers' rails add about a tenth to it.

# REPORTS
# Functional mode, as at placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
source flow/scripts/stage_report.tcl
stage_report 9_global_route
write_db $out_dir/9_global_route.odb
