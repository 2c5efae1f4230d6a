// Sample port, sector beat count and sample broadcast to the slices.
module npa_smp_in
  import npa_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,

  input  logic                       smp_valid,
  output logic                       smp_ready,
  input  logic [63:0]                smp_data,

  input  logic                       hold,          // release pending
  input  logic                       restart,       // release taken, count back to 0
  output logic                       full,
  output logic                       quiet,         // no beat accepted or in flight

  output logic [SLICES-1:0]          bsmp_valid,
  output logic [SLICES-1:0][12:0]    bsmp_index,
  output logic [SLICES-1:0][63:0]    bsmp_data
);

  // PORT FLOPS
  logic        offered;
  logic        offered_ready;
  logic [63:0] port_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
      offered_ready <= 1'b0;
    end else begin
      offered <= smp_valid;
      offered_ready <= smp_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    port_data <= smp_data;
  end

  // BEAT COUNT
  logic        accepted;
  logic [12:0] count;

  assign accepted = offered & offered_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
      full <= 1'b0;
    end else begin
      if (restart) begin
        count <= '0;
        full <= 1'b0;
      end else if (accepted) begin
        count <= count + 13'd1;
        full <= count == 13'(SMP_BEATS - 1);
      end
    end
  end

  // READY
  // The port flop delays acceptance by one cycle, so ready also reserves the beat that may
  // be accepted in the current cycle. The limits are compared on the count register.
  logic ready_next;
  logic room_one;
  logic room_two;
  logic room_three;

  assign room_one = count < 13'(SMP_BEATS);
  assign room_two = count < 13'(SMP_BEATS - 1);
  assign room_three = count < 13'(SMP_BEATS - 2);

  always_comb begin
    if (accepted && smp_ready) begin
      ready_next = room_three;
    end else if (accepted || smp_ready) begin
      ready_next = room_two;
    end else begin
      ready_next = room_one;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next && !hold && !restart;
    end
  end

  assign quiet = !smp_ready && !offered_ready;

  // COUNTED BEAT
  logic        beat_valid;
  logic [12:0] beat_index;
  logic [63:0] beat_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accepted;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_index <= count;
    beat_data <= port_data;
  end

  // BROADCAST
  // Two stages for each slice, so that each copy can be placed along the path to its slice.
  logic [SLICES-1:0]       retime_valid;
  logic [SLICES-1:0][12:0] retime_index;
  logic [SLICES-1:0][63:0] retime_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      retime_valid <= '0;
      bsmp_valid <= '0;
    end else begin
      retime_valid <= {SLICES{beat_valid}};
      bsmp_valid <= retime_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    retime_index <= {SLICES{beat_index}};
    retime_data <= {SLICES{beat_data}};
    bsmp_index <= retime_index;
    bsmp_data <= retime_data;
  end


endmodule
