// Takes one camera's pixel stream apart into lines and bands and writes it to the banks as 10-pixel words.
module dpe_band_writer #(
  parameter int QUEUE_DEPTH = 6,
  parameter int HELD_FREE_WORDS = 0       // words of line 0 free while the held band waits for output
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,

  // PIXEL STREAM
  input  logic [15:0]  s_tdata,
  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic         s_tuser,
  input  logic         s_tlast,
  output logic         sof_accept,

  // FRAMES
  input  logic [37:0]  config_even,         // {width, threshold, gain, offset} by frame parity
  input  logic [37:0]  config_odd,
  output logic [3:0]   frame_count,
  output logic         frame_start,
  output logic [8:0]   band_count,
  output logic         band_end_queued,
  input  logic [3:0]   other_frame_count,

  // PAIR STATE
  input  logic [1:0]   pair_free,
  input  logic [1:0]   pair_held,
  input  logic         out_active,
  input  logic         out_pair,
  input  logic [2:0]   out_line,
  input  logic [5:0]   out_free_words,

  // BANK WRITES
  output logic         wr_en,
  output logic [1:0]   wr_bank,
  output logic [7:0]   wr_addr,
  output logic [119:0] wr_data,

  // COMPLETE BANDS
  output logic         band_full,
  output logic         band_full_pair,
  output logic         band_tag,
  output logic         band_tag_pair,
  output logic [1:0]   pair_age [2],          // frames this camera started since the band, 3 for 3 or more
  output logic [8:0]   pair_band [2],
  output logic [37:0]  pair_config [2],

  // STATUS EVENTS
  output logic         line_error,
  output logic         sof_drop
);

  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);

  // INPUT BUFFER
  // The head beat sits in its own register and a skid register takes the beat that arrives while
  // the core stops, so TREADY is a register.
  logic       head_valid_q;
  logic       head_user_q;
  logic       head_last_q;
  logic [9:0] pixel_q;
  logic       skid_valid_q;
  logic [11:0] skid_q;
  logic       in_push;
  logic       in_pop;
  logic       head_free;

  assign in_push = s_tvalid && s_tready && port_enable;
  assign sof_accept = in_push && s_tuser;
  assign head_free = !head_valid_q || in_pop;

  // A start of frame that has to wait at the head closes the input from the next beat on.
  logic next_blocked;
  logic head_hold_next;

  assign head_hold_next = next_blocked &&
                          (head_free ? (skid_valid_q ? skid_q[11] : in_push && s_tuser) : head_user_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      s_tready <= 1'b1;
    end else begin
      if (head_free)
        head_valid_q <= skid_valid_q || in_push;
      skid_valid_q <= !head_free && (skid_valid_q || in_push);
      s_tready <= !head_hold_next && (head_free || !(skid_valid_q || in_push));
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid_q)
      {head_user_q, head_last_q, pixel_q} <= skid_q;
    else if (head_free && in_push)
      {head_user_q, head_last_q, pixel_q} <= {s_tuser, s_tlast, s_tdata[9:0]};
    if (!head_free && in_push)
      skid_q <= {s_tuser, s_tlast, s_tdata[9:0]};
  end

  // FRAME AND BAND COUNTERS
  // The word and line end flags describe the pixel at the head, one pixel ahead of its use.
  logic        synced_q;
  logic [3:0]  sof_count_q;
  logic [37:0] frame_config_q;
  logic [9:0]  width_last_q;
  logic [9:0]  col_q;
  logic [5:0]  word_q;
  logic [3:0]  offset_q;
  logic [2:0]  line_q;
  logic [8:0]  band_q;
  logic        band_started_q;
  logic        fill_pair_q;
  logic        at_word_end_q;
  logic        at_line_end_q;

  logic [3:0]  next_lead;
  logic        sof_blocked_q;
  logic        start_frame;
  logic        take_pixel;
  logic [37:0] new_config;
  logic [5:0]  word;
  logic [3:0]  offset;
  logic [2:0]  line;
  logic        col_last;
  logic        word_done;
  logic        band_done;
  logic        queue_full;
  logic        stall;
  logic [9:0]  next_col;
  logic [3:0]  next_offset;
  logic [9:0]  next_width_last;

  assign frame_count = sof_count_q;
  assign frame_start = take_pixel && start_frame;
  assign band_count = band_q;

  // A start of frame that would put this camera two frames ahead waits. The flag is registered from
  // this camera's count after the edge and the other's before it, so it may hold a start one cycle
  // longer after the other camera's start, never less.
  assign next_lead = sof_count_q + 4'(start_frame) - other_frame_count;
  assign next_blocked = next_lead != 4'd0 && !next_lead[3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      sof_blocked_q <= 1'b0;
    else
      sof_blocked_q <= next_blocked;
  end

  assign new_config = sof_count_q[0] ? config_even : config_odd;
  assign start_frame = head_valid_q && head_user_q && !sof_blocked_q;

  assign word = start_frame ? 6'd0 : word_q;
  assign offset = start_frame ? 4'd0 : offset_q;
  assign line = start_frame ? 3'd0 : line_q;
  assign col_last = !head_user_q && at_line_end_q;
  assign word_done = !head_user_q && at_word_end_q;
  assign band_done = col_last && line_q == 3'd7;

  assign stall = head_user_q ? sof_blocked_q : (word_done && queue_full);
  assign in_pop = head_valid_q && !stall;
  assign take_pixel = in_pop && (head_user_q || synced_q);

  assign next_col = col_last ? 10'd0 : (start_frame ? 10'd1 : col_q + 10'd1);
  assign next_offset = (col_last || offset == 4'd9) ? 4'd0 : offset + 4'd1;
  assign next_width_last = start_frame ? new_config[37:28] - 10'd1 : width_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      sof_count_q <= '0;
      col_q <= '0;
      word_q <= '0;
      offset_q <= '0;
      line_q <= '0;
      band_q <= '0;
      band_started_q <= 1'b0;
      fill_pair_q <= 1'b0;
      at_word_end_q <= 1'b0;
      at_line_end_q <= 1'b0;
    end else if (take_pixel) begin
      if (start_frame) begin
        synced_q <= 1'b1;
        sof_count_q <= sof_count_q + 4'd1;
        band_q <= '0;
      end
      band_started_q <= !band_done;
      col_q <= next_col;
      offset_q <= next_offset;
      word_q <= col_last ? 6'd0 : (offset == 4'd9) ? word + 6'd1 : word;
      line_q <= col_last ? line + 3'd1 : line;
      at_line_end_q <= next_col == next_width_last;
      at_word_end_q <= (next_offset == 4'd0 && !col_last) || next_col == next_width_last;
      if (band_done) begin
        band_q <= band_q + 9'd1;
        fill_pair_q <= !fill_pair_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pixel && start_frame) begin
      frame_config_q <= new_config;
      width_last_q <= next_width_last;
    end
  end

  // COMPLETE BAND TAGS
  // A band keeps its frame as an age, not a frame number, because its last word can wait for its
  // pair while both cameras pass any number of frames. The sequencer orders the two cameras' bands
  // when the later one is tagged, while the ages it needs are still exact.
  assign band_tag = take_pixel && band_done;
  assign band_tag_pair = fill_pair_q;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (band_tag && fill_pair_q == 1'(pair))
        pair_age[pair] <= 2'd0;
      else if (frame_start && pair_age[pair] != 2'd3)
        pair_age[pair] <= pair_age[pair] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (band_tag) begin
      pair_band[fill_pair_q] <= band_q;
      pair_config[fill_pair_q] <= frame_config_q;
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_error <= 1'b0;
      sof_drop <= 1'b0;
    end else begin
      line_error <= take_pixel && (head_last_q != col_last);
      sof_drop <= take_pixel && start_frame && synced_q && band_started_q;
    end
  end

  // WORD ASSEMBLY
  logic [9:0]   cur_q [10];
  logic [9:0]   prev_q;
  logic [119:0] new_word;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      if (col_last && 4'(i) >= offset)
        new_word[10*i +: 10] = pixel_q;
      else
        new_word[10*i +: 10] = cur_q[i];
    end
    new_word[109:100] = (col_last ? word : word - 6'd1) == 6'd0 ? cur_q[0] : prev_q;
    new_word[119:110] = pixel_q;
  end

  always_ff @(posedge clk) begin
    if (take_pixel) begin
      cur_q[offset] <= pixel_q;
      if (offset == 4'd0)
        prev_q <= cur_q[9];
    end
  end

  // WRITE QUEUE
  // Words wait here until the pair they go to is free, or until the output of the band it
  // still holds has read past them.
  logic [119:0]           queue_data_q [QUEUE_DEPTH];
  logic [5:0]             queue_word_q [QUEUE_DEPTH];
  logic [2:0]             queue_line_q [QUEUE_DEPTH];
  logic                   queue_pair_q [QUEUE_DEPTH];
  logic                   queue_end_q [QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_wr_ptr_q;
  logic [QUEUE_PTR_W-1:0] queue_rd_ptr_q;
  logic [QUEUE_PTR_W:0]   queue_count_q;
  logic                   queue_push;
  logic                   queue_pop;

  assign queue_full = queue_count_q == (QUEUE_PTR_W+1)'(QUEUE_DEPTH);
  assign queue_push = take_pixel && word_done;

  // A band is complete but not yet written while its last word waits here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      band_end_queued <= 1'b0;
    else if (band_tag)
      band_end_queued <= 1'b1;
    else if (band_full)
      band_end_queued <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_ptr_q <= '0;
      queue_rd_ptr_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push)
        queue_wr_ptr_q <= (queue_wr_ptr_q == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_wr_ptr_q + 1'b1;
      if (queue_pop)
        queue_rd_ptr_q <= (queue_rd_ptr_q == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_rd_ptr_q + 1'b1;
      queue_count_q <= queue_count_q + (QUEUE_PTR_W+1)'(queue_push) - (QUEUE_PTR_W+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data_q[queue_wr_ptr_q] <= new_word;
      queue_word_q[queue_wr_ptr_q] <= col_last ? word : word - 6'd1;
      queue_line_q[queue_wr_ptr_q] <= line;
      queue_pair_q[queue_wr_ptr_q] <= fill_pair_q;
      queue_end_q[queue_wr_ptr_q] <= band_done;
    end
  end

  // WRITE PERMISSION
  // The permission of the head word is registered, which is safe because the states it reads only
  // grow more permissive, except through this writer's own writes. After a write the next word
  // waits one cycle for its own permission.
  // The last word of a band marks the pair full, so it waits until the pair is free. After a change
  // to a narrower stripe it could otherwise pass the output of the wider band still held there.
  logic [5:0] head_word;
  logic [2:0] head_line;
  logic       head_pair;
  logic       head_end;
  logic [2:0] limit_line;
  logic [5:0] limit_words;
  logic       head_allowed;
  logic       allowed_q;

  assign head_word = queue_word_q[queue_rd_ptr_q];
  assign head_line = queue_line_q[queue_rd_ptr_q];
  assign head_pair = queue_pair_q[queue_rd_ptr_q];
  assign head_end = queue_end_q[queue_rd_ptr_q];

  always_comb begin
    if (out_active && out_pair == head_pair) begin
      limit_line = out_line;
      limit_words = out_free_words;
    end else begin
      limit_line = 3'd0;
      limit_words = 6'(HELD_FREE_WORDS);
    end
    head_allowed = queue_count_q != '0 &&
                   (pair_free[head_pair] ||
                    (pair_held[head_pair] && !head_end &&
                     (head_line < limit_line || (head_line == limit_line && head_word < limit_words))));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      allowed_q <= 1'b0;
    else
      allowed_q <= head_allowed && !queue_pop;
  end

  assign queue_pop = allowed_q;
  assign wr_en = queue_pop;
  assign wr_bank = {head_pair, head_line[0]};
  assign wr_addr = {head_line[2:1], head_word};
  assign wr_data = queue_data_q[queue_rd_ptr_q];
  assign band_full = queue_pop && head_end;
  assign band_full_pair = head_pair;

endmodule
