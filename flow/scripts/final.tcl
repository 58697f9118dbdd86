source flow/scripts/load.tcl
read_db $out_dir/11_eco.odb
source $rc_script
set block [ord::get_db_block]

# DATABASE AND NETLIST
# The port branch of the clock tree is released, since global_connect
# skips cells that are marked dont_touch. The database and the DEF are
# written ahead of extraction, which drops the router's patches.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach name $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $name] : {}}] $out_dir/final.spef
}
set ::clock_tree_built 1
read_constraints func
check_constraints
write_sdc $out_dir/final.sdc

# REPORTS
source flow/scripts/stage_report.tcl
stage_report 11_final
source flow/scripts/port_arrival.tcl
write_port_arrival [port_registers] $out_dir/11_final_port_clock.txt
# FUNCTIONAL SLACK
# The flow leaves scan_en and test_mode free, and their wide fanout then
# leads the report above. Sign-off holds both constant in each mode, so
# the functional figures are taken with both at 0.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set handle [open $out_dir/11_final_functional.txt w]
foreach name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -scene $name] : {}}]
  set line [format "11_final functional %s: setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps" $name \
    [sta::worst_slack {*}$scene -max] [expr {[sta::total_negative_slack {*}$scene -max] / 1000.0}] \
    [sta::worst_slack {*}$scene -min]]
  puts $line
  puts $handle $line
}
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $out_dir/11_final_functional.txt
unset_case_analysis [get_ports {scan_en test_mode}]

check_power_grid -net VDD
check_power_grid -net VSS

# STREAM INPUTS
# The LEFs in reading order, then the layouts to merge, each block's
# beside its LEF
set handle [open $out_dir/final.lefs w]
puts $handle [join [concat [list $tech_lef] $cell_lefs $sram_lefs $block_lefs] \n]
close $handle
set handle [open $out_dir/final.gdslist w]
puts $handle [join [concat $cell_gds [lmap lef $block_lefs {string cat [file rootname $lef] .gds}]] \n]
close $handle
set handle [open $out_dir/final.empty w]
puts $handle [join $empty_cells |]
close $handle
