Release 1.1.1
=============

1. Release
----------

Release 1.1.1 is release 1.1's design with three changes around it: the GDS
step writes the same file each time it merges one DEF, the patched top-level
bench runs the cfg_clk reset window of review row R21, and the hand-off views
are built from a release build. The RTL patch, the constraints, the floorplan
and every layout step are those of 1.1, so the routed DEF and the ECO netlist
are 1.1's files.

2. GDS repeatability
--------------------

Two rebuilds of 1.0's database had given the same routed DEF but different
GDS files. Two merges of that DEF by the unchanged GDS step, a few seconds
apart, again gave different files. The record comparison
(``scripts/gds_records.py``) read both files record by record. They hold the
same 22,101,098 records, and only the dates differ: the BGNLIB record and the
BGNSTR record of each of the 213 cells, which KLayout's writer fills with the
time of writing.

::

   records: 22101098 in old_a.gds, 22101098 in old_b.gds
   differing records by type:
     BGNSTR               213
     BGNLIB               1
     A: BGNLIB modified (2026, 12, 23, 18, 38, 37) accessed (2026, 12, 23, 18, 38, 37)
     B: BGNLIB modified (2026, 12, 23, 18, 38, 42) accessed (2026, 12, 23, 18, 38, 42)

The GDS step (``flow/gds.py``) now writes with the writer's time stamps turned
off, so every date field is zero. No other record changes: the fixed file and
one from the old step differ in the same 214 records and nowhere else, for
both releases. Two merges of each release's DEF now give the same bytes, and
``make gds-repeat``, which ``make signoff`` runs, checks that on every build.
The SHA-256 checksums of the GDS files before and after the fix are given in
the next table.

=========  ==============================================  ==========================================
Release    Before the fix (two merges of one DEF)          After the fix (two merges of one DEF)
=========  ==============================================  ==========================================
1.0        cd3a7c6f... and 530e1c1e...                     fcdd2ee5... both
1.1        d56a7439... (read by the record run of 1.1)     0ca68bd6... both
=========  ==============================================  ==========================================

