Every level of both revisions signed off again on the current layouts
=====================================================================

This run repeats the full sign-off run of every level of both revisions. The base top had last passed
whole in run 20. Every level of both revisions was built again from the checkout at commit ad54804 on a new
machine, at the thread counts that ``flow/flow.mk`` pins, with version 1.6d of the sign-off command. The
runs were made one at a time with ``-j 4 --record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - ``lsu_bank-base``
     - ``SIGNOFF PASS lsu_bank-base: 27 passed``; setup +28.1 ps, hold +9.0 ps, 20.26 mW
     - 25 min
   * - ``lsu_req-base``
     - ``SIGNOFF PASS lsu_req-base: 26 passed``; setup +1.9 ps, hold +6.7 ps, 6.80 mW
     - 42 min
   * - ``hudson_lsu-base``
     - ``SIGNOFF PASS hudson_lsu-base: 29 passed``, with ``levels`` reading both partitions' runs above:
       setup +72.6 ps, hold +11.5 ps, 92.71 mW; the DRC deck read 174 of the die's 868 windows; the
       mutants' one survivor is the condition at ``rtl/lsu_lanes.sv`` line 533
     - 55 min

Each run wrote its figures to ``signoff.csv`` (17 and 18 figures a level), and none of the rows changed:
the figures are those of run 20. The top's run took 11.5 GB at most.

On the same build, the ECO revision's own checks gave the figures of run 22: ``eco_count: PASS`` (ECO A 73,
ECO B 194 cells, no base cell moved, resized or removed), ``Verdict: EQUIVALENT``, ``SCAN SHIFT PASS: 104
chains, 19120 bits``, ``RESET CHECK PASS`` for ``lsu_req`` and ``hudson_lsu``, and flat timing with setup
+21.7 ps, hold +6.2 ps and release loop +21.7 ps.

The ECO revision's three full runs followed, one at a time, with the same options:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - ``lsu_bank-eco``
     - ``SIGNOFF PASS lsu_bank-eco: 28 passed``; the figures of run 22
     - 34 min
   * - ``lsu_req-eco``
     - ``SIGNOFF PASS lsu_req-eco: 28 passed``, with ``frozen``; the figures of run 22, with the base's two
       surviving mutants
     - 39 min
   * - ``hudson_lsu-eco``
     - ``SIGNOFF PASS hudson_lsu-eco: 30 passed``, with ``frozen`` and ``levels`` reading both partitions'
       revision runs above; the figures of run 22
     - 60 min

None of their rows in ``signoff.csv`` changed either.

Not run
-------

``make signoff`` was not run as one command; the level runs above and the ECO revision's own checks were
run one by one on the same build, but the base's own checks (``make figures``, the base flat timing and the
base reset checks) were not repeated.
