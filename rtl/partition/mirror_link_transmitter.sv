// Output FIFO of six cells and the link towards the top. A cell is announced on lnk_req in the
// cycle after its data reaches the FIFO, and each credit sends the oldest announced cell as two
// beats. The slot is handed back to the release engine while its second beat is loaded, and the
// cell's reference is dropped in the cycle after.

module mirror_link_transmitter
  import mirror_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         read_issue,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [4:0]   read_queue,
  input  logic [6:0]   read_bytes,
  input  logic         read_bad,
  input  logic [7:0]   read_cell,
  input  logic [511:0] stage_read_data,

  input  logic         credit,

  output logic         lnk_req,
  output logic [4:0]   lnk_req_queue,
  output logic         lnk_req_first,
  output logic         lnk_req_last,
  output logic         lnk_valid,
  output logic [255:0] lnk_data,
  output logic [6:0]   lnk_bytes,
  output logic         lnk_bad,

  output logic         slot_release,
  output logic         send_release,
  output logic [7:0]   send_cell
);

  // Slots
  // The slot is chosen when the read is issued, so its 512 write enables come from one flop.
  logic [FIFO_CELLS-1:0][511:0] slot_data;
  logic [FIFO_CELLS-1:0][6:0]   slot_bytes;
  logic [FIFO_CELLS-1:0]        slot_bad;
  logic [FIFO_CELLS-1:0][7:0]   slot_cell;
  logic [FIFO_CELLS-1:0]        write_select;
  logic [FIFO_CELLS-1:0]        slot_write;
  logic [FIFO_CELLS-1:0]        read_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= FIFO_CELLS'(1);
      slot_write <= '0;
    end else begin
      if (read_issue) begin
        write_select <= {write_select[FIFO_CELLS-2:0], write_select[FIFO_CELLS-1]};
      end
      slot_write <= read_issue ? write_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FIFO_CELLS; slot++) begin
      if (slot_write[slot]) begin
        slot_data[slot] <= stage_read_data;
        slot_bytes[slot] <= read_bytes;
        slot_bad[slot] <= read_bad;
        slot_cell[slot] <= read_cell;
      end
    end
  end

  // Announce
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lnk_req <= 1'b0;
      lnk_req_queue <= 5'd0;
      lnk_req_first <= 1'b0;
      lnk_req_last <= 1'b0;
    end else begin
      lnk_req <= read_valid;
      lnk_req_queue <= read_queue;
      lnk_req_first <= read_first;
      lnk_req_last <= read_last;
    end
  end

  // Send
  logic         second_q;
  logic [255:0] low_half;
  logic [255:0] high_half;
  logic [6:0]   oldest_bytes;
  logic         oldest_bad;
  logic [7:0]   oldest_cell;

  logic [FIFO_CELLS-1:0][255:0] low_masked;
  logic [FIFO_CELLS-1:0][255:0] high_masked;

  for (genvar slot = 0; slot < FIFO_CELLS; slot++) begin : g_read
    assign low_masked[slot] = read_select[slot] ? slot_data[slot][255:0] : '0;
    assign high_masked[slot] = read_select[slot] ? slot_data[slot][511:256] : '0;
  end

  always_comb begin
    low_half = '0;
    high_half = '0;
    oldest_bytes = '0;
    oldest_bad = 1'b0;
    oldest_cell = '0;
    for (int slot = 0; slot < FIFO_CELLS; slot++) begin
      low_half = low_half | low_masked[slot];
      high_half = high_half | high_masked[slot];
      oldest_bytes = oldest_bytes | (read_select[slot] ? slot_bytes[slot] : '0);
      oldest_bad = oldest_bad | (read_select[slot] & slot_bad[slot]);
      oldest_cell = oldest_cell | (read_select[slot] ? slot_cell[slot] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select <= FIFO_CELLS'(1);
      second_q <= 1'b0;
      lnk_valid <= 1'b0;
      lnk_bytes <= 7'd0;
      lnk_bad <= 1'b0;
    end else begin
      if (second_q) begin
        read_select <= {read_select[FIFO_CELLS-2:0], read_select[FIFO_CELLS-1]};
      end
      second_q <= credit;
      lnk_valid <= credit | second_q;
      if (credit) begin
        lnk_bytes <= oldest_bytes;
        lnk_bad <= oldest_bad;
      end
    end
  end

  // Outside the two beats lnk_data carries whatever the oldest slot holds
  always_ff @(posedge clk) begin
    lnk_data <= second_q ? high_half : low_half;
  end

  // Slot and reference release
  assign slot_release = second_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_release <= 1'b0;
    end else begin
      send_release <= second_q;
    end
  end

  always_ff @(posedge clk) begin
    send_cell <= oldest_cell;
  end

endmodule
