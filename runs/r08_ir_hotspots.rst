IR hot spots of both levels
===========================

The static drop is judged at two loads. Sign-off holds each level to its
share at the power-virus load, 0.6% in the slice and 1.8% in the top. The
specification holds every slice instance and the top's own cells to 3% at
1.25 times that load, and the instance check (``make ir-instances``) judges
that by adding the top's drop at a slice to the slice's own worst drop.
Drops are given in mV and as a share of the 0.7 V rail that the analysis
holds, at the virus load and at 1.25 times it.

The present state is the sign-off of commit 7503f77's layouts (clean
``make signoff``), in which a slice draws 26.97 mW and the top 218.1 mW.
The slice ends PASS. The top ends FAIL on its placement check alone, whose
``check_placement`` stopped on an internal error (a vector index out of
range) and gave no verdict. Every other check of the top passes, ir, DRC and
LVS among them. The sign-off of the layouts of commit c37e5ca (runs r04 and
r05), at 26.91 mW a slice and 218.3 mW for the top, is kept as the other side
wherever a change since then moved a figure. Its top ended OPEN on DRC rule
M4.W.3.
The changes between the two are those of the record *Closure of both levels
at the specification's outline*. In the tables, c37e5ca and 7503f77 name
these two sign-off runs.

The top's analysis takes each slice's current at one point near the
slice's centre, and the slice's analysis takes each SRAM's 2 mW at one
point near the macro's centre. Drops at those points are set by the model
as much as by the grid, and they are marked as such below. The instance
check adds two worst points that lie in different places, and neither
analysis sees the other level's grid, so the sum is the figure the
specification asks for and not a flat analysis.

Every drop comes from the sign-off's voltage files of each rail. The level
worst and the tiles are those of ``make ir-hotspots``. The worst point of
each region was read from the same files in a one-off measurement, as were
the routing of the broadcast and link nets (from the routed DEF) and the
SRAM path slacks (OpenSTA on the sign-off's database and parasitics with
the level's function SDC, which reproduces sign-off's +64.1 ps setup at SS
and +10.7 ps hold at FF for the 7503f77 slice). The scripts of these
one-off measurements are not kept in the repository.

