Integration notes
=================

lakeside-bws is integrated as one hard block, ``bws_top``, of
438.480 x 289.440 um. It holds the eight ``bws_slice`` partitions as placed
instances (``u_slice_0`` to ``_3`` in the south row, ``u_slice_4`` to ``_7``
in the north row) and the top's own logic in a fence at the west end of the
strip between them. These notes give what the SoC must provide around the
block and what it can rely on at the block's pins. Ports and registers are
specified in the lakeside-bws interface, and the budgets behind the figures
below in the lakeside-bws specification.

These notes describe release 2.4: the four-lane block and, in the section
Two-lane derivative, the two-lane derivative built from the same tree. The
block runs ``core_clk`` at 1.1 GHz, and its gain code is at most 28. The
slice reads its accumulator file one edge before the word is needed, and
two clock gates in each lane stop registers that need not load (the
lakeside-bws specification, sections Lane pipeline and Power). The section
Changes from release 2.0 gives what moved at the block's pins and in its
figures.

Every figure below is from the clean make signoff of commit 317e338
(record r21), which laid out all four levels, signed off each of them, ran
the own checks on the routed layouts and collected the hand-off views of
both products. Positions are read from the final DEFs of that run, and the
other figures from its sign-off reports, flat timing logs, own checks and
hand-off. Each table names its source. Every level is signed off. Each
slice's sign-off ended SIGNOFF PASS with 29 checks passed, and each top's
SIGNOFF PASS with 30 checks passed, with no item pending. The counts
include the lock comparison and the record comparison, which passed at
every level. The record comparison held each level's figures to its rows
in the sign-off record, which an earlier ``signoff run --record`` on the
same layouts had written. The antenna check did not apply at any level,
because the kit has no antenna rules, and neither did the checks of frozen
layers, rebuilt views and injected faults, which these configurations do
not list. The slices' levels check did not apply either, since a slice
holds no hardened block. All 41 own checks of the run passed.

The figures of earlier releases are kept in their run records in
``runs/``. Release 2.3.1, which signed off the two-lane top on release
2.3's layouts, is in r20 (the clean make signoff of commit 9f9cdf7).
Release 2.3, which added the two-lane derivative beside release 2.2's
four-lane layouts, is in r19 (the clean make signoff of commit d6f825f).
Release 2.2, which held the gain ceiling in its RTL and drew less power on
new layouts of both levels, is in r17 (the clean make signoff of commit
c1ad63e). Release 2.1 (commit c624934, record r15) is release 2.0's layout
with the gain ceiling made by metal and vias, built and handed off from its
own commit. Release 1.2 (commit ad90d31, record r11) is release 1.1 at
1.0 GHz with an eco on its routed layouts that sends a disabled element as
the all-zero weight, and builds its hand-off with ``make eco1-handoff``.
Releases 1.0.1, 1.1 and 2.0 are in r09, r10 and r13.

Clocks
------

``core_clk`` runs at 1.1 GHz and ``ctl_clk`` at 550 MHz, both from the SoC
clock generator, which divides ``ctl_clk`` from the same source so that
every rising edge of ``ctl_clk`` coincides with every other rising edge of
``core_clk``. The bridge between the two domains has no synchronizer and
relies on that alignment. The two clock ports must arrive within 20 ps of
each other at the block's pins, at every corner. The block's constraints
add those 20 ps to the setup and hold uncertainty of every path between
the two clocks, in both directions, so a larger skew is not covered by the
sign-off. In shift mode the tester drives both clock ports with a 10 ns
period.

================ ========= ====== =========== =========== ==========================
Clock            Function  Shift  Setup       Hold        Mean register arrival,
                 period    period uncertainty uncertainty SS / TT / FF
================ ========= ====== =========== =========== ==========================
``core_clk``     0.909 ns  10 ns  30 ps       8 ps        545.4 / 402.7 / 320.7 ps
``ctl_clk``      1.818 ns  10 ns  60 ps       8 ps        530.7 / 386.8 / 303.2 ps
between clocks                    +20 ps      +20 ps
================ ========= ====== =========== =========== ==========================

The mean arrivals are figures of the top's sign-off report in the clean
make signoff of commit 317e338, from the clock port to the top's own
registers, and are the same in function and in shift mode. The slices'
registers are reached through the same tree, which takes each slice's
insertion delay from its timing view. That view gives the delay to the
slice's latest register, not the mean, so each slice's views also carry the
mean latency of its registers behind the clock pin at SS, TT and FF. After
the tree is built, every slice clock pin gets a BUFx2 (24 ps at SS) while
the top's registers run later than the slices' by more than half that step.
While they run earlier by more than half a BUFx4 step (7.5 ps of 15 ps), a
level of BUFx4 delay buffers goes in front of the subtrees of the top's own
registers. After routing, a slice clock pin more than 10 ps early against
the slices' median gets BUFx2 delay buffers in front of the leaf buffer
that drives it alone. The pins are judged again on each new extraction, for
up to two more rounds with one buffer a round.

