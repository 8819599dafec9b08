=================
Psephite-SRU Plan
=================

1. Design
=========

Psephite-SRU is a region-of-interest adaptive 2x super-resolution engine for a
surveillance camera SoC. Eight sensor streams, taking turns frame by frame and
cut into stripes of 480 pixels, arrive from the ISP as 8-bit 4:2:0 video. The
NPU marks each 16x16 input tile as ROI or plain and gives it one of four
detection classes. ROI luma passes through a learned 5x5 filter, and plain luma
and all chroma through a 4-tap polyphase upscaler. The tiles are cross-faded at
their edges and leave as 128-bit beats for the NoC bridge.

The block is built in ASAP7 on a seven-layer stack (M1 to M7) and closed at 1.4
GHz. It is implemented flat as one level, ``sru``, whose top module is
``sru_top``, with two lanes, 100,506 synthesized cells (run signoff_first) and
26 SRAM macros. What is seen at its ports and registers, including the
bit-exact algorithm, is specified in *Psephite-SRU Interface*. This document
gives the structure that implements it, with its floorplan and clocking.

2. Units and data flow
======================

The ISP writes each stripe row into line-buffer rings. The NPU map crosses from
npu_clk through a FIFO into two map slots. For each band the tile scheduler
reads the 30 map entries and hands tiles in raster order to whichever lane is
free. A lane fetches five-row windows from the rings, filters them, and sends
its output rows to the seam blender, which holds tile edges until the
neighbouring tile arrives, blends them and forms beats. The packer drives the
beats to the output port. The csr holds the registers on cfg_clk. The units are
listed in data-flow order in the next table.

===============  ================================================================  ======  ======
Unit             Function                                                          Clock   Macros
===============  ================================================================  ======  ======
isp_rx           takes stripe rows, checks length and order, writes the rings      core
line_buffer      luma and chroma rings, write queue, read slots for the lanes      core    15
npu_rx           takes map words, finds headers                                    npu
map_fifo         16-word asynchronous FIFO to core_clk                             both
tile_map         two map slots, map rules, entry reads for the scheduler           core    4
tile_scheduler   band readiness, tile dispatch to lanes, retirement                core
lane (x LANES)   window fetch, gradient bucket, coefficient store, 5x5 filter,     core    2 each
                 polyphase upscaler, output row records
seam_blender     record queue, seam strips, vertical and horizontal blends,        core    3
                 corners, beat queue
packer           two-entry skid buffer, port register bank                         core
csr, csr_core    AXI4-Lite registers, coefficient staging, commit, counters        cfg,
                                                                                   core
===============  ================================================================  ======  ======

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x128``, ``clock_gate``, ``sync_cell`` and ``reset_sync``.

The packer's port register bank (``out_tdata``, ``out_tkeep``, ``out_tuser``,
``out_tlast`` and ``out_tvalid``, 179 flip-flops) loads when ``out_tvalid`` is
low or ``out_tready`` is high, on the raw ``out_tready``. With a registered
ready a beat would be sent twice when ready rises and lost when it falls,
because the change would be seen one cycle late. ``out_tready`` arrives with
250 ps left in the cycle (229 ps after setup uncertainty). The bank therefore
stands in one column at the east pins, around ``out_tready``'s pin, and is
clocked about 20 ps after the mean clock arrival of core_clk's registers
(section 13). A two-entry skid buffer in
front of the bank gives the seam blender's beat queue a registered ready. The
packer has no other buffer. The skid buffer computes both of its possible next
counts from registers, and the late ready only selects between them. With an
adder behind ``out_tready`` the path had -79.7 ps of slack at placement, and
with the select it has +37.3 ps (run placement_gated).

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed in the next table.

=========  =======  ============================================  =============================================
Clock      Period   Source                                        Crossings
=========  =======  ============================================  =============================================
core_clk   714 ps   SoC                                           to cfg_clk timed, to npu_clk by the map FIFO
cfg_clk    1428 ps  SoC, core_clk divided by 2, edges aligned     to core_clk timed
npu_clk    1000 ps  NPU, asynchronous to both                     to core_clk by the map FIFO
=========  =======  ============================================  =============================================

cfg_clk enters on its own port. Its tree is balanced to core_clk's at the
registers that cross between them, and paths between csr and csr_core are timed
as single-cycle paths of related clocks, with no synchronizers. A coefficient
commit or read crosses as a four-phase handshake of levels. csr raises a
request level and holds it until csr_core raises the acknowledge, and a new
request waits until the acknowledge has fallen. A reset of either side then
withdraws a request rather than making one, and csr_core keeps an acknowledge
through its own reset while the request stands, so no reset can invent a
commit or fake an acknowledge. A commit takes about 9 core_clk cycles.

npu_clk reaches the core only through map_fifo, whose Gray-coded pointers
cross through one ``sync_cell`` a bit. Its memory is 16 words of 32 flip-flops
written on npu_clk. core_rst_n and npu_rst_n each reset both sides of the
FIFO, and each side clears its pointer 3 cycles into its reset, by which time
the other side is in reset too. A running side therefore never sees the other
pointer jump.

3.2 Resets
----------

Each reset pin is brought into every clock domain that it affects through a
plain two-stage synchronizer (``reset_sync``), for assertion as well as
release. The domain's control registers take the synchronizer output as a
synchronous reset, and datapath registers have none. The six synchronizers are
listed in the next table.

================  ==========  ======  ===============================================
Instance          Pin         Domain  Resets
================  ==========  ======  ===============================================
u_core_rst        core_rst_n  core    every core unit, the read side of map_fifo
u_core_rst_cfg    core_rst_n  cfg     the core reset as csr sees it, for SLVERR
u_core_rst_npu    core_rst_n  npu     npu_rx and the write side of map_fifo
u_cfg_rst         cfg_rst_n   cfg     csr
u_npu_rst         npu_rst_n   npu     npu_rx and the write side of map_fifo
u_npu_rst_core    npu_rst_n   core    the read side of map_fifo, the filling map in tile_map
================  ==========  ======  ===============================================

The first plan asserted each reset asynchronously and synchronized only its
release. A falling pin could then reach running logic of another domain at any
point of a cycle. core_rst_n could fall near a cfg_clk edge while csr decided a
commit, npu_rst_n alone could clear the core side of the map FIFO in mid-cycle,
and the ready outputs could fall in mid-cycle into the masters' flip-flops.
With both edges synchronized, every reset change arrives on an edge of the
receiving clock, each reset is an ordinary timed path in its domain, and the
crossings check sees only synchronizer outputs. Because ASAP7 has no scan
flip-flop with an asynchronous reset, the change also keeps every flip-flop
scannable. The cost is that resets act only while the clocks run and take two
or three cycles to assert. The minimum reset length of 16 ns with the clocks
running covers these cycles (*Psephite-SRU Interface*, section 9.2).

Each ready output is the AND of its register and the inverse of its domain's
synchronized resets. It changes only on a clock edge and is low whenever the
logic behind it is in reset. It falls at the second or third edge after the
pin falls, and it rises 2 edges after the synchronized release when the logic
behind it can accept. ``npu_map_ready`` is also gated by the npu-side reset of
the FIFO, which includes core_rst_n brought into the npu domain, and npu_rx
searches for a header until that reset ends. A port therefore never takes a
word into a FIFO that the other domain holds in reset.

3.3 Modes
---------

The block has two timing modes, given in the next table.

=====  ================================  ===========================================
Mode   Clocks                            scan_en
=====  ================================  ===========================================
func   at their periods                  held at 0
shift  every clock port at 10 ns         left free, to time its tree and both
                                         flip-flop inputs
=====  ================================  ===========================================

4. Sizing and throughput
========================

A lane makes 2 luma pixels a cycle on a plain tile and 1 on an ROI tile. A tile
of 32x32 output luma pixels therefore takes 512 or 1,024 cycles. Chroma, 512
pixels a tile in two 16x16 planes, runs beside the luma at one pixel a cycle
and fits inside the plain-tile time. The throughput with 40% ROI tiles is
derived in the next table.

============================  ==============  ================================================
Quantity                      Value           Derivation
============================  ==============  ================================================
ROI tiles a band              12 of 30        40% of 30
Lane cycles a band            21,504          12 x 1,024 + 18 x 512
Band time with two lanes      10,752 cycles   21,504 / 2, lanes balanced
Luma pixels a band            30,720          30 x 1,024
Throughput, two lanes         2.857 px/cycle  30,720 / 10,752
Band time at 2.85 px/cycle    10,778 cycles   30,720 / 2.85
Margin a band                 26 cycles       10,778 - 10,752
Bands a 1080-row stripe       67.5            67 bands and one of 8 rows
Lane time a stripe            725,760 cycles  67.5 x 10,752
Stripe period at 2.85         727,578 cycles  2,073,600 / 2.85, rounded down
Margin a stripe               1,818 cycles    727,578 - 725,760, stripe change included
Throughput, one lane          1.43 px/cycle   30,720 / 21,504
SoC need, eight 4K30 streams  1.42 px/cycle   8 x 3840 x 2160 x 30 / 1.4 GHz
ISP beats a band              1,440           (16 + 8) rows x 60 beats
============================  ==============  ================================================

A margin of 26 cycles a band means that tiles and bands must follow each other
without a bubble. A lane therefore takes its next tile into a register while it
works on the current one, and a lane that finishes its share of a band early
starts on the next band. One lane cannot meet the target of 2.85. Two lanes
give 2.857 pixels a cycle, twice the 1.42 that the SoC needs. Only two lanes
are rated. Three lanes were synthesized for their size only (the last table of
this section), and no bench run measures their throughput, so the plan gives
no figure for them.

