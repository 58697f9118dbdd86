set design $::env(DESIGN)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$design.tcl"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$design/7_placed.odb"}]
source flow/settings/asap7.tcl
source $settings
read_db $database

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

set check floorplan
source scripts/check_items.tcl

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# TARGETS
# Utilization is cell area over the core less the macros, as the
# specification defines it. The engine's limit is that after the final RTL
# drop, and the top's engines stand at most 12 um apart.
set utilization_limit [dict get {intra_engine 56.0 intra_top 100.0} $design]
set engine_gap_limit 12.0
set limits_file signoff/$design.limits.toml
set handle [open $limits_file]
regexp {top_layer = "(M\d)"} [read $handle] -> top_layer
close $handle

# The supply mesh may rise to the configuration's supply layer above the
# signal limit, where the configuration names one.
set supply_layer $top_layer
set handle [open signoff/$design.toml]
regexp {top_supply_layer = "(M\d)"} [read $handle] -> supply_layer
close $handle

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# UTILIZATION
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result utilization [expr {$utilization <= $utilization_limit}] [format "%.2f%% of %.0f um2 free, limit %.0f%%" $utilization [expr {$core_area - $macro_area}] $utilization_limit]

# OUTLINE
set width [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] [format "%.3f x %.3f um" $width $height]

# MACROS ON THE GRID
set row [lindex [$block getRows] 0]
set site_step [[$row getSite] getWidth]
set row_step [[$row getSite] getHeight]
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_step || ([$box yMin] - [$core yMin]) % $row_step || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid [$inst getName]
  }
}
result macro_grid [expr {![llength $off_grid]}] "[llength $macros] macros placed and fixed on the site grid $off_grid"

# ROW TAPS
# Rows are cut around the macros, and every piece must hold a tap cell,
# however short. The 8 um edge strips and the lanes beside the spine's
# SRAMs are such short pieces by design.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set untapped {}
set shortest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [um [$box dx]]
  if {$shortest eq "" || $length < $shortest} {
    set shortest $length
  }
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    lappend untapped [format "%s at %.2f %.2f" [$row getName] [um [$box xMin]] [um [$box yMin]]]
  }
}
result row_taps [expr {![llength $untapped]}] [format "%d rows, shortest %.2f um, %d without a tap %s" \
  [llength [$block getRows]] $shortest [llength $untapped] [lrange $untapped 0 2]]

# KEEP-OUTS
set halo_x [expr {round([lindex $macro_halo 0] * $units)}]
set halo_y [expr {round([lindex $macro_halo 1] * $units)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_x && [$box xMin] < [$mbox xMax] + $halo_x &&
        [$box yMax] > [$mbox yMin] - $halo_y && [$box yMin] < [$mbox yMax] + $halo_y} {
      incr intruders
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro halo of [join $macro_halo { x }] um"

set band_total 0.0
set band_found 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $bus_band_layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    set band_total [expr {$band_total + [um [$box getDY]]}]
    incr band_found
  }
}
set band_share [expr {$band_total / $height}]
set strap_in_band 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $bus_band_layer} continue
      foreach band $bus_bands {
        lassign $band bottom top_edge
        if {[um [$wire yMax]] > $bottom && [um [$wire yMin]] < $top_edge} {
          incr strap_in_band
        }
      }
    }
  }
}
if {[llength $bus_bands]} {
  result bus_bands [expr {$band_found == [llength $bus_bands] && abs($band_share - 1.0 / 3) < 0.01 && $strap_in_band == 0}] \
    [format "%d %s bands over %.1f%% of the height, %d straps inside" $band_found $bus_band_layer [expr {100 * $band_share}] $strap_in_band]
}

# PIN SIDES
# Engine pins face the spine, which is west of the reference engine. The
# top takes commands west, reconstruction east, AHB north and clocks,
# resets and scan south.
set edge_targets [dict get {
  intra_engine {* west}
  intra_top {cmd* west rec* east ahb_* north fabric_* north core_* south scan_* south test_mode south}
} $design]
set wrong {}
foreach group $pin_groups {
  lassign $group edge layer start patterns
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      foreach {target target_edge} $edge_targets {
        if {[string match $target [$bterm getName]]} {
          if {$edge ne $target_edge} {
            lappend wrong [$bterm getName]
          }
          break
        }
      }
      set found 0
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set on_edge [dict get [list west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
            south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
          if {$on_edge && [[$box getTechLayer] getName] eq $layer} {
            set found 1
          }
        }
      }
      if {!$found} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
result pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] pins off their edge or layer or off the planned edge, first [lindex $wrong 0]" : "[llength [$block getBTerms]] pins on the edges and layers of their groups"}]

