lakeside-bws interface
======================

Top ports
---------

=================== ===== ========== ========= ==========================================
Port                Dir   Width      Clock     Description
=================== ===== ========== ========= ==========================================
``core_clk``        in    1                    1.1 GHz core clock
``ctl_clk``         in    1                    550 MHz control clock, rising edges aligned
``core_rst_n``      in    1          async     core reset, active low
``ctl_rst_n``       in    1          async     control reset, active low
``s_axi_awvalid``   in    1          ctl_clk   write address valid
``s_axi_awready``   out   1          ctl_clk
``s_axi_awaddr``    in    16         ctl_clk   byte address
``s_axi_awprot``    in    3          ctl_clk   ignored
``s_axi_wvalid``    in    1          ctl_clk
``s_axi_wready``    out   1          ctl_clk
``s_axi_wdata``     in    32         ctl_clk
``s_axi_wstrb``     in    4          ctl_clk   only 4'b1111 is performed
``s_axi_bvalid``    out   1          ctl_clk
``s_axi_bready``    in    1          ctl_clk
``s_axi_bresp``     out   2          ctl_clk   OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in    1          ctl_clk
``s_axi_arready``   out   1          ctl_clk
``s_axi_araddr``    in    16         ctl_clk
``s_axi_arprot``    in    3          ctl_clk   ignored
``s_axi_rvalid``    out   1          ctl_clk
``s_axi_rready``    in    1          ctl_clk
``s_axi_rdata``     out   32         ctl_clk
``s_axi_rresp``     out   2          ctl_clk
``irq``             out   1          ctl_clk   level, ``|(STATUS & IRQ_EN)``
``slot_strobe``     in    1          core_clk  slot start from the modem
``slot_time``       in    32         core_clk  number of the slot that the strobe starts
``link_valid``      out   32         core_clk  link 4s+k is link k of slice s
``link_data``       out   256        core_clk  bits 8l+7:8l belong to link l
``test_mode``       in    1                    0 in function, 1 in test
``scan_en``         in    1                    scan shift enable
``scan_in``         in    9                    chains 0 to 7 core, 8 control
``scan_out``        out   9                    tied low in the RTL
=================== ===== ========== ========= ==========================================

Slice ports
-----------

=================== ===== ====== =============================================
Port                Dir   Width  Description
=================== ===== ====== =============================================
``core_clk``        in    1      clock
``rst_n``           in    1      synchronous reset, active low
``bc_valid``        in    1      broadcast request valid
``bc_write``        in    1      1 for a write, 0 for a read
``bc_addr``         in    10     word address
``bc_wdata``        in    32     write data
``sc_start``        in    1      slot start, a one-cycle pulse
``rb_valid``        out   1      read return valid, a one-cycle pulse
``rb_data``         out   32     read data, 0 when ``rb_valid`` is low
``st_overrun``      out   1      ``STATUS.OVERRUN``
``link_valid``      out   4
``link_data``       out   32     bits 8k+7:8k belong to link k
``test_mode``       in    1
``scan_en``         in    1
``scan_in``         in    4
``scan_out``        out   4      tied low in the RTL
=================== ===== ====== =============================================

Every slice input except ``core_clk``, ``test_mode`` and ``scan_en`` is
registered at the pin, and every slice output comes from a register.
``link_data`` of a link is 0 in every cycle in which its ``link_valid`` is
low, at both levels. A frame carries the 128 weights of its link in the
order and packing of the specification, section Frame order. A disabled
element's weight is 0 in all 12 bits, and an enabled one's is
``{1, gain, phase}``, with a gain code of at most 28.

Broadcast bus
~~~~~~~~~~~~~

A request is one cycle with ``bc_valid`` high. Requests to one slice are at
least two cycles apart. A write takes effect in a register within 2 cycles
of the edge that loads the slice's input register, and in an SRAM within 3
cycles. A read returns one ``rb_valid`` pulse with the data between 2 and 5
cycles after that edge. A read of an SRAM reads the SRAM. A read of a
write-only register returns 0. A request during the slice's reset is
dropped and a read then returns nothing.

Slice registers and memory windows
----------------------------------

Word addresses on ``bc_addr``:

=============== ========== ==== ==================================================
Address         Name       Acc  Content
=============== ========== ==== ==================================================
0x000 - 0x1FF   TRACK      RW   knot ``addr[8:1]``, low half (``addr[0]`` 0) or high half
0x200 - 0x23F   POS        RW   position word ``addr[5:0]``, bits 20:0
0x240 - 0x27F   CAL        RW   calibration word ``addr[5:0]``, bits 20:0
0x300 - 0x307   KNOT[s]    RW   ``[20:16]`` knot index, ``[15:0]`` fraction
0x308 - 0x30F   ATT_U[s]   RW   attitude correction c_u
0x310 - 0x317   ATT_V[s]   RW   attitude correction c_v
0x318           SET_MAP    RW   ``[3p+2:3p]`` set at position p
0x319           RESEED     RW   ``[7:0]`` reseed flags of the prepared slot
0x31A           COMMIT     W    next-slot registers complete
0x320           CTRL       RW   ``[0]`` RUN
0x321           ATT_CLR    W    ``[7:0]`` clear the attitude sums of these sets
0x322           STATUS     RW1C ``[15:0]`` REFRESH_LEN (RO), ``[16]`` OVERRUN (W1C)
0x323           INFO       RO   ``[3:0]`` LANES: 4 in ``bws_slice``, 2 in ``bws_slice_2lane``
=============== ========== ==== ==================================================

