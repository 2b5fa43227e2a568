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

These notes describe the four-lane block of release 2.3.1, which is
release 2.2, and, in the section Two-lane derivative, the derivative that
release 2.3 added and release 2.3.1 signs off. Release 2.3.1 changes only
the testbenches and the project's checks. The clean make signoffs of
commits d6f825f (release 2.3) and 9f9cdf7 (release 2.3.1) laid the
four-lane block out again, and its layouts and every figure below equal
those of release 2.2. Release 2.2 runs ``core_clk`` at 1.1 GHz. Its
RTL holds release 2.1's function, in which the gain code is at most 28, and
it draws less power at the same clock. The slice reads its accumulator file
two cycles later, which removes 512 lane registers, and two new clock gates
in each lane stop registers that need not load (the lakeside-bws
specification, sections Lane pipeline and Power). The figures are from the
clean make signoff of commit c1ad63e, which laid out both levels, signed
off each of them, ran the own checks on the routed layouts and collected
the hand-off views. Positions are read from the final DEFs of that run, and
the other figures from its sign-off reports, flat timing logs, own checks
and hand-off. Each table names its source. Both levels are signed off. The
slice's sign-off ended SIGNOFF PASS with 28 checks passed, and the top's
SIGNOFF PASS with 29 checks passed, with no item pending. Both counts
include the lock comparison, which passed at both levels. The record
comparison did not apply at either level, because the run wrote its
figures to the sign-off record (``--record``) instead of comparing them.
The antenna check did not apply at either level, because the kit has no
antenna rules, and neither did the checks of frozen layers, rebuilt views
and injected faults, which this configuration does not list. The slice's
levels check did not apply either, since the slice holds no hardened
block. All 20 own checks of the run passed. The section Changes from
release 2.0 gives what moved at the block's pins and in its figures.

Release 2.1 (commit c624934) is release 2.0's layout with the gain ceiling
made by metal and vias, built and handed off from its own commit.

Release 1.2 (commit ad90d31) is release 1.1 at 1.0 GHz with an eco on its
routed layouts that sends a disabled element as the all-zero weight, and
builds its hand-off from its own commit with ``make eco1-handoff``. The
figures of the earlier releases are kept in their run records in
``runs/``: release 1.0.1 in r09, release 1.1 in r10, release 1.2 in r11,
release 2.0 in r13 and release 2.1 in r15.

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
``core_clk``     0.909 ns  10 ns  30 ps       8 ps        423.5 / 309.9 / 245.3 ps
``ctl_clk``      1.818 ns  10 ns  60 ps       8 ps        428.9 / 311.7 / 244.2 ps
between clocks                    +20 ps      +20 ps
================ ========= ====== =========== =========== ==========================

The mean arrivals are figures of the top's sign-off report in the clean
make signoff of commit c1ad63e, from the clock port to the top's own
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
early (310.8 ps against 350.8 ps in the slices), so no slice pin was
buffered. Two levels of two BUFx4 each were added above the top's
registers, before which they were 40.1 and 20.5 ps early, and they then
arrived at 349.9 ps against 350.8 ps. After routing, the clock pins of
``u_slice_0`` and ``u_slice_4``, next to the clock ports, were 30.5 and
34.1 ps early against the slices' median, and that of ``u_slice_6`` was
14.0 ps early. Each got one BUFx2. On the next extraction ``u_slice_0`` and
``u_slice_4`` were still 12.4 and 15.4 ps early and got a second one, after
which no pin was more than 10 ps early. The ``ctl_clk`` tree is delayed at
its root by a chain of BUFx4 to arrive with ``core_clk``. The tree stage
placed 11 of them, and routing took two out, which leaves 9 in the final
layout. Flat timing of both levels in the same run reads these arrivals in
function and in shift mode alike:

