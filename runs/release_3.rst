release-3: the final layouts rebuilt from a clean checkout
==========================================================

``make signoff`` with ``SIGNOFF_JOBS=4`` on a clean checkout of commit 17c41b7, in a folder of its
own with an empty ``build/`` and an empty HOME. That commit holds every source of top-route-4 and
bank-bench-1, and the sign-off figures of top-route-3.

* Both final DEFs came out bit for bit equal to those of bank-route-3 and top-route-4 (SHA-256
  3461def7... for the bank, ae50fc04... for the top).
* Sign-off of the bank passed 26 checks, with setup +104.6 ps, hold +0.7 ps, IR 0.43%, coverage
  100% of lines and branches and 26 of 30 and 20 of 20 mutants on its own bench. It failed its record
  check alone, since that commit's ``runs/signoff.csv`` still held the bank's figures from the top's
  bench (nine bench figures and 31.05 mW of power); the recorded run of eb1da11 renewed them.
* The top's sign-off was still running when this record was written. The 19 checks that had ended
  then had passed: size, design, structure, equiv, rtl, bench, coverage, gatesim (24 of 24), lvs,
  crossings, placement, grid, macros, mutants, power, electrical, parasitics, slack and corners. The
  rest (ir, routing, drc, the timing audit and the level and record checks) and the own checks are
  not reported. With the bank's run failing its record check, the top's level check of this rebuild
  cannot pass.
