// Four line banks of one camera with their write, matching and output read ports.
module dpe_bank_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // WRITER
  input  logic         wr_en,
  input  logic [1:0]   wr_bank,       // {pair, line parity}
  input  logic [7:0]   wr_addr,
  input  logic [119:0] wr_data,

  // MATCHING READS
  input  logic         match_start,
  input  logic         match_pair,
  input  logic         even_rd_en,
  input  logic [7:0]   even_rd_addr,
  output logic [119:0] even_rd_data,
  input  logic         odd_rd_en,
  input  logic [7:0]   odd_rd_addr,
  output logic [119:0] odd_rd_data,

  // OUTPUT READS
  input  logic         out_rd_en,
  input  logic [1:0]   out_rd_bank,
  input  logic [7:0]   out_rd_addr,
  output logic         out_rd_grant,
  output logic [119:0] out_rd_data
);

  // MATCHING PAIR
  // Bands are matched back to back, and the odd lines of the last block of a band are still read
  // for eight cycles after the next band starts on the even lines. The odd channel therefore
  // follows a new pair eight cycles after the even channel.
  logic [7:0] start_delay_q;
  logic       odd_pair_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_delay_q <= '0;
    else
      start_delay_q <= {start_delay_q[6:0], match_start};
  end

  always_ff @(posedge clk) begin
    if (start_delay_q[7])
      odd_pair_q <= match_pair;
  end

  // REQUEST SELECT
  logic [3:0]  req_ce;
  logic [3:0]  req_we;
  logic [7:0]  req_addr [4];
  logic [1:0]  even_bank;
  logic [1:0]  odd_bank;

  assign even_bank = {match_pair, 1'b0};
  assign odd_bank = {odd_pair_q, 1'b1};
  assign out_rd_grant = out_rd_en && !(wr_en && wr_bank == out_rd_bank);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      req_ce[bank] = 1'b0;
      req_we[bank] = 1'b0;
      req_addr[bank] = even_rd_addr;
      if (wr_en && wr_bank == 2'(bank)) begin
        req_ce[bank] = 1'b1;
        req_we[bank] = 1'b1;
        req_addr[bank] = wr_addr;
      end else if (out_rd_en && out_rd_bank == 2'(bank)) begin
        req_ce[bank] = 1'b1;
        req_addr[bank] = out_rd_addr;
      end else if (even_rd_en && even_bank == 2'(bank)) begin
        req_ce[bank] = 1'b1;
        req_addr[bank] = even_rd_addr;
      end else if (odd_rd_en && odd_bank == 2'(bank)) begin
        req_ce[bank] = 1'b1;
        req_addr[bank] = odd_rd_addr;
      end
    end
  end

  // BANK ADDRESS REGISTERS
  logic [3:0]   bank_ce_q;
  logic [3:0]   bank_we_q;
  logic [7:0]   bank_addr_q [4];
  logic [119:0] bank_wdata_q;               // shared, one write per cycle
  logic [119:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce_q <= '0;
      bank_we_q <= '0;
    end else begin
      bank_ce_q <= req_ce;
      bank_we_q <= req_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (req_ce[bank])
        bank_addr_q[bank] <= req_addr[bank];
    end
    if (wr_en)
      bank_wdata_q <= wr_data;
  end

  // BANKS
  dpe_sram_256x128 u_bank0 (.clk(clk), .ce(bank_ce_q[0]), .we(bank_we_q[0]), .addr(bank_addr_q[0]), .wdata(bank_wdata_q), .rdata(bank_rdata[0]));
  dpe_sram_256x128 u_bank1 (.clk(clk), .ce(bank_ce_q[1]), .we(bank_we_q[1]), .addr(bank_addr_q[1]), .wdata(bank_wdata_q), .rdata(bank_rdata[1]));
  dpe_sram_256x128 u_bank2 (.clk(clk), .ce(bank_ce_q[2]), .we(bank_we_q[2]), .addr(bank_addr_q[2]), .wdata(bank_wdata_q), .rdata(bank_rdata[2]));
  dpe_sram_256x128 u_bank3 (.clk(clk), .ce(bank_ce_q[3]), .we(bank_we_q[3]), .addr(bank_addr_q[3]), .wdata(bank_wdata_q), .rdata(bank_rdata[3]));

  // READ TRACKING
  // Stage 1 is the cycle after the request edge, stage 2 the cycle after the access edge.
  logic       even_s1_q, even_s2_q;
  logic       odd_s1_q, odd_s2_q;
  logic       out_s1_q, out_s2_q;
  logic       even_pair_s1_q, even_pair_s2_q;
  logic       odd_pair_s1_q, odd_pair_s2_q;
  logic [1:0] out_bank_s1_q, out_bank_s2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_s1_q <= 1'b0;
      even_s2_q <= 1'b0;
      odd_s1_q <= 1'b0;
      odd_s2_q <= 1'b0;
      out_s1_q <= 1'b0;
      out_s2_q <= 1'b0;
    end else begin
      even_s1_q <= even_rd_en;
      even_s2_q <= even_s1_q;
      odd_s1_q <= odd_rd_en;
      odd_s2_q <= odd_s1_q;
      out_s1_q <= out_rd_grant;
      out_s2_q <= out_s1_q;
    end
  end

  always_ff @(posedge clk) begin
    even_pair_s1_q <= match_pair;
    even_pair_s2_q <= even_pair_s1_q;
    odd_pair_s1_q <= odd_pair_q;
    odd_pair_s2_q <= odd_pair_s1_q;
    out_bank_s1_q <= out_rd_bank;
    out_bank_s2_q <= out_bank_s1_q;
  end

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    if (even_s2_q)
      even_rd_data <= even_pair_s2_q ? bank_rdata[2] : bank_rdata[0];
    if (odd_s2_q)
      odd_rd_data <= odd_pair_s2_q ? bank_rdata[3] : bank_rdata[1];
    if (out_s2_q)
      out_rd_data <= bank_rdata[out_bank_s2_q];
  end

endmodule
