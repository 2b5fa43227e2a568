Release 2.4.1: the control reset's minimum length
=================================================

Release 2.4.1 corrects two statements of the lakeside-bws specification,
section Resets, and holds the top testbench's control resets at the
corrected minimum. No RTL, constraint, flow or layout stage changed, and
the layouts are release 2.4's.

The minimum length of ``ctl_rst_n``
-----------------------------------

The control registers take a reset at the 4th ``ctl_clk`` edge after the
synchronizer first takes the input low, and the AXI valid outputs fall
after that edge. A fall within the setup window of edge 1 is first taken at
edge 2. With the former minimum of 4 cycles the input then rises before
edge 5, is taken low at edges 2, 3 and 4 only, and the control registers
take the reset at edges 5 to 7, so a BVALID or RVALID that waited on its
master is still high at edge 5, the first edge after the release, and is
presented to a master that has just left the same reset. At 5 cycles the
input is taken low at four edges in either case, and both outputs are low
by the first edge after the release. The specification and the integration
notes (section Resets) now give 5 ``ctl_clk`` cycles. The core reset is
unchanged: its registers need five ``core_clk`` edges and its minimum is 8
cycles.

The second statement: an AW, W or AR beat presented at the ``ctl_clk``
edge at which the control side first sees the core reset is taken, because
the ready registers fall only after that edge (the Resets table, "low
after the 2nd ``ctl_clk`` edge"). The specification now says that no
handshake completes after that edge until the core logic has left the
reset.

Testbench
---------

The top testbench holds ``ctl_rst_n`` for 10 ``core_clk`` cycles (5
``ctl_clk`` cycles) wherever it applies the minimum: ``+test=reset_axi``,
the trials of ``+test=resets`` that assert both resets (``core_rst_n``
still released after its 8 cycles), and the minimum-length row of
``+test=reset_ports``. The mid-frame control reset of ``+test=resets``
draws 5 to 8 cycles, where it drew 4 to 7. ``reset_ports`` now runs 252
trials. Both products pass 11 of 11 runs. The simulator takes every input
at the edge after it changes, so no run reproduces a fall taken one edge
late; the corrected length follows from the Resets table.

The four-state reset check (``tb/reset_xcheck_tb.sv``) is a locked file
and still holds ``ctl_rst_n`` for 4 ``ctl_clk`` cycles, with a comment that
names 4 as the minimum. It was not changed. A shorter reset is the harder
case for that check, and it passes.

Runs
----

``make ci`` on a clean clone of commit 8cd9ee0 with an empty HOME passed 33
of 33 checks in 1,172 s, beside the clean make signoff.

The clean make signoff of commit 8cd9ee0 (``runs/r22_make_signoff.txt``,
fresh clone, empty build folder, ``THREADS=8 SIGNOFF_JOBS=6``) took 120 min
53 s and passed 41 of 41 own checks, with SIGNOFF PASS at all four levels
(29, 30, 29 and 30 checks) and the record compared. Its routed DEFs and
netlists equal those of record r21 byte for byte, and every figure of r21
came out again: slack, power, drop, coverage, the mutant scores and the
same survivors (slices 7 and 93, 6 and 92; tops 1, 9, 14, 97, 99 and 102,
and 1, 7, 15, 97, 99 and 103).

``signoff run --release`` on the same clone read the clean run's layouts,
with slices at ``-j 3`` and tops at ``-j 4`` side by side
(``runs/r22_release_*.txt``). The release bars admit no open item, and
every configuration passed them:

==================== ============== ==========================================
Configuration        Verdict        Checks
==================== ============== ==========================================
``bws_slice``        SIGNOFF PASS   29 passed, record compared
``bws_top``          SIGNOFF PASS   30 passed, record compared
``bws_slice_2lane``  SIGNOFF PASS   29 passed, record compared
``bws_top_2lane``    SIGNOFF PASS   30 passed, record compared
==================== ============== ==========================================

What was not checked, and what is open
--------------------------------------

- The locked four-state reset check holds ``ctl_rst_n`` for 4 cycles and
  names 4 as the minimum, as above.
- The rest is as record r21 lists it, except that ``signoff run
  --release`` has now run on these layouts.