In the layout of that run the tree stage's estimate put the top's registers
late (451.4 ps against 439.0 ps in the slices), so every slice clock pin
got one BUFx2. The top's registers were then 18.0 ps early, and one BUFx4
went in above them, after which they arrived at 470.8 ps against 469.9 ps.
After routing, the clock pins of the third column (``u_slice_2`` and
``u_slice_6``) were 16.1 and 16.0 ps early against the slices' median, and
those of the fourth column (``u_slice_3`` and ``u_slice_7``) 10.5 and
10.4 ps. Each got one BUFx2, and on the next extraction no pin was more
than 10 ps early, so no further round ran. The ``ctl_clk`` tree is delayed
at its root by a chain of BUFx4 to arrive with ``core_clk``. The tree stage
placed 16 of them, routing took two out and the routed eco two more, which
leaves 12 in the final layout. Flat timing of both levels in the same run
reads these arrivals in function and in shift mode alike:

==================================================== ========= ========= =======
Figure                                               SS        FF        Bound
==================================================== ========= ========= =======
``ctl_clk`` mean against the top's ``core_clk`` mean -14.7 ps  -17.5 ps  30 ps
slice-port registers, farthest from their mean       24.4 ps   18.3 ps   25 ps
slice-port registers, spread                         47.0 ps   32.8 ps
==================================================== ========= ========= =======

The slice-port registers are the 1,330 registers at either end of every
slice port, 992 in the slices and 338 in the top.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low and may be asserted and
released asynchronously. Each enters one reset synchronizer on its own
clock, which takes both the assertion and the release on that clock. Both
clocks must run while either reset is asserted.

=============== ========== ============================ ============================
Port            Clock      Minimum assertion            Bound to its synchronizer
=============== ========== ============================ ============================
``core_rst_n``  core_clk   8 ``core_clk`` cycles        0.909 ns
``ctl_rst_n``   ctl_clk    5 ``ctl_clk`` cycles         0.909 ns
=============== ========== ============================ ============================

The bound is a ``set_max_delay`` without clock latency on the wire from
the port to the synchronizer's first stage. The edge counts
after which each reset takes effect at the ports are given in the
lakeside-bws specification, section Resets. The SRAMs are not cleared by a
reset, so after a core reset every link sends zero weights, and every
element enable stays 0 until software sets ``CTRL.RUN`` in the slices and
a sweep that reseeds all eight sets has filled the bank. A disabled element
is sent as the all-zero weight, in that state and at every position whose
enable is 0.

Ports
-----

Every input is expected to be driven by a cell no weaker than
BUFx4_ASAP7_75t_R, and every output to see at most 4 fF (6 fF on the
links). Sign-off timed the block with exactly these drivers and loads.

===================================== ======== ====================== ========
Ports                                 Clock    Outside the block      Load
===================================== ======== ====================== ========
``s_axi_*`` inputs                    ctl_clk  0.9 ns
``s_axi_*`` outputs, ``irq``          ctl_clk  0.9 ns                 4 fF
``slot_strobe``, ``slot_time``        core_clk 0.5 ns
``link_valid``, ``link_data``         core_clk 0.4 ns                 6 fF
``scan_in[7:0]``, ``scan_out[7:0]``   core_clk 0.45 ns in function    4 fF
``scan_in[8]``, ``scan_out[8]``       ctl_clk  0.909 ns in function   4 fF
every data port in shift              both     2.0 ns                 4 fF
===================================== ======== ====================== ========

The time outside the block counts from the mean clock arrival at the
block's registers, not from the clock port. Seen from the clock ports, an
input therefore has its budget plus the clock's arrival at the block's
mean register, and an output its budget minus that arrival. The hand-off
SDC holds these port delays resolved at each corner, from the register
nearest the mean (``make handoff`` in the clean make signoff of commit
317e338):

========== ===================== ===================== =====================
Clock      SS, early / late      TT, early / late      FF, early / late
========== ===================== ===================== =====================
core_clk   508.2 / 582.6 ps      375.7 / 429.7 ps      299.6 / 341.8 ps
ctl_clk    497.7 / 563.7 ps      363.2 / 410.4 ps      285.0 / 321.3 ps
========== ===================== ===================== =====================

For example, at SS the SoC must launch ``slot_time`` so that it reaches
the port no later than 1,082.6 ps (0.5 ns plus the late arrival) and no
earlier than 508.2 ps after the ``core_clk`` edge at the clock port. A
``-max`` delay is counted from the late arrival and a ``-min`` delay from
the early one, as the timer counts a reference pin.

Pins
~~~~

Every signal pin of the top is a shape 0.024 um wide that reaches
0.084 um into the die from its edge. Positions are the pin centres in the
top's final DEF of the clean make signoff of commit 317e338, in um from the
die's south-west corner.

================================================ ====== ===== ========================
Ports                                            Edge   Layer Position
================================================ ====== ===== ========================
``core_clk``                                     west   M4    y 147.180
``ctl_clk``                                      west   M4    y 142.380
``core_rst_n``, ``ctl_rst_n``                    west   M4    y 138.828, 140.556
``s_axi_*`` but the protection bits, ``irq``     west   M4    y 129.228 to 152.268
``slot_strobe``, ``slot_time``                   west   M4    y 126.828 to 145.452
``test_mode``, ``scan_en``                       west   M4    y 144.588, 144.684
``scan_in[3:0]``, ``scan_out[3:0]``              west   M4    y 118.380 to 119.052
``scan_in[7:4]``, ``scan_out[7:4]``              west   M4    y 170.412 to 171.084
``scan_out[8]``                                  west   M4    y 139.500
``scan_in[8]``                                   west   M4    y 2.028
``s_axi_awprot[2:1]``                            west   M4    y 2.124, 2.220
``s_axi_awprot[0]``, ``s_axi_arprot``            west   M4    y 286.476 to 287.340
``link_valid[15:0]``, ``link_data[127:0]``       south  M5    x 24.588 to 412.332
``link_valid[31:16]``, ``link_data[255:128]``    north  M5    x 24.588 to 412.332
================================================ ====== ===== ========================

