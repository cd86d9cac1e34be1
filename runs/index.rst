Runs
====

Each row is one run that decided something; its record is the file named in the first column. Slack is the
worst setup slack at SS and TNS the total negative slack, both in ps: after global placement with ideal
clocks up to run 09, and on the routed layout from run 10 on (at global route for run 12). Hold, overflow and
DRC have figures only where a run reached the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - level
     - slack
     - TNS
     - hold
     - overflow
     - DRC
     - cells or area
   * - 01-first-synthesis
     - fc9f727
     - synthesis
     - all
     - -
     - -
     - -
     - -
     - -
     - 87,436 cells (four banks)
   * - 02-first-placement
     - fc9f727
     - placement
     - ``lsu_bank``
     - +66.1
     - 0
     - -
     - -
     - -
     - 45.2%
   * - 02-first-placement
     - fc9f727
     - placement
     - ``lsu_req``
     - -210.7
     - -39,900
     - -
     - -
     - -
     - 52.0%
   * - 02-first-placement
     - fc9f727
     - placement
     - ``hudson_lsu``
     - -307.0
     - -7,266
     - -
     - -
     - -
     - 22,180 placed cells
   * - 03-top-fill-stage
     - 2968932
     - placement
     - ``hudson_lsu``
     - -64.6
     - -217
     - -
     - -
     - -
     - 22,828 placed cells
   * - 04-request-timing
     - b9b2063
     - placement
     - ``lsu_req``
     - +46.6
     - 0
     - -
     - -
     - -
     - 34,659 cells, 53.9%
   * - 05-scan-chains
     - e97e702
     - placement
     - ``lsu_bank``
     - +67.2
     - 0
     - -
     - -
     - -
     - 16 chains of 197 to 198 flops
   * - 06-mutants
     - aedf136
     - function checks
     - all
     - -
     - -
     - -
     - -
     - -
     - bank 27 of 30, request 28 of 30
   * - 07-trial-netlist-placement
     - b9b2063
     - placement
     - ``lsu_bank``
     - +67.2
     - 0
     - -
     - -
     - -
     - 13,116 placed cells, 45.2%
   * - 07-trial-netlist-placement
     - b9b2063
     - placement
     - ``lsu_req``
     - +46.6
     - 0
     - -
     - -
     - -
     - 42,237 placed cells, 53.9%
   * - 07-trial-netlist-placement
     - b9b2063
     - placement
     - ``hudson_lsu``
     - -13.8
     - -13.8
     - -
     - -
     - -
     - 22,569 placed cells
   * - 08-bank-first-signoff
     - 40aa18b
     - GDS, full sign-off
     - ``lsu_bank``
     - +1.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 17,214 placed cells, IR drop 0.29%
   * - 09-placement-with-port-buffers
     - c8bc937
     - placement
     - ``lsu_bank``
     - +60.8
     - 0
     - -
     - -
     - -
     - 15,276 placed cells, 47.9%
   * - 09-placement-with-port-buffers
     - c8bc937
     - placement
     - ``lsu_req``
     - +47.4
     - 0
     - -
     - -
     - -
     - 44,004 placed cells, 51.7%
   * - 09-placement-with-port-buffers
     - c8bc937
     - placement
     - ``hudson_lsu``
     - +100.1
     - 0
     - -
     - -
     - -
     - 24,064 placed cells
   * - 10-request-strip-routing
     - cff66a6
     - routing
     - ``lsu_req``
     - -135.4
     - -
     - -
     - 190 edges at 47.52 um, 0 at 54.0 um
     - 0
     - 54.0 um strip
   * - 11-sram-power-views
     - 78bf490
     - sign-off power
     - ``lsu_bank``
     - -
     - -
     - -
     - -
     - -
     - 20.2 mW, SRAMs 15.0 mW
   * - 12-top-first-route
     - 4b931ed
     - routing
     - ``hudson_lsu``
     - -149.9
     - -
     - -32.6
     - 12,182 tracks
     - 95,187 router violations
     - res strip 13.8 um
   * - 13-first-full-signoff
     - 11869a4
     - sign-off
     - ``lsu_bank``
     - +24.1
     - 0
     - +7.6
     - 0
     - 0
     - 18,035 placed cells
   * - 13-first-full-signoff
     - cf48d5c
     - sign-off
     - ``lsu_req``
     - -1.0
     - -1.2
     - +1.1
     - 0
     - 0
     - 49,401 placed cells
   * - 14-top-floorplan-routing
     - 01d3a46
     - sign-off
     - ``lsu_bank``
     - +11.7
     - 0
     - +8.9
     - 0
     - 0
     - bus pins over the whole edge, ``SIGNOFF PASS``
   * - 14-top-floorplan-routing
     - 01d3a46
     - sign-off
     - ``lsu_req``
     - -13.9
     - -16.7
     - -1.3
     - 0
     - 129 router violations after the ECO
     - 3 slew pins, 6 ports without a buffer
   * - 14-top-floorplan-routing
     - 01d3a46
     - sign-off
     - ``hudson_lsu``
     - +8.2
     - 0
     - +10.4
     - 0
     - 0 router violations, DRC not ended
     - 303.12 x 274.56 um, notch 121.68 x 143.04 um
   * - 15-mutant-survivors
     - ed65f43
     - function checks
     - all
     - -
     - -
     - -
     - -
     - -
     - request 28 of 30, bank 27 of 30, top 29 of 30
   * - 16-request-closure
     - d9aebb6
     - sign-off
     - ``lsu_req``
     - +11.4
     - 0
     - +3.9
     - 0
     - 0
     - budgets split again for the mirrored ``u_bank0``, ``SIGNOFF PASS``
   * - 16-request-closure
     - b3b2416
     - sign-off
     - ``hudson_lsu``
     - +16.9
     - 0
     - +1.7
     - 0
     - 3 DRC markers, 1 router violation
     - 1 slew pin; 5 router violations after the ECO
   * - 17-top-signoff
     - 1f398e7
     - sign-off
     - ``hudson_lsu``
     - +16.0
     - 0
     - +0.6
     - 0
     - 0
     - ``SIGNOFF PASS``; the partitions pass again on the GDS files it merges; flat timing met after the
       last ECO stage
   * - 18-top-clock-balance
     - 3520c7e
     - sign-off
     - ``hudson_lsu``
     - +53.1
     - 0
     - +5.0
     - 0
     - 0
     - ``SIGNOFF PASS``; the tree balanced against the partitions' flops, flat timing met without moved
       budgets; 23,735 cells of its own
   * - 19-rebuild
     - 7e73aba
     - sign-off
     - ``lsu_bank``
     - +11.7
     - 0
     - +8.9
     - 0
     - 0
     - ``SIGNOFF PASS`` again, the same layout rebuilt on a new machine
   * - 19-rebuild
     - 7e73aba
     - sign-off, all but the constraint audit, which was stopped
     - ``lsu_req``
     - +35.2
     - 0
     - +4.9
     - 0
     - 0
     - placed at 0.58 and sized at global route; 52,716 cells
   * - 19-rebuild
     - 7e73aba
     - sign-off, 28 passed, ``levels`` failed
     - ``hudson_lsu``
     - +60.3
     - 0
     - +9.8
     - 0
     - 0
     - setup repair after the tree on failing paths alone; 23,673 cells of its own; flat +39.2 / +9.2 ps
   * - 20-owed-fills
     - aebeb79
     - sign-off
     - ``lsu_bank``
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - ``SIGNOFF PASS``; SRAM setup and hold checks derated to 55 ps; 17,928 cells
   * - 20-owed-fills
     - aebeb79
     - sign-off
     - ``lsu_req``
     - +1.9
     - 0
     - +6.7
     - 0
     - 0
     - ``SIGNOFF PASS``, constraint audit included; release loop held to 100 ps in layout, sized at global
       route on failing paths alone; 53,445 cells
   * - 20-owed-fills
     - aebeb79
     - sign-off
     - ``hudson_lsu``
     - +72.6
     - 0
     - +11.5
     - 0
     - 0
     - ``SIGNOFF PASS``, every partition counted with its own run; 24,507 cells of its own; flat +40.4 /
       +11.3 ps, release loop +116.5 ps
   * - 21-eco-revision
     - 45e0aa0
     - sign-off
     - ``lsu_bank-eco``
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - ``SIGNOFF PASS``; the base layout; ``lsu_bank-base`` passed again with the same figures
   * - 21-eco-revision
     - 45e0aa0
     - sign-off
     - ``lsu_req-eco``
     - +0.2
     - 0
     - +3.9
     - 0
     - 0
     - ``SIGNOFF PASS``; ECO A 73 and ECO B 149 cells added, none moved; flat +22.8 / +6.8 ps, release
       loop +22.8 ps; ``lsu_req-base`` passed again with the same figures
   * - 21-eco-revision
     - 45e0aa0
     - sign-off
     - ``hudson_lsu-eco``
     - +72.6
     - 0
     - -47.2
     - 0
     - 0
     - ``SIGNOFF FAIL`` on ``slack`` alone: hold into ``u_req/apb_pwdata[1]``, a pin the base leaves unread
   * - 22-eco-top-hold
     - 7e44dd1
     - sign-off
     - ``lsu_req-eco``
     - +4.4
     - 0
     - +4.3
     - 0
     - 0
     - ``SIGNOFF PASS``; ECO A 73 and ECO B 194 cells added (45 hold buffers on the APB inputs), none moved;
       flat +21.7 / +6.2 ps, release loop +21.7 ps
   * - 22-eco-top-hold
     - 7e44dd1
     - sign-off
     - ``lsu_bank-eco``
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - ``SIGNOFF PASS``; run again on this machine, for the top's ``levels``, with the figures of run 21
   * - 22-eco-top-hold
     - 7e44dd1
     - sign-off
     - ``hudson_lsu-eco``
     - +72.6
     - 0
     - +11.5
     - 0
     - 0
     - ``SIGNOFF PASS``, with ``frozen`` and ``levels``; 92.7 mW, IR drop 2.19%; the first full run on this
       machine stopped in ``power``, ``ir`` and ``levels`` for want of the bank's revision report
   * - 23-base-signoff
     - ad54804
     - sign-off
     - ``lsu_bank-base``
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - ``SIGNOFF PASS``; the figures of run 20, record rows unchanged
   * - 23-base-signoff
     - ad54804
     - sign-off
     - ``lsu_req-base``
     - +1.9
     - 0
     - +6.7
     - 0
     - 0
     - ``SIGNOFF PASS``; the figures of run 20, record rows unchanged
   * - 23-base-signoff
     - ad54804
     - sign-off
     - ``hudson_lsu-base``
     - +72.6
     - 0
     - +11.5
     - 0
     - 0
     - ``SIGNOFF PASS``, with ``levels``; the figures of run 20, record rows unchanged
   * - 23-base-signoff
     - 89c7755
     - sign-off
     - ``lsu_bank-eco``
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - ``SIGNOFF PASS``; the figures of run 22, record rows unchanged
   * - 23-base-signoff
     - 89c7755
     - sign-off
     - ``lsu_req-eco``
     - +4.4
     - 0
     - +4.3
     - 0
     - 0
     - ``SIGNOFF PASS``, with ``frozen``; the figures of run 22, record rows unchanged
   * - 23-base-signoff
     - 89c7755
     - sign-off
     - ``hudson_lsu-eco``
     - +72.6
     - 0
     - +11.5
     - 0
     - 0
     - ``SIGNOFF PASS``, with ``frozen`` and ``levels``; the figures of run 22, record rows unchanged
   * - 24-make-signoff
     - 732f998
     - sign-off
     - ``lsu_bank-base``
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - ``SIGNOFF PASS`` under ``make signoff`` from a clean checkout; the figures of run 20
   * - 24-make-signoff
     - 732f998
     - sign-off
     - ``lsu_req-base``
     - +1.9
     - 0
     - +6.7
     - 0
     - 0
     - ``SIGNOFF PASS`` under ``make signoff``; the figures of run 20
   * - 24-make-signoff
     - 732f998
     - sign-off
     - ``lsu_bank-eco``
     - +28.1
     - 0
     - +9.0
     - 0
     - 0
     - ``SIGNOFF PASS`` under ``make signoff``; the figures of run 22
   * - 24-make-signoff
     - 732f998
     - sign-off
     - ``lsu_req-eco``
     - +4.4
     - 0
     - +4.3
     - 0
     - 0
     - ``SIGNOFF PASS``, with ``frozen``, under ``make signoff``; the figures of run 22
   * - 24-make-signoff
     - 732f998
     - sign-off
     - ``hudson_lsu-base``
     - +72.6
     - 0
     - +11.5
     - 0
     - 0
     - ``SIGNOFF PASS``, with ``levels``, under ``make signoff``; the figures of run 20
   * - 24-make-signoff
     - 732f998
     - sign-off
     - ``hudson_lsu-eco``
     - +72.6
     - 0
     - +11.5
     - 0
     - 0
     - ``SIGNOFF PASS``, with ``frozen`` and ``levels``, under ``make signoff``; the figures of run 22
   * - 24-make-signoff
     - 732f998
     - sign-off
     - all
     -
     -
     -
     -
     -
     - ``make signoff`` exits 2: own checks ``check-floorplan`` (request placed at 46.3% utilization) and ``layout-figures`` (bank routed at 53.2%) miss
