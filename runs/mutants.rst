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
