Rebuild from the repository on a new machine
============================================

Every level was built again from committed files on a new machine of the same kind, with the same versions
of the team's tools (``tools/README.rst``) and version 1.6d of the sign-off command. The bank came out as
before. The request partition did not: its flow stopped at global route. This run found why it no longer
routed, changed its placement density and its repair at global route, rebuilt the top on its new views,
and ran every level's sign-off again. The bank signs off. The request partition's constraint audit, about
four hours long, was not completed, so it and the top are not signed off. Every build ran at the thread counts that ``flow/flow.mk`` pins.

The bank
--------

``make model-lsu_bank latency-lsu_bank`` took 5 minutes. The routed picture is byte for byte the committed
one, the flops' mean clock arrival is 175.8 ps (SS) and 105.5 ps (FF) as in run 18, and the full
``signoff run`` passes with the figures of run 17 (setup +11.7 ps, hold +8.9 ps, 20.16 mW).

The request partition
---------------------

Synthesis now gives 34,576 cells for ``lsu_req`` where run 17 recorded 34,761, from the same RTL,
constraints and synthesis tool. The constraints source the sign-off command's SDC helper
(``at_mean_arrival``), which came with the new installation, and synthesis with the helper left out gives
34,791 cells, so the helper's version does change the netlist. The earlier helper is not on this machine,
so this cause was not confirmed. The committed placement picture of the request partition turned out to be
older than build h of run 16 (its request pins differ from those of the committed routed picture), so the
placements could not be compared either.

At the placement density of 0.62, global route gave up with 3 edges one track short at (151.6, 47.9) µm,
in the middle of the upper edge where the two bus copies leave (``GRT-0116``). Allowed to finish, its last
pass cleared them, but detailed routing then left 33,044 violations spread over most of the strip. At 0.62
the placer had left both ends of the strip nearly empty: after the clock tree, the outer 20 µm at each end
held 26 to 319 cells in each 20 by 9 µm bin, against 298 to 1,008 in the rest. Routed timing was the second problem: the far copy-0 bits of the slot
registers reached the middle over chains of x1 inverters, with slews up to 355 ps, 172 ps late at global
route (94 endpoints, -3.3 ns).

.. list-table::
   :header-rows: 1

   * - build
     - density
     - repair at global route
     - global route (worst setup)
     - detailed route
   * - base
     - 0.62
     - none
     - stopped, 3 edges
     - not reached
   * - F
     - 0.62
     - sizes only, 20 ps in hand
     - 0 edges after the last pass; -172.4, then -21.8 ps
     - 33,044 violations: dropped
   * - A
     - 0.55
     - none
     - 0 edges; -198.8 ps
     - 0 violations; extracted -162.1 ps on 144 endpoints: dropped
   * - C
     - 0.58
     - none
     - 0 edges; -165.3 ps
     - 0 violations
   * - G
     - 0.55
     - sizes only
     - 0 edges; -198.8, then +29.8 ps
     - 296 violations at the fifth pass; stopped for H
   * - H
     - 0.58
     - sizes only
     - 0 edges; -165.3, then +22.8 ps
     - 0 violations; extracted +33.4 ps, hold +7.2 ps

Build H was adopted. ``flow/lsu_req.tcl`` sets the density to 0.58, asks ``flow/route.tcl`` for a repair at
global route that resizes drivers and adds no buffer (``route_repair sizes``, 20 ps in hand), since the
buffers of a full repair land in the crowded middle, and lets the router finish its last pass
(``route_last_pass``), after which any congested edge in its report still stops the stage. After the ECO
the flow reads setup +33.4 ps and hold +14.0 ps, with no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (build h)
     - this run
   * - cells in the routed layout
     - 55,278
     - 52,716
   * - utilization (``make layout-figures-lsu_req``)
     - 51.6%
     - 51.4%
   * - SLVT share
     - 12.0%
     - 11.7%
   * - flops' mean clock arrival behind ``clk``, SS / FF
     - 335.4 / 202.9 ps
     - 368.2 / 226.3 ps

The top
-------

The top was rebuilt from its floorplan on the new views. In the first build the setup repair after the tree
found one endpoint 32 ps short (``u_req/scan_en``), and for it resized 6,597 cells (4,893 of them smaller)
and added 1,482 buffers, since the router's repair sizes every cell together before detailed routing unless
it is told to work on the failing paths alone. Global route then read -161.2 ps (``u_bank0`` into
``u_bank3``'s ``ok_in[3]``), and detailed routing left 730 violations, 395 of them in the junction of the
channels above ``u_req``, where 823 cells stood against 604 after placement. The ECO brought them down to 36
at the notch corner, but the wires of ``u_bank0``'s fill stage had detoured to up to 349 µm and 540 ps of
slew. The last ECO stage buffered 38 nets for slew, and the reroute left 345 violations at the notch corner;
its marker rounds went 253, 220, 1,132, and the build was stopped.

The top's setup repair after the tree now comes from the tool settings (``tools/hooks/cts_repair_top.tcl``)
and works on the failing paths alone: it resized 2 cells. Global route then read +20.3 ps and detailed
routing closed with no violation.

After the ECO the flow read setup +51.1 ps and hold +14.1 ps with 30 router violations at the notch
corner; the last ECO stage found no pin over its slew limit and no endpoint under its 45 ps, and its marker
step cleared the 30 violations in one round. The build took 66 minutes from the clock tree on.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (commit 3520c7e)
     - first build
     - this run
   * - setup at global route
     - -
     - -161.2 ps
     - +20.3 ps
   * - router violations after the route stage / the ECO / the last stage
     - 0 / 23 / 0
     - 730 / 36 / stopped at 1,141
     - 0 / 30 / 0
   * - flow's setup and hold after the last stage
     - -
     - -
     - +51.9 ps, +14.1 ps
   * - top's own cells
     - 23,735
     - -
     - 23,673
   * - partitions' flops against the top's registers, SS (clock balance report)
     - -6.1 to +8.1 ps
     - -
     - -5.2 to +27.4 ps
   * - the same at FF
     - -8.2 to +4.6 ps
     - -
     - -1.6 to +16.3 ps

The clock stage added one delay buffer ahead of each leaf. ``u_bank3``'s took its flops to 27.4 ps after the
top's registers at SS: the stage adds a first buffer whenever a partition's flops are early and keeps it
even where that leaves them further from the mean. This is listed as open; it helps the hit exchange into
``u_bank3`` and costs the paths out of it.

The finish stage's check lists 23 markers, all between supply straps and the top's own routing blockage on
M7 over ``u_req``'s overhang (and one on the M8 strap along the notch's upper edge). The blockage is no
layout; sign-off's deck judges the GDS.

