// Tap stream capture at the partition edge
//
// Every stream pin is registered here, each beat is placed within its frame, and the first three
// beats are kept as a 96-byte window for the parser. Bytes past the end of the frame read as zero, so
// a short frame parses the same whatever its idle lanes carried. After a reset we skip every beat up to
// and including the first tlast, because the frame in flight when the reset ended was cut.
module qfm_rx_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [255:0]     rx_tdata,
  input  logic [31:0]      rx_tkeep,
  input  logic             rx_tvalid,
  input  logic             rx_tlast,
  input  logic             rx_tuser,
  output logic [0:95][7:0] window,
  output logic             window_valid,
  output logic             window_ended,
  output logic [6:0]       window_length,
  output logic             frame_error,
  output logic             long_frame_end,
  output logic             frame_done
);

  logic [255:0] in_data;
  logic [31:0] in_keep;
  logic in_valid;
  logic in_last;
  logic in_user;

  // edge registers
  always_ff @(posedge clk) begin
    in_data <= rx_tdata;
    in_keep <= rx_tkeep;
    in_valid <= rx_tvalid;
    in_last <= rx_tlast;
    in_user <= rx_tuser;
  end

  // beat position and skip
  logic skipping;
  logic [1:0] beat_index;
  logic beat;

  assign beat = in_valid && !skipping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipping <= 1'b1;
      beat_index <= 2'd0;
    end else if (in_valid) begin
      if (in_last) begin
        skipping <= 1'b0;
        beat_index <= 2'd0;
      end else if (!skipping && beat_index != 2'd3) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // bytes in the last beat
  logic [5:0] last_bytes;

  always_comb begin
    last_bytes = 6'd0;
    for (int lane = 0; lane < 32; lane++) begin
      if (in_keep[lane]) begin
        last_bytes = 6'(lane + 1);
      end
    end
  end

  // lanes inside the frame
  logic [0:31][7:0] lane_bytes;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      if (!in_last || 6'(lane) < last_bytes) begin
        lane_bytes[lane] = in_data[8 * lane +: 8];
      end else begin
        lane_bytes[lane] = 8'd0;
      end
    end
  end

  // window beats
  logic [0:19][7:0] beat0_bytes;
  logic [0:31][7:0] beat1_bytes;
  logic [0:31][7:0] beat2_bytes;
  logic [2:0] beat_load;
  logic [2:0] beat_clk;

  // The first beat of a frame also clears beats 1 and 2, which a short frame never reaches.
  assign beat_load[0] = beat && beat_index == 2'd0;
  assign beat_load[1] = beat && (beat_index == 2'd0 || beat_index == 2'd1);
  assign beat_load[2] = beat && (beat_index == 2'd0 || beat_index == 2'd2);

  for (genvar index = 0; index < 3; index++) begin : g_beat_gate
    qfm_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_load[index]),
      .scan_en   (scan_en),
      .gated_clk (beat_clk[index])
    );
  end

  // bytes 0 to 11 hold the MAC addresses, which are never parsed
  always_ff @(posedge beat_clk[0]) begin
    beat0_bytes <= lane_bytes[12:31];
  end

  always_ff @(posedge beat_clk[1]) begin
    beat1_bytes <= (beat_index == 2'd1) ? lane_bytes : '0;
  end

  always_ff @(posedge beat_clk[2]) begin
    beat2_bytes <= (beat_index == 2'd2) ? lane_bytes : '0;
  end

  assign window = {96'd0, beat0_bytes, beat1_bytes, beat2_bytes};

  // window and frame events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      long_frame_end <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      window_valid <= beat && (beat_index == 2'd2 || (in_last && beat_index != 2'd3));
      long_frame_end <= beat && in_last && beat_index == 2'd3;
      frame_done <= beat && in_last;
    end
  end

  always_ff @(posedge clk) begin
    window_ended <= in_last;
    window_length <= {beat_index, 5'd0} + 7'(last_bytes);
    frame_error <= in_user;
  end

endmodule
