======================
Psephite-SRU Interface
======================

1. Design
=========

Psephite-SRU scales camera video by two in each direction for a surveillance
SoC. It receives 8-bit 4:2:0 stripes from the ISP on a 64-bit AXI4-Stream, a
map of region-of-interest tiles from the NPU on a 32-bit valid/ready link, and
its coefficients and control on AXI4-Lite. The upscaled pixels leave on a
128-bit AXI4-Stream to the NoC bridge. The level is named ``sru`` and its top
module ``sru_top``. The parameter ``LANES`` (2 by default, 1 to 3 accepted)
sets the number of tile lanes and changes nothing at the ports but the
throughput. Only two lanes are rated (*Psephite-SRU Plan*, section 4).

Eight sensor streams share the block frame by frame. A frame is 1920 pixels
wide and reaches the block as four stripes of 480 pixels, and each stripe is
processed on its own. A stripe is cut into bands of 16 input rows, and each
band into 30 tiles of 16x16 input pixels. A tile gives 32x32 output luma pixels
and 16x16 pixels in each chroma plane. The luma of a tile that the NPU marks as
ROI passes through a learned 5x5 filter, whose coefficients are chosen by
detection class, gradient bucket and output phase. The luma of every other
tile, and all chroma, pass through a 4-tap polyphase upscaler. Each tile is
then cross-faded with its neighbours across their common edges. Section 8
defines every output value bit-exactly.

2. Ports
========

The ports are listed in the next table. The reset column gives the value that
an output holds while the logic behind it is in reset (section 9.1), and
"kept" marks an output without a reset, which keeps its last value. Every
output is driven from a register, and a ready output is also gated by the
reset of the logic behind it. No input has a combinational path to an output.
The edges and layers of the pins are given in *Psephite-SRU Integration
Notes*, section 3, and their timing budgets in section 6 of that document.

==============  ===  =====  ============  =========  =============================================
Port            Dir  Width  Clock         Reset      Meaning
==============  ===  =====  ============  =========  =============================================
core_clk        in   1                               core clock (section 3)
cfg_clk         in   1                               register clock, core_clk divided by 2
npu_clk         in   1                               clock of the NPU link
core_rst_n      in   1      asynchronous             reset of the core, active low (section 9)
cfg_rst_n       in   1      asynchronous             reset of the registers, active low
npu_rst_n       in   1      asynchronous             reset of the NPU link, active low
isp_tdata       in   64     core_clk                 pixels of an input row (section 4.1)
isp_tvalid      in   1      core_clk                 beat valid
isp_tready      out  1      core_clk      0          beat ready (section 4.2)
isp_tlast       in   1      core_clk                 last beat of a packet
isp_tuser       in   10     core_clk                 packet fields, taken on the first beat
npu_map_data    in   32     npu_clk                  map word (section 5.1)
npu_map_valid   in   1      npu_clk                  word valid
npu_map_ready   out  1      npu_clk       0          word ready
axil_awaddr     in   12     cfg_clk                  write address (section 7)
axil_awvalid    in   1      cfg_clk                  write address valid
axil_awready    out  1      cfg_clk       0          write address ready
axil_wdata      in   32     cfg_clk                  write data
axil_wstrb      in   4      cfg_clk                  write strobes, 4'hF only
axil_wvalid     in   1      cfg_clk                  write data valid
axil_wready     out  1      cfg_clk       0          write data ready
axil_bresp      out  2      cfg_clk       2'b00      write response, OKAY or SLVERR
axil_bvalid     out  1      cfg_clk       0          write response valid
axil_bready     in   1      cfg_clk                  write response ready
axil_araddr     in   12     cfg_clk                  read address
axil_arvalid    in   1      cfg_clk                  read address valid
axil_arready    out  1      cfg_clk       0          read address ready
axil_rdata      out  32     cfg_clk       0          read data
axil_rresp      out  2      cfg_clk       2'b00      read response, OKAY or SLVERR
axil_rvalid     out  1      cfg_clk       0          read response valid
axil_rready     in   1      cfg_clk                  read response ready
out_tdata       out  128    core_clk      kept       output pixels (section 6)
out_tkeep       out  16     core_clk      kept       bytes that carry a pixel
out_tuser       out  33     core_clk      kept       beat fields
out_tlast       out  1      core_clk      0          end-of-stripe beat
out_tvalid      out  1      core_clk      0          beat valid
out_tready      in   1      core_clk                 beat ready
scan_en         in   1      every clock              scan shift enable
scan_in         in   16     own chain                scan chain inputs
scan_out        out  16     own chain     undefined  scan chain outputs
==============  ===  =====  ============  =========  =============================================

The scan ports serve 16 chains that are inserted in the layout. In the
functional mode ``scan_en`` must be 0, ``scan_in`` is ignored and ``scan_out``
carries no defined value.

3. Clocks
=========

3.1 Clock pins
--------------

The block uses the rising edges of the three clocks in the next table.

=========  =========  =======  ========================================================
Clock      Frequency  Period   Relation
=========  =========  =======  ========================================================
core_clk   1.4 GHz    714 ps   reference for the ISP and output streams
cfg_clk    700 MHz    1428 ps  core_clk divided by 2 outside the block, each rising
                               edge aligned with a rising edge of core_clk at the pins
npu_clk    1.0 GHz    1000 ps  asynchronous to core_clk and cfg_clk
=========  =========  =======  ========================================================

Signals pass between cfg_clk and core_clk without synchronizers, so the
cycle counts given between the two domains are exact. Only the map FIFO
crosses between npu_clk and core_clk (section 5.3).

3.2 Lane clock gates
--------------------

Each lane clocks its datapath registers through a clock gate of its own. These
are the window buffers, the gradient, filter, polyphase and chroma pipelines,
the register that holds the coefficient word read from the store, and the data
entries of the record FIFOs. The gate is closed whenever the lane is idle,
which is when all of the following hold:

* no tile waits in the lane's next-tile register or is being stepped through,
* no cycle of a tile is left in the lane's compute pipeline,
* no window fetch from the line buffer is outstanding,
* the lane's coefficient store has no access in flight, whether a lookup of
  the filter, a commit or a read-back (section 7.4).

While the gate is closed, the datapath registers receive no clock edges. A
rising edge of core_clk reaches them exactly when the lane was not idle in the
cycle that the edge ends, or when ``scan_en`` is 1. Finished records may wait
in the record FIFOs while the gate is closed. The lane's control registers,
the pointers of its record FIFOs and its two coefficient memories are clocked
by core_clk without a gate.

4. ISP stream
=============

4.1 Packets
-----------

