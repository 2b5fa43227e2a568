Integration notes
=================

lakeside-bws is integrated as one hard block, ``bws_top``, of
454.032 x 289.440 um. It holds the eight ``bws_slice`` partitions as placed
instances (``u_slice_0`` to ``_3`` in the south row, ``u_slice_4`` to ``_7``
in the north row) and the top's own logic in a fence at the west end of the
strip between them. These notes give what the SoC must provide around the
block and what it can rely on at the block's pins. Ports and registers are
specified in the lakeside-bws interface, and the budgets behind the figures
below in the lakeside-bws specification.

These notes describe release 2.0, which runs ``core_clk`` at 1.1 GHz. Its
figures are from the clean make signoff of commit e16ab77, which laid out
both levels, signed off each of them, ran the own checks on the routed
layouts and collected the hand-off views. Positions are read from the final
DEFs of that run, and the other figures from its sign-off reports, flat
timing logs, own checks and hand-off. Each table names its source. Both
levels are signed off. The slice's sign-off ended SIGNOFF PASS with 28
checks passed, and the top's SIGNOFF PASS with 29 checks passed, with no
item pending. Both counts include the lock comparison, which passed at both
levels. The record comparison did not apply at either level, because the
run wrote its figures to the sign-off record (``--record``) instead of
comparing them. All 19 own checks of the run passed.

Release 2.1 is release 2.0 with one functional change, made on release
2.0's routed slice with metal and via masks only: the gain code is at most
28, because codes 29 to 31 are the beamformer ICs' own test settings.
Release 2.0 sends codes up to 31. Every cell of the slice, its place and
its fill are release 2.0's, and so is the top's whole layout, whose GDS is
merged again with the new slice. The section Release 2.1 below gives what
changed at the block's pins and in its views.

Release 1.2 (commit ad90d31) is release 1.1 at 1.0 GHz with an eco on its
routed layouts that sends a disabled element as the all-zero weight. It
keeps release 1.1's pins, outline and clock tree. Its own commit holds its
patch, eco script and sign-off configurations, and builds its hand-off with
``make eco1-handoff``. The figures of the earlier releases are kept in their
run records in ``runs/``: release 1.0.1 in r09, release 1.1 in r10 and
release 1.2 in r11.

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
``core_clk``     0.909 ns  10 ns  30 ps       8 ps        511.3 / 366.5 / 285.7 ps
``ctl_clk``      1.818 ns  10 ns  60 ps       8 ps        504.8 / 368.4 / 289.0 ps
between clocks                    +20 ps      +20 ps
================ ========= ====== =========== =========== ==========================

The mean arrivals are figures of the top's sign-off report in the clean
make signoff of commit e16ab77, from the clock port to the top's own
registers, and are the same in function and in shift mode. The slices'
registers are reached through the same tree, which takes each slice's
insertion delay from its timing view. That view gives the delay to the
slice's latest register, not the mean, so each slice's views also carry the
mean latency of its registers behind the clock pin at SS, TT and FF. After
the tree is built, every slice clock pin gets a BUFx2 (24 ps at SS) while
the top's registers run later than the slices' by more than half that step.
While they run earlier by more than half a BUFx4 step (7.5 ps of 15 ps), a
level of BUFx4 delay buffers goes in front of the subtrees of the top's own
registers.

In the layout of that run the tree stage's estimate put the top's registers
early (372.1 ps against 424.8 ps in the slices), so no slice pin was
buffered. Three levels of one BUFx4 each were added above the top's
registers, before which they were 52.7, 32.6 and 13.1 ps early, and they
then arrived at 431.0 ps against 424.7 ps. After routing, the clock pins of
``u_slice_0`` and ``u_slice_4``, next to the clock ports, were 49.3 and
41.1 ps early against the slices' median and got two BUFx2 each, and that
of ``u_slice_5``, 12.9 ps early, got one. The ``ctl_clk`` tree is delayed
at its root by a chain of BUFx4 to arrive with ``core_clk``. The tree stage
placed 17 of them, and routing and the eco took four out, which leaves 13
in the final layout. Flat timing of both levels in the same run reads these
arrivals in function and in shift mode alike:

=============================================== ========= ========= =======
Figure                                          SS        FF        Bound
=============================================== ========= ========= =======
``ctl_clk`` mean against the top's ``core_clk`` -6.5 ps   +3.3 ps   30 ps
mean
slice-port registers, farthest from their mean  21.5 ps   22.4 ps   25 ps
slice-port registers, spread                    38.9 ps   38.6 ps
=============================================== ========= ========= =======

