module intra_top_tb;

  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CTRL     = 12'h004;
  localparam logic [11:0] PIC_SIZE = 12'h008;
  localparam logic [11:0] FORMAT   = 12'h00c;
  localparam logic [11:0] STATUS   = 12'h010;
  localparam logic [11:0] ERROR    = 12'h014;
  localparam logic [11:0] PROGRESS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h4956_0001;
  localparam logic [31:0] CORE_RESET_BIT = 32'h2;

  // CLOCKS
  real    period_ns = 1.111;
  real    fabric_period_ns = 2.0;
  logic   core_clk = 1'b0;
  logic   fabric_clk = 1'b0;
  logic   core_rst_n = 1'b1;
  longint cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // The fabric clock starts out of phase, and the periods share no small multiple.
  initial begin
    #0.37;
    forever begin
      #(fabric_period_ns / 2.0) fabric_clk = 1'b1;
      #(fabric_period_ns / 2.0) fabric_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle++;

  // DESIGN
  logic         cmd_valid [4];
  logic         cmd_ready [4];
  logic         cmd_head  [4];
  logic [127:0] cmd_data  [4];
  logic         rec_valid [4];
  logic         rec_ready [4];
  logic [79:0]  rec_data  [4];
  logic [29:0]  rec_info  [4];

  logic         fabric_rst_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [35:0]  scan_out;
  logic         test_mode = 1'b0;

  intra_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .cmd0_valid    (cmd_valid[0]),
    .cmd0_ready    (cmd_ready[0]),
    .cmd0_head     (cmd_head[0]),
    .cmd0_data     (cmd_data[0]),
    .cmd1_valid    (cmd_valid[1]),
    .cmd1_ready    (cmd_ready[1]),
    .cmd1_head     (cmd_head[1]),
    .cmd1_data     (cmd_data[1]),
    .cmd2_valid    (cmd_valid[2]),
    .cmd2_ready    (cmd_ready[2]),
    .cmd2_head     (cmd_head[2]),
    .cmd2_data     (cmd_data[2]),
    .cmd3_valid    (cmd_valid[3]),
    .cmd3_ready    (cmd_ready[3]),
    .cmd3_head     (cmd_head[3]),
    .cmd3_data     (cmd_data[3]),
    .rec0_valid    (rec_valid[0]),
    .rec0_ready    (rec_ready[0]),
    .rec0_data     (rec_data[0]),
    .rec0_info     (rec_info[0]),
    .rec1_valid    (rec_valid[1]),
    .rec1_ready    (rec_ready[1]),
    .rec1_data     (rec_data[1]),
    .rec1_info     (rec_info[1]),
    .rec2_valid    (rec_valid[2]),
    .rec2_ready    (rec_ready[2]),
    .rec2_data     (rec_data[2]),
    .rec2_info     (rec_info[2]),
    .rec3_valid    (rec_valid[3]),
    .rec3_ready    (rec_ready[3]),
    .rec3_data     (rec_data[3]),
    .rec3_info     (rec_info[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (36'h0),
    .scan_out      (scan_out)
  );

  ahb_master #(.SALT(40)) u_ahb (
    .clk       (fabric_clk),
    .reset_n   (fabric_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // RUN SETTINGS
  string       test = "workload";
  string       case_name;
  string       case_root = "tests/cases";
  string       folder;
  int          seed = 1;
  longint      timeout_cycles = 3_000_000;
  int          watchdog_cycles = 60_000;

  logic [31:0] params [12];
  int          width = 0;
  int          height = 0;
  int          chroma_format = 0;
  logic [3:0]  engine_en;
  bit          picture_running = 0;    // a start was taken and the picture has not ended

  // Stimulus shape of each engine's streams
  int gap_percent   [4] = '{default: 0};
  int cmd_period    [4] = '{default: 0};
  int cmd_length    [4] = '{default: 0};
  int ready_percent [4] = '{100, 100, 100, 100};
  int hold_max      [4] = '{default: 0};
  int rec_period    [4] = '{default: 0};
  int rec_length    [4] = '{default: 0};
  logic [3:0] stray_engines = '0;      // engines that get a stray residual beat ahead of their first command

  // Per-engine controls set during a run
  bit    hold_ready  [4] = '{default: 0};
  string stream_name [4];

  // Per-engine state, copied out of the stream drivers and checkers every cycle
  bit  stream_finished [4] = '{default: 0};
  int  rec_index       [4] = '{default: 0};
  int  rec_count       [4] = '{default: 0};
  int  cmd_index       [4] = '{default: 0};
  int  issue_pairs     [4] = '{default: 0};
  int  issue_interval  [4] = '{default: 0};
  int  ctu_pairs       [4] = '{default: 0};
  int  ctu_cycles      [4] = '{default: 0};
  int  dependent_pairs [4] = '{default: 0};
  int  dependent_excess [4] = '{default: 0};
  int  dependent_pair  [4] = '{default: 0};
  int  dependent_interval [4] = '{default: 0};

  event load_streams;
  event start_streams;
  event restart_streams;
  event controls_changed;
  event report_dependent;

  string phase = "";                   // the case a failure belongs to, where a run holds several

  task automatic fail(string reason);
    bench_pkg::fail({test, phase, ": ", reason});
  endtask

  // ENGINE STREAMS
  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic ctu_first;

    command_driver #(.SALT(20 + e)) u_command (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .valid (cmd_valid[e]),
      .head  (cmd_head[e]),
      .data  (cmd_data[e]),
      .ready (cmd_ready[e])
    );

    reconstruction_checker #(.SALT(30 + e)) u_reconstruction (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .valid     (rec_valid[e]),
      .ready     (rec_ready[e]),
      .data      (rec_data[e]),
      .info      (rec_info[e]),
      .ctu_first (ctu_first)
    );

    always @(load_streams) begin
      logic [128:0] beat;

      // A stream loaded for the next picture waits for its start.
      u_command.running        = 1'b0;
      u_reconstruction.running = 1'b0;
      u_command.restart();
      u_reconstruction.restart();

      stream_name[e]        = $sformatf("engine %0d reconstruction stream", e);
      u_command.name        = $sformatf("engine %0d command stream", e);
      u_reconstruction.name = stream_name[e];
      u_command.random_state        ^= 32'(seed) * 32'h2545_f491;
      u_reconstruction.random_state ^= 32'(seed) * 32'h9e37_79b9;
      u_command.load($sformatf("%scmd%0d.hex", folder, e), int'(params[4 + 2 * e]));
      u_reconstruction.load($sformatf("%srec%0d.hex", folder, e), int'(params[5 + 2 * e]));
      u_reconstruction.chroma_format = chroma_format;
      u_reconstruction.lanes         = lanes;
      u_reconstruction.report_ctus   = test == "workload";
      for (int i = 0; i < u_command.count; i++) begin
        beat = u_command.beat(i);
        if (beat[128])
          u_reconstruction.add_command(beat[127:0]);
      end

      u_command.gap_percent           = gap_percent[e];
      u_command.stall_period          = cmd_period[e];
      u_command.stall_length          = cmd_length[e];
      u_reconstruction.ready_percent  = ready_percent[e];
      u_reconstruction.hold_max       = hold_max[e];
      u_reconstruction.stall_period   = rec_period[e];
      u_reconstruction.stall_length   = rec_length[e];
      if (stray_engines[e])
        u_command.stray_before.push_back(0);
    end

    always @(start_streams) begin
      u_command.restart();
      u_command.start();
      u_reconstruction.restart();
      u_reconstruction.start();
    end

    always @(restart_streams) begin
      u_command.restart();
      u_reconstruction.restart();
    end

    always @(report_dependent)
      u_reconstruction.report_dependent();

    always @(controls_changed) begin
      u_reconstruction.force_low = hold_ready[e];
      u_reconstruction.name      = stream_name[e];
    end

    always @(posedge core_clk) begin
      stream_finished[e] = u_command.finished() && u_reconstruction.finished();
      rec_index[e]       = u_reconstruction.index;
      rec_count[e]       = u_reconstruction.count;
      cmd_index[e]       = u_command.index;
      issue_pairs[e]     = u_reconstruction.issue_pairs;
      issue_interval[e]  = u_reconstruction.worst_issue_interval;
      ctu_pairs[e]       = u_reconstruction.ctu_pairs;
      ctu_cycles[e]      = u_reconstruction.worst_ctu_cycles;
      dependent_pairs[e]    = u_reconstruction.dependent_pairs;
      dependent_excess[e]   = u_reconstruction.worst_dependent_excess;
      dependent_pair[e]     = u_reconstruction.worst_dependent_pair;
      dependent_interval[e] = u_reconstruction.worst_dependent_interval;
    end
  end

  // SETTINGS
  task automatic configure();
    void'($value$plusargs("test=%s", test));
    case (test)
      "interlock": case_name = "top/rows9";
      "workload":  case_name = "top/workload";
      "wide":      case_name = "top/wide";
      "block_rate": case_name = "top/block_rate";
      default:     case_name = "top/short";
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("lanes=%d", lanes));
    u_ahb.random_state ^= 32'(seed) * 32'h6c8e_9cf5;

    case (test)
      // Every engine is held back in its own way.
      "interlock": begin
        gap_percent   = '{0, 20, 10, 0};
        ready_percent = '{100, 70, 100, 85};
        hold_max      = '{0, 0, 0, 50};
        rec_period    = '{0, 0, 6000, 0};
        rec_length    = '{0, 0, 1500, 0};
        cmd_period    = '{0, 0, 0, 9000};
        cmd_length    = '{0, 0, 0, 2000};
      end
      "backpressure": begin
        gap_percent   = '{40, 20, 60, 10};
        ready_percent = '{50, 30, 70, 90};
        hold_max      = '{10, 40, 0, 200};
        rec_period    = '{0, 2900, 0, 0};
        rec_length    = '{0, 700, 0, 0};
        cmd_period    = '{3100, 0, 0, 4100};
        cmd_length    = '{800, 0, 0, 1200};
      end
      "core_reset", "fabric_reset", "registers": begin
        gap_percent   = '{10, 10, 10, 10};
        ready_percent = '{90, 90, 90, 90};
      end
      default: ;
    endcase
  endtask

  task automatic load_case(string name);
    case_name = name;
    folder = {case_root, "/", case_name, "/"};
    params[11] = '1;
    $readmemh({folder, "params.hex"}, params);
    if (params[11] === '1)
      fail($sformatf("%sparams.hex is missing or short of its 12 lines", folder));
    width         = int'(params[0]);
    height        = int'(params[1]);
    chroma_format = int'(params[2]);
    engine_en     = 4'(params[3]);
    // Every engine that has a stream of its own gets a stray beat, and the
    // others must not report a command error.
    if (test == "registers")
      for (int e = 0; e < 4; e++)
        stray_engines[e] = engine_en[e] && params[4 + 2 * e] > 0;

    // Let every stream process reach its event control before the trigger.
    #0.01;
    -> load_streams;
    @(posedge core_clk);
    $display("case %s: %0d x %0d CTUs, chroma format %0d, engines %b, reconstruction beats %0d %0d %0d %0d",
             case_name, width, height, chroma_format, engine_en, params[5], params[7], params[9], params[11]);
  endtask

  // MONITORS
  int     release_edges = 6;           // edges since core_rst_n rose, counted up to the first open one
  longint last_progress = 0;
  int     rows_done_seen = 0;

  // First beat offered and last beat taken of each CTU at the reconstruction
  // ports, in core cycles, by row * 64 + column
  bit     track_ctus = 0;
  longint ctu_offered [int];
  longint ctu_ended [int];

  // Luma blocks by their beat count: blocks seen, and the fewest and most
  // cycles from the first beat to the last beat taken
  bit     measure_blocks = 0;
  int     lanes = 8;                   // the engines' LANES, which the bench cannot read
  longint block_first [4];
  int     block_beats [4] = '{default: 0};
  int     rate_blocks [int];
  int     rate_fewest [int];
  int     rate_most [int];

  // The port gates close the ports from the moment of assertion.
  always @(negedge core_rst_n) begin
    #0.01;
    check_quiet("at the assertion of core_rst_n");
  end

  // Every port stays closed at each edge while core_rst_n is low and through
  // the fifth edge after it rises, so the first transfer is at the sixth. The
  // bench releases core_rst_n 0.1 ns after an edge, far from the
  // synchronizer's setup window, so the counts are never one edge later.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      release_edges = 0;
    else if (release_edges < 6)
      release_edges++;

    if (cycle > 1 && !core_rst_n)
      check_quiet("at an edge with core_rst_n low");
    else if (cycle > 1 && release_edges <= 5)
      check_quiet($sformatf("at edge %0d after core_rst_n rose", release_edges));

    if (track_ctus)
      foreach (rec_valid[e])
        if (core_rst_n && rec_valid[e])
          note_ctu_beat(64 * int'(rec_info[e][27:22]) + int'(rec_info[e][21:16]), rec_ready[e] && rec_info[e][29]);

    if (measure_blocks)
      foreach (rec_valid[e])
        if (core_rst_n && rec_valid[e]) begin
          if (!rec_ready[e])
            fail($sformatf("rec%0d_ready low while block rates are measured", e));
          if (rec_info[e][1:0] == 2'd0)
            note_luma_beat(e, rec_info[e][28]);
        end

    if (picture_running)
      foreach (cmd_ready[e])
        if (!engine_en[e] && cmd_ready[e])
          fail($sformatf("cmd%0d_ready high for a disabled engine", e));

    foreach (cmd_ready[e])
      if (core_rst_n && ((cmd_valid[e] && cmd_ready[e]) || (rec_valid[e] && rec_ready[e])))
        last_progress = cycle;
    if (cycle - last_progress > watchdog_cycles)
      fail($sformatf("watchdog: no stream transfer for %0d cycles (reconstruction beats %0d/%0d %0d/%0d %0d/%0d %0d/%0d)",
                     watchdog_cycles, rec_index[0], rec_count[0], rec_index[1], rec_count[1],
                     rec_index[2], rec_count[2], rec_index[3], rec_count[3]));
    if (cycle > timeout_cycles)
      fail($sformatf("time-out after %0d cycles", cycle));
  end

  function automatic string beat_kind(logic head);
    if (head)
      return "head";
    return "residual";
  endfunction

  function automatic void note_ctu_beat(int key, bit last_taken);
    if (!ctu_offered.exists(key))
      ctu_offered[key] = cycle;
    if (last_taken)
      ctu_ended[key] = cycle;
  endfunction

  // A beat of eight samples leaves the lanes in 8/LANES cycles, so the
  // block's cycles are counted to the end of its last beat.
  function automatic void note_luma_beat(int e, bit last);
    int beats;
    int cycles;

    if (block_beats[e] == 0)
      block_first[e] = cycle;
    block_beats[e]++;
    if (!last)
      return;

    beats = block_beats[e];
    block_beats[e] = 0;
    cycles = int'(cycle - block_first[e]) + 8 / lanes;
    if (!rate_blocks.exists(beats)) begin
      rate_blocks[beats] = 0;
      rate_fewest[beats] = cycles;
      rate_most[beats]   = cycles;
    end
    rate_blocks[beats]++;
    if (cycles < rate_fewest[beats])
      rate_fewest[beats] = cycles;
    if (cycles > rate_most[beats])
      rate_most[beats] = cycles;
  endfunction

  task automatic check_quiet(string when);
    foreach (cmd_ready[e]) begin
      if (cmd_valid[e] && cmd_ready[e])
        fail($sformatf("command beat taken %s, before the ports open: cmd%0d took a %s beat", when, e, beat_kind(cmd_head[e])));
      if (rec_valid[e] && rec_ready[e])
        fail($sformatf("reconstruction beat given %s, before the ports open: rec%0d", when, e));
      if (cmd_ready[e] !== 1'b0 || rec_valid[e] !== 1'b0)
        fail($sformatf("port not closed %s: cmd%0d_ready %b rec%0d_valid %b", when, e, cmd_ready[e], e, rec_valid[e]));
    end
  endtask

  // PICTURE CONTROL
  // Both resets from the start. The fabric side comes out first, so it sees the
  // core reset that power-up reports in ERROR.CORE_RESET.
  task automatic power_up();
    #0.3;
    core_rst_n = 1'b0;
    repeat (4)
      @(posedge fabric_clk);
    u_ahb.release_plain();
    repeat (12)
      @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (8)
      @(posedge fabric_clk);
  endtask

  task automatic clear_power_up_error();
    u_ahb.expect_read(ERROR, CORE_RESET_BIT, "ERROR after power-up");
    u_ahb.write(ERROR, CORE_RESET_BIT);
    u_ahb.expect_read(ERROR, 32'h0, "ERROR after clearing the power-up flag");
  endtask

  function automatic logic [31:0] size_word(int columns, int rows);
    return (32'(rows) << 16) | 32'(columns);
  endfunction

  task automatic program_picture();
    u_ahb.write(PIC_SIZE, size_word(width, height));
    u_ahb.write(FORMAT, 32'(chroma_format));
    u_ahb.write(CTRL, {24'h0, engine_en, 4'h0});
  endtask

  task automatic start_picture();
    u_ahb.write(CTRL, {24'h0, engine_en, 4'h1});
    u_ahb.wait_field(CTRL, 32'h1, 32'h0, 200, "start taken");
    picture_running = 1'b1;
    rows_done_seen = 0;
    u_ahb.wait_field(STATUS, 32'h1, 32'h1, 20, "STATUS.BUSY once the start is taken");
  endtask

  function automatic bit all_finished();
    foreach (stream_finished[e])
      if (!stream_finished[e])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int progress_percent();
    longint taken = 0;
    longint total = 0;
    foreach (rec_index[e]) begin
      taken += rec_index[e];
      total += rec_count[e];
    end
    return total == 0 ? 100 : int'(100 * taken / total);
  endfunction

  task automatic wait_progress(int percent);
    while (progress_percent() < percent)
      @(posedge core_clk);
  endtask

  // Polls the progress register while the streams run: it never falls and never passes the height.
  task automatic wait_streams(bit poll);
    logic [31:0] value;

    // The per-engine state is copied at core edges, so let a restart reach it first.
    repeat (2)
      @(posedge core_clk);
    while (!all_finished()) begin
      if (poll) begin
        u_ahb.read(PROGRESS, value);
        if (int'(value[5:0]) < rows_done_seen || int'(value[5:0]) > height)
          fail($sformatf("PROGRESS.ROWS_DONE read %0d after %0d, picture height %0d", value[5:0], rows_done_seen, height));
        rows_done_seen = int'(value[5:0]);
        repeat (int'(u_ahb.next_random() % 64))
          @(posedge fabric_clk);
      end else begin
        @(posedge core_clk);
      end
    end
  endtask

  // The rows of a disabled engine count as finished for the interlock, but
  // not in PROGRESS.ROWS_DONE.
  function automatic int enabled_rows();
    int rows = 0;
    for (int r = 0; r < height; r++)
      if (engine_en[r % 4])
        rows++;
    return rows;
  endfunction

  task automatic end_picture(logic [31:0] errors);
    u_ahb.wait_field(STATUS, 32'hf1, 32'h0, 400, "STATUS once every row has finished");
    picture_running = 1'b0;
    u_ahb.expect_field(PROGRESS, 32'h3f, 32'(enabled_rows()), "PROGRESS.ROWS_DONE at the end of the picture");
    u_ahb.expect_read(ERROR, errors, "ERROR at the end of the picture");
  endtask

  task automatic report_measures();
    foreach (issue_pairs[e])
      $display("engine %0d: %0d dependent 4x4 pairs, longest issue interval %0d; %0d CTU pairs, worst CTU %0d cycles",
               e, issue_pairs[e], issue_interval[e], ctu_pairs[e], ctu_cycles[e]);
    foreach (dependent_pairs[e])
      if (dependent_pairs[e] > 0)
        $display("engine %0d: %0d dependent pairs after a larger planar or DC luma block, worst block %0d %0d cycles after the block before it, %0d over the bound",
                 e, dependent_pairs[e], dependent_pair[e], dependent_interval[e], dependent_excess[e]);
  endtask

  // RUNS
  task automatic run_picture(bit poll);
    program_picture();
    -> start_streams;
    start_picture();
    wait_streams(poll);
    end_picture(32'h0);
    report_measures();
  endtask

  // CTUs of 4x4 blocks on every engine, then CTUs of 8x4 and of 4x8 luma
  // blocks in row 1 of a second picture. The measures take in both.
  task automatic run_workload();
    logic [3:0] engines;
    int         worst_ctu = 0;
    int         worst_issue = 0;

    run_picture(1'b0);
    engines = engine_en;
    load_case("top/split_blocks");
    run_picture(1'b0);

    foreach (issue_pairs[e]) begin
      if (engines[e] && ctu_pairs[e] == 0)
        fail($sformatf("engine %0d has no two CTUs of one row, so ctu_cycles is not measured", e));
      if (engines[e] && issue_pairs[e] == 0)
        fail($sformatf("engine %0d has no dependent 4x4 blocks, so issue_interval is not measured", e));
      if (issue_interval[e] > 8)
        fail($sformatf("engine %0d issued a dependent 4x4 block %0d cycles after the block before it, over 8",
                       e, issue_interval[e]));
      if (ctu_cycles[e] > worst_ctu)
        worst_ctu = ctu_cycles[e];
      if (issue_interval[e] > worst_issue)
        worst_issue = issue_interval[e];
    end
    -> report_dependent;
    #0.01;
    $display("FIGURE ctu_cycles %0d", worst_ctu);
    $display("FIGURE issue_interval %0d", worst_issue);
  endtask

  // Square luma blocks of 8x8 to 64x64, planar and angular without
  // negative angles or side projections, with every output ready. A block
  // of N samples must leave over N/LANES cycles. The run passes whatever it
  // measures and prints the worst excess as a figure, which sign-off holds
  // to its goal.
  task automatic run_block_rate();
    int sizes [4] = '{8, 16, 32, 64};
    int beats;
    int worst_excess = 0;

    rate_blocks.delete();
    rate_fewest.delete();
    rate_most.delete();
    measure_blocks = 1'b1;
    run_picture(1'b0);
    measure_blocks = 1'b0;

    foreach (sizes[i]) begin
      beats = sizes[i] * sizes[i] / 8;
      if (!rate_blocks.exists(beats))
        fail($sformatf("no %0dx%0d luma block was measured", sizes[i], sizes[i]));
      $display("luma %0dx%0d: %0d blocks over %0d to %0d cycles, N/LANES %0d",
               sizes[i], sizes[i], rate_blocks[beats], rate_fewest[beats], rate_most[beats], 8 * beats / lanes);
      if (i == 0 || rate_most[beats] - 8 * beats / lanes > worst_excess)
        worst_excess = rate_most[beats] - 8 * beats / lanes;
    end
    $display("FIGURE luma_block_excess %0d", worst_excess);

    // Rows of dependent planar and DC blocks of 8x8, 16x16 and 32x32. The
    // figure is only printed, and a project check holds it to 0.
    load_case("top/dependent");
    run_picture(1'b0);
    -> report_dependent;
    #0.01;
    if (dependent_pairs[0] == 0)
      fail("no dependent pair after a larger planar or DC luma block was measured");
    $display("FIGURE dependent_excess %0d", dependent_excess[0]);
  endtask

  // STALE CTU_ALLOW
  // A row is held at its reconstruction port from the first beat of one CTU
  // until the engine below has ended a given CTU and 1,000 cycles more. The
  // engine's next CTU needs the held one, so it must not start on the
  // ctu_allow level that it saw before its ctu_done. If it did, it would read
  // an above-line record of the row before, and the model check of that CTU
  // names this case.
  task automatic hold_row(int held_row, int held_column, int ended_row, int ended_column, int next_row, int next_column);
    int     held = 64 * held_row + held_column;
    int     ended = 64 * ended_row + ended_column;
    int     next = 64 * next_row + next_column;
    int     held_engine = held_row % 4;
    int     next_engine = next_row % 4;
    longint hold_start = -1;
    longint hold_end = -1;
    string  name;
    string  hold_text;

    while (!ctu_ended.exists(ended)) begin
      if (hold_start < 0 && ctu_offered.exists(held)) begin
        hold_start = cycle;
        hold_ready[held_engine] = 1'b1;
        -> controls_changed;
      end
      @(posedge core_clk);
    end
    if (ctu_ended.exists(held))
      fail($sformatf("stale ctu_allow case not reached: CTU (%0d, %0d) ended at cycle %0d, before CTU (%0d, %0d) at cycle %0d",
                     held_row, held_column, ctu_ended[held], ended_row, ended_column, ctu_ended[ended]));

    name = stream_name[next_engine];
    stream_name[next_engine] = $sformatf("%s, stale ctu_allow case (CTU (%0d, %0d) waits for CTU (%0d, %0d))",
                                         name, next_row, next_column, held_row, held_column);
    -> controls_changed;
    repeat (1000)
      @(posedge core_clk);
    if (hold_start >= 0) begin
      hold_end = cycle;
      hold_ready[held_engine] = 1'b0;
      -> controls_changed;
    end

    while (!ctu_ended.exists(next))
      @(posedge core_clk);
    stream_name[next_engine] = name;
    -> controls_changed;
    if (hold_start < 0)
      hold_text = "not yet begun, so not held";
    else
      hold_text = $sformatf("held from cycle %0d to %0d", hold_start, hold_end);
    $display("stale ctu_allow case: CTU (%0d, %0d) %s, CTU (%0d, %0d) ended at cycle %0d, CTU (%0d, %0d) ran from %0d to %0d",
             held_row, held_column, hold_text, ended_row, ended_column, ctu_ended[ended],
             next_row, next_column, ctu_offered[next], ctu_ended[next]);
  endtask

  // Nine rows of one CTU. Row r may start only when row r - 1 has ended, so
  // each engine ends its row while the row above its next one has not begun.
  task automatic run_rows_picture();
    ctu_offered.delete();
    ctu_ended.delete();
    track_ctus = 1'b1;
    program_picture();
    -> start_streams;
    start_picture();
    fork
      hold_row(3, 0, 0, 0, 4, 0);
      hold_row(4, 0, 1, 0, 5, 0);
      hold_row(5, 0, 2, 0, 6, 0);
      hold_row(6, 0, 3, 0, 7, 0);
      hold_row(7, 0, 4, 0, 8, 0);
      wait_streams(1'b0);
    join
    track_ctus = 1'b0;
    end_picture(32'h0);
    report_measures();
  endtask

  // Row 1 is short and waits for row 0 at every CTU, and it finishes the
  // third column from the right while row 0 is held in the last.
  task automatic run_stall_picture();
    gap_percent   = '{default: 0};
    ready_percent = '{default: 100};
    hold_max      = '{default: 0};
    rec_period    = '{default: 0};
    rec_length    = '{default: 0};
    cmd_period    = '{default: 0};
    cmd_length    = '{default: 0};
    phase = " (stale ctu_allow picture)";
    load_case("top/stall");
    stream_name[1] = {stream_name[1], ", stale ctu_allow case (row 1 behind row 0)"};
    -> controls_changed;
    ctu_offered.delete();
    ctu_ended.delete();
    track_ctus = 1'b1;
    program_picture();
    -> start_streams;
    start_picture();
    fork
      hold_row(0, width - 1, 1, width - 3, 1, width - 2);
      wait_streams(1'b0);
    join
    track_ctus = 1'b0;
    end_picture(32'h0);
    phase = "";
  endtask

  // Engine 2 is disabled, so row 3 follows row 1 and predicts from its
  // records, while rows 0 and 1 run as usual. Row 3's output is held back
  // in about a third of the cycles.
  task automatic run_disabled_row_picture();
    gap_percent   = '{default: 0};
    ready_percent = '{100, 100, 100, 67};
    hold_max      = '{default: 0};
    rec_period    = '{default: 0};
    rec_length    = '{default: 0};
    cmd_period    = '{default: 0};
    cmd_length    = '{default: 0};
    phase = " (engine 2 disabled)";
    load_case("top/no_engine2");
    program_picture();
    -> start_streams;
    start_picture();
    wait_streams(1'b0);
    end_picture(32'h0);
    phase = "";
  endtask

  // core_rst_n alone: the ports close at once, and a start written during the
  // reset is taken after it.
  task automatic run_core_reset();
    program_picture();
    -> start_streams;
    start_picture();
    reset_in_traffic(5);
    reset_in_traffic(35);
    wait_streams(1'b0);
    end_picture(32'h0);
    test_mode_reset();
    start_row_after_reset();
  endtask

  // In test mode the synchronizer is bypassed, so core_rst_n alone must hold
  // every port closed. The monitors check the ports at every edge of the
  // reset, and a picture follows the release.
  task automatic test_mode_reset();
    phase = " (core reset in test mode)";
    @(posedge core_clk);
    #0.1;
    test_mode = 1'b1;
    repeat (4)
      @(posedge core_clk);
    #(period_ns * 0.3);
    $display("core reset with test_mode high at %0.1f ns", $realtime);
    core_rst_n = 1'b0;
    u_ahb.wait_field(ERROR, CORE_RESET_BIT, CORE_RESET_BIT, 10, "ERROR.CORE_RESET during a core reset in test mode");
    repeat (20)
      @(posedge core_clk);
    #0.1;
    test_mode = 1'b0;
    repeat (4)
      @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (8)
      @(posedge fabric_clk);
    u_ahb.write(ERROR, CORE_RESET_BIT);
    u_ahb.expect_field(ERROR, CORE_RESET_BIT, 32'h0, "ERROR.CORE_RESET cleared after the reset in test mode");

    load_case("top/restart");
    program_picture();
    -> start_streams;
    start_picture();
    wait_streams(1'b0);
    end_picture(32'h0);
    phase = "";
  endtask

  // A start held through a core reset begins a picture whose row 0 engine is
  // disabled, so engine 1 starts row 1 as soon as the reset ends, from the
  // records that the picture before the reset left. Its first above-line
  // reads then meet the engine's own store initialization after reset.
  task automatic start_row_after_reset();
    phase = " (row 1 started at the end of a core reset)";
    load_case("top/records");
    program_picture();
    -> start_streams;
    start_picture();
    wait_streams(1'b0);
    end_picture(32'h0);

    load_case("top/no_engine0");
    #(period_ns * 0.6);
    core_rst_n = 1'b0;
    u_ahb.wait_field(ERROR, CORE_RESET_BIT, CORE_RESET_BIT, 10, "ERROR.CORE_RESET during core reset");
    program_picture();
    u_ahb.write(CTRL, {24'h0, engine_en, 4'h1});
    -> start_streams;
    repeat (4)
      @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    u_ahb.wait_field(CTRL, 32'h1, 32'h0, 200, "start held through core reset taken");
    picture_running = 1'b1;
    rows_done_seen = 0;
    u_ahb.write(ERROR, CORE_RESET_BIT);
    wait_streams(1'b0);
    end_picture(32'h0);
    phase = "";
  endtask

  task automatic reset_in_traffic(int percent);
    logic [31:0] value;

    wait_progress(percent);
    #(period_ns * 0.3);
    $display("core reset at %0.1f ns, %0d%% of the reconstruction beats taken", $realtime, progress_percent());
    core_rst_n = 1'b0;
    picture_running = 1'b0;
    -> restart_streams;
    u_ahb.wait_field(ERROR, CORE_RESET_BIT, CORE_RESET_BIT, 10, "ERROR.CORE_RESET during core reset");
    u_ahb.write(ERROR, CORE_RESET_BIT);
    u_ahb.expect_field(ERROR, CORE_RESET_BIT, CORE_RESET_BIT, "ERROR.CORE_RESET after a clear while the reset is held");
    u_ahb.write(CTRL, {24'h0, engine_en, 4'h1});
    u_ahb.expect_field(CTRL, 32'h1, 32'h1, "CTRL.START pending while the core is in reset");
    repeat (10)
      @(posedge core_clk);

    // Release with the first command beat of its stream held on every command
    // stream and ready high on every reconstruction stream.
    @(posedge core_clk);
    foreach (cmd_valid[e])
      if (params[4 + 2 * e] > 0 && (cmd_valid[e] !== 1'b1 || cmd_head[e] !== 1'b1))
        fail($sformatf("cmd%0d offers no head beat at the release of core_rst_n", e));
    #0.1;
    core_rst_n = 1'b1;
    fork
      report_held_beats();
    join_none
    @(posedge fabric_clk);
    u_ahb.read(ERROR, value);
    u_ahb.wait_field(CTRL, 32'h1, 32'h0, 200, "start held through core reset taken");
    picture_running = 1'b1;
    u_ahb.write(ERROR, CORE_RESET_BIT);
    u_ahb.expect_field(ERROR, CORE_RESET_BIT, 32'h0, "ERROR.CORE_RESET cleared after the reset");
  endtask

  task automatic report_held_beats();
    bit taken [4] = '{default: 0};
    for (int edge_count = 1; edge_count <= 1000; edge_count++) begin
      @(posedge core_clk);
      foreach (cmd_valid[e])
        if (!taken[e] && cmd_valid[e] && cmd_ready[e]) begin
          taken[e] = 1'b1;
          $display("engine %0d: head beat held through the reset taken at edge %0d after core_rst_n rose", e, edge_count);
        end
    end
  endtask

  // fabric_rst_n alone: the registers return to their reset values, the
  // picture runs on, and a start still pending is lost.
  task automatic run_fabric_reset();
    run_start_sweep();
    load_case("top/short");
    program_picture();
    -> start_streams;
    start_picture();
    wait_progress(40);

    u_ahb.write(CTRL, {24'h0, engine_en, 4'h1});
    u_ahb.expect_field(CTRL, 32'h1, 32'h1, "CTRL.START pending while a picture runs");

    #(fabric_period_ns * 0.4);
    $display("fabric reset at %0.1f ns, %0d%% of the reconstruction beats taken", $realtime, progress_percent());
    u_ahb.assert_reset();
    u_ahb.write(PIC_SIZE, size_word(3, 3));
    repeat (6)
      @(posedge fabric_clk);
    u_ahb.release_with_write(FORMAT, 32'h3);
    u_ahb.expect_read(FORMAT, 32'h3, "FORMAT written in the first cycle after fabric_rst_n");
    u_ahb.expect_read(ID, ID_VALUE, "ID after fabric reset");
    u_ahb.expect_read(CTRL, 32'h0000_00f0, "CTRL after fabric reset");
    u_ahb.expect_read(PIC_SIZE, size_word(60, 34), "PIC_SIZE after fabric reset and a write during it");
    u_ahb.expect_read(ERROR, 32'h0, "ERROR after fabric reset");

    wait_streams(1'b1);
    end_picture(32'h0);

    // The start lost in the reset never begins a picture.
    repeat (300)
      @(posedge fabric_clk);
    u_ahb.expect_read(STATUS, 32'h0, "STATUS after the start pending at fabric reset");
    u_ahb.expect_read(CTRL, 32'h0000_00f0, "CTRL after the start pending at fabric reset");
  endtask

  // A fabric reset meets a start while its request crosses, at 0 to 4 fabric
  // cycles after the start write's data phase began, and once after CTRL.START
  // reads 0. The picture of the start either runs with the written
  // configuration and ends, or never starts. A new configuration and start
  // follows each time. The first picture differs from the reset values in
  // width, height and enables, and the second from the first in width.
  task automatic run_start_sweep();
    logic [31:0] value;
    int          started = 0;
    string       when;
    string       outcome;

    for (int offset = 0; offset <= 5; offset++) begin
      if (offset < 5)
        when = $sformatf("%0d.4 cycles after the start write's data phase began", offset);
      else
        when = "after CTRL.START read 0";
      phase = $sformatf(" (start met by a fabric reset %s)", when);
      u_ahb.name = {"ahb", phase};
      load_case("top/handshake");
      stream_name[0] = {stream_name[0], phase};
      -> controls_changed;
      program_picture();
      u_ahb.write(CTRL, {24'h0, engine_en, 4'h1});
      if (offset < 5) begin
        repeat (offset)
          @(posedge fabric_clk);
        #(fabric_period_ns * 0.4);
      end else begin
        u_ahb.wait_field(CTRL, 32'h1, 32'h0, 20, "start taken before the fabric reset");
      end
      u_ahb.assert_reset();
      repeat (3)
        @(posedge fabric_clk);
      u_ahb.release_plain();
      u_ahb.expect_read(CTRL, 32'h0000_00f0, "CTRL after a fabric reset during a start");

      // A request still in the synchronizers reaches the core within a few cycles.
      repeat (20)
        @(posedge fabric_clk);
      u_ahb.read(STATUS, value);
      if (value[0])
        outcome = "started";
      else
        outcome = "did not start";
      $display("start sweep, fabric reset %s: the picture %s", when, outcome);
      if (offset == 0 && value[0])
        fail("a start written in the data phase that the reset met began a picture");
      if (offset == 5 && !value[0])
        fail("a start that the core had taken was lost in the fabric reset");
      if (value[0]) begin
        started++;
        picture_running = 1'b1;
        rows_done_seen = 0;
        -> start_streams;
        wait_streams(1'b0);
        end_picture(32'h0);
      end else begin
        repeat (100)
          @(posedge fabric_clk);
        u_ahb.expect_read(STATUS, 32'h0, "STATUS after a start lost in a fabric reset");
      end

      load_case("top/restart");
      stream_name[0] = {stream_name[0], phase};
      -> controls_changed;
      program_picture();
      -> start_streams;
      start_picture();
      wait_streams(1'b0);
      end_picture(32'h0);
    end
    phase = "";
    u_ahb.name = "ahb";
    $display("start sweep: %0d of 6 starts began a picture", started);
  endtask

  task automatic run_registers();
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] value;
    logic [3:0]  command_bit;

    // Reset values, read at full rate
    addresses = '{ID, CTRL, PIC_SIZE, FORMAT, STATUS, ERROR, PROGRESS, 12'h01c};
    u_ahb.read_burst(addresses, values);
    expect_values(addresses, values, '{ID_VALUE, 32'h0000_00f0, size_word(60, 34), 32'h1, 32'h0, CORE_RESET_BIT, 32'h0, 32'h0},
                  "value after power-up");
    u_ahb.write(ERROR, CORE_RESET_BIT);

    // Unmapped words
    check_unmapped(12'h01c);
    check_unmapped(12'h020);
    check_unmapped(12'h400);
    check_unmapped(12'hffc);

    // Read-write fields, with every other bit reading 0
    u_ahb.write(CTRL, 32'hffff_fffe);
    u_ahb.expect_read(CTRL, 32'h0000_00f0, "CTRL after writing ones");
    u_ahb.write(CTRL, 32'h0000_0050);
    u_ahb.expect_read(CTRL, 32'h0000_0050, "CTRL.ENGINE_EN");
    u_ahb.write(PIC_SIZE, 32'hffff_ffff);
    u_ahb.expect_read(PIC_SIZE, 32'h003f_003f, "PIC_SIZE after writing ones");
    u_ahb.write(FORMAT, 32'hffff_ffff);
    u_ahb.expect_read(FORMAT, 32'h3, "FORMAT after writing ones");

    // Read-only registers and a clear of nothing
    u_ahb.write(ID, 32'h0);
    u_ahb.write(STATUS, 32'hffff_ffff);
    u_ahb.write(PROGRESS, 32'hffff_ffff);
    u_ahb.write(ERROR, 32'hffff_ffff);
    addresses = '{ID, STATUS, PROGRESS, ERROR};
    u_ahb.read_burst(addresses, values);
    expect_values(addresses, values, '{ID_VALUE, 32'h0, 32'h0, 32'h0}, "read-only register after a write");

    // Writes and reads at full rate
    addresses = '{PIC_SIZE, FORMAT, CTRL};
    u_ahb.write_burst(addresses, '{32'h0011_002a, 32'h2, 32'h0000_0030});
    addresses = '{CTRL, PIC_SIZE, FORMAT, ID};
    u_ahb.read_burst(addresses, values);
    expect_values(addresses, values, '{32'h0000_0030, 32'h0011_002a, 32'h2, ID_VALUE}, "after writes at full rate");

    // Transfer forms: any size is a word, and only NONSEQ or SEQ with hsel and hready counts
    u_ahb.write(PIC_SIZE, 32'h0022_0005, 3'd0);
    u_ahb.expect_read(PIC_SIZE, 32'h0022_0005, "PIC_SIZE after a byte-sized write");
    u_ahb.write(PIC_SIZE, 32'h0001_0001, 3'd2, 2'b00);
    u_ahb.write(PIC_SIZE, 32'h0001_0001, 3'd2, 2'b01);
    u_ahb.write(PIC_SIZE, 32'h0001_0001, 3'd2, 2'b10, 1'b0);
    u_ahb.write(PIC_SIZE, 32'h0001_0001, 3'd2, 2'b10, 1'b1, 1'b0);
    u_ahb.expect_read(PIC_SIZE, 32'h0022_0005, "PIC_SIZE after IDLE, BUSY, unselected and not-ready writes");
    u_ahb.write(PIC_SIZE, 32'h0003_0004, 3'd2, 2'b11);
    u_ahb.expect_read(PIC_SIZE, 32'h0003_0004, "PIC_SIZE after a SEQ write");
    u_ahb.write_then_read(FORMAT, 32'h3, value);
    if (value !== 32'h3)
      fail($sformatf("a read right behind a write of FORMAT returned 0x%08h, expected 0x00000003", value));

    // Unsupported format: the flag stays set while its cause is high
    u_ahb.write(PIC_SIZE, size_word(width, height));
    u_ahb.write(FORMAT, 32'h2);
    u_ahb.write(CTRL, {24'h0, engine_en, 4'h0});
    u_ahb.write(CTRL, {24'h0, engine_en, 4'h1});
    u_ahb.wait_field(CTRL, 32'h1, 32'h0, 200, "start of the 4:2:2 picture taken");
    u_ahb.wait_field(ERROR, 32'h1, 32'h1, 50, "ERROR.FORMAT with 4:2:2");
    u_ahb.write(ERROR, 32'h1);
    u_ahb.expect_field(ERROR, 32'h1, 32'h1, "ERROR.FORMAT after a clear while its cause is high");

    // A core reset ends that picture
    pulse_core_reset();
    u_ahb.write(ERROR, CORE_RESET_BIT);
    u_ahb.expect_field(ERROR, CORE_RESET_BIT, 32'h0, "ERROR.CORE_RESET cleared after the reset");

    // A picture with a stray residual beat, and a start and configuration writes while it runs
    program_picture();
    -> start_streams;
    start_picture();
    u_ahb.write(ERROR, 32'h1);
    u_ahb.expect_field(ERROR, 32'h1, 32'h0, "ERROR.FORMAT cleared once a 4:2:0 picture runs");
    u_ahb.write(CTRL, {24'h0, engine_en, 4'h1});
    u_ahb.expect_field(CTRL, 32'h1, 32'h1, "CTRL.START pending while a picture runs");
    u_ahb.write(PIC_SIZE, size_word(1, 1));
    u_ahb.write(FORMAT, 32'h2);
    u_ahb.write(CTRL, 32'h0);
    u_ahb.write(CTRL, 32'h1);
    addresses = '{PIC_SIZE, FORMAT, CTRL};
    u_ahb.read_burst(addresses, values);
    expect_values(addresses, values, '{size_word(1, 1), 32'h2, 32'h1}, "written while a picture runs");

    // The pending start begins the next picture as this one ends, so the row count is not polled here.
    wait_streams(1'b0);

    // The pending start begins a second picture with the configuration held at the first write.
    u_ahb.wait_field(CTRL, 32'h1, 32'h0, 400, "start pending at the end of the first picture taken");
    u_ahb.wait_field(STATUS, 32'h1, 32'h1, 20, "STATUS.BUSY in the second picture");
    rows_done_seen = 0;
    -> restart_streams;
    wait_streams(1'b1);
    command_bit = stray_engines;
    end_picture({24'h0, command_bit, 4'h0});
    u_ahb.write(ERROR, 32'hffff_ffff);
    u_ahb.expect_read(ERROR, {24'h0, command_bit, 4'h0}, "ERROR.COMMAND after a clear while its cause is high");

    // Only a core reset clears the engines' command error
    pulse_core_reset();
    u_ahb.write(ERROR, 32'hffff_ffff);
    u_ahb.expect_read(ERROR, 32'h0, "ERROR after the final core reset and clear");
  endtask

  task automatic expect_values(logic [11:0] addresses[$], logic [31:0] values[$], logic [31:0] expected[$], string what);
    foreach (addresses[i])
      if (values[i] !== expected[i])
        fail($sformatf("%s: read of 0x%03h returned 0x%08h, expected 0x%08h", what, addresses[i], values[i], expected[i]));
  endtask

  task automatic check_unmapped(logic [11:0] address);
    u_ahb.expect_read(address, 32'h0, "unmapped word");
    u_ahb.write(address, 32'hffff_ffff);
    u_ahb.expect_read(address, 32'h0, "unmapped word after a write");
  endtask

  task automatic pulse_core_reset();
    #(period_ns * 0.6);
    core_rst_n = 1'b0;
    picture_running = 1'b0;
    u_ahb.wait_field(ERROR, CORE_RESET_BIT, CORE_RESET_BIT, 10, "ERROR.CORE_RESET during core reset");
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (8)
      @(posedge fabric_clk);
  endtask

  // MAIN
  initial begin
    configure();
    load_case(case_name);
    power_up();
    $display("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns", test, seed, period_ns, fabric_period_ns);

    if (test != "registers")
      clear_power_up_error();

    case (test)
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "registers":    run_registers();
      "backpressure": run_picture(1'b1);
      "block_rate":   run_block_rate();
      "workload":     run_workload();
      "interlock": begin
        run_rows_picture();
        run_stall_picture();
        run_disabled_row_picture();
      end
      default:        run_picture(1'b0);
    endcase

    $display("test %s done at core cycle %0d", test, cycle);
    if (!bench_pkg::failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
