Interface
=========

This page gives what is seen at the ports and registers of ``usb4_tx`` and
of the slice partition ``usb4_tx_slice``, fully enough to verify the block
from. The function behind it is in :doc:`spec`.

Top ports
---------

=====================================  ===  =====  ============  =====================================
port                                   dir  width  clock         meaning
=====================================  ===  =====  ============  =====================================
``clk_tx``                             in   1                    transmit PLL clock, 1.463 GHz
``clk_ring``                           in   1                    register ring clock, 100 MHz
``rst_tx_n``                           in   1      asynchronous  datapath reset, active low
``rst_ring_n``                         in   1      asynchronous  ring and register reset, active low
``tp0_valid``, ``tp1_valid``           in   1      clk_tx        a transport word is present
``tp0_data``, ``tp1_data``             in   128    clk_tx        transport word
``tp0_credit``, ``tp1_credit``         out  1      clk_tx        one credit returned per pulse
``phy0_word`` to ``phy7_word``         out  110    phy{s}_clk    PHY word of slice *s*
``phy0_clk`` to ``phy7_clk``           out  1                    forwarded ``div4`` of slice *s*
``phy0_active`` to ``phy7_active``     out  1      phy{s}_clk    the slot is in training or data
``ring_in_valid``, ``ring_in_data``    in   1, 32  clk_ring      ring flit in
``ring_out_valid``, ``ring_out_data``  out  1, 32  clk_ring      ring flit out
``test_mode``                          in   1      static        divider bypass and scan test
``scan_en``                            in   1      shift clock   scan shift enable
``scan_in``, ``scan_out``              in,  11     shift clock   scan chains 0 to 10
                                       out
=====================================  ===  =====  ============  =====================================

``phy{s}_word`` and ``phy{s}_active`` change after the rising edge of
``phy{s}_clk`` and are valid at the next rising edge. They are zero and low
while the slot is off or in reset. ``phy{s}_clk`` stops low while the divider
is held by ``rst_tx_n``. Each scan output carries the last flop of its chain,
so it also toggles in functional mode, and its value there carries no
meaning.

Slice ports
-----------

==============================  ===  =====  ==========  ==============================================
port                            dir  width  clock       meaning
==============================  ===  =====  ==========  ==============================================
``clk_div2``                    in   1                  ``div2``
``clk_div4``                    in   1                  ``div4``
``clk_ring``                    in   1                  ring clock
``rst_div``                     in   1      div4        synchronous reset of the datapath, active high
``ring_rst``                    in   1      clk_ring    synchronous reset of the ring node
``in_data``                     in   64     div2        beat from the slot register
``in_kind``                     in   2      div2        kind code of the beat
``in_valid``                    in   1      div2        a beat is present
``lane_state``                  in   2      div2        slot state requested by the port
``in_credit``                   out  1      div2        one input-FIFO entry freed
``in_marker``                   out  1      div2        the read stage passed the marker slot
``phy_word``                    out  110    div4        PHY word
``phy_clk``                     out  1                  forwarded ``div4``
``phy_active``                  out  1      div4        the word belongs to an active slot
``ring_in_valid``, ``_data``    in   1, 32  clk_ring    ring flit in
``ring_out_valid``, ``_data``   out  1, 32  clk_ring    ring flit out
``scan_en``, ``test_mode``      in   1      static      scan controls
``scan_in``, ``scan_out``       in,  1      shift       chain of the ``div2`` and ``div4`` flops
                                out
``scan_ring_in``,               in,  1      shift       part of ring-domain chain 10
``scan_ring_out``               out
==============================  ===  =====  ==========  ==============================================

A beat is presented for exactly one ``div2`` cycle: the slice takes it at the
``div2`` edge at which ``in_valid`` is high. The port never presents a beat
to a slot that holds no credit, and the slice's input FIFO never overflows.

Register map
------------

Every register is 16 bits wide. A read of an address that is not listed
returns zero and sets bit 2 of the node's ERROR register; a write to it, or to
a read-only register, changes nothing and sets the same bit.

Port node (ring positions 0 and 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ======  =========================  ========================================================
address  name      access  reset                      fields
=======  ========  ======  =========================  ========================================================
0x00     LANE_CFG  rw      0x0002                     [1:0] lanes: 2 or 3; [3:2] map: 0 normal, 1 reversed
0x01     STATUS    ro      --                         [1:0] active lanes; [3:2] active map; [4] change in
                                                      progress; [5] port enabled; [15:8] slot states, two
                                                      bits a slot, slot 0 in [9:8]
0x02     ERROR     rw1c    0x0000                     [0] illegal LANE_CFG write; [2] bad address or access
0x03     SCRATCH   rw      0x0000                     [15:0] free
0x04     SWITCH    ro      0x0000 after ``rst_tx_n``  [7:0] count of the marker at which the active lanes and
                                                      map took effect (M2 of the last change)
=======  ========  ======  =========================  ========================================================

STATUS reports 0 active lanes from reset until the first change reaches M2.
A LANE_CFG write with lanes 0 or 1, or with map 2 or 3, is illegal: it leaves
the register unchanged, starts no transfer and sets ERROR bit 0. A legal
write is stored at once; the port moves to it by the lane-change sequence of
:doc:`spec`. Bits outside the fields read as zero.

Slice node (ring positions 1 to 4 and 6 to 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  ======  =======  ========================================================
address  name      access  reset    fields
=======  ========  ======  =======  ========================================================
0x00     SKEW      rw      0x0000   [4:0] delay of the skew line in slots; bits above are
                                    ignored and read as zero
0x01     STATUS    ro      --       [1:0] the slot's applied state; [12:8] SKEW_DEPTH
0x02     ERROR     rw1c    0x0000   [0] SKEW write while the slot is not off; [1] SKEW
                                    value of SKEW_DEPTH or more; [2] bad address or access
0x03     SCRATCH   rw      0x0000   [15:0] free
=======  ========  ======  =======  ========================================================

A SKEW write is applied only while the slot's applied state, as last
synchronized into ``clk_ring``, is off, and only with a value below
``SKEW_DEPTH``. Otherwise the register is unchanged, and every ERROR bit whose
condition holds is set.
Software must not write SKEW while a lane change that turns the slot on is
pending.

Where requests meet
-------------------

==============================================  ================================================================
case                                            outcome
==============================================  ================================================================
write and read on one SRAM bank in one cycle    the write is performed; the read follows one cycle later
two ring requests to one register               carried out in ring order, one a cycle
ring write to LANE_CFG during a lane change     stored at once; taken up when the change in progress ends
ring write to a register during traffic         SCRATCH, ERROR: at once. LANE_CFG: by the lane-change sequence.
                                                SKEW: refused unless the slot is off
map change or lane join with a group in flight  the group is issued whole under the old map; the change waits
                                                for every credit and applies from marker M2
credit returned in the cycle a reset starts     lost; the sender clears its count with the same reset
transport word in the first cycle after enable  accepted, if the sender holds a credit from the new credits
``tp_valid`` while the port is in reset         ignored
ring flit in the first cycle after ring reset   accepted
ring flit while the ring is in reset            dropped
``in_credit`` and ``in_marker`` in one cycle    cannot happen: the marker slot reads no beat
==============================================  ================================================================
