// Configuration from core_clk to rx_clk
//
// The core side registers QUIC_PORT and CID_LENGTH at the partition edge, holds a copy and flips a
// request toggle. The rx side loads the held copy when it sees the flip and echoes the toggle back.
// The core side sends again after every echo, so a reset of either side is repaired within one round
// trip and the rx copy is never left stale.
module qfm_port_config (
  input  logic        rx_clk,
  input  logic        core_clk,
  input  logic        rx_reset_n,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_quic_port,
  input  logic [3:0]  cfg_cid_length,
  output logic [15:0] quic_port,
  output logic [3:0]  cid_length
);

  // edge registers
  logic [15:0] port_in;
  logic [3:0] length_in;

  always_ff @(posedge core_clk) begin
    port_in <= cfg_quic_port;
    length_in <= cfg_cid_length;
  end

  // held copy in core_clk
  logic request;
  logic answer;
  logic answer_seen;
  logic send;
  logic held_clk;
  logic [19:0] held;

  qfm_sync u_answer_sync (
    .clk      (core_clk),
    .data_in  (answer),
    .data_out (answer_seen)
  );

  // held keeps its value in reset, because the rx side may still be loading it
  assign send = core_reset_n && request == answer_seen;

  qfm_clock_gate u_held_gate (
    .clk       (core_clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= {port_in, length_in};
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  // rx copy
  logic request_seen;
  logic config_load;
  logic config_clk;

  qfm_sync u_request_sync (
    .clk      (rx_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign config_load = !rx_reset_n || request_seen != answer;

  qfm_clock_gate u_config_gate (
    .clk       (rx_clk),
    .enable    (config_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rx_reset_n) begin
      quic_port <= qfm_pkg::QUIC_PORT_RESET;
      cid_length <= qfm_pkg::CID_LENGTH_RESET;
    end else begin
      {quic_port, cid_length} <= held;
    end
  end

  always_ff @(posedge rx_clk) begin
    answer <= request_seen;
  end

endmodule
