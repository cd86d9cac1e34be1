Hold at the top's APB pins of the ECO revision
==============================================

This run repairs the one check that kept the ECO revision from sign-off: hold at the top on the wires
into the patched request partition's APB pins. Every level was built again from the checkout on a new
machine at the thread counts that ``flow/flow.mk`` pins, with version 1.6d of the sign-off command; the base
layouts came out with the figures of run 20.

The miss
--------

``hudson_lsu-eco``, run after commit 3984682 (run 21), failed its full run on ``slack`` alone:
``apb_pwdata[1]`` to ``u_req/apb_pwdata[1]``, -47 ps at SS, -39 ps at TT and -33 ps at FF, with 2
endpoints missing, of which the report names the worst.
Every other check, ``frozen`` and ``levels`` included, passed. Its figures are the ``hudson_lsu-eco`` rows
of ``signoff.csv`` until this run's pass replaced them (hold -0.047243 ns).

The top repaired hold on its wires to ``u_req`` against the base's timing views. The base leaves
``apb_pwdata[1]`` unread (CTRL bit 1 is reserved there), so its view had no check on that pin and the top's
wire got no hold delay; the patched view checks it against the ONE_SLOT flop.

Flat timing did not show the miss (hold across the hierarchy +6.8 ps in run 21). Both read the APB inputs
from the mean ``pclk`` arrival at the registers (``at_mean_arrival``). Flat timing sees those registers
inside ``u_req`` and sets the inputs' external delay at 49.9 ps (FF) and 82.8 ps (SS) after the clock edge,
by a report of ``apb_pwrite``, ``apb_pwdata[1]`` and ``apb_paddr[8]`` in a flat session of this run's
netlists; the top's run, which sees ``u_req`` through its views and has no ``pclk`` register of its own,
sets it at 0. On these pins the top's run is the stricter of the two by about 50 ps at FF.

The first repair and the second miss
------------------------------------

The first repair put six BUFx2 hold buffers between ``apb_pwdata[1]`` and the patch's loads. The patch
reported 33 inputs that the base leaves unread, of which the patch reads only ``apb_pwdata[1]``. The top's
slack check (``signoff run ... --only slack``) then failed on another pin, which the first run's count of 2
endpoints may have held::

    fail hold/func/FF: -0.013846 ns (at least 0), apb_pwrite to u_req/apb_pwrite; 1 of 11569 endpoints miss

The base reads ``apb_pwrite``, but the patch's path from it to the ONE_SLOT flop (port buffer, inverter,
AOI221) is shorter than the base's, so the pin's hold requirement in the patched view rose from -11.7 to
+20.5 ps at FF (-37.5 to +33.8 ps at SS). Comparing the hold arcs of the base and patched views pin by pin
showed the same on ``apb_paddr[3]`` to ``apb_paddr[11]`` (up to +14.7 ps at FF, +39.0 ps at SS), still met
at the top, and on ``rst_n`` (+10.0 ps at FF, +25.2 ps at SS).

The repair
----------

``flow/eco_patch.tcl`` now puts a chain of BUFx2 hold buffers between each APB input that the patch reads
and the patch's own loads of it, while the base's loads keep the port net: three buffers for each input
the base reads (about 36 ps at FF and 75 ps at SS, which covers ``apb_pwrite``'s rise) and six for
``apb_pwdata[1]``. It stops on any input that the base leaves unread and the patch reads without such a rule.
``rst_n`` is left as it is: it is a ``clk`` input with a setup budget, and the top meets its hold.

::

    eco_patch: 33 input signals unread in the base
    eco_patch: inputs unread in the base and read by the patch: apb_pwdata[1]
    eco_patch: hold buffers ahead of the patch's loads of apb_paddr[10]:3 ... apb_pwdata[1]:6 apb_pwrite:3
    eco_patch: 267 cells added, 0 base cells moved
    ECO A: 73 cells added (5 flops)
    ECO B: 194 cells added (3 flops)
    base cells moved: 0, resized: 0, removed: 0

In the patched views every APB pin's hold requirement is now at or below the base's (``apb_pwrite``
-13.3 ps at FF, ``apb_pwdata[1]`` -36.0 ps at FF and -90.8 ps at SS); ``rst_n`` keeps its rise. Inside the
partition the patch path from ``apb_pwdata[1]`` meets hold by 78.7 ps at FF.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top's slack check after the first repair (``--only slack``)
     - ``SIGNOFF PARTIAL``, slack failed: ``apb_pwrite``, -13.8 ps at FF, -13.0 ps at SS
   * - top's slack check after the repair (``--only slack``)
     - slack passed, 36 of 36 items, hold +11.5 ps, setup +72.6 ps
   * - equivalence, scan shift, reset check, ECO count
     - ``Verdict: EQUIVALENT``; ``SCAN SHIFT PASS: 32 chains, 4379 bits`` and ``104 chains, 19120 bits``;
       ``RESET CHECK PASS`` for ``lsu_req`` and ``hudson_lsu``; ``eco_count: PASS``
   * - flat timing (``make flat-timing-eco``)
     - setup +21.7 ps, hold +6.2 ps, release loop +21.7 ps (``u_slots.g_record[3].stored[168]`` to
       ``u_slots.bus_first[22]``)
   * - ``lsu_req-eco``
     - ``SIGNOFF PASS lsu_req-eco: 28 passed``: setup +4.4 ps (``out_complete[13]`` to ``u_lanes.failing[3]``,
       the base's input budget), hold +4.3 ps, IR drop 0.18%, 6.82 mW, mutants 93% and 100% (control) with the
       base's two survivors, frozen with 0 changes outside the new flops, ``cells_added`` 267,
       ``cells_moved`` 0
   * - ``hudson_lsu-eco``, first full run
     - ``SIGNOFF FAIL``: 27 checks passed, ``slack`` among them (setup +72.6 ps, hold +11.5 ps), and
       ``frozen``; ``power``, ``ir`` and ``levels`` stopped with ``there is no file
       build/signoff/lsu_bank-eco/report.json``, since the bank's revision run of run 21 was made on
       another machine. ``lsu_bank-eco`` was run again for them
   * - ``lsu_bank-eco``
     - ``SIGNOFF PASS lsu_bank-eco: 28 passed``, the figures of run 21 (setup +28.1 ps, hold +9.0 ps, IR drop
       0.28%, 20.26 mW); its record rows are unchanged
   * - ``hudson_lsu-eco``
     - ``SIGNOFF PASS hudson_lsu-eco: 30 passed``, with ``frozen`` (ports and netlist, 0 changes) and ``levels``
       (both partitions' revision runs pass): setup +72.6 ps (``miss_ready`` to ``u_miss.head[39]``), hold
       +11.5 ps, 92.73 mW, IR drop 2.07% (VDD) and 2.19% (VSS) on the bump sources, mutants 97% and 100%
       (control) with the base's survivor at ``rtl/lsu_lanes.sv`` line 533; the DRC deck read 174 of the
       die's 868 windows

Not run
-------

The base levels' full runs were not repeated; their layouts were rebuilt with the figures of run 20.
