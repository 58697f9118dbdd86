set top intra_engine

# SYNTHESIS
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob -nocomplain rtl/engine/*.sv]]]
set black_boxes {}
set clock_period 1111
set max_slvt_share 0.25

# Register copies that synthesis keeps apart, and the fanout of ABC's
# buffers, 48 rather than its default of 10, so that the ladders it builds
# on wide nets are shorter. A copy that is kept absorbs an original that is
# not: the pin reset register rst_n loads what its port copy loads, and
# without its own keep it was folded into g_port_copy[0].reset_copy, so
# that one register drove every reset and the ports, and signoff's rtl
# check found no partner for the RTL's rst_n.
set copy_cells {c:*.g_*_copy* c:*$g_*_copy* c:$driver$rst_n}
set abc_buffer_fanout 48

# FLOORPLAN
# The plan's outline of about 158 x 93 um holds the planned 24,000 cells.
# The first synthesis gave about 160,000, which cannot be placed there, so
# the outline keeps the plan's 1.7:1 shape and comb and is sized from the
# measured cell area. At 22,010 um2 of placed cells, 50% needs 44,000 um2
# beside the 7,295 um2 of macros, which 647 rows of 5,500 sites give
# (51,375 um2 of core inside the margin), so the tree and the repairs can
# add a point before the 51% of the specification (see the engine sizing
# record in runs).
set die_height 174.690
set die_width 297.000
set core_margin 0.54
set block_lefs {}
set macro_script flow/scripts/engine_macros.tcl

# Each residual pair faces one channel that holds both banks' registers.
# At 7 um, with twenty sites kept free beside each macro, the detailed
# router found no path at three of the four banks' pin edges, so the
# channel is 10 um and forty sites stay free beside a pin edge.
set sram_channel 10.0
set macro_halo {2.16 1.08}
set tap_distance 25

# Two bands of one sixth of the height each, centred at one third and two
# thirds, kept free on M6 for the top's buses over the engine.
set bus_band_layer M6
set band_height [expr {$die_height / 6}]
set bus_bands [list \
  [list [expr {$die_height / 3 - $band_height / 2}] [expr {$die_height / 3 + $band_height / 2}]] \
  [list [expr {2 * $die_height / 3 - $band_height / 2}] [expr {2 * $die_height / 3 + $band_height / 2}]]]

# PINS
# West edge, every second M4 track, in the order of the data flow from the
# north: configuration, commands in the upper band, clock in the middle,
# reconstruction in the lower band, then the interlock and the above line
# at the south end, which faces the other engine of the column and the
# top's arbiter. Positions are shares of the edge.
set pin_track_step 2
set pin_groups {}
foreach {share names} {
  0.011 {above_req above_write above_addr* above_wdata* above_grant above_rvalid above_rdata*}
  0.296 {ctu_allow ctu_done}
  0.306 {rec_ready rec_valid rec_info* rec_data*}
  0.495 {core_clk core_rst_n}
  0.591 {cmd_ready cmd_valid cmd_head cmd_data*}
  0.774 {cfg_* stat_*}
  0.817 {scan_en test_mode scan_in* scan_out*}
} {
  lappend pin_groups [list west M4 [format %.2f [expr {$share * $die_height}]] $names]
}

# POWER GRID
# Straps as layer, width, spacing, pitch and offset. M5 runs over the SRAMs
# and reaches their M4 supply bars; M6 gives the block's supply pins.
# The block is fed over its M6 pins, which the two bus bands interrupt for
# a sixth of the height each, so across a band the current runs in M5 alone.
# With M5 straps of 0.12 um the drop was 1.13% in signoff's ir check
# (run release_engine_signoff); with the straps below it was 1.44% on VDD
# and 2.22% on VSS (run head_rebuild_ir), worst at a clock buffer at the
# west end of the rails in the channel between two residual banks, where
# a VSS rail met its only stack 4 um away: the 18 nm rails between stacks,
# not the straps, make the drop (run record of the engine grid's rails).
# Straps of 0.312 um at a 1.8 um pitch with four-cut stacks and an M6 pair
# beside each band edge cut the solver's estimate to a fifth and read
# 0.2594% in signoff's ir on a routed layout (run rails_ir), but took 35%
# of M5 over the SRAM columns too, where M5 is the only vertical layer,
# and global route kept 170 edges over (run rails_engine). Thinned to
# every third pair over the big SRAMs alone, it routed globally without
# overflow after 42 rounds but left 157,613 markers after the first round
# of detailed routing (72,405 with the 0.504 um grid), most on M3 beside
# the stacks (run engine_grid_thin). The 1.8 um pitch now stays only where
# the drop was found: in the bus bands with 3 um beside them and in the
# residual channels; elsewhere every third pair stays, and the stacks are
# two cuts wide. Global route then ends after 17 rounds, and the first
# round leaves 99,217 markers (run engine_grid_thin). The neighbor banks
# lie in thinned rows.
set grid_pin_layer M6
set grid_straps {
  {M5 0.312 0.072 1.8 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5 {} {-max_columns 2}} {M5 M6}}
# A strap pair on M6 beside each edge of each bus band, 0.1 um off the
# band, where the regular pitch leaves up to 4.2 um more of M5 to cross.
set grid_single_straps {}
foreach band $bus_bands {
  lassign $band band_bottom band_top
  lappend grid_single_straps [list M6 0.288 0.096 [format %.3f [expr {$band_bottom - 0.1 - 0.672 + 0.144 - $core_margin}]]]
  lappend grid_single_straps [list M6 0.288 0.096 [format %.3f [expr {$band_top + 0.1 + 0.144 - $core_margin}]]]
}
# Over the SRAM columns only every third pair stays (a 5.4 um pitch), and
# in the rows too, except in each bus band with 3 um beside it, where the
# current crosses the band in M5, and in the two residual channels (x
# 226.24 to 236.25 and 269.71 to 279.72 um, where the macro script puts
# them), whose rails run between two banks' halos.
set grid_thin_masters {fakeram_256x64 fakeram_256x128}
set grid_thin_keep 3
set grid_thin_min_piece 2.0
set grid_band_margin 3.0
# The neighbor banks keep the 1.8 um pitch over them and 1.8 um around
# their halos: in the thinned rows their supply pins read 0.549% on VDD
# and 0.531% on VSS (run vc_ir), against 0.26% with the dense straps.
set grid_dense_masters {fakeram_32x46}
set grid_dense_margin 1.8
lassign [lindex $bus_bands 0] band_0_bottom band_0_top
lassign [lindex $bus_bands 1] band_1_bottom band_1_top
set thin_rows [list \
  [list 0 [expr {$band_0_bottom - $grid_band_margin}]] \
  [list [expr {$band_0_top + $grid_band_margin}] 88.5]]
set grid_thin_areas {}
foreach rows $thin_rows {
  lassign $rows y0 y1
  foreach {x0 x1} {0 226.24 236.25 269.71 279.72 $die_width} {
    lappend grid_thin_areas [list $x0 [format %.2f $y0] [format %.2f [expr $x1]] [format %.2f $y1] 3]
  }
}
lappend grid_thin_areas \
  [list 0 88.50 [format %.2f $die_width] [format %.2f [expr {$band_1_bottom - $grid_band_margin}]] 3] \
  [list 0 [format %.2f [expr {$band_1_top + $grid_band_margin}]] [format %.2f $die_width] 175.00 3]
set block_masters {}
set block_grid_connect {}

# SCAN
# Chain numbers by clock, cut by height and walked in strips of the given
# height.
set scan_chains {core_clk {0 1 2 3 4 5 6 7}}
set scan_order rows
set scan_strip_height 4.32

# PLACEMENT
set routing_layers {M2 M6}
set place_density 0.62

# Placement goes by wire length. Timing-driven placement repairs the
# netlist inside the placer, and at 160,000 cells each of its two repairs
# ran for over 30 minutes, so slew and load are repaired once after
# placement instead.
set place_options {}

# Port buffers go only where a port meets more than its one register (see
# the placement script): the engine's port registers sit at the pins with
# the clock arrival that R6 fixes.
set port_buffers logic
set port_buffer_master BUFx2_ASAP7_75t_R

# CLOCK TREE AND ROUTING
# Setup repair after the tree is left out here. With the slow and the fast
# corner loaded, its first pass had not ended after 15 minutes. The hold
# margin covers the few picoseconds that flat timing adds to hold inside a
# block.
set clock_routing_layers {M4 M6}
set cts_setup_passes 0
set hold_margin 10

# Global route holds back half of M2 and a quarter of M3. With no capacity
# held back it filled M2 to 56% and M5 to 8%, and the detailed router's
# markers lay on M2 (56%) and M3 (26%), where the cells' pins are reached;
# one round left 127,505 of them (run release_pass). On the release tree
# these shares moved the wires up (M2 demand -45%, M4 +52%, M5 +121%) and
# the first round's markers at 30% of its windows fell from 33,225 to
# 17,507 (run engine_route_layers). The kit's 0.25 on every layer had left
# 7,706 edges over after five rounds, since over the SRAMs M1 to M4 are
# taken; holding back nothing above M3 leaves that room to the channels.
# With the dense grid thinned over the SRAMs alone, the rounds against
# overflow ended at round 42 after 54 min, and with the grid below at round
# 17 (run engine_grid_thin); the stage allows 80.
set global_route_adjustments {M2 0.5 M3 0.25 M4 0 M5 0 M6 0}
set congestion_iterations 80

# The clock nets' non-default rules are taken off before global route. With
# them the router, short of room, dropped them one net and 50 rounds at a
# time and had not ended after two hours.
set clock_ndr 0

# Slew, capacitance and hold are repaired on the global route's parasitics,
# before detailed routing, so that the detailed router follows guides that
# already hold every repair cell. Hold met there falls by 22 ps at SS and
# 39 ps at FF once the route is extracted (run engine_pbfix_build), so the
# repair at global route keeps a wider margin than the tree's.
set global_route_repair 1
set global_route_hold_margin 30

# Detailed routing runs in rounds of workers 12 gcells wide (6.84 um), so
# that the router's memory fits a machine of 48 GB without swap (see the
# rounds in droute.tcl): the route stage's rounds peaked at 34.3 GB and the
# ECO's first rounds at 40.3 GB (run engine_r38_build), against 47.7 GB with
# the router's own 7 gcells.
# The route stage's rounds 0 to 4 give the wires whose extraction the ECO
# repairs on. The ECO then routes the block again, rounds 0 to 12 but
# round 2, from the guides that the route stage followed, with only the changed nets
# guided anew, so the clock nets take the paths that the repair was timed
# on. An ECO that routed from a new global route took the clock nets round
# the crowded spot west of the first luma store, and hold fell from -29.8
# to -289 ps at FF (runs engine_mends_final and engine_hold_clock_probe);
# one that routed only the changed nets into the kept wires left about
# twice the markers of a route from guides after each of its first two
# rounds (run engine_rA_build).
set detailed_route_clip_size 12
set detailed_route_iterations 4
set eco_reroute guides
set eco_route_iterations 12
# Round 2 of the router's schedule (all wires ripped up, offset 5) took
# 32 min 07 s in the route stage for 33,213 to 31,066 markers, and
# 43 min 11 s in the ECO for 68,042 to 65,012, while round 3 (rip-up near
# markers) took the route stage from 31,066 to 4,047 (run
# engine_r38_build). The ECO's route leaves it out.
set eco_route_skip_rounds {2}
# Setup is not repaired after routing: the engine misses the clock by far
# more than a repair pass can mend.
set eco_setup_passes 0