Hot spots
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 19 19 27

   * - Place
     - Cells or macros
     - VDD, virus / 1.25x
     - VSS, virus / 1.25x
     - Change or margin
   * - slice, west column, x 0 to 12 um, y 70 to 114 um
     - ``clkbuf_macro_u_cal_ram_u_macro`` (BUFx12 at 8.75, 82.62 um),
       ``clkbuf_macro_u_pos_ram_u_macro``, ``u_cal_ram`` and ``u_pos_ram``
       (fakeram7_64x21)
     - | c37e5ca 3.02 mV 0.432 % / 3.78 mV 0.540 %
       | 7503f77 3.04 mV 0.434 % / 3.80 mV 0.543 %
     - | c37e5ca 2.84 mV 0.406 % / 3.55 mV 0.507 %
       | 7503f77 2.84 mV 0.406 % / 3.55 mV 0.508 %
     - cleared before c37e5ca by the M5 straps over the SRAMs (2273a80) and
       the SRAM views without internal power (a01f9a1). The one-cut SRAM
       supply vias (370c7c2) raise the SRAMs' points by 0.08 to 0.14 mV.
       0.17 points below 0.6 %
   * - slice, east column, x 80 to 106 um
     - clock buffers of ``u_track_ram`` (at 85.05, 112.05 um) and
       ``u_weight_ram_0``, fillers beside them
     - | c37e5ca 2.53 mV 0.362 % / 3.16 mV 0.452 %
       | 7503f77 2.05 mV 0.293 % / 2.56 mV 0.366 %
     - | c37e5ca 2.68 mV 0.383 % / 3.35 mV 0.479 %
       | 7503f77 2.28 mV 0.326 % / 2.85 mV 0.408 %
     - none, 0.27 points below 0.6 %
   * - slice, lanes between the SRAMs, x 12 to 84 um, y 2 to 70 um
     - c37e5ca: ``rebuffer559``, ``rebuffer625`` in the tile x 50 to 60 um,
       y 30 to 40 um. 7503f77: ``clkbuf_leaf_31_core_clk`` at 20.14, 52.65 um
     - | c37e5ca 2.04 mV 0.292 % / 2.55 mV 0.365 %
       | 7503f77 1.90 mV 0.271 % / 2.37 mV 0.339 %
     - | c37e5ca 2.38 mV 0.340 % / 2.97 mV 0.425 %
       | 7503f77 2.19 mV 0.312 % / 2.73 mV 0.390 %
     - none, 0.29 points below 0.6 %. The c37e5ca tile reads 1.81 / 1.85 mV
   * - top, slice centres (model)
     - the current sink of each slice, worst ``u_slice_0`` (VDD) and
       ``u_slice_3`` (VSS) in c37e5ca, ``u_slice_3`` on both rails in 7503f77
     - | c37e5ca 5.93 mV 0.848 % / 7.41 mV 1.059 %
       | 7503f77 6.01 mV 0.859 % / 7.51 mV 1.073 %
     - | c37e5ca 5.33 mV 0.762 % / 6.66 mV 0.952 %
       | 7503f77 5.80 mV 0.829 % / 7.25 mV 1.036 %
     - top grid of db124d1 with M7 at 2.7 um over the slices, M8 at 3 um
       since 7503f77. 0.94 points below 1.8 %, instance sum 1.616 % at 1.25x
   * - top, ``u_slice_1`` and ``u_slice_5`` beside the keep-out
     - current sinks, two bump sites left out north of ``u_slice_1``
     - | c37e5ca ``u_slice_1`` 4.55 mV 0.650 % / 5.68 mV 0.812 %,
         ``u_slice_5`` 3.85 mV 0.549 % / 4.81 mV 0.687 %
       | 7503f77 ``u_slice_1`` 4.52 mV 0.646 % / 5.65 mV 0.807 %,
         ``u_slice_5`` 3.78 mV 0.540 % / 4.72 mV 0.675 %
     - | c37e5ca ``u_slice_1`` 2.82 mV 0.402 % / 3.52 mV 0.503 %,
         ``u_slice_5`` 2.62 mV 0.374 % / 3.27 mV 0.467 %
       | 7503f77 ``u_slice_1`` 3.78 mV 0.540 % / 4.73 mV 0.675 %,
         ``u_slice_5`` 3.55 mV 0.507 % / 4.44 mV 0.634 %
     - none, the lowest of the eight, instance sums 1.350 % and 1.217 %
   * - top, fence, at its east edge
     - c37e5ca: ``clkbuf_leaf_66_core_clk`` (VDD), ``clkbuf_leaf_77_core_clk``
       (VSS). 7503f77: ``clkbuf_3_0__f_core_clk`` (BUFx12 at 58.48,
       145.53 um), ``clkbuf_leaf_42_core_clk`` and the ctl_clk delay chain
       (``ctl_clk_delay_*``, BUFx4) beside it
     - | c37e5ca 3.71 mV 0.530 % / 4.64 mV 0.663 %
       | 7503f77 6.96 mV 0.994 % / 8.69 mV 1.242 %
     - | c37e5ca 3.29 mV 0.471 % / 4.12 mV 0.588 %
       | 7503f77 6.47 mV 0.924 % / 8.08 mV 1.155 %
     - the top's worst point since the strip's M7 straps went to 21.6 um
       with two-column stacks (7196132). None needed, 0.81 points below
       1.8 % and 1.76 points below 3 % at 1.25x
   * - top, strip east of x = 75 um
     - c37e5ca: link output buffers (``output347``, ``output125``, BUFx4) on
       the strip's south edge. 7503f77: ``clkbuf_2_1_0_core_clk`` (VDD at
       252.45, 130.41 um), ``clkbuf_leaf_6_core_clk`` (VSS)
     - | c37e5ca 4.58 mV 0.654 % / 5.72 mV 0.817 %
       | 7503f77 3.12 mV 0.446 % / 3.90 mV 0.557 %
     - | c37e5ca 4.76 mV 0.679 % / 5.94 mV 0.849 %
       | 7503f77 3.63 mV 0.518 % / 4.54 mV 0.648 %
     - cleared by the link port buffers' move to the margin rows (1fc6fc6),
       1.28 points below 1.8 %
   * - top, margin rows (7503f77 only)
     - link port buffers, worst ``output348`` (VDD at 281.91, 1.35 um) and
       ``output141`` (VSS) in the south margin
     - | south 4.02 mV 0.574 % / 5.03 mV 0.718 %
       | north 3.48 mV 0.498 % / 4.35 mV 0.622 %
     - | south 4.23 mV 0.605 % / 5.29 mV 0.756 %
       | north 3.73 mV 0.533 % / 4.66 mV 0.666 %
     - M8 straps 0.96 um at 3 um (7503f77), so that both nets cross each
       margin. 1.20 points below 1.8 %
   * - top, within 6 um of the keep-out
     - link output buffers (c37e5ca), clock leaves ``clkbuf_leaf_2_core_clk``
       and ``clkbuf_leaf_3_core_clk`` (7503f77)
     - | c37e5ca 3.60 mV 0.514 % / 4.50 mV 0.642 %
       | 7503f77 2.93 mV 0.419 % / 3.66 mV 0.523 %
     - | c37e5ca 3.23 mV 0.462 % / 4.04 mV 0.577 %
       | 7503f77 3.17 mV 0.453 % / 3.97 mV 0.567 %
     - none, 1.35 points below 1.8 %

