Release 2.1: CTRL.PLAIN as a metal-only change
==============================================

1. Change
---------

Release 2.1 adds CTRL.PLAIN and ID revision 0x02 to release 2.0 in spare
cells, on 2.0's final routed database as ``make`` rebuilds it (routed DEF
b19c5e0c..., GDS 40b746cb..., run release_2_0). The logic is eight core_clk
registers and 47 gates (*Psephite-SRU Plan*, section 17). The source is 1.0's
RTL with ``eco/rtl.patch`` and ``eco/eco2/rtl.patch``, synthesized as the
reference netlist (100,772 cells, against 100,434 for 1.1's patched
netlist). The ECO stage (``flow/eco2.tcl``) applies the committed list
``eco/eco2/spares.csv`` of 171 connections, which ``make eco2-map`` writes
again byte for byte from ``eco/eco2/logic.txt`` and 2.0's database.

The first attempt met every target, so no second attempt was made. The one
choice that departs from the plan is the netlist point of the ROI AND. The
map entry's own nets (``_000927_``, ``_000928_``) run on M5 and M6 from the
tile map, so moving their loads would have changed those layers. The AND
therefore sits on the head entry's flag where it enters ``tile_roi``, and the
RTL patch places it at the same point.

2. ECO stage
------------

The stage released dont_touch on the 55 listed spares and their 24 tie nets,
moved 171 pins (164 on spares, 7 on base cells), destroyed the wires of the
104 nets whose pins changed, and found none of them with wires above M4. It
then held the other 150,845 signal nets as special wires and routed the
changed nets on M2 to M4. The whole stage took 2 minutes 9 seconds at six
threads.

::

   eco2: 171 connections in eco/eco2/spares.csv
   eco2: 104 nets change, 24 tie nets released
   eco2: 150845 nets held as special wires
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (140.2, 153.9) (142.5, 156.2) um: 21% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2313 um.

The global route's two single-track overflows sit in the held wires' own
area, and the detailed router ended with no marker. The flow's slack table
after extraction is given beside 2.0's repair stage in the next table.

============  ===============  ===============  ===============  ===============
Scene         Setup, 2.0       Setup, 2.1       Hold, 2.0        Hold, 2.1
============  ===============  ===============  ===============  ===============
func SS       +5.2 ps          +5.2 ps          +14.8 ps         +14.8 ps
func FF       +100.3 ps        +100.2 ps        +4.1 ps          +4.1 ps
shift SS      +500.3 ps        +500.2 ps        +16.5 ps         +15.1 ps
shift FF      +597.9 ps        +597.8 ps        +5.2 ps          +3.1 ps
============  ===============  ===============  ===============  ===============

Shift-mode hold moved because four of the changed nets are the QN outputs of
``wr_data[4]`` to ``wr_data[7]``, which also drive the next scan input of
their chains. Sign-off reads it at +4.9 ps (section 5).

3. Frozen figures, spares and wires
-----------------------------------

The frozen check of the whole run compared the final layout with 2.0's
routed DEF and kept every listed kind and layer, with no ``except`` entry.

=====================  =======
Figure                 Value
=====================  =======
cells_added            0
cells_removed          0
cells_resized          0
cells_moved            0
nets_rerouted          104
=====================  =======

The change uses 55 spare cells in 19 clusters and leaves 1,830 unused, as the
spare check of the final DEF gives.

::

   note: used: 55 spare cells, 3 AOI22x1_ASAP7_75t_L, 8 BUFx2_ASAP7_75t_L, 11 INVx1_ASAP7_75t_L, 11 NAND2x1_ASAP7_75t_L, 2 NOR2x1_ASAP7_75t_L, 4 OAI21x1_ASAP7_75t_L, 8 OAI22x1_ASAP7_75t_L, 8 SDFHx1_ASAP7_75t_L, 1830 unused
   note: unscanned: spare_67_0 SDFHx1_ASAP7_75t_L, used by the metal-only change, which makes no scan connection
   note: clock: 145 of 145 spare flip-flops clocked from core_clk
   note: chains: 27043 registers on 16 chains, 0 of them spare
   check_spares: PASS (0 faults)

The eight used registers (``spare_67_0``, ``spare_68_0``, ``spare_79_0``,
``spare_80_0``, ``spare_89_0``, ``spare_90_0``, ``spare_91_0`` and
``spare_97_0``) are unscanned for that reason. The wire of the 104 changed
nets, counted by ``scripts/net_wires.py`` from both routed DEFs, is given in
the next table. 49 of the nets are 2.0's, and 55 are new.

