Closure of both levels at the specification's outline
=====================================================

This pass took both levels from the first full pass (layouts of c37e5ca,
records r04 and r05) to the outline that 53% slice utilization gives, closed
the top's one open DRC rule, and made the top's routing converge. Each change
was judged on a top layout (about two minutes at 8 threads) and then in a
sign-off run of both levels. The layouts below are repeatable: the DEFs of a
run at 6 threads and one at 8 were equal byte for byte.

Outline and utilization
-----------------------

The growth factors were taken from the routed results, as routed cell area
over synthesized cell area: 1.235 for the slice (1.24 before) and 1.336 for
the fence (1.31 before). The slice core is then 103.68 x 110.16 um, one
0.432 um step narrower, and the top die follows from the slices.

======================== ==================== ==========================
Figure                   c37e5ca              this pass
======================== ==================== ==========================
slice die                106.272 x 114.480 um 105.840 x 114.480 um
slice die area           12,166 um2           12,117 um2 (goal 12,117)
slice routed utilization 52.7%                53.0%
top die                  457.488 x 289.440 um 455.760 x 289.440 um
top die area             132,418 um2          131,915 um2 (goal 131,916)
fence                    54.432 x 52.0 um     55.296 x 52.0 um
routed fence utilization 57.5%                55.8%
======================== ==================== ==========================

The floorplan check now holds a routed layout to 1 point of 53% and 56%, and
its failing case widens the slice's die by 6 um (50.2%) and the fence by 4 um
(52.2%). A placed layout keeps a 3-point window, because the placed slice
still lacks the clock tree and the repair and hold buffers (51.0% placed).

DRC rule M4.W.3
---------------

M4.W.3 forbids an M4 height that is an even multiple of the 24 nm minimum.
The kit's SRAM supply pins are 0.096 um tall and the SRAMs have no layout, so
the M4 enclosure of every M4-M5 supply via on them stood alone in the GDS at
that height. The power-grid script now finds those vias by query (block vias
whose M4 lies inside a supply pin of a block) and rebuilds each with one cut
and an M4 enclosure of 0.072 um, on the 24 nm grid from the pin's lower edge,
so the spacing to the signal pin accesses can only grow. Read from each
level's database after the grid stage (``pdn:`` line of the log):

========= ======================== ========================
Level     M4 height of M4-M5 vias  M4 height after
========= ======================== ========================
bws_slice 2,654 at 0.096 um (SRAM  2,654 at 0.072 um; 6,136
          pins), 6,136 at 0.024 um at 0.024 um
bws_top   no SRAM pins; 3,858 at   unchanged
          0.024 um (rail stacks)
========= ======================== ========================

The top's sign-off then read no M4.W.3 marker in its 267 sampled windows
(6,886 before) and reported the pending row as one under which nothing
fails, so the row was removed. The slice's static drop on VDD read 0.432%
before, 0.465% in the first sign-off with single-cut vias, and 0.434% in
the final one, whose placement differs.

Routing convergence at the top
------------------------------

The c37e5ca top ended its first global route with 4 overflowed edges and the
one after repair with 7, and one earlier trial needed a second detailed-route
call. The causes were found from the congestion reports, the placed cells
and the sign-off runs, one after the other.

#. The links of every slice had port buffers in the strip, the only place
   the top had rows, so each link ran from its slice's edge across the slice
   on M7 to the strip and back to its port: 72 M7 tracks a slice, and M7
   demand of 129,619 in the global route. Leaving the links unbuffered
   failed sign-off's port-buffer check (288 ports), and hold repair put
   buffers on them in the strip again. The top's rows now reach 0.54 um from
   the north and south die edges, and all 288 link port buffers stand
   between their slice and their port. M7 demand fell below 10,000.
#. The margin rows' rails reach the mesh through stubs of the strip's M7
   straps that end at the slices, and only M8 crosses the stubs. With M8
   straps of 2 um at 6 um one net had no M8 over the south margin, and a
   sign-off run read 22.9% of drop on VDD there. The M8 straps are now
   0.96 um at a 3 um pitch (under the 1 um at which M8 spacing doubles), so
   both nets cross every margin.
#. Stacked from the south core edge, the upper row's link pins lay 10 nm
   inside a global routing cell wholly over the slice, where no layer has
   room, and each of their routes counted as overflow. The slice rows are
   now centred in the die height, and the slices' link pins and the top's
   link ports keep clear of the top's M7 strap columns over the slices.
#. The stacks from the strip's rails to each M7 strap pair take horizontal
   tracks in their column, and the fence's east-west wiring overflowed there:
   the overflowed edges followed the straps when they were moved (x = 38 um
   at an offset of 2.0 um, x = 43 um at 7.4 um) and piled up at the fence's
   east edge when the straps stood at the fence's edges (41 edges). The
   strip's straps were spread to 21.6 um and the stacks cut to two columns
   of cuts. With the margin rows the column at 27.65 um overflowed again (10
   edges). The detailed router, which sees the stacks' real 24 to 54 nm
   pads, routed every trial clean in one call, so the top's global-route
   reserve on M2 to M7 was lowered from 0.25 to 0.10.
#. The west edge's port buffers joined no region, so the placer put them in
   the nearest rows outside the fence, some in the south margin 116 um from
   their ports, and ``scan_in[0]`` into ``u_slice_0`` missed setup by
   33.6 ps in the flow's report. They now join the fence.
