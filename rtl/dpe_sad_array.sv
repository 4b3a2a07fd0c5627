// SAD array of one matching direction with its minimum search.
module dpe_sad_array #(
  parameter int DISPARITY_RANGE = 128,
  parameter bit COLOR_TO_MONO = 1'b1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [DISPARITY_RANGE/8+6:0][7:0]    window,         // ref_gradient gradients of one pass
  input  logic [7:0][7:0]                      target_tap,     // target gradients, loaded in pass 0
  input  logic                                 in_valid,       // control of the window register contents
  input  logic [2:0]                           in_pass,
  input  logic [2:0]                           in_row,
  input  logic [6:0]                           in_block,
  input  logic [6:0]                           in_blocks_left,
  input  logic                                 in_margin,
  output logic                                 result_valid,
  output logic                                 result_last,
  output logic [6:0]                           result_block,
  output logic [6:0]                           result_disp,
  output logic [13:0]                          result_cost,
  output logic [13:0]                          result_texture
);

  localparam int LANES = DISPARITY_RANGE / 8;
  localparam int LEAVES = 16;
  localparam int STAGES = 7;

  // CONTROL PIPELINE
  // Stage 0 is the window register, 1 the lane input, 2 and 3 the adder
  // tree, 4 the ring, 5 and 6 the compare tree, 7 the running minimum.
  logic [STAGES:0]       valid;
  logic [STAGES:0][2:0]  pass;
  logic [STAGES:0][2:0]  row;
  logic [STAGES:0][6:0]  block;
  logic [STAGES:0][6:0]  blocks_left;
  logic [STAGES:0]       margin;
  logic [STAGES:0]       active;

  assign valid[0] = in_valid;
  assign pass[0] = in_pass;
  assign row[0] = in_row;
  assign block[0] = in_block;
  assign blocks_left[0] = in_blocks_left;
  assign margin[0] = in_margin;

  always_ff @(posedge clk)
    if (!rst_n)
      valid[STAGES:1] <= '0;
    else
      valid[STAGES:1] <= valid[STAGES-1:0];

  always_ff @(posedge clk) begin
    pass[STAGES:1] <= pass[STAGES-1:0];
    row[STAGES:1] <= row[STAGES-1:0];
    block[STAGES:1] <= block[STAGES-1:0];
    blocks_left[STAGES:1] <= blocks_left[STAGES-1:0];
    margin[STAGES:1] <= margin[STAGES-1:0];
  end

  // Color-to-mono margin blocks are not used, so their lanes stay gated.
  // This direction needs no exclusion either, because the candidates of an
  // output block never reach below column 0.
  always_comb
    for (int s = 0; s <= STAGES; s++)
      active[s] = valid[s] & ~(COLOR_TO_MONO & margin[s]);

  // TARGET REGISTER
  logic [7:0][7:0] target_q;
  logic            target_load;
  logic            target_clk;

  assign target_load = active[0] & (pass[0] == 3'd0);

  dpe_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk)
    target_q <= target_tap;

  // LANES
  logic [LANES-1:0][13:0] lane_cost;
  logic                   lane_enable;

  assign lane_enable = |active[3:0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0][7:0] ref_gradient;

    for (genvar i = 0; i < 8; i++) begin : g_tap
      if (COLOR_TO_MONO) begin : g_leftward
        assign ref_gradient[i] = window[l + 7 - i];
      end else begin : g_rightward
        assign ref_gradient[i] = window[l + i];
      end
    end

    dpe_sad_lane u_lane (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (lane_enable),
      .ref_gradient (ref_gradient),
      .target    (target_q),
      .first_row (row[3] == 3'd0),
      .cost      (lane_cost[l])
    );
  end

  // TEXTURE
  logic [13:0] texture_hold_q;

  if (COLOR_TO_MONO) begin : g_texture
    logic [3:0]      load;
    logic            texture_clk;
    logic [7:0][7:0] magnitude;
    logic [3:0][8:0] texture_a_q;
    logic [10:0]     texture_b_q;
    logic [13:0]     texture_acc_q;

    assign load[0] = active[1] & (pass[1] == 3'd0);
    assign load[1] = active[2] & (pass[2] == 3'd0);
    assign load[2] = active[3] & (pass[3] == 3'd0);
    assign load[3] = active[4] & (pass[4] == 3'd0) & (row[4] == 3'd7);

    dpe_clock_gate u_texture_gate (
      .clk         (clk),
      .enable      (|load),
      .test_enable (scan_en),
      .gated_clk   (texture_clk)
    );

    always_comb
      for (int i = 0; i < 8; i++)
        magnitude[i] = target_q[i][7] ? 8'd0 - target_q[i] : target_q[i];

    always_ff @(posedge texture_clk) begin
      if (load[0])
        for (int i = 0; i < 4; i++)
          texture_a_q[i] <= {1'b0, magnitude[2*i]} + {1'b0, magnitude[2*i+1]};
      if (load[1])
        texture_b_q <= ({2'b0, texture_a_q[0]} + {2'b0, texture_a_q[1]}) + ({2'b0, texture_a_q[2]} + {2'b0, texture_a_q[3]});
      if (load[2])
        texture_acc_q <= (row[3] == 3'd0 ? 14'd0 : texture_acc_q) + {3'b0, texture_b_q};
      if (load[3])
        texture_hold_q <= texture_acc_q;
    end
  end else begin : g_no_texture
    assign texture_hold_q = '0;
  end

  // COMPARE TREE
  logic [3:0] tree_load;
  logic       tree_clk;

  always_comb
    for (int s = 0; s < 4; s++)
      tree_load[s] = active[s+3] & (row[s+3] == 3'd7);

  dpe_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (|tree_load),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // EXCLUSION
  // Key bit 14 marks an excluded candidate, so it loses against every
  // candidate that is not excluded.
  logic [LANES-1:0] excluded;

  if (COLOR_TO_MONO) begin : g_no_exclusion
    assign excluded = '0;
  end else begin : g_exclusion
    logic [LANES-1:0] excluded_q;
    logic [9:0]       limit;

    assign limit = {blocks_left[3], 3'b000};

    always_ff @(posedge tree_clk)
      if (tree_load[0])
        for (int l = 0; l < LANES; l++)
          excluded_q[l] <= 10'(LANES * pass[3] + l) > limit;

    assign excluded = excluded_q;
  end

  logic [LEAVES-1:0][14:0] leaf_key;
  logic [LEAVES-1:0][3:0]  leaf_lane;
  logic [7:0][14:0]        level1_key;
  logic [7:0][3:0]         level1_lane;
  logic [3:0][14:0]        level2_key;
  logic [3:0][3:0]         level2_lane;
  logic [3:0][14:0]        tree1_key_q;
  logic [3:0][3:0]         tree1_lane_q;
  logic [1:0][14:0]        level3_key;
  logic [1:0][3:0]         level3_lane;
  logic [14:0]             level4_key;
  logic [3:0]              level4_lane;
  logic [14:0]             tree2_key_q;
  logic [3:0]              tree2_lane_q;

  // Unused leaves carry the largest key. A tie keeps the left, lower lane.
  always_comb begin
    for (int l = 0; l < LEAVES; l++) begin
      leaf_key[l] = 15'h7fff;
      leaf_lane[l] = 4'(l);
      if (l < LANES)
        leaf_key[l] = {excluded[l], lane_cost[l]};
    end
    for (int n = 0; n < 8; n++) begin
      level1_key[n] = leaf_key[2*n+1] < leaf_key[2*n] ? leaf_key[2*n+1] : leaf_key[2*n];
      level1_lane[n] = leaf_key[2*n+1] < leaf_key[2*n] ? leaf_lane[2*n+1] : leaf_lane[2*n];
    end
    for (int n = 0; n < 4; n++) begin
      level2_key[n] = level1_key[2*n+1] < level1_key[2*n] ? level1_key[2*n+1] : level1_key[2*n];
      level2_lane[n] = level1_key[2*n+1] < level1_key[2*n] ? level1_lane[2*n+1] : level1_lane[2*n];
    end
  end

  always_ff @(posedge tree_clk)
    if (tree_load[1]) begin
      tree1_key_q <= level2_key;
      tree1_lane_q <= level2_lane;
    end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      level3_key[n] = tree1_key_q[2*n+1] < tree1_key_q[2*n] ? tree1_key_q[2*n+1] : tree1_key_q[2*n];
      level3_lane[n] = tree1_key_q[2*n+1] < tree1_key_q[2*n] ? tree1_lane_q[2*n+1] : tree1_lane_q[2*n];
    end
    level4_key = level3_key[1] < level3_key[0] ? level3_key[1] : level3_key[0];
    level4_lane = level3_key[1] < level3_key[0] ? level3_lane[1] : level3_lane[0];
  end

  always_ff @(posedge tree_clk)
    if (tree_load[2]) begin
      tree2_key_q <= level4_key;
      tree2_lane_q <= level4_lane;
    end

  // RUNNING MINIMUM
  // Passes arrive in increasing disparity, so a tie keeps the earlier pass.
  logic [13:0] best_cost_q;
  logic [2:0]  best_pass_q;
  logic [3:0]  best_lane_q;

  always_ff @(posedge tree_clk)
    if (tree_load[3])
      if (pass[6] == 3'd0 || tree2_key_q < {1'b0, best_cost_q}) begin
        best_cost_q <= tree2_key_q[13:0];
        best_pass_q <= pass[6];
        best_lane_q <= tree2_lane_q;
      end

  // RESULT
  logic result_load;

  assign result_load = valid[7] & (row[7] == 3'd7) & (pass[7] == 3'd7);

  always_ff @(posedge clk)
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= result_load;

  always_ff @(posedge clk)
    if (result_load) begin
      result_last <= blocks_left[7] == 7'd0;
      result_block <= block[7];
      result_disp <= 7'(LANES * best_pass_q) + 7'(best_lane_q);
      result_cost <= best_cost_q;
      result_texture <= texture_hold_q;
    end

endmodule
