Reference model
===============

The reference model computes, bit for bit, what Kangasala-KVE shows at its ports for a sequence of
decode steps from reset. It follows the sections from "Number formats" to "Step boundary and
eviction" of the *Kangasala-KVE specification* and the beat formats of *Kangasala-KVE interfaces*.
The arithmetic primitives (quantization, lane products, conversions, ``exp2diff``, ``recip``, the
statistics fold and the increment) come from ``model/numerics.py``, which the unit benches of the
arithmetic RTL check against. The step itself is in ``model/kve_model.py``, and
``model/gen_vectors.py`` writes the test vectors of the top-level testbench.

What is modelled
----------------

For each step the model takes the configuration registers, the slots named newest during the
step, the 32 BF16 query beats and each bank's FP8 key and value beats. It returns the 32 output
beats, the eviction list, the final maxima and reciprocal sums of the four heads, and all 2,048
score sums. The score sums, the recent window and the names that wait for a boundary are kept from
step to step until ``Engine.reset``.

The step is computed in the specification's order of operations. Scores and partial outputs are
exact integer sums of the lane products, converted once. Merge folds the four banks' statistics
and partial outputs tile by tile in the specification's sum order, starting from a maximum of -inf
and a sum and accumulators of +0. Every key of every tile below ``TILES`` receives an increment,
which is +0 for a masked key. The names of the step then clear their score sums and enter the
window in the order named, and the scan lists the 32 eligible slots with the lowest score sums,
ties to the lower slot. The window holds names, so a slot named twice takes two of its 64 entries.
A slot is eligible only below both its bank's frozen key count and ``32 * TILES``, so slots
beyond the step's tiles are never listed.

Cycle timing is not modelled. The model takes the names of a step as applied at that step's
boundary, which matches a testbench that writes them after the previous eviction list has been
emitted and before the step's increments end. Because no name arrives between a boundary and the
emission of its list, the rule that leaves such names out of a list is not modelled. Register
values are saturated as the AXI4-Lite registers do it.

The model checks that every exact score and value sum fits the signed 48-bit registers of the
datapath, and stops with an error otherwise.

Running
-------

.. code-block:: sh

   python3 model/gen_vectors.py --all
   python3 model/gen_vectors.py short masked
   python3 model/kve_model.py tests/cases/short --dump

``gen_vectors.py`` writes the named cases, or every case with ``--all``, into ``tests/cases/``
(``--output`` chooses another folder). For each step it prints a few figures that show what the
data exercises: saturated and zero query codes, the score range and the spread of scores within a
tile, masked keys, the share of probabilities that flush to zero or equal one, zero output
elements and nonzero increments.

``kve_model.py`` reads the inputs of a case folder, runs the model and compares its output beats
and eviction lists with the folder's expected files. It prints the same figures, and with
``--dump`` also the normalization values, each list with its score sums and every score sum. It
exits with 1 on any mismatch.

Vector format
-------------

Each case is a folder of ``$readmemh`` files, one value per line in hexadecimal without a prefix.
The first line of every file is a comment that names the generator, the case and its seed. Steps
follow each other in every file.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - file
     - lines
     - content
   * - ``meta.hex``
     - 1
     - number of steps ``S``, at most 4
   * - ``config.hex``
     - 8 per step
     - ``TILES``, ``KEYS0`` to ``KEYS3``, ``RECENT``, ``SCALE``, and the number of names of the
       step
   * - ``newest.hex``
     - the names of every step
     - slots named newest, in the order written. A case without names has a single 0.
   * - ``query.hex``
     - 32 per step
     - query beats as on ``query_data``, 64 digits
   * - ``kv0.hex`` to ``kv3.hex``
     - ``512 * TILES`` per step
     - ingress beats of bank ``N`` as on ``kvN_data``, 32 digits: keys of tile 0, values of
       tile 0, keys of tile 1 and so on
   * - ``out.hex``
     - 32 per step
     - expected output beats as on ``out_data``, 64 digits
   * - ``evict.hex``
     - 33 per step
     - the number of entries in the eviction list, then 32 slot numbers in list order, unused
       ones 0

