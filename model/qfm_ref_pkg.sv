// Reference model of the flow monitor as seen at its ports and registers
package qfm_ref_pkg;

  localparam int CidPrefixBytes = 12;
  localparam int KeyBits = 289 + 8 * CidPrefixBytes;
  localparam int Buckets = 1024;
  localparam int Ways = 4;

  localparam bit [2:0] EventNew = 3'd1;
  localparam bit [2:0] EventEvict = 3'd2;
  localparam bit [2:0] EventRtt = 3'd3;
  localparam bit [2:0] EventSquare = 3'd4;
  localparam bit [2:0] EventLoss = 3'd5;
  localparam bit [2:0] EventExpire = 3'd6;

  typedef bit [KeyBits-1:0] key_t;
  typedef bit [63:0] word_queue_t[$];
  typedef bit [7:0] byte_queue_t[$];

  // Frame fields

  typedef struct {
    int unsigned vlan_tags;
    bit [15:0] vlan_tpid[2];
    bit [15:0] ether_type;
    bit ipv6;
    int unsigned ipv4_option_words;
    bit [7:0] protocol;
    bit more_fragments;
    bit [12:0] fragment_offset;
    bit [127:0] src_addr;
    bit [127:0] dst_addr;
    bit [15:0] src_port;
    bit [15:0] dst_port;
    bit [7:0] quic_first;
    bit [7:0] dcid[20];
    int unsigned length;
  } frame_fields_t;

  typedef enum int {
    ParseNone,
    ParseMiss,
    ParseRecord
  } parse_kind_t;

  typedef struct {
    parse_kind_t kind;
    key_t key;
    bit [9:0] bucket;
    bit [23:0] fingerprint;
    bit direction;
    bit spin;
    bit square;
    bit loss;
    int unsigned quic_offset;
  } parse_result_t;

  // Hash columns

  bit [33:0] hash_column[KeyBits];
  bit hash_ready = 0;

  function automatic void hash_init();
    bit [63:0] state = 64'h9E3779B97F4A7C15;
    for (int i = 0; i < KeyBits; i++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      hash_column[i] = state[33:0];
    end
    hash_ready = 1;
  endfunction

  function automatic bit [33:0] hash_key(key_t key);
    bit [33:0] hash = '0;
    if (!hash_ready)
      hash_init();
    for (int i = 0; i < KeyBits; i++)
      if (key[i])
        hash ^= hash_column[i];
    return hash;
  endfunction

  // Key from the two ends

  function automatic key_t make_key(bit ipv6, bit [127:0] src_addr, bit [15:0] src_port,
                                    bit [127:0] dst_addr, bit [15:0] dst_port,
                                    bit [7:0] cid[CidPrefixBytes], int unsigned cid_length,
                                    output bit direction);
    bit [143:0] src_end = {src_addr, src_port};
    bit [143:0] dst_end = {dst_addr, dst_port};
    bit [143:0] lo_end;
    bit [143:0] hi_end;
    key_t key = '0;
    direction = src_end > dst_end;
    lo_end = direction ? dst_end : src_end;
    hi_end = direction ? src_end : dst_end;
    key[0] = ipv6;
    key[128:1] = lo_end[143:16];
    key[256:129] = hi_end[143:16];
    key[272:257] = lo_end[15:0];
    key[288:273] = hi_end[15:0];
    for (int k = 0; k < CidPrefixBytes; k++)
      if (k < cid_length)
        key[289+8*k +: 8] = cid[k];
    return key;
  endfunction

  // Frame builder

  function automatic frame_fields_t default_fields();
    frame_fields_t f;
    f.vlan_tags = 0;
    f.vlan_tpid[0] = 16'h8100;
    f.vlan_tpid[1] = 16'h8100;
    f.ether_type = 16'h0000;
    f.ipv6 = 0;
    f.ipv4_option_words = 0;
    f.protocol = 8'd17;
    f.more_fragments = 0;
    f.fragment_offset = '0;
    f.src_addr = '0;
    f.dst_addr = '0;
    f.src_port = 16'd50000;
    f.dst_port = 16'd443;
    f.quic_first = 8'h40;
    foreach (f.dcid[i])
      f.dcid[i] = 8'(i + 1);
    f.length = 64;
    return f;
  endfunction

  function automatic void push_bytes(ref byte_queue_t frame, input bit [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      frame.push_back(value[8*i +: 8]);
  endfunction

  function automatic byte_queue_t build_frame(frame_fields_t f);
    byte_queue_t frame;
    int unsigned ip_start;
    int unsigned header_words = 5 + f.ipv4_option_words;
    bit [15:0] ether_type = f.ether_type;

    if (ether_type == 16'h0000)
      ether_type = f.ipv6 ? 16'h86DD : 16'h0800;

    // Ethernet and tags
    push_bytes(frame, 48'h02_00_00_00_00_01, 6);
    push_bytes(frame, 48'h02_00_00_00_00_02, 6);
    for (int t = 0; t < f.vlan_tags; t++) begin
      push_bytes(frame, f.vlan_tpid[t], 2);
      push_bytes(frame, 16'h0064 + 16'(t), 2);
    end
    push_bytes(frame, ether_type, 2);
    ip_start = frame.size();

    // IP header
    if (f.ipv6) begin
      push_bytes(frame, 32'h6000_0000, 4);
      push_bytes(frame, 16'(f.length - ip_start - 40), 2);
      frame.push_back(f.protocol);
      frame.push_back(8'd64);
      push_bytes(frame, f.src_addr, 16);
      push_bytes(frame, f.dst_addr, 16);
    end else begin
      frame.push_back({4'd4, 4'(header_words)});
      frame.push_back(8'h00);
      push_bytes(frame, 16'(f.length - ip_start), 2);
      push_bytes(frame, 16'h1234, 2);
      push_bytes(frame, {1'b0, 1'b0, f.more_fragments, f.fragment_offset}, 2);
      frame.push_back(8'd64);
      frame.push_back(f.protocol);
      push_bytes(frame, 16'h0000, 2);
      push_bytes(frame, f.src_addr[31:0], 4);
      push_bytes(frame, f.dst_addr[31:0], 4);
      for (int w = 0; w < f.ipv4_option_words; w++)
        push_bytes(frame, 32'h0101_0101, 4);
    end

    // UDP and the QUIC short header
    push_bytes(frame, f.src_port, 2);
    push_bytes(frame, f.dst_port, 2);
    push_bytes(frame, 16'(f.length - frame.size()), 2);
    push_bytes(frame, 16'h0000, 2);
    frame.push_back(f.quic_first);
    for (int i = 0; i < 20; i++)
      frame.push_back(f.dcid[i]);

    while (frame.size() < f.length)
      frame.push_back(8'(frame.size() * 7 + 3));
    while (frame.size() > f.length)
      void'(frame.pop_back());
    return frame;
  endfunction

  // Parse rules

  // Bytes beyond the frame's length read as 0, whatever the lanes with tkeep low carry
  function automatic bit [7:0] frame_byte(const ref byte_queue_t frame, input int unsigned offset);
    return (offset < frame.size()) ? frame[offset] : 8'h00;
  endfunction

  function automatic bit [127:0] take_bytes(const ref byte_queue_t frame, input int unsigned offset, int count);
    bit [127:0] value = '0;
    for (int i = 0; i < count; i++)
      value = {value[119:0], frame_byte(frame, offset + i)};
    return value;
  endfunction

  function automatic parse_result_t parse_frame(byte_queue_t frame, bit tuser, bit [15:0] quic_port,
                                                int unsigned cid_length);
    parse_result_t result;
    int unsigned length = frame.size();
    int unsigned offset = 12;
    int unsigned tags = 0;
    bit [15:0] ether_type;
    bit ipv6;
    bit [127:0] src_addr = '0;
    bit [127:0] dst_addr = '0;
    bit [15:0] src_port;
    bit [15:0] dst_port;
    int unsigned udp_start;
    int unsigned quic;
    bit [7:0] first;
    bit [7:0] cid[CidPrefixBytes];

    result.kind = ParseNone;
    result.key = '0;
    result.bucket = '0;
    result.fingerprint = '0;
    result.direction = 0;
    result.spin = 0;
    result.square = 0;
    result.loss = 0;
    result.quic_offset = 0;

    // Ethernet and up to two tags
    ether_type = 16'(take_bytes(frame, offset, 2));
    while (tags < 2 && (ether_type == 16'h8100 || ether_type == 16'h88A8)) begin
      offset += 4;
      tags++;
      ether_type = 16'(take_bytes(frame, offset, 2));
    end
    offset += 2;

    // IPv4 or IPv6
    if (ether_type == 16'h0800) begin
      bit [7:0] version_ihl = frame_byte(frame, offset);
      bit [15:0] fragment = 16'(take_bytes(frame, offset + 6, 2));
      ipv6 = 0;
      if (version_ihl[7:4] != 4'd4 || version_ihl[3:0] < 4'd5)
        return result;
      if (frame_byte(frame, offset + 9) != 8'd17 || fragment[13] || fragment[12:0] != 0)
        return result;
      src_addr[31:0] = 32'(take_bytes(frame, offset + 12, 4));
      dst_addr[31:0] = 32'(take_bytes(frame, offset + 16, 4));
      udp_start = offset + 4 * version_ihl[3:0];
    end else if (ether_type == 16'h86DD) begin
      bit [7:0] version_class = frame_byte(frame, offset);
      ipv6 = 1;
      if (version_class[7:4] != 4'd6 || frame_byte(frame, offset + 6) != 8'd17)
        return result;
      src_addr = take_bytes(frame, offset + 8, 16);
      dst_addr = take_bytes(frame, offset + 24, 16);
      udp_start = offset + 40;
    end else begin
      return result;
    end

    // UDP port and short header
    src_port = 16'(take_bytes(frame, udp_start, 2));
    dst_port = 16'(take_bytes(frame, udp_start + 2, 2));
    if (src_port != quic_port && dst_port != quic_port)
      return result;
    quic = udp_start + 8;
    result.quic_offset = quic;
    first = frame_byte(frame, quic);
    if (first[7] != 1'b0 || first[6] != 1'b1)
      return result;

    // Window, length and error
    if (quic + cid_length > 95 || quic + cid_length >= length || tuser) begin
      result.kind = ParseMiss;
      return result;
    end

    foreach (cid[k])
      cid[k] = (k < cid_length) ? frame_byte(frame, quic + 1 + k) : 8'h00;
    result.key = make_key(ipv6, src_addr, src_port, dst_addr, dst_port, cid, cid_length,
                          result.direction);
    {result.fingerprint, result.bucket} = hash_key(result.key);
    result.kind = ParseRecord;
    result.spin = first[5];
    result.square = first[4];
    result.loss = first[3];
    return result;
  endfunction

  // Flow table

  typedef struct packed {
    bit spin;
    bit spin_armed;
    bit [23:0] edge_time;
    bit square;
    bit square_armed;
    bit [6:0] square_count;
    bit [7:0] loss_map;
  } direction_state_t;

  typedef struct packed {
    bit valid;
    bit [23:0] fingerprint;
    bit [6:0] age;
    direction_state_t [1:0] direction;
    bit [1:0] seen;
    bit [31:0] epoch;
    bit [4:0] packets;
  } way_t;

  way_t table_ways[Buckets][Ways];

  function automatic bit [63:0] event_word(bit [2:0] kind, bit direction, int way, bit [9:0] bucket,
                                           bit [23:0] fingerprint, bit [23:0] payload);
    return {kind, direction, 2'(way), bucket, fingerprint, payload};
  endfunction

  function automatic void table_clear();
    foreach (table_ways[b, w])
      table_ways[b][w] = '0;
  endfunction

  function automatic way_t new_way(bit [23:0] fingerprint, bit [31:0] epoch);
    way_t entry = '0;
    entry.valid = 1;
    entry.fingerprint = fingerprint;
    entry.direction[0].loss_map = 8'h01;
    entry.direction[1].loss_map = 8'h01;
    entry.epoch = epoch;
    return entry;
  endfunction

  // One record taken into the table. The words of the operation come back in order. The epoch is a
  // count of drop advances that does not wrap, unlike the table's 3-bit DROP_EPOCH, so that any number
  // of advances between two records of an entry restarts its square counts.
  function automatic word_queue_t table_record(bit [9:0] bucket, bit [23:0] fingerprint, bit direction,
                                               bit spin, bit square, bit loss, bit [23:0] stamp,
                                               bit [31:0] epoch, bit behind);
    word_queue_t words;
    int hit = -1;
    int way;
    way_t entry;
    direction_state_t state;

    for (int w = 0; w < Ways; w++)
      if (hit < 0 && table_ways[bucket][w].valid && table_ways[bucket][w].fingerprint == fingerprint)
        hit = w;

    // Miss: lowest free way, else the oldest
    if (hit < 0) begin
      int victim = -1;
      for (int w = 0; w < Ways; w++)
        if (victim < 0 && !table_ways[bucket][w].valid)
          victim = w;
      if (victim >= 0) begin
        words.push_back(event_word(EventNew, direction, victim, bucket, fingerprint, 24'd0));
      end else begin
        victim = 0;
        for (int w = 1; w < Ways; w++)
          if (table_ways[bucket][w].age > table_ways[bucket][victim].age)
            victim = w;
        words.push_back(event_word(EventEvict, direction, victim, bucket, fingerprint,
                                   table_ways[bucket][victim].fingerprint));
      end
      table_ways[bucket][victim] = new_way(fingerprint, epoch);
      way = victim;
    end else begin
      way = hit;
    end

    entry = table_ways[bucket][way];
    state = entry.direction[direction];

    // Drop epoch
    if (entry.epoch != epoch) begin
      for (int d = 0; d < 2; d++) begin
        entry.direction[d].square_armed = 0;
        entry.direction[d].square_count = '0;
      end
      entry.epoch = epoch;
      state = entry.direction[direction];
    end

    if (!entry.seen[direction]) begin
      state.spin = spin;
      state.square = square;
      state.square_count = 7'd1;
      entry.seen[direction] = 1;
    end else begin
      // Spin
      if (spin != state.spin) begin
        bit [23:0] interval = stamp - state.edge_time;
        if (state.spin_armed && !interval[23] && !behind)
          words.push_back(event_word(EventRtt, direction, way, bucket, fingerprint, interval));
        state.spin = spin;
        state.edge_time = stamp;
        state.spin_armed = 1;
      end

      // Square
      if (square != state.square) begin
        if (state.square_armed)
          words.push_back(event_word(EventSquare, direction, way, bucket, fingerprint,
                                     {17'd0, state.square_count}));
        state.square = square;
        state.square_count = 7'd1;
        state.square_armed = 1;
      end else if (state.square_count != 7'd127) begin
        state.square_count++;
      end
    end

    // Loss
    state.loss_map = {state.loss_map[6:0], loss};
    if (state.loss_map[7]) begin
      if (state.loss_map[6:0] != 0)
        words.push_back(event_word(EventLoss, direction, way, bucket, fingerprint,
                                   {17'd0, state.loss_map[6:0]}));
      state.loss_map = 8'h01;
    end

    entry.direction[direction] = state;
    entry.age = '0;
    if (entry.packets != 5'd31)
      entry.packets++;
    table_ways[bucket][way] = entry;
    return words;
  endfunction

  // One aging visit to a row of a bank
  function automatic word_queue_t table_visit(int bank, int row, int step, bit [23:0] stamp, bit behind,
                                              bit [6:0] expiry_age);
    word_queue_t words;
    bit [9:0] bucket = 10'((row << 2) | bank);

    for (int w = 0; w < Ways; w++) begin
      if (table_ways[bucket][w].valid) begin
        int age = int'(table_ways[bucket][w].age) + step;
        table_ways[bucket][w].age = (age > 127) ? 7'd127 : 7'(age);
        for (int d = 0; d < 2; d++) begin
          bit [23:0] elapsed = stamp - table_ways[bucket][w].direction[d].edge_time;
          if (behind || elapsed[23])
            table_ways[bucket][w].direction[d].spin_armed = 0;
        end
      end
    end

    if (expiry_age != 0)
      for (int w = 0; w < Ways; w++)
        if (words.size() == 0 && table_ways[bucket][w].valid && table_ways[bucket][w].age >= expiry_age) begin
          words.push_back(event_word(EventExpire, 1'b0, w, bucket, table_ways[bucket][w].fingerprint,
                                     {19'd0, table_ways[bucket][w].packets}));
          table_ways[bucket][w] = '0;
        end
    return words;
  endfunction

  // Entry made from a NEW or EVICT word seen at the output
  function automatic void table_adopt(bit [63:0] word, bit spin, bit square, bit loss, bit [31:0] epoch);
    bit [9:0] bucket = word[57:48];
    int way = int'(word[59:58]);
    bit direction = word[60];
    way_t entry = new_way(word[47:24], epoch);
    entry.seen[direction] = 1;
    entry.direction[direction].spin = spin;
    entry.direction[direction].square = square;
    entry.direction[direction].square_count = 7'd1;
    entry.direction[direction].loss_map = {7'h01, loss};
    entry.packets = 5'd1;
    table_ways[bucket][way] = entry;
  endfunction

  function automatic string word_text(bit [63:0] word);
    string names[8] = '{"?", "NEW", "EVICT", "RTT", "SQUARE", "LOSS", "EXPIRE", "?"};
    return $sformatf("%s dir %0d way %0d bucket %0d fp %06h payload %06h", names[word[63:61]], word[60],
                     word[59:58], word[57:48], word[47:24], word[23:0]);
  endfunction

endpackage
