Run trim-route-7: M6 held back over the SRAM pin edges overflows the trimmed revision's global route
======================================================================================================

Diagnosis of ``trim-droute-2``, read on its database: the 30 violations
left after 20 iterations lie on M6 within 3.5 um of bank 3's deadline SRAM
pin edge (x 192.7 to 196.3 um, the macro spanning x 179.4 to 196.1 um and y
31.3 to 73.3 um, pins facing east on M4). No supply strap or via there
differs from the base. The picture ``runs/trim-droute-2-hotspot.png``
(x 184 to 206 um, y 38 to 60 um, M4 to M6 without M1 to M3; the macro
on the left, the channel on the right) shows M6 over the macro filled
nearly track for track by east-west routes, and near the pin edge the M5
jogs down to the M4 pins cutting those tracks. The counts of M6 guides
crossing a 1 um column there per 6 um of the row's height rose from 53 to
72 after global routing to 45 to 99 after the repairs on global routes; in
the base, at the same column, from 37 to 45 to 37 to 62. About 82 of the 94
M6 tracks in 6 um are free of supply straps.

Two explanations were tried:

1. The repair session's incremental route had none of the global router's
   layer adjustments, which are settings of a session. The repairs were run
   again on ``trim-route-6`` with the same adjustments set (a copy of
   ``grepair.tcl``, 4 threads, in a scratch folder): setup -21.79 ps,
   hold +5.00 ps and the same guide counts, to the digit. Not the cause;
   the change was dropped. The rise in the counts appears in the base too
   and may come from how the saved guides are drawn around each route, not
   from more routes.
2. Half of M6 held back over each bank SRAM's pin edge (a column from 4 um
   inside the pin edge to 1 um outside it, over the macro's height, 16
   columns) in ``groute.tcl`` for the trimmed revision only, run by ``make``
   from the tree stage of ``trim-place-4`` at 8 threads, 16:15 to 17:32.

The tool's lines of the second:

.. code-block:: text

   flow: M6 holds back half of its tracks over 16 SRAM pin edges
   [INFO GRT-0102] Start extra iteration 50/50
   M4              1047558        639866           61.08%             2 /  0 / 29
   M6               903126        405296           44.88%             2 /  1 / 167
   M7               556719        105847           19.01%             1 /  2 / 255
   Total          4797820       2414552           50.33%             7 /  3 / 454
   [ERROR GRT-0116] Global routing finished with congestion.

Every east-west route over the SRAM row crosses each of the 16 columns, so
holding back M6 there moved routes into the bands above and below the row,
which had no room either: 454 overflows after 50 extra iterations, where
``trim-route-6`` ended at none after 20. The change was reverted; the trimmed
revision's database of ``trim-route-6`` stands. The region adjustment is
kept in this record's text only.

``trim-route-8`` held back 30% of M6 instead of half over the same 16
columns (the rest of M6 holds back 20%), in a scratch folder from the
same tree stage, 18:06 to 19:18:

.. code-block:: text

   M4             1047558        625845           59.74%             2 /  0 / 30
   M6              908613        412473           45.40%             3 /  1 / 203
   M7              556719        106138           19.06%             1 /  2 / 269
   Total          4803307       2378954           49.53%             7 /  3 / 505
   [ERROR GRT-0116] Global routing finished with congestion.

The milder setting left more overflow than the stronger one, and most of it
on M7, which neither setting touches, so the overflow does not follow the
capacity taken from the columns in any simple way; the region adjustments
were not pursued further.

Next: the detailed router stopped at its 20-iteration limit while its count
was still falling (58, 40, 33, 32, 30), and its later repair modes, which
cut make-2's ECO route from 163 to 57 violations after iteration 50, never
ran. ``trim-droute-3`` continued the route of ``trim-droute-2`` on its
database, in a session of its own, with the router's whole schedule (no
``-droute_end_iter``), 17:49 to 18:08:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0267] cpu time = 00:40:43, elapsed time = 00:05:45, memory = 19624.73 (MB), peak = 20822.64 (MB)

The router starts its schedule again from the first iteration, and each
iteration walks the whole die, 5 min 45 s with 30 violations left, so the
later repair modes (after iteration 50) lay about five hours away. It was
stopped after two iterations without change.
