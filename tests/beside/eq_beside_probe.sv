// Reset probe of the side-by-side build
//
// Each trial runs one undisturbed block and reads back the registers and one slice's
// coefficients, then asserts rst_n, axi_rst_n or both for 16 cycles at a chosen cycle of one
// phase of the update controller while register reads go on, and reads back again. The phase is
// read from the reference copy, and the wrapper compares the ports.
module eq_beside_probe;

  timeunit 1ns;
  timeprecision 1ps;

  import eq_tb_pkg::*;

  // update controller states, in the order of eq_update_ctrl's state_t
  localparam int INIT = 0;
  localparam int IDLE = 1;
  localparam int CAPTURE = 2;
  localparam int GRADIENT = 3;
  localparam int FUNNEL = 4;
  localparam int PHASES = 5;
  localparam string PHASE_NAME [PHASES] = '{"INIT", "IDLE", "CAPTURE", "GRADIENT", "FUNNEL"};
  localparam string KIND_NAME [3] = '{"rst_n", "axi_rst_n", "both resets"};

  localparam int HOLD_CYCLES = 16;
  localparam int IDLE_SPAN = 200;
  localparam longint PHASE_LIMIT = 40_000;

  // clocks, resets and ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic [191:0] sample_in;
  logic [47:0] overlap_in;
  logic [47:0] overlap_out;
  logic [255:0] eq_out;
  logic [4:0] scan_out;

  logic awvalid;
  logic awready;
  logic [11:0] awaddr;
  logic wvalid;
  logic wready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic bvalid;
  logic bready;
  logic [1:0] bresp;
  logic arvalid;
  logic arready;
  logic [11:0] araddr;
  logic rvalid;
  logic rready;
  logic [31:0] rdata;
  logic [1:0] rresp;

  longint cycle = 0;
  real period_ns = 1.0;
  int stride = 1;
  int mu = 12;
  int edge_cycles = 24;
  int spacing = 61;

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
    .scan_en       (1'b0),
    .scan_in       (5'b0),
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

  // axi_clk rises with every second rising edge of clk, as in the cluster's testbench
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

  // Phase of the reference copy, read after each rising edge. The INIT count restarts with the
  // core reset, so INIT is timed from the controller's own count.
  int phase = INIT;
  longint age = 0;
  int init_count = 0;
  bit core_running = 1'b0;
  longint block_starts = 0;
  int last_length [PHASES];

  always @(posedge clk) begin
    int now;
    #1ps;
    now = int'(dut.u_reference.u_update.state);
    if (now != phase) begin
      last_length[phase] = int'(age) + 1;
      age = 0;
    end else begin
      age++;
    end
    if (now == CAPTURE && phase != CAPTURE) block_starts++;
    phase = now;
    init_count = int'(dut.u_reference.u_update.count);
    core_running = dut.u_reference.u_update.rst_n === 1'b1;
  end

  // trial counts by kind and phase, the phase seen at each assertion
  int trials [3][PHASES];
  int landed [3][PHASES];
  int phase_length [PHASES];

  task automatic between_edges();
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    u_axi.write(address, data, 4'hF, resp, done, accepted, answered);
    if (!done || resp !== OKAY)
      fail($sformatf("write 0x%03h = 0x%08h: done %0d, resp %b", address, data, done, resp));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    u_axi.read(address, data, resp, done, accepted, answered);
    if (!done || resp !== OKAY) fail($sformatf("read 0x%03h: done %0d, resp %b", address, done, resp));
  endtask

  task automatic wait_phase(int target, longint target_age);
    longint start = cycle;
    forever begin
      @(posedge clk);
      #2ps;
      if (target == INIT ? (phase == INIT && core_running && init_count == target_age)
                         : (phase == target && age == target_age)) return;
      if (cycle - start > PHASE_LIMIT) begin
        fail($sformatf("%s cycle %0d not reached within %0d cycles", PHASE_NAME[target], target_age, PHASE_LIMIT));
        return;
      end
    end
  endtask

  task automatic wait_block_start(longint started);
    longint start = cycle;
    while (block_starts == started) begin
      @(posedge clk);
      #2ps;
      if (cycle - start > PHASE_LIMIT) begin
        fail($sformatf("no block started within %0d cycles", PHASE_LIMIT));
        return;
      end
    end
  endtask

  task automatic pulse(bit core, bit config_domain);
    between_edges();
    if (core) rst_n = 1'b0;
    if (config_domain) axi_rst_n = 1'b0;
    wait_cycles(HOLD_CYCLES);
    between_edges();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // registers and the coefficients of one slice, or of every slice
  task automatic read_back(int slice, bit all_slices = 1'b0);
    logic [31:0] data;
    read_register(ADDR_BLOCKS, data);
    read_register(ADDR_GRAD_PEAK, data);
    read_register(ADDR_STATUS, data);
    for (int k = all_slices ? 0 : slice; k <= (all_slices ? 7 : slice); k++) begin
      write_register(ADDR_READ_SLICE, k);
      for (int c = 0; c < NUM_COEF; c++) read_register(coef_addr(c), data);
    end
  endtask

  // One undisturbed block from wherever the last trial left the design, then its results
  task automatic clean_block(int slice, bit all_slices = 1'b0);
    logic [31:0] data;
    longint started;

    read_register(ADDR_STATUS, data);
    write_register(ADDR_STRIDE, stride - 1);
    write_register(ADDR_MU, mu);
    started = block_starts;
    write_register(ADDR_CTRL, 1);
    wait_block_start(started);
    write_register(ADDR_CTRL, 0);
    wait_phase(IDLE, 0);
    read_register(ADDR_BLOCKS, data);
    if (data == 0) fail("BLOCKS still 0 after a block");
    read_back(slice, all_slices);
  endtask

  // Register reads that run into the reset; a read cut by axi_rst_n ends without an answer
  bit polling = 1'b0;

  task automatic poll();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;
    int turn = 0;
    while (polling) begin
      case (turn % 4)
        0: u_axi.read(ADDR_BLOCKS, data, resp, done, accepted, answered);
        1: u_axi.read(ADDR_GRAD_PEAK, data, resp, done, accepted, answered);
        2: u_axi.read(ADDR_STATUS, data, resp, done, accepted, answered);
        default: u_axi.read(coef_addr(turn % NUM_COEF), data, resp, done, accepted, answered);
      endcase
      turn++;
    end
  endtask

  task automatic trial(int kind, int target, int offset, int slice);
    longint started;
    logic [1:0] resp;
    bit done;
    longint accepted;
    longint answered;

    clean_block(slice);
    case (target)
      INIT: pulse(1'b1, 1'b0);
      IDLE: begin
        started = block_starts;
        write_register(ADDR_CTRL, 1);
        wait_block_start(started);
        write_register(ADDR_CTRL, 0);
      end
      default: ;
    endcase

    polling = 1'b1;
    fork
      // the reset may cut this write
      begin
        if (target != INIT && target != IDLE) u_axi.write(ADDR_CTRL, 1, 4'hF, resp, done, accepted, answered);
        poll();
      end
      begin
        wait_phase(target, offset);
        between_edges();
        if (phase == target) landed[kind][target]++;
        trials[kind][target]++;
        note($sformatf("%s asserted in %s cycle %0d (seen %s)", KIND_NAME[kind], PHASE_NAME[target], offset,
                       PHASE_NAME[phase]));
        if (kind != 1) rst_n = 1'b0;
        if (kind != 0) axi_rst_n = 1'b0;
        wait_cycles(HOLD_CYCLES);
        between_edges();
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        polling = 1'b0;
      end
    join

    // what the reset left, before the next block rewrites it
    read_back(slice);
  endtask

  // first and last cycles of a phase, and a sparse middle
  function automatic bit chosen(int offset, int length);
    return offset < edge_cycles || offset >= length - edge_cycles || (offset - edge_cycles) % spacing == spacing - 1;
  endfunction

  // length of each phase in one block, from the reference copy
  task automatic measure_phases();
    longint started;
    write_register(ADDR_STRIDE, stride - 1);
    write_register(ADDR_MU, mu);
    started = block_starts;
    write_register(ADDR_CTRL, 1);
    wait_block_start(started);
    write_register(ADDR_CTRL, 0);
    wait_phase(IDLE, 0);
    phase_length[INIT] = NUM_COEF;
    phase_length[IDLE] = IDLE_SPAN;
    for (int target = CAPTURE; target <= FUNNEL; target++) begin
      phase_length[target] = last_length[target];
      note($sformatf("%s lasts %0d cycles at S = %0d", PHASE_NAME[target], phase_length[target], stride));
    end
  endtask

  initial begin
    int count;

    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("mu=%d", mu));
    void'($value$plusargs("edge=%d", edge_cycles));
    void'($value$plusargs("spacing=%d", spacing));
    note($sformatf("reset probe, S = %0d, MU = %0d, first and last %0d cycles of each phase and every %0d between",
                   stride, mu, edge_cycles, spacing));

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(24);
    between_edges();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    measure_phases();

    count = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int target = 0; target < PHASES; target++)
        for (int offset = 0; offset < phase_length[target]; offset++)
          if (chosen(offset, phase_length[target])) begin
            trial(kind, target, offset, count % 8);
            count++;
          end

    clean_block(0, 1'b1);
    clean_block(0, 1'b1);

    for (int kind = 0; kind < 3; kind++)
      for (int target = 0; target < PHASES; target++) begin
        note($sformatf("%s in %s: %0d resets, %0d seen in that phase", KIND_NAME[kind], PHASE_NAME[target],
                       trials[kind][target], landed[kind][target]));
        if (trials[kind][target] == 0 || landed[kind][target] != trials[kind][target])
          fail($sformatf("%s: %0d resets aimed at %s, %0d landed there", KIND_NAME[kind], trials[kind][target],
                         PHASE_NAME[target], landed[kind][target]));
      end
    note($sformatf("%0d resets over %0d cycles", count, cycle));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in the reset probe", errors);
    $finish;
  end

endmodule
