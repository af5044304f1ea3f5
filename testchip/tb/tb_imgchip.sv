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
  output logic                link_div_n,
  output logic [7:0]          coder_in_frame,
  output logic [7:0]          mode_write_in_frame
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

  // Mode writes against the frames of each coder lane, bit 2c+p for lane p
  // of coder c
  `define TB_MODE_CHECK(c) \
    if (NCODER > c) begin : g_mode_check``c \
      tb_mode_check u_check ( \
        .clk(dut.g_coder``c.u_coder``c.clk), \
        .link_rst_n(dut.g_coder``c.u_coder``c.link_rst_n), \
        .write(dut.g_coder``c.u_coder``c.cfg_write), \
        .write_addr(dut.g_coder``c.u_coder``c.cfg_write_addr), \
        .push({dut.g_coder``c.u_coder``c.in_toggle_q[1] != \
                 dut.g_coder``c.u_coder``c.seen[1], \
               dut.g_coder``c.u_coder``c.in_toggle_q[0] != \
                 dut.g_coder``c.u_coder``c.seen[0]}), \
        .empty({dut.g_coder``c.u_coder``c.fifo_empty[1], \
                dut.g_coder``c.u_coder``c.fifo_empty[0]}), \
        .issue({dut.g_coder``c.u_coder``c.issue[1], \
                dut.g_coder``c.u_coder``c.issue[0]}), \
        .last({dut.g_coder``c.u_coder``c.fifo_head[1][16], \
               dut.g_coder``c.u_coder``c.fifo_head[0][16]}), \
        .in_frame(coder_in_frame[2*c +: 2]), \
        .violation(mode_write_in_frame[2*c +: 2])); \
    end else begin : g_mode_check``c \
      assign coder_in_frame[2*c +: 2]      = '0; \
      assign mode_write_in_frame[2*c +: 2] = '0; \
    end

  `TB_MODE_CHECK(0)
  `TB_MODE_CHECK(1)
  `TB_MODE_CHECK(2)
  `TB_MODE_CHECK(3)
  `undef TB_MODE_CHECK
endmodule

// A coder lane is inside a frame from the push of the frame's first result
// into its input FIFO until its last result is issued. A mode write that
// reaches the lane in that time sets a sticky flag, which the C++ harness
// reports as an error.
module tb_mode_check (
  input  logic       clk,
  input  logic       link_rst_n,
  input  logic       write,
  input  logic [9:0] write_addr,
  input  logic [1:0] push,
  input  logic [1:0] empty,
  input  logic [1:0] issue,
  input  logic [1:0] last,
  output logic [1:0] in_frame,
  output logic [1:0] violation
);
  logic [1:0] in_progress;

  assign in_frame = in_progress | push | ~empty;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (!link_rst_n)
        in_progress[p] <= 1'b0;
      else if (issue[p])
        in_progress[p] <= !last[p];

  initial violation = '0;

  always @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (write && write_addr == 10'(10'h200 + p) && in_frame[p])
        violation[p] <= 1'b1;
endmodule
