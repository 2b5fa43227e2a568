lakeside-bws specification
==========================

lakeside-bws computes and streams the beam weights of a 512-element hybrid
array. The array is driven as eight 64-element subarrays. Each subarray is
served by one hardened partition, ``bws_slice``, and the eight slices share
the top level, ``bws_top``. The block is built in ASAP7 and closes at
1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

Every element switches among eight weight sets in each update slot: four
active beams and four handover targets. A slot lasts 320 ``core_clk``
cycles. During slot *n* a slice streams the weights of slot *n* from its
front weight bank and computes the weights of slot *n+1* into its back
bank. The banks swap at the start of every slot, so a handover is a change
of the set map that takes effect at a slot boundary and no slot is lost.

Levels
------

=========== ============= ======================= ============= ======
Level       Module        Instances               Planned cells SRAMs
=========== ============= ======================= ============= ======
slice       ``bws_slice`` ``u_slice_0`` to ``_7`` 23,000        7
top         ``bws_top``   one                     12,000 own    none
=========== ============= ======================= ============= ======

Slices 0 to 3 form the lower (south) row from west to east and are placed
R0. Slices 4 to 7 form the upper row and are placed MX, so that every
slice's strip-facing edge faces the strip.

Number formats
--------------

All arithmetic is two's complement and wraps modulo the stated width unless
a saturation is stated. ``>>>`` is an arithmetic shift right, which rounds
toward minus infinity.

=============================== ====== ============ ===================
Quantity                        Bits   Signed       LSB
=============================== ====== ============ ===================
knot direction cosine u, v      16     yes          2^-15
knot rate du/dt, dv/dt          16     yes          2^-37 per slot
knot fraction f                 16     no           2^-16 of a knot
increment D (du, dv per slot)   32     yes          2^-37
attitude correction c           32     yes          2^-37
attitude sum A                  40     yes          2^-37
absolute direction U (reseed)   28     yes          2^-27
phase accumulator               32     no           2^-32 turn
element position x, y           10     yes          1/32 wavelength
calibration phase               11     no           2^-11 turn
calibration gain, taper         5      no           gain code step
vehicle rate wx, wy, wz         24     yes          2^-40 rad per slot
set direction u, v, w           16     yes          2^-15
=============================== ====== ============ ===================

Function and data flow
----------------------

Track interpolation
~~~~~~~~~~~~~~~~~~~

The track SRAM holds 32 knots for each of the eight sets. The knot word is
``{u[15:0], v[15:0], du/dt[15:0], dv/dt[15:0]}`` (bits 63 to 0) at address
``{set[2:0], knot[4:0]}``. For each set *s* the next-slot registers give a
knot index *k* and a fraction *f*. The interpolator reads knots *k* and
*k+1* (mod 32) of every set and forms, for the slot it prepares::

    r_u   = r_k + (((r_k1 - r_k) * f) >>> 16)     17-bit difference, 33-bit product
    D_u   = sext32(r_u) + c_u                     mod 2^32
    A_u   = (clear pending ? 0 : A_u) + sext40(c_u)
    u_i   = u_k + (((u_k1 - u_k) * f) >>> 16)
    U_u   = (sext28(u_i) << 12) + (A_u >>> 10)    mod 2^28

and the same for v. ``c_u`` and ``c_v`` are the set's attitude corrections
for that slot. ``A`` is the set's attitude sum, which accumulates every
correction since it was last cleared, so a reseed starts from the
interpolated direction plus the rotation that the vehicle has made since
the knots' reference attitude. The sum is cleared by ``ATT_CLR``: a pending
clear makes the next prepared slot start the sum from that slot's
correction alone.

Phase update
~~~~~~~~~~~~

Each lane handles one accumulator a cycle. For element *e* with position
*(x, y)* and set *s*::

    normal:  acc' = acc + ((x * D_u) >>> 10) + ((y * D_v) >>> 10)   mod 2^32
    reseed:  acc' = (x * sext32(U_u)) + (y * sext32(U_v))           mod 2^32

``x * D_u`` is a 42-bit product. A set is reseeded in a sweep when its
``RESEED`` bit was set in the next-slot registers that the sweep uses. Each
accumulator is updated once a sweep. When ``SET_MAP`` names one set at
several positions, the first position in frame order updates it and the
later positions send weights of the updated value. A set that no position
names is neither advanced nor reseeded in that sweep, so software reseeds it
in the preparation whose map names it again.

Weight quantization
~~~~~~~~~~~~~~~~~~~

::

    p      = acc' + (cal_phase << 21)                          mod 2^32
    phase  = ((p + 2^25) >> 26) mod 64
    gain   = min(28, taper + cal_gain)
    enable = pos_enable & sweep_enable
    weight = enable ? {1, gain[4:0], phase[5:0]} : 0            12 bits

A disabled element is sent as the all-zero weight. ``sweep_enable`` is
defined under Start-up below. Gain codes 29 to 31 are the beamformer ICs'
own test settings and are never sent, so a sum of 28 or more is sent as 28.
The sweep control applies the ceiling where it adds the two gain fields of
a link's calibration word into ``gain_current``, so both lanes' weights of a
word see it at ``LANES = 2`` too.

Frame order
~~~~~~~~~~~

Link *k* of a slice carries elements 16k to 16k+15. Weight index *w*
(0 to 127) of link *k* is element ``16k + (w >> 3)`` at set position
``p = w & 7``, whose set is ``s = SET_MAP[p]``. Positions 0 to 3 hold the
active beams and 4 to 7 the handover targets. Two weights *a* = W[2j] and
*b* = W[2j+1] make bytes 3j to 3j+2::

    byte 3j   = a[11:4]
    byte 3j+1 = {a[3:0], b[11:8]}
    byte 3j+2 = b[7:0]

