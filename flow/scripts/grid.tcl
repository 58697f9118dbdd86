# The power grid's recipe, shared by the grid stage and the drop estimate
# (scripts/ir_estimate.tcl): supplies, the core grid and the SRAM grid,
# from the level's settings. A connection is lower and upper layer, then
# optionally a cut pitch and further add_pdn_connect options.
proc define_grids {} {
  global grid_pin_layer grid_straps grid_connects sram_masters macro_halo
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  # CORE GRID
  # M1 and M2 rails under the rows and straps above, the top layer being
  # the block's supply pins. Straps stop at the bus bands' obstructions.
  define_pdn_grid -name core -pins $grid_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach strap $grid_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  # Single straps at set offsets, as layer, width, spacing and offset:
  # pairs that the regular pitch leaves out, such as the ones beside the
  # engine's bus bands (grid_single_straps, if the level sets it).
  set single_straps [expr {[info exists ::grid_single_straps] ? $::grid_single_straps : {}}]
  foreach strap $single_straps {
    lassign $strap layer width spacing offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch [expr {4 * ($width + $spacing)}] -offset $offset -number_of_straps 1
  }
  foreach connect $grid_connects {
    lassign $connect lower upper cut_pitch options
    add_pdn_connect -grid core -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? "" : [list -cut_pitch $cut_pitch]}] {*}$options
  }

  # SRAM GRID
  # The macros' supply pins are M4 bars across their width, reached by the
  # M5 straps that pass over them, and by the level's own straps over the
  # macros (sram_grid_straps, as grid_straps), if it sets any.
  define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo
  set sram_straps [expr {[info exists ::sram_grid_straps] ? $::sram_grid_straps : {}}]
  foreach strap $sram_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid sram -layers {M4 M5}
  if {[llength $sram_straps]} {
    add_pdn_connect -grid sram -layers {M5 M6}
  }
}

# THINNED STRAPS OVER SRAM COLUMNS
# A dense strap pitch serves the rows, where the rails between stacks make
# the drop, but over an SRAM it only takes M5, which is the only vertical
# layer there, and in rows where the routes to the SRAMs' pins crowd, its
# stacks take M3 and M4. After pdngen, over each macro of grid_thin_masters
# (its outline and halo) only every grid_thin_keep-th pair of the first M5
# strap entry stays, and in each area of grid_thin_areas ({x0 y0 x1 y1
# keep}, um) every keep-th pair; the other straps are cut out there with
# every via on them above M1, and pieces shorter than grid_thin_min_piece
# um go whole. The areas stop short of the macros of grid_dense_masters
# (see below). The level leaves both unset or empty to keep the whole grid.
# The intervals of a list less the interval from low to high.
proc subtract_span {intervals low high} {
  set rest {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend rest $interval
      continue
    }
    if {$low > $start} { lappend rest [list $start $low] }
    if {$high < $end} { lappend rest [list $high $end] }
  }
  return $rest
}

proc thin_grid_over_macros {} {
  global grid_straps macro_halo
  set masters [expr {[info exists ::grid_thin_masters] ? $::grid_thin_masters : {}}]
  set thin_areas [expr {[info exists ::grid_thin_areas] ? $::grid_thin_areas : {}}]
  if {![llength $masters] && ![llength $thin_areas]} {
    return
  }
  set min_piece $::grid_thin_min_piece
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set strap [lsearch -inline -index 0 $grid_straps M5]
  if {$strap eq ""} {
    utl::error FLW 80 "grid_thin_masters is set but the grid has no M5 straps"
  }
  lassign $strap layer width spacing pitch offset
  set pitch [expr {round($pitch * $units)}]
  set offset [expr {round($offset * $units)}]
  set core [$block getCoreArea]
  set origin [expr {[$core xMin] + $offset}]
  lassign $macro_halo halo_x halo_y
  set halo_x [expr {round($halo_x * $units)}]
  set halo_y [expr {round($halo_y * $units)}]
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] $::grid_thin_keep]
    }
  }
  if {[llength $masters] && ![llength $areas]} {
    utl::error FLW 81 "no instance of grid_thin_masters ($masters) in the block"
  }
  # An area of grid_thin_areas stops short of each instance of
  # grid_dense_masters (outline, halo and grid_dense_margin um), whose
  # straps stay dense.
  set dense_masters [expr {[info exists ::grid_dense_masters] ? $::grid_dense_masters : {}}]
  set exempt {}
  if {[llength $dense_masters]} {
    set margin [expr {round($::grid_dense_margin * $units)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in $dense_masters} {
        set box [$inst getBBox]
        lappend exempt [list [expr {[$box xMin] - $halo_x - $margin}] [expr {[$box yMin] - $halo_y - $margin}] \
          [expr {[$box xMax] + $halo_x + $margin}] [expr {[$box yMax] + $halo_y + $margin}]]
      }
    }
    if {![llength $exempt]} {
      utl::error FLW 82 "no instance of grid_dense_masters ($dense_masters) in the block"
    }
  }
  foreach area $thin_areas {
    lassign $area x0 y0 x1 y1 keep
    lappend areas [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] $keep exempt]
  }
  set m5 [[ord::get_db_tech] findLayer M5]
  set min_piece [expr {round($min_piece * $units)}]
  set cut_straps 0
  set cut_vias 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      # The cut rectangles of this wire's straps, then its vias inside them.
      set cuts {}
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} {
          continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set index [expr {int(floor(double(($x0 + $x1) / 2 - $origin) / $pitch))}]
        set spans {}
        foreach area $areas {
          lassign $area ax0 ay0 ax1 ay1 keep with_exempt
          if {$index % $keep != 0 && $x0 >= $ax0 && $x1 <= $ax1 && $ay1 > [$box yMin] && $ay0 < [$box yMax]} {
            set area_spans [list [list $ay0 $ay1]]
            if {$with_exempt ne ""} {
              foreach rect $exempt {
                lassign $rect ex0 ey0 ex1 ey1
                if {$x1 <= $ex0 || $x0 >= $ex1} continue
                set area_spans [subtract_span $area_spans $ey0 $ey1]
              }
            }
            lappend spans {*}$area_spans
          }
        }
        if {![llength $spans]} {
          continue
        }
        # The strap's pieces outside the macros' spans.
        set pieces [list [list [$box yMin] [$box yMax]]]
        foreach span $spans {
          set pieces [subtract_span $pieces {*}$span]
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$p1 - $p0 >= $min_piece} {
            lappend kept $piece
          }
        }
        # Everything of the strap that is not kept is cut, vias included.
        set y [$box yMin]
        foreach piece [concat $kept [list [list [$box yMax] [$box yMax]]]] {
          lassign $piece p0 p1
          if {$p0 > $y} {
            lappend cuts [list $x0 $y $x1 $p0]
          }
          set y $p1
        }
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        foreach piece $kept {
          lassign $piece p0 p1
          odb::dbSBox_create $wire $m5 $x0 $p0 $x1 $p1 $shape
        }
        incr cut_straps
      }
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M1"} {
          continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach cut $cuts {
          lassign $cut c0 c1 c2 c3
          if {$cx >= $c0 && $cx <= $c2 && $cy >= $c1 && $cy <= $c3} {
            odb::dbSBox_destroy $box
            incr cut_vias
            break
          }
        }
      }
    }
  }
  puts "grid thinned over [llength $areas] areas: $cut_straps M5 straps cut, $cut_vias vias removed"
}
