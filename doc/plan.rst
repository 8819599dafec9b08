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
``sru_top``, with about 80,000 cells and 26 SRAM macros for two lanes. What is
seen at its ports and registers, including the bit-exact algorithm, is
specified in *Psephite-SRU Interface*. This document gives the structure that
implements it, with its floorplan and clocking.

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
seam_blender     seam strips, vertical and horizontal blends, corners, beats       core    3
packer           beat FIFO, skid buffer, port register bank                        core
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
sits at the east pins behind a balanced buffer tree. This is the block's known
critical path. A two-entry skid buffer in front of the bank gives the beat FIFO
a registered ready.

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
commit or read crosses as a toggle that csr_core registers and compares, and
the answer returns as a toggle in the same way. npu_clk reaches the core only
through map_fifo, whose Gray-coded pointers cross through one ``sync_cell`` a
bit. Its memory is 16 words of 32 flip-flops written on npu_clk.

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
logic behind it is in reset. ``npu_map_ready`` is also gated by the npu-side
reset of the FIFO, which includes core_rst_n brought into the npu domain, and
npu_rx searches for a header until that reset ends. A port therefore never
takes a word into a FIFO that the other domain holds in reset.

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

============================  ==============  ==========================================
Quantity                      Value           Derivation
============================  ==============  ==========================================
ROI tiles a band              12 of 30        40% of 30
Lane cycles a band            21,504          12 x 1,024 + 18 x 512
Band time with two lanes      10,752 cycles   21,504 / 2, lanes balanced
Luma pixels a band            30,720          30 x 1,024
Throughput, two lanes         2.857 px/cycle  30,720 / 10,752
Band time at 2.85 px/cycle    10,778 cycles   30,720 / 2.85
Margin                        26 cycles       10,778 - 10,752, a band
Throughput, one lane          1.43 px/cycle   30,720 / 21,504
SoC need, eight 4K30 streams  1.42 px/cycle   8 x 3840 x 2160 x 30 / 1.4 GHz
ISP beats a band              1,440           (16 + 8) rows x 60 beats
============================  ==============  ==========================================

A margin of 26 cycles a band means that tiles and bands must follow each other
without a bubble. A lane therefore takes its next tile into a register while it
works on the current one, and a lane that finishes its share of a band early
starts on the next band. One lane cannot meet the target of 2.85. Two lanes
give 2.857 pixels a cycle, twice the 1.42 that the SoC needs.

The ``+test=workload`` run feeds one stripe of 136 rows (8 full bands and a
band of 8 rows) with exactly 12 ROI tiles in every band of 30, and holds
``out_tready`` high. It counts output luma pixels over whole bands in the
steady state, from the start of the third band to the end of the last full
band, and prints ``FIGURE luma_px_per_cycle N``. The specification's limit for
that figure is 2.85.

The first synthesis counts cells for LANES of 1, 2 and 3. LANES is then set,
within 1 to 3, to the value nearest 80,000 cells among those that meet the
throughput, which rules out one lane. If that is far from 80,000, the planned
size is corrected here, and no logic is added or removed to reach a number. The
specification's ceiling is 160,000 cells, but the synthesis report fails above
110,000, because the sign-off run fits the build machine only up to about that
many in one level.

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
counts the leading bands whose tiles have all retired. Band b is ready for the
lanes when min(16b+18, ROWS) luma rows and min(8b+10, ROWS/2) chroma rows are
written and band b-2 has retired.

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
8b+s. The window buffers hold 5 rows of 32 luma pixels and 5 rows of 16 CbCr
pairs, double-buffered to fetch the next row's window while the current one is
used.

The stages are listed in the next table. The latency from line-buffer read to
the lane output register is 13 cycles, one less than the 14 that the
scheduler's band timing allows.

