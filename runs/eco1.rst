Release 1.1: functional ECO on the 1.0 layout
=============================================

1. Change
---------

On 1.0 the ISP port checked CTRL.RUN only when it opened between stripes, so a
port that opened while RUN was 1 stayed open after RUN was cleared, and a
start-of-stripe packet waiting at the closed port cleared STATUS.IDLE and made
every COEF_COMMIT and COEF_READ fail. In 1.1 a port that is open between
stripes and has taken no beat closes one core_clk edge after RUN falls, and
coefficient accesses need RUN at 0, no stripe in progress and the core out of
reset, whatever waits at the port (*Psephite-SRU Interface*, sections 4.2, 7.4
and 11). The change was reviewed before the patch (review rows R19 to R24).

The patch (``eco/rtl.patch``) adds the close condition to the next state of
``u_isp_rx.ready_q`` and ``u_isp_rx.between``, a signal ``active`` from the
receiver, and one register, ``u_csr_core.quiet``, which is 0 from the edge
after a start-of-stripe beat is taken until the stripe's end. The write channel
of ``u_csr`` reads it in place of IDLE. 1.0's source, bench and scripts are
unchanged: ``make`` applies the patches to a copy under ``build/eco1/src``.

2. ECO stage
------------

``flow/eco1.tcl`` works on 1.0's routed database as ``make`` rebuilds it. The
patched copy is synthesized with 1.0's script. ``scripts/eco_patch.py`` then
compares every register, clock-gate and memory input of the patched units
(``u_isp_rx``, ``u_csr``, ``u_csr_core`` and the top) with the routed netlist.
It simulates both netlists with 4,096 random patterns from the same register
and port values, and proves each input that looks equal with a SAT solver. Of
1,831 inputs, 9 changed and none was left undecided. The output ports were
proved unchanged. Each changed input gets the fan-in cone of the patched
netlist, copied back to nets of the routed database that were proved equal
(44 nets reused, 50 gates copied). The stage then sweeps the old logic that
drives nothing, places the new cells with every start cell fixed, routes the
changed nets and repairs timing with buffers alone.

The changed registers are the following.

==========================================  ====================================
Register                                    Change
==========================================  ====================================
``u_isp_rx.ready_q``, ``between``           close of an open port while RUN is 0
``u_csr.axil_bvalid``, ``axil_bresp``       response of a coefficient access
``u_csr.write_state``                       wait state of a coefficient access
``u_csr.commit_toggle``, ``read_toggle``    request of a coefficient access
``u_csr_core.quiet`` (new)                  no stripe in progress
==========================================  ====================================

The new register is the scan flip-flop of its synthesized cell. It is clocked
from the leaf of ``u_csr_core.coef_addr[1]``, takes that register's scan
enable, and joins chain 5 behind it. That chain grows from 1,851 to 1,852
registers, the length of the longest chains of 1.0, so the shift time is
unchanged and the core_clk chains stay within one register of each other. The scan shift simulation through all 16 chains passes on
the ECO netlist.

3. Tests
--------

The bench patch (``eco/bench.patch``) adds the new cases to the twelve
existing runs of the top-level bench and to the unit benches of the receiver
and the registers. Each new case was run on 1.0's source, where it fails, and
on the patched copy, where it passes.

==========================  =============================  ==============================================
Case                        Where                          Checks
==========================  =============================  ==============================================
Sweep around the RUN write  +test=coef                     start-of-stripe beat offered for core edges -4
                                                           to +6 from ``axil_bvalid`` of the write that
                                                           clears RUN: taken up to edge 1 with the next
                                                           commit refused, waiting from edge 2 with the
                                                           commit accepted; all 11 stripes checked
                                                           against the model
Commit against a waiting    +test=coef, +test=reset_cfg    OKAY with STATUS.IDLE at 0, word read back
packet
RUN set again               +test=coef, +test=reset_cfg    port opens one edge after ``axil_bvalid``,
                                                           stripe uses the new word
