// AXI4-Lite slave that stands in for the next cluster at a master port, with set delays and responses
module eq_axi_responder (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        awvalid,
  output logic        awready,
  input  logic [13:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [13:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // Outputs change a little after the edge, as the bench's master does.
  localparam realtime HOLD = 0.1;

  // axi_clk cycles from a valid to its ready, and from the request to the response
  int aw_delay = 0;
  int w_delay = 0;
  int ar_delay = 0;
  int b_delay = 0;
  int r_delay = 0;
  logic [1:0] write_response = 2'b00;
  logic [1:0] read_response = 2'b00;
  logic [31:0] read_value = 32'h0;

  // the last requests taken
  int writes = 0;
  int reads = 0;
  logic [13:0] write_address = '0;
  logic [31:0] write_value = '0;
  logic [3:0] write_strobe = '0;
  logic [13:0] read_address = '0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = 32'h0;
    rresp = 2'b00;
  end

  // A reset drops every output at once, as a cluster's do.
  always @(negedge axi_rst_n) begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    arready = 1'b0;
    rvalid = 1'b0;
  end

  // write: address and data, each taken after its own delay, then the response
  initial forever begin
    bit address_taken;
    bit data_taken;
    int address_wait;
    int data_wait;
    @(posedge axi_clk);
    if (axi_rst_n !== 1'b1 || !(awvalid === 1'b1 || wvalid === 1'b1)) continue;
    address_taken = 1'b0;
    data_taken = 1'b0;
    address_wait = aw_delay;
    data_wait = w_delay;
    while (axi_rst_n === 1'b1 && !(address_taken && data_taken)) begin
      #HOLD;
      awready = !address_taken && awvalid === 1'b1 && address_wait <= 0;
      wready = !data_taken && wvalid === 1'b1 && data_wait <= 0;
      if (!address_taken && awvalid === 1'b1) address_wait--;
      if (!data_taken && wvalid === 1'b1) data_wait--;
      @(posedge axi_clk);
      if ((awvalid & awready) === 1'b1) begin
        address_taken = 1'b1;
        write_address = awaddr;
      end
      if ((wvalid & wready) === 1'b1) begin
        data_taken = 1'b1;
        write_value = wdata;
        write_strobe = wstrb;
      end
    end
    #HOLD;
    awready = 1'b0;
    wready = 1'b0;
    if (axi_rst_n !== 1'b1) continue;
    repeat (b_delay) @(posedge axi_clk);
    #HOLD;
    bresp = write_response;
    bvalid = 1'b1;
    do @(posedge axi_clk); while (axi_rst_n === 1'b1 && bready !== 1'b1);
    #HOLD;
    bvalid = 1'b0;
    if (axi_rst_n === 1'b1) writes++;
  end

  // read: the address after its delay, then the data
  initial forever begin
    int address_wait;
    @(posedge axi_clk);
    if (axi_rst_n !== 1'b1 || arvalid !== 1'b1) continue;
    address_wait = ar_delay;
    while (axi_rst_n === 1'b1 && !((arvalid & arready) === 1'b1)) begin
      #HOLD;
      arready = arvalid === 1'b1 && address_wait <= 0;
      address_wait--;
      @(posedge axi_clk);
    end
    read_address = araddr;
    #HOLD;
    arready = 1'b0;
    if (axi_rst_n !== 1'b1) continue;
    repeat (r_delay) @(posedge axi_clk);
    #HOLD;
    rdata = read_value;
    rresp = read_response;
    rvalid = 1'b1;
    do @(posedge axi_clk); while (axi_rst_n === 1'b1 && rready !== 1'b1);
    #HOLD;
    rvalid = 1'b0;
    if (axi_rst_n === 1'b1) reads++;
  end

endmodule
