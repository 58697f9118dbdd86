source flow/scripts/load.tcl
load_checkpoint 7_placed
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, ahead
# of the registers that talk to them. Their clock pins are taken off
# before the tree is built and hung on the register tree after it.
#
# At the top, an engine's clock pin otherwise counts with the insertion
# delay that its timing model gives, so the top's tree is balanced against
# the engine's own. First-pass views of the placed engine (VIEW_STAGE before
# 8_cts) time its registers from an ideal clock, while their clock tree
# path is the placed engine's unbuffered clock net (26 ns at SS). With
# those views the engines are hung on the register tree like the SRAMs, as
# their arcs assume.
set first_pass_views 0
if {[info exists ::env(VIEW_STAGE)] && [scan $::env(VIEW_STAGE) %d view_stage_number] == 1} {
  set first_pass_views [expr {$view_stage_number < 8}]
}
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set hung_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend hung_clocks $pin [$pin getNet]
    $pin disconnect
  } elseif {$first_pass_views && $master in $block_masters} {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] in $clock_nets} {
        lappend hung_clocks $pin [$pin getNet]
        $pin disconnect
      }
    }
  }
}

# COLUMN BRANCHES
# At the top the registers stand in columns between the engines (the
# strips and the spine). One H-tree over the whole die gave leaves whose
# branch point lay beyond an engine, up to 300 ps late. Each column's
# registers on a clock therefore get a branch buffer on the core's south
# edge, where the clocks enter, the builder makes one tree below each and
# balances the columns. The root level then runs along the rows south of
# the engines. With the buffers at the columns' middle it had gone round
# the north rows to the east strip, which came 330 ps late with routed
# wires. The buffer is not one of the tree's own cells, because the builder
# skips a net that already holds one of those.
set columns [block_columns $block $block_masters]
if {[llength $columns] > 1} {
  set branch_master [[ord::get_db] findMaster $column_branch_buffer]
  foreach net $clock_nets {
    set members {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && ![[[$pin getInst] getMaster] isBlock]} {
        lassign [$pin getAvgXY] found x y
        dict lappend members [column_of $columns $x] [list $pin $x $y]
      }
    }
    if {[dict size $members] < 2} continue
    dict for {index pins} $members {
      set xs [lsort -integer [lmap item $pins {lindex $item 1}]]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      set y [[$block getCoreArea] yMin]
      set buffer [odb::dbInst_create $block $branch_master clkbuf_column${index}_[$net getName]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clknet_column${index}_[$net getName]]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach item $pins {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $branch
      }
      puts [format "Column branch %s: %d clock pins, buffer at %.1f %.1f um" [$branch getName] [llength $pins] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
  global_connect
  detailed_placement
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets
detailed_placement

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf buffers of the tree below a net, through every buffer on it: the
# tree's own, the delay buffers that balance it, the column branches and
# those that repair its long wires. A leaf drives registers or clock gates.
# An engine's clock pin does not count, since with the engine's own tree in
# its view the pin hangs far ahead of the registers' latency. The walk keeps a list of its own,
# because chains of delay buffers run deeper than Tcl's nesting limit.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_sinks 0
    set branches 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            incr branches
          }
        }
      } else {
        set drives_sinks 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_sinks && !$branches && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Each macro joins the nearest leaf of its own clock's tree, so that it
# sits at the registers' latency and under the gate that it had.
foreach {pin net} $hung_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach leaf [lsort -unique [leaf_buffers $net]] {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set target $net
  if {$best ne ""} {
    foreach output [$best getITerms] {
      if {[$output isOutputSignal]} {
        set target [$output getNet]
      }
    }
  }
  $pin connect $target
  puts [format "Macro clock %s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] [$target getName] [expr {$best_distance / $units}]]
}

# The tree's new cells get their supplies before any is marked dont_touch.
global_connect

# TIMING WITH THE TREE
# The port budgets now count from the registers' mean arrival, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
report_clock_skew

# PORT REGISTER BRANCH
# The registers at the ports and the tree above them are recorded per
# corner and kept as they are from here on, so that a later build of the
# engine can be held to the same arrival.
source flow/scripts/port_arrival.tcl
set port_flops [port_registers]

# PORT REGISTER BALANCE
# signoff holds every port register to 5% of the period (55.5 ps) from
# the mean clock arrival of all the block's registers, the reference of
# the port budgets, and routing spreads them further. The balance below
# centres the port registers on their own mean instead, which the routed
# release engine had 43.8 ps after the block's mean at SS, so that
# cmd_ready's register ended 61.2 ps after it (run release_engine_signoff).
# A port register more than 25 ps from the mean at the slow corner therefore
# moves to the clock net of the nearest port register within 10 ps of it
# that is clocked through the same clock gate (or straight from the same
# port), if that register lies within 30 um. A longer stub adds its own
# delay: one pin register moved 91 um ended 68.6 ps from the mean after
# routing, past the bar (run engine_signoff_outline). Without the gate
# rule the above line's read registers left their gate for the engine's
# common clock, and a reset copy on the free-running clock went under the
# engine's gate: signoff's equiv found 42 registers whose next state
# differs from the synthesised netlist (run engine_pbfix_probe).
proc clock_gate_of {inst} {
  # The first cell above the register's clock pin that is not a buffer or
  # an inverter (the gate), or the clock port when there is none.
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return "cell [$source getName]"
    }
    set net [[$source findITerm A] getNet]
  }
}
set balance_reach 30
set slow [lindex $corners 0]
set arrival [dict create]
foreach flop $port_flops {
  set pin [sta::find_pin [get_full_name $flop]/CLK]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $arrivals core_clk]} {
    dict set arrival $flop [expr {[lindex [dict values [dict filter [dict get $arrivals core_clk] key $slow]] 0] * 1e12}]
  }
}
if {[dict size $arrival]} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  set centred [dict keys [dict filter $arrival script {flop time} {expr {abs($time - $mean) <= 10}}]]
  dict for {flop time} $arrival {
    if {abs($time - $mean) <= 25} continue
    set inst [sta::sta_to_db_inst $flop]
    set gate [clock_gate_of $inst]
    lassign [centre_of $inst] x y
    set best ""
    set best_distance Inf
    foreach other $centred {
      if {[clock_gate_of [sta::sta_to_db_inst $other]] ne $gate} continue
      lassign [centre_of [sta::sta_to_db_inst $other]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $balance_reach * $units} {
      puts [format "Port register %s at %.1f ps left in place: no centred register under its gate within %d um" [$inst getName] $time $balance_reach]
      continue
    }
    set pin [$inst findITerm CLK]
    set net [[[sta::sta_to_db_inst $best] findITerm CLK] getNet]
    $pin disconnect
    $pin connect $net
    if {[clock_gate_of $inst] ne $gate} {
      utl::error FLW 59 "port register [$inst getName] moved from under $gate to under [clock_gate_of $inst]"
    }
    puts [format "Port register %s moved from %.1f ps to the clock net %s, %.1f um away" [$inst getName] $time [$net getName] [expr {$best_distance / $units}]]
  }
  estimate_parasitics -placement
}
set branch_insts {}
set branch_nets {}
foreach flop $port_flops {
  set net [[[sta::sta_to_db_inst $flop] findITerm CLK] getNet]
  while {$net ne "NULL" && [lsearch -exact $branch_nets $net] < 0} {
    lappend branch_nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend branch_insts $inst
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}
# The clock gates on the branch stay in place but are not marked
# dont_touch. Hold repair on a gate's enable (above_rvalid) otherwise stops
# with RSZ-3009, since the only load that it would buffer sits on a
# dont_touch cell. The nets of the branch stay dont_touch.
foreach inst $branch_insts {
  $inst setPlacementStatus FIRM
  if {![string match ICG* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net $branch_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "Port register branch: [llength $port_flops] registers, [llength $branch_insts] tree cells, [llength $branch_nets] nets kept"

# REPAIR
# Setup repair is held to a few passes, or none, since the engine misses
# the clock by far more than the tree stage can mend. It runs in functional
# mode, as at placement, because the free scan enable's fanout would
# otherwise take every pass. Hold is repaired at both corners with the test
# controls free, so that the shift paths are repaired too, and with the
# SRAM inputs' own hold among the checks.
if {$cts_setup_passes > 0} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 0 -max_passes $cts_setup_passes
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_hold
detailed_placement
check_placement -verbose

# ARRIVAL RECORD
estimate_parasitics -placement
write_port_arrival $port_flops $out_dir/8_cts_port_clock.txt

# REPORTS
# Functional mode, as at placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
source flow/scripts/stage_report.tcl
stage_report 8_cts
write_db $out_dir/8_cts.odb
