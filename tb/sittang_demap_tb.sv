`timescale 1ns/1ps

module sittang_demap_tb;

  // BENCH LIMITS
  localparam int MAX_BEATS     = 32768;
  localparam int MAX_CYCLES    = 600000;
  localparam int WAIT_CYCLES   = 20000;
  localparam int TAIL_CYCLES   = 600;
  localparam int MAX_REPORTS   = 10;    // printed per case
  localparam int HOLD_CYCLES   = 3000;
  localparam int DRAIN_SAMPLES = 8;
  localparam int RELOAD_GAPS   = 20;
  localparam int SWEEP_SETTLE  = 4;
  localparam real CELL_CYCLES_MAX = 16.0;

  // LATENCY BUDGET
  // The specification bounds only the drain. The bench allows 16 cycles from a cell's
  // acceptance to its symbol's first table read for the input register, pairing, buffer
  // write and swap, buffer read, configuration stage, transform and candidate issue.
  // Rotated 256-QAM gets 6 cycles more, because its line slopes and bases take that much
  // longer than the window estimate of the 1024-NUC, the other user of the transform.
  localparam int FRONT_CYCLES = 16;
  localparam int LINE_CYCLES  = 6;
  localparam int DRAIN_CYCLES = 14;    // last table read to m_axis_tvalid

  // PACKET FIELDS
  localparam logic [1:0] PACKET_CELL   = 2'd0;
  localparam logic [1:0] PACKET_CONFIG = 2'd1;
  localparam logic [1:0] PACKET_TABLE  = 2'd2;
  localparam logic [3:0] REG_MODE      = 4'd0;
  localparam logic [3:0] REG_COMMIT    = 4'd4;

  // OWN STATUS BITS
  localparam logic [3:0] OWN_LOCK    = 4'b0001;
  localparam logic [3:0] OWN_CONFIG  = 4'b0010;
  localparam logic [3:0] OWN_FRAMING = 4'b0100;
  localparam logic [3:0] OWN_PENDING = 4'b1000;

  // SEARCHES
  localparam int SEARCH_QPSK    = 0;
  localparam int SEARCH_QAM16   = 1;
  localparam int SEARCH_QAM64   = 2;
  localparam int SEARCH_QAM256  = 3;
  localparam int SEARCH_LINES   = 4;
  localparam int SEARCH_NUC1024 = 5;
  localparam int SEARCH_NUC4096 = 6;
  localparam int NUM_SEARCHES   = 7;

  // OUTPUT READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;

  // PORTS
  real         period_ns;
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
  logic [15:0] status_in = '0;
  logic [15:0] status_out;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  sittang_demap dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .status_in     (status_in),
    .status_out    (status_out),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // RUN STATE
  string       test;
  int          errors = 0;
  int          case_errors = 0;
  int unsigned cycle = 0;

  // CASE DATA
  logic [40:0] in_mem   [MAX_BEATS];   // bit 40 marks a line the file did not fill
  logic [80:0] out_mem  [MAX_BEATS];
  logic [32:0] meta_mem [4];
  string       case_name;
  int          in_total = 0;
  int          out_total = 0;
  bit          status_given = 0;
  logic [3:0]  status_final = '0;

  // STREAM STATE
  int          in_index = 0;
  int          out_index = 0;
  int          expected_so_far = 0;
  bit          checking = 0;
  bit          abort_stream = 0;
  int          gap_percent = 0;
  int          ready_mode = 0;
  int          ready_percent = 0;
  int unsigned ready_release = 0;
  bit          drain_mode = 0;
  bit          sweep_mode = 0;
  int          sweep_gap = 0;
  int unsigned first_out_cycle = 0;
  int unsigned last_out_cycle = 0;
  int unsigned last_in_cycle = 0;
  int unsigned first_in_cycle = 0;
  int          stall_cycles = 0;
  int          hold_stall_cycles = 0;

  // LATENCY RECORDS
  int          latency_start  [MAX_BEATS] = '{default: 0};
  int          latency_search [MAX_BEATS] = '{default: 0};
  int          latency_rank   [MAX_BEATS] = '{default: 0};
  int          drain_count    [NUM_SEARCHES] = '{default: 0};
  int          drain_min      [NUM_SEARCHES] = '{default: 0};
  int          drain_max      [NUM_SEARCHES] = '{default: 0};

  // RESET TRACKING
  logic [3:0]  reset_samples = 4'b1111;   // rst_n at the last four rising edges, newest in bit 0
  bit          reset_active = 1'b0;       // functional reset holds the cycle after this edge
  bit          reset_released = 1'b0;     // first cycle after a functional reset
  bit          reset_seen = 1'b0;
  int unsigned release_cycle = 0;

  // STREAM TRACKER
  logic [2:0]  track_mode_next = '0;
  logic        track_rotated_next = '0;
  logic [2:0]  track_mode = '0;
  logic        track_rotated = '0;
  logic        track_lock = '0;
  logic        track_open = '0;
  logic        track_block_rotated = '0;
  int          track_block_cells = 0;

  // REPORTING
  task automatic report(input string text);
    errors++;
    case_errors++;
    if (case_errors <= MAX_REPORTS)
      $display("ERROR at cycle %0d: %s", cycle, text);
    if (case_errors == MAX_REPORTS + 1)
      $display("further errors of case %s are counted but not printed", case_name);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  endtask

  task automatic abort(input string text);
    report(text);
    finish_run();
  endtask

  function automatic string search_name(input int search);
    case (search)
      SEARCH_QPSK:    return "QPSK";
      SEARCH_QAM16:   return "16-QAM";
      SEARCH_QAM64:   return "64-QAM";
      SEARCH_QAM256:  return "256-QAM separable";
      SEARCH_LINES:   return "rotated 256-QAM";
      SEARCH_NUC1024: return "1024-NUC";
      default:        return "4096-NUC";
    endcase
  endfunction

  function automatic int search_reads(input int search);
    case (search)
      SEARCH_QPSK:    return 1;
      SEARCH_QAM16:   return 2;
      SEARCH_QAM256:  return 2;
      default:        return 8;
    endcase
  endfunction

  function automatic int front_cycles(input int search);
    return search == SEARCH_LINES ? FRONT_CYCLES + LINE_CYCLES : FRONT_CYCLES;
  endfunction

  function automatic string beat_text(input logic [76:0] beat);
    return $sformatf("tuser %02h tdata %018h", beat[76:72], beat[71:0]);
  endfunction

  function automatic string llr_text(input logic [71:0] expected, input logic [71:0] seen);
    string text;
    text = "";
    for (int i = 0; i < 12; i++)
      if (expected[6*i +: 6] != seen[6*i +: 6])
        text = {text, $sformatf(" LLR%0d %0d/%0d", i, $signed(expected[6*i +: 6]), $signed(seen[6*i +: 6]))};
    return text;
  endfunction

  // CLOCK
  bit clock_running = 1'b1;    // when cleared, clk stops low after its high phase

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.14;
    forever begin
      #(period_ns / 2.0);
      if (clock_running || clk)
        clk = ~clk;
    end
  end

  // INPUT DRIVE
  // Every input changes on the falling edge, so gated-clock flops in the design never see
  // a value that the bench set on the same rising edge.
  logic [31:0] next_tdata = '0;
  logic [7:0]  next_tuser = '0;
  logic        next_valid = 1'b0;
  logic        next_ready = 1'b0;

  always @(negedge clk) begin
    s_axis_tdata = next_tdata;
    s_axis_tuser = next_tuser;
    s_axis_tvalid = next_valid;
    m_axis_tready = next_ready;
    status_in = status_in + 16'd1;
  end

  // EDGE CHECKS
  // The checks see the outputs as the previous edge left them, so the reset history is
  // moved on only at the end of the block.
  logic [11:0] status_sampled = '0;
  logic        stalled_valid = 1'b0;
  logic [76:0] stalled_beat = '0;
  logic [3:0]  own_previous = '0;
  bit          own_previous_judged = 1'b0;
  bit          judged;
  realtime     last_rise = 0.0;

  always @(posedge clk) begin
    last_rise = $realtime;
    judged = reset_seen && !reset_active && !test_mode;

    // status pass-through, one cycle late
    if (cycle >= 2 && status_out[15:4] != status_sampled)
      report($sformatf("status_out[15:4] = %03h, status_in[11:0] one cycle earlier = %03h", status_out[15:4], status_sampled));
    status_sampled = status_in[11:0];

    // functional reset, from edge 3 after rst_n falls through edge 3 after it rises
    if (reset_active && !test_mode) begin
      if (s_axis_tready !== 1'b0)
        report("s_axis_tready high during reset");
      if (m_axis_tvalid !== 1'b0)
        report("m_axis_tvalid high during reset");
      if ({m_axis_tuser, m_axis_tdata} !== 77'd0)
        report($sformatf("m_axis beat not cleared during reset: %s", beat_text({m_axis_tuser, m_axis_tdata})));
      if (status_out[3:0] !== 4'd0)
        report($sformatf("own status bits %04b during reset", status_out[3:0]));
    end
    if (reset_released && !test_mode && s_axis_tready !== 1'b1)
      report("s_axis_tready low in the first cycle after reset");

    // reload flag falls only with lock
    if (judged && own_previous_judged && own_previous[3] && !status_out[3] && !status_out[0])
      report($sformatf("own status bits %04b after %04b: the reload flag fell without lock", status_out[3:0], own_previous));
    own_previous = status_out[3:0];
    own_previous_judged = judged;

    // output stream rules
    if (stalled_valid && judged) begin
      if (!m_axis_tvalid)
        report("m_axis_tvalid fell before its handshake");
      else if ({m_axis_tuser, m_axis_tdata} != stalled_beat)
        report($sformatf("m_axis beat changed while stalled: %s, then %s", beat_text(stalled_beat), beat_text({m_axis_tuser, m_axis_tdata})));
    end
    stalled_valid = m_axis_tvalid && !m_axis_tready && judged;
    stalled_beat = {m_axis_tuser, m_axis_tdata};

    // output beats against the case
    if (m_axis_tvalid && m_axis_tready && reset_seen && !reset_active) begin
      if (!checking || out_index >= out_total) begin
        report($sformatf("case %s: unexpected output beat %0d, %s", case_name, out_index, beat_text({m_axis_tuser, m_axis_tdata})));
      end
      else begin
        if ({m_axis_tuser, m_axis_tdata} != out_mem[out_index][76:0])
          report($sformatf("case %s output beat %0d: expected %s, seen %s;%s", case_name, out_index,
                           beat_text(out_mem[out_index][76:0]), beat_text({m_axis_tuser, m_axis_tdata}),
                           llr_text(out_mem[out_index][71:0], m_axis_tdata)));
        if (latency_start[out_index] >= 0)
          check_latency(out_index);
      end
      if (out_index == 0)
        first_out_cycle = cycle;
      last_out_cycle = cycle;
      out_index++;
    end

    // output ready
    case (ready_mode)
      READY_RANDOM: next_ready = $urandom_range(99) < ready_percent;
      READY_HOLD:   next_ready = cycle >= ready_release;
      default:      next_ready = 1'b1;
    endcase

    // reset history
    // The outputs after an edge are 0 when rst_n was sampled low two or three edges earlier,
    // so a reset holds them from edge 3 after the fall through edge 3 after the rise.
    reset_samples = {reset_samples[2:0], rst_n};
    reset_released = reset_active && reset_samples[3:2] == 2'b11;
    reset_active = reset_samples[3:2] != 2'b11;
    if (reset_active)
      reset_seen = 1'b1;
    if (reset_released)
      release_cycle = cycle;

    if (cycle >= MAX_CYCLES)
      abort($sformatf("watchdog: %0d cycles", cycle));
    cycle <= cycle + 1;
  end

  // OUTPUTS BETWEEN EDGES
  // Outside test mode every output comes from a register of clk, so a change at any other
  // time is an error, including one caused by rst_n while the clock is stopped.
  realtime mode_change = 0.0;

  always @(test_mode)
    mode_change = $realtime;

  always @(s_axis_tready or m_axis_tvalid or m_axis_tdata or m_axis_tuser or status_out)
    if (reset_seen && !test_mode && $realtime != last_rise && $realtime != mode_change)
      report($sformatf("outputs changed %0.3f ns after the last rising edge of clk", $realtime - last_rise));

  task automatic check_latency(input int index);
    int search;
    int latency;
    int bound;
    search = latency_search[index];
    latency = int'(cycle) - latency_start[index];
    bound = front_cycles(search) + 2 * (search_reads(search) - 1) + DRAIN_CYCLES + latency_rank[index] * 2 * search_reads(search);
    if (latency > bound)
      report($sformatf("case %s output beat %0d (%s): %0d cycles from the cell's acceptance, bound %0d",
                       case_name, index, search_name(search), latency, bound));
    if (latency_rank[index] == 0) begin
      drain_count[search]++;
      if (drain_count[search] == 1 || latency < drain_min[search])
        drain_min[search] = latency;
      if (drain_count[search] == 1 || latency > drain_max[search])
        drain_max[search] = latency;
    end
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    foreach (in_mem[i])
      in_mem[i] = {1'b1, 40'd0};
    foreach (out_mem[i])
      out_mem[i] = {1'b1, 80'd0};
    foreach (meta_mem[i])
      meta_mem[i] = {1'b1, 32'd0};
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta_mem);
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
    case_name = name;
    case_errors = 0;

    if (meta_mem[0][32] || meta_mem[1][32])
      abort($sformatf("case %s: no beat counts in %s.meta.hex", name, name));
    in_total = int'(meta_mem[0][31:0]);
    out_total = int'(meta_mem[1][31:0]);
    if (in_total < 1 || in_total > MAX_BEATS || out_total > MAX_BEATS)
      abort($sformatf("case %s: beat counts %0d and %0d out of range", name, in_total, out_total));
    for (int i = 0; i < in_total; i++)
      if (in_mem[i][40])
        abort($sformatf("case %s: %s.in.hex has fewer than %0d lines", name, name, in_total));
    for (int i = 0; i < out_total; i++)
      if (out_mem[i][80])
        abort($sformatf("case %s: %s.out.hex has fewer than %0d lines", name, name, out_total));
    status_given = !meta_mem[2][32];
    status_final = meta_mem[2][3:0];

    for (int i = 0; i < out_total; i++)
      latency_start[i] = -1;
    out_index = 0;
    expected_so_far = 0;
    track_restart();
  endtask

  // STREAM TRACKER
  // The bench follows the framing and commit rules to know how many symbols each cell
  // completes and which search they take. The drain run and the block-end check use it.
  task automatic track_restart();
    track_mode_next = 3'd0;
    track_rotated_next = 1'b0;
    track_mode = 3'd0;
    track_rotated = 1'b0;
    track_lock = 1'b0;
    track_open = 1'b0;
    track_block_rotated = 1'b0;
    track_block_cells = 0;
  endtask

  task automatic track_beat(input logic [39:0] beat, output int symbols, output int search);
    logic [1:0] kind;
    logic       block_start;
    logic       block_end;
    logic [2:0] code;
    logic       rotated;
    kind = beat[33:32];
    block_start = beat[34];
    block_end = beat[35];
    code = beat[2:0];
    rotated = beat[3];
    symbols = 0;
    search = -1;

    if (kind == PACKET_CONFIG && !track_open) begin
      if (beat[31:28] == REG_MODE && code <= 3'd5 && !(rotated && code >= 3'd4)) begin
        track_mode_next = code;
        track_rotated_next = rotated;
      end
      if (beat[31:28] == REG_COMMIT) begin
        track_mode = track_mode_next;
        track_rotated = track_rotated_next;
        track_lock = 1'b1;
      end
    end

    if (kind == PACKET_CELL) begin
      if (!track_open && block_start) begin
        track_open = 1'b1;
        track_block_cells = 0;
        track_block_rotated = track_rotated;
      end
      if (track_open) begin
        track_block_cells++;
        if (track_lock && !track_block_rotated)
          symbols = 1;
        else if (track_lock && block_end)
          symbols = track_block_cells == 1 ? 1 : 2;
        else if (track_lock)
          symbols = track_block_cells == 1 ? 0 : 1;
        case (track_mode)
          3'd0:    search = SEARCH_QPSK;
          3'd1:    search = SEARCH_QAM16;
          3'd2:    search = SEARCH_QAM64;
          3'd3:    search = track_block_rotated ? SEARCH_LINES : SEARCH_QAM256;
          3'd4:    search = SEARCH_NUC1024;
          default: search = SEARCH_NUC4096;
        endcase
        if (block_end)
          track_open = 1'b0;
      end
    end
  endtask

  // INPUT STREAM
  task automatic wait_for_outputs(input int settle);
    int waited;
    next_valid = 1'b0;
    waited = 0;
    while (out_index < expected_so_far) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES)
        abort($sformatf("case %s: output beat %0d did not come before input beat %0d", case_name, out_index, in_index));
    end
    repeat (settle) @(posedge clk);
  endtask

  task automatic drive_case();
    int symbols;
    int search;
    int waited;
    int config_run;
    bit measure;
    bit first_measure;
    config_run = 0;
    first_measure = 1'b1;
    in_index = 0;
    stall_cycles = 0;
    hold_stall_cycles = 0;
    while (in_index < in_total) begin
      track_beat(in_mem[in_index][39:0], symbols, search);
      measure = drain_mode && symbols > 0 && drain_count[search] + symbols <= DRAIN_SAMPLES + 1;

      // idle pipeline before a measured cell, with time for the table writes ahead of it
      if (measure) begin
        wait_for_outputs(8 + 2 * config_run + (first_measure ? 80 : 0));
        first_measure = 1'b0;
        config_run = 0;
      end
      while (!measure && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        next_valid = 1'b0;
        @(posedge clk);
      end

      // reload sweep, idle pipeline before every cell and a gap of its own before each reload
      if (sweep_mode && in_mem[in_index][33:32] == PACKET_CELL)
        wait_for_outputs(SWEEP_SETTLE);
      if (sweep_mode && in_mem[in_index][33:32] == PACKET_TABLE && in_index > 0
          && in_mem[in_index - 1][33:32] == PACKET_CONFIG && in_mem[in_index - 1][31:28] == REG_COMMIT) begin
        next_valid = 1'b0;
        repeat (sweep_gap) @(posedge clk);
        sweep_gap = (sweep_gap + 1) % RELOAD_GAPS;
      end

      next_valid = 1'b1;
      next_tuser = in_mem[in_index][39:32];
      next_tdata = in_mem[in_index][31:0];
      waited = 0;
      do begin
        @(posedge clk);
        if (abort_stream)
          return;
        waited++;
        if (!s_axis_tready)
          stall_cycles++;
        if (!s_axis_tready && ready_mode == READY_HOLD && cycle < ready_release)
          hold_stall_cycles++;
        if (waited > WAIT_CYCLES)
          abort($sformatf("case %s: input beat %0d not accepted for %0d cycles", case_name, in_index, waited));
      end while (!s_axis_tready);
      if (in_index == 0)
        first_in_cycle = cycle;

      if (measure)
        for (int rank = 0; rank < symbols; rank++) begin
          latency_start[expected_so_far + rank] = int'(cycle);
          latency_search[expected_so_far + rank] = search;
          latency_rank[expected_so_far + rank] = rank;
        end
      expected_so_far += symbols;
      // configuration words since the last measured wait, cells in between included
      if (in_mem[in_index][33:32] != PACKET_CELL)
        config_run++;
      last_in_cycle = cycle;
      in_index++;
    end
    next_valid = 1'b0;
  endtask

  task automatic finish_case();
    int quiet;
    next_valid = 1'b0;
    quiet = 0;
    while (out_index < out_total && quiet < WAIT_CYCLES) begin
      @(posedge clk);
      quiet = int'(cycle) - int'(out_index > 0 ? last_out_cycle : last_in_cycle);
    end
    if (out_index < out_total)
      report($sformatf("case %s: %0d of %0d output beats seen", case_name, out_index, out_total));
    repeat (TAIL_CYCLES) @(posedge clk);
    if (status_given && status_out[3:0] != status_final)
      report($sformatf("case %s: own status bits %04b at the end, expected %04b", case_name, status_out[3:0], status_final));
    if (expected_so_far != out_total)
      $display("note: case %s gives %0d output beats, the bench's framing count is %0d", case_name, out_total, expected_so_far);
    $display("case %s: %0d input beats, %0d output beats, input stalled %0d cycles", case_name, in_total, out_index, stall_cycles);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    checking = 1'b1;
    if (ready_mode == READY_HOLD)
      ready_release = cycle + HOLD_CYCLES;
    drive_case();
    if (ready_mode == READY_HOLD && hold_stall_cycles == 0)
      report($sformatf("case %s: the input never stalled while m_axis_tready was held low", name));
    finish_case();
    checking = 1'b0;
  endtask

  // RESET
  // The caller resumes at edge 2 after the rise, so its first beat is offered while
  // s_axis_tready is still low and must be taken at edge 5, the first cycle after the reset.
  task automatic restart();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    checking = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // DIRECTED STATUS CASES
  // After reset both point sets are cleared, so a committed QPSK set holds four points at
  // the origin with label 0. Every candidate then has both bits 0, and each LLR is the
  // empty-set value +31 whatever the cell.
  localparam logic [71:0] QPSK_EMPTY_LLRS = 72'h7DF;

  function automatic logic [40:0] config_beat(input logic [3:0] address, input logic [27:0] data);
    return {1'b0, 8'h01, address, data};
  endfunction

  function automatic logic [40:0] cell_beat(input bit block_start, input bit block_end, input logic [3:0] plp);
    return {1'b0, plp, block_end, block_start, 2'b00, 32'h00F7_F123};
  endfunction

  function automatic logic [40:0] origin_point();
    return {1'b0, 8'h02, 32'h0000_0000};
  endfunction

  function automatic logic [40:0] symbol_beat(input bit block_start, input bit block_end,
                                              input logic [11:0] i, input logic [11:0] q, input logic [7:0] csi);
    return {1'b0, 4'd0, block_end, block_start, 2'b00, csi, q, i};
  endfunction

  function automatic logic [40:0] table_point(input logic [11:0] x_i, input logic [11:0] x_q, input logic [7:0] label);
    return {1'b0, 8'h02, label, x_q, x_i};
  endfunction

  task automatic directed_start(input string name);
    case_name = name;
    case_errors = 0;
    in_total = 0;
    out_total = 0;
  endtask

  task automatic add_beat(input logic [40:0] beat);
    in_mem[in_total] = beat;
    in_total++;
  endtask

  task automatic add_qpsk_output(input bit block_end);
    out_mem[out_total] = {1'b0, 3'b000, block_end, 4'd2, QPSK_EMPTY_LLRS};
    latency_start[out_total] = -1;
    out_total++;
  endtask

  task automatic add_qpsk_set();
    add_beat(origin_point());
    add_beat(config_beat(REG_COMMIT, 28'd0));
  endtask

  task automatic directed_stream(input logic [3:0] own);
    status_given = 1'b1;
    status_final = own;
    out_index = 0;
    expected_so_far = 0;
    track_restart();
    checking = 1'b1;
    drive_case();
  endtask

  task automatic directed_run(input logic [3:0] own);
    directed_stream(own);
    finish_case();
    checking = 1'b0;
    restart();
  endtask

  task automatic run_directed_status();
    directed_start("directed: cell outside a block");
    add_beat(cell_beat(0, 0, 0));
    directed_run(OWN_FRAMING);

    directed_start("directed: block end with no block open");
    add_beat(cell_beat(0, 1, 0));
    directed_run(OWN_FRAMING);

    directed_start("directed: register 5");
    add_beat(config_beat(4'd5, 28'd0));
    directed_run(OWN_CONFIG);

    directed_start("directed: register 15");
    add_beat(config_beat(4'd15, 28'h0000123));
    directed_run(OWN_CONFIG);

    directed_start("directed: mode code 6");
    add_beat(config_beat(REG_MODE, 28'd6));
    directed_run(OWN_CONFIG);

    directed_start("directed: mode code 7 rotated");
    add_beat(config_beat(REG_MODE, 28'd15));
    directed_run(OWN_CONFIG);

    directed_start("directed: rotated 1024-NUC");
    add_beat(config_beat(REG_MODE, 28'd12));
    directed_run(OWN_CONFIG);

    directed_start("directed: rotated 4096-NUC");
    add_beat(config_beat(REG_MODE, 28'd13));
    directed_run(OWN_CONFIG);

    directed_start("directed: reserved packet type");
    add_beat({1'b0, 8'h03, 32'h0000_0000});
    directed_run(OWN_CONFIG);

    directed_start("directed: legal register writes");
    add_beat(config_beat(REG_MODE, 28'd10));
    add_beat(config_beat(4'd1, 28'h0123456));
    add_beat(config_beat(4'd2, 28'd15));
    add_beat(config_beat(4'd3, 28'd7));
    directed_run(4'b0000);

    directed_start("directed: table word");
    add_beat(origin_point());
    directed_run(OWN_PENDING);

    directed_start("directed: table word and commit");
    add_qpsk_set();
    directed_run(OWN_LOCK);

    directed_start("directed: commit alone");
    add_beat(config_beat(REG_COMMIT, 28'd0));
    directed_run(OWN_LOCK);

    directed_start("directed: commit, then a table word");
    add_qpsk_set();
    add_beat(origin_point());
    directed_run(OWN_LOCK | OWN_PENDING);

    run_commit_after_table_word();

    directed_start("directed: error before commit stays");
    add_beat(config_beat(4'd9, 28'd0));
    add_qpsk_set();
    directed_run(OWN_LOCK | OWN_CONFIG);

    directed_start("directed: block before any commit");
    add_beat(cell_beat(1, 0, 0));
    add_beat(cell_beat(0, 1, 0));
    directed_run(4'b0000);

    directed_start("directed: QPSK block");
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 2));
    add_beat(cell_beat(0, 0, 2));
    add_beat(cell_beat(0, 1, 2));
    add_qpsk_output(0);
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_run(OWN_LOCK);

    directed_start("directed: PLP index change inside a block");
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 3));
    add_beat(cell_beat(0, 0, 3));
    add_beat(cell_beat(0, 1, 4));
    add_qpsk_output(0);
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_run(OWN_LOCK | OWN_FRAMING);

    directed_start("directed: block start inside a block");
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 0));
    add_beat(cell_beat(1, 0, 0));
    add_beat(cell_beat(0, 1, 0));
    add_qpsk_output(0);
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_run(OWN_LOCK | OWN_FRAMING);

    // a 16-QAM commit that took effect would show as LLR count 4
    directed_start("directed: mode and commit inside a block");
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 0));
    add_beat(config_beat(REG_MODE, 28'd1));
    add_beat(config_beat(REG_COMMIT, 28'd0));
    add_beat(cell_beat(0, 1, 0));
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_run(OWN_LOCK | OWN_FRAMING);

    directed_start("directed: table word inside a block");
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 0));
    add_beat(origin_point());
    add_beat(cell_beat(0, 1, 0));
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_run(OWN_LOCK | OWN_FRAMING);

    directed_start("directed: reserved packet inside a block");
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 0));
    add_beat({1'b0, 8'h03, 32'h0000_0000});
    add_beat(cell_beat(0, 1, 0));
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_run(OWN_LOCK | OWN_CONFIG);

    directed_start("directed: rotated QPSK, one-cell block");
    add_beat(config_beat(REG_MODE, 28'd8));
    add_qpsk_set();
    add_beat(cell_beat(1, 1, 0));
    add_qpsk_output(1);
    directed_run(OWN_LOCK);

    directed_start("directed: rotated QPSK, three-cell block");
    add_beat(config_beat(REG_MODE, 28'd8));
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 0));
    add_beat(cell_beat(0, 0, 0));
    add_beat(cell_beat(0, 1, 0));
    add_qpsk_output(0);
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_run(OWN_LOCK);

    run_reload_behind_symbol();
  endtask

  // COMMIT AFTER A TABLE WORD
  // The words are offered after the table clear. Own status must go from 1000 straight to 0001.
  localparam int CLEAR_WAIT   = 100;
  localparam int TRACE_CYCLES = 100;

  task automatic run_commit_after_table_word();
    logic [3:0] shown;
    logic [3:0] steps [2];
    int         changes;
    string      trail;
    directed_start("directed: commit after a table word");
    add_beat(config_beat(4'd3, 28'd0));
    add_beat(table_point(12'd100, 12'd100, 8'd1));
    add_beat(config_beat(REG_COMMIT, 28'd0));
    repeat (CLEAR_WAIT) @(posedge clk);

    shown = 4'b0000;
    changes = 0;
    trail = "0000";
    fork
      directed_run(OWN_LOCK);
      for (int count = 0; count < TRACE_CYCLES; count++) begin
        @(posedge clk);
        if (status_out[3:0] != shown) begin
          shown = status_out[3:0];
          if (changes < 2)
            steps[changes] = shown;
          changes++;
          trail = {trail, $sformatf(" %04b", shown)};
        end
      end
    join
    if (changes != 2 || steps[0] != OWN_PENDING || steps[1] != OWN_LOCK)
      report($sformatf("%s: own status bits went %s, expected 0000 1000 0001", case_name, trail));
  endtask

  // RELOAD BEHIND A WAITING SYMBOL
  // Set 1 holds a QPSK set and set 0 stays cleared. Two 64-QAM symbols of set 0 hold the
  // candidate generator for 32 cycles while a QPSK symbol of set 1 waits as the third job
  // from reset, and set 1 is then reloaded with every label inverted. The QPSK symbol must
  // still see the old labels, +31 for both bits, where the new ones would give -31.
  localparam logic [11:0] QPSK_LEVEL = 12'd100;
  localparam logic [71:0] QAM64_EMPTY_LLRS = {6{6'd31}};

  task automatic add_qpsk_points(input logic [1:0] flip);
    for (int point = 0; point < 4; point++)
      add_beat(table_point(point[0] ? -QPSK_LEVEL : QPSK_LEVEL, point[1] ? -QPSK_LEVEL : QPSK_LEVEL,
                           8'(point[1:0] ^ flip)));
  endtask

  task automatic run_reload_behind_symbol();
    directed_start("directed: reload of a set behind its waiting symbol");
    add_qpsk_points(2'b00);
    add_beat(config_beat(REG_COMMIT, 28'd0));
    add_beat(config_beat(REG_MODE, 28'd2));
    add_beat(config_beat(REG_COMMIT, 28'd0));
    add_beat(symbol_beat(1, 0, QPSK_LEVEL, QPSK_LEVEL, 8'd128));
    add_beat(symbol_beat(0, 1, QPSK_LEVEL, QPSK_LEVEL, 8'd128));
    add_beat(config_beat(REG_MODE, 28'd0));
    add_beat(config_beat(REG_COMMIT, 28'd0));
    add_beat(symbol_beat(1, 1, QPSK_LEVEL, QPSK_LEVEL, 8'd128));
    add_beat(config_beat(REG_COMMIT, 28'd0));
    add_beat(config_beat(4'd3, 28'd0));
    add_qpsk_points(2'b11);

    for (int index = 0; index < 2; index++) begin
      out_mem[out_total] = {1'b0, 3'b000, index == 1, 4'd6, QAM64_EMPTY_LLRS};
      latency_start[out_total] = -1;
      out_total++;
    end
    add_qpsk_output(1);
    directed_run(OWN_LOCK | OWN_PENDING);
  endtask

  // RELOAD SWEEP
  // Each reload of set 1 in case reload_sweep follows the commit that releases the set, right
  // behind the last symbol that reads it. Its first table word is offered 0 to 19 cycles after
  // the commit, so that the word reaches the read side in each cycle from 13 cycles before that
  // symbol's last read (64-QAM) to 20 cycles after it (QPSK). The symbol must read the old label.
  task automatic run_reload_sweep();
    sweep_mode = 1'b1;
    sweep_gap = 0;
    run_case("reload_sweep");
    sweep_mode = 1'b0;
  endtask

  // RUNS
  task automatic run_drain();
    drain_mode = 1'b1;
    run_case("modes");
    drain_mode = 1'b0;
    for (int search = 0; search < NUM_SEARCHES; search++) begin
      if (drain_count[search] == 0) begin
        report($sformatf("drain: no idle %s symbol measured", search_name(search)));
        continue;
      end
      $display("drain %s: %0d symbols, %0d to %0d cycles from acceptance to output, bound %0d",
               search_name(search), drain_count[search], drain_min[search], drain_max[search],
               front_cycles(search) + 2 * (search_reads(search) - 1) + DRAIN_CYCLES);
    end
  endtask

  // Cycles per symbol over the output beats of the case just run
  task automatic report_cell_cycles(input string figure);
    real cell_cycles;
    if (out_total < 2)
      abort($sformatf("case %s: fewer than two output beats", case_name));
    cell_cycles = real'(last_out_cycle - first_out_cycle) / real'(out_total - 1);
    $display("FIGURE %s %0.3f", figure, cell_cycles);
    if (cell_cycles > CELL_CYCLES_MAX)
      report($sformatf("case %s: %0.3f cycles per symbol, more than %0.1f", case_name, cell_cycles, CELL_CYCLES_MAX));
  endtask

  task automatic run_workload();
    run_case("workload");
    report_cell_cycles("cell_cycles");
  endtask

  // Rotated 256-QAM with one or both weights erased, then a sustained stretch
  task automatic run_weighted();
    run_case("weighted");
    restart();
    run_case("rotated_workload");
    report_cell_cycles("rotated_cell_cycles");
  endtask

  task automatic wait_until_busy(input int beats);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES)
        abort($sformatf("case %s: input and output never busy together", case_name));
    end while (!(in_index >= beats && s_axis_tvalid && m_axis_tvalid));
  endtask

  // RESET IN TRAFFIC
  // The stream and its output checks go on until the reset acts at edge 3 after the fall,
  // because the block runs on until then. The input is then dropped, and the next stream is
  // offered once rst_n is high again and the reset has acted, since beats taken earlier are
  // lost. Even after a pulse of one edge that is before s_axis_tready rises at edge 4 after
  // the rise, so the first beat must be taken at edge 5.
  task automatic reset_in_traffic(input string name, input int beats, input int low_edges, input string next_name);
    abort_stream = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    load_case(name);
    checking = 1'b1;
    fork
      drive_case();
      begin
        wait_until_busy(beats);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        fork
          begin
            repeat (low_edges) @(posedge clk);
            #(period_ns * 0.4);
            rst_n = 1'b1;
          end
          begin
            wait (reset_active);
            #(period_ns * 0.1);
            abort_stream = 1'b1;
            checking = 1'b0;
            next_valid = 1'b0;
            $display("case %s: reset after %0d input beats and %0d output beats", name, in_index, out_index);
          end
        join
      end
    join
    abort_stream = 1'b0;

    ready_mode = READY_ALWAYS;
    load_case(next_name);
    checking = 1'b1;
    drive_case();
    if (first_in_cycle != release_cycle + 1)
      report($sformatf("case %s: first input beat taken %0d cycles after the reset ended, expected 1",
                       next_name, int'(first_in_cycle) - int'(release_cycle)));
    finish_case();
    checking = 1'b0;
  endtask

  // TEST-MODE RESET PULSE
  // With test_mode high rst_n is the reset itself, so a pulse that rises again before the
  // next clock edge must clear every stage on its own. The pulse is placed at several
  // cycles of a QPSK stream because each pipeline stage holds a symbol only every other cycle.
  localparam int PULSE_CELLS   = 64;
  localparam int PULSE_BEATS   = 8;     // output beats seen before the pulse
  localparam int PULSE_OFFSETS = 4;
  localparam int PULSE_TEST    = 4;     // cycles in test mode after the pulse
  localparam int PULSE_WATCH   = 40;

  task automatic test_mode_pulse(input int offset);
    int beats_before;
    directed_start($sformatf("test-mode reset pulse at offset %0d", offset));
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 0));
    for (int index = 1; index < PULSE_CELLS - 1; index++)
      add_beat(cell_beat(0, 0, 0));
    add_beat(cell_beat(0, 1, 0));
    for (int index = 0; index < PULSE_CELLS; index++)
      add_qpsk_output(index == PULSE_CELLS - 1);
    out_index = 0;
    expected_so_far = 0;
    track_restart();
    ready_mode = READY_ALWAYS;
    abort_stream = 1'b0;
    checking = 1'b1;

    fork
      drive_case();
      begin
        wait (out_index >= PULSE_BEATS);
        repeat (offset) @(posedge clk);
        #(period_ns * 0.3);
        abort_stream = 1'b1;
        checking = 1'b0;
        next_valid = 1'b0;
        test_mode = 1'b1;
        rst_n = 1'b0;
        #(period_ns * 0.2);
        if (s_axis_tready)
          report("s_axis_tready still high after rst_n fell in test mode");
        if (m_axis_tvalid)
          report("m_axis_tvalid still high after rst_n fell in test mode");
        #(period_ns * 0.1);
        rst_n = 1'b1;
      end
    join
    abort_stream = 1'b0;
    beats_before = out_index;

    // no beat may follow, in test mode or after it
    for (int watched = 1; watched <= PULSE_WATCH; watched++) begin
      @(posedge clk);
      if (m_axis_tvalid)
        report($sformatf("%s: m_axis_tvalid high %0d cycles after the pulse", case_name, watched));
      if (watched == 1 && s_axis_tready)
        report($sformatf("%s: s_axis_tready high before the first edge after the pulse", case_name));
      if (watched == 2 && !s_axis_tready)
        report($sformatf("%s: s_axis_tready low after the first edge after the pulse", case_name));
      if (watched == PULSE_TEST)
        @(negedge clk) test_mode = 1'b0;
    end
    $display("case %s: pulse after %0d output beats", case_name, beats_before);
    restart();
  endtask

  // RESET WITH THE CLOCK STOPPED
  // A block-end beat waits at the output with all own status bits set, and a block start is
  // offered at the input. If that lost block start left a block open, the stream after the
  // reset would lose its table word and commit.
  localparam real STOP_FALL_NS = 3.0;    // after the last rising edge
  localparam int  STOP_PERIODS = 6;
  localparam int  STOP_SAMPLES = 4;      // per period
  localparam logic [3:0]  OWN_ALL = 4'b1111;
  localparam logic [76:0] QPSK_END_BEAT = {1'b1, 4'd2, QPSK_EMPTY_LLRS};

  task automatic reset_clock_stopped();
    logic        held_ready;
    logic        held_valid;
    logic [76:0] held_beat;
    logic [15:0] held_status;
    logic [40:0] offered;
    logic [3:0]  reported;
    int          waited;

    // beat waiting at the output
    directed_start("reset with the clock stopped");
    add_qpsk_set();
    add_beat(cell_beat(1, 1, 0));
    add_beat(config_beat(4'd5, 28'd0));
    add_beat(origin_point());
    add_beat(cell_beat(0, 0, 0));
    out_index = 0;
    expected_so_far = 0;
    track_restart();
    ready_mode = READY_HOLD;
    ready_release = '1;
    checking = 1'b0;
    drive_case();
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES)
        abort($sformatf("%s: no output beat with own status bits %04b", case_name, OWN_ALL));
    end while (!(m_axis_tvalid && status_out[3:0] == OWN_ALL));
    if ({m_axis_tuser, m_axis_tdata} != QPSK_END_BEAT)
      report($sformatf("%s: waiting beat %s, expected %s", case_name,
                       beat_text({m_axis_tuser, m_axis_tdata}), beat_text(QPSK_END_BEAT)));

    // The input beat is driven directly, because the clock stops before the falling edge
    // that would apply it.
    offered = cell_beat(1, 0, 0);
    #(STOP_FALL_NS / 2.0);
    next_tdata = offered[31:0];
    next_tuser = offered[39:32];
    next_valid = 1'b1;
    s_axis_tdata = next_tdata;
    s_axis_tuser = next_tuser;
    s_axis_tvalid = 1'b1;
    #(STOP_FALL_NS / 2.0);

    // rst_n falls, clock stopped
    held_ready = s_axis_tready;
    held_valid = m_axis_tvalid;
    held_beat = {m_axis_tuser, m_axis_tdata};
    held_status = status_out;
    $display("%s: rst_n falls with s_axis_tready %b, m_axis_tvalid %b, %s, status_out %04h",
             case_name, held_ready, held_valid, beat_text(held_beat), held_status);
    rst_n = 1'b0;
    clock_running = 1'b0;
    reported = '0;
    repeat (STOP_PERIODS * STOP_SAMPLES) begin
      #(period_ns / STOP_SAMPLES);
      if (s_axis_tready != held_ready && !reported[0]) begin
        report($sformatf("%s: s_axis_tready changed to %b", case_name, s_axis_tready));
        reported[0] = 1'b1;
      end
      if (m_axis_tvalid != held_valid && !reported[1]) begin
        report($sformatf("%s: m_axis_tvalid changed to %b", case_name, m_axis_tvalid));
        reported[1] = 1'b1;
      end
      if ({m_axis_tuser, m_axis_tdata} != held_beat && !reported[2]) begin
        report($sformatf("%s: m_axis beat changed to %s", case_name, beat_text({m_axis_tuser, m_axis_tdata})));
        reported[2] = 1'b1;
      end
      if (status_out != held_status && !reported[3]) begin
        report($sformatf("%s: status_out changed to %04h", case_name, status_out));
        reported[3] = 1'b1;
      end
    end

    // clock running again, cleared at edge 3
    clock_running = 1'b1;
    @(posedge clk);
    next_valid = 1'b0;
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk);
      if (count < 3 && !(m_axis_tvalid && {m_axis_tuser, m_axis_tdata} == held_beat && status_out[3:0] == OWN_ALL))
        report($sformatf("%s: output beat or own status bits changed at edge %0d after the fall", case_name, count));
      if (count == 3 && {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tdata, status_out[3:0]} != '0)
        report($sformatf("%s: outputs not cleared at edge 3 after the fall: s_axis_tready %b, m_axis_tvalid %b, %s, own %04b",
                         case_name, s_axis_tready, m_axis_tvalid, beat_text({m_axis_tuser, m_axis_tdata}), status_out[3:0]));
    end
    repeat (2) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;

    // Unlike the other resets, the next stream is offered only from edge 5 after the rise,
    // so that s_axis_tvalid rises in the first cycle in which s_axis_tready is high.
    repeat (4) @(posedge clk);
    ready_mode = READY_ALWAYS;
    directed_start("QPSK block after the stopped-clock reset");
    add_qpsk_set();
    add_beat(cell_beat(1, 0, 0));
    add_beat(cell_beat(0, 0, 0));
    add_beat(cell_beat(0, 1, 0));
    add_qpsk_output(0);
    add_qpsk_output(0);
    add_qpsk_output(1);
    directed_stream(OWN_LOCK);
    if (first_in_cycle != release_cycle + 1)
      report($sformatf("%s: first input beat taken %0d cycles after the reset ended, expected 1",
                       case_name, int'(first_in_cycle) - int'(release_cycle)));
    finish_case();
    checking = 1'b0;
  endtask

  task automatic run_reset();
    reset_in_traffic("config_order", 200, 5, "commit_inflight");
    restart();
    reset_in_traffic("qdelay", 300, 1, "qdelay");
    restart();
    for (int offset = 0; offset < PULSE_OFFSETS; offset++)
      test_mode_pulse(offset);
    reset_clock_stopped();
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "modes";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    gap_percent = 0;
    case_name = "none";

    repeat (10) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    case (test)
      "modes": run_case("modes");
      "qdelay": run_case("qdelay");
      "config_order": begin
        ready_mode = READY_HOLD;
        run_case("config_order");
        ready_mode = READY_ALWAYS;
        restart();
        run_case("commit_inflight");
        restart();
        run_reload_sweep();
      end
      "errors": begin
        run_case("errors");
        restart();
        run_directed_status();
      end
      "reset": run_reset();
      "backpressure": begin
        gap_percent = 30;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        run_case("modes");
        restart();
        run_case("config_order");
      end
      "workload": run_workload();
      "nuc": run_case("nuc_axes");
      "strips": run_case("strips");
      "weighted": run_weighted();
      "drain": run_drain();
      default: report($sformatf("unknown test %s", test));
    endcase

    finish_run();
  end

endmodule
