// Noise-predictor re-adaptation engine with four slices, the tap store and the register port.
module npa_top
  import npa_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  input  logic                  smp_valid,
  output logic                  smp_ready,
  input  logic [63:0]           smp_data,

  input  logic                  sd_valid,
  output logic                  sd_ready,
  input  logic [127:0]          sd_data,
  input  logic [11:0]           sd_index,

  input  logic                  tap_rd,
  input  logic [9:0]            tap_addr,
  output logic                  tap_ready,
  output logic                  tap_rvalid,
  output logic [63:0]           tap_rdata,
  output logic                  tap_done,
  output logic [5:0]            tap_done_set,
  output logic                  tap_pass,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN-1:0]   scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic reg_rst_core_n;
  logic core_rst_reg_n;

  npa_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  npa_rst_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  npa_rst_sync u_reg_rst_core_sync (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_core_n)
  );

  npa_rst_sync u_core_rst_reg_sync (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_reg_n)
  );

  // SAMPLE PORT
  logic                    smp_full;
  logic                    smp_quiet;
  logic                    smp_hold;
  logic                    smp_restart;
  logic [SLICES-1:0]       bsmp_valid;
  logic [SLICES-1:0][12:0] bsmp_index;
  logic [SLICES-1:0][63:0] bsmp_data;

  npa_smp_in u_smp_in (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .hold       (smp_hold),
    .restart    (smp_restart),
    .full       (smp_full),
    .quiet      (smp_quiet),
    .bsmp_valid (bsmp_valid),
    .bsmp_index (bsmp_index),
    .bsmp_data  (bsmp_data)
  );

  // SOFT-DECISION PORT
  logic                     sd_full;
  logic                     sd_quiet;
  logic                     sd_beat;
  logic                     sd_hold;
  logic                     sd_clear;
  logic                     sd_range_error;
  logic [SLICES-1:0]        bsd_valid;
  logic [SLICES-1:0][11:0]  bsd_index;
  logic [SLICES-1:0][127:0] bsd_data;

  npa_sd_in u_sd_in (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .sd_valid    (sd_valid),
    .sd_ready    (sd_ready),
    .sd_data     (sd_data),
    .sd_index    (sd_index),
    .hold        (sd_hold),
    .clear       (sd_clear),
    .full        (sd_full),
    .quiet       (sd_quiet),
    .beat        (sd_beat),
    .range_error (sd_range_error),
    .bsd_valid   (bsd_valid),
    .bsd_index   (bsd_index),
    .bsd_data    (bsd_data)
  );

  // REGISTERS
  logic [11:0] sets_reg;
  logic [17:0] step_reg;
  logic [23:0] target_reg;
  logic        release_sector;
  logic        pass_active;
  logic        commit_active;
  logic        rq_valid;
  logic        rq_we;
  logic        rq_high;
  logic [9:0]  rq_word;
  logic [31:0] rq_wdata;
  logic        rq_done;
  logic        rq_rejected;
  logic [31:0] rq_rdata;

  npa_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .core_rst_reg_n (core_rst_reg_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .reg_rst_core_n (reg_rst_core_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .sets_reg       (sets_reg),
    .step_reg       (step_reg),
    .target_reg     (target_reg),
    .release_sector (release_sector),
    .smp_full       (smp_full),
    .sd_full        (sd_full),
    .pass_active    (pass_active),
    .commit_active  (commit_active),
    .commit_done    (tap_done),
    .sd_range_error (sd_range_error),
    .rq_valid       (rq_valid),
    .rq_we          (rq_we),
    .rq_high        (rq_high),
    .rq_word        (rq_word),
    .rq_wdata       (rq_wdata),
    .rq_done        (rq_done),
    .rq_rejected    (rq_rejected),
    .rq_rdata       (rq_rdata)
  );

  // SEQUENCER
  logic               ld_valid;
  logic [9:0]         ld_addr;
  logic               ld_rvalid;
  logic [3:0]         ld_rcond;
  logic [SET_W-1:0]   source_set;
  logic [SET_W-1:0]   target_set;
  logic [SHIFT_W-1:0] step_tap;
  logic [SHIFT_W-1:0] step_bias;
  logic [SHIFT_W-1:0] step_var;
  logic [23:0]        target_taps;
  logic               write_window;
  logic               slices_busy;
  logic               start;

  npa_seq u_seq (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .smp_full       (smp_full),
    .smp_quiet      (smp_quiet),
    .smp_hold       (smp_hold),
    .smp_restart    (smp_restart),
    .sd_full        (sd_full),
    .sd_quiet       (sd_quiet),
    .sd_beat        (sd_beat),
    .sd_hold        (sd_hold),
    .sd_clear       (sd_clear),
    .release_sector (release_sector),
    .sets_reg       (sets_reg),
    .step_reg       (step_reg),
    .target_reg     (target_reg),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_rvalid      (ld_rvalid),
    .ld_rcond       (ld_rcond),
    .source_set     (source_set),
    .target_set     (target_set),
    .step_tap       (step_tap),
    .step_bias      (step_bias),
    .step_var       (step_var),
    .target_taps    (target_taps),
    .write_window   (write_window),
    .slices_busy    (slices_busy),
    .commit_done    (tap_done),
    .start          (start),
    .tap_pass       (tap_pass),
    .pass_active    (pass_active),
    .commit_active  (commit_active)
  );

  // SLICE CONTROL
  // ctl_start passes one stage more than the broadcasts, so that it leaves the top two
  // cycles after the last sample or soft-decision beat that the pass needs.
  logic                    start_delayed;
  logic [SLICES-1:0]       start_retime;
  logic [SLICES-1:0]       ctl_start;
  logic [SLICES-1:0]       cfg_retime_valid;
  logic [SLICES-1:0][3:0]  cfg_retime_cond;
  logic [SLICES-1:0][63:0] cfg_retime_data;
  logic [SLICES-1:0]       cfg_valid;
  logic [SLICES-1:0][3:0]  cfg_cond;
  logic [SLICES-1:0][63:0] cfg_data;
  logic [SLICES-1:0][23:0] cfg_target;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      start_delayed <= 1'b0;
      start_retime <= '0;
      ctl_start <= '0;
      cfg_retime_valid <= '0;
      cfg_valid <= '0;
    end else begin
      start_delayed <= start;
      start_retime <= {SLICES{start_delayed}};
      ctl_start <= start_retime;
      cfg_retime_valid <= {SLICES{ld_rvalid}};
      cfg_valid <= cfg_retime_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_retime_cond <= {SLICES{ld_rcond}};
    cfg_retime_data <= {SLICES{tap_rdata}};
    cfg_cond <= cfg_retime_cond;
    cfg_data <= cfg_retime_data;
    cfg_target <= {SLICES{target_taps}};
  end

  // SLICES
  logic [SLICES-1:0]             ctl_busy;
  logic [SLICES-1:0]             upd_valid;
  logic [SLICES-1:0][3:0]        upd_cond;
  logic [SLICES-1:0]             upd_half;
  logic [SLICES-1:0][127:0]      upd_data;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  npa_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .cfg_id     (2'd0),
    .bsmp_valid (bsmp_valid[0]),
    .bsmp_index (bsmp_index[0]),
    .bsmp_data  (bsmp_data[0]),
    .bsd_valid  (bsd_valid[0]),
    .bsd_index  (bsd_index[0]),
    .bsd_data   (bsd_data[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_cond   (cfg_cond[0]),
    .cfg_data   (cfg_data[0]),
    .cfg_target (cfg_target[0]),
    .ctl_start  (ctl_start[0]),
    .ctl_busy   (ctl_busy[0]),
    .upd_valid  (upd_valid[0]),
    .upd_cond   (upd_cond[0]),
    .upd_half   (upd_half[0]),
    .upd_data   (upd_data[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[0 +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[0])
  );

  npa_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .cfg_id     (2'd1),
    .bsmp_valid (bsmp_valid[1]),
    .bsmp_index (bsmp_index[1]),
    .bsmp_data  (bsmp_data[1]),
    .bsd_valid  (bsd_valid[1]),
    .bsd_index  (bsd_index[1]),
    .bsd_data   (bsd_data[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_cond   (cfg_cond[1]),
    .cfg_data   (cfg_data[1]),
    .cfg_target (cfg_target[1]),
    .ctl_start  (ctl_start[1]),
    .ctl_busy   (ctl_busy[1]),
    .upd_valid  (upd_valid[1]),
    .upd_cond   (upd_cond[1]),
    .upd_half   (upd_half[1]),
    .upd_data   (upd_data[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[1])
  );

  npa_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .cfg_id     (2'd2),
    .bsmp_valid (bsmp_valid[2]),
    .bsmp_index (bsmp_index[2]),
    .bsmp_data  (bsmp_data[2]),
    .bsd_valid  (bsd_valid[2]),
    .bsd_index  (bsd_index[2]),
    .bsd_data   (bsd_data[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_cond   (cfg_cond[2]),
    .cfg_data   (cfg_data[2]),
    .cfg_target (cfg_target[2]),
    .ctl_start  (ctl_start[2]),
    .ctl_busy   (ctl_busy[2]),
    .upd_valid  (upd_valid[2]),
    .upd_cond   (upd_cond[2]),
    .upd_half   (upd_half[2]),
    .upd_data   (upd_data[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[2])
  );

  npa_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .cfg_id     (2'd3),
    .bsmp_valid (bsmp_valid[3]),
    .bsmp_index (bsmp_index[3]),
    .bsmp_data  (bsmp_data[3]),
    .bsd_valid  (bsd_valid[3]),
    .bsd_index  (bsd_index[3]),
    .bsd_data   (bsd_data[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_cond   (cfg_cond[3]),
    .cfg_data   (cfg_data[3]),
    .cfg_target (cfg_target[3]),
    .ctl_start  (ctl_start[3]),
    .ctl_busy   (ctl_busy[3]),
    .upd_valid  (upd_valid[3]),
    .upd_cond   (upd_cond[3]),
    .upd_half   (upd_half[3]),
    .upd_data   (upd_data[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[3])
  );

  // The top's own chains are stitched after placement, so their inputs stay open here and
  // their outputs start tied low.
  assign scan_out = {TOP_CHAINS'(0), slice_scan_out};

  // UPDATE BUSES
  // Every bus lands in a flop beside its slice and passes one more stage. Slice 2 needs that
  // stage in the channel, and the other buses take it so that the four beats of a condition
  // reach the summing pipeline in the same cycle.
  logic [SLICES-1:0]          busy_land;
  logic [SLICES-1:0]          upd_land_valid;
  logic [3:0]                 upd_land_cond;
  logic                       upd_land_half;
  logic [SLICES-1:0][119:0]   upd_land_data;
  logic                       upd_retime_valid;
  logic [3:0]                 upd_retime_cond;
  logic                       upd_retime_half;
  logic [SLICES-1:0][119:0]   upd_retime_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      busy_land <= '0;
      upd_land_valid <= '0;
      upd_retime_valid <= 1'b0;
    end else begin
      busy_land <= ctl_busy;
      upd_land_valid <= upd_valid;
      upd_retime_valid <= &upd_land_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    upd_land_cond <= upd_cond[0];
    upd_land_half <= upd_half[0];
    upd_retime_cond <= upd_land_cond;
    upd_retime_half <= upd_land_half;
    for (int s = 0; s < SLICES; s++) begin
      upd_land_data[s] <= upd_data[s][119:0];
    end
    upd_retime_data <= upd_land_data;
  end

  assign slices_busy = |busy_land;

  // AVERAGE
  logic        wr_valid;
  logic [9:0]  wr_addr;
  logic [63:0] wr_data;
  logic        wr_last;

  npa_avg u_avg (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .commit_active (commit_active),
    .ld_rvalid     (ld_rvalid),
    .ld_rcond      (ld_rcond),
    .ld_rdata      (tap_rdata),
    .step_tap      (step_tap),
    .step_bias     (step_bias),
    .step_var      (step_var),
    .target_set    (target_set),
    .upd_valid     (upd_retime_valid),
    .upd_cond      (upd_retime_cond),
    .upd_half      (upd_retime_half),
    .upd_data      (upd_retime_data),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_last       (wr_last)
  );

  // TAP STORE
  npa_tapstore u_tapstore (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .tap_rd       (tap_rd),
    .tap_addr     (tap_addr),
    .tap_ready    (tap_ready),
    .tap_rvalid   (tap_rvalid),
    .tap_rdata    (tap_rdata),
    .tap_done     (tap_done),
    .tap_done_set (tap_done_set),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .ld_valid     (ld_valid),
    .ld_addr      (ld_addr),
    .ld_rvalid    (ld_rvalid),
    .ld_rcond     (ld_rcond),
    .rq_valid     (rq_valid),
    .rq_we        (rq_we),
    .rq_high      (rq_high),
    .rq_word      (rq_word),
    .rq_wdata     (rq_wdata),
    .rq_done      (rq_done),
    .rq_rejected  (rq_rejected),
    .rq_rdata     (rq_rdata),
    .write_window (write_window),
    .source_set   (source_set),
    .target_set   (target_set)
  );

endmodule
