set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/settings/asap7.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$design.tcl"}]
set_thread_count $::env(THREADS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
# A hardened block's timing model lies beside its LEF, one for each corner.
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
# CORNERS names several corners (SS FF) for the stages that repair hold
# after the clock tree. The SRAMs' typical view serves every corner.
proc corner_files {corner} {
  global block_lefs sram_liberty
  set block_liberty {}
  foreach lef $block_lefs {
    lappend block_liberty [file rootname $lef]_[string tolower $corner].lib
  }
  return [concat [corner_liberty $corner] $sram_liberty $block_liberty]
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach name $corners {
    foreach file [corner_files $name] {
      read_liberty -corner $name $file
    }
  }
} else {
  foreach file [corner_files $corner] {
    read_liberty $file
  }
}

# Reads a mode's SDC and stops on any warning, so a name that matches
# nothing fails the stage.
proc read_constraints {mode} {
  global design
  set ::scan_controls_free 1
  utl::redirectStringBegin
  set failed [catch {read_sdc constraints/${design}_$mode.sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed || [regexp {WARNING|ERROR} $log]} {
    utl::error FLW 1 "constraints/${design}_$mode.sdc does not read cleanly $message"
  }
}

# Fails the stage on any endpoint without a constraint, any register
# without a clock, and the rest that check_setup lists. Asynchronous inputs
# have no input delay, only a maximum delay, so that check is left out.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -no_output_delay -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  set problems [utl::redirectStringEnd]
  if {[string trim $problems] ne ""} {
    puts $problems
    utl::error FLW 30 "check_setup found unconstrained or unclocked logic"
  }
}

# Once the tree is built, the constraints count the port budgets from the
# registers' arrival, so the parasitics come first and the tree is timed as
# built.
proc load_checkpoint {name {parasitics ""}} {
  global out_dir
  read_db $out_dir/$name.odb
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  if {$parasitics ne ""} {
    set ::clock_tree_built 1
    {*}$parasitics
  }
  read_constraints func
}

# The core's columns between the instances of the given masters, west to
# east, as spans in database units. A level without them is one column.
proc block_columns {block masters} {
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set columns {}
  set west [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {$left > $west} {
      lappend columns [list $west $left]
    }
    set west [expr {max($west, $right)}]
  }
  if {$west < [$core xMax]} {
    lappend columns [list $west [$core xMax]]
  }
  return $columns
}

# The index of the column whose span holds x, or else of the nearest one
proc column_of {columns x} {
  set best 0
  set best_distance Inf
  set index 0
  foreach column $columns {
    lassign $column left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Hold is first repaired only where setup allows, so that the delay goes
# on a branch with slack to spare: a port's input ahead of a mux rather
# than the mux's output, which an engine's cmd_ready also passes. What is
# left is then repaired at the cost of setup. The kit's delay cells are
# free for this repair only.
proc repair_hold {} {
  global hold_cells hold_margin
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  set_dont_use [get_lib_cells $hold_cells]
}
