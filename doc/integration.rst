==============================
Psephite-SRU Integration Notes
==============================

1. Block
========

Psephite-SRU is delivered as one hard block, the level ``sru`` with the top
module ``sru_top`` and LANES set to 2, and the SoC carries one instance. Its
ports, registers and behaviour are specified in *Psephite-SRU Interface*, and
its floorplan in *Psephite-SRU Plan*, section 9. The outline is a rectangle of
1.6:1, fixed at RTL freeze. At the latest placement the core is 322.0 by 201.4
um and the die 324.2 by 203.6 um (run placement_gated). The ISP stream and the
NPU link enter on the west edge, the output stream leaves on the east edge,
AXI4-Lite and the core_clk and cfg_clk pins sit on the north edge, and the scan
ports on the south edge.

2. Clocks
=========

The SoC supplies the three clocks in the next table. Each must run whenever one
of the resets is asserted.

=========  =========  ==========================================================
Pin        Frequency  Source
=========  =========  ==========================================================
core_clk   1.4 GHz    the SoC's clock generator
cfg_clk    700 MHz    core_clk divided by 2 in the SoC, rising edges aligned
                      with core_clk's at the two pins
npu_clk    1.0 GHz    the NPU's clock, asynchronous to the other two
=========  =========  ==========================================================

The block balances its cfg_clk tree to the insertion delay of core_clk and
times the paths between the two as single-cycle paths of related clocks, with
21 ps of setup and 8 ps of hold uncertainty. Skew between the core_clk and
cfg_clk pins adds directly to those paths, so the SoC must keep it below their
worst slack, which the block's sign-off timing report gives and the table in
section 4 records. In the shift mode the tester drives all three clock pins at
100 MHz with aligned rising edges.

3. Resets
=========

The three resets (``core_rst_n``, ``cfg_rst_n`` and ``npu_rst_n``) are active
low and may come from any source, asynchronous to every clock. The block
synchronizes both edges of each in every domain that it reaches, and bounds
each pin's path to its first synchronizer stage to 714 ps. Each reset must be
held low for at least 16 ns with all three clocks running, and the resets may
be asserted and released in any order. The SoC must also meet the obligations
in the next table.

+--------------------+----------------------------------------------------------------+
| Partner            | Obligation                                                     |
+====================+================================================================+
| AXI4-Lite master   | A cfg_rst_n abandons an access in progress without a response, |
|                    | so the master must be reset with it or must have no access in  |
|                    | progress. After cfg_rst_n the CPU loads CTRL, ROWS and the     |
|                    | taps again.                                                    |
+--------------------+----------------------------------------------------------------+
| NoC bridge         | A core_rst_n drops out_tvalid without out_tready and ends the  |
|                    | stripe in progress without its end-of-stripe beat. The bridge  |
|                    | must accept both.                                              |
+--------------------+----------------------------------------------------------------+
| ISP                | After core_rst_n the block drops every packet until one with   |
|                    | start of stripe, and the ISP restarts at the start of a        |
|                    | stripe.                                                        |
+--------------------+----------------------------------------------------------------+
| NPU                | After npu_rst_n or core_rst_n the block drops data words until |
|                    | a header. A core_rst_n loses every map, and the NPU sends the  |
|                    | maps of the coming frames again.                               |
+--------------------+----------------------------------------------------------------+
| CPU                | The coefficient stores keep their words through every reset,   |
|                    | but hold unknown words after power-up until they are loaded.   |
|                    | A COEF_COMMIT or COEF_READ caught by core_rst_n is answered    |
|                    | OKAY only if it completed, so the CPU repeats one that gets    |
|                    | SLVERR. One caught by cfg_rst_n gets no response.              |
+--------------------+----------------------------------------------------------------+

4. Port timing budgets
======================

Every port is timed against its own clock at the block pin. The budget is the
delay outside the block, as an input delay for inputs and an output delay for
outputs, and the block uses the rest of the period less 21 ps of setup
uncertainty. The minimum input and output delays are 0. The budgets and the
block's share are given in the next table.

===================  ========  ========  ==========  ===========
Interface            Clock     Period    SoC budget  Block share
===================  ========  ========  ==========  ===========
ISP stream           core_clk  714 ps    320 ps      373 ps
NPU link             npu_clk   1000 ps   500 ps      479 ps
AXI4-Lite            cfg_clk   1428 ps   570 ps      837 ps
Output stream        core_clk  714 ps    464 ps      229 ps
Every port, shift    each      10 ns     2.0 ns      7.979 ns
===================  ========  ========  ==========  ===========

