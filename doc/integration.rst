==============================
Psephite-SRU Integration Notes
==============================

1. Block
========

Psephite-SRU is a 2x super-resolution engine for the camera SoC. It is
delivered as one hard block, the level ``sru`` with the top module ``sru_top``
and two lanes, and the SoC carries one instance. Its ports, registers and
behaviour are specified in *Psephite-SRU Interface*, and its floorplan and
clocking in *Psephite-SRU Plan*.

The outline is a rectangle of 1.6:1, fixed at RTL freeze. The core is 322.542
by 201.42 um and lies 1.08 um inside the die on each side, which makes the die
324.702 by 203.58 um (66,103 um2). The block uses only M1 to M7 of ASAP7, as
the product does. Its set-up is derived from the kit by removing M8, M9, V7 and
V8, with the layers that stand on M9, and the kit's DRC and LVS decks apply as
they are. The block routes signals on M2 to M7 across its whole area. The SoC
therefore routes nothing over it and reaches each signal at the block's edges.

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
The closing layout, made in run closure_out_tready, meets setup at SS. Its
worst setup slack in the flow's ECO stage is +3.1 ps, on the ``out_tready``
path (section 6). The whole sign-off run on this layout passed every check,
with +3.9 ps of setup slack at SS and +10.6 ps of hold slack (run
signoff_release). The power and IR-drop figures of section 7 come from its
release run.

2. Hand-off views
=================

``make handoff`` builds the views in the next table from the routed database
of the ECO stage and collects them in one folder. The views are built against
one sign-off run, and only while the routed DEF and the GDS are still the files
that this run read. The summary and the manifest carry that run's verdict.

+------------------+----------------------------------------------+----------------------------------------------+
| View             | Contents                                     | How it is built                              |
+==================+==============================================+==============================================+
| GDS              | The layout on M1 to M7 with the standard     | A copy of the merged GDS that the sign-off   |
|                  | cells merged in. The 26 memories are empty   | run read. The layer check finds nothing on   |
|                  | cells under their own names, because the     | V7, M8, V8 or M9.                            |
|                  | kit's memory macros have no layout.          |                                              |
+------------------+----------------------------------------------+----------------------------------------------+
| LEF              | Abstract with the outline, the 436 signal    | Written by the router from the routed        |
|                  | pins on M4 and M5, the VDD and VSS pins on   | database, and checked against the DEF, the   |
|                  | the M7 straps and obstructions over the      | netlist and the pin settings.                |
|                  | whole block on every layer that it uses.     |                                              |
+------------------+----------------------------------------------+----------------------------------------------+
| Liberty          | Timing model of the functional mode, one     | Written in a session of its own for each     |
|                  | file for each of SS (0.63 V, 100 C), TT      | corner, with only that corner's cell         |
|                  | (0.70 V, 25 C) and FF (0.77 V, 0 C). Each    | libraries, sign-off's parasitics of the      |
|                  | file names the ports whose arcs pass through | corner and the corner's functional SDC       |
|                  | a memory, which are estimates (section 9).   | without its port drivers.                    |
+------------------+----------------------------------------------+----------------------------------------------+
| Netlist          | Verilog of the routed design with the port   | Written from the routed database.            |
|                  | buffers, the scan flip-flops and the 16      |                                              |
|                  | chains, without fill, tap and decap cells.   |                                              |
+------------------+----------------------------------------------+----------------------------------------------+
| SPEF             | Parasitics of the routed wires, one file for | Copied from the extraction of the sign-off   |
|                  | each of SS, TT and FF.                       | run. ASAP7 has one set of RC rules, so the   |
|                  |                                              | three files are equal.                       |
+------------------+----------------------------------------------+----------------------------------------------+
| SDC              | Six files, one for each mode (func and       | The mode's constraints are read on the       |
|                  | shift) and corner. Each needs no other file  | routed database with sign-off's parasitics   |
|                  | and gives every port delay at the block's    | of the corner and written out with the port  |
|                  | clock ports.                                 | delays resolved as described below. Each     |
|                  |                                              | file is then read back alone.                |
+------------------+----------------------------------------------+----------------------------------------------+
| Sign-off summary | The verdict of the sign-off run, the state   | Taken from the report of that run.           |
|                  | of each of its checks with every item that   |                                              |
|                  | did not pass, and its main figures.          |                                              |
+------------------+----------------------------------------------+----------------------------------------------+
| Manifest         | Every file of the hand-off with its size,    | Written last, and only when every view is    |
|                  | SHA-256 checksum and a note, the sign-off    | present, every SDC file has read back, the   |
|                  | run with its verdict, and the commit that    | mean clock latency of each session lies      |
|                  | the views were built from.                   | within 2 ps of sign-off's, and the DEF and   |
|                  |                                              | GDS are still those that the run read.       |
+------------------+----------------------------------------------+----------------------------------------------+

The constraint files are self-contained and give every port delay at the
block's clock ports, for the corner named in the file. In the project's
constraints a port budget counts from the clock pin of one reference register
per clock, the register whose clock arrival lies nearest the mean of that
clock's registers. The timer takes that register as the launching clock of an
input and as the capturing clock of an output. Each input delay therefore has
the reference register's late clock latency added for -max and its early
latency for -min, and each output delay has the early latency taken off for
-max and the late latency for -min. The header of each file lists the
reference registers with both latencies.

