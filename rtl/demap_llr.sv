// LLRs of one symbol from its per-bit minima, scaled and packed for the output.
module demap_llr
  import demap_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,          // synchronized reset
  input  logic                           scan_en,
  input  logic                           min_valid,
  input  logic [NUM_LLR-1:0][DIST_W-1:0] min_zero,
  input  logic [NUM_LLR-1:0][DIST_W-1:0] min_one,
  input  logic [NUM_LLR-1:0]             empty_zero,
  input  logic [NUM_LLR-1:0]             empty_one,
  input  logic [3:0]                     min_nbits,
  input  logic [3:0]                     min_scale,
  input  logic                           min_block_end,
  output logic                           llr_valid,
  output logic [NUM_LLR*LLR_W-1:0]       llr_data,
  output logic [4:0]                     llr_user
);

  localparam int DIFFERENCE_W = DIST_W + 1;

  // MINIMA DIFFERENCE (R+11)
  logic                                difference_valid;
  logic [NUM_LLR-1:0][DIFFERENCE_W-1:0] difference;
  logic [NUM_LLR-1:0]                  force_zero;
  logic [NUM_LLR-1:0]                  force_high;
  logic [NUM_LLR-1:0]                  force_low;
  logic [3:0]                          nbits;
  logic [3:0]                          scale;
  logic                                block_end;
  logic                                difference_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= min_valid;
    end
  end

  demap_clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (min_valid),
    .scan_en (scan_en),
    .gclk    (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      nbits <= '0;
      scale <= '0;
      block_end <= 1'b0;
    end else begin
      nbits <= min_nbits;
      scale <= min_scale;
      block_end <= min_block_end;
    end
  end

  for (genvar i = 0; i < NUM_LLR; i++) begin : g_difference
    always_ff @(posedge difference_clk or negedge rst_n) begin
      if (!rst_n) begin
        difference[i] <= '0;
        force_zero[i] <= 1'b0;
        force_high[i] <= 1'b0;
        force_low[i] <= 1'b0;
      end else begin
        difference[i] <= {1'b0, min_one[i]} - {1'b0, min_zero[i]};
        force_zero[i] <= (empty_zero[i] & empty_one[i]) | (min_nbits <= 4'(i));
        force_high[i] <= empty_one[i];
        force_low[i] <= empty_zero[i];
      end
    end
  end

  // SCALE, ROUND AND SATURATE (R+12)
  // Rounding half up is ((2t >>> scale) + 1) >>> 1, which also holds for scale 0.
  // Clamping 2t >>> scale to -63..62 first gives exactly -31..31 after the last
  // step, so the final add is six bits wide.
  logic [NUM_LLR-1:0][LLR_W-1:0] llr;

  for (genvar i = 0; i < NUM_LLR; i++) begin : g_scale
    logic signed [DIFFERENCE_W:0] shifted;
    logic signed [LLR_W:0]        limited;
    logic signed [LLR_W-1:0]      rounded;

    assign shifted = $signed({difference[i], 1'b0}) >>> scale;
    assign limited = (shifted > 62) ? 7'sd62 : (shifted < -63) ? -7'sd63 : shifted[LLR_W:0];
    assign rounded = limited[LLR_W:1] + LLR_W'(limited[0]);

    assign llr[i] = force_zero[i] ? '0 :
                    force_high[i] ? LLR_W'(LLR_MAX) :
                    force_low[i]  ? LLR_W'(-LLR_MAX) :
                                    rounded;
  end

  logic llr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= difference_valid;
    end
  end

  demap_clock_gate u_llr_gate (
    .clk     (clk),
    .enable  (difference_valid),
    .scan_en (scan_en),
    .gclk    (llr_clk)
  );

  always_ff @(posedge llr_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_data <= '0;
      llr_user <= '0;
    end else begin
      llr_data <= llr;
      llr_user <= {block_end, nbits};
    end
  end

endmodule
