// One disparity lane: row SAD of eight gradients and a ring of pass costs.
module dpe_sad_lane (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            enable,       // any lane stage busy
  input  logic [7:0][7:0] ref_gradient,    // from the window, loaded every cycle
  input  logic [7:0][7:0] target,       // target register of the array
  input  logic            first_row,    // sum_b_q holds row 0
  output logic [13:0]     cost          // pass cost, final when row 7 was added
);

  logic gated_clk;

  dpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LANE INPUT
  logic [7:0][7:0] ref_q;

  always_ff @(posedge gated_clk)
    ref_q <= ref_gradient;

  // ABSOLUTE DIFFERENCES
  // Both differences are formed and the non-negative one is kept, so no
  // negation follows the subtractor.
  logic [7:0][7:0] abs_diff;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [8:0] forward;
      logic signed [8:0] backward;
      forward = $signed({ref_q[i][7], ref_q[i]}) - $signed({target[i][7], target[i]});
      backward = $signed({target[i][7], target[i]}) - $signed({ref_q[i][7], ref_q[i]});
      abs_diff[i] = forward[8] ? backward[7:0] : forward[7:0];
    end
  end

  // ADDER TREE
  logic [3:0][8:0] sum_a_q;
  logic [10:0]     sum_b_q;

  always_ff @(posedge gated_clk)
    for (int i = 0; i < 4; i++)
      sum_a_q[i] <= {1'b0, abs_diff[2*i]} + {1'b0, abs_diff[2*i+1]};

  always_ff @(posedge gated_clk)
    sum_b_q <= ({2'b0, sum_a_q[0]} + {2'b0, sum_a_q[1]}) + ({2'b0, sum_a_q[2]} + {2'b0, sum_a_q[3]});

  // ACCUMULATOR RING
  // Entry 7 holds the same pass of the previous row, because a row is
  // exactly eight cycles and the ring moves every cycle.
  logic [7:0][13:0] acc_q;
  logic [13:0]      acc_base;

  assign acc_base = first_row ? 14'd0 : acc_q[7];

  always_ff @(posedge gated_clk) begin
    acc_q[0] <= acc_base + {3'b0, sum_b_q};
    for (int i = 1; i < 8; i++)
      acc_q[i] <= acc_q[i-1];
  end

  assign cost = acc_q[0];

endmodule