The ISP stream is an AXI4-Stream slave on core_clk. A beat is taken at each
rising edge where ``isp_tvalid`` and ``isp_tready`` are both high. Every packet
carries one input row of a stripe in 60 beats of 8 bytes (480 bytes), with
``isp_tlast`` on beat 60.

The packets of a stripe follow a fixed order, two luma rows and then their CbCr
row::

    luma 0, luma 1, chroma 0, luma 2, luma 3, chroma 1, ...

Chroma row j therefore follows luma rows 2j and 2j+1, and a stripe of ROWS rows
has 3*ROWS/2 packets. ROWS is taken from the ROWS register (section 7.3) when
the stripe starts (section 10.2). The stripes of a frame are sent one after
another. The bytes of beat w (0 to 59) of a packet are placed as the next table
shows, with byte k in ``isp_tdata[8k+7:8k]``.

=======  =======================================================================
Packet   Contents of beat w
=======  =======================================================================
luma     pixels x = 8w to 8w+7, pixel 8w+k in byte k (byte 0 leftmost)
chroma   chroma pixels i = 4w to 4w+3, Cb of pixel 4w+k in byte 2k, Cr in 2k+1
=======  =======================================================================

``isp_tuser`` is sampled on the first beat of each packet and ignored on the
other beats. Its fields are given in the next table.

======  ================================================================
Bits    Field
======  ================================================================
[0]     start of stripe, 1 on the first packet of a stripe and 0 on others
[3:1]   stream S, 0 to 7
[5:4]   stripe number, 0 to 3
[9:6]   frame number F, modulo 16
======  ================================================================

A stripe starts when the block takes the first beat of its start-of-stripe
packet. The stream, stripe and frame numbers of that packet hold for the whole
stripe. A stripe that starts while the previous one is still in progress is
queued: its rows are taken into the line buffer while the previous stripe's last
bands run, and its tiles begin, with the choice of its map (section 5.3), at
the second core_clk edge after the previous stripe's end-of-stripe beat is
taken. A stripe that starts with no stripe in progress begins its tiles at
once.

4.2 Flow control
----------------

``isp_tready`` is low in the following cases:

* while the core_clk logic is in reset (section 9),
* between stripes (after the last packet of a stripe or after a reset), until
  the port opens as described below,
* for three or more cycles after the last beat of each packet, while its last
  words are written and the next packet is checked,
* while the line-buffer ring is full,
* from the cycle after the line buffer's write queue fills until the cycle
  after it has room again.

Between stripes the port opens at the core_clk edge after a cycle in which
CTRL.RUN is 1, the receiver has been empty for a cycle, no queued stripe waits
for its tiles, and the line-buffer place of the new stripe's first row is free.
That place is free when no stripe is in progress, and otherwise once the bands
of the running stripe that read the row held there have ended (*Psephite-SRU
Plan*, section 5). Each later row of a queued stripe waits for its own place in
the same way. With stripes of 1080 rows the port opens for the next stripe once
66 of the running stripe's 68 bands have ended, and the next stripe's first 30
luma and 14 chroma rows can be taken before the running stripe ends. After a
write that sets RUN, whose ``axil_bvalid`` rises at core_clk edge 0 with the
place free, ``isp_tready`` can rise at edge 1 and the first beat can be taken
at edge 2. While the port is closed, a
start-of-stripe packet waits with ``isp_tready`` low. A packet without start of
stripe needs no RUN, and the port opens for it, also before the previous
stripe's end-of-stripe beat, so that it can be dropped (section 4.3). Inside a
stripe RUN has no effect, and a stripe in progress runs to its end when RUN is
cleared.

With RUN at 0 no stripe starts. RUN reaches the core_clk logic without a
synchronizer, and a port that is open between stripes and has taken no beat
closes at the edge after any cycle in which RUN is 0, unless a beat is taken at
that edge. Counted in core_clk edges from the edge at which ``axil_bvalid`` of
the write that clears RUN rises (edge 0), a start-of-stripe beat offered to an
open port ends as the next table shows. The B handshake of that write comes at
edge 2 or later, so no start-of-stripe beat is taken at or after the edge of
the B handshake while RUN stays 0.

=============================  ===============================================
Beat taken at, or offered for  Outcome
=============================  ===============================================
edge 0 or earlier              taken, and the stripe starts
edge 1                         taken, and the stripe starts (the last edge)
edge 2 or later                not taken. ``isp_tready`` is low from edge 1
                               and the packet waits until RUN is set again
=============================  ===============================================

4.3 Errors
----------

The block keeps its framing through errors on the stream, as the next table
shows. A stripe with a row error still ends with its end-of-stripe beat and
sends every output pixel once, but the pixel values of the band that holds the
row, in every plane, and those of the pixels of the bands next to it that
depend on the row (section 8), are not specified.

+------------------------------+----------------------------------------------------+---------------+
| Case                         | Outcome                                            | Counter       |
+==============================+====================================================+===============+
| A packet ends with isp_tlast | The row ends early, and its missing words keep     | ROW_ERRORS    |
| before beat 60               | stale data.                                        |               |
+------------------------------+----------------------------------------------------+---------------+
| A packet runs past beat 60   | The beats after the 60th are taken and dropped up  | ROW_ERRORS    |
|                              | to isp_tlast.                                      |               |
+------------------------------+----------------------------------------------------+---------------+
| A start-of-stripe packet     | The packet is taken and dropped whole, and the     | ORDER_ERRORS  |
| inside a stripe              | stripe goes on.                                    |               |
+------------------------------+----------------------------------------------------+---------------+
| A packet without start of    | The packet is taken and dropped. Each such packet  | ORDER_ERRORS  |
| stripe after a reset or      | counts once.                                       |               |
| after a complete stripe      |                                                    |               |
+------------------------------+----------------------------------------------------+---------------+

A dropped packet counts only in ORDER_ERRORS, whatever its length.

5. NPU map link
===============

5.1 Words
---------

The NPU link carries 32-bit words on npu_clk. A word is taken at each rising
edge where ``npu_map_valid`` and ``npu_map_ready`` are both high. Bit 31 tells
a header from a data word, as the next table shows.

======  =========  ==============================================================
Word    Bits       Field
======  =========  ==============================================================
header  [31]       1
header  [30:8]     0, ignored
header  [7:4]      frame number F, modulo 16, matched with isp_tuser[9:6]
header  [3]        0, ignored
header  [2:0]      stream S, matched with isp_tuser[3:1]
data    [4k+3:4k]  entry k, for k = 0 to 7
======  =========  ==============================================================

