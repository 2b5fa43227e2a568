Eco 2: the gain ceiling of 28 on spare gates (release 2.1)
==========================================================

Gain codes 29 to 31 are the beamformer ICs' own test settings, so release
2.1 sends ``min(28, taper + cal_gain)`` where release 2.0 sends
``min(31, ...)`` (specification, section Weight quantization). The change
came after release 2.0 was signed off, so it was made on release 2.0's
routed slice with metal and via masks only, on the slice's spare gates
(specification, section Eco 2). The RTL, flow scripts, benches and models
of release 2.0 are unchanged, and ``make`` still rebuilds its layouts.
Every figure below comes from one clean ``make signoff`` of commit
6325b28, with release 2.0's figures from the same run, unless a line
names the stage's own extraction.

The patch
---------

``eco/eco2_gain_ceiling.patch`` is applied by ``make eco2-src`` to a copy
of the sources under ``build/eco2/src``.

- RTL (``bws_sweep_ctrl``): ``enable_gain_group[k]`` loads
  ``min(28, gain_current[k])``. ``gain_current`` keeps the sum limited to
  31, so the ceiling sits on the register that every lane reads, and both
  weights of a word see it at ``LANES = 2``.
- Slice model: ``quantize`` limits the gain to 28. The top model imports
  it.
- Slice bench, ``+test=sram``: 12 elements of every link get directed
  sums of 27, 28 (14+14 and 0+28), 29 (15+14 and 29+0), 30, 31 (0+31 and
  16+15), 32 and 62, and two disabled elements with sums 62 and 30, and two
  frames carry them. The run fails unless every class is compared.
- Top bench, ``+test=handover``: the same 12 elements written to all
  slices through the all-slices window before the first strobe.
- Both benches count the compared weights of enabled elements by gain sum
  in every run, fail a run that compares weights but none above 28, and
  count the virus window's weights above 28 (slice 106, top 1,100 in the
  simulator at the default seed; the workloads 1,808 and 25,056).

The patched benches and model were run once on release 2.0's RTL. All 9
slice runs failed, and the top's 5 runs that stream swept weights, each on
a byte of a weight with a sum above 28. The first failing lines were::

    BENCH FAIL: cycle 1766: link 2 byte 0: fc, expected f0 (mask ff)     (slice workload)
    BENCH FAIL: cycle 9913: link 0 byte 36: f6, expected f2 (mask ff)    (slice sram, directed sum 29)
    ERROR cycle 10190: link 0 byte 36 is f6, expected f2 (mask ff)       (top handover, directed sum 29)

The top's ``axi`` and ``reset_axi`` runs stream no swept weight and passed.
In the directed frames the sums 27 and 28 and both disabled elements
passed on release 2.0, as they must. The unpatched benches still pass on
release 2.0 (sign-off bench of ``bws_slice`` and ``bws_top`` in this run).
The default draw of sign-off's mutants put none on the ceiling, so 112
hand-made mutants of it (compare and result constants, condition stuck or
inverted, output bits stuck or inverted, on each link) were run in the
simulator outside sign-off: ``+test=sram`` alone caught all 112. The
patched slice bench also passed at ``LANES = 2`` in the simulator, outside
sign-off, which signs off ``LANES = 4`` alone.

The plan was reviewed with only the specification, the interface
document, the spare gates' places and the plan as input. Findings G1 to G7
of the design review carry its failing cases. Two changed the plan: the
links take groups 17, 0, 11 and 5 so that group 9 keeps its mux pair (G4),
and the stage checks that it starts from release 2.0's slice (G2).

The eco plan
------------

``min(28, g)`` differs from ``g`` only in bits 1 and 0, which are cleared
when bits 4, 3 and 2 are all set. Each link's five gates take the D nets of
``u_sweep.enable_gain_group[k][4:0]`` (inverter outputs that carry
``gain_current[k]``) and drive the D pins of bits 1 and 0. The list below
is ``eco/eco2_spares.txt``, which the stage writes and compares with the
committed copy. Places are the cells' origins in um.