Timing around the hot spots is given by level, because no change was made for
a hot spot alone. The slice's figures change with the new placement and clock
tree of the narrower outline, and the top's with the margin rows and the
strip's straps.

=========================================== ======================== ========================
Figure (sign-off unless noted)              c37e5ca                  7503f77
=========================================== ======================== ========================
slice setup SS / hold FF                    +37.0 / +11.6 ps         +64.1 / +10.7 ps
slice worst hold path at FF                 ``u_cfg.committed`` to   ``g_lane[2]`` weight to
                                            a ``u_cfg`` register     ``u_weight_ram_0``
SRAM read paths, least setup SS             +326.7 ps                +293.4 ps
                                            (``u_cal_ram``)          (``u_pos_ram``)
SRAM inputs, hold FF                        +14.7 to +20.3 ps        +10.7 to +27.7 ps
west column SRAM clock pins, arrival SS     192.0, 188.8 ps          198.0, 198.5 ps
hold buffers, within 4.5 um of an SRAM      1,968, 311               1,967, 259
top setup SS / hold FF                      +36.2 / +12.5 ps         +78.2 / +10.0 ps
top worst setup path at SS                  ``scan_in[7]`` to        ``u_attitude``,
                                            ``u_slice_7``            ``operand_b[0]`` to
                                                                     ``part_low[31]``
top worst hold path at FF                   ``scan_in[8]`` to        ``scan_in[8]`` to
                                            ``u_axi_slave``          ``u_axi_slave``
                                            (``write_data[25]``)     (``s_axi_rdata[21]``)
=========================================== ======================== ========================

Slice: west column and the SRAM supply vias
-------------------------------------------

The two small SRAMs stand at the north end of the west column, and the core
M5 straps stop at the column, so the nearest core strap east of it is at
x = 12.18 um and the rows between the macro edge and that strap are fed
through their rails from the east only. The clock buffers of
``u_cal_ram`` and ``u_pos_ram`` stand in those rows, next to the macros'
pin edges, and carry the slice's worst drop in both runs. The buffers came
with commit 2273a80, which hung each SRAM's clock pins on a BUFx12 of their
own. They stand at the same sites in both layouts (8.75, 82.62 and 8.75,
94.77 um), because the outline narrowed on the east side. The east column's
buffers moved 0.432 um west with it.

The first sign-off found the drop at the SRAMs themselves, 0.669 / 0.768 %
with 0.12 um M5 straps over them (r04). Two changes cleared it. The straps
were widened to 0.216 um, which by the message of commit 2273a80 took the
slice to 0.55 / 0.53 % with the kit's SRAM power (2.7 mW a clock pin), and
the sign-off then read the SRAM views without internal power (a01f9a1), at
2 mW a macro, after which the slice read 0.432 / 0.406 %. The table in r04
puts both steps on the strap change.

Commit 370c7c2 rebuilt every M4-M5 supply via on the SRAM pins with one cut
and a 0.072 um M4 enclosure, 2,654 vias in the slice (the ``pdn:`` line of
the grid stage). That adds resistance between each SRAM's point and the M5
straps, and every SRAM point now reads 0.01 to 0.14 mV more:

=================================== ================= =================
Drop at virus load, VDD / VSS       c37e5ca           7503f77
=================================== ================= =================
worst point,                        3.02 / 2.84 mV    3.04 / 2.84 mV
``clkbuf_macro_u_cal_ram_u_macro``
``clkbuf_macro_u_pos_ram_u_macro``  2.90 / 2.73 mV    2.85 / 2.73 mV
``u_cal_ram`` point (model)         0.89 / 1.13 mV    1.00 / 1.21 mV
``u_pos_ram`` point (model)         0.69 / 1.17 mV    0.83 / 1.27 mV
``u_weight_ram_0`` point (model)    0.60 / 0.57 mV    0.62 / 0.59 mV
``u_weight_ram_1`` point (model)    0.60 / 0.56 mV    0.62 / 0.59 mV
``u_acc_rf_0``, ``u_acc_rf_1``      0.36, 0.38 /      0.38, 0.40 /
points (model)                      0.34, 0.35 mV     0.35, 0.37 mV
``u_track_ram`` point (model)       0.29 / 0.28 mV    0.30 / 0.29 mV
slice at virus load                 26.91 mW          26.97 mW
=================================== ================= =================

The 7503f77 layouts were also placed and routed anew, so the difference is
not the vias' alone. The worst point lies in the rows beside the macros and not on
them, so it moved by 0.02 mV. At 1.25 times the load the worst point reads
3.80 mV (0.543 %) and ``u_cal_ram``'s point 1.51 mV (VSS, 0.216 %).

The SRAM paths were timed on both sign-offs alike, and the right-hand column
slows the two west column buffers by 10% on late paths and speeds them by
10% on early paths:

================================== ============ ============ ==================
Path                               c37e5ca      7503f77      7503f77, clock
                                                             buffers ±10%
================================== ============ ============ ==================
``u_cal_ram`` read, setup SS       +326.7 ps    +298.1 ps    +293.6 ps
``u_pos_ram`` read, setup SS       +328.5 ps    +293.4 ps    +288.9 ps
into ``u_cal_ram``, hold FF        +17.4 ps     +24.0 ps     +21.6 ps
into ``u_pos_ram``, hold FF        +17.0 ps     +27.7 ps     +25.3 ps
SRAM clock pin arrival, SS         192.0,       198.0,       202.5,
                                   188.8 ps     198.5 ps     203.0 ps
================================== ============ ============ ==================

On c37e5ca the same sensitivity run read +322.2 and +324.1 ps for the reads
and +15.0 and +14.6 ps for the hold paths. The read paths still end at
``u_cfg.rb_data``. In 7503f77 the ``u_cal_ram`` read lost 28.6 ps: its clock
pin is reached 6.0 ps later through a new tree above the buffer
(``clkbuf_1_0__f_core_clk``, ``clkbuf_4_3__f_core_clk``), the read logic
from ``rd_out[13]`` to the register takes 28.9 ps more, 27.7 ps of it in an
AO221 and an AND5 stage that are RVT cells in 7503f77 and were LVT in
c37e5ca, and the required time comes 6.4 ps later, which gives some back.
The hold paths into the two SRAMs now start at ``u_cfg.request_wdata[7]`` and ``u_cfg.pos_addr[2]`` and gained
6.6 and 10.7 ps. The 10% bound was taken well above the 0.6% of the
0.63 V supply that 3.80 mV amounts to, and it is a sensitivity run, not a
timing at the dropped voltage.

Over all seven SRAMs, the read paths keep at least +293.4 ps at SS and the
paths into the SRAMs +10.7 to +27.7 ps at FF. The least of them,
``g_lane[2].u_lane.weight[0]`` into ``u_weight_ram_0`` (``wd_in[24]``), is
now the slice's worst hold path in sign-off. It was not timed at the dropped
voltage. The hold buffers within
4.5 um of an SRAM fell from 311 to 259 of 1,967.

Slice: lanes and east column
----------------------------

The lanes' worst point moved from the ``u_sweep`` rebuffers in the tile
x 50 to 60 um, y 30 to 40 um to a clock leaf at 20.14, 52.65 um, and fell by
0.14 mV on VDD and 0.19 mV on VSS. The east column's worst is now
``u_track_ram``'s clock buffer on both rails and fell by 0.48 and 0.40 mV.
Neither needed a change.

Top: slice centres and the M7 straps over the slices
----------------------------------------------------

