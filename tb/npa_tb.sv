module npa_tb;

  localparam int SMP_BEATS = 4608;
  localparam int SD_BEATS = 2304;
  localparam int QUARTER = 9216;
  localparam int COMMIT_LIMIT = 64;
  localparam int SCAN_WIDTH = npa_pkg::TOP_SCAN;
  localparam int MAX_SECTORS = 2;
  localparam int MAX_ITERATIONS = 4;
  localparam int MAX_PLANS = 32;

  // Start latency from the beat that completes both counts to the first tap_pass cycle.
  // A negative value leaves it measured but unchecked against a constant.
  localparam int START_CYCLES = 9;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SETS = 12'h001;
  localparam logic [11:0] REG_STEP = 12'h002;
  localparam logic [11:0] REG_TARGET = 12'h003;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h005;
  localparam logic [31:0] ID_VALUE = 32'h4E50_0001;
  localparam logic [31:0] SETS_RESET = 32'h0000_0100;
  localparam logic [31:0] STEP_RESET = 32'h0008_0808;
  localparam logic [31:0] TARGET_RESET = 32'h0008_1008;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [63:0] smp_data = '0;
  logic sd_valid = 1'b0;
  logic sd_ready;
  logic [127:0] sd_data = '0;
  logic [11:0] sd_index = '0;
  logic tap_rd = 1'b0;
  logic [9:0] tap_addr = '0;
  logic tap_ready;
  logic tap_rvalid;
  logic [63:0] tap_rdata;
  logic tap_done;
  logic [5:0] tap_done_set;
  logic tap_pass;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  npa_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .sd_valid     (sd_valid),
    .sd_ready     (sd_ready),
    .sd_data      (sd_data),
    .sd_index     (sd_index),
    .tap_rd       (tap_rd),
    .tap_addr     (tap_addr),
    .tap_ready    (tap_ready),
    .tap_rvalid   (tap_rvalid),
    .tap_rdata    (tap_rdata),
    .tap_done     (tap_done),
    .tap_done_set (tap_done_set),
    .tap_pass     (tap_pass),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  int errors = 0;
  real core_period = 0.714;
  real reg_period = 4.0;
  real reg_phase = 1.113;
  int unsigned core_edges = 0;
  int unsigned reg_edges = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %t, core cycle %0d: %s", $realtime, core_edges, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(reg_phase);
    forever begin
      #(reg_period / 2.0) reg_clk = ~reg_clk;
    end
  end

  // Reset pins move only away from both clocks' edges, so the bench and the
  // synchronizers never race on the same time step.
  function automatic bit near_edge(real now, real start, real half);
    real position;
    real offset;
    if (now < start)
      return 1'b0;
    position = (now - start) / half;
    offset = (position - $floor(position)) * half;
    return offset < 0.02 || half - offset < 0.02;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime, 0.0, core_period / 2.0) ||
           near_edge($realtime, reg_phase, reg_period / 2.0))
      #0.013;
  endtask

  // CASE DATA
  logic [63:0] case_samples [MAX_SECTORS * SMP_BEATS];
  logic [127:0] case_soft [MAX_ITERATIONS][SD_BEATS];
  logic [11:0] case_order [MAX_ITERATIONS][SD_BEATS];
  logic [63:0] case_expect [MAX_ITERATIONS][16];
  logic [63:0] case_taps [16];
  logic [31:0] case_config [2 + 4 * MAX_ITERATIONS];
  int case_iterations = 0;
  int case_sectors = 0;

  logic [127:0] soft_file [SD_BEATS];
  logic [11:0] order_file [SD_BEATS];
  logic [63:0] words_file [16];

  function automatic int iteration_sector(int iteration);
    return int'(case_config[2 + 4 * iteration]);
  endfunction

  function automatic logic [31:0] iteration_sets(int iteration);
    return case_config[3 + 4 * iteration];
  endfunction

  function automatic int target_of(int iteration);
    return int'(case_config[3 + 4 * iteration][13:8]);
  endfunction

  function automatic int source_of(int iteration);
    return int'(case_config[3 + 4 * iteration][5:0]);
  endfunction

  function automatic logic [31:0] iteration_step(int iteration);
    return case_config[4 + 4 * iteration];
  endfunction

  function automatic logic [31:0] iteration_target(int iteration);
    return case_config[5 + 4 * iteration];
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_config = '{default: 32'hFFFF_FFFF};
    $readmemh({folder, "config.hex"}, case_config);
    case_iterations = int'(case_config[0]);
    case_sectors = int'(case_config[1]);
    if (case_iterations < 1 || case_iterations > MAX_ITERATIONS || case_sectors < 1 ||
        case_sectors > MAX_SECTORS) begin
      fail($sformatf("case %s: unreadable config.hex", name));
      $display("BENCH FAIL");
      $finish;
    end
    case_samples = '{default: 64'hx};
    $readmemh({folder, "samples.hex"}, case_samples, 0, case_sectors * SMP_BEATS - 1);
    $readmemh({folder, "taps_init.hex"}, case_taps);
    for (int iteration = 0; iteration < case_iterations; iteration++) begin
      $readmemh({folder, $sformatf("soft%0d.hex", iteration)}, soft_file);
      $readmemh({folder, $sformatf("order%0d.hex", iteration)}, order_file);
      $readmemh({folder, $sformatf("expect%0d.hex", iteration)}, words_file);
      for (int beat = 0; beat < SD_BEATS; beat++) begin
        case_soft[iteration][beat] = soft_file[beat];
        case_order[iteration][beat] = order_file[beat];
      end
      for (int cond = 0; cond < 16; cond++)
        case_expect[iteration][cond] = words_file[cond];
    end
    for (int beat = 0; beat < case_sectors * SMP_BEATS; beat++)
      if ($isunknown(case_samples[beat]))
        fail($sformatf("case %s: samples.hex is short at beat %0d", name, beat));
    $display("case %s: %0d sector(s), %0d iteration(s)", name, case_sectors, case_iterations);
  endtask

  // TAP STORE SHADOW
  logic [63:0] store [1024];
  bit store_known [1024];

  // Commits planned by the test, taken in order at each tap_done.
  int plan_set [MAX_PLANS];
  logic [63:0] plan_words [MAX_PLANS][16];
  int plan_count = 0;
  int plan_taken = 0;

  task automatic plan_commit(int iteration, int target_set);
    if (plan_count >= MAX_PLANS) begin
      fail("too many planned commits");
      return;
    end
    plan_set[plan_count] = target_set;
    for (int cond = 0; cond < 16; cond++)
      plan_words[plan_count][cond] = case_expect[iteration][cond];
    plan_count++;
  endtask

  // CORE-SIDE STATE
  int core_rst_age = 0;             // core edges since the pin was last seen low
  int core_reset_edges = 0;
  bit core_was_reset = 1'b0;        // a reset edge came before this edge
  int reg_rst_age_core = 0;         // core edges since reg_rst_n was last seen low
  int smp_count = 0;                // accepted sample beats of the current sector
  int smp_sector = 0;               // case sector being sent
  int smp_next_sector = 0;          // sector offered after a release
  bit smp_run = 1'b0;
  bit smp_offer_next = 1'b0;        // keep offering the next sector while full
  int smp_gap_pct = 0;
  bit release_issued = 1'b0;
  int release_effect_cycle = -1000;
  int smp_last_cycle = -1;

  int sd_iteration = 0;             // case iteration being sent
  int sd_count = 0;                 // counted soft beats of the current iteration
  int sd_sent = 0;                  // position in the order list
  bit sd_run = 1'b0;
  int sd_gap_pct = 0;
  int sd_order [SD_BEATS];
  int sd_range_at = -1;             // order position before which a bad index is sent
  bit sd_range_pending = 1'b0;
  bit sd_offer_bad = 1'b0;          // the beat on the port carries a bad index
  bit sd_started = 1'b0;            // a beat of this iteration was accepted
  bit sd_armed_next = 1'b0;         // next iteration offered during the pass
  int sd_next_iteration = 0;
  int sd_last_cycle = -1;
  int load_cycle = -1000;

  bit pass_seen_high = 1'b0;
  bit commit_open = 1'b0;           // from the first tap_pass cycle to tap_done
  int pass_length = 0;
  int pass_fall_cycle = -1;
  int done_cycle = -1000;
  int expected_pass = 0;
  int passes = 0;
  int dones = 0;
  int status_commits = 0;
  int max_commit = 0;
  int last_commit = 0;
  int start_latency = -1;
  int start_latency_first = -1;
  logic [5:0] done_set_held = '0;
  bit done_set_valid = 1'b0;
  bit commit_seen_new [16];
  int commit_set = -1;
  logic [63:0] commit_new [16];

  bit expect_write_rejected = 1'b0;
  bit expect_sd_range = 1'b0;

  // DETECTOR READER
  int det_mode = 0;                 // 0 idle, 1 random, 2 continuous list, 3 list once
  int det_pct = 0;
  int det_list [64];
  int det_length = 0;
  int det_position = 0;
  int tap_ready_low = 0;
  int sd_ready_low = 0;
  int smp_ready_low = 0;
  int det_returns = 0;

  typedef struct {
    bit valid;
    bit check;                      // data judged
    bit either;                     // old or new value of a commit allowed
    int word;
    logic [63:0] value;
    logic [63:0] old_value;
    bit old_known;
  } read_t;

  read_t read_stage1;
  read_t read_stage2;
  read_t read_stage3;
  bit read_stage1_lost = 1'b0;
  bit read_stage2_lost = 1'b0;
  bit read_stage3_lost = 1'b0;

  // REGISTER MASTER
  bit reg_go = 1'b0;
  bit reg_busy = 1'b0;
  bit reg_done = 1'b0;
  bit reg_drop = 1'b0;
  bit reg_cmd_we = 1'b0;
  logic [11:0] reg_cmd_addr = '0;
  logic [31:0] reg_cmd_wdata = '0;
  logic [31:0] reg_result = '0;
  int reg_acks = 0;
  realtime reg_quiet_from = 0.0;
  int reg_rst_age = 0;
  bit reg_was_reset = 1'b0;
  int reg_reset_edges = 0;
  int core_rst_age_reg = 0;

  // CORE CLOCK DOMAIN: checks, drivers and monitors
  function automatic bit core_settled();
    return core_rst_age >= 8;
  endfunction

  task automatic core_reset_seen();
    smp_count = 0;
    release_issued = 1'b0;
    sd_count = 0;
    sd_sent = 0;
    sd_started = 1'b0;
    load_cycle = -1000;
    sd_armed_next = 1'b0;
    sd_range_pending = 1'b0;
    sd_offer_bad = 1'b0;
    commit_open = 1'b0;
    pass_seen_high = 1'b0;
    pass_fall_cycle = -1;
    status_commits = 0;
    expect_write_rejected = 1'b0;
    expect_sd_range = 1'b0;
    plan_taken = plan_count;
    done_set_valid = 1'b0;
    if (commit_set >= 0)
      for (int cond = 0; cond < 16; cond++)
        store_known[commit_set * 16 + cond] = 1'b0;
    commit_set = -1;
  endtask

  function automatic read_t read_expectation(int word);
    read_t entry;
    int cond;
    entry.valid = 1'b1;
    entry.word = word;
    entry.check = store_known[word];
    entry.value = store[word];
    entry.either = 1'b0;
    entry.old_value = store[word];
    entry.old_known = store_known[word];
    if (commit_open && commit_set == word / 16) begin
      cond = word % 16;
      entry.either = 1'b1;
      entry.check = 1'b1;
      entry.value = commit_new[cond];
    end
    return entry;
  endfunction

  task automatic judge_read(read_t entry);
    int cond;
    det_returns++;
    if (!entry.check)
      return;
    if ($isunknown(tap_rdata) && !(entry.either && !entry.old_known)) begin
      fail($sformatf("tap_rdata unknown for word %0d", entry.word));
      return;
    end
    if (entry.either) begin
      cond = entry.word % 16;
      if (tap_rdata === entry.value)
        commit_seen_new[cond] = 1'b1;
      else if (commit_seen_new[cond])
        fail($sformatf("word %0d went back to its old value %h after the new %h was read",
                       entry.word, tap_rdata, entry.value));
      else if (entry.old_known && tap_rdata !== entry.old_value)
        fail($sformatf("word %0d read during the commit: %h is neither old %h nor new %h",
                       entry.word, tap_rdata, entry.old_value, entry.value));
    end else if (tap_rdata !== entry.value) begin
      fail($sformatf("detector read of word %0d: expected %h, seen %h", entry.word, entry.value,
                     tap_rdata));
    end
  endtask

  always @(posedge core_clk) begin
    int cycle;
    bit rst_now;
    bit smp_taken;
    bit sd_taken;
    bit read_taken;
    read_t entry;

    core_edges++;
    cycle = int'(core_edges);
    rst_now = !core_rst_n;

    // NO ACCEPTANCE IN RESET
    if (core_reset_edges >= 5 && core_rst_age < 3) begin
      if (smp_ready !== 1'b0) fail("smp_ready high while the core reset is asserted");
      if (sd_ready !== 1'b0) fail("sd_ready high while the core reset is asserted");
      if (tap_ready !== 1'b0) fail("tap_ready high while the core reset is asserted");
    end

    // RESET BOOKKEEPING
    // The synchronizer may need a few edges before the reset reaches the flops.
    core_was_reset = core_reset_edges >= 5;
    if (rst_now && core_reset_edges < 5)
      core_reset_edges++;
    if (rst_now) begin
      core_rst_age = 0;
      core_reset_seen();
    end else begin
      core_rst_age++;
    end
    if (!reg_rst_n)
      reg_rst_age_core = 0;
    else
      reg_rst_age_core++;

    // KNOWN CONTROL OUTPUTS
    if (core_was_reset) begin
      if ($isunknown({smp_ready, sd_ready, tap_ready, tap_rvalid, tap_done, tap_pass}))
        fail($sformatf("control output unknown: smp_ready %b sd_ready %b tap_ready %b tap_rvalid %b tap_done %b tap_pass %b",
                       smp_ready, sd_ready, tap_ready, tap_rvalid, tap_done, tap_pass));
      if (core_settled() && $isunknown(tap_done_set))
        fail("tap_done_set unknown after reset");
    end

    // PASS AND COMMIT
    if (!rst_now && core_rst_age >= 2) begin
      if (tap_pass === 1'b1) begin
        if (!pass_seen_high) begin
          pass_seen_high = 1'b1;
          commit_open = 1'b1;
          pass_length = 0;
          pass_fall_cycle = -1;
          passes++;
          if (smp_count != SMP_BEATS || sd_count != SD_BEATS)
            fail($sformatf("pass started with %0d sample beats and %0d soft beats in", smp_count,
                           sd_count));
          start_latency = cycle - (smp_last_cycle > sd_last_cycle ? smp_last_cycle : sd_last_cycle);
          if (start_latency_first < 0)
            start_latency_first = start_latency;
          else if (start_latency != start_latency_first)
            fail($sformatf("start latency %0d differs from the first pass's %0d", start_latency,
                           start_latency_first));
          if (START_CYCLES >= 0 && start_latency != START_CYCLES)
            fail($sformatf("start latency %0d cycles, specified %0d", start_latency, START_CYCLES));
          if (plan_taken < plan_count) begin
            commit_set = plan_set[plan_taken];
            for (int cond = 0; cond < 16; cond++) begin
              commit_new[cond] = plan_words[plan_taken][cond];
              commit_seen_new[cond] = 1'b0;
            end
          end else begin
            fail("pass started with no commit planned");
            commit_set = -1;
          end
        end
        if (pass_fall_cycle >= 0)
          fail("tap_pass rose again before tap_done");
        pass_length++;
      end else if (pass_seen_high && pass_fall_cycle < 0) begin
        pass_fall_cycle = cycle;
        if (expected_pass == 0) begin
          if (pass_length != QUARTER / 4 && pass_length != QUARTER / 2)
            fail($sformatf("pass of %0d cycles fits no lane count of 2 or 4", pass_length));
          expected_pass = pass_length;
        end else if (pass_length != expected_pass) begin
          fail($sformatf("pass of %0d cycles, earlier passes %0d", pass_length, expected_pass));
        end
      end

      if (tap_done === 1'b1) begin
        if (cycle == done_cycle + 1)
          fail("tap_done high for more than one cycle");
        if (!commit_open || pass_fall_cycle < 0) begin
          fail("tap_done with no pass ended before it");
        end else begin
          last_commit = cycle - pass_fall_cycle + 1;
          $display("commit %0d: %0d cycles, pass %0d cycles, start latency %0d", dones, last_commit,
                   pass_length, start_latency);
          if (last_commit > max_commit)
            max_commit = last_commit;
          if (last_commit > COMMIT_LIMIT)
            fail($sformatf("commit took %0d cycles, limit %0d", last_commit, COMMIT_LIMIT));
          if (commit_set >= 0 && tap_done_set !== commit_set[5:0])
            fail($sformatf("tap_done_set %0d, expected target set %0d", tap_done_set, commit_set));
          if (commit_set >= 0)
            for (int cond = 0; cond < 16; cond++) begin
              store[commit_set * 16 + cond] = commit_new[cond];
              store_known[commit_set * 16 + cond] = 1'b1;
            end
          plan_taken++;
        end
        commit_open = 1'b0;
        commit_set = -1;
        pass_seen_high = 1'b0;
        pass_fall_cycle = -1;
        done_cycle = cycle;
        dones++;
        status_commits++;
        done_set_held = tap_done_set;
        done_set_valid = 1'b1;
        sd_count = 0;
        sd_started = 1'b0;
        if (sd_armed_next) begin
          sd_armed_next = 1'b0;
          sd_iteration = sd_next_iteration;
          sd_sent = 0;
          sd_run = 1'b1;
        end else begin
          sd_run = 1'b0;
        end
      end else if (done_set_valid && core_settled() && tap_done_set !== done_set_held) begin
        fail($sformatf("tap_done_set moved from %0d to %0d without tap_done", done_set_held,
                       tap_done_set));
      end

      if (pass_fall_cycle >= 0 && cycle - pass_fall_cycle + 1 > COMMIT_LIMIT && commit_open) begin
        fail($sformatf("no tap_done %0d cycles after the pass", COMMIT_LIMIT));
        commit_open = 1'b0;
        pass_seen_high = 1'b0;
        pass_fall_cycle = -1;
        plan_taken++;
      end
    end

    // SAMPLE PORT
    smp_taken = !rst_now && smp_valid && smp_ready === 1'b1;
    if (smp_taken) begin
      if (smp_count >= SMP_BEATS) begin
        if (!release_issued)
          fail("sample beat accepted while the buffer is full and not released");
        else if (commit_open)
          fail("sample beat accepted after the release while a pass or commit runs");
        smp_count = 0;
        smp_sector = smp_next_sector;
        release_issued = 1'b0;
        release_effect_cycle = cycle;
      end
      smp_count++;
      smp_last_cycle = cycle;
    end else if (!rst_now && smp_count >= SMP_BEATS && smp_ready === 1'b1) begin
      if (!release_issued)
        fail("smp_ready high while the buffer is full and not released");
      else if (commit_open)
        fail("smp_ready high after the release while a pass or commit runs");
      else begin
        smp_count = 0;
        smp_sector = smp_next_sector;
        release_issued = 1'b0;
        release_effect_cycle = cycle;
      end
    end
    // The last beat may wait exactly one cycle. Because smp_valid lands in a flop, ready
    // reserves the beat that may be accepted in the cycle it is computed.
    if (!rst_now && core_settled() && smp_count < SMP_BEATS && smp_valid &&
        cycle - release_effect_cycle > 8 && smp_ready !== 1'b1) begin
      smp_ready_low++;
      if (smp_count < SMP_BEATS - 1 || smp_ready_low > 1)
        fail("smp_ready low with the buffer not full");
    end else begin
      smp_ready_low = 0;
    end

    // SOFT-DECISION PORT
    if (!rst_now && core_rst_age >= 2 && sd_count >= SD_BEATS && sd_ready === 1'b1)
      fail("sd_ready high with the soft count complete");
    sd_taken = !rst_now && sd_valid && sd_ready === 1'b1;
    if (sd_taken) begin
      if (commit_open)
        fail("soft beat accepted during a pass or commit");
      if (!sd_started) begin
        sd_started = 1'b1;
        load_cycle = cycle;
      end
      if (sd_offer_bad) begin
        sd_offer_bad = 1'b0;
        sd_range_pending = 1'b0;
        expect_sd_range = 1'b1;
      end else begin
        sd_count++;
        sd_sent++;
        sd_last_cycle = cycle;
      end
    end
    // The beat that completes the count may wait a few cycles, because the
    // specification leaves sd_ready free just before the count completes.
    if (!rst_now && core_settled() && !commit_open && cycle - done_cycle > 8 &&
        sd_valid && sd_count < SD_BEATS && sd_ready !== 1'b1) begin
      sd_ready_low++;
      if (sd_count < SD_BEATS - 1 || sd_ready_low > 4)
        fail($sformatf("sd_ready low outside a pass and commit with %0d soft beats in", sd_count));
    end else begin
      sd_ready_low = 0;
    end
    if (!rst_now && commit_open && pass_seen_high && sd_ready === 1'b1)
      fail("sd_ready high during a pass or commit");

    // DETECTOR PORT
    if (!rst_now && core_settled() && reg_rst_age_core >= 8 && !(commit_open && pass_fall_cycle >= 0) &&
        cycle - done_cycle > 4 &&
        cycle - load_cycle > 64 && !reg_busy && $realtime > reg_quiet_from &&
        tap_ready !== 1'b1)
      fail("tap_ready low with no commit, load or register access");
    if (rst_now || core_rst_age < 3 || tap_ready === 1'b1)
      tap_ready_low = 0;
    else if (++tap_ready_low > 17)
      fail($sformatf("tap_ready low for %0d consecutive cycles", tap_ready_low));
    if (read_stage3.valid && !read_stage3_lost) begin
      if (tap_rvalid !== 1'b1)
        fail($sformatf("no tap_rvalid 3 cycles after the read of word %0d", read_stage3.word));
      else
        judge_read(read_stage3);
    end else if (!read_stage3_lost && !rst_now && core_rst_age >= 3 && tap_rvalid === 1'b1) begin
      fail("tap_rvalid with no read accepted 3 cycles before");
    end
    read_taken = !rst_now && tap_rd && tap_ready === 1'b1;
    read_stage3 = read_stage2;
    read_stage3_lost = read_stage2_lost || rst_now;
    read_stage2 = read_stage1;
    read_stage2_lost = read_stage1_lost || rst_now;
    read_stage1 = '{default: '0};
    read_stage1_lost = rst_now;
    if (read_taken) begin
      entry = read_expectation(int'(tap_addr));
      read_stage1 = entry;
      if (det_mode != 0)
        det_position++;
    end

    // DRIVE SAMPLES
    if (smp_taken || !smp_valid) begin
      if (smp_run && smp_count < SMP_BEATS && ($urandom % 100) >= smp_gap_pct) begin
        smp_valid <= 1'b1;
        smp_data <= case_samples[smp_sector * SMP_BEATS + smp_count];
      end else if (smp_run && smp_count >= SMP_BEATS && smp_offer_next) begin
        smp_valid <= 1'b1;
        smp_data <= case_samples[smp_next_sector * SMP_BEATS];
      end else begin
        smp_valid <= 1'b0;
      end
    end else if (!smp_run) begin
      smp_valid <= 1'b0;
    end else if (smp_count >= SMP_BEATS) begin
      smp_data <= case_samples[smp_next_sector * SMP_BEATS];
    end else begin
      smp_data <= case_samples[smp_sector * SMP_BEATS + smp_count];
    end

    // DRIVE SOFT DECISIONS
    if (sd_taken || !sd_valid || rst_now) begin
      if (sd_run && sd_sent < SD_BEATS && ($urandom % 100) >= sd_gap_pct) begin
        sd_valid <= 1'b1;
        if (sd_range_pending && sd_sent >= sd_range_at) begin
          sd_offer_bad = 1'b1;
          sd_index <= 12'(SD_BEATS + ($urandom % (4096 - SD_BEATS)));
          sd_data <= {4{$urandom}};
        end else begin
          sd_offer_bad = 1'b0;
          sd_index <= 12'(sd_order[sd_sent]);
          sd_data <= case_soft[sd_iteration][sd_order[sd_sent]];
        end
      end else if (sd_armed_next) begin
        sd_valid <= 1'b1;
        sd_offer_bad = 1'b0;
        sd_index <= 12'(case_order[sd_next_iteration][0]);
        sd_data <= case_soft[sd_next_iteration][case_order[sd_next_iteration][0]];
      end else begin
        sd_valid <= 1'b0;
        sd_offer_bad = 1'b0;
      end
    end else if (!sd_run && !sd_armed_next) begin
      sd_valid <= 1'b0;
      sd_offer_bad = 1'b0;
    end

    // DRIVE DETECTOR READS
    if (read_taken || !tap_rd) begin
      case (det_mode)
        1: begin
          if (($urandom % 100) < det_pct && det_length > 0) begin
            tap_rd <= 1'b1;
            tap_addr <= 10'(det_list[$urandom % det_length]);
          end else begin
            tap_rd <= 1'b0;
          end
        end
        2: begin
          tap_rd <= 1'b1;
          tap_addr <= 10'(det_list[det_position % det_length]);
        end
        3: begin
          if (det_position < det_length) begin
            tap_rd <= 1'b1;
            tap_addr <= 10'(det_list[det_position]);
          end else begin
            tap_rd <= 1'b0;
          end
        end
        default: tap_rd <= 1'b0;
      endcase
    end
  end

  // REGISTER CLOCK DOMAIN
  always @(posedge reg_clk) begin
    bit in_reset;
    reg_edges++;
    in_reset = !reg_rst_n || !core_rst_n;

    if (reg_was_reset && (reg_rst_age < 1 || core_rst_age_reg < 1) && reg_ack !== 1'b0)
      fail("reg_ack high while a reset is asserted");
    if (reg_was_reset && $isunknown(reg_ack))
      fail("reg_ack unknown");
    if (reg_was_reset && reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("reg_rdata unknown with reg_ack");
    if (in_reset && reg_reset_edges < 5)
      reg_reset_edges++;
    reg_was_reset = reg_reset_edges >= 5;
    if (!reg_rst_n)
      reg_rst_age = 0;
    else
      reg_rst_age++;
    if (!core_rst_n)
      core_rst_age_reg = 0;
    else
      core_rst_age_reg++;

    if (reg_was_reset && reg_ack === 1'b1 && !reg_req)
      fail("reg_ack with no request");

    if (reg_req && reg_ack === 1'b1) begin
      reg_acks++;
      reg_result = reg_rdata;
      reg_done = 1'b1;
      reg_busy = 1'b0;
      reg_go = 1'b0;
      reg_req <= 1'b0;
      reg_quiet_from = $realtime + 60.0;
    end else if (reg_drop) begin
      reg_drop = 1'b0;
      reg_go = 1'b0;
      reg_busy = 1'b0;
      reg_req <= 1'b0;
      reg_quiet_from = $realtime + 60.0;
    end else if (reg_go && !reg_req) begin
      reg_req <= 1'b1;
      reg_we <= reg_cmd_we;
      reg_addr <= reg_cmd_addr;
      reg_wdata <= reg_cmd_wdata;
    end
  end

  // TEST HELPERS
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic reg_wait(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic reg_start(bit we, logic [11:0] addr, logic [31:0] data);
    @(negedge reg_clk);
    reg_cmd_we = we;
    reg_cmd_addr = addr;
    reg_cmd_wdata = data;
    reg_done = 1'b0;
    reg_busy = 1'b1;
    reg_go = 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] data);
    int waited;
    waited = 0;
    while (!reg_done && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_done) begin
      fail($sformatf("no reg_ack within 400 register cycles for address %h", reg_cmd_addr));
      reg_drop = 1'b1;
      reg_wait(2);
    end
    data = reg_result;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_start(1'b1, addr, data);
    reg_finish(unused);
  endtask

  // Reads carry random write data, which the engine must ignore.
  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_start(1'b0, addr, $urandom);
    reg_finish(data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask,
                            string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ($isunknown(data & mask) || (data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h read %h, expected %h (mask %h)", what, addr, data, expected,
                     mask));
  endtask

  function automatic logic [11:0] tap_reg(int word, int half);
    return 12'h800 | 12'(word << 1) | 12'(half);
  endfunction

  task automatic tap_write(int word, logic [63:0] value, bit rejected = 1'b0);
    reg_write(tap_reg(word, 0), value[31:0]);
    if (!rejected)
      store_known[word] = 1'b0;
    reg_write(tap_reg(word, 1), value[63:32]);
    if (!rejected) begin
      store[word] = value;
      store_known[word] = 1'b1;
    end
  endtask

  task automatic tap_read(int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(tap_reg(word, 0), low);
    reg_read(tap_reg(word, 1), high);
    value = {high, low};
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    reg_expect(REG_STATUS, expected, mask, {"STATUS ", what});
  endtask

  function automatic logic [31:0] status_flags();
    return {16'(status_commits), 6'd0, expect_sd_range, expect_write_rejected, 8'd0};
  endfunction

  task automatic reset_both(int core_cycles = 80, int reg_cycles = 12);
    int core_start;
    int reg_start_edge;
    clear_of_edges();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_start = int'(core_edges);
    reg_start_edge = int'(reg_edges);
    while (int'(reg_edges) - reg_start_edge < reg_cycles) @(negedge reg_clk);
    #0.37;
    clear_of_edges();
    reg_rst_n = 1'b1;
    while (int'(core_edges) - core_start < core_cycles || int'(reg_edges) - reg_start_edge < 4)
      @(negedge core_clk);
    #0.05;
    clear_of_edges();
    core_rst_n = 1'b1;
    core_wait(8);
  endtask

  task automatic core_reset(int core_cycles = 64);
    int core_start;
    int reg_start_edge;
    clear_of_edges();
    core_rst_n = 1'b0;
    core_start = int'(core_edges);
    reg_start_edge = int'(reg_edges);
    while (int'(core_edges) - core_start < core_cycles || int'(reg_edges) - reg_start_edge < 4)
      #0.05;
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int reg_cycles = 8);
    int reg_start_edge;
    clear_of_edges();
    reg_rst_n = 1'b0;
    reg_start_edge = int'(reg_edges);
    while (int'(reg_edges) - reg_start_edge < reg_cycles)
      #0.05;
    clear_of_edges();
    reg_rst_n = 1'b1;
  endtask

  task automatic set_order(int iteration, bit shuffle);
    int other;
    int swap;
    for (int beat = 0; beat < SD_BEATS; beat++)
      sd_order[beat] = int'(case_order[iteration][beat]);
    if (shuffle)
      for (int beat = SD_BEATS - 1; beat > 0; beat--) begin
        other = int'($urandom % (beat + 1));
        swap = sd_order[beat];
        sd_order[beat] = sd_order[other];
        sd_order[other] = swap;
      end
  endtask

  // Program the first source set and the registers of iteration 0.
  task automatic setup_case(int iteration = 0);
    for (int cond = 0; cond < 16; cond++)
      tap_write(source_of(iteration) * 16 + cond, case_taps[cond]);
    write_config(iteration);
  endtask

  task automatic write_config(int iteration);
    reg_write(REG_SETS, iteration_sets(iteration));
    reg_write(REG_STEP, iteration_step(iteration));
    reg_write(REG_TARGET, iteration_target(iteration));
  endtask

  task automatic start_samples(int sector, int gap_pct = 0);
    @(negedge core_clk);
    smp_sector = sector;
    smp_next_sector = sector;
    smp_gap_pct = gap_pct;
    smp_run = 1'b1;
  endtask

  task automatic start_soft(int iteration, int gap_pct = 0, bit shuffle = 1'b0, bit plan = 1'b1);
    @(negedge core_clk);
    set_order(iteration, shuffle);
    sd_iteration = iteration;
    sd_sent = 0;
    sd_gap_pct = gap_pct;
    if (plan)
      plan_commit(iteration, target_of(iteration));
    sd_run = 1'b1;
  endtask

  // Offer the next iteration while the pass runs; it must wait for the commit.
  task automatic arm_soft(int iteration);
    @(negedge core_clk);
    set_order(iteration, 1'b0);
    sd_next_iteration = iteration;
    plan_commit(iteration, target_of(iteration));
    sd_armed_next = 1'b1;
  endtask

  task automatic wait_pass(int limit = 40000);
    int start;
    start = passes;
    for (int waited = 0; passes == start; waited++) begin
      if (waited > limit) begin
        fail("no pass started");
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_done(int limit = 40000);
    int start;
    start = dones;
    for (int waited = 0; dones == start; waited++) begin
      if (waited > limit) begin
        fail("no tap_done");
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic read_set(int set);
    int start;
    @(negedge core_clk);
    for (int cond = 0; cond < 16; cond++)
      det_list[cond] = set * 16 + cond;
    det_length = 16;
    det_position = 0;
    start = det_returns;
    det_mode = 3;
    for (int waited = 0; det_position < 16 || det_returns < start + 16; waited++) begin
      if (waited > 2000) begin
        fail($sformatf("detector reads of set %0d did not complete", set));
        break;
      end
      @(negedge core_clk);
    end
    det_mode = 0;
  endtask

  // One word in each tap-store bank, in sets that no case uses.
  function automatic int bank_word(int bank);
    return (16 * bank + 12) * 16 + 5 + 3 * bank;
  endfunction

  task automatic read_banks(bit descending);
    int start;
    int count;
    count = 4;
    @(negedge core_clk);
    for (int index = 0; index < count; index++)
      det_list[index] = bank_word(descending ? 3 - index : index);
    det_length = count;
    det_position = 0;
    start = det_returns;
    det_mode = 3;
    for (int waited = 0; det_position < count || det_returns < start + count; waited++) begin
      if (waited > 2000) begin
        fail("detector reads did not complete");
        break;
      end
      @(negedge core_clk);
    end
    det_mode = 0;
    for (int index = 0; index < count; index++)
      if (!store_known[det_list[index]])
        fail($sformatf("detector read of word %0d left unchecked", det_list[index]));
  endtask

  task automatic check_set(int set, int iteration);
    for (int cond = 0; cond < 16; cond++)
      if (!store_known[set * 16 + cond] || store[set * 16 + cond] !== case_expect[iteration][cond])
        fail($sformatf("set %0d word %0d not updated to the model's value", set, cond));
    read_set(set);
  endtask

  task automatic release_sector(int next_sector);
    @(negedge core_clk);
    smp_next_sector = next_sector;
    release_issued = 1'b1;
    reg_write(REG_CMD, 32'h1);
  endtask

  // One iteration from a loaded case, samples already in or flowing.
  task automatic run_iteration(int iteration, int gap_pct = 0, bit shuffle = 1'b0);
    start_soft(iteration, gap_pct, shuffle);
    wait_pass();
    wait_done();
    check_set(target_of(iteration), iteration);
  endtask

  task automatic stop_streams();
    @(negedge core_clk);
    smp_run = 1'b0;
    sd_run = 1'b0;
    sd_armed_next = 1'b0;
    smp_offer_next = 1'b0;
    det_mode = 0;
  endtask

  // TESTS
  function automatic logic [31:0] status_word(bit full, bit soft_complete, bit pass_running,
                                              bit commit_running);
    return status_flags() | {28'd0, commit_running, pass_running, soft_complete, full};
  endfunction

  task automatic print_figures();
    $display("FIGURE pass_cycles %0d", expected_pass);
    $display("FIGURE commit_cycles %0d", max_commit);
    if (expected_pass > 0)
      $display("FIGURE lanes %0d", QUARTER / expected_pass);
    $display("FIGURE start_cycles %0d", start_latency_first);
  endtask

  // Two sectors of two iterations each, with every stream at full rate. The
  // next iteration's soft beats and the next sector's samples wait on the port
  // during the pass, and the next iteration's registers are written mid-pass.
  task automatic test_workload();
    load_case("workload");
    setup_case(0);
    start_samples(iteration_sector(0));
    start_soft(0);
    for (int iteration = 0; iteration < case_iterations; iteration++) begin
      wait_pass();
      if (iteration + 1 < case_iterations) begin
        arm_soft(iteration + 1);
        write_config(iteration + 1);
        if (iteration_sector(iteration + 1) != iteration_sector(iteration)) begin
          smp_offer_next = 1'b1;
          release_sector(iteration_sector(iteration + 1));
        end
      end
      wait_done();
      if (last_commit > COMMIT_LIMIT)
        fail($sformatf("commit of iteration %0d took %0d cycles", iteration, last_commit));
      check_set(target_of(iteration), iteration);
    end
    stop_streams();
    if (expected_pass != QUARTER / 4 && expected_pass != QUARTER / 2)
      fail($sformatf("pass of %0d cycles", expected_pass));
    print_figures();
  endtask

  // One case from the model, iteration after iteration. Any seed but 1 adds
  // random gaps on both streams and a permutation of its own to the soft beats.
  task automatic test_case();
    int gap_pct;
    bit shuffle;
    if (case_name == "")
      case_name = "random1";
    load_case(case_name);
    gap_pct = seed == 1 ? 0 : 20;
    shuffle = seed != 1;
    setup_case(0);
    start_samples(iteration_sector(0), gap_pct);
    for (int iteration = 0; iteration < case_iterations; iteration++) begin
      start_soft(iteration, gap_pct, shuffle);
      wait_pass();
      if (iteration + 1 < case_iterations) begin
        write_config(iteration + 1);
        if (iteration_sector(iteration + 1) != iteration_sector(iteration)) begin
          smp_offer_next = 1'b1;
          release_sector(iteration_sector(iteration + 1));
        end
      end
      wait_done();
      check_set(target_of(iteration), iteration);
    end
    stop_streams();
  endtask

  // Random gaps on both streams, soft beats in a random order and ahead of the
  // samples, one out-of-range index, background detector reads, and the next
  // sector offered long before its release.
  task automatic test_backpressure();
    load_case("random1");
    setup_case(0);

    @(negedge core_clk);
    for (int cond = 0; cond < 16; cond++) begin
      det_list[cond] = source_of(0) * 16 + cond;
      det_list[16 + cond] = target_of(0) * 16 + cond;
    end
    det_length = 32;
    det_pct = 15;
    det_mode = 1;
    sd_range_at = 700;
    sd_range_pending = 1'b1;
    start_soft(0, 35, 1'b1);
    while (sd_count < SD_BEATS) core_wait(16);
    core_wait(100);
    if (passes != 0)
      fail("pass started with no samples");
    expect_status(status_word(1'b0, 1'b1, 1'b0, 1'b0), 32'hFFFF_030F, "soft decisions in, no samples");

    start_samples(0, 35);
    smp_offer_next = 1'b1;
    smp_next_sector = 0;
    wait_pass();
    @(negedge core_clk);
    det_mode = 0;
    write_config(1);
    wait_done();
    check_set(target_of(0), 0);
    core_wait(200);
    if (smp_count != SMP_BEATS)
      fail("sample count changed with the buffer full");

    @(negedge core_clk);
    det_mode = 1;
    start_soft(1, 35, 1'b1);
    wait_pass();
    release_sector(0);
    wait_done();
    @(negedge core_clk);
    det_mode = 0;
    check_set(target_of(1), 1);
    while (smp_count < 200) core_wait(8);
    stop_streams();
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030F, "after the release");
  endtask

  // Detector reads on every cycle from before the tap-set load to after the
  // commit, on the source and target sets.
  task automatic test_detector();
    logic [63:0] pattern;
    load_case("edges");
    setup_case(0);
    for (int cond = 0; cond < 16; cond++) begin
      pattern = {$urandom, $urandom};
      tap_write(target_of(0) * 16 + cond, pattern);
    end
    read_set(target_of(0));

    @(negedge core_clk);
    for (int cond = 0; cond < 16; cond++) begin
      det_list[2 * cond] = target_of(0) * 16 + cond;
      det_list[2 * cond + 1] = source_of(0) * 16 + (15 - cond);
    end
    det_length = 32;
    det_position = 0;
    det_mode = 2;
    start_samples(0);
    start_soft(0);
    wait_pass();
    wait_done();
    core_wait(100);
    @(negedge core_clk);
    det_mode = 0;
    core_wait(4);
    check_set(target_of(0), 0);
    if (det_returns < 5000)
      fail($sformatf("only %0d detector reads returned", det_returns));
  endtask

  // Register map, TAP halves, rejected writes, shadowed registers and releases.
  task automatic test_registers();
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] other;
    int word;

    load_case("random1");

    // HOLDING REGISTER AND CAPTURE AT POWER-UP
    // Both are 0 after the reset, so a lone high-half write completes its word with a low half of 0.
    reg_expect(tap_reg(800, 1), 32'h0, '1, "capture after power-up");
    store_known[801] = 1'b0;
    reg_write(tap_reg(801, 1), 32'h5A5A_5A5A);
    store[801] = 64'h5A5A_5A5A_0000_0000;
    store_known[801] = 1'b1;
    tap_read(801, other);
    if (other !== store[801])
      fail($sformatf("high half written alone after power-up: word read %h, expected %h", other,
                     store[801]));

    // RESET VALUES AND MAP
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_SETS, SETS_RESET, '1, "SETS reset");
    reg_expect(REG_STEP, STEP_RESET, '1, "STEP reset");
    reg_expect(REG_TARGET, TARGET_RESET, '1, "TARGET reset");
    reg_expect(REG_CMD, 32'h0, '1, "CMD");
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), '1, "after reset");
    reg_write(REG_SETS, 32'hFFFF_E5EA);
    reg_expect(REG_SETS, 32'h0000_252A, '1, "SETS fields");
    reg_write(REG_STEP, 32'hFFD5_EA9B);
    reg_expect(REG_STEP, 32'h0015_2A1B, '1, "STEP fields");
    reg_write(REG_TARGET, 32'hA5C3_7E81);
    reg_expect(REG_TARGET, 32'h00C3_7E81, '1, "TARGET fields");
    reg_write(12'h006, 32'hFFFF_FFFF);
    reg_write(12'h7FF, 32'hFFFF_FFFF);
    reg_expect(12'h006, 32'h0, '1, "unmapped 0x006");
    reg_expect(12'h7FF, 32'h0, '1, "unmapped 0x7FF");
    reg_expect(12'h400, 32'h0, '1, "unmapped 0x400");
    reg_expect(REG_SETS, 32'h0000_252A, '1, "SETS after unmapped writes");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");

    // TAP HALVES
    value = {$urandom, $urandom};
    tap_write(100, value);
    tap_read(100, other);
    if (other !== value)
      fail($sformatf("TAP word 100 read %h, written %h", other, value));
    reg_write(tap_reg(200, 0), 32'h1357_9BDF);
    store_known[201] = 1'b0;
    reg_write(tap_reg(201, 1), 32'h2468_ACE0);
    store[201] = 64'h2468_ACE0_1357_9BDF;
    store_known[201] = 1'b1;
    tap_read(201, other);
    if (other !== store[201])
      fail($sformatf("high write completes the word from the holding register: read %h, expected %h",
                     other, store[201]));
    reg_read(tap_reg(100, 0), data);
    if (data !== value[31:0])
      fail("TAP low half");
    tap_write(100, ~value);
    reg_read(tap_reg(100, 1), data);
    if (data !== value[63:32])
      fail($sformatf("TAP high half after a rewrite: %h, the capture at the low read was %h", data,
                     value[63:32]));
    tap_read(100, other);
    if (other !== ~value)
      fail("TAP word 100 after its rewrite");
    read_set(6);

    // EVERY TAP-STORE BANK
    for (int bank = 0; bank < 4; bank++)
      tap_write(bank_word(bank), {$urandom, $urandom});
    for (int bank = 0; bank < 4; bank++) begin
      tap_read(bank_word(bank), other);
      if (other !== store[bank_word(bank)])
        fail($sformatf("TAP word %0d of bank %0d read %h, written %h", bank_word(bank), bank, other,
                       store[bank_word(bank)]));
    end
    read_banks(1'b0);
    for (int bank = 0; bank < 4; bank++)
      tap_read(bank_word(bank), other);
    read_banks(1'b1);

    // HOLDING REGISTER ACROSS READS OF ANOTHER WORD
    value = {$urandom, $urandom};
    store_known[bank_word(2)] = 1'b0;
    reg_write(tap_reg(bank_word(2), 0), value[31:0]);
    tap_read(bank_word(1), other);
    if (other !== store[bank_word(1)])
      fail($sformatf("TAP word %0d between the halves of a write: %h, expected %h", bank_word(1), other,
                     store[bank_word(1)]));
    reg_write(tap_reg(bank_word(2), 1), value[63:32]);
    store[bank_word(2)] = value;
    store_known[bank_word(2)] = 1'b1;
    tap_read(bank_word(2), other);
    if (other !== value)
      fail($sformatf("word written around reads of another word: %h, expected %h", other, value));

    // ITERATION 0 WITH REJECTED WRITES AND AN OUT-OF-RANGE BEAT
    setup_case(0);
    word = target_of(0) * 16 + 3;
    tap_write(word, 64'h0123_4567_89AB_CDEF);
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), '1, "idle");
    start_samples(0);
    sd_range_at = 300;
    sd_range_pending = 1'b1;
    start_soft(0, 10);
    while (sd_count < 600) core_wait(8);
    tap_write(source_of(0) * 16 + 5, 64'hDEAD_BEEF_DEAD_BEEF, 1'b1);
    expect_write_rejected = 1'b1;
    tap_write(500, 64'h0BAD_F00D_0BAD_F00D);
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030E, "soft load");
    reg_write(REG_STATUS, 32'h0000_0100);
    expect_write_rejected = 1'b0;
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030E, "write_rejected cleared");
    reg_write(REG_STATUS, 32'h0000_0200);
    expect_sd_range = 1'b0;
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030E, "sd_range cleared");

    wait_pass();
    core_wait(50);
    reg_write(REG_STEP, 32'h0001_0101);
    reg_write(REG_TARGET, 32'h0080_7F80);
    reg_write(REG_SETS, 32'h0000_2A2B);
    expect_status(status_word(1'b1, 1'b0, 1'b1, 1'b0), 32'hFFFF_030D, "pass");
    tap_write(word, 64'hFEED_FACE_FEED_FACE, 1'b1);
    expect_write_rejected = 1'b1;
    reg_read(tap_reg(word, 0), data);
    if (data !== 32'h89AB_CDEF)
      fail($sformatf("target word low half during the pass: %h", data));
    smp_offer_next = 1'b1;
    release_sector(0);
    wait_done();
    reg_read(tap_reg(word, 1), data);
    if (data !== 32'h0123_4567)
      fail($sformatf("high half after the commit: %h, the capture at the low read was 0123_4567",
                     data));
    tap_read(word, value);
    if (value !== case_expect[0][3])
      fail($sformatf("target word after the commit: %h, model %h", value, case_expect[0][3]));
    check_set(target_of(0), 0);
    reg_expect(REG_SETS, 32'h0000_2A2B, '1, "SETS after the commit");
    reg_expect(REG_STEP, 32'h0001_0101, '1, "STEP after the commit");
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030C, "after the commit");
    tap_write(source_of(0) * 16 + 5, 64'h0000_1111_2222_3333);
    tap_write(source_of(0) * 16 + 5, case_taps[5]);

    // ITERATION 1 WITH A LOAD DISCARDED BY A RELEASE
    write_config(1);
    while (smp_count < SMP_BEATS) core_wait(16);
    start_soft(1, 0, 1'b1);
    while (sd_count < 700) core_wait(4);
    @(negedge core_clk);
    sd_run = 1'b0;
    smp_offer_next = 1'b0;
    smp_run = 1'b0;
    core_wait(4);
    release_sector(0);
    core_wait(20);
    if (smp_count != 0)
      fail("release with the buffer full and no pass did not raise smp_ready");
    @(negedge core_clk);
    sd_count = 0;
    sd_sent = 0;
    sd_started = 1'b0;
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030F, "after a release during the soft load");
    start_samples(0);
    start_soft(1, 0, 1'b1, 1'b0);
    wait_pass();
    wait_done();
    check_set(target_of(1), 1);
    stop_streams();
  endtask

  // Core reset in mid-load and in mid-pass, with a beat, a register request and
  // a detector read held through each.
  task automatic test_reset_core();
    logic [31:0] data;
    logic [63:0] value;
    int word;
    load_case("random1");

    // HOLDING REGISTER AND CAPTURE ACROSS A CORE RESET
    tap_write(816, 64'h1234_5678_8765_4321);
    reg_read(tap_reg(816, 0), data);
    reg_write(tap_reg(817, 0), 32'hCAFE_F00D);
    core_reset();
    core_wait(20);
    reg_expect(tap_reg(818, 1), 32'h0, '1, "capture after a core reset");
    store_known[818] = 1'b0;
    reg_write(tap_reg(818, 1), 32'h5A5A_5A5A);
    store[818] = 64'h5A5A_5A5A_0000_0000;
    store_known[818] = 1'b1;
    tap_read(818, value);
    if (value !== store[818])
      fail($sformatf("high half written alone after a core reset: word read %h, expected %h", value,
                     store[818]));

    setup_case(0);
    word = source_of(0) * 16 + 9;

    start_samples(0, 10);
    while (smp_count < 2000) core_wait(8);
    @(negedge core_clk);
    smp_gap_pct = 0;
    det_list[0] = word;
    det_length = 1;
    det_mode = 2;
    reg_start(1'b0, REG_ID, '0);
    core_reset();
    reg_finish(data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read held through a core reset returned %h", data));
    core_wait(20);
    @(negedge core_clk);
    det_mode = 0;
    if (smp_count == 0)
      fail("no sample beat accepted after the core reset");
    reg_expect(REG_SETS, SETS_RESET, '1, "SETS after a core reset");
    reg_expect(REG_STEP, STEP_RESET, '1, "STEP after a core reset");
    reg_expect(REG_TARGET, TARGET_RESET, '1, "TARGET after a core reset");
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030E, "after a core reset");
    read_set(source_of(0));

    write_config(0);
    start_soft(0, 10);
    wait_pass();
    core_wait(700 + $urandom % 800);
    @(negedge core_clk);
    sd_run = 1'b0;
    det_list[0] = word;
    det_length = 1;
    det_mode = 2;
    reg_start(1'b0, REG_STATUS, '0);
    core_reset();
    reg_finish(data);
    if ((data & 32'hFFFF_030F) !== 32'h0)
      fail($sformatf("STATUS read held through a core reset returned %h", data));
    core_wait(20);
    @(negedge core_clk);
    det_mode = 0;
    if (passes != 1 || dones != 0)
      fail("pass cut by a core reset still committed");

    // RESET DURING THE TAP-SET LOAD
    // The reset must end the load, so the port is free once the reset has settled.
    write_config(0);
    start_soft(0, 0, 1'b0, 1'b0);
    while (!sd_started) @(negedge core_clk);
    core_wait(2);
    sd_run = 1'b0;
    core_reset();
    while (core_rst_age < 8) @(negedge core_clk);
    for (int waited = 0; waited < 40; waited++) begin
      if (tap_ready !== 1'b1)
        fail($sformatf("tap_ready low %0d cycles after a core reset that cut a tap-set load",
                       core_rst_age));
      @(negedge core_clk);
    end
    reg_expect(REG_SETS, SETS_RESET, '1, "SETS after a reset during the load");

    write_config(0);
    run_iteration(0, 10);
    write_config(1);
    run_iteration(1);
    stop_streams();
  endtask

  // Register reset alone during register traffic and during a pass.
  task automatic test_reset_reg();
    logic [31:0] data;
    load_case("random1");
    setup_case(0);
    start_samples(0);
    start_soft(0);
    while (sd_count < 500) core_wait(8);

    reg_start(1'b0, REG_STATUS, '0);
    reg_wait(2);
    reg_drop = 1'b1;
    reg_reset();
    @(negedge reg_clk);
    reg_start(1'b0, REG_SETS, '0);
    reg_finish(data);
    if (data !== iteration_sets(0))
      fail($sformatf("SETS after a register reset: %h, written %h", data, iteration_sets(0)));
    reg_expect(REG_STEP, iteration_step(0), '1, "STEP after a register reset");
    reg_expect(REG_TARGET, iteration_target(0), '1, "TARGET after a register reset");

    reg_start(1'b0, REG_ID, '0);
    reg_wait(1);
    reg_reset();
    reg_finish(data);
    if (data !== ID_VALUE)
      fail($sformatf("ID read held through a register reset returned %h", data));

    wait_pass();
    core_wait(300);
    reg_start(1'b1, REG_STEP, iteration_step(1));
    reg_wait(3);
    reg_reset(10);
    reg_finish(data);
    reg_expect(REG_STEP, iteration_step(1), '1, "STEP write held through a register reset");
    write_config(1);
    wait_done();
    check_set(target_of(0), 0);
    expect_status(status_word(1'b1, 1'b0, 1'b0, 1'b0), 32'hFFFF_030F, "after the commit");

    start_soft(1);
    wait_pass();
    reg_reset();
    core_wait(200);
    reg_reset();
    wait_done();
    check_set(target_of(1), 1);
    stop_streams();
  endtask

  // Resets at their minimum lengths: together in mid-traffic, then each kind at
  // every register cycle of a transfer, then a full iteration.
  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] previous_step;
    logic [31:0] written;
    logic [31:0] expected;
    int latency;
    int edge_start;
    bit hold;
    bit acked_before;

    load_case("inplace");
    setup_case(0);
    start_samples(0, 25);
    start_soft(0, 25, 1'b1);
    @(negedge core_clk);
    det_list[0] = source_of(0) * 16;
    det_list[1] = source_of(0) * 16 + 15;
    det_length = 2;
    det_pct = 30;
    det_mode = 1;
    core_wait(300 + $urandom % 3000);
    @(negedge core_clk);
    sd_run = 1'b0;
    fork
      core_reset(64);
      reg_reset(8);
    join
    core_wait(16);
    reg_expect(REG_SETS, SETS_RESET, '1, "SETS after both resets");
    expect_status(status_word(1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_030E, "after both resets");
    @(negedge core_clk);
    det_mode = 0;
    stop_streams();

    edge_start = int'(reg_edges);
    reg_read(REG_SETS, data);
    latency = int'(reg_edges) - edge_start;
    $display("register read took %0d register cycles", latency);

    for (int offset = 0; offset <= latency + 1; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        hold = offset % 2 == 1;
        reg_read(REG_STEP, previous_step);
        written = {10'd0, 6'($urandom), 2'd0, 6'($urandom), 2'd0, 6'($urandom)};
        reg_start(1'b1, REG_STEP, written);
        @(posedge reg_req);
        for (int wait_edge = 0; wait_edge < offset; wait_edge++)
          @(negedge reg_clk);
        if (!hold)
          reg_drop = 1'b1;
        acked_before = reg_done;
        case (kind)
          0: core_reset(64);
          1: reg_reset(8);
          default: fork
            core_reset(64);
            reg_reset(8);
          join
        endcase
        if (hold && !acked_before)
          reg_finish(data);
        reg_read(REG_STEP, data);
        if (kind != 1 && acked_before)
          expected = STEP_RESET;
        else if (kind != 1 && !hold)
          expected = STEP_RESET;
        else if (hold || acked_before)
          expected = written;
        else
          expected = data === written ? written : previous_step;
        if (data !== expected)
          fail($sformatf("STEP %h after reset kind %0d at offset %0d, %s (before %h, written %h)",
                         data, kind, offset, hold ? "held" : "dropped", previous_step, written));
        core_wait($urandom % 7);
      end

    core_wait(20);
    write_config(0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after the reset loop");
    start_samples(0, 5);
    run_iteration(0, 5, 1'b1);
    stop_streams();
  endtask

  // MAIN
  initial begin
    read_stage1 = '{default: '0};
    read_stage2 = '{default: '0};
    read_stage3 = '{default: '0};
    for (int word = 0; word < 1024; word++) begin
      store[word] = '0;
      store_known[word] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_phase = 1.113 + 0.117 * (seed % 13);
    $timeformat(-9, 3, " ns", 0);
    $display("test %s, case %s, seed %0d", test_name, case_name, seed);
    reset_both();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "backpressure": test_backpressure();
      "detector": test_detector();
      "registers": test_registers();
      "case": test_case();
      default: fail({"unknown test ", test_name});
    endcase
    core_wait(20);
    if (plan_taken != plan_count)
      fail($sformatf("%0d planned commits never happened", plan_count - plan_taken));
    $display("%0d passes, %0d commits, %0d detector reads, %0d register transfers", passes, dones,
             det_returns, reg_acks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