=======  =======================================================================
Cycle    Stage
=======  =======================================================================
1        line-buffer address into the macros
2        macro read data registered beside the macro field
3        window column registered in the lane
4        5x5 window and output phase selected
5 to 6   gradient and bucket, coefficient address {class, bucket, phase}
7 to 8   coefficient macro read, 256-bit word registered
9 to 11  25 products of unsigned 8-bit pixels by signed 10-bit taps, one tree
12       final carry-propagate add
13       round, shift and clip into the lane output register
=======  =======================================================================

The polyphase path runs beside the filter with the same latency. It gives two
luma pixels a cycle on plain tiles and one chroma pixel a cycle on every tile.
The multiplier form (Baugh-Wooley, Booth, or a mixed-sign array of the
reference documents) is chosen from the first placed timing. Each lane sends
one record for each output row into a FIFO of 8 to 12 records, and a step
starts only when the FIFO has room for its 8 records, counting those in flight.
Each lane's datapath registers sit behind their own clock gate, enabled while
the lane holds a tile or its pipeline or FIFO is not empty. Its control
registers and coefficient macros stay on core_clk.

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

Pixels that lie in no seam zone leave at once as beats, at most two beats for a
32-pixel luma row. Edges on the stripe border leave unblended once their tile
is done. After all 30*TR tiles of a stripe have retired and every pending beat
has gone, the seam blender sends the end-of-stripe beat. An assertion checks
that no slot group is written while it holds valid data.

A frame of 1080 rows has 67 full bands and a last band of 8 rows, whose tiles
are 16x8 and take 256 or 512 cycles. Padding that band to full tiles would cost
5,376 cycles a stripe against 1,768 cycles of margin (68 bands of 26).

8. Tile maps and coefficients
=============================

tile_map keeps two map slots in four 256x64 macros (1,024 words). Slot 0 takes
words 0 to 509 and slot 1 words 512 to 1,021. Map word n goes into bits 32*(n
mod 2)+31 to 32*(n mod 2) of 64-bit word n/2 of its slot. The 1,020 words of a
full map fill 510 macro words. Address a lies in macro a/256 at a mod 256.
Entry reads for the scheduler take priority over map writes. The map rules and
their counters are given in *Psephite-SRU Interface*, section 5.3. Every map
carries its stream and a 4-bit frame number, matched with ``isp_tuser``. A late
map is therefore dropped rather than applied to the next frame of its stream.

Each lane's coefficient store holds 256 words of 256 bits in two 256x128
macros, half 0 holding bits 127:0. A commit writes the staged word into every
lane in one core_clk cycle, and csr accepts it only while RUN is 0 and the
engine is idle, which keeps the words of a stripe unchanged inside it. The
polyphase taps are registers that the scheduler takes at each stripe start.

9. Floorplan
============

9.1 Outline and sizes
---------------------

The outline is a rectangle of 1.6:1 with the long side east-west, at 60%
starting utilization, and it is fixed at RTL freeze. Its core area is the
synthesized cell area, scan included, plus the macro area, divided by 0.60. The
sizes are given in the next table. The cell area is known only after the first
synthesis. It and every figure derived from it are estimates, which the
measured values replace.

=================================  ============================  ======================================
Item                               Value                         Derivation
=================================  ============================  ======================================
Cells, planned                     80,000                        LANES = 2
Cells, synthesis report limit      110,000                       fails above it
Cells, locked ceiling              160,000                       the specification's
SRAM macros                        26                            10 + 5 + 4 + 3 + 2 x LANES
Macro area                         21,067 um2                    22 x 702.24 + 4 x 1,404.48
Cell area                          10,000 um2 (estimate)         80,000 cells at 0.125 um2
Core area                          51,778 um2 (estimate)         (10,000 + 21,067) / 0.60
Core height                        180 um (estimate)             sqrt(51,778 / 1.6)
Core width                         288 um (estimate)             1.6 x 180
Utilization                        60%                           cells and macros over core
=================================  ============================  ======================================

