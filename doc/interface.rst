..
   ============================================================================
   interface.rst : Bayfield-TXU ports, fields and registers
   ============================================================================

=========================================
Bayfield-TXU interface specification
=========================================

1. Ports
========

All ports of ``bayfield_txu`` are listed in the following table. Every
input and output except the clocks, resets and scan ports is timed against
the clock named in the table. The design specification gives the budgets.

=================  ====  =====  =======  ===============================================
Port               Dir   Width  Clock    Function
=================  ====  =====  =======  ===============================================
``clk``            in    1      .        core clock, 1.0 GHz
``rst_n``          in    1      .        core reset, active low, asynchronous to release
``axi_clk``        in    1      .        AXI4-Lite clock, 500 MHz, aligned to ``clk``
``axi_rst_n``      in    1      .        AXI reset, active low
``quad_valid``     in    1      clk      quad offered
``quad_ready``     out   1      clk      quad accepted when both are high
``quad_data``      in    288    clk      quad fields (section 2.1)
``filter_valid``   out   1      clk      beat offered
``filter_ready``   in    1      clk      beat taken when both are high
``filter_data``    out   640    clk      16 tap slots (section 2.2)
``filter_last``    out   1      clk      last beat of a quad
``miss_valid``     out   1      clk      line request offered
``miss_ready``     in    1      clk      request taken when both are high
``miss_data``      out   48     clk      ``{miss_id[8:0], line[38:0]}``
``fill_valid``     in    1      clk      one line fill, one cycle, under credit
``fill_data``      in    512    clk      line, word ``w`` in bits ``64*w+63:64*w``
``fill_id``        in    9      clk      ``miss_id`` of the request
``fill_credit``    out   1      clk      one-cycle pulse, one fill buffer entry free
``s_axi_awvalid``  in    1      axi_clk  write address valid
``s_axi_awready``  out   1      axi_clk  write address ready
``s_axi_awaddr``   in    12     axi_clk  write byte address
``s_axi_wvalid``   in    1      axi_clk  write data valid
``s_axi_wready``   out   1      axi_clk  write data ready
``s_axi_wdata``    in    32     axi_clk  write data
``s_axi_wstrb``    in    4      axi_clk  byte strobes
``s_axi_bvalid``   out   1      axi_clk  write response valid
``s_axi_bready``   in    1      axi_clk  write response ready
``s_axi_bresp``    out   2      axi_clk  OKAY (0) or SLVERR (2)
``s_axi_arvalid``  in    1      axi_clk  read address valid
``s_axi_arready``  out   1      axi_clk  read address ready
``s_axi_araddr``   in    12     axi_clk  read byte address
``s_axi_rvalid``   out   1      axi_clk  read data valid
``s_axi_rready``   in    1      axi_clk  read data ready
``s_axi_rdata``    out   32     axi_clk  read data
``s_axi_rresp``    out   2      axi_clk  OKAY (0) or SLVERR (2)
``scan_en``        in    1      .        shift enable, 0 in mode ``func``
``scan_in``        in    16     .        chain inputs
``scan_out``       out   16     .        chain outputs
=================  ====  =====  =======  ===============================================

2. Fields
=========

2.1 Quad
--------

The fields of ``quad_data`` are given in the following table.

===========  ================  ==============================================
Bits         Field             Format
===========  ================  ==============================================
63:0         pixel 0           ``{v0, u0}``, FP32 each
127:64       pixel 1           ``{v1, u1}``
191:128      pixel 2           ``{v2, u2}``
255:192      pixel 3           ``{v3, u3}``
259:256      descriptor        index 0 to 15
263:260      pixel mask        bit ``p`` set: pixel ``p`` is sampled
271:264      LOD bias          signed 4.4
277:272      minimum LOD       unsigned 4.2
283:278      maximum LOD       unsigned 4.2
285:284      wrap u            0 repeat, 1 mirror, 2 clamp to edge, 3 border
287:286      wrap v            as wrap u
===========  ================  ==============================================

Pixels 0 and 1 differ in x, and pixels 0 and 2 differ in y. The
derivatives are taken from all four pixels whatever the mask.

2.2 Beat
--------

``filter_data`` holds 16 tap slots. Slot ``s = 4*p + k`` is pixel ``p``,
tap ``k`` in the order (0,0), (1,0), (0,1), (1,1), in bits
``40*s+39:40*s`` as ``{weight[7:0], texel[31:0]}``. The weight is unsigned
1.7 and contains the level weight. Beats leave in quad order, the fine
level first, and ``filter_last`` marks each quad's last beat. A quad with no
pixel in its mask still gives its beats, all zero.

``filter_valid`` stays high and ``filter_data`` and ``filter_last`` stay
stable until the beat is taken.

2.3 Miss request and fill
-------------------------

