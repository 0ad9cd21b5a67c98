// Connection key hash, one XOR tree per hash bit
module qfm_key_hash #(
  parameter int CID_PREFIX_BYTES = qfm_pkg::CID_PREFIX_BYTES
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            key_valid,
  input  logic [288+8*CID_PREFIX_BYTES:0] key,
  output logic [qfm_pkg::HASH_BITS-1:0]   hash
);

  localparam int KEY_BITS = 289 + 8 * CID_PREFIX_BYTES;
  localparam int HASH_BITS = qfm_pkg::HASH_BITS;

  // Key bit i enters hash bit j when bit j of column i is set. Column i is the low part of a
  // 64-bit xorshift state after i + 1 steps from its seed.
  function automatic logic [KEY_BITS-1:0] column_mask(input int hash_bit);
    logic [63:0] state;
    state = 64'h9E3779B97F4A7C15;
    for (int index = 0; index < KEY_BITS; index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      column_mask[index] = state[hash_bit];
    end
  endfunction

  // XOR trees
  logic [HASH_BITS-1:0] hash_next;

  for (genvar hash_bit = 0; hash_bit < HASH_BITS; hash_bit++) begin : g_tree
    localparam logic [KEY_BITS-1:0] MASK = column_mask(hash_bit);
    assign hash_next[hash_bit] = ^(key & MASK);
  end

  // stage register
  logic stage_clk;

  qfm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (key_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    hash <= hash_next;
  end

endmodule
