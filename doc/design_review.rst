Design review
=============

The plan was reviewed against the requirements by reading, and each finding
below was worked through a concrete case. The table keeps the failing case,
its severity, the fix and the test or run that covers it. Findings R1 to
R11 come from the first review of the plan, and S1 to S5 from a second
review of the same plan. E1 to E13 come from the review of the plan for eco
1, which release 1.2 made, F1 to F10 from the review of the plan for
release 2.0 at 1.1 GHz, G1 to G7 from the review of the plan for eco 2,
which release 2.1 makes, P1 to P11 from the review of release 2.2's power
plan and T1 to T5 from the review of the two-lane derivative. Each of these reviews was given only the
specification, the interface document and the plan of its release, and for
eco 2 the spare gates' places as well. The runs that E1 to E13 name are
those of release 1.2's own commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write completes its AW and W handshakes, and ``core_rst_n``
       asserts a cycle later. BVALID never rises and the slave refuses
       every later write. A read answer can also be returned for the next
       read after a short control reset.
     - high
     - The AXI ready outputs are registers that go low before either
       reset reaches the logic behind them. An access cut by the core reset is answered
       SLVERR, and the core side drops the answer of an access whose
       control side was reset.
     - top bench ``+test=reset_axi`` (each reset in every cycle of a write
       and of a read), ``+test=resets`` (each reset in mid-traffic, both
       at their minimum lengths, an access in the first cycle after each)
       and ``+test=reset_ports`` (each reset alone at six phases, with
       requests presented from every ``ctl_clk`` edge of it)
   * - R2
     - A clock-gated bank whose enable is 0 in reset never sees an edge, so
       ``irq``, the next-slot registers and the set map stay unknown.
     - high
     - ``bws_clock_gate`` is open while its domain's reset is asserted.
     - slice bench ``+test=reset_random``, top bench ``+test=resets``
       (registers read back after a reset from a random state), and the
       four-state reset check of both routed netlists
       (``make xcheck-slice xcheck-top``)
   * - R3
     - With one holding word the first three bytes of a frame cannot leave
       without a gap or a late first byte.
     - high
     - Words 0 and 1 of the back bank are read into two holding registers
       after the sweep.
     - ``+test=workload`` at both levels: ``link_cycles`` is 192 and
       ``slot_latency_cycles`` is 6
   * - R4
     - The kit's SRAM models OR a write into the old word, and the register
       file's model has single-port pins unlike its LEF.
     - medium
     - Own models of the four macros with the LEF's pin names.
     - slice bench ``+test=sram``, top bench ``+test=axi``, and the
       sign-off macros check of the slice
   * - R5
     - The kit's SRAM Liberty charges 2.7 mW a clock pin at 1 GHz, so IR
       analysis would carry 2.7 times the specified SRAM power.
     - medium
     - Sign-off reads copies of the SRAM Liberty views without internal and
       leakage power, and adds exactly 2 mW a macro.
     - slice sign-off power report: 14.1 mW of macro power in 26.9 mW
       (r04), and the IR checks of both levels
   * - R6
     - ``irq`` from a core register cannot meet its 0.9 ns ``ctl_clk``
       output budget.
     - medium
     - ``irq`` comes from a ``ctl_clk`` register in the bridge.
     - top bench ``+test=axi`` (``irq`` against ``IRQ_EN`` and STATUS),
       and the top's sign-off timing of ``irq`` in ``func``
   * - R7
     - Registering ``test_mode`` and ``scan_en`` at the slice pins breaks
       shift and leaves test paths live in function.
     - medium
     - Both are only buffered in the slice, and the case analysis is set
       on the slice's own ports.
     - sign-off timing of the slice in both modes, and the scan shift
       simulation of both routed netlists (``make scan-shift-slice
       scan-shift-top``)
   * - R8
     - A reset acts only after clock edges, so a frame can send two more
       bytes after ``core_rst_n`` falls.
     - medium
     - The specification gives the edge count of every reset, and every
       minimum length covers it.
     - top bench ``+test=resets``, slice bench ``+test=reset_mid``
   * - R9
     - An interpolator started by ``sc_start`` delays the first issue and
       stretches the refresh.
     - low
     - The interpolator runs in the previous slot after the sweep.
     - ``refresh_cycles`` of both workload runs, asserted equal to
       512/LANES + 8 (136)
   * - R10
     - "every other edge" describes a 1 ns ``ctl_clk``.
     - low
     - Every rising edge of ``ctl_clk`` coincides with every other rising
       edge of ``core_clk``.
     - clock generation of the top bench, clock definitions of the SDC
   * - R11
     - The broadcast flight to the farthest slice is about 400 um, not
       300 um.
     - low
     - The plan uses 400 um, about 0.35 ns buffered at the slow corner.
     - flat timing across both levels (``make flat-timing``), which
       reports the broadcast and ``sc_start`` paths to the farthest slice

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reseed from the knot alone loses the attitude correction
       accumulated since the knots' reference attitude and the knot
       fraction. For an element 5 wavelengths out, 100,000 slots of
       1e-7 rotation give a 0.05 turn jump.
     - high
     - A reseed interpolates u and v at the slot's fraction and adds the
       set's attitude sum, which is kept per set and cleared by
       ``ATT_CLR``.
     - slice bench ``+test=workload`` (random reseeds and attitude-sum
       clears against the model), top bench ``+test=resets``
   * - S2
     - The virus run averages activity over whole slots, in which lanes
       are busy 40% and links 60% of the time, so IR drop is signed off at
       a low load.
     - medium
     - Both virus runs print the window in which every lane and link runs
       together, and power is taken from that window alone.
     - ``+test=virus`` at both levels (``virus_from_ns``,
       ``virus_to_ns``), and the sign-off power and IR checks of both
       levels, which take that window
   * - S3
     - An asynchronous core reset changes the AXI ready outputs near a
       ``ctl_clk`` edge, so master and slave disagree on a handshake.
     - high
     - The core reset synchronizer takes the input on ``core_clk``. The
       control side reads its second stage, two edges before the core
       registers are reset, and the ready outputs are register outputs
       that change only at ``ctl_clk`` edges and rise only once the core
       logic has left the reset.
     - top bench ``+test=reset_axi`` and ``+test=reset_ports``, the reset
       probe of ``make probe-top`` (synchronizer outputs change only at a
       rising clock edge), and the top's sign-off crossings check with both
       reset synchronizers listed
   * - S4
     - Hold between ``ctl_clk`` and ``core_clk`` assumes no skew between
       the two clock ports.
     - medium
     - The integration notes allow 20 ps between the ports, and the SDC
       adds it to the setup and hold uncertainty between the clocks.
     - the top's sign-off timing of the bridge paths at SS and FF, and
       flat timing across both levels
   * - S5
     - After a core reset the links send frames of weights that were never
       computed, with random enables.
     - high
     - A bank that no sweep has filled is sent as zeros, and every enable
       is 0 until ``CTRL.RUN`` is set and a sweep that reseeds every set
       has filled the bank.
     - slice bench ``+test=startup`` and ``+test=run_edges`` (``RUN``
       taken at S+1), top bench ``+test=workload``, ``+test=resets``,
       ``+test=run_stop``, ``+test=run_restart`` and ``+test=run_bring_up``

