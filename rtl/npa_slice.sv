// One slice of the engine, which accumulates the gradients of a quarter sector.
module npa_slice
  import npa_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [1:0]               cfg_id,

  input  logic                     bsmp_valid,
  input  logic [12:0]              bsmp_index,
  input  logic [63:0]              bsmp_data,
  input  logic                     bsd_valid,
  input  logic [11:0]              bsd_index,
  input  logic [127:0]             bsd_data,

  input  logic                     cfg_valid,
  input  logic [3:0]               cfg_cond,
  input  logic [63:0]              cfg_data,
  input  logic [23:0]              cfg_target,

  input  logic                     ctl_start,
  output logic                     ctl_busy,

  output logic                     upd_valid,
  output logic [3:0]               upd_cond,
  output logic                     upd_half,
  output logic [127:0]             upd_data,

  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                     scan_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  localparam int GRAD_W = 24;
  localparam int VALUES = 5;
  localparam int ACC_LATENCY = 2;   // A1, A2 of npa_acc
  localparam int BEATS = 2 * CONDITIONS;

  // INPUT FLOPS
  logic         rst_n;
  logic [1:0]   slice_id;
  logic         smp_valid;
  logic [12:0]  smp_index;
  logic [63:0]  smp_data;
  logic         sd_valid;
  logic [11:0]  sd_index;
  logic [127:0] sd_data;
  logic         tap_valid;
  logic [3:0]   tap_cond;
  logic [63:0]  tap_data;
  logic [23:0]  target;
  logic         start;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // The valid and start flops take the reset from the port itself, so a transfer in the
  // first cycle after core_rst_n rises is kept while rst_n is still low for one cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      sd_valid <= 1'b0;
      tap_valid <= 1'b0;
      start <= 1'b0;
    end else begin
      smp_valid <= bsmp_valid;
      sd_valid <= bsd_valid;
      tap_valid <= cfg_valid;
      start <= ctl_start;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_id <= cfg_id;
    smp_index <= bsmp_index;
    smp_data <= bsmp_data;
    sd_index <= bsd_index;
    sd_data <= bsd_data;
    tap_cond <= cfg_cond;
    tap_data <= cfg_data;
    target <= cfg_target;
  end

  // TAP SET
  logic [63:0]   tap_set [CONDITIONS];
  logic [1023:0] tap_set_flat;

  always_ff @(posedge core_clk) begin
    if (tap_valid) begin
      tap_set[tap_cond] <= tap_data;
    end
  end

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_tap_flat
    assign tap_set_flat[64*c +: 64] = tap_set[c];
  end

  // CLOCK GATE
  // The gate also opens while reset is asserted, so the synchronous reset reaches every gated flop.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = start || ctl_busy || !rst_n;

  npa_clk_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BUFFERS
  logic               win_valid;
  logic [LANES*8-1:0] win_smp;
  logic [LANES*8-1:0] win_sd;
  logic [23:0]        halo_smp;
  logic [4:0]         halo_bits_before;
  logic               halo_bit_after;

  npa_bufrd u_bufrd (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .slice_id         (slice_id),
    .smp_valid        (smp_valid),
    .smp_index        (smp_index),
    .smp_data         (smp_data),
    .sd_valid         (sd_valid),
    .sd_index         (sd_index),
    .sd_data          (sd_data),
    .pass_start       (start),
    .win_valid        (win_valid),
    .win_smp          (win_smp),
    .win_sd           (win_sd),
    .halo_smp         (halo_smp),
    .halo_bits_before (halo_bits_before),
    .halo_bit_after   (halo_bit_after)
  );

  // RECONSTRUCTION
  logic                     rc_valid;
  logic [LANES*4-1:0]       rc_cond;
  logic [LANES*4-1:0]       rc_weight;
  logic [LANES*NOISE_W-1:0] rc_noise;
  logic [LANES*NOISE_W-1:0] rc_hist1;
  logic [LANES*NOISE_W-1:0] rc_hist2;
  logic [LANES*NOISE_W-1:0] rc_hist3;

  npa_recon u_recon (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .pass_start       (start),
    .target           (target),
    .win_valid        (win_valid),
    .win_smp          (win_smp),
    .win_sd           (win_sd),
    .halo_smp         (halo_smp),
    .halo_bits_before (halo_bits_before),
    .halo_bit_after   (halo_bit_after),
    .out_valid        (rc_valid),
    .out_cond         (rc_cond),
    .out_weight       (rc_weight),
    .out_noise        (rc_noise),
    .out_hist1        (rc_hist1),
    .out_hist2        (rc_hist2),
    .out_hist3        (rc_hist3)
  );

  // LANES
  logic [LANES-1:0]               early_valid;
  logic [LANES*4-1:0]             early_cond;
  logic [LANES*VALUES*GRAD_W-1:0] lane_grad;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    npa_lane u_lane (
      .core_clk     (gated_clk),
      .rst_n        (rst_n),
      .in_valid     (rc_valid),
      .in_cond      (rc_cond[4*l +: 4]),
      .in_weight    (rc_weight[4*l +: 4]),
      .in_noise     (rc_noise[NOISE_W*l +: NOISE_W]),
      .in_hist1     (rc_hist1[NOISE_W*l +: NOISE_W]),
      .in_hist2     (rc_hist2[NOISE_W*l +: NOISE_W]),
      .in_hist3     (rc_hist3[NOISE_W*l +: NOISE_W]),
      .tap_set_flat (tap_set_flat),
      .early_valid  (early_valid[l]),
      .early_cond   (early_cond[4*l +: 4]),
      .out_grad_f1  (lane_grad[(VALUES*l + 0)*GRAD_W +: GRAD_W]),
      .out_grad_f2  (lane_grad[(VALUES*l + 1)*GRAD_W +: GRAD_W]),
      .out_grad_f3  (lane_grad[(VALUES*l + 2)*GRAD_W +: GRAD_W]),
      .out_grad_m   (lane_grad[(VALUES*l + 3)*GRAD_W +: GRAD_W]),
      .out_grad_v   (lane_grad[(VALUES*l + 4)*GRAD_W +: GRAD_W])
    );
  end

  // ACCUMULATOR
  logic [4:0]              beat;         // readout beat, condition then half
  logic [VALUES*ACC_W-1:0] acc_data;

  npa_acc u_acc (
    .core_clk    (gated_clk),
    .rst_n       (rst_n),
    .clear       (start),
    .early_valid (early_valid),
    .early_cond  (early_cond),
    .lane_grad   (lane_grad),
    .rd_cond     (beat[4:1]),
    .rd_data     (acc_data)
  );

  // DRAIN
  // The readout starts ACC_LATENCY cycles after the last gradients, when A2 holds the final sums.
  // The lanes flag a position one cycle ahead of its gradients, hence the extra stage.
  logic [ACC_LATENCY:0] lane_valid_delay;
  logic                 drained;
  logic                 readout_run;
  logic                 readout;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid_delay <= '0;
    end else begin
      lane_valid_delay <= {lane_valid_delay[ACC_LATENCY-1:0], early_valid[0]};
    end
  end

  assign drained = lane_valid_delay[ACC_LATENCY] && !lane_valid_delay[ACC_LATENCY-1];
  assign readout = drained || readout_run;

  // UPDATE READOUT
  logic       rd_valid;
  logic [3:0] rd_cond;
  logic       rd_half;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      readout_run <= 1'b0;
      beat <= '0;
      rd_valid <= 1'b0;
      rd_cond <= '0;
      rd_half <= 1'b0;
    end else begin
      if (readout) begin
        beat <= beat + 5'd1;
        readout_run <= beat != 5'(BEATS - 1);
      end
      rd_valid <= readout;
      rd_cond <= beat[4:1];
      rd_half <= beat[0];
    end
  end

  // OUTPUT FLOPS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_cond <= '0;
      upd_half <= 1'b0;
      ctl_busy <= 1'b0;
    end else begin
      upd_valid <= rd_valid;
      upd_cond <= rd_cond;
      upd_half <= rd_half;
      ctl_busy <= start || (ctl_busy && !(upd_valid && upd_cond == 4'(CONDITIONS - 1) && upd_half));
    end
  end

  // Beat 0 carries three values and beat 1 two, so the top eight bits are always zero.
  logic [3*ACC_W-1:0] upd_payload;

  always_ff @(posedge core_clk) begin
    if (rd_valid) begin
      if (rd_half) begin
        upd_payload <= {ACC_W'(0), acc_data[3*ACC_W +: 2*ACC_W]};
      end else begin
        upd_payload <= acc_data[0 +: 3*ACC_W];
      end
    end
  end

  assign upd_data = {8'd0, upd_payload};

  assign scan_out = '0;


endmodule
