// Twinflower-QFM top: four port partitions, the flow table and the event and register ports
module qfm_top (
  input  logic         core_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         cfg_clk,
  input  logic         test_clk,

  input  logic         rst_core_n,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,
  input  logic         rst_cfg_n,

  input  logic [255:0] rx0_tdata,
  input  logic [31:0]  rx0_tkeep,
  input  logic         rx0_tvalid,
  input  logic         rx0_tlast,
  input  logic         rx0_tuser,

  input  logic [255:0] rx1_tdata,
  input  logic [31:0]  rx1_tkeep,
  input  logic         rx1_tvalid,
  input  logic         rx1_tlast,
  input  logic         rx1_tuser,

  input  logic [255:0] rx2_tdata,
  input  logic [31:0]  rx2_tkeep,
  input  logic         rx2_tvalid,
  input  logic         rx2_tlast,
  input  logic         rx2_tuser,

  input  logic [255:0] rx3_tdata,
  input  logic [31:0]  rx3_tkeep,
  input  logic         rx3_tvalid,
  input  logic         rx3_tlast,
  input  logic         rx3_tuser,

  input  logic [47:0]  tod,

  output logic [63:0]  ev_tdata,
  output logic         ev_tvalid,
  output logic         ev_tlast,
  input  logic         ev_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic [3:0] port_scan_out [4];

  logic          core_clock;
  logic          cfg_clock;
  logic [3:0]    rx_clock;
  logic          core_reset_n;
  logic          cfg_reset_n;
  logic          cfg_core_reset_n;

  logic [3:0]    head_valid;
  logic [167:0]  head_data;
  logic [3:0]    head_pop;
  logic [511:0]  port_counters;

  logic [15:0]   quic_port;
  logic [3:0]    cid_length;
  logic [4:0]    age_tick;
  logic [6:0]    expiry_age;

  logic          clear_active;
  logic          clear_write;
  logic [7:0]    clear_row;
  logic [3:0]    visit_pending;
  logic [31:0]   visit_row;
  logic [11:0]   visit_step;
  logic [3:0]    bank_behind;
  logic [3:0]    visit_grant;

  logic [3:0]    read_select;
  logic [7:0]    read_row;
  logic [3:0]    write_next;
  logic [3:0]    bank_write_valid;
  logic [7:0]    bank_write_row;
  logic [511:0]  bank_write_data;
  logic [2047:0] bank_read_data;

  logic          op_valid;
  logic          op_visit;
  logic [1:0]    op_bank;
  logic [7:0]    op_row;
  logic [23:0]   op_fingerprint;
  logic          op_direction;
  logic          op_spin;
  logic          op_square;
  logic          op_loss;
  logic [23:0]   op_time;
  logic          op_drop;
  logic          op_behind;
  logic [2:0]    op_step;
  logic          record_taken;
  logic [2:0]    drop_epoch;

  logic [2:0]    event_valid;
  logic [191:0]  event_word;
  logic [1:0]    words_lost;

  logic          request_level;
  logic          request_write;
  logic [13:0]   request_address;
  logic [15:0]   request_data;
  logic          ack_level;
  logic [31:0]   read_data;

  // Clock roots
  qfm_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  qfm_clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (cfg_clock)
  );

  qfm_clock_mux u_rx_clock_mux0 (
    .functional_clk (rx_clk0),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[0])
  );

  qfm_clock_mux u_rx_clock_mux1 (
    .functional_clk (rx_clk1),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[1])
  );

  qfm_clock_mux u_rx_clock_mux2 (
    .functional_clk (rx_clk2),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[2])
  );

  qfm_clock_mux u_rx_clock_mux3 (
    .functional_clk (rx_clk3),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[3])
  );

  // Resets of the top's own domains
  qfm_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  qfm_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // The core reset in the cfg domain holds reg_ack low
  qfm_reset_sync u_cfg_core_reset_sync (
    .clk       (cfg_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_core_reset_n)
  );

  // Port partitions

  qfm_port u_port0 (
    .rx_clk         (rx_clock[0]),
    .core_clk       (core_clock),
    .rst_rx_n       (rst_rx0_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (port_scan_out[0]),
    .rx_tdata       (rx0_tdata),
    .rx_tkeep       (rx0_tkeep),
    .rx_tvalid      (rx0_tvalid),
    .rx_tlast       (rx0_tlast),
    .rx_tuser       (rx0_tuser),
    .cfg_quic_port  (quic_port),
    .cfg_cid_length (cid_length),
    .rec_valid      (head_valid[0]),
    .rec_data       (head_data[41:0]),
    .rec_pop        (head_pop[0]),
    .stat_frames    (port_counters[31:0]),
    .stat_records   (port_counters[63:32]),
    .stat_misses    (port_counters[95:64]),
    .stat_drops     (port_counters[127:96])
  );

  qfm_port u_port1 (
    .rx_clk         (rx_clock[1]),
    .core_clk       (core_clock),
    .rst_rx_n       (rst_rx1_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (port_scan_out[1]),
    .rx_tdata       (rx1_tdata),
    .rx_tkeep       (rx1_tkeep),
    .rx_tvalid      (rx1_tvalid),
    .rx_tlast       (rx1_tlast),
    .rx_tuser       (rx1_tuser),
    .cfg_quic_port  (quic_port),
    .cfg_cid_length (cid_length),
    .rec_valid      (head_valid[1]),
    .rec_data       (head_data[83:42]),
    .rec_pop        (head_pop[1]),
    .stat_frames    (port_counters[159:128]),
    .stat_records   (port_counters[191:160]),
    .stat_misses    (port_counters[223:192]),
    .stat_drops     (port_counters[255:224])
  );

  qfm_port u_port2 (
    .rx_clk         (rx_clock[2]),
    .core_clk       (core_clock),
    .rst_rx_n       (rst_rx2_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (port_scan_out[2]),
    .rx_tdata       (rx2_tdata),
    .rx_tkeep       (rx2_tkeep),
    .rx_tvalid      (rx2_tvalid),
    .rx_tlast       (rx2_tlast),
    .rx_tuser       (rx2_tuser),
    .cfg_quic_port  (quic_port),
    .cfg_cid_length (cid_length),
    .rec_valid      (head_valid[2]),
    .rec_data       (head_data[125:84]),
    .rec_pop        (head_pop[2]),
    .stat_frames    (port_counters[287:256]),
    .stat_records   (port_counters[319:288]),
    .stat_misses    (port_counters[351:320]),
    .stat_drops     (port_counters[383:352])
  );

  qfm_port u_port3 (
    .rx_clk         (rx_clock[3]),
    .core_clk       (core_clock),
    .rst_rx_n       (rst_rx3_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (port_scan_out[3]),
    .rx_tdata       (rx3_tdata),
    .rx_tkeep       (rx3_tkeep),
    .rx_tvalid      (rx3_tvalid),
    .rx_tlast       (rx3_tlast),
    .rx_tuser       (rx3_tuser),
    .cfg_quic_port  (quic_port),
    .cfg_cid_length (cid_length),
    .rec_valid      (head_valid[3]),
    .rec_data       (head_data[167:126]),
    .rec_pop        (head_pop[3]),
    .stat_frames    (port_counters[415:384]),
    .stat_records   (port_counters[447:416]),
    .stat_misses    (port_counters[479:448]),
    .stat_drops     (port_counters[511:480])
  );

  // Stage A
  qfm_arbiter u_arbiter (
    .clk            (core_clock),
    .reset_n        (core_reset_n),
    .clear_active   (clear_active),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .write_next     (write_next),
    .visit_pending  (visit_pending),
    .visit_row      (visit_row),
    .visit_step     (visit_step),
    .bank_behind    (bank_behind),
    .visit_grant    (visit_grant),
    .time_now       (tod[29:6]),
    .read_select    (read_select),
    .read_row       (read_row),
    .op_valid       (op_valid),
    .op_visit       (op_visit),
    .op_bank        (op_bank),
    .op_row         (op_row),
    .op_fingerprint (op_fingerprint),
    .op_direction   (op_direction),
    .op_spin        (op_spin),
    .op_square      (op_square),
    .op_loss        (op_loss),
    .op_time        (op_time),
    .op_drop        (op_drop),
    .op_behind      (op_behind),
    .op_step        (op_step),
    .record_taken   (record_taken),
    .drop_epoch     (drop_epoch)
  );

  // Clear and aging
  qfm_age_scan u_age_scan (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .tick_source   (tod[26:12]),
    .age_tick      (age_tick),
    .clear_active  (clear_active),
    .clear_write   (clear_write),
    .clear_row     (clear_row),
    .visit_grant   (visit_grant),
    .visit_pending (visit_pending),
    .visit_row     (visit_row),
    .visit_step    (visit_step),
    .bank_behind   (bank_behind)
  );

  // Table banks

  qfm_table_bank u_bank0 (
    .clk         (core_clock),
    .scan_en     (scan_en),
    .read_valid  (read_select[0]),
    .read_row    (read_row),
    .write_valid (bank_write_valid[0]),
    .write_row   (bank_write_row),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[511:0])
  );

  qfm_table_bank u_bank1 (
    .clk         (core_clock),
    .scan_en     (scan_en),
    .read_valid  (read_select[1]),
    .read_row    (read_row),
    .write_valid (bank_write_valid[1]),
    .write_row   (bank_write_row),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[1023:512])
  );

  qfm_table_bank u_bank2 (
    .clk         (core_clock),
    .scan_en     (scan_en),
    .read_valid  (read_select[2]),
    .read_row    (read_row),
    .write_valid (bank_write_valid[2]),
    .write_row   (bank_write_row),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[1535:1024])
  );

  qfm_table_bank u_bank3 (
    .clk         (core_clock),
    .scan_en     (scan_en),
    .read_valid  (read_select[3]),
    .read_row    (read_row),
    .write_valid (bank_write_valid[3]),
    .write_row   (bank_write_row),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[2047:1536])
  );

  // Stages R to W
  qfm_table_pipe u_pipe (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .op_valid         (op_valid),
    .op_visit         (op_visit),
    .op_bank          (op_bank),
    .op_row           (op_row),
    .op_fingerprint   (op_fingerprint),
    .op_direction     (op_direction),
    .op_spin          (op_spin),
    .op_square        (op_square),
    .op_loss          (op_loss),
    .op_time          (op_time),
    .op_drop          (op_drop),
    .op_behind        (op_behind),
    .op_step          (op_step),
    .expiry_age       (expiry_age),
    .bank_read_data   (bank_read_data),
    .clear_write      (clear_write),
    .clear_row        (clear_row),
    .bank_write_valid (bank_write_valid),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data),
    .write_next       (write_next),
    .event_valid      (event_valid),
    .event_word       (event_word)
  );

  // Events
  qfm_event_fifo u_events (
    .clk         (core_clock),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .event_valid (event_valid),
    .event_word  (event_word),
    .words_lost  (words_lost),
    .ev_tdata    (ev_tdata),
    .ev_tvalid   (ev_tvalid),
    .ev_tlast    (ev_tlast),
    .ev_tready   (ev_tready)
  );

  // Registers
  qfm_regs u_regs (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_level       (ack_level),
    .read_data       (read_data),
    .clear_active    (clear_active),
    .bank_behind     (bank_behind),
    .record_taken    (record_taken),
    .words_lost      (words_lost),
    .drop_epoch      (drop_epoch),
    .port_counters   (port_counters),
    .quic_port       (quic_port),
    .cid_length      (cid_length),
    .age_tick        (age_tick),
    .expiry_age      (expiry_age)
  );

  qfm_cfg_bridge u_cfg_bridge (
    .clk             (cfg_clock),
    .reset_n         (cfg_reset_n),
    .core_reset_n    (cfg_core_reset_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_level       (ack_level),
    .read_data       (read_data)
  );

  // Partition chains come out through their own gated scan_out. The flow
  // stitches the top's four chains and holds them low outside test mode.
  assign scan_out = {4'd0, port_scan_out[3], port_scan_out[2], port_scan_out[1], port_scan_out[0]};

endmodule
