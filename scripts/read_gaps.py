#!/usr/bin/env python3
"""Read gaps of the candidate generator against the rule in the specification (Throughput).

Streams of symbols and configuration words run through the RTL in Icarus, with the output
ready and the cell buffer filled ahead (the output is held off for the first PREFILL cycles).
A probe logs every transform acceptance and every table read. For each symbol S and the
symbol P before it, the script takes

  G  the read gap: S's first read less P's last read (2 is back to back)
  A  the cycle the transform accepted S, R the cycle of P's last read
  W  the configuration words between P and S in the stream

and checks that G = max(2, A + L(S) - R) and G <= max(2, W + 1 + L(S) - D(P)), where L is the
fewest cycles from acceptance to the first read and D from acceptance to the last read.

Eleven streams repeat one group 80 times; the random streams mix every mode, blocks of one to
six symbols and up to 30 words between blocks. A pair is judged only while the generator has
credit and the read side has words; pairs outside that are counted. Exit 1 on any miss, on a
run that cannot be read, or when no pair was judged.
"""
import concurrent.futures
import json
import os
import random
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
from constellations import (NUC1024, NUC4096, QAM16, QAM256, QAM64, QPSK, REG_COMMIT,  # noqa: E402
                            REG_MODE, REG_SCALE, cell_beat, config_beat, load_beats)

