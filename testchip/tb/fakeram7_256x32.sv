// Simulation model of the fakeram7_256x32 macro. The platform's own model ORs
// write data into the stored word, so a line buffer that rewrites an address
// would read back garbage there. This one overwrites, and it returns a poison
// pattern in the cycle after an access with ce_in low, where the platform
// model returns X, so a design that samples rd_out late fails the compare.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [31:0] words [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 32'hdead_beef;
    end
  end
endmodule
