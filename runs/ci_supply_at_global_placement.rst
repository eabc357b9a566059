Unconnected supplies after timing-driven global placement
=========================================================

Run: ``make ci-flow`` on a bring-up netlist of the bank (the bank's ports, its six SRAMs, port
registers and a small multiply-accumulate datapath), before the bank's RTL elaborated. The netlist
served only to bring up the flow and is not part of the project.

The first CI check of the globally placed database failed on supplies in all three modes, with
3,058 misses of this kind::

    supply pin input421/VDD is not connected to a POWER net
    supply pin input421/VSS is not connected to a GROUND net

The pins belong to the port buffers and repair buffers that timing-driven global placement
inserts (``keep resizer changes``) after the power grid has been built. ORFS connects them to the
supplies only in a later stage, so a database saved at global placement holds cells without
supply. The check also ran ``check_power_grid`` in its full form, which stopped with::

    [WARNING PSM-0039] Unconnected instance _12170_/VDD at location (28.861um, 91.873um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

because no cell sits on its row before legalization.

Fix: the hook after global placement (``flow/scripts/post_global_place.tcl``) runs
``global_connect`` after stitching the scan chains, and the check runs ``check_power_grid
-floorplanning``, which judges the grid's own shapes. Cell pins are judged by their net.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - supply pins not on a supply net
     - 3,058
     - 0
   * - grid pieces (VDD, VSS)
     - PSM-0069 on both
     - connected
   * - ``make ci-flow``
     - exit 1
     - exit 0

Not checked here: whether every cell reaches a rail, which ``check_power_grid`` judges after
detailed placement.
