// Command and residual front end: writes every block into the residual ring and reads its command back ahead of its residuals.
module command_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable,

  // command stream pins
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_head,
  input  logic [127:0] cmd_data,

  // block queue
  output logic         block_valid,
  output logic [51:0]  block_fields,
  input  logic         block_pop,

  // residual words in stream order
  output logic         residual_valid,
  output logic [127:0] residual_data,
  input  logic         residual_pop,

  output logic         command_error,
  output logic         busy
);

  // PIN REGISTERS
  logic         pin_valid;
  logic         pin_head;
  logic [127:0] pin_data;
  logic         pin_taken;   // cmd_ready as the source saw it with this beat

  always_ff @(posedge clk) begin
    pin_valid <= cmd_valid;
    pin_head <= cmd_head;
    pin_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_taken <= 1'b0;
    end else begin
      pin_taken <= cmd_ready;
    end
  end

  logic beat;

  assign beat = pin_valid && pin_taken;

  // COMMAND PARSING
  logic [11:0] residual_left;     // beats the source still sends for this block
  logic [9:0]  ring_left;         // words the block still needs in the ring
  logic        expect_residual;
  logic        padding;           // the source sent fewer beats than the clamped size needs
  logic        ring_room;         // a padding word can be written
  logic [1:0]  field_comp;
  logic [2:0]  field_log2w;
  logic [2:0]  field_log2h;
  logic [2:0]  max_log2;
  logic        size_error;
  logic        comp_error;
  logic [51:0] clean_fields;
  logic [9:0]  block_words;
  logic [11:0] source_words;
  logic        head_beat;
  logic        source_beat;
  logic        residual_beat;
  logic        stray_residual;
  logic        stray_head;
  logic [11:0] residual_left_next;
  logic [9:0]  ring_left_next;

  assign expect_residual = (residual_left != '0);

  always_comb begin
    comp_error = (pin_data[1:0] == 2'd3);
    field_comp = comp_error ? 2'd0 : pin_data[1:0];
    max_log2 = (field_comp == 2'd0) ? 3'd6 : 3'd5;
    size_error = (pin_data[18:16] < 3'd2) || (pin_data[18:16] > max_log2)
              || (pin_data[21:19] < 3'd2) || (pin_data[21:19] > max_log2);

    // An illegal size is clamped so that the block stays predictable and framed.
    if (pin_data[18:16] < 3'd2) begin
      field_log2w = 3'd2;
    end else if (pin_data[18:16] > max_log2) begin
      field_log2w = max_log2;
    end else begin
      field_log2w = pin_data[18:16];
    end

    if (pin_data[21:19] < 3'd2) begin
      field_log2h = 3'd2;
    end else if (pin_data[21:19] > max_log2) begin
      field_log2h = max_log2;
    end else begin
      field_log2h = pin_data[21:19];
    end

    clean_fields = pin_data[51:0];
    clean_fields[1:0] = field_comp;
    clean_fields[18:16] = field_log2w;
    clean_fields[21:19] = field_log2h;

    // A block taken as luma has its cclm field cleared, because the array
    // would otherwise wait for downsampled luma that reference fetch gathers
    // for chroma only.
    if (field_comp == 2'd0) begin
      clean_fields[30:29] = 2'd0;
    end

    // A chroma block has its mip and ref_idx fields cleared. Reference fetch
    // streams downsampled luma for every chroma CCLM block and reads line 0
    // for chroma, so a chroma block that the array took as MIP would leave
    // stale luma beats for the next CCLM block.
    if (field_comp != 2'd0) begin
      clean_fields[31] = 1'b0;
      clean_fields[38:37] = 2'd0;
    end

    block_words = 10'd1 << ({1'b0, field_log2w} + {1'b0, field_log2h} - 4'd3);
    if ({1'b0, pin_data[18:16]} + {1'b0, pin_data[21:19]} >= 4'd3) begin
      source_words = 12'd1 << ({1'b0, pin_data[18:16]} + {1'b0, pin_data[21:19]} - 4'd3);
    end else begin
      source_words = 12'd1;
    end
  end

  // An illegal size is predicted clamped, so the ring gets the clamped
  // block's words: surplus beats are dropped and missing ones padded with zeros.
  // Padding words wait while the ring is full, because the ready keeps room
  // for source beats only.
  assign head_beat = beat && !expect_residual && pin_head;
  assign source_beat = beat && expect_residual;
  assign residual_beat = (source_beat && (ring_left != '0)) || (padding && ring_room);
  assign padding = !expect_residual && (ring_left != '0);
  assign stray_residual = beat && !expect_residual && !pin_head;
  assign stray_head = source_beat && pin_head;

  always_comb begin
    if (head_beat) begin
      residual_left_next = source_words;
      ring_left_next = block_words;
    end else begin
      residual_left_next = source_beat ? residual_left - 1'b1 : residual_left;
      ring_left_next = residual_beat ? ring_left - 1'b1 : ring_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_left <= '0;
      ring_left <= '0;
      command_error <= 1'b0;
    end else begin
      residual_left <= residual_left_next;
      ring_left <= ring_left_next;

      command_error <= (head_beat && (size_error || comp_error)) || stray_residual || stray_head;
    end
  end

  // RING WORD
  // Residuals are kept as 11-bit values clamped to -1024..1023, which never
  // changes a clipped sample, and the spare bits 127:88 of the block's first
  // two words carry its command (fields 39:0, then 51:40).
  logic [51:0]  command;
  logic         merge_first;
  logic         merge_second;
  logic [87:0]  packed_residuals;
  logic [39:0]  spare;
  logic [127:0] pin_word;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [15:0] value;
      value = $signed(pin_data[16 * k +: 16]);
      if (padding) begin
        packed_residuals[11 * k +: 11] = '0;
      end else if (value < -16'sd1024) begin
        packed_residuals[11 * k +: 11] = 11'h400;
      end else if (value > 16'sd1023) begin
        packed_residuals[11 * k +: 11] = 11'h3ff;
      end else begin
        packed_residuals[11 * k +: 11] = value[10:0];
      end
    end

    if (merge_first) begin
      spare = command[39:0];
    end else if (merge_second) begin
      spare = {28'd0, command[51:40]};
    end else begin
      spare = '0;
    end
    pin_word = {spare, packed_residuals};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_first <= 1'b0;
      merge_second <= 1'b0;
    end else if (head_beat) begin
      merge_first <= 1'b1;
      merge_second <= 1'b0;
    end else if (residual_beat) begin
      merge_first <= 1'b0;
      merge_second <= merge_first;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (head_beat),
    .test_mode (test_mode),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= clean_fields;
  end

  // RESIDUAL RING POINTERS
  // The ring holds all 1,024 words of the banks, word w in bank w mod 4 at
  // address w / 4. A pointer is a lap count of two bits and an index. The
  // header pointer may run up to a block past the written words, more than a
  // ring ahead of the read pointer, so one lap bit would not tell the
  // distances apart.
  localparam int RING = 1024;

  function automatic logic [11:0] advance(input logic [11:0] pointer);
    return pointer + 12'd1;
  endfunction

  function automatic logic [11:0] skip(input logic [11:0] pointer, input logic [9:0] words);
    return pointer + {2'b00, words};
  endfunction

  function automatic logic [11:0] distance(input logic [11:0] from, input logic [11:0] to);
    return to - from;
  endfunction

  logic [11:0]  write_pointer;    // next word to be assigned
  logic [11:0]  read_pointer;     // next word to be read for reconstruction
  logic [11:0]  header_pointer;   // first word of the next command to be read
  logic         hold_valid;       // write register
  logic [11:0]  hold_address;
  logic [127:0] hold_data;
  logic [11:0]  committed;        // every word before this one is in the banks

  assign committed = hold_valid ? hold_address : write_pointer;

  // RESIDUAL READ
  // The read never passes the header pointer, so a block's first words stay
  // in the ring until its command has been read.
  logic       read_issue;
  logic       read_inflight;
  logic [1:0] prefetch_count;
  logic       prefetch_empty;
  logic [1:0] read_bank;

  assign read_bank = read_pointer[1:0];

  // Whether a committed word waits is registered from the next pointers, so
  // that the write register does not reach the bank enables through the
  // read.
  logic read_waiting;

  assign read_issue = read_waiting && (read_pointer != header_pointer)
                   && ({1'b0, prefetch_count} + {2'b00, read_inflight} <= 3'd2);

  // RING WRITE
  // The residual read takes the bank first. A residual beat that meets it
  // waits one cycle in the write register, then the read has moved on.
  logic       hold_write;
  logic       pin_write;
  logic       pin_to_hold;
  logic [1:0] pin_bank;

  assign pin_bank = write_pointer[1:0];
  assign hold_write = hold_valid && !(read_issue && (hold_address[1:0] == read_bank));
  assign pin_write = residual_beat && !(read_issue && (pin_bank == read_bank));
  assign pin_to_hold = residual_beat && !pin_write;

  // HEADER READ
  // Both words of a command lie in neighboring banks and are read in one
  // cycle, after the residual read and the writes, so a write never waits
  // for it.
  logic [3:0]  ring_busy;
  logic [11:0] header_second;
  logic        header_issue;
  logic        header_inflight;
  logic [1:0]  header_bank;
  logic [1:0]  queue_count;
  logic        queue_empty;
  logic [51:0] header_fields;
  logic [9:0]  header_words;

  assign header_second = advance(header_pointer);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      ring_busy[bank] = (read_issue && (read_bank == 2'(bank)))
                     || (hold_write && (hold_address[1:0] == 2'(bank)))
                     || (pin_write && (pin_bank == 2'(bank)));
    end
  end

  // Distances are taken from the read pointer, which neither of the others
  // can be behind. The comparison is registered to keep it off the bank
  // enables. It stays true while the read and write pointers move, and is
  // not used in the cycle after the header pointer moved.
  logic header_written;
  logic header_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_written <= 1'b0;
      header_moved <= 1'b0;
    end else begin
      header_written <= (distance(read_pointer, header_pointer) + 12'd2 <= distance(read_pointer, committed));
      header_moved <= header_inflight;
    end
  end

  assign header_issue = header_written && !header_moved && !header_inflight
                     && ({1'b0, queue_count} + {2'b00, header_inflight} < 3'd2)
                     && !ring_busy[header_pointer[1:0]] && !ring_busy[header_second[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      header_pointer <= '0;
      hold_valid <= 1'b0;
      read_inflight <= 1'b0;
      header_inflight <= 1'b0;
    end else begin
      if (residual_beat) begin
        write_pointer <= advance(write_pointer);
      end

      if (read_issue) begin
        read_pointer <= advance(read_pointer);
      end

      if (header_inflight) begin
        header_pointer <= skip(header_pointer, header_words);
      end

      read_inflight <= read_issue;
      header_inflight <= header_issue;

      if (pin_to_hold) begin
        hold_valid <= 1'b1;
      end else if (hold_write) begin
        hold_valid <= 1'b0;
      end
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (pin_to_hold),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= write_pointer;
    hold_data <= pin_word;
  end

  // RESIDUAL BANKS
  logic [127:0] bank_rdata [4];
  logic [1:0]   inflight_bank;

  always_ff @(posedge clk) begin
    inflight_bank <= read_bank;
    header_bank <= header_pointer[1:0];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         bank_read;
    logic         bank_hold;
    logic         bank_pin;
    logic         bank_header;
    logic         bank_ce;
    logic         bank_we;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;

    assign bank_read = read_issue && (read_bank == 2'(bank));
    assign bank_hold = hold_write && (hold_address[1:0] == 2'(bank));
    assign bank_pin = pin_write && (pin_bank == 2'(bank));
    assign bank_header = header_issue && ((header_pointer[1:0] == 2'(bank)) || (header_second[1:0] == 2'(bank)));
    assign bank_ce = ring_busy[bank] || bank_header;
    assign bank_we = !bank_read && (bank_hold || bank_pin);

    always_comb begin
      if (bank_read) begin
        bank_addr = read_pointer[9:2];
      end else if (bank_hold) begin
        bank_addr = hold_address[9:2];
      end else if (bank_pin) begin
        bank_addr = write_pointer[9:2];
      end else begin
        bank_addr = (header_pointer[1:0] == 2'(bank)) ? header_pointer[9:2] : header_second[9:2];
      end
      bank_wdata = bank_hold ? hold_data : pin_word;
    end

    if (bank == 0) begin : g_0
      sram_256x128 residual_bank_0 (
        .clk (clk), .ce (bank_ce), .we (bank_we), .addr (bank_addr), .wdata (bank_wdata), .rdata (bank_rdata[bank])
      );
    end else if (bank == 1) begin : g_1
      sram_256x128 residual_bank_1 (
        .clk (clk), .ce (bank_ce), .we (bank_we), .addr (bank_addr), .wdata (bank_wdata), .rdata (bank_rdata[bank])
      );
    end else if (bank == 2) begin : g_2
      sram_256x128 residual_bank_2 (
        .clk (clk), .ce (bank_ce), .we (bank_we), .addr (bank_addr), .wdata (bank_wdata), .rdata (bank_rdata[bank])
      );
    end else begin : g_3
      sram_256x128 residual_bank_3 (
        .clk (clk), .ce (bank_ce), .we (bank_we), .addr (bank_addr), .wdata (bank_wdata), .rdata (bank_rdata[bank])
      );
    end
  end

  // BLOCK QUEUE
  assign header_fields = {bank_rdata[header_bank + 2'd1][99:88], bank_rdata[header_bank][127:88]};
  assign header_words = 10'd1 << ({1'b0, header_fields[18:16]} + {1'b0, header_fields[21:19]} - 4'd3);

  stream_fifo #(.WIDTH(52), .DEPTH(2)) u_block_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (header_inflight),
    .push_data (header_fields),
    .pop       (block_pop),
    .empty     (queue_empty),
    .head      (block_fields),
    .count     (queue_count)
  );

  assign block_valid = !queue_empty;

  // PREFETCH QUEUE
  logic [87:0] prefetch_head;

  stream_fifo #(.WIDTH(88), .DEPTH(3), .HEAD_MUX(1)) u_prefetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (read_inflight),
    .push_data (bank_rdata[inflight_bank][87:0]),
    .pop       (residual_pop),
    .empty     (prefetch_empty),
    .head      (prefetch_head),
    .count     (prefetch_count)
  );

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      residual_data[16 * k +: 16] = {{5{prefetch_head[11 * k + 10]}}, prefetch_head[11 * k +: 11]};
    end
  end

  assign residual_valid = !prefetch_empty;

  // READY
  // The ring keeps room for the beat in the pin register and one more.
  // A beat taken while this ready is high is in the pin register two cycles
  // later. Ready stays low while a padding word could still be due then,
  // because a command beat that meets padding would restart the counts. That
  // is while ring words are left and no source beat, or while two or more are
  // left with one source beat that the ready of this cycle can still let in.
  logic [11:0] write_pointer_next;
  logic [11:0] read_pointer_next;
  logic        hold_next;
  logic [11:0] committed_next;
  logic        padding_ahead;

  always_comb begin
    write_pointer_next = residual_beat ? advance(write_pointer) : write_pointer;
    read_pointer_next = read_issue ? advance(read_pointer) : read_pointer;
    hold_next = pin_to_hold || (hold_valid && !hold_write);
    committed_next = hold_next ? (pin_to_hold ? write_pointer : hold_address) : write_pointer_next;
    padding_ahead = ((residual_left_next == 12'd0) && (ring_left_next != 10'd0))
                 || ((residual_left_next == 12'd1) && (ring_left_next >= 10'd2) && cmd_ready);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= (read_pointer_next != committed_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_room <= 1'b1;
    end else begin
      ring_room <= (distance(read_pointer_next, write_pointer_next) < 12'(RING));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= enable && (distance(read_pointer_next, write_pointer_next) <= 12'(RING - 3)) && !hold_next
                && !padding_ahead;
    end
  end

  assign busy = expect_residual || padding || !queue_empty || (write_pointer != read_pointer) || !prefetch_empty
             || beat || header_inflight;

endmodule