=======  ==========  ==========  ==========  ============
Layer    2.0 (um)    2.1 (um)    Added (um)  Vias added
=======  ==========  ==========  ==========  ============
M2       93.6        234.8       +141.2      +55 (V1)
M3       44.1        1,210.5     +1,166.4    +553 (V2)
M4       25.4        868.1       +842.7      +772 (V3)
Total    163.1       2,313.4     +2,150.3    +1,380
=======  ==========  ==========  ==========  ============

The four PLAIN nets are 183, 223, 216 and 222 um long from register to
stripe-start copy, in three pieces with a BUFx2 at each end of the third spine
channel.

4. Masks
--------

``make eco2-xor`` compared 2.1's GDS with 2.0's, layer by layer, with every
layer below M1 and M5 to M7 and V4 to V6 held.

::

   19/0    M1 drawing            3195463      3195518        0         0         0         0  same
   20/0    M2 drawing            1804171      1805071     1610         0         0         0  differs
   21/0    V1 drawing            3970614      3970669      353         0         0         0  differs
   25/0    V2 drawing             621007       621560      729         0         0         0  differs
   30/0    M3 drawing            1277398      1279416     2455         0         0         0  differs
   35/0    V3 drawing             249124       249896      830         0         0         0  differs
   40/0    M4 drawing             538299       539468     1245         0         0         0  differs
   45/0    V4 drawing             156106       156106        0         0         0         0  same (kept)
   50/0    M5 drawing             292619       292619        0         0         0         0  same (kept)
   39 layers, 6 differ (476 s, 4 threads)
   differing layers: M2 V1 V2 M3 V3 M4
   same: no kept layer differs

Six masks are made again: M2, V1, V2, M3, V3 and M4. M1 holds 55 more
polygons in the merged GDS, which are pin-access shapes inside the cells'
own M1, and its XOR is empty. The abstract of 2.1 equals 2.0's line by line
(``make eco2-lef``: outline 301.968 x 189, 438 pins with 464 shapes, no other
differing line).

5. Sign-off
-----------

Before the whole run, ``signoff run --only frozen,equiv,structure,crossings``
and a run of the layout and timing checks passed on the same files. The whole
run of ``signoff/sru_eco2.toml`` with ``--record``, on 2.1's DEF 350b5122... (section
9) with the reference netlist of the twice-patched source, ended in SIGNOFF
PASS with 30 checks passed, and wrote the sru_eco2 rows of ``runs/signoff.csv``.
It took 44.6 minutes.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 82 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  structure    6 of 6 items passed, 139 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  bench        17 of 17 items passed, 175 s
   PASS  design       14 of 14 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  frozen       12 of 12 items passed, 642 s
   PASS  crossings    7 of 7 items passed, 949 s
   PASS  macros       11 of 11 items passed, 1009 s
   PASS  lvs          7 of 7 items passed, 1059 s
   PASS  electrical   13 of 13 items passed, 1116 s
   PASS  parasitics   3 of 3 items passed, 1118 s
   PASS  slack        36 of 36 items passed, 1127 s
   PASS  corners      11 of 11 items passed, 1127 s
   PASS  mutants      2 of 2 items passed, 1158 s
   PASS  power        5 of 5 items passed, 1404 s
   PASS  rtl          6 of 6 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1834 s
   PASS  gatesim      24 of 24 items passed, 1930 s
   PASS  ir           2 of 2 items passed, 1994 s
   PASS  routing      6 of 6 items passed, 2172 s
   PASS  exceptions   3 of 3 items passed, 2448 s
   PASS  clocks       22 of 22 items passed, 2450 s
   PASS  constrained  19 of 19 items passed, 2450 s
   PASS  sdc          24 of 24 items passed, 2450 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 181 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sru_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check kept base_layers, ports, pins, pin_order, outline and
clock_tree and the layers M5, M6, M7, V4, V5 and V6, with no kind or layer
dropped and no ``except`` entry. Equivalence (against the resynthesized
twice-patched source), gate-level simulation, DRC, LVS, the goals (die area
at most 57,072 um2, cells added, removed, moved and resized at most 0, the
throughput with PLAIN at least 2.85) and the five planted faults are among the
passes. The figures are compared with 2.0's record run in the next table.

