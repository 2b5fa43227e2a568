Scan chains along the clock tree, and the hold, power and skew that follow
==========================================================================

Release 1.0.1 (layouts of 89e7bf2) carried 1,967 hold buffers in every
slice and 1,171 in the top's own logic. The chains were stitched by location
after global placement, before the clock tree existed, so neighbours in a
chain were neighbours in space but often not in the tree. This pass measured
what the hold buffers mend, stitched the chains again along the built tree,
followed the area, power, skew and IR drop that moved with it, and ended in
one clean ``make signoff`` of both levels.

Diagnosis
---------

``make hold-buffers`` classes every hold buffer of both levels by the worst
min path it serves, at FF with the function constraints and scan enable
free (as the repair saw it), and gives the launch-to-capture clock skew of
that path. On the sign-off outputs of release 1.0.1:

============================= ======= ================ ======= ================
Class                         Slice   skew, med / max  Top     skew, med / max
============================= ======= ================ ======= ================
scan Q to SI, one leaf        46      0.3 / 1.8        4       0.1 / 0.3
scan, across leaves, one gate 0       .                1       3.4 / 3.4
scan, across clock gates      1,007   14.0 / 23.3      595     13.4 / 25.9
scan, upper branches          104     10.3 / 15.6      42      11.9 / 17.2
register to register          33      14.7 / 15.8      289     34.1 / 40.4
SRAM inputs                   683     19.9 / 27.9      0       .
ports and slice pins          94      18.2 / 21.4      240     27.2 / 37.2
total                         1,967                    1,171
============================= ======= ================ ======= ================

Skews are in ps, capture minus launch with the reconvergence credit. The
scan classes hold 1,157 buffers in the slice and 642 in the top, almost all
between flops under different clock gates, whose skew is 13 to 14 ps at the
median. Only 24 slice and 13 top scan buffers mend a path that would miss
hold without them; the rest carry the paths up to the 15 ps repair margin.
The SI pin's hold time (median 9.1 ps slice, 8.4 ps top) is 3 to 8 ps above
the D pin's of the same flops, which leaves even a one-leaf link short of the
margin by a few ps, but one-leaf links took only 50 buffers in all. The
stitching order was the cause. The second cause in the slice was the SRAM
inputs: the SRAM views ask 50 ps of hold, and each SRAM, clocked by its own
buffer on the net above its nearest leaf, arrived about 20 ps after the
registers that drive it. At the top, 285 of the 289 register-to-register
buffers sit on paths between ``core_clk`` and ``ctl_clk``, which carry 28 ps
of hold uncertainty between the clocks. The hold margin, the 8 ps hold
uncertainty and the 5% derates were left as they are.

Fix
---

The tree stage stitches the chains again once the tree is built. The flops
of each clock are ordered by a walk of their tree from the root, each node's
subtrees taken whole and the nearest first, and the flops under one leaf
nearest neighbour first. The order is cut into equal runs and each chain
takes the free run nearest its start, so the chain count, the scan ports,
the lengths (within one flop) and the ``ctl_clk`` chain stay. A chain's exit
is moved at the last buffer that shares no net with functional loads; a
first version moved a repair buffer that also drove functional loads, which
the top's gate-level virus run caught (42,184 byte errors) before any
sign-off. Hold repair then runs on the new order, and the route stage routes
it.

The rest followed from the sign-off of trial layouts:

* The top's own registers arrived about 24 ps before the slices' at FF. The
  tree stage now puts a BUFx4 in front of every subtree of the top's tree
  without a slice while the top runs early by more than half a step (two
  levels in the final layout), and ``ctl_clk`` is matched after it.
* With the top's registers aligned, the port budget reference (the top's
  mean register) moved later, and the path from ``scan_in[7]`` to the far
  slice's ``scan_in[0]`` pin, at the east end of its north edge, set the
  top's setup slack: +47.0 ps in the sign-off of the top of 61cc058 (a clean
  run that was stopped before its DRC, once this was seen). The
  slice's scan pins now stand within 12 um of the west end of its north edge,
  and the top's core scan inputs have BUFx12f LVT port buffers.
* Each SRAM's clock buffer hangs two levels above its nearest leaf, so that
  it is clocked about a stage ahead of the registers that drive it.
* Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
  dont-use list keeps out of every other repair.
* The slice's tree is built to 12 ps of skew instead of 25 ps. At 25 ps the
  link registers at the south edge spread 28 ps at SS in one layout, which
  took the cross-level skew to 30.3 ps in flat timing.
* The setup repair margin is 50 ps in the slice and 45 ps at the top, where
  the eco stage sizes on the routed wires up to 75 ps. At 20 ps the routed
  setup slack was whatever the repair left, 40 to 60 ps in trials.
