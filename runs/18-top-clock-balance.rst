The top's clock tree balanced against the partitions
=====================================================

Run 17 left the top's tree clocking its own registers about 47 ps (SS) after the partitions' flops, while
the port budgets count from the mean over all registers. The top met its ports only through the last ECO
stage's repair against budgets moved by the offsets that flat timing gave, and sign-off's hold at the top
was 0.6 ps. This run balanced the tree at its cause, rebuilt the top from its clock stage on, ran flat
timing and the top's full sign-off. The partitions did not change. Every top build ran at the pinned
8 threads; figures are the flow's own unless they name sign-off or flat timing.

Cause
-----

The tree builder sets each partition's clock pin against the latest sink of its view
(``max_clock_tree_path``). A bank's view gives 118.7 to 201.0 ps at SS, but its flops lie at 175.8 ps on
average; the request partition's gives 315.2 to 368.4 ps against a mean of 335.4 ps. The new latency stage
(``flow/latency.tcl``, ``make latency-LEVEL``) measures that mean on each routed partition with its own
parasitics, at SS and FF, by the same mean clock arrival that the constraints use. Added to the arrival at
each pin, it showed the partitions' flops 49 to 66 ps (SS) before the top's registers on the routed top of
run 17.

.. list-table::
   :header-rows: 1

   * - partition
     - flops' mean behind ``clk``, SS
     - FF
   * - ``lsu_bank``
     - 175.8 ps
     - 105.5 ps
   * - ``lsu_req``
     - 335.4 ps
     - 202.9 ps

Fix and trials
--------------

After the tree is built, ``flow/cts_top.tcl`` now puts ``BUFx4`` buffers ahead of the leaf buffer that
drives each partition's pin (the upper banks share one), beside that leaf buffer's own driver, one at a time,
until the mean over the pins' arrival plus the flops' mean lies within half a buffer of the top registers'
mean. One buffer served each bank leaf and two the request partition's.

Three builds of the clock stage were routed, each judged by its detailed route:

.. list-table::
   :header-rows: 1

   * - build
     - delay buffers
     - setup repair after the tree
     - detailed route
   * - 1
     - beside the pins' leaf buffers
     - as before
     - ended with 1,557 violations, 1,300 of them in the junction of the channels above ``u_req``; the
       ECO's reroute was stopped at about 1,000
   * - 2
     - ahead of the leaf buffers
     - as before
     - ended with 1,689 violations, again in the junction; stopped before the ECO
   * - 3
     - ahead of the leaf buffers
     - keeps placement's buffers (``-skip_buffer_removal``)
     - 0 violations after 26 minutes

With the partitions clocked later, setup had more room after the tree, and the repair took 59 to 74 of
placement's buffers out of the junction (365 there after placement, 291 to 306 after the tree). In build 1
the junction's wires on M2 to M4 grew by 6 to 10% against run 17, and the router could not finish there.
Build 2 had already moved the delay buffers out of the junction and failed there all the same, while
build 3, which kept placement's buffers, routed clean. The delay buffers stay out of the junction.

The last ECO stage
------------------

The ECO stage left 23 violations at the notch corner; the last stage's marker step cleared them in one round,
as in run 17. Its port step, which repaired the L2 inputs' hold and the outputs' setup against moved
budgets, was removed, since the offsets came from the imbalance.

Flat timing then read the top alone's worst endpoint 29 ps worse: the hit exchange from ``u_bank1`` into
``u_bank3``'s SRAM write mask (``ok_in[14]``), +27.3 ps on the banks' views and -1.7 ps flat. A view carries
no derate on its inner paths, and the top derates only at the pins. In run 17 the same path read +39.0 ps
flat; the top's wire on it lost about 31 ps and the launching bank's clock moved 9 ps later against
``u_bank3``. Three of ``u_bank3``'s ``ok_in`` pins were the top's only endpoints under 45 ps, so the stage now
repairs setup to 45 ps: 6 cells changed (5 threshold swaps and one larger buffer), 2 nets routed again, and
the view's worst setup rose from +27.3 ps to +56.0 ps. Review row F9 records the case.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (commit 1f398e7)
     - this run
   * - partitions' flops against the top's registers, SS (clock balance report)
     - -49 to -66 ps
     - -6.1 to +8.1 ps
   * - the same at FF
     - -25 to -35 ps
     - -8.2 to +4.6 ps
   * - flat clock arrival at SS, late: top's registers / all 23,296 sinks
     - 513.7 / 467.0 ps
     - 489.7 / 501.8 ps
   * - flat setup, worst (SS)
     - +7.1 ps (inside ``u_req``)
     - +7.1 ps (inside ``u_req``); +27.2 ps between partitions
   * - flat hold, worst (FF)
     - +8.6 ps
     - +7.5 ps (``fill_data[477]``)
   * - flat hold, partition to top / top to partition
     - +14.2 / +28.0 ps
     - +17.9 / +13.9 ps
   * - top's own cells
     - 25,689
     - 23,735
   * - utilization of the top's own core
     - 16.3%
     - 14.7%

Shift mode reads the same hold figures. The top lost 1,954 cells, most of them the hold buffers of the
removed port step.

Sign-off of the top
-------------------

``signoff run signoff/hudson_lsu.toml --record`` on the top of commit 3520c7e (the partitions as in run 17):

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - this run
   * - verdict
     - ``SIGNOFF PASS`` (29 passed)
     - ``SIGNOFF PASS`` (29 passed)
   * - setup slack, SS (on the partitions' views)
     - +16.0 ps
     - +53.1 ps (``u_bank3`` to ``u_bank1``)
   * - hold slack, FF
     - +0.6 ps (``u_req`` to the miss registers)
     - +5.0 ps (``fill_data[477]`` into the fill register); +6.7 ps from ``u_req`` to ``u_miss.head[41]``
   * - static IR drop on the bump sources
     - 2.06% (VDD), 2.18% (VSS)
     - 2.06% (VDD), 2.18% (VSS)
   * - power at the workload
     - 92.5 mW
     - 92.4 mW
   * - cell area of the top's own cells
     - 2,619 µm²
     - 2,343 µm²

From the report::

    PASS  routing      6 of 6 items passed, 364 s
    PASS  clocks       10 of 10 items passed, 723 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  lvs          7 of 7 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 1666 s
            note: the deck ran on 174 of the die's 868 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS hudson_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst hold at the top is now an L2 input into the top's own fill register, which the top alone and flat
timing read alike (+5.0 ps and +7.5 ps); the paths from ``u_req`` into the miss registers, which sign-off read
at +0.6 ps in run 17, read +6.7 ps.

Not run, and not covered
------------------------

The partitions were not run again: their layouts, views and GDS files are those of run 17, which the
``levels`` check confirms. The DRC deck read its usual sample of 174 windows, and two more draws on the same
layout (``--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``) passed as well, with 140,416 and
146,223 markers in the rules that the check does not judge (141,035 in the full run). No run covers every
window. The comments in ``flow/cts_top.tcl`` were edited after build 3, so a rebuild redoes the top from its
clock stage on, with the same commands.
