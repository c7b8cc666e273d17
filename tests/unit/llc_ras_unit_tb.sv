// Unit testbench of llc_ras: records, thresholds, backpressure, a full FIFO and both resets
module llc_ras_unit_tb;
  import llc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ras_clk = 1'b0;
  logic        ras_rst_n = 1'b0;
  logic        tag_event_valid = 1'b0;
  logic        tag_event_ue = 1'b0;
  logic [7:0]  tag_event_set = '0;
  logic [2:0]  tag_event_way = '0;
  logic        data_event_valid = 1'b0;
  logic        data_event_ue = 1'b0;
  logic [7:0]  data_event_set = '0;
  logic [2:0]  data_event_way = '0;
  logic [2:0]  data_event_codeword = '0;
  logic [7:0]  tag_threshold = 8'd1;
  logic [7:0]  data_threshold = 8'd1;
  logic        ras_err_valid;
  logic        ras_err_ready = 1'b0;
  logic [31:0] ras_err_data;

  llc_ras dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ras_clk             (ras_clk),
    .ras_rst_n           (ras_rst_n),
    .tag_event_valid     (tag_event_valid),
    .tag_event_ue        (tag_event_ue),
    .tag_event_set       (tag_event_set),
    .tag_event_way       (tag_event_way),
    .data_event_valid    (data_event_valid),
    .data_event_ue       (data_event_ue),
    .data_event_set      (data_event_set),
    .data_event_way      (data_event_way),
    .data_event_codeword (data_event_codeword),
    .tag_threshold       (tag_threshold),
    .data_threshold      (data_threshold),
    .ras_err_valid       (ras_err_valid),
    .ras_err_ready       (ras_err_ready),
    .ras_err_data        (ras_err_data)
  );

  // clocks: 1.111 ns core, 4.0 ns RAS, no common phase
  localparam longint CLK_PERIOD = 1111;
  localparam longint CLK_RISE = 556;
  localparam longint RAS_PERIOD = 4000;
  localparam longint RAS_RISE = 3370;

  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  initial begin
    #1370;
    forever begin
      #2000 ras_clk = ~ras_clk;
    end
  end

  // Both clocks are fixed, so edge times are computed rather than recorded.
  function automatic longint rises_until(longint t, longint first, longint period);
    return t < first ? 0 : (t - first) / period + 1;
  endfunction

  function automatic longint rise_after(longint t, longint first, longint period, int n);
    return first + (rises_until(t, first, period) + longint'(n) - 1) * period;
  endfunction

  function automatic bit on_any_edge(longint t);
    return (t >= CLK_RISE && (t - CLK_RISE) % CLK_PERIOD == 0) || (t > 0 && t % CLK_PERIOD == 0)
        || (t >= RAS_RISE && (t - RAS_RISE) % (RAS_PERIOD / 2) == 0);
  endfunction

  // minimum reset length and the window in which a synchronizer may take one more edge
  localparam longint RESET_MIN = 32000;
  localparam longint SETUP_WINDOW = 50;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // reset episodes, from the fall of the OR of both resets
  //
  // The core side's reference follows the FIFO's clk-side reset of the unit, whose first
  // edge is judged against the rule. The RAS side is judged at the port.

  bit      in_episode = 1'b1;
  bit      episode_initial = 1'b1;
  bit      episode_core = 1'b1;
  longint  episode_start = 0;
  longint  episode_release = 0;
  bit      clk_window;
  bit      ras_window;
  int      episodes = 0;

  always @(rst_n, ras_rst_n) begin
    if (!(rst_n && ras_rst_n) && !in_episode) begin
      in_episode      = 1'b1;
      episode_initial = 1'b0;
      episode_core    = 1'b0;
      episode_start   = $time;
      episode_release = 0;
      clk_window = rise_after($time, CLK_RISE, CLK_PERIOD, 1) - $time <= SETUP_WINDOW;
      ras_window = rise_after($time, RAS_RISE, RAS_PERIOD, 1) - $time <= SETUP_WINDOW;
      episodes++;
    end
    if (!rst_n) episode_core = 1'b1;
    if (rst_n && ras_rst_n && in_episode && episode_release == 0) episode_release = $time;
  end

  // reference of the core side: counters, thresholds, holding register and lost flag

  typedef logic [31:0] record_t;

  typedef struct {
    int      id;
    record_t data;
  } entry_t;

  entry_t      expected[$];
  longint      read_at[int];
  int          next_id = 0;
  bit          m_tag_valid;
  bit          m_tag_ue;
  logic [7:0]  m_tag_set;
  logic [2:0]  m_tag_way;
  bit          m_data_valid;
  bit          m_data_ue;
  logic [7:0]  m_data_set;
  logic [2:0]  m_data_way;
  logic [2:0]  m_data_codeword;
  logic [7:0]  m_tag_threshold;
  logic [7:0]  m_data_threshold;
  int          m_count[4];
  int          m_tag_progress;
  int          m_data_progress;
  bit          m_hold_valid;
  record_t     m_hold;
  bit          m_lost;
  bit          m_lost_open;
  int          drops = 0;
  int          overflows = 0;
  int          full_cycles = 0;
  int          delivered = 0;
  int          delivered_lost = 0;
  int          presented = 0;
  int          discarded = 0;
  int          break_count = 0;

  function automatic record_t make_record(int kind, logic [7:0] set, logic [2:0] way,
                                          logic [2:0] codeword, int count);
    return {8'(count), 7'b0, codeword, way, set, 1'b0, 2'(kind)};
  endfunction

  function automatic bit threshold_due(int progress, logic [7:0] threshold);
    return threshold != 0 && progress + 1 >= int'(threshold);
  endfunction

  function automatic int bump(int count);
    return count == 255 ? 255 : count + 1;
  endfunction

  // the core side in reset, as of its first edge
  bit      core_frozen = 1'b0;
  longint  frozen_at;
  int      frozen_first_id;
  int      frozen_last_id;
  bit      frozen_sure;
  bit      frozen_open;
  bit      arrived_sure;
  bit      arrived_open;
  int      epoch_first_id = 0;

  // the first record after a reset and the event of the first cycle
  bit      first_write_due = 1'b0;
  bit      first_event_due = 1'b0;
  bit      first_event_now = 1'b0;
  string   first_name;
  int      first_id = -1;
  bit      first_ras_alone;
  int      ras_lost_sure = 0;
  int      ras_clear_sure = 0;
  int      ras_lost_open = 0;
  int      ras_open_gave_lost = 0;
  int      core_lost_pending = 0;
  int      core_lost_open = 0;
  int      core_open_gave_lost = 0;

  // The core side has seen a read once the read pointer is through its synchronizer, two
  // clk edges after the read and a third in a setup window. A record read later than that,
  // or never, was still in the FIFO as the core side entered reset.
  task automatic judge_fifo(output bit sure, output bit open);
    longint edges;
    sure = 0;
    open = 0;
    for (int id = frozen_last_id; id >= frozen_first_id; id--) begin
      if (!read_at.exists(id)) begin
        sure = 1;
      end else begin
        edges = rises_until(frozen_at, CLK_RISE, CLK_PERIOD) - rises_until(read_at[id], CLK_RISE, CLK_PERIOD);
        if (edges <= 2) sure = 1;
        else if (edges <= 4) open = 1;
        else break;
      end
    end
  endtask

  always @(posedge clk) begin
    bit      tag_record;
    bit      data_record;
    record_t tag_entry;
    record_t data_entry;
    record_t candidates[$];
    record_t first;
    bit      full;
    bit      write_seen;
    bit      fifo_sure;
    bit      fifo_open;
    bit      tag_due;
    bit      data_due;
    int      kind;
    longint  due;

    if (!dut.fifo_rst_n) begin
      if (!core_frozen) begin
        core_frozen = 1;
        if (!episode_initial) begin
          due = rise_after(episode_start, CLK_RISE, CLK_PERIOD, 4);
          check($time == due || (clk_window && $time == due + CLK_PERIOD),
                $sformatf("the FIFO's clk side entered reset %0d clk edges after the reset asserted, expected 4",
                          rises_until($time, CLK_RISE, CLK_PERIOD) - rises_until(episode_start, CLK_RISE, CLK_PERIOD)));
        end
        tag_due  = m_tag_ue || threshold_due(m_tag_progress, m_tag_threshold);
        data_due = m_data_ue || threshold_due(m_data_progress, m_data_threshold);
        frozen_at       = $time;
        frozen_first_id = epoch_first_id;
        frozen_last_id  = next_id - 1;
        frozen_sure = m_lost || m_hold_valid || (m_tag_valid && tag_due) || (m_data_valid && data_due);
        // an event that gives no record: the rule names records only
        frozen_open = (m_tag_valid && !tag_due) || (m_data_valid && !data_due);
        arrived_sure = 0;
        arrived_open = 0;
      end

      // Events under the core reset go without lost. Those after it, while the core side
      // is still in reset, are open: the reset has ended at the port.
      if (tag_event_valid || data_event_valid) begin
        if (rst_n && episode_core) arrived_open = 1;
        else if (rst_n) arrived_sure = 1;
      end

      m_tag_valid      = 0;
      m_data_valid     = 0;
      m_tag_threshold  = 0;
      m_data_threshold = 0;
      m_count         = '{0, 0, 0, 0};
      m_tag_progress  = 0;
      m_data_progress = 0;
      m_hold_valid    = 0;
      first_event_due = 0;
    end else begin
      if (core_frozen) begin
        core_frozen = 0;
        first_ras_alone = !episode_core;
        if (episode_core) begin
          first_name = episode_initial ? "power-up reset" : "core reset";
          judge_fifo(fifo_sure, fifo_open);
          if (!episode_initial && (frozen_sure || fifo_sure)) core_lost_pending++;
          m_lost      = 0;
          m_lost_open = arrived_open;
          if (arrived_open) core_lost_open++;
        end else begin
          first_name = "RAS reset";
          judge_fifo(fifo_sure, fifo_open);
          m_lost      = frozen_sure || fifo_sure || arrived_sure;
          m_lost_open = !m_lost && (frozen_open || fifo_open);
          if (m_lost) ras_lost_sure++;
          else if (m_lost_open) ras_lost_open++;
          else ras_clear_sure++;
        end
        first_write_due = 1;
        first_event_now = tag_event_valid && tag_event_ue;
        epoch_first_id  = next_id;
      end

      tag_record  = 0;
      data_record = 0;
      if (m_tag_valid) begin
        kind = m_tag_ue ? 1 : 0;
        m_count[kind] = bump(m_count[kind]);
        tag_entry = make_record(kind, m_tag_set, m_tag_way, 3'd0, m_count[kind]);
        if (m_tag_ue) begin
          tag_record = 1;
        end else if (threshold_due(m_tag_progress, m_tag_threshold)) begin
          tag_record = 1;
          m_tag_progress = 0;
        end else begin
          m_tag_progress = m_tag_threshold == 0 ? 0 : m_tag_progress + 1;
        end
      end
      if (m_data_valid) begin
        kind = m_data_ue ? 3 : 2;
        m_count[kind] = bump(m_count[kind]);
        data_entry = make_record(kind, m_data_set, m_data_way, m_data_codeword, m_count[kind]);
        if (m_data_ue) begin
          data_record = 1;
        end else if (threshold_due(m_data_progress, m_data_threshold)) begin
          data_record = 1;
          m_data_progress = 0;
        end else begin
          m_data_progress = m_data_threshold == 0 ? 0 : m_data_progress + 1;
        end
      end

      candidates.delete();
      if (m_hold_valid) candidates.push_back(m_hold);
      if (tag_record) candidates.push_back(tag_entry);
      if (data_record) candidates.push_back(data_entry);

      // the event of the first cycle after the reset gives the first record
      if (first_event_due) begin
        check(dut.write_enable && candidates.size() > 0 && candidates[0][1:0] == ERR_TAG_UE
              && candidates[0][31:24] == 8'd1 && dut.write_record.kind == ERR_TAG_UE
              && dut.write_record.count == 8'd1,
              $sformatf("%s: the event in the first cycle gave write %b %h", first_name, dut.write_enable,
                        dut.write_record));
        first_event_due = 0;
      end
      if (first_event_now) begin
        first_event_due = 1;
        first_event_now = 0;
      end

      full = dut.full;
      if (full) full_cycles++;
      m_hold_valid = 0;
      write_seen = 0;
      if (candidates.size() > 0) begin
        first = candidates.pop_front();
        if (full) begin
          drops++;
          m_lost = 1;
          m_lost_open = 0;
        end else begin
          if (m_lost_open) begin
            first[2] = dut.lost;
            if (first_ras_alone) ras_open_gave_lost += dut.lost;
            else core_open_gave_lost += dut.lost;
          end else begin
            first[2] = m_lost;
          end
          if (first_write_due) begin
            check(m_lost_open || dut.lost == m_lost,
                  $sformatf("%s: first record after it has lost = %b, expected %b", first_name, dut.lost, m_lost));
            first_write_due = 0;
            first_id = next_id;
          end
          m_lost = 0;
          m_lost_open = 0;
          expected.push_back('{next_id, first});
          next_id++;
          write_seen = 1;
          check(dut.write_enable && dut.lost == first[2]
                && {dut.write_record.count, 7'b0, dut.write_record[15:0]} == {first[31:3], first[1:0]},
                $sformatf("FIFO write %b %b %h, expected %h", dut.write_enable, dut.lost, dut.write_record, first));
        end
        if (candidates.size() > 0) begin
          m_hold_valid = 1;
          m_hold = candidates.pop_front();
        end
        if (candidates.size() > 0) begin
          overflows++;
          m_lost = 1;
          m_lost_open = 0;
        end
      end

      if (!write_seen) check(!dut.write_enable, "FIFO written, none expected");

      m_tag_valid      = tag_event_valid;
      m_data_valid     = data_event_valid;
      m_tag_threshold  = tag_threshold;
      m_data_threshold = data_threshold;
      if (tag_event_valid) begin
        m_tag_ue  = tag_event_ue;
        m_tag_set = tag_event_set;
        m_tag_way = tag_event_way;
      end
      if (data_event_valid) begin
        m_data_ue       = data_event_ue;
        m_data_set      = data_event_set;
        m_data_way      = data_event_way;
        m_data_codeword = data_event_codeword;
      end
    end
  end

  // port monitor on the RAS side

  bit       stalled = 0;
  record_t  stalled_data;
  record_t  last_presented = '0;
  int       last_delivered_id = -1;
  int       valid_at_fall = 0;
  bit       ras_flushed = 0;

  always @(posedge ras_clk) begin
    record_t data;
    entry_t  e;
    longint  edge_number;
    longint  fall_edge;
    bit      may_fall;
    bit      quiet;

    // ras_clk edges since the reset asserted, and since it ended
    edge_number = 0;
    may_fall = 0;
    quiet = 0;
    if (in_episode && !episode_initial) begin
      edge_number = rises_until($time, RAS_RISE, RAS_PERIOD) - rises_until(episode_start, RAS_RISE, RAS_PERIOD);
      fall_edge = ras_window ? 5 : 4;
      // a withdrawal seen at this edge happened at the one before
      may_fall = edge_number - 1 == 4 || edge_number - 1 == fall_edge;
      quiet = edge_number > fall_edge && (episode_release == 0 ||
              rises_until($time, RAS_RISE, RAS_PERIOD) - rises_until(episode_release, RAS_RISE, RAS_PERIOD) <= 2);
      if (quiet) begin
        check(!ras_err_valid, $sformatf("ras_err_valid high at ras_clk edge %0d after the reset asserted", edge_number));
      end
      if (edge_number == fall_edge && ras_err_valid) valid_at_fall++;
    end

    if (ras_err_valid && !quiet) begin
      data = ras_err_data;
      if (stalled) begin
        check(data == stalled_data, $sformatf("record %h changed to %h before it was taken", stalled_data, data));
      end else begin
        presented++;
        if (break_count > 0 && presented == break_count) data[31:24] = data[31:24] + 8'd1;
        check(data != '0, "a record of zeros presented");
        check(data != last_presented || expected.size() > 0 && expected[0].data == data,
              $sformatf("record %h presented twice", data));
        if (expected.size() == 0) begin
          check(0, $sformatf("record %h presented but none expected", data));
        end else begin
          check(data == expected[0].data, $sformatf("record %h, expected %h", data, expected[0].data));
          read_at[expected[0].id] = $time - RAS_PERIOD;
        end
        last_presented = data;
      end
      if (ras_err_ready) begin
        delivered++;
        if (data[2]) delivered_lost++;
        if (expected.size() > 0) begin
          e = expected.pop_front();
          last_delivered_id = e.id;
        end
      end
      stalled = !ras_err_ready;
      stalled_data = ras_err_data;
    end else begin
      if (stalled) check(may_fall, $sformatf("record %h withdrawn before it was taken", stalled_data));
      stalled = 0;
    end

    // The RAS side is in reset from here on: whatever it has not read is gone.
    if (in_episode && !episode_initial && edge_number == (ras_window ? 5 : 4)) begin
      discarded += expected.size();
      expected.delete();
      stalled = 0;
    end

    if (in_episode && episode_release != 0 && (episode_initial
        || rises_until($time, RAS_RISE, RAS_PERIOD) - rises_until(episode_release, RAS_RISE, RAS_PERIOD) > 2)) begin
      in_episode = 0;
    end
  end

  // stimulus

  int event_percent = 0;
  int pair_percent = 0;
  int ue_percent = 20;
  int ready_percent = 100;
  bit core_was_frozen = 1'b1;
  bit inject = 1'b0;
  longint inject_time;

  always @(negedge clk) begin
    bit tag_now;
    bit data_now;
    tag_now  = $urandom_range(99) < event_percent;
    data_now = $urandom_range(99) < event_percent;
    if ($urandom_range(99) < pair_percent) begin
      tag_now  = 1;
      data_now = 1;
    end
    tag_event_valid     = tag_now;
    tag_event_ue        = $urandom_range(99) < ue_percent;
    tag_event_set       = 8'($urandom);
    tag_event_way       = 3'($urandom);
    data_event_valid    = data_now;
    data_event_ue       = $urandom_range(99) < ue_percent;
    data_event_set      = 8'($urandom);
    data_event_way      = 3'($urandom);
    data_event_codeword = 3'($urandom);
    // a tag error in the first cycle after every reset, or when asked
    if (inject) begin
      tag_event_valid = 1'b1;
      tag_event_ue    = 1'b1;
      inject          = 1'b0;
      inject_time     = $time;
    end
    if (dut.fifo_rst_n && core_was_frozen) begin
      tag_event_valid = 1'b1;
      tag_event_ue    = 1'b1;
    end
    core_was_frozen = !dut.fifo_rst_n;
  end

  always @(negedge ras_clk) begin
    ras_err_ready = $urandom_range(99) < ready_percent;
  end

  task automatic run_core(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    event_percent = 0;
    pair_percent  = 0;
    ready_percent = 100;
    run_core(200);
    check(expected.size() == 0, $sformatf("%0d records not delivered", expected.size()));
  endtask

  // a time on no clock edge, so that the order of events in a time step decides nothing
  task automatic off_edge();
    while (on_any_edge($time)) #1;
  endtask

  // one reset at a random phase, held from the minimum up
  int reset_event_percent = -1;

  task automatic pulse(bit core, longint length);
    #($urandom_range(7999, 0));
    off_edge();
    if (core) rst_n = 1'b0;
    else ras_rst_n = 1'b0;
    if (reset_event_percent >= 0) event_percent = reset_event_percent;
    #(length);
    off_edge();
    if (core) rst_n = 1'b1;
    else ras_rst_n = 1'b1;
  endtask

  function automatic longint reset_length();
    if ($urandom_range(3) == 0) return RESET_MIN + longint'($urandom_range(500));
    return RESET_MIN + longint'($urandom_range(40000));
  endfunction

  task automatic wait_out_of_reset();
    wait (!in_episode && dut.fifo_rst_n);
    run_core(2);
  endtask

  // the first record after the last reset has been delivered
  task automatic first_delivered(string name);
    run_core(120);
    check(first_id >= 0 && last_delivered_id >= first_id,
          $sformatf("%s: the first record after the reset (%0d) was not delivered (last %0d)", name, first_id,
                    last_delivered_id));
  endtask

  // a reset of one domain in mid-traffic: records wait under backpressure, events arrive throughout
  task automatic reset_in_traffic(bit core);
    tag_threshold  = 8'($urandom_range(3, 1));
    data_threshold = 8'($urandom_range(2, 0));
    ue_percent     = 20;
    event_percent  = $urandom_range(15, 4);
    pair_percent   = $urandom_range(10, 0);
    ready_percent  = $urandom_range(25, 0);
    run_core($urandom_range(160, 30));
    event_percent  = $urandom_range(20, 0);
    pulse(core, reset_length());
    wait_out_of_reset();
    event_percent = 3;
    pair_percent  = 0;
    ready_percent = 100;
    first_delivered(core ? "core reset" : "RAS reset");
  endtask

  // a RAS reset in light traffic, whose records are often read just before it
  task automatic light_ras_reset();
    tag_threshold  = 8'd1;
    data_threshold = 8'd1;
    event_percent  = $urandom_range(6, 1);
    pair_percent   = 0;
    ready_percent  = 100;
    run_core($urandom_range(80, 20));
    reset_event_percent = 0;
    pulse(0, reset_length());
    reset_event_percent = -1;
    wait_out_of_reset();
    event_percent = 3;
    first_delivered("RAS reset in light traffic");
  endtask

  // A single record, and a RAS reset asserted around the ras_clk edge that reads it, so
  // that the core side may or may not have seen the read as it enters reset. The read is
  // expected at the third ras_clk edge after the write, which only aims the reset.
  task automatic aimed_ras_reset();
    longint written;
    longint read;
    drain();
    run_core($urandom_range(30, 10));
    inject = 1'b1;
    wait (!inject);
    written = rise_after(inject_time, CLK_RISE, CLK_PERIOD, 2);
    read = rise_after(written, RAS_RISE, RAS_PERIOD, 3);
    #(read - 3000 + longint'($urandom_range(4500)) - $time);
    off_edge();
    ras_rst_n = 1'b0;
    #(reset_length());
    off_edge();
    ras_rst_n = 1'b1;
    wait_out_of_reset();
    first_delivered("RAS reset aimed at a read");
  endtask

  // a RAS reset with nothing in flight
  task automatic idle_ras_reset();
    drain();
    run_core($urandom_range(40, 10));
    pulse(0, reset_length());
    wait_out_of_reset();
    ready_percent = 100;
    first_delivered("idle RAS reset");
  endtask

  initial begin
    #300_000_000;
    check(0, "the bench did not finish in 300 us");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    // +break alters the 50th record before it is compared, to see the bench fail
    if ($test$plusargs("break")) break_count = 50;

    #40000;
    rst_n = 1'b1;
    #5100;
    ras_rst_n = 1'b1;
    wait_out_of_reset();
    first_delivered("start");

    // records at threshold 1
    event_percent = 3;
    ue_percent    = 20;
    ready_percent = 100;
    run_core(3000);
    drain();

    // thresholds 3 and 0, light backpressure
    tag_threshold  = 8'd3;
    data_threshold = 8'd0;
    event_percent  = 4;
    ready_percent  = 60;
    run_core(3000);
    drain();

    // a threshold lowered below the progress
    tag_threshold  = 8'd9;
    data_threshold = 8'd5;
    event_percent  = 4;
    run_core(300);
    tag_threshold  = 8'd2;
    data_threshold = 8'd1;
    run_core(1000);
    drain();

    // tag and data events together, which fill the holding register
    tag_threshold  = 8'd1;
    data_threshold = 8'd1;
    pair_percent   = 40;
    ready_percent  = 70;
    run_core(400);
    drain();

    // no ready for a long time, so the FIFO fills and records are dropped
    event_percent = 5;
    ready_percent = 0;
    run_core(1500);
    ready_percent = 100;
    run_core(400);
    drain();

    // counts saturate at 255
    event_percent = 90;
    ue_percent    = 0;
    ready_percent = 50;
    run_core(800);
    drain();
    ue_percent = 20;

    // each reset alone in mid-traffic, in turn
    for (int round = 0; round < 40; round++) begin
      reset_in_traffic(0);
      reset_in_traffic(1);
    end
    drain();

    for (int round = 0; round < 30; round++) begin
      light_ras_reset();
    end
    drain();

    for (int round = 0; round < 30; round++) begin
      aimed_ras_reset();
    end

    // RAS resets with nothing in flight leave lost clear
    for (int round = 0; round < 10; round++) begin
      idle_ras_reset();
    end
    drain();

    // a core reset and a RAS reset that overlap, each way round
    event_percent = 8;
    ready_percent = 20;
    run_core(200);
    rst_n = 1'b0;
    #($urandom_range(20000, 2000));
    ras_rst_n = 1'b0;
    #($urandom_range(72000, 32000));
    off_edge();
    rst_n = 1'b1;
    #($urandom_range(20000, 2000));
    ras_rst_n = 1'b1;
    wait_out_of_reset();
    ready_percent = 100;
    first_delivered("overlapping resets");

    event_percent = 8;
    ready_percent = 20;
    run_core(200);
    ras_rst_n = 1'b0;
    #($urandom_range(20000, 2000));
    rst_n = 1'b0;
    #($urandom_range(72000, 32000));
    off_edge();
    ras_rst_n = 1'b1;
    #($urandom_range(20000, 2000));
    rst_n = 1'b1;
    wait_out_of_reset();
    ready_percent = 100;
    first_delivered("overlapping resets");
    drain();

    check(delivered_lost > 0, "no record carried lost");
    check(drops > 0, "the FIFO was never full with a record waiting");
    check(overflows > 0, "the holding register never overflowed");
    check(ras_lost_sure > 0, "no RAS reset left lost certain");
    check(ras_lost_open > 0, "no RAS reset left lost open");
    check(ras_clear_sure >= 10, "fewer than 10 RAS resets left lost certainly clear");
    check(core_lost_pending > 0, "no core reset came with a record dropped or waiting");
    check(valid_at_fall > 0, "ras_err_valid was never high at the edge where it falls");
    $display("%0d records, %0d with lost, %0d dropped at a full FIFO, %0d holding overflows, %0d full cycles",
             delivered, delivered_lost, drops, overflows, full_cycles);
    $display("%0d resets, %0d records discarded by them, ras_err_valid high at the fall in %0d",
             episodes, discarded, valid_at_fall);
    $display("RAS resets alone: lost certain %0d, certainly clear %0d, open %0d (lost in %0d)",
             ras_lost_sure, ras_clear_sure, ras_lost_open, ras_open_gave_lost);
    $display("core resets: %0d with lost or records pending, %0d with an event after the port's reset (lost in %0d)",
             core_lost_pending, core_lost_open, core_open_gave_lost);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
