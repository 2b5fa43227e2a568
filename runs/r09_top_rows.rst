Top rows in one block and the top's sign-off
============================================

The release 1.0 top (layouts of 7503f77) passed every sign-off check except
placement/legal, where the sign-off's ``check_placement`` stopped with
``vector::_M_range_check: __n (which is 547) >= this->size() (which is
205)`` and gave no verdict. That item stood in the pending list as a fault of
the tool. This pass found what the check needs, changed the top's rows so
that it runs, and made one clean ``make signoff`` of both levels.

Cause
-----

The top's rows stood in three bands: 9 rows in the south margin, the strip,
and 9 rows in the north margin, 202 row positions in all, with none over the
slices. The message fits a row grid in the stock detailed placer that the
sign-off runs, sized by the number of row positions but indexed by the
distance from the lowest row: a cell in the strip 147.9 um above the lowest
row maps to index 547 of a grid of 205. The placer's source was not read. On the c37e5ca top, whose
rows stood in the strip alone, the index and the count agreed. The same
message came from the stock placer on the sign-off's own database of the
7503f77 top, and sign-off 1.6d, run again on that layout at the start of
this pass, still gave no verdict. The flow's own placer read the same rows
without fault, which is why the flow's stand-in check passed.

Fix
---

Rows now stop 1 um short of each slice instead of 4 um, which leaves 6 um
rows in the 8 um channels, each with an endcap at either end. Those in the
first channel (between ``u_slice_0`` and ``u_slice_1``, 866 rows) are kept
and the other two channels' rows and endcaps are removed, so that every row
position from 0.54 um to 288.63 um holds a row. A pair of the strip's M7
straps runs the full height of that channel and feeds the new rails, so the
grid needed no change. A placement blockage between the endcaps keeps every
cell out of these rows until fill, and the route stage lifts it just before
fill placement, so the rows take decaps like every other row.

The blockage is needed. A trial with the channel rows open to the placer
(commit ae90799) passed placement/legal but placed and built the clock tree
differently. The top's registers came 58 ps later at SS than before (mean
431.8 ps, about 30 ps behind the slices' registers in flat timing), hold
repair inserted 2,104 buffers (1,157 before), most of them on scan-in pins
inside the top, and the routed fence rose to 58.6%, which the floorplan check
failed in a clean run of that commit. With the blockage the placement and
tree come close to those of 7503f77: 1,171 hold buffers against 1,157, and
the eco stage again delays ``u_slice_0`` and ``u_slice_4`` by two BUFx2
each.

Two trials led there. Rows in all three channels made the rows one block as
well (floorplan probe only), but the second and third channels carry no
strap for their rails and would have added about 5,100 endcaps. Giving every
slice clock pin one BUFx2 on the late tree of ae90799 balanced the levels
(top 368.4 ps against the slices' 352.6 ps before and 374.8 ps after, in the
flow's estimate) but left
the hold buffers at 2,119, which showed that they came from the skew inside
the top. That balancing step stays in the tree stage: each slice's views now
carry the mean latency of its registers behind the clock pin (SS and FF),
and every slice pin gets a BUFx2 while the top's registers run later than
the slices' by more than half a step. On the adopted layout it adds none
(top 306.9 ps against 329.1 ps).

The pending list is empty again, and the flow's stand-in check
(``make check-placement-bws_top``) and its failing case were removed, since
the sign-off's own check now gives the verdict.

Figures
-------

======================== ================= ================== =================
Figure                   7503f77           ae90799 (trial)    89e7bf2
======================== ================= ================== =================
rows, row positions      352, 202          1,218, 1,068       1,218, 1,068
taps and endcaps         2,264             3,996              3,996
placement/legal          no verdict        pass               pass
hold buffers             1,157             2,104              1,171
routed fence utilization 55.8%             58.6%              56.1%
setup, func, SS          +78.2 ps          +27.2 ps           +66.7 ps
hold, func, FF           +10.0 ps          +14.0 ps           +13.3 ps
top core_clk mean, SS    373.6 ps          431.8 ps           366.3 ps
======================== ================= ================== =================

The slacks of 7503f77 and 89e7bf2 are from clean make signoff runs, those of
ae90799 from a sign-off of 16 groups (no drc) on a trial layout, and the hold
buffers and fence from the final DEFs. The layout of 89e7bf2 equals, byte for
byte, the trial layout from which this fix was judged.

Clean make signoff
------------------

``make signoff`` ran as one command in a fresh clone of 89e7bf2 with its
build folder a new, empty folder under ``/var/cache`` (THREADS=8, 6 sign-off
jobs, ``--record``). It took 4,665 s and ended with 19 checks passed and
none failed. Both levels read SIGNOFF PASS. The clone stood where no lock
folder was beside it, so the lock check of each level was not applicable
in this run; the release runs below compared it. The excerpt is
``runs/r09_make_signoff.txt``.

================================== ======================== ========================
Figure                             bws_slice                bws_top
================================== ======================== ========================
verdict                            SIGNOFF PASS, 27 checks  SIGNOFF PASS, 28 checks
setup, func, SS / FF               +64.1 / +319.1 ps        +66.7 / +269.8 ps
hold, func, SS / FF                +33.6 / +10.7 ps         +31.9 / +13.3 ps
setup, shift, SS / FF              +7744.2 / +7864.7 ps     +930.3 / +965.0 ps
hold, shift, FF                    +10.7 ps                 +13.3 ps
IR drop, VDD / VSS                 0.434% / 0.406%          0.894% / 0.996%
router violations, DRC, LVS        0, clean, clean          0, clean, clean
global route overflow, DR calls    0 and 0, 1               0 and 0, 1
utilization                        53.0%                    fence 56.1%
power at virus load                26.97 mW                 218.23 mW (block)
cells at synthesis / routed        19,593 / 23,014          6,878 / 12,003
================================== ======================== ========================

The whole block has 163,622 cells at synthesis and 196,115 after routing
(eight slices and the top), against the planned 196,000. Flat timing of
both levels gives setup +45.7 ps at SS and hold +10.7 ps at FF in function
mode, ``ctl_clk`` within +13.4 ps (SS) and +9.7 ps (FF) of the top's
``core_clk`` registers, and the slice-port registers within 27.0 ps (SS) and
29.6 ps (FF) of their mean against the bound of 30 ps. The static drop of
every instance at 1.25 times the virus load is at most 1.616% (``u_slice_3``,
VDD), the hand-off read-back passed 16 of 16, and every failing case
failed as it should.

Release runs
------------

Commit b3bee5d holds the record that the clean run wrote. ``signoff run
--release`` on a clone of it inside the project's work area, reading the
layouts of the clean run, gave SIGNOFF PASS for ``bws_slice`` (29 checks,
lock and record included) and for ``bws_top`` (30 checks, lock, levels and
record included). The excerpts are ``runs/r09_release_bws_slice.txt`` and
``runs/r09_release_bws_top.txt``. The worst-path record r07 was written
again from the clean run's sign-off outputs, and every worst slack in it
equals sign-off's to 0.001 ps.

Open
----

The skew of the slice-port registers at FF leaves 0.4 ps against its bound.
The top's own registers arrive 24 ps before the slices' at FF and 15 ps at
SS, and the tree stage only delays the slices when the top runs late, so
nothing narrows that gap. The top's ``ctl_clk`` registers read 13.4 ps late
against ``core_clk`` at SS, wider than the flow's 10 ps matching target,
though within the 30 ps bound. Timing at the dropped supply was not run.
