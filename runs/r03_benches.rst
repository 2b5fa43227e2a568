Benches and mutation runs
=========================

Both benches were run by the sign-off's function checks (``make ci``, which
calls ``signoff run ... --only lock,design,bench,mutants`` at both levels) on
a clean clone, first of commit d41731d and last of f473b7a, whose figures
the table gives. Every run of both benches passed in the sign-off's Verilator build,
and in the simulator (``make sim-slice sim-top``).

========================= ============ ================== ====================
Level                     Bench runs   Mutants (all)      Mutants (control)
========================= ============ ================== ====================
slice                     8 of 8       29 of 30, 97%      19 of 20, 95%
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

The survivors below are thought invisible at the ports, by reading the
RTL; none is proved so.

===== ======= =========================================== ======================================
Level Number  Change                                      Why no port shows it
===== ======= =========================================== ======================================
slice 7       clock of one calibration prefetch gate      the bank loads half a cycle early from
              inverted                                    a stable SRAM output, and no capture
                                                          or write copy falls in that half cycle
slice 93      position SRAM enable stuck at 1             adds idle reads only; every sampled
                                                          output follows a read that the design
                                                          makes anyway
top   1       weight SRAM enable stuck at 1 in reset      adds reads during reset only
top   15      reset value of one broadcast data bit       the data is sampled only with a valid
top   97      holding-read state machine step             repeats reads of a word already held
top   102     prefetch register unreset in slice 0        overwritten one edge later, before any
                                                          sweep
===== ======= =========================================== ======================================

Two slice survivors of the first runs were then caught by directed checks
in ``+test=sram``. Survivor 101 (a calibration write not held off by a
prefetch read) is caught by position and calibration writes in every phase
of a sweep's prefetch and right after a reset, each followed by a read-back
of all 128 words. The bench had spaced its writes so that they always fell
in the cycles between prefetch reads. Survivor 4 (lane sum bit 12 inverted)
had been thought invisible, but the flipped bit is stored and the next
update carries it upward, so an element held 2^11 below a phase rounding
edge shows it.

The slice bench was then restructured so that Verilator builds it in about
20 s instead of 19 minutes, because Verilator inlines a bench's module
tasks and the stimulus now lives in a class (commit 9e9e0f5). The slice's
mutation run on that bench gave the same verdicts and survivors.

Other weaknesses of the benches: the slice bench compares read latency only
against the 2 to 5 cycle window, does not compare ``st_overrun`` for 4 to 5
cycles after each set or clear, and never commits while the interpolator
still holds unused results. The top bench's status checks allow a band of
630 to 660 cycles for STROBE_MISSING, and its ``irq`` check waits for the
expected level to be steady for 16 cycles.

Not run here: coverage (from RTL freeze on), gate-level simulation and the
four-state reset simulation.
