// Smoke bench of the slice: normal requests, a read stream, squash and replay
`timescale 1ps/1ps
module llc_slice_smoke_tb;
  import llc_pkg::*;

  localparam int PERIOD = 1111;
  // eight cycles of ras_clk, the slower clock, in clk cycles
  localparam int RESET_CYCLES = (8 * 4000 + PERIOD - 1) / PERIOD;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ras_clk = 1'b0;
  logic         ras_rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic [63:0]  req_header = '0;
  logic [511:0] req_data = '0;
  logic         req_credit;
  logic         req_link_ready;
  logic         rsp_valid;
  logic [63:0]  rsp_header;
  logic [511:0] rsp_data;
  logic         rsp_squash;
  logic         rsp_credit = 1'b0;
  logic         ras_err_valid;
  logic         ras_err_ready = 1'b1;
  logic [31:0]  ras_err_data;
  logic [31:0]  scan_in = '0;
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
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #2000 ras_clk = ~ras_clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // beats, with squashed ones removed
  typedef struct {
    logic [63:0]  header;
    logic [511:0] data;
    int           cycle;
  } beat_t;

  beat_t beats[$];
  int    squashes = 0;
  bit    last_beat = 1'b0;
  beat_t pending;
  int    req_credits = 0;
  int    rsp_owed = 0;
  int    records[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req_credit) begin
      req_credits++;
    end
    if (rst_n && req_link_ready) begin
      if ($test$plusargs("trace") && (rsp_valid || rsp_squash)) begin
        $display("%0d: valid %b squash %b header %h", cycle, rsp_valid, rsp_squash, rsp_header);
      end
      // a beat is kept once the next cycle shows no squash for it
      if (last_beat) begin
        if (rsp_squash) begin
          squashes++;
        end else begin
          beats.push_back(pending);
        end
      end
      if (rsp_valid) begin
        pending.header = rsp_header;
        pending.data   = rsp_data;
        pending.cycle  = cycle;
        rsp_owed++;
      end
      last_beat = rsp_valid;
    end
  end

  // response credits: a pulse for every beat taken, after the first 24
  initial begin
    forever begin
      @(negedge clk);
      rsp_credit = 1'b0;
      if (rst_n && req_link_ready && rsp_owed > 0) begin
        rsp_credit = 1'b1;
        rsp_owed--;
      end
    end
  end

  always @(posedge ras_clk) begin
    if (ras_rst_n && ras_err_valid && ras_err_ready) begin
      records.push_back(int'(ras_err_data));
    end
  end

  // addresses whose slice hash is zero
  function automatic logic [39:0] line_addr(int tag_seed, int set);
    logic [39:0] a;
    a = '0;
    a[7:0]   = 8'(set);
    a[39:14] = 26'(tag_seed);
    a[13:8]  = 6'd0;
    a[13:8]  = slice_hash(a);
    return a;
  endfunction

  function automatic logic [63:0] request(logic [2:0] op, logic [39:0] addr, logic [2:0] state, logic [15:0] vector);
    return {2'b00, vector, state, addr, op};
  endfunction

  function automatic logic [511:0] pattern(int seed);
    logic [511:0] d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = 32'(seed * 32'h9e3779b1 + i * 32'h85ebca6b);
    end
    return d;
  endfunction

  int sent_cycle[logic [39:0]];

  task automatic send(logic [63:0] header, logic [511:0] data);
    while (req_credits == 0) begin
      @(negedge clk);
    end
    req_credits--;
    req_valid  = 1'b1;
    req_header = header;
    req_data   = data;
    sent_cycle[header[42:3]] = cycle;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic take(output beat_t b);
    int waited = 0;
    while (beats.size() == 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (beats.size() == 0) begin
      b.header = '1;
      b.data   = '0;
      check(1'b0, "no beat within 200 cycles");
    end else begin
      b = beats.pop_front();
    end
  endtask

  task automatic expect_beat(logic [2:0] kind, logic [39:0] addr, logic [2:0] state, logic [15:0] vector,
                             logic [511:0] data, string what);
    beat_t b;
    take(b);
    check(b.header[2:0] == kind, $sformatf("%s: type %0d, expected %0d", what, b.header[2:0], kind));
    check(b.header[44:5] == addr, $sformatf("%s: addr %h, expected %h", what, b.header[44:5], addr));
    check(b.header[47:45] == state && b.header[63:48] == vector,
          $sformatf("%s: old state %0d vector %h, expected %0d %h", what, b.header[47:45], b.header[63:48],
                    state, vector));
    if (kind == RSP_DATA || (kind == RSP_EVICT && b.header[4])) begin
      check(b.data == data, $sformatf("%s: line differs", what));
    end
  endtask

  task automatic idle(int n);
    repeat (n) @(negedge clk);
  endtask

  logic [39:0] a;
  logic [39:0] b;
  logic [39:0] victims[9];
  int          squashes_before;

  initial begin
    // Both resets fall after time 0, so the synchronizers see an edge in a
    // four-state simulator too.
    #1;
    rst_n     = 1'b0;
    ras_rst_n = 1'b0;

    // reset and sweep
    idle(RESET_CYCLES);
    ras_rst_n = 1'b1;
    idle(2);
    rst_n     = 1'b1;
    while (!req_link_ready) @(negedge clk);
    idle(8);
    check(req_credits == 6, $sformatf("request credits after link %0d", req_credits));
    rsp_owed = 24;

    // fill, reads, write, update, miss
    a = line_addr(1, 8'h11);
    send(request(OP_FILL, a, 3'd1, 16'h0001), pattern(1));
    expect_beat(RSP_ACK, a, 3'd0, 16'h0, '0, "fill allocates");
    send(request(OP_READ, a, 3'd0, 16'h0001), '0);
    expect_beat(RSP_DATA, a, 3'd1, 16'h0001, pattern(1), "read by core 1");
    send(request(OP_READ_UNIQUE, a, 3'd0, 16'h0002), '0);
    expect_beat(RSP_DATA, a, 3'd1, 16'h0003, pattern(1), "read unique by core 2");
    send(request(OP_WRITE, a, 3'd2, 16'h0004), pattern(2));
    expect_beat(RSP_ACK, a, 3'd2, 16'h0004, '0, "write hit");
    send(request(OP_READ, a, 3'd0, 16'h0002), '0);
    expect_beat(RSP_DATA, a, 3'd2, 16'h0004, pattern(2), "read after write");
    send(request(OP_UPDATE, a, 3'd1, 16'h0005), '0);
    expect_beat(RSP_ACK, a, 3'd2, 16'h0004, '0, "update");
    b = line_addr(2, 8'h11);
    send(request(OP_READ, b, 3'd0, 16'h0000), '0);
    expect_beat(RSP_MISS, b, 3'd0, 16'h0, '0, "read miss");
    send(request(OP_UPDATE, b, 3'd1, 16'h0001), '0);
    expect_beat(RSP_ACK, b, 3'd0, 16'h0, '0, "update miss");

    // configuration and errors
    send(64'd5 | (64'd1 << 3) | (64'd1 << 11) | (64'd1 << 19), '0);
    expect_beat(RSP_ACK, 40'd0, 3'd0, 16'h0, '0, "config");
    send(64'd5 | (64'd1 << 3) | (64'd1 << 4) | (64'd7 << 5), '0);
    expect_beat(RSP_ERROR, 40'd0, 3'd0, 16'h0, '0, "hash write after allocation");
    b = line_addr(3, 8'h12) ^ 40'h100;
    send(request(OP_READ, b, 3'd0, 16'h0), '0);
    expect_beat(RSP_ERROR, b, 3'd0, 16'h0, '0, "misrouted");
    send(request(3'd7, line_addr(3, 8'h12), 3'd0, 16'h0), '0);
    expect_beat(RSP_ERROR, line_addr(3, 8'h12), 3'd0, 16'h0, '0, "illegal opcode");
    send(request(OP_WRITE, line_addr(3, 8'h12), 3'd0, 16'h1), pattern(3));
    expect_beat(RSP_ERROR, line_addr(3, 8'h12), 3'd0, 16'h0, '0, "write with state 0");

    // eight writes fill set 0x21, the ninth evicts way 0 with its line
    for (int i = 0; i < 8; i++) begin
      victims[i] = line_addr(10 + i, 8'h21);
      send(request(OP_WRITE, victims[i], 3'd2, 16'h0001), pattern(10 + i));
      expect_beat(RSP_ACK, victims[i], 3'd0, 16'h0, '0, $sformatf("write %0d into set 0x21", i));
    end
    victims[8] = line_addr(30, 8'h21);
    send(request(OP_FILL, victims[8], 3'd1, 16'h0002), pattern(30));
    expect_beat(RSP_ACK, victims[8], 3'd0, 16'h0, '0, "fill that evicts");
    expect_beat(RSP_EVICT, victims[0], 3'd2, 16'h0001, pattern(10), "evict of way 0");
    send(request(OP_READ, victims[8], 3'd0, 16'h0002), '0);
    expect_beat(RSP_DATA, victims[8], 3'd1, 16'h0002, pattern(30), "read of the new line");

    // a write behind a read of its set waits until the read has passed SQ
    send(request(OP_READ, victims[8], 3'd0, 16'h0002), '0);
    send(request(OP_WRITE, victims[1], 3'd2, 16'h0008), pattern(31));
    expect_beat(RSP_DATA, victims[8], 3'd1, 16'h0006, pattern(30), "read ahead of a write to its set");
    begin
      beat_t ack;
      take(ack);
      check(ack.header[2:0] == RSP_ACK && ack.header[44:5] == victims[1], "write behind a read of its set");
      check(ack.cycle - sent_cycle[victims[1]] >= 15,
            $sformatf("write ACK in cycle %0d, before the read passed SQ", ack.cycle - sent_cycle[victims[1]]));
    end

    // stream of read hits over 64 sets
    for (int i = 0; i < 64; i++) begin
      send(request(OP_FILL, line_addr(100 + i, 64 + i), 3'd1, 16'h0001), pattern(100 + i));
    end
    for (int i = 0; i < 64; i++) begin
      beat_t beat;
      take(beat);
    end
    idle(20);
    begin
      int first;
      int last;
      int worst;
      for (int i = 0; i < 64; i++) begin
        send(request(OP_READ, line_addr(100 + i, 64 + i), 3'd0, 16'h0000), '0);
      end
      worst = 0;
      for (int i = 0; i < 64; i++) begin
        beat_t beat;
        take(beat);
        if (i == 0) first = beat.cycle;
        last = beat.cycle;
        check(beat.header[2:0] == RSP_DATA && beat.data == pattern(100 + i), $sformatf("stream read %0d", i));
        if (beat.cycle - sent_cycle[beat.header[44:5]] > worst) worst = beat.cycle - sent_cycle[beat.header[44:5]];
      end
      $display("stream: 64 beats in %0d cycles, worst latency %0d", last - first + 1, worst);
      check(last - first + 1 <= 70, "stream runs near one beat a cycle");
      check(worst <= 8, $sformatf("hit latency %0d", worst));
    end

    // single tag-bit error in way 0 of set 0x11: squash, correction, replay
    idle(20);
    a = line_addr(1, 8'h11);
    squashes_before = squashes;
    llc_mem_fault_pkg::inject_flip("u_tag_array.g_way[0].u_sram.u_ram", 32'h11, 128'h1 << 40);
    idle(2);
    send(request(OP_READ, a, 3'd0, 16'h0001), '0);
    expect_beat(RSP_DATA, a, 3'd1, 16'h0005, pattern(2), "read after tag flip");
    check(squashes == squashes_before + 1, "tag flip squashes once");
    send(request(OP_READ, a, 3'd0, 16'h0001), '0);
    expect_beat(RSP_DATA, a, 3'd1, 16'h0007, pattern(2), "read after correction");
    check(squashes == squashes_before + 1, "no squash after correction");

    // single data-bit error: squash, corrected replay with the old vector
    idle(40);
    b = line_addr(100, 64);
    squashes_before = squashes;
    llc_mem_fault_pkg::inject_flip("u_bank0.u_data_array.g_pair[0].u_half0.u_ram", 32'h40, 128'h1 << 5);
    idle(2);
    send(request(OP_READ_UNIQUE, b, 3'd0, 16'h0002), '0);
    expect_beat(RSP_DATA, b, 3'd1, 16'h0001, pattern(100), "read unique after data flip");
    check(squashes == squashes_before + 1, "data flip squashes once");
    send(request(OP_READ, b, 3'd0, 16'h0003), '0);
    expect_beat(RSP_DATA, b, 3'd2, 16'h0004, pattern(100), "read after scrub");
    check(squashes == squashes_before + 1, "no squash after scrub");

    // forwarding disabled: the beat leaves in cycle 9
    send(64'd5 | (64'd1 << 11) | (64'd1 << 19), '0);
    expect_beat(RSP_ACK, 40'd0, 3'd0, 16'h0, '0, "config forwarding off");
    idle(10);
    b = line_addr(101, 65);
    send(request(OP_READ, b, 3'd0, 16'h0000), '0);
    begin
      beat_t beat;
      take(beat);
      check(beat.header[2:0] == RSP_DATA && beat.data == pattern(101), "read with forwarding off");
      check(beat.cycle - sent_cycle[b] == 9, $sformatf("latency with forwarding off %0d", beat.cycle - sent_cycle[b]));
    end

    // forwarding disabled and a tag flip: nothing is sent until the replay
    b = line_addr(102, 66);
    squashes_before = squashes;
    llc_mem_fault_pkg::inject_flip("u_tag_array.g_way[0].u_sram.u_ram", 32'h42, 128'h1 << 3);
    idle(2);
    send(request(OP_READ, b, 3'd0, 16'h0000), '0);
    begin
      beat_t beat;
      take(beat);
      check(beat.header[2:0] == RSP_DATA && beat.data == pattern(102), "replayed read with forwarding off");
      check(beat.cycle - sent_cycle[b] > 10, "replay comes after the correction");
    end
    check(squashes == squashes_before, "no squash with forwarding off");
    send(64'd5 | (64'd1 << 3) | (64'd1 << 11) | (64'd1 << 19), '0);
    expect_beat(RSP_ACK, 40'd0, 3'd0, 16'h0, '0, "config forwarding on");

    // a write that meets a tag flip commits its line on the replay
    b = line_addr(103, 67);
    llc_mem_fault_pkg::inject_flip("u_tag_array.g_way[0].u_sram.u_ram", 32'h43, 128'h1 << 45);
    idle(2);
    send(request(OP_WRITE, b, 3'd2, 16'h0008), pattern(203));
    expect_beat(RSP_ACK, b, 3'd1, 16'h0001, '0, "write after tag flip");
    send(request(OP_READ, b, 3'd0, 16'h0003), '0);
    expect_beat(RSP_DATA, b, 3'd2, 16'h0008, pattern(203), "read of the replayed write");

    // triple tag error: ERROR on the replay, then the word is invalid
    b = line_addr(104, 68);
    llc_mem_fault_pkg::inject_flip("u_tag_array.g_way[0].u_sram.u_ram", 32'h44, 128'h7);
    idle(2);
    send(request(OP_READ, b, 3'd0, 16'h0000), '0);
    expect_beat(RSP_ERROR, b, 3'd0, 16'h0, '0, "read after triple tag error");
    send(request(OP_READ, b, 3'd0, 16'h0000), '0);
    expect_beat(RSP_MISS, b, 3'd0, 16'h0, '0, "read of the invalidated word");

    // double data error: a poisoned line on the replay
    b = line_addr(105, 69);
    llc_mem_fault_pkg::inject_flip("u_bank1.u_data_array.g_pair[0].u_half0.u_ram", 32'h44, (128'h1 << 5) | (128'h1 << 13));
    idle(2);
    send(request(OP_READ, b, 3'd0, 16'h0000), '0);
    begin
      beat_t beat;
      take(beat);
      check(beat.header[2:0] == RSP_DATA && beat.header[3] && beat.header[4], "poisoned line");
    end

    // the poisoned line's record leaves before the core reset clears the FIFO
    for (int i = 0; i < 40 && records.size() < 6; i++) begin
      idle(1);
    end

    // core reset with reads in flight
    for (int i = 0; i < 6; i++) begin
      send(request(OP_READ, line_addr(110 + i, 74 + i), 3'd0, 16'h0000), '0);
    end
    idle(3);
    rst_n = 1'b0;
    idle(1);
    check(rsp_squash == 1'b1, "squash during reset");
    idle(RESET_CYCLES - 1);
    check(rsp_squash == 1'b1 && !req_link_ready, "squash and link during reset");
    req_credits = 0;
    rsp_owed    = 0;
    beats.delete();
    last_beat = 1'b0;
    rst_n = 1'b1;
    idle(4);
    while (!req_link_ready) begin
      check(rsp_squash == 1'b0, "no squash during the sweep");
      @(negedge clk);
    end
    idle(8);
    check(req_credits == 6, $sformatf("request credits after core reset %0d", req_credits));
    rsp_owed = 24;
    send(request(OP_READ, line_addr(100, 64), 3'd0, 16'h0000), '0);
    expect_beat(RSP_MISS, line_addr(100, 64), 3'd0, 16'h0, '0, "line gone after core reset");

    // random traffic over twelve sets: every request gets its final beat
    begin
      int main_beats;
      int sent;
      int waited;
      sent = 0;
      main_beats = 0;
      for (int n = 0; n < 1500; n++) begin
        int set;
        int pick;
        logic [39:0] r;
        set = 4 * (3 + 17 * (n % 12)) + (n % 4);
        r = line_addr(200 + $urandom_range(0, 10), set);
        pick = $urandom_range(0, 99);
        if (pick < 30) send(request(OP_READ, r, 3'd0, 16'($urandom_range(0, 15))), '0);
        else if (pick < 40) send(request(OP_READ_UNIQUE, r, 3'd0, 16'($urandom_range(0, 15))), '0);
        else if (pick < 60) send(request(OP_WRITE, r, 3'($urandom_range(1, 7)), 16'($urandom)), pattern(n));
        else if (pick < 70) send(request(OP_UPDATE, r, 3'($urandom_range(0, 7)), 16'($urandom)), '0);
        else if (pick < 86) send(request(OP_FILL, r, 3'($urandom_range(1, 7)), 16'($urandom)), pattern(n));
        else if (pick < 90) send(request(OP_READ, r ^ 40'h100, 3'd0, 16'h0), '0);
        else if (pick < 92) send(request(OP_WRITE, r ^ 40'h4000, 3'd1, 16'h1), pattern(n));
        else if (pick < 94) send(request(3'($urandom_range(6, 7)), r, 3'd1, 16'h1), '0);
        else if (pick < 96) send(request(OP_FILL, r, 3'd0, 16'h1), pattern(n));
        else if (pick < 98) send(request(OP_WRITE, r, 3'd0, 16'h1), pattern(n));
        else send(64'd5 | (64'($urandom_range(0, 1)) << 3) | (64'd1 << 11) | (64'd1 << 19), '0);
        sent++;
        while (beats.size() > 0) begin
          beat_t beat;
          beat = beats.pop_front();
          if (beat.header[2:0] != RSP_EVICT) main_beats++;
        end
      end
      waited = 0;
      while (main_beats < sent && waited < 2000) begin
        @(negedge clk);
        waited++;
        while (beats.size() > 0) begin
          beat_t beat;
          beat = beats.pop_front();
          if (beat.header[2:0] != RSP_EVICT) main_beats++;
        end
      end
      check(main_beats == sent, $sformatf("random traffic: %0d final beats for %0d requests", main_beats, sent));
    end

    // A WRITE behind a replayed read that scrubs in the same bank, sent at
    // every spacing, so that one of them would issue five cycles after the
    // replay: its fill and the scrub line share the bank's write bus.
    begin
      int x_sets [20] = '{0, 4, 8, 16, 20, 24, 32, 36, 40, 48, 52, 56, 60, 64, 68, 72, 76, 84, 88, 92};
      int y_sets [20] = '{128, 132, 136, 140, 144, 152, 156, 160, 168, 172, 176, 184, 188, 192, 196, 200,
                          204, 208, 212, 220};
      // forwarding on again, since the random traffic may have turned it off
      send(64'd5 | (64'd1 << 3) | (64'd1 << 11) | (64'd1 << 19), '0);
      expect_beat(RSP_ACK, 40'd0, 3'd0, 16'h0, '0, "config forwarding on before the scrubs");
      for (int g = 0; g < 20; g++) begin
        logic [39:0] x;
        logic [39:0] y;
        beat_t first;
        beat_t second;
        beat_t swap;
        x = line_addr(400 + g, x_sets[g]);
        y = line_addr(420 + g, y_sets[g]);
        send(request(OP_FILL, x, 3'd1, 16'h0001), pattern(500 + g));
        expect_beat(RSP_ACK, x, 3'd0, 16'h0, '0, "fill of the scrubbed line");
        idle(20);
        llc_mem_fault_pkg::inject_flip("u_bank0.u_data_array.g_pair[0].u_half0.u_ram", 32'(4 * (x_sets[g] / 4)),
                                       128'h1 << (g + 3));
        idle(2);
        squashes_before = squashes;
        send(request(OP_READ, x, 3'd0, 16'h0001), '0);
        idle(10 + g);
        send(request(OP_WRITE, y, 3'd2, 16'h0002), pattern(600 + g));
        take(first);
        take(second);
        if (first.header[2:0] != RSP_DATA) begin
          swap = first;
          first = second;
          second = swap;
        end
        check(first.header[2:0] == RSP_DATA && first.header[44:5] == x && first.data == pattern(500 + g),
              $sformatf("replayed read before a write at spacing %0d", g));
        check(second.header[2:0] == RSP_ACK && second.header[44:5] == y,
              $sformatf("write behind a scrub at spacing %0d", g));
        check(squashes == squashes_before + 1, "data flip squashes once");
        send(request(OP_READ, x, 3'd0, 16'h0001), '0);
        expect_beat(RSP_DATA, x, 3'd1, 16'h0003, pattern(500 + g), "read of the scrubbed line");
        send(request(OP_READ, y, 3'd0, 16'h0002), '0);
        expect_beat(RSP_DATA, y, 3'd2, 16'h0002, pattern(600 + g), "read of the write behind the scrub");
        check(squashes == squashes_before + 1, "no squash after the scrub");
      end
    end

    idle(100);
    check(records.size() == 26, $sformatf("error records %0d", records.size()));
    foreach (records[i]) begin
      $display("record %0d: %h", i, records[i]);
    end
    check(beats.size() == 0, $sformatf("%0d extra beats", beats.size()));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $display("watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