====================================  ===================  ===================
Figure                                2.0 (run compact)    2.1
====================================  ===================  ===================
Setup at SS, TT, FF                   +3.6, +68.4, +98.9   +3.9, +68.5, +98.7
Hold at SS, TT, FF                    +15.8, +8.8, +5.0    +16.1, +9.0, +4.9
Shift mode, setup and hold            +508.9, +5.0         +508.8, +4.9
Port-register skew (func, SS)         20.5 ps              20.5 ps
Clock skew, latency                   36.3, 264.7 ps       36.3, 264.8 ps
Static IR drop, VDD and VSS           1.49%, 1.68%         1.49%, 1.68%
Power at the workload (TT)            210.32 mW            210.33 mW
Cell area, placed cells               21,716.8 um2,        21,716.8 um2,
                                      142,436              142,436
Wire length, vias                     1,051,322 um,        1,053,472 um,
                                      1,359,583            1,360,963
Registers                             27,043               27,051
Coverage, lines and branches          99.4%, 98.6%         99.4%, 98.7%
Mutants, all and control logic        26 of 30, 20 of 20   26 of 30, 20 of 20
DRC markers, router markers           0, 0                 0, 0
====================================  ===================  ===================

Setup at SS is 0.3 ps better and hold at FF 0.15 ps worse than 2.0's, on the
same paths as in 2.0 (``u_packer.out_tuser[27]`` for hold), which the change
does not touch. The new wires add 0.47 pF of wire capacitance at SS, 0.3% of
the total. The DRC check ran the deck on 118 of the die's 589 windows, as it
does on every run, so not every changed wire was inside a checked window; the
router's own check found no marker on the changed nets.

6. Paths through the change
---------------------------

``make eco2-paths`` timed the paths through the new nets at SS and FF, one
corner a session, with the parasitics of the record run.

==========  ====================================================  ===========  ===========
Corner      Worst path through the change                         Setup        Hold
==========  ====================================================  ===========  ===========
SS          ``wr_addr[8]`` through the CTRL decode and the PLAIN  +161.5 ps    --
            load to PLAIN[2] (``spare_89_0``)
SS          counter register to ``axil_rdata[4]`` through the     +161.6 ps    --
            read value of bit 4 (INV and OAI21)
SS          ``wr_data[7]`` to PLAIN[3] (``spare_91_0``)           --           +51.1 ps
FF          counter register to ``axil_rdata[4]``                 +404.5 ps    --
FF          ``wr_data[7]`` to PLAIN[3] (``spare_91_0``)           --           +8.2 ps
==========  ====================================================  ===========  ===========

The two worst setup paths through the change leave +161.5 ps at SS. The load
of PLAIN passes five spare gates from the CTRL decode, and its last NAND2
drives the four OAI22 of the registers in three clusters (150 ps of slew).
The read value of bit 4 gains two gates and about 50 um of wire to
``axil_rdata[4]`` at x 207.6 um. The stripe-start copies at the south end of
the spine crossing have at least +183.4 ps, and ``tile_roi`` +186.3 ps. The
worst hold path through the change is cfg_clk's ``wr_data[7]`` into the
PLAIN register on core_clk through one OAI22, with 8.0 ps of uncertainty in
the figure. No hold or slew fix was needed, so no spare buffer serves as one.

7. Checks and benches
---------------------

The project's own checks of the final layout passed (``make eco2-check-final``
and its parts): the spare check with the list of uses, scan shift through all
16 chains (16 passed), the four-state reset with the CTRL read (2 passed),
layers, straps, Vt mix and rows, the floorplan and scan check, the router
markers and the flow's slack. The four-state bench was seen to fail on 2.1's
netlist with PLAIN[0]'s register cut from its reset:

::

   1 passed, 1 failed
   25347 ps: CTRL read returns 000000x0 (response 00) with unknown bits

The twice-patched bench on 2.0's source (``make eco2-bench-old``) fails in the
seven runs that carry PLAIN cases and passes in the other five. The first
failing lines are given in the next table.