Eco 1 review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The weight flip-flops have only an inverting output. If a gain or
       phase bit were stored inverted, an AND gate on its D pin would send
       0x7C0 or 0x03F for a disabled element instead of 0x000.
     - high
     - None needed in this netlist: synthesis keeps every register's
       polarity, so each weight flip-flop stores its bit true and the AND
       gate is right for all 44 bits. The stage also stops unless it finds
       exactly 48 weight registers in 4 lanes.
     - sign-off equiv and rtl of ``bws_slice_eco1`` against the patched
       RTL, and the benches on the eco netlist (gatesim)
   * - E2
     - The top's GDS takes the new slice, whose base layers change, while
       the top's ``[frozen]`` table keeps ``base_layers``, ``netlist`` and
       no cell added.
     - high
     - The frozen check compares the top's own layout with its start, in
       which each slice is a macro. The slice's change is judged by the
       slice's own frozen table, and the top's levels check reads the
       slice eco run's PASS on the same GDS.
     - sign-off frozen and levels of ``bws_top_eco1``
   * - E3
     - The new gates take sites that fillers held, and fill is placed
       again, so fillers could count as removed, added or moved cells.
     - high if counted
     - Sign-off's frozen check does not count physical-only cells. Only
       the fillers around the new gates change, and every other cell keeps
       its name and place.
     - sign-off frozen of ``bws_slice_eco1``: 44 cells added, none removed,
       moved or resized
   * - E4
     - Locking the start cells and returning them to PLACED would change
       the status of FIRM or FIXED cells (SRAMs, taps).
     - medium
     - Only cells that were PLACED are locked, and only they return to
       PLACED. FIRM and FIXED cells are not touched.
     - sign-off frozen placement of ``bws_slice_eco1``
   * - E5
     - An upsized enable driver after routing needs free sites and lowers
       hold on the lane's registers, and the plan has no hold repair.
     - medium
     - No cell is resized. The 44 gated D pins keep at least 450 ps of
       setup at SS and 38 ps of hold at FF, and the enable is taken from
       the net on ``weight[11]``'s D pin.
     - the stage's listing of every gated D pin with its slacks, and
       sign-off slack of ``bws_slice_eco1`` in both modes
   * - E6
     - The router is not fenced, so nets outside the change, clock nets
       among them, could be rerouted.
     - medium
     - Only the touched nets lose their wires. The detailed router kept
       every other wire and routed the 92 touched nets alone.
     - sign-off frozen of ``bws_slice_eco1`` (92 nets rerouted, clock
       tree kept)
   * - E7
     - A bench that counts disabled elements as one class lets a patch
       that gates only on the position enable pass, because random
       positions keep the count above zero.
     - medium
     - The benches count the two causes apart, the start-up run streams
       banks swept with ``sweep_enable`` low, and patches that drop either
       term of the enable were run against them.
     - slice ``+test=startup``, and the one-sided patches, each of which
       failed both benches
   * - E8
     - The benches' new count is never seen to fail.
     - medium
     - A copy of each bench with every position enabled was run once, and
       the virus window's own count of disabled weights was seen to fail
       on a virus that still cleared some enables.
     - the workload run of that copy failed at both levels on the count
       (record r11)
   * - E9
     - No bench run at ``LANES = 2`` would catch a hold register gated with
       the other half's enable.
     - medium
     - The hold register copies the already gated weight, so the patch
       adds nothing of its own there. The patched slice bench was run at
       ``LANES = 2`` outside sign-off, which signs off ``LANES = 4`` alone.
     - slice ``+test=workload``, ``+test=startup`` and ``+test=virus`` at
       ``LANES = 2`` in the simulator (record r11)
   * - E10
     - A byte mask at a handover could hide a disabled element's bits, and
       partly masked weights could be counted as compared.
     - medium
     - The model's masks are bitwise, from the weights of the old and the
       new set. A weight is counted only on the byte that completes it.
     - top ``+test=handover`` with the patched benches
   * - E11
     - Under the new rule a disabled element sends a constant zero, so a
       virus window with disabled elements is lighter than release 1.1's
       and the power and IR comparison would be made on a lighter load.
     - medium
     - Both loads were measured on the eco slice. With every position
       enabled the virus window drew 26.73 mW, and with release 1.1's
       stimulus 26.87 mW, because the stimulus's own enable writes toggle
       more than the zero weights save. The virus keeps release 1.1's
       stimulus, the heavier load, and prints the disabled weights in its
       window.
     - ``+test=virus`` at both levels, and the power and IR checks of both
       eco configurations (record r11)
   * - E12
     - The specification's weight rule contradicts the patched design.
     - medium
     - Section Weight quantization gives the new rule and says that
       release 1.1 sends the codes.
     - the specification, interface document and integration notes
   * - E13
     - Start-up still said that every element sends enable 0, and RTL
       freeze gave no reason for an RTL change.
     - low
     - Both sections name release 1.2's all-zero weight, and section Eco 1
       gives the reason, the patched benches failing on release 1.1.
     - the specification