Input slacks under these files equal those of sign-off. Output slacks are lower
than sign-off's by the clock reconvergence pessimism that the launching
register shares with the reference register, because sign-off credits it and a
port delay cannot carry it. The difference is at most 28.1 ps at SS, 24.9 ps at
TT and 16.8 ps at FF (hand-off of release 1.0, built against run
signoff_release). The output
budgets as signed off include that credit, so a chip-level check of the outputs
should use the hand-off files. Each file is read back alone in a fresh session,
and the hand-off fails when an input's slack differs from the project
constraints' by more than 0.5 ps, or an output's does so once the reconvergence
credit is set aside.

3. Pins
=======

Signal pins on the west and east edges lie on M4 and those on the north and
south edges on M5, as the next table shows. Each pin is 0.024 by 0.084 um on
the die edge, and neighbouring pins stand at least two tracks apart. A span is
given as a share of the edge from its west or south end, as the flow's pin
settings give it, and in um on the die. A port with a span of one point is
placed at that point on the nearest track, ahead of the group that would
otherwise hold it, and that group leaves it out. The pin placer sets the place
of every other pin within its group's span.

=====  ===========================  ====  =====  ==============  ================
Edge   Ports                        Pins  Layer  Span, share     Span (um)
=====  ===========================  ====  =====  ==============  ================
west   NPU link (npu_map_*)         34    M4     0.050 to 0.400  10.18 to 81.43
west   npu_rst_n                    1     M4     0.420           85.50
west   npu_clk                      1     M4     0.440           89.58
west   ISP stream (isp_*)           77    M4     0.500 to 0.950  101.79 to 193.40
north  AXI4-Lite (axil_*)           106   M5     0.150 to 0.460  48.71 to 149.36
north  core_clk                     1     M5     0.500           162.35
north  cfg_clk                      1     M5     0.515           167.22
north  core_rst_n                   1     M5     0.540           175.34
north  cfg_rst_n                    1     M5     0.555           180.21
east   out_tready                   1     M4     0.500           101.79
east   output stream, other out_*   179   M4     0.350 to 0.650  71.25 to 132.33
south  scan_en, scan_in, scan_out   33    M5     0.100 to 0.900  32.47 to 292.23
total                               436
=====  ===========================  ====  =====  ==============  ================

``out_tready`` stands alone at the middle of the east edge, and the other 179
pins of the output stream are gathered around it in front of the port register
bank, so that the bank and the tree of ``out_tready`` stay short. M7 carries
only the supply pins (section 7).

4. Clocks
=========

The SoC supplies the three clocks in the next table.

========  =========  =====================  ===============================================
Pin       Frequency  Source                 Phase at the pin
========  =========  =====================  ===============================================
core_clk  1.4 GHz    SoC clock generator    reference
cfg_clk   700 MHz    core_clk divided by 2  each rising edge on a rising edge of core_clk,
                     in the SoC             50% duty cycle
npu_clk   1.0 GHz    clock of the NPU       asynchronous to the other two
========  =========  =====================  ===============================================

cfg_clk enters on its own pin, and its phase at the block's boundary is that of
core_clk. Each rising edge of cfg_clk must coincide at the pins with a rising
edge of core_clk, and which of each two core_clk edges it meets does not
matter. The block times the paths between the two clocks as single-cycle paths
of related clocks, with 21 ps of setup and 8 ps of hold uncertainty, and delays
its cfg_clk tree to core_clk's insertion at the registers that cross.

Skew between the core_clk and cfg_clk pins adds directly to the crossing
paths. A cfg_clk edge that arrives late takes its lateness from the hold slack
of the paths into cfg_clk and from the setup slack of the paths out of it, and
an early one from the other two. The next table gives those slacks on release
2.3's layout with sign-off's parasitics, beyond the uncertainty above (make
overlap-crossing, run overlap).

=====================  ======  ===========  ==========
Paths                  Corner  Setup slack  Hold slack
=====================  ======  ===========  ==========
core_clk to cfg_clk    SS      225.0 ps     76.8 ps
core_clk to cfg_clk    FF      417.7 ps     39.0 ps
cfg_clk to core_clk    SS      145.6 ps     69.1 ps
cfg_clk to core_clk    FF      415.7 ps     9.1 ps
=====================  ======  ===========  ==========

The block therefore tolerates cfg_clk at its pin up to 39.0 ps after core_clk
and up to 9.1 ps before it, both bounds set by hold at FF. Release 2.2's
layout, timed the same way, tolerates 86.1 ps and 21.0 ps (make lp-crossing),
so a SoC built for 2.2 must check its skew against 2.3's bounds. The SoC should
divide cfg_clk from core_clk near the block and route the two pins with
matched delays, so that the skew stays within these bounds at every corner.

The clock latency inside the block is listed, corner by corner, in the
headers of the hand-off constraint files (section 2).

5. Resets
=========

The three resets (``core_rst_n``, ``cfg_rst_n`` and ``npu_rst_n``) are active
low and may come from any source, asynchronous to the clocks. The block
synchronizes both edges of each in each domain that it reaches and bounds each
pin's path to its first synchronizer stage to 714 ps. The SoC times nothing on
them. Each reset must be held low for at least 16 ns while all three clocks run
(*Psephite-SRU Interface*, section 9.2), and the resets may be asserted and
released in any order and with any overlap. At power-up, all three held
together for 16 ns bring every control register and every output with a reset
value to that value.

