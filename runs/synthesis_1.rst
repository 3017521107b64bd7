synthesis-1: first synthesis and the transpose-buffer count
===========================================================

Commit 94edc07 for the bank (6310940 for the top), ``tools/synth.tcl`` at the SS corner with the
functional constraints, LVT and SLVT cells, kept registers, four threads. The bank was built with each
allowed number of transpose buffers.

=============  ========  ======  ==============  ===============================
NUM_BUFFERS    cells     flops   area (um2)      transposer, sw_start to sw_idle
=============  ========  ======  ==============  ===============================
1              18,452    5,536   5,740           274 cycles
2              21,720    7,585   6,494           258 cycles
3              24,197    9,637   7,208           258 cycles
=============  ========  ======  ==============  ===============================

Two buffers come nearest the estimate of 21,000 cells a bank, so ``NUM_BUFFERS`` defaults to 2 and the
switch bound is 300 cycles; a third buffer gains nothing, since two already keep the SRAM port busy
every cycle. The bank met 909 ps by the synthesis estimate, with its latest path from the compute input
register through the store crossbar to the SRAM write data (+45 ps at ideal clocks).

The top alone, with the bank as a black box, gave 21,846 cells and 5,647 registers, against an
estimate of 18,000 (ceiling 36,000); with the later RTL changes it stands at 23,655 cells. The skid
entries of the two ports, the issue stage and the remap stage are the largest parts. The testbench's
workload measures 282 switch cycles with two buffers.