Other addresses read 0 and ignore writes, and bits outside the listed fields
read 0. A register read returns 3 cycles after the edge that loads the
slice's input register, and an SRAM read 3 or 4 cycles after it, so two
returns never collide. ``REFRESH_LEN`` is a 9-bit count read as 16 bits.
When OVERRUN is set and cleared in one cycle it stays set, and a write of
``CTRL.RUN`` to 0 wins over a sweep that would set the enable memory in the
same cycle.

A track word is written in two halves. A write of the low half is held in a
staging register, and a write of the high half writes
``{high, staged low}`` into the SRAM. The staging register keeps its value
until the next low-half write or a core reset. A read returns the addressed
half of the SRAM word.

The next-slot registers (``KNOT``, ``ATT_U``, ``ATT_V``, ``SET_MAP`` and
``RESEED``) are shadow registers. ``COMMIT`` marks them complete. The
interpolator takes them once they are committed and the current sweep has
ended, which clears the commit and ``RESEED``. The take is at S+137 in the
four-lane block and at S+265 in the two-lane derivative, with the
slice's ``sc_start`` input register loaded at S, so a write to these
registers or to ``ATT_CLR`` between those edges reaches a slot one later
in the four-lane block. A shadow register or ``ATT_CLR`` written in the
cycle that it is taken passes its old value to the interpolator and keeps
the new one for the next take. A second ``COMMIT`` before the take has no
further effect. A ``COMMIT`` that lands after a take makes another take
once the interpolator is free, and every take adds its corrections to the
attitude sums. ``ATT_CLR`` writes before one take add their sets.

Collisions in a slice
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - loader write to TRACK during interpolation
     - The write waits at most one cycle. The interpolation reads the new
       or the old knot, and the order is free.
   * - loader write to POS or CAL during a sweep
     - The write waits at most one cycle. The sweep may use the new or the
       old word for that element, and the order is free. A write to an
       element held in the prefetch registers is copied into them.
   * - read of an SRAM during its reader's use
     - waits for a free cycle, within the read-return window
   * - shadow register written in the cycle it is taken
     - old value taken, new value kept
   * - ``sc_start`` while a frame streams, a sweep runs or the holding
       words load
     - ignored, OVERRUN set
   * - ``sc_start`` before the interpolator has finished
     - banks swap, no sweep, new back bank not valid, OVERRUN set if RUN

Top registers
-------------

AXI byte addresses. Registers of the top live in the ``core_clk`` domain.

================= ============ ===== ===================================================
Address           Name         Acc   Content
================= ============ ===== ===================================================
0x0000            ID           RO    0x4257_5301
0x0004            CTRL         RW    ``[0]`` SEQ_EN
0x0008            STATUS       RW1C  ``[0]`` STROBE_EARLY, ``[1]`` STROBE_MISSING,
                                     ``[2]`` HO_LATE, ``[3]`` RESYNC, ``[4]`` OVERRUN,
                                     ``[5]`` HO_DONE
0x000C            IRQ_EN       RW    ``[5:0]`` mask of STATUS
0x0010            SLOT_NOW     RO    last accepted ``slot_time``
0x0014            HO_SLOT      RW    handover slot number
0x0018            HO_MAP       RW    ``[23:0]`` new set map; a write arms the handover
0x001C            SET_MAP      RO    ``[23:0]`` last broadcast set map, ``[31]`` armed
0x0020            RESEED_REQ   RW    ``[7:0]`` sets to reseed in the next preparation
0x0040 + 8s       TRACK_T0[s]  RW    slot number of knot 0 of set s
0x0044 + 8s       TRACK_P[s]   RW    ``[4:0]`` log2 of the knot spacing in slots, 0 to 16
0x0080            RATE_X       RW    ``[23:0]`` wx
0x0084            RATE_Y       RW    ``[23:0]`` wy
0x0088            RATE_Z       RW    ``[23:0]`` wz
0x00C0 + 8s       DIR_UV[s]    RW    ``[31:16]`` u, ``[15:0]`` v of set s
0x00C4 + 8s       DIR_W[s]     RW    ``[15:0]`` w of set s
0x4000 - 0x4FFF   ALL_SLICES   W     word ``(addr >> 2) & 0x3FF`` of every slice; a read
                                     returns slice 0's word
0x8000 + 0x1000s  SLICE[s]     RW    word ``(addr >> 2) & 0x3FF`` of slice s
================= ============ ===== ===================================================