The protection bits, which are not read, and ``scan_in[8]`` stand apart
from the port group, near the ends of the west edge. The links of each
slice leave above or below it, so the PHY of each subarray sits next to
its slice:

=========== ================ =============== =========== ================ =============== =====================
South slice ``link_valid``   ``link_data``   North slice ``link_valid``   ``link_data``   Pins, x
=========== ================ =============== =========== ================ =============== =====================
0           [3:0]            [31:0]          4           [19:16]          [159:128]       24.588 to 83.916
1           [7:4]            [63:32]         5           [23:20]          [191:160]       134.124 to 193.452
2           [11:8]           [95:64]         6           [27:24]          [223:192]       243.660 to 302.796
3           [15:12]          [127:96]        7           [31:28]          [255:224]       353.196 to 412.332
=========== ================ =============== =========== ================ =============== =====================

Each link output is driven by a BUFx4 port buffer that is placed in the
top's rows along the north or south die edge, between its slice and its
pin.

Inside the top each slice has its broadcast, read-return, clock, reset and
scan pins on M5 along its strip-facing edge (the north edge in the slice's
own frame, x 2.028 to 99.372) and its link pins on M5 along the far edge
(x 22.764 to 77.388), from the slice's final DEF of the same run, whose die
is 101.520 x 114.480 um. On the strip-facing edge the scan inputs and
outputs stand at its west end (x 2.028 to 13.068), the broadcast,
read-return, reset and ``test_mode`` pins at x 41.388 to 78.348, and
``scan_en`` alone at the east end (x 99.372). ``core_clk`` stands among the
broadcast pins at x 76.140, three quarters of the way east, so that the
top's clock wire to the second column need not go round the PLL keep-out,
which lies in front of those slices' edge from x 2.5 to 62.5 um of their
own frame.

Power and the PLL
-----------------

The block has one supply, VDD, and its ground, VSS. Each is brought in by
26 bumps on M9, in a checkerboard at a nominal 50 um pitch over the whole
die (columns 48 or 54 um apart, on the 6 um strap grid), with none over
the PLL keep-out (two sites left out). Each bump is a 16 um pad
whose pin covers every M9 strap of its net that passes under it. The top's
own grid has M9 straps of 2 um at a 6 um pitch, M8 straps of 0.96 um at a
3 um pitch, and M7 straps at 18 um in the strip and at 2.7 um over the
slices, down onto the slices' M6 straps. The bump centres below are read
from the top's final DEF of the clean make signoff of commit 317e338, in um
from the die's south-west corner.

================ ============== ========================================================
Net              Bumps          Centres, um
================ ============== ========================================================
VDD              26             rows y 25, 125, 225 at x 33.05, 129.05, 231.05, 333.05,
                                429.05, and rows y 75, 175, 275 at x 81.05, 183.05,
                                279.05, 381.05 (none at 129.05, 125)
VSS              26             rows y 75, 175, 275 at x 30.05, 132.05, 228.05, 330.05,
                                432.05, and rows y 25, 125, 225 at x 78.05, 180.05,
                                282.05, 378.05 (none at 180.05, 125)
================ ============== ========================================================

The PLL keep-out is 60 x 40 um in the strip between the slice rows, centred
a third of the die width from the west edge (x 116.160 to 176.160,
y 124.720 to 164.720 in the final DEF). The block places no cell there,
routes nothing below M8 over it and places no bump over it.

Power at virus load
~~~~~~~~~~~~~~~~~~~

Power is taken from the window of the power-virus bench in which every lane
and every link run together, at the typical corner (0.70 V, 25 C). The
current is the power over 0.70 V. The figures are from the two sign-off
reports of the clean make signoff of commit 317e338.

===================== ============ ============ ==============
Part                  Power        Current      Report
===================== ============ ============ ==============
one slice             26.62 mW     38.04 mA     slice
eight slices          213.00 mW    304.28 mA    top
top's own cells       2.60 mW      3.71 mA      top
block                 215.59 mW    307.99 mA    top
===================== ============ ============ ==============

