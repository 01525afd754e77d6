module tb_shingle_gemm;

  localparam int TILES = 8;
  localparam int LANES = 3;
  localparam int ROWS = TILES * LANES;
  localparam int BEATS_PER_COLUMN = ROWS / 4;
  localparam int MAX_KC = 256 / LANES;

  // the drain asks for one column every eight cycles, one return per tile
  localparam int COLUMN_DRAIN_CYCLES = 8;

  localparam int MAX_JOBS = 16;
  localparam int MAX_WT = 16384;
  localparam int MAX_ACT = 8192;
  localparam int MAX_RES = 8192;
  localparam int MAX_PASSES = 256;
  localparam int MAX_STARTS = 512;

  localparam logic [7:0] ADDR_SHAPE = 8'h00;
  localparam logic [7:0] ADDR_PASSES = 8'h01;
  localparam logic [7:0] ADDR_LANE_EN = 8'h02;
  localparam logic [7:0] ADDR_START = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [31:0] SHAPE_FIELDS = 32'h0003_7F7F;
  localparam logic [31:0] PASSES_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] LANE_EN_FIELDS = 32'h00FF_FFFF;
  localparam logic [31:0] LANE_EN_RESET = 32'h00FF_FFFF;

  // La and Ld of the pass-rate conditions in clk_core cycles, from the specification
  localparam int LA = 25;
  localparam int LD = 23;

  // a core reset takes hold by the third edge after its pin falls, and
  // wt_ready is back by the eighth edge after it rises. The register port is
  // allowed its two synchroniser flops and the acknowledge flop. Either reset
  // lasts two edges past its pin because of the synchroniser.
  localparam int CORE_RESET_ENTRY_EDGES = 3;
  localparam int CORE_READY_EDGES = 8;
  localparam int REG_RESET_ENTRY_EDGES = 3;
  localparam int RESET_EXIT_EDGES = 2;

  localparam int REG_ACK_EDGES = 2;
  localparam realtime STATUS_AGE_LIMIT = 120ns;

  // a START is acknowledged by the 16th clk_reg edge after it is first sampled. A START
  // that meets a core reset is also held to 16 edges from when the register block sees
  // the reset, which is allowed four edges after rst_core_n falls (three clk_core
  // edges, a two-flop synchroniser and one register).
  localparam int START_ACK_EDGES = 16;
  localparam int CORE_RESET_SEEN_EDGES = 4;
  localparam logic [31:0] STATUS_ABORTED = 32'h4;
  localparam logic [31:0] STATUS_REJECTED = 32'h8;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h2;

  // a STATUS read returns a word captured no more than 16 clk_reg periods
  // before its acknowledge, and CORE_RESET stays for three clk_reg periods
  // after the core reset ends
  localparam int STATUS_WORD_EDGES = 16;
  localparam int CORE_RESET_AFTER_EDGES = 3;

  // sweeps of a reset across a START, in clk_core cycles for the core reset and
  // clk_reg cycles for the register reset, both from the edge that first samples the START.
  // The core reset sweep must begin with a START that runs at every clk_reg phase,
  // and it ends once the START has been acknowledged before the reset at every phase.
  localparam int REG_PHASES = 8;
  localparam int RACE_FIRST = -104;
  localparam int RACE_LIMIT = REG_PHASES * (START_ACK_EDGES + 1);
  localparam int REG_RACE_FIRST = -3;
  localparam int REG_RACE_LAST = START_ACK_EDGES + 1;
  localparam int SHORT_RESET_CYCLES = 16;
  localparam int QUIET_CYCLES = 64;
  localparam int HELD_RESET_CYCLES = 320;
  localparam realtime REG_PERIOD = 10ns;

  localparam int IDLE_LIMIT = 20000;
  localparam int REG_LIMIT = 4000;
  localparam int POLL_LIMIT = 2000;
  localparam int MAX_ERRORS = 40;
  localparam int MAX_MISMATCH_LINES = 8;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic wt_valid = 1'b0;
  logic [63:0] wt_data = '0;
  logic wt_ready;
  logic act_valid = 1'b0;
  logic [63:0] act_data = '0;
  logic act_ready;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  shingle_gemm dut (
    .clk_core (clk_core),
    .clk_reg (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n (rst_reg_n),
    .wt_valid (wt_valid),
    .wt_data (wt_data),
    .wt_ready (wt_ready),
    .act_valid (act_valid),
    .act_data (act_data),
    .act_ready (act_ready),
    .res_valid (res_valid),
    .res_data (res_data),
    .res_ready (res_ready),
    .reg_req (reg_req),
    .reg_we (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // clocks
  event core_drive;
  event core_sample;
  event reg_drive;
  event reg_sample;
  event reg_done;

  real period_ns = 1.25;
  int core_period_ps = 1250;

  // inputs change a quarter period after the rising edge and outputs are
  // read a quarter period before it, so no sample races a clock edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    #(517ps);
    forever begin
      clk_core = 1'b1;
      #((core_period_ps / 4) * 1ps);
      -> core_drive;
      #((core_period_ps / 2 - core_period_ps / 4) * 1ps);
      clk_core = 1'b0;
      #((core_period_ps / 4) * 1ps);
      -> core_sample;
      #((core_period_ps - core_period_ps / 2 - core_period_ps / 4) * 1ps);
    end
  end

  // With drift on, each clk_reg period is drawn between 9.5 and 10 ns. A fixed ratio of eight
  // clk_core periods would give every crossing the same cycle count, which hides errors in
  // qualified data that is sampled a fixed number of edges after its request.
  bit reg_clock_drift = 1'b0;
  logic [31:0] drift_state = 32'h6C07_8965;
  int reg_quarter_ps = 2500;

  initial begin
    #(3371ps);
    forever begin
      clk_reg = 1'b1;
      #(reg_quarter_ps * 1ps);
      -> reg_drive;
      #(reg_quarter_ps * 1ps);
      clk_reg = 1'b0;
      #(reg_quarter_ps * 1ps);
      -> reg_sample;
      #(reg_quarter_ps * 1ps);
      if (reg_clock_drift) begin
        drift_state ^= drift_state << 13;
        drift_state ^= drift_state >> 17;
        drift_state ^= drift_state << 5;
        reg_quarter_ps = 2375 + int'(drift_state % 126);
      end
    end
  end

  // edge counts since each reset pin last changed
  int core_cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  int reg_edge = 0;
  int core_fall_reg_edge = -1000;

  always @(posedge clk_core) begin
    core_cycle++;
    if (rst_core_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end
  end

  always @(negedge rst_core_n)
    core_fall_reg_edge = reg_edge;

  always @(posedge clk_reg) begin
    reg_edge++;
    if (rst_reg_n) begin
      reg_high_edges++;
      reg_low_edges = 0;
    end else begin
      reg_low_edges++;
      reg_high_edges = 0;
    end
  end

  function automatic bit core_in_reset();
    return (!rst_core_n && core_low_edges >= CORE_RESET_ENTRY_EDGES) || (rst_core_n && core_high_edges <= RESET_EXIT_EDGES);
  endfunction

  function automatic bit core_settled();
    return rst_core_n && core_high_edges > RESET_EXIT_EDGES + 1;
  endfunction

  function automatic bit reg_in_reset();
    return (!rst_reg_n && reg_low_edges >= REG_RESET_ENTRY_EDGES) || (rst_reg_n && reg_high_edges <= RESET_EXIT_EDGES);
  endfunction

  // errors
  string test_name = "";
  string part_name = "";
  int errors = 0;
  int mismatches = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR (core cycle %0d, %s): %s", core_cycle, part_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %s stopped after %0d errors in %s", test_name, errors, part_name);
      $finish;
    end
  endfunction

  // random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // case data
  logic [31:0] meta [0:3];
  logic [31:0] job_words [0:3*MAX_JOBS-1];
  logic [63:0] wt_mem [0:MAX_WT-1];
  logic [63:0] act_mem [0:MAX_ACT-1];
  logic [127:0] res_mem [0:MAX_RES-1];

  int job_count = 0;
  int case_res_total = 0;
  string job_label [MAX_JOBS];
  logic [31:0] job_shape [MAX_JOBS];
  logic [31:0] job_passes [MAX_JOBS];
  logic [31:0] job_lanes [MAX_JOBS];
  int job_n [MAX_JOBS];
  int job_kc [MAX_JOBS];
  int job_p [MAX_JOBS];
  int job_r [MAX_JOBS];
  int job_wt_base [MAX_JOBS];
  int job_wt_len [MAX_JOBS];
  int job_act_base [MAX_JOBS];
  int job_act_len [MAX_JOBS];
  int job_res_base [MAX_JOBS];
  int job_res_len [MAX_JOBS];

  task automatic load_case(string name);
    string folder;
    int first;
    int jobs;
    int wt_base;
    int act_base;
    int res_base;
    int wt_total;
    int act_total;
    int res_total;

    folder = {"tests/cases/", name, "/"};
    foreach (meta[i])
      meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    jobs = meta[0];
    first = job_count;
    if (jobs < 1 || first + jobs > MAX_JOBS) begin
      $display("BENCH FAIL: case %s is missing or holds %0d jobs", name, jobs);
      $finish;
    end

    wt_base = (first == 0) ? 0 : job_wt_base[first - 1] + job_wt_len[first - 1];
    act_base = (first == 0) ? 0 : job_act_base[first - 1] + job_act_len[first - 1];
    res_base = (first == 0) ? 0 : job_res_base[first - 1] + job_res_len[first - 1];
    if (wt_base + meta[1] > MAX_WT || act_base + meta[2] > MAX_ACT || res_base + meta[3] > MAX_RES) begin
      $display("BENCH FAIL: case %s does not fit the bench arrays", name);
      $finish;
    end
    $readmemh({folder, "jobs.hex"}, job_words);
    $readmemh({folder, "wt.hex"}, wt_mem, wt_base);
    $readmemh({folder, "act.hex"}, act_mem, act_base);
    $readmemh({folder, "res.hex"}, res_mem, res_base);

    wt_total = 0;
    act_total = 0;
    res_total = 0;
    for (int i = 0; i < jobs; i++) begin
      int j;
      j = first + i;
      job_label[j] = $sformatf("%s job %0d", name, i);
      job_shape[j] = job_words[3 * i];
      job_passes[j] = job_words[3 * i + 1];
      job_lanes[j] = job_words[3 * i + 2];
      job_n[j] = int'(job_shape[j][6:0]) + 1;
      job_kc[j] = int'(job_shape[j][14:8]) + 1;
      job_p[j] = int'(job_passes[j][7:0]) + 1;
      job_r[j] = int'(job_passes[j][15:8]) + 1;
      if (job_kc[j] > MAX_KC) begin
        $display("BENCH FAIL: %s uses the reserved KC %0d", job_label[j], job_kc[j]);
        $finish;
      end
      job_wt_base[j] = wt_base + wt_total;
      job_wt_len[j] = job_kc[j] * job_n[j] * job_p[j];
      job_act_base[j] = act_base + act_total;
      job_act_len[j] = ROWS * job_kc[j] * ((job_p[j] + job_r[j] - 1) / job_r[j]);
      job_res_base[j] = res_base + res_total;
      job_res_len[j] = BEATS_PER_COLUMN * job_n[j] * job_p[j];
      wt_total += job_wt_len[j];
      act_total += job_act_len[j];
      res_total += job_res_len[j];
    end
    if (wt_total != meta[1] || act_total != meta[2] || res_total != meta[3]) begin
      $display("BENCH FAIL: case %s: its jobs need %0d weight beats, %0d activation words and %0d result beats, meta.hex gives %0d, %0d and %0d",
               name, wt_total, act_total, res_total, meta[1], meta[2], meta[3]);
      $finish;
    end
    job_count = first + jobs;
    case_res_total += res_total;
    $display("case %s: %0d jobs, %0d weight beats, %0d activation words, %0d result beats", name, jobs, wt_total, act_total, res_total);
  endtask

  // stream plans, one job after another
  int wt_plan [MAX_STARTS];
  int wt_plan_length = 0;
  int wt_position = 0;
  int wt_offset = 0;
  int act_plan [MAX_STARTS];
  int act_plan_length = 0;
  int act_position = 0;
  int act_offset = 0;
  bit stream_restart = 1'b0;

  function automatic void plan_clear();
    wt_plan_length = 0;
    wt_position = 0;
    wt_offset = 0;
    act_plan_length = 0;
    act_position = 0;
    act_offset = 0;
    stream_restart = 1'b1;
  endfunction

  function automatic void plan_add(int job);
    wt_plan[wt_plan_length] = job;
    wt_plan_length++;
    act_plan[act_plan_length] = job;
    act_plan_length++;
  endfunction

  function automatic bit wt_has_beat();
    while (wt_position < wt_plan_length && wt_offset >= job_wt_len[wt_plan[wt_position]]) begin
      wt_position++;
      wt_offset = 0;
    end
    return wt_position < wt_plan_length;
  endfunction

  function automatic bit act_has_word();
    while (act_position < act_plan_length && act_offset >= job_act_len[act_plan[act_position]]) begin
      act_position++;
      act_offset = 0;
    end
    return act_position < act_plan_length;
  endfunction

  // expected jobs in result order
  int expect_job [MAX_STARTS];
  bit expect_idle_start [MAX_STARTS];
  int expect_head = 0;
  int expect_tail = 0;
  int expect_beat = 0;
  int first_live_entry = 0;

  // stream state
  int wt_stall = 0;
  int act_stall = 0;
  int res_stall = 0;
  bit stall_bursts = 1'b0;
  int wt_burst = 0;
  int act_burst = 0;
  int res_burst = 0;
  bit res_block = 1'b0;
  int res_hold_entry = -1;
  int res_hold_beat = 0;
  bit res_ready_always = 1'b1;
  bit wt_take = 1'b0;
  bit act_take = 1'b0;
  int wt_count = 0;
  int act_count = 0;
  int act_allowed = 0;
  int res_count = 0;
  int wt_blocked_cycles = 0;
  int last_transfer_cycle = 0;
  bit res_waiting = 1'b0;
  logic [127:0] res_waiting_data = '0;
  bit core_reset_seen = 1'b0;

  // pass timing of the job at the head
  bit timing_checks = 1'b0;
  int pass_first [MAX_PASSES];
  int column_first_cycle = 0;
  int no_stall_jobs = 0;
  int near_drain_jobs = 0;
  int below_drain_jobs = 0;
  int batch_stall_jobs = 0;
  bit figure_printed = 1'b0;

  // status as the bench sees it
  int status_entry = -1;
  int status_previous_passes = 0;
  int status_last_done = 0;
  int status_passes_accepted = 0;
  bit status_first_beat = 1'b0;
  int status_passes_seen = 0;
  realtime status_pass_time [MAX_PASSES];
  realtime status_end_time = 0;

  function automatic int push_expectation(int job);
    int entry;
    if (expect_tail >= MAX_STARTS) begin
      $display("BENCH FAIL: more than %0d job starts", MAX_STARTS);
      $finish;
    end
    entry = expect_tail;
    expect_job[entry] = job;
    expect_idle_start[entry] = expect_head == expect_tail;
    expect_tail++;
    act_allowed += job_act_len[job];
    status_entry = entry;
    status_previous_passes = status_last_done;
    status_passes_accepted = 0;
    status_first_beat = 1'b0;
    status_passes_seen = 0;
    return entry;
  endfunction

  function automatic void check_pass_rate(int job, bit idle_start);
    int n;
    int kc;
    int passes;
    int r;
    int batches;
    int pass_cycles;
    int load_cycles;
    int drain_cycles;
    int drain_spacing;
    int shortest;
    int interval;
    int seen_low;
    int seen_high;
    bit drain_met;
    bit batch_met;
    bit below_batch;
    real mean;
    real figure;

    n = job_n[job];
    kc = job_kc[job];
    passes = job_p[job];
    r = job_r[job];
    batches = (passes + r - 1) / r;
    pass_cycles = n * kc;
    load_cycles = ROWS * kc;
    drain_cycles = COLUMN_DRAIN_CYCLES * n;
    drain_met = pass_cycles >= drain_cycles + LD;
    batch_met = batches == 1 || r * n * kc >= load_cycles + LA;
    below_batch = batches > 1 && r * n < ROWS;
    if (!timing_checks || passes < 2 || n < 8)
      return;

    // no stall expected: every pass exactly N x KC cycles after the one before
    if (drain_met && batch_met) begin
      for (int p = 1; p < passes; p++) begin
        interval = pass_first[p] - pass_first[p - 1];
        if (interval != pass_cycles)
          fail($sformatf("%s: N %0d KC %0d R %0d meets the no-stall conditions, pass %0d came %0d cycles after pass %0d, expected %0d",
                         job_label[job], n, kc, r, p, interval, p - 1, pass_cycles));
      end
      no_stall_jobs++;
      if (pass_cycles < 2 * (drain_cycles + LD))
        near_drain_jobs++;
      $display("pass rate: %s, N %0d KC %0d R %0d, %0d cycles per pass with no stall", job_label[job], n, kc, r, pass_cycles);

      if (test_name == "workload" && !figure_printed) begin
        mean = real'(pass_first[passes - 1] - pass_first[0]) / real'(passes - 1);
        figure = 8.0 * real'(pass_cycles) / mean;
        $display("FIGURE mac_per_lane_cycle %0.3f", figure);
        if (figure < 7.9995 || figure > 8.0005)
          fail($sformatf("mac_per_lane_cycle is %0.4f, the no-stall rate is 8.0", figure));
        figure_printed = 1'b1;
      end
    end

    // below the drain bound a pass waits for the set that the pass before last is draining.
    // A pass's drain takes 8 x N cycles and a pass lasts at least N x KC, so the passes come
    // no closer than either and no further apart than 8 x N + Ld.
    if (!drain_met && batch_met) begin
      shortest = (pass_cycles > drain_cycles) ? pass_cycles : drain_cycles;
      seen_low = 32'h7FFF_FFFF;
      seen_high = 0;
      for (int p = 1; p < passes; p++) begin
        interval = pass_first[p] - pass_first[p - 1];
        seen_low = (interval < seen_low) ? interval : seen_low;
        seen_high = (interval > seen_high) ? interval : seen_high;
        if (interval < shortest || interval > drain_cycles + LD)
          fail($sformatf("%s: N %0d KC %0d is below the drain bound, pass %0d came %0d cycles after pass %0d, expected %0d to %0d",
                         job_label[job], n, kc, p, interval, p - 1, shortest, drain_cycles + LD));
      end
      below_drain_jobs++;
      $display("pass rate: %s, N %0d KC %0d R %0d, passes %0d to %0d cycles apart under the drain (seen %0d to %0d)", job_label[job],
               n, kc, r, shortest, drain_cycles + LD, seen_low, seen_high);
    end

    // load bound below R x N = 8 x LANES: a new batch every 8 x LANES x KC cycles plus at most La.
    // Only a job started into an idle core is taken, because a queued job's first batches
    // load ahead, and only where the drain and the result port keep up with the load.
    drain_spacing = pass_cycles;
    if (drain_cycles > drain_spacing)
      drain_spacing = drain_cycles;
    if ((pass_cycles + drain_cycles + LD + 1) / 2 > drain_spacing)
      drain_spacing = (pass_cycles + drain_cycles + LD + 1) / 2;
    if (idle_start && below_batch && r * drain_spacing <= load_cycles) begin
      seen_low = 32'h7FFF_FFFF;
      seen_high = 0;
      for (int p = r; p < passes; p += r) begin
        interval = pass_first[p] - pass_first[p - r];
        seen_low = (interval < seen_low) ? interval : seen_low;
        seen_high = (interval > seen_high) ? interval : seen_high;
        if (interval < load_cycles || interval > load_cycles + LA)
          fail($sformatf("%s: N %0d KC %0d R %0d is below the batch bound, batch at pass %0d came %0d cycles after the one before, expected %0d to %0d",
                         job_label[job], n, kc, r, p, interval, load_cycles, load_cycles + LA));
        if (drain_met)
          for (int q = p - r + 1; q < p; q++)
            if (pass_first[q] - pass_first[q - 1] != pass_cycles)
              fail($sformatf("%s: pass %0d within a batch came %0d cycles after pass %0d, expected %0d",
                             job_label[job], q, pass_first[q] - pass_first[q - 1], q - 1, pass_cycles));
      end
      batch_stall_jobs++;
      $display("pass rate: %s, N %0d KC %0d R %0d, batches %0d to %0d cycles apart as loaded (seen %0d to %0d)", job_label[job],
               n, kc, r, load_cycles, load_cycles + LA, seen_low, seen_high);
    end
  endfunction

  function automatic void accept_result();
    int job;
    int beats_per_pass;
    int pass;
    int beat;
    int cycle;
    logic [127:0] expected;

    res_count++;
    last_transfer_cycle = core_cycle;
    if (expect_head == expect_tail) begin
      fail($sformatf("result beat %032h with no job expecting it", res_data));
      return;
    end

    job = expect_job[expect_head];
    beats_per_pass = BEATS_PER_COLUMN * job_n[job];
    pass = expect_beat / beats_per_pass;
    beat = expect_beat % beats_per_pass;
    expected = res_mem[job_res_base[job] + expect_beat];
    if (res_data !== expected) begin
      mismatches++;
      errors++;
      if (mismatches <= MAX_MISMATCH_LINES)
        $display("ERROR (core cycle %0d, %s): result mismatch, %s pass %0d column %0d rows %0d to %0d: got %032h expected %032h",
                 core_cycle, part_name, job_label[job], pass, beat / BEATS_PER_COLUMN, 4 * (beat % BEATS_PER_COLUMN),
                 4 * (beat % BEATS_PER_COLUMN) + 3, res_data, expected);
    end

    // the transfer happens on the coming edge
    cycle = core_cycle + 1;
    if (beat == 0)
      pass_first[pass] = cycle;

    // six beats leave in the eight cycles of a column, so only column starts have a fixed spacing
    if (beat % BEATS_PER_COLUMN == 0) begin
      if (beat != 0 && res_ready_always && cycle != column_first_cycle + COLUMN_DRAIN_CYCLES)
        fail($sformatf("%s pass %0d: column %0d began %0d cycles after the column before with res_ready high, expected %0d",
                       job_label[job], pass, beat / BEATS_PER_COLUMN, cycle - column_first_cycle, COLUMN_DRAIN_CYCLES));
      column_first_cycle = cycle;
    end

    if (expect_head == status_entry) begin
      status_first_beat = 1'b1;
      if (beat == beats_per_pass - 1) begin
        status_pass_time[status_passes_accepted] = $realtime;
        status_passes_accepted++;
      end
    end

    expect_beat++;
    if (expect_beat == job_res_len[job]) begin
      check_pass_rate(job, expect_idle_start[expect_head]);
      if (expect_head == status_entry) begin
        status_last_done = job_p[job];
        status_end_time = $realtime;
      end
      expect_head++;
      expect_beat = 0;
    end
  endfunction

  // now and then a stream stops for up to about 300 cycles, long enough to fill or empty a buffer
  function automatic bit stalled(int percent, inout int burst);
    if (burst > 0) begin
      burst--;
      return 1'b1;
    end
    if (stall_bursts && next_random() % 512 == 0) begin
      burst = 16 + next_random() % 288;
      return 1'b1;
    end
    return chance(percent);
  endfunction

  // res_ready stays low for one job from a given beat on
  function automatic bit result_held();
    return expect_head == res_hold_entry && expect_beat >= res_hold_beat;
  endfunction

  // stream driver
  always @(core_drive) begin
    if (stream_restart || !wt_valid || wt_take) begin
      if (wt_has_beat() && !stalled(wt_stall, wt_burst)) begin
        wt_valid = 1'b1;
        wt_data = wt_mem[job_wt_base[wt_plan[wt_position]] + wt_offset];
      end else begin
        wt_valid = 1'b0;
        wt_data = {next_random(), next_random()};
      end
    end

    if (stream_restart || !act_valid || act_take) begin
      if (act_has_word() && !stalled(act_stall, act_burst)) begin
        act_valid = 1'b1;
        act_data = act_mem[job_act_base[act_plan[act_position]] + act_offset];
      end else begin
        act_valid = 1'b0;
        act_data = {next_random(), next_random()};
      end
    end

    res_ready = core_reset_seen && !res_block && !result_held() && !stalled(res_stall, res_burst);
    if (!res_ready)
      res_ready_always = 1'b0;
    stream_restart = 1'b0;
    wt_take = 1'b0;
    act_take = 1'b0;
  end

  // stream monitor
  always @(core_sample) begin
    bit in_reset;
    bit settled;

    in_reset = core_in_reset();
    settled = core_settled();

    if (core_reset_seen && $isunknown({wt_ready, act_ready, res_valid}))
      fail($sformatf("unknown control output after reset: wt_ready %b act_ready %b res_valid %b", wt_ready, act_ready, res_valid));
    if (res_valid === 1'b1 && $isunknown(res_data))
      fail("res_data unknown while res_valid is high");
    if (in_reset && (wt_ready || act_ready || res_valid))
      fail($sformatf("wt_ready %b act_ready %b res_valid %b during core reset", wt_ready, act_ready, res_valid));
    if (rst_core_n && core_high_edges == CORE_READY_EDGES && wt_ready !== 1'b1)
      fail($sformatf("wt_ready still low %0d edges after the core reset", CORE_READY_EDGES));

    // reset drops every job the bench was waiting for
    if (!rst_core_n && core_low_edges >= CORE_RESET_ENTRY_EDGES) begin
      core_reset_seen = 1'b1;
      act_allowed = act_count;
      expect_head = expect_tail;
      expect_beat = 0;
      first_live_entry = expect_tail;
      status_last_done = 0;
      res_ready_always = 1'b1;
    end

    if (settled && res_waiting && (res_valid !== 1'b1 || res_data !== res_waiting_data))
      fail($sformatf("result changed while waiting for res_ready: res_valid %b, res_data %032h, held %032h", res_valid, res_data, res_waiting_data));

    wt_take = wt_valid && wt_ready;
    if (wt_take) begin
      wt_offset++;
      wt_count++;
      last_transfer_cycle = core_cycle;
    end
    if (wt_valid && !wt_ready)
      wt_blocked_cycles++;
    else
      wt_blocked_cycles = 0;

    act_take = act_valid && act_ready;
    if (act_take) begin
      if (act_count >= act_allowed)
        fail($sformatf("activation word %0d accepted while no held job expects one", act_count));
      act_offset++;
      act_count++;
      last_transfer_cycle = core_cycle;
    end else if (settled && act_ready && act_count >= act_allowed) begin
      fail("act_ready high while no held job expects an activation word");
    end

    if (res_valid && res_ready)
      accept_result();
    res_waiting = res_valid && !res_ready;
    res_waiting_data = res_data;

    if (expect_head != expect_tail && core_cycle - last_transfer_cycle > IDLE_LIMIT) begin
      $display("BENCH FAIL: %s: watchdog, no stream transfer for %0d cycles with %s waiting at result beat %0d (weights %0d, activations %0d, results %0d)",
               part_name, IDLE_LIMIT, job_label[expect_job[expect_head]], expect_beat, wt_count, act_count, res_count);
      $finish;
    end
  end

  // register port
  bit reg_pending = 1'b0;
  logic reg_pending_we = 1'b0;
  logic [7:0] reg_pending_addr = '0;
  logic [31:0] reg_pending_wdata = '0;
  logic [31:0] reg_result = '0;
  bit reg_ack_before = 1'b0;
  bit reg_reset_seen = 1'b0;
  int reg_wait_cycles = 0;
  bit reg_access_disturbed = 1'b0;
  bit status_read_waits = 1'b1;
  bit reg_cancel_in_reset = 1'b0;
  bit reg_cancelled = 1'b0;
  int access_first_edge = 0;
  int start_first_edge = 0;
  int start_ack_edge = 0;
  bit start_late_reported = 1'b0;
  bit rejected_expected = 1'b0;

  function automatic bit start_write();
    return reg_we && reg_addr == ADDR_START && reg_wdata[0];
  endfunction

  always @(reg_drive) begin
    if (reg_pending) begin
      reg_req = 1'b1;
      reg_we = reg_pending_we;
      reg_addr = reg_pending_addr;
      reg_wdata = reg_pending_wdata;
    end else begin
      reg_req = 1'b0;
      reg_we = 1'(next_random());
      reg_addr = 8'(next_random());
      reg_wdata = next_random();
    end
  end

  always @(reg_sample) begin
    if (!rst_reg_n && reg_low_edges >= REG_RESET_ENTRY_EDGES)
      reg_reset_seen = 1'b1;
    if (!rst_reg_n) begin
      reg_access_disturbed = 1'b1;
      status_read_waits = 1'b1;
    end
    if (reg_reset_seen && $isunknown(reg_ack))
      fail("reg_ack unknown after reset");
    if (reg_reset_seen && reg_ack && reg_ack_before)
      fail("reg_ack high in two cycles in a row");
    if (reg_reset_seen && reg_ack && !reg_req)
      fail("reg_ack with no request");
    if (reg_ack && reg_in_reset())
      fail("reg_ack during clk_reg reset");
    reg_ack_before = reg_ack;

    if (reg_req && reg_wait_cycles == 0) begin
      access_first_edge = reg_edge + 1;
      if (start_write()) begin
        start_first_edge = access_first_edge;
        start_late_reported = 1'b0;
      end
    end

    if (reg_req && reg_ack) begin
      if (start_write())
        start_ack_edge = reg_edge + 1;
      if (!reg_we && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata unknown in the acknowledge of a read at 0x%02h", reg_addr));
      if (!reg_we && reg_addr == ADDR_STATUS)
        status_read_waits = 1'b0;
      reg_result = reg_rdata;
      reg_pending = 1'b0;
      reg_wait_cycles = 0;
      -> reg_done;
    end else if (reg_req) begin
      reg_wait_cycles++;

      // only START and the first STATUS read after a clk_reg reset may wait
      if (reg_wait_cycles == REG_ACK_EDGES + 1 && !reg_access_disturbed && !(reg_we && reg_addr == ADDR_START)
          && !(!reg_we && reg_addr == ADDR_STATUS && status_read_waits))
        fail($sformatf("access (write %b) at 0x%02h not acknowledged by the second clk_reg edge", reg_we, reg_addr));

      // START bound, lifted until the first status word after a clk_reg reset
      if (start_write() && !reg_access_disturbed && !status_read_waits && !start_late_reported
          && reg_edge + 1 > start_first_edge + START_ACK_EDGES) begin
        fail($sformatf("START first sampled at clk_reg edge %0d not acknowledged by edge %0d", start_first_edge,
                       start_first_edge + START_ACK_EDGES));
        start_late_reported = 1'b1;
      end
      if (reg_wait_cycles > REG_LIMIT) begin
        $display("BENCH FAIL: %s: watchdog, register access at 0x%02h not acknowledged in %0d clk_reg cycles", part_name, reg_addr, REG_LIMIT);
        $finish;
      end
    end

    // a requester in reset gives up its access
    if (reg_pending && reg_cancel_in_reset && reg_in_reset()) begin
      reg_pending = 1'b0;
      reg_cancelled = 1'b1;
      reg_wait_cycles = 0;
      -> reg_done;
    end
  end

  // a caller that starts the next access at once keeps reg_req high into the next transfer
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    reg_pending_we = write;
    reg_pending_addr = address;
    reg_pending_wdata = data;
    reg_access_disturbed = 1'b0;
    reg_cancelled = 1'b0;
    reg_pending = 1'b1;
    @(reg_done);
    read_data = reg_result;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(core_drive);
  endtask

  // status checks
  function automatic void check_status(logic [31:0] value);
    int passes_done;
    int fresh_passes;
    passes_done = int'(value[31:16]);
    if (value[15:4] != 0)
      fail($sformatf("STATUS %08h has unused bits set", value));
    if (value[3] && !rejected_expected)
      fail($sformatf("STATUS %08h shows REJECTED with no START into a full core", value));
    if (value[1])
      fail($sformatf("STATUS %08h shows CORE_RESET with no core reset", value));
    if (value[2])
      fail($sformatf("STATUS %08h shows ABORTED with no job aborted", value));
    if (!value[0] && expect_head != expect_tail)
      fail($sformatf("STATUS %08h shows BUSY low while %s has %0d result beats to come", value,
                     job_label[expect_job[expect_head]], job_res_len[expect_job[expect_head]] - expect_beat));
    if (status_entry < 0)
      return;
    if (value[0] && expect_head == expect_tail && $realtime - status_end_time > STATUS_AGE_LIMIT)
      fail($sformatf("STATUS %08h still shows BUSY %0.0f ns after %s ended", value, $realtime - status_end_time,
                     job_label[expect_job[status_entry]]));
    if (!value[0] && expect_head == expect_tail && passes_done != job_p[expect_job[status_entry]])
      fail($sformatf("STATUS %08h is idle after %s, PASSES_DONE should be %0d", value, job_label[expect_job[status_entry]],
                     job_p[expect_job[status_entry]]));
    if (!status_first_beat) begin
      if (passes_done != 0 && passes_done != status_previous_passes)
        fail($sformatf("STATUS %08h before the first result of %s, PASSES_DONE should be 0 or %0d", value,
                       job_label[expect_job[status_entry]], status_previous_passes));
    end else begin
      if (passes_done > status_passes_accepted)
        fail($sformatf("STATUS %08h counts %0d passes done, only %0d have left the result port", value, passes_done, status_passes_accepted));
      if (passes_done < status_passes_seen)
        fail($sformatf("STATUS %08h: PASSES_DONE fell from %0d within a job", value, status_passes_seen));
      fresh_passes = 0;
      while (fresh_passes < status_passes_accepted && $realtime - status_pass_time[fresh_passes] > STATUS_AGE_LIMIT)
        fresh_passes++;
      if (passes_done < fresh_passes)
        fail($sformatf("STATUS %08h counts %0d passes done, %0d had left the result port %0.0f ns before", value, passes_done,
                       fresh_passes, STATUS_AGE_LIMIT));
      status_passes_seen = passes_done;
    end
  endfunction

  task automatic poll_status(output logic [31:0] value);
    read_register(ADDR_STATUS, value);
    check_status(value);
  endtask

  task automatic poll_until_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      poll_status(value);
      polls++;
      if (polls > POLL_LIMIT) begin
        $display("BENCH FAIL: %s: watchdog, STATUS still %08h after %0d reads", part_name, value, POLL_LIMIT);
        $finish;
      end
    end while (value[0] || expect_head != expect_tail);
  endtask

  task automatic wait_core_ready(output logic [31:0] value);
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      polls++;
      if (polls > POLL_LIMIT) begin
        $display("BENCH FAIL: %s: watchdog, STATUS.CORE_RESET still set after %0d reads", part_name, POLL_LIMIT);
        $finish;
      end
    end while (value[1]);
  endtask

  task automatic wait_results();
    while (expect_head != expect_tail)
      @(core_drive);
  endtask

  // jobs
  task automatic write_job(input int job);
    write_register(ADDR_SHAPE, job_shape[job]);
    write_register(ADDR_PASSES, job_passes[job]);
    write_register(ADDR_LANE_EN, job_lanes[job]);
  endtask

  // software reads STATUS after every START, and a refused START is repeated once a job has ended
  bit start_found_busy = 1'b0;
  int starts_refused = 0;

  task automatic start_job(input int job);
    logic [31:0] value;
    int entry;
    int held;
    int saved_entry;
    int saved_previous;
    int saved_accepted;
    int saved_seen;
    bit saved_first_beat;
    bit refused;
    write_job(job);
    do begin
      held = expect_tail - expect_head;
      saved_entry = status_entry;
      saved_previous = status_previous_passes;
      saved_accepted = status_passes_accepted;
      saved_seen = status_passes_seen;
      saved_first_beat = status_first_beat;
      entry = push_expectation(job);
      write_register(ADDR_START, 32'h1);
      start_found_busy = expect_head < entry;

      // PASSES_DONE belongs to the running job here, so only the flags are checked
      read_register(ADDR_STATUS, value);
      refused = value[3];
      if (value[15:4] != 0 || value[2:1] != 0)
        fail($sformatf("STATUS reads %08h after the START of %s, expected BUSY and REJECTED alone", value, job_label[job]));
      if (refused && held < 2)
        fail($sformatf("START of %s refused with %0d jobs held", job_label[job], held));
      if (!refused && !value[0])
        fail($sformatf("STATUS reads %08h after the START of %s was taken, BUSY is low", value, job_label[job]));

      if (refused) begin
        starts_refused++;
        expect_tail--;
        act_allowed -= job_act_len[job];
        status_entry = saved_entry;
        status_previous_passes = saved_previous;
        status_passes_accepted = saved_accepted;
        status_passes_seen = saved_seen;
        status_first_beat = saved_first_beat;
        write_register(ADDR_STATUS, STATUS_REJECTED);
        while (expect_tail - expect_head >= 2)
          @(core_drive);
      end
    end while (refused);

    // two jobs are held at most, and a queued job runs only after the last beat of the one before
    if (entry - 2 >= first_live_entry && expect_head <= entry - 2)
      fail($sformatf("START of %s acknowledged while %s still had result beats to come", job_label[job], job_label[expect_job[entry - 2]]));
  endtask

  task automatic run_all_jobs();
    plan_clear();
    for (int j = 0; j < job_count; j++)
      plan_add(j);
    idle(200);
    for (int j = 0; j < job_count; j++)
      start_job(j);
    wait_results();
    if (res_count != case_res_total)
      fail($sformatf("%0d result beats accepted, the case holds %0d", res_count, case_res_total));
  endtask

  task automatic check_register_map();
    logic [31:0] value;
    expect_register(ADDR_SHAPE, '1, 32'h0, "SHAPE reset value");
    expect_register(ADDR_PASSES, '1, 32'h0, "PASSES reset value");
    expect_register(ADDR_LANE_EN, '1, LANE_EN_RESET, "LANE_EN reset value");
    expect_register(ADDR_START, '1, 32'h0, "START read");
    wait_core_ready(value);
    if (value !== 32'h0)
      fail($sformatf("STATUS reads %08h after reset, expected idle", value));
    expect_register(8'h05, '1, 32'h0, "unmapped read");
    expect_register(8'hFF, '1, 32'h0, "unmapped read");

    write_register(ADDR_SHAPE, '1);
    write_register(ADDR_PASSES, '1);
    write_register(ADDR_LANE_EN, 32'h5A3C_C3A5);
    write_register(8'h05, '1);
    expect_register(ADDR_SHAPE, '1, SHAPE_FIELDS, "SHAPE read-back");
    expect_register(ADDR_PASSES, '1, PASSES_FIELDS, "PASSES read-back");
    expect_register(ADDR_LANE_EN, '1, 32'h5A3C_C3A5 & LANE_EN_FIELDS, "LANE_EN read-back");
    expect_register(8'h05, '1, 32'h0, "unmapped write");

    // start with bit 0 clear and a status write without bit 2 do nothing
    write_register(ADDR_START, 32'hFFFF_FFFE);
    write_register(ADDR_STATUS, 32'hFFFF_FFFB);
    expect_register(ADDR_STATUS, '1, 32'h0, "STATUS after START with bit 0 clear");
  endtask

  // core reset
  task automatic wait_backed_up();
    while (res_valid !== 1'b1 || wt_blocked_cycles < 64) begin
      if (!wt_has_beat()) begin
        fail("the weight stream ran dry before the weight FIFO filled behind the held results");
        return;
      end
      @(core_drive);
    end
  endtask

  task automatic expect_abort(input string what);
    logic [31:0] value;
    wait_core_ready(value);
    if (value !== 32'h4)
      fail($sformatf("%s: STATUS reads %08h once out of reset, expected ABORTED alone", what, value));

    // a wrong REJECTED is cleared as well, so that later STARTs read their own
    write_register(ADDR_STATUS, value[3] ? STATUS_ABORTED | STATUS_REJECTED : STATUS_ABORTED);
    expect_register(ADDR_STATUS, '1, 32'h0, {what, ": STATUS after clearing ABORTED"});
  endtask

  task automatic test_core_reset(input int job_cut, input int job_fresh);
    // traffic backs up into a full weight FIFO behind a stopped result port
    res_block = 1'b1;
    plan_clear();
    plan_add(job_cut);
    idle(200);
    start_job(job_cut);
    wait_backed_up();

    #(433ps);
    rst_core_n = 1'b0;
    repeat (6) @(reg_sample);
    expect_register(ADDR_STATUS, 32'hFFFF_0003, 32'h2, "STATUS during a core reset");
    expect_register(ADDR_SHAPE, '1, job_shape[job_cut] & SHAPE_FIELDS, "SHAPE across a core reset");

    // the streams offer the next job in the first cycle after the reset
    plan_clear();
    plan_add(job_fresh);
    res_block = 1'b0;
    repeat (10) @(reg_sample);
    #(2711ps);
    rst_core_n = 1'b1;
    expect_abort("core reset in mid-traffic");
    idle(400);

    // reset inside the start handshake
    write_job(job_cut);
    void'(push_expectation(job_cut));
    fork
      write_register(ADDR_START, 32'h1);
      begin
        @(reg_drive);
        #(13700ps);
        if (!reg_pending)
          fail("START acknowledged before the core reset, so the reset missed the handshake");
        rst_core_n = 1'b0;
        repeat (40) @(core_drive);
        plan_clear();
        plan_add(job_fresh);
        #(1313ps);
        rst_core_n = 1'b1;
      end
    join
    expect_abort("core reset inside the start handshake");
    idle(400);

    // start written once the core reset has taken hold, with a short reset
    write_job(job_cut);
    #(3917ps);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_ENTRY_EDGES + 1) @(core_drive);
    fork
      begin
        void'(push_expectation(job_cut));
        write_register(ADDR_START, 32'h1);
      end
      begin
        repeat (12) @(core_drive);
        plan_clear();
        plan_add(job_fresh);
        #(547ps);
        rst_core_n = 1'b1;
      end
    join
    expect_abort("start written as the core entered reset");
    idle(400);

    start_job(job_fresh);
    wait_results();
  endtask

  // every job of a case queued behind the one before, and a two-job case starts its first job again
  task automatic test_queued(input int first, input int jobs);
    int order [MAX_JOBS + 1];
    int starts;
    int total;
    int results_before;
    starts = 0;
    for (int j = first; j < first + jobs; j++) begin
      order[starts] = j;
      starts++;
    end
    if (jobs == 2) begin
      order[starts] = first;
      starts++;
    end

    plan_clear();
    for (int i = 0; i < starts; i++)
      plan_add(order[i]);
    idle(400);
    total = 0;
    results_before = res_count;
    for (int i = 0; i < starts; i++) begin
      start_job(order[i]);
      total += job_res_len[order[i]];
      if (i > 0 && !start_found_busy)
        fail($sformatf("START of %s found the core idle, so the job was not queued", job_label[order[i]]));
    end
    wait_results();
    if (res_count - results_before != total)
      fail($sformatf("%0d result beats accepted, the %0d jobs give %0d", res_count - results_before, starts, total));
  endtask

  // clk_reg reset
  task automatic test_reg_reset(input int job_first, input int job_second);
    logic [31:0] value;
    int results_before;
    results_before = res_count;

    plan_clear();
    plan_add(job_first);
    plan_add(job_second);
    idle(200);
    poll_status(value);
    start_job(job_first);

    // registers written during a job change only later starts
    write_register(ADDR_SHAPE, job_shape[job_second]);
    write_register(ADDR_PASSES, job_passes[job_second]);
    write_register(ADDR_LANE_EN, 32'h0F0F_3C3C);

    // wait until the second pass is leaving on the result port
    while (expect_head != expect_tail && expect_beat < BEATS_PER_COLUMN * job_n[job_first] + 16)
      poll_status(value);
    if (expect_head == expect_tail || job_p[job_first] < 3)
      fail("the first job gives too few passes to reset the register block in mid-traffic");

    // reset in mid-traffic, with a read held from inside it into its first cycle after
    #(1900ps);
    rst_reg_n = 1'b0;
    repeat (4) @(reg_sample);
    fork
      read_register(ADDR_SHAPE, value);
      begin
        repeat (16) @(reg_sample);
        #(1733ps);
        rst_reg_n = 1'b1;
      end
    join
    if (value !== 32'h0)
      fail($sformatf("SHAPE reads %08h in the first access after the clk_reg reset, expected 0", value));
    expect_register(ADDR_PASSES, '1, 32'h0, "PASSES after the clk_reg reset");
    expect_register(ADDR_LANE_EN, '1, LANE_EN_RESET, "LANE_EN after the clk_reg reset");

    poll_until_idle();
    start_job(job_second);
    poll_until_idle();
    if (res_count - results_before != job_res_len[job_first] + job_res_len[job_second])
      fail($sformatf("%0d result beats accepted, the two jobs give %0d", res_count - results_before,
                     job_res_len[job_first] + job_res_len[job_second]));
  endtask

  // a job taken from a START before a core reset may load its batch until the reset takes hold
  task automatic allow_batch_before_reset(input int job);
    wait (reg_req);
    @(posedge clk_reg);
    if (rst_core_n)
      act_allowed = act_count + job_act_len[job];
  endtask

  // START dropped by a core reset
  task automatic test_start_abort(input int job);
    logic [31:0] value;
    int acts_before;
    int results_before;
    int polls;
    write_job(job);

    // reset 0, 8 and 16 clk_core cycles after the START is first sampled
    for (int delay = 0; delay <= 16; delay += 8) begin
      acts_before = act_count;
      results_before = res_count;
      @(reg_drive);
      #1ns;
      fork
        write_register(ADDR_START, 32'h1);
        allow_batch_before_reset(job);
        begin
          #(REG_PERIOD + 6.5ns + delay * core_period_ps * 1ps + 433ps);
          if (!reg_pending)
            fail("START acknowledged before the core reset fell, so no START was pending");
          rst_core_n = 1'b0;
          #(SHORT_RESET_CYCLES * core_period_ps * 1ps);
          rst_core_n = 1'b1;
          acts_before = act_count;
          plan_clear();
          plan_add(job);
        end
      join
      $display("start_abort: core reset %0d clk_core cycles into a START, acknowledged %0d clk_reg edges after rst_core_n fell",
               delay, start_ack_edge - core_fall_reg_edge);
      if (start_ack_edge > core_fall_reg_edge + CORE_RESET_SEEN_EDGES + START_ACK_EDGES)
        fail($sformatf("START pending at a core reset acknowledged %0d clk_reg edges after rst_core_n fell, the bound is %0d",
                       start_ack_edge - core_fall_reg_edge, CORE_RESET_SEEN_EDGES + START_ACK_EDGES));
      expect_abort($sformatf("START pending at a core reset %0d cycles in", delay));
      idle(QUIET_CYCLES);
      if (act_count != acts_before || res_count != results_before)
        fail($sformatf("dropped START took %0d activation words after the reset and gave %0d result beats", act_count - acts_before,
                       res_count - results_before));
    end

    // START written while the core is held in reset
    acts_before = act_count;
    results_before = res_count;
    #(1379ps);
    rst_core_n = 1'b0;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      polls++;
      if (polls > POLL_LIMIT) begin
        $display("BENCH FAIL: %s: watchdog, STATUS.CORE_RESET not set after %0d reads in a core reset", part_name, POLL_LIMIT);
        $finish;
      end
    end while (!value[1]);
    if (value !== 32'h2)
      fail($sformatf("STATUS reads %08h in a core reset, expected CORE_RESET alone", value));
    write_register(ADDR_START, 32'h1);
    $display("start_abort: START written in a core reset, acknowledged %0d clk_reg edges after it was first sampled",
             start_ack_edge - start_first_edge);
    if (start_ack_edge - start_first_edge > START_ACK_EDGES)
      fail($sformatf("START written in a core reset acknowledged %0d clk_reg edges after it was first sampled, the bound is %0d",
                     start_ack_edge - start_first_edge, START_ACK_EDGES));
    plan_clear();
    plan_add(job);
    while (core_low_edges < SHORT_RESET_CYCLES)
      @(core_drive);
    #(1013ps);
    rst_core_n = 1'b1;
    expect_abort("START written in a core reset");
    idle(QUIET_CYCLES);
    if (act_count != acts_before || res_count != results_before)
      fail($sformatf("START written in a core reset took %0d activation words and gave %0d result beats", act_count - acts_before,
                     res_count - results_before));

    // a later start runs
    start_job(job);
    wait_results();
    if (res_count - results_before != job_res_len[job])
      fail($sformatf("the start after the dropped ones gave %0d result beats, expected %0d", res_count - results_before, job_res_len[job]));

    // a core reset with nothing to drop leaves ABORTED clear, at every clk_reg phase and each after a job
    for (int phase = 0; phase < REG_PHASES; phase++) begin
      poll_until_idle();
      @(reg_drive);
      #(phase * core_period_ps * 1ps + 433ps);
      rst_core_n = 1'b0;
      #(SHORT_RESET_CYCLES * core_period_ps * 1ps);
      rst_core_n = 1'b1;
      plan_clear();
      plan_add(job);
      wait_core_ready(value);
      if (value !== 32'h0) begin
        fail($sformatf("STATUS reads %08h after a core reset of an idle core at phase %0d, expected 0", value, phase));
        write_register(ADDR_STATUS, STATUS_ABORTED);
      end
      start_job(job);
      wait_results();
    end
  endtask

  // core reset swept across a START in clk_core steps
  task automatic test_start_race(input int job);
    logic [31:0] value;
    int outcome [RACE_LIMIT - RACE_FIRST + 1];
    string outcome_text [5];
    int lead;
    int last;
    int acts_after_reset;
    int results_before;
    int range_first;
    int acknowledged_before;
    bit acknowledged;
    bit ran;
    outcome_text[0] = "ran once";
    outcome_text[1] = "START cut, ABORTED, run again by software";
    outcome_text[2] = "job taken before the reset, ABORTED, run again by software";
    outcome_text[3] = "ran once, yet ABORTED was set";
    outcome_text[4] = "dropped, ABORTED not set";
    write_job(job);
    acknowledged_before = 0;
    last = RACE_LIMIT;

    for (int offset = RACE_FIRST; offset <= last; offset++) begin
      lead = (offset < 0) ? 1 + (-offset * core_period_ps) / 10000 : 1;
      results_before = res_count;
      acts_after_reset = act_count;
      res_block = 1'b1;
      @(reg_drive);
      #1ns;
      fork
        begin
          #((lead - 1) * REG_PERIOD);
          write_register(ADDR_START, 32'h1);
        end
        if (offset >= 0)
          allow_batch_before_reset(job);
        begin
          #(lead * REG_PERIOD + 6.5ns + offset * core_period_ps * 1ps + 433ps);
          rst_core_n = 1'b0;
          #(SHORT_RESET_CYCLES * core_period_ps * 1ps);
          rst_core_n = 1'b1;
          plan_clear();
          plan_add(job);
          plan_add(job);
          act_allowed = act_count + job_act_len[job];
          acts_after_reset = act_count;
        end
      join

      // results are held back until the outcome is known
      wait_core_ready(value);
      acknowledged = start_ack_edge <= core_fall_reg_edge;
      ran = act_count != acts_after_reset || (!value[2] && offset < 0);
      if (value[3])
        fail($sformatf("core reset %0d clk_core cycles from a START: STATUS reads %08h, REJECTED with no job held", offset, value));
      if (value[2] && ran) begin
        outcome[offset - RACE_FIRST] = 3;
        fail($sformatf("core reset %0d clk_core cycles from a START: ABORTED is set, yet %0d activation words were taken after the reset",
                       offset, act_count - acts_after_reset));
      end else if (!value[2] && !ran) begin
        outcome[offset - RACE_FIRST] = 4;
        fail($sformatf("core reset %0d clk_core cycles after a START was sampled: STATUS reads %08h, ABORTED is not set", offset, value));
      end else if (!value[2]) begin
        outcome[offset - RACE_FIRST] = 0;
        if (offset >= 0)
          fail($sformatf("core reset %0d clk_core cycles after a START was sampled: the job ran after the reset and ABORTED is not set", offset));
      end else begin
        outcome[offset - RACE_FIRST] = acknowledged ? 2 : 1;
        if (offset - RACE_FIRST < REG_PHASES)
          fail($sformatf("START %0d clk_core cycles after a core reset was aborted, so the sweep does not begin clear of the reset", -offset));
      end

      // flags are cleared and the sweep carries on whatever the outcome
      if (value[3:2] != 0)
        write_register(ADDR_STATUS, value & (STATUS_ABORTED | STATUS_REJECTED));
      if (ran) begin
        act_allowed -= job_act_len[job];
        void'(push_expectation(job));
        res_block = 1'b0;
      end else begin
        act_allowed = act_count;
        res_block = 1'b0;
        idle(QUIET_CYCLES);
        start_job(job);
      end
      wait_results();
      if (res_count - results_before != job_res_len[job] || act_count - acts_after_reset != job_act_len[job])
        fail($sformatf("core reset %0d clk_core cycles from a START: %0d result beats and %0d activation words after the reset, one job takes %0d and %0d",
                       offset, res_count - results_before, act_count - acts_after_reset, job_res_len[job], job_act_len[job]));
      idle(QUIET_CYCLES);
      poll_until_idle();

      acknowledged_before = acknowledged ? acknowledged_before + 1 : 0;
      if (acknowledged_before == REG_PHASES && last == RACE_LIMIT)
        last = offset;
    end
    if (acknowledged_before < REG_PHASES)
      fail($sformatf("the START was still pending at a core reset %0d clk_core cycles after it was sampled", last));

    range_first = RACE_FIRST;
    for (int offset = RACE_FIRST + 1; offset <= last + 1; offset++)
      if (offset > last || outcome[offset - RACE_FIRST] != outcome[range_first - RACE_FIRST]) begin
        $display("start_race: rst_core_n fell %0d to %0d clk_core cycles from the START: %s", range_first, offset - 1,
                 outcome_text[outcome[range_first - RACE_FIRST]]);
        range_first = offset;
      end
  endtask

  // STATUS and the registers while an idle core is held in a long reset
  task automatic test_reset_status(input int job_first, input int job_second);
    logic [31:0] previous_word;
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] shape_before;
    logic [31:0] shape_during;
    logic [31:0] passes_before;
    logic [31:0] lanes_before;
    int rise_edge;
    int shown_edge;
    int clear_edge;
    int edge_count;
    int polls;
    int after_clear;
    bit released;
    bit shown;
    bit cleared;
    bit registers_checked;

    // REJECTED from a START into a full core, then both jobs run out
    plan_clear();
    plan_add(job_first);
    plan_add(job_second);
    res_block = 1'b1;
    idle(200);
    start_job(job_first);
    start_job(job_second);
    write_job(job_first);
    write_register(ADDR_START, 32'h1);
    rejected_expected = 1'b1;
    res_block = 1'b0;
    wait_results();
    poll_until_idle();
    previous_word = (job_p[job_second] << 16) | STATUS_REJECTED;
    expect_register(ADDR_STATUS, '1, previous_word, "STATUS before the core reset");

    shape_before = 32'h0002_2C35;
    shape_during = 32'h0001_0A6B;
    passes_before = 32'h0000_0913;
    lanes_before = 32'h00C3_A55A;
    write_register(ADDR_SHAPE, shape_before);
    write_register(ADDR_PASSES, passes_before);
    write_register(ADDR_LANE_EN, lanes_before);

    held = STATUS_CORE_RESET | STATUS_REJECTED;
    released = 1'b0;
    shown = 1'b0;
    cleared = 1'b0;
    registers_checked = 1'b0;
    rise_edge = 0;
    shown_edge = 0;
    clear_edge = 0;
    after_clear = 0;
    polls = 0;
    #(2113ps);
    rst_core_n = 1'b0;
    fork
      begin
        repeat (HELD_RESET_CYCLES) @(core_drive);

        // the streams offer the next job in the first cycle after the reset
        plan_clear();
        plan_add(job_first);
        #(389ps);
        rst_core_n = 1'b1;
        rise_edge = reg_edge;
        released = 1'b1;
      end
      while (after_clear < 3) begin
        read_register(ADDR_STATUS, value);
        edge_count = reg_edge + 1;
        polls++;
        if (polls > POLL_LIMIT) begin
          $display("BENCH FAIL: %s: watchdog, STATUS still %08h after %0d reads across a core reset", part_name, value, POLL_LIMIT);
          $finish;
        end

        // in the reset and three clk_reg periods after it, the held view or a word from before the reset
        if (!released || edge_count <= rise_edge + CORE_RESET_AFTER_EDGES) begin
          if (value === held) begin
            if (!shown)
              shown_edge = edge_count;
            shown = 1'b1;
          end else if (shown || value !== previous_word || edge_count > core_fall_reg_edge + 1 + STATUS_WORD_EDGES) begin
            if (released)
              fail($sformatf("STATUS reads %08h %0d clk_reg edges after rst_core_n rose, expected %08h", value,
                             edge_count - rise_edge, held));
            else
              fail($sformatf("STATUS reads %08h %0d clk_reg edges into a core reset, expected %08h", value,
                             edge_count - core_fall_reg_edge, held));
          end
        end else if (value[1]) begin
          if (value !== held || cleared)
            fail($sformatf("STATUS reads %08h %0d clk_reg edges after rst_core_n rose, expected %08h%s", value,
                           edge_count - rise_edge, held, cleared ? " no longer" : ""));
        end else begin
          if (!cleared) begin
            clear_edge = edge_count;
            if (value !== STATUS_REJECTED)
              fail($sformatf("STATUS reads %08h as CORE_RESET clears, expected REJECTED alone", value));
          end
          cleared = 1'b1;
        end
        if (cleared)
          after_clear++;

        // registers keep their values and take writes while the core is held
        if (!registers_checked && core_low_edges >= HELD_RESET_CYCLES / 2) begin
          expect_register(ADDR_SHAPE, '1, shape_before & SHAPE_FIELDS, "SHAPE in a core reset");
          expect_register(ADDR_PASSES, '1, passes_before & PASSES_FIELDS, "PASSES in a core reset");
          expect_register(ADDR_LANE_EN, '1, lanes_before & LANE_EN_FIELDS, "LANE_EN in a core reset");
          write_register(ADDR_SHAPE, shape_during);
          expect_register(ADDR_SHAPE, '1, shape_during & SHAPE_FIELDS, "SHAPE written in a core reset");
          registers_checked = 1'b1;
        end
      end
    join
    if (!shown)
      fail("STATUS never showed CORE_RESET in a core reset");
    if (!registers_checked)
      fail("the registers were not read in the core reset");
    $display("reset_status: %0d STATUS reads across a core reset of %0d cycles, CORE_RESET read %0d clk_reg edges after rst_core_n fell and gone %0d after it rose",
             polls, HELD_RESET_CYCLES, shown_edge - core_fall_reg_edge, clear_edge - rise_edge);

    expect_register(ADDR_SHAPE, '1, shape_during & SHAPE_FIELDS, "SHAPE after a core reset");
    expect_register(ADDR_PASSES, '1, passes_before & PASSES_FIELDS, "PASSES after a core reset");
    expect_register(ADDR_LANE_EN, '1, lanes_before & LANE_EN_FIELDS, "LANE_EN after a core reset");
    write_register(ADDR_STATUS, STATUS_REJECTED);
    rejected_expected = 1'b0;
    expect_register(ADDR_STATUS, '1, 32'h0, "STATUS after clearing REJECTED");

    start_job(job_first);
    wait_results();
  endtask

  // START into a full core
  task automatic test_third_start(input int job_first, input int job_second);
    logic [31:0] value;
    int acts_before;
    int results_before;
    bit third_acked;

    // run, queue and a third START while the results are held back
    acts_before = act_count;
    results_before = res_count;
    plan_clear();
    plan_add(job_first);
    plan_add(job_second);
    plan_add(job_first);
    res_block = 1'b1;
    idle(200);
    start_job(job_first);
    start_job(job_second);
    write_job(job_first);
    third_acked = 1'b0;
    fork
      begin
        write_register(ADDR_START, 32'h1);
        third_acked = 1'b1;
      end
      begin
        for (int i = 0; i < START_ACK_EDGES + 4 && !third_acked; i++)
          @(reg_sample);

        // results are let go, so a START left waiting ends in failures and not a hang
        if (!third_acked) begin
          fail($sformatf("START into a full core not acknowledged within %0d clk_reg cycles", START_ACK_EDGES + 4));
          res_block = 1'b0;
        end
      end
    join
    $display("third_start: START into a full core acknowledged %0d clk_reg edges after it was first sampled", start_ack_edge - start_first_edge);
    if (start_ack_edge - start_first_edge > START_ACK_EDGES)
      fail($sformatf("START into a full core acknowledged %0d clk_reg edges after it was first sampled, the bound is %0d",
                     start_ack_edge - start_first_edge, START_ACK_EDGES));
    rejected_expected = 1'b1;
    read_register(ADDR_STATUS, value);
    if (value[15:0] !== 16'(STATUS_REJECTED | 32'h1))
      fail($sformatf("STATUS reads %08h after a START into a full core, expected BUSY and REJECTED", value));

    res_block = 1'b0;
    wait_results();
    idle(QUIET_CYCLES);
    if (res_count - results_before != job_res_len[job_first] + job_res_len[job_second]
        || act_count - acts_before != job_act_len[job_first] + job_act_len[job_second])
      fail($sformatf("%0d result beats and %0d activation words after a rejected START, the two jobs take %0d and %0d",
                     res_count - results_before, act_count - acts_before, job_res_len[job_first] + job_res_len[job_second],
                     job_act_len[job_first] + job_act_len[job_second]));
    poll_until_idle();
    expect_register(ADDR_STATUS, '1, (job_p[job_second] << 16) | STATUS_REJECTED, "STATUS once the two jobs have ended");
    write_register(ADDR_STATUS, STATUS_ABORTED);
    expect_register(ADDR_STATUS, '1, (job_p[job_second] << 16) | STATUS_REJECTED, "STATUS after writing 1 to bit 2");
    write_register(ADDR_STATUS, STATUS_REJECTED);
    rejected_expected = 1'b0;
    expect_register(ADDR_STATUS, '1, job_p[job_second] << 16, "STATUS after writing 1 to bit 3");

    // software starts the rejected job again
    start_job(job_first);
    wait_results();
  endtask

  // one batch per pass, so the batch of pass p + 2 loads into the buffer that pass p has just left
  task automatic test_buffer_reuse(input int first);
    int results_before;
    if (job_r[first] != 1 || job_p[first] < 3)
      fail($sformatf("%s needs one batch per pass and three passes or more", job_label[first]));

    // from an idle core
    results_before = res_count;
    plan_clear();
    plan_add(first);
    idle(200);
    start_job(first);
    wait_results();
    if (res_count - results_before != job_res_len[first])
      fail($sformatf("%0d result beats accepted, %s gives %0d", res_count - results_before, job_label[first], job_res_len[first]));

    // short jobs, each queued behind the one before
    test_queued(first + 1, 3);
  endtask

  // the port holds the last beats of a job until the status word has caught up with them
  task automatic hold_last_beats(input int entry, input int beats);
    res_hold_entry = entry;
    res_hold_beat = job_res_len[expect_job[entry]] - beats;
    while (expect_head == entry && (expect_beat < res_hold_beat || res_valid !== 1'b1))
      @(core_drive);
    if (expect_head != entry)
      fail($sformatf("%s ended before its last %0d result beats were held", job_label[expect_job[entry]], beats));
    repeat (STATUS_WORD_EDGES + 2) @(reg_sample);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value !== expected)
      fail($sformatf("STATUS reads %08h %s, expected %08h", value, what, expected));
  endtask

  // a pass and a job end with the transfer of their last beat, not with its arrival at the port
  task automatic test_job_end(input int first);
    logic [31:0] value;
    logic [31:0] running_word;
    logic [31:0] done_word;
    int running;
    int acts_before;
    int ready_cycles;
    int results_before;
    int reset_cycles;

    timing_checks = 1'b0;
    running_word = ((job_p[first] - 1) << 16) | 32'h1;
    done_word = job_p[first] << 16;
    if (job_p[first] < 2)
      fail($sformatf("%s needs two passes or more", job_label[first]));

    // last beat of a lone job held
    plan_clear();
    plan_add(first);
    idle(QUIET_CYCLES);
    start_job(first);
    hold_last_beats(status_entry, 1);
    expect_status(running_word, $sformatf("with the last beat of %s waiting at the port", job_label[first]));
    res_hold_entry = -1;
    wait_results();
    repeat (STATUS_WORD_EDGES + 2) @(reg_sample);
    expect_status(done_word, $sformatf("once %s has ended", job_label[first]));

    // core reset with one and then two beats held, long after they reached the port
    for (int beats = 1; beats <= 2; beats++) begin
      reset_cycles = (beats == 1) ? SHORT_RESET_CYCLES : 40;
      plan_clear();
      plan_add(first);
      idle(QUIET_CYCLES);
      start_job(first);
      hold_last_beats(status_entry, beats);

      // A core reset within 16 clk_reg periods of a job's end sets ABORTED as well. The reset is
      // held off for 90 clk_reg periods, so that only a job still held can set it.
      idle(720);
      results_before = res_count;
      rst_core_n = 1'b0;
      repeat (reset_cycles) @(core_drive);
      plan_clear();
      rst_core_n = 1'b1;
      res_hold_entry = -1;
      expect_abort($sformatf("core reset of %0d cycles with %0d of the result beats of %s held", reset_cycles, beats,
                             job_label[first]));
      idle(QUIET_CYCLES);
      if (res_count != results_before)
        fail($sformatf("%0d result beats after a core reset that dropped %s", res_count - results_before, job_label[first]));
    end

    // a job queued behind one whose last beat is held, then a START into the full core
    plan_clear();
    plan_add(first);
    plan_add(first + 1);
    plan_add(first);
    idle(200);
    start_job(first);
    running = status_entry;
    res_hold_entry = running;
    res_hold_beat = job_res_len[first] - 1;
    start_job(first + 1);
    hold_last_beats(running, 1);
    expect_status(running_word, $sformatf("with the last beat of %s waiting at the port and %s queued", job_label[first],
                                          job_label[first + 1]));

    // the queued job's batch is in before the START
    while (act_count < act_allowed && expect_head == running)
      @(core_drive);
    acts_before = act_count;
    write_job(first);
    rejected_expected = 1'b1;
    write_register(ADDR_START, 32'h1);
    read_register(ADDR_STATUS, value);
    if (value !== (running_word | STATUS_REJECTED))
      fail($sformatf("STATUS reads %08h after a START with %s still running and %s queued, expected %08h", value,
                     job_label[first], job_label[first + 1], running_word | STATUS_REJECTED));

    // a job taken here runs, so its results are checked as well
    if (!value[3])
      void'(push_expectation(first));
    ready_cycles = 0;
    repeat (QUIET_CYCLES) begin
      @(core_drive);
      if (act_ready)
        ready_cycles++;
    end
    if (act_count != acts_before || ready_cycles != 0)
      fail($sformatf("act_ready high for %0d cycles and %0d activation words taken after the refused START", ready_cycles,
                     act_count - acts_before));

    // software repeats the START once the running job has ended
    res_hold_entry = -1;
    while (expect_head <= running)
      @(core_drive);
    if (value[3]) begin
      write_register(ADDR_STATUS, STATUS_REJECTED);
      start_job(first);
    end
    rejected_expected = 1'b0;
    wait_results();
    repeat (STATUS_WORD_EDGES + 2) @(reg_sample);
    expect_status(done_word, "once the three jobs have ended");
  endtask

  // clk_reg reset swept across a START in clk_reg steps
  task automatic test_reg_race(input int job);
    logic [31:0] value;
    bit ran [REG_RACE_LAST - REG_RACE_FIRST + 1];
    bit acknowledged [REG_RACE_LAST - REG_RACE_FIRST + 1];
    int lead;
    int acts_before;
    int results_before;
    int ran_count;
    string handshake;
    string result;

    plan_clear();
    ran_count = 0;
    for (int position = REG_RACE_FIRST; position <= REG_RACE_LAST; position++) begin
      write_job(job);

      // a copy left by a dropped START feeds the next job, which is the same
      plan_add(job);
      acts_before = act_count;
      results_before = res_count;
      act_allowed = act_count + job_act_len[job];
      res_block = 1'b1;
      lead = (position < 0) ? 1 - position : 1;
      reg_cancel_in_reset = 1'b1;
      @(reg_drive);
      #1ns;
      fork
        begin
          #((lead - 1) * REG_PERIOD);
          write_register(ADDR_START, 32'h1);
        end
        begin
          #((lead + position) * REG_PERIOD + 11.5ns);
          rst_reg_n = 1'b0;
          #(SHORT_RESET_CYCLES * REG_PERIOD);
          rst_reg_n = 1'b1;
        end
      join
      reg_cancel_in_reset = 1'b0;
      acknowledged[position - REG_RACE_FIRST] = !reg_cancelled;

      // the first STATUS read waits for a word captured after the reset
      read_register(ADDR_STATUS, value);
      ran[position - REG_RACE_FIRST] = value[0];
      if (value[15:1] != 0)
        fail($sformatf("STATUS reads %08h after a clk_reg reset, expected BUSY and PASSES_DONE alone", value));
      if (acknowledged[position - REG_RACE_FIRST] && !value[0])
        fail($sformatf("START acknowledged before a clk_reg reset %0d cycles from it, yet STATUS shows no job", position));
      if (!value[0] && act_count != acts_before) begin
        fail($sformatf("clk_reg reset %0d cycles from a START: STATUS shows no job, yet %0d activation words were taken", position,
                       act_count - acts_before));

        // the job runs, so the sweep carries on with it
        ran[position - REG_RACE_FIRST] = 1'b1;
      end
      if (ran[position - REG_RACE_FIRST]) begin
        ran_count++;
        act_allowed -= job_act_len[job];
        void'(push_expectation(job));
        res_block = 1'b0;
        wait_results();
        if (res_count - results_before != job_res_len[job] || act_count - acts_before != job_act_len[job])
          fail($sformatf("clk_reg reset %0d cycles from a START: %0d result beats and %0d activation words, one job takes %0d and %0d",
                         position, res_count - results_before, act_count - acts_before, job_res_len[job], job_act_len[job]));
      end else begin
        act_allowed = act_count;
        res_block = 1'b0;
        idle(QUIET_CYCLES);
      end
      poll_until_idle();
      handshake = acknowledged[position - REG_RACE_FIRST] ? "START acknowledged" : "START cut";
      result = ran[position - REG_RACE_FIRST] ? "job ran once" : "no job";
      $display("reg_race: clk_reg reset %0d clk_reg cycles from the START: %s, %s", position, handshake, result);
    end
    if (ran_count == 0 || ran_count == REG_RACE_LAST - REG_RACE_FIRST + 1)
      fail("the clk_reg reset sweep saw only one outcome, so it does not span the handshake");
  endtask

  // parts of a run follow one another with the core idle in between
  string failed_parts = "";
  int part_errors = 0;

  task automatic close_part();
    wait_results();
    idle(300);
    poll_until_idle();
    $display("%s: part %s ended with %0d errors", test_name, part_name, errors - part_errors);
    if (errors > part_errors)
      failed_parts = {failed_parts, " ", part_name};
    part_errors = errors;
  endtask

  task automatic next_part(input string name, input bit checks);
    close_part();
    part_name = name;
    timing_checks = checks;
  endtask

  // every run ends here
  task automatic finish_run();
    close_part();
    $display("%s: %0d weight beats, %0d activation words, %0d result beats, %0d mismatches", test_name, wt_count, act_count, res_count, mismatches);
    $display("%s: pass rate checked on %0d jobs with no stall, %0d below the drain bound and %0d below the batch bound", test_name,
             no_stall_jobs, below_drain_jobs, batch_stall_jobs);
    $display("%s: %0d START writes refused with two jobs held and repeated", test_name, starts_refused);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s with %0d errors, parts that failed:%s", test_name, errors, failed_parts);
    end
    $finish;
  endtask

  initial begin
    #(500us);
    $display("BENCH FAIL: %s: watchdog, run time limit reached", part_name);
    $finish;
  end

  initial begin
    string case_name;
    int seed;
    int second_case;
    int reuse_case;
    int end_case;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 * seed + 32'h2545_F491;
      drift_state = 32'h85EB_CA6B * seed + 32'h6C07_8965;
    end

    // a merged run reads a second case for its later parts
    second_case = 0;
    reuse_case = 0;
    end_case = 0;
    case (test_name)
      "core_reset": begin
        load_case("resets_a");
        load_case("resets_b");
        second_case = job_count;
        load_case("formats");
      end
      "reg_reset": begin
        load_case("resets_a");
        load_case("resets_b");
        second_case = job_count;
        load_case("queued");
      end
      "queued": begin
        load_case("queued");
        second_case = job_count;
        load_case("queued_config");
        reuse_case = job_count;
        load_case("buffer_reuse");
        end_case = job_count;
        load_case("job_end");
      end
      default: begin
        case (test_name)
          "stalls": case_name = "batches";
          "drain": case_name = "drain_bound";
          default: case_name = test_name;
        endcase
        void'($value$plusargs("case=%s", case_name));
        load_case(case_name);
      end
    endcase

    if (test_name == "stalls") begin
      wt_stall = 30;
      act_stall = 30;
      res_stall = 35;
      stall_bursts = 1'b1;
      reg_clock_drift = 1'b1;
    end else begin
      timing_checks = 1'b1;
    end
    part_name = test_name;

    // both resets held well past 16 cycles of their clocks
    #(213ns);
    rst_core_n = 1'b1;
    #(29ns);
    rst_reg_n = 1'b1;
    check_register_map();

    case (test_name)
      "workload", "formats", "small_n", "stalls", "lanes", "largest", "batches", "drain": run_all_jobs();
      "queued": begin
        test_queued(0, second_case);
        next_part("queued_config", 1'b1);
        test_queued(second_case, reuse_case - second_case);
        next_part("third_start", 1'b0);
        test_third_start(0, 1);
        next_part("buffer_reuse", 1'b1);
        test_buffer_reuse(reuse_case);
        next_part("job_end", 1'b0);
        test_job_end(end_case);
      end
      "buffer_reuse": test_buffer_reuse(0);
      "job_end": test_job_end(0);
      "core_reset": begin
        test_core_reset(0, second_case - 1);
        next_part("start_abort", 1'b0);
        test_start_abort(second_case);
        next_part("reset_status", 1'b0);
        test_reset_status(second_case, second_case - 1);
        next_part("start_race", 1'b0);
        test_start_race(second_case);
      end
      "reg_reset": begin
        test_reg_reset(0, second_case - 1);
        next_part("reg_race", 1'b0);
        test_reg_race(second_case + 1);
      end
      default: fail({"unknown test ", test_name});
    endcase

    case (test_name)
      "workload":
        if (!figure_printed)
          fail("no workload job gave a pass interval");
      "batches":
        if (batch_stall_jobs == 0)
          fail("no job below the batch bound could be checked against the load time");
      "drain":
        if (near_drain_jobs == 0 || below_drain_jobs == 0)
          fail("the case needs a job on each side of the drain bound for the pass interval checks");
      "small_n":
        if (job_n[0] >= 8)
          fail("the case has no job with N below 8");
      "largest":
        if (job_n[0] != 128 || job_kc[0] != MAX_KC)
          fail("the case does not hold the largest shape");
      "queued":
        if (second_case != 2 || reuse_case - second_case < 2 || (job_shape[0] & SHAPE_FIELDS) == (job_shape[1] & SHAPE_FIELDS)
            || (job_shape[second_case] & SHAPE_FIELDS) == (job_shape[second_case + 1] & SHAPE_FIELDS))
          fail("each case needs a queued job of another shape, and the first case exactly two jobs to fill the core");
      default: ;
    endcase

    finish_run();
  end

endmodule
