// Testbench of four eq_cluster instances joined as a lane, configured through the first cluster
module eq_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eq_tb_pkg::*;

  localparam int CLUSTERS = 4;
  localparam string CASES = "tests/cases/";
  localparam int ERROR_LIMIT = 40;
  localparam int STREAM_WORDS = 4000;
  localparam int ROW_FIRST = 16;
  localparam int ROW_COUNT = 64;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  // An access waits at a cluster in a core reset until the reset and its initialization have ended
  localparam int CORE_WAIT_LIMIT = CORE_RESET_CYCLES + INIT_MAX_CYCLES + 4;

  // clocks and resets
  logic clk;
  logic axi_clk;
  logic axi_rst_n;
  logic rst_n [CLUSTERS];
  logic axi_rst_in [CLUSTERS];
  logic axi_rst_out_n [CLUSTERS];

  // samples
  logic [191:0] sample_in [CLUSTERS];
  logic [47:0] overlap_in [CLUSTERS];
  logic [47:0] overlap_out [CLUSTERS];
  logic [47:0] wrap_around;
  logic [255:0] eq_out [CLUSTERS];
  logic [4:0] scan_out [CLUSTERS];

  // AXI by seam: seam k is the slave port of cluster k, and seam 4 the last cluster's master port
  logic awvalid [CLUSTERS + 1];
  logic awready [CLUSTERS + 1];
  logic [13:0] awaddr [CLUSTERS + 1];
  logic wvalid [CLUSTERS + 1];
  logic wready [CLUSTERS + 1];
  logic [31:0] wdata [CLUSTERS + 1];
  logic [3:0] wstrb [CLUSTERS + 1];
  logic bvalid [CLUSTERS + 1];
  logic bready [CLUSTERS + 1];
  logic [1:0] bresp [CLUSTERS + 1];
  logic arvalid [CLUSTERS + 1];
  logic arready [CLUSTERS + 1];
  logic [13:0] araddr [CLUSTERS + 1];
  logic rvalid [CLUSTERS + 1];
  logic rready [CLUSTERS + 1];
  logic [31:0] rdata [CLUSTERS + 1];
  logic [1:0] rresp [CLUSTERS + 1];

  longint cycle = 0;
  real period_ns = 1.0;
  longint watchdog_cycles = 100_000;
  string test_name = "registers";

  // In the run responder, a slave of the bench takes cluster 1's place at seam 1.
  bit responder_mode = 1'b0;
  logic responder_awready;
  logic responder_wready;
  logic responder_bvalid;
  logic [1:0] responder_bresp;
  logic responder_arready;
  logic responder_rvalid;
  logic [31:0] responder_rdata;
  logic [1:0] responder_rresp;

  // lane
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
    if (k == 0) begin : g_first
      assign axi_rst_in[k] = axi_rst_n;
      assign overlap_in[k] = wrap_around;
    end else begin : g_next
      assign axi_rst_in[k] = axi_rst_out_n[k - 1];
      assign overlap_in[k] = overlap_out[k - 1];
    end

    bit on_lane;
    logic s_awready;
    logic s_wready;
    logic s_bvalid;
    logic [1:0] s_bresp;
    logic s_arready;
    logic s_rvalid;
    logic [31:0] s_rdata;
    logic [1:0] s_rresp;

    assign on_lane = !(k == 1 && responder_mode);
    assign awready[k] = on_lane ? s_awready : responder_awready;
    assign wready[k] = on_lane ? s_wready : responder_wready;
    assign bvalid[k] = on_lane ? s_bvalid : responder_bvalid;
    assign bresp[k] = on_lane ? s_bresp : responder_bresp;
    assign arready[k] = on_lane ? s_arready : responder_arready;
    assign rvalid[k] = on_lane ? s_rvalid : responder_rvalid;
    assign rdata[k] = on_lane ? s_rdata : responder_rdata;
    assign rresp[k] = on_lane ? s_rresp : responder_rresp;

    eq_cluster u_cluster (
      .clk           (clk),
      .rst_n         (rst_n[k]),
      .axi_clk       (axi_clk),
      .axi_rst_n     (axi_rst_in[k]),
      .axi_rst_out_n (axi_rst_out_n[k]),
      .sample_in     (sample_in[k]),
      .overlap_in    (overlap_in[k]),
      .eq_out        (eq_out[k]),
      .overlap_out   (overlap_out[k]),
      .s_axi_awvalid (awvalid[k] && on_lane),
      .s_axi_awready (s_awready),
      .s_axi_awaddr  (awaddr[k]),
      .s_axi_wvalid  (wvalid[k] && on_lane),
      .s_axi_wready  (s_wready),
      .s_axi_wdata   (wdata[k]),
      .s_axi_wstrb   (wstrb[k]),
      .s_axi_bvalid  (s_bvalid),
      .s_axi_bready  (bready[k] && on_lane),
      .s_axi_bresp   (s_bresp),
      .s_axi_arvalid (arvalid[k] && on_lane),
      .s_axi_arready (s_arready),
      .s_axi_araddr  (araddr[k]),
      .s_axi_rvalid  (s_rvalid),
      .s_axi_rready  (rready[k] && on_lane),
      .s_axi_rdata   (s_rdata),
      .s_axi_rresp   (s_rresp),
      .m_axi_awvalid (awvalid[k + 1]),
      .m_axi_awready (awready[k + 1]),
      .m_axi_awaddr  (awaddr[k + 1]),
      .m_axi_wvalid  (wvalid[k + 1]),
      .m_axi_wready  (wready[k + 1]),
      .m_axi_wdata   (wdata[k + 1]),
      .m_axi_wstrb   (wstrb[k + 1]),
      .m_axi_bvalid  (bvalid[k + 1]),
      .m_axi_bready  (bready[k + 1]),
      .m_axi_bresp   (bresp[k + 1]),
      .m_axi_arvalid (arvalid[k + 1]),
      .m_axi_arready (arready[k + 1]),
      .m_axi_araddr  (araddr[k + 1]),
      .m_axi_rvalid  (rvalid[k + 1]),
      .m_axi_rready  (rready[k + 1]),
      .m_axi_rdata   (rdata[k + 1]),
      .m_axi_rresp   (rresp[k + 1]),
      .scan_en       (1'b0),
      .scan_in       (5'b0),
      .scan_out      (scan_out[k])
    );

    eq_axi_monitor #(.SEAM(k), .CLUSTER_MASTER(k > 0)) u_monitor (
      .clk          (clk),
      .axi_clk      (axi_clk),
      .rst_n        (rst_n[k]),
      .axi_rst_n    (axi_rst_in[k]),
      .master_rst_n (k == 0 ? axi_rst_n : axi_rst_in[k == 0 ? 0 : k - 1]),
      .cycle        (cycle),
      .awvalid      (awvalid[k]),
      .awready      (awready[k]),
      .awaddr       (awaddr[k]),
      .wvalid       (wvalid[k]),
      .wready       (wready[k]),
      .wdata        (wdata[k]),
      .wstrb        (wstrb[k]),
      .bvalid       (bvalid[k]),
      .bready       (bready[k]),
      .bresp        (bresp[k]),
      .arvalid      (arvalid[k]),
      .arready      (arready[k]),
      .araddr       (araddr[k]),
      .rvalid       (rvalid[k]),
      .rready       (rready[k]),
      .rdata        (rdata[k]),
      .rresp        (rresp[k])
    );
  end

  // The chip ties the last master port's inputs low.
  assign awready[CLUSTERS] = 1'b0;
  assign wready[CLUSTERS] = 1'b0;
  assign bvalid[CLUSTERS] = 1'b0;
  assign bresp[CLUSTERS] = 2'b00;
  assign arready[CLUSTERS] = 1'b0;
  assign rvalid[CLUSTERS] = 1'b0;
  assign rdata[CLUSTERS] = 32'h0;
  assign rresp[CLUSTERS] = 2'b00;

  always @(posedge clk) wrap_around <= overlap_out[CLUSTERS - 1];

  eq_axi_responder u_responder (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_in[1]),
    .awvalid   (awvalid[1] && responder_mode),
    .awready   (responder_awready),
    .awaddr    (awaddr[1]),
    .wvalid    (wvalid[1] && responder_mode),
    .wready    (responder_wready),
    .wdata     (wdata[1]),
    .wstrb     (wstrb[1]),
    .bvalid    (responder_bvalid),
    .bready    (bready[1] && responder_mode),
    .bresp     (responder_bresp),
    .arvalid   (arvalid[1] && responder_mode),
    .arready   (responder_arready),
    .araddr    (araddr[1]),
    .rvalid    (responder_rvalid),
    .rready    (rready[1] && responder_mode),
    .rdata     (responder_rdata),
    .rresp     (responder_rresp)
  );

  eq_lane_stream u_stream (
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
    .awvalid   (awvalid[0]),
    .awready   (awready[0]),
    .awaddr    (awaddr[0]),
    .wvalid    (wvalid[0]),
    .wready    (wready[0]),
    .wdata     (wdata[0]),
    .wstrb     (wstrb[0]),
    .bvalid    (bvalid[0]),
    .bready    (bready[0]),
    .bresp     (bresp[0]),
    .arvalid   (arvalid[0]),
    .arready   (arready[0]),
    .araddr    (araddr[0]),
    .rvalid    (rvalid[0]),
    .rready    (rready[0]),
    .rdata     (rdata[0]),
    .rresp     (rresp[0])
  );

  // One clk and one axi_clk for the whole lane, axi_clk rising with every second clk edge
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

  // ------------------------------------------------------------------------------------------
  // handshakes at each seam, with the payload of the last one of each kind

  int read_addresses [CLUSTERS + 1];
  int write_addresses [CLUSTERS + 1];
  int write_beats [CLUSTERS + 1];
  int read_responses [CLUSTERS + 1];
  int write_responses [CLUSTERS + 1];
  logic [13:0] last_araddr [CLUSTERS + 1];
  logic [13:0] last_awaddr [CLUSTERS + 1];
  logic [31:0] last_wdata [CLUSTERS + 1];
  logic [3:0] last_wstrb [CLUSTERS + 1];
  logic [31:0] last_rdata [CLUSTERS + 1];
  logic [1:0] last_rresp [CLUSTERS + 1];
  logic [1:0] last_bresp [CLUSTERS + 1];
  longint read_address_cycle [CLUSTERS + 1];
  longint write_address_cycle [CLUSTERS + 1];
  longint read_response_cycle [CLUSTERS + 1];

  initial begin
    for (int k = 0; k <= CLUSTERS; k++) begin
      read_addresses[k] = 0;
      write_addresses[k] = 0;
      write_beats[k] = 0;
      read_responses[k] = 0;
      write_responses[k] = 0;
      read_address_cycle[k] = -1;
      write_address_cycle[k] = -1;
      read_response_cycle[k] = -1;
    end
  end

  always @(posedge axi_clk) begin
    for (int k = 0; k <= CLUSTERS; k++) begin
      if ((arvalid[k] & arready[k]) === 1'b1) begin
        read_addresses[k]++;
        last_araddr[k] = araddr[k];
        read_address_cycle[k] = cycle;
      end
      if ((awvalid[k] & awready[k]) === 1'b1) begin
        write_addresses[k]++;
        last_awaddr[k] = awaddr[k];
        write_address_cycle[k] = cycle;
      end
      if ((wvalid[k] & wready[k]) === 1'b1) begin
        write_beats[k]++;
        last_wdata[k] = wdata[k];
        last_wstrb[k] = wstrb[k];
      end
      if ((rvalid[k] & rready[k]) === 1'b1) begin
        read_responses[k]++;
        last_rdata[k] = rdata[k];
        last_rresp[k] = rresp[k];
        read_response_cycle[k] = cycle;
      end
      if ((bvalid[k] & bready[k]) === 1'b1) begin
        write_responses[k]++;
        last_bresp[k] = bresp[k];
      end
    end
  end

  // ------------------------------------------------------------------------------------------
  // the last cluster's master port and the reset chain

  always @(posedge clk) begin
    if (cycle >= 2) begin
      if ({awvalid[CLUSTERS], wvalid[CLUSTERS], arvalid[CLUSTERS]} !== 3'b000)
        fail($sformatf("valid raised on the last cluster's m_axi (aw %b w %b ar %b)", awvalid[CLUSTERS],
                       wvalid[CLUSTERS], arvalid[CLUSTERS]));
      if ($isunknown({bready[CLUSTERS], rready[CLUSTERS]}))
        fail($sformatf("the last cluster's m_axi bready %b, rready %b", bready[CLUSTERS], rready[CLUSTERS]));
    end
  end

  // Assertion reaches every cluster at once, and every valid and ready output falls with it
  task automatic check_reset_asserted(string when);
    for (int k = 0; k < CLUSTERS; k++) begin
      if (axi_rst_out_n[k] !== 1'b0) fail($sformatf("cluster %0d: axi_rst_out_n %b %s", k, axi_rst_out_n[k], when));
      if ({awready[k], wready[k], arready[k], bvalid[k], rvalid[k]} !== 5'b0)
        fail($sformatf("cluster %0d: s_axi valid or ready high %s", k, when));
      if ({awvalid[k + 1], wvalid[k + 1], arvalid[k + 1], bready[k + 1], rready[k + 1]} !== 5'b0)
        fail($sformatf("cluster %0d: m_axi valid or ready high %s", k, when));
    end
  endtask

  always @(posedge clk) if (cycle >= 2 && axi_rst_n === 1'b0) check_reset_asserted("while axi_rst_n is low");

  always @(negedge axi_rst_n) begin
    #0.001;
    if (cycle >= 2) check_reset_asserted("1 ps after axi_rst_n fell");
  end

  // Release moves east one synchronizer at a time: cluster k's axi_rst_out_n rises on edge 2(k + 1)
  int release_edges = 0;
  longint release_edge_cycle [24];

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) release_edges = 0;
    else if (release_edges < 23) begin
      release_edges++;
      release_edge_cycle[release_edges] = cycle;
    end
    #0.1;
    if (cycle >= 2 && axi_rst_n === 1'b1)
      for (int k = 0; k < CLUSTERS; k++)
        if (axi_rst_out_n[k] !== (release_edges >= 2 * (k + 1)))
          fail($sformatf("cluster %0d: axi_rst_out_n %b after axi_clk edge %0d of the release", k, axi_rst_out_n[k],
                         release_edges));
  end

  // Edge of the release, counted from 1, at which a handshake dated cycle was taken
  function automatic int release_edge_of(longint at);
    for (int e = 1; e <= release_edges; e++) if (release_edge_cycle[e] == at) return e;
    return -1;
  endfunction

  // ------------------------------------------------------------------------------------------
  // timing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic between_edges();
    @(negedge clk);
  endtask

  task automatic axi_edge();
    @(posedge axi_clk);
  endtask

  // ------------------------------------------------------------------------------------------
  // accesses through the lane

  function automatic string resp_name(logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      2'b01: return "EXOKAY";
      2'b11: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [13:0] lane_address(int hop, logic [11:0] offset);
    return {2'(hop), offset};
  endfunction

  function automatic string where(int hop, logic [11:0] offset);
    return $sformatf("cluster %0d offset 0x%03h", hop, offset);
  endfunction

  // Served by the core: a coefficient access that the slave does not refuse
  function automatic bit core_access(logic [11:0] offset, bit write, logic [3:0] strobe);
    return offset[11:10] == 2'b01 && int'(offset[9:2]) < NUM_COEF && offset[1:0] == 2'b00 && (!write || strobe == 4'hF);
  endfunction

  function automatic int hop_latency(int hop);
    return 2 + 5 * hop;
  endfunction

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  string kinds [3] = '{"rst_n", "axi_rst_n", "both resets"};

  int mark_reads [CLUSTERS + 1];
  int mark_writes [CLUSTERS + 1];
  int mark_beats [CLUSTERS + 1];
  int mark_read_responses [CLUSTERS + 1];
  int mark_write_responses [CLUSTERS + 1];

  task automatic path_mark();
    for (int k = 0; k <= CLUSTERS; k++) begin
      mark_reads[k] = read_addresses[k];
      mark_writes[k] = write_addresses[k];
      mark_beats[k] = write_beats[k];
      mark_read_responses[k] = read_responses[k];
      mark_write_responses[k] = write_responses[k];
    end
  endtask

  // One handshake of each of the access's kinds at every seam up to its cluster, with the hop count
  // one less at each and the offset, data and strobes unchanged, the response passed back as it
  // was given, and nothing beyond that cluster or the responder
  task automatic path_check(int hop, bit write, logic [11:0] offset, logic [31:0] data, logic [3:0] strobe,
                            logic [1:0] resp, logic [31:0] read_data);
    int reach;
    reach = responder_mode && hop > 1 ? 1 : hop;
    for (int k = 1; k <= CLUSTERS; k++) begin
      int addresses;
      int beats;
      int responses;
      int others;
      addresses = write ? write_addresses[k] - mark_writes[k] : read_addresses[k] - mark_reads[k];
      beats = write_beats[k] - mark_beats[k];
      responses = write ? write_responses[k] - mark_write_responses[k] : read_responses[k] - mark_read_responses[k];
      others = write ? read_addresses[k] - mark_reads[k] + read_responses[k] - mark_read_responses[k]
                     : write_addresses[k] - mark_writes[k] + beats + write_responses[k] - mark_write_responses[k];
      if (k > reach) begin
        if (addresses != 0 || responses != 0 || others != 0 || (write && beats != 0))
          fail($sformatf("%s: seam %0d, east of the cluster, saw handshakes", where(hop, offset), k));
        continue;
      end
      if (addresses != 1 || responses != 1 || others != 0 || (write && beats != 1)) begin
        fail($sformatf("%s: seam %0d saw %0d address, %0d data and %0d response handshakes and %0d of the other kind",
                       where(hop, offset), k, addresses, beats, responses, others));
        continue;
      end
      if ((write ? last_awaddr[k] : last_araddr[k]) !== lane_address(hop - k, offset))
        fail($sformatf("%s: seam %0d took address 0x%04h, expected 0x%04h", where(hop, offset), k,
                       write ? last_awaddr[k] : last_araddr[k], lane_address(hop - k, offset)));
      if (write && (last_wdata[k] !== data || last_wstrb[k] !== strobe))
        fail($sformatf("%s: seam %0d took data 0x%08h strobes %b, expected 0x%08h %b", where(hop, offset), k,
                       last_wdata[k], last_wstrb[k], data, strobe));
      if ((write ? last_bresp[k] : last_rresp[k]) !== resp || (!write && last_rdata[k] !== read_data))
        fail($sformatf("%s: the response at seam %0d (%s, 0x%08h) differs from the one at the first cluster (%s, 0x%08h)",
                       where(hop, offset), k, resp_name(write ? last_bresp[k] : last_rresp[k]),
                       write ? 32'h0 : last_rdata[k], resp_name(resp), read_data));
    end
  endtask

  // Time from the first cluster's address handshake to the first edge with the response valid,
  // held to the lane's figure for a register access and to the coefficient limit on top of it
  task automatic check_latency(int hop, logic [11:0] offset, bit write, logic [3:0] strobe, longint accepted,
                               longint answered);
    longint taken;
    if ((write ? u_axi.b_lag : u_axi.r_lag) != 0) return;
    taken = answered - accepted;
    if (core_access(offset, write, strobe)) begin
      if (taken > 2 * hop_latency(hop) + COEF_IDLE_LIMIT)
        fail($sformatf("%s: coefficient %s answered after %0d cycles, limit %0d", where(hop, offset),
                       access_name(write), taken, 2 * hop_latency(hop) + COEF_IDLE_LIMIT));
    end else if (taken != 2 * hop_latency(hop))
      fail($sformatf("%s: %s answered %0d axi_clk cycles after its address handshake, expected %0d", where(hop, offset),
                     access_name(write), taken / 2, hop_latency(hop)));
  endtask

  // Every access passes through one of two engines, one a channel, so that the master's tasks and
  // the checks after them have one call site each: the simulator inlines every task call, and a
  // bench that called them in each test would compile slowly. The checks after an access are none,
  // its way through the lane (PATH), or that and its latency (TIMED).
  localparam int PLAIN = 0;
  localparam int PATH = 1;
  localparam int TIMED = 2;

  bit reader_busy = 1'b0;
  int reader_hop;
  logic [11:0] reader_offset;
  int reader_check;
  bit reader_expect;
  logic [1:0] reader_expected;
  logic [31:0] reader_data;
  logic [1:0] reader_resp;
  bit reader_done;
  longint reader_accepted;
  longint reader_answered;

  bit writer_busy = 1'b0;
  int writer_hop;
  logic [11:0] writer_offset;
  logic [31:0] writer_value;
  logic [3:0] writer_strobe;
  int writer_check;
  bit writer_expect;
  logic [1:0] writer_expected;
  logic [1:0] writer_resp;
  bit writer_done;
  longint writer_accepted;
  longint writer_answered;

  initial forever begin
    wait (reader_busy);
    if (reader_check != PLAIN) path_mark();
    u_axi.read(lane_address(reader_hop, reader_offset), reader_data, reader_resp, reader_done, reader_accepted,
               reader_answered);
    if (reader_done && reader_check != PLAIN)
      path_check(reader_hop, 1'b0, reader_offset, 32'h0, 4'h0, reader_resp, reader_data);
    if (reader_done && reader_check == TIMED)
      check_latency(reader_hop, reader_offset, 1'b0, 4'hF, reader_accepted, reader_answered);
    if (reader_expect && !reader_done) fail($sformatf("%s: read did not complete", where(reader_hop, reader_offset)));
    else if (reader_expect && reader_resp !== reader_expected)
      fail($sformatf("%s: read %s, expected %s", where(reader_hop, reader_offset), resp_name(reader_resp),
                     resp_name(reader_expected)));
    reader_busy = 1'b0;
  end

  initial forever begin
    wait (writer_busy);
    if (writer_check != PLAIN) path_mark();
    u_axi.write(lane_address(writer_hop, writer_offset), writer_value, writer_strobe, writer_resp, writer_done,
                writer_accepted, writer_answered);
    if (writer_done && writer_check != PLAIN)
      path_check(writer_hop, 1'b1, writer_offset, writer_value, writer_strobe, writer_resp, 32'h0);
    if (writer_done && writer_check == TIMED)
      check_latency(writer_hop, writer_offset, 1'b1, writer_strobe, writer_accepted, writer_answered);
    if (writer_expect && !writer_done)
      fail($sformatf("%s: write of 0x%08h did not complete", where(writer_hop, writer_offset), writer_value));
    else if (writer_expect && writer_resp !== writer_expected)
      fail($sformatf("%s: write of 0x%08h (wstrb %b): %s, expected %s", where(writer_hop, writer_offset), writer_value,
                     writer_strobe, resp_name(writer_resp), resp_name(writer_expected)));
    writer_busy = 1'b0;
  end

  task automatic start_read(int hop, logic [11:0] offset, int check, bit expect_response, logic [1:0] expected);
    reader_hop = hop;
    reader_offset = offset;
    reader_check = check;
    reader_expect = expect_response;
    reader_expected = expected;
    reader_busy = 1'b1;
    wait (!reader_busy);
  endtask

  task automatic start_write(int hop, logic [11:0] offset, logic [31:0] value, logic [3:0] strobe, int check,
                             bit expect_response, logic [1:0] expected);
    writer_hop = hop;
    writer_offset = offset;
    writer_value = value;
    writer_strobe = strobe;
    writer_check = check;
    writer_expect = expect_response;
    writer_expected = expected;
    writer_busy = 1'b1;
    wait (!writer_busy);
  endtask

  task automatic lane_read(int hop, logic [11:0] offset, int check, output logic [31:0] data, output logic [1:0] resp,
                           output bit done, output longint accepted, output longint answered);
    start_read(hop, offset, check, 1'b0, OKAY);
    data = reader_data;
    resp = reader_resp;
    done = reader_done;
    accepted = reader_accepted;
    answered = reader_answered;
  endtask

  task automatic lane_write(int hop, logic [11:0] offset, logic [31:0] value, logic [3:0] strobe, int check,
                            output logic [1:0] resp, output bit done, output longint accepted,
                            output longint answered);
    start_write(hop, offset, value, strobe, check, 1'b0, OKAY);
    resp = writer_resp;
    done = writer_done;
    accepted = writer_accepted;
    answered = writer_answered;
  endtask

  task automatic write_register(int hop, logic [11:0] offset, logic [31:0] value, logic [1:0] expected = OKAY,
                                logic [3:0] strobe = 4'hF);
    start_write(hop, offset, value, strobe, TIMED, 1'b1, expected);
  endtask

  task automatic read_register(int hop, logic [11:0] offset, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    start_read(hop, offset, TIMED, 1'b1, expected);
    data = reader_data;
  endtask

  task automatic check_read(int hop, logic [11:0] offset, logic [31:0] expected, logic [1:0] expected_resp = OKAY);
    logic [31:0] data;
    read_register(hop, offset, data, expected_resp);
    if (data !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", where(hop, offset), data, expected));
  endtask

  // ------------------------------------------------------------------------------------------
  // the bench's view of each cluster's registers

  logic [31:0] ctrl_model [CLUSTERS];
  logic [31:0] stride_model [CLUSTERS];
  logic [31:0] mu_model [CLUSTERS];
  logic [31:0] slice_model [CLUSTERS];
  bit events_model [CLUSTERS];
  int blocks_model [CLUSTERS];
  logic [31:0] coef_model [CLUSTERS][NUM_COEF];

  function automatic logic [31:0] mark_of(int cluster, int index, int salt);
    return default_coef(index) + 32'h0001_0000 * (cluster + 1) + 32'h0000_1000 * salt + index;
  endfunction

  task automatic axi_reset_model();
    for (int k = 0; k < CLUSTERS; k++) begin
      ctrl_model[k] = 0;
      stride_model[k] = 0;
      mu_model[k] = 8;
      slice_model[k] = 0;
      events_model[k] = 1'b0;
    end
  endtask

  task automatic core_reset_model(int k);
    ctrl_model[k] = 0;
    blocks_model[k] = 0;
    for (int c = 0; c < NUM_COEF; c++) coef_model[k][c] = default_coef(c);
    default_taps(u_stream.taps[k]);
  endtask

  task automatic check_settings(int hop, string when);
    logic [31:0] data;
    read_register(hop, ADDR_CTRL, data);
    if (data !== ctrl_model[hop])
      fail($sformatf("cluster %0d CTRL %s: 0x%08h, expected 0x%08h", hop, when, data, ctrl_model[hop]));
    read_register(hop, ADDR_STRIDE, data);
    if (data !== stride_model[hop])
      fail($sformatf("cluster %0d STRIDE %s: 0x%08h, expected 0x%08h", hop, when, data, stride_model[hop]));
    read_register(hop, ADDR_MU, data);
    if (data !== mu_model[hop])
      fail($sformatf("cluster %0d MU %s: 0x%08h, expected 0x%08h", hop, when, data, mu_model[hop]));
    read_register(hop, ADDR_READ_SLICE, data);
    if (data !== slice_model[hop])
      fail($sformatf("cluster %0d READ_SLICE %s: 0x%08h, expected 0x%08h", hop, when, data, slice_model[hop]));
    read_register(hop, ADDR_EVENTS, data);
    if (data !== {31'b0, events_model[hop]})
      fail($sformatf("cluster %0d EVENTS %s: 0x%08h, expected %0d", hop, when, data, events_model[hop]));
  endtask

  task automatic check_core_registers(int hop, string when);
    logic [31:0] data;
    read_register(hop, ADDR_STATUS, data);
    if (data !== 32'h1) fail($sformatf("cluster %0d STATUS %s: 0x%08h, expected idle", hop, when, data));
    read_register(hop, ADDR_BLOCKS, data);
    if (data !== blocks_model[hop])
      fail($sformatf("cluster %0d BLOCKS %s: %0d, expected %0d", hop, when, data, blocks_model[hop]));
    read_register(hop, ADDR_GRAD_PEAK, data);
    if (data !== 32'h0) fail($sformatf("cluster %0d GRAD_PEAK %s: 0x%08h, expected 0", hop, when, data));
  endtask

  task automatic set_settings(int hop, logic [31:0] stride, logic [31:0] mu, logic [31:0] slice);
    write_register(hop, ADDR_STRIDE, stride);
    write_register(hop, ADDR_MU, mu);
    write_register(hop, ADDR_READ_SLICE, slice);
    stride_model[hop] = stride;
    mu_model[hop] = mu;
    slice_model[hop] = slice;
  endtask

  task automatic coef_write(int hop, int index, logic [31:0] value, logic [1:0] expected = OKAY);
    write_register(hop, coef_addr(index), value, expected);
    if (expected == OKAY) coef_model[hop][index] = value;
  endtask

  task automatic coef_check(int hop, int index, string when);
    logic [31:0] data;
    read_register(hop, coef_addr(index), data);
    if (data !== coef_model[hop][index])
      fail($sformatf("cluster %0d COEF[%0d] %s: 0x%08h, expected 0x%08h", hop, index, when, data,
                     coef_model[hop][index]));
  endtask

  task automatic wait_status(int hop, bit idle, int limit);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_register(hop, ADDR_STATUS, data);
      if (data[0] === idle) return;
      if (cycle - start > limit) begin
        fail($sformatf("cluster %0d: STATUS.IDLE not %0d within %0d cycles", hop, idle, limit));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // resets

  longint core_release_cycle [CLUSTERS];

  task automatic assert_core(int k);
    rst_n[k] = 1'b0;
    core_reset_model(k);
  endtask

  task automatic assert_axi();
    axi_rst_n = 1'b0;
    axi_reset_model();
  endtask

  task automatic release_core(int k);
    if (rst_n[k] === 1'b0) core_release_cycle[k] = cycle;
    rst_n[k] = 1'b1;
  endtask

  // Both resets of every cluster at their minimum lengths, then the first access in the first
  // cycle after the release, to the cluster first_hop
  task automatic power_on(int first_hop);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;

    for (int k = 0; k < CLUSTERS; k++) begin
      rst_n[k] = 1'b0;
      core_reset_model(k);
    end
    axi_rst_n = 1'b0;
    axi_reset_model();
    wait_cycles(2 * AXI_RESET_CYCLES);
    between_edges();
    for (int k = 0; k < CLUSTERS; k++) release_core(k);
    axi_rst_n = 1'b1;

    lane_read(first_hop, ADDR_STATUS, PATH, data, resp, done, accepted, answered);
    if (!done || resp !== OKAY || data !== 32'h1)
      fail($sformatf("first STATUS read of cluster %0d after power-on: done %0d, %s, 0x%08h", first_hop, done,
                     resp_name(resp), data));
    first_access_timing(first_hop, 1'b1, "power-on");
  endtask

  // The first access after a release waits at its cluster until the cluster has left its reset:
  // the AXI reset on the (2k + 4)-th edge, the core reset at the end of the initialization
  task automatic first_access_timing(int hop, bit core_reset, string after);
    longint taken;
    int edge_number;
    taken = read_address_cycle[hop];
    edge_number = release_edge_of(taken);
    if (edge_number >= 0 && edge_number <= 2 * hop + 4)
      fail($sformatf("first access after %s taken by cluster %0d on edge %0d of the release, before it left its reset",
                     after, hop, edge_number));
    if (core_reset && taken - core_release_cycle[hop] < INIT_MIN_CYCLES)
      fail($sformatf("first access after %s taken by cluster %0d %0d cycles after rst_n rose, within the initialization",
                     after, hop, taken - core_release_cycle[hop]));
    if (core_reset && taken - core_release_cycle[hop] > INIT_MAX_CYCLES + 60)
      fail($sformatf("first access after %s taken by cluster %0d only %0d cycles after rst_n rose", after, hop,
                     taken - core_release_cycle[hop]));
  endtask

  // ------------------------------------------------------------------------------------------
  // tests

  initial begin
    axi_rst_n = 1'b0;
    for (int k = 0; k < CLUSTERS; k++) begin
      rst_n[k] = 1'b0;
      core_release_cycle[k] = -1;
    end
    for (int e = 0; e < 24; e++) release_edge_cycle[e] = -1;
    void'($value$plusargs("test=%s", test_name));
    responder_mode = test_name == "responder";
    note($sformatf("test %s", test_name));
    case (test_name)
      "registers": begin
        watchdog_cycles = 40_000;
        test_registers();
      end
      "coefficients": begin
        watchdog_cycles = 80_000;
        test_coefficients();
      end
      "axi_reset": begin
        watchdog_cycles = 80_000;
        test_axi_reset();
      end
      "core_reset": begin
        watchdog_cycles = 60_000;
        test_core_reset();
      end
      "held_read": begin
        watchdog_cycles = 40_000;
        test_held_read();
      end
      "longest_wait": begin
        watchdog_cycles = 40_000;
        test_longest_wait();
      end
      "min_resets": begin
        watchdog_cycles = 80_000;
        test_min_resets();
      end
      "responder": begin
        watchdog_cycles = 20_000;
        test_responder();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // ------------------------------------------------------------------------------------------
  // registers: reset values, settings, unused bits, error responses, ordering and blocks at every
  // hop count, and the latency of each hop

  task automatic test_registers();
    int read_latency [CLUSTERS];
    int write_latency [CLUSTERS];
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;

    power_on(3);
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after reset");
      check_core_registers(hop, "after reset");
    end

    // latency with idle ports
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      axi_edge();
      lane_read(hop, ADDR_MU, TIMED, data, resp, done, accepted, answered);
      read_latency[hop] = int'((answered - accepted) / 2);
      axi_edge();
      lane_write(hop, ADDR_MU, 32'h8, 4'hF, TIMED, resp, done, accepted, answered);
      write_latency[hop] = int'((answered - accepted) / 2);
      if (read_latency[hop] != hop_latency(hop) || write_latency[hop] != hop_latency(hop))
        fail($sformatf("cluster %0d: read answered after %0d and write after %0d axi_clk cycles, expected %0d", hop,
                       read_latency[hop], write_latency[hop], hop_latency(hop)));
    end

    // each cluster its own settings
    for (int hop = 0; hop < CLUSTERS; hop++) set_settings(hop, 5 + 17 * hop, 1 + 4 * hop, 7 - hop);
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      write_register(hop, ADDR_CTRL, 0);
      check_settings(hop, "after each cluster's own settings");
    end

    // unused bits
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      write_register(hop, ADDR_CTRL, 32'hFFFF_FFFE);
      write_register(hop, ADDR_STRIDE, 32'hFFFF_FFC0 | (3 * hop + 1));
      write_register(hop, ADDR_MU, 32'hFFFF_FFF0 | (15 - hop));
      write_register(hop, ADDR_READ_SLICE, 32'hFFFF_FFF8 | hop);
      write_register(hop, ADDR_EVENTS, 32'hFFFF_FFFE);
      stride_model[hop] = 3 * hop + 1;
      mu_model[hop] = 15 - hop;
      slice_model[hop] = hop;
    end
    for (int hop = 0; hop < CLUSTERS; hop++) check_settings(hop, "after writes to unused bits");

    for (int hop = 0; hop < CLUSTERS; hop++) error_responses(hop);
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after the refused accesses");
      check_core_registers(hop, "after the refused accesses");
    end

    ordering();
    lags();
    blocks_and_events();

    for (int hop = 0; hop < CLUSTERS; hop++) begin
      $display("FIGURE lane_latency_hop%0d %0d", hop, read_latency[hop]);
      $display("FIGURE lane_write_latency_hop%0d %0d", hop, write_latency[hop]);
    end
  endtask

  // Error responses of the cluster that serves the request, passed back as given
  task automatic error_responses(int hop);
    logic [31:0] data;
    logic [11:0] unlisted [8] = '{12'h020, 12'h024, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC};
    logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h007, 12'h00B, 12'h401, 12'h47E};

    foreach (unlisted[i]) check_read(hop, unlisted[i], 0, SLVERR);
    check_read(hop, coef_addr(NUM_COEF), 0, SLVERR);
    foreach (unaligned[i]) read_register(hop, unaligned[i], data, SLVERR);

    foreach (unlisted[i]) write_register(hop, unlisted[i], 32'hFFFF_FFFF, SLVERR);
    write_register(hop, coef_addr(NUM_COEF), 32'h1234_5678, SLVERR);
    write_register(hop, 12'h001, 32'h1, SLVERR);
    write_register(hop, 12'h009, 32'h5, SLVERR);
    write_register(hop, 12'h00E, 32'h3, SLVERR);
    write_register(hop, 12'h013, 32'h2, SLVERR);
    write_register(hop, 12'h01D, 32'h1, SLVERR);
    write_register(hop, 12'h401, 32'h1234_5678, SLVERR);
    write_register(hop, ADDR_CTRL, 32'h1, SLVERR, 4'b0001);
    write_register(hop, ADDR_STRIDE, 32'h3F, SLVERR, 4'b1110);
    write_register(hop, ADDR_MU, 32'h2, SLVERR, 4'b0111);
    write_register(hop, ADDR_READ_SLICE, 32'h7, SLVERR, 4'b0000);
    write_register(hop, ADDR_EVENTS, 32'h1, SLVERR, 4'b1011);
    write_register(hop, coef_addr(16), 32'h1234_5678, SLVERR, 4'b0111);
    write_register(hop, coef_addr(3), 32'h1234_5678, SLVERR, 4'b1000);
    write_register(hop, ADDR_STATUS, 32'h0, SLVERR);
    write_register(hop, ADDR_BLOCKS, 32'h0000_1234, SLVERR);
    write_register(hop, ADDR_GRAD_PEAK, 32'hFFFF_FFFF, SLVERR);
    coef_check(hop, 16, "after refused writes");
    coef_check(hop, 3, "after refused writes");
  endtask

  // A read and a write presented at the same edge. The first cluster's slave takes first the kind
  // that it did not take last, wherever either goes, so each pair follows a lone read or write of
  // the first cluster that sets which kind that is.
  task automatic ordering();
    logic [31:0] read_data;
    logic [31:0] lone_data;
    logic [31:0] expected;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_done;
    bit write_done;
    bit write_first;
    longint read_accepted;
    longint read_answered;
    longint write_accepted;
    longint write_answered;

    for (int pair = 0; pair < 8; pair++) begin
      int read_hop;
      int write_hop;
      logic [31:0] value;
      read_hop = pair % CLUSTERS;
      write_hop = pair < CLUSTERS ? read_hop : CLUSTERS - 1 - read_hop;
      value = 32'(pair + 2);
      write_first = pair % 2 == 0;
      if (write_first) read_register(0, ADDR_STATUS, lone_data);
      else write_register(0, ADDR_EVENTS, 32'h0);
      axi_edge();
      fork
        lane_read(read_hop, ADDR_MU, PLAIN, read_data, read_resp, read_done, read_accepted, read_answered);
        lane_write(write_hop, ADDR_MU, value, 4'hF, PLAIN, write_resp, write_done, write_accepted, write_answered);
      join
      expected = write_first && write_hop == read_hop ? value : mu_model[read_hop];
      if (!read_done || read_resp !== OKAY || read_data !== expected)
        fail($sformatf("MU of cluster %0d read beside a write to cluster %0d, %s first: %s 0x%08h, expected 0x%08h",
                       read_hop, write_hop, write_first ? "write" : "read", resp_name(read_resp), read_data,
                       expected));
      if (!write_done || write_resp !== OKAY)
        fail($sformatf("MU write to cluster %0d beside a read: %s", write_hop, resp_name(write_resp)));
      if (write_first && read_accepted <= write_answered)
        fail($sformatf("read of cluster %0d accepted before the write to cluster %0d beside it was answered",
                       read_hop, write_hop));
      if (!write_first && write_accepted <= read_answered)
        fail($sformatf("write to cluster %0d accepted before the read of cluster %0d beside it was answered",
                       write_hop, read_hop));
      mu_model[write_hop] = value;
    end
    for (int hop = 0; hop < CLUSTERS; hop++) check_settings(hop, "after reads and writes at the same edge");
  endtask

  // Handshakes held back at the first cluster: the lane waits for the bench's readies
  task automatic lags();
    for (int lag = 0; lag < 4; lag++)
      for (int hop = 0; hop < CLUSTERS; hop++) begin
        u_axi.aw_lag = lag;
        u_axi.w_lag = (lag + hop) % 3;
        u_axi.b_lag = 2 * lag + 1;
        u_axi.ar_lag = (lag + 1) % 3;
        u_axi.r_lag = 3 * lag + 1;
        set_settings(hop, 32'(hop * 9 + lag), 32'(lag + hop + 3), 32'((lag * 3 + hop) % 8));
        check_settings(hop, "with held handshakes");
      end
    u_axi.aw_lag = 0;
    u_axi.w_lag = 0;
    u_axi.b_lag = 0;
    u_axi.ar_lag = 0;
    u_axi.r_lag = 0;
  endtask

  // One block in every cluster, then EVENTS cleared in one cluster at a time
  task automatic blocks_and_events();
    logic [31:0] data;
    for (int hop = 0; hop < CLUSTERS; hop++) set_settings(hop, 0, 8, hop);
    for (int hop = 0; hop < CLUSTERS; hop++) write_register(hop, ADDR_CTRL, 1);
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_read(hop, ADDR_CTRL, 1);
      wait_status(hop, 1'b0, 200);
      write_register(hop, ADDR_CTRL, 0);
    end
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      wait_status(hop, 1'b1, 4_000);
      blocks_model[hop] = 1;
      events_model[hop] = 1'b1;
    end
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after a block");
      check_core_registers(hop, "after a block of clean words");
    end

    // RW1C
    for (int hop = CLUSTERS - 1; hop >= 0; hop--) begin
      write_register(hop, ADDR_EVENTS, 32'h0);
      write_register(hop, ADDR_EVENTS, 32'hFFFF_FFFE);
      check_read(hop, ADDR_EVENTS, 1);
      write_register(hop, ADDR_EVENTS, 32'h1);
      events_model[hop] = 1'b0;
      for (int other = 0; other < CLUSTERS; other++)
        check_read(other, ADDR_EVENTS, {31'b0, events_model[other]});
    end
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      write_register(hop, ADDR_BLOCKS, 32'h0, SLVERR);
      write_register(hop, ADDR_GRAD_PEAK, 32'h0, SLVERR);
      write_register(hop, ADDR_STATUS, 32'h1, SLVERR);
      check_core_registers(hop, "after refused writes to the read-only registers");
      check_settings(hop, "after EVENTS cleared");
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // coefficients: defaults, writes and reads of every coefficient of every cluster from several
  // slices, the taps that follow, and refused accesses

  task automatic read_coefficients(int hop, int slice, string when);
    write_register(hop, ADDR_READ_SLICE, slice);
    slice_model[hop] = slice;
    for (int c = 0; c < NUM_COEF; c++) coef_check(hop, c, $sformatf("%s, slice %0d", when, slice));
  endtask

  task automatic set_stream_taps(int hop);
    for (int c = 0; c < NUM_COEF; c++) u_stream.taps[hop][c] = tap_of(coef_model[hop][c]);
  endtask

  task automatic check_eq_out(int cycles);
    between_edges();
    for (int k = 0; k < CLUSTERS; k++) begin
      set_stream_taps(k);
      u_stream.check[k] = 1'b1;
    end
    wait_cycles(cycles);
    between_edges();
    for (int k = 0; k < CLUSTERS; k++) u_stream.check[k] = 1'b0;
  endtask

  task automatic test_coefficients();
    longint checked;

    power_on(0);
    check_eq_out(200);
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      write_register(hop, ADDR_READ_SLICE, 7 - hop);
      slice_model[hop] = 7 - hop;
      for (int c = hop % 3; c < NUM_COEF; c += 3) coef_check(hop, c, "after reset");
    end

    // each cluster its own marks, which keep the taps at their defaults
    for (int hop = 0; hop < CLUSTERS; hop++)
      for (int c = 0; c < NUM_COEF; c++) coef_write(hop, c, mark_of(hop, c, 1));
    for (int hop = 0; hop < CLUSTERS; hop++)
      read_coefficients(hop, (3 * hop + 2) % 8, "after each cluster's own marks");

    // A main tap halved in cluster 2 alone and a cross weight set in cluster 1 alone, seen on eq_out
    coef_write(2, 21, 32'h2000_0000);
    coef_write(1, 50, 32'h0800_0000);
    checked = u_stream.checked_words;
    check_eq_out(200);
    if (u_stream.checked_words - checked < 4 * 150) fail("eq_out was not checked after the coefficient writes");
    coef_check(2, 21, "after the tap change");
    coef_check(1, 50, "after the tap change");
    coef_check(3, 21, "after the tap change in cluster 2");
    coef_check(0, 50, "after the tap change in cluster 1");

    // Back to the marks, whose default taps leave clean words without error, so that the blocks
    // below change no coefficient
    coef_write(2, 21, mark_of(2, 21, 1));
    coef_write(1, 50, mark_of(1, 50, 1));

    // refused accesses change nothing
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      write_register(hop, coef_addr(hop + 30) + 12'h2, 32'h0BAD_0BAD, SLVERR);
      write_register(hop, coef_addr(hop + 40), 32'h0BAD_0BAD, SLVERR, 4'b1101);
      check_read(hop, coef_addr(NUM_COEF + hop), 0, SLVERR);
      write_register(hop, ADDR_CTRL, 1);
      ctrl_model[hop] = 1;
      coef_write(hop, hop + 60, 32'h0BAD_0BAD, SLVERR);
      write_register(hop, ADDR_CTRL, 0);
      ctrl_model[hop] = 0;
    end
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      wait_status(hop, 1'b1, 4_000);
      coef_check(hop, hop + 30, "after a refused unaligned write");
      coef_check(hop, hop + 40, "after a refused partial write");
      coef_check(hop, hop + 60, "after a write refused while ADAPT_EN was set");
    end
    check_eq_out(100);
  endtask

  // ------------------------------------------------------------------------------------------
  // axi_reset: the first cluster's axi_rst_n at its minimum length in each cycle of a read and of a
  // write to each cluster, then the first access in the first cycle after the release

  task automatic axi_trial(int hop, bit write, int offset, int first_hop);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    logic [31:0] f_data;
    logic [1:0] f_resp;
    bit f_done;
    longint f_accepted;
    longint f_answered;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint reset_cycle;
    string trial;

    trial = $sformatf("axi_rst_n %0d cycles into a %s of cluster %0d", offset, access_name(write), hop);
    old_value = 32'(10 + hop + 4 * (offset % 8));
    new_value = old_value + 32'd20;
    write_register(hop, ADDR_STRIDE, old_value);

    between_edges();
    reset_cycle = -1;
    fork
      begin
        if (write) lane_write(hop, ADDR_STRIDE, new_value, 4'hF, PLAIN, resp, done, accepted, answered);
        else lane_read(hop, ADDR_STRIDE, PLAIN, data, resp, done, accepted, answered);
      end
      begin
        wait_cycles(offset);
        between_edges();
        assert_axi();
        reset_cycle = cycle;
        wait_cycles(2 * AXI_RESET_CYCLES);
        between_edges();
        axi_rst_n = 1'b1;
        lane_read(first_hop, ADDR_STRIDE, PATH, f_data, f_resp, f_done, f_accepted, f_answered);
      end
    join

    // completed before the reset, or dropped
    if (done) begin
      if (answered >= reset_cycle) fail($sformatf("%s: answered after the reset", trial));
      if (resp !== OKAY || (!write && data !== old_value))
        fail($sformatf("%s: %s, 0x%08h", trial, resp_name(resp), data));
    end
    if (!f_done || f_resp !== OKAY || f_data !== 32'h0)
      fail($sformatf("%s: first read of cluster %0d after the release: done %0d, %s, STRIDE 0x%08h", trial, first_hop,
                     f_done, resp_name(f_resp), f_data));
    else begin
      first_access_timing(first_hop, 1'b0, trial);
      if (f_answered - release_edge_cycle[1] > 2 * (2 * first_hop + 4 + hop_latency(first_hop)) + 2)
        fail($sformatf("%s: first read of cluster %0d answered %0d cycles after the release", trial, first_hop,
                       f_answered - release_edge_cycle[1]));
    end
    check_read(hop, ADDR_STRIDE, 0);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    longint start;
    int length;

    power_on(1);
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      set_settings(hop, 1, 4 + hop, hop);
      for (int c = 0; c < 4; c++) coef_write(hop, c, mark_of(hop, c, 1));
    end

    for (int hop = 0; hop < CLUSTERS; hop++)
      for (int write = 0; write < 2; write++) begin
        between_edges();
        start = cycle;
        if (write) lane_write(hop, ADDR_STRIDE, 32'h3, 4'hF, TIMED, resp, done, accepted, answered);
        else lane_read(hop, ADDR_STRIDE, TIMED, data, resp, done, accepted, answered);
        stride_model[hop] = write ? 32'h3 : stride_model[hop];
        length = int'(answered - start);
        for (int offset = 0; offset <= length + 1; offset++)
          axi_trial(hop, write[0], offset, (hop + offset) % CLUSTERS);
      end

    // the reset leaves the coefficients and the core's registers
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after the AXI resets");
      check_core_registers(hop, "after the AXI resets");
      for (int c = 0; c < 4; c++) coef_check(hop, c, "after the AXI resets");
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // core_reset: rst_n of one cluster on the way while requests to clusters east of it pass through

  task automatic core_trial(int reset_cluster, int hop, bit write, int offset);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    logic [31:0] value;
    string trial;

    trial = $sformatf("rst_n of cluster %0d %0d cycles into a %s of cluster %0d", reset_cluster, offset,
                      access_name(write), hop);
    value = 32'((4 * hop + offset) % 16);
    between_edges();
    fork
      begin
        if (write) lane_write(hop, ADDR_MU, value, 4'hF, PATH, resp, done, accepted, answered);
        else lane_read(hop, ADDR_MU, PATH, data, resp, done, accepted, answered);
      end
      begin
        wait_cycles(offset);
        between_edges();
        assert_core(reset_cluster);
        wait_cycles(CORE_RESET_CYCLES);
        between_edges();
        release_core(reset_cluster);
      end
    join
    if (!done || resp !== OKAY || (!write && data !== mu_model[hop]))
      fail($sformatf("%s: done %0d, %s, 0x%08h, expected OKAY and 0x%08h", trial, done, resp_name(resp), data,
                     mu_model[hop]));
    if (answered - accepted > 2 * hop_latency(hop) + 2 * CORE_WAIT_LIMIT)
      fail($sformatf("%s: answered %0d cycles after its address handshake", trial, answered - accepted));
    if (write) mu_model[hop] = value;
  endtask

  task automatic test_core_reset();
    power_on(2);
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      set_settings(hop, 2 + hop, 3 + hop, 4 + hop);
      for (int c = 0; c < 4; c++) coef_write(hop, c, mark_of(hop, c, 1));
    end

    for (int reset_cluster = 0; reset_cluster < CLUSTERS - 1; reset_cluster++)
      for (int hop = reset_cluster + 1; hop < CLUSTERS; hop++)
        for (int write = 0; write < 2; write++) begin
          // The next trial's reset may come while the cluster still initializes after the last.
          for (int offset = write; offset <= 2 * (hop_latency(hop) + 3); offset += 3)
            core_trial(reset_cluster, hop, write[0], offset);
          wait_cycles(INIT_MAX_CYCLES + 8);
          check_settings(reset_cluster, "after its own rst_n");
          check_core_registers(reset_cluster, "after its own rst_n");
          for (int c = 0; c < 4; c++) coef_check(reset_cluster, c, "after its own rst_n");
        end

    // a cluster's own rst_n leaves the clusters east and west of it
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after the core resets");
      check_core_registers(hop, "after the core resets");
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // held_read: cluster 2 adapts on the model's stream and holds a COEF read in its gradient phase,
  // while rst_n of cluster 1, through which the read passed, comes and goes

  localparam int PROBE = 16;

  task automatic load_rows(string file, int count, output logic [31:0] rows [ROW_COUNT * NUM_COEF]);
    for (int i = 0; i < ROW_COUNT * NUM_COEF; i++) rows[i] = UNREAD;
    $readmemh({CASES, file}, rows);
    if (rows[0] === UNREAD || rows[count * NUM_COEF - 1] === UNREAD)
      fail($sformatf("%s: missing or shorter than %0d rows", file, count));
  endtask

  // The one row of the model's first-block table that equals the coefficients read back
  task automatic match_row(int hop, logic [31:0] values [NUM_COEF], output int row);
    logic [31:0] rows [ROW_COUNT * NUM_COEF];
    int hits;
    load_rows("adapt_s1_mu8.hex", ROW_COUNT, rows);
    hits = 0;
    row = -1;
    for (int r = 0; r < ROW_COUNT; r++) begin
      bit equal;
      equal = 1'b1;
      for (int c = 0; c < NUM_COEF; c++) if (rows[NUM_COEF * r + c] !== values[c]) equal = 1'b0;
      if (equal) begin
        hits++;
        row = r;
      end
    end
    if (hits != 1)
      fail($sformatf("cluster %0d: coefficients after its first block match %0d rows of adapt_s1_mu8.hex", hop, hits));
    else note($sformatf("cluster %0d: coefficients match the row of snapshot 0 at word %0d", hop, ROW_FIRST + row));
  endtask

  // Model's stream from word 0 in clusters 1 to 3, and ADAPT_EN of cluster hop set so that its snapshot 0
  // falls among the table's rows, on words 16 to 79
  task automatic start_model_block(int hop);
    u_stream.load({CASES, "stream.hex"}, STREAM_WORDS);
    between_edges();
    for (int k = 0; k < CLUSTERS; k++) begin
      set_stream_taps(k);
      u_stream.check[k] = 1'b1;
    end
    u_stream.table_start_cycle = cycle + 1;
    u_stream.source = SOURCE_TABLE;
    while (u_stream.table_index(hop) < 10) wait_cycles(1);
    write_register(hop, ADDR_CTRL, 1);
    note($sformatf("ADAPT_EN of cluster %0d written with its stream word %0d", hop, u_stream.table_index(hop)));
  endtask

  // A COEF read of cluster 2 in its gradient phase and a write to cluster 3 presented behind it,
  // with rst_n of cluster 1 at cycle reset_at, or hold_offset cycles after the read has passed into
  // cluster 2. The next read of cluster 2 must return its STATUS.
  task automatic held_trial(longint reset_at, int hold_offset, bit idle_after, output logic [31:0] held_value,
                            output longint response_cycle);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    logic [1:0] behind_resp;
    bit behind_done;
    longint behind_accepted;
    longint behind_answered;
    int arrivals;
    longint reset_cycle;
    string trial;

    arrivals = read_addresses[2];
    axi_edge();
    fork
      lane_read(2, coef_addr(PROBE), PLAIN, data, resp, done, accepted, answered);
      begin
        wait_cycles(6);
        lane_write(3, ADDR_MU, 32'h6, 4'hF, PLAIN, behind_resp, behind_done, behind_accepted, behind_answered);
      end
      begin
        while (read_addresses[2] == arrivals) axi_edge();
        if (reset_at >= 0) while (cycle < reset_at) wait_cycles(1);
        else wait_cycles(hold_offset);
        between_edges();
        reset_cycle = cycle;
        assert_core(1);
        wait_cycles(CORE_RESET_CYCLES);
        between_edges();
        release_core(1);
      end
    join
    held_value = data;
    response_cycle = read_response_cycle[2];
    trial = $sformatf("rst_n of cluster 1 %0d cycles after a COEF read reached cluster 2 and %0d before cluster 2 answered",
                      reset_cycle - read_address_cycle[2], response_cycle - reset_cycle);
    note($sformatf("%s: the read was answered after %0d cycles", trial, answered - accepted));
    if (!done || resp !== OKAY)
      fail($sformatf("%s: COEF read of cluster 2 done %0d, %s", trial, done, resp_name(resp)));
    if (answered - accepted <= 2 * hop_latency(2) + COEF_IDLE_LIMIT)
      fail($sformatf("%s: the COEF read did not wait for the gradient phase", trial));
    if (answered - accepted > 2 * hop_latency(2) + COEF_WAIT_LIMIT)
      fail($sformatf("%s: the COEF read took %0d cycles, limit %0d", trial, answered - accepted,
                     2 * hop_latency(2) + COEF_WAIT_LIMIT));
    if (!behind_done || behind_resp !== OKAY)
      fail($sformatf("%s: MU write to cluster 3 behind it: done %0d, %s", trial, behind_done, resp_name(behind_resp)));
    else if (behind_accepted <= answered)
      fail($sformatf("%s: the write behind the COEF read was accepted before the read ended", trial));
    mu_model[3] = 32'h6;

    // the next read of cluster 2 gets its own answer, and the coefficient stays until the next block ends
    read_register(2, ADDR_STATUS, data);
    if (data !== {31'b0, idle_after})
      fail($sformatf("%s: STATUS of cluster 2 read next: 0x%08h, expected 0x%08h", trial, data, {31'b0, idle_after}));
    read_register(2, coef_addr(PROBE), data);
    if (data !== held_value)
      fail($sformatf("%s: COEF[%0d] of cluster 2 returned 0x%08h when held and 0x%08h after", trial, PROBE, held_value,
                     data));
    wait_cycles(INIT_MAX_CYCLES);
  endtask

  task automatic test_held_read();
    logic [31:0] values [NUM_COEF];
    logic [31:0] peaks [64];
    logic [31:0] held_value;
    logic [31:0] data;
    longint response [3];
    longint unused;
    int row;

    power_on(2);
    for (int hop = 0; hop < CLUSTERS; hop++)
      if (hop != 2) for (int c = hop % 4; c < NUM_COEF; c += 4) coef_write(hop, c, mark_of(hop, c, 1));
    for (int hop = 0; hop < CLUSTERS; hop++) set_settings(hop, 0, 8, hop == 2 ? 0 : 5);

    // One block of cluster 2, whose read waits through rst_n of cluster 1 and returns the
    // coefficient after the update
    start_model_block(2);
    wait_status(2, 1'b0, 200);
    write_register(2, ADDR_CTRL, 0);
    while (cycle < write_address_cycle[2] + 128 + 700) wait_cycles(1);
    between_edges();
    u_stream.check[2] = 1'b0;
    held_trial(-1, 20, 1'b1, held_value, unused);
    wait_status(2, 1'b1, 4_000);
    blocks_model[2] = 1;
    events_model[2] = 1'b1;
    for (int c = 0; c < NUM_COEF; c++) begin
      read_register(2, coef_addr(c), values[c]);
      coef_model[2][c] = values[c];
    end
    match_row(2, values, row);
    if (held_value !== values[PROBE])
      fail($sformatf("COEF[%0d] of cluster 2 held through rst_n of cluster 1 returned 0x%08h, after the update 0x%08h",
                     PROBE, held_value, values[PROBE]));
    if (values[PROBE] === default_coef(PROBE)) note("the probe coefficient did not change in the block");
    for (int i = 0; i < 64; i++) peaks[i] = UNREAD;
    $readmemh({CASES, "peak_s1_mu8.hex"}, peaks);
    if (peaks[ROW_COUNT - 1] === UNREAD)
      fail($sformatf("peak_s1_mu8.hex: missing or shorter than %0d lines", ROW_COUNT));
    if (row >= 0) begin
      read_register(2, ADDR_GRAD_PEAK, data);
      if (data !== peaks[row])
        fail($sformatf("cluster 2 GRAD_PEAK after its block: 0x%06h, peak_s1_mu8.hex holds 0x%06h", data, peaks[row]));
    end
    read_register(2, ADDR_BLOCKS, data);
    if (data !== 32'h1) fail($sformatf("cluster 2 BLOCKS after its block: %0d", data));

    // cluster 1 back at its defaults, the others untouched
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after the held read");
      for (int c = hop % 4; c < NUM_COEF; c += 8) coef_check(hop, c, "after the held read");
    end
    check_core_registers(1, "after its rst_n");

    // Blocks back to back. Two holds with rst_n of cluster 1 in their middle date two block ends,
    // which give the time of the next answer, and the third rst_n is timed so that cluster 1's AXI
    // domain sees it as the answer passes through. ADAPT_EN is cleared in the third block, so that
    // no later block changes the coefficient before it is read again.
    write_register(2, ADDR_CTRL, 1);
    wait_status(2, 1'b0, 200);
    while (cycle < write_address_cycle[2] + 128 + 700) wait_cycles(1);
    held_trial(-1, 600, 1'b0, held_value, response[0]);
    while (cycle < response[0] + 800) wait_cycles(1);
    held_trial(-1, 1200, 1'b0, held_value, response[1]);
    write_register(2, ADDR_CTRL, 0);
    while (cycle < response[1] + 800) wait_cycles(1);
    held_trial(2 * response[1] - response[0] - 6, 0, 1'b1, held_value, response[2]);
    if (response[2] - response[1] != response[1] - response[0])
      fail($sformatf("blocks of cluster 2 ended %0d and %0d cycles apart", response[1] - response[0],
                     response[2] - response[1]));
    for (int c = 0; c < NUM_COEF; c++) coef_model[2][c] = 32'hx;

    // cluster 2's own rst_n ends its held read with SLVERR, which passes back as given
    write_register(2, ADDR_CTRL, 1);
    wait_status(2, 1'b0, 200);
    while (cycle < write_address_cycle[2] + 128 + 700) wait_cycles(1);
    held_own_reset();
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after cluster 2's own rst_n");
      for (int c = 0; c < NUM_COEF; c += 7) coef_check(hop, c, "after cluster 2's own rst_n");
    end
  endtask

  task automatic held_own_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    int arrivals;
    arrivals = read_addresses[2];
    fork
      lane_read(2, coef_addr(PROBE + 1), PATH, data, resp, done, accepted, answered);
      begin
        while (read_addresses[2] == arrivals) axi_edge();
        wait_cycles(300);
        between_edges();
        assert_core(2);
        wait_cycles(CORE_RESET_CYCLES);
        between_edges();
        release_core(2);
      end
    join
    if (!done || resp !== SLVERR || data !== 32'h0)
      fail($sformatf("COEF read held by cluster 2 at its own rst_n: done %0d, %s, 0x%08h, expected SLVERR and zero",
                     done, resp_name(resp), data));
    wait_cycles(INIT_MAX_CYCLES + 8);
    check_core_registers(2, "after its own rst_n in a block");
  endtask

  // ------------------------------------------------------------------------------------------
  // longest_wait: a write behind a COEF read that cluster 3 holds from the start of its gradient
  // phase

  // COEF reads of cluster 3 back to back from cycle from, until one waits: the accept time of the
  // last one answered at once and of the first one that waited, and that one's answer
  task automatic find_gradient_start(longint from, output longint last_quick, output longint first_wait,
                                     output longint held_answer);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    last_quick = -1;
    first_wait = -1;
    held_answer = -1;
    while (cycle < from) wait_cycles(1);
    for (int attempt = 0; attempt < 200 && first_wait < 0; attempt++) begin
      lane_read(3, coef_addr(attempt % NUM_COEF), PATH, data, resp, done, accepted, answered);
      if (!done || resp !== OKAY)
        fail($sformatf("COEF read of cluster 3 in a block: done %0d, %s", done, resp_name(resp)));
      if (answered - accepted <= 2 * hop_latency(3) + COEF_IDLE_LIMIT) last_quick = accepted;
      else begin
        first_wait = accepted;
        held_answer = answered;
      end
    end
    if (first_wait < 0) fail("no COEF read of cluster 3 waited for a gradient phase");
  endtask

  task automatic test_longest_wait();
    longint last_quick;
    longint first_wait;
    longint first_end;
    longint second_end;
    longint unused_quick;
    longint unused_wait;
    longint length;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    logic [1:0] behind_resp;
    bit behind_done;
    longint behind_accepted;
    longint behind_answered;
    longint presented;
    longint waited;
    int limit;

    power_on(3);

    // Blocks back to back at S = 1 in cluster 3. The first read that waits dates the start of the
    // gradient phase to within one read, and two block ends give the block length.
    write_register(3, ADDR_CTRL, 1);
    find_gradient_start(cycle, last_quick, first_wait, first_end);
    find_gradient_start(first_end + 1_000, unused_quick, unused_wait, second_end);
    length = second_end - first_end;
    note($sformatf("blocks of cluster 3 take %0d cycles; in the first, a read accepted at %0d was answered at once and one at %0d waited",
                   length, last_quick, first_wait));
    if (length < 128 + GRADIENT_CYCLES || length > 12_000) fail($sformatf("block length %0d cycles", length));

    // The held read is accepted where the first waiting read was, two blocks later, and a write to
    // cluster 3 is presented right behind it
    while (cycle < first_wait + 2 * length - 4) wait_cycles(1);
    fork
      lane_read(3, coef_addr(5), PLAIN, data, resp, done, accepted, answered);
      begin
        do axi_edge(); while (!(arvalid[0] === 1'b1 && arready[0] === 1'b1));
        wait_cycles(2);
        between_edges();
        presented = cycle;
        lane_write(3, ADDR_MU, 32'h5, 4'hF, PLAIN, behind_resp, behind_done, behind_accepted, behind_answered);
      end
    join
    waited = behind_answered - presented;
    note($sformatf("COEF read of cluster 3 held %0d cycles; the write behind it waited %0d cycles for its address handshake",
                   answered - accepted, behind_accepted - presented));
    if (!done || resp !== OKAY || answered - accepted <= 2 * hop_latency(3) + COEF_IDLE_LIMIT)
      fail($sformatf("the COEF read aimed at the gradient phase of cluster 3: done %0d, %s, answered after %0d cycles",
                     done, resp_name(resp), answered - accepted));
    if (answered - accepted > 2 * hop_latency(3) + COEF_WAIT_LIMIT)
      fail($sformatf("the held COEF read took %0d cycles, limit %0d", answered - accepted,
                     2 * hop_latency(3) + COEF_WAIT_LIMIT));
    if (!behind_done || behind_resp !== OKAY)
      fail($sformatf("MU write behind the held read: done %0d, %s", behind_done, resp_name(behind_resp)));
    else if (behind_answered - behind_accepted != 2 * hop_latency(3))
      fail($sformatf("MU write behind the held read took %0d cycles from its handshake, expected %0d",
                     behind_answered - behind_accepted, 2 * hop_latency(3)));
    mu_model[3] = 32'h5;

    // the transaction ahead ends at most COEF_WAIT_LIMIT after it reached the core, and both take
    // the lane's way there and back
    limit = COEF_WAIT_LIMIT + 4 * hop_latency(3) + 8;
    if (waited > limit) fail($sformatf("write behind a held COEF read waited %0d cycles, limit %0d", waited, limit));
    $display("FIGURE lane_held_read_cycles %0d", answered - accepted);
    $display("FIGURE lane_longest_wait_cycles %0d", waited);
    write_register(3, ADDR_CTRL, 0);
    wait_status(3, 1'b1, 4_000);
    events_model[3] = 1'b1;
    check_settings(3, "after the blocks");
  endtask

  // ------------------------------------------------------------------------------------------
  // min_resets: from a random start, every reset at its minimum length in each cycle of a COEF
  // access to each cluster, which crosses into that cluster's core and back

  localparam int SWEEP_TARGET = 5;
  localparam int SWEEP_OTHER = 9;

  task automatic sweep_trial(int kind, int hop, bit write, int offset);
    bit core;
    bit config_domain;
    logic [31:0] old_mark;
    logic [31:0] new_mark;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    logic [31:0] check_data;
    logic [1:0] check_resp;
    bit check_done;
    longint check_accepted;
    longint check_answered;
    bit transfer_over;
    logic [31:0] final_value;
    bit final_either;
    longint taken;
    string trial;

    core = kind != 1;
    config_domain = kind != 0;
    trial = $sformatf("%s %0d cycles into a COEF %s of cluster %0d", kinds[kind], offset, access_name(write), hop);
    old_mark = coef_model[hop][SWEEP_TARGET];
    new_mark = mark_of(hop, SWEEP_TARGET, offset % 16);
    if (new_mark === old_mark) new_mark += 32'h0000_0100;

    transfer_over = 1'b0;
    between_edges();
    fork
      begin
        if (write) lane_write(hop, coef_addr(SWEEP_TARGET), new_mark, 4'hF, PLAIN, resp, done, accepted, answered);
        else lane_read(hop, coef_addr(SWEEP_TARGET), PLAIN, data, resp, done, accepted, answered);
        taken = write ? write_address_cycle[hop] : read_address_cycle[hop];
        transfer_over = 1'b1;
      end
      begin
        wait_cycles(offset);
        between_edges();
        if (core) assert_core(hop);
        if (config_domain) assert_axi();
        fork
          begin
            wait_cycles(CORE_RESET_CYCLES);
            if (core) begin
              between_edges();
              release_core(hop);
            end
          end
          begin
            wait_cycles(2 * AXI_RESET_CYCLES);
            if (config_domain) begin
              between_edges();
              axi_rst_n = 1'b1;
            end
          end
        join
        if (!config_domain && !transfer_over) wait (transfer_over);
        lane_read(hop, coef_addr(SWEEP_OTHER), PLAIN, check_data, check_resp, check_done, check_accepted,
                  check_answered);
      end
    join

    // the next access after the release gets its own answer
    if (!check_done || check_resp !== OKAY || check_data !== coef_model[hop][SWEEP_OTHER])
      fail($sformatf("%s: next read done %0d, %s, 0x%08h, expected 0x%08h", trial, check_done, resp_name(check_resp),
                     check_data, coef_model[hop][SWEEP_OTHER]));

    // The outcome depends on where the access was when the reset reached the target's core, which
    // its handshake at the target's port dates.
    if (!done && !config_domain) fail($sformatf("%s: the access did not complete", trial));
    final_either = 1'b0;
    if (write) begin
      if (done && resp !== OKAY && !(resp === SLVERR && core))
        fail($sformatf("%s: write answered %s", trial, resp_name(resp)));
      if (core)
        final_value = done && resp === OKAY && taken > core_release_cycle[hop] ? new_mark : default_coef(SWEEP_TARGET);
      else if (done) final_value = new_mark;
      else begin
        final_value = old_mark;
        final_either = 1'b1;
      end
    end else begin
      if (done) begin
        if (resp === OKAY) begin
          logic [31:0] expected;
          expected = core && taken > core_release_cycle[hop] ? default_coef(SWEEP_TARGET) : old_mark;
          if (data !== expected) fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", trial, data, expected));
        end else if (resp === SLVERR) begin
          if (!core) fail($sformatf("%s: read answered SLVERR", trial));
          if (data !== 0) fail($sformatf("%s: SLVERR read returned data 0x%08h", trial, data));
        end else fail($sformatf("%s: read answered %s", trial, resp_name(resp)));
      end
      final_value = core ? default_coef(SWEEP_TARGET) : old_mark;
    end
    read_register(hop, coef_addr(SWEEP_TARGET), data);
    if (data !== final_value && !(final_either && data === new_mark))
      fail($sformatf("%s: COEF[%0d] = 0x%08h afterwards, expected 0x%08h", trial, SWEEP_TARGET, data, final_value));
    coef_model[hop][SWEEP_TARGET] = data;
  endtask

  // Settings of random clusters at random values, so that each reset meets another state
  task automatic random_state();
    int hop;
    hop = $urandom_range(CLUSTERS - 1, 0);
    set_settings(hop, $urandom_range(63, 0), $urandom_range(15, 0), $urandom_range(7, 0));
    if ($urandom_range(1, 0)) begin
      write_register(hop, ADDR_EVENTS, 32'h1);
      events_model[hop] = 1'b0;
    end
  endtask

  // The last cluster takes a reset in every cycle of its transfer, as the crossing there is the
  // farthest from the first cluster. Nearer clusters take one kind of reset in each cycle, the
  // kinds in turn. The plusarg access=read or access=write runs one kind of transfer alone.
  task automatic test_min_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    longint start;
    int length;
    int trials;
    string access;

    if (!$value$plusargs("access=%s", access)) access = "both";
    if (access != "both" && access != "read" && access != "write") fail($sformatf("unknown access %s", access));
    power_on($urandom_range(CLUSTERS - 1, 0));
    for (int hop = 0; hop < CLUSTERS; hop++) begin
      check_settings(hop, "after a start from random state");
      check_core_registers(hop, "after a start from random state");
      for (int c = 0; c < NUM_COEF; c += 9) coef_check(hop, c, "after a start from random state");
      coef_write(hop, SWEEP_OTHER, mark_of(hop, SWEEP_OTHER, 3));
    end

    trials = 0;
    for (int hop = 0; hop < CLUSTERS; hop++)
      for (int write = 0; write < 2; write++) begin
        if (access == (write ? "read" : "write")) continue;
        between_edges();
        start = cycle;
        if (write) lane_write(hop, coef_addr(SWEEP_TARGET), coef_model[hop][SWEEP_TARGET], 4'hF, PATH, resp, done,
                              accepted, answered);
        else lane_read(hop, coef_addr(SWEEP_TARGET), PATH, data, resp, done, accepted, answered);
        length = int'(answered - start);
        for (int kind = 0; kind < 3; kind++) begin
          for (int offset = 0; offset <= length + 1; offset++) begin
            if (hop < CLUSTERS - 1 && offset % 3 != kind) continue;
            if (trials % 7 == 0) random_state();
            sweep_trial(kind, hop, write[0], offset);
            trials++;
          end
          // the reset cleared the settings or left them
          check_settings(hop, $sformatf("after the %s sweep", kinds[kind]));
          if (kind != 1) coef_write(hop, SWEEP_OTHER, mark_of(hop, SWEEP_OTHER, 3));
        end
      end
    note($sformatf("%0d resets in transfers", trials));
  endtask

  // ------------------------------------------------------------------------------------------
  // responder: the first cluster's master port against a slave of the bench at seam 1, which answers
  // with every response code, takes the address and the data at different edges and holds its
  // readies and responses back. A request for cluster 1 to 3 reaches it with its hop count lowered.

  task automatic responder_access(bit write, int hop, logic [11:0] offset, logic [1:0] code, int delays);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    string what;

    value = {offset, 4'(delays), 14'(hop * 1000 + delays), code};
    u_responder.aw_delay = delays % 3;
    u_responder.w_delay = (delays / 3) % 3;
    u_responder.ar_delay = (delays + 1) % 4;
    u_responder.b_delay = delays % 4;
    u_responder.r_delay = (delays / 2) % 4;
    u_responder.write_response = code;
    u_responder.read_response = code;
    u_responder.read_value = ~value;
    what = $sformatf("%s for cluster %0d at 0x%03h answered %s by the responder (delays %0d)", access_name(write), hop,
                     offset, resp_name(code), delays);
    if (write) lane_write(hop, offset, value, 4'(delays + 1), PATH, resp, done, accepted, answered);
    else lane_read(hop, offset, PATH, data, resp, done, accepted, answered);
    if (!done || resp !== code) fail($sformatf("%s: done %0d, %s at the first cluster", what, done, resp_name(resp)));
    if (!write && data !== ~value) fail($sformatf("%s: data 0x%08h, expected 0x%08h", what, data, ~value));
    if (write && (u_responder.write_address !== lane_address(hop - 1, offset) || u_responder.write_value !== value ||
                  u_responder.write_strobe !== 4'(delays + 1)))
      fail($sformatf("%s: the responder took 0x%04h = 0x%08h (%b)", what, u_responder.write_address,
                     u_responder.write_value, u_responder.write_strobe));
    if (!write && u_responder.read_address !== lane_address(hop - 1, offset))
      fail($sformatf("%s: the responder took address 0x%04h", what, u_responder.read_address));
  endtask

  task automatic test_responder();
    int writes;
    int reads;

    power_on(0);
    writes = u_responder.writes;
    reads = u_responder.reads;
    for (int code = 0; code < 4; code++)
      for (int delays = 0; delays < 12; delays++) begin
        responder_access(1'b1, 1 + (delays % 3), 12'(4 * (code + 5 * delays)), 2'(code), delays);
        responder_access(1'b0, 1 + ((delays + code) % 3), 12'(4 * (code + 7 * delays) + 1), 2'(code), delays);
      end
    if (u_responder.writes - writes != 48 || u_responder.reads - reads != 48)
      fail($sformatf("the responder answered %0d writes and %0d reads, not 48 of each", u_responder.writes - writes,
                     u_responder.reads - reads));

    // the first cluster's own registers in between
    set_settings(0, 9, 2, 6);
    check_settings(0, "beside forwarded requests");
  endtask

endmodule
