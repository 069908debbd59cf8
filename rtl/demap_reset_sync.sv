// Reset synchronizer that asserts and releases at clock edges, with a test bypass.
module demap_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,                // asynchronous reset of the core registers
  output logic port_clear_n,              // synchronous clear of the port registers
  output logic port_reset_n               // asynchronous reset of the port registers, test mode only
);

  logic [2:0] stage;

  // rst_n is sampled like any other asynchronous input, so the block enters reset at a clock
  // edge and its outputs never change between edges while the neighbours keep running.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // The port registers clear at the edge where the core reset asserts, from the stage ahead of
  // it, and stay clear through the next edge, when the core registers may still be settling
  // from their asynchronous reset. Scan must control the reset of every flop directly, so test
  // mode bypasses all three.
  assign rst_n_sync = test_mode ? rst_n : stage[2];
  assign port_clear_n = test_mode ? rst_n : stage[1] & stage[2];
  assign port_reset_n = test_mode ? rst_n : 1'b1;

endmodule
