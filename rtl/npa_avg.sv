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
  // Two stages: a carry-save sum of the four updates, then the 42-bit total. The shift of
  // each value is chosen beside the total, so that the shifter starts from a flop.
  logic                          partial_valid;
  logic [3:0]                    partial_cond;
  logic                          partial_half;
  logic [2:0][SUM_W-1:0]         partial_sum;
  logic [2:0][SUM_W-2:0]         partial_carry;    // carry word less its bit 0, which is always 0
  logic [2:0][SUM_W-1:0]         save_sum;
  logic [2:0][SUM_W-2:0]         save_carry;

  // The words wrap at 42 bits, which is exact because the total of four 40-bit values fits.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [SUM_W-1:0] slice_value [SLICES];
      logic [SUM_W-1:0] first_sum;
      logic [SUM_W-1:0] first_carry;
      logic [SUM_W-2:0] low_sum;
      logic [SUM_W-2:0] low_carry;
      logic [SUM_W-2:0] low_fourth;
      for (int s = 0; s < SLICES; s++) begin
        slice_value[s] = SUM_W'($signed(upd_data[s][ACC_W*j +: ACC_W]));
      end
      first_sum = slice_value[0] ^ slice_value[1] ^ slice_value[2];
      first_carry = {(slice_value[0][SUM_W-2:0] & slice_value[1][SUM_W-2:0])
                     | (slice_value[0][SUM_W-2:0] & slice_value[2][SUM_W-2:0])
                     | (slice_value[1][SUM_W-2:0] & slice_value[2][SUM_W-2:0]), 1'b0};
      save_sum[j] = first_sum ^ first_carry ^ slice_value[3];
      low_sum = first_sum[SUM_W-2:0];
      low_carry = first_carry[SUM_W-2:0];
      low_fourth = slice_value[3][SUM_W-2:0];
      save_carry[j] = (low_sum & low_carry) | (low_sum & low_fourth) | (low_carry & low_fourth);
    end
  end

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= upd_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    partial_cond <= upd_cond;
    partial_half <= upd_half;
    partial_sum <= save_sum;
    partial_carry <= save_carry;
  end

  logic [2:0][SHIFT_W-1:0]       shift_amount;

  always_comb begin
    if (partial_half) begin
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
      sum_next[j] = partial_sum[j] + {partial_carry[j], 1'b0};
    end
  end

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_cond <= partial_cond;
    sum_half <= partial_half;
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
