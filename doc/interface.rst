=====================
Conch-TLT interface
=====================

``tlt_top`` has three ports. The render port writes one pixel row a cycle, the compute port loads or
stores 16 lanes of 32 bits a cycle, and the register port reads and writes the control registers on
``cfg_clk``. Every input goes to a flop first and every output leaves a flop. There is no
combinational path from port to port and no combinational ready. All render and compute signals are
on ``gpu_clk``. The register port's signals are on ``cfg_clk``.

Addresses at the ports are coordinates, not memory addresses. A render write names a pixel-sample
(slot, x, y, sample) and carries all eight attachments. A compute lane names one 32-bit word (slot, x,
y, sample, attachment). The unit maps both onto banks and rows according to the slot's geometry and
layout, as given in *Conch-TLT specification*. A load of a word returns the same value before and
after a layout switch.

Top ports
---------

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  =================================================================
Port              Dir   Width  Description
================  ====  =====  =================================================================
``gpu_clk``       in    1      1.1 GHz, enters at the southwest corner
``gpu_rst_n``     in    1      active low, asynchronous assert at the pin
``cfg_clk``       in    1      250 MHz, asynchronous to ``gpu_clk``
``cfg_rst_n``     in    1      active low, asynchronous assert at the pin
``scan_en``       in    1      scan shift enable, also the clock gates' test enable
``scan_in``       in    73     [8b+i] bank b chain i, [64] to [71] top ``gpu_clk`` chains,
                               [72] the ``cfg_clk`` chain
``scan_out``      out   73     numbered as ``scan_in``
================  ====  =====  =================================================================

In the RTL the bank chains pass through the bank ports, and the top's own chains are tied to 0 until
the layout flow stitches them.

Render port
~~~~~~~~~~~

================  ====  =====  =================================================================
Port              Dir   Width  Description
================  ====  =====  =================================================================
``rnd_valid``     in    1      a render write is offered
``rnd_slot``      in    1      tile slot
``rnd_x``         in    5      pixel x
``rnd_y``         in    5      pixel y
``rnd_sample``    in    2      sample
``rnd_wdata``     in    256    attachment a in [32a+31:32a]
``rnd_be``        in    32     bit 4a+k enables byte k of attachment a
``rnd_ready``     out   1      registered
================  ====  =====  =================================================================

Compute port
~~~~~~~~~~~~

================  ====  =====  =================================================================
Port              Dir   Width  Description
================  ====  =====  =================================================================
``cmp_valid``     in    1      an access is offered
``cmp_write``     in    1      1 for a store, 0 for a load
``cmp_slot``      in    1      tile slot, shared by all lanes
``cmp_lanes``     in    16     active lanes
``cmp_x``         in    80     lane l in [5l+4:5l]
``cmp_y``         in    80     lane l in [5l+4:5l]
``cmp_sample``    in    32     lane l in [2l+1:2l]
``cmp_att``       in    48     attachment, lane l in [3l+2:3l]
``cmp_wdata``     in    512    store data, lane l in [32l+31:32l]
``cmp_be``        in    64     store byte enables, lane l in [4l+3:4l]
``cmp_tag``       in    6      returned with every beat of a load
``cmp_ready``     out   1      registered
``cmp_rvalid``    out   1      registered, one beat per load pass, no ready
``cmp_rlanes``    out   16     lanes carried by the beat, 0 outside a beat
``cmp_rtag``      out   6      tag of the load, 0 outside a beat
``cmp_rdata``     out   512    lane l in [32l+31:32l], 0 for lanes not in ``cmp_rlanes``
================  ====  =====  =================================================================

Register port
~~~~~~~~~~~~~

================  ====  =====  =================================================================
Port              Dir   Width  Description
================  ====  =====  =================================================================
``cfg_req``       in    1      request level
``cfg_write``     in    1      1 for a write
``cfg_addr``      in    8      register index, not a byte address
``cfg_wdata``     in    32     write data
``cfg_ack``       out   1      registered in ``cfg_clk``
``cfg_rdata``     out   32     read data, valid while ``cfg_ack`` is high
================  ====  =====  =================================================================

