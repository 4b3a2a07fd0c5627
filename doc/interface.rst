Ieper-DPE interface
===================

This is what is seen at the ports and registers of ``ieper_dpe``. The function
behind them is in the Ieper-DPE specification.

Clocks and resets
-----------------

=============  =========  ============================================================
port           direction  description
=============  =========  ============================================================
core_clk       in         core clock, 1.2 GHz (833.3 ps)
core_rst_n     in         core reset, active low, synchronous to core_clk
reg_clk        in         register clock, core_clk divided by 2 outside the block
reg_rst_n      in         register reset, active low, synchronous to reg_clk
=============  =========  ============================================================

The two clocks come from one source and are phase aligned: every rising edge
of ``reg_clk`` coincides with a rising edge of ``core_clk``. Every path
between them is synchronous, and the block has no synchronizer.

Each reset pin is registered once. The ready and valid outputs of its own
interfaces are low while the pin is low and in the first cycle after it rises
(``s_mono_tready``, ``s_color_tready`` and ``m_luma_tvalid`` for
``core_rst_n``; ``s_axil_awready``, ``_wready``, ``_bvalid``, ``_arready`` and
``_rvalid`` for ``reg_rst_n``). From the second cycle after the pin rises,
transfers are accepted as usual, and a transfer offered in that cycle is
accepted.

Pixel inputs
------------

``s_mono_*`` and ``s_color_*`` are AXI4-Stream slaves on ``core_clk``, one
pixel per beat.

==================  =========  ==================================================
port                direction  description
==================  =========  ==================================================
s_*_tdata[15:0]     in         bits 9:0 luma, bits 15:10 ignored
s_*_tvalid          in         beat valid
s_*_tready          out        beat accepted when tvalid and tready are high
s_*_tuser           in         start of frame: column 0 of line 0
s_*_tlast           in         end of line: column W-1
==================  =========  ==================================================

A beat is accepted at a rising edge of ``core_clk`` with both TVALID and
TREADY high. TREADY does not depend on TVALID. The two inputs are independent
beat by beat, and the cameras may be skewed (Ieper-DPE specification, section
Stalls).

Luma output
-----------

``m_luma_*`` is an AXI4-Stream master on ``core_clk``.

==================  =========  ==================================================
port                direction  description
==================  =========  ==================================================
m_luma_tdata[15:0]  out        bits 9:0 luma, bit 10 occlusion flag, 15:11 zero
m_luma_tvalid       out        beat valid
m_luma_tready       in         beat taken when tvalid and tready are high
m_luma_tuser        out        first pixel of the first output band of a frame
m_luma_tlast        out        last pixel of a line (column W-1)
==================  =========  ==================================================

Once TVALID is high it stays high, with TDATA, TUSER and TLAST unchanged,
until the beat is taken. Only a core reset ends a beat that was not taken.
While TVALID is low, TDATA, TUSER and TLAST hold the last beat's values,
except after a core reset. From the cycle in which ``core_rst_n`` goes low
until the next beat, TDATA is undefined, since the output register can still
load a beat in that cycle that is never presented. TUSER and TLAST are low
from the second cycle after the pin goes low until the next beat. In the two
cycles before, they may still show the last beat or the one never presented.

Register interface
------------------

``s_axil_*`` is an AXI4-Lite slave on ``reg_clk`` with 32-bit data and 8-bit
byte addresses.

==================  =========  ==================================================
port                direction  description
==================  =========  ==================================================
s_axil_awaddr[7:0]  in         write address
s_axil_awvalid      in
s_axil_awready      out
s_axil_wdata[31:0]  in         write data
s_axil_wstrb[3:0]   in         byte enables
s_axil_wvalid       in
s_axil_wready       out
s_axil_bresp[1:0]   out        OKAY (0) or SLVERR (2) for an unmapped address
s_axil_bvalid       out
s_axil_bready       in
s_axil_araddr[7:0]  in         read address
s_axil_arvalid      in
s_axil_arready      out
s_axil_rdata[31:0]  out        read data
s_axil_rresp[1:0]   out        OKAY (0) or SLVERR (2) for an unmapped address
s_axil_rvalid       out
s_axil_rready       in
==================  =========  ==================================================