``make gds-xor`` merges each release's DEF again with the GDS step of commit
f47c84b (1.1's release commit, whose step is unchanged since 1.0's) and
compares the result with the fixed GDS, layer by layer, with KLayout
(``scripts/gds_xor.py``): polygons by a hierarchical XOR, and texts by their
string and place. Every layer is the same for both releases, as the table of
1.1 shows (1.0's has the same 39 layers, also without a difference).

::

   layer       polygons A   polygons B      xor   texts A   texts B text diff
      1/0          738061       738061        0         0         0         0
      1/251             0            0        0    727736    727736         0
      2/0         7383930      7383930        0         0         0         0
      3/251             0            0        0    727736    727736         0
      7/0         2644636      2644636        0         0         0         0
     10/0         2413800      2413800        0         0         0         0
     11/0          561615       561615        0         0         0         0
     12/0          738393       738393        0         0         0         0
     13/0          738393       738393        0         0         0         0
     16/0         2436154      2436154        0         0         0         0
     17/0         2209105      2209105        0         0         0         0
     18/0         6503750      6503750        0         0         0         0
     19/0         3811308      3811308        0         0         0         0
     19/251             0            0        0   1601533   1601533         0
     20/0         1789707      1789707        0         0         0         0
     20/251             0            0        0    112012    112012         0
     21/0         4888059      4888059        0         0         0         0
     25/0          630021       630021        0         0         0         0
     26/0              10           10        0         0         0         0
     30/0         1235268      1235268        0         0         0         0
     35/0          227810       227810        0         0         0         0
     40/0          473341       473341        0         0         0         0
     40/2               0            0        0       293       293         0
     40/251           293          293        0         0         0         0
     45/0          149754       149754        0         0         0         0
     50/0          248345       248345        0         0         0         0
     50/2               0            0        0       143       143         0
     50/251           143          143        0         0         0         0
     55/0           39628        39628        0         0         0         0
     60/0           87054        87054        0         0         0         0
     65/0           34643        34643        0         0         0         0
     70/0           29740        29740        0         0         0         0
     70/2               0            0        0         2         2         0
     70/251            30           30        0         0         0         0
     88/0         2312436      2312436        0         0         0         0
     97/0           62108        62108        0         0         0         0
     98/0          675953       675953        0         0         0         0
    100/0          738061       738061        0         0         0         0
    235/0               1            1        0         0         0         0
   39 layers, 0 differ (427 s, 4 threads)

The record comparison and the XOR were each seen to fail on a small pair of
layouts with one wire moved by one database unit, and the record comparison
also on a pair that differs only in its dates (``tests/cases/gds_compare``,
run by ``make test``). The table comes from the working copy at commit
d3fbde3. ``make gds-xor`` in the release build of section 4 gave the same
table for both releases (0 of 39 layers differ), and its merges of the two
DEF files by the GDS step of f47c84b differ from the fixed files only in the
dates.

3. cfg_clk reset window
-----------------------

Run ``+test=reset_cfg`` of the patched bench now sweeps a ``cfg_rst_n`` pulse
of the minimum length, 16 ns, across a start-of-stripe beat offered at an open
port. The bench finds the edge at which the cfg registers take their reset
values from the ports. The AXI4-Lite readies fall at the second cfg_clk edge
after the pin, and the registers reset at the next one (interface 9.1). The
pulse is then placed so that this edge falls at each core_clk edge from three
before to three after the edge for which the beat is offered, which covers
both phases of the beat against cfg_clk. Before each point ROWS and the four
tap registers hold values that differ from their reset values.

Each stripe is checked pixel by pixel against the output that the bench
computes for its ROWS and taps. Where the reset edge falls one to three edges
after the beat is taken, interface 10.2 leaves the order free for ROWS and
each tap register, so the bench accepts the old or the reset value of each
and prints which one the output showed. A stripe that starts with ROWS at its
reset value (1,080 rows) is checked through its first band and then cut by a
core reset. The sweep's lines on the patched copy are these.

::

   cfg reset: AXI4-Lite readies fell at cfg edge 2 after cfg_rst_n fell, registers reset at edge 3
   beat offered for core edge -3: taken at edge -3, ROWS old, LUMA_TAPS0 old, LUMA_TAPS1 old,
       CHROMA_TAPS0 old, CHROMA_TAPS1 old, end-of-stripe beat taken
   beat offered for core edge -2: taken at edge -2, ROWS old, LUMA_TAPS0 old, LUMA_TAPS1 old,
       CHROMA_TAPS0 old, CHROMA_TAPS1 old, end-of-stripe beat taken
   beat offered for core edge -1: taken at edge -1, ROWS old, LUMA_TAPS0 reset, LUMA_TAPS1 reset,
       CHROMA_TAPS0 reset, CHROMA_TAPS1 reset, end-of-stripe beat taken
   beat offered for core edge 0: taken at edge 0, ROWS reset, LUMA_TAPS0 reset, LUMA_TAPS1 reset,
       CHROMA_TAPS0 reset, CHROMA_TAPS1 reset, no end after 54 packets, 89280 pixels checked,
       stripe cut by a core reset
   beat offered for core edge 1: taken at edge 1, ROWS reset, ... all reset, 89280 pixels checked,
       stripe cut by a core reset
   beat offered for core edge 2: waits, then RUN and new values, ROWS new, LUMA_TAPS0 new,
       LUMA_TAPS1 new, CHROMA_TAPS0 new, CHROMA_TAPS1 new, end-of-stripe beat taken
   beat offered for core edge 3: waits, then RUN and new values, ... all new, end-of-stripe beat taken
   checked 1031040 pixels in 105976 beats, 8 stripes, 0 stalled output cycles
   BENCH PASS

The run stays one of the twelve. It now covers 242,439 core_clk cycles
(108,733 before) and takes 3.7 s of wall time in the sign-off command's bench
check. All twelve runs of the patched bench passed in the four-state
simulator, and again from random start states with seeds 1 to 5 (60 of 60),
on the patched copy of commit a00e1c0's files. In every run the readies fell
at the second cfg_clk edge after the pin. The third edge, which 9.1 also
allows, is handled by the bench but never occurs in simulation. Two planted faults, each a patch applied to the patched
copy, are listed as ``[[fault]]`` entries of ``signoff/sru_eco1.toml``, so the
faults check of every whole run plants them. The check passed with both caught
(``--only faults`` on the working copy at commit a00e1c0's files, 204 s).

=========================  ===========================================  ==================================================
Fault                      Planted change                               First failing line of run reset_cfg
=========================  ===========================================  ==================================================
cfg_reset_keeps_port       the receiver keeps the old RUN while the     isp_tready rose at core edge 10 after cfg_rst_n
                           cfg side is in reset                         fell, with RUN at 0 since the reset
cfg_reset_closes_late      the receiver sees RUN fall two core_clk      start-of-stripe beat offered for core edge 2 after
                           edges late                                   the cfg reset edge was taken at edge 2, it must
                                                                        wait for RUN
=========================  ===========================================  ==================================================

The first fault is already caught by the 1.1 case that opens the run, before
the sweep. The second one passes that case and the first five points of the
sweep, and fails at the first point whose beat must wait. The sign-off
command's bench, coverage and mutants checks on the patched copy, which CI
runs, passed with the same figures as 1.1: 99.4% of lines, 98.6% of branches,
mutants 26 of 30 and 20 of 20, and 110,555 cycles in the workload run. The
1.0 bench is unchanged.

4. Release run
--------------

The release run was made by ``make signoff SIGNOFF_ARGS=--release`` on a clean
clone of commit a00e1c0 with an empty build folder, an empty home folder and
the locked limits beside it. It rebuilt 1.0's database from its own files,
ran the test target, the ECO stage with its own checks, the equivalence proof
of the ECO netlist (EQUIVALENT) and its one-gate rejection, and both GDS
repeat merges (same bytes), and then the sign-off command's whole run on
``sru_eco1``. The command took 108 minutes in all, and the sign-off run ended
in SIGNOFF PASS with 31 checks passed, frozen, goals, faults and record among
them. Its main figures lay within 2% of 1.1's record (20 of 20), the bench
and coverage figures unchanged, so the record was not renewed.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 435 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  frozen       7 of 7 items passed, 733 s
   PASS  lvs          7 of 7 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1888 s
   PASS  ir           2 of 2 items passed, 2133 s
   PASS  slack        36 of 36 items passed, 2294 s
   PASS  routing      6 of 6 items passed, 3504 s
   PASS  clocks       22 of 22 items passed, 3510 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 174 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sru_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The routed DEF and the ECO netlist of this build are 1.1's files byte for
byte: the SHA-256 checksums equal those that the record run of 1.1 read and
that the working copy holds. 1.0's routed DEF, its netlist and the patched
synthesis are also unchanged.

=================================  ==================================================================
File                               SHA-256
=================================  ==================================================================
ECO DEF (1.1)                      84129430da053f50f8e96525d7f16589c47913d29fb8424e4f27f0bb6e500cee
ECO netlist (1.1)                  cda89a32f2ab251fdac2f3f2a85213caf18f7f12ecd831265da71c075d19fd97
Patched synthesis (1.1)            3dfc1cc9585a63368788aa5165769d4ba51505c7c31b26c43eb57365cb7f76b5
Routed DEF (1.0)                   c517ebea98b0e972786d7d9a9b764d315b531d226b0204a006576727721bcd85
Routed netlist (1.0)               520e714abd4e3e75d29c24190fc826bf9feb115e31baadcb180fe4fd33449e22
GDS read by sign-off (1.1.1)       0ca68bd623253bff49996620df7694c35cebf5664634132f01c320f7f6a9cdd2
GDS of 1.0                         fcdd2ee5276a92e05ea38365c4ff1e3742da760257eec473a8f9b91e809ea512
=================================  ==================================================================

The GDS files of the release build are the same bytes as those that the
working copy merged from the same DEF files in another checkout, hours
earlier.

5. Hand-off
-----------

``make handoff`` then ran on that build and wrote every view in 278 s. Each of
the six constraint files read back alone within 0.001 ps of the project
constraints' slacks on all 436 ports, after the clock reconvergence credit
that sign-off gives the outputs is set aside (at most 28.2 ps at SS, 20.9 ps
at TT and 20.2 ps at FF). The layer check of the hand-off GDS, the abstract's
check against the DEF and the netlist, and the manifest's inputs check (the
DEF and GDS are those that the run read) passed, and ``make handoff-fails``
saw each of those checks reject its bad case. The manifest names release
1.1.1, commit a00e1c03d9f9 (clean) and the sign-off run with its verdict,
SIGNOFF PASS. Its file table is given below, and every line of it passed
``sha256sum -c`` in the hand-off folder.

::

   readback func_SS: 436 ports, slacks within 0.001 ps (setup) and 0.001 ps (hold) of the project
       constraints', less sign-off's CRPR credit at the outputs (up to 28.2 ps setup, 28.2 ps hold)
   hand-off: 16 views in build/handoff, manifest.txt written

====================  ===========  ================================================================
View                  Bytes        SHA-256
====================  ===========  ================================================================
sru_top.gds           201,614,194  0ca68bd623253bff49996620df7694c35cebf5664634132f01c320f7f6a9cdd2
sru_top.lef                70,988  6f617f00126fc7ccd1726c470b103bd44b79d928a40ffcd690d6ac7d3300222c
sru_top.v              17,625,765  58feb908eaaa80f87c24d916a9650b04246137e16170f95fa4164c750a093f19
sru_top_SS.lib          1,122,547  66072b2967a856905909d8514026421b519a9575921878b542bc9b9c72e0946d
sru_top_TT.lib          1,103,613  d2af4a0268e0a3df4fe8ceda82bb1713a6fd3de1a6fd731e4a8227fa4cad8073
sru_top_FF.lib          1,123,861  77f5fcd65902f58d7090f488efc410d03c27bd047e4811f3c4dd1967ef7d8602
sru_top_SS.spef       232,354,132  1ddee5b89fce5dc881437e78547ca720bb39095f528f49e712f40fe44bd64048
sru_top_TT.spef       232,354,132  1ddee5b89fce5dc881437e78547ca720bb39095f528f49e712f40fe44bd64048
sru_top_FF.spef       232,354,132  1ddee5b89fce5dc881437e78547ca720bb39095f528f49e712f40fe44bd64048
sru_top_func_SS.sdc       133,266  cdf4af79690d526229874d9be8a19382b4cf42400e898cbcf4b51cbf3077b5f3
sru_top_func_TT.sdc       133,235  4ba348ec2c5b14f26ec3403c99f2e3f303f02998281b3e400a606f558e8e7ed4
sru_top_func_FF.sdc       133,202  ea6e28785a35ea7677394cea473f7d9f68cc552ded30da892acda46e78fd7359
sru_top_shift_SS.sdc      132,546  eef9685c86bb2586ae6402da90b4332302d495100a6c2b557b80d0fdf8bc5fad
sru_top_shift_TT.sdc      132,515  1568b82779d60fb8662f9fbdb2f9be1aeb290f2caff95877ef307c84cccb4416
sru_top_shift_FF.sdc      132,482  9068e302b59dd0a390a2e35b979d02e546fdd6dd0eadd216b73c34de1f439ea8
sru_top_signoff.txt         7,191  bf9deb469a04ba541c12290ff6314041639d583ddc160bb7c9fe7e1ddc6c222d
====================  ===========  ================================================================

The hand-off GDS is the file that sign-off read (0ca68bd6...). The
manifest itself has the checksum
a536fa69d2ab8655cd7b78e9a8ddcea1648ae0879e1e8bf6d736c49b888c4940, and it
holds the time of its writing, so a second hand-off gives another one.

6. Not checked
--------------

The sweep checks the two stripes that start with ROWS at its reset value
(1,080 rows) through their first band only and then cuts them with a core
reset, because a whole stripe would need about 800,000 cycles. Their end is
not seen, and ROWS is shown only to be one of the allowed values. The sweep
uses plain tiles, so the learned filter's taps are not exercised by it. The
bench takes a stripe as stopped after 2,000 cycles without an output beat,
and does not check the ORDER_ERRORS count of the packets dropped after the
first three points. The third-edge entry into reset that interface 9.1 allows
does not occur in simulation. The XOR compares the GDS geometry and texts,
not cell names or properties, which the record comparison covers. The SRAM
views stay typical only, so memory paths, power and IR drop are estimates.
