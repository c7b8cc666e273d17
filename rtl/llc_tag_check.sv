// Tag check (TC, cycle 3). We compare the eight tag words that TR registered
// with the request's tag and test each word's DEC-TED syndrome for zero, then
// take the hit way or the victim. The outcome goes to BX in registers with the
// state and vector of the hit way, and the bank command is decided here too and
// registered once for each side, so that it leaves the middle from registers.
module llc_tag_check
  import llc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  tr_valid,
  input  logic                  tr_probe,
  input  logic                  tr_replay,
  input  logic                  tr_tags,
  input  logic [61:0]           tr_header,
  input  logic                  tr_error,
  input  logic                  tr_held,
  input  logic                  tr_wide,
  input  logic [1:0]            tr_slot,
  input  logic                  tr_slot_valid,
  input  logic                  tr_keep_sv,
  input  logic [18:0]           tr_old_sv,

  input  logic [7:0][63:0]      words,
  input  logic [2:0]            plru_victim,
  input  logic                  victim_dirty,

  output logic                  tc_occupied,
  output logic                  bx_occupied,
  output logic [1:0]            busy_set_valid,
  output logic [1:0][7:0]       busy_set,

  output logic [3:0]            cmd_valid,
  output logic [1:0]            cmd_read,
  output logic [1:0]            cmd_correct,
  output logic [1:0]            cmd_scrub,
  output logic [1:0]            cmd_commit,
  output logic [1:0]            cmd_discard,
  output logic [1:0][1:0]       cmd_slot,
  output logic [1:0][8:0]       cmd_index,

  output logic                  bx_valid,
  output logic                  bx_probe,
  output logic                  bx_replay,
  output logic [61:0]           bx_header,
  output logic                  bx_error,
  output logic                  bx_held,
  output logic                  bx_wide,
  output logic [1:0]            bx_slot,
  output logic                  bx_slot_valid,
  output logic                  bx_keep_sv,
  output logic [18:0]           bx_old_sv,
  output logic                  bx_hit,
  output logic                  bx_tag_flag,
  output logic [7:0]            bx_fault_vec,
  output logic [18:0]           bx_hit_sv,
  output logic [2:0]            bx_target_way,
  output logic                  bx_act,
  output logic                  bx_read_hit,
  output logic                  bx_evict,
  output logic                  bx_evict_line,
  output logic [50:0]           bx_victim_payload
);

  // TC stage register
  logic        tc_valid;
  logic        tc_probe;
  logic        tc_replay;
  logic        tc_tags;
  logic [61:0] tc_header;
  logic        tc_error;
  logic        tc_held;
  logic        tc_wide;
  logic [1:0]  tc_slot;
  logic        tc_slot_valid;
  logic        tc_keep_sv;
  logic [18:0] tc_old_sv;
  logic        bx_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_valid <= 1'b0;
    end else begin
      tc_valid <= tr_valid;
    end
  end

  always_ff @(posedge clk) begin
    tc_probe      <= tr_probe;
    tc_replay     <= tr_replay;
    tc_tags       <= tr_tags;
    tc_header     <= tr_header;
    tc_error      <= tr_error;
    tc_held       <= tr_held;
    tc_wide       <= tr_wide;
    tc_slot       <= tr_slot;
    tc_slot_valid <= tr_slot_valid;
    tc_keep_sv    <= tr_keep_sv;
    tc_old_sv     <= tr_old_sv;
  end

  // per-way compare and syndrome test
  logic [31:0] tag;
  logic [7:0]  way_valid;
  logic [7:0]  hit_vec;
  logic [7:0]  fault_vec;

  assign tag = tc_header[42:11];

  // A CONFIG pass reads no tags and so compares the words of an older pass.
  // Nothing that it does depends on the result.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = words[w][34:32] != STATE_INVALID;
      hit_vec[w]   = way_valid[w] & (words[w][31:0] == tag);
      fault_vec[w] = llc_dected_pkg::syndrome(words[w]) != 13'd0;
    end
  end

  // way select and tag flag
  logic [2:0] hit_way;
  logic       hit;
  logic       tag_flag;

  assign hit_way[0] = hit_vec[1] | hit_vec[3] | hit_vec[5] | hit_vec[7];
  assign hit_way[1] = hit_vec[2] | hit_vec[3] | hit_vec[6] | hit_vec[7];
  assign hit_way[2] = hit_vec[4] | hit_vec[5] | hit_vec[6] | hit_vec[7];

  // state and vector of the hit way, zero on a miss
  logic [18:0] hit_sv;

  always_comb begin
    hit_sv = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_sv = hit_sv | (hit_vec[w] ? words[w][50:32] : 19'd0);
    end
  end

  assign hit      = hit_vec != 8'd0;
  assign tag_flag = fault_vec != 8'd0;

  // Victim: the lowest invalid way, else the PLRU way. A victim is valid only
  // when every way is, and then it is the PLRU way, so its payload and dirty
  // bit are taken by the PLRU way alone.
  logic [2:0] victim_way;
  logic       all_valid;

  assign all_valid = way_valid == 8'hff;

  always_comb begin
    victim_way = plru_victim;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!way_valid[w]) begin
        victim_way = 3'(w);
      end
    end
  end

  // pass outcome and bank command
  logic [2:0] op;
  logic [1:0] bank;
  logic       is_read;
  logic       is_write_fill;
  logic       is_config;
  logic       live;
  logic       act;
  logic       evict;
  logic       evict_line;
  logic       read_hit;
  logic [2:0] target_way;
  logic       do_read;
  logic       do_correct;
  logic       do_scrub;
  logic       do_commit;
  logic       do_discard;

  assign op            = tc_header[2:0];
  assign bank          = tc_header[4:3];
  assign is_read       = (op == OP_READ) | (op == OP_READ_UNIQUE);
  assign is_write_fill = (op == OP_WRITE) | (op == OP_FILL);
  assign is_config     = op == OP_CONFIG;

  // A first pass with a tag flag writes nothing, so a write's slot stays
  // pending for the replay.
  assign live       = tc_valid & ~tc_probe;
  assign act        = live & ~tc_error & ~(~tc_replay & tag_flag & ~is_config);
  assign evict      = act & is_write_fill & ~hit & all_valid;
  assign evict_line = evict & victim_dirty;
  assign read_hit   = live & ~tc_error & is_read & hit;
  assign target_way = hit ? hit_way : victim_way;

  assign do_read    = read_hit | evict_line;
  assign do_correct = (read_hit & tc_replay) | evict_line;
  assign do_scrub   = read_hit & tc_replay & tc_slot_valid;
  assign do_commit  = act & is_write_fill;
  assign do_discard = live & tc_error & is_write_fill & tc_slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        cmd_valid[b] <= (do_read | do_commit | do_discard) && bank == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      cmd_read[side]    <= do_read;
      cmd_correct[side] <= do_correct;
      cmd_scrub[side]   <= do_scrub;
      cmd_commit[side]  <= do_commit;
      cmd_discard[side] <= do_discard;
      cmd_slot[side]    <= tc_slot;
      cmd_index[side]   <= {tc_header[10:5], target_way};
    end
  end

  // BX stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bx_valid <= 1'b0;
    end else begin
      bx_valid <= tc_valid;
    end
  end

  // The fault vector holds for the correction sequence, which reads it after
  // its probe has passed. The other fields load every cycle.
  always_ff @(posedge clk) begin
    if (tc_valid) begin
      bx_fault_vec <= fault_vec;
    end
  end

  always_ff @(posedge clk) begin
    bx_probe          <= tc_probe;
    bx_replay         <= tc_replay;
    bx_tags           <= tc_tags;
    bx_header         <= tc_header;
    bx_error          <= tc_error;
    bx_held           <= tc_held;
    bx_wide           <= tc_wide;
    bx_slot           <= tc_slot;
    bx_slot_valid     <= tc_slot_valid;
    bx_keep_sv        <= tc_keep_sv;
    bx_old_sv         <= tc_old_sv;
    bx_hit            <= hit;
    bx_tag_flag       <= tag_flag;
    bx_target_way     <= target_way;
    bx_act            <= act;
    bx_read_hit       <= read_hit;
    bx_evict          <= evict;
    bx_evict_line     <= evict_line;
    bx_victim_payload <= words[plru_victim][50:0];
    bx_hit_sv         <= hit_sv;
  end

  // passes that hold their set
  assign tc_occupied        = tc_valid;
  assign bx_occupied        = bx_valid;
  assign busy_set_valid[0]  = tc_valid & tc_tags & ~tc_probe;
  assign busy_set_valid[1]  = bx_valid & bx_tags & ~bx_probe;
  assign busy_set[0]        = tc_header[10:3];
  assign busy_set[1]        = bx_header[10:3];

endmodule