==========  ============  ================================================================
Run         Time (ns)     First failing line
==========  ============  ================================================================
basic       39.6          ID reads 53525501, 53525502 expected
basic       83,894.6      stripe 1 plane 0 pixel x 99 y 0 is 68, 69 expected
maps        117,476.9     CTRL reads 00000001, 00000041 expected
maps        119,997.3     stripe 0 plane 0 pixel x 162 y 0 is 59, 5a expected
reset_core  32,758.0      CTRL reads 00000001, 000000b1 expected (mask 000000f1)
reset_cfg   56,197.2      CTRL reads 00000001, 000000f1 expected
reset_npu   30,951.5      CTRL reads 00000001, 00000041 expected (mask 000000f1)
reset_all   38,512.8      CTRL reads 00000000, 000000a0 expected
axi         515.2         CTRL read taken at axil_bvalid of a write of 00000050 reads
                          00000000, 00000050 expected
==========  ============  ================================================================

The unit benches ``csr_tb`` and ``scheduler_tb`` of the twice-patched copy
fail on 2.0's source too, and all seven pass on 2.1's. The reference model
with PLAIN at 0 wrote the five locked cases again byte for byte.

The sign-off command's draw of 30 and 20 mutants follows the text of each
expression, so it is 2.0's draw again, and none of it falls in the PLAIN
logic. The three planted faults of the configuration cover that logic
instead: PLAIN without its reset (caught by ``reset_cfg``), PLAIN loaded on
the write condition before ``axil_bvalid`` (review row F1, caught by
``axi``) and the scheduler's classes 1 and 2 swapped (caught by ``maps``).

8. Throughput
-------------

The ``basic`` run measures two stripes with about 70% ROI tiles, without
PLAIN and with PLAIN at 0xC, beside the 40% workload.

==========================================  ===========  ================================
Figure                                      Value        Formula (section 13.2 of the
                                                         integration notes)
==========================================  ===========  ================================
bench_luma_px_per_cycle, 40% ROI            2.857        2,048 / (512 x 1.4) = 2.857
bench_roi70_luma_px_per_cycle               2.353        2,048 / (512 x 1.7) = 2.353
bench_roi70_plain_luma_px_per_cycle         2.934        PLAIN 0xC leaves 11 of 30 ROI
                                                         columns
==========================================  ===========  ================================

The configuration holds the last figure to at least 2.85 as a goal.

9. Files and the start database
-------------------------------

2.1's files from this stage are given in the next table. The start
database was 2.0's, with the checksums of run release_2_0 (routed DEF
b19c5e0c..., routed netlist daea5d12..., GDS 40b746cb...), and 1.0's and 1.1's
DEFs matched run release_1_1_1 (c517ebea..., 84129430...).

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
Reference netlist (2.1)    6251cddb203f4c45...
Final DEF (2.1)            350b5122f9f5554d...
Final netlist (2.1)        e6ab644c78446781...
GDS (2.1)                  84dc9fea3cefeeab...
=========================  ================================================================

The flow changes of this release add stages and targets and change no stage
script of 1.0, 1.1 or 2.0. The release run on a clean checkout of 370baf5
rebuilt all of them with these checksums (run release_2_1).

10. Static IR drop of releases 1.1 and 2.0
------------------------------------------

The worst static drop on VDD fell from 1.77% in release 1.1 to 1.49% in
release 2.0, although 2.0 carries 210.3 mW on a 56,016 um2 core against
207.7 mW on 64,966 um2, which is 17% more power per area (``runs/signoff.csv``).
The grid is the same in both, and so is the way the drop builds up. The
difference lies in where the worst point is. In 1.1 it was a local cluster of
standard cells in a channel between memories with no M7 strap in it. In 2.0
that cluster is gone, and the worst point is a memory whose drop is about the
same as that of 1.1's memories.

The 2.0 figures come from the record run (``build/signoff/sru_compact``,
``report.json`` and ``ir/VDD.*``, ``ir/VSS.*``). The build folder held no
sign-off report of 1.1, so the IR check alone was run on 1.1's layout as
``make`` builds it (ECO DEF 84129430...) with ``signoff run
signoff/sru_eco1.toml --only ir -j 2 --out build/signoff/notes-ir-sru_eco1``.
It gave 1.7709% on VDD and 1.6883% on VSS, the figures that run eco1 records,
and took 25 minutes. The memory views are typical only, so all these figures
are estimates.

Power grid
~~~~~~~~~~

``flow/grid.tcl`` builds the grid from the strap settings of
``flow/settings.tcl``, which ``flow/settings_compact.tcl`` does not change.
The straps are placed from the core's lower-left corner, so they stand at the
same x and y positions in both layouts (``build/grid/sru_top.def`` and
``build/compact/grid/sru_top.def``). The grid is given in the next table.

