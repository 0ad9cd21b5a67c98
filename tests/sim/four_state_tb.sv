// Four-state reset check of qfm_top from an unknown start
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD = 2.482;
  localparam real CFG_PERIOD = 5.0;
  localparam real TEST_PERIOD = 10.0;

  // Minimum reset lengths, each the longest of the clocks that it clears
  localparam real RX_RESET = 8 * RX_PERIOD;
  localparam real CORE_RESET = 8 * CFG_PERIOD;
  localparam real CFG_RESET = 8 * CFG_PERIOD;
  localparam real ASSERT_TIME = 3.3;

  localparam logic [31:0] ID_VALUE = 32'h51464D31;

  // Clocks
  // The rx clocks get their own phases, so no two domains share edges.
  logic core_clk = 1'b0;
  logic [3:0] rx_clk = 4'b0;
  logic cfg_clk = 1'b0;
  logic test_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(0.31 + 0.57 * port);
      forever #(RX_PERIOD / 2) rx_clk[port] = !rx_clk[port];
    end
  end

  // Inputs
  logic rst_core_n = 1'b1;
  logic [3:0] rst_rx_n = 4'hF;
  logic rst_cfg_n = 1'b1;

  logic [255:0] rx_tdata [4];
  logic [31:0]  rx_tkeep [4];
  logic [3:0]   rx_tvalid = 4'b0;
  logic [3:0]   rx_tlast = 4'b0;
  logic [3:0]   rx_tuser = 4'b0;

  logic [47:0] tod = 48'd0;
  logic        ev_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;

  initial begin
    for (int port = 0; port < 4; port++) begin
      rx_tdata[port] = '0;
      rx_tkeep[port] = '0;
    end
  end

  always @(posedge core_clk) tod <= tod + 48'd1;

  // Outputs
  wire [63:0] ev_tdata;
  wire        ev_tvalid;
  wire        ev_tlast;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [19:0] scan_out;

  qfm_top dut (
    .core_clk   (core_clk),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .cfg_clk    (cfg_clk),
    .test_clk   (test_clk),
    .rst_core_n (rst_core_n),
    .rst_rx0_n  (rst_rx_n[0]),
    .rst_rx1_n  (rst_rx_n[1]),
    .rst_rx2_n  (rst_rx_n[2]),
    .rst_rx3_n  (rst_rx_n[3]),
    .rst_cfg_n  (rst_cfg_n),
    .rx0_tdata  (rx_tdata[0]),
    .rx0_tkeep  (rx_tkeep[0]),
    .rx0_tvalid (rx_tvalid[0]),
    .rx0_tlast  (rx_tlast[0]),
    .rx0_tuser  (rx_tuser[0]),
    .rx1_tdata  (rx_tdata[1]),
    .rx1_tkeep  (rx_tkeep[1]),
    .rx1_tvalid (rx_tvalid[1]),
    .rx1_tlast  (rx_tlast[1]),
    .rx1_tuser  (rx_tuser[1]),
    .rx2_tdata  (rx_tdata[2]),
    .rx2_tkeep  (rx_tkeep[2]),
    .rx2_tvalid (rx_tvalid[2]),
    .rx2_tlast  (rx_tlast[2]),
    .rx2_tuser  (rx_tuser[2]),
    .rx3_tdata  (rx_tdata[3]),
    .rx3_tkeep  (rx_tkeep[3]),
    .rx3_tvalid (rx_tvalid[3]),
    .rx3_tlast  (rx_tlast[3]),
    .rx3_tuser  (rx_tuser[3]),
    .tod        (tod),
    .ev_tdata   (ev_tdata),
    .ev_tvalid  (ev_tvalid),
    .ev_tlast   (ev_tlast),
    .ev_tready  (ev_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Tallies
  bit core_released;
  bit cfg_released;
  bit read_done;
  int core_samples;
  int cfg_samples;
  int unknown_valid;
  int unknown_last;
  int unknown_ack;
  int scan_not_low;
  int unknown_data;
  int words_seen;
  int unknown_read;
  int read_samples;
  logic [31:0] id_read;
  logic [511:0] frame;
  bit quiet_in_reset;
  int passed;
  int failed;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("pass  %-28s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %-28s %s", name, detail);
    end
  endtask

  // Output monitors
  always @(negedge core_clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(ev_tvalid)) begin
        if (unknown_valid == 0) $display("%t: ev_tvalid is %b", $realtime, ev_tvalid);
        unknown_valid++;
      end
      if ($isunknown(ev_tlast)) begin
        if (unknown_last == 0) $display("%t: ev_tlast is %b", $realtime, ev_tlast);
        unknown_last++;
      end
      if (scan_out !== 20'd0) begin
        if (scan_not_low == 0) $display("%t: scan_out is %b", $realtime, scan_out);
        scan_not_low++;
      end
      if (ev_tvalid === 1'b1) begin
        words_seen++;
        if ($isunknown(ev_tdata)) begin
          if (unknown_data == 0) $display("%t: ev_tdata is %h", $realtime, ev_tdata);
          unknown_data++;
        end else if (words_seen == 1) begin
          $display("%t: first event word %h", $realtime, ev_tdata);
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_released) begin
      cfg_samples++;
      if ($isunknown(reg_ack)) begin
        if (unknown_ack == 0) $display("%t: reg_ack is %b", $realtime, reg_ack);
        unknown_ack++;
      end
      if (reg_ack === 1'b1 && read_done) begin
        read_samples++;
        if ($isunknown(reg_rdata)) begin
          if (unknown_read == 0) $display("%t: reg_rdata is %h", $realtime, reg_rdata);
          unknown_read++;
        end
      end
    end
  end

  // Stimulus
  // One QUIC short-header frame of 64 bytes (IPv4, UDP to port 443) on port 0
  function automatic logic [511:0] quic_frame();
    logic [7:0] bytes [64];
    logic [511:0] frame;
    for (int index = 0; index < 64; index++) begin
      bytes[index] = 8'(index);
    end
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[16] = 8'h00;
    bytes[17] = 8'd50;
    bytes[20] = 8'h00;
    bytes[21] = 8'h00;
    bytes[23] = 8'd17;
    bytes[34] = 8'hC3;
    bytes[35] = 8'h50;
    bytes[36] = 8'h01;
    bytes[37] = 8'hBB;
    bytes[42] = 8'h40;
    for (int index = 0; index < 64; index++) begin
      frame[8 * index +: 8] = bytes[index];
    end
    return frame;
  endfunction

  task automatic send_beat(input logic [255:0] data, input logic last);
    @(posedge rx_clk[0]);
    #0.1;
    rx_tdata[0] = data;
    rx_tkeep[0] = '1;
    rx_tvalid[0] = 1'b1;
    rx_tlast[0] = last;
    @(posedge rx_clk[0]);
    #0.1;
    rx_tvalid[0] = 1'b0;
    rx_tlast[0] = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #0.5;
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    read_done = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge cfg_clk);
    data = reg_rdata;
    @(posedge cfg_clk);
    #0.5;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // Resets
  // Every reset is asserted together off any clock edge and held exactly
  // for its minimum length.
  initial begin
    #(ASSERT_TIME);
    rst_core_n = 1'b0;
    rst_rx_n = 4'h0;
    rst_cfg_n = 1'b0;
    fork
      begin
        #(RX_RESET);
        rst_rx_n = 4'hF;
      end
      begin
        #(CORE_RESET - 0.05);
        quiet_in_reset = ev_tvalid === 1'b0 && reg_ack === 1'b0;
        #0.05;
        rst_core_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(CFG_RESET);
        rst_cfg_n = 1'b1;
        cfg_released = 1'b1;
      end
    join
  end

  // Time-out
  initial begin
    #20000;
    $fatal(1, "four_state: time-out, the sequence did not finish");
  end

  // Sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(ASSERT_TIME + CORE_RESET + 16 * CFG_PERIOD);
    read_register(16'h0000, id_read);

    // The capture ignores beats up to the first tlast after a reset
    send_beat('0, 1'b1);
    frame = quic_frame();
    send_beat(frame[255:0], 1'b0);
    send_beat(frame[511:256], 1'b1);

    // The record waits for the table clear of 256 core cycles
    fork
      wait (ev_tvalid === 1'b1);
      #2000;
    join_any
    repeat (200) @(posedge core_clk);

    report("ev_tvalid known", unknown_valid == 0 && core_samples > 0,
           $sformatf("%0d of %0d core samples unknown", unknown_valid, core_samples));
    report("ev_tlast known", unknown_last == 0 && core_samples > 0,
           $sformatf("%0d of %0d core samples unknown", unknown_last, core_samples));
    report("reg_ack known", unknown_ack == 0 && cfg_samples > 0,
           $sformatf("%0d of %0d cfg samples unknown", unknown_ack, cfg_samples));
    report("scan_out low", scan_not_low == 0 && core_samples > 0,
           $sformatf("%0d of %0d core samples not 0", scan_not_low, core_samples));
    report("ev_tvalid, reg_ack 0 in reset", quiet_in_reset,
           "sampled at the end of the core reset");
    report("reg_rdata known at reg_ack", read_samples > 0 && unknown_read == 0,
           $sformatf("%0d of %0d samples unknown", unknown_read, read_samples));
    report("ID read", id_read === ID_VALUE, $sformatf("read %h", id_read));
    report("ev_tdata known at ev_tvalid", words_seen > 0 && unknown_data == 0,
           $sformatf("%0d of %0d samples unknown", unknown_data, words_seen));

    $display("four_state: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
