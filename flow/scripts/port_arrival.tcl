# Registers that an input port reaches or that drive an output port,
# leaving out the reset and the test controls
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {core_rst_n scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  set flops {}
  foreach cell $cells {
    if {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      dict set flops [get_full_name $cell] $cell
    }
  }
  return [dict values $flops]
}

# Writes the clock arrival at the given registers for each loaded corner:
# mean, earliest and latest, then every register. An arrival is midway
# between the early and the late path, as the port budgets count it.
proc write_port_arrival {flops file} {
  global corners
  sta::worst_slack -max
  sta::worst_slack -min
  set handle [open $file w]
  set rows {}
  foreach flop $flops {
    set pin [sta::find_pin [get_full_name $flop]/CLK]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    # The top's bus registers are on fabric_clk and have no record
    if {![dict exists $arrivals core_clk]} continue
    set row [list [get_full_name $flop]]
    foreach corner $corners {
      set found [dict filter [dict get $arrivals core_clk] key $corner]
      if {![dict size $found]} {
        set found [dict get $arrivals core_clk]
      }
      set time [expr {[lindex [dict values $found] 0] * 1e12}]
      lappend row $time
      lappend times($corner) $time
    }
    lappend rows $row
  }
  puts $handle [format "%-8s %10s %10s %10s %10s" corner registers mean_ps min_ps max_ps]
  foreach corner $corners {
    set values $times($corner)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-8s %10d %10.1f %10.1f %10.1f" $corner [llength $values] $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $handle $line
    puts "port register clock $line"
  }
  puts $handle ""
  puts $handle [format "%-60s %s" register [join [lmap corner $corners {format %10s ${corner}_ps}]]]
  foreach row [lsort -index 0 $rows] {
    puts $handle [format "%-60s %s" [lindex $row 0] [join [lmap time [lrange $row 1 end] {format %10.1f $time}]]]
  }
  close $handle
}
