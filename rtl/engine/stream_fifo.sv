// Flip-flop FIFO for the engine's short queues, read from a head register or through a mux of its places.
module stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit HEAD_MUX = 0          // places in a ring read through a mux
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT = $clog2(DEPTH + 1);

  if (HEAD_MUX) begin : g_ring
    // Push and pop only move one-hot pointers, and the places load from
    // push_data alone, so a late pop never reaches the data registers.
    // Readers see a mux of DEPTH places instead.
    logic [DEPTH-1:0]       write_place;
    logic [DEPTH-1:0]       read_place;
    logic [DEPTH*WIDTH-1:0] places;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_place <= DEPTH'(1);
        read_place <= DEPTH'(1);
        count <= '0;
      end else begin
        if (push) begin
          write_place <= DEPTH'(write_place << 1) | DEPTH'(write_place >> (DEPTH - 1));
        end

        if (pop) begin
          read_place <= DEPTH'(read_place << 1) | DEPTH'(read_place >> (DEPTH - 1));
        end

        if (push && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !push) begin
          count <= count - 1'b1;
        end
      end
    end

    for (genvar place = 0; place < DEPTH; place++) begin : g_place
      logic             place_clk;
      logic [WIDTH-1:0] entry;

      clock_gate u_place_gate (
        .clk       (clk),
        .enable    (push && write_place[place]),
        .test_mode (test_mode),
        .gated_clk (place_clk)
      );

      always_ff @(posedge place_clk) begin
        entry <= push_data;
      end

      assign places[WIDTH * place +: WIDTH] = entry;
    end

    always_comb begin
      head = '0;
      for (int place = 0; place < DEPTH; place++) begin
        head = head | (places[WIDTH * place +: WIDTH] & {WIDTH{read_place[place]}});
      end
    end

`ifndef SYNTHESIS
    // Assertions are judged once the reset has been seen. A simulation from
    // a random start (the top's gate-level runs, which take this RTL as the
    // engine's model) has rst_n high and every register random at its first
    // edges, before the pin reset register has taken the reset.
    logic reset_seen = 1'b0;
    always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

    // a full ring takes a push only beside a pop, which frees the place
    ring_no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      push |-> (count < COUNT'(DEPTH)) || pop);
    ring_no_underflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      pop |-> (count != '0));
`endif
  end else begin : g_head
    // The head register is one of the DEPTH places, so readers never see a
    // read mux, and the entries behind it sit in a ring of DEPTH - 1.
    localparam int TAIL = (DEPTH > 1) ? DEPTH - 1 : 1;
    localparam int POINTER = (TAIL > 1) ? $clog2(TAIL) : 1;
  
    logic [TAIL*WIDTH-1:0] entries;
    logic [POINTER-1:0] read_pointer;
    logic [POINTER-1:0] write_pointer;
    logic               to_head;
    logic               tail_push;
    logic               tail_pop;

    function automatic logic [POINTER-1:0] step(input logic [POINTER-1:0] pointer);
      return (pointer == POINTER'(TAIL - 1)) ? '0 : pointer + 1'b1;
    endfunction

    assign to_head = push && ((count == '0) || (pop && (count == COUNT'(1))));
    assign tail_push = push && !to_head;
    assign tail_pop = pop && (count > COUNT'(1));

    // TAIL
    // Every place loads through its own clock gate instead of an enable.
    if (DEPTH > 1) begin : g_tail
      for (genvar place = 0; place < TAIL; place++) begin : g_place
        logic             place_clk;
        logic [WIDTH-1:0] entry;

        clock_gate u_place_gate (
          .clk       (clk),
          .enable    (tail_push && (write_pointer == POINTER'(place))),
          .test_mode (test_mode),
          .gated_clk (place_clk)
        );

        always_ff @(posedge place_clk) begin
          entry <= push_data;
        end

        assign entries[WIDTH * place +: WIDTH] = entry;
      end
    end else begin : g_head_only
      assign entries = '0;
    end

    // POINTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        if (tail_push) begin
          write_pointer <= step(write_pointer);
        end

        if (tail_pop) begin
          read_pointer <= step(read_pointer);
        end

        if (push && !pop) begin
          count <= count + 1'b1;
        end else if (pop && !push) begin
          count <= count - 1'b1;
        end
      end
    end

    // HEAD
    logic head_clk;

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (to_head || tail_pop),
      .test_mode (test_mode),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= to_head ? push_data : entries[WIDTH * read_pointer +: WIDTH];
    end
  end

  assign empty = (count == '0);

endmodule
