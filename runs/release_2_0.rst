Release 2.0
===========

1. Release
----------

Release 2.0 is the compact derivative of run compact: release 1.1's patched
netlist laid out on the 70% outline (die 301.968 x 189.0 um, 57,072 um2) with
1,885 spare cells. Release 2.0 is commit e146bf7. Its layout is the one that
the record run of run compact signed off, and this release build rebuilt it
byte for byte.

2. Release run
--------------

The release run was made by ``make -j3 --output-sync=target signoff
SIGNOFF_ARGS=--release`` on a clean clone of commit e146bf7 with an empty
build folder, an empty home folder and the locked limits beside it. It ran the
test target, rebuilt 1.0's database from its own files and 1.1's ECO on it
with their checks and equivalence proofs, laid out the derivative through the
repair stage with its final checks, the spare check and its equivalence proof
(EQUIVALENT, exit 0), merged each release's DEF a second time (same bytes for
all three), and then ran the sign-off command's whole run on ``sru_compact``.
The command took 69 minutes in all, and the sign-off run ended in SIGNOFF PASS
with 30 checks passed, goals, faults and record among them. Its 18 main
figures equal the record of run compact, so the record was not renewed.

::

   PASS  bench        17 of 17 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 723 s
   PASS  electrical   13 of 13 items passed, 1346 s
   PASS  slack        36 of 36 items passed, 1360 s
   PASS  ir           2 of 2 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1762 s
   PASS  routing      6 of 6 items passed, 1770 s
   PASS  mutants      2 of 2 items passed, 1839 s
   PASS  clocks       22 of 22 items passed, 2524 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 153 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sru_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals were the throughput (2.857 luma pixels a cycle, at least 2.85), the
core aspect ratio (1.6046, within 1.59 to 1.61) and the die area (57,072 um2,
at most 57,072). The files of the release build are given in the next table.
1.0's and 1.1's equal the checksums of run release_1_1_1, and 2.0's equal
those that the record run of run compact read.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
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

``make handoff`` then ran on that build and wrote every view in 242 s. Each of
the six constraint files read back alone within 0.001 ps of the project
constraints' slacks on all 436 ports, after the clock reconvergence credit
that sign-off gives the outputs is set aside (at most 26.8 ps at SS, 25.4 ps
at TT and 15.5 ps at FF). The layer check of the hand-off GDS, the abstract's
check against the DEF and the netlist (outline 301.968 x 189.0 um, 14 M7
straps of each rail) and the manifest's inputs check passed, and ``make
handoff-fails`` saw each check reject its bad case. The manifest names
release 2.0, commit e146bf729c81 (clean) and the sign-off run with its
verdict, SIGNOFF PASS. Its netlist note counts the spares apart:

::

   routed netlist, 142462 instances, 27043 scan flip-flops on 16 chains, 2175 spare and tie cells
   with 145 spare flip-flops off the chains; fillers, taps and decaps left out

Its file table is given below, and every line of it passed ``sha256sum -c``
in the hand-off folder.

====================  ===========  ================================================================
View                  Bytes        SHA-256
====================  ===========  ================================================================
sru_top.gds           186,816,374  40b746cb896c0f70a450bf5687ffa3be1afa80807ccee74799ed950bd7bbee61
sru_top.lef                70,318  b2a10a51b5ea793768bca39a28e1869b971bfe9031dd130324284041a2cb863e
sru_top.v              17,869,970  f247bb24f05437a30c80879617c09107b930cef731187257913aafd5808745c9
sru_top_SS.lib          1,121,336  f2d109fc75decb80bcb2e45680e5e499e726f2a6336fccf407e5f28d9a0b3601
sru_top_TT.lib          1,103,475  65ba9adb9d46a9dab96c36b7a3004a4a607b028e683931b1ca82234bcbba493e
sru_top_FF.lib          1,127,190  0ee101716d4c37a7fb7473339cadd620cb5a6da90ce4e5bee0e853309596c08b
sru_top_SS.spef       243,966,391  81e12fc219a6c9b304ed6b885655c7d94759e5eecb52072c6c1ab5c0f4385f79
sru_top_TT.spef       243,966,391  81e12fc219a6c9b304ed6b885655c7d94759e5eecb52072c6c1ab5c0f4385f79
sru_top_FF.spef       243,966,391  81e12fc219a6c9b304ed6b885655c7d94759e5eecb52072c6c1ab5c0f4385f79
sru_top_func_SS.sdc       133,268  9f66c3d109a2d384b481eff718fb463f21e4e7ce096b7163e5d791b94a5669ca
sru_top_func_TT.sdc       133,271  d10f58fa78e71b11c6910207722e9ea4b2906edaf3010b8fe9c47f179d56761d
sru_top_func_FF.sdc       133,234  7fb99b755db7186d3a97d71897617c75b5286b44a8c699ac11ab0d604d5c5e9c
sru_top_shift_SS.sdc      132,548  a08304bb485c357dcd7ef0cfd0e1b062699d628d0ed4f1538e9b598ba911fc78
sru_top_shift_TT.sdc      132,550  cfc521ccae5ca958e7a7ee8ef93ed76b0f8ad8f0a362f5de51b3f1a74e64f4d0
sru_top_shift_FF.sdc      132,513  8024668c18cfc10185ba9dd74dc4225b2384112048859925e3032b8eb6998f46
sru_top_signoff.txt         7,049  3a50591dba23047d751033b0f7a171875bad4af354037c586e8456424e4eb6cd
====================  ===========  ================================================================

The hand-off GDS is the file that sign-off read (40b746cb...). The manifest
itself has the checksum
382bd827a10edf5dd9f0f11a29abc9ee19f9c5d8b554a0e542dc0b3b1d77cd54, and it
holds the time of its writing, so a second hand-off gives another one. The
SPEF files differ from those of the working copy's record run, which were
extracted from the same DEF in another session; only the release build's are
listed here.

4. Not checked
--------------

The release run used three make jobs at a time; the README's command runs one
at a time and was not timed on this commit. The SPEF files of two extractions
of one DEF were not compared beyond their checksums. The SRAM views stay
typical only, so memory paths, power and IR drop are estimates.