The slice-port registers are the 1,328 registers at either end of every
slice port, in the top and in the slices.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low and may be asserted and
released asynchronously. Each enters a reset synchronizer, which releases
on the second edge of its clock. Both clocks must run while either reset
is asserted.

=============== ========== ============================ ============================
Port            Clock      Minimum assertion            Bound to its synchronizers
=============== ========== ============================ ============================
``core_rst_n``  core_clk   8 ``core_clk`` cycles        0.909 ns
``ctl_rst_n``   ctl_clk    4 ``ctl_clk`` cycles         0.909 ns
=============== ========== ============================ ============================

The bound is a ``set_max_delay`` without clock latency, so that every
synchronizer of a reset is reached within one core cycle. The edge counts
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
e16ab77):

========== ===================== ===================== =====================
Clock      SS, early / late      TT, early / late      FF, early / late
========== ===================== ===================== =====================
core_clk   477.4 / 545.2 ps      342.2 / 390.9 ps      267.0 / 304.5 ps
ctl_clk    472.7 / 536.9 ps      346.2 / 390.6 ps      271.8 / 306.2 ps
========== ===================== ===================== =====================

For example, at SS the SoC must launch ``slot_time`` so that it reaches
the port no later than 1,045.2 ps (0.5 ns plus the late arrival) and no
earlier than 477.4 ps after the ``core_clk`` edge at the clock port. A
``-max`` delay is counted from the late arrival and a ``-min`` delay from
the early one, as the timer counts a reference pin.

Pins
~~~~

Every signal pin of the top is a shape 0.024 um wide that reaches
0.084 um into the die from its edge. Positions are the pin centres in the
top's final DEF of the clean make signoff of commit e16ab77, in um from the
die's south-west corner.

================================================ ====== ===== ========================
Ports                                            Edge   Layer Position
================================================ ====== ===== ========================
``core_clk``                                     west   M4    y 147.180
``ctl_clk``                                      west   M4    y 137.772
``core_rst_n``, ``ctl_rst_n``                    west   M4    y 134.124, 134.412
``s_axi_*`` but the protection bits, ``irq``     west   M4    y 125.004 to 152.076
``slot_strobe``, ``slot_time``                   west   M4    y 126.060 to 149.004
``test_mode``, ``scan_en``                       west   M4    y 143.244, 144.684
``scan_in[3:0]``, ``scan_out[3:0]``              west   M4    y 118.380 to 119.052
``scan_in[7:4]``, ``scan_out[7:4]``              west   M4    y 170.412 to 171.084
``scan_out[8]``                                  west   M4    y 134.220
``scan_in[8]``                                   west   M4    y 2.028
``s_axi_awprot[2:1]``                            west   M4    y 2.124, 2.220
``s_axi_awprot[0]``, ``s_axi_arprot``            west   M4    y 286.476 to 287.340
``link_valid[15:0]``, ``link_data[127:0]``       south  M5    x 27.180 to 426.828
``link_valid[31:16]``, ``link_data[255:128]``    north  M5    x 27.180 to 426.828
================================================ ====== ===== ========================

The protection bits, which are not read, and ``scan_in[8]`` stand apart
from the port group, near the ends of the west edge. The links of each
slice leave above or below it, so the PHY of each subarray sits next to
its slice:

=========== ================ =============== =========== ================ =============== =====================
South slice ``link_valid``   ``link_data``   North slice ``link_valid``   ``link_data``   Pins, x
=========== ================ =============== =========== ================ =============== =====================
0           [3:0]            [31:0]          4           [19:16]          [159:128]       27.180 to 86.604
1           [7:4]            [63:32]         5           [23:20]          [191:160]       140.460 to 199.884
2           [11:8]           [95:64]         6           [27:24]          [223:192]       253.836 to 313.260
3           [15:12]          [127:96]        7           [31:28]          [255:224]       367.404 to 426.828
=========== ================ =============== =========== ================ =============== =====================

Each link output is driven by a BUFx4 port buffer that is placed in the
top's rows along the north or south die edge, between its slice and its
pin.

Inside the top each slice has its broadcast, read-return, clock, reset and
scan pins on M5 along its strip-facing edge (the north edge in the slice's
own frame, x 2.028 to 103.212) and its link pins on M5 along the far edge
(x 23.436 to 82.092), from the slice's final DEF of the same run, whose die
is 105.408 x 114.480 um. On the strip-facing edge the scan inputs and
outputs stand at its west end (x 2.028 to 13.068), and the other pins at
x 52.716 to 103.212, with ``core_clk`` westmost at x 52.716 and ``scan_en``
at the east end.

Power and the PLL
-----------------

