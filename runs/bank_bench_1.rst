bank-bench-1: the bank signs off with a testbench of its own
===========================================================

Commits 54a26d7, 6eedfdb and eb1da11, each with a full ``signoff run signoff/tlt_bank.toml`` on the
layout of bank-route-3, which ``make layout-bank-backend`` rebuilt at commit 8e01815 with the same
final DEF. The run of eb1da11 is the recorded one (``--record``).

The bank's recorded run had been open on mutants: 24 of 30 drawn mutants caught, 26 asked. The bank
was judged by the top's testbench alone, and none of the six survivors changed a port of the top.
Two of them do change what a bank does, and needed a test that can see it:

* The write-back of a store with a read-modify-write merges the SRAM's bytes with the pending row's.
  A mutant ORed the two, and the pending row's own write-back overwrote the result a cycle later.
  Only a reset between the two write-backs leaves it in the SRAM. The top's model now checks every
  byte after a gpu_clk reset against the values it has held since the last switch (SRAM contents
  are kept, only writes not yet in the SRAM may be lost), where it had forgotten every written row.
  A new case in ``+test=reset_gpu`` merges a one-byte store into a live pending row whose render
  data is the complement of the SRAM's, and resets one to three cycles after the store.
* The compute input register's reset. The top holds ``cmp_valid`` low from one edge before the
  bank's reset, so no top-level test can show it. At the bank's own ports, a pass offered in the
  last cycle of the reset took effect after it.

``tb/tlt_bank_tb.sv`` drives one bank from the bank partition's port contract, with a model of its
256 rows. Its nine runs take 0.6 s: transfers offered on every edge of a reset must have no effect;
resets in random traffic and in a live pending row must leave each byte at a value it has held;
loads by lane and word with the exact ``rsp_data`` cycle, stores with and without read-modify-write,
render writes with their retire edges, flush, and a full transpose. Each check fails on its own
``+fault=`` input (31 faults).

=====================================  ==================  ==================  ==================
Figure                                 top's bench         both benches        bank's own bench
                                       (bank-route-3)      (6eedfdb)           (eb1da11, recorded)
=====================================  ==================  ==================  ==================
mutants caught, all                    24 of 30            26 of 30            27 of 30
mutants caught, control logic          19 of 20            20 of 20            20 of 20
line and branch coverage of the bank   100%, 100%          100%, 100%          100%, 100%
gate-level runs                        24 of 24            24 of 24            18 of 18
bank verdict                           SIGNOFF OPEN        SIGNOFF PASS        SIGNOFF PASS
=====================================  ==================  ==================  ==================

With both benches, sign-off noted that the top's bench alone, the design's own bench then, catches
25 of 30, which is what binds at a release. The bank's design bench is therefore its own, and the
top's bench judges the banks in the top's sign-off. In the recorded run the prover also showed the
pending row's extra clock-gate enable to change nothing and drew another mutant, so 27 of 30 were
caught; where that proof stays undecided within its time, the count is 26. The bank's power
estimate follows the bench's activity: 35.86 mW on its own bench, 31.05 mW on the top's.

The survivors change no output of the bank. The read enable's reset value meets lane selects
that are at reset too, and no other logic reads the row then. The transposer's read request allowed
one index early never meets that state, since reads of a block finish before its writes start. The
extra enable of the pending row's clock gate reloads the data the row holds, and the extra macro
read for lane 10 is one that no lane selects.

One departure from the documents was found and is not judged by any test. The render table of
*Conch-TLT specification* (Render pipeline) gives the SRAM or the pending row at "4 on ... through the
render queue when busy", which reads as edge 4 for an idle bank; the bank always passes a write
through its queue, so its first SRAM cycle is edge 5. Data and ordering checks pass either way.
