// Shared-buffer write ports: granted cells meet their data from the link slices
//
// A cell is written exactly nine cycles after the cycle in which it is granted. The
// scheduler hands over its address fields three cycles after the grant, and they wait
// here in a delay line until the cell's second beat is in the second stage of its link
// slice, with the first beat in the slice's first-half register. The output registers
// then take the data from the granted link and drive the port.

module mirror_write_port (
  input  logic               clk,
  input  logic               reset_n,

  // granted cells from the scheduler
  input  logic [1:0]         write_valid,
  input  logic [1:0][2:0]    write_link,
  input  logic [1:0][15:0]   write_address,
  input  logic [1:0][15:0]   write_next,
  input  logic [1:0][15:0]   write_head,
  input  logic [1:0]         write_last,
  input  logic [1:0][4:0]    write_queue,

  // cells from the link slices
  input  logic [7:0][511:0]  cell_data,
  input  logic [7:0][6:0]    cell_bytes,
  input  logic [7:0]         cell_bad,

  // ports
  output logic [1:0]         sbuf_valid,
  output logic [1:0][15:0]   sbuf_addr,
  output logic [1:0][511:0]  sbuf_data,
  output logic [1:0][15:0]   sbuf_next,
  output logic [1:0]         sbuf_last,
  output logic [1:0][6:0]    sbuf_bytes,
  output logic [1:0]         sbuf_bad,
  output logic [1:0][4:0]    sbuf_queue,
  output logic [1:0][15:0]   sbuf_head
);

  // Registers between the scheduler's output, three cycles after the grant, and the
  // select register, which the output registers read in the eighth cycle.
  localparam int STAGES = 4;

  typedef struct packed {
    logic [15:0] address;
    logic [15:0] next;
    logic [15:0] head;
    logic        last;
    logic [4:0]  analyzer_queue;
  } fields_t;

  for (genvar port = 0; port < 2; port++) begin : write_port

    // Delay line
    logic    [STAGES-1:0]      delay_valid;
    logic    [STAGES-1:0][2:0] delay_link;
    fields_t [STAGES-1:0]      delay_fields;
    fields_t                   arriving;

    assign arriving.address        = write_address[port];
    assign arriving.next           = write_next[port];
    assign arriving.head           = write_head[port];
    assign arriving.last           = write_last[port];
    assign arriving.analyzer_queue = write_queue[port];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        delay_valid <= '0;
      end else begin
        delay_valid <= {delay_valid[STAGES-2:0], write_valid[port]};
      end
    end

    always_ff @(posedge clk) begin
      delay_link   <= {delay_link[STAGES-2:0], write_link[port]};
      delay_fields <= {delay_fields[STAGES-2:0], arriving};
    end

    // Link select
    // The last stage holds one select bit per link, so the wide data mux starts from a
    // register. The select is zero for an idle port, which keeps the data at zero.
    logic [2:0] last_link;
    logic [7:0] select;
    logic       select_valid;
    fields_t    select_fields;

    assign last_link = delay_link[STAGES-1];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        select       <= '0;
        select_valid <= 1'b0;
      end else begin
        select       <= delay_valid[STAGES-1] ? 8'd1 << last_link : 8'd0;
        select_valid <= delay_valid[STAGES-1];
      end
    end

    always_ff @(posedge clk) begin
      select_fields <= delay_fields[STAGES-1];
    end

    // Output registers
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         bad;

    always_comb begin
      data  = '0;
      bytes = '0;
      bad   = 1'b0;
      for (int link = 0; link < 8; link++) begin
        data  = data | (cell_data[link] & {512{select[link]}});
        bytes = bytes | (cell_bytes[link] & {7{select[link]}});
        bad   = bad | (cell_bad[link] & select[link]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sbuf_valid[port] <= 1'b0;
      end else begin
        sbuf_valid[port] <= select_valid;
      end
    end

    always_ff @(posedge clk) begin
      sbuf_addr[port]  <= select_fields.address;
      sbuf_data[port]  <= data;
      sbuf_next[port]  <= select_fields.next;
      sbuf_last[port]  <= select_fields.last;
      sbuf_bytes[port] <= bytes;
      sbuf_bad[port]   <= bad;
      sbuf_queue[port] <= select_fields.analyzer_queue;
      sbuf_head[port]  <= select_fields.head;
    end
  end

endmodule
