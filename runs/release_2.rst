release-2: every level rebuilt from a clean checkout, own checks included
========================================================================

``make signoff`` with ``SIGNOFF_JOBS=4`` on a clean checkout of commit 7781b63, in a folder of its
own with an empty ``build/`` and an empty HOME. It repeats release-1 after the fix of 61e82de, which
writes the bank's views right after its ECO, before the top is synthesized.

* Both layouts came out equal to bank-route-3 and top-route-3 (the bank's final DEF bit for bit, the
  top with the same slacks, cells and markers).
* Sign-off of the bank was SIGNOFF OPEN on its mutants (24 of 30, the bench of that commit) and of
  the top SIGNOFF OPEN on its level check, with the figures of the recorded runs: setup +104.6 ps
  and hold +0.7 ps in the bank, setup +61.0 ps and hold +4.9 ps at the top.
* Every own check ran and passed: the floorplan check of both levels, scan shift through every chain
  of both routed netlists, the four-state reset check (145 gpu_clk and 29 cfg_clk samples, no
  unknown control output), the SLVT share, the bump sources, every self-test on its bad inputs, and
  the flat timing of the hierarchy (setup +61.0 ps at SS, hold +2.2 ps at FF, insertion 499.5 ps,
  skew 48.6 ps). The script ended with no failed step.

The scan check, which had stopped in release-1 on the ordering fault, passed. The run predates the
bank's own testbench and the top's layout of top-route-4 (release-3).