Each 4-bit entry describes one input tile. Bit 0 is the ROI flag, bits 2:1 are
the detection class cls, and bit 3 must be 0 and is otherwise ignored. Bit 3 of
entry 7 is bit 31 of the word, so a 1 there makes the word a header.

5.2 Map layout
--------------

A map is a header followed by one entry for each input tile of the frame, in
tile raster order. With TR = ceil(ROWS/16) tile rows and 120 tile columns,
entry e = 120r + t belongs to tile row r and frame tile column t, and stripe s
covers t = 30s to 30s+29. Data word n after the header holds entries 8n to
8n+7. A map is complete after 15*TR data words (1,020 words for 1080 rows). TR
is taken from the ROWS register when the core takes the header. If ROWS
changes before the last stripe that uses the map, TR stays with the map as its
header set it: the map completes after 15*TR data words, and a band at or past
TR reads (0, 0).

5.3 Map life
------------

The block holds two map slots. A map word takes effect when the core takes it
from the crossing FIFO, a few core_clk cycles after the link. The receiver is
in one of four states, which decide the fate of each data word as the next
table shows. A header is taken in every state and handled by the rules below.

===========  ===============================================  ===========================================
State        Entered                                          Data word
===========  ===============================================  ===========================================
waiting      after a core or npu reset                        dropped without a count
filling      after a header that takes a slot (rule 3)        stored, the map completes at 15*TR words
discarding   after a header whose map is dropped (rule 2)     dropped without a count for 15*TR words
done         after a map completes or a discard ends          dropped and counted in MAP_EXTRA
===========  ===============================================  ===========================================

The rules are as follows.

1. A header (S, F) cuts short a map that is still filling. That map is dropped
   and counted in MAP_SHORT.
2. If F is the last started frame of stream S (rule 4), the new map is dropped
   at once with its 15*TR data words and counted in MAP_DROPPED.
3. Otherwise the new map takes a free slot. When both slots hold complete maps,
   it overwrites the one that is not in use by the current stripe, or the older
   one when no map is in use, and the overwritten map is counted in
   MAP_DROPPED.
4. When the tiles of a stripe with stripe number 0 of (S, F) begin (section
   4.1), F becomes the last started frame of stream S. The block keeps one
   such record for each stream, and a core reset clears them. The map in use
   by the previous stripe is then released without a count unless it is the
   map of (S, F). Every other complete map of stream S with a frame number
   other than F is released and counted in MAP_DROPPED.
5. Every stripe, whatever its number, takes when its tiles begin the complete
   map of its own (S, F) if one is held. When two are held, the newer one is
   used. Otherwise the stripe runs as plain tiles and is counted in
   MAP_MISSES. A map that completes after the tiles of stripe 0 of its frame
   have begun is used by the later stripes of that frame.
6. The map that a stripe takes stays in use until the next stripe's tiles
   begin.

A late, short or foreign map therefore never stalls the ISP stream, and a map
is never applied to a frame other than its own. A map whose last word is
taken on the link at least 200 core_clk cycles before the first beat of a
stripe is offered counts as complete for that stripe.

Frame numbers are only compared for equality, so a map of an earlier frame
other than the last started one is taken like the map of a coming frame. It
takes a slot by rule 3 and, once complete, is released by rule 4 at the next
stripe 0 of its stream.

6. Output stream
================

The output stream is an AXI4-Stream master on core_clk. A beat is taken at each
rising edge where ``out_tvalid`` and ``out_tready`` are both high. Once
``out_tvalid`` is high it stays high, with every other output stable, until the
beat is taken. A core reset is the one exception (section 9.3).

A beat carries n pixels, n = 1 to 16, that lie consecutively in one row of one
output plane of one stripe. ``out_tkeep`` is 2^n - 1, and pixel k is in
``out_tdata[8k+7:8k]``. The bytes from n upwards carry no pixel and their value
is not specified. The fields of ``out_tuser`` are given in the next table.

=======  ==================================================================
Bits     Field
=======  ==================================================================
[2:0]    stream
[6:3]    frame number
[8:7]    plane, 0 for Y, 1 for Cb, 2 for Cr
[15:9]   tile column in the frame, 30*stripe + c
[22:16]  tile row, which is the band b
[27:23]  x of the first pixel within the tile
[32:28]  y of the row within the tile
=======  ==================================================================

With T the tile column and b the tile row of ``out_tuser``, the first pixel of
a beat lies at column X = 32T + x and row Y = 32b + y of the luma plane of the
frame, or at X = 16T + x and Y = 16b + y of a chroma plane. The following
pixels lie at X+1 onwards and may fall in the next tile column of the same
stripe. The output planes of a stripe are 960 by 2*ROWS luma pixels, and 480 by
ROWS pixels for each of Cb and Cr.

Every output pixel of a stripe is sent in exactly one beat. Beats of different
tiles, seams and planes interleave in any order, and a checker must accept any
order. The one fixed rule is that a stripe ends with its end-of-stripe beat,
after every pixel of the stripe has been sent. The next stripe's tiles begin
only after that beat is taken (section 4.1), so the beats of two stripes never
interleave. The end-of-stripe beat carries the values in the next table.

==============  ==========================================
Field           Value
==============  ==========================================
out_tkeep       0
out_tlast       1, and 0 on every other beat
out_tdata       0
stream, frame   those of the stripe
plane           0
tile column     30*stripe
tile row        TR
x, y            0
==============  ==========================================

7. Registers
============

7.1 Access rules
----------------

The AXI4-Lite slave runs on cfg_clk and holds 32-bit registers at byte
addresses, with a 12-bit address. Accesses follow these rules:

* A write needs an AW and a W handshake, which may come in either order or in
  the same cycle.
* One write and one read may be outstanding, and a read and a write may be in
  progress together (section 10.1).
* A write with ``axil_wstrb`` other than 4'hF gets SLVERR and changes nothing.
* An address that is not in the register map gets SLVERR, and a read of it
  returns 0. An address whose bits 1:0 are not 0 is not in the map, and
  neither is 0x04C.
* A write to a read-only register (ID, STATUS or a counter) is answered OKAY
  and changes nothing. A read of a write-only register returns 0 with OKAY.
* While the core_clk logic is in reset, as seen in the cfg domain, an access to
  a core-side register (STATUS, the counters, COEF_COMMIT and COEF_READ) gets
  SLVERR and changes nothing, and a read returns 0. This holds for writes to
  STATUS and the counters as well. The other registers stay accessible.
* Unused bits read as 0 and ignore writes.

