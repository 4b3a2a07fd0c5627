// Stereo luma-transfer engine: two band writers, the matcher, the cross-check and the luma output.
module ieper_dpe #(
  parameter int DISPARITY_RANGE = 96
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // MONO PIXELS
  input  logic [15:0] s_mono_tdata,
  input  logic        s_mono_tvalid,
  output logic        s_mono_tready,
  input  logic        s_mono_tuser,
  input  logic        s_mono_tlast,

  // COLOR PIXELS
  input  logic [15:0] s_color_tdata,
  input  logic        s_color_tvalid,
  output logic        s_color_tready,
  input  logic        s_color_tuser,
  input  logic        s_color_tlast,

  // LUMA OUTPUT
  output logic [15:0] m_luma_tdata,
  output logic        m_luma_tvalid,
  input  logic        m_luma_tready,
  output logic        m_luma_tuser,
  output logic        m_luma_tlast,

  // REGISTER INTERFACE
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET STAGE
  // The registered copy resets the logic. The pin and the copy together gate the readies and
  // valids without a register, so no port moves a transfer while logic behind it is in reset.
  logic core_rst_q_n;
  logic reg_rst_q_n;
  logic core_port_enable;
  logic reg_port_enable;

  always_ff @(posedge core_clk) begin
    core_rst_q_n <= core_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_q_n <= reg_rst_n;
  end

  assign core_port_enable = core_rst_n && core_rst_q_n;
  assign reg_port_enable = reg_rst_n && reg_rst_q_n;

  // Chains are not stitched yet, so scan_in is left unread.
  assign scan_out = 16'd0;

  // REGISTERS
  logic [37:0] reg_config;
  logic [4:0]  core_events;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;

  dpe_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_q_n),
    .reg_port_enable (reg_port_enable),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_q_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (s_axil_rready),
    .reg_config      (reg_config),
    .core_events     (core_events)
  );

  assign s_axil_awready = awready && reg_port_enable;
  assign s_axil_wready = wready && reg_port_enable;
  assign s_axil_bvalid = bvalid && reg_port_enable;
  assign s_axil_arready = arready && reg_port_enable;
  assign s_axil_rvalid = rvalid && reg_port_enable;

  // BAND WRITERS
  logic [37:0] config_even;
  logic [37:0] config_odd;
  logic        mono_tready;
  logic        mono_sof_accept;
  logic [3:0]  mono_frame_count;
  logic [8:0]  mono_band_count;
  logic        mono_band_end_queued;
  logic [1:0]  mono_pair_free;
  logic [1:0]  mono_pair_held;
  logic        mono_wr_en;
  logic [1:0]  mono_wr_bank;
  logic [7:0]  mono_wr_addr;
  logic [119:0] mono_wr_data;
  logic        mono_band_full;
  logic        mono_band_full_pair;
  logic        mono_band_tag;
  logic        mono_band_tag_pair;
  logic [1:0]  mono_pair_age [2];
  logic [8:0]  mono_pair_band [2];
  logic [37:0] mono_pair_config [2];
  logic        mono_line_error;
  logic        mono_sof_drop;

  logic        color_tready;
  logic        color_sof_accept;
  logic [3:0]  color_frame_count;
  logic        color_frame_start;
  logic [8:0]  color_band_count;
  logic        color_band_end_queued;
  logic [1:0]  color_pair_free;
  logic [1:0]  color_pair_held;
  logic        color_wr_en;
  logic [1:0]  color_wr_bank;
  logic [7:0]  color_wr_addr;
  logic [119:0] color_wr_data;
  logic        color_band_full;
  logic        color_band_full_pair;
  logic        color_band_tag;
  logic        color_band_tag_pair;
  logic [1:0]  color_pair_age [2];
  logic [8:0]  color_pair_band [2];
  logic [37:0] color_pair_config [2];
  logic        color_line_error;
  logic        color_sof_drop;

  logic        out_active;
  logic        out_mono_pair_active;
  logic        out_color_pair_active;
  logic [2:0]  out_line;
  logic [5:0]  mono_free_words;
  logic [5:0]  color_free_words;

  // Mono words wait longer than color ones, since the output reads mono up to 127 columns left of
  // the block. Seven and six queued words cover the output start plus 64 cycles of camera skew.
  dpe_band_writer #(
    .QUEUE_DEPTH     (7),
    .HELD_FREE_WORDS (0)
  ) u_mono_writer (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .port_enable       (core_port_enable),
    .s_tdata           (s_mono_tdata),
    .s_tvalid          (s_mono_tvalid),
    .s_tready          (mono_tready),
    .s_tuser           (s_mono_tuser),
    .s_tlast           (s_mono_tlast),
    .sof_accept        (mono_sof_accept),
    .config_even       (config_even),
    .config_odd        (config_odd),
    .frame_count       (mono_frame_count),
    .frame_start       (),
    .band_count        (mono_band_count),
    .band_end_queued   (mono_band_end_queued),
    .other_frame_count (color_frame_count),
    .pair_free         (mono_pair_free),
    .pair_held         (mono_pair_held),
    .out_active        (out_active),
    .out_pair          (out_mono_pair_active),
    .out_line          (out_line),
    .out_free_words    (mono_free_words),
    .wr_en             (mono_wr_en),
    .wr_bank           (mono_wr_bank),
    .wr_addr           (mono_wr_addr),
    .wr_data           (mono_wr_data),
    .band_full         (mono_band_full),
    .band_full_pair    (mono_band_full_pair),
    .band_tag          (mono_band_tag),
    .band_tag_pair     (mono_band_tag_pair),
    .pair_age          (mono_pair_age),
    .pair_band         (mono_pair_band),
    .pair_config       (mono_pair_config),
    .line_error        (mono_line_error),
    .sof_drop          (mono_sof_drop)
  );

  // Color words below column 128 are never read by the output, so 12 of them may go in early.
  dpe_band_writer #(
    .QUEUE_DEPTH     (6),
    .HELD_FREE_WORDS (12)
  ) u_color_writer (
    .clk               (core_clk),
    .rst_n             (core_rst_q_n),
    .port_enable       (core_port_enable),
    .s_tdata           (s_color_tdata),
    .s_tvalid          (s_color_tvalid),
    .s_tready          (color_tready),
    .s_tuser           (s_color_tuser),
    .s_tlast           (s_color_tlast),
    .sof_accept        (color_sof_accept),
    .config_even       (config_even),
    .config_odd        (config_odd),
    .frame_count       (color_frame_count),
    .frame_start       (color_frame_start),
    .band_count        (color_band_count),
    .band_end_queued   (color_band_end_queued),
    .other_frame_count (mono_frame_count),
    .pair_free         (color_pair_free),
    .pair_held         (color_pair_held),
    .out_active        (out_active),
    .out_pair          (out_color_pair_active),
    .out_line          (out_line),
    .out_free_words    (color_free_words),
    .wr_en             (color_wr_en),
    .wr_bank           (color_wr_bank),
    .wr_addr           (color_wr_addr),
    .wr_data           (color_wr_data),
    .band_full         (color_band_full),
    .band_full_pair    (color_band_full_pair),
    .band_tag          (color_band_tag),
    .band_tag_pair     (color_band_tag_pair),
    .pair_age          (color_pair_age),
    .pair_band         (color_pair_band),
    .pair_config       (color_pair_config),
    .line_error        (color_line_error),
    .sof_drop          (color_sof_drop)
  );

  assign s_mono_tready = mono_tready && core_port_enable;
  assign s_color_tready = color_tready && core_port_enable;

  // BANKS
  logic         match_start;
  logic         mono_match_pair;
  logic         color_match_pair;
  logic         mono_even_rd_en;
  logic [7:0]   mono_even_rd_addr;
  logic [119:0] mono_even_rd_data;
  logic         mono_odd_rd_en;
  logic [7:0]   mono_odd_rd_addr;
  logic [119:0] mono_odd_rd_data;
  logic         color_even_rd_en;
  logic [7:0]   color_even_rd_addr;
  logic [119:0] color_even_rd_data;
  logic         color_odd_rd_en;
  logic [7:0]   color_odd_rd_addr;
  logic [119:0] color_odd_rd_data;
  logic         mono_out_rd_en;
  logic [1:0]   mono_out_rd_bank;
  logic [7:0]   mono_out_rd_addr;
  logic         mono_out_rd_grant;
  logic [119:0] mono_out_rd_data;
  logic         color_out_rd_en;
  logic [1:0]   color_out_rd_bank;
  logic [7:0]   color_out_rd_addr;
  logic         color_out_rd_grant;
  logic [119:0] color_out_rd_data;

  dpe_bank_ctrl u_mono_banks (
    .clk          (core_clk),
    .rst_n        (core_rst_q_n),
    .wr_en        (mono_wr_en),
    .wr_bank      (mono_wr_bank),
    .wr_addr      (mono_wr_addr),
    .wr_data      (mono_wr_data),
    .match_start  (match_start),
    .match_pair   (mono_match_pair),
    .even_rd_en   (mono_even_rd_en),
    .even_rd_addr (mono_even_rd_addr),
    .even_rd_data (mono_even_rd_data),
    .odd_rd_en    (mono_odd_rd_en),
    .odd_rd_addr  (mono_odd_rd_addr),
    .odd_rd_data  (mono_odd_rd_data),
    .out_rd_en    (mono_out_rd_en),
    .out_rd_bank  (mono_out_rd_bank),
    .out_rd_addr  (mono_out_rd_addr),
    .out_rd_grant (mono_out_rd_grant),
    .out_rd_data  (mono_out_rd_data)
  );

  dpe_bank_ctrl u_color_banks (
    .clk          (core_clk),
    .rst_n        (core_rst_q_n),
    .wr_en        (color_wr_en),
    .wr_bank      (color_wr_bank),
    .wr_addr      (color_wr_addr),
    .wr_data      (color_wr_data),
    .match_start  (match_start),
    .match_pair   (color_match_pair),
    .even_rd_en   (color_even_rd_en),
    .even_rd_addr (color_even_rd_addr),
    .even_rd_data (color_even_rd_data),
    .odd_rd_en    (color_odd_rd_en),
    .odd_rd_addr  (color_odd_rd_addr),
    .odd_rd_data  (color_odd_rd_data),
    .out_rd_en    (color_out_rd_en),
    .out_rd_bank  (color_out_rd_bank),
    .out_rd_addr  (color_out_rd_addr),
    .out_rd_grant (color_out_rd_grant),
    .out_rd_data  (color_out_rd_data)
  );

  // MATCHER
  logic        match_ready;
  logic [9:0]  match_width;
  logic        cm_valid;
  logic [6:0]  cm_block;
  logic [6:0]  cm_disp;
  logic [13:0] cm_cost;
  logic [13:0] cm_texture;
  logic        mc_valid;
  logic [6:0]  mc_block;
  logic [6:0]  mc_disp;
  logic        band_done;

  dpe_matcher #(
    .DISPARITY_RANGE (DISPARITY_RANGE)
  ) u_matcher (
    .clk                (core_clk),
    .rst_n              (core_rst_q_n),
    .scan_en            (scan_en),
    .start              (match_start),
    .ready              (match_ready),
    .width              (match_width),
    .mono_even_rd_en    (mono_even_rd_en),
    .mono_even_rd_addr  (mono_even_rd_addr),
    .mono_even_rd_data  (mono_even_rd_data),
    .mono_odd_rd_en     (mono_odd_rd_en),
    .mono_odd_rd_addr   (mono_odd_rd_addr),
    .mono_odd_rd_data   (mono_odd_rd_data),
    .color_even_rd_en   (color_even_rd_en),
    .color_even_rd_addr (color_even_rd_addr),
    .color_even_rd_data (color_even_rd_data),
    .color_odd_rd_en    (color_odd_rd_en),
    .color_odd_rd_addr  (color_odd_rd_addr),
    .color_odd_rd_data  (color_odd_rd_data),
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

  // SEQUENCER
  logic        table_done;
  logic [5:0]  result_threshold;
  logic        out_start;
  logic [37:0] out_config;
  logic        out_first;
  logic        out_mono_pair;
  logic        out_color_pair;
  logic        out_set;
  logic        fetch_done;
  logic        unpaired;

  dpe_sequencer u_sequencer (
    .clk                   (core_clk),
    .rst_n                 (core_rst_q_n),
    .reg_config            (reg_config),
    .mono_sof_accept       (mono_sof_accept),
    .color_sof_accept      (color_sof_accept),
    .config_even           (config_even),
    .config_odd            (config_odd),
    .mono_frame_count      (mono_frame_count),
    .mono_band_count       (mono_band_count),
    .mono_band_end_queued  (mono_band_end_queued),
    .mono_band_full        (mono_band_full),
    .mono_band_full_pair   (mono_band_full_pair),
    .mono_band_tag         (mono_band_tag),
    .mono_band_tag_pair    (mono_band_tag_pair),
    .mono_pair_age         (mono_pair_age),
    .mono_pair_band        (mono_pair_band),
    .mono_pair_free        (mono_pair_free),
    .mono_pair_held        (mono_pair_held),
    .color_frame_count     (color_frame_count),
    .color_frame_start     (color_frame_start),
    .color_band_count      (color_band_count),
    .color_band_end_queued (color_band_end_queued),
    .color_band_full       (color_band_full),
    .color_band_full_pair  (color_band_full_pair),
    .color_band_tag        (color_band_tag),
    .color_band_tag_pair   (color_band_tag_pair),
    .color_pair_age        (color_pair_age),
    .color_pair_band       (color_pair_band),
    .color_pair_config     (color_pair_config),
    .color_pair_free       (color_pair_free),
    .color_pair_held       (color_pair_held),
    .match_start           (match_start),
    .match_ready           (match_ready),
    .match_width           (match_width),
    .mono_match_pair       (mono_match_pair),
    .color_match_pair      (color_match_pair),
    .table_done            (table_done),
    .result_threshold      (result_threshold),
    .out_start             (out_start),
    .out_config            (out_config),
    .out_first             (out_first),
    .out_mono_pair         (out_mono_pair),
    .out_color_pair        (out_color_pair),
    .out_set               (out_set),
    .out_fetch_done        (fetch_done),
    .unpaired              (unpaired)
  );

  // CROSS-CHECK
  logic       lookup_set;
  logic [6:0] lookup_block;
  logic [3:0] lookup_tens;
  logic [3:0] lookup_units;
  logic       lookup_valid;

  dpe_cross_check u_cross_check (
    .clk          (core_clk),
    .rst_n        (core_rst_q_n),
    .cm_valid     (cm_valid),
    .cm_block     (cm_block),
    .cm_disp      (cm_disp),
    .cm_cost      (cm_cost),
    .cm_texture   (cm_texture),
    .mc_valid     (mc_valid),
    .mc_block     (mc_block),
    .mc_disp      (mc_disp),
    .band_done    (band_done),
    .threshold    (result_threshold),
    .table_done   (table_done),
    .lookup_set   (lookup_set),
    .lookup_block (lookup_block),
    .lookup_tens  (lookup_tens),
    .lookup_units (lookup_units),
    .lookup_valid (lookup_valid)
  );

  // LUMA TRANSFER
  logic luma_tvalid;

  dpe_luma_transfer u_luma (
    .clk              (core_clk),
    .rst_n            (core_rst_q_n),
    .port_enable      (core_port_enable),
    .out_start        (out_start),
    .out_config       (out_config),
    .out_first        (out_first),
    .out_mono_pair    (out_mono_pair),
    .out_color_pair   (out_color_pair),
    .out_set          (out_set),
    .fetch_done       (fetch_done),
    .out_active       (out_active),
    .mono_pair        (out_mono_pair_active),
    .color_pair       (out_color_pair_active),
    .out_line         (out_line),
    .mono_free_words  (mono_free_words),
    .color_free_words (color_free_words),
    .lookup_set       (lookup_set),
    .lookup_block     (lookup_block),
    .lookup_tens      (lookup_tens),
    .lookup_units     (lookup_units),
    .lookup_valid     (lookup_valid),
    .mono_rd_en       (mono_out_rd_en),
    .mono_rd_bank     (mono_out_rd_bank),
    .mono_rd_addr     (mono_out_rd_addr),
    .mono_rd_grant    (mono_out_rd_grant),
    .mono_rd_data     (mono_out_rd_data),
    .color_rd_en      (color_out_rd_en),
    .color_rd_bank    (color_out_rd_bank),
    .color_rd_addr    (color_out_rd_addr),
    .color_rd_grant   (color_out_rd_grant),
    .color_rd_data    (color_out_rd_data),
    .m_tdata          (m_luma_tdata),
    .m_tvalid         (luma_tvalid),
    .m_tready         (m_luma_tready),
    .m_tuser          (m_luma_tuser),
    .m_tlast          (m_luma_tlast)
  );

  assign m_luma_tvalid = luma_tvalid && core_port_enable;

  // STATUS EVENTS
  assign core_events = {unpaired, color_sof_drop, mono_sof_drop, color_line_error, mono_line_error};

endmodule
