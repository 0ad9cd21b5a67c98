// cfg_clk side of the register crossing.
// A request is taken only while the acknowledgment level is seen low, and its address and data are
// held in flops until the level is dropped. The level is dropped only after the acknowledgment has
// been seen high, even when reg_req falls early, so a late acknowledgment can never be taken for the
// next request. core_reset_n is the core reset seen in this domain, asserted at once, and reg_ack
// is 0 while it is low. A request still held is taken again, so the core carries it out after the
// reset and reg_ack rises then.
module qfm_cfg_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [15:0] request_data,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  logic ack_seen;
  logic start;
  logic held;
  logic answer;

  qfm_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  assign start = !request_level && reg_req && !ack_seen && !reg_ack;
  assign answer = request_level && ack_seen && held && reg_req && core_reset_n;

  // Handshake
  // held falls as soon as reg_req does, so a request given up before its acknowledgment is
  // finished without one, even if the requester has already raised reg_req again. In a core
  // reset the acknowledgment still seen for two or three edges ends the level, and a request that
  // is still held is then taken again once the acknowledgment is seen low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_level <= 1'b0;
      held <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (request_level && ack_seen && !answer) begin
        request_level <= 1'b0;
      end
      if (start) begin
        held <= 1'b1;
      end else if (!reg_req) begin
        held <= 1'b0;
      end
      reg_ack <= answer;
      if (answer && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

  // Held request
  // No register uses address bits 1:0 or data bits 31:16, so they are not held.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= reg_we;
      request_address <= reg_addr[15:2];
      request_data <= reg_wdata[15:0];
    end
  end

endmodule
