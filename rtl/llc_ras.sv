// Error counters and records, and the 8-entry FIFO that carries records to the RAS clock.
// Events and thresholds are registered on entry, every event is counted by kind, and the
// thresholds decide which events give records. One record a cycle enters the FIFO and a
// second waits in a holding register. The FIFO crosses with Gray pointers. Its reset is
// the OR of both domain resets, which also clears the counters; each side takes it from a
// register of its own clock, and a side clears the pointers and record words that the
// other side reads only once it has seen that side in reset.
module llc_ras
  import llc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ras_clk,
  input  logic        ras_rst_n,

  input  logic        tag_event_valid,
  input  logic        tag_event_ue,
  input  logic [7:0]  tag_event_set,
  input  logic [2:0]  tag_event_way,

  input  logic        data_event_valid,
  input  logic        data_event_ue,
  input  logic [7:0]  data_event_set,
  input  logic [2:0]  data_event_way,
  input  logic [2:0]  data_event_codeword,

  input  logic [7:0]  tag_threshold,
  input  logic [7:0]  data_threshold,

  output logic        ras_err_valid,
  input  logic        ras_err_ready,
  output logic [31:0] ras_err_data
);

  localparam int SLOT_BITS    = $clog2(FIFO_DEPTH);
  localparam int POINTER_BITS = SLOT_BITS + 1;

  // record fields other than lost and the reserved bits
  typedef struct packed {
    logic [7:0] count;
    logic [2:0] codeword;
    logic [2:0] way;
    logic [7:0] set;
    logic [1:0] kind;
  } record_t;

  // FIFO entry
  typedef struct packed {
    logic    lost;
    record_t record;
  } entry_t;

  function automatic logic [7:0] saturating_increment(logic [7:0] value);
    return value == 8'hFF ? value : value + 8'd1;
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_gray(logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // resets
  //
  // Each reset is synchronized into each clock by its own two-stage synchronizer, and each
  // side's FIFO reset is a register fed by both synchronizers, so that every flop behind it
  // takes the assertion at the same edge of its own clock. A side in reset is frozen: the
  // core side writes nothing and the RAS side presents and reads nothing. Each side clears
  // what the other side reads (the write pointer and the record words, or the read pointer)
  // only once its synchronizer shows the other side frozen, so that a side still running
  // never reads a pointer or a word that has been cleared. A reset must therefore last long
  // enough for both sides to see each other frozen (see the interface's Resets section).

  logic core_rst_n;         // core reset alone, on clk: clears lost
  logic core_ras_rst_n;     // RAS reset, on clk
  logic fifo_rst_n;         // core side of the FIFO in reset (frozen)
  logic fifo_rst_q;         // fifo_rst_n one cycle later: low from the second frozen cycle
  logic ras_core_rst_n;     // core reset, on ras_clk
  logic ras_ras_rst_n;      // RAS reset, on ras_clk
  logic ras_fifo_rst_n;     // RAS side of the FIFO in reset (frozen)
  logic ras_frozen_seen_n;  // ras_fifo_rst_n through a synchronizer on clk
  logic fifo_frozen_seen_n; // fifo_rst_n through a synchronizer on ras_clk
  logic fifo_clear;
  logic ras_fifo_clear;

  llc_sync #(
    .WIDTH (2)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in ({rst_n, ras_rst_n}),
    .sync_out ({core_rst_n, core_ras_rst_n})
  );

  llc_sync #(
    .WIDTH (2)
  ) u_ras_reset_sync (
    .clk      (ras_clk),
    .rst_n    (1'b1),
    .async_in ({rst_n, ras_rst_n}),
    .sync_out ({ras_core_rst_n, ras_ras_rst_n})
  );

  always_ff @(posedge clk) begin
    fifo_rst_n <= core_rst_n && core_ras_rst_n;
    fifo_rst_q <= fifo_rst_n;
  end

  always_ff @(posedge ras_clk) begin
    ras_fifo_rst_n <= ras_core_rst_n && ras_ras_rst_n;
  end

  llc_sync #(
    .WIDTH (1)
  ) u_ras_frozen_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ras_fifo_rst_n),
    .sync_out (ras_frozen_seen_n)
  );

  llc_sync #(
    .WIDTH (1)
  ) u_fifo_frozen_sync (
    .clk      (ras_clk),
    .rst_n    (1'b1),
    .async_in (fifo_rst_n),
    .sync_out (fifo_frozen_seen_n)
  );

  assign fifo_clear     = !fifo_rst_n && !ras_frozen_seen_n;
  assign ras_fifo_clear = !ras_fifo_rst_n && !fifo_frozen_seen_n;

  // event and threshold registers

  logic       tag_valid;
  logic       tag_ue;
  logic [7:0] tag_set;
  logic [2:0] tag_way;
  logic       data_valid;
  logic       data_ue;
  logic [7:0] data_set;
  logic [2:0] data_way;
  logic [2:0] data_codeword;
  logic       tag_enabled;
  logic [7:0] tag_limit;
  logic       data_enabled;
  logic [7:0] data_limit;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      tag_valid     <= 1'b0;
      tag_ue        <= 1'b0;
      tag_set       <= '0;
      tag_way       <= '0;
      data_valid    <= 1'b0;
      data_ue       <= 1'b0;
      data_set      <= '0;
      data_way      <= '0;
      data_codeword <= '0;
      tag_enabled   <= 1'b0;
      tag_limit     <= '0;
      data_enabled  <= 1'b0;
      data_limit    <= '0;
    end else begin
      tag_valid    <= tag_event_valid;
      data_valid   <= data_event_valid;
      tag_enabled  <= tag_threshold != 8'd0;
      tag_limit    <= tag_threshold - 8'd1;
      data_enabled <= data_threshold != 8'd0;
      data_limit   <= data_threshold - 8'd1;
      if (tag_event_valid) begin
        tag_ue  <= tag_event_ue;
        tag_set <= tag_event_set;
        tag_way <= tag_event_way;
      end
      if (data_event_valid) begin
        data_ue       <= data_event_ue;
        data_set      <= data_event_set;
        data_way      <= data_event_way;
        data_codeword <= data_event_codeword;
      end
    end
  end

  // counters and thresholds

  logic [7:0] tag_ce_count;
  logic [7:0] tag_ue_count;
  logic [7:0] data_ce_count;
  logic [7:0] data_ue_count;
  logic [7:0] tag_ce_progress;
  logic [7:0] data_ce_progress;

  logic tag_ce;
  logic data_ce;
  logic tag_ce_due;
  logic data_ce_due;
  logic tag_record_valid;
  logic data_record_valid;

  assign tag_ce  = tag_valid && !tag_ue;
  assign data_ce = data_valid && !data_ue;

  // A corrected error gives a record once the errors since the last record reach the
  // threshold. A threshold lowered below the progress takes effect at the next error.
  assign tag_ce_due  = tag_enabled && tag_ce_progress >= tag_limit;
  assign data_ce_due = data_enabled && data_ce_progress >= data_limit;

  assign tag_record_valid  = tag_valid && (tag_ue || tag_ce_due);
  assign data_record_valid = data_valid && (data_ue || data_ce_due);

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      tag_ce_count     <= '0;
      tag_ue_count     <= '0;
      data_ce_count    <= '0;
      data_ue_count    <= '0;
      tag_ce_progress  <= '0;
      data_ce_progress <= '0;
    end else begin
      if (tag_valid && tag_ue) begin
        tag_ue_count <= saturating_increment(tag_ue_count);
      end
      if (tag_ce) begin
        tag_ce_count    <= saturating_increment(tag_ce_count);
        tag_ce_progress <= (tag_ce_due || !tag_enabled) ? 8'd0 : tag_ce_progress + 8'd1;
      end
      if (data_valid && data_ue) begin
        data_ue_count <= saturating_increment(data_ue_count);
      end
      if (data_ce) begin
        data_ce_count    <= saturating_increment(data_ce_count);
        data_ce_progress <= (data_ce_due || !data_enabled) ? 8'd0 : data_ce_progress + 8'd1;
      end
    end
  end

  // records

  record_t tag_record;
  record_t data_record;

  always_comb begin
    tag_record.kind     = tag_ue ? ERR_TAG_UE : ERR_TAG_CE;
    tag_record.set      = tag_set;
    tag_record.way      = tag_way;
    tag_record.codeword = 3'd0;
    tag_record.count    = saturating_increment(tag_ue ? tag_ue_count : tag_ce_count);

    data_record.kind     = data_ue ? ERR_DATA_UE : ERR_DATA_CE;
    data_record.set      = data_set;
    data_record.way      = data_way;
    data_record.codeword = data_codeword;
    data_record.count    = saturating_increment(data_ue ? data_ue_count : data_ce_count);
  end

  // write side: the held record goes first, then the tag record, then the data record

  logic                    hold_valid;
  record_t                 hold_record;
  logic                    lost;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  entry_t [FIFO_DEPTH-1:0] memory;

  logic    full;
  logic    write_request;
  logic    write_enable;
  record_t write_record;
  logic    hold_load;
  record_t hold_next;
  logic    overflow;
  logic    dropped;
  logic    occupied;
  logic    arriving;

  assign full = write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                               read_gray_synced[POINTER_BITS-3:0]};

  always_comb begin
    if (hold_valid) begin
      write_record = hold_record;
    end else if (tag_record_valid) begin
      write_record = tag_record;
    end else begin
      write_record = data_record;
    end
  end

  assign write_request = hold_valid || tag_record_valid || data_record_valid;
  assign write_enable  = write_request && !full;

  // With a record already held and two new ones, the data record is dropped.
  assign hold_load = hold_valid ? (tag_record_valid || data_record_valid)
                               : (tag_record_valid && data_record_valid);
  assign hold_next = (hold_valid && tag_record_valid) ? tag_record : data_record;
  assign overflow  = hold_valid && tag_record_valid && data_record_valid;
  assign dropped   = (write_request && full) || overflow;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      hold_valid  <= 1'b0;
      hold_record <= '0;
    end else begin
      hold_valid <= hold_load;
      if (hold_load) begin
        hold_record <= hold_next;
      end
    end
  end

  // The RAS side reads these, so they are cleared only while it is seen frozen.
  always_ff @(posedge clk) begin
    if (fifo_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
      memory        <= '0;
    end else if (fifo_rst_n && write_enable) begin
      memory[write_pointer[SLOT_BITS-1:0]] <= {lost, write_record};
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  // A reset of the RAS domain alone drops what the FIFO, the holding register and the
  // event registers hold, and every event that arrives during it, so it sets lost when
  // any of these held something. The FIFO counts as occupied until the core side has seen
  // the read pointer, so a record read just before the reset can still set lost. The
  // occupancy is taken at the first frozen edge only: later the read pointer that the core
  // side sees may be one that the RAS side has cleared.
  assign occupied = write_gray != read_gray_synced || hold_valid || tag_valid || data_valid;
  assign arriving = tag_event_valid || data_event_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lost <= 1'b0;
    end else if (!fifo_rst_n) begin
      lost <= lost || arriving || (fifo_rst_q && occupied);
    end else begin
      lost <= (lost && !write_enable) || dropped;
    end
  end

  // read side, in the RAS clock domain

  logic [POINTER_BITS-1:0] ras_read_pointer;
  logic [POINTER_BITS-1:0] ras_read_gray;
  logic [POINTER_BITS-1:0] ras_write_gray_synced;
  logic                    ras_not_empty;
  entry_t                  ras_entry;

  llc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (clk),
    .rst_n    (fifo_rst_n),
    .async_in (ras_read_gray),
    .sync_out (read_gray_synced)
  );

  llc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (ras_clk),
    .rst_n    (ras_fifo_rst_n),
    .async_in (write_gray),
    .sync_out (ras_write_gray_synced)
  );

  assign ras_not_empty = ras_read_gray != ras_write_gray_synced;

  // ras_err_ready only loads the port register and moves the read pointer
  // The core side reads the read pointer, so it is cleared only while that side is seen
  // frozen.
  always_ff @(posedge ras_clk) begin
    if (!ras_fifo_rst_n) begin
      ras_err_valid <= 1'b0;
      ras_entry     <= '0;
      if (ras_fifo_clear) begin
        ras_read_pointer <= '0;
        ras_read_gray    <= '0;
      end
    end else if (!ras_err_valid || ras_err_ready) begin
      ras_err_valid <= ras_not_empty;
      if (ras_not_empty) begin
        ras_entry        <= memory[ras_read_pointer[SLOT_BITS-1:0]];
        ras_read_pointer <= ras_read_pointer + 1'b1;
        ras_read_gray    <= to_gray(ras_read_pointer + 1'b1);
      end
    end
  end

  assign ras_err_data = {ras_entry.record.count, 7'b0, ras_entry.record.codeword, ras_entry.record.way,
                         ras_entry.record.set, ras_entry.lost, ras_entry.record.kind};

endmodule
