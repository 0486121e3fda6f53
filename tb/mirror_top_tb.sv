// Top-level testbench of the egress mirror, with all eight partitions in RTL

module mirror_top_tb;

  import mirror_model_pkg::*;

  function automatic real plusarg_period();
    real value = 1.0;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // Run settings
  string       test_name = "smoke";
  int unsigned seed = 1;
  real         period_ns = plusarg_period();
  int          errors = 0;
  int          cycle = 0;
  event        tick;

  localparam int NEVER = 32'h3fffffff;
  localparam int CREDIT_LIMIT = 16;
  localparam int CSR_TIMEOUT = 100;
  localparam int WATCHDOG_CYCLES = 120000;

  // Clocks, resets and test controls
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [3:0]   scan_clk = 4'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [359:0] scan_in = '0;
  wire  [359:0] scan_out;

  // Pipes
  logic         tap_valid [8];
  logic [511:0] tap_data [8];
  logic [63:0]  tap_sideband [8];
  logic         verdict_valid [8];
  logic [15:0]  verdict_tag [8];
  logic         verdict_good [8];

  // Shared-buffer write ports and credits
  logic         sbuf_valid [2];
  logic [15:0]  sbuf_addr [2];
  logic [511:0] sbuf_data [2];
  logic [15:0]  sbuf_next [2];
  logic         sbuf_last [2];
  logic [6:0]   sbuf_bytes [2];
  logic         sbuf_bad [2];
  logic [4:0]   sbuf_queue [2];
  logic [15:0]  sbuf_head [2];
  logic         credit_valid [2];
  logic [15:0]  credit_addr [2];

  // Register port
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  mirror_top dut (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .scan_clk0        (scan_clk[0]),
    .scan_clk1        (scan_clk[1]),
    .scan_clk2        (scan_clk[2]),
    .scan_clk3        (scan_clk[3]),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tap0_valid       (tap_valid[0]),
    .tap0_data        (tap_data[0]),
    .tap0_sideband    (tap_sideband[0]),
    .verdict0_valid   (verdict_valid[0]),
    .verdict0_tag     (verdict_tag[0]),
    .verdict0_good    (verdict_good[0]),
    .tap1_valid       (tap_valid[1]),
    .tap1_data        (tap_data[1]),
    .tap1_sideband    (tap_sideband[1]),
    .verdict1_valid   (verdict_valid[1]),
    .verdict1_tag     (verdict_tag[1]),
    .verdict1_good    (verdict_good[1]),
    .tap2_valid       (tap_valid[2]),
    .tap2_data        (tap_data[2]),
    .tap2_sideband    (tap_sideband[2]),
    .verdict2_valid   (verdict_valid[2]),
    .verdict2_tag     (verdict_tag[2]),
    .verdict2_good    (verdict_good[2]),
    .tap3_valid       (tap_valid[3]),
    .tap3_data        (tap_data[3]),
    .tap3_sideband    (tap_sideband[3]),
    .verdict3_valid   (verdict_valid[3]),
    .verdict3_tag     (verdict_tag[3]),
    .verdict3_good    (verdict_good[3]),
    .tap4_valid       (tap_valid[4]),
    .tap4_data        (tap_data[4]),
    .tap4_sideband    (tap_sideband[4]),
    .verdict4_valid   (verdict_valid[4]),
    .verdict4_tag     (verdict_tag[4]),
    .verdict4_good    (verdict_good[4]),
    .tap5_valid       (tap_valid[5]),
    .tap5_data        (tap_data[5]),
    .tap5_sideband    (tap_sideband[5]),
    .verdict5_valid   (verdict_valid[5]),
    .verdict5_tag     (verdict_tag[5]),
    .verdict5_good    (verdict_good[5]),
    .tap6_valid       (tap_valid[6]),
    .tap6_data        (tap_data[6]),
    .tap6_sideband    (tap_sideband[6]),
    .verdict6_valid   (verdict_valid[6]),
    .verdict6_tag     (verdict_tag[6]),
    .verdict6_good    (verdict_good[6]),
    .tap7_valid       (tap_valid[7]),
    .tap7_data        (tap_data[7]),
    .tap7_sideband    (tap_sideband[7]),
    .verdict7_valid   (verdict_valid[7]),
    .verdict7_tag     (verdict_tag[7]),
    .verdict7_good    (verdict_good[7]),
    .sbuf0_valid      (sbuf_valid[0]),
    .sbuf0_addr       (sbuf_addr[0]),
    .sbuf0_data       (sbuf_data[0]),
    .sbuf0_next       (sbuf_next[0]),
    .sbuf0_last       (sbuf_last[0]),
    .sbuf0_bytes      (sbuf_bytes[0]),
    .sbuf0_bad        (sbuf_bad[0]),
    .sbuf0_queue      (sbuf_queue[0]),
    .sbuf0_head       (sbuf_head[0]),
    .credit0_valid    (credit_valid[0]),
    .credit0_addr     (credit_addr[0]),
    .sbuf1_valid      (sbuf_valid[1]),
    .sbuf1_addr       (sbuf_addr[1]),
    .sbuf1_data       (sbuf_data[1]),
    .sbuf1_next       (sbuf_next[1]),
    .sbuf1_last       (sbuf_last[1]),
    .sbuf1_bytes      (sbuf_bytes[1]),
    .sbuf1_bad        (sbuf_bad[1]),
    .sbuf1_queue      (sbuf_queue[1]),
    .sbuf1_head       (sbuf_head[1]),
    .credit1_valid    (credit_valid[1]),
    .credit1_addr     (credit_addr[1]),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata)
  );

  // Register map
  localparam logic [15:0] BROADCAST      = 16'h8000;
  localparam logic [15:0] ID             = 16'hF000;
  localparam logic [15:0] SCRATCH        = 16'hF001;
  localparam logic [15:0] CELLS_WRITTEN0 = 16'hF002;
  localparam logic [15:0] CELLS_WRITTEN1 = 16'hF003;
  localparam logic [15:0] COPIES_WRITTEN = 16'hF004;
  localparam logic [15:0] ADDRESSES_HELD = 16'hF005;
  localparam logic [15:0] CREDITS0       = 16'hF006;
  localparam logic [15:0] CREDITS1       = 16'hF007;

  // Frames sent by the pipes
  class frame_record;
    int          serial;
    logic [31:0] id;
    logic [15:0] tag;
    int          beats;
    int          end_bytes;
    bit          slot_valid [2];
    int          session [2];
    bit          certain;
    bit          good;
  endclass

  frame_record frames [8][$];

  // Pipe settings and state
  bit          traffic_on [8];
  int          frame_budget [8];
  int          length_min [8];
  int          length_max [8];
  int          start_gap_pct = 0;
  int          beat_gap_pct = 0;
  int          verdict_min = 6;
  int          verdict_span = 10;
  int          bad_pct = 0;
  logic [13:0] choices [8][$];
  int          current [8];
  int          beat_index [8];
  int          pending_serial [8][$];
  int          pending_due [8][$];

  // Expected behaviour of each partition
  mirror_partition_model partition_model [8];
  mirror_scoreboard      scoreboard [8];
  logic [31:0]           scratch_model = '0;

  // Core reset history
  int core_assert_cycle = 0;
  int core_rise_cycle = NEVER;
  int frames_certain [8];
  int frames_uncertain [8];

  // Buffer manager
  typedef enum byte unsigned {FREE, GIVEN, WRITTEN, DONE, DISCARDED} address_state_t;

  address_state_t addr_state [65536];
  bit             named [65536];
  int             named_cycle [65536];
  logic [15:0]    named_head [65536];
  logic [4:0]     named_queue [65536];
  int             given_cycle [65536];
  int             write_cycle [65536];
  logic [511:0]   cell_data [65536];
  logic [15:0]    cell_next [65536];
  logic [15:0]    cell_head [65536];
  logic [6:0]     cell_bytes [65536];
  logic [4:0]     cell_queue [65536];
  bit             cell_last [65536];
  bit             cell_bad [65536];
  int             mirror_addresses [$];
  int             pool [$];
  int             returning [$];
  int             return_pct = 100;
  int             return_limit = 0;
  bit             returns_held = 1'b0;
  longint         credits_sent [2];
  longint         writes_seen [2];
  bit             credit_now [2];
  longint         copies_seen = 0;
  int             analyzer_min = 20;
  int             analyzer_span = 200;
  int             chain_head [32][$];
  int             chain_ready [32][$];
  bit             monitor_on = 1'b0;
  int             open_cells = 0;
  int             last_activity = 0;
  int             pipe_write_cycle [8];
  int             pool_low = NEVER;

  // Throughput window
  int window_start = NEVER;
  int window_end = NEVER;
  int window_cells = 0;
  int window_pipe_cells [8];

  // Register host
  bit   host_abort = 1'b0;
  bit   host_busy = 1'b0;
  int   host_req_cycle = 0;
  int   host_ack_cycle = 0;
  bit   reg_monitor_on = 1'b0;
  int   reg_low_edges = 0;
  logic ack_before = 1'b0;
  int   transfer_cycles = 0;
  int   detail_partition = -1;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  function automatic logic [31:0] descriptor_word(int truncate, int queue, int period, bit policy);
    return {4'b0, policy, 8'(period), 5'(queue), 14'(truncate)};
  endfunction

  function automatic bit session_enabled(int pipe, int slot, int session);
    return partition_model[pipe].descriptor[slot][session].period != 8'd0;
  endfunction

  function automatic logic [15:0] partition_reg(int partition, logic [9:0] offset);
    return {4'(partition), 2'b00, offset};
  endfunction

  // Reset windows
  // A reset acts within three cycles of the pin, so writes are allowed up to assertion plus three.
  function automatic bit write_blocked(int at);
    return at >= core_assert_cycle + 4 && at <= core_rise_cycle + 3;
  endfunction

  function automatic bit credit_blocked(int at);
    return at >= core_assert_cycle + 1 && at <= core_rise_cycle + 3;
  endfunction

  function automatic bit frame_certain(int at);
    return !(at >= core_assert_cycle && at < core_rise_cycle + 80);
  endfunction

  // An acknowledge already crossing into reg_clk when the reset hits may still come out, hence the 48 cycles.
  function automatic bit ack_blocked(int at);
    return at >= core_assert_cycle + 48 && at < core_rise_cycle + 3;
  endfunction

  // Address pool
  function automatic void build_pool(int size);
    int stride;
    int base;
    stride = random_range(0, 32767) * 2 + 1;
    base = random_range(0, 65535);
    mirror_addresses.delete();
    pool.delete();
    returning.delete();
    foreach (addr_state[address]) begin
      addr_state[address] = FREE;
      named[address] = 1'b0;
    end
    for (int i = 0; i < size; i++) begin
      int address;
      address = (base + i * stride) & 16'hFFFF;
      mirror_addresses.push_back(address);
      pool.push_back(address);
      addr_state[address] = FREE;
      named[address] = 1'b0;
    end
  endfunction

  function automatic void reclaim(bit everything);
    foreach (mirror_addresses[i]) begin
      int address;
      address = mirror_addresses[i];
      if (addr_state[address] == DISCARDED || (everything && (addr_state[address] == GIVEN || addr_state[address] == WRITTEN))) begin
        addr_state[address] = FREE;
        named[address] = 1'b0;
        pool.push_back(address);
      end
    end
    credits_sent = '{0, 0};
    writes_seen = '{0, 0};
    copies_seen = 0;
    open_cells = 0;
  endfunction

  function automatic int held_addresses();
    int count;
    count = 0;
    foreach (mirror_addresses[i]) if (addr_state[mirror_addresses[i]] == GIVEN) count++;
    return count;
  endfunction

  // Follow a finished copy from its head and hand it to its partition's scoreboard
  function automatic void complete_copy(int last_address);
    int                  head;
    int                  chain [$];
    int                  address;
    int                  pipe;
    int                  queue;
    string               result;
    mirror_received_copy received;
    mirror_copy          matched;

    head = cell_head[last_address];
    address = head;
    forever begin
      if (addr_state[address] != WRITTEN || cell_head[address] != 16'(head)) begin
        fail($sformatf("copy at 0x%04h: cell 0x%04h is not a written cell of this copy", head, address));
        break;
      end
      chain.push_back(address);
      if (cell_last[address]) break;
      if (chain.size() >= 256) begin
        fail($sformatf("copy at 0x%04h is longer than 256 cells", head));
        break;
      end
      address = cell_next[address];
    end
    foreach (chain[i]) addr_state[chain[i]] = DONE;
    open_cells -= chain.size();
    copies_seen++;

    // Analyzer takes the copy
    queue = int'(cell_queue[last_address]);
    chain_head[queue].push_back(head);
    chain_ready[queue].push_back(cycle + random_range(analyzer_min, analyzer_min + analyzer_span));

    received = new();
    received.queue = 5'(queue);
    received.first_cycle = write_cycle[head];
    received.cycle = cycle;
    foreach (chain[i]) begin
      mirror_cell stored;
      stored = new(cell_data[chain[i]], int'(cell_bytes[chain[i]]), cell_bad[chain[i]]);
      received.cells.push_back(stored);
    end

    pipe = int'(cell_data[head][31:24]);
    if (pipe >= 8) begin
      fail($sformatf("copy at 0x%04h carries frame id 0x%08h that no pipe sent", head, cell_data[head][31:0]));
      return;
    end
    result = scoreboard[pipe].receive(received);
    if (result != "") begin
      fail($sformatf("pipe %0d copy at 0x%04h: %s", pipe, head, result));
      return;
    end
    matched = scoreboard[pipe].release_order[scoreboard[pipe].next_release - 1];
    if (write_cycle[head] <= int'(matched.verdict_cycle)) begin
      fail($sformatf("pipe %0d %s: first cell written in cycle %0d, verdict in cycle %0d", pipe, matched.name(),
                     write_cycle[head], matched.verdict_cycle));
    end
  endfunction

  // Write monitor
  function automatic void take_write(int port);
    int          address;
    int          head;
    int          next;
    int          bytes;
    bit          last;
    bit          bad;
    int          queue;
    string       where;
    logic [31:0] head_word;

    address = int'(sbuf_addr[port]);
    head = int'(sbuf_head[port]);
    next = int'(sbuf_next[port]);
    bytes = int'(sbuf_bytes[port]);
    last = sbuf_last[port];
    bad = sbuf_bad[port];
    queue = int'(sbuf_queue[port]);
    where = $sformatf("sbuf%0d write to 0x%04h (head 0x%04h next 0x%04h last %0d)", port, address, head, next, last);
    last_activity = cycle;

    if (write_blocked(cycle)) fail({where, ": written while the core is in reset"});
    if (writes_seen[port] + 1 > credits_sent[port] - longint'(credit_now[port])) fail({where, ": more writes than credits"});
    case (addr_state[address])
      GIVEN: begin
        if (given_cycle[address] >= cycle) fail({where, ": address used in the cycle of its credit"});
      end
      FREE: fail({where, ": address not held by the mirror"});
      WRITTEN, DONE: fail({where, ": address already written in this use"});
      DISCARDED: fail({where, ": address came with a credit sent during reset"});
      default: fail({where, ": bad address state"});
    endcase
    if (bytes < 1 || bytes > 64) fail($sformatf("%s: byte count %0d", where, bytes));

    // Chain order
    if (address == head) begin
      if (named[address]) fail({where, ": head address is named by another cell"});
    end else if (!named[address]) begin
      fail({where, ": written before the cell that names it"});
    end else begin
      if (named_cycle[address] >= cycle) fail({where, ": written in the cycle its predecessor was written"});
      if (named_head[address] != 16'(head)) fail($sformatf("%s: head differs from predecessor's 0x%04h", where, named_head[address]));
      if (named_queue[address] != 5'(queue)) fail($sformatf("%s: queue %0d differs from predecessor's %0d", where, queue, named_queue[address]));
    end
    if (!last) begin
      if (bytes != 64) fail($sformatf("%s: %0d bytes in a cell that is not last", where, bytes));
      if (bad) fail({where, ": bad mark on a cell that is not last"});
      if (next == address || addr_state[next] != GIVEN || named[next]) begin
        fail({where, ": next pointer names an address that is not free for it"});
      end else begin
        named[next] = 1'b1;
        named_cycle[next] = cycle;
        named_head[next] = 16'(head);
        named_queue[next] = 5'(queue);
      end
    end else if (next != 0) begin
      fail({where, ": next pointer of a last cell is not 0"});
    end

    // Store
    addr_state[address] = WRITTEN;
    open_cells++;
    write_cycle[address] = cycle;
    cell_data[address] = sbuf_data[port];
    cell_next[address] = 16'(next);
    cell_head[address] = 16'(head);
    cell_bytes[address] = 7'(bytes);
    cell_queue[address] = 5'(queue);
    cell_last[address] = last;
    cell_bad[address] = bad;
    writes_seen[port]++;

    // A link is granted at most once in two cycles and every link has the same delay
    head_word = (address == head) ? sbuf_data[port][31:0] : cell_data[head][31:0];
    if (head_word[31:24] < 8) begin
      int pipe;
      pipe = int'(head_word[31:24]);
      if (cycle - pipe_write_cycle[pipe] < 2) begin
        fail($sformatf("%s: partition %0d also wrote a cell in cycle %0d", where, pipe, pipe_write_cycle[pipe]));
      end
      pipe_write_cycle[pipe] = cycle;
      if (cycle >= window_start && cycle < window_end) window_pipe_cells[pipe]++;
    end
    if (cycle >= window_start && cycle < window_end) window_cells++;

    if (last) complete_copy(address);
  endfunction

  // Analyzer
  function automatic void return_copy(int head);
    int address;
    address = head;
    for (int i = 0; i < 257; i++) begin
      bit was_last;
      was_last = cell_last[address];
      if (addr_state[address] == DONE) begin
        addr_state[address] = FREE;
        named[address] = 1'b0;
        returning.push_back(address);
      end
      if (was_last) break;
      address = cell_next[address];
    end
  endfunction

  // Returned addresses reach the manager's pool at a limited or random rate, which is how the
  // runs make credits scarce. The manager itself always answers a write with a credit when it can.
  function automatic void analyzer_step();
    int count;
    for (int q = 0; q < 32; q++) begin
      while (chain_head[q].size() > 0 && chain_ready[q][0] <= cycle) begin
        return_copy(chain_head[q].pop_front());
        void'(chain_ready[q].pop_front());
      end
    end
    if (returns_held || returning.size() == 0 || !chance(return_pct)) return;
    count = 0;
    while (returning.size() > 0 && (return_limit == 0 || count < return_limit)) begin
      pool.push_back(returning.pop_front());
      count++;
    end
    last_activity = cycle;
  endfunction

  // Leave the manager only a few addresses, with the rest still on their way back from the analyzers
  function automatic void hold_back(int keep);
    while (pool.size() > keep) returning.push_back(pool.pop_back());
  endfunction

  // Credits for the next cycle
  task automatic drive_credits();
    int          next_cycle;
    bit          valid [2];
    logic [15:0] address [2];
    next_cycle = cycle + 1;
    valid = '{1'b0, 1'b0};
    address = '{16'(0), 16'(0)};
    if (credit_blocked(next_cycle)) begin
      // A few credits while the core is in reset, which the top must not take
      if (next_cycle >= core_assert_cycle + 5 && next_cycle < core_rise_cycle && pool.size() > 0 && chance(25)) begin
        int port;
        port = random_range(0, 1);
        address[port] = 16'(pool.pop_front());
        addr_state[address[port]] = DISCARDED;
        valid[port] = 1'b1;
      end
      credit_now = '{1'b0, 1'b0};
    end else begin
      // The ports take turns at the first address
      for (int turn = 0; turn < 2; turn++) begin
        int k;
        k = turn ^ (cycle & 1);
        if (credits_sent[k] - writes_seen[k] < CREDIT_LIMIT && pool.size() > 0) begin
          if (pool.size() - 1 < pool_low) pool_low = pool.size() - 1;
          address[k] = 16'(pool.pop_front());
          addr_state[address[k]] = GIVEN;
          given_cycle[address[k]] = next_cycle;
          named[address[k]] = 1'b0;
          credits_sent[k]++;
          valid[k] = 1'b1;
        end
        credit_now[k] = valid[k];
      end
    end
    for (int k = 0; k < 2; k++) begin
      credit_valid[k] <= valid[k];
      credit_addr[k] <= valid[k] ? address[k] : 16'($urandom);
    end
  endtask

  // Pipes for the next cycle
  task automatic start_frame(int pipe, int at);
    frame_record f;
    logic [13:0] choice;
    mirror_copy  copies [$];
    f = new();
    f.serial = frames[pipe].size();
    f.id = {8'(pipe), 24'(f.serial)};
    f.tag = 16'(f.serial);
    f.beats = random_range(length_min[pipe], length_max[pipe]);
    if (f.beats == 1) f.end_bytes = chance(40) ? 64 : random_range(8, 64);
    else f.end_bytes = chance(40) ? 64 : random_range(1, 64);
    choice = choices[pipe].size() > 0 ? choices[pipe][$urandom % choices[pipe].size()] : 14'(0);
    f.slot_valid[0] = choice[6];
    f.session[0] = int'(choice[5:0]);
    f.slot_valid[1] = choice[13];
    f.session[1] = int'(choice[12:7]);
    f.certain = frame_certain(at);
    f.good = !chance(bad_pct);
    if (f.certain) begin
      frames_certain[pipe]++;
      partition_model[pipe].frame_start(f.id, f.tag, f.slot_valid[0], f.session[0], f.slot_valid[1], f.session[1],
                                        f.beats, f.end_bytes, copies);
      foreach (copies[i]) scoreboard[pipe].add(copies[i]);
    end else begin
      frames_uncertain[pipe]++;
      for (int slot = 0; slot < 2; slot++) begin
        if (f.slot_valid[slot] && session_enabled(pipe, slot, f.session[slot])) begin
          fail($sformatf("bench: pipe %0d frame %0d uses an enabled session inside a reset window", pipe, f.serial));
        end
      end
    end
    frames[pipe].push_back(f);
    current[pipe] = f.serial;
    beat_index[pipe] = 0;
    if (frame_budget[pipe] > 0) frame_budget[pipe]--;
  endtask

  task automatic drive_pipe(int pipe);
    int          next_cycle;
    int          best;
    frame_record f;
    next_cycle = cycle + 1;

    // Verdict, earliest due first
    best = -1;
    foreach (pending_due[pipe][i]) begin
      if (pending_due[pipe][i] <= next_cycle && (best < 0 || pending_due[pipe][i] < pending_due[pipe][best])) best = i;
    end
    if (best >= 0) begin
      f = frames[pipe][pending_serial[pipe][best]];
      void'(scoreboard[pipe].verdict(f.tag, f.good, longint'(next_cycle)));
      last_activity = next_cycle;
      verdict_valid[pipe] <= 1'b1;
      verdict_tag[pipe] <= f.tag;
      verdict_good[pipe] <= f.good;
      pending_due[pipe].delete(best);
      pending_serial[pipe].delete(best);
    end else begin
      verdict_valid[pipe] <= 1'b0;
      verdict_tag[pipe] <= 16'($urandom);
      verdict_good[pipe] <= 1'($urandom);
    end

    // Tap beat
    if (current[pipe] < 0 && traffic_on[pipe] && frame_budget[pipe] != 0 && !chance(start_gap_pct)) begin
      start_frame(pipe, next_cycle);
    end
    if (current[pipe] >= 0 && !(beat_index[pipe] > 0 && chance(beat_gap_pct))) begin
      int beat;
      bit last;
      f = frames[pipe][current[pipe]];
      beat = beat_index[pipe];
      last = beat == f.beats - 1;
      tap_valid[pipe] <= 1'b1;
      tap_data[pipe] <= beat_data(f.id, beat);
      tap_sideband[pipe] <= sideband(beat == 0, last, f.end_bytes, f.tag, f.slot_valid[0], f.session[0],
                                     f.slot_valid[1], f.session[1], {$urandom, $urandom});
      if (last) begin
        pending_serial[pipe].push_back(f.serial);
        pending_due[pipe].push_back(next_cycle + verdict_min + random_range(0, verdict_span));
        current[pipe] = -1;
      end else begin
        beat_index[pipe]++;
      end
    end else begin
      tap_valid[pipe] <= 1'b0;
      tap_sideband[pipe] <= {$urandom, $urandom};
    end
  endtask

  // Each clk edge takes the writes of the cycle just ended and drives the next cycle
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == 6) monitor_on = 1'b1;
    if (monitor_on) begin
      for (int k = 0; k < 2; k++) if (sbuf_valid[k] === 1'b1) take_write(k);
    end
    if (cycle == core_assert_cycle + 4) begin
      reclaim(1'b1);
      for (int p = 0; p < 8; p++) if (scoreboard[p] != null) scoreboard[p].discard({8'(p), 24'(frames[p].size())});
    end
    if (cycle == core_rise_cycle + 3) reclaim(1'b0);
    analyzer_step();
    drive_credits();
    for (int p = 0; p < 8; p++) drive_pipe(p);
    if (errors > 40) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
    -> tick;
  end

  // Register port monitor
  always begin
    port_edge();
    if (reg_rst_n === 1'b0) reg_low_edges++;
    else reg_low_edges = 0;
    if (reg_monitor_on) begin
      if (reg_low_edges >= 4 && csr_ack !== 1'b0) fail("csr_ack is high while reg_rst_n holds the register port in reset");
      // The host drops its request as soon as it resets, so an acknowledge may rise before the port's own reset acts
      if (csr_ack === 1'b1 && ack_before !== 1'b1) begin
        if (csr_req !== 1'b1 && reg_low_edges == 0) fail("csr_ack rose without a request");
        if (ack_blocked(cycle)) fail("csr_ack rose while the core was in reset");
      end
      if (csr_ack !== 1'b1 && ack_before === 1'b1 && csr_req === 1'b1 && reg_rst_n === 1'b1 && !ack_blocked(cycle)) begin
        fail("csr_ack fell while csr_req was still high");
      end
    end
    ack_before = csr_ack;
  end

  // Register host
  // Tasks change inputs a tenth of a period after an edge and never on one. Verilator runs a
  // nonblocking assignment in an initial block as a blocking one, which would race the flops.
  task automatic after_edge();
    #(period_ns * 0.1 * 1ns);
  endtask

  // The register port runs on scan_clk0 in the test modes
  task automatic port_edge();
    if (test_mode) @(posedge scan_clk[0]);
    else @(posedge reg_clk);
  endtask

  // With at_once set the request goes out at the current port edge, otherwise at the next one
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            input bit at_once, output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    if (!at_once) begin
      port_edge();
      while (reg_rst_n !== 1'b1) port_edge();
    end
    host_busy = 1'b1;
    host_abort = 1'b0;
    after_edge();
    csr_write = write;
    csr_addr = address;
    csr_wdata = write_data;
    csr_req = 1'b1;
    host_req_cycle = cycle;

    waited = 0;
    forever begin
      port_edge();
      if (host_abort || reg_rst_n !== 1'b1) begin
        after_edge();
        csr_req = 1'b0;
        host_busy = 1'b0;
        return;
      end
      if (csr_ack === 1'b1) break;
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("register access to 0x%04h not acknowledged", address));
        after_edge();
        csr_req = 1'b0;
        host_busy = 1'b0;
        return;
      end
    end
    host_ack_cycle = cycle;
    read_data = csr_rdata;
    completed = 1'b1;
    if (write && csr_rdata != '0) fail($sformatf("csr_rdata 0x%08h on a write to 0x%04h", csr_rdata, address));
    after_edge();
    csr_req = 1'b0;

    waited = 0;
    forever begin
      port_edge();
      if (host_abort || reg_rst_n !== 1'b1 || csr_ack !== 1'b1) break;
      waited++;
      if (waited > CSR_TIMEOUT) begin
        fail($sformatf("csr_ack for 0x%04h never fell", address));
        break;
      end
    end
    host_busy = 1'b0;
  endtask

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    if (address == SCRATCH) scratch_model = data;
    if (address[15:12] <= 4'd7 && address[11:10] == 2'b00) begin
      partition_model[address[15:12]].write(address[9:0], data);
    end else if (address[15:10] == 6'b100000) begin
      for (int p = 0; p < 8; p++) partition_model[p].write(address[9:0], data);
    end
  endfunction

  // One host process performs every access, so the handshake code exists once
  class csr_request;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          at_once;
    bit          may_abort;
    bit          model;
    bit          check;
    logic [31:0] expected;
    string       label;
    logic [31:0] read_data;
    bit          completed;
    bit          done;
  endclass

  csr_request csr_requests [$];
  event       csr_kick;
  event       csr_served;

  initial begin
    csr_request request;
    forever begin
      while (csr_requests.size() == 0) @(csr_kick);
      request = csr_requests.pop_front();
      csr_access(request.write, request.address, request.data, request.at_once, request.read_data, request.completed);
      if (!request.completed && !request.may_abort) begin
        fail($sformatf("%s of 0x%04h did not complete", request.write ? "write" : "read", request.address));
      end
      if (request.completed && request.write && request.model) model_write(request.address, request.data);
      if (request.completed && request.check && request.read_data !== request.expected) begin
        fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", request.label, request.address,
                       request.read_data, request.expected));
      end
      request.done = 1'b1;
      -> csr_served;
    end
  end

  function automatic csr_request new_request(bit write, logic [15:0] address, logic [31:0] data);
    csr_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  task automatic csr_do(csr_request request);
    csr_requests.push_back(request);
    -> csr_kick;
    while (!request.done) @(csr_served);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    csr_request request;
    request = new_request(1'b1, address, data);
    request.model = 1'b1;
    csr_do(request);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    csr_request request;
    request = new_request(1'b0, address, '0);
    csr_do(request);
    data = request.read_data;
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string label);
    csr_request request;
    request = new_request(1'b0, address, '0);
    request.check = 1'b1;
    request.expected = expected;
    request.label = label;
    csr_do(request);
  endtask

  task automatic set_session(int partition, int slot, int session, int truncate, int queue, int period, bit policy);
    logic [15:0] base;
    base = partition < 0 ? BROADCAST : partition_reg(partition, 10'h000);
    reg_write(base | 16'(slot * 64 + session), descriptor_word(truncate, queue, period, policy));
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until(int at);
    while (cycle < at) @(tick);
  endtask

  function automatic bit pipes_idle();
    for (int p = 0; p < 8; p++) begin
      if (current[p] >= 0 || pending_due[p].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stop the taps, let every verdict out and wait until nothing has moved for a while with no copy half written
  task automatic drain(int quiet);
    int  limit;
    bit  sending;
    limit = cycle + 40000;
    do begin
      sending = 1'b0;
      for (int p = 0; p < 8; p++) if (traffic_on[p] && frame_budget[p] > 0) sending = 1'b1;
      if (sending) @(tick);
    end while (sending && cycle < limit);
    for (int p = 0; p < 8; p++) traffic_on[p] = 1'b0;
    while (!pipes_idle() && cycle < limit) @(tick);
    return_pct = 100;
    return_limit = 0;
    returns_held = 1'b0;
    while ((cycle - last_activity < quiet || open_cells != 0) && cycle < limit) @(tick);
    if (cycle >= limit) fail("mirror still writing cells long after the taps stopped");
  endtask

  // Resets
  task automatic core_reset(int length);
    @(tick);
    after_edge();
    rst_n = 1'b0;
    core_assert_cycle = cycle + 1;
    core_rise_cycle = NEVER;
    scratch_model = '0;
    for (int p = 0; p < 8; p++) begin
      partition_model[p].reset();
      frames_certain[p] = 0;
      frames_uncertain[p] = 0;
    end
    repeat (length) @(tick);
    after_edge();
    rst_n = 1'b1;
    core_rise_cycle = cycle + 1;
  endtask

  // Asserted between clk edges and released at a reg_clk edge once the given reg_clk cycles are covered
  task automatic reg_reset(int reg_cycles, bit at_reg_edge);
    realtime release_time;
    if (at_reg_edge) @(posedge reg_clk);
    after_edge();
    reg_rst_n = 1'b0;
    host_abort = 1'b1;
    release_time = $realtime + reg_cycles * 10.0 * period_ns * 1ns;
    while ($realtime + 0.2 * period_ns * 1ns < release_time) @(posedge reg_clk);
    after_edge();
    reg_rst_n = 1'b1;
  endtask

  // Start of every run
  task automatic power_up(int pool_size);
    build_pool(pool_size);
    for (int p = 0; p < 8; p++) begin
      partition_model[p] = new();
      scoreboard[p] = new();
      traffic_on[p] = 1'b0;
      frame_budget[p] = -1;
      length_min[p] = 1;
      length_max[p] = 8;
      current[p] = -1;
      beat_index[p] = 0;
      frames_certain[p] = 0;
      frames_uncertain[p] = 0;
      window_pipe_cells[p] = 0;
      pipe_write_cycle[p] = -10;
      choices[p].delete();
      tap_valid[p] = 1'b0;
      tap_data[p] = '0;
      tap_sideband[p] = '0;
      verdict_valid[p] = 1'b0;
      verdict_tag[p] = '0;
      verdict_good[p] = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      credits_sent[k] = 0;
      writes_seen[k] = 0;
      credit_now[k] = 1'b0;
      credit_valid[k] = 1'b0;
      credit_addr[k] = '0;
    end
    core_assert_cycle = 0;
    core_rise_cycle = NEVER;

    // Both resets from time 0, the core one well past its minimum
    wait_cycles(20);
    after_edge();
    rst_n = 1'b1;
    core_rise_cycle = cycle + 1;
    while (reg_low_edges < 5) @(posedge reg_clk);
    after_edge();
    reg_rst_n = 1'b1;
    reg_monitor_on = 1'b1;
    wait_until(core_rise_cycle + 80);
  endtask

  // End-of-run accounting against the status registers
  // Reads take about 70 cycles each, so a light check reads every counter of one partition and only
  // CELLS_SENT, FREE_CELLS and STATE of the others.
  task automatic final_checks(bit expect_no_loss, bit every_counter, int sampler_partitions);
    int detailed;
    int first_sampler;
    drain(200);
    detailed = detail_partition >= 0 ? detail_partition : random_range(0, 7);

    for (int p = 0; p < 8; p++) begin
      logic [31:0] counter [11];
      int          sampled;
      int          deliverable;
      int          drops;
      int          delivered;
      int          refused;
      string       result;

      result = scoreboard[p].finish();
      if (result != "") fail($sformatf("pipe %0d: %s", p, result));
      if (scoreboard[p].awaiting.size() != 0) fail($sformatf("pipe %0d: %0d copies never got a verdict", p, scoreboard[p].awaiting.size()));
      if (expect_no_loss && (scoreboard[p].missed != 0 || scoreboard[p].received_cut != 0)) begin
        fail($sformatf("pipe %0d: %0d copies missing and %0d cut", p, scoreboard[p].missed, scoreboard[p].received_cut));
      end

      if (!every_counter && p != detailed) begin
        expect_read(partition_reg(p, ADDR_CELLS_SENT), scoreboard[p].received_cells, $sformatf("partition %0d CELLS_SENT", p));
        expect_read(partition_reg(p, ADDR_FREE_CELLS), 32'd256, $sformatf("partition %0d FREE_CELLS at the end", p));
        expect_read(partition_reg(p, ADDR_STATE), 32'h1, $sformatf("partition %0d STATE at the end", p));
        continue;
      end

      for (int r = 0; r < 11; r++) reg_read(partition_reg(p, ADDR_FRAMES + 10'(r)), counter[r]);
      sampled = int'(partition_model[p].copies_sampled);
      deliverable = int'(scoreboard[p].expected_released);
      drops = int'(scoreboard[p].expected_dropped);
      delivered = int'(scoreboard[p].received_copies);
      refused = int'(counter[3] + counter[4]);
      $display("partition %0d: frames %0d sampled %0d admitted %0d refused %0d/%0d cut %0d released %0d dropped %0d cells %0d free %0d",
               p, counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[6], counter[7],
               counter[8], counter[9]);
      if (int'(counter[0]) < frames_certain[p] || int'(counter[0]) > frames_certain[p] + frames_uncertain[p]) begin
        fail($sformatf("partition %0d FRAMES %0d, pipe sent %0d (+%0d near a reset)", p, counter[0], frames_certain[p], frames_uncertain[p]));
      end
      if (int'(counter[1]) != sampled) fail($sformatf("partition %0d COPIES_SAMPLED %0d, model %0d", p, counter[1], sampled));
      if (int'(counter[2]) != sampled - refused) fail($sformatf("partition %0d COPIES_ADMITTED %0d, sampled %0d less refused %0d", p, counter[2], sampled, refused));
      if (int'(counter[6]) != delivered) fail($sformatf("partition %0d COPIES_RELEASED %0d, copies delivered %0d", p, counter[6], delivered));
      if (counter[2] != counter[6] + counter[7]) fail($sformatf("partition %0d admitted %0d is not released %0d plus dropped %0d", p, counter[2], counter[6], counter[7]));
      if (int'(counter[7]) > drops) fail($sformatf("partition %0d COPIES_DROPPED %0d, only %0d copies had a bad verdict and drop policy", p, counter[7], drops));
      if (deliverable - delivered + drops - int'(counter[7]) != refused) begin
        fail($sformatf("partition %0d: %0d deliverable copies and %0d drops are missing, but %0d were refused", p,
                       deliverable - delivered, drops - int'(counter[7]), refused));
      end
      if (int'(counter[5]) < int'(scoreboard[p].received_cut) || int'(counter[5]) - int'(scoreboard[p].received_cut) > int'(counter[7])) begin
        fail($sformatf("partition %0d COPIES_CUT %0d, cut copies delivered %0d, dropped %0d", p, counter[5], scoreboard[p].received_cut, counter[7]));
      end
      if (counter[8] != scoreboard[p].received_cells) fail($sformatf("partition %0d CELLS_SENT %0d, cells delivered %0d", p, counter[8], scoreboard[p].received_cells));
      if (counter[9] != 32'd256) fail($sformatf("partition %0d FREE_CELLS %0d at the end", p, counter[9]));
      if (counter[10] != 32'h1) fail($sformatf("partition %0d STATE 0x%08h at the end", p, counter[10]));
      if (expect_no_loss && (refused != 0 || counter[5] != 0)) fail($sformatf("partition %0d refused %0d and cut %0d copies", p, refused, counter[5]));
    end
    if (copies_seen == 0) fail("no copy reached the shared buffer since the last core reset");

    // Top accounting
    expect_read(ID, 32'h4D495231, "ID");
    expect_read(CELLS_WRITTEN0, 32'(writes_seen[0]), "CELLS_WRITTEN0");
    expect_read(CELLS_WRITTEN1, 32'(writes_seen[1]), "CELLS_WRITTEN1");
    expect_read(COPIES_WRITTEN, 32'(copies_seen), "COPIES_WRITTEN");
    expect_read(ADDRESSES_HELD, 32'(held_addresses()), "ADDRESSES_HELD");
    expect_read(CREDITS0, 32'(credits_sent[0] - writes_seen[0]), "CREDITS0");
    expect_read(CREDITS1, 32'(credits_sent[1] - writes_seen[1]), "CREDITS1");

    // Sampler words of every enabled session in a few partitions
    first_sampler = random_range(0, 7);
    for (int i = 0; i < sampler_partitions; i++) begin
      int p;
      p = (first_sampler + i) % 8;
      for (int slot = 0; slot < 2; slot++) begin
        for (int s = 0; s < 64; s++) begin
          for (int half = 0; half < 2; half++) begin
            logic [9:0]  address;
            logic [31:0] expected;
            bit          known;
            if (!session_enabled(p, slot, s)) continue;
            address = sampler_address(slot, s, half[0]);
            expected = partition_model[p].read(address, known);
            expect_read(partition_reg(p, address), expected, $sformatf("partition %0d sampler word of table %0d session %0d", p, slot, s));
          end
        end
      end
    end
  endtask

  // Throughput over a steady window
  task automatic measure_window(int warm, int length, output int per_kcycle);
    wait_cycles(warm);
    window_cells = 0;
    for (int p = 0; p < 8; p++) window_pipe_cells[p] = 0;
    window_start = cycle + 1;
    window_end = window_start + length;
    wait_until(window_end + 1);
    per_kcycle = window_cells * 1000 / length;
  endtask

  // Each partition within a tenth of its fair share
  function automatic void check_fair_share();
    for (int p = 0; p < 8; p++) begin
      real share;
      share = real'(window_pipe_cells[p]) / real'(window_cells);
      $display("partition %0d share %0.4f", p, share);
      if (share < 0.9 / 8.0 || share > 1.1 / 8.0) fail($sformatf("partition %0d got %0.4f of the writes", p, share));
    end
  endfunction

  task automatic all_pipes(int shortest, int longest);
    for (int p = 0; p < 8; p++) begin
      length_min[p] = shortest;
      length_max[p] = longest;
      traffic_on[p] = 1'b1;
    end
  endtask

  // Runs
  task automatic run_smoke();
    logic [31:0] value;
    power_up(4096);

    // Register map
    expect_read(ID, 32'h4D495231, "ID");
    reg_write(SCRATCH, 32'hA5C3_0F96);
    expect_read(SCRATCH, 32'hA5C3_0F96, "SCRATCH");
    reg_write(SCRATCH, 32'h5A3C_F069);
    expect_read(SCRATCH, 32'h5A3C_F069, "SCRATCH");
    reg_read(partition_reg(0, ADDR_CONFIG), value);
    $display("CONFIG: tracker depth %0d, release queue %0d, FIFO cells %0d", value[7:0], value[15:8], value[19:16]);
    if (value[15:8] != 8'(RELEASE_QUEUE_DEPTH) || value[19:16] != 4'(FIFO_CELLS)) fail($sformatf("CONFIG reads 0x%08h", value));
    for (int p = 0; p < 8; p++) begin
      expect_read(partition_reg(p, ADDR_STATE), 32'h1, "STATE after reset");
      reg_write(partition_reg(p, 10'h003), descriptor_word(p * 64 + 8, p, 0, p[0]));
    end
    for (int p = 0; p < 8; p++) begin
      expect_read(partition_reg(p, 10'h003), descriptor_word(p * 64 + 8, p, 0, p[0]), "DESC0[3] of each partition");
    end
    reg_write(partition_reg(6, 10'h07F), 32'hFFFF_FFFF);
    expect_read(partition_reg(6, 10'h07F), 32'h0FFF_FFFF, "DESC1[63] bits 31:28");
    reg_write(BROADCAST | 16'h044, descriptor_word(300, 17, 0, 1'b1));
    expect_read(partition_reg(5, 10'h044), descriptor_word(300, 17, 0, 1'b1), "broadcast DESC1[4] in partition 5");
    expect_read(BROADCAST | 16'h044, descriptor_word(300, 17, 0, 1'b1), "broadcast read of DESC1[4]");
    reg_write(partition_reg(2, 10'h092), 32'h1234_5678);
    reg_write(partition_reg(2, 10'h093), 32'h9ABC_DEF0);
    expect_read(partition_reg(2, 10'h092), 32'h1234_5678, "SAMPLE0_LO[9]");
    expect_read(partition_reg(2, 10'h093), 32'h9ABC_DEF0, "SAMPLE0_HI[9]");
    reg_write(partition_reg(3, 10'h121), 32'h0BAD_F00D);
    expect_read(partition_reg(3, 10'h121), 32'h0BAD_F00D, "SAMPLE1_HI[16]");
    reg_write(partition_reg(1, ADDR_FRAMES), 32'h55);
    expect_read(partition_reg(1, ADDR_FRAMES), 32'h0, "FRAMES after a write");
    reg_write(partition_reg(4, 10'h200), 32'h77);
    expect_read(partition_reg(4, 10'h200), 32'h0, "unlisted partition address");
    reg_write(16'h0400, 32'h77);
    expect_read(16'h0400, 32'h0, "address outside the map");
    expect_read(16'h9000, 32'h0, "address outside the map");
    expect_read(16'hF008, 32'h0, "top address past the registers");
    expect_read(SCRATCH, 32'h5A3C_F069, "SCRATCH after ignored writes");

    // A few copies through every partition
    set_session(-1, 0, 1, 0, 3, 2, 1'b1);
    set_session(-1, 1, 2, 100, 4, 1, 1'b0);
    // Every partition passes over its first session 1 frame
    reg_write(BROADCAST | 16'h082, 32'h0000_0001);

    // Sampler words of both tables
    reg_write(BROADCAST | 16'(sampler_address(0, 1, 1'b1)), 32'h0123_4567);
    reg_write(BROADCAST | 16'(sampler_address(1, 2, 1'b0)), 32'h89AB_CD00);
    reg_write(BROADCAST | 16'(sampler_address(1, 2, 1'b1)), 32'h0FED_CBA9);
    for (int p = 0; p < 8; p++) begin
      choices[p].push_back({1'b1, 6'd2, 1'b1, 6'd1});
      choices[p].push_back({1'b0, 6'd0, 1'b1, 6'd1});
      frame_budget[p] = 6;
    end
    bad_pct = 30;
    verdict_span = 14;
    all_pipes(1, 5);
    final_checks(1'b1, 1'b0, 8);

    capture_read_cut();
  endtask

  // Read cut by reg_rst_n in capture mode
  // Only in capture mode do both sides of the register port share a clock, so only there can a reset
  // cut a read within a cycle or two of its crossing. The host raises a write during the reset, and
  // the cut read, which carries junk write data, must leave its register unchanged.
  task automatic capture_read_cut();
    // The credit driver runs on clk, which the top ignores in capture mode, so we empty the pool first.
    hold_back(0);
    returns_held = 1'b1;

    // Clock change under both resets
    @(tick);
    after_edge();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_assert_cycle = cycle + 1;
    core_rise_cycle = NEVER;
    scratch_model = '0;
    for (int p = 0; p < 8; p++) partition_model[p].reset();
    wait_cycles(50);
    test_mode = 1'b1;
    wait_cycles(20);
    after_edge();
    rst_n = 1'b1;
    core_rise_cycle = cycle + 1;

    // The init walk and the port's hold after reset now count scan_clk0 cycles.
    repeat (INIT_LIVE_CYCLES + 10) port_edge();
    after_edge();
    reg_rst_n = 1'b1;
    expect_read(partition_reg(0, ADDR_STATE), 32'h1, "STATE in capture mode");

    for (int offset = 0; offset < 5; offset++) begin
      logic [15:0] target;
      logic [31:0] data;
      int          waited;
      target = partition_reg(offset + 1, descriptor_address(0, 40 + offset));
      data = 32'h5A00_0000 + offset;

      // Read with junk write data
      port_edge();
      after_edge();
      csr_write = 1'b0;
      csr_addr = target;
      csr_wdata = 32'h0ACE_0000 + offset;
      csr_req = 1'b1;
      repeat (offset + 2) port_edge();
      after_edge();
      reg_rst_n = 1'b0;
      csr_req = 1'b0;

      // Write raised during a reset of the minimum four cycles
      port_edge();
      after_edge();
      csr_write = 1'b1;
      csr_addr = SCRATCH;
      csr_wdata = data;
      csr_req = 1'b1;
      repeat (3) port_edge();
      after_edge();
      reg_rst_n = 1'b1;

      // Handshake of the write
      waited = 0;
      while (csr_ack !== 1'b1 && waited <= CSR_TIMEOUT) begin
        port_edge();
        waited++;
      end
      if (csr_ack !== 1'b1) fail("write raised during reg_rst_n in capture mode not acknowledged");
      if (csr_rdata != '0) fail($sformatf("csr_rdata 0x%08h on a write to SCRATCH in capture mode", csr_rdata));
      after_edge();
      csr_req = 1'b0;
      waited = 0;
      while (csr_ack === 1'b1 && waited <= CSR_TIMEOUT) begin
        port_edge();
        waited++;
      end
      if (csr_ack === 1'b1) fail("csr_ack for SCRATCH never fell in capture mode");

      expect_read(target, 32'h0, $sformatf("DESC0[%0d] of partition %0d after a read cut by reg_rst_n", 40 + offset, offset + 1));
      expect_read(SCRATCH, data, "SCRATCH written after reg_rst_n in capture mode");
    end
  endtask

  task automatic run_throughput(string kind);
    int rate;
    int sessions;
    power_up(4096);
    sessions = kind == "spread" ? 8 : 4;
    for (int s = 1; s <= sessions; s++) begin
      int queue0;
      int queue1;
      int truncate1;
      queue0 = kind == "one_queue" ? 7 : (kind == "spread" ? 4 * (s - 1) : 2 * s);
      queue1 = kind == "one_queue" ? 7 : (kind == "spread" ? 4 * (s - 1) + 2 : 2 * s + 1);
      truncate1 = kind == "spread" ? 64 * s + 20 : 0;
      set_session(-1, 0, s, 0, queue0, 3, 1'b0);
      set_session(-1, 1, s, truncate1, queue1, 3, 1'b1);
      for (int p = 0; p < 8; p++) choices[p].push_back({1'b1, 6'(s), 1'b1, 6'(s)});
    end
    verdict_span = 10;
    if (kind == "one_cell") all_pipes(1, 1);
    else all_pipes(1, 16);
    measure_window(400, kind == "workload" ? 3000 : 1500, rate);
    if (kind == "workload") begin
      $display("FIGURE steady_start_ns %0d", int'(window_start * period_ns));
      $display("FIGURE steady_end_ns %0d", int'(window_end * period_ns));
      $display("FIGURE write_cells_per_kcycle %0d", rate);
    end else begin
      $display("%s: %0d cells written per 1000 cycles", kind, rate);
    end
    if (rate < 1960) fail($sformatf("%s writes %0d cells per 1000 cycles, goal 1960", kind, rate));
    check_fair_share();
    final_checks(1'b0, kind == "workload", 0);
  endtask

  task automatic run_one_partition();
    int rate;
    power_up(4096);
    set_session(0, 0, 1, 0, 9, 1, 1'b0);
    set_session(0, 1, 1, 0, 10, 1, 1'b0);
    choices[0].push_back({1'b1, 6'd1, 1'b1, 6'd1});
    detail_partition = 0;

    // Fill the staging buffer with released copies while the analyzers hold every free address
    hold_back(0);
    returns_held = 1'b1;
    frame_budget[0] = 28;
    length_min[0] = 8;
    length_max[0] = 8;
    traffic_on[0] = 1'b1;
    while (frame_budget[0] != 0 || !pipes_idle()) @(tick);
    wait_cycles(40);
    returns_held = 1'b0;
    measure_window(100, 700, rate);
    $display("FIGURE partition_cells_per_kcycle %0d", rate);
    if (rate < 490) fail($sformatf("one partition writes %0d cells per 1000 cycles, expected 500", rate));
    final_checks(1'b1, 1'b0, 0);
  endtask

  task automatic run_trickle();
    int rate;
    int others;
    power_up(2048);
    set_session(-1, 0, 1, 0, 1, 1, 1'b0);
    for (int p = 0; p < 8; p++) choices[p].push_back({1'b0, 6'd0, 1'b1, 6'd1});
    all_pipes(1, 1);
    length_min[7] = 2;
    length_max[7] = 2;
    // The pool is empty and the analyzers return one address a cycle, so one credit a cycle
    hold_back(0);
    return_limit = 1;
    measure_window(600, 2000, rate);
    others = 0;
    for (int p = 0; p < 7; p++) others += window_pipe_cells[p];
    $display("trickle: %0d cells per 1000 cycles, link 7 %0d cells, links 0 to 6 %0d cells on average", rate, window_pipe_cells[7], others / 7);
    if (window_pipe_cells[7] * 2 * 7 < others) fail($sformatf("link 7 got %0d cells against %0d on average for the others", window_pipe_cells[7], others / 7));
    final_checks(1'b0, 1'b0, 0);
  endtask

  task automatic run_min_pool();
    power_up(2048);
    analyzer_min = 100;
    analyzer_span = 200;
    set_session(-1, 0, 1, 0, 6, 1, 1'b0);
    for (int p = 0; p < 8; p++) begin
      choices[p].push_back({1'b0, 6'd0, 1'b1, 6'd1});
      frame_budget[p] = 1;
    end
    all_pipes(256, 256);
    final_checks(1'b1, 1'b0, 0);
    $display("min_pool: lowest pool level %0d addresses", pool_low);
  endtask

  // One register write with a reset asserted part way through it
  // With exact set, a register-port reset starts at a reg_clk edge and lasts exactly its minimum length
  task automatic interrupted_write(bit core, bit exact, int offset, logic [15:0] address, logic [31:0] data, logic [31:0] previous);
    csr_request write;
    csr_request check;
    write = new_request(1'b1, address, data);
    write.may_abort = 1'b1;
    check = new_request(1'b0, address, '0);
    check.at_once = 1'b1;
    fork
      csr_do(write);
      begin
        @(posedge reg_clk);
        while (!host_busy) @(tick);
        wait_until(host_req_cycle + offset);
        if (core) begin
          core_reset(8);
        end else begin
          reg_reset(4, exact);
          // First reg_clk cycle after the reset ends
          csr_do(check);
        end
      end
    join
    if (core) begin
      if (!write.completed) fail($sformatf("write to 0x%04h lost by a core reset %0d cycles into it", address, offset));
      reg_read(address, check.read_data);
      if (check.read_data != data && check.read_data != '0) begin
        fail($sformatf("0x%04h reads 0x%08h after a core reset %0d cycles into a write of 0x%08h", address, check.read_data, offset, data));
      end
    end else begin
      if (check.read_data != data && check.read_data != previous) begin
        fail($sformatf("0x%04h reads 0x%08h after reg_rst_n %0d cycles into a write of 0x%08h over 0x%08h", address, check.read_data, offset, data, previous));
      end
      if (write.completed && check.read_data != data) begin
        fail($sformatf("acknowledged write of 0x%08h to 0x%04h reads back 0x%08h", data, address, check.read_data));
      end
    end
    model_write(address, check.read_data);
  endtask

  task automatic traffic_sessions(int session);
    set_session(-1, 0, session, 0, session, 2, 1'b1);
    set_session(-1, 1, session, 150, session + 8, 1, 1'b0);
    for (int p = 0; p < 8; p++) begin
      choices[p].delete();
      choices[p].push_back({1'b1, 6'(session), 1'b1, 6'(session)});
      choices[p].push_back({1'b0, 6'd0, 1'b0, 6'd0});
    end
  endtask

  // Single resets with traffic running
  task automatic resets_alone();
    csr_request request;
    int         start;

    // Measure one transfer
    start = cycle;
    reg_write(SCRATCH, 32'h1111_2222);
    transfer_cycles = cycle - start;
    $display("resets: a register write takes %0d clk cycles", transfer_cycles);

    // reg_rst_n at its minimum length, mid-transfer
    interrupted_write(1'b0, 1'b1, 25, SCRATCH, 32'h3333_4444, 32'h1111_2222);
    reg_write(SCRATCH, 32'h5555_6666);
    expect_read(SCRATCH, 32'h5555_6666, "SCRATCH after reg_rst_n");
    wait_cycles(200);

    // rst_n at its minimum length, mid-traffic, and a write in the first reg_clk cycle after it
    request = new_request(1'b1, partition_reg(3, 10'h005), descriptor_word(40, 12, 0, 1'b0));
    request.at_once = 1'b1;
    request.model = 1'b1;
    fork
      core_reset(8);
      begin
        @(tick);
        while (rst_n !== 1'b1) @(posedge reg_clk);
        csr_do(request);
      end
    join
    expect_read(partition_reg(3, 10'h005), descriptor_word(40, 12, 0, 1'b0), "DESC0[5] written in the first cycle after rst_n");
    expect_read(partition_reg(3, 10'h001), 32'h0, "DESC0[1] after rst_n");
    expect_read(partition_reg(3, 10'h041), 32'h0, "DESC1[1] after rst_n");
    expect_read(partition_reg(3, 10'h082), 32'h0, "SAMPLE0_LO[1] after rst_n");
    expect_read(SCRATCH, 32'h0, "SCRATCH after rst_n");
    expect_read(partition_reg(3, ADDR_STATE), 32'h1, "STATE after rst_n");
    wait_until(core_rise_cycle + 80);
    traffic_sessions(2);
    wait_cycles(400);

    // A request that arrives during a core reset waits for the init walk
    request = new_request(1'b1, partition_reg(6, 10'h047), descriptor_word(77, 3, 0, 1'b1));
    request.model = 1'b1;
    fork
      core_reset(60);
      begin
        wait_cycles(15);
        csr_do(request);
        if (host_ack_cycle < core_rise_cycle + 64) begin
          fail($sformatf("write issued during rst_n acknowledged %0d cycles after rst_n rose, inside the init walk", host_ack_cycle - core_rise_cycle));
        end
      end
    join
    expect_read(partition_reg(6, 10'h047), descriptor_word(77, 3, 0, 1'b1), "DESC1[7] written during rst_n");
    wait_until(core_rise_cycle + 80);
    traffic_sessions(3);
    wait_cycles(300);
  endtask

  // Both resets together from a random state
  // Completion flags of the overlapping resets below
  bit both_request_done;
  bit both_core_done;
  bit both_register_done;

  task automatic resets_both(int round);
    csr_request  request;
    logic [31:0] value;
    int          core_length;
    int          reg_length;
    int          gap;
    int          delay;
    logic [15:0] target;
    logic [31:0] data;
    start_gap_pct = random_range(0, 40);
    if (round == 0) begin
      hold_back(random_range(0, 40));
      return_pct = 50;
      return_limit = 1;
    end
    wait_cycles(random_range(50, 400));
    core_length = random_range(8, 30);
    reg_length = random_range(4, 7);
    gap = random_range(0, 30);
    // Sessions 32 to 63 are never used by the pipes, so a late write to one cannot change sampling
    target = round == 0 ? SCRATCH : partition_reg(random_range(0, 7), 10'(random_range(32, 63) + 64 * random_range(0, 1)));
    data = round == 0 ? $urandom : {4'b0, 28'($urandom)};
    request = new_request(1'b1, target, data);
    request.may_abort = 1'b1;
    delay = random_range(0, 60);
    // join_none and flags, since Verilator mis-builds this fork with a join
    both_request_done = 1'b0;
    both_core_done = 1'b0;
    both_register_done = 1'b0;
    fork
      begin
        csr_do(request);
        both_request_done = 1'b1;
      end
      begin
        wait_cycles(delay);
        core_reset(core_length);
        both_core_done = 1'b1;
      end
      begin
        wait_cycles(delay + gap);
        reg_reset(reg_length, 1'b0);
        both_register_done = 1'b1;
      end
    join_none
    wait (both_request_done && both_core_done && both_register_done);
    while (rst_n !== 1'b1 || reg_rst_n !== 1'b1) @(tick);

    // The write may be performed after the init walk or not at all
    reg_read(target, value);
    if (value != data && value != '0) fail($sformatf("0x%04h reads 0x%08h after both resets cut a write of 0x%08h", target, value, data));
    model_write(target, value);
    if (target != SCRATCH) expect_read(SCRATCH, 32'h0, "SCRATCH after both resets");
    wait_until(core_rise_cycle + 80);
    return_pct = 100;
    return_limit = 0;
    traffic_sessions(4 + round);
    wait_cycles(300);
  endtask

  // Sweep each reset over every cycle of a transfer
  task automatic resets_sweep();
    for (int p = 0; p < 8; p++) traffic_on[p] = 1'b0;
    while (!pipes_idle()) @(tick);
    for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
      interrupted_write(1'b1, 1'b0, offset, partition_reg(offset % 8, 10'h00A), 32'h0100_0000 + offset, 32'h0);
    end
    // reg_rst_n only reaches reg_clk flops, so one assertion point in each reg_clk cycle covers it
    for (int offset = 0; offset <= transfer_cycles + 4; offset += 11) begin
      interrupted_write(1'b0, 1'b0, offset, SCRATCH, 32'h0200_0000 + offset, scratch_model);
    end
    wait_until(core_rise_cycle + 80);
  endtask

  task automatic run_resets();
    power_up(4096);
    start_gap_pct = 20;
    bad_pct = 20;
    traffic_sessions(1);
    all_pipes(1, 10);
    wait_cycles(300);
    resets_alone();
    resets_both(0);
    resets_both(1);
    resets_sweep();

    // Traffic after all of it
    traffic_sessions(6);
    start_gap_pct = 10;
    all_pipes(1, 10);
    wait_cycles(600);
    final_checks(1'b0, 1'b1, 2);
  endtask

  task automatic random_sessions(int count, int drop_pct);
    for (int s = 1; s <= count; s++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int truncate;
        truncate = chance(40) ? 0 : (chance(30) ? 64 * random_range(1, 10) : random_range(8, 700));
        set_session(-1, slot, s, truncate, random_range(0, 31), random_range(1, 4), !chance(drop_pct));
      end
    end
    // Two partitions get their own version of session 1
    for (int i = 0; i < 2; i++) begin
      set_session(random_range(0, 7), random_range(0, 1), 1, random_range(8, 400), random_range(0, 31), random_range(1, 3), chance(50));
    end
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < 6; c++) begin
        choices[p].push_back({chance(60), 6'(random_range(1, count)), chance(70), 6'(random_range(1, count))});
      end
    end
  endtask

  task automatic run_random();
    power_up(random_range(2048, 3000));
    analyzer_min = random_range(0, 50);
    analyzer_span = random_range(0, 400);
    random_sessions(5, 50);
    start_gap_pct = random_range(0, 30);
    beat_gap_pct = random_range(0, 20);
    verdict_span = random_range(0, 40);
    bad_pct = 25;
    return_pct = random_range(30, 90);
    return_limit = random_range(1, 2);
    all_pipes(1, 24);
    wait_cycles(3000);
    return_pct = 100;
    return_limit = 0;
    wait_cycles(1000);
    final_checks(1'b0, 1'b1, 2);
  endtask

  // One burst of back-to-back frames of one choice on every pipe, until its last end beat
  task automatic burst(logic [13:0] choice, int beats, int count, int delay);
    bit sending;
    verdict_min = delay;
    verdict_span = 0;
    for (int p = 0; p < 8; p++) begin
      choices[p].delete();
      choices[p].push_back(choice);
      length_min[p] = beats;
      length_max[p] = beats;
      frame_budget[p] = count;
      traffic_on[p] = 1'b1;
    end
    do begin
      @(tick);
      sending = 1'b0;
      for (int p = 0; p < 8; p++) if (frame_budget[p] != 0 || current[p] >= 0) sending = 1'b1;
    end while (sending);
    for (int p = 0; p < 8; p++) traffic_on[p] = 1'b0;
  endtask

  // Held verdicts over a half-full staging buffer
  // Released copies of 35-beat frames hold the low half of every staging buffer while no credit is
  // given, so the copies that follow end in cells 128 and above. Slot 1 copies whose verdicts are
  // held keep the top entries of the tracker, so the pairs that follow put slot 1 in lower and lower
  // entries, and a pair goes to the release queue in one cycle with slot 1 second.
  localparam logic [13:0] FILL = {1'b0, 6'd0, 1'b1, 6'd3};
  localparam logic [13:0] PAIR = {1'b1, 6'd3, 1'b1, 6'd3};
  localparam logic [13:0] HELD = {1'b1, 6'd3, 1'b0, 6'd0};
  localparam logic [13:0] DROP = {1'b1, 6'd4, 1'b1, 6'd4};

  task automatic held_verdicts();
    drain(200);
    start_gap_pct = 0;
    bad_pct = 0;
    hold_back(0);
    returns_held = 1'b1;

    // Use up the addresses that the top holds, so no cell is freed under the fill
    burst(FILL, 1, 8, 6);
    while (credits_sent[0] != writes_seen[0] || credits_sent[1] != writes_seen[1]) @(tick);
    burst(FILL, 35, 4, 6);
    wait_cycles(20);

    // Eight pairs across the tracker
    burst(PAIR, 1, 8, 12);
    wait_cycles(30);

    // Pairs beside held slot 1 copies
    burst(HELD, 1, 8, 400);
    burst(PAIR, 1, 4, 12);
    wait_cycles(30);
    burst(HELD, 1, 4, 400);
    burst(PAIR, 1, 2, 12);
    wait_cycles(30);
    burst(HELD, 1, 2, 400);
    burst(PAIR, 1, 1, 12);
    while (!pipes_idle()) @(tick);

    // Both slots dropped, a pair a cycle
    // Each pair reaches the drop queue in the cycle that frees the copy before it.
    bad_pct = 100;
    burst(DROP, 1, 12, 6);
    while (!pipes_idle()) @(tick);

    // New copies while the held ones wait
    // A cell freed by a wrong drop is taken again here and overwritten before its copy is sent.
    bad_pct = 0;
    burst(FILL, 8, 4, 6);
    while (!pipes_idle()) @(tick);
    bad_pct = 50;
    returns_held = 1'b0;
  endtask

  // Whole staging buffer
  // A cell lost to a wrong drop record can still leave FREE_CELLS at 256, so with every pipe idle
  // a 256-beat copy on each pipe must arrive whole.
  task automatic whole_buffer();
    int unsigned copies [8];
    int unsigned cut [8];
    drain(200);
    for (int p = 0; p < 8; p++) begin
      copies[p] = scoreboard[p].received_copies;
      cut[p] = scoreboard[p].received_cut;
    end
    bad_pct = 0;
    burst(FILL, 256, 1, 6);
    drain(200);
    for (int p = 0; p < 8; p++) begin
      if (scoreboard[p].received_copies != copies[p] + 1 || scoreboard[p].received_cut != cut[p]) begin
        fail($sformatf("pipe %0d: a 256-beat copy into an empty staging buffer gave %0d copies, %0d of them cut", p,
                       scoreboard[p].received_copies - copies[p], scoreboard[p].received_cut - cut[p]));
      end
    end
  endtask

  task automatic run_verdicts();
    power_up(4096);
    // Drop on slot 0 and mark on slot 1, with different truncations sharing cells
    set_session(-1, 0, 1, 0, 20, 1, 1'b0);
    set_session(-1, 1, 1, 100, 21, 1, 1'b1);
    set_session(-1, 0, 2, 200, 22, 2, 1'b1);
    set_session(-1, 1, 2, 0, 23, 3, 1'b0);
    set_session(-1, 0, 3, 0, 24, 1, 1'b1);
    set_session(-1, 1, 3, 0, 25, 1, 1'b1);
    set_session(-1, 0, 4, 0, 26, 1, 1'b0);
    set_session(-1, 1, 4, 0, 27, 1, 1'b0);
    for (int p = 0; p < 8; p++) begin
      choices[p].push_back({1'b1, 6'd1, 1'b1, 6'd1});
      choices[p].push_back({1'b1, 6'd2, 1'b1, 6'd2});
      choices[p].push_back({1'b0, 6'd0, 1'b1, 6'd1});
    end
    bad_pct = 50;
    verdict_min = 6;
    verdict_span = 2;
    start_gap_pct = 30;
    all_pipes(1, 6);
    wait_cycles(1500);
    // Verdicts out of frame order
    verdict_span = 30;
    wait_cycles(1500);

    // The tracker's next entries depend on its history, so a second round reaches entries that
    // the first round missed
    held_verdicts();
    held_verdicts();
    whole_buffer();
    final_checks(1'b0, 1'b1, 0);
  endtask

  task automatic run_cuts();
    power_up(2048);
    set_session(-1, 0, 1, 0, 13, 1, 1'b0);
    set_session(-1, 1, 1, 1000, 14, 1, 1'b1);
    set_session(-1, 0, 2, 0, 15, 2, 1'b1);
    for (int p = 0; p < 8; p++) begin
      choices[p].push_back({1'b1, 6'd1, 1'b1, 6'd1});
      choices[p].push_back({1'b0, 6'd0, 1'b1, 6'd2});
    end
    bad_pct = 20;
    verdict_span = 20;
    return_pct = 50;
    return_limit = 1;
    all_pipes(20, 300);
    wait_cycles(4000);
    final_checks(1'b0, 1'b1, 0);
  endtask

  // Clocks
  initial begin
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    #(period_ns * 0.3 * 1ns);
    forever #(period_ns * 5.0 * 1ns) reg_clk = ~reg_clk;
  end

  // Scan phases a quarter period apart; separate blocks avoid a nested fork in the clock generator
  for (genvar phase = 0; phase < 4; phase++) begin : scan_phase
    initial begin
      #(period_ns * 1.25 * phase * 1ns);
      forever begin
        scan_clk[phase] = 1'b1;
        #(period_ns * 2.5 * 1ns);
        scan_clk[phase] = 1'b0;
        #(period_ns * 2.5 * 1ns);
      end
    end
  end

  // Watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $finish;
  end

  // Each run has its own process, so that each is a separate function for the C++ compiler
  int run_number = 0;

  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    wait (run_number == 1);
    run_smoke();
    end_run();
  end

  initial begin
    wait (run_number == 2);
    run_throughput(test_name);
    end_run();
  end

  initial begin
    wait (run_number == 3);
    run_one_partition();
    end_run();
  end

  initial begin
    wait (run_number == 4);
    run_trickle();
    end_run();
  end

  initial begin
    wait (run_number == 5);
    run_min_pool();
    end_run();
  end

  initial begin
    wait (run_number == 6);
    run_resets();
    end_run();
  end

  initial begin
    wait (run_number == 7);
    run_random();
    end_run();
  end

  initial begin
    wait (run_number == 8);
    run_verdicts();
    end_run();
  end

  initial begin
    wait (run_number == 9);
    run_cuts();
    end_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "smoke":                                      run_number = 1;
      "workload", "one_queue", "one_cell", "spread": run_number = 2;
      "one_partition":                              run_number = 3;
      "trickle":                                    run_number = 4;
      "min_pool":                                   run_number = 5;
      "resets":                                     run_number = 6;
      "random":                                     run_number = 7;
      "verdicts":                                   run_number = 8;
      "cuts":                                       run_number = 9;
      default: begin
        fail({"unknown test ", test_name});
        end_run();
      end
    endcase
  end

endmodule
