Run synth-banks: cell count against the bank count
==================================================

Yosys ``synth -flatten`` of the RTL of commit 34fd66b with ``chparam -set
NUM_BANKS N``, generic gates without technology mapping. The ASAP7 mapping of
the flow gave 1.26 times the generic count at 8 banks (114,926 cells in run
place-3).

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - generic cells
     - estimate after mapping
     - SRAMs
   * - 4
     - 52,250
     - about 66,000
     - 10
   * - 5
     - 62,491
     - about 79,000
     - 12
   * - 6
     - 72,013
     - about 91,000
     - 14
   * - 7
     - 81,715
     - about 103,000
     - 16
   * - 8
     - 91,277
     - 114,926 (measured)
     - 18

No bank count reaches the planned 50,000 cells. Only 8 banks give the 18 SRAMs
and the 2,048 connections, so NUM_BANKS stays 8 and the cell count is an open
item. The largest units are the lanes (about 6,200 generic cells each against
3,500 planned), the bank queues (2,800 against 1,300), the bank ports and the
wheel's 2,048-bit pending set.
