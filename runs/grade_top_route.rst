grade-top-route: the grade top's global route overflow
======================================================

Commit d9bf9dd, from grade-top-4's netlist, each try in a build folder of its own at four threads
(``make GRADE=1250 build/tlt_top_1250/6_route.odb``, from the tree for the first try and from the
floorplan for the other two). The plan asks for a global route with no overflow.

grade-top-4's first global route had 3 gcell edges over by one track (M4 and M6), and after its
repairs 12 (M2 1, M4 5, M6 6). Eleven of the twelve lie 2 to 7 um above the spine's south edge, in
the low-density band that the compute port's wires cross, and one at 189 um, in the north band. The
compute bits arrive on M7 over the south banks and turn along M2, M4 and M6 to their registers, and
the repairs add the hold padding of the compute inputs next to those registers, which is where the
count grows. Detailed routing clears all of them with no marker.

Three changes were tried:

* A: the spine's buses had their M4 and M6 capacity cut by 0.2 for the global route. At 0.15, the
  first route had 2 overflows on M2 and the repaired one 7 (M2 2, M4 5), at +1.8 ps of setup after
  the routed repair.
* B: A with the edge bands at 8% density in place of 15%, so that fewer cells and pins take tracks
  in the band. The first route had none and the repaired one 1 (M4, in the south
  band), but placement pushed the compute
  logic away from its ports (-46.3 ps), and the repaired global route read -23.1 ps, so the stage
  stopped before detailed routing.
* C: A with the bands at 11%. The first route had none and the repaired one 1 (M2, in the north
  band), and the routed top read +0.3 ps of setup at SS against +11.5 ps for grade-top-4 at the
  same point.

=====  ==============  ==================  =======================================
Try    First route     After the repairs   Setup at SS after the routed repair
=====  ==============  ==================  =======================================
--     3               12                  +11.5 ps (grade-top-4)
A      2               7                   +1.8 ps
B      0               1                   -23.1 ps at global route, stopped
C      0               1                   +0.3 ps
=====  ==============  ==================  =======================================

None reached zero, and each that came near it spent the setup margin that the compute inputs need
for their hold padding. The grade keeps grade-top-4's settings, and its overflow stays listed in
``signoff/pending``.
