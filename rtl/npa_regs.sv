// Register port on reg_clk, its crossing to core_clk and the core register file.
module npa_regs (
  input  logic               reg_clk,
  input  logic               reg_rst_n,         // reg_rst_n synchronized to reg_clk
  input  logic               core_rst_reg_n,    // core_rst_n synchronized to reg_clk
  input  logic               core_clk,
  input  logic               core_rst_n,        // core_rst_n synchronized to core_clk
  input  logic               reg_rst_core_n,    // reg_rst_n synchronized to core_clk

  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  output logic [11:0]        sets_reg,          // target, source
  output logic [17:0]        step_reg,          // variance, bias, tap shifts
  output logic [23:0]        target_reg,
  output logic               release_sector,

  input  logic               smp_full,
  input  logic               sd_full,
  input  logic               pass_active,
  input  logic               commit_active,
  input  logic               commit_done,
  input  logic               sd_range_error,

  output logic               rq_valid,
  output logic               rq_we,
  output logic               rq_high,
  output logic [9:0]         rq_word,
  output logic [31:0]        rq_wdata,
  input  logic               rq_done,
  input  logic               rq_rejected,
  input  logic [31:0]        rq_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4E50_0001;

  // REGISTER CLOCK SIDE
  // Either reset clears this side, so no acknowledge is given while the core is in reset.
  logic reg_side_rst_n;

  assign reg_side_rst_n = reg_rst_n & core_rst_reg_n;

  logic        port_req;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    port_we <= reg_we;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // Request and acknowledge are levels (four-phase). The held fields below do not change
  // while request_level is high, and the core samples them only after it has seen the
  // synchronized request, so they cross as qualified data.
  logic        request_level;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        ack_level;

  npa_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (!request_level && port_req && !ack_seen) begin
        request_level <= 1'b1;
      end else if (request_level && ack_seen) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request_level && port_req && !ack_seen) begin
      held_we <= port_we;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  // The read data is qualified by the synchronized acknowledge.
  logic [31:0] result_data;

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      reg_rdata <= '0;
    end else if (request_level && ack_seen) begin
      reg_rdata <= result_data;
    end
  end

  // CORE CLOCK SIDE OF THE CROSSING
  // A register reset clears this side but not the access being executed, which completes
  // without an acknowledge.
  logic cross_rst_n;
  logic request_seen;
  logic in_transfer;
  logic exec_busy;
  logic exec_finish;
  logic accept;

  assign cross_rst_n = core_rst_n & reg_rst_core_n;

  npa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (cross_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign accept = request_seen && !in_transfer && !ack_level && !exec_busy;

  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      in_transfer <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (accept) begin
        in_transfer <= 1'b1;
      end else if (ack_level && !request_seen) begin
        in_transfer <= 1'b0;
      end
      if (exec_finish && in_transfer) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // ACCESS
  logic        op_we;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;
  logic        op_start;
  logic        op_tap;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      op_we <= held_we;
      op_addr <= held_addr;
      op_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      exec_busy <= 1'b0;
      op_start <= 1'b0;
      rq_valid <= 1'b0;
    end else begin
      op_start <= accept;
      if (accept) begin
        exec_busy <= 1'b1;
      end else if (exec_finish) begin
        exec_busy <= 1'b0;
      end
      if (op_start && op_tap) begin
        rq_valid <= 1'b1;
      end else if (rq_done) begin
        rq_valid <= 1'b0;
      end
    end
  end

  assign op_tap = op_addr[11];
  assign exec_finish = (op_start && !op_tap) || rq_done;

  assign rq_we = op_we;
  assign rq_high = op_addr[0];
  assign rq_word = op_addr[10:1];
  assign rq_wdata = op_wdata;

  // REGISTER FILE
  logic        write_rejected;
  logic        sd_range;
  logic [15:0] commit_count;
  logic        reg_write;

  assign reg_write = op_start && !op_tap && op_we;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sets_reg <= 12'h040;
      step_reg <= 18'h08208;
      target_reg <= 24'h08_1008;
      release_sector <= 1'b0;
    end else begin
      release_sector <= reg_write && op_addr == 12'h004 && op_wdata[0];
      if (reg_write && op_addr == 12'h001) begin
        sets_reg <= {op_wdata[13:8], op_wdata[5:0]};
      end
      if (reg_write && op_addr == 12'h002) begin
        step_reg <= {op_wdata[21:16], op_wdata[13:8], op_wdata[5:0]};
      end
      if (reg_write && op_addr == 12'h003) begin
        target_reg <= op_wdata[23:0];
      end
    end
  end

  // Event bits are set in preference to a clear written in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_rejected <= 1'b0;
      sd_range <= 1'b0;
      commit_count <= '0;
    end else begin
      if (rq_done && rq_rejected) begin
        write_rejected <= 1'b1;
      end else if (reg_write && op_addr == 12'h005 && op_wdata[8]) begin
        write_rejected <= 1'b0;
      end
      if (sd_range_error) begin
        sd_range <= 1'b1;
      end else if (reg_write && op_addr == 12'h005 && op_wdata[9]) begin
        sd_range <= 1'b0;
      end
      if (commit_done) begin
        commit_count <= commit_count + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {commit_count, 6'd0, sd_range, write_rejected,
                         4'd0, commit_active, pass_active, sd_full, smp_full};

  always_comb begin
    case (op_addr)
      12'h000: read_value = ID_VALUE;
      12'h001: read_value = {18'd0, sets_reg[11:6], 2'd0, sets_reg[5:0]};
      12'h002: read_value = {10'd0, step_reg[17:12], 2'd0, step_reg[11:6], 2'd0, step_reg[5:0]};
      12'h003: read_value = {8'd0, target_reg};
      12'h005: read_value = status_value;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result_data <= '0;
    end else if (rq_done) begin
      result_data <= rq_rdata;
    end else if (op_start && !op_tap) begin
      result_data <= op_we ? 32'd0 : read_value;
    end
  end

endmodule