The stripe change must fit in the stripe's margin of 1,818 cycles, together
with filling the lanes and the seam blender at the start and draining them at
the end. Band 0 of a stripe needs 20 luma and 10 chroma rows, about 1,900
cycles of ISP input, so the next stripe's first rows are taken into the line
buffer while the running stripe's last bands run (section 5). The lanes then
start on the next stripe two edges after the end-of-stripe beat, and its first
output beat follows that beat after 64 idle cycles.

The throughput figure is measured by the ``+test=workload`` run as follows,
and every other document refers to this rule. The run sends two stripes of
1080 rows (ROWS at its reset value) back to back, the second stripe's
start-of-stripe packet offered right behind the first stripe's last packet,
with the ISP at full rate and ``out_tready`` held high. Every band of 30 tiles
has its 12 ROI tiles in the same 12 columns. The figure is the first stripe's
2,073,600 luma pixels divided by the core_clk cycles from its first output
beat to the second stripe's first output beat, so the stripe period holds the
stripe change. The run prints ``FIGURE luma_px_per_cycle N`` and fails below
2.85, the specification's limit for that figure. Release 2.3 measured a stripe
period of 726,082 cycles, 2.8559 pixels a cycle, with the output idle for 64
cycles between the stripes. Release 2.2's design, which takes the next
stripe's first beat only after the end-of-stripe beat, measured 727,964
cycles and 1,946 idle cycles, 2.8485 pixels a cycle (run overlap).

The requirements estimated the block at 80,000 cells and its registers at
11,800. The design synthesizes to 100,506 cells at two lanes, with 27,042
registers, so the estimate is corrected to these figures. The registers are
where the estimate fell short, as the next table shows by unit for both lanes
together. The seam blender keeps the edge rows and columns of every tile of a
band and a beat queue, each lane keeps a record FIFO of finished output
records and a five-row window, and these three alone hold 14,837 registers.
The rest of the difference is gates that those registers need for loading and
selection.

======================================  =========
Unit (both lanes where per lane)        Registers
======================================  =========
Seam blender (edge rows, beat queue)    5,765
Lane output record FIFOs                4,822
Lane windows                            4,250
Lane polyphase upscalers                2,480
Line buffer                             1,507
Lane filters                            1,440
Lane chroma paths                       1,300
Other units                             5,478
Total                                   27,042
======================================  =========

The first synthesis counted cells for LANES of 1, 2 and 3 (run
synthesis_size), as the next table shows. One lane cannot meet the throughput,
and three lanes are far over the size limit, so LANES is 2. The synthesis
report fails above 110,000 cells, because the sign-off run fits the build
machine only up to about that many in one level. Two lanes first gave 113,814
cells. Synthesis now turns every enable of 64 bits or more into a clock gate,
about 180 gates besides the two lane gates, which removes the hold
multiplexers of those registers. Two lanes then gave 99,804 cells, and 100,506
once the output port bank was kept off the clock gates, because it loads on
the raw out_tready, which arrives too late for a gate's enable. No logic was added or
removed to reach a number.

=====  ==========================  =========  ====================================
Lanes  Cells                       Registers  Result
=====  ==========================  =========  ====================================
1      76,332, before gating       18,538     under the size limit, too slow
2      113,814, before gating      27,042     over the size limit
2      100,506, with gating        27,042     under the size limit
3      151,631, before gating      35,548     over the size limit
=====  ==========================  =========  ====================================

5. Line buffers
===============

The line buffers are rings, not fixed halves. The luma ring holds 40 rows of
480 pixels in 10 macros. Row r of the stripe lies in macro r mod 10 at address
60*((r/10) mod 4) + w, for word w = 0 to 59. A macro thus holds four rows in
240 of its 256 words. The chroma ring holds 20 interleaved CbCr rows in 5
macros, with row j in macro j mod 5 at address 60*((j/5) mod 4) + w. Any five
consecutive rows lie in five different macros, so one read cycle gives a window
column of five rows.

A band needs 20 luma rows, its own 16 and two above and below, and two bands in
flight need 36. isp_rx therefore writes the next band while the lanes read the
current one. isp_rx may write luma row r when r <= max(16*bands_done - 2, 0) +
39 and chroma row j when j <= max(8*bands_done - 2, 0) + 19. Here bands_done
counts the leading bands whose tiles have all retired.

The next stripe's rows start again at place 0 of each ring, and they are
taken while the running stripe finishes its last bands. Luma row q of a stripe
is read up to band floor((q+2)/16) and chroma row j up to band floor((j+2)/8).
Luma row r of the next stripe may therefore be written when r <= 39 and the
running stripe's row q in place r has q + 40 within that stripe's luma limit
above, and chroma row j when j <= 19 and the running stripe's chroma row q in
place j has q + 20 within its chroma limit. With ROWS at 1080 the ring holds rows 1040 to 1079 in places 0 to 39, so
the next stripe's first packet is taken once band 65 has ended, and its luma
rows 0 to 29 and chroma rows 0 to 13 can enter while band 67 runs. That covers
band 0 of the next stripe, which needs 20 luma and 10 chroma rows, so the
lanes take its first tiles as soon as the running stripe has ended. The
scheduler keeps such a queued stripe's taps and PLAIN from its first beat,
counts its chroma rows apart, and begins its tiles and chooses its map two
edges after the running stripe's end-of-stripe beat.

Band b needs min(16b+18, ROWS) luma rows and min(8b+10, ROWS/2) chroma rows.
The scheduler decides readiness from the chroma rows alone. Chroma row j is
written after luma rows 2j and 2j+1, in order, so the luma rows are always in
when the chroma rows are. Band b must also wait for band b-2 to finish, and
dispatch in raster order enforces this. Tile (b-1, c) goes out only after tiles
(b-2, c-1), (b-2, c) and (b-2, c+1) have retired, so every tile of band b-2 has
retired by the time tile (b, 0) is reached.

Writes and reads share the single port of each macro. Reads come first, and
writes wait in a four-entry queue until their macro is free. Lane l may request
a read in the cycles where a free-running count modulo LANES equals l. A
request is registered at the end of its cycle and drives the macro pins, the
macros are read at the next edge, and the read data is registered beside the
macros and valid in the third cycle after the request. The ISP writes only
1,440 beats a band against 10,752 cycles of band time, and the queue drains
between reads.

6. Lane pipeline
================

A lane holds one current tile and takes the next one into a register, and tiles
follow each other with no idle cycle. It works on a tile in 8 steps (4 in an
8-row band). Step s makes luma output rows 4s to 4s+3 from input rows 16b+2s
and 16b+2s+1, and chroma output rows 2s and 2s+1 of Cb and Cr from chroma row
8b+s.

The window buffers are single. They hold 5 rows of 20 luma pixels and 5 rows of
12 CbCr pairs, which is the tile's 16 pixels (8 pairs) of each row and two more
on either side. Each row is fetched as four words, and the buffers are
prefetched word by word. The sequencer releases each word at a fixed point of
the current row or step. The word of the next row or step is requested three
cycles after the release and lands three cycles after its request, which is
timed to fall after the old word's last read.

The compute pipeline from the window buffers to the lane output register has
12 stages of one cycle, as the next table shows.

========  =====================================================================
Stage     Work
========  =====================================================================
1         window column selected from the buffers
2 to 4    gradient of the pixel from its streamed columns
5         bucket and coefficient address {class, bucket, phase} to the macros
6         coefficient macro read
7         256-bit coefficient word registered, 5x5 window loaded
8         25 products as AND rows of pixel bits by taps, reduced per pixel bit
9         rows aligned by weight with bias and rounding bit, reduced to six
10        reduced to two rows
11        carry-propagate add
12        shift and clip into the record FIFO
========  =====================================================================

The requirements allow 14 cycles from line-buffer read to lane output register
for the scheduler's band timing. Because the windows are prefetched, no
scheduler rule depends on that latency. In steady state the prefetch meets the
14 cycles, because the words of a row are requested while the row before it is
still being read. The first tile after idle starts 14 cycles after its
dispatch, as the lane unit bench measures. A row fetched on demand does not
meet it, and its first pixel reaches the lane output register 15 to 16 cycles
after the request.

The 25-tap filter multiplies unsigned 8-bit pixels by signed 10-bit taps in a
Baugh-Wooley AND array. Each product row is a pixel bit ANDed with the tap, its
sign bit inverted, and one constant row takes back the offsets. The polyphase
paths use radix-4 Booth digits of their 8-bit taps. They run beside the filter,
write into the same FIFOs at stage 12, and give two luma pixels a cycle on
plain tiles and one chroma pixel a cycle on every tile.

Each lane has two record FIFOs, one of 6 luma entries of 256 bits and one of 6
chroma entries of 128 bits. A step starts only when each FIFO has room for the
4 records that the step makes, counting those in flight. Chroma records come in
the order Cb row 2s, Cr row 2s, Cb row 2s+1, Cr row 2s+1. The record port
alternates between the two FIFOs when both hold a record.

Each lane's datapath registers sit behind their own clock gate, enabled while
the sequencer, the pipeline, a window fetch or the coefficient store is busy.
Its control registers and coefficient macros stay on core_clk.

7. Seams and corners
====================

The 4-pixel tile overlap of the requirements is taken as the four output pixels
that straddle each tile edge, two from each tile, in every row or column that
crosses the edge. A true overlap of 36x36 output pixels a tile would cost 27%
more lane cycles and give 2.26 pixels a cycle with two lanes, below the 2.85
that the requirements state, so that reading is ruled out. The blend and its
order are defined in *Psephite-SRU Interface*, section 8.4.

The seam blender keeps pending edges in three 256x64 macros (768 words of 8
bytes). Their use is given in the next table.

================  =====  =====  =====  ================================================================
Slot              Count  Words  Total  Contents
================  =====  =====  =====  ================================================================
vertical seam     29     12     348    the side that arrives first, two luma columns of 32 pixels
                                       (8 words) and one column of 16 for each of Cb and Cr (4 words)
