Equivalence of the ECO netlist with the source
==============================================

1. Run
------

The netlist of the ECO stage, the last stage of the flow, was proved equal to
the RTL of commit 7871f57 with two lanes. ``make equiv`` writes the netlist
from the stage's database and a reference from the source, and runs the
equivalence checker on six threads with the inner stages and clock-gate hints
that synthesis writes beside its netlist. Only a proof passes. A check that
ends without an answer fails the target like a difference does.

Synthesis was changed only to write those stages and hints. Its netlist came
out byte for byte as before, with 100,506 cells in the size report.

The check of the ECO netlist ran twice: on the flow's shared build, and with
``make equiv equiv-fails`` from an empty build folder on six cores, which
took 18 min 46 s in all, most of it the flow. Both runs wrote the same ECO
netlist byte for byte and gave the same results.

The result is given in the next table.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Netlist                            ECO stage, 139,396 cells and 26 memories
Tap and fill cells left out        592,573
Registers, source and netlist      27,224 and 27,939
Points compared                    2,434: 222 output bits, 2,206 memory pins
                                   and 6 others
Result                             proved equal
Check time (six threads)           36 s, 3.9 GB at most
``make equiv`` time, flow built    39 s
=================================  ===========================================

The netlist has more registers than the source, because the clock tree
copies the clock gates (897 in the netlist against 177 after synthesis) and
each gate holds a latch. The check does not pair registers one to one, so
these copies are allowed.

The same check proved the netlist of the clock-tree stage of this commit in
37 s, and the placed netlist of commit a7c3d0f in 22 s.

2. Bad netlist
--------------

``make equiv-fails`` makes a copy of the ECO netlist in which the inverter
that drives the write enable of lane 0's coefficient memory is a buffer, and
passes only if the check finds a difference. It found the difference at that
memory pin in 268 and 308 s in the two runs, and the target took at most
5 min 9 s.

A first bad copy turned the first XOR gate of the placed netlist of commit
a7c3d0f into an XNOR. The check ended after 956 s without an answer, as it
found neither a pairing of the registers nor a trace to a port. That is why the bad copy now
changes a pin that is compared directly, and why no answer counts as a
failure. The two bad copies compare as the next table shows.

=================================  ===============  ===============
Bad copy                           Result           Time
=================================  ===============  ===============
XOR gate made XNOR (placed)        no answer        956 s
Write enable inverted (ECO)        difference       268 to 308 s
=================================  ===============  ===============

3. Not proved
-------------

The proof holds with ``scan_en`` low. Shift mode and the chains are not
covered, and ``scan_out`` is left out of both designs, since the source ties
it to zero and the layout connects the chain ends to it. The scan shift
simulation of the final netlist covers the chains.

The memories are compared at their pins alone, and tap and fill cells are
left out.

Eleven reads in ``csr``, ``tile_scheduler``, ``seam_blender``,
``lane_window`` and ``lane_output`` can pass the end of their array, where
the source gives an unknown value. The check accepts any netlist value
there. A run that had to prove those values too was stopped after 900 s on
the placed netlist without an answer.

Each library clock gate is taken as the enable of its registers, as the hints
of synthesis require. Glitches on clocks and resets, and the crossings
between the three clocks, are not checked, and are left to timing and the
crossing check of sign-off. A run that checked them was stopped after 600 s
on the clock-tree netlist without an answer.

Every start state of the netlist behaves as some start state of the source,
so no reset sequence is assumed.
