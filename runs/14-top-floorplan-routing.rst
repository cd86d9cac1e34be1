Top floorplan for routing
=========================

Run 12 left the top with 12,182 tracks of global-route overflow. This run rebuilt every level from its
committed files and reworked the top's arrangement until its global route closed, judging each change at
global route (``make route-hudson_lsu``, 8 threads) on the partitions' placed views. The congestion report
of each run was read by gcell and sorted by the nets behind each hot spot, and each change answers the nets
found there.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top overflow (tracks)
     - cause found in the congestion report
   * - A
     - run 12's arrangement, bank bus pins over the whole edge
     - 27,873
     - request port buffers up to 17 µm from their ports (one row along the notch), their wires run through
       the notch; ``u_req``'s APB and scan buffers with no rows beside it; fill and victim wires of the
       upper banks crossing ``u_req`` at its right end
   * - B
     - fill strip the whole height beside ``u_bank1`` and ``u_req``; 3.456 µm rows along the notch; the
       top's scan, clock and reset ports in the channel above ``u_req``
     - 5,903
     - the results of ``u_bank0`` and ``u_bank1`` and the lower banks' scan wires at the notch corner;
       ``u_req`` overflowed (130) where copies 1 and 2 left it at the same places
   * - C
     - lower banks one bank channel left of ``u_bank1``; 6.9 µm left margin
     - 1,651
     - results of the upper banks (584 wires) coming down over ``u_req`` and turning in the junction with
       the channel above it, where ``u_bank0``'s fill and victim wires pass
   * - D
     - the gates of the result merge that read only ``u_bank0`` and ``u_bank1`` (279 of 597) in a region in
       the channel between them
     - 510
     - the end of the channel above ``u_req`` at the fill strip: both upper banks' fill and victim wires
   * - E
     - ``u_bank0``'s fill stage in the channel below ``u_req``
     - 660
     - its fill wires came back over the notch corner and up on M7 over ``u_req``'s overhang
   * - F
     - M7 kept from signal routing over ``u_req``'s overhang
     - 93
     - the junction above ``u_req`` and the jogs of the slot bus at ``u_bank2``'s edges
   * - G
     - the lower banks' scan ports just above the notch; the merge region off the junction
     - 0

On the final views the global route ends with one track over (``Max H / Max V / Total Congestion``
``0 / 1 / 1``) and detailed routing closes.

The bank's bus pins now take its whole edge: the slot bus from 6 to 132 µm first, then the outcomes, status,
fill and victim signals on the free tracks between its bits from 40 µm on. Over ``u_bank2`` the slot bus
crossing to ``u_bank3`` then has about 1,730 M7 tracks between the top's straps for 1,465 nets, where the 92 µm
of run 12 gave 1,437. A first rule that packed the status, fill and victim pins into 94 to 132 µm put a pin on
nearly every track there and left about 1,000 M4 spacing violations in the bank; the final rule routes clean,
and the bank signs off.

The router takes the die's notch as an obstruction. Ports on the notch edges touched it, which gave 760 shorts
and 508 end-of-line faults, and at 48 nm from it 508 spacing faults against its wide-metal rule of 72 nm. They
now stand 96 nm inside the notch edges.

The spread bus pins lengthen the wires from ``u_req``'s slot registers to the far bits of copies 0 and 1, and
the routed strip misses by up to 68 ps on them before its ECO. Three ways of repairing the strip were tried
and dropped:

.. list-table::
   :header-rows: 1

   * - repair
     - setup after ECO (ps)
     - router violations left
   * - ``repair_design`` and the router's few-cell setup repair in the ECO
     - -39.6
     - 84 (43 new buffers, 625 nets routed again)
   * - larger slew drivers, swaps within a footprint, then the few-cell setup repair
     - -5.6
     - 77 (219 cells changed, 363 nets routed again)
   * - repair at global route (setup only), then the ECO
     - not reached
     - 2,282 after the route
   * - 100 ps more for the slot bus at the source (budgets 500 and 600)
     - -48.8
     - 2,038 (the placement drove the far bits with x1 inverters, -179 ps before the ECO)

Every violation left lies in the middle of the strip's upper edge, where the slot registers and all three
copies meet. The ECO now takes setup first by threshold swaps, which keep every pin and wire, and only then
by the few-cell setup repair on the paths that still fail (``tools/README.rst``).

Sign-off
--------

