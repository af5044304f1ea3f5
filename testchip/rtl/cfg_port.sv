// Configuration port of a master. A write is a four-phase handshake: the
// chip holds cfg_valid with address and data until every master acknowledges,
// then drops it and waits for the acknowledge to fall. A master in reset never
// acknowledges, and a repeated write of one address is harmless, so one
// broadcast serves partitions on both clocks.
module cfg_port #(
  parameter logic [1:0] TARGET = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_ack,
  output logic        write,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data
);
  logic        valid_q;
  logic [11:0] addr_q;
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
    data_q <= cfg_data;
  end

  // The handshake clears as the reset is asserted, not at the next edge, so
  // a write that the reset cuts off is never acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
      cfg_ack <= valid_q;
    end
  end

  assign write      = valid_q && !cfg_ack && (addr_q[11:10] == TARGET);
  assign write_addr = addr_q[9:0];
  assign write_data = data_q;
endmodule
