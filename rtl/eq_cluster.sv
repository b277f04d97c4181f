// Luganville-EQ equalizer cluster
//
// Eight slices, one per time step, sit between the sample registers in the south strip and the
// output registers in the north strip. The north strip also holds a station above each slice, the
// gradient funnel and update controller at the centre, and the configuration port on axi_clk. The
// configuration port forwards requests for clusters further east out of its master port, whose
// registers stand at the east edge, and passes the AXI reset on.
module eq_cluster
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        axi_clk,
  input  logic                        axi_rst_n,
  output logic                        axi_rst_out_n,

  input  logic [191:0]                sample_in,
  input  logic [47:0]                 overlap_in,
  output logic [255:0]                eq_out,
  output logic [47:0]                 overlap_out,

  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [13:0]                 s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [13:0]                 s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,
  output logic [13:0]                 m_axi_awaddr,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,
  output logic [31:0]                 m_axi_wdata,
  output logic [3:0]                  m_axi_wstrb,
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,
  input  logic [1:0]                  m_axi_bresp,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  output logic [13:0]                 m_axi_araddr,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,
  input  logic [31:0]                 m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,

  input  logic                        scan_en,
  input  logic [CLUSTER_CHAINS-1:0]   scan_in,
  output logic [CLUSTER_CHAINS-1:0]   scan_out
);

  localparam int WINDOW_BITS = 12 * SAMPLE_BITS;
  localparam int SLICE_OUT_BITS = 4 * OUT_BITS;

  // resets
  logic                              core_reset_n;
  logic                              axi_reset_in_core_n;
  logic                              axi_reset_n;
  logic                              core_reset_in_axi_n;
  logic                              axi_reset_sync_n;
  logic                              master_reset_sync_n;

  // datapath
  logic [8*WINDOW_BITS-1:0]          windows;
  logic [8*SLICE_OUT_BITS-1:0]       slice_out;

  // update buses
  logic [CTL_BITS-1:0]               ctl;
  logic                              ctl_changed;
  logic [COEF_BITS-1:0]              bcast;
  logic [8*COEF_BITS-1:0]            lanes;
  logic [7:0]                        lane_valid;
  logic                              result_valid;
  logic [COEF_BITS-1:0]              result;
  logic                              step_valid;
  logic [COEF_BITS-1:0]              step;
  logic [3:0]                        block_mu;

  // configuration
  logic                              adapt_en;
  logic [5:0]                        stride;
  logic [3:0]                        mu;
  logic [2:0]                        read_slice;
  logic                              init_done;
  logic                              status_idle;
  logic [15:0]                       blocks;
  logic [GRADIENT_BITS-1:0]          gradient;
  logic [GRADIENT_BITS-1:0]          grad_peak;

  // forwarder
  logic                              forward_start;
  logic                              forward_write;
  logic [13:0]                       forward_address;
  logic [31:0]                       forward_data;
  logic [3:0]                        forward_strobe;
  logic                              forward_done;
  logic [1:0]                        forward_response;
  logic [31:0]                       forward_read_data;

  // crossing
  logic                              phase;
  logic                              request_valid;
  logic [1:0]                        request_tag;
  logic                              request_write;
  logic [6:0]                        request_index;
  logic [COEF_BITS-1:0]              request_data;
  logic                              answer_valid;
  logic [1:0]                        answer_tag;
  logic                              answer_error;
  logic [COEF_BITS-1:0]              answer_data;
  logic                              request;
  logic                              answer_load;
  logic                              answer_load_error;

  // scan
  logic [SLICE_CHAINS-1:0]           chains [9];
  logic                              unused_scan_in;

  eq_cluster_resets u_resets (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .core_reset_n        (core_reset_n),
    .axi_reset_in_core_n (axi_reset_in_core_n),
    .axi_reset_n         (axi_reset_n),
    .core_reset_in_axi_n (core_reset_in_axi_n),
    .axi_reset_sync_n    (axi_reset_sync_n),
    .master_reset_sync_n (master_reset_sync_n)
  );

  // The next cluster's AXI reset asserts with ours at once and is released one synchronizer later.
  assign axi_rst_out_n = master_reset_sync_n;

  // south strip
  eq_cluster_samples u_samples (
    .clk         (clk),
    .sample_in   (sample_in),
    .overlap_in  (overlap_in),
    .overlap_out (overlap_out),
    .windows     (windows)
  );

  // slices and their stations
  assign chains[0] = scan_in[SLICE_CHAINS-1:0];

  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic                 slice_rst_n;
    logic [CTL_BITS-1:0]  slice_ctl;
    logic [COEF_BITS-1:0] slice_bcast;
    logic [COEF_BITS-1:0] grad_out;
    logic                 grad_valid;

    eq_slice u_slice (
      .clk        (clk),
      .rst_n      (slice_rst_n),
      .window_in  (windows[k*WINDOW_BITS +: WINDOW_BITS]),
      .slice_out  (slice_out[k*SLICE_OUT_BITS +: SLICE_OUT_BITS]),
      .grad_out   (grad_out),
      .grad_valid (grad_valid),
      .bcast_in   (slice_bcast),
      .ctl_in     (slice_ctl),
      .scan_en    (scan_en),
      .scan_in    (chains[k]),
      .scan_out   (chains[k+1])
    );

    eq_cluster_station u_station (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .ctl         (ctl),
      .ctl_changed (ctl_changed),
      .bcast       (bcast),
      .slice_rst_n (slice_rst_n),
      .slice_ctl   (slice_ctl),
      .slice_bcast (slice_bcast),
      .grad_out    (grad_out),
      .grad_valid  (grad_valid),
      .lane        (lanes[k*COEF_BITS +: COEF_BITS]),
      .lane_valid  (lane_valid[k])
    );
  end

  // The top's own flops join the chains in the layout, so chain 4 is left open here.
  assign scan_out[SLICE_CHAINS-1:0] = chains[8];
  assign scan_out[CLUSTER_CHAINS-1] = 1'b0;
  assign unused_scan_in = scan_in[CLUSTER_CHAINS-1];

  // north strip
  eq_cluster_outputs u_outputs (
    .clk       (clk),
    .slice_out (slice_out),
    .eq_out    (eq_out)
  );

  eq_cluster_funnel u_funnel (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .lanes        (lanes),
    .lane_valid   (lane_valid),
    .read_slice   (read_slice),
    .mu           (block_mu),
    .result_valid (result_valid),
    .result       (result),
    .step_valid   (step_valid),
    .step         (step),
    .gradient     (gradient)
  );

  eq_update_ctrl u_update (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .axi_reset_n   (axi_reset_in_core_n),
    .scan_en       (scan_en),
    .adapt_en      (adapt_en),
    .stride        (stride),
    .mu            (mu),
    .request       (request),
    .request_write (request_write),
    .request_index (request_index),
    .request_data  (request_data),
    .answer        (answer_load),
    .answer_error  (answer_load_error),
    .result_valid  (result_valid),
    .step_valid    (step_valid),
    .step          (step),
    .gradient      (gradient),
    .block_mu      (block_mu),
    .ctl           (ctl),
    .ctl_changed   (ctl_changed),
    .bcast         (bcast),
    .init_done     (init_done),
    .idle          (status_idle),
    .blocks        (blocks),
    .grad_peak     (grad_peak)
  );

  eq_axi_crossing u_crossing (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .axi_reset_n       (axi_reset_in_core_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .request_valid     (request_valid),
    .request_tag       (request_tag),
    .answer_valid      (answer_valid),
    .answer_tag        (answer_tag),
    .answer_error      (answer_error),
    .answer_data       (answer_data),
    .request           (request),
    .answer_load       (answer_load),
    .answer_load_error (answer_load_error),
    .result            (result)
  );

  // configuration port
  eq_axi_slave u_axi (
    .axi_clk          (axi_clk),
    .axi_reset_n      (axi_reset_n),
    .core_reset_n     (core_reset_in_axi_n),
    .axi_reset_sync_n (axi_reset_sync_n),
    .scan_en          (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .init_done        (init_done),
    .status_idle      (status_idle),
    .blocks           (blocks),
    .grad_peak        (grad_peak),
    .adapt_en         (adapt_en),
    .stride           (stride),
    .mu               (mu),
    .read_slice       (read_slice),
    .forward_start    (forward_start),
    .forward_write    (forward_write),
    .forward_address  (forward_address),
    .forward_data     (forward_data),
    .forward_strobe   (forward_strobe),
    .forward_done     (forward_done),
    .forward_response (forward_response),
    .forward_read_data (forward_read_data),
    .phase            (phase),
    .request_valid    (request_valid),
    .request_tag      (request_tag),
    .request_write    (request_write),
    .request_index    (request_index),
    .request_data     (request_data),
    .answer_valid     (answer_valid),
    .answer_tag       (answer_tag),
    .answer_error     (answer_error),
    .answer_data      (answer_data)
  );

  // master port at the east edge
  eq_axi_forward u_forward (
    .axi_clk          (axi_clk),
    .axi_reset_n      (axi_reset_n),
    .axi_reset_sync_n (master_reset_sync_n),
    .scan_en          (scan_en),
    .start            (forward_start),
    .write            (forward_write),
    .address          (forward_address),
    .data             (forward_data),
    .strobe           (forward_strobe),
    .done             (forward_done),
    .response         (forward_response),
    .read_data        (forward_read_data),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp)
  );

endmodule
