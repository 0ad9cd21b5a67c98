// One table bank: the SRAM input flops and the four way SRAMs
module qfm_table_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [511:0] data_q;
  logic         data_clk;

  // Input flops
  always_ff @(posedge clk) begin
    enable_q <= read_valid | write_valid;
    write_q <= write_valid;
    address_q <= write_valid ? write_row : read_row;
  end

  qfm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  // Ways
  for (genvar way = 0; way < 4; way++) begin : g_way
    qfm_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (data_q[128*way +: 128]),
      .read_data  (read_data[128*way +: 128])
    );
  end

endmodule
