Runs eco-8 and eco-9: the routed ECO, extracted in a session of its own
=========================================================================

Why eco-6 and eco-7 met 1.56 million violations
-----------------------------------------------

Both earlier ECO runs (``runs/eco-7.rst``) extracted the routed database in
the session that later routed the changed nets, and both routers met about
1.56 million violations at 30% of their first iteration, whether they routed
every net or 267. The markers in the eco-7 log are a few nanometres wide at
wire ends on M2 and M3 of untouched nets (``_015438_``, ``_014293_``).

A scratch script read droute-3's routed database, wrote its DEF, ran
``extract_parasitics`` and wrote the DEF again in the same session:

.. code-block:: text

   DEF before extraction: 2,434,085 lines with NEW, 196,114 RECT patches
   DEF after extraction:    310,132 lines with NEW,     613 RECT patches
   vias by type: equal in both (696,623 VIA23, 343,592 VIA12, ...)

Extraction reorders each net's wire into paths, and in that order the
detailed router's patch rectangles (its metal added for minimum area and
step) are gone; the vias and segments stay. A detailed route in that
session sees every missing patch as a violation. The finishing stage and the
hand-off views never route after extracting, and the view script writes
only the SPEF, timing models and abstract after it, so no layout of the
project was written from a reordered database.

``flow/scripts/extract.tcl`` (commit 90d71b7) now writes the SPEF of a routed
database in an OpenROAD session of its own; ``eco.tcl`` reads that SPEF for
both corners, and extracts its own result the same way after writing
``8_eco.odb``.

eco-8 (droute-4) and eco-9 (droute-5)
-------------------------------------

``eco.tcl`` of 90d71b7 on the routed databases of droute-4 (6 threads) and
droute-5 (4 threads), side by side, from copies of the scripts:

.. code-block:: text

   eco-8  flow: routed setup slack -10.2 ps, hold slack -1.2 ps
          flow: 126 pins over their slew limit with scan_en free
          [INFO RSZ-0038] Inserted 6 buffers in 22 nets.
          [INFO RSZ-0094] Found 11 endpoints with setup violations.
          [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
          [INFO RSZ-0032] Inserted 85 hold buffers.
          flow: 93 new, resized or moved cells; 190 nets routed again
              Completing 30% with 119 violations.
              Completing 70% with 232 violations.
   eco-9  flow: routed setup slack -27.6 ps, hold slack -16.9 ps
          flow: 239 pins over their slew limit with scan_en free
          [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
          [INFO RSZ-0032] Inserted 94 hold buffers.
          flow: 110 new, resized or moved cells; 222 nets routed again
              Completing 30% with 232 violations.

eco-9 went on alone and stopped with an error in its third iteration,
after 1 h 37 min at 4 threads and 23.9 GB at peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 823.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 43.      (iteration 1)
       Completing 70% with 31 violations.            (iteration 2)
   [ERROR DRT-1231] Pin g_bank\[5\].u_port.link_other\[1\]$_DFF_P_/SI does not have access point

The pin belongs to a flop that the ECO did not change, on a net that kept
its wire. The remedy that ``signoff help closing`` (asap7, at 20,000 cells and more)
gives for this error is to take that net's wire off too and route again; it has not been tried, so
no ECO has yet written a routed database.

The routed slack that eco-8 reads from its own extraction equals
signoff-4's (-10.2 and -1.2 ps). The detailed route now meets 119 to 232
violations in its first iteration where eco-6 and eco-7 met 1.56 million.

eco-8 was killed by the kernel's out-of-memory handler at 70% of its first
iteration (22.9 GB, after 46 minutes): the two ECO routes, each holding the
whole design like a full detailed route (about 23 GB), and a CI run did not
fit in the machine's 47 GB together. That was a scheduling error; the
limit is one detailed route, ECO or not, at a time.

On droute-4 the setup repair found only one cell to change for the 11
endpoints of conn_q[2]: the miss is 87.5 ps of clock skew against the path,
not a slow cell, and an ECO that sizes cells does not reach it.
