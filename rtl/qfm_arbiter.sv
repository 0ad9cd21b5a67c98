// Stage A: picks one FIFO head or one aging visit a cycle and stamps it.
// A head is eligible when its bank took no read last cycle, is not being loaded with a write now
// and its port was not granted last cycle. Heads whose bank was read two cycles ago go first, which
// keeps two busy banks on opposite read parities, and ties go round-robin after the last grant.
// A slot that no head takes goes to a pending visit of a free bank, round-robin over the banks.
module qfm_arbiter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear_active,

  input  logic [3:0]   head_valid,
  input  logic [167:0] head_data,
  output logic [3:0]   head_pop,

  input  logic [3:0]   write_next,

  input  logic [3:0]   visit_pending,
  input  logic [31:0]  visit_row,
  input  logic [11:0]  visit_step,
  input  logic [3:0]   bank_behind,
  output logic [3:0]   visit_grant,

  input  logic [23:0]  time_now,

  output logic [3:0]   read_select,
  output logic [7:0]   read_row,

  output logic         op_valid,
  output logic         op_visit,
  output logic [1:0]   op_bank,
  output logic [7:0]   op_row,
  output logic [23:0]  op_fingerprint,
  output logic         op_direction,
  output logic         op_spin,
  output logic         op_square,
  output logic         op_loss,
  output logic [23:0]  op_time,
  output logic         op_drop,
  output logic         op_behind,
  output logic [2:0]   op_step,

  output logic         record_taken,
  output logic [2:0]   drop_epoch
);

  // First request after the last grant, both one-hot
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] last);
    logic [3:0] grant;
    logic       taken;

    grant = 4'd0;
    for (int from = 0; from < 4; from++) begin
      taken = 1'b0;
      for (int offset = 1; offset <= 4; offset++) begin
        if (last[from] && request[(from + offset) % 4] && !taken) begin
          grant[(from + offset) % 4] = 1'b1;
        end
        taken = taken || request[(from + offset) % 4];
      end
    end
    return grant;
  endfunction

  logic [3:0]  read_last;
  logic [3:0]  bank_free;
  logic [3:0]  bank_preferred;
  logic [3:0]  granted_last;
  logic [3:0]  last_port;
  logic [3:0]  last_visit;
  logic [2:0]  epoch;

  logic [3:0]  eligible;
  logic [3:0]  preferred;
  logic [3:0]  port_grant;
  logic        record_grant;
  logic [3:0]  visit_choice;
  logic        visit_any;
  logic [41:0] record;
  logic [3:0]  has_drops;
  logic        drops_seen;
  logic [7:0]  visit_row_chosen;

  // Head eligibility
  // The heads come late from the partitions, so the per-bank terms are registered a cycle ahead
  // and each head only picks its bank's bit. A bank read two cycles ago took no read last cycle,
  // so its preferred bit needs no read term.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      eligible[port] = head_valid[port] && !granted_last[port] && !clear_active
                       && bank_free[head_data[42*port +: 2]];
      preferred[port] = head_valid[port] && !granted_last[port] && !clear_active
                        && bank_preferred[head_data[42*port +: 2]];
      has_drops[port] = head_data[42*port + 38 +: 4] != 4'd0;
    end
  end

  // Round-robin over ports
  assign port_grant = (preferred != 4'd0) ? round_robin(preferred, last_port)
                                          : round_robin(eligible, last_port);
  assign record_grant = eligible != 4'd0;

  // Round-robin over banks for visits
  // The choice uses registered state only, and a record grant cancels it at the end.
  assign visit_choice = round_robin(visit_pending & bank_free & {4{!clear_active}}, last_visit);
  assign visit_any = visit_choice != 4'd0;
  assign visit_grant = record_grant ? 4'd0 : visit_choice;

  // Record and row muxes
  always_comb begin
    record = 42'd0;
    for (int port = 0; port < 4; port++) begin
      record = record | ({42{port_grant[port]}} & head_data[42*port +: 42]);
    end
    visit_row_chosen = 8'd0;
    for (int bank = 0; bank < 4; bank++) begin
      visit_row_chosen = visit_row_chosen | ({8{visit_choice[bank]}} & visit_row[8*bank +: 8]);
    end
  end

  assign drops_seen = (port_grant & has_drops) != 4'd0;

  // Grants
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_select[bank] = visit_grant[bank];
      for (int port = 0; port < 4; port++) begin
        if (port_grant[port] && head_data[42*port +: 2] == 2'(bank)) begin
          read_select[bank] = 1'b1;
        end
      end
    end
  end

  assign head_pop = port_grant;
  assign read_row = record_grant ? record[9:2] : visit_row_chosen;

  // History
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_last <= 4'd0;
      bank_free <= 4'hf;
      bank_preferred <= 4'd0;
      granted_last <= 4'd0;
      last_port <= 4'b1000;
      last_visit <= 4'b1000;
      epoch <= 3'd0;
    end else begin
      read_last <= read_select;
      bank_free <= ~read_select & ~write_next;
      bank_preferred <= read_last & ~write_next;
      granted_last <= port_grant;
      if (record_grant) begin
        last_port <= port_grant;
      end
      if (visit_grant != 4'd0) begin
        last_visit <= visit_grant;
      end
      epoch <= epoch + 3'(drops_seen);
    end
  end

  // Operation to R
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= record_grant || visit_any;
    end
    op_visit <= !record_grant;
    op_bank <= {read_select[3] || read_select[2], read_select[3] || read_select[1]};
    op_row <= read_row;
    op_fingerprint <= record[33:10];
    op_direction <= record[34];
    op_spin <= record[35];
    op_square <= record[36];
    op_loss <= record[37];
    op_time <= time_now;
    op_drop <= drops_seen;
    op_behind <= (read_select & bank_behind) != 4'd0;
    op_step <= ({3{visit_choice[0]}} & visit_step[2:0])
               | ({3{visit_choice[1]}} & visit_step[5:3])
               | ({3{visit_choice[2]}} & visit_step[8:6])
               | ({3{visit_choice[3]}} & visit_step[11:9]);
  end

  assign record_taken = record_grant;
  assign drop_epoch = epoch;

endmodule
