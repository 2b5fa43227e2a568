Eco 1: the all-zero weight of a disabled element (release 1.2)
===============================================================

Release 1.1 sends a disabled element (position enable low, or the sweep's
enable low at start-up) with its gain and phase codes and the enable bit 0.
Release 1.2 sends it as the all-zero weight, by the rule in the
specification, section Weight quantization. The change came after release
1.1 was signed off, so it was made as an ECO on release 1.1's routed slice,
under the specification's section Eco 1. The sources, flow scripts,
benches and models of release 1.1 are unchanged, and ``make`` still
rebuilds its layouts. Every figure below comes from one clean ``make
signoff`` of commit 4b50b29, with release 1.1's figures from the same
run.

The patch
---------

``eco/eco1_disabled_weight.patch`` is applied by ``make eco1-src`` to a copy
of the sources under ``build/eco1/src``.

- RTL (``bws_phase_lane``): the lane's ``weight`` register loads
  ``{1, gain, phase}`` when the element's enable is 1 and 0 otherwise. The
  ``LANES = 2`` hold register copies the gated weight and is not touched.
- Slice model: ``quantize`` returns 0 for a disabled element, and the
  phase bits of a disabled element with an unknown accumulator are compared
  too, since its weight is 0 whatever the accumulator holds. The top model
  imports the slice model and is not touched.
- Both benches: every link byte is compared with the patched model as
  before. Each run also counts the compared weights of disabled elements
  whose gain or phase code is not zero, by cause, and fails a run that
  streams swept frames without one. The virus run keeps release 1.1's
  stimulus and prints the disabled weights in its window.

The plan was reviewed before the patch, with only the specification, the
interface document and the plan as input. Findings E1 to E13 of the design review carry its 13 failing cases, their
fixes and the tests or runs that cover them. Three led to changes: the
benches count the two causes apart (E7), a bench copy with every position
enabled was run to see the count fail (E8), and the specification's
start-up and freeze sections were reworded (E13). One was measured and
decided the other way: with every position enabled the eco slice's virus
window drew 26.73 mW against 26.87 mW with release 1.1's stimulus, so the
virus keeps the original, heavier stimulus (E11).

Benches
-------

Counts of the patched benches on the patched RTL in the simulator
(compared weights, of disabled elements, with a non-zero code; the last two
columns give the causes):

=================== ======== ======== ======== ========== ===========
Run                 Compared Disabled Non-zero Position   Sweep
                                               enable low enable low
=================== ======== ======== ======== ========== ===========
slice workload      4,096    704      704      704        0
slice virus         3,072    632      632      632        0
slice sram          4,608    1,232    1,232    1,232      0
slice regs          12,288   1,776    1,776    1,776      0
slice maps          12,288   1,488    1,488    1,488      0
slice overrun       2,048    192      192      192        0
slice startup       3,584    2,328    2,328    504        1,824
slice reset_mid     2,072    148      148      148        0
slice reset_random  1,024    144      144      144        0
top workload        49,152   6,336    6,336    6,336      0
top virus           32,768   4,928    4,928    4,928      0
top handover        81,920   5,760    5,760    5,760      0
top strobes         77,824   21,904   21,904   6,992      14,912
top resets          52,000   11,124   11,068   7,620      3,504
top axi, reset_axi  0        0        0        0          0
=================== ======== ======== ======== ========== ===========

The top's ``axi`` and ``reset_axi`` runs stream no swept frame. Sign-off runs
the benches in Verilator, whose random stream differs; its counts are
non-zero in the same runs.

The patched benches and model were run once on release 1.1's RTL. Every
slice run failed and the top's workload, handover, strobes and resets
failed, each on a disabled element's bytes. The first failing lines were::

    BENCH FAIL: cycle 1850: link 3 byte 84: 39, expected 00 (mask ff)    (slice workload)
    BENCH FAIL: cycle 1764: link 0 byte 0: 46, expected 00 (mask ff)     (slice startup)
    ERROR cycle 7382: link 0 byte 12 is 67, expected 00 (mask ff)        (top workload)
    ERROR cycle 8774: link 3 byte 60 is 7d, expected 00 (mask ff)        (top handover)

The slice workload run counted 1,056 byte errors, which is 704 disabled
weights at 1.5 bytes each. The unpatched benches still pass on release 1.1
(9 of 9 slice runs, 7 of 7 top runs). The count's guard was seen to fail
on a copy of each bench with every position enabled. The patched slice
bench also passed at ``LANES = 2`` in the simulator (``+test=workload``,
``+test=startup`` and ``+test=virus``), outside sign-off, which signs off
``LANES = 4`` alone. Seven altered versions of the new gate (enable
held at 1, either enable term dropped, gain or phase left ungated, the top
bit cleared) each failed between 1 and 9 runs at each level.

