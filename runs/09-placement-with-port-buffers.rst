Every level placed with port buffers
====================================

After the bank's first sign-off (run 08) placement buffers every partition port, and the M5 and M6 straps
and the SRAM positions of the bank changed. All three levels were placed again with ``make place images
check-floorplan`` at commit c8bc937, at SS with the 5% derates, 10% on the SRAMs and ideal clocks.

The port buffers took the request partition to 55.0% utilization, which the floorplan check failed against
52%. Its strip was derived again from the placed cell area (6,527 um2 at 52% needs a 45.36 um core) and is
now 47.52 um high, which makes the top 2.7 um taller.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - worst slack (ps)
     - TNS
     - worst path
   * - ``lsu_bank``
     - 15,276 and 10 SRAMs
     - 47.9%
     - +60.8
     - 0
     - ``u_pipe.ok_out[1]`` to its port
   * - ``lsu_req``
     - 44,004
     - 51.7%
     - +47.4
     - 0
     - ``u_slots.rel_bank[12]`` to its port
   * - ``hudson_lsu``
     - 24,064 and 5 partitions
     - channels at most 12 um
     - +100.1
     - 0
     - ``req_addr[137]`` to ``u_req``

Every level meets 1.111 ns at placement, and the floorplan check passes at all three. The slot bus copy to
``u_bank3``, which missed by 13.8 ps in run 07, now meets. The second arc of 780 to 1,200 ps in the request
partition's timing view for each bus pin is still not explained. Placed cells total 129,172 with four banks,
24% over the requirements' 104,000, because every partition port now has a buffer (about 1,800 in each bank).