The block assumes that a BUFx4_ASAP7_75t_L drives each input and that each
output drives 4 fF. The clock, reset and scan pins carry no budget in the
functional mode. ``out_tready`` reaches the block with 250 ps of the cycle left
and loads the whole port register bank, so its budget is the block's tightest.
The figures that sign-off measures are filled into the next table. Until then
the table gives the placed figure with ideal clocks where one exists.

=====================================================  ===========================================
Figure                                                 Value
=====================================================  ===========================================
Worst slack of the out_tready path, SS                 +37.3 ps placed (run placement_gated),
                                                       routed figure pending
Worst slack between core_clk and cfg_clk, SS           from sign-off
Insertion delay of core_clk at the registers, SS       from sign-off
=====================================================  ===========================================

5. Seven-layer stack
====================

The block uses only M1 to M7 of ASAP7, as the product does. Its set-up is
derived from the kit by removing M8, M9, V7 and V8, with the layers that stand
on M9, so the kit's DRC and LVS decks apply to it as they are. The GDS holds
nothing on V7, M8, V8 or M9. The block routes on every layer up to M7 across
its whole area, so the SoC cannot route over it, and every signal reaches it at
its edges.

6. Power entry
==============

Power enters the block on M7. Its vertical M7 straps of VDD and VSS are its
power pins, and they run the full core height to the north and south edges.
Because the chip grid also ends on M7, the SoC connects by continuing its own
M7 straps in line with the block's straps at those two edges, at the same
positions and widths, which the block's LEF gives. Inside the block the straps
feed horizontal M6 and vertical M5 straps and the M1 and M2 rails. The straps
take at most 20% of the tracks on each of M4 to M7. The strap figures are
filled from the power grid in the next table.

===================================  ==============
Figure                               Value
===================================  ==============
M7 strap width                       from the grid
M7 strap pitch, VDD to VDD           from the grid
M7 strap offset from the west edge   from the grid
===================================  ==============

7. IR-drop share
================

The static IR drop inside the block, from its M7 pins to every cell and macro,
is held to 3% of the supply on each rail, the specification's limit. At the
slow corner of 0.63 V that is 18.9 mV. It is computed with the activity of the
``+test=workload`` run and with 1.5 mW for each 256x64 macro and 2.8 mW for
each 256x128 macro, 44.2 mW for the 26 macros. Drops add through the hierarchy,
so the SoC's grid must keep its own drop from the supply to the block's M7 pins
within what the chip's budget leaves after the block's 3%. The figures that
sign-off measures are filled into the next table.

=================================  ====================
Figure                             Value
=================================  ====================
Block power, workload activity     from sign-off
Worst static drop, VDD             from sign-off
Worst static drop, VSS             from sign-off
=================================  ====================

8. Scan ports
=============

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, with the
common ``scan_en``, all on the south edge. In the functional mode the SoC holds
``scan_en`` at 0, and ``scan_out`` carries no defined value. Only the shift
mode is timed, at 100 MHz on all three clock pins, with 2.0 ns budgets on every
port. Each chain lies in one clock domain, as the next table shows, and shifts
on that domain's clock pin.

========  ======  ================  ==========================
Domain    Chains  Ports             Length (flip-flops)
========  ======  ================  ==========================
core_clk  14      bits 0 to 13      1,851 to 1,852
cfg_clk   1       bit 14            517
npu_clk   1       bit 15            608
========  ======  ================  ==========================

The lengths are those stitched at placement (run placement_gated).

9. Hand-off views
=================

The Makefile builds the hand-off views from the routed database, as the next
table lists.

========  ==========================================================================
View      Contents
========  ==========================================================================
GDS       the layout on M1 to M7 with the cells and macros merged in
LEF       abstract with the signal pins, the M7 power pins and obstructions on M1 to M7
Liberty   timing model for each corner of the functional mode, SS and FF
Netlist   Verilog netlist after routing, with the scan chains
SPEF      extracted parasitics for each corner
SDC       constraints of the functional and shift modes
========  ==========================================================================

Setup is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF.
SRAM timing in these views is an estimate, because the SRAM models are typical
only.
