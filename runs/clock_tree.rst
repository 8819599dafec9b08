First clock trees of the full design
====================================

1. Run
------

The clock tree stage (``flow/cts.tcl``, ``make cts``) ran on the placed
database of the full design with two lanes, first on the netlist of the
placement record and then on the gated netlist of the record
placement_gated, whose synthesis adds 178 clock gates of up to 64 registers
each. The stage took 145 s with six threads on the gated netlist. Timing is
estimated from the placement, with clock wires at M5's resistance.

2. Memory clocks
----------------

The tree builder gives the 26 memories a tree of their own, so their clock
pins are taken off before the tree and hung on the register tree after it.
The first version tied each pin to the nearest register leaf net. On the
stand-in netlist the memories then arrived 60 ps after the registers on
average and 113 ps at worst, because a leaf lies up to 90 um from a memory's
clock pin, and hold repair spent 587 buffers on the memory inputs before
timing repair began. Each memory now gets a buffer of its own beside its
clock pin, fed from the net that feeds the nearest leaf that no clock gate
stops. The memories then arrived 11 ps after the registers on the stand-in
and on the netlist of the placement record. On the gated netlist fewer
leaves are free of gates, the farthest memory is 80 um from one, and the
memories arrive 28 ps after the registers on average (55 ps at worst).

3. Setup repair in shift mode
-----------------------------

With both modes loaded, setup repair chased the shift mode's ``path delay``
group, where every core_clk scan enable pin missed by about 2.5 ns:

::

   Startpoint: scan_en (input port clocked by npu_clk)
   Path Group: path delay
   -2567.2  worst setup slack, shift_slow

The functional bound of 714 ps between npu_clk and core_clk in the common
constraints also takes the scan enable's input delay on npu_clk. Repair
resized 41,003 cells of the stand-in (27,651 of them to another Vt) without
gain, and SLVT rose to 39% of the cells. Setup is now repaired in functional
mode alone, and shift mode joins for hold repair and the reports. The
constraint itself is for the constraints' owner to narrow, and the shift
mode's setup misses stand until then.

4. Clock gates of synthesis
---------------------------

On the gated netlist the tree missed setup by 15.5 ps at SS, on the way from
``out_tready`` to the enable of the gate of the output port bank:

::

   832.99 ^ input external delay              (464 ps after the mean arrival)
   896.80 ^ clockgate$_24/ENA (ICGx8DC_ASAP7_75t_L)
   271.62   clock network delay at the gate    (97 ps before the mean)
   -83.28   library setup time
   -15.46   slack (VIOLATED)

A gate of 64 registers stands a level above their leaves and gets its clock
early. With the tree builder allowed to copy gates beside their leaves (579
copies), the gate's clock comes later and the path meets with +0.6 ps. The
port bank behind a gated clock is for synthesis to reconsider, since the
plan has it load on the raw ``out_tready`` behind a balanced buffer tree.

5. Results
----------

The figures of the gated netlist are listed below (ps, functional mode unless
named).

=======================================  ===============
Figure                                   Value
=======================================  ===============
Setup WNS / TNS, SS                      +5.3 / 0.0
Hold WNS, SS / FF                        +17.8 / +6.1
Hold WNS in shift mode, SS / FF          +17.8 / +6.1
core_clk registers, spread at SS         31.7
Lane clock gates, spread at SS           13.9 and 12.2
cfg_clk delay buffers, gap left          6, +8.5
Port registers, worst from the mean      6.3 (limit 35.7)
scan_en tree                             1,050 buffers, fanout 66 at most
Hold buffers                             18,722
SLVT share                               7.9 %
Cell area                                20,919 um2
=======================================  ===============

Most hold buffers sit on scan paths, where a chain register's output meets
the next register's scan input in shift mode. On the netlist of the placement
record, 5,078 of 13,258 hold buffers drove a scan input directly.

6. Not checked
--------------

The tree was not routed in this run: the route stage stops on this placement
(see the record of the first routes). The copied clock gates rest on the
equivalence check, which has not run on this netlist.