==== ===== ============ ======== ============ ================ ==================================================
Link Group Spare        Cell     Function     Place            Pins
==== ===== ============ ======== ============ ================ ==================================================
0    17    spare_17_4   AND2x2   high         52.056 / 16.740  A ``_06763_``, B ``_06762_``
0    17    spare_17_2   NAND2x1  below        51.732 / 16.740  A high, B ``_06761_``
0    17    spare_17_9   AO22x1   gain 1 out   52.272 / 16.470  A1, B1 ``_06760_``; A2, B2 below
0    17    spare_17_8   OAI21x1  gain 0 out_n 51.732 / 17.820  A1, A2 ``_06759_``; B below
0    17    spare_17_0   INVx1    gain 0 out   51.408 / 17.010  A gain 0 out_n
1    0     spare_0_4    AND2x2   high         74.088 / 60.750  A ``_06793_``, B ``_06792_``
1    0     spare_0_2    NAND2x1  below        74.412 / 61.560  A high, B ``_06791_``
1    0     spare_0_9    AO22x1   gain 1 out   74.466 / 61.290  A1, B1 ``_06790_``; A2, B2 below
1    0     spare_0_8    OAI21x1  gain 0 out_n 74.574 / 61.020  A1, A2 ``_06789_``; B below
1    0     spare_0_0    INVx1    gain 0 out   74.736 / 61.560  A gain 0 out_n
2    11    spare_11_4   AND2x2   high         52.164 / 60.750  A ``_06823_``, B ``_06822_``
2    11    spare_11_2   NAND2x1  below        52.056 / 61.290  A high, B ``_06821_``
2    11    spare_11_9   AO22x1   gain 1 out   51.570 / 61.290  A1, B1 ``_06820_``; A2, B2 below
2    11    spare_11_8   OAI21x1  gain 0 out_n 52.380 / 61.020  A1, A2 ``_06819_``; B below
2    11    spare_11_0   INVx1    gain 0 out   51.516 / 60.750  A gain 0 out_n
3    5     spare_5_4    AND2x2   high         56.862 / 36.720  A ``_06853_``, B ``net2204``
3    5     spare_5_2    NAND2x1  below        56.754 / 36.990  A high, B ``_06851_``
3    5     spare_5_9    AO22x1   gain 1 out   56.376 / 36.720  A1, B1 ``_06850_``; A2, B2 below
3    5     spare_5_8    OAI21x1  gain 0 out_n 56.268 / 36.990  A1, A2 ``_06849_``; B below
3    5     spare_5_0    INVx1    gain 0 out   55.890 / 36.720  A gain 0 out_n
==== ===== ============ ======== ============ ================ ==================================================

The new nets are ``eco2_linkK_high``, ``_below``, ``_gain1_capped``,
``_gain0_capped_n`` and ``_gain0_capped``. ``net2204`` is gain bit 3 of
link 3 behind the hold buffer that release 2.0's repair put on it. The
groups' centres lie 25.9, 23.1, 23.8 and 13.7 um from their links'
registers (35.1, 30.1, 33.4 and 19.3 um Manhattan). Each used group keeps
BUFx2, NOR2x1, OR2x2, XOR2x1 and AOI21x1 on its tie net, and has no mux
left. The other 15 groups are whole, group 9 among them, and the floorplan
check still finds every unit register within 18.2 um of a group.

The stage
---------

``make eco2-slice`` runs ``flow/eco2.tcl`` on release 2.0's final slice
database, after checking its sha256 and that of its DEF against
``eco/eco2_base.sha256``. The stage lifts ``dont_touch`` from the used
spares and their tie nets for the edit and sets it again, moves each used
input from the tie net to its functional net, creates the new nets, moves
the two D pins, and takes the wiring off the 44 touched nets. Its guards
compare every cell's master, place and pins with a snapshot taken before
the edit. ``flow/eco2_route.tcl`` then reads the patched DEF into a scratch
copy, makes the other 24,154 nets special, with their 441,801 shapes as
special wiring, and routes the 44 nets on M1 to M4. ``flow/eco2_splice.py``
puts their wiring into the patched DEF, and ``flow/eco2_final.tcl`` reads
it back, writes the database, netlist and DEF, and extracts it.

::

    eco2: the start is release 2.0's slice (final.odb and final.def by sha256)
    eco2: 20 spare gates used in 4 groups, 8 D pins moved, no other cell changed
    eco2: 44 nets to route
    eco2_route: 24154 nets held as special wiring, 441801 shapes
    [INFO GRT-0018] Total wirelength: 925 um
    eco2_route: global route of 44 nets without overflow
    [INFO DRT-0199]   Number of violations = 0.
    eco2_route: one detailed-route call, no violation
    eco2_splice: 44 routed nets spliced into build/eco2/bws_slice/eco2_spliced.def

Before the edit, each touched net was found drawn on M1 to M4 only (the
deepest, ``_06789_``, ``_06792_`` and ``_06822_``, reach M4). The routed
nets total 858 um, the longest being the capped gain nets of link 2
(36.3 and 36.5 um) and the gain nets of link 0 (33.6 to 37.6 um). No hold
buffer, diode or other cell was added.

