Release 2.3: the two-lane derivative beside the four-lane block
================================================================

Release 2.3 builds two products from one tree: release 2.2's four-lane
block (``bws_slice``, ``bws_top``) and a two-lane derivative
(``bws_slice_2lane``, ``bws_top_2lane``) for a lower-cost terminal, whose
slices refresh in 264 cycles instead of 136 (specification, section
Two-lane derivative). Every figure below is from one clean ``make
signoff`` of commit d6f825f: a fresh clone with an empty build folder under
``/var/cache``, the lock beside it, ``THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS_2LANE=--record``, 72 min 16 s wall on an otherwise idle
machine, ending ``signoff: 40 passed, 0 failed``. ``runs/r19_make_signoff.txt``
holds its result lines, and ``runs/r19_signoff_bws_slice_2lane.txt`` and
``runs/r19_signoff_bws_top_2lane.txt`` excerpts of the derivative's two
sign-off runs. Record r18 gives the derivative's first synthesis, its
outlines and the faults that its first layout showed.

==================== ========================= ==================================
Configuration        Verdict                   Checks
==================== ========================= ==================================
``bws_slice``        SIGNOFF PASS              29 passed, record within 2%
``bws_top``          SIGNOFF PASS              30 passed, record within 2%
``bws_slice_2lane``  SIGNOFF PASS              28 passed, record written
``bws_top_2lane``    SIGNOFF OPEN              22 passed, 7 open: bench,
                                               coverage, mutants, gatesim,
                                               power, ir, goals
==================== ========================= ==================================

The four-lane block's routed DEF and Verilog of both levels equal those of
release 2.2's clean run (record r17) byte for byte, and every figure of its
two sign-off runs equals r17's, so its record check compared them with
release 2.2's rows and passed. The derivative's top stays open because the
locked top testbench cannot run at two lanes (record r18, section Top bench
at two lanes). Its open items stand in ``tb/pending``, each with the own
check that stands in for it, and those checks passed in the same run.

The two products
----------------

Sign-off figures unless the row says otherwise. The derivative top's power
and drop come from the own runs ``make power-top-2lane`` and ``make
ir-top-2lane`` (record r18 compares them with sign-off on the four-lane
top). Timing is sign-off's at each corner with its extraction, 5% OCV and
the locked uncertainties.

============================== ============================ ============================
Figure                         Four-lane                    Two-lane
============================== ============================ ============================
cells at synthesis, slice      19,036                       13,817
registers, slice / top         4,929 / 2,400                4,132 / 2,400
routed cells, slice / top      21,275 / 11,443              15,599 / 10,872
cell area, slice / top         3,617.8 / 1,803.9 um2        2,781.7 / 1,756.9 um2
slice die                      101.520 x 114.480 um,        86.400 x 114.480 um,
                               11,622 um2 (limit 12,117)    9,891 um2 (limit 10,700)
top die                        438.480 x 289.440 um,        378.000 x 289.440 um,
                               126,914 um2 (limit 131,916)  109,408 um2 (limit 117,600)
utilization, slice / fence     52.7% / 56.1%                53.1% / 55.4%
slice power (goal)             26.550 mW (27.15)            22.030 mW (23.5)
slice SRAMs                    14.117 mW                    14.077 mW
slice sequential / clock /     5.104 / 1.831 / 5.498 mW     3.293 / 1.402 / 3.258 mW
combinational
slice internal / switching /   7.263 / 5.254 / 0.033 mW     4.653 / 3.358 / 0.019 mW
leakage
top's own cells                2.735 mW (own run 2.811)     own run 2.658 mW
top sequential / clock /       0.988 / 1.016 / 0.731 mW     own run 0.986 / 0.917 /
combinational                                               0.755 mW
block power (goal)             215.134 mW (219.9)           own run 178.900 mW (192.0)
setup, func, SS                slice +65.8, top +58.6 ps    slice +70.5, top +57.8 ps
setup, func, FF                slice +220.2, top +234.6 ps  slice +213.2, top +244.4 ps
hold, func, SS                 slice +33.3, top +33.9 ps    slice +34.1, top +31.0 ps
hold, func, FF                 slice +14.2, top +14.8 ps    slice +13.7, top +14.8 ps
setup, shift, SS / FF          slice +7741.6 / +7861.2,     slice +7723.4 / +7854.2,
                               top +836.8 / +873.5 ps       top +841.8 / +875.3 ps