A frame is 192 bytes, one a cycle, with ``link_valid`` high for 192
consecutive cycles.

Memories
--------

================== ====================== =================== ===== ===========================
Use                Macro                  Wrapper             Count Word
================== ====================== =================== ===== ===========================
tracks             ``fakeram_256x64``     ``bws_sram_256x64`` 1     knot, address {set, knot}
accumulators       ``fakeregfile_128x64`` ``bws_rf_128x64``   2     two accumulators
weights            ``fakeram7_128x64``    ``bws_sram_128x64`` 2     four weights (bits 47:0)
positions          ``fakeram7_64x21``     ``bws_sram_64x21``  1     {enable, x, y}
calibration        ``fakeram7_64x21``     ``bws_sram_64x21``  1     {cal_phase, cal_gain, taper}
================== ====================== =================== ===== ===========================

Accumulator file *j* (0 or 1) holds links 2j and 2j+1. Its word at address
``{e[3:0], s[2:0]}`` holds, in bits 31:0, the accumulator of element
``16(2j) + e`` and set *s*, and in bits 63:32 that of element
``16(2j+1) + e``. Weight word *w* holds link *k*'s weight *w* in bits
``12k+11:12k``, and bits 63:48 are 0. The position and calibration SRAMs
are addressed by element (0 to 63). Position word bits are ``[20]`` enable,
``[19:10]`` x and ``[9:0]`` y. Calibration word bits are ``[20:10]``
calibration phase, ``[9:5]`` calibration gain and ``[4:0]`` taper.

Every SRAM input is driven by a register placed near the macro, and every
SRAM output reaches a register through at most one level of multiplexing.
The SRAMs are never reset.

An SRAM is enabled only in a cycle in which it is read or written, and in
no cycle while the slice's reset acts. The position and calibration SRAMs
are read four times for each element group of a sweep (64 reads a sweep)
and four times after a reset, and enabled once for each table access to
their windows. Once a frame has streamed, the weight SRAMs are read exactly
twice before the next swap, for the holding words 0 and 1.

The kit's behavioural models cannot serve, because each ORs a write into
the old word and the register file's model has single-port pins. The
project's own models of the four macros, with the LEF's pin names, are used
in every simulation. A read returns the addressed word after the clock edge
at which ``ce_in`` (or ``ren_in``) is high, and the output holds its value
after an edge at which it is low. A write with ``we_in`` high
stores the word at that edge, and the read data of that edge is then the old
word. The register file's read and write ports are independent, and a read
of the address being written in the same edge returns the old word.

Slice units
-----------

``bws_slice_cfg``
    Registers the broadcast requests, decodes them, writes the track,
    position and calibration SRAMs in cycles that their readers leave free,
    holds the next-slot shadow registers, answers reads on ``rb_*``, and
    holds ``CTRL``, ``STATUS`` and the refresh-length count.
``bws_track_interp``
    Takes the next-slot registers once they are committed and the current
    sweep has ended, reads 16 knots (at most one read every two cycles),
    and holds ``D``, ``U`` and the reseed flags of every set, with the set
    map, for the next sweep.
``bws_sweep_ctrl``
    Decides ``sweep_enable`` as the sweep starts. From the cycle after
    ``sc_start`` issues one accumulator per lane per
    cycle in frame order, prefetches positions and calibration words, and
    writes weight words into the back bank.
``bws_phase_lane``
    One of ``LANES`` copies. Accumulator read, two pipelined products,
    write-back and quantization.
``bws_weight_buf``
    The two weight SRAMs. Lanes write the back bank and the links read the
    front bank.
``bws_link_ctrl``, ``bws_link_tx``
    Read the front bank, two words every three cycles, and drive the four
    links. Words 0 and 1 of the back bank are read into two holding
    registers once the sweep has ended, so the first byte leaves in the
    cycle after the swap.

``LANES`` is a parameter of ``bws_slice`` with the values 2 and 4. At 4,
lane *k* serves link *k*, and issue *i* (0 to 127) reads word *i* of both
accumulator files. At 2, issue *i* (0 to 255) handles word ``i >> 1``,
half ``h = i & 1`` reads accumulator file *h*, lane 0 serves link 2h and
lane 1 link 2h+1, and the weight word is written once both halves are done.

Lane pipeline
~~~~~~~~~~~~~

The lane depth is 8 cycles from the issue register to the weight SRAM's
write edge.

===== ==========================================================
Edge  Step
===== ==========================================================
t     issue register (accumulator address, set position)
t+2   position and operand registers
t+3   first product stage; accumulator file read
t+4   second product stage, products and accumulator registered
t+5   sum registered (accumulator write data)
t+6   accumulator write; phase sum registered
t+7   weight registered
t+8   weight SRAM write
===== ==========================================================

The first product stage holds partial products of slices of x and y, which
sum to the full 42-bit products of the position and operand registers of
t+2. The file is read at t+3, one edge before the word is needed, so an
issue can find the accumulators of the three issues before it not yet
written. Their sums are forwarded: that of the issue before from ``sum`` at
the sum stage, that of two before from ``sum`` into the accumulator
register, and that of three before from the lane's ``history`` register.
These matches occur only where the set map names a set twice within three
positions at ``LANES = 4``, or in adjacent positions at ``LANES = 2``, where
issues of one word's two halves never match. The file's word reaches
``acc_4`` through the lane's word select and the forward mux, two levels of
multiplexing at ``LANES = 2``, a path that a register between them would
only lengthen by a cycle.

A refresh therefore takes ``512/LANES + 8`` cycles, counted from the edge
at which the slice's ``sc_start`` input register is loaded to the weight
SRAM edge that writes the last word: 136 cycles at ``LANES = 4`` and 264 at
2. ``STATUS.REFRESH_LEN`` holds this count for the last sweep.

