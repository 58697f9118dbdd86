// Intra prediction and reconstruction block: four row engines and their shared top.
module intra_top (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // ENGINE 0 STREAMS
  input  logic         cmd0_valid,
  output logic         cmd0_ready,
  input  logic         cmd0_head,
  input  logic [127:0] cmd0_data,
  output logic         rec0_valid,
  input  logic         rec0_ready,
  output logic [79:0]  rec0_data,
  output logic [29:0]  rec0_info,

  // ENGINE 1 STREAMS
  input  logic         cmd1_valid,
  output logic         cmd1_ready,
  input  logic         cmd1_head,
  input  logic [127:0] cmd1_data,
  output logic         rec1_valid,
  input  logic         rec1_ready,
  output logic [79:0]  rec1_data,
  output logic [29:0]  rec1_info,

  // ENGINE 2 STREAMS
  input  logic         cmd2_valid,
  output logic         cmd2_ready,
  input  logic         cmd2_head,
  input  logic [127:0] cmd2_data,
  output logic         rec2_valid,
  input  logic         rec2_ready,
  output logic [79:0]  rec2_data,
  output logic [29:0]  rec2_info,

  // ENGINE 3 STREAMS
  input  logic         cmd3_valid,
  output logic         cmd3_ready,
  input  logic         cmd3_head,
  input  logic [127:0] cmd3_data,
  output logic         rec3_valid,
  input  logic         rec3_ready,
  output logic [79:0]  rec3_data,
  output logic [29:0]  rec3_info,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hsize,           // every access is a word access
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,             // bits 35:32 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  logic              core_reset_n;        // synchronized core reset
  logic [3:0]        cfg_enable_next;     // cfg_enable as of the next edge
  logic              ports_release;       // core_reset_n one edge later, for the strips only
  logic [3:0]        cmd_enable;          // cfg_enable, copied in the strip
  logic [3:0]        cmd_released;        // command gate open, slice out of reset
  logic [3:0]        rec_open;

  logic [3:0]        cmd_valid;
  logic [3:0][128:0] cmd_word;            // head, data
  logic [3:0]        cmd_open;
  logic [3:0]        cmd_offered;
  logic [3:0]        cmd_slice_ready;
  logic [3:0]        rec_slice_valid;
  logic [3:0][109:0] rec_slice_word;      // info, data
  logic [3:0]        rec_ready;

  logic [3:0]        engine_cmd_valid;
  logic [3:0]        engine_cmd_ready;
  logic [3:0][128:0] engine_cmd_word;
  logic [3:0]        engine_rec_valid;
  logic [3:0]        engine_rec_ready;
  logic [3:0][109:0] engine_rec_word;
  logic [1:0]        spine_rec_valid;     // engines 0 and 1, between their two slices
  logic [1:0]        spine_rec_ready;
  logic [1:0][109:0] spine_rec_word;
  logic [3:0]        spine_cmd_valid;     // between each engine's two command slices
  logic [3:0]        spine_cmd_ready;
  logic [3:0][128:0] spine_cmd_word;
  logic [31:0]       engine_scan_in;
  logic [31:0]       engine_scan_out;

  logic [3:0]        above_req;
  logic [3:0]        above_write;
  logic [3:0][10:0]  above_addr;
  logic [3:0][127:0] above_wdata;
  logic [3:0]        above_grant;
  logic [3:0]        above_rvalid;
  logic [127:0]      above_rdata;
  logic              access_valid;
  logic              access_write;
  logic [10:0]       access_addr;
  logic [127:0]      access_wdata;
  logic [3:0]        access_engine;

  logic [3:0]        ctu_allow;
  logic [3:0]        ctu_done;
  logic [3:0]        stat_busy;
  logic [3:0]        stat_format_error;
  logic [3:0]        stat_command_error;

  logic              picture_start;
  logic              picture_busy;
  logic [5:0]        rows_done;
  logic [3:0]        cfg_enable;
  logic [5:0]        cfg_width;
  logic [5:0]        cfg_height;
  logic [1:0]        cfg_chroma;

  logic              start_write;
  logic [3:0]        start_enable;
  logic [5:0]        start_width;
  logic [5:0]        start_height;
  logic [1:0]        start_chroma;
  logic              start_pending;
  logic              fabric_picture_busy;
  logic [3:0]        fabric_engine_busy;
  logic              fabric_format_error;
  logic              fabric_core_reset;
  logic [3:0]        fabric_command_error;
  logic [5:0]        fabric_rows_done;

  // CORE RESET
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // PORT GATING
  // Each port has its own gate in its strip, closed at once by the raw
  // core_rst_n, so the ports close from the assertion without a wire from the
  // synchronizer to the edges inside the cycle. The strips see the
  // synchronized reset only through ports_release, whose net is apart from
  // the reset tree of the whole core, and each gate takes it through two
  // flops. The strip slices take their reset from the gates beside them.
  // Each command port also has an enable register in its strip, loaded at
  // the same edge as cfg_enable.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      ports_release <= 1'b0;
    end else begin
      ports_release <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    cmd_enable <= {4{ports_release}} & cfg_enable_next;
  end

  assign cmd_open = cmd_released & cmd_enable;

  port_gate u_cmd_gate_0 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (cmd_released[0])
  );

  port_gate u_cmd_gate_1 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (cmd_released[1])
  );

  port_gate u_cmd_gate_2 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (cmd_released[2])
  );

  port_gate u_cmd_gate_3 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (cmd_released[3])
  );

  port_gate u_rec_gate_0 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (rec_open[0])
  );

  port_gate u_rec_gate_1 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (rec_open[1])
  );

  port_gate u_rec_gate_2 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (rec_open[2])
  );

  port_gate u_rec_gate_3 (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .open_next (ports_release),
    .open      (rec_open[3])
  );

  assign cmd_valid = {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  assign cmd_offered = cmd_valid & cmd_open;
  assign cmd_word[0] = {cmd0_head, cmd0_data};
  assign cmd_word[1] = {cmd1_head, cmd1_data};
  assign cmd_word[2] = {cmd2_head, cmd2_data};
  assign cmd_word[3] = {cmd3_head, cmd3_data};
  assign rec_ready = {rec3_ready, rec2_ready, rec1_ready, rec0_ready};

  assign cmd0_ready = cmd_slice_ready[0] & cmd_open[0];
  assign cmd1_ready = cmd_slice_ready[1] & cmd_open[1];
  assign cmd2_ready = cmd_slice_ready[2] & cmd_open[2];
  assign cmd3_ready = cmd_slice_ready[3] & cmd_open[3];
  assign rec0_valid = rec_slice_valid[0] & rec_open[0];
  assign rec1_valid = rec_slice_valid[1] & rec_open[1];
  assign rec2_valid = rec_slice_valid[2] & rec_open[2];
  assign rec3_valid = rec_slice_valid[3] & rec_open[3];
  assign {rec0_info, rec0_data} = rec_slice_word[0];
  assign {rec1_info, rec1_data} = rec_slice_word[1];
  assign {rec2_info, rec2_data} = rec_slice_word[2];
  assign {rec3_info, rec3_data} = rec_slice_word[3];

  // COMMAND SLICES
  port_slice #(
    .WIDTH (129)
  ) u_cmd_slice_0 (
    .clk       (core_clk),
    .rst_n     (cmd_released[0]),
    .in_valid  (cmd_offered[0]),
    .in_ready  (cmd_slice_ready[0]),
    .in_data   (cmd_word[0]),
    .out_valid (spine_cmd_valid[0]),
    .out_ready (spine_cmd_ready[0]),
    .out_data  (spine_cmd_word[0])
  );

  port_slice #(
    .WIDTH (129)
  ) u_cmd_slice_1 (
    .clk       (core_clk),
    .rst_n     (cmd_released[1]),
    .in_valid  (cmd_offered[1]),
    .in_ready  (cmd_slice_ready[1]),
    .in_data   (cmd_word[1]),
    .out_valid (spine_cmd_valid[1]),
    .out_ready (spine_cmd_ready[1]),
    .out_data  (spine_cmd_word[1])
  );

  port_slice #(
    .WIDTH (129)
  ) u_cmd_slice_2 (
    .clk       (core_clk),
    .rst_n     (cmd_released[2]),
    .in_valid  (cmd_offered[2]),
    .in_ready  (cmd_slice_ready[2]),
    .in_data   (cmd_word[2]),
    .out_valid (spine_cmd_valid[2]),
    .out_ready (spine_cmd_ready[2]),
    .out_data  (spine_cmd_word[2])
  );

  port_slice #(
    .WIDTH (129)
  ) u_cmd_slice_3 (
    .clk       (core_clk),
    .rst_n     (cmd_released[3]),
    .in_valid  (cmd_offered[3]),
    .in_ready  (cmd_slice_ready[3]),
    .in_data   (cmd_word[3]),
    .out_valid (spine_cmd_valid[3]),
    .out_ready (spine_cmd_ready[3]),
    .out_data  (spine_cmd_word[3])
  );

  // COMMAND SPINE SLICES
  // Every command bus crosses an engine, and those of engines 2 and 3 the
  // spine as well. A second slice beside each engine's pins takes the
  // engine's cmd_ready, which otherwise ran that distance into the enables
  // of the strip slice, so the strip slice sees only a registered in_ready.
  port_slice #(
    .WIDTH (129)
  ) u_cmd_spine_slice_0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (spine_cmd_valid[0]),
    .in_ready  (spine_cmd_ready[0]),
    .in_data   (spine_cmd_word[0]),
    .out_valid (engine_cmd_valid[0]),
    .out_ready (engine_cmd_ready[0]),
    .out_data  (engine_cmd_word[0])
  );

  port_slice #(
    .WIDTH (129)
  ) u_cmd_spine_slice_1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (spine_cmd_valid[1]),
    .in_ready  (spine_cmd_ready[1]),
    .in_data   (spine_cmd_word[1]),
    .out_valid (engine_cmd_valid[1]),
    .out_ready (engine_cmd_ready[1]),
    .out_data  (engine_cmd_word[1])
  );

  port_slice #(
    .WIDTH (129)
  ) u_cmd_spine_slice_2 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (spine_cmd_valid[2]),
    .in_ready  (spine_cmd_ready[2]),
    .in_data   (spine_cmd_word[2]),
    .out_valid (engine_cmd_valid[2]),
    .out_ready (engine_cmd_ready[2]),
    .out_data  (engine_cmd_word[2])
  );

  port_slice #(
    .WIDTH (129)
  ) u_cmd_spine_slice_3 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (spine_cmd_valid[3]),
    .in_ready  (spine_cmd_ready[3]),
    .in_data   (spine_cmd_word[3]),
    .out_valid (engine_cmd_valid[3]),
    .out_ready (engine_cmd_ready[3]),
    .out_data  (engine_cmd_word[3])
  );

  // RECONSTRUCTION SLICES
  port_slice #(
    .WIDTH (110)
  ) u_rec_slice_0 (
    .clk       (core_clk),
    .rst_n     (rec_open[0]),
    .in_valid  (spine_rec_valid[0]),
    .in_ready  (spine_rec_ready[0]),
    .in_data   (spine_rec_word[0]),
    .out_valid (rec_slice_valid[0]),
    .out_ready (rec_ready[0]),
    .out_data  (rec_slice_word[0])
  );

  port_slice #(
    .WIDTH (110)
  ) u_rec_slice_1 (
    .clk       (core_clk),
    .rst_n     (rec_open[1]),
    .in_valid  (spine_rec_valid[1]),
    .in_ready  (spine_rec_ready[1]),
    .in_data   (spine_rec_word[1]),
    .out_valid (rec_slice_valid[1]),
    .out_ready (rec_ready[1]),
    .out_data  (rec_slice_word[1])
  );

  port_slice #(
    .WIDTH (110)
  ) u_rec_slice_2 (
    .clk       (core_clk),
    .rst_n     (rec_open[2]),
    .in_valid  (engine_rec_valid[2]),
    .in_ready  (engine_rec_ready[2]),
    .in_data   (engine_rec_word[2]),
    .out_valid (rec_slice_valid[2]),
    .out_ready (rec_ready[2]),
    .out_data  (rec_slice_word[2])
  );

  port_slice #(
    .WIDTH (110)
  ) u_rec_slice_3 (
    .clk       (core_clk),
    .rst_n     (rec_open[3]),
    .in_valid  (engine_rec_valid[3]),
    .in_ready  (engine_rec_ready[3]),
    .in_data   (engine_rec_word[3]),
    .out_valid (rec_slice_valid[3]),
    .out_ready (rec_ready[3]),
    .out_data  (rec_slice_word[3])
  );

  // The reconstruction buses of engines 0 and 1 cross the spine and an east
  // engine. A second slice beside the engine's pins drives its rec_ready,
  // whose setup inside the engine leaves too little of the cycle for that
  // distance.
  port_slice #(
    .WIDTH (110)
  ) u_rec_spine_slice_0 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (engine_rec_valid[0]),
    .in_ready  (engine_rec_ready[0]),
    .in_data   (engine_rec_word[0]),
    .out_valid (spine_rec_valid[0]),
    .out_ready (spine_rec_ready[0]),
    .out_data  (spine_rec_word[0])
  );

  port_slice #(
    .WIDTH (110)
  ) u_rec_spine_slice_1 (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_valid  (engine_rec_valid[1]),
    .in_ready  (engine_rec_ready[1]),
    .in_data   (engine_rec_word[1]),
    .out_valid (spine_rec_valid[1]),
    .out_ready (spine_rec_ready[1]),
    .out_data  (spine_rec_word[1])
  );

  // ENGINES
  // The engines' views check scan_in setup whatever scan_en is, so scan
  // data is gated by test_mode and holds still in functional mode.
  assign engine_scan_in = scan_in[31:0] & {32{test_mode}};

  // The chains' outputs are gated the same way, so that in functional mode
  // no path runs from an engine's last scan flop to a scan_out port.
  assign scan_out[31:0] = engine_scan_out & {32{test_mode}};

  intra_engine u_engine_0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .cmd_valid         (engine_cmd_valid[0]),
    .cmd_ready         (engine_cmd_ready[0]),
    .cmd_head          (engine_cmd_word[0][128]),
    .cmd_data          (engine_cmd_word[0][127:0]),
    .rec_valid         (engine_rec_valid[0]),
    .rec_ready         (engine_rec_ready[0]),
    .rec_data          (engine_rec_word[0][79:0]),
    .rec_info          (engine_rec_word[0][109:80]),
    .above_req         (above_req[0]),
    .above_write       (above_write[0]),
    .above_addr        (above_addr[0]),
    .above_wdata       (above_wdata[0]),
    .above_grant       (above_grant[0]),
    .above_rvalid      (above_rvalid[0]),
    .above_rdata       (above_rdata),
    .ctu_allow         (ctu_allow[0]),
    .ctu_done          (ctu_done[0]),
    .cfg_width_ctus    (cfg_width),
    .cfg_chroma_format (cfg_chroma),
    .cfg_enable        (cfg_enable[0]),
    .stat_busy         (stat_busy[0]),
    .stat_error        ({stat_command_error[0], stat_format_error[0]}),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[7:0]),
    .scan_out          (engine_scan_out[7:0])
  );

  intra_engine u_engine_1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .cmd_valid         (engine_cmd_valid[1]),
    .cmd_ready         (engine_cmd_ready[1]),
    .cmd_head          (engine_cmd_word[1][128]),
    .cmd_data          (engine_cmd_word[1][127:0]),
    .rec_valid         (engine_rec_valid[1]),
    .rec_ready         (engine_rec_ready[1]),
    .rec_data          (engine_rec_word[1][79:0]),
    .rec_info          (engine_rec_word[1][109:80]),
    .above_req         (above_req[1]),
    .above_write       (above_write[1]),
    .above_addr        (above_addr[1]),
    .above_wdata       (above_wdata[1]),
    .above_grant       (above_grant[1]),
    .above_rvalid      (above_rvalid[1]),
    .above_rdata       (above_rdata),
    .ctu_allow         (ctu_allow[1]),
    .ctu_done          (ctu_done[1]),
    .cfg_width_ctus    (cfg_width),
    .cfg_chroma_format (cfg_chroma),
    .cfg_enable        (cfg_enable[1]),
    .stat_busy         (stat_busy[1]),
    .stat_error        ({stat_command_error[1], stat_format_error[1]}),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[15:8]),
    .scan_out          (engine_scan_out[15:8])
  );

  intra_engine u_engine_2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .cmd_valid         (engine_cmd_valid[2]),
    .cmd_ready         (engine_cmd_ready[2]),
    .cmd_head          (engine_cmd_word[2][128]),
    .cmd_data          (engine_cmd_word[2][127:0]),
    .rec_valid         (engine_rec_valid[2]),
    .rec_ready         (engine_rec_ready[2]),
    .rec_data          (engine_rec_word[2][79:0]),
    .rec_info          (engine_rec_word[2][109:80]),
    .above_req         (above_req[2]),
    .above_write       (above_write[2]),
    .above_addr        (above_addr[2]),
    .above_wdata       (above_wdata[2]),
    .above_grant       (above_grant[2]),
    .above_rvalid      (above_rvalid[2]),
    .above_rdata       (above_rdata),
    .ctu_allow         (ctu_allow[2]),
    .ctu_done          (ctu_done[2]),
    .cfg_width_ctus    (cfg_width),
    .cfg_chroma_format (cfg_chroma),
    .cfg_enable        (cfg_enable[2]),
    .stat_busy         (stat_busy[2]),
    .stat_error        ({stat_command_error[2], stat_format_error[2]}),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[23:16]),
    .scan_out          (engine_scan_out[23:16])
  );

  intra_engine u_engine_3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .cmd_valid         (engine_cmd_valid[3]),
    .cmd_ready         (engine_cmd_ready[3]),
    .cmd_head          (engine_cmd_word[3][128]),
    .cmd_data          (engine_cmd_word[3][127:0]),
    .rec_valid         (engine_rec_valid[3]),
    .rec_ready         (engine_rec_ready[3]),
    .rec_data          (engine_rec_word[3][79:0]),
    .rec_info          (engine_rec_word[3][109:80]),
    .above_req         (above_req[3]),
    .above_write       (above_write[3]),
    .above_addr        (above_addr[3]),
    .above_wdata       (above_wdata[3]),
    .above_grant       (above_grant[3]),
    .above_rvalid      (above_rvalid[3]),
    .above_rdata       (above_rdata),
    .ctu_allow         (ctu_allow[3]),
    .ctu_done          (ctu_done[3]),
    .cfg_width_ctus    (cfg_width),
    .cfg_chroma_format (cfg_chroma),
    .cfg_enable        (cfg_enable[3]),
    .stat_busy         (stat_busy[3]),
    .stat_error        ({stat_command_error[3], stat_format_error[3]}),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (engine_scan_in[31:24]),
    .scan_out          (engine_scan_out[31:24])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[35:32] = 4'b0;

  // ABOVE LINE
  above_line_arbiter u_above_line_arbiter (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .above_req     (above_req),
    .above_write   (above_write),
    .above_addr    (above_addr),
    .above_wdata   (above_wdata),
    .above_grant   (above_grant),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_engine (access_engine)
  );

  above_line_store u_above_line_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_engine (access_engine),
    .above_rvalid  (above_rvalid),
    .above_rdata   (above_rdata)
  );

  // ROW INTERLOCK
  row_interlock u_row_interlock (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .picture_start (picture_start),
    .cfg_enable    (cfg_enable),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .picture_busy  (picture_busy),
    .rows_done     (rows_done),
    .ctu_done      (ctu_done),
    .ctu_allow     (ctu_allow)
  );

  // REGISTERS
  ahb_registers u_ahb_registers (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .start_write   (start_write),
    .start_enable  (start_enable),
    .start_width   (start_width),
    .start_height  (start_height),
    .start_chroma  (start_chroma),
    .start_pending (start_pending),
    .picture_busy  (fabric_picture_busy),
    .engine_busy   (fabric_engine_busy),
    .format_error  (fabric_format_error),
    .core_reset    (fabric_core_reset),
    .command_error (fabric_command_error),
    .rows_done     (fabric_rows_done)
  );

  // CLOCK DOMAIN CROSSING
  config_crossing u_config_crossing (
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .start_write          (start_write),
    .start_enable         (start_enable),
    .start_width          (start_width),
    .start_height         (start_height),
    .start_chroma         (start_chroma),
    .start_pending        (start_pending),
    .fabric_picture_busy  (fabric_picture_busy),
    .fabric_engine_busy   (fabric_engine_busy),
    .fabric_format_error  (fabric_format_error),
    .fabric_core_reset    (fabric_core_reset),
    .fabric_command_error (fabric_command_error),
    .fabric_rows_done     (fabric_rows_done),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .picture_busy         (picture_busy),
    .rows_done            (rows_done),
    .stat_busy            (stat_busy),
    .stat_format_error    (stat_format_error),
    .stat_command_error   (stat_command_error),
    .picture_start        (picture_start),
    .cfg_enable           (cfg_enable),
    .cfg_enable_next      (cfg_enable_next),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_chroma           (cfg_chroma)
  );

endmodule
