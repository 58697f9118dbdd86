set top intra_top

# SYNTHESIS
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob -nocomplain rtl/engine/*.sv]] [lsort [glob -nocomplain rtl/top/*.sv]]]
set black_boxes {intra_engine}
set clock_period 1111
set max_slvt_share 0.25

# ENGINE
# The engine's outline, bus bands and pin places come from its own
# settings, read in an interpreter of their own, so that the top follows
# the engine's outline.
set engine_settings [interp create]
$engine_settings eval {source flow/settings/intra_engine.tcl}
foreach {name engine_name} {die_width engine_width die_height engine_height bus_bands engine_bands pin_groups engine_pin_groups} {
  set $engine_name [$engine_settings eval [list set $name]]
}
interp delete $engine_settings

# FLOORPLAN
# From west to east an 8 um strip for the command slices, an engine column,
# the 75 um spine, an engine column and an 8 um strip for the
# reconstruction slices. The engine rows are 10 um apart, with 4 um of rows
# north and south of them. The die is rounded up to the placement grid.
set core_margin 0.54
set edge_strip 8.0
set spine_width 75.0
set engine_gap 10.0
set end_strip 4.0
set die_width [expr {ceil((2 * ($core_margin + $edge_strip + $engine_width) + $spine_width) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil((2 * ($core_margin + $end_strip + $engine_height) + $engine_gap) / 0.270 - 1e-6) * 0.270}]
set engine_dir build/intra_engine
if {[info exists ::env(ENGINE_DIR)]} {
  set engine_dir $::env(ENGINE_DIR)
}
set block_lefs [list $engine_dir/intra_engine.lef]
set macro_script flow/scripts/top_macros.tcl
set sram_channel 7.0
set macro_halo {1.08 1.08}
set tap_distance 25

# The top blocks no bands of its own, its buses use the engines' bands.
set bus_band_layer M6
set bus_bands {}

# Engines by instance name order: row, column, orientation. Every engine's
# pins face the spine, and the south row is the north row mirrored.
set engine_slots {
  {north west MY}
  {south west R180}
  {north east R0}
  {south east MX}
}
set engine_rows [dict create south [expr {($die_height - 2 * $engine_height - $engine_gap) / 2}]]
dict set engine_rows north [expr {[dict get $engine_rows south] + $engine_height + $engine_gap}]

# Above-line banks: the south group of three, then the north group, each
# above a strip at its end of the spine (clock and scan pins at the south,
# the register block at the north).
set spine_south_strip 4.0
set spine_north_strip 10.0

# PINS
# Each command bus enters on the west edge centred on the M6 band that
# carries it across the west engine of its row, and each reconstruction
# bus leaves on the east edge centred on its band over the east engine. In
# each row the engine on the entry side takes the band at its own pins and
# the other engine the other band. R180 and MX mirror an engine's bands and
# pins top to bottom. AHB is on the north and clocks, resets and scan on the
# south, both centred on the spine.
foreach group $engine_pin_groups {
  lassign $group edge layer place patterns
  if {"cmd_data*" in $patterns} {
    set engine_pin_place(cmd) $place
  } elseif {"rec_data*" in $patterns} {
    set engine_pin_place(rec) $place
  }
}
proc band_in_top {band orientation row} {
  global engine_height engine_rows
  lassign $band bottom top_edge
  if {$orientation in {R180 MX}} {
    lassign [list [expr {$engine_height - $top_edge}] [expr {$engine_height - $bottom}]] bottom top_edge
  }
  set y [dict get $engine_rows $row]
  return [list [expr {$y + $bottom}] [expr {$y + $top_edge}]]
}

set pin_track_step 2
set pin_groups {}
foreach {bus entry_side entry_column} {cmd west west rec east east} {
  foreach row {north south} {
    set engines {}
    foreach slot $engine_slots index {0 1 2 3} {
      lassign $slot slot_row column orientation
      if {$slot_row eq $row} {
        lappend engines $index $column $orientation
      }
    }
    set own_band {}
    set bands {}
    foreach {index column orientation} $engines {
      if {$column ne $entry_column} continue
      foreach band $engine_bands {
        lassign $band bottom top_edge
        set inside [expr {$engine_pin_place($bus) >= $bottom && $engine_pin_place($bus) <= $top_edge}]
        set band [band_in_top $band $orientation $row]
        if {$inside} {
          set own_band $band
        } else {
          lappend bands $band
        }
      }
    }
    foreach {index column orientation} $engines {
      set band [expr {$column eq $entry_column ? $own_band : [lindex $bands 0]}]
      set centre [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
      if {$bus eq "cmd"} {
        set names [list cmd${index}_ready cmd${index}_valid cmd${index}_head cmd${index}_data*]
      } else {
        set names [list rec${index}_ready rec${index}_valid rec${index}_info* rec${index}_data*]
      }
      lappend pin_groups [list $entry_side M4 [list centre [format %.3f $centre]] $names]
    }
  }
}
set spine_centre [expr {$die_width / 2}]
lappend pin_groups [list north M5 [list centre $spine_centre] {fabric_clk fabric_rst_n ahb_*}]
lappend pin_groups [list south M5 [list centre $spine_centre] {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}]

# POWER GRID
# M7 straps cross the engines and land on their M6 straps. The M6 to M7
# vias take a wider cut pitch to keep their spacing. A mesh of 1.6 um
# straps on M8 and M9, each net every 20 um, spreads the current from the
# pads, 40 um apart, to the M7 straps. The M8 to M9 vias take a cut pitch
# of 0.114 to keep the deck's spacing.
set grid_pin_layer M9
set grid_straps {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.096 10.8 2.0}
  {M8 1.6 8.4 20.0 5.0}
  {M9 1.6 8.4 20.0 5.0}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 {0.34 0.08}} {M7 M8} {M8 M9 {0.114 0.114}}}
set block_masters {intra_engine}
set block_grid_connect {M6 M7 {0.34 0.08}}

# SCAN
# The top's own chains are 32 to 34 on core_clk and 35 on fabric_clk. They
# are walked by column (west strip, spine, east strip), since a walk by
# rows hopped across the engines.
set scan_chains {core_clk {32 33 34} fabric_clk {35}}
set scan_order columns
set scan_strip_height 4.32

# PLACEMENT
set routing_layers {M2 M7}
set place_density 0.55

# Timing-driven placement diverged here (GPL-0305) with the macros taking
# 86% of the core, so the top places by wire length alone.
set place_options {}

# Every port but the clocks gets a buffer at placement. Without them 98
# ports met logic directly and the raw core_rst_n net reached 2.26 ns of
# slew into the port gates (run top_signoff_outline).
set port_buffers 1

# CLOCK TREE AND ROUTING
# Setup repair after the tree is held to three passes. The hold margin is
# the 30 ps that the engine crossings must keep in flat timing (R6), where
# the top against the engine's routed views had 14 to 20 ps on some of them
# and -16 ps at FF into engine 0.
set clock_routing_layers {M4 M6}
set cts_setup_passes 3
set hold_margin 30

# Global route capacity kept back per layer. With 0.25 on every layer the
# router was still in its extra rounds after 6 minutes, and the engine
# routes with none.
set global_route_adjustments {M2 0 M3 0 M4 0 M5 0 M6 0 M7 0}
set congestion_iterations 50
set clock_ndr 1
set global_route_repair 1
# Detailed routing. The route stage's round gives the wires whose
# extracted parasitics the ECO repairs on, and the ECO routes the top again
# from new guides with up to two rounds. A round took about 18 minutes
# with 6 threads (run top_outline_slices).
set detailed_route_iterations 0
set eco_reroute all
set eco_route_iterations 1
# Setup repair after routing, in functional mode
set eco_setup_passes 3

# SUPPLY PADS
# Bump pads of 16 um, each net's 40 um apart, VSS offset by half the pitch
# both ways. Each pad sits on an M9 strap of its own net.
set pad_size 16.0
set pad_pitch 40.0
