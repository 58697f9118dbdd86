// Per-row interlock that lets each engine's next CTU start behind the row above.
module row_interlock (
  input  logic       clk,
  input  logic       rst_n,

  // PICTURE
  input  logic       picture_start,      // one-cycle pulse, configuration valid from the next cycle
  input  logic [3:0] cfg_enable,
  input  logic [5:0] cfg_width,
  input  logic [5:0] cfg_height,
  output logic       picture_busy,
  output logic [5:0] rows_done,

  // ENGINES
  input  logic [3:0] ctu_done,
  output logic [3:0] ctu_allow
);

  logic [3:0]      done;
  logic [3:0][6:0] row;                  // current row of each engine
  logic [3:0][5:0] count;                // CTUs finished in that row
  logic [3:0]      active;
  logic [3:0]      finish_ctu;
  logic [3:0]      finish_row;
  logic [3:0]      allow;
  logic [2:0]      rows_finished;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= ctu_done;
    end
  end

  // ROW PROGRESS
  // An engine that is disabled, or past the last row, takes no further
  // ctu_done pulse into account.
  for (genvar e = 0; e < 4; e++) begin : gen_progress
    assign active[e] = cfg_enable[e] && row[e] < 7'(cfg_height);
    assign finish_ctu[e] = picture_busy && active[e] && done[e];
    assign finish_row[e] = finish_ctu[e] && count[e] + 6'd1 == cfg_width;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row[e] <= 7'(e);
        count[e] <= '0;
      end else if (picture_start) begin
        row[e] <= 7'(e);
        count[e] <= '0;
      end else if (finish_row[e]) begin
        row[e] <= row[e] + 7'd4;
        count[e] <= '0;
      end else if (finish_ctu[e]) begin
        count[e] <= count[e] + 6'd1;
      end
    end
  end

  // ALLOW
  // Row r may start column c once the nearest enabled row above it has
  // finished min(c + 2, width) CTUs or moved on to a later row, and at once
  // when no enabled row is above it. Disabled rows in between count as having
  // finished what that row has finished. Row r must still wait for it, because
  // its record writes would otherwise overtake that row's reads.
  for (genvar e = 0; e < 4; e++) begin : gen_allow
    logic [6:0] needed;
    logic [3:0] nearest;                 // the nearest enabled row is k rows up, one-hot by k, bit 0 for four
    logic [3:0] reached;                 // row r - k has finished what column c needs, by k
    logic       above_clear;

    assign needed = count[e] + 7'd2 < 7'(cfg_width) ? count[e] + 7'd2 : 7'(cfg_width);

    // Nearest enabled row above
    assign nearest[1] = cfg_enable[(e + 3) % 4];
    assign nearest[2] = !cfg_enable[(e + 3) % 4] && cfg_enable[(e + 2) % 4];
    assign nearest[3] = !cfg_enable[(e + 3) % 4] && !cfg_enable[(e + 2) % 4] && cfg_enable[(e + 1) % 4];
    assign nearest[0] = !cfg_enable[(e + 3) % 4] && !cfg_enable[(e + 2) % 4] && !cfg_enable[(e + 1) % 4];

    // Progress of the rows above
    // Four rows up is the engine's own previous row, which it has finished,
    // and a row above row 0 counts as complete.
    assign reached[0] = 1'b1;

    for (genvar k = 1; k < 4; k++) begin : gen_above
      localparam int ABOVE = (e + 4 - k) % 4;

      assign reached[k] = row[e] < 7'(k)
                       || row[ABOVE] + 7'(k) > row[e]
                       || (row[ABOVE] + 7'(k) == row[e] && 7'(count[ABOVE]) >= needed);
    end

    assign above_clear = |(nearest & reached);
    assign allow[e] = picture_busy && active[e] && above_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_allow <= '0;
    end else begin
      ctu_allow <= allow;
    end
  end

  // PICTURE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_busy <= 1'b0;
    end else if (picture_start) begin
      picture_busy <= 1'b1;
    end else if (active == 4'b0) begin
      picture_busy <= 1'b0;
    end
  end

  // ROWS DONE
  always_comb begin
    rows_finished = '0;
    for (int e = 0; e < 4; e++) begin
      rows_finished = rows_finished + 3'(finish_row[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= '0;
    end else if (picture_start) begin
      rows_done <= '0;
    end else begin
      rows_done <= rows_done + 6'(rows_finished);
    end
  end

endmodule
