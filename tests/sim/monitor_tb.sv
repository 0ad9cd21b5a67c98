// The top-level testbench with monitors on internal rules of the design

// Data that crosses under a toggle handshake must hold from the toggle until the echo comes back.
module toggle_hold_monitor #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             request,
  input logic             answer,
  input logic [WIDTH-1:0] data
);

  logic             started = 0;
  logic             waiting;
  logic [WIDTH-1:0] data_before;

  int loads = 0;
  int errors = 0;

  // Everything moves on the rising edge, so the falling edge sees settled values.
  always @(negedge clk) begin
    if (started && waiting && data !== data_before) begin
      errors++;
      if (errors <= 5)
        $display("%0.3f ns MONITOR FAIL %s: held data changed before its toggle was answered", $realtime, NAME);
    end
    if (started && data !== data_before)
      loads++;
    waiting = request !== answer;
    data_before = data;
    started = 1;
  end

  final
    $display("monitor %s: %0d changes, %0d while a toggle was unanswered", NAME, loads, errors);

endmodule

module monitor_tb;

  qfm_tb bench ();

  // Grant to write-back
  // A grant is the arbiter's read select in its cycle, and the write-back the cycle in which the
  // bank's SRAMs see enable and write. Operations on one bank stay in order, so each bank keeps a
  // queue of its grant cycles. Rows written by the clear after a core reset have no grant.
  localparam int WriteBackBound = 8;

  longint cycle = 0;
  longint granted[4][$];
  int operations = 0;
  int worst = 0;
  int write_back_errors = 0;
  bit clear_before = 0;
  int settling = 0;

  function automatic void write_back_error(string text);
    write_back_errors++;
    if (write_back_errors <= 5)
      $display("%0.3f ns MONITOR FAIL write-back: %s", $realtime, text);
  endfunction

  always @(posedge bench.dut.core_clock)
    cycle++;

  always @(negedge bench.dut.core_clock) begin
    logic [3:0] bank_write;
    int latency;
    bank_write = {bench.dut.u_bank3.enable_q && bench.dut.u_bank3.write_q,
                  bench.dut.u_bank2.enable_q && bench.dut.u_bank2.write_q,
                  bench.dut.u_bank1.enable_q && bench.dut.u_bank1.write_q,
                  bench.dut.u_bank0.enable_q && bench.dut.u_bank0.write_q};
    // Operations in flight at a core reset are lost, and the bank input flops may still write in
    // the cycle after it.
    if (!bench.dut.core_reset_n) begin
      foreach (granted[bank])
        granted[bank].delete();
      settling = 2;
    end else if (settling > 0) begin
      settling--;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_write[bank] && !clear_before) begin
          if (granted[bank].size() == 0) begin
            write_back_error($sformatf("bank %0d written in cycle %0d without a grant", bank, cycle));
          end else begin
            latency = int'(cycle - granted[bank].pop_front());
            operations++;
            if (latency > worst)
              worst = latency;
            if (latency > WriteBackBound)
              write_back_error($sformatf("bank %0d written back %0d cycles after its grant", bank, latency));
          end
        end
        if (granted[bank].size() > 0 && cycle - granted[bank][0] > WriteBackBound) begin
          write_back_error($sformatf("bank %0d granted in cycle %0d, not written back %0d cycles later", bank,
                                     granted[bank][0], WriteBackBound));
          void'(granted[bank].pop_front());
        end
        if (bench.dut.read_select[bank])
          granted[bank].push_back(cycle);
      end
    end
    clear_before = bench.dut.clear_write;
  end

  // Pop spacing
  // The arbiter never grants one port in two cycles running. The record FIFO's head flag relies
  // on it, because a pop reaches the FIFO a cycle late.
  int pops = 0;
  int pop_errors = 0;
  logic [3:0] pop_before = '0;

  always @(negedge bench.dut.core_clock) begin
    for (int port = 0; port < 4; port++)
      if (bench.dut.head_pop[port]) begin
        pops++;
        if (pop_before[port]) begin
          pop_errors++;
          if (pop_errors <= 5)
            $display("%0.3f ns MONITOR FAIL pop spacing: port %0d popped in two cycles running", $realtime,
                     port);
        end
      end
    pop_before = bench.dut.head_pop;
  end

  // Handshake crossings of the partitions
  toggle_hold_monitor #(.NAME("counters 0"), .WIDTH(128)) u_counters0 (
    .clk     (bench.dut.u_port0.rx_clk),
    .request (bench.dut.u_port0.u_stats.request),
    .answer  (bench.dut.u_port0.u_stats.answer_seen),
    .data    (bench.dut.u_port0.u_stats.snapshot)
  );

  toggle_hold_monitor #(.NAME("counters 1"), .WIDTH(128)) u_counters1 (
    .clk     (bench.dut.u_port1.rx_clk),
    .request (bench.dut.u_port1.u_stats.request),
    .answer  (bench.dut.u_port1.u_stats.answer_seen),
    .data    (bench.dut.u_port1.u_stats.snapshot)
  );

  toggle_hold_monitor #(.NAME("counters 2"), .WIDTH(128)) u_counters2 (
    .clk     (bench.dut.u_port2.rx_clk),
    .request (bench.dut.u_port2.u_stats.request),
    .answer  (bench.dut.u_port2.u_stats.answer_seen),
    .data    (bench.dut.u_port2.u_stats.snapshot)
  );

  toggle_hold_monitor #(.NAME("counters 3"), .WIDTH(128)) u_counters3 (
    .clk     (bench.dut.u_port3.rx_clk),
    .request (bench.dut.u_port3.u_stats.request),
    .answer  (bench.dut.u_port3.u_stats.answer_seen),
    .data    (bench.dut.u_port3.u_stats.snapshot)
  );

  toggle_hold_monitor #(.NAME("configuration 0"), .WIDTH(20)) u_configuration0 (
    .clk     (bench.dut.u_port0.core_clk),
    .request (bench.dut.u_port0.u_config.request),
    .answer  (bench.dut.u_port0.u_config.answer_seen),
    .data    (bench.dut.u_port0.u_config.held)
  );

  toggle_hold_monitor #(.NAME("configuration 1"), .WIDTH(20)) u_configuration1 (
    .clk     (bench.dut.u_port1.core_clk),
    .request (bench.dut.u_port1.u_config.request),
    .answer  (bench.dut.u_port1.u_config.answer_seen),
    .data    (bench.dut.u_port1.u_config.held)
  );

  toggle_hold_monitor #(.NAME("configuration 2"), .WIDTH(20)) u_configuration2 (
    .clk     (bench.dut.u_port2.core_clk),
    .request (bench.dut.u_port2.u_config.request),
    .answer  (bench.dut.u_port2.u_config.answer_seen),
    .data    (bench.dut.u_port2.u_config.held)
  );

  toggle_hold_monitor #(.NAME("configuration 3"), .WIDTH(20)) u_configuration3 (
    .clk     (bench.dut.u_port3.core_clk),
    .request (bench.dut.u_port3.u_config.request),
    .answer  (bench.dut.u_port3.u_config.answer_seen),
    .data    (bench.dut.u_port3.u_config.held)
  );

  // Summary
  final begin
    int errors = write_back_errors + pop_errors + u_counters0.errors + u_counters1.errors + u_counters2.errors
                 + u_counters3.errors + u_configuration0.errors + u_configuration1.errors
                 + u_configuration2.errors + u_configuration3.errors;
    $display("monitor write-back: %0d operations, worst %0d cycles from grant, bound %0d", operations, worst,
             WriteBackBound);
    $display("monitor pop spacing: %0d pops, %0d in two cycles running", pops, pop_errors);
    if (operations == 0 || pops == 0)
      $display("MONITOR FAIL: nothing to judge");
    else if (errors == 0)
      $display("MONITOR PASS");
    else
      $display("MONITOR FAIL: %0d errors", errors);
  end

endmodule
