// Spine stages between one partition and the merge logic, on that partition's clock

module mirror_link_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // partition pins
  input  logic         lnk_req,
  input  logic [4:0]   lnk_req_queue,
  input  logic         lnk_req_first,
  input  logic         lnk_req_last,
  output logic         lnk_credit,
  input  logic [255:0] lnk_data,
  input  logic [6:0]   lnk_bytes,
  input  logic         lnk_bad,
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_done,
  input  logic [31:0]  cfg_rdata,

  // merge scheduler and write ports
  output logic         request_valid,
  output logic [4:0]   request_queue,
  output logic         request_first,
  output logic         request_last,
  input  logic         credit,
  output logic [511:0] cell_data,
  output logic [6:0]   cell_bytes,
  output logic         cell_bad,

  // register port
  input  logic         config_valid,
  input  logic         config_write,
  input  logic [9:0]   config_addr,
  input  logic [31:0]  config_wdata,
  output logic         config_done,
  output logic [31:0]  config_rdata
);

  logic reset_n;

  mirror_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  // Requests toward the scheduler
  logic       request_valid_1;
  logic [4:0] request_queue_1;
  logic       request_first_1;
  logic       request_last_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_1 <= 1'b0;
      request_valid   <= 1'b0;
    end else begin
      request_valid_1 <= lnk_req;
      request_valid   <= request_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    request_queue_1 <= lnk_req_queue;
    request_first_1 <= lnk_req_first;
    request_last_1  <= lnk_req_last;
    request_queue   <= request_queue_1;
    request_first   <= request_first_1;
    request_last    <= request_last_1;
  end

  // Credits toward the partition
  logic credit_1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_1   <= 1'b0;
      lnk_credit <= 1'b0;
    end else begin
      credit_1   <= credit;
      lnk_credit <= credit_1;
    end
  end

  // Cell beats
  // The first-half register loads every cycle. The write port samples it in the
  // cycle when the second beat sits in the second stage, so no enable is needed.
  logic [255:0] data_1;
  logic [6:0]   bytes_1;
  logic         bad_1;
  logic [255:0] data_2;
  logic [255:0] first_half;

  always_ff @(posedge clk) begin
    data_1     <= lnk_data;
    bytes_1    <= lnk_bytes;
    bad_1      <= lnk_bad;
    data_2     <= data_1;
    cell_bytes <= bytes_1;
    cell_bad   <= bad_1;
    first_half <= data_2;
  end

  assign cell_data = {data_2, first_half};

  // Configuration bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid   <= 1'b0;
      config_done <= 1'b0;
    end else begin
      cfg_valid   <= config_valid;
      config_done <= cfg_done;
    end
  end

  always_ff @(posedge clk) begin
    if (config_valid) begin
      cfg_write <= config_write;
      cfg_addr  <= config_addr;
      cfg_wdata <= config_wdata;
    end
    if (cfg_done) begin
      config_rdata <= cfg_rdata;
    end
  end

endmodule