* Each endpoint under the eco's hold margin (15 ps) on the extracted wires
  gets one buffer of its own. The resizer's own hold repair on the global
  routes buffered about 350 paths of a slice to mend two endpoints.
  Sign-off reads an input port's hold about 6 ps below the flow, because it
  takes another register as the reference of the port budgets.
* The top's M7 straps in the strip stand at 18 um instead of 21.6 um (a pair
  still inside the first channel). At 21.6 um the clock buffers between two
  straps in the fence dropped 0.96% on VDD in two layouts.
* The growth factors were taken again from the routed layouts: 1.213 for the
  slice (was 1.235) and 1.296 for the top's fence (was 1.336). A first clean
  run with 1.327 was stopped when the floorplan check read the fence at
  54.7%.

Tried and left out: power recovery on the routed slice (``repair_timing
-recover_power``) changed nothing at a margin of 55 ps or more; the SRAM
buffers three levels up (on the root's net) spread the slice's port
registers 35.6 ps at SS; the SRAM buffers placed beside their tree driver
took 1,134 hold buffers; strip straps at 16.2 um overflowed one global
routing edge, and at 16.2 um from 12.8 um they left the fence's west edge
1.14% on VDD.

Figures
-------

Release 1.0.1 is the clean make signoff of 89e7bf2 (record r09). The new
figures are from the clean make signoff of a2f6fb2 below. Hold buffers are
from ``make hold-buffers`` on each run's sign-off outputs, the utilization
from the floorplan check, the skew, ``ctl_clk`` gap and flat slacks from the
flat timing of each run, the instance drop from ``make ir-instances``, and
the rest from the sign-off reports.

===================================== ======================= =======================
Figure                                bws_slice, 1.0.1 / now  bws_top, 1.0.1 / now
===================================== ======================= =======================
hold buffers                          1,967 / 509             1,171 / 862
scan hold buffers (four scan classes) 1,157 / 144 (-87.6%)    642 / 35 (-94.5%)
SRAM-input hold buffers               683 / 175               0 / 0
placed cells                          23,014 / 21,558         12,003 / 11,698
cell area                             3,902.1 / 3,777.7 um2   1,865.4 / 1,874.1 um2
die                                   105.840 x 114.480 /     455.760 x 289.440 /
                                      104.544 x 114.480 um    450.576 x 289.440 um
die area                              12,116.6 / 11,968.2 um2 131,915.2 / 130,414.7 um2
utilization (own check)               53.0% / 52.5%           fence 56.1% / 56.5%
power at virus load                   26.972 / 26.912 mW      218.229 / 217.838 mW
top's own cells                                               2.449 / 2.542 mW
leakage (own cells)                   0.021 / 0.026 mW        0.021 / 0.022 mW
clock tree power                      1.772 / 1.957 mW        0.881 / 0.877 mW
setup, func, SS / FF                  +64.1 / +319.1 ps       +66.7 / +269.8 ps
                                      +65.6 / +290.0 ps       +69.9 / +260.5 ps
hold, func, SS / FF                   +33.6 / +10.7 ps        +31.9 / +13.3 ps
                                      +34.6 / +14.0 ps        +35.2 / +13.6 ps
setup, shift, SS / FF                 +7744.2 / +7864.7 ps    +930.3 / +965.0 ps
                                      +7688.8 / +7840.0 ps    +935.7 / +968.5 ps
hold, shift, FF                       +10.7 / +14.0 ps        +13.3 / +13.6 ps
IR drop, VDD                          0.434% / 0.437%         0.894% / 0.845%
IR drop, VSS                          0.406% / 0.389%         0.996% / 0.882%
wire length                           133,055 / 132,802 um    153,318 / 147,727 um
SLVT share                            7.1% / 8.7%             8.1% / 9.0%
chains and lengths                    4: 1,364, 1,365 x 3     9: 5,737 x 7, 5,738 and
                                      (unchanged)             169 (chain 7 long /
                                                              chain 1 long)
shift cycles a load                   1,365 / 1,365           5,738 / 5,738
===================================== ======================= =======================

Flat timing of both levels, release 1.0.1 / now:

=============================================== ==================== ====================
Figure                                          SS                   FF
=============================================== ==================== ====================
func setup / hold                               +45.7 / +31.9 ps     +239.7 / +10.7 ps
                                                +65.6 / +34.6 ps     +255.2 / +14.0 ps
shift setup / hold                              +930.3 / +31.9 ps    +965.0 / +10.7 ps
                                                +935.7 / +34.6 ps    +968.5 / +14.0 ps
slice-port registers, farthest from their mean  27.0 / 21.7 ps       29.6 / 16.5 ps
``ctl_clk`` mean against the top's ``core_clk`` +13.4 / +7.8 ps      +9.7 / +10.3 ps
=============================================== ==================== ====================

The worst slice instance at 1.25 times the virus load was ``u_slice_3`` on
VDD at 1.616% of 0.7 V (1.796% of 0.63 V) and is now ``u_slice_3`` on VSS
at 1.588% of 0.7 V (1.765% of 0.63 V), against 3% of 0.7 V. The whole block
has 163,622 cells at synthesis, as before, and 184,162 after routing
(196,115 before), because the hold buffers are no longer needed.

The same classes on the layouts of a2f6fb2 (``make hold-buffers`` on the
clean run's sign-off outputs):

============================= ======= ================ ======= ================
Class                         Slice   skew, med / max  Top     skew, med / max
============================= ======= ================ ======= ================
scan Q to SI, one leaf        126     0.4 / 0.9        19      0.2 / 0.7
scan, across leaves, one gate 0       .                0       .
scan, across clock gates      9       8.9 / 15.6       15      12.4 / 19.8
scan, upper branches          9       3.4 / 4.1        1       9.4 / 9.4
register to register          131     16.9 / 23.1      246     19.3 / 44.8
SRAM inputs                   175     -2.4 / 2.5       0       .
ports and slice pins          59      22.9 / 24.9      581     .
total                         509                      862
============================= ======= ================ ======= ================

At the top the ports and slice pins hold 354 buffers on ports, 224 on slice
pins and 3 from a slice's scan output to the first flop of the top's share.
Their skews are not shown, because the slice's clock latency sits inside its
timing view's arcs. 57 of the slice's and 102 of the top's port buffers
mend a path that would miss hold without them.

After the change, the four scan classes hold 144 buffers in the slice, 126
of them between flops under one leaf, where the SI hold time and the 15 ps
margin still ask a buffer on a few links, and 35 at the top. The top's
remaining hold buffers are on paths between ``core_clk`` and ``ctl_clk``
(246) and on paths through its ports (354) and the slices' pins (224, most
of them from slice outputs into the top's registers). The last class was 1
in release 1.0.1; it came with the delay in front of the top's registers,
which the cross-level skew needed. The slice's clock tree draws 0.19 mW more
at 12 ps of skew, the HB hold cells and the 1,456 cells fewer take that
back. The top's own cells draw 0.09 mW more, with the two delay levels and
the sizing of the eco stage. The slice's utilization lands 0.5 point below
53% (within the check's point), because hold repair with the HB cells took
less area than the trial from which the factor was taken.

Clean make signoff
------------------

``make signoff`` ran as one command in a fresh clone of a2f6fb2 inside the
work area, with the lock beside it and its build folder a new, empty folder
under ``/var/cache`` (THREADS=8, 6 sign-off jobs, ``--record``). It took
4,425 s and ended with 19 checks passed and none failed. ``bws_slice`` read
SIGNOFF PASS with 28 checks passed and ``bws_top`` SIGNOFF PASS with 29,
the lock included at both levels. Global routing ended with no overflow and
detailed routing in one call at both levels; DRC, LVS and routing are clean.
The hand-off read-back passed 16 of 16 and every failing case failed as it
should. The excerpt is ``runs/r10_make_signoff.txt``, and the worst-path
record r07 was written again from this run's sign-off outputs.

Release runs
------------

Commit 83bd882 holds the record that the clean run wrote, and is release
1.1. ``signoff run --release`` on a clone of it inside the work area,
reading the layouts of the clean run, gave SIGNOFF PASS for ``bws_slice``
(29 checks, lock and record included) and for ``bws_top`` (30 checks, lock,
levels and record included). The excerpts are
``runs/r10_release_bws_slice.txt`` and ``runs/r10_release_bws_top.txt``.
The hand-off of the clean run, from the same layouts, passed its read-back
(16 of 16). CI (``make ci``) on a clean clone of 83bd882 with an empty home
folder passed 9 of 9.

Open
----

* After the route stage's repair the top's second global route left one
  track over on one M6 edge (clock leaf net ``clknet_leaf_2_core_clk`` at
  x 169 um, y 171 um, above the PLL keep-out). The first global route had
  none, and detailed routing ended in one call with no violation. The
  target of routing from zero overflow is missed by that edge.
* The top's own cells draw 0.09 mW more than in release 1.0.1, and its hold
  buffers on paths from the slices' outputs rose from 1 to 224, both with the
  delay in front of the top's registers.
* Timing at the dropped supply was not run, and timing through the SRAMs
  rests on their typical-only views.
* The comments of the locked limits still name the outline of release
  1.0.1; the die areas are under both locked goals.
