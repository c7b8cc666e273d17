// The ruled bank in functional mode. The top holds scan_en at 0 outside
// shift, and with it high every clock gate opens, so a bank mutant that
// differs only then is no functional difference.
module llc_bank_functional (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 fill_valid,
  input  logic [1:0]                           fill_slot,
  input  logic [511:0]                         fill_data,
  input  logic                                 cmd_valid,
  input  logic                                 cmd_read,
  input  logic                                 cmd_correct,
  input  logic                                 cmd_scrub,
  input  logic                                 cmd_commit,
  input  logic                                 cmd_discard,
  input  logic [1:0]                           cmd_slot,
  input  logic [8:0]                           cmd_index,
  output logic                                 rd_valid,
  output logic [511:0]                         rd_data,
  output logic                                 rd_ce,
  output logic                                 rd_ue,
  output logic [2:0]                           err_codeword,
  output logic [llc_pkg::WB_ENTRIES-1:0]       wb_free,
  input  logic [llc_pkg::BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [llc_pkg::BANK_SCAN_CHAINS-1:0] scan_out
);

  llc_bank_ruled u_ruled (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_data    (fill_data),
    .cmd_valid    (cmd_valid),
    .cmd_read     (cmd_read),
    .cmd_correct  (cmd_correct),
    .cmd_scrub    (cmd_scrub),
    .cmd_commit   (cmd_commit),
    .cmd_discard  (cmd_discard),
    .cmd_slot     (cmd_slot),
    .cmd_index    (cmd_index),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_ce        (rd_ce),
    .rd_ue        (rd_ue),
    .err_codeword (err_codeword),
    .wb_free      (wb_free),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
