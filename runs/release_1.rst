release-1: every level rebuilt from a clean checkout
====================================================

``make signoff`` with ``SIGNOFF_JOBS=4`` on a clean checkout of commit cdb4694, in a folder of its
own with an empty ``build/`` and an empty HOME. It rebuilt both levels from synthesis to GDS, the
bank's ECO included, and ran sign-off and the own checks.

* Both layouts came out equal to bank-route-3 and top-route-3: the same final slacks, cell counts,
  threshold shares and router markers in the flow's summaries, at six layout threads.
* Sign-off of the bank passed 25 checks and of the top 27, with the same figures as the recorded
  runs. Each run failed only its record check, since that commit had no recorded row in
  ``runs/signoff.csv`` yet, and left open what the recorded runs leave open (the bank's mutants, the
  top's level check).
* The floorplan check passed, and the flat timing of the hierarchy passed with the figures of
  top-route-3 (setup +61.0 ps at SS, hold +2.2 ps at FF, insertion 499.5 ps, skew 48.6 ps).
* The scan check stopped: the top had been synthesized against the bank's views from before the
  ECO, and the own checks' make call saw the views changed, synthesized and placed the top anew, and
  left a chain list newer than the routed netlist, which the check refuses. ``make signoff`` now
  writes the bank's views right after the ECO (commit 61e82de). The rebuild has not been run again
  since that change, and the reset, SLVT and bump checks of that run did not run after the stop.
