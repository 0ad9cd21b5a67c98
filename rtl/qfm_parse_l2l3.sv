// Ethernet, VLAN and IP header parse, first stage behind the window
module qfm_parse_l2l3 (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [0:95][7:0] window,
  input  logic             window_valid,
  output logic [3:0]       udp_slot,
  output logic             ip_match,
  output logic             is_ipv6,
  output logic [127:0]     source_address,
  output logic [127:0]     destination_address
);

  function automatic logic is_vlan(input logic [15:0] value);
    is_vlan = value == 16'h8100 || value == 16'h88A8;
  endfunction

  // VLAN tags
  logic outer_tag;
  logic inner_tag;
  logic [1:0] tag_count;
  logic [15:0] ethertype;

  assign outer_tag = is_vlan(window[12:13]);
  assign inner_tag = outer_tag && is_vlan(window[16:17]);
  assign tag_count = inner_tag ? 2'd2 : {1'b0, outer_tag};

  assign ethertype = inner_tag ? window[20:21] : outer_tag ? window[16:17] : window[12:13];

  // IP header at byte 14, 18 or 22
  logic [0:39][7:0] ip_header;

  assign ip_header = inner_tag ? window[22:61] : outer_tag ? window[18:57] : window[14:53];

  // IPv4 and IPv6 checks
  logic [3:0] header_words;
  logic ipv4_match;
  logic ipv6_type;
  logic ipv6_match;

  assign header_words = ip_header[0][3:0];

  assign ipv4_match = ethertype == 16'h0800
                      && ip_header[0][7:4] == 4'd4
                      && header_words >= 4'd5
                      && ip_header[6][5:0] == 6'd0
                      && ip_header[7] == 8'd0
                      && ip_header[9] == 8'd17;

  assign ipv6_type = ethertype == 16'h86DD;

  assign ipv6_match = ipv6_type
                      && ip_header[0][7:4] == 4'd6
                      && ip_header[6] == 8'd17;

  // UDP header at byte 34 + 4 * slot, the QUIC first byte 8 bytes later
  assign udp_slot = {2'd0, tag_count} + (ipv6_type ? 4'd5 : header_words - 4'd5);

  // stage register
  logic stage_clk;

  qfm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    ip_match <= ipv4_match || ipv6_match;
    is_ipv6 <= ipv6_type;
    if (ipv6_type) begin
      source_address <= ip_header[8:23];
      destination_address <= ip_header[24:39];
    end else begin
      source_address <= {96'd0, ip_header[12:15]};
      destination_address <= {96'd0, ip_header[16:19]};
    end
  end

endmodule
