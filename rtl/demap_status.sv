// Status chain stage that shifts the neighbours' bits up by four and adds this block's own bits.
module demap_status (
  input  logic        clk,
  input  logic        clear_n,            // synchronous clear of the own bits
  input  logic [11:0] status_in,
  input  logic        lock,
  input  logic        config_error,       // pulse
  input  logic        framing_error,      // pulse
  input  logic        table_word,         // pulse, a table word was written
  input  logic        commit,             // pulse
  output logic [15:0] status_out
);

  logic [11:0] chain;
  logic [3:0]  own;

  // The chain flops carry the other instances' bits, so they have no reset and run during ours.
  always_ff @(posedge clk) begin
    chain <= status_in;
  end

  // The clear has a gate of its own at each register input, so a core register that is still
  // settling from its asynchronous reset cannot reach the port while the clear holds.
  (* keep *) logic [3:0] own_next;

  // Lock sets with the commit pulse, in the same edge that clears the reload flag.
  assign own_next[0] = lock | commit;
  assign own_next[1] = own[1] | config_error;
  assign own_next[2] = own[2] | framing_error;
  assign own_next[3] = table_word | (own[3] & ~commit);

  always_ff @(posedge clk) begin
    own <= own_next & {4{clear_n}};
  end

  assign status_out = {chain, own};

endmodule