The responses are OKAY (2'b00) and SLVERR (2'b10). A write changes its
register at the cfg_clk edge at which ``axil_bvalid`` rises, and a read
returns the value that the register holds in the cycle before
``axil_rvalid`` rises (for a core-side register, the core_clk cycle before
that edge). The valid of each response rises at the cfg_clk edge
given in the next table, counted from the handshake named. The last row gives
the first edge at which the next request on the same channel can be taken.
Outside reset the readies are high again from the B or R handshake, so a
request offered then is taken at that edge.

=============================================  =================================  ====
Event                                          Counted from                       Edge
=============================================  =================================  ====
Write, or a refused COEF_COMMIT or COEF_READ   later of its AW and W handshakes   1st
Accepted COEF_COMMIT                           later of its AW and W handshakes   3rd
Accepted COEF_READ                             later of its AW and W handshakes   5th
Read                                           its AR handshake                   1st
Next AW, W or AR handshake, at the earliest    B or R handshake before it         1st
=============================================  =================================  ====

7.2 Register map
----------------

The registers are listed in the next table. Core-side registers are marked
"core" in the access column, and addresses that the table does not list are
unmapped.

+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| Offset     | Register     | Field    | Bits   | Access   | Reset      | Meaning                              |
+============+==============+==========+========+==========+============+======================================+
| 0x000      | ID           | ID       | [31:0] | RO       | 0x53525502 | Block identifier. The low byte is    |
|            |              |          |        |          |            | the revision (0x02 from release 2.1, |
|            |              |          |        |          |            | 0x01 before).                        |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x004      | CTRL         | RUN      | [0]    | RW       | 0          | 1 lets the ISP port open for the     |
|            |              |          |        |          |            | next stripe, and 0 holds every       |
|            |              |          |        |          |            | stripe start (section 4.2).          |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x004      | CTRL         | PLAIN    | [7:4]  | RW       | 0x0        | Bit 4+k at 1 makes every tile of     |
|            |              |          |        |          |            | detection class k a plain tile       |
|            |              |          |        |          |            | (section 8.1). A stripe takes PLAIN  |
|            |              |          |        |          |            | at its start (section 10.2).         |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x008      | ROWS         | ROWS     | [10:0] | RW       | 0x438      | Input rows per stripe (1080 after    |
|            |              |          |        |          |            | reset).                              |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x00C      | STATUS       | BUSY     | [0]    | RO, core | 0          | 1 from the start of a stripe until   |
|            |              |          |        |          |            | its end-of-stripe beat is taken.     |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x00C      | STATUS       | IDLE     | [1]    | RO, core | 1          | 1 when BUSY is 0 and no              |
|            |              |          |        |          |            | start-of-stripe packet is held at    |
|            |              |          |        |          |            | the ISP port.                        |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x010      | LUMA_TAPS0   | t0 to t3 | [31:0] | RW       | 0xF93C0DFE | Phase-0 luma taps.                   |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x014      | LUMA_TAPS1   | t0 to t3 | [31:0] | RW       | 0xFE0D3CF9 | Phase-1 luma taps.                   |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x018      | CHROMA_TAPS0 | t0 to t3 | [31:0] | RW       | 0xF93C0DFE | Phase-0 chroma taps.                 |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x01C      | CHROMA_TAPS1 | t0 to t3 | [31:0] | RW       | 0xFE0D3CF9 | Phase-1 chroma taps.                 |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x020 + 4j | COEF_DATAj   | DATA     | [31:0] | RW       | 0x0        | Bits [32j+31:32j] of the staged      |
|            |              |          |        |          |            | coefficient word, j = 0 to 7.        |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x040      | COEF_ADDR    | ADDR     | [7:0]  | RW       | 0x0        | Coefficient word address.            |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x044      | COEF_COMMIT  |          | [31:0] | WO, core |            | A write of any value commits the     |
|            |              |          |        |          |            | staged word (section 7.4).           |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x048      | COEF_READ    |          | [31:0] | WO, core |            | A write of any value copies lane 0's |
|            |              |          |        |          |            | word at COEF_ADDR into COEF_DATA0 to |
|            |              |          |        |          |            | COEF_DATA7.                          |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x050      | MAP_MISSES   | COUNT    | [15:0] | RO, core | 0x0        | Event count (section 7.3).           |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x054      | MAP_SHORT    | COUNT    | [15:0] | RO, core | 0x0        | Event count.                         |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x058      | MAP_DROPPED  | COUNT    | [15:0] | RO, core | 0x0        | Event count.                         |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x05C      | MAP_EXTRA    | COUNT    | [15:0] | RO, core | 0x0        | Event count.                         |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x060      | ROW_ERRORS   | COUNT    | [15:0] | RO, core | 0x0        | Event count.                         |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x064      | ORDER_ERRORS | COUNT    | [15:0] | RO, core | 0x0        | Event count.                         |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+
| 0x068      | STRIPES_DONE | COUNT    | [15:0] | RO, core | 0x0        | Event count.                         |
+------------+--------------+----------+--------+----------+------------+--------------------------------------+

7.3 Fields
----------

A write of ROWS with any 32-bit value other than a multiple of 8 from 32 to
1080 gets SLVERR and changes nothing. STATUS reads 0x2 after a core reset,
unless a start-of-stripe packet is held at the ISP port.

Each tap register holds t0 in [7:0], t1 in [15:8], t2 in [23:16] and t3 in
[31:24], each a signed 8-bit value. The taps after reset are (-2, 13, 60, -7)
for phase 0 and (-7, 60, 13, -2) for phase 1, for luma and chroma alike, and
each set sums to 64.

CTRL reads RUN in bit 0 and PLAIN in bits 7:4, and a write of CTRL sets
both, so a write of 0 or 1 leaves every class as the map marks it. RUN
changes at the cfg_clk edge at which ``axil_bvalid`` rises, as every register
does. PLAIN is held on the core side and changes at the next core_clk edge, so
a read whose ``axil_rvalid`` rises at the same edge as the write's
``axil_bvalid`` still returns the old PLAIN. Only cfg_rst_n resets PLAIN
(section 9.3).

The counters count the events in the next table. Each stops at 0xFFFF, a
read does not clear it, and only a core reset does.

============  ================================================================
Counter       Counts
============  ================================================================
MAP_MISSES    stripes run as plain tiles for lack of a complete map
MAP_SHORT     maps cut short by a header or by an npu reset
MAP_DROPPED   maps dropped at their header, overwritten, or released unused
MAP_EXTRA     data words taken after a complete map
ROW_ERRORS    packets of the wrong length that are not dropped
ORDER_ERRORS  packets dropped for their order
STRIPES_DONE  stripes whose end-of-stripe beat was taken
============  ================================================================

7.4 Coefficient store
---------------------

