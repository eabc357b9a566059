Bank from the frozen RTL
========================

Run 6: ``make BUILD=build/flow6 kve_bank-final kve_bank-views kve_bank-report`` with four
threads, on the RTL of the freeze commit d185cd1 and the flow of commit ba7de1b. The freeze
changed two things that the bank's sign-off had failed on in runs 4 and 5: the tile maxima are a
packed array, and every assertion waits for its reset before it judges a state. Then
``signoff run signoff/kve_bank.toml -D flow=build/flow6 --only lock,design,gatesim,equiv,rtl``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - worst setup slack, slow corner (ps)
     - +65.9
     - +56.7
   * - worst hold slack, slow / fast corner (ps)
     - not reported / -3.8
     - +24.0 / -4.3
   * - slew misses, slow corner
     - 0
     - 0
   * - detailed routing violations
     - 0
     - 0 (44 minutes)
   * - ``gatesim``
     - every run failed at 0 ns
     - 24 of 24 runs pass on the synthesized and the final netlist
   * - ``rtl``, registers differing or unmatched
     - 626 of 4,866
     - 114 of 5,314
   * - ``equiv``
     - pass
     - pass

The fast-corner hold miss is again on an SRAM data input
(``u_ingress/write_data[20]`` to ``u_key0/u_macro``), by 4.3 ps, after the flow's 15 ps margin at
global routing. The tile maxima no longer appear in the RTL comparison. The registers that remain
are ``res_data`` (64), ``u_score.partial_even`` (32), ``u_exponent.sum_term`` (8), a few of the
correction's factor and product registers, and ``u_score.slot``, whose two copies in the RTL have
one partner in the netlist::

    fail registers: 114 of 5314 registers' next states differ from the RTL: u_score.slot[0],
    res_data[0], res_data[10], res_data[11], res_data[12] and 109 more
    note: 3 registers of the RTL have no partner: u_score.slot[1][0], exp_result[13],
    u_score.slot[1][1]

The equivalence of the final netlist with the synthesized one passes, so these come from how
synthesis merged or renamed registers against the RTL, not from the layout. Not run on run 6:
the timing, layout, DRC and power groups of sign-off.
