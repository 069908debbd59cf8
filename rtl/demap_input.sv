// Registered cell input port with packet decode, block framing and a skid queue.
module demap_input
  import demap_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronized reset
  input  logic        port_clear_n,       // synchronous clear of s_axis_tready
  input  logic        port_reset_n,       // test mode only
  input  logic        scan_en,

  // CELL STREAM
  input  logic [31:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // ITEMS TO THE PAIRING STAGE
  output logic        item_valid,
  input  logic        item_ready,
  output logic        item_config,        // configuration register or table word
  output logic [31:0] item_data,
  output logic [7:0]  item_user,          // block start cleared when it was ignored

  // ERRORS
  output logic        config_error,       // pulse
  output logic        framing_error       // pulse
);

  localparam int DEPTH = 3;

  // INPUT REGISTER
  logic [31:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_tvalid;
  logic        beat_tready;
  logic        beat;

  // Every port goes straight into a flop, so acceptance is rebuilt from the registered tready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= 32'd0;
      beat_user <= 8'd0;
      beat_tvalid <= 1'b0;
      beat_tready <= 1'b0;
    end else begin
      beat_data <= s_axis_tdata;
      beat_user <= s_axis_tuser;
      beat_tvalid <= s_axis_tvalid;
      beat_tready <= s_axis_tready;
    end
  end

  assign beat = beat_tvalid & beat_tready;

  // DECODE AND FRAMING
  logic [1:0] packet_type;
  logic       block_start;
  logic       block_end;
  logic [3:0] plp;
  logic       block_open;
  logic [3:0] block_plp;
  logic       is_cell;
  logic       is_config;
  logic       keep;
  logic       opens;
  logic [7:0] kept_user;

  assign packet_type = beat_user[1:0];
  assign block_start = beat_user[2];
  assign block_end = beat_user[3];
  assign plp = beat_user[7:4];
  assign is_cell = packet_type == PACKET_CELL;
  assign is_config = (packet_type == PACKET_CONFIG) | (packet_type == PACKET_TABLE);
  assign opens = is_cell & ~block_open & block_start;
  assign keep = beat & ((is_cell & (block_open | block_start)) | (is_config & ~block_open));
  assign kept_user = {beat_user[7:3], beat_user[2] & (opens | ~is_cell), beat_user[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      block_plp <= 4'd0;
    end else if (beat & is_cell & (block_open | block_start)) begin
      block_open <= ~block_end;
      if (opens) begin
        block_plp <= plp;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_error <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      config_error <= beat & (packet_type == 2'd3);
      framing_error <= beat & ((is_cell & ~block_open & ~block_start)
                             | (is_cell & block_open & block_start)
                             | (is_cell & block_open & (plp != block_plp))
                             | (is_config & block_open));
    end
  end

  // SKID QUEUE
  logic [40:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;

  assign pop = item_valid & item_ready;
  assign count_next = count + {1'b0, keep} - {1'b0, pop};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [40:0] word;

    demap_clock_gate u_gate (
      .clk     (clk),
      .enable  (keep & (write_pointer == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 41'd0;
      end else begin
        word <= {is_config, kept_user, beat_data};
      end
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (keep) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  assign item_valid = count != 2'd0;
  assign {item_config, item_user, item_data} = entry[read_pointer];

  // READY
  // A beat taken now reaches the queue two edges later, so tready is raised only while the
  // queue has room for it and for the beat in the input register, even with no pop.
  // The clear has a gate of its own at the register input, so a core register that is still
  // settling from its asynchronous reset cannot reach the port while the clear holds.
  (* keep *) logic ready_next;

  assign ready_next = ({1'b0, count_next} + {2'd0, s_axis_tready} + 3'd1) <= 3'(DEPTH);

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next & port_clear_n;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(keep && count == 2'(DEPTH) && !pop)) else $error("input skid queue overflow");
    end
  end

endmodule
