// Matching engine: band schedule, gradient readers and the two SAD arrays.
module dpe_matcher #(
  parameter int DISPARITY_RANGE = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         ready,
  input  logic [9:0]   width,
  output logic         mono_even_rd_en,
  output logic [7:0]   mono_even_rd_addr,
  input  logic [119:0] mono_even_rd_data,
  output logic         mono_odd_rd_en,
  output logic [7:0]   mono_odd_rd_addr,
  input  logic [119:0] mono_odd_rd_data,
  output logic         color_even_rd_en,
  output logic [7:0]   color_even_rd_addr,
  input  logic [119:0] color_even_rd_data,
  output logic         color_odd_rd_en,
  output logic [7:0]   color_odd_rd_addr,
  input  logic [119:0] color_odd_rd_data,
  output logic         cm_valid,
  output logic [6:0]   cm_block,
  output logic [6:0]   cm_disp,
  output logic [13:0]  cm_cost,
  output logic [13:0]  cm_texture,
  output logic         mc_valid,
  output logic [6:0]   mc_block,
  output logic [6:0]   mc_disp,
  output logic         band_done
);

  localparam int LANES = DISPARITY_RANGE / 8;
  localparam int WINDOW = LANES + 7;

  // Word trackers start at block 0: floor((0 + offset) / 10) and its
  // remainder, with floor toward minus infinity for the mono low word.
  localparam int MONO_LOW_WORD = -((DISPARITY_RANGE - 1 + 9) / 10);
  localparam int MONO_LOW_REM = 1 - DISPARITY_RANGE - 10 * MONO_LOW_WORD;
  localparam int COLOR_HIGH_WORD = (DISPARITY_RANGE + 6) / 10;
  localparam int COLOR_HIGH_REM = (DISPARITY_RANGE + 6) % 10;

  // BAND PARAMETERS
  logic [9:0] width_q;
  logic [5:0] last_word_q;    // NW - 1

  // floor(x / 10) is (x * 205) >> 11 for every x below 1024. The last word
  // is loaded from the incoming width at the start edge, because row 0 of
  // block 0 is requested in the next cycle and stops at this word.
  always_ff @(posedge clk)
    if (start) begin
      width_q <= width;
      last_word_q <= 6'((21'(width - 10'd1) * 21'd205) >> 11);
    end

  // REQUEST SCHEDULE
  logic       running_q;
  logic [2:0] slot_q;
  logic [2:0] row_q;
  logic [6:0] blocks_left_q;
  logic       band_end;

  assign band_end = blocks_left_q == 7'd0 && row_q == 3'd7 && slot_q == 3'd7;
  assign ready = ~running_q | band_end;

  always_ff @(posedge clk)
    if (!rst_n)
      running_q <= 1'b0;
    else if (start)
      running_q <= 1'b1;
    else if (band_end)
      running_q <= 1'b0;

  always_ff @(posedge clk)
    if (start) begin
      slot_q <= 3'd0;
      row_q <= 3'd0;
      blocks_left_q <= width[9:3] - 7'd1;
    end else if (running_q) begin
      slot_q <= slot_q + 3'd1;
      if (slot_q == 3'd7) begin
        row_q <= row_q + 3'd1;
        if (row_q == 3'd7)
          blocks_left_q <= blocks_left_q - 7'd1;
      end
    end

  // WORD TRACKERS
  // Each tracker holds floor((8b + offset) / 10) and the remainder. Block
  // b+1 adds 8 to the column, which carries into the word when the
  // remainder is 2 or more.
  logic              block_next;
  logic [5:0]        color_low_word_q;
  logic [3:0]        color_low_rem_q;
  logic signed [6:0] color_high_word_q;
  logic [3:0]        color_high_rem_q;
  logic [5:0]        mono_high_word_q;
  logic [3:0]        mono_high_rem_q;
  logic signed [6:0] mono_low_word_q;
  logic [3:0]        mono_low_rem_q;

  assign block_next = running_q && slot_q == 3'd7 && row_q == 3'd7;

  function automatic logic [3:0] next_rem(input logic [3:0] rem);
    return rem >= 4'd2 ? rem - 4'd2 : rem + 4'd8;
  endfunction

  always_ff @(posedge clk)
    if (start) begin
      color_low_word_q <= 6'd0;
      color_low_rem_q <= 4'd0;
      color_high_word_q <= 7'(COLOR_HIGH_WORD);
      color_high_rem_q <= 4'(COLOR_HIGH_REM);
      mono_high_word_q <= 6'd0;
      mono_high_rem_q <= 4'd7;
      mono_low_word_q <= 7'(MONO_LOW_WORD);
      mono_low_rem_q <= 4'(MONO_LOW_REM);
    end else if (block_next) begin
      color_low_word_q <= color_low_word_q + 6'(color_low_rem_q >= 4'd2);
      color_low_rem_q <= next_rem(color_low_rem_q);
      color_high_word_q <= color_high_word_q + 7'(color_high_rem_q >= 4'd2);
      color_high_rem_q <= next_rem(color_high_rem_q);
      mono_high_word_q <= mono_high_word_q + 6'(mono_high_rem_q >= 4'd2);
      mono_high_rem_q <= next_rem(mono_high_rem_q);
      mono_low_word_q <= mono_low_word_q + 7'(mono_low_rem_q >= 4'd2);
      mono_low_rem_q <= next_rem(mono_low_rem_q);
    end

  // ROW REQUESTS
  logic       row_start;
  logic [5:0] mono_last_word;
  logic [5:0] color_last_word;
  logic [3:0] mono_shift;

  assign row_start = running_q && slot_q == 3'd0;
  assign mono_last_word = mono_low_word_q < 0 ? 6'd0 : 6'(mono_low_word_q);
  assign color_last_word = color_high_word_q > 7'(last_word_q) ? last_word_q : 6'(color_high_word_q);
  assign mono_shift = 4'd9 - mono_high_rem_q;

  // CONSUMPTION SCHEDULE
  // A row stream has at most STREAM_WORDS words, and this count repeats the
  // request count STREAM_WORDS - 3 cycles later (twelve at D = 128). Pass p
  // of a row then reads the row buffer STREAM_WORDS - 4 + p cycles after the
  // row's first request, when words 0 to STREAM_WORDS - 8 + p have landed, so
  // the last word of the longest stream is consumed in the cycle after it
  // lands. Its last position, LANES * (p + 1) + 6, lies in word
  // (LANES * (p + 1) + 6 + s) / 10 with s <= 8, which is at most
  // STREAM_WORDS - 8 + p for every pass at D = 96, 112 and 128.
  localparam int STREAM_WORDS = (DISPARITY_RANGE + 15) / 10 + 1;

  logic [11:0] start_delay_q;
  logic        consume_start;
  logic        consume_q;
  logic [2:0]  consume_pass_q;
  logic [2:0]  consume_row_q;
  logic [6:0]  consume_block_q;
  logic [6:0]  consume_left_q;
  logic        consume_end;

  always_ff @(posedge clk)
    if (!rst_n)
      start_delay_q <= '0;
    else
      start_delay_q <= {start_delay_q[10:0], start};

  assign consume_start = start_delay_q[STREAM_WORDS-4];
  assign consume_end = consume_left_q == 7'd0 && consume_row_q == 3'd7 && consume_pass_q == 3'd7;

  always_ff @(posedge clk)
    if (!rst_n)
      consume_q <= 1'b0;
    else if (consume_start)
      consume_q <= 1'b1;
    else if (consume_end)
      consume_q <= 1'b0;

  always_ff @(posedge clk)
    if (consume_start) begin
      consume_pass_q <= 3'd0;
      consume_row_q <= 3'd0;
      consume_block_q <= 7'd0;
      consume_left_q <= width_q[9:3] - 7'd1;
    end else if (consume_q) begin
      consume_pass_q <= consume_pass_q + 3'd1;
      if (consume_pass_q == 3'd7) begin
        consume_row_q <= consume_row_q + 3'd1;
        if (consume_row_q == 3'd7) begin
          consume_block_q <= consume_block_q + 7'd1;
          consume_left_q <= consume_left_q - 7'd1;
        end
      end
    end

  logic consume_margin;
  logic consume_target;

  assign consume_margin = consume_block_q < 7'd16;
  assign consume_target = consume_q && consume_pass_q == 3'd0;

  // WINDOW STAGE CONTROL
  logic       window_valid_q;
  logic [2:0] window_pass_q;
  logic [2:0] window_row_q;
  logic [6:0] window_block_q;
  logic [6:0] window_left_q;
  logic       window_margin_q;

  always_ff @(posedge clk)
    if (!rst_n)
      window_valid_q <= 1'b0;
    else
      window_valid_q <= consume_q;

  always_ff @(posedge clk) begin
    window_pass_q <= consume_pass_q;
    window_row_q <= consume_row_q;
    window_block_q <= consume_block_q;
    window_left_q <= consume_left_q;
    window_margin_q <= consume_margin;
  end

  // READERS
  logic [WINDOW-1:0][7:0] mono_window;
  logic [WINDOW-1:0][7:0] color_window;
  logic [7:0][7:0]        mono_target;
  logic [7:0][7:0]        color_target;

  dpe_grad_reader #(
    .DISPARITY_RANGE (DISPARITY_RANGE),
    .DESCENDING      (1'b1)
  ) u_mono_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .row_start     (row_start),
    .row_line      (row_q),
    .first_word    (mono_high_word_q),
    .last_word     (mono_last_word),
    .word_shift    (mono_shift),
    .even_rd_en    (mono_even_rd_en),
    .even_rd_addr  (mono_even_rd_addr),
    .even_rd_data  (mono_even_rd_data),
    .odd_rd_en     (mono_odd_rd_en),
    .odd_rd_addr   (mono_odd_rd_addr),
    .odd_rd_data   (mono_odd_rd_data),
    .select_parity (consume_row_q[0]),
    .select_pass   (consume_pass_q),
    .window_load   (consume_q & ~consume_margin),
    .target_load   (consume_target),
    .window        (mono_window),
    .target_tap    (mono_target)
  );

  dpe_grad_reader #(
    .DISPARITY_RANGE (DISPARITY_RANGE),
    .DESCENDING      (1'b0)
  ) u_color_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .row_start     (row_start),
    .row_line      (row_q),
    .first_word    (color_low_word_q),
    .last_word     (color_last_word),
    .word_shift    (color_low_rem_q),
    .even_rd_en    (color_even_rd_en),
    .even_rd_addr  (color_even_rd_addr),
    .even_rd_data  (color_even_rd_data),
    .odd_rd_en     (color_odd_rd_en),
    .odd_rd_addr   (color_odd_rd_addr),
    .odd_rd_data   (color_odd_rd_data),
    .select_parity (consume_row_q[0]),
    .select_pass   (consume_pass_q),
    .window_load   (consume_q),
    .target_load   (consume_target & ~consume_margin),
    .window        (color_window),
    .target_tap    (color_target)
  );

  // ARRAYS
  logic cm_last;

  dpe_sad_array #(
    .DISPARITY_RANGE (DISPARITY_RANGE),
    .COLOR_TO_MONO   (1'b1)
  ) u_cm_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window         (mono_window),
    .target_tap     (color_target),
    .in_valid       (window_valid_q),
    .in_pass        (window_pass_q),
    .in_row         (window_row_q),
    .in_block       (window_block_q),
    .in_blocks_left (window_left_q),
    .in_margin      (window_margin_q),
    .result_valid   (cm_valid),
    .result_last    (cm_last),
    .result_block   (cm_block),
    .result_disp    (cm_disp),
    .result_cost    (cm_cost),
    .result_texture (cm_texture)
  );

  dpe_sad_array #(
    .DISPARITY_RANGE (DISPARITY_RANGE),
    .COLOR_TO_MONO   (1'b0)
  ) u_mc_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window         (color_window),
    .target_tap     (mono_target),
    .in_valid       (window_valid_q),
    .in_pass        (window_pass_q),
    .in_row         (window_row_q),
    .in_block       (window_block_q),
    .in_blocks_left (window_left_q),
    .in_margin      (window_margin_q),
    .result_valid   (mc_valid),
    .result_last    (),
    .result_block   (mc_block),
    .result_disp    (mc_disp),
    .result_cost    (),
    .result_texture ()
  );

  // BAND DONE
  always_ff @(posedge clk)
    if (!rst_n)
      band_done <= 1'b0;
    else
      band_done <= cm_valid & cm_last;

endmodule