The top's worst points over the slices are the eight slice centres, where
the analysis takes each slice's current. The grid of db124d1 was chosen on
trial layouts judged by the same analysis, with each slice at its first
run's 52 mW (r05):

======================================================= ======== ========
Top grid (r05, 52 mW a slice)                           VDD      VSS
======================================================= ======== ========
M8, M9 1.6 um at 21.6 um, one strap a bump              7.65 %   7.41 %
M8, M9 2 um at 6 um                                     3.24 %   3.16 %
and M7 at 5.4 um over the slices                        2.35 %   2.62 %
and M7 at 2.7 um over the slices                        2.01 %   1.80 %
and each bump on every strap under its pad              1.63 %   1.47 %
======================================================= ======== ========

The dense M7 serves the point sink. Trial m7-10.8 (see Trials) laid the M7
straps over the slices of the c37e5ca top at the strip's former 10.8 um
pitch. The 7503f77 top keeps 2.7 um over the slices:

======================================== ================ ================ ================
Figure                                   m7-10.8          c37e5ca          7503f77
======================================== ================ ================ ================
M7 over the slices                       10.8 um          2.7 um           2.7 um
top drop, VDD / VSS                      10.35 / 10.12 mV 5.93 / 5.33 mV   6.96 / 6.47 mV
                                         1.478 / 1.446 %  0.848 / 0.762 %  0.994 / 0.924 %
worst slice centre, VDD / VSS            10.35 / 10.12 mV 5.93 / 5.33 mV   6.01 / 5.80 mV
instance check, worst at 1.25x           2.388 %          1.600 %          1.616 %
                                         (``u_slice_0``)  (``u_slice_0``)  (``u_slice_3``)
top cells, worst at 1.25x                0.961 % (VSS)    0.849 % (VSS)    1.242 % (VDD)
M7 straps over a slice                   20               78               78
M7 tracks over a slice clear of straps   1,457 to 1,462   877 to 882       870 to 876
                                         of 1,660         of 1,660         of 1,654
M6-M7 vias onto the slice pins           3,360            12,936           12,936
M7-M8 vias, whole top                    3,844            12,738           24,822
                                         (2 um M8)        (2 um M8)        (0.96 um M8)
broadcast nets, wire                     672 nets,        773 nets,        624 nets,
                                         29,141 um        29,131 um        28,778 um
broadcast over the slices                none             none             none
link nets, wire                          654 nets,        675 nets,        576 nets,
                                         70,149 um        70,936 um        1,387 um
link on M7 over each slice               8,243 um on      8,243 um on      none
                                         72 tracks        72 tracks
M6 over the slices, either bus           none             none             none
M7 demand, last global route             not kept         129,619          9,257
setup SS / hold FF (flow report)         -0.1 / +11.7 ps  +38.1 / +11.7 ps +71.5 / +10.1 ps
======================================== ================ ================ ================

The broadcast (``bc_*``, ``sc_start``, ``rst_n`` from their launch registers
through the buffers to the slice pins) runs in the strip and the channels
and never over a slice, in all three layouts. Every link of the c37e5ca
layout crossed its slice twice on M7, up to its buffer in the strip and back
to the die edge, so each slice carried 72 link tracks. In 7503f77 each of
the 288 links runs from its slice pin to a port buffer in the margin row
beside it and on to its port, on M2 to M5 alone, 2.4 um a net. No link and
no broadcast net uses M6 or M7 over a slice, and the global route's M7
demand fell to 9,257. The M7 straps over the slices now carry no signal
tracks that any bus needs, and they stay at 2.7 um for the point sink.

In trial m7-10.8 the worst setup path was ``scan_in[7]`` to ``u_slice_7`` in
function mode and missed by 0.1 ps after the eco stage. The sparse grid
freed tracks that no bus used and gained no slack.

The broadcast and link figures count the nets from each slice's ``bc_*``,
``sc_start``, ``rst_n`` and ``link_*`` pins through buffers to the
launching register or the port. Wire length per layer, in um:

