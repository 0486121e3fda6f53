// Free shared-buffer addresses from both credit ports, taken in order by the grants

module mirror_address_pool (
  input  logic             clk,
  input  logic             reset_n,

  // credit returns, straight from the pins
  input  logic [1:0]       credit_valid,
  input  logic [1:0][15:0] credit_addr,

  // merge scheduler
  output logic [3:0][15:0] window,
  input  logic [2:0]       take,
  output logic [5:0]       held
);

  localparam int ENTRIES = 32;
  localparam int BANKS   = 4;
  localparam int ROWS    = ENTRIES / BANKS;

  // Pin registers
  logic [1:0]       port_credit;
  logic [1:0][15:0] credit_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_credit <= '0;
    end else begin
      port_credit <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_address <= credit_addr;
  end

  // Pointers
  // Port 0's address goes in first when both ports return a credit in one cycle.
  logic [4:0] write_pointer;
  logic [4:0] second_write;
  logic [4:0] read_pointer;

  assign second_write = port_credit[0] ? write_pointer + 5'd1 : write_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      held          <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(port_credit[0]) + 5'(port_credit[1]);
      read_pointer  <= read_pointer + 5'(take);
      held          <= held + 6'(port_credit[0]) + 6'(port_credit[1]) - 6'(take);
    end
  end

  // Storage in four banks
  // Consecutive addresses sit in consecutive banks, so the four window places always
  // read four different banks, each through an 8-to-1 mux.
  logic [BANKS-1:0][15:0] bank_read;

  for (genvar bank = 0; bank < BANKS; bank++) begin : address_bank
    logic [15:0] rows [ROWS];
    logic [2:0]  read_row;
    logic        first_write;
    logic        second_write_here;

    assign first_write       = port_credit[0] && write_pointer[1:0] == 2'(bank);
    assign second_write_here = port_credit[1] && second_write[1:0] == 2'(bank);

    always_ff @(posedge clk) begin
      if (first_write) begin
        rows[write_pointer[4:2]] <= credit_address[0];
      end
      if (second_write_here) begin
        rows[second_write[4:2]] <= credit_address[1];
      end
    end

    // Banks below the read pointer's bank hold the later places, one row further on.
    logic [1:0] ahead;

    assign ahead           = 2'(bank) - read_pointer[1:0];
    assign read_row        = 3'((read_pointer + {3'd0, ahead}) >> 2);
    assign bank_read[bank] = rows[read_row];
  end

  // The next four addresses in order
  for (genvar offset = 0; offset < BANKS; offset++) begin : window_place
    assign window[offset] = bank_read[read_pointer[1:0] + 2'(offset)];
  end

  // Checks
  always @(posedge clk) begin
    if (reset_n) begin
      pool_underflow: assert ({3'd0, take} <= held);
      pool_overflow: assert (held + 6'(port_credit[0]) + 6'(port_credit[1]) - 6'(take) <= 6'(ENTRIES));
    end
  end

endmodule
