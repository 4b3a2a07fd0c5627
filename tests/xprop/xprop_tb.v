`timescale 1ns/1ps

module xprop_tb;

  localparam integer RESET_CYCLES = 8;    // reg_clk cycles with both resets low
  localparam integer CHECK_CYCLES = 200;  // core_clk cycles, so 100 of reg_clk
  localparam integer SIGNALS = 12;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  wire s_mono_tready;
  wire s_color_tready;
  wire [15:0] m_luma_tdata;
  wire m_luma_tvalid;
  wire m_luma_tuser;
  wire m_luma_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [15:0] scan_out;

  ieper_dpe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_mono_tdata(16'h0000),
    .s_mono_tvalid(1'b0),
    .s_mono_tready(s_mono_tready),
    .s_mono_tuser(1'b0),
    .s_mono_tlast(1'b0),
    .s_color_tdata(16'h0000),
    .s_color_tvalid(1'b0),
    .s_color_tready(s_color_tready),
    .s_color_tuser(1'b0),
    .s_color_tlast(1'b0),
    .m_luma_tdata(m_luma_tdata),
    .m_luma_tvalid(m_luma_tvalid),
    .m_luma_tready(1'b1),
    .m_luma_tuser(m_luma_tuser),
    .m_luma_tlast(m_luma_tlast),
    .s_axil_awaddr(8'h00),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'h0000_0000),
    .s_axil_wstrb(4'h0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(8'h00),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // CLOCKS
  // reg_clk is core_clk divided by two, and both edges fall in the same time step as in the system.
  initial begin
    forever begin
      #5;
      core_clk = 1'b0;
      #5;
      core_clk = 1'b1;
      reg_clk = !reg_clk;
    end
  end

  // CONTROL OUTPUTS
  // A reduction XOR is X when any bit is X or Z.
  wire [SIGNALS-1:0] unknown;
  assign unknown[0] = ^s_mono_tready === 1'bx;
  assign unknown[1] = ^s_color_tready === 1'bx;
  assign unknown[2] = ^m_luma_tvalid === 1'bx;
  assign unknown[3] = ^m_luma_tuser === 1'bx;
  assign unknown[4] = ^m_luma_tlast === 1'bx;
  assign unknown[5] = ^s_axil_awready === 1'bx;
  assign unknown[6] = ^s_axil_wready === 1'bx;
  assign unknown[7] = ^s_axil_bvalid === 1'bx;
  assign unknown[8] = ^s_axil_bresp === 1'bx;
  assign unknown[9] = ^s_axil_arready === 1'bx;
  assign unknown[10] = ^s_axil_rvalid === 1'bx;
  assign unknown[11] = ^s_axil_rresp === 1'bx;

  function [8*16-1:0] name;
    input integer index;
    case (index)
      0: name = "s_mono_tready";
      1: name = "s_color_tready";
      2: name = "m_luma_tvalid";
      3: name = "m_luma_tuser";
      4: name = "m_luma_tlast";
      5: name = "s_axil_awready";
      6: name = "s_axil_wready";
      7: name = "s_axil_bvalid";
      8: name = "s_axil_bresp";
      9: name = "s_axil_arready";
      10: name = "s_axil_rvalid";
      default: name = "s_axil_rresp";
    endcase
  endfunction

  integer first_unknown [0:SIGNALS-1];
  integer unknown_cycles [0:SIGNALS-1];
  integer signal;
  integer cycle;
  integer failures;

  // RESET AND CHECK
  // Every scan_out bit is a flop output, so each must be X before the first edge unless a model sets flops at time zero.
  initial begin
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      first_unknown[signal] = -1;
      unknown_cycles[signal] = 0;
    end
    #1;
    if (scan_out !== 16'hxxxx) begin
      $display("xprop: FAIL scan_out is %b before the first clock edge, but flops must start unknown", scan_out);
      $fatal(1);
    end

    repeat (2 * RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    for (cycle = 1; cycle <= CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
        if (unknown[signal]) begin
          if (first_unknown[signal] < 0) begin
            first_unknown[signal] = cycle;
          end
          unknown_cycles[signal] = unknown_cycles[signal] + 1;
        end
      end
    end

    // REPORT
    failures = 0;
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (first_unknown[signal] >= 0) begin
        $display("xprop: %0s unknown in %0d of %0d core_clk cycles, first in cycle %0d after release", name(signal), unknown_cycles[signal], CHECK_CYCLES, first_unknown[signal]);
        failures = failures + 1;
      end
    end
    if (^m_luma_tdata === 1'bx) begin
      $display("xprop: note m_luma_tdata is %b at the end, which is allowed while m_luma_tvalid is low", m_luma_tdata);
    end
    // A scan output carries the last flop of its chain, a data flop, so it is only defined in shift mode.
    if (^scan_out === 1'bx) begin
      $display("xprop: note scan_out is %b at the end, which is allowed outside shift mode", scan_out);
    end
    if (^s_axil_rdata === 1'bx) begin
      $display("xprop: note s_axil_rdata is %h at the end, which is allowed while s_axil_rvalid is low", s_axil_rdata);
    end
    if (failures) begin
      $display("xprop: at the end s_axil_bresp is %b, s_axil_rresp %b, scan_out %b", s_axil_bresp, s_axil_rresp, scan_out);
      $display("xprop: FAIL %0d of %0d control outputs unknown within %0d core_clk cycles of reset release", failures, SIGNALS, CHECK_CYCLES);
      $fatal(1);
    end
    $display("xprop: bench PASS %0d control outputs known for %0d core_clk cycles after reset release", SIGNALS, CHECK_CYCLES);
    $finish;
  end

endmodule
