Request strip closure and the top's long nets
=============================================

Run 14 left the request partition 13.9 ps short of setup at SS, 1.3 ps short of hold at FF, with 129 router
violations after its ECO, 3 pins over the slew limit and 6 request inputs without a port buffer; and the top,
rebuilt with 10.8 µm straps, with 20 router violations, 28 pins over the slew limit and -48.5 ps of setup,
all after its ECO. This run found the causes in the routed layouts' paths, congestion and wires, and changed
the flow, the request strip's budgets and the top's ECO. Every build here ran from committed files at the
thread counts that ``flow/flow.mk`` pins (7 for the request partition from this run on, 8 for the top);
figures are the flow's own unless they name sign-off.

Request partition
-----------------

The routed strip's failing paths, read on the route stage's extraction, named the cause:
``u_bank0`` is mirrored, so bus copy 0 runs along the upper edge in the opposite order to copy 1. Bit 0
leaves both copies within 26 µm of the middle, bit 1,431 leaves copy 0 at the near end (x = 2.8 µm) and copy 1
at the far end (x = 277.8 µm). A slot register then drives up to about 220 µm to the farther pin, while the
budget table had assumed 140 µm. On the copy-0 outputs the routed strip missed by up to 110 ps, with 148
endpoints failing and a total of -4.5 ns; no repair on the routed wires could win that back (the router's
own routed-timing repair left it as too far from its target, ``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup after route (ps)
     - after the ECO
     - outcome
   * - a
     - ECO routes every net again (hold margin 12 ps)
     - -78.4
     - 617 hold buffers; detailed route 540 violations after 20 min
     - stopped, dropped
   * - b
     - repair after the clock tree keeps 40 ps of setup in hand
     - -109.5 (148 copy-0 endpoints)
     - not run
     - dropped: the extra buffers lengthened the detours
   * - c
     - the same with 80 ps
     - -29.1 (24 endpoints)
     - +4.6 ps, hold +8.1 ps, 0 violations
     - kept (80 ps)
   * - d
     - c with the new budgets: copies 0 and 1 at 450 ps, copy 2 at 550 ps, ``bank_ready`` at 650 ps
     - -38.0 (29 endpoints, total -0.41 ns)
     - +2.9 ps, hold +8.7 ps, 0 violations
     - sign-off: every check but hold, -0.12 ps on one scan input behind a clock gate
   * - e
     - d with 10 ps of hold in the ECO
     - -38.0
     - +2.7 ps, hold +10.1 ps, 0 violations
     - sign-off: the same endpoint, -0.16 ps
   * - f
     - d with 14 ps of hold in the ECO
     - -38.0
     - +2.7 ps, hold +13.5 ps, 0 violations (157 hold buffers, 591 nets routed again)
     - sign-off: hold and setup pass; 2 pins at 320.4 ps of slew
   * - g
     - f with the ECO's slew step aimed at 300 ps
     - -38.0
     - -6.3 ps: 69 drivers made larger, which the repair did not win back
     - dropped
   * - h
     - f with a second slew round at 310 ps on the rerouted wires (commit d9aebb6)
     - -38.0
     - +2.7 ps, hold +13.5 ps, 0 violations (6 drivers larger, 33 nets routed again)
     - ``SIGNOFF PASS``

The budget change moves the cycle's share to the strip where the top-level wire is short: copies 0 and 1
cross only the 12 µm channel, so they keep 119 ps for the wire and the skew between partitions instead of
269 ps (``constraints/budgets.rst``). The banks' budgets are unchanged. Run 14 had tried 500 and 600 ps
without the margin after the clock tree, and its placement then drove the far bits with x1 inverters; with
both, the routed strip kept only 29 failing endpoints. The endpoint of builds d and e is a scan input whose
register sits behind a clock gate: at FF sign-off's clock reaches it 9.7 ps later than the flow's
(232.9 ps against 223.2 ps), so the ECO's hold margin has to cover that difference.

Placement now marks each request input's buffer as kept (``keep_port_buffers``): in run 14 the setup
repair had rebuilt six of them into logic, and the electrical check wants a buffer at every port.

Top
---

The top was rebuilt on each new set of the request partition's views, at 8 threads. Its global route closed
in four of the five builds; the one that overflowed (by 1,007 tracks in the rows between the notch and
``u_req``) had 300 buffers of ``u_bank0``'s fill stage in those rows, against 71 in a build that closed.
Placement's repair puts them on the straight line from the stage, in the channel below ``u_req``, to
``u_bank0``'s pins above it, and legalization drops them into the nearest rows.

.. list-table::
   :header-rows: 1

   * - build
     - request views
     - change
     - outcome
   * - T1
     - e
     - the fill stage's 165 wires to ``u_bank0`` kept unbuffered through placement; the ECO's
       ``repair_design`` only on the nets still over the slew limit
     - routed and after the ECO: 6 router violations at the notch corner; sign-off setup +27.7 ps, hold
       +2.9 ps, 17 pins over the slew limit (worst 501 ps, wires that detoured 2.7 times their distance in the
       channel below ``u_req``)
   * - T2
     - d
     - the same, with the request views of build d
     - global route overflowed (1,007 tracks) in the rows along the notch: dropped, the cause above
   * - T3
     - f
     - one repeater for each fill-stage wire in a box of the channel above ``u_req``, 25% slew margin at the
       clock tree's repair
     - detailed route left 1,366 violations in the junction of that channel with the channel between the
       upper banks, which the repeaters' wires crossed: dropped
   * - T4
     - h
     - T1 with the ECO's slew steps aimed at 300 ps, and a second slew round on the rerouted wires
       (commit b3b2416)
     - route stage closed (0 violations); after the ECO (308 buffers on 80 nets, 170 hold buffers, 872 nets
       routed again) 5 router violations at the notch corner; sign-off setup +16.9 ps, hold +1.7 ps, one pin
       over the slew limit (``u_bank0/fill_set[6]``, 334 ps against the bank view's 314 ps)

The violations left in T1 and T4 lie where ``u_bank0``'s fill-stage wires, and the ECO's buffers on them,
come along the rows by the notch and climb the first M7 track beside the blockage over ``u_req``'s overhang.
Rerouting the nets named by the violations once more, with the rest held, left the same 5 (tried on T4's
ECO database outside the flow, not adopted).

Sign-off
--------

``signoff run signoff/LEVEL.toml`` was run one level at a time: the request partition on build h with
``--record`` (6 cores), the bank again on its unchanged layout, whose GDS the rebuilt flow had written anew
(the top's ``levels`` check asks for a run that judged that file), and the top on build T4 with ``--record``.
A run of the top's ``slack``, ``electrical`` and ``levels`` checks alone came first, to set its pending rows.

While the bank's run was going, a ``make -p`` call meant only to print a variable started the default goal
(``place``), which took the partitions' stages up again. The stages rebuilt the same layouts: the request
partition's DEF, netlist, parasitics and timing views are byte for byte those of build h, the bank's came out
with the sizes of run 14's, and no stage of the top ran again but its GDS merge. Every partition's GDS was
written anew, however, and the bank's SS view was missing for some minutes while its run read the layout. The bank's
verdict below is from that run; the GDS files that the top's run reads are the rewritten ones.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsu_bank``
     - ``lsu_req``
     - ``hudson_lsu``
   * - verdict
     - ``SIGNOFF PASS`` (28 passed)
     - ``SIGNOFF PASS`` (26 passed)
     - 25 passed; failed ``drc``, ``levels``; open ``routing``, ``electrical``
   * - setup slack, SS
     - +11.7 ps
     - +11.4 ps
     - +16.9 ps
   * - hold slack, FF
     - +8.9 ps
     - +3.9 ps
     - +1.7 ps
   * - router violations
     - 0
     - 0
     - 1 (6 markers) at (122.03, 146.38) µm
   * - slew over the limit
     - 0
     - 0
     - 1 pin (``u_bank0/fill_set[6]``, 334 ps against 314 ps)
   * - static IR drop
     - 0.25%
     - 0.10% (VSS), 0.09% (VDD)
     - 0.86% (VDD), 0.72% (VSS)
   * - power at the workload
     - 20.16 mW
     - 7.01 mW
     - 4.80 mW (the top's own cells)
   * - cell area
     - see run 14
     - 7,398.9 µm² in 15,140 µm² of die
     - 2,478.4 µm² of the top's own cells in 83,225 µm² of bounding box

From the request partition's report::

    PASS  electrical   13 of 13 items passed, 764 s
    PASS  slack        30 of 30 items passed, 766 s
    PASS  routing      6 of 6 items passed, 1248 s
    PASS  lvs          7 of 7 items passed, 332 s
    SIGNOFF PASS lsu_req: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

From the top's report::

    FAIL  drc          3 of 5 items passed, 1954 s
            fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (122.03, 146.38) in hudson_lsu, (122.04, 146.38) in hudson_lsu
            fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (122.03, 146.38) in hudson_lsu
    FAIL  levels       0 of 2 items passed, 0 s
            fail lsu_req: no run of its own has judged this GDS; see 'signoff help levels'
            fail lsu_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL hudson_lsu (not signed off): 25 passed; failed: drc, levels; open: routing, electrical

The top's ``drc`` and ``levels`` misses are now listed in ``signoff/pending`` with their causes.

The project's own figures on the partitions' final layouts (``make layout-figures-LEVEL``,
``make clock-figures-LEVEL``): routed utilization 52.5% for the bank (a miss against 46%) and 51.6% for the
request strip (target 52%); at SS the request strip's ``clk`` reaches its 8,368 flops in 345 to 390 ps (skew
44.3 ps, clock-pin slew at most 52.6 ps), the bank's 3,164 flops in 211 to 232 ps (skew 21.4 ps). Flat
timing across the hierarchy was not run on these layouts.