flat, func                     setup +65.8 ps (SS),         setup +70.5 ps (SS),
                               hold +14.2 ps (FF)           hold +13.7 ps (FF)
flat, shift                    setup +836.8 ps (SS),        setup +841.8 ps (SS),
                               hold +14.2 ps (FF)           hold +13.7 ps (FF)
port registers from mean       21.6 ps SS, 11.6 ps FF       21.5 ps SS, 16.3 ps FF
ctl_clk gap                    +5.5 ps SS, -1.1 ps FF       -9.2 ps SS, +4.4 ps FF
clock slew, slice / top        28.9 / 28.7 ps               27.8 / 28.3 ps
IR, slice VDD / VSS (0.6%)     0.516% / 0.501%              0.429% / 0.427%
IR, top VDD / VSS (1.8%)       0.928% / 0.810%              own run 1.219% / 0.927%
worst instance at 1.25x (3%)   1.681% (``u_slice_0`` VDD)   1.523% (top cells VDD);
                                                            slices 0.986% (``u_slice_0``
                                                            VSS)
SLVT, slice / top (35%)        11.7% / 9.8%                 8.2% / 9.8%
spares, slice                  198 in 18 groups, 0.93%,     143 in 13 groups, 0.92%,
                               18.6 um                      18.4 um
spares, top                    66 in 6 groups, 0.58%,       77 in 7 groups, 0.71%,
                               18.9 um                      17.4 um
wire, slice / top              130,906 / 148,055 um         102,036 / 132,416 um
hold buffers, slice / top      627 / 856                    461 / 447
scan chains, slice / top       1,232 to 1,233 / 5,207 to    1,033 / 4,410 to 4,411,
                               5,208, ``ctl_clk`` 169       ``ctl_clk`` 169
slot latency, frame, refresh   6, 192, 136 cycles           6, 192, 264 cycles (top from
                                                            the patched bench)
coverage, line / branch        slice 100 / 100%, top        slice 99.2 / 99.0%, top not
                               99.61 / 99.55%               run
mutants, all / control         slice 96.7 / 95%, top        slice 96.7 / 95%, top not
                               93.3 / 90%                   run
============================== ============================ ============================

Hold buffers are those that ``make hold-buffers`` classes in each level's
signed-off database. Every global route ended with no edge short of tracks
(the flow does not let the router accept overflow), each detailed route
with no violation, and sign-off's DRC, LVS and routing checks passed at all
four levels with no violation. The routed tops' final congestion tables
count one track at an M6 edge (the four-lane top two), which the router's
own overflow count does not.

Worst paths of the derivative
-----------------------------

========================= =========== ==========================================================
Level, check              Slack       Path
========================= =========== ==========================================================
slice, setup func SS      +70.5 ps    ``g_lane[1].u_lane.element_2[10]`` to ``g_lane[1].u_lane.u_low[34]``
slice, setup func FF      +213.2 ps   ``rst_n`` to ``bc_valid_q``
slice, hold func SS       +34.1 ps    ``u_sweep.operand_u[16]`` to ``u_sweep.operand_u[26]`` SI
slice, hold func FF       +13.7 ps    ``g_lane[1].u_lane.weight[2]`` to weight SRAM 0 ``wd_in[38]``
slice, setup shift SS     +7723.4 ps  ``rst_n`` to ``bc_valid_q``
top, setup func SS        +57.8 ps    ``scan_in[3]`` to ``u_slice_3/scan_in[0]``
top, setup func FF        +244.4 ps   ``scan_in[7]`` to ``u_slice_7/scan_in[0]``
top, hold func SS         +31.0 ps    ``u_attitude.operand_b[2]`` to ``u_slot_seq.status[1]`` SI
top, hold func FF         +14.8 ps    ``u_attitude.operand_b[5]`` to ``u_attitude.operand_b[6]`` SI
top, setup shift SS       +841.8 ps   ``core_rst_n`` to ``u_ctl_bridge.u_sync_core_rst.stage``
========================= =========== ==========================================================