==================================================== ========= ========= =======
Figure                                               SS        FF        Bound
==================================================== ========= ========= =======
``ctl_clk`` mean against the top's ``core_clk`` mean +5.5 ps   -1.1 ps   30 ps
slice-port registers, farthest from their mean       21.6 ps   11.6 ps   25 ps
slice-port registers, spread                         35.4 ps   21.5 ps
==================================================== ========= ========= =======

The slice-port registers are the 1,331 registers at either end of every
slice port, 992 in the slices and 339 in the top.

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
``ctl_rst_n``   ctl_clk    4 ``ctl_clk`` cycles         0.909 ns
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
c1ad63e):

========== ===================== ===================== =====================
Clock      SS, early / late      TT, early / late      FF, early / late
========== ===================== ===================== =====================
core_clk   394.3 / 452.6 ps      288.4 / 331.5 ps      229.4 / 261.2 ps
ctl_clk    401.3 / 456.6 ps      292.5 / 331.1 ps      229.3 / 259.0 ps
========== ===================== ===================== =====================

For example, at SS the SoC must launch ``slot_time`` so that it reaches
the port no later than 952.6 ps (0.5 ns plus the late arrival) and no
earlier than 394.3 ps after the ``core_clk`` edge at the clock port. A
``-max`` delay is counted from the late arrival and a ``-min`` delay from
the early one, as the timer counts a reference pin.

Pins
~~~~

Every signal pin of the top is a shape 0.024 um wide that reaches
0.084 um into the die from its edge. Positions are the pin centres in the
top's final DEF of the clean make signoff of commit c1ad63e, in um from the
die's south-west corner.

================================================ ====== ===== ========================
Ports                                            Edge   Layer Position
================================================ ====== ===== ========================
``core_clk``                                     west   M4    y 146.604
``ctl_clk``                                      west   M4    y 124.140
``core_rst_n``, ``ctl_rst_n``                    west   M4    y 120.588, 120.492
``s_axi_*`` but the protection bits, ``irq``     west   M4    y 121.260 to 152.364
``slot_strobe``, ``slot_time``                   west   M4    y 128.460 to 146.988
``test_mode``, ``scan_en``                       west   M4    y 141.804, 144.684
``scan_in[3:0]``, ``scan_out[3:0]``              west   M4    y 118.380 to 119.052
``scan_in[7:4]``, ``scan_out[7:4]``              west   M4    y 170.412 to 171.084
``scan_out[8]``                                  west   M4    y 126.732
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
read-return, reset and ``test_mode`` pins at x 35.436 to 78.348, and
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
from the top's final DEF of the clean make signoff of commit c1ad63e, in um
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
reports of the clean make signoff of commit c1ad63e.

===================== ============ ============ ==============
Part                  Power        Current      Report
===================== ============ ============ ==============
one slice             26.55 mW     37.93 mA     slice
eight slices          212.40 mW    303.43 mA    top
top's own cells       2.73 mW      3.91 mA      top
block                 215.13 mW    307.33 mA    top
===================== ============ ============ ==============

