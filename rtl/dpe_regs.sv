// AXI4-Lite register file on reg_clk, with the status flags collected from core_clk.
module dpe_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_port_enable,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // AXI4-LITE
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

  output logic [37:0] reg_config,         // {width, threshold, gain, offset}
  input  logic [4:0]  core_events
);

  localparam logic [5:0] ADDR_THRESHOLD = 6'h00;
  localparam logic [5:0] ADDR_GAIN      = 6'h01;
  localparam logic [5:0] ADDR_OFFSET    = 6'h02;
  localparam logic [5:0] ADDR_WIDTH     = 6'h03;
  localparam logic [5:0] ADDR_STATUS    = 6'h04;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // REGISTERS
  logic [5:0]  threshold_q;
  logic [11:0] gain_q;
  logic [9:0]  offset_q;
  logic [9:0]  width_q;
  logic [5:0]  status_q;
  logic [4:0]  pending_q;

  assign reg_config = {width_q, threshold_q, gain_q, offset_q};

  // WRITE CHANNELS
  logic        aw_held_q;
  logic [5:0]  aw_addr_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_take;
  logic        w_take;
  logic        write;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign s_axil_awready = !aw_held_q && !s_axil_bvalid;
  assign s_axil_wready = !w_held_q && !s_axil_bvalid;
  assign aw_take = s_axil_awvalid && s_axil_awready && reg_port_enable;
  assign w_take = s_axil_wvalid && s_axil_wready && reg_port_enable;

  // The write takes effect at the edge where the later of address and data is accepted, so the
  // channel that arrives last is used straight from the pins.
  assign write = (aw_held_q || aw_take) && (w_held_q || w_take);
  assign write_addr = aw_held_q ? aw_addr_q : s_axil_awaddr[7:2];
  assign write_data = w_held_q ? w_data_q : s_axil_wdata;
  assign write_strb = w_held_q ? w_strb_q : s_axil_wstrb;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      aw_held_q <= !write && (aw_held_q || aw_take);
      w_held_q <= !write && (w_held_q || w_take);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_take)
      aw_addr_q <= s_axil_awaddr[7:2];
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
  end

  // BYTE MERGE
  logic [31:0] byte_mask;
  logic [31:0] current;
  logic [31:0] merged;
  logic        write_mapped;
  logic        width_ok;
  logic        width_reject;

  assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  always_comb begin
    current = '0;
    write_mapped = 1'b1;
    case (write_addr)
      ADDR_THRESHOLD: current[5:0] = threshold_q;
      ADDR_GAIN:      current[11:0] = gain_q;
      ADDR_OFFSET:    current[9:0] = offset_q;
      ADDR_WIDTH:     current[9:0] = width_q;
      ADDR_STATUS:    current = '0;
      default:        write_mapped = 1'b0;
    endcase
  end

  assign merged = (current & ~byte_mask) | (write_data & byte_mask);
  assign width_ok = merged[9:0] >= 10'd136 && merged[9:0] <= 10'd640 && merged[2:0] == 3'd0;
  assign width_reject = write && write_addr == ADDR_WIDTH && !width_ok;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      threshold_q <= 6'd16;
      gain_q <= 12'd1024;
      offset_q <= 10'd0;
      width_q <= 10'd640;
    end else if (write) begin
      case (write_addr)
        ADDR_THRESHOLD: threshold_q <= merged[5:0];
        ADDR_GAIN:      gain_q <= merged[11:0];
        ADDR_OFFSET:    offset_q <= merged[9:0];
        ADDR_WIDTH:     if (width_ok) width_q <= merged[9:0];
        default:        ;
      endcase
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready && reg_port_enable) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      s_axil_bresp <= RESP_OKAY;
    else if (write)
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  // READ CHANNEL
  // A read sees the registers before a write at the same edge.
  logic        ar_take;
  logic [31:0] read_data;
  logic        read_mapped;

  assign s_axil_arready = !s_axil_rvalid;
  assign ar_take = s_axil_arvalid && s_axil_arready && reg_port_enable;

  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    case (s_axil_araddr[7:2])
      ADDR_THRESHOLD: read_data[5:0] = threshold_q;
      ADDR_GAIN:      read_data[11:0] = gain_q;
      ADDR_OFFSET:    read_data[9:0] = offset_q;
      ADDR_WIDTH:     read_data[9:0] = width_q;
      ADDR_STATUS:    read_data[5:0] = status_q | {1'b0, pending_q};
      default:        read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (ar_take) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready && reg_port_enable) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_take)
      s_axil_rdata <= read_data;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      s_axil_rresp <= RESP_OKAY;
    else if (ar_take)
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  // STATUS
  // Core events wait in pending_q until the next core edge that is also a reg_clk edge, where they
  // move into status_q. The phase is found by comparing a reg_clk toggle with its core_clk copy.
  logic       phase_q;
  logic       phase_core_q;
  logic       on_reg_edge;
  logic       status_clear_q;
  logic [5:0] status_write_clear;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      phase_q <= 1'b0;
    else
      phase_q <= !phase_q;
  end

  always_ff @(posedge core_clk) begin
    phase_core_q <= phase_q;
  end

  assign on_reg_edge = phase_core_q == phase_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q <= '0;
      status_clear_q <= 1'b1;
    end else begin
      pending_q <= (on_reg_edge ? 5'd0 : pending_q) | core_events;
      status_clear_q <= status_clear_q && !on_reg_edge;
    end
  end

  assign status_write_clear = (write && write_addr == ADDR_STATUS) ? (write_data[5:0] & {6{write_strb[0]}}) : 6'd0;

  // A clearing write also clears events still pending, since they are older than the write.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || status_clear_q)
      status_q <= '0;
    else
      status_q <= ((status_q | {1'b0, pending_q}) & ~status_write_clear) | {width_reject, 5'd0};
  end

endmodule