Port timing and pin sides are given in *Conch-TLT specification*.

Port protocols
--------------

Render and compute requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is transferred at a rising edge of ``gpu_clk`` at which both valid and ready are high, and
that edge is its acceptance. Ready is a register and never depends on valid in the same cycle. The
unit places no rule on a request that is not accepted: valid may fall and the other inputs may change
before acceptance.

``rnd_ready`` is low while any of these holds:

* the ``gpu_clk`` logic is in reset;
* a layout switch holds the ports;
* a compute access waits at the barrier;
* the render stages are full, because a bank's render queue is nearly full.

``cmp_ready`` is low while any of these holds:

* the ``gpu_clk`` logic is in reset;
* a layout switch holds the ports;
* the compute stages are full, because an access in the remap stage waits at the barrier or still has
  lanes to replay;
* for one cycle after a store that needs a read-modify-write enters the input register;
* for one cycle in about seven while render writes wait in a bank;
* for one cycle after a cycle in which an accepted access stayed in the input or remap stage, unless
  that cycle was the write-back of a partial store's first pass, whose own hole covers it.

Compute loads
~~~~~~~~~~~~~

A load returns its data as one or more beats on ``cmp_rvalid``. Each beat carries the load's tag on
``cmp_rtag`` and its lanes on ``cmp_rlanes``. Lanes not in ``cmp_rlanes`` read 0 on ``cmp_rdata``. The
beats of one load name every active lane exactly once, and beats of different loads come in acceptance
order without interleaving. Lanes whose words lie on different rows of one bank conflict and are
replayed, one pass a cycle. Each pass takes, for every bank, the lowest-numbered lane still pending in
that bank and all pending lanes on the same row. A load with n rows in its busiest bank returns n
beats. Free cycles for render writes and write-backs can fall between the beats of a load.

The return channel has no ready. The requester reserves the return slot, as a register-file write port
does, and must take every beat.

Latency counts edges from acceptance to the edge at which ``cmp_rvalid`` is registered high. The bound
is 7 cycles for a load that has no bank conflict, does not wait at the barrier, and is not accepted
while an earlier access waits at the barrier or replays conflicts. Such a load returns at 6, or at 7 if
it was accepted in the cycle before ``cmp_ready`` could drop for a free cycle. Other loads return
later. A conflict-free load queued behind a store that waits at the barrier, for example, takes 8
cycles or more.

A beat that leaves at edge r belongs to a pass that entered the issue register at edge r - 4. The
ordering rules below use that edge.

Compute stores
~~~~~~~~~~~~~~

A store writes the enabled bytes of each active lane and returns nothing. Stores that issue in one pass
and whose lanes cover whole 64-bit quarters in every bank they touch run one a cycle. A lane that
enables only some bytes of its word makes the store partial, a lane with no byte enabled counts for
nothing, and two lanes that both write a word whole keep it whole. Other stores need a
read-modify-write on every pass and leave a free cycle behind each. A request with ``cmp_lanes`` zero
is accepted and does nothing, and a load with no active lane returns no beat.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``cfg_clk``:

#. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds
   them until ``cfg_ack`` is high.
#. ``cfg_ack`` rises when the access is done. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is
   high. A write returns 0 on ``cfg_rdata``.
#. The requester drops ``cfg_req``, and ``cfg_ack`` falls some cycles later. It never falls while
   ``cfg_req`` is high.
#. A new request may start once ``cfg_ack`` is low.

An access crosses to ``gpu_clk`` and back, and ``cfg_ack`` rises about five ``cfg_clk`` and four
``gpu_clk`` cycles after ``cfg_req``. A write takes effect at one ``gpu_clk`` edge before ``cfg_ack``
rises. A SWITCH write that has to wait for a running switch holds ``cfg_ack`` low until the running
switch ends, and the register port is blocked meanwhile.

Registers
---------

Registers live in the ``gpu_clk`` domain. Other indices read 0 and ignore writes, and unlisted bits
read 0.

