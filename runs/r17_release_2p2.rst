Release 2.2: lower power at 1.1 GHz
===================================

Release 2.1 drew 28.616 mW a slice and 231.531 mW for the block at the
virus load. Record r16 showed that 2,156 lane registers were clocked in
every cycle of the virus window, and that 720 of them loaded without a
need: the accumulator file's word passed two delay registers (``acc_2``,
``acc_3``) on its way to ``acc_4``, three ``history`` words were kept for
forwarding that a map without a repeated set never uses, and ``element_2``
reloaded the same position in seven of every eight cycles. Release 2.2
reads the file two cycles later, so the delay registers and two of the
history words go, and gates the last history word and ``element_2``
(specification, section Power). Eco 2's gain ceiling of 28 is in the RTL,
and both levels are laid out again. Every figure below is from the clean
``make signoff`` of commit c1ad63e (build folder empty at the start, 36
min 45 s wall, 20 of 20 own checks passed), unless a line names another
run. Release 2.1's figures are those of record r15.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, mW
     - Release 2.1
     - Release 2.2
     - Change
   * - slice, total (goal 27.15)
     - 28.616
     - 26.550
     - -2.066 (-7.2%)
   * - slice, own cells and nets
     - 14.616
     - 12.550
     - -2.066 (-14.1%)
   * - slice, sequential
     - 6.727
     - 5.104
     - -1.623
   * - slice, clock tree and gates
     - 2.178
     - 1.831
     - -0.347
   * - slice, combinational
     - 5.599
     - 5.498
     - -0.101
   * - slice, internal / switching / leakage
     - 8.827 / 5.754 / 0.035
     - 7.263 / 5.254 / 0.033
     -
   * - block, total (goal 219.9)
     - 231.531
     - 215.134
     - -16.397 (-7.1%)
   * - top's own cells
     - 2.600
     - 2.735
     - +0.135

Both goals are met, the slice's by 0.60 mW and the block's by 4.77 mW. By
unit (``scripts/power_breakdown.py`` on each run's sign-off outputs):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit, mW
     - Release 2.1
     - Release 2.2
     - Registers, 2.1 / 2.2
   * - lanes 0 to 3, each
     - 2.23 to 2.34
     - 1.83 to 1.89
     - 539 / 411
   * - slice clock tree
     - 2.148 (379 cells)
     - 1.795 (347 cells)
     -
   * - sweep control
     - 0.928
     - 0.892
     - 588 / 570
   * - slice repair buffers
     - 0.891 (1,082 cells)
     - 0.849 (851 cells)
     -
   * - slice configuration
     - 0.523
     - 0.514
     - 878 / 878
   * - interpolator
     - 0.242
     - 0.244
     - 1,626 / 1,626
   * - slice hold buffers
     - 0.163
     - 0.192
     -
   * - top clock tree
     - 0.883 (189 cells)
     - 0.980 (215 cells)
     -
   * - attitude unit
     - 0.469
     - 0.530
     - 1,034 / 1,034
   * - readback collector
     - 0.362
     - 0.363
     - 272 / 272

Of the slice's 4,929 registers, 2,951 are behind a clock gate (release
2.1: 2,743 of 5,459), and 1,347 of those load in the virus window (1,267).
Each lane's 52 gated registers are its 32 ``history`` and 20 ``element_2``
bits, and only the latter load in the window, once every eight cycles. The
top's own cells rose by 0.135 mW: its clock tree has 26 more buffers over
the narrower strip, five of them the slice-pin delay buffers, and the
top's setup repair sized up 66 of the attitude unit's 120 operand, product
and minuend registers to SDFHx4 (release 2.1: 2), which took 0.06 mW. The
block's goal holds with that rise, and no power recovery was run on the
top.

Savings by measure
------------------

