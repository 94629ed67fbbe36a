Run workload-1: accepted rate by workload, at eight and four banks
==================================================================

The testbench's ``workload`` run on the tree of 22ec4e5 (RTL of ffe1a0f),
built with Verilator at eight banks (``build/wl8``) and by ``make bench4`` at
four, seeds 1 to 3. ``+pick`` chooses how events pick connections and
``+requests=N`` paces one file request in N events; without them the run is
the sign-off workload. Every run ended with ``BENCH PASS``.

.. list-table:: ``FIGURE ack_per_cycle``, seeds 1, 2 and 3
   :header-rows: 1

   * - workload
     - 8 banks
     - 4 banks
   * - default: banks in strict rotation, about one request in eight
     - 2.000, 2.000, 2.000
     - 1.274, 1.275, 1.287
   * - ``+pick=uniform +requests=32``
     - 1.992, 1.993, 1.992
     - 1.329, 1.325, 1.313
   * - ``+pick=uniform +requests=8``
     - 1.981, 1.980, 1.985
     - 1.151, 1.171, 1.153
   * - ``+pick=rotation +requests=8``
     - 2.000, 2.000, 2.000
     - 1.275, 1.269, 1.278

In the default workload both ports offer an event every cycle. Port 0 takes
the banks in turn (0, 1, 2 and so on) and port 1 runs half a rotation ahead;
each event picks an entry of its bank uniformly at random. The share of
events that file a request at the wheel was counted at the wheel's request
inputs (``fr_valid``) by a probe copy of the bench on the RTL of de65f60,
whose request path this run's RTL leaves unchanged: 0.128 to 0.134 per
accepted event at eight banks and 0.132 to 0.136 at four for the default,
0.031 to 0.034 with ``+requests=32`` and 0.125 to 0.132 with
``+requests=8``. The default's requests are mostly deadlines that move a
tick earlier, and include re-arms after reports.

With connections picked uniformly at random, a bank's queue now and then
receives more than its lane can take in a window, so at one request in eight
the rate falls below the pass line of 1.99, and at four banks even one
request in 32 gives about 1.33, against the 1.5 of the requirements.

8f0a1fe, whose lanes are again those of the RTL before the mend, gives the
same default figure at four banks for seed 1 (1.274, ``make bench4``).
