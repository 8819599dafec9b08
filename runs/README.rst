Runs of the sru block
=====================

1. Runs
-------

Each run that decided something has a record in this folder. The table gives
the stage that each run reached and its figures. Slack is at the SS corner in
ps, with ideal clocks before the clock tree. Overflow is the global route's, in
gcell edges over the adjusted capacity. Area is the cell area without macros,
as synthesized or as placed.

=========================  ===========  ========  ========  ======  ==========  =====  ============
Run                        Stage        WNS (ps)  TNS (ps)  Hold    Overflow    DRC    Area (um2)
=========================  ===========  ========  ========  ======  ==========  =====  ============
synthesis_size             synthesis    --        --        --      --          --     16,707
first_placement            placement    +8.4      0.0       --      15          --     19,818
placement_gated            placement    -3.7      -4.0      --      11          --     18,539
clock_tree                 clock tree   +5.3      0.0       +6.1    --          --     20,919
first_routes               route        +12.5     0.0       +1.0    3           23     22,786
first_routes               ECO          +12.4     0.0       +10.4   --          23     23,118
signoff_first              sign-off     -12.7     -1,033    +9.9    --          0      21,516
closure_out_tready, trial  ECO          -1.7      -4.4      +0.6    --          0      22,215
closure_out_tready         placement    +9.6      0.0       --      14          --     18,583
closure_out_tready         clock tree   +3.9      0.0       +10.0   --          --     21,059
closure_out_tready         route        +12.4     0.0       -43.2   --          0      21,522
closure_out_tready         ECO          +9.8      0.0       +10.7   --          0      22,100
signoff_closure            sign-off     +9.6      0.0       +10.6   --          0      21,803
closure_out_tready, 18/30  ECO          +0.3      0.0       +11.8   --          0      21,823
closure_out_tready, final  clock tree   +3.1      0.0       +9.8    --          --     20,741
closure_out_tready, final  route        +3.5      0.0       -37.8   --          0      21,130
closure_out_tready, final  ECO          +3.1      0.0       +11.8   --          0      21,683
signoff_release            sign-off     +3.9      0.0       +10.6   --          0      21,386
eco1, first route          ECO 1.1      -15.4     -15.4     -9.4    --          0      --
eco1                       ECO 1.1      +3.1      0.0       +3.5    --          0      21,685
eco1, record run           sign-off     +3.6      0.0       +5.7    --          0      21,388
release_1_1_1              sign-off     +3.6      0.0       +5.7    --          0      21,388
compact                    placement    +23.4     0.0       --      132         --     18,777
compact                    clock tree   0.0       0.0       -16.4   --          --     21,164
compact                    route        +6.6      0.0       +0.7    3           0      21,442
compact                    ECO          +5.2      0.0       +4.1    --          0      21,998
compact, first sign-off    sign-off     +4.7      0.0       +4.9    --          0      21,536
compact, record run        sign-off     +3.6      0.0       +5.0    --          0      21,717
release_2_0                sign-off     +3.6      0.0       +5.0    --          0      21,717
eco2                       ECO 2.1      +5.2      0.0       +3.1    2           0      21,717
eco2, record run           sign-off     +3.9      0.0       +4.9    --          0      21,717
release_2_1                sign-off     +3.9      0.0       +4.9    --          0      21,717
low_power, attempt 1       ECO          +4.2      0.0       +10.4   --          0      --
low_power, attempt 2       ECO          +1.7      0.0       +4.2    --          0      20,915
low_power, attempt 3       ECO          +4.8      0.0       +4.6    --          0      20,726
low_power                  placement    +28.8     0.0       --      160         --     18,808
low_power                  clock tree   +0.7      0.0       +0.6    --          --     19,706
low_power                  route        -0.1      -0.1      +3.3    18          0      20,316
low_power                  ECO          +0.1      0.0       +4.6    --          0      20,559
low_power, record run      sign-off     +0.1      0.0       +6.1    --          0      20,278
release_2_2                sign-off     +0.1      0.0       +6.1    --          0      20,278
bench_gaps, record run     sign-off     +0.1      0.0       +6.1    --          0      20,278
release_2_2, second run    sign-off     +0.1      0.0       +6.1    --          0      20,278
overlap, trial             ECO          -0.3      -0.3      +4.5    --          0      --
overlap, trial             touch-up     +2.0      0.0       +4.5    --          0      --
overlap                    clock tree   -4.5      -50.7     +0.7    --          --     19,921
overlap                    route        +10.2     0.0       +4.3    4           0      20,524
overlap                    ECO          +10.4     0.0       +11.6   --          0      20,813
overlap, record run        sign-off     +9.4      0.0       +6.9    --          0      20,532
release_2_3                sign-off     +9.4      0.0       +6.9    --          0      20,532
=========================  ===========  ========  ========  ======  ==========  =====  ============