Each measure was judged on a layout of its own, made by the flow of commit
68ea2dd from four versions of the slice RTL: release 2.1's function
(commit f3aabb7), then the file read at t+3, then the history gate, then
the position gate (the RTL of 68ea2dd). The two middle versions are
scratch copies in which the new gates' registers are clocked by
``core_clk`` directly. The measures were added one at a time, so each
saving is that of the measure on top of the ones above it, not alone.
The layout tool's figures are ``make power-slice`` at ``4_place`` (ideal
clock, with the clock pins' switching left out), ``5_cts`` and ``final``,
and the last column is ``signoff run --only power`` on each routed slice.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Slice RTL
     - Placed, mW
     - After tree, mW
     - Routed, mW
     - Sign-off, mW
     - Saving, mW
     - Registers
   * - release 2.1's function
     - 12.735
     - 14.862
     - 14.901
     - 28.676
     -
     - 5,459
   * - file read at t+3
     - 11.354
     - 13.228
     - 13.062
     - 26.868
     - 1.808
     - 4,929
   * - ``history`` gated
     - 11.348
     - 13.026
     - 12.863
     - 26.668
     - 0.200
     - 4,929
   * - ``element_2`` gated
     - 10.934
     - 12.854
     - 12.707
     - 26.512
     - 0.156
     - 4,929

Sign-off's groups on the same four layouts, in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slice RTL
     - Sequential
     - Clock
     - Combinational
     - Total of own cells
   * - release 2.1's function
     - 6.753
     - 2.209
     - 5.604
     - 14.676
   * - file read at t+3
     - 5.455
     - 1.788
     - 5.513
     - 12.868
   * - ``history`` gated
     - 5.182
     - 1.893
     - 5.476
     - 12.668
   * - ``element_2`` gated
     - 5.114
     - 1.816
     - 5.466
     - 12.512

The file read at t+3 gave more than planned (1.81 against 1.1 to 1.3 mW),
because the 512 registers also took their share of the clock tree (0.42 mW
of clock power) and of the repair buffers. The history gate saved less than
its registers' 0.29 mW, since the gated registers still see ``sum`` toggle
at their D pins, and its clock figure rose by 0.1 mW on that layout's tree.
Placed figures show the removed registers but not the gates, because before
the tree the clock pins' switching stands outside the total, so the plan's
measures were judged after the tree, as the specification says. Release
2.1's own sign-off read 28.616 mW, so a new layout of the same function
reads 0.06 mW more.

Timing
------

Sign-off slacks, in ps, with the worst path of each. Hold is judged at FF
against the target of +10 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Level, check
     - 2.1
     - 2.2
     - Worst path in release 2.2
   * - slice, setup func SS
     - +74.4
     - +65.8
     - ``g_lane[3].u_lane.element_2[0]`` to ``v_low[34]``
   * - slice, setup func FF
     - +224.0
     - +220.2
     - ``rst_n`` to ``sc_start_q``
   * - slice, hold func SS
     - +34.3
     - +33.3
     - ``g_lane[3]`` ``v_middle[4]`` to ``g_lane[2]`` ``v_high[0]`` (scan input)
   * - slice, hold func FF
     - +13.1
     - +14.2
     - ``u_sweep.addr_stage[5][1]`` to the accumulator file's ``waddr_in[1]``
   * - slice, setup shift SS / FF
     - +7738.1 / +7862.3
     - +7741.6 / +7861.2
     - ``rst_n`` to ``sc_start_q``
   * - top, setup func SS
     - +17.3
     - +58.6
     - ``scan_in[3]`` to ``u_slice_3/scan_in[0]``
   * - top, setup func FF
     - +215.4
     - +234.6
     - ``scan_in[3]`` to ``u_slice_3/scan_in[0]``
   * - top, hold func SS
     - +35.8
     - +33.9
     - ``u_attitude.product[18]`` to ``minuend[18]``
   * - top, hold func FF
     - +14.7
     - +14.8
     - ``u_bcast.bc_addr[0]`` to ``bc_addr[5]`` (scan input)
   * - top, setup shift SS / FF
     - +843.4 / +875.7
     - +836.8 / +873.5
     - ``core_rst_n`` to its synchronizer
   * - flat, setup func SS
     - +25.6
     - +65.8
     - inside a slice, equal to the slice's own worst path; across the
       boundary +137.4 ps (``u_bcast.bc_wdata[6]`` to ``u_slice_3``)
   * - flat, hold func FF
     - +13.1
     - +14.2
     - inside a slice, equal to the slice's own worst hold
   * - flat, setup shift SS / hold FF
     - +843.4 / +13.1
     - +836.8 / +14.2
     -

