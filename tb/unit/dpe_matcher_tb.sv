// Unit bench of the matcher against block results from the golden script.
module dpe_matcher_tb;

  parameter int DISPARITY_RANGE = 128;

  localparam int MAX_BANDS = 8;
  localparam int MAX_BLOCKS = 80;
  localparam int BANK_WORDS = 256;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // STIMULUS FILES
  logic [119:0] mono_even_mem [MAX_BANDS*BANK_WORDS];
  logic [119:0] mono_odd_mem [MAX_BANDS*BANK_WORDS];
  logic [119:0] color_even_mem [MAX_BANDS*BANK_WORDS];
  logic [119:0] color_odd_mem [MAX_BANDS*BANK_WORDS];
  logic [41:0]  expected [MAX_BANDS*MAX_BLOCKS];
  logic [31:0]  bands [MAX_BANDS+1];
  string        dir;
  int           band_count;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      $fatal(1, "no +dir given");
    $readmemh({dir, "/mono_even.hex"}, mono_even_mem);
    $readmemh({dir, "/mono_odd.hex"}, mono_odd_mem);
    $readmemh({dir, "/color_even.hex"}, color_even_mem);
    $readmemh({dir, "/color_odd.hex"}, color_odd_mem);
    $readmemh({dir, "/expected.hex"}, expected);
    $readmemh({dir, "/bands.hex"}, bands);
    band_count = int'(bands[0]);
    if (band_count < 1 || band_count > MAX_BANDS)
      $fatal(1, "bad band count %0d", band_count);
  end

  function automatic int band_width(int band);
    return int'(bands[band+1][15:0]);
  endfunction

  function automatic int band_gap(int band);
    return int'(bands[band+1][31:16]);
  endfunction

  // DUT
  logic         start = 1'b0;
  logic         ready;
  logic [9:0]   width = '0;
  logic [3:0]   rd_en;
  logic [3:0][7:0]   rd_addr;
  logic [3:0][119:0] rd_data;
  logic         cm_valid;
  logic [6:0]   cm_block;
  logic [6:0]   cm_disp;
  logic [13:0]  cm_cost;
  logic [13:0]  cm_texture;
  logic         mc_valid;
  logic [6:0]   mc_block;
  logic [6:0]   mc_disp;
  logic         band_done;

  dpe_matcher #(
    .DISPARITY_RANGE (DISPARITY_RANGE)
  ) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .start              (start),
    .ready              (ready),
    .width              (width),
    .mono_even_rd_en    (rd_en[0]),
    .mono_even_rd_addr  (rd_addr[0]),
    .mono_even_rd_data  (rd_data[0]),
    .mono_odd_rd_en     (rd_en[1]),
    .mono_odd_rd_addr   (rd_addr[1]),
    .mono_odd_rd_data   (rd_data[1]),
    .color_even_rd_en   (rd_en[2]),
    .color_even_rd_addr (rd_addr[2]),
    .color_even_rd_data (rd_data[2]),
    .color_odd_rd_en    (rd_en[3]),
    .color_odd_rd_addr  (rd_addr[3]),
    .color_odd_rd_data  (rd_data[3]),
    .cm_valid           (cm_valid),
    .cm_block           (cm_block),
    .cm_disp            (cm_disp),
    .cm_cost            (cm_cost),
    .cm_texture         (cm_texture),
    .mc_valid           (mc_valid),
    .mc_block           (mc_block),
    .mc_disp            (mc_disp),
    .band_done          (band_done)
  );

  // BAND STARTS
  // A start is given in the cycle ready is seen, after the band's gap.
  int start_cycle [MAX_BANDS];
  int started = 0;
  int idle = 0;
  int errors = 0;

  always @(negedge clk) begin
    start <= 1'b0;
    if (rst_n && ready && started < band_count) begin
      if (idle >= band_gap(started)) begin
        start <= 1'b1;
        width <= 10'(band_width(started));
        idle <= 0;
      end else begin
        idle <= idle + 1;
      end
    end
  end

  always @(posedge clk)
    if (start) begin
      if (!ready) begin
        $display("ERROR cycle %0d: start while not ready", cycle);
        errors++;
      end
      start_cycle[started] = cycle;
      started <= started + 1;
    end

  // BANK MODEL
  // Address register, SRAM and read-data register, so a request in cycle t
  // is answered in cycle t+3. Each channel moves to a new band at its first
  // request slot of that band.
  localparam int FIRST_REQUEST = 2;

  function automatic int request_band(int channel, int now);
    int band = -1;
    for (int n = 0; n < started; n++)
      if (now >= start_cycle[n] + FIRST_REQUEST + 8 * (channel % 2))
        band = n;
    return band;
  endfunction

  logic [3:0]        address_valid_q;
  logic [3:0][7:0]   address_q;
  int                address_band_q [4];
  logic [3:0][119:0] sram_q;

  always @(posedge clk) begin
    for (int ch = 0; ch < 4; ch++) begin
      int band;
      int words;
      band = request_band(ch, cycle);
      address_valid_q[ch] <= rd_en[ch];
      address_q[ch] <= rd_addr[ch];
      address_band_q[ch] <= band;
      if (rst_n && rd_en[ch]) begin
        if (band < 0) begin
          $display("ERROR cycle %0d: channel %0d reads before its band", cycle, ch);
          errors++;
        end else begin
          words = (band_width(band) + 9) / 10;
          if (int'(rd_addr[ch][5:0]) > words - 1) begin
            $display("ERROR cycle %0d: channel %0d reads word %0d of %0d", cycle, ch, rd_addr[ch][5:0], words);
            errors++;
          end
        end
      end
      if (address_valid_q[ch] && address_band_q[ch] >= 0) begin
        case (ch)
          0: sram_q[ch] <= mono_even_mem[address_band_q[ch] * BANK_WORDS + int'(address_q[ch])];
          1: sram_q[ch] <= mono_odd_mem[address_band_q[ch] * BANK_WORDS + int'(address_q[ch])];
          2: sram_q[ch] <= color_even_mem[address_band_q[ch] * BANK_WORDS + int'(address_q[ch])];
          default: sram_q[ch] <= color_odd_mem[address_band_q[ch] * BANK_WORDS + int'(address_q[ch])];
        endcase
      end else begin
        sram_q[ch] <= {4{30'h2aaaaaaa}};
      end
      rd_data[ch] <= sram_q[ch];
    end
  end

  // RESULT CHECKS
  // Nothing is judged while rst_n is low, because runs with
  // +verilator+rand+reset+2 start every register at a random value.
  int cm_band = 0;
  int cm_next = 0;
  int mc_band = 0;
  int mc_next = 0;
  int checked = 0;
  int done_count = 0;
  int last_result_cycle = -10;
  int first_result_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && cm_valid) begin
      logic [41:0] want;
      want = expected[cm_band * MAX_BLOCKS + cm_next];
      if (first_result_cycle < 0)
        first_result_cycle = cycle;
      if (!mc_valid) begin
        $display("ERROR cycle %0d: cm_valid without mc_valid", cycle);
        errors++;
      end
      if (int'(cm_block) != cm_next) begin
        $display("ERROR cycle %0d: cm block %0d, expected %0d", cycle, cm_block, cm_next);
        errors++;
      end else if (cm_next >= 16) begin
        checked++;
        if (cm_disp != want[41:35] || cm_cost != want[34:21] || cm_texture != want[20:7]) begin
          $display("ERROR band %0d block %0d: dcm %0d cost %0d texture %0d, expected %0d %0d %0d",
                   cm_band, cm_next, cm_disp, cm_cost, cm_texture, want[41:35], want[34:21], want[20:7]);
          errors++;
        end
      end
      cm_next++;
      if (cm_next == band_width(cm_band) / 8) begin
        cm_next = 0;
        cm_band++;
        last_result_cycle = cycle;
      end
    end
    if (rst_n && mc_valid) begin
      logic [41:0] want;
      want = expected[mc_band * MAX_BLOCKS + mc_next];
      checked++;
      if (int'(mc_block) != mc_next || mc_disp != want[6:0]) begin
        $display("ERROR band %0d block %0d: mc block %0d dmc %0d, expected %0d", mc_band, mc_next, mc_block, mc_disp, want[6:0]);
        errors++;
      end
      mc_next++;
      if (mc_next == band_width(mc_band) / 8) begin
        mc_next = 0;
        mc_band++;
      end
    end
    if (rst_n && band_done) begin
      done_count++;
      if (cycle != last_result_cycle + 1) begin
        $display("ERROR cycle %0d: band_done not one cycle after the last result", cycle);
        errors++;
      end
    end
  end

  // GATED CLOCKS
  // Once every band is out, no gated clock of the datapath may toggle.
  int idle_edges = 0;
  int lane_edges = 0;
  bit idle_watch = 0;

  always @(posedge u_dut.u_cm_array.g_lane[0].u_lane.gated_clk) begin
    lane_edges++;
    if (idle_watch) idle_edges++;
  end

  always @(posedge u_dut.u_mc_array.g_lane[0].u_lane.gated_clk)
    if (idle_watch) idle_edges++;

  always @(posedge u_dut.u_mono_reader.g_channel[1].g_slot[3].g_pair[2].g_used.pair_clk)
    if (idle_watch) idle_edges++;

  always @(posedge u_dut.u_color_reader.window_clk)
    if (idle_watch) idle_edges++;

  always @(posedge u_dut.u_cm_array.tree_clk)
    if (idle_watch) idle_edges++;

  // RUN
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (done_count == band_count);
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR timeout with %0d of %0d bands done", done_count, band_count);
        errors++;
      end
    join_any
    idle_watch = 1;
    repeat (100) @(posedge clk);
    if (idle_edges != 0) begin
      $display("ERROR %0d gated clock edges while idle", idle_edges);
      errors++;
    end
    $display("bands %0d, results checked %0d, first result %0d cycles after start, cm lane clock edges %0d, errors %0d",
             band_count, checked, first_result_cycle - start_cycle[0], lane_edges, errors);
    if (errors != 0 || checked == 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
