Run bench_gaps
==============

1. Purpose
----------

The first release run of 2.2 (commit b9d0bd4, run release_2_2) failed only
the mutant bar: a release counts the top-level bench alone, which caught 24
of the default draw's 30 mutants against 26. Both new survivors sat in the
memory clock gates. Survivor 8 holds tile-map bank 1's gate shut, and no run
of the bench took a stripe taller than 136 rows, so no run reached map words
512 on. Survivor 28 holds seam strip 0's gate open, which changes only that
memory's clock while it is idle, and only the extra memory clock bench judged
the clocks. This run moves both tests into the top-level bench. The RTL, the
layout, the mutant draw and the locked files stay as they were.

2. Changes
----------

The third bench patch (``eco/lp/bench.patch``) adds the following to the
top-level bench. Every check of 2.1's bench stays, no run is renamed and the
workload run is untouched.

* The short-band run ends with the tall case, after a core reset that empties
  both map slots and clears the counters: two 552-row stripes, frame 6's
  stripe 1 with its map in slot 0 and frame 7's stripe 3 with its map in slot
  1, every pixel compared with the model. The counters, MAP_MISSES among
  them, must read back 0, and all 26 macros must be accessed.
* ``+test=product`` takes one 1080-row stripe at the register defaults, ROWS
  and taps read back first, with a full map of 1,020 words. It runs as an
  extra bench run of ``signoff/sru_lp.toml`` and in CI (``make lp-product``),
  as section 4 explains.
* The bench drives ``memory_clock_pkg`` with a copy of core_clk and sets its
  flag once the resets have been held at start, checks that 26 memory models
  are attached, and fails on any cycle in which a macro's clock edge and its
  ``ce_in`` disagree. The memory models of 2.2's configuration
  (``tests/models``) behave as ``tb/models`` and count into the package.
* The bench's capacity limits grow to the new cases: ROWS_MAX 1080, STIM_MAX
  99,360, OUT_Y_MAX 132,480, OUT_C_MAX 33,120. The short-band watchdog grows
  from 250,000 to 1,003,000 cycles, the tall stripes' measured 602,392 and a
  quarter more, and the product run's is 910,000 for 726,041 measured.

``model/make_cases.py`` writes the two cases from fixed seeds, and the seven
older cases byte for byte as before. In band 34 and later every ROI tile has
class 1 to 3 and lies over a plain tile 4,096 entries lower, and the generator
requires that a lost bank bit, the other slot's map and no map each change the
expected pixels. The next table gives the luma pixels that each change.

===========================  ===========  ==========  ========
Stripe                       Lost bank    Other slot  No map
===========================  ===========  ==========  ========
Tall, slot 0 (552 rows)      5,368        139,454     71,453
Tall, slot 1 (552 rows)      7,602        160,122     88,601
Product (1080 rows)          440,973      --          473,681
===========================  ===========  ==========  ========

Two planted faults of ``signoff/sru_lp.toml`` hold the judgement to its
purpose (review row B4). ``memory_gate_open`` holds seam strip 0's gate open,
which no pixel shows, and must fail the basic run. ``memory_gate_shut`` holds
luma line buffer 0's gate shut. It would fail on pixels anyway, so it is a
command fault: ``make lp-memory-judgement`` must fail with the judgement's own
message. CI runs the same pair (``make lp-memory-judgement-check``).

3. Results
----------

The next table gives the new runs on the RTL in the sign-off command's
simulator, with the counts of each macro's accesses (clock edges with
``ce_in`` high) that the bench printed.

=====================  ==========  ==========  ===============================================
Run                    Cycles      Pixels      Accesses
=====================  ==========  ==========  ===============================================
Tall stripes           602,392     3,179,520   tile-map banks 0 to 3: 1,276, 37, 1,276, 37;
(in +test=short_band)                          every one of the 26 at least 37 times
+test=product          726,041     3,110,400   banks 0 and 1: 1,292 and 1,258; banks 2 and 3
                                               idle (one slot used); the other 22 accessed
=====================  ==========  ==========  ===============================================

The sign-off command's bench check passed all 17 items. It timed the twelve
runs at 39.2 s together in a run of the functional checks alone (``--only
lock,design,bench,coverage,mutants``) and at 53.2 s in the whole run, where
they share the machine with the other checks, and there it notes that over
40 s slows gate-level simulation and mutants. Before the patch the same runs
took 40.4 s in the whole run of run low_power and 33.5 s one after another on
an idle machine. The 40 s aim is therefore met only on a quiet machine, and the
tall stripes' 9 to 12 s are the reason. The product run took 11.5 s beside six
other simulations and would break the aim outright, so it stays an extra bench
run.

