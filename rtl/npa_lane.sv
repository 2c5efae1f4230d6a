// Noise prediction, error and LMS gradients of one position per cycle.
module npa_lane
  import npa_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [3:0]                 in_cond,
  input  logic [WEIGHT_W-1:0]        in_weight,
  input  logic signed [NOISE_W-1:0]  in_noise,
  input  logic signed [NOISE_W-1:0]  in_hist1,
  input  logic signed [NOISE_W-1:0]  in_hist2,
  input  logic signed [NOISE_W-1:0]  in_hist3,
  input  logic [CONDITIONS*64-1:0]   tap_set_flat,
  output logic                       early_valid,    // one cycle ahead of the gradients
  output logic [3:0]                 early_cond,
  output logic signed [23:0]         out_grad_f1,
  output logic signed [23:0]         out_grad_f2,
  output logic signed [23:0]         out_grad_f3,
  output logic signed [23:0]         out_grad_m,
  output logic signed [23:0]         out_grad_v
);

  localparam int LANE_LATENCY = 5;          // in_* to out_grad_*, cycles, and one less to early_*
  localparam int HALF_W = 5;                // low part of a noise history value
  localparam int LOW_SUM_W = 22;
  localparam int HIGH_SUM_W = 18;
  localparam int ERROR_SUM_W = 24;
  localparam int ERROR_RAW_W = ERROR_SUM_W - 10;
  localparam int PRODUCT_W = 20;
  localparam int WEIGHTED_W = 14;
  localparam int GRAD_KEEP_W = 23;          // |gradient| < 2^22

  // VALID PIPELINE
  logic [LANE_LATENCY-2:0] valid_pipe;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LANE_LATENCY-3:0], in_valid};
    end
  end

  assign early_valid = valid_pipe[LANE_LATENCY-2];

  // L1: TAP WORD OF THE CONDITION
  logic [63:0]                tap_word;
  logic signed [TAP_W-1:0]    tap1_l1;
  logic signed [TAP_W-1:0]    tap2_l1;
  logic signed [TAP_W-1:0]    tap3_l1;
  logic signed [BIAS_W-1:0]   bias_l1;
  logic [VAR_W-1:0]           variance_l1;
  logic signed [NOISE_W-1:0]  noise_l1;
  logic signed [NOISE_W-1:0]  hist1_l1;
  logic signed [NOISE_W-1:0]  hist2_l1;
  logic signed [NOISE_W-1:0]  hist3_l1;
  logic [WEIGHT_W-1:0]        weight_l1;
  logic [3:0]                 cond_l1;

  assign tap_word = tap_set_flat[64*in_cond +: 64];

  always_ff @(posedge core_clk) begin
    tap1_l1 <= tap_word[11:0];
    tap2_l1 <= tap_word[23:12];
    tap3_l1 <= tap_word[35:24];
    bias_l1 <= tap_word[47:36];
    variance_l1 <= tap_word[63:48];
    noise_l1 <= in_noise;
    hist1_l1 <= in_hist1;
    hist2_l1 <= in_hist2;
    hist3_l1 <= in_hist3;
    weight_l1 <= in_weight;
    cond_l1 <= in_cond;
  end

  // L2: PARTIAL SUMS OF THE PREDICTION
  // Each history value is split as h = 32*high + low and the halves are summed apart, so that
  // no stage holds a whole 12 x 10 product and its final add. The low sum also carries
  // 1024*n - 256*m + 511, which makes e = sat10((low_sum - 32*high_sum) >>> 10) with no second
  // rounding add.
  logic signed [HALF_W:0]          hist1_low;
  logic signed [HALF_W:0]          hist2_low;
  logic signed [HALF_W:0]          hist3_low;
  logic signed [HALF_W-1:0]        hist1_high;
  logic signed [HALF_W-1:0]        hist2_high;
  logic signed [HALF_W-1:0]        hist3_high;
  logic signed [LOW_SUM_W-1:0]     low_sum;
  logic signed [HIGH_SUM_W-1:0]    high_sum;
  logic signed [LOW_SUM_W-1:0]     low_sum_l2;
  logic signed [HIGH_SUM_W-1:0]    high_sum_l2;
  logic [VAR_W-1:0]                variance_l2;
  logic signed [NOISE_W-1:0]       hist1_l2;
  logic signed [NOISE_W-1:0]       hist2_l2;
  logic signed [NOISE_W-1:0]       hist3_l2;
  logic [WEIGHT_W-1:0]             weight_l2;
  logic [3:0]                      cond_l2;

  assign hist1_low = $signed({1'b0, hist1_l1[HALF_W-1:0]});
  assign hist2_low = $signed({1'b0, hist2_l1[HALF_W-1:0]});
  assign hist3_low = $signed({1'b0, hist3_l1[HALF_W-1:0]});
  assign hist1_high = hist1_l1[NOISE_W-1:HALF_W];
  assign hist2_high = hist2_l1[NOISE_W-1:HALF_W];
  assign hist3_high = hist3_l1[NOISE_W-1:HALF_W];

  assign low_sum = (LOW_SUM_W'(noise_l1) <<< 10) + LOW_SUM_W'(511) - (LOW_SUM_W'(bias_l1) <<< 8)
                 - tap1_l1 * hist1_low - tap2_l1 * hist2_low - tap3_l1 * hist3_low;
  assign high_sum = tap1_l1 * hist1_high + tap2_l1 * hist2_high + tap3_l1 * hist3_high;

  always_ff @(posedge core_clk) begin
    low_sum_l2 <= low_sum;
    high_sum_l2 <= high_sum;
    variance_l2 <= variance_l1;
    hist1_l2 <= hist1_l1;
    hist2_l2 <= hist2_l1;
    hist3_l2 <= hist3_l1;
    weight_l2 <= weight_l1;
    cond_l2 <= cond_l1;
  end

  // L3: SATURATED ERROR
  logic signed [ERROR_SUM_W-1:0]       error_sum;
  logic signed [ERROR_RAW_W-1:0]       error_raw;
  logic                                error_in_range;
  logic signed [NOISE_W-1:0]           error;
  logic signed [NOISE_W-1:0]           error_l3;
  logic [VAR_W-1:0]                    variance_l3;
  logic signed [NOISE_W-1:0]           hist1_l3;
  logic signed [NOISE_W-1:0]           hist2_l3;
  logic signed [NOISE_W-1:0]           hist3_l3;
  logic [WEIGHT_W-1:0]                 weight_l3;
  logic [3:0]                          cond_l3;

  assign error_sum = ERROR_SUM_W'(low_sum_l2) - (ERROR_SUM_W'(high_sum_l2) <<< HALF_W);
  assign error_raw = error_sum[ERROR_SUM_W-1:10];
  assign error_in_range = (error_raw[ERROR_RAW_W-1:NOISE_W-1] == '0) || (error_raw[ERROR_RAW_W-1:NOISE_W-1] == '1);

  always_comb begin
    if (error_in_range) begin
      error = error_raw[NOISE_W-1:0];
    end else if (error_raw[ERROR_RAW_W-1]) begin
      error = {1'b1, {(NOISE_W-1){1'b0}}};
    end else begin
      error = {1'b0, {(NOISE_W-1){1'b1}}};
    end
  end

  always_ff @(posedge core_clk) begin
    error_l3 <= error;
    variance_l3 <= variance_l2;
    hist1_l3 <= hist1_l2;
    hist2_l3 <= hist2_l2;
    hist3_l3 <= hist3_l2;
    weight_l3 <= weight_l2;
    cond_l3 <= cond_l2;
  end

  // L4: ERROR PRODUCTS
  logic signed [WEIGHT_W:0]      weight_signed;
  logic signed [PRODUCT_W-1:0]   variance_times4;
  logic signed [PRODUCT_W-1:0]   error_hist1_l4;
  logic signed [PRODUCT_W-1:0]   error_hist2_l4;
  logic signed [PRODUCT_W-1:0]   error_hist3_l4;
  logic signed [PRODUCT_W-1:0]   variance_term;
  logic [PRODUCT_W-2:0]          variance_term_l4;
  logic signed [WEIGHTED_W-1:0]  weighted_error_l4;
  logic [WEIGHT_W-1:0]           weight_l4;
  logic [3:0]                    cond_l4;

  assign weight_signed = $signed({1'b0, weight_l3});
  assign variance_times4 = $signed({2'b00, variance_l3, 2'b00});

  // Bit 1 of e*e - 4*v is always 0, so it is not stored.
  assign variance_term = error_l3 * error_l3 - variance_times4;

  always_ff @(posedge core_clk) begin
    error_hist1_l4 <= error_l3 * hist1_l3;
    error_hist2_l4 <= error_l3 * hist2_l3;
    error_hist3_l4 <= error_l3 * hist3_l3;
    variance_term_l4 <= {variance_term[PRODUCT_W-1:2], variance_term[0]};
    weighted_error_l4 <= weight_signed * error_l3;
    weight_l4 <= weight_l3;
    cond_l4 <= cond_l3;
  end

  // L5: WEIGHTED GRADIENTS
  logic signed [WEIGHT_W:0]       weight_l4_signed;
  logic signed [PRODUCT_W-1:0]    variance_term_l5;
  logic signed [GRAD_KEEP_W-1:0]  grad_f1_l5;
  logic signed [GRAD_KEEP_W-1:0]  grad_f2_l5;
  logic signed [GRAD_KEEP_W-1:0]  grad_f3_l5;
  logic signed [GRAD_KEEP_W-1:0]  grad_v_l5;
  logic signed [WEIGHTED_W-1:0]   grad_m_l5;

  assign weight_l4_signed = $signed({1'b0, weight_l4});
  assign variance_term_l5 = {variance_term_l4[PRODUCT_W-2:1], 1'b0, variance_term_l4[0]};

  always_ff @(posedge core_clk) begin
    grad_f1_l5 <= weight_l4_signed * error_hist1_l4;
    grad_f2_l5 <= weight_l4_signed * error_hist2_l4;
    grad_f3_l5 <= weight_l4_signed * error_hist3_l4;
    grad_v_l5 <= weight_l4_signed * variance_term_l5;
    grad_m_l5 <= weighted_error_l4;
  end

  assign early_cond = cond_l4;

  assign out_grad_f1 = 24'(grad_f1_l5);
  assign out_grad_f2 = 24'(grad_f2_l5);
  assign out_grad_f3 = 24'(grad_f3_l5);
  assign out_grad_m = 24'(grad_m_l5);
  assign out_grad_v = 24'(grad_v_l5);

endmodule
