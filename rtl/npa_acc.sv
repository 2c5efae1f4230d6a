// Per-condition accumulators of the lanes' gradients.
module npa_acc
  import npa_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [LANES-1:0]          early_valid,
  input  logic [LANES*4-1:0]        early_cond,
  input  logic [LANES*5*24-1:0]     lane_grad,
  input  logic [3:0]                rd_cond,
  output logic [5*ACC_W-1:0]        rd_data
);

  localparam int ACC_LATENCY = 2;           // lane gradients to the accumulators, cycles
  localparam int VALUES = 5;
  localparam int GRAD_W = 24;
  localparam int MERGE_W = GRAD_W + $clog2(LANES);

  // LANE GRADIENTS
  logic signed [GRAD_W-1:0] grad [LANES][VALUES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < VALUES; j++) begin : g_value
      assign grad[l][j] = lane_grad[(l*VALUES+j)*GRAD_W +: GRAD_W];
    end
  end

  // A0: CONDITION MATCH
  // The lanes give a position's valid and condition one cycle ahead of its gradients, so the
  // compare between lanes, the leader choice and the condition decode are registered here
  // and A1 holds only the sum. The lowest valid lane of each condition is its leader.
  logic [LANES-1:0] match [LANES];
  logic [LANES-1:0] leader;
  logic [LANES-1:0] select_a0 [CONDITIONS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        match[l][k] = early_valid[k] && (early_cond[4*k +: 4] == early_cond[4*l +: 4]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      leader[l] = early_valid[l];
      for (int k = 0; k < l; k++) begin
        if (match[l][k]) begin
          leader[l] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONDITIONS; c++) begin
        select_a0[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CONDITIONS; c++) begin
        for (int l = 0; l < LANES; l++) begin
          select_a0[c][l] <= leader[l] && (early_cond[4*l +: 4] == 4'(c));
        end
      end
    end
  end

  // A1: SUM OF THE LANES THAT SHARE A CONDITION
  // A leader carries the sum of every lane with its condition, so each accumulator adds at
  // most one merged sum in A2. The gated gradients are written as one sum of rows, so that
  // synthesis builds a single carry-save tree and one carry-propagate add.
  logic signed [MERGE_W-1:0] merged [LANES][VALUES];
  logic signed [MERGE_W-1:0] merged_a1 [LANES][VALUES];
  logic [LANES-1:0]          select_a1 [CONDITIONS];

  for (genvar l = 0; l < LANES; l++) begin : g_merge
    logic [LANES-1:l] match_a0;             // lanes from l up with lane l's condition

    always_ff @(posedge core_clk) begin
      match_a0 <= match[l][LANES-1:l];
    end

    for (genvar j = 0; j < VALUES; j++) begin : g_value
      logic signed [MERGE_W-1:0] sum;

      always_comb begin
        sum = '0;
        for (int k = l; k < LANES; k++) begin
          sum = sum + (match_a0[k] ? MERGE_W'(grad[k][j]) : MERGE_W'(0));
        end
      end

      assign merged[l][j] = sum;
    end
  end

  always_ff @(posedge core_clk) begin
    merged_a1 <= merged;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONDITIONS; c++) begin
        select_a1[c] <= '0;
      end
    end else begin
      select_a1 <= select_a0;
    end
  end

  // A2: ACCUMULATE
  // A clear zeroes the accumulators at the edge that loads its own cycle's gradients into A1,
  // so those inputs are the first to be added. The sums that A2 would add at that edge came
  // before the clear and are dropped. This keeps the clear off the adders' inputs.
  logic signed [ACC_W-1:0] acc [CONDITIONS][VALUES];

  for (genvar c = 0; c < CONDITIONS; c++) begin : g_cond
    logic hit;

    assign hit = select_a1[c] != '0;

    for (genvar j = 0; j < VALUES; j++) begin : g_value
      logic signed [MERGE_W-1:0] addend;
      logic signed [ACC_W-1:0]   total;

      always_comb begin
        addend = '0;
        for (int l = 0; l < LANES; l++) begin
          if (select_a1[c][l]) begin
            addend = addend | merged_a1[l][j];
          end
        end
      end

      always_ff @(posedge core_clk) begin
        if (clear) begin
          total <= '0;
        end else if (hit) begin
          total <= total + ACC_W'(addend);
        end
      end

      assign acc[c][j] = total;
    end
  end

  // READ PORT
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < VALUES; j++) begin
      rd_data[j*ACC_W +: ACC_W] <= acc[rd_cond][j];
    end
  end

endmodule
