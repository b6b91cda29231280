// Reset synchronizer: asserts with the pin, releases on the clock.
module rmm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic reset
);

  // The only asynchronous reset of the design. Three stages, because the
  // release drives the synchronous reset of every register in the domain.
  logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= '0;
    end else begin
      stages <= {stages[1:0], 1'b1};
    end
  end

  assign reset = ~stages[2];

endmodule
