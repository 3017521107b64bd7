=========================
Conch-TLT specification
=========================

Conch-TLT is the tile memory of one GPU shader core, built on ASAP7 and clocked by ``gpu_clk`` at
1.1 GHz (909 ps), with a speed grade at 1.25 GHz (800 ps) for the GPU's faster bin. It holds 64 KB as two tile slots of 32 KB and keeps each slot in one of two layouts.
Rendering writes the pixel layout, in which the eight 32-bit attachments of a pixel-sample share one
256-bit row. Compute threads load the planar layout, in which one row holds one attachment of eight
pixel-samples. The unit switches a slot between the layouts in place. The shader then sees a tile written
by the pixel back end as planar arrays without a copy through the register file. The GPU has ten
shader cores, each with one such unit.

The design is eight identical bank partitions (``tlt_bank``, instances ``u_bank_0`` to ``u_bank_7``)
under one top (``tlt_top``). Each bank holds 8 KB in four ``fakeram_256x64`` macros. The top holds the
port pipelines, the per-lane remapper, the crossbar, the barrier scoreboard, the switch controller and
the register block. There are three ports:

* a render port that writes one 256-bit pixel row a cycle (valid/ready);
* a compute port that loads or stores 16 lanes of 32 bits, 512 bits a cycle (valid/ready, with a
  return channel that has no ready);
* a request/acknowledge register port on ``cfg_clk`` (250 MHz, asynchronous to ``gpu_clk``).

Ports, registers and the ordering rules are given in *Conch-TLT interface*, and the bank layout for
software in *Conch-TLT bank map*.

Rebanking
---------

The current memory release withdrew the 256x128 macro, of which the first architecture used two per
bank. We rebank each bank on four ``fakeram_256x64`` macros placed side by side. Macro q holds bits
64q+63:64q of every row. The four share the row address, and a full 256-bit row is still one access.
The bank keeps 8 KB, the address map and the load latency of the two-macro bank. Each macro has its own
chip enable and write enable, and a write that covers whole 64-bit quarters needs no read. The macro has
no bit mask and a single port.

A build step removes ``fakeram_256x128`` from the macro list of our copy of the platform. No netlist or
layout of either level may instance it.

Targets
-------

=====================================  ===================================  ===========================
Figure                                 Limit                                Measured by
=====================================  ===================================  ===========================
compute load latency                   7 cycles, conflict free, no wait     bench ``load_latency_cycles``
layout switch of one slot              300 cycles (400 with one buffer)     bench ``switch_cycles``
compute bandwidth                      512 bits a cycle, conflict free      bench ``compute_bits_per_cycle``
clock insertion, skew                  600 ps, 100 ps across the levels     flat timing script
SLVT share                             32% of cells                         own script
bank utilization, channels             54% routed, channels at most 12 um   floorplan script
static IR drop                         1% bank, 2% top (3% in all)          sign-off
=====================================  ===================================  ===========================

Units
-----

The top contains:

* the compute pipeline, made of the input register with one skid entry (IN), the remap register (RM),
  the issue register (IS), the load-data output register, and a delay line that carries valid, lanes
  and tag of each load pass from IS to the output;
* the render pipeline, with its own IN (with skid), RM and IS stages;
* 16 lane remappers for compute and one for render, each mapping (x, y, sample, attachment) to bank,
  row and word for the slot's geometry and layout;
* the request crossbar, which broadcasts word index, store data and byte enables to every bank with a
  per-bank lane mask and row, and the response crossbar, which ORs the eight banks' lane slots;
* the barrier scoreboard, 32 counters of outstanding render writes;
* the layout-switch controller;
* the register block, with the ``cfg_clk`` side of the register port and its crossing.

Each bank contains the compute input register, the render input register and a four-entry render
queue, the arbiter, the write-merge stage with its pending row, the transposer with ``NUM_BUFFERS``
transpose buffers of 2,048 flops, the read mux with the bank output register, and four SRAM wrappers
``tlt_sram_256x64``. The render port only writes. Every read of the tile goes through the compute port.

Address map and remap
---------------------

A slot holds 1024 pixel-samples of 32 bytes. The remapper forms a 10-bit pixel-sample index p from
x, y and sample according to the slot's geometry code in the GEOMETRY register. Coordinate and sample
bits that a geometry does not use are ignored.

====  ===========  =========  =========  ================================
Code  Geometry     p[2:0]     p[5:3]     p[9:6]
====  ===========  =========  =========  ================================
0     32x32x1      x[2:0]     y[2:0]     {y[4:3], x[4:3]}
1     32x16x2      x[2:0]     y[2:0]     {sample[0], y[3], x[4:3]}
2     16x16x4      x[2:0]     y[2:0]     {sample[1:0], y[3], x[3]}
3     as code 0    x[2:0]     y[2:0]     {y[4:3], x[4:3]}
====  ===========  =========  =========  ================================

In every geometry p[9:6] names a block of 8x8 pixels of one sample. The block is the transpose unit,
and the block with its slot is the scoreboard region (32 regions). The bank is p[2:0], which puts eight
horizontally adjacent pixels in eight banks. A bank row address is eight bits, {slot, row7}.

==============  ======  =====================  ===================  ==============
Layout          Bank    row7                   32-bit word in row   Quarter
==============  ======  =====================  ===================  ==============
pixel           p[2:0]  {p[9:6], p[5:3]}       attachment           attachment / 2
planar          p[2:0]  {p[9:6], attachment}   p[5:3]               p[5:4]
==============  ======  =====================  ===================  ==============

Quarter q of a row is words 2q and 2q+1, bits 64q+63:64q, and lives in macro q. A block occupies the
same eight rows of each bank in both layouts. A switch is therefore an 8x8 word transpose inside each
bank, and no data crosses between banks. The region of a row is row[7:3].

