First whole sign-off run
========================

1. Run
------

The sign-off command ran whole on the ECO database, its DEF and the merged
GDS of commit 5e15ace (two lanes, 100,506 synthesized cells), in both modes
and at the SS, TT and FF corners, in 51 minutes. It passed 26 checks and
failed three, as its last line shows.

::

   FAIL  electrical   12 of 13 items passed, 2024 s
   FAIL  slack        35 of 36 items passed, 2029 s
           fail setup/func/SS: -0.01265 ns (at least 0), out_tready to u_packer.out_tdata[9]$_DFFE_PP_/D; 137 of 56492 endpoints miss, by 1.033 ns in all
   PASS  drc          3 of 3 items passed, 1885 s
   PASS  lvs          7 of 7 items passed, 831 s
   PASS  ir           2 of 2 items passed, 2378 s
   PASS  routing      6 of 6 items passed, 2714 s
   SIGNOFF FAIL sru (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are given in the next table.

=================================  ==================
Figure                             Value
=================================  ==================
Setup slack, func SS / TT / FF     -12.7 / +46.1 / +79.5 ps
Setup slack, shift SS              +401.7 ps
Hold slack, worst (func FF)        +9.9 ps
core_clk skew at registers         25.8 ps
Port register skew                 14.4 ps
Clock slew at registers (TT)       28.7 ps
Static IR drop                     1.86% (13.0 mV)
Power, workload                    209.5 mW (146.0 mW in memories)
Router markers, DRC markers        0, 0
Utilization                        66.0%
=================================  ==================

2. Misses
---------

Setup at SS misses by 12.7 ps on 137 endpoints, every one of them in the
output port bank, from ``out_tready``. The port budget counts its 464 ps from
the mean clock arrival (244 ps at SS), while the bank's registers get their
clock about 35 ps before that mean, and the raw ready then drives 178
multiplexer selects through a tree of six buffers. The flow's own timing read
-13.1 ps on the same path. The ECO stage's setup repair did not recover it.
The next step is useful skew on the bank's clock leaves after the tree, which
also brings the bank nearer the mean for the port-skew rule.

79 ports meet logic with no buffer between (``axil_araddr`` and others): the
flow inserts no port buffers yet. Buffering every port before placement is
the fix, with ``out_tready`` kept on its direct path into the bank's tree.

The record check failed because ``runs/signoff.csv`` did not exist: the run
was not made with ``--record``.

3. Not checked
--------------

The memories have typical-only timing and no layout, so their paths are
estimates and DRC and LVS take them as black boxes by their LEF pins. The
DRC deck ran on 139 of the die's 693 windows, as the command draws them.
