// Tile memory bank model

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];
  integer    index;

  always @(posedge clk) begin
    if (ce_in) begin
      // Spoil every word on a write with an unknown enable or address
      if (we_in !== 1'b0 && (we_in !== 1'b1 || ^addr_in === 1'bx)) begin
        for (index = 0; index < 256; index = index + 1) begin
          memory[index] <= 64'bx;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
