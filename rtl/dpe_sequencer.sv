// Pairs the two cameras' complete bands by tag and moves each band through matching and output.
module dpe_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // FRAME CONFIGURATION
  input  logic [37:0] reg_config,           // {width, threshold, gain, offset}
  input  logic        mono_sof_accept,
  input  logic        color_sof_accept,
  output logic [37:0] config_even,
  output logic [37:0] config_odd,

  // MONO PAIRS
  input  logic [3:0]  mono_frame_count,
  input  logic [8:0]  mono_band_count,
  input  logic        mono_band_end_queued,
  input  logic        mono_band_full,
  input  logic        mono_band_full_pair,
  input  logic [3:0]  mono_pair_frame [2],
  input  logic [8:0]  mono_pair_band [2],
  output logic [1:0]  mono_pair_free,
  output logic [1:0]  mono_pair_held,

  // COLOR PAIRS
  input  logic [3:0]  color_frame_count,
  input  logic [8:0]  color_band_count,
  input  logic        color_band_end_queued,
  input  logic        color_band_full,
  input  logic        color_band_full_pair,
  input  logic [3:0]  color_pair_frame [2],
  input  logic [8:0]  color_pair_band [2],
  input  logic [37:0] color_pair_config [2],
  output logic [1:0]  color_pair_free,
  output logic [1:0]  color_pair_held,

  // MATCHING
  output logic        match_start,
  input  logic        match_ready,
  output logic [9:0]  match_width,
  output logic        mono_match_pair,
  output logic        color_match_pair,
  input  logic        table_done,
  output logic [5:0]  result_threshold,

  // OUTPUT
  output logic        out_start,
  output logic [37:0] out_config,
  output logic        out_first,
  output logic        out_mono_pair,
  output logic        out_color_pair,
  output logic        out_set,
  input  logic        out_fetch_done,

  output logic        unpaired
);

  typedef enum logic [1:0] {
    PAIR_FREE     = 2'd0,
    PAIR_FULL     = 2'd1,
    PAIR_MATCHING = 2'd2,
    PAIR_HELD     = 2'd3
  } pair_state_t;

  // CONFIGURATION STORE
  // The first start of frame of a frame, seen at the pins, captures the registers for both cameras.
  logic [3:0]  mono_pin_frame_q;
  logic [3:0]  color_pin_frame_q;
  logic [3:0]  pin_lead;
  logic        mono_capture;
  logic        color_capture;
  logic [37:0] config_store_q [2];

  assign pin_lead = mono_pin_frame_q - color_pin_frame_q;
  assign mono_capture = mono_sof_accept && !pin_lead[3];
  assign color_capture = color_sof_accept && (pin_lead[3] || pin_lead == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mono_pin_frame_q <= '0;
      color_pin_frame_q <= '0;
    end else begin
      if (mono_sof_accept)
        mono_pin_frame_q <= mono_pin_frame_q + 4'd1;
      if (color_sof_accept)
        color_pin_frame_q <= color_pin_frame_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (mono_capture)
      config_store_q[!mono_pin_frame_q[0]] <= reg_config;
    else if (color_capture)
      config_store_q[!color_pin_frame_q[0]] <= reg_config;
  end

  assign config_even = config_store_q[0];
  assign config_odd = config_store_q[1];

  // PAIR STATES
  pair_state_t mono_state_q [2];
  pair_state_t color_state_q [2];
  logic        mono_head_q;
  logic        color_head_q;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair_flags
    assign mono_pair_free[pair] = mono_state_q[pair] == PAIR_FREE;
    assign mono_pair_held[pair] = mono_state_q[pair] == PAIR_HELD;
    assign color_pair_free[pair] = color_state_q[pair] == PAIR_FREE;
    assign color_pair_held[pair] = color_state_q[pair] == PAIR_HELD;
  end

  // TAG COMPARE
  logic [3:0] mono_frame;
  logic [3:0] color_frame;
  logic [8:0] mono_band;
  logic [8:0] color_band;
  logic [3:0] frame_diff;
  logic       mono_full;
  logic       color_full;
  logic       both_full;
  logic       tags_equal;
  logic       mono_older;
  logic       mono_passed;
  logic       color_passed;
  logic       action;
  logic       pair_match_q;
  logic       discard_mono_q;
  logic       discard_color_q;

  assign mono_frame = mono_pair_frame[mono_head_q];
  assign color_frame = color_pair_frame[color_head_q];
  assign mono_band = mono_pair_band[mono_head_q];
  assign color_band = color_pair_band[color_head_q];
  assign frame_diff = mono_frame - color_frame;
  assign mono_full = mono_state_q[mono_head_q] == PAIR_FULL;
  assign color_full = color_state_q[color_head_q] == PAIR_FULL;
  assign both_full = mono_full && color_full;
  assign tags_equal = frame_diff == 4'd0 && mono_band == color_band;
  assign mono_older = frame_diff[3] || (frame_diff == 4'd0 && mono_band < color_band);

  // UNPAIRABLE BANDS
  // A complete band is discarded without waiting for the other camera's next band once that camera
  // has moved past its tag with no complete band of its own left to write.
  function automatic logic moved_past(input logic [3:0] frame, input logic [8:0] band,
                                      input logic [3:0] tag_frame, input logic [8:0] tag_band);
    logic [3:0] lead;
    lead = frame - tag_frame;
    return (lead != 4'd0 && !lead[3]) || (lead == 4'd0 && band > tag_band);
  endfunction

  assign mono_passed = !color_full && !color_band_end_queued &&
                       moved_past(color_frame_count, color_band_count, mono_frame, mono_band);
  assign color_passed = !mono_full && !mono_band_end_queued &&
                        moved_past(mono_frame_count, mono_band_count, color_frame, color_band);

  // A decision is made on the states of the previous cycle, so every action clears them for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_match_q <= 1'b0;
      discard_mono_q <= 1'b0;
      discard_color_q <= 1'b0;
    end else begin
      pair_match_q <= both_full && tags_equal && !action;
      discard_mono_q <= mono_full && (color_full ? !tags_equal && mono_older : mono_passed) && !action;
      discard_color_q <= color_full && (mono_full ? !tags_equal && !mono_older : color_passed) && !action;
    end
  end

  // TABLE SETS
  // A band owns one cross-check table set from the start of its matching to the end of its output fetch.
  logic        set_busy_q [2];
  logic        set_done_q [2];
  logic        start_set_q;
  logic        done_set_q;
  logic        next_out_set_q;
  logic        out_running_q;
  logic [37:0] set_config_q [2];
  logic        set_first_q [2];
  logic        set_mono_pair_q [2];
  logic        set_color_pair_q [2];

  assign match_start = pair_match_q && match_ready && !set_busy_q[start_set_q];
  assign action = match_start || discard_mono_q || discard_color_q;
  assign match_width = color_pair_config[color_head_q][37:28];
  assign result_threshold = set_config_q[done_set_q][27:22];
  assign unpaired = discard_mono_q || discard_color_q;

  // FIRST BAND OF A FRAME
  // Bands are output in the order they are matched. The frame of the last matched band is kept
  // with a flag for 16 color starts of frame since, after which its 4-bit number means nothing.
  logic [3:0] last_match_frame_q;
  logic       last_match_valid_q;
  logic       frames_wrapped_q;
  logic       match_first;

  assign match_first = !last_match_valid_q || frames_wrapped_q || color_frame != last_match_frame_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_match_valid_q <= 1'b0;
      frames_wrapped_q <= 1'b0;
    end else if (match_start) begin
      last_match_valid_q <= 1'b1;
      frames_wrapped_q <= 1'b0;
    end else if (color_sof_accept && color_pin_frame_q + 4'd1 == last_match_frame_q) begin
      frames_wrapped_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (match_start) begin
      last_match_frame_q <= color_frame;
      set_config_q[start_set_q] <= color_pair_config[color_head_q];
      set_first_q[start_set_q] <= match_first;
      set_mono_pair_q[start_set_q] <= mono_head_q;
      set_color_pair_q[start_set_q] <= color_head_q;
      mono_match_pair <= mono_head_q;
      color_match_pair <= color_head_q;
    end
  end

  // OUTPUT START
  logic out_ready;

  assign out_ready = !out_running_q && set_done_q[next_out_set_q];

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_start <= 1'b0;
    else
      out_start <= out_ready;
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      out_config <= set_config_q[next_out_set_q];
      out_first <= set_first_q[next_out_set_q];
      out_mono_pair <= set_mono_pair_q[next_out_set_q];
      out_color_pair <= set_color_pair_q[next_out_set_q];
      out_set <= next_out_set_q;
    end
  end

  // STATE UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mono_state_q <= '{PAIR_FREE, PAIR_FREE};
      color_state_q <= '{PAIR_FREE, PAIR_FREE};
      mono_head_q <= 1'b0;
      color_head_q <= 1'b0;
      set_busy_q <= '{1'b0, 1'b0};
      set_done_q <= '{1'b0, 1'b0};
      start_set_q <= 1'b0;
      done_set_q <= 1'b0;
      next_out_set_q <= 1'b0;
      out_running_q <= 1'b0;
    end else begin
      if (mono_band_full)
        mono_state_q[mono_band_full_pair] <= PAIR_FULL;
      if (color_band_full)
        color_state_q[color_band_full_pair] <= PAIR_FULL;

      if (match_start) begin
        mono_state_q[mono_head_q] <= PAIR_MATCHING;
        color_state_q[color_head_q] <= PAIR_MATCHING;
        mono_head_q <= !mono_head_q;
        color_head_q <= !color_head_q;
        set_busy_q[start_set_q] <= 1'b1;
        start_set_q <= !start_set_q;
      end
      if (discard_mono_q) begin
        mono_state_q[mono_head_q] <= PAIR_FREE;
        mono_head_q <= !mono_head_q;
      end
      if (discard_color_q) begin
        color_state_q[color_head_q] <= PAIR_FREE;
        color_head_q <= !color_head_q;
      end

      if (table_done) begin
        mono_state_q[set_mono_pair_q[done_set_q]] <= PAIR_HELD;
        color_state_q[set_color_pair_q[done_set_q]] <= PAIR_HELD;
        set_done_q[done_set_q] <= 1'b1;
        done_set_q <= !done_set_q;
      end

      if (out_ready) begin
        set_done_q[next_out_set_q] <= 1'b0;
        next_out_set_q <= !next_out_set_q;
        out_running_q <= 1'b1;
      end
      if (out_fetch_done) begin
        mono_state_q[set_mono_pair_q[out_set]] <= PAIR_FREE;
        color_state_q[set_color_pair_q[out_set]] <= PAIR_FREE;
        set_busy_q[out_set] <= 1'b0;
        out_running_q <= 1'b0;
      end
    end
  end

endmodule
