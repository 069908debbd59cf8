#!/usr/bin/env python3
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

OUT = Path("build/xreset")
CELLS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
MODELS = [CELLS / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
          CELLS / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          CELLS / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          CELLS / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          CELLS / "sg13g2_stdcell/verilog/sg13g2_udp.v"]

TESTBENCH = """`timescale 1ns/1ps
module x_after_reset_tb;
  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [71:0] m_axis_tdata;
  logic [4:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [15:0] status_in = 16'h5a3c;
  logic [15:0] status_out;
  logic [7:0]  scan_out;
  logic        taken = 1'b0;
  logic        checking = 1'b0;
  int          seed = 3, errors = 0, cycles = 0, beats = 0;

  always #5 clk = ~clk;

  sittang_demap dut (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .status_in(status_in), .status_out(status_out),
    .scan_in(8'd0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0)
  );

  // HANDSHAKES AND STATUS CHAIN
  always @(posedge clk) begin
    taken <= s_axis_tvalid & s_axis_tready;
    if (m_axis_tvalid & m_axis_tready) beats <= beats + 1;
    status_in <= $random(seed);
  end

  // CHECK
  // The reset acts at the third rising edge that samples rst_n low, so checks start at the
  // falling edge after it.
  int edges = 0;
  always @(posedge clk) begin
    edges++;
    if (edges == 3) checking <= 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tuser, status_out, scan_out})) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b status_out %b scan_out %b",
                   cycles, s_axis_tready, m_axis_tvalid, m_axis_tuser, status_out, scan_out);
      end
    end
  end

  // TRAFFIC
  task automatic send(input logic [7:0] user, input logic [31:0] data);
    s_axis_tuser = user;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    do @(negedge clk); while (!taken);
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (150) @(negedge clk);

    send(8'h01, 32'h0000_0000);                          // MODE_NEXT QPSK
    send(8'h02, {8'h00, 12'd724, 12'd724});              // four points from TABLE_PTR 0
    send(8'h02, {8'h01, 12'd724, -12'sd724});
    send(8'h02, {8'h02, -12'sd724, 12'd724});
    send(8'h02, {8'h03, -12'sd724, -12'sd724});
    send(8'h01, 32'h4000_0000);                          // COMMIT
    for (int index = 0; index < 24; index++) begin
      m_axis_tready = $random(seed);
      send({4'd0, index == 23, index == 0, 2'd0}, $random(seed));
    end
    send(8'h00, 32'h0000_0000);                          // cell outside a block
    send(8'h03, 32'h0000_0000);                          // reserved type

    repeat (150) begin
      @(negedge clk);
      m_axis_tready = $random(seed);
    end
    m_axis_tready = 1'b1;
    repeat (20) @(negedge clk);

    $display("%0d cycles checked, %0d output beats, status_out %h", cycles, beats, status_out);
    if (errors == 0 && beats > 0) $display("XRESET PASS");
    else $display("XRESET FAIL: %0d cycles with an unknown control output, %0d output beats", errors, beats);
    $finish;
  end
endmodule
"""


def fail(text):
    print(f"x_after_reset: FAIL: {text}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# SOURCES
# An optional argument names a directory that holds another copy of the design's files.
root = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
design = json.loads(Path("design.json").read_text())
sources = [root / name for name in design["files"]]
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
for path in sources + MODELS:
    if not path.is_file():
        fail(f"{path} not found")

# SIMULATION
OUT.mkdir(parents=True, exist_ok=True)
bench = OUT / "x_after_reset_tb.sv"
bench.write_text(TESTBENCH)
image = OUT / "x_after_reset.vvp"
image.unlink(missing_ok=True)
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "x_after_reset_tb", "-o", str(image), str(bench)]
    + [str(path) for path in sources + MODELS], OUT / "compile.log")

# Icarus before version 13 leaves the delayed signals of the kit's timing checks undriven,
# so its flops and clock gates never see a clock.
if "will not be driven" in (OUT / "compile.log").read_text():
    fail("iverilog leaves the cell models' delayed clocks undriven, version 13 or later is needed")
run(["vvp", "-n", str(image)], OUT / "simulate.log")
result = (OUT / "simulate.log").read_text().splitlines()
print("".join(line + "\n" for line in result if line.startswith(("cycle", "XRESET FAIL"))), end="")
if "XRESET PASS" not in result:
    fail(f"see {OUT / 'simulate.log'}")
print(f"x_after_reset: PASS, {next(line for line in result if 'cycles checked' in line)}")
