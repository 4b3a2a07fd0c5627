// WORKLOAD
task automatic test_workload();
  real rate [2];
  real lowest;
  run_all_segments(1'b1);
  for (int c = 0; c < 2; c++) begin
    if (run_accepted[c] == 0) begin
      fail("no pixel was accepted");
      return;
    end
    rate[c] = real'(run_accepted[c]) / real'(last_accept[c] - first_accept[c] + 1);
  end
  lowest = rate[0] < rate[1] ? rate[0] : rate[1];
  if (config_waits > 0)
    $display("NOTE a start of frame waited %0d cycles for its registers, which lowers the figure", config_waits);
  $display("FIGURE pixels_per_cycle %.4f", lowest);
endtask

// CORE RESET
// Segment 0 is cut by core_rst_n in mid-traffic. Segment 1 is offered from
// the first cycle after the pin rises, so its first beat must be taken in the
// second. The registers are read back once segment 1 runs.
task automatic test_reset_core();
  int before_reset;
  longint reset_from;
  if (!load_segment(0)) begin
    fail($sformatf("no segment 0 in %s", case_dir));
    return;
  end
  start_segment(0, 0);
  set_deadline("reset_core trigger", input_budget());
  while (!(out_count > 0 && out_count >= expect_total / 2)
         && 10 * next_beat[0] < 9 * beat_total[0] && 10 * next_beat[1] < 9 * beat_total[1])
    @(negedge core_clk);
  if (inputs_done()) fail("segment 0 ended before the core reset");
  generation++;
  core_reset_request = 1'b1;
  reset_from = core_cycle;
  repeat (3) @(negedge core_clk);
  before_reset = out_count;
  for (int c = 0; c < 2; c++) begin
    if (!reset_offered[c])
      fail($sformatf("the %s input offered no beat in the first cycle of the reset", c == 0 ? "mono" : "color"));
  end

  if (!load_segment(1)) begin
    fail("reset_core needs segment 1");
    return;
  end
  axil_claim();
  program_frame(0);
  axil_release();

  @(negedge core_clk);
  generation++;
  frames_programmed = 1;
  clear_segment_counts();
  drive_start = '{0, 0};
  core_reset_request = 1'b0;
  restart_request = 1'b1;
  fork
    frame_programmer(generation, 1);
  join_none
  axil_claim();
  check_config_registers();
  axil_release();
  for (int c = 0; c < 2; c++) begin
    if (segment_first_accept[c] != restart_cycle + 2)
      fail($sformatf("first %s beat after the reset was taken at cycle %0d, the pin rose at cycle %0d",
                     c == 0 ? "mono" : "color", segment_first_accept[c], restart_cycle));
  end
  $display("NOTE %0d beats of segment 0 matched before the reset, core_rst_n low for %0d cycles",
           before_reset, restart_cycle - reset_from - 1);
  finish_segment();
  if (streams_aligned()) check_stalls(stall_bound());
endtask

// REGISTER RESET
// A write whose data never comes is cut by reg_rst_n, and another write is
// offered in the first cycle after the pin rises.
task automatic reg_reset_in_flight();
  logic [31:0] data;
  logic [1:0] resp;
  longint taken;
  longint effect;
  longint rise;
  axil_claim();
  aw_send(ADDR_THRESHOLD, 0, taken);
  reg_rst_n = 1'b0;
  repeat (3) reg_step();
  reg_rst_n = 1'b1;
  rise = reg_cycle + 1;
  s_axil_awaddr = ADDR_OFFSET;
  s_axil_awvalid = 1'b1;
  s_axil_wdata = 32'h2A5;
  s_axil_wstrb = 4'hF;
  s_axil_wvalid = 1'b1;
  model_reset();
  axil_write_timed(ADDR_OFFSET, 32'h2A5, 4'hF, 0, 0, 0, resp, effect);
  if (effect != rise + 1)
    fail($sformatf("write offered in the first cycle after the register reset was taken at reg edge %0d, expected %0d",
                   effect, rise + 1));
  check_config_registers();
  axil_read(ADDR_STATUS, 0, data, resp);
  if (data[5] !== 1'b0) fail($sformatf("STATUS reads %08h after the register reset", data));
  axil_release();
endtask

// The reset comes in mid-frame 0 after its capture. Frame 1 is programmed
// only afterwards, because the reset restores the defaults.
task automatic test_reset_reg();
  int sof_index [2][2];
  int middle [2];
  if (!load_segment(0)) begin
    fail($sformatf("no segment 0 in %s", case_dir));
    return;
  end
  for (int c = 0; c < 2; c++) begin
    int found = 0;
    sof_index[c] = '{0, beat_total[c]};
    for (int i = 1; i <= beat_total[c] && found < 2; i++) begin
      if (beat_word(c, i)[11]) begin
        sof_index[c][found] = i;
        found++;
      end
    end
    middle[c] = (sof_index[c][0] + sof_index[c][1]) / 2;
  end
  start_segment(0, 0, 1'b0);
  set_deadline("reset_reg trigger", input_budget());
  while (!inputs_done() && !(sof_first() >= 1 && next_beat[0] >= middle[0] && next_beat[1] >= middle[1]))
    @(negedge core_clk);
  if (inputs_done()) fail("segment 0 ended before the register reset");
  $display("NOTE register reset with %0d output beats taken", out_count);
  reg_reset_in_flight();
  fork
    frame_programmer(generation, 1);
  join_none
  finish_segment();
  if (streams_aligned()) check_stalls(stall_bound());
endtask

// BACKPRESSURE
task automatic test_backpressure();
  gap_percent = 25;
  vary_hold = 1'b1;
  run_all_segments(1'b0);
  gap_percent = 0;
  vary_hold = 1'b0;
  hold_percent = 0;
endtask

// SKEW
// Each segment runs twice: mono ahead by the specified tolerance, which must not stall,
// then color ahead by a band and a half. A negative +skew_small puts color ahead in the
// first run instead.
task automatic test_skew();
  int near_skew = 32;
  int far_skew;
  int k = 0;
  void'($value$plusargs("skew_small=%d", near_skew));
  while (load_segment(k)) begin
    if (k > 0) core_reset_pulse(4);
    if (near_skew < 0) start_segment(-near_skew, 0);
    else start_segment(0, near_skew);
    finish_segment();
    if (!streams_aligned()) fail("skew needs streams with the same starts of frame");
    check_stalls(stall_bound());
    core_reset_pulse(4);
    far_skew = 12 * int'(frame_value(0, 0));
    start_segment(far_skew, 0);
    finish_segment();
    $display("NOTE skew of %0d cycles: stalls mono %0d color %0d", far_skew, segment_stalls[0], segment_stalls[1]);
    k++;
  end
  if (k == 0) fail($sformatf("no segment found in %s", case_dir));
endtask

// FRAMES AHEAD
// Color starts a frame and a half late, so mono reaches its third start of
// frame before color's second and must wait there. The directed segments of
// tests/cases/frames_ahead follow, then the segments of tests/cases/held_output.
task automatic test_frames_ahead();
  int sof [3] = '{0, 0, 0};
  int found = 0;
  int delay;
  int directed;
  longint least;

  // +directed=k runs the directed segments alone, from segment k on
  if ($value$plusargs("directed=%d", directed)) begin
    frames_ahead_directed(directed);
    return;
  end
  if (!load_segment(0)) begin
    fail($sformatf("no segment 0 in %s", case_dir));
    return;
  end
  for (int i = 1; i <= beat_total[0] && found < 3; i++) begin
    if (mono_mem[i][11]) sof[found++] = i;
  end
  if (!streams_aligned() || found < 3) begin
    fail("frames_ahead needs aligned streams of three frames or more");
    return;
  end
  delay = (sof[1] + sof[2]) / 2 - sof[0];
  start_segment(0, delay);
  finish_segment();
  least = longint'(delay + sof[1] - sof[2]) - config_waits;
  if (segment_stalls[0] < least)
    fail($sformatf("mono stalled %0d cycles with color %0d cycles behind, it must wait at least %0d",
                   segment_stalls[0], delay, least));
  $display("NOTE color %0d cycles behind: stalls mono %0d color %0d, at least %0d on mono",
           delay, segment_stalls[0], segment_stalls[1], least);
  frames_ahead_directed(0);
  case_dir = "tests/cases/held_output";
  held_output_segments(-1);
endtask

// Beat index of camera c's start of frame f, one past the stream when it has none.
function automatic int sof_beat(int c, int f);
  int found = 0;
  for (int i = 1; i <= beat_total[c]; i++) begin
    if (beat_word(c, i)[11]) begin
      if (found == f) return i;
      found++;
    end
  end
  return beat_total[c] + 1;
endfunction

function automatic longint traffic();
  return run_accepted[0] + run_accepted[1] + beats_checked;
endfunction

// Fails when no input beat is taken and no output beat leaves for the
// limit, which a lasting stall of both inputs would show.
task automatic wait_taken(int c, int last_beat, int limit);
  longint seen = traffic();
  longint since = core_cycle;
  while (next_beat[c] <= last_beat && next_beat[c] <= beat_total[c]) begin
    @(negedge core_clk);
    if (traffic() != seen) begin
      seen = traffic();
      since = core_cycle;
    end else if (core_cycle - since > limit) begin
      fail($sformatf("segment %0d: nothing taken or sent for %0d cycles, mono at beat %0d of %0d, color at beat %0d of %0d",
                     segment, limit, next_beat[0], beat_total[0], next_beat[1], beat_total[1]));
      return;
    end
  end
endtask

// Waits until camera c has taken nothing for the given cycles.
task automatic wait_quiet(int c, int cycles);
  int last = next_beat[c];
  int still = 0;
  while (next_beat[c] <= beat_total[c] && still < cycles) begin
    @(negedge core_clk);
    still = next_beat[c] == last ? still + 1 : 0;
    last = next_beat[c];
  end
endtask

// STATUS is read at every second reg_clk edge, with ARVALID and RREADY held
// high, until UNPAIRED shows or the limit passes. The reads are placed so
// that one is taken at the given edge. A read taken at an edge returns the
// events recorded before it, so the bit was recorded from the edge of the
// last read without it up to the edge before the first read with it.
task automatic time_unpaired(longint aligned_edge, longint limit, longint bound_edge,
                             output longint cleared_edge, output longint set_edge);
  longint start = core_cycle;
  longint taken = 0;
  longint next_edge;
  bit late_reported = 1'b0;
  cleared_edge = core_cycle;
  set_edge = 0;
  axil_claim();

  // first read on the grid of the aligned edge, which must still lie ahead
  if (reg_clk) @(negedge core_clk);
  next_edge = 2 * (reg_cycle + 1) - 1;
  if (next_edge > aligned_edge)
    fail($sformatf("segment %0d: the first STATUS read can come at edge %0d, after edge %0d that it must time",
                   segment, next_edge, aligned_edge));
  while ((aligned_edge - next_edge) % 4 != 0) begin
    reg_step();
    next_edge = 2 * (reg_cycle + 1) - 1;
  end
  s_axil_araddr = ADDR_STATUS;
  s_axil_arvalid = 1'b1;
  s_axil_rready = 1'b1;

  while (set_edge == 0 && core_cycle - start < limit) begin
    settle();
    if (s_axil_rvalid) begin
      if (s_axil_rresp !== OKAY) fail($sformatf("read of STATUS: RRESP %0d", s_axil_rresp));
      axil_transfers++;
      if (s_axil_rdata[4]) begin
        set_edge = taken;
      end else begin
        cleared_edge = taken;
        if (taken > bound_edge && !late_reported) begin
          fail($sformatf("segment %0d: UNPAIRED still clear at the read taken at edge %0d, it must be recorded by edge %0d",
                         segment, taken, bound_edge));
          late_reported = 1'b1;
        end
      end
    end
    if (s_axil_arready) taken = 2 * (reg_cycle + 1) - 1;
    reg_step();
    if (set_edge != 0) s_axil_arvalid = 1'b0;
  end
  s_axil_arvalid = 1'b0;
  s_axil_araddr = 8'($urandom);
  reg_step();
  s_axil_rready = 1'b0;
  axil_release();
endtask

longint unpaired_most = 0;
string unpaired_most_where = "";
int unpaired_width = 0;

// The event that leaves a band of camera c without a partner is the later
// of its own last beat and the other camera's start of frame.
function automatic void watch_unpaired(int c, int band_end, int other_sof, int width);
  watch_beat[c] = band_end;
  watch_beat[1 - c] = other_sof;
  watch_edge = '{0, 0};
  watch_stalled = '{1'b0, 1'b0};
  unpaired_width = width;
endfunction

// The stated bound holds only when both watched beats go straight to the
// head of their inputs, which the bench takes from TREADY high in the cycle
// after each. The directed bands meet no other match or discard there.
task automatic check_unpaired_time(int c);
  longint cleared_edge;
  longint set_edge;
  longint event_edge;
  longint bound_edge;
  longint aligned_edge;
  longint recorded;
  bit measurable;
  string against;
  int limit = 8 * unpaired_width;
  while (watch_edge[c] == 0 || watch_edge[1 - c] == 0) begin
    @(negedge core_clk);
    if (!drive_enable) return;
  end
  event_edge = watch_edge[0] > watch_edge[1] ? watch_edge[0] : watch_edge[1];
  while (core_cycle <= event_edge + 1) @(negedge core_clk);
  bound_edge = watch_edge[c] + unpaired_after_pixel(unpaired_width);
  if (watch_edge[1 - c] + UNPAIRED_AFTER_SOF > bound_edge) bound_edge = watch_edge[1 - c] + UNPAIRED_AFTER_SOF;
  measurable = !watch_stalled[0] && !watch_stalled[1];
  aligned_edge = (bound_edge % 2 == 0) ? bound_edge + 1 : bound_edge + 2;
  time_unpaired(aligned_edge, limit, measurable ? bound_edge : event_edge + limit, cleared_edge, set_edge);
  if (set_edge == 0) begin
    fail($sformatf("segment %0d: UNPAIRED not set %0d cycles after the %s band became unpairable at cycle %0d",
                   segment, limit, camera_name(c), event_edge));
    return;
  end
  recorded = set_edge - 1 - event_edge;
  against = measurable ? "stated bound" : "not checked against the bound of";
  $display("NOTE segment %0d: UNPAIRED recorded %0d to %0d edges after the %s band became unpairable, %s %0d",
           segment, cleared_edge - event_edge, recorded, camera_name(c), against, bound_edge - event_edge);
  if (recorded > unpaired_most) begin
    unpaired_most = recorded;
    unpaired_most_where = $sformatf("segment %0d", segment);
  end
endtask

task automatic finish_directed();
  wait_taken(0, beat_total[0], 24 * widest_stripe() + 4000);
  wait_taken(1, beat_total[1], 24 * widest_stripe() + 4000);
  if (inputs_done()) wait_output();
  drive_enable = 1'b0;
  check_status(status_expect);
  beat_limit = '{MAX_BEATS, MAX_BEATS};
  $display("NOTE segment %0d done: %0d beats checked, stalls mono %0d color %0d",
           segment, out_count, segment_stalls[0], segment_stalls[1]);
endtask

// Both cameras complete frame 0, then the leading camera sends everything
// it can before the other one goes on.
task automatic run_lead_first(int lead);
  for (int c = 0; c < 2; c++) beat_limit[c] = sof_beat(c, 1) - 1;
  start_segment(0, 0);
  wait_taken(0, beat_limit[0], 4000);
  wait_taken(1, beat_limit[1], 4000);
  beat_limit[lead] = MAX_BEATS;
  wait_quiet(lead, 200);
  beat_limit[1 - lead] = MAX_BEATS;
  finish_directed();
endtask

// The lead camera starts frame 1. The other camera then sends frames 1 and
// 2 without a band and waits at its third start of frame, which only the
// lead camera's start of frame 2 releases, after three bands of frame 1
// that have no partner.
task automatic run_unpairable(int lead);
  int width = int'(frame_value(1, 0));
  for (int c = 0; c < 2; c++) beat_limit[c] = sof_beat(c, 1) - 1;
  beat_limit[lead] = sof_beat(lead, 1);
  watch_unpaired(lead, sof_beat(lead, 1) + 8 * width - 1, sof_beat(1 - lead, 2), width);
  start_segment(0, 0);
  wait_taken(lead, beat_limit[lead], 4000);
  wait_taken(1 - lead, beat_limit[1 - lead], 4000);
  beat_limit[1 - lead] = MAX_BEATS;
  wait_quiet(1 - lead, 200);
  beat_limit[lead] = MAX_BEATS;
  check_unpaired_time(lead);
  finish_directed();
endtask

task automatic run_idle_color();
  int width = int'(frame_value(0, 0));
  watch_unpaired(0, 16 * width, sof_beat(1, 1), width);
  start_segment(0, 0);
  check_unpaired_time(0);
  finish_directed();
endtask

// Mono completes band 0 of frame 1, of which color has sent five pixels.
// Color's next start of frame is offered once frame 0 is output, so it is
// the later of the two events that leave the band without a partner. It is
// taken at an edge of the given parity. STATUS reads fall on reg_clk edges,
// the odd ones, so each parity times a bound of the other parity exactly.
task automatic run_late_start(int parity);
  int width = int'(frame_value(1, 0));
  beat_limit[0] = sof_beat(0, 2) - 1;
  beat_limit[1] = sof_beat(1, 2) - 1;
  watch_unpaired(0, sof_beat(0, 2) - 1, sof_beat(1, 2), width);
  start_segment(0, 0);
  wait_taken(0, beat_limit[0], 4000);
  wait_taken(1, beat_limit[1], 4000);
  while (out_count < 8 * (int'(frame_value(0, 0)) - 128)) @(negedge core_clk);
  repeat (16) @(negedge core_clk);
  if (core_cycle % 2 != parity) @(negedge core_clk);

  // offered at the next edge, taken at the one after
  beat_limit[1] = MAX_BEATS;
  check_unpaired_time(0);
  if (watch_edge[1] % 2 != parity)
    fail($sformatf("segment %0d: color start of frame taken at edge %0d, wanted one of parity %0d",
                   segment, watch_edge[1], parity));
  beat_limit[0] = MAX_BEATS;
  finish_directed();
endtask

// Mono offers its start of frame mono_frame and color its start of frame
// color_frame, color the given cycles later (earlier when negative), both
// from an idle input. Each camera then sends the rest of that frame.
task automatic offer_starts(int mono_frame, int color_frame, int offset);
  int frames [2] = '{mono_frame, color_frame};
  longint first;
  for (int c = 0; c < 2; c++) wait_taken(c, sof_beat(c, frames[c]) - 1, 4000);
  while (frames_programmed <= frames[0] || frames_programmed <= frames[1]) @(negedge core_clk);
  repeat (8) @(negedge core_clk);

  first = core_cycle + 4;
  drive_start[0] = first + (offset < 0 ? -offset : 0);
  drive_start[1] = first + (offset > 0 ? offset : 0);
  for (int c = 0; c < 2; c++) beat_limit[c] = sof_beat(c, frames[c] + 1) - 1;
  for (int c = 0; c < 2; c++) wait_taken(c, sof_beat(c, frames[c]), 4000);
  if (sof_edge[1] - sof_edge[0] != offset)
    fail($sformatf("segment %0d: starts of frame taken at edges %0d (mono) and %0d (color), wanted %0d cycles apart",
                   segment, sof_edge[0], sof_edge[1], offset));
  repeat (8) @(negedge core_clk);
endtask

// A camera alone takes the start of frame after its current one.
task automatic single_start(int c, int f);
  beat_limit[c] = sof_beat(c, f + 1) - 1;
  wait_taken(c, sof_beat(c, f), 4000);
  repeat (8) @(negedge core_clk);
endtask

// Frame 0 in both cameras, then one-pixel frames in pairs. The lead camera
// takes one start alone, then offers its next one while the other camera's
// start comes two cycles before it to two cycles after it, and the other
// camera evens the count. Frames with a band follow, whose starts come up
// to two cycles apart in both orders.
task automatic run_close_starts();
  int offsets [5] = '{-2, -1, 0, 1, 2};
  int f = 0;
  int seen;
  for (int c = 0; c < 2; c++) beat_limit[c] = sof_beat(c, 1) - 1;
  start_segment(0, 0);

  // lead camera one frame ahead
  for (int lead = 0; lead < 2; lead++) begin
    foreach (offsets[i]) begin
      single_start(lead, f + 1);
      seen = release_count + excused_count;
      if (lead == 0) offer_starts(f + 2, f + 1, offsets[i]);
      else offer_starts(f + 1, f + 2, -offsets[i]);
      if (release_count + excused_count == seen)
        fail($sformatf("segment %0d: no release seen for the %s start of frame, the %s start taken at offset %0d from it",
                       segment, camera_name(lead), camera_name(1 - lead), offsets[i]));
      single_start(1 - lead, f + 2);
      f += 2;
    end
  end

  // starts of the same frame
  foreach (offsets[i]) begin
    offer_starts(f + 1, f + 1, offsets[i]);
    f++;
  end
  beat_limit = '{MAX_BEATS, MAX_BEATS};
  finish_directed();
endtask

// Segments of tests/cases/frames_ahead from the given one on.
task automatic frames_ahead_directed(int first);
  case_dir = "tests/cases/frames_ahead";
  early_config = 1'b1;
  for (int k = first; k < 8; k++) begin
    core_reset_pulse(4);
    if (!load_segment(k)) begin
      fail($sformatf("frames_ahead needs segment %0d in %s", k, case_dir));
      return;
    end
    set_deadline($sformatf("frames_ahead segment %0d", k), 400_000);
    case (k)
      0, 1: run_lead_first(0);
      2: run_unpairable(0);
      3: run_unpairable(1);
      4: run_idle_color();
      6: run_close_starts();
      7: begin
        run_late_start(1);
        core_reset_pulse(4);
        void'(load_segment(k));
        run_late_start(0);
      end
      default: begin
        start_segment(0, 0);
        finish_directed();
      end
    endcase
  end
  early_config = 1'b0;
  if (first == 0 && release_count == 0) fail("no held start of frame was released");
  $display("NOTE %0d held starts of frame released, TREADY high again %0d to %0d cycles after the other camera's start of frame, the most first in %s",
           release_count, release_least, release_most, release_most_where);
  if (excused_count > 0)
    $display("NOTE %0d more released after a TUSER that waited in its input, at most %0d cycles, not checked",
             excused_count, excused_most);
  if (unpaired_most_where != "")
    $display("NOTE UNPAIRED recorded at most %0d edges after a band became unpairable, first in %s",
             unpaired_most, unpaired_most_where);
endtask

// HELD OUTPUT
// Both inputs are offered a beat in every cycle while both cameras pass frames without a band,
// and TREADY is held low at the points that each segment's s<k>_hold.hex gives. A schedule of
// zeros leaves TREADY high.
task automatic held_output_segments(int only);
  logic [31:0] schedule [0:3];
  int k = only < 0 ? 0 : only;
  int found = 0;
  early_config = 1'b1;
  while ((only < 0 || k == only) && load_segment(k)) begin
    found++;
    core_reset_pulse(4);
    schedule = '{EMPTY, EMPTY, EMPTY, EMPTY};
    $readmemh(segment_file(k, "hold"), schedule);
    if (schedule[0] != 32'd2 || (schedule[1] == 32'd0) != (schedule[2] == 32'd0) || schedule[3] != EMPTY) begin
      fail($sformatf("%s is not a hold-off schedule of two entries", segment_file(k, "hold")));
      break;
    end
    hold_beats = int'(schedule[1]);
    hold_starts = int'(schedule[2]);
    hold_taken = 0;
    hold_done = 1'b0;
    set_deadline($sformatf("held_output segment %0d", k), 400_000);
    start_segment(0, 0);
    finish_directed();

    // a hold that never came leaves the segment without its hazard
    if (hold_beats > 0 && !hold_done && !output_held)
      fail($sformatf("segment %0d: the output never reached beat %0d, where TREADY is to fall", segment, hold_beats));
    else if (hold_beats > 0 && !hold_done)
      fail($sformatf("segment %0d: output still held, %0d starts of frame wanted on each input, mono took %0d, color %0d",
                     segment, hold_starts, sof_accepted[0], sof_accepted[1]));
    else if (hold_beats > 0)
      $display("NOTE segment %0d: TREADY low after %0d beats for %0d cycles, until both cameras took %0d starts of frame",
               segment, hold_beats, hold_until - hold_from, hold_starts);
    output_held = 1'b0;
    hold_beats = 0;
    k++;
  end
  early_config = 1'b0;
  if (found == 0) fail($sformatf("no segment found in %s", case_dir));
endtask

// +segment=k runs segment k alone
task automatic test_held_output();
  int only = -1;
  void'($value$plusargs("segment=%d", only));
  held_output_segments(only);
endtask

// WIDTH CHANGE
task automatic test_width_change();
  int k = 0;
  while (load_segment(k)) begin
    if (k > 0) core_reset_pulse(4);
    if (!streams_aligned()) fail("width_change needs streams with the same starts of frame");
    if (stall_bound() == 0) fail("width_change has no change to a narrower stripe");
    run_even_segment();
    $display("NOTE width change stall: mono %0d color %0d cycles, bound %0d",
             segment_stalls[0], segment_stalls[1], stall_bound());
    k++;
  end
  if (k == 0) fail($sformatf("no segment found in %s", case_dir));
endtask

// REGISTER INTERFACE
localparam logic [7:0] UNMAPPED [8] = '{8'h14, 8'h18, 8'h1C, 8'h20, 8'h44, 8'h8C, 8'hD0, 8'hFC};
localparam logic [31:0] GOOD_WIDTHS [6] = '{136, 640, 504, 632, 256, 512};
localparam logic [31:0] BAD_WIDTHS [11] = '{0, 8, 128, 130, 135, 137, 644, 648, 1016, 1023, 32'hFFFF_FFFF};

task automatic check_all_registers();
  for (int i = 0; i < 5; i++) axil_read_check(8'(4 * i));
endtask

task automatic write_read(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
  axil_write_check(addr, data, strb);
  axil_read_check(addr);
endtask

// A write and a read offered together. The read must return the value
// before the write when both are taken at the same edge.
task automatic write_with_read(logic [7:0] write_addr, logic [31:0] data, logic [3:0] strb,
                               logic [7:0] read_addr, int w_delay, int r_delay, bit same_edge);
  logic [31:0] old_value;
  logic [31:0] seen;
  logic [1:0] resp;
  logic [1:0] rresp;
  longint effect;
  longint read_taken;
  old_value = model_read(read_addr);
  fork
    axil_write_timed(write_addr, data, strb, w_delay, w_delay, 0, resp, effect);
    begin
      repeat (r_delay) reg_step();
      axil_read_timed(read_addr, 0, seen, rresp, read_taken);
    end
  join
  if (same_edge && read_taken != effect)
    fail($sformatf("a read of %02h and a write to %02h offered together were taken at reg edges %0d and %0d",
                   read_addr, write_addr, read_taken, effect));
  if (read_taken <= effect && seen !== old_value)
    fail($sformatf("read of %02h taken at edge %0d, write to %02h at edge %0d: read %08h, expected the old %08h",
                   read_addr, read_taken, write_addr, effect, seen, old_value));
  if (read_taken > effect && seen !== model_read(read_addr))
    fail($sformatf("read of %02h after the write reads %08h, expected %08h", read_addr, seen, model_read(read_addr)));
endtask

// Ten pixels of a line with TLAST on column early_last (none when -1), then
// an optional second start of frame with four pixels, which drops the
// partial band. No band completes, so no output is expected.
function automatic void short_stream(int camera, int early_last, bit restart);
  logic [31:0] words [16];
  int count = 0;
  for (int i = 0; i < 10; i++) words[count++] = {20'd0, i == 0, i == early_last, 10'(100 + i)};
  if (restart) begin
    for (int i = 0; i < 5; i++) words[count++] = {20'd0, i == 0, 1'b0, 10'(200 + i)};
  end
  for (int i = 0; i < count; i++) begin
    if (camera == 0) mono_mem[i + 1] = words[i];
    else color_mem[i + 1] = words[i];
  end
  beat_total[camera] = count;
endfunction

task automatic run_short_streams();
  frame_total = 0;
  expect_total = 0;
  @(negedge core_clk);
  generation++;
  next_beat = '{1, 1};
  sof_accepted = '{0, 0};
  clear_segment_counts();
  drive_start = '{0, 0};
  drive_enable = 1'b1;
  while (!inputs_done()) @(negedge core_clk);
  repeat (16) @(negedge core_clk);
  drive_enable = 1'b0;
endtask

task automatic expect_status(logic [5:0] wanted, string when);
  logic [31:0] data;
  logic [1:0] resp;
  axil_read(ADDR_STATUS, 0, data, resp);
  if (data !== {26'd0, wanted}) fail($sformatf("STATUS reads %08h %s, expected %02h", data, when, wanted));
  model_reg[4] = {26'd0, wanted};
endtask

task automatic test_axil();
  logic [31:0] first_data;
  logic [31:0] second_data;
  logic [1:0] first_resp;
  logic [1:0] second_resp;
  longint first_addr;
  longint second_addr;
  longint first_wdata;
  longint second_wdata;
  longint first_seen;
  longint second_seen;
  longint first_taken;
  longint second_taken;
  logic [7:0] addr;
  logic [31:0] data;
  set_deadline("axil", 200_000);
  axil_claim();

  // reset values and unmapped reads
  check_all_registers();
  foreach (UNMAPPED[i]) axil_read_check(UNMAPPED[i]);

  // read-back
  for (int i = 0; i < 3; i++) begin
    write_read(8'(4 * i), 32'hFFFF_FFFF, 4'hF);
    write_read(8'(4 * i), 32'h0000_0000, 4'hF);
    write_read(8'(4 * i), 32'hAAAA_AAAA, 4'hF);
    write_read(8'(4 * i), 32'h5555_5555, 4'hF);
    write_read(8'(4 * i), $urandom, 4'hF);
  end
  foreach (GOOD_WIDTHS[i]) write_read(ADDR_STRIPE_WIDTH, GOOD_WIDTHS[i], 4'hF);
  axil_read_check(ADDR_STATUS);

  // address bits 1:0 are ignored
  axil_write_check(8'h03, 32'h2A, 4'hF);
  axil_read_check(8'h01);
  axil_write_check(8'h06, 32'h9C3, 4'hF);
  axil_read_check(8'h07);
  axil_write_check(8'h09, 32'h1F0, 4'hF);
  axil_read_check(8'h0A);
  axil_write_check(8'h0E, 32'd136, 4'hF);
  axil_read_check(8'h0D);

  // byte strobes
  for (int i = 0; i < 3; i++) begin
    write_read(8'(4 * i), 32'hFFFF_FFFF, 4'hF);
    write_read(8'(4 * i), 32'h0000_0000, 4'h2);
    write_read(8'(4 * i), 32'h0000_0000, 4'h1);
    write_read(8'(4 * i), 32'hFFFF_FFFF, 4'hC);
    write_read(8'(4 * i), 32'hFFFF_FFFF, 4'h0);
    write_read(8'(4 * i), 32'hFFFF_FFFF, 4'h2);
    write_read(8'(4 * i), 32'hFFFF_FF5A, 4'h1);
  end
  write_read(ADDR_STRIPE_WIDTH, 32'd640, 4'hF);
  write_read(ADDR_STRIPE_WIDTH, 32'h0000_0040, 4'h1);
  write_read(ADDR_STRIPE_WIDTH, 32'h0000_0100, 4'h2);
  write_read(ADDR_STRIPE_WIDTH, 32'h0000_0300, 4'h2);
  write_read(ADDR_STATUS, 32'h3F, 4'hF);

  // unmapped writes change nothing, also when the address is held for its data or comes last
  foreach (UNMAPPED[i]) begin
    axil_write_check(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF);
    axil_write(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF, 0, 2, 0, first_resp);
    axil_write(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF, 2, 0, 0, first_resp);
  end
  check_all_registers();

  // rejected widths
  write_read(ADDR_STRIPE_WIDTH, 32'd320, 4'hF);
  foreach (BAD_WIDTHS[i]) begin
    write_read(ADDR_STRIPE_WIDTH, BAD_WIDTHS[i], 4'hF);
    axil_read_check(ADDR_STATUS);
    write_read(ADDR_STATUS, 32'h20, 4'hF);
  end

  // write 1 to clear
  write_read(ADDR_STRIPE_WIDTH, 32'd12, 4'hF);
  write_read(ADDR_STATUS, 32'h0, 4'hF);
  write_read(ADDR_STATUS, 32'h1F, 4'hF);
  write_read(ADDR_STATUS, 32'hFFFF_FFFF, 4'h0);
  write_read(ADDR_STATUS, 32'hFFFF_FFDF, 4'hF);
  write_read(ADDR_STATUS, 32'hFFFF_FFFF, 4'h1);
  write_read(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);

  // a read and a write in the same cycle
  write_with_read(ADDR_THRESHOLD, 32'h11, 4'hF, ADDR_THRESHOLD, 0, 0, 1'b1);
  write_with_read(ADDR_GAIN, 32'h7E1, 4'hF, ADDR_GAIN, 0, 0, 1'b1);
  write_with_read(ADDR_OFFSET, 32'h301, 4'hF, ADDR_OFFSET, 0, 0, 1'b1);
  write_with_read(ADDR_STRIPE_WIDTH, 32'd392, 4'hF, ADDR_STRIPE_WIDTH, 0, 0, 1'b1);
  write_read(ADDR_STRIPE_WIDTH, 32'd4, 4'hF);
  write_with_read(ADDR_STATUS, 32'h20, 4'hF, ADDR_STATUS, 0, 0, 1'b1);
  write_with_read(ADDR_GAIN, 32'h123, 4'hF, ADDR_THRESHOLD, 0, 0, 1'b1);
  check_all_registers();

  // address before data and data before address, with a read in between
  fork
    axil_write_timed(ADDR_GAIN, 32'h456, 4'hF, 0, 4, 0, first_resp, first_taken);
    begin
      reg_step();
      axil_read_timed(ADDR_GAIN, 0, data, second_resp, second_taken);
      if (data !== 32'h123) fail($sformatf("GAIN reads %08h before its write data came", data));
    end
  join
  axil_read_check(ADDR_GAIN);
  fork
    axil_write_timed(ADDR_OFFSET, 32'h0AB, 4'hF, 4, 0, 0, first_resp, first_taken);
    begin
      reg_step();
      axil_read_timed(ADDR_OFFSET, 0, data, second_resp, second_taken);
      if (data !== 32'h301) fail($sformatf("OFFSET reads %08h before its write address came", data));
    end
  join
  axil_read_check(ADDR_OFFSET);

  // held write response: the next write waits for it
  fork
    begin
      aw_send(ADDR_THRESHOLD, 0, first_addr);
      aw_send(ADDR_GAIN, 0, second_addr);
    end
    begin
      w_send(32'h2B, 4'hF, 0, first_wdata);
      w_send(32'hABC, 4'hF, 0, second_wdata);
    end
    begin
      b_take(6, first_resp, first_seen, first_taken);
      b_take(0, second_resp, second_seen, second_taken);
    end
  join
  if (first_seen != (first_addr > first_wdata ? first_addr : first_wdata) + 1 || first_taken < first_seen + 6)
    fail("the held write response came or went at the wrong edge");
  if (second_addr < first_taken || second_wdata < first_taken)
    fail("a second write was taken while the first response waited");
  if (second_seen != (second_addr > second_wdata ? second_addr : second_wdata) + 1)
    fail("the second write response came at the wrong edge");
  if (first_resp !== OKAY || second_resp !== OKAY) fail("held write responses are not OKAY");
  model_write(ADDR_THRESHOLD, 32'h2B, 4'hF);
  model_write(ADDR_GAIN, 32'hABC, 4'hF);
  axil_transfers += 2;
  check_all_registers();

  // held read data: the next read waits for it
  fork
    begin
      ar_send(ADDR_GAIN, 0, first_addr);
      ar_send(ADDR_THRESHOLD, 0, second_addr);
    end
    begin
      r_take(6, first_data, first_resp, first_seen, first_taken);
      r_take(0, second_data, second_resp, second_seen, second_taken);
    end
  join
  if (first_seen != first_addr + 1 || second_seen != second_addr + 1)
    fail("held read data came at the wrong edge");
  if (second_addr < first_taken) fail("a second read was taken while the first data waited");
  if (first_data !== model_reg[1] || second_data !== model_reg[0])
    fail($sformatf("held reads return %08h and %08h, expected %08h and %08h",
                   first_data, second_data, model_reg[1], model_reg[0]));
  axil_transfers += 2;

  // random transfers
  repeat (60) begin
    int kind = $urandom_range(9);
    addr = kind == 9 ? UNMAPPED[$urandom_range(7)] : 8'(4 * $urandom_range(4) + $urandom_range(3));
    data = $urandom;
    if (addr[7:2] == 6'd3) data = $urandom_range(1) ? GOOD_WIDTHS[$urandom_range(5)] : 32'($urandom_range(1023));
    if (kind < 4) begin
      write_with_read(addr, data, 4'($urandom), 8'(4 * $urandom_range(4)), $urandom_range(2), $urandom_range(2), 1'b0);
    end else if (kind < 7) begin
      axil_write(addr, data, 4'($urandom), $urandom_range(3), $urandom_range(3), $urandom_range(3), first_resp);
    end else begin
      axil_read(addr, $urandom_range(3), first_data, first_resp);
      if (first_data !== model_read(addr))
        fail($sformatf("read of %02h returns %08h, expected %08h", addr, first_data, model_read(addr)));
    end
  end
  check_all_registers();

  // status events from traffic, cleared by writes and by either reset
  write_read(ADDR_STATUS, 32'h3F, 4'hF);
  short_stream(0, 3, 1'b0);
  short_stream(1, -1, 1'b1);
  run_short_streams();
  expect_status(6'h09, "after a mono line error and a color start-of-frame drop");
  write_read(ADDR_STATUS, 32'h08, 4'hF);
  write_read(ADDR_STATUS, 32'h36, 4'hF);
  core_reset_pulse(4);
  expect_status(6'h00, "after a core reset");
  short_stream(0, -1, 1'b1);
  short_stream(1, 5, 1'b0);
  run_short_streams();
  expect_status(6'h06, "after a color line error and a mono start-of-frame drop");
  write_read(ADDR_STATUS, 32'h3F, 4'hF);
  core_reset_pulse(4);
  short_stream(0, 7, 1'b1);
  short_stream(1, 2, 1'b1);
  run_short_streams();
  expect_status(6'h0F, "after line errors and start-of-frame drops on both inputs");
  write_read(ADDR_STRIPE_WIDTH, 32'd100, 4'hF);

  // register reset restores the defaults
  reg_step();
  reg_rst_n = 1'b0;
  repeat (2) reg_step();
  reg_rst_n = 1'b1;
  repeat (2) reg_step();
  model_reset();
  check_all_registers();
  axil_release();
endtask
