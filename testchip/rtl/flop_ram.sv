// Flop memory with the port list and timing of fakeram7_256x32, used by the
// reduced masters. Read data is valid only in the cycle after a read, as on
// the macro, and writes beyond WORDS are dropped.
module flop_ram #(
  parameter int WORDS = 8
) (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  localparam int AW = (WORDS > 1) ? $clog2(WORDS) : 1;

  logic [31:0] words [WORDS];
  wire         in_range = (32'(addr_in) < WORDS);
  wire [AW-1:0] index   = addr_in[AW-1:0];

  always_ff @(posedge clk) begin
    if (ce_in && we_in && in_range)
      words[index] <= wd_in;
    if (ce_in)
      rd_out <= in_range ? words[index] : '0;
  end
endmodule
