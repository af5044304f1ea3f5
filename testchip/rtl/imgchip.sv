// Test chip top: clock muxes, divider, reset synchronisers and partitions.
// REDUCED is for simulation only. Hardened masters are black boxes here and
// the top flow never sets it.
module imgchip #(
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
  input  logic                out_ready
);
  if (NCODER < 1 || NCODER > 4 || NPIPE < 1 || NPIPE > 2 * NCODER) begin : g_bad_size
    $error("imgchip: NPIPE must lie in 1..2*NCODER and NCODER in 1..4");
  end

  // Glitch-free test clock mux. Each side enables its clock only after the
  // other side's enable has fallen, through two falling-edge flops. Both
  // clocks must run while test_mode changes.
  logic test_mode_n;
  logic func_req_n, func_sync_qn, func_en_n, func_en, func_gated;
  logic test_req_n, test_sync_qn, test_en_n, test_en, test_gated;
  logic clk_root;

  INVx1_ASAP7_75t_R    u_tmode_inv  (.A(test_mode), .Y(test_mode_n));

  OR2x2_ASAP7_75t_R    u_func_req   (.A(test_mode), .B(test_en), .Y(func_req_n));
  DFFLQNx1_ASAP7_75t_R u_func_sync  (.CLK(clk), .D(func_req_n), .QN(func_sync_qn));
  DFFLQNx1_ASAP7_75t_R u_func_en    (.CLK(clk), .D(func_sync_qn), .QN(func_en_n));
  INVx1_ASAP7_75t_R    u_func_inv   (.A(func_en_n), .Y(func_en));
  AND2x2_ASAP7_75t_R   u_func_gate  (.A(clk), .B(func_en), .Y(func_gated));

  OR2x2_ASAP7_75t_R    u_test_req   (.A(test_mode_n), .B(func_en), .Y(test_req_n));
  DFFLQNx1_ASAP7_75t_R u_test_sync  (.CLK(test_clk), .D(test_req_n), .QN(test_sync_qn));
  DFFLQNx1_ASAP7_75t_R u_test_en    (.CLK(test_clk), .D(test_sync_qn), .QN(test_en_n));
  INVx1_ASAP7_75t_R    u_test_inv   (.A(test_en_n), .Y(test_en));
  AND2x2_ASAP7_75t_R   u_test_gate  (.A(test_clk), .B(test_en), .Y(test_gated));

  OR2x2_ASAP7_75t_R    u_tmux       (.A(func_gated), .B(test_gated), .Y(clk_root));

  // Divide by two and bypass. The divider output is taken from QN, so the
  // coder clock starts inverted; that is intended.
  logic div_qn;
  logic clk_div;

  DFFHQNx1_ASAP7_75t_R u_div        (.CLK(clk_root), .D(div_qn), .QN(div_qn));
  AO22x2_ASAP7_75t_R   u_bypass     (.A1(clk_root), .A2(test_mode), .B1(div_qn), .B2(test_mode_n), .Y(clk_div));

  // Reset synchronisers. The stream-path reset of the core clock follows the
  // one of the divided clock, so the coders leave reset before the merge
  // grants credits.
  logic [1:0] core_sync, coder_sync, link_div_sync, link_core_sync;
  logic       core_reset_n, coder_reset_n, link_div_n, link_core_n;
  wire        link_request_n = core_rst_n & coder_rst_n;

  always_ff @(posedge clk_root or negedge core_rst_n)
    if (!core_rst_n)
      core_sync <= '0;
    else
      core_sync <= {core_sync[0], 1'b1};

  always_ff @(posedge clk_div or negedge coder_rst_n)
    if (!coder_rst_n)
      coder_sync <= '0;
    else
      coder_sync <= {coder_sync[0], 1'b1};

  always_ff @(posedge clk_div or negedge link_request_n)
    if (!link_request_n)
      link_div_sync <= '0;
    else
      link_div_sync <= {link_div_sync[0], 1'b1};

  always_ff @(posedge clk_root or negedge link_div_n)
    if (!link_div_n)
      link_core_sync <= '0;
    else
      link_core_sync <= {link_core_sync[0], 1'b1};

  assign core_reset_n  = core_sync[1];
  assign coder_reset_n = coder_sync[1];
  assign link_div_n    = link_div_sync[1];
  assign link_core_n   = link_core_sync[1];

  // Stream wiring. Pipeline k feeds coder k mod NCODER on port k / NCODER,
  // which the merge numbers lane 4 * (k / NCODER) + k mod NCODER.
  logic [NPIPE-1:0]  pipe_cfg_ack;
  logic [NCODER-1:0] coder_cfg_ack;
  logic              merge_cfg_ack;

  logic [15:0] west_out_data [NPIPE];
  logic [15:0] east_out_data [NPIPE];
  logic [15:0] west_in_data [NPIPE];
  logic [15:0] east_in_data [NPIPE];
  logic [NPIPE-1:0] west_out_valid, east_out_valid, west_in_valid, east_in_valid;

  logic [NPIPE-1:0] res_toggle, res_last;
  logic [15:0]      res_data [NPIPE];

  logic [1:0]  coder_in_toggle [4];
  logic [15:0] coder_in_data [4][2];
  logic [1:0]  coder_in_last [4];

  wire  [3:0]   code_toggle, code_lane;
  wire  [127:0] code_data;
  logic [3:0]   code_ack;
  logic [7:0]   credit;

  always_comb begin
    for (int k = 0; k < NPIPE; k++) begin
      west_in_valid[k] = (k == 0) ? 1'b1 : east_out_valid[(k + NPIPE - 1) % NPIPE];
      west_in_data[k]  = (k == 0) ? 16'h0 : east_out_data[(k + NPIPE - 1) % NPIPE];
      east_in_valid[k] = (k == NPIPE - 1) ? 1'b1 : west_out_valid[(k + 1) % NPIPE];
      east_in_data[k]  = (k == NPIPE - 1) ? 16'h0 : west_out_data[(k + 1) % NPIPE];
    end

    for (int c = 0; c < 4; c++) begin
      coder_in_toggle[c] = '0;
      coder_in_last[c]   = '0;
      coder_in_data[c]   = '{default: '0};
    end
    for (int k = 0; k < NPIPE; k++) begin
      coder_in_toggle[k % NCODER][k / NCODER] = res_toggle[k];
      coder_in_last[k % NCODER][k / NCODER]   = res_last[k];
      coder_in_data[k % NCODER][k / NCODER]   = res_data[k];
    end
  end

  for (genvar c = NCODER; c < 4; c++) begin : g_merge_tie
    assign code_toggle[c]        = 1'b0;
    assign code_lane[c]          = 1'b0;
    assign code_data[32*c +: 32] = '0;
  end

  assign cfg_ack = (&pipe_cfg_ack) && (&coder_cfg_ack) && merge_cfg_ack;

  // Partitions
  `define IMGCHIP_PIPE_PORTS(k) \
      .clk(clk_root), .rst_n(core_reset_n), .link_rst_n(link_core_n), \
      .cfg_valid, .cfg_addr, .cfg_data, .cfg_ack(pipe_cfg_ack[k]), \
      .pix_valid(pix_valid[k]), .pix_data(pix_data[32*k +: 32]), .pix_ready(pix_ready[k]), \
      .west_out_valid(west_out_valid[k]), .west_out_data(west_out_data[k]), \
      .west_in_valid(west_in_valid[k]), .west_in_data(west_in_data[k]), \
      .east_out_valid(east_out_valid[k]), .east_out_data(east_out_data[k]), \
      .east_in_valid(east_in_valid[k]), .east_in_data(east_in_data[k]), \
      .res_toggle(res_toggle[k]), .res_data(res_data[k]), .res_last(res_last[k]), \
      .credit(credit[4 * ((k) / NCODER) + (k) % NCODER])

  `define IMGCHIP_PIPE(k) \
    if (NPIPE > k && REDUCED) begin : g_pipe``k \
      imgpipe #(.REDUCED(1'b1)) u_pipe``k (`IMGCHIP_PIPE_PORTS(k)); \
    end else if (NPIPE > k) begin : g_pipe``k \
      imgpipe u_pipe``k (`IMGCHIP_PIPE_PORTS(k)); \
    end

  `IMGCHIP_PIPE(0)
  `IMGCHIP_PIPE(1)
  `IMGCHIP_PIPE(2)
  `IMGCHIP_PIPE(3)
  `IMGCHIP_PIPE(4)
  `IMGCHIP_PIPE(5)
  `IMGCHIP_PIPE(6)
  `IMGCHIP_PIPE(7)

  `define IMGCHIP_CODER_PORTS(c) \
      .clk(clk_div), .rst_n(coder_reset_n), .link_rst_n(link_div_n), \
      .cfg_valid, .cfg_addr, .cfg_data, .cfg_ack(coder_cfg_ack[c]), \
      .in0_toggle(coder_in_toggle[c][0]), .in0_data(coder_in_data[c][0]), .in0_last(coder_in_last[c][0]), \
      .in1_toggle(coder_in_toggle[c][1]), .in1_data(coder_in_data[c][1]), .in1_last(coder_in_last[c][1]), \
      .code_toggle(code_toggle[c]), .code_data(code_data[32*(c) +: 32]), .code_lane(code_lane[c]), \
      .code_ack(code_ack[c])

  `define IMGCHIP_CODER(c) \
    if (NCODER > c && REDUCED) begin : g_coder``c \
      entcoder #(.REDUCED(1'b1)) u_coder``c (`IMGCHIP_CODER_PORTS(c)); \
    end else if (NCODER > c) begin : g_coder``c \
      entcoder u_coder``c (`IMGCHIP_CODER_PORTS(c)); \
    end

  `IMGCHIP_CODER(0)
  `IMGCHIP_CODER(1)
  `IMGCHIP_CODER(2)
  `IMGCHIP_CODER(3)

  `define IMGCHIP_MERGE_PORTS \
      .clk(clk_root), .rst_n(core_reset_n), .link_rst_n(link_core_n), \
      .cfg_valid, .cfg_addr, .cfg_data, .cfg_ack(merge_cfg_ack), \
      .in_toggle(code_toggle), .in_data(code_data), .in_lane(code_lane), .in_ack(code_ack), \
      .credit, .out_valid, .out_data, .out_lane, .out_last, .out_ready

  if (REDUCED) begin : g_merge
    strmerge #(.REDUCED(1'b1)) u_merge (`IMGCHIP_MERGE_PORTS);
  end else begin : g_merge
    strmerge u_merge (`IMGCHIP_MERGE_PORTS);
  end

  `undef IMGCHIP_PIPE_PORTS
  `undef IMGCHIP_PIPE
  `undef IMGCHIP_CODER_PORTS
  `undef IMGCHIP_CODER
  `undef IMGCHIP_MERGE_PORTS
endmodule
