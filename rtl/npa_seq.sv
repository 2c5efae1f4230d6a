// Sector sequencer for the tap-set load, the pass and the commit.
module npa_seq
  import npa_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              smp_full,
  input  logic              smp_quiet,
  output logic              smp_hold,
  output logic              smp_restart,

  input  logic              sd_full,
  input  logic              sd_quiet,
  input  logic              sd_beat,
  output logic              sd_hold,
  output logic              sd_clear,

  input  logic              release_sector,   // CMD.release written
  input  logic [11:0]       sets_reg,         // target, source
  input  logic [17:0]       step_reg,         // variance, bias, tap shifts
  input  logic [23:0]       target_reg,

  output logic              ld_valid,
  output logic [9:0]        ld_addr,
  input  logic              ld_rvalid,
  input  logic [3:0]        ld_rcond,

  output logic [SET_W-1:0]  source_set,
  output logic [SET_W-1:0]  target_set,
  output logic [SHIFT_W-1:0] step_tap,
  output logic [SHIFT_W-1:0] step_bias,
  output logic [SHIFT_W-1:0] step_var,
  output logic [23:0]       target_taps,
  output logic              write_window,     // TAP writes to the shadowed sets are rejected

  input  logic              slices_busy,
  input  logic              commit_done,
  output logic              start,
  output logic              tap_pass,
  output logic              pass_active,
  output logic              commit_active
);

  // PASS TIMING
  // The slices read their buffers SLICE_START_DELAY cycles after ctl_start leaves the top,
  // and ctl_start leaves START_STAGES cycles after the start pulse. tap_pass is rebuilt
  // from these fixed offsets, because the slices report no read cycles.
  localparam int SLICE_START_DELAY = 2;
  localparam int START_STAGES = 3;
  localparam int PASS_FIRST = START_STAGES + SLICE_START_DELAY;
  localparam int PASS_LAST = PASS_FIRST + PASS_CYCLES - 1;
  localparam int CYCLE_W = $clog2(PASS_LAST + 2);

  // RELEASE
  logic release_pending;
  logic loading;
  logic load_started;
  logic loaded;
  logic load_busy;
  logic release_apply;

  assign load_busy = loading | (load_started & !loaded);
  assign release_apply = release_pending & !pass_active & !commit_active & !load_busy
                         & smp_quiet & sd_quiet;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else if (release_sector) begin
      release_pending <= 1'b1;
    end else if (release_apply) begin
      release_pending <= 1'b0;
    end
  end

  assign smp_hold = release_pending;
  assign smp_restart = release_apply;
  assign sd_hold = pass_active | commit_active | release_pending;
  assign sd_clear = release_apply | commit_done;

  // TAP-SET LOAD
  logic [3:0] load_cond;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_started <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      load_cond <= '0;
    end else if (release_apply || commit_done) begin
      load_started <= 1'b0;
      loading <= 1'b0;
      loaded <= 1'b0;
      load_cond <= '0;
    end else begin
      if (sd_beat && !load_started) begin
        load_started <= 1'b1;
        loading <= 1'b1;
        load_cond <= '0;
      end else if (loading) begin
        load_cond <= load_cond + 4'd1;
        if (load_cond == 4'(CONDITIONS - 1)) begin
          loading <= 1'b0;
        end
      end
      if (ld_rvalid && ld_rcond == 4'(CONDITIONS - 1)) begin
        loaded <= 1'b1;
      end
    end
  end

  assign ld_valid = loading;
  assign ld_addr = {source_set, load_cond};
  assign write_window = load_started;

  // SHADOW REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      source_set <= '0;
      target_set <= '0;
      step_tap <= '0;
      step_bias <= '0;
      step_var <= '0;
      target_taps <= '0;
    end else if (sd_beat && !load_started) begin
      source_set <= sets_reg[5:0];
      target_set <= sets_reg[11:6];
      step_tap <= step_reg[5:0];
      step_bias <= step_reg[11:6];
      step_var <= step_reg[17:12];
      target_taps <= target_reg;
    end
  end

  // PASS START
  logic start_next;

  assign start_next = smp_full & sd_full & loaded & !pass_active & !commit_active
                      & !release_pending & !slices_busy & !start;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_next;
    end
  end

  // PASS AND COMMIT
  logic [CYCLE_W-1:0] pass_cycle;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      commit_active <= 1'b0;
      pass_cycle <= '0;
      tap_pass <= 1'b0;
    end else begin
      if (start_next) begin
        pass_active <= 1'b1;
        pass_cycle <= '0;
      end else if (pass_active) begin
        pass_cycle <= pass_cycle + 1'b1;
      end
      if (pass_active && pass_cycle == CYCLE_W'(PASS_LAST + 1)) begin
        pass_active <= 1'b0;
        commit_active <= 1'b1;
      end else if (commit_done) begin
        commit_active <= 1'b0;
      end
      tap_pass <= pass_active && pass_cycle >= CYCLE_W'(PASS_FIRST)
                  && pass_cycle <= CYCLE_W'(PASS_LAST);
    end
  end


endmodule