Every lane holds the same 256 coefficient words of 256 bits. The word at
address a serves one detection class, gradient bucket and output phase, where a
is 64*cls + 4*bucket + 2*py + px (section 8.3). Its layout is given in the next
table.

=================  ===============================================================
Bits               Field
=================  ===============================================================
[10t+9:10t]        tap t = 5i + k for window row i and column k, t = 0 to 24,
                   signed 10-bit
[255:250]          shift s, unsigned 6-bit
=================  ===============================================================

The CPU stages a word in COEF_DATA0 to COEF_DATA7, sets COEF_ADDR, and writes
any value to COEF_COMMIT. The commit is accepted only while CTRL.RUN is 0, no
stripe is in progress and the core is out of reset, as checked at the cfg_clk
edge after the later of the AW and W handshakes. The staged word is then written
at COEF_ADDR into the store of every lane in one core_clk cycle, and the write
gets OKAY. At any other time the commit gets SLVERR and nothing changes. A write
of any value to COEF_READ, under the same conditions, copies the word at
COEF_ADDR of lane 0 into COEF_DATA0 to COEF_DATA7 and gets OKAY once they hold
it. Section 7.1 gives the response times of both, and section 10.5 a reset
during either.

A stripe is in progress from the core_clk edge at which its start-of-stripe beat
is taken until its end-of-stripe beat is taken at the output port. The check
at a cfg_clk edge sees a stripe that started at the second core_clk edge before
it or earlier, and sees a stripe end from the third core_clk edge after its
end-of-stripe beat. After a core reset no stripe is in progress. A
start-of-stripe packet that waits at the closed port does not refuse the access,
although it clears STATUS.IDLE.

Because RUN at 0 holds every stripe start (section 4.2), an accepted commit
never meets a stripe. A stripe that started before RUN took effect makes the
commit get SLVERR, and otherwise the waiting packet stays at the port until RUN
is set, after the commit's B handshake. The words that a stripe uses therefore
never change inside it, and a stripe started after a coefficient load uses only
the new words. The integration notes give the CPU's sequence for a load between
stripes.

The staged word stays in COEF_DATA0 to COEF_DATA7 after a commit, and a
COEF_READ overwrites it. The stores have no reset, keep their contents through
every reset, and hold unknown words after power-up until they are written.

8. Output values
================

8.1 Coordinates
---------------

The input luma of a stripe is Y[r][x], with r = 0 to ROWS-1 and x = 0 to 479.
The input chroma is Cb[j][i] and Cr[j][i], with i = 0 to 239 and j = 0 to
ROWS/2-1. A coordinate outside the stripe is clamped to the nearest edge, rows
and columns separately. The stripe's own edge pixels are therefore repeated
even where a neighbouring stripe exists in the frame.

Band b covers input rows 16b to 16b+15, and the last band has 8 rows when ROWS
mod 16 is 8, which makes TR bands (section 5.2). Tile (b, c), with c = 0
to 29, covers luma x = 16c to 16c+15, chroma i = 8c to 8c+7 and chroma j = 8b
to 8b+7 (4 rows in an 8-row band). Its entry (roi, cls) is entry 120b +
30*stripe + c of the map that the stripe uses, or (0, 0) when it uses none. The
tile is an ROI tile when roi is 1 and bit 4+cls of the PLAIN value that
the stripe took at its start (section 10.2) is 0, and a plain tile
otherwise. The raw output
of a tile is 32x32 luma pixels (32 wide and 16 high in an 8-row band) and 16x16
pixels in each chroma plane (16x8).

The raw luma pixel at tile-local column u and row v, both 0 to 31, comes from
the input pixel at y = 16b + v/2 and x = 16c + u/2, with integer division, and
has the output phases py = v mod 2 and px = u mod 2. The raw chroma pixel at
(u, v), both 0 to 15, comes from j = 8b + v/2 and i = 8c + u/2 in the same way.

8.2 Polyphase upscaler
----------------------

Plain-tile luma and all chroma use the taps h[p][k], k = 0 to 3, of phase p
from LUMA_TAPSp or CHROMA_TAPSp. Phase p reads the input offsets p-2 to p+1.
With P the input plane, the output is::

    out = clip255((sum over i, k = 0..3 of
                   h[py][i] * h[px][k] * P[y+py-2+i][x+px-2+k] + 2048) >> 12)

Here ``>>`` is an arithmetic shift (a floor) and clip255 limits the value to 0
to 255. The sum is exact, so a vertical pass followed by a horizontal pass
without intermediate rounding gives the same result.

8.3 Learned filter
------------------

ROI-tile luma uses the window W[i][k] = Y[y-2+i][x-2+k], i, k = 0 to 4, with
clamped coordinates. The gradient at (y, x) selects the coefficient word as
follows::

    dx = Y[y][x+1] - Y[y][x-1]        dy = Y[y+1][x] - Y[y-1][x]
    ax = |dx|                         ay = |dy|
    o  = 0 if ax >= 2*ay
         1 else if ay >= 2*ax
         2 else if (dx >= 0) == (dy >= 0)
         3 otherwise
    m  = ax + ay
    q  = 0 if m < 16, 1 if m < 64, 2 if m < 160, 3 otherwise
    bucket = 4*q + o
    a  = 64*cls + 4*bucket + 2*py + px

With C[t] the taps and s the shift of word a, the output is::

    acc = sum over i, k = 0..4 of W[i][k] * C[5i+k]
    v   = acc                          if s = 0
          (acc + 2^(s-1)) >> s         otherwise
    out = clip255(v)

8.4 Seams and corners
---------------------

The raw tile outputs are blended across every edge between two tiles of a
stripe. Along a seam, A is the first tile (left or upper) and B the second.
Each tile is extended across the edge by repeating its own edge pixel, and the
four luma pixels that straddle the edge are cross-faded with first-tile weights
of 7, 5, 3 and 1 eighths::

    A30' = (7*A30 + 1*B0 + 4) >> 3
    A31' = (5*A31 + 3*B0 + 4) >> 3
    B0'  = (3*A31 + 5*B0 + 4) >> 3
    B1'  = (1*A31 + 7*B1 + 4) >> 3

Chroma blends the two pixels that straddle the edge::

    A15' = (3*A15 + B0 + 2) >> 2
    B0'  = (A15 + 3*B0 + 2) >> 2

Vertical seams lie between tiles (b, c) and (b, c+1), c = 0 to 28, and blend
along each output row. Horizontal seams lie between (b, c) and (b+1, c) and
blend along each output column. In an 8-row last band the seam with the band
above uses rows 0 and 1 (chroma row 0) of the last band as usual. Edges on the
stripe border (left of c = 0, right of c = 29, above band 0 and below the last
band) are not blended.