horizontal seam   30     12     360    luma rows 30 and 31 and chroma row 15 of the upper tile
corner            29     2      58     the upper blended corner pixels, 8 luma and 4 chroma bytes
total                           766    of 768 words
================  =====  =====  =====  ================================================================

Vertical slot c, between tile columns c and c+1, keeps whichever side arrives
first, with a valid bit for each group of rows (four luma rows of two pixels,
or four chroma rows of Cb and Cr, one word each), and blends each group when
the other side's group arrives. Either side may come first, because an ROI tile
can finish long after its plain right-hand neighbour. The scheduler starts tile
(b+1, c) only after tiles (b, c-1), (b, c) and (b, c+1) have retired, so band
b+1 never writes a slot before band b's seam in it is complete. Horizontal slot
c keeps the lower rows of tile (b, c) until tile (b+1, c) sends its rows 0 and
1 (chroma row 0), which the scheduler guarantees come later.

A corner, where four tiles meet, is blended vertically first and horizontally
second. Its upper pixels are blended vertically when vertical seam c of band b
blends rows 30 and 31. Their 12 bytes (rows 30 and 31 at the four corner
columns, and chroma row 15 at the two corner columns of Cb and Cr) wait in
corner slot c until vertical seam c of band b+1 blends its rows 0 and 1, and
the horizontal blend then takes them. Without the corner slots a corner had no
defined result, and its data was overwritten when the lower tile reused the
horizontal slot.

Records enter the seam blender from the lanes in round robin, through a
two-entry queue so that every lane's ready comes from a register. Pixels that
lie in no seam zone leave at once as beats, at most two beats for a 32-pixel
luma row. Blended seam and corner pixels leave as small beats of 4 luma or 2
chroma pixels of one row, about 160 beats for a full tile. Every beat passes
through an 8-entry beat queue with credits at the end of the blend pipeline.
The pipeline takes seven cycles from issue to queue, and an entry freed by a
pop is lent to the issue stage in the same cycle, so eight entries keep one
beat a cycle flowing. A tile retires 8 cycles after its last operation, once
every write of the tile has reached the strips. Edges on the stripe border
leave unblended once their tile is done. After all 30*TR tiles of a stripe have
retired and every pending beat has gone, the seam blender sends the
end-of-stripe beat. An assertion checks that no slot group is written while it
holds valid data.

A frame of 1080 rows has 67 full bands and a last band of 8 rows, whose tiles
are 16x8 and take 256 or 512 cycles. Padding that band to full tiles would cost
5,376 cycles a stripe against its margin of 1,818 cycles (section 4).

8. Tile maps and coefficients
=============================

tile_map keeps two map slots in four 256x64 macros (1,024 words). Slot 0 takes
words 0 to 509 and slot 1 words 512 to 1,021. Map word n goes into bits 32*(n
mod 2)+31 to 32*(n mod 2) of 64-bit word n/2 of its slot. The 1,020 words of a
full map fill 510 macro words. Address a lies in macro a/256 at a mod 256.
Entry reads for the scheduler take priority over map writes, and an entry
returns 6 cycles after its request. The map rules and their counters are given
in *Psephite-SRU Interface*, section 5.3. Every map carries its stream and a
4-bit frame number, matched with ``isp_tuser``. A late map is therefore dropped
rather than applied to the next frame of its stream.

Each lane's coefficient store holds 256 words of 256 bits in two 256x128
macros, half 0 holding bits 127:0. A commit writes the staged word into every
lane in one core_clk cycle, and csr accepts it only while RUN is 0 and no
stripe is in progress, which keeps the words of a stripe unchanged inside it.
From release 1.1, RUN at 0 also closes an ISP port that is open between
stripes, so a stripe never starts during a load (*Psephite-SRU Interface*,
section 4.2). A
commit or read-back caught by a core reset is answered OKAY if it completed
and SLVERR otherwise, and a commit writes either every lane or none (section
3.1). A cfg reset abandons it without a response. The polyphase taps are
registers that the scheduler takes at each stripe start.

9. Floorplan
============

9.1 Outline and sizes
---------------------

The outline is a rectangle of 1.6:1 with the long side east-west, at 60%
starting utilization, and it is fixed at RTL freeze. Its core area is the
synthesized cell area with 0.0729 um2 added for the scan swap of each
register, plus the macro area, divided by 0.60. The core height is rounded to
a pair of 0.54 um rows and the width to the 0.054 um site. The floorplan
computes the outline from each netlist, and the next table gives the sizes of
run placement_gated with the netlist of run synthesis_size.

=================================  ============================  ======================================
Item                               Value                         Derivation
=================================  ============================  ======================================
Cells, synthesized                 100,506                       LANES = 2, run signoff_first
Cells, synthesis report limit      110,000                       fails above it
Cells, locked ceiling              160,000                       the specification's
Registers                          27,042                        run synthesis_size
SRAM macros                        26                            10 + 5 + 4 + 3 + 2 x LANES
Macro area                         21,067 um2                    22 x 702.24 + 4 x 1,404.48
Core                               322.0 x 201.4 um              run placement_gated
Core area                          64,851 um2                    322.0 x 201.4
Aspect ratio                       1.60                          322.0 / 201.4
Die                                324.2 x 203.6 um              core and a 1.08 um margin
Utilization at floorplan           60.0%                         run placement_gated
Cells, placed                      107,725                       run placement_gated
Cell area, placed                  18,538.9 um2                  run placement_gated, without macros
=================================  ============================  ======================================

The macros are listed in the next table, with the sizes of the kit's abstracts.
Their pins lie on M4 along one long edge (west in R0), their supply stripes run
east-west on M4, and they block M1 to M4. On the site grid a macro column is
16.74 um wide.

===================  ===========  =====  ==============  ==========
Group                Macro        Count  Size (um)       Area (um2)
===================  ===========  =====  ==============  ==========
luma line buffer     256x64       10     16.72 x 42.00   7,022
chroma line buffer   256x64       5      16.72 x 42.00   3,511
tile map             256x64       4      16.72 x 42.00   2,809
seam strips          256x64       3      16.72 x 42.00   2,107
coefficient stores   256x128      4      16.72 x 84.00   5,618
total                             26                     21,067
===================  ===========  =====  ==============  ==========

9.2 Macro placement
-------------------

Only the orientations R0, MX, MY and R180 are used. A macro turned by 90
degrees (R90, R270 and their mirrors) is not allowed in a FinFET process,
because the fins of every device must run in one direction. Every macro
therefore stands upright, with its long side north-south. The macros are placed
by script from each unit's query, with a halo of 2 um and soft blockages over
the channel mouths, as the next table gives. Every channel is 12 um wide.

+--------------------+------------------------------------------------+------------------------+
| Group              | Place                                          | Orientation            |
+====================+================================================+========================+
| Line buffers and   | A spine of 9 columns of two macros, 88 um      | Even columns R0 above  |
| seam strips (18)   | tall, centred in the core height and starting  | and MX below (pins     |
|                    | east of the west channel. Columns 0 to 4 hold  | west), odd columns MY  |
|                    | the luma ring, 5 to 7 the chroma ring, and 7   | above and R180 below   |
|                    | and 8 the seam strips. The columns stand in    | (pins east)            |
|                    | back-to-back pairs, and their pins face the    |                        |
|                    | channels between the pairs, which hold the     |                        |
|                    | read registers.                                |                        |
+--------------------+------------------------------------------------+------------------------+
| Coefficient stores | The east end, in two upright columns of two    | R0 for lane 0, MX for  |
| (4)                | macros, 172 um tall and centred in the core    | lane 1 (pins west)     |
|                    | height. Half 0 of the word is the west column, |                        |
|                    | and lane 0 stands above lane 1. A channel lies |                        |
|                    | between the columns, and a strip as wide east  |                        |
|                    | of them holds the port register bank.          |                        |
+--------------------+------------------------------------------------+------------------------+
| Tile map (4)       | One row along the south edge under the west    | R0, MY, R0, MY (two    |
|                    | end of the spine, beside the NPU pins, with a  | back-to-back pairs)    |
|                    | channel between its two pairs.                 |                        |
+--------------------+------------------------------------------------+------------------------+

The coefficient macros stood turned at the outer die edges in the first plan.
They now stand upright at the east end, and both columns face west toward the
filter arrays. The word of half 1 crosses the half 0 column on M6. The zones
were recomputed for this change at the first placement, and they are given
below for the outline of run placement_gated.

9.3 Zones
---------

The zones are given in the next table for the 322.0 by 201.4 um core, with x
from the west edge and y from the south edge of the die. The core starts 1.1
um inside the die. No unit is fenced to its zone.

+--------------------+------------------------+------------------------------------------------+
| Zone               | Extent (um)            | Contents                                       |
+====================+========================+================================================+
| West channel       | x 1.1 to 13.1,         | wiring from the ISP and NPU pins, the ring     |
|                    | y 57.8 to 145.8        | write bus, the read registers of column 0      |
+--------------------+------------------------+------------------------------------------------+
| Spine              | x 13.1 to 212.0,       | 18 macros in 9 columns, 4 channels with the    |
|                    | y 57.8 to 145.8        | read registers and the seam-strip ports        |
+--------------------+------------------------+------------------------------------------------+
| North strip        | x 1.1 to 212.0,        | isp_rx at the west pins, lane 0, csr under the |
|                    | y 145.8 to 202.5       | north pins                                     |
+--------------------+------------------------+------------------------------------------------+
| South strip        | x 1.1 to 212.0,        | npu_rx and the map FIFO beside the NPU pins,   |
|                    | y 1.1 to 57.8          | tile_map with its macros at x 13.1 to 92.1 and |
|                    |                        | y 1.1 to 43.1, lane 1, scan pins               |
+--------------------+------------------------+------------------------------------------------+
| Filter arrays      | x 212.0 to 265.5,      | the filter arrays of both lanes                |
|                    | y 1.1 to 202.5         |                                                |
+--------------------+------------------------+------------------------------------------------+
| Coefficient        | x 265.5 to 311.0,      | 4 coefficient macros, lane 0 at y 103.8 to     |
| columns            | y 15.8 to 187.8        | 187.8, the read channel at x 282.3 to 294.3    |
+--------------------+------------------------+------------------------------------------------+
| Output strip       | x 311.0 to 323.1,      | packer with its port register bank at the east |
|                    | y 1.1 to 202.5         | pins                                           |
+--------------------+------------------------+------------------------------------------------+

