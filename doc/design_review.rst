==========================
Psephite-SRU Design Review
==========================

1. Findings
===========

Before design work the plan was reviewed by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets, and reported only faults that they could show with a failing case.
Rows R13 to R18 are faults of later changes to the architecture, and rows R19
to R24 faults of the release 1.1 change (CTRL.RUN at 0 holds every stripe
start), each reviewed in the same way before the change was made. The next table gives each fault with its severity,
the fix now in *Psephite-SRU Plan* and *Psephite-SRU Interface* or the reason
for none, and what covers it. That is a run of the top-level testbench
(``+test=NAME``), a unit bench in ``tests/unit``, a check, or a layout run
whose record is kept with the runs. The layout figures named here come from the
whole sign-off runs on the closing layout (run signoff_release) unless a row
names another run. High marks a fault that
breaks function, throughput or sign-off, and medium one that costs margin or
leaves a case unchecked.

+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none              | Covered by                         |
+======+====================================+==========+======================================+====================================+
| R1   | out_tready was registered at the   | high     | The port register bank (179          | +test=backpressure, unit bench     |
|      | port. A beat shown in cycle k is   |          | flip-flops) loads on the raw         | packer_tb; setup met at SS by +3.9 |
|      | taken at edge k, but a registered  |          | out_tready and stands in one column  | ps on the out_tready path after    |
|      | ready is seen only at k+1, so a    |          | at the middle of the east pins, with | the closure (runs                  |
|      | beat is sent twice when ready      |          | out_tready at their centre, clocked  | closure_out_tready and             |
|      | rises and lost when it falls.      |          | about 20 ps after the mean. A        | signoff_release)                   |
|      |                                    |          | two-entry skid buffer gives the      |                                    |
|      |                                    |          | packer a registered ready, and the   |                                    |
|      |                                    |          | late ready only selects its next     |                                    |
|      |                                    |          | count.                               |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R2   | The seam strips held only the      | high     | Each seam keeps whichever side       | +test=seams against the model,     |
|      | right and lower edges of the first |          | arrives first, with a valid bit for  | unit benches seam_tb and           |
|      | tile. Tile 5 (plain) on lane 1     |          | each group of rows. The scheduler    | scheduler_tb, and the assertion    |
|      | finishes at cycle 525 while tile 4 |          | starts (b+1, c) only after (b, c-1), | that no slot group is written      |
|      | (ROI) is at row 16, so the left    |          | (b, c) and (b, c+1) have retired.    | while it holds data                |
|      | edge of tile 5 had nowhere to      |          |                                      |                                    |
|      | wait. An early start of band b+1   |          |                                      |                                    |
|      | also overwrote the lower edges of  |          |                                      |                                    |
|      | band b.                            |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R3   | A literal 4-pixel overlap needs    | high     | The overlap is the four pixels that  | +test=seams, and the figure of     |
|      | 36x36 output pixels a tile, 27%    |          | straddle each edge, cross-faded      | +test=workload, 2.8559 px/cycle    |
|      | more lane cycles, which gives 2.26 |          | between the two tiles extended       | over the stripe period (run        |
|      | pixels a cycle with two lanes,     |          | across it. The plan states the       | overlap)                           |
|      | below 2.85.                        |          | reason.                              |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R4   | A 1080-row frame has 67.5 bands.   | medium   | The last band has 16x8 tiles of 256  | +test=short_band, +test=workload   |
|      | Padding the last band to full      |          | or 512 cycles. The figure is         |                                    |
|      | tiles costs 5,376 cycles a stripe  |          | measured over the stripe period of   |                                    |
|      | against 1,768 of margin, and the   |          | two 1080-row stripes sent back to    |                                    |
|      | measuring window was not stated.   |          | back, last band and stripe change    |                                    |
|      |                                    |          | included (*Psephite-SRU Plan*,       |                                    |
|      |                                    |          | section 4).                          |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R5   | A coefficient commit during        | medium   | A commit is accepted only while RUN  | +test=coef, unit bench csr_tb      |
|      | traffic reached lane 1 at once and |          | is 0 and the engine is idle, and it  |                                    |
|      | lane 0 up to 6,144 cycles later,   |          | writes every lane in one cycle. At   |                                    |
|      | so one frame mixed old and new     |          | any other time it gets SLVERR and    |                                    |
|      | words unpredictably.               |          | changes nothing.                     |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R6   | Map words were matched to frames   | high     | Each map starts with a header that   | +test=maps, +test=reset_npu, unit  |
|      | by count alone. After npu_rst_n at |          | carries its stream and, since R16,   | bench map_tb                       |
|      | word 500 of 1,020, the rest of     |          | its frame number. After any reset    |                                    |
|      | frame F and the start of F+1 were  |          | the receiver drops words until a     |                                    |
|      | stored as the map of F+1, and      |          | header. A frame uses a map only if   |                                    |
|      | every later map stayed shifted.    |          | it is complete and matches, and      |                                    |
|      |                                    |          | otherwise runs plain and counts a    |                                    |
|      |                                    |          | miss.                                |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R7   | The ready outputs were reset       | medium   | Each ready is gated by the same      | +test=reset_core, +test=reset_cfg, |
|      | synchronously. npu_map_ready then  |          | synchronized reset that resets the   | +test=reset_npu, unit benches      |
|      | stayed high after npu_rst_n had    |          | logic behind it (made fully          | csr_tb and map_tb                  |
|      | reset the logic behind it, and     |          | synchronous by R13). The core reset  |                                    |
|      | axil_awready took a coefficient    |          | is brought into the cfg domain, and  |                                    |
|      | write while the core was in reset. |          | core-side registers then answer      |                                    |
|      |                                    |          | SLVERR.                              |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R8   | The plan ran the buses east on M5  | high     | The line buffers form a spine, and   | global route at placement, 14      |
|      | and M6, but M5 is vertical. M6     |          | the window buses leave it north and  | edges over (run                    |
|      | alone over the coefficient columns |          | south on M5 and M7. Since R15 the    | closure_out_tready); routed with   |
|      | gave 1,575 usable tracks against   |          | half 1 coefficient pins and the      | no router marker, no open and no   |
|      | 1,664 bus bits.                    |          | beats cross the half 0 coefficient   | short (run signoff_release)        |
|      |                                    |          | column on M6. The plan keeps a track |                                    |
|      |                                    |          | table for every layer and checks the |                                    |
|      |                                    |          | main buses against it.               |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R9   | A column of four 42 um macros with | high     | Spine columns hold two macros (88    | the floorplan check                |
|      | halos needs 180 to 198 um against  |          | um). The height and width tables are | ``scripts/check_floorplan.py``     |
|      | a core of 180 um.                  |          | recomputed at the first synthesis    | (macros inside the core, halos,    |
|      |                                    |          | and at every outline change.         | keep-outs, orientation), run by    |
|      |                                    |          |                                      | ``make check`` and seen to fail on |
|      |                                    |          |                                      | bad inputs by ``make check-fails`` |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R10  | The flow through detailed routing  | medium   | No change. The router is reported to | the test target on a clean clone:  |
|      | of about 94,000 cells was          |          | take 80,000 cells to GDS in about    | 1,388 s, within the 30-minute aim  |
|      | estimated at 85 to 160 minutes,    |          | three minutes on the build machine,  | (runs README, section 2)           |
|      | against the 30-minute aim of CI.   |          | so the estimate does not hold.       |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R11  | The locked ceiling of 160,000      | medium   | The synthesis report fails above     | synthesis size check, seen to fail |
|      | cells let synthesis grow far past  |          | 110,000 synthesized cells. The       | on a lowered bound, and 100,506    |
|      | the 110,000 cells that the         |          | locked ceiling stays as the          | cells at two lanes (runs           |
|      | sign-off run fits on the build     |          | specification's upper bound.         | synthesis_size and                 |
|      | machine in one level.              |          |                                      | signoff_release)                   |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R12  | scan_en was held by case analysis  | medium   | In the shift mode scan_en is left    | sign-off timing of the shift mode: |
|      | in both modes, and its buffer tree |          | free and timed at 10 ns.             | setup +442.3 ps, hold +10.6 ps at  |
|      | and the scan inputs were never     |          |                                      | FF (run signoff_release)           |
|      | timed.                             |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R13  | Asynchronous reset assertion       | high     | Every reset pin is synchronized on   | +test=reset_core, +test=reset_cfg, |
|      | reached running logic in other     |          | both edges by a plain two-stage      | +test=reset_npu, +test=reset_all,  |
|      | domains. core_rst_n could fall     |          | synchronizer in each receiving       | unit benches csr_tb and map_tb,    |
|      | near a cfg_clk edge during a       |          | domain, and the readies are gated    | and the crossings check of         |
|      | commit decision, npu_rst_n alone   |          | with the synchronized reset. The     | sign-off (run signoff_release)     |
|      | could drop the core-side FIFO      |          | minimum reset length of 16 ns with   |                                    |
|      | reset in mid-cycle, and readies    |          | the clocks running covers the added  |                                    |
|      | could fall in mid-cycle into the   |          | cycles.                              |                                    |
|      | masters' flip-flops.               |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R14  | Pixels where four tiles meet had   | high     | A corner is the vertical-seam blend  | +test=seams, the model, unit bench |
|      | no defined result, and their data  |          | followed by the horizontal one. Its  | seam_tb                            |
|      | was overwritten when tile C reused |          | 12 bytes of upper blended pixels     |                                    |
|      | the horizontal slot after tiles A  |          | wait in one of 29 corner slots in    |                                    |
|      | and B.                             |          | the spare space of the strips until  |                                    |
|      |                                    |          | the lower pair blends, which uses    |                                    |
|      |                                    |          | 766 of the 768 words.                |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R15  | The coefficient SRAMs were turned  | high     | Only R0, MX, MY and R180 are used.   | the floorplan check (macro         |
|      | by 90 degrees, which a FinFET      |          | The coefficient macros stand upright | orientation) in ``make check``     |
|      | process does not allow.            |          | at the east end, stacked two high    |                                    |
|      |                                    |          | (172 um with the gap between), and   |                                    |
|      |                                    |          | the zones are recomputed for each    |                                    |
|      |                                    |          | outline.                             |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R16  | A late NPU map was applied to the  | high     | The map header and isp_tuser carry a | +test=maps, unit bench map_tb      |
|      | next frame of the same stream.     |          | 4-bit frame number, matched with the |                                    |
|      |                                    |          | stream. At each frame start the maps |                                    |
|      |                                    |          | of earlier or missed frames of that  |                                    |
|      |                                    |          | stream are released, and a map for a |                                    |
|      |                                    |          | frame that has already started is    |                                    |
|      |                                    |          | dropped.                             |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R17  | The NPU port took words while its  | medium   | npu_map_ready is gated by the        | +test=reset_core, +test=reset_npu, |
|      | FIFO was held in reset by the core |          | npu-side reset of the FIFO, which    | unit bench map_tb                  |
|      | domain.                            |          | includes core_rst_n brought into the |                                    |
|      |                                    |          | npu domain, and npu_rx searches for  |                                    |
|      |                                    |          | a header until that reset ends.      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R18  | The order of luma and chroma rows  | high     | The stream sends two luma rows and   | every bench run, unit bench        |
|      | on the ISP stream was not defined, |          | then their CbCr row, repeated. The   | input_tb                           |
|      | and a sender of whole planes would |          | interface states it, and isp_rx, the |                                    |
|      | hang the block, whose rings hold   |          | model and the bench use it.          |                                    |
|      | 40 luma rows.                      |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R19  | The release 1.1 change left the    | medium   | Sections 4.2, 7.2, 7.4, 9.3, 9.5 and | +test=coef (sweep),                |
|      | 1.0 text of the flow control,      |          | 10.2 of the interface state the 1.1  | +test=reset_cfg, unit benches      |
|      | CTRL, the commit conditions, the   |          | behaviour, and section 11 lists what | input_tb and csr_tb                |
|      | reset tables and the requests that |          | 1.0 did.                             |                                    |
|      | meet in place, which gives the     |          |                                      |                                    |
|      | opposite outcome for a start-of-   |          |                                      |                                    |
|      | stripe beat offered after RUN is   |          |                                      |                                    |
|      | cleared and for a commit against a |          |                                      |                                    |
|      | waiting packet.                    |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R20  | The flag that admits coefficient   | medium   | No stripe is in progress after a     | unit bench csr_tb (core reset with |
|      | accesses had no stated value after |          | core reset (interface 7.4). The flag | a stripe in progress, commit at    |
|      | a core reset, so a stripe dropped  |          | reads 0 only while the core is in    | release), +test=reset_core         |
|      | by the reset could refuse every    |          | reset, and the cfg side refuses      |                                    |
|      | later commit and the CPU would     |          | during it anyway.                    |                                    |
|      | poll forever.                      |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R21  | A cfg_clk reset returns ROWS, the  | medium   | The reset acts like a write of the   | +test=reset_cfg sweeps the reset   |
|      | taps and RUN at one edge, and a    |          | reset values at that edge (interface | edge from three core_clk edges     |
|      | start-of-stripe beat at that edge  |          | 9.5 and 10.2), so the outcome is     | before to three after a            |
|      | or the next still starts a stripe, |          | stated. The window of two core_clk   | start-of-stripe beat is offered. A |
|      | with values that the draft left    |          | edges stays, because the change      | beat at the reset edge or the next |
|      | undefined.                         |          | closes the port through RUN.         | starts with the reset values,      |
|      |                                    |          |                                      | later ones wait for RUN and use    |
|      |                                    |          |                                      | the values written after it, and   |
|      |                                    |          |                                      | earlier ones start with each       |
|      |                                    |          |                                      | register old or reset. The         |
|      |                                    |          |                                      | sign-off configuration's faults    |
|      |                                    |          |                                      | cfg_reset_keeps_port and           |
|      |                                    |          |                                      | cfg_reset_closes_late fail the     |
|      |                                    |          |                                      | run.                               |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R22  | The port opening condition named   | low      | The condition reads the previous     | +test=reset_core, +test=reset_all  |
|      | the end of the previous stripe     |          | stripe, if one has started since the |                                    |
|      | without the case of none since a   |          | last core reset (interface 4.2).     |                                    |
|      | core reset, which read literally   |          |                                      |                                    |
|      | never opens the port after a reset |          |                                      |                                    |
|      | in a stripe.                       |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R23  | The opening of the port for        | low      | Such packets are taken and dropped   | unit bench input_tb (two packets   |
|      | packets without start of stripe    |          | whatever RUN is, as in 1.0           | dropped with run at 0)             |
|      | while RUN is 0 had no stated       |          | (interface 4.2 and 4.3); no edge     |                                    |
|      | timing.                            |          | count is given, and the benches      |                                    |
|      |                                    |          | check only that they are dropped.    |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| R24  | The firmware sequence repeated a   | medium   | The integration notes stage          | +test=reset_cfg (word staged again |
|      | refused commit without staging the |          | COEF_DATA0 to COEF_DATA7 and         | after the reset)                   |
|      | word again, so a cfg_clk reset     |          | COEF_ADDR before each commit, and    |                                    |
|      | between the two wrote a word of    |          | restart the load after a cfg_clk     |                                    |
|      | zeros at address 0 and reported    |          | reset.                               |                                    |
|      | success.                           |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+

