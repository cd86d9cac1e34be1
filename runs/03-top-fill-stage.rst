Top: fill stage per bank and scan enable period
===============================================

Two causes kept the top from closing at placement (run 02). ``scan_en`` was timed in one 1.111 ns cycle from
the far short edge to all four banks, although it only changes between 10 ns shift cycles, and the fill register
on the outer long edge drove bank 0's 128-bit share about 300 um in one cycle.

The layout mode of the top's constraints now times ``scan_en`` at the shift period (commit 7eb62c8), with its
reason in ``constraints/budgets.rst``. Sign-off's ``func`` and ``shift`` modes do not read that branch. A
register stage per bank for the fill command and share (``lsu_fill_stage``, commit 2968932) keeps the four banks
in step one cycle later, with bank 0's stage held in a region above ``u_req``. Each bank's load data is also
masked by its own ``res_valid`` before the OR, which took the OR of four valids off a 72-gate fan-out.

.. list-table::
   :header-rows: 1

   * - design
     - worst slack (ps)
     - TNS (ns)
     - worst path
   * - before (run 02)
     - -307.0
     - -7.27
     - ``scan_en`` to ``u_bank1``
   * - fill stages placed freely
     - -169.4
     - -2.93
     - ``u_bank3/ok_out`` to ``u_bank1/ok_in``
   * - bank 0's stage above ``u_req``, result mask
     - -64.6
     - -0.22
     - ``scan_en`` to ``u_bank1``

After these, the remaining paths were ``ok_out`` to ``ok_in`` of ``u_bank3``, whose repair buffers were
legalized up to 60 um away near the full notch corner. Over placement seeds 1 to 8 their slack ranged from -223
to +119 ps. A setup repair and a second legalization in the placement stage (commit 396a886) brought three
seeds to +113, +105 and +163 ps in trial runs with the ``scan_en`` exception. Every fill path has at least
+380 ps. Victim shares from ``u_bank0`` keep +52 to +210 ps and are to be watched after routing.
