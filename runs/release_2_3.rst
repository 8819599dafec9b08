Release 2.3
===========

1. Release
----------

Release 2.3 is release 2.2 with the stripe change of run overlap, laid out
anew on 2.2's outline and pins. Its candidate is commit f8aae87, which holds
the RTL, benches, flow and sign-off configuration of the release and the
record of its whole sign-off run. Later commits change documents only.

2. Release run
--------------

``make -j3 signoff SIGNOFF_ARGS=--release`` on a clean clone of f8aae87, with
an empty build folder and an empty home folder, ran the test target, rebuilt
1.0's database and 1.1's ECO, laid out 2.0, ran 2.1's ECO stage, laid out 2.2
and 2.3 with their final checks and equivalence proofs, merged each release's
DEF a second time and ran the whole sign-off run on ``sru_overlap`` with the
release bars. CI ran on another clean clone of the same commit at the same
time for its first 32 minutes.

The run took 138 minutes and ended in SIGNOFF PASS.

::

   PASS  bench        17 of 17 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  frozen       4 of 4 items passed, 469 s
   PASS  slack        36 of 36 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 3154 s
   PASS  gatesim      24 of 24 items passed, 3783 s
   PASS  power        5 of 5 items passed, 4216 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 312 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS sru_overlap: 31 passed; not applicable: antenna, rebuilt, levels

At a release the mutant check counts the top-level bench alone, which caught
26 of 30 and 20 of 20, with survivors 1, 13, 18 and 20, which run bench_gaps
answers. Every figure equals the record run's (record, 27 of 27). The
release build's files of 1.0 to 2.2 have the checksums of run release_2_2,
1.0's to 2.1's DEF files among them, and 2.3's equal those of the record
run's layout, as the next table gives. ``make gds-repeat`` gave the same bytes
for all six releases.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
Synthesized netlist (2.3)  d23fc91914dd792ee552d84287e773a5eee54387fa06c38e41a4de2ef76005e8
Final DEF (2.3)            c0c7a2c35043464dc0ea247cf7586d833dc661183466391cf956dcf6a67ca5dd
Final netlist (2.3)        31a2a20ea9377c7e50a4a1c1517e96e37f0e6f900fc3a2fbc5d63fb413fff04a
GDS of 2.3                 b0966ab01f372066c844d38a9fd669ad8b212e8031be45cea0b540e5e5fab7d0
GDS of 2.2                 72c2a08b84553bf9336141dbc7ad2de180102b6d03708d0d49b3b4ed2847bd5c
GDS of 2.1                 84dc9fea3cefeeabbd81eb701493e5e0812d41ed4aaa50e668db6a1eb1467ca7
GDS of 2.0                 40b746cb896c0f70a450bf5687ffa3be1afa80807ccee74799ed950bd7bbee61
GDS of 1.1                 0ca68bd623253bff49996620df7694c35cebf5664634132f01c320f7f6a9cdd2
GDS of 1.0                 fcdd2ee5276a92e05ea38365c4ff1e3742da760257eec473a8f9b91e809ea512
=========================  ================================================================

CI (``.ci/run``) on the other clone passed in 1,947 s.

3. Hand-off
-----------

``make handoff`` on that build wrote all 16 views in 247 s with every
read-back check passing: each constraint file read back alone within 0.001 ps
of the project constraints' slacks on all 436 ports. The manifest names
release 2.3, commit f8aae87 (clean) and the sign-off run with its verdict,
SIGNOFF PASS, and every file line passed ``sha256sum -c``. The hand-off GDS is
the file that sign-off read, and the LEF is 2.2's byte for byte
(b2a10a51...). The next table gives the views.

====================  ===========  ================================================================
View                  Bytes        SHA-256
====================  ===========  ================================================================
sru_top.gds           179,450,378  b0966ab01f372066c844d38a9fd669ad8b212e8031be45cea0b540e5e5fab7d0
sru_top.lef                70,318  b2a10a51b5ea793768bca39a28e1869b971bfe9031dd130324284041a2cb863e
sru_top.v              16,755,666  cd7ce96cf854abf709bc71542efdd623d446a18484cfa7e50116cf484b794d1b
sru_top_SS.lib          1,113,502  0857540c08c189864df9e574a51367a2e2a7d629430dfbfd7ccb08ecb601837f
sru_top_TT.lib          1,102,641  9d0a7b6f8e53dae3ba9cc8a008bd5a5284d8dcf917df990041b0fea152e15086
sru_top_FF.lib          1,121,930  4c2aa39f33a7fcb08169a2b40edb0ffb4fdb5bfc5c5045a7ea683092c7ffbc9d
sru_top_SS.spef       225,741,158  06cbb1f3487b42e25878c1245bc6dd14f0d6e3dd341aa55df138a2b308da6f50
sru_top_TT.spef       225,741,158  06cbb1f3487b42e25878c1245bc6dd14f0d6e3dd341aa55df138a2b308da6f50
sru_top_FF.spef       225,741,158  06cbb1f3487b42e25878c1245bc6dd14f0d6e3dd341aa55df138a2b308da6f50
sru_top_func_SS.sdc       133,231  710875dad4c25329b45d7cc571f94bc4527b0077ed48133cc810f07b6ef47fbc
sru_top_func_TT.sdc       133,225  335bffbb292e3088068716da6a8fe65b21385e61dbe8f16ee0a611b930a3096b
sru_top_func_FF.sdc       133,242  97bbfee7a105d7312adf69a15157e5a59a3fc3587fce15cbd637b382b5a8e1f1
sru_top_shift_SS.sdc      132,512  c1850fc8d247523e29d40f3f056edbe61b4a02653807f0cb35f69a736107a9b2
sru_top_shift_TT.sdc      132,505  0ddd63625dc04030acc813e848b8664a3f683f14f1008031f4f5175e6c088ef8
sru_top_shift_FF.sdc      132,522  ab7980828dcc2aa7cdd0155ced5c9d415c118bd7013ebca32a0f630b2ab4d49c
sru_top_signoff.txt         7,095  9f6b4bdadf2aaaa5cb89e8acc09ef488078bbfaa5edd4a744c8cc1f675cffeba
====================  ===========  ================================================================

The manifest itself has the checksum
64b87f97f5be52dbd489cbccdbf8658ef32963894d42a39c4ca0baa9a5630d7d and holds
the time of its writing.

4. Not checked
--------------

The release run and CI shared the machine for CI's 32 minutes, and the
release run used three make jobs at a time. The README's command one at a
time was not timed.