OUT = Path(os.environ.get("READ_GAPS_OUT", "build/read_gaps"))
JOBS = int(os.environ.get("READ_GAPS_JOBS", min(8, os.cpu_count() or 1)))
CELLS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
MODELS = [CELLS / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
          CELLS / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
          CELLS / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          CELLS / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          CELLS / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
PREFILL = 2000

# Mode name: (constellation, rotated, reads, L, D). L is the fewest cycles from acceptance to
# the first read (the transform's queue entry, the multipliers, the line search), D from
# acceptance to the last read (L plus two cycles for each further read).
MODES = {
    "QPSK": (QPSK, 0, 1, 1, 1),
    "16-QAM": (QAM16, 0, 2, 1, 3),
    "64-QAM": (QAM64, 0, 8, 1, 15),
    "256-QAM": (QAM256, 0, 2, 1, 3),
    "rotated 256-QAM": (QAM256, 1, 8, 12, 26),
    "1024-NUC": (NUC1024, 0, 8, 6, 20),
    "4096-NUC": (NUC4096, 0, 8, 1, 15),
}

# A group: ("switch", mode, SCALE words) is MODE_NEXT, the SCALE words and COMMIT; ("symbols",
# mode, count) is one block; ("scale", count) is SCALE words alone.
GROUPS = [
    ("64-QAM x4, QPSK x1, rotated 256-QAM x2",
     [("switch", "64-QAM", 0), ("symbols", "64-QAM", 4), ("switch", "QPSK", 0),
      ("symbols", "QPSK", 1), ("switch", "rotated 256-QAM", 0), ("symbols", "rotated 256-QAM", 2)]),
    ("64-QAM x4, QPSK x3, rotated 256-QAM x2",
     [("switch", "64-QAM", 0), ("symbols", "64-QAM", 4), ("switch", "QPSK", 0),
      ("symbols", "QPSK", 3), ("switch", "rotated 256-QAM", 0), ("symbols", "rotated 256-QAM", 2)]),
    ("64-QAM x4, QPSK x4, rotated 256-QAM x2",
     [("switch", "64-QAM", 0), ("symbols", "64-QAM", 4), ("switch", "QPSK", 0),
      ("symbols", "QPSK", 4), ("switch", "rotated 256-QAM", 0), ("symbols", "rotated 256-QAM", 2)]),
    ("64-QAM x4, QPSK x5, rotated 256-QAM x2",
     [("switch", "64-QAM", 0), ("symbols", "64-QAM", 4), ("switch", "QPSK", 0),
      ("symbols", "QPSK", 5), ("switch", "rotated 256-QAM", 0), ("symbols", "rotated 256-QAM", 2)]),
    ("64-QAM x4, QPSK x1, 1024-NUC x2",
     [("switch", "64-QAM", 0), ("symbols", "64-QAM", 4), ("switch", "QPSK", 0),
      ("symbols", "QPSK", 1), ("switch", "1024-NUC", 0), ("symbols", "1024-NUC", 2)]),
    ("64-QAM x4, QPSK x1, 3 SCALE words, 64-QAM x2",
     [("switch", "64-QAM", 0), ("symbols", "64-QAM", 4), ("switch", "QPSK", 0),
      ("symbols", "QPSK", 1), ("switch", "64-QAM", 3), ("symbols", "64-QAM", 2)]),
    ("QPSK x8, 6 SCALE words, 64-QAM x2",
     [("switch", "QPSK", 0), ("symbols", "QPSK", 8), ("switch", "64-QAM", 6), ("symbols", "64-QAM", 2)]),
    ("QPSK x8, 10 SCALE words, 64-QAM x2",
     [("switch", "QPSK", 0), ("symbols", "QPSK", 8), ("switch", "64-QAM", 10), ("symbols", "64-QAM", 2)]),
    ("256-QAM x8, 3 SCALE words, rotated 256-QAM x2",
     [("switch", "256-QAM", 0), ("symbols", "256-QAM", 8), ("switch", "rotated 256-QAM", 3),
      ("symbols", "rotated 256-QAM", 2)]),
    ("256-QAM x8, 6 SCALE words, rotated 256-QAM x2",
     [("switch", "256-QAM", 0), ("symbols", "256-QAM", 8), ("switch", "rotated 256-QAM", 6),
      ("symbols", "rotated 256-QAM", 2)]),
    ("QPSK x8, 6 SCALE words, rotated 256-QAM x2",
     [("switch", "QPSK", 0), ("symbols", "QPSK", 8), ("switch", "rotated 256-QAM", 6),
      ("symbols", "rotated 256-QAM", 2)]),
]
REPEATS = 80
RANDOM_SEEDS = range(1, 9)
RANDOM_BLOCKS = 1000
RANDOM_WORDS = 30

TESTBENCH = """`timescale 1ns/1ps
module read_gaps_tb;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [71:0] m_axis_tdata;
  logic [4:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [15:0] status_out;
  logic [7:0]  scan_out;
  logic [39:0] beats [0:262143];
  int          count, taken = 0, cycle = 0, outputs = 0, idle = 0, handle;

  always #3.57 clk = ~clk;

  sittang_demap dut (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .status_in(16'd0), .status_out(status_out),
    .scan_in(8'd0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0)
  );

  initial begin
    if (!$value$plusargs("beats=%d", count)) $fatal(1, "no +beats");
    $readmemh("stream.hex", beats);
    handle = $fopen("events.txt", "w");
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Events: A acceptance, F first read, L last read, B the read side without a word while the
  // stream has beats left, K a due first read held for credit.
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (s_axis_tvalid && s_axis_tready) taken = taken + 1;
      s_axis_tvalid <= taken < count;
      if (taken < count) {s_axis_tuser, s_axis_tdata} <= beats[taken];
      m_axis_tready <= cycle >= """ + str(PREFILL) + """;
      if (m_axis_tvalid && m_axis_tready) outputs = outputs + 1;
      if (dut.u_transform.accept) $fwrite(handle, "A %0d\\n", cycle);
      if (dut.u_candidates.issue && dut.u_candidates.first_read) $fwrite(handle, "F %0d\\n", cycle);
      if (dut.u_candidates.issue && dut.u_candidates.last_of_job) $fwrite(handle, "L %0d\\n", cycle);
      if (!dut.u_config.present && taken < count) $fwrite(handle, "B %0d\\n", cycle);
      if (dut.u_candidates.job_valid && !dut.u_candidates.gap && dut.u_candidates.first_read
          && !dut.u_candidates.credit) $fwrite(handle, "K %0d\\n", cycle);
      idle = (dut.u_config.buf_valid || dut.u_candidates.job_valid || m_axis_tvalid) ? 0 : idle + 1;
      if (taken >= count && idle > 200) begin
        $fwrite(handle, "END %0d %0d\\n", cycle, outputs);
        $fclose(handle);
        $finish;
      end
      if (cycle > 2000000) begin
        $fwrite(handle, "TIMEOUT %0d\\n", cycle);
        $fclose(handle);
        $finish;
      end
    end
  end
endmodule
"""


def fail(message):
    print(f"read_gaps: FAIL: {message}")
    sys.exit(1)


def build_stream(groups, repeats):
    """Beats and, for each symbol, its mode and the words before it since the symbol before."""
    rng = random.Random(1)
    beats = []
    # The same table in both sets, so that every mode may run on either.
    for _ in range(2):
        beats += load_beats(QAM256, True, scale=9)
    symbols = []
    words = 0
    for _ in range(repeats):
        for item in groups:
            if item[0] == "scale":
                for index in range(item[1]):
                    beats.append(config_beat(REG_SCALE, 8 + index % 4))
                words += item[1]
            elif item[0] == "switch":
                order, rotated = MODES[item[1]][:2]
                beats.append(config_beat(REG_MODE, order | (rotated << 3)))
                for index in range(item[2]):
                    beats.append(config_beat(REG_SCALE, 8 + index % 4))
                beats.append(config_beat(REG_COMMIT, 0))
                words += item[2] + 2
            else:
                mode, count = item[1], item[2]
                for index in range(count):
                    beats.append(cell_beat(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048),
                                           rng.randrange(256), start=index == 0, end=index == count - 1))
                    symbols.append((mode, words))
                    words = 0
    return beats, symbols


