Back-to-back stripes (release 2.3)
==================================

1. Fault
--------

Release 2.2 takes the next stripe's first beat two edges after the running
stripe's end-of-stripe beat has been taken. Band 0 of the next stripe needs 20
luma and 10 chroma rows before a lane can take its first tile, so both lanes
stood idle for about 1,950 cycles at every stripe change. The plan's
throughput figure was taken from band 2 to band 8 of one stripe and never saw
that. The fourth bench patch measures the figure over the stripe period of two
1080-row stripes sent back to back (*Psephite-SRU Plan*, section 4). On 2.2's
source every pixel check passes and the workload run fails on the figure,
which is what ``make overlap-before`` requires:

::

   FIGURE luma_px_per_cycle 2.8485
   FIGURE stripe_period_cycles 727964
   FIGURE stripe_idle_cycles 1946
   luma_px_per_cycle 2.8485 is below 2.85: two lanes must sustain 2.85 luma
   pixels a cycle over a stripe period (2073600 pixels in 727964 core cycles)

The same pair at about 70% ROI tiles with PLAIN 0xC gave 2.918 on 2.2, and
the stripe period of 2.85 is 727,578 cycles at most.

2. Change
---------

The fourth source patch lets a stripe start while the previous one is in
progress (*Psephite-SRU Plan*, sections 5 and 19). Its rows start again at
place 0 of each line-buffer ring and wait until the running stripe no longer
reads the row in their place. The scheduler queues the stripe with the taps
and PLAIN of its first beat, counts its early chroma rows and begins it two
edges after the running stripe's end-of-stripe beat, and the tile map chooses
its map then. With ROWS at 1080 the next stripe's first packet is taken once
band 65 has ended, and its luma rows 0 to 29 and chroma rows 0 to 13 enter
while bands 66 and 67 run.

The receiver's unit bench, rewritten to model the rings place by place, found
one fault in the first version: for two cycles after a queued stripe began,
the start check still used the finished stripe's band count, so a start that
waited behind a queued stripe of at most 40 rows took place 0 over that
stripe's row 0. The start check now keeps to the first ring turn for those
two cycles (commit bf9706f).

3. Bench
--------

The next table gives the runs that measure the figures, on the RTL in the
simulator, for 2.2's source and for 2.3's.

===============================  =======  =========  ===========  ===========
Run and figure                   Release  Period     Idle cycles  Luma px/cyc
===============================  =======  =========  ===========  ===========
workload, 40% ROI                2.2      727,964    1,946        2.8485
workload, 40% ROI                2.3      726,082    64           2.8559
basic, about 70% ROI, PLAIN 0xC  2.2      710,574    1,946        2.918
basic, about 70% ROI, PLAIN 0xC  2.3      708,692    64           2.926
===============================  =======  =========  ===========  ===========

