#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
OUT = Path("build/scan")
CELLS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
STDCELL = CELLS / "sg13g2_stdcell/verilog"
SRAM = CELLS / "sg13g2_sram/verilog"
MODELS = [STDCELL / "sg13g2_stdcell.v", STDCELL / "sg13g2_udp.v",
          SRAM / "RM_IHPSG13_1P_256x48_c2_bm_bist.v", SRAM / "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
FLOP = re.compile(r"sg13g2_s?df\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = @CYCLES@;

  reg        clk = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg  [@LONGEST@:0] history [0:7];
  integer    length [0:7];
  integer    seed = 7, pushed = 0, errors = 0, cycle, chain;
  reg [31:0] pattern;

  always #20 clk = ~clk;

  sittang_demap dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tdata(32'd0), .s_axis_tuser(8'd0), .s_axis_tvalid(1'b0),
    .m_axis_tready(1'b0), .status_in(16'd0)
  );

  initial begin
@LENGTHS@
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (pushed >= length[chain] && scan_out[chain] !== history[chain][length[chain] - 1]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("chain %0d: bit %0d came out as %b, expected %b", chain, pushed - length[chain],
                     scan_out[chain], history[chain][length[chain] - 1]);
        end
      end
      pattern = $random(seed);
      scan_in = pattern[7:0];
      for (chain = 0; chain < 8; chain = chain + 1)
        history[chain] = {history[chain], scan_in[chain]};
      pushed = pushed + 1;
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d bits wrong", errors);
    $finish;
  end
endmodule
"""


def fail(text):
    print(f"scan_shift: FAIL: {text}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# NETLIST
database = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/3_place.odb")
for tool in ("openroad", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
for path in [database] + MODELS:
    if not path.is_file():
        fail(f"{path} not found")

OUT.mkdir(parents=True, exist_ok=True)
netlist = OUT / f"{database.stem}.v"
netlist.unlink(missing_ok=True)
script = OUT / "write_netlist.tcl"
script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
run(["openroad", "-no_init", "-exit", str(script)], OUT / "write_netlist.log")
if not netlist.is_file():
    fail(f"openroad wrote no {netlist}")
text = netlist.read_text()

# CONNECTIVITY
instances = {}
loads = {}
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins)
    if (FLOP.fullmatch(master) and "SCD" in pins) or (BUFFER.fullmatch(master) and "A" in pins):
        loads.setdefault(pins.get("SCD", pins.get("A")), []).append(name)
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
    loads.setdefault(source, []).append(("assign", target))
if not any(FLOP.fullmatch(master) for master, _ in instances.values()):
    fail(f"no flops parsed from {netlist}")


# Nets joined through buffers, and the flops whose SCD they feed
def reach(net):
    nets, flops, queue = {net}, [], [net]
    while queue:
        for load in loads.get(queue.pop(), []):
            if isinstance(load, tuple):
                following = load[1]
            elif FLOP.fullmatch(instances[load][0]):
                flops.append(load)
                continue
            else:
                following = instances[load][1].get("X", instances[load][1].get("Y"))
            if following and following not in nets:
                nets.add(following)
                queue.append(following)
    return nets, flops


# CHAIN TRACE
lengths = []
for chain in range(CHAINS):
    net, visited = f"scan_in[{chain}]", set()
    while True:
        nets, flops = reach(net)
        if f"scan_out[{chain}]" in nets and not flops:
            break
        if len(flops) != 1 or flops[0] in visited:
            fail(f"chain {chain} breaks after {len(visited)} flops at net {net} "
                 f"(feeds {len(flops)} scan inputs)")
        visited.add(flops[0])
        net = instances[flops[0]][1].get("Q", "")
    if not visited:
        fail(f"chain {chain} holds no flops")
    lengths.append(len(visited))
    print(f"scan chain {chain}: {len(visited)} flops")
flops = [name for name, (master, _) in instances.items() if FLOP.fullmatch(master)]
spare_flops = [name for name in flops if name.startswith("spare_")]
print(f"{sum(lengths)} of {len(flops) - len(spare_flops)} flops on the chains, "
      f"{len(spare_flops)} spare flops off them")

# SIMULATION COPY
# Icarus can lose bits behind a buffered or gated clock, because the kit's flops switch Q in the
# same time step as their clock. Every flop is wrapped to delay its outputs by 100 ps.
library = (STDCELL / "sg13g2_stdcell.v").read_text()
wrappers = ["`timescale 1ns/1ps\n"]
for master in sorted({master for master, _ in instances.values() if FLOP.fullmatch(master)}):
    header = re.search(rf"^module {master}\s*\(([^)]*)\);", library, re.M)
    if header is None:
        fail(f"no model of {master}")
    ports = [port.strip() for port in header.group(1).split(",")]
    outputs = [port for port in ports if port.startswith("Q")]
    inputs = [port for port in ports if port not in outputs]
    connections = ", ".join(f".{port}({port}{'_cell' if port in outputs else ''})" for port in ports)
    wrappers.append(f"module {master}_delayed ({', '.join(ports)});\n"
                    f"  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n"
                    f"  wire {', '.join(port + '_cell' for port in outputs)};\n"
                    f"  {master} u_cell ({connections});\n"
                    + "".join(f"  assign #0.1 {port} = {port}_cell;\n" for port in outputs)
                    + "endmodule\n")
simulated = OUT / f"{database.stem}_sim.v"
simulated.write_text("".join(wrappers) + re.sub(rf"^(\s*)({FLOP.pattern})(\s)", r"\1\2_delayed\3", text,
                                                 flags=re.M))

# SHIFT
longest = max(lengths)
bench = OUT / "scan_shift_tb.v"
bench.write_text(TESTBENCH.replace("@CYCLES@", str(2 * longest + 64))
                 .replace("@LONGEST@", str(longest - 1))
                 .replace("@LENGTHS@", "\n".join(f"    length[{chain}] = {length};"
                                                 for chain, length in enumerate(lengths))))
image = OUT / "scan_shift.vvp"
image.unlink(missing_ok=True)
run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image), str(bench),
     str(simulated)] + [str(model) for model in MODELS], OUT / "compile.log")

# Icarus before version 13 leaves the delayed signals of the kit's timing checks undriven,
# so its flops and clock gates never see a clock.
if "will not be driven" in (OUT / "compile.log").read_text():
    fail("iverilog leaves the cell models' delayed clocks undriven, version 13 or later is needed")
run(["vvp", "-n", str(image)], OUT / "simulate.log")
result = (OUT / "simulate.log").read_text()
print("".join(line + "\n" for line in result.splitlines() if line.startswith("chain ")), end="")
if "SCAN PASS" not in result.splitlines():
    fail(f"shift simulation did not pass, see {OUT / 'simulate.log'}")
print(f"scan_shift: PASS, {2 * longest + 64} shift cycles on {database}")
