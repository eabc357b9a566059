Top synthesis with the partitions as cells
==========================================

Run: ``make kve_top-synth`` with the partitions named in ``SYNTH_BLACKBOXES`` and their RTL among
the top's source files.

Elaboration stopped::

    ERROR: Module `kve_merge' referenced in module `kve_top' in cell `u_merge' does not have a
    parameter named 'DEPTH'.

``DEPTH`` is a local parameter inside a generate block of ``kve_merge``. Read as a black box from
its RTL, the module keeps the parameters of its generate blocks, and the Liberty cell of merge's
abstract, which is the cell that the top links to, has none. A first attempt without the RTL of
the partitions' SRAM wrappers' macros failed earlier on ``unknown module 'fakeram_256x128'``,
because the front end parses every file, the partitions' submodules included.

Fix: the top's source list leaves out ``kve_bank.sv`` and ``kve_merge.sv``, so that both
partitions come only from their abstracts' Liberty, and the Liberty of the partitions' macros is
read as well, for the submodules that the front end still parses. Synthesis then completed and
the top was placed (see the top's placement record).
