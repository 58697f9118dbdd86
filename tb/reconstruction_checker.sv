module reconstruction_checker #(
  parameter int DEPTH = 1 << 17,
  parameter int SALT  = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  output logic        ready,
  input  logic [79:0] data,
  input  logic [29:0] info,
  output logic        ctu_first          // the first beat of a CTU is taken at this edge
);

  // Expected beat: rec_info zero-extended to 32 bits, then rec_data
  localparam int BLOCK_LAST = 80 + 28;
  localparam int CTU_LAST   = 80 + 29;
  localparam int UNSPECIFIED = 80 + 30;  // samples not specified, rec_info alone is compared

  logic [111:0] expected [DEPTH];

  string       name = "reconstruction";
  int unsigned random_state = 32'h85eb_ca6b ^ (SALT * 32'h0101_0101);
  longint      cycle = 0;

  int count = 0;
  int index = 0;                         // next expected beat
  bit running = 0;
  bit unchecked = 0;                     // take any beats without comparing them
  int unchecked_beats = 0;
  int unspecified_beats = 0;             // beats whose samples were not compared

  // Stimulus shape
  int ready_percent = 100;
  int hold_max = 0;                      // ready keeps each random level for up to this many cycles
  int hold_left = 0;
  int stall_period = 0;
  int stall_length = 0;
  bit force_low = 0;

  // Blocks in stream order, for the dependency of consecutive blocks
  logic [127:0] commands[$];
  int           chroma_format = 1;
  int           block = 0;               // block of the next beat

  // Measurements
  longint ready_low_cycle = -1;          // last edge with ready low
  longint block_cycle = 0;               // first beat of the previous block
  bit     block_seen = 0;
  longint ctu_cycle = 0;                 // first beat of the previous CTU
  int     ctu_row = 0;
  bit     ctu_seen = 0;
  int     worst_issue_interval = 0;
  int     issue_pairs = 0;
  int     worst_ctu_cycles = 0;
  int     ctu_pairs = 0;
  int     worst_pair = 0;                // later block of the worst dependent pair

  // Dependent pairs after a luma block larger than 4x4, planar or DC
  int     lanes = 8;                     // the engine's LANES, which the bench cannot read
  int     prediction_stages = 4;         // P of the neighbor loop
  int     dependent_pairs = 0;
  int     worst_dependent_excess = 0;
  int     worst_dependent_pair = 0;
  int     worst_dependent_interval = 0;
  int     dependent_count [int];         // by the earlier block's samples
  int     dependent_fewest [int];        // excess over the bound
  int     dependent_most [int];
  bit     report_ctus = 0;               // print the cycles of every CTU measured
  int     ctu_column = 0;

  // Hold rule
  bit           holding = 0;
  logic [109:0] held_beat;

  initial ready <= 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(string reason);
    bench_pkg::fail({name, ": ", reason});
  endtask

  // LOADING
  task automatic load(string path, int beats_in_stream);
    commands.delete();
    if (beats_in_stream > DEPTH)
      fail($sformatf("%s holds %0d beats, more than the %0d the bench keeps", path, beats_in_stream, DEPTH));
    count = beats_in_stream;
    if (count == 0)
      return;

    // Bit 111 is zero on every legal line, so all ones marks a file that ends early.
    expected[count - 1] = '1;
    $readmemh(path, expected, 0, count - 1);
    if (expected[count - 1] === '1)
      fail($sformatf("%s holds fewer than %0d beats", path, count));
  endtask

  task automatic add_command(logic [127:0] command);
    commands.push_back(command);
  endtask

  // CONTROL
  task automatic start();
    running = 1'b1;
  endtask

  task automatic restart();
    index      = 0;
    block      = 0;
    block_seen = 1'b0;
    ctu_seen   = 1'b0;
    holding    = 1'b0;
  endtask

  function automatic bit finished();
    return running && index >= count;
  endfunction

  // DECODING
  function automatic string describe(logic [29:0] fields, logic [79:0] samples);
    return $sformatf("comp %0d x %0d y %0d ctu (%0d, %0d) block_last %0d ctu_last %0d data %h",
                     fields[1:0], fields[8:2], fields[15:9], fields[27:22], fields[21:16], fields[28], fields[29], samples);
  endfunction

  function automatic string describe_block(int number = block);
    logic [127:0] command;
    if (number < 0 || number >= commands.size())
      return "";
    command = commands[number];
    return $sformatf(" (comp %0d, %0dx%0d at %0d,%0d, mode %0d, cclm %0d, mip %0d mode %0d transpose %0d, ref_idx %0d)",
                     command[1:0], 1 << command[18:16], 1 << command[21:19], command[8:2], command[15:9],
                     command[28:22], command[30:29], command[31], command[35:32], command[36], command[38:37]);
  endfunction

  function automatic string differing_samples(logic [79:0] wanted, logic [79:0] seen);
    string text = "";
    for (int k = 0; k < 8; k++)
      if (wanted[10 * k +: 10] != seen[10 * k +: 10])
        text = {text, $sformatf(" %0d", k)};
    return text == "" ? " in rec_info" : {" in samples", text};
  endfunction

  function automatic bit overlaps(int ax0, int ax1, int ay0, int ay1, int bx0, int bx1, int by0, int by1);
    return ax0 < bx1 && bx0 < ax1 && ay0 < by1 && by0 < ay1;
  endfunction

  // Whether block later reads samples of block earlier: its reference lines (all
  // lines up to the one it uses), or for CCLM the luma that it downsamples.
  function automatic bit depends(logic [127:0] earlier, logic [127:0] later);
    int ax, ay, aw, ah;
    int bx, by, bw, bh;
    int distance;
    int scale_x, scale_y;

    if (earlier[51:40] != later[51:40])
      return 1'b0;

    ax = earlier[8:2];
    ay = earlier[15:9];
    aw = 1 << earlier[18:16];
    ah = 1 << earlier[21:19];
    bx = later[8:2];
    by = later[15:9];
    bw = 1 << later[18:16];
    bh = 1 << later[21:19];

    if (earlier[1:0] == later[1:0]) begin
      distance = later[1:0] != 0 ? 0 : later[38:37] == 2 ? 3 : int'(later[38:37]);
      return overlaps(ax, ax + aw, ay, ay + ah, bx - 1 - distance, bx + 2 * bw, by - 1 - distance, by)
          || overlaps(ax, ax + aw, ay, ay + ah, bx - 1 - distance, bx, by - 1 - distance, by + 2 * bh);
    end

    if (earlier[1:0] == 0 && later[30:29] != 0) begin
      scale_x = chroma_format == 1 || chroma_format == 2 ? 2 : 1;
      scale_y = chroma_format == 1 ? 2 : 1;
      return overlaps(ax, ax + aw, ay, ay + ah,
                      scale_x * bx - 4, scale_x * (bx + 2 * bw), scale_y * by - 4, scale_y * (by + 2 * bh));
    end

    return 1'b0;
  endfunction

  function automatic bit is_4x4(logic [127:0] command);
    return command[18:16] == 2 && command[21:19] == 2;
  endfunction

  function automatic bit planar_or_dc(logic [127:0] command);
    return command[1:0] == 0 && command[28:22] <= 1 && command[30:29] == 0 && !command[31] && command[38:37] == 0;
  endfunction

  // Dependent interval, first beat to first beat. Of planar and DC, only a
  // DC successor spends cycles before its first beat, one less than its
  // boundary sums.
  function automatic int dependent_bound(logic [127:0] earlier, logic [127:0] later);
    int samples = (1 << earlier[18:16]) * (1 << earlier[21:19]);
    int longer = 1 << (later[18:16] > later[21:19] ? later[18:16] : later[21:19]);
    int sums = longer / lanes > 1 ? longer / lanes : 1;
    return 2 + prediction_stages + samples / lanes + (later[28:22] == 1 ? sums - 1 : 0);
  endfunction

  // MEASUREMENT
  task automatic note_block_start();
    int interval;
    int excess;
    int samples;

    if (block_seen && block < commands.size() && is_4x4(commands[block]) && is_4x4(commands[block - 1])
        && depends(commands[block - 1], commands[block]) && ready_low_cycle < block_cycle) begin
      interval = int'(cycle - block_cycle);
      issue_pairs++;
      if (interval > worst_issue_interval) begin
        worst_issue_interval = interval;
        worst_pair           = block;
      end
    end
    if (block_seen && block < commands.size() && !is_4x4(commands[block - 1])
        && planar_or_dc(commands[block - 1]) && planar_or_dc(commands[block])
        && depends(commands[block - 1], commands[block]) && ready_low_cycle < block_cycle) begin
      interval = int'(cycle - block_cycle);
      excess = interval - dependent_bound(commands[block - 1], commands[block]);
      if (dependent_pairs == 0 || excess > worst_dependent_excess) begin
        worst_dependent_excess   = excess;
        worst_dependent_pair     = block;
        worst_dependent_interval = interval;
      end
      dependent_pairs++;

      samples = (1 << commands[block - 1][18:16]) * (1 << commands[block - 1][21:19]);
      if (!dependent_count.exists(samples)) begin
        dependent_count[samples]  = 0;
        dependent_fewest[samples] = excess;
        dependent_most[samples]   = excess;
      end
      dependent_count[samples]++;
      if (excess < dependent_fewest[samples])
        dependent_fewest[samples] = excess;
      if (excess > dependent_most[samples])
        dependent_most[samples] = excess;
    end
    block_cycle = cycle;
    block_seen  = 1'b1;
  endtask

  task automatic note_ctu_start(int row, int column);
    int interval;

    if (ctu_seen && row == ctu_row && ready_low_cycle < ctu_cycle) begin
      interval = int'(cycle - ctu_cycle);
      ctu_pairs++;
      if (report_ctus)
        $display("%s: CTU (%0d, %0d) %0d cycles from its first beat to that of the next", name, ctu_row, ctu_column, interval);
      if (interval > worst_ctu_cycles)
        worst_ctu_cycles = interval;
    end
    ctu_cycle  = cycle;
    ctu_row    = row;
    ctu_column = column;
    ctu_seen   = 1'b1;
  endtask

  task automatic report_dependent();
    foreach (dependent_count[samples])
      $display("%s: %0d dependent pairs after a planar or DC luma block of %0d samples, %0d to %0d cycles over the bound",
               name, dependent_count[samples], samples, dependent_fewest[samples], dependent_most[samples]);
  endtask

  // CHECK
  assign ctu_first = rst_n && valid && ready && running && !unchecked && index < count && (index == 0 || expected[index - 1][CTU_LAST]);

  always @(posedge clk) begin
    cycle++;
    if (!ready)
      ready_low_cycle = cycle;

    if (holding && rst_n && (!valid || {info, data} != held_beat))
      fail($sformatf("beat %0d withdrawn or changed while ready was low: offered %s, now valid %0d %s",
                     index, describe(held_beat[109:80], held_beat[79:0]), valid, describe(info, data)));
    holding = rst_n && valid && !ready;
    held_beat = {info, data};

    if (rst_n && valid && ready && unchecked) begin
      unchecked_beats++;
    end else if (rst_n && valid && ready) begin
      if (!running || index >= count)
        fail($sformatf("beat %0d beyond the %0d expected: %s", index, count, describe(info, data)));
      if (expected[index][111] != 0
          || info != expected[index][109:80]
          || (!expected[index][UNSPECIFIED] && data != expected[index][79:0]))
        fail($sformatf("beat %0d of block %0d%s mismatches%s\n  expected %s\n  received %s", index, block,
                       describe_block(), differing_samples(expected[index][79:0], data),
                       describe(expected[index][109:80], expected[index][79:0]), describe(info, data)));
      if (expected[index][UNSPECIFIED])
        unspecified_beats++;

      if (index == 0 || expected[index - 1][BLOCK_LAST])
        note_block_start();
      if (index == 0 || expected[index - 1][CTU_LAST])
        note_ctu_start(int'(expected[index][80 + 27 -: 6]), int'(expected[index][80 + 21 -: 6]));
      if (expected[index][BLOCK_LAST])
        block++;
      index++;
    end

    // Next ready level
    if (force_low || (stall_period > 0 && (cycle % stall_period) < stall_length)) begin
      ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      ready <= 1'b1;
    end else if (hold_max == 0) begin
      ready <= int'(next_random() % 100) < ready_percent;
    end else if (hold_left > 0) begin
      hold_left--;
    end else begin
      ready <= int'(next_random() % 100) < ready_percent;
      hold_left = int'(next_random() % hold_max);
    end
  end

endmodule
