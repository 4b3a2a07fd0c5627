// REGISTER MODEL
logic [31:0] model_reg [5];
localparam logic [31:0] FIELD_MASK [5] = '{32'h3F, 32'hFFF, 32'h3FF, 32'h3FF, 32'h3F};

function automatic void model_reset();
  model_reg = '{32'd16, 32'd1024, 32'd0, 32'd640, 32'd0};
endfunction

function automatic bit mapped(logic [7:0] addr);
  return addr[7:2] <= 6'd4;
endfunction

function automatic bit width_valid(logic [31:0] width);
  return width >= 136 && width <= 640 && width[2:0] == 3'd0;
endfunction

function automatic void model_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
  logic [31:0] bytes;
  logic [31:0] merged;
  int index;
  if (!mapped(addr)) return;
  index = int'(addr[4:2]);
  bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  merged = (model_reg[index] & ~bytes) | (data & bytes);
  if (index == 4) model_reg[4] = model_reg[4] & ~(data & bytes);
  else if (index == 3 && !width_valid(merged)) model_reg[4] = model_reg[4] | 32'h20;
  else model_reg[index] = merged & FIELD_MASK[index];
endfunction

function automatic logic [31:0] model_read(logic [7:0] addr);
  return mapped(addr) ? model_reg[addr[4:2]] : 32'd0;
endfunction

// REGISTER PORT
// Tasks drive and sample on the core_clk falling edge before each reg_clk
// rising edge. Verilator runs a process woken by a rising edge before the
// clocked logic, which would then see the process's writes at that edge.
bit axil_busy = 1'b0;
longint axil_transfers = 0;

task automatic reg_step();
  @(negedge core_clk);
  if (reg_clk) @(negedge core_clk);
endtask

task automatic settle();
  #(period_ns / 4.0);
endtask

task automatic axil_claim();
  while (axil_busy) reg_step();
  axil_busy = 1'b1;
endtask

function automatic void axil_release();
  axil_busy = 1'b0;
endfunction

task automatic aw_send(logic [7:0] addr, int delay, output longint taken);
  reg_step();
  repeat (delay) reg_step();
  s_axil_awaddr = addr;
  s_axil_awvalid = 1'b1;
  forever begin
    settle();
    if (s_axil_awready) break;
    reg_step();
  end
  taken = reg_cycle + 1;
  reg_step();
  s_axil_awvalid = 1'b0;
  s_axil_awaddr = 8'($urandom);
endtask

task automatic w_send(logic [31:0] data, logic [3:0] strb, int delay, output longint taken);
  reg_step();
  repeat (delay) reg_step();
  s_axil_wdata = data;
  s_axil_wstrb = strb;
  s_axil_wvalid = 1'b1;
  forever begin
    settle();
    if (s_axil_wready) break;
    reg_step();
  end
  taken = reg_cycle + 1;
  reg_step();
  s_axil_wvalid = 1'b0;
  s_axil_wdata = $urandom;
  s_axil_wstrb = 4'($urandom);
endtask

task automatic ar_send(logic [7:0] addr, int delay, output longint taken);
  reg_step();
  repeat (delay) reg_step();
  s_axil_araddr = addr;
  s_axil_arvalid = 1'b1;
  forever begin
    settle();
    if (s_axil_arready) break;
    reg_step();
  end
  taken = reg_cycle + 1;
  reg_step();
  s_axil_arvalid = 1'b0;
  s_axil_araddr = 8'($urandom);
endtask

// BREADY stays low for hold cycles after BVALID is first seen.
task automatic b_take(int hold, output logic [1:0] resp, output longint first, output longint taken);
  int waited = 0;
  first = 0;
  reg_step();
  s_axil_bready = hold == 0;
  forever begin
    settle();
    if (s_axil_bvalid && first == 0) first = reg_cycle + 1;
    if (s_axil_bvalid && s_axil_bready) break;
    reg_step();
    if (first != 0) begin
      waited++;
      if (waited >= hold) s_axil_bready = 1'b1;
    end
  end
  resp = s_axil_bresp;
  taken = reg_cycle + 1;
  reg_step();
  s_axil_bready = 1'b0;
endtask

task automatic r_take(int hold, output logic [31:0] data, output logic [1:0] resp,
                      output longint first, output longint taken);
  int waited = 0;
  first = 0;
  reg_step();
  s_axil_rready = hold == 0;
  forever begin
    settle();
    if (s_axil_rvalid && first == 0) first = reg_cycle + 1;
    if (s_axil_rvalid && s_axil_rready) break;
    reg_step();
    if (first != 0) begin
      waited++;
      if (waited >= hold) s_axil_rready = 1'b1;
    end
  end
  data = s_axil_rdata;
  resp = s_axil_rresp;
  taken = reg_cycle + 1;
  reg_step();
  s_axil_rready = 1'b0;
endtask

