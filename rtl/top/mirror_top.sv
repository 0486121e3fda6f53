// Egress mirror top level: eight partitions merged into two shared-buffer write ports

module mirror_top (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 359:320 feed the top's own chains, which scan insertion adds.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [359:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [359:0] scan_out,

  input  logic         tap0_valid,
  input  logic [511:0] tap0_data,
  input  logic [63:0]  tap0_sideband,
  input  logic         verdict0_valid,
  input  logic [15:0]  verdict0_tag,
  input  logic         verdict0_good,

  input  logic         tap1_valid,
  input  logic [511:0] tap1_data,
  input  logic [63:0]  tap1_sideband,
  input  logic         verdict1_valid,
  input  logic [15:0]  verdict1_tag,
  input  logic         verdict1_good,

  input  logic         tap2_valid,
  input  logic [511:0] tap2_data,
  input  logic [63:0]  tap2_sideband,
  input  logic         verdict2_valid,
  input  logic [15:0]  verdict2_tag,
  input  logic         verdict2_good,

  input  logic         tap3_valid,
  input  logic [511:0] tap3_data,
  input  logic [63:0]  tap3_sideband,
  input  logic         verdict3_valid,
  input  logic [15:0]  verdict3_tag,
  input  logic         verdict3_good,

  input  logic         tap4_valid,
  input  logic [511:0] tap4_data,
  input  logic [63:0]  tap4_sideband,
  input  logic         verdict4_valid,
  input  logic [15:0]  verdict4_tag,
  input  logic         verdict4_good,

  input  logic         tap5_valid,
  input  logic [511:0] tap5_data,
  input  logic [63:0]  tap5_sideband,
  input  logic         verdict5_valid,
  input  logic [15:0]  verdict5_tag,
  input  logic         verdict5_good,

  input  logic         tap6_valid,
  input  logic [511:0] tap6_data,
  input  logic [63:0]  tap6_sideband,
  input  logic         verdict6_valid,
  input  logic [15:0]  verdict6_tag,
  input  logic         verdict6_good,

  input  logic         tap7_valid,
  input  logic [511:0] tap7_data,
  input  logic [63:0]  tap7_sideband,
  input  logic         verdict7_valid,
  input  logic [15:0]  verdict7_tag,
  input  logic         verdict7_good,

  output logic         sbuf0_valid,
  output logic [15:0]  sbuf0_addr,
  output logic [511:0] sbuf0_data,
  output logic [15:0]  sbuf0_next,
  output logic         sbuf0_last,
  output logic [6:0]   sbuf0_bytes,
  output logic         sbuf0_bad,
  output logic [4:0]   sbuf0_queue,
  output logic [15:0]  sbuf0_head,
  input  logic         credit0_valid,
  input  logic [15:0]  credit0_addr,

  output logic         sbuf1_valid,
  output logic [15:0]  sbuf1_addr,
  output logic [511:0] sbuf1_data,
  output logic [15:0]  sbuf1_next,
  output logic         sbuf1_last,
  output logic [6:0]   sbuf1_bytes,
  output logic         sbuf1_bad,
  output logic [4:0]   sbuf1_queue,
  output logic [15:0]  sbuf1_head,
  input  logic         credit1_valid,
  input  logic [15:0]  credit1_addr,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  // Clock roots
  // Each partition and its link slice run on the partition's own clock. In the test
  // modes the partitions shift on four phases, two partitions to a phase, and the
  // merge logic and register port on phase 0.
  logic [7:0] partition_clock;
  logic       core_clock;
  logic       register_clock;

  mirror_clock_mux u_clock_partition0 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk0),
    .clock_out        (partition_clock[0])
  );

  mirror_clock_mux u_clock_partition1 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk1),
    .clock_out        (partition_clock[1])
  );

  mirror_clock_mux u_clock_partition2 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk2),
    .clock_out        (partition_clock[2])
  );

  mirror_clock_mux u_clock_partition3 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk3),
    .clock_out        (partition_clock[3])
  );

  mirror_clock_mux u_clock_partition4 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk2),
    .clock_out        (partition_clock[4])
  );

  mirror_clock_mux u_clock_partition5 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk3),
    .clock_out        (partition_clock[5])
  );

  mirror_clock_mux u_clock_partition6 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk0),
    .clock_out        (partition_clock[6])
  );

  mirror_clock_mux u_clock_partition7 (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk1),
    .clock_out        (partition_clock[7])
  );

  mirror_clock_mux u_clock_core (
    .select           (test_mode),
    .clock_functional (clk),
    .clock_test       (scan_clk0),
    .clock_out        (core_clock)
  );

  mirror_clock_mux u_clock_register (
    .select           (test_mode),
    .clock_functional (reg_clk),
    .clock_test       (scan_clk0),
    .clock_out        (register_clock)
  );

  // Resets of the merge logic and the register port
  // Partitions and link slices synchronize rst_n on their own clocks.
  logic core_reset_n;
  logic register_reset_n;

  mirror_reset_sync u_reset_core (
    .clk       (core_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  // The register port's clk side spans the spine, away from the merge logic, so it
  // takes the core reset through a register of its own to keep either net short.
  logic register_core_reset_n;

  always_ff @(posedge core_clock) begin
    register_core_reset_n <= core_reset_n;
  end

  mirror_reset_sync u_reset_register (
    .clk       (register_clock),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .reset_n   (register_reset_n)
  );

  // Partition pins
  logic [7:0]         link_request;
  logic [7:0][4:0]    link_request_queue;
  logic [7:0]         link_request_first;
  logic [7:0]         link_request_last;
  logic [7:0]         link_credit;
  logic [7:0][255:0]  link_data;
  logic [7:0][6:0]    link_bytes;
  logic [7:0]         link_bad;
  logic [7:0]         partition_cfg_valid;
  logic [7:0]         partition_cfg_write;
  logic [7:0][9:0]    partition_cfg_addr;
  logic [7:0][31:0]   partition_cfg_wdata;
  logic [7:0]         partition_cfg_done;
  logic [7:0][31:0]   partition_cfg_rdata;

  // The partitions' lnk_valid is left open, because every beat arrives a fixed time
  // after its credit and the write ports count on that.
  mirror_partition u_partition0 (
    .clk           (partition_clock[0]),
    .rst_n         (rst_n),
    .tap_valid     (tap0_valid),
    .tap_data      (tap0_data),
    .tap_sideband  (tap0_sideband),
    .verdict_valid (verdict0_valid),
    .verdict_tag   (verdict0_tag),
    .verdict_good  (verdict0_good),
    .lnk_req       (link_request[0]),
    .lnk_req_queue (link_request_queue[0]),
    .lnk_req_first (link_request_first[0]),
    .lnk_req_last  (link_request_last[0]),
    .lnk_credit    (link_credit[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[0]),
    .lnk_bytes     (link_bytes[0]),
    .lnk_bad       (link_bad[0]),
    .cfg_valid     (partition_cfg_valid[0]),
    .cfg_write     (partition_cfg_write[0]),
    .cfg_addr      (partition_cfg_addr[0]),
    .cfg_wdata     (partition_cfg_wdata[0]),
    .cfg_done      (partition_cfg_done[0]),
    .cfg_rdata     (partition_cfg_rdata[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:0]),
    .scan_out      (scan_out[39:0])
  );

  mirror_partition u_partition1 (
    .clk           (partition_clock[1]),
    .rst_n         (rst_n),
    .tap_valid     (tap1_valid),
    .tap_data      (tap1_data),
    .tap_sideband  (tap1_sideband),
    .verdict_valid (verdict1_valid),
    .verdict_tag   (verdict1_tag),
    .verdict_good  (verdict1_good),
    .lnk_req       (link_request[1]),
    .lnk_req_queue (link_request_queue[1]),
    .lnk_req_first (link_request_first[1]),
    .lnk_req_last  (link_request_last[1]),
    .lnk_credit    (link_credit[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[1]),
    .lnk_bytes     (link_bytes[1]),
    .lnk_bad       (link_bad[1]),
    .cfg_valid     (partition_cfg_valid[1]),
    .cfg_write     (partition_cfg_write[1]),
    .cfg_addr      (partition_cfg_addr[1]),
    .cfg_wdata     (partition_cfg_wdata[1]),
    .cfg_done      (partition_cfg_done[1]),
    .cfg_rdata     (partition_cfg_rdata[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[79:40]),
    .scan_out      (scan_out[79:40])
  );

  mirror_partition u_partition2 (
    .clk           (partition_clock[2]),
    .rst_n         (rst_n),
    .tap_valid     (tap2_valid),
    .tap_data      (tap2_data),
    .tap_sideband  (tap2_sideband),
    .verdict_valid (verdict2_valid),
    .verdict_tag   (verdict2_tag),
    .verdict_good  (verdict2_good),
    .lnk_req       (link_request[2]),
    .lnk_req_queue (link_request_queue[2]),
    .lnk_req_first (link_request_first[2]),
    .lnk_req_last  (link_request_last[2]),
    .lnk_credit    (link_credit[2]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[2]),
    .lnk_bytes     (link_bytes[2]),
    .lnk_bad       (link_bad[2]),
    .cfg_valid     (partition_cfg_valid[2]),
    .cfg_write     (partition_cfg_write[2]),
    .cfg_addr      (partition_cfg_addr[2]),
    .cfg_wdata     (partition_cfg_wdata[2]),
    .cfg_done      (partition_cfg_done[2]),
    .cfg_rdata     (partition_cfg_rdata[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[119:80]),
    .scan_out      (scan_out[119:80])
  );

  mirror_partition u_partition3 (
    .clk           (partition_clock[3]),
    .rst_n         (rst_n),
    .tap_valid     (tap3_valid),
    .tap_data      (tap3_data),
    .tap_sideband  (tap3_sideband),
    .verdict_valid (verdict3_valid),
    .verdict_tag   (verdict3_tag),
    .verdict_good  (verdict3_good),
    .lnk_req       (link_request[3]),
    .lnk_req_queue (link_request_queue[3]),
    .lnk_req_first (link_request_first[3]),
    .lnk_req_last  (link_request_last[3]),
    .lnk_credit    (link_credit[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[3]),
    .lnk_bytes     (link_bytes[3]),
    .lnk_bad       (link_bad[3]),
    .cfg_valid     (partition_cfg_valid[3]),
    .cfg_write     (partition_cfg_write[3]),
    .cfg_addr      (partition_cfg_addr[3]),
    .cfg_wdata     (partition_cfg_wdata[3]),
    .cfg_done      (partition_cfg_done[3]),
    .cfg_rdata     (partition_cfg_rdata[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[159:120]),
    .scan_out      (scan_out[159:120])
  );

  mirror_partition u_partition4 (
    .clk           (partition_clock[4]),
    .rst_n         (rst_n),
    .tap_valid     (tap4_valid),
    .tap_data      (tap4_data),
    .tap_sideband  (tap4_sideband),
    .verdict_valid (verdict4_valid),
    .verdict_tag   (verdict4_tag),
    .verdict_good  (verdict4_good),
    .lnk_req       (link_request[4]),
    .lnk_req_queue (link_request_queue[4]),
    .lnk_req_first (link_request_first[4]),
    .lnk_req_last  (link_request_last[4]),
    .lnk_credit    (link_credit[4]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[4]),
    .lnk_bytes     (link_bytes[4]),
    .lnk_bad       (link_bad[4]),
    .cfg_valid     (partition_cfg_valid[4]),
    .cfg_write     (partition_cfg_write[4]),
    .cfg_addr      (partition_cfg_addr[4]),
    .cfg_wdata     (partition_cfg_wdata[4]),
    .cfg_done      (partition_cfg_done[4]),
    .cfg_rdata     (partition_cfg_rdata[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[199:160]),
    .scan_out      (scan_out[199:160])
  );

  mirror_partition u_partition5 (
    .clk           (partition_clock[5]),
    .rst_n         (rst_n),
    .tap_valid     (tap5_valid),
    .tap_data      (tap5_data),
    .tap_sideband  (tap5_sideband),
    .verdict_valid (verdict5_valid),
    .verdict_tag   (verdict5_tag),
    .verdict_good  (verdict5_good),
    .lnk_req       (link_request[5]),
    .lnk_req_queue (link_request_queue[5]),
    .lnk_req_first (link_request_first[5]),
    .lnk_req_last  (link_request_last[5]),
    .lnk_credit    (link_credit[5]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[5]),
    .lnk_bytes     (link_bytes[5]),
    .lnk_bad       (link_bad[5]),
    .cfg_valid     (partition_cfg_valid[5]),
    .cfg_write     (partition_cfg_write[5]),
    .cfg_addr      (partition_cfg_addr[5]),
    .cfg_wdata     (partition_cfg_wdata[5]),
    .cfg_done      (partition_cfg_done[5]),
    .cfg_rdata     (partition_cfg_rdata[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[239:200]),
    .scan_out      (scan_out[239:200])
  );

  mirror_partition u_partition6 (
    .clk           (partition_clock[6]),
    .rst_n         (rst_n),
    .tap_valid     (tap6_valid),
    .tap_data      (tap6_data),
    .tap_sideband  (tap6_sideband),
    .verdict_valid (verdict6_valid),
    .verdict_tag   (verdict6_tag),
    .verdict_good  (verdict6_good),
    .lnk_req       (link_request[6]),
    .lnk_req_queue (link_request_queue[6]),
    .lnk_req_first (link_request_first[6]),
    .lnk_req_last  (link_request_last[6]),
    .lnk_credit    (link_credit[6]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[6]),
    .lnk_bytes     (link_bytes[6]),
    .lnk_bad       (link_bad[6]),
    .cfg_valid     (partition_cfg_valid[6]),
    .cfg_write     (partition_cfg_write[6]),
    .cfg_addr      (partition_cfg_addr[6]),
    .cfg_wdata     (partition_cfg_wdata[6]),
    .cfg_done      (partition_cfg_done[6]),
    .cfg_rdata     (partition_cfg_rdata[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[279:240]),
    .scan_out      (scan_out[279:240])
  );

  mirror_partition u_partition7 (
    .clk           (partition_clock[7]),
    .rst_n         (rst_n),
    .tap_valid     (tap7_valid),
    .tap_data      (tap7_data),
    .tap_sideband  (tap7_sideband),
    .verdict_valid (verdict7_valid),
    .verdict_tag   (verdict7_tag),
    .verdict_good  (verdict7_good),
    .lnk_req       (link_request[7]),
    .lnk_req_queue (link_request_queue[7]),
    .lnk_req_first (link_request_first[7]),
    .lnk_req_last  (link_request_last[7]),
    .lnk_credit    (link_credit[7]),
    /* verilator lint_off PINCONNECTEMPTY */
    .lnk_valid     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_data      (link_data[7]),
    .lnk_bytes     (link_bytes[7]),
    .lnk_bad       (link_bad[7]),
    .cfg_valid     (partition_cfg_valid[7]),
    .cfg_write     (partition_cfg_write[7]),
    .cfg_addr      (partition_cfg_addr[7]),
    .cfg_wdata     (partition_cfg_wdata[7]),
    .cfg_done      (partition_cfg_done[7]),
    .cfg_rdata     (partition_cfg_rdata[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[319:280]),
    .scan_out      (scan_out[319:280])
  );

  // Link slices
  logic [7:0]         request_valid;
  logic [7:0][4:0]    request_queue;
  logic [7:0]         request_first;
  logic [7:0]         request_last;
  logic [7:0]         credit;
  logic [7:0][511:0]  cell_data;
  logic [7:0][6:0]    cell_bytes;
  logic [7:0]         cell_bad;
  logic [7:0]         config_valid;
  logic               config_write;
  logic [9:0]         config_addr;
  logic [31:0]        config_wdata;
  logic [7:0]         config_done;
  logic [7:0][31:0]   config_rdata;

  mirror_link_slice u_link_slice0 (
    .clk           (partition_clock[0]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[0]),
    .lnk_req_queue (link_request_queue[0]),
    .lnk_req_first (link_request_first[0]),
    .lnk_req_last  (link_request_last[0]),
    .lnk_credit    (link_credit[0]),
    .lnk_data      (link_data[0]),
    .lnk_bytes     (link_bytes[0]),
    .lnk_bad       (link_bad[0]),
    .cfg_valid     (partition_cfg_valid[0]),
    .cfg_write     (partition_cfg_write[0]),
    .cfg_addr      (partition_cfg_addr[0]),
    .cfg_wdata     (partition_cfg_wdata[0]),
    .cfg_done      (partition_cfg_done[0]),
    .cfg_rdata     (partition_cfg_rdata[0]),
    .request_valid (request_valid[0]),
    .request_queue (request_queue[0]),
    .request_first (request_first[0]),
    .request_last  (request_last[0]),
    .credit        (credit[0]),
    .cell_data     (cell_data[0]),
    .cell_bytes    (cell_bytes[0]),
    .cell_bad      (cell_bad[0]),
    .config_valid  (config_valid[0]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[0]),
    .config_rdata  (config_rdata[0])
  );

  mirror_link_slice u_link_slice1 (
    .clk           (partition_clock[1]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[1]),
    .lnk_req_queue (link_request_queue[1]),
    .lnk_req_first (link_request_first[1]),
    .lnk_req_last  (link_request_last[1]),
    .lnk_credit    (link_credit[1]),
    .lnk_data      (link_data[1]),
    .lnk_bytes     (link_bytes[1]),
    .lnk_bad       (link_bad[1]),
    .cfg_valid     (partition_cfg_valid[1]),
    .cfg_write     (partition_cfg_write[1]),
    .cfg_addr      (partition_cfg_addr[1]),
    .cfg_wdata     (partition_cfg_wdata[1]),
    .cfg_done      (partition_cfg_done[1]),
    .cfg_rdata     (partition_cfg_rdata[1]),
    .request_valid (request_valid[1]),
    .request_queue (request_queue[1]),
    .request_first (request_first[1]),
    .request_last  (request_last[1]),
    .credit        (credit[1]),
    .cell_data     (cell_data[1]),
    .cell_bytes    (cell_bytes[1]),
    .cell_bad      (cell_bad[1]),
    .config_valid  (config_valid[1]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[1]),
    .config_rdata  (config_rdata[1])
  );

  mirror_link_slice u_link_slice2 (
    .clk           (partition_clock[2]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[2]),
    .lnk_req_queue (link_request_queue[2]),
    .lnk_req_first (link_request_first[2]),
    .lnk_req_last  (link_request_last[2]),
    .lnk_credit    (link_credit[2]),
    .lnk_data      (link_data[2]),
    .lnk_bytes     (link_bytes[2]),
    .lnk_bad       (link_bad[2]),
    .cfg_valid     (partition_cfg_valid[2]),
    .cfg_write     (partition_cfg_write[2]),
    .cfg_addr      (partition_cfg_addr[2]),
    .cfg_wdata     (partition_cfg_wdata[2]),
    .cfg_done      (partition_cfg_done[2]),
    .cfg_rdata     (partition_cfg_rdata[2]),
    .request_valid (request_valid[2]),
    .request_queue (request_queue[2]),
    .request_first (request_first[2]),
    .request_last  (request_last[2]),
    .credit        (credit[2]),
    .cell_data     (cell_data[2]),
    .cell_bytes    (cell_bytes[2]),
    .cell_bad      (cell_bad[2]),
    .config_valid  (config_valid[2]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[2]),
    .config_rdata  (config_rdata[2])
  );

  mirror_link_slice u_link_slice3 (
    .clk           (partition_clock[3]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[3]),
    .lnk_req_queue (link_request_queue[3]),
    .lnk_req_first (link_request_first[3]),
    .lnk_req_last  (link_request_last[3]),
    .lnk_credit    (link_credit[3]),
    .lnk_data      (link_data[3]),
    .lnk_bytes     (link_bytes[3]),
    .lnk_bad       (link_bad[3]),
    .cfg_valid     (partition_cfg_valid[3]),
    .cfg_write     (partition_cfg_write[3]),
    .cfg_addr      (partition_cfg_addr[3]),
    .cfg_wdata     (partition_cfg_wdata[3]),
    .cfg_done      (partition_cfg_done[3]),
    .cfg_rdata     (partition_cfg_rdata[3]),
    .request_valid (request_valid[3]),
    .request_queue (request_queue[3]),
    .request_first (request_first[3]),
    .request_last  (request_last[3]),
    .credit        (credit[3]),
    .cell_data     (cell_data[3]),
    .cell_bytes    (cell_bytes[3]),
    .cell_bad      (cell_bad[3]),
    .config_valid  (config_valid[3]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[3]),
    .config_rdata  (config_rdata[3])
  );

  mirror_link_slice u_link_slice4 (
    .clk           (partition_clock[4]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[4]),
    .lnk_req_queue (link_request_queue[4]),
    .lnk_req_first (link_request_first[4]),
    .lnk_req_last  (link_request_last[4]),
    .lnk_credit    (link_credit[4]),
    .lnk_data      (link_data[4]),
    .lnk_bytes     (link_bytes[4]),
    .lnk_bad       (link_bad[4]),
    .cfg_valid     (partition_cfg_valid[4]),
    .cfg_write     (partition_cfg_write[4]),
    .cfg_addr      (partition_cfg_addr[4]),
    .cfg_wdata     (partition_cfg_wdata[4]),
    .cfg_done      (partition_cfg_done[4]),
    .cfg_rdata     (partition_cfg_rdata[4]),
    .request_valid (request_valid[4]),
    .request_queue (request_queue[4]),
    .request_first (request_first[4]),
    .request_last  (request_last[4]),
    .credit        (credit[4]),
    .cell_data     (cell_data[4]),
    .cell_bytes    (cell_bytes[4]),
    .cell_bad      (cell_bad[4]),
    .config_valid  (config_valid[4]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[4]),
    .config_rdata  (config_rdata[4])
  );

  mirror_link_slice u_link_slice5 (
    .clk           (partition_clock[5]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[5]),
    .lnk_req_queue (link_request_queue[5]),
    .lnk_req_first (link_request_first[5]),
    .lnk_req_last  (link_request_last[5]),
    .lnk_credit    (link_credit[5]),
    .lnk_data      (link_data[5]),
    .lnk_bytes     (link_bytes[5]),
    .lnk_bad       (link_bad[5]),
    .cfg_valid     (partition_cfg_valid[5]),
    .cfg_write     (partition_cfg_write[5]),
    .cfg_addr      (partition_cfg_addr[5]),
    .cfg_wdata     (partition_cfg_wdata[5]),
    .cfg_done      (partition_cfg_done[5]),
    .cfg_rdata     (partition_cfg_rdata[5]),
    .request_valid (request_valid[5]),
    .request_queue (request_queue[5]),
    .request_first (request_first[5]),
    .request_last  (request_last[5]),
    .credit        (credit[5]),
    .cell_data     (cell_data[5]),
    .cell_bytes    (cell_bytes[5]),
    .cell_bad      (cell_bad[5]),
    .config_valid  (config_valid[5]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[5]),
    .config_rdata  (config_rdata[5])
  );

  mirror_link_slice u_link_slice6 (
    .clk           (partition_clock[6]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[6]),
    .lnk_req_queue (link_request_queue[6]),
    .lnk_req_first (link_request_first[6]),
    .lnk_req_last  (link_request_last[6]),
    .lnk_credit    (link_credit[6]),
    .lnk_data      (link_data[6]),
    .lnk_bytes     (link_bytes[6]),
    .lnk_bad       (link_bad[6]),
    .cfg_valid     (partition_cfg_valid[6]),
    .cfg_write     (partition_cfg_write[6]),
    .cfg_addr      (partition_cfg_addr[6]),
    .cfg_wdata     (partition_cfg_wdata[6]),
    .cfg_done      (partition_cfg_done[6]),
    .cfg_rdata     (partition_cfg_rdata[6]),
    .request_valid (request_valid[6]),
    .request_queue (request_queue[6]),
    .request_first (request_first[6]),
    .request_last  (request_last[6]),
    .credit        (credit[6]),
    .cell_data     (cell_data[6]),
    .cell_bytes    (cell_bytes[6]),
    .cell_bad      (cell_bad[6]),
    .config_valid  (config_valid[6]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[6]),
    .config_rdata  (config_rdata[6])
  );

  mirror_link_slice u_link_slice7 (
    .clk           (partition_clock[7]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_req       (link_request[7]),
    .lnk_req_queue (link_request_queue[7]),
    .lnk_req_first (link_request_first[7]),
    .lnk_req_last  (link_request_last[7]),
    .lnk_credit    (link_credit[7]),
    .lnk_data      (link_data[7]),
    .lnk_bytes     (link_bytes[7]),
    .lnk_bad       (link_bad[7]),
    .cfg_valid     (partition_cfg_valid[7]),
    .cfg_write     (partition_cfg_write[7]),
    .cfg_addr      (partition_cfg_addr[7]),
    .cfg_wdata     (partition_cfg_wdata[7]),
    .cfg_done      (partition_cfg_done[7]),
    .cfg_rdata     (partition_cfg_rdata[7]),
    .request_valid (request_valid[7]),
    .request_queue (request_queue[7]),
    .request_first (request_first[7]),
    .request_last  (request_last[7]),
    .credit        (credit[7]),
    .cell_data     (cell_data[7]),
    .cell_bytes    (cell_bytes[7]),
    .cell_bad      (cell_bad[7]),
    .config_valid  (config_valid[7]),
    .config_write  (config_write),
    .config_addr   (config_addr),
    .config_wdata  (config_wdata),
    .config_done   (config_done[7]),
    .config_rdata  (config_rdata[7])
  );

  // Credit returns
  // The buffer manager's budget leaves half a cycle, too little for the pool's and the
  // scheduler's counts, so the returns are registered at the ports first.
  logic [1:0]       credit_valid;
  logic [1:0][15:0] credit_addr;

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      credit_valid <= '0;
    end else begin
      credit_valid <= {credit1_valid, credit0_valid};
    end
  end

  always_ff @(posedge core_clock) begin
    credit_addr <= {credit1_addr, credit0_addr};
  end

  // Address pool
  logic [3:0][15:0] pool_window;
  logic [2:0]       pool_take;
  logic [5:0]       addresses_held;

  mirror_address_pool u_address_pool (
    .clk          (core_clock),
    .reset_n      (core_reset_n),
    .credit_valid (credit_valid),
    .credit_addr  (credit_addr),
    .window       (pool_window),
    .take         (pool_take),
    .held         (addresses_held)
  );

  // Merge scheduler
  logic [1:0]       write_valid;
  logic [1:0][2:0]  write_link;
  logic [1:0][15:0] write_address;
  logic [1:0][15:0] write_next;
  logic [1:0][15:0] write_head;
  logic [1:0]       write_last;
  logic [1:0][4:0]  write_queue;
  logic [1:0][4:0]  credit_count;

  mirror_merge_scheduler u_merge_scheduler (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .request_valid (request_valid),
    .request_queue (request_queue),
    .request_first (request_first),
    .request_last  (request_last),
    .credit        (credit),
    .credit_valid  (credit_valid),
    .pool_window   (pool_window),
    .pool_take     (pool_take),
    .credit_count  (credit_count),
    .write_valid   (write_valid),
    .write_link    (write_link),
    .write_address (write_address),
    .write_next    (write_next),
    .write_head    (write_head),
    .write_last    (write_last),
    .write_queue   (write_queue)
  );

  // Write ports
  logic [1:0]        sbuf_valid;
  logic [1:0][15:0]  sbuf_addr;
  logic [1:0][511:0] sbuf_data;
  logic [1:0][15:0]  sbuf_next;
  logic [1:0]        sbuf_last;
  logic [1:0][6:0]   sbuf_bytes;
  logic [1:0]        sbuf_bad;
  logic [1:0][4:0]   sbuf_queue;
  logic [1:0][15:0]  sbuf_head;

  mirror_write_port u_write_port (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .write_valid   (write_valid),
    .write_link    (write_link),
    .write_address (write_address),
    .write_next    (write_next),
    .write_head    (write_head),
    .write_last    (write_last),
    .write_queue   (write_queue),
    .cell_data     (cell_data),
    .cell_bytes    (cell_bytes),
    .cell_bad      (cell_bad),
    .sbuf_valid    (sbuf_valid),
    .sbuf_addr     (sbuf_addr),
    .sbuf_data     (sbuf_data),
    .sbuf_next     (sbuf_next),
    .sbuf_last     (sbuf_last),
    .sbuf_bytes    (sbuf_bytes),
    .sbuf_bad      (sbuf_bad),
    .sbuf_queue    (sbuf_queue),
    .sbuf_head     (sbuf_head)
  );

  assign sbuf0_valid = sbuf_valid[0];
  assign sbuf0_addr = sbuf_addr[0];
  assign sbuf0_data = sbuf_data[0];
  assign sbuf0_next = sbuf_next[0];
  assign sbuf0_last = sbuf_last[0];
  assign sbuf0_bytes = sbuf_bytes[0];
  assign sbuf0_bad = sbuf_bad[0];
  assign sbuf0_queue = sbuf_queue[0];
  assign sbuf0_head = sbuf_head[0];

  assign sbuf1_valid = sbuf_valid[1];
  assign sbuf1_addr = sbuf_addr[1];
  assign sbuf1_data = sbuf_data[1];
  assign sbuf1_next = sbuf_next[1];
  assign sbuf1_last = sbuf_last[1];
  assign sbuf1_bytes = sbuf_bytes[1];
  assign sbuf1_bad = sbuf_bad[1];
  assign sbuf1_queue = sbuf_queue[1];
  assign sbuf1_head = sbuf_head[1];

  // Write counters
  logic [31:0] cells_written_0;
  logic [31:0] cells_written_1;
  logic [31:0] copies_written;

  mirror_write_counters u_write_counters (
    .clk             (core_clock),
    .reset_n         (core_reset_n),
    .write_valid     (sbuf_valid),
    .write_last      (sbuf_last),
    .cells_written_0 (cells_written_0),
    .cells_written_1 (cells_written_1),
    .copies_written  (copies_written)
  );

  // Configuration requests
  // The register port sits at the west end of the spine and the slices along it, so
  // the requests are registered once on the way, where the placer puts them mid-spine.
  // These registers take no reset, because the register port holds its valid bits low
  // in reset.
  logic [7:0]  config_valid_issued;
  logic        config_write_issued;
  logic [9:0]  config_addr_issued;
  logic [31:0] config_wdata_issued;

  always_ff @(posedge core_clock) begin
    config_valid <= config_valid_issued;
    config_write <= config_write_issued;
    config_addr  <= config_addr_issued;
    config_wdata <= config_wdata_issued;
  end

  // Configuration returns
  // A read crosses the spine in two cycles, so the done pulses and read data of the
  // slices are registered once on their way to the register port. The data is cleared
  // outside the done pulse, so that the register port can OR the returns. These
  // registers take no reset, because a slice clears its done pulse in reset.
  logic [7:0]       config_done_returned;
  logic [7:0][31:0] config_rdata_returned;

  always_ff @(posedge core_clock) begin
    config_done_returned <= config_done;
    for (int slice = 0; slice < 8; slice++) begin
      config_rdata_returned[slice] <= config_done[slice] ? config_rdata[slice] : '0;
    end
  end

  // Register port
  mirror_register_port u_register_port (
    .reg_clk        (register_clock),
    .reg_reset_n    (register_reset_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .clk            (core_clock),
    .reset_n        (register_core_reset_n),
    .config_valid   (config_valid_issued),
    .config_write   (config_write_issued),
    .config_addr    (config_addr_issued),
    .config_wdata   (config_wdata_issued),
    .config_done    (config_done_returned),
    .config_rdata   (config_rdata_returned),
    .cells_written_0 (cells_written_0),
    .cells_written_1 (cells_written_1),
    .copies_written  (copies_written),
    .addresses_held (addresses_held),
    .credit_count   (credit_count)
  );

  // Top chains, until scan insertion
  assign scan_out[359:320] = '0;

endmodule