The trial of run closure_out_tready, with the tree builder's own choice of
LVT buffers and one delay buffer per leaf, missed on the map FIFO to tile map
path and broke the port-register limit, and is described in that run's
record. The route stage's hold of that run is repaired by the ECO stage,
which follows it in the same flow. Run signoff_closure is the whole sign-off
run on the layout with copies of the clock gates, which the project's
equivalence proof could not decide. The rows marked 18/30 and final are the
layouts without those copies, with the packer clocked 18 or 22 ps after the
mean and no leaf aimed past 30 or 32 ps. The final one is the closing layout,
and its placement is the one of the row above. ``runs/signoff.csv`` is the
sign-off command's record file, which only that command writes. The rows of
run eco1 are release 1.1, the functional ECO on the closing layout: its first
route before repair, the stage's result, and the whole sign-off run of
``signoff/sru_eco1.toml``. Run release_1_1_1 is the release run of release 1.1.1, the
same layout with the GDS written without dates, on a clean clone of a00e1c0.

The rows of run eco2 are release 2.1, CTRL.PLAIN in spare cells on 2.0's
routed database: the ECO stage's own extraction, whose overflow is that of the
global route of the changed nets among the held wires, and the whole sign-off
run of ``signoff/sru_eco2.toml``.

Run release_2_1 is the release run of release 2.1 on a clean clone of
370baf5, the record run's layout rebuilt byte for byte.

The rows of run low_power are release 2.2, the low-power base laid out anew
on 2.0's outline. Its three attempts differ in the clock-tree and routing
stages (record low_power, section 3), and the rows without an attempt are the
final layout, attempt 3 with the pins taken from 2.0's floorplan. The route
row's slack is the route stage's own before the repair stage, and its
overflow the global route's after the clock tree. The record run's only
failure was a pending row that it asked to remove.

The rows of run overlap are release 2.3, the back-to-back stripe change laid
out anew with 2.2's settings. The trial is the first version of the change,
whose repair stage missed by 0.3 ps and whose touch-up stage closed it, and
the rows without a mark are the final layout, where the touch-up stage had
nothing to repair. Their hold is the functional hold at FF of the stage's own
report, and the record run's the worst hold of both modes.

Run release_2_3 is the release run of release 2.3 on a clean clone of
f8aae87, the record run's layout rebuilt byte for byte.

Run release_2_2 is the release run of release 2.2's first candidate on a
clean clone of b9d0bd4, the record run's layout rebuilt byte for byte. It
failed only the mutant bar that a release counts. Its second run, on a clean
clone of 29545ef with the same layout, passed. Run bench_gaps adds the tall stripes and
the memory clock judgement to the top-level bench, and its record run is the
whole sign-off run on the same layout with that bench.

Run release_2_0 is the release run of release 2.0 on a clean clone of
e146bf7, the record run's layout rebuilt byte for byte. The rows of run compact are release 2.0, the derivative on the 70% outline
with spare cells. Its placement row gives the global route at placement with
the platform's derating, and its route row the overflow of the route stage's
own global route after the clock tree, before detailed routing. The clock-tree
hold is before the route stage's repair, and the first sign-off run failed
only on the slew of one hold buffer, which the repair stage now mends.

Run signoff_first is the whole sign-off run on the ECO database of the
project's own flow, after the floorplan fixes that run first_routes called
for (flipped memories on the M4 tracks, gaps between back-to-back memories);
its hold is the worst over both modes and all corners. The area of run synthesis_size is that of the two-lane netlist before clock
gating. The gated netlist that run placement_gated uses has 99,804 cells, and
its synthesized area is not recorded. Run bench_workload, the throughput
measurement of the testbench, and run equivalence, the proof of the ECO
netlist against the source, have records but no rows, because none of these
figures applies to them.

