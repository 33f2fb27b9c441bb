// Behavioural model of the fakeram7_64x256 macro, for simulation only.
// One port: at a rising clk edge with ce_in high, we_in high writes wd_in to
// mem[addr_in]; we_in low reads mem[addr_in] into rd_out. rd_out holds
// otherwise, so read data is valid after the edge (one-cycle read).
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
