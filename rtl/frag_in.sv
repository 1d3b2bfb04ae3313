// Fragment skid buffer

module frag_in
  import rop_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_reset,
  input  logic                    test_enable,
  input  logic                    hold_port,
  input  logic                    frag_valid,
  output logic                    frag_ready,
  input  logic [BEAT_WIDTH-1:0]   frag_data,
  input  logic                    take,
  output logic                    head_valid,
  output logic [STORED_WIDTH-1:0] head_data,
  output logic [3:0]              head_pixels,
  output logic                    fragment_accepted,
  output logic                    blend_waiting,
  output logic                    empty
);

  logic                    ready_q;
  logic                    spare_valid;
  logic [STORED_WIDTH-1:0] spare_data;
  logic [3:0]              spare_pixels;
  logic [3:0]              footprint;
  logic [3:0]              port_pixels;
  logic                    accept;
  logic                    head_free;
  logic                    head_load;
  logic                    spare_load;
  logic                    head_valid_next;
  logic                    spare_valid_next;
  logic                    head_clk;
  logic                    spare_clk;

  // Port handshake
  assign frag_ready = ready_q & ~port_reset;
  assign accept = frag_valid & frag_ready;

  // Entry moves
  assign head_free = ~head_valid | take;
  assign head_load = head_free & (spare_valid | accept);
  assign spare_load = accept & ~head_free;
  assign head_valid_next = ~head_free | spare_valid | accept;
  assign spare_valid_next = spare_valid ? ~head_free : spare_load;

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      fragment_accepted <= 1'b0;
    end else begin
      ready_q <= ~spare_valid_next & ~hold_port;
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      fragment_accepted <= accept & (frag_data[OPCODE_LSB +: 2] == OPCODE_BLEND);
    end
  end

  // Resolve the covered footprint on entry, bit 2y+x, to keep it off the X1 path
  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic dx;
      logic dy;
      dx = pixel[0];
      dy = pixel[1];
      case (frag_data[RATE_LSB +: 2])
        RATE_1X1: footprint[pixel] = (dx == frag_data[SUB_X_BIT]) & (dy == frag_data[SUB_Y_BIT]);
        RATE_2X1: footprint[pixel] = (dy == frag_data[SUB_Y_BIT]);
        RATE_1X2: footprint[pixel] = (dx == frag_data[SUB_X_BIT]);
        default:  footprint[pixel] = 1'b1;
      endcase
    end
  end

  assign port_pixels = frag_data[COVERAGE_LSB +: 4] & footprint;

  // Head entry
  clock_gate head_gate (
    .clk(clk),
    .enable(head_load | reset),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head_data <= '0;
      head_pixels <= '0;
    end else if (spare_valid) begin
      head_data <= spare_data;
      head_pixels <= spare_pixels;
    end else begin
      head_data <= frag_data[STORED_WIDTH-1:0];
      head_pixels <= port_pixels;
    end
  end

  // Spare entry
  clock_gate spare_gate (
    .clk(clk),
    .enable(spare_load | reset),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (reset) begin
      spare_data <= '0;
      spare_pixels <= '0;
    end else begin
      spare_data <= frag_data[STORED_WIDTH-1:0];
      spare_pixels <= port_pixels;
    end
  end

  // Occupancy for the counters and the idle flag
  assign blend_waiting = (head_valid & (head_data[OPCODE_LSB +: 2] == OPCODE_BLEND))
                       | (spare_valid & (spare_data[OPCODE_LSB +: 2] == OPCODE_BLEND));
  assign empty = ~head_valid & ~spare_valid;

  // The reserved bits are dropped at the port.
  logic unused_reserved;
  assign unused_reserved = ^frag_data[BEAT_WIDTH-1:STORED_WIDTH];

endmodule