Of a slice's 26.62 mW, 14.12 mW are its seven SRAMs, the fixed 2 mW of
each and 0.12 mW of switching on the nets that they drive.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static drop to 3% of the supply on each rail
at 1.25 times the virus load, so 2.4% at the virus load itself. It is
split as 1.8% for the top (bump to slice pin and to the top's cells) and
0.6% for the slice (slice pin to cell), and each level's sign-off judges
its share at the virus load. Every percentage here is of the nominal
0.7 V supply, at which both the sign-off's analysis and the instance check
below hold the rails. In the clean make signoff of commit 317e338 the
slice's sign-off read 0.509% (VDD) and 0.599% (VSS), and the top's 0.939%
and 1.028%, both top figures on leaf clock buffers in the fence.

The top's analysis takes each slice's current at one point in the middle
of the slice, so the drop in a slice instance is the top's drop at that
point plus the slice's own worst drop. ``make ir-instances`` adds the two
for every instance and rail, scales the sum by 1.25 and holds it to 3%. The
figures below are from its run on the IR results of both levels' sign-off
in the same run, at 0.70 V.

=========== ===== ========== ======== ============ ============ ========
Instance    Rail  Top, mV    Slice,   Sum at virus At 1.25x     Share
                             mV       load, mV     load, mV
=========== ===== ========== ======== ============ ============ ========
u_slice_0   VDD   5.80       3.56     9.37         11.71        1.673%
u_slice_0   VSS   4.55       4.19     8.75         10.93        1.562%
u_slice_1   VDD   5.58       3.56     9.15         11.43        1.633%
u_slice_1   VSS   3.83       4.19     8.02         10.03        1.433%
u_slice_2   VDD   4.09       3.56     7.66         9.57         1.367%
u_slice_2   VSS   2.56       4.19     6.75         8.44         1.206%
u_slice_3   VDD   4.46       3.56     8.02         10.02        1.432%
u_slice_3   VSS   3.80       4.19     7.99         9.99         1.427%
u_slice_4   VDD   5.57       3.56     9.13         11.42        1.631%
u_slice_4   VSS   4.61       4.19     8.81         11.01        1.573%
u_slice_5   VDD   4.87       3.56     8.43         10.54        1.505%
u_slice_5   VSS   3.59       4.19     7.78         9.73         1.389%
u_slice_6   VDD   3.47       3.56     7.03         8.79         1.256%
u_slice_6   VSS   2.73       4.19     6.93         8.66         1.237%
u_slice_7   VDD   3.85       3.56     7.41         9.27         1.324%
u_slice_7   VSS   4.01       4.19     8.21         10.26        1.465%
top cells   VDD   6.57                6.57         8.21         1.173%
top cells   VSS   7.19                7.19         8.99         1.284%
=========== ===== ========== ======== ============ ============ ========

The check reports ``u_slice_0`` on VDD as the worst instance, at 1.673% of
0.7 V against 3%. The same drop is 1.859% of the slow corner's 0.63 V. The
SoC's grid must deliver VDD and VSS at the bumps within its own budget,
which these figures leave out.

Scan
----

The block has nine chains. Chain *c* (0 to 7) runs through slice *c*'s four
chains and then through the top's own ``core_clk`` registers of its share.
Chain 8 holds the ``ctl_clk`` registers. In shift mode ``test_mode`` and
``scan_en`` are held at 1 and both clocks run at 10 ns. Each stage of a
chain inverts, so the listing gives whether a chain's output is inverted.
At both levels the chains are stitched again along the clock tree once it
is built, so the order of the flops in a chain follows the tree and is
read from the routed netlist. Lengths are from the chain listings of both
levels in the clean make signoff of commit 317e338.

========== ============ ========== ============ ===========
Chain      Ports        Clock      Flops        Inverted
========== ============ ========== ============ ===========
0 to 7     ``[0]`` to   core_clk   5,208 each   no
           ``[7]``
8          ``[8]``      ctl_clk    168          no
========== ============ ========== ============ ===========

One load takes 5,208 shift cycles, 52.1 us at 100 MHz. A slice alone has
four chains of 1,232, 1,233, 1,233 and 1,232 flops (12.3 us a load), of
which chains 1 and 2 are inverted. The scan shift check of the same run
simulated the routed netlists of both levels (5,464 shift cycles at the
top, 1,489 in the slice) and found every chain's length and inversion as
listed.

Spare gates
-----------

Each level carries groups of spare gates for metal-only changes. A group
holds one each of INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1,
AOI21x1, OAI21x1 and AO22x1, and a TIELOx1 that holds every input of the
group low. The kit has no mux cell, so AO22x1 with the group's inverter on
the select serves as the 2-input mux. The gates are named ``spare_G_N``,
the tie cell ``spare_G_tie`` and its net ``spare_G_low``. Their outputs are
open, and every spare cell and net is ``dont_touch``, so no repair sizes or
removes them. The groups are placed after global placement, next to the
registers of the units that a late change is most likely to touch: the
lanes, the link serializers and the interpolator in the slice, and the slot
sequencer, the table loader and the attitude unit at the top.

A metal-only change moves a spare's inputs from its group's tie net to the
nets that the new logic needs and connects its output to the new load. No
cell moves, so only the metal and via layers change.

In the clean make signoff of commit 317e338 the floorplan checks of the
routed layouts found:

===== ====== =========== ========= ====== ======================
Level Groups Spare cells Level's   Share  Farthest unit register
                         cells            from a group
===== ====== =========== ========= ====== ======================
slice 17     187         21,203    0.88%  18.4 um
top   6      66          11,405    0.58%  17.5 um
===== ====== =========== ========= ====== ======================

The specification holds the spares under 1% of a level's cells and every
such register within 20 um of a group. The sign-off equivalence and LVS
checks of both levels passed with the spares in place and no waiver. LVS
here traces the metal to the cells' pins, because the kit has no LVS deck.
The group centres below are the mean of their cells' centres in the final
DEFs of the same run, in um from the south-west corner of the level's own
die.

===== ================ ================
Group Slice, x / y     Top, x / y
===== ================ ================
0     36.61 / 93.24    34.98 / 151.63
1     29.86 / 22.72    35.23 / 129.83
2     62.21 / 77.26    17.11 / 153.69
3     30.94 / 55.14    5.26 / 129.76
4     62.38 / 17.27    37.28 / 169.28
5     62.70 / 45.54    51.14 / 139.90
6     58.26 / 97.29
7     32.24 / 73.31
8     14.26 / 37.49
9     40.20 / 39.14
10    74.21 / 59.26
11    30.39 / 3.38
12    74.33 / 3.30
13    34.21 / 111.40
14    13.92 / 13.17
15    50.05 / 3.25
16    78.22 / 87.10
===== ================ ================

The top's groups lie in the fence of its own logic.

Two-lane derivative
-------------------

The derivative has two phase-update lanes a slice, for a lower-cost
terminal. It is integrated as one hard block, ``bws_top`` built from the
design description ``bws_top_2lane``, of 376.272 x 289.440 um, with eight
two-lane ``bws_slice`` partitions (design description
``bws_slice_2lane``). Its ports, their clocks, budgets and loads, its
resets, modes, layers and bump pitch, and every register are those of the
four-lane block, so the sections above hold for it except where this
section says otherwise. ``INFO`` reads 2 in every slice, and a
slice refreshes its weights in 264 cycles. Software that writes the
next-slot registers or ``ATT_CLR`` between edges 137 and 265 of a slot
must allow for the later take (the lakeside-bws interface, section Slice
registers and memory windows). The figures below are from the clean make
signoff of commit 317e338, which laid out, signed off and handed off both
products from one tree, and positions from the final DEFs of that run.

Clocks
~~~~~~

The derivative's clock trees follow the rules of the section Clocks, except
that after routing a slice clock pin is judged against the latest slice pin
instead of the median. Its arrivals differ from the four-lane block's, so
its hand-off SDC holds port delays of its own. The mean arrivals are from
the top's sign-off report, and the early and late arrivals at the register
nearest the mean from ``make handoff PRODUCT=2lane``, both in the clean
make signoff of commit 317e338:

========== ========================== ================== ================== ==================
Clock      Mean register arrival,     SS, early / late   TT, early / late   FF, early / late
           SS / TT / FF
========== ========================== ================== ================== ==================
core_clk   449.0 / 322.8 / 252.2 ps   417.3 / 480.7 ps   300.7 / 344.9 ps   235.5 / 269.0 ps
ctl_clk    452.6 / 329.2 / 257.9 ps   423.8 / 481.4 ps   308.6 / 349.9 ps   242.1 / 273.6 ps
========== ========================== ================== ================== ==================

In the layout of that run the tree
stage's estimate put the top's registers early (330.1 ps against 368.0 ps
in the slices), so no slice pin was buffered, and two levels of one BUFx4
each went in above the top's registers, which were 37.9 and then 12.6 ps
early. They then arrived at 374.0 ps against 366.8 ps. After routing, the
clock pins of ``u_slice_0`` and ``u_slice_4`` were 65.0 and 64.0 ps early
against the latest slice pin and got three BUFx2 each, and that of
``u_slice_1`` was 53.5 ps early and got two. The second round gave
``u_slice_1`` a third BUFx2 at 17.4 ps early, and the third and last round
gave ``u_slice_2`` one at 10.4 ps early, after which no extraction judged
the pins again. The tree stage placed 14 BUFx4 at the ``ctl_clk`` root and
routing took three out, which leaves 11 in the final layout. Flat timing
of both levels in the same run reads the ``ctl_clk`` mean +3.6 ps (SS) and
+5.7 ps (FF) against the top's ``core_clk`` mean, within 30 ps, and the
1,330 slice-port registers at most 18.3 ps (SS) and 22.1 ps (FF) from
their mean, within 25 ps, with a spread of 31.5 and 39.8 ps.

Outline and pins
~~~~~~~~~~~~~~~~

================================ ==========================================
Item                             Two-lane derivative
================================ ==========================================
block die                        376.272 x 289.440 um (108,908 um2)
slice die                        85.968 x 114.480 um (9,842 um2)
slices, south row (R0)           ``u_slice_0`` to ``_3`` at x 4.080,
                                 98.064, 192.000 and 285.984 um, y 4.240 um
slices, north row (MX)           ``u_slice_4`` to ``_7`` at the same x,
                                 y 170.720 um
top logic fence                  54.000 x 52.000 um at the west end of the
                                 strip
PLL keep-out                     x 95.424 to 155.424, y 124.720 to
                                 164.720 um
================================ ==========================================

The west-edge ports stand on M4. As in the four-lane block,
``scan_in[3:0]`` and ``scan_out[3:0]`` stand at y 118.380 to 119.052 um,
``scan_in[7:4]`` and ``scan_out[7:4]`` at y 170.412 to 171.084 um,
``scan_in[8]`` and ``s_axi_awprot[2:1]`` near the south end (y 2.028 to
2.220 um) and ``s_axi_awprot[0]`` and ``s_axi_arprot`` near the north end
(y 286.476 to 287.340 um). The other ports lie between y 125.004 and
157.068 um, with ``core_clk`` at y 142.668, ``ctl_clk`` at y 146.892 and
the resets at y 143.436 (``core_rst_n``) and 146.316 um (``ctl_rst_n``).
The links of each slice leave above or below it on M5:

=========== ==================== =========== ====================
South slice Link pins, x         North slice Link pins, x
=========== ==================== =========== ====================
0           21.900 to 70.572     4           21.900 to 70.572
1           115.884 to 164.556   5           115.884 to 164.556
2           212.076 to 258.444   6           212.076 to 258.444
3           306.060 to 352.428   7           306.060 to 352.428
=========== ==================== =========== ====================

Inside the top each slice has its strip-facing pins on M5 along its north
edge (in the slice's own frame): the scan inputs and outputs at x 2.028 to
13.068, the broadcast, read-return, reset and ``test_mode`` pins at x
24.492 to 62.604, ``core_clk`` at x 64.476 (three quarters of the way
east, 7 um east of the keep-out in front of slices 1 and 5) and
``scan_en`` at x 83.628. Its link pins stand on M5 along the south edge
at x 20.076 to 66.444.

Bumps
~~~~~

The derivative has 23 VDD and 24 VSS bumps on M9 at the same nominal 50 um
pitch, one VDD site being left out over the keep-out. Centres in um from
the die's south-west corner, from the top's final DEF:

======= ======= ========================================================
Net     Bumps   Centres, um
======= ======= ========================================================
VDD     23      rows y 25, 125, 225 at x 33.05, 129.05, 231.05, 333.05,
                and rows y 75, 175, 275 at x 81.05, 183.05, 279.05,
                369.05 (none at 129.05, 125)
VSS     24      rows y 75, 175, 275 at x 30.05, 132.05, 228.05, 330.05,
                and rows y 25, 125, 225 at x 78.05, 180.05, 282.05,
                372.05
======= ======= ========================================================

Power and drop at virus load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is taken from the virus window at the typical corner (0.70 V,
25 C), and the current is the power over 0.70 V. Every figure is
sign-off's, from the clean make signoff of commit 317e338, in which the
top's sign-off ran the top testbench at two lanes.

===================== ============ ============ =========================
Part                  Power        Current      Source
===================== ============ ============ =========================
one slice             21.94 mW     31.34 mA     slice sign-off
eight slices          175.51 mW    250.73 mA    slice sign-off
top's own cells       2.64 mW      3.76 mA      top sign-off
block                 178.14 mW    254.49 mA    top sign-off
===================== ============ ============ =========================

Of a slice's 21.94 mW, 14.08 mW are its seven SRAMs. The slice's sign-off
read a static drop of 0.516% (VDD) and 0.440% (VSS) against its 0.6%, and
the top's 0.877% (VDD) and 1.005% (VSS) against 1.8%, both in the fence,
the VSS figure on a leaf clock buffer. ``make ir-instances PRODUCT=2lane`` adds the top's
drop over each slice instance to the slice's own and scales the sum by
1.25:

=========== ============== ============== ====================================
Instance    VDD at 1.25x   VSS at 1.25x   Note
=========== ============== ============== ====================================
u_slice_0   1.460%         1.390%
u_slice_1   1.542%         1.304%         next to the keep-out, worst of
                                          the block
u_slice_2   1.270%         1.282%
u_slice_3   1.152%         1.083%
u_slice_4   1.472%         1.361%
u_slice_5   1.484%         1.258%         next to the keep-out
u_slice_6   1.314%         1.223%
u_slice_7   1.207%         1.021%
top cells   1.096%         1.256%
=========== ============== ============== ====================================

Every instance lies within the 3% of the specification.

Scan
~~~~

The chains are those of the four-lane block. The two-lane slice has four
chains of 1,033, 1,033, 1,034 and 1,033 flops, of which chain 2 is the
only one not inverted. The top's core chains hold 4,411 flops each, all
inverted, and the ``ctl_clk`` chain 168, not inverted. One load takes
4,411 shift cycles, 44.1 us at 100 MHz. The scan shift check of the same
run found every chain's length and inversion as listed (4,667 shift cycles
at the top, 1,290 in the slice).

Spare gates
~~~~~~~~~~~

The floorplan checks of the same run found 12 groups in the two-lane slice
(132 cells, 0.84% of its 15,760 cells) and 7 groups in the top (77 cells,
0.69% of 11,211), every unit register within 17.9 and 19.4 um of a group.

Hand-off views
~~~~~~~~~~~~~~

``make handoff PRODUCT=2lane`` collects the same files as above into
``build/handoff_2lane`` from the derivative's layouts and sign-off runs,
and reads them back in the same way. The derivative's views carry the
module names ``bws_top`` and ``bws_slice``, as the four-lane block's do, so
a chip takes one product or the other. In the clean make signoff of commit
317e338 the hand-off held 28 files, and its manifest records that commit
with no changed path and both levels' sign-off as PASS. Its read-back
passed 16 of 16 checks, with all 24 worst slacks within 0.001 ps of
sign-off's and the slacks of every port within 0.05 ps, and found the
outlines 85.968 x 114.480 um and 376.272 x 289.440 um.

Changes from release 2.0
------------------------

At the pins, release 2.2 has release 2.1's function, in which the gain code
is at most 28 (the lakeside-bws interface, section Slice ports), where
release 2.0 sends codes up to 31. Every port keeps its cycle, because the
power measures change only which registers load and when the accumulator
file is read. The lockstep check of the clean make signoff of commit
c1ad63e ran the slice's RTL beside release 2.1's on the same random traffic and found every output equal in
every cycle, at ``LANES`` = 4 and 2. The layouts of both levels are new.

The slice's outline is derived again from the smaller netlist at 53%
utilization, so the slice is 101.520 x 114.480 um instead of
105.408 x 114.480 um, with a core of 99.360 x 110.160 um instead of
103.248 x 110.160 um. Its 127 signal pins keep their names, layers and
edges, and each is still a 0.024 x 0.084 um shape on M5. They are placed
again for the narrower outline, and 119 of them moved. Only the eight scan
inputs and outputs kept their places. The positions below are pin centres
in um in the slice's own frame, from the slice's final DEF of release 2.0
(the clean make signoff of commit e16ab77) and of release 2.2 (the clean
make signoff of commit c1ad63e):

=========================================== ===== ===== ===== ================= ================= ===================
Pins                                        Edge  Count Moved Release 2.0, x    Release 2.2, x    Shift, um
=========================================== ===== ===== ===== ================= ================= ===================
``scan_in``, ``scan_out``                   north 8     0     2.028 to 13.068   2.028 to 13.068   0
``bc_valid``, ``bc_write``, ``bc_addr``     north 12    12    67.020 to 69.900  35.820 to 40.908  -33.024 to -28.992
``bc_wdata``                                north 32    32    62.316 to 81.996  35.436 to 78.348  -39.840 to -3.168
``rb_valid``, ``rb_data``, ``st_overrun``   north 34    34    57.516 to 75.948  42.540 to 72.972  -26.688 to +3.552
``rst_n``, ``sc_start``                     north 2     2     70.380, 70.668    41.484, 41.964    -28.896, -28.704
``test_mode``                               north 1     1     66.732            40.716            -26.016
``core_clk``                                north 1     1     52.716            76.140            +23.424
``scan_en``                                 north 1     1     103.212           99.372            -3.840
``link_valid``, ``link_data``               south 36    36    23.436 to 82.092  22.764 to 77.388  -4.992 to +7.296
=========================================== ===== ===== ===== ================= ================= ===================

In release 2.0 ``core_clk`` stood at the centre of the north edge, west of
every other pin but the scan pins. In release 2.2 the broadcast pins,
``test_mode``, ``rst_n`` and ``sc_start`` come first from x 35.436, and
the read-return pins follow from x 42.540, interleaved with the rest of the
broadcast data. ``core_clk`` stands at x 76.140, three quarters of the way
east, with eight broadcast data pins east of it up to x 78.348.

The top follows the narrower slice. Its die is 438.480 x 289.440 um instead
of 454.032 x 289.440 um, and the slices of the second, third and fourth
columns stand 3.888, 7.776 and 11.664 um further west. The PLL keep-out
stays a third of the die width from the west edge, so it moves 5.184 um
west, to x 116.160 to 176.160 (from x 121.344 to 181.344), with the same
y 124.720 to 164.720. The top's M7 straps over the slices move with them.
The fence of the top's own logic (x 4.050 to 58.050, y 118.720 to 170.720)
and the 52 bumps did not move, and the same two bump sites are left out
over the keep-out. The top's 466 signal ports keep their names, edges and
layers. Of them, 24 kept their places: ``scan_in[8:0]``, ``scan_out[7:0]``,
``scan_en`` and the six protection bits. The other 154 ports on the west
edge are placed again between y 120.492 and 152.364 (y 125.004 to 152.076
in release 2.0), and the link ports follow their slices, 2.6 to 14.5 um
further west. The section Pins gives the new positions.

The slice holds 4,929 flops instead of 5,459, and the top's share of each
core chain is unchanged at 278 flops (279 in one chain). In release 2.4 the
slice holds 4,930 flops, the top's share is 278 flops in every core chain,
and chain 8 holds 168. The chain lengths are therefore, from the chain
listings of each release's run:

=================== ================== ================== ==================
Chains              Release 2.0        Release 2.2        Release 2.4
=================== ================== ================== ==================
slice, 0 to 3       1,364, 1,365,      1,232, 1,232,      1,232, 1,233,
                    1,365, 1,365       1,232, 1,233       1,233, 1,232
top, 0 to 7         5,737 each, 5,738  5,207 each, 5,208  5,208 each
                    in chain 4         in chain 1
top, 8              169                169                168
one load            5,738 cycles,      5,208 cycles,      5,208 cycles,
                    57.4 us            52.1 us            52.1 us
=================== ================== ================== ==================

Power at the virus load, and the current at 0.70 V, compare as follows.
Release 2.0's figures are from its run record r13 (the clean make signoff
of commit e16ab77), release 2.1's from r15 (the clean make signoff of
commit 6325b28), release 2.2's from the clean make signoff of commit
c1ad63e and release 2.4's from that of commit 317e338.

