Synthesis size by lane count
============================

1. Result
---------

The first synthesis of the complete RTL counted cells for each accepted lane
count. Registers are kept one for one with the source, and every register maps
to DFFHQN so that it has a scan twin. The counts below are taken from one
snapshot of the RTL, before scan insertion and layout.

=====  =======  =========  ==========  ============  =====
Lanes  Cells    Registers  SLVT share  Area (um2)    Limit
=====  =======  =========  ==========  ============  =====
1      76,332   18,538     7.1 %       11,052        met
2      113,814  27,042     7.0 %       16,707        over
3      151,631  35,548     8.0 %       22,429        over
=====  =======  =========  ==========  ============  =====

Area is the cell area without the memories, which take 21,067 um2 for two
lanes and 2,809 um2 for each lane more or less.

2. Size limit
-------------

The synthesis step fails above 110,000 cells, because sign-off fits this
machine only up to about that size in one level. The planned two lanes give
113,814 cells and fail it:

::

   synthesis: 113814 cells, over the limit of 110000

One lane meets the limit but not the throughput target, so the lane count
cannot move. The register count (27,042) is over twice the estimate of 11,800
made before the RTL was written, and was the first place to look.

The check was also seen to fail on a lowered bound, with one lane against a
limit of 70,000 (``make synth LANES=1 MAX_CELLS=70000``):

::

   synthesis: 76332 cells, over the limit of 70000
   make: *** Deleting file 'build/synth/sru_top.v'

3. Clock gating
---------------

Many of the registers are wide groups loaded under one enable, such as the
record FIFOs, the beat queue and the window registers, and each bit held a
multiplexer to keep its value. Synthesis now turns every enable of 64 bits or
more into a clock gate, about 180 inferred gates besides the two clock gates
that the lanes instantiate, and those multiplexers go, some 14,000 cells. The
registers stay one for one with the source. The two-lane netlist then fits the
limit, as the next table shows.

=====================  ===============  ===============  =========
Figure                 Before           After            Limit
=====================  ===============  ===============  =========
Cells, two lanes       113,814          99,804           110,000
Registers              27,042           27,042
SLVT cells             7.0 %            6,779 (6.8 %)    32 %
=====================  ===============  ===============  =========

The counts for one and three lanes were taken before gating only. The
synthesized area after gating is not recorded. The gated netlist was placed in
the run recorded as the placement of the gated netlist.

4. Not checked
--------------

Equivalence of the netlist to the RTL was not run. The RTL was still being
edited while these counts were taken, so the figures move by about 1% between
snapshots. The test enables of the inferred clock gates are not checked here.
