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
  input  logic        mono_band_tag,
  input  logic        mono_band_tag_pair,
  input  logic [1:0]  mono_pair_age [2],
  input  logic [8:0]  mono_pair_band [2],
  output logic [1:0]  mono_pair_free,
  output logic [1:0]  mono_pair_held,

  // COLOR PAIRS
  input  logic [3:0]  color_frame_count,
  input  logic        color_frame_start,
  input  logic [8:0]  color_band_count,
  input  logic        color_band_end_queued,
  input  logic        color_band_full,
  input  logic        color_band_full_pair,
  input  logic        color_band_tag,
  input  logic        color_band_tag_pair,
  input  logic [1:0]  color_pair_age [2],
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

  // FRAME ORDER OF BANDS
  // A band's frame is its camera's frame count less its age. The counts are never more than one frame
  // apart, so the ages, saturating at 3, give the exact order of a new band against every stored
  // one. The order is kept from then on, because two bands that wait long enough both saturate.
  logic [3:0] count_lead;
  logic [3:0] tag_diff [2][2];            // [mono pair][color pair], mono frame less color frame
  logic       tag_new [2][2];
  logic       same_frame_q [2][2];
  logic       mono_frame_older_q [2][2];

  assign count_lead = mono_frame_count - color_frame_count;

  always_comb begin
    for (int mono_pair = 0; mono_pair < 2; mono_pair++) begin
      for (int color_pair = 0; color_pair < 2; color_pair++) begin
        logic mono_new;
        logic color_new;

        mono_new = mono_band_tag && mono_band_tag_pair == 1'(mono_pair);
        color_new = color_band_tag && color_band_tag_pair == 1'(color_pair);
        tag_new[mono_pair][color_pair] = mono_new || color_new;
        if (mono_new && !color_new)
          tag_diff[mono_pair][color_pair] = count_lead + 4'(color_pair_age[color_pair]);
        else if (color_new && !mono_new)
          tag_diff[mono_pair][color_pair] = count_lead - 4'(mono_pair_age[mono_pair]);
        else
          tag_diff[mono_pair][color_pair] = count_lead;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int mono_pair = 0; mono_pair < 2; mono_pair++) begin
      for (int color_pair = 0; color_pair < 2; color_pair++) begin
        if (tag_new[mono_pair][color_pair]) begin
          same_frame_q[mono_pair][color_pair] <= tag_diff[mono_pair][color_pair] == 4'd0;
          mono_frame_older_q[mono_pair][color_pair] <= tag_diff[mono_pair][color_pair][3];
        end
      end
    end
  end

  // TAG COMPARE
  logic [8:0] mono_band;
  logic [8:0] color_band;
  logic       mono_full;
  logic       color_full;
  logic       both_full;
  logic       heads_same_frame;
  logic       tags_equal;
  logic       mono_older;
  logic       mono_passed;
  logic       color_passed;
  logic       action;
  logic       pair_match_q;
  logic       discard_mono_q;
  logic       discard_color_q;

  assign mono_band = mono_pair_band[mono_head_q];
  assign color_band = color_pair_band[color_head_q];
  assign mono_full = mono_state_q[mono_head_q] == PAIR_FULL;
  assign color_full = color_state_q[color_head_q] == PAIR_FULL;
  assign both_full = mono_full && color_full;
  assign heads_same_frame = same_frame_q[mono_head_q][color_head_q];
  assign tags_equal = heads_same_frame && mono_band == color_band;
  assign mono_older = mono_frame_older_q[mono_head_q][color_head_q] ||
                      (heads_same_frame && mono_band < color_band);

  // UNPAIRABLE BANDS
  // A complete band is discarded without waiting for the other camera's next band once that camera
  // has moved past its tag with no complete band of its own left to write.
  function automatic logic moved_past(input logic [3:0] lead, input logic [8:0] band,
                                      input logic [8:0] tag_band);
    return (lead != 4'd0 && !lead[3]) || (lead == 4'd0 && band > tag_band);
  endfunction

  assign mono_passed = !color_full && !color_band_end_queued &&
                       moved_past(4'(mono_pair_age[mono_head_q]) - count_lead, color_band_count, mono_band);
  assign color_passed = !mono_full && !mono_band_end_queued &&
                        moved_past(count_lead + 4'(color_pair_age[color_head_q]), mono_band_count, color_band);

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
  // Bands are output in the order they are matched. Each color pair keeps whether its band is of the
  // frame of the last matched band, set when the band is tagged or when the other pair is matched.
  logic last_current_q;                 // last matched band is of color's current frame
  logic color_pairs_same_q;
  logic same_as_last_q [2];
  logic match_first;

  assign match_first = !same_as_last_q[color_head_q];

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_current_q <= 1'b0;
    else if (match_start)
      last_current_q <= color_pair_age[color_head_q] == 2'd0 && !color_frame_start;
    else if (color_frame_start)
      last_current_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (color_band_tag)
      color_pairs_same_q <= color_pair_age[!color_band_tag_pair] == 2'd0;
    for (int pair = 0; pair < 2; pair++) begin
      if (color_band_tag && color_band_tag_pair == 1'(pair))
        same_as_last_q[pair] <= match_start ? color_pair_age[color_head_q] == 2'd0 : last_current_q;
      else if (match_start && color_head_q != 1'(pair))
        same_as_last_q[pair] <= color_pairs_same_q;
    end
  end

  always_ff @(posedge clk) begin
    if (match_start) begin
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