Every output pixel is defined by two passes over the whole stripe, first the
vertical-seam blend of the raw outputs and then the horizontal-seam blend of
that result. Where four tiles meet (4x4 luma pixels and 2x2 pixels of each
chroma plane), the upper pair A|B is blended along its rows into U, the lower
pair C|D into L, and U as the first tile and L as the second are then blended
along the columns with the formulas above.

9. Resets
=========

9.1 Scheme
----------

Each reset pin is active low and asynchronous to every clock. Inside the block
each pin passes through a plain two-stage synchronizer in every clock domain
that it reaches, for assertion and release alike, and that domain's logic is
reset synchronously from the synchronizer. No flip-flop has an asynchronous
reset, so a reset acts only while the clocks run. The domains that each pin
reaches are given in the next table.

==========  ===============  =====================================================================
Pin         Domains          Effect outside its own domain
==========  ===============  =====================================================================
core_rst_n  core, cfg, npu   cfg answers SLVERR for core-side registers, npu resets its FIFO side
cfg_rst_n   cfg              none
npu_rst_n   npu, core        core resets its side of the map FIFO and drops the map being filled
==========  ===============  =====================================================================

A domain enters reset at the second or third rising edge of its clock after the
pin falls, and leaves it at the second or third edge after the pin rises. Each
ready output is the AND of its register and the inverse of the synchronized
resets of the logic behind it, as the next table shows.

=====================================================  ========================
Ready output                                           Gated by
=====================================================  ========================
``isp_tready``                                         core_rst_n
``npu_map_ready``                                      npu_rst_n and core_rst_n
``axil_awready``, ``axil_wready``, ``axil_arready``    cfg_rst_n
=====================================================  ========================

A ready therefore falls at the second or third edge after such a pin falls, it
is low in every cycle in which the logic behind it is in reset, it changes only
at a clock edge, and no port takes a transfer into logic that is in reset. The
other outputs that have a reset value in section 2 take it at the next edge of
their clock, the third or fourth after the pin falls. A beat taken on the
output port at that edge counts as taken.

9.2 Minimum length
------------------

Every reset must be held low for at least 16 ns while all three clocks run,
which is 22.4 core_clk, 11.2 cfg_clk and 16 npu_clk cycles. Resets may be
asserted and released in any order and combination, with any overlap. The steps
that a reset must complete are listed in the next table. The longest chain
runs from a pin into the npu domain, through the map FIFO's write pointer
cleared there, to that pointer seen on the core side. It takes 3.0 + 1.0 + 3.0
+ 2.1 = 9.1 ns, and 16 ns covers it with 6.9 ns to spare. A waiting register
access is answered within 4.3 + 1.4 = 5.7 ns of the pin.

==========================================================  =======================================
Step                                                        Worst case
==========================================================  =======================================
Pin to synchronized reset, 3 edges                          core 2.1 ns, cfg 4.3 ns, npu 3.0 ns
Control registers reset, 1 edge                             core 0.7 ns, cfg 1.4 ns, npu 1.0 ns
Map FIFO pointer cleared, 3 edges after the control reset   core 2.1 ns, npu 3.0 ns
Cleared FIFO pointer seen by the other side, 3 edges        core 2.1 ns, npu 3.0 ns
Waiting COEF_COMMIT or COEF_READ answered, 1 cfg edge       1.4 ns
==========================================================  =======================================

9.3 Each reset alone
--------------------

The effect of each reset alone is given in the next table.

+--------------+------------------------------------------------------------------------+
| Reset        | Effect                                                                 |
+==============+========================================================================+
| core_rst_n   | Every core_clk register is reset. The stripe in progress and a queued  |
|              | stripe are dropped, the output stops, and neither gets an              |
|              | end-of-stripe beat. isp_tready and out_tvalid fall, and a beat shown   |
|              | on the output port without out_tready is lost. Both map slots are      |
|              | emptied, the last-started-frame records and the counters are cleared,  |
|              | and the line-buffer ring is empty. The map FIFO is reset on both       |
|              | sides, and npu_map_ready is low while its npu side is in reset. Words  |
|              | taken on the link between the pin falling and the npu side entering    |
|              | reset are lost. The cfg registers keep their values, and core-side     |
|              | registers answer as section 7.1 states. PLAIN keeps its value, and the |
|              | next stripe takes it.                                                  |
+--------------+------------------------------------------------------------------------+
| cfg_rst_n    | The AXI4-Lite slave and every cfg register return to their reset       |
|              | values (section 7.2). An access in progress is abandoned without a     |
|              | response. RUN returns to 0, which closes an open ISP port as clearing  |
|              | RUN does (section 4.2). PLAIN returns to 0 at the core_clk edge before |
|              | the one at which the other registers take their reset values.          |
|              | The core finishes the stripe in progress, and a queued stripe, with    |
|              | the parameters that each took at its start.                            |
+--------------+------------------------------------------------------------------------+
| npu_rst_n    | npu_rx and the npu side of the map FIFO are reset, and npu_map_ready   |
|              | falls. The core side of the FIFO is reset through its own              |
|              | synchronizer, and a map being filled is dropped and counted in         |
|              | MAP_SHORT. Complete maps stay, and the receiver waits for a header.    |
+--------------+------------------------------------------------------------------------+

9.4 Resets together
-------------------

When resets overlap, the effect of each applies. With core_rst_n among them,
the counters read 0 after the release, whatever the other resets did. All three
resets held together for 16 ns bring every control register and every output
with a reset value to that value from any start state. No reset, alone or with
others, writes a coefficient word.

9.5 After release
-----------------

Each ready output rises two edges after its domain leaves reset (section 9.1),
provided the logic behind it can accept. ``isp_tready`` also waits for the
port to open between stripes (section 4.2). A transfer offered across the release, or
in the first cycle after the pin rises, is held by the low ready and then taken
once, no earlier than the fifth and no later than the twelfth edge after the
pin rises. The first transfers after each reset are given in the next table.

