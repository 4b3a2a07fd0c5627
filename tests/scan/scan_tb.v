`timescale 1ns/1ps

module scan_tb;

  localparam integer MAX_CYCLES = 8192;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  reg [15:0] pattern [0:MAX_CYCLES-1];
  reg [8*512-1:0] pattern_file;
  reg [8*512-1:0] trace_file;
  integer cycles;
  integer cycle;
  integer trace;

  ieper_dpe dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .s_mono_tdata(16'h0000),
    .s_mono_tvalid(1'b0),
    .s_mono_tready(),
    .s_mono_tuser(1'b0),
    .s_mono_tlast(1'b0),
    .s_color_tdata(16'h0000),
    .s_color_tvalid(1'b0),
    .s_color_tready(),
    .s_color_tuser(1'b0),
    .s_color_tlast(1'b0),
    .m_luma_tdata(),
    .m_luma_tvalid(),
    .m_luma_tready(1'b1),
    .m_luma_tuser(),
    .m_luma_tlast(),
    .s_axil_awaddr(8'h00),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'h0000_0000),
    .s_axil_wstrb(4'h0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b1),
    .s_axil_araddr(8'h00),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both test clocks run at 10 ns in shift mode and rise together.
  always #5 begin
    core_clk = !core_clk;
    reg_clk = !reg_clk;
  end

  // SHIFT
  // Line n of the trace is scan_out after n rising edges, and pattern word n is offered before edge n + 1.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan-sim: FAIL bench needs +patterns, +trace and +cycles");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan-sim: FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    scan_in = pattern[0];
    #1;
    $fwrite(trace, "%b\n", scan_out);
    for (cycle = 1; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end

endmodule
