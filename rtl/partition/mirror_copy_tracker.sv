// Copy tracker: one entry per admitted copy from its start beat until its verdict. The verdict is
// compared with every open entry in the cycle after the port register, and the match vector is acted
// on in the next cycle, when the matching entries join an order queue, slot 0 first. The head of that
// queue moves one copy a cycle into the release queue or the drop queue and frees its entry, so copies
// leave in verdict order and a copy that finds its queue full waits here.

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
  output logic                           release_push,
  output logic                           drop_push,
  output logic [7:0]                     moved_head,
  output logic [7:0]                     moved_last,
  output logic [6:0]                     moved_bytes,
  output logic [4:0]                     moved_queue,
  output logic                           moved_bad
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

  // Order queue
  // Each entry is in it at most once, so DEPTH places never overflow. The head entry is also kept
  // one-hot in front_q, so the move itself needs no decode.
  logic [DEPTH-1:0]       match0;
  logic [DEPTH-1:0]       match1;
  logic                   push0;
  logic                   push1;
  logic                   push_any;
  logic [INDEX_WIDTH-1:0] match1_index;
  logic                   match0_drop;
  logic                   match1_drop;
  logic [DEPTH-1:0]       first;
  logic [INDEX_WIDTH-1:0] first_index;
  logic                   first_drop;

  assign match0 = match_q & ~slot;
  assign match1 = match_q & slot;
  assign push0 = match0 != '0;
  assign push1 = match1 != '0;
  assign push_any = push0 | push1;

  always_comb begin
    first_index = '0;
    match1_index = '0;
    match0_drop = 1'b0;
    match1_drop = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      first_index = first_index | (match0[entry] ? INDEX_WIDTH'(entry) : '0);
      match1_index = match1_index | (match1[entry] ? INDEX_WIDTH'(entry) : '0);
      match0_drop = match0_drop | (match0[entry] & !policy[entry]);
      match1_drop = match1_drop | (match1[entry] & !policy[entry]);
    end
    if (!push0) begin
      first_index = match1_index;
    end
  end

  assign first = push0 ? match0 : match1;
  assign first_drop = !good_q & (push0 ? match0_drop : match1_drop);

  function automatic logic [INDEX_WIDTH-1:0] next_place(input logic [INDEX_WIDTH-1:0] place);
    next_place = (place == INDEX_WIDTH'(DEPTH - 1)) ? '0 : place + INDEX_WIDTH'(1);
  endfunction

  logic [INDEX_WIDTH-1:0] order_index [DEPTH];
  logic [DEPTH-1:0]       order_drop;
  logic [INDEX_WIDTH-1:0] order_head_q;
  logic [INDEX_WIDTH-1:0] order_tail_q;
  logic [COUNT_WIDTH-1:0] order_count_q;
  logic [INDEX_WIDTH-1:0] order_second;
  logic [INDEX_WIDTH-1:0] order_tail_second;
  logic [DEPTH-1:0]       front_q;
  logic                   front_drop_q;
  logic [DEPTH-1:0]       second_onehot;
  logic                   move;

  assign order_second = next_place(order_head_q);
  assign order_tail_second = next_place(order_tail_q);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      second_onehot[entry] = order_index[order_second] == INDEX_WIDTH'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (push_any) begin
      order_index[order_tail_q] <= first_index;
      order_drop[order_tail_q] <= first_drop;
    end
    if (push0 && push1) begin
      order_index[order_tail_second] <= match1_index;
      order_drop[order_tail_second] <= !good_q & match1_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_head_q <= '0;
      order_tail_q <= '0;
      order_count_q <= '0;
    end else begin
      if (move) begin
        order_head_q <= order_second;
      end
      if (push0 && push1) begin
        order_tail_q <= next_place(order_tail_second);
      end else if (push_any) begin
        order_tail_q <= order_tail_second;
      end
      order_count_q <= order_count_q - COUNT_WIDTH'(move) + COUNT_WIDTH'(push0) + COUNT_WIDTH'(push1);
    end
  end

  always_ff @(posedge clk) begin
    if (move && order_count_q >= COUNT_WIDTH'(2)) begin
      front_q <= second_onehot;
      front_drop_q <= order_drop[order_second];
    end else if (push_any && (order_count_q == '0 || (move && order_count_q == COUNT_WIDTH'(1)))) begin
      front_q <= first;
      front_drop_q <= first_drop;
    end
  end

  // Room in the release and drop queues
  // A move reaches its queue two edges later, so the flags count the copy in flight and the one
  // moving now. Pops are left out, which can only delay a move by a cycle.
  logic                           release_room_q;
  logic                           drop_room_q;
  logic                           release_move;
  logic                           drop_move;
  logic [RELEASE_COUNT_WIDTH:0]   release_pending;
  logic [DROP_COUNT_WIDTH:0]      drop_pending;

  assign move = (order_count_q != '0) & (front_drop_q ? drop_room_q : release_room_q);
  assign release_move = move & !front_drop_q;
  assign drop_move = move & front_drop_q;
  assign release_pending = (RELEASE_COUNT_WIDTH + 1)'(release_count) + (RELEASE_COUNT_WIDTH + 1)'(release_push);
  assign drop_pending = (DROP_COUNT_WIDTH + 1)'(drop_count) + (DROP_COUNT_WIDTH + 1)'(drop_push);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_room_q <= 1'b1;
      drop_room_q <= 1'b1;
    end else begin
      release_room_q <= release_pending < (RELEASE_COUNT_WIDTH + 1)'(release_move ? RELEASE_DEPTH - 1 : RELEASE_DEPTH);
      drop_room_q <= drop_pending < (DROP_COUNT_WIDTH + 1)'(drop_move ? DROP_DEPTH - 1 : DROP_DEPTH);
    end
  end

  // Move to the release or drop queue
  logic [DEPTH-1:0] moving;

  assign moving = move ? front_q : '0;

  logic [7:0] front_head;
  logic [7:0] front_last;
  logic [6:0] front_bytes;
  logic [4:0] front_queue;
  logic       front_bad;

  always_comb begin
    front_head = '0;
    front_last = '0;
    front_bytes = '0;
    front_queue = '0;
    front_bad = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      front_head = front_head | (front_q[entry] ? head[entry] : '0);
      front_last = front_last | (front_q[entry] ? last[entry] : '0);
      front_bytes = front_bytes | (front_q[entry] ? bytes[entry] : '0);
      front_queue = front_queue | (front_q[entry] ? analyzer_queue[entry] : '0);
      front_bad = front_bad | (front_q[entry] & bad[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_push <= 1'b0;
      drop_push <= 1'b0;
    end else begin
      release_push <= release_move;
      drop_push <= drop_move;
    end
  end

  always_ff @(posedge clk) begin
    moved_head <= front_head;
    moved_last <= front_last;
    moved_bytes <= front_bytes;
    moved_queue <= front_queue;
    moved_bad <= front_bad;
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
      free_entries <= free_entries - COUNT_WIDTH'(copy_allocate[0]) - COUNT_WIDTH'(copy_allocate[1]) + COUNT_WIDTH'(move);
    end
  end

  assign free_count = TRACKER_COUNT_WIDTH'(free_entries);

endmodule