The effect of each reset alone, as *Psephite-SRU Interface*, section 9.3,
specifies it, and what the SoC must do about it, are given in the next table.

+------------+------------------------------------------------+------------------------------------------+
| Reset      | Effect of the reset alone                      | What the SoC does                        |
+============+================================================+==========================================+
| core_rst_n | The stripe in progress and a queued one are    | The NoC bridge accepts a stripe cut      |
|            | dropped without an end-of-stripe beat, and     | short and a beat withdrawn. The ISP      |
|            | out_tvalid can fall without out_tready. Both   | restarts at the start of a stripe. The   |
|            | map slots, the line buffer and the counters    | NPU sends the maps of the coming frames  |
|            | are cleared. ISP packets are dropped until one | again.                                   |
|            | with start of stripe.                          |                                          |
+------------+------------------------------------------------+------------------------------------------+
| cfg_rst_n  | The registers return to their reset values. An | The AXI4-Lite master is reset together   |
|            | access in progress gets no response. The       | with the block, or has no access in      |
|            | stripe in progress, and a queued one, run to   | progress. The CPU loads ROWS and the     |
|            | their ends. RUN returns to 0, which closes an  | taps again and then sets RUN, and a      |
|            | open ISP port (*Psephite-SRU Interface*,       | stripe that the ISP offers waits at the  |
|            | section 9.5).                                  | closed port until then.                  |
+------------+------------------------------------------------+------------------------------------------+
| npu_rst_n  | The map being filled is dropped and counted in | The NPU starts again with a header.      |
|            | MAP_SHORT. Complete maps stay, and data words  |                                          |
|            | before the next header are dropped.            |                                          |
+------------+------------------------------------------------+------------------------------------------+

The coefficient stores keep their words through the resets but hold unknown
words after power-up, and the CPU loads them before the first stripe. A
COEF_COMMIT or COEF_READ caught by core_rst_n is answered OKAY only if it
completed, and the CPU repeats one that gets SLVERR.

6. Port timing
==============

Every port is timed against its own clock. The budget is the delay outside the
block, as an input delay for inputs and an output delay for outputs, and it
counts from the clock pin of its clock's reference register (section 2), not
from the clock port. It therefore assumes that the partner's registers are
clocked at the same time as that register, with the SoC's clock tree balanced
to the block's insertion. The block uses the rest of the period less 21 ps of
setup uncertainty. The budgets and the block's share are given in the next
table.

=================  ========  =======  ==========  ===========
Interface          Clock     Period   SoC budget  Block share
=================  ========  =======  ==========  ===========
ISP stream         core_clk  714 ps   320 ps      373 ps
NPU link           npu_clk   1000 ps  500 ps      479 ps
AXI4-Lite          cfg_clk   1428 ps  570 ps      837 ps
Output stream      core_clk  714 ps   464 ps      229 ps
Every port, shift  each      10 ns    2.0 ns      7.979 ns
=================  ========  =======  ==========  ===========

The minimum input and output delays are 0. Every port except the three clock
pins has a buffer of its own placed at its pin, the reset and scan ports
included, and no other cell connects to the port's net. An input therefore
loads its driver with one buffer input, and an output is driven by one buffer.
The block assumes that a BUFx4_ASAP7_75t_L drives each input and that each
output drives 4 fF. The clock, reset and scan pins carry no budget in the
functional mode. The Liberty view holds the block's side of each budget, with
its clock insertion.

Each budget assumes of the partner what the next table gives. Every partner
launches from and captures into its own registers, with no combinational path
through it from a block output to a block input.

+--------------------+--------------------------------------------------------------------------------+
| Partner            | Assumed by the budget                                                          |
+====================+================================================================================+
| ISP                | Launches isp_tdata, isp_tvalid, isp_tlast and isp_tuser from core_clk          |
|                    | registers and captures isp_tready in a register, within 320 ps of the edge     |
|                    | each way.                                                                      |
+--------------------+--------------------------------------------------------------------------------+
| NPU                | Launches the map words and valid from npu_clk registers and captures           |
|                    | npu_map_ready in a register, within 500 ps of the edge each way.               |
+--------------------+--------------------------------------------------------------------------------+
| AXI4-Lite master   | Runs on cfg_clk, launches its requests from registers and captures every       |
|                    | response in a register, within 570 ps of the edge each way.                    |
+--------------------+--------------------------------------------------------------------------------+
| NoC bridge         | Delivers out_tready 464 ps after the edge, which is 65% of the period because  |
|                    | the bridge sits across the camera subsystem, and captures the output stream    |
|                    | with 464 ps of delay on its side.                                              |
+--------------------+--------------------------------------------------------------------------------+

``out_tready`` loads the whole output port bank of 179 registers and leaves the
block 229 ps, so its budget is the block's tightest. Its buffer at the pin is a
BUFx6f_ASAP7_75t_SL and drives the tree to that bank. Its path is the worst
setup path of the closing layout, which meets it at SS (section 1).

7. Power
========

7.1 Supply pins
---------------

