First placement at every level
==============================

The first netlists (run 01) were placed on the planned floorplan with ``make place`` at 4 threads: outline,
macro row, pins by rule, power grid, taps, scan flop swap and timing-driven global placement, then repair and
legalization. Timing is at SS with the 5% derates, 10% on the SRAMs and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - worst slack (ps)
     - TNS (ns)
     - worst path
   * - ``lsu_bank``
     - 134.784 x 60.48
     - 45.2%
     - +66.1
     - 0
     - ``u_fill.target_way`` to ``u_pipe.res_data``
   * - ``lsu_req``
     - 279.504 x 44.82
     - 52.0%
     - -210.7
     - -39.9
     - ``g_port[p].u_port.first`` to ``u_slots.g_record[*].stored_same``
   * - ``hudson_lsu``
     - L, 287.6 x 250.9, notch 126.9 x 135.2
     - own cells 28.5% of the free area
     - -307.0
     - -7.3
     - ``scan_en`` to ``u_bank1``

The request partition's worst paths were the same-row compare of each skid head against every slot, fanned
out along the 280 um strip (-211 ps), the fill-line compare against every lane entry (-216 ps in one run) and
the slot bus, whose three copies share one register (-172 ps in one run). The top's were ``scan_en``, timed in
one functional cycle from the far short edge, and the fill share of bank 0, driven about 300 um from the fill
register in one cycle (-102 ps). Runs 03 and 04 record the fixes.

The request partition's height was derived again from this synthesis: 49.5% at the planned height became 52.0%
at 44.82 um. Not checked here: chains (run 05), clock trees and routing.
