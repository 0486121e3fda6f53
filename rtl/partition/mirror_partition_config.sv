// Configuration bus decode, status counters and the STATE and CONFIG words

module mirror_partition_config
  import mirror_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  input  logic                            cfg_valid,
  input  logic                            cfg_write,
  input  logic [9:0]                      cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic                            cfg_done,
  output logic [31:0]                     cfg_rdata,

  output logic                            table_valid,
  output logic                            table_write,
  output logic [8:0]                      table_address,
  output logic [31:0]                     table_write_data,
  input  logic                            table_done,
  input  logic [31:0]                     table_read_data,

  input  logic [COUNTERS-1:0][1:0]        counter_increment,
  input  logic [8:0]                      free_cells,
  input  logic                            init_done,
  input  logic [TRACKER_COUNT_WIDTH-1:0]  tracker_free,
  input  logic [RELEASE_COUNT_WIDTH-1:0]  release_count
);

  // Table accesses
  // The session unit holds an access until its table has a free cycle and the init walk is over.
  logic table_access;

  assign table_access = cfg_addr < ADDRESS_TABLES_END;
  assign table_valid = cfg_valid & table_access;
  assign table_write = cfg_write;
  assign table_address = cfg_addr[8:0];
  assign table_write_data = cfg_wdata;

  // Counters
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!reset_n) begin
        counter[index] <= 32'd0;
      end else begin
        counter[index] <= counter[index] + {30'd0, counter_increment[index]};
      end
    end
  end

  // Status words
  logic [7:0]  tracker_used;
  logic [31:0] state_word;
  logic [31:0] config_word;
  logic [31:0] status_word;

  assign tracker_used = 8'(TRACKER_DEPTH) - 8'(tracker_free);
  assign state_word = {8'd0, 8'(release_count), tracker_used, 7'd0, init_done};
  assign config_word = {12'd0, 4'(FIFO_CELLS), 8'(RELEASE_DEPTH), 8'(TRACKER_DEPTH)};

  always_comb begin
    case (cfg_addr)
      ADDRESS_FRAMES:          status_word = counter[COUNT_FRAMES];
      ADDRESS_COPIES_SAMPLED:  status_word = counter[COUNT_SAMPLED];
      ADDRESS_COPIES_ADMITTED: status_word = counter[COUNT_ADMITTED];
      ADDRESS_REFUSED_CELL:    status_word = counter[COUNT_REFUSED_CELL];
      ADDRESS_REFUSED_TRACKER: status_word = counter[COUNT_REFUSED_TRACKER];
      ADDRESS_COPIES_CUT:      status_word = counter[COUNT_CUT];
      ADDRESS_COPIES_RELEASED: status_word = counter[COUNT_RELEASED];
      ADDRESS_COPIES_DROPPED:  status_word = counter[COUNT_DROPPED];
      ADDRESS_CELLS_SENT:      status_word = counter[COUNT_CELLS_SENT];
      ADDRESS_FREE_CELLS:      status_word = {23'd0, free_cells};
      ADDRESS_STATE:           status_word = state_word;
      ADDRESS_CONFIG:          status_word = config_word;
      default:                 status_word = 32'd0;
    endcase
  end

  // Completion
  // A status access completes in the cycle after the port register, so cfg_done comes two cycles
  // after cfg_valid at the pin. A table access completes one cycle after table_done.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (cfg_valid && !table_access) begin
      cfg_done <= 1'b1;
      cfg_rdata <= cfg_write ? 32'd0 : status_word;
    end else if (table_done) begin
      cfg_done <= 1'b1;
      cfg_rdata <= cfg_write ? 32'd0 : table_read_data;
    end else begin
      cfg_done <= 1'b0;
    end
  end

endmodule