=====  ===========  ============  ===========  ====================================================
Index  Name         Access        Reset        Fields
=====  ===========  ============  ===========  ====================================================
0      ID           RO            0x544C5401   identification
1      GEOMETRY     RW            0            [1:0] slot 0 code, [3:2] slot 1 code
2      LAYOUT       RO            0            [0] slot 0 planar, [1] slot 1 planar
3      SWITCH       WO, see text  0            write: [0] slot, [1] target layout (1 = planar);
                                               read: [0] target, [1] slot, [2] busy
4      STATUS       RW1C, RO      0            [0] render_error, write 1 to clear;
                                               [1] switch busy, read only
=====  ===========  ============  ===========  ====================================================

Geometry codes are 0 for 32x32x1, 1 for 32x16x2 and 2 for 16x16x4. Code 3 is treated as 0. A GEOMETRY
write takes effect for every access remapped after the ``gpu_clk`` edge that makes it. It moves no
data, and the data already in the slot is read under the new geometry.

LAYOUT changes only when a switch ends. A SWITCH write starts a layout switch of the slot to the
target layout. Note that the write and read formats of SWITCH place slot and target in opposite bits.
A read returns the slot and target of the last SWITCH write taken, one to the current layout included
(0 after reset), and busy while a switch runs. The busy bit in SWITCH and in STATUS is set from the edge that takes a SWITCH write that
changes the layout until the ports are released.

``render_error`` is set when a render write to a slot in the planar layout is dropped, and stays set
until a write of 1 to STATUS bit 0 clears it. If a drop and the clearing write meet in one cycle, the
bit stays set.

Ordering and outcomes
---------------------

Compute accesses take effect in acceptance order, pass by pass. A load after a store to the same
word returns the store's bytes, and a load before it returns the old bytes. Render writes also take
effect in acceptance order. Between the two ports the order is set by the barrier.

Take a render write W accepted at edge j, and a pass of a compute access accepted at edge a that
enters the issue register at edge k. For every pass of every access, load or store:

* If j ≤ a, W lies under the access. A load pass returns W's bytes, and a store's bytes are written
  over W's.
* If j > a and j ≥ k - 2, W is newer than the pass. A load pass returns the bytes from before W, and
  W's bytes are written over the store's.
* Otherwise the order is free. Each pass sees W whole or not at all, because a render write updates its
  pixel row in one SRAM write or one merge.