// One write, with the address and data offered after their own delays. The
// response must come in the cycle after the later of the two is taken.
task automatic axil_write_timed(logic [7:0] addr, logic [31:0] data, logic [3:0] strb,
                                int aw_delay, int w_delay, int b_hold,
                                output logic [1:0] resp, output longint effect);
  longint aw_taken;
  longint w_taken;
  longint b_first;
  longint b_taken;
  fork
    aw_send(addr, aw_delay, aw_taken);
    w_send(data, strb, w_delay, w_taken);
    b_take(b_hold, resp, b_first, b_taken);
  join
  effect = aw_taken > w_taken ? aw_taken : w_taken;
  if (b_first != effect + 1)
    fail($sformatf("write to %02h: BVALID first seen at reg edge %0d, the write was taken at edge %0d",
                   addr, b_first, effect));
  if (resp !== (mapped(addr) ? OKAY : SLVERR))
    fail($sformatf("write to %02h: BRESP %0d", addr, resp));
  model_write(addr, data, strb);
  axil_transfers++;
endtask

task automatic axil_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb,
                          int aw_delay, int w_delay, int b_hold, output logic [1:0] resp);
  longint effect;
  axil_write_timed(addr, data, strb, aw_delay, w_delay, b_hold, resp, effect);
endtask

task automatic axil_write_check(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
  logic [1:0] resp;
  axil_write(addr, data, strb, 0, 0, 0, resp);
endtask

task automatic axil_read_timed(logic [7:0] addr, int r_hold, output logic [31:0] data,
                               output logic [1:0] resp, output longint taken);
  longint r_first;
  longint r_taken;
  fork
    ar_send(addr, 0, taken);
    r_take(r_hold, data, resp, r_first, r_taken);
  join
  if (r_first != taken + 1)
    fail($sformatf("read of %02h: RVALID first seen at reg edge %0d, the address was taken at edge %0d",
                   addr, r_first, taken));
  if (resp !== (mapped(addr) ? OKAY : SLVERR))
    fail($sformatf("read of %02h: RRESP %0d", addr, resp));
  axil_transfers++;
endtask

task automatic axil_read(logic [7:0] addr, int r_hold, output logic [31:0] data, output logic [1:0] resp);
  longint taken;
  axil_read_timed(addr, r_hold, data, resp, taken);
endtask

// Reads a register and compares it with the model.
task automatic axil_read_check(logic [7:0] addr);
  logic [31:0] data;
  logic [1:0] resp;
  axil_read(addr, 0, data, resp);
  if (data !== model_read(addr))
    fail($sformatf("read of %02h returns %08h, expected %08h", addr, data, model_read(addr)));
endtask

task automatic check_config_registers();
  for (int i = 0; i < 4; i++) axil_read_check(8'(4 * i));
endtask

// REGISTER MONITOR
bit reg_pin_before = 1'b0;
int aw_count = 0;
int w_count = 0;
int b_count = 0;
int ar_count = 0;
int r_count = 0;
bit b_waiting = 1'b0;
bit r_waiting = 1'b0;
logic [1:0] b_saved = 2'd0;
logic [33:0] r_saved = 34'd0;

always @(posedge reg_clk) begin
  bit in_reset;
  in_reset = !reg_rst_n || !reg_pin_before;
  reg_pin_before = reg_rst_n;
  if (reg_cycle > 1 && in_reset) begin
    if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
      fail($sformatf("register reset: awready %0d wready %0d bvalid %0d arready %0d rvalid %0d, all must be low",
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
  end
  if (reg_cycle > 1 && !in_reset) begin
    if (b_waiting && (!s_axil_bvalid || s_axil_bresp !== b_saved))
      fail("the write response changed before it was taken");
    if (r_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_saved))
      fail("the read response changed before it was taken");
    if (s_axil_bvalid && b_count >= (aw_count < w_count ? aw_count : w_count))
      fail("BVALID without a write");
    if (s_axil_rvalid && r_count >= ar_count)
      fail("RVALID without a read");
    if (s_axil_bvalid && !s_axil_bready && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)))
      fail("a write address or data was taken while a write response waited");
    if (s_axil_rvalid && !s_axil_rready && s_axil_arvalid && s_axil_arready)
      fail("a read address was taken while read data waited");
    b_waiting = s_axil_bvalid && !s_axil_bready;
    b_saved = s_axil_bresp;
    r_waiting = s_axil_rvalid && !s_axil_rready;
    r_saved = {s_axil_rresp, s_axil_rdata};
    aw_count += int'(s_axil_awvalid && s_axil_awready);
    w_count += int'(s_axil_wvalid && s_axil_wready);
    b_count += int'(s_axil_bvalid && s_axil_bready);
    ar_count += int'(s_axil_arvalid && s_axil_arready);
    r_count += int'(s_axil_rvalid && s_axil_rready);
  end
end
