// Port partition: one tap stream to records in core_clk
//
// The capture keeps the first 96 bytes of each frame, and a four-stage pipeline behind it parses the
// headers, orders the connection ends and hashes the key. A result is closed when both it and the end
// of its frame have arrived, which for a frame longer than the window can be either way round. The
// record then goes into the FIFO to core_clk, and the counters are snapshotted to core_clk.
module qfm_port #(
  parameter int CID_PREFIX_BYTES = qfm_pkg::CID_PREFIX_BYTES
) (
  input  logic                            rx_clk,
  input  logic                            core_clk,
  input  logic                            rst_rx_n,
  input  logic                            rst_core_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [3:0]                      scan_in,
  output logic [3:0]                      scan_out,
  input  logic [255:0]                    rx_tdata,
  input  logic [31:0]                     rx_tkeep,
  input  logic                            rx_tvalid,
  input  logic                            rx_tlast,
  input  logic                            rx_tuser,
  input  logic [15:0]                     cfg_quic_port,
  input  logic [3:0]                      cfg_cid_length,
  output logic                            rec_valid,
  output logic [qfm_pkg::RECORD_BITS-1:0] rec_data,
  input  logic                            rec_pop,
  output logic [31:0]                     stat_frames,
  output logic [31:0]                     stat_records,
  output logic [31:0]                     stat_misses,
  output logic [31:0]                     stat_drops
);

  // the chains are stitched in the flow
  assign scan_out = 4'd0;

  // resets
  logic rx_reset_n;
  logic core_reset_n;

  qfm_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  qfm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // configuration
  logic [15:0] quic_port;
  logic [3:0] cid_length;

  qfm_port_config u_config (
    .rx_clk         (rx_clk),
    .core_clk       (core_clk),
    .rx_reset_n     (rx_reset_n),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .cfg_quic_port  (cfg_quic_port),
    .cfg_cid_length (cfg_cid_length),
    .quic_port      (quic_port),
    .cid_length     (cid_length)
  );

  // capture
  logic [0:95][7:0] window;
  logic window_valid;
  logic window_ended;
  logic [6:0] window_length;
  logic frame_error;
  logic long_frame_end;
  logic frame_done;

  qfm_rx_capture u_capture (
    .clk            (rx_clk),
    .rst_n          (rx_reset_n),
    .scan_en        (scan_en),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tvalid      (rx_tvalid),
    .rx_tlast       (rx_tlast),
    .rx_tuser       (rx_tuser),
    .window         (window),
    .window_valid   (window_valid),
    .window_ended   (window_ended),
    .window_length  (window_length),
    .frame_error    (frame_error),
    .long_frame_end (long_frame_end),
    .frame_done     (frame_done)
  );

  // parse
  logic [3:0] udp_slot;
  logic ip_match;
  logic is_ipv6;
  logic [127:0] source_address;
  logic [127:0] destination_address;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic quic_match;
  logic header_fits;
  logic spin;
  logic square;
  logic loss;
  logic [8*CID_PREFIX_BYTES-1:0] cid_key;
  logic parse_valid;
  logic parse_ended;
  logic [6:0] parse_length;
  logic parse_error;

  qfm_parse_l2l3 u_parse_l2l3 (
    .clk                 (rx_clk),
    .scan_en             (scan_en),
    .window              (window),
    .window_valid        (window_valid),
    .udp_slot            (udp_slot),
    .ip_match            (ip_match),
    .is_ipv6             (is_ipv6),
    .source_address      (source_address),
    .destination_address (destination_address)
  );

  qfm_parse_quic #(
    .CID_PREFIX_BYTES (CID_PREFIX_BYTES)
  ) u_parse_quic (
    .clk              (rx_clk),
    .scan_en          (scan_en),
    .window           (window),
    .window_valid     (window_valid),
    .udp_slot         (udp_slot),
    .parse_valid      (parse_valid),
    .ip_match         (ip_match),
    .frame_ended      (parse_ended),
    .frame_length     (parse_length),
    .quic_port        (quic_port),
    .cid_length       (cid_length),
    .source_port      (source_port),
    .destination_port (destination_port),
    .quic_match       (quic_match),
    .header_fits      (header_fits),
    .spin             (spin),
    .square           (square),
    .loss             (loss),
    .cid_key          (cid_key)
  );

  // key
  logic [288:0] key_tuple;
  logic direction;
  logic key_valid;
  logic key_ended;
  logic key_error;

  qfm_key_order u_key_order (
    .clk                 (rx_clk),
    .scan_en             (scan_en),
    .parse_valid         (parse_valid),
    .is_ipv6             (is_ipv6),
    .source_address      (source_address),
    .destination_address (destination_address),
    .source_port         (source_port),
    .destination_port    (destination_port),
    .key_tuple           (key_tuple),
    .direction           (direction)
  );

  // hash
  logic [qfm_pkg::HASH_BITS-1:0] hash;
  logic hash_valid;
  logic hash_ended;
  logic hash_error;
  logic hash_match;
  logic hash_fits;
  logic [3:0] hash_bits;

  qfm_key_hash #(
    .CID_PREFIX_BYTES (CID_PREFIX_BYTES)
  ) u_key_hash (
    .clk       (rx_clk),
    .scan_en   (scan_en),
    .key_valid (key_valid),
    .key       ({cid_key, key_tuple}),
    .hash      (hash)
  );

  // frame state along the stages
  always_ff @(posedge rx_clk) begin
    if (window_valid) begin
      parse_ended <= window_ended;
      parse_length <= window_length;
      parse_error <= frame_error;
    end
    if (parse_valid) begin
      key_ended <= parse_ended;
      key_error <= parse_error;
    end
    if (key_valid) begin
      hash_ended <= key_ended;
      hash_error <= key_error;
      hash_match <= quic_match;
      hash_fits <= header_fits;
      hash_bits <= {loss, square, spin, direction};
    end
  end

  // close each result with the end of its frame
  // A frame longer than the window ends after its window entered the pipeline, and no later window
  // can start before that end, so one end flag and one waiting result are enough.
  logic end_seen;
  logic end_error;
  logic result_closed;
  logic result_error;
  logic record_made;
  logic miss;

  assign result_closed = hash_valid && (hash_ended || end_seen);
  assign result_error = hash_ended ? hash_error : end_error;
  assign record_made = result_closed && hash_match && hash_fits && !result_error;
  assign miss = result_closed && hash_match && !(hash_fits && !result_error);

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      parse_valid <= 1'b0;
      key_valid <= 1'b0;
      hash_valid <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      parse_valid <= window_valid;
      key_valid <= parse_valid;
      hash_valid <= key_valid || (hash_valid && !result_closed);
      end_seen <= long_frame_end || (end_seen && !result_closed);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (long_frame_end) begin
      end_error <= frame_error;
    end
  end

  // record FIFO
  logic dropped;

  qfm_rec_fifo u_rec_fifo (
    .rx_clk       (rx_clk),
    .core_clk     (core_clk),
    .rst_rx_n     (rst_rx_n),
    .rst_core_n   (rst_core_n),
    .rx_reset_n   (rx_reset_n),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .write_valid  (record_made),
    .write_record ({hash_bits, hash}),
    .dropped      (dropped),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_pop      (rec_pop)
  );

  // counters
  qfm_port_stats u_stats (
    .rx_clk       (rx_clk),
    .core_clk     (core_clk),
    .rx_reset_n   (rx_reset_n),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .frame_done   (frame_done),
    .record_made  (record_made),
    .miss         (miss),
    .drop         (dropped),
    .stat_frames  (stat_frames),
    .stat_records (stat_records),
    .stat_misses  (stat_misses),
    .stat_drops   (stat_drops)
  );

endmodule