9.4 Heights and widths
----------------------

The heights through the spine add up as the next table shows.

=============  =================  ==============================================
Item           Height             Derivation
=============  =================  ==============================================
South strip    56.7 um            (201.4 - 88.0) / 2, the spine being centred
Spine          88.0 um            two 42 um macros and a 4 um gap of two halos
North strip    56.7 um            as the south strip
Total          201.4 um           core height, run placement_gated
=============  =================  ==============================================

The tile-map macros stand 42 um tall on the south edge of the core. With their
halo and the spine's, 10.7 um of rows remain between them and the spine.

At the east end the coefficient columns set the height, as the next table
shows.

=============================  =================  ================================
Item                           Height             Derivation
=============================  =================  ================================
Lane 0 coefficient macros      84.0 um            one 256x128 macro a column
Gap                            4.0 um             two 2 um halos
Lane 1 coefficient macros      84.0 um            one 256x128 macro a column
Total                          172.0 um           at most the core height less 4
Free at 201.4 um               29.4 um            14.7 um above and below
=============================  =================  ================================

The widths through the spine add up as the next table shows.

=====================================  ===================  ===============================
Item                                   Width                Derivation
=====================================  ===================  ===============================
West channel                           12.04 um             12 um rounded up to 223 sites
Spine                                  198.83 um            9 x 16.74 + 4 x 12.042
Filter arrays                          53.57 um             rest of the core width
Coefficient column, half 0             16.74 um             one macro column
Read channel                           12.04 um             as the west channel
Coefficient column, half 1             16.74 um             one macro column
Output strip                           12.04 um             as the west channel
Total                                  322.00 um            core width, run placement_gated
=====================================  ===================  ===============================

The macros and channels take 268.43 um of the width and 172 um of the height,
and the filter arrays get the rest of the width. The floorplan stops with an
error when the coefficient columns would reach the spine or would not fit the
core height.

10. Pins
========

The pins are placed by edge as the next table shows. Signal pins on the west
and east edges lie on M4, and those on the north and south edges on M5. M7
carries only the power pins (section 12).

=====  ====================================================================  ====
Edge   Ports                                                                 Pins
=====  ====================================================================  ====
west   ISP stream (77), NPU link (34), npu_clk, npu_rst_n                    113
north  AXI4-Lite (106), core_clk, cfg_clk, core_rst_n, cfg_rst_n             110
east   output stream                                                         180
south  scan_en, scan_in, scan_out                                            33
total                                                                        436
=====  ====================================================================  ====

core_clk enters at the middle of the north edge, with cfg_clk beside it at
51.5% of the edge. ``out_tready`` is placed first, at the middle of the east edge, and the
other output stream pins take the span from 35% to 65% of that edge around it,
so that the port register bank stands in one short column beside them. Every
port but the three clocks has a buffer of its own at its pin.

11. Layers and tracks
=====================

11.1 Seven-layer set-up
-----------------------

The product drops M8 and M9 to save four masks. The set-up is derived by script
from the installed kit at build time, as a technology LEF, layer RC, routing
layers and a layer map. The script removes M8, M9, V7 and V8, and with them V9
and the pad layer that stand on M9, and changes nothing else, so the kit's DRC
and LVS decks apply as they are. Signals route on M2 to M7, clocks on M4 to M7,
and M1 carries only cell pins and rails. No signal, clock or supply shape lies
above M7, and the GDS holds nothing on V7, M8, V8 or M9.

11.2 Tracks
-----------

The routing layers alternate in direction. The track capacity of each layer
over the 322.0 by 201.4 um core of run placement_gated is given in the next
table. A strap share is the fraction of tracks that the power grid may take,
at the ceiling of 20% for M5 to M7, and the global-route derating is the
capacity that the router keeps free on each layer.

=====  ==========  =====  ==========  ======  ======  ========  =============
Layer  Direction   Pitch  Span        Tracks  Straps  Derating  Usable
=====  ==========  =====  ==========  ======  ======  ========  =============
M1     vertical    36 nm  322.0 um    8,944   rails   n/a       0
M2     horizontal  36 nm  201.4 um    5,594   13%     45%       2,666
M3     vertical    36 nm  322.0 um    8,944   0%      30%       6,260
M4     horizontal  48 nm  201.4 um    4,195   0%      25%       3,146
M5     vertical    48 nm  322.0 um    6,708   20%     20%       4,293
M6     horizontal  64 nm  201.4 um    3,146   20%     20%       2,013
M7     vertical    64 nm  322.0 um    5,031   20%     15%       3,421
=====  ==========  =====  ==========  ======  ======  ========  =============

The tracks are the span divided by the pitch. The M2 share is one follow-pin
rail in every 0.27 um row, which is one track in 7.5. The straps as built take
far less than the ceiling (section 12). The macros block M1 to M4, so a bus
leaves a macro column north or south on M5 and M7 and crosses a macro
east-west only on M6. The main buses are checked against the tracks that they
may use in the next table.

+--------------------------------+--------+------------------------+------------+--------+
| Bus                            | Bits   | Layers and span        | Usable     | Share  |
+================================+========+========================+============+========+
| Window reads and requests,     | 1,077  | M5 and M7 over the     | 4,762      | 23%    |
| spine channels to one lane     |        | spine width of 198.8   |            |        |
|                                |        | um                     |            |        |
+--------------------------------+--------+------------------------+------------+--------+
| Pins of one lane's half 1      | 446    | M6 over 84 um          | 839        | 53%    |
| coefficient macro (266), and   |        |                        |            |        |
| at worst every beat to the     |        |                        |            |        |
| port register bank (180),      |        |                        |            |        |
| across the half 0 column       |        |                        |            |        |
+--------------------------------+--------+------------------------+------------+--------+

A window read carries 640 luma and 320 chroma bits from the macros and 117 bits
of request back to the macros. A 256x128 macro has 128 bits of write data, 128
of read data, 8 of address and 2 controls. A beat is 178 bits with its valid
and ready beside it. Global routing at placement left 11 gcell edges over the
adjusted capacity, at most 3 horizontal tracks over and none vertical (run
placement_gated).

12. Power grid
==============

The grid uses M1 and M2 follow-pin rails in every row, vertical straps on M5
and M7, and horizontal straps on M6. M3 and M4 carry no straps. Straps take at
most 20% of the tracks on each of M4 to M7. The M7 straps run the full core
height and are the block's power pins, where the chip grid connects, because
the chip grid also ends on M7. The macros' M4 supply stripes run east-west in
every allowed orientation and connect to the M5 straps above them. One macro
grid serves every macro.

The straps are set in the next table. The gap lies between a VDD and a VSS
strap, and the pitch runs from one VDD strap to the next. As built the straps
take 6.2% of the M5 tracks, 6.6% of M6 and 5.6% of M7 (run first_placement).

=====  ==========  ==========  ==========  ===========
Layer  Width (um)  Gap (um)    Pitch (um)  Offset (um)
=====  ==========  ==========  ==========  ===========
M5     0.120       0.072       5.40        1.00
M6     0.288       0.096       10.80       2.00
M7     0.544       0.160       21.60       4.00
=====  ==========  ==========  ==========  ===========

Static IR drop must stay within 3% per rail, the specification's limit. It is
computed with the activity of the ``+test=workload`` run and with 1.5 mW per
256x64 macro and 2.8 mW per 256x128 macro, which sign-off adds to the macros'
Liberty power. The power figures are given in the next table. The rows marked
for a run are filled from that run and from sign-off.

====================  ===============  =====================================
Item                  Power            Derivation
====================  ===============  =====================================
22 macros of 256x64   33.0 mW          22 x 1.5
4 macros of 256x128   11.2 mW          4 x 2.8
Cells                 from the run     workload activity
Worst drop, VDD       from the run     limit 3%
Worst drop, VSS       from the run     limit 3%
====================  ===============  =====================================

13. Clock trees
===============

The core_clk tree starts at its north pin and is built with a bounded skew. The
SRAM clock pins hang on the register tree. cfg_clk enters beside core_clk and
is delayed to core_clk's insertion delay at the registers that cross. npu_clk
enters on the west edge with its interface and serves npu_rx and the write side
of the map FIFO. Each lane's datapath has its own clock gate (section 6).
Synthesis turns every register enable of 64 bits or more into a clock gate,
which adds about 180 gates to the clock trees besides the two lane gates. The
trees are built from SLVT buffers, which keep core_clk's mean latency at SS
near 250 ps. The packer's registers then get small buffers in front of their
leaves, one for every 12 registers, until they are clocked about 20 ps after
that mean. ``out_tready``'s budget counts from the mean, so the bank gains that
time, and no leaf is aimed past 32 ps, within the specification's
port-register limit of 35.7 ps (run closure_out_tready). Clock gates are not
copied beside the leaves, because the copies left the equivalence proof
without an answer.

14. Cells, Vt and scan
======================

Cells come from the LVT and SLVT libraries. SLVT cells are at most 32% of all
cells, the specification's limit, and LVT is unrestricted. SLVT takes 7,428 of
the 100,506 synthesized cells (run signoff_first) and 8,699 of the 107,725
placed cells, 8.1% (run placement_gated). After the ECO stage of the closing
layout SLVT takes 11.3% of the cells (run closure_out_tready). Figures that depend on SRAM timing
are estimates, because the SRAM models are typical only.

