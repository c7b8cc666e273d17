// Issue stage (IS, cycle 1). One pass a cycle leaves for TR, chosen in the
// order init sweep, tag correction, replay, queue head, once the interlocks,
// response credits, write-buffer slots and the tables of beat, bank
// return-bus and bank write-bus cycles allow it. The candidate has a register of its own, loaded
// in the cycle before from the pins, the queue or the replay FIFO, so no queue
// mux lies on the issue path. Before each replay the correction sequence
// re-reads the set with nothing else in flight and writes every faulty tag
// word back corrected.
module llc_issue
  import llc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         head_valid,
  input  logic [61:0]                  head_header,
  input  logic                         next_valid,
  input  logic [61:0]                  next_header,
  input  logic [61:0]                  port_header,
  output logic                         head_pop,

  input  logic                         spec_fwd,
  input  logic [5:0]                   hash_id,
  input  logic                         alloc_seen,
  output logic                         cfg_write,
  output logic                         cfg_alloc,
  output logic [61:0]                  cfg_header,

  output logic                         link_ready,

  output logic                         tag_read,
  output logic [7:0]                   tag_write,
  output logic [7:0]                   tag_addr,
  output logic [63:0]                  tag_wdata,
  output logic [7:0]                   read_set,
  input  logic                         tw_next,
  input  logic                         tw_valid,
  input  logic [7:0]                   tw_set,
  input  logic [2:0]                   tw_way,
  input  logic [63:0]                  tw_word,

  output logic                         rf_clear,
  output logic [6:0]                   rf_clear_row,

  input  logic                         tc_occupied,
  input  logic                         bx_occupied,
  input  logic [1:0]                   busy_set_valid,
  input  logic [1:0][7:0]              busy_set,
  input  logic [3:0]                   busy_line_valid,
  input  logic [3:0][39:0]             busy_line,

  input  logic                         rsp_credit_pulse,
  input  logic                         credit_return,
  input  logic                         held_return,
  input  logic [3:0][WB_ENTRIES-1:0]   wb_free,
  input  logic                         scrub_release,
  input  logic [1:0]                   scrub_release_bank,
  input  logic [1:0]                   scrub_release_slot,

  input  logic                         tx_busy,
  input  logic                         push_valid,
  input  logic [61:0]                  push_header,
  input  logic [1:0]                   push_slot,
  input  logic                         push_slot_valid,
  input  logic                         push_keep_sv,
  input  logic [18:0]                  push_old_sv,
  input  logic                         push_error,

  input  logic [7:0]                   fault_vec,
  input  logic [7:0][63:0]             tag_words,
  output logic                         corr_start,
  output logic [63:0]                  corr_word_in,
  input  logic                         corr_done,
  input  logic [63:0]                  corr_word_out,
  input  logic                         corr_uncorrectable,
  output logic                         tag_event_valid,
  output logic                         tag_event_ue,
  output logic [7:0]                   tag_event_set,
  output logic [2:0]                   tag_event_way,

  output logic                         fill_issue,
  output logic [1:0]                   fill_bank,
  output logic [1:0]                   fill_slot,
  output logic                         fill_ready_west,
  output logic                         fill_ready_east,

  output logic                         tr_valid,
  output logic                         tr_probe,
  output logic                         tr_replay,
  output logic                         tr_tags,
  output logic [61:0]                  tr_header,
  output logic                         tr_error,
  output logic                         tr_held,
  output logic                         tr_wide,
  output logic [1:0]                   tr_slot,
  output logic                         tr_slot_valid,
  output logic                         tr_keep_sv,
  output logic [18:0]                  tr_old_sv
);

  localparam int REPLAY_DEPTH = 8;
  localparam int BEAT_SLOTS   = 10;
  localparam int BUS_SLOTS    = 9;

  localparam logic [63:0] INVALID_WORD = llc_dected_pkg::encode(51'd0);

  // init sweep
  logic       sweep_active;
  logic [7:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_count  <= '0;
      link_ready   <= 1'b0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'hff) begin
        sweep_active <= 1'b0;
        link_ready   <= 1'b1;
      end
    end
  end

  assign rf_clear     = sweep_active;
  assign rf_clear_row = sweep_count[7:1];

  // Replay buffer, written by a squashed pass in cycle 9. The slice takes no
  // new request while a replay waits, so every entry of the buffer comes from
  // the passes in flight at the first squash. They are written in age order
  // from entry 0, and the write pointer goes back to 0 when the buffer empties.
  logic [61:0] replay_header  [REPLAY_DEPTH];
  logic [1:0]  replay_slot    [REPLAY_DEPTH];
  logic        replay_slot_ok [REPLAY_DEPTH];
  logic        replay_keep_sv [REPLAY_DEPTH];
  logic [18:0] replay_old_sv  [REPLAY_DEPTH];
  logic        replay_err     [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] replay_valid;
  logic [REPLAY_DEPTH-1:0] replay_data_only;
  logic [2:0]  replay_tail;
  logic [2:0]  replay_index;
  logic [2:0]  replay_pick;
  logic        replay_pop;
  logic        use_replay;

  assign use_replay = replay_valid != '0;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      replay_header[replay_tail]  <= push_header;
      replay_slot[replay_tail]    <= push_slot;
      replay_slot_ok[replay_tail] <= push_slot_valid;
      replay_keep_sv[replay_tail] <= push_keep_sv;
      replay_old_sv[replay_tail]  <= push_old_sv;
      replay_err[replay_tail]     <= push_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid     <= '0;
      replay_data_only <= '0;
      replay_tail      <= '0;
    end else begin
      if (push_valid) begin
        replay_valid[replay_tail]     <= 1'b1;
        replay_data_only[replay_tail] <= push_keep_sv;
        replay_tail                   <= replay_tail + 3'd1;
      end else if (!use_replay) begin
        replay_tail <= '0;
      end
      if (replay_pop) begin
        replay_valid[replay_index] <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // The checks start with the first reset seen here, since a gate-level run
  // starts every register at random, this module's reset included.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  // Held off while the reset is unknown too, so a four-state start does not fire them.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) push_valid |-> !replay_valid[replay_tail]);
`endif

  // The next replay is the oldest one squashed by the data flag alone, else
  // the oldest one. Its entry is copied out before its correction starts,
  // which keeps the entry mux off the issue path.
  always_comb begin
    replay_pick = '0;
    for (int e = REPLAY_DEPTH - 1; e >= 0; e--) begin
      if (replay_valid[e]) begin
        replay_pick = 3'(e);
      end
    end
    if ((replay_valid & replay_data_only) != '0) begin
      for (int e = REPLAY_DEPTH - 1; e >= 0; e--) begin
        if (replay_valid[e] && replay_data_only[e]) begin
          replay_pick = 3'(e);
        end
      end
    end
  end

  logic [61:0] replay_hdr;
  logic [1:0]  replay_cur_slot;
  logic        replay_cur_slot_ok;
  logic        replay_cur_keep_sv;
  logic [18:0] replay_cur_old_sv;
  logic        replay_cur_err;
  logic [7:0]  replay_set;
  logic        replay_copy;

  assign replay_set = replay_hdr[10:3];

  always_ff @(posedge clk) begin
    if (replay_copy) begin
      replay_index       <= replay_pick;
      replay_hdr         <= replay_header[replay_pick];
      replay_cur_slot    <= replay_slot[replay_pick];
      replay_cur_slot_ok <= replay_slot_ok[replay_pick];
      replay_cur_keep_sv <= replay_keep_sv[replay_pick];
      replay_cur_old_sv  <= replay_old_sv[replay_pick];
      replay_cur_err     <= replay_err[replay_pick];
    end
  end

  // tag correction sequence
  typedef enum logic [3:0] {
    C_IDLE,
    C_DRAIN,
    C_PICK,
    C_READ,
    C_WAIT_TR,
    C_WAIT_TC,
    C_SCAN,
    C_START,
    C_RUN,
    C_WRITE,
    C_READY
  } corr_state_t;

  corr_state_t corr_state;
  logic        corr_reading;
  logic        corr_writing;
  logic [7:0]  corr_fixed;
  logic [2:0]  corr_way;
  logic [63:0] corr_word;
  logic        corr_ue;
  logic [7:0]  corr_pending;
  logic [2:0]  corr_next_way;
  logic        replay_issue;
  logic        replay_issued;
  logic        replay_load;
  logic [3:0]  replay_load_bits;

  assign corr_pending   = fault_vec & ~corr_fixed;

  always_comb begin
    corr_next_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (corr_pending[w]) begin
        corr_next_way = 3'(w);
      end
    end
  end

  assign corr_start   = corr_state == C_START;
  assign corr_word_in = corr_word;

  logic scan_done;

  assign scan_done = (corr_state == C_SCAN) && (corr_pending == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_state       <= C_IDLE;
      replay_issued    <= 1'b0;
      replay_load      <= 1'b0;
      replay_load_bits <= '0;
      replay_copy      <= 1'b0;
      corr_reading     <= 1'b0;
      corr_writing     <= 1'b0;
      corr_fixed       <= '0;
      corr_way         <= '0;
      corr_ue          <= 1'b0;
      tag_event_valid  <= 1'b0;
      tag_event_ue     <= 1'b0;
      tag_event_set    <= '0;
      tag_event_way    <= '0;
    end else begin
      tag_event_valid  <= 1'b0;
      replay_copy      <= 1'b0;
      replay_issued    <= replay_issue;
      replay_load      <= scan_done;
      replay_load_bits <= {4{scan_done}};
      corr_reading     <= 1'b0;
      corr_writing     <= 1'b0;
      case (corr_state)
        C_IDLE: begin
          if (use_replay) begin
            corr_state <= C_DRAIN;
          end
        end
        C_DRAIN: begin
          if (!tr_valid && !tc_occupied && !bx_occupied && !tw_valid && !tx_busy) begin
            corr_state  <= C_PICK;
            replay_copy <= 1'b1;
          end
        end
        C_PICK: begin
          corr_state   <= C_READ;
          corr_reading <= 1'b1;
        end
        C_READ: begin
          corr_state <= C_WAIT_TR;
        end
        C_WAIT_TR: begin
          corr_state <= C_WAIT_TC;
        end
        C_WAIT_TC: begin
          corr_state <= C_SCAN;
        end
        C_SCAN: begin
          if (corr_pending == 8'd0) begin
            corr_state <= C_READY;
          end else begin
            corr_way   <= corr_next_way;
            corr_state <= C_START;
          end
        end
        C_START: begin
          corr_state <= C_RUN;
        end
        C_RUN: begin
          if (corr_done) begin
            corr_ue         <= corr_ue | corr_uncorrectable;
            tag_event_valid <= 1'b1;
            tag_event_ue    <= corr_uncorrectable;
            tag_event_set   <= replay_set;
            tag_event_way   <= corr_way;
            corr_fixed      <= corr_fixed | (8'd1 << corr_way);
            corr_state      <= C_WRITE;
            corr_writing    <= 1'b1;
          end
        end
        C_WRITE: begin
          corr_state <= C_SCAN;
        end
        C_READY: begin
          if (replay_issued) begin
            corr_fixed <= '0;
            corr_ue    <= 1'b0;
            corr_state <= C_IDLE;
          end
        end
        default: begin
          corr_state <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (corr_state == C_SCAN) begin
      corr_word <= tag_words[corr_next_way];
    end else if (corr_state == C_RUN && corr_done) begin
      corr_word <= corr_word_out;
    end
  end

  // Candidate register. It holds the queue head, loaded from the pins when
  // the request goes straight to the head, and the replay header while the
  // replay waits to issue in C_READY.
  logic        cand_replay;
  logic        cand_load;
  logic [61:0] cand_next;
  logic [61:0] cand;
  logic        cand_clk;

  // The replay header loads in the first cycle of C_READY and issues from
  // the next, so that the load does not wait for the scan result. The
  // header select has a copy of replay_load for each 16 bits, and the
  // original drives only the gate enable.
  logic [61:0] queue_next;

  always_comb begin
    if (cand_replay) begin
      queue_next = head_valid ? head_header : port_header;
    end else begin
      queue_next = (head_valid & next_valid) ? next_header : port_header;
    end
    for (int i = 0; i < 62; i++) begin
      cand_next[i] = replay_load_bits[i / 16] ? replay_hdr[i] : queue_next[i];
    end
  end

  always_comb begin
    if (replay_load) begin
      cand_load = 1'b1;
    end else if (cand_replay) begin
      cand_load = replay_issue;
    end else begin
      cand_load = head_pop | ~head_valid;
    end
  end

  llc_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (cand_load),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  // The opcode class and the bank are decoded as the candidate loads.
  logic [3:0] cand_bank_hot;
  logic       is_read;
  logic       is_write_fill;
  logic       is_config;
  logic       illegal;
  logic       invalid_write;

  always_ff @(posedge cand_clk) begin
    cand          <= cand_next;
    is_read       <= (cand_next[2:0] == OP_READ) | (cand_next[2:0] == OP_READ_UNIQUE);
    is_write_fill <= (cand_next[2:0] == OP_WRITE) | (cand_next[2:0] == OP_FILL);
    is_config     <= cand_next[2:0] == OP_CONFIG;
    illegal       <= cand_next[2:0] > OP_CONFIG;
    invalid_write <= ((cand_next[2:0] == OP_WRITE) | (cand_next[2:0] == OP_FILL))
                   & (cand_next[45:43] == STATE_INVALID);
    for (int b = 0; b < BANKS; b++) begin
      cand_bank_hot[b] <= cand_next[4:3] == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_replay <= 1'b0;
    end else if (replay_load) begin
      cand_replay <= 1'b1;
    end else if (replay_issue) begin
      cand_replay <= 1'b0;
    end
  end

  // candidate decode
  logic        cand_ready;
  logic [39:0] cand_addr;
  logic [7:0]  cand_set;
  logic [1:0]  cand_bank;
  logic        misrouted;
  logic        refused;
  logic        early_error;
  logic        cand_error;
  logic        read_ok;
  logic        wide;
  logic        needs_tags;

  assign cand_ready = cand_replay | (head_valid & link_ready & ~use_replay & ~push_valid);
  assign cand_addr  = cand[42:3];
  assign cand_set   = cand_addr[7:0];
  assign cand_bank  = cand_set[1:0];

  // A replay keeps the misroute result of its first pass.
  assign refused     = is_config & cand[4] & alloc_seen;
  assign early_error = illegal | refused | invalid_write | (cand_replay & (corr_ue | replay_cur_err));
  assign misrouted   = !cand_replay && !is_config && !illegal && (slice_hash(cand_addr) != hash_id);
  assign cand_error  = early_error | misrouted;
  assign needs_tags  = ~is_config;

  // The hash compare stays off the issue decision. A misrouted WRITE or FILL
  // reserves like a good one, sends its line, and frees its slot in BX.
  assign wide    = is_write_fill & ~early_error;
  assign read_ok = is_read & ~early_error;

  // configuration, written as the CONFIG issues
  assign cfg_write  = head_pop & is_config & ~early_error;
  assign cfg_alloc  = head_pop & wide & ~misrouted;
  assign cfg_header = cand;

  // Tag macro port users. Issue keeps its own copy of the tag write flag,
  // because the one in BX drives the port muxes.
  logic port_tw;
  logic port_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_tw <= 1'b0;
    end else begin
      port_tw <= tw_next;
    end
  end

  assign port_busy = port_tw | sweep_active | corr_reading | corr_writing;

  // The register file is read with the tags, but only by a probe or a
  // candidate, so its address needs no more than one mux.
  assign read_set = corr_reading ? replay_set : cand_set;

  always_comb begin
    tag_read  = 1'b0;
    tag_write = '0;
    tag_addr  = cand_set;
    tag_wdata = corr_word;
    if (tw_valid) begin
      tag_write          = '0;
      tag_write[tw_way]  = 1'b1;
      tag_addr           = tw_set;
      tag_wdata          = tw_word;
    end else if (sweep_active) begin
      tag_write = '1;
      tag_addr  = sweep_count;
      tag_wdata = INVALID_WORD;
    end else if (corr_writing) begin
      tag_write[corr_way] = 1'b1;
      tag_addr            = replay_set;
    end else if (corr_reading) begin
      tag_read = 1'b1;
      tag_addr = replay_set;
    end else begin
      tag_read = cand_ready & needs_tags;
    end
  end

  // Interlocks. The same-set check covers TR, TC and BX, the same-line check
  // DA to SQ, because a pass in TR to BX that matches the line matches the
  // set as well. A WRITE or FILL also waits for every pass to its set up to
  // SQ, so that a read squashed by the data flag finds its set unchanged.
  logic [2:0] set_hit;
  logic [3:0] line_hit;
  logic [3:0] alloc_hit;
  logic       set_conflict;
  logic       line_conflict;
  logic       alloc_conflict;

  assign set_hit[0] = tr_valid & tr_tags & ~tr_probe & (tr_header[10:3] == cand_set);
  assign set_hit[1] = busy_set_valid[0] & (busy_set[0] == cand_set);
  assign set_hit[2] = busy_set_valid[1] & (busy_set[1] == cand_set);

  for (genvar s = 0; s < 4; s++) begin : g_line
    assign line_hit[s]  = busy_line_valid[s] & (busy_line[s] == cand_addr);
    assign alloc_hit[s] = busy_line_valid[s] & (busy_line[s][7:0] == cand_set);
  end

  assign set_conflict   = needs_tags & (set_hit != '0);
  assign line_conflict  = needs_tags & (line_hit != '0);
  assign alloc_conflict = is_write_fill & (alloc_hit != '0);

  // beat cycles and return-bus cycles the pass needs, relative to IS
  logic [BEAT_SLOTS-1:0]     beat_busy;
  logic [BEAT_SLOTS-1:0]     beat_need;
  logic [3:0][BUS_SLOTS-1:0] bus_busy;
  logic [BUS_SLOTS-1:0]      bus_need;
  logic [BUS_SLOTS-1:0]      bank_bus;

  always_comb begin
    beat_need = '0;
    bus_need  = '0;
    if (!cand_replay) begin
      beat_need[7] = 1'b1;
      beat_need[8] = ~spec_fwd;
      beat_need[9] = wide;
      bus_need[8]  = wide;
      bus_need[6]  = read_ok;
    end else if (is_write_fill) begin
      beat_need[7] = 1'b1;
      beat_need[9] = wide;
      bus_need[8]  = wide;
    end else begin
      beat_need[9] = 1'b1;
      bus_need[8]  = read_ok;
    end
  end

  // response credits and write-buffer slots
  logic [5:0]                 credits;
  logic                       credits_one;
  logic                       credits_two;
  logic [5:0]                 credits_base;
  logic [5:0]                 credits_one_less;
  logic [5:0]                 credits_two_less;
  logic                       credit_ok;
  logic [3:0][WB_ENTRIES-1:0] wb_map;
  logic [3:0][WB_ENTRIES-1:0] wb_free_q;
  logic [WB_ENTRIES-1:0]      bank_map;
  logic [1:0]                 free_slot;
  logic                       free_any;

  // Credits and their flags are computed for each outcome, so that the issue
  // decision only selects among them.
  assign credit_ok        = wide ? credits_two : credits_one;
  assign credits_base     = credits + 6'(rsp_credit_pulse) + 6'(credit_return) + 6'(held_return);
  assign credits_one_less = credits_base - 6'd1;
  assign credits_two_less = credits_base - 6'd2;

  always_comb begin
    bank_map = '0;
    bank_bus = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_map = bank_map | (cand_bank_hot[b] ? wb_map[b] : '0);
      bank_bus = bank_bus | (cand_bank_hot[b] ? bus_busy[b] : '0);
    end
  end

  assign free_any = bank_map != '0;

  // A replayed read takes a scrub entry only when the queue head is no WRITE
  // or FILL of its bank that would then find none. The head is decoded a
  // cycle late, which is safe because no request leaves the queue while a
  // replay waits.
  logic [3:0] head_write_bank;
  logic       write_waits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write_bank <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        head_write_bank[b] <= head_valid && (head_header[2:0] == OP_WRITE || head_header[2:0] == OP_FILL)
                              && head_header[4:3] == 2'(b);
      end
    end
  end

  assign write_waits = ((head_write_bank & cand_bank_hot) != '0) && ((bank_map & (bank_map - 1'b1)) == '0);

  always_comb begin
    free_slot = '0;
    for (int s = WB_ENTRIES - 1; s >= 0; s--) begin
      if (bank_map[s]) begin
        free_slot = 2'(s);
      end
    end
  end

  // A bank's write buffer takes fills and scrub lines over one bus. A scrub
  // line enters in cycle 8 of its replayed read and a fill in cycle 3 of its
  // write, so a WRITE or FILL does not issue to a bank five cycles after a
  // replayed read that took a scrub entry there. scrub_busy[b][0] marks that
  // cycle.
  logic [3:0][4:0] scrub_busy;
  logic            scrub_conflict;

  always_comb begin
    scrub_conflict = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      scrub_conflict = scrub_conflict | (cand_bank_hot[b] & scrub_busy[b][0]);
    end
    scrub_conflict = scrub_conflict & is_write_fill & ~cand_replay;
  end

  // issue decision
  logic issue;
  logic slot_ok;
  logic take_slot;
  logic probe_read;

  assign slot_ok      = cand_replay | ~wide | free_any;
  assign issue        = cand_ready & ~port_busy & ~set_conflict & ~line_conflict & ~alloc_conflict & credit_ok & slot_ok
                      & ~scrub_conflict & ((beat_need & beat_busy) == '0) & ((bus_need & bank_bus) == '0);
  assign take_slot    = issue & free_any & (cand_replay ? read_ok & ~write_waits : wide);
  assign head_pop     = issue & ~cand_replay;
  assign replay_issue = issue & cand_replay;
  assign replay_pop   = replay_issue;
  assign probe_read   = corr_reading;

  // fill registers load the head line while the head is a WRITE or FILL
  assign fill_issue      = head_pop & wide;
  assign fill_bank       = cand_bank;
  assign fill_slot       = free_slot;
  assign fill_ready_west = ~cand_replay & head_valid & is_write_fill & ~cand_bank[1];
  assign fill_ready_east = ~cand_replay & head_valid & is_write_fill & cand_bank[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_busy   <= '0;
      bus_busy    <= '0;
      scrub_busy  <= '0;
      credits     <= '0;
      credits_one <= 1'b0;
      credits_two <= 1'b0;
      wb_map      <= '1;
      wb_free_q   <= '0;
    end else begin
      beat_busy <= {1'b0, beat_busy[BEAT_SLOTS-1:1] | (issue ? beat_need[BEAT_SLOTS-1:1] : '0)};
      for (int b = 0; b < BANKS; b++) begin
        bus_busy[b]   <= {1'b0, bus_busy[b][BUS_SLOTS-1:1]
                         | ((issue && cand_bank_hot[b]) ? bus_need[BUS_SLOTS-1:1] : '0)};
        scrub_busy[b] <= {take_slot & cand_replay & cand_bank_hot[b], scrub_busy[b][4:1]};
      end
      if (issue && wide) begin
        credits     <= credits_two_less;
        credits_one <= credits_two_less != 6'd0;
        credits_two <= credits_two_less > 6'd1;
      end else if (issue) begin
        credits     <= credits_one_less;
        credits_one <= credits_one_less != 6'd0;
        credits_two <= credits_one_less > 6'd1;
      end else begin
        credits     <= credits_base;
        credits_one <= credits_base != 6'd0;
        credits_two <= credits_base > 6'd1;
      end
      wb_free_q <= wb_free;
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < WB_ENTRIES; s++) begin
          if (take_slot && cand_bank_hot[b] && free_slot == 2'(s)) begin
            wb_map[b][s] <= 1'b0;
          end else if (wb_free_q[b][s]
                       || (scrub_release && scrub_release_bank == 2'(b) && scrub_release_slot == 2'(s))) begin
            wb_map[b][s] <= 1'b1;
          end
        end
      end
    end
  end

  // TR stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_valid      <= 1'b0;
      tr_probe      <= 1'b0;
      tr_slot_valid <= 1'b0;
    end else begin
      tr_valid      <= issue | probe_read;
      tr_probe      <= probe_read;
      tr_slot_valid <= take_slot | (replay_issue & is_write_fill & replay_cur_slot_ok);
    end
  end

  // TR fields load every cycle, tr_valid says whether they hold a pass
  always_ff @(posedge clk) begin
    tr_header    <= probe_read ? replay_hdr : cand;
    tr_replay    <= probe_read | cand_replay;
    tr_tags      <= probe_read | needs_tags;
    tr_error     <= cand_error;
    tr_held      <= ~cand_replay & ~spec_fwd;
    tr_wide      <= wide;
    tr_keep_sv   <= cand_replay & replay_cur_keep_sv;
    tr_old_sv    <= replay_cur_old_sv;
    tr_slot      <= (cand_replay & is_write_fill) ? replay_cur_slot : free_slot;
  end

endmodule
