Setup closure on out_tready
===========================

1. Cause
--------

Run signoff_first missed setup at SS by 12.7 ps on 137 endpoints, all in the
output port bank, from ``out_tready``. Its report and placement showed four
causes that add up.

* The ``out_*`` pins were spread over 90% of the east edge, so the bank's
  registers stood from y = 14.6 to 136.1 um and the ready's tree spanned over
  120 um. Repair built it as a chain of six inverters and buffers.
* The tree builder, left to choose its cells, took LVT buffers. The
  registers' mean clock latency at SS was 242 ps on the first layout and
  324 ps on a trial of this run, and the 5% derates on both sides of every
  path grow with it.
* The port budget counts from the late mean arrival, while the bank captures
  on its early arrival. The bank's clock came about 6 ps before the mean,
  which with the derates gave the 35 ps seen in the first run's path.
* The electrical check found 79 ports with no buffer, and a port buffer adds
  a stage to the ready's path, so the other causes had to give that time back.

The worst path of run signoff_first, as the flow's ECO stage reported it:

::

   464.00  723.84 ^ input external delay
     3.12  726.96 ^ out_tready (in)
    30.14  757.10 ^ remap13246/Y (OA21x2_ASAP7_75t_SL)
    12.27  769.37 v rebuffer9614/Y (INVx6_ASAP7_75t_SL)
    14.45  783.81 ^ rebuffer7035/Y (INVx6_ASAP7_75t_SL)
     9.05  792.86 v rebuffer8042/Y (INVx8_ASAP7_75t_SL)
    13.90  806.77 ^ rebuffer7033/Y (INVx8_ASAP7_75t_SL)
    20.00  826.77 ^ rebuffer11676/Y (BUFx12f_ASAP7_75t_SL)
    13.03  839.80 v rebuffer13224/Y (INVx8_ASAP7_75t_SL)
    22.69  862.48 v rebuffer13225/Y (BUFx12f_ASAP7_75t_SL)
    40.73  903.21 v _153889_/Y (OA331x1_ASAP7_75t_SL)
    10.00  913.22 ^ _153890_/Y (INVx1_ASAP7_75t_SL)
   224.46  938.46   clock network delay (propagated), capture
   -13.09   slack (VIOLATED)

2. Fix
------

Every fix that the reports justified went into one run, without an RTL
change and without a timing exception.

* The ``out_*`` pins take the middle 30% of the east edge, with
  ``out_tready`` placed first at its centre. The bank's 179 registers now
  stand within y = 50.5 to 141.5 um at x = 319 to 322 um, a single column
  beside the pins.
* Every port but the three clocks gets a buffer at its pin before placement,
  and the scan ports get theirs when the chains are stitched. Repair keeps
  them, and a check after stitching stops the flow if any port lacks one.
  ``out_tready``'s buffer is a BUFx6f that drives the select logic directly.
* The clock trees are built from SLVT buffers only. The mean latency of
  core_clk's registers at SS is 268 ps.
* After the tree, the packer's 541 registers (the bank and its skid buffer)
  get small buffers in front of their leaves, one for every 12 registers, on
  the leaves whose registers stand earliest. Their mean arrival is 20 ps after
  the mean of all core_clk registers, and no leaf goes past 30 ps, within the
  specification's port-register limit of 35.7 ps. The skid buffer moves with
  the bank, so that hold between the two needs no delay cells.

3. Result
---------

The flow's ECO stage then reported +9.8 ps at SS on the same kind of path,
now with one AO22 at the register.

::

   464.00  735.93 v input external delay
     2.17  738.11 v out_tready (in)
    17.29  755.39 v input178/Y (BUFx6f_ASAP7_75t_SL)
    34.71  790.10 v remap35645/Y (OA21x2_ASAP7_75t_SL)
    19.89  809.99 ^ rebuffer13281/Y (INVx1_ASAP7_75t_SL)
    26.36  836.35 ^ hold45752/Y (BUFx2_ASAP7_75t_L)
    29.40  865.75 ^ rebuffer8244/Y (BUFx10_ASAP7_75t_SL)
    28.46  894.21 ^ hold17197/Y (BUFx2_ASAP7_75t_L)
    20.25  914.46 ^ _161990_/Y (AO22x1_ASAP7_75t_SL)
   251.94  965.94   clock network delay (propagated), capture
     9.80   slack (MET)

The sign-off command's slack, electrical and clocks checks, run alone on this
layout, agreed with the flow.

::

   setup/func/SS pass 0.009584 ns (at least 0), out_tready to u_packer.out_tdata[30]$_DFFE_PP_/D
   hold/func/FF pass 0.010586 ns (at least 0)
   port_skew/func/SS/core_clk pass 0.01988 ns (at most 0.0357), u_packer.out_tdata[93]$_DFFE_PP_/CLK at 0.2756, mean 0.2557
   port_buffers pass 0 ports meet logic with no buffer or pad between
   PASS  clocks       22 of 22 items passed, 2017 s

