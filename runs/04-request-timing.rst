Request partition: work moved off the slot-write cycle
======================================================

The request partition missed 1.111 ns at placement by 211 ps (run 02). Each fix below was judged at
global placement with ``make synth-lsu_req place-lsu_req``, and the testbench was run after each.

.. list-table::
   :header-rows: 1

   * - change
     - cells
     - worst slack (ps)
     - TNS (ns)
     - worst path after it
   * - none (run 02)
     - 35,089
     - -210.7
     - -39.9
     - ``u_port.first`` to ``stored_same``
   * - circular skid, row + 1 computed on entry, fill, replay and counter paths registered
     - 36,338
     - -166.9
     - -33.1
     - skid ``read_pointer`` to ``stored_same``
   * - gated head register, failing-outcome stop registered per bank, lane read select decoded a cycle ahead
     - 34,809
     - -99.6
     - -2.3
     - ``first`` to ``blocked``
   * - three row-equal bits per slot pair in place of per-bank same-row bits
     - 35,499
     - -38.7
     - -1.2
     - ``first`` to ``stored_equal``
   * - byte-range clash test, checked against the mask form for every offset and size
     - 34,229
     - -88.7
     - -6.5
     - ``req_addr`` to ``first`` (placement moved the skids)
   * - replay-request push staged, miss port one request per two cycles
     - 34,331
     - -0.0
     - 0
     - ``mreq_id`` register to its pin
   * - same-edge pair marks, counter mux (commit b9b2063)
     - 34,659
     - +46.6
     - 0
     - lane read pointer to ``u_held.storage``

At the final netlist every endpoint fed by the release loop keeps at least +118 ps, so the loop keeps the
100 ps that the two later changes need. Load latency is unchanged. Replay, the fill clear and the replay
requests each take one cycle more.

The result depends on the placement seed: the same netlist gives +10.8 ps and -21.5 ps with seeds 2 and 3, and
at seed 3 the release loop's margin falls to +44 ps. In some placements the port skids land far from the request
pins. Registers per slot bus copy were not added: the two extra copies cost 2,864 flops (about 1,040 um2), and
the bus meets at +62 ps with one register set once the compares stopped loading the record flops.
