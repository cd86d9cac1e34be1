The top's last fixes and flat timing
====================================

Run 16 left the top (commit b3b2416) with one router violation at the notch corner (3 DRC markers), one
pin over the slew limit (``u_bank0/fill_set[6]``, 334 ps against the bank view's 314 ps) and a ``levels``
check that waited for the partitions' own runs on their rewritten GDS files. This run judged the
partitions' GDS files, added a last ECO stage to the top (``flow/eco_fix.tcl``), ran flat timing across the
hierarchy on the routed layouts for the first time since run 13, and found and repaired the port timing
that only flat timing shows. The partitions' layouts did not change; every top build ran from committed
files at the pinned 8 threads. Figures are the flow's own unless they name sign-off or flat timing.

The partitions' own runs
------------------------

``signoff run signoff/LEVEL.toml --record`` on the layouts that the top merges (the request partition's of
commit d9aebb6 and the bank's of run 14, both rebuilt unchanged since; GDS files as written in run 16):

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsu_bank``
     - ``lsu_req``
   * - verdict
     - ``SIGNOFF PASS`` (27 passed)
     - ``SIGNOFF PASS`` (26 passed)
   * - setup slack, SS
     - +11.7 ps
     - +11.4 ps
   * - hold slack, FF
     - +8.9 ps
     - +3.9 ps
   * - power at the workload
     - 20.16 mW
     - 7.01 mW

The last ECO stage
------------------

The violation and the slew pin both lay on ``u_bank0``'s fill-stage wires. The slew pin hangs on a
``CKINVDCx20`` (the stage register's QN inverter), which the ECO's slew rounds cannot make larger, and the
ECO's held ``repair_design`` had left it at 300 ps in the flow's reading before the reroute took it to
318 ps. The violation (M6 spacing and end of line, V6 cut spacing at (122.03, 146.38) µm) sits on the
topmost M6 track under ``u_req``'s edge, between the wires of two of the ECO's buffers that stand side by
side 1.8 µm from it, in the rows above the notch.

``eco_fix.tcl`` runs after the ECO, on its database, in three steps:

1. Slew: larger drivers, then buffers on the nets that the flow still reads over 305 ps, with every other
   net held (``tools/hooks/eco_fix_slew.tcl``). At 290 ps the step also took nine of ``u_req``'s
   unbuffered wires to ``u_bank3`` (sign-off passes them; the flow reads up to 303 ps), and the reroute of
   their buffers in the channel between the lower banks showed about 110 M7 shorts in its first
   iterations; that trial was stopped. At 305 ps it buffers ``fill_set[6]`` alone (5 buffers on 2 nets).
2. Port timing as flat timing reads it (below).
3. Router violations: the cells of the nets that a marker names, within 3 µm of it, move 3 µm away along
   their row, the legaliser places them, and those nets are routed again. A first form of this step, with
   placement blockages over the markers' windows, was tried in a run that shared its output folder with
   another trial by mistake, so its result (1,711 violations after moving every cell in the windows) is
   not taken as a judgement of that form; the targeted move replaced it.

With steps 1 and 3 alone the stage took 4 minutes and left no router violation and no pin over 305 ps;
sign-off's ``slack`` and ``electrical`` checks on that layout passed (setup +16.9 ps, hold +1.7 ps, no pin
over a slew limit).

Flat timing and the port budgets
--------------------------------

``make figures`` on that layout read the whole design flat (each level's final netlist and parasitics,
``read_spef -path`` for each partition copy) in both modes at SS and FF. Inside the partitions and between
them it met (setup +7.1 ps, hold +9.8 ps inside; +39.0 ps and +41.3 ps between partitions), but hold
missed at 548 L2 inputs, worst -19.0 ps at ``fill_data[502]``, and the outputs had 1.6 ps of setup.

The port budgets count from the mean clock arrival (``at_mean_arrival`` in the constraints). The top alone
takes that mean over its own registers; flat, it is the mean over all 23,296 ``clk`` sinks, most of them in
the partitions. The clock arrival at SS, flat, by group:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean (ps)
     - earliest to latest (ps)
   * - the top's own
     - 2,232
     - 513.7
     - 488.7 to 529.1
   * - ``u_req``
     - 8,368
     - 450.9
     - 430.5 to 475.1
   * - ``u_bank0`` to ``u_bank3``
     - 3,164 each
     - 461.5 to 473.2
     - 450.7 to 483.8
   * - all
     - 23,296
     - 467.0
     -

The top's tree clocks its own registers about 47 ps after the whole design's mean at SS. Flat timing took a
``u_req`` flop at 241.9 ps (FF) as the reference, the top alone ``u_fill.evict_data[45]`` at 267.1 ps: hold
at the L2 inputs reads 25 ps worse flat (``fill_data[502]``: -19.0 ps flat, +6.3 ps alone), and setup at the
outputs 101 ps worse (``miss_addr[13]``: -2.8 ps flat, +98.4 ps alone, on a build with step 2 repairing hold
only). Step 2 of ``eco_fix.tcl`` therefore lowers the L2 inputs' minimum input delay by 25 ps and raises the
maximum output delay of the outputs that the top's registers drive by 101 ps, repairs setup and hold to
5 ps against those, and reads the constraints again: 9 cells resized for setup, 1,666 hold buffers, 2,939
nets routed again, no router violation left after step 3. Balancing the top's tree against the partitions'
flops would cure the cause; it needs a new clock tree and route of the top and was not tried in this run.

.. list-table::
   :header-rows: 1

   * - flat timing (``make flat-timing``)
     - before step 2
     - after
   * - setup, SS, worst
     - +1.6 ps (``evict_data[449]``)
     - +7.1 ps (inside ``u_req``); +14.9 ps at the top's own paths
   * - hold, FF, worst
     - -19.0 ps (``fill_data[502]``; 548 endpoints below 0)
     - +8.6 ps (``evict_ready``)
   * - hold, FF, partition to top / top to partition
     - +14.8 / +27.6 ps
     - +14.2 / +28.0 ps

Shift mode reads the same hold figures; its setup has microseconds of margin at the slow scan clock.

The first flat reading had passed ``make flat-timing`` without a word, since the script only wrote figures.
It now fails when a mode's worst setup or hold slack is negative, after writing them, and
``make figures-bad-case`` shows it failing on two flops clocked at 20 ps.

Sign-off of the top
-------------------

``signoff run signoff/hudson_lsu.toml --record`` on the top of commit 1f398e7 (the partitions as above):

.. list-table::
   :header-rows: 1

   * - figure
     - ``hudson_lsu``
   * - verdict
     - ``SIGNOFF PASS`` (29 passed)
   * - setup slack, SS (on the partitions' views)
     - +16.0 ps (``req_addr[84]`` into ``u_req``)
   * - hold slack, FF
     - +0.6 ps (``u_req`` to ``u_miss.second[37]``; flat timing reads this path at +14.2 ps)
   * - router violations, DRC
     - 0; the deck's judged rules clean on the 174 of 868 windows that it ran on
   * - pins over a slew limit
     - 0
   * - static IR drop on the bump sources
     - 2.06% (VDD), 2.18% (VSS), against 2.5%; the partitions now count with their own runs' power
   * - power at the workload
     - 92.5 mW (each bank 20.16 mW, the request partition 7.01 mW, the rest the top's own cells)
   * - ``levels``
     - both partitions judged on the GDS files that the top merges

From the top's report::

    PASS  routing      6 of 6 items passed, 421 s
    PASS  electrical   13 of 13 items passed, 200 s
    PASS  slack        36 of 36 items passed, 203 s
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  lvs          7 of 7 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 2068 s
            note: the deck ran on 174 of the die's 868 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS hudson_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck reads a sample of the top: 174 of its 868 windows a run. Two more draws on the same layout
(``signoff run signoff/hudson_lsu.toml --only drc --seed 2``, then ``--seed 3``, each with its own
``--out``) passed as well, with 137,169 and 144,209 markers in the 14 rules that the check does not judge
(138,037 in the full run), so each read other windows.

The pending rows of the top (``drc``, ``levels``, ``routing``, ``electrical``) are gone from
``signoff/pending``. Sign-off's hold at the top is thin (0.6 ps) on the paths from ``u_req`` into the miss
registers; it reads them through the request partition's timing view, and flat timing gives the same paths
14 ps more.

The project's own figures on this layout (``make figures``): the top's ``clk`` reaches its 1,561 port
registers in 488.9 to 530.2 ps at SS (skew 41.3 ps, clock-pin slew at most 43.7 ps); utilization of the top's
own core 16.3%; channels 11.064 to 11.976 µm; SLVT 0.5% of the top's 25,689 cells. The placed total is
151,287 cells (17,580 a bank, 55,278 the request partition, 25,689 the top) with 40 SRAMs.

Protocol models
---------------

The Debian package ``rumur`` (2025.02.02) was installed on this machine, and ``make model`` ran both models:
the message model passed in 11 s (121,967 states, 274,168 rules fired) and the pipeline model in 126 s
(5,328,766 states, 10,095,158 rules fired), each under the five-minute limit. ``make model-faults`` caught
every deliberately broken rule of both models (7 and 7) with an error trace.
