// AXI4-Lite slave and configuration registers
//
// One transaction runs at a time. A waiting read or write is first granted a registered ready,
// and then decoded from the latched address. When both wait, the kind not granted last goes
// first, so that neither waits behind more than one transaction of the other. A request whose hop
// count (address bits 13:12) is not zero goes to the forwarder, and the slave holds the port until
// its response comes back, whatever the core does.
// Register accesses end in this domain. A coefficient access becomes a tagged request to the
// core, and the slave waits for the answer with that tag or for a core reset.
// EVENTS.BLOCK_DONE (0x01C) is set when the count of blocks, as this domain sees it, changes
// while the core's initialization is done, and cleared by a write of 1.
module eq_axi_slave
  import eq_pkg::*;
(
  input  logic                 axi_clk,
  input  logic                 axi_reset_n,
  input  logic                 core_reset_n,
  input  logic                 axi_reset_sync_n,
  input  logic                 scan_en,

  // AXI4-Lite
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [13:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [13:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // core status
  input  logic                 init_done,
  input  logic                 status_idle,
  input  logic [15:0]          blocks,
  input  logic [GRADIENT_BITS-1:0] grad_peak,

  // configuration
  output logic                 adapt_en,
  output logic [5:0]           stride,
  output logic [3:0]           mu,
  output logic [2:0]           read_slice,

  // forwarder
  output logic                 forward_start,
  output logic                 forward_write,
  output logic [13:0]          forward_address,
  output logic [31:0]          forward_data,
  output logic [3:0]           forward_strobe,
  input  logic                 forward_done,
  input  logic [1:0]           forward_response,
  input  logic [31:0]          forward_read_data,

  // crossing
  output logic                 phase,
  output logic                 request_valid,
  output logic [1:0]           request_tag,
  output logic                 request_write,
  output logic [6:0]           request_index,
  output logic [COEF_BITS-1:0] request_data,
  input  logic                 answer_valid,
  input  logic [1:0]           answer_tag,
  input  logic                 answer_error,
  input  logic [COEF_BITS-1:0] answer_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ACCEPT,
    WRITE_ACCEPT,
    DECODE,
    WAIT,
    RESPOND,
    FORWARD
  } state_t;

  state_t      state;
  logic        read_ready;
  logic        write_ready;
  logic        write_turn;
  logic        read_grant;
  logic        write_grant;
  logic        bvalid;
  logic        rvalid;
  logic        error;
  logic [11:2] word;
  logic        misaligned;
  logic        strobe_full;
  logic        write;
  logic [31:0] data;
  logic        port_open;
  logic        coef_hit;
  logic        register_hit;
  logic        writable;
  logic        access_error;
  logic        launch;
  logic        answer_taken;
  logic        read_handshake;
  logic        write_handshake;
  logic [31:0] register_value;
  logic        data_load;
  logic [31:0] data_next;
  logic        data_enable;
  logic        data_clk;
  logic        config_load;
  logic        config_enable;
  logic        config_clk;
  logic        events_hit;
  logic        events_clear;
  logic        blocks_seen;
  logic        block_done;
  logic [1:0]  hop;
  logic [1:0]  byte_offset;
  logic [3:0]  strobe;
  logic        own;
  logic        address_enable;
  logic        address_clk;
  logic        response_low;
  logic        response_low_enable;
  logic        response_low_clk;

  // decode
  assign own = hop == 2'd0;
  assign coef_hit = (word[11:10] == 2'b01) && (word[9:2] < 8'(NUM_COEF));
  assign register_hit = (word[11:5] == '0) && (word[4:2] <= 3'd6);
  assign events_hit = (word[11:2] == 10'd7);
  assign writable = (word[4:2] != 3'd1) && (word[4:2] != 3'd5) && (word[4:2] != 3'd6);
  assign access_error = misaligned || !(coef_hit || register_hit || events_hit) ||
                        (write && (!strobe_full || (register_hit && !writable)));
  assign launch = (state == DECODE) && own && coef_hit && !access_error && core_reset_n;
  assign answer_taken = answer_valid && (answer_tag == request_tag);

  always_comb begin
    case (word[4:2])
      3'd0: register_value = {31'd0, adapt_en};
      3'd1: register_value = {31'd0, status_idle};
      3'd2: register_value = {26'd0, stride};
      3'd3: register_value = {28'd0, mu};
      3'd4: register_value = {29'd0, read_slice};
      3'd5: register_value = {16'd0, blocks};
      3'd6: register_value = {(32 - GRADIENT_BITS)'(0), grad_peak};
      default: register_value = {31'd0, block_done};  // 3'd7: EVENTS
    endcase
  end

  // handshakes
  assign port_open = axi_reset_n && core_reset_n && init_done;
  assign write_grant = port_open && s_axi_awvalid && s_axi_wvalid && (write_turn || !s_axi_arvalid);
  assign read_grant = port_open && s_axi_arvalid && !write_grant;
  assign read_handshake = (state == READ_ACCEPT) && s_axi_arvalid && core_reset_n;
  assign write_handshake = (state == WRITE_ACCEPT) && s_axi_awvalid && s_axi_wvalid && core_reset_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      state <= IDLE;
      read_ready <= 1'b0;
      write_ready <= 1'b0;
      write_turn <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      request_valid <= 1'b0;
      request_tag <= '0;
      error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (read_grant) begin
            state <= READ_ACCEPT;
            read_ready <= 1'b1;
            write_turn <= 1'b1;
          end else if (write_grant) begin
            state <= WRITE_ACCEPT;
            write_ready <= 1'b1;
            write_turn <= 1'b0;
          end
        end

        READ_ACCEPT: begin
          if (read_handshake) begin
            state <= DECODE;
            read_ready <= 1'b0;
          end else if (!core_reset_n) begin
            state <= IDLE;
            read_ready <= 1'b0;
          end
        end

        WRITE_ACCEPT: begin
          if (write_handshake) begin
            state <= DECODE;
            write_ready <= 1'b0;
          end else if (!core_reset_n) begin
            state <= IDLE;
            write_ready <= 1'b0;
          end
        end

        DECODE: begin
          if (!own) begin
            state <= FORWARD;
          end else if (launch) begin
            state <= WAIT;
            request_valid <= 1'b1;
            request_tag <= request_tag + 2'd1;
          end else begin
            state <= RESPOND;
            bvalid <= write;
            rvalid <= !write;
            error <= access_error || coef_hit;
          end
        end

        WAIT: begin
          request_valid <= 1'b0;
          if (!core_reset_n || answer_taken) begin
            state <= RESPOND;
            bvalid <= write;
            rvalid <= !write;
            error <= !core_reset_n || answer_error;
          end
        end

        FORWARD: begin
          if (forward_done) begin
            state <= RESPOND;
            bvalid <= write;
            rvalid <= !write;
            error <= forward_response[1];
          end
        end

        RESPOND: begin
          if (write ? s_axi_bready : s_axi_rready) begin
            state <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address
  always_ff @(posedge axi_clk) begin
    if (read_handshake) begin
      word <= s_axi_araddr[11:2];
      misaligned <= s_axi_araddr[1:0] != 2'd0;
      write <= 1'b0;
    end else if (write_handshake) begin
      word <= s_axi_awaddr[11:2];
      misaligned <= s_axi_awaddr[1:0] != 2'd0;
      strobe_full <= s_axi_wstrb == 4'hF;
      write <= 1'b1;
    end
  end

  // The write data stays here as the request's data, and read data replaces it at the response.
  always_comb begin
    data_load = 1'b0;
    data_next = s_axi_wdata;
    if (write_handshake) begin
      data_load = 1'b1;
    end else if ((state == DECODE) && own && !launch && !write) begin
      data_load = 1'b1;
      data_next = (access_error || coef_hit) ? '0 : register_value;
    end else if ((state == WAIT) && !write && (!core_reset_n || answer_taken)) begin
      data_load = 1'b1;
      data_next = core_reset_n ? answer_data : '0;
    end else if ((state == FORWARD) && !write && forward_done) begin
      data_load = 1'b1;
      data_next = forward_read_data;
    end
  end

  assign data_enable = data_load || !axi_reset_n;

  eq_clock_gate u_data_gate (
    .clk       (axi_clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= data_next;
  end

  // configuration registers
  assign config_load = (state == DECODE) && own && write && register_hit && !access_error;
  assign config_enable = config_load || !axi_reset_n || !core_reset_n;

  eq_clock_gate u_config_gate (
    .clk       (axi_clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axi_reset_n) begin
      adapt_en <= 1'b0;
      stride <= '0;
      mu <= 4'd8;
      read_slice <= '0;
    end else begin
      if (!core_reset_n) begin
        adapt_en <= 1'b0;
      end else if (config_load && (word[4:2] == 3'd0)) begin
        adapt_en <= data[0];
      end
      if (config_load && (word[4:2] == 3'd2)) begin
        stride <= data[5:0];
      end
      if (config_load && (word[4:2] == 3'd3)) begin
        mu <= data[3:0];
      end
      if (config_load && (word[4:2] == 3'd4)) begin
        read_slice <= data[2:0];
      end
    end
  end

  // EVENTS.BLOCK_DONE. The count's low bit is sampled every cycle and has no reset, so that no reset
  // makes a change of it. The core reset returns the count to 0 on the same core edge on which
  // init_done falls, so init_done masks that return whichever clk edge the reset reaches first.
  // A block that meets a clear wins.
  assign events_clear = (state == DECODE) && own && write && events_hit && !access_error && data[0];

  always_ff @(posedge axi_clk) begin
    blocks_seen <= blocks[0];
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      block_done <= 1'b0;
    end else if (init_done && (blocks[0] != blocks_seen)) begin
      block_done <= 1'b1;
    end else if (events_clear) begin
      block_done <= 1'b0;
    end
  end

  // phase for the core
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // hop count, byte offset and strobes, kept for a forwarded request
  assign address_enable = read_handshake || write_handshake;

  eq_clock_gate u_address_gate (
    .clk       (axi_clk),
    .enable    (address_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (read_handshake) begin
      hop <= s_axi_araddr[13:12];
      byte_offset <= s_axi_araddr[1:0];
    end else begin
      hop <= s_axi_awaddr[13:12];
      byte_offset <= s_axi_awaddr[1:0];
      strobe <= s_axi_wstrb;
    end
  end

  assign forward_start = (state == DECODE) && !own;
  assign forward_write = write;
  assign forward_address = {hop - 2'd1, word, byte_offset};
  assign forward_data = data;
  assign forward_strobe = strobe;

  // Bit 0 of a forwarded response comes back as it was given, and our own responses have it 0.
  assign response_low_enable = ((state == DECODE) && own) || ((state == FORWARD) && forward_done) ||
                               !axi_reset_n;

  eq_clock_gate u_response_low_gate (
    .clk       (axi_clk),
    .enable    (response_low_enable),
    .scan_en   (scan_en),
    .gated_clk (response_low_clk)
  );

  always_ff @(posedge response_low_clk) begin
    if (!axi_reset_n || (state == DECODE)) begin
      response_low <= 1'b0;
    end else begin
      response_low <= forward_response[0];
    end
  end

  // request fields
  assign request_write = write;
  assign request_index = word[8:2];
  assign request_data = data;

  // Valid and ready fall with the reset synchronizer, and ready also with the core reset.
  assign s_axi_awready = write_ready && core_reset_n && axi_reset_sync_n;
  assign s_axi_wready = write_ready && core_reset_n && axi_reset_sync_n;
  assign s_axi_arready = read_ready && core_reset_n && axi_reset_sync_n;
  assign s_axi_bvalid = bvalid && axi_reset_sync_n;
  assign s_axi_rvalid = rvalid && axi_reset_sync_n;
  assign s_axi_bresp = {error, response_low};
  assign s_axi_rresp = {error, response_low};
  assign s_axi_rdata = data;

endmodule
