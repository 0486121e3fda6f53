// Session lookup and 1-in-N sampler of the partition, one slot per session table. After reset we walk
// all 64 addresses, clearing the four tables in parallel, and only then raise init_done. A register
// access from the configuration bus is held here until its slot finds a free cycle, and table_done
// follows one cycle after a write is applied or after read data arrives.

module mirror_session (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic [1:0]  lookup_slot_valid,
  input  logic [5:0]  lookup_session0,
  input  logic [5:0]  lookup_session1,
  output logic [1:0]  result_sampled,
  output logic [13:0] result_truncate0,
  output logic [13:0] result_truncate1,
  output logic [4:0]  result_queue0,
  output logic [4:0]  result_queue1,
  output logic [1:0]  result_policy,

  input  logic        table_valid,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data,
  output logic        init_done
);

  // Init walk
  logic [5:0] init_address;
  logic       init_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_address <= 6'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 6'd1;
      init_done <= init_address == 6'd63;
    end
  end

  assign init_active = !init_done;

  // Pending register access
  logic        request_pending;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic        request_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_pending <= 1'b0;
    end else if (table_valid) begin
      request_pending <= 1'b1;
    end else if (request_taken) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      request_write <= table_write;
      request_address <= table_address;
      request_data <= table_write_data;
    end
  end

  // Address decode
  // DESC0 and DESC1 sit at 0x000 and 0x040, the sampler halves of table 0 at 0x080 and of table 1 at 0x100.
  logic       request_sampler;
  logic       request_table;
  logic [5:0] request_session;
  logic       request_half;
  logic       request_ready;

  assign request_sampler = request_address[8] | request_address[7];
  assign request_table = request_sampler ? request_address[8] : request_address[6];
  assign request_session = request_sampler ? request_address[6:1] : request_address[5:0];
  assign request_half = request_address[0];
  assign request_ready = request_pending & init_done;

  // Slots
  logic        taken0;
  logic        taken1;
  logic [31:0] read_data0;
  logic [31:0] read_data1;

  mirror_session_slot u_slot0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .init_active     (init_active),
    .init_address    (init_address),
    .lookup_valid    (lookup_valid & lookup_slot_valid[0]),
    .lookup_session  (lookup_session0),
    .result_sampled  (result_sampled[0]),
    .result_truncate (result_truncate0),
    .result_queue    (result_queue0),
    .result_policy   (result_policy[0]),
    .request_valid   (request_ready & !request_table),
    .request_write   (request_write),
    .request_sampler (request_sampler),
    .request_session (request_session),
    .request_half    (request_half),
    .request_data    (request_data),
    .request_taken   (taken0),
    .read_data       (read_data0)
  );

  mirror_session_slot u_slot1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .init_active     (init_active),
    .init_address    (init_address),
    .lookup_valid    (lookup_valid & lookup_slot_valid[1]),
    .lookup_session  (lookup_session1),
    .result_sampled  (result_sampled[1]),
    .result_truncate (result_truncate1),
    .result_queue    (result_queue1),
    .result_policy   (result_policy[1]),
    .request_valid   (request_ready & request_table),
    .request_write   (request_write),
    .request_sampler (request_sampler),
    .request_session (request_session),
    .request_half    (request_half),
    .request_data    (request_data),
    .request_taken   (taken1),
    .read_data       (read_data1)
  );

  assign request_taken = taken0 | taken1;

  // Completion
  logic read_issued;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      table_done <= 1'b0;
    end else begin
      read_issued <= request_taken & !request_write;
      table_done <= (request_taken & request_write) | read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_issued) begin
      table_read_data <= 32'd0;
    end else if (request_table) begin
      table_read_data <= read_data1;
    end else begin
      table_read_data <= read_data0;
    end
  end

endmodule
