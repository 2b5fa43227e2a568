Benches and mutation runs
=========================

Both benches were run by the sign-off's function checks (``make ci``, which
calls ``signoff run ... --only lock,design,bench,mutants`` at both levels) on
a clean clone of commit d41731d with the sign-off configurations of this
record. Every run of both benches passed in the sign-off's Verilator build,
and in the simulator (``make sim-slice sim-top``).

========================= ============ ================== ====================
Level                     Bench runs   Mutants (all)      Mutants (control)
========================= ============ ================== ====================
slice                     8 of 8       28 of 30, 93%      18 of 20, 90%
top                       7 of 7       28 of 30, 93%      18 of 20, 90%
========================= ============ ================== ====================

The bars are 85% and 70%. The figures of the workload runs are
``slot_latency_cycles`` 6, ``link_cycles`` 192 and ``refresh_cycles`` 136,
and each bench asserts them exactly. The virus runs mark their busy window
at 2406 to 2534 ns (slice) and 8393 to 8521 ns (top).

First-cycle request after a slice reset
---------------------------------------

The slice bench's first read after reset timed out::

    BENCH FAIL: cycle 10: no read return within 5 cycles of the request at cycle 5

The broadcast and ``sc_start`` pin registers were cleared by the registered
reset, which is still asserted at the first edge that samples ``rst_n``
high, so a request presented in the first cycle after the reset was lost.
The specification requires that request to be performed. The two pin
registers now clear on the port's own level (commit c64f95f), and every
slice run passes. The top bench passed before and after the change,
because the top never sends a request in the slice's first cycle.

Mutants that survive
--------------------

The top's first mutation run caught 25 of 30 (83%, under the bar). The top
bench then gained read-backs of every slice's SRAM words with bit-clearing
patterns, of the shadow registers after a preparation and of every register
after a core reset, handovers to maps with repeated sets, and a commit
placed inside the preparation burst, which makes the order of the attitude
writes visible. That run is tuned to the burst's timing to one ``ctl_clk``
cycle, so a change of the burst's timing makes it fail and must be followed
by a new offset.

The survivors below are thought invisible at the ports; none is proved so.

===== ======= =========================================== ======================================
Level Number  Change                                      Why no port shows it
===== ======= =========================================== ======================================
slice 4       lane sum bit 12 inverted                    a flip of bit 12 never crosses a phase
                                                          rounding edge, which lies on a multiple
                                                          of 2^21, and the error it leaves in the
                                                          accumulator stays far below a phase step
slice 7       clock of one calibration prefetch gate      the bank captures the same stable SRAM
              inverted                                    output half a cycle earlier
slice 93      position SRAM enable stuck at 1             adds idle reads only
slice 101     calibration write not held off by a fetch   not analysed; a write that lands in a
                                                          fetch cycle needs a directed test
top   1       weight SRAM enable stuck at 1 in reset      adds reads during reset only
top   15      reset value of one broadcast data bit       the data is sampled only with a valid
top   97      holding-read state machine step             repeats reads of a word already held
top   102     prefetch register unreset in slice 0        overwritten one edge later, before any
                                                          sweep
===== ======= =========================================== ======================================

Survivor 101 of the slice is a weakness of the slice bench: its virus run
writes calibration words during sweeps, but no run forces a write into the
exact cycle of a fetch and then compares the word. It is left open.

Not run here: coverage (from RTL freeze on), gate-level simulation and the
four-state reset simulation.
