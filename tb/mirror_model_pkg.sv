// Transaction-level reference model of one mirror partition, shared by the partition and top testbenches

package mirror_model_pkg;

  // Sizes and fixed delays
  localparam int SLOTS = 2;
  localparam int SESSIONS = 64;
  localparam int CELLS = 256;
  localparam int CELL_BYTES = 64;
  localparam int FIFO_CELLS = 6;
  localparam int RELEASE_QUEUE_DEPTH = 64;
  localparam int VERDICT_MIN_DELAY = 6;
  localparam int CREDIT_TO_BEAT = 2;
  localparam int CREDIT_MIN_SPACING = 2;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int INIT_QUIET_CYCLES = 64;
  localparam int INIT_LIVE_CYCLES = 80;

  // Partition registers
  localparam logic [9:0] ADDR_DESC0 = 10'h000;
  localparam logic [9:0] ADDR_DESC1 = 10'h040;
  localparam logic [9:0] ADDR_SAMPLE0 = 10'h080;
  localparam logic [9:0] ADDR_SAMPLE1 = 10'h100;
  localparam logic [9:0] ADDR_FRAMES = 10'h180;
  localparam logic [9:0] ADDR_COPIES_SAMPLED = 10'h181;
  localparam logic [9:0] ADDR_COPIES_ADMITTED = 10'h182;
  localparam logic [9:0] ADDR_REFUSED_CELL = 10'h183;
  localparam logic [9:0] ADDR_REFUSED_TRACKER = 10'h184;
  localparam logic [9:0] ADDR_COPIES_CUT = 10'h185;
  localparam logic [9:0] ADDR_COPIES_RELEASED = 10'h186;
  localparam logic [9:0] ADDR_COPIES_DROPPED = 10'h187;
  localparam logic [9:0] ADDR_CELLS_SENT = 10'h188;
  localparam logic [9:0] ADDR_FREE_CELLS = 10'h189;
  localparam logic [9:0] ADDR_STATE = 10'h18A;
  localparam logic [9:0] ADDR_CONFIG = 10'h18B;

  typedef struct packed {
    logic        policy;
    logic [7:0]  period;
    logic [4:0]  queue;
    logic [13:0] truncate;
  } descriptor_t;

  typedef struct packed {
    logic [27:0] sampled;
    logic [27:0] seen;
    logic [7:0]  count;
  } sampler_t;

  localparam logic POLICY_DROP = 1'b0;
  localparam logic POLICY_MARK = 1'b1;

  typedef enum int {
    OUTCOME_RELEASE,
    OUTCOME_RELEASE_BAD,
    OUTCOME_DROP
  } outcome_t;

  typedef enum int {
    COPY_AWAITING,
    COPY_RELEASED,
    COPY_DROPPED,
    COPY_RECEIVED,
    COPY_MISSED,
    COPY_DISCARDED
  } copy_state_t;

  // Register addresses
  function automatic logic [9:0] descriptor_address(int slot, int session);
    return (slot == 0 ? ADDR_DESC0 : ADDR_DESC1) + 10'(session);
  endfunction

  function automatic logic [9:0] sampler_address(int slot, int session, bit high);
    return (slot == 0 ? ADDR_SAMPLE0 : ADDR_SAMPLE1) + 10'(2 * session) + 10'(high);
  endfunction

  // Tap sideband, with the fields that the partition does not read taken from filler
  function automatic logic [63:0] sideband(bit start, bit last, int bytes, logic [15:0] tag,
                                           bit slot0_valid, int slot0_session,
                                           bit slot1_valid, int slot1_session,
                                           logic [63:0] filler = '0);
    logic [63:0] bits;
    bits = filler;
    bits[0] = start;
    bits[1] = last;
    if (last) begin
      bits[8:2] = 7'(bytes);
    end
    if (start) begin
      bits[24:9] = tag;
      bits[25] = slot0_valid;
      bits[31:26] = 6'(slot0_session);
      bits[32] = slot1_valid;
      bits[38:33] = 6'(slot1_session);
    end
    return bits;
  endfunction

  // Beat data
  // Bytes 0 to 3 hold the frame number and bytes 4 and 5 the beat index, so every cell names its beat.
  // The rest is a hash, so a cell written over an older one without a clean write reads back wrong.
  function automatic logic [7:0] pattern_byte(int unsigned frame, int beat, int index);
    logic [31:0] mix;
    case (index)
      0: return frame[7:0];
      1: return frame[15:8];
      2: return frame[23:16];
      3: return frame[31:24];
      4: return beat[7:0];
      5: return beat[15:8];
      default: begin
        mix = (frame * 32'h9E37_79B1) ^ (32'(beat) * 32'h85EB_CA77) ^ (32'(index) * 32'hC2B2_AE3D);
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h27D4_EB2F;
        mix = mix ^ (mix >> 13);
        return mix[7:0];
      end
    endcase
  endfunction

  function automatic logic [511:0] beat_data(int unsigned frame, int beat);
    logic [511:0] data;
    for (int index = 0; index < CELL_BYTES; index++) begin
      data[8*index +: 8] = pattern_byte(frame, beat, index);
    end
    return data;
  endfunction

  // Index of the first byte among the valid ones that differs from the pattern, or -1
  function automatic int data_mismatch(logic [511:0] data, int bytes, int unsigned frame, int beat);
    for (int index = 0; index < bytes && index < CELL_BYTES; index++) begin
      if (data[8*index +: 8] !== pattern_byte(frame, beat, index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Copy geometry
  function automatic int copy_cells(descriptor_t descriptor, int beats);
    int covered;
    if (descriptor.truncate == 0) begin
      return beats;
    end
    covered = (int'(descriptor.truncate) + CELL_BYTES - 1) / CELL_BYTES;
    return covered < beats ? covered : beats;
  endfunction

  function automatic int copy_last_bytes(descriptor_t descriptor, int beats, int end_bytes);
    int last;
    int bytes;
    last = copy_cells(descriptor, beats) - 1;
    bytes = (last == beats - 1) ? end_bytes : CELL_BYTES;
    if (descriptor.truncate != 0 && int'(descriptor.truncate) - CELL_BYTES * last < bytes) begin
      bytes = int'(descriptor.truncate) - CELL_BYTES * last;
    end
    return bytes;
  endfunction

  function automatic outcome_t verdict_outcome(logic policy, bit good);
    if (good) begin
      return OUTCOME_RELEASE;
    end
    return policy == POLICY_MARK ? OUTCOME_RELEASE_BAD : OUTCOME_DROP;
  endfunction

  // One sampler decision
  function automatic sampler_t sampler_step(sampler_t word, descriptor_t descriptor, output bit keep);
    keep = 0;
    if (descriptor.period == 0) begin
      return word;
    end
    if (word.count == 0) begin
      keep = 1;
      word.count = descriptor.period - 8'd1;
      word.sampled = word.sampled + 28'd1;
    end else begin
      word.count = word.count - 8'd1;
    end
    word.seen = word.seen + 28'd1;
    return word;
  endfunction

  // Cells as they leave a partition or reach the shared buffer
  class mirror_cell;
    logic [511:0] data;
    int           bytes;
    bit           bad;

    function new(logic [511:0] data = '0, int bytes = 0, bit bad = 0);
      this.data = data;
      this.bytes = bytes;
      this.bad = bad;
    endfunction
  endclass

  class mirror_received_copy;
    logic [4:0]  queue;
    mirror_cell  cells[$];
    longint      first_cycle;
    longint      cycle;
  endclass

  // One copy chosen by the sampler
  class mirror_copy;
    int unsigned  frame;
    int           slot;
    logic [15:0]  tag;
    descriptor_t  descriptor;
    int           beats;
    int           end_bytes;
    int           cells;
    int           last_bytes;
    outcome_t     outcome;
    copy_state_t  state;
    bit           expect_refused;
    bit           must_admit;
    bit           must_complete;
    bit           received_cut;
    int           received_count;
    longint       verdict_cycle;
    int           queued_at_verdict;

    function new(int unsigned frame, int slot, logic [15:0] tag, descriptor_t descriptor, int beats, int end_bytes);
      this.frame = frame;
      this.slot = slot;
      this.tag = tag;
      this.descriptor = descriptor;
      this.beats = beats;
      this.end_bytes = end_bytes;
      this.cells = copy_cells(descriptor, beats);
      this.last_bytes = copy_last_bytes(descriptor, beats, end_bytes);
      this.outcome = OUTCOME_RELEASE;
      this.state = COPY_AWAITING;
      this.expect_refused = 0;
      this.must_admit = 0;
      this.must_complete = 0;
      this.received_cut = 0;
      this.received_count = 0;
      this.verdict_cycle = -1;
      this.queued_at_verdict = 0;
    endfunction

    function string name();
      return $sformatf("frame %0d slot %0d (tag 0x%04h, queue %0d, %0d cells, last %0d bytes)",
                       frame, slot, tag, descriptor.queue, cells, last_bytes);
    endfunction

    // Empty when the received copy matches this one, whole or cut
    function string check(mirror_received_copy received);
      int count;
      int expected_bytes;
      bit expected_bad;
      int position;
      count = received.cells.size();
      if (received.queue != descriptor.queue) begin
        return $sformatf("%s: queue %0d, expected %0d", name(), received.queue, descriptor.queue);
      end
      if (count == 0 || count > cells) begin
        return $sformatf("%s: %0d cells received", name(), count);
      end
      for (int index = 0; index < count; index++) begin
        bit last;
        last = index == count - 1;
        expected_bytes = !last ? CELL_BYTES : (count < cells ? CELL_BYTES : last_bytes);
        expected_bad = last && (count < cells || outcome == OUTCOME_RELEASE_BAD);
        if (last && count < cells && must_complete) begin
          return $sformatf("%s: cut after %0d cells although cells were free", name(), count);
        end
        if (received.cells[index].bytes != expected_bytes) begin
          return $sformatf("%s: cell %0d of %0d carries %0d bytes, expected %0d",
                           name(), index, count, received.cells[index].bytes, expected_bytes);
        end
        if (received.cells[index].bad != expected_bad) begin
          return $sformatf("%s: cell %0d of %0d bad mark %0d, expected %0d%s",
                           name(), index, count, received.cells[index].bad, expected_bad,
                           count < cells ? " (cut copy)" : "");
        end
        position = data_mismatch(received.cells[index].data, expected_bytes, frame, index);
        if (position >= 0) begin
          return $sformatf("%s: cell %0d data byte %0d is 0x%02h, expected 0x%02h (cell holds frame %0d beat %0d)",
                           name(), index, position, received.cells[index].data[8*position +: 8],
                           pattern_byte(frame, index, position),
                           received.cells[index].data[31:0], received.cells[index].data[47:32]);
        end
      end
      return "";
    endfunction
  endclass

  // Session tables, sampler and the counters that follow from them alone
  class mirror_partition_model;
    descriptor_t descriptor[SLOTS][SESSIONS];
    sampler_t    sampler[SLOTS][SESSIONS];
    int unsigned frames;
    int unsigned copies_sampled;

    function new();
      reset();
    endfunction

    // Core reset followed by the init walk
    function void reset();
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int session = 0; session < SESSIONS; session++) begin
          descriptor[slot][session] = '0;
          sampler[slot][session] = '0;
        end
      end
      frames = 0;
      copies_sampled = 0;
    endfunction

    function void write(logic [9:0] address, logic [31:0] data);
      int slot;
      int session;
      if (address < ADDR_SAMPLE0) begin
        slot = address >= ADDR_DESC1 ? 1 : 0;
        session = int'(address[5:0]);
        descriptor[slot][session] = data[27:0];
      end else if (address < ADDR_FRAMES) begin
        slot = address >= ADDR_SAMPLE1 ? 1 : 0;
        session = int'(address[6:1]);
        if (address[0]) begin
          sampler[slot][session][63:32] = data;
        end else begin
          sampler[slot][session][31:0] = data;
        end
      end
    endfunction

    // Expected read data, with known cleared where only the hardware can tell
    function logic [31:0] read(logic [9:0] address, output bit known);
      int slot;
      int session;
      known = 1;
      if (address < ADDR_SAMPLE0) begin
        slot = address >= ADDR_DESC1 ? 1 : 0;
        session = int'(address[5:0]);
        return {4'd0, descriptor[slot][session]};
      end
      if (address < ADDR_FRAMES) begin
        slot = address >= ADDR_SAMPLE1 ? 1 : 0;
        session = int'(address[6:1]);
        return address[0] ? sampler[slot][session][63:32] : sampler[slot][session][31:0];
      end
      if (address == ADDR_FRAMES) begin
        return frames;
      end
      if (address == ADDR_COPIES_SAMPLED) begin
        return copies_sampled;
      end
      if (address <= ADDR_CONFIG) begin
        known = 0;
        return '0;
      end
      return '0;
    endfunction

    // Sampler decisions of one frame start, slot 0 first
    function void frame_start(int unsigned frame, logic [15:0] tag,
                              bit slot0_valid, int slot0_session,
                              bit slot1_valid, int slot1_session,
                              int beats, int end_bytes,
                              ref mirror_copy copies[$]);
      bit valid[SLOTS];
      int session[SLOTS];
      bit keep;
      mirror_copy copy;
      valid[0] = slot0_valid;
      valid[1] = slot1_valid;
      session[0] = slot0_session;
      session[1] = slot1_session;
      frames++;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (valid[slot]) begin
          sampler[slot][session[slot]] = sampler_step(sampler[slot][session[slot]], descriptor[slot][session[slot]], keep);
          if (keep) begin
            copy = new(frame, slot, tag, descriptor[slot][session[slot]], beats, end_bytes);
            copies.push_back(copy);
            copies_sampled++;
          end
        end
      end
    endfunction
  endclass

  // Expected copies of one partition from sampling to the link
  class mirror_scoreboard;
    mirror_copy  awaiting[$];
    mirror_copy  release_order[$];
    mirror_copy  finished[$];
    int          next_release;
    int unsigned first_live_frame;
    int unsigned expected_released;
    int unsigned expected_dropped;
    int unsigned expected_refused;
    int unsigned received_copies;
    int unsigned received_cells;
    int unsigned received_cut;
    int unsigned missed;

    function new();
      clear();
    endfunction

    function void clear();
      awaiting.delete();
      release_order.delete();
      finished.delete();
      next_release = 0;
      first_live_frame = 0;
      expected_released = 0;
      expected_dropped = 0;
      expected_refused = 0;
      received_copies = 0;
      received_cells = 0;
      received_cut = 0;
      missed = 0;
    endfunction

    // A core reset discards every copy, and frames from first_frame on are live
    function void discard(int unsigned first_frame);
      foreach (awaiting[index]) begin
        awaiting[index].state = COPY_DISCARDED;
      end
      for (int index = next_release; index < release_order.size(); index++) begin
        release_order[index].state = COPY_DISCARDED;
      end
      awaiting.delete();
      next_release = release_order.size();
      first_live_frame = first_frame;
      expected_released = 0;
      expected_dropped = 0;
      expected_refused = 0;
      received_copies = 0;
      received_cells = 0;
      received_cut = 0;
      missed = 0;
    endfunction

    function void add(mirror_copy copy);
      awaiting.push_back(copy);
    endfunction

    // Number of copies that the verdict settled
    function int verdict(logic [15:0] tag, bit good, longint cycle);
      int settled;
      mirror_copy remaining[$];
      settled = 0;
      foreach (awaiting[index]) begin
        mirror_copy copy;
        copy = awaiting[index];
        if (copy.tag != tag) begin
          remaining.push_back(copy);
          continue;
        end
        settled++;
        copy.verdict_cycle = cycle;
        copy.outcome = verdict_outcome(copy.descriptor.policy, good);
        if (copy.expect_refused) begin
          expected_refused++;
          copy.state = COPY_MISSED;
          finished.push_back(copy);
        end else if (copy.outcome == OUTCOME_DROP) begin
          expected_dropped++;
          copy.state = COPY_DROPPED;
          finished.push_back(copy);
        end else begin
          expected_released++;
          copy.queued_at_verdict = release_order.size() - next_release;
          copy.state = COPY_RELEASED;
          release_order.push_back(copy);
        end
      end
      // awaiting holds slot 0 ahead of slot 1 for one frame, so release order follows
      awaiting = remaining;
      return settled;
    endfunction

    function bit first_cell_matches(mirror_copy copy, mirror_received_copy received);
      int bytes;
      if (received.cells.size() == 0 || received.queue != copy.descriptor.queue) begin
        return 0;
      end
      bytes = received.cells[0].bytes;
      if (bytes < 1 || bytes > CELL_BYTES) begin
        bytes = CELL_BYTES;
      end
      return data_mismatch(received.cells[0].data, bytes, copy.frame, 0) < 0;
    endfunction

    // Empty when the copy is the next one the partition may send
    function string receive(mirror_received_copy received);
      int found;
      int unsigned frame;
      string result;
      found = -1;
      for (int index = next_release; index < release_order.size(); index++) begin
        if (first_cell_matches(release_order[index], received)) begin
          found = index;
          break;
        end
      end
      frame = received.cells.size() > 0 ? received.cells[0].data[31:0] : 0;
      if (found < 0) begin
        for (int index = 0; index < next_release && index < release_order.size(); index++) begin
          if (first_cell_matches(release_order[index], received)) begin
            if (release_order[index].state == COPY_RECEIVED) begin
              return $sformatf("%s sent a second time", release_order[index].name());
            end
            if (release_order[index].state == COPY_DISCARDED) begin
              return $sformatf("%s sent after the core reset that discarded it", release_order[index].name());
            end
            return $sformatf("%s sent out of verdict order", release_order[index].name());
          end
        end
        foreach (awaiting[index]) begin
          if (first_cell_matches(awaiting[index], received)) begin
            return $sformatf("%s sent before its verdict", awaiting[index].name());
          end
        end
        foreach (finished[index]) begin
          if (first_cell_matches(finished[index], received)) begin
            return $sformatf("%s sent although %s", finished[index].name(),
                             finished[index].state == COPY_DROPPED ? "a bad verdict dropped it" : "it must have been refused");
          end
        end
        if (frame < first_live_frame) begin
          return $sformatf("copy of frame %0d (queue %0d, %0d cells) from before the core reset",
                           frame, received.queue, received.cells.size());
        end
        return $sformatf("unexpected copy (first cell names frame %0d beat %0d, queue %0d, %0d cells)",
                         frame, received.cells.size() > 0 ? received.cells[0].data[47:32] : 0,
                         received.queue, received.cells.size());
      end

      // Copies passed over were never admitted
      result = "";
      for (int index = next_release; index < found; index++) begin
        release_order[index].state = COPY_MISSED;
        missed++;
        if (release_order[index].must_admit && result == "") begin
          result = $sformatf("%s never sent although the partition had room to admit it (verdict in cycle %0d with %0d released copies unsent, next sent is %s)",
                             release_order[index].name(), release_order[index].verdict_cycle,
                             release_order[index].queued_at_verdict, release_order[found].name());
        end
      end
      next_release = found + 1;

      // The copy that arrived still counts when an earlier one went missing
      if (result == "") begin
        result = release_order[found].check(received);
      end
      release_order[found].state = COPY_RECEIVED;
      release_order[found].received_count = received.cells.size();
      received_copies++;
      received_cells += received.cells.size();
      if (received.cells.size() < release_order[found].cells) begin
        release_order[found].received_cut = 1;
        received_cut++;
      end
      return result;
    endfunction

    // At quiescence every released copy not received was never admitted
    function string finish();
      string result;
      result = "";
      for (int index = next_release; index < release_order.size(); index++) begin
        release_order[index].state = COPY_MISSED;
        missed++;
        if (release_order[index].must_admit && result == "") begin
          result = $sformatf("%s never sent although the partition had room to admit it", release_order[index].name());
        end
      end
      next_release = release_order.size();
      return result;
    endfunction
  endclass

endpackage
