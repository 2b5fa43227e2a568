Two-lane derivative: first synthesis and outlines
=================================================

The two-lane derivative is the block's RTL with ``LANES = 2`` in every
slice, built from the design descriptions ``bws_slice_2lane`` and
``bws_top_2lane``, which define ``BWS_LANES`` as 2. This record gives its
first synthesis at 909 ps, the outlines that follow from it by the
specification's method, and what the first runs of the benches found.

Four-lane netlist unchanged
---------------------------

The define sets the default of ``LANES``, so the four-lane design
description builds what it built before. On commit 1f77443, ``make
synth-slice THREADS=8`` wrote a netlist that equals, byte for byte, the
one of release 2.2's clean run (commit c1ad63e, record r17): 19,036 cells,
4,929 of them registers. ``make eq-slice-release REF_COMMIT=8f29b22``
proved it equal to release 2.2's RTL::

    [eqcheck] Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 7
    eqcheck_job: bws_slice bws_slice.v exit 0 (0 passes) in .../bws_slice/eq_release_8f29b22

The top's netlist (``make synth-top-2lane``) equals the four-lane top's too,
since the slice is a black box there. With the layout scripts of commit
e71b830, ``make gds-slice abstract-slice gds-top THREADS=8`` wrote routed
DEF and Verilog of both four-lane levels that equal those of release 2.2's
clean run byte for byte.

Synthesis at 909 ps
-------------------

Both runs are ``make synth-slice synth-slice-2lane THREADS=8`` on commit
1f77443. The worst path is the synthesis report's, with ideal clocks and
wires by fan-out, before any repair, and the layout estimate is the
synthesis tool's own figure for the path after layout.

============================== ================== ==================
Figure                         ``bws_slice``      ``bws_slice_2lane``
============================== ================== ==================
cells                          19,036             13,817
registers                      4,929              4,132
standard cells (floorplan)     3,036.8 um2        2,296.8 um2
SRAMs (floorplan, LEF)         2,109.8 um2        2,109.8 um2
SLVT share                     10.9%              9.0%
clock gates kept               59                 53
worst slack, ideal clock       -52.1 ps           -50.3 ps
total negative slack           -968.4 ps          -445.0 ps
layout estimate                met by 1 ps        met by 4 ps
============================== ================== ==================

The worst two-lane path runs from ``g_lane[0].u_lane.element_2[19]`` to
``g_lane[0].u_lane.u_high[34]``, the lane's first product stage, as in the
four-lane slice. The layout estimate's worst path is
``g_lane[1].u_lane.v_low[4]`` to ``g_lane[1].u_lane.v_term[31]`` (arrival
843.6 ps, needed 847.7 ps). The two-lane slice has 5,219 fewer cells and
797 fewer registers: two lanes of about 2,600 cells and 411 registers each,
less the 24 bits of ``weight_prev`` and the one-bit wider issue index that
only the derivative builds. The lock's cell limit of 30,000 is twice the
two-lane synthesis of record r01.

Outlines
--------

The slice's core is 110.16 um tall, set by the west column of SRAMs (108.1
um with their gaps, snapped to the row pair), and its width gives 53% for
the synthesized cells grown by 1.213 and the SRAMs. The top is four slices
wide, with 8 um channels and 4.05 um margins, and its fence is sized at 56%.
``make floorplan-slice-2lane`` and ``make floorplan-top-2lane`` wrote::

    floorplan: cells 2296.8 um2, macros 2109.8 um2
    floorplan: core height raised from 96.11 to 108.11 um by the west column
    floorplan: die 86.400 x 114.480 um
    floorplan: die 378.000 x 289.440 um
    floorplan: fence 54.000 x 52.000 um at the west end of the strip
    pdn: 23 VDD and 24 VSS bumps, 1 sites left out over the keep-out

================= ======================= ======================= ===========
Figure            Four-lane               Two-lane                Limit
================= ======================= ======================= ===========
slice die         101.520 x 114.480 um    86.400 x 114.480 um
slice die area    11,622 um2              9,891 um2               10,700 um2
slice core        99.360 x 110.160 um     84.240 x 110.160 um
top die           438.480 x 289.440 um    378.000 x 289.440 um
top die area      126,914 um2             109,408 um2             117,600 um2
keep-out, x       116.2 to 176.2 um       96.0 to 156.0 um
fence             54.000 x 52.000 um      54.000 x 52.000 um
bumps             26 VDD, 26 VSS          23 VDD, 24 VSS
================= ======================= ======================= ===========

