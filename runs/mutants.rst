Mutants of the first passing bench
==================================

1. Run
------

The sign-off command's mutation check ran on the RTL of commit dcf363c with
the twelve bench runs, in 306 s. It drew 30 mutants over all modules and 20
more in control logic, and passed both bars, as the report lines show.

::

   PASS  mutants      2 of 2 items passed, 306 s

The next table gives the result against the bars.

=====================  ========  ===========  =========
Draw                   Caught    Share        Bar
=====================  ========  ===========  =========
All modules            26 of 30  86.7%        85%
Control logic          20 of 20  100%         70%
=====================  ========  ===========  =========

A second run with the same seed drew the same mutants and gave the same
verdicts.

2. First attempt
----------------

The first attempt stopped before drawing a mutant, because the bench failed
on the source as the mutation flow reads it: register read-back returned
zero and pixels were wrong. The cause was two variable part-select writes
(the coefficient staging words in ``csr`` and the edge rows in
``seam_blender``), which that reading turned into shifts that simulated
wrongly. Both were rewritten as decoded constant selects, which also gives
synthesis a plain decoder, and the unit benches and all twelve runs passed
again before the check was repeated.

3. Survivors
------------

Each survivor was traced through the source. None changes what the ports
show under the specification, so no test can catch it, as the next table
explains.

====  ==============================================  ==========================================================
No.   Mutant                                          Why no port sees it
====  ==============================================  ==========================================================
1     ``seam_blender``: plane bit 0 stuck at 0 for    Only write-phase operations take that branch, and they
      non-write operations                            never carry a beat, so the plane never reaches the queue.
12    ``seam_beats``: keep bit 12 compares against    Beats carry 0, 2, 4, 14, 15 or 16 pixels. The two
      4 instead of 12                                 comparisons differ only for 5 to 12 pixels.
17    ``coef_store``: busy stuck at 1                 It only holds lane 0's clock gate open while idle. Every
                                                      register that matters has its own enable, and a copy of the
                                                      source with busy tied high passed all twelve runs.
19    ``npu_rx``: bit 28 of the holding register      The register loads only when the map FIFO is full. At
      stuck at 0                                      1.4 GHz the core side takes at least 1.225 words a
                                                      nanosecond against the link's 1.0, and a flood of maps at
                                                      full rate filled at most 4 of 16 entries. It fills only
                                                      with core_clk at 1.0 ns or slower, outside the
                                                      specification.
====  ==============================================  ==========================================================

Survivors 12 and 19 point at logic that the specified traffic never uses:
the keep comparators for 5 to 12 pixels, and the holding path of the NPU
receiver, which is kept so that the link stays correct at any clock ratio.

4. Survivors traced from the ports
----------------------------------

The four survivors were traced again against *Psephite-SRU Interface*, this
time to find a stimulus at the ports for each. None was found inside the
specification, so the bench is unchanged and all four stay listed. The check
ran again on the RTL and bench of commit fb00b8a with the same seed, in 598 s,
and drew the same mutants.

