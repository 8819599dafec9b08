Release 2.2: the low-power base
===============================

Release 2.2 is release 2.1's function with a clock gate in front of each of
the 26 memories, laid out anew from synthesis on 2.0's outline and pins
(*Psephite-SRU Plan*, section 18). The whole run of ``signoff/sru_lp.toml``
with ``--record`` on the final layout passed every check but one, a pending
row that the run itself asked to remove (section 7). It measured 121.35 mW at
the workload against 210.33 mW for 2.1, within the specification's goal of
150 mW. The saving is measured with the kit's memory model, which charges
1.345 pJ on both edges of a memory's clock whatever its enable. A compiled
memory that gates its own clock on its enable would already draw less than
that model says, and the saving would be smaller.

1. Power before and after
-------------------------

The power check's instance table, split by ``scripts/power_groups.py``, gives
the groups below for 2.1's record run (run eco2) and 2.2's. Memories include
the fixed array power that sign-off adds to each macro (44.2 mW for all 26),
and leakage is taken out of the other groups. Both runs use the same
workload (40% ROI tiles, TT).

==========================  ==============  ==============
Group                       2.1 (mW)        2.2 (mW)
==========================  ==============  ==============
Luma line buffers (10)      52.80           18.11
Chroma line buffers (5)     26.38           9.03
Tile maps (4)               21.07           6.01
Seam strips (3)             15.81           5.04
Coefficient stores (4)      26.73           18.93
Memories                    142.79          57.11
Clock network               18.84           16.43
Registers                   31.82           32.04
Logic                       13.16           12.10
Leakage                     3.72            3.66
Total                       210.33          121.35
==========================  ==============  ==============

Each memory's access share, the static probability of its ``ce_in`` in the
workload's activity, is the same in both runs, since the function is the
same. ``scripts/memory_access.py`` gives the shares below and the clock power
that they predict with one gate a memory. 2.2's run measured each memory's
clock power within 0.002 mW of that prediction. The estimate of the plan's
first draft is given beside.

=========================  ==========  ========  ===============  ===============
Memories                   Estimate    Measured  Clock, 2.1 (mW)  Clock, 2.2 (mW)
=========================  ==========  ========  ===============  ===============
Luma line buffers (10)     about 5%    8.05%     37.68            3.03
Chroma line buffers (5)    about 5%    7.99%     18.84            1.51
Tile maps (4)              under 2%    0.08%     15.07            0.01
Seam strips (3)            about 15%   4.67%     11.30            0.53
Coefficient stores (4)     about 60%   47.47%    15.07            7.15
All (26)                                12.49%    97.96            12.23
=========================  ==========  ========  ===============  ===============

The prediction from 2.1's run was 124.6 mW, and 2.2 measured 121.35 mW. The
remaining 3.3 mW come from the clock network (2.4 mW less, with 2,395 cells
against 2,820, since the gates replace the memories' clock buffers and the
hold-buffer count fell) and from logic (1.1 mW less). The workload runs one
stripe, so tile-map banks 1 to 3 are never enabled.

2. Source and bench
-------------------

``eco/lp/rtl.patch`` gives each memory wrapper a clock gate (the kit's
ICGx2) and a ``scan_en`` input. The first patch opened the gate with the
registered request alone, as the review's fix states, and tied the test
enable low. On the first placed layout, the scan shift simulation then found
all 26 memories clocked while ``scan_en`` was 1 (309 to 914 edges each),
because the request registers shift chain data, which is the failing case of
review row L2. The gate's enable is therefore the request ANDed with NOT
``scan_en``, and the scan shift simulation of the final layout counts no
memory clock edge in shift (``26 macros, 0 clocked in shift``).

The twice-patched bench passes on the thrice-patched source, with coverage at
99.4% of lines and 98.7% of branches, and equivalence of the final netlist
with the resynthesized source was proved by the sign-off command and by the
project's own job (``make equiv-lp``, EQUIVALENT, and NOT-EQUIVALENT on the
netlist with one gate changed). Gate-level simulation passed every run on
both netlists from three random starts and from all ones. The unit benches
pass on the thrice-patched copy, with two new checks: ``sram_tb`` holds each
wrapper's read data across idle cycles and its gate closed in shift, and
``lane_tb`` runs with the output ready at 20% to hold a record on offer.