The macros are listed in the next table, with the sizes of the kit's abstracts.
Their pins lie on M4 along one long edge (west in R0), their supply stripes run
east-west on M4, and they block M1 to M4.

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
the channel mouths, as the next table gives.

+--------------------+------------------------------------------------+------------------------+
| Group              | Place                                          | Orientation            |
+====================+================================================+========================+
| Line buffers (15)  | A spine through the middle of the die, in 8    | West column of a pair  |
|                    | columns of two macros, 88 um tall. Columns     | R0 or MX (pins west),  |
|                    | stand in back-to-back pairs, and their pins    | east column MY or R180 |
|                    | face logic channels of at least 12 um that     | (pins east)            |
|                    | hold the read registers.                       |                        |
+--------------------+------------------------------------------------+------------------------+
| Coefficient stores | The east end of the spine, in two columns of   | West column MY or R180 |
| (4)                | two macros stacked two high, 168 um. Lane 0's  | (pins east), east      |
|                    | macros form the north half and lane 1's the    | column R0 or MX (pins  |
|                    | south half. The columns face a 12 um channel   | west)                  |
|                    | that holds the coefficient word registers.     |                        |
+--------------------+------------------------------------------------+------------------------+
| Seam strips (3)    | The east zone, one column of three, 130 um     | MY or R180 (pins east, |
|                    | with halos.                                    | toward the seam        |
|                    |                                                | blender and packer)    |
+--------------------+------------------------------------------------+------------------------+
| Tile map (4)       | The south-west of the south strip, in one row  | R0 or MX facing MY or  |
|                    | beside npu_rx and the map FIFO.                | R180 across a common   |
|                    |                                                | channel                |
+--------------------+------------------------------------------------+------------------------+

The coefficient macros stood turned at the outer die edges in the first plan.
They now stand upright at the east end. Each lane's filter array lies at the
east end of its strip, and the 256-bit coefficient word crosses only the west
coefficient column, on M6. The zones below were recomputed for this change and
are recomputed again before the outline freeze.

9.3 Zones
---------

The zones are given in the next table for the 288 by 180 um core of the
estimate, with x from the west edge and y from the south edge.

+--------------------+------------------------+------------------------------------------------+
| Zone               | Extent (estimate)      | Contents                                       |
+====================+========================+================================================+
| West margin        | x 0 to 10, y 46 to 134 | wiring from the west pins to the strips and    |
|                    |                        | the ring write bus                             |
+--------------------+------------------------+------------------------------------------------+
| Spine              | x 10 to 204, y 46 to   | 15 line-buffer macros in 8 columns, 5 channels |
|                    | 134                    | with the read registers                        |
+--------------------+------------------------+------------------------------------------------+
| North strip        | x 0 to 204, y 134 to   | isp_rx at the west pins, lane 0, csr under the |
|                    | 180                    | north pins, csr_core toward the coefficient    |
|                    |                        | block                                          |
+--------------------+------------------------+------------------------------------------------+
| South strip        | x 0 to 204, y 0 to 46  | npu_rx and the map FIFO beside the NPU pins,   |
|                    |                        | tile_map with its 4 macros at the south-west,  |
|                    |                        | lane 1, scan pins                              |
+--------------------+------------------------+------------------------------------------------+
| Coefficient block  | x 206 to 251, y 4 to   | 4 coefficient macros and their word registers  |
|                    | 176                    |                                                |
+--------------------+------------------------+------------------------------------------------+
| East zone          | x 255 to 288           | 3 seam-strip macros, seam_blender, packer with |
|                    |                        | its port register bank at the east pins        |
+--------------------+------------------------+------------------------------------------------+

9.4 Heights and widths
----------------------

The heights through the spine add up as the next table shows.

