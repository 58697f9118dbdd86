// Residual add, clip and writeback of the reconstructed edges to the neighbor store.
module reconstruct #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // block handed to the prediction array
  input  logic                blk_valid,
  input  logic [51:0]         blk_fields,
  input  logic [40:0]         save_above_group,
  input  logic [40:0]         save_left_group,
  input  logic                next_valid,         // reference fetch holds the next block
  input  logic [51:0]         next_fields,

  // prediction stream
  input  logic                pred_valid,
  input  logic [LANES*10-1:0] pred_data,
  input  logic                pred_last,
  output logic                pred_ready,

  // residual words
  input  logic                residual_valid,
  input  logic [127:0]        residual_data,
  output logic                residual_pop,

  // reconstructed beats to the output stage
  output logic                beat_valid,
  output logic [LANES*10-1:0] beat_data,
  output logic [29:0]         beat_info,
  input  logic                beat_space,

  // line 0 writes
  output logic [1:0]          column_write_valid,
  output logic [1:0]          column_write_comp,
  output logic [4:0]          column_write_group [2],
  output logic [45:0]         column_write_word [2],
  input  logic [1:0]          column_write_done,
  output logic [1:0]          column_tail_valid,  // words waiting behind the slots
  output logic [4:0]          column_tail_group [2],
  output logic [45:0]         column_tail_word [2],
  output logic                row_write_valid,
  output logic [1:0]          row_write_comp,
  output logic [4:0]          row_write_group,
  output logic [45:0]         row_write_word,
  input  logic                row_write_done,

  // luma-store operations
  output logic                store_op_valid,
  output logic [147:0]        store_op,
  input  logic                store_op_done,
  input  logic [127:0]        store_read_data,
  output logic                last_valid,         // the last block was a 4x4 luma block
  output logic [4:0]          last_column,
  output logic [4:0]          last_row,
  output logic [159:0]        last_samples,
  output logic [63:0]         last_row_far,
  output logic [63:0]         last_row_near,
  output logic [63:0]         last_column_far,
  output logic [63:0]         last_column_near,
  output logic [11:0]         pending_valid,      // luma words still to be written
  output logic [11:0]         pending_half,
  output logic [7:0]          pending_address [12],
  output logic [63:0]         pending_data [12],

  // no downsampled-luma write waits
  output logic                tiles_settled,

  // a Cb block's entries wait for its Cr block
  output logic                chroma_held,
  // no depth word waits behind a depth slot
  output logic                depth_settled,
  // the head block's save reads are done and its beats may go
  output logic                saves_done,
  // the beat before the head block's last is offered
  output logic                penult_offered,

  // column x0 - 1 of blocks taller than 4, from the row line
  output logic                left_read,
  output logic [4:0]          left_read_group,
  input  logic                left_read_granted,
  input  logic [39:0]         left_read_data,

  // bypass of the last two 4x4 blocks, the newest first
  output logic [1:0]          bypass_valid,
  output logic [1:0]          bypass_comp [2],
  output logic [4:0]          bypass_column_group [2],
  output logic [45:0]         bypass_column_word [2],
  output logic [4:0]          bypass_row_group [2],
  output logic [45:0]         bypass_row_word [2],
  output logic [17:0]         bypass_corner_row_entry [2],
  output logic [17:0]         bypass_corner_column_entry [2],
  output logic [4:0]          bypass_entry_row_group [2],     // y0 / 4 of the entries' block
  output logic [4:0]          bypass_entry_column_group [2],  // x0 / 4

  output logic [3:0]          clip_count,
  output logic [3:0]          write_count,
  output logic                busy
);

  // BLOCKS IN THE ARRAY
  logic [34:0]  info_head;
  logic         info_empty;
  logic         retire;           // every write of the oldest unfinished block has landed
  logic         handoff;          // the last beat of the head block is taken

  // Reference fetch assembles a block only once every older one is clipped,
  // so the array holds one block at a time. For the same reason the groups
  // that the block overwrites stay in reference fetch until its last beat.
  stream_fifo #(.WIDTH(35), .DEPTH(1)) u_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (blk_valid),
    .push_data ({blk_fields[51:39], blk_fields[21:0]}),
    .pop       (handoff),
    .empty     (info_empty),
    .head      (info_head),
    .count     ()
  );

  logic [1:0]  comp;
  logic [6:0]  x0;
  logic [6:0]  y0;
  logic [2:0]  log2w;
  logic [2:0]  log2h;
  logic [6:0]  width;
  logic [6:0]  height;
  logic        luma;
  logic        four_by_four;
  logic [40:0] above_group;     // availability, then the four samples this block overwrites
  logic [40:0] left_group;

  assign comp = info_head[1:0];
  assign x0 = info_head[8:2];
  assign y0 = info_head[15:9];
  assign log2w = info_head[18:16];
  assign log2h = info_head[21:19];
  assign width = 7'd1 << log2w;
  assign height = 7'd1 << log2h;
  assign luma = (comp == 2'd0);
  assign four_by_four = (log2w == 3'd2) && (log2h == 3'd2);
  assign above_group = save_above_group;
  assign left_group = save_left_group;

  // LUMA STORE MAP
  // The same map as in reference fetch. Word A of a group holds depth 1 and
  // the first sample of depth 2, word B depth 3. Word k of group g is at
  // 88 + 32 line + 16 k + g / 2 in half g + k mod 2.
  function automatic logic [7:0] depth_address(input logic row, input logic [4:0] g, input logic k);
    return 8'(row ? 120 : 88) + {3'b000, k, 4'b0000} + {4'b0000, g[4:1]};
  endfunction

  function automatic logic depth_half(input logic [4:0] g, input logic k);
    return g[0] ^ k;
  endfunction

  // ENTRIES THAT THE BYPASS SERVES
  // A block's entry by row is only read by the block that starts at its top
  // right, and its entry by column by the block that starts below its bottom
  // left. When that is the next block and a 4x4 luma block, it takes the
  // corner from the bypass or from the entry registers here, so the entry is
  // not written. A line-0 block needs the short entry alone, so the save
  // reads for the entry are left out too. When the next block is a 4x4 luma
  // block left of the reader of the entry by column, that block's own entry
  // by row serves the reader, and neither the entry by column nor its save
  // reads are needed. The choice is made when the save reads start.
  logic       next_four;          // the next block is a 4x4 luma block
  logic       next_line0;         // on line 0, or MIP
  logic       right_now;          // it starts at the top right
  logic       below_now;          // it starts below the bottom left
  logic       beside_now;         // it starts left of the block below the bottom left
  logic       beside_held;
  logic       right_held;
  logic       below_held;
  logic       line0_held;
  logic       row_skip;           // no entry by row
  logic       column_skip;        // no entry by column
  logic       column_save_skip;   // no save reads of the column-line group
  logic       row_save_skip;
  logic [7:0] next_x0;
  logic [7:0] right_x0;
  logic [7:0] next_y0;
  logic [7:0] below_y0;

  assign next_x0 = {1'b0, next_fields[8:2]};
  assign right_x0 = {1'b0, x0} + 8'd4;
  assign next_y0 = {1'b0, next_fields[15:9]};
  assign below_y0 = {1'b0, y0} + 8'd4;
  assign next_four = luma && four_by_four && next_valid && (next_fields[1:0] == 2'd0)
                  && (next_fields[18:16] == 3'd2) && (next_fields[21:19] == 3'd2);
  assign next_line0 = next_fields[31] || (next_fields[38:37] == 2'd0);
  assign right_now = next_four && (next_x0 == right_x0) && (next_fields[15:9] == y0);
  assign below_now = next_four && (next_fields[8:2] == x0) && (next_y0 == below_y0);
  assign beside_now = next_four && (next_x0 + 8'd4 == {1'b0, x0}) && (next_y0 == below_y0);
  assign row_skip = (state == COPY) ? right_now : right_held;
  assign column_skip = (state == COPY) ? (below_now || beside_now) : (below_held || beside_held);
  assign column_save_skip = row_skip && ((state == COPY) ? next_line0 : line0_held);
  assign row_save_skip = (state == COPY) ? (beside_now || (below_now && next_line0))
                                         : (beside_held || (below_held && line0_held));

  always_ff @(posedge clk) begin
    if (save_start) begin
      right_held <= right_now;
      below_held <= below_now;
      beside_held <= beside_now;
      line0_held <= next_line0;
    end
  end

  // WRITEBACK SEQUENCE
  // A luma block first reads the depth words of the groups whose line it
  // overwrites, so that its corner entries keep them, then takes its beats.
  // Its entries leave later from the entry stage.
  typedef enum logic [1:0] {
    COPY,
    SAVE,
    BEATS
  } writeback_t;

  writeback_t  state;
  logic [2:0]  save_slot;
  logic        save_running;       // save reads go on beside the beats
  logic [4:0]  save_column;        // column-line group of the block's last columns
  logic [4:0]  save_row;           // row-line group of the block's last rows
  logic [2:0]  save_slots;
  logic        previous_four_luma; // the block before was a 4x4 luma block
  logic [4:0]  previous_column;    // its column-line group
  logic [4:0]  previous_row;
  logic        need_column;        // the column-line group must be read
  logic        need_row;
  logic        row_needed;
  logic [2:0]  slot_tag [2];       // per half: read, row side, word B
  logic        column_needed;

  // A side that the 4x4 block before wrote comes from its edge registers
  // instead, and so does a side that the 4x4 block two back wrote, when the
  // block before is a 4x4 luma block elsewhere. The words still to read are
  // paired over the two halves. The plan depends only on the block and the
  // two before it, so it is registered when the block arrives, off the
  // writeback path.
  logic [4:0] arrive_column;
  logic [4:0] arrive_row;
  logic       previous_four_now;
  logic [4:0] previous_column_now;
  logic [4:0] previous_row_now;
  logic       older_four_luma;     // the same for the block two back
  logic [4:0] older_column;
  logic [4:0] older_row;
  logic       older_four_now;
  logic [4:0] older_column_now;
  logic [4:0] older_row_now;
  logic       column_older;        // the column-line group comes from the block two back
  logic       row_older;

  assign arrive_column = blk_fields[8:4] + (5'd1 << (blk_fields[18:16] - 3'd2)) - 5'd1;
  assign arrive_row = blk_fields[15:11] + (5'd1 << (blk_fields[21:19] - 3'd2)) - 5'd1;
  assign previous_four_now = handoff ? (luma && four_by_four) : previous_four_luma;
  assign previous_column_now = handoff ? x0[6:2] : previous_column;
  assign previous_row_now = handoff ? y0[6:2] : previous_row;
  assign older_four_now = handoff ? previous_four_luma : older_four_luma;
  assign older_column_now = handoff ? previous_column : older_column;
  assign older_row_now = handoff ? previous_row : older_row;

  always_ff @(posedge clk) begin
    if (blk_valid) begin
      save_column <= arrive_column;
      save_row <= arrive_row;
      need_column <= !(previous_four_now && (arrive_column == previous_column_now))
                  && !(previous_four_now && older_four_now && (arrive_column == older_column_now));
      need_row <= !(previous_four_now && (arrive_row == previous_row_now))
               && !(previous_four_now && older_four_now && (arrive_row == older_row_now));
      column_older <= !(arrive_column == previous_column_now);
      row_older <= !(arrive_row == previous_row_now);
    end
  end

  // Words A and B of one group lie in different halves. With both groups
  // to read, column word A pairs with the row word in the other half.
  logic row_first;

  assign row_first = !(save_row[0] ^ save_column[0]);
  assign column_needed = need_column && !column_save_skip;
  assign row_needed = need_row && !row_save_skip;

  // Each tag goes to its half by an explicit select, because a function call
  // in the index of an assigned select was read differently by synthesis
  // than by simulation.
  logic       first_tag_half;
  logic       second_tag_half;
  logic [2:0] first_tag;
  logic [2:0] second_tag;
  logic [4:0] single_group;

  always_comb begin
    single_group = column_needed ? save_column : save_row;
    if (column_needed && row_needed) begin
      save_slots = 3'd2;
      first_tag_half = depth_half(save_column, save_slot[0]);
      first_tag = {2'b10, save_slot[0]};
      second_tag_half = depth_half(save_row, save_slot[0] ^ row_first);
      second_tag = {2'b11, save_slot[0] ^ row_first};
    end else begin
      save_slots = (column_needed || row_needed) ? 3'd1 : 3'd0;
      first_tag_half = depth_half(single_group, 1'b0);
      first_tag = {1'b1, !column_needed, 1'b0};
      second_tag_half = depth_half(single_group, 1'b1);
      second_tag = {1'b1, !column_needed, 1'b1};
    end

    slot_tag[0] = 3'b000;
    slot_tag[1] = 3'b000;
    if (save_slots != 3'd0) begin
      if (first_tag_half) begin
        slot_tag[1] = first_tag;
      end else begin
        slot_tag[0] = first_tag;
      end
      if (second_tag_half) begin
        slot_tag[1] = second_tag;
      end else begin
        slot_tag[0] = second_tag;
      end
    end
  end

  // BEAT POSITION
  // With 8 lanes a 4-wide block takes two rows per beat.
  localparam logic [6:0] STEP = 7'(LANES);

  logic [6:0] beat_x;
  logic [6:0] beat_y;
  logic       two_rows;
  logic       row_end;
  logic       bottom;
  logic [1:0] group_row;
  logic [6:0] depth_first;      // depth of the beat's first row: H - 1 - y

  assign two_rows = (LANES == 8) && (log2w == 3'd2);
  assign row_end = two_rows || (beat_x + STEP >= width);
  assign bottom = two_rows ? (beat_y + 7'd2 == height) : (beat_y + 7'd1 == height);
  assign group_row = beat_y[1:0];
  assign depth_first = height - 7'd1 - beat_y;

  // NEEDED SLOTS
  logic       take;
  logic       entry_busy;       // the entry stage still holds the block before
  logic [1:0] tile_pending;     // tiles of the set at the head of the tile queue
  logic [1:0] tile_count;       // tile sets in the queue
  logic       tile_due;         // the beat completes tiles
  logic       tile_coming;      // the tiles of last cycle's beat load the slots now
  logic       tiles_clear;      // no tile waits in the downsampler or the slots
  logic       tile_owner;       // ownership tag of those tiles
  logic       left_ready;       // column x0 - 1 is at hand for the beat's rows
  logic needs_column;
  logic needs_row;
  logic column_depth_words;     // the beat carries rows 1..3 above the bottom
  logic row_depth_words;        // the beat completes four rows of the right edge
  logic slots_free;
  logic [1:0] depth_pending;
  logic [1:0] depth_tail_valid; // a second word waits behind the slot
  logic [1:0] depth_need;       // halves that the beat's depth words take
  logic       row_pending;

  // BEAT FLAGS
  // What the beat at the head needs is registered from the block and the
  // position that it will have in the next cycle, so that pred_ready starts
  // from registers and take only picks one of three candidates. An
  // assertion holds the flags to those of the present position.
  typedef struct packed {
    logic       column;         // bottom row of the block
    logic       row;            // the beat completes four rows of the right edge
    logic       depth;          // rows 1..3 above the bottom
    logic [1:0] depth_halves;   // halves that the beat's depth words take
    logic       tile;           // the beat completes tiles
    logic       left_short;     // 4 high, column x0 - 1 comes with the block
    logic [4:0] left_group;     // row-line group of column x0 - 1
    logic       penult;         // the beat before the block's last
  } beat_flags_t;

  function automatic beat_flags_t flags_of(input logic [34:0] fields, input logic [6:0] x, input logic [6:0] y);
    beat_flags_t flags;
    logic [6:0]  at_x0;
    logic [6:0]  at_y0;
    logic [6:0]  at_width;
    logic [6:0]  at_height;
    logic        at_two_rows;
    logic        at_row_end;
    logic [6:0]  at_depth;
    logic [4:0]  group;
    at_x0 = fields[8:2];
    at_y0 = fields[15:9];
    at_width = 7'd1 << fields[18:16];
    at_height = 7'd1 << fields[21:19];
    at_two_rows = (LANES == 8) && (fields[18:16] == 3'd2);
    at_row_end = at_two_rows || (x + STEP >= at_width);
    at_depth = at_height - 7'd1 - y;
    group = at_two_rows ? at_x0[6:2] : at_x0[6:2] + x[6:2];

    flags.column = at_two_rows ? (y + 7'd2 == at_height) : (y + 7'd1 == at_height);
    flags.row = at_row_end && (at_two_rows ? (y[1:0] == 2'd2) : (y[1:0] == 2'd3));
    flags.depth = (at_depth == 7'd1) || (at_depth == 7'd3);
    flags.depth_halves = 2'b00;
    if (flags.depth) begin
      flags.depth_halves[depth_half(group, at_depth[1])] = 1'b1;
      if (!at_two_rows && (LANES == 8)) begin
        flags.depth_halves[depth_half(group + 5'd1, at_depth[1])] = 1'b1;
      end
    end
    flags.tile = at_two_rows ? y[1] : (y[1:0] == 2'b11);
    flags.left_short = (fields[21:19] == 3'd2);
    flags.left_group = at_y0[6:2] + y[6:2];
    if (at_two_rows) begin
      flags.penult = (y + 7'd4 == at_height);
    end else if (at_row_end) begin
      flags.penult = (y + 7'd2 == at_height) && (STEP >= at_width);
    end else begin
      flags.penult = (y + 7'd1 == at_height) && (x + STEP + STEP >= at_width);
    end
    return flags;
  endfunction

  beat_flags_t beat_flags;
  logic [6:0]  step_x;            // position after a beat that is not the last
  logic [6:0]  step_y;
  logic [34:0] arriving;          // the block pushed this cycle

  always_comb begin
    step_x = beat_x;
    step_y = beat_y;
    if (two_rows) begin
      step_y = beat_y + 7'd2;
    end else if (row_end) begin
      step_x = '0;
      step_y = beat_y + 7'd1;
    end else begin
      step_x = beat_x + STEP;
    end
  end

  assign arriving = {blk_fields[51:39], blk_fields[21:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_flags <= '0;
    end else if (take && pred_last) begin
      beat_flags <= flags_of(blk_valid ? arriving : info_head, 7'd0, 7'd0);
    end else if (take) begin
      beat_flags <= flags_of(info_head, step_x, step_y);
    end else begin
      beat_flags <= flags_of((blk_valid && info_empty) ? arriving : info_head, beat_x, beat_y);
    end
  end

  assign needs_column = beat_flags.column;
  assign needs_row = beat_flags.row;
  assign column_depth_words = luma && beat_flags.depth;
  assign row_depth_words = luma && needs_row;
  // A 4x4 block's words go into empty slots only. A larger block's beats
  // may also fill the place behind a slot, since the slot is written the
  // cycle after it loads. Reference fetch forwards the line 0 slots and the
  // places behind them, but not the depth words behind the depth slots, so
  // a block on lines 1 or 2 reads only once a larger block's writes have
  // landed.
  assign slots_free = !(needs_column && four_by_four && (column_write_valid != 2'b00))
                   && !(needs_column && !four_by_four
                        && ((column_tail_valid != 2'b00) || ((column_write_valid != 2'b00) && (column_write_comp != comp))))
                   && !(needs_row && row_write_valid)
                   && !(column_depth_words && (((four_by_four ? depth_pending : depth_tail_valid)
                                                & beat_flags.depth_halves) != 2'b00))
                   && !(row_depth_words && row_pending)
                   && !(luma && beat_flags.tile && ((tile_count == 2'd3) || ((tile_count == 2'd2) && tile_coming)))
                   && !(luma && !left_ready);

  assign pred_ready = (state == BEATS) && !info_empty && residual_valid && beat_space && slots_free
                   && !(pred_last && ((entry_busy && !spill_ready) || save_running));
  assign take = pred_valid && pred_ready;
  assign handoff = take && pred_last;

  // RESIDUAL ADD AND CLIP
  logic        residual_half;   // second half of the word at 4 lanes
  logic [9:0]  sample [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [15:0] residual;
      logic signed [17:0] total;
      residual = residual_data[16 * (lane + ((LANES == 4 && residual_half) ? 4 : 0)) +: 16];
      total = $signed({8'd0, pred_data[10 * lane +: 10]}) + 18'(residual);
      if (total < 0) begin
        sample[lane] = 10'd0;
      end else if (total > 18'sd1023) begin
        sample[lane] = 10'd1023;
      end else begin
        sample[lane] = total[9:0];
      end
    end
  end

  assign residual_pop = take && ((LANES == 8) || residual_half);

  logic [LANES*10-1:0] clipped;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      clipped[10 * lane +: 10] = sample[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_half <= 1'b0;
      beat_x <= '0;
      beat_y <= '0;
    end else if (take) begin
      if (LANES == 4) begin
        residual_half <= !residual_half;
      end

      if (pred_last) begin
        beat_x <= '0;
        beat_y <= '0;
      end else begin
        beat_x <= step_x;
        beat_y <= step_y;
      end
    end
  end

  // OUTPUT BEAT
  // The output stage registers the beat, so it leaves here as it is clipped.
  assign beat_valid = take;
  assign beat_data = clipped;
  assign beat_info = {info_head[22] && pred_last, pred_last, info_head[34:23], y0 + beat_y, x0 + beat_x, comp};

  // The wide registers of this unit load through clock gates instead of
  // enables.
  logic take_clk;

  clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (take_clk)
  );

  // EDGE COLLECTION
  // edge[r][c]: row r of the current four, column c of the last four
  logic [9:0]  edge_samples [4][4];
  logic [9:0]  edge_next [4][4];
  logic [39:0] bottom_group [2];
  logic [4:0]  bottom_first_group;
  logic [5:0]  column_marker;
  logic [5:0]  row_marker;

  assign column_marker = {1'b0, y0[6:2]} + {1'b0, height[6:2]};
  assign row_marker = {1'b0, x0[6:2]} + {1'b0, width[6:2]};

  always_comb begin
    edge_next = edge_samples;
    if (two_rows) begin
      for (int c = 0; c < 4; c++) begin
        edge_next[group_row][c] = sample[c];
        edge_next[group_row + 2'd1][c] = sample[(4 + c) % LANES];
      end
    end else if (row_end) begin
      for (int c = 0; c < 4; c++) begin
        edge_next[group_row][c] = sample[LANES - 4 + c];
      end
    end

    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        bottom_group[k][10 * j +: 10] = sample[((two_rows ? 4 : 4 * k) + j) % LANES];
      end
    end
    bottom_first_group = x0[6:2] + beat_x[6:2];
  end

  always_ff @(posedge take_clk) begin
    edge_samples <= edge_next;
  end

  logic [39:0] right_column;

  assign right_column = {edge_next[3][3], edge_next[2][3], edge_next[1][3], edge_next[0][3]};

  // LINE 0 SLOTS
  // Slot 0 takes even groups, slot 1 odd ones. A beat of 8 on the bottom row
  // fills both.
  logic [1:0] column_load;
  logic       both_groups;

  assign both_groups = (LANES == 8) && !two_rows;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (bottom_first_group[0] == slot[0]) begin
        column_load[slot] = take && needs_column;
      end else begin
        column_load[slot] = take && needs_column && both_groups;
      end
    end
  end

  // A slot loads from the beat when it is empty or is written now with
  // nothing behind it, else the word waits behind the slot.
  logic [1:0] column_head_load;
  logic [1:0] column_from_tail;
  logic [1:0] column_tail_load;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      column_from_tail[k] = column_write_done[k] && column_tail_valid[k];
      column_head_load[k] = column_load[k] && (!column_write_valid[k] || (column_write_done[k] && !column_tail_valid[k]));
      column_tail_load[k] = column_load[k] && !column_head_load[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_write_valid <= 2'b00;
      column_tail_valid <= 2'b00;
      row_write_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        column_write_valid[k] <= column_head_load[k] || column_from_tail[k] || (column_write_valid[k] && !column_write_done[k]);
        column_tail_valid[k] <= column_tail_load[k] || (column_tail_valid[k] && !column_write_done[k]);
      end

      if (take && needs_row) begin
        row_write_valid <= 1'b1;
      end else if (row_write_done) begin
        row_write_valid <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_column_slot
    logic        slot_clk;
    logic        tail_clk;
    logic [4:0]  slot_group;
    logic [45:0] slot_word;
    logic [4:0]  new_group;
    logic [45:0] new_word;
    logic [4:0]  tail_group;
    logic [45:0] tail_word;

    assign new_group = bottom_first_group + 5'(slot ^ 32'(bottom_first_group[0]));
    assign new_word = {column_marker, bottom_group[slot ^ 32'(bottom_first_group[0])]};

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (column_head_load[slot] || column_from_tail[slot]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (column_tail_load[slot]),
      .test_mode (test_mode),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_group <= column_from_tail[slot] ? tail_group : new_group;
      slot_word <= column_from_tail[slot] ? tail_word : new_word;
    end

    always_ff @(posedge tail_clk) begin
      tail_group <= new_group;
      tail_word <= new_word;
    end

    assign column_write_group[slot] = slot_group;
    assign column_write_word[slot] = slot_word;
    assign column_tail_group[slot] = tail_group;
    assign column_tail_word[slot] = tail_word;
  end

  logic row_write_clk;

  clock_gate u_row_write_gate (
    .clk       (clk),
    .enable    (take && needs_row),
    .test_mode (test_mode),
    .gated_clk (row_write_clk)
  );

  always_ff @(posedge row_write_clk) begin
    row_write_comp <= comp;
    row_write_group <= y0[6:2] + beat_y[6:2];
    row_write_word <= {row_marker, right_column};
  end

  always_ff @(posedge clk) begin
    if (take && needs_column) begin
      column_write_comp <= comp;
    end
  end

  // DEPTH WORDS OF THE COLUMN LINE
  // Rows 1 and 3 above the bottom row go to the luma store, one slot per
  // half. Only the first sample of each group of row 2 is kept, in word A
  // beside row 1. It waits in a delay line tapped at the block's beats per
  // row, since rows visit the same columns in the same order.
  localparam int DEPTH_DELAY = 64 / LANES;

  logic [4:0]  depth_group [2];
  logic        depth_kind [2];
  logic [49:0] depth_data [2];
  logic [1:0]  depth_load;
  logic [4:0]  load_group [2];
  logic        load_kind [2];
  logic [49:0] load_data [2];
  logic [1:0]  load_valid;
  logic [19:0] second_line [DEPTH_DELAY];   // first samples of the beat's groups, newest first
  logic [19:0] second_tap;
  logic [3:0]  second_index;

  always_comb begin
    if (two_rows || (log2w <= 3'($clog2(LANES)))) begin
      second_index = 4'd0;
    end else begin
      second_index = 4'((5'd1 << (log2w - 3'($clog2(LANES)))) - 5'd1);
    end
    second_tap = second_line[second_index[$clog2(DEPTH_DELAY)-1:0]];
  end

  logic second_clk;

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (take && luma),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (two_rows) begin
      second_line[0] <= {10'd0, sample[4 % LANES]};
    end else begin
      second_line[0] <= {(LANES == 8) ? sample[4 % LANES] : 10'd0, sample[0]};
    end
    for (int i = 1; i < DEPTH_DELAY; i++) begin
      second_line[i] <= second_line[i - 1];
    end
  end

  always_comb begin
    load_valid = 2'b00;
    for (int k = 0; k < 2; k++) begin
      load_group[k] = '0;
      load_kind[k] = 1'b0;
      load_data[k] = '0;
    end

    if ((depth_first == 7'd1) || (depth_first == 7'd3)) begin
      load_valid[0] = 1'b1;
      load_kind[0] = depth_first[1];
      load_group[0] = two_rows ? x0[6:2] : bottom_first_group;
      load_data[0] = {depth_first[1] ? 10'd0 : second_tap[9:0], bottom_group[0]};
      if (two_rows) begin
        for (int j = 0; j < 4; j++) begin
          load_data[0][10 * j +: 10] = sample[j];
        end
      end else if (LANES == 8) begin
        load_valid[1] = 1'b1;
        load_kind[1] = depth_first[1];
        load_group[1] = bottom_first_group + 5'd1;
        load_data[1] = {depth_first[1] ? 10'd0 : second_tap[19:10], bottom_group[1]};
      end
    end
  end

  // the two words of a beat always fall in different halves
  always_comb begin
    depth_need = 2'b00;
    for (int k = 0; k < 2; k++) begin
      if (load_valid[k]) begin
        depth_need[depth_half(load_group[k], load_kind[k])] = 1'b1;
      end
    end
  end

  assign depth_load = (take && column_depth_words) ? beat_flags.depth_halves : 2'b00;

  // As on line 0, a word waits behind a slot that is not written now.
  logic [1:0] depth_head_load;
  logic [1:0] depth_from_tail;
  logic [1:0] depth_tail_load;
  logic       depth_op;
  logic       depth_written;

  assign depth_written = depth_op && store_op_done;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      depth_from_tail[half] = depth_written && depth_tail_valid[half];
      depth_head_load[half] = depth_load[half] && (!depth_pending[half] || (depth_written && !depth_tail_valid[half]));
      depth_tail_load[half] = depth_load[half] && !depth_head_load[half];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_depth_slot
    logic        depth_clk;
    logic        tail_clk;
    logic        second;            // the beat's second word lands in this half
    logic [55:0] new_word;          // group, kind, data
    logic [55:0] tail_word;
    logic [4:0]  held_group;
    logic        held_kind;
    logic [49:0] held_data;

    assign second = load_valid[1] && (depth_half(load_group[1], load_kind[1]) == 1'(half));
    assign new_word = second ? {load_group[1], load_kind[1], load_data[1]} : {load_group[0], load_kind[0], load_data[0]};

    clock_gate u_depth_gate (
      .clk       (clk),
      .enable    (depth_head_load[half] || depth_from_tail[half]),
      .test_mode (test_mode),
      .gated_clk (depth_clk)
    );

    clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (depth_tail_load[half]),
      .test_mode (test_mode),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge depth_clk) begin
      {held_group, held_kind, held_data} <= depth_from_tail[half] ? tail_word : new_word;
    end

    always_ff @(posedge tail_clk) begin
      tail_word <= new_word;
    end

    assign depth_group[half] = held_group;
    assign depth_kind[half] = held_kind;
    assign depth_data[half] = held_data;
  end

  // DEPTH WORDS OF THE ROW LINE
  // Four rows of the block's last four columns, depth k being column x - k.
  logic [4:0]  row_group;
  logic [49:0] row_word_a;        // depth 1 and the first sample of depth 2
  logic [39:0] row_word_b;        // depth 3

  logic row_clk;

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (take && row_depth_words),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_group <= y0[6:2] + beat_y[6:2];
    row_word_a <= {edge_next[0][1], edge_next[3][2], edge_next[2][2], edge_next[1][2], edge_next[0][2]};
    row_word_b <= {edge_next[3][0], edge_next[2][0], edge_next[1][0], edge_next[0][0]};
  end

  // SAVED DEPTH WORDS
  logic [39:0] column_save [1:3];
  logic [39:0] row_save [1:3];
  logic [2:0]  read_tag_q [2];
  logic        read_back;
  logic        save_start;         // the block's save reads begin in this cycle

  // Before a luma block's beats start, its edge registers still hold the
  // block before, which is kept here for the save reads of the block after.
  logic [9:0] older_edge [4][4];
  logic       older_edge_clk;

  clock_gate u_older_edge_gate (
    .clk       (clk),
    .enable    (save_start),
    .test_mode (test_mode),
    .gated_clk (older_edge_clk)
  );

  always_ff @(posedge older_edge_clk) begin
    older_edge <= edge_samples;
  end

  // A side that the block before or the one two back wrote is taken from
  // their edge registers, the other from the store reads.
  for (genvar k = 1; k <= 3; k++) begin : g_save
    localparam logic KIND = (k == 3);

    logic        column_save_clk;
    logic        row_save_clk;
    logic [1:0]  column_back;       // the half whose read returns this word
    logic [1:0]  row_back;
    logic [39:0] column_word;
    logic [39:0] row_word;
    logic [39:0] column_back_word;
    logic [39:0] row_back_word;

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        column_back[half] = read_back && read_tag_q[half][2] && !read_tag_q[half][1] && (read_tag_q[half][0] == KIND);
        row_back[half] = read_back && read_tag_q[half][2] && read_tag_q[half][1] && (read_tag_q[half][0] == KIND);
      end
    end

    // depth 2 keeps its first sample only, in bits 49:40 of word A
    logic [39:0] read_word [2];

    always_comb begin
      for (int half = 0; half < 2; half++) begin
        read_word[half] = (k == 2) ? {30'd0, store_read_data[64 * half + 40 +: 10]} : store_read_data[64 * half +: 40];
      end
    end

    clock_gate u_column_save_gate (
      .clk       (clk),
      .enable    ((save_start && !column_needed) || (column_back != 2'b00)),
      .test_mode (test_mode),
      .gated_clk (column_save_clk)
    );

    clock_gate u_row_save_gate (
      .clk       (clk),
      .enable    ((save_start && !row_needed) || (row_back != 2'b00)),
      .test_mode (test_mode),
      .gated_clk (row_save_clk)
    );

    assign column_back_word = column_back[1] ? read_word[1] : read_word[0];
    assign row_back_word = row_back[1] ? read_word[1] : read_word[0];

    always_ff @(posedge column_save_clk) begin
      if (column_back != 2'b00) begin
        column_word <= column_back_word;
      end else begin
        column_word <= column_older ? {older_edge[3 - k][3], older_edge[3 - k][2], older_edge[3 - k][1], older_edge[3 - k][0]}
                                    : {edge_samples[3 - k][3], edge_samples[3 - k][2], edge_samples[3 - k][1], edge_samples[3 - k][0]};
      end
    end

    always_ff @(posedge row_save_clk) begin
      if (row_back != 2'b00) begin
        row_word <= row_back_word;
      end else begin
        row_word <= row_older ? {older_edge[3][3 - k], older_edge[2][3 - k], older_edge[1][3 - k], older_edge[0][3 - k]}
                              : {edge_samples[3][3 - k], edge_samples[2][3 - k], edge_samples[1][3 - k], edge_samples[0][3 - k]};
      end
    end

    // The last beat may be taken as the last read's data comes back, so the
    // entries are composed from that data directly.
    assign column_save[k] = (column_back[1] || column_back[0]) ? column_back_word : column_word;
    assign row_save[k] = (row_back[1] || row_back[0]) ? row_back_word : row_word;
  end

  // CORNER ENTRIES
  // Luma: the far word (u[0][0..3], u[1][0], u[2][0]) and the near word
  // (u[3][0], u[2][2], u[2][3], u[3][2], u[3][3], availability, marker,
  // valid) of the unit above and left of the next block's corner. The entry
  // by row holds the column-line group the block overwrites, the entry by
  // column the row-line group.
  logic [63:0] row_entry_far;
  logic [63:0] row_entry_near;
  logic [63:0] column_entry_far;
  logic [63:0] column_entry_near;
  logic [17:0] row_entry_short;     // valid, marker, availability, u[3][3]
  logic [17:0] column_entry_short;
  logic [5:0]  column_marker_entry; // the next block to the right starts here
  logic [5:0]  row_marker_entry;    // the next block below starts here

  assign column_marker_entry = row_marker;
  assign row_marker_entry = column_marker;

  function automatic logic [9:0] pick(input logic [39:0] word, input int index);
    return word[10 * index +: 10];
  endfunction

  always_comb begin
    row_entry_short = {1'b1, column_marker_entry, above_group[40], pick(above_group[39:0], 3)};
    column_entry_short = {1'b1, row_marker_entry, left_group[40], pick(left_group[39:0], 3)};

    row_entry_far = {4'd0, pick(column_save[1], 0), pick(column_save[2], 0), column_save[3]};
    row_entry_near = {6'd0, row_entry_short[17:10], pick(above_group[39:0], 3), pick(above_group[39:0], 2),
                      pick(column_save[1], 3), pick(column_save[1], 2), pick(above_group[39:0], 0)};

    column_entry_far = {4'd0, pick(row_save[3], 2), pick(row_save[3], 1), pick(left_group[39:0], 0),
                        pick(row_save[1], 0), pick(row_save[2], 0), pick(row_save[3], 0)};
    column_entry_near = {6'd0, column_entry_short[17:10], pick(left_group[39:0], 3), pick(row_save[1], 3),
                         pick(left_group[39:0], 2), pick(row_save[1], 2), pick(row_save[3], 3)};
  end

  // DOWNSAMPLED LUMA
  // Each luma block leaves its 2x2 tiles of downsampled luma for the chroma
  // blocks of its 64x64 unit. The leftmost tap column comes from the row
  // line: for a 4x4 block from reference fetch, which saw the bypass, for a
  // taller one by a read of the row line before the block overwrites it.
  // Two words alternate, so the next group of rows is read while the
  // present one is in use. The first read goes out as soon as the block is
  // at the head, during its unit copy and save reads, so the first beat does
  // not wait for it. A read waits while the row line's write slot holds the
  // same group, which it would overtake in the bank.
  logic [1:0]  tile_new;
  logic [7:0]  tile_new_index [2];
  logic [39:0] tile_new_data [2];
  logic [7:0]  tile_index [2];
  logic [39:0] tile_data [2];
  logic [39:0] left_word [2];
  logic [4:0]  left_word_group [2];
  logic [1:0]  left_word_valid;
  logic [1:0]  left_match;        // the word holds the present group
  logic        left_pending;      // a read is granted, its data comes next cycle
  logic        left_pending_place;
  logic [4:0]  left_needed;
  logic [4:0]  left_next;
  logic        left_ahead;        // the next group is in the block and not held
  logic [4:0]  left_target;
  logic [39:0] left_samples;

  assign left_needed = beat_flags.left_group;
  assign left_next = left_needed + 5'd1;
  assign left_target = left_ready ? left_next : left_needed;

  always_comb begin
    left_ahead = ({1'b0, left_next} != {1'b0, y0[6:2]} + {1'b0, height[6:2]});
    for (int k = 0; k < 2; k++) begin
      left_match[k] = left_word_valid[k] && (left_word_group[k] == left_needed);
      if (left_word_valid[k] && (left_word_group[k] == left_next)) begin
        left_ahead = 1'b0;
      end
    end
  end

  assign left_ready = beat_flags.left_short || (left_match != 2'b00);
  assign left_samples = (log2h == 3'd2) ? left_group[39:0] : (left_match[1] ? left_word[1] : left_word[0]);
  assign left_read = !info_empty && luma && (log2h != 3'd2) && (!left_ready || left_ahead) && !left_pending
                  && !(row_write_valid && (row_write_comp == 2'd0) && (row_write_group == left_target));
  assign left_read_group = left_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_word_valid <= 2'b00;
      left_pending <= 1'b0;
    end else begin
      left_pending <= left_read && left_read_granted;
      if (handoff) begin
        left_word_valid <= 2'b00;
      end else if (left_pending) begin
        left_word_valid[left_pending_place] <= 1'b1;
      end
    end
  end

  // the group is taken with its data, so that the old word never passes for the new one
  logic [4:0] left_pending_group;

  for (genvar k = 0; k < 2; k++) begin : g_left_word
    logic        left_clk;
    logic [39:0] word;
    logic [4:0]  group;

    clock_gate u_left_gate (
      .clk       (clk),
      .enable    (left_pending && (left_pending_place == 1'(k))),
      .test_mode (test_mode),
      .gated_clk (left_clk)
    );

    always_ff @(posedge left_clk) begin
      word <= left_read_data;
      group <= left_pending_group;
    end

    assign left_word[k] = word;
    assign left_word_group[k] = group;
  end

  always_ff @(posedge clk) begin
    if (left_read && left_read_granted) begin
      left_pending_group <= left_target;
      left_pending_place <= left_match[0];
    end
  end

  luma_downsample #(.LANES(LANES)) u_downsample (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .take           (take && luma),
    .samples        (clipped),
    .two_rows       (two_rows),
    .beat_x         (beat_x),
    .beat_y         (beat_y),
    .x0             (x0),
    .y0             (y0),
    .log2w          (log2w),
    .left_samples   (left_samples),
    .left_available (left_group[40]),
    .tile_due       (tile_due),
    .tile_coming    (tile_coming),
    .tile_valid     (tile_new),
    .tile_index     (tile_new_index),
    .tile_data      (tile_new_data)
  );

  // DOWNSAMPLED LUMA MAP
  // Six samples per word: patch (p, q) holds chroma rows 2p and 2p + 1 and
  // columns 3q to 3q + 2 of the 64x64 unit, sample 3 r + c in bits
  // 10 (3 r + c) + 9 .. 10 (3 r + c). Patch i = 11 p + q is at address i / 2
  // in half i mod 2, so neighboring patches of a row or a column lie in
  // different halves.
  function automatic logic [3:0] third(input logic [5:0] x);
    logic [12:0] product;
    product = {7'd0, x} * 13'd43;
    return product[10:7];
  endfunction

  function automatic logic [7:0] patch_index(input logic [3:0] p, input logic [3:0] q);
    return {1'b0, p, 3'b000} + {3'b000, p, 1'b0} + {4'b0000, p} + {4'b0000, q};
  endfunction

  // TILE WRITES
  // The one or two tiles of a beat cover two to four columns of one patch
  // row, so at most two patches, which lie in different halves. Both are
  // read, merged with the tiles and written back. The last word written in
  // each half stays in tile_old, so a patch that the tiles before touched
  // needs no read, and neither does a patch that no tile of the unit has
  // written yet.
  logic [1:0]  tile_phase;        // 0 read or write, 1 data back, 2 write
  logic        tile_op;
  logic        tile_write;
  logic        tile_write_done;
  logic [1:0]  tile_halves;       // halves the tiles touch
  logic [6:0]  tile_address [2];  // by half
  logic [1:0]  tile_miss;         // halves whose word must be read
  logic [1:0]  tile_read_halves;
  logic [1:0]  cache_valid;
  logic [6:0]  cache_address [2];
  logic [175:0] patch_written;     // by patch index, since the unit started
  logic        unit_start;
  logic [5:0]  tile_first;        // first and last chroma column of the tiles
  logic [5:0]  tile_last;
  logic [59:0] tile_old [2];      // by half
  logic [59:0] tile_merged [2];   // by half

  // The patches that the tiles touch depend only on the tiles, so they are
  // registered as the tiles arrive, and the luma-store request starts from
  // registers. An assertion holds them to the held tiles.
  typedef struct packed {
    logic [3:0] first_patch;      // first and last patch column
    logic [3:0] last_patch;
    logic       first_half;       // half of the first patch
    logic [1:0] halves;
    logic [6:0] address_0;        // by half
    logic [6:0] address_1;
  } tile_place_t;

  function automatic tile_place_t place_of(input logic [7:0] index, input logic two);
    tile_place_t place;
    logic [5:0]  first;
    logic [7:0]  patch [2];
    first = {1'b0, index[3:0], 1'b0};
    place.first_patch = third(first);
    place.last_patch = third(first + (two ? 6'd3 : 6'd1));
    patch[0] = patch_index(index[7:4], place.first_patch);
    patch[1] = patch_index(index[7:4], place.last_patch);
    place.first_half = patch[0][0];
    place.halves = 2'b00;
    place.address_0 = '0;
    place.address_1 = '0;
    for (int k = 0; k < 2; k++) begin
      if ((k == 0) || (place.last_patch != place.first_patch)) begin
        place.halves[patch[k][0]] = 1'b1;
        if (patch[k][0]) begin
          place.address_1 = patch[k][7:1];
        end else begin
          place.address_0 = patch[k][7:1];
        end
      end
    end
    return place;
  endfunction

  // TILE QUEUE
  // A beat's tiles arrive the cycle after the beat and are written a cycle
  // later at the earliest, so tile beats back to back keep three sets in
  // flight. The queue holds three, so that a tile beat needs no free place
  // until its tiles arrive, even when the luma store is refused meanwhile.
  localparam int TILES = (LANES == 8) ? 2 : 1;
  localparam int SET_BITS = $bits(tile_place_t) + 1 + 8 + 40 * TILES;

  tile_place_t         tile_place;
  logic [SET_BITS-1:0] tile_set_in;
  logic [SET_BITS-1:0] tile_set;
  logic [40*TILES-1:0] tile_new_words;
  logic                tile_empty;
  logic                tile_two;          // the head set has two tiles

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_new_words[40 * t +: 40] = tile_new_data[t];
    end
  end

  assign tile_set_in = {place_of(tile_new_index[0], tile_new[1]), tile_new[1], tile_new_index[0], tile_new_words};

  stream_fifo #(.WIDTH(SET_BITS), .DEPTH(3)) u_tiles (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (tile_new[0]),
    .push_data (tile_set_in),
    .pop       (tile_write_done),
    .empty     (tile_empty),
    .head      (tile_set),
    .count     (tile_count)
  );

  assign {tile_place, tile_two, tile_index[0]} = tile_set[SET_BITS-1:40*TILES];
  assign tile_index[1] = tile_index[0] + 8'd1;
  assign tile_pending = {tile_two && !tile_empty, !tile_empty};

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tile_data[t] = (t < TILES) ? tile_set[40 * (t % TILES) +: 40] : '0;
    end
  end

  assign tiles_clear = tile_empty && !tile_coming;

  // LEFT PATCH READ
  // The first tiles of a row share their patch with the block on the left
  // unless the block starts a patch. Reading that patch when the tiles come
  // would hold up the tile beats behind them, so in a block of three or
  // more tile sets per row it is read into the tile cache beforehand, once
  // the queue is empty in the last two rows of the group.
  logic       wide;               // three or more tile sets per row
  logic [4:0] patch_group;        // group of rows of the patch below
  logic       patch_half;
  logic [6:0] patch_address;
  logic       patch_due;
  logic       patch_needed;
  logic       patch_read;
  logic       patch_back;         // its data comes back now
  logic       patch_back_half;
  logic       patch_done;         // the group below needs no more read
  logic [4:0] patch_done_group;

  assign wide = (log2w >= 3'($clog2(LANES) + 2));

  // registered from the present position, and used only when it matches it
  always_ff @(posedge clk) begin
    logic [7:0] index;
    index = patch_index(y0[5:2] + beat_y[5:2], third({1'b0, x0[5:2], 1'b0}));
    patch_group <= y0[6:2] + beat_y[6:2];
    patch_half <= index[0];
    patch_address <= index[7:1];
  end

  assign patch_due = (state == BEATS) && luma && wide && beat_y[1] && !(beat_y[0] && (beat_x != 7'd0))
                  && (patch_group == beat_flags.left_group) && !(patch_done && (patch_done_group == patch_group))
                  && tile_empty && !tile_coming;
  assign patch_needed = patch_written[{patch_address, patch_half}]
                     && !(cache_valid[patch_half] && (cache_address[patch_half] == patch_address));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_done <= 1'b0;
      patch_back <= 1'b0;
    end else begin
      patch_back <= patch_read && store_op_done;
      if (handoff) begin
        patch_done <= 1'b0;
      end else if (patch_due && (!patch_needed || (patch_read && store_op_done))) begin
        patch_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (patch_due) begin
      patch_done_group <= patch_group;
    end
    if (patch_read) begin
      patch_back_half <= patch_half;
    end
  end
  assign tiles_settled = tiles_clear;

  always_ff @(posedge clk) begin
    if (take) begin
      tile_owner <= clip_count[0];
    end
  end
  assign tile_first = {1'b0, tile_index[0][3:0], 1'b0};
  assign tile_last = tile_first + (tile_pending[1] ? 6'd3 : 6'd1);
  assign tile_write = (tile_phase == 2'd2) || ((tile_phase == 2'd0) && (tile_miss == 2'b00));
  assign tile_write_done = tile_op && tile_write && store_op_done;

  assign tile_halves = tile_place.halves;
  assign tile_address[0] = tile_place.address_0;
  assign tile_address[1] = tile_place.address_1;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      tile_miss[half] = tile_halves[half] && !(cache_valid[half] && (cache_address[half] == tile_address[half]))
                     && patch_written[{tile_address[half], 1'(half)}];
    end
    for (int half = 0; half < 2; half++) begin
      logic [3:0] q;
      q = (tile_place.first_half == 1'(half)) ? tile_place.first_patch : tile_place.last_patch;
      tile_merged[half] = tile_old[half];
      for (int c = 0; c < 3; c++) begin
        logic [5:0] x;
        logic [5:0] offset;
        x = {q, 1'b0} + {2'b00, q} + 6'(c);
        offset = x - tile_first;
        if ((x >= tile_first) && (x <= tile_last)) begin
          for (int r = 0; r < 2; r++) begin
            tile_merged[half][10 * (3 * r + c) +: 10] = tile_data[offset[1]][10 * (2 * r + 32'(offset[0])) +: 10];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_op && (tile_phase == 2'd0) && !tile_write) begin
      tile_read_halves <= tile_miss;
    end
    for (int half = 0; half < 2; half++) begin
      if ((tile_phase == 2'd1) && tile_read_halves[half]) begin
        tile_old[half] <= store_read_data[64 * half +: 60];
      end else if (tile_write_done && tile_halves[half]) begin
        tile_old[half] <= tile_merged[half];
        cache_address[half] <= tile_address[half];
      end else if (patch_back && (patch_back_half == 1'(half))) begin
        tile_old[half] <= store_read_data[64 * half +: 60];
      end
    end
    if (patch_read && store_op_done) begin
      cache_address[patch_half] <= patch_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_phase <= 2'd0;
      cache_valid <= 2'b00;
      patch_written <= '0;
    end else begin
      if (tile_write_done) begin
        cache_valid <= cache_valid | tile_halves;
      end else if (patch_read && store_op_done) begin
        cache_valid[patch_half] <= 1'b1;
      end

      if (unit_start) begin
        patch_written <= '0;
      end else if (tile_write_done) begin
        for (int half = 0; half < 2; half++) begin
          if (tile_halves[half]) begin
            patch_written[{tile_address[half], 1'(half)}] <= 1'b1;
          end
        end
      end

      if (tile_op && (tile_phase == 2'd0) && !tile_write && store_op_done) begin
        tile_phase <= 2'd1;
      end else if (tile_phase == 2'd1) begin
        tile_phase <= 2'd2;
      end else if (tile_write_done) begin
        tile_phase <= 2'd0;
      end
    end
  end

  // UNIT COPY
  // Before a luma block of a new 64x64 unit overwrites the patches, the old
  // unit's bottom row goes to the downsampled column line (within one CTU
  // only, because a new CTU's line is the above record's) and its right
  // column to the downsampled row line. Each quarter of eight samples takes
  // two reads of up to two patches and one write.
  logic        unit_valid;
  logic [13:0] unit;              // CTU row and column, unit row and column
  logic        unit_closed;       // the last block of the unit's CTU has left
  logic [13:0] head_unit;
  logic        unit_change;
  logic        same_ctu;
  logic [4:0]  copy_step;         // bit 4: right column, bits 3..2: quarter, bits 1..0: phase
  logic [79:0] copy_values;       // eight samples of the quarter
  logic        copy_done;
  logic        copy_op;
  logic        copy_back;         // read data of the quarter's part copy_part comes back
  logic        copy_part;
  logic [1:0]  copy_read;         // halves read by this part
  logic [7:0]  copy_address [2];
  logic        copy_right;
  logic [1:0]  copy_quarter;
  logic [1:0]  copy_phase;        // 0 and 1 read, 2 wait, 3 write
  logic [3:0]  copy_base;         // first patch column of a bottom quarter

  assign head_unit = {info_head[34:23], y0[6], x0[6]};
  assign unit_change = !info_empty && luma && unit_valid && (head_unit != unit);
  assign same_ctu = (head_unit[13:2] == unit[13:2]) && !unit_closed;
  assign copy_right = copy_step[4];
  assign copy_quarter = copy_step[3:2];
  assign copy_phase = copy_step[1:0];
  assign copy_base = third({1'b0, copy_quarter, 3'b000});

  always_comb begin
    copy_read = 2'b00;
    copy_address[0] = '0;
    copy_address[1] = '0;
    for (int k = 0; k < 2; k++) begin
      logic [3:0] p;
      logic [3:0] q;
      logic [7:0] index;
      logic       exists;
      if (copy_right) begin
        p = {copy_quarter, copy_phase[0], 1'(k)};
        q = 4'd10;
        exists = 1'b1;
      end else begin
        p = 4'd15;
        q = copy_base + {2'b00, copy_phase[0], 1'(k)};
        exists = (q <= third({1'b0, copy_quarter, 3'b111}));
      end
      index = patch_index(p, q);
      if (exists) begin
        copy_read[index[0]] = 1'b1;
        copy_address[index[0]] = {1'b0, index[7:1]};
      end
    end
  end

  // sample j of a quarter: column 8 quarter + j of row 31, or row
  // 8 quarter + j of column 31 (patch column 10, column 1)
  always_ff @(posedge clk) begin
    if (copy_back) begin
      for (int j = 0; j < 8; j++) begin
        if (copy_right) begin
          logic [7:0] index;
          index = patch_index({copy_quarter, 2'(j >> 1)}, 4'd10);
          if ((j >> 2) == 32'(copy_part)) begin
            copy_values[10 * j +: 10] <= store_read_data[64 * index[0] + 10 * (3 * (j % 2) + 1) +: 10];
          end
        end else begin
          logic [5:0] x;
          logic [3:0] q;
          logic [5:0] c;
          logic [7:0] index;
          x = {copy_quarter, 3'b000} + 6'(j);
          q = third(x);
          c = x - ({q, 1'b0} + {2'b00, q});
          index = patch_index(4'd15, q);
          if (((q - copy_base) >> 1) == {3'b000, copy_part}) begin
            copy_values[10 * j +: 10] <= store_read_data[64 * index[0] + 10 * (3 + 32'(c)) +: 10];
          end
        end
      end
    end
  end

  assign copy_op = (state == COPY) && unit_change && (copy_phase != 2'd2);
  assign copy_done = copy_op && copy_right && (copy_quarter == 2'd3) && (copy_phase == 2'd3) && store_op_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_step <= '0;
      copy_back <= 1'b0;
      unit_valid <= 1'b0;
    end else begin
      copy_back <= copy_op && !copy_phase[1] && store_op_done;
      copy_part <= copy_phase[0];

      if ((state == COPY) && !info_empty && luma && !unit_change) begin
        unit_valid <= 1'b1;
        copy_step <= '0;
      end

      if ((state == COPY) && unit_change) begin
        if (!same_ctu && !copy_right) begin
          copy_step <= 5'b10000;
        end else if (copy_phase == 2'd2) begin
          copy_step <= copy_step + 1'b1;
        end else if (store_op_done) begin
          copy_step <= copy_step + 1'b1;
          if (copy_step == 5'b11111) begin
            copy_step <= '0;
          end
        end
      end
    end
  end

  assign unit_start = copy_done || ((state == COPY) && !info_empty && luma && !unit_valid);

  // The next picture can start at the coordinates of the last CTU, so a
  // CTU is taken as new once the last block of the one before has left.
  always_ff @(posedge clk) begin
    if (unit_start) begin
      unit <= head_unit;
      unit_closed <= 1'b0;
    end else if (handoff && info_head[22]) begin
      unit_closed <= 1'b1;
    end
  end

  // ENTRY STAGE
  // A block's corner entries are composed when its last beat is taken and
  // written from here while the next block goes on. The block counts as
  // written once its entries and every write it left in a slot have gone.
  logic        entry_luma;
  logic [1:0]  entry_comp;
  logic [4:0]  entry_row_index;     // y0 / 4
  logic [4:0]  entry_column_index;  // x0 / 4
  logic [63:0] entry_row_far;
  logic [63:0] entry_row_near;
  logic [63:0] entry_column_far;
  logic [63:0] entry_column_near;
  logic        entry_parity;        // ownership tag of the block's writes
  logic        entry_written;       // its entry words have gone
  logic        entry_step;
  logic        entry_column_skip;   // the next block takes the entry by column from here
  logic        entry_advance;       // the entry of this step is written or left out
  logic        entry_reader_later;  // its reader is the block in reference fetch, two blocks on
  logic        entry_held;          // a Cb block, whose entries wait for its Cr block
  logic        stage_retire;        // the stage's block has every write landed
  logic [11:0] slot_busy;           // column 0, 1, row, depth 0, 1, row depth, tiles, -, behind depth 0, 1, column 0, 1
  logic [11:0] slot_owner;

  assign slot_busy = {column_tail_valid, depth_tail_valid, 1'b0, !tile_empty, row_pending, depth_pending, row_write_valid,
                      column_write_valid};
  // the ownership check counts the slots as they will be after this cycle
  logic owned_after;
  logic [11:0] slot_leaving;
  logic       entry_op;
  logic       spill_op;
  logic       save_op;
  logic       row_op;

  // a word moving up from behind a slot counts as staying
  assign slot_leaving = {4'b0000, 1'b0, tile_write_done && (tile_count == 2'd1),
                         row_op && store_op_done,
                         {2{depth_op && store_op_done}} & depth_pending,
                         row_write_done, column_write_done};
  assign owned_after = |(slot_busy & ~slot_leaving & ~(slot_owner ^ {12{entry_parity}}));
  // The reader of an entry takes it from reference fetch's copy of the block
  // two back when it follows a 4x4 block that follows the writer. Such an
  // entry is left out once that reader is known, which is usually before
  // the entry's turn, because entries go last.
  logic [6:0] reader_x0;
  logic [6:0] reader_y0;

  assign reader_x0 = {entry_column_index, 2'b00} + (entry_step ? 7'd0 : 7'd4);
  assign reader_y0 = {entry_row_index, 2'b00} + (entry_step ? 7'd4 : 7'd0);
  assign entry_reader_later = entry_busy && entry_luma && !entry_written && !info_empty && four_by_four
                           && next_valid && (next_fields[1:0] == 2'd0)
                           && (next_fields[18:16] == 3'd2) && (next_fields[21:19] == 3'd2)
                           && (next_fields[8:2] == reader_x0) && (next_fields[15:9] == reader_y0);
  assign entry_advance = (entry_op && store_op_done) || entry_reader_later;

  assign stage_retire = entry_busy && !tile_coming && ((spill_valid == 2'b00) || (spill_done && (spill_valid != 2'b11)))
                     && (entry_written || entry_held
                         || (entry_advance && (!entry_luma || entry_step || entry_column_skip)))
                     && !owned_after;
  assign retire = stage_retire || spill_load;

  // ENTRY SPILL
  // A luma block whose entries are still in the stage at the next block's
  // last beat leaves them here, so the beat does not wait for them. The
  // block then counts as written, because reference fetch forwards the
  // spilled words. The stage's next block retires only after the spill is
  // written, which keeps the entries in order and the CTU's corner clear
  // behind them.
  logic        stage_owned;       // a slot still holds a write of the stage's block
  logic        spill_ready;       // the stage can give up its entries now
  logic        spill_load;
  logic [1:0]  spill_valid;       // entry by row, entry by column
  logic        spill_done;
  logic [3:0]  spill_row_index;
  logic [4:0]  spill_column_index;
  logic [63:0] spill_row_far;
  logic [63:0] spill_row_near;
  logic [63:0] spill_column_far;
  logic [63:0] spill_column_near;

  assign stage_owned = |(slot_busy & ~(slot_owner ^ {12{entry_parity}}));
  assign spill_ready = entry_busy && entry_luma && (spill_valid == 2'b00) && !stage_owned && !tile_coming;
  assign spill_load = handoff && entry_busy && !stage_retire && spill_ready;
  assign spill_done = spill_op && store_op_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 2'b00;
    end else if (spill_load) begin
      // an entry written in this cycle is not spilled
      spill_valid <= {!entry_written && !entry_column_skip && !(entry_step && entry_advance),
                      !entry_written && !entry_step && !entry_advance};
    end else if (spill_done) begin
      spill_valid <= spill_valid[0] ? {spill_valid[1], 1'b0} : 2'b00;
    end
  end

  logic spill_clk;

  clock_gate u_spill_gate (
    .clk       (clk),
    .enable    (spill_load),
    .test_mode (test_mode),
    .gated_clk (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_row_index <= entry_row_index[3:0];
    spill_column_index <= entry_column_index;
    spill_row_far <= entry_row_far;
    spill_row_near <= entry_row_near;
    spill_column_far <= entry_column_far;
    spill_column_near <= entry_column_near;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= 1'b0;
      entry_written <= 1'b0;
      entry_step <= 1'b0;
      entry_column_skip <= 1'b0;
    end else begin
      if (handoff) begin
        entry_busy <= 1'b1;
        entry_written <= luma && row_skip && column_skip;
        entry_step <= luma && row_skip;
        entry_column_skip <= luma && column_skip;
      end else if (retire) begin
        entry_busy <= 1'b0;
      end else if (entry_advance) begin
        if (!entry_luma || entry_step || entry_column_skip) begin
          entry_written <= 1'b1;
        end
        entry_step <= 1'b1;
      end
    end
  end

  logic handoff_clk;

  clock_gate u_handoff_gate (
    .clk       (clk),
    .enable    (handoff),
    .test_mode (test_mode),
    .gated_clk (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    entry_luma <= luma;
    entry_comp <= comp;
    entry_row_index <= y0[6:2];
    entry_column_index <= x0[6:2];
    entry_row_far <= row_entry_far;
    entry_row_near <= luma ? {row_entry_near[63:59], y0[6], row_entry_near[57:0]} : {45'd0, y0[5], row_entry_short};
    entry_column_far <= column_entry_far;
    entry_column_near <= luma ? column_entry_near : {46'd0, column_entry_short};
    entry_parity <= clip_count[0];
  end

  // CHROMA ENTRY PAIRS
  // Cb and Cr entries at one position share a word. The Cr block follows its
  // Cb block in decoding order, so the Cb entries wait here and the Cr block
  // writes both. A Cr block without its Cb block leaves the Cb half invalid.
  logic [18:0] held_row;            // tag, then the Cb entry by row
  logic [17:0] held_column;
  logic        held_valid;
  logic [4:0]  held_row_index;
  logic [4:0]  held_column_index;
  logic        held_match;
  logic        held_clk;

  assign entry_held = !entry_luma && (entry_comp == 2'd1);
  assign held_match = held_valid && (held_row_index == entry_row_index) && (held_column_index == entry_column_index);

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (retire && entry_held),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= entry_row_near[18:0];
    held_column <= entry_column_near[17:0];
    held_row_index <= entry_row_index;
    held_column_index <= entry_column_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (retire && entry_held) begin
      held_valid <= 1'b1;
    end else if (entry_op && store_op_done && !entry_luma) begin
      held_valid <= 1'b0;
    end
  end

  assign chroma_held = held_valid;
  assign depth_settled = (depth_tail_valid == 2'b00);
  assign saves_done = (state == BEATS) && !save_running;
  assign penult_offered = pred_valid && !info_empty && beat_flags.penult;

  // LAST 4X4 LUMA BLOCK
  assign last_valid = previous_four_luma;
  assign last_column = previous_column;
  assign last_row = previous_row;
  assign last_row_far = entry_row_far;
  assign last_row_near = entry_row_near;
  assign last_column_far = entry_column_far;
  assign last_column_near = entry_column_near;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        last_samples[10 * (4 * r + c) +: 10] = edge_samples[r][c];
      end
    end
  end

  // PENDING WORDS
  // The depth slots, the row line's depth words and a luma block's entries,
  // for reference fetch to forward.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      pending_valid[half] = depth_pending[half];
      pending_half[half] = 1'(half);
      pending_address[half] = depth_address(1'b0, depth_group[half], depth_kind[half]);
      pending_data[half] = {14'd0, depth_data[half]};
    end

    pending_valid[2] = row_pending;
    pending_half[2] = depth_half(row_group, 1'b0);
    pending_address[2] = depth_address(1'b1, row_group, 1'b0);
    pending_data[2] = {14'd0, row_word_a};
    pending_valid[3] = row_pending;
    pending_half[3] = depth_half(row_group, 1'b1);
    pending_address[3] = depth_address(1'b1, row_group, 1'b1);
    pending_data[3] = {24'd0, row_word_b};

    // the spilled entries are older than the stage's, and the later match wins
    pending_valid[4] = spill_valid[0];
    pending_half[4] = 1'b0;
    pending_address[4] = 8'd152 + {4'd0, spill_row_index};
    pending_data[4] = spill_row_far;
    pending_valid[5] = spill_valid[0];
    pending_half[5] = 1'b1;
    pending_address[5] = pending_address[4];
    pending_data[5] = spill_row_near;
    pending_valid[6] = spill_valid[1];
    pending_half[6] = 1'b1;
    pending_address[6] = 8'd168 + {3'd0, spill_column_index};
    pending_data[6] = spill_column_far;
    pending_valid[7] = spill_valid[1];
    pending_half[7] = 1'b0;
    pending_address[7] = pending_address[6];
    pending_data[7] = spill_column_near;

    pending_valid[8] = entry_busy && entry_luma && !entry_written && !entry_step;
    pending_half[8] = 1'b0;
    pending_address[8] = 8'd152 + {4'd0, entry_row_index[3:0]};
    pending_data[8] = entry_row_far;
    pending_valid[9] = pending_valid[8];
    pending_half[9] = 1'b1;
    pending_address[9] = pending_address[8];
    pending_data[9] = entry_row_near;
    pending_valid[10] = entry_busy && entry_luma && !entry_written && !entry_column_skip;
    pending_half[10] = 1'b1;
    pending_address[10] = 8'd168 + {3'd0, entry_column_index};
    pending_data[10] = entry_column_far;
    pending_valid[11] = pending_valid[10];
    pending_half[11] = 1'b0;
    pending_address[11] = pending_address[10];
    pending_data[11] = entry_column_near;
  end

  // every slot takes the tag of the block whose beat fills it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_owner <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (column_from_tail[k]) begin
          slot_owner[k] <= slot_owner[10 + k];
        end else if (column_head_load[k]) begin
          slot_owner[k] <= clip_count[0];
        end
        if (column_tail_load[k]) begin
          slot_owner[10 + k] <= clip_count[0];
        end
        if (depth_from_tail[k]) begin
          slot_owner[3 + k] <= slot_owner[8 + k];
        end else if (depth_head_load[k]) begin
          slot_owner[3 + k] <= clip_count[0];
        end
        if (depth_tail_load[k]) begin
          slot_owner[8 + k] <= clip_count[0];
        end
        if (tile_new[k]) begin
          slot_owner[6 + k] <= tile_owner;
        end
      end
      if (take && needs_row) begin
        slot_owner[2] <= clip_count[0];
      end
      if (take && row_depth_words) begin
        slot_owner[5] <= clip_count[0];
      end
    end
  end

  // SAVE READS
  // The block after a 4x4 luma block takes that block's depth words from its
  // edge registers, because they may still wait in the slots. After any
  // other block the reads wait until its depth words have gone. After a 4x4
  // luma block the beats start at once and the reads go on beside them, so
  // only the last beat, which composes the entries, waits for their data.
  // No depth or row word of the block itself can overtake them, because
  // those rank below the save reads and the save reads are always allowed
  // then.
  logic       save_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_four_luma <= 1'b0;
      older_four_luma <= 1'b0;
    end else if (handoff) begin
      previous_four_luma <= luma && four_by_four;
      older_four_luma <= previous_four_luma;
    end
  end

  always_ff @(posedge handoff_clk) begin
    previous_column <= x0[6:2];
    previous_row <= y0[6:2];
    older_column <= previous_column;
    older_row <= previous_row;
  end

  assign save_allowed = previous_four_luma || ((depth_pending == 2'b00) && !row_pending);

  // STORE OPERATIONS
  // One operation per cycle, in this order but for the two swaps below: the
  // unit copy, the tiles or the left patch read, the save reads, the depth
  // words of the column line, those of the row line, the entries.
  logic       saving;
  logic       larger_beats;
  logic       depth_ahead;
  logic       row_ahead;

  // A beat of a larger block that carries depth words needs the place
  // behind the depth slots empty, so while such a beat waits at the head the
  // depth words go ahead of a tile set that has not started its read.
  // Between such beats the row line's words go ahead of the depth words, so
  // that the row slot is empty again when the next row edge comes. 4x4
  // blocks keep the plain order.
  assign larger_beats = (state == BEATS) && !info_empty && luma && !four_by_four;
  assign depth_ahead = larger_beats && beat_flags.depth && (depth_pending == 2'b11) && (tile_phase == 2'd0);
  assign row_ahead = larger_beats && !beat_flags.depth && row_pending && (depth_tail_valid == 2'b00);

  // save reads start in the cycle the block is ready, without a unit copy
  assign saving = !info_empty && luma && save_allowed
               && ((state == SAVE) || save_running || ((state == COPY) && tiles_clear && !unit_change));
  assign save_start = (state == COPY) && !info_empty && luma && tiles_clear && (!unit_change || copy_done);

  always_comb begin
    store_op_valid = 1'b0;
    store_op = '0;
    save_op = 1'b0;
    depth_op = 1'b0;
    row_op = 1'b0;
    entry_op = 1'b0;
    spill_op = 1'b0;
    tile_op = 1'b0;
    patch_read = 1'b0;
    if (copy_op && (copy_phase != 2'd3)) begin
      store_op_valid = 1'b1;
      for (int half = 0; half < 2; half++) begin
        store_op[74 * half + 73] = copy_read[half];
        store_op[74 * half + 64 +: 8] = copy_address[half];
      end
    end else if (copy_op) begin
      // downsampled lines: column line word i at 232 + i / 2, row line word i
      // at 244 + i / 2, in half i mod 2
      store_op_valid = 1'b1;
      store_op[73] = 1'b1;
      store_op[72] = 1'b1;
      store_op[147] = 1'b1;
      store_op[146] = 1'b1;
      if (copy_right) begin
        store_op[64 +: 8] = 8'd244 + {5'd0, unit[1], copy_quarter};
      end else begin
        store_op[64 +: 8] = 8'd232 + {5'd0, unit[0], copy_quarter};
      end
      store_op[138 +: 8] = store_op[64 +: 8];
      store_op[63:0] = {24'd0, copy_values[39:0]};
      store_op[74 +: 64] = {24'd0, copy_values[79:40]};
    end else if ((!tile_empty && (tile_phase != 2'd1) && !depth_ahead) || (patch_due && patch_needed)) begin
      // the left patch read takes the tile queue's turn while the queue is empty
      store_op_valid = 1'b1;
      tile_op = !tile_empty;
      patch_read = tile_empty;
      for (int half = 0; half < 2; half++) begin
        if (tile_empty) begin
          store_op[74 * half + 73] = (patch_half == 1'(half));
          store_op[74 * half + 64 +: 8] = {1'b0, patch_address};
        end else begin
          store_op[74 * half + 73] = tile_write ? tile_halves[half] : tile_miss[half];
          store_op[74 * half + 72] = tile_write;
          store_op[74 * half + 64 +: 8] = {1'b0, tile_address[half]};
        end
        store_op[74 * half +: 64] = {4'd0, tile_merged[half]};
      end
    end else if (saving && (save_slot < save_slots) && save_allowed) begin
      store_op_valid = 1'b1;
      save_op = 1'b1;
      for (int half = 0; half < 2; half++) begin
        if (slot_tag[half][2]) begin
          store_op[74 * half + 73] = 1'b1;
          store_op[74 * half + 64 +: 8] = depth_address(slot_tag[half][1], slot_tag[half][1] ? save_row : save_column,
                                                        slot_tag[half][0]);
        end
      end
    end else if ((depth_pending == 2'b11) && !row_ahead) begin
      // Words A and B of a group, or the words of two neighboring groups,
      // always pair up in the two halves, so they wait for each other.
      store_op_valid = 1'b1;
      depth_op = 1'b1;
      for (int half = 0; half < 2; half++) begin
        if (depth_pending[half]) begin
          store_op[74 * half + 73] = 1'b1;
          store_op[74 * half + 72] = 1'b1;
          store_op[74 * half + 64 +: 8] = depth_address(1'b0, depth_group[half], depth_kind[half]);
          store_op[74 * half +: 64] = {14'd0, depth_data[half]};
        end
      end
    end else if (row_pending) begin
      store_op_valid = 1'b1;
      row_op = 1'b1;
      // words A and B always take different halves
      if (depth_half(row_group, 1'b0)) begin
        store_op[74 +: 74] = {2'b11, depth_address(1'b1, row_group, 1'b0), 14'd0, row_word_a};
        store_op[0 +: 74] = {2'b11, depth_address(1'b1, row_group, 1'b1), 24'd0, row_word_b};
      end else begin
        store_op[0 +: 74] = {2'b11, depth_address(1'b1, row_group, 1'b0), 14'd0, row_word_a};
        store_op[74 +: 74] = {2'b11, depth_address(1'b1, row_group, 1'b1), 24'd0, row_word_b};
      end
    end else if (spill_valid != 2'b00) begin
      // the entry by row first, at the same places as from the stage
      store_op_valid = 1'b1;
      spill_op = 1'b1;
      store_op[73] = 1'b1;
      store_op[72] = 1'b1;
      store_op[147] = 1'b1;
      store_op[146] = 1'b1;
      if (spill_valid[0]) begin
        store_op[64 +: 8] = 8'd152 + {4'd0, spill_row_index};
        store_op[63:0] = spill_row_far;
        store_op[138 +: 8] = 8'd152 + {4'd0, spill_row_index};
        store_op[74 +: 64] = spill_row_near;
      end else begin
        store_op[64 +: 8] = 8'd168 + {3'd0, spill_column_index};
        store_op[63:0] = spill_column_near;
        store_op[138 +: 8] = 8'd168 + {3'd0, spill_column_index};
        store_op[74 +: 64] = spill_column_far;
      end
    end else if (entry_busy && !entry_written && !entry_held && !entry_reader_later) begin
      store_op_valid = 1'b1;
      entry_op = 1'b1;
      if (!entry_luma) begin
        // chroma: the pair by row at 200 + y0 / 4 mod 8 in half 0, by column
        // at 200 + x0 / 4 in half 1, Cb in bits 18:0 and Cr in bits 37:19
        store_op[73] = 1'b1;
        store_op[72] = 1'b1;
        store_op[64 +: 8] = 8'd200 + {5'd0, entry_row_index[2:0]};
        store_op[63:0] = {26'd0, entry_row_near[18:0], held_match ? held_row : 19'd0};
        store_op[147] = 1'b1;
        store_op[146] = 1'b1;
        store_op[138 +: 8] = 8'd200 + {4'd0, entry_column_index[3:0]};
        store_op[74 +: 64] = {26'd0, 1'b0, entry_column_near[17:0], 1'b0, held_match ? held_column : 18'd0};
      end else if (!entry_step) begin
        // entry by row at 152 + y0 / 4 mod 16: far word in half 0, near word in half 1
        store_op[73] = 1'b1;
        store_op[72] = 1'b1;
        store_op[64 +: 8] = 8'd152 + {4'd0, entry_row_index[3:0]};
        store_op[63:0] = entry_row_far;
        store_op[147] = 1'b1;
        store_op[146] = 1'b1;
        store_op[138 +: 8] = 8'd152 + {4'd0, entry_row_index[3:0]};
        store_op[74 +: 64] = entry_row_near;
      end else begin
        // entry by column at 168 + x0 / 4: far word in half 1, near word in half 0
        store_op[147] = 1'b1;
        store_op[146] = 1'b1;
        store_op[138 +: 8] = 8'd168 + {3'd0, entry_column_index};
        store_op[74 +: 64] = entry_column_far;
        store_op[73] = 1'b1;
        store_op[72] = 1'b1;
        store_op[64 +: 8] = 8'd168 + {3'd0, entry_column_index};
        store_op[63:0] = entry_column_near;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COPY;
      save_slot <= '0;
      save_running <= 1'b0;
      depth_pending <= 2'b00;
      depth_tail_valid <= 2'b00;
      row_pending <= 1'b0;
      read_back <= 1'b0;
    end else begin
      read_back <= save_op && store_op_done;
      read_tag_q <= slot_tag;

      // A block without a unit change goes straight to its save reads, and
      // its beats may start while the last read's data comes back.
      case (state)
        COPY: begin
          if (!info_empty && tiles_clear && (!unit_change || copy_done)) begin
            if (!luma || (save_slots == 3'd0)) begin
              state <= BEATS;
            end else if (save_op && store_op_done && (save_slots == 3'd1)) begin
              state <= BEATS;
            end else if (previous_four_luma) begin
              state <= BEATS;
              save_running <= 1'b1;
              if (save_op && store_op_done) begin
                save_slot <= save_slot + 1'b1;
              end
            end else begin
              state <= SAVE;
              if (save_op && store_op_done) begin
                save_slot <= save_slot + 1'b1;
              end
            end
          end
        end

        SAVE: begin
          if (save_op && store_op_done) begin
            save_slot <= save_slot + 1'b1;
            if (save_slot + 3'd1 == save_slots) begin
              state <= BEATS;
              save_slot <= '0;
            end
          end
        end

        default: begin
          if (handoff) begin
            state <= COPY;
          end
          if (save_running && save_op && store_op_done) begin
            save_slot <= save_slot + 1'b1;
            if (save_slot + 3'd1 == save_slots) begin
              save_running <= 1'b0;
              save_slot <= '0;
            end
          end
        end
      endcase

      // depth words leave when granted, and a beat may load new ones then
      for (int half = 0; half < 2; half++) begin
        depth_pending[half] <= depth_head_load[half] || depth_from_tail[half] || (depth_pending[half] && !depth_written);
        depth_tail_valid[half] <= depth_tail_load[half] || (depth_tail_valid[half] && !depth_written);
      end

      if (take && row_depth_words) begin
        row_pending <= 1'b1;
      end else if (row_op && store_op_done) begin
        row_pending <= 1'b0;
      end
    end
  end

  // BYPASS
  // Holds the line 0 words and the corner samples of the last two 4x4
  // blocks. A larger block's last beat replaces both entries with its last
  // column-line groups (one, or two at 8 lanes), its last row-line group and
  // its short corner entries, because the next block may read the banks
  // before that beat is clipped. The first beat of a larger block empties
  // the bypass.
  logic [4:0]  last_groups [2];     // column-line groups of the last beat, the last one first
  logic [45:0] last_words [2];

  assign last_groups[0] = bottom_first_group + (both_groups ? 5'd1 : 5'd0);
  assign last_groups[1] = bottom_first_group;
  assign last_words[0] = {column_marker, bottom_group[both_groups ? 1 : 0]};
  assign last_words[1] = {column_marker, bottom_group[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 2'b00;
    end else if (handoff) begin
      bypass_valid <= four_by_four ? {bypass_valid[0], 1'b1} : 2'b11;
    end else if (take && !four_by_four) begin
      bypass_valid <= 2'b00;
    end
  end

  logic bypass_clk;

  clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (handoff),
    .test_mode (test_mode),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_comp[0] <= comp;
    bypass_column_group[0] <= last_groups[0];
    bypass_column_word[0] <= last_words[0];
    bypass_row_group[0] <= y0[6:2] + beat_y[6:2];
    bypass_row_word[0] <= {row_marker, right_column};
    bypass_corner_row_entry[0] <= row_entry_short;
    bypass_corner_column_entry[0] <= column_entry_short;
    bypass_entry_row_group[0] <= y0[6:2];
    bypass_entry_column_group[0] <= x0[6:2];
    if (four_by_four) begin
      bypass_comp[1] <= bypass_comp[0];
      bypass_column_group[1] <= bypass_column_group[0];
      bypass_column_word[1] <= bypass_column_word[0];
      bypass_row_group[1] <= bypass_row_group[0];
      bypass_row_word[1] <= bypass_row_word[0];
      bypass_corner_row_entry[1] <= bypass_corner_row_entry[0];
      bypass_corner_column_entry[1] <= bypass_corner_column_entry[0];
      bypass_entry_row_group[1] <= bypass_entry_row_group[0];
      bypass_entry_column_group[1] <= bypass_entry_column_group[0];
    end else begin
      bypass_comp[1] <= comp;
      bypass_column_group[1] <= last_groups[1];
      bypass_column_word[1] <= last_words[1];
      bypass_row_group[1] <= y0[6:2] + beat_y[6:2];
      bypass_row_word[1] <= {row_marker, right_column};
      bypass_corner_row_entry[1] <= row_entry_short;
      bypass_corner_column_entry[1] <= column_entry_short;
      bypass_entry_row_group[1] <= y0[6:2];
      bypass_entry_column_group[1] <= x0[6:2];
    end
  end

  // PROGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_count <= '0;
      write_count <= '0;
    end else begin
      if (handoff) begin
        clip_count <= clip_count + 1'b1;
      end
      if (retire) begin
        write_count <= write_count + 1'b1;
      end
    end
  end

  assign busy = !info_empty || beat_valid || entry_busy || (spill_valid != 2'b00);

`ifndef SYNTHESIS
  // Assertions are judged once the reset has been seen. A simulation from
  // a random start (the top's gate-level runs, which take this RTL as the
  // engine's model) has rst_n high and every register random at its first
  // edges, before the pin reset register has taken the reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  tile_place_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (tile_pending != 2'b00) |-> (tile_place == place_of(tile_index[0], tile_pending[1])));
`endif

`ifndef SYNTHESIS
  // the registered beat flags are those of the present block and position
  beat_flags_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !info_empty |-> (beat_flags.column == bottom)
                 && (beat_flags.row == (row_end && (two_rows ? (group_row == 2'd2) : (group_row == 2'd3))))
                 && (beat_flags.depth == ((depth_first == 7'd1) || (depth_first == 7'd3)))
                 && (!beat_flags.depth || (beat_flags.depth_halves == depth_need))
                 && (beat_flags.tile == tile_due)
                 && (beat_flags.left_short == (log2h == 3'd2))
                 && (beat_flags.left_group == y0[6:2] + beat_y[6:2])
                 && (beat_flags.penult == (two_rows ? (beat_y + 7'd4 == height)
                                                    : ((step_y + 7'd1 == height) && (step_x + STEP >= width)))));
`endif

endmodule
