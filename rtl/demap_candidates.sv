// Table read schedule, output credit and lane feed of the candidate generator.
module demap_candidates
  import demap_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,          // synchronized reset
  input  logic                   scan_en,

  // JOBS FROM THE TRANSFORM
  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic [2:0]             job_mode,
  input  logic                   job_rotated,
  input  logic                   job_set,
  input  logic [3:0]             job_scale,
  input  logic                   job_block_end,
  input  logic [11:0]            job_y_i,
  input  logic [11:0]            job_y_q,
  input  logic [7:0]             job_c_i,
  input  logic [7:0]             job_c_q,
  input  logic [4:0]             job_column,     // column estimate in half steps
  input  logic [4:0]             job_row,        // row estimate in half steps
  input  logic [1:0]             job_pending,
  input  logic signed [24:0]     job_column_base,
  input  logic signed [17:0]     job_column_slope,
  input  logic signed [24:0]     job_row_base,
  input  logic signed [17:0]     job_row_slope,
  output logic                   column_taken,   // read 0 of a rotated job issued
  output logic                   row_taken,      // read 4 of a rotated job issued

  // POINT TABLE
  output logic [3:0]             rd_en,
  output logic [3:0][5:0]        rd_addr,
  input  logic [3:0][63:0]       rd_data,

  // CREDIT AND SET STATE
  input  logic                   out_pop,
  output logic [1:0]             set_busy,
  output logic                   last_read,

  // LANE FEED
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][11:0] lane_x_i,
  output logic [LANES-1:0][11:0] lane_x_q,
  output logic [LANES-1:0][11:0] lane_label,
  output logic                   ctx_valid,
  output logic                   ctx_first,
  output logic                   ctx_last,
  output logic [11:0]            ctx_y_i,
  output logic [11:0]            ctx_y_q,
  output logic [7:0]             ctx_c_i,
  output logic [7:0]             ctx_c_q,
  output logic                   ctx_separable,
  output logic [3:0]             ctx_nbits,
  output logic [3:0]             ctx_scale,
  output logic                   ctx_block_end
);

  localparam int BANKS = 4;

  typedef struct packed {
    logic [11:0] y_i;
    logic [11:0] y_q;
    logic [7:0]  c_i;
    logic [7:0]  c_q;
    logic        separable;
    logic [3:0]  nbits;
    logic [3:0]  scale;
    logic        block_end;
  } context_t;

  typedef struct packed {
    logic first;
    logic last;
    logic second_slot;                    // slot 1 holds candidates (all but QPSK)
    logic turn;                           // column lines, point turned by 90 degrees
    logic negate_i;
    logic negate_q;
  } read_t;

  logic [2:0]         read_index;
  logic [2:0]         final_index;
  logic               gap;
  logic [4:0]         outstanding;
  logic               credit;
  logic               first_read;
  logic               last_of_job;
  logic               issue;

  context_t           job_context;
  read_t              plan;
  logic [BANKS-1:0][4:0] plan_word;
  logic [BANKS-1:0][4:0] window_word;
  logic [3:0]         column;             // 1024-NUC estimates
  logic [3:0]         row;
  logic [1:0]         group;
  logic               mirror_i;
  logic               mirror_q;
  logic [2:0]         mirror_pair;        // first row pair of the read mirrored across the Q axis
  logic [3:0]         mirror_column;      // first column of the read mirrored across the I axis
  logic [3:0]         strip_column;       // first of the two columns of the column strip

  logic               rotated_job;        // rotated 256-QAM job
  logic               line_first;         // read 0 or 4 starts a line set
  logic signed [24:0] cursor;             // line value of bank 2 at the next read
  logic signed [17:0] slope;
  logic signed [24:0] cursor_now;
  logic signed [17:0] slope_now;
  logic [BANKS-1:0][4:0] line_word;

  logic               read0_valid;
  read_t              read0;
  context_t           context0;
  logic               read0_set;
  logic               read1_valid;
  read_t              read1;
  context_t           context1;
  logic               read2_valid;
  read_t              read2;
  context_t           context2;
  logic               slot1_valid;        // second cycle of a read

  logic [BANKS-1:0]   feed_valid;
  logic [BANKS-1:0][11:0] next_x_i;
  logic [BANKS-1:0][11:0] next_x_q;
  logic [BANKS-1:0][11:0] next_label;

  // Last read index per constellation
  function automatic logic [2:0] last_index(input logic [2:0] mode, input logic rotated);
    case (mode)
      MODE_QPSK:   last_index = 3'd0;
      MODE_QAM16:  last_index = 3'd1;
      MODE_QAM256: last_index = rotated ? 3'd7 : 3'd1;
      default:     last_index = 3'd7;
    endcase
  endfunction

  // ISSUE CONTROL
  assign final_index = last_index(job_mode, job_rotated);
  assign first_read = read_index == 3'd0;
  assign last_of_job = read_index == final_index;
  assign credit = outstanding < 5'(FIFO_DEPTH);
  assign issue = job_valid & ~gap & (credit | ~first_read);
  assign job_ready = issue & last_of_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      gap <= 1'b0;
      outstanding <= '0;
    end else begin
      gap <= issue;
      if (issue)
        read_index <= last_of_job ? 3'd0 : read_index + 3'd1;
      outstanding <= outstanding + 5'(issue & first_read) - 5'(out_pop);
    end
  end

  // READ PLAN
  assign job_context.y_i = job_y_i;
  assign job_context.y_q = job_y_q;
  assign job_context.c_i = job_c_i;
  assign job_context.c_q = job_c_q;
  assign job_context.separable = (job_mode == MODE_QAM256 && !job_rotated) || job_mode == MODE_NUC4096;
  assign job_context.nbits = mode_bits(job_mode);
  assign job_context.scale = job_scale;
  assign job_context.block_end = job_block_end;

  // ROTATED 256-QAM LINES
  // Reads 0 to 3 take row r_u of column u = 4 read + bank as stored, reads 4
  // to 7 column c_v of row v = 4 (read - 4) + bank from the turned rows. A
  // line value is the index at bit 12. The cursor holds the value of bank 2
  // and steps by 4 K per read, so every bank needs one add and a clamp.
  assign rotated_job = job_mode == MODE_QAM256 && job_rotated;
  assign line_first = read_index[1:0] == 2'd0;
  assign cursor_now = !line_first ? cursor : read_index[2] ? job_row_base : job_column_base;
  assign slope_now = !line_first ? slope : read_index[2] ? job_row_slope : job_column_slope;
  assign column_taken = issue & rotated_job & (read_index == 3'd0);
  assign row_taken = issue & rotated_job & (read_index == 3'd4);

  // The cursor steps on every cycle without a gap rather than on issue, to keep
  // issue off its enables. Within a job such a cycle always issues, and one that
  // does not is waiting for read 0, which starts again from the column base.
  // Only rotated jobs read the cursor, so its gate opens for them alone.
  logic cursor_clk;

  demap_clock_gate u_cursor_gate (
    .clk     (clk),
    .enable  (~gap & job_rotated),
    .scan_en (scan_en),
    .gclk    (cursor_clk)
  );

  always_ff @(posedge cursor_clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor <= '0;
      slope <= '0;
    end else if (!gap) begin
      cursor <= cursor_now - (25'(slope_now) <<< 2);
      slope <= slope_now;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_line
    logic signed [24:0] value;
    logic [3:0]         index;

    always_comb begin
      case (bank)
        0:       value = cursor_now + (25'(slope_now) <<< 1);
        1:       value = cursor_now + 25'(slope_now);
        2:       value = cursor_now;
        default: value = cursor_now - 25'(slope_now);
      endcase
    end

    assign index = value[24] ? 4'd0 : |value[23:16] ? 4'd15 : value[15:12];

    assign line_word[bank] = {read_index[2] ? 4'd15 - index : index, read_index[1]};
  end

  // 1024-NUC WINDOW
  // Reads 0 to 2 take three column groups from u[3] in the row pair of v, reads
  // 4 to 6 three row groups from v[3] in the two columns nearest the estimate.
  // Read 3 takes columns 0 and 1 around row v mirrored across the Q axis, read 7
  // rows 0 and 1 around column u mirrored across the I axis.
  assign column = job_column[4:1];
  assign row = job_row[4:1];
  assign mirror_i = read_index == 3'd3;
  assign mirror_q = read_index == 3'd7;
  assign group = (read_index[2] ? {1'b0, row[3]} : {1'b0, column[3]}) + read_index[1:0];

  always_comb begin
    if (row <= 4'd1)
      mirror_pair = 3'd0;
    else if (row >= 4'd14)
      mirror_pair = 3'd6;
    else
      mirror_pair = 3'(4'(row - 4'd1) >> 1);
    if (column == 4'd0)
      mirror_column = 4'd0;
    else if (column >= 4'd13)
      mirror_column = 4'd12;
    else
      mirror_column = column - 4'd1;
    if (job_column == 5'd0)
      strip_column = 4'd0;
    else if (job_column == 5'd31)
      strip_column = 4'd14;
    else
      strip_column = 4'(5'(job_column - 5'd1) >> 1);
  end

  // READ DESCRIPTOR AND ADDRESSES
  always_comb begin
    plan = '0;
    plan.first = first_read;
    plan.last = last_of_job;
    plan.second_slot = job_mode != MODE_QPSK;
    for (int bank = 0; bank < BANKS; bank++)
      plan_word[bank] = {2'b00, read_index};
    if (rotated_job) begin
      plan.turn = read_index[2];
      plan_word = line_word;
    end
    if (job_mode == MODE_NUC1024) begin
      plan.negate_i = job_y_i[11] ^ mirror_i;
      plan.negate_q = job_y_q[11] ^ mirror_q;
      plan_word = window_word;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_window
    localparam logic [1:0] BANK = 2'(bank);
    logic [2:0] pair;
    logic [1:0] offset;
    logic [3:0] mirrored;
    logic [3:0] near;

    // Bank b holds column b[0] of the row pair with parity b[1] in read 3, the
    // strip column with parity b[0] in reads 4 to 6, and the column with
    // column mod 4 = b in read 7.
    assign pair = mirror_pair + 3'(mirror_pair[0] ^ BANK[1]);
    assign near = strip_column + 4'(strip_column[0] ^ BANK[0]);
    assign offset = BANK - mirror_column[1:0];
    assign mirrored = mirror_column + 4'(offset);

    always_comb begin
      if (mirror_i)
        window_word[bank] = {pair, 2'b00};
      else if (mirror_q)
        window_word[bank] = {3'b000, mirrored[3:2]};
      else if (read_index[2])
        window_word[bank] = {group, BANK[1] ^ near[1], near[3:2]};
      else
        window_word[bank] = {row[3:1], group};
    end
  end

  // STAGE R: ADDRESS TO THE BANKS
  // Addresses and plan load on issue through their gate, so issue gains no data
  // fanout. The banks ignore the address without rd_en, and every later use is
  // qualified by read0_valid.
  // A job's context is the same for all of its reads, so it loads on the first
  // read alone, and each later stage copies it on the first read as well.
  logic read_clk;
  logic context0_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      read0_valid <= 1'b0;
    end else begin
      rd_en <= {BANKS{issue}};
      read0_valid <= issue;
    end
  end

  demap_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
      read0 <= '0;
      read0_set <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        rd_addr[bank] <= {job_set, plan_word[bank]};
      read0 <= plan;
      read0_set <= job_set;
    end
  end

  demap_clock_gate u_context0_gate (
    .clk     (clk),
    .enable  (issue & first_read),
    .scan_en (scan_en),
    .gclk    (context0_clk)
  );

  always_ff @(posedge context0_clk or negedge rst_n) begin
    if (!rst_n)
      context0 <= '0;
    else
      context0 <= job_context;
  end

  assign last_read = read0_valid & read0.last;
  assign set_busy = job_pending | (read0_valid ? 2'(1 << read0_set) : 2'b00);

  // STAGES R+1 AND R+2: WAIT FOR THE READ REGISTER
  // Stage 2 holds a read for both of its slots. The next read comes two cycles
  // later, so the stage 2 flops drive the slot and turn selects directly.
  logic context1_clk;
  logic context2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1 <= '0;
      read2_valid <= 1'b0;
      read2 <= '0;
      slot1_valid <= 1'b0;
    end else begin
      read1_valid <= read0_valid;
      read2_valid <= read1_valid;
      slot1_valid <= read2_valid;
      if (read0_valid)
        read1 <= read0;
      if (read1_valid)
        read2 <= read1;
    end
  end

  demap_clock_gate u_context1_gate (
    .clk     (clk),
    .enable  (read0_valid & read0.first),
    .scan_en (scan_en),
    .gclk    (context1_clk)
  );

  always_ff @(posedge context1_clk or negedge rst_n) begin
    if (!rst_n)
      context1 <= '0;
    else
      context1 <= context0;
  end

  demap_clock_gate u_context2_gate (
    .clk     (clk),
    .enable  (read1_valid & read1.first),
    .scan_en (scan_en),
    .gclk    (context2_clk)
  );

  always_ff @(posedge context2_clk or negedge rst_n) begin
    if (!rst_n)
      context2 <= '0;
    else
      context2 <= context1;
  end

  assign feed_valid = {BANKS{read2_valid | (slot1_valid & read2.second_slot)}};

  // MIRROR, TURN AND LABEL
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [31:0] point;
    logic [11:0] stored_i;
    logic [11:0] stored_q;
    logic [7:0]  stored_label;
    logic [11:0] operand_i;
    logic [11:0] operand_q;
    logic [11:0] level_label;
    logic [11:0] turned_label;

    assign point = slot1_valid ? rd_data[bank][63:32] : rd_data[bank][31:0];
    assign stored_i = point[11:0];
    assign stored_q = point[23:12];
    assign stored_label = point[31:24];

    assign operand_i = read2.turn ? stored_q : stored_i;
    assign operand_q = read2.turn ? stored_i : stored_q;
    assign next_x_i[bank] = (read2.turn || read2.negate_i) ? 12'd0 - operand_i : operand_i;
    assign next_x_q[bank] = (!read2.turn && read2.negate_q) ? 12'd0 - operand_q : operand_q;

    // Separable modes give every level-label bit to one I and one Q LLR.
    for (genvar level_bit = 0; level_bit < 6; level_bit++) begin : g_level
      logic used;
      assign used = 3'(level_bit) < context2.nbits[3:1];
      assign level_label[2 * level_bit] = stored_label[level_bit] & used;
      assign level_label[2 * level_bit + 1] = stored_label[level_bit] & used;
    end

    // Turned labels swap the I and Q bits and invert the new I sign bit.
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign turned_label[2 * pair] = pair == 0 ? ~stored_label[1] : stored_label[2 * pair + 1];
      assign turned_label[2 * pair + 1] = stored_label[2 * pair];
    end
    assign turned_label[11:8] = 4'd0;

    always_comb begin
      if (context2.separable)
        next_label[bank] = level_label;
      else if (read2.turn)
        next_label[bank] = turned_label;
      else
        next_label[bank] = {2'b00, read2.negate_q, read2.negate_i, stored_label};
    end
  end

  // STAGES R+2 AND R+3: LANE INPUT REGISTER
  // The context copy loads in the cycle after context2 does, so it follows
  // context2 one cycle late exactly as a copy on every cycle would.
  logic ctx_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_x_i <= '0;
      lane_x_q <= '0;
      lane_label <= '0;
      ctx_valid <= 1'b0;
      ctx_first <= 1'b0;
      ctx_last <= 1'b0;
    end else begin
      lane_valid <= feed_valid;
      lane_x_i <= next_x_i;
      lane_x_q <= next_x_q;
      lane_label <= next_label;
      ctx_valid <= read2_valid | slot1_valid;
      ctx_first <= read2_valid & read2.first;
      ctx_last <= slot1_valid & read2.last;
    end
  end

  demap_clock_gate u_ctx_gate (
    .clk     (clk),
    .enable  (read2_valid & read2.first),
    .scan_en (scan_en),
    .gclk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_y_i <= '0;
      ctx_y_q <= '0;
      ctx_c_i <= '0;
      ctx_c_q <= '0;
      ctx_separable <= 1'b0;
      ctx_nbits <= '0;
      ctx_scale <= '0;
      ctx_block_end <= 1'b0;
    end else begin
      ctx_y_i <= context2.y_i;
      ctx_y_q <= context2.y_q;
      ctx_c_i <= context2.c_i;
      ctx_c_q <= context2.c_q;
      ctx_separable <= context2.separable;
      ctx_nbits <= context2.nbits;
      ctx_scale <= context2.scale;
      ctx_block_end <= context2.block_end;
    end
  end

  // CHECKS
  generate
    if (LANES != BANKS) begin : g_lanes
      $error("demap_candidates: LANES other than 4 needs an 8-to-LANES rotator that is not built");
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(out_pop && outstanding == 5'd0))
        else $error("demap_candidates: output pop with no symbol issued");
      assert (!(read2_valid && slot1_valid))
        else $error("demap_candidates: table reads closer than two cycles");
    end
  end

endmodule
