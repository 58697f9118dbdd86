module intra_engine_tb;

  // CLOCK AND RESET
  real    period_ns = 1.111;
  logic   core_clk = 1'b0;
  logic   core_rst_n = 1'b0;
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

  always @(posedge core_clk)
    cycle++;

  // DESIGN
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_head;
  logic [127:0] cmd_data;
  logic         rec_valid;
  logic         rec_ready;
  logic [79:0]  rec_data;
  logic [29:0]  rec_info;
  logic         above_req;
  logic         above_write;
  logic [10:0]  above_addr;
  logic [127:0] above_wdata;
  logic         above_grant;
  logic         above_rvalid;
  logic [127:0] above_rdata;
  logic         ctu_allow;
  logic         ctu_done;
  logic [5:0]   cfg_width_ctus = 6'd1;
  logic [1:0]   cfg_chroma_format = 2'd1;
  logic         cfg_enable = 1'b1;
  logic         stat_busy;
  logic [1:0]   stat_error;
  logic [7:0]   scan_out;
  logic         ctu_first;

  intra_engine dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_head          (cmd_head),
    .cmd_data          (cmd_data),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .rec_info          (rec_info),
    .above_req         (above_req),
    .above_write       (above_write),
    .above_addr        (above_addr),
    .above_wdata       (above_wdata),
    .above_grant       (above_grant),
    .above_rvalid      (above_rvalid),
    .above_rdata       (above_rdata),
    .ctu_allow         (ctu_allow),
    .ctu_done          (ctu_done),
    .cfg_width_ctus    (cfg_width_ctus),
    .cfg_chroma_format (cfg_chroma_format),
    .cfg_enable        (cfg_enable),
    .stat_busy         (stat_busy),
    .stat_error        (stat_error),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // STREAMS AND ABOVE LINE
  command_driver #(.SALT(11)) u_command (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .valid (cmd_valid),
    .head  (cmd_head),
    .data  (cmd_data),
    .ready (cmd_ready)
  );

  reconstruction_checker #(.SALT(12)) u_reconstruction (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .valid     (rec_valid),
    .ready     (rec_ready),
    .data      (rec_data),
    .info      (rec_info),
    .ctu_first (ctu_first)
  );

  above_line_responder #(.SALT(13)) u_above (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .width_ctus (cfg_width_ctus),
    .req        (above_req),
    .write      (above_write),
    .addr       (above_addr),
    .wdata      (above_wdata),
    .grant      (above_grant),
    .rvalid     (above_rvalid),
    .rdata      (above_rdata),
    .ctu_allow  (ctu_allow),
    .ctu_done   (ctu_done)
  );

  // RUN SETTINGS
  string       test = "workload";
  string       case_name;
  string       more_cases[$];          // played after the first, each after its own reset
  string       repeated_cases[$];      // played after those, each twice, with no reset before the second time
  string       folder;
  string       case_root = "tests/cases";
  int          seed = 1;
  longint      timeout_cycles = 3_000_000;
  int          watchdog_cycles = 40_000;

  logic [31:0] params [5];
  int          ctu_count = 0;
  int          head_beats[$];
  bit          check_interval = 0;     // dependent 4x4 blocks must issue at most 8 cycles apart
  int          ring_target = 0;        // residual words the ring must reach
  logic [1:0]  error_allowed = 2'b00;  // stat_error bits that may be set now
  int          error_beat = -1;        // first command beat of the case with a command error
  bit          busy_seen = 0;

  task automatic fail(string reason);
    bench_pkg::fail({test, ": ", reason});
  endtask

  // Command errors of a 4:2:0 stream
  function automatic bit command_error(logic [127:0] command);
    int largest = command[1:0] == 2'd0 ? 6 : 5;
    int log2w = int'(command[18:16]);
    int log2h = int'(command[21:19]);
    return command[1:0] == 2'd3 || log2w < 2 || log2h < 2 || log2w > largest || log2h > largest
        || (command[1:0] != 2'd0 && log2w + log2h < 4);
  endfunction

  task automatic configure();
    void'($value$plusargs("test=%s", test));
    case (test)
      // CTUs of 8x4 and of 4x8 luma blocks follow those of 4x4 blocks, on
      // reference line 0 and then on lines 1 and 2.
      "workload": begin
        case_name  = "engine/workload";
        more_cases = '{"engine/split_blocks", "engine/split_lines"};
      end
      "refline": begin
        case_name  = "engine/mrl";
        more_cases = '{"engine/mrl_left"};
      end
      "cclm": begin
        case_name      = "engine/cclm";
        more_cases     = '{"engine/cclm_order"};
        repeated_cases = '{"engine/repeat"};
      end
      "edge": begin
        case_name  = "engine/edge";
        more_cases = '{"engine/cut"};
      end
      "pdpc":         case_name = "engine/pdpc4";
      "backpressure": case_name = "engine/cclm";
      "reset":        case_name = "engine/ring";
      "errors":       case_name = "engine/pdpc4";
      default:        case_name = {"engine/", test};
    endcase
    if ($value$plusargs("case=%s", case_name)) begin
      more_cases.delete();
      repeated_cases.delete();
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("lanes=%d", u_reconstruction.lanes));

    u_command.random_state        ^= 32'(seed) * 32'h2545_f491;
    u_reconstruction.random_state ^= 32'(seed) * 32'h9e37_79b9;
    u_above.random_state          ^= 32'(seed) * 32'h6c8e_9cf5;

    u_above.latency_min = 2;
    u_above.latency_max = 8;
    case (test)
      // The top returns read data two cycles after the grant.
      "workload": begin
        u_above.grant_wait_max       = 3;
        u_above.latency_max          = 2;
        u_reconstruction.report_ctus = 1'b1;
      end
      "refline", "pdpc": begin
        check_interval = 1'b1;
      end
      // Every ctu_allow update lowers the level that was high before it.
      "corner": begin
        u_above.grant_wait_max = 6;
        u_above.allow_hold_min = 20;
        u_above.allow_hold_max = 300;
        u_reconstruction.ready_percent = 90;
      end
      // Each stall is long enough for the front end to fill the ring, and
      // the reconstruction port drains it at full rate in between.
      "ring": begin
        u_reconstruction.stall_period = 6000;
        u_reconstruction.stall_length = 2000;
        ring_target = 1000;
      end
      "backpressure": begin
        u_command.gap_percent          = 35;
        u_command.stall_period         = 5000;
        u_command.stall_length         = 1500;
        u_reconstruction.ready_percent = 50;
        u_reconstruction.hold_max      = 20;
        u_reconstruction.stall_period  = 3700;
        u_reconstruction.stall_length  = 900;
        u_above.grant_wait_max         = 6;
        u_above.allow_hold_max         = 100;
      end
      default: begin
        u_command.gap_percent          = 10;
        u_reconstruction.ready_percent = 85;
        u_above.grant_wait_max         = 4;
        u_above.allow_hold_max         = 50;
      end
    endcase

    // Overrides for diagnosis
    void'($value$plusargs("grant_wait_max=%d", u_above.grant_wait_max));
    void'($value$plusargs("latency_max=%d", u_above.latency_max));
    void'($value$plusargs("allow_hold_max=%d", u_above.allow_hold_max));
    void'($value$plusargs("ready_percent=%d", u_reconstruction.ready_percent));
    void'($value$plusargs("gap_percent=%d", u_command.gap_percent));
  endtask

  // CASE LOADING
  task automatic load_case();
    logic [128:0] beat;

    folder = {case_root, "/", case_name, "/"};
    head_beats.delete();
    ctu_count = 0;
    error_beat = -1;
    params[4] = '1;
    $readmemh({folder, "params.hex"}, params);
    if (params[4] !== 32'h600)
      fail($sformatf("%sparams.hex is missing or does not end with the 1536 above-line words", folder));

    u_command.name        = "command stream";
    u_reconstruction.name = "reconstruction stream";
    u_command.load({folder, "cmd.hex"}, int'(params[2]));
    u_reconstruction.load({folder, "rec.hex"}, int'(params[3]));
    u_reconstruction.chroma_format = int'(params[1]);
    u_above.load({folder, "above_init.hex"}, {folder, "above_final.hex"});

    for (int i = 0; i < u_command.count; i++) begin
      beat = u_command.beat(i);
      if (beat[128]) begin
        head_beats.push_back(i);
        u_reconstruction.add_command(beat[127:0]);
        if (beat[39])
          ctu_count++;
        if (error_beat < 0 && command_error(beat[127:0]))
          error_beat = i;
      end
    end

    cfg_width_ctus    = 6'(params[0]);
    cfg_chroma_format = 2'(params[1]);
    $display("case %s: width %0d CTUs, chroma format %0d, %0d command beats, %0d blocks, %0d reconstruction beats, %0d CTUs",
             case_name, params[0], params[1], params[2], head_beats.size(), params[3], ctu_count);
  endtask

  // RESET
  // The sequence drives its inputs a little after the edge, so the design and
  // the bench's own monitors sample them at the next edge alike.
  task automatic wait_edges(int edges);
    repeat (edges)
      @(posedge core_clk);
    #0.1;
  endtask

  // The streams keep offering through reset, so a beat is waiting in the first
  // cycle after the release.
  task automatic hold_reset(int edges);
    wait_edges(1);
    core_rst_n = 1'b0;
    wait_edges(edges);
    core_rst_n = 1'b1;
  endtask

  task automatic restart_streams();
    u_command.restart();
    u_reconstruction.restart();
    u_above.reload();
    u_above.done_count = 0;
  endtask

  // MONITORS
  int     reset_edges = 0;               // edges that sampled core_rst_n low, this one included
  int     release_edges = 0;             // edges that sampled core_rst_n high since it rose
  longint last_progress = 0;
  int     residuals_in_flight = 0;
  int     ring_peak = 0;
  int     rec_taken = 0;
  bit     lost_command = 0;              // beats that passed at the first edge of the last reset
  bit     lost_head = 0;
  bit     lost_reconstruction = 0;
  bit     hold_commands = 0;             // the engine must take no command and send nothing
  logic [29:0] last_info = '0;           // rec_info of the last beat taken

  always @(posedge core_clk) begin
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    release_edges = core_rst_n ? release_edges + 1 : 0;

    // Port gate
    // A beat can still pass at the first edge that samples core_rst_n low and
    // is lost there. From the second such edge the pin's reset register closes
    // both ports, and cmd_ready stays low through the second edge that samples
    // core_rst_n high, because the front end leaves reset only at that edge.
    if ((reset_edges >= 2 || release_edges == 1 || release_edges == 2) && cmd_ready)
      fail($sformatf("cmd_ready high at %s (cmd_valid %b)",
                     reset_edges > 0 ? $sformatf("edge %0d with core_rst_n low", reset_edges)
                                     : $sformatf("edge %0d after core_rst_n rose", release_edges),
                     cmd_valid));
    if (reset_edges == 1) begin
      lost_command = cmd_valid && cmd_ready;
      lost_head = cmd_head;
      lost_reconstruction = rec_valid && rec_ready;
    end
    if ((reset_edges >= 2 || release_edges == 1) && rec_valid)
      fail($sformatf("rec_valid high at %s (rec_ready %b)",
                     reset_edges > 0 ? $sformatf("edge %0d with core_rst_n low", reset_edges)
                                     : "the first edge after core_rst_n rose",
                     rec_ready));

    // The reset pin is registered like every other input and the outputs come
    // from flops, so the outputs are low from the second edge that sees reset.
    if (reset_edges >= 3 && (cmd_ready || rec_valid || above_req || ctu_done || stat_busy || stat_error != 0))
      fail($sformatf("edge %0d of reset: cmd_ready %b rec_valid %b above_req %b ctu_done %b stat_busy %b stat_error %b",
                     reset_edges, cmd_ready, rec_valid, above_req, ctu_done, stat_busy, stat_error));

    if (core_rst_n && reset_edges == 0 && cycle > 2) begin
      if ((stat_error & ~error_allowed & ~(error_beat >= 0 && u_command.index > error_beat ? 2'b10 : 2'b00)) != 0)
        fail($sformatf("stat_error %b raised", stat_error));
      if (hold_commands && (cmd_ready || rec_valid))
        fail($sformatf("cmd_ready %b rec_valid %b with chroma format %0d (%0d command beats taken)",
                       cmd_ready, rec_valid, cfg_chroma_format, u_command.accepted));
      if (stat_busy)
        busy_seen = 1'b1;
    end

    if (ctu_first && !u_above.allow_seen)
      fail("first reconstruction beat of a CTU without ctu_allow since the last ctu_done");

    if (core_rst_n && ((cmd_valid && cmd_ready) || (rec_valid && rec_ready) || above_grant))
      last_progress = cycle;
    if (cycle - last_progress > watchdog_cycles)
      fail($sformatf("watchdog: no transfer for %0d cycles (command beat %0d of %0d, reconstruction beat %0d of %0d, %0d CTUs done, cmd_valid %b cmd_ready %b rec_valid %b above_req %b ctu_allow %b stat_busy %b)",
                     watchdog_cycles, u_command.index, u_command.count, u_reconstruction.index, u_reconstruction.count,
                     u_above.done_count, cmd_valid, cmd_ready, rec_valid, above_req, ctu_allow, stat_busy));
    if (cycle > timeout_cycles)
      fail($sformatf("time-out after %0d cycles", cycle));

    if (core_rst_n && rec_valid && rec_ready) begin
      rec_taken++;
      last_info = rec_info;
    end
    residuals_in_flight = u_command.residuals_accepted - rec_taken;
    if (residuals_in_flight > ring_peak)
      ring_peak = residuals_in_flight;
  end

  // STREAM RUNS
  task automatic wait_for_stream();
    while (!(u_command.finished() && u_reconstruction.finished() && u_above.done_count == ctu_count))
      wait_edges(1);
    wait_edges(64);
    if (stat_busy)
      fail("stat_busy still high 64 cycles after the last beat");
    if (!u_command.finished() || !u_reconstruction.finished())
      fail("stream state changed after the end");
    u_above.compare_final();
  endtask

  task automatic report_measures();
    $display("%0d dependent 4x4 pairs, longest issue interval %0d cycles (block %0d); %0d CTU pairs, worst CTU %0d cycles",
             u_reconstruction.issue_pairs, u_reconstruction.worst_issue_interval, u_reconstruction.worst_pair,
             u_reconstruction.ctu_pairs, u_reconstruction.worst_ctu_cycles);
    if (u_reconstruction.dependent_pairs > 0)
      $display("%0d dependent pairs after a larger planar or DC luma block, worst block %0d%s %0d cycles after block %0d%s, %0d over the bound",
               u_reconstruction.dependent_pairs, u_reconstruction.worst_dependent_pair,
               u_reconstruction.describe_block(u_reconstruction.worst_dependent_pair),
               u_reconstruction.worst_dependent_interval, u_reconstruction.worst_dependent_pair - 1,
               u_reconstruction.describe_block(u_reconstruction.worst_dependent_pair - 1),
               u_reconstruction.worst_dependent_excess);
  endtask

  // The measures and checks take in every case played so far.
  task automatic check_stream();
    report_measures();

    if (!busy_seen)
      fail("stat_busy never rose");

    // The figures follow the last case. The dependent excess is only
    // printed, and a project check holds it to 0.
    if (test == "workload" && more_cases.size() == 0) begin
      if (u_reconstruction.ctu_pairs == 0)
        fail("the workload holds no two CTUs of one row, so ctu_cycles is not measured");
      if (u_reconstruction.issue_pairs == 0)
        fail("the workload holds no dependent 4x4 blocks, so issue_interval is not measured");
      if (u_reconstruction.dependent_pairs == 0)
        fail("the workload holds no dependent pair after a larger planar or DC luma block, so dependent_excess is not measured");
      u_reconstruction.report_dependent();
      $display("FIGURE ctu_cycles %0d", u_reconstruction.worst_ctu_cycles);
      $display("FIGURE issue_interval %0d", u_reconstruction.worst_issue_interval);
      $display("FIGURE dependent_excess %0d", u_reconstruction.worst_dependent_excess);
    end

    if (check_interval) begin
      if (u_reconstruction.issue_pairs == 0)
        fail("the case holds no dependent 4x4 blocks seen with rec_ready high");
      if (u_reconstruction.worst_issue_interval > 8)
        fail($sformatf("dependent 4x4 block %0d%s issued %0d cycles after block %0d%s, over 8",
                       u_reconstruction.worst_pair, u_reconstruction.describe_block(u_reconstruction.worst_pair),
                       u_reconstruction.worst_issue_interval, u_reconstruction.worst_pair - 1,
                       u_reconstruction.describe_block(u_reconstruction.worst_pair - 1)));
    end

    if (ring_target > 0) begin
      $display("residual beats held ahead of the reconstruction port: at most %0d", ring_peak);
      if (ring_peak < ring_target)
        fail($sformatf("the residual ring held at most %0d words, short of the %0d that a near-full ring needs",
                       ring_peak, ring_target));
    end
  endtask

  // The previous case's streams are finished, so nothing is offered when the
  // reset is asserted.
  task automatic next_case(string name);
    wait_edges(1);
    core_rst_n = 1'b0;
    case_name = name;
    load_case();
    u_command.restart();
    u_reconstruction.restart();
    u_above.done_count = 0;
    wait_edges(8);
    core_rst_n = 1'b1;
  endtask

  // The same streams again with no reset between, as when a picture starts
  // at the coordinates of the last CTU of the one before. The above line is
  // as the case began, since the rows above would have written it again.
  task automatic next_picture();
    $display("case %s again, with no reset", case_name);
    u_command.restart();
    u_reconstruction.restart();
    u_above.reload();
    u_above.done_count = 0;
  endtask

  task automatic run_stream();
    u_command.start();
    u_reconstruction.start();
    hold_reset(8);
    wait_for_stream();
    check_stream();

    while (more_cases.size() > 0) begin
      next_case(more_cases.pop_front());
      wait_for_stream();
      check_stream();
    end

    while (repeated_cases.size() > 0) begin
      next_case(repeated_cases.pop_front());
      wait_for_stream();
      check_stream();
      next_picture();
      wait_for_stream();
      check_stream();
    end
  endtask

  // Two resets in mid-traffic, each at a point given by the beats already taken.
  task automatic run_resets();
    int     point;
    int     taken_before;
    int     gap_percent;
    int     waited;
    longint release_cycle;

    u_command.start();
    u_reconstruction.start();
    hold_reset(8);

    for (int i = 0; i < 2; i++) begin
      point = u_reconstruction.count * (i == 0 ? 3 : 6) / 10;
      while (u_reconstruction.index < point)
        wait_edges(1);
      repeat (int'(u_command.next_random() % 40))
        wait_edges(1);

      // Assert the reset where a beat passes at its first edge, a block command
      // the first time and a residual beat the second. A reconstruction beat is
      // offered there too where one comes within 2,000 cycles.
      waited = 0;
      while (!(cmd_valid && cmd_ready && cmd_head == (i == 0) && (rec_valid || waited >= 2000))) begin
        wait_edges(1);
        waited++;
      end
      $display("core reset at cycle %0d, reconstruction beat %0d, command beat %0d",
               cycle, u_reconstruction.index, u_command.index);
      core_rst_n = 1'b0;
      restart_streams();
      gap_percent = u_command.gap_percent;
      u_command.gap_percent = 0;
      wait_edges(3 + i * 4);
      $display("passed at the first reset edge and lost: command beat %0d (head %0d), reconstruction beat %0d",
               lost_command, lost_head, lost_reconstruction);

      // The first beat of the restarted stream waits through the release.
      if (cmd_valid !== 1'b1 || cmd_head !== 1'b1)
        fail("no head beat offered at the release of core_rst_n");
      core_rst_n = 1'b1;
      taken_before = u_command.accepted;
      release_cycle = cycle;
      while (u_command.accepted == taken_before)
        wait_edges(1);
      u_command.gap_percent = gap_percent;
      $display("head beat held through the reset taken %0d cycles after core_rst_n rose", cycle - release_cycle);
    end

    wait_for_stream();
  endtask

  // ERRORS
  task automatic expect_error(logic [1:0] bits, int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      wait_edges(1);
      if ((stat_error & bits) == bits)
        return;
    end
    fail($sformatf("%s: stat_error is %b %0d cycles later, expected bits %b", what, stat_error, cycles, bits));
  endtask

  task automatic wait_command_taken(int cycles, string what);
    for (int i = 0; i < cycles; i++) begin
      wait_edges(1);
      if (u_command.finished())
        return;
    end
    fail($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, u_command.index, u_command.count, cycles));
  endtask

  task automatic error_case(string name);
    int unspecified_before = u_reconstruction.unspecified_beats;

    next_case(name);
    error_allowed = 2'b00;
    wait_for_stream();
    $display("case %s: %0d reconstruction beats checked on rec_info alone, stat_error %b",
             name, u_reconstruction.unspecified_beats - unspecified_before, stat_error);
    if (error_beat >= 0 && stat_error != 2'b10)
      fail($sformatf("%s: stat_error %b after the stream, expected 10", name, stat_error));
  endtask

  // One block command with its residual beats, alone after a reset
  task automatic single_block(logic [127:0] command);
    int beats;

    wait_edges(1);
    core_rst_n = 1'b0;
    wait_edges(1);
    u_command.clear();
    error_beat = -1;
    u_command.append(1'b1, command);
    beats = ((1 << command[18:16]) * (1 << command[21:19]) + 7) / 8;
    for (int i = 0; i < beats; i++)
      u_command.append(1'b0, '0);
    u_command.restart();
    wait_edges(3);
    error_allowed = 2'b00;
    core_rst_n = 1'b1;
    wait_edges(1);
  endtask

  task automatic illegal_block(logic [1:0] comp, logic [2:0] log2w, logic [2:0] log2h, string what);
    logic [127:0] command;

    command        = '0;
    command[1:0]   = comp;
    command[18:16] = log2w;
    command[21:19] = log2h;
    command[28:22] = 7'd1;
    single_block(command);
    error_allowed = 2'b10;
    expect_error(2'b10, 300, what);
    wait_command_taken(3000, what);
  endtask

  // A MIP mode above the size class's range is not a command error. Its
  // prediction is not specified, so only the block's framing is checked.
  task automatic mip_above_range(logic [2:0] log2w, logic [2:0] log2h, logic [3:0] mip_mode, logic transpose);
    logic [127:0] command;
    int           beats_before;
    int           beats;
    string        what;

    what = $sformatf("%0dx%0d MIP block with mode %0d", 1 << log2w, 1 << log2h, mip_mode);
    command        = '0;
    command[18:16] = log2w;
    command[21:19] = log2h;
    command[31]    = 1'b1;
    command[35:32] = mip_mode;
    command[36]    = transpose;
    beats = (1 << log2w) * (1 << log2h) / 8;
    beats_before = u_reconstruction.unchecked_beats;
    single_block(command);
    wait_command_taken(3000, what);
    for (int i = 0; i < 3000 && u_reconstruction.unchecked_beats - beats_before < beats; i++)
      wait_edges(1);
    wait_edges(50);
    if (u_reconstruction.unchecked_beats - beats_before != beats)
      fail($sformatf("%s: %0d reconstruction beats, expected %0d", what, u_reconstruction.unchecked_beats - beats_before, beats));
    if (!last_info[28] || last_info[1:0] != 2'd0 || int'(last_info[8:2]) != (1 << log2w) - 8
        || int'(last_info[15:9]) != (1 << log2h) - 1)
      fail($sformatf("%s: last beat's rec_info %h is not the block's last beat with block_last", what, last_info));
    if (stat_error != 2'b00)
      fail($sformatf("%s: stat_error %b", what, stat_error));
  endtask

  task automatic run_errors();
    int count;
    int unsupported_formats[3] = '{2, 0, 3};

    // Unsupported chroma formats: every code but 4:2:0, each after its own
    // reset, with the case's stream offered
    u_command.start();
    u_reconstruction.start();
    foreach (unsupported_formats[i]) begin
      int format = unsupported_formats[i];
      wait_edges(1);
      core_rst_n = 1'b0;
      wait_edges(1);
      error_allowed = 2'b00;
      cfg_chroma_format = 2'(format);
      wait_edges(4);
      error_allowed = 2'b01;
      hold_commands = 1'b1;
      core_rst_n = 1'b1;
      expect_error(2'b01, 300, $sformatf("chroma format %0d", format));
      wait_edges(200);
      if (stat_error != 2'b01)
        fail($sformatf("stat_error %b with chroma format %0d held, expected 01", stat_error, format));
      if (stat_busy)
        fail($sformatf("stat_busy high with chroma format %0d and no command taken", format));
    end

    // Setting 4:2:0 lets the waiting stream start
    hold_commands = 1'b0;
    cfg_chroma_format = 2'(params[1]);
    for (int i = 0; i < 2000 && u_reconstruction.index < 8; i++)
      wait_edges(1);
    if (u_reconstruction.index < 8)
      fail($sformatf("%0d reconstruction beats 2000 cycles after chroma format 1 was set", u_reconstruction.index));
    wait_edges(1);
    core_rst_n = 1'b0;
    restart_streams();

    // Stray residual beats, dropped with the stream kept framed
    wait_edges(1);
    core_rst_n = 1'b0;
    wait_edges(1);
    error_allowed = 2'b00;
    cfg_chroma_format = 2'(params[1]);
    count = head_beats.size();
    u_command.stray_before = '{head_beats[0], head_beats[count / 2], head_beats[count - 1]};
    u_command.start();
    u_reconstruction.start();
    wait_edges(4);
    core_rst_n = 1'b1;
    while (u_command.strays_accepted == 0)
      wait_edges(1);
    error_allowed = 2'b10;
    expect_error(2'b10, 300, "stray residual beat");
    wait_for_stream();
    if (u_command.strays_accepted != 3)
      fail($sformatf("%0d of 3 stray residual beats taken", u_command.strays_accepted));

    // Command errors, cclm fields and luma fields on chroma among legal
    // blocks, each command beat offered as soon as cmd_ready allows. A hang
    // fails within 5,000 cycles.
    u_command.gap_percent = 0;
    watchdog_cycles = 5000;
    error_case("engine/illegal_size");
    error_case("engine/cclm_field");
    error_case("engine/luma_fields");
    watchdog_cycles = 40_000;

    // Illegal commands, each after its own reset
    u_reconstruction.unchecked = 1'b1;
    illegal_block(2'd3, 3'd2, 3'd2, "component 3");
    illegal_block(2'd0, 3'd7, 3'd2, "luma width 128");
    illegal_block(2'd0, 3'd2, 3'd1, "luma height 2");
    if (params[1] == 1)
      illegal_block(2'd1, 3'd6, 3'd2, "chroma width 64 at 4:2:0");
    $display("%0d reconstruction beats of illegal blocks taken unchecked", u_reconstruction.unchecked_beats);
    mip_above_range(3'd4, 3'd4, 4'd6, 1'b0);
    mip_above_range(3'd5, 3'd4, 4'd7, 1'b1);

    // Reset clears the flags
    wait_edges(1);
    core_rst_n = 1'b0;
    wait_edges(1);
    error_allowed = 2'b00;
    wait_edges(4);
    core_rst_n = 1'b1;
    wait_edges(20);
  endtask

  // MAIN
  initial begin
    configure();
    load_case();
    $display("test %s, seed %0d, core_clk %0.3f ns", test, seed, period_ns);

    case (test)
      "reset":  run_resets();
      "errors": run_errors();
      default:  run_stream();
    endcase

    $display("test %s done at cycle %0d", test, cycle);
    if (!bench_pkg::failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