Power enters the block on M7. Its vertical M7 straps of VDD and VSS are its
supply pins, 15 of each, and run the full core height. Because the chip grid
also ends on M7, it lands on these straps, with M7 straps of its own on the
same centre lines that cross the die edge at the north and south ends. No other
M7 shape of the SoC may enter the outline. A chip grid with an M7 pitch of
21.60 um lines up with all of the block's straps. The straps are given in the
next table, as the flow's grid settings place them.

=========================================  ========================================================
Figure                                     Value
=========================================  ========================================================
Layer and direction                        M7, vertical
Width                                      0.544 um
Gap between a VSS and the next VDD strap   0.160 um
Pitch, VDD to VDD and VSS to VSS           21.60 um
Offset of the first (VSS) strap's centre   4.00 um from the core's west edge
VSS strap centres                          5.080 + 21.60k um from the die's west edge, k = 0 to 14
VDD strap centres                          5.784 + 21.60k um from the die's west edge, k = 0 to 14
Extent                                     y = 1.071 to 202.509 um, the core's height
Share of the M7 tracks                     5.6% (run closure_out_tready)
=========================================  ========================================================

Inside the block the M7 straps feed horizontal M6 and vertical M5 straps and
the M1 and M2 rails, and the memories' M4 bars connect to the M5 straps.

7.2 IR-drop share
-----------------

The specification limits the static IR drop to 3% per rail. Because the block
is signed off as one level, the whole 3% is its share, measured from its M7
pins to every cell and memory. The drop of the SoC's grid up to those pins is
outside this share and adds to it. Sign-off takes every M7 pin of a rail as an
ideal supply, so the figures hold only when the SoC feeds all 15 straps of each
rail. The drop is computed with the activity of the testbench's
``+test=workload`` run and with 1.5 mW for each 256x64 memory and 2.8 mW for
each 256x128 memory, and it is given in the next table against 3% of 0.70 V.
Run signoff_release is the source of these and the power figures.

====  ============  ===============  ===============
Rail  Limit         Measured         Run
====  ============  ===============  ===============
VDD   3% (21.0 mV)  1.77% (12.4 mV)  signoff_release
VSS   3% (21.0 mV)  1.69% (11.8 mV)  signoff_release
====  ============  ===============  ===============

7.3 Power at the workload
-------------------------

Run signoff_release gives the power in the next table, at TT in the functional
mode with the activity of the ``+test=workload`` run. The figures are
estimates, because the memories' power is only what their Liberty and the
specification state, and because the activity comes from a simulation without
cell delays, which leaves glitch power out.

=============  ========  ================================================
Item           Power     Note
=============  ========  ================================================
Block          207.7 mW  total at TT
Memories       145.8 mW  Liberty power and 44.2 mW, 22 x 1.5 + 4 x 2.8
Registers      31.7 mW
Clock network  16.9 mW
Logic          13.4 mW
Leakage        3.7 mW    part of the rows above
=============  ========  ================================================

8. Scan
=======

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, with the
common ``scan_en``, all on the south edge. Scan flip-flops replace every
functional flip-flop, and ``scan_en`` also opens the clock gates, which lets
the registers behind a closed gate shift as well. Each chain lies in one clock
domain and shifts on that domain's clock pin, as the next table shows, with the
lengths stitched at placement (run closure_out_tready).

========  ======  =============================  ===================
Domain    Chains  Ports                          Length (flip-flops)
========  ======  =============================  ===================
core_clk  14      scan_in[13:0], scan_out[13:0]  1,851 to 1,852
cfg_clk   1       scan_in[14], scan_out[14]      517
npu_clk   1       scan_in[15], scan_out[15]      608
========  ======  =============================  ===================

Only the shift mode is timed besides the functional mode. In it the tester
drives all three clock pins from one source at 100 MHz with aligned rising
edges, and the ports have the shift budget of section 6. One load of the
longest chain takes 1,852 cycles, 18.52 us. In the functional mode the SoC
holds ``scan_en`` at 0, and ``scan_out`` carries no defined value.

9. Memory views
===============

The 22 memories of 256x64 and the 4 of 256x128 have a Liberty view at TT alone
(0.70 V, 25 C) and a LEF abstract, and no layout. The figures in the next table
rest on these views and are therefore estimates.

+--------------------------------+--------------------------------------------------------------------+
| Figure                         | How it rests on the memory views                                   |
+================================+====================================================================+
| Setup and hold of paths        | Every corner uses the typical view, with a derate of 10% early and |
| through a memory, in sign-off  | late in place of the 5% of the cells.                              |
| and in the Liberty view        |                                                                    |
+--------------------------------+--------------------------------------------------------------------+
| Power and static IR drop       | The memories' power is what their Liberty states plus the          |
|                                | specification's figure for each macro (section 7.2).               |
+--------------------------------+--------------------------------------------------------------------+
| DRC and LVS                    | The memories are black boxes known by their LEF pins.              |
+--------------------------------+--------------------------------------------------------------------+
| GDS                            | The memories are empty cells, which the SoC fills with the         |
|                                | memories' own layout.                                              |
+--------------------------------+--------------------------------------------------------------------+

10. Release 1.1
===============

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
1.0 layout (run eco1). Ports, pin places, outline, supply straps, clock trees,
memories and budgets are the same, and no cell of 1.0 has moved. The
hand-off views of ``make handoff`` are those of 1.1's design, and their
manifest names the release (1.1.1, section 11).

10.1 What changed for the SoC
-----------------------------