``miss_data`` is ``{miss_id[8:0], line[38:0]}``, with ``miss_id`` the
reserved ``{set[6:0], way[1:0]}``. The L1 returns the id unchanged on
``fill_id``. ``miss_valid`` stays high and ``miss_data`` stable until the
request is taken. Requests leave in any order. At most 8 requests are
outstanding.

The unit owns 2 fill buffer entries. It pulses ``fill_credit`` once for
each entry after core reset ends, and once each time an entry is freed.
The L1 sends a fill only while it holds a credit, and a fill takes one
cycle. A core reset makes the L1 drop its credits and discard every request
of this unit that is still outstanding. A fill whose id names a way without
a pending fill is dropped and its credit returned.

3. Registers
============

Registers are 32 bits wide at word addresses, written with byte strobes.
An address that names no register reads 0 and ignores writes, with an
OKAY response. A write to STATUS is ignored, with an OKAY response.

=============  ===============  ====  =====================================================
Address        Name             Type  Fields
=============  ===============  ====  =====================================================
0x000          CTRL             RW    [3:0] COLLAPSE, distance in sixteenths of a level
                                      [4] INVALIDATE, write 1 to invalidate the cache, reads 0
0x004          STATUS           RO    [0] BUSY, a quad or beat is in the unit ahead of the
                                      output register
                                      [1] COMMIT, a descriptor commit is waiting. It reads
                                      0 because every access waits until no commit is
                                      waiting.
                                      [2] INVALIDATING, a cache invalidation is waiting
0x100 + 16n    DESC_BASE_LO n   RW    [31:0] line address bits 31:0 of level 0
0x104 + 16n    DESC_BASE_HI n   RW    [6:0] line address bits 38:32
0x108 + 16n    DESC_SIZE n      RW    [3:0] wl, [7:4] hl, [11:8] last level
=============  ===============  ====  =====================================================

All register fields reset to 0. Bits outside the listed fields read 0.
Address bits 1:0 must be 0, and an unaligned address names no register. A
DESC_SIZE write with some strobes low keeps the unwritten bytes of the
committed size. CTRL.COLLAPSE applies to quads whose LOD is computed after
the write, so software changes it only while STATUS.BUSY is 0.

3.1 Descriptor commit
---------------------

Writes to DESC_BASE_LO and DESC_BASE_HI of any descriptor go to one
shadow base. A write to DESC_SIZE n stops new quads at ``quad_ready``, waits
until no accepted quad remains before address generation, and then copies
the shadow base and the written size into descriptor n together. Its write
response is sent after the copy. Reads return the committed descriptor.
The shadow base keeps its value after a commit, returns to 0 with a core
reset and is kept through an AXI reset.
Software writes BASE_LO, BASE_HI and then SIZE of one descriptor, and
quads already accepted use the descriptor that was in force when they were
accepted.

3.2 Cache invalidation
----------------------

The cache does not follow writes to texture memory. After software has
changed texels that may be cached, it writes CTRL with bit 4 set and
then reads STATUS until INVALIDATING is 0. Quads accepted after that read
miss on every line and fetch the new texels.

A write of 1 to CTRL.INVALIDATE (strobe 0 high) sets STATUS.INVALIDATING
and stops new quads at ``quad_ready``. Quads already accepted finish. Their
misses are requested and filled, and their beats are taken at the filter
port as usual, so the drain waits as long as ``filter_ready`` is low. Once
no quad or beat remains in the unit, the last beat included, and no
lookup, miss, fill or replay is in progress, the valid bit of every way of
every set is cleared in one cycle. STATUS.INVALIDATING then returns to 0,
and ``quad_ready`` may rise in the following cycle. A quad offered during
the drain is held at ``quad_ready`` and is served after the clear. The
pseudo-LRU bits are not changed.

The write response follows the usual settle of a register write and does
not wait for the drain. STATUS.INVALIDATING reads 1 in every read whose
address is accepted after that response, until the clear. A further write
of 1 while an invalidation is waiting joins it, because the one clear
covers every line filled before it. A write that arrives as the clear is
made either joins it or starts a new invalidation. A write of 0 to bit 4
neither starts nor stops an invalidation. COLLAPSE is written by the same
write as usual.

A core reset ends a waiting invalidation, and the cache is empty after it.
An AXI reset does not affect a waiting invalidation. A CTRL write that an
AXI reset cuts either takes effect completely or not at all, as every
register write does.

3.3 Write and read order
------------------------

A write and a read of one register are served in the order in which their
responses are given, and the slave serves one access at a time. When a
write and a read address arrive in the same cycle, the write is served
first.

4. Resets
=========

The effect of each reset alone is given in the following table.

