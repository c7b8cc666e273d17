// Writeback buffer of one bank. An entry takes a line and its check bits from
// the bank's one write bus (a fill or a scrub result), gets its index from a
// commit in DA and is drained to the array, oldest first, in a cycle with no
// read; a newer binding of the same index frees it unwritten. A read looks the
// committed entries up in DA and takes the matching line in DR (bypass). A
// scrub reservation waits for the corrected line in cycle 8, which either
// commits it or frees the entry. The entry to drain next is chosen a cycle
// ahead and registered, with a copy for each data pair and one for the check
// column. Each copy selects its bits of the entry into a write register next
// to its macros, and the entry is written from there in a later cycle, so an
// entry drains no earlier than the third cycle after its binding.
module llc_wbuf #(
  parameter int WB_ENTRIES = llc_pkg::WB_ENTRIES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // write bus: a fill line (cycle 3) or a scrub result (cycle 8), never both
  input  logic                  fill_valid,
  input  logic [1:0]            fill_slot,
  input  logic [511:0]          write_line,
  input  logic [63:0]           write_check,

  // command in DA (cycle 5)
  input  logic                  lookup_valid,
  input  logic                  commit_valid,
  input  logic                  reserve_valid,
  input  logic                  discard_valid,
  input  logic [1:0]            cmd_slot,
  input  logic [8:0]            cmd_index,

  // drain in DA, from the write registers
  input  logic                  drain_allow,
  output logic                  drain_valid,
  output logic [8:0]            drain_index,
  output logic [511:0]          drain_data,
  output logic [63:0]           drain_check,

  // lookup result in DA, bypass in DR (cycle 6)
  output logic                  lookup_hit,
  output logic                  bypass_valid,
  output logic [511:0]          bypass_data,

  // scrub result in cycle 8, on the write bus
  input  logic                  scrub_valid,
  input  logic [1:0]            scrub_slot,
  input  logic                  scrub_write,

  output logic [WB_ENTRIES-1:0] free
);

  // Entry state. scrub_bound marks a reservation that still owns its index,
  // drain_candidate the oldest entry that was committed a cycle ago, and
  // drain_staged the candidate whose line is in the write registers.
  logic [WB_ENTRIES-1:0] committed;
  logic [WB_ENTRIES-1:0] drain_candidate;
  logic [WB_ENTRIES-1:0] drain_staged;
  logic                  drain_ready;
  logic [WB_ENTRIES-1:0] scrub_bound;
  logic [8:0]            entry_index [WB_ENTRIES];
  logic [511:0]          entry_data  [WB_ENTRIES];
  logic [63:0]           entry_check [WB_ENTRIES];

  // older[i][j]: entry i was committed before entry j
  logic [WB_ENTRIES-1:0] older [WB_ENTRIES];

  // slot decode
  logic [WB_ENTRIES-1:0] fill_select;
  logic [WB_ENTRIES-1:0] cmd_select;
  logic [WB_ENTRIES-1:0] scrub_select;

  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_select
    assign fill_select[e]  = fill_slot == 2'(e);
    assign cmd_select[e]   = cmd_slot == 2'(e);
    assign scrub_select[e] = scrub_slot == 2'(e);
  end

  // lookup, before this command's own binding
  logic [WB_ENTRIES-1:0] index_match;
  logic [WB_ENTRIES-1:0] hit;
  logic                  bind_valid;

  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_lookup
    assign index_match[e] = entry_index[e] == cmd_index;
    assign hit[e]         = lookup_valid & committed[e] & index_match[e];
  end

  // A scrub reservation replaces older entries only when its read missed the
  // buffer. A read served from the buffer finds no error, so its reservation
  // is freed in cycle 8, and replacing would lose the only copy of the line.
  assign bind_valid = commit_valid | (reserve_valid & ~|hit);
  assign lookup_hit = |hit;

  // entry events
  logic [WB_ENTRIES-1:0] fill_move;
  logic [WB_ENTRIES-1:0] commit;
  logic [WB_ENTRIES-1:0] reserve;
  logic [WB_ENTRIES-1:0] discard;
  logic [WB_ENTRIES-1:0] replace;
  logic [WB_ENTRIES-1:0] unbind;
  logic [WB_ENTRIES-1:0] scrub_commit;
  logic [WB_ENTRIES-1:0] scrub_release;
  logic [WB_ENTRIES-1:0] drain_select;
  logic [WB_ENTRIES-1:0] stay;
  logic [WB_ENTRIES-1:0] next_candidate;
  logic [WB_ENTRIES-1:0] newest;

  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_event
    logic [WB_ENTRIES-1:0] older_stay;

    assign fill_move[e]     = fill_valid & fill_select[e];
    assign commit[e]        = commit_valid & cmd_select[e];
    assign reserve[e]       = reserve_valid & cmd_select[e];
    assign discard[e]       = discard_valid & cmd_select[e];
    assign replace[e]       = bind_valid & ~cmd_select[e] & committed[e] & index_match[e];
    assign unbind[e]        = bind_valid & ~cmd_select[e] & scrub_bound[e] & index_match[e];
    assign scrub_commit[e]  = scrub_valid & scrub_select[e] & scrub_write & scrub_bound[e];
    assign scrub_release[e] = scrub_valid & scrub_select[e] & ~(scrub_write & scrub_bound[e]);

    assign drain_select[e] = drain_allow & drain_staged[e];
    assign newest[e]       = commit[e] | scrub_commit[e];

    assign free[e] = discard[e] | replace[e] | drain_select[e] | scrub_release[e];

    // Next cycle's candidate: the oldest of the entries that stay committed.
    // An entry committed this cycle is younger than all of them and waits.
    assign stay[e] = committed[e] & ~(replace[e] | drain_select[e] | discard[e]);

    for (genvar j = 0; j < WB_ENTRIES; j++) begin : g_older
      assign older_stay[j] = (j != e) & stay[j] & older[j][e];
    end

    assign next_candidate[e] = stay[e] & ~|older_stay;
  end

  // entry state
  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        committed[e]       <= 1'b0;
        drain_candidate[e] <= 1'b0;
        scrub_bound[e]     <= 1'b0;
        entry_index[e]     <= '0;
      end else begin
        drain_candidate[e] <= next_candidate[e];
        if (commit[e]) begin
          committed[e]   <= 1'b1;
          entry_index[e] <= cmd_index;
        end
        if (reserve[e]) begin
          scrub_bound[e] <= 1'b1;
          entry_index[e] <= cmd_index;
        end
        if (unbind[e] | scrub_commit[e] | scrub_release[e]) begin
          scrub_bound[e] <= 1'b0;
        end
        if (replace[e] | drain_select[e]) begin
          committed[e] <= 1'b0;
        end
        if (scrub_commit[e]) begin
          committed[e] <= 1'b1;
        end
        if (discard[e]) begin
          committed[e]   <= 1'b0;
          scrub_bound[e] <= 1'b0;
        end
      end
    end
  end

  // age order; a scrub result and a commit in one cycle count the scrub older
  for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < WB_ENTRIES; j++) begin : g_age
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older[i][j] <= 1'b0;
          end else if (newest[i] & newest[j]) begin
            older[i][j] <= scrub_commit[i];
          end else if (newest[i]) begin
            older[i][j] <= 1'b0;
          end else if (newest[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // entry lines, each behind its own clock gate
  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [511:0] line_q;
    logic [63:0]  check_q;

    llc_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_move[e] | scrub_commit[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q  <= write_line;
      check_q <= write_check;
    end

    assign entry_data[e]  = line_q;
    assign entry_check[e] = check_q;
  end

  // Drain index and ready flags. The write registers hold the line of the
  // entry that was the candidate a cycle ago, so an entry drains once it has
  // stayed the candidate for one cycle. The index is taken from the
  // registered candidate in the same way. drain_ready alone drives the macro
  // write enable, and drain_staged the entry events.
  logic [8:0] candidate_index;

  always_comb begin
    candidate_index = '0;
    for (int e = 0; e < WB_ENTRIES; e++) begin
      candidate_index = candidate_index | ({9{drain_candidate[e]}} & entry_index[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_staged <= '0;
      drain_ready  <= 1'b0;
      drain_index  <= '0;
    end else begin
      drain_staged <= next_candidate & drain_candidate;
      drain_ready  <= |(next_candidate & drain_candidate);
      drain_index  <= candidate_index;
    end
  end

  assign drain_valid = drain_allow & drain_ready;

  // Per-pair copies of the drain and bypass selects, each loaded beside the
  // central one, so every select drives only its own pair's 128 bits. The
  // drain line goes through a write register next to the pair's macros.
  logic [WB_ENTRIES-1:0] hit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_pair
    logic [WB_ENTRIES-1:0] drain_entry;
    logic [WB_ENTRIES-1:0] bypass_entry;
    logic [127:0]          drain_line;
    logic [127:0]          drain_line_q;
    logic [127:0]          bypass_line;
    logic                  drain_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_entry  <= '0;
        bypass_entry <= '0;
      end else begin
        drain_entry  <= next_candidate;
        bypass_entry <= hit;
      end
    end

    always_comb begin
      drain_line  = '0;
      bypass_line = '0;
      for (int e = 0; e < WB_ENTRIES; e++) begin
        drain_line  = drain_line | ({128{drain_entry[e]}} & entry_data[e][128*m +: 128]);
        bypass_line = bypass_line | ({128{bypass_entry[e]}} & entry_data[e][128*m +: 128]);
      end
    end

    llc_clock_gate u_drain_gate (
      .clk       (clk),
      .enable    (|drain_entry),
      .scan_en   (scan_en),
      .gated_clk (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      drain_line_q <= drain_line;
    end

    assign drain_data[128*m +: 128]  = drain_line_q;
    assign bypass_data[128*m +: 128] = bypass_line;
  end

  // check bits, with the check column's own copy
  logic [WB_ENTRIES-1:0] check_entry;
  logic [63:0]           check_line;
  logic                  check_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_entry <= '0;
    end else begin
      check_entry <= next_candidate;
    end
  end

  always_comb begin
    check_line = '0;
    for (int e = 0; e < WB_ENTRIES; e++) begin
      check_line = check_line | ({64{check_entry[e]}} & entry_check[e]);
    end
  end

  llc_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (|check_entry),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    drain_check <= check_line;
  end

  assign bypass_valid = |hit_q;

`ifndef SYNTHESIS
  // The checks start with the first reset seen here, since a gate-level run
  // starts every register at random, this module's reset included.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // protocol checks
  // Held off while the reset is unknown too, so a four-state start does not fire them.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) fill_valid |-> (fill_slot < 2'(WB_ENTRIES)));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) fill_valid |-> ~|(fill_select & (committed | scrub_bound)));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) reserve_valid |-> ~|(cmd_select & (committed | scrub_bound)));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) ~|(fill_move & scrub_select & {WB_ENTRIES{scrub_valid}}));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (hit & (hit - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (drain_candidate & (drain_candidate - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) ~|(drain_candidate & ~committed));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) drain_ready == |drain_staged);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) ~|(drain_staged & ~drain_candidate));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(fill_valid && scrub_valid));

  for (genvar e = 0; e < WB_ENTRIES; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) drain_staged[e]
                     |-> (drain_index == entry_index[e] && drain_data == entry_data[e] && drain_check == entry_check[e]));
  end
`endif

endmodule
