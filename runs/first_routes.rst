First routes and ECO of the full design
=======================================

1. Runs
-------

The route stage (``flow/route.tcl``) first ran on the clock tree database of
the full design, built on the placement of the placement record. Detailed
routing stopped at once:

::

   [ERROR DRT-0073] No access point for u_seam_blender.g_strip\[0\].u_ram.u_macro/rd_out[0]
   (fakeram_256x64).

The router found no access point on 1,785 memory pins. Every pin of the 11
memories placed MX or R180 (FS and S in the DEF) lies 24 nm, half an M4
pitch, off the M4 tracks, while those placed R0 and MY lie on them. The
floorplan has to move the flipped memories by 24 nm in y. To go on, the
stages up to placement were run again in a scratch folder with that move
added after the floorplan, and the clock tree, route and ECO stages ran on
that copy. All figures below are of the copy.

2. Global route
---------------

The platform's adjustments hold back 49% of M2, 32% of M3, 26% of M4 and 23%
of M6. With them the first global route left 36 gcell edges over the adjusted
capacity, every one of them with free tracks, and the detailed router then
used 21% of the M2 tracks, 28% of M3, 31% of M4 and 28% of M6. Global routes
judged the adjustments on the clock tree database, first without timing, as
the next table shows.

===============================  ========  ===============
Adjustments (M2, M3, M4, M6)     Timing    Edges over
===============================  ========  ===============
0.45, 0.30, 0.25, 0.20 (kit)     no        19
0.40, 0.30, 0.25, 0.20           no        9
0.35, 0.30, 0.20, 0.15           no        3
0.35, 0.25, 0.15, 0.15           no        2
0.35, 0.30, 0.20, 0.15           yes       15 to 21
0.30, 0.25, 0.15, 0.10           yes       0
===============================  ========  ===============

The route stage uses the last row. Its global route on the gated netlist
holds back the shares and uses the tracks given in the next table, with no
overflow.

======  ==========  ==========  =========  =========
Layer   Tracks      Held back   Demand     Usage
======  ==========  ==========  =========  =========
M2      1,390,412   33.8 %      150,260    16.3 %
M3      2,092,866   25.5 %      428,668    27.5 %
M4      1,572,596   17.4 %      355,566    27.4 %
M5      2,192,474   25.3 %      293,993    18.0 %
M6      1,665,174   11.7 %      401,791    27.3 %
M7      1,686,676   22.5 %      252,937    19.4 %
======  ==========  ==========  =========  =========

Repair on the global routes then adds hold buffers, and their incremental
route ends with 3 gcell edges over the adjusted capacity, each by one track
and with free tracks.

3. Extraction
-------------

The first ECO read the routed wires with ``extract_parasitics`` alone and
repaired 25,592 cells. The router's extraction reaches the timer only through
a SPEF file, so the repair had timed the design without wires (the router's
log says so in a note). Each stage now writes its SPEF and reads it back
before timing. Timed that way, the routed database
missed hold at FF by 62.6 ps (``u_csr.coef_data[28]``, one bit of a bus whose
neighbours got hold buffers on global routes) and at memory inputs by 13 ps,
where the global-route estimate had shown +41.8 ps.

4. ECO
------

The ECO stage (``flow/eco.tcl``) repairs with the extracted wires, destroys
the wires of the nets whose cells changed, and routes them again. Its first
round repairs setup in functional mode, then hold in both modes. A second
round follows while hold misses, because new wires move it. Its rounds on
the netlist of the placement record are listed next.

=======  =============  =============  =========  ========
Round    Cells changed  Nets rerouted  Setup WNS  Hold WNS
=======  =============  =============  =========  ========
1        3,978          7,838          +3.9       -4.3
2        2,454          4,848          +0.2       +5.5
=======  =============  =============  =========  ========

5. Results
----------

The copy was made again from the gated netlist of the record
placement_gated, and the clock tree, route and ECO stages ran on it in 165,
223 and 137 s. The ECO needed one round (4,890 cells changed, 9,442 nets
routed again). The next table gives the stages' figures (ps). Setup is at SS
in functional mode. Hold is the worst of SS and FF in both modes.

=========================  ==========  ==========  ========  ==========  =========
Stage                      Setup WNS   Setup TNS   Hold      Overflow    DRC
=========================  ==========  ==========  ========  ==========  =========
Global route, repaired     +9.4        0.0         +9.4      3           --
Detailed route, extracted  +12.5       0.0         +1.0      --          23
ECO                        +12.4       0.0         +10.4     --          23
=========================  ==========  ==========  ========  ==========  =========

After the ECO the functional hold is +28.3 ps at SS and +10.4 ps at FF, and
shift mode's the same. The registers of core_clk spread over 28.4 ps at SS,
and the port registers lie at most 5.7 ps from their clock's mean (limit
35.7 ps). cfg_clk arrives 2.2 ps before core_clk at the crossing registers
at SS, with 15.5 ps of skew at worst between two of them. The cell area is
23,118 um2 (68.2% of the core with the memories), SLVT 15.8% of the cells.
The worst path from ``out_tready`` meets with +12.8 ps at SS, into
``u_packer.u_skid_buffer.count[0]``. Setup repair on the global routes resized 9,716 cells (5,542 to another Vt)
for the margin that it keeps for routing, although no end missed.

The project's own checks passed on the copy's final layout: nothing on V7,
M8, V8 or M9 in the merged GDS, straps at 6.3%, 6.7% and 5.6% of the M5, M6
and M7 tracks (none on M4), the SLVT share and filled rows, the floorplan
check on the final DEF, the shift through all 16 chains and the reset of the
control outputs. Each check also rejected its bad case.

The 23 router violations lie on fixed metal and ports, and the router cannot
move them:

- 10 M4 spacing markers between memories that stand back to back with no
  gap, where their M4 supply bars come closer than the rule allows;
- 13 minimum-area, width-table and rectangle markers on the single pins
  ``npu_clk``, ``npu_rst_n``, ``core_clk``, ``cfg_clk``, ``core_rst_n`` and
  ``cfg_rst_n``.

Both are for the floorplan: a gap between memories standing back to back,
and pin shapes that meet the minimum area.

6. Not checked
--------------

Shift-mode setup misses by 2.4 to 3.6 ns on the scan enable (see the clock
tree record) and was not repaired. The figures rest on the scratch copy with
the memories moved, not on the project's own placement, and the flow's
extraction with the kit's rules, not sign-off's.