Because p[3] is y[0], an aligned 8x2 pixel group of one attachment puts two lanes on one quarter in
each bank in the planar layout. That is the full-rate store shape (*Design review of the Conch-TLT
plan*, DR-8). In the planar layout any 16 lanes inside one block and one attachment see one row per bank
and are free of bank conflicts. *Conch-TLT bank map* lists these shapes for software.

Compute pipeline
----------------

Every stage is one register, and every partition input and output is registered. Edges are counted
from acceptance at the compute input register.

====  ==================================  ============================================================
Edge  Register                            Work in the cycle before the edge
====  ==================================  ============================================================
0     compute input register (top)        port, 455 ps outside the top
1     remap register (top)                remap per lane, lane pairs, region flags, partial-quarter check
2     issue register (top)                barrier check, conflict resolution, per-bank valid, row, lanes
                                          and rmw
3     bank compute input register         spine transport to all eight banks
4     SRAM input (the macros' registers)  arbiter, address and data select, write-data crossbar
5     bank output register                SRAM read, pending-row forwarding, word to lane slot, zeroing
6     load-data output register (top)     OR of the eight banks' slots along the spine
====  ==================================  ============================================================

A conflict-free load that does not wait at the barrier raises ``cmp_rvalid`` at edge 6, one edge
inside the bound of 7. The seventh edge is spent only by a load accepted right behind an access that
needs a free cycle, before the registered ``cmp_ready`` could drop for it (see the issue-stage free
cycles below). It is never spent in the bank, whose read cycle is fixed. A load accepted while an
earlier access waits at the barrier or replays conflicts queues behind it and is outside the bound.
*Conch-TLT interface* states the bound exactly.

A store follows the same stages. A store pass that covers whole quarters writes the macros at edge 4.
A store pass with ``cmp_rmw`` reads at edge 4 and writes the merged quarters back at edge 5. Stores
return nothing.

The single rule behind the fixed latency and the one tag per beat is that an issued compute access is
never delayed in a bank (DR-1, DR-7). Every bank performs a compute pass in the same cycle, and the
lanes of a pass meet at the top in one beat. Render writes, write-backs and the transposer use only the
cycles that the issue stage leaves free of compute at that bank.

Render pipeline
---------------

=====  ==================================  =============================================================
Edge   Register                            Work in the cycle before the edge
=====  ==================================  =============================================================
0      render input register (top)         port, 365 ps outside the top, one-lane remap to bank, row
                                           and region
1      render remap register (top)         planar-slot check
2      render issue register (top)         per-bank ``rnd_valid``, shared row, data and byte enables
3      bank render input register          spine transport
4      render queue entry (bank)           write into the queue, head row and flags registered
5 on   SRAM or pending row                 the first render cycle with the write at the queue head
=====  ==================================  =============================================================

Every render write passes through the queue, also in an idle bank, so it reaches the SRAM or the
pending row at edge 5 at the earliest and its bank raises ``ret_valid`` in the cycle after. The queue
entry is a register stage because the arbiter compares the head's row with the pending row and the
compute pass from registers only. A write that meets a busy bank waits at the queue head for the
next render cycle. Render latency is not a requirement of the unit. The port's figure is its rate of
one pixel row a cycle, and the barrier sees every write through its retire, whatever its edge.

A stream of whole-row render writes to one bank runs at 3 writes in 5 cycles. The rate is set by the
round trip of ``rnd_afull``, which is registered at two held writes and obeyed by the issue register
in the next cycle, while writes already sent are still on their way to the bank. This suffices,
because streams in the pixel layout spread over the banks. Eight horizontally adjacent pixels lie in
eight banks, so a raster-order walk over a tile gives each bank one write in eight cycles, and the
port keeps its rate of one pixel row a cycle.

The bank, row and region are computed from the port signals ahead of the input register. The count
that a write adds and the retire that its bank reports then name the same region, even if GEOMETRY is
rewritten while the write is in flight. The scoreboard counter of the write's region increments at
edge 1. A render write to a slot in the planar layout is dropped at RM, retires at the top in that
cycle and sets ``STATUS.render_error``.

The render issue register sends nothing to a bank in the cycle after it sees that bank's ``rnd_afull``
set. A write refused that way stays in the issue register and is offered again, and RM and IN stall
behind it. At most one refused write is held there (an assertion checks it).

Bank arbitration
----------------

Each bank chooses its SRAM cycle in this order:

#. the registered compute pass;
#. the write-back of the previous cycle's compute read-modify-write;
#. the transposer;
#. the write-back of the pending render row;
#. the head of the render queue.

A render cycle is a cycle that carries neither a compute pass nor a compute write-back, and in which
the transposer is idle and no render read is being merged (the fill cycle below). Render work (4 and 5,
including a merge into the pending row that needs no SRAM access) happens only in render cycles. The
transposer runs only while both ports are held for a switch and never meets compute.

The render queue has four entries behind the bank render input register. ``rnd_afull`` and
``rnd_pending`` are registers whose next state counts the writes held after the edge, including the
write that arrives in the input register at that edge, so neither flag lags the input register.
``rnd_afull`` is set at two. The top never sends a render write to a bank in the cycle after it sees
that bank's ``rnd_afull`` set. Only the write sent in the cycle before is then unseen, so at most three
writes are held in a bank and the fourth queue entry is never used (an assertion checks it). A flag
that lagged the input register by a cycle would leave two writes unseen and need all four (DR-2).
``rnd_pending`` is set while the queue or the input register holds a write.

``ret_valid`` is registered at the edge that writes a render write into the SRAM or the pending row,
so the top sees the retire, with ``ret_region``, in the next cycle.

Write merge and the pending row
-------------------------------

Because the macro has no bit mask, a write of part of a quarter reads the row, merges by byte enable and
writes the row back. The merge stage holds one pending render row, the merged row of the last partial
render write. The pending row is always the newest copy of its row. These rules keep it so:

* A compute load of the pending row's row takes the pending row's bytes in place of the SRAM's.
* A compute store pass without ``cmp_rmw`` writes the quarters that any enabled byte touches (each is
  fully covered, which an assertion checks). If the pending row holds the same row, the store's bytes
  are merged into it at the same edge. Without this, the later write-back would put older bytes over
  the store (second review, case 1).
* A compute store pass with ``cmp_rmw`` reads the row with forwarding, merges the store bytes and
  writes every touched quarter back in the next cycle, which the issue stage leaves free of compute. If
  the pending row holds the same row, it takes the merged row at the write-back edge.
* Two lanes of one store pass on the same word are merged byte by byte, and the higher-numbered lane
  wins.

A render write at the head of the queue, in a render cycle, is handled as follows:

* If the pending row holds the same row, its enabled bytes are merged into the pending row with no
  SRAM access, and it retires.
* Otherwise, if the pending row holds another row, that row is written back in this cycle, and the
  write waits for the next render cycle.
* Otherwise, if every quarter is either fully enabled or not enabled, those quarters are written
  directly, and it retires.
* Otherwise the row is read. The next cycle is the fill cycle, at whose edge the read row merged with
  the enabled bytes becomes the pending row and the write retires.

The pending row is therefore written back in the first render cycle whose queue head does not hit it,
also when the queue is empty, and while ``sw_flush`` is set in the first render cycle after every fill
or merge, ahead of the queue head. It lives only as
long as render writes to its row keep arriving, and it is lost on a ``gpu_clk`` reset.

Issue-stage free cycles and port bubbles
----------------------------------------

The issue stage leaves these cycles without a compute pass:

* after a store pass in which any bank has ``cmp_rmw``, exactly the next cycle, which is the
  write-back cycle;
* while any bank's ``rnd_pending`` is set, a render cycle, which is neither a pass nor a write-back
  cycle, at least once in any eight cycles.

The issue stage counts the cycles since the last render cycle while render waits. It forces a render
cycle at a count of 7 and holds stores back at 6, because a store's write-back would push the forced
cycle out by one. Write-back cycles never count as render cycles. Otherwise a stream of partial compute
stores makes every free cycle a write-back and render writes starve (second review, case 2).

So that an accepted load never waits for these cycles, the port makes room for them before the input
register. ``cmp_ready`` drops for one cycle:

* when the compute input register holds a store that needs a read-modify-write. The partial-quarter
  check is made there, a cycle ahead of conflict resolution, and assumes that the store issues in one
  pass. A word that two lanes split between them counts as partial, which costs a read-modify-write
  but never a wrong write. Every pass of a store that needs more than one pass is marked ``cmp_rmw``
  on its banks;
* while render waits, when the count reaches 3, and again at 4 if that hole fell on a partial store's
  hole, which the write-back then takes. In a steady stream the hole reaches the issue stage a cycle
  before the forced one and becomes the render cycle;
* after any cycle in which an accepted access fell behind (stayed in the input or remap register), so
  that no load waits for more than one free cycle. The write-back cycle of a partial store's first pass
  is the exception: that store's own hole already covers the one-cycle slip of the access behind it.

Without the bubbles a conflict-free load behind two partial stores reaches the issue stage two cycles
late and returns at edge 8 (second review, case 3). A load accepted in the cycle before the ready could
drop may still wait one cycle, which gives latency 7.

The resulting rates are:

* conflict-free loads, and stores that cover whole quarters, sustain 512 bits a cycle with no render
  writes waiting, and about 439 bits a cycle (six cycles in seven) while render writes wait;
* stores that need a read-modify-write run at half rate, 256 bits a cycle. The port takes two of them
  back to back and then none for two cycles, and the issue stage alternates pass and write-back
  (``+test=store_rate``);
* under full compute load each bank still gets a render cycle about once in seven cycles, and at
  least once in eight. A render write that covers whole quarters needs one render cycle, and a partial
  one to a new row needs two (write-back and read). Render writes that cover whole quarters and are
  spread over the eight banks keep one accepted write a cycle.

Conflict replay
---------------

Lanes that address different rows of one bank conflict. While RM holds lanes of an access, one pass
issues each cycle that is not a free cycle. For each bank the lowest-numbered pending lane in that
bank sets the row, and the pass takes every pending lane of that bank with that row. The pass is the
union over the banks. A load pass returns one beat with ``cmp_rlanes`` naming its lanes and the
access's tag. A load with n rows in its busiest bank returns n beats. Compute accesses leave RM in
acceptance order, and beats of different loads never interleave. A request
with ``cmp_lanes`` zero is accepted and does nothing.

Barrier scoreboard
------------------

The scoreboard holds one counter for each of the 32 regions. A render write counts from the edge after
its acceptance, and retires exactly once, either in its bank (``ret_valid`` with ``ret_region``, when it
is written to the SRAM or merged into the pending row) or at the top when it is dropped. Every compute
access, load or store, waits in RM while any region of its pending lanes counts above zero. The check
is made before every pass, not only the first. A render write accepted at or before the edge that
accepts a compute access is therefore seen by a load and lies under a store.

The lanes' region flags are looked up a cycle ahead, from the counters' next state. The banks'
``ret_valid`` and ``ret_region`` cross the spine and are registered once more at the top before they
reach the counters. A counter then stays up one cycle longer, which only delays a waiting access.

While a compute access waits at the barrier, ``rnd_ready`` is low for the whole render port, and
the barrier lowers it at no other time. No accepted render write is ever held behind the access, so
the wait ends (DR-4). Since ``rnd_ready`` is a register, up to two render writes can still be accepted
after the wait begins. These writes, and writes accepted after an access that queues behind a waiting
one or whose wait begins on a later pass, may land on either side of a pass. *Conch-TLT interface*
gives the exact rule.

The counters need six bits. At most four writes are counted in the top's render stages, three are held
in each bank, and the retire of each bank reaches its counter up to two edges late (the bank's and the
top's retire registers), about 44 in one region at the worst against 63.

Layout switch
-------------

A switch is started by a register write to SWITCH (slot, target layout). A write whose target equals
the slot's current layout does nothing and is acknowledged at once. Otherwise the controller:

#. holds ``cmp_ready`` and ``rnd_ready`` low from the edge that takes the write, before the input
   registers and so outside the latency bound (DR-7), and raises ``sw_flush`` at the same edge;
#. waits until the compute and render stages IN, RM and IS are empty, every scoreboard counter is zero,
   every compute pass has been registered in its bank and every bank shows ``sw_idle``;
#. pulses ``sw_start`` with the slot, and waits until every bank shows ``sw_idle`` again;
#. flips the slot's LAYOUT bit and releases the ports at the same edge.

While ``sw_flush`` is high a bank goes on draining its render queue, but writes back each pending row
in the next render cycle, before it handles the queue head, so that no row stays pending. The
write-backs of the flush thus overlap the drain of the render writes already accepted. ``sw_idle`` is
ignored for four cycles after ``sw_flush`` rises and after ``sw_start``, because the bank's registered
flag, which the top registers once more, trails the request. Flushing the pending row before the
transposer starts keeps a late partial render write from being moved stale and then written back over
the planar row (DR-3). A compute pass registered in its bank makes its SRAM access at the next edge,
ahead of any transposer access, so the switch need not wait for its data to return. ``sw_idle``
resets to 1, and a bank ignores ``sw_start`` while its transposer is busy.

Each transposer reads the eight rows of a block ({slot, block, i} for i = 0 to 7) into a transpose
buffer and writes row i back with word j taken from old row j, word i. With two buffers the reads of
block k+1 fill the other buffer while block k is written. The SRAM port is busy every cycle, and the
slot takes 16 blocks times 16 accesses, 256 cycles. The same transpose serves both directions.

A SWITCH write that arrives while a switch runs is acknowledged only when the running switch ends and
its own starts (or, if its target is by then the current layout, when the running switch ends). Two
switches never overlap, and the single SRAM port never has to serve 512 transposer cycles inside one
bound (DR-9).

``switch_cycles`` is measured at the ports. It runs from the rise of ``cfg_req`` for the SWITCH write to
the first load data returned from the switched slot, less that load's latency, with no other switch
running. The budget for a switch requested on quiet ports, with two buffers, is:

=============================================================================  ==============
Step                                                                           gpu_clk cycles
=============================================================================  ==============
``cfg_req`` registered on ``cfg_clk`` (one 4.0 ns period)                       4.4
request level through the two-flop synchronizer, write taken, ports held       3
stages and counters empty, ``sw_flush`` in the banks, ``sw_idle`` settled      8
``sw_start`` in the banks, 256 transposer accesses, ``sw_idle`` at the top     260
LAYOUT flipped, ready registers high, first load accepted                      1
**total**                                                                      **about 276**
=============================================================================  ==============

The bench measures 275 cycles on quiet ports. The 24 cycles left under 300 cover the drain of traffic
accepted before the ports were held. For conflict-free accesses in the worst case that is about 21
cycles more than on quiet ports. The busiest bank can hold seven partial render writes to new rows,
three in the bank and four in the top's render stages, and each costs three bank cycles (the read, the
fill and the write-back of the filled row). A compute access to one of their regions waits at the
barrier until they retire, and then it and the accesses behind it pass. With render writes of this kind
to one bank and conflict-free loads of both slots offered every cycle, the bench measures up to 295
cycles at 909 ps and 298 at 800 ps in 32 switches (the last part of ``+test=workload``). Compute
traffic that conflicts or is a read-modify-write store adds its own drain time, which the bound does
not include.

With one buffer a block's eight writes can start only after its eight reads have landed. In
simulation the bank then takes 274 cycles from ``sw_start`` to ``sw_idle``, and the switch about 294
cycles against its bound of 400. A third buffer does not shorten the switch, since the port is already
busy every cycle with two.

Sizing parameter
----------------

The number of transpose buffers per bank, the ``tlt_bank`` parameter ``NUM_BUFFERS`` (1 to 3), is the
design's sizing parameter. It is set at the first synthesis to bring the bank nearest 21,000 cells,
and the switch bound follows it (300 cycles with two or three buffers, 400 with one). Each buffer is
2,048 flops.

===========  ========  =======
Buffers      Cells     Flops
===========  ========  =======
1            18,452    5,536
2            21,720    7,585
3            24,197    9,637
===========  ========  =======

Two buffers bring the bank nearest 21,000 cells, so ``NUM_BUFFERS`` is 2 and the ``switch_cycles``
bound is 300. A third buffer would also need more than the eight scan chains of 1,000 flops that the
bank's ports allow.

The top alone synthesized to 23,690 cells with 5,845 registers. That is about 32% over the estimate of
18,000 cells, and inside the top's ceiling of 36,000.

Clocks and the cfg_clk crossing
-------------------------------

``gpu_clk`` clocks everything but the ``cfg_clk`` side of the register port. ``cfg_clk`` runs at
250 MHz, asynchronous to ``gpu_clk``, and clocks only that side. No other signal crosses between the
domains.

A register access crosses by a four-phase level handshake:

#. The ``cfg_clk`` side registers the request (write, index, data) and raises a request level. It
   does so only once the ``gpu_clk`` side's acknowledge level is seen low.
#. The level reaches the ``gpu_clk`` side through ``tlt_sync``. That side performs the access, holds the
   read data stable in a register with no reset (0 for a write), and raises an acknowledge level.
#. The acknowledge returns through ``tlt_sync``. The ``cfg_clk`` side captures the read data, raises
   ``cfg_ack`` and drops its request level.
#. The ``gpu_clk`` side drops its acknowledge when it sees the request fall. ``cfg_ack`` falls once
   ``cfg_req`` is low and the ``cfg_clk`` side sees the acknowledge low.

The index, write data and read data are held stable for the whole time their level is up and for two
destination cycles before it is seen, and they need no synchronizer. They are constrained with a
maximum delay of one destination period, with the reason written above the constraint. From the rise
of ``cfg_req`` to the rise of ``cfg_ack`` an access takes about five ``cfg_clk`` and four ``gpu_clk``
cycles.

Resets
------

``gpu_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each passes through a
``tlt_reset_sync`` in its own domain, which asserts at once and releases on the second edge, and then
resets that domain synchronously. The bank gets the synchronized ``gpu_clk`` reset and registers it once
more, so it leaves reset one cycle after the top. Both sides of the register port also register their
domain's synchronized reset once more and take the reset of every register that the other domain
samples from that register alone. A reset that falls near an edge then reaches all of them at one
timed edge, and never leaves some of them reset and others not. Of the output registers that a
requester takes together, only ``cfg_ack`` and ``cmp_rvalid`` see the synchronized reset itself. Both
clocks must run during reset.

A ``gpu_clk`` reset alone has these effects:

* Every ``gpu_clk`` register that carries state is reset. This covers the pipelines, render queues,
  pending rows, scoreboard, switch state, LAYOUT (pixel for both slots), GEOMETRY (0) and STATUS (0).
* Accesses in flight are lost. The ready registers stay low until every bank has left reset.
* ``cmp_rvalid`` is cleared by the synchronized reset itself. ``cmp_rlanes``, ``cmp_rtag`` and
  ``cmp_rdata`` have no reset and follow the pass delay line, which the reset clears, so a beat that
  ``cmp_rvalid`` carries at the edge where the reset falls is whole. They read 0 from the third edge
  of the reset.
* SRAM contents are kept, but a pending row that was not written back is lost, and a switch that was
  running leaves that slot's data undefined. LAYOUT reads pixel after the reset whatever layout the
  data is in, and the tile is to be treated as undefined.
* A register request waits with ``cfg_ack`` low until 15 cycles after the reset ends, and then
  completes. The reset clears the acknowledge level but not the read data. An access that the
  ``gpu_clk`` side made just before the reset either completes with an acknowledge that had already
  left the ``gpu_clk`` side, with the read data of that access and its effect cleared by the reset,
  or is made again after the reset. The outcome is free, since it depends on where the acknowledge was
  when the reset fell. The 15 cycles outlast the two ``cfg_clk`` edges in which the ``cfg_clk`` side
  can still capture an acknowledge that the reset cleared, so the read data never changes while it can
  be captured.

A ``cfg_clk`` reset alone resets only the ``cfg_clk`` side. ``cfg_ack`` is cleared by the synchronized
reset itself, so it is low from the first ``cfg_clk`` edge after ``cfg_rst_n`` falls. It is a copy of
the handshake's own acknowledge register, which takes the registered reset. ``cfg_rdata`` loads and
clears on the registered reset as well, because the requester can be outside the reset and takes all
33 bits at one edge. A reset that falls near an edge then never clears some bits of the word while
``cfg_ack`` rises with the others. A read that the reset meets either completes with its whole word
or is abandoned with ``cfg_ack`` low. One edge later the side drops its request level. A write that
the ``gpu_clk`` side has already made stands, and ``gpu_clk`` traffic and a running switch are not
disturbed. As after any access, the ``cfg_clk`` side takes a new request
only once the ``gpu_clk`` side's acknowledge level is low.

The request words (write, index, data) have no reset. They load only at the edge that raises the
request level, so they hold still while the ``gpu_clk`` side still sees a level that the reset has
dropped. A waiting request is then either made in those two cycles or dropped, and never made with
bits of another. The reset also clears the ``cfg_clk`` side's acknowledge synchronizer, so
``cfg_rst_n`` must be held for at least four ``cfg_clk`` edges with ``gpu_clk`` running. The
``gpu_clk`` side has then dropped its acknowledge before the release (DR-15).

No port accepts a transfer while the logic behind it is in reset. The port timing of each reset is
given in *Conch-TLT interface*.

Scan and clock gating
---------------------

We use full scan. Flops are swapped for scan flops after the floorplan and stitched by location after
the first global placement. Each chain holds one clock domain and at most 1,000 flops. The reset
synchronizers use the kit's flops with asynchronous set and reset, which have no scan version, and stay
out of the chains.

=====================  ======  =============================  ======================
Chains                 Count   Flops (first synthesis)        Flops a chain
=====================  ======  =============================  ======================
bank b, chain i        64      7,585 a bank                   948 or 949
top, ``gpu_clk``       8       5,792                          724
top, ``cfg_clk``       1       49                             49
=====================  ======  =============================  ======================

The top's 5,845 registers also include the four flops of the reset synchronizers. Scan port numbering
is in *Conch-TLT interface*. In ``shift`` mode every clock runs at 10 ns with ``scan_en`` high.

Clock gates are the kit's ICG (``ICGx1_ASAP7_75t_R``) behind ``tlt_clock_gate``, with the test enable on
``scan_en``. They gate the wide registers that load on an enable: transpose buffer rows, render queue
entries and store-data registers. Every gate's enable includes its domain's synchronized reset, which
lets gated flops see the synchronous reset. Without it a counter or valid bit behind a closed gate keeps
its value through a reset, and the first load after the reset can wait for good (DR-5).

Floorplan
---------

Bank
~~~~

The bank's utilization limit of 54% applies to the routed bank, and the core is sized for the routed
cell area. The first estimate is about 7,300 flops and 14,000 other cells, about 4,000 um2 at synthesis,
plus four macros of 16.72 x 42 um (2,809 um2). Hold buffers at the macro inputs, scan hold buffers, the
clock tree and repair grow the cell area by 8 to 24% after synthesis, and we take 1.15 (DR-10).

* Routed cells and macros at the estimated growth take 4,000 x 1.15 + 2,809 = 7,409 um2, which needs
  13,720 um2 at 54%.
* The core is 138 x 105 um (14,490 um2). It holds 51% at the estimated growth and stays under 54% up to
  a growth of 1.24, the top of the range above.
* The shape follows from the top (below). With a 2:1 top, 12 um channels and a 74 um spine, the bank
  must be wider than tall by 33 um.

The first synthesis gave 7,585 flops and 21,720 cells, 3,742 um2 without the macros. At the estimated
growth the core then holds 49%, and it stays under 54% up to a growth of 1.34. The growth measured on
the first routed bank will replace 1.15.

The bank's 1,491 signal pins are on its north edge (in its own orientation), which faces the
spine, on M3 and M5 at most two tracks apart. At 36 nm and 48 nm pitch that edge offers about 3,350
such sites. The clock pin is in the middle of the edge. Power pins are on M6.

Two macros are stacked at the west edge and two at the east edge, against the south edge. The macro's
pins are on its west side on M4. The west macros are mirrored (MY), and every pin edge faces inward.
The farthest read port is then about 130 um from the output register. The render queue, the compute
and render input registers and the output register lie in a band along the pin edge, and the transpose
buffers between the macro columns.

Top
~~~

The top is a 2:1 rectangle of about 608 x 304 um with a 10 um margin. The banks sit in two rows of
four with 12 um channels (4 x 138 + 3 x 12 + 20 = 608 um). The north row is mirrored (MX) so its pins
face south, and the spine between the rows is 304 - 20 - 2 x 105 = 74 um high.

The spine's height is set by routing, not by cells. The worst cut carries about 1,650 horizontal wires
on M4 and M6: store data, byte enables and word index (624), the response (512), render data and byte
enables (288), and per-bank control and scan. The 74 um offer 1,541 M4 and 1,156 M6 tracks, about
2,000 after power and blockages. The cut is about 82% full. A square bank of the same area would
leave an 8 um spine.

The laid-out top keeps the die (602.9 x 301.3 um) and the channels (11.6 um), but moves the banks to
1.08 um from the north and south die edges, which makes the spine 89.6 um high. The south 20 um of the
spine holds the south banks' pins, the compute port's input registers and buffers, and the sideways
steps of the compute wires that come down on M7. At 71 um that band overflowed global routing on M2,
M4 and M6, and the extra height took it to 29 one-track overflows (run top-route-1).

Top logic is sliced by lane along the spine, each lane's remapper near its pins. Each lane's response
slot is ORed in two chains along the spine, from the west and east ends toward the lane's column, so
one 32-bit bundle per lane crosses any cut, 512 wires in all. A central mux would put 2,048 response wires
across the middle cut (DR-6). Synthesis merges the chains into one wide OR of the eight banks unless
their stage wires are kept, and the RTL keeps them. In the synthesized netlist 512 response wires cross
each of the three column boundaries, against 2,048 at the middle before the wires were kept.

==========================  ============  ================================================  ======
Top pins                    Edge          Ports                                             Count
==========================  ============  ================================================  ======
render                      north         ``rnd_*``                                         303
compute                     south         ``cmp_*``                                         1,377
register                    west          ``cfg_req`` to ``cfg_rdata``                      75
clock, reset, test          west          ``cfg_clk``, resets, ``scan_en``, ``scan_*``      150
``gpu_clk``                 west          at the southwest corner                           1
==========================  ============  ================================================  ======

Compute pins on the south edge and render pins on the north edge reach the spine on M7 over the banks,
which route only up to M6. These wires run about 110 um unbuffered over a bank, which adds about 11 ps
on M7 and fits the port budgets below.

Metal layers are M1 to M6 in a bank and M1 to M7 at the top. M8 and M9 carry power only.

Clock tree
----------

``gpu_clk`` enters at the southwest corner, where the core's clock spine ends beside the texture unit. A
buffered trunk runs to the middle of the spine (about 456 um), and an H-tree spreads from there to the
quarter points (150 um) and on to the four bank columns (75 um). Every bank column is 225 um from the
centre and the northeast and southwest banks see the same delay. The last 37 um reach the bank clock
pins in the middle of their spine edges, about 720 um in all.

====================================  ===========
Part                                  Budget
====================================  ===========
top, pin to bank clock pins           330 ps
inside a bank                         170 ps
margin                                100 ps
insertion limit                       600 ps
====================================  ===========

The top's 330 ps allow about 45 ps for each 100 um of buffered trunk at the slow corner. The top's
registers sit on taps of the same tree, delayed to match the banks' internal 170 ps, which keeps the skew
across the hierarchy within 100 ps.

Power grid and IR drop
----------------------

The static drop of 3% per rail is shared between the levels, because their drops add. A bank takes 1%
and the top 2%. Each macro counts once in the analysis, at the power of its own Liberty view: about
3.0 mW at full activity (1.345 pJ a clock edge at 1.1 GHz, with its leakage), the memory release's
figure, so about 12 mW a bank. No figure is added to the view's. With the bank's logic,
*Design review of the Conch-TLT plan* estimates about 1.35 W/mm2 in a bank, about 20 mW.

* Bank: M1 and M2 rails along the rows, M5 and M6 straps, M5 straps over the macros down to their M4
  supply pins, and power pins on M6.
* Top: M1 and M2 rails and M5 and M6 straps at 10.8 um in the spine, M7 straps at 10.8 um, pitched
  to leave the M7 signal tracks over the banks free, M8 straps of 1.8 um at 6.25 um and M9 straps of
  1.6 um at 25 um. M8 carries no signals, so its straps are dense. They shorten the M7 runs from M8
  down to the banks' M6 pins, where most of the top's drop lay with M8 at 25 um.
* Each rail has its own bump grid on M9 at a 50 um pitch, the two grids interleaved. Sign-off feeds each
  bump across its pad's width on the M9 straps, not at one point.

A shared bump grid for both rails would double the top's drop, and a bump fed at one point would put
the top at about 2.3%, over its share (DR-11).

We take the bank's power from the bank testbench's run ``+test=workload``, which the bank's sign-off
configuration names as its workload. The run issues a compute pass on every edge that the issue stage
gives (conflict-free loads of every word, whole-quarter stores, and read-modify-write stores with
their write-back edges), puts whole-row and partial render writes in the free edge that comes once in
seven cycles while render waits, and transposes one slot. Each macro is accessed in about 93% of the
cycles, close to what the issue rules allow at most, so the run stands for full activity. The top's
sign-off counts every bank at that run's figure in its IR-drop analysis. The figure is an estimate,
since the SRAM has a typical-only model.

Timing budgets
--------------

``gpu_clk`` is timed at SS, 0.63 V, 100 C for setup, and at SS and FF for hold, with 5% OCV on extracted
parasitics. The uncertainty is 27 ps for setup and 8 ps for hold in every mode. The SRAM has a typical
view only, which is timed with a 10% derate on its arcs. Every figure that rests on it is an
estimate. Ports are driven by a ``BUFx4`` (LVT) and loaded with 5 fF.

Top ports
~~~~~~~~~

The time left inside the top for a port path is the period less the port delay and the setup
uncertainty.

==============================  ==============  =============  ==================================
Port                            Delay in, out   Inside         Path inside
==============================  ==============  =============  ==================================
render (``gpu_clk``)            365 ps          517 ps         north pin to the spine, 152 um
compute (``gpu_clk``)           455 ps          427 ps         south pin to the spine, 152 um
register (``cfg_clk``, 4.0 ns)  1.8 ns          2.17 ns        west pin to the register block
test ports, and all in shift    4.0 ns          about 6 ns     of the 10 ns period
==============================  ==============  =============  ==================================

``scan_in`` and ``scan_out`` carry no data in ``func`` and are cut there with a commented false path.

The render and compute budgets count from the mean arrival of ``gpu_clk`` at the block's registers,
which the constraints take as the reference at each corner, not from the clock pin. A neighbouring
register must be clocked at that reference latency for the budgets to hold. In the flat timing of
the routed hierarchy (release-5) the reference latency is 451.8 ps at SS, 363.9 ps at TT and
317.7 ps at FF. The window around it is the worst slack of the port paths over the corners. A
neighbour clocked late spends the setup slack of the input paths and the hold slack of the output
paths, at least 65.8 ps and 53.8 ps. One clocked early spends the input hold and output setup slack,
at least 37.7 ps and 166.8 ps. The neighbouring registers must therefore be clocked within 37.7 ps
early and 53.8 ps late of the reference latency, on top of the uncertainty that the budgets already
hold (DR-16), and each side is to keep at least 30 ps at every corner. The early side is set by the
hold slack of the input paths at FF. Release 1.0 padded those paths to only 7.7 ps; release 1.1
puts delay cells on the short ones by an ECO on the routed top, sized from each path's slack, which
spends 21.7 ps of the input setup slack at SS (87.5 ps before).

Bank ports
~~~~~~~~~~

Every bank input goes to a flop and every output leaves one. The bank's port budgets are therefore
fractions of the period. They are taken between the clock edges at the registers on the two sides,
which the tree balances within the skew budget. The spine takes 60% of the period in both directions and the bank 40%.

=========================  ===========================  =============================================
Bank port                  Budget                       Derivation
=========================  ===========================  =============================================
input delay                545 ps (0.60 x 909)          top flop 45 ps, 520 um of buffered spine at
                                                        45 ps per 100 um 235 ps, skew 100 ps: 380 ps
bank input, pin to flop    337 ps (0.40 x 909 - 27)     hold buffers and flop setup, about 80 ps
output delay               545 ps (0.60 x 909)          520 um of spine 235 ps, five OR stages 100 ps,
                                                        setup 20 ps, skew 100 ps: 455 ps
bank output, flop to pin   337 ps (0.40 x 909 - 27)     clock to output and pin buffer, about 80 ps
=========================  ===========================  =============================================

The skew is charged to the spine's share, which leaves about 90 ps on the worst spine path and more
than 250 ps inside the bank. Flat timing across the hierarchy checks the sum.

Bank read cycle
~~~~~~~~~~~~~~~

The SRAM read, the forwarding and the read mux share the cycle from edge 4 to edge 5. Its worst path
runs from the farthest macro to the output register.

==========================================================  =========
Term                                                        Estimate
==========================================================  =========
macro clock to read data, 218 ps typical plus 10% derate    240 ps
130 um from the farthest read port, buffered                60 ps
forwarding select, word to lane-slot mux, zeroing           140 ps
macro clock against flop clock inside the bank              30 ps
setup and uncertainty                                       47 ps
OCV on cells and wires                                      15 ps
**total**                                                   **about 530 ps of 909 ps**
==========================================================  =========

*Design review of the Conch-TLT plan* puts the same cycle at about 575 ps with its derates. Either way more than 300 ps are
left, and the fourth macro costs no pipeline stage.

Speed grade at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The GPU's faster bin runs ``gpu_clk`` at 1.25 GHz (800 ps). That grade keeps the RTL, the macros,
the outlines, the pin sides and the floorplan, and is synthesized and laid out again at the new
period as the levels ``tlt_bank_1250`` and ``tlt_top_1250``. ``cfg_clk``, the shift mode, the
uncertainty and the derates stay as above.

The render and compute ports keep their shares of the period, 40% and 50%, and add a window of
30 ps on each side in which the neighbouring registers may be clocked early or late against the
reference. An input then arrives up to 30 ps early (min -30 ps) or late (max +30 ps), and an output
is captured up to 30 ps early (max +30 ps) or must hold 30 ps longer (min -30 ps).

==============================  ===================  =============  ==================================
Port                            Delay in, out        Inside         Path inside
==============================  ===================  =============  ==================================
render (``gpu_clk``)            max 350, min -30 ps  423 ps         north pin to the spine, 152 um
compute (``gpu_clk``)           max 430, min -30 ps  343 ps         south pin to the spine, 152 um
register (``cfg_clk``, 4.0 ns)  1.8 ns               2.17 ns        west pin to the register block
test ports, and all in shift    4.0 ns               about 6 ns     of the 10 ns period
==============================  ===================  =============  ==================================

The bank's ports keep the 60% and 40% split, 480 ps outside and 293 ps inside. The grade's layout
derates the SRAM's late arcs by the kit's SS to TT ratio on the standard cells (1.24, from a port
reference latency of 451.8 ps at SS against 363.9 ps at TT in release 1.1), so that the read cycle
and the paths into the macros close with the margin that a slow macro would need. Sign-off keeps
its 10%.

The flat timing of the grade's routed hierarchy (grade-top-6, release 1.2) gives a reference
latency of 443.7 ps at SS, 355.7 ps at TT and 309.4 ps at FF. With the 30 ps of each side built into
the port delays, the neighbours keep at least 41.6 ps early and 37.1 ps late, the early side set by
the compute input hold at FF and the late side by the compute input setup at SS. Power and IR drop
scale with the clock: a bank takes 28.05 mW at full activity and 0.331% of static drop, the top
with its banks 248.83 mW and 1.080% (estimates, on the SRAM's typical view; grade-bank-1 and
grade-top-6).

Protocol models
---------------

The ordering and replay rules above are checked by two Murphi models at the smallest size at which
requests collide. The message model takes every render write, compute access and switch step as one
atomic message and treats a message that a state does not expect as an error. It has no timing. The
pipeline model follows one bank with the top's compute, render and scoreboard stages cycle by cycle,
one rule firing per ``gpu_clk`` edge, with only the stalls and bypasses stated here. ``make model``
compiles them with rumur and makes three runs, each cut off at five minutes. All three found no error.

===================  ==============================================  ==========  ===========  =====
Run                  Size                                            States      Rules fired  Time
===================  ==============================================  ==========  ===========  =====
messages_two_banks   2 banks, 2 render writes, 1 compute access,     515,408     1,214,336    19 s
                     one switch
messages_one_bank    1 bank, 2 render writes, 2 accesses queued      1,350,896   2,967,553    30 s
                     back to back, no switch
pipeline             one bank, cycle by cycle                        1,382,197   16,302,156   242 s
===================  ==============================================  ==========  ===========  =====

Every run checks:

* ownership, in that every counted render write has one owner and each region's count equals its writes
  in flight;
* data, in that every row shows its newest write and a load sees every write accepted before it;
* order, in that writes to a row land in acceptance order outside the free-order window and beats
  return in issue order, one access a beat;
* deadlock, in that no state is stuck and every accepted access, and the switch, finish.

The pipeline model also checks that a bank holds at most three render writes, that no render write or
store is lost, that a load outside the barrier returns within 7 cycles, and that render never goes
eight cycles without a render cycle.

The models leave out the following:

* The message model is untimed. The transpose is the identity on abstract data, compute lanes go only
  to slot 0, and one switch is made. Three render writes with two accesses, and two banks with two
  accesses, ran past five minutes and were cut down to the runs above.
* The pipeline model has one bank with one row of two quarters, each of two one-bit bytes. Every
  access is one pass with no replay, and one load is in flight at a time. It has no switch, flush,
  transposer, planar drop or reset, and no write-back of the pending row ahead of a write to another
  row. The issue stage forces the render cycle itself, so the alignment of the ``cmp_ready`` bubbles is
  not modelled. Bytes written inside the free-order window are not checked.

The models found three faults in the rules as first written, and each forced a decision:

* An access queued behind an access that waits at the barrier can see a render write accepted after
  it. With W1, L2, L3 and W4 accepted in that order on one word, L3 may return either value. The
  free-order window therefore runs to the issue of each pass, not to the acceptance of the access, for
  every access.
* A multi-pass access whose wait begins on a later pass sees writes accepted several edges after its
  acceptance. The same rule covers it, because the barrier is checked before every pass.
* A conflict-free load queued behind a store that waits at the barrier takes 8 cycles or more. The
  latency bound therefore leaves out loads accepted while an earlier access waits at the barrier or
  replays conflicts.

*Conch-TLT interface* states the resulting ordering rule and latency bound. With the merge of a store
into a pending row of the same row removed, the pipeline model fails at once (second review, case 1).
The trace is a partial render write, a full render write, a full-quarter store and a load of the row.