The eco stage
-------------

``flow/eco1.tcl`` (``make eco1-slice``) reads release 1.1's final slice
database and the slow and fast parasitics of release 1.1's sign-off. It
finds the 48 weight registers by name and stops unless there are 12 in each
of 4 lanes. Synthesis built each lane's enable as the NOR2 on the D pin of
``weight[11]``, so that net is taken as the enable. For bits 0 to 10 an
AND2x2 (RVT) goes between the D pin and the net that drove it, with the
enable on its second input, placed on its register. Fillers are taken out,
every PLACED cell is locked while the detailed placer legalizes the 44 new
gates (largest move 1.0 um), the locked cells return to PLACED, and fill
is placed again. The wires of the old D nets and the enable nets are
destroyed, and the incremental global route and one detailed-route call
route those 48 nets and the 44 new ones. The stage fails on overflow or on
router violations.

::

    eco1: 44 gates added on 4 lanes
    max displacement            1.0 u
    [INFO DPL-0001] Placed 31525 filler instances.
    [INFO GRT-0009] rerouting 92 nets.
    Total          1034429           369            0.04%             0 /  0 /  0
    eco1: incremental global route without overflow
    [INFO DRT-0199]   Number of violations = 0.
    eco1: one detailed-route call, no violation
    [INFO ANT-0002] Found 0 net violations.
    eco1: 7 s

The enable driver keeps its size: every gated D pin keeps at least 450 ps
of setup at SS and 38 ps of hold at FF. No hold buffer and no other cell
was added, moved or resized.

Cells added
~~~~~~~~~~~

Each gate ``eco1_weight_laneL_bitB`` (AND2x2_ASAP7_75t_R) drives the D pin
of ``g_lane[L].u_lane.weight[B]`` through the new net
``eco1_gated_laneL_bitB``. Its A input is the register's former D net, and
its B input is the lane's enable: ``_21310_``, ``_21311_``, ``_21312_`` and
``_21313_`` for lanes 0 to 3. Places are the cells' origins in um.

============================ ======== ======== ============== ======= =======
Gate                         x        y        Former D net   Setup   Hold
============================ ======== ======== ============== ======= =======
``eco1_weight_lane0_bit0``   63.450   13.500   ``_06585_``    455.2   55.0
``eco1_weight_lane0_bit1``   64.692   14.310   ``_06587_``    455.1   54.9
``eco1_weight_lane0_bit2``   65.124   14.310   ``_06589_``    455.3   54.2
``eco1_weight_lane0_bit3``   64.800   14.580   ``_06591_``    450.5   56.9
``eco1_weight_lane0_bit4``   65.718   15.390   ``_06593_``    451.0   57.7
``eco1_weight_lane0_bit5``   65.988   15.660   ``_06595_``    451.1   55.1
``eco1_weight_lane0_bit6``   76.626   39.690   ``net1642``    461.1   43.2
``eco1_weight_lane0_bit7``   76.680   40.230   ``net1585``    461.3   38.6
``eco1_weight_lane0_bit8``   76.680   39.150   ``net1682``    461.2   40.7
``eco1_weight_lane0_bit9``   77.166   39.150   ``net1655``    461.0   40.3
``eco1_weight_lane0_bit10``  76.140   39.690   ``net1618``    461.1   39.9
``eco1_weight_lane1_bit0``   67.392   25.380   ``_06601_``    468.6   58.7
``eco1_weight_lane1_bit1``   67.932   24.840   ``_06603_``    468.8   58.4
``eco1_weight_lane1_bit2``   69.174   24.570   ``_06605_``    469.1   58.4
``eco1_weight_lane1_bit3``   69.606   24.840   ``_06607_``    469.3   58.9
``eco1_weight_lane1_bit4``   68.850   24.300   ``_06609_``    468.8   58.3
``eco1_weight_lane1_bit5``   68.688   23.490   ``_06611_``    469.0   57.8
``eco1_weight_lane1_bit6``   74.520   38.880   ``_06612_``    471.4   39.8
``eco1_weight_lane1_bit7``   74.628   39.420   ``net1565``    471.6   38.6
``eco1_weight_lane1_bit8``   74.628   40.770   ``net1552``    472.3   38.6
``eco1_weight_lane1_bit9``   75.060   41.310   ``net1527``    472.5   38.0
``eco1_weight_lane1_bit10``  75.168   40.230   ``net1582``    471.8   38.7
``eco1_weight_lane2_bit0``   64.638   41.310   ``_06617_``    472.7   57.8
``eco1_weight_lane2_bit1``   64.152   41.580   ``_06619_``    472.8   57.8
``eco1_weight_lane2_bit2``   64.908   42.120   ``_06621_``    473.0   57.6
``eco1_weight_lane2_bit3``   65.016   40.500   ``_06623_``    472.9   57.7
``eco1_weight_lane2_bit4``   64.854   43.200   ``_06625_``    473.0   56.1
``eco1_weight_lane2_bit5``   64.584   44.010   ``_06627_``    473.3   54.7
``eco1_weight_lane2_bit6``   81.108   42.120   ``net1743``    472.6   44.4
``eco1_weight_lane2_bit7``   79.812   42.930   ``net1690``    472.3   41.6
``eco1_weight_lane2_bit8``   79.758   44.550   ``net1694``    472.6   41.3
``eco1_weight_lane2_bit9``   80.784   41.580   ``net1747``    471.6   44.0
``eco1_weight_lane2_bit10``  81.864   40.500   ``net1800``    471.6   46.8
``eco1_weight_lane3_bit0``   64.098   46.170   ``_06633_``    465.6   60.2
``eco1_weight_lane3_bit1``   71.280   44.010   ``_06635_``    464.8   61.1
``eco1_weight_lane3_bit2``   62.478   47.250   ``_06637_``    465.7   59.1
``eco1_weight_lane3_bit3``   62.856   45.090   ``_06639_``    465.8   60.1
``eco1_weight_lane3_bit4``   63.774   46.170   ``_06641_``    465.1   60.6
``eco1_weight_lane3_bit5``   62.154   47.250   ``_06643_``    465.1   60.7
``eco1_weight_lane3_bit6``   79.056   45.900   ``net1675``    466.3   42.1
``eco1_weight_lane3_bit7``   76.356   45.900   ``net1701``    465.0   44.2
``eco1_weight_lane3_bit8``   74.682   45.900   ``net1629``    465.2   41.9
``eco1_weight_lane3_bit9``   75.006   45.090   ``net1583``    465.6   41.6
``eco1_weight_lane3_bit10``  79.488   45.090   ``net1687``    466.1   42.7
============================ ======== ======== ============== ======= =======

