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

  input  logic         write_valid,
  input  logic [1:0]   write_bank,

  input  logic [3:0]   visit_pending,
  input  logic [31:0]  visit_row,
  input  logic [11:0]  visit_step,
  input  logic [3:0]   bank_behind,
  output logic         visit_taken,
  output logic [1:0]   visit_bank,

  input  logic [23:0]  time_now,

  output logic         read_valid,
  output logic [1:0]   read_bank,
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
  output logic [2:0]   op_epoch,
  output logic         op_behind,
  output logic [2:0]   op_step,

  output logic         record_taken,
  output logic [2:0]   drop_epoch
);

  logic [3:0]  read_last;
  logic [3:0]  read_before;
  logic [3:0]  granted_last;
  logic [1:0]  last_port;
  logic [1:0]  last_visit;
  logic [2:0]  epoch;

  logic [3:0]  bank_free;
  logic [3:0]  eligible;
  logic [3:0]  preferred;
  logic [3:0]  candidates;
  logic        record_grant;
  logic [1:0]  record_port;
  logic [3:0]  visit_request;
  logic        visit_grant;
  logic [1:0]  visit_choice;
  logic [41:0] record;
  logic [2:0]  next_epoch;

  // Bank and port gaps
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_free[bank] = !read_last[bank] && !(write_valid && write_bank == 2'(bank));
    end
    for (int port = 0; port < 4; port++) begin
      eligible[port] = head_valid[port] && !granted_last[port] && !clear_active
                       && bank_free[head_data[42*port +: 2]];
      preferred[port] = eligible[port] && read_before[head_data[42*port +: 2]];
    end
    candidates = (preferred != 4'd0) ? preferred : eligible;
  end

  // Round-robin over ports
  always_comb begin
    record_grant = 1'b0;
    record_port = last_port;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!record_grant && candidates[2'(32'(last_port) + offset)]) begin
        record_grant = 1'b1;
        record_port = 2'(32'(last_port) + offset);
      end
    end
  end

  // Round-robin over banks for visits
  always_comb begin
    visit_request = visit_pending & bank_free & {4{!clear_active}};
    visit_grant = 1'b0;
    visit_choice = last_visit;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!record_grant && !visit_grant && visit_request[2'(32'(last_visit) + offset)]) begin
        visit_grant = 1'b1;
        visit_choice = 2'(32'(last_visit) + offset);
      end
    end
  end

  assign record = head_data[42*record_port +: 42];
  assign next_epoch = (record[41:38] != 4'd0) ? epoch + 3'd1 : epoch;

  // Grants
  always_comb begin
    head_pop = 4'd0;
    head_pop[record_port] = record_grant;
  end

  assign visit_taken = visit_grant;
  assign visit_bank = visit_choice;
  assign read_valid = record_grant || visit_grant;
  assign read_bank = record_grant ? record[1:0] : visit_choice;
  assign read_row = record_grant ? record[9:2] : visit_row[8*visit_choice +: 8];

  // History
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_last <= 4'd0;
      read_before <= 4'd0;
      granted_last <= 4'd0;
      last_port <= 2'd3;
      last_visit <= 2'd3;
      epoch <= 3'd0;
    end else begin
      read_last <= read_valid ? 4'(1 << read_bank) : 4'd0;
      read_before <= read_last;
      granted_last <= head_pop;
      if (record_grant) begin
        last_port <= record_port;
        epoch <= next_epoch;
      end
      if (visit_grant) begin
        last_visit <= visit_choice;
      end
    end
  end

  // Operation to R
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= read_valid;
    end
    op_visit <= !record_grant;
    op_bank <= read_bank;
    op_row <= read_row;
    op_fingerprint <= record[33:10];
    op_direction <= record[34];
    op_spin <= record[35];
    op_square <= record[36];
    op_loss <= record[37];
    op_time <= time_now;
    op_epoch <= next_epoch;
    op_behind <= bank_behind[read_bank];
    op_step <= visit_step[3*visit_choice +: 3];
  end

  assign record_taken = record_grant;
  assign drop_epoch = epoch;

endmodule
