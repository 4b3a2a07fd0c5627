// One 256x128 bank of pixel words, with the unused top byte written as zero.
module dpe_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [119:0] wdata,
  output logic [119:0] rdata
);

  logic [127:0] rd_word;

  fakeram_256x128 u_ram (
    .rd_out  (rd_word),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({8'd0, wdata}),
    .clk     (clk),
    .ce_in   (ce)
  );

  assign rdata = rd_word[119:0];

endmodule
