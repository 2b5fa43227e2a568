Release 2.4: RUN at the sweep start and the reset path
======================================================

Release 2.4 mends three defects of release 2.3.1's RTL, in both products,
and lays out all four levels again from the changed RTL. No constraint
budget, floorplan or flow stage changed beyond what the mends need.

RUN taken a slot early
----------------------

The interpolator formed ``sweep_enable`` at its take, S+137 at four lanes
and S+265 at two, and the next sweep used it. A ``CTRL`` write between the
take and the next ``sc_start`` therefore reached the sweep after next. A
stop that landed after the take left the next sweep enabled (link 20 of
slice 5 sent 0xF34 where 0x000 was due), that stale sweep set the enable
memory again after the ``RUN = 0`` write had cleared it, so a restart
without a full reseed sent enabled weights, and a bring-up whose ``RUN``
write landed after the first preparation's take left the full-reseed sweep
disabled with ``RESEED_REQ`` used up, so every frame stayed zero. The
interpolator now holds only whether every set is reseeded, and the sweep
control decides ``sweep_enable`` at ``run_sweep`` from ``RUN`` and the
enable memory as they stand after edge S, holds it for the lanes and sets
the memory from it. A ``CTRL`` write registered at the slice's pins by S-1
governs the sweep of S (the lakeside-bws specification, section Start-up
and overruns).

AXI beats taken in the core reset
---------------------------------

The control side saw the core reset through a two-flop ``ctl_clk``
synchronizer of the raw input while the core registers were reset at once,
so AW, W and AR beats were taken for two to three ``ctl_clk`` edges with
the core logic behind the port in reset. The core synchronizer now has four
stages on ``core_clk``. The control side stops at its second stage, so the
ready registers fall after the 2nd ``ctl_clk`` edge, two ``core_clk``
edges before the core registers take the reset at the 5th, and they rise
only once the last stage has released. The control side clears its request
toggle only while it sees the last stage, at the edge at which the core
clears its own, so no request stands between the two. The control
synchronizer has three stages and the ready outputs follow its second, so
they are low at the edge at which the control registers are reset.

Asynchronous assertion into synchronous resets
----------------------------------------------

``bws_reset_sync`` asserted its output asynchronously, while every register
behind it has a synchronous reset, so the reset reached their D logic at
an arbitrary point in the cycle and no timing check covered it. Two
registers of one domain could take the reset at different edges. The
bridge relies on ``core_up`` and ``ack_toggle``, and on ``ctl_up`` and
``req_toggle``, clearing at one edge: split, a read in flight could be
answered OKAY with data 0, and a control reset alone could issue a request
that no master sent. Both synchronizers now take the assertion on their
clock too, so each reset net is an ordinary timed path from the last stage
to every register of its domain, and the bridge's two synchronizers of the
raw resets are gone. The SDC bounds only the wire from each reset port to
its synchronizer's first stage, sign-off's crossings list that first stage,
and the synchronizer flops stay off the scan chains by name.

Tests that fail before the mends
--------------------------------