The block has one supply, VDD, and its ground, VSS. Each is brought in by
26 bumps on M9, in a checkerboard at a nominal 50 um pitch over the whole
die (columns 48 or 54 um apart, on the 6 um strap grid), with none over
the PLL keep-out (two sites left out). Each bump is a 16 um pad
whose pin covers every M9 strap of its net that passes under it. The top's
own grid has M9 straps of 2 um at a 6 um pitch, M8 straps of 0.96 um at a
3 um pitch, and M7 straps at 18 um in the strip and at 2.7 um over the
slices, down onto the slices' M6 straps.

================ ============== ======================================================
Net              Bumps          Centres in um (final DEF)
================ ============== ======================================================
VDD              26             rows y 25, 125, 225 at x 33.05, 129.05, 231.05, 333.05,
                                429.05, and rows y 75, 175, 275 at x 81.05, 183.05,
                                279.05, 381.05 (none at 129.05, 125)
VSS              26             rows y 75, 175, 275 at x 30.05, 132.05, 228.05, 330.05,
                                432.05, and rows y 25, 125, 225 at x 78.05, 180.05,
                                282.05, 378.05 (none at 180.05, 125)
================ ============== ======================================================

The PLL keep-out is 60 x 40 um in the strip between the slice rows, centred
a third of the die width from the west edge (x 121.344 to 181.344,
y 124.720 to 164.720 in the final DEF). The block places no cell there,
routes nothing below M8 over it and places no bump over it.

Power at virus load
~~~~~~~~~~~~~~~~~~~

Power is taken from the window of the power-virus bench in which every lane
and every link run together, at the typical corner (0.70 V, 25 C). The
current is the power over 0.70 V. The figures are from the two sign-off
reports of the clean make signoff of commit e16ab77.

===================== ============ ============ ==============
Part                  Power        Current      Report
===================== ============ ============ ==============
one slice             28.60 mW     40.86 mA     slice
eight slices          228.84 mW    326.91 mA    top
top's own cells       2.56 mW      3.65 mA      top
block                 231.39 mW    330.56 mA    top
===================== ============ ============ ==============

Of a slice's 28.60 mW, 14.11 mW are its seven SRAMs, the fixed 2 mW of
each and 0.11 mW of switching on the nets that they drive.

Static IR drop
~~~~~~~~~~~~~~

