Early sign-off of the placed levels
===================================

Runs: ``signoff run signoff/LEVEL.toml --early build/flow/LEVEL/results/3_place.odb`` on the
placed databases of run 3, and the same with a copy of each configuration that adds the port
entries below. The copies were kept in the build folder and are not part of the project.

Bank and merge
--------------

With the configurations as committed, the bank failed ``sdc``::

    fail input_delay/func: ctl_in_keys[0], ctl_in_keys[10], ctl_in_keys[11] and 439 more: no
    [[timing.port]] gives input_ns (the SDC has [0, 0.706] ns as written at SS)
    fail driver/func: clk, ctl_in_keys[0], ctl_in_keys[10] and 585 more: driven by
    BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The partition budgets of the flow document have no ``[[timing.port]]`` entry. With entries for
``kv_*`` (650 ps), ``scan_*`` in shift mode (6 ns) and ``*`` (706 ps), each with the driver
``BUFx2_ASAP7_75t_R`` and 4 fF, both partitions gave SIGNOFF PARTIAL: lock, placement (taps),
exceptions, constrained and sdc passed.

Top
---

The first top run stopped before any timing check::

    error run: a macro's lib has no entry for TT, typical or typical

The partitions' abstracts had only slow and fast views. The abstract stage now writes a typical
view too. The next run showed three faults:

.. list-table::
   :header-rows: 1

   * - item
     - seen
     - cause and fix
   * - ``crossings/func``
     - ``clk to axi_clk: no bound on the paths to u_axi/keys_q[0][12]$_SDFFCE_PN0P_/SI``
     - The scan ports were all timed on ``clk``, and the last chain holds ``axi_clk`` flops. Its
       ends are now timed on ``axi_clk``. The item passed afterwards.
   * - ``sdc`` in shift mode
     - ``no [[timing.port]] gives input_ns`` for the functional ports
     - The locked port entries hold for func mode. Entries for ``rst_n`` (706 ps),
       ``axi_rst_n`` (1,411 ps), ``scan_*`` in func (706 ps) and shift (6 ns), the clock drivers,
       and ``*`` in shift mode (450 ps) made ``sdc`` pass.
   * - ``endpoints/func`` and ``endpoints/shift``
     - ``33 endpoints are unconstrained: u_bank1/ctl_in_keys[30] ...``
     - Open, in the RTL. A bank drives ``ctl_out_keys[39:30]`` and ``ctl_out_wake[3]`` as
       constants, because it shifts the fields of the banks east of it down and fills with
       zeros. The abstract has no arc to those outputs, so the inputs of banks 1 to 3 that they
       feed have no arrival. Rotating the fields instead of shifting in zeros keeps every output
       registered and removes the 33 endpoints.

Not run: every check that needs routing, parasitics or the benches.
