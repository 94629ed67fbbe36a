Runs place-8 and place-9: the cells over the whole core, each bank's logic at its SRAMs
========================================================================================

The placed picture of ``place-7`` (``runs/place-7.png``) showed the cells
packed into a lens around the centre, with the ends and the corners of the
core nearly empty, and the floorplan check's new bank rule (each bank's lane
and port registers centred on their own SRAM pair, 80% of them within half a
tile) failed on it ten times: the lanes and ports of banks 0 and 7 sat about
25 um toward the centre. The placer's target density was a fixed 0.60 while
the cells fill only 39% of the rows.

``place-8`` (clock-gated RTL of 27e1cfd, 8 threads) set the target density
from the cells' share of the rows plus 10 points (0.493) and gave every tied
pin its own tie cell. The cells spread over the whole core, and 15 of the 16
bank units passed. The port of bank 7 sat 12 um west of its tile, across its
own deadline SRAM from the channel, drawn toward the wheel by its buses; the
quick placement of CI put it 3.7 um west and failed the check.

``place-9`` (RTL of the second freeze, 0f10588, scripts of 86d0e5b) also
places the 1,016 SRAM read-data flops (64 read-word bits of each bank port,
63 RTT-word bits of each lane) in the row of their SRAM output pin, just past
the keep-out on the pin side, before global placement, as the plan registers
each SRAM output beside its macro.

.. code-block:: text

   flow: 1016 SRAM read registers placed beside their pins
   flow: cells fill 39.2% of the rows, placement density 0.492
   worst slack max 21.13
   flow: 103157 cells, 19900 scan flops, 5.1% SLVT
   check_floorplan: bank 0 u_port, 368 registers centred at 37.5 um, tile 12.2 to 67.9 um, 99% within half a tile
   check_floorplan: bank 7 u_port, 368 registers centred at 445.1 um, tile 432.4 to 488.1 um, 98% within half a tile
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - run
     - density
     - WNS at SS
     - cells
     - bank rule misses
     - netlist
   * - place-7
     - 0.60
     - +30.0 ps
     - 98,809
     - 10
     - first freeze, gates from synthesis
   * - place-8
     - 0.493
     - -4.1 ps
     - 102,554
     - 1
     - RTL clock gates
   * - place-9
     - 0.492
     - +21.1 ps
     - 103,157
     - 0
     - second freeze

``runs/place.png`` is the placed design of place-9. The slack is from wires
estimated on placement with ideal clocks.
