First synthesis and the lane count
==================================

The slice was synthesized at full size, with all seven SRAMs as macros, at
``LANES = 4`` and at ``LANES = 2`` (``make synth-slice synth-slice-lanes2``),
and the top with the slices as black boxes (``make synth-top``). The
libraries are the slow-corner RVT, LVT and SLVT views, and the clock is
1000 ps from the first run.

============================ ======== ========= ============ ====== ==================
Run                          Cells    Registers Area (um2)   SLVT   Layout estimate
============================ ======== ========= ============ ====== ==================
slice, ``LANES = 4``         19,629   5,459     5,226        8.3%   met, 1 ps spare
slice, ``LANES = 2``         14,239   4,406     4,423        6.2%   met, 0 ps spare
top, own cells               6,886    2,400     1,204        3.1%   met, 7 ps spare
============================ ======== ========= ============ ====== ==================

The slice area includes 2,110 um2 of SRAM macros. ``LANES = 4`` comes within
3,371 cells of the planned 23,000, against 8,761 at ``LANES = 2``, so
``LANES`` stays at 4. A refresh then takes 136 cycles and leaves 184 cycles
of the 320-cycle slot for the interpolator and the holding reads.

The top's own logic is 6,886 cells against the planned 12,000. Its
registers are the AXI slave and bridge, the sequencer's track and handover
registers, the attitude unit's directions and rates, and the broadcast and
read-return registers. No logic was added to reach the planned size.

The synthesizer's path report without layout buffers shows -86 ps at the
slice (first product stage of a lane, an operand bit with a fanout of 35)
and -39 ps at the top (attitude multiplier). Both are met by its layout
estimate and after placement (see the placement record), so the RTL was
left as it is.

Figures are from commit b37b3cf (RTL) with the synthesis script of
a858ce4.
