// Tap-set store with the detector read port, commit writes, load reads and register access.
module npa_tapstore
  import npa_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,

  input  logic               tap_rd,
  input  logic [9:0]         tap_addr,
  output logic               tap_ready,
  output logic               tap_rvalid,
  output logic [63:0]        tap_rdata,
  output logic               tap_done,
  output logic [SET_W-1:0]   tap_done_set,

  input  logic               wr_valid,        // commit write
  input  logic [9:0]         wr_addr,
  input  logic [63:0]        wr_data,
  input  logic               wr_last,

  input  logic               ld_valid,        // tap-set load read
  input  logic [9:0]         ld_addr,
  output logic               ld_rvalid,
  output logic [3:0]         ld_rcond,

  input  logic               rq_valid,        // register access, held until rq_done
  input  logic               rq_we,
  input  logic               rq_high,
  input  logic [9:0]         rq_word,
  input  logic [31:0]        rq_wdata,
  output logic               rq_done,
  output logic               rq_rejected,
  output logic [31:0]        rq_rdata,

  input  logic               write_window,
  input  logic [SET_W-1:0]   source_set,
  input  logic [SET_W-1:0]   target_set
);

  // REGISTER REQUEST
  logic        rq_taken;
  logic        rq_reject;
  logic        rq_needs_port;
  logic        rq_local;
  logic        rq_issue;
  logic [31:0] write_hold;
  logic [31:0] read_capture;

  assign rq_reject = rq_we && write_window
                     && (rq_word[9:4] == source_set || rq_word[9:4] == target_set);
  assign rq_needs_port = (rq_we && rq_high) || (!rq_we && !rq_high);
  assign rq_local = rq_valid && !rq_taken && (rq_reject || !rq_needs_port);
  assign rq_issue = rq_valid && !rq_taken && !rq_reject && rq_needs_port && !wr_valid && !ld_valid;

  // COMMAND STAGE
  // Priority: commit write, load read, register access. The detector has the port in every
  // cycle without a command, which tap_ready announces one cycle ahead.
  logic        cmd_valid;
  logic        cmd_we;
  logic [9:0]  cmd_addr;
  logic [63:0] cmd_wdata;
  logic        cmd_commit;
  logic        cmd_load;
  logic        cmd_last;
  logic        cmd_valid_next;

  assign cmd_valid_next = wr_valid || ld_valid || rq_issue;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_commit <= 1'b0;
      cmd_load <= 1'b0;
      tap_ready <= 1'b0;
    end else begin
      cmd_valid <= cmd_valid_next;
      cmd_commit <= wr_valid;
      cmd_load <= !wr_valid && ld_valid;
      tap_ready <= !cmd_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_valid) begin
      cmd_we <= 1'b1;
      cmd_addr <= wr_addr;
      cmd_wdata <= wr_data;
      cmd_last <= wr_last;
    end else if (ld_valid) begin
      cmd_we <= 1'b0;
      cmd_addr <= ld_addr;
      cmd_last <= 1'b0;
    end else begin
      cmd_we <= rq_we;
      cmd_addr <= rq_word;
      cmd_wdata <= {rq_wdata, write_hold};
      cmd_last <= 1'b0;
    end
  end

  // EXECUTE STAGE
  // Commands reach the macros one cycle after the command stage, and a detector read one
  // cycle after its acceptance, so both tap port inputs land in flops. tap_ready announces a
  // free command stage, which is a free execute stage one cycle later.
  logic        ex_valid;
  logic        ex_we;
  logic [9:0]  ex_addr;
  logic [63:0] ex_wdata;
  logic        ex_commit;
  logic        ex_load;
  logic        det_rd;
  logic        det_ready;
  logic        det_valid;
  logic [9:0]  det_addr;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      det_rd <= 1'b0;
      det_ready <= 1'b0;
    end else begin
      ex_valid <= cmd_valid;
      det_rd <= tap_rd;
      det_ready <= tap_ready;
    end
  end

  assign det_valid = det_rd && det_ready;

  always_ff @(posedge core_clk) begin
    ex_we <= cmd_we;
    ex_addr <= cmd_addr;
    ex_wdata <= cmd_wdata;
    ex_commit <= cmd_commit;
    ex_load <= cmd_load;
    det_addr <= tap_addr;
  end

  // MACROS
  logic [3:0]       bank_ce;
  logic             bank_we;
  logic [7:0]       bank_addr;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (ex_valid) begin
        bank_ce[m] = ex_addr[9:8] == 2'(m);
      end else begin
        bank_ce[m] = det_valid && det_addr[9:8] == 2'(m);
      end
    end
  end

  assign bank_we = ex_valid && ex_we;
  assign bank_addr = ex_valid ? ex_addr[7:0] : det_addr[7:0];

  for (genvar m = 0; m < 4; m++) begin : g_bank
    npa_sram_256x64 u_sram (
      .clk   (core_clk),
      .ce    (bank_ce[m]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (ex_wdata),
      .rdata (bank_rdata[m])
    );
  end

  // READ RETURN
  logic       read_detector;
  logic       read_load;
  logic       read_register;
  logic [1:0] read_bank;
  logic [3:0] read_cond;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_detector <= 1'b0;
      read_load <= 1'b0;
      read_register <= 1'b0;
    end else begin
      read_detector <= det_valid;
      read_load <= ex_valid && ex_load;
      read_register <= ex_valid && !ex_commit && !ex_load && !ex_we;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= ex_valid ? ex_addr[9:8] : det_addr[9:8];
    read_cond <= ex_addr[3:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tap_rvalid <= 1'b0;
      ld_rvalid <= 1'b0;
    end else begin
      tap_rvalid <= read_detector;
      ld_rvalid <= read_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_detector || read_load || read_register) begin
      tap_rdata <= bank_rdata[read_bank];
    end
    ld_rcond <= read_cond;
  end

  // REGISTER COMPLETION
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rq_taken <= 1'b0;
      rq_done <= 1'b0;
      rq_rejected <= 1'b0;
    end else begin
      if (rq_done) begin
        rq_taken <= 1'b0;
      end else if (rq_local || rq_issue) begin
        rq_taken <= 1'b1;
      end
      rq_done <= rq_local || (rq_issue && rq_we) || read_register;
      rq_rejected <= rq_local && rq_reject;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_register) begin
      rq_rdata <= bank_rdata[read_bank][31:0];
    end else if (rq_local) begin
      rq_rdata <= rq_we ? 32'd0 : read_capture;
    end
  end

  // The holding register and the capture reset to 0 with the core.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_capture <= '0;
      write_hold <= '0;
    end else begin
      if (read_register) begin
        read_capture <= bank_rdata[read_bank][63:32];
      end
      if (rq_local && rq_we && !rq_reject) begin
        write_hold <= rq_wdata;
      end
    end
  end

  // COMMIT END
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tap_done <= 1'b0;
      tap_done_set <= '0;
    end else begin
      tap_done <= cmd_valid && cmd_commit && cmd_last;
      if (cmd_valid && cmd_commit && cmd_last) begin
        tap_done_set <= cmd_addr[9:4];
      end
    end
  end


endmodule