+--------------+----------------+----------------------------------------------------------+
| Reset        | Port           | First transfer                                           |
+==============+================+==========================================================+
| core_rst_n   | ISP stream     | The first beat taken is treated as the first beat of a   |
|              |                | packet. Packets are taken and dropped, each counted in   |
|              |                | ORDER_ERRORS, until one with start of stripe, which is   |
|              |                | taken once the port opens for a stripe (section 4.2) and |
|              |                | starts that stripe.                                      |
+--------------+----------------+----------------------------------------------------------+
| core_rst_n   | NPU link       | Words are taken once npu_map_ready rises. Data words     |
|              |                | before the first header are dropped without a count.     |
+--------------+----------------+----------------------------------------------------------+
| core_rst_n   | Output stream  | out_tvalid stays low until the next stripe produces      |
|              |                | output.                                                  |
+--------------+----------------+----------------------------------------------------------+
| core_rst_n   | AXI4-Lite      | Core-side registers answer normally from the second or   |
|              |                | third cfg_clk edge after the pin rises. The counters     |
|              |                | and STATUS read their values after reset (section 7.3).  |
+--------------+----------------+----------------------------------------------------------+
| cfg_rst_n    | AXI4-Lite      | The first access after the readies rise gets a normal    |
|              |                | response from registers at their reset values.           |
+--------------+----------------+----------------------------------------------------------+
| cfg_rst_n    | ISP stream     | RUN returns to 0 at the cfg_clk edge at which the        |
|              |                | registers take their reset values, and section 4.2       |
|              |                | applies with that edge as edge 0. A start-of-stripe beat |
|              |                | taken at that edge or the next starts a stripe with ROWS |
|              |                | and the taps at their reset values, and later ones wait  |
|              |                | until RUN is set.                                        |
+--------------+----------------+----------------------------------------------------------+
| npu_rst_n    | NPU link       | Words are taken once npu_map_ready rises. Data words     |
|              |                | before the first header are dropped without a count.     |
+--------------+----------------+----------------------------------------------------------+

10. Requests that meet
======================

Where two requests can meet on one address or resource, the outcome is given
below, or the order is stated to be free.

10.1 Register accesses
----------------------

Accesses that meet on the AXI4-Lite slave or on one register end as the next
table shows.

+--------------------------------------+----------------------------------------------------------------+
| Case                                 | Outcome                                                        |
+======================================+================================================================+
| The AW and W handshakes of one       | The order is free. The slave takes each when it is offered and |
| write, in either order or in the     | performs the write once it holds both.                         |
| same cycle                           |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| A second write offered before the B  | axil_awready and axil_wready stay low until that handshake. A  |
| handshake of the first               | second read waits for the R handshake in the same way.         |
+--------------------------------------+----------------------------------------------------------------+
| A read and a write of one register,  | Both complete. A read whose AR handshake is taken at the edge  |
| in the same cycle or close together  | at which axil_bvalid rises, or later, returns the new value. A |
|                                      | read whose AR handshake comes earlier, including one in the    |
|                                      | same cycle as the later of the AW and W handshakes, returns    |
|                                      | the old value. The same holds for COEF_DATA0 to COEF_DATA7 and |
|                                      | a COEF_READ that overwrites them.                              |
+--------------------------------------+----------------------------------------------------------------+
| A read of STATUS or a counter close  | STRIPES_DONE shows the end of a stripe from the first core_clk |
| to an event in the core              | edge after its end-of-stripe beat is taken, and STATUS from    |
|                                      | the second. STATUS shows the start of a stripe from the third  |
|                                      | core_clk edge after its first beat is taken, and a queued      |
|                                      | stripe finds BUSY at 1 already. The other counters follow      |
|                                      | their events within a few core_clk cycles, and a read close to |
|                                      | such an event returns the old or the new count.                |
+--------------------------------------+----------------------------------------------------------------+

10.2 Stripe start and coefficients
----------------------------------

Register writes and coefficient accesses that meet a stripe end as the next
table shows.

+--------------------------------------+----------------------------------------------------------------+
| Case                                 | Outcome                                                        |
+======================================+================================================================+
| A write of ROWS, a tap register or   | A write whose axil_bvalid rises at or before the core_clk edge |
| CTRL.PLAIN near the first beat of a  | at which the stripe's first beat is taken is used by that      |
| stripe                               | stripe. A write whose axil_bvalid rises at the fourth core_clk |
|                                      | edge after that edge, or later, is used from the next stripe.  |
|                                      | Between the two the order is free, for ROWS, PLAIN and each    |
|                                      | tap register separately.                                       |
+--------------------------------------+----------------------------------------------------------------+
| A write of ROWS, a tap register or   | The stripe keeps the values that it took at its start, and the |
| CTRL.PLAIN while a stripe runs or is | new values act from the next stripe.                           |
| queued                               |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| A start-of-stripe packet at the      | isp_tready holds the packet (section 4.2).                     |
| closed ISP port, because RUN is 0, a |                                                                |
| queued stripe waits for its tiles,   |                                                                |
| or the line-buffer place of its      |                                                                |
| first row is still read              |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| RUN cleared while the ISP port is    | The port closes one core_clk edge after ``axil_bvalid`` of the |
| open between stripes                 | write rises, unless a beat is taken at that edge. A            |
|                                      | start-of-stripe beat taken up to that edge starts a stripe,    |
|                                      | and a later one waits until RUN is set (section 4.2).          |
+--------------------------------------+----------------------------------------------------------------+
| A cfg_clk reset near the first beat  | The reset acts on ROWS and the taps like a write whose         |
| of a stripe                          | axil_bvalid rises at the edge at which the registers take      |
|                                      | their reset values (first row of this table). On PLAIN it acts |
|                                      | like a CTRL write of 0 whose axil_bvalid rises two core_clk    |
|                                      | edges before that edge.                                        |
+--------------------------------------+----------------------------------------------------------------+
| COEF_COMMIT or COEF_READ against a   | The access gets SLVERR while RUN is 1, while a stripe is in    |
| stripe                               | progress or while the core is in reset, and nothing changes    |
|                                      | (section 7.4). A start-of-stripe packet waiting at the closed  |
|                                      | port does not refuse it. An accepted commit never meets a      |
|                                      | stripe.                                                        |
+--------------------------------------+----------------------------------------------------------------+

10.3 Map slots
--------------

Map words that meet other maps, stripes or reads end as the next table shows.

