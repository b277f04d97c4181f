// Monitors bound into the cluster for the four-state run: no AXI valid, ready or response
// output of either port, no axi_rst_out_n and no SRAM enable may be unknown once both resets have
// been applied and released

package check_xprop_state;
  bit armed;
  int srams;
  int sram_checks;
  int masters;
  int port_checks;
  int unknown;
endpackage

module check_xprop_ports (
  input logic       clk,
  input logic       rst_n,
  input logic       axi_rst_n,
  input logic       awready,
  input logic       wready,
  input logic       bvalid,
  input logic [1:0] bresp,
  input logic       arready,
  input logic       rvalid,
  input logic [1:0] rresp,
  input logic       m_awvalid,
  input logic       m_wvalid,
  input logic       m_bready,
  input logic       m_arvalid,
  input logic       m_rready,
  input logic       axi_rst_out_n
);
  import check_xprop_state::*;

  bit core_reset_seen;
  bit axi_reset_seen;

  initial masters++;

  // Armed from the first clk edge at which both resets have been low and are now high, and
  // never disarmed, so that a later reset is checked as well.
  always @(posedge clk) begin
    if (rst_n === 1'b0) core_reset_seen = 1'b1;
    if (axi_rst_n === 1'b0) axi_reset_seen = 1'b1;
    if (core_reset_seen && axi_reset_seen && rst_n === 1'b1 && axi_rst_n === 1'b1) armed = 1'b1;
    if (armed) begin
      port_checks++;
      if ($isunknown({awready, wready, bvalid, bresp, arready, rvalid, rresp})) begin
        unknown++;
        if (unknown <= 10)
          $error("XPROP unknown AXI output at %0t: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                 $time, awready, wready, bvalid, bresp, arready, rvalid, rresp);
      end
      if ($isunknown({m_awvalid, m_wvalid, m_bready, m_arvalid, m_rready, axi_rst_out_n})) begin
        unknown++;
        if (unknown <= 10)
          $error("XPROP unknown master output at %0t: m_axi_awvalid %b m_axi_wvalid %b m_axi_bready %b m_axi_arvalid %b m_axi_rready %b axi_rst_out_n %b",
                 $time, m_awvalid, m_wvalid, m_bready, m_arvalid, m_rready, axi_rst_out_n);
      end
    end
  end

  final $display("XPROP srams %0d sram_checks %0d masters %0d port_checks %0d unknown %0d", srams, sram_checks, masters,
                 port_checks, unknown);
endmodule

module check_xprop_sram (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  import check_xprop_state::*;

  initial srams++;

  always @(posedge clk) begin
    if (armed) begin
      sram_checks++;
      if ($isunknown({ce_in, we_in})) begin
        unknown++;
        if (unknown <= 10) $error("XPROP unknown SRAM enable at %0t in %m: ce_in %b we_in %b", $time, ce_in, we_in);
      end
    end
  end
endmodule

bind eq_cluster check_xprop_ports u_check_xprop (
  .clk           (clk),
  .rst_n         (rst_n),
  .axi_rst_n     (axi_rst_n),
  .awready       (s_axi_awready),
  .wready        (s_axi_wready),
  .bvalid        (s_axi_bvalid),
  .bresp         (s_axi_bresp),
  .arready       (s_axi_arready),
  .rvalid        (s_axi_rvalid),
  .rresp         (s_axi_rresp),
  .m_awvalid     (m_axi_awvalid),
  .m_wvalid      (m_axi_wvalid),
  .m_bready      (m_axi_bready),
  .m_arvalid     (m_axi_arvalid),
  .m_rready      (m_axi_rready),
  .axi_rst_out_n (axi_rst_out_n)
);

bind fakeram7_128x64 check_xprop_sram u_check_xprop (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