Gate-level simulation of the final netlist, built as the sign-off command
builds it and run with its options, passed the short-band run from a random
start (648 s) and from all ones (639 s), the product run from a random start
(706 s), and the basic, reset_core and reset_all runs from random starts. The
judgement saw no disagreement in any of them.

4. Mutants
----------

The mutant check on the sign-off configuration (``--only
lock,design,bench,coverage,mutants``) caught 26 of the default draw's 30 and
20 of 20 in control logic, and the command's notes give the same figures for
the top-level bench alone, the count that binds at a release. Mutant 8 now
fails the short-band run at the first cycle in which bank 1 is accessed:

::

   %Error: sru_tb.sv:53: Assertion failed in sru_tb.fail: memory clock and ce_in
   disagree in 1 cycles, first 0 clock edges at
   sru_tb.dut.u_tile_map.g_bank[1].u_ram.u_macro.u_clock_monitor in the cycle
   ending at 45222.618 ns, with ce_in 1

Mutant 28 fails the backpressure run at 20.7 ns, at the first idle cycle
judged. Coverage by the top-level bench alone is 99.4% of lines and 98.8% of
branches. The next table answers each survivor of 2.2's default draw.

====  ===========================================  ==================================================
No.   Mutant                                       Answer
====  ===========================================  ==================================================
8     ``u_tile_map.g_bank[1]`` gate held shut      Caught by the tall stripes (judgement first)
28    ``u_seam_blender.g_strip[0]`` gate held      Caught in every run by the judgement
      open
1     ``seam_blender``: plane bit 0 stuck at 0     Only write-phase operations take that branch,
      for non-write operations                     and they never carry a beat (run mutants, 3)
13    ``seam_beats``: keep bit 12 compared         Changes out_tkeep only on beats of 5 to 12
      against 4 instead of 12                      pixels, which the design never forms (run
                                                   mutants, 4.2)
18    ``coef_store``: busy stuck at 1              Holds only lane 0's register clock gate open
                                                   while idle; no macro's gate takes it, so no
                                                   port and no macro pin shows it (run mutants, 3)
20    ``npu_rx``: bit 28 of the holding register   The register keeps a word only with core_clk
      stuck at 0                                   slower than the specification allows (run
                                                   mutants, 4.1)
====  ===========================================  ==================================================

5. Release 2.1 on the tall stripes
----------------------------------

``make lp-tall-2.1`` copies 2.1's twice-patched source, applies only the
top-level bench's part of the third bench patch and runs the short-band and
product runs with 2.1's memory models and the pixel checks alone (the
judgement is left out with ``PIXELS_ONLY``, since 2.1 clocks every memory in
every cycle, review row B5). Both passed, with the same cycles and pixels as
2.2, so the released 2.1 shows no fault in tile-map banks 1 and 3 or past
band 8, and 2.2's RTL needs no change. 2.2's DEF, netlist and GDS keep the
checksums of run release_2_2.

A copy of 2.2's source with bank 1's gate held shut (mutant 8) also fails the
tall stripes without the judgement: in the four-state simulator the unknown
map entries reach the lanes, whose assertions fire (``luma record FIFO
overflow``).

6. Sign-off run
---------------

The whole run of ``signoff/sru_lp.toml`` with ``--record`` on the layout of
b9d0bd4, unchanged, ended in SIGNOFF PASS with 30 checks passed, in 53
minutes. Its figures equal the recorded ones, so ``runs/signoff.csv`` is
unchanged. The lines that the new bench moves are these.

::

   PASS  bench        17 of 17 items passed, 161 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 288 s
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 98.8% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 2259 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 2379 s
   PASS  faults       7 of 7 items passed, 255 s
   SIGNOFF PASS sru_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Both planted faults of the judgement were caught: ``memory_gate_shut`` by its
command, which exited with 2 and printed "memory clock and ce_in disagree",
and ``memory_gate_open`` by the basic run. Gate-level simulation of all twelve
runs on both netlists, from three random starts and from all ones, took 2,379 s
against 1,928 s before. Coverage is 1,967 of 1,978 lines and 918 of 929
branches.

CI (``.ci/run``) on a clean clone of 29545ef, with the new runs and the
judgement's bad case, passed in 1,200 s.

7. Review of b9d0bd4
--------------------