=======  ===========  =========  ================================  ============
Layer    Width (um)   Pitch      VDD positions (um)                Tracks taken
=======  ===========  =========  ================================  ============
M1, M2   0.018        row        cell rails                        not counted
M5       0.120        5.40 um    x = 2.272 + 5.4k                  6.3%, 6.3%
M6       0.288        10.80 um   y = 3.464 + 10.8k                 6.7%, 6.8%
M7       0.544        21.60 um   x = 5.784 + 21.6k                 5.6%, 5.7%
=======  ===========  =========  ================================  ============

The track shares are those of 1.1 (``build/grid/straps.rpt``, 1.0's grid,
which the ECO keeps) and 2.0 (``build/compact/grid/straps.rpt``). The memories
connect from their M4 supply bars to the M5 straps above them. The sign-off
step feeds each rail as an ideal supply at its M7 straps over the whole core
height, 15 VDD straps in 1.1 and 14 in 2.0. A point's distance from the
supply is therefore its distance in x from the nearest VDD M7 strap.

Worst points
~~~~~~~~~~~~

The next table compares the two IR reports. Powers of single cells and
memories are those that the IR step applies (``ir/VDD.tcl``), and places are
those of ``ir/VDD.voltage.csv``.

===========================================  ===============================  ===============================
Figure                                       1.1                              2.0
===========================================  ===============================  ===============================
Power at the workload (TT)                   207.7 mW                         210.3 mW
Worst VDD drop                               12.4 mV (1.77%)                  10.4 mV (1.49%)
Worst VDD point                              ``clkbuf_leaf_208_core_clk``     seam strip 0 memory
                                             (194.24, 94.23)                  (167.66, 71.35)
Kind of point                                standard cells in a channel      memory
Distance from nearest VDD M7 strap           5.95 um                          10.68 um
Power of the worst instance                  0.023 mW                         5.40 mW
Cell power within 10.8 um in x and y         0.628 mW                         0.001 mW
Worst memory drop                            10.91 mV (luma line buffer 3)    10.45 mV (seam strip 0)
Worst standard-cell drop                     12.40 mV                         9.34 mV
Standard-cell points above 10 mV             57                               0
Average VDD drop (``ir/VDD.log``)            2.67 mV                          3.20 mV
Median VDD drop of all instance points       2.42 mV                          2.92 mV
Largest current in one grid resistor         2.12 mA                          2.41 mA
Worst VSS drop                               11.8 mV (1.69%)                  11.8 mV (1.68%)
Worst VSS point                              ``load_slew11908``               ``memory_clock_buffer_25``
                                             (195.05, 92.34)                  (90.88, 42.66)
===========================================  ===============================  ===============================

In 1.1 the worst point lies in the 12.06 um channel between the two columns of
seam-strip memories (x 185.31 to 197.37 um), at its east side beside seam
strip 2. The 10 x 10 um square around it draws 0.316 mW, which is 95 registers
(0.177 mW, 74 of them in ``u_seam_blender.u_seam_beats``), 6 clock buffers
(0.096 mW), 124 logic cells and 64 hold buffers. The channel beside seam
strips 0 and 2 (y 57.8 to 99.8 um) draws 0.954 mW in all. No M7 strap runs
down this channel. The nearest VDD straps run over the memories on either
side, at x 200.18 um (5.95 um away) and 178.58 um (15.65 um away), so the
channel's current reaches them through the M5 straps at x 191.27 and
196.67 um and the M6 straps (the nearest at y 89.86 um), which the memories on
both sides share. Of the 154 standard-cell points above 9 mV, 149 lie in this one
spot, and its 12.4 mV is 1.5 mV above the worst memory.

In 2.0 the channel between the same memory columns is 9.74 um wide (x 176.02
to 185.76 um), draws 0.599 mW, and has the VDD strap at x 178.58 um inside
it. Its worst point drops 6.27 mV. No standard-cell point reaches 10 mV, and
the worst, 9.34 mV, is at (47.66, 76.41) um next to the clock buffer
``clkbuf_5_0__f_core_clk``.
The worst VDD point is now the memory of seam strip 0. It draws 5.40 mW, and
its centre lies midway between two VDD straps (10.68 and 10.92 um). There is
almost no cell current around it. Every 256x64 memory draws about 5.40 mW in
both releases, so the memories' drops stay near 10 to 11 mV and differ only
with their place in the 21.6 um strap pitch.