Neither die exceeds its limit at 53% and 56%, so the derivative goes on
with these outlines.

First layout of the outlines
----------------------------

The outlines were taken through the flow on commit 1f77443 (``make
abstract-slice-2lane gds-slice-2lane`` and ``make gds-top-2lane``, 8
threads). The slice routed with +66.7 ps of setup at SS and +15.0 ps of hold
at FF in the layout tool's final report. The top stopped in placement::

    [WARNING DPL-0004] Placed in rows check failed (150).
    [WARNING DPL-9532] 150 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_459_west_Right_5750.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The keep-out's west edge (x 96.0 um) lies 2.5 um inside the first channel
(x 90.48 to 98.50 um), where the four-lane top's keep-out started 2.5 um
east of its first channel. The strip's rows are split at the keep-out, so the west half of
each ends inside the channel with its endcap, and the blockage that keeps
cells out of the channel's rows covered those endcaps. Commit 1d658ed
leaves the height of such rows out of the blockage. The four-lane top has
no such row, and its layout did not change. The top then routed with
+77.0 ps of setup and +15.6 ps of hold. The same layout showed that the
first channel's M7 strap pair stops at the keep-out's edges, which the
review's finding T1 covers.

Flat timing across the levels of that layout (``make flat-timing
PRODUCT=2lane`` on the trial sign-off outputs) failed at SS in function
mode::

    skew slow func: u_slice_1 122 registers, 413.1 to 442.5 ps, mean 424.3 ps
    skew slow func: u_slice_2 122 registers, 381.1 to 410.4 ps, mean 392.2 ps
    skew slow func: 36.0 ps at most from the mean over 1312 port registers (bound 25 ps), spread 62.8 ps, ...
    skew slow func: miss: a port register's clock arrives 36.0 ps from the mean, over 25 ps

The clock pins of slices 1 and 5, which stand 7 um east of the keep-out,
came 22 ps late against the other six at SS (253.8 and 254.8 ps against
226.2 to 232.7 ps), and the other six lay within 7 ps of the pins' median.
The routed eco delays only pins more than 10 ps early against that median,
so it added nothing. In the four-lane top the early pins were the outliers,
and the median served. Commit 1637ed7 lets a top judge its pins against the
latest one (``block_clock_reference``), and the two-lane top does: each of
the other six pins then took one BUFx2, the pins lay within 9.6 ps (245.2
to 254.8 ps), and flat timing on the flow's own extraction read 22.4 ps
from the mean (bound 25), with ``ctl_clk`` 6.1 ps after the top's
``core_clk`` registers. The four-lane layouts did not change.

The floorplan check of the routed slice failed on its spare gates::

    check: 165 spare cells in 15 groups, 1.06 % of 15628 cells
      spare cells are 1.06 % of the cells, not under 1 %

The cover puts a group wherever it reaches the most registers not yet
served within 18 um, counting registers in 2 um bins. The two-lane slice
has a third fewer cells, but its interpolator and link serializers are as
spread as before, so 15 groups served 2,616 registers. A pass that dropped
any group whose registers the others reach found none to drop in either
slice. Bins of 1 um put the same 18 um reach closer to the registers:
13 groups, 143 cells, 0.92% of 15,599 cells, with every such register
within 18.4 um of a group. Commit d6f825f sets them for the two-lane slice
alone, so that the four-lane slice keeps its released placement. With the
new slice the top's tree builder placed the slice pins within 5 ps of each
other, and the routed eco delayed only ``u_slice_0`` (20.8 ps early against
the latest pin). Flat timing on sign-off's extraction of those layouts
read the port registers 21.5 ps (SS) and 16.3 ps (FF) from their mean.

The slice's sign-off on that first layout (``signoff run
signoff/bws_slice_2lane.toml -j 6``) passed every check but ``record``,
which has no row before a ``--record`` run: 21.92 mW at the virus load
(goal 23.5), setup +70.4 ps at SS, hold +13.9 ps at FF, 13,804 cells, and
mutants with the survivors 6 (a history gate's clock inverted at another
gate) and 92 (``u_cfg.pos_ce`` stuck at 1).

