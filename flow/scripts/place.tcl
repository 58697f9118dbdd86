source flow/scripts/load.tcl
load_checkpoint 6_scan_stitch
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -]

# REGIONS
# The global placer has put each region's members in place. With the
# regions kept, legalizing the top had not finished after 11 minutes, so
# they are dropped before repair.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Where the design asks for them (port_buffers 1), every input and output
# port that is not a clock gets a buffer of its own beside the pin, so that
# no port meets logic directly (signoff's electrical check). The scan
# controls are still free here, so they are buffered too.
#
# With port_buffers "logic" only the ports whose net reaches anything but
# buffers and inverters, or more than a single register, get a buffer
# beside the pin; a port that meets a single register keeps it at the pin. The engine's port registers
# sit at the pins with the clock arrival that R6 fixes, and seven of its
# ports met logic: cmd_ready and rec_valid leave port gates (NOR2), and the
# last register of four scan chains also feeds logic (run
# release_engine_signoff).
if {$port_buffers eq "logic"} {
  # The pin moves to a net of its own, driven by the buffer at an output and
  # driving it at an input, so that nothing else shares the port's net.
  # The written netlist joins a port to the net of the port's name, so the
  # port's new net takes that name and the net the logic keeps is renamed
  # first. Left with the port's name, the logic's net was written as the
  # port itself: each buffered port then had two drivers or none, and the
  # buffer hung between the port and a dangling wire.
  set port_buffer_cell [[ord::get_db] findMaster $port_buffer_master]
  set clock_ports [lmap source [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $source}]
  set buffered 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} continue
    set pins [$net getITerms]
    if {![llength $pins] || [llength [$net getBTerms]] > 1} continue
    set masters [lmap pin $pins {[[$pin getInst] getMaster] getName}]
    if {[llength $pins] == 1 && [regexp {^(DFF|SDF)} [lindex $masters 0]]} continue
    if {[llength [lsearch -all -inline -regexp $masters {^(BUF|INV)}]] == [llength $masters]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set name [string map {[ _ ] _} [$port getName]]
    set buffer [odb::dbInst_create $block $port_buffer_cell port_buffer_$name]
    $net rename port_net_$name
    set own [odb::dbNet_create $block [$port getName]]
    $port connect $own
    if {[$port getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $own
    } else {
      [$buffer findITerm A] connect $own
      [$buffer findITerm Y] connect $net
    }
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr buffered
    puts "Port [$port getName]: buffer beside the pin, [llength $pins] pins on its net"
  }
  global_connect
  puts "Port buffers: $buffered"
  # No net but the port's own may carry a port's name, or the netlist
  # written from the database joins that net to the port.
  foreach port [$block getBTerms] {
    set named [$block findNet [$port getName]]
    if {$named ne "NULL" && $named ne [$port getNet]} {
      utl::error FLW 58 "net [$named getName] carries the name of port [$port getName] but is not on it"
    }
  }
} elseif {$port_buffers} {
  buffer_ports -inputs -outputs
}

# TIE CELLS
# Synthesis maps every constant to one tie cell of each kind. Each load,
# ports too, gets a tie cell of its own beside it here: one TIEHI had
# driven 20 reset pins across the whole top (2.05 ns of slew), one TIELO
# 15 output ports, and one TIELO ten loads over 249 um of the engine.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Setup is repaired and reported in functional mode, with the test
# controls held at 0 as signoff holds them. Until here they stay free, so
# that the scan enable's fanout is repaired for slew and capacitance.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_tns
report_wns
repair_timing -setup -repair_tns 0 -max_passes 3
detailed_placement
optimize_mirroring
check_placement -verbose

# THRESHOLD FLAVORS
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set handle [open $out_dir/7_placed_vt.txt w]
puts $handle [format "SL %6d of %6d cells %5.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
close $handle
if {$slvt > $max_slvt_share * $total} {
  utl::error FLW 31 [format "SLVT takes %.1f%% of the cells after setup repair" [expr {100.0 * $slvt / $total}]]
}

# CHECKS
check_constraints
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
set report $out_dir/7_placed_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $out_dir/7_placed.odb
write_verilog $out_dir/7_placed.v
