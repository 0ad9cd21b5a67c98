// Table clear after reset and the aging sweeps of the four banks.
// After a core reset row r of every SRAM is written with zeros in cycle r, and the arbiter waits
// until all 256 rows are done. Each bank then sweeps on its own: a tick starts an idle sweep with a
// step of one, a tick that finds the sweep running is owed and marks the bank behind, and the owed
// ticks become the step of the next sweep.
module qfm_age_scan (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [14:0] tick_source,
  input  logic [4:0]  age_tick,

  output logic        clear_active,
  output logic        clear_write,
  output logic [7:0]  clear_row,

  input  logic [3:0]  visit_grant,
  output logic [3:0]  visit_pending,
  output logic [31:0] visit_row,
  output logic [11:0] visit_step,
  output logic [3:0]  bank_behind
);

  logic [14:0] tod_now;
  logic [14:0] tod_before;
  logic        tick;
  logic [14:0] tick_select;

  logic [3:0] running;
  logic [7:0] row [4];
  logic [2:0] step [4];
  logic [2:0] owed [4];
  logic [3:0] behind;

  // Clear
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_write = clear_active && reset_n;

  // Tick
  // AGE_TICK is held within 12 to 26, so only that slice of tod is kept. Both cycles of an edge are
  // read through the same select, so a new AGE_TICK makes no tick, and it takes effect one cycle
  // after it is written.
  always_ff @(posedge clk) begin
    tick_select <= 15'(1 << (age_tick - 5'd12));
    tod_now <= tick_source;
    tod_before <= tod_now;
  end

  assign tick = (tod_now & ~tod_before & tick_select) != 15'd0 && reset_n;

  // Sweeps
  for (genvar bank = 0; bank < 4; bank++) begin : g_sweep
    logic       visited;
    logic       last;
    logic [2:0] owed_now;

    assign visited = visit_grant[bank];
    assign last = visited && row[bank] == 8'd255;
    assign owed_now = (tick && running[bank] && owed[bank] != 3'd7) ? owed[bank] + 3'd1 : owed[bank];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        running[bank] <= 1'b0;
        row[bank] <= 8'd0;
        step[bank] <= 3'd1;
        owed[bank] <= 3'd0;
        behind[bank] <= 1'b0;
      end else begin
        if (tick && running[bank]) begin
          behind[bank] <= 1'b1;
        end
        if (visited) begin
          row[bank] <= row[bank] + 8'd1;
        end
        owed[bank] <= owed_now;
        if (last && owed_now == 3'd0) begin
          running[bank] <= 1'b0;
          behind[bank] <= 1'b0;
        end
        if (last && owed_now != 3'd0) begin
          step[bank] <= owed_now;
          owed[bank] <= 3'd0;
        end
        if (tick && !running[bank]) begin
          running[bank] <= 1'b1;
          row[bank] <= 8'd0;
          step[bank] <= 3'd1;
        end
      end
    end

    assign visit_pending[bank] = running[bank];
    assign visit_row[8*bank +: 8] = row[bank];
    assign visit_step[3*bank +: 3] = step[bank];
  end

  assign bank_behind = behind;

endmodule