Reset values are 0, except ``SET_MAP``, whose reset value is the identity
map 0xFAC688 (position p holds set p). The initial map is also the map of
each slice's shadow ``SET_MAP``. An access to any other address, or a write
whose ``wstrb`` is not 4'b1111, is answered with SLVERR, performs nothing
and reads 0. Bits outside the listed fields read 0. STATUS.OVERRUN is set
two ``core_clk`` cycles after each cycle in which a slice's ``st_overrun``
is high. ``irq`` follows ``STATUS`` and ``IRQ_EN`` within three ``core_clk``
cycles.

Top registers take only word-aligned addresses (``addr[1:0]`` 0), and any
other address in the top's range is answered with SLVERR. The slice windows
ignore ``addr[1:0]``. A write to a read-only top register is ignored and
answered OKAY. When a set and a clear of a status bit, or a write and the
clearing of ``RESEED_REQ``, fall in one cycle, the set or the write wins. A
write of ``HO_MAP`` arms the handover even in the cycle in which the
sequencer checks it. ``TRACK_P`` above 16 shifts the fraction as
``({delta, 16'b0} >> q) mod 2^16``.

Preparation reads
~~~~~~~~~~~~~~~~~

A preparation reads the registers below at fixed ``core_clk`` edges, counted
from the edge at which the strobe port register samples the accepted strobe
(edge 0 of the slot table in the lakeside-bws specification, section Slot
sequencing). A write that has loaded its register before the edge of a read
reaches this preparation in that read, and a later write reaches the next
preparation. A write between two reads of one register therefore reaches
the sets read after it, and the other sets in the next preparation.

======================= ===================================================
Register                Read at edge
======================= ===================================================
``TRACK_T0[s]``         3 + s
``TRACK_P[s]``          3 + s
``DIR_UV[s]``           3 + 4s (v) and 6 + 4s (u)
``DIR_W[s]``            4 + 4s and 5 + 4s
``RATE_Z``              3 + 4s and 6 + 4s, for each set s
``RATE_Y``              4 + 4s, for each set s
``RATE_X``              5 + 4s, for each set s
``RESEED_REQ``          57, or 58 when a loader broadcast was launched at
                        edge 38; it clears at that edge
======================= ===================================================

Strobe events
~~~~~~~~~~~~~

======================================= =========================================
Case                                    Outcome
======================================= =========================================
strobe under 320 cycles after the last  ignored, STROBE_EARLY set
accepted one
strobe after 320 cycles or more         accepted
no strobe accepted for 640 cycles       STROBE_MISSING set exactly 640 cycles after
                                        the last accepted strobe if SEQ_EN is 1 in
                                        that cycle, once for each gap, and only
                                        after a strobe has been accepted while
                                        SEQ_EN is 1; a strobe in that cycle is
                                        accepted and sets it too; no ``sc_start``
                                        until a strobe comes
``slot_time`` not last + 1              accepted, RESYNC set, every set reseeded
                                        in its preparation
first strobe after a core reset         compared with ``SLOT_NOW`` = 0, so RESYNC
                                        is set unless ``slot_time`` is 1
strobe while ``CTRL.SEQ_EN`` is 0       ignored, no flag
strobe that meets a write of SEQ_EN     accepted or ignored
handover for the slot being prepared    applied, HO_DONE set
handover for a slot already prepared    dropped, HO_LATE set
======================================= =========================================

AXI ordering and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave holds one write and one read. AW and W are taken independently, in
either order, and the write is performed once both are held. The ready
outputs are register outputs. A write and a read that are both ready to be
performed in the same ``ctl_clk`` cycle are performed write first, so a read
of the address being written returns the new value. Otherwise the order is
free. Accesses to the slices and to the top's registers are performed in the
order in which they are performed on the core side, and a response is
returned only after the access has been performed. ``BVALID`` and ``RVALID``
stay high until their handshake.

Reset outcomes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ==========================================
Case                                       Outcome
========================================== ==========================================
``ctl_rst_n`` asserted                     AXI ready outputs low after the 3rd
                                           ``ctl_clk`` edge, valid outputs after the
                                           4th; the core side drops the answer of
                                           the access in flight
``core_rst_n`` asserted                    AXI ready outputs low after the 2nd
                                           ``ctl_clk`` edge and held low until the
                                           core logic has left the reset; an access
                                           accepted and not answered is answered
                                           SLVERR once the control side no longer
                                           sees the reset, and an address or data
                                           beat held alone once its other beat has
                                           been taken and the control side no
                                           longer sees the reset; a BVALID or RVALID
                                           already high stays high until its
                                           handshake; every ``link_valid`` low after
                                           the 8th ``core_clk`` edge; strobes
                                           sampled from the 4th edge ignored
first cycle after a reset ends             an AXI access may be presented; it is
                                           accepted once ready is high and is
                                           performed normally
========================================== ==========================================