Setup and hold are the flow's figures at the gated D pin after the stage's
own extraction, the worst of both corners, in ps.

Nets rerouted
~~~~~~~~~~~~~

Sign-off counts 92 rerouted nets: the 44 former D nets listed above (their
flip-flop pin replaced by the gate's A pin), the 4 enable nets (11 loads
added to each) and the 44 new nets.

Frozen figures
--------------

======================= ====================== ============ =============
Figure                  Goal                   Slice        Top
======================= ====================== ============ =============
``cells_added``         slice at most 100,     44           0
                        top 0
``cells_removed``       0 (slice)              0            0
``cells_moved``         0 (slice)              0            0
``cells_resized``       at most 10 (slice)     0            0
``nets_rerouted``       recorded (slice),      92           0
                        0 (top)
======================= ====================== ============ =============

The slice's frozen check keeps ports, pins, pin order, outline, clock tree
and placement, and the top's ports, netlist, placement, base layers, pins,
pin order, outline and clock tree. Every key passed (slice 6 of 6, top 8 of
8). The check counts no physical-only cell: around the new gates, 126 of
release 1.1's 31,515 fillers and decaps were taken out, 136 put in and 30
changed in size, and every other instance kept its name, master, place and
status (compared over both DEFs).

The top's DEF is release 1.1's file, because the eco leaves the top as it
is, and sign-off refuses a frozen start that is the final layout itself.
Its start is the export of that layout written by the sign-off of
``bws_top`` in the same run (``signoff/bws_top/layout/final.def`` of the
build folder), so the check compares two writings of one layout, and the
eco top's sign-off waits for that run.

Before and after
----------------

Release 1.1 and release 1.2 from the same clean run. Slacks in ps, at SS
for setup and FF for hold unless named.