Release 2.0 review
------------------

The plan of release 2.0 was reviewed before any RTL or flow change, from
the specification, the interface document and the plan alone. The runs
named in the last column are those of the clean make signoff of commit
e16ab77 (records r13 and r14), in which each passed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The lane's multiply-add took 867 ps of data path at 1.0 GHz. At
       909 ps, 30 ps of uncertainty, 82 ps of derated clock-to-output and
       25 ps of setup leave 772 ps, so the path misses by about 95 ps
       unless its cells get faster.
     - high
     - No pipeline change. Synthesis at 909 ps maps the lanes' adders with
       more SLVT (12.5% of the slice's cells at synthesis against 8.8% at
       1.0 GHz), and the placed slice meets 909 ps at SS with the worst
       lane path at 794.9 ps of data arrival. The refresh stays 136 cycles.
     - placed timing in record r12; sign-off slack of ``bws_slice`` at SS;
       ``bench_refresh_cycles`` of the locked benches
   * - F2
     - The outline is derived from the synthesized area at 53%. Each 1% of
       cell growth moves the slice 0.34 points and the fence 0.56, so
       upsizing at a shorter cycle could carry a fixed outline past the
       floorplan check's tolerance.
     - medium
     - The outline is derived again from the synthesis at 909 ps (slice
       105.408 x 114.480 um, top 454.032 x 289.440 um, both within the
       die area goals), and the routed utilization is held within 1 point
       of 53% and 56%.
     - floorplan check on the routed layouts; sign-off size and the die
       area goals
   * - F3
     - If tie repair gives each tied input its own tie cell, a group grows
       to 33 cells and the spares pass 1% of either level's cells.
     - medium
     - One TIELOx1 holds every input of its group. The flow runs no tie
       repair, and the spare cells and nets are ``dont_touch``.
     - floorplan check (inputs on their group's tie cell, under 1% of the
       cells), seen failing on a group hung on a tie cell of another name,
       on renamed spares and on a moved group
   * - F4
     - The kit has no 2-input mux cell, so the plan's mux spare cannot be
       placed as one cell.
     - low
     - AO22x1 with the group's inverter on the select serves as the mux.
       The specification names every cell of a group.
     - specification, section Spare gates; equivalence and LVS of both
       levels with the spares in
   * - F5
     - The SRAM power of 2 mW a macro does not scale with the clock. Taken
       at 1.0 GHz, it would be 2.2 mW at 1.1 GHz, 1.4 mW more in each
       slice.
     - low
     - None in the design. The 2 mW is the specification's estimate and a
       locked limit, and sign-off adds it unchanged. The slice's drop
       leaves room for the difference (see record r14).
     - sign-off power and IR of both levels; the per-instance IR check
   * - F6
     - A change the size of eco 1 (44 AND functions) finds only three to
       six AND-capable spare gates within 20 um of a lane's weight
       register.
     - low
     - None. The spares serve changes of a few gates at a register. A
       larger change is made with new cells and an eco stage, as eco 1
       was.
     - specification, section Spare gates
   * - F7
     - The function-mode path from ``scan_in[7]`` to the far slice set the
       top's setup at 1.0 GHz and may fail at 909 ps.
     - low
     - None needed. The scan ports get 0.45 ns in function mode, half the
       cycle, and the path meets 909 ps.
     - sign-off slack of ``bws_top`` and flat timing at SS
   * - F8
     - The die width of four slices, three channels and two margins is
       0.3 um less than the stated die.
     - low
     - The die width is snapped up to a multiple of 0.432 um, which the
       specification now says.
     - specification, section Floorplan; floorplan check
   * - F9
     - A 320-cycle slot lasts 290.9 ns at 1.1 GHz. A modem that keeps its
       release 1.x slot time sends strobes about 352 cycles apart.
     - low
     - None in the design: every sweep and frame ends within 320 cycles
       of its strobe, so a longer spacing only leaves idle cycles. The
       specification counts the slot in core cycles.
     - top bench ``+test=workload`` at 320-cycle slots; a longer spacing
       is not run
   * - F10
     - Items worked with no fault: the SRAM read paths (+552 ps) and
       writes (+691 ps), the broadcast and ``sc_start`` to the farthest
       slice (+369 ps at the top, 329 ps inside the slice), the slot
       strobe (+308 ps), AXI at 550 MHz (858 ps available), the clock
       crossings (622 to 682 ps left), hold at FF (the period does not
       enter it), spares against equivalence, scan and LVS.
     - none
     - none
     - sign-off slack, crossings, equiv and lvs of both levels; flat
       timing

