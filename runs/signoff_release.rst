Sign-off runs of the closing layout
===================================

1. Record run
-------------

``make signoff`` ran on a clean clone of commit 34c07ef with an empty build
folder and an empty home folder. Its test target passed in 1,388 s (runs
README, section 2) and built the closing layout, without copies of the clock
gates (run closure_out_tready, section 5). The command's whole run was then
made on that layout with ``--record``, because a release run compares with the
record and refuses to write it. It took 49.7 minutes and ended in SIGNOFF
PASS, as its lines show. The clone had no copy of the locked limits beside it,
so the lock check had nothing to compare in this run.

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 81 s
   PASS  bench        17 of 17 items passed, 97 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  crossings    7 of 7 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 785 s
   PASS  rtl          6 of 6 items passed, 944 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  placement    4 of 4 items passed, 1228 s
   PASS  grid         7 of 7 items passed, 1362 s
   PASS  gatesim      24 of 24 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1522 s
   PASS  power        5 of 5 items passed, 1549 s
   PASS  macros       11 of 11 items passed, 1550 s
   PASS  ir           2 of 2 items passed, 1781 s
   PASS  parasitics   3 of 3 items passed, 1825 s
   PASS  electrical   13 of 13 items passed, 1825 s
   PASS  slack        36 of 36 items passed, 1833 s
   PASS  corners      11 of 11 items passed, 1833 s
   PASS  routing      6 of 6 items passed, 1917 s
   PASS  exceptions   3 of 3 items passed, 2944 s
   PASS  clocks       22 of 22 items passed, 2946 s
   PASS  constrained  19 of 19 items passed, 2946 s
   PASS  sdc          24 of 24 items passed, 2946 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run wrote its main figures to ``runs/signoff.csv``, which commit 1167d18
holds.

::

   figures: bench_cycles=1.1056e+05 bench_luma_px_per_cycle=2.857 
   bench_steady_start_ns=28421 bench_steady_end_ns=74482 
   synth_cells=1.0048e+05 die_area_um2=66103 core_area_um2=64966 
   cell_area_um2=21386 wire_length_um=1.0177e+06 power_mw=207.73 
   period_ns=0.714 setup_slack_ns=0.003855 hold_slack_ns=0.010558 
   timed_endpoints=1.3924e+05 exceptions=9 excepted_endpoints=140 
   max_delays_ns=0.714 core_aspect_ratio=1.6013

2. Release run
--------------

The release run (``--release``) then judged the same build on commit 1167d18,
which adds the record file and documents to commit 34c07ef, with the locked
limits beside the clone. It compared the figures with the record and ended in
SIGNOFF PASS in 61.5 minutes, with no check open.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 93 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  grid         7 of 7 items passed, 372 s
   PASS  crossings    7 of 7 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 862 s
   PASS  mutants      2 of 2 items passed, 1280 s
   PASS  macros       11 of 11 items passed, 1313 s
   PASS  rtl          6 of 6 items passed, 1437 s
   PASS  gatesim      24 of 24 items passed, 1576 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  placement    4 of 4 items passed, 1751 s
   PASS  parasitics   3 of 3 items passed, 1908 s
   PASS  electrical   13 of 13 items passed, 1908 s
   PASS  slack        36 of 36 items passed, 1917 s
   PASS  corners      11 of 11 items passed, 1917 s
   PASS  power        5 of 5 items passed, 2253 s
   PASS  ir           2 of 2 items passed, 2763 s
   PASS  routing      6 of 6 items passed, 2961 s
   PASS  exceptions   3 of 3 items passed, 3642 s
   PASS  clocks       22 of 22 items passed, 3645 s
   PASS  constrained  19 of 19 items passed, 3645 s
   PASS  sdc          24 of 24 items passed, 3645 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
----------

The release run's main figures are given in the next table.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup slack, func SS / TT / FF     +3.9 / +66.1 / +99.5 ps
Setup slack, shift SS              +442.3 ps
Hold slack, func SS / TT / FF      +29.0 / +18.1 / +10.6 ps
Port-register skew, worst          21.2 ps (at most 35.7)
Clock slew at registers (TT)       46.8 ps (at most 60)
Static IR drop, VDD / VSS          1.77% (12.4 mV) / 1.69% (11.8 mV)
Power, workload at TT              207.7 mW (145.8 mW in memories)
Router markers, DRC violations     0, 0
Synthesized cells, sign-off count  100,480
Placed cells                       139,926
Utilization                        65.8%
Line and branch coverage           99.4%, 98.6%
Mutants caught, all / control      26 of 30, 20 of 20
Throughput, workload               2.857 luma px/cycle
=================================  ==========================================

The run on the layout with copies of the clock gates (run signoff_closure)
and this one compare as the next table shows.

=================================  ================  ================
Figure                             signoff_closure   This run
=================================  ================  ================
Clock gates in the netlist         1,067             177
Setup slack, func SS               +9.6 ps           +3.9 ps
Hold slack, worst                  +10.6 ps          +10.6 ps
Static IR drop, VDD                1.61%             1.77%
Power, workload                    211.9 mW          207.7 mW
Clock network power                21.0 mW           16.9 mW
Project's equivalence proof        no answer         proved
=================================  ================  ================

4. Not checked
--------------

The SRAM views are typical only, so every path that touches a memory, the
memory power and the IR drop are estimates. The DRC deck ran on a share of
the die's windows and left out markers in rules that stock blocks break too,
as the sign-off command notes, the memories stay black boxes in LVS and in
the GDS, and ASAP7 has no antenna rules. The equivalence of the routed
netlist was proved with scan_en at 0 and without the scan outputs. The four
mutant survivors of run mutants remain. The project's own checks ran in the
test target before the record run.

5. Hand-off
-----------

``make handoff`` then built the views from the same clean clone, on the
release run's folder, in about 7 minutes. Its last line and the head of its
manifest were as follows.

::

   hand-off: 16 views in build/handoff, manifest.txt written
   commit           1167d1813bf9b9ca37adc382665d8ba413320bb8 (clean)
   verdict          SIGNOFF PASS

Every constraint file read back alone with its input slacks equal to the
project constraints', and its output slacks lower by sign-off's reconvergence
credit of up to 28.1 ps at SS, 24.9 ps at TT and 16.8 ps at FF.
