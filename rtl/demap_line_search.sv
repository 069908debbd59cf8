// Weighted line slopes and bases for the rotated 256-QAM search, one symbol at a time.
module demap_line_search #(
  parameter int TAG_W = 2
) (
  input  logic               clk,
  input  logic               rst_n,              // synchronized reset
  input  logic               scan_en,

  // SYMBOL FROM THE TRANSFORM
  input  logic               start_allowed,      // the transform can accept a rotated 256-QAM symbol
  input  logic               start,              // rotated 256-QAM symbol accepted
  input  logic [TAG_W-1:0]   start_tag,          // its queue entry
  input  logic [7:0]         start_c_i,
  input  logic [7:0]         start_c_q,
  output logic               held_next,          // a symbol is held in the next cycle
  input  logic               position_valid,     // P three cycles after start, then Q
  input  logic               position_last,      // Q
  input  logic signed [16:0] position,           // (t >>> 8) + 1408, P and then Q

  // LINES TO THE CANDIDATE GENERATOR
  output logic               done,               // column lines ready next cycle for done_tag
  output logic [TAG_W-1:0]   done_tag,
  output logic signed [24:0] column_base,        // line value of column 2, index at bit 12
  output logic signed [17:0] column_slope,       // K_c
  output logic signed [24:0] row_base,           // line value of row 2
  output logic signed [17:0] row_slope,          // K_r
  input  logic               column_taken,       // read 0 issued
  input  logic               row_taken           // read 4 issued
);

  localparam int STEPS = 8;                      // one radix-4 quotient digit per cycle
  localparam int SUM_W = 33;                     // |K offset| + |position term| < 2^32
  localparam int LOW_W = SUM_W / 2;              // lower half of a split sum

  logic                     held;
  logic                     taken;               // column_taken, one cycle later
  logic [TAG_W-1:0]         tag;
  logic [15:0]              weight_i;            // c_I^2
  logic [15:0]              weight_q;            // c_Q^2
  logic                     setup;
  logic                     dividing;
  logic [2:0]               count;
  logic                     delayed;             // dividing, one cycle later
  logic                     delayed_twice;       // column steps
  logic                     accumulating;        // row steps
  logic                     first_column;
  logic                     last_column;
  logic                     first_row;
  logic                     last_row;
  logic                     row_ready;

  logic signed [16:0]       difference;
  logic [15:0]              magnitude;           // |w_Q - w_I|
  logic                     zero_i;
  logic                     zero_q;
  logic                     negative;            // w_I > w_Q, both slopes negative

  logic [23:0]              remainder_row;
  logic [23:0]              remainder_column;
  logic [23:0]              divisor_row;         // 256 w_I + w_Q
  logic [23:0]              divisor_column;      // w_I + 256 w_Q
  logic [16:0]              quotient_row;        // |K_r|
  logic [16:0]              quotient_column;     // |K_c|
  logic [25:0]              triple_row;          // 3 divisor_row
  logic [25:0]              triple_column;
  logic [25:0]              step_row;            // quotient digit and remainder
  logic [25:0]              step_column;
  logic [1:0][1:0]          digits_row;          // quotient digits k + 1 and k
  logic [1:0]               digit_column;        // quotient digit k

  logic signed [16:0]       offset_i;            // P + 1408
  logic signed [16:0]       offset_q;            // Q + 1408
  logic signed [SUM_W-1:0]  sum_row;
  logic signed [SUM_W-1:0]  sum_column;
  logic signed [SUM_W-1:0]  accumulator_row;
  logic signed [SUM_W-1:0]  accumulator_column;

  // Each cross product of the square enters once, shifted one place further.
  function automatic logic [15:0] square(input logic [7:0] value);
    square = '0;
    for (int i = 0; i < 8; i++) begin
      square = square + (16'(value[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++)
        square = square + (16'(value[i] & value[j]) << (i + j + 1));
    end
  endfunction

  // One radix-4 restoring step. The dividend is |w_Q - w_I| << 16, so every bit
  // shifted in is 0. Four times the remainder is compared with one, two and three
  // divisors side by side, because two chained radix-2 steps do not fit a cycle.
  function automatic logic [25:0] divide_step(
    input logic [23:0] remainder,
    input logic [23:0] divisor,
    input logic [25:0] triple
  );
    logic [26:0] shifted;
    logic [26:0] less_one;
    logic [26:0] less_two;
    logic [26:0] less_three;
    shifted = {1'b0, remainder, 2'b00};
    less_one = shifted - {3'b000, divisor};
    less_two = shifted - {2'b00, divisor, 1'b0};
    less_three = shifted - {1'b0, triple};
    if (!less_three[26])
      divide_step = {2'd3, less_three[23:0]};
    else if (!less_two[26])
      divide_step = {2'd2, less_two[23:0]};
    else if (!less_one[26])
      divide_step = {2'd1, less_one[23:0]};
    else
      divide_step = {2'd0, remainder[21:0], 2'b00};
  endfunction

  // One radix-4 step of base = ((other + 640) << 4) + ((K offset) >>> 8), most
  // significant quotient digit first. The quotient digits are Booth recoded
  // with the top bit of the next digit, so only offset and 2 offset are added,
  // and the slope sign joins the digit sign. The position term enters on the
  // last step, scaled by 2^8 to sit above the product's fraction, and its low
  // bits carry the first step's negation.
  function automatic logic [SUM_W-1:0] line_step(
    input logic [SUM_W-1:0]   previous,
    input logic               first,
    input logic               last,
    input logic               top,               // quotient bits 16 and 15, the digit above
    input logic [1:0]         digit,
    input logic               next,              // top bit of the next digit, 0 on the last step
    input logic               sign,
    input logic signed [16:0] factor,
    input logic signed [16:0] other
  );
    logic [SUM_W-1:0] begin_value;
    logic [SUM_W-1:0] multiple;
    logic [SUM_W-1:0] third;
    logic             once;
    logic             twice;
    logic             minus;
    once = digit[0] ^ next;
    twice = (digit == 2'b01 && next) || (digit == 2'b10 && !next);
    minus = (digit[1] && !(digit[0] && next)) ^ sign;
    if (twice)
      multiple = SUM_W'(factor) <<< 1;
    else if (once)
      multiple = SUM_W'(factor);
    else
      multiple = '0;
    if (last)
      third = (SUM_W'(other) + SUM_W'(640)) << 12;
    else if (first)
      third = SUM_W'(top & sign) << 2;
    else
      third = '0;
    if (first)
      begin_value = top ? SUM_W'(factor) ^ {SUM_W{sign}} : '0;
    else
      begin_value = previous;
    line_step = split_sum(begin_value << 2, multiple ^ {SUM_W{minus}}, third, minus);
  endfunction

  // Three operands and a carry in, reduced by one carry-save row and added in two
  // halves with the upper half worked out for both carries, to fit a cycle.
  function automatic logic [SUM_W-1:0] split_sum(
    input logic [SUM_W-1:0] first_term,
    input logic [SUM_W-1:0] second_term,
    input logic [SUM_W-1:0] third_term,
    input logic             carry
  );
    logic [SUM_W-1:0] partial;
    logic [SUM_W-1:0] carries;
    logic [LOW_W:0]   low;
    logic [SUM_W-LOW_W-1:0] upper_carry;
    logic [SUM_W-LOW_W-1:0] upper_plain;
    partial = first_term ^ second_term ^ third_term;
    carries = ((first_term & second_term) | (first_term & third_term) | (second_term & third_term)) << 1;
    low = {1'b0, partial[LOW_W-1:0]} + {1'b0, carries[LOW_W-1:0]} + (LOW_W + 1)'(carry);
    upper_carry = partial[SUM_W-1:LOW_W] + carries[SUM_W-1:LOW_W] + (SUM_W - LOW_W)'(1);
    upper_plain = partial[SUM_W-1:LOW_W] + carries[SUM_W-1:LOW_W];
    split_sum = {low[LOW_W] ? upper_carry : upper_plain, low[LOW_W-1:0]};
  endfunction

  // SEQUENCE
  // The symbol is held from acceptance until the cycle after its column lines
  // are taken at read 0. The release uses the registered read 0, because
  // column_taken comes from the issue logic of the candidate generator and
  // would otherwise reach sym_ready of the transform in the same cycle.
  // The row lines are copied on the last row step, at least 14 cycles after
  // that read 0, so read 4 of the symbol before has taken its own.
  // The column steps start as soon as P is known, since Q enters on the last
  // step alone, and the row steps follow one cycle later.
  assign held_next = start | (held & ~taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      taken <= 1'b0;
      setup <= 1'b0;
      dividing <= 1'b0;
      count <= '0;
      delayed <= 1'b0;
      delayed_twice <= 1'b0;
      accumulating <= 1'b0;
      first_column <= 1'b0;
      last_column <= 1'b0;
      first_row <= 1'b0;
      last_row <= 1'b0;
      row_ready <= 1'b0;
    end else begin
      held <= held_next;
      taken <= column_taken;
      setup <= start;
      if (setup)
        dividing <= 1'b1;
      else if (count == 3'(STEPS - 1))
        dividing <= 1'b0;
      if (dividing)
        count <= count + 3'd1;
      delayed <= dividing;
      delayed_twice <= delayed;
      accumulating <= delayed_twice;
      first_column <= delayed & ~delayed_twice;
      last_column <= delayed & ~dividing;
      first_row <= first_column;
      last_row <= last_column;
      if (last_row)
        row_ready <= 1'b1;
      else if (row_taken)
        row_ready <= 1'b0;
    end
  end

  assign done = last_column;
  assign done_tag = tag;

  // DATAPATH CLOCK
  // Every datapath register below loads on start or while the symbol is held,
  // and the last row step comes before read 0 releases the symbol. The gate opens
  // on held or start_allowed, which covers start and comes from flops.
  logic search_clk;

  demap_clock_gate u_search_gate (
    .clk     (clk),
    .enable  (held | start_allowed),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  // WEIGHTS
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      weight_i <= '0;
      weight_q <= '0;
    end else if (start) begin
      tag <= start_tag;
      weight_i <= square(start_c_i);
      weight_q <= square(start_c_q);
    end
  end

  // DIVIDERS
  // A zero weight would make a quotient overflow or divide by zero. K_r is 2^16
  // when only w_I is 0, K_c when only w_Q is 0, so the top quotient bit is preset
  // and the remainder cleared. With both 0 the divisors are forced to 1 to give 0.
  assign difference = $signed({1'b0, weight_q}) - $signed({1'b0, weight_i});
  assign magnitude = difference[16] ? 16'(-difference) : difference[15:0];
  assign zero_i = weight_i == 16'd0;
  assign zero_q = weight_q == 16'd0;

  assign step_row = divide_step(remainder_row, divisor_row, triple_row);
  assign step_column = divide_step(remainder_column, divisor_column, triple_column);

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
      remainder_row <= '0;
      remainder_column <= '0;
      divisor_row <= '0;
      divisor_column <= '0;
      triple_row <= '0;
      triple_column <= '0;
      quotient_row <= '0;
      quotient_column <= '0;
    end else if (setup) begin
      negative <= difference[16];
      remainder_row <= zero_i ? 24'd0 : 24'(magnitude);
      remainder_column <= zero_q ? 24'd0 : 24'(magnitude);
      divisor_row <= {weight_i + {8'd0, weight_q[15:8]}, weight_q[7:1], weight_q[0] | (zero_i & zero_q)};
      divisor_column <= {weight_q + {8'd0, weight_i[15:8]}, weight_i[7:1], weight_i[0] | (zero_i & zero_q)};
      triple_row <= {weight_i, 9'd0} + {1'b0, weight_i, 8'd0} + {9'd0, weight_q, 1'b0} + {10'd0, weight_q}
                  + {24'd0, {2{zero_i & zero_q}}};
      triple_column <= {weight_q, 9'd0} + {1'b0, weight_q, 8'd0} + {9'd0, weight_i, 1'b0} + {10'd0, weight_i}
                     + {24'd0, {2{zero_i & zero_q}}};
      quotient_row <= {zero_i & ~zero_q, 16'd0};
      quotient_column <= {zero_q & ~zero_i, 16'd0};
    end else if (dividing) begin
      remainder_row <= step_row[23:0];
      remainder_column <= step_column[23:0];
      quotient_row <= {quotient_row[16], quotient_row[13:0], step_row[25:24]};
      quotient_column <= {quotient_column[16], quotient_column[13:0], step_column[25:24]};
    end
  end

  // Digit k reaches the column steps two cycles after the divider wrote it and
  // the row steps three cycles after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_row <= '0;
      digit_column <= '0;
    end else begin
      digits_row <= {quotient_row[1:0], digits_row[1]};
      digit_column <= quotient_column[1:0];
    end
  end

  // POSITIONS
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_i <= '0;
      offset_q <= '0;
    end else if (position_valid) begin
      if (position_last)
        offset_q <= position;
      else
        offset_i <= position;
    end
  end

  // LINE BASES
  // -2 K joins the product as K (x + 1920 - 512), because 512 K is a whole
  // multiple of 2^8.
  assign sum_row = line_step(accumulator_row, first_row, last_row,
                             quotient_row[16] | digits_row[0][1], digits_row[0],
                             digits_row[1][1] & ~last_row, negative, offset_q, offset_i);
  assign sum_column = line_step(accumulator_column, first_column, last_column,
                                quotient_column[16] | digit_column[1], digit_column,
                                quotient_column[1] & ~last_column, negative, offset_i, offset_q);

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_row <= '0;
      accumulator_column <= '0;
      row_base <= '0;
      row_slope <= '0;
      column_slope <= '0;
    end else begin
      if (accumulating)
        accumulator_row <= sum_row;
      if (delayed_twice)
        accumulator_column <= sum_column;
      if (delayed && !dividing)
        column_slope <= negative ? -$signed({1'b0, quotient_column}) : $signed({1'b0, quotient_column});
      if (last_row) begin
        row_base <= sum_row[32:8];
        row_slope <= negative ? -$signed({1'b0, quotient_row}) : $signed({1'b0, quotient_row});
      end
    end
  end

  assign column_base = accumulator_column[32:8];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && held))
        else $error("demap_line_search: symbol accepted while another is held");
      assert (!(column_taken && !held))
        else $error("demap_line_search: column lines taken with no symbol held");
      assert (!(last_row && row_ready))
        else $error("demap_line_search: row lines written before the last ones were taken");
      assert (!(row_taken && !row_ready))
        else $error("demap_line_search: row lines taken before they were written");
    end
  end

endmodule