Hold in shift mode equals hold in function mode at both levels. The slice
ports' registers lie within 21.6 ps (SS) and 11.6 ps (FF) of their mean
over both levels (bound 25 ps; release 2.1: 21.5 and 22.4), and the
``ctl_clk`` registers' mean is +5.5 ps (SS) and -1.1 ps (FF) from the
top's ``core_clk`` registers' (bound 30 ps; release 2.1: -6.5 and +3.3).
The slices' port registers now lie within 9.5 ps of each other at SS, and
the worst register is a top register (``u_attitude.g_corr[3].u_q[0]``), since
the top's registers run 16 ps after the slices' mean. The slice clock
tree's skew is 20.1 ps (18.2), its port registers' 6.2 ps (9.6), and the
clock slew at the register pins 28.9 ps in the slice and 28.7 ps in the
top.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - slice die
     - 105.408 x 114.480 um, 12,067 um2
     - 101.520 x 114.480 um, 11,622 um2
   * - slice cells: synthesis, placed
     - 20,191, 22,513
     - 19,029, 21,275
   * - slice cell area, utilization
     - 3,880.0 um2, 53.0%
     - 3,617.8 um2, 52.7%
   * - slice wire
     - 136,752 um
     - 130,906 um
   * - slice SLVT, hold buffers
     - 11.8%, 658
     - 11.7%, 627
   * - slice spares
     - 209 in 19 groups, 0.93%
     - 198 in 18 groups, 0.93%
   * - top die
     - 454.032 x 289.440 um, 131,415 um2
     - 438.480 x 289.440 um, 126,914 um2
   * - top's own cells, placed, area
     - 11,684, 1,806.4 um2
     - 11,443, 1,803.9 um2
   * - top fence utilization
     - 55.8%
     - 56.1%
   * - top wire
     - 149,189 um
     - 148,055 um
   * - top SLVT, hold buffers
     - 10.5%, 884
     - 9.8%, 856
   * - top spares
     - 66 in 6 groups, 0.56%
     - 66 in 6 groups, 0.58%
   * - IR, slice VDD / VSS (limit 0.6%)
     - 0.500% / 0.480%
     - 0.516% / 0.501%
   * - IR, top VDD / VSS (limit 1.8%)
     - 0.906% / 0.924%
     - 0.928% / 0.810%
   * - worst instance at 1.25 times the load (limit 3%)
     - 1.754% (``u_slice_3`` VSS)
     - 1.681% (``u_slice_0`` VDD)

The slice's worst drop moved to the clock buffer of weight SRAM 0 (3.61 mV
VDD, 3.50 mV VSS) and the top's stays on a clock leaf buffer in the fence
(``clkbuf_leaf_38_core_clk``, 6.50 mV). Every global route ended with no
overflow, each stage's detailed route with no violation, and sign-off's
DRC, LVS and routing checks passed at both levels. Hold buffers count the
instances whose names begin with ``hold`` in the final netlists.

Function and test
-----------------

