# Static drop estimate of the engine's grid, for choosing its straps before
# a layout is routed. Not a sign-off check: signoff's ir check judges the
# routed block. This script reads a placed database, optionally replaces
# its grid by one with other M5 or M6 straps, and runs OpenROAD's solver
# with the block's M6 supply pins as the feed, as the block is fed at the
# top. Cell power is OpenSTA's at SS with its default activity; each SRAM
# gets the power that the specification's limits give it (macro_mw), so
# With POWER_TSV the named instances take their power from that table.
# Only the ratio between two grids on the same database is read from it:
# with signoff's power table of the release engine, it read 8.7 mV on the
# placed database against signoff's 7.9 mV on the routed one, but about
# 20 times signoff's figure on the clock-tree and final databases, for a
# cause not found (run engine_grid_estimate).
#
#   DESIGN=intra_engine OUT_DIR=... THREADS=4 DB=.../7_placed.odb \
#   STRAPS="{M5 0.12 0.072 5.4 0.300} {M6 0.288 0.096 5.4 0.513}" \
#   REPORT=... openroad -exit -no_init scripts/ir_estimate.tcl
#
# STRAPS empty keeps the database's grid; CONNECTS replaces the settings'
# grid_connects in a new grid, and SRAM_STRAPS sets sram_grid_straps. A new
# grid is thinned over the level's grid_thin_masters and grid_thin_areas as
# in the grid stage.
source flow/scripts/load.tcl
read_db $::env(DB)
source $::rc_script
read_constraints func
set block [ord::get_db_block]

set sram_mw {fakeram_256x128 5.0 fakeram_256x64 3.0 fakeram_32x46 1.0}

set straps [expr {[info exists ::env(STRAPS)] ? $::env(STRAPS) : ""}]
if {[llength $straps]} {
  # The old grid goes, wires, vias and pins, and pdngen draws the new one
  # with the flow's own recipe and the given straps.
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set ::grid_straps $straps
  if {[info exists ::env(SRAM_STRAPS)]} {
    set ::sram_grid_straps $::env(SRAM_STRAPS)
  }
  if {[info exists ::env(CONNECTS)]} {
    set ::grid_connects $::env(CONNECTS)
  }
  source flow/scripts/grid.tcl
  define_grids
  pdngen
  thin_grid_over_macros
  check_power_grid -net VDD
  check_power_grid -net VSS
  if {[info exists ::env(WRITE_DB)]} {
    write_db $::env(WRITE_DB)
  }
}

# POWER_TSV, a table of instance and total watts such as signoff's
# power/instances.tsv of an earlier run, gives each instance that it names
# its power, in place of the two estimates above.
set table [dict create]
if {[info exists ::env(POWER_TSV)]} {
  set handle [open $::env(POWER_TSV)]
  gets $handle header
  set column [lsearch [split $header \t] total_w]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lindex $fields $column]
  }
  close $handle
}
set named 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $table $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $table $name]
    incr named
  } elseif {[dict exists $sram_mw $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $sram_mw $master] * 1e-3}]
  }
}
puts "instances with tabled power: $named of [llength [$block getInsts]]"
set report [open $::env(REPORT) w]
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? 0.7 : 0}]
}
# The worst and mean drop are read from the solver's voltage file, a row
# for each instance pin: VDD's drop is 0.7 V less the voltage, VSS's the
# voltage itself.
foreach name {VDD VSS} {
  set file $::env(OUT_DIR)/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $file
  set handle [open $file]
  gets $handle
  set worst 0
  set total 0
  set count 0
  set where ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$name eq "VDD" ? 0.7 - $volts : $volts}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 4]
    }
  }
  close $handle
  if {!$count} {
    utl::error FLW 70 "no pins in $file"
  }
  puts $report [format "%s worst %.3f mV (%.3f%%) average %.3f mV at %s straps {%s}" $name [expr {$worst * 1e3}] \
    [expr {$worst / 0.7 * 100}] [expr {$total / $count * 1e3}] $where $straps]
}
close $report
