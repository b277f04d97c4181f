// Test input of the project's four-state check, in place of rtl/eq_sram_128x64.sv: the SRAM
// enable is a sticky register without reset, unknown after reset until the first access, so
// the check must fail.
module eq_sram_128x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic enable_held;

  always_ff @(posedge clk) enable_held <= enable_held | enable;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable_held),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
