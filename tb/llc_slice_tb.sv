// Self-checking testbench of the LLC slice
module llc_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import llc_tb_pkg::*;

  localparam int QUEUE_CREDITS = 6;
  localparam int MAX_RSP_CREDITS = 31;
  localparam int SWEEP_CYCLES = 256;
  localparam int REQUEST_TIMEOUT = 3000;

  // ports
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic [63:0]  req_header;
  logic [511:0] req_data;
  logic         req_credit;
  logic         req_link_ready;
  logic         rsp_valid;
  logic [63:0]  rsp_header;
  logic [511:0] rsp_data;
  logic         rsp_squash;
  logic         rsp_credit;
  logic         ras_clk;
  logic         ras_rst_n;
  logic         ras_err_valid;
  logic         ras_err_ready;
  logic [31:0]  ras_err_data;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  llc_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_header     (req_header),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .req_link_ready (req_link_ready),
    .rsp_valid      (rsp_valid),
    .rsp_header     (rsp_header),
    .rsp_data       (rsp_data),
    .rsp_squash     (rsp_squash),
    .rsp_credit     (rsp_credit),
    .ras_clk        (ras_clk),
    .ras_rst_n      (ras_rst_n),
    .ras_err_valid  (ras_err_valid),
    .ras_err_ready  (ras_err_ready),
    .ras_err_data   (ras_err_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  real     period_ns = 1.111;
  string   test_name = "workload";
  int      seed = 1;
  int      fwd_arg = 1;
  bit      trace = 1'b0;
  longint  cycle = 0;
  longint  ras_cycle = 0;
  longint  max_cycles = 40000;
  event    tick_ev;
  event    ras_tick_ev;
  bit      started = 1'b0;
  bit      judge = 1'b0;
  bit      ras_judge = 1'b0;
  int      fail_count = 0;
  string   first_failure = "";
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  // reset history, counted in clock edges
  int      edges_since_release = 0;
  int      edges_in_reset = 0;
  int      ras_edges_since_release = 0;
  int      ras_edges_in_reset = 0;
  int      ras_core_edges_in_reset = 0;
  int      ras_core_edges_since_release = 0;

  // ras_err_valid falls at the fourth ras_clk edge after a reset asserts, the fifth when the
  // reset lands within 50 ps before the first edge
  realtime ras_asserted_at = 0;
  // Until both resets have been released once, ras_err_valid means nothing before it falls.
  bit      ras_released_once = 1'b0;
  realtime core_asserted_at = 0;
  int      ras_fall_edge = 4;
  int      core_fall_edge = 4;

  // mesh request side
  llc_tb_request send_q[$];
  llc_tb_request out_q[$];
  int      next_id = 0;
  int      req_credits = 0;
  longint  last_send_cycle = -100;
  bit      link_seen = 1'b0;
  longint  link_up_cycle = -1;
  longint  first_credit_cycle = -1;
  longint  first_send_after_link = -1;
  int      credits_since_link = 0;
  int      sent_since_link = 0;
  bit      hold_send = 1'b0;
  bit      junk_inputs = 1'b1;
  bit      hold_inputs = 1'b0;
  logic [63:0]  held_header = '0;
  logic [511:0] held_data = '0;
  bit      junk_link_low = 1'b0;

  // mesh response credits
  bit      rsp_auto = 1'b1;
  int      rsp_initial = 24;
  int      rsp_return_delay = 1;
  int      rsp_return_jitter = 0;
  int      rsp_pause = 0;
  int      grant_pending = 0;
  int      granted_since_link = 0;
  int      beats_since_link = 0;
  int      return_pipe [64];

  // beat of the previous cycle, resolved by rsp_squash
  bit           beat_pending = 1'b0;
  logic [63:0]  beat_header = '0;
  logic [511:0] beat_data = '0;
  longint       beat_cycle = 0;

  // a data fault put into the array once a chosen request has its final beat
  bit           flip_on_done = 1'b0;
  llc_tb_request flip_request = null;
  logic [511:0] flip_mask = '0;

  // core reset on a chosen beat
  bit           reset_on_beat = 1'b0;
  logic [39:0]  reset_beat_addr = '0;
  bit           reset_fired = 1'b0;

  // reference model of the arrays
  logic [2:0]   m_state  [256][8];
  logic [31:0]  m_tag    [256][8];
  logic [15:0]  m_vector [256][8];
  bit           m_dirty  [256][8];
  logic [511:0] m_data   [256][8];
  logic [6:0]   m_plru   [256];
  int           m_tag_flips [256][8];
  bit           m_allocated = 1'b0;
  bit           scrub_must = 1'b1;

  // configuration as executed, and as the mesh predicts it when sending
  bit           cfg_fwd = 1'b1;
  logic [5:0]   cfg_hash = '0;
  logic [7:0]   cfg_tag_threshold = 8'd1;
  logic [7:0]   cfg_data_threshold = 8'd1;
  bit           send_fwd = 1'b1;

  // injected data faults by location (bank * 512 + index)
  logic [511:0] f_data_flip   [int];
  logic [63:0]  f_check_flip  [int];
  logic [511:0] f_data_stuck  [int];
  logic [63:0]  f_check_stuck [int];

  // error records
  expected_record_t exp_recs[$];
  taken_record_t    got_recs[$];
  int               rec_next = 0;
  bit               lost_unknown = 1'b0;
  // After a RAS reset the core side counts a record as waiting until it has seen it read, so
  // the first record taken after the reset may carry lost with nothing dropped.
  longint           lost_allowed_from = -1;
  int               err_count [4];
  int               err_count_low [4];
  int               err_since [4];
  bit               ras_drop_window = 1'b0;
  int               ras_ready_mode = 0;
  int               got_total = 0;
  int               taken_at_release = -1;
  longint           first_taken_after = 0;
  bit               prev_ras_valid = 1'b0;
  bit               prev_ras_ready = 1'b0;
  logic [31:0]      prev_ras_data = '0;

  // workload figures
  longint  meas_first = -1;
  longint  meas_last = -1;
  int      meas_beats = 0;
  int      max_hit_latency = 0;

  //--------------------------------------------------------------------------
  // failures
  //--------------------------------------------------------------------------

  function automatic void fail(string msg);
    fail_count++;
    if (fail_count == 1) first_failure = msg;
    if (fail_count <= 40) $display("[cycle %0d] FAIL: %s", cycle, msg);
  endfunction

  function automatic void fatal(string msg);
    fail(msg);
    $display("BENCH FAIL: %s", first_failure);
    $fatal(1, "BENCH FAIL: %s", first_failure);
  endfunction

  //--------------------------------------------------------------------------
  // random numbers of our own, so that a run repeats whatever $urandom does
  //--------------------------------------------------------------------------

  function automatic longint unsigned rand64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int rand_below(int n);
    longint unsigned v;
    v = rand64();
    return int'(v % longint'(n));
  endfunction

  function automatic bit rand_bit();
    longint unsigned v;
    v = rand64();
    return v[33];
  endfunction

  function automatic logic [511:0] rand512();
    logic [511:0] v;
    for (int i = 0; i < 8; i++) v[64 * i +: 64] = rand64();
    return v;
  endfunction

  //--------------------------------------------------------------------------
  // clocks
  //--------------------------------------------------------------------------

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // 250 MHz, started at an offset that never lines up with clk
  initial begin
    ras_clk = 1'b0;
    #(1.7320508);
    forever begin
      #2.0;
      ras_clk = ~ras_clk;
    end
  end

  //--------------------------------------------------------------------------
  // reset history at the clock edges
  //--------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edges_since_release = 0;
      edges_in_reset++;
      if (edges_in_reset >= 2) judge = 1'b1;
    end else begin
      edges_in_reset = 0;
      if (edges_since_release < 1000000) edges_since_release++;
    end
  end

  always @(negedge ras_rst_n) ras_asserted_at = $realtime;
  always @(negedge rst_n) core_asserted_at = $realtime;

  always @(posedge ras_clk) begin
    if (ras_rst_n !== 1'b1) begin
      ras_edges_since_release = 0;
      ras_edges_in_reset++;
      if (ras_edges_in_reset == 1) ras_fall_edge = ($realtime - ras_asserted_at <= 0.05) ? 5 : 4;
      if (ras_edges_in_reset >= 2) ras_judge = 1'b1;
    end else begin
      ras_edges_in_reset = 0;
      if (rst_n === 1'b1) ras_released_once = 1'b1;
      if (ras_edges_since_release < 1000000) ras_edges_since_release++;
    end
    if (rst_n !== 1'b1) begin
      ras_core_edges_since_release = 0;
      ras_core_edges_in_reset++;
      if (ras_core_edges_in_reset == 1) core_fall_edge = ($realtime - core_asserted_at <= 0.05) ? 5 : 4;
    end else begin
      ras_core_edges_in_reset = 0;
      if (ras_core_edges_since_release < 1000000) ras_core_edges_since_release++;
    end
  end

  // the domain is in reset from the moment rst_n falls, before any clock edge
  always @(negedge rst_n) begin
    #(period_ns * 0.25);
    if (judge && rst_n === 1'b0 && rsp_squash !== 1'b1) begin
      fail("rsp_squash is not 1 in the cycle the core reset is asserted");
    end
  end

  //--------------------------------------------------------------------------
  // reference model
  //--------------------------------------------------------------------------

  function automatic int lookup(int set, logic [31:0] tag);
    for (int w = 0; w < 8; w++) begin
      if (m_state[set][w] != 3'd0 && m_tag[set][w] == tag) return w;
    end
    return -1;
  endfunction

  function automatic int location(int set, int way);
    return (set % 4) * 512 + (set / 4) * 8 + way;
  endfunction

  function automatic logic [39:0] way_addr(int set, int way);
    return {m_tag[set][way], 8'(set)};
  endfunction

  function automatic int valid_ways(int set);
    int n;
    n = 0;
    for (int w = 0; w < 8; w++) n += int'(m_state[set][w] != 3'd0);
    return n;
  endfunction

  function automatic void data_error_of(int loc, output int kind, output int codeword);
    logic [511:0] dm;
    logic [63:0]  cm;
    dm = '0;
    cm = '0;
    if (f_data_flip.exists(loc)) dm ^= f_data_flip[loc];
    if (f_data_stuck.exists(loc)) dm ^= f_data_stuck[loc];
    if (f_check_flip.exists(loc)) cm ^= f_check_flip[loc];
    if (f_check_stuck.exists(loc)) cm ^= f_check_stuck[loc];
    classify_line(dm, cm, kind, codeword);
  endfunction

  // a write of the whole line rewrites every macro word of its location
  function automatic void clear_flips(int loc);
    if (f_data_flip.exists(loc)) f_data_flip.delete(loc);
    if (f_check_flip.exists(loc)) f_check_flip.delete(loc);
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < 256; s++) begin
      m_plru[s] = '0;
      for (int w = 0; w < 8; w++) begin
        m_state[s][w] = '0;
        m_tag[s][w] = '0;
        m_vector[s][w] = '0;
        m_dirty[s][w] = 1'b0;
        m_data[s][w] = '0;
        m_tag_flips[s][w] = 0;
      end
    end
    m_allocated = 1'b0;
    cfg_fwd = 1'b1;
    cfg_hash = '0;
    cfg_tag_threshold = 8'd1;
    cfg_data_threshold = 8'd1;
    send_fwd = 1'b1;
    for (int k = 0; k < 4; k++) begin
      err_count[k] = 0;
      err_count_low[k] = 0;
      err_since[k] = 0;
    end
  endfunction

  // one error event as the RAS unit counts it
  function automatic void record_event(int kind, int set, int way, int codeword);
    expected_record_t e;
    int threshold;
    bit make;
    // errors seen while the RAS reset holds the counters may or may not count
    if (err_count[kind] < 255) err_count[kind]++;
    if (!ras_drop_window && err_count_low[kind] < 255) err_count_low[kind]++;
    make = 1'b0;
    if (kind == KIND_TAG_UE || kind == KIND_DATA_UE) begin
      make = 1'b1;
    end else begin
      threshold = (kind == KIND_TAG_CE) ? int'(cfg_tag_threshold) : int'(cfg_data_threshold);
      if (threshold != 0) begin
        err_since[kind]++;
        if (err_since[kind] >= threshold) begin
          make = 1'b1;
          err_since[kind] = 0;
        end
      end
    end
    if (make) begin
      e.kind = kind;
      e.set = set;
      e.way = way;
      e.codeword = codeword;
      e.count = err_count[kind];
      e.count_low = err_count_low[kind];
      e.may_drop = ras_drop_window;
      e.matched = 1'b0;
      e.forbidden = 1'b0;
      e.made_cycle = cycle;
      e.forbid_after = 64'h7FFF_FFFF_FFFF_FFFF;
      exp_recs.push_back(e);
      if (trace) $display("[cycle %0d] expect record kind %0d set %0d way %0d codeword %0d count %0d..%0d%s", cycle,
                          kind, set, way, codeword, e.count_low, e.count, e.may_drop ? " (may drop)" : "");
    end
  endfunction

  function automatic bit is_lookup(llc_tb_request r);
    if (r.op == OP_CONFIG || r.op == 3'd6 || r.op == 3'd7) return 1'b0;
    if (slice_hash(r.addr) != cfg_hash) return 1'b0;
    if ((r.op == OP_WRITE || r.op == OP_FILL) && r.state == 3'd0) return 1'b0;
    return 1'b1;
  endfunction

  // what the first pass found: tag words with a nonzero syndrome anywhere in the set, or a bad line read
  function automatic void resolve_first_pass(llc_tb_request r);
    int set;
    int w;
    int kind;
    int codeword;
    bit tag_error;
    bit data_error;
    if (r.resolved) return;
    r.resolved = 1'b1;
    if (!is_lookup(r)) return;
    set = int'(r.addr[7:0]);
    data_error = 1'b0;
    w = lookup(set, r.addr[39:8]);
    if ((r.op == OP_READ || r.op == OP_READ_UNIQUE) && w >= 0) begin
      data_error_of(location(set, w), kind, codeword);
      data_error = (kind != DATA_OK);
    end
    tag_error = 1'b0;
    for (int v = 0; v < 8; v++) begin
      if (m_tag_flips[set][v] > 0) begin
        tag_error = 1'b1;
        if (m_tag_flips[set][v] <= 2) begin
          record_event(KIND_TAG_CE, set, v, 0);
        end else begin
          record_event(KIND_TAG_UE, set, v, 0);
          m_state[set][v] = '0;
          m_tag[set][v] = '0;
          m_vector[set][v] = '0;
          r.tag_ue = 1'b1;
        end
        m_tag_flips[set][v] = 0;
      end
    end
    r.first_pass_error = tag_error || data_error;
  endfunction

  function automatic void expect_main(llc_tb_request r, logic [2:0] kind, bit poison, bit with_line,
                                      logic [39:0] addr, logic [2:0] state, logic [15:0] vector,
                                      logic [511:0] data, bit check_data);
    r.main_header = response_header(kind, poison, with_line, addr, state, vector);
    r.main_data = data;
    r.main_data_check = check_data;
  endfunction

  // a new line takes a way: the lowest invalid one, else the tree-PLRU victim
  function automatic int allocate(llc_tb_request r, int set);
    int w;
    int kind;
    int codeword;
    int loc;
    w = -1;
    for (int v = 7; v >= 0; v--) begin
      if (m_state[set][v] == 3'd0) w = v;
    end
    if (w < 0) begin
      w = int'(plru_victim(m_plru[set]));
      loc = location(set, w);
      kind = DATA_OK;
      codeword = 0;
      if (m_dirty[set][w]) data_error_of(loc, kind, codeword);
      r.evict_expected = 1'b1;
      r.evict_header = response_header(RSP_EVICT, kind == DATA_UE, m_dirty[set][w], way_addr(set, w),
                                       m_state[set][w], m_vector[set][w]);
      r.evict_data = m_dirty[set][w] ? m_data[set][w] : '0;
      r.evict_data_check = m_dirty[set][w] && kind != DATA_UE;
      if (kind == DATA_CE) record_event(KIND_DATA_CE, set, w, codeword);
      if (kind == DATA_UE) record_event(KIND_DATA_UE, set, w, codeword);
    end
    m_allocated = 1'b1;
    return w;
  endfunction

  function automatic void execute_one(llc_tb_request r);
    int set;
    int w;
    int loc;
    int kind;
    int codeword;
    logic [31:0] tag;
    resolve_first_pass(r);
    r.executed = 1'b1;
    set = int'(r.addr[7:0]);
    tag = r.addr[39:8];

    // configuration packets
    if (r.op == OP_CONFIG) begin
      if (r.header[4] && m_allocated) begin
        expect_main(r, RSP_ERROR, 1'b0, 1'b0, '0, '0, '0, '0, 1'b0);
      end else begin
        expect_main(r, RSP_ACK, 1'b0, 1'b0, '0, '0, '0, '0, 1'b0);
        cfg_fwd = r.header[3];
        cfg_tag_threshold = r.header[18:11];
        cfg_data_threshold = r.header[26:19];
        if (r.header[4]) cfg_hash = r.header[10:5];
      end
      return;
    end

    // refused requests
    if (r.tag_ue || !is_lookup(r)) begin
      expect_main(r, RSP_ERROR, 1'b0, 1'b0, r.addr, '0, '0, '0, 1'b0);
      return;
    end

    w = lookup(set, tag);
    case (r.op)
      OP_READ, OP_READ_UNIQUE: begin
        if (w < 0) begin
          expect_main(r, RSP_MISS, 1'b0, 1'b0, r.addr, '0, '0, '0, 1'b0);
        end else begin
          loc = location(set, w);
          data_error_of(loc, kind, codeword);
          expect_main(r, RSP_DATA, kind == DATA_UE, 1'b1, r.addr, m_state[set][w], m_vector[set][w],
                      m_data[set][w], kind != DATA_UE);
          if (kind == DATA_CE) begin
            record_event(KIND_DATA_CE, set, w, codeword);
            if (scrub_must) clear_flips(loc);
          end
          if (kind == DATA_UE) record_event(KIND_DATA_UE, set, w, codeword);
          if (r.op == OP_READ) begin
            m_vector[set][w] |= 16'(1) << r.header[49:46];
          end else begin
            m_vector[set][w] = 16'(1) << r.header[49:46];
            m_state[set][w] = 3'd2;
          end
          m_plru[set] = plru_touch(m_plru[set], 3'(w));
        end
      end
      OP_UPDATE: begin
        if (w < 0) begin
          expect_main(r, RSP_ACK, 1'b0, 1'b0, r.addr, '0, '0, '0, 1'b0);
        end else begin
          expect_main(r, RSP_ACK, 1'b0, 1'b0, r.addr, m_state[set][w], m_vector[set][w], '0, 1'b0);
          m_state[set][w] = r.state;
          m_vector[set][w] = r.vector;
        end
      end
      OP_WRITE, OP_FILL: begin
        if (w >= 0) begin
          expect_main(r, RSP_ACK, 1'b0, 1'b0, r.addr, m_state[set][w], m_vector[set][w], '0, 1'b0);
        end else begin
          expect_main(r, RSP_ACK, 1'b0, 1'b0, r.addr, '0, '0, '0, 1'b0);
          w = allocate(r, set);
          m_tag[set][w] = tag;
        end
        m_state[set][w] = r.state;
        m_vector[set][w] = r.vector;
        m_data[set][w] = r.data;
        m_dirty[set][w] = (r.op == OP_WRITE);
        clear_flips(location(set, w));
        m_plru[set] = plru_touch(m_plru[set], 3'(w));
      end
      default: ;
    endcase
  endfunction

  // requests act on a set, and on the configuration, in the order they were sent
  function automatic void execute(llc_tb_request r);
    for (int i = 0; i < out_q.size(); i++) begin
      if (out_q[i] == r) break;
      if (!out_q[i].executed &&
          (out_q[i].op == OP_CONFIG || r.op == OP_CONFIG || out_q[i].addr[7:0] == r.addr[7:0])) begin
        execute_one(out_q[i]);
      end
    end
    execute_one(r);
  endfunction

  //--------------------------------------------------------------------------
  // scoreboard
  //--------------------------------------------------------------------------

  function automatic llc_tb_request main_owner(logic [39:0] addr);
    llc_tb_request r;
    for (int i = 0; i < out_q.size(); i++) begin
      r = out_q[i];
      if (!r.main_done && ((r.op == OP_CONFIG) ? 40'd0 : r.addr) == addr) return r;
    end
    return null;
  endfunction

  function automatic llc_tb_request evict_owner(logic [39:0] victim);
    llc_tb_request r;
    for (int i = 0; i < out_q.size(); i++) begin
      r = out_q[i];
      if ((r.op == OP_WRITE || r.op == OP_FILL) && r.addr[7:0] == victim[7:0] && !r.evict_done) begin
        if (!r.executed) execute(r);
        if (r.evict_expected) return r;
      end
    end
    return null;
  endfunction

  function automatic void retire(llc_tb_request r);
    if (!r.main_done || (r.evict_expected && !r.evict_done)) return;
    for (int i = 0; i < out_q.size(); i++) begin
      if (out_q[i] == r) begin
        out_q.delete(i);
        break;
      end
    end
  endfunction

  function automatic void squashed_beat(logic [63:0] h, longint at);
    llc_tb_request r;
    if (h[2:0] == RSP_EVICT) begin
      fail($sformatf("EVICT beat squashed: %s", header_text(h)));
      return;
    end
    r = main_owner(h[44:5]);
    if (r == null) begin
      fail($sformatf("squashed beat for no outstanding request: %s", header_text(h)));
      return;
    end
    if (r.first_beat_cycle < 0) r.first_beat_cycle = at;
    if (!r.fwd) fail($sformatf("beat squashed with forwarding disabled: %s", r.text()));
    r.squashes++;
    if (trace) $display("[cycle %0d] squash %s", at + 1, r.text());
    if (r.squashes > 1) fail($sformatf("replay beat squashed (pass %0d): %s", r.squashes, r.text()));
    if (at - r.send_cycle < 8) fail($sformatf("beat in cycle %0d of %s", at - r.send_cycle, r.text()));
    resolve_first_pass(r);
    if (!r.first_pass_error) begin
      fail($sformatf("beat squashed with no error in its set or line: %s, beat %s", r.text(), header_text(h)));
    end
  endfunction

  function automatic void final_beat(logic [63:0] h, logic [511:0] d, longint at);
    llc_tb_request r;
    longint latency;
    int min_latency;
    if (h[2:0] == RSP_EVICT) begin
      r = evict_owner(h[44:5]);
      if (r == null) begin
        fail($sformatf("EVICT with no WRITE or FILL that evicts in its set: %s", header_text(h)));
        return;
      end
      if (h !== r.evict_header) begin
        fail($sformatf("EVICT for %s: got %s, expected %s", r.text(), header_text(h),
                       header_text(r.evict_header)));
      end else if (h[4] && r.evict_data_check && d !== r.evict_data) begin
        fail($sformatf("EVICT line of %h for %s differs from the model", h[44:5], r.text()));
      end
      if (!h[4] && d !== '0) fail($sformatf("EVICT without a line carries data: %s", header_text(h)));
      latency = at - r.send_cycle;
      if (latency < 10) fail($sformatf("EVICT in cycle %0d of %s", latency, r.text()));
      if (r.isolated && !r.first_pass_error && latency != 10) begin
        fail($sformatf("uncontended EVICT in cycle %0d, not 10: %s", latency, r.text()));
      end
      r.evict_done = 1'b1;
      retire(r);
      return;
    end

    r = main_owner(h[44:5]);
    if (r == null) begin
      fail($sformatf("beat for no outstanding request: %s", header_text(h)));
      return;
    end
    if (!r.executed) execute(r);
    if (r.first_beat_cycle < 0) r.first_beat_cycle = at;
    if (h !== r.main_header) begin
      fail($sformatf("beat for %s: got %s, expected %s", r.text(), header_text(h), header_text(r.main_header)));
    end else if (h[4] && r.main_data_check && d !== r.main_data) begin
      fail($sformatf("line of the DATA beat for %s differs from the model", r.text()));
    end
    if (!h[4] && d !== '0) fail($sformatf("beat without a line carries data: %s", header_text(h)));
    if (r.squashes != int'(r.fwd && r.first_pass_error)) begin
      fail($sformatf("%0d squashed beats before the last beat of %s (error on first pass %0d)", r.squashes,
                     r.text(), r.first_pass_error));
    end
    // a CONFIG that switches forwarding may send its own beat under either setting
    min_latency = r.fwd ? 8 : 9;
    if (r.op == OP_CONFIG && r.header[3]) min_latency = 8;
    if (r.first_beat_cycle - r.send_cycle < min_latency) begin
      fail($sformatf("first beat in cycle %0d of %s", r.first_beat_cycle - r.send_cycle, r.text()));
    end
    latency = at - r.send_cycle;
    if (r.isolated && !r.first_pass_error && latency != (r.fwd ? 8 : 9) &&
        !(r.op == OP_CONFIG && latency == (r.header[3] ? 8 : 9))) begin
      fail($sformatf("uncontended beat in cycle %0d, not %0d: %s", latency, r.fwd ? 8 : 9, r.text()));
    end
    if (r.measured) begin
      if (h[2:0] != RSP_DATA || r.squashes != 0) fail($sformatf("measured read is no clean hit: %s", r.text()));
      if (meas_first < 0) meas_first = at;
      meas_last = at;
      meas_beats++;
      if (latency > max_hit_latency) max_hit_latency = int'(latency);
    end
    r.main_done = 1'b1;
    r.main_cycle = at;
    retire(r);
    if (flip_on_done && r == flip_request) begin
      flip_on_done = 1'b0;
      data_fault(r.addr, flip_mask, '0, 1'b0);
    end
  endfunction

  //--------------------------------------------------------------------------
  // error records
  //--------------------------------------------------------------------------

  // Records of different requests may leave in either order when they were made close together,
  // so an older record counts as dropped only when it was made well before the one taken.
  function automatic void match_records();
    taken_record_t g;
    int p;
    bit lost;
    bit skipped;
    while (got_recs.size() > 0) begin
      g = got_recs[0];
      p = -1;
      for (int i = rec_next; i < exp_recs.size(); i++) begin
        if (!exp_recs[i].matched && exp_recs[i].kind == int'(g.data[1:0]) && exp_recs[i].set == int'(g.data[10:3]) &&
            exp_recs[i].way == int'(g.data[13:11]) && exp_recs[i].codeword == int'(g.data[16:14]) &&
            int'(g.data[31:24]) >= exp_recs[i].count_low && int'(g.data[31:24]) <= exp_recs[i].count) begin
          p = i;
          break;
        end
      end
      if (p < 0) begin
        // a request still in flight may yet explain the record, and its own watchdog speaks first
        if (cycle - g.cycle > 600 && (out_q.size() == 0 || cycle - g.cycle > REQUEST_TIMEOUT + 100)) begin
          fail($sformatf("unexpected error record %h (kind %0d set %0d way %0d codeword %0d count %0d lost %0d)%s",
                         g.data, g.data[1:0], g.data[10:3], g.data[13:11], g.data[16:14], g.data[31:24], g.data[2],
                         (rec_next < exp_recs.size()) ? $sformatf(", next expected kind %0d set %0d way %0d codeword %0d count %0d",
                         exp_recs[rec_next].kind, exp_recs[rec_next].set, exp_recs[rec_next].way,
                         exp_recs[rec_next].codeword, exp_recs[rec_next].count) : ""));
          void'(got_recs.pop_front());
          continue;
        end
        break;
      end
      void'(got_recs.pop_front());
      if (g.data[23:17] != 7'd0) fail($sformatf("error record %h has reserved bits set", g.data));
      if (exp_recs[p].forbidden && g.cycle > exp_recs[p].forbid_after) begin
        fail($sformatf("error record %h from before the RAS reset sent after it", g.data));
      end
      // a record that was surely dropped makes lost 1; one that may have gone earlier leaves it open
      exp_recs[p].matched = 1'b1;
      lost = 1'b0;
      skipped = 1'b0;
      for (int i = rec_next; i < p; i++) begin
        if (!exp_recs[i].matched && exp_recs[i].made_cycle < exp_recs[p].made_cycle - 40) begin
          if (!exp_recs[i].may_drop) begin
            fail($sformatf("error record kind %0d set %0d count %0d missing before %h", exp_recs[i].kind,
                           exp_recs[i].set, exp_recs[i].count, g.data));
          end
          exp_recs[i].matched = 1'b1;
          skipped = 1'b1;
          if (exp_recs[i].forbidden) lost = 1'b1;
        end
      end
      if (!lost_unknown && lost && !g.data[2]) begin
        fail($sformatf("error record %h has lost = 0 after records were dropped", g.data));
      end
      if (!lost_unknown && !(lost_allowed_from >= 0 && g.cycle >= lost_allowed_from) && !skipped && g.data[2]) begin
        fail($sformatf("error record %h has lost = 1 with no record dropped", g.data));
      end
      lost_unknown = 1'b0;
      if (lost_allowed_from >= 0 && g.cycle >= lost_allowed_from) lost_allowed_from = -1;
      while (rec_next < exp_recs.size() && exp_recs[rec_next].matched) rec_next++;
    end
  endfunction

  function automatic int records_owed();
    int n;
    n = 0;
    for (int i = rec_next; i < exp_recs.size(); i++) n += int'(!exp_recs[i].may_drop && !exp_recs[i].matched);
    return n;
  endfunction

  //--------------------------------------------------------------------------
  // core reset as the bench sees it: lost requests, lost credits, a fresh model
  //--------------------------------------------------------------------------

  function automatic void core_reset_model();
    send_q.delete();
    out_q.delete();
    beat_pending = 1'b0;
    link_seen = 1'b0;
    req_credits = 0;
    credits_since_link = 0;
    sent_since_link = 0;
    grant_pending = 0;
    granted_since_link = 0;
    beats_since_link = 0;
    for (int i = 0; i < 64; i++) return_pipe[i] = 0;
    for (int i = rec_next; i < exp_recs.size(); i++) begin
      exp_recs[i].may_drop = 1'b1;
      lost_unknown = 1'b1;
    end
    model_reset();
  endfunction

  //--------------------------------------------------------------------------
  // mesh: drive in the middle of each cycle, then look at what the slice sent
  //--------------------------------------------------------------------------

  function automatic void drive_cycle();
    llc_tb_request r;
    int slot;
    logic [63:0] junk;
    req_valid = 1'b0;
    if (hold_inputs) begin
      req_header = held_header;
      req_data = held_data;
    end else if (junk_inputs) begin
      req_header = rand64();
      req_data = rand512();
    end else begin
      req_header = '0;
      req_data = '0;
    end
    if (link_seen && send_q.size() > 0 && req_credits > 0 && !hold_send &&
        cycle >= last_send_cycle + longint'(send_q[0].gap)) begin
      r = send_q.pop_front();
      req_valid = 1'b1;
      req_header = r.header;
      req_data = r.data;
      held_header = r.header;
      held_data = r.data;
      req_credits--;
      sent_since_link++;
      if (first_send_after_link < 0) first_send_after_link = cycle;
      r.send_cycle = cycle;
      r.fwd = send_fwd;
      if (r.op == OP_CONFIG && !(r.header[4] && m_allocated)) send_fwd = r.header[3];
      out_q.push_back(r);
      last_send_cycle = cycle;
      if (trace) $display("[cycle %0d] send %s", cycle, r.text());
    end else if (junk_link_low && !link_seen && req_link_ready !== 1'b1) begin
      junk = rand64();
      req_valid = rand_bit();
      req_header = request_header(OP_READ, junk[39:0], 3'd0, 16'd0);
    end

    rsp_credit = 1'b0;
    slot = int'(cycle % 64);
    if (link_seen) begin
      grant_pending += return_pipe[slot];
      return_pipe[slot] = 0;
      if (rsp_pause > 0) rsp_pause--;
      if (grant_pending > 0 && rsp_pause == 0 && granted_since_link - beats_since_link < MAX_RSP_CREDITS) begin
        rsp_credit = 1'b1;
        grant_pending--;
        granted_since_link++;
      end
    end else if (junk_link_low && req_link_ready !== 1'b1) begin
      rsp_credit = rand_bit();
    end
  endfunction

  function automatic void monitor_cycle();
    int delay;
    if (!judge) return;

    // core reset and the sweep
    if (edges_since_release == 0) begin
      if (rsp_squash !== 1'b1) fail("rsp_squash is not 1 during the core reset");
      if (rsp_valid !== 1'b0) fail("rsp_valid during the core reset");
      if (req_credit !== 1'b0) fail("req_credit during the core reset");
      if (req_link_ready !== 1'b0) fail("req_link_ready during the core reset");
      beat_pending = 1'b0;
      return;
    end
    if (edges_since_release <= 3) begin
      if (rsp_valid !== 1'b0) fail("rsp_valid as the core reset ends");
      if (req_credit !== 1'b0) fail("req_credit as the core reset ends");
      if (req_link_ready !== 1'b0) fail("req_link_ready as the core reset ends");
      beat_pending = 1'b0;
      return;
    end
    if (!link_seen) begin
      if (req_link_ready === 1'b1) begin
        if (edges_since_release < SWEEP_CYCLES) begin
          fail($sformatf("req_link_ready rose %0d cycles after the reset, before the sweep ended",
                         edges_since_release));
        end
        link_seen = 1'b1;
        link_up_cycle = cycle;
        first_credit_cycle = -1;
        first_send_after_link = -1;
        credits_since_link = 0;
        sent_since_link = 0;
        granted_since_link = 0;
        beats_since_link = 0;
        grant_pending = rsp_initial;
      end else begin
        if (req_link_ready !== 1'b0) fail("req_link_ready unknown");
        if (rsp_valid !== 1'b0) fail("beat while req_link_ready is low");
        if (req_credit !== 1'b0) fail("req_credit while req_link_ready is low");
        if (rsp_squash !== 1'b0) fail("rsp_squash out of reset while req_link_ready is low");
        if (edges_since_release == SWEEP_CYCLES + 40) fail("req_link_ready still low 40 cycles after the sweep");
        return;
      end
    end else if (req_link_ready !== 1'b1) begin
      fail("req_link_ready fell outside a core reset");
    end

    // request credits
    if (req_credit === 1'b1) begin
      credits_since_link++;
      req_credits++;
      if (first_credit_cycle < 0) first_credit_cycle = cycle;
      if (credits_since_link > QUEUE_CREDITS + sent_since_link) begin
        fail($sformatf("request credit overrun: %0d credits for %0d requests", credits_since_link, sent_since_link));
      end
    end else if (req_credit !== 1'b0) begin
      fail("req_credit unknown");
    end

    // last cycle's beat, void or good
    if (beat_pending) begin
      if (rsp_squash === 1'b1) squashed_beat(beat_header, beat_cycle);
      else if (rsp_squash === 1'b0) final_beat(beat_header, beat_data, beat_cycle);
      else fail("rsp_squash unknown after a beat");
      beat_pending = 1'b0;
    end else if (rsp_squash !== 1'b0) begin
      fail("rsp_squash without a beat in the cycle before");
    end

    // this cycle's beat
    if (rsp_valid === 1'b1) begin
      beats_since_link++;
      if (beats_since_link > granted_since_link) begin
        fail($sformatf("beat %0d sent with %0d response credits granted", beats_since_link, granted_since_link));
      end
      if (rsp_auto) begin
        delay = rsp_return_delay + ((rsp_return_jitter > 0) ? rand_below(rsp_return_jitter + 1) : 0);
        return_pipe[int'((cycle + longint'(delay)) % 64)]++;
      end
      if (trace) $display("[cycle %0d] beat %s", cycle, header_text(rsp_header));
      beat_pending = 1'b1;
      beat_header = rsp_header;
      beat_data = rsp_data;
      beat_cycle = cycle;
      if (^rsp_header === 1'bx) fail("response header unknown during a beat");
      if (reset_on_beat && rsp_header[2:0] == RSP_DATA && rsp_header[44:5] == reset_beat_addr) begin
        reset_on_beat = 1'b0;
        reset_fired = 1'b1;
        rst_n = 1'b0;
        core_reset_model();
      end
    end else if (rsp_valid !== 1'b0) begin
      fail("rsp_valid unknown");
    end

    // nothing waits for ever
    foreach (out_q[i]) begin
      if (cycle - out_q[i].send_cycle > REQUEST_TIMEOUT) begin
        fatal($sformatf("no final beat for %s (slice holds %0d response credits by the mesh's count)", out_q[i].text(),
                        granted_since_link - beats_since_link));
      end
    end
    match_records();
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (started) begin
      drive_cycle();
      monitor_cycle();
      if (cycle > max_cycles) fatal($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
    end
    ->tick_ev;
  end

  //--------------------------------------------------------------------------
  // RAS controller: valid/ready, records, resets
  //--------------------------------------------------------------------------

  always @(negedge ras_clk) begin
    taken_record_t g;
    bit quiet;
    ras_cycle++;
    case (ras_ready_mode)
      0:       ras_err_ready = 1'b1;
      1:       ras_err_ready = 1'b0;
      default: ras_err_ready = rand_bit();
    endcase
    if (started && ras_judge && judge) begin
      // records are taken normally until ras_err_valid falls, and one taken at that edge counts
      quiet = ras_edges_in_reset >= ras_fall_edge || ras_core_edges_in_reset >= core_fall_edge;
      if (quiet) begin
        if (ras_err_valid !== 1'b0) begin
          fail($sformatf("ras_err_valid high after ras_clk edge %0d of a reset", ras_edges_in_reset > 0
                         ? ras_edges_in_reset : ras_core_edges_in_reset));
        end
      end else if (ras_released_once && ras_edges_since_release != 1 && ras_core_edges_since_release != 1) begin
        if (ras_err_valid !== 1'b0 && ras_err_valid !== 1'b1) fail("ras_err_valid unknown");
        if (prev_ras_valid && !prev_ras_ready) begin
          if (ras_err_valid !== 1'b1) fail("ras_err_valid dropped before the record was taken");
          else if (ras_err_data !== prev_ras_data) fail("ras_err_data changed before the record was taken");
        end
        if (ras_err_valid === 1'b1 && ras_err_ready) begin
          if (trace) $display("[cycle %0d] record %h kind %0d set %0d way %0d codeword %0d count %0d lost %0d", cycle,
                              ras_err_data, ras_err_data[1:0], ras_err_data[10:3], ras_err_data[13:11],
                              ras_err_data[16:14], ras_err_data[31:24], ras_err_data[2]);
          g.data = ras_err_data;
          g.cycle = cycle;
          got_recs.push_back(g);
          if (got_total == taken_at_release) first_taken_after = ras_cycle;
          got_total++;
        end
      end
      prev_ras_valid = (ras_err_valid === 1'b1);
      prev_ras_ready = ras_err_ready;
      prev_ras_data = ras_err_data;
    end
    ->ras_tick_ev;
  end

  //--------------------------------------------------------------------------
  // helpers for the runs
  //--------------------------------------------------------------------------

  task automatic cycles(int n);
    repeat (n) @(tick_ev);
  endtask

  function automatic llc_tb_request send(logic [63:0] header, logic [511:0] data = '0, int gap = 1,
                                         bit exact = 1'b0);
    llc_tb_request r;
    r = new(next_id, header, data);
    next_id++;
    r.gap = gap;
    r.isolated = exact;
    send_q.push_back(r);
    return r;
  endfunction

  task automatic wait_idle(int limit = 6000);
    longint start;
    start = cycle;
    while (send_q.size() != 0 || out_q.size() != 0 || beat_pending) begin
      if (cycle - start > limit) begin
        if (out_q.size() > 0) fatal($sformatf("still waiting for %s", out_q[0].text()));
        else fatal($sformatf("%0d requests never sent (credits %0d, link %0d)", send_q.size(), req_credits, link_seen));
      end
      cycles(1);
    end
    cycles(4);
    if (link_seen && req_credits != QUEUE_CREDITS) begin
      fail($sformatf("idle slice with %0d request credits returned, not %0d", req_credits, QUEUE_CREDITS));
    end
  endtask

  task automatic wait_request(llc_tb_request r, int limit = 3000);
    longint start;
    start = cycle;
    while (!(r.main_done && (!r.evict_expected || r.evict_done))) begin
      if (cycle - start > limit) begin
        fatal($sformatf("still waiting for %s (slice holds %0d response credits by the mesh's count)", r.text(),
                        granted_since_link - beats_since_link));
      end
      cycles(1);
    end
  endtask

  // one request into an idle slice, whose beats then have exact cycles
  task automatic isolated(logic [63:0] header, logic [511:0] data = '0);
    llc_tb_request r;
    wait_idle();
    r = send(header, data, 1, 1'b1);
    wait_idle();
  endtask

  // the write buffers drain and nothing is left in flight
  task automatic settle();
    wait_idle();
    cycles(24);
  endtask

  task automatic wait_records(int limit = 3000);
    longint start;
    start = cycle;
    while (records_owed() > 0 || got_recs.size() > 0) begin
      if (cycle - start > limit) begin
        if (records_owed() > 0) fail($sformatf("%0d error records never arrived (next kind %0d set %0d count %0d)",
                                               records_owed(), exp_recs[rec_next].kind, exp_recs[rec_next].set,
                                               exp_recs[rec_next].count));
        break;
      end
      cycles(1);
    end
  endtask

  // Both resets must be held for eight cycles of the slower clock (ras_clk is 4 ns here).
  function automatic int reset_cycles();
    return int'($ceil(8.0 * (period_ns > 4.0 ? period_ns : 4.0) / period_ns));
  endfunction

  function automatic int ras_reset_ticks();
    return int'($ceil(8.0 * (period_ns > 4.0 ? period_ns : 4.0) / 4.0));
  endfunction

  task automatic core_reset(int extra = 0);
    @(tick_ev);
    rst_n = 1'b0;
    core_reset_model();
    cycles(reset_cycles() + extra);
    rst_n = 1'b1;
  endtask

  task automatic wait_link(int limit = 400);
    longint start;
    start = cycle;
    while (!link_seen) begin
      if (cycle - start > limit) fatal("req_link_ready never rose");
      cycles(1);
    end
  endtask

  // address of line number index in a set, with the wanted slice hash
  function automatic logic [39:0] line_addr(int set, int index, logic [5:0] hash);
    logic [39:0] a;
    logic [31:0] mix;
    mix = 32'(index) * 32'h0254_5F49 + 32'h0123_4567;
    a = {mix[25:0], 6'd0, 8'(set)};
    a[13:8] = slice_hash(a) ^ hash;
    return a;
  endfunction

  // another line of the same set whose hash misses the slice
  function automatic logic [39:0] misrouted(logic [39:0] addr);
    return line_addr(int'(addr[7:0]), rand_below(11), cfg_hash ^ 6'(1 + rand_below(63)));
  endfunction

  function automatic logic [39:0] line(int set, int index);
    return line_addr(set, index, cfg_hash);
  endfunction

  function automatic logic [15:0] core_bit(int core);
    return 16'(1) << core;
  endfunction

  function automatic logic [63:0] read_request(logic [39:0] addr, int core);
    return request_header(OP_READ, addr, 3'd0, 16'(core));
  endfunction

  function automatic logic [63:0] read_unique_request(logic [39:0] addr, int core);
    return request_header(OP_READ_UNIQUE, addr, 3'd0, 16'(core));
  endfunction

  function automatic logic [63:0] write_request(logic [39:0] addr, logic [2:0] state, logic [15:0] vector);
    return request_header(OP_WRITE, addr, state, vector);
  endfunction

  function automatic logic [63:0] fill_request(logic [39:0] addr, logic [2:0] state, logic [15:0] vector);
    return request_header(OP_FILL, addr, state, vector);
  endfunction

  function automatic logic [63:0] update_request(logic [39:0] addr, logic [2:0] state, logic [15:0] vector);
    return request_header(OP_UPDATE, addr, state, vector);
  endfunction

  function automatic logic [63:0] config_request(bit fwd, logic [7:0] tag_threshold = 8'd1,
                                                 logic [7:0] data_threshold = 8'd1, bit hash_write = 1'b0,
                                                 logic [5:0] hash_id = 6'd0);
    return config_header(fwd, hash_write, hash_id, tag_threshold, data_threshold);
  endfunction

  function automatic int way_of(logic [39:0] addr);
    int w;
    w = lookup(int'(addr[7:0]), addr[39:8]);
    if (w < 0) fatal($sformatf("bench: line %h is not in the model", addr));
    return w;
  endfunction

  //--------------------------------------------------------------------------
  // fault injection through the memory models
  //--------------------------------------------------------------------------

  function automatic void tag_flip(int set, int way, logic [63:0] mask);
    llc_mem_fault_pkg::inject_flip($sformatf("u_tag_array.g_way[%0d].u_sram.u_ram", way), set, {64'd0, mask});
    m_tag_flips[set][way] += $countones(mask);
  endfunction

  function automatic void data_fault(logic [39:0] addr, logic [511:0] line_mask, logic [63:0] check_mask,
                                     bit stuck);
    int set;
    int way;
    int bank;
    int index;
    int row;
    int half;
    int loc;
    string path;
    logic [511:0] data_mask;
    logic [63:0]  check_bits;
    set = int'(addr[7:0]);
    way = way_of(addr);
    bank = set % 4;
    index = (set / 4) * 8 + way;
    row = index / 2;
    half = index % 2;
    loc = location(set, way);
    for (int m = 0; m < 4; m++) begin
      if (line_mask[128 * m +: 128] != '0) begin
        path = $sformatf("u_bank%0d.u_data_array.g_pair[%0d].u_half%0d.u_ram", bank, m, half);
        if (stuck) llc_mem_fault_pkg::inject_stuck(path, row, line_mask[128 * m +: 128]);
        else llc_mem_fault_pkg::inject_flip(path, row, line_mask[128 * m +: 128]);
      end
    end
    if (check_mask != '0) begin
      path = $sformatf("u_bank%0d.u_data_array.g_check[%0d].u_sram.u_ram", bank, half);
      if (stuck) llc_mem_fault_pkg::inject_stuck(path, row, {64'd0, check_mask});
      else llc_mem_fault_pkg::inject_flip(path, row, {64'd0, check_mask});
    end
    // new entries are built aside, because a write to a missing key may create it before the read
    data_mask = line_mask;
    check_bits = check_mask;
    if (stuck) begin
      if (f_data_stuck.exists(loc)) data_mask ^= f_data_stuck[loc];
      if (f_check_stuck.exists(loc)) check_bits ^= f_check_stuck[loc];
      f_data_stuck[loc] = data_mask;
      f_check_stuck[loc] = check_bits;
    end else begin
      if (f_data_flip.exists(loc)) data_mask ^= f_data_flip[loc];
      if (f_check_flip.exists(loc)) check_bits ^= f_check_flip[loc];
      f_data_flip[loc] = data_mask;
      f_check_flip[loc] = check_bits;
    end
  endfunction

  function automatic void clear_stuck();
    llc_mem_fault_pkg::clear_stuck();
    f_data_stuck.delete();
    f_check_stuck.delete();
  endfunction

  // line bit of data bit j of codeword c, and the check-macro bit of check bit k
  function automatic logic [511:0] data_bit(int codeword, int j);
    return 512'(1) << (8 * j + codeword);
  endfunction

  function automatic logic [63:0] check_bit(int codeword, int k);
    return 64'(1) << (8 * k + codeword);
  endfunction

  // a single tag error in a set, found by a read of one of its lines
  task automatic tag_error_event(int set, int index);
    tag_flip(set, rand_below(8), 64'(1) << rand_below(64));
    void'(send(read_request(line(set, index), 1)));
  endtask

  // a set filled in way order by lines index .. index+count-1
  task automatic fill_set(int set, int index, int count, bit dirty);
    for (int i = 0; i < count; i++) begin
      if (dirty) void'(send(write_request(line(set, index + i), 3'd1, core_bit(i)), rand512()));
      else void'(send(fill_request(line(set, index + i), 3'd1, core_bit(i)), rand512()));
    end
    wait_idle();
  endtask

  //--------------------------------------------------------------------------
  // runs
  //--------------------------------------------------------------------------

  // sustained read hits spread over the banks, for throughput, latency and power
  task automatic run_workload();
    real gbps;
    junk_inputs = 1'b0;
    rsp_initial = 24;
    rsp_return_delay = 1;
    for (int i = 0; i < 512; i++) begin
      void'(send(fill_request(line(i % 256, i / 256), 3'd1, 16'h0009), rand512()));
    end
    wait_idle();
    cycles(8);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 512; i++) begin
        llc_tb_request r;
        r = send(read_request(line(i % 256, i / 256), 3));
        r.measured = 1'b1;
      end
    end
    wait_idle();
    if (meas_beats < 2) begin
      fail("no measured beats");
      return;
    end
    gbps = 64.0 * real'(meas_beats) / (real'(meas_last - meas_first + 1) * period_ns);
    $display("FIGURE read_gbps %0.2f", gbps);
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    $display("workload: %0d beats in %0d cycles", meas_beats, meas_last - meas_first + 1);
    if (gbps < 57.6) fail($sformatf("read_gbps %0.2f below 57.6", gbps));
    if (max_hit_latency > 8) fail($sformatf("hit_latency_cycles %0d above 8", max_hit_latency));
  endtask

  // random traffic over a small pool of lines, so requests meet on lines, sets and banks
  task automatic run_random(bit fwd);
    int sets [12];
    int pick;
    int set;
    int core;
    int op_pick;
    logic [39:0] a;
    logic [63:0] h;
    logic [2:0] state;
    bit cfg_fwd_next;
    rsp_initial = 12 + rand_below(20);
    rsp_return_delay = 1;
    rsp_return_jitter = 8;
    ras_ready_mode = 2;
    for (int i = 0; i < 12; i++) sets[i] = 4 * (3 + 17 * i) + (i % 4);
    cfg_fwd_next = fwd;
    if (!fwd) isolated(config_request(1'b0));
    for (int n = 0; n < 2400; n++) begin
      set = sets[rand_below(12)];
      a = (rand_below(10) == 0) ? line(rand_below(256), 100 + rand_below(100000)) : line(set, rand_below(11));
      core = rand_below(16);
      state = 3'(1 + rand_below(7));
      op_pick = rand_below(100);
      if (op_pick < 30) h = read_request(a, core);
      else if (op_pick < 40) h = read_unique_request(a, core);
      else if (op_pick < 58) h = write_request(a, state, 16'(rand64()));
      else if (op_pick < 68) h = update_request(a, (rand_below(2) == 0) ? 3'd0 : state, 16'(rand64()));
      else if (op_pick < 88) h = fill_request(a, state, 16'(rand64()));
      else if (op_pick < 92) h = read_request(misrouted(a), core);
      else if (op_pick < 94) h = write_request(misrouted(a), state, 16'(rand64()));
      else if (op_pick < 96) h = request_header(3'(6 + rand_below(2)), a, state, 16'(rand64()));
      else if (op_pick < 97) h = write_request(a, 3'd0, 16'(rand64()));
      else if (op_pick < 98) h = fill_request(a, 3'd0, 16'(rand64()));
      else begin
        if (fwd) cfg_fwd_next = !cfg_fwd_next;
        h = config_request(cfg_fwd_next);
      end
      void'(send(h, rand512(), (rand_below(4) == 0) ? 1 + rand_below(8) : 1));
      if (rand_below(200) == 0) rsp_pause = 10 + rand_below(40);
      while (send_q.size() > 6) cycles(1);
    end
    wait_idle();
  endtask

  // tag errors of one, two and three bits, with forwarding on and off
  task automatic run_tag_errors();
    int s;
    logic [39:0] x;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) isolated(config_request(1'b0));
      s = (pass == 0) ? 37 : 102;
      fill_set(s, 0, 3, 1'b0);
      fill_set(s, 3, 2, 1'b1);
      settle();

      // single bit in another way's tag
      tag_flip(s, 1, 64'(1) << 7);
      isolated(read_request(line(s, 2), 4));
      isolated(read_request(line(s, 1), 5));

      // single bit in the state field, the own way
      tag_flip(s, 0, 64'(1) << 33);
      isolated(read_unique_request(line(s, 0), 6));

      // single check bit, then a write of that line
      tag_flip(s, 3, 64'(1) << 60);
      isolated(write_request(line(s, 3), 3'd2, core_bit(9)), rand512());
      isolated(read_request(line(s, 3), 9));

      // single bit in an invalid way, then an allocation
      tag_flip(s, 6, 64'(1) << 40);
      isolated(fill_request(line(s, 5), 3'd1, core_bit(2)), rand512());
      isolated(read_request(line(s, 5), 2));

      // double error, found by a read
      tag_flip(s, 2, (64'(1) << 3) | (64'(1) << 45));
      isolated(read_request(line(s, 2), 7));
      isolated(read_request(line(s, 2), 8));

      // double error in check bits, found by an update
      tag_flip(s, 4, (64'(1) << 52) | (64'(1) << 63));
      isolated(update_request(line(s, 4), 3'd3, 16'hA5A5));
      isolated(read_request(line(s, 4), 1));

      // triple error in another way: the request ends in ERROR and that way's line is gone
      tag_flip(s, 3, (64'(1) << 1) | (64'(1) << 20) | (64'(1) << 55));
      isolated(read_request(line(s, 0), 3));
      isolated(read_request(line(s, 3), 3));
      isolated(read_request(line(s, 0), 3));

      // triple error in the way of the written line
      tag_flip(s, 1, (64'(1) << 0) | (64'(1) << 31) | (64'(1) << 50));
      isolated(write_request(line(s, 1), 3'd1, core_bit(4)), rand512());
      isolated(read_request(line(s, 1), 4));

      // tag bit of line x flipped: the write must find x after correction, not allocate a second way
      x = line(s, 0);
      tag_flip(s, way_of(x), 64'(1) << 0);
      isolated(write_request(x, 3'd1, core_bit(11)), rand512());
      isolated(read_request(x, 12));
      isolated(update_request(x, 3'd0, 16'd0));
      isolated(read_request(x, 12));

      // two faulty ways in one set, one squash and two records
      tag_flip(s, 0, 64'(1) << 17);
      tag_flip(s, 5, (64'(1) << 9) | (64'(1) << 10));
      isolated(read_request(line(s, 5), 1));
      isolated(read_request(line(s, 2), 1));

      // a faulty set among traffic to other sets
      settle();
      tag_flip(s, 2, 64'(1) << 21);
      for (int i = 0; i < 12; i++) begin
        void'(send(read_request(line(s + 1 + i, 0), 1)));
        if (i == 5) void'(send(read_request(line(s, 2), 13)));
      end
      wait_idle();
      isolated(read_request(line(s, 2), 14));
    end
  endtask

  // data errors: corrected, uncorrectable, stuck, and on eviction, with forwarding on and off
  task automatic run_data_errors();
    int s;
    int gap_first;
    logic [39:0] x;
    logic [39:0] victim;
    gap_first = 1;
    void'($value$plusargs("gap=%d", gap_first));
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) isolated(config_request(1'b0));
      s = (pass == 0) ? 41 : 86;
      fill_set(s, 0, 8, 1'b1);
      settle();

      // single data bit: corrected in the replay, then scrubbed
      x = line(s, 2);
      data_fault(x, data_bit(4, 12), '0, 1'b0);
      isolated(read_request(x, 3));
      isolated(read_request(x, 4));

      // single check bit on a read for ownership
      x = line(s, 3);
      data_fault(x, '0, check_bit(5, 3), 1'b0);
      isolated(read_unique_request(x, 6));
      isolated(read_request(x, 6));

      // single errors in two codewords: one record, the lowest codeword
      x = line(s, 1);
      data_fault(x, data_bit(6, 40) | data_bit(3, 2), '0, 1'b0);
      isolated(read_request(x, 1));
      isolated(read_request(x, 1));

      // double error in one codeword: poisoned, and again until the line is written
      x = line(s, 4);
      data_fault(x, data_bit(2, 0) | data_bit(2, 50), '0, 1'b0);
      isolated(read_request(x, 5));
      isolated(read_request(x, 5));
      isolated(write_request(x, 3'd1, core_bit(5)), rand512());
      settle();
      isolated(read_request(x, 5));

      // one stuck bit: corrected on every read
      x = line(s, 5);
      data_fault(x, data_bit(6, 10), '0, 1'b1);
      isolated(read_request(x, 2));
      isolated(read_request(x, 2));
      clear_stuck();

      // two stuck bits in one codeword: poisoned, and still after a write
      x = line(s, 6);
      data_fault(x, data_bit(1, 0) | data_bit(1, 33), '0, 1'b1);
      isolated(read_request(x, 2));
      isolated(write_request(x, 3'd1, core_bit(2)), rand512());
      settle();
      isolated(read_request(x, 2));
      clear_stuck();
      settle();

      // dirty victim with a single error leaves corrected, the new line is not overwritten
      victim = way_addr(s, int'(plru_victim(m_plru[s])));
      data_fault(victim, data_bit(0, 63), '0, 1'b0);
      isolated(fill_request(line(s, 20), 3'd1, core_bit(1)), rand512());
      settle();
      isolated(read_request(line(s, 20), 1));

      // dirty victim with a double error leaves poisoned
      isolated(write_request(way_addr(s, int'(plru_victim(m_plru[s]))), 3'd1, core_bit(3)), rand512());
      settle();
      victim = way_addr(s, int'(plru_victim(m_plru[s])));
      data_fault(victim, data_bit(7, 5) | data_bit(7, 6), '0, 1'b0);
      isolated(write_request(line(s, 21), 3'd2, core_bit(4)), rand512());
      settle();
      isolated(read_request(line(s, 21), 4));

      // a tag error and a data error found close together, at every spacing
      s = 150 + 2 * pass;
      fill_set(s, 0, 1, 1'b0);
      fill_set(s + 1, 0, 1, 1'b0);
      for (int gap = gap_first; gap <= 16; gap++) begin
        settle();
        tag_flip(s, 3, 64'(1) << gap);
        data_fault(line(s + 1, 0), data_bit(gap % 8, gap), '0, 1'b0);
        void'(send(read_request(line(s, 0), 1), '0, 1));
        void'(send(read_request(line(s + 1, 0), 1), '0, gap));
        wait_idle();
      end
    end

    // Every bit of every codeword. Each read has one error in each of the eight codewords, at
    // position (p + 9c) mod 72, so 72 reads reach all 576 data and check bits. A line comes back
    // every eighth read, and a scrub that was missed or wrote bad check bits then shows up as a
    // second error in a codeword.
    isolated(config_request(1'b1));
    for (int b = 0; b < 4; b++) fill_set(160 + b, 0, 2, 1'b1);
    settle();
    for (int p = 0; p < 72; p++) begin
      logic [511:0] line_mask;
      logic [63:0]  check_mask;
      int           position;
      line_mask = '0;
      check_mask = '0;
      for (int c = 0; c < 8; c++) begin
        position = (p + 9 * c) % 72;
        if (position < 64) line_mask |= data_bit(c, position);
        else check_mask |= check_bit(c, position - 64);
      end
      x = line(160 + p % 4, (p / 4) % 2);
      data_fault(x, line_mask, check_mask, 1'b0);
      isolated(read_request(x, 1));
      settle();
    end

    // the record names the lowest failing codeword, for each codeword in turn
    for (int k = 0; k < 8; k++) begin
      x = line(160 + k % 4, k / 4);
      data_fault(x, data_bit(k, 7 * k + 3) | ((k < 7) ? data_bit(7, 60 - k) : '0), (k < 6) ? check_bit(6, k) : '0,
                 1'b0);
      isolated(read_request(x, 1));
      settle();
    end
    for (int k = 0; k < 8; k++) isolated(read_request(line(160 + k % 4, k / 4), 2));
  endtask

  // configuration packets: hash ID window, forwarding in mid-traffic, thresholds, refused requests
  task automatic run_config();
    logic [39:0] x;
    logic [39:0] y;
    logic [5:0]  old_hash;

    // hash ID while no line has been allocated
    isolated(config_request(1'b1, 8'd1, 8'd1, 1'b1, 6'h15));
    isolated(read_request(line(10, 0), 1));
    isolated(read_request(line_addr(10, 0, 6'h00), 1));
    isolated(config_request(1'b1, 8'd1, 8'd1, 1'b1, 6'h2A));
    isolated(read_request(line_addr(10, 1, 6'h15), 1));

    // after the first allocation the hash ID is locked, and nothing of the refused packet applies
    x = line(10, 2);
    isolated(write_request(x, 3'd1, core_bit(1)), rand512());
    old_hash = cfg_hash;
    isolated(config_request(1'b0, 8'd0, 8'd0, 1'b1, 6'h33));
    isolated(read_request(x, 2));
    isolated(read_request(line_addr(10, 3, 6'h33), 1));
    isolated(config_request(1'b1, 8'd1, 8'd1, 1'b1, old_hash));
    isolated(read_request(x, 3));

    // refused requests change nothing
    y = line_addr(10, 2, old_hash ^ 6'h01);
    isolated(read_request(y, 1));
    isolated(read_unique_request(line_addr(11, 2, old_hash ^ 6'h3F), 1));
    isolated(write_request(line_addr(12, 2, old_hash ^ 6'h10), 3'd1, 16'h1), rand512());
    isolated(update_request(line_addr(10, 2, old_hash ^ 6'h20), 3'd1, 16'h1));
    isolated(fill_request(line_addr(13, 2, old_hash ^ 6'h02), 3'd1, 16'h1), rand512());
    isolated(request_header(3'd6, x, 3'd1, 16'h1), rand512());
    isolated(request_header(3'd7, x, 3'd1, 16'h1), rand512());
    isolated(write_request(line(14, 0), 3'd0, 16'h3), rand512());
    isolated(fill_request(x, 3'd0, 16'h3), rand512());
    isolated(read_request(line(14, 0), 1));
    isolated(read_request(x, 4));

    // forwarding switched in mid-traffic, both ways
    for (int i = 0; i < 32; i++) void'(send(fill_request(line(64 + i, 0), 3'd1, 16'hFFFF), rand512()));
    wait_idle();
    for (int i = 0; i < 32; i++) begin
      void'(send(read_request(line(64 + i, 0), 5)));
      if (i == 10) void'(send(config_request(1'b0)));
      if (i == 20) void'(send(config_request(1'b1)));
    end
    wait_idle();
    isolated(config_request(1'b0));
    isolated(read_request(line(64, 0), 6));
    isolated(read_request(line(65, 1), 6));
    isolated(write_request(line(66, 1), 3'd2, core_bit(6)), rand512());
    isolated(config_request(1'b1));
    isolated(read_request(line(66, 1), 6));

    // thresholds: a record every second tag error and every third data error
    isolated(config_request(1'b1, 8'd2, 8'd3));
    for (int i = 0; i < 4; i++) begin
      settle();
      tag_flip(64 + i, 0, 64'(1) << (5 + i));
      isolated(read_request(line(64 + i, 0), 1));
    end
    for (int i = 0; i < 3; i++) begin
      settle();
      data_fault(line(68 + i, 0), data_bit(i, 7), '0, 1'b0);
      isolated(read_request(line(68 + i, 0), 1));
    end

    // threshold 0: no records for corrected errors, uncorrectable ones still reported
    isolated(config_request(1'b1, 8'd0, 8'd0));
    settle();
    tag_flip(72, 0, 64'(1) << 12);
    isolated(read_request(line(72, 0), 1));
    settle();
    data_fault(line(73, 0), data_bit(5, 9), '0, 1'b0);
    isolated(read_request(line(73, 0), 1));
    settle();
    tag_flip(74, 3, 64'h7);
    isolated(read_request(line(74, 0), 1));
    settle();
    data_fault(line(75, 0), data_bit(5, 9) | data_bit(5, 19), '0, 1'b0);
    isolated(read_request(line(75, 0), 1));
    isolated(config_request(1'b1, 8'd1, 8'd1));
    settle();
    tag_flip(76, 0, 64'(1) << 12);
    isolated(read_request(line(76, 0), 1));
  endtask

  // core reset alone in mid-traffic: full queue, beats in flight, a bad beat on the port
  task automatic run_core_reset();
    logic [39:0] bad;
    logic [39:0] held [$];
    llc_tb_request r;
    llc_tb_request first;
    longint granted;

    for (int i = 0; i < 24; i++) begin
      held.push_back(line(4 * i + 1, 0));
      if (i % 3 == 0) void'(send(write_request(held[i], 3'd1, 16'h0003), rand512()));
      else void'(send(fill_request(held[i], 3'd1, 16'h0003), rand512()));
    end
    wait_idle();
    isolated(config_request(1'b1, 8'd1, 8'd0));
    settle();
    bad = held[5];
    data_fault(bad, data_bit(3, 20), '0, 1'b0);

    // credits run out behind the bad read, so the queue fills
    rsp_auto = 1'b0;
    granted = longint'(granted_since_link - beats_since_link);
    for (int i = 0; i < granted - 2; i++) void'(send(read_request(held[6 + (i % 18)], 1)));
    void'(send(read_request(bad, 2)));
    void'(send(read_request(held[0], 2)));
    void'(send(write_request(held[1], 3'd2, 16'h0004), rand512()));
    for (int i = 0; i < 10; i++) void'(send(read_request(held[2 + i], 3)));
    reset_on_beat = 1'b1;
    reset_beat_addr = bad;
    while (!reset_fired) cycles(1);
    if (req_credits != 0) fail($sformatf("queue not full at the reset: %0d credits left", req_credits));
    junk_link_low = 1'b1;
    cycles(reset_cycles());
    rst_n = 1'b1;

    // the link comes back with full credits; the first request goes in the first cycle allowed
    rsp_auto = 1'b1;
    foreach (held[i]) void'(send(read_request(held[i], 1)));
    wait_link();
    junk_link_low = 1'b0;
    wait_idle();
    if (first_send_after_link != first_credit_cycle + 1) begin
      fail($sformatf("first request after the link rose went in cycle %0d, first credit in %0d",
                     first_send_after_link, first_credit_cycle));
    end

    // defaults again: forwarding on, hash ID writable, data records at every error
    isolated(read_request(held[0], 1));
    isolated(config_request(1'b1, 8'd1, 8'd1, 1'b1, 6'd0));
    isolated(fill_request(held[3], 3'd1, 16'h1), rand512());
    settle();
    data_fault(held[3], data_bit(1, 1), '0, 1'b0);
    isolated(read_request(held[3], 1));

    // a second reset while the sweep runs, then a single response credit
    rsp_auto = 1'b0;
    rsp_initial = 1;
    core_reset(5);
    junk_link_low = 1'b1;
    cycles(100);
    core_reset();
    wait_link();
    junk_link_low = 1'b0;
    cycles(12);
    if (credits_since_link != QUEUE_CREDITS) begin
      fail($sformatf("%0d request credits after the link rose, not 6", credits_since_link));
    end
    first = send(read_request(held[4], 1));
    r = send(read_request(held[5], 1));
    cycles(60);
    if (!first.main_done) fail("request with one response credit got no beat");
    if (r.main_done) fail("a beat was sent beyond the single response credit");
    grant_pending += 1;
    wait_idle();
    rsp_auto = 1'b1;
    grant_pending += 20;
    isolated(read_request(held[4], 1));
  endtask

  // RAS reset alone with records in flight and a toggling ready
  task automatic run_ras_reset();
    int taken_before;
    int made_before;
    longint released;
    taken_before = 0;
    released = 0;
    fill_set(200, 0, 2, 1'b0);
    for (int i = 0; i < 40; i++) begin
      void'(send(fill_request(line(4 * i + 2, 0), 3'd1, 16'h0001), rand512()));
    end
    wait_idle();
    settle();
    ras_ready_mode = 2;
    for (int i = 0; i < 40; i++) begin
      tag_error_event(4 * i + 2, 0);
      if (i == 14) begin
        // records wait in the FIFO, one more error is found during the reset
        @(ras_tick_ev);
        ras_rst_n = 1'b0;
        ras_drop_window = 1'b1;
        for (int k = 0; k < 4; k++) begin
          err_count[k] = 0;
          err_count_low[k] = 0;
          err_since[k] = 0;
        end
        ras_ready_mode = 2;
        made_before = exp_recs.size();
        for (int k = rec_next; k < made_before; k++) exp_recs[k].may_drop = 1'b1;
        // records may still be taken up to the fourth ras_clk edge, and none after it
        repeat (4) @(ras_tick_ev);
        for (int k = rec_next; k < made_before; k++) begin
          exp_recs[k].forbidden = 1'b1;
          exp_recs[k].forbid_after = cycle;
        end
        repeat (ras_reset_ticks() + 2 - 4) @(ras_tick_ev);
        ras_rst_n = 1'b1;
        lost_allowed_from = cycle;
        ras_ready_mode = 0;
        taken_before = got_total;
        taken_at_release = got_total;
        released = ras_cycle;
        tag_error_event(4 * 40 + 2, 0);
      end
      if (i == 15 && got_total == taken_before) fail("no error record taken after the RAS reset ended");
      if (i == 15 && first_taken_after - released > 40) begin
        fail($sformatf("first record after the RAS reset taken %0d RAS cycles after it ended",
                       first_taken_after - released));
      end
      wait_idle();
      if (i == 10) ras_ready_mode = 1;
      if (i == 17) ras_drop_window = 1'b0;
      if (i == 25) ras_ready_mode = 2;
    end
    wait_idle();
    wait_records();
  endtask

  // the slice spends every response credit it holds, on misses
  task automatic use_up_credits();
    int n;
    while (grant_pending > 0) cycles(1);
    wait_idle();
    n = granted_since_link - beats_since_link;
    for (int i = 0; i < n; i++) void'(send(read_request(line(250, 1000 + i), 1)));
    wait_idle();
  endtask

  // response-credit starvation, the two-credit reservation of writes, and RAS backpressure
  task automatic run_credits();
    llc_tb_request a;
    llc_tb_request b;
    int kept;

    // a single credit, then one more at a time
    grant_pending += 1;
    a = send(read_request(line(30, 0), 1));
    b = send(read_request(line(31, 0), 1));
    cycles(60);
    if (!a.main_done || b.main_done) fail("one response credit did not give exactly one beat");
    grant_pending += 1;
    wait_idle();

    // a FILL needs two credits, and hands back the one its EVICT did not use
    grant_pending += 1;
    a = send(fill_request(line(32, 0), 3'd1, 16'h1), rand512());
    cycles(60);
    if (a.main_done) fail("FILL issued with a single response credit");
    grant_pending += 1;
    wait_request(a);
    a = send(read_request(line(32, 0), 2));
    cycles(60);
    if (!a.main_done) fail("the credit that the FILL did not use was not given back");
    wait_idle();

    // a WRITE that evicts uses both
    grant_pending += 16;
    fill_set(33, 0, 8, 1'b1);
    use_up_credits();
    grant_pending += 2;
    a = send(write_request(line(33, 9), 3'd1, 16'h2), rand512());
    wait_request(a);
    b = send(read_request(line(33, 9), 2));
    cycles(60);
    if (b.main_done) fail("beat sent after an evicting WRITE used both credits");
    grant_pending += 1;
    wait_idle();

    // a few credits for many reads: the queue fills and stays full
    for (int i = 0; i < 12; i++) void'(send(fill_request(line(40 + i, 0), 3'd1, 16'h1), rand512()));
    grant_pending += 31;
    use_up_credits();
    grant_pending += 3;
    for (int i = 0; i < 12; i++) void'(send(read_request(line(40 + i, 0), 1)));
    cycles(80);
    if (out_q.size() + send_q.size() != 9) begin
      fail($sformatf("%0d reads outstanding with 3 credits for 12, not 9", out_q.size() + send_q.size()));
    end
    if (req_credits != 0) fail($sformatf("%0d request credits held while the queue should be full", req_credits));
    grant_pending += 31;
    use_up_credits();

    // 31 credits at once
    grant_pending += 31;
    for (int i = 0; i < 40; i++) void'(send(read_request(line(40 + (i % 12), 0), 1)));
    cycles(160);
    if (out_q.size() + send_q.size() != 9) begin
      fail($sformatf("31 credits gave %0d beats for 40 reads", 40 - out_q.size() - send_q.size()));
    end
    grant_pending += 9;
    wait_idle();

    // 16 credits returned at once keep one beat a cycle
    rsp_auto = 1'b1;
    rsp_return_delay = 1;
    grant_pending += 16 - (granted_since_link - beats_since_link);
    cycles(40);
    for (int i = 0; i < 64; i++) void'(send(fill_request(line(128 + i, 0), 3'd1, 16'h2), rand512()));
    wait_idle();
    meas_first = -1;
    meas_beats = 0;
    for (int i = 0; i < 256; i++) begin
      a = send(read_request(line(128 + (i % 64), 0), 1));
      a.measured = 1'b1;
    end
    wait_idle();
    if (real'(meas_beats) < 0.97 * real'(meas_last - meas_first + 1)) begin
      fail($sformatf("16 response credits gave %0d beats in %0d cycles", meas_beats, meas_last - meas_first + 1));
    end

    // RAS backpressure: eight records wait, the rest are lost and the next says so
    settle();
    ras_ready_mode = 1;
    for (int i = 0; i < 11; i++) begin
      tag_error_event(128 + i, 0);
      wait_idle();
      cycles(10);
      if (i >= 8) exp_recs[exp_recs.size() - 1].may_drop = 1'b1;
      if (i >= 9) begin
        exp_recs[exp_recs.size() - 1].forbidden = 1'b1;
        exp_recs[exp_recs.size() - 1].forbid_after = 0;
      end
    end
    cycles(100);
    ras_ready_mode = 0;
    cycles(200);
    // the FIFO keeps 8, and the RAS port register may hold one more
    kept = 0;
    for (int i = exp_recs.size() - 11; i < exp_recs.size(); i++) kept += int'(exp_recs[i].matched);
    if (kept != 8 && kept != 9) fail($sformatf("%0d of 11 records kept under backpressure, expected 8 or 9", kept));
    tag_error_event(140, 0);
    wait_idle();
    wait_records();
    ras_ready_mode = 2;
    for (int i = 0; i < 6; i++) begin
      tag_error_event(141 + i, 0);
      wait_idle();
    end
    wait_records();

    // forwarding on: the squashed beat spends the only credit, and the replay waits in issue for the next
    rsp_auto = 1'b0;
    use_up_credits();
    grant_pending += 2;
    isolated(fill_request(line(61, 0), 3'd1, 16'h1), rand512());
    use_up_credits();
    settle();
    data_fault(line(61, 0), data_bit(3, 7), '0, 1'b0);
    grant_pending += 1;
    a = send(read_request(line(61, 0), 1));
    cycles(60);
    if (a.main_done) fail($sformatf("replay of %s sent its beat with no response credit", a.text()));
    grant_pending += 1;
    wait_request(a, 400);

    // forwarding off: a first pass dropped for an error sends no beat, so one credit carries the request
    rsp_auto = 1'b0;
    use_up_credits();
    grant_pending += 3;
    isolated(config_request(1'b0));
    isolated(fill_request(line(60, 0), 3'd1, 16'h1), rand512());
    use_up_credits();
    settle();
    data_fault(line(60, 0), data_bit(2, 2), '0, 1'b0);
    grant_pending += 1;
    a = send(read_request(line(60, 0), 1));
    wait_request(a, 400);
    rsp_auto = 1'b1;
    grant_pending += 16;
  endtask

  // directed cases from the design review, each with the case it covers
  task automatic run_review();
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    int s;
    int w;

    // R1: READ_UNIQUE by core A, then READ by core B sees state unique and vector {A}
    x = line(5, 0);
    isolated(fill_request(x, 3'd1, 16'h0000), rand512());
    isolated(read_unique_request(x, 4));
    isolated(read_request(x, 9));

    // R2: two FILLs of one line leave one way with the second FILL's state and vector
    x = line(6, 0);
    isolated(fill_request(x, 3'd1, core_bit(1)), rand512());
    isolated(fill_request(x, 3'd3, core_bit(2)), rand512());
    isolated(read_request(x, 2));
    isolated(update_request(x, 3'd0, 16'd0));
    isolated(read_request(x, 2));
    void'(send(fill_request(x, 3'd1, core_bit(1)), rand512()));
    void'(send(fill_request(x, 3'd2, core_bit(5)), rand512()));
    void'(send(read_request(x, 6)));
    wait_idle();

    // R3: same-set pairs at spacings 1 to 5, on other lines and on one line
    fill_set(9, 0, 8, 1'b0);
    for (int gap = 1; gap <= 5; gap++) begin
      void'(send(read_request(line(9, gap), 1), '0, 1));
      void'(send(read_request(line(9, gap + 1), 2), '0, gap));
      wait_idle();
      void'(send(write_request(line(9, gap), 3'd1, core_bit(gap)), rand512(), 1));
      void'(send(read_request(line(9, gap), 3), '0, gap));
      wait_idle();
      void'(send(fill_request(line(9, 20 + gap), 3'd1, core_bit(gap)), rand512(), 1));
      void'(send(write_request(line(9, 30 + gap), 3'd2, core_bit(gap)), rand512(), gap));
      void'(send(read_request(line(9, 20 + gap), 4), '0, gap));
      wait_idle();
      void'(send(write_request(line(9, 40 + gap), 3'd1, core_bit(7)), rand512(), 1));
      void'(send(update_request(line(9, 40 + gap), 3'd2, core_bit(8)), '0, gap));
      void'(send(read_unique_request(line(9, 40 + gap), 9), '0, 1));
      wait_idle();
    end

    // R4: single tag-bit error in the way of line X, then WRITE X and READ X
    settle();
    x = line(9, 45);
    tag_flip(9, way_of(x), 64'(1) << 2);
    void'(send(write_request(x, 3'd1, core_bit(3)), rand512()));
    void'(send(read_request(x, 4)));
    wait_idle();
    isolated(update_request(x, 3'd0, 16'd0));
    isolated(read_request(x, 4));

    // R5: double data error, triple tag error and a stuck bit each end within two passes
    fill_set(13, 0, 4, 1'b1);
    settle();
    data_fault(line(13, 0), data_bit(0, 3) | data_bit(0, 4), '0, 1'b0);
    isolated(read_request(line(13, 0), 1));
    tag_flip(13, 2, 64'h0000_0000_0000_0111);
    isolated(read_request(line(13, 1), 1));
    data_fault(line(13, 3), '0, check_bit(6, 2), 1'b1);
    isolated(read_request(line(13, 3), 1));
    isolated(read_request(line(13, 3), 1));
    clear_stuck();

    // R8: a CONFIG that changes the hash ID after a WRITE gets ERROR
    isolated(config_request(1'b1, 8'd1, 8'd1, 1'b1, 6'h07));
    isolated(read_request(line(13, 0), 1));

    // S1: data error on READ_UNIQUE of a line shared by cores 1 and 2
    x = line(17, 0);
    isolated(fill_request(x, 3'd1, 16'h0006), rand512());
    settle();
    data_fault(x, data_bit(5, 5), '0, 1'b0);
    isolated(read_unique_request(x, 3));
    isolated(read_request(x, 4));

    // S2: FILL evicting a dirty line with a single-bit data error; the new line is not scrubbed over
    s = 21;
    fill_set(s, 0, 8, 1'b1);
    settle();
    y = way_addr(s, int'(plru_victim(m_plru[s])));
    data_fault(y, data_bit(2, 9), '0, 1'b0);
    z = line(s, 10);
    isolated(fill_request(z, 3'd1, core_bit(1)), rand512());
    isolated(read_request(z, 1));
    settle();
    isolated(read_request(z, 1));

    // S3: forwarding off, FILL evicting a dirty line in bank 0, then a READ hit in bank 0 two cycles later
    fill_set(24, 0, 8, 1'b1);
    isolated(fill_request(line(28, 0), 3'd1, core_bit(2)), rand512());
    isolated(config_request(1'b0));
    void'(send(fill_request(line(24, 12), 3'd1, core_bit(1)), rand512(), 1));
    void'(send(read_request(line(28, 0), 3), '0, 2));
    wait_idle();
    void'(send(write_request(line(24, 13), 3'd1, core_bit(1)), rand512(), 1));
    void'(send(read_request(line(24, 12), 3), '0, 2));
    wait_idle();
    isolated(config_request(1'b1));

    // S4: a scrub and a WRITE race for the last write-buffer entry of bank 1, whose entries the
    // reads around them keep from draining
    for (int i = 0; i < 16; i++) void'(send(fill_request(line(4 * i + 129, 0), 3'd1, core_bit(1)), rand512()));
    wait_idle();
    for (int pending = 0; pending <= 3; pending++) begin
      for (int late = 0; late < 3; late++) begin
        settle();
        scrub_must = 1'b0;
        x = line(129, 0);
        data_fault(x, data_bit(pending + late, 11), '0, 1'b0);
        for (int i = 0; i < 40; i++) begin
          void'(send(read_request(line(4 * (4 + (i % 11)) + 129, 0), 1)));
          if (i >= 2 && i < 2 + pending) begin
            void'(send(write_request(line(4 * (i - 1) + 129, 0), 3'd1, core_bit(1)), rand512()));
          end
          if (i == 6) void'(send(read_request(x, 1)));
          if (i == 6 + 2 * late) void'(send(write_request(line(4 * 15 + 129, 0), 3'd1, core_bit(1)), rand512()));
          if (i == 20 + late) void'(send(write_request(x, 3'd1, core_bit(1)), rand512()));
        end
        wait_idle();
        settle();
        isolated(read_request(x, 1));
        for (int i = 1; i < 4; i++) isolated(read_request(line(4 * i + 129, 0), 1));
        isolated(read_request(line(4 * 15 + 129, 0), 1));
        scrub_must = 1'b1;
      end
    end

    // S5: UPDATE to invalid of a dirty line, then a FILL of the same set evicts nothing
    s = 33;
    fill_set(s, 0, 8, 1'b1);
    x = way_addr(s, int'(plru_victim(m_plru[s])));
    isolated(update_request(x, 3'd0, 16'd0));
    isolated(fill_request(line(s, 9), 3'd1, core_bit(1)), rand512());
    isolated(fill_request(line(s, 10), 3'd1, core_bit(1)), rand512());
    isolated(read_request(x, 1));

    // S6: three WRITEs ending in ERROR (triple tag errors) in bank 2, then more writes there
    for (int i = 0; i < 3; i++) begin
      settle();
      s = 4 * (20 + i) + 2;
      tag_flip(s, i, 64'h0000_0000_0001_0101);
      isolated(write_request(line(s, 0), 3'd1, core_bit(1)), rand512());
    end
    for (int i = 0; i < 8; i++) void'(send(write_request(line(4 * (30 + i) + 2, 0), 3'd1, core_bit(2)), rand512()));
    wait_idle();
    for (int i = 0; i < 8; i++) void'(send(read_request(line(4 * (30 + i) + 2, 0), 3)));
    for (int i = 0; i < 3; i++) void'(send(read_request(line(4 * (20 + i) + 2, 0), 3)));
    wait_idle();

    // reads of a line still in the write buffer, kept there by back-to-back reads of its bank; the
    // writes keep state and vector, so no tag write opens an idle bank cycle for the drain. The read
    // at i = 8 finds the first WRITE's entry, the later ones the entry of the second.
    for (int i = 0; i < 16; i++) void'(send(fill_request(line(4 * i + 1, 3), 3'd1, core_bit(1)), rand512()));
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      x = line(4 * round + 1, 3);
      void'(send(write_request(x, 3'd1, core_bit(1)), rand512()));
      for (int i = 0; i < 40; i++) begin
        void'(send(read_request(line(4 * (3 + (i % 13)) + 1, 3), 1)));
        if (i == 8 || i == 22 || i == 30) void'(send(read_request(x, 1)));
        if (i == 10 + round) void'(send(write_request(x, 3'd1, core_bit(1)), rand512()));
      end
      wait_idle();
      isolated(read_request(x, 6));
    end

    write_buffer_entries(0);
    write_buffer_entries(1);
    write_buffer_entries(3);
  endtask

  // Write-buffer entries of one bank under back-to-back reads, which keep the entries from draining.
  // Writes that keep state and vector take the entries in turn and are read back from them, next to
  // scrubs and unused scrub reservations. Reads after the buffer has drained show what was written
  // to the array.
  task automatic write_buffer_entries(int bank);
    logic [39:0] e;
    int held;
    int kind;
    int base;
    int victim_set;
    base = 192 + bank;
    for (int i = 0; i < 16; i++) void'(send(fill_request(line(base + 4 * i, 6), 3'd1, core_bit(1)), rand512()));
    wait_idle();
    e = line(base + 60, 6);
    for (int round = 0; round < 8; round++) begin
      // writes into the buffer, and the error that the read of e finds: 0 data, 1 tag, 2 none
      case (round)
        0, 1, 2: begin held = round;     kind = 0; end
        3, 4:    begin held = 3;         kind = 2; end
        default: begin held = round - 5; kind = 1; end
      endcase
      settle();
      if (kind == 0) data_fault(e, data_bit((round + bank) % 8, 5 + 9 * round), '0, 1'b0);
      if (kind == 1) tag_flip(base + 60, 1 + round % 7, 64'(1) << (3 * round + bank));
      for (int i = 0; i < 44; i++) begin
        void'(send(read_request(line(base + 4 * (3 + (i % 12)), 6), 1)));
        if (i >= 2 && i < 2 + held) begin
          void'(send(write_request(line(base + 4 * (i - 2), 6), 3'd1, core_bit(1)), (round % 2 == 0) ? '1 : rand512()));
        end
        if (i == 6) void'(send(read_request(e, 1)));
        if (i >= 20 && i < 20 + held) void'(send(read_request(line(base + 4 * (i - 20), 6), 1)));
        if (i == 40) void'(send(read_request(e, 1)));
      end
      wait_idle();
      settle();
      for (int i = 0; i < held; i++) isolated(read_request(line(base + 4 * i, 6), 1));
      isolated(read_request(e, 1));
    end

    // Neighbouring reads that replay, where a correctable line is scrubbed and an uncorrectable
    // one frees its reservation unwritten. The scrubbed lines are read again from the buffer and
    // from the array. error[k] of line k: 0 not read, 1 one bad bit, 2 two in a codeword.
    for (int g = 0; g < 4; g++) begin
      logic [39:0] scrubbed [3];
      int          error [3];
      case (g)
        0:       begin error[0] = 1; error[1] = 1; error[2] = 0; end
        1:       begin error[0] = 1; error[1] = 2; error[2] = 1; end
        2:       begin error[0] = 1; error[1] = 1; error[2] = 2; end
        default: begin error[0] = 2; error[1] = 1; error[2] = 1; end
      endcase
      for (int k = 0; k < 3; k++) begin
        scrubbed[k] = line(base + 4 * k, 7 + g);
        void'(send(fill_request(scrubbed[k], 3'd1, core_bit(1)), rand512()));
      end
      settle();
      for (int k = 0; k < 3; k++) begin
        if (error[k] == 1) data_fault(scrubbed[k], data_bit((g + 3 * k) % 8, 11 * k + g), '0, 1'b0);
        if (error[k] == 2) data_fault(scrubbed[k], data_bit(k, 20) | data_bit(k, 40 + g), '0, 1'b0);
      end
      for (int i = 0; i < 48; i++) begin
        void'(send(read_request(line(base + 4 * (3 + (i % 12)), 6), 1)));
        for (int k = 0; k < 3; k++) begin
          if (i == 6 && error[k] != 0) void'(send(read_request(scrubbed[k], 1)));
          if (i == 36 + k && error[k] == 1) void'(send(read_request(scrubbed[k], 1)));
        end
      end
      wait_idle();
      settle();
      for (int k = 0; k < 3; k++) isolated(read_request(scrubbed[k], 1));
    end

    // A WRITE that evicts a dirty line reads the victim and commits its own line in one command,
    // a corrected read without a scrub. Its entry is taken until the line is written, and WRITEs
    // follow it at each spacing, behind reads that keep the bank busy.
    victim_set = 128 + bank;
    fill_set(victim_set, 0, 8, 1'b1);
    for (int gap = 4; gap <= 16; gap++) begin
      settle();
      for (int i = 0; i < 28; i++) begin
        void'(send(read_request(line(base + 4 * (3 + (i % 12)), 6), 1)));
        if (i == 2) void'(send(write_request(line(victim_set, 20 + gap), 3'd1, core_bit(1)), rand512()));
        if (i >= 2 + gap && i < 5 + gap) begin
          void'(send(write_request(line(base + 4 * (i - 2 - gap), 6), 3'd1, core_bit(1)), rand512()));
        end
      end
      wait_idle();
      settle();
      isolated(read_request(line(victim_set, 20 + gap), 1));
      for (int k = 0; k < 3; k++) isolated(read_request(line(base + 4 * k, 6), 1));
    end

    // A read replays after a tag error in its set and reserves an entry for a scrub that finds
    // nothing to correct. A data bit of its line flips in the array right after the replay's beat,
    // while reads keep the bank busy. The reservation writes nothing back, so the next read of the
    // line must still find that error.
    e = line(base + 8, 28);
    isolated(fill_request(e, 3'd1, core_bit(1)), rand512());
    settle();
    tag_flip(base + 8, (way_of(e) + 3) % 8, 64'(1) << (40 + bank));
    flip_request = send(read_request(e, 1));
    flip_mask = data_bit((bank + 5) % 8, 50);
    flip_on_done = 1'b1;
    for (int i = 0; i < 40; i++) void'(send(read_request(line(base + 4 * (3 + (i % 12)), 6), 1)));
    wait_idle();
    settle();
    if (flip_on_done) fail($sformatf("no final beat for the read of %h before its data fault", e));
    isolated(read_request(e, 1));

    // A read of an uncorrectable line replays behind two WRITEs whose first pass meets a tag error
    // and which keep entries 0 and 1 for their replays. Its reservation of entry 2 goes unused and
    // must be freed, because the scrub in the case n = 2 below needs that entry.
    e = line(base + 12, 15);
    isolated(fill_request(e, 3'd1, core_bit(1)), rand512());
    settle();
    data_fault(e, data_bit((bank + 1) % 8, 44) | data_bit((bank + 1) % 8, 45), '0, 1'b0);
    for (int k = 0; k < 2; k++) tag_flip(base + 4 * (1 + k), 7, 64'(1) << (20 + k));
    void'(send(read_request(e, 1)));
    for (int k = 0; k < 2; k++) begin
      void'(send(write_request(line(base + 4 * (1 + k), 6), 3'd1, core_bit(1)), rand512()));
    end
    wait_idle();
    settle();
    for (int k = 0; k < 2; k++) isolated(read_request(line(base + 4 * (1 + k), 6), 1));

    // A read that replays after a data error, followed by WRITEs of its bank whose first pass
    // meets a tag error. The WRITEs keep their entries for their own replays, which come after
    // the read's, so the scrub of the read takes entry n.
    for (int n = 0; n < 3; n++) begin
      e = line(base + 12, 12 + n);
      isolated(fill_request(e, 3'd1, core_bit(1)), rand512());
      settle();
      data_fault(e, data_bit((n + bank) % 8, 30 + n), '0, 1'b0);
      for (int k = 0; k < n; k++) tag_flip(base + 4 * (1 + k), 7, 64'(1) << (9 + k + n));
      void'(send(read_request(e, 1)));
      for (int k = 0; k < n; k++) begin
        void'(send(write_request(line(base + 4 * (1 + k), 6), 3'd1, core_bit(1)), rand512()));
      end
      wait_idle();
      settle();
      isolated(read_request(e, 1));
      for (int k = 0; k < n; k++) isolated(read_request(line(base + 4 * (1 + k), 6), 1));
    end

    // As above with one WRITE, so the scrub takes entry 1 while entry 0 holds the line that the
    // WRITE's replay commits. Reads keep the bank busy after the replays, and a WRITE among them,
    // at each spacing, must find another entry than 0 until that line is written.
    for (int late = 0; late < 4; late++) begin
      e = line(base + 12, 16 + late);
      isolated(fill_request(e, 3'd1, core_bit(1)), rand512());
      settle();
      data_fault(e, data_bit((bank + late) % 8, 17 + late), '0, 1'b0);
      tag_flip(base + 4, 7, 64'(1) << (30 + late));
      void'(send(read_request(e, 1)));
      void'(send(write_request(line(base + 4, 6), 3'd1, core_bit(1)), rand512()));
      for (int i = 0; i < 32; i++) begin
        void'(send(read_request(line(base + 4 * (3 + (i % 12)), 6), 1)));
        if (i == 10 + 3 * late) void'(send(write_request(line(base, 6), 3'd1, core_bit(1)), rand512()));
      end
      wait_idle();
      settle();
      isolated(read_request(e, 1));
      isolated(read_request(line(base + 4, 6), 1));
      isolated(read_request(line(base, 6), 1));
    end

    // A replayed read takes entry 0 for its scrub, and two WRITEs that waited behind it take
    // entries 1 and 2. Then come, at each spacing, a WRITE that evicts a dirty line, whose command
    // reads and so opens no drain cycle, and a WRITE right behind it. The scrub result frees only
    // its own entry, so no WRITE is given an entry whose line is still to be written.
    for (int gap = 0; gap < 6; gap++) begin
      e = line(base + 12, 20 + gap);
      isolated(fill_request(e, 3'd1, core_bit(1)), rand512());
      settle();
      data_fault(e, data_bit((bank + gap + 3) % 8, 25 + gap), '0, 1'b0);
      void'(send(read_request(e, 1)));
      void'(send(write_request(line(base, 6), 3'd1, core_bit(1)), rand512(), 10));
      void'(send(write_request(line(base + 60, 6), 3'd1, core_bit(1)), rand512()));
      for (int i = 0; i < 32; i++) begin
        void'(send(read_request(line(base + 4 * (3 + (i % 12)), 6), 1)));
        if (i == 2 + gap) begin
          void'(send(write_request(line(victim_set, 60 + gap), 3'd1, core_bit(1)), rand512()));
          void'(send(write_request(line(base + 4, 6), 3'd1, core_bit(1)), rand512()));
        end
      end
      wait_idle();
      settle();
      isolated(read_request(e, 1));
      isolated(read_request(line(victim_set, 60 + gap), 1));
      for (int k = 0; k < 2; k++) isolated(read_request(line(base + 4 * k, 6), 1));
      isolated(read_request(line(base + 60, 6), 1));
    end
  endtask

  // order of write-buffer entries in each bank, and entries kept over replays
  task automatic run_write_buffer();
    for (int bank = 0; bank < 4; bank++) begin
      reused_entry_behind_older(bank);
      scrub_between_commits(bank);
      entries_taken_at_replay(bank);
      scrub_under_idle_index(bank);
    end
  endtask

  // Three WRITEs take the entries of a bank in turn, and reads behind them keep the third waiting
  // after the first two are written. A WRITE that evicts a dirty line then takes entry 0 again,
  // so entry 2 is the older of two waiting entries, and the victim read of its command opens no
  // drain cycle. The reads before it set the spacing. Every line must reach its own index.
  task automatic reused_entry_behind_older(int bank);
    int          victim_set;
    logic [39:0] written [3];
    logic [39:0] evicting;
    victim_set = 4 * 60 + bank;
    for (int k = 0; k < 3; k++) written[k] = line(4 * (50 + k) + bank, 0);
    fill_set(victim_set, 0, 8, 1'b1);
    for (int i = 0; i < 8; i++) void'(send(fill_request(line(4 * (40 + i) + bank, 0), 3'd1, core_bit(1)), rand512()));
    for (int k = 0; k < 3; k++) void'(send(fill_request(written[k], 3'd1, core_bit(1)), rand512()));
    wait_idle();

    for (int gap = 0; gap < 8; gap++) begin
      settle();
      evicting = line(victim_set, 20 + gap);
      for (int k = 0; k < 3; k++) void'(send(write_request(written[k], 3'd1, core_bit(1)), rand512()));
      for (int i = 0; i < gap; i++) void'(send(read_request(line(4 * (40 + i) + bank, 0), 1)));
      void'(send(write_request(evicting, 3'd1, core_bit(1)), rand512()));
      void'(send(read_request(line(4 * 47 + bank, 0), 1)));
      wait_idle();
      settle();
      for (int k = 0; k < 3; k++) isolated(read_request(written[k], 1));
      isolated(read_request(evicting, 1));
    end
  endtask

  // A READ replays after a data error and takes entry 0 for its scrub, and two WRITEs that waited
  // behind the replay take entries 1 and 2. The scrub line enters between the two commits, so the
  // entries are written in the order 1, 0, 2.
  task automatic scrub_between_commits(int bank);
    logic [39:0] x;
    logic [39:0] a;
    logic [39:0] b;
    llc_tb_request r;
    longint start;
    x = line(4 * 10 + bank, 0);
    a = line(4 * 11 + bank, 0);
    b = line(4 * 12 + bank, 0);
    isolated(fill_request(x, 3'd1, core_bit(1)), rand512());
    isolated(fill_request(a, 3'd1, core_bit(1)), rand512());
    isolated(fill_request(b, 3'd1, core_bit(1)), rand512());
    settle();

    data_fault(x, data_bit((bank + 3) % 8, 20 + bank), '0, 1'b0);
    r = send(read_request(x, 1));
    start = cycle;
    while (r.squashes == 0) begin
      if (cycle - start > 100) fatal($sformatf("first pass of %s not squashed", r.text()));
      cycles(1);
    end
    void'(send(write_request(a, 3'd1, core_bit(1)), rand512()));
    void'(send(write_request(b, 3'd1, core_bit(1)), rand512()));
    wait_idle();
    settle();

    isolated(read_request(a, 1));
    isolated(read_request(b, 1));
    isolated(read_request(x, 1));
  endtask

  // Three WRITEs meet tag errors and keep every entry of their bank pending for their replays. Two
  // READs of the bank with data errors, issued with them, replay first and find no entry for a
  // scrub. Each WRITE's replay must still write its own line.
  task automatic entries_taken_at_replay(int bank);
    logic [39:0] y [2];
    logic [39:0] w [3];
    for (int k = 0; k < 2; k++) y[k] = line(4 * (20 + k) + bank, 0);
    for (int k = 0; k < 3; k++) w[k] = line(4 * (24 + k) + bank, 0);
    for (int k = 0; k < 2; k++) isolated(fill_request(y[k], 3'd1, core_bit(1)), rand512());
    for (int k = 0; k < 3; k++) isolated(fill_request(w[k], 3'd1, core_bit(1)), rand512());
    settle();

    for (int k = 0; k < 3; k++) tag_flip(4 * (24 + k) + bank, 3 + k, 64'(1) << (6 + 5 * k + bank));
    for (int k = 0; k < 2; k++) data_fault(y[k], data_bit((bank + 2 * k) % 8, 33 + k), '0, 1'b0);
    scrub_must = 1'b0;
    for (int k = 0; k < 2; k++) void'(send(read_request(y[k], 1)));
    for (int k = 0; k < 3; k++) void'(send(write_request(w[k], 3'd1, core_bit(1)), rand512()));
    wait_idle();
    settle();
    scrub_must = 1'b1;

    for (int k = 0; k < 3; k++) isolated(read_request(w[k], 1));
    for (int k = 0; k < 2; k++) isolated(write_request(y[k], 3'd1, core_bit(1)), rand512());
  endtask

  // Two WRITEs meet tag errors and keep entries 0 and 1 pending for their replays, and a READ of the
  // bank sent behind them finds a data error. The READ replays first and reserves entry 2 for its
  // scrub. The mesh then leaves the READ's header on its pins, which the slice loads as its next
  // candidate, so the bank's command port carries the scrub's own index with no command in the
  // cycles after the reservation. The scrub must still be written, and a later read of the line
  // is clean.
  task automatic scrub_under_idle_index(int bank);
    logic [39:0] y;
    logic [39:0] w [2];
    y = line(4 * 34 + bank, 0);
    for (int k = 0; k < 2; k++) w[k] = line(4 * (35 + k) + bank, 0);
    isolated(fill_request(y, 3'd1, core_bit(1)), rand512());
    for (int k = 0; k < 2; k++) isolated(fill_request(w[k], 3'd1, core_bit(1)), rand512());
    settle();

    for (int k = 0; k < 2; k++) tag_flip(4 * (35 + k) + bank, 2 + k, 64'(1) << (11 + 4 * k + bank));
    data_fault(y, data_bit((bank + 5) % 8, 27), '0, 1'b0);
    hold_inputs = 1'b1;
    for (int k = 0; k < 2; k++) void'(send(write_request(w[k], 3'd1, core_bit(1)), rand512()));
    void'(send(read_request(y, 1)));
    wait_idle();
    settle();
    hold_inputs = 1'b0;

    isolated(read_request(y, 1));
    for (int k = 0; k < 2; k++) isolated(read_request(w[k], 1));
  endtask

  //--------------------------------------------------------------------------
  // main
  //--------------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    ras_rst_n = 1'b0;
    req_valid = 1'b0;
    req_header = '0;
    req_data = '0;
    rsp_credit = 1'b0;
    ras_err_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < 64; i++) return_pipe[i] = 0;
    model_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fwd=%d", fwd_arg));
    trace = $test$plusargs("trace");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < 8; i++) void'(rand64());
    case (test_name)
      "workload": max_cycles = 9000;
      "random":   max_cycles = 12000;
      "review":   max_cycles = 60000;
      default:    max_cycles = 30000;
    endcase
    started = 1'b1;
    cycles(reset_cycles());
    ras_rst_n = 1'b1;
    cycles(2);
    rst_n = 1'b1;
    if (test_name == "credits") begin
      junk_link_low = 1'b1;
      rsp_auto = 1'b0;
      rsp_initial = 0;
    end
    wait_link();
    junk_link_low = 1'b0;
    cycles(8);

    case (test_name)
      "workload":   run_workload();
      "random":     run_random(fwd_arg != 0);
      "tag_errors": run_tag_errors();
      "data_errors": run_data_errors();
      "config":     run_config();
      "core_reset": run_core_reset();
      "ras_reset":  run_ras_reset();
      "credits":    run_credits();
      "review":     run_review();
      "write_buffer": run_write_buffer();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_records();
    cycles(20);
    match_records();
    if (got_recs.size() != 0) fail($sformatf("%0d error records taken that the model did not expect", got_recs.size()));
    $display("run %s: %0d requests, %0d cycles, %0d error records", test_name, next_id, cycle, rec_next);
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s (%0d failures)", first_failure, fail_count);
      $error("BENCH FAIL: %s", first_failure);
      $finish;
    end
  end

endmodule