Conclusion
~~~~~~~~~~

The higher power density of 2.0 shows in the typical drop (average 2.67 to
3.20 mV, median 2.42 to 2.92 mV) and in the largest current in one grid
resistor (2.12 to 2.41 mA). The worst figure fell because 1.1's worst point was
a local hot spot in a channel without an M7 strap, and the 2.0 placement has
no such spot, so the worst point became a memory at about the level that
memories reach in both releases. The lower figure is therefore not a sign of a
stronger grid, and a later placement that puts a similar cluster in a channel
without an M7 strap could bring the drop back to about 12 mV. The VSS figure
stayed at 11.8 mV. In 1.1 its worst point is in the same hot spot, and in 2.0
it is a memory clock buffer at the north-east corner of tile-map bank 3.

11. Slew round of 2.0's repair stage
------------------------------------

The repair stage (``flow/eco.tcl``) starts from the route stage's database.
Its first round repairs design rules, setup and hold on the routed wires and
routes the changed nets again. Any slew or capacitance violation that remains
then gets up to two more rounds, each of which runs ``repair_design`` and then
the hold repair with the flow's hold margin of 10 ps (``flow/scenes.tcl``). On
release 2.0's layout one such round ran. The stage's own table
(``build/compact/eco/changes.rpt``) gives both rounds.

::

   round   cells_changed  nets_rerouted    setup_wns     hold_wns
   1                6272          12602          5.8          3.9
   2                2630           5243          5.2          4.1

Round 1 wrote the DEF with SHA-256 02f113a4..., which is the layout that the
first sign-off run read (``build/records/signoff_compact_first.json``). Round 2
wrote b19c5e0c..., the layout of the record run
(``build/signoff/sru_compact/report.json``). The change made by round 2 alone
is therefore the difference between those two reports, together with the
stage's log (``build/compact/eco/eco.log``).

Cause
~~~~~

In the route stage's database (``build/compact/route/sru_top.def``) bit 1 of
the line buffers' write data is one net, ``_044069_``. It runs 174.6 um from an
INVx8 (``_123531_``) at x 7.4 um on the west side to the ``wd_in[1]`` pins of
six line-buffer memories (``g_luma[4]``, ``g_luma[6]``, ``g_luma[8]``,
``g_chroma[0]``, ``g_chroma[2]`` and ``g_chroma[4]``), with two earlier hold
buffers on it. The pins lie at y 115.9 um and are spread from x 54.5 to
176.0 um along the row of memories. Round 1's hold repair put the BUFx2
``hold53792`` at (136.08, 135.27) um in front of all six pins, so one small
buffer drove a net of 149.3 um and six 5 fF memory inputs (``net53179`` in
``build/compact/eco/sru_top.def``). Its output slew was 334.6 ps at SS against
320 ps in the first sign-off run. Round 1 runs ``repair_design`` before the
hold repair, so it could not see a slew that the hold repair itself caused.

What round 2 changed
~~~~~~~~~~~~~~~~~~~~

The log of round 2 shows two steps.

::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0046] Found 34 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   3.877 |   0.000 | u_packer.out_tuser\[27\]$_DFFE_PP_/D
       final |     187 |    2410 |            0 |    +0.4% |   3.877 |   0.000 | u_packer.out_tuser\[27\]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0132] Resized 187 instances.
   [INFO RSZ-0032] Inserted 2410 hold buffers.

The slew itself was mended by one cell. In the final DEF ``hold53792`` is a
BUFx2 of the SLVT library. It is the only SLVT cell among the 4,776 buffers
that round 1 inserted, the others being 4,284 BUFx2 and 491 BUFx4 of the LVT
library. The one resize of round 2 was therefore most likely a Vt swap of
``hold53792``, which keeps its area. Its slew at SS fell to 291.9 ps.

The hold repair behind it did the rest of the work. All 34 endpoints that it
found already met hold with at least 3.877 ps, and were only below the 10 ps
margin. It added 2,410 buffers and resized 187 cells, and the worst hold slack
stayed at 3.877 ps. The cells that round 2 changed are given in the next table.
Cell kinds and names come from comparing ``build/compact/route/sru_top.def``
with ``build/compact/eco/sru_top.def`` (round 2's buffers are the last 2,410
by name of the 7,186 ``hold*`` cells that the stage added) and areas from the cell
LEFs.

