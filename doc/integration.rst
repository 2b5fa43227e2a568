Integration notes
=================

These notes give what the SoC must provide around lakeside-bws and what it
can rely on at the block's pins. Ports and registers are specified in the
interface document, and timing budgets in the specification.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``ctl_clk`` at 500 MHz, both from the SoC
clock generator, which divides ``ctl_clk`` from the same source so that
every rising edge of ``ctl_clk`` coincides with every other rising edge of
``core_clk``. The bridge between the two domains has no synchronizer and
relies on that alignment. The two clock ports must arrive within 20 ps of
each other at the block's pins, at every corner. The block's constraints add
those 20 ps to the setup and hold uncertainty of every path between the two
clocks, in both directions, so a larger skew is not covered by the
sign-off. In shift mode the tester drives both clock ports at 10 ns.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are active low and may be asserted and
released asynchronously. Both clocks must run while either reset is
asserted. ``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles,
and ``ctl_rst_n`` for at least 4 ``ctl_clk`` cycles. The edge counts after
which each reset takes effect at the ports are given in the specification.
The SRAMs are not cleared by a reset, so after a core reset every link sends
zero weights, and every element enable stays 0 until software sets
``CTRL.RUN`` in the slices and a sweep that reseeds all eight sets has
filled the bank.

Ports
-----

Every input is expected to be driven by a cell no weaker than
BUFx4_ASAP7_75t_R, and every output to see at most 4 fF (6 fF on the
links). The AXI port and ``irq`` are timed against ``ctl_clk`` with 0.9 ns
outside the block, the slot strobe and time base against ``core_clk`` with
0.5 ns, and the links with 0.4 ns. Port delays count from the mean clock
arrival at the block's registers. The links of slices 4 to 7 leave on the
north edge and those of slices 0 to 3 on the south edge, each above or
below its slice, so the PHY of each subarray sits next to its slice.

Power and the PLL
-----------------

Supply bumps are expected at a 50 um pitch over the whole die, alternating
VDD and VSS, with none over the PLL keep-out. The keep-out is 60 x 40 um in
the strip between the slice rows, centred a third of the die width from the
west edge. The block places no cell there and routes nothing below M8 over
it. The block's own power straps use M8 and M9.

Software bring-up
-----------------

After both resets, software loads the tracks, positions and calibration
words of every slice (the all-slices window writes all eight at once),
writes each set's ``TRACK_T0`` and ``TRACK_P``, the set directions and the
vehicle rates, sets ``CTRL.SEQ_EN``, writes ``RESEED_REQ`` with all ones and
sets ``CTRL.RUN`` in every slice. Enabled weights appear once a sweep that
reseeds every set has filled a bank, two to three slots after these
writes. A handover is written at least two slots ahead of the slot
in which it must take effect.