def random_groups(seed):
    rng = random.Random(seed)
    mode = "QPSK"
    groups = [("switch", mode, 0)]
    for _ in range(RANDOM_BLOCKS):
        kind = rng.random()
        if kind < 0.5:
            mode = rng.choice(list(MODES))
            groups.append(("switch", mode, rng.randrange(0, RANDOM_WORDS - 1)))
        elif kind < 0.7:
            groups.append(("scale", rng.randrange(1, RANDOM_WORDS + 1)))
        groups.append(("symbols", mode, rng.randrange(1, 7)))
    return groups


def simulate(image, folder, beats):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stream.hex", "w") as handle:
        for tuser, tdata in beats:
            handle.write(f"{tuser:02x}{tdata:08x}\n")
    result = subprocess.run(["vvp", "-n", str(image), f"+beats={len(beats)}"], cwd=folder,
                            capture_output=True, text=True, timeout=3600)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    return result.returncode


def judge(folder, symbols):
    """Pairs judged, pairs left out, misses, and each judged pair's figures."""
    events = defaultdict(list)
    end = None
    for line in open(folder / "events.txt"):
        fields = line.split()
        if fields[0] in ("A", "F", "L", "B", "K") and len(fields) == 2:
            events[fields[0]].append(int(fields[1]))
        elif fields[0] == "END" and len(fields) == 3:
            end = int(fields[1])
        elif fields[0] == "TIMEOUT":
            return None, f"simulation timed out at cycle {fields[1]}"
        else:
            return None, f"unparsed event line '{line.strip()}'"
    if end is None:
        return None, "no END line in events.txt"
    for kind in ("A", "F", "L"):
        if len(events[kind]) != len(symbols):
            return None, f"{len(events[kind])} '{kind}' events for {len(symbols)} symbols"
    held = sorted(events["B"] + events["K"])
    pairs = []
    left_out = 0
    misses = []
    for index in range(1, len(symbols)):
        before, after = symbols[index - 1], symbols[index]
        last = events["L"][index - 1]
        first = events["F"][index]
        accept = events["A"][index]
        accept_before = events["A"][index - 1]
        # Judged only after the prefill, and when no stall of the read side or the credit fell
        # between the earlier symbol's acceptance and the later one's first read.
        if first < PREFILL + 20 or any(accept_before <= cycle <= first for cycle in held):
            left_out += 1
            continue
        latency = MODES[after[0]][3]
        gap = first - last
        exact = max(2, accept + latency - last)
        bound = max(2, after[1] + 1 + latency - MODES[before[0]][4])
        pair = (before[0], after[0], after[1], gap, exact, bound)
        pairs.append(pair)
        if gap != exact or gap > bound:
            misses.append(pair)
    return (pairs, left_out, misses), None


