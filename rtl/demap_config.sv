// Configuration registers and table loading, applied in stream order on the buffer read side.
module demap_config
  import demap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronized reset
  input  logic        scan_en,
  input  logic        table_ready,

  // CELL BUFFER
  input  logic        buf_valid,
  output logic        buf_ready,
  input  logic [47:0] buf_word,

  // SYMBOLS TO THE TRANSFORM
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [11:0] sym_i,
  output logic [11:0] sym_q,
  output logic [7:0]  sym_c_i,
  output logic [7:0]  sym_c_q,
  output logic        sym_block_end,
  output logic [2:0]  sym_mode,
  output logic        sym_rotated,
  output logic        sym_fold,           // 1024-NUC
  output logic        sym_line_search,    // rotated 256-QAM
  output logic        sym_two_phase,      // either of the two above
  output logic [11:0] sym_coef_a,
  output logic [11:0] sym_coef_b,
  output logic [3:0]  sym_scale,
  output logic        sym_set,
  input  logic [1:0]  set_busy,

  // TABLE WRITES
  output logic        tw_valid,
  input  logic        tw_ready,
  output logic        tw_set,
  output logic [7:0]  tw_index,
  output logic [31:0] tw_point,

  // STATUS
  output logic        lock,
  output logic        config_error,       // pulse
  output logic        table_word,         // pulse
  output logic        commit              // pulse
);

  // WORD DECODE
  logic        present;
  logic        is_symbol;
  logic        is_register;
  logic        is_table;
  logic [3:0]  register_address;
  logic [27:0] register_data;
  logic        register_write;
  logic        mode_legal;

  assign present = buf_valid & table_ready;
  assign is_symbol = ~buf_word[40];
  assign is_register = buf_word[40] & (buf_word[33:32] == PACKET_CONFIG);
  assign is_table = buf_word[40] & (buf_word[33:32] == PACKET_TABLE);
  assign register_address = buf_word[31:28];
  assign register_data = buf_word[27:0];
  assign mode_legal = (register_data[2:0] <= MODE_NUC4096)
                    & ~(register_data[3] & (register_data[2:0] > MODE_QAM256));

  // REGISTERS
  logic [2:0]  mode_next;
  logic        rotated_next;
  logic [23:0] coef_next;
  logic [2:0]  mode;
  logic        rotated;
  logic [23:0] coef;
  logic        fold;                       // mode decoded for the transform
  logic        line_search;
  logic        two_phase;
  logic [3:0]  scale;
  logic [7:0]  table_pointer;
  logic        active_set;
  logic        register_clk;

  assign register_write = present & is_register;
  assign commit = register_write & (register_address == REG_COMMIT);

  // Every register here loads on a configuration or table word, so the gate
  // opens on any such word at the read side.
  demap_clock_gate u_register_gate (
    .clk     (clk),
    .enable  (present & ~is_symbol),
    .scan_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_next <= MODE_QPSK;
      rotated_next <= 1'b0;
      coef_next <= 24'd0;
      mode <= MODE_QPSK;
      rotated <= 1'b0;
      coef <= 24'd0;
      fold <= 1'b0;
      line_search <= 1'b0;
      two_phase <= 1'b0;
      scale <= 4'd0;
      table_pointer <= 8'd0;
      active_set <= 1'b0;
      lock <= 1'b0;
    end else begin
      if (register_write) begin
        case (register_address)
          REG_MODE: begin
            if (mode_legal) begin
              mode_next <= register_data[2:0];
              rotated_next <= register_data[3];
            end
          end
          REG_COEF: begin
            coef_next <= register_data[23:0];
          end
          REG_SCALE: begin
            scale <= register_data[3:0];
          end
          REG_TABLE_PTR: begin
            table_pointer <= register_data[7:0];
          end
          REG_COMMIT: begin
            mode <= mode_next;
            rotated <= rotated_next;
            coef <= coef_next;
            // The transform's mode decode is registered here to keep it off the accept path.
            fold <= mode_next == MODE_NUC1024;
            line_search <= (mode_next == MODE_QAM256) & rotated_next;
            two_phase <= (mode_next == MODE_NUC1024) | ((mode_next == MODE_QAM256) & rotated_next);
            active_set <= ~active_set;
            lock <= 1'b1;
          end
          default: begin
          end
        endcase
      end else if (table_word) begin
        table_pointer <= table_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error <= 1'b0;
    end else begin
      config_error <= register_write & (((register_address == REG_MODE) & ~mode_legal)
                                      | (register_address > REG_COMMIT));
    end
  end

  // TABLE WRITES
  // A table word waits until no accepted symbol still has to read the set it overwrites.
  assign tw_valid = present & is_table & ~set_busy[~active_set];
  assign tw_set = ~active_set;
  assign tw_index = table_pointer;
  assign tw_point = buf_word[31:0];
  assign table_word = tw_valid & tw_ready;

  // SYMBOLS
  // Symbols are dropped while no constellation has been committed.
  assign sym_valid = present & is_symbol & lock;
  assign sym_i = buf_word[11:0];
  assign sym_c_i = buf_word[19:12];
  assign sym_q = buf_word[31:20];
  assign sym_c_q = buf_word[39:32];
  assign sym_block_end = buf_word[42];
  assign sym_mode = mode;
  assign sym_rotated = rotated;
  assign sym_fold = fold;
  assign sym_line_search = line_search;
  assign sym_two_phase = two_phase;
  assign sym_coef_a = coef[11:0];
  assign sym_coef_b = coef[23:12];
  assign sym_scale = scale;
  assign sym_set = active_set;

  always_comb begin
    if (!present) begin
      buf_ready = 1'b0;
    end else if (is_symbol) begin
      buf_ready = ~lock | sym_ready;
    end else if (is_table) begin
      buf_ready = table_word;
    end else begin
      buf_ready = 1'b1;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(buf_valid && buf_word[40] && buf_word[33:32] != PACKET_CONFIG && buf_word[33:32] != PACKET_TABLE))
        else $error("configuration word of an unknown type in the cell buffer");
    end
  end

endmodule
