// Tap pipeline of the partition, from the port register (P0) to the staging write (P3). A start beat
// looks up both sessions in P1, and in P2 we admit each sampled copy that finds a free cell and a free
// tracker entry, slot 0 first. Each slot then keeps the bytes its copy still covers, so every later
// beat knows in P2 whether it is stored and whether it is that copy's last. In P3 the beat takes its
// cell, reserves the next one and writes data, next pointer and reference count.

module mirror_ingress
  import mirror_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,

  input  logic                           tap_valid,
  input  logic [511:0]                   tap_data,
  input  logic [SIDEBAND_USED-1:0]       tap_sideband,

  input  logic                           init_done,
  output logic                           lookup_valid,
  output logic [1:0]                     lookup_slot_valid,
  output logic [5:0]                     lookup_session0,
  output logic [5:0]                     lookup_session1,
  input  logic [1:0]                     result_sampled,
  input  logic [13:0]                    result_truncate0,
  input  logic [13:0]                    result_truncate1,
  input  logic [4:0]                     result_queue0,
  input  logic [4:0]                     result_queue1,
  input  logic [1:0]                     result_policy,

  input  logic [2:0]                     prefetch_count,
  input  logic [7:0]                     prefetch_cell0,
  input  logic [7:0]                     prefetch_cell1,
  output logic [1:0]                     cell_take,
  output logic                           reference_set,
  output logic [7:0]                     reference_cell,
  output logic [1:0]                     reference_count,

  input  logic [TRACKER_COUNT_WIDTH-1:0] tracker_free,
  output logic [1:0]                     copy_allocate,
  output logic [1:0]                     copy_update,
  output logic [15:0]                    copy_tag,
  output logic [1:0][4:0]                copy_queue,
  output logic [1:0]                     copy_policy,
  output logic [7:0]                     copy_cell,
  output logic [1:0][6:0]                copy_bytes,
  output logic [1:0]                     copy_cut,
  output logic [1:0]                     copy_continue,

  output logic                           stage_write,
  output logic [7:0]                     write_cell,
  output logic [7:0]                     write_next,
  output logic [511:0]                   write_data,

  output logic                           event_frame,
  output logic [1:0]                     event_sampled,
  output logic [1:0]                     event_admitted,
  output logic [1:0]                     event_refused_cell,
  output logic [1:0]                     event_refused_tracker,
  output logic [1:0]                     event_cut
);

  // P1
  logic           p1_valid;
  logic           p1_start;
  logic           p1_end;
  logic [6:0]     p1_bytes;
  logic [15:0]    p1_tag;
  logic [1:0]     p1_slot_valid;
  logic [1:0][5:0] p1_session;
  logic [511:0]   p1_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_start <= tap_sideband[SIDEBAND_START];
    p1_end <= tap_sideband[SIDEBAND_END];
    p1_bytes <= tap_sideband[SIDEBAND_BYTES +: 7];
    p1_tag <= tap_sideband[SIDEBAND_TAG +: 16];
    p1_slot_valid[0] <= tap_sideband[SIDEBAND_SLOT0_VALID];
    p1_slot_valid[1] <= tap_sideband[SIDEBAND_SLOT1_VALID];
    p1_session[0] <= tap_sideband[SIDEBAND_SLOT0_SESSION +: 6];
    p1_session[1] <= tap_sideband[SIDEBAND_SLOT1_SESSION +: 6];
    p1_data <= tap_data;
  end

  // Quiet window after reset
  // The init walk ends about 64 cycles after rst_n rises, but frames must stay unmirrored for 70
  // cycles and be mirrored from cycle 80 on. We wait SETTLE_CYCLES more, which puts the first
  // mirrored start beat near cycle 75, clear of both ends.
  localparam int SETTLE_CYCLES = 11;

  logic [3:0] settle_q;
  logic       live_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_q <= 4'd0;
      live_q <= 1'b0;
    end else if (init_done && !live_q) begin
      settle_q <= settle_q + 4'd1;
      live_q <= settle_q == 4'(SETTLE_CYCLES - 1);
    end
  end

  // Session lookup
  // A frame that starts before the quiet window ends gets no lookup, so it is never admitted.
  assign lookup_valid = p1_valid & p1_start & live_q;
  assign lookup_slot_valid = p1_slot_valid;
  assign lookup_session0 = p1_session[0];
  assign lookup_session1 = p1_session[1];

  // P2
  logic           p2_valid;
  logic           p2_start;
  logic           p2_lookup;
  logic           p2_end;
  logic [6:0]     p2_bytes;
  logic [15:0]    p2_tag;
  logic [511:0]   p2_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p2_valid <= 1'b0;
      p2_lookup <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_lookup <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_start <= p1_start;
    p2_end <= p1_end;
    p2_bytes <= p1_bytes;
    p2_tag <= p1_tag;
    p2_data <= p1_data;
  end

  // P3 registers, declared early for the P2 admission
  logic           p3_start;
  logic [1:0]     p3_allocate;
  logic [1:0]     p3_cover;
  logic [1:0]     p3_next;
  logic [1:0][6:0] p3_bytes;
  logic [15:0]    p3_tag;
  logic [1:0][4:0] p3_queue;
  logic [1:0]     p3_policy;
  logic [511:0]   p3_data;

  // Admission
  // A start beat in P3 takes its own cell and its tracker entries at the end of this cycle, so the
  // start beat in P2 counts what is left after them.
  logic                           p3_takes_cell;
  logic [1:0]                     p3_allocations;
  logic                           cell_ok;
  logic                           room_one;
  logic                           room_two;
  logic [1:0]                     sampled;
  logic [1:0]                     admit;

  assign p3_takes_cell = p3_allocate != 2'b00;
  assign p3_allocations = {1'b0, p3_allocate[0]} + {1'b0, p3_allocate[1]};
  assign cell_ok = prefetch_count > {2'b00, p3_takes_cell};
  assign room_one = tracker_free > TRACKER_COUNT_WIDTH'(p3_allocations);
  assign room_two = tracker_free > TRACKER_COUNT_WIDTH'(p3_allocations) + TRACKER_COUNT_WIDTH'(1);

  assign sampled = p2_lookup ? result_sampled : 2'b00;
  assign admit[0] = sampled[0] & cell_ok & room_one;
  assign admit[1] = sampled[1] & cell_ok & (sampled[0] ? room_two : room_one);

  // Coverage per slot
  logic [1:0][13:0] remaining_q;
  logic [1:0]       whole_q;
  logic [1:0]       open_q;
  logic [1:0][13:0] result_truncate;
  logic [1:0][13:0] remaining;
  logic [1:0]       whole;
  logic [1:0]       open;
  logic [1:0]       covered;
  logic [1:0]       truncated_here;
  logic [1:0]       next;
  logic [1:0][6:0]  bytes;

  assign result_truncate[0] = result_truncate0;
  assign result_truncate[1] = result_truncate1;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [6:0] tail_bytes;

    assign remaining[slot] = p2_start ? result_truncate[slot] : remaining_q[slot];
    assign whole[slot] = p2_start ? (result_truncate[slot] == 14'd0) : whole_q[slot];
    assign open[slot] = p2_start ? admit[slot] : open_q[slot];
    assign covered[slot] = p2_valid & open[slot];
    assign truncated_here[slot] = !whole[slot] & (remaining[slot] <= 14'd64);
    assign next[slot] = !p2_end & !truncated_here[slot];

    // Within the last 64 bytes of a truncation, remaining is 1 to 64
    assign tail_bytes = remaining[slot][6:0];

    always_comb begin
      if (truncated_here[slot] & p2_end) begin
        bytes[slot] = (p2_bytes < tail_bytes) ? p2_bytes : tail_bytes;
      end else if (truncated_here[slot]) begin
        bytes[slot] = tail_bytes;
      end else if (p2_end) begin
        bytes[slot] = p2_bytes;
      end else begin
        bytes[slot] = 7'd64;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_q <= 2'b00;
    end else if (p2_valid) begin
      open_q <= covered & next;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid) begin
      remaining_q[0] <= remaining[0] - 14'd64;
      remaining_q[1] <= remaining[1] - 14'd64;
      whole_q <= whole;
    end
  end

  // P3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p3_allocate <= 2'b00;
      p3_cover <= 2'b00;
    end else begin
      p3_allocate <= p2_start ? covered : 2'b00;
      p3_cover <= covered;
    end
  end

  always_ff @(posedge clk) begin
    p3_start <= p2_start;
    p3_next <= next;
    p3_bytes <= bytes;
    p3_tag <= p2_tag;
    p3_queue[0] <= result_queue0;
    p3_queue[1] <= result_queue1;
    p3_policy <= result_policy;
    p3_data <= p2_data;
  end

  // Cell choice
  // A copy cut at an earlier beat still shows as covering in P2, because P2 runs a beat ahead of
  // the cut. The cut flags mask it here until the next start beat.
  logic [1:0] cut_q;
  logic [1:0] cut_mask;
  logic [1:0] stored_cover;
  logic [1:0] stored_next;
  logic       store;
  logic       need_successor;
  logic       successor_free;
  logic       reserve;
  logic       cut_now;
  logic [7:0] next_cell_q;
  logic [7:0] own_cell;
  logic [7:0] successor;

  assign cut_mask = p3_start ? 2'b00 : cut_q;
  assign stored_cover = p3_cover & ~cut_mask;
  assign stored_next = stored_cover & p3_next;
  assign store = stored_cover != 2'b00;
  assign need_successor = stored_next != 2'b00;
  assign successor_free = p3_start ? (prefetch_count >= 3'd2) : (prefetch_count != 3'd0);
  assign reserve = need_successor & successor_free;
  assign cut_now = need_successor & !successor_free;

  assign own_cell = p3_start ? prefetch_cell0 : next_cell_q;
  assign successor = p3_start ? prefetch_cell1 : prefetch_cell0;

  assign cell_take = {1'b0, p3_takes_cell} + {1'b0, reserve};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cut_q <= 2'b00;
    end else if (store) begin
      cut_q <= cut_mask | copy_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      next_cell_q <= successor;
    end
  end

  // Staging and link-table write
  assign stage_write = store;
  assign write_cell = own_cell;
  assign write_next = reserve ? successor : 8'd0;
  assign write_data = p3_data;

  assign reference_set = store;
  assign reference_cell = own_cell;
  assign reference_count = {1'b0, stored_cover[0]} + {1'b0, stored_cover[1]};

  // Tracker entry fields
  assign copy_allocate = p3_allocate;
  assign copy_update = p3_start ? 2'b00 : stored_cover;
  assign copy_tag = p3_tag;
  assign copy_queue = p3_queue;
  assign copy_policy = p3_policy;
  assign copy_cell = own_cell;
  assign copy_bytes = p3_bytes;
  assign copy_cut = cut_now ? stored_next : 2'b00;
  assign copy_continue = reserve ? stored_next : 2'b00;

  // Events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_frame <= 1'b0;
      event_sampled <= 2'b00;
      event_admitted <= 2'b00;
      event_refused_cell <= 2'b00;
      event_refused_tracker <= 2'b00;
      event_cut <= 2'b00;
    end else begin
      event_frame <= lookup_valid;
      event_sampled <= {1'b0, sampled[0]} + {1'b0, sampled[1]};
      event_admitted <= {1'b0, admit[0]} + {1'b0, admit[1]};
      event_refused_cell <= cell_ok ? 2'd0 : {1'b0, sampled[0]} + {1'b0, sampled[1]};
      event_refused_tracker <= cell_ok ? {1'b0, sampled[0] & !admit[0]} + {1'b0, sampled[1] & !admit[1]} : 2'd0;
      event_cut <= {1'b0, copy_cut[0]} + {1'b0, copy_cut[1]};
    end
  end

endmodule
