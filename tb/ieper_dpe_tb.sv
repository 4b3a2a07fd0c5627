`timescale 1ns/1ps

// Self-checking top-level testbench of ieper_dpe, driven by the model's case files.
module ieper_dpe_tb;

  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_ERRORS = 10;
  localparam logic [31:0] EMPTY = 32'hFFFF_FFFF;

  localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
  localparam logic [7:0] ADDR_GAIN = 8'h04;
  localparam logic [7:0] ADDR_OFFSET = 8'h08;
  localparam logic [7:0] ADDR_STRIPE_WIDTH = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // SPECIFIED TIMES
  // Cycle after the other camera's TUSER edge in which a held TREADY is high again
  localparam int RELEASE_CYCLE = 3;
  // Edges from the accepting edge to the one that records UNPAIRED
  localparam int UNPAIRED_AFTER_SOF = 3;
  localparam int UNPAIRED_AFTER_PIXEL = 5;

  function automatic int unpaired_after_pixel(int width);
    return UNPAIRED_AFTER_PIXEL + int'(width % 10 == 2);
  endfunction

  // CLOCKS
  real period_ns = 0.8333;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint core_cycle = 0;  // rising edges of core_clk so far
  longint reg_cycle = 0;   // rising edges of reg_clk so far

  // The edge counters move before the edge, so every process that wakes on it
  // sees the same count. reg_clk rises on every second core_clk rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      core_cycle++;
      if (!reg_clk) reg_cycle++;
      core_clk = 1'b1;
      reg_clk = !reg_clk;
    end
  end

  // DUT PORTS
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic cam_valid [2] = '{1'b0, 1'b0};
  logic [15:0] cam_data [2] = '{16'd0, 16'd0};
  logic cam_user [2] = '{1'b0, 1'b0};
  logic cam_last [2] = '{1'b0, 1'b0};
  wire cam_ready [2];
  wire s_mono_tready;
  wire s_color_tready;
  assign cam_ready[0] = s_mono_tready;
  assign cam_ready[1] = s_color_tready;

  wire [15:0] m_luma_tdata;
  wire m_luma_tvalid;
  logic m_luma_tready = 1'b0;
  wire m_luma_tuser;
  wire m_luma_tlast;

  logic [7:0] s_axil_awaddr = 8'd0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0] s_axil_wstrb = 4'd0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = 8'd0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  ieper_dpe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_mono_tdata(cam_data[0]),
    .s_mono_tvalid(cam_valid[0]),
    .s_mono_tready(s_mono_tready),
    .s_mono_tuser(cam_user[0]),
    .s_mono_tlast(cam_last[0]),
    .s_color_tdata(cam_data[1]),
    .s_color_tvalid(cam_valid[1]),
    .s_color_tready(s_color_tready),
    .s_color_tuser(cam_user[1]),
    .s_color_tlast(cam_last[1]),
    .m_luma_tdata(m_luma_tdata),
    .m_luma_tvalid(m_luma_tvalid),
    .m_luma_tready(m_luma_tready),
    .m_luma_tuser(m_luma_tuser),
    .m_luma_tlast(m_luma_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS AND WATCHDOG
  string test_name = "";
  int error_count = 0;
  longint deadline = 64'd4_000_000;
  string phase = "reset";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [cycle %0d, %s] %s", core_cycle, phase, message);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void set_deadline(string name, longint cycles);
    phase = name;
    deadline = core_cycle + cycles;
  endfunction

  // CASE FILES
  string case_dir = "";
  logic [31:0] mono_mem [0:MAX_BEATS];
  logic [31:0] color_mem [0:MAX_BEATS];
  logic [31:0] expect_mem [0:MAX_BEATS];
  logic [31:0] frame_mem [0:4*MAX_FRAMES];
  logic [31:0] status_mem [0:1];
  int beat_total [2] = '{0, 0};
  int expect_total = 0;
  int frame_total = 0;
  logic [5:0] status_expect = 6'd0;
  int segment = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic string segment_file(int k, string name);
    return $sformatf("%s/s%0d_%s.hex", case_dir, k, name);
  endfunction

  // The memory is filled with EMPTY first, so that a count word that does
  // not match the file is caught.
  function automatic int read_beats(string path, int width, ref logic [31:0] mem [0:MAX_BEATS]);
    int count;
    for (int i = 0; i <= MAX_BEATS; i++) mem[i] = EMPTY;
    $readmemh(path, mem);
    count = int'(mem[0]);
    if (mem[0] == EMPTY || count < 0 || count >= MAX_BEATS) begin
      fail($sformatf("%s: count word %h is not usable", path, mem[0]));
      return 0;
    end
    if ((count > 0 && mem[count] == EMPTY) || mem[count + 1] != EMPTY)
      fail($sformatf("%s: count word %0d does not match the entries", path, count));
    for (int i = 1; i <= count; i++) begin
      if (mem[i] >> width != 0) begin
        fail($sformatf("%s: entry %0d (%h) is wider than %0d bits", path, i, mem[i], width));
        break;
      end
    end
    return count;
  endfunction

  function automatic bit load_segment(int k);
    string names [5] = '{"mono", "color", "frames", "expect", "status"};
    if (!file_exists(segment_file(k, "mono"))) return 1'b0;
    foreach (names[i]) begin
      if (!file_exists(segment_file(k, names[i]))) begin
        fail($sformatf("%s is missing", segment_file(k, names[i])));
        return 1'b0;
      end
    end
    beat_total[0] = read_beats(segment_file(k, "mono"), 12, mono_mem);
    beat_total[1] = read_beats(segment_file(k, "color"), 12, color_mem);
    expect_total = read_beats(segment_file(k, "expect"), 13, expect_mem);
    for (int i = 0; i <= 4 * MAX_FRAMES; i++) frame_mem[i] = EMPTY;
    $readmemh(segment_file(k, "frames"), frame_mem);
    frame_total = int'(frame_mem[0]);
    if (frame_mem[0] == EMPTY || frame_total < 1 || frame_total >= MAX_FRAMES
        || frame_mem[4 * frame_total] == EMPTY || frame_mem[4 * frame_total + 1] != EMPTY) begin
      fail($sformatf("%s: frame count %h does not match the entries", segment_file(k, "frames"), frame_mem[0]));
      frame_total = 0;
    end
    status_mem[0] = EMPTY;
    status_mem[1] = EMPTY;
    $readmemh(segment_file(k, "status"), status_mem);
    if (status_mem[0] != 32'd1 || status_mem[1] > 32'h3F)
      fail($sformatf("%s is not one 6-bit status word", segment_file(k, "status")));
    status_expect = status_mem[1][5:0];
    segment = k;
    $display("NOTE segment %0d of %s: %0d mono beats, %0d color beats, %0d frames, %0d output beats, status %02h",
             k, case_dir, beat_total[0], beat_total[1], frame_total, expect_total, status_expect);
    return 1'b1;
  endfunction

  function automatic logic [31:0] beat_word(int camera, int index);
    return camera == 0 ? mono_mem[index] : color_mem[index];
  endfunction

  // Frame f of the segment: STRIPE_WIDTH, THRESHOLD, GAIN, OFFSET.
  function automatic logic [31:0] frame_value(int f, int field);
    return frame_mem[1 + 4 * f + field];
  endfunction

  function automatic int widest_stripe();
    int widest = 136;
    for (int f = 0; f < frame_total; f++) begin
      if (int'(frame_value(f, 0)) > widest) widest = int'(frame_value(f, 0));
    end
    return widest;
  endfunction

  // Both streams have the same length and starts of frame at the same beats,
  // so even pacing keeps their starts of frame within any skew tolerance.
  function automatic bit streams_aligned();
    if (beat_total[0] != beat_total[1]) return 1'b0;
    for (int i = 1; i <= beat_total[0]; i++) begin
      if (mono_mem[i][11] != color_mem[i][11]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stall allowed on each input: 16 x W1 for every change to a narrower width.
  function automatic longint stall_bound();
    longint bound = 0;
    for (int f = 1; f < frame_total; f++) begin
      if (frame_value(f, 0) < frame_value(f - 1, 0)) bound += 16 * longint'(frame_value(f - 1, 0));
    end
    return bound;
  endfunction

  // STREAM DRIVERS
  bit drive_enable = 1'b0;
  longint drive_start [2] = '{0, 0};
  int gap_percent = 0;
  int hold_percent = 0;
  bit vary_hold = 1'b0;
  int next_beat [2] = '{1, 1};
  int beat_limit [2] = '{MAX_BEATS, MAX_BEATS};  // last beat each driver may offer
  int watch_beat [2] = '{0, 0};
  longint watch_edge [2] = '{0, 0};              // edge that took the watched beat
  bit watch_stalled [2] = '{1'b0, 1'b0};         // TREADY low in the cycle after it
  int sof_accepted [2] = '{0, 0};
  int frames_programmed = 0;
  bit core_reset_request = 1'b1;
  bit restart_request = 1'b0;
  longint restart_cycle = 0;
  longint config_waits = 0;
  bit early_config = 1'b0;

  // Output hold-off for each 256-cycle stretch of the backpressure run.
  int hold_choices [4] = '{50, 80, 90, 100};

  // Scheduled hold-off: TREADY falls once hold_beats output beats are taken, and rises again
  // once both cameras have taken hold_starts starts of frame.
  int hold_beats = 0;
  int hold_starts = 0;
  int hold_taken = 0;
  bit output_held = 1'b0;
  bit hold_done = 1'b0;
  longint hold_from = 0;
  longint hold_until = 0;

  // A beat that is offered stays until taken. Each start of frame waits until
  // its frame's registers are written.
  always @(posedge core_clk) begin
    logic [31:0] word;
    bit offer;
    core_rst_n <= !core_reset_request;
    if (vary_hold && core_cycle % 256 == 0) hold_percent = hold_choices[$urandom_range(3)];
    if (hold_beats > 0 && !hold_done) begin
      if (m_luma_tvalid && m_luma_tready) hold_taken++;
      if (!output_held && hold_taken >= hold_beats) begin
        output_held = 1'b1;
        hold_from = core_cycle;
      end
    end
    m_luma_tready <= $urandom_range(99) >= hold_percent && !output_held;
    for (int c = 0; c < 2; c++) begin
      if (cam_valid[c] && cam_ready[c]) begin
        if (cam_user[c]) sof_accepted[c]++;
        if (next_beat[c] == watch_beat[c]) watch_edge[c] = core_cycle;
        next_beat[c]++;
      end
      if (restart_request) begin
        next_beat[c] = 1;
        sof_accepted[c] = 0;
      end
      if (restart_request || !cam_valid[c] || cam_ready[c]) begin
        word = beat_word(c, next_beat[c]);
        offer = drive_enable && next_beat[c] <= beat_total[c] && next_beat[c] <= beat_limit[c]
                && core_cycle >= drive_start[c];
        if (offer && word[11] && sof_accepted[c] < frame_total && sof_accepted[c] >= frames_programmed) begin
          offer = 1'b0;
          config_waits++;
        end
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) offer = 1'b0;
        cam_valid[c] <= offer;
        // Sideband bits carry noise while TVALID is low, since they mean nothing then.
        if (offer) begin
          cam_data[c] <= {6'($urandom), word[9:0]};
          cam_user[c] <= word[11];
          cam_last[c] <= word[10];
        end else begin
          cam_data[c] <= 16'($urandom);
          cam_user[c] <= 1'($urandom);
          cam_last[c] <= 1'($urandom);
        end
      end
    end
    if (output_held && sof_accepted[0] >= hold_starts && sof_accepted[1] >= hold_starts) begin
      output_held = 1'b0;
      hold_done = 1'b1;
      hold_until = core_cycle;
    end
    if (restart_request) begin
      restart_cycle = core_cycle;
      restart_request = 1'b0;
    end
  end

  function automatic bit inputs_done();
    return next_beat[0] > beat_total[0] && next_beat[1] > beat_total[1];
  endfunction

  function automatic int sof_first();
    return sof_accepted[0] > sof_accepted[1] ? sof_accepted[0] : sof_accepted[1];
  endfunction

  // CORE MONITOR
  bit core_pin_before = 1'b0;
  longint run_accepted [2] = '{0, 0};
  longint first_accept [2] = '{0, 0};
  longint last_accept [2] = '{0, 0};
  longint run_stalls [2] = '{0, 0};
  longint segment_accepted [2] = '{0, 0};
  longint segment_first_accept [2] = '{0, 0};
  longint segment_stalls [2] = '{0, 0};
  bit reset_offered [2] = '{1'b0, 1'b0};
  int out_count = 0;
  int out_line = 0;
  int out_column = 0;
  longint beats_checked = 0;
  longint last_out_cycle = 0;
  bit out_waiting = 1'b0;
  logic [17:0] out_waiting_value = '0;
  bit hold_known = 1'b0;
  logic [17:0] hold_value = '0;

  // Starts of frame taken at the pins since the core reset. A camera two
  // ahead holds its last TUSER beat and takes nothing until the other
  // camera's next start of frame.
  int sof_seen [2] = '{0, 0};
  bit sof_held [2] = '{1'b0, 1'b0};
  bit hold_reported [2] = '{1'b0, 1'b0};
  longint sof_edge [2] = '{0, 0};
  bit sof_stalled [2] = '{1'b0, 1'b0};

  // Releases of held starts of frame
  bit release_open [2] = '{1'b0, 1'b0};
  longint release_edge [2] = '{0, 0};
  bit release_excused [2] = '{1'b0, 1'b0};
  int release_count = 0;
  longint release_least = 0;
  longint release_most = 0;
  string release_most_where = "";
  int excused_count = 0;
  longint excused_most = 0;

  function automatic string beat_text(logic [12:0] beat);
    return $sformatf("TUSER %0d TLAST %0d flag %0d luma %0d", beat[12], beat[11], beat[10], beat[9:0]);
  endfunction

  function automatic void check_beat(logic [17:0] value);
    logic [12:0] seen;
    logic [12:0] wanted;
    seen = {value[17:16], value[10:0]};
    if (out_count >= expect_total) begin
      fail($sformatf("segment %0d: extra output beat %0d (%s) after the %0d expected",
                     segment, out_count, beat_text(seen), expect_total));
    end else begin
      wanted = expect_mem[out_count + 1][12:0];
      if (seen !== wanted)
        fail($sformatf("segment %0d output beat %0d (line %0d, beat %0d of the line): expected %s (%04h), seen %s (%04h)",
                       segment, out_count, out_line, out_column, beat_text(wanted), wanted, beat_text(seen), seen));
      if (wanted[11]) begin
        out_line++;
        out_column = 0;
      end else begin
        out_column++;
      end
    end
    out_count++;
    beats_checked++;
    last_out_cycle = core_cycle;
  endfunction

  function automatic string camera_name(int c);
    return c == 0 ? "mono" : "color";
  endfunction

  // Release time counts the cycles from the edge that takes the other
  // camera's start of frame to the end of the first cycle with TREADY high,
  // so RELEASE_CYCLE is the figure for a TREADY high in the stated cycle.
  // A start of frame taken less than RELEASE_CYCLE edges after the other
  // camera's start that evens the count is treated as held by it too, since
  // the stated cycle can still lie after it.
  //
  // The bench cannot see a TUSER wait behind a stalled beat inside its input.
  // It takes that input's TREADY low in the cycle after the TUSER edge as the
  // sign, and a release after such a TUSER is counted apart and not checked.
  function automatic void open_release(int c, longint edge_taken);
    release_open[c] = 1'b1;
    release_edge[c] = edge_taken;
    release_excused[c] = core_cycle > edge_taken && sof_stalled[1 - c];
  endfunction

  function automatic void close_release(int c);
    longint waited = core_cycle - release_edge[c];
    release_open[c] = 1'b0;
    if (release_excused[c]) begin
      excused_count++;
      if (waited > excused_most) excused_most = waited;
      return;
    end
    if (release_count == 0 || waited < release_least) release_least = waited;
    if (waited > release_most) begin
      release_most = waited;
      release_most_where = $sformatf("segment %0d of %s", segment, case_dir);
    end
    release_count++;
  endfunction

  function automatic void check_frame_hold();
    int lead;
    bit took [2];
    for (int c = 0; c < 2; c++) begin
      if (core_cycle == sof_edge[c] + 1) sof_stalled[c] = !cam_ready[c];
    end
    for (int c = 0; c < 2; c++) begin
      if (sof_held[c] && cam_ready[c] && !hold_reported[c]) begin
        fail($sformatf("%s TREADY is high while it waits two frames ahead, %0d starts of frame taken against %0d on %s",
                       camera_name(c), sof_seen[c], sof_seen[1 - c], camera_name(1 - c)));
        hold_reported[c] = 1'b1;
      end
      if (release_open[c]) begin
        if (core_cycle == release_edge[c] + 1) release_excused[c] = sof_stalled[1 - c];
        if (cam_ready[c]) begin
          close_release(c);
        end else if (core_cycle - release_edge[c] == RELEASE_CYCLE && !release_excused[c]) begin
          fail($sformatf("%s TREADY is still low in cycle %0d after the %s start of frame taken at edge %0d",
                         camera_name(c), RELEASE_CYCLE, camera_name(1 - c), release_edge[c]));
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      took[c] = cam_valid[c] && cam_ready[c] && cam_user[c];
      if (took[c]) begin
        sof_seen[c]++;
        sof_edge[c] = core_cycle;
        sof_stalled[c] = 1'b0;
      end
    end
    for (int c = 0; c < 2; c++) begin
      lead = sof_seen[c] - sof_seen[1 - c];
      if (sof_held[c] && lead < 2)
        open_release(c, core_cycle);
      else if (took[c] && lead == 1 && sof_seen[1 - c] > 0 && core_cycle - sof_edge[1 - c] < RELEASE_CYCLE)
        open_release(c, sof_edge[1 - c]);
      if (!sof_held[c] && lead >= 2) hold_reported[c] = 1'b0;
      sof_held[c] = lead >= 2;
    end
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;
    logic [17:0] value;
    in_reset = !core_rst_n || !core_pin_before;
    value = {m_luma_tuser, m_luma_tlast, m_luma_tdata};
    if (!core_rst_n && core_pin_before) begin
      reset_offered[0] = cam_valid[0];
      reset_offered[1] = cam_valid[1];
    end
    core_pin_before = core_rst_n;
    if (core_cycle > 2 && in_reset) begin
      if (s_mono_tready || s_color_tready || m_luma_tvalid)
        fail($sformatf("core reset: s_mono_tready %0d s_color_tready %0d m_luma_tvalid %0d, all must be low",
                       s_mono_tready, s_color_tready, m_luma_tvalid));
      out_waiting = 1'b0;
      hold_known = 1'b0;
      sof_seen = '{0, 0};
      sof_held = '{1'b0, 1'b0};
      sof_edge = '{0, 0};
      sof_stalled = '{1'b0, 1'b0};
      release_open = '{1'b0, 1'b0};
    end
    if (core_cycle > 2 && !in_reset) begin
      check_frame_hold();
      for (int c = 0; c < 2; c++) begin
        if (watch_edge[c] != 0 && core_cycle == watch_edge[c] + 1) watch_stalled[c] = !cam_ready[c];
        if (cam_valid[c] && cam_ready[c]) begin
          if (run_accepted[c] == 0) first_accept[c] = core_cycle;
          if (segment_accepted[c] == 0) segment_first_accept[c] = core_cycle;
          last_accept[c] = core_cycle;
          run_accepted[c]++;
          segment_accepted[c]++;
        end
        if (cam_valid[c] && !cam_ready[c]) begin
          run_stalls[c]++;
          segment_stalls[c]++;
        end
      end
      if (m_luma_tvalid) begin
        if (m_luma_tdata[15:11] != 5'd0)
          fail($sformatf("m_luma_tdata[15:11] is %b on output beat %0d", m_luma_tdata[15:11], out_count));
        if (out_waiting && value !== out_waiting_value)
          fail($sformatf("output beat %0d changed from %05h to %05h while it waited for TREADY",
                         out_count, out_waiting_value, value));
        if (m_luma_tready) begin
          check_beat(value);
          out_waiting = 1'b0;
          hold_known = 1'b1;
          hold_value = value;
        end else begin
          out_waiting = 1'b1;
          out_waiting_value = value;
        end
      end else begin
        if (out_waiting) fail($sformatf("m_luma_tvalid fell before output beat %0d was taken", out_count));
        out_waiting = 1'b0;
        if (hold_known && value !== hold_value)
          fail($sformatf("output changed from %05h to %05h while m_luma_tvalid was low", hold_value, value));
        hold_known = 1'b1;
        hold_value = value;
      end
    end
  end

  // WATCHDOG
  always @(posedge core_clk) begin
    if (core_cycle > deadline) begin
      $display("BENCH FAIL watchdog in %s at cycle %0d: mono beat %0d of %0d, color beat %0d of %0d, output beat %0d of %0d",
               phase, core_cycle, next_beat[0], beat_total[0], next_beat[1], beat_total[1], out_count, expect_total);
      $finish;
    end
  end

  `include "ieper_dpe_tb_axil.svh"

  // SEGMENTS
  int generation = 0;
  bit first_program = 1'b1;

  task automatic program_frame(int f);
    logic [7:0] addresses [4] = '{ADDR_STRIPE_WIDTH, ADDR_THRESHOLD, ADDR_GAIN, ADDR_OFFSET};
    for (int field = 0; field < 4; field++) begin
      if (first_program || model_reg[addresses[field][4:2]] != frame_value(f, field))
        axil_write_check(addresses[field], frame_value(f, field), 4'hF);
    end
    first_program = 1'b0;
  endtask

  function automatic bit registers_hold(int f);
    logic [7:0] addresses [4] = '{ADDR_STRIPE_WIDTH, ADDR_THRESHOLD, ADDR_GAIN, ADDR_OFFSET};
    for (int field = 0; field < 4; field++) begin
      if (model_reg[addresses[field][4:2]] != frame_value(f, field)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Frame f is written after the first start of frame of frame f-1 has been
  // taken, and its own start of frame waits for it in the drivers. With
  // early_config, a frame whose values are already in the registers is
  // released at once, so that its start of frame can follow the one before
  // it in the next cycle.
  task automatic frame_programmer(int own_generation, int first_frame);
    for (int f = first_frame; f < frame_total; f++) begin
      if (early_config && registers_hold(f)) begin
        frames_programmed = f + 1;
        continue;
      end
      while (sof_first() < f) begin
        @(negedge core_clk);
        if (own_generation != generation) return;
      end
      axil_claim();
      if (own_generation == generation) program_frame(f);
      axil_release();
      @(negedge core_clk);
      if (own_generation != generation) return;
      frames_programmed = f + 1;
    end
  endtask

  function automatic void clear_segment_counts();
    out_count = 0;
    out_line = 0;
    out_column = 0;
    last_out_cycle = core_cycle;
    for (int c = 0; c < 2; c++) begin
      segment_accepted[c] = 0;
      segment_stalls[c] = 0;
    end
  endfunction

  // Programs frame 0 and lets both drivers go, the given cycles apart.
  task automatic start_segment(int mono_delay, int color_delay, bit program_later = 1'b1);
    axil_claim();
    program_frame(0);
    axil_release();
    @(negedge core_clk);
    generation++;
    frames_programmed = 1;
    next_beat = '{1, 1};
    sof_accepted = '{0, 0};
    clear_segment_counts();
    drive_start[0] = core_cycle + 1 + mono_delay;
    drive_start[1] = core_cycle + 1 + color_delay;
    drive_enable = 1'b1;
    if (program_later) begin
      fork
        frame_programmer(generation, 1);
      join_none
    end
  endtask

  // Six cycles a beat covers the slowest pacing with the output held off.
  function automatic longint input_budget();
    return 6 * longint'(beat_total[0] > beat_total[1] ? beat_total[0] : beat_total[1]) + 50_000;
  endfunction

  task automatic wait_inputs();
    set_deadline($sformatf("input of segment %0d", segment), input_budget());
    while (!inputs_done()) @(negedge core_clk);
  endtask

  // Waits for every expected beat, then long enough for one more band to be
  // matched, so that an extra beat is seen.
  task automatic wait_output();
    longint idle_limit = 24 * widest_stripe() + 4000;
    int quiet = 8 * widest_stripe() + 1000;
    longint since;
    set_deadline($sformatf("output of segment %0d", segment), 16 * longint'(expect_total) + 50_000);
    since = core_cycle;
    while (out_count < expect_total) begin
      @(negedge core_clk);
      if (core_cycle - (last_out_cycle > since ? last_out_cycle : since) > idle_limit) begin
        fail($sformatf("segment %0d: output stopped after %0d of %0d beats", segment, out_count, expect_total));
        return;
      end
    end
    repeat (quiet) @(negedge core_clk);
  endtask

  task automatic check_status(logic [5:0] wanted);
    logic [31:0] data;
    logic [1:0] resp;
    axil_claim();
    axil_read(ADDR_STATUS, 0, data, resp);
    if (data !== {26'd0, wanted})
      fail($sformatf("segment %0d: STATUS reads %08h, expected %02h", segment, data, wanted));
    axil_write(ADDR_STATUS, 32'h3F, 4'hF, 0, 0, 0, resp);
    axil_read(ADDR_STATUS, 0, data, resp);
    if (data !== 32'd0) fail($sformatf("segment %0d: STATUS reads %08h after it was cleared", segment, data));
    model_reg[4] = 32'd0;
    axil_release();
  endtask

  task automatic check_stalls(longint bound);
    for (int c = 0; c < 2; c++) begin
      if (segment_stalls[c] > bound)
        fail($sformatf("segment %0d: %s input stalled %0d cycles, at most %0d allowed",
                       segment, c == 0 ? "mono" : "color", segment_stalls[c], bound));
    end
  endtask

  task automatic finish_segment();
    wait_inputs();
    wait_output();
    drive_enable = 1'b0;
    check_status(status_expect);
    $display("NOTE segment %0d done: %0d beats checked, stalls mono %0d color %0d",
             segment, out_count, segment_stalls[0], segment_stalls[1]);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_reset_request = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_reset_request = 1'b0;
    repeat (3) @(negedge core_clk);
  endtask

  // Runs one segment at full rate with TREADY high. Aligned streams must not
  // stall beyond the width-change bound.
  task automatic run_even_segment();
    start_segment(0, 0);
    finish_segment();
    if (streams_aligned()) check_stalls(stall_bound());
  endtask

  task automatic run_all_segments(bit even);
    int k = 0;
    while (load_segment(k)) begin
      if (k > 0) core_reset_pulse(4);
      if (even) begin
        run_even_segment();
      end else begin
        start_segment(0, 0);
        finish_segment();
      end
      k++;
    end
    if (k == 0) fail($sformatf("no segment found in %s", case_dir));
  endtask

  `include "ieper_dpe_tb_tests.svh"

  // MAIN
  initial begin
    static int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {"tests/cases/", test_name == "frames_ahead" ? "arith" : test_name};
    model_reset();

    set_deadline("reset", 1000);
    repeat (4) reg_step();
    reg_rst_n = 1'b1;
    core_reset_request = 1'b0;
    repeat (4) reg_step();

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "backpressure": test_backpressure();
      "skew": test_skew();
      "width_change": test_width_change();
      "frames_ahead": test_frames_ahead();
      "held_output": test_held_output();
      "axil": test_axil();
      "regs_midframe", "line_errors", "sof_midband", "arith": run_all_segments(1'b1);
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("SUMMARY test %s: %0d output beats checked, %0d cycles, accepted mono %0d color %0d, stalls mono %0d color %0d, %0d register transfers",
             test_name, beats_checked, core_cycle, run_accepted[0], run_accepted[1], run_stalls[0], run_stalls[1], axil_transfers);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
