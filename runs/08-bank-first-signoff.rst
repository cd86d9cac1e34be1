Bank partition to GDS and its first full sign-off
=================================================

The bank was taken through the new clock tree, route and finish stages (``make finish-lsu_bank``, 4 threads)
and ``signoff run signoff/lsu_bank.toml`` was run on the result, at commit 40aa18b.

Three faults of the first layout were found and fixed in the floorplan before this run. The first detailed
route left 966 violations, all on M4 at the west edges of four regfiles, where the access via's M4 enclosure
met the SRAM's own M4 supply bars 48 nm inside the edge. Each SRAM's west edge now lies 12 nm past an M5 track.
Detailed routing also stopped on 20 result-edge pins with no access point, shut in by the M6 straps that ran to
the die edge, which now stop at the core. The first full sign-off failed ``ir`` at 0.57% (VDD) and 0.64% (VSS)
against the partition's 0.5%, in the short rows beside the tag SRAMs about 4 um from a strap; the M5 straps
are now 2.7 um apart in place of 5.4. A ``--only slack,electrical`` run had failed on 1,007 ports without a
buffer, and placement now buffers every port.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +1.3 / +107.4 / +144.1 ps
   * - hold slack, func, SS / TT / FF
     - +26.9 / +17.1 / +7.7 ps
   * - shift mode, setup and hold at SS
     - +4,850 ps, +26.9 ps
   * - clock latency, skew, slew; port skew
     - 184 ps, 22 ps, 33 ps; 11 ps
   * - global-route overflow, router violations, DRC violations
     - 0, 0, 0
   * - static IR drop
     - 0.29% (2.0 mV), limit 0.5%
   * - power (workload), of which SRAMs
     - 65.1 mW, 59.9 mW
   * - placed cells, die
     - 17,214 (with hold buffers and port buffers), 134.784 x 60.48 um

From the report::

    SIGNOFF FAIL lsu_bank (not signed off): 26 passed; failed: coverage, record; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults
    coverage: run test=clash of hudson_lsu_tb does not pass: BENCH FAIL cycle 17989: load port 1 id 4e
    addr b800002280: latency 8, expected 9, after: replay slot probes

``record`` fails because ``runs/signoff.csv`` has no row for the bank yet. ``coverage`` builds the testbench
with random initial values (``--x-initial unique``), and the clash run then sees a load return one cycle
earlier than the bench expects, right after the slot 0 probes added with commit 51c77fa. The same run passes in
the plain build and in the gate-level runs from random starts. Its cause is not found yet.

Setup at SS keeps only 1.3 ps. The registers behind the mirror's clock gates are clocked about 26 ps before
the mean arrival, so the ``slot_bus`` to mirror paths lose that much. The gated branches need balancing, or the
setup repair a margin. The SRAMs' power is 6 mW each, not the 1.5 mW that the specification takes, because
the Liberty views used for power still carry the kit's placeholder energies; the derived views are not
written yet. Hold buffers number about 2,450, and the routed density is 70% with 14% of the die above what
detailed routing can fill, so more hold repair would make routing harder.