The guards were each seen to stop the stage on a bad input
(``tests/cases/eco2_guards.sh``, part of ``make check-cases``)::

    eco2: guard: build/bws_slice/final.odb is not release 2.0's slice (sha256 7effdeae..., expected 8f34d2c6...)
    eco2: guard: used spare spare_17_2 input B is still on its tie net
    eco2: guard: cell u_sweep.enable_gain_group\[0\]\[1\]$_DFF_P_ changed from SDFHx1_ASAP7_75t_R at 64422 39420 R0 to SDFHx2_ASAP7_75t_R at 64422 39420 R0
    eco2: guard: net _05828_ has wiring on M5, which must stay as drawn
    eco2_route: guard: the global route of the changed nets left overflow, see .../eco2_congestion.rpt
    eco2_route: guard: 2 router violations left after one call

The kit's LEFs carry no antenna rules, so the router's antenna check and
sign-off's antenna check have nothing to judge (sign-off reports it not
applicable). The new nets' antenna safety is not checked.

New D paths
~~~~~~~~~~~

The flow's timing after the stage's own extraction, worst path to each
moved D pin, in ps:

=========================================== ============ ==========
D pin                                       Setup at SS  Hold at FF
=========================================== ============ ==========
``u_sweep.enable_gain_group[0][1]``         489.0        68.3
``u_sweep.enable_gain_group[0][0]``         496.6        71.5
``u_sweep.enable_gain_group[1][1]``         498.0        64.0
``u_sweep.enable_gain_group[1][0]``         507.5        71.4
``u_sweep.enable_gain_group[2][1]``         487.8        65.3
``u_sweep.enable_gain_group[2][0]``         487.7        71.2
``u_sweep.enable_gain_group[3][1]``         483.1        55.6
``u_sweep.enable_gain_group[3][0]``         495.1        56.8
=========================================== ============ ==========

Before the change the same D pins had about 702 ps of setup and 21 ps of
hold, so the gates take about 210 ps and lift hold by 35 to 50 ps. The
slice's worst paths are elsewhere and did not move.

Frozen figures
--------------

Sign-off's frozen check compared each eco layout with its start:
``build/bws_slice/final.def`` (release 2.0's slice, rebuilt in the same
run) for the slice, and ``build/signoff/bws_top/layout/final.def`` (the
export of release 2.0's top by its sign-off in the same run) for the top.

=================== ============================ ===========================
Item                ``bws_slice_eco2``           ``bws_top_eco2``
=================== ============================ ===========================
keys held           ports, pins, pin_order,      ports, netlist, placement,
                    outline, clock_tree,         base_layers, pins,
                    placement, base_layers       pin_order, outline,
                                                 clock_tree
layers held         M5, V5, M6: 0 changes        M1 to M9, V1 to V8: 0
                                                 changes
cells_added         0 (goal 0)                   0 (goal 0)
cells_removed       0 (goal 0)                   0
cells_moved         0 (goal 0)                   0
cells_resized       0 (goal 0)                   0
nets_rerouted       44 (goal at most 44)         0 (goal 0)
layers that changed M1 to M4 and V1 to V4        none
=================== ============================ ===========================

The 44 rerouted nets are the plan's count: in each link the five gain nets
that the gates tap or cut, the five nets that the gates drive, and the
group's tie net, which loses the used inputs. Wire on M1 went from 0 to
0.7 um, on M2 from 24,142 to 24,229 um, on M3 from 42,232 to 42,725 um and
on M4 from 31,494 to 31,721 um, while M5 (26,798 um) and M6 (11,277 um)
are unchanged.

Before and after
----------------

Release 2.0 is ``bws_slice`` and ``bws_top`` of the same run, whose figures
equal record r13's. Slack in ps with the worst path, power at the virus
load, IR at the virus load.

============================== ============================ ============================
Figure                         Release 2.0                  Release 2.1
============================== ============================ ============================
slice cells placed             22,513 (209 spares)          22,513 (20 spares used)
synthesized reference cells    19,988                       20,191 (patched RTL)
slice cell area, utilization   3,880.0 um2, 53.0%           3,880.0 um2, 53.0%
slice func setup, SS           +74.4, lane 1 multiply-add   +74.4, the same path
slice func setup, FF           +224.8, ``rst_n`` to         +224.0, the same path
                               ``bc_valid_q``
slice func hold, SS            +34.3, lane 3 ``v_high[9]``  +34.3, the same path
                               SI
slice func hold, FF            +13.1, ``track_addr[3]`` to  +13.1, the same path
                               the track SRAM
slice shift setup, SS / FF     +7737.7 / +7861.5,           +7738.1 / +7862.3,
                               ``attitude_v[0][4]`` to      the same path
                               ``scan_out[3]``
slice shift hold, SS / FF      +34.3 / +13.1 (as in func)   +34.3 / +13.1
new D paths, SS / FF           (+702 / +21, before)         +483.1 / +55.6 (stage)
top func setup, SS             +17.3, ``scan_in[7]`` to     +17.3 (+17.285 against
                               ``u_slice_7``                +17.265), the same path
top func setup, FF             +215.4, the same path        +215.4
top func hold, SS / FF         +35.8 / +14.7, attitude SI   +35.8 / +14.7, the same
                               paths                        paths
top shift setup, SS / FF       +843.4 / +875.7,             +843.4 / +875.7
                               ``core_rst_n`` synchronizer
flat func setup, SS            +25.9, ``scan_in[7]`` to     +25.6, the same path
                               ``u_slice_7`` lane 2 SI
flat func hold, FF             +13.1                        +13.1
flat shift setup / hold        +843.4 / +13.1               +843.4 / +13.1
port registers from mean       21.5 ps SS, 22.4 ps FF       21.5 ps SS, 22.4 ps FF
``ctl_clk`` gap                -6.5 ps SS, +3.3 ps FF       -6.5 ps SS, +3.3 ps FF
slice power                    28.605 mW                    28.616 mW (+0.04%)
block power                    231.395 mW                   231.531 mW (+0.06%)
slice IR, VDD / VSS            0.500% / 0.480%              0.500% / 0.480%
top IR, VDD / VSS              0.906% / 0.923%              0.906% / 0.924%
worst instance at 1.25 x virus 1.753%, ``u_slice_3`` VSS    1.754%, ``u_slice_3`` VSS
slice wire                     135,943 um                   136,752 um (+809 um)
top wire                       149,189 um                   149,189 um
SLVT share, slice / top        11.8% / 10.5%                11.8% / 10.5%
============================== ============================ ============================

The slice's setup at FF moved by 0.8 ps and its shift setup by under 1 ps
on paths that the eco does not touch, because the eco's database is read
back from DEF and extracted again. The top's setup at SS moved by 0.02 ps
for the same reason, through the slice's Liberty view. The synthesized
reference is the patched RTL synthesized again (``make synth-eco2``),
which equivalence compares with the eco layout. Synthesis maps it to 203
more cells than release 2.0's RTL, but the layout's own netlist holds the
same 22,520 instances of the same cells as release 2.0's. The IR hot spots are the same cells as in release 2.0 (record
r14), and none moved by more than 0.001 point.