========================================= ====================== ======================
Figure                                    Release 1.1            Release 1.2
========================================= ====================== ======================
slice cells at synthesis                  19,593                 19,673
slice placed cells                        21,558                 21,602
slice cell area, um2                      3,777.7                3,781.5
slice utilization (own check)             52.5%                  52.6%
slice power, mW                           26.912                 26.868
slice SLVT                                8.7%                   8.7%
slice wire length, um                     132,802                132,924
slice vias                                218,037                218,320
slice func setup SS / FF                  +65.6 / +290.0         +65.6 / +290.3
slice func hold SS / FF                   +34.6 / +14.0          +34.6 / +14.0
slice shift setup SS / FF                 +7688.8 / +7840.0      +7688.9 / +7840.3
slice shift hold SS / FF                  +34.6 / +14.0          +34.6 / +14.0
slice IR VDD / VSS (of 0.7 V)             0.437% / 0.389%        0.437% / 0.389%
slice clock skew / port skew              21.8 / 9.9             21.8 / 9.9
top placed cells (own)                    11,698                 11,698
top power (block), mW                     217.838                217.413
top SLVT                                  9.0%                   9.0%
top wire length, um                       147,727                147,727
top func setup SS / FF                    +69.9 / +260.5         +69.9 / +260.5
top func hold SS / FF                     +35.2 / +13.6          +35.2 / +13.6
top shift setup SS / FF                   +935.7 / +968.5        +935.7 / +968.5
top shift hold SS / FF                    +35.2 / +13.6          +35.2 / +13.6
top IR VDD / VSS (of 0.7 V)               0.845% / 0.882%        0.844% / 0.880%
flat func setup SS / hold FF              +65.6 / +14.0          +65.6 / +14.0
flat func setup FF / hold SS              +255.2 / +34.6         +255.3 / +34.6
flat shift setup SS / hold FF             +935.7 / +14.0         +935.7 / +14.0
port registers from their mean SS / FF    21.7 / 16.5            21.7 / 16.5
``ctl_clk`` gap SS / FF                   +7.8 / +10.3           +7.8 / +10.3
worst instance at 1.25 x virus (of 0.7 V) 1.588% (u_slice_3 VSS) 1.587% (u_slice_3 VSS)
whole block cells, synthesis / routed     163,622 / 184,162      164,262 / 184,514
========================================= ====================== ======================

The new gates add 3.85 um2 to each slice. The slice draws 0.16% less in
the virus window, and the block 0.20% less, because a disabled element's
weight now stays 0 in the weight registers, the weight SRAMs and the links.
Both are below release 1.1, inside the 0.5% target. The worst instance of
the top's drop at 1.25 times the virus load is 1.763% of 0.63 V.

Sign-off
--------

``runs/r11_make_signoff.txt`` holds the run's summary: 36 checks passed and
none failed in 7,281 s on the 15-core machine (THREADS=8, 6 sign-off jobs,
``--record``), with SIGNOFF PASS for ``bws_slice`` (28 checks),
``bws_top`` (29), ``bws_slice_eco1`` (29) and ``bws_top_eco1`` (30), nothing
pending. The eco configurations' checks include lock, design, bench,
coverage (slice 100% of lines and branches, top 99.61% and 99.56%),
mutants (slice 29 of 30 and 19 of 20 on control, top 28 of 30 and 18 of
20, the same survivors as release 1.1's), gatesim, equiv and rtl against
the patched RTL, frozen, DRC, LVS, routing, power, IR and goals, and at the
top levels, which read the slice eco run's PASS on the same GDS and RTL.
The own checks passed on the eco layouts too: flat timing and cross-level
skew at SS and FF in both modes, instance IR, scan shift through every
chain, the four-state reset check, the SLVT share and the floorplan and
keep-out check. ``make eco1-handoff`` wrote 28 files to
``build/eco1/handoff``, whose manifest names eco 1 and release 1.1's commit
83bd882, and its read-back passed 16 of 16.

Release 1.2
-----------

Release 1.2 is commit ad90d31, which holds this record. ``signoff run
--release`` on a clone of it in the work area, reading the layouts and
sign-off runs of the clean run, gave SIGNOFF PASS for ``bws_slice_eco1``
(30 checks, lock and record included) and for ``bws_top_eco1`` (31 checks,
lock, levels, frozen and record included). The excerpts are
``runs/r11_release_bws_slice_eco1.txt`` and
``runs/r11_release_bws_top_eco1.txt``. ``make ci`` on a clean clone of
ad90d31 with an empty home folder passed 12 of 12 checks in 696 s, while
the top's release run shared the machine.

The picture
-----------

``runs/bws_slice_eco1_final.png`` shows the eco slice's M4 to M6 with each
added gate marked in red (``make eco1-picture``, drawn by KLayout from the
GDS). The gates stand beside the weight registers of the four lanes, west
of the weight SRAMs.

Not run or open
---------------

- The eco stage's own guards (register count, overflow, one detailed-route
  call) were not seen to fail on a bad input in this pass.
- The patched benches run at ``LANES = 4`` in sign-off; three slice runs
  were made at ``LANES = 2`` in the simulator alone.
- Timing through the SRAMs still rests on typical-only views, and timing at
  the dropped supply was not run, as for release 1.1.
- The open items of release 1.1 stand, since the top's layout is release
  1.1's: one M6 edge over by one track after the top's second global route,
  closed by the detailed router.
