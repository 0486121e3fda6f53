// Copy tracker: one entry per admitted copy from its start beat until its verdict. The verdict is
// compared with every open entry in the cycle after the port register, and the match vector is acted
// on in the next cycle, when each matching entry joins the order queue of its outcome, release or
// drop, slot 0 first. Each order queue moves up to two copies a cycle from its head into its own
// queue in the release engine and frees their entries, so a copy that finds its queue full waits
// here and holds up only copies bound for the same queue.

module mirror_copy_tracker
  import mirror_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                           clk,
  input  logic                           reset_n,

  input  logic                           verdict_valid,
  input  logic [15:0]                    verdict_tag,
  input  logic                           verdict_good,

  input  logic [1:0]                     copy_allocate,
  input  logic [1:0]                     copy_update,
  input  logic [15:0]                    copy_tag,
  input  logic [1:0][4:0]                copy_queue,
  input  logic [1:0]                     copy_policy,
  input  logic [7:0]                     copy_cell,
  input  logic [1:0][6:0]                copy_bytes,
  input  logic [1:0]                     copy_cut,
  input  logic [1:0]                     copy_continue,

  output logic [TRACKER_COUNT_WIDTH-1:0] free_count,

  input  logic [RELEASE_COUNT_WIDTH-1:0] release_count,
  input  logic [DROP_COUNT_WIDTH-1:0]    drop_count,
  output logic [1:0]                     release_push,
  output logic [1:0][7:0]                release_head,
  output logic [1:0][7:0]                release_last,
  output logic [1:0][6:0]                release_bytes,
  output logic [1:0][4:0]                release_analyzer_queue,
  output logic [1:0]                     release_bad,
  output logic [1:0]                     drop_push,
  output logic [1:0][7:0]                drop_head,
  output logic [1:0][7:0]                drop_last
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    OPEN    = 2'd1,
    DECIDED = 2'd2
  } entry_state_t;

  entry_state_t            state  [DEPTH];
  logic [DEPTH-1:0]        active;
  logic [DEPTH-1:0]        slot;
  logic [15:0]             tag    [DEPTH];
  logic [4:0]              analyzer_queue [DEPTH];
  logic [DEPTH-1:0]        policy;
  logic [7:0]              head   [DEPTH];
  logic [7:0]              last   [DEPTH];
  logic [6:0]              bytes  [DEPTH];
  logic [DEPTH-1:0]        bad;

  // Entry choice
  // Two candidate entries are kept in lowest_q and highest_q, distinct while two or more entries
  // are free. Slot 0 allocates the first and slot 1 the second. The next pair is taken from the
  // free entries other than the current pair, so the allocation flags only steer the final mux.
  logic [DEPTH-1:0] lowest_q;
  logic [DEPTH-1:0] highest_q;
  logic [DEPTH-1:0] allocate0;
  logic [DEPTH-1:0] allocate1;
  logic [DEPTH-1:0] others;
  logic [DEPTH-1:0] others_reversed;
  logic [DEPTH-1:0] other_lowest;
  logic [DEPTH-1:0] other_highest_reversed;
  logic [DEPTH-1:0] other_highest;
  logic             others_free;
  logic             pair_valid;
  logic             pair_distinct;

  assign allocate0 = copy_allocate[0] ? lowest_q : '0;
  assign allocate1 = copy_allocate[1] ? highest_q : '0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_choice
    assign others[entry] = (state[entry] == FREE) & !lowest_q[entry] & !highest_q[entry];
    assign others_reversed[entry] = others[DEPTH - 1 - entry];
    assign other_highest[entry] = other_highest_reversed[DEPTH - 1 - entry];
  end

  mirror_lowest_one #(
    .WIDTH (DEPTH)
  ) u_other_lowest (
    .bits   (others),
    .lowest (other_lowest)
  );

  mirror_lowest_one #(
    .WIDTH (DEPTH)
  ) u_other_highest (
    .bits   (others_reversed),
    .lowest (other_highest_reversed)
  );

  assign others_free = others != '0;
  assign pair_valid = lowest_q != '0;
  assign pair_distinct = (lowest_q & ~highest_q) != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lowest_q <= '0;
      highest_q <= '0;
    end else begin
      case (copy_allocate)
        2'b11: begin
          lowest_q <= other_lowest;
          highest_q <= other_highest;
        end
        2'b01: begin
          lowest_q <= others_free ? other_lowest : (pair_distinct ? highest_q : '0);
          highest_q <= pair_distinct ? highest_q : other_highest;
        end
        2'b10: begin
          lowest_q <= pair_distinct ? lowest_q : other_lowest;
          highest_q <= others_free ? other_highest : (pair_distinct ? lowest_q : '0);
        end
        default: begin
          if (!pair_distinct) begin
            lowest_q <= pair_valid ? lowest_q : other_lowest;
            highest_q <= (pair_valid && !others_free) ? lowest_q : other_highest;
          end
        end
      endcase
    end
  end

  // Verdict compare
  logic [DEPTH-1:0] match_q;
  logic             good_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_q <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        match_q[entry] <= verdict_valid & (state[entry] == OPEN) & (tag[entry] == verdict_tag);
      end
    end
  end

  always_ff @(posedge clk) begin
    good_q <= verdict_good;
  end

  // Outcome of each slot's match
  logic [1:0][DEPTH-1:0]       match_slot;
  logic [1:0]                  match_valid;
  logic [1:0][INDEX_WIDTH-1:0] match_index;
  logic [1:0]                  match_drop;

  assign match_slot[0] = match_q & ~slot;
  assign match_slot[1] = match_q & slot;

  for (genvar slot_number = 0; slot_number < 2; slot_number++) begin : g_match
    logic [DEPTH-1:0] matched;

    assign matched = match_slot[slot_number];
    assign match_valid[slot_number] = matched != '0;

    always_comb begin
      match_index[slot_number] = '0;
      match_drop[slot_number] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        match_index[slot_number] = match_index[slot_number] | (matched[entry] ? INDEX_WIDTH'(entry) : '0);
        match_drop[slot_number] = match_drop[slot_number] | (matched[entry] & !policy[entry]);
      end
      match_drop[slot_number] = match_drop[slot_number] & !good_q;
    end
  end

  function automatic logic [INDEX_WIDTH-1:0] next_place(input logic [INDEX_WIDTH-1:0] place);
    next_place = (place == INDEX_WIDTH'(DEPTH - 1)) ? '0 : place + INDEX_WIDTH'(1);
  endfunction

  // Order queues, release in 0 and drop in 1
  // Each entry is in at most one of them, once, so DEPTH places never overflow. The first two
  // entries of a queue are also kept one-hot in front, so a move needs no decode. A move reaches
  // its queue in the release engine two edges later, so room counts the copies in flight and those
  // moving now. Pops are left out, which can only delay a move by a cycle.
  logic [1:0][RELEASE_COUNT_WIDTH:0] queue_used;
  logic [1:0][1:0]                   move;
  logic [1:0][1:0][DEPTH-1:0]        front;

  assign queue_used[0] = (RELEASE_COUNT_WIDTH + 1)'(release_count) + (RELEASE_COUNT_WIDTH + 1)'(release_push[0]) + (RELEASE_COUNT_WIDTH + 1)'(release_push[1]);
  assign queue_used[1] = (RELEASE_COUNT_WIDTH + 1)'(drop_count) + (RELEASE_COUNT_WIDTH + 1)'(drop_push[0]) + (RELEASE_COUNT_WIDTH + 1)'(drop_push[1]);

  for (genvar destination = 0; destination < 2; destination++) begin : g_order
    localparam int QUEUE_DEPTH = (destination == 0) ? RELEASE_DEPTH : DROP_DEPTH;

    logic [1:0]                  take;
    logic [1:0]                  push;
    logic [1:0][DEPTH-1:0]       pushed;
    logic [1:0][INDEX_WIDTH-1:0] pushed_index;

    assign take[0] = match_valid[0] & (match_drop[0] == 1'(destination));
    assign take[1] = match_valid[1] & (match_drop[1] == 1'(destination));
    assign push[0] = take[0] | take[1];
    assign push[1] = take[0] & take[1];
    assign pushed[0] = take[0] ? match_slot[0] : match_slot[1];
    assign pushed[1] = match_slot[1];
    assign pushed_index[0] = take[0] ? match_index[0] : match_index[1];
    assign pushed_index[1] = match_index[1];

    logic [INDEX_WIDTH-1:0] index_store [DEPTH];
    logic [INDEX_WIDTH-1:0] head_q;
    logic [INDEX_WIDTH-1:0] tail_q;
    logic [COUNT_WIDTH-1:0] count_q;
    logic [1:0][DEPTH-1:0]  front_q;
    logic [1:0]             room_q;
    logic [INDEX_WIDTH-1:0] head_second;
    logic [INDEX_WIDTH-1:0] head_third;
    logic [INDEX_WIDTH-1:0] head_fourth;
    logic [INDEX_WIDTH-1:0] tail_second;
    logic [1:0]             moves;
    logic [COUNT_WIDTH-1:0] remaining;
    logic [1:0][DEPTH-1:0]  stored;
    logic [1:0][DEPTH-1:0]  kept;

    assign head_second = next_place(head_q);
    assign head_third = next_place(head_second);
    assign head_fourth = next_place(head_third);
    assign tail_second = next_place(tail_q);

    // Moves
    // Room for two implies room for one, so a second move never goes without the first.
    assign move[destination][0] = (count_q != '0) & room_q[0];
    assign move[destination][1] = (count_q >= COUNT_WIDTH'(2)) & room_q[1];
    assign moves = {1'b0, move[destination][0]} + {1'b0, move[destination][1]};
    assign remaining = count_q - COUNT_WIDTH'(moves);
    assign front[destination] = front_q;

    // Room after this cycle's moves, compared ahead of the moves
    logic [3:0] room_after;

    for (genvar taken = 0; taken < 4; taken++) begin : g_room
      assign room_after[taken] = queue_used[destination] < (RELEASE_COUNT_WIDTH + 1)'(QUEUE_DEPTH - taken);
    end

    // Third and fourth entries, one-hot
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_stored
      assign stored[0][entry] = index_store[head_third] == INDEX_WIDTH'(entry);
      assign stored[1][entry] = index_store[head_fourth] == INDEX_WIDTH'(entry);
    end

    always_comb begin
      case (moves)
        2'd0: kept = front_q;
        2'd1: kept = {stored[0], front_q[1]};
        default: kept = stored;
      endcase
    end

    always_ff @(posedge clk) begin
      if (push[0]) begin
        index_store[tail_q] <= pushed_index[0];
      end
      if (push[1]) begin
        index_store[tail_second] <= pushed_index[1];
      end
    end

    always_ff @(posedge clk) begin
      front_q[0] <= (remaining != '0) ? kept[0] : pushed[0];
      front_q[1] <= (remaining >= COUNT_WIDTH'(2)) ? kept[1] : ((remaining == COUNT_WIDTH'(1)) ? pushed[0] : pushed[1]);
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_q <= '0;
        tail_q <= '0;
        count_q <= '0;
        room_q <= 2'b11;
      end else begin
        if (move[destination][1]) begin
          head_q <= head_third;
        end else if (move[destination][0]) begin
          head_q <= head_second;
        end
        if (push[1]) begin
          tail_q <= next_place(tail_second);
        end else if (push[0]) begin
          tail_q <= tail_second;
        end
        count_q <= remaining + COUNT_WIDTH'(push[0]) + COUNT_WIDTH'(push[1]);
        case (moves)
          2'd0: room_q <= room_after[1:0];
          2'd1: room_q <= room_after[2:1];
          default: room_q <= room_after[3:2];
        endcase
      end
    end
  end

  // Move to the release and drop queues
  logic [DEPTH-1:0] moving;

  assign moving = (move[0][0] ? front[0][0] : '0) | (move[0][1] ? front[0][1] : '0)
                | (move[1][0] ? front[1][0] : '0) | (move[1][1] ? front[1][1] : '0);

  logic [1:0][7:0] release_front_head;
  logic [1:0][7:0] release_front_last;
  logic [1:0][6:0] release_front_bytes;
  logic [1:0][4:0] release_front_analyzer_queue;
  logic [1:0]      release_front_bad;
  logic [1:0][7:0] drop_front_head;
  logic [1:0][7:0] drop_front_last;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [DEPTH-1:0] release_front;
    logic [DEPTH-1:0] drop_front;

    assign release_front = front[0][lane];
    assign drop_front = front[1][lane];

    always_comb begin
      release_front_head[lane] = '0;
      release_front_last[lane] = '0;
      release_front_bytes[lane] = '0;
      release_front_analyzer_queue[lane] = '0;
      release_front_bad[lane] = 1'b0;
      drop_front_head[lane] = '0;
      drop_front_last[lane] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        release_front_head[lane] = release_front_head[lane] | (release_front[entry] ? head[entry] : '0);
        release_front_last[lane] = release_front_last[lane] | (release_front[entry] ? last[entry] : '0);
        release_front_bytes[lane] = release_front_bytes[lane] | (release_front[entry] ? bytes[entry] : '0);
        release_front_analyzer_queue[lane] = release_front_analyzer_queue[lane] | (release_front[entry] ? analyzer_queue[entry] : '0);
        release_front_bad[lane] = release_front_bad[lane] | (release_front[entry] & bad[entry]);
        drop_front_head[lane] = drop_front_head[lane] | (drop_front[entry] ? head[entry] : '0);
        drop_front_last[lane] = drop_front_last[lane] | (drop_front[entry] ? last[entry] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_push <= 2'b00;
      drop_push <= 2'b00;
    end else begin
      release_push <= move[0];
      drop_push <= move[1];
    end
  end

  always_ff @(posedge clk) begin
    release_head <= release_front_head;
    release_last <= release_front_last;
    release_bytes <= release_front_bytes;
    release_analyzer_queue <= release_front_analyzer_queue;
    release_bad <= release_front_bad;
    drop_head <= drop_front_head;
    drop_last <= drop_front_last;
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!reset_n) begin
        state[entry] <= FREE;
        active[entry] <= 1'b0;
      end else if (allocate0[entry] | allocate1[entry]) begin
        state[entry] <= OPEN;
        active[entry] <= allocate0[entry] ? copy_continue[0] : copy_continue[1];
      end else if (active[entry] & copy_update[slot[entry]]) begin
        active[entry] <= copy_continue[slot[entry]];
      end else if (match_q[entry]) begin
        state[entry] <= DECIDED;
      end else if (moving[entry]) begin
        state[entry] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (allocate0[entry] | allocate1[entry]) begin
        slot[entry] <= allocate1[entry];
        tag[entry] <= copy_tag;
        analyzer_queue[entry] <= allocate1[entry] ? copy_queue[1] : copy_queue[0];
        policy[entry] <= allocate1[entry] ? copy_policy[1] : copy_policy[0];
        head[entry] <= copy_cell;
        last[entry] <= copy_cell;
        bytes[entry] <= allocate1[entry] ? copy_bytes[1] : copy_bytes[0];
        bad[entry] <= allocate1[entry] ? copy_cut[1] : copy_cut[0];
      end else if (active[entry] & copy_update[slot[entry]]) begin
        last[entry] <= copy_cell;
        bytes[entry] <= copy_bytes[slot[entry]];
        bad[entry] <= copy_cut[slot[entry]];
      end else if (match_q[entry]) begin
        bad[entry] <= bad[entry] | !good_q;
      end
    end
  end

  // Free entries
  logic [COUNT_WIDTH-1:0] free_entries;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_entries <= COUNT_WIDTH'(DEPTH);
    end else begin
      free_entries <= free_entries - COUNT_WIDTH'(copy_allocate[0]) - COUNT_WIDTH'(copy_allocate[1])
                      + COUNT_WIDTH'(move[0][0]) + COUNT_WIDTH'(move[0][1]) + COUNT_WIDTH'(move[1][0]) + COUNT_WIDTH'(move[1][1]);
    end
  end

  assign free_count = TRACKER_COUNT_WIDTH'(free_entries);

endmodule
