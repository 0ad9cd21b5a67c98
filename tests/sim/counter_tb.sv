// Port partition alone, fed with errored QUIC frames until its counters pass 2^29
module counter_tb;

  // Clocks at their functional periods
  logic rx_clk = 0;
  logic core_clk = 0;

  always #1.241 rx_clk = ~rx_clk;
  always #0.5 core_clk = ~core_clk;

  // Device under test
  logic rst_rx_n = 0;
  logic rst_core_n = 0;
  logic [255:0] rx_tdata = '0;
  logic [31:0] rx_tkeep = '0;
  logic rx_tvalid = 0;
  logic rx_tlast = 0;
  logic rx_tuser = 0;
  logic rec_valid;
  logic [41:0] rec_data;
  logic [31:0] stat_frames;
  logic [31:0] stat_records;
  logic [31:0] stat_misses;
  logic [31:0] stat_drops;
  logic [3:0] scan_out;

  qfm_port dut (
    .rx_clk         (rx_clk),
    .core_clk       (core_clk),
    .rst_rx_n       (rst_rx_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tvalid      (rx_tvalid),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .cfg_quic_port  (16'd443),
    .cfg_cid_length (4'd0),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_pop        (1'b0),
    .stat_frames    (stat_frames),
    .stat_records   (stat_records),
    .stat_misses    (stat_misses),
    .stat_drops     (stat_drops)
  );

  // Frame
  // A 64-byte IPv4 UDP frame to port 443 with a QUIC short header, which is a miss because tuser is
  // high on its last beat.
  logic [7:0] frame [64];
  logic [255:0] beat [2];

  initial begin
    foreach (frame[i])
      frame[i] = 8'(i * 37 + 11);
    {frame[12], frame[13]} = 16'h0800;
    frame[14] = 8'h45;
    {frame[20], frame[21]} = 16'h0000;
    frame[23] = 8'd17;
    {frame[34], frame[35]} = 16'd50123;
    {frame[36], frame[37]} = 16'd443;
    frame[42] = 8'h4A;
    for (int b = 0; b < 2; b++)
      for (int lane = 0; lane < 32; lane++)
        beat[b][8*lane +: 8] = frame[32*b + lane];
  end

  // Stream
  longint unsigned wanted = (longint'(1) << 29) + 4096;
  longint unsigned sent = 0;
  bit streaming = 0;
  bit second_beat = 0;

  always @(posedge rx_clk) begin
    if (streaming && sent < wanted) begin
      rx_tvalid <= 1;
      rx_tdata <= beat[second_beat];
      rx_tkeep <= '1;
      rx_tlast <= second_beat;
      rx_tuser <= second_beat;
      if (second_beat)
        sent <= sent + 1;
      second_beat <= !second_beat;
    end else begin
      rx_tvalid <= 0;
      rx_tlast <= 0;
      rx_tuser <= 0;
    end
  end

  // Checks
  // A counter output may lag the frames sent by the snapshot's round trip, well under 48 frames.
  int errors = 0;

  function automatic void check_counter(string name, logic [31:0] value, longint unsigned low,
                                        longint unsigned high);
    if (longint'(value) < low || longint'(value) > high) begin
      errors++;
      if (errors <= 20)
        $display("%0.1f ns ERROR %s %0d (0x%08h), expected %0d to %0d", $realtime, name, value, value, low, high);
    end
  endfunction

  initial begin
    longint unsigned step = longint'(1) << 24;
    longint unsigned next_report = step;
    void'($value$plusargs("frames=%d", wanted));
    if (wanted >= longint'(1) << 32) begin
      $display("counter_tb: %0d frames would wrap the 32-bit counters", wanted);
      $finish;
    end

    #40.0;
    rst_rx_n = 1;
    rst_core_n = 1;

    // The first frame after the reset is skipped
    repeat (4) @(posedge rx_clk);
    rx_tvalid <= 1;
    rx_tdata <= beat[0];
    rx_tkeep <= '1;
    rx_tlast <= 1;
    @(posedge rx_clk);
    streaming = 1;

    while (sent < wanted) begin
      @(negedge core_clk);
      if (sent >= next_report) begin
        check_counter("MISSES", stat_misses, sent - 48, sent);
        check_counter("FRAMES", stat_frames, sent - 48, sent);
        $display("%0.1f ns %0d frames sent, MISSES 0x%08h", $realtime, sent, stat_misses);
        next_report += step;
      end
    end

    repeat (200) @(posedge core_clk);
    check_counter("FRAMES", stat_frames, wanted, wanted);
    check_counter("MISSES", stat_misses, wanted, wanted);
    check_counter("QUIC", stat_records, 0, 0);
    check_counter("DROPS", stat_drops, 0, 0);
    $display("counter_tb: %0d frames, FRAMES 0x%08h, MISSES 0x%08h, QUIC %0d, DROPS %0d", wanted, stat_frames,
             stat_misses, stat_records, stat_drops);
    if (errors == 0)
      $display("COUNTER PASS");
    else
      $display("COUNTER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
