Run router-memory-1: the detailed router's memory does not follow its thread count
===================================================================================

Question: the detailed router takes 20 to 23 GB a route on either revision
(droute and routed ECO stages at 8 threads), so two routes cannot run side
by side on the machine's 47 GB. Would fewer threads each let two run at once?

Run: the same route as ``trim-reroute-1`` (``eco_route.tcl`` of 1737389 with
``FLOW_ECO_WIRES=changed`` on ``trim-droute-2``'s database, its 38 nets of
violations listed), at 4 threads instead of 8, in a scratch folder beside the
global route of ``trim-route-9``, 23:04 to 23:18, stopped in the router's
first iteration. The router's own progress lines, against the same points of
``trim-reroute-1`` at 8 threads:

.. code-block:: text

   4 threads (router-memory-1)                  8 threads (trim-reroute-1)
   before the first iteration   2869 MB         2805 MB
   Completing 10%               9125 MB         9590 MB
   Completing 20%              16706 MB        17185 MB
   Completing 30%              19437 MB        19894 MB

At both thread counts the memory grows by about 7 GB for each tenth of the
die in the first fifth of the first iteration and then levels off near
20 GB, whether 38 nets are routed (these runs) or every net (the
detailed-route stage: 19.7 GB at its end, 22.9 GB peak, ``trim-droute-2``).
So neither the thread count nor the number of routed nets drives it; what
does was not found. Two routes at 4 threads each would need about 40 GB
together, too close to the machine's 47 GB beside anything else, so routes
stay one at a time.
