// Four-state check that the engine's control outputs are known from the end of reset on.
module reset_xsim_top;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.714;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 0.9;
  localparam int SYNC_STAGES = 3;
  localparam int READY_CYCLES = 16;     // core_clk cycles for a ready to rise after its synchronizer
  localparam int WATCH_CYCLES = 400;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4E50_0001;

  // RESET LENGTHS
  // The defaults are the specified minimum lengths. A shorter reset is only given
  // by the bad-input tests, which expect this bench to fail.
  int core_reset_cycles = 64;
  int core_reset_reg_cycles = 4;
  int reg_reset_cycles = 8;

  // DUT PORTS
  // Resets start unknown, so that their first assertion is an edge.
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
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
  logic [npa_pkg::TOP_SCAN-1:0] scan_in = '0;
  logic [npa_pkg::TOP_SCAN-1:0] scan_out;

  npa_top dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // CHECKS
  int errors = 0;
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;

  task automatic fail(string message);
    errors++;
    $error("%.3f ns: %s", $realtime, message);
  endtask

  // Outputs are sampled at the falling edge, half a cycle after the flops that drive them.
  always @(negedge core_clk) begin
    if (core_watch) begin
      if ($isunknown({smp_ready, sd_ready, tap_ready, tap_rvalid, tap_done, tap_pass}))
        fail($sformatf("core control output unknown: smp_ready %b sd_ready %b tap_ready %b tap_rvalid %b tap_done %b tap_pass %b",
                       smp_ready, sd_ready, tap_ready, tap_rvalid, tap_done, tap_pass));
      if ($isunknown(tap_done_set))
        fail($sformatf("tap_done_set unknown: %b", tap_done_set));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch && $isunknown(reg_ack))
      fail($sformatf("reg_ack unknown: %b", reg_ack));
  end

  // STIMULUS
  int reg_edges = 0;
  always @(posedge reg_clk) reg_edges++;

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic expect_readies(logic value, string when);
    if ({smp_ready, sd_ready, tap_ready} !== {3{value}})
      fail($sformatf("%s: smp_ready %b sd_ready %b tap_ready %b, expected %b",
                     when, smp_ready, sd_ready, tap_ready, value));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = address;
    do @(posedge reg_clk); while (reg_ack !== 1'b1);
    data = reg_rdata;
    #(REG_PERIOD / 4.0);
    reg_req = 1'b0;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail("reg_ack is longer than one cycle");
  endtask

  logic [31:0] read_data;
  int wait_cycles;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("core_reset_reg_cycles=%d", core_reset_reg_cycles));
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    $display("reset_xsim: core_rst_n low for %0d core_clk and %0d reg_clk cycles, reg_rst_n low for %0d reg_clk cycles",
             core_reset_cycles, core_reset_reg_cycles, reg_reset_cycles);

    // Both resets assert together and each is released at a falling edge of its own clock.
    #0.1;
    core_rst_n = 1'b0;
    if (reg_reset_cycles > 0)
      reg_rst_n = 1'b0;
    else
      reg_rst_n = 1'b1;
    fork
      begin
        repeat (reg_reset_cycles) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        while (reg_edges < core_reset_reg_cycles) @(posedge core_clk);
        @(negedge core_clk);
        expect_readies(1'b0, "end of core reset");
        core_rst_n = 1'b1;
        core_watch = 1'b1;

        // The synchronizer's stages keep the readies low after the release.
        for (int cycle = 1; cycle <= SYNC_STAGES; cycle++) begin
          core_cycles(1);
          expect_readies(1'b0, $sformatf("core_clk cycle %0d after release", cycle));
        end
        wait_cycles = SYNC_STAGES;
        while (!(smp_ready === 1'b1 && sd_ready === 1'b1 && tap_ready === 1'b1) && wait_cycles < READY_CYCLES) begin
          core_cycles(1);
          wait_cycles++;
        end
        expect_readies(1'b1, $sformatf("%0d core_clk cycles after release", wait_cycles));
        $display("reset_xsim: readies high %0d core_clk cycles after release", wait_cycles);
      end
    join
    reg_watch = 1'b1;
    core_cycles(100);

    // ONE TRANSFER ON EACH PORT
    register_read(REG_ID, read_data);
    if (read_data !== ID_VALUE)
      fail($sformatf("ID read 0x%08h", read_data));

    // The read is accepted in the cycle whose falling edge sees tap_rd and tap_ready high.
    // The interface description gives tap_rvalid exactly 3 cycles after that cycle: low at
    // the next two falling edges, high at the third.
    @(negedge core_clk);
    tap_rd = 1'b1;
    tap_addr = 10'd5;
    while (tap_ready !== 1'b1) @(negedge core_clk);
    core_cycles(1);
    tap_rd = 1'b0;
    for (int cycle = 1; cycle < 3; cycle++) begin
      if (tap_rvalid !== 1'b0)
        fail($sformatf("tap_rvalid %b %0d cycles after the read was accepted, expected 0", tap_rvalid, cycle));
      core_cycles(1);
    end
    if (tap_rvalid !== 1'b1)
      fail("no tap_rvalid 3 cycles after the read was accepted");

    smp_valid = 1'b1;
    smp_data = 64'h0102_0304_0506_0708;
    do @(posedge core_clk); while (smp_ready !== 1'b1);
    @(negedge core_clk);
    smp_valid = 1'b0;

    sd_valid = 1'b1;
    sd_data = {16{8'h40}};
    sd_index = 12'd0;
    do @(posedge core_clk); while (sd_ready !== 1'b1);
    @(negedge core_clk);
    sd_valid = 1'b0;

    core_cycles(WATCH_CYCLES - 100);

    if (errors == 0)
      $display("reset_xsim: PASS, npa_top control outputs known for %0d core_clk cycles after reset", WATCH_CYCLES);
    else
      $fatal(1, "reset_xsim: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #50_000;
    $fatal(1, "reset_xsim: FAIL, time-out");
  end

endmodule