The slice's 9 bench runs and the top's 7 pass on RTL and on the netlists
(sign-off bench and gatesim). Slot strobe to first byte is 6 cycles, the
link frame 192 and the refresh 136. Coverage is 100% line and branch in
the slice and 99.61% / 99.55% at the top. Mutants: slice 96.7% (95% on
control), top 93.3% (90% on control), the survivors of the earlier
releases. Equivalence and the RTL check passed at both levels, scan shift
passed through all 4 slice chains of 1,232 and 1,233 flops and the top's 9
chains, and the reset X check passed at both levels. ``make
lockstep-slice`` held every slice output equal to release 2.1's RTL in
each of its six runs (``LANES = 4`` and 2, three seeds, about 20,600
cycles each), with forwards of one, two and three issues back at
``LANES = 4``, none of the history loads and 16 position loads in each
128-cycle window without a repeated set. The slice bench also passed its
9 runs at ``LANES = 2`` in the simulator on commit 68ea2dd, outside
sign-off, which signs off ``LANES = 4`` alone. ``make handoff`` wrote its
28 files and its read-back passed 16 of 16. ``make ci`` on a fresh clone of
commit c1ad63e with an empty HOME passed 11 of 11 checks in 476 s.

What failed on the way
----------------------

The first clean make signoff, of commit 68ea2dd, ended with 18 of 20 own
checks passed. Flat timing at SS in both modes put a port register 25.9 ps
from the mean (bound 25 ps), and FF read exactly 25.0 ps::

    skew slow func: 25.9 ps at most from the mean over 1330 port registers (bound 25 ps), spread 45.3 ps
    skew slow func: miss: a port register's clock arrives 25.9 ps from the mean, over 25 ps

Slices 1 and 5 ran 16 to 22 ps after the others. Their clock pins, at the
slice's centre, lay under the PLL keep-out's span (x 116 to 176 um in the
narrower top), and the tree's wire from a driver at x 98 um to each of
them went round the keep-out, which has no wiring below M8. The routed
balancing delays only early pins, so nothing corrected them. The slice's
clock pin now stands three quarters of the way east, which puts those two
pins at x 190 um, clear of the keep-out. The balancing then met two
other pins 30 and 34 ps early, and a BUFx2 at the pin added 38 ps where
release 2.0 had measured 24. The delay buffers now go in front of the
pin's own leaf buffer, and the eco's later rounds judge the pins again on
each new extraction. The second clean run, of commit fd62b67, stopped in
the floorplan check, which still held the clock pin to the edge's centre::

    core_clk at (76.14, 114.44), not at the centre of the north edge

The check now reads the pin's share from the flow's settings (commit
c1ad63e). The first slice layouts of this release also left a weight SRAM
input at +9.0 ps of hold at FF in sign-off, after the eco's single round
of hold buffers moved its wires, so the routed eco now mends hold in up to
three rounds (commit c0eb521).

Not checked
-----------

- ``LANES = 2`` is run in the simulator only; no layout is built at that
  value, so the two levels of multiplexing on its file read path are not
  timed.
- Power is that of sign-off's zero-delay activity, so glitch power is left
  out, and the SRAMs count their fixed 2 mW each.
- Timing through the SRAMs rests on their typical-only views, derated by
  10% at SS and FF, and sign-off's DRC judges sampled windows (slice 36 of
  132, top 256 of 1,276).
- The rtl check rests 34 slice and 50 top multiplier compare points on
  20,000 random cycles, not a proof.
- The top's own cells drew 0.135 mW more than in release 2.1 (see Power),
  and no power recovery was tried.
- Sign-off's mutants left the same two survivors in the slice as in
  release 2.0: the clock inverted at the calibration prefetch gate of link
  1 (survivor 7, whose net now takes its name from a new lane gate) and
  ``u_cfg.pos_ce`` stuck at 1 (survivor 93). The benches that would have to
  catch them are locked.
- Release 2.2 has 530 fewer slice registers than release 2.1: 512 in the
  lanes and 18 in the sweep control, whose compares for forwards of four
  and five issues back are gone.

Release
-------

Release 2.2 is commit 8f29b22, which holds these records. ``signoff run
--release`` on a clone of it, reading the layouts of the clean make
signoff of commit c1ad63e, gave SIGNOFF PASS for ``bws_slice`` (29 checks,
the lock and the record comparison among them) and ``bws_top`` (30
checks, with the lock, levels and record comparison).
