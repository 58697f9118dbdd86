// Prediction lanes with their shared reference windows and block sequencing.
module prediction_array #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 blk_early,
  input  logic                 blk_valid,
  input  logic [1:0]           blk_comp,
  input  logic [2:0]           blk_log2w,
  input  logic [2:0]           blk_log2h,
  input  logic [6:0]           blk_mode,
  input  logic [1:0]           blk_cclm,
  input  logic                 blk_mip,
  input  logic [3:0]           blk_mip_mode,
  input  logic                 blk_mip_transpose,
  input  logic [1:0]           blk_ref_idx,
  input  logic [132*10-1:0]    ref_above,
  input  logic [132*10-1:0]    ref_left,
  input  logic [7:0]           cclm_above_count,
  input  logic [7:0]           cclm_left_count,
  input  logic [128*10-1:0]    cclm_luma_above,
  input  logic [128*10-1:0]    cclm_luma_left,
  output logic                 refs_free,
  input  logic                 luma_valid,
  input  logic [LANES*10-1:0]  luma_data,
  output logic                 luma_ready,
  output logic                 pred_valid,
  output logic [LANES*10-1:0]  pred_data,
  output logic                 pred_last,
  input  logic                 pred_ready
);

  localparam int OFFSET_BITS = $clog2(LANES);
  localparam int LANE_LOG = $clog2(LANES);
  localparam int MAIN_COUNT = LANES + 3;
  localparam int EXTENSION = 64;
  localparam int LINE = EXTENSION + 132;
  localparam int PAIRS = LANES / 2;
  localparam int WINDOW_COPIES = 32;

  localparam logic [2:0] ANGULAR = 3'd0;
  localparam logic [2:0] PLANAR = 3'd1;
  localparam logic [2:0] DC = 3'd2;
  localparam logic [2:0] CCLM = 3'd3;
  localparam logic [2:0] MIP = 3'd4;

  // MODE DECODE
  // The block fields settle at least one cycle before blk_early, so the
  // decode runs every cycle into the early registers, and blk_early only
  // copies them and the block's first lane positions.
  logic               decoded_planar;
  logic               decoded_dc;
  logic               decoded_vertical;
  logic signed [10:0] decoded_angle;
  logic [14:0]        decoded_inverse;
  logic               decoded_smooth;
  logic               decoded_linear;
  logic               decoded_pdpc;
  logic [1:0]         decoded_scale;
  logic [2:0]         decoded_kind;

  mode_decode u_decode (
    .comp          (blk_comp),
    .log2w         (blk_log2w),
    .log2h         (blk_log2h),
    .mode          (blk_mode),
    .cclm          (blk_cclm),
    .mip           (blk_mip),
    .ref_idx       (blk_ref_idx),
    .ref_smooth    (),
    .planar        (decoded_planar),
    .dc            (decoded_dc),
    .angular       (),
    .vertical      (decoded_vertical),
    .wide_mode     (),
    .angle         (decoded_angle),
    .inverse_angle (decoded_inverse),
    .smooth_filter (decoded_smooth),
    .linear_filter (decoded_linear),
    .pdpc          (decoded_pdpc),
    .pdpc_scale    (decoded_scale)
  );

  always_comb begin
    if (blk_mip) begin
      decoded_kind = MIP;
    end else if (blk_cclm != 2'd0) begin
      decoded_kind = CCLM;
    end else if (decoded_planar) begin
      decoded_kind = PLANAR;
    end else if (decoded_dc) begin
      decoded_kind = DC;
    end else begin
      decoded_kind = ANGULAR;
    end
  end

  logic [2:0]         kind;
  logic               vertical;
  logic               narrow;          // two rows of four per beat
  logic signed [10:0] angle;
  logic [14:0]        inverse_angle;
  logic               smooth_filter;
  logic               linear_filter;
  logic               mode_pdpc;
  logic [1:0]         pdpc_scale;
  logic [1:0]         distance;
  logic [2:0]         log2w;
  logic [2:0]         log2h;
  logic [3:0]         mip_mode;
  logic               mip_transpose;
  logic [1:0]         cclm;

  logic [2:0]         early_kind;
  logic               early_vertical;
  logic signed [10:0] early_angle;
  logic [14:0]        early_inverse;
  logic               early_smooth;
  logic               early_linear;
  logic               early_pdpc;
  logic [1:0]         early_scale;
  logic [1:0]         early_distance;
  logic [2:0]         early_log2w;
  logic [2:0]         early_log2h;
  logic [3:0]         early_mip_mode;
  logic               early_transpose;
  logic [1:0]         early_cclm;
  logic signed [19:0] early_product;   // (d + 1) * angle, the first beat's position

  always_ff @(posedge clk) begin
    early_kind <= decoded_kind;
    early_vertical <= (decoded_kind != ANGULAR) || decoded_vertical;
    early_angle <= (decoded_kind == ANGULAR) ? decoded_angle : 11'sd0;
    early_inverse <= decoded_inverse;
    early_smooth <= decoded_smooth;
    early_linear <= decoded_linear;
    early_pdpc <= decoded_pdpc && ((decoded_kind == PLANAR) || (decoded_kind == DC) || (decoded_kind == ANGULAR));
    early_scale <= decoded_scale;
    early_distance <= (blk_ref_idx == 2'd2) ? 2'd3 : blk_ref_idx;
    early_log2w <= blk_log2w;
    early_log2h <= blk_log2h;
    early_mip_mode <= blk_mip_mode;
    early_transpose <= blk_mip_transpose;
    early_cclm <= blk_cclm;
    early_product <= (decoded_kind != ANGULAR) ? 20'sd0
                   : (blk_ref_idx == 2'd0) ? 20'(decoded_angle)
                   : (blk_ref_idx == 2'd1) ? (20'(decoded_angle) <<< 1) : (20'(decoded_angle) <<< 2);
  end

`ifndef SYNTHESIS
  // Assertions are judged once the reset has been seen. A simulation from
  // a random start (the top's gate-level runs, which take this RTL as the
  // engine's model) has rst_n high and every register random at its first
  // edges, before the pin reset register has taken the reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  fields_settled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    blk_early |-> $stable({blk_comp, blk_log2w, blk_log2h, blk_mode, blk_cclm, blk_mip, blk_mip_mode, blk_mip_transpose, blk_ref_idx}));
`endif

  always_ff @(posedge clk) begin
    if (blk_early) begin
      angle <= early_angle;
      inverse_angle <= early_inverse;
      mode_pdpc <= early_pdpc;
      distance <= early_distance;
      mip_mode <= early_mip_mode;
      mip_transpose <= early_transpose;
      cclm <= early_cclm;
    end
  end

  // COPIES OF THE BLOCK FIELDS
  // Every lane's operand selection, and its entry of the windows, reads its
  // own copy of the fields that select operands. The next LANES copies serve
  // the sequencer's lane positions, and the last one the rest. The synthesis
  // script keeps these registers apart: as one register each they drove
  // every lane through long buffer chains.
  localparam int COPIES = 2 * LANES + 1;

  logic [COPIES-1:0][2:0] lane_kind;
  logic [COPIES-1:0]      lane_vertical;
  logic [COPIES-1:0]      lane_narrow;
  logic [COPIES-1:0][1:0] lane_scale;
  logic [COPIES-1:0][2:0] lane_log2w;
  logic [COPIES-1:0][2:0] lane_log2h;
  logic [COPIES-1:0]      lane_smooth;
  logic [COPIES-1:0]      lane_linear;

  for (genvar j = 0; j < COPIES; j++) begin : g_block_copy
    logic [2:0] kind_copy;
    logic       vertical_copy;
    logic       narrow_copy;
    logic [1:0] scale_copy;
    logic [2:0] log2w_copy;
    logic [2:0] log2h_copy;
    logic       smooth_copy;
    logic       linear_copy;

    always_ff @(posedge clk) begin
      if (blk_early) begin
        kind_copy <= early_kind;
        vertical_copy <= early_vertical;
        narrow_copy <= (LANES == 8) && (early_log2w == 3'd2);
        scale_copy <= early_scale;
        log2w_copy <= early_log2w;
        log2h_copy <= early_log2h;
        smooth_copy <= early_smooth;
        linear_copy <= early_linear;
      end
    end

    assign lane_kind[j] = kind_copy;
    assign lane_vertical[j] = vertical_copy;
    assign lane_narrow[j] = narrow_copy;
    assign lane_scale[j] = scale_copy;
    assign lane_log2w[j] = log2w_copy;
    assign lane_log2h[j] = log2h_copy;
    assign lane_smooth[j] = smooth_copy;
    assign lane_linear[j] = linear_copy;
  end

  assign kind = lane_kind[COPIES-1];
  assign vertical = lane_vertical[COPIES-1];
  assign narrow = lane_narrow[COPIES-1];
  assign pdpc_scale = lane_scale[COPIES-1];
  assign log2w = lane_log2w[COPIES-1];
  assign log2h = lane_log2h[COPIES-1];
  assign smooth_filter = lane_smooth[COPIES-1];
  assign linear_filter = lane_linear[COPIES-1];

  // BLOCK GEOMETRY
  // Taken from the early registers at blk_early, so the sequencer sees the
  // block's sizes, its main line's end and its extension as registers.
  logic       projection;      // positive angle, side samples for the boundary weights
  logic [6:0] width;
  logic [6:0] height;
  logic [6:0] side_size;
  logic [7:0] main_last;
  logic [14:0] last_pick;      // one-hot place of main_last among 2N + d
  logic [6:0] sum_cycles;
  logic       near_cclm;       // every CCLM pick lies in the first eight neighbors
  logic [6:0] fill_target;     // extension entries that a negative angle reads

  logic [6:0]         early_width;
  logic [6:0]         early_height;
  logic [6:0]         early_side_size;
  logic [2:0]         early_large_log;
  logic signed [13:0] early_reach;
  logic [7:0]         early_main_last;

  // place 3 (n - 2) + e' is 2^(n+1) + e for n = 2..6, with e' = 0, 1, 2 for e = 0, 1, 3
  function automatic logic [14:0] place_of(input logic [7:0] last);
    logic [14:0] pick;
    pick = '0;
    for (int n = 2; n <= 6; n++) begin
      for (int e = 0; e < 4; e++) begin
        if (e != 2) begin
          pick[3 * (n - 2) + ((e == 3) ? 2 : e)] = (last == 8'((2 << n) + e));
        end
      end
    end
    return pick;
  endfunction

  always_comb begin
    early_width = 7'd1 << early_log2w;
    early_height = 7'd1 << early_log2h;
    early_side_size = early_vertical ? early_height : early_width;
    early_large_log = (early_log2w > early_log2h) ? early_log2w : early_log2h;
    early_main_last = (early_vertical ? {early_width, 1'b0} : {early_height, 1'b0}) + 8'(early_distance);
    early_reach = 14'(($signed({13'd0, early_side_size} + {18'd0, early_distance}) * 20'(early_angle)) >>> 5)
                + $signed({12'd0, early_distance});
  end

  always_ff @(posedge clk) begin
    if (blk_early) begin
      projection <= (early_kind == ANGULAR) && (early_angle > 11'sd0);
      width <= early_width;
      height <= early_height;
      side_size <= early_side_size;
      main_last <= early_main_last;
      last_pick <= place_of(early_main_last);
      sum_cycles <= (early_large_log > 3'(LANE_LOG)) ? (7'd1 << (early_large_log - 3'(LANE_LOG))) : 7'd1;
      near_cclm <= ((early_cclm == 2'd1) && (early_log2w <= 3'd3) && (early_log2h <= 3'd3))
                || ((early_log2w == 3'd2) && (early_log2h == 3'd2));
      if ((early_kind != ANGULAR) || (early_angle >= 11'sd0) || (early_side_size == 7'd4) || (early_reach >= 14'sd0)) begin
        fill_target <= 7'd0;
      end else if (-early_reach > $signed({7'd0, early_side_size})) begin
        fill_target <= early_side_size;
      end else begin
        fill_target <= 7'(-early_reach);
      end
    end
  end

  logic signed [19:0] row_product;     // (d + 1) * angle, the first position of a row

  always_comb begin
    case (distance)
      2'd0:    row_product = 20'(angle);
      2'd1:    row_product = 20'(angle) <<< 1;
      default: row_product = 20'(angle) <<< 2;
    endcase
  end

  // MIP GEOMETRY (H.266 8.4.5.2.2)
  logic [1:0] mip_size;
  logic [1:0] reduced_log;       // log2 of predSize
  logic [1:0] boundary_log;      // log2 of boundarySize
  logic [3:0] up_log_h;
  logic [3:0] up_log_v;
  logic [2:0] top_factor_log;
  logic [2:0] left_factor_log;
  logic [6:0] mip_groups;        // matrix cycles, PAIRS reduced samples each

  function automatic logic [1:0] mip_size_of(input logic [2:0] block_log2w, input logic [2:0] block_log2h);
    if ((block_log2w == 3'd2) && (block_log2h == 3'd2)) begin
      return 2'd0;
    end else if ((block_log2w == 3'd2) || (block_log2h == 3'd2) || ((block_log2w == 3'd3) && (block_log2h == 3'd3))) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  always_comb begin
    mip_size = mip_size_of(log2w, log2h);
    reduced_log = (mip_size == 2'd2) ? 2'd3 : 2'd2;
    boundary_log = (mip_size == 2'd0) ? 2'd1 : 2'd2;
    up_log_h = 4'(log2w) - 4'(reduced_log);
    up_log_v = 4'(log2h) - 4'(reduced_log);
    top_factor_log = log2w - 3'(boundary_log);
    left_factor_log = log2h - 3'(boundary_log);
    mip_groups = 7'((8'd1 << (2 * reduced_log)) >> (LANE_LOG - 1));
  end

  // PIPELINE CONTROL
  // Every stage moves on advance. The descriptor register waits for the
  // block's references, and a CCLM beat waits in P3 for its luma while the
  // output register drains. A stall at the output is taken up by the held
  // beat register, so advance comes from registers and not from pred_ready.
  logic advance;
  logic held_valid;
  logic luma_wait;
  logic refs_held;
  logic refs_ready;
  logic d_valid;
  logic d_load;
  logic take;
  logic d_last;
  logic valid_2;
  logic [2:0] kind_2;

  always_comb begin
    luma_wait = valid_2 && (kind_2 == CCLM) && !luma_valid;
    advance = !held_valid && !luma_wait;
    luma_ready = advance && valid_2 && (kind_2 == CCLM);
    refs_ready = refs_held || blk_valid;
    d_load = advance && (!d_valid || refs_ready);
    take = d_valid && refs_ready && advance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refs_held <= 1'b0;
      refs_free <= 1'b0;
    end else begin
      refs_held <= refs_ready && !(take && d_last);
      refs_free <= take && d_last;
    end
  end

  // SEQUENCER STATE
  logic             q_active;
  logic             q_wait;
  logic             q_go;
  logic [5:0]       beat_x;
  logic [5:0]       beat_y;
  logic [LANES-1:0] served;
  logic [6:0]       sum_step;
  logic [6:0]       fill_count;
  logic [21:0]      fill_sum;
  logic [2:0]       pick_step;
  logic [6:0]       mip_count;
  logic             row_end;
  logic             pass;

  always_comb begin
    q_wait = (kind == CCLM) && !near_cclm && !refs_ready;
    q_go = q_active && d_load && !q_wait;
  end

  // LANE POSITIONS
  // In the rotated frame of a horizontal mode, along runs down the main line
  // and across away from it, so every mode indexes its main line alike.
  // The beat's first position (across + 1 + d) * angle and its first reach
  // (along + 1) * invAngle are kept in registers and stepped with the beat.
  // The lane positions of the beat are registered too, from the next beat's
  // counters, or at blk_early from the early decode, so the sequencer starts
  // each beat from registers.
  typedef struct packed {
    logic signed [13:0] start;     // first tap on the main line
    logic [4:0]         fraction;
    logic signed [13:0] side;      // side sample for the boundary weights
    logic               need;
  } position_t;

  function automatic position_t lane_position(
    input int                 lane,
    input logic               narrow_beat,
    input logic               rotated,          // vertical after rotation
    input logic               side_projection,
    input logic               planar_block,
    input logic               pdpc_block,
    input logic [1:0]         scale,
    input logic [1:0]         line,
    input logic [5:0]         x,
    input logic [5:0]         y,
    input logic signed [19:0] product,
    input logic [21:0]        inverse,
    input logic signed [10:0] step_angle,
    input logic [14:0]        step_inverse
  );
    position_t          result;
    logic [2:0]         column;
    logic [2:0]         row;
    logic [2:0]         along_step;
    logic [2:0]         across_step;
    logic [5:0]         along;
    logic [5:0]         across;
    logic signed [19:0] position;
    logic [21:0]        reach;

    column = narrow_beat ? 3'(lane % 4) : 3'(lane);
    row = narrow_beat ? 3'(lane / 4) : 3'd0;
    along_step = rotated ? column : row;
    across_step = rotated ? row : column;
    along = (rotated ? x : y) + 6'(along_step);
    across = (rotated ? y : x) + 6'(across_step);
    // The lane's along + d and across + 1 enter the position sums above the
    // fraction bits, so each position takes one multi-operand add.
    position = product + 20'(step_angle) * 20'(across_step) + 20'({7'(along) + 7'(line), 5'd0});
    reach = (inverse + 22'(step_inverse) * 22'(along_step) + 22'd256 + 22'({7'(across) + 7'd1, 9'd0})) >> 9;
    result.start = 14'(position >>> 5);
    result.fraction = position[4:0];
    result.side = side_projection ? $signed({1'b0, reach[12:0]}) : $signed({7'd0, 7'(across) + 7'd1});
    result.need = planar_block || (pdpc_block && ({1'b0, along} < (7'd3 << scale)));
    return result;
  endfunction

  // The ahead counters hold the beat after the current one, so the next
  // beat's lane positions and window bases start from registers too.
  typedef struct packed {
    logic [5:0]         x;
    logic [5:0]         y;
    logic signed [19:0] product;
    logic [21:0]        inverse;
  } counters_t;

  function automatic counters_t step_counters(
    input counters_t          beat,
    input logic               narrow_beat,
    input logic               rotated,
    input logic [6:0]         block_width,
    input logic signed [19:0] row_start,    // (d + 1) * angle
    input logic signed [10:0] step_angle,
    input logic [14:0]        step_inverse
  );
    counters_t result;
    logic      last_in_row;
    result = beat;
    last_in_row = narrow_beat || ({1'b0, beat.x} + 7'(LANES) >= block_width);
    if (last_in_row) begin
      result.x = 6'd0;
      result.y = beat.y + (narrow_beat ? 6'd2 : 6'd1);
    end else begin
      result.x = beat.x + 6'(LANES);
    end
    if (last_in_row && rotated) begin
      result.product = beat.product + (narrow_beat ? (20'(step_angle) <<< 1) : 20'(step_angle));
      result.inverse = 22'(step_inverse);
    end else if (last_in_row) begin
      result.product = row_start;
      result.inverse = beat.inverse + (narrow_beat ? (22'(step_inverse) << 1) : 22'(step_inverse));
    end else if (rotated) begin
      result.inverse = beat.inverse + (22'(step_inverse) << LANE_LOG);
    end else begin
      result.product = beat.product + (20'(step_angle) <<< LANE_LOG);
    end
    return result;
  endfunction

  // WINDOW BASES
  // Within a row of lanes the start grows with the lane, except on a
  // horizontal mode with a negative angle, where the last lane starts lowest.
  // Each group's base is its first lane not yet served.
  typedef struct packed {
    logic signed [13:0] main;
    logic signed [13:0] side;
  } bases_t;

  function automatic bases_t window_bases(
    input position_t [LANES-1:0] lanes,
    input logic [LANES-1:0]      done,
    input logic                  narrow_beat,
    input logic                  last_lowest
  );
    bases_t             result;
    logic signed [13:0] main_candidate [2];
    logic               main_found [2];
    logic signed [13:0] side_candidate [2];
    logic               side_found [2];

    for (int g = 0; g < 2; g++) begin
      main_candidate[g] = 14'sd0;
      main_found[g] = 1'b0;
      side_candidate[g] = 14'sd0;
      side_found[g] = 1'b0;
      for (int j = LANES - 1; j >= 0; j--) begin
        logic member;
        member = narrow_beat ? (j / 4 == g) : (g == 0);
        if (member && !done[j]) begin
          main_candidate[g] = lanes[j].start;
          main_found[g] = 1'b1;
        end
        if (member && !done[j] && lanes[j].need) begin
          side_candidate[g] = lanes[j].side;
          side_found[g] = 1'b1;
        end
      end
      if (last_lowest) begin
        main_candidate[g] = narrow_beat ? lanes[(4 * g + 3) % LANES].start : lanes[LANES - 1].start;
      end
    end

    if (main_found[1] && (!main_found[0] || (main_candidate[1] < main_candidate[0]))) begin
      result.main = main_candidate[1];
    end else begin
      result.main = main_candidate[0];
    end
    if (side_found[1] && (!side_found[0] || (side_candidate[1] < side_candidate[0]))) begin
      result.side = side_candidate[1];
    end else begin
      result.side = side_candidate[0];
    end
    return result;
  endfunction

  // CURRENT BEAT
  // The first pass of a beat takes the bases registered with its positions.
  // A beat that needs another pass spends one cycle registering the bases of
  // its unserved lanes, so a further pass takes two cycles. 4x4 blocks never
  // need one.
  counters_t                first_counters;
  counters_t                ahead;
  counters_t                following;
  position_t [LANES-1:0]    first_position;
  position_t [LANES-1:0]    ahead_position;
  position_t [LANES-1:0]    position;
  bases_t                   first_bases;
  bases_t                   retry_bases;
  logic                     retry_loaded;
  logic                     retry_wait;
  logic signed [13:0]       beat_main_base;
  logic signed [13:0]       beat_side_base;
  logic signed [13:0]       lane_start [LANES];
  logic [4:0]               lane_fraction [LANES];
  logic signed [13:0]       lane_side [LANES];
  logic                     lane_need [LANES];
  logic                     beat_step;       // the sequencer moves to the next beat of the block

  always_comb begin
    first_counters.x = 6'd0;
    first_counters.y = 6'd0;
    first_counters.product = early_product;
    first_counters.inverse = 22'(early_inverse);
    for (int j = 0; j < LANES; j++) begin
      first_position[j] = lane_position(j, (LANES == 8) && (early_log2w == 3'd2), early_vertical,
                                        (early_kind == ANGULAR) && (early_angle > 11'sd0), early_kind == PLANAR, early_pdpc,
                                        early_scale, early_distance, first_counters.x, first_counters.y,
                                        first_counters.product, first_counters.inverse, early_angle, early_inverse);
      ahead_position[j] = lane_position(j, lane_narrow[LANES+j], lane_vertical[LANES+j], projection, lane_kind[LANES+j] == PLANAR,
                                        mode_pdpc, lane_scale[LANES+j], distance,
                                        ahead.x, ahead.y, ahead.product, ahead.inverse, angle, inverse_angle);
    end
    following = step_counters(ahead, narrow, vertical, width, row_product, angle, inverse_angle);
  end

  always_ff @(posedge clk) begin
    if (blk_early) begin
      position <= first_position;
      first_bases <= window_bases(first_position, '0, (LANES == 8) && (early_log2w == 3'd2),
                                  !early_vertical && (early_angle < 11'sd0));
      ahead <= step_counters(first_counters, (LANES == 8) && (early_log2w == 3'd2), early_vertical, early_width,
                             early_product, early_angle, early_inverse);
    end else if (beat_step) begin
      position <= ahead_position;
      first_bases <= window_bases(ahead_position, '0, narrow, !vertical && (angle < 11'sd0));
      ahead <= following;
    end
  end

  assign retry_wait = (served != '0) && !retry_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || blk_early) begin
      retry_loaded <= 1'b0;
    end else if (retry_wait) begin
      retry_bases <= window_bases(position, served, narrow, !vertical && (angle < 11'sd0));
      retry_loaded <= 1'b1;
    end else if (q_go && pass) begin
      retry_loaded <= 1'b0;
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_start[j] = position[j].start;
      lane_fraction[j] = position[j].fraction;
      lane_side[j] = position[j].side;
      lane_need[j] = position[j].need;
    end
    beat_main_base = (served != '0) ? retry_bases.main : first_bases.main;
    beat_side_base = (served != '0) ? retry_bases.side : first_bases.side;
  end

  // DC AND MIP BOUNDARY SUM POSITION
  // The sums walk the lines from the far end, so the last DC sum reads the
  // same windows as the first beat.
  logic       summing;
  logic [6:0] sum_index;
  logic [7:0] sum_offset;

  always_comb begin
    summing = ((kind == DC) || ((kind == MIP) && (mip_size != 2'd0))) && (sum_step < sum_cycles);
    sum_index = sum_cycles - 7'd1 - sum_step;
    sum_offset = 8'(sum_index) << LANE_LOG;
  end

  // CCLM NEIGHBOR PICKS (H.266 8.4.5.2.14)
  // Small blocks take their picks directly from the first eight neighbors
  // with the first beat. Larger ones read one above and one left pick per
  // cycle through the two windows.
  logic       above_available;
  logic       left_available;
  logic [7:0] above_number;
  logic [7:0] left_number;
  logic       four_picks;
  logic [7:0] above_first;
  logic [7:0] above_step;
  logic [7:0] left_first;
  logic [7:0] left_step;
  logic [2:0] above_picks;
  logic [2:0] left_picks;
  logic [2:0] pick_cycles;
  logic       picking;
  logic       above_pick;
  logic       left_pick;
  logic [7:0] above_position;
  logic [7:0] left_position;
  logic [7:0] width_height;

  always_comb begin
    width_height = {1'b0, width} + {1'b0, height};
    above_available = (cclm_above_count != 8'd0);
    left_available = (cclm_left_count != 8'd0);
    above_number = 8'd0;
    left_number = 8'd0;
    if (cclm == 2'd1) begin
      above_number = above_available ? {1'b0, width} : 8'd0;
      left_number = left_available ? {1'b0, height} : 8'd0;
    end else if (cclm == 2'd3) begin
      above_number = (cclm_above_count < width_height) ? cclm_above_count : width_height;
    end else if (cclm == 2'd2) begin
      left_number = (cclm_left_count < width_height) ? cclm_left_count : width_height;
    end
    four_picks = !(above_available && left_available && (cclm == 2'd1));
    above_first = four_picks ? (above_number >> 3) : (above_number >> 2);
    left_first = four_picks ? (left_number >> 3) : (left_number >> 2);
    above_step = four_picks ? (above_number >> 2) : (above_number >> 1);
    left_step = four_picks ? (left_number >> 2) : (left_number >> 1);
    if (above_step == 8'd0) begin
      above_step = 8'd1;
    end
    if (left_step == 8'd0) begin
      left_step = 8'd1;
    end
    above_picks = (above_number == 8'd0) ? 3'd0 : (four_picks ? 3'd4 : 3'd2);
    left_picks = (left_number == 8'd0) ? 3'd0 : (four_picks ? 3'd4 : 3'd2);
    pick_cycles = (above_picks > left_picks) ? above_picks : left_picks;
    if (pick_cycles == 3'd0) begin
      pick_cycles = 3'd1;
    end
    picking = (kind == CCLM) && !near_cclm && (pick_step < pick_cycles);
    above_pick = picking && (pick_step < above_picks);
    left_pick = picking && (pick_step < left_picks);
    above_position = above_first + 8'(above_step * 8'(pick_step));
    left_position = left_first + 8'(left_step * 8'(pick_step));
  end

  // EXTENSION OF THE MAIN LINE
  // Negative angles project the side line below the main line's start.
  // Blocks whose side has four samples get the four entries directly, and
  // larger blocks fill the extension one entry per cycle through the side
  // window while the beats go on.
  logic               filling;
  logic [7:0]         fill_base;
  logic [6:0]         extension_ready;

  always_comb begin
    filling = fill_count < fill_target;
    fill_base = ((fill_sum >> 9) > 22'(side_size)) ? {1'b0, side_size} : 8'(fill_sum >> 9);
    extension_ready = (side_size == 7'd4) ? 7'd4 : fill_count;
  end

  // MIP PHASES
  // Larger MIP blocks sum their boundary, wait a cycle for the sums, run the
  // matrix PAIRS reduced samples at a time, and wait two cycles for the last
  // reduced samples before their beats.
  logic matrix_phase;
  logic matrix_step;

  always_comb begin
    matrix_phase = (kind == MIP) && (mip_size != 2'd0) && !summing && (mip_count < mip_groups + 7'd3);
    matrix_step = matrix_phase && (mip_count >= 7'd1) && (mip_count <= mip_groups);
  end

  // WINDOW SELECTION
  logic signed [13:0]     main_base;
  logic signed [13:0]     side_base;
  logic [7:0]             main_index;
  logic [7:0]             side_index;
  logic [MAIN_COUNT-1:0]  past_end;        // positions past 2N + d repeat the last sample

  always_comb begin
    if (summing) begin
      main_base = $signed({6'd0, sum_offset}) + $signed({12'd0, distance});
      side_base = $signed({6'd0, sum_offset}) + $signed({12'd0, distance}) + 14'sd1;
    end else if (picking) begin
      main_base = $signed({6'd0, above_position}) + 14'sd1;
      side_base = $signed({6'd0, left_position}) + 14'sd1;
    end else begin
      main_base = beat_main_base;
      side_base = filling ? $signed({6'd0, fill_base}) : beat_side_base;
    end

    if (main_base > 14'sd131) begin
      main_index = 8'(LINE - 1);
    end else if (main_base < -14'sd64) begin
      main_index = 8'd0;
    end else begin
      main_index = 8'(main_base + 14'sd64);
    end
    if ((side_base > 14'sd131) || (side_base < 14'sd0)) begin
      side_index = 8'(LINE - 1);
    end else begin
      side_index = 8'(side_base + 14'sd64);
    end
    for (int k = 0; k < MAIN_COUNT; k++) begin
      past_end[k] = (main_base >= $signed({6'd0, main_last}) - 14'(k));
    end
  end

  // LANE SERVICE
  // A lane is served once its taps lie in the main window and its side
  // sample in the side window. Most beats need one pass, and sparse wide
  // angles and long boundary projections take more. Each window test
  // compares the base with the lane's start and with the start less LANES,
  // both from registers, so no subtraction follows the base selection.
  logic [OFFSET_BITS-1:0] main_offset [LANES];
  logic [OFFSET_BITS-1:0] side_offset [LANES];
  logic [LANES-1:0]       fits;
  logic                   beat_open;
  logic [LANES-1:0]       covered;
  logic                   complete;
  logic                   block_end;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic main_fits;
      logic side_fits;
      main_offset[j] = lane_start[j][OFFSET_BITS-1:0] - main_base[OFFSET_BITS-1:0];
      side_offset[j] = lane_side[j][OFFSET_BITS-1:0] - side_base[OFFSET_BITS-1:0];
      main_fits = (main_base <= lane_start[j]) && (main_base > lane_start[j] - 14'(LANES));
      side_fits = (side_base <= lane_side[j]) && (side_base > lane_side[j] - 14'(LANES));
      if ((kind == CCLM) || (kind == MIP)) begin
        fits[j] = !served[j];
      end else begin
        fits[j] = !served[j] && main_fits && (!lane_need[j] || side_fits);
      end
    end

    beat_open = !(summing && (sum_index != 7'd0)) && !picking && !((kind == MIP) && (summing || matrix_phase)) && !retry_wait
                && (main_base >= -$signed({7'd0, extension_ready}));
    pass = q_go && beat_open;
    covered = served | fits;
    complete = &covered;
  end

  // The beat's place in its block is registered from the block and the
  // beat that the sequencer will hold in the next cycle, so the sequencer's
  // step and the loads it enables start from registers. An assertion holds
  // the flags to the present beat.
  function automatic logic [1:0] beat_ends(input logic [5:0] x, input logic [5:0] y, input logic [6:0] block_width,
                                           input logic [6:0] block_height, input logic narrow_beat);
    logic last_in_row;
    last_in_row = narrow_beat || ({1'b0, x} + 7'(LANES) >= block_width);
    return {last_in_row && ({1'b0, y} + (narrow_beat ? 7'd2 : 7'd1) >= block_height), last_in_row};
  endfunction

  logic [1:0] ends_next;

  always_comb begin
    logic       narrow_next;
    logic [6:0] width_next;
    logic [6:0] height_next;
    narrow_next = blk_early ? ((LANES == 8) && (early_log2w == 3'd2)) : narrow;
    width_next = blk_early ? early_width : width;
    height_next = blk_early ? early_height : height;
    if (!rst_n) begin
      ends_next = beat_ends(6'd0, 6'd0, width_next, height_next, narrow_next);
    end else if (blk_early || !(pass && complete)) begin
      ends_next = beat_ends(beat_x, beat_y, width_next, height_next, narrow_next);
    end else if (block_end) begin
      ends_next = beat_ends(6'd0, 6'd0, width, height, narrow);
    end else if (row_end) begin
      ends_next = beat_ends(6'd0, beat_y + (narrow ? 6'd2 : 6'd1), width, height, narrow);
    end else begin
      ends_next = beat_ends(beat_x + 6'(LANES), beat_y, width, height, narrow);
    end
  end

  always_ff @(posedge clk) begin
    {block_end, row_end} <= ends_next;
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_active <= 1'b0;
      beat_x <= 6'd0;
      beat_y <= 6'd0;
      served <= '0;
      sum_step <= 7'd0;
      fill_count <= 7'd0;
      pick_step <= 3'd0;
      mip_count <= 7'd0;
    end else if (blk_early) begin
      q_active <= 1'b1;
    end else if (q_go) begin
      if (summing) begin
        sum_step <= sum_step + 7'd1;
      end
      if (picking) begin
        pick_step <= pick_step + 3'd1;
      end
      if (matrix_phase) begin
        mip_count <= mip_count + 7'd1;
      end
      if (filling) begin
        fill_count <= fill_count + 7'd1;
      end
      if (pass) begin
        if (!complete) begin
          served <= covered;
        end else if (block_end) begin
          q_active <= 1'b0;
          beat_x <= 6'd0;
          beat_y <= 6'd0;
          served <= '0;
          sum_step <= 7'd0;
          fill_count <= 7'd0;
          pick_step <= 3'd0;
          mip_count <= 7'd0;
        end else begin
          served <= '0;
          if (row_end) begin
            beat_x <= 6'd0;
            beat_y <= beat_y + (narrow ? 6'd2 : 6'd1);
          end else begin
            beat_x <= beat_x + 6'(LANES);
          end
        end
      end
    end
  end

  assign beat_step = q_go && pass && complete && !block_end;

  always_ff @(posedge clk) begin
    if (blk_early) begin
      fill_sum <= 22'(early_inverse) + 22'd256;
    end else if (q_go && filling) begin
      fill_sum <= fill_sum + 22'(inverse_angle);
    end
  end

  // DESCRIPTOR REGISTER
  logic                   d_pass;
  logic                   d_complete;
  logic [LANES-1:0]       d_fits;
  logic [OFFSET_BITS-1:0] d_main_offset [LANES];
  logic [OFFSET_BITS-1:0] d_side_offset [LANES];
  logic [4:0]             d_fraction [LANES];
  logic [5:0]             d_beat_x;
  logic [5:0]             d_beat_y;

  // The MIP upsampling picks of a beat, its two reduced rows and each lane's
  // top-row flag and reduced column, are registered with the descriptor,
  // so P1's reduced-sample muxes start from registers. An assertion holds
  // them to the beat position.
  function automatic logic [1:0][2:0] reduced_rows_of(input logic [5:0] y0, input logic [3:0] log_v);
    logic [1:0][2:0] rows;
    for (int g = 0; g < 2; g++) begin
      rows[g] = 3'((y0 + 6'(g)) >> log_v);
    end
    return rows;
  endfunction

  function automatic logic [3:0] upsampling_of(input int lane, input logic narrow_beat, input logic [2:0] block_log2w,
                                               input logic [2:0] block_log2h, input logic [5:0] x0, input logic [5:0] y0);
    logic [1:0] reduced_log;
    logic [5:0] x;
    logic [5:0] y;
    logic [5:0] column_index;
    reduced_log = (mip_size_of(block_log2w, block_log2h) == 2'd2) ? 2'd3 : 2'd2;
    x = x0 + 6'(narrow_beat ? lane % 4 : lane);
    y = y0 + 6'(narrow_beat ? lane / 4 : 0);
    column_index = x >> (4'(block_log2w) - 4'(reduced_log));
    return {((y >> (4'(block_log2h) - 4'(reduced_log))) == 6'd0), column_index[2:0]};
  endfunction

  logic [1:0][2:0]       d_reduced_row;
  logic [LANES-1:0][3:0] d_upsampling;     // top-row flag, then the reduced column
  logic [MAIN_COUNT-1:0]  d_past_end;
  logic                   d_fill;
  logic [6:0]             d_fill_slot;
  logic                   d_sum;
  logic                   d_sum_first;
  logic [7:0]             d_sum_offset;
  logic                   d_pick;
  logic                   d_pick_first;
  logic                   d_pick_last;
  logic                   d_above_pick;
  logic                   d_left_pick;
  logic [7:0]             d_above_position;
  logic [7:0]             d_left_position;
  logic [1:0]             d_pick_step;
  logic                   d_near;
  logic                   d_matrix;
  logic [5:0]             d_group;
  logic [7:0]             d_rom_index;
  logic                   d_rom_half;
  logic [7:0]             rom_index;

  always_comb begin
    logic [5:0] group;
    logic [5:0] row_group;
    group = 6'(mip_count - 7'd1);
    row_group = (LANES == 8) ? group : (group >> 1);
    case (mip_size)
      2'd0:    rom_index = 8'({mip_mode, mip_transpose, beat_y[1]});
      2'd1:    rom_index = 8'd64 + 8'({mip_mode[2:0], 2'b00}) + 8'(row_group[1:0]);
      default: rom_index = 8'd96 + 8'({mip_mode[2:0], 4'b0000}) + 8'(row_group[3:0]);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (d_load) begin
      d_valid <= q_go;
    end
  end

  always_ff @(posedge clk) begin
    if (d_load) begin
      d_pass <= pass;
      d_complete <= complete;
      d_last <= pass && complete && block_end;
      d_fits <= fits;
      d_main_offset <= main_offset;
      d_side_offset <= side_offset;
      d_fraction <= lane_fraction;
      d_beat_x <= beat_x;
      d_beat_y <= beat_y;
      d_reduced_row <= reduced_rows_of(beat_y, up_log_v);
      for (int j = 0; j < LANES; j++) begin
        d_upsampling[j] <= upsampling_of(j, lane_narrow[LANES+j], lane_log2w[LANES+j], lane_log2h[LANES+j], beat_x, beat_y);
      end
      d_past_end <= past_end;
      d_fill <= filling;
      d_fill_slot <= fill_count + 7'd1;
      d_sum <= summing;
      d_sum_first <= (sum_step == 7'd0);
      d_sum_offset <= sum_offset;
      d_pick <= picking;
      d_pick_first <= (pick_step == 3'd0);
      d_pick_last <= (pick_step == pick_cycles - 3'd1);
      d_above_pick <= above_pick;
      d_left_pick <= left_pick;
      d_above_position <= above_position;
      d_left_position <= left_position;
      d_pick_step <= pick_step[1:0];
      d_near <= pass && (kind == CCLM) && near_cclm && (beat_x == 6'd0) && (beat_y == 6'd0);
      d_matrix <= matrix_step;
      d_group <= 6'(mip_count - 7'd1);
      d_rom_index <= rom_index;
      d_rom_half <= (LANES == 4) && ((mip_size == 2'd0) ? beat_y[0] : !mip_count[0]);
    end
  end

  // The window indices drive every mux of the shifters, so each shifter
  // takes WINDOW_COPIES copies, kept apart by the synthesis script, and
  // every copy drives its own run of entries.
  logic [WINDOW_COPIES-1:0][7:0] d_above_index;
  logic [WINDOW_COPIES-1:0][7:0] d_left_index;

  for (genvar c = 0; c < WINDOW_COPIES; c++) begin : g_index_copy
    logic [7:0] above_index;
    logic [7:0] left_index;

    always_ff @(posedge clk) begin
      if (d_load) begin
        above_index <= vertical ? main_index : side_index;
        left_index <= vertical ? side_index : main_index;
      end
    end

    assign d_above_index[c] = above_index;
    assign d_left_index[c] = left_index;
  end

  // P1: EXTENSION
  logic [9:0]         extension [1:EXTENSION];
  logic [9:0]         extension_small [1:4];
  logic [9:0]         extension_value [1:EXTENSION];

  // The side entry that each of the four entries repeats depends on the
  // block alone, so it is registered at blk_early. Both lines are read at
  // it, and the side is chosen last, so the block's orientation selects 40
  // bits and not the lines. Each line takes its own copy of the choice,
  // one-hot over side entries 0 to 4, so the choice is one AND-OR deep and
  // lies near the entries that it reads.
  logic [4:1][4:0] above_reach;
  logic [4:1][4:0] left_reach;

  for (genvar side = 0; side < 2; side++) begin : g_reach_copy
    logic [4:1][4:0] reach_pick;

    always_ff @(posedge clk) begin
      if (blk_early) begin
        for (int m = 1; m <= 4; m++) begin
          logic [21:0] reach;
          reach = (22'(early_inverse) * 22'(m) + 22'd256) >> 9;
          reach_pick[m] <= (reach > 22'd4) ? 5'b10000 : 5'(1 << reach[2:0]);
        end
      end
    end

    if (side == 0) begin : g_above
      assign above_reach = reach_pick;
    end else begin : g_left
      assign left_reach = reach_pick;
    end
  end

  always_comb begin
    for (int m = 1; m <= 4; m++) begin
      logic [9:0] from_above;
      logic [9:0] from_left;
      from_above = '0;
      from_left = '0;
      for (int k = 0; k <= 4; k++) begin
        from_above = from_above | (ref_above[k*10 +: 10] & {10{above_reach[m][k]}});
        from_left = from_left | (ref_left[k*10 +: 10] & {10{left_reach[m][k]}});
      end
      extension_small[m] = vertical ? from_left : from_above;
    end
    for (int m = 1; m <= EXTENSION; m++) begin
      extension_value[m] = ((side_size == 7'd4) && (m <= 4)) ? extension_small[m] : extension[m];
    end
  end

  // P1: WINDOWS
  logic [LINE*10-1:0]       above_line;
  logic [LINE*10-1:0]       left_line;
  logic [MAIN_COUNT*10-1:0] above_window;
  logic [MAIN_COUNT*10-1:0] left_window;
  logic [MAIN_COUNT*10-1:0] main_window;
  logic [LANES*10-1:0]      side_window;
  logic [9:0]               last_sample;

  always_comb begin
    for (int i = 0; i < EXTENSION; i++) begin
      above_line[i*10 +: 10] = extension_value[EXTENSION - i];
      left_line[i*10 +: 10] = extension_value[EXTENSION - i];
    end
    above_line[LINE*10-1:EXTENSION*10] = ref_above;
    left_line[LINE*10-1:EXTENSION*10] = ref_left;
  end

  reference_window #(
    .ENTRIES   (LINE),
    .COUNT     (MAIN_COUNT),
    .BASE_BITS (8),
    .COPIES    (WINDOW_COPIES)
  ) u_above_window (
    .line   (above_line),
    .base   (d_above_index),
    .window (above_window)
  );

  reference_window #(
    .ENTRIES   (LINE),
    .COUNT     (MAIN_COUNT),
    .BASE_BITS (8),
    .COPIES    (WINDOW_COPIES)
  ) u_left_window (
    .line   (left_line),
    .base   (d_left_index),
    .window (left_window)
  );

  // The last main sample sits at 2N + d, one of fifteen places, which the
  // one-hot last_pick selects.
  always_comb begin
    logic [9:0] last_above;
    logic [9:0] last_left;
    last_above = 10'd0;
    last_left = 10'd0;
    for (int n = 2; n <= 6; n++) begin
      for (int e = 0; e < 4; e++) begin
        if (e != 2) begin
          last_above = last_above | (ref_above[((2 << n) + e)*10 +: 10] & {10{last_pick[3 * (n - 2) + ((e == 3) ? 2 : e)]}});
          last_left = last_left | (ref_left[((2 << n) + e)*10 +: 10] & {10{last_pick[3 * (n - 2) + ((e == 3) ? 2 : e)]}});
        end
      end
    end
    last_sample = vertical ? last_above : last_left;
    for (int k = 0; k < LANES; k++) begin
      side_window[k*10 +: 10] = lane_vertical[k] ? left_window[k*10 +: 10] : above_window[k*10 +: 10];
    end
    for (int k = 0; k < MAIN_COUNT; k++) begin
      if (d_past_end[k]) begin
        main_window[k*10 +: 10] = last_sample;
      end else begin
        main_window[k*10 +: 10] = lane_vertical[k % LANES] ? above_window[k*10 +: 10] : left_window[k*10 +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && d_fill) begin
      extension[d_fill_slot] <= side_window[9:0];
    end
  end

  // P1: PLANAR CORNERS
  logic [9:0] bottom_left;
  logic [9:0] top_right;

  always_comb begin
    bottom_left = 10'd0;
    top_right = 10'd0;
    for (int n = 2; n <= 6; n++) begin
      if (log2h == 3'(n)) begin
        bottom_left = ref_left[((1 << n) + 1)*10 +: 10];
      end
      if (log2w == 3'(n)) begin
        top_right = ref_above[((1 << n) + 1)*10 +: 10];
      end
    end
  end

  // P1: MIP INPUTS
  // A 4x4 block averages two pairs per side straight from the lines. The
  // larger classes take the boundary sums of their earlier cycles.
  logic [13:0]        top_sum [4];
  logic [13:0]        left_sum [4];
  logic [9:0]         reduced_top [4];
  logic [9:0]         reduced_left [4];
  logic [9:0]         boundary [8];
  logic signed [10:0] mip_input [8];

  always_comb begin
    if (mip_size == 2'd0) begin
      for (int k = 0; k < 2; k++) begin
        reduced_top[k] = 10'((11'(ref_above[(2*k+1)*10 +: 10]) + 11'(ref_above[(2*k+2)*10 +: 10]) + 11'd1) >> 1);
        reduced_left[k] = 10'((11'(ref_left[(2*k+1)*10 +: 10]) + 11'(ref_left[(2*k+2)*10 +: 10]) + 11'd1) >> 1);
      end
      for (int k = 2; k < 4; k++) begin
        reduced_top[k] = 10'd0;
        reduced_left[k] = 10'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        reduced_top[k] = 10'((top_sum[k] + ((14'd1 << top_factor_log) >> 1)) >> top_factor_log);
        reduced_left[k] = 10'((left_sum[k] + ((14'd1 << left_factor_log) >> 1)) >> left_factor_log);
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (i < (1 << boundary_log)) begin
        boundary[i] = mip_transpose ? reduced_left[i % 4] : reduced_top[i % 4];
      end else begin
        boundary[i] = mip_transpose ? reduced_top[(i - (1 << boundary_log)) % 4] : reduced_left[(i - (1 << boundary_log)) % 4];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (mip_size == 2'd2) begin
        mip_input[i] = (i < 7) ? ($signed({1'b0, boundary[(i + 1) % 8]}) - $signed({1'b0, boundary[0]})) : 11'sd0;
      end else if (i == 0) begin
        mip_input[i] = 11'sd512 - $signed({1'b0, boundary[0]});
      end else if (i < (4 << mip_size)) begin
        mip_input[i] = $signed({1'b0, boundary[i]}) - $signed({1'b0, boundary[0]});
      end else begin
        mip_input[i] = 11'sd0;
      end
    end
  end

  // P1: MIP WEIGHTS
  // The row index is formed in the sequencer and registered with the
  // descriptor, so the table starts P1 from a register.
  logic [223:0] rom_weights;
  logic         rom_half;       // four lanes read half a row

  assign rom_half = d_rom_half;

  mip_weights u_mip_weights (
    .index   (d_rom_index),
    .weights (rom_weights)
  );

  // P1: MIP UPSAMPLING OPERANDS
  // Each row of lanes reads two reduced rows, led by the left sample of the
  // row, and every lane picks the pair around its column.
  logic [9:0] left_grid [8];
  logic [9:0] reduced [8][8];
  logic [9:0] upper_row [2][9];
  logic [9:0] lower_row [2][9];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      logic [2:0] reduced_row;
      reduced_row = d_reduced_row[g];
      upper_row[g][0] = left_grid[(reduced_row - 3'd1) % 8];
      lower_row[g][0] = left_grid[reduced_row];
      for (int c = 0; c < 8; c++) begin
        upper_row[g][c + 1] = reduced[(reduced_row - 3'd1) % 8][c];
        lower_row[g][c + 1] = reduced[reduced_row][c];
      end
    end
  end

  // P1: LANE OPERANDS
  logic signed [10:0] lane_operand [LANES][4];
  logic signed [7:0]  lane_coefficient [LANES][4];
  logic [9:0]         lane_main [LANES];
  logic [9:0]         lane_side_sample [LANES];
  logic [2:0]         lane_side_code [LANES];
  logic [2:0]         lane_main_code [LANES];
  logic [4:0]         lane_step [LANES];
  logic               lane_load [LANES];
  logic signed [7:0]  lane_filter [LANES][4];

  for (genvar j = 0; j < LANES; j++) begin : g_filter
    interpolation_filter u_filter (
      .fraction    (d_fraction[j]),
      .smooth      (lane_smooth[j]),
      .linear      (lane_linear[j]),
      .coefficient (lane_filter[j])
    );
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [2:0] column;
      logic [2:0] row;
      logic [5:0] x;
      logic [5:0] y;
      logic [5:0] along;
      logic [5:0] across;
      logic [6:0] along_code;
      logic [6:0] across_code;
      logic [9:0] tap [4];
      logic [5:0] column_index;
      logic [5:0] factor_h;
      logic [4:0] fraction_h;
      logic       top_row;
      logic [1:0] lane_mip_size;
      logic [1:0] lane_reduced_log;
      logic [3:0] lane_up_log_h;
      logic [3:0] lane_up_log_v;
      logic [6:0] lane_width;
      logic [6:0] lane_height;
      int         group;
      int         row_lane;

      lane_mip_size = mip_size_of(lane_log2w[j], lane_log2h[j]);
      lane_reduced_log = (lane_mip_size == 2'd2) ? 2'd3 : 2'd2;
      lane_up_log_h = 4'(lane_log2w[j]) - 4'(lane_reduced_log);
      lane_up_log_v = 4'(lane_log2h[j]) - 4'(lane_reduced_log);
      lane_width = 7'd1 << lane_log2w[j];
      lane_height = 7'd1 << lane_log2h[j];

      column = lane_narrow[j] ? 3'(j % 4) : 3'(j);
      row = lane_narrow[j] ? 3'(j / 4) : 3'd0;
      group = lane_narrow[j] ? (j / 4) : 0;
      x = d_beat_x + 6'(column);
      y = d_beat_y + 6'(row);
      along = lane_vertical[j] ? x : y;
      across = lane_vertical[j] ? y : x;
      along_code = {along, 1'b0} >> lane_scale[j];
      across_code = {across, 1'b0} >> lane_scale[j];
      lane_side_code[j] = (along_code > 7'd6) ? 3'd6 : along_code[2:0];
      lane_main_code[j] = (((lane_kind[j] == PLANAR) || (lane_kind[j] == DC)) && (across_code < 7'd6)) ? across_code[2:0] : 3'd6;

      for (int i = 0; i < 4; i++) begin
        tap[i] = main_window[(32'(d_main_offset[j]) + i)*10 +: 10];
      end
      lane_main[j] = tap[1];
      lane_side_sample[j] = side_window[32'(d_side_offset[j])*10 +: 10];

      column_index = {3'd0, d_upsampling[j][2:0]};
      factor_h = 6'd1 << lane_up_log_h;
      fraction_h = 5'(x & (factor_h - 6'd1)) + 5'd1;
      top_row = d_upsampling[j][3];
      lane_step[j] = 5'(y & ((6'd1 << lane_up_log_v) - 6'd1)) + 5'd1;
      row_lane = (LANES == 8) ? j : (rom_half ? j + 4 : j);

      if ((lane_kind[j] == MIP) && (d_matrix || (lane_mip_size == 2'd0))) begin
        for (int i = 0; i < 4; i++) begin
          lane_operand[j][i] = (lane_mip_size == 2'd0) ? mip_input[i] : mip_input[4 * (j % 2) + i];
          lane_coefficient[j][i] = $signed({1'b0, rom_weights[(4 * row_lane + i)*7 +: 7]});
        end
      end else if (lane_kind[j] == MIP) begin
        lane_operand[j][0] = top_row ? $signed({1'b0, tap[1]}) : $signed({1'b0, upper_row[group][{1'b0, column_index[2:0]}]});
        lane_operand[j][1] = top_row ? $signed({1'b0, tap[1]}) : $signed({1'b0, upper_row[group][{1'b0, column_index[2:0]} + 4'd1]});
        lane_operand[j][2] = $signed({1'b0, lower_row[group][{1'b0, column_index[2:0]}]});
        lane_operand[j][3] = $signed({1'b0, lower_row[group][{1'b0, column_index[2:0]} + 4'd1]});
        lane_coefficient[j][0] = $signed(8'(factor_h) - 8'(fraction_h));
        lane_coefficient[j][1] = $signed(8'(fraction_h));
        lane_coefficient[j][2] = $signed(8'(factor_h) - 8'(fraction_h));
        lane_coefficient[j][3] = $signed(8'(fraction_h));
      end else if (lane_kind[j] == PLANAR) begin
        lane_operand[j][0] = $signed({1'b0, bottom_left});
        lane_operand[j][1] = $signed({1'b0, tap[1]});
        lane_operand[j][2] = $signed({1'b0, lane_side_sample[j]});
        lane_operand[j][3] = $signed({1'b0, top_right});
        lane_coefficient[j][0] = $signed({2'b00, y} + 8'd1);
        lane_coefficient[j][1] = $signed({1'b0, lane_height - 7'd1 - 7'(y)});
        lane_coefficient[j][2] = $signed({1'b0, lane_width - 7'd1 - 7'(x)});
        lane_coefficient[j][3] = $signed({2'b00, x} + 8'd1);
      end else begin
        for (int i = 0; i < 4; i++) begin
          lane_operand[j][i] = $signed({1'b0, tap[i]});
          lane_coefficient[j][i] = lane_filter[j][i];
        end
      end

      lane_load[j] = take && ((d_pass && d_fits[j]) || d_matrix);
    end
  end

  // P1: CCLM PICKS
  // The above picks take the first slots and the left picks follow them, as
  // in H.266 8.4.5.2.14. Keep this order, because where luma values tie the
  // slots decide which chroma samples the extremes average.
  logic [9:0] pick_luma [4];
  logic [9:0] pick_chroma [4];
  logic [9:0] next_luma [4];
  logic [9:0] next_chroma [4];
  logic [7:0] near_above [4];
  logic [7:0] near_left [4];

  always_comb begin
    next_luma = pick_luma;
    next_chroma = pick_chroma;
    if (d_near || (d_pick && d_pick_first)) begin
      for (int slot = 0; slot < 4; slot++) begin
        next_luma[slot] = 10'd0;
        next_chroma[slot] = 10'd512;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      near_above[slot] = above_first + 8'(above_step * 8'(slot));
      near_left[slot] = left_first + 8'(left_step * 8'(3'(slot) - above_picks));
    end
    if (d_near) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (3'(slot) < above_picks) begin
          next_luma[slot] = cclm_luma_above[32'(near_above[slot][2:0])*10 +: 10];
          next_chroma[slot] = ref_above[(32'(near_above[slot][2:0]) + 1)*10 +: 10];
        end else if (3'(slot) < above_picks + left_picks) begin
          next_luma[slot] = cclm_luma_left[32'(near_left[slot][2:0])*10 +: 10];
          next_chroma[slot] = ref_left[(32'(near_left[slot][2:0]) + 1)*10 +: 10];
        end
      end
    end
    if (d_pick && d_above_pick) begin
      next_luma[d_pick_step] = cclm_luma_above[32'(d_above_position[5:0])*10 +: 10];
      next_chroma[d_pick_step] = main_window[9:0];
    end
    if (d_pick && d_left_pick) begin
      next_luma[2'(above_picks + 3'(d_pick_step))] = cclm_luma_left[32'(d_left_position[5:0])*10 +: 10];
      next_chroma[2'(above_picks + 3'(d_pick_step))] = side_window[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take && (d_near || d_pick)) begin
      pick_luma <= next_luma;
      pick_chroma <= next_chroma;
    end
  end

  // P1 REGISTERS
  logic                  valid_1;
  logic                  last_1;
  logic [2:0]            kind_1;
  logic                  matrix_1;
  logic                  small_mip_1;
  logic [5:0]            group_1;
  logic                  sum_1;
  logic                  sum_first_1;
  logic [7:0]            sum_offset_1;
  logic                  extremes_1;
  logic                  pdpc_1;
  logic                  flat_1;
  logic [9:0]            corner_1;
  logic [2:0]            log2w_1;
  logic [2:0]            log2h_1;
  logic [3:0]            up_log_h_1;
  logic [3:0]            bias_1;          // rounding of the MIP upsampling rows in P2
  logic [3:0]            up_log_v_1;
  logic signed [10:0]    input_1 [8];     // MIP inputs, summed into the offset in P2
  logic [9:0]            base_1;
  logic [9:0]            window_main_1 [LANES];
  logic [9:0]            window_side_1 [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      matrix_1 <= 1'b0;
      sum_1 <= 1'b0;
      extremes_1 <= 1'b0;
    end else if (advance) begin
      valid_1 <= take && d_pass && d_complete;
      matrix_1 <= take && d_matrix;
      sum_1 <= take && d_sum;
      extremes_1 <= take && (d_near || (d_pick && d_pick_last));
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      last_1 <= d_last;
      kind_1 <= kind;
      small_mip_1 <= (kind == MIP) && (mip_size == 2'd0);
      group_1 <= d_group;
      sum_first_1 <= d_sum_first;
      sum_offset_1 <= d_sum_offset;
      pdpc_1 <= mode_pdpc;
      flat_1 <= (kind == ANGULAR) && (angle == 11'sd0);
      corner_1 <= ref_above[9:0];
      log2w_1 <= log2w;
      log2h_1 <= log2h;
      up_log_h_1 <= up_log_h;
      bias_1 <= ((kind == MIP) && (mip_size != 2'd0) && !d_matrix) ? 4'((5'd1 << up_log_h) >> 1) : 4'd0;
      up_log_v_1 <= up_log_v;
      input_1 <= mip_input;
      base_1 <= boundary[0];
    end
    if (take && d_sum) begin
      for (int i = 0; i < LANES; i++) begin
        window_main_1[i] <= main_window[(i+1)*10 +: 10];
        window_side_1[i] <= side_window[i*10 +: 10];
      end
    end
  end

  // P2: WINDOW SUMS
  // The window is summed in a pair tree. DC takes the whole window, and a
  // MIP boundary sample takes the level whose groups match its
  // downsampling factor, or the whole window, accumulated over cycles.
  logic [16:0] top_group [LANE_LOG+1][LANES];
  logic [16:0] left_group [LANE_LOG+1][LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      top_group[0][i] = (sum_offset_1 + 8'(i) < (8'd1 << log2w_1)) ? 17'(window_main_1[i]) : 17'd0;
      left_group[0][i] = (sum_offset_1 + 8'(i) < (8'd1 << log2h_1)) ? 17'(window_side_1[i]) : 17'd0;
    end
    for (int g = 1; g <= LANE_LOG; g++) begin
      for (int m = 0; m < LANES; m++) begin
        if (m < (LANES >> g)) begin
          top_group[g][m] = top_group[g-1][2*m] + top_group[g-1][2*m+1];
          left_group[g][m] = left_group[g-1][2*m] + left_group[g-1][2*m+1];
        end else begin
          top_group[g][m] = 17'd0;
          left_group[g][m] = 17'd0;
        end
      end
    end
  end

  // P2: DC SUM
  logic [16:0] dc_sum;
  logic [16:0] dc_partial;
  logic [16:0] dc_rounding;     // added with the first sum, so P3 only shifts

  always_comb begin
    if (log2w_1 == log2h_1) begin
      dc_rounding = 17'd1 << log2w_1;
    end else if (log2w_1 > log2h_1) begin
      dc_rounding = 17'd1 << (log2w_1 - 3'd1);
    end else begin
      dc_rounding = 17'd1 << (log2h_1 - 3'd1);
    end
  end

  always_comb begin
    dc_partial = 17'd0;
    if (log2w_1 >= log2h_1) begin
      dc_partial = dc_partial + top_group[LANE_LOG][0];
    end
    if (log2h_1 >= log2w_1) begin
      dc_partial = dc_partial + left_group[LANE_LOG][0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_1 && (kind_1 == DC)) begin
      dc_sum <= (sum_first_1 ? dc_rounding : dc_sum) + dc_partial;
    end
  end

  // P2: MIP BOUNDARY SUMS
  // The same pass keeps the left samples that start each upsampled row.
  logic [13:0] top_partial [4];
  logic [13:0] left_partial [4];
  logic [2:0]  top_factor_log_1;
  logic [2:0]  left_factor_log_1;

  always_comb begin
    top_factor_log_1 = log2w_1 - 3'd2;
    left_factor_log_1 = log2h_1 - 3'd2;
    for (int e = 0; e < 4; e++) begin
      logic [13:0] top_add;
      logic [13:0] left_add;
      top_add = 14'd0;
      left_add = 14'd0;
      for (int g = 0; g <= LANE_LOG; g++) begin
        for (int m = 0; m < (LANES >> g); m++) begin
          if ((g == LANE_LOG) ? (top_factor_log_1 >= 3'(g)) : (top_factor_log_1 == 3'(g))) begin
            if (8'(sum_offset_1 >> top_factor_log_1) + 8'(m) == 8'(e)) begin
              top_add = 14'(top_group[g][m]);
            end
          end
          if ((g == LANE_LOG) ? (left_factor_log_1 >= 3'(g)) : (left_factor_log_1 == 3'(g))) begin
            if (8'(sum_offset_1 >> left_factor_log_1) + 8'(m) == 8'(e)) begin
              left_add = 14'(left_group[g][m]);
            end
          end
        end
      end
      top_partial[e] = (sum_first_1 ? 14'd0 : top_sum[e]) + top_add;
      left_partial[e] = (sum_first_1 ? 14'd0 : left_sum[e]) + left_add;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_1 && (kind_1 == MIP)) begin
      top_sum <= top_partial;
      left_sum <= left_partial;
      for (int r = 0; r < 8; r++) begin
        logic [7:0] row_start;
        row_start = 8'((r + 1) << up_log_v_1) - 8'd1;
        for (int i = 0; i < LANES; i++) begin
          if (row_start == sum_offset_1 + 8'(i)) begin
            left_grid[r] <= window_side_1[i];
          end
        end
      end
    end
  end

  // P2: CCLM EXTREMES
  logic [9:0] min_luma;
  logic [9:0] max_luma;
  logic [9:0] min_chroma;
  logic [9:0] max_chroma;
  logic [9:0]         min_luma_2;
  logic [9:0]         min_chroma_2;
  logic [9:0]         difference_2;
  logic signed [10:0] chroma_difference_2;
  logic               slope_2;

  cclm_extremes u_extremes (
    .luma       (pick_luma),
    .chroma     (pick_chroma),
    .min_luma   (min_luma),
    .max_luma   (max_luma),
    .min_chroma (min_chroma),
    .max_chroma (max_chroma)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_2 <= 1'b0;
    end else if (advance) begin
      slope_2 <= extremes_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && extremes_1) begin
      min_luma_2 <= min_luma;
      min_chroma_2 <= min_chroma;
      difference_2 <= max_luma - min_luma;
      chroma_difference_2 <= $signed({1'b0, max_chroma}) - $signed({1'b0, min_chroma});
    end
  end

  // P2: MIP OFFSET
  // oW = 32 - 32 times the sum of the inputs, with 64 times the first
  // boundary sample folded in for the rounding in P3.
  logic signed [20:0] input_offset;

  always_comb begin
    input_offset = 21'sd32 + $signed({5'd0, base_1, 6'd0});
    for (int i = 0; i < 8; i++) begin
      input_offset = input_offset - (21'(input_1[i]) <<< 5);
    end
  end

  // P2 REGISTERS
  logic       last_2;
  logic       matrix_2;
  logic       small_mip_2;
  logic [5:0] group_2;
  logic       pdpc_2;
  logic       flat_2;
  logic [9:0] corner_2;
  logic [2:0] log2w_2;
  logic [2:0] log2h_2;
  logic [3:0] up_log_h_2;
  logic [3:0] up_log_v_2;
  logic signed [20:0] offset_2;   // MIP offset with the first boundary sample folded in, else 32

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      matrix_2 <= 1'b0;
    end else if (advance) begin
      valid_2 <= valid_1;
      matrix_2 <= matrix_1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_2 <= last_1;
      group_2 <= group_1;
      corner_2 <= corner_1;
      offset_2 <= (kind_1 == MIP) ? input_offset : 21'sd32;
    end
  end

  // Each lane's value stage reads its own copy of the beat's fields, and the
  // last copy serves the array. The synthesis script keeps them apart, as
  // it does the block fields.
  logic [LANES:0][2:0] value_kind;
  logic [LANES:0]      value_small_mip;
  logic [LANES:0]      value_pdpc;
  logic [LANES:0]      value_flat;
  logic [LANES:0][2:0] value_log2w;
  logic [LANES:0][2:0] value_log2h;
  logic [LANES:0][3:0] value_up_log_h;
  logic [LANES:0][3:0] value_up_log_v;

  for (genvar j = 0; j <= LANES; j++) begin : g_value_copy
    logic [2:0] kind_copy;
    logic       small_mip_copy;
    logic       pdpc_copy;
    logic       flat_copy;
    logic [2:0] log2w_copy;
    logic [2:0] log2h_copy;
    logic [3:0] up_log_h_copy;
    logic [3:0] up_log_v_copy;

    always_ff @(posedge clk) begin
      if (advance) begin
        kind_copy <= kind_1;
        small_mip_copy <= small_mip_1;
        pdpc_copy <= pdpc_1;
        flat_copy <= flat_1;
        log2w_copy <= log2w_1;
        log2h_copy <= log2h_1;
        up_log_h_copy <= up_log_h_1;
        up_log_v_copy <= up_log_v_1;
      end
    end

    assign value_kind[j] = kind_copy;
    assign value_small_mip[j] = small_mip_copy;
    assign value_pdpc[j] = pdpc_copy;
    assign value_flat[j] = flat_copy;
    assign value_log2w[j] = log2w_copy;
    assign value_log2h[j] = log2h_copy;
    assign value_up_log_h[j] = up_log_h_copy;
    assign value_up_log_v[j] = up_log_v_copy;
  end

  assign kind_2 = value_kind[LANES];
  assign small_mip_2 = value_small_mip[LANES];
  assign pdpc_2 = value_pdpc[LANES];
  assign flat_2 = value_flat[LANES];
  assign log2w_2 = value_log2w[LANES];
  assign log2h_2 = value_log2h[LANES];
  assign up_log_h_2 = value_up_log_h[LANES];
  assign up_log_v_2 = value_up_log_v[LANES];

  // P3: DC VALUE
  logic [9:0] dc_value;

  always_comb begin
    if (log2w_2 == log2h_2) begin
      dc_value = 10'(dc_sum >> (log2w_2 + 3'd1));
    end else if (log2w_2 > log2h_2) begin
      dc_value = 10'(dc_sum >> log2w_2);
    end else begin
      dc_value = 10'(dc_sum >> log2h_2);
    end
  end

  // P3: MIP MATRIX
  // Reduced sample PAIRS g + s takes lanes 2s (inputs 0 to 3) and 2s + 1
  // (inputs 4 to 7). A group lands in one reduced row, or in one column
  // when transposed, so each entry has one source of either kind.
  logic signed [19:0] lane_first [LANES];
  logic signed [19:0] lane_second [LANES];
  logic [9:0]         matrix_sample [PAIRS];
  logic [6:0]         matrix_first;
  logic [2:0]         matrix_line;
  logic [2:0]         matrix_block;

  always_comb begin
    for (int s = 0; s < PAIRS; s++) begin
      logic signed [25:0] total;
      total = (26'(lane_first[2 * s]) + 26'(lane_second[2 * s]) + 26'(lane_first[2 * s + 1]) + 26'(lane_second[2 * s + 1])
               + 26'(offset_2)) >>> 6;
      if (total < 26'sd0) begin
        matrix_sample[s] = 10'd0;
      end else if (total > 26'sd1023) begin
        matrix_sample[s] = 10'd1023;
      end else begin
        matrix_sample[s] = total[9:0];
      end
    end
    matrix_first = 7'(group_2) * 7'(PAIRS);
    matrix_line = 3'(matrix_first >> reduced_log);
    matrix_block = 3'((matrix_first & ((7'd1 << reduced_log) - 7'd1)) >> (LANE_LOG - 1));
  end

  always_ff @(posedge clk) begin
    if (advance && matrix_2) begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (!mip_transpose && (3'(r) == matrix_line) && (3'(c / PAIRS) == matrix_block)) begin
            reduced[r][c] <= matrix_sample[c % PAIRS];
          end
          if (mip_transpose && (3'(c) == matrix_line) && (3'(r / PAIRS) == matrix_block)) begin
            reduced[r][c] <= matrix_sample[r % PAIRS];
          end
        end
      end
    end
  end

  // P3: CCLM SLOPE
  logic signed [5:0] alpha;
  logic [3:0]        cclm_shift;
  logic signed [5:0] alpha_3;
  logic [3:0]        shift_3;
  logic [9:0]        min_luma_3;
  logic [9:0]        min_chroma_3;

  cclm_slope u_slope (
    .difference        (difference_2),
    .chroma_difference (chroma_difference_2),
    .alpha             (alpha),
    .shift             (cclm_shift)
  );

  always_ff @(posedge clk) begin
    if (advance && slope_2) begin
      alpha_3 <= alpha;
      shift_3 <= cclm_shift;
      min_luma_3 <= min_luma_2;
      min_chroma_3 <= min_chroma_2;
    end
  end

  // P3 REGISTERS
  logic       valid_3;
  logic       last_3;
  logic [2:0] kind_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else if (advance) begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      last_3 <= last_2;
      kind_3 <= kind_2;
    end
  end

  // P4: CCLM OFFSET
  // The term (alpha * min luma) >> k of b is formed beside the lanes' own
  // products, so b never sits in front of them.
  logic signed [15:0] offset_product;
  logic signed [14:0] min_term;

  always_comb begin
    offset_product = 16'(alpha_3 * $signed({1'b0, min_luma_3}));
    min_term = 15'(offset_product >>> shift_3);
  end

  // LANES
  logic [LANES*10-1:0] lane_sample;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    prediction_lane u_lane (
      .clk           (clk),
      .advance       (advance),
      .load          (lane_load[j]),
      .operand       (lane_operand[j]),
      .coefficient   (lane_coefficient[j]),
      .main_sample   (lane_main[j]),
      .side_sample   (lane_side_sample[j]),
      .side_code     (lane_side_code[j]),
      .main_code     (lane_main_code[j]),
      .step          (lane_step[j]),
      .product_bias  (bias_1),
      .value_kind    (value_kind[j]),
      .value_matrix  (value_small_mip[j]),
      .value_log2w   (value_log2w[j]),
      .value_log2h   (value_log2h[j]),
      .value_dc      (dc_value),
      .value_offset  (offset_2),
      .value_up_log  (value_up_log_h[j]),
      .value_up_log_v (value_up_log_v[j]),
      .value_pdpc    (value_pdpc[j]),
      .luma          (luma_data[j*10 +: 10]),
      .value_flat    (value_flat[j]),
      .value_corner  (corner_2),
      .pair_first    (lane_first[j]),
      .pair_second   (lane_second[j]),
      .weight_kind   (kind_3),
      .weight_alpha      (alpha_3),
      .weight_shift      (shift_3),
      .weight_min_chroma (min_chroma_3),
      .weight_min_term   (min_term),
      .sample        (lane_sample[j*10 +: 10])
    );
  end

  // OUTPUT
  // The output register is the lanes' sample registers with out_valid. A
  // beat that is not taken while the pipeline advances moves to the held
  // register, which is presented first and stops the pipeline until taken.
  logic                out_valid;
  logic                out_last;
  logic                held_next;
  logic                held_last;
  logic [LANES*10-1:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= valid_3;
        out_last <= valid_3 && last_3;
      end else if (pred_ready && !held_valid) begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
      end
      held_valid <= held_next;
    end
  end

  assign held_next = held_valid ? !pred_ready : (advance && out_valid && !pred_ready);

  // Each lane's output select reads its own copy of held_valid.
  for (genvar j = 0; j < LANES; j++) begin : g_held_copy
    logic held_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_copy <= 1'b0;
      end else begin
        held_copy <= held_next;
      end
    end

    assign pred_data[j*10 +: 10] = held_copy ? held_data[j*10 +: 10] : lane_sample[j*10 +: 10];
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_data <= lane_sample;
      held_last <= out_last;
    end
  end

  assign pred_valid = held_valid || out_valid;
  assign pred_last = held_valid ? held_last : out_last;

`ifndef SYNTHESIS
  beat_ends_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    q_active |-> ({block_end, row_end} == beat_ends(beat_x, beat_y, width, height, narrow)));
`endif

`ifndef SYNTHESIS
  reduced_rows_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    take |-> (d_reduced_row == reduced_rows_of(d_beat_y, up_log_v)));

  for (genvar j = 0; j < LANES; j++) begin : g_upsampling_check
    upsampling_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      take |-> (d_upsampling[j] == upsampling_of(j, lane_narrow[j], lane_log2w[j], lane_log2h[j], d_beat_x, d_beat_y)));
  end
`endif

`ifndef SYNTHESIS
  last_pick_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    take |-> (last_pick == place_of(main_last)));
`endif

endmodule
