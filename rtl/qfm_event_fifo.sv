// Event path: an 8-word staging queue, the 128-word SRAM FIFO and the AXI4-Stream output register.
// The words of one operation enter the staging queue together or are all counted as lost, so the
// table never waits. The queue moves one word a cycle into the SRAM, and the SRAM's read latch
// holds the next word while the output register waits for ev_tready.
module qfm_event_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [2:0]   event_valid,
  input  logic [191:0] event_word,
  output logic [1:0]   words_lost,

  output logic [63:0]  ev_tdata,
  output logic         ev_tvalid,
  output logic         ev_tlast,
  input  logic         ev_tready
);

  logic [63:0] stage_word [8];
  logic [2:0]  stage_head;
  logic [3:0]  stage_count;
  logic [2:0]  stage_tail;
  logic [1:0]  word_count;
  logic [63:0] packed_word [3];
  logic        fits;
  logic        push;
  logic        pop;
  logic [7:0]  stage_load;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  (* keep *) logic [7:0] read_pointer_next;
  logic        fifo_empty;
  logic        fifo_full;
  logic        read_start;
  logic        read_held;
  logic        take;
  logic        load_output;
  logic [63:0] read_data;
  logic        read_multi;
  logic        output_clk;

  // Staging push
  assign word_count = 2'(event_valid[0]) + 2'(event_valid[1]) + 2'(event_valid[2]);
  assign fits = 4'(word_count) <= 4'd8 - stage_count;
  assign push = fits && word_count != 2'd0;
  assign words_lost = fits ? 2'd0 : word_count;
  assign stage_tail = stage_head + stage_count[2:0];

  always_comb begin
    if (event_valid[0]) begin
      packed_word[0] = event_word[63:0];
    end else if (event_valid[1]) begin
      packed_word[0] = event_word[127:64];
    end else begin
      packed_word[0] = event_word[191:128];
    end
    if (event_valid[0] && event_valid[1]) begin
      packed_word[1] = event_word[127:64];
    end else begin
      packed_word[1] = event_word[191:128];
    end
    packed_word[2] = event_word[191:128];
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_stage
    logic [2:0]  offset;
    logic        entry_clk;
    logic [63:0] held_word;

    assign offset = 3'(entry) - stage_tail;
    assign stage_load[entry] = push && offset < 3'(word_count);

    qfm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (stage_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_word <= packed_word[offset[1:0]];
    end

    assign stage_word[entry] = held_word;
  end

  // Staging pop into the SRAM
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_full = write_pointer == {!read_pointer[7], read_pointer[6:0]};
  assign pop = stage_count != 4'd0 && !fifo_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_head <= 3'd0;
      stage_count <= 4'd0;
      write_pointer <= 8'd0;
    end else begin
      stage_head <= stage_head + 3'(pop);
      stage_count <= stage_count + (push ? 4'(word_count) : 4'd0) - 4'(pop);
      write_pointer <= write_pointer + 8'(pop);
    end
  end

  // SRAM FIFO
  qfm_sram_128x64 u_sram (
    .clk           (clk),
    .write_enable  (pop),
    .write_address (write_pointer[6:0]),
    .write_data    (stage_word[stage_head]),
    .read_enable   (read_start),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data)
  );

  // Read side
  // The increment is kept as a net of its own. ABC sees ev_tready at time zero, and without the
  // keep it puts the late read_start at the head of the carry chain.
  assign read_pointer_next = read_pointer + 8'd1;
  assign take = ev_tvalid && ev_tready;
  assign load_output = read_held && (!ev_tvalid || take);
  assign read_start = !fifo_empty && (!read_held || load_output);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 8'd0;
      read_held <= 1'b0;
      ev_tvalid <= 1'b0;
      ev_tlast <= 1'b0;
    end else begin
      if (read_start) begin
        read_pointer <= read_pointer_next;
      end
      read_held <= read_start || (read_held && !load_output);
      ev_tvalid <= load_output || (ev_tvalid && !take);
      if (load_output) begin
        ev_tlast <= !read_multi || read_data[23];
      end
    end
  end

  // Output register
  assign read_multi = read_data[63:61] == 3'd3 || read_data[63:61] == 3'd4 || read_data[63:61] == 3'd5;

  qfm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ev_tdata <= {read_data[63:24], read_data[23] && !read_multi, read_data[22:0]};
  end

endmodule
