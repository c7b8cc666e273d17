// Data and check-bit macros of one bank. A row holds two lines: half h uses
// data macros g_pair[m].u_halfH (line bits 128m+127 to 128m) and check macro
// g_check[h]. The partners of a pair share write data. In the cycle after a
// read each pair selects its partners' read data with its own copy of the
// half and the read enable, so the select stays in the pair's channel. A
// read that the write buffer serves leaves the selected line at zero.
module llc_data_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic         read_used,
  input  logic         write,
  input  logic [8:0]   index,
  input  logic [511:0] write_line,
  input  logic [63:0]  write_check,
  output logic [511:0] read_line,
  output logic [63:0]  read_check
);

  logic [7:0] row;
  logic       half;
  logic [1:0] half_enable;

  assign row  = index[8:1];
  assign half = index[0];

  assign half_enable[0] = (read | write) & ~half;
  assign half_enable[1] = (read | write) & half;

  // data macros in facing pairs
  for (genvar m = 0; m < 4; m++) begin : g_pair
    logic [127:0] half0_data;
    logic [127:0] half1_data;
    logic         read_half;
    logic         read_enable;

    llc_sram_256x128 u_half0 (
      .clk    (clk),
      .enable (half_enable[0]),
      .write  (write),
      .addr   (row),
      .wdata  (write_line[128*m +: 128]),
      .rdata  (half0_data)
    );

    llc_sram_256x128 u_half1 (
      .clk    (clk),
      .enable (half_enable[1]),
      .write  (write),
      .addr   (row),
      .wdata  (write_line[128*m +: 128]),
      .rdata  (half1_data)
    );

    // select of this pair
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_half   <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        read_half   <= half;
        read_enable <= read_used;
      end
    end

    assign read_line[128*m +: 128] = ({128{read_enable & ~read_half}} & half0_data) |
                                     ({128{read_enable & read_half}} & half1_data);
  end

  // check-bit macros, with the column's own select
  logic [63:0] check_data [2];
  logic        check_half;
  logic        check_enable;

  for (genvar h = 0; h < 2; h++) begin : g_check
    llc_sram_256x64 u_sram (
      .clk    (clk),
      .enable (half_enable[h]),
      .write  (write),
      .addr   (row),
      .wdata  (write_check),
      .rdata  (check_data[h])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_half   <= 1'b0;
      check_enable <= 1'b0;
    end else begin
      check_half   <= half;
      check_enable <= read_used;
    end
  end

  assign read_check = ({64{check_enable & ~check_half}} & check_data[0]) |
                      ({64{check_enable & check_half}} & check_data[1]);

`ifndef SYNTHESIS
  // The checks start with the first reset seen here, since a gate-level run
  // starts every register at random, this module's reset included.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // one access a cycle, and a used line is always read
  // Held off while the reset is unknown too, so a four-state start does not fire them.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(read && write));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) read_used |-> read);
`endif

endmodule
