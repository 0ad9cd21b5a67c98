// UDP ports, QUIC short header and connection-ID bytes
//
// The first stage takes the UDP ports, the QUIC first byte and the connection-ID bytes from the slot
// that the L2/L3 parse found, through a 13-way select over the window. The second stage matches the
// ports against QUIC_PORT, checks the short-header bits, checks that the first byte and CID_LENGTH
// bytes lie in the window and in the frame, and zeroes the connection-ID bytes beyond CID_LENGTH.
module qfm_parse_quic #(
  parameter int CID_PREFIX_BYTES = qfm_pkg::CID_PREFIX_BYTES
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [0:95][7:0]              window,
  input  logic                          window_valid,
  input  logic [3:0]                    udp_slot,
  input  logic                          parse_valid,
  input  logic                          ip_match,
  input  logic                          frame_ended,
  input  logic [6:0]                    frame_length,
  input  logic [15:0]                   quic_port,
  input  logic [3:0]                    cid_length,
  output logic [15:0]                   source_port,
  output logic [15:0]                   destination_port,
  output logic                          quic_match,
  output logic                          header_fits,
  output logic                          spin,
  output logic                          square,
  output logic                          loss,
  output logic [8*CID_PREFIX_BYTES-1:0] cid_key
);

  localparam int FIELD_BYTES = 9 + CID_PREFIX_BYTES;

  // slot select, reading zeros past the window
  logic [0:95+CID_PREFIX_BYTES][7:0] padded;
  logic [0:FIELD_BYTES-1][7:0] slot_fields [13];
  logic [0:FIELD_BYTES-1][7:0] slot_bytes;

  assign padded = {window, {CID_PREFIX_BYTES{8'd0}}};

  for (genvar slot = 0; slot < 13; slot++) begin : g_slot
    assign slot_fields[slot] = (udp_slot == 4'(slot)) ? padded[34+4*slot : 33+4*slot+FIELD_BYTES] : '0;
  end

  always_comb begin
    slot_bytes = '0;
    for (int slot = 0; slot < 13; slot++) begin
      slot_bytes = slot_bytes | slot_fields[slot];
    end
  end

  // first stage register
  logic [3:0] quic_slot;
  logic [7:3] first_byte;
  logic [0:CID_PREFIX_BYTES-1][7:0] cid_bytes;
  logic first_clk;

  qfm_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    quic_slot <= udp_slot;
    source_port <= slot_bytes[0:1];
    destination_port <= slot_bytes[2:3];
    first_byte <= slot_bytes[8][7:3];
    cid_bytes <= slot_bytes[9:FIELD_BYTES-1];
  end

  // checks
  logic port_hit;
  logic short_header;
  logic [6:0] header_end;
  logic [6:0] byte_limit;

  assign port_hit = source_port == quic_port || destination_port == quic_port;
  assign short_header = first_byte[7:6] == 2'b01;
  assign header_end = 7'd43 + {1'b0, quic_slot, 2'b00} + {3'd0, cid_length};
  assign byte_limit = frame_ended ? frame_length : 7'd96;

  // second stage register
  logic second_clk;

  qfm_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (parse_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    quic_match <= ip_match && port_hit && short_header;
    header_fits <= header_end <= byte_limit;
    spin <= first_byte[5];
    square <= first_byte[4];
    loss <= first_byte[3];
    for (int index = 0; index < CID_PREFIX_BYTES; index++) begin
      cid_key[8 * index +: 8] <= (index < cid_length) ? cid_bytes[index] : 8'd0;
    end
  end

endmodule
