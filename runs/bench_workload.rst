Throughput of the workload run
==============================

1. Run
------

The ``+test=workload`` run of the top-level testbench measures the throughput
figure on the RTL with two lanes. Its stripe has 136 rows, 8 full bands and a
band of 8 rows, and ``out_tready`` is held high.

2. Change
---------

The plan first measured from the start of the third band to the end of the
last full band, with 12 ROI tiles a band in varying columns. The lanes'
schedule then differed from band to band, and the two ends of the window did
not fall at the same point of it. The case now puts its 12 ROI tiles in the
same 12 columns of every band of 30, so the schedule repeats band after band,
and the testbench counts every luma pixel taken at the output port from the
first beat of band 2 up to the first beat of band 8. The rule is stated in
*Psephite-SRU Plan*, section 4.

3. Result
---------

The result is given in the next table.

=============================  ==================
Figure                         Value
=============================  ==================
Luma pixels in the window      184,320
Core cycles in the window      64,512
Luma pixels a cycle            2.857
Specification's limit          2.85
=============================  ==================

The window holds six bands of 30,720 luma pixels in 10,752 cycles each, which
is the figure derived for two balanced lanes without a bubble. The sign-off
bench check printed ``bench_luma_px_per_cycle 2.857`` after the change.

4. Not checked
--------------

The figure comes from the RTL. A netlist simulation of the workload is not
recorded, and the power and IR-drop figures that use its activity are still to
come.