3. Layout attempts
------------------

The layout was closed in three attempts, all on the same synthesized netlist
(100,358 cells), and a fourth build that only took the pins from 2.0's
floorplan. The first whole run on attempt 3 failed the frozen check with 383
pins moved, because the pin placer had spread the same groups over the same
spans in another order for the new netlist. The floorplan stage now places
each pin as 2.0's floorplan DEF has it, and the final layout's abstract is
2.1's byte for byte. The table gives each build's figures from the flow's
own reports, with hold buffers counted by ``scripts/hold_buffers.py``.

=============================  ==========  ==========  ===========  ==========  ==========
Build                          Hold        Cells       Setup, SS    Hold, FF    Tightest
                               buffers     (um2)       (ps)         (ps)        at route
=============================  ==========  ==========  ===========  ==========  ==========
2.1 (2.0's layout)             30,455      21,717      +5.2         +4.1        116%
Attempt 1                      18,993      20,940      +4.2         +10.4       115%
Attempt 2                      15,360      20,634      +1.7         +4.2        118%
Attempt 3                      13,434      20,444      +4.8         +4.6        118%
Attempt 3, 2.0's pins (final)  12,456      20,278      +0.1         +4.6        111%
=============================  ==========  ==========  ===========  ==========  ==========

Cells are standard cells without fill and taps, the figure of the sign-off
command's ``cell_area_um2``. Tightest is the global route's tightest area
after the clock tree, in percent of what detailed routing can fill.

Attempt 1 had the chains by clock leaf, the write-data buffers, design repair
after hold repair in the repair stage's first round and the later rounds at
0 ps. The chains cut the scan shift hold buffers from 19,201 to 3,068, but
the memory gates, fed from the nearest leaf's input as 2.1's buffers were,
clocked the memories 58 ps after the registers' mean at SS, and the memory
pins took 6,673 hold buffers against 4,762. The route stage added 9,709, most
of them after setup repair on global routes had resized 8,398 cells. Its
sign-off power was 122.38 mW.

Attempt 2 fed each gate three tree buffers above its leaf, which brought the
memories to between 21 ps before and 14 ps after the mean, and limited setup
repair on global routes to a few cells at a time. The clock-tree stage then
needed 2,107 hold buffers instead of 6,229 and the memory pins 2,679, but the
route stage still added 10,759. Reports of that stage's database before its
hold repair showed 1,739 endpoints below the margin in shift mode at FF and
506 at SS, most of them at memory pins. The shift mode leaves ``scan_en``
free, so the memory gates' enables are not constant there, and the sign-off
command times the same paths.

Attempt 3 repaired hold on global routes to 5 ps instead of 10, since the
repair stage repairs it to 10 ps again on the routed wires. The route stage
then added 8,017, and the repair stage 3,310. The final build has 12,456 hold
buffers, 41% of 2.1's.

4. Memory clocks
----------------

Every memory's clock pin is driven by its own gate, at most 3.7 um from the
pin (``make lp-memory-clocks``), and each gate's clock comes from the tree
three buffers above the nearest register leaf. The clock-tree stage's report
(``memory_arrivals.rpt``) gives the arrivals against the registers' mean.

=======  ======================  ======================
Scene    Gates (ps)              Macros (ps)
=======  ======================  ======================
SS       -95.3 to -73.3          -11.2 to +16.9
FF       -60.3 to -44.9          -18.7 to -1.8
=======  ======================  ======================

The gates' enables, timed on sign-off's parasitics (``make lp-gates``), have
at least 171.7 ps of setup slack at SS and 99.3 ps of hold slack at FF. Each
enable is the request register's output, shared with the macro's ``ce_in``,
so it passes the memory pin's hold buffers.

5. Hold buffers by class
------------------------

The classes follow the place where each buffer's path ends (plan, section
18.3). A buffer that serves several classes is counted once, under a
crossing, a memory pin or a functional path before scan shift.

