// Behavioural model of the fakeram7_256x34 single-port macro

module fakeram7_256x34 (
  input  wire           clk,
  input  wire           ce_in,
  input  wire           we_in,
  input  wire [7:0]     addr_in,
  input  wire [33:0]    wd_in,
  output reg  [33:0]    rd_out
);

  reg [33:0] mem [0:255];

  // The macro leaves its output undefined on a write and on an idle cycle.
  // We drive the inverse there instead of a held value, so logic that relies on the old output fails in simulation.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= ~wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