Scan flip-flops replace every functional flip-flop after the floorplan, and the
chains are stitched by location after a first global placement. The core_clk
domain holds nearly every register, so it takes every chain but one for each
of the two small domains. The chains are divided by flip-flop count to give
every chain about the same length within its domain, as the next table shows
(run placement_gated). No chain mixes domains or ends on the first stage of a
synchronizer. ``scan_en`` gets a buffer tree and also drives the test enable
of every clock gate, the two lane gates and those that synthesis inferred.

========  ===========  ==================================  ===================
Domain    Chains       Scan ports                          Length
========  ===========  ==================================  ===================
core_clk  14           scan_in[13:0], scan_out[13:0]       1,851 to 1,852
cfg_clk   1            scan_in[14], scan_out[14]           517
npu_clk   1            scan_in[15], scan_out[15]           608
========  ===========  ==================================  ===================

No run recorded so far shows how the test enables of the clock gates that
synthesis infers are connected. The scan shift simulation through every chain
is the check for them.

15. Verification
================

A bit-exact reference model in Python produces the expected output for each
case in ``tests/cases``. The self-checking testbench is written from
*Psephite-SRU Interface* by someone other than the RTL author, and its runs are
listed in the next table.

+----------------------+------------------------------------------------------------------+
| Run                  | Covers                                                           |
+======================+==================================================================+
| +test=basic          | ordinary traffic, one stripe with a full map of about 40% ROI    |
|                      | tiles in every class, random coefficients, then about 70% ROI    |
|                      | tiles with and without PLAIN and the PLAIN 0xC figure over the   |
|                      | stripe period of two 1080-row stripes (section 4)                |
+----------------------+------------------------------------------------------------------+
| +test=backpressure   | out_tready random in every cycle and gaps on the ISP stream,     |
|                      | every beat taken once                                            |
+----------------------+------------------------------------------------------------------+
| +test=seams          | seams whose right or lower tile finishes first, and the corners, |
|                      | against the model                                                |
+----------------------+------------------------------------------------------------------+
| +test=short_band     | the 8-row last band, stripe 3 of a frame                         |
+----------------------+------------------------------------------------------------------+
| +test=maps           | map life and the four map counters, a dropped frame, a map of    |
|                      | another stream, extra words, a map cut short                     |
+----------------------+------------------------------------------------------------------+
| +test=reset_core     | core_rst_n alone in mid-traffic at 16 ns, valid held across the  |
|                      | edge, an access in the first cycle after it                      |
+----------------------+------------------------------------------------------------------+
| +test=reset_cfg      | cfg_rst_n alone in the same way, including during a coefficient  |
|                      | commit                                                           |
+----------------------+------------------------------------------------------------------+
| +test=reset_npu      | npu_rst_n alone in the same way, including in mid-map            |
+----------------------+------------------------------------------------------------------+
| +test=reset_all      | all resets together at 16 ns from a random point of traffic      |
+----------------------+------------------------------------------------------------------+
| +test=coef           | coefficient load, read-back and use, and a commit during traffic |
|                      | that gets SLVERR                                                 |
+----------------------+------------------------------------------------------------------+
| +test=workload       | two 1080-row stripes back to back with the same 12 ROI columns   |
|                      | in every band, the throughput figure over the stripe period      |
|                      | (section 4), register writes while the second stripe is queued,  |
|                      | and the activity for power                                       |
+----------------------+------------------------------------------------------------------+
| +test=axi            | register map, access rules, AW and W order, a read with a write, |
|                      | every SLVERR case                                                |
+----------------------+------------------------------------------------------------------+

The reset runs place the reset in each cycle of a transfer between clocks. Each
assertion in the RTL is disabled until the reset of its clock domain has been
asserted once. All runs also pass from a random start state of the design, with
the assertions enabled.

Each unit with its own hazards also has a unit bench in ``tests/unit``, as the
next table lists.

================  ============================================================
Bench             Unit
================  ============================================================
csr_tb            csr and csr_core, the coefficient handshake across resets
input_tb          isp_rx and the line-buffer rings
map_tb            npu_rx, map_fifo and tile_map
scheduler_tb      tile_scheduler
lane_tb           one lane against the reference model
seam_tb           seam_blender and the packer
packer_tb         the packer and its skid buffer
================  ============================================================

A scan shift simulation runs through every chain, and a short four-state
simulation checks that no control output is unknown after reset. The floorplan
check (``scripts/check_floorplan.py``), the crossings check and global routing
cover the rest of the plan, as *Psephite-SRU Design Review* lists.

16. Compact derivative (release 2.0)
====================================

The compact derivative is release 1.1's design on a smaller outline, with
spare cells for metal-only changes. Its source is the frozen RTL with the
patch in ``eco/``, synthesized into the same netlist as release 1.1's patched
synthesis. Top, clocks, modes, ports, pin sides and order, memories and
budgets are those of the base. It is laid out anew, with its own floorplan,
grid, clock trees and routing, from ``flow/settings_compact.tcl``, which reads
the base's settings and changes only those named in this section. Releases 1.0
and 1.1 are built from their own settings as before.

16.1 Outline
------------

The outline follows the base's formula (section 9.1) at 70% starting
utilization, with the spare cells counted as cells. The sizes are given in the
next table, from the floorplan report of the patched netlist.

=================================  ============================  ======================================
Item                               Value                         Derivation
=================================  ============================  ======================================
Cells as synthesized               15,933.5 um2                  patched netlist
Registers                          27,043                        patched netlist
Scan swap                          1,971.4 um2                   27,043 x 0.0729
Spare cells                        238.9 um2                     145 clusters of 1.6475 um2
Macros                             21,067.2 um2                  section 9.1
Core area                          56,016 um2                    39,211.3 / 0.70
Core                               299.808 x 186.84 um           346 row pairs, 5,552 sites
Aspect ratio                       1.605                         299.808 / 186.84
Die                                301.968 x 189.0 um            core and a 1.08 um margin
Die area                           57,072 um2                    base 66,103 um2, 13.7% less
Rows outside macros and halos      29,344 um2                    floorplan DEF
=================================  ============================  ======================================