Address bits 1:0 are ignored. The write address and write data may come in
either order or together; the write takes effect at the edge where the later
of the two is accepted, and the response follows in the next cycle. A new
write address or data is accepted from the cycle after the write response is
taken. Reads are handled alike: one outstanding read, data in the cycle after
the address is accepted, and a new read address accepted from the cycle after
the read data is taken.

A read and a write in the same cycle are both served. A read accepted at the
same edge at which a write to the same register takes effect returns the
value before the write. Unmapped addresses read as zero and ignore writes,
with SLVERR.

Registers
---------

======  ============  ======  =======  =================================================
offset  name          bits    reset    description
======  ============  ======  =======  =================================================
0x00    THRESHOLD     5:0     16       cost-to-texture threshold of the cross-check
0x04    GAIN          11:0    1024     unsigned luma gain, 1024 is unity
0x08    OFFSET        9:0     0        signed luma offset
0x0C    STRIPE_WIDTH  9:0     640      W; a write outside 136..640 or not a multiple
                                       of 8 is ignored and sets WIDTH_REJECT
0x10    STATUS        5:0     0        sticky flags, write 1 to clear
======  ============  ======  =======  =================================================

Bits that a register does not have read as zero and ignore writes. WSTRB
selects the bytes written; a byte with its strobe low keeps its value. The
STRIPE_WIDTH check applies to bits 9:0 after the strobes have merged the
written bytes with the old value.

STATUS bits:

===  ================  ============================================================
bit  name              set when
===  ================  ============================================================
0    MONO_LINE_ERR     a mono TLAST is on another column than W-1, or missing on W-1
1    COLOR_LINE_ERR    the same on the color input
2    MONO_SOF_DROP     a mono start of frame dropped a partial band
3    COLOR_SOF_DROP    the same on the color input
4    UNPAIRED          a band that only one camera completed was discarded
5    WIDTH_REJECT      a write to STRIPE_WIDTH was ignored
===  ================  ============================================================

Status events are recorded on ``core_clk`` (WIDTH_REJECT on ``reg_clk``) and
move to STATUS at the next ``reg_clk`` edge. A line error or a start-of-frame
drop is recorded at the second ``core_clk`` edge after the edge that accepts
the beat causing it, later by the cycles that the beat waits in a stalled
input. A start of frame that waits because it would put its camera two frames
ahead records its drop when it is released. A read at a ``reg_clk`` edge
returns the events before that edge. A clearing write at an edge also clears
the events waiting to move; an event at that same edge stays set. Either
reset clears all six bits, and a register reset also drops the events that
came before it.

Where requests meet
-------------------

==========================================  ====================================================
requests                                    outcome
==========================================  ====================================================
bank write and matching read, one bank      never meet: the pair being matched is not written
bank write and output read, one bank        the write goes first, the output read waits
matching read and output read, one bank     never meet: the pair being matched is not read out
AXI4-Lite read and write, same cycle        both are served
read and write of one register, same edge   the read returns the value before the write
register write and start-of-frame capture   a write at the capture edge is not seen by it
transfer offered in reset                   not accepted: TREADY is low
both inputs start a frame at the same edge  one configuration is captured for the frame
==========================================  ====================================================

Scan
----

=================  =========  ============================================================
port               direction  description
=================  =========  ============================================================
scan_en            in         scan shift enable, also the clock gates' test enable
scan_in[15:0]      in         chain inputs; chains 0 to 14 on core_clk, 15 on reg_clk
scan_out[15:0]     out        chain outputs; each chain inverts its data an odd or even
                              number of times, as the chain file says
=================  =========  ============================================================

Until the chains are stitched the scan outputs are tied low.
