// Cyclic Q-delay pairing of rotated blocks and the write register of the cell buffer.
module demap_qdelay
  import demap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronized reset
  input  logic        scan_en,

  // ITEMS FROM THE INPUT PORT
  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_config,
  input  logic [31:0] item_data,
  input  logic [7:0]  item_user,

  // CELL BUFFER WORDS
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_word
);

  // ITEM FIELDS
  logic [11:0] cell_i;
  logic [11:0] cell_q;
  logic [7:0]  cell_csi;
  logic        cell_start;
  logic        cell_end;

  assign cell_i = item_data[11:0];
  assign cell_q = item_data[23:12];
  assign cell_csi = item_data[31:24];
  assign cell_start = item_user[2];
  assign cell_end = item_user[3];

  // ROTATION SETTING
  // This copy follows MODE_NEXT and COMMIT exactly as the configuration stage will apply
  // them later, so an illegal MODE_NEXT write must be ignored here too.
  logic       rotated_next;
  logic       rotated_active;
  logic       block_rotated;
  logic       take;
  logic       register_write;
  logic [2:0] mode_code;
  logic       mode_legal;

  assign register_write = take & item_config & (item_user[1:0] == PACKET_CONFIG);
  assign mode_code = item_data[2:0];
  assign mode_legal = (mode_code <= MODE_NUC4096) & ~(item_data[3] & (mode_code > MODE_QAM256));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_next <= 1'b0;
      rotated_active <= 1'b0;
    end else if (register_write) begin
      if (item_data[31:28] == REG_MODE && mode_legal) begin
        rotated_next <= item_data[3];
      end
      if (item_data[31:28] == REG_COMMIT) begin
        rotated_active <= rotated_next;
      end
    end
  end

  // PAIRING
  logic        rotated;
  logic        direct;
  logic [1:0]  need;
  logic [11:0] first_q;
  logic [7:0]  first_csi;
  logic [11:0] previous_i;
  logic [7:0]  previous_csi;
  logic        previous_start;
  logic [47:0] word_a;
  logic [47:0] word_b;

  assign rotated = cell_start ? rotated_active : block_rotated;
  assign direct = ~rotated | (cell_start & cell_end);

  always_comb begin
    if (item_config | direct) begin
      need = 2'd1;
    end else if (cell_start) begin
      need = 2'd0;
    end else if (cell_end) begin
      need = 2'd2;
    end else begin
      need = 2'd1;
    end
  end

  always_comb begin
    if (item_config) begin
      word_a = {7'd0, 1'b1, item_user, item_data};
    end else if (direct) begin
      word_a = {5'd0, cell_end, cell_start, 1'b0, cell_csi, cell_q, cell_csi, cell_i};
    end else begin
      word_a = {5'd0, 1'b0, previous_start, 1'b0, cell_csi, cell_q, previous_csi, previous_i};
    end
  end

  // The last cell of a rotated block also closes the block's wrap-around symbol.
  assign word_b = {5'd0, 1'b1, 1'b0, 1'b0, first_csi, first_q, cell_csi, cell_i};

  // The gate opens on any cell waiting at the input queue, which covers every
  // take of a cell and keeps item_ready off the enable.
  logic pairing_clk;

  demap_clock_gate u_pairing_gate (
    .clk     (clk),
    .enable  (item_valid & ~item_config),
    .scan_en (scan_en),
    .gclk    (pairing_clk)
  );

  always_ff @(posedge pairing_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_rotated <= 1'b0;
      first_q <= 12'd0;
      first_csi <= 8'd0;
      previous_i <= 12'd0;
      previous_csi <= 8'd0;
      previous_start <= 1'b0;
    end else if (take & ~item_config) begin
      if (cell_start) begin
        block_rotated <= rotated_active;
        first_q <= cell_q;
        first_csi <= cell_csi;
      end
      previous_i <= cell_i;
      previous_csi <= cell_csi;
      previous_start <= cell_start;
    end
  end

  // OUTPUT REGISTER
  logic [47:0] entry [2];
  logic [1:0]  entry_load;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  free;
  logic [1:0]  written;
  logic        pop;

  assign pop = out_valid & out_ready;
  assign free = 2'd2 - count + {1'b0, pop};
  assign item_ready = need <= free;
  assign take = item_valid & item_ready;
  assign written = take ? need : 2'd0;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = (written != 2'd0 && write_pointer == 1'(e)) || written == 2'd2;

    logic        entry_clk;
    logic [47:0] word;

    demap_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 48'd0;
      end else begin
        word <= (write_pointer == 1'(e)) ? word_a : word_b;
      end
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ written[0];
      read_pointer <= read_pointer ^ pop;
      count <= count + written - {1'b0, pop};
    end
  end

  assign out_valid = count != 2'd0;
  assign out_word = entry[read_pointer];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (count <= 2'd2) else $error("pairing register overflow");
    end
  end

endmodule