==============================================  =======  ============
Change                                          Cells    Area (um2)
==============================================  =======  ============
Hold buffers inserted, BUFx2 LVT                2,406    +175.40
Hold buffers inserted, BUFx4 LVT                4        +0.41
Resized by the hold repair                      187      +5.39
Resized by ``repair_design`` (Vt swap)          1        0
Other changed cells                             32       0
Total                                           2,630    +181.20
==============================================  =======  ============

The area of the resizes is what remains of the cell area change after the
buffers. The stage counts every cell whose master or place changed. The log
counts 188 resizes, which leaves 32 cells, and detailed placement reports no
displacement, so these cells were presumably moved by the hold repair when it
placed its buffers.

No cell was removed, and the round had no Vt step of its own
(``limit_slvt_share`` runs only in round 1). Of the 2,410 new buffers, 2,383
drive register inputs, 1,710 of them in the lanes and 529 in the seam blender.
Three drive memory pins.

Cost
~~~~

The next table compares the first sign-off run (round 1's layout) with the
record run (after round 2). Power is at the workload, mode func, corner TT.

=================================  ===============  ===============  ===========
Figure                             First run        Record run       Change
=================================  ===============  ===============  ===========
Placed cells                       140,026          142,436          +2,410
Cell area                          21,535.6 um2     21,716.8 um2     +181.2 um2
Utilization with memories          76.56%           76.88%           +0.32%
Power                              210.13 mW        210.32 mW        +0.19 mW
Combinational power                13.17 mW         13.36 mW         +0.18 mW
Leakage power                      3.720 mW         3.722 mW         +0.002 mW
Workload energy                    16,587 nJ        16,602 nJ        +15 nJ
Wire length                        1,047,448 um     1,051,322 um     +3,874 um
Vias                               1,347,937        1,359,583        +11,646
Wire capacitance                   168.65 pF        169.42 pF        +0.77 pF
Setup at SS                        +4.7 ps          +3.6 ps          -1.0 ps
Hold at FF                         +4.9 ps          +5.0 ps          +0.1 ps
Worst slew at SS (hold53792/Y)     334.6 ps         291.9 ps         -42.7 ps
=================================  ===============  ===============  ===========

The round mended one pin at a cost of 0.8% more cell area, 0.09% more power
and 1.0 ps of setup slack at SS. The IR drop, the clock skew and the
port-register skew moved by less than 0.3 ps or 0.01%.

Next layout
~~~~~~~~~~~

A hold buffer must not be placed at the root of a long, high-fanout memory
net. The next layout should do the following.

1. Buffer the line buffers' write-data bits before the hold repair, so that
   each bit reaches its memories through short branches in the channel.
   A hold delay then lands on one branch and drives a short wire.
2. Run ``repair_design`` again after the hold repair inside round 1, before
   the changed nets are routed again. A slew caused by a hold buffer is then
   mended in the same round, and no extra round is needed.
3. In an extra slew round, repair hold only at endpoints below zero with a
   small margin, as release 1.1's ECO stage does (3 ps, missed endpoints
   only, buffers alone). A slew fix of one cell then does not repeat the
   10 ps hold repair over the whole block, which here cost 2,410 buffers and
   did not move the worst hold slack.

The flow was not changed for this record.

12. Room on the outline
-----------------------

The picture of 2.0 shows free rows in the north strip, while the south strip
beside the tile maps is the tightest routing area (113% of what detailed
routing can fill at x 144.8, y 19.4 um, run compact). The change keeps 2.0's
outline, so this is left for a later outline, as is the hold buffer on the
line buffers' write data (section 11).

13. Attempts
------------

The first mapping met every target: every spare within reach (the longest
net piece is 137 um, with a repeater at each end of the spine crossing), every
changed net below M5, and setup and hold at SS and FF with spare cells only.
No second or third attempt was needed, and nothing was added in base cells.

14. Not checked
---------------

- The ECO stage does not run in CI, because it needs 2.0's routed database,
  whose flow takes about 10 minutes beside CI's other work; CI runs the
  twice-patched bench, the unit benches and the bad cases of the new checks.
- The sign-off command's mutant draw has no mutant in the PLAIN logic; the
  planted faults stand in for it (section 7).
- The four-state reset bench applies one reset of all three domains from
  unknown states and reads CTRL after it; it does not apply each reset alone.
- DRC ran on the deck's sample of windows (section 5).
- The SRAM views are typical only, so memory timing, power and IR drop stay
  estimates, as in 2.0.
