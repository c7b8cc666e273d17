// Directed checks of the LLC slice: replacement order, response credits, error records, scrubs
module llc_slice_extra_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] OP_READ        = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_WRITE       = 3'd2;
  localparam logic [2:0] OP_UPDATE      = 3'd3;
  localparam logic [2:0] OP_FILL        = 3'd4;
  localparam logic [2:0] OP_CONFIG      = 3'd5;

  localparam logic [2:0] RSP_DATA  = 3'd0;
  localparam logic [2:0] RSP_MISS  = 3'd1;
  localparam logic [2:0] RSP_ACK   = 3'd2;
  localparam logic [2:0] RSP_EVICT = 3'd3;
  localparam logic [2:0] RSP_ERROR = 3'd4;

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
  string   test_name = "plru";
  longint  cycle = 0;
  longint  max_cycles = 30000;
  int      fail_count = 0;
  bit      started = 1'b0;
  event    tick_ev;
  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= 30) $display("[cycle %0d] FAIL: %s", cycle, msg);
  endfunction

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

  function automatic logic [511:0] rand512();
    logic [511:0] v;
    for (int i = 0; i < 8; i++) v[64 * i +: 64] = rand64();
    return v;
  endfunction

  // clocks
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

  // 4.0 ns, at an offset that never lines up with clk
  initial begin
    ras_clk = 1'b0;
    #(1.3);
    forever begin
      #2.0;
      ras_clk = ~ras_clk;
    end
  end

  //--------------------------------------------------------------------------
  // mesh side
  //--------------------------------------------------------------------------

  typedef struct {
    logic [63:0]  header;
    logic [511:0] data;
  } request_t;

  typedef struct {
    logic [63:0]  header;
    logic [511:0] data;
    longint       at;
  } beat_t;

  request_t send_q[$];
  beat_t    got_q[$];
  int       req_credits = 0;
  bit       link_seen = 1'b0;
  longint   granted = 0;
  longint   beats = 0;
  int       squashes = 0;
  bit       auto_grant = 1'b1;
  int       auto_level = 16;
  int       grant_now = 0;
  bit       beat_pending = 1'b0;
  beat_t    pending_beat;

  // held by the slice, by the mesh's count
  function automatic longint held();
    return granted - beats;
  endfunction

  always @(negedge clk) begin
    request_t r;
    bit       drive_ok;
    cycle++;
    drive_ok = link_seen;
    if (started) begin
      if (cycle > max_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles in run %s", cycle, test_name);
        $fatal(1, "watchdog");
      end

      // outputs of the last edge
      if (link_seen) begin
        if (req_credit === 1'b1) req_credits++;
        if (beat_pending) begin
          if (rsp_squash === 1'b1) squashes++;
          else if (rsp_squash === 1'b0) got_q.push_back(pending_beat);
          else fail("rsp_squash unknown after a beat");
          beat_pending = 1'b0;
        end else if (rsp_squash !== 1'b0) begin
          fail("rsp_squash without a beat before it");
        end
        if (rsp_valid === 1'b1) begin
          beats++;
          if (beats > granted) fail($sformatf("beat %0d with only %0d response credits granted", beats, granted));
          pending_beat.header = rsp_header;
          pending_beat.data = rsp_data;
          pending_beat.at = cycle;
          beat_pending = 1'b1;
        end else if (rsp_valid !== 1'b0) begin
          fail("rsp_valid unknown");
        end
      end else if (req_link_ready === 1'b1) begin
        link_seen = 1'b1;
      end

      // inputs for the next edge
      req_valid = 1'b0;
      req_header = '0;
      req_data = '0;
      rsp_credit = 1'b0;
      if (drive_ok) begin
        if (send_q.size() > 0 && req_credits > 0) begin
          r = send_q.pop_front();
          req_valid = 1'b1;
          req_header = r.header;
          req_data = r.data;
          req_credits--;
        end
        if (grant_now > 0) begin
          rsp_credit = 1'b1;
          grant_now--;
          granted++;
        end else if (auto_grant && held() < longint'(auto_level)) begin
          rsp_credit = 1'b1;
          granted++;
        end
      end
    end
    ->tick_ev;
  end

  task automatic cycles(int n);
    repeat (n) @(tick_ev);
  endtask

  function automatic void send(logic [63:0] header, logic [511:0] data = '0);
    request_t r;
    r.header = header;
    r.data = data;
    send_q.push_back(r);
  endfunction

  //--------------------------------------------------------------------------
  // RAS controller, always ready
  //--------------------------------------------------------------------------

  logic [31:0] rec_q[$];

  always @(negedge ras_clk) begin
    ras_err_ready = 1'b1;
    if (started && rst_n === 1'b1 && ras_rst_n === 1'b1 && ras_err_valid === 1'b1) rec_q.push_back(ras_err_data);
  end

  //--------------------------------------------------------------------------
  // reference model
  //--------------------------------------------------------------------------

  logic [2:0]   m_state  [256][8];
  logic [31:0]  m_tag    [256][8];
  logic [15:0]  m_vector [256][8];
  bit           m_dirty  [256][8];
  logic [511:0] m_data   [256][8];
  logic [6:0]   m_plru   [256];

  function automatic void model_clear();
    for (int s = 0; s < 256; s++) begin
      m_plru[s] = '0;
      for (int w = 0; w < 8; w++) begin
        m_state[s][w] = '0;
        m_tag[s][w] = '0;
        m_vector[s][w] = '0;
        m_dirty[s][w] = 1'b0;
        m_data[s][w] = '0;
      end
    end
  endfunction

  function automatic int plru_victim(int set);
    logic [6:0] p;
    logic [2:0] w;
    p = m_plru[set];
    w[2] = p[0];
    w[1] = p[1 + int'(w[2])];
    w[0] = p[3 + int'(w[2:1])];
    return int'(w);
  endfunction

  function automatic void plru_access(int set, int way);
    logic [2:0] w;
    w = 3'(way);
    m_plru[set][0] = ~w[2];
    m_plru[set][1 + int'(w[2])] = ~w[1];
    m_plru[set][3 + int'(w[2:1])] = ~w[0];
  endfunction

  function automatic int lookup(int set, logic [31:0] tag);
    for (int w = 0; w < 8; w++) begin
      if (m_state[set][w] != 3'd0 && m_tag[set][w] == tag) return w;
    end
    return -1;
  endfunction

  // tags whose slice hash is 0, the reset hash ID
  function automatic logic [39:0] line(int set, int index);
    logic [31:0] tag;
    tag = '0;
    tag[5:0] = 6'(index);
    tag[11:6] = 6'(index);
    tag[17:12] = 6'(index >> 6);
    tag[23:18] = 6'(index >> 6);
    tag[31:24] = 8'h00;
    return {tag, 8'(set)};
  endfunction

  function automatic logic [63:0] header_of(logic [2:0] op, logic [39:0] addr, logic [2:0] state,
                                            logic [15:0] vector);
    return {2'b00, vector, state, addr, op};
  endfunction

  function automatic logic [63:0] config_header(logic [7:0] tag_threshold, logic [7:0] data_threshold);
    return {37'd0, data_threshold, tag_threshold, 6'd0, 1'b0, 1'b1, OP_CONFIG};
  endfunction

  function automatic logic [63:0] rsp_of(logic [2:0] kind, bit with_line, logic [39:0] addr, logic [2:0] state,
                                         logic [15:0] vector);
    return {vector, state, addr, with_line, 1'b0, kind};
  endfunction

  // expected beats of the requests in flight, in request order
  beat_t exp_q[$];

  function automatic void expect_beat(logic [63:0] header, logic [511:0] data);
    beat_t b;
    b.header = header;
    b.data = data;
    b.at = cycle;
    exp_q.push_back(b);
  endfunction

  // execute one request on the model and queue its beats
  function automatic void execute(logic [63:0] h, logic [511:0] d);
    logic [2:0]  op;
    logic [39:0] addr;
    logic [2:0]  state;
    logic [15:0] vector;
    logic [15:0] core;
    int          set;
    int          way;
    op = h[2:0];
    addr = h[42:3];
    state = h[45:43];
    vector = h[61:46];
    set = int'(addr[7:0]);
    way = lookup(set, addr[39:8]);
    core = 16'(1) << h[49:46];
    case (op)
      OP_READ, OP_READ_UNIQUE: begin
        if (way < 0) begin
          expect_beat(rsp_of(RSP_MISS, 1'b0, addr, 3'd0, 16'd0), '0);
        end else begin
          expect_beat(rsp_of(RSP_DATA, 1'b1, addr, m_state[set][way], m_vector[set][way]), m_data[set][way]);
          if (op == OP_READ) begin
            m_vector[set][way] |= core;
          end else begin
            m_vector[set][way] = core;
            m_state[set][way] = 3'd2;
          end
          plru_access(set, way);
        end
      end
      OP_WRITE, OP_FILL: begin
        if (state == 3'd0) begin
          expect_beat(rsp_of(RSP_ERROR, 1'b0, addr, 3'd0, 16'd0), '0);
        end else begin
          if (way >= 0) begin
            expect_beat(rsp_of(RSP_ACK, 1'b0, addr, m_state[set][way], m_vector[set][way]), '0);
          end else begin
            for (int w = 7; w >= 0; w--) begin
              if (m_state[set][w] == 3'd0) way = w;
            end
            if (way < 0) begin
              way = plru_victim(set);
              expect_beat(rsp_of(RSP_EVICT, m_dirty[set][way], {m_tag[set][way], 8'(set)}, m_state[set][way],
                                 m_vector[set][way]), m_dirty[set][way] ? m_data[set][way] : '0);
            end
            expect_beat(rsp_of(RSP_ACK, 1'b0, addr, 3'd0, 16'd0), '0);
          end
          m_state[set][way] = state;
          m_tag[set][way] = addr[39:8];
          m_vector[set][way] = vector;
          m_data[set][way] = d;
          m_dirty[set][way] = (op == OP_WRITE);
          plru_access(set, way);
        end
      end
      OP_UPDATE: begin
        if (way < 0) begin
          expect_beat(rsp_of(RSP_ACK, 1'b0, addr, 3'd0, 16'd0), '0);
        end else begin
          expect_beat(rsp_of(RSP_ACK, 1'b0, addr, m_state[set][way], m_vector[set][way]), '0);
          m_state[set][way] = state;
          m_vector[set][way] = vector;
        end
      end
      default: begin
        expect_beat(rsp_of(RSP_ACK, 1'b0, 40'd0, 3'd0, 16'd0), '0);
      end
    endcase
  endfunction

  // send a request and queue what the model expects of it
  function automatic void issue(logic [63:0] h, logic [511:0] d = '0);
    execute(h, d);
    send(h, d);
  endfunction

  // beats of one line (or of CONFIG) leave in request order, so each beat is matched with the
  // oldest expected beat of its address and type
  function automatic void match_beats();
    beat_t g;
    bit    found;
    while (got_q.size() > 0) begin
      g = got_q.pop_front();
      found = 1'b0;
      foreach (exp_q[i]) begin
        if (!found && exp_q[i].header[2:0] == g.header[2:0] && exp_q[i].header[44:5] == g.header[44:5]) begin
          found = 1'b1;
          if (g.header !== exp_q[i].header) begin
            fail($sformatf("beat header %h, expected %h", g.header, exp_q[i].header));
          end
          if (g.data !== exp_q[i].data) begin
            fail($sformatf("beat data of %h differs from the expected line", g.header));
          end
          exp_q.delete(i);
        end
      end
      if (!found) fail($sformatf("unexpected beat %h", g.header));
    end
  endfunction

  task automatic wait_done(int limit = 600);
    int n;
    n = 0;
    while ((exp_q.size() > 0 || send_q.size() > 0) && n < limit) begin
      cycles(1);
      match_beats();
      n++;
    end
    cycles(4);
    match_beats();
    if (exp_q.size() > 0) begin
      fail($sformatf("%0d beats missing, first %h", exp_q.size(), exp_q[0].header));
      exp_q.delete();
    end
  endtask

  // the next record, with a time limit
  task automatic expect_record(logic [1:0] kind, int set, int way, int codeword, int count);
    int n;
    logic [31:0] want;
    n = 0;
    while (rec_q.size() == 0 && n < 400) begin
      cycles(1);
      n++;
    end
    want = {8'(count), 7'd0, 3'(codeword), 3'(way), 8'(set), 1'b0, kind};
    if (rec_q.size() == 0) fail($sformatf("no record, expected %h", want));
    else begin
      if (rec_q[0] !== want) fail($sformatf("record %h, expected %h", rec_q[0], want));
      void'(rec_q.pop_front());
    end
  endtask

  task automatic expect_no_record();
    cycles(60);
    if (rec_q.size() > 0) begin
      fail($sformatf("unexpected record %h", rec_q[0]));
      rec_q.delete();
    end
  endtask

  //--------------------------------------------------------------------------
  // faults through the memory models
  //--------------------------------------------------------------------------

  function automatic void tag_flip(int set, int way, int bit_index);
    llc_mem_fault_pkg::inject_flip($sformatf("u_tag_array.g_way[%0d].u_sram.u_ram", way), set,
                                   128'(1) << bit_index);
  endfunction

  // one line bit of a stored line; line bit 8*j + c belongs to codeword c
  function automatic void data_flip(logic [39:0] addr, int line_bit);
    int set;
    int way;
    int index;
    set = int'(addr[7:0]);
    way = lookup(set, addr[39:8]);
    index = (set / 4) * 8 + way;
    llc_mem_fault_pkg::inject_flip($sformatf("u_bank%0d.u_data_array.g_pair[%0d].u_half%0d.u_ram", set % 4,
                                             line_bit / 128, index % 2), index / 2,
                                   128'(1) << (line_bit % 128));
  endfunction

  //--------------------------------------------------------------------------
  // runs
  //--------------------------------------------------------------------------

  // Both resets must be held for eight cycles of the slower clock (ras_clk is 4 ns here).
  function automatic int reset_cycles();
    return int'($ceil(8.0 * (period_ns > 4.0 ? period_ns : 4.0) / period_ns));
  endfunction

  task automatic reset_and_link();
    longint released;
    rst_n = 1'b0;
    ras_rst_n = 1'b0;
    req_valid = 1'b0;
    req_header = '0;
    req_data = '0;
    rsp_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    model_clear();
    started = 1'b1;
    cycles(reset_cycles());
    rst_n = 1'b1;
    ras_rst_n = 1'b1;
    released = cycle;
    cycles(2);
    while (!link_seen && cycle < released + 992) begin
      cycles(1);
      if (rsp_squash !== 1'b0 && cycle > released + 12) fail("rsp_squash high out of reset");
    end
    if (!link_seen) begin
      $display("BENCH FAIL: req_link_ready never rose");
      $fatal(1, "no link");
    end
    cycles(2);
  endtask

  // victim order of one set after a chosen access order, then random traffic over a few sets
  task automatic run_plru();
    int order [8] = '{5, 2, 7, 0, 3, 6, 1, 4};
    int set;
    int index;
    logic [2:0] op;
    logic [2:0] state;

    // fill set 9 and touch its ways in a chosen order
    for (int i = 0; i < 8; i++) begin
      issue(header_of(OP_FILL, line(9, i), 3'd1, 16'(1) << i), rand512());
      wait_done();
    end
    foreach (order[i]) begin
      case (i % 4)
        0: issue(header_of(OP_READ, line(9, order[i]), 3'd0, 16'd3));
        1: issue(header_of(OP_WRITE, line(9, order[i]), 3'd3, 16'h0101), rand512());
        2: issue(header_of(OP_READ_UNIQUE, line(9, order[i]), 3'd0, 16'd5));
        default: issue(header_of(OP_FILL, line(9, order[i]), 3'd1, 16'h8000), rand512());
      endcase
      wait_done();
    end

    // neither UPDATE nor a miss moves the PLRU bits
    issue(header_of(OP_UPDATE, line(9, order[0]), 3'd5, 16'h0f0f));
    issue(header_of(OP_READ, line(9, 40), 3'd0, 16'd1));
    issue(header_of(OP_UPDATE, line(9, 41), 3'd1, 16'h0001));
    wait_done();

    // every way evicted in PLRU order, by WRITE and FILL alike, then the new lines evicted in turn
    for (int i = 0; i < 16; i++) begin
      if (i % 3 == 0) issue(header_of(OP_FILL, line(9, 16 + i), 3'd1, 16'(i)), rand512());
      else issue(header_of(OP_WRITE, line(9, 16 + i), 3'd2, 16'(i)), rand512());
      wait_done();
    end

    // an invalidated way is refilled first, and is never evicted, dirty or not
    issue(header_of(OP_UPDATE, line(9, 20), 3'd0, 16'd0));
    issue(header_of(OP_UPDATE, line(9, 30), 3'd0, 16'd0));
    wait_done();
    for (int i = 0; i < 4; i++) begin
      issue(header_of(OP_WRITE, line(9, 48 + i), 3'd1, 16'd2), rand512());
      wait_done();
    end

    // random traffic, one request at a time and then back to back, over four sets
    for (int i = 0; i < 700; i++) begin
      set = 32 + 4 * rand_below(4) + rand_below(4);
      index = rand_below(12);
      state = 3'(1 + rand_below(7));
      case (rand_below(12))
        0, 1, 2: op = OP_READ;
        3:       op = OP_READ_UNIQUE;
        4, 5, 6: op = OP_WRITE;
        7, 8, 9: op = OP_FILL;
        10:      op = OP_UPDATE;
        default: op = OP_WRITE;
      endcase
      if (op == OP_UPDATE && rand_below(4) == 0) state = 3'd0;
      issue(header_of(op, line(set, index), state, 16'(rand64())), rand512());
      if (i < 250 || rand_below(8) == 0) wait_done();
    end
    wait_done(3000);
  endtask

  // response credits granted one at a time around WRITE, FILL and reads
  task automatic check_quiet(int n, string what);
    longint start_beats;
    start_beats = beats;
    cycles(n);
    if (beats != start_beats) fail($sformatf("%s: a beat left without a response credit", what));
  endtask

  task automatic grant(int n);
    grant_now += n;
    while (grant_now > 0) cycles(1);
  endtask

  task automatic run_credits();
    longint mark;
    auto_grant = 1'b0;

    // a READ waits for its credit
    issue(header_of(OP_READ, line(13, 0), 3'd0, 16'd1));
    check_quiet(40, "READ with no credit");
    grant(1);
    wait_done();

    // a FILL waits for two credits and gives back the one it does not use
    issue(header_of(OP_FILL, line(13, 0), 3'd1, 16'd1), rand512());
    grant(1);
    check_quiet(40, "FILL with one credit");
    grant(1);
    wait_done();
    if (held() != 1) fail($sformatf("slice holds %0d credits after a FILL without EVICT, expected 1", held()));
    issue(header_of(OP_READ, line(13, 0), 3'd0, 16'd2));
    wait_done();
    issue(header_of(OP_READ, line(13, 0), 3'd0, 16'd4));
    check_quiet(40, "READ after the returned credit was used");
    grant(1);
    wait_done();

    // a WRITE with one credit waits for the second
    issue(header_of(OP_WRITE, line(13, 1), 3'd1, 16'd1), rand512());
    grant(1);
    check_quiet(40, "WRITE with one credit");
    grant(1);
    wait_done();

    // fill the set, granting what each FILL reserves
    for (int i = 2; i < 8; i++) begin
      grant(1);
      issue(header_of(OP_FILL, line(13, i), 3'd1, 16'd1), rand512());
      wait_done();
    end

    // with exactly two credits, an evicting FILL uses both and a READ behind it waits
    if (held() != 1) fail($sformatf("slice holds %0d credits, expected 1", held()));
    mark = beats;
    grant(1);
    issue(header_of(OP_FILL, line(13, 8), 3'd1, 16'd1), rand512());
    issue(header_of(OP_READ, line(14, 3), 3'd0, 16'd1));
    cycles(60);
    match_beats();
    if (beats != 2 + mark || exp_q.size() != 1) fail("an evicting FILL and a READ went out with two credits");
    grant(1);
    wait_done();

    // the same with a WRITE behind an evicting WRITE, three credits for four beats
    grant(3);
    issue(header_of(OP_WRITE, line(13, 9), 3'd1, 16'd1), rand512());
    issue(header_of(OP_WRITE, line(13, 10), 3'd1, 16'd1), rand512());
    cycles(60);
    match_beats();
    if (held() != 1 || exp_q.size() != 2) fail("the second evicting WRITE went out with one credit");
    grant(1);
    wait_done();

    // one READ per credit, granted one at a time, and READs with a wide request between them
    for (int i = 0; i < 4; i++) begin
      issue(header_of(OP_READ, line(13, 8 + (i % 3)), 3'd0, 16'd1));
      issue(header_of(OP_READ, line(15, i), 3'd0, 16'd1));
    end
    for (int i = 0; i < 8; i++) begin
      grant(1);
      cycles(20);
      if (beats != granted) fail("READ beats do not follow the credits one by one");
    end
    wait_done();
    if (held() != 0) fail($sformatf("slice holds %0d credits, expected 0", held()));
    grant(2);
    issue(header_of(OP_READ, line(13, 8), 3'd0, 16'd1));
    issue(header_of(OP_WRITE, line(13, 8), 3'd1, 16'd1), rand512());
    issue(header_of(OP_READ, line(13, 8), 3'd0, 16'd1));
    cycles(60);
    if (held() != 1) fail("a WRITE issued with one credit left");
    grant(1);
    cycles(60);
    grant(1);
    wait_done();
    if (held() != 1) fail($sformatf("slice holds %0d credits at the end, expected 1", held()));

    // a burst with many credits, one wide request a cycle
    auto_grant = 1'b1;
    auto_level = 31;
    for (int i = 0; i < 40; i++) begin
      issue(header_of((i % 2 == 0) ? OP_WRITE : OP_FILL, line(16 + (i % 8), 100 + i), 3'd1, 16'd1), rand512());
    end
    wait_done(2000);
    auto_grant = 1'b0;
    cycles(40);
    if (held() != 31) fail($sformatf("slice holds %0d credits after the burst, expected 31", held()));
  endtask

  // corrected tag errors of one word at a time, found by a read of the set
  task automatic tag_error(int set, int way, int count);
    tag_flip(set, way, 3 + way);
    issue(header_of(OP_READ, line(set, 0), 3'd0, 16'd1));
    wait_done();
    if (count > 0) expect_record(2'd0, set, way, 0, count);
  endtask

  task automatic set_thresholds(int tag_threshold, int data_threshold);
    issue(config_header(8'(tag_threshold), 8'(data_threshold)));
    wait_done();
  endtask

  task automatic run_records();
    int count;
    int data_count;
    logic [39:0] addr;
    int squashes_before;

    for (int s = 40; s < 44; s++) begin
      for (int i = 0; i < 8; i++) begin
        issue(header_of(OP_WRITE, line(s, i), 3'd1, 16'd1), rand512());
      end
    end
    wait_done(2000);

    // tag thresholds from reset: 1, then 4, 5, 2 lowered below the progress, 0 and 1
    count = 0;
    for (int i = 0; i < 3; i++) begin
      count++;
      tag_error(40 + i, (3 * i) % 8, count);
    end
    set_thresholds(4, 1);
    for (int i = 0; i < 8; i++) begin
      count++;
      tag_error(40 + (i % 4), i, (i % 4 == 3) ? count : 0);
    end
    expect_no_record();
    set_thresholds(5, 1);
    for (int i = 0; i < 5; i++) begin
      count++;
      tag_error(41, 7 - i, (i == 4) ? count : 0);
    end
    for (int i = 0; i < 3; i++) begin
      count++;
      tag_error(42, i, 0);
    end
    set_thresholds(2, 1);
    count++;
    tag_error(43, 6, count);
    set_thresholds(0, 1);
    for (int i = 0; i < 3; i++) begin
      count++;
      tag_error(40, i, 0);
    end
    expect_no_record();
    set_thresholds(1, 1);
    count++;
    tag_error(41, 5, count);
    count++;
    tag_error(42, 4, count);

    // corrected data errors, each scrubbed, with data thresholds 1 and then 3
    data_count = 0;
    for (int i = 0; i < 6; i++) begin
      if (i == 2) set_thresholds(1, 3);
      addr = line(40 + (i % 4), i);
      data_flip(addr, 8 * ((13 * i + 5) % 64) + (i % 8));
      squashes_before = squashes;
      issue(header_of(OP_READ, addr, 3'd0, 16'd2));
      wait_done();
      if (squashes != squashes_before + 1) fail("a read of a line with a data error was not squashed once");
      data_count++;
      if (i < 2 || i == 4) expect_record(2'd2, int'(addr[7:0]), lookup(int'(addr[7:0]), addr[39:8]), i % 8, data_count);
      else expect_no_record();

      // the scrub wrote the corrected line back
      squashes_before = squashes;
      issue(header_of(OP_READ, addr, 3'd0, 16'd4));
      wait_done();
      if (squashes != squashes_before) fail("the scrub did not write the corrected line back");
    end
    expect_no_record();

    // scrub reservations among buffered writes: a tag-flagged replay holds a reservation that it does
    // not use, while writes of the same bank sit in the write buffer behind back-to-back reads
    set_thresholds(1, 1);
    for (int round = 0; round < 12; round++) begin
      tag_flip(40 + 4 * (round % 2), round % 8, 9);
      issue(header_of(OP_READ, line(40 + 4 * (round % 2), round % 8), 3'd0, 16'd1));
      for (int i = 0; i < 10; i++) begin
        if (i % 3 == round % 3) issue(header_of(OP_WRITE, line(48 + 4 * (i % 4), round % 8), 3'd1, 16'd1), rand512());
        else issue(header_of(OP_READ, line(40 + 4 * (i % 4), (i + round) % 8), 3'd0, 16'd1));
      end
      for (int i = 0; i < 8; i++) begin
        issue(header_of(OP_READ, line(48 + 4 * (i % 4), round % 8), 3'd0, 16'd1));
      end
      wait_done(2000);
      count++;
      expect_record(2'd0, 40 + 4 * (round % 2), round % 8, 0, count);
    end
    expect_no_record();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "credits_edge") auto_grant = 1'b0;
    reset_and_link();
    case (test_name)
      "plru":         run_plru();
      "credits_edge": run_credits();
      "records":      run_records();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    match_beats();
    if (got_q.size() > 0 || exp_q.size() > 0) fail("beats left unmatched at the end");
    if (rec_q.size() > 0) fail($sformatf("record %h left at the end", rec_q[0]));
    $display("run %s: %0d cycles, %0d beats, %0d squashed", test_name, cycle, beats, squashes);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", fail_count);
    $finish;
  end

endmodule
