# POST-ROUTE REPAIR (ECO), FIRST STAGE
# Slew, capacitance, hold and, where the design asks, setup are repaired on
# the routed database with extracted parasitics, at the slow and the fast
# corner together. The block's new guides are then made and every signal
# wire that is to be routed again is removed. The database is written
# before the detailed route, which is a stage of its own (eco_route.tcl):
# the engine's route from guides takes longer than a session of work
# (about 40 minutes a round in its first rounds, run engine_r38_build), and
# in a process of its own the router does not share memory with the
# timing data (12 GB beside the router in this stage's process).
source flow/scripts/load.tcl
source flow/scripts/extract.tcl
read_db $out_dir/10_route.odb
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

# The fillers leave first, so that new cells find room in the rows.
remove_fillers

# eco_reroute names how the block is routed after the repair:
#   changed  the unchanged nets keep their guides and wires, and only the
#            changed nets and their neighbours are routed again;
#   guides   the unchanged nets keep their guides, every signal wire is
#            removed, and the block is routed again from those guides;
#   all      a whole new global route, and the block routed again from it.
if {$eco_reroute ni {changed guides all}} {
  utl::error FLW 55 "eco_reroute is $eco_reroute, not changed, guides or all"
}
set incremental [expr {$eco_reroute in {changed guides}}]
if {$incremental} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $out_dir/10_route.spef
  }
} else {
  read_extracted 11_eco_before
}
set ::clock_tree_built 1
read_constraints func
source flow/scripts/stage_report.tcl
# The reports are in functional mode, as at the earlier stages: with the
# scan controls free the scan enable's buffer tree to every register came
# first, at -2,273.6 ps at SS on the engine's extracted route (run
# engine_flowgrid_eco), and hid the functional paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
stage_report 11_eco_before
unset_case_analysis [get_ports {scan_en test_mode}]

# NET SIGNATURES
# Each signal net's pins, with their cells' masters, places and
# orientations, before the repair. A net whose signature differs after it,
# or that is new, has changed.
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [list port [$bterm getName]]
  }
  return [lsort $items]
}
proc signal_net {net} {
  expr {!([$net getSigType] in {POWER GROUND} || [$net isSpecial])}
}
# Removes the wires of every signal net and returns how many had wires.
proc remove_signal_wires {block} {
  set removed 0
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}
if {$incremental} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
}

# REPAIR
# Slew and capacitance first, then setup in functional mode where the
# design sets passes for it (the scan controls held at 0, as signoff holds
# them), then hold with the scan controls free, so that the shift paths
# get their hold repair too. The hold repair may take setup slack where it
# must.
set_max_transition 320 [current_design]
repair_design
# Under the incremental global route the setup repair neither removes
# buffers nor swaps pins: the router's update of a net whose pins moved
# that way finds no segment at the new pin (GRT-0703, top_gr_views_build).
if {$eco_setup_passes > 0} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 0 -max_passes $eco_setup_passes {*}[expr {$incremental ? {-skip_buffer_removal -skip_pin_swap} : {}}]
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_hold
if {$incremental} {
  # Cells that the repair neither added nor resized are locked while the
  # new ones are legalized, so that only those move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
} else {
  detailed_placement
}
check_placement -verbose

if {$incremental} {
  # KEEP THE UNTOUCHED WIRES
  # Only the wires of changed nets are removed, and those of the nets on
  # cells that abut a new, moved or resized cell in its row, since the
  # router may find no access to their pins otherwise. Everything else
  # keeps its detailed route, with the router's patches (the route stage's
  # database is written before any extraction).
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed_cells $inst
    }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
  set touched [dict create]
  foreach inst $changed_cells {
    set box [$inst getBBox]
    dict set touched $inst 1
    if {![dict exists $rows [$box yMin]]} continue
    foreach other [dict get $rows [$box yMin]] {
      set obox [$other getBBox]
      if {[$obox xMax] >= [$box xMin] - $reach && [$obox xMin] <= [$box xMax] + $reach} {
        dict set touched $other 1
      }
    }
  }
  set dirty [dict create]
  foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      dict set dirty $name $net
    }
  }
  foreach inst [dict keys $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [signal_net $net]} {
        dict set dirty [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: [llength $changed_cells] cells added, moved or resized; the wires of $destroyed of [dict size $dirty] changed or neighbouring nets are removed"
  global_route -end_incremental -congestion_report_file $out_dir/11_eco_congestion.rpt
  if {$eco_reroute eq "guides"} {
    # EVERY WIRE FROM THE KEPT GUIDES
    # Routed into the kept wires, the engine's ECO left 202,927 markers
    # after its first round and 86,152 after its second, where a route from
    # guides alone left 91,812 and 43,103 (run engine_rA_build). Here the
    # incremental global route has guided the changed nets, the others keep
    # the guides that the route stage followed, and every signal wire goes.
    puts "ECO: the wires of [remove_signal_wires $block] more signal nets are removed, to be routed again from their kept guides"
  }
} else {
  # ROUTE AGAIN FROM NEW GUIDES
  # A first version kept the wires of the untouched nets and routed only
  # the nets whose cells had changed: at the top its detailed route grew
  # from the route stage's 16,392 markers to 859,674 at half of its first
  # round (run top_outline_eco), on a database whose router patches had
  # been dropped by an extraction before the edits. Here every signal net
  # is guided again by a whole global route, every signal wire is removed,
  # and the detailed router routes the block anew from those guides. The
  # special (supply) wires stay.
  foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {!$clock_ndr} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
  }
  puts "ECO: the wires of [remove_signal_wires $block] signal nets are removed"
  global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/11_eco_congestion.rpt -verbose
}
if {[check_antennas -report_file $out_dir/11_antenna_global.txt]} {
  utl::error FLW 53 "antenna violations after the ECO's global route, see 11_antenna_global.txt"
}

write_db $out_dir/11_eco_repair.odb