======================================  ==========  ==========
Class                                   2.1         2.2
======================================  ==========  ==========
Scan shift                              19,201      2,683
Memory pins                             4,762       3,042
Functional, core_clk                    3,687       2,560
Crossings and shared cones              2,081       3,313
Functional, cfg_clk and npu_clk         210         266
Input ports, scan enable, outputs       514         592
All                                     30,455      12,456
Area (um2)                              2,444.4     1,002.0
======================================  ==========  ==========

By stage, 2.2's clock-tree stage put in 1,787, routing 7,509 and the repair
stage 3,160. The repair stage ended its first round with hold at +4.6 ps, so
no later round ran. The crossings and shared cones grew by 1,232, nearly all
into cfg_clk registers from cones that core_clk and cfg_clk both launch,
added in the route stage. The clock-tree stage left cfg_clk 6.4 ps after
core_clk at the crossing registers, against 1.1 ps in 2.0. The cause of the
growth was not analysed further.

6. Timing and IR drop
---------------------

The table compares the whole runs' slack at each corner, in functional mode
unless named. Hold is held to the specification's bar of 0 with 8 ps of
uncertainty, and 2.1's +4.9 ps at FF is the figure reported against (review
row L3).

======================  ==========  ==========
Check                   2.1 (ps)    2.2 (ps)
======================  ==========  ==========
Setup, SS               +3.9        +0.1
Setup, TT               +68.5       +65.1
Setup, FF               +98.7       +95.3
Hold, SS                +16.1       +24.9
Hold, TT                +9.0        +14.4
Hold, FF                +4.9        +6.1
Shift, setup at SS      +508.8      +530.5
Shift, hold at FF       +4.9        +6.1
Port-register skew      20.5        20.5
======================  ==========  ==========

The worst setup path at SS is 2.1's, from ``out_tready`` to the packer's
output bank, with 0.1 ps to spare. The worst hold path at FF is the same
port's. Static IR drop is 1.15% on VDD, worst at ``clkbuf_leaf_58_core_clk``
(297.1, 75.3 um), and 1.44% on VSS, worst at ``clkbuf_leaf_48_core_clk``
(267.3, 117.2 um), against 1.49% and 1.68% for 2.1.

7. Sign-off runs
----------------

The whole run with ``--record`` on the final layout printed the following.