Each new check fails on a patch that brings back release 2.3.1's behaviour
and passes on the RTL, at both lane counts. The patches are
``tests/cases/rtl_run_at_take.patch`` (the take-time ``RUN``),
``rtl_reset_path_2p3.patch`` (the whole old reset path) and
``rtl_reset_assert_async.patch`` (only the assertion made asynchronous).
``make ci`` runs every case.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Case and patch
     - Result on the patch
   * - slice ``+test=run_edges``: stop, restart, bring-up, and writes at
       S-1 and S
     - ``slice_run_at_take.sh``, ``rtl_run_at_take``
     - fails in parts a to d at S-1, at both lane counts
   * - the same
     - ``slice_run_one_edge_late.sh``, with its own patch taking ``RUN``
       one edge late
     - fails on the writes at S, while ``startup`` passes
   * - top ``run_stop``, ``run_restart`` and ``run_bring_up``
     - ``top_run_at_take.sh``, ``rtl_run_at_take``
     - exactly these three runs fail and 8 of 11 pass ("frame 3 of slice s
       is all zero, but CTRL.RUN was 1 when the sweep that reseeded all
       eight sets started")
   * - top ``reset_ports``: each reset alone at six phases, requests from
       every ``ctl_clk`` edge
     - ``top_ready_in_core_reset.sh``, ``rtl_reset_path_2p3``
     - 12 failures "a held request was taken at core_clk edge N, before the
       core registers left the reset", and every top run fails
   * - the same
     - ``top_reset_assert_async.sh``, ``rtl_reset_assert_async``
     - "link_valid low after core_clk edge 7" (edge 4 instead of 8)
   * - reset probe: synchronizer outputs change only at a rising clock edge
     - ``probe_reset_assert_async.sh``, ``rtl_reset_assert_async``
     - both outputs of both synchronizers caught in 11 of 11 top runs

A zero-delay simulation cannot show two registers splitting on a reset, so
the probe checks the cause: with the assertion asynchronous, each
synchronizer output falls at the input's fall, between clock edges. The
top testbench's other reset checks follow the new Resets tables, and its
model takes a core reset at the release, because strobes sampled before
the 4th edge still launch a frame from the state before it.

Layouts and sign-off
--------------------

The changed RTL was synthesized and laid out again at all four levels with
the unchanged floorplans and flow (4 min 3 s at 8 threads). Every figure
below is from one clean ``make signoff`` of commit 317e338: a fresh clone
with an empty build folder under ``/var/cache``, the lock beside it,
``THREADS=8 SIGNOFF_JOBS=6``, 105 min 32 s wall, with a make ci and other runs on the machine part of the time, ending ``signoff: 41 passed, 0
failed``. The routed DEFs equal those of the trial layouts from which
``signoff run --record`` wrote the sign-off record rows (commit 317e338),
so the clean run's record check compared every level's figures and passed.
``runs/r21_make_signoff.txt`` holds its result lines and
``runs/r21_signoff_bws_*.txt`` the four sign-off logs.

==================== ============== ==========================================
Configuration        Verdict        Checks
==================== ============== ==========================================
``bws_slice``        SIGNOFF PASS   29 passed, record within 2%
``bws_top``          SIGNOFF PASS   30 passed, record within 2%
``bws_slice_2lane``  SIGNOFF PASS   29 passed, record within 2%
``bws_top_2lane``    SIGNOFF PASS   30 passed, record within 2%
==================== ============== ==========================================

============================= ======================= ======================= ======================= =======================
Figure                        four-lane 2.3.1 (r20)   four-lane 2.4 (r21)     two-lane 2.3.1 (r20)    two-lane 2.4 (r21)
============================= ======================= ======================= ======================= =======================
synthesized cells, slice/top  19,029 / 6,974          18,872 / 6,961          13,810 / 6,974          13,723 / 6,961
die, slice / top              11,622 / 126,914 um2    11,622 / 126,914 um2    9,891 / 109,408 um2     9,842 / 108,908 um2
setup SS, slice / top         +65.8 / +58.6 ps        +72.4 / +59.4 ps        +70.5 / +57.8 ps        +62.8 / +61.8 ps
hold FF, slice / top          +14.2 / +14.8 ps        +13.8 / +14.7 ps        +13.7 / +14.8 ps        +11.3 / +14.8 ps
flat setup SS / hold FF       +65.8 / +14.2 ps        +45.7 / +13.8 ps        +70.5 / +13.7 ps        +62.2 / +13.8 ps
port registers from mean      21.6 SS / 11.6 FF ps    24.4 SS / 18.3 FF ps    21.5 SS / 16.3 FF ps    18.3 SS / 22.1 FF ps
ctl_clk gap SS / FF           +5.5 / -1.1 ps          -14.7 / -17.5 ps        -9.2 / +4.4 ps          +3.6 / +5.7 ps
slice power                   26.550 mW               26.625 mW               22.030 mW               21.939 mW
block power (goal)            215.134 mW (219.9)      215.594 mW (219.9)      178.822 mW (192.0)      178.144 mW (192.0)
static drop, slice VDD / VSS  0.516 / 0.501%          0.509 / 0.599%          0.429% VDD              0.516 / 0.440%
static drop, top VDD / VSS    0.928 / 0.810%          0.939 / 1.028%          1.055 / 0.781%          0.877 / 1.005%
worst instance at 1.25x       1.681% u_slice_0        1.673% u_slice_0        1.406% u_slice_0        1.542% u_slice_1
SLVT, slice / top             11.7 / 9.8%             11.6 / 9.6%             8.2 / 9.8%              7.7 / 6.9%
============================= ======================= ======================= ======================= =======================

The mends replace the two asynchronous-reset synchronizers (four cells)
and the bridge's two synchronizers of the raw resets (four flip-flops) with
synchronizers of four and three plain flip-flops, and add the
``sweep_enable`` register to each slice's sweep control, so the cell counts
move by resynthesis alone. The narrowest margins of the new layouts are the four-lane block's
slice port registers at SS, 24.4 ps from their mean against 25 ps, and the
four-lane slice's VSS drop, 0.599% against 0.6%. In the four-lane top the
west slices' registers arrive about 16 ps after the east slices' at SS
(568 to 572 against 551 to 557 ps) and the top's registers earliest (mean
545.2 ps). The routed eco delayed the pins of ``u_slice_2`` and
``u_slice_3`` by one buffer each, which left the spread within the bound.
The worst flat path at SS is the ``slot_time[24]`` input into the strobe
port register, which is also the top's worst path at its own sign-off
(+59.4 ps); flat timing reads it at +45.7 ps. The two-lane slice's hold
at FF is +11.3 ps against the 10 ps bound. The four-lane top's ``core_clk``
registers sit at 545.4 ps at SS (mean over the top's registers), against
423.5 ps in release 2.3.1. The tree stage put the slices' registers at
439.0 ps, against 350.8 ps in release 2.2's layout, and delayed the top's
registers to match (470.8 against 469.9 ps after its delay buffers), so
every hand-off port delay moved with it. The cause of the slices' later
insertion was not analysed.

Coverage, mutants and probes
----------------------------

==================== =================== ===================== ==========================================
Configuration        Coverage, lines /   Mutants, all /        Survivors
                     branches            control
==================== =================== ===================== ==========================================
``bws_slice``        100 / 100%          29 of 30, 19 of 20    7, 93
``bws_top``          99.6 / 99.6%        27 of 30, 17 of 20    1, 9, 14, 97, 99, 102
``bws_slice_2lane``  99.2 / 99.1%        29 of 30, 19 of 20    6, 92
``bws_top_2lane``    98.8 / 98.7%        27 of 30, 17 of 20    1, 7, 15, 97, 99, 103
==================== =================== ===================== ==========================================

The changed RTL changed the top's mutant draw. Survivors 1, 14 (15), 97 and
102 (103) are those of release 2.3.1, and the probes of that release still
catch them. Two are new, and no port shows either:

- 9 (7 at two lanes), bit 8 of lane 0's registered middle partial product
  in slice 2 stuck at 1. It adds 2^11 to a reseeded accumulator and 2 to a
  normal update, against a phase LSB of 2^26.
- 99, the preparation's state, step and burst index never reset. A
  preparation cut by a core reset runs on, and the slices drop or take its
  broadcasts without any frame changing.

Two new probes catch them, and the specification now states their rules
(sections Lane pipeline and Slot sequencing). The lane probe checks at
every cycle that the first product stage sums to the signed products of
the position and operand registers of the edge before. The preparation
probe checks that no preparation runs from a core reset to the next
accepted strobe, and counts the resets that meet a running preparation
(1 in ``resets`` and 13 in ``reset_ports``). ``tests/cases/probe_mutants.sh``
applies each as a patch: with ``lane_middle_bit_stuck.patch`` (lane 0 of
every slice, since every lane at once shows in the virus run) the bench
alone passes 11 of 11 top runs and 8 of 11 fail on the lane probe, and
with ``preparation_reset_lost.patch`` the bench alone passes 11 of 11 and
``resets`` and ``reset_ports`` fail on the preparation probe, at both lane
counts. Sign-off's figures still count all six as survivors, because its
mutant check runs its bench without the probes.

Runs
----

``make ci`` on a clean clone of commit e8f770e (the tests of this release)
with an empty HOME passed 33 of 33 checks in 1,322 s, while the clean make
signoff ran beside it. Release 2.4 is commit 304f571, which added this
record, and ``make ci`` on a clean clone of it with an empty HOME passed 33
of 33 checks in 911 s on an otherwise idle machine.

The top testbench's virus window counts cycles at the nominal 0.909 ns,
while the simulated clock runs at 0.910 ns (its half period rounds to
455 ps), so the window that sign-off takes for the top's own cells starts
9 cycles early. ``signoff run --only power`` on a copy of each top's
configuration with the window moved to the simulated cycles (7,639 to
7,756 ns) gave 215.598 mW against 215.590 mW for the four-lane block and
178.148 mW against 178.144 mW for the two-lane one. The slices' windows
come from the simulated time and are right. The window was left as it
is.

What was not checked, and what is open
--------------------------------------

- ``signoff run --release`` was not run on release 2.4. The clean make
  signoff's four runs, with the lock and record comparisons, are its
  sign-off.
- The top testbench's virus window starts 9 cycles early, as above.
- The lockstep testbench of the slice RTL against release 2.1's passed 6 of
  6 unchanged, so its traffic never writes ``CTRL.RUN`` where the old and
  new rules differ, and it does not cover the ``RUN`` mend.
- The two-lane top's routed eco buffered ``u_slice_2``'s clock pin in its
  third and last round, so no extraction of the eco judged the pins again.
  Flat timing on the final layout read the port registers 18.3 ps (SS) and
  22.1 ps (FF) from their mean, against 25 ps.
- Timing through the SRAMs rests on their typical-only views, derated by
  10% at SS and FF. Sign-off's DRC judges sampled windows of each die, and
  the kit has no antenna rules.
- Six survivors of each top's draw and two of each slice's stand in
  sign-off's figures, caught only by the probes outside it.
- The narrowest margins: the four-lane block's slice port registers at SS
  (24.4 ps against 25), the four-lane slice's VSS drop (0.599% against
  0.6%) and the two-lane slice's hold at FF (+11.3 ps against +10).
- Unchanged from release 2.3.1: the slice port budgets come from the
  four-lane top, glitch power is not counted, and no rule keeps
  clock-trunk buffers off the keep-out edges.
