Whole sign-off run on the closing layout
========================================

1. Run
------

The sign-off command ran whole, with ``--record``, on the ECO database, its
DEF and the merged GDS of the closing layout (run closure_out_tready), on
commit 1f804d9. The synthesized netlist of that commit is the same file, byte
for byte, as the one the layout was built from. The run took 47.5 minutes on
this machine and ended in SIGNOFF PASS, as its lines show.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 84 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  crossings    7 of 7 items passed, 337 s
   PASS  lvs          7 of 7 items passed, 683 s
   PASS  rtl          6 of 6 items passed, 969 s
   PASS  mutants      2 of 2 items passed, 1067 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  power        5 of 5 items passed, 1483 s
   PASS  gatesim      24 of 24 items passed, 1536 s
   PASS  grid         7 of 7 items passed, 1540 s
   PASS  electrical   13 of 13 items passed, 1643 s
   PASS  parasitics   3 of 3 items passed, 1646 s
   PASS  slack        36 of 36 items passed, 1652 s
   PASS  macros       11 of 11 items passed, 1653 s
   PASS  corners      11 of 11 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 1744 s
   PASS  routing      6 of 6 items passed, 2020 s
   PASS  exceptions   3 of 3 items passed, 2810 s
   PASS  constrained  19 of 19 items passed, 2812 s
   PASS  clocks       22 of 22 items passed, 2812 s
   PASS  sdc          24 of 24 items passed, 2813 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote the run's main figures to ``runs/signoff.csv`` and
compared nothing, because the file did not exist before this run.

This layout was then replaced. The project's own equivalence proof could not
decide it, because of the copies of the clock gates that its tree held (run
closure_out_tready, section 5). The closing layout, built without them, has
its whole run in run signoff_release, and its figures replace these.

2. Figures
----------

The main figures of the run are given in the next table.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup slack, func SS / TT / FF     +9.6 / +65.5 / +94.6 ps
Setup slack, shift SS              +457.8 ps
Hold slack, func SS / TT / FF      +27.4 / +16.4 / +10.6 ps
core_clk mean arrival, SS          255.7 ps
Port-register skew, worst          19.9 ps (at most 35.7)
Clock slew at registers (TT)       41.7 ps (at most 60)
Static IR drop, VDD / VSS          1.61% (11.3 mV) / 1.58% (11.1 mV)
Power, workload at TT              211.9 mW (145.8 mW in memories)
Router markers, DRC violations     0, 0
LVS opens, shorts                  0, 0
Synthesized cells, sign-off count  100,480
Placed cells                       142,975
Utilization                        66.4%
Line and branch coverage           99.4%, 98.6%
Mutants caught, all / control      26 of 30, 20 of 20
Throughput, workload               2.857 luma px/cycle
Die, core aspect ratio             324.702 x 203.58 um (66,103 um2), 1.601
=================================  ==========================================

The first whole run (run signoff_first) and this one compare as the next
table shows.

=================================  ================  ================
Figure                             signoff_first     This run
=================================  ================  ================
Checks passed                      26 of 29          28 of 28
Setup slack, func SS               -12.7 ps          +9.6 ps
Hold slack, worst                  +9.9 ps           +10.6 ps
Ports without a buffer             79                0
Static IR drop                     1.86%             1.61%
Power, workload                    209.5 mW          211.9 mW
Verdict                            FAIL              PASS
=================================  ================  ================

3. Not checked
--------------

The SRAM views are typical only, so every path that touches a memory, and the
memory power, are estimates. The sign-off command notes that its DRC deck ran
on 139 of the die's 693 windows and did not judge 66,126 markers in 12 rules
that stock blocks break too, that the memories stay black boxes in LVS and in
the GDS, and that ASAP7 has no antenna rules. The equivalence of the routed
netlist was proved with scan_en at 0 and without the scan outputs. The four
mutant survivors of run mutants remain. The project's own checks (scan shift
through every chain, four-state reset, layers, straps, floorplan) are not part
of this run. They run in the project's test target, ahead of the whole run
that ``make signoff`` makes from a clean checkout.
