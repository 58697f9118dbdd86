# KIT FILES
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM

# The first threshold flavor gives the flops, ties and clock buffers.
set threshold_flavors {L R SL}
set flavor_names {L LVT R RVT SL SLVT}

proc corner_liberty {corner} {
  global liberty_dir threshold_flavors flavor_names
  set files {}
  foreach flavor $threshold_flavors {
    set vt [dict get $flavor_names $flavor]
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  return $files
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $threshold_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# SRAM macros have a typical view only
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram_32x46}
set sram_lefs {}
set sram_liberty {}
foreach master $sram_masters {
  lappend sram_lefs $platform/lef/$master.lef
  lappend sram_liberty $liberty_dir/$master.lib
}

# CELL CHOICE
# DFFHQx4 is the only flop with a Q output and has no scan twin, so it is
# barred and every plain flop maps to DFFHQN, which swaps to SDFH in place.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffers and inverters stay out of SLVT. ABC buffered the engine with
# SLVT cells and took that flavor past its quarter of the cells.
lappend dont_use_cells BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL

# The kit's delay cells are barred with the other xp sizes, but one gives
# about the delay of three to five buffers in the same area. Hold repair
# takes the two smaller ones, so that an input that needs 50 to 60 ps of
# hold (5% of a 1 ns clock path at the top) gets one or two cells. HB4
# overshoots at the slow corner: two of them, placed for a fast-corner
# miss on rec3_ready at the top, took 282 ps at SS and missed setup by
# 219 ps.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# RC
set rc_script $platform/setRC.tcl
set clock_wire_layer M5

# CLOCK TREE
# BUFx12 in LVT, the flops' flavor. Clock wires are estimated on M5.
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set column_branch_buffer BUFx16f_ASAP7_75t_L

# FILL
# Every flavor in use needs its own fillers, which continue its implant.
set filler_cells {}
foreach flavor $threshold_flavors {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavor
  }
}

# GDS
# Cell layouts merged into the stream at run time. The SRAM macros have
# none in the kit, so their cells stay empty.
set cell_gds {}
foreach flavor $threshold_flavors {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set empty_cells {fakeram_.*}
