// Sums the four slices' updates, scales them and writes the new target set.
module npa_avg
  import npa_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        commit_active,

  input  logic                        ld_rvalid,
  input  logic [3:0]                  ld_rcond,
  input  logic [63:0]                 ld_rdata,

  input  logic [SHIFT_W-1:0]          step_tap,
  input  logic [SHIFT_W-1:0]          step_bias,
  input  logic [SHIFT_W-1:0]          step_var,
  input  logic [SET_W-1:0]            target_set,

  input  logic                        upd_valid,
  input  logic [3:0]                  upd_cond,
  input  logic                        upd_half,
  input  logic [SLICES-1:0][119:0]    upd_data,

  output logic                        wr_valid,
  output logic [9:0]                  wr_addr,
  output logic [63:0]                 wr_data,
  output logic                        wr_last
);

  localparam int CLAMP_W = 19;

  // SOURCE SET
  logic [63:0] source_words [CONDITIONS];

  always_ff @(posedge core_clk) begin
    if (ld_rvalid) begin
      source_words[ld_rcond] <= ld_rdata;
    end
  end

  // CLOCK GATE
  // The gate also opens in reset, so that the synchronous reset reaches the gated flops.
  logic sum_clk;

  npa_clk_gate u_sum_gate (
    .clk         (core_clk),
    .enable      (commit_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // SUM OF THE SLICES
  // Two stages: slice pairs, then the 42-bit total. The shift of each value is chosen
  // beside the total, so that the shifter starts from a flop.
  logic                          pair_valid;
  logic [3:0]                    pair_cond;
  logic                          pair_half;
  logic [2:0][1:0][SUM_W-2:0]    pair_value;
  logic [2:0][1:0][SUM_W-2:0]    pair_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int p = 0; p < 2; p++) begin
        pair_next[j][p] = {upd_data[2*p][ACC_W*j + ACC_W-1], upd_data[2*p][ACC_W*j +: ACC_W]}
                          + {upd_data[2*p+1][ACC_W*j + ACC_W-1], upd_data[2*p+1][ACC_W*j +: ACC_W]};
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= upd_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    pair_cond <= upd_cond;
    pair_half <= upd_half;
    pair_value <= pair_next;
  end

  logic [2:0][SHIFT_W-1:0]       shift_amount;

  always_comb begin
    if (pair_half) begin
      shift_amount[0] = step_bias;
      shift_amount[1] = step_var;
      shift_amount[2] = step_var;
    end else begin
      shift_amount[0] = step_tap;
      shift_amount[1] = step_tap;
      shift_amount[2] = step_tap;
    end
  end

  logic                          sum_valid;
  logic [3:0]                    sum_cond;
  logic                          sum_half;
  logic [2:0][SUM_W-1:0]         sum_value;
  logic [2:0][SUM_W-1:0]         sum_next;
  logic [2:0]                    sum_round;        // shift of 1 or more
  logic [2:0][SHIFT_W-1:0]       sum_shift;        // shift less one

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      sum_next[j] = {pair_value[j][0][SUM_W-2], pair_value[j][0]}
                    + {pair_value[j][1][SUM_W-2], pair_value[j][1]};
    end
  end

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_cond <= pair_cond;
    sum_half <= pair_half;
    sum_value <= sum_next;
    for (int j = 0; j < 3; j++) begin
      sum_round[j] <= shift_amount[j] != '0;
      sum_shift[j] <= shift_amount[j] - 6'd1;
    end
  end

  // SHIFT
  // rsr(x, k) = (x + 2^(k-1)) >>> k is taken as ((x >>> (k - 1)) + 1) >>> 1, so the
  // rounding add moves behind the shifter and into the final adder.
  logic                          shift_valid;
  logic [3:0]                    shift_cond;
  logic                          shift_half;
  logic [2:0][SUM_W-1:0]         shift_value;
  logic [2:0]                    shift_round;
  logic [2:0][SUM_W-1:0]         shifted;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (sum_round[j]) begin
        shifted[j] = $signed(sum_value[j]) >>> sum_shift[j];
      end else begin
        shifted[j] = sum_value[j];
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= sum_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    shift_cond <= sum_cond;
    shift_half <= sum_half;
    shift_value <= shifted;
    shift_round <= sum_round;
  end

  // CLAMP
  // The shifted value is clamped to 19 bits, which keeps every sum that can leave the
  // result unsaturated. It is passed on as the addend 2y without rounding, or as y with a
  // carry in.
  logic [2:0][CLAMP_W:0]         addend_next;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [CLAMP_W-1:0] clamped;
      if ($signed(shift_value[j]) > $signed(SUM_W'((1 << (CLAMP_W - 1)) - 1))) begin
        clamped = {1'b0, {(CLAMP_W - 1){1'b1}}};
      end else if ($signed(shift_value[j]) < -$signed(SUM_W'(1 << (CLAMP_W - 1)))) begin
        clamped = {1'b1, {(CLAMP_W - 1){1'b0}}};
      end else begin
        clamped = shift_value[j][CLAMP_W-1:0];
      end
      if (shift_round[j]) begin
        addend_next[j] = {clamped[CLAMP_W-1], clamped};
      end else begin
        addend_next[j] = {clamped, 1'b0};
      end
    end
  end

  logic                          scale_valid;
  logic [3:0]                    scale_cond;
  logic                          scale_half;
  logic [2:0][CLAMP_W:0]         scale_addend;
  logic [2:0]                    scale_carry;
  logic [63:0]                   scale_base;

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= shift_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    scale_cond <= shift_cond;
    scale_half <= shift_half;
    scale_addend <= addend_next;
    scale_carry <= shift_round;
    scale_base <= source_words[shift_cond];
  end

  // ADD AND SATURATE
  // The sum is formed at twice the scale, (2f + addend + carry) >>> 1.
  function automatic logic [11:0] add_sat12(logic [11:0] base, logic [CLAMP_W:0] addend,
                                            logic carry);
    logic signed [CLAMP_W+1:0] total;
    logic signed [CLAMP_W+1:0] result;
    total = $signed({{(CLAMP_W - 11){base[11]}}, base, 1'b0})
            + $signed({addend[CLAMP_W], addend})
            + $signed({{(CLAMP_W + 1){1'b0}}, carry});
    result = total >>> 1;
    if (result > $signed((CLAMP_W + 2)'(2047))) begin
      return 12'h7ff;
    end else if (result < -$signed((CLAMP_W + 2)'(2048))) begin
      return 12'h800;
    end else begin
      return result[11:0];
    end
  endfunction

  function automatic logic [15:0] add_satu16(logic [15:0] base, logic [CLAMP_W:0] addend,
                                             logic carry);
    logic signed [CLAMP_W+1:0] total;
    logic signed [CLAMP_W+1:0] result;
    total = $signed({{(CLAMP_W - 15){1'b0}}, base, 1'b0})
            + $signed({addend[CLAMP_W], addend})
            + $signed({{(CLAMP_W + 1){1'b0}}, carry});
    result = total >>> 1;
    if (result > $signed((CLAMP_W + 2)'(65535))) begin
      return 16'hffff;
    end else if (result < 0) begin
      return 16'h0000;
    end else begin
      return result[15:0];
    end
  endfunction

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= scale_valid & scale_half;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (scale_valid && !scale_half) begin
      wr_data[11:0] <= add_sat12(scale_base[11:0], scale_addend[0], scale_carry[0]);
      wr_data[23:12] <= add_sat12(scale_base[23:12], scale_addend[1], scale_carry[1]);
      wr_data[35:24] <= add_sat12(scale_base[35:24], scale_addend[2], scale_carry[2]);
    end
    if (scale_valid && scale_half) begin
      wr_data[47:36] <= add_sat12(scale_base[47:36], scale_addend[0], scale_carry[0]);
      wr_data[63:48] <= add_satu16(scale_base[63:48], scale_addend[1], scale_carry[1]);
      wr_addr <= {target_set, scale_cond};
      wr_last <= scale_cond == 4'(CONDITIONS - 1);
    end
  end

endmodule
