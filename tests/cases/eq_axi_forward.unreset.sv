// AXI4-Lite master that forwards a request to the next cluster of the lane, with its handshake
// state left out of the reset: a bad input of the four-state reset check
//
// The slave starts a request whose hop count is not zero, and we drive it on the master port from
// registers beside the east edge, with the hop count already lowered. The response is taken into
// registers here as well and handed back as a one-cycle done, so that no path runs from one port
// to another. Readies are raised with the request, since the next cluster answers only after both
// of its handshakes. Only the AXI reset ends a forwarded request.
module eq_axi_forward (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        axi_reset_sync_n,
  input  logic        scan_en,

  // request from the slave
  input  logic        start,
  input  logic        write,
  input  logic [13:0] address,
  input  logic [31:0] data,
  input  logic [3:0]  strobe,

  // response to the slave
  output logic        done,
  output logic [1:0]  response,
  output logic [31:0] read_data,

  // AXI4-Lite master
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [13:0] m_axi_awaddr,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  output logic [31:0] m_axi_wdata,
  output logic [3:0]  m_axi_wstrb,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  input  logic [1:0]  m_axi_bresp,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [13:0] m_axi_araddr,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  input  logic [31:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp
);

  logic        awvalid;
  logic        wvalid;
  logic        arvalid;
  logic        bready;
  logic        rready;
  logic        busy;
  logic        write_response;
  logic        read_response;
  logic        control_enable;
  logic        control_clk;
  logic        request_clk;
  logic        response_enable;
  logic        response_clk;
  logic        read_data_clk;
  logic [13:0] request_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign write_response = m_axi_bvalid && bready;
  assign read_response = m_axi_rvalid && rready;
  assign busy = awvalid || wvalid || arvalid || bready || rready || done;

  // handshake state
  assign control_enable = start || busy || !axi_reset_n;

  eq_clock_gate u_control_gate (
    .clk       (axi_clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (start) begin
      awvalid <= write;
      wvalid <= write;
      arvalid <= !write;
      bready <= write;
      rready <= !write;
      done <= 1'b0;
    end else begin
      if (m_axi_awready) begin
        awvalid <= 1'b0;
      end
      if (m_axi_wready) begin
        wvalid <= 1'b0;
      end
      if (m_axi_arready) begin
        arvalid <= 1'b0;
      end
      if (write_response) begin
        bready <= 1'b0;
      end
      if (read_response) begin
        rready <= 1'b0;
      end
      done <= write_response || read_response;
    end
  end

  // request
  eq_clock_gate u_request_gate (
    .clk       (axi_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= address;
    write_data <= data;
    write_strobe <= strobe;
  end

  // response
  assign response_enable = write_response || read_response;

  eq_clock_gate u_response_gate (
    .clk       (axi_clk),
    .enable    (response_enable),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= read_response ? m_axi_rresp : m_axi_bresp;
  end

  eq_clock_gate u_read_data_gate (
    .clk       (axi_clk),
    .enable    (read_response),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= m_axi_rdata;
  end

  // Valid and ready fall with the master port's own reset synchronizer, as at the slave.
  assign m_axi_awvalid = awvalid && axi_reset_sync_n;
  assign m_axi_wvalid = wvalid && axi_reset_sync_n;
  assign m_axi_arvalid = arvalid && axi_reset_sync_n;
  assign m_axi_bready = bready && axi_reset_sync_n;
  assign m_axi_rready = rready && axi_reset_sync_n;
  assign m_axi_awaddr = request_address;
  assign m_axi_araddr = request_address;
  assign m_axi_wdata = write_data;
  assign m_axi_wstrb = write_strobe;

endmodule