#. The tree builder then left ``u_slice_0`` and ``u_slice_4``, the slices
   next to the clock port, about 50 ps early against the other six, which
   broke the 30 ps bound on the port registers in flat timing (45.6 ps from
   the mean at SS). Balancing the slices' pins on estimated wires at the
   tree stage went wrong both ways (to the latest pin: all slices 100 ps
   late; to the median: four slices 45 to 58 ps late), because the estimates
   did not show which pins were early. The eco stage now judges the pins on
   the extracted wires and gives a pin that is early against the slices'
   median one BUFx2 for every 14 ps of its lead: 4 on ``u_slice_0`` (52.3 ps
   early) and 3 on ``u_slice_4`` (42.5 ps).

====================================== ========= =================== ======== ===============
Top layout                             overflow, overflow,           detailed flow setup SS /
                                       first GR  after repair routes          hold FF (ps)
====================================== ========= =================== ======== ===============
c37e5ca                                4         7                   1        +38.1 / +11.7
links unbuffered                       1         5                   1        +24.0 / +13.4
slice rows centred                     1         8                   1        +97.4 / +13.8
M2, M3 reserve 0.45, 0.35              3         40                  1        +92.7 / +13.1
two-column stacks                      0         5                   1        +80.7 / +13.6
link nets kept from repair             2         25                  1        +98.8 / +14.1
strip straps at 21.6 um                0         0                   1        +59.4 / +12.5
margin rows, link buffers restored     4         10                  1        +12.0 / +13.8
M4 to M7 reserve 0.15                  0         5                   1        not taken on
straps at the fence's edges            1         41                  1        -44.9 / +13.0
reserve 0.10                           0         0                   1        +10.5 / +12.3
links in the strip again, pins clear 0           2                   1        +29.3 / +13.6
margin rows, M8 at 3 um                0         0                   1        -33.6 / +13.6
west port buffers in the fence         0         0                   1        +71.5 / +10.3
slice pins balanced at the tree        0         0                   1        +65.6 / +12.8
slice pins balanced at eco (final)     0         0                   1        +71.5 / +10.1
====================================== ========= =================== ======== ===============

The slice's global route ended with no overflow before and after, and its
detailed route took one call, in c37e5ca and in this pass.

The ctl_clk delay chain
-----------------------

The route stage matches ctl_clk to the top's core_clk registers on global
routes. On the first layout of this pass, flat timing on sign-off's
extraction put ctl_clk 63.7 ps late at SS and 19.8 ps at FF (bound 30 ps),
and 43.0 ps at SS on the flow's own extraction of the final layout. The
global routes read the core tree slower than the extracted wires. The eco
stage now trims the chain again on the extracted wires: one of eleven
buffers came out, and the flow's extraction then read +18.9 ps at SS and
-0.9 ps at FF.

Flat timing in shift
--------------------

The levels' shift SDC holds ``test_mode`` at 1, and the timer then passes no
rising edge through a clock gate (``report_edges`` shows the gate's arc
disabled by the constant), so every register behind a gate goes untimed. The
flat check now moves the case analysis from the port to every load of the
``test_mode`` tree except the gates' test enables. In these netlists
``test_mode`` reaches nothing but the 486 test enables, so no pin is held,
and the test enables are timed as a held input for setup alone. On the
c37e5ca layouts, flat shift at SS timed 96,689 setup endpoints in this way
(96,203 in func) against 44,673 with ``test_mode`` held at the port. Listed
as a weakness: the test enables' setup is timed from the port and their
hold is cut.

The clean make signoff
----------------------

``make signoff`` ran once on a fresh clone of commit 7503f77 with its build
folder linked to a new, empty folder, at 8 threads and 6 sign-off jobs
(``SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``). Its excerpt
is ``runs/r06_make_signoff.txt``.

============================ ====================== ======================
Figure                       bws_slice              bws_top
============================ ====================== ======================
verdict                      SIGNOFF PASS, 28       28 passed, placement
                             checks                 gave no verdict
setup, func, SS / FF         +64.1 / +319.1 ps      +78.2 / +274.8 ps
hold, func, SS / FF          +33.6 / +10.7 ps       +34.6 / +10.0 ps
setup, shift, SS / FF        +7744.2 / +7864.7 ps   +930.2 / +964.6 ps
hold, shift, FF              +10.7 ps               +10.0 ps
IR drop VDD / VSS            0.434% / 0.406%        0.994% / 0.924%
router violations, drc       0, 0 (36 windows)      0, 0 (267 windows)
SLVT share                   7.1%                   8.8%
utilization                  53.0%                  fence 55.8%
power at virus load          26.97 mW               218.15 mW
cells, synthesis / routed    19,593 / 23,014        6,878 / 11,780
============================ ====================== ======================

Flat timing across both levels passed in both modes: setup +58.4 ps at SS
and hold +10.0 ps at FF in func, +930.2 and +10.0 ps in shift. ctl_clk came
out +1.9 ps (SS) and +4.5 ps (FF) from the top's core_clk registers, and
every port register within 26.2 ps (SS) and 28.4 ps (FF) of their mean
(bound 30 ps). The static drop of every slice instance at 1.25 times the
virus load is at most 1.616% (``u_slice_3``, VDD; limit 3%).

The top's placement/legal item failed because sign-off's
``check_placement`` stopped with an internal error
(``vector::_M_range_check: __n (which is 547) >= this->size() (which is
205)``) on rows that stand in the strip and in both margins with none over
the slices; the same command passed on the c37e5ca top, whose rows stood in
the strip alone. It is listed in ``signoff/pending`` as a fault of the
tool, and the flow's own ``check_placement`` on the routed DEF stands in
(``make check-placement-bws_top``: 88,188 instances legal on 352 rows),
with a failing case that moves one port buffer onto another.

What was not run
----------------

The worst-path generator (``make worst-paths``) was seen to fail on a wrong
view hash, a changed sign-off figure, a port group without a path and a
shift SDC without ``test_mode``, in one-off runs that are not kept as
failing cases.
