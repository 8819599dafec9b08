Release 2.2
===========

1. Release
----------

Release 2.2 is the low-power base, 2.1's function with a clock gate in front
of every memory, laid out anew on 2.0's outline and pins (run low_power).
Its first candidate, commit b9d0bd4, failed one check of its release run,
the mutant bar as a release counts it (section 2). The top-level bench then
gained the tall stripes and the memory clock judgement (run bench_gaps), with
the RTL and the layout unchanged. Release 2.2 is commit 29545ef, whose release
run ends in SIGNOFF PASS (section 4), so release 2.2 is signed off. Its DEF,
netlist and GDS are the first candidate's, byte for byte.

2. First release run (b9d0bd4)
------------------------------

``make -j3 signoff SIGNOFF_ARGS=--release`` on a clean clone of b9d0bd4, with
an empty build folder and an empty home folder, ran the test target, rebuilt
1.0's database and 1.1's ECO, laid out 2.0, ran 2.1's ECO stage, laid out 2.2
with its final checks and equivalence proof, merged each release's DEF a
second time (same bytes for 1.0, 1.1, 2.0, 2.1 and 2.2) and ran the whole
sign-off run on ``sru_lp``. It took 76 minutes.

::

   PASS  frozen       4 of 4 items passed, 453 s
   PASS  slack        36 of 36 items passed, 560 s
   PASS  lvs          7 of 7 items passed, 760 s
   PASS  power        5 of 5 items passed, 1305 s
   FAIL  mutants      1 of 2 items passed, 1778 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1804 s
   PASS  gatesim      24 of 24 items passed, 1880 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 177 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL sru_lp (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, levels

At a release the command counts only the design's own bench, and the locked
bench catches 24 of the draw's 30. The two mutants that it misses are in the
memory gates: one keeps tile-map bank 1's gate shut, and no locked run writes
a map past word 511, and one keeps seam strip 0's gate open, which changes
only that memory's clock while it is idle. The project's memory clock bench
catches both, and the record run's mutant check with it passed at 26 of 30
(run low_power, section 8). Every other check passed, record (22 of 22)
among them.

The release build's files of 1.0 to 2.1 equal the checksums of run
release_2_1. 2.2's equal those of the record run's layout, as the next table
gives.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
Synthesized netlist (2.2)  d3d94b9ce6abc56f20792ef30f415659a89b5a0ea318ef4f3f4f976bd494f2f2
Final DEF (2.2)            72562b89364280b10784ed9cbd5580e81a1c9d3ccd90ee9c6d3c5e0e02beab01
Final netlist (2.2)        9743576d68ba07f2fee0d59ad35991d119134490376a69561ef22d4c11a09db2
GDS of 2.2                 72c2a08b84553bf9336141dbc7ad2de180102b6d03708d0d49b3b4ed2847bd5c
GDS of 2.1                 84dc9fea3cefeeabbd81eb701493e5e0812d41ed4aaa50e668db6a1eb1467ca7
GDS of 2.0                 40b746cb896c0f70a450bf5687ffa3be1afa80807ccee74799ed950bd7bbee61
GDS of 1.1                 0ca68bd623253bff49996620df7694c35cebf5664634132f01c320f7f6a9cdd2
GDS of 1.0                 fcdd2ee5276a92e05ea38365c4ff1e3742da760257eec473a8f9b91e809ea512
=========================  ================================================================

The DEF and netlist files of 1.0 to 2.1 were compared too: 2.1's final DEF
350b5122..., 2.0's routed DEF b19c5e0c..., 1.1's ECO DEF 84129430... and 1.0's
routed DEF c517ebea..., each with its netlist, are the listed ones.

3. Hand-off of b9d0bd4
----------------------

``make handoff`` on that build wrote all 16 views in 266 s with every
read-back check passing. Each constraint file read back alone within 0.001 ps
of the project constraints' slacks on all 436 ports. The manifest names
release 2.2, commit b9d0bd45 (clean) and the sign-off run with its verdict,
SIGNOFF FAIL, and every file line passed ``sha256sum -c``. The hand-off GDS is
the file that sign-off read, and the LEF is 2.1's and 2.0's byte for byte
(b2a10a51...). The session gave no estimator note EST-0332.

====================  ===========  ================================================================
View                  Bytes        SHA-256
====================  ===========  ================================================================
sru_top.gds           178,134,202  72c2a08b84553bf9336141dbc7ad2de180102b6d03708d0d49b3b4ed2847bd5c
sru_top.lef                70,318  b2a10a51b5ea793768bca39a28e1869b971bfe9031dd130324284041a2cb863e
sru_top.v              16,446,490  41cd8f4b5eefce4efc821c758e919a1c292954775e8cc09811bdc5a784dfac01
sru_top_SS.lib          1,122,535  2787a600f2eaad055518cf26e09ae358b2c19a0f405dc17b71042ed523fbc234
sru_top_TT.lib          1,105,789  5bc8447a11728a803f1f8543b680f69c8f78b77bd7af9b9e4168d3ebb3c76351
sru_top_FF.lib          1,130,131  3b2051e00724291354fa9905b4fbe280caa1a7654ccfc25735e4cb985db9f9d0
sru_top_SS.spef       224,699,587  b9006dc917d127c5b307ef879a39914b4d074229e327a34e3ca0653da54c08cc
sru_top_TT.spef       224,699,587  b9006dc917d127c5b307ef879a39914b4d074229e327a34e3ca0653da54c08cc
sru_top_FF.spef       224,699,587  b9006dc917d127c5b307ef879a39914b4d074229e327a34e3ca0653da54c08cc
sru_top_func_SS.sdc       133,272  d4aa3c51d3b8d6402e477fd88ddd76c4e9d2717e72c7b1df5acbb8e2ee2e0b9e
sru_top_func_TT.sdc       133,221  ff8b3cbe17aa42ffa413ee56dae916d606e775c9eb070efb13d5f384155b7602
sru_top_func_FF.sdc       133,232  79e1dcb223a1b81d32713da7ef7a6bbb4d2de04be3a8eff46acaa04c3080f8fe
sru_top_shift_SS.sdc      132,552  5440421cec6bba8a14ef3bdc1b5bfd14a17bec84a2573d3624c4df1710d04ed2
sru_top_shift_TT.sdc      132,501  1b4128b6032bea6d9e8f7d84680060ab38cb011bc45967c788b3463b1659f114
sru_top_shift_FF.sdc      132,512  cc10ad4ba3777206d96800d6cf2c98b1ce45f572eadad8d5735fd615b9d9f955
sru_top_signoff.txt         7,525  d2803d0c53b8e7b667cf97c9fd11a7eaa7dbb4fc12c95389aaf01a2372bbd72b
====================  ===========  ================================================================

The manifest itself has the checksum
cf8497c347c1beb62fcbadaf7c0c8267cef6d9e46fd12244ccf32e743516f2e3 and holds
the time of its writing.

4. Second release run (29545ef)
-------------------------------

The same command on a clean clone of 29545ef, with an empty build folder and
an empty home folder, ran the test target, with the new bench checks among
it, rebuilt every release and ran the whole sign-off run on ``sru_lp`` with
the release bars. It took 75.5 minutes and ended in SIGNOFF PASS.

::

   PASS  bench        17 of 17 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  frozen       4 of 4 items passed, 472 s
   PASS  slack        36 of 36 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1827 s
   PASS  power        5 of 5 items passed, 1893 s
   PASS  drc          3 of 3 items passed, 2007 s
   PASS  gatesim      24 of 24 items passed, 2260 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 216 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sru_lp: 31 passed; not applicable: antenna, rebuilt, levels

At a release the mutant check counts the top-level bench alone, which caught
26 of 30 and 20 of 20, with the four survivors that run bench_gaps answers.
Every file of the table in section 2 was rebuilt with the same checksum, 1.0's
to 2.1's DEF and netlist files among them, and ``make gds-repeat`` gave the
same bytes for all five releases.

5. Hand-off of 29545ef
----------------------

``make handoff`` on that build wrote all 16 views in 264 s with every
read-back check passing: each constraint file read back alone within 0.001 ps
of the project constraints' slacks on all 436 ports. The manifest names
release 2.2, commit 29545ef (clean) and the sign-off run with its verdict,
SIGNOFF PASS, and every file line passed ``sha256sum -c``. The GDS, LEF,
netlist, Liberty and constraint files equal those of section 3. The parasitic
files differ from section 3's only in the extraction date in their header,
and the sign-off summary names the new verdict. The next table gives the
views.

====================  ===========  ================================================================
View                  Bytes        SHA-256
====================  ===========  ================================================================
sru_top.gds           178,134,202  72c2a08b84553bf9336141dbc7ad2de180102b6d03708d0d49b3b4ed2847bd5c
sru_top.lef                70,318  b2a10a51b5ea793768bca39a28e1869b971bfe9031dd130324284041a2cb863e
sru_top.v              16,446,490  41cd8f4b5eefce4efc821c758e919a1c292954775e8cc09811bdc5a784dfac01
sru_top_SS.lib          1,122,535  2787a600f2eaad055518cf26e09ae358b2c19a0f405dc17b71042ed523fbc234
sru_top_TT.lib          1,105,789  5bc8447a11728a803f1f8543b680f69c8f78b77bd7af9b9e4168d3ebb3c76351
sru_top_FF.lib          1,130,131  3b2051e00724291354fa9905b4fbe280caa1a7654ccfc25735e4cb985db9f9d0
sru_top_SS.spef       224,699,587  cb8793d079c38854df78694c1f6ffed38c70a0381d9068cd1ded2d88afd00a02
sru_top_TT.spef       224,699,587  cb8793d079c38854df78694c1f6ffed38c70a0381d9068cd1ded2d88afd00a02
sru_top_FF.spef       224,699,587  cb8793d079c38854df78694c1f6ffed38c70a0381d9068cd1ded2d88afd00a02
sru_top_func_SS.sdc       133,272  d4aa3c51d3b8d6402e477fd88ddd76c4e9d2717e72c7b1df5acbb8e2ee2e0b9e
sru_top_func_TT.sdc       133,221  ff8b3cbe17aa42ffa413ee56dae916d606e775c9eb070efb13d5f384155b7602
sru_top_func_FF.sdc       133,232  79e1dcb223a1b81d32713da7ef7a6bbb4d2de04be3a8eff46acaa04c3080f8fe
sru_top_shift_SS.sdc      132,552  5440421cec6bba8a14ef3bdc1b5bfd14a17bec84a2573d3624c4df1710d04ed2
sru_top_shift_TT.sdc      132,501  1b4128b6032bea6d9e8f7d84680060ab38cb011bc45967c788b3463b1659f114
sru_top_shift_FF.sdc      132,512  cc10ad4ba3777206d96800d6cf2c98b1ce45f572eadad8d5735fd615b9d9f955
sru_top_signoff.txt         6,988  da713369c304634bd15d78b15b3c15970d362a6760f7d28de664be03a8e264ec
====================  ===========  ================================================================

The manifest itself has the checksum
eda171222067a6b8e843237c8def13a59339901f1545decd536b9c7af3e1d515 and holds
the time of its writing.

6. Not checked
--------------

Both release runs used three make jobs at a time; the README's command one at
a time was not timed.
