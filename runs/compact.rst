Release 2.0: the compact derivative
===================================

1. Outline and floorplan
------------------------

The derivative is release 1.1's patched netlist (SHA-256 3dfc1cc9..., the
same file as 1.1's patched synthesis) laid out anew at 70% starting
utilization, with 145 spare clusters counted in the outline (*Psephite-SRU
Plan*, section 16). The floorplan report of the derivative gives the figures
below, and the outline is fixed in ``flow/settings_compact.tcl``.

::

   cells as synthesized          15933.5 um2
   registers                       27043
   spare cells                     238.9 um2
   cells with scan               18143.8 um2
   macros                        21067.2 um2
   core                            299.8 x 186.8 um
   die                             302.0 x 189.0 um
   utilization                      70.0 %
   filter zone x              203.04 to   247.97 um
   coefficient columns x      247.97 to   291.17 um
   output strip x             291.17 to   300.89 um

The core is 299.808 x 186.84 um (aspect ratio 1.6046) and the die 301.968 x
189.0 um, 57,072 um2 against the base's 66,103 um2. The channels in front of
the memory pins are 9.72 um wide in place of 12.04 um, and the straps keep the
base's pitches, which take 6.3%, 6.8% and 5.7% of the M5, M6 and M7 tracks.

2. Placement
------------

The first placement of the outline met setup with margin, and its global
route, with the platform's stock derating, left more edges over the adjusted
capacity than the base's (figures of this build, commit b862f16's flow).

=================================  ==============  ==============
Figure                             Base (1.0)      Derivative
=================================  ==============  ==============
Worst setup slack, SS, ideal       +9.6 ps         +23.4 ps
Cells placed                       108,519         109,915
Cell area placed                   18,583.1 um2    18,777.0 um2
SLVT share placed                  11.8%           7.3%
Rows taken by cells                48.5%           64.0%
Global route use, all layers       22.3%           26.8%
Edges over the adjusted capacity   14              132 (135 tracks)
=================================  ==============  ==============

Every edge over the adjusted capacity still had free tracks (GRT-9010), and
80 of them are on M2 and 49 on M4, in the south strip where lane 1 stands
beside the tile maps (the tightest area at x 144.8, y 19.4 um, 113% of what
detailed routing can fill). The layout picture shows the zones in the base's
order, the filter arrays spilling into the north strip, the spare clusters on
their grid and in every channel, and free room left in the north strip.

The spare stage placed 145 clusters, 111 on the grid, 32 in the channels and
2 to fill the south-east corner, which is 1,885 spare cells and 290 tie
cells. The spare check and the floorplan and scan check passed on the placed
DEF:

::

   note: count: 1885 spare cells (at least 1400)
   note: placement: 2175 of 2175 spare and tie cells FIXED
   note: tie-offs: 4350 spare inputs on 290 tie nets
   note: outputs: 2175 of 2175 spare and tie outputs drive no load
   note: clock: 145 of 145 spare flip-flops clocked from core_clk
   note: chains: 27043 registers on 16 chains, 0 of them spare
   note: reach: worst point (66.08, 163.215) is 17.78 um from a spare centre (at most 25.0), 110086 points on 4034 rows
   check_spares: PASS (0 faults)
   note: utilization at floorplan 70.0% (target 70 +/- 2)
   check_floorplan: PASS (0 faults)

The early sign-off of the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions, so the spare registers on core_clk leave no
register unclocked (review row D2).

3. Global route after the clock tree
------------------------------------

The route stage's global route, with its own derating, was run alone on the
database after the clock tree before detailed routing was started. It left 3
gcell edges over the adjusted capacity by one track each, all with free
tracks, at x 174.4 um and y 142.5 to 152.8 um, on M2 and M4 just north of the
mouth of the fourth spine channel. The base's database gave none at the same
step. Setup before repair was -26.1 ps at SS (base -9.1 ps), and the clock
tree stage had closed setup to 0.0 ps with hold at -5.7 ps (SS) and -15.3 ps
(FF), which the route stage repairs. Three single-track overflows with free
tracks were judged safe to route, and detailed routing was started.

4. Route and repair
-------------------

The route stage's hold repair found the rows packed where 393 hold fixes
wanted their cells (RSZ-9481), at the inputs of the coefficient memories,
whose pins face the 9.72 um read channel. It still closed, and the detailed
router left no violation. The figures of each stage are given in the next
table, at SS for setup and at the worst corner for hold.

===============================  ==========  ==========  ==========  ==========  =====
Stage                            Setup (ps)  TNS (ps)    Hold (ps)   Hold FF     DRC
===============================  ==========  ==========  ==========  ==========  =====
Clock tree                       0.0         0.0         -16.4       -15.3       --
Global route, after repair       -1.8        -5.5        -4.2        +3.3        --
Route                            +6.6        0.0         +0.7        +4.2        0
Repair, round 1                  +5.8        0.0         +3.9        +3.9        0
Repair, round 2 (slew)           +5.2        0.0         +4.1        +4.1        0
===============================  ==========  ==========  ==========  ==========  =====

The hold column is the worst over both modes and both corners, and the hold FF
column the functional mode's at FF. The final layout has 152,087 cells with
fill left out, 76.9% utilization with the macros, and 9.3% SLVT cells. The
project's own checks of the final layout passed: layers (nothing on V7, M8,
V8 or M9), straps, Vt mix and rows, the floorplan and scan check, the spare
check, scan shift through all 16 chains (16 passed), the four-state reset (1
passed) and the equivalence proof (EQUIVALENT, exit 0).

5. Sign-off runs
----------------

The first whole run of ``signoff/sru_compact.toml`` failed on one pin:

::

   FAIL  electrical   11 of 13 items passed, 981 s
           fail slew/func/SS: 1 pins over; worst hold53792/Y 0.3346 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold53792/Y 0.3346 ns (at most 0.32)
   SIGNOFF FAIL sru_compact (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

``hold53792`` is a BUFx2 that the first repair round put in front of the
``wd_in[1]`` pins of six line-buffer memories across the spine, after that
round's repair_design. The flow's own report showed the same pin at 341 ps.
The repair stage (``flow/eco.tcl``) now runs up to two more rounds of
repair_design and hold repair while any slew or capacitance violation
remains. On the derivative one such round changed 2,630 cells and left none.
1.0's stage ends with no violation, so its rounds and its DEF are unchanged
(section 6).

All other checks of the first run passed: setup +4.7 ps at SS, hold +4.9 ps
at FF, IR drop 1.49% on VDD and 1.68% on VSS, power 210.1 mW, port-register
skew 20.6 ps, DRC, LVS, equivalence, RTL match, gate-level simulation,
coverage, mutants and the die-area goal (57,072 um2, at most 57,072).

The whole run after the fix, with ``--record`` on the layout of commit
2c17537's flow (DEF b19c5e0c..., GDS 40b746cb...), ended in SIGNOFF PASS and
wrote the sru_compact rows of ``runs/signoff.csv``. It took 34.5 minutes.

::

   PASS  electrical   13 of 13 items passed, 899 s
   PASS  slack        36 of 36 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1478 s
   PASS  drc          3 of 3 items passed, 1462 s
   PASS  lvs          7 of 7 items passed, 598 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 132 s
   SIGNOFF PASS sru_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are compared with release 1.1's record run (run eco1) in the next
table.

===============================  ====================  ====================
Figure                           1.1 (run eco1)        2.0 (record run)
===============================  ====================  ====================
Die area                         66,103 um2            57,072 um2
Setup at SS, TT, FF              +3.6, +65.8, +99.1    +3.6, +68.4, +98.9
Hold at SS, TT, FF               +26.5, +12.6, +5.7    +15.8, +8.8, +5.0
Shift mode setup, hold           +441.9, +5.7          +508.9, +5.0
Port-register skew, core_clk     21.2 ps               20.5 ps
Static IR drop, VDD and VSS      1.77%, 1.69%          1.49%, 1.68%
Power at the workload (TT)       207.7 mW              210.3 mW
Cell area                        21,388 um2            21,717 um2
Wire length                      1.020 m               1.051 m
Worst slew at SS                 within 320 ps         291.9 ps
===============================  ====================  ====================

Setup at SS equals 1.1's, and hold at FF is 0.7 ps thinner. The worst
setup and hold paths of both are the ``out_tready`` paths into the packer's
port registers. The IR drop stayed below the plan's estimate of up to 2.5%,
although the power density rose by 17%. Its worst points are at a seam-strip
memory (VDD, 10.4 mV) and a memory clock buffer (VSS, 11.8 mV). Why the VDD
drop fell against 1.1 was not studied.

6. Releases 1.0 and 1.1 after the flow changes
----------------------------------------------

The shared scripts that the derivative changes (the settings file's loading,
the floorplan's spare area and channel list, the spare stage in placement,
stitching without ``spare_*``, the scan check) leave 1.0's and 1.1's files as
they were. ``make`` rebuilt them from the files of commit c617144, and every
checksum equals the one that run release_1_1_1 lists. The repair stage's slew
rounds came later (commit 2c17537), and CI on a clean clone of a7d41b4 rebuilt
1.0's routed DEF and netlist with the same checksums, since 1.0's stage ends
with no slew or capacitance violation and runs no such round.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
Routed DEF (1.0)           c517ebea98b0e972786d7d9a9b764d315b531d226b0204a006576727721bcd85
Routed netlist (1.0)       520e714abd4e3e75d29c24190fc826bf9feb115e31baadcb180fe4fd33449e22
GDS of 1.0                 fcdd2ee5276a92e05ea38365c4ff1e3742da760257eec473a8f9b91e809ea512
Patched synthesis (1.1)    3dfc1cc9585a63368788aa5165769d4ba51505c7c31b26c43eb57365cb7f76b5
ECO DEF (1.1)              84129430da053f50f8e96525d7f16589c47913d29fb8424e4f27f0bb6e500cee
ECO netlist (1.1)          cda89a32f2ab251fdac2f3f2a85213caf18f7f12ecd831265da71c075d19fd97
GDS of 1.1                 0ca68bd623253bff49996620df7694c35cebf5664634132f01c320f7f6a9cdd2
=========================  ================================================================

7. Continuous integration
-------------------------

CI now also runs the patched synthesis, the derivative through placement, its
floorplan and scan check, the spare check on the placed DEF and on its six bad
copies, and ``signoff run --early`` on sru_compact. On a clean clone of commit
a7d41b4 with an empty build folder and an empty home folder (``.ci/run``,
three targets at a time) it passed in 1,048 s (17.5 minutes), against 1,119 s
for release 1.1.1's record commit. Release 2.0's record commit 95a44dc, with
the same flow, passed in 1,170 s on a clean clone. The derivative's stages run beside 1.0's,
so they add little to the longest chain, which is still 1.0's flow through
the ECO stage and the equivalence proof.

8. Attempts
-----------

The 70% outline closed on its first layout, so no further attempt was made.
The plan allowed up to three well-founded changes (macro arrangement and
channel width, placement density by region, strap pitch), and none was
needed.

9. Not checked
--------------

The derivative's routing is not run in CI, only its placement, the checks of
the placed DEF and the early sign-off (review row C4). The hold margin at FF
is thin (+4 to +5 ps), as in release 1.1. The memory views are typical only,
so the figures that touch the memories, power and IR drop are estimates.
