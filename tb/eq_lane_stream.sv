// Sample source and eq_out checker of a lane of four clusters
//
// Cluster k takes the history of its first steps from cluster k - 1 in the same cycle, and cluster
// 0 from cluster 3 one cycle earlier, through the lane's wrap-around register. Each cluster's
// eq_out is compared with the bench's forward path on that history and the cluster's own tap set,
// and its overlap_out with its own word of the cycle before. From the model's table, cluster k runs
// one word behind cluster k + 1, so that clusters 1 to 3 each see the table's words in order with
// the history that the model assumes.
module eq_lane_stream (
  input  logic         clk,
  input  longint       cycle,
  output logic [191:0] sample_in [4],
  input  logic [255:0] eq_out [4],
  input  logic [47:0]  overlap_out [4]
);

  timeunit 1ns;
  timeprecision 1ps;

  import eq_tb_pkg::*;

  localparam int TABLE_WORDS = 4096;
  localparam int RING = 32;

  int source = SOURCE_PAM4;
  bit check [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  tap_set_t taps [4];

  // model's words
  logic [191:0] table_in [TABLE_WORDS];
  int table_length = 1;
  longint table_start_cycle = -1;

  longint checked_words = 0;
  longint mismatches = 0;

  logic [191:0] last_word [4];
  logic [191:0] older_word [4];
  logic [31:0] pam4_state [4];
  logic [255:0] ring_word [4][RING];
  bit ring_check [4][RING];

  initial begin
    for (int k = 0; k < 4; k++) begin
      sample_in[k] = '0;
      last_word[k] = '0;
      older_word[k] = '0;
      pam4_state[k] = 32'h1A6A_2024 + 32'h0101_0707 * k;
      default_taps(taps[k]);
      for (int i = 0; i < RING; i++) begin
        ring_word[k][i] = '0;
        ring_check[k][i] = 1'b0;
      end
    end
  end

  function automatic logic [191:0] pam4_word(int k);
    logic [191:0] word;
    for (int s = 0; s < 32; s++) begin
      pam4_state[k] ^= pam4_state[k] << 13;
      pam4_state[k] ^= pam4_state[k] >> 17;
      pam4_state[k] ^= pam4_state[k] << 5;
      case (pam4_state[k][9:8])
        2'd0: word[6 * s +: 6] = -6'sd24;
        2'd1: word[6 * s +: 6] = -6'sd8;
        2'd2: word[6 * s +: 6] = 6'sd8;
        default: word[6 * s +: 6] = 6'sd24;
      endcase
    end
    return word;
  endfunction

  task automatic load(string file, int words);
    for (int n = 0; n < TABLE_WORDS; n++) table_in[n] = {6{UNREAD}};
    $readmemh(file, table_in, 0, words - 1);
    if (table_in[0] === {6{UNREAD}} || table_in[words - 1] === {6{UNREAD}})
      fail($sformatf("%s: missing or shorter than %0d words", file, words));
    table_length = words;
  endtask

  // Table word of cluster k in this cycle: zeros before the table starts
  function automatic longint table_index(int k);
    return cycle - table_start_cycle - (3 - k);
  endfunction

  function automatic logic [191:0] table_word(int k);
    longint index;
    index = table_index(k);
    return index < 0 ? '0 : table_in[index % table_length];
  endfunction

  always @(posedge clk) begin
    longint seen_cycle;
    int slot;
    logic [191:0] word [4];
    logic [191:0] history;

    // eq_out against the word sent LATENCY cycles before, overlap_out against the one before the last
    seen_cycle = cycle - 1;
    slot = int'((seen_cycle - LATENCY) % RING);
    for (int k = 0; k < 4; k++) begin
      if (seen_cycle >= LATENCY && ring_check[k][slot]) begin
        checked_words++;
        if (eq_out[k] !== ring_word[k][slot]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("cluster %0d: eq_out of cycle %0d differs from the forward path on its taps:\n  expected %064h\n  seen     %064h",
                           k, seen_cycle, ring_word[k][slot], eq_out[k]));
        end
      end
      if (seen_cycle >= 2 && !$isunknown(older_word[k]) && overlap_out[k] !== older_word[k][191:144])
        fail($sformatf("cluster %0d: overlap_out 0x%012h in cycle %0d, steps 6 and 7 of the word before 0x%012h", k,
                       overlap_out[k], seen_cycle, older_word[k][191:144]));
    end

    // next words
    for (int k = 0; k < 4; k++) begin
      case (source)
        SOURCE_TABLE: word[k] = table_word(k);
        SOURCE_ZERO: word[k] = '0;
        default: word[k] = pam4_word(k);
      endcase
    end

    // their expected outputs, each with its history
    slot = int'(cycle % RING);
    for (int k = 0; k < 4; k++) begin
      history = k == 0 ? last_word[3] : word[k - 1];
      ring_check[k][slot] = check[k] && !$isunknown(word[k]) && !$isunknown(history);
      ring_word[k][slot] = ring_check[k][slot] ? equalize(history, word[k], taps[k]) : '0;
    end

    for (int k = 0; k < 4; k++) begin
      sample_in[k] <= word[k];
      older_word[k] = last_word[k];
      last_word[k] = word[k];
    end
  end

endmodule