===== ========== ========== ========== ========== ========== ==========
Layer Broadcast                        Link
----- -------------------------------- --------------------------------
\     m7-10.8    c37e5ca    7503f77    m7-10.8    c37e5ca    7503f77
===== ========== ========== ========== ========== ========== ==========
M2    5,960      8,018      5,427      130        132        93
M3    5,053      5,317      3,950      189        210        389
M4    8,587      7,798      7,748      466        596        109
M5    3,245      3,413      3,349      374        403        796
M6    4,995      3,775      6,099      1,350      1,997      0
M7    1,300      810        2,206      67,640     67,598     0
===== ========== ========== ========== ========== ========== ==========

Top: slices beside the keep-out
-------------------------------

The two bump sites over the keep-out, at (125, 125) and (175, 125) um, are
left out, which takes the bumps nearest to the north edge of ``u_slice_1``.
The slices of the upper row have three bumps of each net over them and
those of the lower row two. The slices beside the keep-out still read the
lowest drops of the eight:

=========== ============ ============= ============= ==============
Instance    c37e5ca top  c37e5ca,      7503f77 top   7503f77,
            VDD / VSS    1.25x sum     VDD / VSS     1.25x sum
=========== ============ ============= ============= ==============
u_slice_0   5.93 / 4.27  1.600 %       5.98 / 4.92   1.611 %
u_slice_1   4.55 / 2.82  1.352 %       4.52 / 3.78   1.350 %
u_slice_2   5.59 / 3.28  1.538 %       5.40 / 3.80   1.507 %
u_slice_3   5.88 / 5.33  1.589 %       6.01 / 5.80   1.616 %
u_slice_4   5.60 / 4.29  1.541 %       5.68 / 5.02   1.557 %
u_slice_5   3.85 / 2.62  1.227 %       3.78 / 3.55   1.217 %
u_slice_6   5.07 / 3.33  1.445 %       4.80 / 3.98   1.401 %
u_slice_7   5.83 / 5.11  1.582 %       5.92 / 5.67   1.601 %
=========== ============ ============= ============= ==============

Drops are in mV at the virus load, and the sum is the worse rail of the
instance check. The VDD drops moved by 0.3 mV at most. Every VSS drop rose,
by 0.47 to 0.96 mV, and most beside the keep-out (0.96 mV at ``u_slice_1``,
0.93 mV at ``u_slice_5``), yet VDD stays the worse rail of every slice. The
cause was not isolated. Of the changes, the M8 grid (0.96 um at 3 um in
place of 2 um at 6 um, with about the same metal a micron and about as
many M8-M9 cuts) is the one on the path from the bumps to the slices'
points. The likely reason for the low drops beside the keep-out is
that the strip there holds the keep-out and no cells, so the grid carries
less of the top's own current, while the corner slices have the die edge on
two sides and read the highest. No change was needed.

Top: fence, strip and margin rows
---------------------------------

The top's own cells draw 2.4 mW (218.1 mW less eight slices at 26.97 mW),
against 3.0 mW in c37e5ca. Commit 7196132 spread the strip's M7 straps
from 10.8 to 21.6 um and cut the stacks from the rails to each strap pair
from seven columns of cuts to two, to free the fence's east-west tracks.
The strip straps of each net now stand at x = 7.07, 28.67, 50.27, 71.87 um
and on at 21.6 um (VDD), and the straps at 61.07 um (VDD) and 60.05 um
(VSS) that stood 2 um from the fence's east edge are gone. That edge now
holds the top's worst point, a BUFx12 of the core clock tree with a clock
leaf and the ctl_clk delay chain beside it, 8.6 um from the nearest VDD
strap:

================================== ======================= =======================
Top's own cells, VDD / VSS         c37e5ca                 7503f77
================================== ======================= =======================
worst, virus load                  4.58 / 4.76 mV          6.96 / 6.47 mV
                                   0.654 / 0.679 %         0.994 / 0.924 %
worst, 1.25x                       5.72 / 5.94 mV          8.69 / 8.08 mV
                                   0.817 / 0.849 %         1.242 / 1.155 %
where                              link output buffers,    ``clkbuf_3_0__f_core_clk``
                                   strip south edge        at the fence's east edge
fence's east edge, x 50 to 70 um,  3.47 / 2.55 mV          6.96 / 6.47 mV
y 140 to 160 um
fence, worst                       3.71 / 3.29 mV          6.96 / 6.47 mV
strip east of x = 75 um            4.58 / 4.76 mV          3.12 / 3.63 mV
margin rows, south / north         no rows                 4.02 / 4.23 mV,
                                                           3.48 / 3.73 mV
