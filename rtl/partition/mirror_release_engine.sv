// Release and drop walks over the staging buffer. Released copies wait in a 64-copy release queue and
// dropped copies in a drop queue. In every cycle without a tap write one walk reads a cell: the
// release walk reads the link table and the four staging macros at one address when an output FIFO
// slot is free, and the drop walk reads the link table alone. A walk that read in the previous
// cycle takes its next address straight from the link table output, and after an idle cycle from the
// pointer it saved, so a walk keeps one read per cycle.

module mirror_release_engine
  import mirror_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [1:0]      release_push,
  input  logic [1:0][7:0] release_head,
  input  logic [1:0][7:0] release_last,
  input  logic [1:0][6:0] release_bytes,
  input  logic [1:0][4:0] release_analyzer_queue,
  input  logic [1:0]      release_bad,
  input  logic [1:0]      drop_push,
  input  logic [1:0][7:0] drop_head,
  input  logic [1:0][7:0] drop_last,
  output logic [RELEASE_COUNT_WIDTH-1:0] release_count,
  output logic [DROP_COUNT_WIDTH-1:0]    drop_count,

  input  logic         stage_write,
  input  logic [7:0]   write_cell,
  input  logic [7:0]   write_next,

  output logic         stage_enable,
  output logic         link_enable,
  output logic         macro_write,
  output logic [7:0]   macro_address,
  output logic [33:0]  link_write_data,
  input  logic [7:0]   link_next,

  input  logic         slot_release,
  output logic         read_issue,
  output logic         read_valid,
  output logic         read_first,
  output logic         read_last,
  output logic [4:0]   read_queue,
  output logic [6:0]   read_bytes,
  output logic         read_bad,
  output logic [7:0]   read_cell,
  output logic         drop_release,
  output logic [7:0]   drop_cell
);

  localparam int FIFO_COUNT_WIDTH = $clog2(FIFO_CELLS + 1);

  typedef struct packed {
    logic [7:0] head;
    logic [7:0] last;
    logic [6:0] bytes;
    logic [4:0] analyzer_queue;
    logic       bad;
  } release_record_t;

  typedef struct packed {
    logic [7:0] head;
    logic [7:0] last;
  } drop_record_t;

  release_record_t [1:0] moved;
  drop_record_t [1:0]    dropped;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign moved[lane].head = release_head[lane];
    assign moved[lane].last = release_last[lane];
    assign moved[lane].bytes = release_bytes[lane];
    assign moved[lane].analyzer_queue = release_analyzer_queue[lane];
    assign moved[lane].bad = release_bad[lane];
    assign dropped[lane].head = drop_head[lane];
    assign dropped[lane].last = drop_last[lane];
  end

  logic release_go;
  logic drop_go;
  logic drop_free;
  logic drop_reads;
  logic drop_chain_q;
  logic [7:0] drop_base;
  logic release_last_hit;
  logic drop_last_hit;
  logic release_pop;
  logic drop_pop;

  // Release queue
  // The head copy is kept in front_q as well, so the walk never reads through the 64-way mux. Up to
  // two copies arrive a cycle, the second only with the first. The two copies are swapped once into
  // an even and an odd record by the tail's parity, so every place takes one record and needs no
  // extra input mux.
  release_record_t                  release_store [RELEASE_DEPTH];
  release_record_t                  front_q;
  release_record_t                  second_record;
  release_record_t [1:0]            parity_record;
  logic [RELEASE_DEPTH-1:0]         release_tail_q;
  logic [RELEASE_DEPTH-1:0]         release_tail_next;
  logic                             release_tail_odd_q;
  logic [RELEASE_DEPTH-1:0]         release_second_q;
  logic [RELEASE_COUNT_WIDTH-1:0]   release_count_q;

  assign release_pop = release_go & release_last_hit;
  assign release_tail_next = {release_tail_q[RELEASE_DEPTH-2:0], release_tail_q[RELEASE_DEPTH-1]};
  assign parity_record[0] = release_tail_odd_q ? moved[1] : moved[0];
  assign parity_record[1] = release_tail_odd_q ? moved[0] : moved[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_tail_q <= RELEASE_DEPTH'(1);
      release_tail_odd_q <= 1'b0;
      release_second_q <= RELEASE_DEPTH'(2);
      release_count_q <= '0;
    end else begin
      if (release_push[1]) begin
        release_tail_q <= {release_tail_next[RELEASE_DEPTH-2:0], release_tail_next[RELEASE_DEPTH-1]};
      end else if (release_push[0]) begin
        release_tail_q <= release_tail_next;
      end
      release_tail_odd_q <= release_tail_odd_q ^ release_push[0] ^ release_push[1];
      if (release_pop) begin
        release_second_q <= {release_second_q[RELEASE_DEPTH-2:0], release_second_q[RELEASE_DEPTH-1]};
      end
      release_count_q <= release_count_q + RELEASE_COUNT_WIDTH'(release_push[0]) + RELEASE_COUNT_WIDTH'(release_push[1])
                         - RELEASE_COUNT_WIDTH'(release_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < RELEASE_DEPTH; place++) begin
      if ((release_push[0] && release_tail_q[place]) || (release_push[1] && release_tail_next[place])) begin
        release_store[place] <= parity_record[place % 2];
      end
    end
  end

  always_comb begin
    second_record = '0;
    for (int place = 0; place < RELEASE_DEPTH; place++) begin
      second_record = second_record | (release_second_q[place] ? release_store[place] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (release_pop && release_count_q >= RELEASE_COUNT_WIDTH'(2)) begin
      front_q <= second_record;
    end else if (release_push[0] && (release_count_q == '0 || (release_pop && release_count_q == RELEASE_COUNT_WIDTH'(1)))) begin
      front_q <= moved[0];
    end
  end

  assign release_count = release_count_q;

  // Drop queue, head in entry 0
  // The places a push could land in are decoded from the count, and the late pop picks them.
  drop_record_t [DROP_DEPTH-1:0] drop_store;
  logic [DROP_COUNT_WIDTH-1:0]   drop_count_q;

  assign drop_pop = (drop_go & drop_last_hit) | drop_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count_q <= '0;
    end else begin
      drop_count_q <= drop_count_q - DROP_COUNT_WIDTH'(drop_pop) + DROP_COUNT_WIDTH'(drop_push[0]) + DROP_COUNT_WIDTH'(drop_push[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < DROP_DEPTH; place++) begin
      if (drop_pop) begin
        if (drop_push[0] && drop_count_q == DROP_COUNT_WIDTH'(place + 1)) begin
          drop_store[place] <= dropped[0];
        end else if (drop_push[1] && drop_count_q == DROP_COUNT_WIDTH'(place)) begin
          drop_store[place] <= dropped[1];
        end else if (place + 1 < DROP_DEPTH) begin
          drop_store[place] <= drop_store[(place + 1) % DROP_DEPTH];
        end
      end else if (drop_push[0] && drop_count_q == DROP_COUNT_WIDTH'(place)) begin
        drop_store[place] <= dropped[0];
      end else if (drop_push[1] && drop_count_q + DROP_COUNT_WIDTH'(1) == DROP_COUNT_WIDTH'(place)) begin
        drop_store[place] <= dropped[1];
      end
    end
  end

  assign drop_count = drop_count_q;

  // Port arbitration
  // Tap writes always win. The release walk goes next while the FIFO has a free slot, except when
  // the drop queue is nearly full: the drop walk then goes first, so that under a full port a
  // dropped copy does not wait in the tracker for room in the drop queue.
  logic [FIFO_COUNT_WIDTH-1:0] fifo_used_q;
  logic                        release_ready;
  logic                        drop_ready;
  logic                        drop_first;
  logic                        drop_selected;

  assign release_ready = (release_count_q != '0) & (fifo_used_q < FIFO_COUNT_WIDTH'(FIFO_CELLS));
  assign drop_ready = drop_count_q != '0;
  assign drop_free = drop_ready & !drop_chain_q & (drop_base == drop_store[0].last);
  assign drop_reads = drop_ready & !drop_free;
  assign drop_first = drop_reads & (drop_count_q >= DROP_COUNT_WIDTH'(DROP_DEPTH - 2));
  assign drop_selected = drop_reads & (drop_first | !release_ready);
  assign drop_go = !stage_write & drop_selected;
  assign release_go = release_ready & !stage_write & !drop_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_used_q <= '0;
    end else begin
      fifo_used_q <= fifo_used_q + FIFO_COUNT_WIDTH'(release_go) - FIFO_COUNT_WIDTH'(slot_release);
    end
  end

  // Walk addresses
  // The link table output reaches the macro address pins through one 2:1 mux. Every other source
  // is selected from registers before that mux.
  logic       walk_started_q;
  logic       walk_chain_q;
  logic [7:0] walk_pointer_q;
  logic       drop_started_q;
  logic [7:0] drop_pointer_q;
  logic [7:0] release_base;
  logic [7:0] registered_address;
  logic       use_link;

  assign release_base = walk_started_q ? walk_pointer_q : front_q.head;
  assign drop_base = drop_started_q ? drop_pointer_q : drop_store[0].head;

  always_comb begin
    if (stage_write) begin
      registered_address = write_cell;
    end else if (drop_selected) begin
      registered_address = drop_base;
    end else begin
      registered_address = release_base;
    end
  end

  assign use_link = !stage_write & (drop_selected ? drop_chain_q : walk_chain_q);
  assign macro_address = use_link ? link_next : registered_address;

  assign release_last_hit = walk_chain_q ? (link_next == front_q.last) : (release_base == front_q.last);
  assign drop_last_hit = drop_chain_q ? (link_next == drop_store[0].last) : (drop_base == drop_store[0].last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_started_q <= 1'b0;
      walk_chain_q <= 1'b0;
      drop_started_q <= 1'b0;
      drop_chain_q <= 1'b0;
    end else begin
      walk_chain_q <= release_go & !release_last_hit;
      drop_chain_q <= drop_go & !drop_last_hit;
      if (release_go) begin
        walk_started_q <= !release_last_hit;
      end
      if (drop_go | drop_free) begin
        drop_started_q <= drop_go & !drop_last_hit;
      end
    end
  end

  // The macro output does not hold, so the pointer is saved in the cycle it appears.
  always_ff @(posedge clk) begin
    if (walk_chain_q) begin
      walk_pointer_q <= link_next;
    end
    if (drop_chain_q) begin
      drop_pointer_q <= link_next;
    end
  end

  // Macro controls
  assign stage_enable = (stage_write | release_go) & !scan_en;
  assign link_enable = (stage_write | release_go | drop_go) & !scan_en;
  assign macro_write = stage_write;
  assign link_write_data = {26'd0, write_next};

  // Read stage
  assign read_issue = release_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      drop_release <= 1'b0;
    end else begin
      read_valid <= release_go;
      drop_release <= drop_go | drop_free;
    end
  end

  always_ff @(posedge clk) begin
    drop_cell <= drop_free ? drop_base : macro_address;
  end

  always_ff @(posedge clk) begin
    read_first <= !walk_started_q;
    read_last <= release_last_hit;
    read_queue <= front_q.analyzer_queue;
    read_bytes <= release_last_hit ? front_q.bytes : 7'd64;
    read_bad <= release_last_hit & front_q.bad;
    read_cell <= macro_address;
  end

endmodule