2. Compact derivative
=====================

The derivative's plan (*Psephite-SRU Plan*, section 16) was reviewed twice.
The plan's review of the architecture gave rows D1 to D5, and a reviewer who
had only the specification and section 16 worked the outline, the tracks, the
grid, the spares and the CI time through it before the first placement, which
gave rows C1 to C7. The next table gives each fault with its fix and what
covers it.

+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none              | Covered by                         |
+======+====================================+==========+======================================+====================================+
| D1   | A spare scan flip-flop with a tied | high     | Stitching and the scan check leave   | CI placement of the derivative     |
|      | clock stops the stitching, which   |          | out instances named ``spare_*``.     | with the scan check (16 chains, no |
|      | traces every scan flop's clock to  |          | The spare check shows that no spare  | spare on one); the scan check's    |
|      | a port, and any flop off a chain   |          | is on a chain, and the scan check's  | bad case, which fails on the       |
|      | fails the scan check.              |          | bad case fails on an unnamed flop    | unnamed ``core_stray`` and passes  |
|      |                                    |          | off a chain. 1.0's chains are        | over ``spare_0_0``; 1.0's rebuild  |
|      |                                    |          | unchanged.                           | with its listed checksums (run     |
|      |                                    |          |                                      | compact, section 6)                |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| D2   | A spare flip-flop with a tied      | high     | Spare flops are clocked by core_clk  | ``signoff run --early`` on         |
|      | clock is a register without a      |          | from the port and join its tree, and | sru_compact in CI (constrained     |
|      | clock, so the constrained check    |          | are not dont_touch. Data and scan    | passed); the whole run             |
|      | fails in both modes.               |          | inputs are tied and the output is    |                                    |
|      |                                    |          | open.                                |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| D3   | 1% of the synthesized cells is     | medium   | At least 1,400 spare cells, held by  | The spare check on the placed DEF  |
|      | 0.71% of the cells placed at       |          | the spare check. die_area_um2 is the | in CI and the final DEF in ``make  |
|      | sign-off, and no sign-off figure   |          | configuration's only new goal.       | signoff``, and its bad count case  |
|      | counts spares, so a goal on it     |          |                                      |                                    |
|      | cannot pass.                       |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| D4   | A core that leaves out the spares  | medium   | The outline and the goal come from   | The goals check of the whole run   |
|      | and is not a whole number of row   |          | the floorplan report with the spare  |                                    |
|      | pairs misses a die goal of 56,700  |          | area counted: core 299.808 x 186.84  |                                    |
|      | um2 by 36 to 310 um2.              |          | um, die 57,072 um2.                  |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| D5   | A grid of clusters alone leaves    | medium   | Clusters stand in every spine        | The spare check's reach test on    |
|      | the 88 um spine channels without a |          | channel, the west channel, the       | the placed and the final DEF, and  |
|      | cluster within 44 um, and may miss |          | coefficient read channel and the     | its bad reach case                 |
|      | the output strip.                  |          | output strip, at most 30 um apart,   |                                    |
|      |                                    |          | and any row point still beyond 20 um |                                    |
|      |                                    |          | gets a cluster.                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| C1   | The width table's base column      | low      | The section states that its base     | Section 16.2 against the           |
|      | (spine 201.53, filter 51.41 um)    |          | figures are the frozen outline's     | floorplan reports of both          |
|      | disagrees with section 9.4 (198.83 |          | (core 322.542 um, die 66,103 um2),   | outlines                           |
|      | and 53.57 um), and 9 x 16.74 + 4 x |          | and that the spine includes five     |                                    |
|      | 9.72 gives 189.54, not 192.24 um.  |          | 0.54 um back-to-back gaps, which     |                                    |
|      |                                    |          | section 9.4 leaves out.              |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| C2   | The derivative's floorplan check   | medium   | The derivative has its own sign-off  | CI's floorplan check of the        |
|      | against the base's 60% target      |          | configuration and limits, and its    | derivative (70.0% with the spares) |
|      | fails, or a locked target is       |          | floorplan check reads its own        |                                    |
|      | relaxed.                           |          | settings (70%). The section now says |                                    |
|      |                                    |          | so.                                  |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| C3   | The IR estimate scales by the mean | low      | The estimate is taken from the       | The ir check of the whole run      |
|      | density (1.16), while the spine    |          | densest zone: at most about 2.5% on  |                                    |
|      | channels rise by 1.40, which gives |          | VDD and 2.4% on VSS.                 |                                    |
|      | 2.48% on VDD and 2.37% on VSS.     |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| C4   | CI stops the derivative at         | medium   | The derivative's routing is judged   | CI time on a clean clone (run      |
|      | placement, so routing risks reach  |          | by the global route at placement in  | compact); the route stages in      |
|      | only ``make signoff``, and the CI  |          | CI, and routed in ``make signoff``.  | ``make signoff``                   |
|      | estimate left out the patched      |          | The estimate now counts the patched  |                                    |
|      | synthesis.                         |          | synthesis.                           |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| C5   | A spare register put to use by a   | low      | A used spare drives a load, so the   | The spare check's bad output case  |
|      | metal-only change keeps its name,  |          | spare check fails on it. Spare       |                                    |
|      | so the scan check would pass it    |          | registers stay free of dont_touch,   |                                    |
|      | off the chains.                    |          | which would stop the tree builder.   |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| C6   | Within 25 um stand four or five    | low      | The section states the change size   | None; a statement of capacity      |
|      | clusters (44 to 55 gates), and     |          | that one region supports, and that a |                                    |
|      | every spare register is on         |          | cfg_clk or npu_clk register needs a  |                                    |
|      | core_clk, while csr has cfg_clk    |          | metal move of a spare's clock        |                                    |
|      | registers.                         |          | connection.                          |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| C7   | Eight scan pins at die x 30 to 83  | low      | None. Pin sides and order are fixed  | Shift-mode timing of the whole run |
|      | lie under the tile maps, so their  |          | for the derivative, as in the base,  |                                    |
|      | buffers stand up to 44 um away.    |          | and shift runs at 10 ns.             |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+

