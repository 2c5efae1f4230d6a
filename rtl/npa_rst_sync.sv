// Reset synchronizer with asynchronous assertion and test bypass.
module npa_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [2:0] stages;

  // Assertion is asynchronous so that a reset reaches the engine with its clock stopped
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= '0;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : stages[2];

endmodule