Slot timeline
~~~~~~~~~~~~~

Edges are counted from the edge *S* at which the slice's ``sc_start`` input
register is loaded with 1.

============== ==========================================================
Edge           Event
============== ==========================================================
S              ``sc_start`` registered at the pin
S+1            banks swap, first issue of the sweep
S+2            first byte in the link output register
S+3 to S+194   the PHY samples bytes 0 to 191
S+1+i          issue *i*
S+136          last weight word written (``LANES = 4``)
after sweep    holding registers load words 0 and 1 of the back bank, and
               the interpolator may take the next-slot registers
============== ==========================================================

Start-up and overruns
~~~~~~~~~~~~~~~~~~~~~

After a reset the accumulators and both banks hold no valid data. Each bank
has a valid bit, which is cleared by reset and set when a sweep has written
the whole bank. A link sends the weight 0 (all 12 bits) for every word of a
front bank that is not valid. ``sweep_enable`` is 1 when ``CTRL.RUN`` is 1
and either every set is reseeded in that sweep or an earlier sweep since the
reset had ``sweep_enable`` 1. Writing ``CTRL.RUN`` to 0 clears that memory,
so after a reset or a stop every element sends the all-zero weight until
software sets ``RUN`` and a sweep that reseeds all eight sets has filled
the bank. A sweep takes ``RUN`` and that memory at S+1, as they stand after
edge S. A ``CTRL`` write whose broadcast is registered at the slice's pins
by S-1 therefore governs that sweep, and a later one the next sweep.

An ``sc_start`` that arrives while the previous frame is still streaming, a
sweep is still running or the holding registers are still loading (until
about S+197) is ignored, and ``STATUS.OVERRUN`` is set. An ``sc_start`` that
arrives before the interpolator has finished swaps the banks and streams the
frame, but runs no sweep, and the new back bank is marked not valid. The
first ``sc_start`` after a reset is such a case. ``OVERRUN`` is set in that
case only while ``CTRL.RUN`` is 1. ``st_overrun`` follows
``STATUS.OVERRUN``.

Top units
---------

``bws_axi_slave``
    AXI4-Lite slave on ``ctl_clk``. One outstanding write and one
    outstanding read. It holds only the protocol state.
``bws_ctl_bridge``
    Carries requests and responses between ``ctl_clk`` and ``core_clk``
    with toggle handshakes and no synchronizer, because the clocks are
    synchronous. It drives ``irq`` from a ``ctl_clk`` register, and tells
    the AXI slave when the core reset stops the link.
``bws_table_loader``
    Core side of every access. Decodes the address, turns slice-window
    accesses into broadcast requests, waits for the read return and answers.
    Top registers are reached over a simple register bus to the sequencer
    and the attitude unit.
``bws_slot_seq``
    Captures ``slot_strobe`` and ``slot_time``, checks the strobe spacing,
    prepares the next-slot values of slot ``slot_time + 2``, applies
    handovers and launches ``sc_start``.
``bws_attitude``
    Forms each set's corrections from the vehicle rates and the set's
    direction, one shared multiplier.
``bws_bcast``
    Arbitrates the sequencer, the attitude unit and the loader onto the
    broadcast bus, at most one request every two core cycles. The
    sequencer and attitude bursts come first. The bus's launch
    registers reset to 0 and load only with a request.
``bws_rb_collect``
    Registers the eight read-return buses and merges them.

Slot sequencing
~~~~~~~~~~~~~~~

The strobe port register samples ``slot_strobe`` and ``slot_time`` at every
edge, and ``slot_time`` is read at the edge that first samples the strobe
high. A strobe is accepted when it is high and was low in the previous
cycle, ``CTRL.SEQ_EN`` is 1, and at least 320 cycles have passed since the
last accepted strobe (the first after reset is always accepted). An
accepted strobe launches ``sc_start`` to all slices and starts the
preparation of slot ``P = slot_time + 2``.

=========== =================================================
Edge        Register
=========== =================================================
0           strobe port register
1           sequencer slot event
2           ``sc_start`` launch register
3           slice ``sc_start`` input register (one cycle of flight)
4           bank swap
5           link output register, first byte
6           sampled by the PHY
=========== =================================================

The slot latency is 6 cycles, against the limit of 7.

For each set *s*, with ``delta = P - TRACK_T0[s]`` (32 bits) and
``q = TRACK_P[s]`` (0 to 16)::

    knot = (delta >> q) mod 32
    frac = ((delta mod 2^q) << (16 - q)) mod 2^16

The preparation broadcasts to all slices, in this order, ``KNOT[0..7]``,
``SET_MAP``, ``RESEED``, ``ATT_U[0..7]``, ``ATT_V[0..7]`` and ``COMMIT``,
27 writes in 54 cycles. ``RESEED`` holds ``RESEED_REQ`` (which then
clears) or all ones after a resynchronization. ``RESEED_REQ`` clears in
every preparation, a resynchronizing one too.

A strobe whose ``slot_time`` is not the last accepted ``slot_time + 1``
sets ``STATUS.RESYNC`` and makes its preparation reseed every set. A core
reset stops a running preparation, and none runs until the next accepted
strobe.

Handover
~~~~~~~~

Writing ``HO_MAP`` arms a handover to the slot given in ``HO_SLOT``. When a
preparation's ``P`` equals ``HO_SLOT``, ``SET_MAP`` takes ``HO_MAP`` in that
preparation, ``STATUS.HO_DONE`` is set and the handover is disarmed. When a
preparation finds ``HO_SLOT - P`` negative (as a 32-bit signed value) it
disarms the handover and sets ``STATUS.HO_LATE``. The check is made at
edge 2 of the slot table, with ``HO_SLOT``, ``HO_MAP`` and the armed state
as they stand before that edge. A handover written less than two slots
ahead is therefore late.

