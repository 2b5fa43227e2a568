Slice from placement to GDS and sign-off
========================================

The slice was taken through scan stitching, the clock tree, routing, the
eco stage and the GDS merge (``make gds-slice abstract-slice``), then signed
off in full (``signoff run signoff/bws_slice.toml --record``). The verdict
is SIGNOFF PASS with 28 checks passed (``runs/r04_signoff_bws_slice.txt``).
Figures are from commit 2273a80.

=========================== ================= =================
Figure                      Value             Limit
=========================== ================= =================
setup slack, func, SS       +37.0 ps          0
hold slack, func, FF        +11.6 ps          0
setup slack, shift, SS      +7689 ps          0
hold slack, shift, FF       +11.6 ps          0
clock pin slew at TT        29.2 ps           60 ps
port register skew, SS      11.1 ps           50 ps
static drop VDD / VSS       0.432 / 0.406 %   0.6 %
virus power (TT)            52.06 mW          (estimate)
utilization                 52.7 %            53 %
die                         106.272 x 114.480 um
router violations, DRC      0, 0
lines / branches covered    100 / 100 %       90 %
mutants                     29/30, 19/20      85 %, 70 %
=========================== ================= =================

The macros' timing rests on their typical-only views with a 10% derate, so
every slack above that involves an SRAM is an estimate. The power figure
counts each SRAM at exactly 2 mW.

Chains and clock tree
---------------------

The 5,459 scan flops were stitched after global placement into four chains
of 1,364 and 1,365 flops, each a serpentine over 5.4 um rows in a quarter of
the slice. The tree has 269 buffers, a latency of 198 to 214 ps at SS and
16 ps of skew. Hold repair then added about 2,700 buffers, most of them on
the scan paths between neighbouring flops, with a 15 ps margin.

Three failures of the first layouts
-----------------------------------

Macro pins off the tracks. The router stopped with 573 SRAM pins without an
access point (DRT-0073). The SRAM pins lie 0.06 um above a 0.048 um step, and
the core's south edge at 1.08 um put them between M4 tracks. The core's y
margin is now 2.16 um, a multiple of both the row pair and the pin step, and
each macro origin is rounded to the step.

Clock slew. The first sign-off failed clock-pin slew at TT: 79.3 ps against
60 ps at 105 of 5,459 register pins. The SRAM clock pins had been hung on the
nearest register leaf after the tree was built, and a leaf with both clock
pins of an accumulator file carried 68 to 75 fF. Each SRAM now gets a BUFx12
of its own on the net above that leaf. The worst register pin then read
29.2 ps.

Port buffers. Two inputs, ``bc_valid`` and ``sc_start``, reached logic
without a buffer. Every port now gets a buffer before global placement, and
the buffers are kept dont_touch, because repair had removed two of them at
the top.

IR hot spots
------------

The first sign-off found the drop at the small SRAMs of the west column,
which draw their 2 mW each through the M5 straps laid over them.

=============================== ============ ============ =================
Layout                          VDD          VSS          Worst place
=============================== ============ ============ =================
M5 over SRAMs 0.12 um at 2.16   0.669 %      0.768 %      ``u_cal_ram``,
                                                          ``u_pos_ram``
M5 over SRAMs 0.216 um at 2.16  0.432 %      0.406 %      ``u_cal_ram``'s
                                                          clock buffer
=============================== ============ ============ =================

Widening the straps over the SRAMs cleared the hot spot and changed no
timing at the slow corner (setup +40.7 ps before and after, in the same
trial flow). The remaining worst point is the clock buffer beside the
calibration SRAM.

Not run here: the flat timing with the top, and the scan shift and reset
checks, which ``make signoff`` runs after the top is routed.