def main():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for model in MODELS:
        if not model.is_file():
            fail(f"missing {model}")
    design = json.loads((ROOT / "design.json").read_text())
    if OUT.exists():
        shutil.rmtree(OUT)
    OUT.mkdir(parents=True)
    bench = OUT / "read_gaps_tb.sv"
    bench.write_text(TESTBENCH)
    image = (OUT / "read_gaps.vvp").resolve()
    compiled = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "read_gaps_tb", "-o", str(image),
                               str(bench)] + [str(ROOT / name) for name in design["files"]]
                              + [str(model) for model in MODELS], capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        fail("iverilog could not compile the bench")

    runs = []
    for index, (name, groups) in enumerate(GROUPS, 1):
        beats, symbols = build_stream(groups, REPEATS)
        runs.append((f"group {index:2d}: {name}", OUT / f"group{index}", beats, symbols, groups))
    for seed in RANDOM_SEEDS:
        beats, symbols = build_stream(random_groups(seed), 1)
        runs.append((f"random stream, seed {seed}", OUT / f"random{seed}", beats, symbols, None))

    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        codes = list(pool.map(lambda run: simulate(image, run[1], run[2]), runs))

    failures = []
    worst = {}
    judged = 0
    total_beats = 0
    for (title, folder, beats, symbols, groups), code in zip(runs, codes):
        total_beats += len(beats)
        if code != 0:
            failures.append(f"{title}: vvp exited with {code}")
            continue
        result, error = judge(folder, symbols)
        if error:
            failures.append(f"{title}: {error}")
            continue
        pairs, left_out, misses = result
        judged += len(pairs)
        for before, after, words, gap, exact, bound in pairs:
            if gap > 2:
                key = (before, after)
                worst[key] = max(worst.get(key, -99), gap - words)
        line = f"{title}: {len(pairs)} pairs judged, {left_out} left out"
        if groups is not None:
            # The gap at the group's last switch: the pairs whose later symbol follows it.
            last_mode = groups[-1][1]
            switch_words = groups[-2][2] + 2
            gaps = sorted({gap for before, after, words, gap, exact, bound in pairs
                           if after == last_mode and words == switch_words})
            line += f", read gap after the last switch ({switch_words} words) {gaps}"
        print(line)
        for pair in misses[:5]:
            print("  miss: P %s, S %s, W %d: gap %d, rule %d, bound %d" % pair)
        if misses:
            failures.append(f"{title}: {len(misses)} pairs off the rule")
        if not pairs:
            failures.append(f"{title}: no pair judged")

    print(f"{len(runs)} streams, {total_beats} beats, {judged} pairs judged")
    print("worst read gap less W, where a gap occurred, against the bound's offset 1 + L(S) - D(P):")
    for before in MODES:
        for after in MODES:
            offset = 1 + MODES[after][3] - MODES[before][4]
            if (before, after) in worst:
                seen = worst[(before, after)]
                mark = "reached" if seen == offset else "below" if seen < offset else "ABOVE"
                print(f"  {before:16s} -> {after:16s} W {seen:+d}  bound W {offset:+d}  {mark}")
            else:
                print(f"  {before:16s} -> {after:16s} no gap above 2  bound W {offset:+d}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(f"{len(failures)} streams failed")
    print("read_gaps: PASS")


if __name__ == "__main__":
    main()