The base figures in this section are those of the frozen outline, core
322.542 x 201.42 um and die 324.702 x 203.58 um (66,103 um2), as the base's
floorplan report gives them, and not those of the earlier outline of section
9.1. The outline is fixed in the settings once derived. The base's placed cells
(18,583 um2 in the closing layout's placement, run closure_out_tready) and the
spares take 64% of the rows at placement, against 48.5% in the base.

The derivative is signed off by its own configuration,
``signoff/sru_compact.toml``, with the specification's limits of the base but
for the base's die area, and one goal of its own: the die area at most that of
this outline, 57,072 um2. The floorplan and scan check reads the derivative's
settings, so it holds the floorplan to 70% starting utilization.

16.2 Heights and widths
-----------------------

The heights through the spine add up as the next table shows.

=============  =================  ==============================================
Item           Height             Derivation
=============  =================  ==============================================
South strip    49.42 um           (186.84 - 88.0) / 2, the spine being centred
Spine          88.0 um            as in the base
North strip    49.42 um           as the south strip
Total          186.84 um          core height
=============  =================  ==============================================

The tile-map macros stand 42 um tall on the south edge of the core, so 3.4 um
of rows remain between their halo and the spine's, against 10.7 um in the
base. The coefficient columns are 172 um tall, which leaves 14.84 um of the
core height, 7.42 um above and below.

The width falls by 22.73 um, from 322.54 to 299.81 um. The channels in front of the memory pins narrow
from 12.04 to 9.72 um (180 sites), because the channels were the sparsest
zones of the base's placement, and the filter zone gives up the rest. The
widths are compared in the next table, with the base's placed cell area in
each zone and the density that it gives on the rows of the new outline.

=================================  ========  ========  ===========  ==========  ==========
Zone                               Base      Compact   Base cells   Density,    Density,
                                   (um)      (um)      (um2)        base        compact
=================================  ========  ========  ===========  ==========  ==========
West channel                       12.04     9.72      626          31%         43%
Spine (4 channels of read regs)    201.53    192.24    1,405        50%         70%
North strip (lane 0)               201.53    192.24    5,507        50%         60%
South strip (lane 1, tile map)     201.53    192.24    3,806        52%         70%
Filter arrays                      51.41     44.93     6,080        64%         80%
Coefficient columns and channel    45.52     43.20     584          21%         36%
Output strip                       12.04     9.72      575          28%         40%
Total                              322.54    299.81    18,583       48.5%       64%
=================================  ========  ========  ===========  ==========  ==========

The spine holds 9 macro columns of 16.74 um, 4 channels and 5 back-to-back
gaps of 0.54 um, which section 9.4 leaves out (9 x 16.74 + 4 x 9.72 + 5 x
0.54 = 192.24 um). A zone's density is its cells over its rows, with the 2 um
halos taken off.
The strips span the spine's width, and the south strip loses about 3,650 um2
to the tile maps and their halos. No unit is fenced, so the filter arrays and
lane 1, the densest zones, can spill into the north strip, which has room. The spine channels rise to 70%, because their read registers
must stand at the macro pins, and their mouths keep the soft blockages of the
base. The global route at placement judges both.

16.3 Macros and pins
--------------------

Macros and pins are placed by the base's scripts (sections 9.2 and 10) with
the narrower channel, so the zones keep their order: the spine of two-high
columns with the seam strips at its east end, a lane on each side, the
coefficient columns and the packer at the east, and the tile maps at the
south-west by the NPU pins. The macros and their places are listed in the
floorplan report. The pins keep their edges and their shares of each edge, as
the next table shows for the shorter edges.

=====  =====================  ======  ====================  ==========================
Edge   Ports                  Pins    Span (um)             Pitch needed
=====  =====================  ======  ====================  ==========================
west   ISP stream             77      94.5 to 179.6         77 x 2 x 48 nm = 7.4 um
west   NPU link               34      9.5 to 75.6           3.3 um
north  AXI4-Lite              106     45.3 to 138.9         106 x 2 x 48 nm = 10.2 um
east   output stream          180     66.2 to 122.9         17.3 um
south  scan ports             33      30.2 to 271.8         3.2 um
=====  =====================  ======  ====================  ==========================

16.4 Tracks
-----------

The track capacity over the 299.8 by 186.84 um core is given in the next table,
with the base's strap ceiling and derating (section 11.2).

=====  ==========  =====  ==========  ======  ======  ========  ======  =========
Layer  Direction   Pitch  Span        Tracks  Straps  Derating  Usable  Base
=====  ==========  =====  ==========  ======  ======  ========  ======  =========
M2     horizontal  36 nm  186.84 um   5,190   13%     45%       2,483   2,666
M3     vertical    36 nm  299.81 um   8,328   0%      30%       5,830   6,260
M4     horizontal  48 nm  186.84 um   3,892   0%      25%       2,919   3,146
M5     vertical    48 nm  299.81 um   6,246   20%     20%       3,997   4,293
M6     horizontal  64 nm  186.84 um   2,919   20%     20%       1,868   2,013
M7     vertical    64 nm  299.81 um   4,684   20%     15%       3,185   3,421
=====  ==========  =====  ==========  ======  ======  ========  ======  =========

The main buses against their tracks are given in the next table.

=============================================  =====  =================  ======  =====
Bus                                            Bits   Layers and span    Usable  Share
=============================================  =====  =================  ======  =====
Window reads and requests, spine to one lane   1,077  M5, M7 over 192.2  4,606   23%
Half 1 coefficient pins and port beats         446    M6 over 84 um      840     53%
=============================================  =====  =================  ======  =====

The buses keep their shares of the base, since the spine narrows only by its
channels and the macros keep their height. In total, the base's global route at
placement asked for 22.3% of the adjusted capacity (1,676,900 of 7,530,856
gcell tracks, run closure_out_tready) and 1.21 m of wire. At the
same wire length over 14% less area the demand rises to about 26%, which the
global route at placement must confirm with no overflow.

16.5 Power grid
---------------

The grid keeps the base's straps (section 12), which take 6.3% of the M5
tracks, 6.8% of M6 and 5.7% of M7 on the new outline, as the grid stage
reports. The power stays about that of the base, 207.7 mW at the workload
(release 1.1's sign-off run), on 14% less core area, so the current density
rises by about 16% on average. The base's drop was 1.77% on VDD and 1.69% on
VSS with the grid fed from its M7 straps. The worst drop follows the local
current density, which rises most in the spine channels, by 1.40 times (50%
to 70% of their rows). Scaled by that, the drop is at most about 2.5% on VDD
and 2.4% on VSS, within the limit of 3%. The straps are not changed, because a denser grid would
take signal tracks where the demand rises. The sign-off run measures the drop.

16.6 Clock trees
----------------

The trees are built as in the base (section 13): core_clk from its north pin
with SLVT buffers and a bounded skew, the SRAM clock pins on the register tree,
cfg_clk delayed to core_clk at the crossing registers, and the packer's
registers clocked about 22 ps after the mean and no leaf past 32 ps. The spare
flip-flops join the core_clk tree as 145 more sinks among 27,043.

16.7 Spare cells
----------------

A spare cluster holds the cells that a small functional change needs, such as
release 1.1's patch of about 50 gates and one register near the register unit
(run eco1). The cells of one cluster are listed in the next table. All are LVT
and of sizes that synthesis may use.

=====================  ======  ==========================================
Cell                   Count   Use
=====================  ======  ==========================================
NAND2x1                2       any gate with an inverter
NOR2x1                 2       any gate with an inverter
INVx1                  2       polarity
AOI21x1, AOI22x1       1 each  and-or cones
OAI21x1, OAI22x1       1 each  or-and cones
XOR2x2                 1       compares and parity
BUFx2                  1       a buffer for a longer wire
SDFHx1                 1       a register with its clock
TIELOx1                2       ties the inputs low, one a row
=====================  ======  ==========================================

A cluster has 13 spare cells and two tie cells on two rows, 3.19 by 0.54 um.
Clusters stand on a regular grid of 21.6 by 16.2 um over the rows, and three
more inside every spine channel, in the west channel, the coefficient read
channel and the output strip, spaced at most 30 um along each. Any sampled row
point that is then still more than 20 um from a cluster gets a cluster of its
own, so that every row has a cluster within 25 um (Manhattan). The first spare
stage on this outline placed 111 clusters on the grid, 32 in channels and 2 to
fill, 145 in all, which is 1,885 spare cells, 1.35% of the base's 139,926
placed cells, against the required 1,400.

The spares are created after global placement and fixed before detailed
placement, named ``spare_<cluster>_<index>``. Every input but a register's
clock is tied low through the tie cell of its row, and no output is connected.
The spare gates and the tie nets are dont_touch. The spare registers are
clocked by core_clk from the port, are not dont_touch, so that the tree
builder balances them, and stay off the scan chains: stitching leaves out
``spare_*`` by name. Their effects on the checks are given in the next table.

===================  ==========================================================
Check                Effect of the spares
===================  ==========================================================
Scan                 16 chains as in the base, without the spares. The scan
                     check leaves out ``spare_*`` and still fails on any other
                     flip-flop off a chain.
Equivalence          the spares drive nothing, so no output or register of the
                     design depends on them
Gate simulation      spare registers hold unknown values from start, which
                     reach no output
Constrained check    the spare registers are clocked, and their inputs are
                     constant
LVS                  each spare is a cell on its tie net and the supplies,
                     with its outputs open
===================  ==========================================================

Within 25 um of a point stand four or five clusters, which hold 44 to 55
gates and four or five registers. A change of about 50 gates, as release 1.1's
patch, is therefore the largest that one region can take in metal alone, and
a larger one uses clusters further away. Every spare register is clocked by
core_clk. A change that needs a register on cfg_clk or npu_clk (517 and 608
registers) must move a spare register's clock connection to a leaf of that
tree in metal, with the skew that gives, or use base cells.

A spare that a metal-only change puts to use drives a load, so the spare check
fails on it, and the change's own configuration must list it. Such a register
stays off the chains, because a metal-only change does not stitch.

The project's spare check counts the spares, their reach, their tie-offs,
their open outputs and that none is on a chain, on the placed DEF in CI and on
the final DEF in ``make signoff``.

16.8 Build and CI time
----------------------

CI runs the patched synthesis (about 15 s), the derivative through placement,
the floorplan and scan check and the spare check on its placed DEF, and the
early sign-off of the placed layout, beside 1.0's flow. Placement of the base
took about one minute and its early sign-off a few, so CI is expected to stay
within the 30-minute aim (the last landing took 1,119 s). The derivative's
routing is judged by the global route at placement in CI, and is run through
detailed routing only in ``make signoff``. ``make signoff`` adds the derivative's clock trees,
routing, repair, GDS, checks and equivalence proof, and signs off the
derivative.

17. Metal-only change (release 2.1)
===================================

Release 2.1 adds CTRL.PLAIN (*Psephite-SRU Interface*, sections 7.2, 8.1 and
10.2) to release 2.0 in the metal and via layers alone, so that only the masks
of the lower metals and their vias are made again. Its source is 1.0's RTL
with ``eco/rtl.patch`` and then ``eco/eco2/rtl.patch`` applied to a copy, and
its bench is patched in the same order. The twice-patched RTL is synthesized
as a reference netlist, which the equivalence check compares with the final
netlist. The layout starts from 2.0's final routed database as ``make``
rebuilds it. Every base-layer shape, the pins, the outline, the clock tree and
every wire and via on M5 to M7 and V4 to V6 stay as they are. Only listed
spare cells change their connections, and only nets on M1 to M4 change their
wires. No cell is added, removed, moved or resized, and no repair command runs.

17.1 Logic
----------

The change holds eight registers and 47 gates, as the next table gives. The
RTL patch describes the same registers, so that equivalence compares like
with like.

=====================  =========  ==================================================
Part                   Cells      Function
=====================  =========  ==================================================
PLAIN registers        4 + 11     core_clk registers beside csr, loaded from csr's
                                  registered response state (write_state at
                                  RESPOND, bresp OKAY, wr_addr at CTRL), cleared
                                  synchronously by the cfg domain's synchronized
                                  reset
Read values            16         CTRL's bits 7:4 read PLAIN, and ID's bits 1:0
                                  read 2 in place of 1
Spine crossing         8          a buffer at each end of the third spine channel
                                  on each of the four PLAIN nets
Stripe-start copies    4 + 5      core_clk registers beside the scheduler, loaded
                                  at stripe start and cleared by core reset
ROI flag               7          the head entry's flag AND NOT the copy of its
                                  class, into tile_roi
=====================  =========  ==================================================

A PLAIN register loads one core_clk edge after ``axil_bvalid`` rises, because
its load term is the response state that rises with ``axil_bvalid``. A read
answered at that edge therefore still returns the old value (review row F1).
A spare register has no reset pin, so the reset acts on its D input. The
change is described gate by gate in ``eco/eco2/logic.txt``, from which
``scripts/eco2_map.py`` writes the list of spare uses, ``eco/eco2/spares.csv``.

17.2 Netlist points
-------------------

The change reads the nets of 2.0's netlist in the next table, each found by
its function of the registers behind it, and chosen among nets of that
function for wires that stay on M1 to M4. A net whose pins change loses its
wires and is routed again, so a net that runs on M5 or above cannot take part
without a change to a kept layer.

============  ================================================  ===========
Net           Function                                          Layers
============  ================================================  ===========
_036450_      write_state[1]                                    M1 to M3
_064845_      wr_addr equal to 0x004                            M1 to M3
_021942_      write_state[0], inverted (QN)                     M1 to M4
_000004_      axil_bresp[1], inverted (QN)                      M1 to M4
_000003_      axil_bresp[0], inverted (QN)                      M1 to M3
_000568_ to   wr_data[4] to wr_data[7], inverted (QN)           M1 to M4
_000571_
_029664_      cfg domain out of reset                           M1 to M4
_036443_      a read waits for its answer                       M1 to M4
_022206_      cfg domain in reset                               M1 to M4
_079731_      rd_addr equal to 0x004                            M1 to M3
_064746_      rd_addr equal to 0x000                            M1 to M3
net40623,     next values of axil_rdata[4] to [7]               M1 to M4
net40578,
net40591,
net58170
net19424      next value of axil_rdata[1], ahead of its hold    M1 to M4
              buffer (the net behind the buffer runs on M5)
_104131_      next value of axil_rdata[0]                       M1 to M3
_056864_      stripe start or core reset                        M1 to M4
net6007       core domain out of reset                          M1 to M4
_033027_,     class bits of the head entry                      M1 to M2
_033028_
_058053_      ROI flag of the head entry                        M1 to M3
============  ================================================  ===========

The plan placed the AND of the ROI flag where the scheduler takes a map entry.
The entry's nets (``_000927_`` and ``_000928_``) run on M5 and M6 from the
tile map, so the AND sits where the head entry is handed to ``tile_roi``. The
scheduler offers no tile during a stripe start, and the copies change only
then, so the two points give the same tiles, and the RTL patch places the AND
at the same point as the layout.

17.3 Spare cells
----------------

Each gate takes the nearest free spare of its kind, and then gates move or
swap while the summed half-perimeter of their nets falls. The buffers of the
spine crossing are placed at the channel's ends by hand. The next table lists
the spares, where reach is the longest Manhattan distance from the spare to
another cell on its nets.

==============  ======  ============  =======  ================  ==========
Gate            Kind    Spare         Cluster  Place (um)        Reach (um)
==============  ======  ============  =======  ================  ==========
plain_resp      NAND2   spare_91_6         91  140.24, 187.65          11.0
plain_okay      NAND2   spare_91_5         91  139.91, 187.65          12.5
plain_state     NOR2    spare_91_7         91  140.56, 187.65          16.5
plain_load_n    NAND2   spare_90_6         90  140.24, 171.45          22.6
plain_load      INV     spare_97_9         97  162.81, 171.45          22.6
plain_take      NAND2   spare_97_6         97  161.84, 171.45          35.9
plain_keep      NAND2   spare_97_5         97  161.51, 171.45          35.6
plain_next0     OAI22   spare_90_3         90  142.40, 171.18          30.2
plain_next1     OAI22   spare_97_3         97  164.00, 171.18          72.9
plain_next2     OAI22   spare_89_3         89  142.40, 154.98          43.0
plain_next3     OAI22   spare_91_3         91  142.40, 187.38          37.8
plain_reg0      SDFH    spare_90_0         90  139.91, 171.18          32.7
plain_reg1      SDFH    spare_97_0         97  161.51, 171.18          70.4
plain_reg2      SDFH    spare_89_0         89  139.91, 154.98          45.5
plain_reg3      SDFH    spare_91_0         91  139.91, 187.38          34.6
read_wait       INV     spare_90_9         90  141.21, 171.45          20.8
read_take       NOR2    spare_90_8         90  140.89, 171.45          17.2
read_ctrl       NAND2   spare_89_5         89  139.91, 155.25          61.5
read_id         NAND2   spare_90_5         90  139.91, 171.45          21.6
rdata4_old      INV     spare_104_9       104  184.41, 171.45          33.2
rdata4_next     OAI21   spare_97_12        97  163.57, 171.45          52.7
rdata5_old      INV     spare_104_10      104  184.57, 171.45          31.1
rdata5_next     OAI21   spare_104_12      104  185.17, 171.45          94.3
rdata6_old      INV     spare_115_10      115  206.17, 155.25          26.2
rdata6_next     OAI21   spare_103_12      103  185.17, 155.25          78.7
rdata7_old      INV     spare_90_10        90  141.37, 171.45          30.2
rdata7_next     OAI21   spare_90_12        90  141.97, 171.45          59.4
rdata1_old      INV     spare_83_9         83  119.61, 171.45          26.1
rdata1_next     NAND2   spare_83_5         83  118.31, 171.45          30.9
rdata0_cut      NAND2   spare_83_6         83  118.64, 171.45          25.8
rdata0_next     INV     spare_83_10        83  119.77, 171.45          24.4
plain_send0     BUF     spare_88_13        88  142.40, 140.94          99.7
plain_send1     BUF     spare_8_13          8  138.08, 124.20          94.3
plain_send2     BUF     spare_81_13        81  120.80, 140.94          99.1
plain_send3     BUF     spare_89_13        89  142.40, 155.25         130.2
plain_land0     BUF     spare_87_13        87  143.05,  41.85          99.7
plain_land1     BUF     spare_6_13          6  138.08,  65.34          58.9
plain_land2     BUF     spare_80_13        80  120.80,  41.85          99.1
plain_land3     BUF     spare_86_13        86  143.05,  25.65         130.2
stripe_take     NAND2   spare_79_5         79  118.31,  25.65          35.0
stripe_next0    OAI22   spare_80_3         80  120.80,  41.58          37.8
stripe_next1    OAI22   spare_79_3         79  120.80,  25.38          57.2
stripe_next2    OAI22   spare_68_3         68   99.20,  41.58          37.8
stripe_next3    OAI22   spare_67_3         67   99.20,  25.38          44.1
stripe_reg0     SDFH    spare_80_0         80  118.31,  41.58          18.1
stripe_reg1     SDFH    spare_79_0         79  118.31,  25.38           2.5
stripe_reg2     SDFH    spare_68_0         68   96.71,  41.58          18.1
stripe_reg3     SDFH    spare_67_0         67   96.71,  25.38           2.5
class0_n        INV     spare_79_10        79  119.77,  25.65          21.7
class1_n        INV     spare_80_10        80  119.77,  41.85          12.6
plain_sel01     AOI22   spare_79_2         79  120.26,  25.38          22.4
plain_sel23     AOI22   spare_67_2         67   98.66,  25.38          37.8
plain_sel       AOI22   spare_80_2         80  120.26,  41.58          37.8
head_roi_n      NAND2   spare_80_6         80  118.64,  41.85          12.0
head_roi        INV     spare_80_9         80  119.61,  41.85          12.4
==============  ======  ============  =======  ================  ==========

The change uses 55 spares in 19 clusters, as 8 SDFHx1, 11 NAND2x1, 11 INVx1,
8 OAI22x1, 8 BUFx2, 4 OAI21x1, 3 AOI22x1 and 2 NOR2x1, and leaves 1,830
unused, against the 1,400 that the spare check requires. The used registers
stay off the scan chains, since a metal-only change makes no scan connection,
and the spare check lists them as unscanned.

17.4 Spine crossing
-------------------

The PLAIN registers stand at y 155 to 187 um under the north pins, and their
copies at y 25 to 42 um beside the tile maps. The memories block M1 to M4
between y 50.5 and 138.5 um, so the four nets cross in the third spine
channel (x 132.3 to 142.0 um). Each net has a BUFx2 at each end of the
channel, from clusters 88, 8, 81, 89 at the north end and 87, 6, 80, 86 at the
south end. The routed PLAIN nets are 183 to 223 um long, in three pieces of
at most 137 um.

17.5 Routing
------------

The stage reads 2.0's database, clears dont_touch on the listed spares and
their 24 tie nets only (review row E5), moves the listed pins and destroys the
wires of the 104 nets whose pins change. A changed net with a wire above M4
stops the stage with its name. Every other signal net is then made special,
with its shapes as special wires, so that the router can neither move nor
reroute it, and gets its own wire back after the route. The changed nets are
routed on M2 to M4, with pin access on M1. None needed M5.

17.6 Timing and hold
--------------------

The PLAIN registers load from cfg_clk registers and feed the stripe-start
copies and the read values on core_clk and cfg_clk, so every path of the
change is timed in one core_clk period of 714 ps (cfg_clk is core_clk divided
by two with aligned edges). The budget and what the whole sign-off run
measured through the new nets are given in the next table (run eco2).

==================================  ==================  ==================
Path                                SS setup            FF hold
==================================  ==================  ==================
Into a PLAIN register               +161.5 ps           +8.2 ps
Read values of CTRL and ID          +161.6 ps           +45.3 ps
Into a stripe-start copy            +183.4 ps           +26.4 ps
Copy and head entry to tile_roi     +186.3 ps           +51.4 ps
Design, worst path anywhere         +3.9 ps             +4.9 ps
==================================  ==================  ==================

The change leaves at least 161 ps of setup slack at SS and 8 ps of hold slack
at FF, so no spare buffer serves as a hold or slew fix. The design's worst
paths are 2.0's, which the change does not touch.

17.7 Checks and CI
------------------

The checks of section 16 hold for the final layout. The spare check reads the
list of uses: every used spare drives exactly its listed nets, unused spares
stay tied with open outputs, at least 1,400 stay unused, none is on a chain,
and a used spare missing from the list fails. Scan shift passes through the 16
chains of 2.0. The four-state reset bench reads CTRL after its reset and
needs PLAIN known and 0, and it fails on 2.1's netlist with PLAIN[0]'s reset
cut. A layer-by-layer XOR against 2.0's GDS must find every layer below M1
and M5 to M7 with V4 to V6 unchanged, and lists the layers that differ. The
abstract is compared with 2.0's line by line.

CI runs the twice-patched bench and unit benches, the spare check's bad cases
on 2.0's placed layout, and ``signoff run --only lock,design,bench`` on
sru_eco2. The ECO stage needs 2.0's routed database, whose flow takes about 10
minutes, so it runs in ``make signoff`` only.

18. Low-power base (release 2.2)
================================

Release 2.2 is release 2.1's function with a clock gate in front of every
memory, laid out anew on 2.0's outline and pins, so that it drops in for 2.0
and 2.1 with every mask made again. Its source is 1.0's RTL with
``eco/rtl.patch``, ``eco/eco2/rtl.patch`` and then ``eco/lp/rtl.patch``
applied to a copy. The reference model is 2.1's. ``eco/lp/bench.patch`` ties
the memories' new ``scan_en`` input low in three unit benches and adds the
tall stripes and the memory clock judgement to the top-level bench (section
18.5). The layout has its own settings (``flow/settings_lp.tcl``),
make include (``flow/lp.mk``) and build folder, and is signed off by
``signoff/sru_lp.toml``.

18.1 Power before the change
----------------------------

The power check of 2.1's record run (run eco2, 40% ROI tiles, TT) gives the
groups below, from ``scripts/power_groups.py``. The memories' figure holds the
fixed array power that sign-off adds to each macro (1.5 mW for a 256 x 64 and
2.8 mW for a 256 x 128, 44.2 mW in all) and their 98.0 mW of clock power.

==========================  =========  ========
Group                       mW         Share
==========================  =========  ========
Memories (26)               142.79     67.9%
Clock network               18.84      9.0%
Registers                   31.82      15.1%
Logic                       13.16      6.3%
Leakage                     3.72       1.8%
Total                       210.33     100%
==========================  =========  ========

Both memory views charge 1.345 pJ on each edge of the clock pin with no
condition on the enable, so every macro draws 3.77 mW of clock power whether
it is used or not. ``scripts/memory_access.py`` takes each macro's enable duty
from the workload's activity, which is the share of cycles in which it is read
or written. The shares differ from the first estimate, as the next table
shows.

=========================  ======  ===========  ========  ===================
Memories                   Count   Estimate     Measured  Gated clock power
=========================  ======  ===========  ========  ===================
Luma and chroma lines      15      about 5%     8.0%      4.54 mW
Tile maps                  4       under 2%     0.08%     0.01 mW
Seam strips                3       about 15%    4.7%      0.53 mW
Coefficients               4       about 60%    47.5%     7.15 mW
All                        26                   12.5%     12.23 mW
=========================  ======  ===========  ========  ===================

The workload runs one stripe, so only the first tile-map bank is used. With
one gate a macro, the memory clock power falls from 97.96 to 12.23 mW, and the
prediction for 2.2 is 210.33 - 85.72 + 0.03 (the gates) = 124.6 mW, against
the first estimate of about 126 mW and the goal of 150 mW.

18.2 Memory clock gates
-----------------------

Each memory wrapper holds a clock gate (the kit's ICGx2) whose enable is the
registered request that drives the macro's ``ce_in``, ANDed with NOT
``scan_en``, and whose test enable is tied low. A macro therefore sees a
clock edge only in a cycle in which it is read or written, and none in scan
shift, where its request registers hold chain data (review row L2). Every
macro has a gate of its own, including the two halves of a coefficient store.
Equivalence holds ``scan_en`` at 0. The scan stage gives every other clock
gate ``scan_en`` as its test enable, and leaves a gate that clocks a memory as
it is.

The clock-tree stage takes the macros' clock pins off the tree, as in every
release, and hangs them on the register tree once it stands. Where the
macro's clock comes from its own gate, the gate's clock pin is taken off and
hung instead, the gate is placed at the macro's clock pin, and the macro stays
on the gate's output (review row L1). A gate is about 85 ps slower than a tree
buffer at SS, so on the nearest register leaf's input its macro was clocked
58 ps after the registers' mean (run low_power, attempt 1). The gate
therefore taps the tree three buffers above that leaf, and the macros of the
final layout are clocked between 11 ps before and 17 ps after the mean at
SS. The stage reports each gate's
and macro's arrival against the register mean in ``memory_arrivals.rpt``.

18.3 Area
---------

2.1 holds 30,455 hold buffers, 2,444 um2 of its 21,717 um2 of cells. By the
place where each ends (``scripts/hold_buffers.py``), 19,201 are on scan shift
paths, 4,762 at memory pins, 3,687 on functional paths inside core_clk and the
rest at crossings, ports and shared cones. By stage, the clock-tree stage put
in 20,248, routing 3,053 and the repair stage 7,186, of which 2,410 came from
the slew round that repeated the 10 ps margin over the whole block. The
layout of 2.2 does the following against them.

* The chains keep their registers, but after the clock tree each runs leaf by
  leaf (``order_chains_by_leaf`` in ``flow/stitch.tcl``), so most shift paths
  launch and capture on one leaf net. Buffers and inverter pairs that repair
  had put on the old chain links and that drive nothing afterwards are
  removed.
* Each line-buffer memory's write-data pin gets a buffer beside it before hold
  repair (960 in all), so that the memories' hold buffers sit on short nets.
* The repair stage's first round runs design repair again after its hold
  repair, and later rounds repair hold only below zero.
* Setup repair on global routes changes a few cells at a time on failing
  paths, and hold on global routes is repaired to 5 ps, since the repair
  stage repairs it to 10 ps on the routed wires.

18.4 Floorplan
--------------

The outline and macro rows are 2.0's. The pins are placed as 2.0's floorplan
places them, pin for pin, because the pin placer spreads each group over its
span in an order that follows the netlist. The spine moves 5.4 um north, so
that the south strip, which was tightest in 2.0 beside the tile maps, gets the
rows that the north strip left free.

18.5 Verification
-----------------

The top-level bench keeps its twelve runs and every check of 2.1's. The third
bench patch adds two things to it.

A map slot keeps entries 0 to 4095 in its first bank and 4096 on (band 34,
column 16 on) in its second, so a stripe reaches tile-map banks 1 and 3 only
with 545 rows or more. The short-band run therefore ends with the tall case,
after a core reset that empties both slots: two 552-row stripes, the first
with its map in slot 0 and the second in slot 1. In band 34 every ROI tile
has class 1 to 3 and lies over a plain tile 4,096 entries lower, so that a
lost bank, a wrong slot or a missing map changes the pixels, which the case
generator checks with the model. PLAIN stays 0, and MAP_MISSES and the other
counters read back 0. The product case, one 1080-row stripe at the register
defaults with a full map of 1,020 words, takes 11 s and runs beside the twelve
runs (``+test=product``, an extra bench run of the sign-off configuration and
``make lp-product``).

The memory models of 2.2's configuration (``tests/models``) behave as 2.1's
and also count their clock edges into a shared package, which the bench
drives with a copy of core_clk and a flag set once reset has acted. From that
flag on, every run holds each of the 26 macros to its enable: its clock rises
at the end of a core_clk cycle if and only if its ``ce_in`` is high in that
cycle. Every run checks that 26 models are attached, and the tall stripes
that all 26 were accessed. The judgement runs on the RTL and in gate-level
simulation of both netlists.

19. Back-to-back stripes (release 2.3)
======================================

Release 2.3 is 2.2 with the stripe change of sections 4 and 5. In 2.2 the next
stripe's first beat was taken only two edges after the running stripe's
end-of-stripe beat, and both lanes then waited about 1,950 cycles for the 30
rows of input that band 0 needs. That is more than the stripe's margin of
1,818 cycles, so two lanes sustained 2.8485 pixels a cycle over stripes sent
back to back, although they give 2.857 inside a stripe.

19.1 Logic
----------

The receiver counts, for each ring, the running stripe's row last written to
place 0 and, from it, the row in the place of each next row (section 5). A
start-of-stripe packet is taken once RUN is 1, no stripe is queued and place
0 is free, and each later row of the queued stripe waits for its place. For
two cycles after a queued stripe begins, the band count still belongs to the
finished stripe, so the receiver keeps to the first ring turn and holds the
next start until the count has followed.

The scheduler queues a stripe whose first beat is taken while another runs.
It keeps that stripe's taps and PLAIN, counts the chroma rows written for it
once the running stripe has all of its own, and begins it, with the tile map
and the seam blender, two edges after the running stripe's end-of-stripe beat
has been taken. ROWS and the stripe fields stay in the receiver until the next start.
``stripe_busy`` covers both stripes, so BUSY and the coefficient check see no
gap between them.

The change adds 1,057 cells to 2.2's 100,358 (101,415 synthesized), 201 of
them registers, most of them the queued stripe's 132 bits of taps and PLAIN.

19.2 Layout
-----------

2.3 is laid out anew with 2.2's settings on 2.2's outline and pins, so its
abstract is 2.2's. A touch-up stage follows the repair stage. While setup at
SS fails on the routed database, it repairs setup with 2 ps to spare and then
hold, rerouting the touched nets, and otherwise keeps the layout of the repair
stage as it is. The repair stage's last rounds repair hold alone, and their
buffers can leave a port path a fraction of a picosecond short.

19.3 Verification
-----------------

The workload run measures the throughput over the stripe period of two
1080-row stripes sent back to back (section 4), and the basic run measures the
figure with PLAIN 0xC the same way on a second pair. After the second stripe's
first beat, while the first still runs, the workload run writes other taps,
ROWS 32 and PLAIN 0xF, which the queued stripe must not take. Three planted
faults of the sign-off configuration show that the bench sees the change: rows
of the next stripe that ignore the running stripe's bands, a queued stripe
that takes its taps and PLAIN when its tiles begin, and a queued stripe's map
chosen at its first beat. The receiver's unit bench models the rings place by
place and runs stripes of 1080, 136, 32 and 40 rows back to back, and the
scheduler's unit bench checks the queue, its taps and PLAIN and the chroma
rows handed over.
