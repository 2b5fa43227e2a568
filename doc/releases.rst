Releases
========

Every release of lakeside-bws is one commit of this repository, whose
``make signoff`` rebuilds the release's layouts and signs them off.

======= ======== ======== ==================================== ===================================
Release Commit   core_clk Change                               Builds
======= ======== ======== ==================================== ===================================
1.0.1   b3bee5d  1.0 GHz  first signed off at both levels      ``make signoff`` in its commit
1.1     83bd882  1.0 GHz  scan order along the tree            ``make signoff`` in its commit
1.2     ad90d31  1.0 GHz  eco: all-zero disabled weight        ``make signoff`` in its commit
2.0     2d354be  1.1 GHz  new layouts with spare gates         ``make signoff`` in its commit
2.1     c624934  1.1 GHz  metal-only eco: gain at most 28      ``make signoff`` in its commit
2.2     8f29b22  1.1 GHz  new layouts, lower power, gain at    ``make signoff`` in its commit
                          most 28
2.3     f0bbb41  1.1 GHz  two-lane derivative beside the       ``make signoff`` in its commit
                          four-lane block of 2.2
2.3.1   5c81ff0  1.1 GHz  top testbench at either lane count,  ``make signoff`` in its commit
                          two-lane top signed off
2.4     304f571  1.1 GHz  RUN at the sweep start, AXI ready    ``make signoff`` in its commit
                          low before the core reset acts,
                          synchronous reset assertion; new
                          layouts of all four levels
2.4.1   7e03a94  1.1 GHz  ``ctl_rst_n`` at least 5 cycles;     ``make signoff`` in this tree
                          release 2.4's layouts
======= ======== ======== ==================================== ===================================

Release 1.2 is release 1.1's layout with a patch and an eco script on its
routed slice, kept in its own commit. Release 2.0 carries release 1.2's
function in its RTL and lays out both levels again. Release 2.1 is release
2.0's layout with the gain ceiling made by metal and vias on its routed
slice. Its commit builds it: its ``make signoff`` rebuilds release 2.0,
applies the eco and signs off both, and ``make eco2-handoff`` hands it off
(record r15). Release 2.2 carries release 2.1's function in its RTL and
lays out both levels again.

Release 2.3 adds the two-lane derivative and rebuilds release 2.2's layouts
unchanged. Its two-lane top was not signed off, because the top testbench of
that release compared its first read of ``INFO`` with a four-lane model and
timed its handover run to the four-lane take (record r19). A patched copy of
the bench, the layout tool's power and drop runs and the instance drop check
stood in for the seven open items.

Release 2.3.1 changes the testbenches and the checks, and no RTL, constraint
or layout stage. The top testbench takes the lane count from the build, so
sign-off itself judges the two-lane top's bench, gate-level simulation,
coverage, mutants, power and IR drop. The patched bench and the stand-ins
for its power and drop are gone. Probes bound inside the design catch the
surviving mutants of sign-off's draws. Its clean make signoff (record r20)
rebuilt release 2.3's layouts byte for byte and signed off all
four configurations, and ``signoff run --release`` on commit 5c81ff0
passed for all four.

Release 2.4 mends three defects of the RTL of both products, found after
release 2.3.1, and lays out all four levels again (record r21). A slice
takes ``CTRL.RUN`` as the sweep starts, not at the interpolator's take a
slot earlier. The AXI ready outputs fall two ``core_clk`` edges before the
core registers take a core reset and rise only after they have left it.
Both reset synchronizers take the assertion on their clock as well as the
release, so every register of a domain takes its reset at one timed edge.
No metal or eco script of an earlier layout applies to these layouts, and
the routed eco stage of the flow (``flow/eco.tcl``) runs as part of every
layout.

Release 2.4.1 changes the documents and the top testbench, and no RTL,
constraint or layout stage. The minimum length of ``ctl_rst_n`` is 5
``ctl_clk`` cycles, so that an assertion taken one edge late still resets
the AXI valid outputs by the first edge after the release, and the top
testbench holds the control reset at that length. Its clean make signoff
(record r22) rebuilt release 2.4's layouts byte for byte with the same
figures, and ``signoff run --release`` on commit 8cd9ee0 passed for all
four configurations.

