// Register file in the core domain and the core side of the register crossing.
// A request level from the cfg bridge is synchronized, and the access takes two cycles while the
// bridge holds address and data: the first does the write and decodes the address into one read
// select a register, the second takes the read data from the selects. The acknowledgment level
// then stays high with the read data held until the request level falls. A core reset clears the
// acknowledgment, so a request still held by the bridge is carried out again after the reset.
module qfm_regs (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         request_level,
  input  logic         request_write,
  input  logic [13:0]  request_address,
  input  logic [15:0]  request_data,
  output logic         ack_level,
  output logic [31:0]  read_data,

  input  logic         clear_active,
  input  logic [3:0]   bank_behind,
  input  logic         record_taken,
  input  logic [1:0]   words_lost,
  input  logic [2:0]   drop_epoch,
  input  logic [511:0] port_counters,

  output logic [15:0]  quic_port,
  output logic [3:0]   cid_length,
  output logic [4:0]   age_tick,
  output logic [6:0]   expiry_age
);

  import qfm_pkg::CID_PREFIX_BYTES;

  localparam logic [31:0] BlockId = 32'h51464D31;

  logic        request_seen;
  logic        access;
  logic        selected;
  logic [24:0] read_select;
  logic [3:0]  cid_length_clamped;
  logic [4:0]  age_tick_clamped;
  logic [31:0] read_value;
  logic [31:0] records;
  logic [31:0] event_drops;
  logic        records_added;
  logic [1:0]  drops_added;

  qfm_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  assign access = request_seen && !selected;

  // Access cycles and acknowledgment
  // The access cycle sets selected, the next one raises the acknowledgment with the read data,
  // and both fall in the cycle after the request level is seen low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      selected <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      selected <= request_seen;
      ack_level <= request_seen && selected;
    end
  end

  // Read select
  // The address crosses from the cfg domain into these selects only, so the crossing's bound
  // covers the decode, and the read mux below is a path of the core clock. Bits 0 to 8 select the
  // registers at addresses 0 to 8, bits 9 to 24 the port counters at 0x040 to 0x04F.
  always_ff @(posedge clk) begin
    if (access) begin
      read_select <= 25'd0;
      if (request_address[13:4] == 10'h000 && request_address[3:0] <= 4'd8) begin
        read_select[5'(request_address[3:0])] <= 1'b1;
      end
      if (request_address[13:4] == 10'h004) begin
        read_select[9 + request_address[3:0]] <= 1'b1;
      end
    end
  end

  // Read
  always_comb begin
    read_value = 32'd0;
    if (read_select[0]) read_value |= BlockId;
    if (read_select[1]) read_value |= {24'd0, bank_behind, 3'd0, !clear_active};
    if (read_select[2]) read_value |= {16'd0, quic_port};
    if (read_select[3]) read_value |= {28'd0, cid_length};
    if (read_select[4]) read_value |= {27'd0, age_tick};
    if (read_select[5]) read_value |= {25'd0, expiry_age};
    if (read_select[6]) read_value |= records;
    if (read_select[7]) read_value |= event_drops;
    if (read_select[8]) read_value |= {29'd0, drop_epoch};
    for (int counter = 0; counter < 16; counter++) begin
      if (read_select[9 + counter]) read_value |= port_counters[32*counter +: 32];
    end
  end

  // The held read data has no reset, so a read done just before a core reset is still returned.
  always_ff @(posedge clk) begin
    if (request_seen && selected && !ack_level) begin
      read_data <= read_value;
    end
  end

  // Writes
  always_comb begin
    cid_length_clamped = request_data[3:0];
    if (request_data[3:0] > 4'(CID_PREFIX_BYTES)) begin
      cid_length_clamped = 4'(CID_PREFIX_BYTES);
    end
    age_tick_clamped = request_data[4:0];
    if (request_data[4:0] < 5'd12) begin
      age_tick_clamped = 5'd12;
    end
    if (request_data[4:0] > 5'd26) begin
      age_tick_clamped = 5'd26;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quic_port <= 16'd443;
      cid_length <= 4'd0;
      age_tick <= 5'd24;
      expiry_age <= 7'd120;
    end else if (access && request_write) begin
      case (request_address)
        14'h002: quic_port <= request_data[15:0];
        14'h003: cid_length <= cid_length_clamped;
        14'h004: age_tick <= age_tick_clamped;
        14'h005: expiry_age <= request_data[6:0];
        default: ;
      endcase
    end
  end

  // Counters
  // The increments come late from the arbiter and the event queue, so we register them first and
  // each count lands one cycle after its event.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      records_added <= 1'b0;
      drops_added <= 2'd0;
      records <= 32'd0;
      event_drops <= 32'd0;
    end else begin
      records_added <= record_taken;
      drops_added <= words_lost;
      records <= records + 32'(records_added);
      event_drops <= event_drops + 32'(drops_added);
    end
  end

endmodule