The clean run
-------------

The clean run was ``THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record make
signoff`` on a fresh clone of commit 6325b28 with the locked limits beside
it and an empty build folder under ``/var/cache``. It took 5,852 s, of
which the first 35 minutes shared the machine with a second make signoff
and a ``make ci``, and ended ``signoff: 36 passed, 0 failed``. It rebuilt
release 2.0 to its released files (the stage's sha256 check passed),
signed off ``bws_slice`` (28 checks) and ``bws_top`` (29), applied eco 2,
and signed off ``bws_slice_eco2`` (29) and ``bws_top_eco2`` (30, the levels
check reading the eco slice's PASS), all SIGNOFF PASS with
``signoff/pending`` empty. The record check was not applicable, since
``--record`` wrote the run's figures to ``runs/signoff.csv``. The own checks
ran on the eco layouts as on release 2.0's: flat timing and skew in both
modes at SS and FF, IR hot spots, IR per instance, the floorplan and spare
check against ``eco/eco2_spares.txt``, SLVT, the four-state reset check,
scan shift through every chain, and ``make eco2-handoff`` (16 of 16
read-back checks, every worst slack within 0.001 ps of sign-off's). The
failing cases, the eco's among them, all failed as they must.
``runs/r15_make_signoff.txt`` has the summary and
``runs/r15_signoff_bws_slice_eco2.txt`` and
``runs/r15_signoff_bws_top_eco2.txt`` the two eco sign-offs.

``runs/bws_slice_eco2_final.png`` is the eco slice with its 20 used spares
in red, over M4 to M6.

Release 2.1
-----------

Release 2.1 is commit c624934, which holds this record. ``signoff run
--release`` on a clone of it, reading the layouts and sign-off runs of the
clean run above, gave SIGNOFF PASS for ``bws_slice_eco2`` (30 checks, the
lock and the record among them) and ``bws_top_eco2`` (31 checks, the lock,
levels and record among them). The excerpts are
``runs/r15_release_bws_slice_eco2.txt`` and
``runs/r15_release_bws_top_eco2.txt``.

``make ci``, which now runs the lock, design, bench, coverage and mutant
checks of both eco configurations beside release 2.0's, passed 12 of 12
checks in 653 s on a clean clone of commit 67c8795 with an empty home
folder, on an otherwise idle machine.

Open
----

- The new nets' antenna safety is not checked, because the kit has no
  antenna rules.
- The new D paths' slacks above are the flow's, on its own extraction.
  Sign-off times every path of the eco slice and its worst are the ones in
  the table, so the new paths are within its pass but their own slacks
  at sign-off are not listed.
- Sign-off's mutants drew none on the ceiling; the 112 hand-made mutants
  ran in the simulator outside sign-off.
- ``LANES = 2`` was run in the simulator only.