The lane time of a 1080-row stripe at 40% ROI is 725,760 cycles, so 2.3's
stripe change and the filling and draining of the lanes cost 322 cycles of the
stripe's margin of 1,818. While stripe 1 is queued, the workload run writes
other taps, ROWS 32 and PLAIN 0xF, 9 to 41 edges after stripe 1's first beat
and 15,571 edges before stripe 0's end, and stripe 1's pixels stay those of
the case. Stripe 1's first beat is taken 15,612 edges before stripe 0's
end-of-stripe beat (the run prints ``stripe 1 first beat at core edge 730454,
then in core edges from it: ... stripe 0's end-of-stripe beat 15612``), so its
tiles begin and take their map 15,614 edges after that first beat. Every other
run of the bench and the product stripe give the same figures as before.

The receiver's unit bench runs stripes of 1080, 136, 32 and 40 rows back to
back and takes 60, 48 and 25 rows early. The scheduler's checks the queue, the
taps and PLAIN of the first beat, the chroma rows handed over (one of them in
the cycle of the begin) and a start in the cycle of ``stripe_done``. Both
fail on sixteen single-edit copies of the RTL. One edit is not seen: a wrong
wrap of the place counter reaches a place only after it is free anyway.

4. Layout
---------

The four-times-patched source synthesizes to 101,415 cells (2.2: 100,358),
with 27,455 registers and clock gates (27,254). It was laid out with 2.2's
settings on 2.2's outline and pins. A trial of the first version of the
change, before the fix of section 2, ended the repair stage at -0.3 ps at SS
on ``out_tdata[29]``, whose path carried two hold buffers to the port. The
touch-up stage that follows the repair stage in 2.3's flow repaired it to
+2.0 ps in two rounds, with hold at FF at +4.5 ps and no router marker. On the
final source the repair stage already ended at +10.4 ps, so the touch-up stage
kept its layout as it was. The next table gives the stages of the final
layout from their own reports, with ideal clocks before the clock tree.

==========  ==========  ========  ============  ============  ==========
Stage       Setup (ps)  TNS (ps)  Hold FF (ps)  Hold buffers  Area (um2)
==========  ==========  ========  ============  ============  ==========
clock tree  -4.5        -50.7     +0.7          2,744         19,921.2
route       +10.2       0.0       +4.3          10,002        20,524.1
repair      +10.4       0.0       +11.6         13,676        20,813.1
touch-up    +10.4       0.0       +11.6         13,676        20,813.1
==========  ==========  ========  ============  ============  ==========

The route stage's global route ended with 4 tracks of overflow on 4 gcell
edges (2.2: 18), and its tightest area is 111% at (85.5, 103.7 um), with 0.2%
of the die above 100% (2.2: 0.6%). The layout took 10 minutes from
synthesis to the touch-up stage with eight threads. Rebuilding 2.2's repair
stage with the repair rounds moved into ``flow/eco_round.tcl`` gave 2.2's
DEF and netlist byte for byte (72562b89... and 9743576d...).

5. Sign-off
-----------

The whole run of ``signoff/sru_overlap.toml`` with ``--record`` ended in
SIGNOFF PASS with 30 checks passed, in 85 minutes. Gate-level simulation of
each of the two long runs took about 32 minutes on the final netlist and 6 to
8 minutes on the synthesized one.

::

   PASS  bench        17 of 17 items passed, 260 s
   PASS  frozen       4 of 4 items passed, 509 s
   PASS  slack        36 of 36 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 3823 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  power        5 of 5 items passed, 4122 s
   PASS  gatesim      24 of 24 items passed, 4616 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 383 s
   SIGNOFF PASS sru_overlap: 30 passed; not applicable: antenna, rebuilt, levels, record

The next table compares the main figures with 2.2's record run. 2.2's
throughput figures there were taken inside one stripe, by the rule of that
time.

=================================  ===============  ===============
Figure                             2.2              2.3
=================================  ===============  ===============
Throughput, 40% ROI                2.857 (inside)   2.8559 (period)
Throughput, 70% ROI, PLAIN 0xC     2.934 (inside)   2.926 (period)
Setup at SS, TT, FF                +0.1, +65.1,     +9.4, +63.3,
                                   +95.3 ps         +96.6 ps
Hold at SS, TT, FF                 +24.9, +14.4,    +29.7, +17.7,
                                   +6.1 ps          +9.1 ps
Shift mode, setup and hold         +530.5, +6.1 ps  +534.4, +6.9 ps
Cell area                          20,277.8 um2     20,531.7 um2
Power at the workload (TT)         121.35 mW        132.67 mW
Static IR drop, VDD / VSS          1.15 / 1.44%     1.24 / 1.56%
Coverage, lines / branches         99.4 / 98.8%     99.5 / 98.9%
=================================  ===============  ===============

2.3's power comes from the new workload run, two 1080-row stripes back to
back, in which the lanes work for a larger share of the run than in 2.2's
136-row workload. The two power figures therefore rest on different activity
and do not compare the designs. The ten planted faults were each caught by
their run or command: the seven of 2.2 and the three of the stripe change.
The mutant survivors are 2.2's four (1, 13, 18 and 20), with the answers of
run bench_gaps, section 4. The final layout's own checks passed: floorplan
and scan, spares (1,911), memory clocks and their bad cases, scan shift
through all 16 chains with no memory clocked, the four-state reset with each
reset alone, layers, straps, Vt mix (8.8% SLVT), the abstract against 2.2's
line for line, and the equivalence proof with its rejected mutant.

6. Crossings between core_clk and cfg_clk
-----------------------------------------

``make overlap-crossing`` times the paths between the two clocks at SS and at
FF, one corner a session, on the sign-off run's parasitics. A cfg_clk edge
that arrives late at its pin takes its lateness from the hold slack of the
paths into cfg_clk and from the setup slack of those out of it, and an early
one from the other two, so the smallest of each pair is the pin skew that the
block tolerates. ``make lp-crossing`` does the same for 2.2 on parasitics
from a sign-off run of its parasitics check alone.

=====================  ======  ===============  ===============
Paths                  Corner  2.2 setup, hold  2.3 setup, hold
=====================  ======  ===============  ===============
core_clk to cfg_clk    SS      56.0, 150.3 ps   225.0, 76.8 ps
core_clk to cfg_clk    FF      337.3, 86.1 ps   417.7, 39.0 ps
cfg_clk to core_clk    SS      94.9, 58.2 ps    145.6, 69.1 ps
cfg_clk to core_clk    FF      376.2, 21.0 ps   415.7, 9.1 ps
Tolerated, cfg_clk     late    86.1 ps          39.0 ps
Tolerated, cfg_clk     early   21.0 ps          9.1 ps
=====================  ======  ===============  ===============

2.3's bound for an early cfg_clk is the hold of ``u_csr.coef_data[154]`` to
``u_csr_core.coef_wdata[154]`` at FF, whose capturing clock arrives 35.5 ps
after the launching one (165.3 and 200.8 ps), and it equals the sign-off's
worst hold at FF. The integration notes give these bounds in section 4, in
place of release 1.0's average arrival figures.

7. Not checked
--------------

The twelve bench runs take 105 s in the sign-off command's simulator, against
an aim of 40 s. The workload and basic runs each send two 1080-row stripes, so
each takes about 24 s on the RTL and about 32 minutes on the final netlist.
The receiver's unit bench covers a start that waits behind a queued stripe
only once, and neither a change of RUN nor a reset while a stripe is queued.
The top-level bench's writes while a stripe is queued come at one fixed time,
9 to 41 edges after its first beat. The crossing report times the project's
constraints on sign-off's parasitics in the router's timer, not in the
sign-off command, whose own slack check reports only the worst path of each
corner.