3. Metal-only change
====================

The plan of the metal-only change (*Psephite-SRU Plan*, section 17) went
through two reviews. The first draft refused writes of ROWS and the four tap
registers while the block ran. The first review found that its premise was
false (rows E1 to E5), and the function became the PLAIN field of CTRL. A
fresh reviewer then read the new plan and gave rows F1 to F4. The next table
gives each fault with its fix and what covers it.

+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none              | Covered by                         |
+======+====================================+==========+======================================+====================================+
| E1   | The draft's term used              | high     | The draft was dropped (E2). Logic    | The locked bench runs on 2.1's     |
|      | ``core_idle``, which is 0 while a  |          | that needs "no stripe in progress"   | source, ``reset_cfg`` among them   |
|      | start-of-stripe packet waits at    |          | takes ``core_quiet``, as             | (bench check of the whole run)     |
|      | the closed port, so the locked run |          | COEF_COMMIT does. PLAIN needs        |                                    |
|      | ``reset_cfg`` would get SLVERR.    |          | neither.                             |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| E2   | The tap and ROWS hazard does not   | high     | The function is PLAIN, a per-class   | The bench runs of 2.0 on 2.1's     |
|      | exist: the scheduler copies the    |          | plain-tile mask taken at stripe      | source, unchanged but for the CTRL |
|      | taps and the receiver latches ROWS |          | start, with the ID revision. Tap and | and ID reads                       |
|      | at stripe start, so the draft      |          | ROWS writes keep 2.0's behaviour.    |                                    |
|      | turned a specified OKAY into       |          |                                      |                                    |
|      | SLVERR.                            |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| E3   | A ROWS change between a map header | low      | No logic change. The interface       | Interface, section 5.2;            |
|      | and its stripes is not specified.  |          | states from the RTL what such a      | integration notes, section 13.3    |
|      |                                    |          | change does, and the driver changes  |                                    |
|      |                                    |          | ROWS before the NPU's next header.   |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| E4   | The draft refused writes during a  | medium   | The draft was dropped. A CTRL write  | csr unit bench ``test_core_reset`` |
|      | core reset, while cfg registers    |          | during a core reset sets PLAIN like  | on 2.1's source (CI)               |
|      | stay writable then.                |          | RUN.                                 |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| E5   | 2.0 marks 1,740 spare gates and    | medium   | The ECO stage clears dont_touch on   | The ECO stage's run (record eco2); |
|      | 290 tie nets dont_touch, and       |          | the listed spares and their tie nets | the frozen check (base_layers) of  |
|      | ``repair_timing`` inserts cells,   |          | only. Hold and slew fixes would be   | the whole run                      |
|      | which the base-layer freeze        |          | entries of the spare list, and no    |                                    |
|      | forbids.                           |          | repair command runs.                 |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| F1   | A core_clk spare loaded by the     | high     | Each PLAIN bit is a core_clk spare   | Bench case with a CTRL read        |
|      | CTRL write condition changes PLAIN |          | loaded from csr's registered         | answered at the write's            |
|      | 714 ps before ``axil_bvalid``, so  |          | response state, one core_clk edge    | ``bvalid`` edge; the equivalence   |
|      | a read answered at that edge       |          | after ``bvalid``, with a synchronous | check of the whole run             |
|      | returns the new value.             |          | reset from the cfg domain's          |                                    |
|      |                                    |          | synchronized reset. The RTL patch    |                                    |
|      |                                    |          | describes the same registers.        |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| F2   | The design description holds       | medium   | The PLAIN cases go into the          | ``signoff run --only               |
|      | twelve runs already, the command's |          | existing runs, and the throughput    | lock,design,bench`` on sru_eco2 in |
|      | maximum, so new runs fail the      |          | above the ROI budget prints under    | CI                                 |
|      | design check.                      |          | its own figure name.                 |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| F3   | The four-state reset bench reads   | medium   | The bench reads CTRL after the reset | ``make eco2-gate-reset``, and      |
|      | no register, so a PLAIN spare      |          | and needs every bit known and PLAIN  | ``make eco2-plain-reset-fails`` on |
|      | without its reset gate stays X     |          | 0. The top bench's CTRL read masks   | 2.1's netlist with PLAIN[0]'s      |
|      | unseen, and the top bench masks    |          | cover PLAIN.                         | reset cut                          |
|      | its CTRL reads with 0x1.           |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| F4   | The csr unit bench expects CTRL to | low      | ``eco/eco2/bench.patch`` changes and | Unit benches on 2.1's source in CI |
|      | read 0 after a write of            |          | lists csr_tb's CTRL and ID checks.   | (``make eco2-unit``)               |
|      | 0xFFFF_FFFE and ID 0x53525501, so  |          |                                      |                                    |
|      | the unit target fails on 2.1.      |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+