within 6 um of the keep-out        3.60 / 3.23 mV          2.93 / 3.17 mV
rail stacks, VIA23 a net           3,420 / 3,456,          1,920 / 1,938,
                                   seven cuts              two cuts
================================== ======================= =======================

The drop at the fence's east edge doubled, and the top's own cells now read
0.81 points below the top's 1.8 %, against 1.12 points in c37e5ca. It
needed no change. The rest of the strip lost its worst points, the link
output buffers, to the margin rows, and reads 1.5 and 1.1 mV less. The
margin rows' worst lies in the south margin among the link port buffers,
1.20 points below 1.8 %. There the rails reach the mesh through the strip
straps' stubs and M8, and the 0.96 um M8 straps at 3 um bring both nets over
every margin. A run with 2 um M8 straps at 6 um read 22.9% on VDD there
(record *Closure of both levels at the specification's outline*).

The fence's hot spot holds part of the core clock tree and the ctl_clk delay
chain that the eco stage trims against the core clock. The top's worst setup
path is clocked through ``clkbuf_3_0__f_core_clk`` on both its launch and its
capture side, a common part that the drop slows alike. The top's worst hold
path at FF (+10.0 ps) takes its capture clock through the ctl_clk delay
chain, so a slower chain takes from that slack. Neither was timed at the
dropped voltage.

Trials
------

Each trial is a layout made from the flow of commit 44e17f2 (the flow of
c37e5ca) with one setting changed, from the same synthesized netlists and,
at the top, the views of the c37e5ca slice. A trial with no setting changed
gave a DEF equal byte for byte to the c37e5ca DEF at each level, so the
c37e5ca sign-off stands as the other side of each comparison. A trial's drop
comes from the sign-off's ir check alone, on a copy of the level's
configuration pointing at the trial. Run alone (``--only ir``), that check
left every slice at 0 W even with the slice's report named, so the top's
copy names the 26.91 mW of the c37e5ca slice run (``macro_mw``). Trial timing
is the flow's own final report (setup at SS, hold at FF). No trial was made
on the flow of 7503f77. The trial layouts are not kept in the repository.

========== ===== ============================================= ==============================================
Trial      Level Setting changed                               Result
========== ===== ============================================= ==============================================
base       both  none                                          DEFs equal to those of c37e5ca
m7-10.8    top   ``slice_m7_strap`` pitch 2.7 to 10.8 um       top 1.478 / 1.446 %, instances 2.388 % at 1.25x
m5-0.12    slice ``macro_m5_strap`` width 0.216 to 0.12 um     worst point unchanged, 3.02 / 2.84 mV
========== ===== ============================================= ==============================================

Trial m5-0.12 took the M5 straps over the SRAMs back to 0.12 um at the
c37e5ca power. The wider straps halve the drop at the SRAMs' points and
leave the worst point where it is, because that point is fed through the
rails and not through the straps over the macros:

=================================== ================= =================
Figure                              M5 0.12 um        M5 0.216 um
                                    (m5-0.12)         (c37e5ca)
=================================== ================= =================
worst point, VDD / VSS              3.02 / 2.84 mV    3.02 / 2.84 mV
``u_cal_ram`` point (model)         1.95 / 2.10 mV    0.89 / 1.13 mV
``u_pos_ram`` point (model)         1.70 / 2.24 mV    0.69 / 1.17 mV
setup SS / hold FF (flow report)    +41.3 / +11.7 ps  +32.7 / +11.8 ps
``u_cal_ram`` read, setup SS        +313.3 ps         +322.7 ps
``u_pos_ram`` read, setup SS        +317.9 ps         +324.6 ps
into ``u_cal_ram``, hold FF         +18.8 ps          +18.8 ps
hold buffers                        1,947             1,968
hold buffers within 4.5 um of SRAMs 313               311
=================================== ================= =================

The path slacks in this table come from OpenSTA on each trial layout's own
extraction, so both columns are timed alike, and they differ from the
sign-off figures above.

Instance check
--------------

On the 7503f77 sign-off (``make ir-instances SIGNOFF_TOP=... SIGNOFF_SLICE=...
SLICE_LEF=...`` naming that run's folders and the slice's views):

.. code-block:: text

   ir instances: slice VDD worst 3.04 mV at clkbuf_macro_u_cal_ram_u_macro (9.18, 82.89) um over 56,297 pins
   ir instances: slice VSS worst 2.84 mV at clkbuf_macro_u_cal_ram_u_macro (9.18, 82.62) um over 56,297 pins
   instance   rail  rows  top mV slice mV  sum mV  x1.25 mV   share  verdict top's worst row
   u_slice_0  VDD      1    5.98     3.04    9.02     11.28  1.611%  within  u_slice_0 (57.00, 61.30)
   u_slice_0  VSS      1    4.92     2.84    7.77      9.71  1.387%  within  u_slice_0 (57.00, 60.91)
   u_slice_1  VDD      1    4.52     3.04    7.56      9.45  1.350%  within  u_slice_1 (170.86, 61.30)
   u_slice_1  VSS      1    3.78     2.84    6.63      8.28  1.183%  within  u_slice_1 (170.86, 60.91)
   u_slice_2  VDD      1    5.40     3.04    8.44     10.55  1.507%  within  u_slice_2 (284.66, 61.30)
   u_slice_2  VSS      1    3.80     2.84    6.64      8.30  1.186%  within  u_slice_2 (284.66, 60.91)
   u_slice_3  VDD      1    6.01     3.04    9.05     11.31  1.616%  within  u_slice_3 (398.52, 61.30)
   u_slice_3  VSS      1    5.80     2.84    8.65     10.81  1.544%  within  u_slice_3 (398.52, 60.91)
   u_slice_4  VDD      1    5.68     3.04    8.72     10.90  1.557%  within  u_slice_4 (57.00, 228.14)
   u_slice_4  VSS      1    5.02     2.84    7.86      9.83  1.404%  within  u_slice_4 (57.00, 228.53)
   u_slice_5  VDD      1    3.78     3.04    6.82      8.52  1.217%  within  u_slice_5 (170.86, 228.14)
   u_slice_5  VSS      1    3.55     2.84    6.39      7.99  1.142%  within  u_slice_5 (170.86, 228.53)
   u_slice_6  VDD      1    4.80     3.04    7.84      9.80  1.401%  within  u_slice_6 (284.66, 228.14)
   u_slice_6  VSS      1    3.98     2.84    6.82      8.53  1.218%  within  u_slice_6 (284.66, 228.53)
   u_slice_7  VDD      1    5.92     3.04    8.96     11.20  1.601%  within  u_slice_7 (398.52, 228.14)
   u_slice_7  VSS      1    5.67     2.84    8.52     10.64  1.521%  within  u_slice_7 (398.52, 228.53)
   top cells  VDD  88180    6.96        -    6.96      8.69  1.242%  within  clkbuf_3_0__f_core_clk (58.91, 145.53)
   top cells  VSS  88180    6.47        -    6.47      8.08  1.155%  within  clkbuf_3_0__f_core_clk (58.91, 145.80)
   ir instances: PASS, worst 1.616% of 0.7 V at u_slice_3 VDD at 1.25 times the virus load (limit 3%)

On the c37e5ca sign-off the same check read PASS, worst 1.600 % at
``u_slice_0`` VDD, and 0.849 % for the top's cells (VSS, ``output125``).
One row of the top lies inside each slice, its current sink, because the
top places no cell over a slice.

Not run
-------

- Timing at the dropped voltage. The ±10% derate of the west column's SRAM
  clock buffers stands in as a sensitivity run for the slice. Nothing stands
  in for the top's clock buffers and ctl_clk chain at the fence's east edge.
- A trial that isolates the one-cut SRAM supply vias or the strip's 21.6 um
  straps on otherwise equal layouts. The before and after figures above
  compare layouts that were also placed and routed anew.
- A trial of M7 at 10.8 um over the slices on the 7503f77 flow, and a new
  run of M7 at 5.4 um with the present grid.
- An analysis that spreads each slice's current over its pins, or each
  SRAM's over its supply pins. The point sinks stay the model's limit.
- Sign-off timing of the trials. Their timing is the flow's report and
  OpenSTA on their own extraction. Timing of the r05 grid trials was not
  recorded.
- DRC, LVS and the other sign-off checks on the trial layouts.
- The top's placement check, which gave no verdict in the 7503f77 sign-off
  (see above). Its figures in this record do not depend on it.
