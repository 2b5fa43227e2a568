Release 2.3.1: the two-lane top signed off
===========================================

Release 2.3 left ``bws_top_2lane`` SIGNOFF OPEN on seven items (record
r19), all from the top testbench. Its model was compared with the first
read of a slice's ``INFO`` before the bench set the lane count from that
read, and its handover run wrote ``ATT_CLR`` at edge 150 of slot 15, which
at two lanes lands before the slice's take at S+265. Release 2.3.1 makes
the testbench correct at either lane count, adds probes that catch every
surviving mutant of sign-off's draws, and signs off all four
configurations. No RTL, constraint or layout script changed, and the
layouts equal release 2.3's byte for byte.

Every figure below is from one clean ``make signoff`` of commit 9f9cdf7: a
fresh clone with an empty build folder under ``/var/cache``, the lock
beside it, ``THREADS=8 SIGNOFF_JOBS=6``, 72 min 10 s wall on an otherwise
idle machine, ending ``signoff: 41 passed, 0 failed``.
``runs/r20_make_signoff.txt`` holds its result lines, and ``runs/r20_signoff_bws_*.txt`` the four
sign-off runs' logs.

==================== ============== ==========================================
Configuration        Verdict        Checks
==================== ============== ==========================================
``bws_slice``        SIGNOFF PASS   29 passed, record within 2%
``bws_top``          SIGNOFF PASS   30 passed, record within 2%
``bws_slice_2lane``  SIGNOFF PASS   29 passed, record within 2%
``bws_top_2lane``    SIGNOFF PASS   30 passed, record within 2%
==================== ============== ==========================================

``tb/pending`` is empty. The routed DEF and Verilog of all four levels
equal those of release 2.3's clean run (record r19) byte for byte, so every
layout figure of r19 holds, and the record check compared each level's
figures with its rows in ``runs/signoff.csv`` and passed. The two-lane top's
bench figures and power were written to those rows by one ``signoff run
--record`` on release 2.3's layouts before the clean run, with the
testbench of commit 2f64c8e (SIGNOFF PASS, 29 checks, the record check not
applying), and committed in 9f9cdf7.

Testbench changes
-----------------

The top testbench takes the lane count from the build's ``BWS_LANES``
define (4 where it is not set), as the RTL does, and sets its model to it
before the first register read. Every ``INFO`` read, in the workload's
bring-up and in the register run, goes through the model compare and the
response check. The check that ``INFO.LANES`` is 2 or 4 stays in the
bring-up and is added to the register run.
The handover run waits for the take edge of the lane count before its
attitude clears: the slice's ``sc_start`` input register loads 3 edges
after the strobe's port register, and the take follows ``512/LANES + 9``
edges later, so the clears start at edge 150 at four lanes, as before, and
at 278 at two. Against release 2.3's bench the diff holds these three
places and that added check. Every
four-lane run prints the same lines as in release 2.3, figures and pass
lines included, in the simulator. The slice testbench adds one check: an
``INFO`` that disagrees with the build's lane count fails.

=================================================== ================================================
Failing case                                        Result
=================================================== ================================================
``bench_lane_mismatch.sh``: each bench built for    the top's four runs fail on the first ``INFO``
the other lane count than the RTL's                 read (``read of 8c8c returned 00000002,
                                                    expected 00000004`` and the reverse), the
                                                    slice's two on ``INFO reads ..., built for
                                                    LANES ...``
``top_bench_2lane_four_lane_clear.sh``: the clear   the two-lane handover run fails on the link
kept at edge 150                                    compare (``link 3 byte 10 is de, expected
                                                    ee``), and the same copy passes at four lanes
=================================================== ================================================

The seven items
---------------

================ ===================== ==================================================
Item             Release 2.3           Release 2.3.1 (sign-off)
================ ===================== ==================================================
bench            open                  7 runs pass, slot latency 6, frame 192, refresh 264
gatesim          open                  7 runs pass on the synthesized and routed netlists
                                       from three random starts and from all ones
coverage         open                  98.8% of lines, 98.7% of branches
mutants          open                  28 of 30 (93.3%), 18 of 20 in control (90%)
power            open                  178.822 mW against 192.0
ir               open                  1.055% (VDD), 0.781% (VSS) against 1.8%
goals            open                  slot latency, frame, refresh, die area and power met
================ ===================== ==================================================

Before and after
----------------

Release 2.3's figures for the two-lane top were own runs on the patched
bench: the layout tool's power on its virus window and its solution of the
top's grid. Release 2.3.1's are sign-off's, on the same routed layouts.

============================= ==================== ==================== ==============
Figure                        2.3 (own run)        2.3.1 (sign-off)     Difference
============================= ==================== ==================== ==============
block power at virus load     178.900 mW           178.822 mW           -0.078 mW
top's own cells               2.658 mW             2.581 mW             -0.077 mW
top static drop, VDD          1.219%               1.055%               -0.164 points
top static drop, VSS          0.927%               0.781%               -0.146 points
worst VDD place               leaf clock buffer    ``_08566_``          both in the
                              (19.82, 151.47)      (19.818, 151.47)     fence
worst instance at 1.25x       1.523% (top cells    1.406%               -0.117 points
                              VDD)                 (``u_slice_0`` VSS)
