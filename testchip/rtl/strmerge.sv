// Stream merge. Code words from up to four coders (two lanes each) are kept
// in one queue per lane, spread over two single-port buffer memories by slot
// parity, and sent out round-robin over the lanes. Each lane's frame ends with
// trailer words, a CRC of its code words, optionally the frame number, and a
// count of words and codes.
// When a word leaves a queue the merge returns one credit per code it carries
// to the pipeline that produced them, and after a stream-path reset it grants
// every lane its full credit count.
module strmerge #(
  parameter bit REDUCED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,

  input  logic         cfg_valid,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ack,

  input  logic [3:0]   in_toggle,
  input  logic [127:0] in_data,
  input  logic [3:0]   in_lane,
  output logic [3:0]   in_ack,

  output logic [7:0]   credit,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [2:0]   out_lane,
  output logic         out_last,
  input  logic         out_ready
);
  localparam int CREDITS     = REDUCED ? 1 : 32;
  localparam int SLOT_BITS   = REDUCED ? 0 : 6;
  localparam int BANK_WORDS  = 4 << SLOT_BITS;
  localparam int FETCH_DEPTH = REDUCED ? 2 : 4;
  localparam int STAGE_DEPTH = REDUCED ? 1 : 2;
  localparam int COUNT_BITS  = REDUCED ? 8 : 16;
  localparam int CRC_BITS    = REDUCED ? 8 : 32;
  localparam logic [CRC_BITS-1:0] CRC_POLY = REDUCED ? CRC_BITS'(8'h07) : CRC_BITS'(32'h04c1_1db7);

  // Configuration
  logic        cfg_write;
  logic [9:0]  cfg_write_addr;
  logic [31:0] cfg_write_data;
  logic [CRC_BITS-1:0] crc_seed;

  cfg_port #(.TARGET(2'd2)) u_cfg (
    .clk, .rst_n, .cfg_valid, .cfg_addr, .cfg_data, .cfg_ack,
    .write(cfg_write), .write_addr(cfg_write_addr), .write_data(cfg_write_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      crc_seed <= '1;
    else if (cfg_write && cfg_write_addr == 10'd0)
      crc_seed <= cfg_write_data[CRC_BITS-1:0];
  end

  // Input ports and staging. A coder holds its word until the merge copies
  // its toggle to in_ack, which happens when the word enters the staging FIFO.
  logic [3:0]  toggle_q;
  logic [31:0] data_q [4];
  logic [3:0]  lane_q;
  logic [3:0]  stage_valid;
  logic [34:0] stage_head [4];
  logic [31:0] stage_data [4];
  logic [2:0]  stage_lane [4];
  logic [3:0]  stage_done;
  logic [3:0]  stage_full;
  wire  [3:0]  stage_push = (toggle_q ^ in_ack) & ~stage_full;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      data_q[i] <= in_data[32*i +: 32];
    lane_q <= in_lane;
  end

  // Port handshake registers clear as the reset is asserted, so no port takes
  // a transfer at the edge after it
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      toggle_q <= '0;
      in_ack   <= '0;
    end else begin
      toggle_q <= in_toggle;
      in_ack   <= in_ack ^ stage_push;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_stage
    logic empty;

    chip_fifo #(.WIDTH(35), .DEPTH(STAGE_DEPTH)) u_fifo (
      .clk, .flush(!link_rst_n), .push(stage_push[i]), .push_data({lane_q[i], 2'(i), data_q[i]}),
      .pop(stage_done[i]), .head(stage_head[i]), .empty(empty), .full(stage_full[i]), .count()
    );

    assign stage_valid[i] = !empty;
    assign stage_data[i]  = stage_head[i][31:0];
    assign stage_lane[i]  = stage_head[i][34:32];
  end

  // Lane queues
  logic [SLOT_BITS:0] wr_ptr [8];
  logic [SLOT_BITS:0] rd_ptr [8];
  logic [7:0]         lane_busy;

  // Slot s of lane l sits at position {l, s}: bank = position bit 0,
  // address = the rest
  function automatic logic [8:0] position(input logic [2:0] lane, input logic [SLOT_BITS:0] pointer);
    return (9'(lane) << SLOT_BITS) | (9'(pointer) & 9'((1 << SLOT_BITS) - 1));
  endfunction

  always_comb
    for (int l = 0; l < 8; l++)
      lane_busy[l] = (wr_ptr[l] != rd_ptr[l]);

  // Bank scheduling: at most one write and one read per cycle, on different
  // banks, with the priority swapped on every clash.
  logic [1:0]  write_rr;
  logic [2:0]  read_rr;
  logic        priority_read;
  logic        write_want, read_want, write_go, read_go;
  logic [1:0]  write_port;
  logic [2:0]  write_lane, read_lane;
  logic        write_bank, read_bank;
  logic [7:0]  write_addr, read_addr;
  logic        fetch_valid;
  logic        fetch_bank;
  logic [2:0]  fetch_lane;
  logic [$clog2(FETCH_DEPTH+1)-1:0] queued_count;

  always_comb begin
    write_want = 1'b0;
    write_port = write_rr;
    for (int k = 3; k >= 0; k--)
      if (stage_valid[2'(write_rr + 2'(k))]) begin
        write_want = 1'b1;
        write_port = 2'(write_rr + 2'(k));
      end
    write_lane = stage_lane[write_port];
    write_bank = position(write_lane, wr_ptr[write_lane])[0];
    write_addr = 8'(position(write_lane, wr_ptr[write_lane]) >> 1);

    read_want = 1'b0;
    read_lane = read_rr;
    if (32'(queued_count) + 32'(fetch_valid) < FETCH_DEPTH)
      for (int k = 7; k >= 0; k--)
        if (lane_busy[3'(read_rr + 3'(k))]) begin
          read_want = 1'b1;
          read_lane = 3'(read_rr + 3'(k));
        end
    read_bank = position(read_lane, rd_ptr[read_lane])[0];
    read_addr = 8'(position(read_lane, rd_ptr[read_lane]) >> 1);

    write_go = write_want && (!read_want || write_bank != read_bank || !priority_read);
    read_go  = read_want && (!write_want || write_bank != read_bank || priority_read);

    stage_done = '0;
    stage_done[write_port] = write_go;
  end

  logic [1:0]  bank_ce, bank_we;
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_rdata [2];
  logic [31:0] bank_wdata;

  always_comb begin
    bank_wdata = stage_data[write_port];
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]   = (write_go && write_bank == 1'(b)) || (read_go && read_bank == 1'(b));
      bank_we[b]   = write_go && write_bank == 1'(b);
      bank_addr[b] = bank_we[b] ? write_addr : read_addr;
    end
  end

  if (REDUCED) begin : g_ram
    flop_ram #(.WORDS(BANK_WORDS)) u_buffer0 (.rd_out(bank_rdata[0]), .addr_in(bank_addr[0]), .we_in(bank_we[0]), .wd_in(bank_wdata), .clk, .ce_in(bank_ce[0]));
    flop_ram #(.WORDS(BANK_WORDS)) u_buffer1 (.rd_out(bank_rdata[1]), .addr_in(bank_addr[1]), .we_in(bank_we[1]), .wd_in(bank_wdata), .clk, .ce_in(bank_ce[1]));
  end else begin : g_ram
    fakeram7_256x32 u_buffer0 (.rd_out(bank_rdata[0]), .addr_in(bank_addr[0]), .we_in(bank_we[0]), .wd_in(bank_wdata), .clk, .ce_in(bank_ce[0]));
    fakeram7_256x32 u_buffer1 (.rd_out(bank_rdata[1]), .addr_in(bank_addr[1]), .we_in(bank_we[1]), .wd_in(bank_wdata), .clk, .ce_in(bank_ce[1]));
  end

  always_ff @(posedge clk) begin
    fetch_lane <= read_lane;
    fetch_bank <= read_bank;
    if (!link_rst_n) begin
      for (int l = 0; l < 8; l++) begin
        wr_ptr[l] <= '0;
        rd_ptr[l] <= '0;
      end
      write_rr      <= '0;
      read_rr       <= '0;
      priority_read <= 1'b0;
      fetch_valid   <= 1'b0;
    end else begin
      if (write_go) begin
        wr_ptr[write_lane] <= wr_ptr[write_lane] + 1'b1;
        write_rr <= write_port + 1'b1;
      end
      if (read_go) begin
        rd_ptr[read_lane] <= rd_ptr[read_lane] + 1'b1;
        read_rr <= read_lane + 1'b1;
      end
      if (write_want && read_want && write_bank == read_bank)
        priority_read <= !priority_read;
      fetch_valid <= read_go;
    end
  end

  // Words fetched for the output
  logic        queued_empty, queued_pop;
  logic [34:0] queued_head;

  chip_fifo #(.WIDTH(35), .DEPTH(FETCH_DEPTH)) u_fetch_fifo (
    .clk, .flush(!link_rst_n), .push(fetch_valid), .push_data({fetch_lane, bank_rdata[fetch_bank]}),
    .pop(queued_pop), .head(queued_head), .empty(queued_empty), .full(), .count(queued_count)
  );

  // Output stream. out_ready is registered, so a word may appear up to two
  // cycles after the sink drops it. A lane's frame ends with two or three
  // trailer words: the CRC, the frame number when enabled, then a summary of
  // code words and codes in the frame.
  logic                ready_q;
  logic [1:0]          trailer_step;
  logic [2:0]          trailer_lane;
  logic [CRC_BITS-1:0] crc [8];
  logic [COUNT_BITS-1:0] frame_words [8];
  logic [COUNT_BITS-1:0] frame_codes [8];
  logic [7:0]          lane_open;
  logic [CRC_BITS-1:0] crc_next;
  logic                send_trailer;
  wire  [31:0]         word = queued_head[31:0];
  wire  [2:0]          word_lane = queued_head[34:32];

  always_comb begin
    crc_next = lane_open[word_lane] ? crc[word_lane] : crc_seed;
    for (int b = 31; b >= 0; b--)
      crc_next = {crc_next[CRC_BITS-2:0], 1'b0} ^ ((crc_next[CRC_BITS-1] ^ word[b]) ? CRC_POLY : '0);
  end

  assign send_trailer = ready_q && (trailer_step != 2'd0);
  assign queued_pop   = ready_q && (trailer_step == 2'd0) && !queued_empty;

  // The reduced merge keeps its own copy of this block, so that its
  // synthesis result does not move with changes to the full merge
  if (REDUCED) begin : g_output
    always_ff @(posedge clk) begin
      if (send_trailer) begin
        out_data <= (trailer_step == 2'd1) ? 32'(crc[trailer_lane])
                  : {16'(frame_words[trailer_lane]), 16'(frame_codes[trailer_lane])};
        out_lane <= trailer_lane;
        out_last <= (trailer_step == 2'd2);
      end else if (queued_pop) begin
        out_data <= word;
        out_lane <= word_lane;
        out_last <= 1'b0;
      end
      if (queued_pop) begin
        crc[word_lane]         <= crc_next;
        frame_words[word_lane] <= (lane_open[word_lane] ? frame_words[word_lane] : '0) + 1'b1;
        frame_codes[word_lane] <= (lane_open[word_lane] ? frame_codes[word_lane] : '0)
                                  + COUNT_BITS'(word[31:29]);
      end
      if (!link_rst_n) begin
        trailer_step <= '0;
        trailer_lane <= '0;
        lane_open    <= '0;
      end else begin
        if (send_trailer) begin
          trailer_step <= (trailer_step == 2'd1) ? 2'd2 : 2'd0;
          if (trailer_step == 2'd2)
            lane_open[trailer_lane] <= 1'b0;
        end else if (queued_pop) begin
          lane_open[word_lane] <= 1'b1;
          if (word[28]) begin
            trailer_step <= 2'd1;
            trailer_lane <= word_lane;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        ready_q   <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        ready_q   <= out_ready;
        out_valid <= send_trailer || queued_pop;
      end
    end
  end else begin : g_output
    // Every lane counts the frames it has closed since the stream-path
    // reset, and the number of the current frame can go out as an extra
    // trailer word, so a sink can tell a lost frame from a short one
    logic       number_enable;
    logic [7:0] frame_number [8];

    always_ff @(posedge clk) begin
      if (!rst_n)
        number_enable <= 1'b0;
      else if (cfg_write && cfg_write_addr == 10'd1)
        number_enable <= cfg_write_data[0];
    end

    always_ff @(posedge clk) begin
      for (int l = 0; l < 8; l++)
        if (!link_rst_n)
          frame_number[l] <= '0;
        else if (send_trailer && trailer_step == 2'd2 && trailer_lane == 3'(l))
          frame_number[l] <= frame_number[l] + 1'b1;
    end

    always_ff @(posedge clk) begin
      if (send_trailer) begin
        out_data <= (trailer_step == 2'd1) ? 32'(crc[trailer_lane])
                  : (trailer_step == 2'd3) ? 32'(frame_number[trailer_lane])
                  : {16'(frame_words[trailer_lane]), 16'(frame_codes[trailer_lane])};
        out_lane <= trailer_lane;
        out_last <= (trailer_step == 2'd2);
      end else if (queued_pop) begin
        out_data <= word;
        out_lane <= word_lane;
        out_last <= 1'b0;
      end
      if (queued_pop) begin
        crc[word_lane]         <= crc_next;
        frame_words[word_lane] <= (lane_open[word_lane] ? frame_words[word_lane] : '0) + 1'b1;
        frame_codes[word_lane] <= (lane_open[word_lane] ? frame_codes[word_lane] : '0)
                                  + COUNT_BITS'(word[31:29]);
      end
      if (!link_rst_n) begin
        trailer_step <= '0;
        trailer_lane <= '0;
        lane_open    <= '0;
      end else begin
        if (send_trailer) begin
          trailer_step <= (trailer_step == 2'd1) ? (number_enable ? 2'd3 : 2'd2)
                        : (trailer_step == 2'd3) ? 2'd2 : 2'd0;
          if (trailer_step == 2'd2)
            lane_open[trailer_lane] <= 1'b0;
        end else if (queued_pop) begin
          lane_open[word_lane] <= 1'b1;
          if (word[28]) begin
            trailer_step <= 2'd1;
            trailer_lane <= word_lane;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        ready_q   <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        ready_q   <= out_ready;
        out_valid <= send_trailer || queued_pop;
      end
    end
  end

  // Credit return
  logic [6:0] owed [8];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++)
      if (!link_rst_n)
        owed[l] <= 7'(CREDITS);
      else
        owed[l] <= owed[l] - 7'(owed[l] != '0)
                 + ((queued_pop && word_lane == 3'(l)) ? 7'(word[31:29]) : 7'd0);
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)
      credit <= '0;
    else
      for (int l = 0; l < 8; l++)
        credit[l] <= (owed[l] != '0);
  end
endmodule