Hold in shift equals hold in function mode at both levels. The slice's
worst setup path is the lane's first product stage, as in the four-lane
slice, and its worst hold path at FF is one of the paths that only
``LANES = 2`` builds: the second lane's weight straight into the weight
SRAM, which the flow's hold margin of 15 ps left at +13.7 ps after
extraction. In flat timing across the levels the paths that cross the slice
boundary have +78.4 ps of setup at SS or more (the scan inputs; the
broadcast +151.7 ps, ``sc_start`` +211.7 ps), so the worst flat paths are
the slice's own.

Clock skew across the levels
----------------------------

The slices' clock pins of the routed top came within 5 ps of each other,
and the routed eco, which judges them against the latest pin in the
two-lane top (commit 1637ed7, record r18), delayed ``u_slice_0`` by one
BUFx2. The slices' port registers then have their mean arrivals at 413.5 to
421.4 ps at SS, and the top's port registers at 436.6 ps, 18.5 ps after the
slices' mean (16.8 ps in the four-lane block). The top's registers set the
worst deviation, 21.5 ps from the mean of all 1,331 port registers (bound
25), as they set the four-lane block's 21.6 ps. The tree step added one level of delay buffers
above the top's registers, since its estimate found them 15.2 ps early
against the slices, and the extracted wires then put them later than the
estimate did. ``ctl_clk`` runs 9.2 ps ahead of the top's ``core_clk``
registers at SS (bound 30).

Attitude registers
------------------

Release 2.2's setup repair sized 66 attitude registers up to SDFHx4. In
the derivative's top the attitude unit's worst placed path at SS, with
ideal clocks, has +79.3 ps (``operand_b`` into ``part_low[32]``), where the
four-lane top's has +47.9 ps. The tree's repair works to the flow's setup
margin of 45 ps on the propagated clock with 5% OCV, which on about 470 ps
of insertion costs the multiplier's 730 ps paths about 18 ps after the
common path's credit. It sized 93 attitude registers up in the tree step
(101 in the four-lane top), and 76 remain SDFHx4 in the routed top (74).
The worst routed path from one of them, ``operand_b[2]`` to
``part_low[32]``, has +94.3 ps. The attitude unit draws 0.379 mW in the
own power run. No change was made: the sizing buys margin, not a closed
path, and the four-lane top keeps its released layout.

IR hot spots of the derivative
------------------------------

=============== ====== ================================ =========== ===========================
Level           Rail   Place                            Drop        Change
=============== ====== ================================ =========== ===========================
slice           VDD    clock buffer of the calibration  3.00 mV,    none needed
                       SRAM (9.18, 82.89 um)            0.429%
slice           VSS    clock buffer of the position     2.99 mV,    none needed
                       SRAM (9.18, 95.04 um)            0.427%
top, own run    VDD    leaf clock buffer in the fence   8.53 mV,    none needed
                       (19.82, 151.47 um)               1.219%
top, own run    VSS    leaf clock buffer in the fence   6.49 mV,    none needed
                       (31.00, 166.86 um)               0.927%
=============== ====== ================================ =========== ===========================

Each drop lies under its level's share (0.6% in the slice, 1.8% at the
top), and the worst instance at 1.25 times the load reads 1.523% against
3%, so no hot spot needed a change. The slice's hot spots are the SRAM
clock buffers on the west column, as in the four-lane slice, where the
column's M5 straps are the only path over the SRAMs. On the first layout of
the outline (record r18) the top's worst drop was 9.76 mV (1.394%) on VDD
at a trunk buffer of the clock tree beside the keep-out's east edge
(``clkbuf_1_0_0_core_clk``, 160.70, 149.85 um), where the strip's rails
end at the keep-out and the nearest M7 strap stands 12 um east. The layout
of this release has no trunk buffer there, because its tree was built
again for the new slice views (record r18, spare gates), and its worst
drop moved to the fence, as in the four-lane top. That move was not made
for the drop, and the flow holds no rule that keeps trunk buffers away
from the keep-out, so a later layout can put one there again. Timing of
that first layout, in the flow's report: +77.0 ps setup at SS and +15.6 ps
hold at FF; of this one, in sign-off: +57.8 ps and +14.8 ps.

