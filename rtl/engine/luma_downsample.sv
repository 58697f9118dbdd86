// Six-tap luma downsampling of reconstructed luma beats into 2x2 tiles for cross-component prediction.
module luma_downsample #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // luma beat being taken
  input  logic                take,
  input  logic [LANES*10-1:0] samples,
  input  logic                two_rows,       // a 4-wide block at 8 lanes: rows y and y + 1
  input  logic [6:0]          beat_x,
  input  logic [6:0]          beat_y,
  input  logic [6:0]          x0,
  input  logic [6:0]          y0,
  input  logic [2:0]          log2w,
  input  logic [39:0]         left_samples,   // column x0 - 1 for the four rows of the current group
  input  logic                left_available, // else the leftmost tap takes the centre sample

  // finished tiles, one or two per beat, the cycle after the beat
  output logic                tile_due,       // the beat completes tiles if taken
  output logic                tile_coming,    // tiles of the beat taken last cycle leave now
  output logic [1:0]          tile_valid,
  output logic [7:0]          tile_index [2], // tile row, then tile column, within the 64x64 unit
  output logic [39:0]         tile_data [2]   // row 0 column 0, row 0 column 1, row 1 column 0, row 1 column 1
);

  localparam int PAIRS = LANES / 2;           // chroma columns per beat

  // BEAT REGISTER
  // The beat is taken into a register first, so the residual add and clip
  // do not run into the six-tap sums in one cycle.
  logic                beat_valid;
  logic [LANES*10-1:0] beat_samples;
  logic                beat_two_rows;
  logic [6:0]          beat_x_q;
  logic [6:0]          beat_y_q;
  logic [6:0]          x0_q;
  logic [6:0]          y0_q;
  logic [2:0]          log2w_q;
  logic [39:0]         left_samples_q;
  logic                left_available_q;
  logic                beat_clk;

  assign tile_due = two_rows ? beat_y[1] : (beat_y[1:0] == 2'b11);

  always_ff @(posedge clk) begin
    beat_valid <= take;
  end

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_samples <= samples;
    beat_two_rows <= two_rows;
    beat_x_q <= beat_x;
    beat_y_q <= beat_y;
    x0_q <= x0;
    y0_q <= y0;
    log2w_q <= log2w;
    left_samples_q <= left_samples;
    left_available_q <= left_available;
  end

  // HORIZONTAL TAPS
  // partial(c) = p[2c - 1] + 2 p[2c] + p[2c + 1] over one luma row
  logic [9:0]  sample [LANES];
  logic [9:0]  last_sample;       // last sample of the previous beat in this row
  logic [9:0]  row_left [2];      // column x0 - 1 of the beat's rows
  logic [11:0] partial_first [PAIRS];
  logic [11:0] partial_second [2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample[lane] = beat_samples[10 * lane +: 10];
    end
    row_left[0] = left_samples_q[10 * beat_y_q[1:0] +: 10];
    row_left[1] = left_samples_q[10 * {30'd0, beat_y_q[1:0] + 2'd1} +: 10];
    if (!left_available_q) begin
      row_left[0] = sample[0];
      row_left[1] = sample[(4) % LANES];
    end
  end

  always_comb begin
    for (int c = 0; c < PAIRS; c++) begin
      logic [9:0] neighbor;
      if (c == 0) begin
        neighbor = (beat_two_rows || (beat_x_q == 7'd0)) ? row_left[0] : last_sample;
      end else begin
        neighbor = sample[2 * c - 1];
      end
      partial_first[c] = {2'b00, neighbor} + {1'b0, sample[2 * c], 1'b0} + {2'b00, sample[2 * c + 1]};
    end

    // second row of a 4-wide beat at 8 lanes
    for (int c = 0; c < 2; c++) begin
      logic [9:0] neighbor;
      neighbor = (c == 0) ? row_left[1] : sample[(4 + 2 * c - 1) % LANES];
      partial_second[c] = {2'b00, neighbor} + {1'b0, sample[(4 + 2 * c) % LANES], 1'b0}
                        + {2'b00, sample[(4 + 2 * c + 1) % LANES]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      last_sample <= sample[LANES - 1];
    end
  end

  // VERTICAL SUM
  // The rows of a block visit the same columns in the same order, so the even
  // row's partial sums and the even chroma row wait in delay lines tapped at
  // the block's beats per row instead of in arrays indexed by column.
  localparam int DELAY = 64 / LANES;          // beats in a row of the widest block

  logic [12*PAIRS-1:0] partial_line [DELAY];  // newest first, shifted by every beat
  logic [10*PAIRS-1:0] chroma_line [DELAY];   // newest first, shifted by odd-row beats
  logic [12*PAIRS-1:0] partial_tap;
  logic [10*PAIRS-1:0] chroma_tap;
  logic [4:0]          column_base;           // first chroma column of the beat in the block
  logic [9:0]          value [PAIRS];
  logic                odd_row;               // the beat ends a chroma row
  logic                tile_row_done;         // the beat ends an odd chroma row
  logic [3:0]          tap;                   // beats per row, less one

  assign column_base = beat_x_q[5:1];

  always_comb begin
    if (beat_two_rows || (log2w_q <= 3'($clog2(LANES)))) begin
      tap = 4'd0;
    end else begin
      tap = 4'((5'd1 << (log2w_q - 3'($clog2(LANES)))) - 5'd1);
    end
    partial_tap = partial_line[tap[$clog2(DELAY)-1:0]];
    chroma_tap = chroma_line[tap[$clog2(DELAY)-1:0]];
  end

  always_comb begin
    odd_row = beat_two_rows || beat_y_q[0];
    tile_row_done = beat_two_rows ? beat_y_q[1] : (beat_y_q[1:0] == 2'b11);
    for (int c = 0; c < PAIRS; c++) begin
      logic [12:0] total;
      if (beat_two_rows) begin
        total = {1'b0, partial_first[c]} + {1'b0, partial_second[c % 2]} + 13'd4;
      end else begin
        total = {1'b0, partial_tap[12 * c +: 12]} + {1'b0, partial_first[c]} + 13'd4;
      end
      value[c] = total[12:3];
    end
  end

  // The two delay lines are the bulk of the unit, so each has a clock gate
  // in place of its shift enable.
  logic partial_clk;
  logic chroma_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (partial_clk)
  );

  clock_gate u_chroma_gate (
    .clk       (clk),
    .enable    (beat_valid && odd_row),
    .test_mode (test_mode),
    .gated_clk (chroma_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int c = 0; c < PAIRS; c++) begin
      partial_line[0][12 * c +: 12] <= partial_first[c];
    end
    for (int i = 1; i < DELAY; i++) begin
      partial_line[i] <= partial_line[i - 1];
    end
  end

  always_ff @(posedge chroma_clk) begin
    for (int c = 0; c < PAIRS; c++) begin
      chroma_line[0][10 * c +: 10] <= value[c];
    end
    for (int i = 1; i < DELAY; i++) begin
      chroma_line[i] <= chroma_line[i - 1];
    end
  end

  // TILES
  logic [5:0] chroma_x;       // within the CTU
  logic [5:0] chroma_y;

  assign chroma_x = x0_q[6:1] + {1'b0, column_base};
  assign chroma_y = (y0_q[6:1] + beat_y_q[6:1]);

  // Which tiles leave is known when the beat is taken, so it is registered
  // then and reconstruction's slot control starts from registers.
  always_ff @(posedge clk) begin
    tile_coming <= take && tile_due;
    for (int t = 0; t < 2; t++) begin
      tile_valid[t] <= take && tile_due && ((2 * t) < PAIRS) && !(two_rows && (t == 1));
    end
  end

`ifndef SYNTHESIS
  // Assertions are judged once the reset has been seen. A simulation from
  // a random start (the top's gate-level runs, which take this RTL as the
  // engine's model) has rst_n high and every register random at its first
  // edges, before the pin reset register has taken the reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  tiles_registered : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (tile_coming == (beat_valid && tile_row_done))
    && (tile_valid[0] == (beat_valid && tile_row_done))
    && (tile_valid[1] == (beat_valid && tile_row_done && (PAIRS > 2) && !beat_two_rows)));
`endif

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tile_index[t] = {chroma_y[4:1], chroma_x[4:1] + 4'(t)};
      tile_data[t] = {value[(2 * t + 1) % PAIRS], value[(2 * t) % PAIRS],
                      chroma_tap[10 * ((2 * t + 1) % PAIRS) +: 10], chroma_tap[10 * ((2 * t) % PAIRS) +: 10]};
    end
  end

endmodule
