First synthesis at every level
==============================

Each level was synthesized alone at SS with its own constraints (``make synth``), on the RTL of commit
657d31d (bank), of the request partition's working copy a few minutes before commit 25c4735, and of
commit fc9f727 (top), with ``SLOTS`` at 8. The cell counts come from
``scripts/count_cells.py``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - SLVT
     - planned cells
   * - ``lsu_bank``
     - 11,870 (and 10 SRAMs)
     - 3,163
     - 0.6%
     - 18,000
   * - ``lsu_req``
     - 35,089
     - 7,810
     - 3.9%
     - 22,000
   * - ``hudson_lsu`` own
     - 4,867
     - 1,514
     - 0.2%
     - 10,000
   * - all levels, four banks
     - 87,436
     -
     -
     - 104,000

The request partition is 60% over its plan. Its lanes hold 32 full requests (3,680 flops) and its 38
compare units take about 10,700 cells, against a plan that counted neither at this size. It stays inside the
locked ceiling of 44,000 cells. The bank is a third under its plan, because its logic is mostly the mirror
and the pipeline registers.

``SLOTS`` stays at 8. The synthesized total (87,436) is 16% under the 104,000 of the requirements, and the
placed total after run 03 (119,602 with four banks) is 15% over it, because the top's long wires
take about 14,000 repair buffers. At 6 slots the request partition shrinks by about 3,300 cells and each bank
by about 500; at 12 slots the request partition alone reaches 47,700, over its locked ceiling, and the slot
bus (2,148 bits) no longer fits the M7 tracks over a bank. 8 keeps the plan's bus crossing unchanged.
