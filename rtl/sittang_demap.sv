// Soft demapper for rotated and non-uniform constellations, one RF channel.
module sittang_demap
  import demap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // CELL INPUT
  input  logic [31:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // LLR OUTPUT
  output logic [71:0] m_axis_tdata,
  output logic [4:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // STATUS CHAIN
  input  logic [15:0] status_in,
  output logic [15:0] status_out,

  // TEST
  input  logic [7:0]  scan_in,            // stitched in the flow
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  assign scan_out = 8'd0;

  // RESET
  logic rst_n_sync;
  logic port_clear_n;
  logic port_reset_n;

  demap_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (rst_n_sync),
    .port_clear_n (port_clear_n),
    .port_reset_n (port_reset_n)
  );

  // INPUT AND PAIRING
  logic        item_valid;
  logic        item_ready;
  logic        item_config;
  logic [31:0] item_data;
  logic [7:0]  item_user;
  logic        input_config_error;
  logic        framing_error;
  logic        wr_valid;
  logic        wr_ready;
  logic [47:0] wr_word;

  demap_input u_input (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .port_clear_n  (port_clear_n),
    .port_reset_n  (port_reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_config   (item_config),
    .item_data     (item_data),
    .item_user     (item_user),
    .config_error  (input_config_error),
    .framing_error (framing_error)
  );

  demap_qdelay u_qdelay (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .item_valid  (item_valid),
    .item_ready  (item_ready),
    .item_config (item_config),
    .item_data   (item_data),
    .item_user   (item_user),
    .out_valid   (wr_valid),
    .out_ready   (wr_ready),
    .out_word    (wr_word)
  );

  // CELL BUFFER
  logic        buf_valid;
  logic        buf_ready;
  logic [47:0] buf_word;

  demap_cell_buffer u_cell_buffer (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_word   (wr_word),
    .buf_valid (buf_valid),
    .buf_ready (buf_ready),
    .buf_word  (buf_word)
  );

  // CONFIGURATION
  logic        table_ready;
  logic        sym_valid;
  logic        sym_ready;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic [7:0]  sym_c_i;
  logic [7:0]  sym_c_q;
  logic        sym_block_end;
  logic [2:0]  sym_mode;
  logic        sym_rotated;
  logic        sym_fold;
  logic        sym_line_search;
  logic        sym_two_phase;
  logic [11:0] sym_coef_a;
  logic [11:0] sym_coef_b;
  logic [3:0]  sym_scale;
  logic        sym_set;
  logic [1:0]  set_busy;
  logic        tw_valid;
  logic        tw_ready;
  logic        tw_set;
  logic [7:0]  tw_index;
  logic [31:0] tw_point;
  logic        lock;
  logic        read_config_error;
  logic        table_word;
  logic        commit;

  demap_config u_config (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .table_ready     (table_ready),
    .buf_valid       (buf_valid),
    .buf_ready       (buf_ready),
    .buf_word        (buf_word),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_c_i         (sym_c_i),
    .sym_c_q         (sym_c_q),
    .sym_block_end   (sym_block_end),
    .sym_mode        (sym_mode),
    .sym_rotated     (sym_rotated),
    .sym_fold        (sym_fold),
    .sym_line_search (sym_line_search),
    .sym_two_phase   (sym_two_phase),
    .sym_coef_a      (sym_coef_a),
    .sym_coef_b      (sym_coef_b),
    .sym_scale       (sym_scale),
    .sym_set         (sym_set),
    .set_busy        (set_busy),
    .tw_valid        (tw_valid),
    .tw_ready        (tw_ready),
    .tw_set          (tw_set),
    .tw_index        (tw_index),
    .tw_point        (tw_point),
    .lock            (lock),
    .config_error    (read_config_error),
    .table_word      (table_word),
    .commit          (commit)
  );

  // SEARCH
  logic        job_valid;
  logic        job_ready;
  logic [2:0]  job_mode;
  logic        job_rotated;
  logic        job_set;
  logic [3:0]  job_scale;
  logic        job_block_end;
  logic [11:0] job_y_i;
  logic [11:0] job_y_q;
  logic [7:0]  job_c_i;
  logic [7:0]  job_c_q;
  logic [4:0]  job_column;
  logic [4:0]  job_row;
  logic [1:0]  job_pending;
  logic [24:0] job_column_base;
  logic [17:0] job_column_slope;
  logic [24:0] job_row_base;
  logic [17:0] job_row_slope;
  logic        column_taken;
  logic        row_taken;

  demap_transform u_transform (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .sym_c_i          (sym_c_i),
    .sym_c_q          (sym_c_q),
    .sym_block_end    (sym_block_end),
    .sym_mode         (sym_mode),
    .sym_rotated      (sym_rotated),
    .sym_fold         (sym_fold),
    .sym_line_search  (sym_line_search),
    .sym_two_phase    (sym_two_phase),
    .sym_coef_a       (sym_coef_a),
    .sym_coef_b       (sym_coef_b),
    .sym_scale        (sym_scale),
    .sym_set          (sym_set),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_mode         (job_mode),
    .job_rotated      (job_rotated),
    .job_set          (job_set),
    .job_scale        (job_scale),
    .job_block_end    (job_block_end),
    .job_y_i          (job_y_i),
    .job_y_q          (job_y_q),
    .job_c_i          (job_c_i),
    .job_c_q          (job_c_q),
    .job_column       (job_column),
    .job_row          (job_row),
    .job_pending      (job_pending),
    .job_column_base  (job_column_base),
    .job_column_slope (job_column_slope),
    .job_row_base     (job_row_base),
    .job_row_slope    (job_row_slope),
    .column_taken     (column_taken),
    .row_taken        (row_taken)
  );

  logic [3:0]             rd_en;
  logic [3:0][5:0]        rd_addr;
  logic [3:0][63:0]       rd_data;
  logic                   out_pop;
  logic                   last_read;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][11:0] lane_x_i;
  logic [LANES-1:0][11:0] lane_x_q;
  logic [LANES-1:0][11:0] lane_label;
  logic                   ctx_valid;
  logic                   ctx_first;
  logic                   ctx_last;
  logic [11:0]            ctx_y_i;
  logic [11:0]            ctx_y_q;
  logic [7:0]             ctx_c_i;
  logic [7:0]             ctx_c_q;
  logic                   ctx_separable;
  logic [3:0]             ctx_nbits;
  logic [3:0]             ctx_scale;
  logic                   ctx_block_end;

  demap_candidates #(
    .LANES (LANES)
  ) u_candidates (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_mode         (job_mode),
    .job_rotated      (job_rotated),
    .job_set          (job_set),
    .job_scale        (job_scale),
    .job_block_end    (job_block_end),
    .job_y_i          (job_y_i),
    .job_y_q          (job_y_q),
    .job_c_i          (job_c_i),
    .job_c_q          (job_c_q),
    .job_column       (job_column),
    .job_row          (job_row),
    .job_pending      (job_pending),
    .job_column_base  (job_column_base),
    .job_column_slope (job_column_slope),
    .job_row_base     (job_row_base),
    .job_row_slope    (job_row_slope),
    .column_taken     (column_taken),
    .row_taken        (row_taken),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .out_pop          (out_pop),
    .set_busy         (set_busy),
    .last_read        (last_read),
    .lane_valid       (lane_valid),
    .lane_x_i         (lane_x_i),
    .lane_x_q         (lane_x_q),
    .lane_label       (lane_label),
    .ctx_valid        (ctx_valid),
    .ctx_first        (ctx_first),
    .ctx_last         (ctx_last),
    .ctx_y_i          (ctx_y_i),
    .ctx_y_q          (ctx_y_q),
    .ctx_c_i          (ctx_c_i),
    .ctx_c_q          (ctx_c_q),
    .ctx_separable    (ctx_separable),
    .ctx_nbits        (ctx_nbits),
    .ctx_scale        (ctx_scale),
    .ctx_block_end    (ctx_block_end)
  );

  // POINT TABLE
  demap_point_table u_point_table (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .tw_valid    (tw_valid),
    .tw_ready    (tw_ready),
    .tw_set      (tw_set),
    .tw_index    (tw_index),
    .tw_point    (tw_point),
    .table_ready (table_ready),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  // DISTANCE LANES
  logic [LANES-1:0]                 dist_valid;
  logic [LANES-1:0][LABEL_W-1:0]    dist_label;
  logic [LANES-1:0][DIST_W-1:0]     dist_even;
  logic [LANES-1:0][DIST_W-1:0]     dist_odd;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    demap_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n_sync),
      .lane_valid    (lane_valid[l]),
      .lane_x_i      (lane_x_i[l]),
      .lane_x_q      (lane_x_q[l]),
      .lane_label    (lane_label[l]),
      .ctx_y_i       (ctx_y_i),
      .ctx_y_q       (ctx_y_q),
      .ctx_c_i       (ctx_c_i),
      .ctx_c_q       (ctx_c_q),
      .ctx_separable (ctx_separable),
      .dist_valid    (dist_valid[l]),
      .dist_label    (dist_label[l]),
      .dist_even     (dist_even[l]),
      .dist_odd      (dist_odd[l])
    );
  end

  // MINIMA, LLRS AND OUTPUT
  logic                           min_valid;
  logic [NUM_LLR-1:0][DIST_W-1:0] min_zero;
  logic [NUM_LLR-1:0][DIST_W-1:0] min_one;
  logic [NUM_LLR-1:0]             empty_zero;
  logic [NUM_LLR-1:0]             empty_one;
  logic [3:0]                     min_nbits;
  logic [3:0]                     min_scale;
  logic                           min_block_end;
  logic                           llr_valid;
  logic [NUM_LLR*LLR_W-1:0]       llr_data;
  logic [4:0]                     llr_user;

  demap_min_tree #(
    .LANES (LANES)
  ) u_min_tree (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .ctx_valid     (ctx_valid),
    .ctx_first     (ctx_first),
    .ctx_last      (ctx_last),
    .ctx_nbits     (ctx_nbits),
    .ctx_scale     (ctx_scale),
    .ctx_block_end (ctx_block_end),
    .dist_valid    (dist_valid),
    .dist_label    (dist_label),
    .dist_even     (dist_even),
    .dist_odd      (dist_odd),
    .min_valid     (min_valid),
    .min_zero      (min_zero),
    .min_one       (min_one),
    .empty_zero    (empty_zero),
    .empty_one     (empty_one),
    .min_nbits     (min_nbits),
    .min_scale     (min_scale),
    .min_block_end (min_block_end)
  );

  demap_llr u_llr (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .min_valid     (min_valid),
    .min_zero      (min_zero),
    .min_one       (min_one),
    .empty_zero    (empty_zero),
    .empty_one     (empty_one),
    .min_nbits     (min_nbits),
    .min_scale     (min_scale),
    .min_block_end (min_block_end),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_user      (llr_user)
  );

  demap_output_fifo u_output_fifo (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .port_clear_n  (port_clear_n),
    .port_reset_n  (port_reset_n),
    .scan_en       (scan_en),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_user      (llr_user),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .out_pop       (out_pop)
  );

  // STATUS
  // Bits 15:12 of the chain belong to an instance four places up and end here.
  demap_status u_status (
    .clk           (clk),
    .clear_n       (port_clear_n),
    .status_in     (status_in[11:0]),
    .lock          (lock),
    .config_error  (input_config_error | read_config_error),
    .framing_error (framing_error),
    .table_word    (table_word),
    .commit        (commit),
    .status_out    (status_out)
  );

  // OUTPUT CHECKS
  // Only the assertion reads these registers, so synthesis drops them with the assertions.
  logic [13:0] read_history;              // bit k: a last read k + 1 cycles ago
  logic [4:0]  outstanding;               // symbols past their last read, not yet sent
  logic        tvalid_last;
  logic [4:0]  recent_reads;
  logic        stalled_last;
  logic [76:0] beat_last;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      read_history <= 14'd0;
      outstanding <= 5'd0;
      tvalid_last <= 1'b0;
      stalled_last <= 1'b0;
      beat_last <= 77'd0;
    end else begin
      read_history <= {read_history[12:0], last_read};
      outstanding <= outstanding + 5'(last_read) - 5'(out_pop);
      tvalid_last <= m_axis_tvalid;
      stalled_last <= m_axis_tvalid & ~m_axis_tready;
      beat_last <= {m_axis_tuser, m_axis_tdata};
    end
  end

  always_comb begin
    recent_reads = 5'd0;
    for (int k = 0; k < 14; k++) begin
      recent_reads = recent_reads + 5'(read_history[k]);
    end
  end

  // When tvalid rises the FIFO was empty, so the new beat is the oldest symbol outstanding.
  always @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(m_axis_tvalid && !tvalid_last && recent_reads < outstanding))
        else $error("more than 14 cycles from the last table read to m_axis_tvalid");
      assert (!(stalled_last && (!m_axis_tvalid || {m_axis_tuser, m_axis_tdata} != beat_last)))
        else $error("m_axis beat changed before it was taken");
    end
  end

endmodule