=============  =================  ==============================================
Item           Height             Derivation
=============  =================  ==============================================
South strip    46 um              tile-map macros, 42 um and two 2 um halos
Spine          88 um              two 42 um macros and two 2 um halos
North strip    46 um (estimate)   core height less the items above
Total          180 um (estimate)  core height
=============  =================  ==============================================

At the east end the coefficient block sets the height, as the next table shows.

=============================  =================  ================================
Item                           Height             Derivation
=============================  =================  ================================
Halos                          4 um               2 um above and below
Lane 1 coefficient macros      84 um              one 256x128 macro a column
Lane 0 coefficient macros      84 um              one 256x128 macro a column
Total                          172 um             at most the core height
Free at 180 um                 8 um (estimate)    180 - 172
=============================  =================  ================================

The widths through the spine add up as the next table shows.

=====================================  ===================  ==========================
Item                                   Width                Derivation
=====================================  ===================  ==========================
West margin                            10.0 um
Spine                                  193.8 um             8 x 16.72 + 5 x 12
Halo                                   2.0 um
Coefficient block                      45.4 um              2 x 16.72 + 12
Halos                                  4.0 um               2 + 2
Seam-strip column                      16.7 um
Halo                                   2.0 um
Seam blender and port register bank    14.1 um (estimate)   rest of the core width
Total                                  288.0 um (estimate)
=====================================  ===================  ==========================

The fixed items take 273.9 um of the width and 172 um of the height. With at
least 12 um for the port register bank, the macros alone need a core of about
286 by 179 um. If the synthesized area gives a smaller outline, the outline is
held at that size and the utilization falls below 60%.

10. Pins
========

The pins are placed by edge as the next table shows. Signal pins on the west
and east edges lie on M4 and M6, and those on the north and south edges on M5.
M7 carries only the power pins (section 12).

=====  ====================================================================  ====
Edge   Ports                                                                 Pins
=====  ====================================================================  ====
west   ISP stream (77), NPU link (34), npu_clk, npu_rst_n                    113
north  AXI4-Lite (106), core_clk, cfg_clk, core_rst_n, cfg_rst_n             110
east   output stream                                                         180
south  scan_en, scan_in, scan_out                                            33
total                                                                        436
=====  ====================================================================  ====

core_clk enters in the part of the north edge nearest the centre, with cfg_clk
beside it. ``out_tready`` sits in the middle of the output pins, opposite the
port register bank that it loads.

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
over the core of the estimate is given in the next table. A strap share is the
fraction of tracks that the power grid takes, at the ceiling of 20% for M5 to
M7, and the global-route derating is the capacity that the router keeps free on
each layer.

=====  ==========  =====  ==========  ======  ======  ========  =============
Layer  Direction   Pitch  Span        Tracks  Straps  Derating  Usable
=====  ==========  =====  ==========  ======  ======  ========  =============
M1     vertical    36 nm  288 um      8,000   rails   n/a       0
M2     horizontal  36 nm  180 um      5,000   13%     45%       2,383
M3     vertical    36 nm  288 um      8,000   0%      30%       5,600
M4     horizontal  48 nm  180 um      3,750   0%      25%       2,812
M5     vertical    48 nm  288 um      6,000   20%     20%       3,840
M6     horizontal  64 nm  180 um      2,812   20%     20%       1,799
M7     vertical    64 nm  288 um      4,500   20%     15%       3,060
=====  ==========  =====  ==========  ======  ======  ========  =============

The spans, tracks and usable tracks are estimates that follow the core size.
The M2 share is one follow-pin rail in every 0.27 um row, which is one track in
7.5. The macros block M1 to M4, so a bus leaves a macro column north or south
on M5 and M7 and crosses a macro east-west only on M6. The main buses are
checked against the tracks that they may use in the next table.

