source flow/scripts/load.tcl
load_checkpoint 5_global_place
set block [ord::get_db_block]

# The clock port that a clock net comes from, through buffers, inverters
# and clock gates.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop whose D a synchronizer stage drives, through buffers and
# inverters.
proc next_stage {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [$iterm getMTerm] eq [[$load getMaster] findMTerm D]} {
        return $load
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend frontier [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      utl::error FLW 20 "[$inst getName] has a clock from no port"
    }
    dict lappend flops $clock $inst
  }
}

# Walks flops in strips of the strip height, alternately east and west,
# from south to north or, with descending set, from north to south.
proc snake {placed strip descending} {
  set keyed {}
  foreach item $placed {
    lassign $item inst x y
    set row [expr {$y / $strip}]
    lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set direction [expr {$descending ? "-decreasing" : "-increasing"}]
  set order {}
  foreach item [lsort -integer $direction -index 2 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 0]
  }
  return $order
}

# ORDER BY LOCATION
# A synchronizer's second stage follows its first directly, so no chain
# ends on a first stage and the first stage feeds nothing but the second.
#
# With scan_order rows, each clock's flops are cut by height into as many
# groups as it has chains, and each group is snaked from south to north.
# With scan_order columns, the core is cut into columns at the hardened
# blocks, and the flops of each column are walked north up its west half
# and back south down its east half. The columns follow from west to east,
# and that walk is cut into chains of equal length. A chain then leaves a
# column only at its south end, through the rows south of the blocks and
# beside the scan pins, and never hops across a block.
set units [$block getDbUnitsPerMicron]
set strip [expr {round($scan_strip_height * $units)}]
set stitched 0
foreach {clock chains} $scan_chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 21 "no scan flop on $clock"
  }
  set followers {}
  foreach inst [dict get $flops $clock] {
    if {[string match *first_stage* [$inst getName]]} {
      set second [next_stage $inst]
      if {$second eq ""} {
        utl::error FLW 22 "[$inst getName] drives no second stage"
      }
      dict set followers $inst $second
    }
  }
  set seconds [dict values $followers]
  set placed {}
  foreach inst [dict get $flops $clock] {
    if {$inst ni $seconds} {
      lassign [centre $inst] x y
      lappend placed [list $inst $x $y]
    }
  }
  set count [llength $placed]
  set orders {}
  if {$scan_order eq "rows"} {
    # CHAIN ENDS
    # scan_in and scan_out put a chain's first and last flop on port paths,
    # so both are pin registers (a flop whose D is an input port), which
    # the port branch clocks. A flop of a gated branch there lay up to
    # 100 ps from the port registers' mean arrival.
    set pin_registers {}
    set others {}
    foreach item $placed {
      set net [[[lindex $item 0] findITerm D] getNet]
      set from_port 0
      if {$net ne "NULL" && ![dict exists $followers [lindex $item 0]]} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set from_port 1
          }
        }
      }
      if {$from_port} {
        lappend pin_registers $item
      } else {
        lappend others $item
      }
    }
    set chain_count [llength $chains]
    if {[llength $pin_registers] < 2 * $chain_count} {
      utl::error FLW 26 "[llength $pin_registers] pin registers on $clock, fewer than two per chain"
    }
    set pin_registers [lsort -integer -index 2 $pin_registers]
    set ends {}
    for {set index 0} {$index < $chain_count} {incr index} {
      set group [lrange $pin_registers [expr {$index * [llength $pin_registers] / $chain_count}] \
        [expr {($index + 1) * [llength $pin_registers] / $chain_count - 1}]]
      lappend ends [list [lindex $group 0] [lindex $group end]]
      lappend others {*}[lrange $group 1 end-1]
    }
    set placed [lsort -integer -index 2 $others]
    set count [llength $placed]
    for {set index 0} {$index < $chain_count} {incr index} {
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      lassign [lindex $ends $index] head tail
      lappend orders [concat [list [lindex $head 0]] [snake [lrange $placed $first $last] $strip 0] [list [lindex $tail 0]]]
    }
  } elseif {$scan_order eq "columns"} {
    set columns [block_columns $block $block_masters]
    set by_column {}
    foreach item $placed {
      dict lappend by_column [column_of $columns [lindex $item 1]] $item
    }
    set walk {}
    foreach index [lsort -integer [dict keys $by_column]] {
      set members [lsort -integer -index 1 [dict get $by_column $index]]
      set half [expr {[llength $members] / 2}]
      lappend walk {*}[snake [lrange $members 0 [expr {$half - 1}]] $strip 0]
      lappend walk {*}[snake [lrange $members $half end] $strip 1]
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
      set first [expr {$index * $count / [llength $chains]}]
      set last [expr {($index + 1) * $count / [llength $chains] - 1}]
      lappend orders [lrange $walk $first $last]
    }
  } else {
    utl::error FLW 25 "scan_order $scan_order is neither rows nor columns"
  }

  # STITCH
  foreach chain $chains order $orders {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    lassign [$scan_in getFirstPinLocation] found x y
    set longest 0
    set length 0
    foreach inst $order {
      set chain_members [list $inst]
      if {[dict exists $followers $inst]} {
        lappend chain_members [dict get $followers $inst]
      }
      foreach member $chain_members {
        [$member findITerm SI] connect $previous
        set previous [[$member findITerm QN] getNet]
        lassign [centre $member] next_x next_y
        set longest [expr {max($longest, abs($next_x - $x) + abs($next_y - $y))}]
        lassign [list $next_x $next_y] x y
        incr stitched
        incr length
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
    lassign [$scan_out getFirstPinLocation] found next_x next_y
    set longest [expr {max($longest, abs($next_x - $x) + abs($next_y - $y))}]
    utl::info FLW 23 [format "chain %s on %s stitched, %d flops, longest hop %.1f um" $chain $clock $length [expr {double($longest) / $units}]]
  }
}
utl::info FLW 24 "$stitched scan flops stitched"
check_constraints

write_db $out_dir/6_scan_stitch.odb