cfg_clk reset, port open    +test=reset_cfg                RUN reads 0, a later packet waits, commits pass
Receiver edges              unit bench input_tb            ``run`` falling against a beat at edges -3 to
                                                           +4, packets without start of stripe dropped
Register block              unit bench csr_tb              commit against every stripe state, the check
                                                           edge of ``quiet`` from -5 to +2, commit after
                                                           a core reset that drops a stripe
==========================  =============================  ==============================================

On 1.0 the coef run fails at every sweep point from edge 2 on, and the other
changed benches fail as these lines show.

::

   ERROR: tb/sru_tb.sv:53: start-of-stripe beat offered for core edge 2 after axil_bvalid of
          the write clearing RUN was taken at edge 2, it must wait for RUN
   ERROR: tb/sru_tb.sv:53: COEF_COMMIT after RUN was cleared, start-of-stripe beat offered for
          core edge 2: SLVERR, OKAY expected
   ERROR: tb/sru_tb.sv:53: write of 00000000 to COEF_COMMIT answered SLVERR, OKAY expected
   ERROR: tb/sru_tb.sv:53: isp_tready rose at core edge 10 after cfg_rst_n fell, with RUN at 0
          since the reset
   ERROR: tests/unit/input_tb.sv:148: input_tb: port open at edge 1 after run fell, beat offered
          for edge 2
   ERROR: tests/unit/csr_tb.sv:237: stripe_busy 0, isp_active 0, isp_waiting 1: commit and
          read-back should get OKAY

On the patched copy all twelve runs end in BENCH PASS (the coef run in 3.2 s
and reset_cfg in 1.6 s of the simulator), also from random start states with
seeds 1 to 5, and both unit benches pass. The check-edge sweep of csr_tb was
also run with its boundary moved one edge either way, and failed with 25
errors each time. The sweep's log shows both outcomes::

   RUN cleared, start-of-stripe beat offered for core edge 1: taken at edge 1, commit SLVERR
   RUN cleared, start-of-stripe beat offered for core edge 2: waits, commit OKAY

The sign-off command's bench, coverage and mutants checks on the patched copy
run in CI and in the whole run (section 7).

4. Runs
-------

The first route left one setup miss and three hold misses, and five slew
misses on nets that the copied cones load. One round of repair mended them,
as the stage's table shows.

::

   round       cells    setup_wns     hold_wns  slew_misses
   0              51        -15.4         -9.4            5
   1              62          3.1          3.5            0

The setup miss ran from the core reset synchronizer through its buffer tree
into ``u_tile_map.word[15]``. A copied cone had joined a net of that tree. Six
buffers took the new loads off it. The hold misses were on the new inputs of
``u_csr.axil_bresp[1]``, ``read_toggle`` and ``commit_toggle`` (-9.4 ps at
FF), and three hold buffers mended them.

Two earlier runs of the stage were stopped and changed. With the flow's hold
margin of 10 ps the repair buffered 3,527 ends that already met it, and it
moved start cells by one site to make room. The stage now repairs to a 3 ps
margin, only the ends that miss it, with buffers alone, and stops if any start
cell has moved. The new register first took ``scan_en`` straight from the
port, which missed hold by 110 ps in shift mode, and now takes the buffered
net of its neighbour.

5. Size of the change
---------------------

The sign-off command's frozen check compares the layout with 1.0's routed DEF
as ``make`` rebuilds it. The bounds in ``signoff/sru_eco1.toml`` are derived
from the patch. The stage adds the copied gates (50) and the register, and
the repair at most three buffers for each of the ten changed inputs, so
cells_added is at most 81. The sweep removes only 1.0's fan-in of the changed
inputs, which is not larger than what replaces it, so cells_removed is at most
51. Each added or removed cell touches about three nets, so nets_rerouted is
at most 3 x (81 + 38), rounded to 360. No start cell may move or change size.

==================  =====  ==========================================
Figure              Bound  Measured (frozen check)
==================  =====  ==========================================
cells_added         81     62
cells_removed       51     38 (listed under frozen.except)
cells_moved         0      0
cells_resized       0      0
nets_rerouted       360    196
==================  =====  ==========================================

