set residual_banks [find_macros *residual_bank_* 4]
set luma_stores [find_macros *luma_store_* 2]
set neighbor_banks [find_macros *neighbor_bank_* 4]
lassign [master_size [lindex $residual_banks 0]] bank_width bank_height
lassign [master_size [lindex $luma_stores 0]] luma_width luma_height
lassign [master_size [lindex $neighbor_banks 0]] neighbor_width neighbor_height

# RESIDUAL STORE
# Two mirrored pairs from the east edge, each pair facing a shared channel
# that holds both banks' registers. The pairs stand back to back.
set x $core_right
foreach {west_bank east_bank} $residual_banks {
  lappend pairs [list $west_bank $east_bank]
}
foreach pair [lreverse $pairs] {
  lassign $pair west_bank east_bank
  lassign [place_on_grid $east_bank [expr {$x - $bank_width}] $core_bottom R0] x
  lassign [place_on_grid $west_bank [expr {$x - $sram_channel - $bank_width}] $core_bottom MY] x
}

# DOWNSAMPLED LUMA STORE
# One column back to back with the residual store, pins west to the lanes.
lassign [place_on_grid [lindex $luma_stores 0] [expr {$x - $luma_width}] $core_bottom R0] x y
place_on_grid [lindex $luma_stores 1] $x [expr {$y + $luma_height}] R0 down up
set lane_band_right [expr {$x - [lindex $macro_halo 0]}]

# NEIGHBOR BANKS
# A 2x2 block in the middle of the lane array, backs together, so that
# half the pins face west and half face east.
set x [expr {($core_left + $lane_band_right) / 2 - $neighbor_width}]
set y [expr {($core_bottom + $core_top) / 2 - $neighbor_height}]
lassign [place_on_grid [lindex $neighbor_banks 0] $x $y R0] x y
set y_upper [lindex [place_on_grid [lindex $neighbor_banks 1] $x [expr {$y + $neighbor_height}] R0 down up] 1]
set x_east [lindex [place_on_grid [lindex $neighbor_banks 2] [expr {$x + $neighbor_width}] $y MY up] 0]
place_on_grid [lindex $neighbor_banks 3] $x_east $y_upper MY

# PINS ON TRACKS
align_pins_to_tracks [concat $residual_banks $luma_stores $neighbor_banks]