4. Low-power base
=================

The plan of the low-power base (*Psephite-SRU Plan*, section 18) went through
one review, which found the faults of the next table. Its open point, whether
a mutant of 2.1 was caught only because the memory model returns unknown data
after an idle edge, is answered in the record of run lp: none was.

+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none              | Covered by                         |
+======+====================================+==========+======================================+====================================+
| L1   | The clock-tree stage moves every   | high     | The stage takes each memory's gate   | ``make lp-memory-clocks`` on the   |
|      | macro's clock pin onto a new       |          | as that buffer: the gate's clock pin | final layout and its bad cases (a  |
|      | buffer from the nearest register   |          | is taken off the tree and hung on    | macro clock moved onto a buffer, a |
|      | leaf, which would leave the 26     |          | it, the gate stands at the macro's   | gate shared, a test pin on         |
|      | gates driving nothing and the      |          | clock pin, and the macro stays on    | scan_en); the power check of the   |
|      | memories clocked in every cycle    |          | the gate's output. The gate taps the | whole run; ``memory_arrivals.rpt`` |
|      | again (about 210 mW).              |          | tree three buffers above the leaf,   | (record low_power)                 |
|      |                                    |          | and the stage reports gate and macro |                                    |
|      |                                    |          | arrival against the register mean.   |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| L2   | Built as the lanes' gates, the     | medium   | The gate's enable is the request     | ``make lp-gate-scan`` (no memory   |
|      | memory gates would take scan_en on |          | ANDed with NOT scan_en, and its test | clock edge while scan_en is 1, 26  |
|      | their test pins, and every memory  |          | pin is tied low, so no memory is     | of 26) and ``make                  |
|      | would be clocked and written in    |          | clocked in shift. The first layout,  | lp-gate-scan-fails`` on a netlist  |
|      | shift. Tying the test pin low      |          | with the request alone, clocked all  | whose gate takes scan_en on its    |
|      | alone leaves the enable on the     |          | 26 memories in the scan shift        | test pin                           |
|      | request registers, which shift     |          | simulation. Equivalence holds        |                                    |
|      | chain data.                        |          | scan_en at 0.                        |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| L3   | Hold at FF not below 2.1's +4.9    | low      | Hold is held to the specification's  | Sign-off slack at every corner in  |
|      | ps, held as a goal, rests on one   |          | bar (at least 0 with 8 ps            | the whole run of sru_lp; the       |
|      | packer port register and could     |          | uncertainty at SS and FF). 2.1's     | record's table of hold at each     |
|      | fail sign-off on an incidental     |          | +4.9 ps is reported against, not a   | corner and hold buffers by class   |
|      | figure once fewer hold buffers     |          | goal, and the later round's margin   | against 2.1's                      |
|      | thin the margins.                  |          | (0 ps) is given with its buffer      |                                    |
|      |                                    |          | count.                               |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+