Attitude correction
~~~~~~~~~~~~~~~~~~~

For each set, with its direction (u, v, w) and the vehicle rates::

    c_u = (wz * v - wy * w) >>> 18
    c_v = (wx * w - wz * u) >>> 18

each a 32-bit result at LSB 2^-37.

Clocks
------

``core_clk`` has a period of 0.909 ns and ``ctl_clk`` of 1.818 ns. Both are
input ports on the west edge from the SoC clock generator, which divides
``ctl_clk`` from the same source so that every rising edge of ``ctl_clk``
coincides with every other rising edge of ``core_clk``. The two ports may
differ in arrival by at most 20 ps at the block's pins. That skew is added
to the setup and hold uncertainty of the paths between the two clocks, in
both directions.

The ``ctl_clk`` tree drives only the AXI slave and the control side of the
bridge. Its insertion delay is matched to the top's ``core_clk`` registers
within 30 ps.

Clock trees
~~~~~~~~~~~

Each level's tree is built with LVT buffers (BUFx4, BUFx8 and BUFx12, a
BUFx16f at the root), aimed at 40 ps of slew at the register pins at the
slow corner and 25 ps of skew at the top and 12 ps in the slice, with the
clock wires estimated on M5. The slice's tighter bound keeps its port
registers, the links' among them, within 18 ps of each other at SS, where
25 ps let them spread to 28 ps. The
SRAM clock pins are taken off the tree while it is built, because the
builder would give them a tree of their own that runs early against the
registers. Each SRAM then gets a BUFx12 of its own on the net two levels
above its nearest register leaf, so that it is clocked about one stage
ahead of the registers that drive its inputs and adds no load to a leaf.
The SRAMs' views ask 50 ps of hold at every input, and clocked with their
leaves they took about 680 hold buffers in each slice.

At the top, the ``core_clk`` tree runs from the west port along the strip,
with a branch to each slice's clock pin. The builder takes each slice's
insertion delay from its timing view, which gives the slice's latest
register rather than its mean, and it balances the slices' pins against
each other only coarsely. Each slice's views therefore come with the mean
latency of its registers behind the clock pin at SS and FF. After the tree
is built, while the top's registers run later than the slices' by more
than half a step, every slice pin gets a BUFx2 (24 ps at SS). While they
run earlier by more than half a step of 15 ps, a BUFx4 goes in front of
every subtree of the top's tree that holds no slice, one buffer for the
subtrees of each net. In release 2.2's layout the builder left the top's
registers 40 ps early on the mean of both corners, and still 21 ps after
one level, so two levels are added, each of two buffers, since the slices
branch off near the root. After routing, a slice pin more than 10 ps
early against the slices' median gets BUFx2 delay buffers in front of its
own leaf buffer, where that buffer drives the pin alone, since there the
step is 17 to 29 ps, against 24 to 38 ps at the pin. The pins
are judged again on each new extraction, for up to two more rounds with
one buffer a round, until each is within 10 ps.
The ``ctl_clk`` tree is built alone and then delayed at its root by a chain
of BUFx4 until the mean arrival at its registers is within 10 ps of the mean
at the top's ``core_clk`` registers. The chain is trimmed again on the
global routes and once more on the extracted wires after detailed routing.

Resets
------

Each top reset is active low and asynchronous to its clock. Each enters
``bws_reset_sync``, a chain of flip-flops without reset that takes both
edges of the input on its clock. Its last stage drives the synchronous
reset of every other flip-flop of the domain, so all of them take the reset
at one timed edge. All other flip-flops have synchronous resets, because no
ASAP7 scan flip-flop has an asynchronous reset. Both clocks must run during
a reset.

The core chain has four stages on ``core_clk``. The control side reads its
second stage, two edges ahead of the core registers, so the AXI ready
outputs are low before the core logic behind them is reset, and it reads
the last stage too, so they rise only after that logic has left the reset.
The control chain has three stages on ``ctl_clk``, and the ready outputs
follow its second stage, so they are low at the edge at which the control
registers are reset. The clocks are synchronous, so each side reads the
other's chain without a synchronizer.

Edges are counted from the first edge of the named clock after the reset
input falls (edge 1). An input that falls within the setup window of an edge
may be taken one edge later, and every event below then moves with it.

======================= ====================================================
Event                   Edges after assertion of ``core_rst_n``
======================= ====================================================
AXI ready outputs       low after the 2nd ``ctl_clk`` edge
top core registers      reset at the 5th ``core_clk`` edge
``slot_strobe``         ignored when sampled at the 4th edge or later
``irq``                 low after the first ``ctl_clk`` edge after the 5th
                        ``core_clk`` edge (the 3rd or 4th)
slice ``rst_n`` pin     low after the 6th ``core_clk`` edge
slice registers         reset at the 8th edge, ``link_valid`` low after it
======================= ====================================================

The chain releases with the same latency, so the top core registers leave
the reset at the 5th ``core_clk`` edge after ``core_rst_n`` rises, and the
ready outputs rise at that edge at the earliest, so the first handshake
follows it. A core reset clears every control and status register of the top
and the slices. Pipeline data registers that are loaded before they are used
(positions and operands in the lanes, for example) have no reset, and the
SRAMs are not cleared. An AXI access that was accepted and is cut by the
core reset is answered with SLVERR and may or may not have been performed.
No AW, W or AR handshake completes after the edge at which the control side
sees the core reset until the core logic has left it. The minimum length of
``core_rst_n`` is 8 ``core_clk`` cycles. The chain delays the reset without
shortening it, so this length reaches every register of the domain, the
slices included, and covers the bridge handshake below.