The figures before and after are compared in the next table.

==================================  ===============  ===============
Figure                              signoff_first    This run
==================================  ===============  ===============
Setup slack, func SS, flow ECO      -13.1 ps         +9.8 ps
Setup slack, func SS, sign-off      -12.7 ps         +9.6 ps
Setup slack, func TT / FF           +46.1 / +79.5    +65.5 / +94.6 ps
Hold slack, worst (func FF)         +9.9 ps          +10.6 ps
Endpoints missing setup             137              0
Ports without a buffer              79               0
core_clk mean latency, SS           243.6 ps         255.7 ps
Port-register skew, SS              7.4 ps           19.9 ps
Cells after ECO                     149,562          153,167
Utilization                         66.0%            66.4%
SLVT share of cells                 8.0%             11.3%
==================================  ===============  ===============

The layout stages of this run reported as the next table shows, slack at SS
in ps.

============  ========  ========  =======  ==========================
Stage         WNS       Hold      Cells    Other
============  ========  ========  =======  ==========================
Placement     +9.6      --        108,519  out_tready +17.2, overflow 14 edges
Clock tree    +3.9      +10.0     140,190  out_tready +3.9
Route         +12.4     -43.2     145,659  out_tready +14.5, 0 router markers
ECO           +9.8      +10.7     153,167  two rounds, 0 router markers
============  ========  ========  =======  ==========================

The close-up pictures show the bank before and after, with its registers in
orange and the cells in ``out_tready``'s cone in blue.

.. image:: images/out_tready_before.png
   :width: 45%

.. image:: images/out_tready_after.png
   :width: 45%

4. Weaknesses and what was not checked
--------------------------------------

Two hold buffers of 26 and 28 ps now sit on the ``out_tready`` path. The
specification lets the ready change right after the clock edge (input delay
-min 0), and the bank's later clock needs that much more hold on the same
path, so useful skew on the bank is partly paid back in hold cells. The path
keeps +9.6 ps at sign-off.

A first trial of this run without the SLVT tree and with one large buffer
per leaf left the latest packer leaf 37 ps after the mean, over the port
limit, and lengthened the tile-map path from the map FIFO to -1.7 ps through
the longer tree. Both were fixed as described above before this run.

The slack, electrical and clocks checks were run alone on this layout. The
whole sign-off run on it is recorded in run signoff_closure.

5. Equivalence of the closing layout, and the tree without gate copies
----------------------------------------------------------------------

The test target's equivalence proof of this layout against the source did
not decide within its 1,800 s budget, where the first layout had been proved
in 36 s. The checker could not pair the registers.

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: 9473 registers have no partner

The sign-off command's own equivalence check of the routed netlist against
the synthesized one passed on the same layout, so the netlist is not in
doubt, but the project's proof must pass. Netlists written at each step of
the flow located the cause, as the next table shows.

=====================================================  =======================
Netlist                                                Proof
=====================================================  =======================
Placement (port buffers in)                            proved in under a minute
Clock tree, SLVT buffers, gate copies                  no answer
Same, with the packer's delay buffers taken out        no answer
Clock tree, SLVT buffers, no gate copies               proved
Clock tree, the builder's own buffers, gate copies     proved
=====================================================  =======================

The gate copies that the tree builder makes beside the leaves were the one
option left from the first layout, where they served the output port bank's
clock gate. Synthesis no longer gates that bank, so the copies were dropped.
Without them the tree lost a few ps on ``out_tready`` (ECO setup +0.3 ps with
the packer at 18 ps after the mean), so the packer's target went to 22 ps and
its leaf limit to 32 ps. That layout, the closing one, was proved equal to the
source in about a minute.

==================================  ==============  ==============  ==============
Figure                              Gate copies     No copies,      No copies,
                                    (above)         18 / 30 ps      22 / 32 ps
==================================  ==============  ==============  ==============
Clock gates in the netlist          1,067           177             177
Setup slack, func SS, flow ECO      +9.8 ps         +0.3 ps         +3.1 ps
Hold slack, func FF, flow ECO       +10.7 ps        +11.8 ps        +11.8 ps
Port-register skew, SS, flow        22.0 ps         22.3 ps         21.8 ps
Cells after ECO                     153,167         151,578         150,118
Equivalence proof                   no answer       proved          proved
==================================  ==============  ==============  ==============

The latest of the packer's leaves came 33.7 ps after the mean in the last
column, over the 32 ps aimed at, because the first round takes the buffer's
delay as 25 ps and it was 34 ps on one leaf. The port registers' worst skew
stayed at 21.8 ps in the flow. The whole sign-off run on the closing layout
is recorded in run signoff_release.
