Placement of the gated netlist
==============================

1. Run
------

The two-lane netlist in which synthesis turns enables of 64 bits or more into
clock gates (99,804 cells, see the record of the synthesis size) went through
floorplan, power grid, scan insertion and placement. It is under the synthesis
bound of 110,000 cells, so no bound was raised. Timing is at the SS corner with
the functional constraints and ideal clocks.

The first placement of the full design used the netlist before gating (113,814
cells). That netlist was over the synthesis bound, and it was placed with the
bound raised for that run only (see the record of the first placement).

2. Floorplan
------------

The outline follows from the smaller netlist, as the next table shows. The
macros stand as in the first placement, and the zones for this outline are
given in *Psephite-SRU Plan*, section 9.3.

=============================  ==================
Item                           Value
=============================  ==================
Cells as synthesized           99,804
Core                           322.0 x 201.4 um
Die                            324.2 x 203.6 um
Utilization at floorplan       60.0 %
=============================  ==================

3. Placement and timing
-----------------------

The placed results are listed below.

=============================  ====================================================
Figure                         Value
=============================  ====================================================
Cells                          107,725
SLVT cells                     8,699 (8.1 %)
Cell area                      18,538.9 um2
Worst setup slack              -3.7 ps
Total negative slack           -4.0 ps
out_tready worst slack         +37.3 ps
Global-route overflow          11 gcell edges, at most 3 H and 0 V
Scan chains                    14 of 1,851 to 1,852 (core_clk), 1 of 517
                               (cfg_clk), 1 of 608 (npu_clk)
Floorplan check                PASS
=============================  ====================================================

The worst endpoints are bits 3 and 19 of
``g_lane[1].u_lane.u_window.luma_column``, the column register that lane 1's
window buffers feed to the gradient and polyphase paths. These paths have not
been worked on yet, and the setup miss stands until they are.

In the same floorplan the ``out_tready`` path first had -79.7 ps. The skid
buffer in front of the port register bank computed its next count as the count
plus the push less the pop, and its input ready from that sum. The pop depends
on ``out_tready`` through the bank's load condition, so the late ready went
through the adder and the compare. The skid buffer now computes both possible
next counts and their readies from registers, and ``out_tready`` only selects
between them. The path then ends at ``u_packer.u_skid_buffer.in_ready`` with
+37.3 ps.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
out_tready worst slack         -79.7 ps    +37.3 ps
=============================  ==========  ==========

The figures of the first placement and of this run compare as the next table
shows.

=============================  ===============  ===============
Figure                         first_placement  placement_gated
=============================  ===============  ===============
Synthesized cells              113,814          99,804
Core (um)                      327.2 x 204.7    322.0 x 201.4
Placed cell area (um2)         19,818           18,538.9
SLVT share, placed             6.8 %            8.1 %
Worst setup slack (ps)         +8.4             -3.7
Total negative slack (ps)      0.0              -4.0
out_tready worst slack (ps)    +16.1            +37.3
Global-route overflow (edges)  15               11
=============================  ===============  ===============

4. Not checked
--------------

The ``out_tready`` path had +16.1 ps in the first placement, with the skid
buffer as it was before the change, and -79.7 ps with the gated netlist. This
run does not show why the gated netlist made that path worse. No clock tree
was built, so hold, clock skew and the port budgets against the mean clock
arrival are not judged. The slacks rest on ideal clocks and estimated wires at
the slow corner alone. The strap shares and the early sign-off run are not
recorded for this placement. The connection of the test enables of the clock
gates that synthesis inferred was not checked.