CTRL.RUN at 0 now holds every stripe start. Clearing RUN closes an ISP port
that is open between stripes one core_clk edge after ``axil_bvalid`` of the
write rises, and from the B handshake of that write on no stripe starts until
RUN is set again. A stripe in progress runs to its end. A cfg_clk reset alone
returns RUN to 0 and closes the port in the same way. COEF_COMMIT and
COEF_READ are accepted while RUN is 0, no stripe is in progress and the core
is out of reset, also when the ISP already offers the next stripe and
STATUS.IDLE reads 0. *Psephite-SRU Interface* gives the edges (sections 4.2
and 7.4) and what 1.0 did (section 11). Software written for 1.0 must clear RUN
before a load and poll BUSY, not IDLE (section 10.2), because IDLE stays 0
while a start-of-stripe packet waits at the closed port.

10.2 Loading coefficients between stripes
-----------------------------------------

The ISP may offer the next stripe at any time, so the CPU loads coefficients
with RUN at 0, as follows.

1. Write CTRL with 0 and wait for its B response. No stripe starts after it.
2. For each word, write COEF_DATA0 to COEF_DATA7 and COEF_ADDR, then write
   COEF_COMMIT. OKAY means that the word is in every lane. SLVERR means that a
   stripe is still in progress, one that started before RUN took effect. Read
   STATUS until BUSY is 0, then stage the word again and repeat the commit.
3. Write CTRL with 1. The next stripe, which may already wait at the port,
   starts with the new words, and no stripe uses a mix of old and new words.

A cfg_clk reset during the load returns the staged word, COEF_ADDR and RUN to
their reset values and abandons the access in progress without a response.
The load then starts again from step 1. A core reset leaves the stores as they
are, and a commit that it cuts writes the word into every lane or into none
(interface, section 10.5).

11. Release 1.1.1
=================

Release 1.1.1 is release 1.1's design with its hand-off views, built from a
release build (run release_1_1_1). The routed DEF and the netlist are 1.1's
files, and the GDS has the same geometry as 1.1's on every layer. Only the
GDS file's dates differ: the GDS step now writes them as zero, so that a GDS
merged again from the same DEF has the same bytes and can be matched to its
sign-off run by checksum.

The views and their SHA-256 checksums are given in the next table, as the
manifest of release 1.1.1 lists them.

====================  ===========  ================================================================
View                  Bytes        SHA-256
====================  ===========  ================================================================
sru_top.gds           201,614,194  0ca68bd623253bff49996620df7694c35cebf5664634132f01c320f7f6a9cdd2
sru_top.lef                70,988  6f617f00126fc7ccd1726c470b103bd44b79d928a40ffcd690d6ac7d3300222c
sru_top.v              17,625,765  58feb908eaaa80f87c24d916a9650b04246137e16170f95fa4164c750a093f19
sru_top_SS.lib          1,122,547  66072b2967a856905909d8514026421b519a9575921878b542bc9b9c72e0946d
sru_top_TT.lib          1,103,613  d2af4a0268e0a3df4fe8ceda82bb1713a6fd3de1a6fd731e4a8227fa4cad8073
sru_top_FF.lib          1,123,861  77f5fcd65902f58d7090f488efc410d03c27bd047e4811f3c4dd1967ef7d8602
sru_top_SS.spef       232,354,132  1ddee5b89fce5dc881437e78547ca720bb39095f528f49e712f40fe44bd64048
sru_top_TT.spef       232,354,132  1ddee5b89fce5dc881437e78547ca720bb39095f528f49e712f40fe44bd64048
sru_top_FF.spef       232,354,132  1ddee5b89fce5dc881437e78547ca720bb39095f528f49e712f40fe44bd64048
sru_top_func_SS.sdc       133,266  cdf4af79690d526229874d9be8a19382b4cf42400e898cbcf4b51cbf3077b5f3
sru_top_func_TT.sdc       133,235  4ba348ec2c5b14f26ec3403c99f2e3f303f02998281b3e400a606f558e8e7ed4
sru_top_func_FF.sdc       133,202  ea6e28785a35ea7677394cea473f7d9f68cc552ded30da892acda46e78fd7359
sru_top_shift_SS.sdc      132,546  eef9685c86bb2586ae6402da90b4332302d495100a6c2b557b80d0fdf8bc5fad
sru_top_shift_TT.sdc      132,515  1568b82779d60fb8662f9fbdb2f9be1aeb290f2caff95877ef307c84cccb4416
sru_top_shift_FF.sdc      132,482  9068e302b59dd0a390a2e35b979d02e546fdd6dd0eadd216b73c34de1f439ea8
sru_top_signoff.txt         7,191  bf9deb469a04ba541c12290ff6314041639d583ddc160bb7c9fe7e1ddc6c222d
====================  ===========  ================================================================

The GDS that sign-off read has the checksum of the hand-off GDS, which the
hand-off itself requires before it writes the manifest. To check a received
hand-off against its manifest, the checksum column of the file table can be
fed to ``sha256sum`` in the hand-off folder::

   awk 'table && NF >= 3 { print $3 "  " $1 } /^file +bytes/ { table = 1 }' manifest.txt | sha256sum -c

