set engines [find_macros *u_engine* 4]
set banks [find_macros *above_bank_* 6]
lassign [master_size [lindex $engines 0]] engine_width engine_height
lassign [master_size [lindex $banks 0]] bank_width bank_height

# ENGINES
# Rows come from the settings, on the row grid, so that the channel between
# the engines of a column stays as set.
set engine_west [expr {$core_left + $edge_strip}]
set engine_east [expr {$engine_west + $engine_width + $spine_width}]
foreach engine $engines slot $engine_slots {
  lassign $slot row column orientation
  set x [set engine_$column]
  set y [expr {[dict get $engine_rows $row] + $row_height / 2}]
  place_on_grid $engine $x $y $orientation [expr {$column eq "east" ? "up" : "down"}]
}

# The engine's height is not a whole number of M4 pitches, so a copy
# mirrored top to bottom has its pins between the top's tracks.
align_pins_to_tracks $engines

# ABOVE-LINE BANKS
# Each group of three stands in the middle of the spine: a mirrored pair
# around a shared channel, then a third bank back to back with the pair,
# its pins to the east column.
set spine_left [expr {$engine_west + $engine_width}]
set group_width [expr {3 * $bank_width + $sram_channel}]
set group_left [expr {$spine_left + ($spine_width - $group_width) / 2}]
set group_bottoms [list [expr {$core_bottom + $spine_south_strip}] [expr {$core_top - $spine_north_strip - $bank_height}]]
foreach {first second third} $banks bottom $group_bottoms {
  lassign [place_on_grid $first $group_left $bottom MY up up] x y
  lassign [place_on_grid $second [expr {$x + $bank_width + $sram_channel}] $y R0 up] x
  place_on_grid $third [expr {$x + $bank_width}] $y MY up
}
align_pins_to_tracks $banks

# REGIONS
# Command slices and their port gates fill the west strip, and
# reconstruction slices and theirs the east strip at their pins. The
# arbiter, the interlock, the above-line store's registers, the core reset
# synchronizer, the core's configuration registers, the reconstruction
# spine slices of engines 0 and 1 and the command spine slices of all four
# sit between the SRAM groups, at the engines' pins and between both
# strips. The
# register block is at the north end of the spine beside the AHB pins. The
# regions are inclusive, so other logic may share them. The placer keeps
# only a group's members in its region, so each region gets a group of the
# same members.
set block_units [$block getDbUnitsPerMicron]
set east_strip_left [expr {$engine_east + $engine_width}]
set spine_right [expr {$spine_left + $spine_width}]
set group_top [expr {[lindex $group_bottoms 0] + $bank_height}]
set regions [list \
  command_slices [list $core_left $core_bottom $engine_west $core_top] {*u_cmd_slice_* *u_cmd_gate_* cmd_enable*} \
  reconstruction_slices [list $east_strip_left $core_bottom $core_right $core_top] {*u_rec_slice_* *u_rec_gate_*} \
  spine_control [list $spine_left $group_top $spine_right [lindex $group_bottoms 1]] \
    {*u_above_line_arbiter.* *u_row_interlock.* *u_above_line_store.* *u_core_reset_sync.* *u_config_crossing.cfg_* *u_rec_spine_slice_* *u_cmd_spine_slice_*} \
  registers [list $spine_left [expr {[lindex $group_bottoms 1] + $bank_height}] $spine_right $core_top] {*u_ahb_registers.*}]
foreach {name box patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $block_units)}] [expr {round($y1 * $block_units)}] \
    [expr {round($x2 * $block_units)}] [expr {round($y2 * $block_units)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 7 "region $name matches no instance"
  }
  utl::info FLW 8 "region $name holds $members instances"
}

# GATES BY CONNECTION
# After flat synthesis only the flops keep their module's name, and the
# gates went wherever their other pins pulled them. A slice's handshake gate
# (out_ready or not out_valid) had moved next to the engine's pins, so its
# path crossed the engine twice in one cycle, and the interlock's compare
# chain had spread into the channel between the west engines. Each region
# therefore also takes every gate whose outputs feed only the region's own
# flops, gates and ports.
set sequential_masters {DFF* SDF* ICG* DHL* DLL*}
set region_ports {command_slices {cmd*_ready} reconstruction_slices {rec*_valid rec*_data* rec*_info*} spine_control {} registers {ahb_hrdata* ahb_hreadyout ahb_hresp}}
foreach {name port_patterns} $region_ports {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  set inside [dict create]
  foreach inst [$region getRegionInsts] {
    dict set inside [$inst getName] 1
  }
  foreach bterm [$block getBTerms] {
    foreach pattern $port_patterns {
      if {[string match $pattern [$bterm getName]]} {
        dict set inside port:[$bterm getName] 1
      }
    }
  }

  set added 0
  set growing 1
  while {$growing} {
    set growing 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $inside [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"} continue
      set sequential 0
      foreach pattern $sequential_masters {
        if {[string match $pattern [$master getName]]} {
          set sequential 1
        }
      }
      if {$sequential} continue

      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $inside [[$load getInst] getName]]} {
              set outside 1
            }
          }
        }
        foreach bterm [$net getBTerms] {
          incr loads
          if {![dict exists $inside port:[$bterm getName]]} {
            set outside 1
          }
        }
      }
      if {$loads && !$outside} {
        $region addInst $inst
        $group addInst $inst
        dict set inside [$inst getName] 1
        incr added
        set growing 1
      }
    }
  }
  utl::info FLW 10 "region $name takes $added gates by connection"
}