============================= ==================== ==================== ==============

The slice instances' drops at 1.25 times the load (``make ir-instances
PRODUCT=2lane``, now reading sign-off's top drop) are 1.049% to 1.406%, and
the top's own cells 1.318% (VDD) and 0.976% (VSS), all against 3%. The own
run's solution of the top's grid put more drop on the top's own cells and
less over the slices than sign-off's does, so the worst place moved from
the top's cells to ``u_slice_0``. Both solutions are static, with the
slices at their sign-off power.

Probes for the surviving mutants
--------------------------------

Sign-off's mutant draws leave two survivors in each slice configuration
and four in each top, and no run shows them at a port. Each changes a
clock gate's clock pin, an SRAM enable or a register's value in cycles
whose data no output uses. By reading the RTL, the one effect of the first
that could reach a port is one that the specification leaves free: a
calibration write in the last cycle before its group is used may reach
the sweep or not (the lakeside-bws interface, section Collisions in a slice).
Checks bound into the design caught the two
slice survivors in the simulator in every run, but sign-off's design check
refuses a bench that reaches inside the design (``bench/inside: 2 places
where the bench reaches inside the design``), so the checks stand in
``tb/bws_probes.sv`` and ``tb/bws_top_probes.sv``, which ``make
probe-slice``, ``probe-top`` and their ``-2lane`` forms bind into the RTL
under the testbenches. The specification now states the rules that they
check (sections Memories and Top units). ``tests/cases/probe_mutants.sh``
applies each survivor as an RTL patch, runs the testbench alone, which
passes every run as sign-off found, and runs it with the probes:

============================== ========================= =================================== ==============
Survivor (four-lane, two-lane) Change                    Probe                               Runs failed
============================== ========================= =================================== ==============
slice 7, 6                     clock inverted at the     a gated clock rises only while its  9 of 9 at both
                               cell pin of               clock is high                       lane counts
                               ``u_sweep.g_next[1]``'s
                               calibration gate
slice 93, 92                   ``u_cfg.pos_ce`` stuck    position and calibration SRAMs      9 of 9
                               at 1                      enabled only for prefetch and table
                                                         accesses
top 1, 1                       weight SRAM enable at 1   no SRAM or prefetch register        7 of 7
                               while the reset acts      active while the reset acts
top 14, 15                     bit 19 of the broadcast   the broadcast bus holds 0 from a    7 of 7
                               data's reset value        reset to the first request
top 97, 97                     holding read started in   exactly two weight SRAM reads       6 of 7 (not
                               every step                between a frame's end and the swap  ``reset_axi``)
top 102, 103                   ``fetch_read_1`` not      no SRAM or prefetch register        7 of 7
                               reset                     active while the reset acts
============================== ========================= =================================== ==============

Sign-off's figures still count these mutants as survivors, since its
mutant check runs its bench without the probes.

Coverage and mutants
--------------------

==================== =================== ===================== ==========================================
Configuration        Coverage, lines /   Mutants, all /        Survivors
                     branches            control
==================== =================== ===================== ==========================================
``bws_slice``        100 / 100%          29 of 30, 19 of 20    7, 93
``bws_top``          99.6 / 99.6%        28 of 30, 18 of 20    1, 14, 97, 102
``bws_slice_2lane``  99.2 / 99.0%        29 of 30, 19 of 20    6, 92
``bws_top_2lane``    98.8 / 98.7%        28 of 30, 18 of 20    1, 15, 97, 103
==================== =================== ===================== ==========================================

The testbench changes moved no coverage or mutant figure of the four-lane
configurations. The two-lane top leaves the forward mux's distance-1 and
distance-3 arms (which two lanes never take), a clear written in the
take's cycle and the loader's default arm, as the four-lane top does, and
two table reads that wait for a prefetch (``track_pending`` and
``cal_pending`` in ``bws_slice_cfg``), which its runs never meet.

Release runs
------------

Release 2.3.1 is commit 5c81ff0, which added this record. ``signoff run
--release`` ran for each configuration on a clone of it whose build folder
was the clean run's, so each read that run's layouts
(``runs/r20_release_*.txt``):

==================== ================================================================
Configuration        Verdict
==================== ================================================================
``bws_slice``        SIGNOFF PASS, 29 passed
``bws_top``          SIGNOFF PASS, 30 passed
``bws_slice_2lane``  SIGNOFF PASS, 29 passed
``bws_top_2lane``    SIGNOFF PASS, 30 passed
==================== ================================================================

``make ci`` on a clean clone of commit 9f9cdf7 with an empty HOME passed
27 of 27 checks in 510 s (8 min 30 s), both tops' mutant runs included.

What was not checked, and what is open
--------------------------------------

- The probes run in the project's own simulations, not in sign-off's
  mutant check, which counts the six survivors as before.
- The slice's port budgets are those derived for the four-lane top.
- SRAM timing rests on typical-only views, DRC on sampled windows, and the
  rtl check on random compare points for a few registers. The kit has no
  antenna rules. Glitch power is not counted.
- The top's port registers run 18.5 ps after the slices' mean at SS in the
  derivative (16.8 ps in the four-lane block), and setup repair sizes the
  attitude registers to its margin (record r19).
- No rule keeps the clock trunk's buffers off the keep-out's edges (record
  r19).