# MACRO ORIENTATION
# R0 and MX put a macro's pins on its west edge, MY and R180 on its east.
# Pins must face open rows or a channel, never another macro's back, and
# an engine's pins must face the spine.

# Free width from a macro's side to the core edge or the next macro.
proc free_run {inst side} {
  global macros core
  set box [$inst getBBox]
  set limit [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$obox xMax])}]
    } elseif {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$obox xMin])}]
    }
  }
  return [um [expr {$side eq "west" ? [$box xMin] - $limit : $limit - [$box xMax]}]]
}
set blocked {}
foreach inst $macros {
  set side [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
  set run [free_run $inst $side]
  if {$run < 1.0} {
    lappend blocked "[$inst getName] [$inst getOrient]"
  }
  if {[[$inst getMaster] getName] eq "intra_engine"} {
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set spine_side [expr {$centre < ([$die xMin] + [$die xMax]) / 2 ? "east" : "west"}]
    if {$side ne $spine_side} {
      lappend blocked "[$inst getName] [$inst getOrient] away from the spine"
    }
  }
}
result macro_orientation [expr {![llength $blocked]}] [expr {[llength $blocked] ? [join $blocked ", "] : "every macro's pins face rows, a channel or the spine"}]

if {$design eq "intra_top"} {
  set gaps {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "intra_engine"} continue
    foreach other $macros {
      if {[[$other getMaster] getName] ne "intra_engine" || $other eq $inst} continue
      set box [$inst getBBox]
      set obox [$other getBBox]
      if {[$box xMin] == [$obox xMin] && [$obox yMin] > [$box yMax]} {
        lappend gaps [um [expr {[$obox yMin] - [$box yMax]}]]
      }
    }
  }
  result engine_channels [expr {[llength $gaps] == 2 && [tcl::mathfunc::max {*}$gaps] <= $engine_gap_limit}] "gaps $gaps um, limit $engine_gap_limit"
}

# ROUTING LAYERS
set top_routing [lindex $routing_layers 1]
set above {}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
proc level_limit {net} {
  global top_level supply_level
  return [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
}
foreach bterm [$block getBTerms] {
  set limit [level_limit [$bterm getNet]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [level_limit $net]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$net getName]
      }
    }
  }
}
result routing_layers [expr {$top_routing eq $top_layer && [lindex $routing_layers 0] eq "M2" && ![llength $above]}] \
  "settings [join $routing_layers -], limit $top_layer (supply $supply_layer), [llength [lsort -unique $above]] nets or pins above it"

# SCAN CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 0
  }
}
set chain_faults {}
set lengths {}
foreach {clock chains} $scan_chains {
  set clock_lengths {}
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
      set next ""
      set frontier [list $net]
      while {[llength $frontier] && $next eq ""} {
        set frontier [lassign $frontier hop]
        foreach iterm [$hop getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
          } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            lappend frontier [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      if {$next eq ""} break
      if {[dict get $scan_flops $next]} {
        lappend chain_faults "chain $chain loops at [$next getName]"
        break
      }
      dict set scan_flops $next 1
      dict set clocks [[[$next findITerm CLK] getNet] getName] 1
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    # The last flop reaches its port directly or through repair buffers.
    set ends_on_port 0
    set frontier [list $net]
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends_on_port 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
          lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {!$ends_on_port} {
      lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    lappend lengths $length
    lappend clock_lengths $length
  }
  set longest [tcl::mathfunc::max {*}$clock_lengths]
  if {[tcl::mathfunc::min {*}$clock_lengths] < 0.95 * $longest - 2} {
    lappend chain_faults "chains on $clock differ by over 5%"
  }
}
set unchained 0
dict for {inst chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
set chain_count [llength $lengths]
set expected 0
foreach {clock chains} $scan_chains {
  incr expected [llength $chains]
}
result scan_chains [expr {$chain_count == $expected && !$unchained && ![llength $chain_faults]}] \
  "$chain_count chains of $lengths flops, $unchained scan flops outside them [join $chain_faults {, }]"

finish_check
