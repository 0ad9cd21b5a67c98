// Self-checking top-level testbench of qfm_top
module qfm_tb;
  import qfm_ref_pkg::*;

  // Clocks

  real core_period = 1.0;
  real rx_period[4] = '{2.482, 2.477, 2.488, 2.493};
  real rx_phase[4] = '{0.37, 1.13, 0.71, 1.96};
  real cfg_period = 5.0;
  real test_period = 10.0;

  logic core_clk = 0;
  logic rx_clk[4] = '{0, 0, 0, 0};
  logic cfg_clk = 0;
  logic test_clk = 0;
  bit rx_clock_stopped[4] = '{0, 0, 0, 0};

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  for (genvar p = 0; p < 4; p++) begin : g_rx_clock
    initial begin
      #(rx_phase[p]);
      forever begin
        #(rx_period[p] / 2);
        if (!rx_clock_stopped[p] || rx_clk[p])
          rx_clk[p] = ~rx_clk[p];
      end
    end
  end

  initial begin
    #2.3;
    forever #(cfg_period / 2) cfg_clk = ~cfg_clk;
  end

  initial forever #(test_period / 2) test_clk = ~test_clk;

  // Device under test

  logic rst_core_n = 0;
  logic rst_rx_n[4] = '{0, 0, 0, 0};
  logic rst_cfg_n = 0;

  logic [255:0] rx_tdata[4];
  logic [31:0] rx_tkeep[4];
  logic rx_tvalid[4];
  logic rx_tlast[4];
  logic rx_tuser[4];

  logic [47:0] tod = '0;
  logic [63:0] ev_tdata;
  logic ev_tvalid;
  logic ev_tlast;
  logic ev_tready = 1;

  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // Reset and mode pins follow the run's variables from a module process. Verilator 5.046 keeps
  // logic fed only by variables written in class methods at its settle value when Dfg shares it.
  logic rst_core_pin = 0;
  logic rst_cfg_pin = 0;
  logic rst_rx_pin[4] = '{0, 0, 0, 0};
  logic test_mode_pin = 0;
  logic scan_en_pin = 0;

  initial forever begin
    rst_core_pin = rst_core_n;
    rst_cfg_pin = rst_cfg_n;
    rst_rx_pin = rst_rx_n;
    test_mode_pin = test_mode;
    scan_en_pin = scan_en;
    @(rst_core_n or rst_cfg_n or rst_rx_n[0] or rst_rx_n[1] or rst_rx_n[2] or rst_rx_n[3] or test_mode
      or scan_en);
  end

  qfm_top dut (
    .core_clk   (core_clk),
    .rx_clk0    (rx_clk[0]),
    .rx_clk1    (rx_clk[1]),
    .rx_clk2    (rx_clk[2]),
    .rx_clk3    (rx_clk[3]),
    .cfg_clk    (cfg_clk),
    .test_clk   (test_clk),
    .rst_core_n (rst_core_pin),
    .rst_rx0_n  (rst_rx_pin[0]),
    .rst_rx1_n  (rst_rx_pin[1]),
    .rst_rx2_n  (rst_rx_pin[2]),
    .rst_rx3_n  (rst_rx_pin[3]),
    .rst_cfg_n  (rst_cfg_pin),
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
    .test_mode  (test_mode_pin),
    .scan_en    (scan_en_pin),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Errors and end of run

  int errors = 0;
  string test_name = "";
  bit judged = 0;

  int error_limit = 40;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("%0.3f ns ERROR %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void finish_run();
    $display("%0.1f ns %0d event words, at most %0d in consecutive cycles", $realtime, words_taken, longest_word_run);
    if (errors == 0) begin
      $display("%0.3f ns %s done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0.3f ns %s: %0d errors", $realtime, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Register map

  localparam bit [15:0] RegId = 16'h000;
  localparam bit [15:0] RegStatus = 16'h004;
  localparam bit [15:0] RegQuicPort = 16'h008;
  localparam bit [15:0] RegCidLength = 16'h00C;
  localparam bit [15:0] RegAgeTick = 16'h010;
  localparam bit [15:0] RegExpiryAge = 16'h014;
  localparam bit [15:0] RegRecords = 16'h018;
  localparam bit [15:0] RegEventDrops = 16'h01C;
  localparam bit [15:0] RegDropEpoch = 16'h020;
  localparam bit [15:0] RegFrames = 16'h100;
  localparam bit [15:0] RegQuic = 16'h104;
  localparam bit [15:0] RegMisses = 16'h108;
  localparam bit [15:0] RegDrops = 16'h10C;

  bit [15:0] cfg_quic_port = 16'd443;
  int unsigned cfg_cid_length = 0;
  int unsigned cfg_age_tick = 24;
  bit [6:0] cfg_expiry_age = 7'd120;

  function automatic void cfg_defaults();
    cfg_quic_port = 16'd443;
    cfg_cid_length = 0;
    cfg_age_tick = 24;
    cfg_expiry_age = 7'd120;
  endfunction

  // Core cycle count and time of day

  longint core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  longint unsigned tod_step = 0;
  int tod_load_request = 0;
  int tod_load_done = 0;
  bit [47:0] tod_load_value = '0;

  always @(posedge core_clk) begin
    if (tod_load_request != tod_load_done) begin
      tod <= tod_load_value;
      tod_load_done = tod_load_request;
    end else begin
      tod <= tod + 48'(tod_step);
    end
  end

  function automatic bit [23:0] stamp_now();
    return tod[29:6];
  endfunction

  bit reg_busy = 0;

  // Flows

  typedef struct {
    bit ipv6;
    bit [127:0] address[2];
    bit [15:0] udp_port[2];
    bit [7:0] dcid[2][20];
    int unsigned vlan_tags;
    bit [9:0] bucket;
    bit [23:0] fingerprint;
    bit spin[2];
    bit square[2];
    int square_phase[2];
    int square_period;
    int spin_chance;
    int loss_chance;
  } flow_t;

  flow_t flows[$];

  localparam int FlowAllowed = 1;
  localparam int FlowForbidden = 2;
  localparam int FlowOnce = 3;

  int flow_state[bit [33:0]];
  int flow_news[bit [33:0]];

  function automatic bit [33:0] flow_tag(bit [9:0] bucket, bit [23:0] fingerprint);
    return {fingerprint, bucket};
  endfunction

  function automatic bit [127:0] random_address(bit ipv6);
    bit [127:0] value = '0;
    value[31:0] = $urandom;
    if (ipv6)
      value[127:32] = {$urandom, $urandom, $urandom};
    return value;
  endfunction

  // A new flow whose bucket matches value under mask, with a tag no other flow has
  function automatic int new_flow(bit [9:0] mask, bit [9:0] value, bit ipv6 = 0, int unsigned vlan_tags = 0);
    flow_t f;
    bit [7:0] no_cid[CidPrefixBytes];
    bit direction;
    key_t key;
    bit [33:0] hash;
    foreach (no_cid[k])
      no_cid[k] = 8'h00;
    forever begin
      bit [143:0] client = {random_address(ipv6), 16'(1024 + $urandom_range(60000))};
      bit [143:0] server = {random_address(ipv6), cfg_quic_port};
      bit [143:0] lo_end = (client < server) ? client : server;
      bit [143:0] hi_end = (client < server) ? server : client;
      if (client == server)
        continue;
      f.ipv6 = ipv6;
      f.address[0] = lo_end[143:16];
      f.udp_port[0] = lo_end[15:0];
      f.address[1] = hi_end[143:16];
      f.udp_port[1] = hi_end[15:0];
      key = make_key(ipv6, f.address[0], f.udp_port[0], f.address[1], f.udp_port[1], no_cid, 0, direction);
      hash = hash_key(key);
      f.bucket = hash[9:0];
      f.fingerprint = hash[33:10];
      if ((f.bucket & mask) == value && !flow_state.exists(flow_tag(f.bucket, f.fingerprint)))
        break;
    end
    for (int d = 0; d < 2; d++) begin
      for (int i = 0; i < 20; i++)
        f.dcid[d][i] = 8'($urandom);
      f.spin[d] = 0;
      f.square[d] = 0;
      f.square_phase[d] = 0;
    end
    f.vlan_tags = vlan_tags;
    f.square_period = 64;
    f.spin_chance = 0;
    f.loss_chance = 0;
    flows.push_back(f);
    flow_state[flow_tag(f.bucket, f.fingerprint)] = FlowAllowed;
    return flows.size() - 1;
  endfunction

  function automatic frame_fields_t flow_fields(int index, bit direction, bit spin, bit square, bit loss,
                                                int unsigned length);
    frame_fields_t fields = default_fields();
    fields.ipv6 = flows[index].ipv6;
    fields.vlan_tags = flows[index].vlan_tags;
    fields.src_addr = flows[index].address[direction];
    fields.src_port = flows[index].udp_port[direction];
    fields.dst_addr = flows[index].address[!direction];
    fields.dst_port = flows[index].udp_port[!direction];
    fields.quic_first = {2'b01, spin, square, loss, 3'b010};
    for (int i = 0; i < 20; i++)
      fields.dcid[i] = flows[index].dcid[!direction][i];
    fields.length = length;
    return fields;
  endfunction

  // Frames and port drivers

  class frame_item;
    byte_queue_t bytes;
    byte_queue_t tail;
    bit tuser;
    bit uncertain;
    int idle_before;
  endclass

  frame_item port_queue[4][$];
  real pace_ns[4] = '{0.0, 0.0, 0.0, 0.0};
  real next_start[4] = '{0.0, 0.0, 0.0, 0.0};
  bit port_busy[4] = '{0, 0, 0, 0};
  bit idle_noise = 1;

  int sent_frames[4] = '{0, 0, 0, 0};
  int sent_records[4] = '{0, 0, 0, 0};
  int sent_misses[4] = '{0, 0, 0, 0};
  int uncertain_frames[4] = '{0, 0, 0, 0};
  int records_total = 0;
  int frames_done[4] = '{0, 0, 0, 0};

  function automatic void send_frame(int p, byte_queue_t bytes, bit tuser = 0, bit uncertain = 0,
                                     int idle_before = 0);
    frame_item item = new;
    item.bytes = bytes;
    item.tuser = tuser;
    item.uncertain = uncertain;
    item.idle_before = idle_before;
    port_queue[p].push_back(item);
  endfunction

  // Next packet of a flow, with the sender's square period and random spin and loss
  function automatic byte_queue_t flow_packet(int index, bit direction, int unsigned length = 64);
    bit loss;
    if (flows[index].spin_chance > 0 && $urandom_range(flows[index].spin_chance - 1) == 0)
      flows[index].spin[direction] = !flows[index].spin[direction];
    if (flows[index].square_phase[direction] == flows[index].square_period) begin
      flows[index].square[direction] = !flows[index].square[direction];
      flows[index].square_phase[direction] = 0;
    end
    flows[index].square_phase[direction]++;
    loss = flows[index].loss_chance > 0 && $urandom_range(flows[index].loss_chance - 1) == 0;
    return build_frame(flow_fields(index, direction, flows[index].spin[direction],
                                   flows[index].square[direction], loss, length));
  endfunction

  function automatic void send_packet(int p, int index, bit direction, int unsigned length = 64,
                                      int idle_before = 0);
    send_frame(p, flow_packet(index, direction, length), 0, 0, idle_before);
  endfunction

  // Inputs change a quarter period after the edge, so that no sampling edge races them
  task automatic drive_beat(int p, logic [255:0] data, logic [31:0] keep, logic valid, logic last,
                            logic user);
    #((test_mode ? test_period : rx_period[p]) / 4);
    rx_tdata[p] = data;
    rx_tkeep[p] = keep;
    rx_tvalid[p] = valid;
    rx_tlast[p] = last;
    rx_tuser[p] = user;
  endtask

  task automatic drive_idle(int p);
    if (idle_noise)
      drive_beat(p, {8{$urandom}}, $urandom, 0, 1'($urandom), 1'($urandom));
    else
      drive_beat(p, '0, '0, 0, 0, 0);
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_port
    initial begin
      frame_item item;
      drive_beat(p, '0, '0, 0, 0, 0);
      forever begin
        if (test_mode)
          @(posedge test_clk);
        else
          @(posedge rx_clk[p]);
        if (port_queue[p].size() == 0 || $realtime < next_start[p]) begin
          drive_idle(p);
          port_busy[p] = 0;
          continue;
        end
        item = port_queue[p].pop_front();
        port_busy[p] = 1;
        repeat (item.idle_before) begin
          drive_idle(p);
          if (test_mode)
            @(posedge test_clk);
          else
            @(posedge rx_clk[p]);
        end
        if (next_start[p] < $realtime - rx_period[p])
          next_start[p] = $realtime;
        next_start[p] += pace_ns[p];
        for (int beat = 0; beat * 32 < item.bytes.size(); beat++) begin
          logic [255:0] data;
          logic [31:0] keep;
          bit last;
          last = (beat + 1) * 32 >= item.bytes.size();
          for (int i = 0; i < 32; i++) begin
            int beyond;
            beyond = beat * 32 + i - item.bytes.size();
            keep[i] = beyond < 0;
            if (keep[i])
              data[8*i +: 8] = item.bytes[beat*32+i];
            else if (beyond < item.tail.size())
              data[8*i +: 8] = item.tail[beyond];
            else
              data[8*i +: 8] = 8'($urandom);
          end
          drive_beat(p, data, keep, 1, last, last && item.tuser);
          if (last)
            frame_ended(p, item);
          else if (test_mode)
            @(posedge test_clk);
          else
            @(posedge rx_clk[p]);
        end
      end
    end
  end

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() != 0 || port_busy[p])
        return 0;
    return 1;
  endfunction

  // Scoreboard

  bit [64:0] expected[Buckets][$];
  bit bucket_loose[Buckets];
  bit [31:0] model_epoch = '0;
  bit [2:0] drop_epoch_known = '0;
  bit [31:0] drops_known[4] = '{0, 0, 0, 0};
  int rtt_tolerance = 0;
  bit allow_event_drops = 1;
  bit strict_event_loss = 0;
  string first_skip = "";
  int skipped_words = 0;
  bit [31:0] event_drops_known = '0;
  int words_taken = 0;
  bit [64:0] word_log[$];
  bit log_words = 0;
  bit model_on = 1;

  function automatic void set_loose(bit [9:0] mask, bit [9:0] value, bit loose);
    for (int b = 0; b < Buckets; b++)
      if ((10'(b) & mask) == value)
        bucket_loose[b] = loose;
  endfunction

  function automatic void flush_expected();
    for (int b = 0; b < Buckets; b++)
      expected[b].delete();
  endfunction

  function automatic int pending_words();
    int count = 0;
    for (int b = 0; b < Buckets; b++)
      count += expected[b].size();
    return count;
  endfunction

  function automatic void push_expected(bit [9:0] bucket, word_queue_t words);
    foreach (words[i])
      expected[bucket].push_back({i == words.size() - 1, words[i]});
  endfunction

  // Model record at frame end; the stamp is exact while tod stands still
  int trace_bucket = -2;

  function automatic void frame_ended(int p, frame_item item);
    parse_result_t result = parse_frame(item.bytes, item.tuser, cfg_quic_port, cfg_cid_length);
    bit [33:0] tag = flow_tag(result.bucket, result.fingerprint);

    frames_done[p]++;
    if (trace_bucket == -1 || (result.kind == ParseRecord && trace_bucket == int'(result.bucket)))
      $display("%0.1f ns port %0d frame %s bucket %0d fp %06h dir %0d spin %0d square %0d loss %0d stamp %06h%s",
               $realtime, p, result.kind.name(), result.bucket, result.fingerprint, result.direction, result.spin,
               result.square, result.loss, stamp_now(), item.uncertain ? " uncertain" : "");
    if (item.uncertain || !rst_core_n || !rst_rx_n[p]) begin
      uncertain_frames[p]++;
      if (result.kind == ParseRecord && !flow_state.exists(tag))
        flow_state[tag] = FlowOnce;
      return;
    end
    sent_frames[p]++;
    if (result.kind == ParseMiss)
      sent_misses[p]++;
    if (result.kind != ParseRecord)
      return;
    sent_records[p]++;
    records_total++;
    if (!flow_state.exists(tag))
      flow_state[tag] = FlowAllowed;
    if (model_on && !bucket_loose[result.bucket])
      push_expected(result.bucket, table_record(result.bucket, result.fingerprint, result.direction,
                                                result.spin, result.square, result.loss, stamp_now(),
                                                model_epoch, 0));
  endfunction

  function automatic bit word_matches(bit [64:0] want, bit [63:0] word, bit last);
    bit [23:0] difference;
    if (want[64] != last || want[63:24] != word[63:24])
      return 0;
    if (want[63:61] != EventRtt || rtt_tolerance == 0)
      return want[23:0] == word[23:0];
    difference = want[23:0] - word[23:0];
    return int'($signed(difference)) <= rtt_tolerance && int'($signed(difference)) >= -rtt_tolerance;
  endfunction

  bit op_open = 0;
  bit [63:0] op_word = '0;
  int square_must_be = 0;
  int square_seen = 0;

  function automatic void loose_check(bit [63:0] word, bit last);
    bit [2:0] kind = word[63:61];
    bit [33:0] tag = flow_tag(word[57:48], word[47:24]);
    if (!flow_state.exists(tag)) begin
      fail($sformatf("word for an unknown flow: %s", word_text(word)));
      return;
    end
    if (flow_state[tag] == FlowForbidden)
      fail($sformatf("word for a flow of before the reset: %s", word_text(word)));
    if (flow_state[tag] == FlowOnce && kind != EventNew && kind != EventEvict && kind != EventExpire)
      fail($sformatf("word other than NEW for a single-frame flow: %s", word_text(word)));
    case (kind)
      EventNew:
        if (word[23:0] != 0)
          fail($sformatf("NEW with a payload: %s", word_text(word)));
      EventEvict:
        if (!flow_state.exists(flow_tag(word[57:48], word[23:0])))
          fail($sformatf("EVICT of an unknown flow: %s", word_text(word)));
      EventRtt:
        if (word[23])
          fail($sformatf("RTT of 2^23 or more: %s", word_text(word)));
      EventSquare: begin
        if (word[23:7] != 0 || word[6:0] == 0)
          fail($sformatf("bad SQUARE payload: %s", word_text(word)));
        if (square_must_be != 0 && word[6:0] != 7'(square_must_be))
          fail($sformatf("square period shortened by drops: %s", word_text(word)));
        square_seen++;
      end
      EventLoss:
        if (word[23:7] != 0 || word[6:0] == 0)
          fail($sformatf("bad LOSS payload: %s", word_text(word)));
      EventExpire:
        if (word[23:5] != 0 || word[60])
          fail($sformatf("bad EXPIRE word: %s", word_text(word)));
      default: ;
    endcase
  endfunction

  function automatic void take_word(bit [63:0] word, bit last);
    bit [9:0] bucket = word[57:48];
    bit [2:0] kind = word[63:61];
    bit [33:0] tag = flow_tag(bucket, word[47:24]);

    words_taken++;
    if (trace_bucket == -1 || trace_bucket == int'(bucket))
      $display("%0.1f ns word %s last %0d", $realtime, word_text(word), last);
    if (log_words)
      word_log.push_back({last, word});

    // Grouping of one operation's words
    if (kind == 0 || kind == 7)
      fail($sformatf("word of unknown type %016h", word));
    if (op_open && (kind <= op_word[63:61] || kind < EventRtt || kind > EventLoss
                    || word[60:24] != op_word[60:24]))
      fail($sformatf("words of one operation out of order: %s after %s", word_text(word),
                     word_text(op_word)));
    if (!last && (kind < EventRtt || kind == EventLoss))
      fail($sformatf("ev_tlast low after a word that ends its operation: %s", word_text(word)));
    op_open = !last;
    op_word = word;

    if ((kind == EventNew || kind == EventEvict) && flow_state.exists(tag))
      flow_news[tag] = flow_news.exists(tag) ? flow_news[tag] + 1 : 1;
    if (flow_state.exists(tag) && flow_state[tag] == FlowOnce && flow_news.exists(tag) && flow_news[tag] > 1)
      fail($sformatf("second entry for a single-frame flow: %s", word_text(word)));

    if (bucket_loose[bucket] || !model_on) begin
      loose_check(word, last);
      return;
    end

    if (allow_event_drops)
      while (expected[bucket].size() > 0 && !word_matches(expected[bucket][0], word, last)) begin
        bit [64:0] lost;
        if (first_skip == "")
          first_skip = $sformatf("%s at %0.1f ns, seen %s", word_text(expected[bucket][0][63:0]), $realtime,
                                 word_text(word));
        do begin
          lost = expected[bucket].pop_front();
          skipped_words++;
        end while (!lost[64] && expected[bucket].size() > 0);
      end
    if (expected[bucket].size() == 0) begin
      fail($sformatf("unexpected word: %s last %0d", word_text(word), last));
    end else begin
      bit [64:0] want = expected[bucket].pop_front();
      if (!word_matches(want, word, last))
        fail($sformatf("word %s last %0d, expected %s last %0d", word_text(word), last,
                       word_text(want[63:0]), want[64]));
    end
  endfunction

  // Event port

  int ready_percent = 100;
  bit monitor_on = 0;
  bit stall_pending = 0;
  bit [64:0] stall_word = '0;
  int core_reset_cycles = 0;
  int word_run = 0;
  int longest_word_run = 0;

  always @(posedge core_clk)
    ev_tready <= $urandom_range(99) < ready_percent;

  // The event port runs on test_clk in test mode
  always @(posedge core_clk)
    if (!test_mode)
      event_port_cycle();

  always @(posedge test_clk)
    if (test_mode)
      event_port_cycle();

  function automatic void event_port_cycle();
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 2 && ev_tvalid !== 1'b0 && judged)
      fail("ev_tvalid is not 0 during the core reset");
    if (monitor_on && rst_core_n) begin
      if (ev_tvalid !== 1'b0 && ev_tvalid !== 1'b1)
        fail("ev_tvalid unknown");
      if (stall_pending && (ev_tvalid !== 1'b1 || {ev_tlast, ev_tdata} !== stall_word))
        fail("event word changed or withdrawn before ev_tready");
      if (ev_tvalid === 1'b1 && ev_tready) begin
        take_word(ev_tdata, ev_tlast);
        word_run++;
        if (word_run > longest_word_run)
          longest_word_run = word_run;
      end else begin
        word_run = 0;
      end
      stall_pending = ev_tvalid === 1'b1 && !ev_tready;
      stall_word = {ev_tlast, ev_tdata};
    end else begin
      stall_pending = 0;
    end
  endfunction

  int cfg_reset_cycles = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_cycles = rst_cfg_n ? 0 : cfg_reset_cycles + 1;
    if (cfg_reset_cycles > 2 && reg_ack !== 1'b0 && judged)
      fail("reg_ack is not 0 during the cfg reset");
    if (judged && !test_mode && scan_out !== '0)
      fail("scan_out is not 0 outside test mode");
  end

  // reg_ack in a core reset
  // The level is read at the falling edge of cfg_clk, after the rising edge that it follows. A reset that
  // falls exactly on an edge is not counted from that edge.
  real core_reset_fall = 0;
  real core_reset_first_edge = 0;
  bit core_reset_at_edge = 0;

  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
    core_reset_first_edge = 0;
  end

  always @(posedge cfg_clk) begin
    core_reset_at_edge = !rst_core_n && $realtime > core_reset_fall;
    if (core_reset_at_edge && core_reset_first_edge == 0)
      core_reset_first_edge = $realtime;
  end

  always @(negedge cfg_clk)
    if (judged && !test_mode && core_reset_at_edge && reg_ack !== 1'b0)
      fail("reg_ack is not 0 after a cfg_clk edge in the core reset");

  always @(posedge reg_ack)
    if (judged && !test_mode && !rst_core_n && $realtime > core_reset_fall)
      fail("reg_ack rises during the core reset");

  // Port counts

  function automatic void clear_port_counts(int p);
    drops_known[p] = 0;
    sent_frames[p] = 0;
    sent_records[p] = 0;
    sent_misses[p] = 0;
    uncertain_frames[p] = 0;
  endfunction

  // Resets

  function automatic void core_reset_effects();
    table_clear();
    flush_expected();
    cfg_defaults();
    model_epoch = '0;
    drop_epoch_known = '0;
    records_total = 0;
    event_drops_known = '0;
    op_open = 0;
    foreach (flow_state[tag])
      if (flow_state[tag] == FlowAllowed || flow_state[tag] == FlowOnce)
        flow_state[tag] = FlowForbidden;
  endfunction

  // Helpers of the runs

  bit auto_visits = 0;
  bit tod_tick_prev = 0;

  always @(posedge core_clk) begin
    if (auto_visits && tod[cfg_age_tick] && !tod_tick_prev)
      for (int b = 0; b < Buckets; b++)
        if (!bucket_loose[b])
          push_expected(10'(b), table_visit(b % 4, b / 4, 1, tod[29:6], 0, cfg_expiry_age));
    tod_tick_prev = tod[cfg_age_tick];
  end

  function automatic void set_pace(real ns);
    for (int p = 0; p < 4; p++)
      pace_ns[p] = ns;
  endfunction

  function automatic void send_random(int p, int pool[$], int count, int unsigned length = 64);
    repeat (count)
      send_packet(p, pool[$urandom_range(pool.size() - 1)], 1'($urandom), length);
  endfunction

  // Flows of port p: bucket bits 9:8 are the port, bit 7 marks the loose half where asked
  typedef int index_queue_t[$];

  function automatic index_queue_t make_pool(int p, int count, bit loose = 0, bit use_loose_bit = 0,
                                             bit [9:0] extra_mask = 0, bit [9:0] extra_value = 0);
    index_queue_t pool;
    bit [9:0] mask = 10'h300 | (use_loose_bit ? 10'h080 : 10'h000) | extra_mask;
    bit [9:0] value = (10'(p) << 8) | (loose ? 10'h080 : 10'h000) | extra_value;
    repeat (count)
      pool.push_back(new_flow(mask, value));
    return pool;
  endfunction

  function automatic void flow_behaviour(int pool[$], int spin_chance, int square_period, int loss_chance);
    foreach (pool[i]) begin
      flows[pool[i]].spin_chance = spin_chance;
      flows[pool[i]].square_period = square_period;
      flows[pool[i]].loss_chance = loss_chance;
    end
  endfunction

  // Parse cases

  typedef enum int {
    CasePlain, CaseOptions, CaseOptionsFull, CaseWindowEdge, CaseWindowInside, CaseIpv6, CaseIpv6Tag,
    CaseIpv6Tags, CaseTag, CaseThreeTags, CaseOtherPort, CaseTcp, CaseMoreFragments, CaseFragment,
    CaseShortIhl, CaseVersion, CaseIpv6Extension, CaseLongHeader, CaseNoFixedBit, CaseErrorLong,
    CaseLong, CaseErrorShort, CaseTruncatedTags, CaseShortByOne, CaseExactLength, CaseVersionTag,
    CaseVersionTags, CaseIpv6Version, CaseArp
  } parse_case_t;

  // Wrong IP versions, each one bit away from the right one (4 for IPv4, 6 for IPv6)
  bit [3:0] wrong_ipv4_version[4] = '{4'h0, 4'hC, 4'h6, 4'h5};
  bit [3:0] wrong_ipv6_version[4] = '{4'h2, 4'hE, 4'h4, 4'h7};

  function automatic byte_queue_t parse_case_frame(int index, parse_case_t which, bit direction,
                                                   ref bit tuser, input int variant = 0);
    frame_fields_t fields = flow_fields(index, direction, 1'($urandom), 1'($urandom), 1'($urandom), 64);
    byte_queue_t frame;
    int unsigned quic;
    tuser = 0;
    case (which)
      CaseOptions: fields.ipv4_option_words = 1;
      CaseOptionsFull: begin
        fields.ipv4_option_words = 10;
        fields.length = 128;
      end
      CaseWindowEdge: begin
        fields.ipv4_option_words = 10;
        fields.vlan_tags = 2;
        fields.length = 128;
      end
      CaseWindowInside: begin
        // Put the last byte of a full prefix within the window's last four bytes, whatever the prefix.
        fields.ipv4_option_words = (53 - CidPrefixBytes) / 4 - 2;
        fields.vlan_tags = 2;
        fields.length = 128;
      end
      CaseIpv6: fields.length = 96;
      CaseIpv6Extension: begin
        fields.length = 96;
        fields.protocol = 8'd0;
      end
      CaseIpv6Tag: begin
        fields.vlan_tags = 1;
        fields.vlan_tpid[0] = 16'h88A8;
        fields.length = 100;
      end
      CaseIpv6Tags: begin
        fields.vlan_tags = 2;
        fields.vlan_tpid[0] = 16'h88A8;
        fields.vlan_tpid[1] = 16'h8100;
        fields.length = 100;
      end
      CaseTag: fields.vlan_tags = 1;
      CaseThreeTags: begin
        fields.vlan_tags = 2;
        fields.ether_type = 16'h8100;
      end
      CaseOtherPort: begin
        fields.src_port = 16'd53;
        fields.dst_port = 16'd5353;
      end
      CaseTcp: fields.protocol = 8'd6;
      CaseMoreFragments: fields.more_fragments = 1;
      CaseFragment: fields.fragment_offset = 13'd185;
      CaseLongHeader: fields.quic_first = 8'hC3;
      CaseNoFixedBit: fields.quic_first = 8'h23;
      CaseErrorLong: begin
        fields.length = 1518;
        tuser = 1;
      end
      CaseLong: fields.length = 1518;
      CaseErrorShort: tuser = 1;
      CaseTruncatedTags: begin
        fields.vlan_tags = 2;
        fields.ipv4_option_words = 1;
        fields.length = 60;
      end
      CaseShortByOne, CaseExactLength: fields.length = 42 + cfg_cid_length + (which == CaseExactLength);
      CaseVersionTag: fields.vlan_tags = 1;
      CaseVersionTags: fields.vlan_tags = 2;
      CaseIpv6Version: begin
        fields.vlan_tags = 1;
        fields.length = 100;
      end
      CaseArp: fields.ether_type = 16'h0806;
      default: ;
    endcase
    frame = build_frame(fields);
    if (which == CaseShortIhl)
      frame[14] = 8'h44;
    if (which == CaseVersion)
      frame[14] = {wrong_ipv4_version[variant % 4], 4'h5};
    if (which == CaseVersionTag)
      frame[18] = {wrong_ipv4_version[variant % 4], 4'h5};
    if (which == CaseVersionTags)
      frame[22] = {wrong_ipv4_version[variant % 4], 4'h5};
    if (which == CaseIpv6Version)
      frame[18][7:4] = wrong_ipv6_version[variant % 4];
    return frame;
  endfunction

  function automatic parse_kind_t parse_case_kind(parse_case_t which);
    case (which)
      CasePlain, CaseOptions, CaseOptionsFull, CaseWindowInside, CaseIpv6, CaseIpv6Tag, CaseIpv6Tags, CaseTag,
      CaseLong, CaseExactLength:
        return ParseRecord;
      CaseWindowEdge:
        return (cfg_cid_length > 5) ? ParseMiss : ParseRecord;
      CaseTruncatedTags:
        return (cfg_cid_length > 5) ? ParseMiss : ParseRecord;
      CaseErrorLong, CaseErrorShort, CaseShortByOne:
        return ParseMiss;
      default:
        return ParseNone;
    endcase
  endfunction

  function automatic void count_packet(ref int counts[bit [33:0]], input bit [33:0] tag);
    counts[tag] = counts.exists(tag) ? counts[tag] + 1 : 1;
  endfunction

  // Frames around resets

  int window_flows = 0;

  function automatic void send_window(int p, int count);
    repeat (count) begin
      int index = new_flow(10'h380, (10'(p) << 8) | 10'h080);
      flow_state[flow_tag(flows[index].bucket, flows[index].fingerprint)] = FlowOnce;
      send_frame(p, flow_packet(index, 1'($urandom)), 0, 1);
      window_flows++;
    end
  endfunction

  // The frame that starts in the first cycle after an rx reset ends is cut, so it must make no record
  function automatic void send_cut_frame(int p);
    int index = new_flow(10'h380, (10'(p) << 8) | 10'h080);
    flow_state[flow_tag(flows[index].bucket, flows[index].fingerprint)] = FlowForbidden;
    next_start[p] = 0.0;
    send_frame(p, flow_packet(index, 0, 1518), 0, 1);
  endfunction

  real last_ack_time = 0;

  // Read data holds while reg_ack stays high, and falls of reg_ack under a held request are counted
  bit ack_before = 0;
  bit [31:0] rdata_before = '0;
  int ack_falls = 0;

  always @(posedge cfg_clk) begin
    if (judged && !test_mode && rst_cfg_n && reg_ack && ack_before && !reg_we && reg_rdata !== rdata_before)
      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
    if (reg_req && ack_before && !reg_ack)
      ack_falls++;
    ack_before = reg_ack === 1'b1 && rst_cfg_n;
    rdata_before = reg_rdata;
  end

  always @(posedge cfg_clk)
    if (reg_req && reg_ack && rst_cfg_n)
      last_ack_time = $realtime;

  // Run sequences. They are methods of a class because Verilator copies a module task that waits into
  // every call site, which made the bench take minutes to compile.
  class bench_runs;

    task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic tod_set(bit [47:0] value);
      @(negedge core_clk);
      tod_load_value = value;
      tod_load_request++;
      @(posedge core_clk);
      @(negedge core_clk);
    endtask

    // Four-phase requester
    task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data,
                              output bit completed, input int hold_cycles = 0);
      int wait_cycles = 0;
      completed = 0;
      read_data = '0;
      while (reg_busy)
        @(posedge cfg_clk);
      reg_busy = 1;
      @(posedge cfg_clk);
      while (reg_ack && rst_cfg_n && wait_cycles < 200) begin
        @(posedge cfg_clk);
        wait_cycles++;
      end
      #(cfg_period / 4);
      reg_req = 1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      wait_cycles = 0;
      do begin
        @(posedge cfg_clk);
        wait_cycles++;
      end while (!reg_ack && rst_cfg_n && wait_cycles < 400);
      if (reg_ack && rst_cfg_n) begin
        read_data = reg_rdata;
        completed = 1;
      end else if (rst_cfg_n) begin
        fail($sformatf("no acknowledgment for address %03h", address));
      end

      // Held past the acknowledgment, until reg_ack is high again at the end
      if (completed && hold_cycles > 0) begin
        repeat (hold_cycles)
          @(posedge cfg_clk);
        wait_cycles = 0;
        while (!reg_ack && wait_cycles < 400) begin
          @(posedge cfg_clk);
          wait_cycles++;
        end
        if (!reg_ack)
          fail($sformatf("reg_ack does not return for the held request to %03h", address));
        read_data = reg_rdata;
      end

      #(cfg_period / 4);
      reg_req = 0;
      wait_cycles = 0;
      do begin
        @(posedge cfg_clk);
        wait_cycles++;
      end while (reg_ack && wait_cycles < 400);
      if (reg_ack)
        fail($sformatf("reg_ack stays high after address %03h", address));
      reg_busy = 0;
    endtask

    task automatic reg_read(bit [15:0] address, output bit [31:0] value);
      bit completed;
      reg_access(0, address, '0, value, completed);
    endtask

    task automatic reg_write(bit [15:0] address, bit [31:0] value);
      bit [31:0] unused;
      bit completed;
      reg_access(1, address, value, unused, completed);
      case (address & 16'hFFFC)
        RegQuicPort: cfg_quic_port = value[15:0];
        RegCidLength: cfg_cid_length = (value[3:0] > CidPrefixBytes) ? CidPrefixBytes : value[3:0];
        RegAgeTick: cfg_age_tick = (value[4:0] < 12) ? 12 : (value[4:0] > 26) ? 26 : value[4:0];
        RegExpiryAge: cfg_expiry_age = value[6:0];
        default: ;
      endcase
    endtask

    task automatic reg_expect(bit [15:0] address, bit [31:0] value, string what);
      bit [31:0] seen;
      reg_read(address, seen);
      if (seen !== value)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, seen, value));
    endtask

    task automatic rx_cycles(int p, int count);
      repeat (count)
        case (p)
          0: @(posedge rx_clk[0]);
          1: @(posedge rx_clk[1]);
          2: @(posedge rx_clk[2]);
          default: @(posedge rx_clk[3]);
        endcase
    endtask

    task automatic wait_ports_idle();
      while (!ports_idle())
        @(posedge core_clk);
    endtask

    task automatic drain(int cycles = 400);
      int saved = ready_percent;
      wait_ports_idle();
      ready_percent = 100;
      core_cycles(cycles);
      ready_percent = saved;
    endtask

    // Every expected word that did not come out must be counted in EVENT_DROPS
    task automatic check_drained(string what);
      bit [31:0] event_drops;
      int lost = skipped_words + pending_words();
      reg_read(RegEventDrops, event_drops);
      if (event_drops - event_drops_known != lost) begin
        fail($sformatf("%s: %0d expected words did not come out, EVENT_DROPS rose by %0d", what, lost,
                       event_drops - event_drops_known));
        if (first_skip != "")
          fail($sformatf("%s: first word passed over: %s", what, first_skip));
        for (int b = 0; b < Buckets; b++)
          if (expected[b].size() > 0) begin
            fail($sformatf("%s: first word still expected: %s", what, word_text(expected[b][0][63:0])));
            break;
          end
      end
      if (event_drops != event_drops_known)
        $display("%0.1f ns %s: %0d words lost and counted", $realtime, what, event_drops - event_drops_known);
      if (strict_event_loss && event_drops != event_drops_known)
        fail($sformatf("%s: EVENT_DROPS rose by %0d with ev_tready high", what, event_drops - event_drops_known));
      event_drops_known = event_drops;
      skipped_words = 0;
      first_skip = "";
      flush_expected();
    endtask

    task automatic check_port_counters(int p, string what, bit no_drops = 1);
      bit [31:0] frames;
      bit [31:0] quic;
      bit [31:0] misses;
      bit [31:0] drops;
      bit [15:0] base = 16'h100 + 16'(p) * 16'h10;
      core_cycles(250);
      reg_read(base + 0, frames);
      reg_read(base + 4, quic);
      reg_read(base + 8, misses);
      reg_read(base + 12, drops);
      if (frames < sent_frames[p] || frames > sent_frames[p] + uncertain_frames[p])
        fail($sformatf("port %0d FRAMES in %s: %0d, expected %0d to %0d", p, what, frames, sent_frames[p],
                       sent_frames[p] + uncertain_frames[p]));
      if (quic < sent_records[p] || quic > sent_records[p] + uncertain_frames[p])
        fail($sformatf("port %0d QUIC in %s: %0d, expected %0d to %0d", p, what, quic, sent_records[p],
                       sent_records[p] + uncertain_frames[p]));
      if (misses < sent_misses[p] || misses > sent_misses[p] + uncertain_frames[p])
        fail($sformatf("port %0d MISSES in %s: %0d, expected %0d", p, what, misses, sent_misses[p]));
      if (no_drops && drops != 0)
        fail($sformatf("port %0d DROPS in %s: %0d, expected 0", p, what, drops));
    endtask

    task automatic release_all(real core_ns, real rx_ns, real cfg_ns);
      fork
        begin
          #(core_ns);
          rst_core_n = 1;
        end
        begin
          #(rx_ns);
          for (int p = 0; p < 4; p++)
            rst_rx_n[p] = 1;
        end
        begin
          #(cfg_ns);
          rst_cfg_n = 1;
        end
      join
    endtask

    task automatic core_reset(real length_ns, int window_frames = 0);
      monitor_on = 0;
      rst_core_n = 0;
      core_reset_effects();
      for (int p = 0; p < 4; p++)
        send_window(p, window_frames);
      $display("%0.1f ns rst_core_n low for %0.1f ns", $realtime, length_ns);
      #(length_ns);
      rst_core_n = 1;
      @(posedge core_clk);
      monitor_on = 1;
    endtask

    // Start of every run: all resets low from time zero for at least their minimum lengths
    task automatic start(real core_ns = 60.0, real rx_ns = 30.0, real cfg_ns = 60.0);
      cfg_defaults();
      table_clear();
      for (int b = 0; b < Buckets; b++)
        bucket_loose[b] = 0;
      release_all(core_ns, rx_ns, cfg_ns);
      for (int p = 0; p < 4; p++)
        send_cut_frame(p);
      @(posedge core_clk);
      monitor_on = 1;
      judged = 1;
      core_cycles(320);
      reg_expect(RegId, 32'h51464D31, "identifier");
      reg_expect(RegStatus, 32'h1, "status after reset");
    endtask

    // Power-up with the core reset held after the rx resets end. QUIC_PORT has never held anything but
    // its reset value, so the ports parse with 443. The queues are still being reset, so every record
    // is dropped and counted, and each port's next record then advances the drop epoch once.
    task automatic start_core_held();
      int made[4][$];
      int missed[4][$];

      cfg_defaults();
      table_clear();
      for (int b = 0; b < Buckets; b++)
        bucket_loose[b] = 0;
      fork
        release_all(400.0, 30.0, 60.0);
        begin
          #(30.0);
          for (int p = 0; p < 4; p++) begin
            send_cut_frame(p);
            made[p] = make_pool(p, 4, 1, 1);
            missed[p] = make_pool(p, 3, 1, 1);
            foreach (made[p][i]) begin
              flow_state[flow_tag(flows[made[p][i]].bucket, flows[made[p][i]].fingerprint)] = FlowForbidden;
              send_packet(p, made[p][i], 1'($urandom));
            end
            foreach (missed[p][i]) begin
              flow_state[flow_tag(flows[missed[p][i]].bucket, flows[missed[p][i]].fingerprint)] = FlowForbidden;
              send_frame(p, flow_packet(missed[p][i], 1'($urandom)), 1);
            end
          end
        end
      join
      if (!ports_idle())
        fail("frames of the power-up still in flight when the core reset ended");
      @(posedge core_clk);
      monitor_on = 1;
      judged = 1;
      core_cycles(320);
      reg_expect(RegId, 32'h51464D31, "identifier");
      reg_expect(RegStatus, 32'h1, "status after reset");
      for (int p = 0; p < 4; p++) begin
        bit [15:0] base = 16'h100 + 16'(p) * 16'h10;
        reg_expect(base + 0, 7, $sformatf("FRAMES of port %0d in the core reset", p));
        reg_expect(base + 4, 4, $sformatf("QUIC of port %0d in the core reset", p));
        reg_expect(base + 8, 3, $sformatf("MISSES of port %0d in the core reset", p));
        reg_expect(base + 12, 4, $sformatf("DROPS of port %0d in the core reset", p));
      end
      reg_expect(RegRecords, 0, "RECORDS after the core reset");
      send_window_flows();
    endtask

    // Port resets within a core reset. The core reset holds each port's copy of QUIC_PORT at 8443,
    // and only the port's own reset takes it to 443, so frames to 443 count and frames to 8443 do not.
    task automatic port_resets_in_core_reset();
      int made[4][$];
      int missed[4][$];
      int other[4][$];

      for (int p = 0; p < 4; p++) begin
        made[p] = make_pool(p, 4, 1, 1);
        missed[p] = make_pool(p, 3, 1, 1);
      end
      reg_write(RegQuicPort, 8443);
      for (int p = 0; p < 4; p++)
        other[p] = make_pool(p, 2, 1, 1);
      wait_ports_idle();
      core_cycles(150);

      monitor_on = 0;
      rst_core_n = 0;
      core_reset_effects();
      #(40.0);
      for (int p = 0; p < 4; p++) begin
        rst_rx_n[p] = 0;
        clear_port_counts(p);
      end
      #(30.0);
      for (int p = 0; p < 4; p++) begin
        rst_rx_n[p] = 1;
        send_cut_frame(p);
        foreach (made[p][i])
          send_packet(p, made[p][i], 1'($urandom));
        foreach (missed[p][i])
          send_frame(p, flow_packet(missed[p][i], 1'($urandom)), 1);
        foreach (other[p][i])
          send_packet(p, other[p][i], 1'($urandom));
      end
      foreach (made[p]) begin
        foreach (made[p][i])
          flow_state[flow_tag(flows[made[p][i]].bucket, flows[made[p][i]].fingerprint)] = FlowForbidden;
        foreach (missed[p][i])
          flow_state[flow_tag(flows[missed[p][i]].bucket, flows[missed[p][i]].fingerprint)] = FlowForbidden;
        foreach (other[p][i])
          flow_state[flow_tag(flows[other[p][i]].bucket, flows[other[p][i]].fingerprint)] = FlowForbidden;
      end
      #(400.0);
      if (!ports_idle())
        fail("frames of the port resets still in flight when the core reset ended");
      rst_core_n = 1;
      @(posedge core_clk);
      monitor_on = 1;
      core_cycles(320);
      for (int p = 0; p < 4; p++) begin
        bit [15:0] base = 16'h100 + 16'(p) * 16'h10;
        reg_expect(base + 0, 9, $sformatf("FRAMES of port %0d reset in the core reset", p));
        reg_expect(base + 4, 4, $sformatf("QUIC of port %0d reset in the core reset", p));
        reg_expect(base + 8, 3, $sformatf("MISSES of port %0d reset in the core reset", p));
        reg_expect(base + 12, 4, $sformatf("DROPS of port %0d reset in the core reset", p));
      end
      reg_expect(RegQuicPort, 443, "QUIC_PORT after the core reset");

      send_window_flows();
    endtask

    // One record a port to the loose half carries the drops into the table
    task automatic send_window_flows();
      bit [31:0] value;
      set_loose(10'h080, 10'h080, 1);
      for (int p = 0; p < 4; p++)
        send_window(p, 1);
      quiet();
      reg_read(RegDropEpoch, value);
      if (value != 4)
        fail($sformatf("DROP_EPOCH %0d after a record from each port that dropped some, expected 4", value));
      note_drop_advances();
    endtask

    // Aging ticks, with the whole table visited while no record is in flight
    task automatic tick_at(bit [47:0] high, int sweep_cycles = 1500, int step = 1, bit [3:0] banks = 4'b1111);
      tod_set(high & ~(48'd1 << cfg_age_tick));
      core_cycles(3);
      for (int b = 0; b < Buckets; b++)
        if (banks[b % 4] && !bucket_loose[b])
          push_expected(10'(b), table_visit(b % 4, b / 4, step, high[29:6], 0, cfg_expiry_age));
      tod_set(high);
      core_cycles(sweep_cycles);
    endtask

    task automatic tick(int sweep_cycles = 1500, int step = 1, bit [3:0] banks = 4'b1111);
      bit [47:0] period = 48'd1 << (cfg_age_tick + 1);
      bit [47:0] low = (tod + period) & ~(period - 1);
      tick_at(low | (48'd1 << cfg_age_tick), sweep_cycles, step, banks);
    endtask

    // A tick, then seven more while its sweep runs. The bank owes them and runs behind, and its next sweep
    // adds all seven. A sweep takes about 1,030 cycles with no traffic.
    task automatic tick_burst();
      bit [47:0] period = 48'd1 << (cfg_age_tick + 1);
      bit [47:0] high;
      repeat (8) begin
        bit [47:0] low = (tod + period) & ~(period - 1);
        high = low | (48'd1 << cfg_age_tick);
        tod_set(low);
        tod_set(high);
      end
      for (int b = 0; b < Buckets; b++)
        if (!bucket_loose[b]) begin
          push_expected(10'(b), table_visit(b % 4, b / 4, 1, high[29:6], 1, cfg_expiry_age));
          push_expected(10'(b), table_visit(b % 4, b / 4, 7, high[29:6], 1, cfg_expiry_age));
        end
      core_cycles(2400);
    endtask

    task automatic quiet(int cycles = 150);
      wait_ports_idle();
      core_cycles(cycles);
    endtask

    // Moves tod forward while nothing is in flight, with the sweep that a tick starts
    task automatic tod_advance(bit [47:0] delta);
      bit [47:0] value = tod + delta;
      if (!tod[cfg_age_tick] && value[cfg_age_tick]) begin
        for (int b = 0; b < Buckets; b++)
          if (!bucket_loose[b])
            push_expected(10'(b), table_visit(b % 4, b / 4, 1, value[29:6], 0, cfg_expiry_age));
        tod_set(value);
        core_cycles(1500);
      end else begin
        tod_set(value);
      end
    endtask

    task automatic read_records(output bit [31:0] records, output longint cycle);
      reg_read(RegRecords, records);
      cycle = core_cycle;
    endtask

    task automatic check_records(string what, int dropped = 0);
      bit [31:0] records;
      reg_read(RegRecords, records);
      if (records != records_total - dropped)
        fail($sformatf("%s: RECORDS %0d, expected %0d", what, records, records_total - dropped));
    endtask

    task automatic read_drops(output int total);
      bit [31:0] drops;
      total = 0;
      for (int p = 0; p < 4; p++) begin
        reg_read(RegDrops + 16'(p) * 16'h10, drops);
        total += drops;
      end
    endtask

    // The model's epoch moves on when DROP_EPOCH or a port's DROPS has changed since the last look. The
    // drop counters show advances that took DROP_EPOCH round to its old value. Call it only once every
    // port that dropped records has had a later record taken, since that record makes the advance.
    task automatic note_drop_advances();
      bit [31:0] value;
      bit moved;
      core_cycles(250);
      reg_read(RegDropEpoch, value);
      moved = value[2:0] != drop_epoch_known;
      drop_epoch_known = value[2:0];
      for (int p = 0; p < 4; p++) begin
        reg_read(RegDrops + 16'(p) * 16'h10, value);
        if (value != drops_known[p])
          moved = 1;
        drops_known[p] = value;
      end
      if (moved)
        model_epoch++;
    endtask

    task automatic check_status(bit [31:0] value, string what);
      reg_expect(RegStatus, value, what);
    endtask

    // Workload: four ports of back-to-back minimum frames to random flows
    task automatic run_workload();
      int pool[4][$];
      bit [31:0] records_start;
      bit [31:0] records_end;
      longint cycle_start;
      longint cycle_end;
      int rate;
      int drops;
      bit [31:0] event_drops;

      start();
      reg_write(RegAgeTick, 26);
      set_loose(0, 0, 1);
      tod_step = 1;
      for (int p = 0; p < 4; p++) begin
        pool[p] = make_pool(p, 1024);
        flow_behaviour(pool[p], 8, 64, 32);
        send_random(p, pool[p], 4100);
      end
      core_cycles(1500);
      read_records(records_start, cycle_start);
      core_cycles(17000);
      read_records(records_end, cycle_end);
      rate = int'((longint'(records_end - records_start) * 1000) / (cycle_end - cycle_start));
      $display("FIGURE records_per_kcycle %0d", rate);
      if (rate < 600)
        fail($sformatf("%0d records per 1,000 cycles, below 600", rate));
      drain();
      read_drops(drops);
      check_records("workload", drops);
      reg_read(RegEventDrops, event_drops);
      if (event_drops != 0)
        fail($sformatf("EVENT_DROPS %0d with ev_tready high", event_drops));
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "workload", 0);
      $display("%0.1f ns workload: %0d records taken, %0d dropped in the ports, %0d words", $realtime, records_end,
               drops, words_taken);
    endtask

    // Line rate: exact events at four ports of minimum frames, nothing dropped
    task automatic run_linerate();
      int pool[4][$];
      start();
      reg_write(RegAgeTick, 26);
      tod_step = 64;
      rtt_tolerance = 48;
      strict_event_loss = 1;
      set_pace(6.72);
      for (int p = 0; p < 4; p++) begin
        pool[p] = make_pool(p, 48);
        flow_behaviour(pool[p], 6, 8, 5);
        send_random(p, pool[p], 1500);
      end
      drain();
      check_drained("line rate");
      check_records("line rate");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "line rate");
      $display("%0.1f ns line rate: %0d records, %0d words", $realtime, records_total, words_taken);
    endtask

    // Two loaded banks at line rate, then all four ports in one bank
    task automatic run_banks();
      int pool[4][$];
      int aged[$];
      int single[4];
      bit [31:0] records_start;
      bit [31:0] records_end;
      longint cycle_start;
      longint cycle_end;
      int rate;
      int drops;
      bit [31:0] status;

      start();
      reg_write(RegAgeTick, 12);
      reg_write(RegExpiryAge, 0);

      // Two banks
      set_pace(6.72);
      for (int p = 0; p < 4; p++) begin
        pool[p] = make_pool(p, 24, 0, 0, 10'h003, 10'(p / 2));
        flow_behaviour(pool[p], 6, 8, 5);
        send_random(p, pool[p], 1100);
      end
      core_cycles(1000);
      read_records(records_start, cycle_start);
      core_cycles(4000);
      read_records(records_end, cycle_end);
      rate = int'((longint'(records_end - records_start) * 1000) / (cycle_end - cycle_start));
      $display("%0.1f ns two banks: %0d records per 1,000 cycles", $realtime, rate);
      drain();
      check_drained("two banks");
      check_records("two banks");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "two banks");

      // Entries in banks 1 to 3 that must age while bank 0 is saturated
      set_pace(0.0);
      for (int bank = 1; bank < 4; bank++)
        repeat (8) begin
          aged.push_back(new_flow(10'h303, 10'(bank)));
          send_packet(0, aged[$], 0);
        end
      quiet();
      reg_write(RegExpiryAge, 2);

      // One bank: a flow a port, all in bank 0
      set_loose(10'h003, 10'h000, 1);
      for (int p = 0; p < 4; p++) begin
        single[p] = new_flow(10'h303, 10'(p) << 8);
        flows[single[p]].square_period = 64;
        bucket_loose[flows[single[p]].bucket] = 1;
      end
      square_must_be = 64;
      set_pace(6.72);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 1800; i++)
          send_packet(p, single[p], 1'(i % 2));
      core_cycles(1500);
      read_records(records_start, cycle_start);
      tick(2500, 1, 4'b1110);
      tick(2500, 1, 4'b1110);
      reg_read(RegStatus, status);
      if (status[7:4] != 4'b0001)
        fail($sformatf("STATUS %08h with bank 0 saturated, expected bank 0 behind only", status));
      read_records(records_end, cycle_end);
      rate = int'((longint'(records_end - records_start) * 1000) / (cycle_end - cycle_start));
      $display("%0.1f ns one bank: %0d records per 1,000 cycles", $realtime, rate);
      if (rate > 501 || rate < 470)
        fail($sformatf("one bank takes %0d records per 1,000 cycles, expected 470 to 500", rate));
      wait_ports_idle();

      // Light load after the drops: square periods must come out whole
      set_pace(13.44);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 600; i++)
          send_packet(p, single[p], 1'(i % 2));
      drain();
      check_drained("one bank");
      read_drops(drops);
      if (drops == 0)
        fail("no record dropped with four ports in one bank");
      check_records("one bank", drops);
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "one bank", 0);
      if (square_seen < 4)
        fail($sformatf("only %0d SQUARE words after the saturation", square_seen));
      $display("%0.1f ns one bank: %0d dropped, %0d SQUARE words of 64", $realtime, drops, square_seen);
    endtask

    // Registers
    task automatic run_registers();
      bit [31:0] value;

      // Reset values
      reg_expect(RegQuicPort, 443, "QUIC_PORT reset");
      reg_expect(RegCidLength, 0, "CID_LENGTH reset");
      reg_expect(RegAgeTick, 24, "AGE_TICK reset");
      reg_expect(RegExpiryAge, 120, "EXPIRY_AGE reset");
      reg_expect(RegRecords, 0, "RECORDS reset");
      reg_expect(RegEventDrops, 0, "EVENT_DROPS reset");
      reg_expect(RegDropEpoch, 0, "DROP_EPOCH reset");
      for (int p = 0; p < 4; p++)
        for (int r = 0; r < 4; r++)
          reg_expect(16'h100 + 16'(p) * 16'h10 + 16'(r) * 4, 0, "port counter reset");

      // Field widths and limits
      reg_write(RegQuicPort, 32'hABCD_1F90);
      reg_expect(RegQuicPort, 32'h1F90, "QUIC_PORT width");
      reg_write(RegCidLength, 15);
      reg_expect(RegCidLength, CidPrefixBytes, "CID_LENGTH above the prefix");
      reg_write(RegCidLength, 32'hFFFF_FFF5);
      reg_expect(RegCidLength, 5, "CID_LENGTH width");
      reg_write(RegAgeTick, 3);
      reg_expect(RegAgeTick, 12, "AGE_TICK below 12");
      reg_write(RegAgeTick, 31);
      reg_expect(RegAgeTick, 26, "AGE_TICK above 26");
      reg_write(RegAgeTick, 19);
      reg_expect(RegAgeTick, 19, "AGE_TICK");
      reg_write(RegExpiryAge, 32'h0000_01FF);
      reg_expect(RegExpiryAge, 32'h7F, "EXPIRY_AGE width");

      // Read-only, unmapped and the low address bits
      reg_write(RegId, 0);
      reg_expect(RegId, 32'h51464D31, "write to ID");
      reg_write(RegRecords, 32'h55);
      reg_expect(RegRecords, 0, "write to RECORDS");
      reg_write(16'h0024, 32'hFFFF_FFFF);
      reg_expect(16'h0024, 0, "unmapped 024");
      reg_expect(16'h0140, 0, "unmapped 140");
      reg_expect(16'h0200, 0, "unmapped 200");
      reg_expect(16'hFFFC, 0, "unmapped FFFC");
      reg_write(16'h000B, 32'd8443);
      reg_expect(16'h0008, 8443, "write with address bits 1:0 set");
      reg_read(16'h000A, value);
      if (value != 8443)
        fail($sformatf("read with address bits 1:0 set gives %08h", value));
      reg_write(RegQuicPort, 443);
      reg_write(RegCidLength, 0);
      reg_write(RegAgeTick, 26);
      reg_write(RegExpiryAge, 120);
    endtask

    // A parse case on port p. Where the key holds connection-ID bytes, they are drawn again until the
    // record falls in the port's own buckets.
    function automatic byte_queue_t port_case_frame(int p, int index, parse_case_t which, bit direction,
                                                    int variant, ref bit tuser);
      byte_queue_t frame;
      for (int tries = 0; tries < 400; tries++) begin
        parse_result_t result;
        frame = parse_case_frame(index, which, direction, tuser, variant);
        result = parse_frame(frame, tuser, cfg_quic_port, cfg_cid_length);
        if (result.kind != ParseRecord || result.bucket[9:8] == 2'(p))
          return frame;
        for (int k = 0; k < CidPrefixBytes; k++)
          flows[index].dcid[!direction][k] = 8'($urandom);
      end
      fail($sformatf("no connection ID puts case %s in the buckets of port %0d", which.name(), p));
      return frame;
    endfunction

    // Parse cases, each on every port
    task automatic send_parse_cases(string what);
      for (int c = 0; c <= int'(CaseArp); c++) begin
        parse_case_t which = parse_case_t'(c);
        bit ipv6 = which == CaseIpv6 || which == CaseIpv6Tag || which == CaseIpv6Tags
                   || which == CaseIpv6Extension || which == CaseIpv6Version;
        if (which == CaseShortByOne && cfg_cid_length == 0)
          continue;
        for (int p = 0; p < 4; p++) begin
          int index = new_flow(10'h300, 10'(p) << 8, ipv6);
          for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
            bit tuser;
            bit direction = 1'($urandom);
            byte_queue_t frame = port_case_frame(p, index, which, direction, repeat_count + p, tuser);
            parse_result_t result = parse_frame(frame, tuser, cfg_quic_port, cfg_cid_length);
            if (result.kind != parse_case_kind(which))
              fail($sformatf("%s: model parses case %s as %s", what, which.name(), result.kind.name()));
            send_frame(p, frame, tuser, 0, $urandom_range(3));
          end
        end
      end
      quiet(300);
    endtask

    // Fields whose record, if the frame makes one, falls in the buckets of port p
    function automatic frame_fields_t fields_for_port(int p, frame_fields_t fields);
      for (int tries = 0; tries < 400; tries++) begin
        parse_result_t result = parse_frame(build_frame(fields), 0, cfg_quic_port, cfg_cid_length);
        if (result.kind != ParseRecord || result.bucket[9:8] == 2'(p))
          return fields;
        for (int k = 0; k < CidPrefixBytes; k++)
          fields.dcid[k] = 8'($urandom);
      end
      fail($sformatf("no connection ID puts a frame in the buckets of port %0d", p));
      return fields;
    endfunction

    // Frames that end exactly at the prefix or one byte short of it. The lanes after the end carry the
    // rest of the frame with tkeep low, and the prefix ends in every lane of the last beat.
    task automatic send_length_cases();
      for (int prefix = 0; prefix < 4; prefix++) begin
        reg_write(RegCidLength, prefix);
        core_cycles(150);
        for (int p = 0; p < 4; p++)
          for (int step = 0; step < 13; step++)
            for (int cut = 0; cut < 2; cut++) begin
              bit ipv6 = p % 2 == 1 && step >= 5 && step <= 7;
              int index = new_flow(10'h300, 10'(p) << 8, ipv6);
              frame_fields_t fields = flow_fields(index, 1'($urandom), 1'($urandom), 1'($urandom), 1'($urandom),
                                                  128);
              byte_queue_t frame;
              frame_item item = new;
              int unsigned quic = 42 + 4 * step;
              int unsigned frame_end = quic + cfg_cid_length + 1 - cut;
              fields.vlan_tags = ipv6 ? step - 5 : (step >= 10) ? 2 : step % 3;
              fields.ipv4_option_words = ipv6 ? 0 : step - fields.vlan_tags;
              fields = fields_for_port(p, fields);
              frame = build_frame(fields);
              while (frame.size() > frame_end)
                item.tail.push_front(frame.pop_back());
              item.bytes = frame;
              port_queue[p].push_back(item);
            end
        quiet(300);
      end
    endtask

    task automatic run_parse();
      start();
      run_registers();
      set_pace(0.0);
      send_parse_cases("prefix 0");
      reg_write(RegCidLength, CidPrefixBytes);
      core_cycles(150);
      send_parse_cases("full prefix");
      reg_write(RegCidLength, 0);
      // Every bit of QUIC_PORT differs from the reset value 443
      reg_write(RegQuicPort, 32'hFE44);
      core_cycles(150);
      send_parse_cases("port 65092");
      send_length_cases();
      drain();
      check_drained("parse");
      check_records("parse");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "parse");
    endtask

    // Random connection IDs for both directions of a flow, drawn until the keys with a prefix of 4 and
    // of the full length fall in the buckets of port p
    function automatic void cid_for_port(int index, int p);
      for (int d = 0; d < 2; d++) begin
        int tries = 0;
        bit placed = 0;
        while (!placed && tries < 2000) begin
          byte_queue_t frame;
          parse_result_t short_prefix;
          parse_result_t full_prefix;
          for (int k = 0; k < 20; k++)
            flows[index].dcid[!d][k] = 8'($urandom);
          frame = build_frame(flow_fields(index, 1'(d), 0, 0, 0, 64));
          short_prefix = parse_frame(frame, 0, cfg_quic_port, 4);
          full_prefix = parse_frame(frame, 0, cfg_quic_port, CidPrefixBytes);
          placed = short_prefix.bucket[9:8] == 2'(p) && full_prefix.bucket[9:8] == 2'(p);
          tries++;
        end
        if (!placed)
          fail($sformatf("no connection ID puts flow %0d in the buckets of port %0d", index, p));
      end
    endfunction

    // Connection-ID prefix
    task automatic run_cid();
      int pool[$];
      int split[$];
      bit [23:0] entry_fp[2];
      bit [9:0] entry_bucket[2];
      int news;

      start();
      reg_write(RegAgeTick, 26);

      // Length 0: both directions in one entry
      for (int p = 0; p < 4; p++) begin
        int flow_pool[$];
        flow_pool = make_pool(p, 6);
        flow_behaviour(flow_pool, 2, 4, 3);
        pool = {pool, flow_pool};
      end
      log_words = 1;
      for (int round = 0; round < 12; round++) begin
        foreach (pool[i])
          for (int d = 0; d < 2; d++)
            send_packet(i / 6, pool[i], 1'(d));
        quiet(120);
        tod_advance(48'd70_000 + 48'($urandom_range(4000)));
      end
      drain();
      check_drained("prefix 0");
      news = 0;
      foreach (word_log[i])
        if (word_log[i][63:61] == EventNew || word_log[i][63:61] == EventEvict)
          news++;
      if (news != pool.size())
        fail($sformatf("prefix 0: %0d new entries for %0d flows", news, pool.size()));

      // Full length: directions split, and a stable prefix keeps its entry
      reg_write(RegCidLength, CidPrefixBytes);
      core_cycles(150);
      word_log.delete();
      for (int i = 0; i < 8; i++) begin
        split.push_back(new_flow(10'h000, 10'h000));
        cid_for_port(split[i], i % 4);
      end
      flow_behaviour(split, 2, 4, 3);
      for (int round = 0; round < 12; round++) begin
        foreach (split[i])
          for (int d = 0; d < 2; d++) begin
            for (int k = CidPrefixBytes; k < 20; k++)
              flows[split[i]].dcid[d][k] = 8'($urandom);
            send_packet(i % 4, split[i], 1'(d));
          end
        quiet(120);
        tod_advance(48'd70_000 + 48'($urandom_range(4000)));
      end
      drain();
      check_drained("full prefix");
      news = 0;
      foreach (word_log[i])
        if (word_log[i][63:61] == EventNew || word_log[i][63:61] == EventEvict)
          news++;
      if (news != 2 * split.size())
        fail($sformatf("full prefix: %0d new entries for %0d flows in two directions", news, split.size()));

      // A shorter prefix ignores the bytes behind it
      reg_write(RegCidLength, 4);
      core_cycles(150);
      for (int round = 0; round < 4; round++) begin
        foreach (split[i])
          for (int d = 0; d < 2; d++) begin
            for (int k = 4; k < 20; k++)
              flows[split[i]].dcid[d][k] = 8'($urandom);
            send_packet(i % 4, split[i], 1'(d));
          end
        quiet(120);
        tod_advance(48'd70_000);
      end
      drain();
      check_drained("prefix 4");
      check_records("prefix");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "prefix");
      log_words = 0;
    endtask

    // Event words: misses in full rows, spin edges, expiries, ev_tready high and low
    task automatic edge_rounds(int pool[4][$], int rounds);
      for (int round = 0; round < rounds; round++) begin
        for (int p = 0; p < 4; p++)
          foreach (pool[p][i])
            for (int d = 0; d < 2; d++)
              repeat (2)
                send_packet(p, pool[p][i], 1'(d));
        quiet(100);
        tod_advance(48'd9_000 + 48'($urandom_range(3000)));
      end
    endtask

    // The flow of group that holds a way of the bucket in the model's table
    function automatic int way_flow(int group[$], bit [9:0] bucket, int way);
      foreach (group[i])
        if (flows[group[i]].fingerprint == table_ways[bucket][way].fingerprint)
          return group[i];
      fail($sformatf("no flow of bucket %0d holds way %0d", bucket, way));
      return group[0];
    endfunction

    // A refresh of way 0 and a miss in the same full row, sent on two ports at nearly the same time, so
    // that the miss often reads the row that the refresh has just updated. Way 0 is never the oldest,
    // so either order gives the same entries and the same EVICT word.
    task automatic victim_pairs();
      int resident[4][$];
      bit [9:0] bucket[4];

      for (int p = 0; p < 4; p++) begin
        bucket[p] = empty_bucket(p);
        repeat (Ways) begin
          resident[p].push_back(new_flow(10'h3FF, bucket[p]));
          send_packet(p, resident[p][$], 1'($urandom));
        end
      end
      quiet();

      for (int round = 0; round < 12; round++) begin
        // Way 0 and one other way refreshed between two ticks
        tick(1200);
        for (int p = 0; p < 4; p++) begin
          send_packet(p, way_flow(resident[p], bucket[p], 0), 1'($urandom));
          send_packet(p, way_flow(resident[p], bucket[p], $urandom_range(1, 3)), 1'($urandom));
        end
        quiet();
        tick(1200);

        // The pair
        for (int p = 0; p < 4; p++) begin
          int newcomer = new_flow(10'h3FF, bucket[p]);
          resident[p].push_back(newcomer);
          send_packet(p, way_flow(resident[p], bucket[p], 0), 1'($urandom));
          #($urandom_range(2000) * 0.001);
          send_packet((p + 1) % 4, newcomer, 1'($urandom));
          quiet(40);
        end
      end
      drain();
      check_drained("victims of two ports");
    endtask

    task automatic run_events();
      int fill[4][$];
      int edges[4][$];
      int spread[4][$];
      int by_age[8][$];
      bit [31:0] drops_before;
      int held;

      start();
      reg_write(RegAgeTick, 12);
      reg_write(RegExpiryAge, 0);
      set_pace(0.0);

      // Misses in full rows: eight flows in each of two buckets a port
      for (int p = 0; p < 4; p++)
        for (int row = 0; row < 2; row++) begin
          bit [9:0] bucket = (10'(p) << 8) | 10'($urandom_range(255));
          repeat (8)
            fill[p].push_back(new_flow(10'h3FF, bucket));
        end
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 64; i++)
          send_packet(p, fill[p][(i % 8) + 8 * ((i / 8) % 2)], 1'($urandom));
      drain();
      check_drained("full rows");

      // Victims by age: refreshes between ticks leave the ways of a row at different ages
      for (int row = 0; row < 8; row++) begin
        bit [9:0] bucket = (10'(row / 2) << 8) | 10'($urandom_range(255));
        repeat (6)
          by_age[row].push_back(new_flow(10'h3FF, bucket));
      end
      for (int step = 0; step < 10; step++) begin
        for (int row = 0; row < 8; row++)
          repeat ($urandom_range(1, 3))
            send_packet(row / 2, by_age[row][$urandom_range(5)], 1'($urandom));
        quiet(100);
        tick();
      end
      drain();
      check_drained("victims by age");
      victim_pairs();

      // Spin edges, square flips and loss bits in one operation
      for (int p = 0; p < 4; p++) begin
        edges[p] = make_pool(p, 4);
        flow_behaviour(edges[p], 1, 1, 1);
      end
      edge_rounds(edges, 4);
      drain();
      check_drained("three words an operation");

      // Square periods longer than the count: the count stops at 127
      for (int p = 0; p < 4; p++) begin
        int index = new_flow(10'h303, (10'(p) << 8) | 10'(p));
        flows[index].square_period = 140;
        repeat (290)
          send_packet(p, index, 0);
      end
      drain();
      check_drained("square count at 127");

      // Expiries back to back
      for (int p = 0; p < 4; p++) begin
        spread[p] = make_pool(p, 60);
        foreach (spread[p][i])
          send_packet(p, spread[p][i], 1'($urandom));
      end
      quiet();
      reg_write(RegExpiryAge, 1);
      tick();
      drain();
      check_drained("expiries");

      // ev_tready at random: words may be lost, and every lost word is counted
      ready_percent = 35;
      edge_rounds(edges, 3);
      tick();
      core_cycles(400);
      ready_percent = 100;
      core_cycles(400);
      check_drained("ev_tready at random");

      // ev_tready low: the queue fills, then whole operations are lost
      drops_before = event_drops_known;
      ready_percent = 0;
      core_cycles(20);
      edge_rounds(edges, 4);
      tick();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 64; i++)
          send_packet(p, fill[p][(i % 8) + 8 * ((i / 8) % 2)], 1'($urandom));
      quiet(300);
      held = words_taken;
      ready_percent = 100;
      core_cycles(500);
      held = words_taken - held;
      if (held < 128)
        fail($sformatf("only %0d words held with ev_tready low", held));
      check_drained("ev_tready low");
      if (event_drops_known == drops_before)
        fail("no word lost with ev_tready low");

      // Normal operation afterwards
      edge_rounds(edges, 2);
      drain();
      check_drained("after the losses");
      check_records("events");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "events");
    endtask

    // Expiry at the programmed age, and a slow flow under full load
    task automatic run_aging();
      int flow_set[4][$];
      int more[4][$];
      int oldest[4][$];
      int background[4][$];
      int slow;
      int rtt_words;
      bit [47:0] toggled;

      start();
      reg_write(RegAgeTick, 12);
      reg_write(RegExpiryAge, 3);
      set_pace(0.0);

      // Singles and pairs in a row
      for (int p = 0; p < 4; p++) begin
        flow_set[p] = make_pool(p, 8);
        for (int row = 0; row < 2; row++) begin
          bit [9:0] bucket = (10'(p) << 8) | 10'($urandom_range(127));
          repeat (2)
            flow_set[p].push_back(new_flow(10'h3FF, bucket));
        end
      end

      // The first and last rows of every bank's sweep, and more in rows below 32
      for (int bank = 0; bank < 4; bank++) begin
        flow_set[0].push_back(new_flow(10'h3FF, 10'(bank)));
        flow_set[0].push_back(new_flow(10'h383, 10'(bank)));
        flow_set[0].push_back(new_flow(10'h383, 10'(bank)));
        flow_set[3].push_back(new_flow(10'h3FF, 10'h3FC | 10'(bank)));
      end
      for (int p = 0; p < 4; p++)
        foreach (flow_set[p][i])
          send_packet(p, flow_set[p][i], 1'($urandom));
      quiet();
      tick();
      tick();
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 4; i++)
          send_packet(p, flow_set[p][i], 1'($urandom));
      quiet();
      repeat (4)
        tick();
      drain();
      check_drained("expiry at age 3");

      // Another tod bit rising is no tick
      for (int p = 0; p < 4; p++) begin
        more[p] = make_pool(p, 6);
        foreach (more[p][i])
          send_packet(p, more[p][i], 1'($urandom));
      end
      quiet();
      tick();
      tick();
      toggled = tod;
      for (int i = 0; i < 6; i++) begin
        toggled[13] = !toggled[13];
        toggled[20] = !toggled[20];
        tod_set(toggled);
        core_cycles(300);
      end
      check_drained("tod bits other than AGE_TICK");

      // A new AGE_TICK, and EXPIRY_AGE 0 keeps every entry
      reg_write(RegAgeTick, 14);
      reg_write(RegExpiryAge, 0);
      repeat (3)
        tick();
      reg_write(RegExpiryAge, 4);
      repeat (2)
        tick();
      drain();
      check_drained("AGE_TICK 14 and EXPIRY_AGE 0");

      // Ages stop at 127, and EXPIRY_AGE 127 then removes the entries
      reg_write(RegExpiryAge, 0);
      for (int p = 0; p < 4; p++) begin
        oldest[p] = make_pool(p, 3);
        foreach (oldest[p][i])
          send_packet(p, oldest[p][i], 1'($urandom));
      end
      quiet();
      repeat (17)
        tick_burst();
      reg_write(RegExpiryAge, 127);
      repeat (4)
        tick();
      drain();
      check_drained("ages at 127");
      check_status(1, "after the sweeps that ran behind");

      // Slow flow among line-rate traffic, with ticks from a running tod
      reg_write(RegAgeTick, 12);
      reg_write(RegExpiryAge, 2);
      slow = new_flow(10'h380, 10'h000);
      flows[slow].spin_chance = 1;
      for (int p = 0; p < 4; p++) begin
        background[p] = make_pool(p, 200, 1, 1);
        flow_behaviour(background[p], 4, 64, 16);
      end
      set_loose(10'h080, 10'h080, 1);
      log_words = 1;
      word_log.delete();
      rtt_tolerance = 3;
      tod_step = 1;
      auto_visits = 1;
      set_pace(6.72);
      for (int round = 0; round < 6; round++) begin
        send_packet(0, slow, 0);
        send_packet(0, slow, 1);
        for (int p = 0; p < 4; p++)
          send_random(p, background[p], 740);
        while (port_queue[0].size() > 8)
          @(posedge core_clk);
      end
      drain();
      auto_visits = 0;
      tod_step = 0;
      check_drained("slow flow");
      rtt_words = 0;
      foreach (word_log[i])
        if (word_log[i][57:48] == flows[slow].bucket && word_log[i][47:24] == flows[slow].fingerprint
            && word_log[i][63:61] == EventRtt)
          rtt_words++;
      if (rtt_words < 6)
        fail($sformatf("slow flow gave %0d RTT samples, expected 6 or more", rtt_words));
      $display("%0.1f ns slow flow: %0d RTT samples", $realtime, rtt_words);
      log_words = 0;
    endtask

    // Flows joined mid-period, and spin edges more than 1.07 s apart
    task automatic run_rtt();
      int joined[4][$];
      int slow_edges[4];
      bit [47:0] wide = 48'd100_000_000;

      start();
      reg_write(RegAgeTick, 26);
      set_pace(0.0);

      // Both directions join mid-period, direction 1 later than direction 0
      for (int p = 0; p < 4; p++) begin
        joined[p] = make_pool(p, 3);
        foreach (joined[p][i]) begin
          flows[joined[p][i]].square_period = 16;
          flows[joined[p][i]].loss_chance = 4;
          flows[joined[p][i]].spin[0] = 1;
          flows[joined[p][i]].spin[1] = 1;
          flows[joined[p][i]].square_phase[0] = 11 + i;
          flows[joined[p][i]].square_phase[1] = 3 + i;
        end
      end
      for (int round = 0; round < 40; round++) begin
        for (int p = 0; p < 4; p++)
          foreach (joined[p][i]) begin
            if (round % 3 == 2)
              flows[joined[p][i]].spin[0] = !flows[joined[p][i]].spin[0];
            if (round % 4 == 1)
              flows[joined[p][i]].spin[1] = !flows[joined[p][i]].spin[1];
            send_packet(p, joined[p][i], 0);
            if (round >= 6 + i)
              send_packet(p, joined[p][i], 1);
          end
        quiet(100);
        tod_advance(48'd20_000 + 48'($urandom_range(5000)));
      end
      drain();
      check_drained("joined mid-period");

      // Spin edges 0.1 s apart, then more than 1.07 s apart
      for (int p = 0; p < 4; p++) begin
        slow_edges[p] = new_flow(10'h300, 10'(p) << 8);
        flows[slow_edges[p]].spin_chance = 1;
        send_packet(p, slow_edges[p], 0);
      end
      quiet();
      tod_advance(48'd1000);
      for (int p = 0; p < 4; p++)
        send_packet(p, slow_edges[p], 0);
      quiet();
      tod_advance(wide);
      for (int p = 0; p < 4; p++)
        send_packet(p, slow_edges[p], 0);
      quiet();
      repeat (9)
        tick();
      for (int p = 0; p < 4; p++)
        send_packet(p, slow_edges[p], 0);
      quiet();
      tod_advance(wide / 2);
      for (int p = 0; p < 4; p++)
        send_packet(p, slow_edges[p], 0);
      quiet();
      repeat (4)
        tick();
      tod_advance(wide / 2);
      for (int p = 0; p < 4; p++)
        send_packet(p, slow_edges[p], 0);
      drain();
      check_drained("edges far apart");
      stale_edges();
      check_records("rtt");
    endtask

    // An empty bucket of port p
    function automatic bit [9:0] empty_bucket(int p);
      forever begin
        bit [9:0] bucket = (10'(p) << 8) | 10'($urandom_range(255));
        bit used = 0;
        for (int w = 0; w < Ways; w++)
          used |= table_ways[bucket][w].valid;
        if (!used)
          return bucket;
      end
    endfunction

    task automatic send_spin(int group[$], int p, bit spin);
      foreach (group[i])
        for (int d = 0; d < 2; d++) begin
          flows[group[i]].spin[d] = spin;
          send_packet(p, group[i], 1'(d));
        end
    endtask

    // Visits just before and just after an edge becomes 2^23 units old, in every way and direction. The
    // edge time has bit 11 set and the first visit comes 320 units short of 2^23, so an elapsed time
    // that lost that bit would disarm. Every other tod value keeps tod[12] low, so that only tick_at
    // makes a tick.
    task automatic stale_edges();
      longint edge_time = 'h2D80;
      bit [47:0] base = ((tod >> 30) + 48'd1) << 30;
      int near[4][$];
      int far[4][$];

      tod_set(base + 48'((edge_time - 'h400) << 6));
      reg_write(RegAgeTick, 12);
      core_cycles(20);
      for (int p = 0; p < 4; p++) begin
        bit [9:0] near_bucket = empty_bucket(p);
        bit [9:0] far_bucket = empty_bucket(p);
        repeat (Ways) begin
          near[p].push_back(new_flow(10'h3FF, near_bucket));
          far[p].push_back(new_flow(10'h3FF, far_bucket));
        end
        send_spin(near[p], p, 0);
        send_spin(far[p], p, 0);
      end
      quiet();

      // Edge, then the visit 320 units short
      tod_set(base + 48'(edge_time << 6));
      for (int p = 0; p < 4; p++) begin
        send_spin(near[p], p, 1);
        send_spin(far[p], p, 1);
      end
      quiet();
      tick_at(base + 48'((edge_time + (1 << 23) - 320) << 6));

      // An edge 100 units short gives its sample
      tod_set(base + 48'((edge_time + (1 << 23) - 100) << 6));
      for (int p = 0; p < 4; p++)
        send_spin(near[p], p, 0);
      quiet();

      // A visit 64 units past disarms, and an edge after the 24-bit time wraps gives no sample
      tick_at(base + 48'((edge_time + (1 << 23) + 64) << 6));
      tod_set(base + 48'((edge_time + (1 << 24) + 200) << 6));
      for (int p = 0; p < 4; p++) begin
        send_spin(near[p], p, 1);
        send_spin(far[p], p, 0);
      end
      drain();
      check_drained("visits near 2^23");
    endtask

    // Records of several ports for one bucket, close together
    task automatic run_samebucket();
      int packets[bit [33:0]];
      int news[bit [33:0]];
      int expires[bit [33:0]];
      bit [3:0] ways_used[bit [9:0]];

      start();
      reg_write(RegAgeTick, 12);
      reg_write(RegExpiryAge, 0);
      set_loose(0, 0, 1);
      set_pace(6.72);
      log_words = 1;
      for (int round = 0; round < 2; round++) begin
        int shared[$];
        int own[$];
        bit [9:0] buckets[$];
        word_log.delete();
        packets.delete();
        news.delete();
        expires.delete();
        ways_used.delete();
        for (int b = 0; b < 24; b++) begin
          bit [9:0] bucket = 10'(round * 400 + b * 13 + 5);
          buckets.push_back(bucket);
          shared.push_back(new_flow(10'h3FF, bucket));
          for (int g = 0; g < 3; g++)
            own.push_back(new_flow(10'h3FF, bucket));
        end
        for (int p = 0; p < 4; p++) begin
          int idle = $urandom_range(3);
          for (int k = 0; k < 3; k++)
            foreach (buckets[b]) begin
              if (k < 2) begin
                send_frame(p, flow_packet(shared[b], 1'($urandom)), 0, 0, idle);
                idle = 0;
                count_packet(packets, flow_tag(buckets[b], flows[shared[b]].fingerprint));
              end
              if (p < 3) begin
                send_packet(p, own[3*b+p], 1'($urandom));
                count_packet(packets, flow_tag(buckets[b], flows[own[3*b+p]].fingerprint));
              end
            end
        end
        quiet(400);
        reg_write(RegExpiryAge, 1);
        repeat (4)
          tick();
        reg_write(RegExpiryAge, 0);

        foreach (word_log[i]) begin
          bit [33:0] tag = flow_tag(word_log[i][57:48], word_log[i][47:24]);
          case (word_log[i][63:61])
            EventNew: begin
              bit [3:0] used = ways_used.exists(word_log[i][57:48]) ? ways_used[word_log[i][57:48]] : 4'b0000;
              count_packet(news, tag);
              if (used[word_log[i][59:58]])
                fail($sformatf("way taken twice: %s", word_text(word_log[i][63:0])));
              used[word_log[i][59:58]] = 1;
              ways_used[word_log[i][57:48]] = used;
            end
            EventExpire: begin
              count_packet(expires, tag);
              if (packets.exists(tag) && word_log[i][4:0] != 5'(packets[tag]))
                fail($sformatf("expiry counts %0d packets, %0d were sent: %s", word_log[i][4:0], packets[tag],
                               word_text(word_log[i][63:0])));
            end
            default:
              fail($sformatf("unexpected word: %s", word_text(word_log[i][63:0])));
          endcase
        end
        foreach (packets[tag]) begin
          if (!news.exists(tag) || news[tag] != 1)
            fail($sformatf("flow %09h in bucket %0d got %0d entries", tag, tag[9:0],
                           news.exists(tag) ? news[tag] : 0));
          if (!expires.exists(tag) || expires[tag] != 1)
            fail($sformatf("flow %09h in bucket %0d expired %0d times", tag, tag[9:0],
                           expires.exists(tag) ? expires[tag] : 0));
        end
      end
      log_words = 0;
      check_records("same bucket");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "same bucket");
    endtask

    task automatic wait_port_idle(int p);
      while (port_queue[p].size() != 0 || port_busy[p])
        @(posedge core_clk);
    endtask

    // Resets of one rx port or of the register port in mid-traffic
    task automatic rx_reset_in_traffic(int target, int steady[4][$], bit stop_clock);
      for (int p = 0; p < 4; p++)
        if (p != target)
          send_random(p, steady[p], 300);
      send_random(target, steady[target], 60);
      send_window(target, 40);
      while (port_queue[target].size() > 25)
        @(posedge core_clk);
      #($urandom_range(2400) * 0.001);
      if (stop_clock) begin
        rx_clock_stopped[target] = 1;
        #(10.0);
      end
      rst_rx_n[target] = 0;
      clear_port_counts(target);
      if (stop_clock) begin
        #(200.0);
        rx_clock_stopped[target] = 0;
      end
      port_queue[target].delete();
      #(20.0);
      wait_port_idle(target);
      rst_rx_n[target] = 1;
      send_cut_frame(target);
      send_random(target, steady[target], 100);
      quiet(300);
    endtask

    task automatic cfg_reset_in_traffic(int steady[4][$]);
      bit [31:0] value;
      bit completed;
      int offset = $urandom_range(8);
      for (int p = 0; p < 4; p++)
        send_random(p, steady[p], 150);
      core_cycles(300);
      fork
        reg_access(0, RegQuicPort, 0, value, completed);
        begin
          @(posedge reg_req);
          repeat (offset)
            @(posedge cfg_clk);
          #($urandom_range(4900) * 0.001);
          rst_cfg_n = 0;
          #(40.0);
          rst_cfg_n = 1;
        end
      join
      reg_expect(RegId, 32'h51464D31, "read in the first cycle after the cfg reset");
      if (completed && value != 443)
        fail($sformatf("read cut by the cfg reset gave %08h", value));
      reg_expect(RegQuicPort, 443, "QUIC_PORT after the cfg reset");
      quiet(300);
    endtask

    task automatic run_resets();
      int steady[4][$];
      bit [31:0] records;

      start_core_held();
      port_resets_in_core_reset();
      reg_write(RegAgeTick, 26);
      set_loose(10'h080, 10'h080, 1);
      set_pace(6.72);
      for (int p = 0; p < 4; p++) begin
        steady[p] = make_pool(p, 24, 0, 1);
        flow_behaviour(steady[p], 6, 8, 5);
      end

      for (int target = 0; target < 4; target++)
        rx_reset_in_traffic(target, steady, 0);
      rx_reset_in_traffic(2, steady, 1);
      cfg_reset_in_traffic(steady);
      cfg_reset_in_traffic(steady);

      drain();
      check_drained("resets");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "resets");
      reg_read(RegRecords, records);
      if (records < records_total || records > records_total + window_flows)
        fail($sformatf("RECORDS %0d, expected %0d to %0d", records, records_total, records_total + window_flows));
      test_mode_capture();
    endtask

    // Capture with test_mode high and scan_en low: every domain runs on test_clk while the functional
    // clocks keep running, and the resets act straight from their pins. Frames must still give their words.
    task automatic test_mode_capture();
      int flow_set[4][$];
      int words_before = words_taken;

      wait_ports_idle();
      core_cycles(400);
      monitor_on = 0;
      rst_core_n = 0;
      rst_cfg_n = 0;
      for (int p = 0; p < 4; p++) begin
        rst_rx_n[p] = 0;
        clear_port_counts(p);
      end
      core_reset_effects();
      // Every domain runs on test_clk here, so four back-to-back ports would offer the table two
      // records a cycle and overflow the port FIFOs. One frame per port every eight cycles fits one bank.
      set_pace(8 * test_period);
      #(20.0);
      test_mode = 1;
      repeat (8)
        @(posedge test_clk);
      #(test_period / 4);
      rst_core_n = 1;
      rst_cfg_n = 1;
      for (int p = 0; p < 4; p++)
        rst_rx_n[p] = 1;
      @(posedge test_clk);
      monitor_on = 1;
      repeat (300)
        @(posedge test_clk);

      for (int p = 0; p < 4; p++) begin
        send_cut_frame(p);
        flow_set[p] = make_pool(p, 3, 0, 1);
        flow_behaviour(flow_set[p], 2, 4, 3);
        send_random(p, flow_set[p], 24);
      end
      wait_ports_idle();
      repeat (100)
        @(posedge test_clk);
      if (pending_words() != 0)
        fail($sformatf("test mode: %0d expected words did not come out", pending_words()));
      $display("%0.1f ns test mode: %0d records, %0d words", $realtime, records_total, words_taken - words_before);
      for (int p = 0; p < 4; p++)
        if (sent_records[p] == 0)
          fail($sformatf("test mode: no record sent on port %0d", p));
    endtask

    // Core reset in mid-traffic and during a register access
    task automatic run_core_reset();
      int old_pool[4][$];
      int after[4][$];
      bit [31:0] value;
      bit completed;
      real released;
      bit [31:0] records;

      start();
      reg_write(RegAgeTick, 20);
      reg_write(RegExpiryAge, 100);
      set_loose(10'h080, 10'h080, 1);
      set_pace(6.72);
      for (int p = 0; p < 4; p++) begin
        old_pool[p] = make_pool(p, 24, 0, 1);
        flow_behaviour(old_pool[p], 6, 8, 5);
        send_random(p, old_pool[p], 150);
      end
      core_cycles(1200);

      // Full port queues at the reset: back-to-back frames into one bank
      wait_ports_idle();
      set_pace(0.0);
      for (int p = 0; p < 4; p++) begin
        index_queue_t busy = make_pool(p, 8, 1, 1, 10'h003, 10'h000);
        send_random(p, busy, 100);
      end
      core_cycles(300);

      // Reset with a read held on reg_req
      fork
        reg_access(0, RegExpiryAge, 0, value, completed);
        begin
          @(posedge reg_req);
          repeat ($urandom_range(3))
            @(posedge cfg_clk);
          for (int p = 0; p < 4; p++)
            port_queue[p].delete();
          core_reset(45.0, 90);
          released = $realtime;
        end
      join
      if (!completed)
        fail("read held during the core reset was not completed");
      else if (last_ack_time <= core_reset_first_edge && value != 100)
        fail($sformatf("read acknowledged before the core reset gave %0d", value));
      else if (last_ack_time > core_reset_first_edge && (value != 120 || last_ack_time < released))
        fail($sformatf("read held during the core reset gave %0d, acknowledged at %0.1f ns", value, last_ack_time));
      quiet(400);
      set_pace(6.72);
      check_status(1, "after the core reset");
      note_drop_advances();

      // New flows after the clear
      for (int p = 0; p < 4; p++) begin
        after[p] = make_pool(p, 24, 0, 1);
        flow_behaviour(after[p], 6, 8, 5);
        send_random(p, after[p], 300);
      end
      drain();
      check_drained("after the core reset");
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "core reset", 0);
      reg_read(RegRecords, records);
      if (records < records_total || records > records_total + window_flows)
        fail($sformatf("RECORDS %0d, expected %0d to %0d", records, records_total, records_total + window_flows));

      // Register read and frames in the first cycle after the reset
      for (int p = 0; p < 4; p++)
        send_window(p, 2);
      quiet(100);
      monitor_on = 0;
      rst_core_n = 0;
      core_reset_effects();
      #(40.0);
      rst_core_n = 1;
      for (int p = 0; p < 4; p++) begin
        next_start[p] = 0.0;
        send_window(p, 4);
      end
      fork
        begin
          @(posedge core_clk);
          monitor_on = 1;
        end
      join_none
      reg_expect(RegExpiryAge, 120, "read in the first cycle after the core reset");
      quiet(400);
      check_status(1, "after the second core reset");
      note_drop_advances();
      for (int p = 0; p < 4; p++)
        send_random(p, after[p], 50);
      drain();
      check_drained("after the second core reset");
    endtask

    // Minimum-length resets, alone and together, in each cycle of a transfer
    task automatic sweep_record_transfer();
      for (int offset = 0; offset < 10; offset++)
        for (int kind = 0; kind < 4; kind++) begin
          int target = (offset + kind) % 4;
          bit reset_rx = kind != 1;
          bit reset_core = kind != 0;
          int done = frames_done[target];
          int check;
          send_window(target, 1);
          while (frames_done[target] == done)
            @(posedge core_clk);
          rx_cycles(target, offset);
          #($urandom_range(2400) * 0.001);
          if (reset_core) begin
            monitor_on = 0;
            rst_core_n = 0;
            core_reset_effects();
          end
          if (reset_rx) begin
            rst_rx_n[target] = 0;
            clear_port_counts(target);
          end
          if (kind == 3) begin
            for (int p = 0; p < 4; p++)
              rst_rx_n[p] = 0;
            rst_cfg_n = 0;
          end
          #(reset_core ? 40.0 : 20.0);
          rst_core_n = 1;
          rst_cfg_n = 1;
          for (int p = 0; p < 4; p++) begin
            if (!rst_rx_n[p]) begin
              rst_rx_n[p] = 1;
              if (p != target)
                clear_port_counts(p);
              send_cut_frame(p);
            end
          end
          if (reset_core) begin
            @(posedge core_clk);
            monitor_on = 1;
            core_cycles(320);
            check_status(1, $sformatf("core reset %0d cycles after a frame", offset));
          end
          check = new_flow(10'h380, 10'(target) << 8);
          send_packet(target, check, 1'($urandom));
          check = new_flow(10'h380, 10'((target + 1) % 4) << 8);
          send_packet((target + 1) % 4, check, 1'($urandom));
          quiet(200);
        end
    endtask

    task automatic sweep_register_transfer();
      for (int offset = 0; offset < 12; offset++)
        for (int kind = 0; kind < 3; kind++) begin
          bit reset_cfg = kind != 1;
          bit reset_core = kind != 0;
          bit [31:0] value;
          bit completed;
          real released;
          bit [6:0] previous = 7'(40 + offset);
          reg_write(RegExpiryAge, previous);
          fork
            reg_access(0, RegExpiryAge, 0, value, completed);
            begin
              @(posedge reg_req);
              repeat (offset)
                @(posedge cfg_clk);
              #($urandom_range(4900) * 0.001);
              if (reset_core) begin
                monitor_on = 0;
                rst_core_n = 0;
                core_reset_effects();
              end
              if (reset_cfg)
                rst_cfg_n = 0;
              #(40.0);
              rst_core_n = 1;
              rst_cfg_n = 1;
              released = $realtime;
              @(posedge core_clk);
              monitor_on = 1;
            end
          join
          if (reset_cfg) begin
            if (completed && value != previous)
              fail($sformatf("read cut by the cfg reset at cycle %0d gave %0d", offset, value));
            if (reset_core || offset % 2 == 0) begin
              reg_expect(RegId, 32'h51464D31, "read in the first cycle after the cfg reset");
            end else begin
              previous = 7'(20 + offset);
              reg_write(RegExpiryAge, previous);
            end
          end else if (!completed) begin
            fail($sformatf("read held during the core reset at cycle %0d was not completed", offset));
          end else if (last_ack_time <= core_reset_first_edge && value != previous) begin
            fail($sformatf("read acknowledged before the core reset gave %0d", value));
          end else if (last_ack_time > core_reset_first_edge && (value != 120 || last_ack_time < released)) begin
            fail($sformatf("read held during the core reset at cycle %0d gave %0d at %0.1f ns", offset, value,
                           last_ack_time));
          end
          if (reset_core) begin
            core_cycles(320);
            check_status(1, $sformatf("core reset in cycle %0d of a register access", offset));
          end
          reg_expect(RegExpiryAge, reset_core ? 120 : previous, "EXPIRY_AGE after the reset");
        end
    endtask

    // A minimum-length core reset while reg_ack is high and reg_req is still held. reg_ack falls in the
    // reset, and the access is carried out again after it and acknowledged once more.
    task automatic sweep_held_access();
      for (int offset = 0; offset < 4; offset++)
        for (int write = 0; write < 2; write++) begin
          bit [31:0] value;
          bit completed;
          bit [6:0] previous = 7'(70 + offset);
          bit [6:0] written = 7'(90 + offset);
          int falls;
          reg_write(RegExpiryAge, previous);
          falls = ack_falls;
          fork
            reg_access(1'(write), RegExpiryAge, 32'(written), value, completed, 12);
            begin
              @(posedge reg_ack);
              repeat (offset)
                @(posedge cfg_clk);
              #($urandom_range(4900) * 0.001);
              monitor_on = 0;
              rst_core_n = 0;
              core_reset_effects();
              #(40.0);
              rst_core_n = 1;
              @(posedge core_clk);
              monitor_on = 1;
            end
          join
          if (!completed)
            fail($sformatf("access held through a core reset at cycle %0d was not completed", offset));
          if (ack_falls == falls)
            fail($sformatf("reg_ack stayed high through a core reset at cycle %0d of a held access", offset));
          if (!write && value != previous && value != 120)
            fail($sformatf("read repeated after a core reset at cycle %0d gave %0d", offset, value));
          core_cycles(320);
          if (write) begin
            reg_read(RegExpiryAge, value);
            if (value != written)
              fail($sformatf("write held through a core reset at cycle %0d left EXPIRY_AGE at %0d", offset, value));
          end
          cfg_expiry_age = 7'(value);
          check_status(1, $sformatf("core reset while reg_ack was high, cycle %0d", offset));
        end
    endtask

    task automatic run_reset_sweep();
      start(40.0, 20.0, 40.0);
      set_loose(10'h080, 10'h080, 1);
      set_pace(0.0);
      sweep_record_transfer();
      sweep_register_transfer();
      sweep_held_access();
      drain();
      check_drained("reset sweep");
    endtask

    // Drop epoch
    // One packet of a flow in direction 0, with spin and loss low
    function automatic void send_square(int p, int index, bit square);
      send_frame(p, build_frame(flow_fields(index, 0, 0, square, 0, 64)));
    endfunction

    // A round of one packet for every target, at line rate so that no port drops
    task automatic send_square_round(int targets[$], bit square);
      set_pace(6.72);
      foreach (targets[i])
        send_square(i % 4, targets[i], square);
      quiet();
      set_pace(0.0);
    endtask

    // Floods of all four ports into the crowd's two buckets, and one more record a port once its
    // queue has drained, so that no drop is left without its advance
    task automatic flood(int crowd[$], int frames);
      for (int p = 0; p < 4; p++)
        send_random(p, crowd, frames);
      wait_ports_idle();
      core_cycles(100);
      for (int p = 0; p < 4; p++)
        send_packet(p, crowd[p], 0);
      quiet();
    endtask

    // Drops between two records of every target that take DROP_EPOCH round to its old value
    task automatic drop_wrap(int targets[$], int crowd[$], string what);
      bit [2:0] epoch_before;
      bit [31:0] port_drops_before;
      bit [31:0] epoch;
      int dropped;
      int floods = 0;

      // Entry, the flip that arms, and a period of one packet
      send_square_round(targets, 0);
      send_square_round(targets, 1);
      send_square_round(targets, 0);
      check_drained($sformatf("periods of one packet %s", what));
      note_drop_advances();
      epoch_before = drop_epoch_known;
      port_drops_before = drops_known[1];

      // Floods until DROP_EPOCH reads its old value again
      do begin
        flood(crowd, (floods == 0) ? 80 : 48);
        reg_read(RegDropEpoch, epoch);
        floods++;
      end while (epoch[2:0] != epoch_before && floods < 40);
      note_drop_advances();
      read_drops(dropped);
      $display("%0.1f ns %s: %0d floods, %0d records dropped in all, DROP_EPOCH %0d before and after", $realtime,
               what, floods, dropped, epoch[2:0]);
      if (epoch[2:0] != epoch_before)
        fail($sformatf("%s: DROP_EPOCH %0d after %0d floods, never back at %0d", what, epoch[2:0], floods,
                       epoch_before));
      if (drops_known[1] == port_drops_before)
        fail($sformatf("%s: port 1 dropped no record in the floods", what));

      // The periods cut short by the drops give no SQUARE word, and the next ones count again
      send_square_round(targets, 1);
      check_drained($sformatf("first flip after the drops %s", what));
      send_square_round(targets, 0);
      drain();
      check_drained($sformatf("second flip after the drops %s", what));
    endtask

    // A target entry sits in every bucket but the crowd's two in bank 0, which alone are not checked
    // word by word. The wrap is repeated after a core reset that follows more drops.
    task automatic run_drop_epoch();
      int crowd[$];
      int targets[$];
      bit [9:0] crowd_bucket[2];
      bit taken[Buckets];
      int dropped;

      start();
      reg_write(RegAgeTick, 26);
      set_pace(0.0);
      crowd_bucket[0] = 10'($urandom_range(127)) << 2;
      crowd_bucket[1] = crowd_bucket[0] | 10'h200;
      for (int i = 0; i < 8; i++)
        crowd.push_back(new_flow(10'h3FF, crowd_bucket[i % 2]));
      bucket_loose[crowd_bucket[0]] = 1;
      bucket_loose[crowd_bucket[1]] = 1;
      foreach (taken[b])
        taken[b] = bucket_loose[b];
      while (targets.size() < Buckets - 2) begin
        int index = new_flow(10'h000, 10'h000);
        if (!taken[flows[index].bucket]) begin
          taken[flows[index].bucket] = 1;
          targets.push_back(index);
        end
      end

      drop_wrap(targets, crowd, "after power-up");
      read_drops(dropped);
      check_records("drop epoch", dropped);
      for (int p = 0; p < 4; p++)
        check_port_counters(p, "drop epoch", 0);

      // Core reset just after more drops
      flood(crowd, 80);
      note_drop_advances();
      monitor_on = 0;
      rst_core_n = 0;
      core_reset_effects();
      #(40.0);
      rst_core_n = 1;
      @(posedge core_clk);
      monitor_on = 1;
      core_cycles(320);
      foreach (crowd[i])
        flow_state[flow_tag(flows[crowd[i]].bucket, flows[crowd[i]].fingerprint)] = FlowAllowed;
      drop_wrap(targets, crowd, "after a core reset");
    endtask

    // AGE_TICK written while tod stands still
    task automatic run_age_select();
      int resident[4][$];

      start();
      reg_write(RegAgeTick, 13);
      reg_write(RegExpiryAge, 1);
      set_pace(0.0);

      // Bits 12 to 26 alternate, so tod[13] is 0 and tod[14] is 1
      tod_set(48'h100_0555_5000);
      for (int p = 0; p < 4; p++) begin
        resident[p] = make_pool(p, 2);
        foreach (resident[p][i])
          send_packet(p, resident[p][i], 0);
      end
      quiet();

      // Selected bit from 0 to 1, then back, with the entries refreshed after each
      for (int round = 0; round < 2; round++) begin
        reg_write(RegAgeTick, (round == 0) ? 14 : 13);
        core_cycles(1500);
        for (int p = 0; p < 4; p++)
          foreach (resident[p][i])
            send_packet(p, resident[p][i], 0);
        quiet();
        check_drained($sformatf("AGE_TICK %0d written with tod still", cfg_age_tick));
      end

      // A real edge of tod[13] afterwards ages every entry once, and the next one expires them
      reg_write(RegExpiryAge, 2);
      tick();
      tick();
      drain();
      check_drained("ticks after the AGE_TICK writes");
      check_records("AGE_TICK writes");
    endtask

    // Core reset near the acknowledgment of a register access
    task automatic reset_near_ack(bit write, real delay);
      bit [31:0] value;
      bit completed;
      real released;
      bit held;

      fork
        reg_access(write, write ? RegCidLength : RegId, 5, value, completed);
        begin
          @(posedge reg_req);
          #(delay);
          monitor_on = 0;
          rst_core_n = 0;
          core_reset_effects();
          #(40.0);
          rst_core_n = 1;
          released = $realtime;
          @(posedge core_clk);
          monitor_on = 1;
        end
      join
      held = last_ack_time > core_reset_first_edge;
      if (!completed)
        fail($sformatf("access with a core reset %0.2f ns after reg_req was not completed", delay));
      else if (held && last_ack_time < released)
        fail($sformatf("access acknowledged at %0.2f ns, inside the core reset from %0.2f to %0.2f ns",
                       last_ack_time, core_reset_fall, released));
      else if (!write && value != 32'h51464D31)
        fail($sformatf("ID read with a core reset %0.2f ns after reg_req gave %08h", delay, value));

      // A write acknowledged before the reset is cleared by it, and one held through it is done after it
      if (write) begin
        repeat (8)
          @(posedge cfg_clk);
        reg_expect(RegCidLength, held ? 5 : 0,
                   $sformatf("write with a core reset %0.2f ns after reg_req, acknowledged at %0.2f ns", delay,
                             last_ack_time));
        cfg_cid_length = held ? 5 : 0;
      end
    endtask

    task automatic run_reset_ack();
      bit [31:0] value;
      bit completed;
      real raised;
      real latency;

      start();

      // Time from reg_req to reg_ack with no reset
      fork
        reg_access(0, RegId, 0, value, completed);
        begin
          @(posedge reg_req);
          raised = $realtime;
          @(posedge reg_ack);
          latency = $realtime - raised;
        end
      join
      $display("%0.1f ns reg_ack %0.2f ns after reg_req", $realtime, latency);

      // Resets from 13 ns before reg_ack rises to 3 ns after it. The 0.1 ns keeps every reset off the
      // clock edges, where the order of reset and edge is not defined.
      for (int step = 0; step < 64; step++)
        reset_near_ack(1, latency - 12.9 + 0.25 * step);
      for (int step = 0; step < 32; step++)
        reset_near_ack(0, latency - 12.9 + 0.5 * step);
      core_cycles(320);
      check_status(1, "after the resets near an acknowledgment");
    endtask

    // Every reset low again, and the bench's settings as at time zero
    task automatic restart();
      drain();
      monitor_on = 0;
      rst_core_n = 0;
      rst_cfg_n = 0;
      for (int p = 0; p < 4; p++) begin
        rst_rx_n[p] = 0;
        clear_port_counts(p);
        next_start[p] = 0.0;
      end
      core_reset_effects();
      test_mode = 0;
      tod_step = 0;
      rtt_tolerance = 0;
      strict_event_loss = 0;
      square_must_be = 0;
      square_seen = 0;
      ready_percent = 100;
      auto_visits = 0;
      log_words = 0;
      word_log.delete();
      skipped_words = 0;
      first_skip = "";
      window_flows = 0;
      set_pace(0.0);
    endtask

    task automatic run_one(string name);
      $display("%0.1f ns run %s", $realtime, name);
      case (name)
        "workload": run_workload();
        "linerate": run_linerate();
        "banks": run_banks();
        "parse": run_parse();
        "cid": run_cid();
        "events": run_events();
        "aging": run_aging();
        "rtt": run_rtt();
        "samebucket": run_samebucket();
        "resets": run_resets();
        "core_reset": run_core_reset();
        "reset_sweep": run_reset_sweep();
        "drop_epoch": run_drop_epoch();
        "age_select": run_age_select();
        "reset_ack": run_reset_ack();
        default: fail($sformatf("no run named %s", name));
      endcase
    endtask

    // Runs named together with commas follow each other in one simulation, with every reset asserted
    // between them, because sign-off takes at most twelve runs.
    task automatic run_test(string names);
      int from = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names.getc(i) == ",") begin
          if (from > 0)
            restart();
          run_one(names.substr(from, i - 1));
          from = i + 1;
        end
    endtask

  endclass

  bench_runs runs;

  initial begin
    longint limit_ns = 150_000;
    hash_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    void'($value$plusargs("trace_bucket=%d", trace_bucket));
    void'($value$plusargs("error_limit=%d", error_limit));
    fork
      begin
        #(limit_ns * 1.0);
        fail("watchdog");
        finish_run();
      end
    join_none
    runs = new;
    runs.run_test(test_name);
    finish_run();
  end

endmodule