The free case (a < j ≤ k - 3) arises when the pass enters the issue register late, after a barrier
wait, a replay, a free cycle, or a wait behind another access. For an access whose lanes do not
conflict, that finds the remap stage free and neither waits nor meets a free cycle, k = a + 2, and
every render write accepted after it is newer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Render write and compute load of one pixel, accepted at the same edge
     - The load waits at the barrier until the write retires and returns the written bytes.
   * - Render write accepted one edge before a compute load of the same pixel
     - The load returns the written bytes.
   * - Compute load accepted one edge before a render write of the same pixel
     - The load returns the bytes from before the write, unless its pass enters the issue register
       three or more edges after the write's acceptance (after a barrier wait, a replay or a free
       cycle). Then the order is free.
   * - Compute store and render write to one word
     - As for a load. A write accepted at or before the store's edge ends under the store's bytes. A
       write accepted later ends over them, unless the store's pass enters the issue register three or
       more edges after the write's acceptance. Then the order is free.
   * - Load that waits at the barrier
     - It stays in the remap stage until every region of its pending lanes counts zero, and returns
       every render write accepted at or before its own edge. ``rnd_ready`` is low from the second edge
       after its acceptance until it leaves the barrier. Up to two more render writes can be
       accepted after it. Those fall under the rule above, and for them the order is free. Later
       compute accesses queue behind it and ``cmp_ready`` falls when the stages fill.
   * - Access queued behind one that waits at the barrier
     - The rule above applies with the queued access's own edges. With W1, L2, L3 and W4 accepted in
       that order on one word and L2 waiting for W1, L3 may return W1's or W4's bytes, although W4
       was accepted after it. A conflict-free load queued this way is outside the latency bound.
   * - Access of several passes whose barrier wait begins on a later pass
     - The barrier is checked before every pass. A later pass can wait for, and see, render writes
       accepted several edges after the access. The rule above applies to each pass with its own k.
   * - Two render writes to one pixel
     - Acceptance order, byte by byte. The later write's enabled bytes win.
   * - Two lanes of one load on one word
     - Both lanes get the word, in the same beat.
   * - Two lanes of one store on one word
     - Byte by byte, the higher-numbered lane's enabled byte wins.
   * - Two lanes of one access on different rows of one bank
     - Separate passes. The pass with the lowest-numbered lane's row goes first. For a load each pass
       returns its own beat.
   * - Render write to a slot in the planar layout
     - It is accepted, dropped, and sets STATUS ``render_error``. The memory is unchanged and
       ``rnd_ready`` is not affected. It is dropped when it reaches the remap stage, which can wait
       behind a write that a bank refused, and a compute access to its region waits for it until then.
   * - Layout switch against port traffic
     - ``cmp_ready`` and ``rnd_ready`` fall a few cycles after the SWITCH write reaches ``gpu_clk``, for
       both slots. Accesses accepted before that complete under the old layout, and those accepted after
       the release under the new one. A load returns the same word for the same coordinates on either
       side of the switch. Render writes to the slot are dropped once it is planar.
   * - SWITCH write while another switch runs
     - It waits with ``cfg_ack`` low until the running switch ends. If its target then differs from the
       slot's layout it starts, and ``cfg_ack`` rises. Otherwise it does nothing and ``cfg_ack`` rises.
       This holds for the other slot and for the same slot.
   * - SWITCH write to the current layout
     - LAYOUT stays as it is, busy stays clear, the SWITCH read fields take its slot and target, and
       ``cfg_ack`` rises without waiting.
   * - GEOMETRY write during traffic or a switch
     - It takes effect at one ``gpu_clk`` edge. Its order against port traffic is free, because the
       write crosses from ``cfg_clk``. A running switch does not depend on the geometry.
   * - STATUS clear in the cycle a render write is dropped
     - ``render_error`` stays set.
   * - Register access while ``gpu_clk`` is in reset
     - The request waits with ``cfg_ack`` low until 15 ``gpu_clk`` cycles after the reset ends, then
       completes. A write lands on the
       reset values and stands. A read returns values after the reset. An access made just before
       the reset whose acknowledge had not yet returned either completes with the acknowledge that was
       already crossing, and its effect is then cleared by the reset, or is made again after it. Which
       of the two happens depends on where the acknowledge was, so the outcome is free (a SWITCH write
       leaves LAYOUT either switched or pixel).
   * - Register request when ``cfg_clk`` alone is reset
     - The request is abandoned and ``cfg_ack`` stays low. A write that the ``gpu_clk`` side has made
       stands. Whether a write that has not yet reached it, or a SWITCH write waiting for a running
       switch, is carried out is free. A ``cfg_req`` still high at the release is taken as a new
       request.
   * - Access in the first cycle after a ``gpu_clk`` reset
     - An access accepted at the first edge with ready high behaves as in a new unit (counters zero,
       both slots pixel, geometry 0) and meets the latency bound.
   * - Register access in the first cycle after a ``cfg_clk`` reset
     - A request raised at or after the release completes normally. ``cfg_ack`` may take a few cycles
       longer while the ``gpu_clk`` side drops an acknowledge left from before the reset.

Resets at the ports
-------------------

Each reset must stay low for at least four edges of its own clock, with both clocks running. No port
accepts a transfer while the logic behind it is in reset. What each reset clears is given in
*Conch-TLT specification*.

* ``cmp_ready``, ``rnd_ready`` and ``cmp_rvalid`` are low from the first ``gpu_clk`` edge after
  ``gpu_rst_n`` falls. Accesses in flight are lost and return no beats, including one transferred at
  that edge. A beat with ``cmp_rvalid`` high always carries its own lanes, tag and data.
* In the first two ``gpu_clk`` cycles of a reset, ``cmp_rlanes``, ``cmp_rtag`` and ``cmp_rdata`` can
  still hold a beat that the reset cut off, with ``cmp_rvalid`` low. They read 0 from the third edge.
