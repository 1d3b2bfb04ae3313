// Tile memory bank

module tile_bank (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in,
  input  logic        test_enable
);

  logic macro_clk;

  // Clock the macro only on a request
  // The macro's clock pin draws its energy on every edge, selected or not.
  clock_gate request_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 macro (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(macro_clk),
    .ce_in(ce_in)
  );

endmodule
