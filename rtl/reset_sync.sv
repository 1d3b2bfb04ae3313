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
  // The selects are kit cells because synthesis rebuilt a plain mux with a redundant term that kept
  // the reset port wired to every flop while test_mode is low.
  logic reset_asserted;
  logic test_off;

  assign reset_asserted = !rst_n;
  assign test_off = !test_mode;

  AO22x1_ASAP7_75t_R port_bypass (
    .A1(test_mode),
    .A2(reset_asserted),
    .B1(test_off),
    .B2(second),
    .Y(port_reset)
  );

  AO22x1_ASAP7_75t_R logic_bypass (
    .A1(test_mode),
    .A2(reset_asserted),
    .B1(test_off),
    .B2(third),
    .Y(reset)
  );

endmodule