The commits after release 2.4.1 change the documents and the four-state
reset check's bench, which holds ``ctl_rst_n`` for its 5-cycle minimum.
The check passed on release 2.4.1's routed netlists of both tops (record
r23, commit 8497e52). Every other check reads what release 2.4.1's does,
so ``make signoff`` in this tree rebuilds release 2.4.1's layouts; it has
not run on this tree since that bench change.

Make targets
------------

``make ci``
    The test command, which CI runs. It runs sign-off's lock, design, bench,
    coverage and mutant checks at both levels of both products. Its failing
    cases run each testbench on RTL built for the other lane count, and the
    top testbench at two lanes with its attitude clear on the four-lane
    edge, and the RTL with release 2.3.1's take-time ``RUN`` and reset path
    brought back by patches, which the runs and the probe written for them
    must fail. It runs both testbenches with the probes at both lane counts
    with the probes' failing case, and the lockstep testbench of the slice
    RTL against release 2.1's with its failing case. Both slices are synthesized and placed with their
    equivalence proofs and floorplan checks, the four-lane one with the
    floorplan check's failing case, and every level gets early sign-off. Each
    check prints one line and the run ends with the totals.

``make signoff``
    Rebuilds both levels of both products from the netlists to GDS, runs the
    sign-off of each level and the own checks on the routed layouts: flat
    timing and cross-level skew at SS and FF in both modes, the static drop
    of each slice instance at 1.25 times the virus load, the IR hot-spot
    listing, scan shift through every chain, the four-state reset check, the
    SLVT share, the floorplan and keep-out check, the probes, and the
    hand-off views with their read-back. The lockstep testbench and every
    failing case in ``tests/cases`` follow. The slice's sign-off runs before
    the top's, because the top's levels check reads it.

``make power-slice STAGE=...``
    Reports a layout stage's power on the virus window before sign-off.
    ``POWER_DESIGN`` names the level (``bws_slice`` by default,
    ``bws_top``, ``bws_slice_2lane`` or ``bws_top_2lane``). The stage's
    checkpoint is read as it stands and the run repeats on every call,
    because a dependency on the checkpoint would lay the block out again
    wherever a flow script is newer.

``make worst-paths LAYOUT_COMMIT=...``
    Writes the worst-path record from the sign-off outputs. ``LAYOUT_COMMIT``
    names the commit of the signed-off layouts, and the target stops without
    it.

``make ir-instances``
    The static drop of each slice instance (the top's drop over it plus the
    slice's own) and of the top's own cells, at 1.25 times the virus load.
    It is an own check for both products, with ``PRODUCT=2lane`` for the
    derivative.

``make handoff``
    Writes the signed-off GDS, LEF, Liberty, netlist, SPEF and SDC of both
    levels to ``build/handoff`` and reads each back. Nothing is rebuilt.
    ``PRODUCT=2lane`` hands off the derivative's views to
    ``build/handoff_2lane``.

``make probe-slice``, ``probe-top``, ``probe-slice-2lane``, ``probe-top-2lane``
    Runs a testbench on the RTL with probes bound inside the design: gated
    clocks follow their clock, no SRAM or prefetch register is active while
    a slice's reset acts, the position and calibration SRAMs are enabled
    only for prefetch and table accesses, the weight SRAMs are read exactly
    twice between a frame's end and the swap, the broadcast bus holds 0
    from a reset to the first request, each reset synchronizer's outputs
    change only at a rising edge of its clock, the lanes' first product
    stage sums to the products of the position and operand registers, and
    no preparation runs between a core reset and the next accepted strobe.
    The probes catch the surviving mutants of sign-off's draws, which pass
    the testbenches alone. Sign-off's
    bench may not reach inside the design, so the probes stay out of
    sign-off's mutant check, whose figures still count those mutants as
    surviving.

``make help``
    Lists the other targets and the variables.

Build notes
-----------

Build results go to ``build/``, which may be a link to a cache folder. Each
level's outputs are under ``build/`` and its design name, for example
``build/bws_slice_2lane``.

The four-lane block is the default. A target ending in ``-2lane`` selects
the derivative, and ``PRODUCT=2lane`` does so for the own checks.
``PRODUCT`` takes ``4lane`` or ``2lane`` (default ``4lane``). ``THREADS``
sets the thread count (default 4).
