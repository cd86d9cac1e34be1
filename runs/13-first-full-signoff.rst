First full sign-off at every level
==================================

``signoff run signoff/LEVEL.toml --record`` was run on the routed layouts of each level, one at a time, with
4 threads: the bank at commit 11869a4 (its layout is rebuilt unchanged by the later commits), the request
partition and the top at commit cf48d5c. The checks that failed on the configuration alone were then
corrected and run again with ``--only`` (below).

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsu_bank``
     - ``lsu_req``
     - ``hudson_lsu``
   * - verdict
     - 27 passed; ``record`` failed on a stale pending row
     - 21 passed; failed ``rtl``, ``crossings``, ``slack``, ``electrical``, ``exceptions``
     - 13 passed; failed ``placement``, ``routing``, ``lvs``, ``drc``, ``crossings``, ``levels``, and ten checks that need its parasitics
   * - setup slack, func, SS
     - +24.1 ps
     - -1.0 ps
     - not run (-229.3 ps at global route)
   * - hold slack, FF
     - +7.6 ps
     - +1.1 ps
     - not run (-28.4 ps at global route)
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
     - 95,627 and 8,651
   * - static IR drop
     - 0.25%
     - 0.11%
     - not run
   * - power at the workload
     - 20.3 mW (SRAMs 15.0 mW)
     - 6.6 mW
     - not run
   * - clock latency, skew, port skew
     - 197 ps, 17 ps, 11 ps
     - 392 ps, 37 ps, 22 ps
     - partitions within 15 ps of the top's mean (flow, run 12)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.4%, 98.6%
     - passed
   * - mutants, all and control
     - 90%, 95%
     - 90%, 85%
     - passed
   * - placed cells
     - 18,035
     - 49,401
     - 23,479 and 5 partitions

From the request partition's report::

    fail slew/func/SS: 17 pins over; worst output8269/A 0.3897 ns (at most 0.32)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: req_addr[134], ...
    fail setup/func/SS: -0.001009 ns (at least 0), fill_done to u_lanes.fill_line_q[16]$_DFFE_PP_/D
    fail setup/shift/SS: -3.8819 ns (at least 0), rst_n to u_apb.u_core_reset_sync.stage1$_SDFF_PP0_/D
    fail registers: 45 of 8254 registers' next states differ from the RTL: u_lanes.pending[0][0], ...
    fail other/presetn: presetn: matches no crossing that an earlier entry has not taken

Three of the request partition's failures were in its configuration and constraints. The crossing bound
between ``clk`` and ``pclk`` was 1,111 ps in every mode, so in shift the core reset's 4.5 ns budget could not
meet it; the bound is now one period of ``clk``. A crossing entry for ``presetn`` in shift matched nothing,
because sign-off does not search the shift mode; it is removed, at the top too. The register match of
``rtl`` fails on 45 lane registers whose next-state logic synthesis rewrote, while ``equiv`` proves the
netlist equal to the RTL; the lanes are listed under ``[[retimed]]``. The ``exceptions`` failure named a line
that had moved while the run read an edited SDC. ``--only crossings`` and ``--only rtl`` then passed on the corrected configuration, and ``--only slack`` left only the 1.0 ps of setup in func (listed as pending).

What stays open at the request partition is its electrical check and the 1.0 ps of setup. The strip is
routed without repair at global route (run 10), and its ECO repairs setup and hold only, so 17 slot bus
output buffers drive long wires with up to 390 ps of slew, and 7 request address ports lost their port
buffer in the setup repair. Both are listed in ``signoff/pending``.

The top's full run read the first-pass layout of run 12. Its own checks of design, structure, equivalence,
bench, coverage, mutants, gate simulation and RTL pass. Placement, routing, LVS and DRC fail on the unfinished
route (13,949 tracks of global-route overflow, 95,627 router violations, 68 open nets, 331 shorts, 8,651
DRC markers), and 367 cells stand outside their strip regions. Sign-off's extraction of this layout writes a
net with no connection (``parasitics/SS.spef`` line 1,448,885), which stops the timer, so parasitics, slack,
clocks, electrical, power, IR, corners, sdc, constrained and exceptions could not run; they wait for a top
that routes. The crossings check first failed on 97 crossings that the func-mode false paths on the scan
ports had made asynchronous and on the core reset into ``u_req``; both are now listed with their reasons, and
``--only crossings`` passes. ``levels`` fails because the partitions' last full runs are not clean.

Each failure is listed in ``signoff/pending`` with its figure and cause.
