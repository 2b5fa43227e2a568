Trial placement of both levels
==============================

The slice was placed first (``make place-slice``), then the top with the
slice's abstract (``make place-top``). Both placements include the scan
flop swap, the clock gates, 5% OCV and the clock uncertainty, with ideal
clocks and no clock tree. Slack is at the slow corner with placement
parasitics (``make report-modes-bws_slice report-modes-bws_top``).

=================== =========== =========== ======== ======== ==========================
Level, mode         core_clk    ctl_clk     TNS      Hold     Placed size
=================== =========== =========== ======== ======== ==========================
slice, func         +50.3 ps                0        n/a      108.4 x 110.2 um, 52.8%
slice, shift        +7780 ps                0        n/a
top, func           +34.6 ps    +560.9 ps   0        n/a      466.1 x 280.8 um, fence 56.9%
top, shift          +7814 ps    +7776 ps    0        n/a
=================== =========== =========== ======== ======== ==========================

Both levels are within the placed target (WNS at least -50 ps on
``core_clk`` and -100 ps on ``ctl_clk``). Hold is not judged before the
clock tree. A global route of the placed slice, as an assessment outside
the flow, ended with no overflow, 16.5% of the routing resources used and
+48.8 ps of setup slack. The top was not routed.

The slice's west column of memories needs 107.9 um of core height, so the
outline is set by that column and the width gives 53% utilization. The
5,459 scan flops each have their scan input tied low by a TIELO cell until
the chains are stitched, which adds about 470 um2 (8% of the cell area) to
this placement. The slice outline will be reset from the stitched
placement.

The top die follows from the slice's LEF: four slices, three 8 um channels
and two 4.05 um margins wide, two slices, the 52 um strip and the margins
high. The PLL keep-out is centred at a third of the die width.

The placement stage was seen to stop on each of its four faults: an
unconstrained endpoint, an SDC name that matches nothing, two overlapping
weight memories and an unconnected supply pin. The floorplan check
(``make check-floorplan-slice``) fails on a weight memory turned to R180
(``tests/cases/check_floorplan_turned_macro.sh``).

Open: no clock tree, routing or hold repair; the slice's timing views are
those of the placed slice without clock latency, so hold at the top is not
yet meaningful.

Figures are from commit c9ace66.