Eco 2 review
------------

The plan of eco 2 (the gain ceiling of 28 on release 2.0's spare gates) was
reviewed while its patch was being written, and every fix below went in
before the clean make signoff that record r15 describes. The eco's files
named below stand in release 2.1's commit c624934. The runs named in
the last column are those of that make signoff.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Taper 20 and calibration gain 10 give gain 30 (byte 0xF8) under
       the specification, but the eco sends 28 (0xF0). The specification
       kept ``min(31, ...)``, had no release 2.1, and its RTL freeze asks
       an RTL change to keep the function of the locked benches.
     - medium
     - The specification gives ``min(28, ...)`` as release 2.1's rule and
       says that release 2.0 sends codes up to 31, lists release 2.1, and
       keeps the new rule to the patched copy, whose model and benches
       carry it, while the locked benches keep checking release 2.0. The
       interface and integration notes say the same.
     - bench of ``bws_slice_eco2`` and ``bws_top_eco2`` on the patched
       copy; bench of ``bws_slice`` and ``bws_top`` on release 2.0
   * - G2
     - The stage starts from release 2.0's slice as make rebuilds it,
       while the slice's ``[frozen]`` start is release 2.0's layout. With
       exactly 44 nets rerouted against a bound of 44, one wire that the
       rebuild draws differently fails the count.
     - medium
     - Both read the same rebuilt files in one make signoff, and the stage
       stops unless the database and DEF carry release 2.0's sha256,
       which the clean make signoff of e16ab77 gave. The committed list of
       used spares and nets also stops it on a renamed net.
     - ``tests/cases/eco2_guards.sh`` (case ``changed_base``); sign-off
       frozen of ``bws_slice_eco2``
   * - G3
     - The D nets of ``enable_gain_group`` carry ``gain_current``'s true
       value only if synthesis kept that register's polarity. Stored
       inverted, gains 0 to 2 would become 3 and 29 to 31 would pass.
     - low
     - None needed: synthesis keeps every register's polarity, which the
       equivalence of the eco netlist with the patched RTL's synthesis
       proves register by register.
     - sign-off equiv, rtl and gatesim of ``bws_slice_eco2``
   * - G4
     - Groups 9, 0 and 5 are the three nearest to the lanes' weight
       registers. Using all three takes their only inverter and AO22, the
       mux pair, and the nearest mux left is then 32 to 41 um from those
       registers.
     - low
     - Links take groups 17, 0, 11 and 5, so group 9 stays whole, at a
       longest distance of about 26 um instead of 21 um. The new D paths
       keep over 480 ps of setup slack.
     - eco plan in record r15; sign-off slack of ``bws_slice_eco2``
   * - G5
     - The kit's LEFs carry no antenna rules, so an antenna check of the
       new nets (about 30 um each on M2 to M4) reports zero whatever their
       shape.
     - low
     - The antenna check is written down as not run for want of rules, in
       the specification, the record and the README, not as a pass.
     - sign-off antenna (N/A, no rules in the kit)
   * - G6
     - The plan gave straight-line distances to the groups. The routed
       nets are at least the Manhattan length, about 29 um for the
       longest.
     - low
     - None in the design: at 30 um each way the review's estimate of the
       slack was still about +430 ps at SS.
     - new D path slacks in record r15
   * - G7
     - Items worked with no fault: sums 0 to 62 against ``min(28, sum)``
       in a model of the five gates, a disabled element with sum 62
       (0x000), ``LANES = 2`` and its hold register, a handover at a slot
       boundary, hold at FF without buffers (at least +33 ps estimated),
       the choice of one group a link, scan shift and capture, every
       ``[frozen]`` key and the count of 44 nets, and the slice's views
       at the top.
     - none
     - none
     - sign-off bench, slack, frozen and levels of both eco
       configurations; scan shift of the eco netlists

Power review
------------

The power plan of release 2.2 (specification, section Power) and its first
RTL were worked through the cases below before the RTL was committed. The
timing figures come from that RTL's own slice layout, timed with the flow's
extraction at SS and FF, and the power figures from zero-delay runs of
``+test=virus`` on it, reported at TT by the layout tool. The function
comparisons ran release 2.1's RTL and the new one side by side in the
simulator. None of these runs is a sign-off. The fixes went in before the
clean make signoff that record r17 describes, and the last column names the
checks of that run that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The slice outline follows the synthesized area at 53%, and with 530
       fewer registers the first RTL's floorplan gives a die of 101.520 x 114.480
       um (``1_floorplan.log``, cells 3,040.8 um2) against release 2.1's
       105.408 x 114.480 um. The top is four slices wide, so its die (454.032 x
       289.440 um in the integration notes), the keep-out's place at a third of
       the width, the bump map and the M7 straps over the slices all move. The
       plan named none of this.
     - medium
     - The outline is derived again from the new synthesis at 53%, as the
       release asks, so the slice narrows. The specification (section Power)
       says so, and the integration notes list the top's die, fence, keep-out
       and straps, which follow it.
     - sign-off placement and goals (die area) of both levels, the floorplan
       checks, the hand-off read-back of the LEF and GDS sizes
   * - P2
     - Function is kept only by the benches. The first RTL moves the file read from
       t+1 to t+3, cuts forwarding from five issues to three and, at
       ``LANES = 2``, selects the file word by ``half_3`` and enables the reads
       from stage 1. No project check compares it with release 2.1. Eqcheck of
       release 2.1's RTL against the first RTL's synthesized netlist, in mode reset
       with the SRAMs as boxes, reports NOT-EQUIVALENT at ``u_acc_rf_0``
       ``wdata_in[62]`` in frame 20, because a box's read data cannot be
       matched two cycles apart. Sign-off's ``rtl`` and ``equiv`` compare the
       netlist with the new RTL alone. The locked benches run ``LANES = 4``
       only, and forwarding at one to three issues back is exercised by
       ``+test=maps`` alone (mutants with ``history`` never loaded, loaded a
       cycle late, ``forward[2]`` taking ``sum``, the distance-3 compare
       removed, or ``forward[1]`` or ``forward[2]`` dropped each fail ``maps``
       and pass the other eight runs). A side-by-side simulation found no
       difference: 3 seeds at ``LANES = 4`` (about 20,600 cycles each) and at
       ``LANES = 2`` (about 14,500), maps with repeats at distances 1 to 7, one
       set at every position and random maps, 2 to 6 resets inside a sweep and
       2 to 5 starts during a sweep a run. It mismatched from cycle 2,730 with
       ``history_load`` held at 0. The locked slice bench also passed 9 of 9
       runs at ``LANES = 2`` (default changed in a scratch copy).
     - medium
     - ``make lockstep-slice`` runs the lockstep testbench
       (``tests/lockstep``) against release 2.1's slice RTL, generated from
       the commit that holds the gain ceiling in the RTL, at ``LANES = 4``
       and 2 with three seeds each, and compares every output in every
       cycle. It runs in make ci and make signoff and fails with
       ``history_load`` held at 0 (``tests/cases/lockstep_bad_gate.sh``).
       Record r17 gives the slice bench's nine runs at ``LANES = 2``.
     - ``make lockstep-slice``; ``tests/cases/lockstep_bad_gate.sh``;
       slice bench at ``LANES = 2`` in the simulator (record r17)
   * - P3
     - Judging the goal at placement passes with no change at all. The
       layout-stage power report read 12.7 mW placed, 14.9 mW after the tree
       and 14.8 mW routed on release 2.0's slice against sign-off's 14.6 mW
       (commit 89fb8a3), so release 2.0's placed slice already reads 26.7 mW
       against the goal of 27.15 mW. The same method on the first RTL gives 10.92
       mW placed (clock 0.06 mW, no tree) and 12.63 mW routed.
     - medium
     - The specification judges each measure after the clock tree, against
       the same stage of a layout of release 2.1's function, and the goal on
       the routed layout by sign-off.
     - ``make power-slice`` at ``4_place`` and ``5_cts`` on both layouts,
       sign-off's power check (record r17)
   * - P4
     - The saving itself has no test. ``history_load`` held at 1 and
       ``position_loaded`` held at 1 each pass all nine slice runs, since the
       extra loads change no output. Sign-off replaces such mutants as proved,
       so a lost gate shows only in the power report.
     - low
     - The lockstep testbench counts the history and position loads in every
       window that repeats no set, and fails unless the history gate stays
       shut and, at ``LANES = 4``, the position gate opens 16 times in 128
       cycles. It fails with ``history_load`` held at 1.
     - ``make lockstep-slice``; ``tests/cases/lockstep_bad_gate.sh``
   * - P5
     - Saving figures. The first RTL's routed layout draws 12.63 mW in its own
       cells and SRAM output nets against sign-off's 14.616 mW for release 2.1
       (sequential 5.106 against 6.727, clock 1.806 against 2.178,
       combinational 5.600 against 5.599) and the layout report's 14.8 mW for
       release 2.0. That is about 2.0 mW off, or 26.63 mW a slice and 215.6 mW
       for the block (8 slices and the top's 2.6 mW), against the plan's 1.6
       mW, 27.0 mW and 218.6 mW. The clock tree fell by 0.38 mW (293 buffers,
       1.770 mW, against 379 and 2.148 mW), twice the plan's 0.1 to 0.2 mW.
       Registers that stop loading every cycle are 720 (512 removed, 128
       ``history``, 80 ``element_2``), not 640. The gated ``history`` registers
       cost 0.27 uW each without loading, since ``sum`` still toggles their D
       pins, and the eight new gates 0.005 mW together.
     - low
     - Record r17 gives each measure's saving from the layout tool's report
       after the tree and from sign-off's power check on the routed slice.
       The specification counts 720 registers.
     - sign-off's power check; ``make power-slice`` (record r17)
   * - P6
     - The specification says that ``bws_clock_gate`` is open while its
       domain's reset is asserted. ``u_history_gate`` is enabled by
       ``history_load`` alone, and ``u_element_gate`` by ``position_loaded``,
       which follows the reset a cycle late. Neither bank has a reset, and no
       output is affected: ``history`` is read only in the cycle after it
       loads, and ``element_2`` loads before the first issue of every group.
       The reset term of ``position_loaded`` changes nothing (a copy without it
       passes all nine runs).
     - low
     - Both enables are ORed with the sweep control's reset
       (``history_load`` and ``position_loaded``), so every gate is open
       during reset as the specification says.
     - four-state reset check of both levels; lockstep resets inside a
       sweep
   * - P7
     - The specification requires every SRAM output to reach a register through
       at most one level of multiplexing. At ``LANES = 2`` the file word passes
       the ``half_3`` select and then the 3-way forward mux into ``acc_4``. At
       ``LANES = 4`` the first RTL maps the 3-way mux into one AO332x1: file clock
       204.7 ps, clock-to-output 239.8 ps (218 ps plus 10%), mux 66.2 ps, D at
       511.0 ps against 1,051.4 ps (setup 23.9 ps), slack +540.3 ps, worst
       ``acc_4`` endpoint +366.9 ps. Bit 0 of each lane's ``acc_4`` lies 5 to
       12 um east of the files.
     - low
     - The specification states the path and its two levels at
       ``LANES = 2``. The layouts are built at ``LANES = 4``, so that case is
       simulated only.
     - sign-off slack at SS of ``bws_slice``
   * - P8
     - The file's read address now comes from ``addr_stage[2]``, which also
       feeds the distance-2 and distance-3 compares. In the first RTL those
       registers sit at (17.1, 82.3) and (27.2, 87.2) um, north of both files
       (pins at x 9.4 um, y 2.2 to 70.5 um), and drive the 14 address pins and
       the compare through an INVx3 with 125 ps of slew. Setup is +564.1 ps at
       SS and hold +19.2 ps at FF, against the rule that a register near the
       macro drives every SRAM input. The same INVx3 is the first stage of the
       ``history_load`` path.
     - low
     - Left as it is. The address and the compare share the register, and
       the layout meets the SRAM inputs' setup and hold with margin.
     - sign-off slack at SS and FF of ``bws_slice``
   * - P9
     - Scan chain ends. In the first RTL's chains the first flop of chain 3 and the
       last of chain 1 are ``g_lane[1].u_lane.history[0]`` and ``history[21]``,
       behind ``u_history_gate``, so a gated register is a slice port register.
       They arrive 8.7 and 8.2 ps before the mean of the 124 port registers at
       SS (203.5 ps, range 192.2 to 208.8 ps) and 5.7 and 5.2 ps before it at
       FF, within the 25 ps bound.
     - low
     - None. The port-register skew check of every layout covers any gated
       bank that the chain order puts at a port.
     - ``make flat-timing`` skew at SS and FF; sign-off's clocks check
   * - P10
     - Figures that the change leaves stale: the scan section's chains of 1,364
       and 1,365 flops and the top's 5,737 and 5,738 (the first RTL has 4,929 flops
       in chains of 1,232, 1,232, 1,232 and 1,233), the integration notes'
       chain lengths, "within three positions" in the lane pipeline (at
       ``LANES = 2`` only neighbouring positions are forwarded, as issues two
       apart), and "the power measures below" in the RTL freeze section, which
       stands after them.
     - low
     - The scan section, the integration notes and the two sentences are
       updated from the new layouts.
     - ``scan_chains.txt`` of each layout; ``make scan-shift-slice`` and
       ``scan-shift-top``
   * - P11
     - Cases worked through with no fault. ``history_load`` at SS: arrival
       709.8 ps, gate clock at 124.9 ps against 223.6 ps at the launch
       register, gate setup 80.3 ps, slack +227.1 ps, over about 71 um from the
       sweep control to the lane gates (y 10.8 to 55.1 um) with 5 pins on one
       INVx1. ``position_loaded``: +553.8 ps. Gate enable hold at FF: +100.6 ps
       or more. Hold at FF into the gated banks: ``sum`` to ``history`` +39.9
       ps, ``pos_current`` to ``element_2`` +20.4 ps, ``history`` to ``acc_4``
       +24.4 ps, scan input of ``element_2`` +15.7 ps in shift. The builder
       hangs each new gate about three levels below the root and puts one
       BUFx16f under it. First cycle after a reset: ``history_load`` may be 1
       in the reset cycle, but ``forward`` is cleared, so that load is never
       read. ``element_2`` reloads after the reset and at each group's first
       issue. Distance 3: the read of issue i and the write of issue i-3 share
       edge t+3, the file returns the old word, and ``history`` takes ``sum``
       of i-3 at t+3 for ``acc_4`` at t+4. Distance 4 and beyond reads the file
       after the write. At ``LANES = 4`` forwards fired 896 to 1,166, 960 to
       1,096 and 443 to 581 times at one, two and three issues back. At
       ``LANES = 2`` only two back fired (1,226 to 1,648), and one and three
       never. A start during a sweep is ignored, since ``swap`` needs
       ``link_ready``. Sweeps never overlap, so a map change or reseed at the
       take meets no issue in flight. Scan: shift through all four chains of
       the routed draft passed, and every one of the 4,929 flops is on a chain.
       Virus window: ``history_clk`` 0 edges and ``element_clk`` 16 edges in
       each lane, the glitch power that zero-delay activity leaves out on the
       9.3 fF enable net is about 5 uW even at one toggle a cycle, and the
       gate-level ``+test=virus`` passed. The placed netlist is proved equal to
       the first RTL RTL (``make eq-slice-placed`` run in a scratch copy, exit 0).
     - none
     - none
     - the runs named in each case

Two-lane review
---------------

The plan of the two-lane derivative (specification, section Two-lane
derivative) was worked through the cases below before the derivative was
laid out for sign-off. The review read the specification and the interface
document, the RTL for the cases that needed it, and the floorplan and grid
logs of the outline's first layout. It ran the slice testbench at
``LANES = 2`` in the simulator (``+test=workload`` and ``+test=overrun``
passed, refresh 264 cycles). It ran no timing, IR or top-level bench, so
the cases that need them name the sign-off runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top's M7 straps stand at ``6.05 + 18k`` um, so the only pair in
       the first channel (x 90.480 to 98.496 um) lies at x 96.05 to 97.62,
       and the keep-out now starts at x 96.0. The pair either crosses the
       keep-out on M7, which the keep-out forbids below M8, or stops at it
       and no longer runs the channel's full height. In the four-lane top the
       pair lies 5.7 um clear of the keep-out.
     - medium
     - The grid stops the pair at the keep-out's south edge (y 124.6 um) and
       starts it again at its north edge (y 165.2 um), so no M7 crosses the
       keep-out. The channel's rows lie south and north of the strip and are
       fed by the two halves, and the strip's rows there by the strip's own
       straps. No setting changes, and the specification says so. The
       channel's placement blockage first covered the endcaps of the strip
       rows that the keep-out ends inside the channel, and placement stopped
       (DPL-0033, 150 endcaps), so the blockage now leaves out their height.
     - floorplan check (no wire below M8 over the keep-out, and its failing
       case), sign-off placement, grid and ir of ``bws_top_2lane``, and
       ``make ir-instances PRODUCT=2lane``
   * - T2
     - The specification derived the 84.240 um core from 2,226 um2 of
       standard cells, which gives 82.38 um and a core of 82.512 um. The
       floorplan counts 2,296.8 um2, which gives the 84.240 um that was
       built.
     - low
     - The specification gives the floorplan's count from the LEF outlines
       and says that the synthesis report holds the SRAMs at their Liberty
       areas.
     - record r18, sign-off goals (die area) and the floorplan check
   * - T3
     - The section on the derivative said that the file's read data passes
       two multiplexer levels and the forward mux before ``acc_4``. The
       accumulator within the word is selected by the lane's constant index,
       so the path holds the file select and the forward mux, as the section
       Lane pipeline says.
     - low
     - The sentence is corrected.
     - sign-off slack of ``bws_slice_2lane`` at SS
   * - T4
     - The specification gave only the four-lane chain lengths. The two-lane
       slice has four chains of 1,033 flops, and the top's core chains hold
       about 4,410.
     - low
     - The section Scan gives the derivative's lengths from its chain
       listings (1,033, and 4,410 or 4,411).
     - scan shift through every chain of both derivative levels
   * - T5
     - Cases worked through with no fault. Refresh and interpolator: the
       last write is at S+264, the take at S+265 and the interpolator's
       results are held at S+303, 17 cycles before the next ``sc_start`` at
       S+320, which then finds the holding words loaded (about S+268).
       ``REFRESH_LEN`` has 9 bits and holds 264. Handover: the burst writes
       ``SET_MAP`` at edge 55 and ``COMMIT`` at edge 91 after the strobe,
       long before the take, and a write between S+137 and S+265 reaches
       the same slot at two lanes, as the interface document says. Strobe to
       first byte: the six edges do not change. Broadcast: the farthest pin
       moves 57 to 76 um closer, so the kept budgets hold, and the fence ends
       38 um west of the keep-out. Bumps: of 48 sites only (125, 125), a VDD
       site just north of slice 1, meets the keep-out (23 VDD and 24 VSS).
       Clock: slice 1's clock pin lies 7.3 um east of the keep-out, and
       slices 1 to 3 are reached round it. Hold: the weight SRAM's write
       data comes from ``weight`` and ``weight_prev`` straight, and needs no
       exception. Power: 8.77 to 8.89 mW of own cells a slice, 22.8 mW a
       slice and 185.1 mW for the block against 23.5 and 192.0.
     - none
     - none
     - ``refresh_cycles`` and the benches of ``bws_slice_2lane``; IR,
       flat timing, skew and hold from the clean make signoff (record r19)