::

   PASS  bench        17 of 17 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 598 s
           note: survivor 19 (all): rtl/npu_rx.sv:71: u_npu_rx.held_data[28] stuck at 0
           in 'held_data <= npu_map_data;' (Yosys's $mux, pin A, bit 28 of 32)

The next table compares the two runs.

=====================  ==========  ==========  =====
Draw                   Section 1   This run    Bar
=====================  ==========  ==========  =====
All modules            26 of 30    26 of 30    85%
Control logic          20 of 20    20 of 20    70%
=====================  ==========  ==========  =====

4.1 Holding register of the NPU receiver (19)
---------------------------------------------

Pin A of that multiplexer is the register's own output, so the mutant clears
bit 28 at every npu_clk edge at which the register keeps its word. A word is
damaged only if it stays held across a second edge, and the register loads
only while the map FIFO is full. Bit 28 is the ROI flag of entry 7 of a data
word, so a damaged word would turn one ROI tile plain and show in the pixels.

A trial copy of the seams run sent its 46-word map twice at the full link rate
before the stripe, with core_clk at other periods during the transfer, and a
copy of the receiver logged each held word. The next table gives the results.

=========  ======================  ================================================
core_clk   Cycles with valid held  Result
=========  ======================  ================================================
0.714 ns   0                       FIFO never full
1.0 ns     0                       FIFO never full
1.1 ns     0                       FIFO never full
1.25 ns    7                       FIFO full near the end of the transfer
1.6 ns     34                      35 words held, each for one edge, mutant passes
1.9 ns     57                      58 words held, each for one edge, mutant passes
2.0 ns     65                      66 words held, each for one edge, mutant passes
4.0 ns                             stopped by the map FIFO's pointer assertion
=========  ======================  ================================================

At the specified 1.4 GHz the core takes a map word in every cycle but one per
entry read and one or two at a stripe start, at least 1.2 words a nanosecond
against the link's 1.0, and section 10.3 of the interface states that
npu_map_ready falls only while the FIFO is full. Below 500 MHz the FIFO's own
assertion, which allows the write pointer two steps in a core_clk cycle, stops
the run. In between, a held word leaves at the next edge unless the core also
pauses during the backlog, and which word is then held depends on the cycle. A
test would therefore need a core_clk that the specification does not allow and
timing tuned to the pipeline, so the mutant stays listed as out of reach of the
specified traffic. The trial copy stays out of the bench.

4.2 Keep comparator of the beat queue (12)
------------------------------------------

The mutant compares keep bit 12 against 4 instead of 12, which changes
out_tkeep only on beats of 5 to 12 pixels. Section 6 of the interface allows
any size from 1 to 16 and leaves the choice to the design. The seam blender
forms luma halves of 14 or 16 pixels, chroma rows of 14, 15 or 16, luma seams
of 4, chroma seams of 2 and the end-of-stripe beat of 0, whatever the map,
tile, stripe number or row count. A count over the basic, backpressure, seams,
short_band and maps runs gave the sizes in the next table.

======  ======
Pixels  Beats
======  ======
2       19,952
4       19,952
14      59,168
15      1,376
16      1,376
======  ======

The bench already requires out_tkeep to be exactly 2^n - 1 on every beat. No
input reaches a size at which the mutant differs, so it is equivalent.

4.3 Lane clock gate (17)
------------------------

The mutant holds lane 0's clock gate open while the lane is idle. Section 3.2
of the interface states that the gate is closed then. The registers behind the
gate that keep data across an idle period (window buffers, record FIFO entries)
load only under their own enables, and the rest are pipeline stages that are
refilled before use, so the extra edges change no port. A copy of the RTL with
the busy output of every lane's coefficient store tied to 1 passed all twelve
runs again. The gate can be watched only inside the design, and the sign-off
bench rules forbid a top-level bench to reach into dut, so section 3.2 can be
checked only by the lane's unit bench, which the mutation check does not run.
The mutant stays listed as equivalent at the ports.

The lane's unit bench now checks that rule. It takes the lane as idle when
every accepted tile has returned its records and no window fetch, coefficient
write or read-back is in flight, and then allows no rising edge of the gated
clock. It requires one while a tile waits or more records are owed than the
record FIFOs hold, while a fetch or coefficient access is in flight, and while
scan_en is 1. Pauses before three tiles and after the coefficient load give
150 checked idle cycles. The same bench run with a copy of coef_store whose
busy output is tied to 1 fails, as these lines show:

::

   ERROR: tests/unit/lane_tb.sv:470: gated clock edge at cycle 24 while the lane is idle
   lane_tb: clock gate checked closed in 150 idle cycles and open in 54680 working or scan cycles, 150 errors
   ERROR: tests/unit/lane_tb.sv:563: UNIT FAIL: 0 data errors, 0 timing errors, 150 clock gate errors

4.4 Plane of write-phase operations (1)
---------------------------------------

Pin A of that multiplexer carries the plane of the write phase, the one arm
that the condition leaves out. Write-phase operations set no beat flag, so
their tag never enters the beat queue and the plane never reaches out_tuser.
The retire fields travel in other bits of the tag. No input reaches a
difference at the ports, and the mutant is equivalent.
