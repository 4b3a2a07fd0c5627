// Row reads, gradients and row buffers of one camera.
module dpe_grad_reader #(
  parameter int DISPARITY_RANGE = 128,
  parameter bit DESCENDING = 1'b0              // words from the highest down
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              row_start,
  input  logic [2:0]                        row_line,
  input  logic [5:0]                        first_word,
  input  logic [5:0]                        last_word,
  input  logic [3:0]                        word_shift,    // position of word k is 10k - word_shift
  output logic                              even_rd_en,
  output logic [7:0]                        even_rd_addr,
  input  logic [119:0]                      even_rd_data,
  output logic                              odd_rd_en,
  output logic [7:0]                        odd_rd_addr,
  input  logic [119:0]                      odd_rd_data,
  input  logic                              select_parity,
  input  logic [2:0]                        select_pass,
  input  logic                              window_load,
  input  logic                              target_load,
  output logic [DISPARITY_RANGE/8+6:0][7:0] window,
  output logic [7:0][7:0]                   target_tap
);

  localparam int LANES = DISPARITY_RANGE / 8;
  localparam int WINDOW = LANES + 7;
  localparam int POSITIONS = DISPARITY_RANGE + 7;
  localparam int SLOTS = (POSITIONS + 9) / 10;

  logic [1:0]                       rd_en;
  logic [1:0][7:0]                  rd_addr;
  logic [1:0][119:0]                rd_data;
  logic [1:0][POSITIONS-1:0][7:0]   row_buffer;

  assign even_rd_en = rd_en[0];
  assign even_rd_addr = rd_addr[0];
  assign odd_rd_en = rd_en[1];
  assign odd_rd_addr = rd_addr[1];
  assign rd_data[0] = even_rd_data;
  assign rd_data[1] = odd_rd_data;

  // Buffer position j holds column 8b+j of block b (color) or 8b+7-j (mono),
  // so every pass reads the same positions whatever the block.
  for (genvar c = 0; c < 2; c++) begin : g_channel

    // READ REQUESTS
    logic       request_q;
    logic [5:0] word_q;
    logic [5:0] last_q;
    logic [1:0] line_q;
    logic [3:0] index_q;
    logic [3:0] shift_q;

    always_ff @(posedge clk)
      if (!rst_n)
        request_q <= 1'b0;
      else if (row_start && row_line[0] == c[0])
        request_q <= 1'b1;
      else if (word_q == last_q)
        request_q <= 1'b0;

    always_ff @(posedge clk)
      if (row_start && row_line[0] == c[0]) begin
        word_q <= first_word;
        last_q <= last_word;
        line_q <= row_line[2:1];
        index_q <= 4'd0;
        shift_q <= word_shift;
      end else if (request_q) begin
        word_q <= DESCENDING ? word_q - 6'd1 : word_q + 6'd1;
        index_q <= index_q + 4'd1;
      end

    assign rd_en[c] = request_q;
    assign rd_addr[c] = {line_q, word_q};

    // LANDING PIPELINE
    // The word is on the read data three cycles after its request.
    logic [3:1]      land_valid_q;
    logic [2:1][3:0] land_index_q;
    logic [2:1][3:0] land_shift_q;
    logic [14:0]     land_slot_q;    // one-hot word index
    logic [4:0]      land_lower_q;   // offset pairs that belong to the word's own slot
    logic [4:0]      land_rotate_q;  // one-hot shift of 0, 2, 4, 6 or 8

    always_ff @(posedge clk)
      if (!rst_n)
        land_valid_q <= '0;
      else
        land_valid_q <= {land_valid_q[2:1], request_q};

    always_ff @(posedge clk) begin
      land_index_q[1] <= index_q;
      land_shift_q[1] <= shift_q;
      land_index_q[2] <= land_index_q[1];
      land_shift_q[2] <= land_shift_q[1];
      land_slot_q <= 15'd1 << land_index_q[2];
      for (int g = 0; g < 5; g++)
        land_lower_q[g] <= 4'(2 * g) < 4'd10 - land_shift_q[2];
      for (int r = 0; r < 5; r++)
        land_rotate_q[r] <= land_shift_q[2] == 4'(2 * r);
    end

    // GRADIENTS
    logic [11:0][9:0] pixel;
    logic [9:0][7:0]  gradient;
    logic [9:0][7:0]  ordered;
    logic [9:0][7:0]  rotated;

    // Pixel 0 is column 10w-1 and pixel 11 is column 10w+10.
    always_comb begin
      pixel[0] = rd_data[c][109:100];
      for (int i = 0; i < 10; i++)
        pixel[i+1] = rd_data[c][10*i +: 10];
      pixel[11] = rd_data[c][119:110];
    end

    always_comb
      for (int i = 0; i < 10; i++) begin
        logic signed [10:0] difference;
        logic signed [8:0]  quarter;
        difference = $signed({1'b0, pixel[i+2]}) - $signed({1'b0, pixel[i]});
        quarter = difference[10:2];
        if (quarter > 9'sd127)
          gradient[i] = 8'h7f;
        else if (quarter < -9'sd128)
          gradient[i] = 8'h80;
        else
          gradient[i] = quarter[7:0];
      end

    always_comb
      for (int i = 0; i < 10; i++)
        ordered[i] = DESCENDING ? gradient[9-i] : gradient[i];

    always_comb
      for (int o = 0; o < 10; o++) begin
        rotated[o] = '0;
        for (int r = 0; r < 5; r++)
          rotated[o] |= {8{land_rotate_q[r]}} & ordered[(o + 2 * r) % 10];
      end

    // ROW BUFFER
    // Word k fills offsets below 10-s of slot k and the rest of slot k-1.
    // The boundary is even, so each pair of offsets has its own clock gate
    // and the buffer needs no hold multiplexers.
    for (genvar q = 0; q < SLOTS; q++) begin : g_slot
      for (genvar g = 0; g < 5; g++) begin : g_pair
        localparam int FIRST = 10 * q + 2 * g;

        if (FIRST < POSITIONS) begin : g_used
          localparam int SIZE = POSITIONS - FIRST < 2 ? 1 : 2;

          logic                 pair_clk;
          logic                 pair_enable;
          logic [SIZE-1:0][7:0] pair_q;

          assign pair_enable = land_valid_q[3] & (land_lower_q[g] ? land_slot_q[q] : land_slot_q[q+1]);

          dpe_clock_gate u_pair_gate (
            .clk         (clk),
            .enable      (pair_enable),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
          );

          always_ff @(posedge pair_clk)
            pair_q <= rotated[2*g +: SIZE];

          assign row_buffer[c][FIRST +: SIZE] = pair_q;
        end
      end
    end
  end

  // WINDOW SELECT
  logic [1:0][7:0]        select;
  logic [WINDOW-1:0][7:0] window_next;
  logic [7:0][7:0]        target_next;

  always_comb
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 8; p++)
        select[c][p] = select_parity == c[0] && select_pass == 3'(p);

  always_comb begin
    for (int j = 0; j < WINDOW; j++) begin
      window_next[j] = '0;
      for (int c = 0; c < 2; c++)
        for (int p = 0; p < 8; p++)
          window_next[j] |= {8{select[c][p]}} & row_buffer[c][LANES * p + j];
    end
    for (int i = 0; i < 8; i++)
      target_next[i] = row_buffer[select_parity][DESCENDING ? 7 - i : i];
  end

  // WINDOW AND TARGET REGISTERS
  logic window_clk;
  logic target_clk;

  dpe_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  dpe_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge window_clk)
    window <= window_next;

  always_ff @(posedge target_clk)
    target_tap <= target_next;

endmodule
