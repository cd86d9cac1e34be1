Trial netlist placed at every level
===================================

All three levels were synthesized and placed with ``make synth place images check-floorplan`` at 8 threads, on
commit b9b2063 with the placement stage of commit 396a886 (setup repair after legalization) and the chains of
run 05. Timing is at SS with the 5% derates, 10% on the SRAMs and ideal clocks. The top reads the partitions'
timing views written from their placements.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization (own check)
     - worst slack (ps)
     - TNS (ps)
     - worst path
   * - ``lsu_bank``
     - 13,116 and 10 SRAMs
     - 45.2%
     - +67.2
     - 0
     - ``u_pipe.ok_out[2]`` to its port
   * - ``lsu_req``
     - 42,237
     - 53.9%
     - +46.6
     - 0
     - lane read pointer to ``u_lanes.u_held.storage``
   * - ``hudson_lsu``
     - 22,569 and 5 partitions
     - own cells in the channels and strips
     - -13.8
     - -13.8
     - ``u_req/slot_bus_2[74]`` to ``u_bank3``

Every level is within 5% of the period (-55.5 ps), and both partitions meet it. The floorplan check passes at
all three levels. The top's one failing path is the slot bus copy that crosses over ``u_bank2`` to ``u_bank3``.
Its arrival at the ``u_req`` pin is 933 ps in the request partition's timing view, against about 140 ps for
the first arc of the same pin, and the partition's own placement meets its 750 ps output budget on that port.
The view carries a second arc of 780 to 1,200 ps for each bus pin, which was not explained in this run, so the
top's slack on the bus rests on a view that is not yet understood.

The top holds 13,725 buffers, most of them on the long wires between partitions, and 2,641 taps. Hold,
clock trees, routing, overflow and DRC were not run.
