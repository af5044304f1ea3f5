// Entropy coder tile on the divided clock. Each of its two input lanes takes
// filter results, codes the difference from a prediction with a programmable
// table (one table memory per lane, with an escape to the raw value) or, in
// the full tile, with adaptive Rice codes, and packs whole codes into 32-bit
// words. A word carries its symbol count and an end-of-frame flag, which the
// merge needs to return credits. The two lanes share one output port with a
// toggle handshake.
module entcoder #(
  parameter bit REDUCED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_ack,

  input  logic        in0_toggle,
  input  logic [15:0] in0_data,
  input  logic        in0_last,
  input  logic        in1_toggle,
  input  logic [15:0] in1_data,
  input  logic        in1_last,

  output logic        code_toggle,
  output logic [31:0] code_data,
  output logic        code_lane,
  input  logic        code_ack
);
  localparam int TABLE_WORDS = REDUCED ? 4 : 256;
  localparam int ESCAPE      = TABLE_WORDS - 1;
  localparam int CODE_MAX    = REDUCED ? 3 : 12;
  localparam int IN_DEPTH    = REDUCED ? 1 : 32;
  localparam int SYMBOLS_MAX = REDUCED ? 1 : 4;
  localparam int QUEUE_DEPTH = REDUCED ? 2 : 6;
  localparam int PAYLOAD     = 28;
  localparam int QW          = $clog2(QUEUE_DEPTH);
  localparam int QC          = $clog2(QUEUE_DEPTH + 1);

  // Configuration
  logic        cfg_write;
  logic [9:0]  cfg_write_addr;
  logic [31:0] cfg_write_data;

  cfg_port #(.TARGET(2'd1)) u_cfg (
    .clk, .rst_n, .cfg_valid, .cfg_addr, .cfg_data, .cfg_ack,
    .write(cfg_write), .write_addr(cfg_write_addr), .write_data(cfg_write_data)
  );

  // Input lanes
  logic        in_toggle_q [2];
  logic [15:0] in_data_q [2];
  logic        in_last_q [2];
  logic        seen [2];
  logic [16:0] fifo_head [2];
  logic        fifo_empty [2];
  logic        issue [2];

  always_ff @(posedge clk) begin
    in_data_q[0] <= in0_data;
    in_data_q[1] <= in1_data;
    in_last_q[0] <= in0_last;
    in_last_q[1] <= in1_last;
  end

  // Port handshake registers clear as the reset is asserted, so no port takes
  // a transfer at the edge after it
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_toggle_q[0] <= 1'b0;
      in_toggle_q[1] <= 1'b0;
      seen[0]        <= 1'b0;
      seen[1]        <= 1'b0;
    end else begin
      in_toggle_q[0] <= in0_toggle;
      in_toggle_q[1] <= in1_toggle;
      seen[0]        <= in_toggle_q[0];
      seen[1]        <= in_toggle_q[1];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_lane
    chip_fifo #(.WIDTH(17), .DEPTH(IN_DEPTH)) u_fifo (
      .clk, .flush(!link_rst_n),
      .push(in_toggle_q[p] != seen[p]), .push_data({in_last_q[p], in_data_q[p]}),
      .pop(issue[p]), .head(fifo_head[p]), .empty(fifo_empty[p]), .full(), .count()
    );
  end

  // Code tables
  logic        table_ce [2];
  logic        table_we [2];
  logic [7:0]  table_addr [2];
  logic [31:0] table_rdata [2];

  if (REDUCED) begin : g_ram
    flop_ram #(.WORDS(TABLE_WORDS)) u_table0 (.rd_out(table_rdata[0]), .addr_in(table_addr[0]), .we_in(table_we[0]), .wd_in(cfg_write_data), .clk, .ce_in(table_ce[0]));
    flop_ram #(.WORDS(TABLE_WORDS)) u_table1 (.rd_out(table_rdata[1]), .addr_in(table_addr[1]), .we_in(table_we[1]), .wd_in(cfg_write_data), .clk, .ce_in(table_ce[1]));
  end else begin : g_ram
    logic [31:0] memory_rdata [2];

    fakeram7_256x32 u_table0 (.rd_out(memory_rdata[0]), .addr_in(table_addr[0]), .we_in(table_we[0]), .wd_in(cfg_write_data), .clk, .ce_in(table_ce[0]));
    fakeram7_256x32 u_table1 (.rd_out(memory_rdata[1]), .addr_in(table_addr[1]), .we_in(table_we[1]), .wd_in(cfg_write_data), .clk, .ce_in(table_ce[1]));
  end

  // Difference, zigzag and table look-up, and in the full coder its modes
  logic        coded_valid [2];
  logic [15:0] coded_value [2];
  logic        coded_escape [2];
  logic        coded_last [2];
  logic [15:0] previous [2];
  logic [QC-1:0] queue_count [2];
  logic [15:0] zigzag [2];

  // The reduced coder keeps its own copy of these blocks, so that its
  // synthesis result does not move with changes to the full coder
  if (REDUCED) begin : g_code
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        logic        table_write;
        logic [15:0] diff;
        table_write = cfg_write && (cfg_write_addr[9:8] == 2'(p));
        diff      = fifo_head[p][15:0] - previous[p];
        zigzag[p] = {diff[14:0], 1'b0} ^ {16{diff[15]}};
        issue[p] = !fifo_empty[p] && !table_write
                   && (32'(queue_count[p]) + (coded_valid[p] ? 2 : 0) <= QUEUE_DEPTH - 2);
        table_ce[p]   = table_write || issue[p];
        table_we[p]   = table_write;
        table_addr[p] = table_write ? cfg_write_addr[7:0]
                      : (zigzag[p] >= 16'(ESCAPE)) ? 8'(ESCAPE) : zigzag[p][7:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < 2; p++) begin
        if (issue[p]) begin
          coded_value[p]  <= zigzag[p];
          coded_escape[p] <= (zigzag[p] >= 16'(ESCAPE));
          coded_last[p]   <= fifo_head[p][16];
          previous[p]     <= fifo_head[p][16] ? '0 : fifo_head[p][15:0];
        end
        if (!link_rst_n) begin
          coded_valid[p] <= 1'b0;
          previous[p]    <= '0;
        end else begin
          coded_valid[p] <= issue[p];
        end
      end
    end
  end else begin : g_code
    // Each lane has a mode: bit 0 selects adaptive Rice codes, bits 2:1 the
    // predictor and bits 4:3 the adaptation rate of the Rice parameter. A
    // Rice code reaches the packer in the format of a table entry.
    logic [4:0]  mode [2];
    logic [15:0] prediction [2];
    logic        started [2];
    logic [21:0] magnitude [2];
    logic [21:0] decay [2];
    logic [3:0]  rice_k [2];
    logic        coded_rice [2];
    logic [3:0]  rice_len [2];
    logic [11:0] rice_code [2];

    always_ff @(posedge clk) begin
      for (int p = 0; p < 2; p++)
        if (!rst_n)
          mode[p] <= '0;
        else if (cfg_write && cfg_write_addr == 10'(10'h200 + p))
          mode[p] <= cfg_write_data[4:0];
    end

    always_comb begin
      for (int p = 0; p < 2; p++) begin
        logic        table_write;
        logic [15:0] diff;
        logic [17:0] scale;
        table_write = cfg_write && (cfg_write_addr[9:8] == 2'(p));
        diff      = fifo_head[p][15:0] - prediction[p];
        zigzag[p] = {diff[14:0], 1'b0} ^ {16{diff[15]}};
        issue[p] = !fifo_empty[p] && !table_write
                   && (32'(queue_count[p]) + (coded_valid[p] ? 2 : 0) <= QUEUE_DEPTH - 2);
        table_ce[p]   = table_write || issue[p];
        table_we[p]   = table_write;
        table_addr[p] = table_write ? cfg_write_addr[7:0]
                      : (zigzag[p] >= 16'(ESCAPE)) ? 8'(ESCAPE) : zigzag[p][7:0];

        scale     = 18'(magnitude[p] >> (3'd4 + 3'(mode[p][4:3])));
        decay[p]  = magnitude[p] >> (3'd3 + 3'(mode[p][4:3]));
        rice_k[p] = 4'd0;
        for (int b = 0; b < 18; b++)
          if (scale[b])
            rice_k[p] = (b >= 10) ? 4'd11 : 4'(b + 1);

        table_rdata[p] = coded_rice[p] ? {12'd0, rice_len[p], 4'd0, rice_code[p]} : g_ram.memory_rdata[p];
      end
    end

    // A Rice escape is twelve zeros followed by the symbol
    always_ff @(posedge clk) begin
      for (int p = 0; p < 2; p++) begin
        logic [15:0] value;
        logic [15:0] quotient;
        logic [11:0] remainder;
        logic        rice_escape;
        value       = fifo_head[p][15:0];
        quotient    = zigzag[p] >> rice_k[p];
        remainder   = 12'(zigzag[p]) & ~(12'hfff << rice_k[p]);
        rice_escape = quotient > 16'(4'd11 - rice_k[p]);

        if (issue[p]) begin
          coded_value[p]  <= zigzag[p];
          coded_escape[p] <= mode[p][0] ? rice_escape : (zigzag[p] >= 16'(ESCAPE));
          coded_last[p]   <= fifo_head[p][16];
          previous[p]     <= fifo_head[p][16] ? '0 : value;
          coded_rice[p]   <= mode[p][0];
          rice_len[p]     <= rice_escape ? 4'd12 : 4'(quotient) + rice_k[p] + 4'd1;
          rice_code[p]    <= rice_escape ? '0 : (12'd1 << rice_k[p]) | remainder;
        end

        if (!link_rst_n) begin
          coded_valid[p] <= 1'b0;
          previous[p]    <= '0;
          prediction[p]  <= '0;
          started[p]     <= 1'b0;
          magnitude[p]   <= '0;
        end else begin
          coded_valid[p] <= issue[p];
          if (issue[p]) begin
            started[p]   <= !fifo_head[p][16];
            magnitude[p] <= fifo_head[p][16] ? '0 : magnitude[p] - decay[p] + 22'(zigzag[p]);
            if (fifo_head[p][16])
              prediction[p] <= '0;
            else
              case (mode[p][2:1])
                2'd0: prediction[p] <= value;
                2'd1: prediction[p] <= started[p] ? {value[14:0], 1'b0} - previous[p] : value;
                2'd2: prediction[p] <= started[p] ? 16'(({value[15], value} + {previous[p][15], previous[p]}) >> 1) : value;
                default: prediction[p] <= '0;
              endcase
          end
        end
      end
    end
  end

  // Packing. A code never straddles two words: a word is closed when the next
  // code does not fit, when it holds SYMBOLS_MAX codes, or at the end of the
  // frame. The symbol limit keeps a partial word from holding every credit of
  // a pipeline.
  logic [PAYLOAD-1:0] acc [2];
  logic [4:0]         fill [2];
  logic [2:0]         symbols [2];
  logic [31:0]        queue [2][QUEUE_DEPTH];
  logic [QW-1:0]      queue_wr [2];
  logic [QW-1:0]      queue_rd [2];
  logic               queue_pop [2];

  function automatic logic [QW-1:0] queue_next(input logic [QW-1:0] index);
    return (index == QW'(QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [4:0]         code_len;
      logic [11:0]        code_bits;
      logic [PAYLOAD-1:0] bits;
      logic [4:0]         width;
      logic               overflow;
      logic [4:0]         position;
      logic [PAYLOAD-1:0] acc_next;
      logic [4:0]         fill_next;
      logic [2:0]         symbols_next;
      logic               close;
      logic [31:0]        first_word, second_word;
      logic [QW-1:0]      wr;
      logic [1:0]         pushes;

      code_len  = (table_rdata[p][19:16] > 4'(CODE_MAX)) ? 5'(CODE_MAX) : {1'b0, table_rdata[p][19:16]};
      code_bits = table_rdata[p][11:0] & ~(12'hfff << code_len);
      if (coded_escape[p]) begin
        bits  = PAYLOAD'({code_bits, coded_value[p]});
        width = code_len + 5'd16;
      end else begin
        bits  = PAYLOAD'(code_bits);
        width = code_len;
      end

      // acc holds the open word's payload left-aligned, as it will be sent
      overflow     = (6'(fill[p]) + 6'(width)) > 6'(PAYLOAD);
      first_word   = {symbols[p], 1'b0, acc[p]};
      position     = overflow ? 5'd0 : fill[p];
      acc_next     = (overflow ? '0 : acc[p]) | (bits << (5'(PAYLOAD) - position - width));
      fill_next    = position + width;
      symbols_next = overflow ? 3'd1 : symbols[p] + 3'd1;
      close        = coded_last[p] || (symbols_next == 3'(SYMBOLS_MAX));
      second_word  = {symbols_next, coded_last[p], acc_next};

      wr     = queue_wr[p];
      pushes = '0;
      if (coded_valid[p] && overflow) begin
        queue[p][wr] <= first_word;
        wr = queue_next(wr);
        pushes = pushes + 1'b1;
      end
      if (coded_valid[p] && close) begin
        queue[p][wr] <= second_word;
        wr = queue_next(wr);
        pushes = pushes + 1'b1;
      end

      if (!link_rst_n) begin
        acc[p]         <= '0;
        fill[p]        <= '0;
        symbols[p]     <= '0;
        queue_wr[p]    <= '0;
        queue_rd[p]    <= '0;
        queue_count[p] <= '0;
      end else begin
        if (coded_valid[p]) begin
          acc[p]     <= close ? '0 : acc_next;
          fill[p]    <= close ? '0 : fill_next;
          symbols[p] <= close ? '0 : symbols_next;
        end
        queue_wr[p]    <= wr;
        if (queue_pop[p])
          queue_rd[p] <= queue_next(queue_rd[p]);
        queue_count[p] <= queue_count[p] + QC'(pushes) - QC'(queue_pop[p]);
      end
    end
  end

  // Output port. The merge answers each new word by copying code_toggle to
  // code_ack, so a word is held until then.
  logic ack_q;
  logic last_lane;
  logic pick;
  logic send;

  always_comb begin
    send = (ack_q == code_toggle) && (queue_count[0] != '0 || queue_count[1] != '0);
    if (queue_count[0] != '0 && queue_count[1] != '0)
      pick = !last_lane;
    else
      pick = (queue_count[1] != '0);
    queue_pop[0] = send && !pick;
    queue_pop[1] = send && pick;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      code_data <= queue[pick][queue_rd[pick]];
      code_lane <= pick;
    end
    if (!link_rst_n)
      last_lane <= 1'b0;
    else if (send)
      last_lane <= pick;
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_q       <= 1'b0;
      code_toggle <= 1'b0;
    end else begin
      ack_q <= code_ack;
      if (send)
        code_toggle <= !code_toggle;
    end
  end
endmodule
