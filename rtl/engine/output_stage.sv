// Packs lane beats into eight-sample reconstruction beats and drives the stream pins.
module output_stage #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                beat_valid,
  input  logic [LANES*10-1:0] beat_data,
  input  logic [29:0]         beat_info,
  output logic                beat_space,

  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [79:0]         rec_data,
  output logic [29:0]         rec_info,

  output logic                busy
);

  // PACKING
  // At 4 lanes the first half waits for the second. The beat keeps the
  // position of its first half and the framing bits of its second.
  logic         pack_push;
  logic [109:0] pack_word;

  if (LANES == 8) begin : g_direct
    assign pack_push = beat_valid;
    assign pack_word = {beat_info, beat_data};
  end else begin : g_pair
    logic        half_valid;
    logic [39:0] half_data;
    logic [29:0] half_info;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid <= 1'b0;
      end else if (beat_valid) begin
        half_valid <= !half_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid && !half_valid) begin
        half_data <= beat_data;
        half_info <= beat_info;
      end
    end

    assign pack_push = beat_valid && half_valid;
    assign pack_word = {beat_info[29:28], half_info[27:0], beat_data, half_data};
  end

  // BEAT QUEUE
  logic         queue_empty;
  logic [109:0] queue_head;
  logic [1:0]   queue_count;
  logic         load;

  stream_fifo #(.WIDTH(110), .DEPTH(2), .HEAD_MUX(1)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (pack_push),
    .push_data (pack_word),
    .pop       (load && !queue_empty),
    .empty     (queue_empty),
    .head      (queue_head),
    .count     (queue_count)
  );

  assign beat_space = (queue_count <= 2'd1);

  // PIN REGISTERS
  // rec_ready enables the pin register directly, because a ready seen one
  // cycle late would send a beat twice.
  assign load = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= !queue_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (load && !queue_empty) begin
      rec_data <= queue_head[79:0];
      rec_info <= queue_head[109:80];
    end
  end

  assign busy = !queue_empty || rec_valid || beat_valid;

endmodule
