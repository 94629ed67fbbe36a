Run base-grepair-1: the base revision's repairs on global routes with the current script
========================================================================================

Question: ``grepair.tcl`` changed at 86d4c83, inside a block that only the
trimmed revision runs. Does the base revision's repair stage still write
the database that ``make-1`` wrote, so that ``make`` keeps the signed-off
layout's later stages?

Run: ``make grepair FLOW_REVISION=base FLOW_THREADS=4`` at d7e9a24 on the
build folder of ``make-3``, 2026-12-28 03:06 to 03:17. Only the repair
stage ran: its checksum file had changed with the script, and every earlier
stage's had not. The old ``6_groute.odb`` (``make-1``, 8 threads) was kept
aside and compared.

.. code-block:: text

   f2c4aa9ba70654d770c981dd7f49796f  build/flow/6_groute.odb   (this run)
   f2c4aa9ba70654d770c981dd7f49796f  6_groute.odb of make-1
   Elapsed (wall clock) time (h:mm:ss or m:ss): 10:57.82
   Maximum resident set size (kbytes): 5495716

The ``flow:`` lines of both logs are equal. The new database equals the old
byte for byte, so the detailed route's checksum file did not change, and a
following ``make finish FLOW_REVISION=base`` ran no stage (2 s).

Result: at d7e9a24 the base revision's build folder is what ``make finish``
writes from committed files; its final layout is ``eco-20``'s, signed off by
``signoff-11``. The repair stage took 11 min and 5.5 GB at 4 threads, so it
can run beside a route. The byte-for-byte match at 4 threads against
``make-1``'s 8 agrees with ``trim-make-1``, where the trimmed revision's
repairs also matched across thread counts.
