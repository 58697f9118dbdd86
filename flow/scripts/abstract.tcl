source flow/scripts/load.tcl
set views_without_drivers 1
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
# Views of a stage before the clock tree time the registers from an ideal
# clock. From the tree on, the clocks are propagated through the engine's
# own tree, with parasitics estimated from its global route if there is one.
set stage_number 0
scan $stage %d stage_number
if {$stage eq "final"} {
  load_checkpoint final [list read_spef $out_dir/final.spef]
} elseif {$stage_number >= 9} {
  load_checkpoint $stage {estimate_parasitics -global_routing}
} elseif {$stage_number == 8} {
  load_checkpoint $stage {estimate_parasitics -placement}
} else {
  load_checkpoint $stage
  estimate_parasitics -placement
}

# VIEWS FOR THE TOP
# Each corner's model is written in a session of its own, since with
# several corners loaded every model takes the slow one's clock-to-output.
# From the routed database the clocks are propagated, so every arc holds
# the engine's own tree.
set view_corner [string tolower $corner]
set view $out_dir/${top}_$view_corner.lib
write_timing_model -library_name ${top}_$view_corner -cell_name $top $view

# CLOCK TREE PATH
# The model gives the clock pin the earliest and the latest register of the
# whole engine as its clock tree paths (461 and 858 ps at SS on the
# globally routed engine), and the top's tree builder balances its own
# registers against the latest. The top only meets the port registers, so
# both paths are set to their mean arrival. Against the latest, the top's
# registers came 350 ps after the engine's output registers and missed
# hold by 318 ps.
if {$stage_number >= 8 || $stage eq "final"} {
  source flow/scripts/port_arrival.tcl
  write_port_arrival [port_registers] $out_dir/${top}_${view_corner}_port_clock.txt
  set handle [open $out_dir/${top}_${view_corner}_port_clock.txt]
  set mean [lindex [regexp -inline -all {\S+} [lindex [split [read $handle] \n] 1]] 2]
  close $handle
  set handle [open $view]
  set model [read $handle]
  close $handle
  set count [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[0-9.]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[0-9.]+} $model "\\1$mean\\2$mean" model]
  if {$count != 2} {
    utl::error FLW 41 "the model of $corner has $count clock tree paths, not 2"
  }
  set handle [open $view w]
  puts -nonewline $handle $model
  close $handle
  puts "clock tree paths of the $corner model set to the port registers' mean arrival, $mean ps"
}
if {$corner ne "SS"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

# The abstract blocks every occupied layer whole. M6 is opened again over
# the bus bands, where the top routes across the engine.
set handle [open $out_dir/$top.lef]
set lef [read $handle]
close $handle
set bbox [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$bbox xMax]) / $units}]
set height [expr {double([$bbox yMax]) / $units}]
set pieces {}
set bottom 0
foreach band $bus_bands {
  lappend pieces [format "     RECT 0 %.3f %.3f %.3f ;" $bottom $width [lindex $band 0]]
  set bottom [lindex $band 1]
}
lappend pieces [format "     RECT 0 %.3f %.3f %.3f ;" $bottom $width $height]
set open_band [join $pieces \n]
if {![regsub {(LAYER M6 ;\n)\s+RECT [^\n]+;} [string range $lef [string first OBS $lef] end] "\\1$open_band" obstructions]} {
  utl::error FLW 40 "no M6 obstruction in the abstract"
}
set handle [open $out_dir/$top.lef w]
puts -nonewline $handle "[string range $lef 0 [expr {[string first OBS $lef] - 1}]]$obstructions"
close $handle