Of a slice's 26.55 mW, 14.12 mW are its seven SRAMs, the fixed 2 mW of
each and 0.12 mW of switching on the nets that they drive.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static drop to 3% of the supply on each rail
at 1.25 times the virus load, so 2.4% at the virus load itself. It is
split as 1.8% for the top (bump to slice pin and to the top's cells) and
0.6% for the slice (slice pin to cell), and each level's sign-off judges
its share at the virus load. Every percentage here is of the nominal
0.7 V supply, at which both the sign-off's analysis and the instance check
below hold the rails. In the clean make signoff of commit c1ad63e the
slice's sign-off read 0.516% (VDD) and 0.501% (VSS), and the top's 0.928%
and 0.810%.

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
u_slice_0   VDD   5.80       3.61     9.41         11.77        1.681%
u_slice_0   VSS   4.55       3.50     8.05         10.06        1.438%
u_slice_1   VDD   5.57       3.61     9.18         11.47        1.639%
u_slice_1   VSS   3.82       3.50     7.32         9.15         1.308%
u_slice_2   VDD   4.08       3.61     7.69         9.62         1.374%
u_slice_2   VSS   2.55       3.50     6.06         7.57         1.082%
u_slice_3   VDD   4.44       3.61     8.05         10.07        1.438%
u_slice_3   VSS   3.79       3.50     7.29         9.11         1.302%
u_slice_4   VDD   5.57       3.61     9.18         11.47        1.639%
u_slice_4   VSS   4.60       3.50     8.10         10.13        1.447%
u_slice_5   VDD   4.85       3.61     8.46         10.58        1.511%
u_slice_5   VSS   3.58       3.50     7.08         8.85         1.264%
u_slice_6   VDD   3.46       3.61     7.07         8.84         1.262%
u_slice_6   VSS   2.72       3.50     6.23         7.79         1.112%
u_slice_7   VDD   3.84       3.61     7.45         9.31         1.330%
u_slice_7   VSS   4.00       3.50     7.50         9.38         1.340%
top cells   VDD   6.50                6.50         8.12         1.160%
top cells   VSS   5.67                5.67         7.09         1.012%
=========== ===== ========== ======== ============ ============ ========

The check reports ``u_slice_0`` on VDD as the worst instance, at 1.681% of
0.7 V against 3%. The same drop is 1.868% of the slow corner's 0.63 V. The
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
levels in the clean make signoff of commit c1ad63e.

========== ============ ========== ============ ===========
Chain      Ports        Clock      Flops        Inverted
========== ============ ========== ============ ===========
0          ``[0]``      core_clk   5,207        yes
1          ``[1]``      core_clk   5,208        no
2 to 7     ``[2]`` to   core_clk   5,207 each   yes
           ``[7]``
8          ``[8]``      ctl_clk    169          yes
========== ============ ========== ============ ===========

One load takes 5,208 shift cycles of the longest chain (chain 1), 52.1 us
at 100 MHz. A slice alone has four chains of 1,232, 1,232, 1,232 and 1,233
flops (12.3 us a load), of which only chain 3 is inverted. The scan shift
check of the same run simulated the routed netlists of both levels (5,464
shift cycles at the top, 1,489 in the slice) and found every chain's length
and inversion as listed.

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

In the clean make signoff of commit c1ad63e the floorplan checks of the
routed layouts found:

===== ====== =========== ========= ====== ======================
Level Groups Spare cells Level's   Share  Farthest unit register
                         cells            from a group
===== ====== =========== ========= ====== ======================
slice 18     198         21,275    0.93%  18.6 um
top   6      66          11,443    0.58%  18.9 um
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
0     66.27 / 63.44    35.07 / 139.63
1     30.37 / 24.88    13.23 / 147.63
2     59.80 / 93.65    37.35 / 159.66
3     30.02 / 57.38    24.95 / 121.56
4     62.41 / 15.23    11.14 / 165.74
5     38.12 / 89.43    53.11 / 127.48
6     58.30 / 39.24
7     78.27 / 81.26
8     14.00 / 35.06
9     26.84 / 75.34
10    78.03 / 47.21
11    34.07 / 3.25
12    38.24 / 109.31
13    44.34 / 71.17
14    14.31 / 9.31
15    76.03 / 103.55
16    76.41 / 3.30
17    40.32 / 41.54
===== ================ ================

The top's groups lie in the fence of its own logic.

Two-lane derivative
-------------------

Release 2.3 adds a derivative of the block with two phase-update lanes a
slice, for a lower-cost terminal. It is integrated as one hard block,
``bws_top`` built from the design description ``bws_top_2lane``, of
378.000 x 289.440 um, with eight two-lane ``bws_slice`` partitions (design
description ``bws_slice_2lane``). Its ports, their clocks, budgets and
loads, its resets, modes, layers and bump pitch, and every register are
those of the four-lane block, so the sections above hold for it except
where this section says otherwise. ``INFO`` reads 2 in every slice, and a
slice refreshes its weights in 264 cycles. Software that writes the
next-slot registers or ``ATT_CLR`` between edges 137 and 265 of a slot
must allow for the later take (the lakeside-bws interface, section Slice
registers and memory windows). The figures below are from the clean make
signoff of commit d6f825f (release 2.3), which laid out both products from
one tree, and the power and drop from that of commit 9f9cdf7 (release
2.3.1), whose layouts equal it byte for byte. Both levels of the derivative
are signed off in release 2.3.1.

Outline and pins
~~~~~~~~~~~~~~~~

================================ ==========================================
Item                             Two-lane derivative
================================ ==========================================
block die                        378.000 x 289.440 um (109,408 um2)
slice die                        86.400 x 114.480 um (9,891 um2)
slices, south row (R0)           ``u_slice_0`` to ``_3`` at x 4.080,
                                 98.496, 192.864 and 287.280 um, y 4.240 um
slices, north row (MX)           ``u_slice_4`` to ``_7`` at the same x,
                                 y 170.720 um
top logic fence                  54.000 x 52.000 um at the west end of the
                                 strip
PLL keep-out                     x 96.000 to 156.000, y 124.720 to
                                 164.720 um
================================ ==========================================

The west-edge ports keep their order and layer (M4), within y 118.380 to
171.084 um, with ``scan_in[8]`` and ``s_axi_awprot[2:1]`` near the south
end (y 2.028 to 2.220 um) and ``s_axi_awprot[0]`` and ``s_axi_arprot`` near
the north end (y 286.476 to 287.340 um). ``core_clk`` stands at y 147.084
and ``ctl_clk`` at y 137.772 um. The links of each slice leave above or
below it on M5:

=========== ==================== =========== ====================
South slice Link pins, x         North slice Link pins, x
=========== ==================== =========== ====================
0           21.900 to 72.780     4           21.900 to 72.780
1           118.572 to 167.244   5           118.572 to 167.244
2           212.940 to 261.612   6           212.940 to 261.612
3           305.100 to 355.980   7           305.100 to 355.980
=========== ==================== =========== ====================

Inside the top each slice has its strip-facing pins on M5 along its north
edge (in the slice's own frame): the scan inputs and outputs at x 2.028 to
13.068, the broadcast, read-return, reset and ``test_mode`` pins at x
38.508 to 63.084, ``core_clk`` at x 64.812 (three quarters of the way
east, 7 um east of the keep-out in front of slices 1 and 5) and
``scan_en`` at x 84.204. Its link pins stand on M5 along the south edge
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
sign-off's, from the clean make signoff of commit 9f9cdf7 (release 2.3.1),
in which the top's sign-off ran the top testbench at two lanes.

===================== ============ ============ =========================
Part                  Power        Current      Source
===================== ============ ============ =========================
one slice             22.03 mW     31.47 mA     slice sign-off
eight slices          176.24 mW    251.77 mA    slice sign-off
top's own cells       2.58 mW      3.69 mA      top sign-off
block                 178.82 mW    255.46 mA    top sign-off
===================== ============ ============ =========================

Of a slice's 22.03 mW, 14.08 mW are its seven SRAMs. The slice's sign-off
read a static drop of 0.429% (VDD) and 0.427% (VSS) against its 0.6%, and
the top's 1.055% (VDD) and 0.781% (VSS) against 1.8%, on leaf clock
buffers in the fence. ``make ir-instances PRODUCT=2lane`` adds the top's
drop over each slice instance to the slice's own and scales the sum by
1.25:

=========== ============== ============== ====================================
Instance    VDD at 1.25x   VSS at 1.25x   Note
=========== ============== ============== ====================================
u_slice_0   1.320%         1.406%         worst of the block
u_slice_1   1.404%         1.326%         next to the keep-out
u_slice_2   1.151%         1.316%
u_slice_3   1.000%         1.112%
u_slice_4   1.333%         1.379%
u_slice_5   1.344%         1.284%         next to the keep-out
u_slice_6   1.191%         1.261%
u_slice_7   1.054%         1.049%
top cells   1.318%         0.976%
=========== ============== ============== ====================================

Every instance lies within the 3% of the specification.

Scan
~~~~

The chains are those of the four-lane block. The two-lane slice has four
chains of 1,033 flops (all inverted), and the top's core chains hold 4,410
flops, chain 1 4,411 (the only one not inverted), and the ``ctl_clk``
chain 169. One load takes 4,411 shift cycles, 44.1 us at 100 MHz.

Spare gates
~~~~~~~~~~~

The two-lane slice carries 13 groups (143 cells, 0.92% of its cells) and
the top 7 groups (77 cells, 0.71%), every unit register within 18.4 and
17.4 um of a group.

Hand-off views
~~~~~~~~~~~~~~

``make handoff PRODUCT=2lane`` collects the same files as above into
``build/handoff_2lane`` from the derivative's layouts and sign-off runs,
and reads them back in the same way. The derivative's views carry the module names ``bws_top`` and ``bws_slice``,
as the four-lane block's do, so a chip takes one product or the other. In
the clean make signoff of commit 9f9cdf7 the hand-off held 28 files, its
read-back passed 16 of 16 checks, and its manifest records both levels'
sign-off as PASS.

Changes from release 2.0
------------------------

At the pins, release 2.2 has release 2.1's function, in which the gain code
is at most 28 (the lakeside-bws interface, section Slice ports), where
release 2.0 sends codes up to 31. Every port keeps its cycle, because the
power measures change only which registers load and when the accumulator
file is read. The lockstep check of the same run ran the slice's RTL beside
release 2.1's on the same random traffic and found every output equal in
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
core chain is unchanged at 278 flops (279 in one chain). The chain lengths
are therefore, from the chain listings of both releases' runs:

=================== ================== ==================
Chains              Release 2.0        Release 2.2
=================== ================== ==================
slice, 0 to 3       1,364, 1,365,      1,232, 1,232,
                    1,365, 1,365       1,232, 1,233
top, 0 to 7         5,737 each, 5,738  5,207 each, 5,208
                    in chain 4         in chain 1
top, 8              169                169
one load            5,738 cycles,      5,208 cycles,
                    57.4 us            52.1 us
=================== ================== ==================

Power at the virus load, and the current at 0.70 V, compare as follows.
Release 2.0's figures are from its run record r13 (the clean make signoff
of commit e16ab77), release 2.1's from r15 (the clean make signoff of
commit 6325b28) and release 2.2's from the clean make signoff of commit
c1ad63e.

=========== ============ ============ ============
Figure      Release 2.0  Release 2.1  Release 2.2
=========== ============ ============ ============
slice, mW   28.605       28.616       26.550
slice, mA   40.86        40.88        37.93
block, mW   231.395      231.531      215.134
block, mA   330.56       330.76       307.33
=========== ============ ============ ============

A slice draws 2.066 mW (7.2%) less than in release 2.1 and the block
16.397 mW (7.1%) less, within the specification's goals of 27.15 mW and
219.9 mW (section Power), which both sign-off runs checked. The top's own
cells draw 2.735 mW against 2.557 mW in release 2.0, and the clock tree
takes 1.016 mW of that against 0.919 mW.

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

In the clean make signoff of commit c1ad63e the hand-off holds the 28
files above and the manifest, which records both levels' sign-off as PASS.
``make handoff`` passed all 16 of its checks. All 24 worst slacks matched
within 0.001 ps, and the slacks of every port within 0.05 ps. The outlines
that the read-back found in the LEF and GDS files are 101.520 x 114.480 um
and 438.480 x 289.440 um, the dies of the signed-off slice and top. The
manifest marks the working tree as changed, because sign-off writes its
figures to the repository's sign-off record while it runs.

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
