// Testbench wrapper: imgchip plus the internal state the C++ checker watches

module tb_imgchip #(
  parameter int NPIPE   = 4,
  parameter int NCODER  = 4,
  parameter bit REDUCED = 1'b0
) (
  input  logic                clk,
  input  logic                test_clk,
  input  logic                test_mode,
  input  logic                core_rst_n,
  input  logic                coder_rst_n,
  input  logic                cfg_valid,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_data,
  output logic                cfg_ack,
  input  logic [NPIPE-1:0]    pix_valid,
  input  logic [32*NPIPE-1:0] pix_data,
  output logic [NPIPE-1:0]    pix_ready,
  output logic                out_valid,
  output logic [31:0]         out_data,
  output logic [2:0]          out_lane,
  output logic                out_last,
  input  logic                out_ready,

  output logic [63:0]         pipe_credits,
  output logic [55:0]         merge_owed,
  output logic [7:0]          merge_credit,
  output logic                core_reset_n,
  output logic                coder_reset_n,
  output logic                link_core_n,
  output logic                link_div_n
);
  imgchip #(.NPIPE(NPIPE), .NCODER(NCODER), .REDUCED(REDUCED)) dut (.*);

  assign merge_credit  = dut.credit;
  assign core_reset_n  = dut.core_reset_n;
  assign coder_reset_n = dut.coder_reset_n;
  assign link_core_n   = dut.link_core_n;
  assign link_div_n    = dut.link_div_n;

  for (genvar l = 0; l < 8; l++) begin : g_owed
    assign merge_owed[7*l +: 7] = dut.g_merge.u_merge.owed[l];
  end

  `define TB_CREDITS(k) \
    if (NPIPE > k) begin : g_credits``k \
      assign pipe_credits[8*k +: 8] = dut.g_pipe``k.u_pipe``k.credits; \
    end else begin : g_credits``k \
      assign pipe_credits[8*k +: 8] = '0; \
    end

  `TB_CREDITS(0)
  `TB_CREDITS(1)
  `TB_CREDITS(2)
  `TB_CREDITS(3)
  `TB_CREDITS(4)
  `TB_CREDITS(5)
  `TB_CREDITS(6)
  `TB_CREDITS(7)
  `undef TB_CREDITS
endmodule
