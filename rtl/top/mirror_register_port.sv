// Register port: four-phase host handshake on reg_clk, accesses performed on clk
//
// The reg_clk side takes a request, holds its address and data, and raises a request
// level. The clk side sees the level through a synchronizer, copies the held access,
// performs it on the partitions' configuration buses or the top registers, and answers
// with a two-bit state that counts in Gray code (idle, busy, done, clearing). The
// reg_clk side acknowledges the host when it sees done, and starts a new access only
// when it sees idle, so an access that outlives a reset of either side is never mixed
// up with the next one.

module mirror_register_port (
  // reg_clk side
  input  logic             reg_clk,
  input  logic             reg_reset_n,
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [15:0]      csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  // clk side
  input  logic             clk,
  input  logic             reset_n,
  output logic [7:0]       config_valid,
  output logic             config_write,
  output logic [9:0]       config_addr,
  output logic [31:0]      config_wdata,
  input  logic [7:0]       config_done,
  input  logic [7:0][31:0] config_rdata,

  // top register sources
  input  logic [31:0]      cells_written_0,
  input  logic [31:0]      cells_written_1,
  input  logic [31:0]      copies_written,
  input  logic [5:0]       addresses_held,
  input  logic [1:0][4:0]  credit_count
);

  typedef enum logic [1:0] {
    CORE_IDLE     = 2'b00,
    CORE_BUSY     = 2'b01,
    CORE_DONE     = 2'b11,
    CORE_CLEARING = 2'b10
  } core_state_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_ACK
  } host_state_t;

  core_state_t core_state;
  logic [31:0] core_read_data;

  // reg_clk side
  host_state_t host_state;
  logic        request_level;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [1:0]  core_state_seen;
  logic [1:0]  settled;

  mirror_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .data_in  (core_state),
    .data_out (core_state_seen)
  );

  // The state synchronizer reads idle while it refills after a reset, so new requests
  // wait two cycles for a true view of the clk side.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      settled <= '0;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      host_state    <= HOST_IDLE;
      request_level <= 1'b0;
      csr_ack       <= 1'b0;
      csr_rdata     <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (csr_req && settled[1] && core_state_seen == CORE_IDLE) begin
            host_state    <= HOST_WAIT;
            request_level <= 1'b1;
          end
        end
        HOST_WAIT: begin
          if (core_state_seen == CORE_DONE) begin
            host_state    <= HOST_ACK;
            request_level <= 1'b0;
            csr_ack       <= 1'b1;
            csr_rdata     <= core_read_data;
          end
        end
        default: begin
          if (!csr_req) begin
            host_state <= HOST_IDLE;
            csr_ack    <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (host_state == HOST_IDLE && csr_req) begin
      held_write   <= csr_write;
      held_address <= csr_addr;
      held_data    <= csr_wdata;
    end
  end

  // clk side
  logic request_seen;

  mirror_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // The partitions clear their tables for 64 cycles after a core reset and answer no
  // access until then. We hold every access for 80 cycles after the reset, so an access
  // to the top registers also waits for the clearing.
  localparam int INIT_CYCLES = 80;

  logic [6:0] init_count;
  logic       init_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 7'd1;
      init_done  <= init_count == 7'(INIT_CYCLES - 1);
    end
  end

  // Decode
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [7:0]  access_targets;
  logic        access_top;

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write   <= held_write;
      access_address <= held_address;
      access_data    <= held_data;
    end
  end

  logic [3:0] region;
  logic       table_range;
  logic       single;
  logic       broadcast;

  assign region         = access_address[15:12];
  assign table_range    = access_address[11:10] == 2'b00;
  assign single         = !region[3] && table_range;
  assign broadcast      = region == 4'h8 && table_range;
  assign access_top     = access_address[15:3] == 13'h1E00;
  assign access_targets = broadcast ? (access_write ? 8'hFF : 8'h01)
                        : single    ? 8'd1 << region[2:0]
                        :             8'd0;

  // Read selection
  // The access registers also drive the configuration requests mid-spine, which pulls
  // them away from here, so the read multiplexer gets its own select registers. They are
  // decoded from the held access, which keeps them apart from the access registers.
  logic       read_top;
  logic       read_partition;
  logic [2:0] read_index;

  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      read_top       <= !held_write && held_address[15:3] == 13'h1E00;
      read_partition <= !held_write && (held_address[15] ? held_address[14:10] == 5'b00000 : held_address[11:10] == 2'b00);
      read_index     <= held_address[15:3] == 13'h1E00 ? held_address[2:0] : 3'd0;
    end
  end

  // Top registers
  // The counters and the pool figures come from the merge end of the spine, so they
  // are registered once here and a read returns them one cycle late.
  logic [31:0]      scratch;
  logic [7:0][31:0] top_registers;

  always_ff @(posedge clk) begin
    top_registers[2] <= cells_written_0;
    top_registers[3] <= cells_written_1;
    top_registers[4] <= copies_written;
    top_registers[5] <= 32'(addresses_held);
    top_registers[6] <= 32'(credit_count[0]);
    top_registers[7] <= 32'(credit_count[1]);
  end

  assign top_registers[0] = 32'h4D49_5231;
  assign top_registers[1] = scratch;

  // Done pulses, one cycle late to stay with the read data
  logic [7:0] returned_done;

  always_ff @(posedge clk) begin
    returned_done <= config_done;
  end

  // Access sequence
  // A partition access issues its configuration pulses in the first busy cycle and
  // waits for a done from every target. Top and unmapped accesses finish at once.
  logic       issue;
  logic [7:0] pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_state   <= CORE_IDLE;
      issue        <= 1'b0;
      pending      <= '0;
      config_valid <= '0;
      scratch      <= '0;
    end else begin
      config_valid <= '0;
      issue        <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && init_done) begin
            core_state <= CORE_BUSY;
            issue      <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (issue) begin
            config_valid <= access_targets;
            pending      <= access_targets;
            if (access_targets == '0) begin
              core_state <= CORE_DONE;
            end
            if (access_top && access_write && access_address[2:0] == 3'd1) begin
              scratch <= access_data;
            end
          end else begin
            pending <= pending & ~returned_done;
            if ((pending & ~returned_done) == '0) begin
              core_state <= CORE_DONE;
            end
          end
        end
        CORE_DONE: begin
          if (!request_seen) begin
            core_state <= CORE_CLEARING;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Read data, held while the state reads done
  // A slice's return is zero outside the cycle of its done pulse and a read has one
  // target, so the returns are ORed rather than selected by address. The OR spans
  // the spine, so its result and the done pulses take a register here before the
  // access sequence and the read multiplexer see them.
  logic [31:0] returns_ored;
  logic [31:0] returned_data;

  always_comb begin
    returns_ored = '0;
    for (int slice = 0; slice < 8; slice++) begin
      returns_ored = returns_ored | config_rdata[slice];
    end
  end

  always_ff @(posedge clk) begin
    returned_data <= returns_ored;
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY) begin
      if (read_top) begin
        core_read_data <= top_registers[read_index];
      end else if (read_partition) begin
        core_read_data <= returned_data;
      end else begin
        core_read_data <= '0;
      end
    end
  end

  assign config_write = access_write;
  assign config_addr  = access_address[9:0];
  assign config_wdata = access_data;

endmodule