======================= ====================================================
Event                   ``ctl_clk`` edges after assertion of ``ctl_rst_n``
======================= ====================================================
AXI ready outputs       low after the 3rd edge
control registers       reset at the 4th edge, AXI valid outputs and
                        ``irq`` low after it
======================= ====================================================

A control reset clears the AXI slave and the control side of the bridge.
The core side reads the control side's ``ctl_up`` register, so it sees the
control reset from the ``core_clk`` edge after the 4th ``ctl_clk`` edge and
drops the answer of an access that was in flight. The minimum length of
``ctl_rst_n`` is 5 ``ctl_clk`` cycles.

The slice's ``rst_n`` is synchronous to ``core_clk``. It is registered at
the pin, and the slice's registers are reset at the second edge at which
``rst_n`` is low. Its minimum length is 2 cycles.

``bws_clock_gate`` is open while its domain's reset is asserted, so a gated
bank still takes its reset.

Modes
-----

``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis.
``shift`` holds both at 1 and times both clocks at 10 ns. Every register
bank with an enable is clock-gated through ``bws_clock_gate``, whose test
enable is ``test_mode``.

Timing budgets
--------------

Both levels close at the slow corner (SS, 0.63 V, 100 C) and hold at the
fast corner too. The setup uncertainty is 30 ps on ``core_clk`` and 60 ps on
``ctl_clk``, the hold uncertainty 8 ps, and paths between the two clocks
carry the 20 ps port skew on top of both. The SDC applies 5% on-chip
variation to cells and nets, and 10% to the SRAMs, which have typical views
only.

=========================================== ======= ======== ======== ====
Ports                                       Clock   In       Out      Load
=========================================== ======= ======== ======== ====
``s_axi_*``                                 ctl_clk 0.9 ns   0.9 ns   4 fF
``irq``                                     ctl_clk          0.9 ns   4 fF
``slot_strobe``, ``slot_time``              core    0.5 ns
``link_valid``, ``link_data``               core             0.4 ns   6 fF
slice ``rst_n``, ``bc_*``, ``sc_start``     core    0.55 ns
slice ``rb_*``, ``st_overrun``              core             0.55 ns  4 fF
slice ``link_*``                            core             0.5 ns   6 fF
other ``scan_in``, ``scan_out`` in function core    0.45 ns  0.45 ns  4 fF
``scan_in[8]``, ``scan_out[8]`` in function ctl_clk 0.909 ns 0.909 ns 4 fF
every data port in shift                    both    2.0 ns   2.0 ns
=========================================== ======= ======== ======== ====

Port delays count from the mean clock arrival at the registers. The driver
is BUFx4_ASAP7_75t_R on every input, and the load 4 fF on every output
except the links. The slice budgets come from the top floorplan. The
broadcast, ``sc_start`` and the slice reset leave a launch register in the
top logic region and reach the farthest slice's pin register, about
400 um away round the keep-out, in one cycle. Buffered at the slow corner
that flight is about 350 ps, and with the launch register's clock-to-output
and margin 550 ps lie outside the slice. The flight does not shrink with the
cycle, so at 909 ps the slice keeps the same 550 ps outside and 329 ps
inside after the uncertainty, which is ample for a pin register behind a
port buffer. The read return and status go the same way back. A slice
link output reaches the die edge through about 100 ps of top wire, so the
slice keeps 0.5 ns against the top's 0.4 ns.

Every SRAM input is driven by a register beside the macro, and every SRAM
output reaches a register through at most one level of multiplexing,
because the macros' clock-to-output is 218 ps before the 10% derate.

Floorplan
---------

The slice is placed first, and the top with the slice's abstract. In its
own frame the slice has the strip to the north. The track SRAM lies in the
north-east corner with its pins facing west toward the interpolator. The
accumulator files and the two small SRAMs stand on the west edge (MY, pins
facing east), and the weight SRAMs on the east edge toward the south (R0,
pins facing west). The lanes lie between them, and the link serializers
along the south edge. Macros are flush with the core edge, with a 4 um band
kept free of cells along each pin edge for hold buffers. Broadcast,
read-return, clock, reset and scan pins are on the north edge, with
``core_clk`` three quarters of the way east and the scan pins within 12 um
of its west end,
and the links on the south edge. The top's scan ports stand on its west
edge, and with the scan pins at the slice's east end the path from
``scan_in[7]`` to the far slice set the top's setup slack (+47 ps at SS in
one sign-off). The PLL keep-out covers about x 3 to 63 um of the second
column's slices. With ``core_clk`` at the centre, the top's clock wire to
those two slices went round the keep-out, and their registers came 16 to
22 ps after the other slices' at SS.

The slice outline follows from the routed cell area at 53% utilization,
counted as standard cells, taps and macros over the core. The west column
of memories (two accumulator files and two small SRAMs with their gaps)
needs 108.1 um of core height, so the core is 110.16 um tall, the next
multiple of 2.16 um, and its width gives the 53%. The core's south edge lies
2.16 um above the die's, a multiple of both the row pair and the 0.048 um
step on which the SRAM pins stand, so every macro origin on that step puts
its pins on the M4 tracks. The synthesized cell area grows by 1.213 times
to the routed one (scan flops, taps, port, clock, repair and hold buffers),
which gives a slice of 105.408 x 114.480 um (core 103.248 x 110.160 um)
from the synthesis at 909 ps.
The factor was 1.235 while the chains were stitched only by location, and
was taken again from the routed slices once they were stitched along the
clock tree, which needs about half the hold buffers.

