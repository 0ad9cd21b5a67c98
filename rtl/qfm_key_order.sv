// Connection ends in (address, port) order, with the packet's direction
module qfm_key_order (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         parse_valid,
  input  logic         is_ipv6,
  input  logic [127:0] source_address,
  input  logic [127:0] destination_address,
  input  logic [15:0]  source_port,
  input  logic [15:0]  destination_port,
  output logic [288:0] key_tuple,
  output logic         direction
);

  logic [143:0] source_end;
  logic [143:0] destination_end;
  logic swap;

  assign source_end = {source_address, source_port};
  assign destination_end = {destination_address, destination_port};
  assign swap = source_end > destination_end;

  // stage register
  logic stage_clk;

  qfm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (parse_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // key bits 288:0 are hi port, lo port, hi address, lo address and the IPv6 flag
  always_ff @(posedge stage_clk) begin
    if (swap) begin
      key_tuple <= {source_port, destination_port, source_address, destination_address, is_ipv6};
    end else begin
      key_tuple <= {destination_port, source_port, destination_address, source_address, is_ipv6};
    end
    direction <= swap;
  end

endmodule
