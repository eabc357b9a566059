Scan chain counts against the chain limit
=========================================

Runs: ``make kve_bank-place`` and ``make kve_merge-place``, then ``make kve_bank-check-floorplan``.

The floorplan stage counts the scan flops of each level and clock domain after the swap
(``reports/scan_flops.txt``), and the stitcher spreads them over the free ``scan_in`` ports. The
package sets 16 bank chains and 20 merge chains. The floorplan check then reported, for the bank::

    kve_bank: scan: 5860 flops in 16 chains, longest 367
      scan: chain from scan_in[0] holds 366 flops, limit 250

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - flops
     - chains at 240 a chain
     - chains in the package
     - longest stitched chain
   * - bank
     - first synthesis
     - 5,865
     - 25
     - 16
     - 367
   * - bank
     - with shorter stages and a smaller operand register
     - 5,300
     - 23
     - 16
     - 332
   * - merge
     - first synthesis
     - 10,069
     - 42
     - 20
     - 504
   * - top, own logic
     - first synthesis
     - 1,962 (``clk``), 109 (``axi_clk``)
     - 9 and 1
     - 9 and 1
     - 218

The bank and merge chain counts of the package are too small for the limit of 250. They need to
be at least 23 for the bank and 42 for merge at the current flop counts, which adds 4 times 7 plus
22 ports to ``scan_in`` and ``scan_out`` of the top. The floorplan check lists every chain over the
limit until then. The flop counts change with the RTL, and ``reports/scan_flops.txt`` of each run
gives the number of chains needed.
