// Scan shift of the gate-level netlists: a pseudo-random pattern through every chain at once

// Drives the chains and compares what comes out with what went in, delayed by each chain's
// length and inverted where the chain inverts (+lengthN, +inversionN). The pattern is twice the
// longest chain and 64 bits more, so that every bit that filled a chain is also pushed out.
module check_scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inversion [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int cycles;
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversion%0d=%%d", chain), inversion[chain])) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0f0f * chain;
    end
    cycles = 2 * longest + 64;
    scan_in = '0;
  end

  // The first 32 bits are 0011 repeated, so that every flop also sees both values and both
  // transitions in a fixed order; then the LFSR takes over.
  int cycle = 0;
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value;
      seen[chain].push_back(scan_out[chain]);
      if (cycle < 32) value = cycle[1];
      else begin
        value = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      scan_in[chain] <= value;
      sent[chain].push_back(value);
    end
    cycle++;
    if (cycle > cycles) finish_run();
  end

  function automatic int mismatches(int chain, int delay, bit invert, output int first);
    int count = 0;
    first = -1;
    for (int t = delay; t < seen[chain].size(); t++) begin
      if (seen[chain][t] != (sent[chain][t - delay] ^ invert)) begin
        if (first < 0) first = t - delay;
        count++;
      end
    end
    return count;
  endfunction

  // Each chain's line, and for a chain that fails, the delay at which the pattern does come out
  task automatic finish_run();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int wrong = mismatches(chain, length[chain], inversion[chain], first);
      int compared = seen[chain].size() - length[chain];
      $display("SCAN chain %0d length %0d inversion %0d compared %0d mismatches %0d first %0d",
               chain, length[chain], inversion[chain], compared, wrong, first);
      if (wrong || compared < length[chain]) begin
        failed++;
        for (int delay = 1; delay < seen[chain].size() - 64; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            int unused;
            if (mismatches(chain, delay, invert[0], unused) == 0)
              $display("SCAN chain %0d emerges intact after %0d cycles, inversion %0d", chain, delay, invert);
          end
        end
      end
    end
    $display("SCAN %s: %0d chains, %0d cycles", failed ? "FAIL" : "DONE", CHAINS, cycles);
    $finish;
  endtask

endmodule

// Resets are held inactive and every other input at 0 while scan_en shifts the chains.
module check_scan_slice;
  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  always #5 clk = !clk;

  eq_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .window_in  ('0),
    .bcast_in   ('0),
    .ctl_in     ('0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .slice_out  (),
    .grad_out   (),
    .grad_valid ()
  );

  check_scan_shifter #(.CHAINS(4)) u_shifter (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));
endmodule

// axi_clk shifts at the rate of clk and in its phase, as in the shift constraints.
module check_scan_cluster;
  logic clk = 1'b0;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  always #5 clk = !clk;

  eq_cluster dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
    .sample_in     ('0),
    .overlap_in    ('0),
    .eq_out        (),
    .overlap_out   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .axi_rst_out_n (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_bresp   ('0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  check_scan_shifter #(.CHAINS(5)) u_shifter (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));
endmodule
