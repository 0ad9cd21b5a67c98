// Stages R to W of the table: read, forward, compare, update one way or age a row, write back.
// C takes the row from the youngest of the U, S and W registers that holds the same bank and row,
// else from the SRAM, so an operation sees every write of an earlier one on its row. The match flags
// are worked out in D and every source is searched in parallel, so C is one search and a short mux.
// U updates the hit or chosen way for a record, or ages every way of a visited row, and forms up to
// three event words that go to the event FIFO a cycle later.
module qfm_table_pipe (
  input  logic          clk,
  input  logic          reset_n,

  input  logic          op_valid,
  input  logic          op_visit,
  input  logic [1:0]    op_bank,
  input  logic [7:0]    op_row,
  input  logic [23:0]   op_fingerprint,
  input  logic          op_direction,
  input  logic          op_spin,
  input  logic          op_square,
  input  logic          op_loss,
  input  logic [23:0]   op_time,
  input  logic          op_drop,
  input  logic          op_behind,
  input  logic [2:0]    op_step,
  input  logic [6:0]    expiry_age,

  input  logic [2047:0] bank_read_data,

  input  logic          clear_write,
  input  logic [7:0]    clear_row,
  output logic [3:0]    bank_write_valid,
  output logic [7:0]    bank_write_row,
  output logic [511:0]  bank_write_data,
  output logic [3:0]    write_next,

  output logic [2:0]    event_valid,
  output logic [191:0]  event_word
);

  // Way fields
  localparam int Valid = 127;
  localparam int FingerprintTop = 126;
  localparam int AgeTop = 102;
  localparam int Direction0 = 10;
  localparam int Direction1 = 53;
  localparam int Seen0 = 8;
  localparam int PacketsTop = 4;

  // Direction fields, relative to the direction's base bit
  localparam int Spin = 42;
  localparam int SpinArmed = 41;
  localparam int EdgeTop = 40;
  localparam int Square = 16;
  localparam int SquareArmed = 15;
  localparam int CountTop = 14;
  localparam int LossTop = 7;

  localparam logic [2:0] EventNew = 3'd1;
  localparam logic [2:0] EventEvict = 3'd2;
  localparam logic [2:0] EventRtt = 3'd3;
  localparam logic [2:0] EventSquare = 3'd4;
  localparam logic [2:0] EventLoss = 3'd5;
  localparam logic [2:0] EventExpire = 3'd6;

  // Search of one row: the hit way, else the lowest free way, else the oldest (lowest among equals)
  function automatic logic [2:0] search(input logic [511:0] row, input logic [23:0] fingerprint);
    logic [3:0] valid;
    logic [3:0] hit;
    logic [3:0] oldest;
    logic [6:0] age [4];
    logic [1:0] way;

    for (int i = 0; i < 4; i++) begin
      valid[i] = row[128*i + Valid];
      hit[i] = valid[i] && row[128*i + FingerprintTop -: 24] == fingerprint;
      age[i] = row[128*i + AgeTop -: 7];
    end
    for (int i = 0; i < 4; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i && age[i] <= age[j]) begin
          oldest[i] = 1'b0;
        end
        if (j > i && age[i] < age[j]) begin
          oldest[i] = 1'b0;
        end
      end
    end

    way = 2'd0;
    if (hit != 4'd0) begin
      for (int i = 3; i >= 0; i--) begin
        if (hit[i]) begin
          way = 2'(i);
        end
      end
    end else if (valid != 4'hf) begin
      for (int i = 3; i >= 0; i--) begin
        if (!valid[i]) begin
          way = 2'(i);
        end
      end
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (oldest[i]) begin
          way = 2'(i);
        end
      end
    end
    return {hit != 4'd0, way};
  endfunction

  // An edge at least 2^23 units old
  function automatic logic stale(input logic [23:0] now, input logic [23:0] edge_time);
    return 24'(now - edge_time) >= 24'h800000;
  endfunction

  // R register (operation in D)
  logic        r_valid;
  logic        r_visit;
  logic [1:0]  r_bank;
  logic [7:0]  r_row;
  logic [23:0] r_fingerprint;
  logic        r_direction;
  logic        r_spin;
  logic        r_square;
  logic        r_loss;
  logic [23:0] r_time;
  logic        r_restart;
  logic        r_behind;
  logic [2:0]  r_step;
  logic        r_expire_on;
  logic [6:0]  r_expire_min;

  // D register (operation in C)
  logic         d_valid;
  logic         d_visit;
  logic [1:0]   d_bank;
  logic [7:0]   d_row;
  logic [23:0]  d_fingerprint;
  logic         d_direction;
  logic         d_spin;
  logic         d_square;
  logic         d_loss;
  logic [23:0]  d_time;
  logic         d_restart;
  logic         d_behind;
  logic [2:0]   d_step;
  logic         d_expire_on;
  logic [6:0]   d_expire_min;
  logic [511:0] d_data;
  logic         d_from_u;
  logic         d_from_s;
  logic         d_from_w;

  // C register (operation in U)
  logic         c_valid;
  logic         c_visit;
  logic [1:0]   c_bank;
  logic [7:0]   c_row;
  logic [23:0]  c_fingerprint;
  logic         c_direction;
  logic         c_spin;
  logic         c_square;
  logic         c_loss;
  logic [23:0]  c_time;
  logic         c_behind;
  logic [2:0]   c_step;
  logic         c_expire_on;
  logic [6:0]   c_expire_min;
  logic [511:0] c_data;
  logic         c_hit;
  logic [1:0]   c_way;
  logic [1:0]   c_edge_stale [4];

  // U, S and W registers (operations in S, in W and just written)
  // The W register keeps only the row, because its match is taken from the S register a cycle early.
  logic         u_valid;
  logic [1:0]   u_bank;
  logic [7:0]   u_row;
  logic [511:0] u_data;
  logic         s_valid;
  logic [1:0]   s_bank;
  logic [7:0]   s_row;
  logic [511:0] s_data;
  logic [511:0] w_data;

  // Rows behind a drop
  // A drop marks every row, and the next operation on a row restarts the square counts of its four
  // ways in C and clears the mark, however many drops came in between. The operation that carries
  // the drop restarts its own row too.
  logic [1023:0] row_dropped;
  logic [63:0]   row_group;
  logic [15:0]   row_member;

  always_comb begin
    for (int group = 0; group < 64; group++) begin
      row_group[group] = op_valid && {op_bank, op_row[7:4]} == 6'(group);
    end
    for (int member = 0; member < 16; member++) begin
      row_member[member] = op_row[3:0] == 4'(member);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 1024; row++) begin
      if (!reset_n || (row_group[row / 16] && row_member[row % 16])) begin
        row_dropped[row] <= 1'b0;
      end else if (op_valid && op_drop) begin
        row_dropped[row] <= 1'b1;
      end
    end
  end

  // Stage R
  // The expiry test after aging is age + step >= EXPIRY_AGE, which we turn into a threshold on
  // the stored age here so that U compares without adding first.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= op_valid;
    end
    r_visit <= op_visit;
    r_bank <= op_bank;
    r_row <= op_row;
    r_fingerprint <= op_fingerprint;
    r_direction <= op_direction;
    r_spin <= op_spin;
    r_square <= op_square;
    r_loss <= op_loss;
    r_time <= op_time;
    r_restart <= op_valid && (op_drop || row_dropped[{op_bank, op_row}]);
    r_behind <= op_behind;
    r_step <= op_step;
    r_expire_on <= expiry_age != 7'd0;
    r_expire_min <= (expiry_age > 7'(op_step)) ? expiry_age - 7'(op_step) : 7'd0;
  end

  // Stage D
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid;
    end
    d_visit <= r_visit;
    d_bank <= r_bank;
    d_row <= r_row;
    d_fingerprint <= r_fingerprint;
    d_direction <= r_direction;
    d_spin <= r_spin;
    d_square <= r_square;
    d_loss <= r_loss;
    d_time <= r_time;
    d_restart <= r_restart;
    d_behind <= r_behind;
    d_step <= r_step;
    d_expire_on <= r_expire_on;
    d_expire_min <= r_expire_min;
    d_data <= bank_read_data[512*r_bank +: 512];
    d_from_u <= c_valid && {c_bank, c_row} == {r_bank, r_row};
    d_from_s <= u_valid && {u_bank, u_row} == {r_bank, r_row};
    d_from_w <= s_valid && {s_bank, s_row} == {r_bank, r_row};
  end

  // Stage C
  logic [2:0]   found_d;
  logic [2:0]   found_u;
  logic [2:0]   found_s;
  logic [2:0]   found_w;
  logic [2:0]   found;
  logic [511:0] forward_data;

  assign found_d = search(d_data, d_fingerprint);
  assign found_u = search(u_data, d_fingerprint);
  assign found_s = search(s_data, d_fingerprint);
  assign found_w = search(w_data, d_fingerprint);

  always_comb begin
    if (d_from_u) begin
      forward_data = u_data;
      found = found_u;
    end else if (d_from_s) begin
      forward_data = s_data;
      found = found_s;
    end else if (d_from_w) begin
      forward_data = w_data;
      found = found_w;
    end else begin
      forward_data = d_data;
      found = found_d;
    end
  end

  logic [511:0] restarted_data;

  always_comb begin
    restarted_data = forward_data;
    if (d_restart) begin
      for (int way = 0; way < 4; way++) begin
        restarted_data[128*way + Direction0 + SquareArmed] = 1'b0;
        restarted_data[128*way + Direction0 + CountTop -: 7] = 7'd0;
        restarted_data[128*way + Direction1 + SquareArmed] = 1'b0;
        restarted_data[128*way + Direction1 + CountTop -: 7] = 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= d_valid;
    end
    c_visit <= d_visit;
    c_bank <= d_bank;
    c_row <= d_row;
    c_fingerprint <= d_fingerprint;
    c_direction <= d_direction;
    c_spin <= d_spin;
    c_square <= d_square;
    c_loss <= d_loss;
    c_time <= d_time;
    c_behind <= d_behind;
    c_step <= d_step;
    c_expire_on <= d_expire_on;
    c_expire_min <= d_expire_min;
    c_data <= restarted_data;
    c_hit <= found[2];
    c_way <= found[1:0];
    for (int way = 0; way < 4; way++) begin
      c_edge_stale[way][0] <= stale(d_time, forward_data[128*way + Direction0 + EdgeTop -: 24]);
      c_edge_stale[way][1] <= stale(d_time, forward_data[128*way + Direction1 + EdgeTop -: 24]);
    end
  end

  // Stage U, RTT interval
  // The stale test of every edge is registered in C, since the visit and the RTT test both need it
  // late in U. The interval is taken from every edge of the row, which keeps the subtraction ahead
  // of the way and direction muxes.
  logic [22:0] edge_interval [4][2];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      edge_interval[way][0] = 23'(c_time - c_data[128*way + Direction0 + EdgeTop -: 24]);
      edge_interval[way][1] = 23'(c_time - c_data[128*way + Direction1 + EdgeTop -: 24]);
    end
  end

  // Stage U, record
  logic [127:0] way_old;
  logic         evict;
  logic [127:0] way_base;
  logic [127:0] way_record;
  logic [42:0]  state;
  logic         seen;
  logic [22:0]  interval;
  logic         rtt_event;
  logic         square_event;
  logic [6:0]   square_count;
  logic [7:0]   loss_map;
  logic         loss_event;
  logic [511:0] record_data;

  always_comb begin
    way_old = c_data[128*c_way +: 128];
    evict = !c_hit && way_old[Valid];

    // New entry
    if (c_hit) begin
      way_base = way_old;
    end else begin
      way_base = {1'b1, c_fingerprint, 7'd0, 43'd1, 43'd1, 2'b00, 3'd0, 5'd0};
    end

    state = c_direction ? way_base[Direction1 +: 43] : way_base[Direction0 +: 43];
    seen = way_base[Seen0 + 32'(c_direction)];
    interval = edge_interval[c_way][c_direction];
    rtt_event = 1'b0;
    square_event = 1'b0;
    square_count = state[CountTop -: 7];

    if (!seen) begin
      // First record of the direction
      state[Spin] = c_spin;
      state[Square] = c_square;
      state[CountTop -: 7] = 7'd1;
    end else begin
      // Spin
      if (c_spin != state[Spin]) begin
        rtt_event = state[SpinArmed] && !c_edge_stale[c_way][c_direction] && !c_behind;
        state[Spin] = c_spin;
        state[SpinArmed] = 1'b1;
        state[EdgeTop -: 24] = c_time;
      end

      // Square
      if (c_square != state[Square]) begin
        square_event = state[SquareArmed];
        state[Square] = c_square;
        state[SquareArmed] = 1'b1;
        state[CountTop -: 7] = 7'd1;
      end else if (state[CountTop -: 7] != 7'd127) begin
        state[CountTop -: 7] = state[CountTop -: 7] + 7'd1;
      end
    end

    // Loss
    loss_map = {state[LossTop - 1 -: 7], c_loss};
    loss_event = loss_map[7] && loss_map[6:0] != 7'd0;
    if (loss_map[7]) begin
      state[LossTop -: 8] = 8'h01;
    end else begin
      state[LossTop -: 8] = loss_map;
    end

    way_record = way_base;
    if (c_direction) begin
      way_record[Direction1 +: 43] = state;
    end else begin
      way_record[Direction0 +: 43] = state;
    end
    way_record[Seen0 + 32'(c_direction)] = 1'b1;
    way_record[AgeTop -: 7] = 7'd0;
    if (way_base[PacketsTop -: 5] != 5'd31) begin
      way_record[PacketsTop -: 5] = way_base[PacketsTop -: 5] + 5'd1;
    end

    for (int way = 0; way < 4; way++) begin
      record_data[128*way +: 128] = (c_way == 2'(way)) ? way_record : c_data[128*way +: 128];
    end
  end

  // Stage U, visit
  logic [511:0] visit_data;
  logic [3:0]   expire;
  logic         expire_any;
  logic [1:0]   expire_way;
  logic [23:0]  expire_fingerprint;
  logic [4:0]   expire_packets;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [127:0] entry;
      logic [7:0]   age_sum;

      entry = c_data[128*way +: 128];
      age_sum = {1'b0, entry[AgeTop -: 7]} + {5'd0, c_step};
      expire[way] = entry[Valid] && c_expire_on && entry[AgeTop -: 7] >= c_expire_min;
      if (entry[Valid]) begin
        entry[AgeTop -: 7] = age_sum[7] ? 7'd127 : age_sum[6:0];
        if (c_behind || c_edge_stale[way][0]) begin
          entry[Direction0 + SpinArmed] = 1'b0;
        end
        if (c_behind || c_edge_stale[way][1]) begin
          entry[Direction1 + SpinArmed] = 1'b0;
        end
      end
      visit_data[128*way +: 128] = entry;
    end

    // One expiry a visit, the lowest way first
    expire_any = expire != 4'd0;
    expire_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (expire[way]) begin
        expire_way = 2'(way);
      end
    end
    expire_fingerprint = c_data[128*expire_way + FingerprintTop -: 24];
    expire_packets = c_data[128*expire_way + PacketsTop -: 5];
    if (expire_any) begin
      visit_data[128*expire_way + Valid] = 1'b0;
    end
  end

  // Stage U, events
  // The event FIFO is 64 bits wide, so we keep ev_tlast in payload bit 23 of the three types that
  // can share an operation. That bit is always zero in those words, since an RTT word is only sent
  // below 2^23 and SQUARE and LOSS use bits 6:0. NEW, EVICT and EXPIRE words are always last.
  logic [36:0]  event_head;
  logic [2:0]   next_event_valid;
  logic [191:0] next_event_word;

  always_comb begin
    event_head = {c_direction, c_way, c_row, c_bank, c_fingerprint};
    next_event_valid = 3'd0;
    next_event_word = '0;
    if (c_visit) begin
      next_event_valid[0] = expire_any;
      next_event_word[63:0] = {EventExpire, 1'b0, expire_way, c_row, c_bank,
                               expire_fingerprint, 19'd0, expire_packets};
    end else if (!c_hit) begin
      next_event_valid[0] = 1'b1;
      next_event_word[63:0] = {evict ? EventEvict : EventNew, event_head,
                               evict ? way_old[FingerprintTop -: 24] : 24'd0};
    end else begin
      next_event_valid[0] = rtt_event;
      next_event_valid[1] = square_event;
      next_event_valid[2] = loss_event;
      next_event_word[63:0] = {EventRtt, event_head, !square_event && !loss_event, interval};
      next_event_word[127:64] = {EventSquare, event_head, !loss_event, 16'd0, square_count};
      next_event_word[191:128] = {EventLoss, event_head, 1'b1, 16'd0, loss_map[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      u_valid <= 1'b0;
      event_valid <= 3'd0;
    end else begin
      u_valid <= c_valid;
      event_valid <= c_valid ? next_event_valid : 3'd0;
    end
    u_bank <= c_bank;
    u_row <= c_row;
    u_data <= c_visit ? visit_data : record_data;
    event_word <= next_event_word;
  end

  // Stage S
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_valid[bank] = clear_write || (u_valid && u_bank == 2'(bank));
    end
  end

  assign bank_write_row = clear_write ? clear_row : u_row;
  assign bank_write_data = clear_write ? 512'd0 : u_data;
  // Banks that S loads in the next cycle, for the arbiter's registered bank masks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_next[bank] = c_valid && c_bank == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= u_valid;
    end
    s_bank <= u_bank;
    s_row <= u_row;
    s_data <= u_data;
    w_data <= s_data;
  end

endmodule
