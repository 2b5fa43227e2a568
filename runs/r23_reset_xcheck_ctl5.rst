Record r23: the four-state reset check at the control reset's minimum
=====================================================================

The four-state reset check (``tb/reset_xcheck_tb.sv``, module
``reset_xcheck_top_tb``) is a locked file. Its locked copy now holds
``ctl_rst_n`` for 5 ``ctl_clk`` cycles, the minimum that the specification
gives since release 2.4.1 (section Resets), with ``core_rst_n`` still at
its minimum of 8 ``core_clk`` cycles, and its comment names both minimums.
Commit ecfcaec copies it into the tree unchanged. Before that copy the
tree's bench held ``ctl_rst_n`` for 4 cycles, one below the minimum, and
sign-off's lock check failed on it. With the copy, ``signoff lock`` passes
(12 locked files, none missing or changed).

No RTL, constraint, flow or layout stage changed, so no layout was run.
The netlists are release 2.4.1's: the routed top and slice netlists of the
clean make signoff of commit 8cd9ee0 (record r22), which equal those of
record r21 byte for byte.

Run
---

Each top was checked as ``make signoff`` checks it, by the recipe of
``make xcheck-bws_top`` and ``make xcheck-bws_top_2lane``
(``tools/reset_xcheck.sh`` on the routed top netlist with its routed slice
netlist), for 200 ``core_clk`` cycles after reset. The script was called
directly on r22's netlists, since a fresh checkout's file dates would have
made ``make`` rebuild the layouts first. The output is in
``runs/r23_reset_xcheck.txt``.

================= ============ ===========================================
Level             Verdict      Control outputs
================= ============ ===========================================
``bws_top``       XCHECK PASS  7 of 7 known in all 200 cycles (6 s)
``bws_top_2lane`` XCHECK PASS  7 of 7 known in all 200 cycles (4 s)
================= ============ ===========================================

The control outputs are ``link_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid`` and
``irq``. The data outputs ``link_data``, ``s_axi_rdata``, ``s_axi_bresp``
and ``s_axi_rresp``, which the check reports as notes, were known in all
200 cycles as well.

What was not run
----------------

- The check was not run on the RTL, nor on the slices: the slice module of
  the file did not change, and the slices' check passed in record r22.
- No ``make signoff`` ran on this tree. The change touches only the
  four-state check's bench, and every other check's inputs are those of
  record r22.
- The check still reports the two-lane top's verdict line as ``bws_top``,
  the module's name, as in every earlier record.
