Design review
=============

The plan was reviewed against the requirements by reading, and each finding
below was worked through a concrete case. The table keeps the failing case,
its severity, the fix and the test or run that covers it. Findings R1 to
R11 come from the first review of the plan, and S1 to S5 from a second
review of the same plan.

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
     - The AXI ready outputs are registers that go low while the control
       side sees either reset. An access cut by the core reset is answered
       SLVERR, and the core side drops the answer of an access whose
       control side was reset.
     - top bench ``+test=reset_axi`` (each reset in every cycle of a write
       and of a read) and ``+test=resets`` (each reset in mid-traffic, both
       at their minimum lengths, an access in the first cycle after each)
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
     - The control side sees the core reset through a two-flop
       synchronizer, and the ready outputs are register outputs that
       change only at ``ctl_clk`` edges.
     - top bench ``+test=reset_axi``, and the top's sign-off crossings
       check with the four reset synchronizers listed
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
     - slice bench ``+test=startup``, top bench ``+test=workload`` and
       ``+test=resets``