=========== ============ ============ ============ ============
Figure      Release 2.0  Release 2.1  Release 2.2  Release 2.4
=========== ============ ============ ============ ============
slice, mW   28.605       28.616       26.550       26.625
slice, mA   40.86        40.88        37.93        38.04
block, mW   231.395      231.531      215.134      215.594
block, mA   330.56       330.76       307.33       307.99
=========== ============ ============ ============ ============

A slice draws 2.066 mW (7.2%) less than in release 2.1 and the block
16.397 mW (7.1%) less, within the specification's goals of 27.15 mW and
219.9 mW (section Power), which both sign-off runs checked. The top's own
cells draw 2.735 mW against 2.557 mW in release 2.0, and the clock tree
takes 1.016 mW of that against 0.919 mW. Release 2.4's slice draws
0.075 mW and its block 0.460 mW more than release 2.2's, within the same
goals. Its top's own cells draw 2.598 mW, of which the clock tree takes
0.901 mW.

Release 2.4 moves two rules at the pins. A slice takes ``CTRL.RUN`` as
each sweep starts, where release 2.3.1 took it at the interpolator's take a
slot earlier (the lakeside-bws specification, section Start-up and
overruns). Both resets are taken on their clock at assertion as well as at
release, so a core reset takes the AXI ready outputs low after the 2nd
``ctl_clk`` edge, before the top's core registers take it at the 5th
``core_clk`` edge (the 1st in release 2.3.1), and reaches the slices'
registers at the 8th edge instead of the 4th (the lakeside-bws
specification, section Resets). The layouts of all four levels are new.
The four-lane block keeps its outlines, and the section Pins gives its new
port positions.