``signoff run signoff/LEVEL.toml --record`` was run on the rebuilt layouts of each level, one after the
other with 4 threads (the request partition and the top overlapped): the bank on the layout of commit
fa7325f, which every later commit rebuilds unchanged, and the request partition and the top at commit
01d3a46. The request partition's ECO ran with the second detailed route written inline in ``flow/eco.tcl``,
the same commands that ``tools/hooks/eco_route.tcl`` now holds.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsu_bank``
     - ``lsu_req``
     - ``hudson_lsu``
   * - verdict
     - ``SIGNOFF PASS``
     - 22 passed; failed ``routing``, ``lvs``; open ``slack``, ``electrical``
     - run not ended at this record (DRC and mutants still running); every check that ended passed but ``ir``, ``electrical`` and ``lvs``
   * - setup slack, SS
     - +11.7 ps
     - -13.9 ps (3 endpoints)
     - +8.2 ps
   * - hold slack, FF
     - +8.9 ps
     - -1.3 ps (6 endpoints)
     - +10.4 ps
   * - router violations
     - 0
     - 129 after the ECO
     - 0
   * - slew over 320 ps at SS
     - 0
     - 3 pins (worst 355 ps)
     - 9 pins (worst 514 ps)
   * - static IR drop
     - 0.25%
     - within its 0.5% (``ir`` passes)
     - 3.73% (VDD), 3.21% (VSS), over ``u_bank2`` and ``u_bank3``
   * - power at the workload
     - 20.16 mW
     - 7.15 mW
     - not read

From the request partition's report::

    fail setup/func/SS: -0.013895 ns (at least 0), out_served[8] to u_lanes.failing[2]$_DFF_P_/D; 3 of 16780 endpoints miss
    fail hold/func/FF: -0.001285 ns (at least 0), u_lanes.g_lane[0].g_entry[6].stored[58]$_DFF_P_/QN to u_lanes.g_lane[0].g_entry[7].stored[58]$_DFF_P_/SI; 6 of 16779 endpoints miss
    fail port_buffers: 6 ports meet logic with no buffer or pad between: req_addr[44], req_addr[46], req_addr[6], req_size[0], req_size[1] and 1 more
    fail shorts: 47 shorts: rel_bank[7] to slot_bus_0[149], net6703 to slot_bus_0[141], ...

From the top's report::

    fail slew/func/SS: 9 pins over; worst load_slew17316/A 0.5135 ns (at most 0.32), load_slew17400/A 0.4913 ns (at most 0.32)
    fail drop/VDD: 3.7279 % (at most 2.5), 26.1 mV at u_bank2 (208.08, 105.543)
    fail drop/VSS: 3.2094 % (at most 2.5), 22.5 mV at u_bank3 (208.088, 33.639)
    fail shorts: 4 shorts: _02382_ to _05201_, _02472_ to _02522_ to _03851_, _02300_ to _02474_, _02339_ to _03758_

The top's timing closes at every corner and mode on the partitions' views, and its routing check passes.
The top's full run was still in its DRC windows and mutants when this record was written, so its DRC and
``levels`` figures are not given here. What stays open at the top is the slew of nine buffers that the ECO put on the long nets from ``u_req`` to
``u_bank3``, the static drop over the lower banks, whose supply enters from the top's grid over ``u_bank2``'s M7
straps, four shorts in the merged layout, and the ``levels`` check, which waits for the request partition.

Supply straps at 10.8 µm
------------------------

The top's static drop over the lower banks read 3.73% (VDD) and 3.21% (VSS) against the top's 2.5%, most of
it along the thin M9 between bumps 50 µm apart. M8 and M9 carry no signals, so their straps now stand at
10.8 µm instead of 21.6 µm (commit 59d3645), with the bump sources written again for them. The top was built
again on them, and ``signoff run --only ir,slack,electrical,routing`` read:

.. list-table::
   :header-rows: 1

   * - figure
     - straps at 21.6 µm (01d3a46)
     - straps at 10.8 µm (59d3645)
   * - static drop
     - 3.73%
     - 2.18% (15.3 mV)
   * - setup at SS
     - +8.2 ps
     - -48.5 ps (2 endpoints, ``u_reset.result_rst_n`` to ``u_result.ld_data``)
   * - hold at FF
     - +10.4 ps
     - +14.4 ps
   * - router violations
     - 0
     - 20 (V6 cut spacing and M6 end of line at ``u_req``'s lower edge beside the ``res`` strip)
   * - slew over 320 ps at SS
     - 9 pins (worst 514 ps)
     - 28 pins (worst 632 ps)

The grid uses no signal layer, so the other figures moved with the build: its ECO inserted 759 buffers and
728 hold cells and routed 3,049 nets again, where the ECO of 01d3a46 inserted 599 and 598 and routed 2,414. A first build
on the new straps with 20% of the slew limit in hand in the top's ECO hook read -80 ps and 32 slew pins, and
the hook keeps 5%. The top's DRC, LVS and ``levels`` checks were not run on the rebuilt layout.
