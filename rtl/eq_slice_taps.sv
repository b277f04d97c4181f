// Tap registers, one clock gate each, loaded from the tap write bus
module eq_slice_taps
  import eq_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         tap_valid,
  input  logic [6:0]                   tap_index,
  input  logic [TAP_BITS-1:0]          tap_value,
  output logic [NUM_COEF*TAP_BITS-1:0] taps
);

  localparam logic [TAP_BITS-1:0] TAP_UNIT = TAP_BITS'(COEF_UNIT >> 26);

  for (genvar c = 0; c < NUM_COEF; c++) begin : g_tap
    localparam logic [TAP_BITS-1:0] TAP_DEFAULT = (c / 4 == 4 + c % 4) ? TAP_UNIT : '0;

    logic enable;
    logic gated_clk;
    logic [TAP_BITS-1:0] tap;

    assign enable = reset || (tap_valid && tap_index == 7'(c));

    eq_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        tap <= TAP_DEFAULT;
      end else begin
        tap <= tap_value;
      end
    end

    assign taps[TAP_BITS*c +: TAP_BITS] = tap;
  end

endmodule