Function and test at two lanes
------------------------------

The slice's nine bench runs pass on the RTL and on both netlists in
sign-off, with refresh 264 and frame 192. Coverage at ``LANES = 2`` is
99.2% of lines and 99.0% of branches. The uncovered ones are the forward
mux's distance-3 and distance-1 arms in ``bws_phase_lane`` (lines 145,
146, 154 and 155), which two lanes never take, because the two halves of a
word never share a set and repeats at two lanes fall two issues apart.
Mutants at ``LANES = 2``: 29 of 30 caught (one set aside by rule) and 19 of
20 in control logic. The survivors, as in the four-lane slice, are:

- 6 (all): the clock inverted at the clock pin of one clock gate's cell
  (``u_sweep.g_next[1].u_cal_gate``, which gates a prefetched calibration
  word). No run shows a difference at an output. The four-lane slice's
  survivor 7 is the same change.
- 92 (control): ``u_cfg.pos_ce`` stuck at 1. The position SRAM is then read
  in cycles in which nothing uses its data, so no output changes. The
  four-lane slice's survivor 93 is the same change.

The benches are locked, so neither survivor has a better test. The top's
seven runs at two lanes pass on the RTL and on the routed netlists with
the patched copy of the top bench (``make bench-top-2lane``,
``bench-top-2lane-netlist``), with slot latency 6, frame 192 and refresh
264. The locked copy's coverage and mutant runs at the top cannot run. The
top's own RTL is the four-lane top's, whose coverage and mutants are in
the table above. Equivalence and the rtl check pass at both levels, the
scan shift through every chain of both levels and the reset X check pass,
and the two-lane slice's placed netlist is proved equal to its RTL in
``make ci``.

Release runs
------------

Release 2.3 is commit f0bbb41, which holds these records. ``signoff run
--release`` ran for each configuration on a clone of it whose build folder
was the clean run's, so each read that run's layouts
(``runs/r19_release_*.txt``):

==================== ================================================================
Configuration        Verdict
==================== ================================================================
``bws_slice``        SIGNOFF PASS, 29 passed
``bws_top``          SIGNOFF PASS, 30 passed
``bws_slice_2lane``  SIGNOFF PASS, 29 passed
``bws_top_2lane``    SIGNOFF FAIL, 23 passed; failed: bench, coverage, mutants, gatesim,
                     power, ir, goals (the release bars admit no open item)
==================== ================================================================

Hand-off
--------

``make handoff PRODUCT=2lane`` wrote 28 files into ``build/handoff_2lane``
and its read-back passed 16 of 16 checks. Its manifest records the slice's
sign-off as PASS and the top's as OPEN. The four-lane hand-off (``make
handoff``) passed 16 of 16 as in release 2.2.

What was not checked, and what is open
--------------------------------------

- ``bws_top_2lane`` is not signed off. The locked top testbench cannot run
  at two lanes, so sign-off's bench, gatesim, coverage, mutants, power, ir
  and goals items stay open. The own runs that stand in are not sign-off's
  checks: the power is the layout tool's (2.8% above sign-off on the
  four-lane top), the drop is the layout tool's grid solution (within 0.06
  points of sign-off's on the four-lane top).
- The slice's port budgets are those derived for the four-lane top, whose
  flight to the farthest slice is longer.
- SRAM timing rests on typical-only views, DRC on sampled windows, and the
  rtl check on random compare points for a few registers. The kit has no
  antenna rules. Glitch power is not counted.
- The top's port registers run 18.5 ps after the slices' mean at SS in the
  derivative (16.8 ps in the four-lane block), and setup repair sizes the
  attitude registers to its margin.
