// Neighbor store, reference assembly, substitution and smoothing for one block at a time.
module reference_fetch #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // block from the scheduler
  input  logic                issue_valid,
  input  logic [51:0]         issue_fields,
  output logic                issue_ready,

  // context of the running CTU
  input  logic                ctu_top_row,        // row 0: nothing above
  input  logic                ctu_first_column,   // column 0: nothing to the left
  input  logic                next_column,        // the record of column c + 1 exists
  input  logic [7:0]          left_height,        // luma rows reconstructed in the CTU to the left
  input  logic [29:0]         ctu_corner,         // above-left sample of the CTU: Cr, Cb, luma
  input  logic                ctu_corner_available,

  // progress of reconstruction
  input  logic [3:0]          clip_count,         // blocks whose last beat is clipped
  input  logic [3:0]          write_count,        // blocks whose writes have all landed
  input  logic                last_offered,       // the last beat of the block in the array is offered
  input  logic                penult_offered,     // the beat before it is offered

  // bypass of the last two 4x4 blocks, the newest first
  input  logic [1:0]          bypass_valid,
  input  logic [1:0]          bypass_comp [2],
  input  logic [4:0]          bypass_column_group [2],
  input  logic [45:0]         bypass_column_word [2],
  input  logic [4:0]          bypass_row_group [2],
  input  logic [45:0]         bypass_row_word [2],
  input  logic [17:0]         bypass_corner_row_entry [2],
  input  logic [17:0]         bypass_corner_column_entry [2],
  input  logic [4:0]          bypass_entry_row_group [2],
  input  logic [4:0]          bypass_entry_column_group [2],

  // line 0 writes from reconstruction
  input  logic [1:0]          column_write_valid,   // even and odd group slots
  input  logic [1:0]          column_write_comp,
  input  logic [4:0]          column_write_group [2],
  input  logic [45:0]         column_write_word [2],
  output logic [1:0]          column_write_done,
  input  logic [1:0]          column_tail_valid,
  input  logic [4:0]          column_tail_group [2],
  input  logic [45:0]         column_tail_word [2],
  input  logic                row_write_valid,
  input  logic [1:0]          row_write_comp,
  input  logic [4:0]          row_write_group,
  input  logic [45:0]         row_write_word,
  output logic                row_write_done,

  // luma-store operations from reconstruction, one per cycle, both halves
  input  logic                store_op_valid,
  input  logic [147:0]        store_op,             // half 1 then half 0: enable, write, address, data
  output logic                store_op_done,
  output logic [127:0]        store_read_data,      // half 1 then half 0, the cycle after a read

  // the last 4x4 luma block: its samples and corner entries
  input  logic                last_valid,
  input  logic [4:0]          last_column,          // x0 / 4
  input  logic [4:0]          last_row,             // y0 / 4
  input  logic [159:0]        last_samples,         // sample (r, c) at 10 (4 r + c)
  input  logic [63:0]         last_row_far,
  input  logic [63:0]         last_row_near,
  input  logic [63:0]         last_column_far,
  input  logic [63:0]         last_column_near,

  // luma-store words that reconstruction has yet to write
  input  logic [11:0]         pending_valid,
  input  logic [11:0]         pending_half,
  input  logic [7:0]          pending_address [12],
  input  logic [63:0]         pending_data [12],

  // column x0 - 1 for reconstruction's downsampling
  input  logic                left_read,
  input  logic [4:0]          left_read_group,
  output logic                left_read_granted,
  output logic [39:0]         left_read_data,

  // co-located downsampled luma of the block in the array
  input  logic                tiles_settled,        // no downsampled-luma write waits in reconstruction
  input  logic                chroma_held,          // a Cb block's entries wait for its Cr block
  input  logic                depth_settled,        // no depth word waits behind a depth slot
  input  logic                saves_done,           // the block in reconstruction has done its save reads
  output logic                luma_valid,
  output logic [LANES*10-1:0] luma_data,
  input  logic                luma_ready,

  // above-line transfers
  input  logic                line_read,            // read a group of the column line
  input  logic [5:0]          line_read_index,      // luma 0..31, Cb 32..47, Cr 48..63
  output logic [39:0]         line_read_data,       // in the cycle after line_read
  input  logic                line_write,           // load a group of the above record
  input  logic [5:0]          line_write_index,
  input  logic [39:0]         line_write_data,
  input  logic                next_write,           // load a group of record c + 1
  input  logic [4:0]          next_write_index,     // luma 0..15, Cb 16..23, Cr 24..31
  input  logic [39:0]         next_write_data,
  input  logic                downsampled_write,    // downsampled luma of the above record
  input  logic [4:0]          downsampled_index,    // word of four, chroma x 0..95
  input  logic [39:0]         downsampled_data,
  input  logic                corner_clear,         // invalidate the corner entries
  output logic                store_idle,           // no clear or initialization runs

  // block and references to the prediction array
  output logic                blk_early,          // first assembly cycle, at least two cycles before blk_valid
  output logic                blk_valid,
  output logic [51:0]         blk_fields,
  output logic [132*10-1:0]   ref_above,
  output logic [132*10-1:0]   ref_left,
  output logic [7:0]          cclm_above_count,
  output logic [7:0]          cclm_left_count,
  output logic [128*10-1:0]   cclm_luma_above,
  output logic [128*10-1:0]   cclm_luma_left,
  input  logic                refs_free,

  // line 0 groups that this block overwrites, for its corner entries
  output logic [40:0]         save_above_group,   // availability, then four samples
  output logic [40:0]         save_left_group,

  // the block after the one in the array
  output logic                next_valid,
  output logic [51:0]         next_fields,

  output logic                busy
);

  // BLOCK REGISTER
  logic        active;
  logic [51:0] fields;
  logic [3:0]  sequence_number;   // blocks handed to the array so far, modulo 16
  logic        previous_four;     // the block before this one was 4x4, so in the bypass
  logic        earlier_four;      // and so was the one before it
  logic [1:0]  previous_comp;
  logic [4:0]  previous_y_group;
  logic [5:0]  previous_x_end;    // x group right of the block before
  logic [4:0]  previous_x_group;
  logic [5:0]  previous_y_end;    // y group below the block before
  logic [1:0]  earlier_comp;      // the same for the block two back
  logic [4:0]  earlier_y_group;
  logic [5:0]  earlier_x_end;
  logic [4:0]  earlier_x_group;
  logic [5:0]  earlier_y_end;
  logic        left_previous;     // the block before is the 4x4 left neighbor that starts at y0
  logic        above_previous;    // or the 4x4 above neighbor that starts at x0
  logic        above_right_previous;  // or the 4x4 block above and right
  logic        left_earlier;      // the same for the block two back
  logic        above_earlier;
  logic        above_right_earlier;
  logic [1:0]  above_cover;       // the above groups of a line 1 or 2 block that need no depth read
  logic        corner_bypassed;   // and this is a line-0 4x4 block, whose corner comes from the bypass
  logic        corner_from_last;  // or a 4x4 block on lines 1 or 2, whose corner comes from reconstruction
  logic        corner_at_ctu;     // the CTU's own corner registers serve the block
  logic        corner_reads;      // the block reads a stored corner entry
  logic        corner_column;     // the corner read takes the entry by column
  logic        far_needed;        // line 3 needs the far words of the corner entries
  logic        left_reads;        // each main step takes a second cycle for the left side's depth words

  logic [1:0]  comp;
  logic [4:0]  x_group;
  logic [4:0]  y_group;
  logic [2:0]  log2w;
  logic [2:0]  log2h;
  logic [4:0]  width_groups;      // W / 4
  logic [4:0]  height_groups;
  logic [4:0]  steps;             // main steps: max(W, H) / 4
  logic        four_by_four;
  logic [5:0]  ctu_groups;        // groups across the CTU in this component
  logic [1:0]  distance;          // reference line distance d: 0, 1 or 3
  logic        multi_line;        // d > 0
  logic        from_luma;         // chroma block predicted from luma

  assign comp = fields[1:0];
  assign x_group = fields[8:4];
  assign y_group = fields[15:11];

  // The assembly stage's bypass and availability tests take their own copy
  // of these, see the block register at the end.
  logic [1:0]  assembly_comp;
  logic [4:0]  assembly_x_group;
  logic [4:0]  assembly_y_group;
  assign log2w = fields[18:16];
  assign log2h = fields[21:19];
  assign width_groups = 5'd1 << (log2w - 3'd2);
  assign height_groups = 5'd1 << (log2h - 3'd2);
  assign steps = (log2w > log2h) ? width_groups : height_groups;
  assign four_by_four = (log2w == 3'd2) && (log2h == 3'd2);
  assign ctu_groups = (comp == 2'd0) ? 6'd32 : 6'd16;
  assign multi_line = (comp == 2'd0) && !fields[31] && (fields[38:37] != 2'd0);
  assign from_luma = (comp != 2'd0) && (fields[30:29] != 2'd0);
  assign distance = !multi_line ? 2'd0 : ((fields[38:37] == 2'd1) ? 2'd1 : 2'd3);

  // HAZARDS
  // A block reads the stores once every older block has written them, except
  // that a line-0 4x4 block takes the last two 4x4 blocks from the bypass,
  // and that a line-0 block reads ahead of the block before (see below).
  logic [3:0] unwritten;
  logic [3:0] unclipped;
  logic       early;
  logic       reads_allowed;
  logic       ahead_allowed;      // a line-0 block may read before the block before is clipped
  logic       clipped_allowed;    // a block on lines 1 or 2 or a CCLM block may read once it is clipped
  logic       first_allowed;      // and may read its first main step
  logic       replay;             // a main step read too early is read again
  logic       replayed;
  logic       line_slots_empty;   // no line 0 word waits for its bank
  logic       main_go;
  logic       assemble_allowed;
  logic       refs_busy;

  assign unwritten = sequence_number - write_count;
  assign unclipped = sequence_number - clip_count;
  assign early = four_by_four && !multi_line;
  assign left_previous = previous_four && (previous_comp == comp) && (previous_y_group == y_group)
                      && (previous_x_end == {1'b0, x_group});
  assign above_previous = previous_four && (previous_comp == comp) && (previous_x_group == x_group)
                       && (previous_y_end == {1'b0, y_group});
  assign above_right_previous = previous_four && (previous_comp == comp)
                             && ({1'b0, previous_x_group} == {1'b0, x_group} + 6'd1)
                             && (previous_y_end == {1'b0, y_group});
  assign left_earlier = earlier_four && (earlier_comp == comp) && (earlier_y_group == y_group)
                     && (earlier_x_end == {1'b0, x_group});
  assign above_earlier = earlier_four && (earlier_comp == comp) && (earlier_x_group == x_group)
                      && (earlier_y_end == {1'b0, y_group});
  assign above_right_earlier = earlier_four && (earlier_comp == comp)
                            && ({1'b0, earlier_x_group} == {1'b0, x_group} + 6'd1)
                            && (earlier_y_end == {1'b0, y_group});
  // The bypass holds the block two back too when the block before is 4x4,
  // and reconstruction's last two 4x4 luma blocks stand in for the stored
  // entries and depth words of a line 1 or 2 block.
  assign corner_bypassed = early && (left_previous || above_previous || (previous_four && (left_earlier || above_earlier)));
  assign corner_from_last = four_by_four && multi_line
                         && (left_previous || above_previous || left_earlier || above_earlier);
  assign above_cover[0] = four_by_four && multi_line && (above_previous || above_earlier);
  // A block right of the above neighbor at the same top row is decoded after
  // it, so where the above neighbor is one of the last two blocks and any
  // block between is 4x4, the above-right group is either one of them or
  // not reconstructed yet, and its depth words are not read.
  assign above_cover[1] = four_by_four && multi_line
                       && (above_right_previous || above_right_earlier || above_previous
                           || (above_earlier && previous_four));
  assign corner_at_ctu = (x_group == 5'd0) && (y_group == 5'd0);
  assign corner_reads = !corner_bypassed && !corner_from_last && !corner_at_ctu;
  assign corner_column = (x_group == 5'd0);
  assign far_needed = distance[1];
  // Below a 4x4 left neighbor that came one or two blocks before, nothing is
  // reconstructed yet but the block before. Skip the left depth words only
  // where that block is 4x4 too, because a larger block before may be the
  // lower left group and reconstruction keeps no copy of it.
  assign left_reads = multi_line && !(four_by_four && (left_previous || (left_earlier && previous_four)));
  // Other blocks may read once the 4x4 block before is clipped, because its
  // line 0 is in the bypass and its luma-store words are forwarded. A 4x4
  // block on lines 1 or 2 reads even before that, and takes what the block
  // before writes from reconstruction when it assembles. It may read as soon
  // as the block two back is clipped, because every word that block still
  // has to write then waits in reconstruction and is forwarded, unless a
  // larger block's depth word waits behind its slot.
  assign reads_allowed = (unwritten == 4'd0) || clipped_allowed || ((unwritten == 4'd1) && previous_four && early)
                      || ((unwritten == 4'd2) && previous_four && earlier_four && early)
                      || ((unwritten == 4'd1) && previous_four && (unclipped == 4'd0))
                      || ((unwritten == 4'd1) && previous_four && four_by_four && multi_line)
                      || ((unwritten == 4'd2) && (unclipped <= 4'd1) && previous_four && (earlier_four || depth_settled)
                          && four_by_four && multi_line);
  assign assemble_allowed = (unclipped == 4'd0) && (!refs_busy || refs_free);

  // A line-0 block other than a CCLM block reads ahead of the block before.
  // Its corner reads go while that block is in the array. A 4x4 block reads
  // its main step on that block's last beat, or at once after a 4x4 block,
  // which is wholly in the bypass. A larger block reads its first step on
  // the beat before the last, where no line 0 word waits for its bank, and
  // its second on the last beat, and a step read too early is read again.
  // Every word of the last two blocks is then in a bank, a line 0 slot, the
  // bypass, or the entry stage or spill, and the reads forward it. Chroma
  // entries are not forwarded, so a chroma block also waits for the block
  // two back and for a held Cb entry.
  assign ahead_allowed = !multi_line && !from_luma && (unclipped <= 4'd1)
                      && ((comp == 2'd0) ? (unwritten <= 4'd2) : ((unwritten <= 4'd1) && !chroma_held));
  assign line_slots_empty = (column_write_valid == 2'b00) && (column_tail_valid == 2'b00) && !row_write_valid;
  assign first_allowed = ahead_allowed && ((unclipped == 4'd0) || last_offered || previous_four
                                          || (!four_by_four && penult_offered && !replayed && line_slots_empty));

  // A block on lines 1 or 2 reads once the block before is clipped, because
  // every luma-store word of the last two blocks then waits in a depth slot,
  // the row line's depth slot, the entry stage or the spill, and is
  // forwarded, unless a depth word waits behind its slot. A CCLM block
  // reads once the block before is clipped and its downsampled luma has
  // been written.
  assign clipped_allowed = (unclipped == 4'd0)
                        && (multi_line ? ((unwritten <= 4'd2) && depth_settled)
                                       : (from_luma && tiles_settled && (unwritten <= 4'd1) && !chroma_held));

  // READ SEQUENCE
  // A luma block reads the near and far word of one corner entry in one
  // cycle: by row, or by column in the CTU's first column. Where the entry by
  // row does not hold the corner, the entry by column follows, before the
  // main steps of a larger block and after them for a 4x4 block, which then
  // waits for it to assemble. A chroma block reads both of its entry words
  // at once. A block on lines 1 or 2 takes a second cycle per main step for
  // the left side's depth words. A larger block on lines 1 or 2 or from
  // luma starts only when it can stream.
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_CORNER,
    READ_ENTRY,
    READ_MAIN,
    READ_CROSS,
    READ_DONE
  } read_state_t;

  read_state_t read_state;
  logic [4:0]  main_step;
  logic        main_second;       // second cycle of a line 1 or 2 main step
  logic        read_go;
  logic        stream_request;    // the block in the array asks for its co-located luma
  logic        reading;

  // The block in the array waits for its co-located luma, so a new block
  // starts reading only when that stream does not want the store. A block on
  // lines 1 or 2 also lets the downsampled-luma writes of the block before
  // go first, because the beats in the array wait for them. A larger
  // block's ahead reads have time to spare, since its first main step waits
  // for the last beat anyway, so they leave the luma store to reconstruction
  // while that had an operation waiting in the last cycle, and after a
  // larger block until that block's save reads are done, because its first
  // beat waits for them.
  logic store_wanted;
  logic ahead_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_wanted <= 1'b0;
    end else begin
      store_wanted <= store_op_valid;
    end
  end

  assign ahead_go = ahead_allowed && (four_by_four || (!store_wanted && (previous_four || saves_done)));
  assign read_go = ((reads_allowed && (four_by_four || assemble_allowed)) || ahead_go)
                && !stream_request && !(multi_line && !tiles_settled && (unclipped != 4'd0));
  assign main_go = ((main_step == 5'd0) && !main_second)
                 ? ((reads_allowed && (four_by_four || assemble_allowed)) || first_allowed)
                 : (four_by_four || assemble_allowed
                    || ((main_step == 5'd1) && !main_second && ahead_allowed && last_offered && !replayed));
  assign reading = (read_state == READ_CORNER) ? read_go
                 : (read_state == READ_MAIN) ? main_go
                 : (read_state != READ_IDLE) && (read_state != READ_DONE) && (read_state != READ_CROSS);

  // main groups of this step
  logic [5:0] above_group [2];
  logic [5:0] left_group [2];
  logic [1:0] above_used;
  logic [1:0] left_used;
  logic [1:0] above_next;       // from the record of column c + 1
  logic [1:0] above_line;       // from the column line
  logic [1:0] left_line;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      above_group[k] = {1'b0, x_group} + {main_step, 1'b0} + 6'(k);
      left_group[k] = {1'b0, y_group} + {main_step, 1'b0} + 6'(k);
      above_used[k] = ({main_step, 1'b0} + 6'(k)) < {width_groups, 1'b0};
      left_used[k] = ({main_step, 1'b0} + 6'(k)) < {height_groups, 1'b0};
      above_next[k] = above_used[k] && (above_group[k] >= ctu_groups) && (y_group == 5'd0);
      above_line[k] = above_used[k] && (above_group[k] < ctu_groups);
      left_line[k] = left_used[k] && (left_group[k] < ctu_groups);
    end
  end

  // STORE ADDRESS MAP
  // Neighbor banks: line 0 of the column line (banks 0 and 2) and of the row
  // line (banks 1 and 3). Luma groups at 0..15, Cb at 16..23, Cr at 24..31,
  // even groups in banks 0 and 1.
  function automatic logic [4:0] line_address(input logic [1:0] c, input logic [5:0] g);
    if (c == 2'd0) begin
      return {1'b0, g[4:1]};
    end else if (c == 2'd1) begin
      return {2'b10, g[3:1]};
    end
    return {2'b11, g[3:1]};
  endfunction

  // Luma store: word A of a luma group holds depth 1 and the first sample of
  // depth 2, word B depth 3. Word k of group g is at 88 + 32 line + 16 k +
  // g / 2 in half g + k mod 2, so two neighboring groups are read together.
  function automatic logic [7:0] depth_address(input logic row, input logic [4:0] g, input logic k);
    return 8'(row ? 120 : 88) + {3'b000, k, 4'b0000} + {4'b0000, g[4:1]};
  endfunction

  function automatic logic depth_half(input logic [4:0] g, input logic k);
    return g[0] ^ k;
  endfunction

  // Corner entries: luma by row at 152 + i mod 16 (far word in half 0),
  // luma by column at 168 + i (far word in half 1), chroma by row at
  // 200 + i mod 8 in half 0 and by column at 200 + i in half 1, Cb and Cr in
  // one word. An entry by row only lives within its 64x64 unit's rows, so it
  // is keyed by the row in the unit and tagged with the unit row.
  function automatic logic [7:0] entry_address(input logic column, input logic [1:0] c, input logic [4:0] index);
    if (c == 2'd0) begin
      return column ? 8'd168 + {3'b000, index} : 8'd152 + {4'b0000, index[3:0]};
    end
    return column ? 8'd200 + {4'b0000, index[3:0]} : 8'd200 + {5'b00000, index[2:0]};
  endfunction

  // Record c + 1: group n of luma 0..15, Cb 16..23, Cr 24..31 at 216 + n / 2 in half n mod 2.
  function automatic logic [7:0] next_address(input logic [1:0] c, input logic [5:0] g);
    if (c == 2'd0) begin
      return 8'd216 + {5'b00000, g[3:1]};
    end else if (c == 2'd1) begin
      return 8'd224 + {6'b000000, g[2:1]};
    end
    return 8'd228 + {6'b000000, g[2:1]};
  endfunction

  // Downsampled luma: six samples per word. Patch (p, q) holds chroma rows
  // 2p and 2p + 1 and columns 3q to 3q + 2 of the 64x64 unit, sample 3 r + c
  // in bits 10 (3 r + c) + 9 .. 10 (3 r + c). Patch i = 11 p + q is at
  // address i / 2 in half i mod 2, so neighboring patches of a row or a
  // column lie in different halves.
  function automatic logic [3:0] third(input logic [5:0] x);
    logic [12:0] product;
    product = {7'd0, x} * 13'd43;
    return product[10:7];
  endfunction

  function automatic logic [7:0] patch_index(input logic [3:0] p, input logic [3:0] q);
    return {1'b0, p, 3'b000} + {3'b000, p, 1'b0} + {4'b0000, p} + {4'b0000, q};
  endfunction

  // INITIALIZATION AND CORNER CLEAR
  // After reset every line word gets a marker that matches no block. The
  // corner entries (152..215) are invalidated at reset and at every CTU end.
  logic       init_running;
  logic [4:0] init_address;
  logic       clear_running;
  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_running <= 1'b1;
      init_address <= '0;
      clear_running <= 1'b1;
      clear_count <= '0;
    end else begin
      if (init_running) begin
        init_address <= init_address + 1'b1;
        if (init_address == 5'd31) begin
          init_running <= 1'b0;
        end
      end

      if (corner_clear) begin
        clear_running <= 1'b1;
        clear_count <= '0;
      end else if (clear_running) begin
        clear_count <= clear_count + 1'b1;
        if (clear_count == 7'd63) begin
          clear_running <= 1'b0;
        end
      end
    end
  end

  assign store_idle = !init_running && !clear_running;

  // NEIGHBOR BANKS
  logic [45:0] bank_rdata [4];
  logic [1:0]  line_read_comp;
  logic [5:0]  line_read_group;
  logic [1:0]  line_write_comp;
  logic [5:0]  line_write_group;
  logic        main_banks;

  assign main_banks = (read_state == READ_MAIN) && !main_second && main_go;

  always_comb begin
    if (line_read_index[5] == 1'b0) begin
      line_read_comp = 2'd0;
      line_read_group = {1'b0, line_read_index[4:0]};
    end else begin
      line_read_comp = line_read_index[4] ? 2'd2 : 2'd1;
      line_read_group = {2'b00, line_read_index[3:0]};
    end

    if (line_write_index[5] == 1'b0) begin
      line_write_comp = 2'd0;
      line_write_group = {1'b0, line_write_index[4:0]};
    end else begin
      line_write_comp = line_write_index[4] ? 2'd2 : 2'd1;
      line_write_group = {2'b00, line_write_index[3:0]};
    end
  end

  logic [3:0] bank_write_granted;
  logic [3:0] left_here;
  logic [3:0] bank_written;        // a line word is written, initialization aside
  logic [4:0] bank_address [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_neighbor
    localparam logic ROW = bank[0];
    localparam logic ODD = bank[1];

    logic        block_read;
    logic [4:0]  block_address;
    logic        transfer_read;
    logic        transfer_write;
    logic        update;
    logic [4:0]  update_address;
    logic [45:0] update_word;
    logic        ce;
    logic        we;
    logic [4:0]  address;
    logic [45:0] wdata;

    always_comb begin
      block_read = 1'b0;
      block_address = '0;
      if (main_banks) begin
        for (int k = 0; k < 2; k++) begin
          if (ROW && left_line[k] && (left_group[k][0] == ODD)) begin
            block_read = 1'b1;
            block_address = line_address(comp, left_group[k]);
          end
          if (!ROW && above_line[k] && (above_group[k][0] == ODD)) begin
            block_read = 1'b1;
            block_address = line_address(comp, above_group[k]);
          end
        end
      end

      transfer_read = !ROW && line_read && (line_read_group[0] == ODD);
      left_here[bank] = ROW && left_read && (left_read_group[0] == ODD) && !init_running && !block_read;
      transfer_write = !ROW && line_write && (line_write_group[0] == ODD);

      if (ROW) begin
        update = row_write_valid && (row_write_group[0] == ODD);
        update_address = line_address(row_write_comp, {1'b0, row_write_group});
        update_word = row_write_word;
      end else begin
        update = column_write_valid[ODD];
        update_address = line_address(column_write_comp, {1'b0, column_write_group[ODD]});
        update_word = column_write_word[ODD];
      end

      ce = 1'b1;
      we = 1'b0;
      address = block_address;
      wdata = update_word;
      bank_write_granted[bank] = 1'b0;
      if (init_running) begin
        we = 1'b1;
        address = init_address;
        wdata = {6'h3f, 40'd0};
      end else if (block_read) begin
        address = block_address;
      end else if (transfer_read) begin
        address = line_address(line_read_comp, line_read_group);
      end else if (transfer_write) begin
        we = 1'b1;
        address = line_address(line_write_comp, line_write_group);
        wdata = {6'd0, line_write_data};
      end else if (left_here[bank]) begin
        address = {1'b0, left_read_group[4:1]};
      end else if (update) begin
        we = 1'b1;
        address = update_address;
        bank_write_granted[bank] = 1'b1;
      end else begin
        ce = 1'b0;
      end
    end

    assign bank_written[bank] = we && !init_running;
    assign bank_address[bank] = address;

    if (bank == 0) begin : g_0
      sram_32x46 neighbor_bank_0 (
        .clk (clk), .ce (ce), .we (we), .addr (address), .wdata (wdata), .rdata (bank_rdata[bank])
      );
    end else if (bank == 1) begin : g_1
      sram_32x46 neighbor_bank_1 (
        .clk (clk), .ce (ce), .we (we), .addr (address), .wdata (wdata), .rdata (bank_rdata[bank])
      );
    end else if (bank == 2) begin : g_2
      sram_32x46 neighbor_bank_2 (
        .clk (clk), .ce (ce), .we (we), .addr (address), .wdata (wdata), .rdata (bank_rdata[bank])
      );
    end else begin : g_3
      sram_32x46 neighbor_bank_3 (
        .clk (clk), .ce (ce), .we (we), .addr (address), .wdata (wdata), .rdata (bank_rdata[bank])
      );
    end
  end

  // COLUMN LINE WORDS OF THIS CTU
  // A CTU in row 0 loads no above record, so the column line still holds the
  // last CTU's bottom words. Where that CTU was cut by the picture's bottom
  // edge, their markers equal the y group of blocks in the next CTU, so a
  // word counts only once the running CTU has written it. The flags clear
  // with the corner entries at every CTU end.
  logic [1:0][31:0] column_written;  // by bank, even groups then odd, and address

  always_ff @(posedge clk) begin
    if (!rst_n || corner_clear) begin
      column_written <= '0;
    end else begin
      for (int odd = 0; odd < 2; odd++) begin
        if (bank_written[2 * odd]) begin
          column_written[odd][bank_address[2 * odd]] <= 1'b1;
        end
      end
    end
  end

  assign column_write_done[0] = bank_write_granted[0];
  assign column_write_done[1] = bank_write_granted[2];
  assign row_write_done = bank_write_granted[1] || bank_write_granted[3];

  logic line_read_odd;

  always_ff @(posedge clk) begin
    line_read_odd <= line_read_group[0];
  end

  assign line_read_data = line_read_odd ? bank_rdata[2][39:0] : bank_rdata[0][39:0];

  logic left_read_odd;

  always_ff @(posedge clk) begin
    left_read_odd <= left_read_group[0];
  end

  assign left_read_granted = left_here[1] || left_here[3];
  assign left_read_data = left_read_odd ? bank_rdata[3][39:0] : bank_rdata[1][39:0];

  // LUMA STORE HALVES
  logic [1:0]  gather_part;         // next pair of patches to read, 2 once both are out
  logic        gather_issue;
  logic [1:0]  gather_half [4];     // patch k of the gather: read enable by half
  logic [6:0]  gather_address [4];
  logic [1:0]  stream_halves;       // halves of the co-located read
  logic [6:0]  stream_address [2];
  logic        stream_read;
  logic [1:0]  transfer_halves;     // halves that the above-line transfers write
  logic [1:0]  downsampled_halves;
  logic        cross_line_read;     // downsampled line words for the cross-component gather
  logic [4:0]  cross_line_word;     // first of the two words
  logic [7:0]  cross_line_base;     // 232 for the column line, 244 for the row line
  logic [4:0]  line_word [2];       // the word of the pair that lies in each half

  assign line_word[0] = cross_line_word[0] ? cross_line_word + 5'd1 : cross_line_word;
  assign line_word[1] = cross_line_word[0] ? cross_line_word : cross_line_word + 5'd1;
  logic [63:0] store_rdata [2];
  logic [1:0]  store_fetch;         // the fetch reads this half in this cycle
  logic [7:0]  fetch_address [2];
  logic [1:0]  next_write_comp;
  logic [5:0]  next_write_group;
  logic        op_granted;

  always_comb begin
    if (next_write_index[4] == 1'b0) begin
      next_write_comp = 2'd0;
      next_write_group = {2'b00, next_write_index[3:0]};
    end else begin
      next_write_comp = next_write_index[3] ? 2'd2 : 2'd1;
      next_write_group = {3'b000, next_write_index[2:0]};
    end
  end

  always_comb begin
    store_fetch = 2'b00;
    fetch_address[0] = '0;
    fetch_address[1] = '0;
    if (reading) begin
      case (read_state)
        READ_CORNER: begin
          // The corner comes from the bypass's short entry of the block
          // before, from the whole entry of the last 4x4 luma block, or from
          // the CTU's corner registers, so the stored entries are not read.
          if (!corner_reads) begin
            store_fetch = 2'b00;
          end else if ((comp == 2'd0) && corner_column) begin
            // entry by column: near word in half 0, far word in half 1
            store_fetch = {far_needed, 1'b1};
            fetch_address[0] = entry_address(1'b1, comp, x_group);
            fetch_address[1] = entry_address(1'b1, comp, x_group);
          end else if (comp == 2'd0) begin
            // entry by row: far word in half 0, near word in half 1
            store_fetch = {1'b1, far_needed};
            fetch_address[0] = entry_address(1'b0, comp, y_group);
            fetch_address[1] = entry_address(1'b0, comp, y_group);
          end else begin
            store_fetch = 2'b11;
            fetch_address[0] = entry_address(1'b0, comp, y_group);
            fetch_address[1] = entry_address(1'b1, comp, x_group);
          end
        end

        READ_ENTRY: begin
          store_fetch = {far_needed, 1'b1};
          fetch_address[0] = entry_address(1'b1, comp, x_group);
          fetch_address[1] = entry_address(1'b1, comp, x_group);
        end

        READ_CROSS: begin
        end

        default: begin
          for (int k = 0; k < 2; k++) begin
            if (!main_second && above_next[k] && (above_group[k] != ctu_groups)) begin
              store_fetch[above_group[k][0]] = 1'b1;
              fetch_address[above_group[k][0]] = next_address(comp, above_group[k] - ctu_groups);
            end
            if (!main_second && multi_line && above_line[k] && !above_cover[k]) begin
              store_fetch[depth_half(above_group[k][4:0], distance[1])] = 1'b1;
              fetch_address[depth_half(above_group[k][4:0], distance[1])] =
                depth_address(1'b0, above_group[k][4:0], distance[1]);
            end
            if (main_second && left_line[k]) begin
              store_fetch[depth_half(left_group[k][4:0], distance[1])] = 1'b1;
              fetch_address[depth_half(left_group[k][4:0], distance[1])] =
                depth_address(1'b1, left_group[k][4:0], distance[1]);
            end
          end
        end
      endcase
    end
    if (gather_issue) begin
      for (int k = 0; k < 2; k++) begin
        for (int half = 0; half < 2; half++) begin
          if (gather_half[2 * gather_part[0] + k][half]) begin
            store_fetch[half] = 1'b1;
            fetch_address[half] = {1'b0, gather_address[2 * gather_part[0] + k]};
          end
        end
      end
    end
    if (cross_line_read) begin
      // words w and w + 1 lie in different halves, word i at base + i / 2
      store_fetch = 2'b11;
      for (int half = 0; half < 2; half++) begin
        fetch_address[half] = cross_line_base + {4'd0, line_word[half][4:1]};
      end
    end
  end

  // A reconstruction operation waits for a cycle in which the fetch and the
  // co-located read leave both of its halves alone.
  assign transfer_halves = {next_write && next_write_group[0], next_write && !next_write_group[0]};
  assign downsampled_halves = {downsampled_write && downsampled_index[0], downsampled_write && !downsampled_index[0]};
  assign op_granted = store_op_valid && !clear_running && !next_write && !downsampled_write
                   && !((store_fetch[1] || (stream_read && stream_halves[1])) && store_op[147])
                   && !((store_fetch[0] || (stream_read && stream_halves[0])) && store_op[73]);
  assign store_op_done = op_granted;

  for (genvar half = 0; half < 2; half++) begin : g_store
    logic        op_enable;
    logic        op_write;
    logic [7:0]  op_address;
    logic [63:0] op_data;
    logic        transfer_write;
    logic        ce;
    logic        we;
    logic [7:0]  address;
    logic [63:0] wdata;

    assign op_enable = store_op[74 * half + 73];
    assign op_write = store_op[74 * half + 72];
    assign op_address = store_op[74 * half + 64 +: 8];
    assign op_data = store_op[74 * half +: 64];

    always_comb begin
      transfer_write = next_write && (next_write_group[0] == 1'(half));

      ce = 1'b1;
      we = 1'b0;
      address = fetch_address[half];
      wdata = op_data;
      if (clear_running) begin
        we = 1'b1;
        address = 8'd152 + {1'b0, clear_count};
        wdata = '0;
      end else if (store_fetch[half]) begin
        address = fetch_address[half];
      end else if (transfer_write) begin
        we = 1'b1;
        address = next_address(next_write_comp, next_write_group);
        wdata = {24'd0, next_write_data};
      end else if (downsampled_write && (downsampled_index[0] == 1'(half))) begin
        we = 1'b1;
        address = 8'd232 + {4'd0, downsampled_index[4:1]};
        wdata = {24'd0, downsampled_data};
      end else if (stream_read && stream_halves[half]) begin
        address = {1'b0, stream_address[half]};
      end else if (op_granted && op_enable) begin
        we = op_write;
        address = op_address;
      end else begin
        ce = 1'b0;
      end
    end

    if (half == 0) begin : g_0
      sram_256x64 luma_store_0 (
        .clk (clk), .ce (ce), .we (we), .addr (address), .wdata (wdata), .rdata (store_rdata[half])
      );
    end else begin : g_1
      sram_256x64 luma_store_1 (
        .clk (clk), .ce (ce), .we (we), .addr (address), .wdata (wdata), .rdata (store_rdata[half])
      );
    end
  end

  assign store_read_data = {store_rdata[1], store_rdata[0]};

  // PENDING WORD FORWARDING
  // A read of a word that reconstruction still holds takes the held word.
  // The match is made in the read cycle, since the write may land in it.
  // Within a half, only a spilled entry (words 4 to 7) and the same entry
  // in the entry stage (words 8 to 11) can match together, and the stage's
  // is the newer. The pick is then one-hot, so the word is taken by AND-OR
  // and not through a chain of twelve.
  logic [1:0]  forward;
  logic [63:0] forward_word [2];
  logic [63:0] fetch_rdata [2];
  logic [11:0] fetch_match [2];
  logic [11:0] forward_pick [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int w = 0; w < 12; w++) begin
        fetch_match[half][w] = store_fetch[half] && pending_valid[w] && (pending_half[w] == 1'(half))
                            && (pending_address[w] == fetch_address[half]);
      end
      forward_pick[half] = fetch_match[half];
      for (int w = 4; w < 8; w++) begin
        forward_pick[half][w] = fetch_match[half][w] && !fetch_match[half][w + 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      forward[half] <= (fetch_match[half] != '0);
      if (fetch_match[half] != '0) begin
        logic [63:0] picked;
        picked = '0;
        for (int w = 0; w < 12; w++) begin
          picked = picked | (pending_data[w] & {64{forward_pick[half][w]}});
        end
        forward_word[half] <= picked;
      end
    end
  end

`ifndef SYNTHESIS
  // Assertions are judged once the reset has been seen. A simulation from
  // a random start (the top's gate-level runs, which take this RTL as the
  // engine's model) has rst_n high and every register random at its first
  // edges, before the pin reset register has taken the reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  forward_one_word : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(forward_pick[0]) && $onehot0(forward_pick[1]));
`endif

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      fetch_rdata[half] = forward[half] ? forward_word[half] : store_rdata[half];
    end
  end

  // FIRST GROUP OF RECORD C + 1
  // The CTU's top-right 4x4 block needs only the first group of record
  // c + 1, so each component's first group is kept here as it is loaded and
  // the block's main step does not wait for the luma store.
  logic [39:0] next_first [3];

  always_ff @(posedge clk) begin
    if (next_write && (next_write_group == 6'd0)) begin
      next_first[next_write_comp] <= next_write_data;
    end
  end

  // CAPTURE (S2A)
  // Store data is taken the cycle after the read, before a write can disturb it.
  read_state_t capture_state;
  logic        capture_reading;
  logic        capture_second;
  logic [4:0]  capture_step;
  logic [1:0]  capture_above_next;
  logic [1:0]  capture_above_line;
  logic [1:0]  capture_left_line;
  logic [5:0]  capture_above_group [2];
  logic [5:0]  capture_left_group [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_reading <= 1'b0;
    end else begin
      capture_reading <= reading;
    end
  end

  always_ff @(posedge clk) begin
    capture_state <= read_state;
    capture_second <= main_second;
    capture_step <= main_step;
    capture_above_next <= above_next;
    capture_above_line <= above_line;
    capture_left_line <= left_line;
    capture_above_group <= above_group;
    capture_left_group <= left_group;
  end

  logic        capture_corner;
  logic        capture_entry;
  logic        capture_main;
  logic        capture_last;      // the last cycle of a main step

  assign capture_corner = capture_reading && (capture_state == READ_CORNER);
  assign capture_entry = capture_reading && (capture_state == READ_ENTRY);
  assign capture_main = capture_reading && (capture_state == READ_MAIN);
  assign capture_last = capture_main && (capture_second || !left_reads);

  // corner entries
  logic [63:0] entry_row_near;     // near word of the luma entry by row, or the chroma entry
  logic [63:0] entry_column_near;
  logic [63:0] entry_row_far;
  logic [63:0] entry_column_far;

  // The wide capture registers of this unit load through clock gates
  // instead of enables. A luma read of the row pair loads the row words, of
  // the column pair the column words. A chroma read loads both near words.
  logic row_read;                  // this block's stored entry by row was read
  logic column_read;
  logic row_capture;
  logic column_capture;
  logic row_entry_clk;
  logic column_entry_clk;

  assign row_capture = capture_corner && corner_reads && ((comp != 2'd0) || !corner_column);
  assign column_capture = capture_entry || (capture_corner && corner_reads && ((comp != 2'd0) || corner_column));

  clock_gate u_row_entry_gate (
    .clk       (clk),
    .enable    (row_capture),
    .test_mode (test_mode),
    .gated_clk (row_entry_clk)
  );

  clock_gate u_column_entry_gate (
    .clk       (clk),
    .enable    (column_capture),
    .test_mode (test_mode),
    .gated_clk (column_entry_clk)
  );

  always_ff @(posedge row_entry_clk) begin
    entry_row_near <= (comp == 2'd0) ? fetch_rdata[1] : fetch_rdata[0];
    entry_row_far <= fetch_rdata[0];
  end

  always_ff @(posedge column_entry_clk) begin
    entry_column_near <= (comp == 2'd0) ? fetch_rdata[0] : fetch_rdata[1];
    entry_column_far <= fetch_rdata[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read <= 1'b0;
      column_read <= 1'b0;
    end else if (issue_valid && issue_ready) begin
      row_read <= 1'b0;
      column_read <= 1'b0;
    end else begin
      if (row_capture) begin
        row_read <= 1'b1;
      end
      if (column_capture) begin
        column_read <= 1'b1;
      end
    end
  end

  // Whether the entry by row just read holds the corner: valid, of this
  // unit row and ending at x0. Otherwise the entry by column is read.
  logic row_hit_now;
  logic row_hit;
  logic column_wanted;

  assign row_hit_now = fetch_rdata[1][57] && (fetch_rdata[1][58] == y_group[4])
                    && (fetch_rdata[1][56:51] == {1'b0, x_group});

  always_ff @(posedge clk) begin
    if (row_capture) begin
      row_hit <= row_hit_now;
    end
  end

  assign column_wanted = (comp == 2'd0) && (row_capture ? !row_hit_now : (row_read && !row_hit));

  // main groups: line 0 from the banks, line d or record c + 1 from the store
  logic [45:0] raw_above [2];
  logic [45:0] raw_left [2];
  logic [1:0]  raw_above_next;
  logic [1:0]  raw_above_line;
  logic [1:0]  raw_left_line;
  logic [5:0]  raw_above_group [2];
  logic [5:0]  raw_left_group [2];
  logic [39:0] raw_above_far [2];   // line d
  logic [39:0] raw_left_far [2];
  logic [4:0]  raw_step;
  logic        raw_valid;
  logic        assemble;

  // The flags are looked up from the captured groups, off the bank address
  // path. A word is never written in the cycle that reads it, because the
  // read holds its bank, so the flag seen a cycle later still fits the word.
  logic [1:0]  capture_written;

  // A main step's read holds its bank, so a line 0 word that waits in its
  // slot, or behind it, in the read cycle still waits there in the capture
  // cycle, and so does a word clipped in the read cycle. The raw register
  // takes such a word in place of the bank's. The matches compare
  // registers only, beside the bank access, and the word behind a slot is
  // the newer.
  logic [1:0]  column_slot_hit;
  logic [1:0]  column_tail_hit;
  logic [1:0]  row_slot_hit;
  logic [45:0] above_bank_word [2];
  logic [45:0] left_bank_word [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic odd;
      odd = capture_above_group[k][0];
      column_slot_hit[k] = column_write_valid[odd] && (column_write_comp == comp)
                        && (column_write_group[odd] == capture_above_group[k][4:0]);
      column_tail_hit[k] = column_tail_valid[odd] && (column_write_comp == comp)
                        && (column_tail_group[odd] == capture_above_group[k][4:0]);
      row_slot_hit[k] = row_write_valid && (row_write_comp == comp) && (row_write_group == capture_left_group[k][4:0]);
      above_bank_word[k] = column_tail_hit[k] ? column_tail_word[odd]
                         : column_slot_hit[k] ? column_write_word[odd] : bank_rdata[odd ? 2 : 0];
      left_bank_word[k] = row_slot_hit[k] ? row_write_word : bank_rdata[capture_left_group[k][0] ? 3 : 1];
      capture_written[k] = column_written[odd][line_address(comp, capture_above_group[k])]
                        || column_slot_hit[k] || column_tail_hit[k];
    end
  end

  logic raw_clk;
  logic far_clk;

  clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (capture_main && !capture_second && !replay),
    .test_mode (test_mode),
    .gated_clk (raw_clk)
  );

  clock_gate u_far_gate (
    .clk       (clk),
    .enable    (capture_main && capture_second),
    .test_mode (test_mode),
    .gated_clk (far_clk)
  );

  always_ff @(posedge raw_clk) begin
    for (int k = 0; k < 2; k++) begin
      // a word left by an earlier CTU takes the marker that matches no block
      raw_above[k] <= capture_above_next[k] ? {6'd0, (capture_above_group[k] == ctu_groups) ? next_first[comp]
                                                                                            : fetch_rdata[capture_above_group[k][0]][39:0]}
                                            : (above_bank_word[k] | {{6{!capture_written[k]}}, 40'd0});
      raw_left[k] <= left_bank_word[k];
      raw_above_far[k] <= fetch_rdata[depth_half(capture_above_group[k][4:0], distance[1])][39:0];
    end
    raw_above_next <= capture_above_next;
    raw_above_line <= capture_above_line;
    raw_left_line <= capture_left_line;
    raw_above_group <= capture_above_group;
    raw_left_group <= capture_left_group;
    raw_step <= capture_step;
  end

  always_ff @(posedge far_clk) begin
    for (int k = 0; k < 2; k++) begin
      raw_left_far[k] <= fetch_rdata[depth_half(capture_left_group[k][4:0], distance[1])][39:0];
    end
  end

  // A first main step read on the beat before the last has missed that
  // beat's words unless the last beat is offered or clipped by the capture.
  // A second main step read on the last beat finds the raw registers still
  // full unless that beat was clipped in the read cycle.
  assign replay = capture_main && !capture_second && !four_by_four
               && (((capture_step == 5'd0) && !previous_four && (unclipped != 4'd0) && !last_offered)
                   || ((capture_step == 5'd1) && raw_valid && !assemble));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replayed <= 1'b0;
    end else if (issue_valid && issue_ready) begin
      replayed <= 1'b0;
    end else if (replay) begin
      replayed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
    end else if (capture_last && !replay) begin
      raw_valid <= 1'b1;
    end else if (assemble) begin
      raw_valid <= 1'b0;
    end
  end

  // ASSEMBLY (S2B): BYPASS AND AVAILABILITY
  logic        first_step;
  logic        last_step;
  logic [1:0]  bypass_here;
  logic [45:0] above_word [2];
  logic [45:0] left_word [2];
  logic [1:0]  above_available;
  logic [1:0]  left_available;
  logic [7:0]  left_limit;          // rows of the left CTU in this component

  // A 4x4 block reads its entry by column after its main step, so it does
  // not assemble until that word is in.
  assign assemble = raw_valid && assemble_allowed && (read_state != READ_ENTRY) && !capture_entry;
  assign first_step = (raw_step == 5'd0);
  assign last_step = (raw_step == steps - 5'd1);
  assign bypass_here[0] = bypass_valid[0] && (bypass_comp[0] == assembly_comp);
  assign bypass_here[1] = bypass_valid[1] && (bypass_comp[1] == assembly_comp);
  assign left_limit = (assembly_comp == 2'd0) ? left_height : {1'b0, left_height[7:1]};

  // The newer bypass entry wins. Each candidate's marker is compared before
  // the choice, so availability waits on the bypass match and not on the
  // chosen word.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [1:0] above_hit;
      logic [1:0] left_hit;
      logic       above_marked;
      logic       left_marked;
      for (int b = 0; b < 2; b++) begin
        above_hit[b] = bypass_here[b] && raw_above_line[k] && (raw_above_group[k][4:0] == bypass_column_group[b]);
        left_hit[b] = bypass_here[b] && raw_left_line[k] && (raw_left_group[k][4:0] == bypass_row_group[b]);
      end

      above_word[k] = above_hit[0] ? bypass_column_word[0] : above_hit[1] ? bypass_column_word[1] : raw_above[k];
      left_word[k] = left_hit[0] ? bypass_row_word[0] : left_hit[1] ? bypass_row_word[1] : raw_left[k];
      above_marked = above_hit[0] ? (bypass_column_word[0][45:40] == {1'b0, assembly_y_group})
                   : above_hit[1] ? (bypass_column_word[1][45:40] == {1'b0, assembly_y_group})
                   : (raw_above[k][45:40] == {1'b0, assembly_y_group});
      left_marked = left_hit[0] ? (bypass_row_word[0][45:40] == {1'b0, assembly_x_group})
                  : left_hit[1] ? (bypass_row_word[1][45:40] == {1'b0, assembly_x_group})
                  : (raw_left[k][45:40] == {1'b0, assembly_x_group});

      if (raw_above_next[k]) begin
        above_available[k] = !ctu_top_row && next_column;
      end else if (raw_above_line[k]) begin
        above_available[k] = above_marked;
      end else begin
        above_available[k] = 1'b0;
      end

      if (!raw_left_line[k]) begin
        left_available[k] = 1'b0;
      end else if (assembly_x_group == 5'd0) begin
        left_available[k] = !ctu_first_column && ({raw_left_group[k], 2'b00} < left_limit);
      end else begin
        left_available[k] = left_marked;
      end
    end
  end

  // samples of the reference line itself
  logic [39:0] above_samples [2];
  logic [39:0] left_samples [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      above_samples[k] = multi_line ? raw_above_far[k] : above_word[k][39:0];
      left_samples[k] = multi_line ? raw_left_far[k] : left_word[k][39:0];
      // row or column 3 - d of the last block or of the one before it
      for (int j = 0; j < 4; j++) begin
        if (multi_line && older_above[k]) begin
          above_samples[k][10 * j +: 10] = older_samples[10 * (4 * (distance[1] ? 0 : 2) + j) +: 10];
        end
        if (multi_line && older_left[k]) begin
          left_samples[k][10 * j +: 10] = older_samples[10 * (4 * j + (distance[1] ? 0 : 2)) +: 10];
        end
        if (multi_line && last_above[k]) begin
          above_samples[k][10 * j +: 10] = last_samples[10 * (4 * (distance[1] ? 0 : 2) + j) +: 10];
        end
        if (multi_line && last_left[k]) begin
          left_samples[k][10 * j +: 10] = last_samples[10 * (4 * j + (distance[1] ? 0 : 2)) +: 10];
        end
      end
    end
  end

  // LAST 4X4 LUMA BLOCK
  // Where the last 4x4 luma block is the left neighbor starting at y0, its
  // entry by row holds the corner, and where it is the above neighbor
  // starting at x0, its entry by column. Where it ends right above or left of
  // a main group, it holds that group's line.
  logic       last_row_entry;
  logic       last_column_entry;
  logic [1:0] last_above;
  logic [1:0] last_left;
  logic [5:0] last_right;           // x group right of the last block
  logic [5:0] last_below;

  assign last_right = {1'b0, last_column} + 6'd1;
  assign last_below = {1'b0, last_row} + 6'd1;
  assign last_row_entry = (comp == 2'd0) && last_valid && (last_row == y_group) && (last_right == {1'b0, x_group});
  assign last_column_entry = (comp == 2'd0) && last_valid && (last_column == x_group) && (last_below == {1'b0, y_group});

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      last_above[k] = (comp == 2'd0) && last_valid && raw_above_line[k] && (raw_above_group[k] == {1'b0, last_column})
                   && (last_below == {1'b0, y_group});
      last_left[k] = (comp == 2'd0) && last_valid && raw_left_line[k] && (raw_left_group[k] == {1'b0, last_row})
                  && (last_right == {1'b0, x_group});
    end
  end

  // THE 4X4 LUMA BLOCK BEFORE THE LAST
  // Reconstruction's last block is copied here when the next block
  // assembles, so at a 4x4 block's assembly this holds the 4x4 luma block
  // two back, where there is one. It serves a line 1 or 2 4x4 block like the
  // last block.
  logic         older_valid;
  logic [4:0]   older_column;
  logic [4:0]   older_row;
  logic [159:0] older_samples;
  logic [63:0]  older_row_far;
  logic [63:0]  older_row_near;
  logic [63:0]  older_column_far;
  logic [63:0]  older_column_near;
  logic         older_clk;
  logic         older_row_entry;
  logic         older_column_entry;
  logic [1:0]   older_above;
  logic [1:0]   older_left;
  logic [5:0]   older_right;
  logic [5:0]   older_below;

  clock_gate u_older_gate (
    .clk       (clk),
    .enable    (blk_early && last_valid),
    .test_mode (test_mode),
    .gated_clk (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_column <= last_column;
    older_row <= last_row;
    older_samples <= last_samples;
    older_row_far <= last_row_far;
    older_row_near <= last_row_near;
    older_column_far <= last_column_far;
    older_column_near <= last_column_near;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_valid <= 1'b0;
    end else if (blk_early) begin
      older_valid <= last_valid;
    end
  end

  assign older_right = {1'b0, older_column} + 6'd1;
  assign older_below = {1'b0, older_row} + 6'd1;
  assign older_row_entry = (comp == 2'd0) && four_by_four && older_valid && (older_row == y_group)
                        && (older_right == {1'b0, x_group});
  assign older_column_entry = (comp == 2'd0) && four_by_four && older_valid && (older_column == x_group)
                           && (older_below == {1'b0, y_group});

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      older_above[k] = (comp == 2'd0) && four_by_four && older_valid && raw_above_line[k]
                    && (raw_above_group[k] == {1'b0, older_column}) && (older_below == {1'b0, y_group});
      older_left[k] = (comp == 2'd0) && four_by_four && older_valid && raw_left_line[k]
                   && (raw_left_group[k] == {1'b0, older_row}) && (older_right == {1'b0, x_group});
    end
  end

  // CORNER UNIT
  // u[r][c] is the 4x4 unit above and left of the block, row r from y0 - 4
  // and column c from x0 - 4. The left neighbor overwrites the unit's column
  // line group before the block issues, and the above neighbor its row line
  // group, so the unit always comes from the entry that one of them left:
  // the left neighbor's entry by row when it starts at y0, else the above
  // neighbor's entry by column.
  logic [63:0] row_near_word;
  logic [63:0] row_far_word;
  logic [63:0] column_near_word;
  logic [63:0] column_far_word;
  logic [17:0] row_entry;           // valid, marker, availability, u[3][3]
  logic [17:0] column_entry;
  logic        unit_available;
  logic [9:0]  unit [4][4];

  always_comb begin
    row_near_word = last_row_entry ? last_row_near : older_row_entry ? older_row_near : entry_row_near;
    row_far_word = last_row_entry ? last_row_far : older_row_entry ? older_row_far : entry_row_far;
    column_near_word = last_column_entry ? last_column_near : older_column_entry ? older_column_near : entry_column_near;
    column_far_word = last_column_entry ? last_column_far : older_column_entry ? older_column_far : entry_column_far;

    // the tag of a stored entry by row must match the block's unit row
    if (comp == 2'd0) begin
      row_entry = {row_near_word[57:50], row_near_word[49:40]};
      row_entry[17] = row_near_word[57] && (row_near_word[58] == y_group[4]);
      column_entry = {column_near_word[57:50], column_near_word[49:40]};
    end else if (comp == 2'd1) begin
      row_entry = row_near_word[17:0];
      row_entry[17] = row_near_word[17] && (row_near_word[18] == y_group[3]);
      column_entry = column_near_word[17:0];
    end else begin
      row_entry = row_near_word[36:19];
      row_entry[17] = row_near_word[36] && (row_near_word[37] == y_group[3]);
      column_entry = column_near_word[36:19];
    end
    // an entry that this block did not read is left over from an earlier one
    if (!row_read && !last_row_entry && !older_row_entry) begin
      row_entry[17] = 1'b0;
    end
    if (!column_read && !last_column_entry && !older_column_entry) begin
      column_entry[17] = 1'b0;
    end
    // The entry by row sits at the writer's y0 / 4, the entry by column at
    // its x0 / 4. The bypass holds the short entry alone, so a block on lines
    // 1 or 2 takes it only where it has the whole entry's words too.
    for (int b = 1; b >= 0; b--) begin
      if (bypass_here[b] && (bypass_entry_row_group[b] == y_group) && (!multi_line || row_read || last_row_entry || older_row_entry)) begin
        row_entry = bypass_corner_row_entry[b];
      end
      if (bypass_here[b] && (bypass_entry_column_group[b] == x_group) && (!multi_line || column_read || last_column_entry || older_column_entry)) begin
        column_entry = bypass_corner_column_entry[b];
      end
    end

    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        unit[r][c] = '0;
      end
    end
    unit_available = 1'b0;

    if ((x_group == 5'd0) && (y_group == 5'd0)) begin
      unit_available = ctu_corner_available;
      unit[3][3] = ctu_corner[10 * comp +: 10];
    end else if (row_entry[17] && (row_entry[16:11] == {1'b0, x_group})) begin
      unit_available = row_entry[10];
      unit[3][3] = row_entry[9:0];
      unit[3][0] = row_near_word[9:0];
      unit[2][2] = row_near_word[19:10];
      unit[2][3] = row_near_word[29:20];
      unit[3][2] = row_near_word[39:30];
      unit[0][0] = row_far_word[9:0];
      unit[0][1] = row_far_word[19:10];
      unit[0][2] = row_far_word[29:20];
      unit[0][3] = row_far_word[39:30];
      unit[1][0] = row_far_word[49:40];
      unit[2][0] = row_far_word[59:50];
    end else if (column_entry[17] && (column_entry[16:11] == {1'b0, y_group})) begin
      unit_available = column_entry[10];
      unit[3][3] = column_entry[9:0];
      unit[3][0] = column_near_word[9:0];
      unit[2][2] = column_near_word[19:10];
      unit[2][3] = column_near_word[29:20];
      unit[3][2] = column_near_word[39:30];
      unit[0][0] = column_far_word[9:0];
      unit[0][1] = column_far_word[19:10];
      unit[0][2] = column_far_word[29:20];
      unit[0][3] = column_far_word[39:30];
      unit[1][0] = column_far_word[49:40];
      unit[2][0] = column_far_word[59:50];
    end
  end

`ifndef SYNTHESIS
  // an above-right group whose depth words were not read is held by
  // reconstruction or not available
  above_right_unread : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (assemble && above_cover[1] && raw_above_line[1]) |-> (!above_available[1] || last_above[1] || older_above[1])
  );

  // a left group whose depth words were not read is held by reconstruction
  // or not available
  left_unread : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (assemble && multi_line && !left_reads && raw_left_line[1]) |-> (!left_available[1] || last_left[1] || older_left[1])
  );
`endif

  // SUBSTITUTION (H.266 8.4.5.2.7)
  // Availability runs contiguously from the corner outwards on both sides, so
  // each side fills from its last available sample, and the corner region
  // from the first available sample next to it.
  logic [9:0] corner_value;
  logic [9:0] corner_above [4];     // top[0..d]
  logic [9:0] corner_left [4];      // left[0..d]
  logic [9:0] above_fill;
  logic [9:0] left_fill;
  logic [9:0] above_fill_next;
  logic [9:0] left_fill_next;
  logic [9:0] above_out [8];
  logic [9:0] left_out [8];

  always_comb begin
    if (left_available[0]) begin
      corner_value = left_samples[0][9:0];
    end else if (above_available[0]) begin
      corner_value = above_samples[0][9:0];
    end else begin
      corner_value = 10'd512;
    end

    for (int i = 0; i < 4; i++) begin
      corner_above[i] = corner_value;
      corner_left[i] = corner_value;
    end
    if (unit_available) begin
      case (distance)
        2'd0: begin
          corner_above[0] = unit[3][3];
          corner_left[0] = unit[3][3];
        end
        2'd1: begin
          corner_above[0] = unit[2][2];
          corner_above[1] = unit[2][3];
          corner_left[0] = unit[2][2];
          corner_left[1] = unit[3][2];
        end
        default: begin
          for (int i = 0; i < 4; i++) begin
            corner_above[i] = unit[0][i];
            corner_left[i] = unit[i][0];
          end
        end
      endcase
    end

    above_fill_next = first_step ? corner_above[distance] : above_fill;
    left_fill_next = first_step ? corner_left[distance] : left_fill;
    for (int k = 0; k < 2; k++) begin
      for (int j = 0; j < 4; j++) begin
        above_out[4 * k + j] = above_available[k] ? above_samples[k][10 * j +: 10] : above_fill_next;
        left_out[4 * k + j] = left_available[k] ? left_samples[k][10 * j +: 10] : left_fill_next;
      end
      if (above_available[k]) begin
        above_fill_next = above_samples[k][39:30];
      end
      if (left_available[k]) begin
        left_fill_next = left_samples[k][39:30];
      end
    end
  end

  // The registers loaded by an assembly step share one clock gate.
  logic window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (assemble),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    above_fill <= above_fill_next;
    left_fill <= left_fill_next;
  end

  // LINE 0 GROUPS THAT THIS BLOCK OVERWRITES
  logic [1:0] save_above_here;
  logic [1:0] save_left_here;
  logic       save_above_clk;
  logic       save_left_clk;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      save_above_here[k] = ({raw_step, 1'b0} + 6'(k) == {1'b0, width_groups - 5'd1});
      save_left_here[k] = ({raw_step, 1'b0} + 6'(k) == {1'b0, height_groups - 5'd1});
    end
  end

  clock_gate u_save_above_gate (
    .clk       (clk),
    .enable    (assemble && (save_above_here != 2'b00)),
    .test_mode (test_mode),
    .gated_clk (save_above_clk)
  );

  clock_gate u_save_left_gate (
    .clk       (clk),
    .enable    (assemble && (save_left_here != 2'b00)),
    .test_mode (test_mode),
    .gated_clk (save_left_clk)
  );

  always_ff @(posedge save_above_clk) begin
    save_above_group <= save_above_here[1] ? {above_available[1], above_word[1][39:0]}
                                           : {above_available[0], above_word[0][39:0]};
  end

  always_ff @(posedge save_left_clk) begin
    save_left_group <= save_left_here[1] ? {left_available[1], left_word[1][39:0]}
                                         : {left_available[0], left_word[0][39:0]};
  end

  // WINDOW STAGE (S3) INPUT REGISTER
  logic       window_valid;
  logic       window_first;
  logic       window_last;
  logic [4:0] window_step;
  logic [9:0] window_above [8];
  logic [9:0] window_left [8];
  logic [9:0] region_above [4];
  logic [9:0] region_left [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= assemble;
    end
  end

  logic region_clk;

  clock_gate u_region_gate (
    .clk       (clk),
    .enable    (assemble && first_step),
    .test_mode (test_mode),
    .gated_clk (region_clk)
  );

  always_ff @(posedge window_clk) begin
    window_first <= first_step;
    window_last <= last_step;
    window_step <= raw_step;
    window_above <= above_out;
    window_left <= left_out;
  end

  always_ff @(posedge region_clk) begin
    region_above <= corner_above;
    region_left <= corner_left;
  end

  // NEIGHBOR GATHER STATE
  logic [4:0]  cross_step;
  logic        cross_side;          // 0 above, 1 left
  logic        cross_capture;       // waiting for the tiles or words of a side
  logic [4:0]  cross_steps;
  logic        above_inside;
  logic        left_inside;
  logic        side_inside;
  logic [1:0]  gather_exists;       // the side's pairs of patches that hold needed samples
  logic        gather_back;         // the data of gather_back_part comes back this cycle
  logic        gather_back_part;
  logic [9:0]  gather_values [8];
  logic [9:0]  cross_above [8];
  logic [9:0]  cross_left [8];
  logic        cross_line_pending;  // the line words come back this cycle
  logic        cross_ready;         // both sides of the step are in
  logic        cross_emit;
  logic        cross_done;
  logic        normal_done;

  // WINDOWS
  // A side leaves in windows of entries 0..11, then 8 entries at a time from
  // entry 12, each once the step after it is known. Entry e of window 0 is
  // the corner region for e <= d and main sample e - 1 - d after it.
  logic       smooth;
  logic       flush;
  logic       emit_normal;
  logic       single;
  logic       normal_finish;
  logic       finished;
  logic [4:0] emit_window;
  logic [1:0] window_distance;    // distance and last step of the block, for the window stage
  logic [4:0] window_last_step;
  logic [9:0] previous_above [8];
  logic [9:0] previous_left [8];
  logic [9:0] first_above;          // main sample 0 of each side, for the smoothed corner
  logic [9:0] first_left;

  mode_decode u_mode_decode (
    .comp            (comp),
    .log2w           (log2w),
    .log2h           (log2h),
    .mode            (fields[28:22]),
    .cclm            (fields[30:29]),
    .mip             (fields[31]),
    .ref_idx         (fields[38:37]),
    .ref_smooth      (smooth),
    .planar          (),
    .dc              (),
    .angular         (),
    .vertical        (),
    .wide_mode       (),
    .angle           (),
    .inverse_angle   (),
    .smooth_filter   (),
    .linear_filter   (),
    .pdpc            (),
    .pdpc_scale      ()
  );

  logic previous_clk;

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (window_valid),
    .test_mode (test_mode),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_above <= window_above;
    previous_left <= window_left;
  end

  always_ff @(posedge clk) begin
    if (window_valid && window_first) begin
      first_above <= window_above[0];
      first_left <= window_left[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= window_valid && window_last && !window_first;
    end
  end

  // The stage's selects drive its sample muxes and clock gates, so each is
  // registered from the assembly step, as the stage's own registers are.
  // An assertion holds them to those registers.
  logic window_opening;           // window_valid && window_first

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single <= 1'b0;
      window_opening <= 1'b0;
      emit_normal <= 1'b0;
    end else begin
      single <= assemble && first_step && last_step;
      window_opening <= assemble && first_step;
      emit_normal <= (assemble && (!first_step || last_step)) || (window_valid && window_last && !window_first);
    end
  end

`ifndef SYNTHESIS
  window_selects_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (single == (window_valid && window_first && window_last)) && (single_copy == {8{single}})
    && (window_opening == (window_valid && window_first))
    && (emit_normal == ((window_valid && (!window_first || window_last)) || flush)));
`endif

  assign normal_finish = single || flush;

  // single selects 20 bits of each of the 8 earlier samples, which take a
  // copy each
  logic [7:0] single_copy;

  for (genvar i = 0; i < 8; i++) begin : g_single_copy
    logic copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= assemble && first_step && last_step;
      end
    end

    assign single_copy[i] = copy;
  end

  // The samples are selected by the normal window alone. A gather window
  // is 8 or later, so its 8 entries all take cross_above and cross_left,
  // and cross_emit only picks those and the window's clock gate.
  logic [4:0] cross_window;

  assign cross_window = 5'd8 + cross_step;

  always_comb begin
    if (flush) begin
      emit_window = window_last_step;
    end else begin
      emit_window = window_first ? 5'd0 : window_step - 5'd1;
    end
  end

  // The tests of the window drive every sample mux of the stage, so they
  // are registered from the window that the stage's registers give in the
  // next cycle. An assertion holds them to emit_window.
  logic [4:0] above_last_window;    // window and lane of each side's last entry, see the smoothing below
  logic [4:0] left_last_window;
  logic       above_keep_window;
  logic       left_keep_window;
  logic [4:0] window_next;
  logic [4:0] above_last_next;
  logic [4:0] left_last_next;

  always_comb begin
    logic       first_next;
    logic [4:0] step_next;
    logic [4:0] last_step_next;
    first_next = assemble ? first_step : window_first;
    step_next = assemble ? raw_step : window_step;
    last_step_next = window_last_step;
    above_last_next = above_last_window;
    left_last_next = left_last_window;
    if (read_state == READ_CORNER) begin
      last_step_next = steps - 5'd1;
      above_last_next = (width_groups == 5'd1) ? 5'd0 : width_groups - 5'd1;
      left_last_next = (height_groups == 5'd1) ? 5'd0 : height_groups - 5'd1;
    end
    if (window_valid && window_last && !window_first) begin
      window_next = last_step_next;
    end else begin
      window_next = first_next ? 5'd0 : step_next - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    above_keep_window <= (window_next == above_last_next);
    left_keep_window <= (window_next == left_last_next);
  end

  // The test for window 0 selects 40 bits of each of 14 sequence entries,
  // so each entry takes its own copy, kept apart by the synthesis script.
  logic [13:0] zero_copy;

  for (genvar i = 0; i < 14; i++) begin : g_zero_copy
    logic zero;

    always_ff @(posedge clk) begin
      zero <= (window_next == 5'd0);
    end

    assign zero_copy[i] = zero;
  end

`ifndef SYNTHESIS
  window_tests_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (window_valid || flush) |-> (zero_copy == {14{emit_window == 5'd0}})
                              && (above_keep_window == (emit_window == above_last_window))
                              && (left_keep_window == (emit_window == left_last_window)));
`endif

  // samples in entry order: entries -1 .. 12 of the window
  logic [9:0] earlier_above [8];    // the step before the newest
  logic [9:0] earlier_left [8];
  logic [9:0] sequence_above [14];
  logic [9:0] sequence_left [14];
  logic [9:0] sequence_first_above [14];   // window 0
  logic [9:0] sequence_first_left [14];
  logic [9:0] sequence_later_above [14];   // the windows after it
  logic [9:0] sequence_later_left [14];
  logic [9:0] other_first_above;
  logic [9:0] other_first_left;

  assign other_first_above = window_opening ? window_above[0] : first_above;
  assign other_first_left = window_opening ? window_left[0] : first_left;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      earlier_above[i] = single_copy[i] ? window_above[i] : previous_above[i];
      earlier_left[i] = single_copy[i] ? window_left[i] : previous_left[i];
    end

    for (int i = 0; i < 14; i++) begin
      sequence_first_above[i] = '0;
      sequence_first_left[i] = '0;
      sequence_later_above[i] = '0;
      sequence_later_left[i] = '0;
    end

    // smoothing of the corner uses main sample 0 of the other side
    sequence_first_above[0] = other_first_left;
    sequence_first_left[0] = other_first_above;
    for (int e = 0; e < 13; e++) begin
      case (window_distance)
        2'd0: begin
          if (e == 0) begin
            sequence_first_above[1] = region_above[0];
            sequence_first_left[1] = region_left[0];
          end else if (e <= 8) begin
            sequence_first_above[e + 1] = earlier_above[e - 1];
            sequence_first_left[e + 1] = earlier_left[e - 1];
          end else begin
            sequence_first_above[e + 1] = window_above[e - 9];
            sequence_first_left[e + 1] = window_left[e - 9];
          end
        end
        2'd1: begin
          if (e <= 1) begin
            sequence_first_above[e + 1] = region_above[e];
            sequence_first_left[e + 1] = region_left[e];
          end else if (e <= 9) begin
            sequence_first_above[e + 1] = earlier_above[e - 2];
            sequence_first_left[e + 1] = earlier_left[e - 2];
          end else begin
            sequence_first_above[e + 1] = window_above[e - 10];
            sequence_first_left[e + 1] = window_left[e - 10];
          end
        end
        default: begin
          if (e <= 3) begin
            sequence_first_above[e + 1] = region_above[e];
            sequence_first_left[e + 1] = region_left[e];
          end else if (e <= 11) begin
            sequence_first_above[e + 1] = earlier_above[e - 4];
            sequence_first_left[e + 1] = earlier_left[e - 4];
          end else begin
            sequence_first_above[e + 1] = window_above[e - 12];
            sequence_first_left[e + 1] = window_left[e - 12];
          end
        end
      endcase
    end

    // window j: main 8j + 3 - d .. 8j + 10 - d from the step before and this one
    for (int e = 0; e < 10; e++) begin
      case (window_distance)
        2'd0: begin
          sequence_later_above[e] = (e < 6) ? previous_above[e + 2] : window_above[e - 6];
          sequence_later_left[e] = (e < 6) ? previous_left[e + 2] : window_left[e - 6];
        end
        2'd1: begin
          sequence_later_above[e] = (e < 7) ? previous_above[e + 1] : window_above[e - 7];
          sequence_later_left[e] = (e < 7) ? previous_left[e + 1] : window_left[e - 7];
        end
        default: begin
          if (e == 0) begin
            sequence_later_above[e] = '0;
            sequence_later_left[e] = '0;
          end else begin
            sequence_later_above[e] = (e < 9) ? previous_above[e - 1] : window_above[e - 9];
            sequence_later_left[e] = (e < 9) ? previous_left[e - 1] : window_left[e - 9];
          end
        end
      endcase
    end

    for (int i = 0; i < 14; i++) begin
      sequence_above[i] = zero_copy[i] ? sequence_first_above[i] : sequence_later_above[i];
      sequence_left[i] = zero_copy[i] ? sequence_first_left[i] : sequence_later_left[i];
    end
  end

  // Smoothing applies to line 0 alone, so its adders take the line-0
  // sequence directly, without the selection by distance.
  logic [9:0] line_above [14];
  logic [9:0] line_left [14];
  logic [9:0] line_first_above [14];
  logic [9:0] line_first_left [14];
  logic [9:0] line_later_above [14];
  logic [9:0] line_later_left [14];

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      line_first_above[i] = '0;
      line_first_left[i] = '0;
      line_later_above[i] = '0;
      line_later_left[i] = '0;
    end

    line_first_above[0] = other_first_left;
    line_first_left[0] = other_first_above;
    line_first_above[1] = region_above[0];
    line_first_left[1] = region_left[0];
    for (int e = 1; e < 13; e++) begin
      line_first_above[e + 1] = (e <= 8) ? earlier_above[e - 1] : window_above[e - 9];
      line_first_left[e + 1] = (e <= 8) ? earlier_left[e - 1] : window_left[e - 9];
    end
    for (int e = 0; e < 10; e++) begin
      line_later_above[e] = (e < 6) ? previous_above[e + 2] : window_above[e - 6];
      line_later_left[e] = (e < 6) ? previous_left[e + 2] : window_left[e - 6];
    end

    for (int i = 0; i < 14; i++) begin
      line_above[i] = zero_copy[i] ? line_first_above[i] : line_later_above[i];
      line_left[i] = zero_copy[i] ? line_first_left[i] : line_later_left[i];
    end
  end

  // [1 2 1] smoothing on line 0, the last entry of each side kept
  // Entry 8g of a side with g groups is the last one. It lies in window 0,
  // lane 8 for g = 1, else in window g - 1, lane 4. The filter flag and these
  // positions are registered per block to keep the decode off the window path.
  logic       smooth_block;
  logic       above_last_first;   // g = 1: lane 8 of window 0
  logic       left_last_first;
  logic [9:0] bus_above [12];
  logic [9:0] bus_left [12];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      logic [11:0] above_sum;
      logic [11:0] left_sum;
      above_sum = {2'b00, line_above[i]} + {1'b0, line_above[i + 1], 1'b0} + {2'b00, line_above[i + 2]} + 12'd2;
      left_sum = {2'b00, line_left[i]} + {1'b0, line_left[i + 1], 1'b0} + {2'b00, line_left[i + 2]} + 12'd2;
      bus_above[i] = sequence_above[i + 1];
      bus_left[i] = sequence_left[i + 1];
      if (smooth_block && !(above_keep_window && (i == (above_last_first ? 8 : 4)))) begin
        bus_above[i] = above_sum[11:2];
      end
      if (smooth_block && !(left_keep_window && (i == (left_last_first ? 8 : 4)))) begin
        bus_left[i] = left_sum[11:2];
      end
      if (cross_emit && (i < 8)) begin
        bus_above[i] = cross_above[i];
        bus_left[i] = cross_left[i];
      end
    end
  end

  // REFERENCE REGISTERS
  // Entry i < 12 loads from lane i of window 0, entry i >= 12 from lane
  // (i - 12) mod 8 of window (i - 12) / 8 + 1, so no entry needs a wider mux.
  // Each window has its own clock gate, which stands in for the load enable
  // of its entries.
  logic [15:0] window_load;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      window_load[w] = (emit_normal && (emit_window == 5'(w))) || (cross_emit && (cross_window == 5'(w)));
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_window
    localparam int FIRST = (w == 0) ? 0 : 12 + 8 * (w - 1);
    localparam int SIZE = (w == 0) ? 12 : 8;

    logic                 window_clk;
    logic [10*SIZE-1:0]   above_entries;
    logic [10*SIZE-1:0]   left_entries;

    clock_gate u_reference_gate (
      .clk       (clk),
      .enable    (window_load[w]),
      .test_mode (test_mode),
      .gated_clk (window_clk)
    );

    always_ff @(posedge window_clk) begin
      for (int i = 0; i < SIZE; i++) begin
        above_entries[10 * i +: 10] <= bus_above[i];
        left_entries[10 * i +: 10] <= bus_left[i];
      end
    end

    assign ref_above[10 * FIRST +: 10 * SIZE] = above_entries;
    assign ref_left[10 * FIRST +: 10 * SIZE] = left_entries;
  end

  // CROSS-COMPONENT INPUTS
  // The neighbors' downsampled luma of a chroma block travels in reference
  // entries 68 + p, which its own 2W + 1 references never reach.
  always_comb begin
    cclm_luma_above = '0;
    cclm_luma_left = '0;
    for (int p = 0; p < 64; p++) begin
      cclm_luma_above[10 * p +: 10] = ref_above[10 * (68 + p) +: 10];
      cclm_luma_left[10 * p +: 10] = ref_left[10 * (68 + p) +: 10];
    end
  end

  // available neighbors, contiguous from the corner
  logic [7:0] count_above;
  logic [7:0] count_left;
  logic [7:0] count_above_next;
  logic [7:0] count_left_next;

  always_comb begin
    count_above_next = first_step ? 8'd0 : count_above;
    count_left_next = first_step ? 8'd0 : count_left;
    for (int k = 0; k < 2; k++) begin
      if (above_available[k]) begin
        count_above_next = count_above_next + 8'd4;
      end
      if (left_available[k]) begin
        count_left_next = count_left_next + 8'd4;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    count_above <= count_above_next;
    count_left <= count_left_next;
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      cclm_above_count <= count_above;
      cclm_left_count <= count_left;
    end
  end

  // NEIGHBOR GATHER
  // Step j collects downsampled luma 8j .. 8j + 7 of the above row, then of
  // the left column: inside the 64x64 unit from up to four patches, two per
  // read, on the unit's top or left edge from the downsampled lines.
  logic [5:0] above_first;
  logic [3:0] above_patch;          // above_first = 3 above_patch + above_offset
  logic [1:0] above_offset;
  logic [3:0] above_last;           // last patch column of the above step within the unit
  logic [5:0] left_first;
  logic [3:0] gather_row_patch;     // patch row of the row above the block
  logic [3:0] gather_column_patch;  // patch column of the column left of the block
  logic [1:0] gather_column_offset; // and its column in the patch

  assign cross_steps = width_groups > height_groups ? width_groups : height_groups;
  assign above_inside = (fields[13:9] != 5'd0);
  assign left_inside = (fields[6:2] != 5'd0);
  assign side_inside = cross_side ? left_inside : above_inside;

  // GATHER GEOMETRY
  // The block's geometry is registered before the gather starts, and each
  // step moves it on by eight samples, so no division by three lies on the
  // read address or the lane selection.
  always_ff @(posedge clk) begin
    if (read_state != READ_CROSS) begin
      logic [5:0] column;
      logic [3:0] q;
      logic [3:0] r;
      column = {1'b0, fields[6:2]} - 6'd1;
      q = third({1'b0, fields[6:2]});
      r = third(column);
      above_first <= {1'b0, fields[6:2]};
      above_patch <= q;
      above_offset <= 2'({1'b0, fields[6:2]} - ({q, 1'b0} + {2'b00, q}));
      left_first <= {1'b0, fields[13:9]};
      gather_row_patch <= 4'(({1'b0, fields[13:9]} - 6'd1) >> 1);
      gather_column_patch <= r;
      gather_column_offset <= 2'(column - ({r, 1'b0} + {2'b00, r}));
    end else if (cross_emit) begin
      above_first <= above_first + 6'd8;
      left_first <= left_first + 6'd8;
      if (above_offset == 2'd0) begin
        above_patch <= above_patch + 4'd2;
        above_offset <= 2'd2;
      end else begin
        above_patch <= above_patch + 4'd3;
        above_offset <= above_offset - 2'd1;
      end
    end
  end

  assign above_last = (above_first > 6'd24) ? 4'd10 : above_patch + ((above_offset == 2'd2) ? 4'd3 : 4'd2);

  always_comb begin
    gather_exists = 2'b00;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] p;
      logic [3:0] q;
      logic [7:0] index;
      logic       needed;
      if (!cross_side) begin
        p = gather_row_patch;
        q = above_patch + 4'(k);
        needed = !above_first[5] && (q <= above_last);
      end else begin
        p = left_first[4:1] + 4'(k);
        q = gather_column_patch;
        needed = !left_first[5] && ({1'b0, left_first[4:1]} + 5'(k) <= 5'd15);
      end
      index = patch_index(p, q);
      gather_half[k] = 2'b00;
      gather_half[k][index[0]] = needed;
      gather_address[k] = index[7:1];
      if (needed) begin
        gather_exists[k / 2] = 1'b1;
      end
    end
  end

  assign gather_issue = (read_state == READ_CROSS) && cross_capture && side_inside && !gather_part[1]
                     && gather_exists[gather_part[0]];
  assign cross_line_read = (read_state == READ_CROSS) && cross_capture && !side_inside && !cross_line_pending;
  assign cross_line_word = cross_side ? (fields[15:11] + {cross_step[3:0], 1'b0})
                                      : (fields[8:4] + {cross_step[3:0], 1'b0});
  assign cross_line_base = cross_side ? 8'd244 : 8'd232;

  always_ff @(posedge clk) begin
    cross_line_pending <= cross_line_read;
    gather_back <= gather_issue;
    gather_back_part <= gather_part[0];
  end

  // Lane j of the above step lies (offset + j) / 3 patches on, in column
  // (offset + j) mod 3 of the patch's second row.
  logic [1:0] lane_moved [8];
  logic [1:0] lane_column [8];
  logic       lane_half [8];
  logic       lane_here [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] sum;
      sum = {2'b00, above_offset} + 4'(j);
      lane_moved[j] = (sum >= 4'd9) ? 2'd3 : (sum >= 4'd6) ? 2'd2 : (sum >= 4'd3) ? 2'd1 : 2'd0;
      lane_column[j] = 2'(sum - {2'b00, lane_moved[j], 1'b0} - {2'b00, lane_moved[j]});
      if (!cross_side) begin
        lane_half[j] = gather_row_patch[0] ^ above_patch[0] ^ lane_moved[j][0];
        lane_here[j] = (above_first + 6'(j) < 6'd32) && (lane_moved[j][1] == gather_back_part);
      end else begin
        lane_half[j] = left_first[1] ^ 1'((j / 2) % 2) ^ gather_column_patch[0];
        lane_here[j] = ({1'b0, left_first[4:1]} + 5'(j / 2) <= 5'd15) && ((j / 4) == 32'(gather_back_part));
        lane_column[j] = gather_column_offset;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      gather_values[i] = cross_side ? cross_left[i] : cross_above[i];
      if (gather_back && lane_here[i]) begin
        gather_values[i] = store_rdata[lane_half[i]][10 * ((cross_side ? 3 * (i % 2) : 3) + 32'(lane_column[i])) +: 10];
      end
    end
    if (cross_line_pending) begin
      for (int i = 0; i < 8; i++) begin
        gather_values[i] = store_rdata[(cross_line_word[0] ^ 1'(i / 4))][10 * (i % 4) +: 10];
      end
    end
  end

  // Bank data comes back only while a side is captured, so the gather
  // registers load then alone.
  logic cross_above_clk;
  logic cross_left_clk;

  clock_gate u_cross_above_gate (
    .clk       (clk),
    .enable    ((read_state == READ_CROSS) && cross_capture && !cross_side),
    .test_mode (test_mode),
    .gated_clk (cross_above_clk)
  );

  clock_gate u_cross_left_gate (
    .clk       (clk),
    .enable    ((read_state == READ_CROSS) && cross_capture && cross_side),
    .test_mode (test_mode),
    .gated_clk (cross_left_clk)
  );

  always_ff @(posedge cross_above_clk) begin
    cross_above <= gather_values;
  end

  always_ff @(posedge cross_left_clk) begin
    cross_left <= gather_values;
  end

  // a side is in once both pairs of patches are out, the last one's data
  // coming back in this cycle, or once the line words have come back
  logic side_complete;

  assign side_complete = side_inside ? gather_part[1] : cross_line_pending;
  assign cross_ready = (read_state == READ_CROSS) && !cross_capture;
  assign cross_emit = cross_ready && !emit_normal && (!refs_busy || refs_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_step <= '0;
      cross_side <= 1'b0;
      cross_capture <= 1'b1;
      gather_part <= '0;
    end else if (read_state != READ_CROSS) begin
      cross_step <= '0;
      cross_side <= 1'b0;
      cross_capture <= 1'b1;
      gather_part <= '0;
    end else if (cross_capture) begin
      if (side_complete) begin
        gather_part <= '0;
      end else if (side_inside) begin
        gather_part <= gather_part + 1'b1;
      end
      if (side_complete) begin
        if (cross_side) begin
          cross_capture <= 1'b0;
        end
        cross_side <= !cross_side;
      end
    end else if (cross_emit) begin
      cross_capture <= 1'b1;
      cross_step <= cross_step + 1'b1;
    end
  end

  // a chroma block from luma ends when both its own windows and the gather are out
  logic cross_last;

  assign cross_last = cross_emit && (cross_step == cross_steps - 5'd1);
  assign finished = from_luma ? ((normal_finish || normal_done) && (cross_last || cross_done)) : normal_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_done <= 1'b0;
      cross_done <= 1'b0;
    end else if (finished) begin
      normal_done <= 1'b0;
      cross_done <= 1'b0;
    end else begin
      if (normal_finish) begin
        normal_done <= 1'b1;
      end
      if (cross_last) begin
        cross_done <= 1'b1;
      end
    end
  end

  // CO-LOCATED LUMA
  // A chroma block from luma reads its own downsampled luma in raster order.
  // The reads start in its first assembly cycle, when the block before is
  // clipped, so the first beat's samples are in before that beat reaches P3.
  // A beat of four samples lies in two patches, a beat of eight in three or
  // four, and each read takes two neighboring patches.
  localparam int SPAN = (LANES == 8) ? 8 : 4;
  localparam int SEGMENTS = 32 / SPAN;         // beats in a row of the widest chroma block

  logic        stream_active;
  logic [5:0]  stream_y;
  logic [2:0]  stream_log2w;
  logic [8:0]  stream_beat;
  logic [8:0]  stream_beats;
  logic        stream_two_rows;
  logic [5:0]  stream_row;          // row of the beat
  logic [3:0]  stream_base;         // patch column of the beat's first sample
  logic [1:0]  stream_offset;       // and its column in the patch
  logic [3:0]  segment_patch [SEGMENTS];   // the same for each segment of a row
  logic [1:0]  segment_offset [SEGMENTS];
  logic [2:0]  segment;
  logic        stream_parts;        // 0: one read, 1: two reads
  logic [1:0]  stream_part;         // next read
  logic        stream_back;         // the data of read stream_back_part comes back this cycle
  logic        stream_back_part;
  logic [59:0] stream_patch [4];
  logic        stream_push;
  logic [1:0]  luma_count;
  logic [LANES*10-1:0] luma_first;
  logic [LANES*10-1:0] luma_second;
  logic        luma_head;
  logic        luma_tail;
  logic [LANES*10-1:0] stream_beat_data;

  assign stream_two_rows = (LANES == 8) && (stream_log2w == 3'd2);

  always_comb begin
    logic [6:0] row;
    if (stream_two_rows) begin
      segment = '0;
      row = {stream_beat[5:0], 1'b0};
    end else if (LANES == 8) begin
      segment = 3'(stream_beat & ((9'd1 << (stream_log2w - 3'd3)) - 9'd1));
      row = 7'(stream_beat >> (stream_log2w - 3'd3));
    end else begin
      segment = 3'(stream_beat & ((9'd1 << (stream_log2w - 3'd2)) - 9'd1));
      row = 7'(stream_beat >> (stream_log2w - 3'd2));
    end
    stream_row = stream_y + 6'(row);
    stream_base = segment_patch[segment[$clog2(SEGMENTS)-1:0]];
    stream_offset = segment_offset[segment[$clog2(SEGMENTS)-1:0]];
    // the last sample lies (offset + SPAN - 1) / 3 patches on
    stream_parts = (SPAN == 8) && !stream_two_rows;

    stream_halves = 2'b00;
    stream_address[0] = '0;
    stream_address[1] = '0;
    for (int k = 0; k < 2; k++) begin
      logic [3:0] q;
      logic [7:0] index;
      logic       used;
      q = stream_base + {2'b00, stream_part[0], 1'(k)};
      index = patch_index(stream_row[4:1], q);
      // a beat of four spans two patches, a beat of eight three or four
      used = !stream_part[0] || (k == 0) || (stream_offset == 2'd2);
      if (used) begin
        stream_halves[index[0]] = 1'b1;
        stream_address[index[0]] = index[7:1];
      end
    end
  end

  // The fetch's own reads and the record loads take the halves first.
  assign stream_request = stream_active && tiles_settled && (luma_count < 2'd2) && !stream_part[1]
                       && (stream_part[0] <= stream_parts);
  assign stream_read = stream_request && !clear_running
                    && ((stream_halves & (store_fetch | transfer_halves | downsampled_halves)) == 2'b00);

  always_ff @(posedge clk) begin
    stream_back_part <= stream_part[0];
    if (stream_back) begin
      for (int k = 0; k < 2; k++) begin
        logic [7:0] index;
        index = patch_index(stream_row[4:1], stream_base + {2'b00, stream_back_part, 1'(k)});
        stream_patch[2 * stream_back_part + k] <= store_rdata[index[0]][59:0];
      end
    end
  end

  assign stream_push = stream_back && (stream_back_part == stream_parts);

  // Lane order of a beat: one row, or two rows of four. Sample j of a row
  // lies (offset + j) / 3 patches on, in column (offset + j) mod 3.
  typedef struct packed {
    logic [1:0] patch;
    logic [1:0] column;
    logic       row;
    logic       half;
  } lane_pick_t;

  function automatic lane_pick_t [LANES-1:0] lane_picks(input logic two_rows, input logic [5:0] row,
                                                        input logic [3:0] base, input logic [1:0] offset);
    lane_pick_t [LANES-1:0] picks;
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] sum;
      sum = {2'b00, offset} + 4'(two_rows ? j % 4 : j);
      picks[j].patch = (sum >= 4'd9) ? 2'd3 : (sum >= 4'd6) ? 2'd2 : (sum >= 4'd3) ? 2'd1 : 2'd0;
      picks[j].column = 2'(sum - {2'b00, picks[j].patch, 1'b0} - {2'b00, picks[j].patch});
      picks[j].row = two_rows ? (j >= 4) : row[0];
      picks[j].half = row[1] ^ base[0] ^ picks[j].patch[0];
    end
    return picks;
  endfunction

  // The picks depend only on the stream's block and beat, so they are
  // registered from the beat that the stream has in the next cycle, and the
  // sample muxes start from registers. An assertion holds them to the
  // present beat.
  lane_pick_t [LANES-1:0] stream_picks;
  lane_pick_t [LANES-1:0] stream_picks_next;

  always_comb begin
    logic [8:0] beat_next;
    logic [2:0] log2w_next;
    logic [5:0] y_next;
    logic [5:0] x_next;
    logic [3:0] patch_next;
    logic [1:0] offset_next;
    logic [6:0] row_next;
    logic [2:0] segment_next;
    logic       two_rows_next;
    beat_next = stream_beat;
    if (rst_n && blk_early && (blk_fields[1:0] != 2'd0) && (blk_fields[30:29] != 2'd0)) begin
      beat_next = '0;
    end else if (rst_n && stream_push) begin
      beat_next = stream_beat + 1'b1;
    end
    log2w_next = blk_early ? blk_fields[18:16] : stream_log2w;
    y_next = blk_early ? {1'b0, blk_fields[13:9]} : stream_y;
    two_rows_next = (LANES == 8) && (log2w_next == 3'd2);
    if (two_rows_next) begin
      segment_next = '0;
      row_next = {beat_next[5:0], 1'b0};
    end else if (LANES == 8) begin
      segment_next = 3'(beat_next & ((9'd1 << (log2w_next - 3'd3)) - 9'd1));
      row_next = 7'(beat_next >> (log2w_next - 3'd3));
    end else begin
      segment_next = 3'(beat_next & ((9'd1 << (log2w_next - 3'd2)) - 9'd1));
      row_next = 7'(beat_next >> (log2w_next - 3'd2));
    end
    x_next = {1'b0, blk_fields[6:2]} + 6'(32'(segment_next[$clog2(SEGMENTS)-1:0]) * SPAN);
    patch_next = segment_patch[segment_next[$clog2(SEGMENTS)-1:0]];
    offset_next = segment_offset[segment_next[$clog2(SEGMENTS)-1:0]];
    if (blk_early) begin
      patch_next = third(x_next);
      offset_next = 2'(x_next - ({patch_next, 1'b0} + {2'b00, patch_next}));
    end
    stream_picks_next = lane_picks(two_rows_next, y_next + 6'(row_next), patch_next, offset_next);
  end

  always_ff @(posedge clk) begin
    stream_picks <= stream_picks_next;
  end

`ifndef SYNTHESIS
  stream_picks_current : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    stream_active |-> (stream_picks == lane_picks(stream_two_rows, stream_row, stream_base, stream_offset)));
`endif

  always_comb begin
    stream_beat_data = '0;
    for (int j = 0; j < LANES; j++) begin
      logic [59:0] word;
      word = (stream_back && (stream_picks[j].patch[1] == stream_back_part)) ? store_rdata[stream_picks[j].half][59:0]
                                                                             : stream_patch[stream_picks[j].patch];
      stream_beat_data[10 * j +: 10] = word[10 * (3 * 32'(stream_picks[j].row) + 32'(stream_picks[j].column)) +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_part <= '0;
      stream_back <= 1'b0;
      luma_count <= '0;
      luma_head <= 1'b0;
      luma_tail <= 1'b0;
    end else begin
      stream_back <= stream_read;
      if (blk_early && (blk_fields[1:0] != 2'd0) && (blk_fields[30:29] != 2'd0)) begin
        stream_active <= 1'b1;
        stream_beat <= '0;
        stream_part <= '0;
      end else if (stream_push) begin
        stream_part <= '0;
        stream_beat <= stream_beat + 1'b1;
        if (stream_beat + 9'd1 == stream_beats) begin
          stream_active <= 1'b0;
        end
      end else if (stream_read) begin
        stream_part <= stream_part + 1'b1;
      end

      if (stream_push) begin
        luma_tail <= !luma_tail;
      end
      if (luma_valid && luma_ready) begin
        luma_head <= !luma_head;
      end
      luma_count <= luma_count + (stream_push ? 2'd1 : 2'd0) - ((luma_valid && luma_ready) ? 2'd1 : 2'd0);
    end
  end

  // first patch column of each segment of a row, SPAN columns apart
  always_ff @(posedge clk) begin
    if (blk_early) begin
      logic [5:0] x;
      for (int k = 0; k < SEGMENTS; k++) begin
        logic [3:0] q;
        x = {1'b0, blk_fields[6:2]} + 6'(k * SPAN);
        q = third(x);
        segment_patch[k] <= q;
        segment_offset[k] <= 2'(x - ({q, 1'b0} + {2'b00, q}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_early) begin
      stream_y <= {1'b0, blk_fields[13:9]};
      stream_log2w <= blk_fields[18:16];
      stream_beats <= 9'((11'd1 << ({1'b0, blk_fields[18:16]} + {1'b0, blk_fields[21:19]})) / 11'(LANES));
    end
  end

  logic luma_first_clk;
  logic luma_second_clk;

  clock_gate u_luma_first_gate (
    .clk       (clk),
    .enable    (stream_push && !luma_tail),
    .test_mode (test_mode),
    .gated_clk (luma_first_clk)
  );

  clock_gate u_luma_second_gate (
    .clk       (clk),
    .enable    (stream_push && luma_tail),
    .test_mode (test_mode),
    .gated_clk (luma_second_clk)
  );

  always_ff @(posedge luma_first_clk) begin
    luma_first <= stream_beat_data;
  end

  always_ff @(posedge luma_second_clk) begin
    luma_second <= stream_beat_data;
  end

  assign luma_valid = (luma_count != 2'd0);
  assign luma_data = luma_head ? luma_second : luma_first;

  // BLOCK HAND-OFF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      refs_busy <= 1'b0;
    end else begin
      blk_valid <= finished;
      if (finished) begin
        refs_busy <= 1'b1;
      end else if (refs_free) begin
        refs_busy <= 1'b0;
      end
    end
  end

  // The array decodes the block from its first assembly cycle, so the fields
  // are presented from the bank address stage on.
  assign blk_early = assemble && first_step;

  logic blk_fields_clk;

  clock_gate u_blk_fields_gate (
    .clk       (clk),
    .enable    (read_state == READ_CORNER),
    .test_mode (test_mode),
    .gated_clk (blk_fields_clk)
  );

  always_ff @(posedge blk_fields_clk) begin
    blk_fields <= fields;
    smooth_block <= smooth;
    window_distance <= distance;
    window_last_step <= steps - 5'd1;
    above_last_first <= (width_groups == 5'd1);
    left_last_first <= (height_groups == 5'd1);
    above_last_window <= (width_groups == 5'd1) ? 5'd0 : width_groups - 5'd1;
    left_last_window <= (height_groups == 5'd1) ? 5'd0 : height_groups - 5'd1;
  end

  // BLOCK SEQUENCING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_state <= READ_IDLE;
      main_step <= '0;
      main_second <= 1'b0;
      sequence_number <= '0;
      previous_four <= 1'b0;
      earlier_four <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (issue_valid && issue_ready) begin
            active <= 1'b1;
            read_state <= READ_CORNER;
          end
        end

        READ_CORNER: begin
          main_step <= '0;
          main_second <= 1'b0;
          if (read_go) begin
            read_state <= ((comp == 2'd0) && !four_by_four && !corner_column) ? READ_ENTRY : READ_MAIN;
          end
        end

        READ_ENTRY: begin
          read_state <= four_by_four ? READ_DONE : READ_MAIN;
        end

        READ_MAIN: begin
          if (main_go && left_reads && !main_second) begin
            main_second <= 1'b1;
          end else if (main_go) begin
            main_second <= 1'b0;
            main_step <= main_step + 1'b1;
            if (main_step == steps - 5'd1) begin
              if (four_by_four && column_wanted) begin
                read_state <= READ_ENTRY;
              end else begin
                read_state <= from_luma ? READ_CROSS : READ_DONE;
              end
            end
          end
        end

        READ_CROSS: begin
          if (cross_last) begin
            read_state <= READ_DONE;
          end
          if (finished) begin
            active <= 1'b0;
            read_state <= READ_IDLE;
            sequence_number <= sequence_number + 1'b1;
            previous_four <= four_by_four;
            earlier_four <= previous_four;
            previous_comp <= comp;
            previous_y_group <= y_group;
            previous_x_end <= {1'b0, x_group} + {1'b0, width_groups};
            previous_x_group <= x_group;
            previous_y_end <= {1'b0, y_group} + {1'b0, height_groups};
            earlier_comp <= previous_comp;
            earlier_y_group <= previous_y_group;
            earlier_x_end <= previous_x_end;
            earlier_x_group <= previous_x_group;
            earlier_y_end <= previous_y_end;
          end
        end

        default: begin
          if (finished) begin
            active <= 1'b0;
            read_state <= READ_IDLE;
            sequence_number <= sequence_number + 1'b1;
            previous_four <= four_by_four;
            earlier_four <= previous_four;
            previous_comp <= comp;
            previous_y_group <= y_group;
            previous_x_end <= {1'b0, x_group} + {1'b0, width_groups};
            previous_x_group <= x_group;
            previous_y_end <= {1'b0, y_group} + {1'b0, height_groups};
            earlier_comp <= previous_comp;
            earlier_y_group <= previous_y_group;
            earlier_x_end <= previous_x_end;
            earlier_x_group <= previous_x_group;
            earlier_y_end <= previous_y_end;
          end
        end
      endcase

      // A step read again returns the read sequence to it. Its read was the
      // last one issued, so no later step is in flight.
      if (replay) begin
        read_state <= READ_MAIN;
        main_step <= capture_step;
        main_second <= 1'b0;
      end
    end
  end

  logic fields_clk;

  clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (issue_valid && issue_ready),
    .test_mode (test_mode),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields <= issue_fields;
  end

  // The block's component and groups reach logic all over the unit. The
  // copy for the assembly stage is kept apart by the synthesis script, so
  // that placement puts it beside the bypass and availability tests.
  if (1) begin : g_assembly_copy
    logic [15:0] low_fields;

    always_ff @(posedge fields_clk) begin
      low_fields <= issue_fields[15:0];
    end

    assign assembly_comp = low_fields[1:0];
    assign assembly_x_group = low_fields[8:4];
    assign assembly_y_group = low_fields[15:11];
  end

`ifndef SYNTHESIS
  assembly_copy_equal : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    active |-> ({assembly_comp, assembly_x_group, assembly_y_group} == {comp, x_group, y_group}));
`endif

  assign issue_ready = (read_state == READ_IDLE) && store_idle;
  assign next_valid = active;
  assign next_fields = fields;
  assign busy = active || refs_busy || blk_valid;

endmodule
