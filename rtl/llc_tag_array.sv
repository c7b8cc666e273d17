// Tag array: one 256x64 macro per way and the tag read registers
module llc_tag_array
  import llc_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  input  logic             read,
  input  logic [7:0]       write,
  input  logic [7:0]       addr,
  input  logic [63:0]      wdata,

  input  logic             load,
  output logic [7:0][63:0] words
);

  logic [7:0][63:0] rdata;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    llc_sram_256x64 u_sram (
      .clk    (clk),
      .enable (read | write[w]),
      .write  (write[w]),
      .addr   (addr),
      .wdata  (wdata),
      .rdata  (rdata[w])
    );
  end

  // tag read registers (end of TR)
  logic load_clk;

  llc_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    words <= rdata;
  end

endmodule
