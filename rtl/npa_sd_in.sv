// Soft-decision port, iteration beat count and soft-decision broadcast to the slices.
module npa_sd_in
  import npa_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,

  input  logic                       sd_valid,
  output logic                       sd_ready,
  input  logic [127:0]               sd_data,
  input  logic [11:0]                sd_index,

  input  logic                       hold,          // pass, commit or release pending
  input  logic                       clear,         // commit end or release, count back to 0
  output logic                       full,
  output logic                       quiet,         // no beat accepted or in flight
  output logic                       beat,          // a beat was counted
  output logic                       range_error,   // a beat with an index out of range was dropped

  output logic [SLICES-1:0]          bsd_valid,
  output logic [SLICES-1:0][11:0]    bsd_index,
  output logic [SLICES-1:0][127:0]   bsd_data
);

  // PORT FLOPS
  logic         offered;
  logic         offered_ready;
  logic [11:0]  port_index;
  logic [127:0] port_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
      offered_ready <= 1'b0;
    end else begin
      offered <= sd_valid;
      offered_ready <= sd_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    port_index <= sd_index;
    port_data <= sd_data;
  end

  // BEAT COUNT
  logic        accepted;
  logic        in_range;
  logic        counted;
  logic [11:0] count;

  assign accepted = offered & offered_ready;
  assign in_range = port_index < 12'(SD_BEATS);
  assign counted = accepted & in_range;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
      full <= 1'b0;
      range_error <= 1'b0;
    end else begin
      if (clear) begin
        count <= '0;
        full <= 1'b0;
      end else if (counted) begin
        count <= count + 12'd1;
        full <= count == 12'(SD_BEATS - 1);
      end
      range_error <= accepted & !in_range;
    end
  end

  // READY
  // The port flop delays acceptance by one cycle, so ready also reserves the beat that may
  // be accepted in the current cycle. The limits are compared on the count register.
  logic ready_next;
  logic room_one;
  logic room_two;
  logic room_three;

  assign room_one = count < 12'(SD_BEATS);
  assign room_two = count < 12'(SD_BEATS - 1);
  assign room_three = count < 12'(SD_BEATS - 2);

  always_comb begin
    if (counted && sd_ready) begin
      ready_next = room_three;
    end else if (counted || sd_ready) begin
      ready_next = room_two;
    end else begin
      ready_next = room_one;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sd_ready <= 1'b0;
    end else begin
      sd_ready <= ready_next && !hold && !clear;
    end
  end

  assign quiet = !sd_ready && !offered_ready;

  // COUNTED BEAT
  logic [11:0]  beat_index;
  logic [127:0] beat_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
    end else begin
      beat <= counted;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_index <= port_index;
    beat_data <= port_data;
  end

  // BROADCAST
  logic [SLICES-1:0]        retime_valid;
  logic [SLICES-1:0][11:0]  retime_index;
  logic [SLICES-1:0][127:0] retime_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      retime_valid <= '0;
      bsd_valid <= '0;
    end else begin
      retime_valid <= {SLICES{beat}};
      bsd_valid <= retime_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    retime_index <= {SLICES{beat_index}};
    retime_data <= {SLICES{beat_data}};
    bsd_index <= retime_index;
    bsd_data <= retime_data;
  end


endmodule
