Cause of the top's placement overflow
=====================================

Run: a global route of the placed top of run 3 (``results/3_place.odb``, RTL as of commit
083a3ff), M2 to M7 at the platform's adjustment of 0.25, with ``-allow_congestion`` and two
congestion iterations, so that it ends and writes its congestion report. It took 26 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1458436        252598           17.32%             7 /  0 / 72458
    M3             1804830        137801            7.64%             1 /  6 / 8584
    M4             1388148        197891           14.26%             9 /  1 / 25803
    M7              878975         23952            2.72%             0 /  2 / 116
    Total          7753572        742403            9.57%            22 / 19 / 116769

The usage is low on every layer, so the die is not short of tracks as a whole. The 16,842
congested cells of the report were sorted by where they lie:

.. list-table::
   :header-rows: 1

   * - region
     - congested cells
     - overflow
     - of it in cells without capacity
   * - over the banks, lowest 18 um
     - 6,703
     - 17,385
     - 17,385
   * - over the banks, above that
     - 8,611
     - 10,624
     - 10,620
   * - over merge
     - 544
     - 544
     - 544
   * - ring under the banks
     - 326
     - 1,649
     - 664
   * - channels between the banks
     - 654
     - 776
     - 5
   * - channel below merge
     - 4
     - 4
     - 4

Nearly all overflow lies over the partitions, in cells with a capacity of 0. The partitions'
views block M1 to M6 over the whole outline, so every wire that the router puts there is an
overflow. The nets that it puts there are mostly port buffer nets (30,876 entries), the
ingress buses ``kv0_data`` to ``kv3_data`` (9,538), ``out_data`` (6,026) and ``scan_out``
(1,300). Two parts of the floorplan send them across the banks:

* The banks sat flush with the core's south edge, so the ingress pins under them had no row
  nearby. The port buffers and, since commit a113d46, the top's ingress registers of each bank
  were placed in the channels beside the bank, and every ingress wire ran under the bank to
  reach them.
* The attention output pins took the lower half of the west edge, beside bank 0. The output bus
  from merge and the query bus both ran down the 10.8 um channel west of bank 0, which also
  carries the 256-bit broadcast into bank 0, and spilled over the bank.

Fix, in the top's floorplan scripts: the banks stand one channel (10.8 um) above the core's south
edge, so that the ingress registers and port buffers have rows right under the bank's ingress
pins, and the query and output pins take the upper and lower halves of the band above the banks
on the west edge. The channel under the banks is within the specification's 12 um, and the
stack still fits the 2:1 die.
