# DETAILED ROUTE IN ROUNDS OF A SET WORKER SIZE
# The detailed router splits each round into a checkerboard of four passes
# and routes each pass in batches of up to 1,024 workers, and it keeps
# every worker of a batch, with the shapes of its window and a halo of
# 2 um about it, until the batch ends. The memory of a batch is therefore
# set by how many workers it holds and how large each window is. With the
# router's own worker of 7 x 7 gcells (3.99 um) a pass of the engine is one
# batch of about 825 workers, and the route stage peaked at 47.7 GB however
# many threads it had (record of the engine route's memory), more than a
# machine of 48 GB without swap gives. Workers of 4 gcells made 1,024 to a
# batch, and the halo still took most of each window: the batches rose to
# 35 to 46 GB (run engine_clip4_route). Wider workers make fewer of them to
# a pass, and the halo a smaller share of each window.
#
# The rounds are therefore run one at a time through the router's
# single-step interface, with the router's own schedule of offsets, maze
# rounds, costs and rip-up modes (its strategy table for rounds 0 to 24,
# with its default shape cost of 8 and marker cost of 32), but with every
# worker clip_size gcells wide and each offset taken modulo that size. Two
# things of the router's own loop are kept: the first three rounds rip up
# only what is unrouted where a net already has wires (an ECO that keeps
# wires), and the rounds stop once no marker is left. One is left out,
# since the single-step interface does not say whether a round was
# congested: the router's own loop widens the workers of the later rounds
# by up to 18 gcells after a congested round.
#
# last_round counts as detailed_route's -droute_end_iter does: rounds 0 to
# last_round run, but for the rounds that skip_rounds names.
proc route_in_rounds {drc_report last_round clip_size {skip_rounds {}}} {
  set shape 8
  set marker 32
  # size offset maze_rounds drc_cost marker_cost fixed_shape_cost decay
  # rip-up (0 DRC, 1 ALL, 2 NEARDRC) follow_guide
  set schedule [list \
    [list 7  0 3 $shape 0 $shape 0.95 1 1] \
    [list 7 -2 3 $shape $shape $shape 0.95 1 1] \
    [list 7 -5 3 $shape $shape $shape 0.95 1 1] \
    [list 7  0 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
    [list 7 -1 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
    [list 7 -2 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
    [list 7 -3 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
    [list 7 -4 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
    [list 7 -5 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
    [list 7 -6 8 $shape $marker [expr {2 * $shape}] 0.95 0 0] \
    [list 7  0 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
    [list 7 -1 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
    [list 7 -2 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
    [list 7 -3 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
    [list 7 -4 8 [expr {2 * $shape}] $marker [expr {3 * $shape}] 0.95 0 0] \
    [list 7 -5 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
    [list 7 -6 8 [expr {2 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
    [list 7 -3 8 $shape $marker [expr {4 * $shape}] 0.95 1 0] \
    [list 7  0 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
    [list 7 -1 8 [expr {4 * $shape}] $marker [expr {4 * $shape}] 0.95 0 0] \
    [list 7 -2 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
    [list 7 -3 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
    [list 7 -4 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0] \
    [list 7 -5 8 $shape $marker [expr {10 * $shape}] 0.95 2 0] \
    [list 7 -6 8 [expr {4 * $shape}] $marker [expr {10 * $shape}] 0.95 0 0]]
  if {$last_round >= [llength $schedule]} {
    utl::error FLW 60 "route_in_rounds runs at most [llength $schedule] rounds, not [expr {$last_round + 1}]"
  }
  if {$clip_size < 3 || $clip_size > 25} {
    utl::error FLW 61 "route_in_rounds takes a worker of 3 to 25 gcells, not $clip_size"
  }
  # A net that has wires before the route makes the first three rounds
  # incremental, as in the router's own loop.
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      set wired 1
      break
    }
  }
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 -single_step_dr
  set round 0
  foreach step $schedule {
    if {$round > $last_round} {
      break
    }
    if {$round in $skip_rounds} {
      puts "route_in_rounds: round $round left out"
      incr round
      continue
    }
    lassign $step size offset maze drc_cost marker_cost fixed_cost decay ripup follow
    set offset [expr {-((-$offset) % $clip_size)}]
    if {$ripup == 1 && $wired && $round <= 2} {
      set ripup 3
    }
    puts "route_in_rounds: round $round, worker $clip_size gcells, offset $offset, rip-up mode $ripup"
    drt::step_dr $clip_size $offset $maze $drc_cost $marker_cost $fixed_cost $decay $ripup $follow
    incr round
    if {[drt::detailed_route_num_drvs] == 0} {
      break
    }
  }
  drt::step_end
}

# DETAILED ROUTE AND FILL
# Routes the block in detail, in rounds of the design's worker size where
# it sets detailed_route_clip_size and in the router's own loop otherwise,
# up to last_round and without the rounds that skip_rounds names. The
# routed database is written before the checks, so that a check that stops
# the stage leaves the route to read. Then the antenna check, and fillers
# and decaps of every flavour in the rows; they carry only the rails, which
# join the grid by abutment.
proc route_and_fill {drc_report last_round routed_db antenna_report {skip_rounds {}}} {
  global detailed_route_clip_size filler_cells
  if {[info exists detailed_route_clip_size]} {
    route_in_rounds $drc_report $last_round $detailed_route_clip_size $skip_rounds
  } else {
    if {[llength $skip_rounds] > 0} {
      utl::error FLW 62 "the router's own loop leaves out no round; skip_rounds needs detailed_route_clip_size"
    }
    detailed_route -output_drc $drc_report -droute_end_iter $last_round -drc_report_iter_step 5 -verbose 1
  }
  write_db $routed_db
  if {[check_antennas -report_file $antenna_report]} {
    utl::error FLW 51 "antenna violations after detailed routing, see $antenna_report"
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}
