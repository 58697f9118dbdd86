// Row engine: reconstructs the intra blocks of its CTU rows from the command stream.
module intra_engine #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // command stream
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_head,
  input  logic [127:0] cmd_data,

  // reconstruction stream
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [79:0]  rec_data,
  output logic [29:0]  rec_info,

  // above line
  output logic         above_req,
  output logic         above_write,
  output logic [10:0]  above_addr,
  output logic [127:0] above_wdata,
  input  logic         above_grant,
  input  logic         above_rvalid,
  input  logic [127:0] above_rdata,

  // row interlock
  input  logic         ctu_allow,
  output logic         ctu_done,

  // configuration and status
  input  logic [5:0]   cfg_width_ctus,
  input  logic [1:0]   cfg_chroma_format,
  input  logic         cfg_enable,
  output logic         stat_busy,
  output logic [1:0]   stat_error,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // PIN REGISTERS
  logic       rst_n;
  logic [5:0] width_ctus;
  logic [1:0] chroma_format;
  logic       enable;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    width_ctus <= cfg_width_ctus;
    chroma_format <= cfg_chroma_format;
    enable <= cfg_enable;
  end

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // CLOCK GATES
  logic engine_clk;
  logic lane_clk;
  logic engine_busy;
  logic lane_busy;

  clock_gate u_engine_gate (
    .clk       (core_clk),
    .enable    (!rst_n || enable || engine_busy),
    .test_mode (test_mode),
    .gated_clk (engine_clk)
  );

  clock_gate u_lane_gate (
    .clk       (engine_clk),
    .enable    (!rst_n || lane_busy),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  logic                left_read;
  logic [4:0]          left_read_group;
  logic                left_read_granted;
  logic [39:0]         left_read_data;
  logic                tiles_settled;
  logic                chroma_held;
  logic                depth_settled;
  logic                saves_done;
  logic                penult_offered;
  logic                luma_valid;
  logic [LANES*10-1:0] luma_data;
  logic                luma_ready;

  // FRONT END
  logic         block_valid;
  logic [51:0]  block_fields;
  logic         block_pop;
  logic         residual_valid;
  logic [127:0] residual_data;
  logic         residual_pop;
  logic         command_error;
  logic         frontend_busy;

  // The stream ports close in the cycle after core_rst_n is sampled low,
  // when the logic behind them is reset, not one cycle later. They take a
  // copy of the pin's reset register beside the ports, because rst_n fans
  // out to every reset of the engine and reached cmd_ready through ten
  // buffers.
  logic frontend_ready;
  logic output_valid;
  logic ports_open;

  for (genvar c = 0; c < 1; c++) begin : g_port_copy
    logic reset_copy;

    always_ff @(posedge core_clk) begin
      reset_copy <= core_rst_n;
    end
  end

  assign ports_open = g_port_copy[0].reset_copy;

  assign cmd_ready = frontend_ready && ports_open;
  assign rec_valid = output_valid && ports_open;

  // Commands of any chroma format but 4:2:0 wait in the stream.
  logic frontend_enable;

  assign frontend_enable = enable && (chroma_format == 2'd1);

  command_frontend u_frontend (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .enable         (frontend_enable),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (frontend_ready),
    .cmd_head       (cmd_head),
    .cmd_data       (cmd_data),
    .block_valid    (block_valid),
    .block_fields   (block_fields),
    .block_pop      (block_pop),
    .residual_valid (residual_valid),
    .residual_data  (residual_data),
    .residual_pop   (residual_pop),
    .command_error  (command_error),
    .busy           (frontend_busy)
  );

  // SCHEDULER
  logic        issue_valid;
  logic [51:0] issue_fields;
  logic        issue_ready;
  logic        fetch_busy;
  logic        store_idle;
  logic        corner_clear;
  logic        ctu_top_row;
  logic        ctu_first_column;
  logic        next_column;
  logic [7:0]  left_height;
  logic [29:0] ctu_corner;
  logic        ctu_corner_available;
  logic [3:0]  clip_count;
  logic [3:0]  write_count;
  logic        load_start;
  logic        store_start;
  logic [5:0]  column;
  logic        transfer_idle;
  logic [29:0] corner_next;
  logic        scheduler_busy;

  region_scheduler u_scheduler (
    .clk                  (engine_clk),
    .rst_n                (rst_n),
    .width_ctus           (width_ctus),
    .ctu_allow            (ctu_allow),
    .ctu_done             (ctu_done),
    .block_valid          (block_valid),
    .block_fields         (block_fields),
    .block_pop            (block_pop),
    .issue_valid          (issue_valid),
    .issue_fields         (issue_fields),
    .issue_ready          (issue_ready),
    .fetch_busy           (fetch_busy),
    .store_idle           (store_idle),
    .corner_clear         (corner_clear),
    .ctu_top_row          (ctu_top_row),
    .ctu_first_column     (ctu_first_column),
    .next_column          (next_column),
    .left_height          (left_height),
    .ctu_corner           (ctu_corner),
    .ctu_corner_available (ctu_corner_available),
    .write_count          (write_count),
    .load_start           (load_start),
    .store_start          (store_start),
    .column               (column),
    .transfer_idle        (transfer_idle),
    .corner_next          (corner_next),
    .busy                 (scheduler_busy)
  );

  // ABOVE LINE
  logic        line_read;
  logic [5:0]  line_read_index;
  logic [39:0] line_read_data;
  logic        line_write;
  logic [5:0]  line_write_index;
  logic [39:0] line_write_data;
  logic        next_write;
  logic [4:0]  next_write_index;
  logic [39:0] next_write_data;
  logic        downsampled_write;
  logic [4:0]  downsampled_index;
  logic [39:0] downsampled_data;

  above_transfer u_above (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .above_req        (above_req),
    .above_write      (above_write),
    .above_addr       (above_addr),
    .above_wdata      (above_wdata),
    .above_grant      (above_grant),
    .above_rvalid     (above_rvalid),
    .above_rdata      (above_rdata),
    .ctu_done         (ctu_done),
    .load_start       (load_start),
    .store_start      (store_start),
    .column           (column),
    .next_column      (next_column),
    .idle             (transfer_idle),
    .line_read        (line_read),
    .line_read_index  (line_read_index),
    .line_read_data   (line_read_data),
    .line_write       (line_write),
    .line_write_index (line_write_index),
    .line_write_data  (line_write_data),
    .next_write       (next_write),
    .next_write_index (next_write_index),
    .next_write_data  (next_write_data),
    .corner_luma      (ctu_corner[9:0]),
    .corner_left      (ctu_corner_available),
    .downsampled_write (downsampled_write),
    .downsampled_index (downsampled_index),
    .downsampled_data  (downsampled_data),
    .corner_next      (corner_next)
  );

  // REFERENCE FETCH
  logic [1:0]          bypass_valid;
  logic [1:0]          bypass_comp [2];
  logic [4:0]          bypass_column_group [2];
  logic [45:0]         bypass_column_word [2];
  logic [4:0]          bypass_row_group [2];
  logic [45:0]         bypass_row_word [2];
  logic [17:0]         bypass_corner_row_entry [2];
  logic [17:0]         bypass_corner_column_entry [2];
  logic [4:0]          bypass_entry_row_group [2];
  logic [4:0]          bypass_entry_column_group [2];
  logic [1:0]          column_write_valid;
  logic [1:0]          column_write_comp;
  logic [4:0]          column_write_group [2];
  logic [45:0]         column_write_word [2];
  logic [1:0]          column_write_done;
  logic [1:0]          column_tail_valid;
  logic [4:0]          column_tail_group [2];
  logic [45:0]         column_tail_word [2];
  logic                row_write_valid;
  logic [1:0]          row_write_comp;
  logic [4:0]          row_write_group;
  logic [45:0]         row_write_word;
  logic                row_write_done;
  logic                store_op_valid;
  logic [147:0]        store_op;
  logic                store_op_done;
  logic [127:0]        store_read_data;
  logic                blk_early;
  logic                blk_valid;
  logic [51:0]         blk_fields;
  logic [132*10-1:0]   ref_above;
  logic [132*10-1:0]   ref_left;
  logic [7:0]          cclm_above_count;
  logic [7:0]          cclm_left_count;
  logic [128*10-1:0]   cclm_luma_above;
  logic [128*10-1:0]   cclm_luma_left;
  logic                refs_free;
  logic [40:0]         save_above_group;
  logic [40:0]         save_left_group;
  logic                next_valid;
  logic [51:0]         next_fields;
  logic                last_valid;
  logic [4:0]          last_column;
  logic [4:0]          last_row;
  logic [159:0]        last_samples;
  logic [63:0]         last_row_far;
  logic [63:0]         last_row_near;
  logic [63:0]         last_column_far;
  logic [63:0]         last_column_near;
  logic [11:0]         pending_valid;
  logic [11:0]         pending_half;
  logic [7:0]          pending_address [12];
  logic [63:0]         pending_data [12];

  logic                last_offered;

  reference_fetch #(.LANES(LANES)) u_fetch (
    .clk                        (engine_clk),
    .rst_n                      (rst_n),
    .test_mode                  (test_mode),
    .issue_valid                (issue_valid),
    .issue_fields               (issue_fields),
    .issue_ready                (issue_ready),
    .ctu_top_row                (ctu_top_row),
    .ctu_first_column           (ctu_first_column),
    .next_column                (next_column),
    .left_height                (left_height),
    .ctu_corner                 (ctu_corner),
    .ctu_corner_available       (ctu_corner_available),
    .clip_count                 (clip_count),
    .write_count                (write_count),
    .last_offered               (last_offered),
    .penult_offered             (penult_offered),
    .bypass_valid               (bypass_valid),
    .bypass_comp                (bypass_comp),
    .bypass_column_group        (bypass_column_group),
    .bypass_column_word         (bypass_column_word),
    .bypass_row_group           (bypass_row_group),
    .bypass_row_word            (bypass_row_word),
    .bypass_corner_row_entry    (bypass_corner_row_entry),
    .bypass_corner_column_entry (bypass_corner_column_entry),
    .bypass_entry_row_group     (bypass_entry_row_group),
    .bypass_entry_column_group  (bypass_entry_column_group),
    .column_write_valid         (column_write_valid),
    .column_write_comp          (column_write_comp),
    .column_write_group         (column_write_group),
    .column_write_word          (column_write_word),
    .column_write_done          (column_write_done),
    .column_tail_valid          (column_tail_valid),
    .column_tail_group          (column_tail_group),
    .column_tail_word           (column_tail_word),
    .row_write_valid            (row_write_valid),
    .row_write_comp             (row_write_comp),
    .row_write_group            (row_write_group),
    .row_write_word             (row_write_word),
    .row_write_done             (row_write_done),
    .store_op_valid             (store_op_valid),
    .store_op                   (store_op),
    .store_op_done              (store_op_done),
    .store_read_data            (store_read_data),
    .last_valid                 (last_valid),
    .last_column                (last_column),
    .last_row                   (last_row),
    .last_samples               (last_samples),
    .last_row_far               (last_row_far),
    .last_row_near              (last_row_near),
    .last_column_far            (last_column_far),
    .last_column_near           (last_column_near),
    .pending_valid              (pending_valid),
    .pending_half               (pending_half),
    .pending_address            (pending_address),
    .pending_data               (pending_data),
    .left_read                  (left_read),
    .left_read_group            (left_read_group),
    .left_read_granted          (left_read_granted),
    .left_read_data             (left_read_data),
    .tiles_settled              (tiles_settled),
    .chroma_held                (chroma_held),
    .depth_settled              (depth_settled),
    .saves_done                 (saves_done),
    .luma_valid                 (luma_valid),
    .luma_data                  (luma_data),
    .luma_ready                 (luma_ready),
    .line_read                  (line_read),
    .line_read_index            (line_read_index),
    .line_read_data             (line_read_data),
    .line_write                 (line_write),
    .line_write_index           (line_write_index),
    .line_write_data            (line_write_data),
    .next_write                 (next_write),
    .next_write_index           (next_write_index),
    .next_write_data            (next_write_data),
    .downsampled_write          (downsampled_write),
    .downsampled_index          (downsampled_index),
    .downsampled_data           (downsampled_data),
    .corner_clear               (corner_clear),
    .store_idle                 (store_idle),
    .blk_early                  (blk_early),
    .blk_valid                  (blk_valid),
    .blk_fields                 (blk_fields),
    .ref_above                  (ref_above),
    .ref_left                   (ref_left),
    .cclm_above_count           (cclm_above_count),
    .cclm_left_count            (cclm_left_count),
    .cclm_luma_above            (cclm_luma_above),
    .cclm_luma_left             (cclm_luma_left),
    .refs_free                  (refs_free),
    .save_above_group           (save_above_group),
    .save_left_group            (save_left_group),
    .next_valid                 (next_valid),
    .next_fields                (next_fields),
    .busy                       (fetch_busy)
  );

  // PREDICTION ARRAY
  logic                pred_valid;
  logic [LANES*10-1:0] pred_data;
  logic                pred_last;
  logic                pred_ready;

  assign last_offered = pred_valid && pred_last;

  prediction_array #(.LANES(LANES)) u_array (
    .clk               (lane_clk),
    .rst_n             (rst_n),
    .blk_early         (blk_early),
    .blk_valid         (blk_valid),
    .blk_comp          (blk_fields[1:0]),
    .blk_log2w         (blk_fields[18:16]),
    .blk_log2h         (blk_fields[21:19]),
    .blk_mode          (blk_fields[28:22]),
    .blk_cclm          (blk_fields[30:29]),
    .blk_mip           (blk_fields[31]),
    .blk_mip_mode      (blk_fields[35:32]),
    .blk_mip_transpose (blk_fields[36]),
    .blk_ref_idx       (blk_fields[38:37]),
    .ref_above         (ref_above),
    .ref_left          (ref_left),
    .cclm_above_count  (cclm_above_count),
    .cclm_left_count   (cclm_left_count),
    .cclm_luma_above   (cclm_luma_above),
    .cclm_luma_left    (cclm_luma_left),
    .refs_free         (refs_free),
    .luma_valid        (luma_valid),
    .luma_data         (luma_data),
    .luma_ready        (luma_ready),
    .pred_valid        (pred_valid),
    .pred_data         (pred_data),
    .pred_last         (pred_last),
    .pred_ready        (pred_ready)
  );

  // RECONSTRUCTION
  logic                beat_valid;
  logic [LANES*10-1:0] beat_data;
  logic [29:0]         beat_info;
  logic                beat_space;
  logic                reconstruct_busy;

  reconstruct #(.LANES(LANES)) u_reconstruct (
    .clk                        (engine_clk),
    .rst_n                      (rst_n),
    .test_mode                  (test_mode),
    .blk_valid                  (blk_valid),
    .blk_fields                 (blk_fields),
    .save_above_group           (save_above_group),
    .save_left_group            (save_left_group),
    .next_valid                 (next_valid),
    .next_fields                (next_fields),
    .pred_valid                 (pred_valid),
    .pred_data                  (pred_data),
    .pred_last                  (pred_last),
    .pred_ready                 (pred_ready),
    .residual_valid             (residual_valid),
    .residual_data              (residual_data),
    .residual_pop               (residual_pop),
    .beat_valid                 (beat_valid),
    .beat_data                  (beat_data),
    .beat_info                  (beat_info),
    .beat_space                 (beat_space),
    .column_write_valid         (column_write_valid),
    .column_write_comp          (column_write_comp),
    .column_write_group         (column_write_group),
    .column_write_word          (column_write_word),
    .column_write_done          (column_write_done),
    .column_tail_valid          (column_tail_valid),
    .column_tail_group          (column_tail_group),
    .column_tail_word           (column_tail_word),
    .row_write_valid            (row_write_valid),
    .row_write_comp             (row_write_comp),
    .row_write_group            (row_write_group),
    .row_write_word             (row_write_word),
    .row_write_done             (row_write_done),
    .store_op_valid             (store_op_valid),
    .store_op                   (store_op),
    .store_op_done              (store_op_done),
    .store_read_data            (store_read_data),
    .last_valid                 (last_valid),
    .last_column                (last_column),
    .last_row                   (last_row),
    .last_samples               (last_samples),
    .last_row_far               (last_row_far),
    .last_row_near              (last_row_near),
    .last_column_far            (last_column_far),
    .last_column_near           (last_column_near),
    .pending_valid              (pending_valid),
    .pending_half               (pending_half),
    .pending_address            (pending_address),
    .pending_data               (pending_data),
    .tiles_settled              (tiles_settled),
    .chroma_held                (chroma_held),
    .depth_settled              (depth_settled),
    .saves_done                 (saves_done),
    .penult_offered             (penult_offered),
    .left_read                  (left_read),
    .left_read_group            (left_read_group),
    .left_read_granted          (left_read_granted),
    .left_read_data             (left_read_data),
    .bypass_valid               (bypass_valid),
    .bypass_comp                (bypass_comp),
    .bypass_column_group        (bypass_column_group),
    .bypass_column_word         (bypass_column_word),
    .bypass_row_group           (bypass_row_group),
    .bypass_row_word            (bypass_row_word),
    .bypass_corner_row_entry    (bypass_corner_row_entry),
    .bypass_corner_column_entry (bypass_corner_column_entry),
    .bypass_entry_row_group     (bypass_entry_row_group),
    .bypass_entry_column_group  (bypass_entry_column_group),
    .clip_count                 (clip_count),
    .write_count                (write_count),
    .busy                       (reconstruct_busy)
  );

  assign lane_busy = blk_valid || reconstruct_busy || fetch_busy;

  // OUTPUT STAGE
  logic output_busy;

  output_stage #(.LANES(LANES)) u_output (
    .clk        (engine_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_info  (beat_info),
    .beat_space (beat_space),
    .rec_valid  (output_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_info   (rec_info),
    .busy       (output_busy)
  );

  // STATUS
  // Clearing the stores after reset and at a CTU end is not work that the
  // status reports, but it keeps the clock running.
  logic work_busy;

  assign work_busy = frontend_busy || scheduler_busy || fetch_busy || reconstruct_busy || output_busy || !transfer_idle;
  assign engine_busy = frontend_busy || scheduler_busy || fetch_busy || reconstruct_busy || output_busy
                    || !transfer_idle || !store_idle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      stat_error <= 2'b00;
    end else begin
      stat_busy <= work_busy;
      if (enable && (chroma_format != 2'd1)) begin
        stat_error[0] <= 1'b1;
      end
      if (command_error) begin
        stat_error[1] <= 1'b1;
      end
    end
  end

endmodule