Every line must end in OK. The manifest itself is not in its own table, so
its checksum is given here (SHA-256 a536fa69d2ab8655cd7b78e9a8ddcea1648ae0879e1e8bf6d736c49b888c4940). A GDS rebuilt
from the routed DEF by ``make eco1-gds`` gives the same checksum, and a
layer-by-layer XOR against the hand-off GDS (``scripts/gds_xor.py``) must show
no difference on any of its 39 layers.


12. Release 2.0
===============

Release 2.0 is release 1.1's design on a smaller outline, with spare cells for
metal-only changes (run compact). Its function, ports, port order and edges,
clocks, resets, modes, memories, port budgets and registers are those of 1.1,
and sections 3 to 10 hold for it but for the figures given here. It is not a
drop-in for 1.x's footprint: the outline, the pin places and the supply straps
differ. The hand-off views of ``make handoff`` are those of release 2.0, and
their manifest names the release and its commit. Release 1.1.1's views are
built with the variables that ``flow/handoff.mk`` names.

12.1 Outline
------------

The core is 299.808 by 186.84 um and lies 1.08 um inside the die on each side,
which makes the die 301.968 by 189.0 um (57,072 um2, 13.7% less than 1.x). The
block still uses only M1 to M7, routes signals on M2 to M7 over its whole
area, and takes power from its M7 straps.

12.2 Pins
---------

The pins keep their edges, layers, order and shares of each edge (section 3),
so their places in um change with the shorter edges, as the next table shows.
The places are those of the routed DEF.

=====  ===========================  ====  =====  ==============  ==================
Edge   Ports                        Pins  Layer  Span, share     Placed (um)
=====  ===========================  ====  =====  ==============  ==================
west   NPU link (npu_map_*)         34    M4     0.050 to 0.400  61.69 to 68.03
west   npu_rst_n                    1     M4     0.420           79.40
west   npu_clk                      1     M4     0.440           83.15
west   ISP stream (isp_*)           77    M4     0.500 to 0.950  94.52 to 112.19
north  AXI4-Lite (axil_*)           106   M5     0.150 to 0.460  128.80 to 138.88
north  core_clk                     1     M5     0.500           150.97
north  cfg_clk                      1     M5     0.515           155.53
north  core_rst_n                   1     M5     0.540           163.07
north  cfg_rst_n                    1     M5     0.555           167.58
east   out_tready                   1     M4     0.500           94.52
east   output stream, other out_*   179   M4     0.350 to 0.650  66.20 to 122.84
south  scan_en, scan_in, scan_out   33    M5     0.100 to 0.900  30.20 to 271.74
total                               436
=====  ===========================  ====  =====  ==============  ==================

The pin placer packs each group at the least spacing within its span, as in
1.x, so most groups take only part of the span that they may use.

12.3 Supply straps
------------------

The M7 straps keep their width, gap and pitch (section 7.1), and there are 14
of each rail over the narrower core, as the next table gives.

=========================================  ========================================================
Figure                                     Value
=========================================  ========================================================
VSS strap centres                          5.080 + 21.60k um from the die's west edge, k = 0 to 13
VDD strap centres                          5.784 + 21.60k um from the die's west edge, k = 0 to 13
Extent                                     y = 1.071 to 187.929 um, the core's height
Share of the M7 tracks                     5.7% (run compact)
=========================================  ========================================================

12.4 Spare cells
----------------

The block carries 145 spare clusters of 13 cells each, 1,885 spare cells in
all, placed on a regular grid and in every memory channel so that every
standard-cell row has a cluster within 25 um (Manhattan). A cluster holds the
cells in the next table, on two rows, with a tie cell for each row.

=====================  ======  ==========================================
Cell                   Count   Use
=====================  ======  ==========================================
NAND2x1, NOR2x1        2 each  any gate with an inverter
INVx1                  2       polarity
AOI21x1, AOI22x1       1 each  and-or cones
OAI21x1, OAI22x1       1 each  or-and cones
XOR2x2                 1       compares and parity
BUFx2                  1       a buffer for a longer wire
SDFHx1                 1       a register, clocked by core_clk
TIELOx1                2       hold every input low
=====================  ======  ==========================================

Every spare is named ``spare_<cluster>_<index>`` and is placed fixed. Its
inputs are tied low through the tie cell of its row, on nets named
``spare_<cluster>_tie_<row>``, and its outputs are open. The spare register's
clock pin is on a leaf of the core_clk tree, so it is clocked like its
neighbours, and its D, SI and SE pins are tied. No spare is on a scan chain.
The netlist of the hand-off contains the spares, and the project's spare check
(``scripts/check_spares.py``) lists them.

A metal-only change uses the spares as follows. The changed logic is mapped
onto the cells of the nearest clusters. For each spare that is used, its
input pins are moved from the tie net to the new signal nets and its output
pin is connected, in the metal and via layers alone. A new register takes the
cluster's SDFHx1, whose clock is already balanced. Such a register stays off
the chains, and its SE pin stays tied, so it does not shift. A cluster holds
12 gates and one register, and four or five clusters lie within 25 um of any
point, so a change of about 50 gates and a few registers, as release 1.1's,
fits one region. A register on cfg_clk or npu_clk needs the spare's clock pin
moved to a leaf of that tree. The change then gets a sign-off configuration
of its own, with the base layers frozen.

12.5 Timing, power and views
----------------------------

