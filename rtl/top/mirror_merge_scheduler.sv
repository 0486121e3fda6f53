// Merge scheduler for the eight links and the two shared-buffer write ports
//
// Each link's announced cells wait in a queue as deep as the partition's output FIFO.
// Every cycle we grant up to two queue heads in round-robin order, one for each port
// that holds an unused credit, and never the same link in two consecutive cycles. A
// grant claims the addresses its cell needs; when the link whose turn it is lacks only
// addresses, the turn stays on it and other links get only cells that need none. The
// claimed addresses leave the pool in the next cycle, and a cycle later each granted
// cell has its own address, next pointer and copy head from its link's open copy.

module mirror_merge_scheduler (
  input  logic             clk,
  input  logic             reset_n,

  // link slices
  input  logic [7:0]       request_valid,
  input  logic [7:0][4:0]  request_queue,
  input  logic [7:0]       request_first,
  input  logic [7:0]       request_last,
  output logic [7:0]       credit,

  // credit pins and address pool
  input  logic [1:0]       credit_valid,
  input  logic [3:0][15:0] pool_window,
  output logic [2:0]       pool_take,
  output logic [1:0][4:0]  credit_count,

  // cells for the write ports, three cycles after their grant
  output logic [1:0]       write_valid,
  output logic [1:0][2:0]  write_link,
  output logic [1:0][15:0] write_address,
  output logic [1:0][15:0] write_next,
  output logic [1:0][15:0] write_head,
  output logic [1:0]       write_last,
  output logic [1:0][4:0]  write_queue
);

  localparam int LINKS = 8;
  localparam int DEPTH = 6;

  typedef struct packed {
    logic [4:0] analyzer_queue;
    logic       first;
    logic       last;
  } cell_t;

  function automatic logic [2:0] encode(input logic [LINKS-1:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (one_hot[link]) begin
        index = index | 3'(link);
      end
    end
    return index;
  endfunction

  function automatic logic at_least_two(input logic [LINKS-1:0] vector);
    logic seen;
    logic twice;
    seen  = 1'b0;
    twice = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      twice = twice || (seen && vector[link]);
      seen  = seen || vector[link];
    end
    return twice;
  endfunction

  function automatic logic [LINKS-1:0] mask_from(input logic [LINKS-1:0] one_hot);
    logic [LINKS-1:0] mask;
    logic             reached;
    reached = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      reached    = reached || one_hot[link];
      mask[link] = reached;
    end
    return mask;
  endfunction

  function automatic logic [LINKS-1:0] mask_after(input logic [LINKS-1:0] one_hot);
    logic [LINKS-1:0] mask;
    mask = mask_from(one_hot) << 1;
    if (one_hot[LINKS-1]) begin
      mask = '1;
    end
    return mask;
  endfunction

  logic [LINKS-1:0] granted;
  logic [LINKS-1:0] granted_last;

  // Credits and unclaimed addresses
  logic [1:0][4:0] credits;
  logic [1:0]      has_credit;
  logic [5:0]      addresses;
  logic            addresses_1;
  logic            addresses_2;
  logic            addresses_3;
  logic            addresses_4;

  // Queues of announced cells
  // A granted link cannot be granted in the next cycle, so its queue drops the granted
  // head one cycle late, on granted_last, and stays clear of the grant logic.
  cell_t [LINKS-1:0] head;
  logic  [LINKS-1:0] ready;

  for (genvar link = 0; link < LINKS; link++) begin : link_queue
    cell_t [DEPTH-1:0] entries;
    logic  [2:0]       count;
    logic  [2:0]       count_next;
    cell_t             arriving;

    assign count_next              = count + 3'(request_valid[link]) - 3'(granted_last[link]);
    assign arriving.analyzer_queue = request_queue[link];
    assign arriving.first          = request_first[link];
    assign arriving.last           = request_last[link];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count       <= '0;
        ready[link] <= 1'b0;
      end else begin
        count       <= count_next;
        ready[link] <= count_next != 3'd0 && !granted[link];
      end
    end

    always_ff @(posedge clk) begin
      cell_t [DEPTH-1:0] next;
      logic  [2:0]       tail;
      next = entries;
      tail = count;
      if (granted_last[link]) begin
        next = {entries[0], entries[DEPTH-1:1]};
        tail = tail - 3'd1;
      end
      if (request_valid[link]) begin
        next[tail] = arriving;
      end
      entries <= next;
    end

    assign head[link] = entries[0];

    always @(posedge clk) begin
      if (reset_n) begin
        queue_not_full: assert (!(request_valid[link] && !granted_last[link] && count == 3'(DEPTH)));
      end
    end
  end

  // Address needs of each head
  // A head fits the unclaimed addresses alone, or after one or two taken before it.
  logic [LINKS-1:0] needs_none;
  logic [LINKS-1:0] needs_one;
  logic [LINKS-1:0] needs_two;
  logic [LINKS-1:0] fits_alone;
  logic [LINKS-1:0] fits_after_one;
  logic [LINKS-1:0] fits_after_two;

  for (genvar link = 0; link < LINKS; link++) begin : link_needs
    assign needs_none[link]     = !head[link].first && head[link].last;
    assign needs_two[link]      = head[link].first && !head[link].last;
    assign needs_one[link]      = head[link].first == head[link].last;
    assign fits_alone[link]     = needs_none[link]
                               || (needs_one[link] && addresses_1)
                               || (needs_two[link] && addresses_2);
    assign fits_after_one[link] = (needs_none[link] && addresses_1)
                               || (needs_one[link] && addresses_2)
                               || (needs_two[link] && addresses_3);
    assign fits_after_two[link] = (needs_none[link] && addresses_2)
                               || (needs_one[link] && addresses_3)
                               || (needs_two[link] && addresses_4);
  end

  // Pick in turn order
  // The links at or after the turn fill the low half of a doubled vector and the others
  // the high half, so a plain priority scan finds the first two in round-robin order.
  logic [LINKS-1:0]   from_turn;
  logic [LINKS-1:0]   ready_none;
  logic [2*LINKS-1:0] ready_ordered;
  logic [2*LINKS-1:0] none_ordered;
  logic [2*LINKS-1:0] first_ordered;
  logic [2*LINKS-1:0] second_ordered;
  logic [2*LINKS-1:0] first_none_ordered;
  logic [2*LINKS-1:0] second_none_ordered;

  assign ready_none    = ready & needs_none;
  assign ready_ordered = {ready & ~from_turn, ready & from_turn};
  assign none_ordered  = {ready_none & ~from_turn, ready_none & from_turn};

  always_comb begin
    logic ready_seen;
    logic ready_seen_twice;
    logic none_seen;
    logic none_seen_twice;
    ready_seen       = 1'b0;
    ready_seen_twice = 1'b0;
    none_seen        = 1'b0;
    none_seen_twice  = 1'b0;
    for (int position = 0; position < 2 * LINKS; position++) begin
      first_ordered[position]       = ready_ordered[position] && !ready_seen;
      second_ordered[position]      = ready_ordered[position] && ready_seen && !ready_seen_twice;
      first_none_ordered[position]  = none_ordered[position] && !none_seen;
      second_none_ordered[position] = none_ordered[position] && none_seen && !none_seen_twice;
      ready_seen_twice              = ready_seen_twice || (ready_seen && ready_ordered[position]);
      ready_seen                    = ready_seen || ready_ordered[position];
      none_seen_twice               = none_seen_twice || (none_seen && none_ordered[position]);
      none_seen                     = none_seen || none_ordered[position];
    end
  end

  logic [LINKS-1:0] first;
  logic [LINKS-1:0] second;
  logic [LINKS-1:0] first_none;
  logic [LINKS-1:0] second_none;

  assign first       = first_ordered[LINKS-1:0] | first_ordered[2*LINKS-1:LINKS];
  assign second      = second_ordered[LINKS-1:0] | second_ordered[2*LINKS-1:LINKS];
  assign first_none  = first_none_ordered[LINKS-1:0] | first_none_ordered[2*LINKS-1:LINKS];
  assign second_none = second_none_ordered[LINKS-1:0] | second_none_ordered[2*LINKS-1:LINKS];

  // Fit of the first two ready links
  // Without a second link the pair test fails, which changes no grant or claim.
  logic first_needs_none;
  logic first_needs_one;
  logic first_needs_two;
  logic second_needs_one;
  logic second_needs_two;
  logic first_fits;
  logic pair_fits;

  assign first_needs_none = |(first & needs_none);
  assign first_needs_one  = |(first & needs_one);
  assign first_needs_two  = |(first & needs_two);
  assign second_needs_one = |(second & needs_one);
  assign second_needs_two = |(second & needs_two);
  assign first_fits       = |(first & fits_alone);
  assign pair_fits        = (first_needs_none && |(second & fits_alone))
                         || (first_needs_one && |(second & fits_after_one))
                         || (first_needs_two && |(second & fits_after_two));

  // Grants
  // Grant a goes to port 0 when it has a credit, and grant b always to port 1.
  logic             two_slots;
  logic             any_slot;
  logic [LINKS-1:0] grant_a;
  logic [LINKS-1:0] grant_b;
  logic [2:0]       claim;

  assign two_slots = has_credit[0] && has_credit[1];
  assign any_slot  = has_credit[0] || has_credit[1];

  always_comb begin
    grant_a = '0;
    grant_b = '0;
    claim   = 3'd0;
    if (any_slot) begin
      if (!first_fits) begin
        grant_a = first_none;
        grant_b = second_none;
      end else if (two_slots && !pair_fits) begin
        grant_a = first;
        grant_b = first_needs_none ? second_none : first_none;
        claim   = {1'b0, first_needs_two, first_needs_one};
      end else begin
        grant_a = first;
        grant_b = second;
        claim   = {1'b0, first_needs_two, first_needs_one};
        if (two_slots) begin
          claim = claim + {1'b0, second_needs_two, second_needs_one};
        end
      end
      if (!two_slots) begin
        grant_b = '0;
      end
    end
  end

  assign granted = grant_a | grant_b;

  logic [1:0][LINKS-1:0] port_grant;

  assign port_grant[0] = has_credit[0] ? grant_a : '0;
  assign port_grant[1] = has_credit[0] ? grant_b : grant_a;

  // Turn
  // The turn moves past the last link granted, or stays on a link held for addresses.
  // Each candidate's turn mask is built beside the fit tests, so the decision only selects.
  logic [LINKS-1:0] first_from;
  logic [LINKS-1:0] first_after;
  logic [LINKS-1:0] second_from;
  logic [LINKS-1:0] second_after;
  logic [LINKS-1:0] next_from_turn;

  assign first_from   = mask_from(first);
  assign first_after  = mask_after(first);
  assign second_from  = mask_from(second);
  assign second_after = mask_after(second);

  always_comb begin
    next_from_turn = from_turn;
    if (any_slot && |ready) begin
      if (!first_fits) begin
        next_from_turn = first_from;
      end else if (two_slots && |second) begin
        next_from_turn = pair_fits ? second_after : second_from;
      end else begin
        next_from_turn = first_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      from_turn <= '1;
    end else begin
      from_turn <= next_from_turn;
    end
  end

  // The grant registers drive the credits and sit beside the link slices, so they take
  // no reset: nothing is granted while has_credit is clear, which it is from the first
  // cycle of a core reset, so they hold zero from the second cycle of the reset on.
  always_ff @(posedge clk) begin
    granted_last <= granted;
  end

  assign credit = granted_last;

  // Credit counts
  // Whether each grant happens is found from counts of ready links, which is quicker
  // than reducing the grant vectors, and the counters only select a prepared value.
  logic       none_ready_one;
  logic       none_ready_two;
  logic       ready_two;
  logic       grant_a_exists;
  logic       grant_b_exists;
  logic [1:0] port_used;

  assign none_ready_one = |ready_none;
  assign none_ready_two = at_least_two(ready_none);
  assign ready_two      = at_least_two(ready);
  assign grant_a_exists = first_fits || none_ready_one;

  always_comb begin
    if (!first_fits) begin
      grant_b_exists = none_ready_two;
    end else if (pair_fits) begin
      grant_b_exists = ready_two;
    end else if (first_needs_none) begin
      grant_b_exists = none_ready_two;
    end else begin
      grant_b_exists = none_ready_one;
    end
  end

  assign port_used[0] = has_credit[0] && grant_a_exists;
  assign port_used[1] = has_credit[1] && (has_credit[0] ? grant_b_exists : grant_a_exists);

  for (genvar port = 0; port < 2; port++) begin : port_credits
    logic [4:0] kept;
    logic [4:0] spent;

    assign kept  = credits[port] + 5'(credit_valid[port]);
    assign spent = kept - 5'd1;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[port]    <= '0;
        has_credit[port] <= 1'b0;
      end else begin
        credits[port]    <= port_used[port] ? spent : kept;
        has_credit[port] <= port_used[port] ? spent != 5'd0 : kept != 5'd0;
      end
    end
  end

  assign credit_count = credits;

  // Unclaimed addresses
  // The next count and its thresholds are prepared for each possible claim.
  logic [5:0]      arrived;
  logic [4:0][5:0] left;
  logic [4:0][3:0] left_at_least;

  assign arrived = addresses + 6'(credit_valid[0]) + 6'(credit_valid[1]);

  for (genvar taken = 0; taken < 5; taken++) begin : claim_outcome
    assign left[taken] = arrived - 6'(taken);
    for (genvar level = 1; level < 5; level++) begin : threshold
      assign left_at_least[taken][level-1] = arrived >= 6'(taken + level);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      addresses                                            <= '0;
      {addresses_4, addresses_3, addresses_2, addresses_1} <= '0;
    end else begin
      addresses                                            <= left[claim];
      {addresses_4, addresses_3, addresses_2, addresses_1} <= left_at_least[claim];
    end
  end

  // Granted cells
  // The queue still holds a granted head in the cycle after its grant.
  logic [1:0][LINKS-1:0] port_granted;
  logic [1:0]            grant_valid;
  logic [1:0][2:0]       grant_link;
  cell_t [1:0]           grant_cell;
  logic [1:0][1:0]       need;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_granted <= '0;
    end else begin
      port_granted <= port_grant;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : port_grant_cell
    always_comb begin
      cell_t chosen;
      chosen = '0;
      for (int link = 0; link < LINKS; link++) begin
        if (port_granted[port][link]) begin
          chosen = chosen | head[link];
        end
      end
      grant_cell[port] = chosen;
    end

    assign grant_valid[port] = |port_granted[port];
    assign grant_link[port]  = encode(port_granted[port]);

    assign need[port] = !grant_valid[port]                           ? 2'd0
                      : grant_cell[port].first == grant_cell[port].last ? 2'd1
                      : grant_cell[port].first                          ? 2'd2
                      :                                                   2'd0;
  end

  // Addresses from the pool
  // Port 0's cell takes the first addresses of the window, and port 1's the next ones.
  logic [1:0]       take_valid;
  logic [1:0][2:0]  take_link;
  cell_t [1:0]      take_cell;
  logic [1:0][15:0] take_first;
  logic [1:0][15:0] take_second;

  assign pool_take = 3'(need[0]) + 3'(need[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take_valid <= '0;
    end else begin
      take_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_link      <= grant_link;
    take_cell      <= grant_cell;
    take_first[0]  <= pool_window[0];
    take_second[0] <= pool_window[1];
    take_first[1]  <= pool_window[need[0]];
    take_second[1] <= pool_window[need[0] + 2'd1];
  end

  // Open copies
  // Each link builds one copy at a time: we keep its head address and the address
  // already reserved for its next cell.
  logic [LINKS-1:0][15:0] copy_head;
  logic [LINKS-1:0][15:0] copy_successor;

  for (genvar link = 0; link < LINKS; link++) begin : link_copy
    logic        on_port_0;
    logic        taken;
    logic        taken_first_cell;
    logic        taken_last_cell;
    logic [15:0] taken_first;
    logic [15:0] taken_second;

    assign on_port_0        = take_valid[0] && take_link[0] == 3'(link);
    assign taken            = on_port_0 || (take_valid[1] && take_link[1] == 3'(link));
    assign taken_first_cell = on_port_0 ? take_cell[0].first : take_cell[1].first;
    assign taken_last_cell  = on_port_0 ? take_cell[0].last : take_cell[1].last;
    assign taken_first      = on_port_0 ? take_first[0] : take_first[1];
    assign taken_second     = on_port_0 ? take_second[0] : take_second[1];

    always_ff @(posedge clk) begin
      if (taken && taken_first_cell) begin
        copy_head[link] <= taken_first;
      end
      if (taken && !taken_last_cell) begin
        copy_successor[link] <= taken_first_cell ? taken_second : taken_first;
      end
    end
  end

  // Cell fields
  // Fields are zero for an idle port, so the delay line and the ports stay defined.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= take_valid;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : port_fields
    logic        first_cell;
    logic [15:0] own;
    logic [15:0] successor;
    logic [15:0] copy;

    assign first_cell = take_cell[port].first;
    assign own        = first_cell ? take_first[port] : copy_successor[take_link[port]];
    assign successor  = first_cell ? take_second[port] : take_first[port];
    assign copy       = first_cell ? take_first[port] : copy_head[take_link[port]];

    always_ff @(posedge clk) begin
      if (take_valid[port]) begin
        write_link[port]    <= take_link[port];
        write_address[port] <= own;
        write_next[port]    <= take_cell[port].last ? 16'd0 : successor;
        write_head[port]    <= copy;
        write_last[port]    <= take_cell[port].last;
        write_queue[port]   <= take_cell[port].analyzer_queue;
      end else begin
        write_link[port]    <= '0;
        write_address[port] <= '0;
        write_next[port]    <= '0;
        write_head[port]    <= '0;
        write_last[port]    <= 1'b0;
        write_queue[port]   <= '0;
      end
    end
  end

  // Checks
  logic reset_n_last;

  always_ff @(posedge clk) begin
    reset_n_last <= reset_n;
  end

  always @(posedge clk) begin
    if (reset_n && !reset_n_last) begin
      grants_clear_after_reset: assert (granted_last == '0);
    end
    if (reset_n) begin
      link_once_in_two: assert ((granted & granted_last) == '0);
      grant_counts_agree: assert (port_used == {|port_grant[1], |port_grant[0]});
      credit_not_negative_0: assert (!(port_used[0] && credits[0] == 5'd0));
      credit_not_negative_1: assert (!(port_used[1] && credits[1] == 5'd0));
      credit_rule_0: assert (credits[0] <= 5'd16);
      credit_rule_1: assert (credits[1] <= 5'd16);
      addresses_not_negative: assert ({3'd0, claim} <= addresses);
    end
  end

endmodule
