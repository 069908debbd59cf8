// Inverse rotation, quadrant fold and job queue ahead of the candidate generator.
module demap_transform
  import demap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronized reset
  input  logic        scan_en,

  // SYMBOLS FROM CONFIGURATION
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  input  logic [7:0]  sym_c_i,
  input  logic [7:0]  sym_c_q,
  input  logic        sym_block_end,
  input  logic [2:0]  sym_mode,
  input  logic        sym_rotated,
  input  logic        sym_fold,           // 1024-NUC
  input  logic        sym_line_search,    // rotated 256-QAM
  input  logic        sym_two_phase,      // needs t_I and t_Q
  input  logic [11:0] sym_coef_a,
  input  logic [11:0] sym_coef_b,
  input  logic [3:0]  sym_scale,
  input  logic        sym_set,

  // JOBS TO THE CANDIDATE GENERATOR
  output logic        job_valid,
  input  logic        job_ready,
  output logic [2:0]  job_mode,
  output logic        job_rotated,
  output logic        job_set,
  output logic [3:0]  job_scale,
  output logic        job_block_end,
  output logic [11:0] job_y_i,
  output logic [11:0] job_y_q,
  output logic [7:0]  job_c_i,
  output logic [7:0]  job_c_q,
  output logic [4:0]  job_column,         // column estimate in half steps
  output logic [4:0]  job_row,            // row estimate in half steps
  output logic [1:0]  job_pending,        // bit s: a symbol of set s is held here

  // LINES OF THE ROTATED 256-QAM SEARCH
  output logic [24:0] job_column_base,
  output logic [17:0] job_column_slope,
  output logic [24:0] job_row_base,
  output logic [17:0] job_row_slope,
  input  logic        column_taken,       // read 0 of a rotated job issued
  input  logic        row_taken           // read 4 of a rotated job issued
);

  typedef struct packed {
    logic [2:0]  mode;
    logic        rotated;
    logic        set;
    logic [3:0]  scale;
    logic        block_end;
    logic [11:0] y_i;
    logic [11:0] y_q;
    logic [7:0]  c_i;
    logic [7:0]  c_q;
  } symbol_t;

  localparam int DEPTH = 4;               // symbols held from acceptance to issue
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int POINTER_W = $clog2(DEPTH);

  logic                 accept;
  logic                 pop;
  symbol_t              incoming;

  symbol_t              queue_symbol [DEPTH];
  logic [4:0]           queue_column [DEPTH];
  logic [4:0]           queue_row [DEPTH];
  logic [DEPTH-1:0]     queue_valid;
  logic [DEPTH-1:0]     queue_done;       // window indices or lines written
  logic [DEPTH-1:0]     queue_set;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   held;
  logic [COUNT_W-1:0]   held_next;
  symbol_t              head;

  logic                 operand_valid;
  logic                 operand_last;     // second cycle, t_Q
  logic [POINTER_W-1:0] operand_tag;
  logic                 operand_fold;
  logic [11:0]          operand_a;
  logic [11:0]          operand_b;
  logic [11:0]          factor_a;         // y_I, then y_Q
  logic [11:0]          factor_b;         // y_Q, then y_I

  logic                 half_valid;
  logic                 half_last;
  logic [POINTER_W-1:0] half_tag;
  logic                 half_fold;
  logic signed [18:0]   half_a_low;       // A * factor[5:0]
  logic signed [17:0]   half_a_high;      // A * factor[11:6]
  logic signed [18:0]   half_b_low;
  logic signed [17:0]   half_b_high;

  logic                 product_valid;
  logic                 product_last;
  logic [POINTER_W-1:0] product_tag;
  logic                 product_fold;
  logic signed [23:0]   product_a;
  logic signed [23:0]   product_b;        // inverted for t_Q of rotated 256-QAM
  logic                 product_subtract;

  logic                 turn_valid;
  logic                 turn_last;
  logic [POINTER_W-1:0] turn_tag;
  logic                 turn_fold;
  logic signed [24:0]   turned;
  logic signed [24:0]   biased;           // t + (1408 << 8)
  logic signed [9:0]    turned_high;      // t >>> 15
  logic [4:0]           column;

  logic                 line_held_next;
  logic                 line_done;
  logic [POINTER_W-1:0] line_tag;

  // Window estimates in half steps of the quadrant array, 0 to 31
  function automatic logic [4:0] half_index(input logic signed [9:0] high);
    if (high < 10'sd0)
      half_index = 5'd0;
    else if (high > 10'sd31)
      half_index = 5'd31;
    else
      half_index = high[4:0];
  endfunction

  // Quadrant fold (-2048 folds to 2047)
  function automatic logic [11:0] magnitude(input logic [11:0] value);
    if (!value[11])
      magnitude = value;
    else if (value == 12'h800)
      magnitude = 12'd2047;
    else
      magnitude = 12'd0 - value;
  endfunction

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1))
      next_pointer = '0;
    else
      next_pointer = pointer + POINTER_W'(1);
  endfunction

  // a + b + carry + (1408 << 8), one carry-save row and one add
  function automatic logic [24:0] sum_with_offset(
    input logic [23:0] first,
    input logic [23:0] second,
    input logic        carry
  );
    logic [24:0] first_term;
    logic [24:0] second_term;
    logic [24:0] partial;
    logic [24:0] carries;
    first_term = 25'($signed(first));
    second_term = 25'($signed(second));
    partial = first_term ^ second_term ^ (25'(1408) << 8);
    carries = {(first_term[23:0] & second_term[23:0])
               | ((first_term[23:0] | second_term[23:0]) & (24'(1408) << 8)), carry};
    sum_with_offset = partial + carries;
  endfunction

  // HANDSHAKES
  assign accept = sym_valid & sym_ready;
  assign pop = job_valid & job_ready;

  assign incoming.mode = sym_mode;
  assign incoming.rotated = sym_rotated;
  assign incoming.set = sym_set;
  assign incoming.scale = sym_scale;
  assign incoming.block_end = sym_block_end;
  assign incoming.y_i = sym_i;
  assign incoming.y_q = sym_q;
  assign incoming.c_i = sym_c_i;
  assign incoming.c_q = sym_c_q;

  // A symbol that needs the multipliers (rotated 256-QAM, 1024-NUC) holds them
  // for two cycles and blocks the input for one. It issues for at least eight
  // cycles, so this costs no throughput. Other symbols are taken every cycle,
  // so the queue refills after a gap in the stream.
  // The line search holds one rotated 256-QAM symbol from acceptance until the
  // cycle after its first read, and no symbol is taken meanwhile. The next one
  // is then accepted two cycles after that read at the earliest, and its lines
  // are ready 12 cycles later, two cycles before the reads ahead of it end.
  // The ready flop counts a pop one cycle late, so job_ready of the candidate
  // generator does not return to it in the same cycle. The queue still holds
  // three symbols when this delays an acceptance, so no read is lost.
  assign held_next = held + COUNT_W'(accept) - COUNT_W'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      sym_ready <= 1'b0;
    end else begin
      held <= held_next;
      sym_ready <= !(accept && sym_two_phase) && held + COUNT_W'(accept) < COUNT_W'(DEPTH) && !line_held_next;
    end
  end

  // JOB QUEUE
  // A symbol owns its entry from acceptance on. The window indices are written
  // back when the multipliers are done, a rotated symbol is done when the line
  // search has written its column lines, and the head waits for either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_done <= '0;
      queue_set <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (accept)
        write_pointer <= next_pointer(write_pointer);
      if (pop)
        read_pointer <= next_pointer(read_pointer);
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (accept && write_pointer == POINTER_W'(entry)) begin
          queue_valid[entry] <= 1'b1;
          queue_set[entry] <= sym_set;
          queue_done[entry] <= !sym_two_phase;
        end else if (pop && read_pointer == POINTER_W'(entry)) begin
          queue_valid[entry] <= 1'b0;
          queue_done[entry] <= 1'b0;
        end else if ((turn_valid && turn_last && turn_fold && turn_tag == POINTER_W'(entry))
                     || (line_done && line_tag == POINTER_W'(entry))) begin
          queue_done[entry] <= 1'b1;
        end
      end
    end
  end

  // An entry's gate opens while sym_ready is high and the write pointer selects
  // it. This covers every accept and keeps the buffer handshake off the enable.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic    entry_clk;
    symbol_t symbol;

    demap_clock_gate u_gate (
      .clk     (clk),
      .enable  (sym_ready & (write_pointer == POINTER_W'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        symbol <= '0;
      else if (accept && write_pointer == POINTER_W'(entry))
        symbol <= incoming;
    end

    assign queue_symbol[entry] = symbol;
  end

  assign head = queue_symbol[read_pointer];

  assign job_valid = queue_valid[read_pointer] & queue_done[read_pointer];
  assign job_mode = head.mode;
  assign job_rotated = head.rotated;
  assign job_set = head.set;
  assign job_scale = head.scale;
  assign job_block_end = head.block_end;
  assign job_y_i = head.y_i;
  assign job_y_q = head.y_q;
  assign job_c_i = head.c_i;
  assign job_c_q = head.c_q;
  assign job_column = queue_column[read_pointer];
  assign job_row = queue_row[read_pointer];

  always_comb begin
    job_pending = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (queue_valid[entry])
        job_pending[queue_set[entry]] = 1'b1;
    end
  end

  // OPERANDS
  // The gate opens while a two-phase symbol can be accepted, which covers every
  // accept of one, and stays open through the second cycle.
  logic operand_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= (accept && sym_two_phase) || (operand_valid && !operand_last);
      operand_last <= operand_valid && !operand_last;
    end
  end

  demap_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  ((sym_ready & sym_two_phase) | operand_valid),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tag <= '0;
      operand_fold <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
      factor_a <= '0;
      factor_b <= '0;
    end else begin
      if (accept && sym_two_phase) begin
        operand_tag <= write_pointer;
        operand_fold <= sym_fold;
        operand_a <= sym_coef_a;
        operand_b <= sym_coef_b;
        factor_a <= sym_fold ? magnitude(sym_i) : sym_i;
        factor_b <= sym_fold ? magnitude(sym_q) : sym_q;
      end else if (operand_valid) begin
        factor_a <= factor_b;
        factor_b <= factor_a;
      end
    end
  end

  // HALF PRODUCTS
  // The first cycle gives t_I = A y_I + B y_Q, the second t_Q = A y_Q - B y_I
  // (1024-NUC: A y_Q + B y_I on the folded point). The factors swap in place
  // between the two, so no multiplexer sits before the multipliers. Each factor
  // is split into a signed high and an unsigned low half to keep the stage short.
  logic half_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_last <= 1'b0;
      half_tag <= '0;
      half_fold <= 1'b0;
    end else begin
      half_valid <= operand_valid;
      half_last <= operand_last;
      half_tag <= operand_tag;
      half_fold <= operand_fold;
    end
  end

  demap_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (operand_valid),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_a_low <= '0;
      half_a_high <= '0;
      half_b_low <= '0;
      half_b_high <= '0;
    end else begin
      half_a_low <= $signed(operand_a) * $signed({1'b0, factor_a[5:0]});
      half_a_high <= $signed(operand_a) * $signed(factor_a[11:6]);
      half_b_low <= $signed(operand_b) * $signed({1'b0, factor_b[5:0]});
      half_b_high <= $signed(operand_b) * $signed(factor_b[11:6]);
    end
  end

  // PRODUCTS
  logic product_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product_tag <= '0;
      product_fold <= 1'b0;
      product_subtract <= 1'b0;
    end else begin
      product_valid <= half_valid;
      product_last <= half_last;
      product_tag <= half_tag;
      product_fold <= half_fold;
      product_subtract <= half_last && !half_fold;
    end
  end

  demap_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (half_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_a <= '0;
      product_b <= '0;
    end else begin
      product_a <= (24'(half_a_high) <<< 6) + 24'(half_a_low);
      product_b <= ((24'(half_b_high) <<< 6) + 24'(half_b_low)) ^ {24{half_last && !half_fold}};
    end
  end

  // TRANSFORMED POINT
  // Only t >>> 15 is kept, the low bits matter for the carry alone. B y_I of
  // t_Q arrives inverted from the stage before, so a subtraction is an add with
  // a carry in and no select reaches the adders.
  assign turned = 25'(product_a) + 25'(product_b) + 25'(product_subtract);

  // The line search takes (t >>> 8) + 1408 of a rotated symbol before this
  // register. The offset is added here as a third operand, so the path has one
  // carry chain. With |t| <= 2^23 the sum stays within 25 bits.
  assign biased = sum_with_offset(product_a, product_b, product_subtract);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      turn_last <= 1'b0;
      turn_tag <= '0;
      turn_fold <= 1'b0;
      turned_high <= '0;
    end else begin
      turn_valid <= product_valid;
      turn_last <= product_last;
      turn_tag <= product_tag;
      turn_fold <= product_fold;
      if (product_valid)
        turned_high <= turned[24:15];
    end
  end

  // ESTIMATES
  // The column estimate and the window indices of the queue share one gate, open
  // in both cycles of a 1024-NUC symbol.
  logic window_clk;

  demap_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (turn_valid & turn_fold),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_column[entry] <= '0;
        queue_row[entry] <= '0;
      end
    end else begin
      if (turn_valid && !turn_last && turn_fold)
        column <= half_index(turned_high);
      if (turn_valid && turn_last && turn_fold) begin
        queue_column[turn_tag] <= column;
        queue_row[turn_tag] <= half_index(turned_high);
      end
    end
  end

  // LINE SEARCH
  demap_line_search #(
    .TAG_W (POINTER_W)
  ) u_line_search (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start_allowed  (sym_ready & sym_line_search),
    .start          (accept & sym_line_search),
    .start_tag      (write_pointer),
    .start_c_i      (sym_c_i),
    .start_c_q      (sym_c_q),
    .held_next      (line_held_next),
    .position_valid (product_valid & ~product_fold),
    .position_last  (product_last),
    .position       (biased[24:8]),
    .done           (line_done),
    .done_tag       (line_tag),
    .column_base    (job_column_base),
    .column_slope   (job_column_slope),
    .row_base       (job_row_base),
    .row_slope      (job_row_slope),
    .column_taken   (column_taken),
    .row_taken      (row_taken)
  );

endmodule