The ports keep their budgets (section 6), and the hand-off constraints are
derived in the same way from the derivative's own clock latencies. The figures
of the sign-off run of release 2.0 are given in the README. The hand-off of
release 2.0 was built from the release build of commit e146bf7 (run
release_2_0), and its manifest has the SHA-256 checksum
382bd827a10edf5dd9f0f11a29abc9ee19f9c5d8b554a0e542dc0b3b1d77cd54. Its views
are checked against the manifest as in section 11. The hand-off GDS
(40b746cb896c0f70a450bf5687ffa3be1afa80807ccee74799ed950bd7bbee61) is the
file that sign-off read, and ``make compact-gds`` rebuilds it byte for byte.

13. Release 2.1
===============

Release 2.1 is release 2.0 with one change of function, made in the metal and
via layers of M1 to M4 alone (run eco2). CTRL gains the PLAIN field, and ID
reads 0x53525502, whose low byte is the revision (*Psephite-SRU Interface*,
sections 7.2 and 7.3). Everything else is 2.0's: outline, pins and their
order, abstract, supply straps, clocks, resets, modes, memories, budgets and
the rest of the register map. Release 2.1 is therefore a drop-in for 2.0. The
hand-off views of ``make handoff`` are those of 2.1, and 2.0's are built with
the variables that ``flow/handoff.mk`` names.

13.1 What changes for software
------------------------------

CTRL holds RUN in bit 0 and PLAIN in bits 7:4, and a write of CTRL sets both.
Software that writes CTRL with 0 or 1, as 2.0's driver does, leaves PLAIN at
0, and every tile that its map marks as ROI stays an ROI tile. With bit 4+k
at 1, every tile of detection class k is a plain tile, whatever its ROI flag,
without a change of the coefficients or of the NPU's maps. A stripe takes
PLAIN at its start, as it takes ROWS and the taps, so a change acts from the
next stripe (interface section 10.2). PLAIN changes one core_clk edge after
``axil_bvalid`` of the CTRL write, and only cfg_rst_n resets it. A driver tells
2.1 from 2.0 by ID's low byte.

13.2 Throughput with PLAIN
--------------------------

A plain tile takes a lane 512 core_clk cycles and an ROI tile twice that, and
two lanes share the tiles. With a share r of ROI tiles, a stripe is therefore
processed at 2 x 1,024 / (512 x (1 + r)) luma output pixels a cycle inside a
stripe, which is 2.857 at r = 0.4 against the target of 2.85. At r = 0.7 it
falls to 2.353, below the target. The driver keeps the share of tiles that
stay ROI at 0.4 or less by setting PLAIN for the classes that matter least,
since the share after PLAIN is r times the part of the ROI tiles whose class
is not plain. The bench measures these cases as the next table gives. The two
figures that the specification bounds are taken over the stripe period of two
1080-row stripes sent back to back, stripe change included (*Psephite-SRU
Plan*, section 4), and the figure without PLAIN over bands 2 to 4 of one
88-row stripe.

================================================  =================================  ===================
Workload                                          Figure                             Luma pixels a cycle
================================================  =================================  ===================
40% ROI tiles, PLAIN 0, stripe period             luma_px_per_cycle                  2.8559
About 70% ROI tiles, PLAIN 0xC, stripe period     roi70_plain_luma_px_per_cycle      2.926
About 70% ROI tiles, PLAIN 0, inside one stripe   roi70_in_stripe_luma_px_per_cycle  2.353
================================================  =================================  ===================

With PLAIN at 0xC, classes 2 and 3 are plain, and 11 of the stripe's 30
columns of tiles stay ROI. The figures are those of release 2.3's bench in the
whole sign-off run of run overlap, each under its name with ``bench_`` in
front. Release 2.2 gives 2.8485 and 2.918 over the stripe period, because it
takes the next stripe only after the end-of-stripe beat (section 15).

13.3 ROWS between a map header and its stripes
----------------------------------------------

The outcome of a ROWS change between a map header and the stripes that use its
map is given in *Psephite-SRU Interface*, section 5.2. The driver writes ROWS
after the first beat of the last stripe at the old height has been taken, and
the NPU holds the header of the first map at the new height until
``axil_bvalid`` of that write has risen. A map whose header was taken before
the write is sent again after it.

13.4 Layout and views
---------------------

The change uses 55 of 2.0's spare cells (8 registers and 47 gates) and
rewires 7 pins of base cells, and it adds, removes, moves and resizes no cell.
Only the masks of M1 to M4 and V1 to V3 change. The LEF abstract is 2.0's, so
the SoC's floorplan, routing and power grid at the block stay as they are.
The timing views differ from 2.0's only through the changed nets, and the
figures of the sign-off run are given in the README.

14. Release 2.2
===============

Release 2.2 is release 2.1's function with a clock gate in front of every
memory, laid out anew on 2.0's outline (run low_power). Each memory is
clocked only in a cycle in which it is read or written, and not at all while
``scan_en`` is 1. Ports, registers, ID (0x53525502), clocks, resets, modes,
budgets, the pins and their order, and the output cycle for cycle are 2.1's,
so 2.2 is a drop-in for 2.0 and 2.1. Every mask is made again.

14.1 What changes for the SoC
-----------------------------

Nothing changes for software: the register map, PLAIN, the throughput and the
driver sequences of sections 10 and 13 hold as they are, and ID reads 2.1's
value, so a driver cannot tell 2.2 from 2.1.

