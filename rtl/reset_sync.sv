// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic reset
);

  logic first;
  logic second;
  logic third;

  // Synchronize assertion and release alike, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first <= !rst_n;
    second <= first;
    third <= second;
  end

  // Bypass the flops in scan test
  assign port_reset = test_mode ? !rst_n : second;
  assign reset = test_mode ? !rst_n : third;

endmodule
