// Image pipeline tile. Each tile filters one vertical strip of the frame with
// a programmable 5x5 window, taking four pixels per input word and keeping the
// last four rows in line buffers, and the full tile then applies a gain and an
// offset. The two pixel columns beyond either strip edge come from the
// neighbouring tiles, so the two right-hand centres of a row are computed once
// the east edge word has arrived and the two left-hand centres last of all,
// once the west edge word has. Results leave at most every second cycle for
// the coder on the divided clock, against credits from the merge.
module imgpipe #(
  parameter bit REDUCED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        cfg_ack,

  input  logic        pix_valid,
  input  logic [31:0] pix_data,
  output logic        pix_ready,

  output logic        west_out_valid,
  output logic [15:0] west_out_data,
  input  logic        west_in_valid,
  input  logic [15:0] west_in_data,
  output logic        east_out_valid,
  output logic [15:0] east_out_data,
  input  logic        east_in_valid,
  input  logic [15:0] east_in_data,

  output logic        res_toggle,
  output logic [15:0] res_data,
  output logic        res_last,

  input  logic        credit
);
  localparam int COEF_BITS  = REDUCED ? 2 : 5;
  localparam int PIXEL_BITS = REDUCED ? 2 : 8;
  localparam logic [24:0] TAPS = REDUCED ? 25'h0405404 : 25'h1ff_ffff;
  localparam int LINE_WORDS = REDUCED ? 2 : 256;
  localparam int IN_DEPTH   = 4;
  localparam int OUT_DEPTH  = REDUCED ? 4 : 8;
  localparam int EDGE_DEPTH = 4;
  localparam int OUT_LIMIT  = REDUCED ? OUT_DEPTH : OUT_DEPTH - 3;
  localparam int PROD_BITS  = COEF_BITS + PIXEL_BITS + 1;
  localparam int SUM_BITS   = (PROD_BITS + 6 > 17) ? PROD_BITS + 6 : 17;

  // Configuration
  logic                 cfg_write;
  logic [9:0]           cfg_write_addr;
  logic [31:0]          cfg_write_data;
  logic [COEF_BITS-1:0] coef [25];
  logic [3:0]           shift;
  logic [7:0]           last_word;
  logic [9:0]           last_row;

  cfg_port #(.TARGET(2'd0)) u_cfg (
    .clk, .rst_n, .cfg_valid, .cfg_addr, .cfg_data, .cfg_ack,
    .write(cfg_write), .write_addr(cfg_write_addr), .write_data(cfg_write_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 25; i++)
        coef[i] <= '0;
      shift     <= '0;
      last_word <= 8'd1;
      last_row  <= 10'd4;
    end else if (cfg_write) begin
      for (int i = 0; i < 25; i++)
        if (TAPS[i] && cfg_write_addr == 10'(i))
          coef[i] <= cfg_write_data[COEF_BITS-1:0];
      if (cfg_write_addr == 10'd32)
        shift <= cfg_write_data[3:0];
      if (cfg_write_addr == 10'd33)
        last_word <= cfg_write_data[7:0];
      if (cfg_write_addr == 10'd34)
        last_row <= cfg_write_data[9:0];
    end
  end

  // Pixel input
  logic        take_q;
  logic [31:0] take_data_q;
  logic        in_pop, in_empty;
  logic [31:0] in_head;
  logic [2:0]  in_count;
  wire         take = pix_valid && pix_ready;

  always_ff @(posedge clk)
    take_data_q <= pix_data;

  // Port handshake registers clear as the reset is asserted, so no port takes
  // a transfer at the edge after it
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      take_q    <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      take_q    <= take;
      pix_ready <= (in_count + 3'(take_q) + 3'(take)) <= 3'(IN_DEPTH - 1);
    end
  end

  chip_fifo #(.WIDTH(32), .DEPTH(IN_DEPTH)) u_in_fifo (
    .clk, .flush(!link_rst_n), .push(take_q), .push_data(take_data_q),
    .pop(in_pop), .head(in_head), .empty(in_empty), .full(), .count(in_count)
  );

  // Edge words from the neighbours
  logic        west_valid_q, east_valid_q;
  logic [15:0] west_data_q, east_data_q;
  logic        edge_pop, west_empty, east_empty;
  logic [15:0] west_head, east_head;

  always_ff @(posedge clk) begin
    west_data_q <= west_in_data;
    east_data_q <= east_in_data;
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_in_valid;
      east_valid_q <= east_in_valid;
    end
  end

  chip_fifo #(.WIDTH(16), .DEPTH(EDGE_DEPTH)) u_west_fifo (
    .clk, .flush(!link_rst_n), .push(west_valid_q), .push_data(west_data_q),
    .pop(edge_pop), .head(west_head), .empty(west_empty), .full(), .count()
  );

  chip_fifo #(.WIDTH(16), .DEPTH(EDGE_DEPTH)) u_east_fifo (
    .clk, .flush(!link_rst_n), .push(east_valid_q), .push_data(east_data_q),
    .pop(edge_pop), .head(east_head), .empty(east_empty), .full(), .count()
  );

  // Line buffers
  logic [3:0]  line_ce, line_we;
  logic [7:0]  line_addr;
  logic [31:0] line_wdata;
  logic [31:0] line_rdata [4];

  if (REDUCED) begin : g_ram
    flop_ram #(.WORDS(LINE_WORDS)) u_line0 (.rd_out(line_rdata[0]), .addr_in(line_addr), .we_in(line_we[0]), .wd_in(line_wdata), .clk, .ce_in(line_ce[0]));
    flop_ram #(.WORDS(LINE_WORDS)) u_line1 (.rd_out(line_rdata[1]), .addr_in(line_addr), .we_in(line_we[1]), .wd_in(line_wdata), .clk, .ce_in(line_ce[1]));
    flop_ram #(.WORDS(LINE_WORDS)) u_line2 (.rd_out(line_rdata[2]), .addr_in(line_addr), .we_in(line_we[2]), .wd_in(line_wdata), .clk, .ce_in(line_ce[2]));
    flop_ram #(.WORDS(LINE_WORDS)) u_line3 (.rd_out(line_rdata[3]), .addr_in(line_addr), .we_in(line_we[3]), .wd_in(line_wdata), .clk, .ce_in(line_ce[3]));
  end else begin : g_ram
    fakeram7_256x32 u_line0 (.rd_out(line_rdata[0]), .addr_in(line_addr), .we_in(line_we[0]), .wd_in(line_wdata), .clk, .ce_in(line_ce[0]));
    fakeram7_256x32 u_line1 (.rd_out(line_rdata[1]), .addr_in(line_addr), .we_in(line_we[1]), .wd_in(line_wdata), .clk, .ce_in(line_ce[1]));
    fakeram7_256x32 u_line2 (.rd_out(line_rdata[2]), .addr_in(line_addr), .we_in(line_we[2]), .wd_in(line_wdata), .clk, .ce_in(line_ce[2]));
    fakeram7_256x32 u_line3 (.rd_out(line_rdata[3]), .addr_in(line_addr), .we_in(line_we[3]), .wd_in(line_wdata), .clk, .ce_in(line_ce[3]));
  end

  // Window sequencer
  typedef enum logic [2:0] {
    FETCH, CAPTURE, COLUMN, TAIL_WAIT, TAIL
  } step_t;

  step_t       state;
  logic [7:0]  word_index;
  logic [9:0]  row;
  logic [1:0]  step;
  logic [31:0] current;
  logic [31:0] block [5];
  logic [31:0] head [5];
  logic [15:0] west_history [5];
  logic [15:0] east_history [5];
  logic [PIXEL_BITS-1:0] window [5][5];

  // The filter uses the top PIXEL_BITS of every pixel
  function automatic logic [PIXEL_BITS-1:0] pixel(input logic [31:0] word, input logic [1:0] index);
    return word[8*index + 8 - PIXEL_BITS +: PIXEL_BITS];
  endfunction
  logic        fire, fire_last;
  logic [2:0]  fire_stage;
  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;

  wire       row_valid = (row >= 10'd4);
  wire [1:0] base      = row[1:0];
  wire       can_step  = (32'(out_count) + 32'(fire) + 32'(fire_stage[0])
                          + 32'(fire_stage[1]) + 32'(fire_stage[2])) < OUT_LIMIT;

  assign in_pop   = (state == FETCH) && !in_empty;
  assign edge_pop = (state == TAIL_WAIT) && !west_empty && !east_empty;

  always_comb begin
    line_ce    = '0;
    line_we    = '0;
    line_addr  = word_index;
    line_wdata = current;
    if (in_pop)
      line_ce = 4'hf;
    if (state == CAPTURE) begin
      line_ce[base] = 1'b1;
      line_we[base] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    fire      <= 1'b0;
    fire_last <= 1'b0;

    if (in_pop)
      current <= in_head;

    if (state == CAPTURE) begin
      for (int i = 0; i < 4; i++) begin
        block[i] <= line_rdata[2'(base + 2'(i))];
        if (word_index == 8'd0)
          head[i] <= line_rdata[2'(base + 2'(i))];
      end
      block[4] <= current;
      if (word_index == 8'd0)
        head[4] <= current;
    end

    if (edge_pop) begin
      for (int i = 0; i < 4; i++) begin
        west_history[i] <= west_history[i+1];
        east_history[i] <= east_history[i+1];
      end
      west_history[4] <= west_head;
      east_history[4] <= east_head;
    end

    if (state == COLUMN && can_step) begin
      for (int i = 0; i < 5; i++) begin
        for (int k = 0; k < 4; k++)
          window[i][k] <= window[i][k+1];
        window[i][4] <= pixel(block[i], step);
      end
      fire <= row_valid && (word_index != 8'd0);
    end

    if (state == TAIL && can_step) begin
      for (int i = 0; i < 5; i++) begin
        case (step)
          2'd0, 2'd1: begin
            for (int k = 0; k < 4; k++)
              window[i][k] <= window[i][k+1];
            window[i][4] <= pixel(32'(east_history[i]), {1'b0, step[0]});
          end
          2'd2: begin
            window[i][0] <= pixel(32'(west_history[i]), 2'd0);
            window[i][1] <= pixel(32'(west_history[i]), 2'd1);
            window[i][2] <= pixel(head[i], 2'd0);
            window[i][3] <= pixel(head[i], 2'd1);
            window[i][4] <= pixel(head[i], 2'd2);
          end
          default: begin
            for (int k = 0; k < 4; k++)
              window[i][k] <= window[i][k+1];
            window[i][4] <= pixel(head[i], 2'd3);
          end
        endcase
      end
      fire      <= row_valid;
      fire_last <= (step == 2'd3) && (row == last_row);
    end

    if (!link_rst_n) begin
      state      <= FETCH;
      word_index <= '0;
      row        <= '0;
      step       <= '0;
      fire       <= 1'b0;
    end else begin
      case (state)
        FETCH:
          if (in_pop)
            state <= CAPTURE;
        CAPTURE: begin
          state <= COLUMN;
          step  <= '0;
        end
        COLUMN:
          if (can_step) begin
            step <= step + 1'b1;
            if (step == 2'd3) begin
              if (word_index == last_word) begin
                state <= TAIL_WAIT;
              end else begin
                word_index <= word_index + 1'b1;
                state      <= FETCH;
              end
            end
          end
        TAIL_WAIT:
          if (edge_pop) begin
            state <= TAIL;
            step  <= '0;
          end
        default:
          if (can_step) begin
            step <= step + 1'b1;
            if (step == 2'd3) begin
              word_index <= '0;
              row        <= (row == last_row) ? '0 : row + 1'b1;
              state      <= FETCH;
            end
          end
      endcase
    end
  end

  // Edge words to the neighbours
  always_ff @(posedge clk) begin
    if (in_pop && word_index == 8'd0)
      west_out_data <= in_head[15:0];
    if (in_pop && word_index == last_word)
      east_out_data <= in_head[31:16];
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      west_out_valid <= 1'b0;
      east_out_valid <= 1'b0;
    end else begin
      west_out_valid <= in_pop && (word_index == 8'd0);
      east_out_valid <= in_pop && (word_index == last_word);
    end
  end

  // Filter: products, row sums, total, and in the full pipeline the gain and
  // offset stage
  logic signed [PROD_BITS-1:0]  product [5][5];
  logic signed [PROD_BITS+2:0]  row_sum [5];
  logic signed [SUM_BITS-1:0]   total;
  logic signed [SUM_BITS-1:0]   scaled;
  logic [15:0]                  result;
  logic [2:0]                   last_stage;

  // The reduced filter keeps its own copy of these blocks, so that its
  // synthesis result does not move with changes to the full pipeline
  if (REDUCED) begin : g_filter
    always_ff @(posedge clk) begin
      for (int i = 0; i < 5; i++)
        for (int k = 0; k < 5; k++)
          product[i][k] <= PROD_BITS'($signed({1'b0, window[i][k]}) * $signed(coef[5*i + k]));

      for (int i = 0; i < 5; i++)
        row_sum[i] <= (PROD_BITS+3)'(product[i][0]) + (PROD_BITS+3)'(product[i][1])
                    + (PROD_BITS+3)'(product[i][2]) + (PROD_BITS+3)'(product[i][3])
                    + (PROD_BITS+3)'(product[i][4]);

      total <= SUM_BITS'(row_sum[0]) + SUM_BITS'(row_sum[1]) + SUM_BITS'(row_sum[2])
             + SUM_BITS'(row_sum[3]) + SUM_BITS'(row_sum[4]);

      if (!link_rst_n) begin
        fire_stage <= '0;
        last_stage <= '0;
      end else begin
        fire_stage <= {fire_stage[1:0], fire};
        last_stage <= {last_stage[1:0], fire_last};
      end
    end

    assign scaled = total >>> shift;

    always_comb begin
      if (scaled > $signed(SUM_BITS'(32767)))
        result = 16'h7fff;
      else if (scaled < $signed(-SUM_BITS'(32768)))
        result = 16'h8000;
      else
        result = scaled[15:0];
    end
  end else begin : g_filter
    // The full pipeline passes the filter result through a gain and offset
    // stage of three registers, which can_step does not count
    logic signed [7:0]  gain;
    logic signed [15:0] offset;
    logic [2:0]         filter_fire, filter_last;
    logic [15:0]        filter_result;
    logic signed [15:0] filtered;
    logic signed [23:0] gained;
    logic signed [18:0] adjusted;
    logic [15:0]        adjusted_result;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gain   <= 8'sd64;
        offset <= '0;
      end else if (cfg_write) begin
        if (cfg_write_addr == 10'd35)
          gain <= cfg_write_data[7:0];
        if (cfg_write_addr == 10'd36)
          offset <= cfg_write_data[15:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 5; i++)
        for (int k = 0; k < 5; k++)
          product[i][k] <= PROD_BITS'($signed({1'b0, window[i][k]}) * $signed(coef[5*i + k]));

      for (int i = 0; i < 5; i++)
        row_sum[i] <= (PROD_BITS+3)'(product[i][0]) + (PROD_BITS+3)'(product[i][1])
                    + (PROD_BITS+3)'(product[i][2]) + (PROD_BITS+3)'(product[i][3])
                    + (PROD_BITS+3)'(product[i][4]);

      total <= SUM_BITS'(row_sum[0]) + SUM_BITS'(row_sum[1]) + SUM_BITS'(row_sum[2])
             + SUM_BITS'(row_sum[3]) + SUM_BITS'(row_sum[4]);

      filtered <= filter_result;
      gained   <= filtered * gain;
      result   <= adjusted_result;

      if (!link_rst_n) begin
        filter_fire <= '0;
        filter_last <= '0;
        fire_stage  <= '0;
        last_stage  <= '0;
      end else begin
        filter_fire <= {filter_fire[1:0], fire};
        filter_last <= {filter_last[1:0], fire_last};
        fire_stage  <= {fire_stage[1:0], filter_fire[2]};
        last_stage  <= {last_stage[1:0], filter_last[2]};
      end
    end

    assign scaled   = total >>> shift;
    assign adjusted = 19'(gained >>> 6) + 19'(offset);

    always_comb begin
      if (scaled > $signed(SUM_BITS'(32767)))
        filter_result = 16'h7fff;
      else if (scaled < $signed(-SUM_BITS'(32768)))
        filter_result = 16'h8000;
      else
        filter_result = scaled[15:0];

      if (adjusted > 19'sd32767)
        adjusted_result = 16'h7fff;
      else if (adjusted < -19'sd32768)
        adjusted_result = 16'h8000;
      else
        adjusted_result = adjusted[15:0];
    end
  end

  // Result output against credits
  logic        out_empty, out_pop;
  logic [16:0] out_head;
  logic        credit_q;
  logic [7:0]  credits;
  logic        sent_q;

  chip_fifo #(.WIDTH(17), .DEPTH(OUT_DEPTH)) u_out_fifo (
    .clk, .flush(!link_rst_n), .push(fire_stage[2]), .push_data({last_stage[2], result}),
    .pop(out_pop), .head(out_head), .empty(out_empty), .full(), .count(out_count)
  );

  // The coder samples on the divided clock, so a result is held for at least
  // two cycles and marked by a change of res_toggle.
  assign out_pop = !out_empty && (credits != 8'd0) && !sent_q;

  always_ff @(posedge clk) begin
    if (out_pop) begin
      res_data <= out_head[15:0];
      res_last <= out_head[16];
    end
    if (!link_rst_n) begin
      credits <= '0;
      sent_q  <= 1'b0;
    end else begin
      credits <= credits + 8'(credit_q) - 8'(out_pop);
      sent_q  <= out_pop;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      credit_q   <= 1'b0;
      res_toggle <= 1'b0;
    end else begin
      credit_q <= credit;
      if (out_pop)
        res_toggle <= !res_toggle;
    end
  end
endmodule