SRAM models
-----------

Each slice holds seven of the kit's SRAM macros, 56 in the block. Their
views limit what the hand-off can promise:

* The kit gives each SRAM one Liberty view, at the typical corner. Every
  SRAM arc at SS and FF is that view with a 10% derate (0.90 early, 1.10
  late) instead of the 5% of the cells, so slack through an SRAM at SS
  and FF is an estimate.
* The kit's SRAM abstracts have no layout. The GDS of both levels holds
  the four SRAM cells empty, so the SRAM areas are not covered by DRC or
  LVS here, and the SoC must merge the SRAMs' layouts.
* Each SRAM counts exactly 2 mW in power and IR analysis, because the
  kit's views charge every clock edge. The views are read without their
  internal and leakage power and the limits add the 2 mW.

Hand-off views
--------------

``make handoff`` collects the views below into ``build/handoff`` from the
signed-off layouts, without rebuilding anything, writes the stand-alone
SDC and a manifest, and reads every view back. A view that sign-off read
(GDS, LEF, the slice's Liberty, the constraints) must carry the hash
recorded in that level's sign-off report, or the target fails. Netlists and
SPEF are those written by each level's sign-off run.

=================================== ================================================
File                                Content
=================================== ================================================
``bws_top/bws_top.gds``             top layout with the eight slices
``bws_top/bws_top.v``               netlist, slices as ``bws_slice`` instances
``bws_top/bws_top.pg.v``            the same with supply connections
``bws_top/bws_top_SS.spef``         parasitics from sign-off's extraction, also
                                    ``_TT`` and ``_FF``
``bws_top/bws_top_func_SS.sdc``     stand-alone SDC of function mode at SS, one
                                    file for each of ``func`` and ``shift`` at
                                    ``SS``, ``TT`` and ``FF``
``bws_slice/bws_slice.lef``         slice abstract
``bws_slice/bws_slice.gds``         slice layout
``bws_slice/bws_slice_slow.lib``    slice timing at SS (0.63 V, 100 C), also
                                    ``typical`` (0.70 V, 25 C), ``fast``
                                    (0.77 V, 0 C)
``bws_slice/bws_slice.v``,          slice netlist, without and with supply
``bws_slice/bws_slice.pg.v``        connections
``bws_slice/bws_slice_SS.spef``     slice parasitics, also ``_TT`` and ``_FF``
``bws_slice/bws_slice_func_SS.sdc`` slice SDC of a mode and corner, as for the top
``MANIFEST``                        every file with its sha256 and source, the
                                    commit and the sign-off verdicts
=================================== ================================================

The three SPEF files of a level are the same extraction, because the kit
has one set of extraction rules. The SDC sources no file of the sign-off
tool. Every port delay is a number counted from the clock port's edge, so
there is one file for each mode and corner, and each clock is propagated.
The block was signed off with on-chip variation analysis and with
recovery, removal and gated-clock checks enabled, which no SDC command
carries. The top is timed with the slice's Liberty view of the same
corner, as in sign-off.

The kit's clock-gate cells (ICGx) carry a condition on their arc from CLK
to a falling GCLK, under which the timer passes no clock edge once ``test_mode`` is held
at 1. Timed with the kit's Liberty as it stands, the registers behind
every clock gate go unclocked in shift mode. Sign-off and the read-back
read the sequential cells without that condition.

The read-back (``make handoff-check``, which ``make handoff`` runs) reads
the LEF and both GDS files in KLayout and the Liberty, netlists, SPEF and
SDC in the timer, level by level, at every mode and corner. The netlists
with supply connections are only linked. The read-back passes when each
worst setup and hold slack equals sign-off's, and every port's slacks
those of the constraints as sign-off reads them, within 0.05 ps.

In the clean make signoff of commit 317e338 the hand-off holds the 28
files above and the manifest, which records that commit with no changed
path in the working tree and both levels' sign-off as PASS. ``make
handoff`` passed all 16 of its checks. All 24 worst slacks matched within
0.001 ps, and the slacks of every port within 0.05 ps. The outlines that
the read-back found in the LEF and GDS files are 101.520 x 114.480 um and
438.480 x 289.440 um, the dies of the signed-off slice and top.

Timing through an SRAM rests on the typical-only SRAM view at SS and FF in
these views: the slice's netlist with its SPEF and SDC at SS and FF, and
the sign-off slacks that they reproduce. The slice's Liberty views hold no
arc through an SRAM, because every slice port is registered, and the top
holds no SRAM of its own.

Software bring-up
-----------------

After both resets, software loads the tracks, positions and calibration
words of every slice (the all-slices window writes all eight at once),
writes each set's ``TRACK_T0`` and ``TRACK_P``, the set directions and the
vehicle rates, sets ``CTRL.SEQ_EN``, sets ``CTRL.RUN`` in every slice and
then writes ``RESEED_REQ`` with all ones. Enabled weights appear once a
sweep that reseeds every set has filled a bank, two to three slots after the
``RESEED_REQ`` write. Software then clears ``STATUS.OVERRUN`` in the slices
and the top, which the first ``sc_start`` after the reset can set. A
handover is written at least two slots ahead of the slot in which it must
take effect.