The figures below come from 2.2's stage reports, 2.0's equivalents and the
sign-off runs sru_lp and sru_eco2. Where a report did not hold the figure, it
was measured in a read-only session on the stage's database, and nothing was
written back. Those figures are marked as measured. 2.2's stage folders are
those of its fourth build, file for file, so the stage logs name that folder.

7.1 Hold buffers at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.py`` on the clock-tree, route and repair stages'
DEFs places 2,803 of 2.2's 3,313 crossing and shared-cone buffers in the route
stage, 2,004 of them in cones that core_clk and cfg_clk both launch into
cfg_clk registers. 2.0's route stage added 215 in these classes and its
clock-tree stage 1,811.

The cause is the route stage's hold repair, not the clock tree. The route
stage estimates wires on the global routes, then adds the shift scenes and
repairs hold without estimating again, so the shift scenes are timed without
wires. The repair's starting point was measured on the clock-tree stage's
database with the route stage's global route. The shift scenes gave a worst
hold slack of -49.78 ps at ``u_csr.coef_data[213]`` and 2,912 endpoints below
the 5 ps margin, the figures of the first row of the hold repair in
``route/route.log``. Without wires, core_clk, with 11 tree levels and long
nets, loses far more delay than cfg_clk, with 3 levels and a chain of 8
buffers at its port, as the next table shows for the crossing registers.

==============  ====================  ====================  ==================
Scene           core_clk mean (ps)    cfg_clk mean (ps)     cfg_clk later by
==============  ====================  ====================  ==================
func_fast       185.6                 172.2                 -13.4
shift_fast      108.3                 152.1                 +43.8
func_slow       288.4                 285.1                 -3.3
shift_slow      171.4                 254.9                 +83.5
==============  ====================  ====================  ==================

With the shift scenes estimated again, 622 endpoints were below the margin
instead of 2,912, and 146 crossing endpoints instead of 403 (measured). On the
routed wires, the worst hold path through each of the 2,091 route-stage
buffers that end at core_clk to cfg_clk crossings has 19.1 ps of slack at
least and 108.9 ps at the median, so these buffers are not needed. 2.0's route
stage ran in the same order, and its shift scenes showed cfg_clk 39.8 ps
after core_clk at FF (measured), but its clock-tree stage had already
buffered the crossings, and only 15 crossing endpoints fell below 5 ps.

The memory gates do load the core_clk tree. With the 26 gates' clock pins
taken off the tree (measured, placement estimates), core_clk at the crossing
registers moves at SS from 276.9 ps (264.4 to 304.3) to 268.3 ps (262.1 to
273.2), and the registers' mean from 271.2 to 266.3 ps. The spread at these
registers is 39.9 ps with the gates, 11.1 ps without them and 7.6 ps in 2.0.
cfg_clk's chain is tuned after the gates are hung, so the gap of 6.4 ps at SS
that the clock-tree stage reports is what the chain's whole steps leave. Eight
buffers bring cfg_clk from 92 to 283 ps, about 24 ps each, and the loop stops
within half a step. At FF, where hold is repaired, cfg_clk still arrives
6.7 ps before core_clk on the mean (2.0: 8.9 ps). That the gates' loading
added any of the 1,232 buffers is a hypothesis and was not shown.

The next layout should make the following changes.

* The route stage estimates the wires again once the shift scenes are added,
  before its hold repair, or defines them before its first estimate. The
  number of buffers that this saves is known only from a run.
* The repair stage reads its extraction before it adds the shift scenes. The
  same order may apply there and must be checked.
* The memory gates tap branches that feed no crossing register, and the last
  buffer of cfg_clk's chain is a smaller one, so that the gap ends within a
  few picoseconds.

7.2 Route-stage hold buffers by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage inserted 7,509 hold buffers, 5,516 BUFx2 and 1,993 BUFx4, and
every one is still in the final layout. Each buffer is classed by the worst
endpoint that it reaches, as that endpoint stood when the repair started
(measured). Func and shift name the mode whose scenes had the endpoint below
the 5 ps margin, and the shift scenes were then timed without wires (section
1). The last column holds buffers whose endpoints were all between 5 and 25 ps
at the start, which the repair took up on its way. The kind and the launching
clock come from that endpoint's worst path. The next table gives the counts.