* ``cmp_ready`` and ``rnd_ready`` rise within eight ``gpu_clk`` edges after ``gpu_rst_n`` rises.
* After a ``gpu_clk`` reset both slots read as pixel layout and geometry 0, and the tile contents are
  undefined.
* ``cfg_ack`` is low while ``cfg_rst_n`` is low, from the first ``cfg_clk`` edge after it falls. A
  read that a ``cfg_clk`` reset meets either completes with its whole word on ``cfg_rdata`` or is
  abandoned with ``cfg_ack`` low. A ``cfg_clk`` reset alone does not disturb ``gpu_clk`` traffic, the
  registers or a running switch.

Bank partition ports
--------------------

Each of the eight ``tlt_bank`` instances has these ports, all on its spine edge. Every input is
registered at the bank edge and every output comes from a flop. Ports marked shared carry the same
signal to all eight banks.

================  ====  =====  ====================================================================
Port              Dir   Width  Meaning
================  ====  =====  ====================================================================
``gpu_clk``       in    1      clock pin in the middle of the spine edge
``gpu_rst_n``     in    1      synchronous reset from the top's synchronizer, registered once more
``scan_en``       in    1      scan shift enable
``scan_in``       in    8      eight chains
``scan_out``      out   8      eight chains, tied 0 in the RTL
``cmp_valid``     in    1      a compute pass for this bank in this cycle
``cmp_write``     in    1      the pass is a store
``cmp_rmw``       in    1      this bank's part of the store writes part of a quarter: read, merge,
                               write back in the next cycle
``cmp_row``       in    8      {slot, row7}
``cmp_lanes``     in    16     lanes of the pass that address this bank
``cmp_word``      in    48     3-bit word index per lane (shared)
``cmp_wdata``     in    512    store data per lane (shared)
``cmp_be``        in    64     byte enables per lane (shared)
``rnd_valid``     in    1      a render write for this bank
``rnd_row``       in    8      {slot, row7} (shared)
``rnd_wdata``     in    256    pixel row (shared)
``rnd_be``        in    32     byte enables (shared)
``rnd_afull``     out   1      registered, set when the writes held after the edge (queue and input
                               register, the write arriving at that edge included) reach 2
``rnd_pending``   out   1      registered, a render write is held after the edge, counted as for
                               ``rnd_afull``
``ret_valid``     out   1      registered, high for one cycle after the edge that writes a render
                               write into the SRAM or merges it into the pending row
``ret_region``    out   5      region of the retired write, row[7:3]
``sw_flush``      in    1      level: keep no row pending, so write back each pending row in the
                               next render cycle while the queue drains; held by the top from the
                               edge that takes the SWITCH write until the switch ends
``sw_start``      in    1      one-cycle pulse: transpose slot ``sw_slot``
``sw_slot``       in    1      slot to transpose
``sw_idle``       out   1      registered: no pending row, no queued render write, no write-back,
                               transposer idle (1 after reset)
``rsp_data``      out   512    bank output register: this bank's lane slots of a load pass, zero in
                               every other slot and cycle
================  ====  =====  ====================================================================

The bank registers a compute pass at edge 3 of the load table, the macros register their inputs at edge
4, and the output register loads at edge 5. ``rsp_data`` is valid in the cycle after edge 5 for the pass
that the bank registered at edge 3. The bank returns data only, and the top keeps valid, lanes and tag
of each pass in a delay line.

The top must never send a compute pass in the cycle after a pass with ``cmp_rmw``, and must never send a
render write to a bank in the cycle after it sees that bank's ``rnd_afull`` set. At most three render
writes are then held in a bank, and the fourth queue entry is never used. ``sw_idle`` goes low at the
edge after ``sw_start`` is registered and stays low until the transposer's last write. The top raises
``sw_start`` only while every bank shows ``sw_idle``, which an assertion in the bank checks. A bank
ignores a ``sw_start`` that arrives while its transposer is busy. The top ignores ``sw_idle`` for four cycles after
raising ``sw_flush`` and after ``sw_start``.

The bank's port budgets and its pin placement are given in *Conch-TLT specification*.