The power at the workload falls as the next table gives, since an idle
memory no longer draws clock power (40% ROI tiles, TT, the whole sign-off
runs of runs eco2 and low_power).

==========================  ==============  ==============
Figure                      Release 2.1     Release 2.2
==========================  ==============  ==============
Power at the workload       210.3 mW        121.3 mW
Memories, of that           142.8 mW        57.1 mW
Static IR drop, VDD / VSS   1.49 / 1.68%    1.15 / 1.44%
==========================  ==============  ==============

The saving is
measured with the kit's memory model, which charges 1.345 pJ on each edge of
a memory's clock whatever its enable. A compiled memory that gates its own
clock on its enable would show less saving, because such a memory would
already draw less than the model says.

In scan shift the memories are neither clocked nor written, so their contents
survive a scan load, and a test program that expects a memory to take shifted
data must write it in capture. The hand-off views have 2.1's abstract outline
and pins line for line, and new Liberty models, parasitics and netlist.

14.2 Sign-off
-------------

Release 2.2 is signed off at commit 29545ef: its release run ended in SIGNOFF
PASS, and the hand-off views of that run are listed in run release_2_2. Its
top-level testbench takes 552-row stripes through both map slots, so that the
second bank of each slot (map words 512 on) is written and read, and the
product's 1080-row stripe with a full map of 1,020 words runs beside it. The
same stripes pass on 2.1's source, so 2.1 shows no fault there either. They
were not run on the earlier releases (run bench_gaps).

15. Release 2.3
===============

Release 2.3 is release 2.2 with one change at the stripe change, laid out
anew on 2.2's outline and pins (run overlap). A stripe that starts while the
previous one is still in progress is queued: its first rows enter the line
buffer while the previous stripe's last bands run, and its tiles begin two
core_clk edges after the previous stripe's end-of-stripe beat (*Psephite-SRU
Interface*, section 4.1). Ports, registers, ID (0x53525502), clocks, resets,
modes, budgets, the pins and their order are 2.2's, and its abstract is 2.2's
line for line, so 2.3 takes the place, wiring and constraints of 2.0 to 2.2.
A driver that changes ROWS, the taps or PLAIN between stripes and an NPU that
sends the next frame's map at the first beat of the current frame's stripe 0
follow the timing of section 15.1.

15.1 What changes for the SoC
-----------------------------

The ISP port opens for the next stripe before the running stripe has ended.
With 1080-row stripes it takes the next start-of-stripe packet once 66 of the
running stripe's 68 bands have ended, and then the next stripe's first 30
luma and 14 chroma rows, so an ISP that offers the next stripe right behind
the last packet of the running one is held back for far less time. On the
output port the next stripe's first beat follows the end-of-stripe beat after
64 idle cycles, where 2.2 left about 1,950. The throughput over stripes sent
back to back changes as the next table gives (bench runs workload and basic,
*Psephite-SRU Plan*, section 4).

==========================================  ============  ============
Figure, over the stripe period              Release 2.2   Release 2.3
==========================================  ============  ============
40% ROI tiles, luma pixels a cycle          2.8485        2.8559
About 70% ROI tiles, PLAIN 0xC              2.918         2.926
Stripe period at 40%, core_clk cycles       727,964       726,082
==========================================  ============  ============

For software one point of timing changes. A stripe still takes ROWS, the taps
and PLAIN at its first beat, and that beat can now come while the previous
stripe runs. A driver that changes them for the next stripe clears RUN, writes
them and sets RUN again. A stripe whose first beat was
taken before RUN fell, which can be a stripe queued behind the running one,
keeps the old values. BUSY stays 1 from the first stripe's start to the last
stripe's end-of-stripe beat while stripes follow each other.

For the NPU one point of timing changes. A stripe takes its map, and stripe 0
of a frame records its frame and releases the other maps of its stream, when
its tiles begin (*Psephite-SRU Interface*, section 5.3, rules 4 to 6). For a
queued stripe that is two core_clk edges after the previous stripe's
end-of-stripe beat, up to about two bands after its first beat: 15,614 edges
in the workload run with 1080-row stripes (run overlap). The NPU therefore
sends the header of the next frame's map only after the tiles of the current
frame's stripe 0 have begun, that is once that stripe's first beat has been
taken and STRIPES_DONE counts the stripe before it. A header taken earlier,
while both slots hold complete maps, overwrites the map of the queued frame
(rule 3), whose stripes then run as plain tiles. The window for the next map
is as long as in 2.2, and it starts at that point instead of at stripe 0's
first beat.

The power at the workload is 132.7 mW at TT, against the limit of 150 mW, on
2.3's workload run of two 1080-row stripes sent back to back. 2.2's 121.3 mW
came from a 136-row workload in which the lanes idle for a larger share of
the run, so the two figures do not compare the designs (run overlap, section
5). The hand-off views have 2.2's abstract line for line, and new Liberty
models, parasitics and netlist.

15.2 Sign-off
-------------

Release 2.3 is signed off at commit f8aae87: its release run ended in SIGNOFF
PASS, and the hand-off views of that run are listed in run release_2_3. Its
top-level testbench sends two 1080-row stripes back to back in the workload
and basic runs and takes the throughput over the stripe period, and 2.2's
source fails the workload run on that figure (run overlap).