Flat timing (``make flat-timing``) reads, in ``func``:

::

    func   setup_slow_worst_ps                      39.2 u_bank3/u_pipe.ok_out[4]$_SDFF_PP1_/QN u_bank0/u_data.g_way[2].g_half[1].u_ram.u_macro/wmask_in[2]
    func   setup_slow_inside_partition_ps           97.3 u_req/u_slots.g_record[7].stored[0]$_DFF_P_/QN u_req/g_port[2].u_port.u_first_gate.u_icg/ENA
    func   setup_slow_partition_to_top_ps           136.2 u_bank0/u_fill.vic_present$_SDFF_PP0_/QN u_fill.evict_data[16]$_SDFFE_PP0P_/D
    func   hold_fast_worst_ps                       9.2 u_result.ld_data[255]$_SDFF_PP0_/QN ld_data[255]
    func   hold_fast_inside_partition_ps            9.8 u_bank1/u_pipe.c5_id[25]$_DFF_P_/QN u_bank1/u_mirror.g_slot[0].mask_q[8]$_DFF_P_/SI

``shift`` reads the same hold figures. The scan shift test passes on the request partition's new placement
(``SCAN SHIFT PASS: 32 chains, 4323 bits``).

Sign-off
--------

``signoff run signoff/LEVEL.toml --record``, one level at a time, with version 1.6d. The top's worst setup
path is the hit exchange from ``u_bank3`` into ``u_bank0`` (``ok_in[28]``), its worst hold an L2 input into
the fill register (``fill_data[197]``).

::

    PASS  ir           2 of 2 items passed, 1221 s
    PASS  lvs          7 of 7 items passed, 1548 s
    PASS  drc          3 of 3 items passed, 2595 s
            note: the deck ran on 174 of the die's 868 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail lsu_req: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL hudson_lsu (not signed off): 28 passed; failed: levels



.. list-table::
   :header-rows: 1

   * - figure
     - ``lsu_bank``
     - ``lsu_req``
     - ``hudson_lsu``
   * - verdict
     - ``SIGNOFF PASS`` (27 passed)
     - 22 passed; ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` not finished (see below)
     - 28 passed; ``levels`` failed, since no run of the request partition has judged its new GDS
   * - setup slack, SS
     - +11.7 ps
     - +35.2 ps
     - +60.3 ps (on the partitions' views)
   * - hold slack, FF
     - +8.9 ps
     - +4.9 ps
     - +9.8 ps
   * - static IR drop
     - 0.25%
     - 0.15% (VDD), 0.13% (VSS)
     - 2.05% (VDD), 2.18% (VSS), on the bump sources, without the request partition
   * - power at the workload
     - 20.16 mW
     - 6.86 mW
     - 85.6 mW, without the request partition (92.4 mW in run 18)

Sign-off counts a hardened copy in the top's power and drop only with that copy's own passing run on the
same GDS, and the request partition had none on its GDS of this run, so the top's figures above leave it out
(the four banks at 20.16 mW and the request partition at 6.86 mW already make 87.5 mW).

The four constraint checks of the request partition share one audit, which walks its 5,100 ports one at a
time. In the first run it was stopped at its 60-minute time-out with 399 ports done. The second run, with
``patience = 3``, was stopped by hand after 60 minutes of audit, at 574 ports: it went at 20 to 46 ports a
minute, so the audit needs about four hours, more than that run allowed and more than this session had
left. ``signoff/lsu_req.toml`` now gives it five times the default. Every other check of both runs passed,
with the same figures. The bank's audit, over its 2,141 ports, took 18 minutes.

Not run, and not covered
------------------------

The request partition's constraint audit was not completed, so that partition is not signed off on its
new layout, and neither is the top, whose ``levels`` check asks for it; both are rows of
``signoff/pending``. ``runs/signoff.csv`` still holds the request partition's figures of run 17, since
neither of its runs here reached its end. The top's DRC deck read its usual sample of 174 windows in the full
run, and two more draws on the same layout (``--only drc --seed 2`` and ``--seed 3``, each with its own
``--out``) passed as well, with 134,837 and 140,532 markers in the rules that the check does not judge
(133,618 in the full run). No run covers every window. ``flow/route.tcl`` changed after the bank was built; its
settings for the bank are unchanged, and the bank's route, ECO and finish stages, run again from its clock
tree outside the build folder, gave a DEF byte for byte the signed-off one. The bank's GDS file, which its
sign-off and the top's ``levels`` check read, was not written again.
