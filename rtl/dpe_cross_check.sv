// Checks every output block both ways as the matcher reports it and keeps the results of two bands.
module dpe_cross_check (
  input  logic        clk,
  input  logic        rst_n,

  // MATCHER RESULTS
  input  logic        cm_valid,
  input  logic [6:0]  cm_block,
  input  logic [6:0]  cm_disp,
  input  logic [13:0] cm_cost,
  input  logic [13:0] cm_texture,
  input  logic        mc_valid,
  input  logic [6:0]  mc_block,
  input  logic [6:0]  mc_disp,
  input  logic        band_done,
  input  logic [5:0]  threshold,
  output logic        table_done,

  // OUTPUT LOOKUP
  input  logic        lookup_set,
  input  logic [6:0]  lookup_block,
  output logic [3:0]  lookup_tens,        // disparity = 10 * tens + units
  output logic [3:0]  lookup_units,
  output logic        lookup_valid
);

  // MONO-TO-COLOR HISTORY
  // The mono block m = floor((8b - d) / 8) = b - ceil(d / 8) lies at most 16 blocks below b, so
  // the last 17 results are enough. Both arrays report a block in the same cycle. A result of
  // one array may come later than the other's, but never a block ahead of it.
  localparam int HISTORY = 17;

  logic [6:0] history_q [HISTORY];
  logic [6:0] history_block_q;

  always_ff @(posedge clk) begin
    if (mc_valid) begin
      history_q[0] <= mc_disp;
      for (int i = 1; i < HISTORY; i++)
        history_q[i] <= history_q[i-1];
      history_block_q <= mc_block;
    end
  end

  // COLOR-TO-MONO RESULT
  // A result waits here until the history holds its block.
  logic        cm_pending_q;
  logic [6:0]  cm_block_q;
  logic [6:0]  cm_disp_q;
  logic [4:0]  cm_span_q;                // ceil(d / 8)
  logic [13:0] cm_cost_q;
  logic [13:0] cm_texture_q;
  logic        cm_ready;

  assign cm_ready = cm_pending_q && history_block_q == cm_block_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cm_pending_q <= 1'b0;
    else if (cm_valid && cm_block >= 7'd16)
      cm_pending_q <= 1'b1;
    else if (cm_ready)
      cm_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cm_valid) begin
      cm_block_q <= cm_block;
      cm_disp_q <= cm_disp;
      cm_span_q <= 5'(cm_disp[6:3]) + 5'(cm_disp[2:0] != 3'd0);
      cm_cost_q <= cm_cost;
      cm_texture_q <= cm_texture;
    end
  end

  // CHECKS
  logic [6:0]  dmc;
  logic [7:0]  disp_diff;
  logic        check_valid_q;
  logic [5:0]  check_index_q;
  logic [6:0]  check_disp_q;
  logic        check_agree_q;
  logic [13:0] check_cost_q;
  logic [16:0] check_low_q;             // texture * threshold in two partial products
  logic [16:0] check_high_q;

  assign dmc = history_q[cm_span_q];
  assign disp_diff = {1'b0, dmc} - {1'b0, cm_disp_q};

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid_q <= 1'b0;
    else
      check_valid_q <= cm_ready;
  end

  always_ff @(posedge clk) begin
    if (cm_ready) begin
      check_index_q <= 6'(cm_block_q - 7'd16);
      check_disp_q <= cm_disp_q;
      check_agree_q <= disp_diff == 8'd0 || disp_diff == 8'd1 || disp_diff == 8'hff;
      check_cost_q <= cm_cost_q;
      check_low_q <= cm_texture_q * threshold[2:0];
      check_high_q <= cm_texture_q * threshold[5:3];
    end
  end

  // COST LIMIT
  logic        limit_valid_q;
  logic [5:0]  limit_index_q;
  logic [6:0]  limit_disp_q;
  logic        limit_agree_q;
  logic [19:0] limit_cost_q;
  logic [19:0] limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      limit_valid_q <= 1'b0;
    else
      limit_valid_q <= check_valid_q;
  end

  always_ff @(posedge clk) begin
    if (check_valid_q) begin
      limit_index_q <= check_index_q;
      limit_disp_q <= check_disp_q;
      limit_agree_q <= check_agree_q;
      limit_cost_q <= {2'd0, check_cost_q, 4'd0};
      limit_q <= {check_high_q, 3'd0} + 20'(check_low_q);
    end
  end

  // COST TEST
  logic       test_valid_q;
  logic [5:0] test_index_q;
  logic [3:0] test_tens_q;
  logic [3:0] test_units_q;
  logic       test_pass_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      test_valid_q <= 1'b0;
    else
      test_valid_q <= limit_valid_q;
  end

  always_ff @(posedge clk) begin
    if (limit_valid_q) begin
      test_index_q <= limit_index_q;
      test_tens_q <= 4'(limit_disp_q / 7'd10);
      test_units_q <= 4'(limit_disp_q % 7'd10);
      test_pass_q <= limit_agree_q && limit_cost_q <= limit_q;
    end
  end

  // TABLES
  logic [3:0] tens_table_q [2][64];       // output blocks 16 to 79
  logic [3:0] units_table_q [2][64];
  logic       valid_table_q [2][64];
  logic       write_set_q;

  always_ff @(posedge clk) begin
    if (test_valid_q) begin
      tens_table_q[write_set_q][test_index_q] <= test_tens_q;
      units_table_q[write_set_q][test_index_q] <= test_units_q;
      valid_table_q[write_set_q][test_index_q] <= test_pass_q;
    end
  end

  // BAND END
  // The band is complete once its last result has left the checks.
  logic done_pending_q;
  logic finish;

  assign finish = done_pending_q && !cm_pending_q && !check_valid_q && !limit_valid_q && !test_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending_q <= 1'b0;
      table_done <= 1'b0;
      write_set_q <= 1'b0;
    end else begin
      done_pending_q <= band_done || (done_pending_q && !finish);
      table_done <= finish;
      if (finish)
        write_set_q <= !write_set_q;
    end
  end

  // LOOKUP
  always_ff @(posedge clk) begin
    lookup_tens <= tens_table_q[lookup_set][6'(lookup_block - 7'd16)];
    lookup_units <= units_table_q[lookup_set][6'(lookup_block - 7'd16)];
    lookup_valid <= valid_table_q[lookup_set][6'(lookup_block - 7'd16)];
  end

endmodule