The specification limits the static drop to 3% of the supply on each rail
at 1.25 times the virus load, so 2.4% at the virus load itself. It is
split as 1.8% for the top (bump to slice pin and to the top's cells) and
0.6% for the slice (slice pin to cell), and each level's sign-off judges
its share at the virus load. Every percentage here is of the nominal
0.7 V supply, at which both the sign-off's analysis and the instance check
below hold the rails. In the clean make signoff of commit e16ab77 the
slice's sign-off read 0.500% (VDD) and 0.480% (VSS), and the top's 0.906%
and 0.923%.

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
u_slice_0   VDD   6.32       3.50     9.81         12.27        1.753%
u_slice_0   VSS   5.50       3.36     8.86         11.08        1.582%
u_slice_1   VDD   4.84       3.50     8.34         10.42        1.489%
u_slice_1   VSS   4.36       3.36     7.72         9.65         1.378%
u_slice_2   VDD   5.48       3.50     8.98         11.22        1.603%
u_slice_2   VSS   4.11       3.36     7.46         9.33         1.333%
u_slice_3   VDD   6.23       3.50     9.73         12.16        1.737%
u_slice_3   VSS   6.46       3.36     9.82         12.27        1.753%
u_slice_4   VDD   6.00       3.50     9.50         11.87        1.696%
u_slice_4   VSS   5.59       3.36     8.95         11.19        1.599%
u_slice_5   VDD   4.05       3.50     7.54         9.43         1.347%
u_slice_5   VSS   4.09       3.36     7.45         9.31         1.330%
u_slice_6   VDD   4.82       3.50     8.32         10.40        1.486%
u_slice_6   VSS   4.29       3.36     7.65         9.56         1.365%
u_slice_7   VDD   6.10       3.50     9.60         11.99        1.714%
u_slice_7   VSS   6.36       3.36     9.71         12.14        1.735%
top cells   VDD   6.34                6.34         7.93         1.132%
top cells   VSS   5.73                5.73         7.17         1.024%
=========== ===== ========== ======== ============ ============ ========

The check reports ``u_slice_3`` on VSS as the worst instance, at 1.753% of
0.7 V against 3% (``u_slice_0`` on VDD rounds to the same share). The same
drop is 1.948% of the slow corner's 0.63 V. The SoC's grid must
deliver VDD and VSS at the bumps within its own budget, which these figures
leave out.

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
levels in the clean make signoff of commit e16ab77.

========== ============ ========== ============ ===========
Chain      Ports        Clock      Flops        Inverted
========== ============ ========== ============ ===========
0 to 3     ``[0]`` to   core_clk   5,737 each   yes
           ``[3]``
4          ``[4]``      core_clk   5,738        no
5 to 7     ``[5]`` to   core_clk   5,737 each   yes
           ``[7]``
8          ``[8]``      ctl_clk    169          yes
========== ============ ========== ============ ===========

One load takes 5,738 shift cycles of the longest chain (chain 4), 57.4 us
at 100 MHz. A slice alone has four chains of 1,364, 1,365, 1,365 and 1,365
flops (13.7 us a load), of which only chain 0 is not inverted. The scan
shift check of the same run simulated the routed netlists of both levels
(5,994 shift cycles at the top, 1,621 in the slice) and found every chain's
length and inversion as listed.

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

In the clean make signoff of commit e16ab77 the floorplan checks of the
routed layouts found:

===== ====== =========== ========= ====== ======================
Level Groups Spare cells Level's   Share  Farthest unit register
                         cells            from a group
===== ====== =========== ========= ====== ======================
slice 19     209         22,513    0.93%  18.2 um
top   6      66          11,684    0.56%  17.3 um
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
0     74.56 / 61.28    35.21 / 139.60
1     30.39 / 49.08    37.20 / 159.66
2     30.64 / 15.26    17.30 / 135.67
3     64.53 / 91.76    7.44 / 159.70
4     36.28 / 75.17    33.20 / 120.11
5     56.37 / 37.10    53.20 / 141.69
6     64.49 / 3.40
7     16.10 / 79.29
8     56.35 / 109.09
9     82.72 / 27.16
10    12.18 / 37.15
11    51.97 / 61.13
12    78.32 / 79.29
13    14.21 / 3.08
14    27.77 / 93.43
15    82.51 / 5.41
16    74.28 / 107.57
17    51.94 / 17.29
18    14.23 / 59.41
===== ================ ================

The top's groups lie in the fence of its own logic.

Release 2.1
-----------

Release 2.1 limits the gain code to 28 (the interface, section Slice
ports). The change is made on the slice's spare gates with metal and vias
only, so the slice's cells, places, fill, pins, outline, clock tree, and
its M5, V5 and M6 are release 2.0's, and so is the whole layout of the top.
Only M1 to M4 and the vias below V5 of the slice change, on 44 nets. The
slice's base layers and the top's masks can be reused from release 2.0.

The eco uses 20 spare gates of the slice, five in each of groups 17, 0, 11
and 5 (record r15 in ``runs/`` lists each gate and its nets). Those groups
keep BUFx2, NOR2x1, OR2x2, XOR2x1 and AOI21x1 and no longer make a mux.
The other 15 groups of the slice and all six of the top are whole.

``make eco2-handoff`` writes release 2.1's views into ``build/eco2/handoff``
in the layout of the table under Hand-off views, from the eco slice's
layout, the top's release 2.0 layout merged again with it, and the two eco
sign-off runs. Against release 2.0's views:

* The slice LEF has the same pins, shapes, obstructions and size. Its
  supply pins VDD and VSS are written first instead of last, because the
  eco's database is read back from DEF, which lists them first.
* The slice's Liberty views are written from the eco's own extraction.
  The slow and fast views have the same tables, and their values differ
  by at most 0.44 ps and 0.21 ps, from the slightly different coupling of
  the rerouted nets and of a database read back from DEF. The typical view
  shares its table templates differently, so it was not compared value by
  value.
* The slice netlist holds the same cells, with the 20 gates connected.
* The top's GDS holds the eco slice. The top's DEF, netlist and SPEF are
  release 2.0's.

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

In the clean make signoff of commit e16ab77 the hand-off holds the 28
files above and the manifest, which records both levels' sign-off as PASS.
``make handoff`` passed all 16 of its checks. All 24 worst slacks matched
within 0.001 ps, and the slacks of every port within 0.05 ps. The outlines
that the read-back found in the LEF and GDS files are 105.408 x 114.480 um
and 454.032 x 289.440 um, the dies of the signed-off slice and top. The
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
vehicle rates, sets ``CTRL.SEQ_EN``, writes ``RESEED_REQ`` with all ones and
sets ``CTRL.RUN`` in every slice. Enabled weights appear once a sweep that
reseeds every set has filled a bank, two to three slots after these
writes. A handover is written at least two slots ahead of the slot
in which it must take effect.
