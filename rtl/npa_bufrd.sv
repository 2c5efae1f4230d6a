// Sample and soft-decision buffers of one slice, with their halo and pass reader.
module npa_bufrd
  import npa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           slice_id,

  input  logic                 smp_valid,
  input  logic [12:0]          smp_index,
  input  logic [63:0]          smp_data,
  input  logic                 sd_valid,
  input  logic [11:0]          sd_index,
  input  logic [127:0]         sd_data,

  input  logic                 pass_start,

  output logic                 win_valid,
  output logic [LANES*8-1:0]   win_smp,
  output logic [LANES*8-1:0]   win_sd,

  output logic [23:0]          halo_smp,         // positions -3..-1 of the quarter
  output logic [4:0]           halo_bits_before, // hard bits of positions -5..-1
  output logic                 halo_bit_after    // hard bit of position 9216
);

  localparam int WORD_W = WORD_POSITIONS * 8;
  localparam int READ_INTERVAL = WORD_POSITIONS / LANES;
  localparam int SMP_SLICE_BEATS = SMP_BEATS / SLICES;
  localparam int SD_SLICE_BEATS = SD_BEATS / SLICES;

  // WRITE DECODE
  // A beat's first word is 256*high + low. Both parts come from small tables, and their
  // residues modulo 9 are added as a rotation of one-hot codes, so no divider is built.
  function automatic logic [2:0] owner_of(input logic [5:0] high);
    owner_of = '0;
    for (int v = 0; v < 64; v++) begin
      if (high == 6'(v)) begin
        owner_of = 3'(v / BANKS);
      end
    end
  endfunction

  function automatic logic [7:0] high_row(input logic [5:0] high);
    high_row = '0;
    for (int v = 0; v < 64; v++) begin
      if (high == 6'(v)) begin
        high_row = 8'(256 * v / BANKS);
      end
    end
  endfunction

  function automatic logic [BANKS-1:0] high_residue(input logic [5:0] high);
    high_residue = '0;
    for (int v = 0; v < 64; v++) begin
      if (high == 6'(v)) begin
        high_residue = BANKS'(1) << (256 * v % BANKS);
      end
    end
  endfunction

  function automatic logic [4:0] low_row(input logic [7:0] low);
    low_row = '0;
    for (int v = 0; v < 256; v++) begin
      if (low == 8'(v)) begin
        low_row = 5'(v / BANKS);
      end
    end
  endfunction

  function automatic logic [BANKS-1:0] low_residue(input logic [7:0] low);
    low_residue = '0;
    for (int v = 0; v < 256; v++) begin
      if (low == 8'(v)) begin
        low_residue = BANKS'(1) << (v % BANKS);
      end
    end
  endfunction

  function automatic logic [BANKS-1:0] residue_sum(input logic [BANKS-1:0] first, input logic [BANKS-1:0] second);
    for (int m = 0; m < BANKS; m++) begin
      residue_sum[m] = 1'b0;
      for (int k = 0; k < BANKS; k++) begin
        residue_sum[m] = residue_sum[m] || (first[k] && second[(m + BANKS - k) % BANKS]);
      end
    end
  endfunction

  function automatic logic residue_carry(input logic [BANKS-1:0] first, input logic [BANKS-1:0] second);
    residue_carry = 1'b0;
    for (int k = 1; k < BANKS; k++) begin
      for (int j = BANKS - k; j < BANKS; j++) begin
        residue_carry = residue_carry || (first[k] && second[j]);
      end
    end
  endfunction

  // SAMPLE WRITE
  // A quarter is 1152 sample beats, 9 blocks of 128.
  logic [5:0]       smp_high;
  logic [7:0]       smp_low;
  logic [BANKS-1:0] smp_high_residue;
  logic [BANKS-1:0] smp_low_residue;
  logic [BANKS-1:0] smp_first;
  logic [7:0]       smp_row;
  logic             smp_owned;

  assign smp_high = smp_index[12:7];
  assign smp_low = {smp_index[6:0], 1'b0};
  assign smp_high_residue = high_residue(smp_high);
  assign smp_low_residue = low_residue(smp_low);
  assign smp_first = residue_sum(smp_high_residue, smp_low_residue);
  assign smp_row = high_row(smp_high) + 8'(low_row(smp_low)) + 8'(residue_carry(smp_high_residue, smp_low_residue));
  assign smp_owned = smp_valid && owner_of(smp_high) == {1'b0, slice_id};

  logic [BANKS-1:0] smp_wr_en;
  logic [BANKS-1:0] smp_wr_wrap;     // the word lies one row further on
  logic [BANKS-1:0] smp_wr_first;    // bank of the beat's first word
  logic [7:0]       smp_wr_row;
  logic [63:0]      smp_wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_wr_en <= '0;
    end else begin
      for (int m = 0; m < BANKS; m++) begin
        smp_wr_en[m] <= smp_owned && (smp_first[m] || smp_first[(m + BANKS - 1) % BANKS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < BANKS; m++) begin
      smp_wr_wrap[m] <= (smp_first >> (m + 1)) != '0;
    end
    smp_wr_first <= smp_first;
    smp_wr_row <= smp_row;
    smp_wr_data <= smp_data;
  end

  // SOFT WRITE
  // A quarter is 576 soft beats, 9 blocks of 64.
  logic [5:0]       sd_high;
  logic [7:0]       sd_low;
  logic [BANKS-1:0] sd_high_residue;
  logic [BANKS-1:0] sd_low_residue;
  logic [BANKS-1:0] sd_first;
  logic [7:0]       sd_row;
  logic [BANKS-1:0] sd_hit;
  logic             sd_owned;

  assign sd_high = sd_index[11:6];
  assign sd_low = {sd_index[5:0], 2'b00};
  assign sd_high_residue = high_residue(sd_high);
  assign sd_low_residue = low_residue(sd_low);
  assign sd_first = residue_sum(sd_high_residue, sd_low_residue);
  assign sd_row = high_row(sd_high) + 8'(low_row(sd_low)) + 8'(residue_carry(sd_high_residue, sd_low_residue));
  assign sd_owned = sd_valid && owner_of(sd_high) == {1'b0, slice_id};

  always_comb begin
    for (int m = 0; m < BANKS; m++) begin
      sd_hit[m] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        sd_hit[m] = sd_hit[m] || sd_first[(m + BANKS - k) % BANKS];
      end
    end
  end

  logic [BANKS-1:0] sd_wr_en;
  logic [BANKS-1:0] sd_wr_wrap;
  logic [3:0]       sd_wr_slot [BANKS];   // beat word k goes to bank m
  logic [7:0]       sd_wr_row;
  logic [127:0]     sd_wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_wr_en <= '0;
    end else begin
      sd_wr_en <= {BANKS{sd_owned}} & sd_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < BANKS; m++) begin
      sd_wr_wrap[m] <= (sd_first >> (m + 1)) != '0;
    end
    for (int m = 0; m < BANKS; m++) begin
      for (int k = 0; k < 4; k++) begin
        sd_wr_slot[m][k] <= sd_first[(m + BANKS - k) % BANKS];
      end
    end
    sd_wr_row <= sd_row;
    sd_wr_data <= sd_data;
  end

  // HALO
  // Only the hard bits of the soft-decision halo are used, so only they are kept.
  logic        smp_halo_hit;
  logic        sd_before_hit;
  logic        sd_after_hit;
  logic [11:0] sd_after_index;

  assign smp_halo_hit = smp_valid && slice_id != 2'd0
                        && smp_index == 13'(SMP_SLICE_BEATS * slice_id) - 13'd1;
  assign sd_before_hit = sd_valid && slice_id != 2'd0
                         && sd_index == 12'(SD_SLICE_BEATS * slice_id) - 12'd1;
  assign sd_after_index = 12'(SD_SLICE_BEATS) * (12'(slice_id) + 12'd1);
  assign sd_after_hit = sd_valid && slice_id != 2'(SLICES - 1) && sd_index == sd_after_index;

  // Slices 0 and 3 never capture their outer halo, so it keeps the reset value 0,
  // which is the value taken outside the sector.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_smp <= '0;
      halo_bits_before <= '0;
      halo_bit_after <= 1'b0;
    end else begin
      if (smp_halo_hit) begin
        halo_smp <= smp_data[63:40];
      end
      if (sd_before_hit) begin
        for (int i = 0; i < 5; i++) begin
          halo_bits_before[i] <= sd_data[8*(11 + i) + 7];
        end
      end
      if (sd_after_hit) begin
        halo_bit_after <= sd_data[7];
      end
    end
  end

  // READ SEQUENCER
  logic             rd_run;
  logic [BANKS-1:0] rd_bank;     // bank of the last word issued
  logic [7:0]       rd_row;      // row of the last word issued
  logic [7:0]       rd_addr;     // R0 address, a copy of rd_row for the macros
  logic [BANKS-1:0] rd_ce;       // R0 chip enables, one-hot or zero
  logic             rd_done;     // the last word of the quarter has been issued
  logic             rd_advance;
  logic [BANKS-1:0] rd_next_bank;
  logic [7:0]       rd_next_row;

  assign rd_advance = READ_INTERVAL == 1 || rd_ce == '0;
  assign rd_next_bank = {rd_bank[BANKS-2:0], rd_bank[BANKS-1]};
  assign rd_next_row = rd_row + 8'(rd_bank[BANKS-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_run <= 1'b0;
      rd_bank <= '0;
      rd_row <= '0;
      rd_addr <= '0;
      rd_ce <= '0;
      rd_done <= 1'b0;
    end else if (pass_start) begin
      rd_run <= 1'b1;
      rd_bank <= BANKS'(1);
      rd_row <= '0;
      rd_addr <= '0;
      rd_ce <= BANKS'(1);
      rd_done <= 1'b0;
    end else if (rd_run && rd_advance) begin
      if (rd_done) begin
        rd_run <= 1'b0;
        rd_ce <= '0;
      end else begin
        rd_bank <= rd_next_bank;
        rd_row <= rd_next_row;
        rd_addr <= rd_next_row;
        rd_ce <= rd_next_bank;
        rd_done <= rd_row == 8'(BANK_DEPTH - 1) && rd_bank[BANKS-2];
      end
    end else begin
      rd_ce <= '0;
    end
  end

  // R1 SELECT
  // Each buffer has its own copy of the select, which halves the fanout of every flop.
  logic [BANKS-1:0] smp_sel;
  logic [BANKS-1:0] sd_sel;
  logic             rd_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_sel <= '0;
      sd_sel <= '0;
      rd_return <= 1'b0;
    end else begin
      smp_sel <= rd_ce;
      sd_sel <= rd_ce;
      rd_return <= rd_ce != '0;
    end
  end

  // MACROS
  logic [WORD_W-1:0] smp_rdata [BANKS];
  logic [WORD_W-1:0] sd_rdata [BANKS];
  logic [7:0]        smp_wr_row_next;
  logic [7:0]        sd_wr_row_next;

  assign smp_wr_row_next = smp_wr_row + 8'd1;
  assign sd_wr_row_next = sd_wr_row + 8'd1;

  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    logic [7:0]        smp_addr;
    logic [WORD_W-1:0] smp_wdata;
    logic [7:0]        sd_addr;
    logic [WORD_W-1:0] sd_wdata;

    assign smp_addr = smp_wr_en[m] ? (smp_wr_wrap[m] ? smp_wr_row_next : smp_wr_row) : rd_addr;
    assign smp_wdata = smp_wr_first[m] ? smp_wr_data[31:0] : smp_wr_data[63:32];

    npa_sram_256x32 u_smp (
      .clk   (clk),
      .ce    (smp_wr_en[m] || rd_ce[m]),
      .we    (smp_wr_en[m]),
      .addr  (smp_addr),
      .wdata (smp_wdata),
      .rdata (smp_rdata[m])
    );

    assign sd_addr = sd_wr_en[m] ? (sd_wr_wrap[m] ? sd_wr_row_next : sd_wr_row) : rd_addr;

    always_comb begin
      sd_wdata = '0;
      for (int k = 0; k < 4; k++) begin
        sd_wdata = sd_wdata | ({WORD_W{sd_wr_slot[m][k]}} & sd_wr_data[k*WORD_W +: WORD_W]);
      end
    end

    npa_sram_256x32 u_sd (
      .clk   (clk),
      .ce    (sd_wr_en[m] || rd_ce[m]),
      .we    (sd_wr_en[m]),
      .addr  (sd_addr),
      .wdata (sd_wdata),
      .rdata (sd_rdata[m])
    );
  end

  // BANK MUX
  // The mux is a flat AND-OR on the registered one-hot select, because R1 also carries the macro access.
  logic [WORD_W-1:0] smp_mux;
  logic [WORD_W-1:0] sd_mux;

  always_comb begin
    smp_mux = '0;
    sd_mux = '0;
    for (int m = 0; m < BANKS; m++) begin
      smp_mux = smp_mux | ({WORD_W{smp_sel[m]}} & smp_rdata[m]);
      sd_mux = sd_mux | ({WORD_W{sd_sel[m]}} & sd_rdata[m]);
    end
  end

  // LANE WINDOW
  logic [WORD_W-1:0] win_smp_word;
  logic [WORD_W-1:0] win_sd_word;

  if (READ_INTERVAL == 1) begin : g_window_full
    always_ff @(posedge clk) begin
      win_smp_word <= smp_mux;
      win_sd_word <= sd_mux;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        win_valid <= 1'b0;
      end else begin
        win_valid <= rd_return;
      end
    end
  end else begin : g_window_split
    // Each word feeds the lanes over two cycles, low positions first.
    logic win_fresh;

    always_ff @(posedge clk) begin
      if (rd_return) begin
        win_smp_word <= smp_mux;
        win_sd_word <= sd_mux;
      end else begin
        win_smp_word <= win_smp_word >> (LANES * 8);
        win_sd_word <= win_sd_word >> (LANES * 8);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        win_fresh <= 1'b0;
        win_valid <= 1'b0;
      end else begin
        win_fresh <= rd_return;
        win_valid <= rd_return || win_fresh;
      end
    end
  end

  assign win_smp = win_smp_word[LANES*8-1:0];
  assign win_sd = win_sd_word[LANES*8-1:0];

endmodule
