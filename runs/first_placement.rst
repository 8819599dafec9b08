First placement of the full design
==================================

1. Run
------

The complete RTL with two lanes went through every stage from floorplan to
placed timing: ``make place MAX_CELLS=120000``. The cell limit was raised for
this run alone, because the netlist (113,814 cells) is over the 110,000 that
synthesis otherwise allows (see the record of the synthesis size). Timing is at
the SS corner with the functional constraints and ideal clocks.

2. Floorplan
------------

The core holds the cells with scan and the memories at 60% utilization, as a
rectangle of 1.6:1. Its size follows from the synthesized area, as the next
table shows.

=============================  ==================
Item                           Value
=============================  ==================
Cells as synthesized           17,135 um2
Registers                      27,042
Cells with scan                19,107 um2
Memories                       21,067 um2
Core                           327.2 x 204.7 um
Die                            329.3 x 206.8 um
Utilization at floorplan       60.0 %
=============================  ==================

The coefficient memories stand upright at the east end, in two columns of two
(one column for each half of the word, lane 0 at the top). The line-buffer
rings and the seam strips form the spine, in nine columns of two memories
stacked 88 um high, and the tile map lies along the south edge under the west
end of the spine. The widths from west to east are given next.

=============================  ============  ==========
Zone                           x (um)        Width (um)
=============================  ============  ==========
ISP and NPU channel            1.1-13.1      12.0
Spine, 9 columns, 4 channels   13.1-212.0    198.8
Filter arrays                  212.0-270.7   58.8
Coefficient column, half 0     270.7-287.4   16.7
Coefficient read channel       287.4-299.5   12.0
Coefficient column, half 1     299.5-316.2   16.7
Output register strip          316.2-328.3   12.0
=============================  ============  ==========

The heights of the core are given next.

=============================  ============  ===========
Zone                           y (um)        Height (um)
=============================  ============  ===========
South strip: tile map, lane 1  1.1-59.4      58.3
Spine                          59.4-147.4    88.0
North strip: lane 0, csr       147.4-205.8   58.4
Coefficient columns            17.4-189.4    172.0
=============================  ============  ===========

The power straps take these shares of the tracks (at most 20% allowed):

======  ======  =======  =====
Layer   Tracks  Blocked  Share
======  ======  =======  =====
M4      4,264   0        0.0 %
M5      6,816   426      6.2 %
M6      3,198   210      6.6 %
M7      5,112   284      5.6 %
======  ======  =======  =====

3. Placement and timing
-----------------------

The placed results are listed below.

=============================  ==================
Figure                         Value
=============================  ==================
Cells (without taps)           122,263
SLVT share                     6.8 %
Cell area                      19,818 um2
Worst setup slack              +8.4 ps
Total negative slack           0.0 ps
out_tready worst slack         +16.1 ps
Slew, capacitance, fanout      no violation
Global-route overflow          15 gcell edges, each with free tracks
Scan chains                    14 of 1,851 to 1,852 (core_clk), 1 of 517 (cfg_clk), 1 of 608 (npu_clk)
=============================  ==================

The worst path runs from ``g_lane[0].u_lane.u_chroma_fetch.row_q[2][2]`` to
``g_lane[0].u_lane.u_chroma_fetch.macro_q[2][2]`` (+8.4 ps), and the next ones
are in the same fetch stage of both lanes. The ``out_tready`` path reaches the
port register bank in ``u_packer`` through seven repeaters:

::

   464.0  464.0 v input external delay
            ...
   654.1 v u_packer.out_tkeep[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    16.1   slack (MET)

The worst cfg_clk path (+263 ps) runs from ``u_csr_core.idle`` to
``u_csr.read_toggle``, and the worst npu_clk path (+316 ps) from the reset
synchronizer to ``npu_map_ready``.

The global route's tightest spot is at (283, 178) um, at the top of the read
channel of the first coefficient column, at 104% of what detailed routing can
fill. M4 carries 30.9% of its capacity and M6 28.5%.

4. Checks
---------

The project's floorplan check passed on this placement, and the early sign-off
run (constraints, exceptions and taps in both modes) passed all of its items.

5. Not checked
--------------

No clock tree was built, so hold, clock skew and the port budgets against the
mean clock arrival are not judged yet. The slacks rest on ideal clocks and
estimated wires. The placement was seen to time at the slow corner alone.
