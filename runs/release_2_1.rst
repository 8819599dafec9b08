Release 2.1
===========

1. Release
----------

Release 2.1 is CTRL.PLAIN in spare cells on 2.0's routed database (run eco2).
Its sign-off and layout files come from commit 370baf5, and its hand-off from
commit 5a62b46, which changes only the hand-off's constraint read-back
(section 3). Release 2.1 is commit 5a62b46.

2. Release run
--------------

The first release run, ``make -j3 --output-sync=target signoff
SIGNOFF_ARGS=--release`` on a clean clone of 49af2f7, built every release but
did not build 2.1's reference netlist, so size, equiv and gatesim found no
``files.synth`` and the run ended in SIGNOFF FAIL with the other 27 checks
passed. ``make signoff`` now builds it (commit 370baf5).

The same command on a clean clone of 370baf5, with an empty build folder, an
empty home folder and the locked limits beside it, ran the test target,
rebuilt 1.0's database and 1.1's ECO, laid out 2.0, ran 2.1's ECO stage with
its checks, merged each release's DEF a second time (same bytes for 1.0, 1.1,
2.0 and 2.1) and ran the whole sign-off run on ``sru_eco2``. It took 79
minutes, and the sign-off run ended in SIGNOFF PASS with 31 checks passed,
record (22 of 22) among them.

::

   PASS  bench        17 of 17 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  frozen       12 of 12 items passed, 614 s
   PASS  lvs          7 of 7 items passed, 990 s
   PASS  slack        36 of 36 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1813 s
   PASS  gatesim      24 of 24 items passed, 1936 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 173 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sru_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The release build's files are given in the next table. 1.0's, 1.1's and 2.0's
equal the checksums of runs release_1_1_1 and release_2_0, and 2.1's equal
those of the record run of run eco2. The GDS XOR against 2.0 listed M2, V1,
V2, M3, V3 and M4 as the layers that differ.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
Reference netlist (2.1)    6251cddb203f4c4597c9baa9ffbc73bde0571761974b7c9fdec65f966d90df8d
Final DEF (2.1)            350b5122f9f5554d95523f1580b57e9026a8b56112d32789264b8549c04e15e5
Final netlist (2.1)        e6ab644c784467816ff34950fead12f7848a74f78eb96785cdcb44c10d7ab95a
GDS of 2.1                 84dc9fea3cefeeabbd81eb701493e5e0812d41ed4aaa50e668db6a1eb1467ca7
Routed DEF (2.0)           b19c5e0c996ecf82e7f0ceb05d7a268032a48ab4ba85e10bca03dae867ca3746
Routed netlist (2.0)       daea5d12a4a73f22e8d1450180572de8fff4f0c4d6cd411e469595372d51ab3c
GDS of 2.0                 40b746cb896c0f70a450bf5687ffa3be1afa80807ccee74799ed950bd7bbee61
Patched synthesis          3dfc1cc9585a63368788aa5165769d4ba51505c7c31b26c43eb57365cb7f76b5
ECO DEF (1.1)              84129430da053f50f8e96525d7f16589c47913d29fb8424e4f27f0bb6e500cee
ECO netlist (1.1)          cda89a32f2ab251fdac2f3f2a85213caf18f7f12ecd831265da71c075d19fd97
GDS of 1.1                 0ca68bd623253bff49996620df7694c35cebf5664634132f01c320f7f6a9cdd2
Routed DEF (1.0)           c517ebea98b0e972786d7d9a9b764d315b531d226b0204a006576727721bcd85
Routed netlist (1.0)       520e714abd4e3e75d29c24190fc826bf9feb115e31baadcb180fe4fd33449e22
GDS of 1.0                 fcdd2ee5276a92e05ea38365c4ff1e3742da760257eec473a8f9b91e809ea512
=========================  ================================================================

3. Hand-off
-----------

The first ``make handoff`` on that build stopped in the read-back of
``sru_top_func_SS.sdc``: the hand-off session's check_setup text held one more
line than the project's, an estimator note (EST-0332) that the first timing
update printed, which the read-back took for a gap. The read-back now leaves
such messages out (commit 5a62b46), and ``make handoff`` on the same build,
updated to that commit, wrote all 16 views in 238 s with every read-back
check passing. Each constraint file read back alone within 0.001 ps of the
project constraints' slacks on all 436 ports. The cause of the note on 2.1's
database was not studied.

The manifest names release 2.1, commit 5a62b463 (clean) and the sign-off run
with its verdict, SIGNOFF PASS, and every file line passed ``sha256sum -c``.
The hand-off GDS is the file that sign-off read (84dc9fea...). The hand-off
LEF is 2.0's byte for byte (b2a10a51..., the checksum of run release_2_0),
and ``scripts/compare_lef.py`` against 2.0's abstract found the same outline
(301.968 x 189), the same 438 pins and no other differing line.

====================  ===========  ================================================================
View                  Bytes        SHA-256
====================  ===========  ================================================================
sru_top.gds           186,972,964  84dc9fea3cefeeabbd81eb701493e5e0812d41ed4aaa50e668db6a1eb1467ca7
sru_top.lef                70,318  b2a10a51b5ea793768bca39a28e1869b971bfe9031dd130324284041a2cb863e
sru_top.v              17,872,283  d5dddd1900cdb773ede0feeadd68bbd38e3727e54d26cddd54ed90e24ab76eb6
sru_top_SS.lib          1,121,168  87fa5e10b63ebe02362b5cea0bce8801c898daff023d6ddb393be6b636dff997
sru_top_TT.lib          1,103,475  d37b4520868585d61eb8b491250c0ec304a4489ea1497ff2f07d9a39d3639082
sru_top_FF.lib          1,126,426  63410ca059bd7237044372b62fa28061a56a6e35c4d40f25d9118142eee5cc61
sru_top_SS.spef       244,345,520  8a68783eb4a71fa54ff06c645baf7cd6915b0366e4c914084ab3b71c74b5e9e5
sru_top_TT.spef       244,345,520  8a68783eb4a71fa54ff06c645baf7cd6915b0366e4c914084ab3b71c74b5e9e5
sru_top_FF.spef       244,345,520  8a68783eb4a71fa54ff06c645baf7cd6915b0366e4c914084ab3b71c74b5e9e5
sru_top_func_SS.sdc       133,259  610400eccc7297d5aaf077d8bfead73dacbddf2ee1cc77559a32471093df8945
sru_top_func_TT.sdc       133,276  58d5986e1b33be0cec315a9118461f410a8494910459da787627e850e88b819f
sru_top_func_FF.sdc       133,222  823bb0bdd5c35ea96f13ed36caf23628d1f33df5f9734b46e0893c820d8f48b8
sru_top_shift_SS.sdc      132,539  42c12df113d25504b92bf27f5293a32b13d0f798c23af3a58b6d7c339bb7c17c
sru_top_shift_TT.sdc      132,555  c8f445f16501a388b04a50be9392d6e53c14524e64be4c3be99b0274cd69c500
sru_top_shift_FF.sdc      132,501  e8b0098fee1dc68312bf83dd16108a93199c2351d9fa401a9168f3be0509f364
sru_top_signoff.txt         7,000  1f1e00282cb223b766d931b8429373fdb7081392f75881fd33f3fb3d448926d6
====================  ===========  ================================================================

The manifest itself has the checksum
b8539aaa9068c123e58800ac74ad020fcf43401e1c0947469c74829dd6e6eff3 and holds
the time of its writing.

4. Not checked
--------------

The release run used three make jobs at a time; the README's command one at a
time was not timed. The hand-off was built on the release build after a
change to the read-back alone, not in the same make call as the release run.
