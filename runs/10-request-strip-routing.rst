Request strip height and the slot bus crossing
==============================================

The request partition was taken through its clock tree and global route for the first time (``make
finish-lsu_req``, 8 threads). At the height of run 09, 47.52 µm, global routing stopped with overflow on 190
gcell edges, every one of them horizontal and between ``x`` = 100 and 160 µm, which is where all 1,432 slot
bus bits cross the strip on their way to both upper banks::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M4        451033   299400     66.38%        1 /  0 / 145
    M6        305879   195474     63.91%        1 /  0 / 16
    [ERROR GRT-0116] Global routing finished with congestion.

The strip is now 54.0 µm high (the next height on the 2.16 µm grid that leaves margin), and its global route
has no overflow. Utilization falls from 51.7% to about 46% at placement.

Two more changes came from the first routed timing. The slot bus outputs missed by up to 135 ps at SS:
their registers sit behind clock gates and launch about 60 ps after the mean arrival, and they drive up to
140 µm of wire inside the strip, which the default budget of 331 ps at the source did not allow for. Copies 0
and 1 now have an output budget of 600 ps and copy 2 one of 650 ps, which the short channel to ``u_bank0`` and
``u_bank1`` and the 150 µm run to ``u_bank3`` allow (constraints, "Partition port budgets"). The APB domain's
scan chain (chain 31) had been timed against ``clk``, and the crossing bound then failed its ``scan_in``
by 70 ps. Its ports now count from ``pclk``.

Repair after global route, which took the bank's setup slack from +1.3 to +22.1 ps, failed here: it resized
8,322 cells and added 1,569 hold buffers, most of them at the middle of the upper edge, and detailed routing
then kept 1,419 violations between ``x`` = 120 and 170 µm within 12 µm of that edge. The request partition
therefore routes without it, and an ECO stage on the routed layout repairs its timing instead.

.. list-table::
   :header-rows: 1

   * - run
     - height
     - global route overflow
     - router violations
     - setup at SS (ps)
   * - 47.52 µm, no repair at global route
     - 47.52 µm
     - 190 edges
     - not routed
     - -
   * - 54.0 µm, old budgets
     - 54.0 µm
     - 0
     - 0
     - -135.4 (``slot_bus_0[1163]``)
   * - 54.0 µm, repair at global route
     - 54.0 µm
     - 0
     - 1,419
     - -1.9 at global route
