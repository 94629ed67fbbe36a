Runs eco-6 and eco-7: the routed ECO on droute-3 (stopped)
============================================================

Both runs took the routed database of droute-3 (the layout that signoff-2
judged) into ``flow/scripts/eco.tcl`` by hand, in a folder of their own at 8
threads. Before any change the stage's own extraction gives setup -3.8 ps
and hold -6.3 ps (signoff-2: -3.8 ps and -4.3 ps), and 786 pins over their
slew limit, the same count with ``scan_en`` held at 0 or free.

eco-6 (the script as later committed in 9e59f47, less the guide step below)
----------------------------------------------------------------------------

The first try took out only the plain fill cells, to keep the decaps where
the detailed route had been drawn around them. The repairs worked on the
extracted parasitics:

.. code-block:: text

   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0038] Inserted 33 buffers in 42 nets.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 98 hold buffers.
   Total Placement Failures:        131
   [ERROR DPL-0036] Detailed placement failed.

None of the 131 new cells could be legalized: the plain fill cells hold the
gaps of one or two sites that the decaps left, where no buffer fits. The
second try took out all 176,473 fill and decap cells; all 133 new and
resized cells were then legal and 267 nets lost their wires. Its detailed
route assigned tracks to 539,952 vertical and 401,081 horizontal wires, and
stood at 0 violations at 20% of its first iteration and at 1,563,919 at
30%; it was stopped there.

The track count showed that the router was routing every net again: the
database keeps every net's guides from the first global route, and the
router routes each net that has guides.

eco-7 (9e59f47)
---------------

The stage takes the guides off every net that keeps its wires before the
detailed route:

.. code-block:: text

   flow: 133 new, resized or moved cells; 267 nets routed again
   flow: guides taken off 111222 nets that keep their wires
   [INFO DRT-0184] Done with 2992 vertical wires in 18 frboxes and 2916 horizontal wires in 4 frboxes.
   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 1563853 violations.
   elapsed time = 00:05:14, memory = 26641.89 (MB).

Track assignment now took only the changed nets' 5,908 wires, but the count
of violations at 30% of the first iteration stayed within 66 of eco-6's. So
the count does not depend on which nets are routed again: it appears in one
part of the die when the router reaches it, whether it routes 267 nets or
all of them. This is read from the two counts, not from the violations
themselves. The
violations' rules were not read: the router writes its report only at the
end, and the run was stopped at 30%, since at that count it would not have
converged within the session. What differs from droute-3's database at that
point is that every fill and decap cell is out, 131 cells are new and two
resized; which of these the router objects to is not known.

So the routed ECO has still no routed result, and the base revision's
layout stays that of droute-3. The stage is not in the finishing path
(``make finish`` takes ``7_droute.odb``).
