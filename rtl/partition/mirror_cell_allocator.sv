// Free-cell pool of the staging buffer with its reference counts. The free bitmap is searched one
// group of 16 cells at a time: two row registers each hold a copy of a group, one cell a cycle moves
// from a row into a four-cell prefetch queue, and an empty row is loaded with the next non-empty
// group meanwhile. A cell returns to the bitmap when its count falls to zero, and the count can fall
// by two in one cycle when a sent cell and a dropped reference meet on it.

module mirror_cell_allocator
  import mirror_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  output logic [2:0] prefetch_count,
  output logic [7:0] prefetch_cell0,
  output logic [7:0] prefetch_cell1,
  input  logic [1:0] cell_take,

  input  logic       reference_set,
  input  logic [7:0] reference_cell,
  input  logic [1:0] reference_count,
  input  logic       send_release,
  input  logic [7:0] send_cell,
  input  logic       drop_release,
  input  logic [7:0] drop_cell,

  output logic [8:0] free_cells
);

  localparam int GROUP_SIZE = CELLS / CELL_GROUPS;
  localparam int GROUP_WIDTH = $clog2(CELL_GROUPS);
  localparam int BIT_WIDTH = $clog2(GROUP_SIZE);

  logic [CELLS-1:0] free_map;
  logic [CELLS-1:0] freed;

  // Rows being emptied into the queue
  // A group held in a row is left out of the search, so no cell is copied twice. row_group_q is
  // one-hot and clears with the last cell of its row, which lets it mask the search directly.
  logic [1:0][GROUP_SIZE-1:0]  row_q;
  logic [1:0][CELL_GROUPS-1:0] row_group_q;
  logic [1:0][GROUP_SIZE-1:0]  row_lowest;
  logic [1:0][GROUP_SIZE-1:0]  row_rest;
  logic [1:0][BIT_WIDTH-1:0]   row_bit;
  logic [1:0][GROUP_WIDTH-1:0] row_group_index;
  logic [1:0]                  row_busy;
  logic [1:0]                  row_push;
  logic                        source;
  logic                        push;
  logic [7:0]                  push_cell;
  logic [CELLS-1:0]            taken;
  logic                        load;
  logic                        target;

  for (genvar row = 0; row < 2; row++) begin : g_row
    assign row_busy[row] = row_q[row] != '0;

    mirror_lowest_one #(
      .WIDTH (GROUP_SIZE)
    ) u_lowest (
      .bits   (row_q[row]),
      .lowest (row_lowest[row])
    );

    assign row_rest[row] = row_q[row] & ~row_lowest[row];

    always_comb begin
      row_bit[row] = '0;
      for (int index = 0; index < GROUP_SIZE; index++) begin
        row_bit[row] = row_bit[row] | (row_lowest[row][index] ? BIT_WIDTH'(index) : '0);
      end
      row_group_index[row] = '0;
      for (int group = 0; group < CELL_GROUPS; group++) begin
        row_group_index[row] = row_group_index[row] | (row_group_q[row][group] ? GROUP_WIDTH'(group) : '0);
      end
    end
  end

  assign source = !row_busy[0];
  assign target = row_busy[0];
  assign load = !(row_busy[0] & row_busy[1]);
  assign push = (row_busy != 2'b00) & (prefetch_count != 3'(PREFETCH_DEPTH));
  assign row_push[0] = push & row_busy[0];
  assign row_push[1] = push & !row_busy[0];
  assign push_cell = {row_group_index[source], row_bit[source]};

  always_comb begin
    for (int group = 0; group < CELL_GROUPS; group++) begin
      for (int index = 0; index < GROUP_SIZE; index++) begin
        taken[group * GROUP_SIZE + index] = (row_push[0] & row_group_q[0][group] & row_lowest[0][index])
                                          | (row_push[1] & row_group_q[1][group] & row_lowest[1][index]);
      end
    end
  end

  // Next group
  logic [CELL_GROUPS-1:0] group_any;
  logic [CELL_GROUPS-1:0] group_pick;
  logic [GROUP_SIZE-1:0]  group_row;

  always_comb begin
    for (int group = 0; group < CELL_GROUPS; group++) begin
      group_any[group] = (free_map[group * GROUP_SIZE +: GROUP_SIZE] != '0)
                         & !row_group_q[0][group]
                         & !row_group_q[1][group];
    end
  end

  mirror_lowest_one #(
    .WIDTH (CELL_GROUPS)
  ) u_group_lowest (
    .bits   (group_any),
    .lowest (group_pick)
  );

  always_comb begin
    group_row = '0;
    for (int group = 0; group < CELL_GROUPS; group++) begin
      group_row = group_row | (group_pick[group] ? free_map[group * GROUP_SIZE +: GROUP_SIZE] : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (!reset_n) begin
        row_q[row] <= '0;
        row_group_q[row] <= '0;
      end else if (load && target == 1'(row)) begin
        row_q[row] <= group_row;
        row_group_q[row] <= group_pick;
      end else if (row_push[row]) begin
        row_q[row] <= row_rest[row];
        if (row_rest[row] == '0) begin
          row_group_q[row] <= '0;
        end
      end
    end
  end

  // Prefetch queue, head in entry 0
  logic [PREFETCH_DEPTH-1:0][7:0] prefetch;
  logic [2:0]                     kept;

  assign kept = prefetch_count - {1'b0, cell_take};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_count <= 3'd0;
    end else begin
      prefetch_count <= kept + {2'b00, push};
    end
  end

  // The place of a new cell is decoded from the registered count for each number of cells taken,
  // and the late take picks one.
  logic [PREFETCH_DEPTH-1:0] push_place;

  always_comb begin
    for (int index = 0; index < PREFETCH_DEPTH; index++) begin
      case (cell_take)
        2'd1: push_place[index] = prefetch_count == 3'(index + 1);
        2'd2: push_place[index] = prefetch_count == 3'(index + 2);
        default: push_place[index] = prefetch_count == 3'(index);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < PREFETCH_DEPTH; index++) begin
      if (push && push_place[index]) begin
        prefetch[index] <= push_cell;
      end else if (index + 2 < PREFETCH_DEPTH && cell_take == 2'd2) begin
        prefetch[index] <= prefetch[index + 2];
      end else if (index + 1 < PREFETCH_DEPTH && cell_take == 2'd1) begin
        prefetch[index] <= prefetch[index + 1];
      end
    end
  end

  assign prefetch_cell0 = prefetch[0];
  assign prefetch_cell1 = prefetch[1];

  // Reference counts
  logic [15:0]           set_high;
  logic [15:0]           set_low;
  logic [15:0]           send_high;
  logic [15:0]           send_low;
  logic [15:0]           drop_high;
  logic [15:0]           drop_low;
  logic [CELLS-1:0]      set_hit;
  logic [CELLS-1:0]      send_hit;
  logic [CELLS-1:0]      drop_hit;
  logic [CELLS-1:0][1:0] reference;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      set_high[index] = reference_set & (reference_cell[7:4] == 4'(index));
      set_low[index] = reference_cell[3:0] == 4'(index);
      send_high[index] = send_release & (send_cell[7:4] == 4'(index));
      send_low[index] = send_cell[3:0] == 4'(index);
      drop_high[index] = drop_release & (drop_cell[7:4] == 4'(index));
      drop_low[index] = drop_cell[3:0] == 4'(index);
    end
    for (int index = 0; index < CELLS; index++) begin
      set_hit[index] = set_high[index / 16] & set_low[index % 16];
      send_hit[index] = send_high[index / 16] & send_low[index % 16];
      drop_hit[index] = drop_high[index / 16] & drop_low[index % 16];
    end
  end

  // A count is only ever 0, 1 or 2 and never falls below zero, so the update is written per bit:
  // one reference lost moves 2 to 1 and 1 to 0, two lost move 2 to 0.
  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    logic lost_one;
    logic lost_two;

    assign lost_one = send_hit[index] | drop_hit[index];
    assign lost_two = send_hit[index] & drop_hit[index];
    assign freed[index] = lost_two | (lost_one & reference[index][0]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        reference[index] <= 2'd0;
      end else if (set_hit[index]) begin
        reference[index] <= reference_count;
      end else if (lost_one) begin
        reference[index] <= {1'b0, reference[index][1] & !lost_two};
      end
    end

    // Free bitmap
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_map[index] <= 1'b1;
      end else if (freed[index]) begin
        free_map[index] <= 1'b1;
      end else if (taken[index]) begin
        free_map[index] <= 1'b0;
      end
    end
  end

  // Free count
  // A cell freed by a port reads zero in the next cycle, so the count looks at the registered port
  // addresses then, and adds the result a cycle later. Takes are registered too, so FREE_CELLS lags
  // the pool by up to two cycles.
  logic       send_release_q;
  logic       drop_release_q;
  logic [7:0] send_cell_q;
  logic [7:0] drop_cell_q;
  logic       freed_send_q;
  logic       freed_drop_q;
  logic [1:0] take_q;
  logic [8:0] free_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_release_q <= 1'b0;
      drop_release_q <= 1'b0;
      freed_send_q <= 1'b0;
      freed_drop_q <= 1'b0;
      take_q <= 2'd0;
    end else begin
      take_q <= cell_take;
      send_release_q <= send_release;
      drop_release_q <= drop_release;
      freed_send_q <= send_release_q & (reference[send_cell_q] == 2'd0);
      freed_drop_q <= drop_release_q & (reference[drop_cell_q] == 2'd0) & !(send_release_q & (send_cell_q == drop_cell_q));
    end
  end

  always_ff @(posedge clk) begin
    send_cell_q <= send_cell;
    drop_cell_q <= drop_cell;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count <= 9'(CELLS);
    end else begin
      free_count <= free_count - {7'd0, take_q} + {8'd0, freed_send_q} + {8'd0, freed_drop_q};
    end
  end

  assign free_cells = free_count;

endmodule
