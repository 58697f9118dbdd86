// Block issue in stream order, CTU start under the row interlock and CTU end.
module region_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   width_ctus,

  // row interlock pin
  input  logic         ctu_allow,
  input  logic         ctu_done,

  // block queue
  input  logic         block_valid,
  input  logic [51:0]  block_fields,
  output logic         block_pop,

  // issue to reference fetch
  output logic         issue_valid,
  output logic [51:0]  issue_fields,
  input  logic         issue_ready,
  input  logic         fetch_busy,
  input  logic         store_idle,
  output logic         corner_clear,

  // context of the running CTU
  output logic         ctu_top_row,
  output logic         ctu_first_column,
  output logic         next_column,
  output logic [7:0]   left_height,
  output logic [29:0]  ctu_corner,
  output logic         ctu_corner_available,

  // progress of reconstruction
  input  logic [3:0]   write_count,

  // above-line transfers
  output logic         load_start,
  output logic         store_start,
  output logic [5:0]   column,
  input  logic         transfer_idle,
  input  logic [29:0]  corner_next,

  output logic         busy
);

  // INTERLOCK PIN
  // The top needs up to three cycles to update ctu_allow after ctu_done, and
  // the pin register adds one, so the level is ignored for five cycles.
  logic       allow_q;
  logic [2:0] allow_ignore;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allow_q <= 1'b0;
      allow_ignore <= '0;
    end else begin
      allow_q <= ctu_allow;
      if (ctu_done) begin
        allow_ignore <= 3'd5;
      end else if (allow_ignore != 3'd0) begin
        allow_ignore <= allow_ignore - 1'b1;
      end
    end
  end

  // CTU SEQUENCE
  typedef enum logic [2:0] {
    WAIT_BLOCK,
    WAIT_ALLOW,
    LOAD,
    RUN,
    DRAIN,
    STORE
  } state_t;

  state_t     state;
  logic       started;         // the transfer or clear has left idle
  logic [5:0] row;
  logic [3:0] issued;
  logic [7:0] ctu_height;      // luma rows reconstructed in this CTU
  logic       issue;
  logic       ctu_start;

  logic [7:0] block_bottom;

  assign block_bottom = {1'b0, block_fields[15:9]} + (8'd1 << block_fields[21:19]);
  assign issue = (state == RUN) && block_valid && issue_ready;
  assign issue_valid = (state == RUN) && block_valid;
  assign issue_fields = block_fields;
  assign block_pop = issue;
  assign ctu_start = (state == WAIT_ALLOW) && allow_q && (allow_ignore == 3'd0) && store_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_BLOCK;
      started <= 1'b0;
      issued <= '0;
      ctu_height <= '0;
      left_height <= '0;
      load_start <= 1'b0;
      store_start <= 1'b0;
      corner_clear <= 1'b0;
      ctu_corner_available <= 1'b0;
    end else begin
      load_start <= 1'b0;
      store_start <= 1'b0;
      corner_clear <= 1'b0;

      case (state)
        WAIT_BLOCK: begin
          if (block_valid) begin
            state <= WAIT_ALLOW;
          end
        end

        WAIT_ALLOW: begin
          started <= 1'b0;
          if (ctu_start) begin
            ctu_corner_available <= (row != 6'd0) && (column != 6'd0);
            if (row != 6'd0) begin
              load_start <= 1'b1;
              state <= LOAD;
            end else begin
              state <= RUN;
            end
          end
        end

        LOAD: begin
          if (!transfer_idle) begin
            started <= 1'b1;
          end
          if (started && transfer_idle) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (issue) begin
            issued <= issued + 1'b1;
            if ((block_fields[1:0] == 2'd0) && (block_bottom > ctu_height)) begin
              ctu_height <= block_bottom;
            end
            if (block_fields[39]) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          started <= 1'b0;
          if (issue_ready && !fetch_busy && (write_count == issued)) begin
            store_start <= 1'b1;
            corner_clear <= 1'b1;
            state <= STORE;
          end
        end

        default: begin
          if (!transfer_idle) begin
            started <= 1'b1;
          end
          if (started && transfer_idle && store_idle) begin
            left_height <= ctu_height;
            ctu_height <= '0;
            state <= WAIT_BLOCK;
          end
        end
      endcase
    end
  end

  // CTU CONTEXT
  // The corner of CTU (r, c) is the last sample of each component in record
  // c - 1, read when CTU (r, c - 1) started.
  always_ff @(posedge clk) begin
    if (state == WAIT_BLOCK && block_valid) begin
      row <= block_fields[51:46];
      column <= block_fields[45:40];
    end

    if (ctu_start) begin
      ctu_corner <= corner_next;
    end
  end

  assign ctu_top_row = (row == 6'd0);
  assign ctu_first_column = (column == 6'd0);
  assign next_column = ({1'b0, column} + 7'd1 < {1'b0, width_ctus});

  assign busy = (state != WAIT_BLOCK) || block_valid;

  // INTERLOCK CHECK
  // The top's update of ctu_allow reaches allow_q in the fourth cycle after
  // ctu_done, and the five ignored cycles keep two more as margin. A start
  // inside them would act on the permission for the previous column.
`ifndef SYNTHESIS
  // Assertions are judged once the reset has been seen. A simulation from
  // a random start (the top's gate-level runs, which take this RTL as the
  // engine's model) has rst_n high and every register random at its first
  // edges, before the pin reset register has taken the reset.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  ctu_start_after_window : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    ctu_start |-> !(ctu_done || $past(ctu_done, 1) || $past(ctu_done, 2)
                 || $past(ctu_done, 3) || $past(ctu_done, 4) || $past(ctu_done, 5))
  );
`endif

endmodule
