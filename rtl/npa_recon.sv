// Reconstruction of the ideal sample, noise and condition for every lane.
module npa_recon
  import npa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pass_start,
  input  logic [23:0]               target,           // g0, g1, g2, sampled at pass_start

  input  logic                      win_valid,
  input  logic [LANES*8-1:0]        win_smp,
  input  logic [LANES*8-1:0]        win_sd,
  input  logic [23:0]               halo_smp,
  input  logic [4:0]                halo_bits_before, // positions -5..-1
  input  logic                      halo_bit_after,   // position 9216

  output logic                      out_valid,
  output logic [LANES*4-1:0]        out_cond,
  output logic [LANES*4-1:0]        out_weight,
  output logic [LANES*NOISE_W-1:0]  out_noise,
  output logic [LANES*NOISE_W-1:0]  out_hist1,
  output logic [LANES*NOISE_W-1:0]  out_hist2,
  output logic [LANES*NOISE_W-1:0]  out_hist3
);

  function automatic logic [NOISE_W-1:0] widen(input logic [7:0] value);
    return {{(NOISE_W - 8){value[7]}}, value};
  endfunction

  function automatic logic [WEIGHT_W-1:0] weight_of(input logic [7:0] llr);
    logic [7:0] magnitude;
    magnitude = llr[7] ? 8'd0 - llr : llr;
    // Only -128 reaches 128, which clamps to 127.
    return magnitude[7] ? 4'd15 : 4'(magnitude >> 3);
  endfunction

  // IDEAL SAMPLE TABLE
  // Entry {b[p], b[p-1], b[p-2]} holds g0*a[p] + g1*a[p-1] + g2*a[p-2], with a = +1 for b = 1.
  logic [NOISE_W-1:0] ideal [8];

  always_ff @(posedge clk) begin
    if (pass_start) begin
      for (int i = 0; i < 8; i++) begin
        ideal[i] <= (i[2] ? widen(target[7:0]) : 10'd0 - widen(target[7:0]))
                    + (i[1] ? widen(target[15:8]) : 10'd0 - widen(target[15:8]))
                    + (i[0] ? widen(target[23:16]) : 10'd0 - widen(target[23:16]));
      end
    end
  end

  // HALO HISTORY
  // The noise of the three positions before the quarter needs the bits of five.
  logic               halo_load;
  logic [NOISE_W-1:0] halo_noise [3];  // positions -3..-1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_load <= 1'b0;
    end else begin
      halo_load <= pass_start;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_halo_noise
    logic [2:0] pattern;

    assign pattern = {halo_bits_before[i+2], halo_bits_before[i+1], halo_bits_before[i]};
    assign halo_noise[i] = widen(halo_smp[8*i +: 8]) - ideal[pattern];
  end

  // C1 BITS, WEIGHTS AND NOISE
  // Bit i of ext_bits is the position first - 2 + i of the window.
  logic [1:0]          bit_hist;
  logic [LANES+1:0]    ext_bits;
  logic [NOISE_W-1:0]  noise [LANES];
  logic [WEIGHT_W-1:0] weight [LANES];

  assign ext_bits[1:0] = bit_hist;

  for (genvar l = 0; l < LANES; l++) begin : g_c1
    logic [7:0] sample;
    logic [7:0] llr;

    assign sample = win_smp[8*l +: 8];
    assign llr = win_sd[8*l +: 8];
    assign ext_bits[l+2] = llr[7];
    assign noise[l] = widen(sample) - ideal[{ext_bits[l+2], ext_bits[l+1], ext_bits[l]}];
    assign weight[l] = weight_of(llr);
  end

  always_ff @(posedge clk) begin
    if (halo_load) begin
      bit_hist <= halo_bits_before[4:3];
    end else if (win_valid) begin
      bit_hist <= ext_bits[LANES+1:LANES];
    end
  end

  logic                c1_valid;
  logic [LANES+1:0]    c1_bits;
  logic [NOISE_W-1:0]  c1_noise [LANES];
  logic [WEIGHT_W-1:0] c1_weight [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_bits <= ext_bits;
    c1_noise <= noise;
    c1_weight <= weight;
  end

  // C2 CONDITION AND NOISE HISTORY
  // The last lane looks one position ahead into the next window, or into the
  // halo after the last window of the pass.
  logic               lookahead;
  logic [NOISE_W-1:0] noise_hist [3];      // positions first - 3 .. first - 1
  logic [NOISE_W-1:0] ext_noise [LANES + 3];

  assign lookahead = win_valid ? win_sd[7] : halo_bit_after;

  for (genvar j = 0; j < 3; j++) begin : g_ext_hist
    assign ext_noise[j] = noise_hist[j];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_ext_noise
    assign ext_noise[l+3] = c1_noise[l];
  end

  always_ff @(posedge clk) begin
    if (halo_load) begin
      noise_hist <= halo_noise;
    end else if (c1_valid) begin
      for (int j = 0; j < 3; j++) begin
        noise_hist[j] <= ext_noise[LANES + j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c1_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_c2
    logic next_bit;

    if (l == LANES - 1) begin : g_last
      assign next_bit = lookahead;
    end else begin : g_inner
      assign next_bit = c1_bits[l+3];
    end

    always_ff @(posedge clk) begin
      out_cond[4*l +: 4] <= {c1_bits[l], c1_bits[l+1], c1_bits[l+2], next_bit};
      out_weight[4*l +: 4] <= c1_weight[l];
      out_noise[NOISE_W*l +: NOISE_W] <= ext_noise[l+3];
      out_hist1[NOISE_W*l +: NOISE_W] <= ext_noise[l+2];
      out_hist2[NOISE_W*l +: NOISE_W] <= ext_noise[l+1];
      out_hist3[NOISE_W*l +: NOISE_W] <= ext_noise[l];
    end
  end

endmodule