::

   PASS  frozen       4 of 4 items passed, 542 s
   PASS  power        5 of 5 items passed, 1638 s
   FAIL  mutants      2 of 3 items passed, 1858 s
           fail pending/all: nothing fails under the pending row sru_lp:mutants:all: remove the row
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 190 s
   SIGNOFF FAIL sru_lp (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, record

The row listed the mutant bar that only a release misses (section 8). In an
ordinary run the draw stands at 26 of 30, and the command fails a row under
which nothing fails, so the row was removed. The mutant check alone, without
the row, was run again on the same source (``--only
lock,design,bench,mutants``) and passed with 26 of 30 and 20 of 20. Every
other check passed, among them frozen (ports, pins, pin order and outline
against 2.1's final DEF), equivalence, gate-level simulation, DRC, LVS,
crossings, the power goal (121.35 mW, at most 150) and the die area.

8. Mutants and the review's points
----------------------------------

The default draw on 2.2's source holds two mutants of the new gates that the
locked bench cannot see. Survivor 8 holds the ``scan_en`` term of tile-map
bank 1's gate at 1, so that bank is never clocked, and no run of the locked
bench writes a map past word 511, where bank 1 begins. Survivor 28 holds seam
strip 0's gate open, which changes only that memory's clock while it is idle.
The extra bench ``tests/bench/memory_clock_tb.sv`` holds every memory's clock
edge to its enable, cycle by cycle, and exercises all 26 memories, the four
tile-map banks among them. It catches both, and with it the draw stands at
26 of 30 and 20 of 20. The command does not count an extra bench at a
release, and there the draw stands at 24 of 30 (80%, against 85%), which a
release run fails. The top-level bench is locked, so no better test can be
added where the release counts it.

No mutant of 2.1's default draw was caught only because the memory model
returns unknown data after an idle edge. Every one of 2.1's 50 mutants was
drawn by a 2.2 run and kept its verdict: 46 caught and the same four
survivors. The memory-related catches of 2.1 failed on pixel errors, not on
unknown data, since 2.1's bench already passes with unknown data on every
idle read port.

A further draw with ``--seed 22`` caught 27 of 30 and 17 of 20. It holds no
mutant of the PLAIN logic, as neither default draw does, so PLAIN stays
covered by the three planted faults, which the whole run caught. Of its
survivors, ``read_q2`` stuck at 0 in the coefficient store and ``held`` losing
``~rec_ready`` in the lane output are now caught by ``lane_tb``, and three are
equivalent at the ports: a flipped magnitude bit that cannot cross 64, a
clip term whose sum never reaches 2^26, and ``seq_step`` read only while
valid. The last three were argued, not simulated.

EST-0332, the estimator note that 2.1's hand-off session filtered, says that
in places every signal layer along one axis is closed. 2.1's ECO stage sets
the signal layers to M2 to M4 for its small route and writes the database with
that setting, so 2.1's database stores M2 to M4, and the 26 memories close
those layers over their whole area. A probe reproduced it on 2.1's database,
not with M2 to M7 set, and not on 2.0's or 2.2's databases, which store M2 to
M7. The slack with the SPEF read was the same with and without the note. 2.1's
database is left as it is, since a change would change its released file.

9. Project checks of the final layout
-------------------------------------

====================================  ================================================
Check                                 Result
====================================  ================================================
Memory clocks (row L1)                PASS, 26 macros each on its own gate; bad cases
                                      fail own-gate, test-pin and shared
Scan shift, 16 chains and memories    42 passed, 0 failed; 41 passed, 1 failed with a
                                      gate's test pin on scan_en
Four-state reset, each reset alone    8 passed, 0 failed; 6 passed, 2 failed with the
                                      cfg reset taken from core_rst_n
Spares                                PASS, 1,911 spare cells in 147 clusters
Layers, straps, Vt mix, utilization   pass; SLVT 8.2%, utilization 74.4%, straps 6.3,
                                      6.8 and 5.7% of M5, M6 and M7
Floorplan, pins, chains, keep-outs    PASS (0 faults)
Abstract against 2.1's                PASS, the same file byte for byte
====================================  ================================================

10. Floorplan and global route
------------------------------

The spine moved 5.4 um north. At placement, the global route's tightest area
is 104% at (251.9, 99.2 um), west of the coefficient columns, with 0.1% of the
die above 100%, against 2.0's 113% beside the tile maps. After the clock
tree, the route stage's global route has 111% at (103.7, 158.5 um) in the
north strip, with 0.6% of the die above 100%, against 2.0's 116%. The south
strip beside the tile maps is no longer the tightest area, but the target of
less than 100% was not reached. The north strip now holds lane 1 and the
seam blender's north part, and its tightest spots follow the bus from the
spine channels to lane 1. The maps below give the share of the M2 to M7 tracks
that the guides of the route stage's global route cover, by 4.56 um bin, for
2.0 (left) and 2.2 (right), red at 100%. The guides are corridors, so the
figures overstate use, and the maps serve to compare the two layouts.

.. image:: ../doc/images/route_map_2_0.png
   :width: 300

.. image:: ../doc/images/route_map_2_2.png
   :width: 300

.. image:: ../doc/images/layout_lp.png
   :width: 480

The layout picture marks the 26 memory gates at their macros' clock pins.

11. CI
------

CI (``.ci/run``) on a clean clone of 070aa12, with an empty home folder,
passed in 1,386 s (23 minutes). It runs 2.2's unit benches, the sign-off
command's bench on the thrice-patched copy, and the new layout through
placement with the floorplan and scan check, the spare check, the memory
clock check with its bad cases and the early sign-off.

12. Not done
------------

The release run counts only the locked bench's mutants, so 2.2's release run
missed the mutant bar (section 8, run release_2_2). The tightest global-route area stays above
100%. Setup at SS has 0.1 ps to spare on the ``out_tready`` path. The memory
views are typical only, so power, IR drop and every path through a memory are
estimates. The ECO stage of 2.2, if one is made, has 1,911 spares.
