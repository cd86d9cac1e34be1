``make signoff`` from a clean checkout
======================================

This run is ``make -j3 signoff`` on a clean checkout of commit 732f998, with an empty build folder, on a
machine with 15 cores, at the thread counts that ``flow/flow.mk`` pins and ``THREADS=4`` for synthesis and
the sign-off runs, with version 1.6d of the sign-off command. The one command built every level of both
revisions from the RTL to GDS, ran the six full sign-off runs one at a time, and then the project's own
checks. The runs were not made with ``--record``.

Before
------

At commit 255a71e the floorplan targets did not name their netlist as a prerequisite, so from an empty
build folder nothing synthesized the levels, and the command ended at the bank's floorplan::

    stage floorplan.sha256: missing input build/synth/lsu_bank/lsu_bank.v
    make: *** [flow/flow.mk:91: floorplan-lsu_bank] Error 1

Each level's floorplan now depends on its netlist file. Each sign-off run is also a
target of its own, which waits for the run before it and for the layouts it reads; under ``make -j`` the
partitions' runs went on while the top was laid out, and the whole command took 268.6 minutes.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - ``lsu_bank-base``
     - ``SIGNOFF PASS lsu_bank-base: 27 passed``; setup +28.1 ps, hold +9.0 ps, 20.26 mW
     - 27 min
   * - ``lsu_req-base``
     - ``SIGNOFF PASS lsu_req-base: 26 passed``; setup +1.9 ps, hold +6.7 ps, 6.80 mW; the survivors
       ``bank_ready[3]`` stuck at 1 and ``ask_misses`` stuck at 0
     - 41 min
   * - ``lsu_bank-eco``
     - ``SIGNOFF PASS lsu_bank-eco: 28 passed``; the bank's figures above
     - 29 min
   * - ``lsu_req-eco``
     - ``SIGNOFF PASS lsu_req-eco: 28 passed``; setup +4.4 ps, hold +4.3 ps, 6.82 mW
     - 46 min
   * - ``hudson_lsu-base``
     - ``SIGNOFF PASS hudson_lsu-base: 29 passed``, with ``levels``: setup +72.6 ps, hold +11.5 ps,
       92.71 mW; the DRC deck read 174 of the die's 868 windows; the survivor at ``rtl/lsu_lanes.sv`` line
       533
     - 57 min
   * - ``hudson_lsu-eco``
     - ``SIGNOFF PASS hudson_lsu-eco: 30 passed``, with ``frozen`` and ``levels``: setup +72.6 ps, hold
       +11.5 ps, 92.73 mW; the same survivor in the patched copy of ``rtl/lsu_lanes.sv``
     - 62 min

Every figure that the runs print equals its row in ``signoff.csv`` (runs 20 and 22) to the digits printed,
so a clean checkout builds the layouts of the record.

Own checks
----------

After the six runs, ``make signoff`` ran the project's own checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - setup +40.4 ps, hold +11.3 ps, release loop +116.5 ps (run 20's figures)
   * - ``flat-timing-eco``
     - setup +21.7 ps, hold +6.2 ps, release loop +21.7 ps (run 22's figures)
   * - ``check-floorplan``
     - **fails** at ``lsu_req``: ``FAIL utilization 46.3% is more than 2 points from 52%``; ``lsu_bank``
       passes with its listed miss open (placed 48.1% against 46%), ``hudson_lsu`` passes
   * - ``layout-figures``
     - **fails** at ``lsu_bank``: routed utilization 53.2% against 46%; ``lsu_req`` 50.9% against 52%,
       channels 11.064 to 11.976 um, SLVT 0.2%, 11.2% and 7.3%, 149,664 cells
   * - ``clock-figures``
     - passes; it judges no figure, and marks the bank's SRAM clock pins, at 100.6 ps at SS, over the
       60 ps limit that sign-off applies at the typical corner
   * - ``scan-shift-hudson_lsu``, ``scan-shift-eco``
     - ``SCAN SHIFT PASS: 104 chains, 19128 bits``; with the patched partition 32 chains of 4379 bits alone
       and 104 chains of 19120 bits under the top
   * - ``count-eco``, ``equiv-eco``
     - ``eco_count: PASS``; ``Verdict: EQUIVALENT``
   * - the five reset checks
     - ``RESET CHECK PASS`` for ``lsu_bank`` (final), ``lsu_req`` and ``hudson_lsu`` (placed) and both on
       the ECO revision

The command then printed ``make signoff failed at: check-floorplan layout-figures`` and exited with
status 2 after 268.6 minutes. No earlier record gives the request partition's placed utilization on the
layouts of run 20, whose placement this run rebuilt; routed it reads 50.9%, within 2 points of the target. Both
misses stand, and are listed in the README.
