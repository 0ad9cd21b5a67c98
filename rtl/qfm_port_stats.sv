// Port counters in rx_clk and their snapshot to core_clk
//
// The four counters wrap at 32 bits and clear with the rx reset. The rx side copies them into a
// snapshot register and flips a request toggle. The core side loads its outputs from the snapshot
// when it sees the flip and echoes the toggle back, and only then is the next copy taken, so the
// snapshot holds still for as long as the core side may be loading it.
module qfm_port_stats (
  input  logic        rx_clk,
  input  logic        core_clk,
  input  logic        rx_reset_n,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        frame_done,
  input  logic        record_made,
  input  logic        miss,
  input  logic        drop,
  output logic [31:0] stat_frames,
  output logic [31:0] stat_records,
  output logic [31:0] stat_misses,
  output logic [31:0] stat_drops
);

  // counters
  logic [3:0] count_up;
  logic [3:0][31:0] counters;

  assign count_up = {drop, miss, record_made, frame_done};

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    qfm_clock_gate u_gate (
      .clk       (rx_clk),
      .enable    (count_up[index] || !rx_reset_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rx_reset_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counters[index] = count;
  end

  // snapshot in rx_clk
  logic request;
  logic answer;
  logic answer_seen;
  logic snapshot_load;
  logic snapshot_clk;
  logic [3:0][31:0] snapshot;

  qfm_sync u_answer_sync (
    .clk      (rx_clk),
    .data_in  (answer),
    .data_out (answer_seen)
  );

  assign snapshot_load = rx_reset_n && request == answer_seen;

  qfm_clock_gate u_snapshot_gate (
    .clk       (rx_clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      request <= 1'b0;
    end else if (snapshot_load) begin
      request <= !request;
    end
  end

  // outputs in core_clk
  logic request_seen;
  logic stat_load;
  logic stat_clk;

  qfm_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign stat_load = core_reset_n && request_seen != answer;

  qfm_clock_gate u_stat_gate (
    .clk       (core_clk),
    .enable    (stat_load),
    .scan_en   (scan_en),
    .gated_clk (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    {stat_drops, stat_misses, stat_records, stat_frames} <= snapshot;
  end

  // The answer follows the request in reset too, without a load, so a core reset never leaves the rx
  // side waiting or copying into a snapshot that is being loaded.
  always_ff @(posedge core_clk) begin
    answer <= request_seen;
  end

endmodule
