// Record FIFO from rx_clk to core_clk
//
// Sixteen records sit in flops written in rx_clk and read in core_clk behind Gray pointers that cross
// through synchronizers. Each half steps through RUN, STOP, CLEAR and READY and shows its phase to the
// other half, so a pointer is cleared only after the other half has stopped reading it, and the two
// halves start again from zero together. A record that finds the FIFO full or not running is dropped,
// and the count of drops since the last written record rides on the next one.
module qfm_rec_fifo (
  input  logic                                 rx_clk,
  input  logic                                 core_clk,
  // raw reset pins
  input  logic                                 rst_rx_n,
  input  logic                                 rst_core_n,
  // synchronized resets
  input  logic                                 rx_reset_n,
  input  logic                                 core_reset_n,
  input  logic                                 scan_en,
  input  logic                                 write_valid,
  input  logic [qfm_pkg::RECORD_DROPS_LSB-1:0] write_record,
  output logic                                 dropped,
  output logic                                 rec_valid,
  output logic [qfm_pkg::RECORD_BITS-1:0]      rec_data,
  input  logic                                 rec_pop
);

  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOP = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] READY = 2'b10;

  function automatic logic [1:0] next_phase(
    input logic [1:0] phase,
    input logic       reset_seen,
    input logic [1:0] other_phase,
    input logic       other_pointer_zero
  );
    logic other_stopping;
    other_stopping = other_phase == STOP || other_phase == CLEAR;
    next_phase = phase;
    case (phase)
      STOP: begin
        if (other_stopping) begin
          next_phase = CLEAR;
        end
      end
      CLEAR: begin
        if (!reset_seen && (other_phase == CLEAR || other_phase == READY)) begin
          next_phase = READY;
        end
      end
      READY: begin
        if (reset_seen) begin
          next_phase = CLEAR;
        end else if ((other_phase == READY && other_pointer_zero) || other_phase == RUN) begin
          next_phase = RUN;
        end
      end
      // RUN, and also the unknown phase before the first reset, which the reset then takes to STOP
      default: begin
        if (reset_seen || other_stopping) begin
          next_phase = STOP;
        end
      end
    endcase
  endfunction

  function automatic logic [4:0] gray(input logic [4:0] value);
    gray = value ^ (value >> 1);
  endfunction

  // write half state
  logic [1:0] write_phase;
  logic [1:0] write_phase_next;
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [3:0] drop_count;

  // read half state
  logic [1:0] read_phase;
  logic [1:0] read_phase_next;
  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] fetch_pointer;
  logic pop;
  logic head_fresh;

  // crossings into rx_clk
  logic rst_core_n_seen;
  logic [1:0] read_phase_seen;
  logic [4:0] read_gray_seen;

  qfm_sync u_core_reset_sync (
    .clk      (rx_clk),
    .data_in  (rst_core_n),
    .data_out (rst_core_n_seen)
  );

  qfm_sync #(.WIDTH(7)) u_read_state_sync (
    .clk      (rx_clk),
    .data_in  ({read_phase, read_gray}),
    .data_out ({read_phase_seen, read_gray_seen})
  );

  // crossings into core_clk
  logic rst_rx_n_seen;
  logic [1:0] write_phase_seen;
  logic [4:0] write_gray_seen;

  qfm_sync u_rx_reset_sync (
    .clk      (core_clk),
    .data_in  (rst_rx_n),
    .data_out (rst_rx_n_seen)
  );

  qfm_sync #(.WIDTH(7)) u_write_state_sync (
    .clk      (core_clk),
    .data_in  ({write_phase, write_gray}),
    .data_out ({write_phase_seen, write_gray_seen})
  );

  // write phase and pointer
  logic write_full;
  logic written;

  assign write_phase_next = next_phase(write_phase, !rx_reset_n || !rst_core_n_seen,
                                       read_phase_seen, read_gray_seen == 5'd0);

  assign write_full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign written = write_valid && write_phase == RUN && !write_full;
  assign dropped = write_valid && !written;

  always_ff @(posedge rx_clk) begin
    write_phase <= write_phase_next;

    // Held at zero for all of CLEAR, since a half can wake from power-up in
    // READY with a stale pointer and reach CLEAR without passing STOP.
    if (write_phase_next == CLEAR) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (written) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray <= gray(write_pointer + 5'd1);
    end
  end

  // drops since the last written record
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n || written) begin
      drop_count <= 4'd0;
    end else if (dropped && drop_count != 4'd15) begin
      drop_count <= drop_count + 4'd1;
    end
  end

  // storage
  logic [15:0][qfm_pkg::RECORD_BITS-1:0] entries;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_clk;
    logic [qfm_pkg::RECORD_BITS-1:0] entry;

    qfm_clock_gate u_gate (
      .clk       (rx_clk),
      .enable    (written && write_pointer[3:0] == 4'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {drop_count, write_record};
    end

    assign entries[index] = entry;
  end

  // read phase and pointers
  // The output register holds the head at read_pointer, and fetch_pointer is the next entry to load,
  // so the 16-way select starts from a flop and the late pop only enables the load.
  logic read_running;
  logic take;
  logic fetch_ready;
  logic head_load;

  assign read_phase_next = next_phase(read_phase, !core_reset_n || !rst_rx_n_seen,
                                      write_phase_seen, write_gray_seen == 5'd0);

  assign read_running = read_phase == RUN;
  assign take = pop && head_fresh && read_running;
  assign fetch_ready = gray(fetch_pointer) != write_gray_seen;
  assign head_load = read_running && (take || !rec_valid) && fetch_ready;

  always_ff @(posedge core_clk) begin
    read_phase <= read_phase_next;
    if (read_phase_next == CLEAR) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      fetch_pointer <= 5'd0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer + 5'd1;
        read_gray <= gray(read_pointer + 5'd1);
      end
      if (head_load) begin
        fetch_pointer <= fetch_pointer + 5'd1;
      end
    end
  end

  // head of the FIFO
  // A pop reaches us a cycle late, while the popped head is still shown. head_fresh marks a head that
  // was shown and not yet taken, so a pop in the cycle after a take is ignored.
  logic head_clk;

  always_ff @(posedge core_clk) begin
    pop <= rec_pop;
    head_fresh <= rec_valid && !take;
    rec_valid <= read_phase_next == RUN && (head_load || (rec_valid && !take));
  end

  qfm_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rec_data <= entries[fetch_pointer[3:0]];
  end

endmodule