+--------------------------------+--------+------------------------+------------+--------+
| Bus                            | Bits   | Layers and span        | Usable     | Share  |
|                                |        |                        | (estimate) |        |
+================================+========+========================+============+========+
| Window reads and requests,     | 1,077  | M5 and M7 over the     | 4,641      | 23%    |
| spine channels to one lane     |        | spine width of 193.8   |            |        |
|                                |        | um                     |            |        |
+--------------------------------+--------+------------------------+------------+--------+
| Lane record east, coefficient  | 543    | M6 over 84 um          | 839        | 65%    |
| word west, coefficient         |        |                        |            |        |
| address, over one half of the  |        |                        |            |        |
| coefficient block              |        |                        |            |        |
+--------------------------------+--------+------------------------+------------+--------+
| Coefficient write data,        | 523    | M5 and M7 over 45.4 um | 1,087      | 48%    |
| address and read-back, into    |        |                        |            |        |
| the coefficient block          |        |                        |            |        |
+--------------------------------+--------+------------------------+------------+--------+

A window read carries 640 luma and 320 chroma bits from the macros and 117 bits
of request back to the macros. A lane record is 278 bits. Global routing at the
first placement checks these figures.

12. Power grid
==============

The grid uses M1 and M2 follow-pin rails in every row, vertical straps on M5
and M7, and horizontal straps on M6. M3 and M4 carry no straps. Straps take at
most 20% of the tracks on each of M4 to M7. The M7 straps run the full core
height and are the block's power pins, where the chip grid connects, because
the chip grid also ends on M7. The macros' M4 supply stripes run east-west in
every allowed orientation and connect to the M5 straps above them. One macro
grid serves every macro.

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

14. Cells, Vt and scan
======================

Cells come from the LVT and SLVT libraries. SLVT cells are at most 32% of all
cells, the specification's limit, and LVT is unrestricted. Figures that depend
on SRAM timing are estimates, because the SRAM models are typical only.

Scan flip-flops replace every functional flip-flop after the floorplan, and the
chains are stitched by location after a first global placement. The 16 chains
are divided by flip-flop count to give every chain about the same length within
its domain, as the next table shows. No chain mixes domains or ends on the
first stage of a synchronizer. ``scan_en`` gets a buffer tree and also drives
the test enable of every clock gate.

========  ===========  ==================================
Domain    Chains       Scan ports
========  ===========  ==================================
core_clk  13           scan_in[12:0], scan_out[12:0]
cfg_clk   2            scan_in[14:13], scan_out[14:13]
npu_clk   1            scan_in[15], scan_out[15]
========  ===========  ==================================

The chain lengths follow from the flip-flop counts of the first synthesis and
are filled in then.

15. Verification
================

A bit-exact reference model in Python produces the expected output for each
case in ``tests/cases``. The self-checking testbench is written from
*Psephite-SRU Interface* by someone other than the RTL author, and its runs are
listed in the next table. Together they take under 40 seconds.

+----------------------+------------------------------------------------------------------+
| Run                  | Covers                                                           |
+======================+==================================================================+
| +test=basic          | ordinary traffic, one stripe with a full map of about 40% ROI    |
|                      | tiles in every class, random coefficients                        |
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
| +test=reset_all      | all resets together at 16 ns from a random start state           |
+----------------------+------------------------------------------------------------------+
| +test=coef           | coefficient load, read-back and use, and a commit during traffic |
|                      | that gets SLVERR                                                 |
+----------------------+------------------------------------------------------------------+
| +test=workload       | sustained traffic with 40% ROI tiles, the throughput figure and  |
|                      | the activity for power                                           |
+----------------------+------------------------------------------------------------------+
| +test=axi            | register map, access rules, AW and W order, a read with a write, |
|                      | every SLVERR case                                                |
+----------------------+------------------------------------------------------------------+

The reset runs place the reset in each cycle of a transfer between clocks. A
scan shift simulation runs through every chain, and a short four-state
simulation checks that no control output is unknown after reset. The crossings
check, the placement check and global routing cover the rest of the plan, as
*Psephite-SRU Design Review* lists.
