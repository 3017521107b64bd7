===========================
Conch-TLT design review
===========================

The plan was reviewed before any design work by readers who had no part in it and were given only the
requirements and the plan. Each worked concrete cases through it, recomputed its budgets and reported
only faults it could show with a failing case (*Design review of the Conch-TLT plan*). DR-1 to DR-11
come from that review. DR-12 to DR-16 come from a second review of the plan after those fixes. Every
fault was fixed in the plan, and the specification and interface documents carry the fixes. PM-1 to
PM-3 are later findings, counterexamples of the protocol models run on the fixed rules
(*Conch-TLT specification*, Protocol models). Each changed a rule in *Conch-TLT interface*. GR-1 to GR-4
come from a review of the 1.25 GHz speed grade's plan and limits, which hunted failures against the
grade's budgets. RF-1 to RF-5 are later findings on the RTL, each with a case worked through it.

Bench runs are named as testbench tests (``+test=NAME``), with the case inside the run where it helps.
Flow runs are named by their stage, and those not yet made are marked as to be run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A conflict-free load stream goes to slot 1 while one render write reaches bank 3. With
       round-robin arbitration bank 3 serves the write first and the load one cycle late. Its lanes
       reach the output register with the next load's lanes, two tags in one beat with no ready. A
       write-back that outranks compute does the same.
     - serious
     - An issued compute pass is never delayed in a bank. Render writes, write-backs and the
       transposer use only the cycles that the issue stage leaves free of compute.
     - ``+test=review``, partial render writes to bank 3 under a conflict-free load stream, with one
       tag a beat and the latency bound checked on every beat
   * - DR-2
     - The bank's full flag is registered and obeyed one cycle late, so two requests are always in
       flight unseen. A two-entry queue with full at 2 overflows after one lost grant, and with full
       at 1 a stream issues only two cycles in four.
     - serious
     - Compute needs no bank queue (DR-1). The render queue has four entries, with ``rnd_afull`` set at
       two (queue plus input register) and obeyed in the next cycle. At most three are held.
     - the bank's assertion that at most three render writes are held, in every run, and in
       ``+test=review`` a render stream to one bank under full compute load; the pipeline model
   * - DR-3
     - The last render write before a switch is partial (byte enables 0x0000000F) to bank 5, row 0. It
       retires into the pending row, the counters reach zero and the transposer starts. The write-back
       waits 256 cycles behind it, the transposer moves the stale row, and the write-back then puts
       pixel-layout bytes over the planar row.
     - serious
     - The controller raises ``sw_flush`` and starts the transposers only once every bank reports
       ``sw_idle`` on a registered flag.
     - ``+test=review``, partial render writes as the last before a switch (0x0000000F to bank 5,
       row 0), with the planar data checked against the reference model
   * - DR-4
     - Load L waits on region 5 behind render write W1, and W2 to region 5 is accepted, because a
       registered ``rnd_ready`` cannot see its address. Holding W2 behind L deadlocks, letting writes
       pass starves L, and refusing by address needs a combinational ready with 152 ps from pin to pin.
       A render write to a planar slot is counted, dropped and never retires, and its region is held for
       good.
     - serious
     - A write counts from the edge after acceptance and retires exactly once, in its bank or at the
       top when dropped. While a compute access waits, ``rnd_ready`` is low for the whole port, and no
       accepted write is held behind a compute access.
     - ``+test=barrier``, loads behind a continuous render stream to their region, a load waiting on
       region 5 while more writes to it arrive, and a planar-slot write followed by a load of that
       region
   * - DR-5
     - ``gpu_rst_n`` is asserted alone mid-traffic while a scoreboard counter, gated by its
       increment-or-decrement enable, holds 3. With no traffic the gate never opens, the counter keeps
       3 and the first load of that region after the reset waits for good. Queue valid bits keep stale
       entries the same way.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``+test=reset_gpu``, resets in mid-traffic with counters and queues non-zero, then a load and
       a render write in the first cycle after the reset; the four-state reset simulation
   * - DR-6
     - With the top sliced by lane, each bank sends lane slot i to lane i's slice. At the middle of the
       spine 2,048 response wires cross each way, about 3,170 wires in all against about 2,000 M4 and
       M6 tracks in 74 um (157%).
     - serious
     - Each bank zeroes the slots of lanes that address other banks, and the top ORs each slot in two
       chains along the spine toward the lane's slice, 512 response wires a cut.
     - flow, top global route: 235,563 overflows before the chains were kept; 19 one-track
       overflows on the first route and 25 after repair in top-route-4, and 39 and 5 in
       top-route-5 (release-4), where trial layouts ranged from 0 to 79 (not zero; detailed routing
       clears them with no marker left; in the pending list); 512 response wires at each column
       boundary in the synthesized netlist (*Conch-TLT specification*, Floorplan)
   * - DR-7
     - A stream of partial render writes to bank 3 puts a write-back, a render read and a second
       write-back ahead of a load, which latches at edge 7 and returns at edge 9. A load to slot 0
       accepted while slot 1 switches waits about 260 cycles inside the pipeline.
     - serious
     - The DR-1 rule, and during a switch both ports are held at ``cmp_ready`` and ``rnd_ready``,
       before the input registers. The bound is for loads that neither conflict nor wait at the
       barrier.
     - ``load_latency_cycles`` measured in ``+test=workload``, ``+test=review``, ``+test=store`` and
       ``+test=second_review``; ``+test=switch``, traffic presented during a switch held at the ports;
       ``+test=review``, loads right after a switch
   * - DR-8
     - With p[3] taken from x[3], an aligned 8x2 store writes words 0 and 2 in each bank, two half
       quarters. Every such store needs a read-modify-write, and a conflict-free store stream gets 256
       bits a cycle.
     - moderate
     - p[3] = y[0], so the aligned 8x2 group fills one quarter in each bank. The bank map names the
       full-rate store shapes.
     - ``+test=store``, aligned 8x2 stores one a cycle (``aligned_store_bits_per_cycle``) and the
       other full-rate shapes in both layouts
   * - DR-9
     - Slot 1's switch is requested 10 cycles after slot 0's. The single SRAM port needs 512 cycles for
       both, so slot 1 takes about 535 cycles against 300. A second request for the slot already
       switching has no defined outcome.
     - moderate
     - A second SWITCH write waits with ``cfg_ack`` held until the running switch ends. The bound applies
       to a switch requested while none runs, and a request for the current layout does nothing.
     - ``+test=switch``, both slots back to back, one slot twice, and one slot twice to the same
       layout
   * - DR-10
     - 4,000 um2 of synthesized cells and 2,809 um2 of macros give exactly 54% before layout. Hold
       buffers at the SRAM inputs, scan hold buffers, the tree and repair add 8 to 24%, giving 57 to
       64%.
     - moderate
     - The core is sized for the routed cell area (synthesized area times 1.15, then the measured
       growth). At 138 x 105 um it holds 54% up to a growth of 1.24. The top is about 608 x 304 um.
     - flow, utilization of the routed bank: 53.2% in sign-off, run bank-route-3
   * - DR-11
     - A bank draws about 1.35 W/mm2. Scaling a known drop at a higher density with 50 um bumps fed at
       one point gives about 2.3% at the top, over its 2% share, and twice that if the rails share one
       bump grid.
     - moderate
     - Each rail has its own 50 um bump grid, the two interleaved, and each bump is fed across its
       pad's width.
     - sign-off ``ir`` on the top with each rail fed at the 648 points of its own bump grid and each
       bank at its full-activity 36.27 mW: VDD 1.352% and VSS 1.311% against 2% (top-route-5,
       release-4), with M8 straps at 6.25 um; 1.909% and 1.718% at 31.05 mW a bank with M8 at 25 um
       (top-route-4)
   * - DR-12
     - A bank holds a pending render row for row R. A compute store that covers whole quarters of R
       writes the SRAM directly, and the pending row's later write-back puts the older bytes back over
       the store.
     - serious
     - A compute store that hits the pending row also updates it, at the same edge, or at the
       write-back edge for a read-modify-write store.
     - ``+test=second_review``, a partial render write and then a store to another attachment of
       that pixel in every bank, once with a read-modify-write and once filling a quarter; the
       pipeline model, which fails at once without the merge
   * - DR-13
     - Sustained partial compute stores make every other cycle a write-back cycle. If the one cycle in
       eight left for render may fall on a write-back, render writes never get the SRAM, their queues
       fill and ``rnd_ready`` stays low.
     - serious
     - Render cycles never coincide with compute write-backs. While render waits, one cycle in eight
       is neither a pass nor a write-back.
     - ``+test=second_review``, partial stores to bank 0 without a break while render writes wait for
       bank 0; the pipeline model
   * - DR-14
     - Two partial stores and a conflict-free load are accepted back to back. Each store leaves a
       write-back cycle behind it, and the load reaches the issue stage two cycles late and returns
       after eight cycles.
     - serious
     - Port bubbles. ``cmp_ready`` drops for one cycle when the input register holds a store that needs
       a read-modify-write, and for one cycle in eight while render waits. The free cycles then come
       before later accesses are accepted. A load accepted just before the ready drops can wait one
       cycle, which gives 7.
     - ``+test=second_review``, two partial stores and then a conflict-free load, twelve times
   * - DR-15
     - Slot 0 switches and a SWITCH write for slot 1 waits with ``cfg_ack`` held. ``cfg_rst_n`` alone
       is pulsed for four ``cfg_clk`` edges, and a register read is raised in the first ``cfg_clk``
       cycle after the release, then a write. The reset cleared the request words at the edge that
       dropped the request level, while the ``gpu_clk`` side still saw the level for two cycles and
       decoded the words, which in silicon could mix old and new bits into a write of another
       register.
     - moderate
     - The request words load only at the edge that raises the level and have no reset. The reset
       must last four ``cfg_clk`` edges with ``gpu_clk`` running, so that the acknowledge is low
       before the release (*Conch-TLT specification*, Resets).
     - ``+test=reset_cfg``, the case above at four reset phases, the read checked against the
       register and the write read back
   * - DR-16
     - The constraints time the render, compute and register ports against the mean clock arrival
       of the layout's own registers. The neighbouring blocks see a budget only if their registers
       are clocked at that latency, which no document gave.
     - moderate
     - The reference latency at SS, TT and FF and the window around it within which the
       neighbouring registers must be clocked are stated (*Conch-TLT specification*, Timing
       budgets).
     - ``make flat-timing``, which prints the reference latency and the port-path slacks at each
       corner: 451.8, 363.8 and 317.7 ps at SS, TT and FF, and a window of 7.7 ps
       early and 53.8 ps late (release-4); 37.7 ps early and 53.8 ps late after the port-window
       ECO, judged at 30 ps on each side (release-5)
   * - PM-1
     - Render write W1, loads L2 and L3 and render write W4 are accepted in that order on one word. L2
       waits at the barrier for W1 and L3 queues behind it. W4 is accepted before ``rnd_ready`` falls
       and is counted before L3 reaches the barrier check, so L3 may return W4's value, although the
       rule tied to the access's acceptance called W4 newer.
     - serious
     - The free-order window runs to the issue of each pass, not to the acceptance of the access, for
       every access.
     - ``+test=barrier``, the W1, L2, L3, W4 case on one word, each load checked against the ordering rule
   * - PM-2
     - A multi-pass access issues its first pass, and its barrier wait begins on a later pass. That
       pass sees render writes accepted several edges after the access.
     - serious
     - The same rule, with the barrier checked before every pass.
     - ``+test=barrier``, a 16-pass load over two blocks with whole render writes one an edge, each beat checked against its own pass's issue edge
   * - PM-3
     - A conflict-free load is accepted behind a store that waits at the barrier. It returns after 8
       cycles or more, over the bound of 7.
     - moderate
     - The latency bound leaves out loads accepted while an earlier access waits at the barrier or
       replays conflicts.
     - ``+test=barrier``, a load queued behind a store that waits at the barrier: data checked, latency kept out of the 7-cycle figure
   * - GR-1
     - At 800 ps the compute input path has 800 - 430 - 27 = 343 ps inside. Release 1.1's worst
       compute input (``cmp_att[34]`` to ``u_compute_input.out_data[616]``) took 284 ps in six
       stages, with a 54 ps ECO delay cell, an 81 ps delay cell as port buffer and a register
       clocked 55 ps before the port reference, about -19 ps at 800 ps.
     - serious
     - The budget stays at 50% plus the window. The grade puts drive cells at the ports and keeps
       them out of hold repair, pads the short bits at their registers, and is synthesized at
       800 ps. The port registers were found at the reference within 16 ps, and the 59 ps in the
       path is the derate on the tree between the reference pin and the register, so their clock
       taps were left as built.
     - grade-top-1, every render and compute port path's slack and its register's clock arrival
       against the reference after the tree; grade-top-2 and grade-top-4; sign-off of
       ``tlt_top_1250`` (grade-top-4: +9.1 ps setup at SS on the compute inputs; grade-top-5 in
       release-7: -2.5 ps; grade-top-6, grade-top-4's route with one clock gate copy resized:
       +8.8 ps, SIGNOFF PASS, recorded), flat timing +7.1 ps
   * - GR-2
     - The plan's gap came from slacks before the 1.1 ECO, about half the real -37 ps at the top and
       -43 ps flat, and its SLVT headroom from the hierarchy's 6.1%, while the top's own cells stand
       at 24.2%.
     - serious
     - The gap is restated from the ECO's figures and SLVT comes last. The routed top's SLVT cells
       with time to spare go back to LVT by a threshold stage.
     - grade-top-2 and grade-top-4 (the top's own cells from 34.4% to 8.6% SLVT), flat timing of
       the grade (``make GRADE=1250 flat-timing``) and its worst paths
       (``runs/grade_worst_paths.txt``)
   * - GR-3
     - Sign-off derates the typical-only SRAM by 10% (240 ps clock to output), while the kit's cells
       are 24% slower at SS than at TT, which puts the macro near 271 ps, more than the grade's
       margin.
     - serious
     - The grade's constraints for the layout derate the macro's late arcs by 1.24, and the figures
       stay estimates.
     - grade-bank-1, ``make GRADE=1250 sram-paths``: the read cycle keeps +139.8 ps at 10% and
       +109.3 ps at 24%, the macro input paths +67.9 ps at both
   * - GR-4
     - The routed bank is at 53.2% of its fixed outline, and only the die area was checked. The grade
       could drift from the 54% target.
     - moderate
     - The grade's bank stays at 54% within one point, checked on the routed layout by the floorplan
       script.
     - ``make GRADE=1250 check-floorplan``: 53.7% routed (sign-off 53.98%);
       ``make GRADE=1250 check-floorplan-full-bank`` fails on a copy at 55.5%
   * - RF-1
     - A read of ID is taken by the ``gpu_clk`` side, and ``gpu_rst_n`` falls about five cycles later
       while the acknowledge crosses. The reset clears the read data register, the ``cfg_clk`` side
       has already caught the acknowledge, and ``cfg_ack`` rises with ``cfg_rdata`` at 0.
     - serious
     - The read data has no reset. After a ``gpu_clk`` reset the register side makes no access for 15
       cycles, longer than the ``cfg_clk`` side can still capture a cleared acknowledge, so the read
       data never changes while it can be captured.
     - ``+test=reset_gpu`` at 909 and 800 ps, its last part: the reset swept over 4 to 22 cycles after ``cfg_req``
       at five ``cfg_clk`` phases, for ID and for GEOMETRY
   * - RF-2
     - ``cfg_rst_n`` falls just before the edge that raises the request level and loads the request
       words. The asserted reset reaches the level and the words over untimed paths, so the level can
       rise while some words keep the previous request's bits, and a SWITCH write is made with
       GEOMETRY data.
     - serious
     - Each side of the register port registers its synchronized reset once more and takes the reset
       and load terms of every crossing register from that register alone.
     - ``make reset-paths``, a structural check that no crossing register sees a reset
       synchronizer's output through logic; ``make reset-paths-selftest`` fails it on two patched
       copies of the RTL
   * - RF-3
     - Partial render writes to new rows of one bank and conflict-free loads of both slots are offered
       every cycle, and a SWITCH write arrives. Seven such writes in flight cost three bank cycles each,
       and the switch took up to 306 cycles against 300.
     - serious
     - The flush rises with the port hold, and the banks write back each filled row while they drain,
       so the separate flush step is gone. The hold falls and rises at the edges that start and end
       the switch, and the transposers start once every pass has reached its bank.
     - ``+test=workload`` at 909 and 800 ps, its last part: 32 switches, at most 295 and 298 cycles
       in Verilator
   * - RF-4
     - A read of ID is raised and ``cfg_rst_n`` falls while its acknowledge crosses back, or after
       ``cfg_ack`` rose with ``cfg_req`` still held. The acknowledge took the registered reset, so
       ``cfg_ack`` rose or stayed high at the first ``cfg_clk`` edge of the reset.
     - moderate
     - ``cfg_ack`` and ``cfg_rdata`` are cleared by the synchronized reset at its first edge. The
       handshake keeps its own acknowledge on the registered reset, and ``cfg_ack`` copies it.
     - ``+test=reset_cfg``, its last part: 70 resets over a read of ID at seven ``cfg_clk`` cycles
       and five ``gpu_clk`` phases, half with ``cfg_req`` held, ``cfg_ack`` checked at every edge of
       the reset; ``make reset-paths``
   * - RF-5
     - A read of ID completes at edge C4, and ``cfg_rst_n`` falls a few tens of picoseconds before it.
       The synchronized reset reaches the flop of ``cfg_ack`` and the 32 of ``cfg_rdata`` by untimed
       paths, so at C4 ``cfg_ack`` can rise while some bits of the word are cleared, and a requester
       outside the reset takes another value. ``cmp_rvalid`` and the lanes, tag and data of a beat
       could split the same way under ``gpu_rst_n``.
     - moderate
     - Of each group of output registers that a requester takes together, only ``cfg_ack`` or
       ``cmp_rvalid`` sees the synchronized reset. ``cfg_rdata`` loads and clears on the registered
       reset, and the beat's lanes, tag and data have no reset and follow the pass delay line.
     - ``make reset-paths``, which fails a group with more than one such bit (33 and 535 before the
       mend), and its bad input in ``make reset-paths-selftest``; RTL simulation gives every flop
       the same reset and cannot show the split

DR-1's run was first asked to check a latency of 6 on every beat. With the port bubbles of DR-14 a load
accepted in the cycle before the ready drops can return at 7, so the testbench checks the bound of 7
on every load inside it, and 6 on loads that can meet no free cycle.