2. Continuous integration
-------------------------

CI runs the test target three targets at a time (``make test -j 3
--output-sync=target``), because the flow's stages and the benches under the
sign-off command do not depend on each other. On a clean clone of commit
cb18fb7 with an empty build folder and an empty home folder it passed in
1,357 s (22.6 minutes), and on a clean clone of f6da705, release 1.1.1's
record with the cfg_clk reset sweep, in 1,119 s (18.7 minutes). The same target, run one target at a time, had taken
2,156 s on the CI machine for the landing of release 1.1 and 1,678 s here.
The chain from synthesis through the ECO stage and the equivalence proof is
now the longest part.

For release 2.1, CI also runs the twice-patched unit benches, the sign-off
command's lock, design and bench checks on ``signoff/sru_eco2.toml``, the
twice-patched bench on 2.0's source and the bad cases of the spare check with
a list of uses and of the GDS XOR with held layers. The ECO stage itself runs
in ``make signoff`` alone, because it needs 2.0's routed database. On a clean
clone of commit 810ec03 with an empty build folder and an empty home folder
``.ci/run`` passed in 1,062 s (17.7 minutes).

For release 2.2, CI also runs the memory clock judgement with its bad case,
the product's 1080-row stripe and the tall and product stripes on 2.1's
source, and the sign-off command's bench now holds the tall stripes. On a
clean clone of commit 29545ef with an empty build folder and an empty home
folder ``.ci/run`` passed in 1,200 s (20.0 minutes).

For release 2.3, CI also runs the same checks on the four-times-patched copy
with its placed layout, 2.3's workload run on 2.2's source, which must miss
the throughput target, and the crossing report's bad case. On a clean clone
of commit f8aae87 with an empty build folder and an empty home folder
``.ci/run`` passed in 1,947 s (32.5 minutes), beside the release run on
another clone of that commit, so over the 30-minute aim on a shared machine.

The test target of release 1.1 ran on a clean clone of commit bbeb79d with an
empty build folder and an empty home folder (``.ci/run``) and passed in 1,678 s
(28.0 minutes). Besides 1.0's flow and checks it runs the patched unit benches
and the sign-off command's bench, coverage and mutants on the patched copy
(``--only lock,design,bench,coverage,mutants`` under ``signoff/sru_eco1.toml``,
about 7 minutes). The ECO stage of 1.1 runs in ``make signoff`` alone, because
with it CI would pass the 30-minute aim: the patched synthesis takes 15 s, the
patch plan 30 s, the ECO stage 4 minutes, its GDS and own checks about 3, and
its equivalence proof and the rejection of a one-gate mutant about 4 minutes
each.

Two rebuilds of 1.0's database from the same files, one in the working copy
(from the files of commit 4b5ed2b, whose 1.0 flow is unchanged since) and one in that clean clone, gave the same routed
DEF and the same routed netlist, byte for byte (MD5 ef616f2e... and
e9c0c0b9...), so the ECO starts from the same database however it is
rebuilt. Their GDS files differed only in the dates that the writer put into
the file, and the GDS step now leaves them out (run release_1_1_1, section 2).

For release 1.0, the test target ran on a clean clone of commit 34c07ef with an empty build
folder and an empty home folder, as the first part of ``make signoff``: the
model's tests, the unit benches, the bench with coverage and mutants, every
bench run from random start states, the flow through the ECO stage, the GDS,
the final layout's own checks and the equivalence proof, each check also on
its bad input. It passed in 1,388 s (23.1 minutes), within the 30-minute aim.
The same target on commit 2af1652 took 1,422 s. The random-start runs were
added since. The equivalence proof took 30 s, and its rejection of the
one-gate mutant 232 s.

An earlier clean run of commit ca7a9bc, with copies of the clock gates in the
tree, stopped in the equivalence proof after its 1,800 s budget without an
answer, and took 2,439 s in all (run closure_out_tready, section 5).