5. Release 2.2 bench gaps
=========================

The first release run of 2.2 (commit b9d0bd4) failed the mutant bar alone,
because a release counts only the top-level bench and that bench never reached
tile-map banks 1 and 3 and did not judge the memory clocks. Rows G1 and G2
are those two gaps. The plan of the bench work then went through one review,
which found the faults B1 to B5 and checked that no case had ROWS above 136,
that bank 1 begins at entry 4096 and that a 1080-row map has 1,020 words. The
next table gives each row with the run that now covers it.

+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none              | Covered by                         |
+======+====================================+==========+======================================+====================================+
| G1   | No run of the top-level bench took | high     | The short-band run ends with two     | +test=short_band (banks 1 and 3    |
|      | a stripe taller than 136 rows, so  |          | 552-row stripes, one in each map     | accessed 37 times each),           |
|      | no run reached tile-map banks 1    |          | slot, and the product's 1080-row     | +test=product, mutant 8 caught     |
|      | and 3 (map words 512 on), nor the  |          | stripe runs beside the twelve runs.  | (run bench_gaps)                   |
|      | band counters and line buffers     |          |                                      |                                    |
|      | past band 8. Survivor 8 of 2.2's   |          |                                      |                                    |
|      | draw (bank 1's gate held shut)     |          |                                      |                                    |
|      | passed the locked bench.           |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| G2   | That a memory's clock rises        | high     | The memory models count into a       | Every run on the RTL and both      |
|      | exactly in the cycles in which its |          | shared package and every run of the  | netlists; mutant 28 caught;        |
|      | ce_in is high was judged only by   |          | top-level bench judges each macro's  | planted faults memory_gate_open    |
|      | an extra bench, which a release    |          | clock, cycle by cycle.               | and memory_gate_shut (run          |
|      | does not count, in one run without |          |                                      | bench_gaps)                        |
|      | resets or backpressure. Survivor   |          |                                      |                                    |
|      | 28 (seam strip 0's gate held open) |          |                                      |                                    |
|      | passed the locked bench.           |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| B1   | Tall stripes of plain tiles pass   | high     | From band 34 on, ROI tiles of        | +test=short_band, with mutant 8    |
|      | with bank 1's gate held shut, a    |          | classes 1 to 3 over plain tiles      | caught in it; a copy with bank 1's |
|      | lost bank bit or a wrong slot,     |          | 4,096 entries lower, PLAIN at 0, and | gate held shut also fails the tall |
|      | because a missing or wrong entry   |          | the map counters read back as 0. The | stripes without the judgement (run |
|      | also gives a plain tile.           |          | case generator requires that a lost  | bench_gaps)                        |
|      |                                    |          | bank, the other slot's map and no    |                                    |
|      |                                    |          | map each change the expected pixels. |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| B2   | The bench refused ROWS above 256   | high     | The third bench patch raises         | Bench time of the whole run: 39.2  |
|      | and held at most 32,768 input      |          | ROWS_MAX to 1080, STIM_MAX to        | s for the twelve runs; the product |
|      | beats, 32,768 luma and 16,384      |          | 99,360, OUT_Y_MAX to 132,480 and     | run in its own extra bench (run    |
|      | chroma words, with a 250,000-cycle |          | OUT_C_MAX to 33,120. The short-band  | bench_gaps)                        |
|      | watchdog on the short-band run.    |          | watchdog grows by the tall stripes'  |                                    |
|      |                                    |          | 602,392 measured cycles and a        |                                    |
|      |                                    |          | quarter more (1,003,000), and the    |                                    |
|      |                                    |          | product run's is 910,000 for 726,041 |                                    |
|      |                                    |          | measured. No check on the design     |                                    |
|      |                                    |          | changes.                             |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| B3   | A macro model sees neither the     | medium   | The bench drives the package with a  | All twelve runs on the RTL and in  |
|      | ungated core_clk nor a reset, so   |          | copy of core_clk and a flag once     | gate-level simulation of both      |
|      | it cannot tell where a cycle ends  |          | reset has acted. Every run checks 26 | netlists from three random starts  |
|      | or when reset has acted, and       |          | attached models, and the tall        | and from all ones (run bench_gaps) |
|      | whether every macro was accessed   |          | stripes that all 26 were accessed.   |                                    |
|      | cannot be judged run by run.       |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| B4   | A planted gate held shut on a luma | medium   | The held-shut fault (luma line       | Faults memory_gate_shut and        |
|      | or coefficient memory already      |          | buffer 0) is a command fault whose   | memory_gate_open of the whole run; |
|      | fails on pixels, so it cannot show |          | expected text is the judgement's own | make lp-memory-judgement-check in  |
|      | that the clock judgement works.    |          | message, and the held-open fault     | CI                                 |
|      |                                    |          | (seam strip 0) fails only through    |                                    |
|      |                                    |          | the judgement.                       |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| B5   | Run on 2.1's source, the judging   | low      | On 2.1 the tall and product stripes  | make lp-tall-2.1: both pass, so    |
|      | models would fail every run, since |          | run with 2.1's models and the pixel  | 2.1 shows no fault there (run      |
|      | 2.1 clocks all 26 macros in every  |          | checks alone, with only the top-     | bench_gaps)                        |
|      | cycle, and the third patch ties a  |          | level bench's part of the patch      |                                    |
|      | scan_en port that 2.1 lacks.       |          | applied.                             |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+

6. Back-to-back stripes
=======================

Release 2.3 changes the stripe change so that two lanes sustain 2.85 luma
pixels a cycle over stripes sent back to back. Row S1 is the fault that
started the change, and the other rows are the cases that the change had to
meet, found while it was planned or by its unit benches. The next table gives
each row with the run that covers it.

+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| ID   | Failing case                       | Severity | Fix, or reason for none              | Covered by                         |
+======+====================================+==========+======================================+====================================+
| S1   | The next stripe's first beat       | high     | The next stripe's rows enter the     | +test=workload: 2.8559 over a      |
|      | waited for the end-of-stripe beat, |          | line buffer while the running        | stripe period of 726,082 cycles    |
|      | and its band 0 needs 30 rows of    |          | stripe's last bands run, and the     | with 64 idle; make overlap-before: |
|      | input, so both lanes stood idle    |          | figure is taken over the stripe      | 2.2's source fails at 2.8485 (run  |
|      | for about 1,950 cycles at every    |          | period of two 1080-row stripes.      | overlap)                           |
|      | stripe change. The figure, taken   |          |                                      |                                    |
|      | inside one stripe, never saw it,   |          |                                      |                                    |
|      | and two lanes sustained 2.848.     |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| S2   | A row of the next stripe written   | high     | Each row waits for its place: the    | Unit bench input_tb (ring modelled |
|      | over a ring place that a band of   |          | running stripe's row there plus the  | by place); fault overlap_ring      |
|      | the running stripe still reads.    |          | ring size must lie within that       | (workload run); +test=maps and     |
|      |                                    |          | stripe's ring limit, and rows stay   | +test=short_band, which queue      |
|      |                                    |          | on the first ring turn (plan,        | seven stripes                      |
|      |                                    |          | section 5).                          |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| S3   | For two cycles after a queued      | high     | The start check and the row check    | Unit bench input_tb, stripes of    |
|      | stripe begins, the start check     |          | stay on the first ring turn until    | 136, 32 and 40 rows back to back   |
|      | still used the finished stripe's   |          | the band count has followed the      |                                    |
|      | band count, so a start waiting     |          | begin.                               |                                    |
|      | behind a queued stripe of at most  |          |                                      |                                    |
|      | 40 rows took place 0 over that     |          |                                      |                                    |
|      | stripe's row 0.                    |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| S4   | A queued stripe that took the taps | medium   | The scheduler keeps the taps and     | Unit bench scheduler_tb; fault     |
|      | and PLAIN when its tiles begin     |          | PLAIN of the first beat, and the     | queued_taps (workload run, which   |
|      | would use values written after its |          | receiver holds ROWS and the stripe   | writes ROWS, the taps and PLAIN    |
|      | first beat.                        |          | fields until the next start.         | while stripe 1 is queued)          |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| S5   | Chroma rows of a queued stripe     | medium   | Rows written once the running stripe | Unit bench scheduler_tb, cases F   |
|      | counted for the running stripe,    |          | has all of its own are counted apart | and G                              |
|      | whose count would overrun, and     |          | and handed over when the queued      |                                    |
|      | missing from the queued one.       |          | stripe begins.                       |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| S6   | BUSY falling between the two       | medium   | stripe_busy is high while a stripe   | Unit bench scheduler_tb            |
|      | stripes, which would admit a       |          | runs or is queued.                   |                                    |
|      | coefficient commit with a stripe   |          |                                      |                                    |
|      | queued.                            |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| S7   | The map of a queued stripe, chosen | low      | The map is chosen when the tiles     | +test=maps, which queues six       |
|      | at its first beat, would release   |          | begin, and interface section 5.3     | stripes; fault queued_map          |
|      | the map that the running stripe    |          | states the rules from then.          |                                    |
|      | still reads.                       |          |                                      |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
| S8   | The pin skew between core_clk and  | medium   | The crossing paths are timed each    | make overlap-crossing (run         |
|      | cfg_clk that the crossing paths    |          | way at SS and FF on sign-off's       | overlap)                           |
|      | tolerate was not known.            |          | parasitics, and the integration      |                                    |
|      |                                    |          | notes give the tolerance.            |                                    |
+------+------------------------------------+----------+--------------------------------------+------------------------------------+
