// Egress mirror partition, one per egress pipe

module mirror_partition
  import mirror_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tap_valid,
  input  logic [511:0]           tap_data,
  // Bits 63:39 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            tap_sideband,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   verdict_valid,
  input  logic [15:0]            verdict_tag,
  input  logic                   verdict_good,

  output logic                   lnk_req,
  output logic [4:0]             lnk_req_queue,
  output logic                   lnk_req_first,
  output logic                   lnk_req_last,
  input  logic                   lnk_credit,
  output logic                   lnk_valid,
  output logic [255:0]           lnk_data,
  output logic [6:0]             lnk_bytes,
  output logic                   lnk_bad,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [9:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_done,
  output logic [31:0]            cfg_rdata,

  input  logic                   test_mode,
  input  logic                   scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // Reset
  logic reset_n;

  mirror_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Input port registers
  // Outputs leave straight from registers in the link transmitter and the configuration unit.
  logic                     tap_valid_q;
  logic [511:0]             tap_data_q;
  logic [SIDEBAND_USED-1:0] tap_sideband_q;
  logic                     verdict_valid_q;
  logic [15:0]              verdict_tag_q;
  logic                     verdict_good_q;
  logic                     lnk_credit_q;
  logic                     cfg_valid_q;
  logic                     cfg_write_q;
  logic [9:0]               cfg_addr_q;
  logic [31:0]              cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_valid_q <= 1'b0;
      verdict_valid_q <= 1'b0;
      lnk_credit_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
      verdict_valid_q <= verdict_valid;
      lnk_credit_q <= lnk_credit;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    tap_data_q <= tap_data;
    tap_sideband_q <= tap_sideband[SIDEBAND_USED-1:0];
    verdict_tag_q <= verdict_tag;
    verdict_good_q <= verdict_good;
  end

  // The access stays in these registers until cfg_done, because the bus sends one at a time.
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // Session lookup and tables
  logic         init_done;
  logic         lookup_valid;
  logic [1:0]   lookup_slot_valid;
  logic [5:0]   lookup_session0;
  logic [5:0]   lookup_session1;
  logic [1:0]   result_sampled;
  logic [13:0]  result_truncate0;
  logic [13:0]  result_truncate1;
  logic [4:0]   result_queue0;
  logic [4:0]   result_queue1;
  logic [1:0]   result_policy;
  logic         table_valid;
  logic         table_write;
  logic [8:0]   table_address;
  logic [31:0]  table_write_data;
  logic         table_done;
  logic [31:0]  table_read_data;

  mirror_session u_session (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_slot_valid (lookup_slot_valid),
    .lookup_session0   (lookup_session0),
    .lookup_session1   (lookup_session1),
    .result_sampled    (result_sampled),
    .result_truncate0  (result_truncate0),
    .result_truncate1  (result_truncate1),
    .result_queue0     (result_queue0),
    .result_queue1     (result_queue1),
    .result_policy     (result_policy),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .init_done         (init_done)
  );

  // Tap pipeline
  logic [2:0]                     prefetch_count;
  logic [7:0]                     prefetch_cell0;
  logic [7:0]                     prefetch_cell1;
  logic [1:0]                     cell_take;
  logic                           reference_set;
  logic [7:0]                     reference_cell;
  logic [1:0]                     reference_count;
  logic [TRACKER_COUNT_WIDTH-1:0] tracker_free;
  logic [1:0]                     copy_allocate;
  logic [1:0]                     copy_update;
  logic [15:0]                    copy_tag;
  logic [1:0][4:0]                copy_queue;
  logic [1:0]                     copy_policy;
  logic [7:0]                     copy_cell;
  logic [1:0][6:0]                copy_bytes;
  logic [1:0]                     copy_cut;
  logic [1:0]                     copy_continue;
  logic                           stage_write;
  logic [7:0]                     write_cell;
  logic [7:0]                     write_next;
  logic [511:0]                   write_data;
  logic                           event_frame;
  logic [1:0]                     event_sampled;
  logic [1:0]                     event_admitted;
  logic [1:0]                     event_refused_cell;
  logic [1:0]                     event_refused_tracker;
  logic [1:0]                     event_cut;

  mirror_ingress u_ingress (
    .clk                   (clk),
    .reset_n               (reset_n),
    .tap_valid             (tap_valid_q),
    .tap_data              (tap_data_q),
    .tap_sideband          (tap_sideband_q),
    .init_done             (init_done),
    .lookup_valid          (lookup_valid),
    .lookup_slot_valid     (lookup_slot_valid),
    .lookup_session0       (lookup_session0),
    .lookup_session1       (lookup_session1),
    .result_sampled        (result_sampled),
    .result_truncate0      (result_truncate0),
    .result_truncate1      (result_truncate1),
    .result_queue0         (result_queue0),
    .result_queue1         (result_queue1),
    .result_policy         (result_policy),
    .prefetch_count        (prefetch_count),
    .prefetch_cell0        (prefetch_cell0),
    .prefetch_cell1        (prefetch_cell1),
    .cell_take             (cell_take),
    .reference_set         (reference_set),
    .reference_cell        (reference_cell),
    .reference_count       (reference_count),
    .tracker_free          (tracker_free),
    .copy_allocate         (copy_allocate),
    .copy_update           (copy_update),
    .copy_tag              (copy_tag),
    .copy_queue            (copy_queue),
    .copy_policy           (copy_policy),
    .copy_cell             (copy_cell),
    .copy_bytes            (copy_bytes),
    .copy_cut              (copy_cut),
    .copy_continue         (copy_continue),
    .stage_write           (stage_write),
    .write_cell            (write_cell),
    .write_next            (write_next),
    .write_data            (write_data),
    .event_frame           (event_frame),
    .event_sampled         (event_sampled),
    .event_admitted        (event_admitted),
    .event_refused_cell    (event_refused_cell),
    .event_refused_tracker (event_refused_tracker),
    .event_cut             (event_cut)
  );

  // Cell pool
  logic       send_release;
  logic [7:0] send_cell;
  logic       drop_release;
  logic [7:0] drop_cell;
  logic [7:0] read_cell;
  logic [8:0] free_cells;

  mirror_cell_allocator u_allocator (
    .clk             (clk),
    .reset_n         (reset_n),
    .prefetch_count  (prefetch_count),
    .prefetch_cell0  (prefetch_cell0),
    .prefetch_cell1  (prefetch_cell1),
    .cell_take       (cell_take),
    .reference_set   (reference_set),
    .reference_cell  (reference_cell),
    .reference_count (reference_count),
    .send_release    (send_release),
    .send_cell       (send_cell),
    .drop_release    (drop_release),
    .drop_cell       (drop_cell),
    .free_cells      (free_cells)
  );

  // Copy tracker
  logic [RELEASE_COUNT_WIDTH-1:0] release_count;
  logic [DROP_COUNT_WIDTH-1:0]    drop_count;
  logic [1:0]      release_push;
  logic [1:0][7:0] release_head;
  logic [1:0][7:0] release_last;
  logic [1:0][6:0] release_bytes;
  logic [1:0][4:0] release_analyzer_queue;
  logic [1:0]      release_bad;
  logic [1:0]      drop_push;
  logic [1:0][7:0] drop_head;
  logic [1:0][7:0] drop_last;

  mirror_copy_tracker u_tracker (
    .clk                    (clk),
    .reset_n                (reset_n),
    .verdict_valid          (verdict_valid_q),
    .verdict_tag            (verdict_tag_q),
    .verdict_good           (verdict_good_q),
    .copy_allocate          (copy_allocate),
    .copy_update            (copy_update),
    .copy_tag               (copy_tag),
    .copy_queue             (copy_queue),
    .copy_policy            (copy_policy),
    .copy_cell              (copy_cell),
    .copy_bytes             (copy_bytes),
    .copy_cut               (copy_cut),
    .copy_continue          (copy_continue),
    .free_count             (tracker_free),
    .release_count          (release_count),
    .drop_count             (drop_count),
    .release_push           (release_push),
    .release_head           (release_head),
    .release_last           (release_last),
    .release_bytes          (release_bytes),
    .release_analyzer_queue (release_analyzer_queue),
    .release_bad            (release_bad),
    .drop_push              (drop_push),
    .drop_head              (drop_head),
    .drop_last              (drop_last)
  );

  // Release engine
  logic        stage_enable;
  logic        link_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [33:0] link_write_data;
  // Only the next pointer in bits 7:0 is ever written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        slot_release;
  logic        read_issue;
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [4:0]  read_queue;
  logic [6:0]  read_bytes;
  logic        read_bad;

  mirror_release_engine u_release (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .release_push           (release_push),
    .release_head           (release_head),
    .release_last           (release_last),
    .release_bytes          (release_bytes),
    .release_analyzer_queue (release_analyzer_queue),
    .release_bad            (release_bad),
    .drop_push              (drop_push),
    .drop_head              (drop_head),
    .drop_last              (drop_last),
    .release_count          (release_count),
    .drop_count             (drop_count),
    .stage_write            (stage_write),
    .write_cell             (write_cell),
    .write_next             (write_next),
    .stage_enable           (stage_enable),
    .link_enable            (link_enable),
    .macro_write            (macro_write),
    .macro_address          (macro_address),
    .link_write_data        (link_write_data),
    .link_next              (link_read_data[7:0]),
    .slot_release           (slot_release),
    .read_issue             (read_issue),
    .read_valid             (read_valid),
    .read_first             (read_first),
    .read_last              (read_last),
    .read_queue             (read_queue),
    .read_bytes             (read_bytes),
    .read_bad               (read_bad),
    .read_cell              (read_cell),
    .drop_release           (drop_release),
    .drop_cell              (drop_cell)
  );

  // Staging buffer and link table
  // S0 holds cell bits 127:0, S1 383:256, S2 255:128 and S3 511:384, so each lane pairs one
  // half of the first beat with the same half of the second.
  logic [511:0] stage_read_data;

  mirror_stage_ram u_stage0 (
    .clk        (clk),
    .enable     (stage_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_data[127:0]),
    .read_data  (stage_read_data[127:0])
  );

  mirror_stage_ram u_stage1 (
    .clk        (clk),
    .enable     (stage_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_data[383:256]),
    .read_data  (stage_read_data[383:256])
  );

  mirror_stage_ram u_stage2 (
    .clk        (clk),
    .enable     (stage_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_data[255:128]),
    .read_data  (stage_read_data[255:128])
  );

  mirror_stage_ram u_stage3 (
    .clk        (clk),
    .enable     (stage_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (write_data[511:384]),
    .read_data  (stage_read_data[511:384])
  );

  mirror_link_ram u_link (
    .clk        (clk),
    .enable     (link_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

  // Link transmitter
  mirror_link_transmitter u_transmitter (
    .clk             (clk),
    .reset_n         (reset_n),
    .read_issue      (read_issue),
    .read_valid      (read_valid),
    .read_first      (read_first),
    .read_last       (read_last),
    .read_queue      (read_queue),
    .read_bytes      (read_bytes),
    .read_bad        (read_bad),
    .read_cell       (read_cell),
    .stage_read_data (stage_read_data),
    .credit          (lnk_credit_q),
    .lnk_req         (lnk_req),
    .lnk_req_queue   (lnk_req_queue),
    .lnk_req_first   (lnk_req_first),
    .lnk_req_last    (lnk_req_last),
    .lnk_valid       (lnk_valid),
    .lnk_data        (lnk_data),
    .lnk_bytes       (lnk_bytes),
    .lnk_bad         (lnk_bad),
    .slot_release    (slot_release),
    .send_release    (send_release),
    .send_cell       (send_cell)
  );

  // Configuration and status
  logic [COUNTERS-1:0][1:0] counter_increment;

  assign counter_increment[COUNT_FRAMES] = {1'b0, event_frame};
  assign counter_increment[COUNT_SAMPLED] = event_sampled;
  assign counter_increment[COUNT_ADMITTED] = event_admitted;
  assign counter_increment[COUNT_REFUSED_CELL] = event_refused_cell;
  assign counter_increment[COUNT_REFUSED_TRACKER] = event_refused_tracker;
  assign counter_increment[COUNT_CUT] = event_cut;
  assign counter_increment[COUNT_RELEASED] = {1'b0, release_push[0]} + {1'b0, release_push[1]};
  assign counter_increment[COUNT_DROPPED] = {1'b0, drop_push[0]} + {1'b0, drop_push[1]};
  assign counter_increment[COUNT_CELLS_SENT] = {1'b0, send_release};

  mirror_partition_config u_config (
    .clk               (clk),
    .reset_n           (reset_n),
    .cfg_valid         (cfg_valid_q),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .counter_increment (counter_increment),
    .free_cells        (free_cells),
    .init_done         (init_done),
    .tracker_free      (tracker_free),
    .release_count     (release_count)
  );

endmodule