The expected values hold when the testbench applies the inputs as follows. The configuration of
step ``s`` is written before the first query beat of step ``s``. The names of step ``s`` are
written after the eviction list of step ``s - 1`` has been emitted and well before the boundary
of step ``s``, so that they are applied at that boundary. Key and value beats of masked slots are
sent like all others. Their content must not change any result, and the generator fills them with
keys that would win every tile maximum and with values of the largest magnitudes.

Cases
-----

Seeds are fixed in the generator. Every case starts from reset.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - case
     - steps
     - content
   * - ``workload``
     - 2
     - ``TILES`` 16, every key present, ``RECENT`` 16, four names a step. Keys and queries are
       Gaussian, and about one key in 16 leans towards one head's query, so scores spread over
       several units of log2 and a few keys dominate. The slots named in a step get new keys
       and values in the next one.
   * - ``short``
     - 3
     - ``TILES`` 2, 64 keys a bank, random data of the same kind
   * - ``tiles1``
     - 4
     - ``TILES`` 1, ``RECENT`` 0 in steps 0 and 1 and 64 in steps 2 and 3, 10 to 24 names a
       step with repeats and slots that hold no key, so that the window wraps
   * - ``masked``
     - 3
     - ``TILES`` 3 and key counts that are not multiples of 32 and differ between banks (70, 33,
       0, 96), with whole bank tiles masked. Step 1 masks every key, so its output is zero and
       its list is empty.
   * - ``extremes``
     - 2
     - ``TILES`` 2. Zero and subnormal query elements, infinities, NaNs and large values that
       saturate to 448, equal keys and zero keys, key and value codes of 448 and 480, and a
       ``SCALE`` of 8 in step 1 that spreads scores so far that most probabilities flush to 0
   * - ``backtoback``
     - 4
     - ``TILES`` 3, 1, 2 and 3 with ``SCALE`` changed in step 2. Bank 0 keeps 96 keys while
       ``TILES`` is 1, so its slots 32 to 95 keep their score sums but are not eligible.
   * - ``ahead``
     - 2
     - ``TILES`` 2 and then 1, ``KEYS0`` to ``KEYS3`` 512 and no names. Both queries are sent
       before any tile, so that each step must keep its own ``TILES``.
   * - ``many_names``
     - 1
     - ``TILES`` 1, ``KEYS0`` to ``KEYS3`` 512, ``RECENT`` 64, ``SCALE`` 0x3E10 and 66 names
       before the step, more than merge's queue of waiting names holds
   * - ``carries``
     - 2
     - ``SCALE`` 1.0 and no names. Each head's query reads eight dims of its own, so every score
       is set apart. Step 0 has ``TILES`` 1 and ``KEYS0`` to ``KEYS3`` 20, 20, 2 and 0. Its scores
       give an increment whose rounding to FP32 carries across 16 ones, a correction whose factor
       and reciprocal have exponent fields 111 and 126, and a partial output of 2^8 - 2^-16 that
       merge scales by 1. Bank 1 repeats bank 0, so their slots tie in the list. Step 1 has
       ``TILES`` 2 and ``KEYS0`` to ``KEYS3`` 38, 4, 4 and 4, and a ninth dim read at 1/8 gives
       scores in units of 2^-12. It has a negative step maximum whose floor is inexact by less
       than 2^-10, a sum whose reciprocal needs a rare carry, bank factors that are not powers of
       two, a maximum that rises in tile 1, and pairs of slots whose sums tie. Chosen values turn
       a wrong rounding in merge's products, sums or reciprocal into a changed output element.
   * - ``reset_a``, ``reset_b``
     - 2 each
     - ``TILES`` 2 with different seeds, for the runs that reset in mid-traffic and start again
