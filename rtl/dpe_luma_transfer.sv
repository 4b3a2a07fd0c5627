// Fetches each output block from both cameras' banks and sends the transferred luma as a pixel stream.
module dpe_luma_transfer #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,

  // BAND
  input  logic         out_start,
  input  logic [37:0]  out_config,        // {width, threshold, gain, offset}
  input  logic         out_first,
  input  logic         out_mono_pair,
  input  logic         out_color_pair,
  input  logic         out_set,
  output logic         fetch_done,

  // FETCH POSITION
  output logic         out_active,
  output logic         mono_pair,
  output logic         color_pair,
  output logic [2:0]   out_line,
  output logic [5:0]   mono_free_words,
  output logic [5:0]   color_free_words,

  // CROSS-CHECK LOOKUP
  output logic         lookup_set,
  output logic [6:0]   lookup_block,
  input  logic [3:0]   lookup_tens,
  input  logic [3:0]   lookup_units,
  input  logic         lookup_valid,

  // BANK READS
  output logic         mono_rd_en,
  output logic [1:0]   mono_rd_bank,
  output logic [7:0]   mono_rd_addr,
  input  logic         mono_rd_grant,
  input  logic [119:0] mono_rd_data,
  output logic         color_rd_en,
  output logic [1:0]   color_rd_bank,
  output logic [7:0]   color_rd_addr,
  input  logic         color_rd_grant,
  input  logic [119:0] color_rd_data,

  // LUMA STREAM
  output logic [15:0]  m_tdata,
  output logic         m_tvalid,
  input  logic         m_tready,
  output logic         m_tuser,
  output logic         m_tlast
);

  // BAND REGISTERS
  logic [6:0]  last_block_q;
  logic        first_q;
  logic        slot_q;
  logic [11:0] gain_q [2];
  logic [9:0]  offset_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_q <= 1'b0;
    else if (out_start)
      slot_q <= !slot_q;
  end

  // The next band may start while blocks of this one are still in the pipeline, so gain and
  // offset are kept per band slot and every block carries its slot.
  always_ff @(posedge clk) begin
    if (out_start) begin
      last_block_q <= 7'(out_config[37:31] - 7'd1);
      first_q <= out_first;
      mono_pair <= out_mono_pair;
      color_pair <= out_color_pair;
      lookup_set <= out_set;
      gain_q[!slot_q] <= out_config[21:10];
      offset_q[!slot_q] <= out_config[9:0];
    end
  end

  // FETCH POSITION
  // The position is the block whose reads are not all granted. Columns below it are never read again
  // in this line, which is what the writer of the next band waits for.
  logic [2:0] out_line_q;
  logic [6:0] block_q;
  logic [5:0] color_word_q;             // word and offset of column 8 * block_q
  logic [3:0] color_offset_q;
  logic       look_ready_q;             // the lookup answers one cycle after the block is presented
  logic       advance;
  logic       block_is_last;

  assign block_is_last = block_q == last_block_q;
  assign out_line = out_line_q;
  assign lookup_block = block_q;
  assign color_free_words = color_word_q;
  assign mono_free_words = (color_word_q < 6'd13) ? 6'd0 : color_word_q - 6'd13 + 6'(color_offset_q >= 4'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= advance && block_is_last && out_line_q == 3'd7;
      if (out_start)
        out_active <= 1'b1;
      else if (advance && block_is_last && out_line_q == 3'd7)
        out_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_start || (advance && block_is_last)) begin
      out_line_q <= out_start ? 3'd0 : out_line_q + 3'd1;
      block_q <= 7'd16;
      color_word_q <= 6'd12;
      color_offset_q <= 4'd8;
    end else if (advance) begin
      block_q <= block_q + 7'd1;
      if (color_offset_q >= 4'd2) begin
        color_word_q <= color_word_q + 6'd1;
        color_offset_q <= color_offset_q - 4'd2;
      end else begin
        color_offset_q <= color_offset_q + 4'd8;
      end
    end
  end

  always_ff @(posedge clk) begin
    look_ready_q <= !(out_start || advance);
  end

  // BLOCK ENTRIES
  logic       entry_busy_q [2];         // allocated, not yet taken by the serializer
  logic       entry_mono_done_q [2];
  logic       entry_color_done_q [2];
  logic       entry_valid_q [2];
  logic       entry_user_q [2];
  logic       entry_last_q [2];
  logic       entry_slot_q [2];
  logic [9:0] entry_mono_q [2][8];
  logic [9:0] entry_color_q [2][8];
  logic       fill_entry_q;
  logic       drain_entry_q;
  logic       entry_take;

  // ADDRESS
  // The mono start column 8b - d is reached from the color one with d in tens and units.
  logic       reading_q;
  logic       begin_read;
  logic [4:0] mono_offset_raw;
  logic [3:0] mono_offset;
  logic [5:0] mono_word;

  assign mono_offset_raw = {1'b0, color_offset_q} - {1'b0, lookup_units};
  assign mono_offset = mono_offset_raw[4] ? 4'(mono_offset_raw + 5'd10) : mono_offset_raw[3:0];
  assign mono_word = color_word_q - 6'(lookup_tens) - 6'(mono_offset_raw[4]);

  assign begin_read = out_active && !reading_q && look_ready_q && !entry_busy_q[fill_entry_q];

  // READ ISSUE
  logic [5:0] mono_word_q;
  logic [5:0] color_read_word_q;
  logic [1:0] mono_left_q;
  logic [1:0] color_left_q;
  logic       mono_second_q;
  logic       color_second_q;
  logic       mono_finish;
  logic       color_finish;

  assign mono_rd_en = mono_left_q != 2'd0;
  assign mono_rd_bank = {mono_pair, out_line_q[0]};
  assign mono_rd_addr = {out_line_q[2:1], mono_word_q};
  assign color_rd_en = color_left_q != 2'd0;
  assign color_rd_bank = {color_pair, out_line_q[0]};
  assign color_rd_addr = {out_line_q[2:1], color_read_word_q};

  assign mono_finish = mono_left_q == 2'd0 || (mono_left_q == 2'd1 && mono_rd_grant);
  assign color_finish = color_left_q == 2'd0 || (color_left_q == 2'd1 && color_rd_grant);
  assign advance = reading_q && mono_finish && color_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      mono_left_q <= '0;
      color_left_q <= '0;
    end else if (begin_read) begin
      reading_q <= 1'b1;
      mono_left_q <= (mono_offset >= 4'd3) ? 2'd2 : 2'd1;
      color_left_q <= (color_offset_q >= 4'd3) ? 2'd2 : 2'd1;
    end else begin
      if (advance)
        reading_q <= 1'b0;
      if (mono_rd_grant)
        mono_left_q <= mono_left_q - 2'd1;
      if (color_rd_grant)
        color_left_q <= color_left_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_read) begin
      mono_word_q <= mono_word;
      color_read_word_q <= color_word_q;
      mono_second_q <= 1'b0;
      color_second_q <= 1'b0;
    end else begin
      if (mono_rd_grant) begin
        mono_word_q <= mono_word_q + 6'd1;
        mono_second_q <= 1'b1;
      end
      if (color_rd_grant) begin
        color_read_word_q <= color_read_word_q + 6'd1;
        color_second_q <= 1'b1;
      end
    end
  end

  // READ RETURN
  // A granted read returns its word three cycles later in the bank's output read-data register.
  // Its tag travels alongside: entry, first or second word, last read of the block, pixel offset.
  logic [2:0] mono_tag_valid_q;
  logic [2:0] mono_tag_second_q;
  logic [2:0] mono_tag_last_q;
  logic [2:0] mono_tag_entry_q;
  logic [3:0] mono_tag_offset_q [3];
  logic [2:0] color_tag_valid_q;
  logic [2:0] color_tag_second_q;
  logic [2:0] color_tag_last_q;
  logic [2:0] color_tag_entry_q;
  logic [3:0] color_tag_offset_q [3];
  logic [3:0] mono_read_offset_q;
  logic [3:0] color_read_offset_q;

  always_ff @(posedge clk) begin
    if (begin_read) begin
      mono_read_offset_q <= mono_offset;
      color_read_offset_q <= color_offset_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mono_tag_valid_q <= '0;
      color_tag_valid_q <= '0;
    end else begin
      mono_tag_valid_q <= {mono_tag_valid_q[1:0], mono_rd_grant};
      color_tag_valid_q <= {color_tag_valid_q[1:0], color_rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    mono_tag_second_q <= {mono_tag_second_q[1:0], mono_second_q};
    mono_tag_last_q <= {mono_tag_last_q[1:0], mono_left_q == 2'd1};
    mono_tag_entry_q <= {mono_tag_entry_q[1:0], fill_entry_q};
    mono_tag_offset_q <= '{mono_tag_offset_q[1], mono_tag_offset_q[0], mono_read_offset_q};
    color_tag_second_q <= {color_tag_second_q[1:0], color_second_q};
    color_tag_last_q <= {color_tag_last_q[1:0], color_left_q == 2'd1};
    color_tag_entry_q <= {color_tag_entry_q[1:0], fill_entry_q};
    color_tag_offset_q <= '{color_tag_offset_q[1], color_tag_offset_q[0], color_read_offset_q};
  end

  // PIXEL EXTRACTION
  // Pixel j of the block is word pixel (offset + j) mod 10, taken from the first word when
  // offset + j < 10 and from the second word otherwise.
  logic       mono_arrive;
  logic       color_arrive;
  logic       mono_arrive_entry;
  logic       color_arrive_entry;
  logic [3:0] mono_arrive_offset;
  logic [3:0] color_arrive_offset;
  logic [9:0] mono_pick [8];
  logic [9:0] color_pick [8];
  logic [7:0] mono_take_pixel;
  logic [7:0] color_take_pixel;

  assign mono_arrive = mono_tag_valid_q[2];
  assign color_arrive = color_tag_valid_q[2];
  assign mono_arrive_entry = mono_tag_entry_q[2];
  assign color_arrive_entry = color_tag_entry_q[2];
  assign mono_arrive_offset = mono_tag_offset_q[2];
  assign color_arrive_offset = color_tag_offset_q[2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      mono_pick[j] = mono_rd_data[10*j +: 10];
      color_pick[j] = color_rd_data[10*j +: 10];
      mono_take_pixel[j] = 1'b0;
      color_take_pixel[j] = 1'b0;
      for (int o = 0; o < 10; o++) begin
        if (mono_arrive_offset == 4'(o)) begin
          mono_pick[j] = mono_rd_data[10*((o + j) % 10) +: 10];
          mono_take_pixel[j] = (o + j >= 10) == mono_tag_second_q[2];
        end
        if (color_arrive_offset == 4'(o)) begin
          color_pick[j] = color_rd_data[10*((o + j) % 10) +: 10];
          color_take_pixel[j] = (o + j >= 10) == color_tag_second_q[2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (mono_arrive && mono_take_pixel[j])
        entry_mono_q[mono_arrive_entry][j] <= mono_pick[j];
      if (color_arrive && color_take_pixel[j])
        entry_color_q[color_arrive_entry][j] <= color_pick[j];
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy_q <= '{1'b0, 1'b0};
      entry_mono_done_q <= '{1'b0, 1'b0};
      entry_color_done_q <= '{1'b0, 1'b0};
      fill_entry_q <= 1'b0;
      drain_entry_q <= 1'b0;
    end else begin
      if (begin_read)
        entry_busy_q[fill_entry_q] <= 1'b1;
      if (advance)
        fill_entry_q <= !fill_entry_q;
      if (mono_arrive && mono_tag_last_q[2])
        entry_mono_done_q[mono_arrive_entry] <= 1'b1;
      if (color_arrive && color_tag_last_q[2])
        entry_color_done_q[color_arrive_entry] <= 1'b1;
      if (entry_take) begin
        entry_busy_q[drain_entry_q] <= 1'b0;
        entry_mono_done_q[drain_entry_q] <= 1'b0;
        entry_color_done_q[drain_entry_q] <= 1'b0;
        drain_entry_q <= !drain_entry_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_read) begin
      entry_valid_q[fill_entry_q] <= lookup_valid;
      entry_user_q[fill_entry_q] <= first_q && out_line_q == 3'd0 && block_q == 7'd16;
      entry_last_q[fill_entry_q] <= block_is_last;
      entry_slot_q[fill_entry_q] <= slot_q;
    end
  end

  // SERIALIZER
  logic [9:0] serial_mono_q [8];
  logic [9:0] serial_color_q [8];
  logic       serial_busy_q;
  logic [2:0] serial_beat_q;
  logic       serial_valid_q;
  logic       serial_user_q;
  logic       serial_last_q;
  logic [11:0] serial_gain_q;
  logic [9:0]  serial_offset_q;
  logic       entry_ready;
  logic       emit;
  logic [3:0] reserved_q;               // beats emitted and not yet moved out of the FIFO
  logic       fifo_pop;

  assign emit = serial_busy_q && reserved_q != 4'(FIFO_DEPTH);
  assign entry_ready = entry_mono_done_q[drain_entry_q] && entry_color_done_q[drain_entry_q];
  assign entry_take = entry_ready && (!serial_busy_q || (emit && serial_beat_q == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial_busy_q <= 1'b0;
      serial_beat_q <= '0;
      reserved_q <= '0;
    end else begin
      if (entry_take) begin
        serial_busy_q <= 1'b1;
        serial_beat_q <= '0;
      end else if (emit) begin
        serial_busy_q <= serial_beat_q != 3'd7;
        serial_beat_q <= serial_beat_q + 3'd1;
      end
      reserved_q <= reserved_q + 4'(emit) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      serial_mono_q <= entry_mono_q[drain_entry_q];
      serial_color_q <= entry_color_q[drain_entry_q];
      serial_valid_q <= entry_valid_q[drain_entry_q];
      serial_user_q <= entry_user_q[drain_entry_q];
      serial_last_q <= entry_last_q[drain_entry_q];
      serial_gain_q <= gain_q[entry_slot_q[drain_entry_q]];
      serial_offset_q <= offset_q[entry_slot_q[drain_entry_q]];
    end else if (emit) begin
      for (int j = 0; j < 7; j++) begin
        serial_mono_q[j] <= serial_mono_q[j+1];
        serial_color_q[j] <= serial_color_q[j+1];
      end
    end
  end

  // GAIN PRODUCT
  // The 10x12 product is formed as four partial products, summed in the next stage.
  logic        prod_beat_q;
  logic [12:0] prod_part_q [4];
  logic [9:0]  prod_color_q;
  logic        prod_valid_q;
  logic        prod_user_q;
  logic        prod_last_q;
  logic [9:0]  prod_offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prod_beat_q <= 1'b0;
    else
      prod_beat_q <= emit;
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int part = 0; part < 4; part++)
        prod_part_q[part] <= serial_mono_q[0] * serial_gain_q[3*part +: 3];
      prod_color_q <= serial_color_q[0];
      prod_valid_q <= serial_valid_q;
      prod_user_q <= serial_user_q && serial_beat_q == 3'd0;
      prod_last_q <= serial_last_q && serial_beat_q == 3'd7;
      prod_offset_q <= serial_offset_q;
    end
  end

  // SCALE
  logic        scale_beat_q;
  logic [11:0] scale_luma_q;
  logic [9:0]  scale_color_q;
  logic        scale_valid_q;
  logic        scale_user_q;
  logic        scale_last_q;
  logic [9:0]  scale_offset_q;
  logic [21:0] product;

  assign product = 22'(prod_part_q[0]) + (22'(prod_part_q[1]) << 3) + (22'(prod_part_q[2]) << 6)
                 + (22'(prod_part_q[3]) << 9) + 22'd512;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scale_beat_q <= 1'b0;
    else
      scale_beat_q <= prod_beat_q;
  end

  always_ff @(posedge clk) begin
    if (prod_beat_q) begin
      scale_luma_q <= product[21:10];
      scale_color_q <= prod_color_q;
      scale_valid_q <= prod_valid_q;
      scale_user_q <= prod_user_q;
      scale_last_q <= prod_last_q;
      scale_offset_q <= prod_offset_q;
    end
  end

  // OFFSET AND CLIP
  logic [13:0] shifted;
  logic [9:0]  clipped;
  logic [12:0] fifo_in;

  assign shifted = {2'b0, scale_luma_q} + {{4{scale_offset_q[9]}}, scale_offset_q};
  assign clipped = shifted[13] ? 10'd0 : (shifted[12:10] != 3'd0) ? 10'd1023 : shifted[9:0];
  assign fifo_in = scale_valid_q ? {scale_user_q, scale_last_q, 1'b0, clipped}
                                 : {scale_user_q, scale_last_q, 1'b1, scale_color_q};

  // OUTPUT FIFO
  localparam int FIFO_PTR_W = $clog2(FIFO_DEPTH);

  logic [12:0]           fifo_q [FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] fifo_wr_ptr_q;
  logic [FIFO_PTR_W-1:0] fifo_rd_ptr_q;
  logic [FIFO_PTR_W:0]   fifo_count_q;
  logic                  taken;

  assign taken = m_tvalid && m_tready && port_enable;
  assign fifo_pop = fifo_count_q != '0 && (!m_tvalid || taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_ptr_q <= '0;
      fifo_rd_ptr_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (scale_beat_q)
        fifo_wr_ptr_q <= fifo_wr_ptr_q + 1'b1;
      if (fifo_pop)
        fifo_rd_ptr_q <= fifo_rd_ptr_q + 1'b1;
      fifo_count_q <= fifo_count_q + (FIFO_PTR_W+1)'(scale_beat_q) - (FIFO_PTR_W+1)'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (scale_beat_q)
      fifo_q[fifo_wr_ptr_q] <= fifo_in;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_tvalid <= 1'b0;
    else if (fifo_pop)
      m_tvalid <= 1'b1;
    else if (taken)
      m_tvalid <= 1'b0;
  end

  // TUSER and TLAST are reset so that no control output is unknown after reset; the data is not.
  always_ff @(posedge clk) begin
    if (!rst_n)
      {m_tuser, m_tlast} <= 2'b00;
    else if (fifo_pop)
      {m_tuser, m_tlast} <= fifo_q[fifo_rd_ptr_q][12:11];
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      m_tdata[10:0] <= fifo_q[fifo_rd_ptr_q][10:0];
  end

  assign m_tdata[15:11] = 5'd0;

endmodule