+--------------------------------------+----------------------------------------------------------------+
| Case                                 | Outcome                                                        |
+======================================+================================================================+
| A header while a map is filling      | The filling map is dropped and counted in MAP_SHORT, and the   |
|                                      | new map starts (section 5.3, rule 1).                          |
+--------------------------------------+----------------------------------------------------------------+
| A header while both slots hold       | The map not in use is overwritten, or the older one when none  |
| complete maps                        | is in use, and counted in MAP_DROPPED (rule 3). The link is    |
|                                      | not held back, because a header always finds a slot.           |
+--------------------------------------+----------------------------------------------------------------+
| A header for the last started frame  | The map is dropped with its 15*TR data words and counted in    |
| of its stream                        | MAP_DROPPED (rule 2).                                          |
+--------------------------------------+----------------------------------------------------------------+
| A header for an earlier frame of its | The map is taken like the map of a coming frame (section 5.3). |
| stream                               |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| A stripe starting while the map of   | The stripe runs plain and is counted in MAP_MISSES. Later      |
| its frame is still filling           | stripes of the frame use the map once it is complete (rule 5). |
+--------------------------------------+----------------------------------------------------------------+
| Two complete maps of one frame       | The newer one is used (rule 5).                                |
+--------------------------------------+----------------------------------------------------------------+
| The last map word and the first beat | Section 5.3 gives the margin beyond which the map is used.     |
| of its stripe close together         | Inside it the order is free, and the stripe either uses the    |
|                                      | map or counts a miss.                                          |
+--------------------------------------+----------------------------------------------------------------+
| Map words against a stripe start or  | The stripe start and the entry reads go first, and map words   |
| the entry reads of the scheduler in  | wait for them in the crossing FIFO. npu_map_ready falls only   |
| the tile map                         | when that FIFO fills.                                          |
+--------------------------------------+----------------------------------------------------------------+

10.4 Output port, seams and line buffer
---------------------------------------

The output stall and the shared memories inside the block behave as the next
table shows.

+--------------------------------------+----------------------------------------------------------------+
| Case                                 | Outcome                                                        |
+======================================+================================================================+
| out_tready low for any number of     | No beat is lost, repeated or changed, and the output port      |
| cycles                               | holds its beat (section 6). The stall holds back the seam      |
|                                      | blender and the lanes, and then the ISP port, whose isp_tready |
|                                      | stays low once the line-buffer ring is full. The NPU link and  |
|                                      | AXI4-Lite carry on, and a COEF_COMMIT or COEF_READ gets SLVERR |
|                                      | because the stripe is still in progress. The block has no      |
|                                      | time-out.                                                      |
+--------------------------------------+----------------------------------------------------------------+
| out_tready changing in every cycle   | Each beat is taken exactly once, at the edge where out_tvalid  |
|                                      | and out_tready are both high.                                  |
+--------------------------------------+----------------------------------------------------------------+
| The two tiles of a seam, or the four | Either order gives the values of section 8.4. Only the order   |
| tiles of a corner, finishing in      | of the beats changes, and that order is free (section 6).      |
| either order                         |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| An ISP row write and a lane read on  | The read goes first and the write waits in a queue, and        |
| one line-buffer memory               | isp_tready can fall for a few cycles. No value changes.        |
+--------------------------------------+----------------------------------------------------------------+
| Window reads of two lanes            | The lanes take turns of one cycle each on the line buffer, so  |
|                                      | their reads never meet.                                        |
+--------------------------------------+----------------------------------------------------------------+

10.5 Resets during transfers
----------------------------

A reset that meets a transfer in progress ends it as the next table shows.

+--------------------------------------+----------------------------------------------------------------+
| Case                                 | Outcome                                                        |
+======================================+================================================================+
| cfg_rst_n during a COEF_COMMIT or    | The access gets no response (section 9.3). A commit is carried |
| COEF_READ                            | out in full or not at all, and which one is free. No other     |
|                                      | word of the stores changes.                                    |
+--------------------------------------+----------------------------------------------------------------+
| core_rst_n during a COEF_COMMIT or   | A commit writes the word into every lane or into none, and     |
| COEF_READ                            | which one is free. The access gets OKAY if the commit or read  |
|                                      | completed and SLVERR otherwise, at the latest one cfg_clk edge |
|                                      | after the cfg domain sees the reset. SLVERR to a commit means  |
|                                      | that no lane took the word. After OKAY to a COEF_READ,         |
|                                      | COEF_DATA0 to COEF_DATA7 hold lane 0's word, and after SLVERR  |
|                                      | they keep the staged word.                                     |
+--------------------------------------+----------------------------------------------------------------+
| npu_rst_n during a map transfer      | The map being filled is dropped, and the maps already complete |
|                                      | stay (section 9.3).                                            |
+--------------------------------------+----------------------------------------------------------------+
| core_rst_n during a map transfer     | Every map is lost, including words taken on the link before    |
|                                      | the npu side enters reset (section 9.3).                       |
+--------------------------------------+----------------------------------------------------------------+
| A valid held across a reset edge on  | The transfer is not taken while its domain is in reset, and it |
| any port                             | is taken once after the ready rises.                           |
+--------------------------------------+----------------------------------------------------------------+

11. Changes between releases
=============================

Release 2.3 has release 2.2's ports, registers and ID. A stripe can start
while the previous one is still in progress, and is then queued (section 4.1),
so the ISP port opens for the next stripe before the previous stripe's
end-of-stripe beat, and the next stripe's output follows that beat after tens
of cycles instead of about two thousand. In releases 1.0 to 2.2 the port opens
for a start-of-stripe packet only at the second core_clk edge after the edge
at which the previous stripe's end-of-stripe beat is taken, so a waiting
start-of-stripe beat is taken at the third, and a stripe always begins its
tiles at its start.

Release 2.2 has release 2.1's ports, registers, ID and cycle behaviour. Its
memories are clocked only in cycles in which they are read or written, and
not at all in scan shift, which no port shows. Release 2.1 adds CTRL.PLAIN and
reads ID as 0x53525502, and changes nothing else. In releases 1.0 to 2.0, ID reads 0x53525501, and CTRL bits 7:4 read 0
and ignore writes, so every tile that its map marks as ROI is an ROI tile.
Release 2.0 is release 1.1 on a smaller outline, and release 1.1 changes
CTRL.RUN and the conditions of coefficient accesses. Release 1.0 differs from
release 1.1 as the next table shows.

+--------------------------------------+----------------------------------------------------------------+
| Case                                 | Release 1.0                                                    |
+======================================+================================================================+
| RUN cleared while the ISP port is    | The port stayed open until a beat was taken, so the next       |
| open between stripes                 | start-of-stripe packet started a stripe with RUN at 0.         |
+--------------------------------------+----------------------------------------------------------------+
| cfg_rst_n with the port open         | The port stayed open, and the next start-of-stripe packet      |
| between stripes                      | started a stripe with ROWS and the taps at their reset values. |
+--------------------------------------+----------------------------------------------------------------+
| COEF_COMMIT or COEF_READ with a      | SLVERR, because the access needed STATUS.IDLE at 1. A          |
| start-of-stripe packet waiting at    | commit accepted while the port stood open could meet the start |
| the closed port, or with the port    | of a stripe, which then ran with the words committed before    |
| open                                 | its start.                                                     |
+--------------------------------------+----------------------------------------------------------------+
