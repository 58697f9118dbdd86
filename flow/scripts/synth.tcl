yosys -import
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
source flow/settings/asap7.tcl
source flow/settings/$design.tcl
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}

# LIBRARIES
set liberty_files [corner_liberty SS]
foreach file [concat $liberty_files $sram_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# READ
set slang_args [list -D SYNTHESIS --ignore-assertions --compat=vcs]
foreach module [concat $sram_masters $black_boxes] {
  lappend slang_args --blackboxed-module $module
}
# LANES may be set from make for the sizing runs; the default is the RTL's.
if {[info exists ::env(LANES)]} {
  lappend slang_args -G LANES=$::env(LANES)
}
read_slang {*}$slang_args --top $top {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# REGISTER COPIES
# The engine keeps copies of some registers (generate blocks g_*_copy) to
# spread their fanout. Each copy loads the same value at the same time, so
# opt_merge would fold them back into one register. They are marked keep
# once the processes are converted, because a keep on the RTL variable
# holds only the wire.
yosys proc
if {[info exists copy_cells]} {
  select -assert-min 1 {*}$copy_cells
  setattr -set keep 1 {*}$copy_cells
}

# ELABORATE
# Registers in front of a table stay there (-nordff). Merged into the table
# as its output register, the prediction array's weight index took the
# MIP weight lookup into the sequencer's cycle, the slowest of the array.
# State registers keep the RTL's encoding (no fsm pass): recoded, the engine's
# four state machines (u_above.state, u_reconstruct.state and tile_phase,
# u_fetch.window_distance) had no partner in the RTL for signoff's rtl
# check, and every register that they steer differed.
# Memory ports are merged but never widened (-nowiden). Widened, the
# prediction array's window_main_1 and window_side_1 became two 40-bit words
# instead of eight 10-bit ones, and the flops then paired lane 4 with the
# RTL's lane 1 by name, which signoff's rtl check counted as 170 registers.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nordff -nowiden
opt_clean
synth -top $top -run fine:check -noabc

# Flops take the names of the registers they hold, so that equivalence,
# scan order and timing reports read in RTL terms.
splitnets
yosys rename -wire t:*DFF*

# MAP FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set flop_liberty [lindex $liberty_files 0]
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# MAP LOGIC
# ABC sees every flavor at once and sizes for the clock. Adders are left
# to ABC because the kit's full-adder map was slower at this frequency.
# The flow's area script is used, which also maps for delay: on the engine
# it took a third of the speed script's time and gave fewer cells and a
# shorter mapped delay. Its buffering takes the fanout limit of the
# settings. With ABC's default of 10, a net of a few hundred loads became a
# ladder of 20 or more buffers, which placement then lengthened further.
setundef -zero
set liberty_args {}
foreach file $liberty_files {
  lappend liberty_args -liberty $file
}
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
set buffer_fanout [expr {[info exists abc_buffer_fanout] ? $abc_buffer_fanout : 10}]
puts $handle [string map [list FANOUT $buffer_fanout] {strash
dch
map -B 0.9
topo
stime -c
buffer -c -N FANOUT
upsize -c
dnsize -c}]
close $handle
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# CHECK AND WRITE
tee -o $out_dir/synth_check.txt check
check -assert -mapped
set stat_args $liberty_args
foreach file $sram_liberty {
  lappend stat_args -liberty $file
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args

# THRESHOLD FLAVORS
set report [open $out_dir/synth_vt.txt w]
set total [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] \n]]
foreach flavor $threshold_flavors {
  set count [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_$flavor]] \n]]
  dict set shares $flavor [expr {double($count) / $total}]
  puts $report [format "%-3s %6d cells %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
if {[dict get $shares SL] > $max_slvt_share} {
  error "SLVT takes [format %.1f [expr {100 * [dict get $shares SL]}]]% of the cells"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# A hardened block stands with its default parameters, and the timer's
# netlist reader takes no parameters on instances, so they are dropped.
set handle [open $out_dir/synth.v]
set netlist [read $handle]
close $handle
foreach module $black_boxes {
  set pattern [string map [list MODULE $module] {\n  MODULE #\(\n(    \.[^\n]*\n)*  \) }]
  regsub -all $pattern $netlist "\n  $module " netlist
}
set handle [open $out_dir/synth.v w]
puts -nonewline $handle $netlist
close $handle