Top bench at two lanes
----------------------

``signoff run signoff/bws_top_2lane.toml --only design,bench`` failed six
of the seven runs of the locked top testbench. Each run that streams
weights fails on its first read of a slice's ``INFO``::

    ERROR cycle 37: read of 8c8c returned 00000002, expected 00000004 (mask ffffffff)

The bench reads ``INFO`` through its checking read task, which compares
the data with the model before the bench sets the model's lane count from
that same data. The model's default is four. Apart from that line, the
workload, virus, axi, strobes and resets runs had no error (workload:
49,152 link weights compared, slot latency 6, refresh 264, frame 192). The
handover run had ten more errors from cycle 15,966, on link byte values::

    ERROR cycle 15966: link 21 byte 52 is 3f, expected 4f (mask ff)
    ERROR cycle 16078: link 0 byte 164 is 31, expected 30 (mask ff)

The run writes ``ATT_CLR`` at edge 150 of its slot 15, and its comment
says the clears land after that slot's take. That holds at four lanes,
where the take is at S+137, and not at two, where it is at S+265, so the
design restarts the attitude sums one slot earlier than the model. A copy
of the bench with the clear at edge 275 at two lanes gave no link error,
and the same copy at four lanes passed. The design behaves as the
specification and the interface document say in both cases.

The benches are locked and stay as they are, so the derivative's top
cannot pass ``bench``, ``gatesim``, ``coverage`` or ``mutants`` in
sign-off. Its ``power`` and ``ir`` checks run the virus test on the final
netlist and stop at the same read, and with no bench run passing the run
measures none of its goals' figures. Those items stand in ``tb/pending``,
which the locked list allows while the benches are locked. The own check ``make
bench-top-2lane`` runs all seven runs on a copy with the two places
patched (``tests/cases/top_bench_2lane.patch``), on the RTL and, with
``make bench-top-2lane-netlist``, on the routed netlists. All seven pass on
the RTL. ``tests/cases/top_bench_2lane_four_lane_clear.sh`` applies the
patch without the clear's hunk and sees the handover run alone fail::

    FAIL rtl +test=handover (...): ERROR cycle 16340: link 3 byte 10 is de, expected ee (mask ff)
    top bench 2lane: FAIL on rtl, 6 passed, 1 failed

Power and drop of the two-lane top
----------------------------------

Power and drop of the derivative's top come from the project's own runs
instead. ``make power-top-2lane`` runs the patched bench's virus test on
the routed top and slice netlists in the simulator, dumps the 128 cycles
from the bench's ``virus_from_ns``, and has the layout tool report the
top's own cells at the typical corner. The block adds eight slices at their
sign-off figure. ``make ir-top-2lane`` solves the top's grid in the layout
tool with the bumps' pins as sources, each slice instance at its sign-off
power and the top's cells at the window's activity, and holds each rail to
1.8%. On the first routed top (layout scripts of commit 1d658ed), with the
scripts of commit 0c3530f and the slices at the trial sign-off's 21.920
mW::

    block power: 8 slices at 21.920 mW (...) and the top's own cells at 2.651 mW make 178.009 mW against 192.0 mW: PASS
    ir: VDD 23 bumps in 63 pin shapes, slices at 21.920 mW each, worst drop 9.760 mV, 1.394 % of 0.70 V against 1.80 %: PASS
    ir: VSS 24 bumps in 69 pin shapes, slices at 21.920 mW each, worst drop 9.410 mV, 1.344 % of 0.70 V against 1.80 %: PASS

The same runs on the four-lane top, whose bench passes as locked, show how
far they lie from sign-off's own figures on the layout that sign-off
judged in release 2.2:

============================= ============= ===========
Figure, four-lane top         Sign-off      Own run
============================= ============= ===========
top's own cells               2.735 mW      2.811 mW
static drop, VDD              0.928%        0.886%
static drop, VSS              0.810%        0.864%
============================= ============= ===========

The own power reads 2.8% above sign-off's, as the layout tool did on the
slice in record r17, and the drops lie within 0.06 points of it.