=========================  ===================================================================
Event                      Effect
=========================  ===================================================================
``rst_n`` low              core domain, partition, cache state and registers return to reset.
                           The reset is asserted asynchronously and released through a
                           two-flop synchronizer. ``rst_n`` must stay low for at least 4
                           cycles of ``clk``. From the first edge of ``clk`` at which
                           ``rst_n`` is low, ``quad_ready``, ``filter_valid``, ``miss_valid``
                           and ``fill_credit`` are low, and an AXI access in progress or
                           arriving completes with SLVERR and has no effect. A response
                           already offered keeps its value until it is taken.
``rst_n`` rises            the cache is empty. ``fill_credit`` pulses twice in the following
                           cycles. ``quad_ready`` rises at the fourth edge of ``clk`` after
                           ``rst_n`` rises, and the first quad is taken at the fifth. An
                           access that arrives at one of the first three edges of ``clk``
                           after ``rst_n`` rises also completes with SLVERR and has no effect.
``axi_rst_n`` low          the AXI slave drops any access in progress. The reset is asserted
                           asynchronously and released through a two-flop synchronizer.
                           ``axi_rst_n`` must stay low for at least 2 cycles of ``axi_clk``.
                           Every ``s_axi_*ready`` and ``s_axi_*valid`` output is low from the
                           first edge of ``axi_clk`` at which ``axi_rst_n`` is low. Registers
                           and core traffic are unaffected. No write is repeated or invented.
``axi_rst_n`` rises        the slave accepts an access from the first cycle after the
                           synchronized release and serves it once any commit that the reset
                           cut is done.
=========================  ===================================================================

5. Partition ports
==================

The ports of ``txu_front`` are listed in the following table. Every
output leaves from a flip-flop, and every input reaches a flip-flop through
at most two gates.

======================  ====  =====  ===================================================
Port                    Dir   Width  Function
======================  ====  =====  ===================================================
``clk``                 in    1      core clock
``rst_n``               in    1      synchronized core reset, active low
``scan_en``             in    1      shift enable
``scan_in``             in    8      chains 0 to 7
``scan_out``            out   8      chains 0 to 7
``quad_valid``          in    1      from the top port
``quad_ready``          out   1      to the top port
``quad_data``           in    288    from the top port
``issue_valid``         out   1      the issue register holds work
``issue_lookup_valid``  out   2      lookup ``k`` in use
``issue_line``          out   78     line of lookup ``k`` in bits ``39*k+38:39*k``
``issue_entry``         out   8      output entry of lookup ``k`` in bits ``4*k+3:4*k``
``issue_lane_valid``    out   8      lane ``j`` in use
``issue_lane_lookup``   out   8      lookup of lane ``j``
``issue_lane_word``     out   24     word of lane ``j`` in bits ``3*j+2:3*j``
``issue_lane_slots``    out   128    slots served by lane ``j`` in bits ``16*j+15:16*j``
``alloc_valid``         out   1      an output entry is allocated
``alloc_entry``         out   4      its index, in ring order 0 to 15
``alloc_weight``        out   128    weight of slot ``s`` in bits ``8*s+7:8*s``
``alloc_half``          out   16     texel half of slot ``s``
``alloc_fetch``         out   16     slots that fetches will write
``alloc_last``          out   1      last beat of its quad
``issue_hold``          in    1      top holds issue, counted from the next edge
``entry_free``          in    1      one output entry freed, counted two cycles later
``reg_write``           in    1      register write strobe, one cycle
``reg_addr``            in    12     register byte address, for writes and reads
``reg_wdata``           in    32     write data
``reg_wstrb``           in    4      byte strobes
``reg_rdata``           out   32     read data of ``reg_addr``, two cycles later
``reg_busy``            out   1      a descriptor commit is waiting
``inval_request``       out   1      invalidation drained in the partition, four-phase
``inval_done``          in    1      valid bits cleared, four-phase
======================  ====  =====  ===================================================

``issue_hold`` is registered at the partition's edge, so an issue can
still load at the edge after the top raises it. The scheduler counts
``entry_free`` pulses, one entry each. ``reg_rdata`` gives the register
named by ``reg_addr`` two cycles after the address.

The invalidation uses a four-phase handshake on ``inval_request`` and
``inval_done``, each from a flip-flop on one side to a flip-flop on the
other. The partition raises ``inval_request`` when an invalidation is
waiting, the partition is empty and every output entry has been freed,
and ``inval_done`` is low. The top registers it, and at the first edge at
which the registered request is high, ``inval_done`` is low, no lookup,
miss, fill or replay is in progress and ``filter_valid`` is low, it clears
the valid bits and raises ``inval_done``. An entry is freed when its beat
loads the output register, so the last condition keeps the clear behind
the last beat. The partition registers ``inval_done``, and at the edge
after it has seen it high it clears STATUS.INVALIDATING, lowers
``inval_request`` and releases ``quad_ready``. The top lowers
``inval_done`` once the registered request is low. A clear therefore
comes at least two cycles after the request leaves the partition, and
INVALIDATING falls two cycles after the clear.
