// Reset synchronizers and the registered resets of both clock domains
module eq_cluster_resets (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  output logic core_reset_n,
  output logic axi_reset_in_core_n,
  output logic axi_reset_n,
  output logic core_reset_in_axi_n,
  output logic axi_reset_sync_n,
  output logic master_reset_sync_n
);

  logic       core_reset_sync_n;
  logic [1:0] core_stages;
  logic [1:0] axi_in_core_stages;
  logic [1:0] axi_stages;
  logic [1:0] core_in_axi_stages;

  // synchronizers
  eq_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_sync_n)
  );

  eq_reset_sync u_axi_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_reset_sync_n)
  );

  // A second AXI synchronizer stands by the master port at the east edge, for its valid and ready
  // outputs and the next cluster's reset, so that no path from the west one crosses the die into
  // those outputs, whose hold padding would then delay it too.
  eq_reset_sync u_master_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (master_reset_sync_n)
  );

  // core domain
  always_ff @(posedge clk) begin
    core_stages <= {core_stages[0], core_reset_sync_n};
    axi_in_core_stages <= {axi_in_core_stages[0], axi_reset_sync_n};
  end

  // AXI domain
  always_ff @(posedge axi_clk) begin
    axi_stages <= {axi_stages[0], axi_reset_sync_n};
    core_in_axi_stages <= {core_in_axi_stages[0], core_reset_sync_n};
  end

  assign core_reset_n = core_stages[1];
  assign axi_reset_in_core_n = axi_in_core_stages[1];
  assign axi_reset_n = axi_stages[1];
  assign core_reset_in_axi_n = core_in_axi_stages[1];

endmodule
