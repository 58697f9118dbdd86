source flow/scripts/load.tcl

# NETLIST
read_verilog $out_dir/synth.v
link_design $top
read_constraints func

# Scan inputs of the swapped flops stay open until the chains are stitched,
# so endpoints are checked here, on the plain netlist, and again after
# stitching.
check_constraints

# OUTLINE
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $units}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]

# Macros found by their instance names, in name order, checked for count.
proc find_macros {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set found [lsort -dictionary $found]
  if {[llength $found] != $count} {
    utl::error FLW 2 "$pattern matches [llength $found] macros, expected $count"
  }
  return $found
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc master_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Places a macro with its lower-left corner on the placement grid, rounded
# down, or up where the corner is flagged, and returns the corner.
proc place_on_grid {inst_name x y orientation {round_x down} {round_y down}} {
  global site_width row_height core_left core_bottom
  set x_grid [expr {$round_x eq "up" ? [snap_up [expr {$x - $core_left}] $site_width] : [snap [expr {$x - $core_left}] $site_width]}]
  set y_grid [expr {$round_y eq "up" ? [snap_up [expr {$y - $core_bottom}] $row_height] : [snap [expr {$y - $core_bottom}] $row_height]}]
  set x [expr {$core_left + $x_grid}]
  set y [expr {$core_bottom + $y_grid}]
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $inst_name] setPlacementStatus FIRM
  return [list $x $y]
}

# Moves each macro up by whole rows, lowest first, to the nearest place
# where the most of its M4 pins lie on the M4 tracks and it clears every
# macro already aligned. Pins between two tracks leave the router without
# access at a crowded pin edge (DRT-0255, DRT-0073).
proc align_pins_to_tracks {inst_names} {
  global row_height
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridY] origin next
  set pitch [expr {$next - $origin}]
  set step [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  set centres {}
  set insts [lmap name $inst_names {$block findInst $name}]
  set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts]
  set aligned {}
  foreach inst $insts {
    set centres {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] eq "M4"} {
          set box [$iterm getBBox]
          lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {![llength $centres]} {
      utl::error FLW 13 "[$inst getName] has no signal pin on M4"
    }
    set best_count -1
    for {set rows 0} {$rows < 8} {incr rows} {
      set count 0
      foreach centre $centres {
        if {($centre + $rows * $step - $origin) % $pitch == 0} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best_rows $rows
      }
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    for {set rows $best_rows} {1} {incr rows 8} {
      set clear 1
      foreach other $aligned {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] + $rows * $step < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $rows * $step} {
          set clear 0
        }
      }
      if {$clear} break
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $rows * $step}]
    $inst setPlacementStatus FIRM
    lappend aligned $inst
    utl::info FLW 14 "[$inst getName] up $rows rows, $best_count of [llength $centres] M4 pins on tracks"
  }
}

# MACROS
source $macro_script

# Every macro must be fixed, on the placement grid, inside the core and
# clear of every other one.
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros $inst
  }
}
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 5 "[$inst getName] is not fixed inside the core"
  }
  set site_units [expr {round($site_width * $units)}]
  set row_units [expr {round($row_height * $units)}]
  if {([$box xMin] - [$core xMin]) % $site_units || ([$box yMin] - [$core yMin]) % $row_units} {
    utl::error FLW 9 "[$inst getName] is off the placement grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 6 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# PINS
# Each group runs along its edge, one pin every pin_track_step tracks, bus
# bits in ascending order. It starts at the given place, or is centred on
# it where the place is given as {centre Y}.
set pin_width 0.024
set pin_depth 0.240
foreach group $pin_groups {
  lassign $group edge layer place patterns
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 3 "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }

  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {double([$tech_layer getPitch]) / $units * $pin_track_step}]
  set offset [expr {double([$tech_layer getOffset]) / $units}]
  set start $place
  if {[lindex $place 0] eq "centre"} {
    set start [expr {[lindex $place 1] - ([llength $names] - 1) * $pitch / 2}]
  }
  set position [expr {$offset + ceil(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position]; set size [list $pin_depth $pin_width] }
      east  { set location [list $die_width $position]; set size [list $pin_depth $pin_width] }
      south { set location [list $position 0]; set size [list $pin_width $pin_depth] }
      north { set location [list $position $die_height]; set size [list $pin_width $pin_depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 4 "port [$bterm getName] has no place in pin_groups"
  }
}

# BUS BANDS
# The top's buses cross over the block here, so the layer stays empty.
set band_layer [[ord::get_db_tech] findLayer $bus_band_layer]
foreach band $bus_bands {
  lassign $band bottom top_edge
  odb::dbObstruction_create $block $band_layer 0 [expr {round($bottom * $units)}] \
    [expr {round($die_width * $units)}] [expr {round($top_edge * $units)}]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

report_design_area
write_db $out_dir/2_floorplan.odb
