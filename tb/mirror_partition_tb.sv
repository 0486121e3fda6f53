// Self-checking testbench of mirror_partition at its ports
`timescale 1ns / 1ps

module mirror_partition_tb;
  import mirror_model_pkg::*;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         tap_valid;
  logic [511:0] tap_data;
  logic [63:0]  tap_sideband;
  logic         verdict_valid;
  logic [15:0]  verdict_tag;
  logic         verdict_good;
  logic         lnk_req;
  logic [4:0]   lnk_req_queue;
  logic         lnk_req_first;
  logic         lnk_req_last;
  logic         lnk_credit;
  logic         lnk_valid;
  logic [255:0] lnk_data;
  logic [6:0]   lnk_bytes;
  logic         lnk_bad;
  logic         cfg_valid;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  mirror_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .tap_sideband  (tap_sideband),
    .verdict_valid (verdict_valid),
    .verdict_tag   (verdict_tag),
    .verdict_good  (verdict_good),
    .lnk_req       (lnk_req),
    .lnk_req_queue (lnk_req_queue),
    .lnk_req_first (lnk_req_first),
    .lnk_req_last  (lnk_req_last),
    .lnk_credit    (lnk_credit),
    .lnk_valid     (lnk_valid),
    .lnk_data      (lnk_data),
    .lnk_bytes     (lnk_bytes),
    .lnk_bad       (lnk_bad),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clock and cycle count
  // Code that runs at a rising edge reads cycle as the number of that edge,
  // and a value driven there with <= is the port value of cycle + 1.
  real    period_ns;
  longint cycle;
  longint watchdog_cycles;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Errors
  int error_count;
  int error_limit;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int index = 0; index < 16; index++) begin
      value[32*index +: 32] = $urandom;
    end
    return value;
  endfunction

  // Bench state shared by the drivers
  mirror_partition_model model;
  mirror_scoreboard      board;
  int          tracker_depth;
  int unsigned next_frame_number;
  bit          deferred;
  longint      reset_fall;
  longint      live_since;
  int unsigned frames_uncertain;
  int          guard_breaks;
  int          max_awaiting;
  longint      last_activity;
  bit          verbose;

  // Tags come from a small pool when reuse is on, and go back when the verdict is given
  bit          tag_reuse;
  logic [15:0] free_tags[$];

  // Tap frames
  class tap_frame;
    int unsigned number;
    logic [15:0] tag;
    int          beats;
    int          end_bytes;
    bit          slot_valid[2];
    int          session[2];
    int          gap;
    int          idle_percent;
    longint      start_at;
    bit          good;
    int          verdict_delay;
    bit          hold;
    bit          force_admit;
    bit          refuse_slot[2];
    bit          mirrored;
    longint      start_cycle;
    longint      end_cycle;
    mirror_copy  copies[$];
  endclass

  tap_frame tap_queue[$];
  tap_frame tap_current;
  int       tap_beat;
  int       tap_gap;
  int       frames_started;

  function automatic tap_frame new_frame(int beats, int end_bytes, bit slot0_valid, int slot0_session,
                                         bit slot1_valid, int slot1_session);
    tap_frame frame;
    frame = new();
    frame.number = next_frame_number;
    next_frame_number++;
    frame.tag = frame.number[15:0];
    if (tag_reuse) begin
      if (free_tags.size() == 0) begin
        fail("bench: no free tag");
      end else begin
        frame.tag = free_tags.pop_front();
      end
    end
    frame.beats = beats;
    frame.end_bytes = end_bytes;
    frame.slot_valid[0] = slot0_valid;
    frame.slot_valid[1] = slot1_valid;
    frame.session[0] = slot0_session;
    frame.session[1] = slot1_session;
    frame.gap = 0;
    frame.idle_percent = 0;
    frame.start_at = -1;
    frame.good = 1;
    frame.verdict_delay = VERDICT_MIN_DELAY;
    frame.hold = 0;
    frame.force_admit = 0;
    frame.refuse_slot[0] = 0;
    frame.refuse_slot[1] = 0;
    frame.mirrored = 1;
    frame.start_cycle = -1;
    frame.end_cycle = -1;
    return frame;
  endfunction

  function automatic void send(tap_frame frame);
    tap_queue.push_back(frame);
  endfunction

  // Verdicts
  class verdict_item;
    longint      due;
    logic [15:0] tag;
    bit          good;
    tap_frame    frame;
  endclass

  verdict_item verdict_queue[$];
  verdict_item held_verdicts[$];
  logic [15:0] verdict_order_tag[$];
  bit          verdict_order_good[$];

  function automatic void schedule_verdict(tap_frame frame, longint due);
    verdict_item item;
    item = new();
    item.due = due;
    item.tag = frame.tag;
    item.good = frame.good;
    item.frame = frame;
    verdict_queue.push_back(item);
  endfunction

  // Held verdicts leave spacing cycles apart from the next cycle on
  function automatic void release_held(int spacing);
    longint due;
    due = cycle + 1;
    while (held_verdicts.size() > 0) begin
      verdict_item item;
      item = held_verdicts.pop_front();
      if (item.due < due) begin
        item.due = due;
      end
      due = item.due + spacing;
      verdict_queue.push_back(item);
    end
  endfunction

  // One frame's held verdict leaves in the next cycle
  function automatic void release_frame(tap_frame frame);
    verdict_item item;
    foreach (held_verdicts[index]) begin
      if (held_verdicts[index].frame == frame) begin
        item = held_verdicts[index];
        held_verdicts.delete(index);
        if (item.due < cycle + 1) begin
          item.due = cycle + 1;
        end
        verdict_queue.push_back(item);
        return;
      end
    end
    fail($sformatf("bench: no held verdict for frame %0d", frame.number));
  endfunction

  // Admission room
  // The partition must admit a copy when the copies awaiting a verdict leave a tracker entry and the
  // cells that could still be held leave room for the frame. The estimate counts every copy that is not
  // yet sent as holding all its cells, and a dropped copy for a while after its verdict.
  mirror_copy recent_drops[$];

  function automatic int cells_in_use_estimate();
    int by_frame[int unsigned];
    int total;
    mirror_copy copy;
    while (recent_drops.size() > 0 && recent_drops[0].verdict_cycle + 3 * recent_drops[0].cells + 40 < cycle) begin
      void'(recent_drops.pop_front());
    end
    foreach (board.awaiting[index]) begin
      copy = board.awaiting[index];
      if (!by_frame.exists(copy.frame) || by_frame[copy.frame] < copy.cells) by_frame[copy.frame] = copy.cells;
    end
    for (int index = board.next_release; index < board.release_order.size(); index++) begin
      copy = board.release_order[index];
      if (!by_frame.exists(copy.frame) || by_frame[copy.frame] < copy.cells) by_frame[copy.frame] = copy.cells;
    end
    foreach (recent_drops[index]) begin
      copy = recent_drops[index];
      if (!by_frame.exists(copy.frame) || by_frame[copy.frame] < copy.cells) by_frame[copy.frame] = copy.cells;
    end
    total = 0;
    foreach (by_frame[frame]) begin
      total += by_frame[frame];
    end
    return total;
  endfunction

  longint recent_verdict_cycle[$];

  function automatic bit admission_room(int copies, int cells);
    int awaiting;
    int queued;
    while (recent_verdict_cycle.size() > 0 && recent_verdict_cycle[0] + 4 < cycle) begin
      void'(recent_verdict_cycle.pop_front());
    end
    awaiting = board.awaiting.size() + recent_verdict_cycle.size();
    queued = board.release_order.size() - board.next_release;
    return awaiting + copies <= tracker_depth - 3 && queued + copies <= RELEASE_QUEUE_DEPTH - 8 &&
           cells_in_use_estimate() + cells <= CELLS - 24;
  endfunction

  // Start beat bookkeeping, in the order of the frames
  function automatic void frame_started(tap_frame frame, longint port_cycle);
    mirror_copy copies[$];
    int cells;
    bit room;
    frame.start_cycle = port_cycle;
    frames_started++;
    if (rst_n == 1'b0 || live_since < 0 || port_cycle <= live_since + INIT_QUIET_CYCLES - 2) begin
      frame.mirrored = 0;
    end else if (port_cycle < live_since + INIT_LIVE_CYCLES + 1 && frame.mirrored) begin
      fail($sformatf("bench: frame %0d starts in cycle %0d after the core reset, where mirroring is undefined",
                     frame.number, port_cycle - live_since));
    end
    if (!frame.mirrored) begin
      frames_uncertain++;
      return;
    end
    if (deferred) begin
      return;
    end
    model.frame_start(frame.number, frame.tag, frame.slot_valid[0], frame.session[0],
                      frame.slot_valid[1], frame.session[1], frame.beats, frame.end_bytes, copies);
    cells = 0;
    foreach (copies[index]) begin
      if (copies[index].cells > cells) cells = copies[index].cells;
    end
    room = admission_room(copies.size(), cells);
    if (copies.size() > 0 && !room) begin
      guard_breaks++;
    end
    foreach (copies[index]) begin
      copies[index].must_admit = frame.force_admit || room;
      copies[index].must_complete = room;
      copies[index].expect_refused = frame.refuse_slot[copies[index].slot];
      if (copies[index].expect_refused) begin
        copies[index].must_admit = 0;
      end
      frame.copies.push_back(copies[index]);
      board.add(copies[index]);
    end
    if (board.awaiting.size() > max_awaiting) begin
      max_awaiting = board.awaiting.size();
    end
  endfunction

  // Tap driver
  always @(posedge clk) begin
    bit send_beat;
    logic [511:0] data;
    tap_valid <= 1'b0;
    tap_data <= random_wide();
    tap_sideband <= {$urandom, $urandom};
    if (tap_current == null && tap_queue.size() > 0) begin
      tap_current = tap_queue.pop_front();
      tap_beat = 0;
      tap_gap = tap_current.gap;
    end
    if (tap_current != null) begin
      send_beat = 1;
      if (tap_beat == 0) begin
        if (tap_gap > 0) begin
          tap_gap--;
          send_beat = 0;
        end else if (tap_current.start_at >= 0 && cycle + 1 < tap_current.start_at) begin
          send_beat = 0;
        end
      end else if (tap_current.idle_percent > 0 && $urandom_range(99) < tap_current.idle_percent) begin
        send_beat = 0;
      end
      if (send_beat) begin
        bit start;
        bit last;
        start = tap_beat == 0;
        last = tap_beat == tap_current.beats - 1;
        data = beat_data(tap_current.number, tap_beat);
        if (last) begin
          for (int index = tap_current.end_bytes; index < CELL_BYTES; index++) begin
            data[8*index +: 8] = 8'($urandom);
          end
        end
        tap_valid <= 1'b1;
        tap_data <= data;
        last_activity = cycle;
        tap_sideband <= sideband(start, last, tap_current.end_bytes, tap_current.tag,
                                 tap_current.slot_valid[0], tap_current.session[0],
                                 tap_current.slot_valid[1], tap_current.session[1], {$urandom, $urandom});
        if (start) begin
          frame_started(tap_current, cycle + 1);
        end
        if (last) begin
          tap_current.end_cycle = cycle + 1;
          if (tap_current.hold) begin
            verdict_item item;
            item = new();
            item.due = cycle + 1 + VERDICT_MIN_DELAY;
            item.tag = tap_current.tag;
            item.good = tap_current.good;
            item.frame = tap_current;
            held_verdicts.push_back(item);
          end else begin
            schedule_verdict(tap_current, cycle + 1 + tap_current.verdict_delay);
          end
          tap_current = null;
        end
        tap_beat++;
      end
    end
  end

  function automatic bit tap_idle();
    return tap_current == null && tap_queue.size() == 0;
  endfunction

  // Verdict driver, one verdict a cycle, earliest due first
  always @(posedge clk) begin
    int chosen;
    verdict_item item;
    verdict_valid <= 1'b0;
    verdict_tag <= 16'($urandom);
    verdict_good <= 1'($urandom);
    chosen = -1;
    foreach (verdict_queue[index]) begin
      if (verdict_queue[index].due <= cycle + 1 && (chosen < 0 || verdict_queue[index].due < verdict_queue[chosen].due)) begin
        chosen = index;
      end
    end
    if (chosen >= 0) begin
      item = verdict_queue[chosen];
      verdict_queue.delete(chosen);
      if (item.frame.end_cycle < 0 || cycle + 1 - item.frame.end_cycle < VERDICT_MIN_DELAY) begin
        fail($sformatf("bench: verdict of frame %0d too early", item.frame.number));
      end
      verdict_valid <= 1'b1;
      verdict_tag <= item.tag;
      verdict_good <= item.good;
      last_activity = cycle;
      if (tag_reuse) begin
        free_tags.push_back(item.tag);
      end
      if (verbose) $display("cycle %0d: verdict %0s for frame %0d (end beat in cycle %0d)", cycle + 1,
                            item.good ? "good" : "bad", item.frame.number, item.frame.end_cycle);
      if (deferred) begin
        verdict_order_tag.push_back(item.tag);
        verdict_order_good.push_back(item.good);
      end else if (item.frame.mirrored) begin
        int settled;
        settled = board.verdict(item.tag, item.good, cycle + 1);
        foreach (item.frame.copies[index]) begin
          if (item.frame.copies[index].state == COPY_DROPPED) begin
            recent_drops.push_back(item.frame.copies[index]);
          end
        end
        for (int index = 0; index < settled; index++) begin
          recent_verdict_cycle.push_back(cycle + 1);
        end
      end
    end
  end

  // Link, top side
  typedef enum int {
    CREDIT_IMMEDIATE,
    CREDIT_TOP,
    CREDIT_RANDOM,
    CREDIT_STALL
  } credit_mode_t;

  class announcement;
    logic [4:0] queue;
    bit         first;
    bit         last;
    longint     cycle;
    longint     earliest;
    longint     beat_cycle;
  endclass

  credit_mode_t        credit_mode;
  bit                  credits_paused;
  bit                  link_live;
  announcement         uncredited[$];
  announcement         in_flight[$];
  longint              last_credit;
  logic [255:0]        low_half;
  logic [6:0]          low_bytes;
  logic                low_bad;
  mirror_received_copy assembling;
  mirror_received_copy received_list[$];
  longint              cell_cycles[$];

  function automatic int credit_delay();
    case (credit_mode)
      CREDIT_IMMEDIATE: return 1;
      CREDIT_TOP: return 6;
      CREDIT_RANDOM: return $urandom_range(16, 1);
      default: return $urandom_range(99) < 4 ? $urandom_range(300, 30) : $urandom_range(6, 1);
    endcase
  endfunction

  function automatic void clear_link();
    uncredited.delete();
    in_flight.delete();
    assembling = null;
    last_credit = -10;
  endfunction

  longint received_spans_first[$];
  longint received_spans_last[$];
  int     received_spans_cells[$];

  function automatic void copy_received(mirror_received_copy copy);
    string message;
    received_spans_first.push_back(copy.first_cycle);
    received_spans_last.push_back(copy.cycle + 1);
    received_spans_cells.push_back(copy.cells.size());
    if (verbose) $display("cycle %0d: copy of frame %0d queue %0d, %0d cells, last %0d bytes bad %0d", cycle,
                          copy.cells[0].data[31:0], copy.queue, copy.cells.size(),
                          copy.cells[copy.cells.size() - 1].bytes, copy.cells[copy.cells.size() - 1].bad);
    if (deferred) begin
      received_list.push_back(copy);
      return;
    end
    message = board.receive(copy);
    if (message != "") begin
      fail(message);
    end
  endfunction

  function automatic void cell_received(announcement note, logic [255:0] high_half);
    mirror_cell item;
    item = new({high_half, low_half}, int'(low_bytes), low_bad);
    cell_cycles.push_back(note.beat_cycle);
    if (note.first) begin
      if (assembling != null) begin
        fail($sformatf("first cell of a copy while a copy of queue %0d is open after %0d cells",
                       assembling.queue, assembling.cells.size()));
      end
      assembling = new();
      assembling.queue = note.queue;
      assembling.first_cycle = note.beat_cycle;
    end else if (assembling == null) begin
      fail($sformatf("cell without a first cell (queue %0d, frame %0d beat %0d)", note.queue,
                     item.data[31:0], item.data[47:32]));
      assembling = new();
      assembling.queue = note.queue;
      assembling.first_cycle = note.beat_cycle;
    end else if (assembling.queue != note.queue) begin
      fail($sformatf("announced queue changes from %0d to %0d inside a copy", assembling.queue, note.queue));
    end
    assembling.cells.push_back(item);
    if (note.last) begin
      assembling.cycle = cycle;
      copy_received(assembling);
      assembling = null;
    end
  endfunction

  always @(posedge clk) begin
    lnk_credit <= 1'b0;
    if (rst_n == 1'b0) begin
      link_live = 0;
      clear_link();
    end else begin
      if (!link_live) begin
        link_live = 1;
        clear_link();
      end

      // Announcements
      if (lnk_req) begin
        announcement note;
        note = new();
        note.queue = lnk_req_queue;
        note.first = lnk_req_first;
        note.last = lnk_req_last;
        note.cycle = cycle;
        note.earliest = cycle + credit_delay();
        uncredited.push_back(note);
        last_activity = cycle;
        if (uncredited.size() > FIFO_CELLS) begin
          fail($sformatf("%0d cells announced and not credited", uncredited.size()));
        end
      end

      // Cell beats
      if (in_flight.size() > 0 && in_flight[0].beat_cycle == cycle) begin
        if (!lnk_valid) begin
          fail($sformatf("no lnk_valid two cycles after the credit in cycle %0d", cycle - CREDIT_TO_BEAT));
        end
        low_half = lnk_data;
        low_bytes = lnk_bytes;
        low_bad = lnk_bad;
        last_activity = cycle;
        if (lnk_bytes < 1 || lnk_bytes > CELL_BYTES) begin
          fail($sformatf("lnk_bytes %0d out of range", lnk_bytes));
        end
      end else if (in_flight.size() > 0 && in_flight[0].beat_cycle + 1 == cycle) begin
        announcement note;
        note = in_flight.pop_front();
        if (!lnk_valid) begin
          fail($sformatf("no lnk_valid three cycles after the credit in cycle %0d", cycle - CREDIT_TO_BEAT - 1));
        end
        if (lnk_bytes != low_bytes || lnk_bad != low_bad) begin
          fail($sformatf("lnk_bytes or lnk_bad change between the beats of a cell (%0d/%0d then %0d/%0d)",
                         low_bytes, low_bad, lnk_bytes, lnk_bad));
        end
        last_activity = cycle;
        cell_received(note, lnk_data);
      end else if (lnk_valid) begin
        fail("lnk_valid without a credit");
      end

      // Credit for the next cycle
      if (!credits_paused && uncredited.size() > 0 && cycle + 1 - last_credit >= CREDIT_MIN_SPACING &&
          uncredited[0].earliest <= cycle + 1) begin
        announcement note;
        note = uncredited.pop_front();
        note.beat_cycle = cycle + 1 + CREDIT_TO_BEAT;
        in_flight.push_back(note);
        lnk_credit <= 1'b1;
        last_credit = cycle + 1;
        last_activity = cycle;
      end
    end
  end

  // Outputs stay quiet while the core reset holds the logic
  always @(posedge clk) begin
    if (reset_fall >= 0 && cycle >= reset_fall + 5 && (rst_n == 1'b0 || cycle <= live_since + 2)) begin
      if (lnk_req || lnk_valid || cfg_done) begin
        fail($sformatf("output active in core reset (lnk_req %0d lnk_valid %0d cfg_done %0d)", lnk_req, lnk_valid, cfg_done));
      end
    end
  end

  // Configuration bus
  bit          cfg_busy;
  bit          cfg_pending;
  bit          cfg_pending_write;
  longint      cfg_valid_cycle;
  longint      cfg_done_cycle;
  int unsigned cfg_done_count;
  logic [31:0] cfg_done_data;

  always @(posedge clk) begin
    if (cfg_done && !(reset_fall >= 0 && cycle >= reset_fall && (rst_n == 1'b0 || cycle <= live_since + 2))) begin
      if (!cfg_pending) begin
        fail("cfg_done without an access");
      end else if (cycle - cfg_valid_cycle < 2) begin
        fail($sformatf("cfg_done %0d cycle after cfg_valid", cycle - cfg_valid_cycle));
      end else if (cfg_pending_write && cfg_rdata != 0) begin
        fail($sformatf("cfg_rdata 0x%08h on a write", cfg_rdata));
      end
      cfg_pending = 0;
      cfg_done_cycle = cycle;
      cfg_done_data = cfg_rdata;
      cfg_done_count++;
    end
  end

  // A register access runs in the process cfg_server below, and the task only hands it over.
  // The access keeps the cycles of one run in the caller. Verilator copies a task's whole body
  // into every call site of a process, and with the body in the callers the bench's main process
  // was one function of 6 MB of C++ that took five to twenty minutes to compile; handed over, the
  // largest is 0.3 MB. Verilator draws $urandom from one stream for all processes, so the seed
  // still sets every run's stimulus.
  logic        cfg_job_write;
  logic [9:0]  cfg_job_address;
  logic [31:0] cfg_job_data;
  logic [31:0] cfg_job_read;
  event        cfg_job_start;
  event        cfg_job_end;

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    while (cfg_busy) @(posedge clk);
    cfg_busy = 1;
    cfg_job_write = write;
    cfg_job_address = address;
    cfg_job_data = data;
    ->cfg_job_start;
    @(cfg_job_end);
    read_data = cfg_job_read;
    cfg_busy = 0;
  endtask

  initial begin : cfg_server
    int unsigned count;
    longint start;
    forever begin
      @(cfg_job_start);

      // Inputs from a task change at the falling edge, away from the sampling edge
      @(negedge clk);
      count = cfg_done_count;
      cfg_valid = 1'b1;
      cfg_write = cfg_job_write;
      cfg_addr = cfg_job_address;
      cfg_wdata = cfg_job_data;
      cfg_pending = 1;
      cfg_pending_write = cfg_job_write;
      cfg_valid_cycle = cycle;
      start = cycle;
      @(negedge clk);
      cfg_valid = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 10'($urandom);
      cfg_wdata = $urandom;
      while (cfg_done_count == count) begin
        @(posedge clk);
        if (cycle - start > 3000) begin
          fail($sformatf("no cfg_done for the access to 0x%03h", cfg_job_address));
          cfg_pending = 0;
          break;
        end
      end
      cfg_job_read = cfg_done_data;
      ->cfg_job_end;
    end
  end

  // Quiescent register access, kept in step with the model
  task automatic cfg_write_model(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused);
    model.write(address, data);
  endtask

  task automatic cfg_read(logic [9:0] address, output logic [31:0] data);
    cfg_access(0, address, '0, data);
  endtask

  task automatic cfg_read_check(logic [9:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    cfg_read(address, data);
    expected = model.read(address, known);
    if (known && data !== expected) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic set_session(int slot, int session, int truncate, int queue, int period, logic policy,
                             int count = 0);
    descriptor_t descriptor;
    sampler_t word;
    descriptor.truncate = 14'(truncate);
    descriptor.queue = 5'(queue);
    descriptor.period = 8'(period);
    descriptor.policy = policy;
    word = '0;
    word.count = 8'(count);
    cfg_write_model(descriptor_address(slot, session), {4'd0, descriptor});
    cfg_write_model(sampler_address(slot, session, 0), word[31:0]);
    cfg_write_model(sampler_address(slot, session, 1), word[63:32]);
  endtask

  task automatic check_session_words(int slot, int session);
    cfg_read_check(descriptor_address(slot, session));
    cfg_read_check(sampler_address(slot, session, 0));
    cfg_read_check(sampler_address(slot, session, 1));
  endtask

  // Core reset
  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall = cycle;
    live_since = -1;
    model.reset();
    board.discard(next_frame_number);
    recent_drops.delete();
    recent_verdict_cycle.delete();
    cfg_pending = 0;
    frames_uncertain = 0;
    repeat (length - 1) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    live_since = cycle;
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_tap_idle();
    while (!tap_idle()) @(posedge clk);
  endtask

  task automatic wait_verdicts();
    while (verdict_queue.size() > 0) @(posedge clk);
  endtask

  // Wait for all traffic to end and the link to fall silent
  // A released copy that has not arrived by then was never admitted.
  task automatic quiesce_body(int silence = 120);
    longint start;
    string message;
    start = cycle;
    credits_paused = 0;
    if (credit_mode == CREDIT_STALL) begin
      credit_mode = CREDIT_RANDOM;
    end
    wait_tap_idle();
    if (held_verdicts.size() > 0) begin
      fail("bench: verdicts still held at quiescence");
      release_held(1);
    end
    wait_verdicts();

    // A drop walk sends nothing, so released copies may wait behind a long one without any link activity
    while (cycle - last_activity < silence || uncredited.size() > 0 || in_flight.size() > 0 ||
           (!deferred && board.next_release < board.release_order.size() && cycle - last_activity < 2000)) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        fail("link never went quiet");
        break;
      end
    end
    if (assembling != null) begin
      fail($sformatf("copy of queue %0d left open after %0d cells", assembling.queue, assembling.cells.size()));
      assembling = null;
    end
    if (!deferred) begin
      message = board.finish();
      if (message != "") fail(message);
    end
  endtask

  // Run in a process of its own, as cfg_access is, so that its call sites stay small
  int          quiesce_silence;
  event        quiesce_start;
  event        quiesce_end;

  task automatic quiesce(int silence = 120);
    quiesce_silence = silence;
    ->quiesce_start;
    @(quiesce_end);
  endtask

  initial begin : quiesce_server
    forever begin
      @(quiesce_start);
      quiesce_body(quiesce_silence);
      ->quiesce_end;
    end
  end

  // Status registers
  typedef struct {
    int unsigned frames;
    int unsigned sampled;
    int unsigned admitted;
    int unsigned refused_cell;
    int unsigned refused_tracker;
    int unsigned cut;
    int unsigned released;
    int unsigned dropped;
    int unsigned cells_sent;
    int unsigned free_cells;
    logic [31:0] state;
    logic [31:0] config_word;
  } status_t;

  task automatic read_status(output status_t status);
    logic [31:0] value;
    cfg_read(ADDR_FRAMES, value);
    status.frames = value;
    cfg_read(ADDR_COPIES_SAMPLED, value);
    status.sampled = value;
    cfg_read(ADDR_COPIES_ADMITTED, value);
    status.admitted = value;
    cfg_read(ADDR_REFUSED_CELL, value);
    status.refused_cell = value;
    cfg_read(ADDR_REFUSED_TRACKER, value);
    status.refused_tracker = value;
    cfg_read(ADDR_COPIES_CUT, value);
    status.cut = value;
    cfg_read(ADDR_COPIES_RELEASED, value);
    status.released = value;
    cfg_read(ADDR_COPIES_DROPPED, value);
    status.dropped = value;
    cfg_read(ADDR_CELLS_SENT, value);
    status.cells_sent = value;
    cfg_read(ADDR_FREE_CELLS, value);
    status.free_cells = value;
    cfg_read(ADDR_STATE, value);
    status.state = value;
    cfg_read(ADDR_CONFIG, value);
    status.config_word = value;
  endtask

  // Drop walks need no link activity, so the pool is polled back to full
  task automatic wait_pool_full(string label);
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      cfg_read(ADDR_FREE_CELLS, value);
      if (value == CELLS) begin
        return;
      end
      wait_cycles(20);
    end
    fail($sformatf("%s: FREE_CELLS reads %0d at quiescence, expected %0d", label, value, CELLS));
  endtask

  // Counters at quiescence against the scoreboard since the last core reset
  task automatic check_counters_body(string label);
    status_t status;
    int unsigned refused;
    int unsigned missing;
    wait_pool_full(label);
    read_status(status);
    refused = status.refused_cell + status.refused_tracker;
    $display("%s: frames %0d sampled %0d admitted %0d refused %0d/%0d cut %0d released %0d dropped %0d cells %0d free %0d",
             label, status.frames, status.sampled, status.admitted, status.refused_cell, status.refused_tracker,
             status.cut, status.released, status.dropped, status.cells_sent, status.free_cells);
    if (status.frames < model.frames || status.frames > model.frames + frames_uncertain) begin
      fail($sformatf("%s: FRAMES %0d, expected %0d", label, status.frames, model.frames));
    end
    if (status.sampled != model.copies_sampled) begin
      fail($sformatf("%s: COPIES_SAMPLED %0d, expected %0d", label, status.sampled, model.copies_sampled));
    end
    if (status.admitted + refused != status.sampled) begin
      fail($sformatf("%s: ADMITTED %0d + REFUSED_CELL %0d + REFUSED_TRACKER %0d differ from SAMPLED %0d",
                     label, status.admitted, status.refused_cell, status.refused_tracker, status.sampled));
    end
    if (status.released + status.dropped != status.admitted) begin
      fail($sformatf("%s: RELEASED %0d + DROPPED %0d differ from ADMITTED %0d",
                     label, status.released, status.dropped, status.admitted));
    end
    if (status.released != board.received_copies) begin
      fail($sformatf("%s: RELEASED %0d, but %0d copies came over the link", label, status.released, board.received_copies));
    end
    if (status.cells_sent != board.received_cells) begin
      fail($sformatf("%s: CELLS_SENT %0d, but %0d cells came over the link", label, status.cells_sent, board.received_cells));
    end
    if (status.dropped > board.expected_dropped) begin
      fail($sformatf("%s: DROPPED %0d, more than the %0d bad verdicts on drop sessions", label, status.dropped,
                     board.expected_dropped));
    end
    missing = board.missed + board.expected_refused + (board.expected_dropped - status.dropped);
    if (status.sampled == model.copies_sampled && missing != refused) begin
      fail($sformatf("%s: %0d sampled copies were neither sent nor dropped, but %0d were refused", label, missing, refused));
    end
    if (status.cut < board.received_cut || (board.expected_dropped == 0 && status.cut != board.received_cut)) begin
      fail($sformatf("%s: COPIES_CUT %0d, but %0d cut copies came over the link", label, status.cut, board.received_cut));
    end
    if (status.free_cells != CELLS) begin
      fail($sformatf("%s: FREE_CELLS %0d at quiescence", label, status.free_cells));
    end
    if (status.state[0] != 1'b1 || status.state[15:8] != 0 || status.state[23:16] != 0) begin
      fail($sformatf("%s: STATE 0x%08h at quiescence (init done, no tracker entry, empty release queue expected)",
                     label, status.state));
    end
    if (guard_breaks == 0 && (refused != 0 || status.cut != 0)) begin
      fail($sformatf("%s: %0d copies refused and %0d cut under light load", label, refused, status.cut));
    end
  endtask

  // Run in a process of its own, as cfg_access is, so that its call sites stay small
  string       check_counters_label;
  event        check_counters_start;
  event        check_counters_end;

  task automatic check_counters(string label);
    check_counters_label = label;
    ->check_counters_start;
    @(check_counters_end);
  endtask

  initial begin : check_counters_server
    forever begin
      @(check_counters_start);
      check_counters_body(check_counters_label);
      ->check_counters_end;
    end
  end

  // Throughput over a window of cycles, from the first beat of each cell
  function automatic int cells_between(longint first, longint last);
    int count;
    count = 0;
    foreach (cell_cycles[index]) begin
      if (cell_cycles[index] >= first && cell_cycles[index] <= last) count++;
    end
    return count;
  endfunction

  // Bench setup after the first reset
  task automatic read_configuration();
    logic [31:0] value;
    cfg_read(ADDR_STATE, value);
    if (value[0] != 1'b1) begin
      fail($sformatf("STATE 0x%08h after the init walk", value));
    end
    cfg_read(ADDR_CONFIG, value);
    tracker_depth = int'(value[7:0]);
    if (tracker_depth < 16 || tracker_depth > 48 || value[15:8] != RELEASE_QUEUE_DEPTH || value[19:16] != FIFO_CELLS) begin
      fail($sformatf("CONFIG 0x%08h (TRACKER_DEPTH 16 to 48, release queue %0d, FIFO %0d cells expected)",
                     value, RELEASE_QUEUE_DEPTH, FIFO_CELLS));
      if (tracker_depth < 16) tracker_depth = 16;
    end
    $display("TRACKER_DEPTH %0d", tracker_depth);
  endtask

  // Frame mixes
  function automatic int random_beats(int longest);
    return $urandom_range(99) < 30 ? 1 : $urandom_range(longest, 2);
  endfunction

  function automatic int random_end_bytes(int beats);
    // A one-beat copy names its frame in its first six bytes
    return beats == 1 ? $urandom_range(CELL_BYTES, 8) : $urandom_range(CELL_BYTES, 1);
  endfunction

  // Smoke
  task automatic run_smoke();
    tap_frame frame;
    int lengths[4] = '{1, 2, 5, 3};
    set_session(0, 1, 0, 3, 1, POLICY_MARK);
    set_session(1, 2, 0, 17, 1, POLICY_DROP);
    credit_mode = CREDIT_IMMEDIATE;

    // One session
    foreach (lengths[index]) begin
      frame = new_frame(lengths[index], random_end_bytes(lengths[index]), 1, 1, 0, 0);
      frame.gap = $urandom_range(3, 0);
      frame.verdict_delay = $urandom_range(10, 6);
      send(frame);
    end
    quiesce();
    check_counters("smoke, one session");

    // Both slots on every frame
    foreach (lengths[index]) begin
      frame = new_frame(lengths[index], random_end_bytes(lengths[index]), 1, 1, 1, 2);
      frame.gap = $urandom_range(3, 0);
      frame.verdict_delay = $urandom_range(10, 6);
      send(frame);
    end
    quiesce();
    check_counters("smoke, two sessions");
    check_session_words(0, 1);
    check_session_words(1, 2);
  endtask

  // Sustained workload
  // Every frame is in one of four session pairs with a period of 3, so a third of the frames is kept
  // with two copies. Slot 1 copies stop at 128 bytes, which keeps the link below its 500 cells per
  // 1,000 cycles for frames of up to 24 beats.
  task automatic workload_sessions(int slot1_truncate);
    for (int index = 0; index < 4; index++) begin
      set_session(0, 10 + index, 0, index, 3, index == 3 ? POLICY_DROP : POLICY_MARK);
      set_session(1, 20 + index, slot1_truncate, 16 + index, 3, index == 2 ? POLICY_DROP : POLICY_MARK);
    end
  endtask

  task automatic workload_traffic(int cycles, int longest, int verdict_shortest, int verdict_longest);
    tap_frame frame;
    longint start;
    int beats;
    int pair;
    start = cycle;
    pair = 0;
    while (cycle < start + cycles) begin
      if (tap_queue.size() < 4) begin
        beats = random_beats(longest);
        frame = new_frame(beats, random_end_bytes(beats), 1, 10 + pair % 4, 1, 20 + pair % 4);
        pair++;
        frame.good = $urandom_range(99) >= 5;
        frame.verdict_delay = $urandom_range(verdict_longest, verdict_shortest);
        send(frame);
      end
      @(posedge clk);
    end
  endtask

  task automatic run_workload();
    longint first;
    longint last;
    realtime first_time;
    realtime last_time;
    int cells;
    workload_sessions(128);
    credit_mode = CREDIT_IMMEDIATE;
    watchdog_cycles = cycle + 20000;

    // Warm up, then the measured window
    workload_traffic(400, 24, 6, 30);
    first = cycle;
    first_time = $realtime;
    workload_traffic(3000, 24, 6, 30);
    last = cycle;
    last_time = $realtime;
    quiesce();
    check_counters("workload");
    for (int index = 0; index < 4; index++) begin
      check_session_words(0, 10 + index);
      check_session_words(1, 20 + index);
    end

    cells = cells_between(first, last);
    $display("FIGURE workload_cells_per_kcycle %0d", cells * 1000 / (last - first));
    $display("FIGURE workload_from_ns %0d", longint'(first_time));
    $display("FIGURE workload_to_ns %0d", longint'(last_time));
  endtask

  // Release only
  // The tracker is filled to two entries short of its depth with held copies of about 240 cells in all.
  // Their verdicts then come one a cycle with no tap traffic, and the top answers as late as its own
  // request and credit loop allows.
  task automatic run_release();
    tap_frame frame;
    tap_frame frames[$];
    int copies;
    int batch;
    int queued;
    logic [31:0] state;
    int beats;
    int peak;
    int first_index;
    int count;
    longint first;
    longint last;
    int rate;
    set_session(0, 5, 0, 6, 1, POLICY_MARK);
    credit_mode = CREDIT_TOP;
    copies = tracker_depth - 2;
    beats = 240 / copies;
    peak = 0;
    for (int round = 0; round < 3; round++) begin
      frames.delete();
      for (int index = 0; index < copies; index++) begin
        frame = new_frame(beats, 64, 1, 5, 0, 0);
        frame.hold = 1;
        frame.force_admit = 1;
        frames.push_back(frame);
        send(frame);
      end
      wait_tap_idle();
      wait_cycles(20);
      first_index = cell_cycles.size();
      release_held(1);
      quiesce();
      count = cell_cycles.size() - first_index;
      if (count != copies * beats) begin
        fail($sformatf("release round %0d: %0d cells sent, expected %0d", round, count, copies * beats));
      end
      foreach (frames[index]) begin
        if (frames[index].copies.size() != 1 || frames[index].copies[0].received_count != beats) begin
          fail($sformatf("release round %0d: frame %0d not sent whole", round, frames[index].number));
        end
      end
      if (count > 0) begin
        first = cell_cycles[first_index];
        last = cell_cycles[cell_cycles.size() - 1] + 1;
        rate = count * 1000 / int'(last - first + 1);
        $display("release round %0d: %0d cells in %0d cycles", round, count, last - first + 1);
        if (rate > peak) peak = rate;
      end
      check_counters($sformatf("release round %0d", round));
    end
    $display("FIGURE release_peak_cells_per_kcycle %0d", peak);

    // Release queue filled past its 64 copies while the link is held
    // Batches of at most TRACKER_DEPTH - 2 copies bring 60 to the queue, and the last batch finds it
    // full, so its copies keep their tracker entries until there is room.
    credits_paused = 1;
    queued = 0;
    while (queued < RELEASE_QUEUE_DEPTH) begin
      batch = copies;
      if (queued < RELEASE_QUEUE_DEPTH - 4 && queued + batch > RELEASE_QUEUE_DEPTH - 4) begin
        batch = RELEASE_QUEUE_DEPTH - 4 - queued;
      end
      queued += batch;
      for (int index = 0; index < batch; index++) begin
        frame = new_frame(1, 64, 1, 5, 0, 0);
        frame.hold = 1;
        frame.force_admit = 1;
        send(frame);
      end
      wait_tap_idle();
      wait_cycles(20);
      release_held(1);
      wait_verdicts();
      wait_cycles(20);
    end
    cfg_read(ADDR_STATE, state);
    if (state[23:16] != RELEASE_QUEUE_DEPTH || state[15:8] == 0) begin
      fail($sformatf("release: STATE 0x%08h with the link held, expected a full release queue and copies left in the tracker", state));
    end
    wait_cycles(200);
    quiesce();
    check_counters("release queue full");
  endtask

  // Long copy released under a third-kept tap load
  // Three of four kept copies of the load get a bad verdict and are dropped, so the release queue
  // stays short while the drop walks and tap writes compete with the release walk for the macros.
  task automatic run_release_loaded();
    tap_frame long_frame;
    tap_frame frame;
    int start_count;
    mirror_copy long_copy;
    longint first;
    longint last;
    int count;
    set_session(0, 8, 0, 2, 1, POLICY_MARK);
    set_session(1, 9, 0, 21, 3, POLICY_DROP);
    credit_mode = CREDIT_TOP;
    watchdog_cycles = cycle + 20000;

    long_frame = new_frame(141, 64, 1, 8, 0, 0);
    long_frame.hold = 1;
    long_frame.force_admit = 1;
    send(long_frame);
    for (int index = 0; index < 700; index++) begin
      frame = new_frame(1, 64, 0, 0, 1, 9);
      frame.good = $urandom_range(3) == 0;
      frame.verdict_delay = $urandom_range(12, 6);
      send(frame);
    end
    start_count = frames_started;
    while (frames_started < start_count + 40) @(posedge clk);
    release_held(1);
    quiesce();
    check_counters("release_loaded");
    $display("most copies awaiting a verdict: %0d", max_awaiting);

    long_copy = long_frame.copies.size() > 0 ? long_frame.copies[0] : null;
    if (long_copy == null || long_copy.received_count != 141) begin
      fail("release_loaded: the 141-cell copy did not arrive whole");
    end else begin
      first = -1;
      last = -1;
      foreach (received_spans_first[index]) begin
        if (received_spans_cells[index] == 141) begin
          first = received_spans_first[index];
          last = received_spans_last[index];
        end
      end
      count = cells_between(first, last);
      $display("release_loaded: %0d cells in %0d cycles", count, last - first + 1);
      $display("FIGURE release_loaded_cells_per_kcycle %0d", count * 1000 / int'(last - first + 1));
    end
  endtask

  // Verdicts, policies and shared cells
  task automatic run_verdicts();
    tap_frame frame;
    int slot0_sessions[5] = '{1, 3, 4, 5, 6};
    int slot1_sessions[3] = '{2, 7, 8};
    int lengths[4] = '{1, 2, 3, 5};
    int end_bytes[3] = '{64, 1, 37};
    bit good;

    // Truncations against frame lengths, mark policy
    set_session(0, 1, 100, 5, 1, POLICY_MARK);
    set_session(0, 3, 64, 6, 1, POLICY_MARK);
    set_session(0, 4, 65, 7, 1, POLICY_MARK);
    set_session(0, 5, 1, 8, 1, POLICY_MARK);
    set_session(0, 6, 128, 9, 1, POLICY_MARK);
    set_session(1, 2, 0, 20, 1, POLICY_MARK);
    set_session(1, 7, 63, 21, 1, POLICY_MARK);
    set_session(1, 8, 200, 22, 1, POLICY_MARK);
    credit_mode = CREDIT_RANDOM;
    good = 0;
    foreach (slot0_sessions[first]) begin
      foreach (slot1_sessions[second]) begin
        foreach (lengths[length]) begin
          frame = new_frame(lengths[length], lengths[length] == 1 ? 40 : end_bytes[(first + second + length) % 3],
                            1, slot0_sessions[first], 1, slot1_sessions[second]);
          frame.good = good;
          good = !good;
          frame.gap = $urandom_range(6, 0);
          frame.verdict_delay = $urandom_range(20, 6);
          send(frame);
        end
      end
    end
    quiesce();
    check_counters("verdicts, truncation and mark");

    // Drop and mark sessions on one frame
    // A bad verdict then sends one copy and drops the other, so the shared cells lose both
    // references, sometimes in the same cycle.
    set_session(0, 10, 0, 10, 1, POLICY_DROP);
    set_session(1, 11, 100, 23, 1, POLICY_MARK);
    set_session(0, 12, 0, 11, 1, POLICY_MARK);
    set_session(1, 13, 0, 24, 1, POLICY_DROP);
    for (int index = 0; index < 160; index++) begin
      int beats;
      beats = $urandom_range(8, 1);
      if (index % 2 == 0) begin
        frame = new_frame(beats, random_end_bytes(beats), 1, 10, 1, 11);
      end else begin
        frame = new_frame(beats, random_end_bytes(beats), 1, 12, 1, 13);
      end
      frame.good = $urandom_range(99) < 20;
      frame.gap = $urandom_range(16, 4);
      frame.verdict_delay = $urandom_range(40, 6);
      send(frame);
    end
    quiesce();
    check_counters("verdicts, drop and mark");

    // Drop queue full
    // A 150-cell copy keeps the drop walk busy while the bad verdicts of twelve shorter drop copies
    // come one a cycle, so the drop queue fills and the rest wait in the tracker. Every short copy has
    // its own length, so a copy dropped twice or lost leaves FREE_CELLS off 256.
    set_session(0, 14, 0, 12, 1, POLICY_DROP);
    for (int index = 0; index <= 12; index++) begin
      int beats;
      beats = index == 0 ? 150 : index;
      frame = new_frame(beats, random_end_bytes(beats), 1, 14, 0, 0);
      frame.good = 0;
      frame.hold = 1;
      frame.force_admit = 1;
      send(frame);
    end
    wait_tap_idle();
    wait_cycles(20);
    release_held(1);
    quiesce();
    check_counters("verdicts, drop queue full");
    long_round("verdicts, whole pool after the drops", 300, 64, 1, 12, 0, 0, 1, CELLS, 0);
  endtask

  // Two copies a frame, one frame a cycle
  // Each verdict settles both copies of its frame, so both must leave the tracker at once. The
  // copies awaiting a verdict stay well under TRACKER_DEPTH and every cell is free, so nothing may be
  // refused. Frames of no session pad a burst to a load in which a third of the beats are kept.
  task automatic pair_round(string label, int bursts, int frames, int padding);
    tap_frame frame;
    tap_frame kept[$];
    status_t earlier;
    status_t later;
    int copies;
    int received;
    int written;
    read_status(earlier);
    written = received_spans_cells.size();
    for (int burst = 0; burst < bursts; burst++) begin
      for (int index = 0; index < frames; index++) begin
        frame = new_frame(1, 64, 1, 1, 1, 1);
        frame.force_admit = 1;
        kept.push_back(frame);
        send(frame);
      end
      for (int index = 0; index < padding; index++) begin
        send(new_frame(1, 64, 0, 0, 0, 0));
      end
    end
    quiesce();
    check_counters(label);
    read_status(later);

    copies = 2 * bursts * frames;
    written = received_spans_cells.size() - written;
    received = 0;
    foreach (kept[index]) begin
      foreach (kept[index].copies[copy]) begin
        if (kept[index].copies[copy].state == COPY_RECEIVED && kept[index].copies[copy].received_count == 1) begin
          received++;
        end
      end
    end
    $display("%s: sampled %0d refused %0d/%0d admitted %0d released %0d, %0d copies written, %0d of %0d as expected",
             label, later.sampled - earlier.sampled, later.refused_cell - earlier.refused_cell,
             later.refused_tracker - earlier.refused_tracker, later.admitted - earlier.admitted,
             later.released - earlier.released, written, received, copies);
    if (later.sampled - earlier.sampled != copies) begin
      fail($sformatf("%s: COPIES_SAMPLED rose by %0d, expected %0d", label, later.sampled - earlier.sampled, copies));
    end
    if (later.refused_tracker != earlier.refused_tracker || later.refused_cell != earlier.refused_cell) begin
      fail($sformatf("%s: REFUSED_TRACKER rose by %0d and REFUSED_CELL by %0d with at most %0d copies awaiting a verdict",
                     label, later.refused_tracker - earlier.refused_tracker, later.refused_cell - earlier.refused_cell,
                     max_awaiting));
    end
    if (later.admitted - earlier.admitted != copies || later.released - earlier.released != copies) begin
      fail($sformatf("%s: COPIES_ADMITTED rose by %0d and COPIES_RELEASED by %0d, expected %0d each", label,
                     later.admitted - earlier.admitted, later.released - earlier.released, copies));
    end
    if (written != copies || received != copies) begin
      fail($sformatf("%s: %0d copies written on the link and %0d of %0d as expected", label, written, received, copies));
    end
  endtask

  // Drops through every entry
  // Slot 0 takes the lowest free entries and slot 1 the highest, so TRACKER_DEPTH copies of one
  // slot, with their bad verdicts held back, take every entry. Every copy must be dropped and none
  // written.
  task automatic drop_round(string label, int slot, int frames, int delay);
    tap_frame frame;
    status_t earlier;
    status_t later;
    int written;
    read_status(earlier);
    written = received_spans_cells.size();
    for (int index = 0; index < frames; index++) begin
      frame = new_frame(1, 64, slot == 0, 2, slot == 1, 2);
      frame.good = 0;
      frame.verdict_delay = delay;
      frame.force_admit = 1;
      send(frame);
    end
    quiesce();
    wait_pool_full(label);
    check_counters(label);
    read_status(later);
    written = received_spans_cells.size() - written;
    $display("%s: sampled %0d admitted %0d dropped %0d released %0d, %0d copies written", label,
             later.sampled - earlier.sampled, later.admitted - earlier.admitted,
             later.dropped - earlier.dropped, later.released - earlier.released, written);
    if (later.admitted - earlier.admitted != frames || later.dropped - earlier.dropped != frames) begin
      fail($sformatf("%s: COPIES_ADMITTED rose by %0d and COPIES_DROPPED by %0d, expected %0d each", label,
                     later.admitted - earlier.admitted, later.dropped - earlier.dropped, frames));
    end
    if (later.released != earlier.released || written != 0) begin
      fail($sformatf("%s: COPIES_RELEASED rose by %0d and %0d copies were written, expected none", label,
                     later.released - earlier.released, written));
    end
  endtask

  task automatic run_verdict_pairs();
    set_session(0, 1, 64, 1, 1, POLICY_MARK);
    set_session(1, 1, 64, 2, 1, POLICY_MARK);
    credit_mode = CREDIT_IMMEDIATE;
    pair_round("verdict pairs, 12 frames", 1, 12, 0);
    pair_round("verdict pairs, 20 frames", 1, 20, 0);
    pair_round("verdict pairs, 30 frames", 1, 30, 0);
    pair_round("verdict pairs, third of the beats kept", 3, 12, 24);
    set_session(0, 2, 64, 3, 1, POLICY_DROP);
    set_session(1, 2, 64, 4, 1, POLICY_DROP);
    drop_round("drops on slot 0 through the tracker", 0, tracker_depth, tracker_depth + 2);
    drop_round("drops on slot 1 through the tracker", 1, tracker_depth, tracker_depth + 2);
  endtask

  // Release and drop queues apart
  // A copy that waits for room in its own queue must not hold up copies bound for the other queue.
  task automatic run_outcome_queues();
    tap_frame frame;
    tap_frame long_frame;
    status_t earlier;
    status_t later;
    logic [31:0] state;
    logic [31:0] released;
    int entries;
    set_session(0, 1, 0, 1, 1, POLICY_MARK);
    set_session(1, 2, 0, 17, 1, POLICY_DROP);
    set_session(0, 3, 0, 3, 1, POLICY_DROP);
    set_session(0, 4, 0, 4, 1, POLICY_MARK);
    set_session(1, 5, 0, 20, 1, POLICY_MARK);
    credit_mode = CREDIT_IMMEDIATE;

    // Release queue full with the link held
    // 78 released one-cell copies are six in the FIFO, 64 in the release queue and the rest in the
    // tracker.
    credits_paused = 1;
    for (int index = 0; index < 78; index++) begin
      frame = new_frame(1, 64, 1, 1, 0, 0);
      frame.gap = 1;
      frame.force_admit = 1;
      send(frame);
    end
    wait_tap_idle();
    wait_verdicts();
    wait_cycles(20);
    read_status(earlier);
    entries = int'(earlier.state[15:8]);
    $display("outcome queues, link held: STATE entries %0d release queue %0d, FREE_CELLS %0d", entries,
             earlier.state[23:16], earlier.free_cells);
    if (earlier.state[23:16] != RELEASE_QUEUE_DEPTH || entries == 0) begin
      fail($sformatf("outcome queues: STATE 0x%08h with the link held, expected a full release queue and copies left in the tracker",
                     earlier.state));
    end

    // Drop behind the full release queue
    frame = new_frame(1, 64, 0, 0, 1, 2);
    frame.good = 0;
    frame.force_admit = 1;
    send(frame);
    wait_tap_idle();
    wait_verdicts();
    wait_cycles(20);
    read_status(later);
    $display("outcome queues, drop behind a full release queue: STATE entries %0d release queue %0d, admitted %0d dropped %0d, FREE_CELLS %0d",
             later.state[15:8], later.state[23:16], later.admitted - earlier.admitted, later.dropped - earlier.dropped,
             later.free_cells);
    if (later.admitted - earlier.admitted != 1) begin
      fail($sformatf("outcome queues: the dropped copy was not admitted (COPIES_ADMITTED rose by %0d)",
                     later.admitted - earlier.admitted));
    end
    if (int'(later.state[15:8]) != entries || later.dropped - earlier.dropped != 1 || later.free_cells != earlier.free_cells) begin
      fail($sformatf("outcome queues: after a bad verdict on a drop copy behind a full release queue, STATE entries %0d (was %0d), COPIES_DROPPED rose by %0d, FREE_CELLS %0d (was %0d); expected the copy dropped at once",
                     later.state[15:8], entries, later.dropped - earlier.dropped, later.free_cells, earlier.free_cells));
    end
    quiesce();
    check_counters("outcome queues, drop behind a full release queue");

    // Release behind a full drop queue
    // Ten three-cell drop copies and three one-cell mark copies wait for their verdicts. A 230-beat
    // frame then stores a beat every cycle, so neither walk gets the link table. The ten bad verdicts
    // and then the three good ones come while it streams. Eight drops fill the drop queue and only the
    // other two may keep their entries beside the long copy. The release walk may have taken the
    // first released copy from its queue, so two or three remain there. The long copy runs out of cells
    // and is cut, because the drops cannot free theirs while it streams.
    read_status(earlier);
    for (int index = 0; index < 10; index++) begin
      frame = new_frame(3, 64, 1, 3, 0, 0);
      frame.good = 0;
      frame.hold = 1;
      frame.force_admit = 1;
      send(frame);
    end
    for (int index = 0; index < 3; index++) begin
      frame = new_frame(1, 64, 1, 4, 0, 0);
      frame.hold = 1;
      frame.force_admit = 1;
      send(frame);
    end
    long_frame = new_frame(230, 64, 0, 0, 1, 5);
    long_frame.force_admit = 1;
    send(long_frame);
    while (!(tap_current == long_frame && tap_beat >= 8)) @(posedge clk);
    release_held(1);
    wait_verdicts();
    wait_cycles(30);
    cfg_read(ADDR_STATE, state);
    cfg_read(ADDR_COPIES_RELEASED, released);
    $display("outcome queues, release behind a full drop queue: STATE entries %0d release queue %0d, COPIES_RELEASED rose by %0d",
             state[15:8], state[23:16], released - earlier.released);
    if (tap_current != long_frame) begin
      fail("bench: the long frame ended before STATE was read");
    end
    if (released - earlier.released != 3 || state[15:8] > 3 || state[23:16] < 2 || state[23:16] > 3) begin
      fail($sformatf("outcome queues: with a full drop queue, STATE entries %0d and release queue %0d while COPIES_RELEASED rose by %0d; expected at most 3 entries and the released copies in the release queue",
                     state[15:8], state[23:16], released - earlier.released));
    end
    quiesce();
    check_counters("outcome queues, release behind a full drop queue");
  endtask

  // Exhausted tracker and pool
  task automatic run_exhaust();
    tap_frame frame;
    tap_frame long_frame;
    tap_frame singles[$];
    status_t earlier;
    status_t later;
    logic [31:0] value;
    logic [31:0] admitted;
    longint limit;
    set_session(0, 1, 0, 1, 1, POLICY_MARK);
    set_session(1, 2, 0, 17, 1, POLICY_MARK);
    credit_mode = CREDIT_IMMEDIATE;
    watchdog_cycles = cycle + 40000;

    // Tracker full, where the last free entry goes to slot 0 and slot 1 is refused
    for (int index = 0; index < tracker_depth - 1; index++) begin
      frame = new_frame(1, 64, 1, 1, 0, 0);
      frame.hold = 1;
      frame.force_admit = 1;
      send(frame);
    end
    frame = new_frame(1, 64, 1, 1, 1, 2);
    frame.hold = 1;
    frame.force_admit = 1;
    frame.refuse_slot[1] = 1;
    send(frame);
    for (int index = 0; index < 3; index++) begin
      frame = new_frame(1, 64, 1, 1, 0, 0);
      frame.hold = 1;
      frame.refuse_slot[0] = 1;
      send(frame);
    end
    wait_tap_idle();
    wait_cycles(20);
    release_held(1);
    quiesce();
    check_counters("exhaust, tracker full");
    read_status(later);
    if (later.refused_tracker != 4 || later.refused_cell != 0) begin
      fail($sformatf("exhaust: REFUSED_TRACKER %0d and REFUSED_CELL %0d with a full tracker, expected 4 and 0",
                     later.refused_tracker, later.refused_cell));
    end

    // Pool empty, after one copy takes all 256 cells and is cut
    earlier = later;
    long_frame = new_frame(300, 64, 1, 1, 0, 0);
    long_frame.hold = 1;
    long_frame.force_admit = 1;
    send(long_frame);
    for (int index = 0; index < 5; index++) begin
      frame = new_frame(1, 64, 1, 1, 0, 0);
      frame.hold = 1;
      frame.refuse_slot[0] = 1;
      send(frame);
    end
    wait_tap_idle();
    wait_cycles(20);
    release_held(1);
    quiesce();
    check_counters("exhaust, pool empty");
    read_status(later);
    if (later.refused_cell - earlier.refused_cell != 5 || later.refused_tracker != earlier.refused_tracker ||
        later.cut - earlier.cut != 1) begin
      fail($sformatf("exhaust: %0d refused for want of a cell, %0d for want of an entry and %0d cut, expected 5, 0 and 1",
                     later.refused_cell - earlier.refused_cell, later.refused_tracker - earlier.refused_tracker,
                     later.cut - earlier.cut));
    end
    if (long_frame.copies.size() != 1 || long_frame.copies[0].received_count != CELLS) begin
      fail($sformatf("exhaust: the 300-beat copy on an empty pool sent %0d cells, expected %0d",
                     long_frame.copies.size() == 1 ? long_frame.copies[0].received_count : 0, CELLS));
    end

    // Sustained workload with verdicts held back for hundreds of cycles
    // Frames are longer on a smaller tracker and the link stalls at times, so released copies hold
    // cells as well and the pool runs out before the tracker fills.
    earlier = later;
    workload_sessions(256);
    credit_mode = CREDIT_STALL;
    workload_traffic(3000, 1280 / tracker_depth, 200, 1200);
    quiesce();
    check_counters("exhaust, workload");
    read_status(later);
    if (later.refused_cell == earlier.refused_cell || later.cut == earlier.cut) begin
      fail($sformatf("exhaust: the workload run refused %0d for cells, %0d for entries and cut %0d; the pool never ran out",
                     later.refused_cell - earlier.refused_cell, later.refused_tracker - earlier.refused_tracker,
                     later.cut - earlier.cut));
    end
    $display("exhaust: %0d copies received, %0d cut", board.received_copies, board.received_cut);

    // Pool refilled a cell at a time
    // A long copy and eight one-cell copies take every cell. The one-cell copies are then sent one at a
    // time, last first, and the frame after each must be admitted on the one cell that came back.
    long_frame = new_frame(CELLS - 8, 64, 1, 1, 0, 0);
    long_frame.hold = 1;
    long_frame.force_admit = 1;
    send(long_frame);
    for (int index = 0; index < 8; index++) begin
      frame = new_frame(1, 64, 1, 1, 0, 0);
      frame.hold = 1;
      frame.force_admit = 1;
      singles.push_back(frame);
      send(frame);
    end
    frame = new_frame(1, 64, 1, 1, 0, 0);
    frame.hold = 1;
    frame.refuse_slot[0] = 1;
    send(frame);
    wait_tap_idle();
    wait_cycles(20);
    for (int index = singles.size() - 1; index >= 0; index--) begin
      release_frame(singles[index]);
      limit = cycle + 200;
      while (singles[index].copies[0].state != COPY_RECEIVED && cycle < limit) @(posedge clk);
      wait_cycles(40);
      cfg_read(ADDR_FREE_CELLS, value);
      if (value != 1) begin
        fail($sformatf("exhaust: FREE_CELLS %0d after one one-cell copy was sent into an empty pool", value));
      end
      cfg_read(ADDR_COPIES_ADMITTED, admitted);
      frame = new_frame(1, 64, 1, 1, 0, 0);
      frame.hold = 1;
      frame.force_admit = 1;
      send(frame);
      wait_tap_idle();
      wait_cycles(10);
      cfg_read(ADDR_COPIES_ADMITTED, value);
      if (value != admitted + 1) begin
        fail($sformatf("exhaust: frame %0d refused with one cell free", frame.number));
      end
    end
    release_held(1);
    quiesce();
    check_counters("exhaust, pool refilled a cell at a time");
  endtask

  // Core resets in mid-traffic
  bit traffic_on;

  task automatic random_traffic(int slot0_session, int slot1_session, int longest);
    tap_frame frame;
    int beats;
    while (traffic_on) begin
      if (tap_queue.size() < 2) begin
        beats = $urandom_range(longest, 1);
        frame = new_frame(beats, random_end_bytes(beats), $urandom_range(9) < 8, slot0_session,
                          $urandom_range(9) < 6, slot1_session);
        frame.good = $urandom_range(9) < 7;
        frame.gap = $urandom_range(3, 0);
        frame.verdict_delay = $urandom_range(40, 6);
        send(frame);
      end
      @(posedge clk);
    end
  endtask

  task automatic run_resets();
    tap_frame frame;
    int offsets[4] = '{5, 30, 55, 60};
    int unsigned count;
    descriptor_t descriptor;
    logic [9:0] address;
    longint done;
    bit performed;
    watchdog_cycles = cycle + 30000;
    for (int round = 0; round < 3; round++) begin
      set_session(0, 1, 0, 1, 2, POLICY_DROP);
      set_session(1, 2, 100, 18, 3, POLICY_MARK);
      credit_mode = CREDIT_RANDOM;
      traffic_on = 1;
      fork
        random_traffic(1, 2, 12);
      join_none
      wait_cycles($urandom_range(400, 200));

      // Reset point: mid-frame, cell beats in flight, verdicts due
      case (round)
        0: while (!(tap_current != null && tap_beat > 1)) @(posedge clk);
        1: while (in_flight.size() == 0) @(posedge clk);
        default: while (verdict_queue.size() < 2) @(posedge clk);
      endcase
      traffic_on = 0;
      tap_queue.delete();
      apply_reset(RESET_MIN_CYCLES);

      // Access right after the reset
      // In round 0 it comes in the first cycle with rst_n high, while the synchronized reset still holds the
      // logic, so the partition may ignore it or perform it after the init walk. Later rounds send it in the
      // third cycle, once the reset has let go of the logic, and it must then be performed after the walk.
      if (round > 0) begin
        repeat (3) @(negedge clk);
      end
      descriptor = '0;
      descriptor.period = 8'd1;
      descriptor.queue = 5'd7;
      address = descriptor_address(0, 5);
      cfg_busy = 1;
      count = cfg_done_count;
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = address;
      cfg_wdata = {4'd0, descriptor};
      cfg_pending = 1;
      cfg_pending_write = 1;
      cfg_valid_cycle = cycle;
      @(negedge clk);
      cfg_valid = 1'b0;

      // Frames inside the init window, which must not be mirrored
      foreach (offsets[index]) begin
        frame = new_frame(index % 2 + 1, 64, 1, index == 1 || index == 3 ? 5 : 1, 1, 2);
        frame.start_at = live_since + offsets[index];
        send(frame);
      end
      while (cfg_done_count == count && cycle < live_since + 400) @(posedge clk);
      cfg_busy = 0;
      performed = cfg_done_count != count;
      if (performed) begin
        done = cfg_done_cycle;
        model.write(address, {4'd0, descriptor});
        $display("resets round %0d: rst_n high from cycle %0d, access from cycle %0d after that done in cycle %0d",
                 round, live_since, cfg_valid_cycle - live_since, done - live_since);
        if (done - live_since < 64) begin
          fail($sformatf("access after the core reset done in cycle %0d, inside the init walk", done - live_since));
        end
      end else begin
        done = cycle;
        cfg_pending = 0;
        if (round > 0) begin
          fail($sformatf("no cfg_done for the access in cycle %0d after the core reset", cfg_valid_cycle - live_since));
        end else begin
          $display("resets round 0: access in the first cycle after the reset ignored");
        end
      end

      // First frame that must be mirrored
      frame = new_frame(2, 50, 1, 5, 0, 0);
      frame.start_at = done + 3 > live_since + INIT_LIVE_CYCLES + 1 ? done + 3 : live_since + INIT_LIVE_CYCLES + 1;
      frame.force_admit = 1;
      send(frame);
      wait_tap_idle();
      wait_cycles(20);
      if (frame.copies.size() != (performed ? 1 : 0)) begin
        fail("resets: the sampler did not choose the first frame after the init window");
      end

      // Tables cleared by the init walk
      check_session_words(0, 1);
      check_session_words(1, 2);
      check_session_words(0, 5);

      // Traffic after the reset
      set_session(0, 1, 0, 1, 2, POLICY_DROP);
      set_session(1, 2, 100, 18, 3, POLICY_MARK);
      traffic_on = 1;
      fork
        random_traffic(1, 2, 12);
      join_none
      wait_cycles(300);
      traffic_on = 0;
      quiesce();
      check_counters($sformatf("resets round %0d", round));
      check_session_words(0, 1);
      check_session_words(1, 2);
    end
  endtask

  // Frames above 256 beats
  // Each round starts with every cell free, so a copy of a longer frame takes exactly 256 cells and is cut.
  // All seven rounds use every cell, which catches a cell that reads back wrong after reuse.
  task automatic long_round(string label, int beats, int end_bytes, bit slot0_valid, int slot0_session,
                            bit slot1_valid, int slot1_session, bit good, int slot0_cells, int slot1_cells);
    tap_frame frame;
    int expected[2];
    frame = new_frame(beats, end_bytes, slot0_valid, slot0_session, slot1_valid, slot1_session);
    frame.good = good;
    frame.force_admit = 1;
    frame.verdict_delay = $urandom_range(30, 6);
    send(frame);
    quiesce();
    check_counters(label);
    expected[0] = slot0_cells;
    expected[1] = slot1_cells;
    foreach (frame.copies[index]) begin
      if (frame.copies[index].received_count != expected[frame.copies[index].slot]) begin
        fail($sformatf("%s: %s sent %0d cells, expected %0d", label, frame.copies[index].name(),
                       frame.copies[index].received_count, expected[frame.copies[index].slot]));
      end
    end
  endtask

  // Shared cells dropped while the link is held
  // A shared cell stays held by the mark copy however far the drop walk gets ahead of the send. With
  // the credits held, the release walk stops at a full FIFO and the drop walk passes all 256 cells
  // alone, so the pool must stay empty and every frame in that time is refused.
  task automatic long_held_link(string label);
    tap_frame frame;
    tap_frame probe;
    status_t earlier;
    status_t later;
    logic [31:0] free;
    read_status(earlier);
    frame = new_frame(CELLS, 64, 1, 1, 1, 5);
    frame.good = 0;
    frame.hold = 1;
    frame.force_admit = 1;
    send(frame);
    wait_tap_idle();
    wait_cycles(20);
    credits_paused = 1;
    release_held(1);
    wait_verdicts();
    wait_cycles(2 * CELLS);
    cfg_read(ADDR_FREE_CELLS, free);
    if (free != 0) begin
      fail($sformatf("%s: FREE_CELLS %0d after the drop walk, while the mark copy holds every cell", label, free));
    end
    for (int index = 0; index < 4; index++) begin
      probe = new_frame(1, 64, 1, 1, 0, 0);
      probe.gap = 40;
      probe.refuse_slot[0] = 1;
      send(probe);
    end
    wait_tap_idle();
    wait_verdicts();
    wait_cycles(20);
    read_status(later);
    if (later.refused_cell - earlier.refused_cell != 4) begin
      fail($sformatf("%s: %0d frames refused for want of a cell, expected 4", label, later.refused_cell - earlier.refused_cell));
    end
    credits_paused = 0;
    quiesce();
    check_counters(label);
    if (frame.copies.size() != 2 || frame.copies[0].received_count != CELLS) begin
      fail($sformatf("%s: the mark copy sent %0d cells, expected %0d", label,
                     frame.copies.size() > 0 ? frame.copies[0].received_count : 0, CELLS));
    end
  endtask

  task automatic run_long_frames();
    set_session(0, 1, 0, 3, 1, POLICY_MARK);
    set_session(1, 2, 0, 19, 1, POLICY_MARK);
    set_session(1, 3, 1000, 20, 1, POLICY_DROP);
    set_session(0, 4, 0, 4, 1, POLICY_DROP);
    set_session(1, 5, 0, 21, 1, POLICY_DROP);
    credit_mode = CREDIT_RANDOM;
    watchdog_cycles = cycle + 30000;
    long_round("long, one copy", 300, 64, 1, 1, 0, 0, 1, CELLS, 0);
    long_round("long, two copies", 290, 17, 1, 1, 1, 2, 1, CELLS, CELLS);
    long_round("long, mark and dropped truncated copy", 270, 64, 1, 1, 1, 3, 0, CELLS, 0);
    long_round("long, dropped cut copy", 257, 5, 1, 4, 1, 2, 0, 0, CELLS);
    long_round("exactly 256 beats", 256, 9, 1, 1, 0, 0, 1, CELLS, 0);
    long_round("long, bad verdict", 300, 64, 1, 1, 0, 0, 0, CELLS, 0);
    long_round("long, truncated copy kept", 280, 30, 1, 1, 1, 3, 1, CELLS, 16);
    long_held_link("long, drop walk ahead of the held link");
  endtask

  // Mixed random traffic
  task automatic run_random();
    string mix;
    bit heavy;
    int sessions[2][8];
    tap_frame frame;
    longint start;
    longint next_mode;
    longint next_poll;
    logic [31:0] value;
    int beats;
    int pick[2];
    mix = "light";
    void'($value$plusargs("mix=%s", mix));
    heavy = mix == "heavy";
    watchdog_cycles = cycle + 40000;

    // Eight sessions a slot, each with its own queue
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 8; index++) begin
        int period;
        sessions[slot][index] = 8 * index + $urandom_range(7, 0);
        period = heavy ? $urandom_range(4, 1) : $urandom_range(6, 2);
        set_session(slot, sessions[slot][index], $urandom_range(2, 0) == 0 ? $urandom_range(2000, 8) : 0,
                    16 * slot + index, period, 1'($urandom), $urandom_range(period - 1, 0));
      end
    end

    // Forty tags in turn, each reused as soon as its verdict is out
    tag_reuse = 1;
    for (int index = 0; index < 40; index++) begin
      free_tags.push_back(16'h0100 + 16'(index));
    end

    start = cycle;
    next_mode = cycle;
    next_poll = cycle + 300;
    while (cycle < start + 8000) begin
      if (cycle >= next_mode) begin
        credit_mode = credit_mode_t'($urandom_range(heavy ? 3 : 2, 0));
        next_mode = cycle + $urandom_range(800, 300);
      end
      if (tap_queue.size() < 2 && free_tags.size() > 0) begin
        if (heavy && $urandom_range(99) < 3) begin
          beats = $urandom_range(300, 100);
        end else begin
          beats = random_beats(heavy ? 24 : 16);
        end
        pick[0] = sessions[0][$urandom_range(7, 0)];
        pick[1] = sessions[1][$urandom_range(7, 0)];
        frame = new_frame(beats, random_end_bytes(beats), $urandom_range(99) < 85, pick[0],
                          $urandom_range(99) < 85, pick[1]);
        frame.gap = heavy ? $urandom_range(2, 0) : $urandom_range(12, 0);
        frame.idle_percent = $urandom_range(15, 0);
        frame.good = $urandom_range(99) < 80;
        frame.verdict_delay = heavy && $urandom_range(99) < 8 ? $urandom_range(600, 100) : $urandom_range(50, 6);
        send(frame);
      end

      // Status reads under traffic
      if (cycle >= next_poll && !cfg_busy) begin
        fork
          begin
            logic [31:0] free;
            logic [31:0] state;
            cfg_read(ADDR_FREE_CELLS, free);
            cfg_read(ADDR_STATE, state);
            if (free > CELLS || state[0] != 1'b1 || int'(state[15:8]) > tracker_depth ||
                int'(state[23:16]) > RELEASE_QUEUE_DEPTH) begin
              fail($sformatf("FREE_CELLS %0d, STATE 0x%08h under traffic", free, state));
            end
          end
        join_none
        next_poll = cycle + $urandom_range(400, 150);
      end
      @(posedge clk);
    end
    while (cfg_busy) @(posedge clk);
    quiesce();
    check_counters($sformatf("random %s", mix));
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 8; index++) begin
        check_session_words(slot, sessions[slot][index]);
      end
    end
    $display("random: %0d copies received, %0d cut, %0d frames past the light-load bound",
             board.received_copies, board.received_cut, guard_breaks);
  endtask

  // Register map
  task automatic check_tables();
    for (int slot = 0; slot < 2; slot++) begin
      for (int session = 0; session < SESSIONS; session++) begin
        check_session_words(slot, session);
      end
    end
  endtask

  task automatic run_registers();
    status_t earlier;
    status_t later;
    logic [31:0] value;
    logic [9:0] address;
    tap_frame frame;
    watchdog_cycles = cycle + 40000;

    // Every table word, with the descriptor's unused bits set in the write
    for (int slot = 0; slot < 2; slot++) begin
      for (int session = 0; session < SESSIONS; session++) begin
        cfg_write_model(descriptor_address(slot, session), $urandom | 32'hF000_0000);
        cfg_write_model(sampler_address(slot, session, 0), $urandom);
        cfg_write_model(sampler_address(slot, session, 1), $urandom);
      end
    end
    check_tables();

    // Counters and CONFIG ignore writes
    read_status(earlier);
    for (address = ADDR_FRAMES; address <= ADDR_CONFIG; address++) begin
      cfg_write_model(address, $urandom);
    end
    read_status(later);
    if (later != earlier) begin
      fail("a write to a read-only register changed it");
    end
    if (later.frames != 0 || later.sampled != 0 || later.free_cells != CELLS) begin
      fail($sformatf("FRAMES %0d, COPIES_SAMPLED %0d, FREE_CELLS %0d before any traffic", later.frames, later.sampled,
                     later.free_cells));
    end

    // Unlisted addresses read 0 and alias nothing
    for (int index = 0; index < 160; index++) begin
      address = index < 8 ? 10'h18C + 10'(index) : 10'($urandom_range(1023, 'h18C));
      cfg_write_model(address, $urandom);
      cfg_read(address, value);
      if (value != 0) begin
        fail($sformatf("unlisted address 0x%03h reads 0x%08h", address, value));
      end
    end
    check_tables();

    // Traffic through two sessions among the random words
    set_session(0, 33, 0, 2, 2, POLICY_MARK);
    set_session(1, 34, 300, 25, 3, POLICY_DROP);
    credit_mode = CREDIT_RANDOM;
    for (int index = 0; index < 40; index++) begin
      int beats;
      beats = $urandom_range(10, 1);
      frame = new_frame(beats, random_end_bytes(beats), 1, 33, 1, 34);
      frame.good = $urandom_range(3) != 0;
      frame.gap = $urandom_range(4, 0);
      frame.verdict_delay = $urandom_range(20, 6);
      send(frame);
    end
    quiesce();
    check_counters("registers");
    check_tables();
  endtask

  // Register accesses during back-to-back frames of the same sessions
  // Where an access lands among the frame starts is free within a window, from a few cycles before
  // cfg_valid to cfg_done. After the run we search, a slot at a time, for placements of every access that
  // explain each frame's sampler decision and copy, every read value and the final words. A lost frame
  // update or register write leaves no such placement.
  class config_access;
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
    longint      valid_cycle;
    longint      done_cycle;
  endclass

  class path_state;
    int          access_index;
    descriptor_t descriptor;
    sampler_t    word;
    path_state   parent;
    int          frame_index;
    bit          keep;
    descriptor_t used;
  endclass

  localparam int ACCESS_LEAD = 8;

  config_access config_log[$];

  task automatic logged_access(bit write, logic [9:0] address, logic [31:0] data);
    config_access item;
    logic [31:0] read_data;
    cfg_access(write, address, data, read_data);
    item = new();
    item.write = write;
    item.address = address;
    item.data = write ? data : read_data;
    item.valid_cycle = cfg_valid_cycle;
    item.done_cycle = cfg_done_cycle;
    config_log.push_back(item);
  endtask

  // A write issued offset cycles from the start of the next burst that opens with session pick
  longint burst_start[$];
  int     burst_first[$];

  task automatic timed_write(logic [9:0] address, logic [31:0] data, int pick, int offset);
    longint target;
    target = -1;
    foreach (burst_start[index]) begin
      if (burst_first[index] == pick && burst_start[index] + offset > cycle + 2) begin
        target = burst_start[index] + offset;
        break;
      end
    end
    while (cycle < target - 1) @(posedge clk);
    logged_access(1, address, data);
  endtask

  function automatic path_state apply_access(path_state state, config_access item, int slot, int session);
    path_state next;
    next = new();
    next.access_index = state.access_index + 1;
    next.descriptor = state.descriptor;
    next.word = state.word;
    next.parent = state;
    next.frame_index = -1;
    if (item.address == descriptor_address(slot, session)) begin
      if (item.write) begin
        next.descriptor = item.data[27:0];
      end else if (item.data != {4'd0, state.descriptor}) begin
        return null;
      end
    end else begin
      if (item.write) begin
        if (item.address[0]) next.word[63:32] = item.data;
        else next.word[31:0] = item.data;
      end else if (item.data != (item.address[0] ? state.word[63:32] : state.word[31:0])) begin
        return null;
      end
    end
    return next;
  endfunction

  function automatic string state_key(path_state state);
    return $sformatf("%0d %h %h", state.access_index, state.descriptor, state.word);
  endfunction

  function automatic path_state config_resolve(int slot, int session, tap_frame frames[$],
                                               mirror_received_copy seen[int unsigned],
                                               descriptor_t first_descriptor, sampler_t first_word,
                                               descriptor_t last_descriptor, sampler_t last_word,
                                               output string why);
    config_access accesses[$];
    int lowest[$];
    int highest[$];
    path_state layer[$];
    path_state work[$];
    path_state expanded[$];
    path_state state;
    path_state next;
    bit keys[string];
    int count;
    why = "";

    // Accesses to this session and their windows, counted in frames
    foreach (config_log[index]) begin
      if (config_log[index].address == descriptor_address(slot, session) ||
          config_log[index].address == sampler_address(slot, session, 0) ||
          config_log[index].address == sampler_address(slot, session, 1)) begin
        accesses.push_back(config_log[index]);
        count = 0;
        foreach (frames[frame]) if (frames[frame].start_cycle < config_log[index].valid_cycle - ACCESS_LEAD) count++;
        lowest.push_back(count);
        count = 0;
        foreach (frames[frame]) if (frames[frame].start_cycle <= config_log[index].done_cycle) count++;
        highest.push_back(count);
      end
    end

    state = new();
    state.access_index = 0;
    state.descriptor = first_descriptor;
    state.word = first_word;
    state.parent = null;
    state.frame_index = -1;
    layer.push_back(state);

    for (int position = 0; position <= frames.size(); position++) begin
      // Accesses that may land here
      work = layer;
      expanded.delete();
      keys.delete();
      while (work.size() > 0) begin
        state = work.pop_front();
        if (keys.exists(state_key(state))) continue;
        keys[state_key(state)] = 1;
        expanded.push_back(state);
        if (state.access_index < accesses.size() && lowest[state.access_index] <= position &&
            position <= highest[state.access_index]) begin
          next = apply_access(state, accesses[state.access_index], slot, session);
          if (next != null) work.push_back(next);
        end
      end

      if (position == frames.size()) begin
        foreach (expanded[index]) begin
          if (expanded[index].access_index == accesses.size() && expanded[index].descriptor == last_descriptor &&
              expanded[index].word == last_word) begin
            return expanded[index];
          end
        end
        why = $sformatf("slot %0d session %0d: no placement of the %0d accesses ends in the words read back (descriptor 0x%07h, sampler 0x%016h)",
                        slot, session, accesses.size(), last_descriptor, last_word);
        return null;
      end

      // The frame at this position
      layer.delete();
      foreach (expanded[index]) begin
        bit keep;
        bit observed;
        mirror_received_copy copy;
        state = expanded[index];
        if (state.access_index < accesses.size() && highest[state.access_index] <= position) continue;
        next = new();
        next.access_index = state.access_index;
        next.descriptor = state.descriptor;
        next.parent = state;
        next.frame_index = position;
        next.used = state.descriptor;
        next.word = sampler_step(state.word, state.descriptor, keep);
        next.keep = keep;
        observed = seen.exists(frames[position].number);
        if (keep != observed) continue;
        if (keep) begin
          copy = seen[frames[position].number];
          if (copy.queue != state.descriptor.queue ||
              copy.cells.size() != copy_cells(state.descriptor, frames[position].beats) ||
              copy.cells[copy.cells.size() - 1].bytes !=
                copy_last_bytes(state.descriptor, frames[position].beats, frames[position].end_bytes)) continue;
        end
        layer.push_back(next);
      end
      if (layer.size() == 0) begin
        why = $sformatf("slot %0d session %0d: no placement of the accesses explains frame %0d (start cycle %0d, %s)",
                        slot, session, frames[position].number, frames[position].start_cycle,
                        seen.exists(frames[position].number) ? "copy received" : "no copy");
        return null;
      end
    end
    return null;
  endfunction

  task automatic run_config();
    int sessions[2][2] = '{'{3, 5}, '{7, 9}};
    tap_frame frames[$];
    tap_frame session_frames[2][2][$];
    tap_frame frame;
    descriptor_t first_descriptor[2][2];
    sampler_t first_word[2][2];
    descriptor_t last_descriptor[2][2];
    sampler_t last_word[2][2];
    mirror_received_copy seen[2][int unsigned];
    path_state result[2][2];
    int write_count[2][2];
    longint start;
    logic [31:0] value;
    string why;
    watchdog_cycles = cycle + 30000;
    write_count = '{'{0, 0}, '{0, 0}};

    // Starting words
    for (int slot = 0; slot < 2; slot++) begin
      for (int pick = 0; pick < 2; pick++) begin
        descriptor_t descriptor;
        descriptor = '0;
        descriptor.period = 8'(pick == 1 ? 3 : slot == 0 ? 4 : 5);
        descriptor.queue = 5'(16 * slot + 4 + pick);
        descriptor.policy = POLICY_MARK;
        cfg_write_model(descriptor_address(slot, sessions[slot][pick]), {4'd0, descriptor});
        cfg_write_model(sampler_address(slot, sessions[slot][pick], 0), {$urandom_range('hFFFFFF), 8'(slot + 1)});
        cfg_write_model(sampler_address(slot, sessions[slot][pick], 1), $urandom);
        first_descriptor[slot][pick] = model.descriptor[slot][sessions[slot][pick]];
        first_word[slot][pick] = model.sampler[slot][sessions[slot][pick]];
      end
    end
    credit_mode = CREDIT_IMMEDIATE;
    deferred = 1;

    // Bursts of one-beat frames at known cycles
    // A burst carries one session of each slot, or alternates each slot between its two sessions from
    // either one. Most bursts are one cycle apart.
    start = cycle + 10;
    for (int burst = 0; burst < 300; burst++) begin
      int length;
      int kind;
      length = $urandom_range(12, 4);
      kind = $urandom_range(5, 0);
      burst_start.push_back(start);
      burst_first.push_back(kind % 2);
      for (int index = 0; index < length; index++) begin
        int pick;
        pick = kind < 2 ? kind : (index + kind) % 2;
        frame = new_frame(1, $urandom_range(CELL_BYTES, 8), 1, sessions[0][pick], 1, sessions[1][pick]);
        if (index == 0) begin
          frame.start_at = start;
        end
        frame.verdict_delay = $urandom_range(10, 6);
        frames.push_back(frame);
        session_frames[0][pick].push_back(frame);
        session_frames[1][pick].push_back(frame);
        send(frame);
      end
      start += length + ($urandom_range(99) < 60 ? 1 : $urandom_range(3, 2));
    end

    // Accesses among the bursts, to each session in turn
    // Sampler writes are issued from six cycles before to five cycles after the start of a burst that
    // opens with their session, a different offset each time. So each write is seen to wait, to be
    // merged into its own session's update, to meet its session's lookup after an idle cycle, and to
    // meet that lookup while the other session's update is written.
    wait_cycles(20);
    for (int round = 0; round < 8; round++) begin
      for (int slot = 0; slot < 2; slot++) begin
        descriptor_t descriptor;
        int pick;
        int session;
        pick = round % 2;
        session = sessions[slot][pick];
        descriptor = '0;
        if (pick == 1) begin
          descriptor.period = 8'($urandom_range(4, 3));
        end else begin
          descriptor.period = 8'(slot == 0 ? $urandom_range(7, 4) : $urandom_range(8, 5));
        end
        descriptor.queue = 5'(16 * slot + $urandom_range(15, 0));
        descriptor.truncate = 14'($urandom_range(2, 0) * 20);
        descriptor.policy = POLICY_MARK;
        logged_access(1, descriptor_address(slot, session), {4'd0, descriptor});
        wait_cycles($urandom_range(8, 2));
        for (int step = 0; step < 4; step++) begin
          bit high;
          int offset;
          high = step == 1;
          offset = (5 * write_count[slot][pick]) % 12 - 6;
          write_count[slot][pick]++;
          timed_write(sampler_address(slot, session, high), high ? $urandom : {$urandom_range('hFFFFFF), 8'($urandom_range(2, 0))},
                      pick, offset);
          logged_access(0, sampler_address(slot, session, high), '0);
        end
        logged_access(0, descriptor_address(slot, session), '0);
        wait_cycles($urandom_range(8, 2));
      end
    end
    if (!tap_idle()) begin
      $display("config: %0d accesses, all during the frames", config_log.size());
    end else begin
      fail("bench: the frames ended before the register accesses");
    end
    quiesce();

    // Final words
    for (int slot = 0; slot < 2; slot++) begin
      for (int pick = 0; pick < 2; pick++) begin
        cfg_read(descriptor_address(slot, sessions[slot][pick]), value);
        if (value[31:28] != 0) fail($sformatf("descriptor bits 31:28 read 0x%h", value[31:28]));
        last_descriptor[slot][pick] = value[27:0];
        cfg_read(sampler_address(slot, sessions[slot][pick], 0), value);
        last_word[slot][pick][31:0] = value;
        cfg_read(sampler_address(slot, sessions[slot][pick], 1), value);
        last_word[slot][pick][63:32] = value;
      end
    end

    // Copies received, by slot and frame
    foreach (received_list[index]) begin
      int slot;
      int unsigned number;
      slot = received_list[index].queue >= 16 ? 1 : 0;
      number = received_list[index].cells[0].data[31:0];
      if (seen[slot].exists(number)) begin
        fail($sformatf("config: two slot %0d copies of frame %0d", slot, number));
      end
      seen[slot][number] = received_list[index];
    end

    // Placement search, a session at a time over its own frames
    for (int slot = 0; slot < 2; slot++) begin
      for (int pick = 0; pick < 2; pick++) begin
        result[slot][pick] = config_resolve(slot, sessions[slot][pick], session_frames[slot][pick], seen[slot],
                                            first_descriptor[slot][pick], first_word[slot][pick],
                                            last_descriptor[slot][pick], last_word[slot][pick], why);
        if (result[slot][pick] == null) begin
          fail($sformatf("config: %s", why));
        end
      end
    end

    // Expected copies along the placement found, then the usual checks
    deferred = 0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int pick = 0; pick < 2; pick++) begin
        for (path_state state = result[slot][pick]; state != null; state = state.parent) begin
          if (state.frame_index >= 0 && state.keep) begin
            mirror_copy copy;
            frame = session_frames[slot][pick][state.frame_index];
            copy = new(frame.number, slot, frame.tag, state.used, frame.beats, frame.end_bytes);
            copy.must_admit = 1;
            copy.must_complete = 1;
            frame.copies.push_back(copy);
          end
        end
        model.descriptor[slot][sessions[slot][pick]] = last_descriptor[slot][pick];
        model.sampler[slot][sessions[slot][pick]] = last_word[slot][pick];
      end
    end
    foreach (frames[index]) begin
      model.frames++;
      if (frames[index].copies.size() == 2 && frames[index].copies[0].slot == 1) begin
        frames[index].copies.reverse();
      end
      foreach (frames[index].copies[copy]) begin
        board.add(frames[index].copies[copy]);
        model.copies_sampled++;
      end
    end
    foreach (verdict_order_tag[index]) begin
      void'(board.verdict(verdict_order_tag[index], verdict_order_good[index], 0));
    end
    foreach (received_list[index]) begin
      string message;
      message = board.receive(received_list[index]);
      if (message != "") fail(message);
    end
    why = board.finish();
    if (why != "") fail(why);
    check_counters("config");
    for (int slot = 0; slot < 2; slot++) begin
      for (int pick = 0; pick < 2; pick++) begin
        check_session_words(slot, sessions[slot][pick]);
      end
    end
  endtask

  // Each run is a process of its own, started from the main process below, so that the
  // simulator compiles each run apart instead of all runs as one process
  string test;
  event  run_start;
  event  run_end;

  initial begin : run_smoke_process
    @(run_start);
    if (test == "smoke") begin
      run_smoke();
      ->run_end;
    end
  end

  initial begin : run_workload_process
    @(run_start);
    if (test == "workload") begin
      run_workload();
      ->run_end;
    end
  end

  initial begin : run_release_process
    @(run_start);
    if (test == "release") begin
      run_release();
      ->run_end;
    end
  end

  initial begin : run_release_loaded_process
    @(run_start);
    if (test == "release_loaded") begin
      run_release_loaded();
      ->run_end;
    end
  end

  initial begin : run_verdicts_process
    @(run_start);
    if (test == "verdicts") begin
      run_verdicts();
      ->run_end;
    end
  end

  initial begin : run_verdict_pairs_process
    @(run_start);
    if (test == "verdict_pairs") begin
      run_verdict_pairs();
      ->run_end;
    end
  end

  initial begin : run_outcome_queues_process
    @(run_start);
    if (test == "outcome_queues") begin
      run_outcome_queues();
      ->run_end;
    end
  end

  // Both tracker runs in one, for the sign-off list of runs
  initial begin : run_tracker_process
    @(run_start);
    if (test == "tracker") begin
      run_verdict_pairs();
      run_outcome_queues();
      ->run_end;
    end
  end

  initial begin : run_exhaust_process
    @(run_start);
    if (test == "exhaust") begin
      run_exhaust();
      ->run_end;
    end
  end

  initial begin : run_config_process
    @(run_start);
    if (test == "config") begin
      run_config();
      ->run_end;
    end
  end

  initial begin : run_resets_process
    @(run_start);
    if (test == "resets") begin
      run_resets();
      ->run_end;
    end
  end

  initial begin : run_long_frames_process
    @(run_start);
    if (test == "long_frames") begin
      run_long_frames();
      ->run_end;
    end
  end

  initial begin : run_random_process
    @(run_start);
    if (test == "random") begin
      run_random();
      ->run_end;
    end
  end

  initial begin : run_registers_process
    @(run_start);
    if (test == "registers") begin
      run_registers();
      ->run_end;
    end
  end

  initial begin
    int seed;
    tap_valid = 1'b0;
    tap_data = '0;
    tap_sideband = '0;
    verdict_valid = 1'b0;
    verdict_tag = '0;
    verdict_good = 1'b0;
    lnk_credit = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    error_count = 0;
    error_limit = 12;
    void'($value$plusargs("error_limit=%d", error_limit));
    watchdog_cycles = 60000;
    next_frame_number = 1;
    deferred = 0;
    reset_fall = 0;
    live_since = -1;
    frames_uncertain = 0;
    guard_breaks = 0;
    max_awaiting = 0;
    tracker_depth = 32;
    frames_started = 0;
    tap_current = null;
    tap_beat = 0;
    tap_gap = 0;
    credit_mode = CREDIT_IMMEDIATE;
    credits_paused = 0;
    link_live = 0;
    last_credit = -10;
    last_activity = 0;
    assembling = null;
    cfg_busy = 0;
    cfg_pending = 0;
    cfg_pending_write = 0;
    cfg_valid_cycle = 0;
    cfg_done_cycle = 0;
    cfg_done_count = 0;
    cfg_done_data = '0;
    model = new();
    board = new();

    test = "smoke";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    tag_reuse = 0;
    void'($urandom(seed));
    $display("run %s seed %0d period %0.3f ns", test, seed, period_ns);

    // Power-on reset, then the init walk
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    live_since = cycle;
    wait_cycles(INIT_LIVE_CYCLES + 4);
    read_configuration();

    case (test)
      "smoke", "workload", "release", "release_loaded", "verdicts", "verdict_pairs", "outcome_queues", "tracker", "exhaust", "config",
      "resets", "long_frames", "random", "registers": begin
        ->run_start;
        @(run_end);
      end
      default: fail($sformatf("unknown run %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