=================================  ==========  =======  =======  =======  ===========  =======
Endpoint kind                      Launch      Shift    Func     Both     5 to 25 ps   All
=================================  ==========  =======  =======  =======  ===========  =======
Crossing register (cfg_clk)        core_clk    2,091    0        0        2            2,093
Crossing register (core_clk)       cfg_clk     0        321      0        390          711
Macro pin                          core_clk    1,317    0        116      31           1,464
Scan flop (scan input)             core_clk    282      181      148      584          1,195
Scan flop (scan input)             npu_clk     2        1        0        21           24
Port register                      core_clk    47       0        11       225          283
Port register                      cfg_clk     0        0        0        7            7
Port register                      npu_clk     1        0        4        5            10
Output port                        core_clk    0        0        0        2            2
Other                              core_clk    299      138      111      1,168        1,716
No endpoint below 25 ps            \-          0        0        0        4            4
All                                            4,039    641      390      2,439        7,509
=================================  ==========  =======  =======  =======  ===========  =======

Port registers are those whose worst path starts at an input port, launched
by that port's clock. 4,039 buffers served endpoints that only the shift
scenes without wires put below the margin, and they are the first candidates
for recovery. Note that the route stage's hold repair printed one table for
both modes, so the split is a measurement on the database and not a figure
of the log. The classes agree with ``scripts/hold_buffers.py`` within 1% for
the crossings and macro pins, 2,803 and 1,465 against 2,804 and 1,464.

7.3 Setup on out_tready
~~~~~~~~~~~~~~~~~~~~~~~

The worst out_tready path at SS in sign-off ends at
``u_packer.out_tdata[43]`` in 2.2 with +0.1 ps and at
``u_packer.out_tuser[5]`` in 2.1 with +3.9 ps
(``timing/func/SS/setup.rpt`` of each run). The next table compares the two
paths, in ps.

====================================  ================  ================  ========
Item                                  2.1               2.2               Change
====================================  ================  ================  ========
Reference register clock (launch)     274.2             276.1             +1.9
Port to D pin                         170.6             189.8             +19.2
Cells on the path                     6 (2 hold)        7 (2 hold)
Hold buffers' delay                   59.7              52.5              -7.2
Bank register clock (capture)         243.6             252.0             +8.4
Library setup time                    23.9              15.0              -8.9
Slack                                 +3.9              +0.1              -3.8
====================================  ================  ================  ========

The 3.8 ps went into the path's cells. The data path is 19.2 ps longer and the
launch reference 1.9 ps later, while the bank register is clocked 8.4 ps later
and its setup time is 8.9 ps shorter, since the D pin now falls with a
11.5 ps slew against a rising 15.5 ps one. Split on the same extraction by the
layout's own timing, which gives 0.95 and 5.30 ps for these paths, the wires
take 3.1 ps in 2.2 against 9.0 ps in 2.1, and the cells 186.6 ps against
162.2 ps. 2.2's path runs through a BUFx8 that drives 39 loads (33.0 ps) and
an AO22x1 of 37.0 ps, with one hold buffer of the clock-tree stage and one of
the repair stage on it. The clock-tree stage put the packer's bank 18.0 ps
after the register mean with 36 buffers (2.0: 19.9 ps with 65).

7.4 Tightest global-route area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figure is in the route stage's log, not in ``congestion.rpt``. The next
table gives it with 2.0's and the placement's figures.

=========================  ==================================  ========  =============
Build and stage            Area (um)                           Tightest  Die above 100%
=========================  ==================================  ========  =============
2.0, route                 (144.8, 21.7) to (147.1, 23.9)      116%      0.4%
2.2, route                 (103.7, 158.5) to (106.0, 160.7)    111%      0.6%
2.0, placement             (144.8, 19.4) to (147.1, 21.7)      113%      0.1%
2.2, placement             (251.9, 99.2) to (254.2, 101.5)     104%      0.1%
=========================  ==================================  ========  =============

The die is 302.0 by 189.0 um, so 2.2's tightest area lies in the north strip
and 2.0's in the south strip. ``congestion.rpt`` lists 17 horizontal gcell
edges one track over the adjusted capacity, all between y = 145.9 and
168.7 um, none within 2.3 um of the tightest area. The log counts 18 such
edges with free tracks in all of them. 2.0's report lists 3, at x = 174.4 um.

8. Not checked
--------------

Gate-level simulation of the product stripe runs only in this record, not in
the sign-off command, which simulates the twelve runs. The memory models count
edges at the macro pins of the netlists without delays, so a gate's glitch or
a late edge would not show there. The judgement starts once the resets have
been held for 16 ns at the start of a run; a memory clocked before that is not
judged.