The top is a rectangle four slices wide, with three 8 um channels and two
4.05 um margins, and two slices high, with the 52 um strip and the same
margins. The strip holds the PLL keep-out (60 x 40 um) and a 6 um routing
gap above and below it. The keep-out's centre lies a third of the die width
from the west edge, in the middle of the strip. No cell is placed there and
no wire below M8 crosses it, and no bump is placed over it. The top's own
logic is fenced into a region at the west end of the strip, next to its
ports, sized to 56% utilization of the routed area, for which the
synthesized cell area grows by 1.296 times (1.336 before the chains were
stitched along the tree and hold repair took the kit's hold buffers). The
die is 454.032 x 289.440 um and the fence 54.000 x 52.000 um. The die width is snapped up to a
multiple of 0.432 um, which adds 0.3 um to the slices, channels and
margins. The die height is a multiple of two rows, which
leaves 0.38 um over the slices, strip and margins, and the two slice rows are
centred in it. AXI, interrupt, slot timing, clocks, resets and scan ports are
on the west edge. The upper row's links leave north and the lower row's
south, each above or below its slice. The top's rows reach into the north
and south margins, 0.54 um from the die edge, so that each link's port
buffer stands between its slice and its port. A port buffer in the strip
would draw the link across its slice and back. Rows also run through the
first channel (between ``u_slice_0`` and ``u_slice_1``, 6 um wide, with an
endcap at either end), so that the rows form one block from the south
margin to the north one. Sign-off's placement check needs rows without
gaps in height. A placement blockage between their endcaps keeps every cell
out of them until fill is placed, so they hold only taps and decaps. They
are fed by the pair of the strip's M7 straps that runs the full height of
that channel. The west edge's port
buffers belong to the fence with the logic they serve. The slices' link
pins and the top's link ports keep clear of the top's M7 straps over the
slices.

The slices route signals on M1 to M6, and their power pins are their M6
straps. The top routes signals on M1 to M7 and its power on M8 and M9, with
M7 straps over the slices to reach their M6 pins.

Power grid and IR drop
----------------------

Bumps stand at a 50 um pitch over the whole die, VDD and VSS in a
checkerboard, with none over the keep-out (26 of each, 2 sites left out).
Each bump is a 16 um pad whose pin covers every M9 strap of its net that
passes under it. The static drop limit is 3% a rail at 1.25
times the power-virus load, so 2.4% at the virus load itself. It is shared
as 1.8% for the top (bump to slice pin and to the top's cells) and 0.6% for
the slice (slice pin to cell). Every IR
percentage in this document and in the reports is of the nominal 0.7 V
supply, at which the sign-off's analysis and the own instance check hold
the rails. The same drop is a larger share of the slow corner's 0.63 V (by
10/9), so the instance check gives its worst drop as a share of both. Each SRAM counts exactly 2 mW. The slice grid
has M1 rails, M5 straps at a 5.4 um pitch and M6 straps at 5.4 um, and the
SRAMs get M5 straps of 0.216 um at 2.16 um. The SRAM supply pins are
0.096 um tall, which the M4 width rule (M4.W.3) does not allow as a drawn
height, and the SRAMs have no layout. Each M4-M5 via on them therefore has
one cut and an M4 enclosure of 0.072 um that lies inside the pin. The top
grid has M7 straps at 18 um in the strip and at 2.7 um over the slices,
down onto the slices' M6 pins, M8 straps of 0.96 um at a 3 um pitch and M9
straps of 2 um (the layer's widest) at a 6 um pitch. The margin rows reach
the mesh only through short M7 stubs that end at the slices, and M8 at
3 um puts a strap of each net over every margin. The M8 width stays under
1 um, at which the layer's spacing doubles. The stacks from the strip's rails to its M7
straps are two cuts wide, because wider stacks, and straps at 10.8 um, took
enough horizontal tracks to overflow the fence's routing. The static analysis takes each slice's current at its pins in the
middle of the slice, so the grid over the slices is denser than the slices'
spread load alone would need. The virus runs print the window in which every
lane and every link runs together, and power for IR analysis is taken from
that window alone, because whole slots would average the lanes at 40% and
the links at 60% of their load.

Scan
----

Every flip-flop is a scan flip-flop except those of the two reset
synchronizers. A slice has four balanced chains (``scan_in[3:0]`` and
``scan_out[3:0]``). The top has nine chains. Chain *c* (0 to 7) runs through
slice *c*'s chains 0 to 3 in order and then through the top's own
``core_clk`` registers of its share, so that the slices' scan inputs are
wired as the RTL has them. Chain 8 holds the ``ctl_clk`` registers. No chain
crosses a clock domain. In the RTL the scan outputs of both levels are tied
low, and scan is inserted after synthesis: the flip-flops are swapped for
SDFH scan flops after the floorplan and stitched by location after global
placement, in rows of 5.4 um taken in turn east and west, so that placement
sees every scan path. Once the clock tree is built the chains are
stitched again along the tree: the flops of a clock are ordered by a walk of
its tree from the root, each node's subtrees taken whole and the nearest
first, and the flops under one leaf nearest neighbour first, so that
neighbours in a chain share the deepest tree node they can. The order is
then cut into equal runs, and each chain takes the free run whose nearer
end lies closest to its start (the slice's ``scan_in`` port, or at the top
the scan output of its slice). The ``ctl_clk`` chain is ordered along its
own tree. Hold repair follows, so that neighbours in the placement-time
order that sat under different clock gates no longer need hold buffers. Hold
repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which the
dont-use list keeps out of every other repair, because they give more delay
for less power than BUFx2. The top's core scan inputs get BUFx12f LVT port
buffers, since their wires cross the die to the far slices.
SDFH has
only an inverting output, so each stage inverts, and the chain listing of
each level (``scan_chains.txt`` in its build folder) gives every chain's
length and whether its output is inverted. The slice chains hold 1,232 and
1,233 flops, the top's core chains 5,207 or 5,208 and the ``ctl_clk`` chain
169. In the two-lane derivative the slice chains hold 1,033 flops each and
the top's core chains 4,410 or 4,411, which at 100 MHz shift in 44.1 us.

Spare gates
-----------

Each level carries groups of combinational spare gates for later
metal-only changes. A group holds INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2,
OR2x2, XOR2x1, AOI21x1, OAI21x1 and AO22x1, all RVT, and a TIELOx1 that
holds every input of the group low. The kit has no mux cell, so AO22x1
with the group's inverter on the select serves as the 2-input mux. Outputs
are open. Cells are named ``spare_G_N``, with the tie cell ``spare_G_tie``
and its net ``spare_G_low``, and carry no flip-flop, since a register
change is made with new cells.

The groups are placed after global placement, before any repair. The
registers of the units that such a change is most likely to touch (the
lanes, the link serializers and the interpolator in the slice, the slot
sequencer, the table loader and the attitude unit at the top) are counted
in 2 um bins, and each group goes to the bin that reaches the most
registers not yet served within 18 um, until every register is served.
Legalization moves the cells by a few um, so the floorplan check holds
every such register within 20 um of a group's mean position, and the
spares to under 1% of the level's cells. Every spare is ``dont_touch``, so
no repair resizes or removes it. With their outputs open they drive
nothing, so equivalence, scan and timing do not see them, and layout
versus schematic compares them as ordinary cells.

Power
-----

At the virus load (record r16, release 2.1's sign-off) a slice draws
28.616 mW. The seven SRAMs count 14.0 mW fixed, and the slice's own cells
and nets 14.616 mW, of which 6.73 mW are sequential, 5.60 combinational,
2.18 the clock tree and gates and 0.11 the nets that the SRAMs drive. The
four lanes hold 2,156 of the slice's 5,459 registers and 5.16 mW of the
sequential power, because none of them is behind a clock gate and every one
is clocked in every cycle of the window. An ungated lane register costs
about 2.4 uW, a gated register that loads once in eight cycles about
0.3 uW, and one that does not load almost nothing. The top's own cells draw
2.6 mW, and every slice counts at its own figure in the block's 231.5 mW.

The goals are 27.15 mW a slice and 219.9 mW for the block. The virus
window is the busy part of a sweep, with a set map that names every set
once, so the measures remove or gate registers that load in that window
without need:

.. list-table::
   :header-rows: 1
   :widths: 30 20 12 38

   * - Measure
     - Unit
     - Saving, mW
     - Cost
   * - file read at t+3 instead of t+1, without ``acc_2``, ``acc_3`` and two
       of the three ``history`` words (512 registers)
     - ``bws_phase_lane``, ``bws_sweep_ctrl``
     - 1.1 to 1.3
     - the file's read data reaches the accumulator register through a 3-way
       mux, a path of its own at SS
   * - ``history`` gated, loading only for the issue that takes it (128
       registers)
     - ``bws_phase_lane``
     - 0.25
     - one clock gate a lane, enabled by the forward compare at stage 2
   * - ``element_2`` gated, loading once a group at ``LANES = 4`` (80
       registers)
     - ``bws_phase_lane``
     - 0.15
     - one clock gate a lane, enabled by a register of the sweep control
   * - smaller clock tree
     - both levels
     - 0.1 to 0.2
     - none, since 720 registers no longer load in every cycle of the window

Together these were planned to take about 1.6 mW off a slice's own cells,
to about 27.0 mW a slice and 218.6 mW for the block, with the top's cells
unchanged. On trial layouts they took 1.81, 0.20 and 0.16 mW, and release
2.2 draws 26.550 mW a slice and 215.134 mW for the block (record r17). The
top's own cells came out 0.135 mW above release 2.1's, from a larger clock
tree and setup repair that sized up registers of the attitude unit. Each
new gate is a ``bws_clock_gate`` with ``test_mode`` on its test enable, so
shift and capture clock every register as before, and each gated register
stays on its scan chain. Both are open during reset, as every gate is. The
slice's outline is derived again from the smaller netlist at 53%, so the
slice narrows, and the top's die, keep-out and straps follow it. The
integration notes give each figure that moves. Leakage is 0.035 mW a slice at the typical corner
that the goal is judged at, so moving cells to higher thresholds is not
worth its timing. Operand isolation of the multipliers saves nothing in
the window, because every product of a map without a repeated set is used.
Each measure is judged by the layout tool's power report on the virus
activity after the clock tree, against the same stage of a layout of
release 2.1's function, because before the tree the clock's buffers and
wires are missing (about 2.2 mW of the slice's 14.6). The routed total is
confirmed by the sign-off's power check.

Two-lane derivative
-------------------

The block is built as two products from one tree. The four-lane block is
``bws_slice`` and ``bws_top`` as described above. The two-lane derivative,
for a lower-cost terminal, is the same RTL with ``LANES = 2`` in every
slice. Its design descriptions are ``bws_slice_2lane`` and
``bws_top_2lane``, which define ``BWS_LANES`` as 2. That define sets the
default of the ``LANES`` parameter, so the top instantiates the slice
without an override in both products, as a hardened block must be. Ports,
registers, SRAMs (seven a slice, 56 in all), clocks, modes, budgets,
layers, bump pitch and targets are those of the four-lane block. The
four-lane netlist does not change with the define: the synthesis of this
tree equals release 2.2's byte for byte (19,036 cells), and the
equivalence checker proves it equal to release 2.2's RTL.

Refresh and slot
~~~~~~~~~~~~~~~~

A sweep issues 256 accumulators, two a cycle, so the last weight word is
written at S+264 and ``STATUS.REFRESH_LEN`` reads 264. The interpolator
takes the next-slot registers at S+265, once the sweep has ended, and holds
its results 38 cycles later, at S+303. The next ``sc_start`` is loaded at
S+320 at the earliest, because the sequencer accepts a strobe only 320
cycles after the last, so 17 cycles are spare. The frame, the slot latency
(6 cycles), the preparation burst (edges 39 to 92 after the strobe) and
the handover at a slot boundary do not change. An ``sc_start`` that
arrives before about S+268 finds the sweep or the holding registers busy,
and is ignored with ``OVERRUN`` set, as in the four-lane block after
S+197.

Software sees one difference in timing. The take moves from S+137 to
S+265, so a write to a next-slot register or to ``ATT_CLR`` between those
edges reaches the slot prepared in the same slot at two lanes but the
following one at four. The interface document gives the take edge of each
product. Writes timed as the sequencer's own (the preparation burst ends
at edge 92) reach the same slot in both.

Lane-dependent logic
~~~~~~~~~~~~~~~~~~~~

At ``LANES = 2`` issue *i* handles word ``i >> 1`` and half ``i & 1``. The
sweep control's issue index has 8 bits, and the two accumulator files are
read and written in turns by the half, so each file is accessed every
other cycle. The lane selects the file by the half (``half_3``), while its
accumulator within the word is fixed by the lane's index, so the file's
read data passes the file select and the forward mux before ``acc_4``. At
four lanes both selects are fixed and only the forward mux remains. The position register ``element_2`` loads in every
cycle, since each issue is another element, and has no clock gate. The
weight of the first half waits one cycle in ``weight_prev`` and the
weight SRAM word is written with the second. These registers, the file
select and ``weight_prev``, exist only in the derivative, and their hold
paths at FF are short: they are timed and repaired like every other path.
Lane *k* serves links ``2h`` and ``2h + 1`` in turn.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The two-lane slice synthesizes at 909 ps to 13,817 cells, 4,132 of them
registers (record r18). The floorplan counts 2,296.8 um2 of standard cells
and 2,109.8 um2 of SRAMs from their LEF outlines (the synthesis report's
4,335.9 um2 holds the SRAMs at their smaller Liberty areas). With the same
growth of 1.213 to the routed area and the same west column, the core is
84.240 x 110.160 um and the die 86.400 x 114.480 um (9,891 um2, against a
limit of 10,700). The macros keep their places relative to the core
edges: the west column stands where it stands in the four-lane slice, and
the track SRAM and the weight SRAMs move west with the east edge. Pins
keep their edges and their shares of each edge, so the clock pin stands
64.8 um from the slice's west edge and the scan pins within 12 um of it.

The top is four slices wide with the same 8 um channels and 4.05 um
margins, and the die is 378.000 x 289.440 um (109,408 um2, limit
117,600). The keep-out's centre is a third of the die width from the west
edge, at x = 126.0 um, so it covers x 96.0 to 156.0 um, about x 0 to 58 um
of slices 1 and 5. Their clock pins lie 7 um east of it. The fence for the
top's logic is 54.000 x 52.000 um, as in the four-lane top, and ends 38 um
west of the keep-out. The bump grid has 8 columns and 6 rows at the 50 um
pitch, 23 VDD and 24 VSS bumps, with one VDD site over the keep-out left
out (x 125, y 125 um, just north of slice 1). The four-lane top left out
two.
The straps, their pitches and the M7 pairs over the slices are those of
the four-lane top. The keep-out reaches 2.5 um into the first channel at
the strip's height, so the channel's strap pair (x 95.8 to 97.3 um) stops
at the keep-out's south edge and starts again at its north edge. The
channel's rows lie south and north of the strip and are fed by the two
halves, and no M7 crosses the keep-out. The strip's rows that the keep-out
ends inside the channel keep their endcaps there, so the channel's
placement blockage leaves out their height. The broadcast's flight to the farthest slice is 70 um
shorter, and the slice port budgets are kept as derived for the four-lane
top.

Power
~~~~~

The goals are 23.5 mW a slice and 192.0 mW for the block. The SRAMs count
14.0 mW as before. A four-lane slice's lanes drew 1.83 to 1.89 mW each in
release 2.2, and at two lanes the virus window still has every lane busy,
so the slice's own cells are expected near 8.8 mW and the slice near
22.8 mW. The layout tool read 7.9 mW for the own cells on the routed
trial of this outline. The top's own cells are those of the four-lane top, about
2.7 mW, which puts the block near 185 mW.

RTL freeze
----------

The RTL of release 2.2 holds release 2.1's function, the all-zero weight
of a disabled element and the gain ceiling of 28 among it. An RTL change
needs a reason from a report, a review or a failing test, and keeps the
function that the locked benches check. The power measures change no
port's cycle, only which registers load and when the accumulator file is
read, and a lockstep testbench holds every slice output equal to release
2.1's RTL in every cycle at both ``LANES`` values. The two-lane derivative changes no RTL
line but the define that sets the default of ``LANES``.

Releases
--------

Release 1.1 closed at 1.0 GHz and sent a disabled element's gain and phase
codes with the enable bit 0. Release 1.2 is release 1.1 with the all-zero
weight made as an eco on its routed layouts, by a patch to a copy of its
sources and a script on its routed slice, both kept in its own commit.
Release 2.0 is a new implementation of release 1.2's function at 1.1 GHz.
Release 2.1 is release 2.0 with the gain ceiling of 28, made by metal and
via masks only on release 2.0's routed slice. Its own commit rebuilds
release 2.0 and applies that change in one ``make signoff``. Release 2.2
holds the ceiling in its RTL and draws less power at the same clock, on new
layouts of both levels. Release 2.3 adds the two-lane derivative beside release 2.2's
four-lane block, built and signed off from the same tree, whose four-lane
netlists and layouts are release 2.2's. Release 2.3.1 signs off the
derivative's top with release 2.3's layouts, after the top testbench was
made to take its lane count from the build.
