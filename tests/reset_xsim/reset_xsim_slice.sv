// Four-state check that a slice's control outputs are known from the end of its reset on.
module reset_xsim_slice;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.714;
  localparam int WATCH_CYCLES = 400;

  // The slice's reset is synchronous, so it is held for the core reset's specified
  // minimum. A shorter reset is only given by the bad-input tests.
  int reset_cycles = 64;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic [1:0] cfg_id = 2'd1;
  logic bsmp_valid = 1'b0;
  logic [12:0] bsmp_index = '0;
  logic [63:0] bsmp_data = '0;
  logic bsd_valid = 1'b0;
  logic [11:0] bsd_index = '0;
  logic [127:0] bsd_data = '0;
  logic cfg_valid = 1'b0;
  logic [3:0] cfg_cond = '0;
  logic [63:0] cfg_data = '0;
  logic [23:0] cfg_target = 24'h08_10_08;
  logic ctl_start = 1'b0;
  logic ctl_busy;
  logic upd_valid;
  logic [3:0] upd_cond;
  logic upd_half;
  logic [127:0] upd_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [npa_pkg::SLICE_CHAINS-1:0] scan_in = '0;
  logic [npa_pkg::SLICE_CHAINS-1:0] scan_out;

  npa_slice dut (.*);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // CHECKS
  int errors = 0;
  bit watch = 1'b0;

  always @(negedge core_clk) begin
    if (watch) begin
      if ($isunknown({ctl_busy, upd_valid, upd_cond, upd_half})) begin
        errors++;
        $error("%.3f ns: slice control output unknown: ctl_busy %b upd_valid %b upd_cond %b upd_half %b",
               $realtime, ctl_busy, upd_valid, upd_cond, upd_half);
      end else if (ctl_busy || upd_valid) begin
        errors++;
        $error("%.3f ns: idle slice shows ctl_busy %b upd_valid %b", $realtime, ctl_busy, upd_valid);
      end
    end
  end

  // STIMULUS
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("reset_xsim: npa_slice core_rst_n low for %0d core_clk cycles", reset_cycles);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    watch = 1'b1;
    repeat (WATCH_CYCLES) @(negedge core_clk);

    if (errors == 0)
      $display("reset_xsim: PASS, npa_slice control outputs known for %0d core_clk cycles after reset", WATCH_CYCLES);
    else
      $fatal(1, "reset_xsim: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #10_000;
    $fatal(1, "reset_xsim: FAIL, time-out");
  end

endmodule