The stage's own count of rerouted nets is 138: the frozen check also counts
nets that the router rewired beside them.

6. Timing before and after
--------------------------

The next table gives the sign-off slacks of 1.0 (run signoff_release) and of
1.1 (section 7).

===========================  ======================  ======================
Slack (ps)                   1.0                     1.1
===========================  ======================  ======================
Setup, func, SS / TT / FF    +3.9 / +66.1 / +99.5    +3.6 / +65.8 / +99.1
Hold, func, SS / TT / FF     +29.0 / +18.1 / +10.6   +26.5 / +12.6 / +5.7
Setup, shift, SS             +442.3                  +441.9
Port-register skew, SS       21.2                    21.2
===========================  ======================  ======================

Setup still ends at ``out_tready``, which the patch does not touch. Hold now
ends at the new input of ``u_csr.axil_bvalid`` from ``axil_bready``, which the
copied cone reaches in fewer stages than 1.0's did. Its +5.7 ps at FF is 4.9
ps below 1.0's worst hold, and 2.2 ps above the flow's figure of +3.5 ps, which
the stage's repair margin of 3 ps allowed for.

7. Sign-off
-----------

The whole run of the ECO configuration with ``--record`` was made on the
layout that ``make`` built in this checkout from the files of commit 6f5ecc8 (1.0 rebuilt
from its own files, then the ECO). It took 56 minutes and ended in SIGNOFF
PASS, with the frozen check and the goals among the passes, and wrote the 18
figures of ``sru_eco1`` into ``runs/signoff.csv``.

::

   PASS  bench        17 of 17 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 453 s
   PASS  mutants      2 of 2 items passed, 683 s
   PASS  frozen       7 of 7 items passed, 746 s
   PASS  lvs          7 of 7 items passed, 1234 s
   PASS  rtl          6 of 6 items passed, 1430 s
   PASS  gatesim      24 of 24 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1827 s
   PASS  slack        36 of 36 items passed, 2012 s
   PASS  ir           2 of 2 items passed, 2254 s
   PASS  routing      6 of 6 items passed, 3315 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS sru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit f47c84b with an empty build folder. It rebuilt 1.0 (the same
routed DEF as the working copy), applied the ECO (the same ECO DEF), and ended
in SIGNOFF PASS with 30 checks passed, among them frozen, goals and record
(20 of 20 figures within the record).

::

   PASS  frozen       7 of 7 items passed, 707 s
   PASS  slack        36 of 36 items passed, 1804 s
   PASS  routing      6 of 6 items passed, 3346 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sru_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Coverage on the patched copy is 99.4% of lines and 98.6% of branches, and the
mutation draw catches 26 of 30 and 20 of 20, with the same four survivors as
1.0 (run mutants), none of them in the patched units. The project's
equivalence proof of the ECO netlist against the patched source ended
EQUIVALENT in about 4 minutes, and a copy with one gate changed was rejected.
The scan shift through all 16 chains and the four-state reset simulation pass
on the ECO netlist. IR drop is 1.77% on VDD and 1.69% on VSS, and power at
the workload 207.7 mW, as in 1.0.

8. Close-ups
------------

The changed region lies at the north edge beside the AXI4-Lite pins, where the
write channel's registers stand. The pictures show it in 1.0, with the new
cells placed before routing, and after the ECO. The new cells (orange) fill
free sites next to the registers that they drive, and the new register stands
about 3 um west of ``u_csr_core.coef_addr[1]``, whose clock leaf it shares.
Eleven cells of the receiver's cone stand at the
west edge, outside the close-up.

.. image:: images/eco1_start.png
   :width: 480

.. image:: images/eco1_placed.png
   :width: 480

.. image:: images/eco1_final.png
   :width: 480

9. Not checked
--------------

The SAT proofs of the patch script stop at the units that the patch touches.
Registers elsewhere are taken as unchanged, which the equivalence proof of the
whole ECO netlist against the patched source then confirms. No bench run of
1.1 takes a start-of-stripe beat inside the two-edge window of a cfg_clk reset
(review row R21). Release 1.1.1 added that case (run release_1_1_1).
