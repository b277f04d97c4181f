// Testbench of eq_cluster with scan_en raised between functional runs
module eq_cluster_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eq_tb_pkg::*;

  localparam int ERROR_LIMIT = 40;
  localparam int SCAN_CYCLES = 16;
  localparam logic [191:0] BLOCK_WORD = {32{6'sd1}};

  // clocks, resets and ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic [191:0] sample_in;
  logic [47:0] overlap_in;
  logic [47:0] overlap_out;
  logic [255:0] eq_out;

  logic awvalid;
  logic awready;
  logic [13:0] awaddr;
  logic wvalid;
  logic wready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic bvalid;
  logic bready;
  logic [1:0] bresp;
  logic arvalid;
  logic arready;
  logic [13:0] araddr;
  logic rvalid;
  logic rready;
  logic [31:0] rdata;
  logic [1:0] rresp;

  logic axi_rst_out_n;
  logic m_awvalid;
  logic [13:0] m_awaddr;
  logic m_wvalid;
  logic [31:0] m_wdata;
  logic [3:0] m_wstrb;
  logic m_bready;
  logic m_arvalid;
  logic [13:0] m_araddr;
  logic m_rready;

  longint cycle = 0;
  real period_ns = 1.0;
  longint watchdog_cycles = 20_000;
  string test_name = "scan_hold";

  eq_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sample_in     (sample_in),
    .overlap_in    (overlap_in),
    .eq_out        (eq_out),
    .overlap_out   (overlap_out),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .axi_rst_out_n (axi_rst_out_n),
    .m_axi_awvalid (m_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (m_awaddr),
    .m_axi_wvalid  (m_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (m_wdata),
    .m_axi_wstrb   (m_wstrb),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_bready),
    .m_axi_bresp   (2'b00),
    .m_axi_arvalid (m_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (m_araddr),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_rready),
    .m_axi_rdata   (32'h0),
    .m_axi_rresp   (2'b00),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  eq_stream u_stream (
    .clk         (clk),
    .cycle       (cycle),
    .sample_in   (sample_in),
    .eq_out      (eq_out),
    .overlap_out (overlap_out)
  );

  eq_axi_master u_axi (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .cycle     (cycle),
    .awvalid   (awvalid),
    .awready   (awready),
    .awaddr    (awaddr),
    .wvalid    (wvalid),
    .wready    (wready),
    .wdata     (wdata),
    .wstrb     (wstrb),
    .bvalid    (bvalid),
    .bready    (bready),
    .bresp     (bresp),
    .arvalid   (arvalid),
    .arready   (arready),
    .araddr    (araddr),
    .rvalid    (rvalid),
    .rready    (rready),
    .rdata     (rdata),
    .rresp     (rresp)
  );

  eq_axi_monitor u_monitor (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .master_rst_n (axi_rst_n),
    .cycle        (cycle),
    .awvalid      (awvalid),
    .awready      (awready),
    .awaddr       (awaddr),
    .wvalid       (wvalid),
    .wready       (wready),
    .wdata        (wdata),
    .wstrb        (wstrb),
    .bvalid       (bvalid),
    .bready       (bready),
    .bresp        (bresp),
    .arvalid      (arvalid),
    .arready      (arready),
    .araddr       (araddr),
    .rvalid       (rvalid),
    .rready       (rready),
    .rdata        (rdata),
    .rresp        (rresp)
  );

  // axi_clk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    now_cycle = cycle;
  end

  always @(posedge clk) overlap_in <= overlap_out;

  // watchdog and error limit
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      finish_run();
    end
  end

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // idle outputs while scan_en is high and just after
  bit idle_check = 1'b0;
  longint idle_edges = 0;

  always @(posedge clk) begin
    if (idle_check) begin
      idle_edges++;
      if (bvalid !== 1'b0 || rvalid !== 1'b0)
        fail($sformatf("bvalid %b, rvalid %b with no AXI transfer open", bvalid, rvalid));
      if ({m_awvalid, m_wvalid, m_arvalid} !== 3'b0)
        fail($sformatf("m_axi valid high with no request forwarded (aw %b w %b ar %b)", m_awvalid, m_wvalid,
                       m_arvalid));
      if (axi_rst_out_n !== 1'b1) fail($sformatf("axi_rst_out_n %b while scan_en is high", axi_rst_out_n));
      if (eq_out !== '0) fail($sformatf("eq_out 0x%064h on zero input", eq_out));
      if (overlap_out !== '0) fail($sformatf("overlap_out 0x%012h on zero input", overlap_out));
    end
  end

  // ------------------------------------------------------------------------------------------
  // helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic between_edges();
    @(negedge clk);
  endtask

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      2'b01: return "EXOKAY";
      2'b11: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    u_axi.write(address, data, 4'hF, resp, done, accepted, answered);
    if (!done) fail($sformatf("write 0x%04h = 0x%08h did not complete", address, data));
    else if (resp !== OKAY) fail($sformatf("write 0x%04h = 0x%08h: %s", address, data, resp_name(resp)));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    u_axi.read(address, data, resp, done, accepted, answered);
    if (!done) fail($sformatf("read 0x%04h did not complete", address));
    else if (resp !== OKAY) fail($sformatf("read 0x%04h: %s", address, resp_name(resp)));
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h", address, what, data, expected));
  endtask

  task automatic wait_status(bit idle, int limit);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      axi_read(ADDR_STATUS, data);
      if (data[0] === idle) return;
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.IDLE not %0d within %0d cycles", idle, limit));
        return;
      end
    end
  endtask

  // Largest |G| of a block whose 128 snapshots all hold one repeated word, with the default taps
  function automatic int word_peak(logic [191:0] word);
    tap_set_t taps;
    int feature [8][NUM_FEATURES];
    int error [8][4];
    longint gradient;
    longint peak;

    default_taps(taps);
    word_errors(word, word, taps, feature, error);
    peak = 0;
    for (int f = 0; f < NUM_FEATURES; f++)
      for (int i = 0; i < 4; i++) begin
        gradient = 0;
        for (int k = 0; k < 8; k++) gradient += 128 * error[k][i] * feature[k][f];
        if (magnitude(gradient) > peak) peak = magnitude(gradient);
      end
    return int'(peak);
  endfunction

  // ------------------------------------------------------------------------------------------
  // scan_hold

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    u_stream.source = SOURCE_ZERO;
    u_stream.expect_mode = EXPECT_NONE;
    wait_cycles(24);
    between_edges();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(2);
    u_stream.x_check = 1'b1;
    default_taps(u_stream.taps);
    u_stream.expect_mode = EXPECT_TAPS;
    check_read(ADDR_STATUS, 32'h1, "after reset");
    check_read(ADDR_BLOCKS, 32'h0, "after reset");
    check_read(ADDR_GRAD_PEAK, 32'h0, "after reset");
  endtask

  // One block on a repeated word, with ADAPT_EN cleared as soon as the block has started. The
  // word's steps stay far below half a tap, so the taps keep their defaults.
  task automatic one_block(output int peak);
    logic [31:0] data;
    between_edges();
    u_stream.table_in[0] = BLOCK_WORD;
    u_stream.table_length = 1;
    u_stream.table_index = 0;
    u_stream.source = SOURCE_TABLE;
    wait_cycles(32);
    axi_write(ADDR_CTRL, 32'h1);
    wait_status(1'b0, 200);
    axi_write(ADDR_CTRL, 32'h0);
    wait_status(1'b1, 6_000);
    check_read(ADDR_BLOCKS, 32'h1, "after one block");
    axi_read(ADDR_GRAD_PEAK, data);
    peak = int'(data);
    if (data !== 32'(word_peak(BLOCK_WORD)))
      fail($sformatf("GRAD_PEAK after one block: 0x%08h, expected 0x%08h", data, word_peak(BLOCK_WORD)));
  endtask

  // The RTL has no scan chains, so scan_en only opens the clock gates. A register must then keep
  // its value wherever its own load condition is false. Zero words keep eq_out at 0 whatever the
  // taps hold, because the gates open on the taps as well.
  task automatic scan_pulse();
    between_edges();
    u_stream.source = SOURCE_ZERO;
    wait_cycles(2 * LATENCY + 8);
    between_edges();
    idle_check = 1'b1;
    scan_en = 1'b1;
    wait_cycles(SCAN_CYCLES);
    between_edges();
    scan_en = 1'b0;
    wait_cycles(8);
    between_edges();
    idle_check = 1'b0;
    if (idle_edges < SCAN_CYCLES) fail($sformatf("idle outputs checked on %0d edges only", idle_edges));
  endtask

  task automatic test_scan_hold();
    int peak;

    power_on();
    one_block(peak);
    if (peak == 0) fail("GRAD_PEAK is 0 before scan_en rises, so the run proves nothing");
    axi_write(ADDR_STRIDE, 32'h5);
    axi_write(ADDR_MU, 32'h3);
    axi_write(ADDR_READ_SLICE, 32'h2);
    note($sformatf("GRAD_PEAK 0x%06h before scan_en rises", peak));

    scan_pulse();

    check_read(ADDR_GRAD_PEAK, 32'(peak), "after scan_en");
    check_read(ADDR_BLOCKS, 32'h1, "after scan_en");
    check_read(ADDR_STATUS, 32'h1, "after scan_en");
    check_read(ADDR_CTRL, 32'h0, "after scan_en");
    check_read(ADDR_STRIDE, 32'h5, "after scan_en");
    check_read(ADDR_MU, 32'h3, "after scan_en");
    check_read(ADDR_READ_SLICE, 32'h2, "after scan_en");
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("test %s", test_name));
    case (test_name)
      "scan_hold": test_scan_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
