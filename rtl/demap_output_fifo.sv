// Output FIFO of LLR beats with the AXI4-Stream master port.
module demap_output_fifo
  import demap_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,          // synchronized reset
  input  logic                     port_clear_n,   // synchronous clear of the head register
  input  logic                     port_reset_n,   // test mode only
  input  logic                     scan_en,
  input  logic                     llr_valid,
  input  logic [NUM_LLR*LLR_W-1:0] llr_data,
  input  logic [4:0]               llr_user,
  output logic [NUM_LLR*LLR_W-1:0] m_axis_tdata,
  output logic [4:0]               m_axis_tuser,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic                     out_pop
);

  localparam int BEAT_W      = NUM_LLR * LLR_W + 5;
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;     // the head register is the last entry
  localparam int POINTER_W   = $clog2(STORE_DEPTH);
  localparam int COUNT_W     = $clog2(STORE_DEPTH + 1);

  // HANDSHAKE
  logic [COUNT_W-1:0] count;
  logic               store_empty;
  logic               head_free;
  logic               head_from_store;
  logic               head_from_input;
  logic               store_write;

  assign out_pop = m_axis_tvalid & m_axis_tready;
  assign store_empty = count == '0;
  assign head_free = ~m_axis_tvalid | m_axis_tready;
  assign head_from_store = head_free & ~store_empty;
  assign head_from_input = head_free & store_empty & llr_valid;
  assign store_write = llr_valid & ~head_from_input;

  // STORE
  logic [BEAT_W-1:0]    stored [STORE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic              entry_write;
    logic              entry_clk;
    logic [BEAT_W-1:0] beat;

    // The entry at the write pointer is always free when a beat arrives, so the
    // gate follows the pointer alone and keeps m_axis_tready off its enable.
    assign entry_write = llr_valid & (write_pointer == POINTER_W'(entry));

    demap_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= {llr_user, llr_data};
      end
    end

    assign stored[entry] = beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(store_write) - COUNT_W'(head_from_store);
    end
  end

  // HEAD REGISTER
  // The clear has a gate of its own at each register input and at the gate enable, so a core
  // register that is still settling from its asynchronous reset cannot reach the port while
  // the clear holds.
  (* keep *) logic              head_load;
  (* keep *) logic              valid_next;
  (* keep *) logic [BEAT_W-1:0] head_next;
  logic                         head_clk;

  // The data gate opens whenever a load is possible. m_axis_tready stays on the data
  // side, because an input port must not reach a gate enable.
  assign head_load = llr_valid | ~store_empty;
  assign valid_next = head_free ? head_from_store | head_from_input : m_axis_tvalid;

  always_comb begin
    head_next = {m_axis_tuser, m_axis_tdata};
    if (head_from_store) begin
      head_next = stored[read_pointer];
    end else if (head_from_input) begin
      head_next = {llr_user, llr_data};
    end
  end

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= valid_next & port_clear_n;
    end
  end

  demap_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load | ~port_clear_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      {m_axis_tuser, m_axis_tdata} <= '0;
    end else begin
      {m_axis_tuser, m_axis_tdata} <= head_next & {BEAT_W{port_clear_n}};
    end
  end

  // The head register refills whenever the store holds a beat, so a full store
  // means FIFO_DEPTH beats in the FIFO, and the credit of the candidate generator
  // then holds llr_valid low.
  always @(posedge clk) begin
    if (llr_valid) begin
      assert (count != COUNT_W'(STORE_DEPTH))
        else $error("LLR beat arrived with the entry at the write pointer in use");
    end
  end

endmodule
