ECO revision
============

This run builds the ECO revision, the base design with ECO A (store priority) and ECO B (one slot per bank
access), on the routed base layouts. It also rebuilds every base level from the checkout on a new machine
at the pinned thread counts, with version 1.6d of the sign-off command.

Base layouts
------------

The rebuilt base layouts gave the same figures as run 20. ``lsu_bank-base`` and ``lsu_req-base`` passed
their full runs under the renamed configurations (setup +28.1 and +1.9 ps, hold +9.0 and +6.7 ps, 20.26 and
6.80 mW, their record rows unchanged), and flat timing again read setup +40.4 ps, hold +11.3 ps and release
loop +116.5 ps. The top's base run was repeated only for ``lock``, ``design`` and ``levels``, which read
both partitions' new base runs and passed; its other figures are those of run 20.

The patch
---------

Both ECOs are written as RTL (``eco/rtl.patch``) and bench (``eco/tb.patch``) patches. The synthesized
ECO RTL has 35,033 cells against the base's 34,888. Its netlist is not laid out: the layout takes the
routed base partition and adds the patch logic, which ``flow/eco_patch.tcl`` builds from two small mapped
modules and a few gates of its own.

The first attempts stopped on three things that the routed netlist does not show at the RTL:

- Hold repair puts buffers between a flop's output and the next SI, so "the next SI" had to be traced
  through buffers (``eco_patch: u_slots.valid[0]$_SDFF_PP0_ ends its scan chain``).
- Repair's inverter pairs share the scan path with logic. ``u_slots.blocked[3]`` reaches its next SI
  through ``hold20578``, ``_32048_`` (INVx5), ``rebuffer17416`` and ``hold24712``, and ``_32048_`` also
  drives the release loop. Moving every load of the block bits to the store-turn term would have put the
  term on the scan path, so the script cuts the scan branch off where it leaves the shared cells and feeds
  it from the flop again, through a new inverter where that point is inverted (one case).
- The first timing read -122.8 ps: the store-turn flop was an RVT x1 (217 ps to QN) and the patch gates LVT
  x1, and the report used the layout mode's loop bound of the period less 100 ps. The store-turn flop is
  now an SLVT x4, the store-priority patch is mapped in SLVT alone, the inverters that feed its eight
  gates are made x3, and the revision is timed at the full period, since the ECO terms are what the 100 ps
  were kept for.

::

    ECO A: 73 cells added (5 flops)
    ECO B: 149 cells added (3 flops)
    base cells moved: 0, resized: 0, removed: 0
    fill cells: 252429 in the base, 251675 after the patch
    eco_count: PASS

ECO B gates 114 compare nets, which feed 204 record flops, through 10 buffers and a root buffer from the
synchronizer. Each new flop has a hold buffer to the next SI. The router took 402 nets again and ended with
no violation.

Checks of the revision
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the patched netlist with the ECO RTL (``make equiv-eco``)
     - ``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` held at 0
   * - scan shift (``make scan-shift-eco``)
     - ``SCAN SHIFT PASS: 32 chains`` (the partition), ``SCAN SHIFT PASS: 104 chains`` (the top)
   * - four-state reset check (``make reset-check-lsu_req-eco reset-check-hudson_lsu-eco``)
     - ``RESET CHECK PASS`` at both levels
   * - flat timing (``make flat-timing-eco``)
     - setup +22.8 ps, hold +6.8 ps, release loop +22.8 ps (``u_slots.g_record[3].stored[168]`` to
       ``u_slots.bus_first[22]``), against +116.5 ps in the base
   * - bench, coverage and mutants of the ECO sources (``make ci-function-eco``)
     - every run passes; lines 99.4%, branches 98.7%, mutants 93% and 100% (control), with the base's two
       survivors. Of the drawn mutants one lies in the ECO logic (the store turn's reset), caught by
       ``clash``. The ECO tests fail on the base RTL (below).
   * - ``lsu_bank-eco``
     - ``SIGNOFF PASS lsu_bank-eco: 28 passed``, the figures of the base
   * - ``lsu_req-eco``, first run (commit d37d0b9)
     - ``SIGNOFF FAIL``: ``slew/func/SS: 3 pins over; worst eco_b_one_slot_root/A 0.4241 ns (at most
       0.32), eco_b_scan_hold_7/A 0.3939 ns``, and a frozen exception (``FILLER*``) that matched nothing.
       The synchronizer's second stage became an x4 flop and the exception was dropped (commit 45e0aa0).
   * - ``lsu_req-eco`` (commit 45e0aa0)
     - ``SIGNOFF PASS lsu_req-eco: 28 passed``: setup +0.2 ps (``out_complete[13]`` to
       ``u_lanes.failing[3]``, a base input-budget path, +1.9 ps in the base), hold +3.9 ps, IR drop 0.18%,
       6.82 mW, frozen with 0 changes outside the new flops, ``cells_added`` 222, ``cells_moved`` 0
   * - ``hudson_lsu-eco`` (after commit 3984682)
     - ``SIGNOFF FAIL``, on ``slack`` alone: hold ``apb_pwdata[1]`` to ``u_req/apb_pwdata[1]``, -47 ps at SS,
       -39 ps at TT, -33 ps at FF, 2 endpoints; every other check passed. Repaired in run 22

The ECO tests run inside ``clash`` and ``apb``, since the bench already has twelve runs. On the base RTL the
clashing load behind a stream of loads returned 140 cycles after its store against a bound of 27, and with
ONE_SLOT written the four loads of one row still returned in one cycle and CTRL read back 0x1 for 0x3.

The release loop spends 93.7 ps of its 116.5 ps reserve: the store bits now pass an inverter and the
store-turn gate (36 and 38 ps before the inverters were made larger) ahead of the loop.

Not run
-------

The ECO tests were not run at 6 or 12 slots. The protocol models do not model either ECO. The revision has
no independent design review of its own.
