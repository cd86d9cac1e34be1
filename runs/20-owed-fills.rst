Owed fills, the APB side after its reset, the loop margin and the SRAM checks
=============================================================================

This run mends five faults in one layout pass and signs off every level again. In the RTL, the top's miss
stage keeps its count of owed fills through a core reset alone, the APB side no longer takes the core for in
reset after an APB reset, and the counter snapshot is no longer cleared by a core reset. In the constraints,
the SRAMs' setup and hold checks carry the same 10% derate as their delays, and the request partition's
layout holds the release loop to 100 ps. Every level was built again from its synthesis, at the thread
counts that ``flow/flow.mk`` pins, with version 1.6d of the sign-off command.

The RTL faults
--------------

A core reset cleared ``unanswered`` in ``lsu_miss``, and ``lsu_fill`` takes any fill once it is ready. A
fill owed for a request taken before the reset was then taken as an answer to the newest request. The
directed case of a stale fill (a load of ``L`` missing before the reset, a load, a store and an eviction of
``L`` after it, then the owed fill) returned ``28333e4d47606167`` for the stored ``2a18223ac5fe5b4f``, and in
the second form the next request was offered while the fill of the outstanding one was still owed.

The count now goes down when a fill is accepted, also at the edge that takes the request, and is kept
through a core reset alone; the next request waits until it is 0 and no accepted fill is in progress. Only
a reset of both domains at once clears it. For that the top has a synchronizer of ``presetn`` into ``clk``
(``u_reset.u_apb_sync``), and the interface now asks for both resets at power-up and for the handler to
answer every request it took before a core reset alone. The four-state reset check's power-up runs
``core_first`` and ``apb_first`` release the two resets in either order from a power-up with both low; run
with one reset at a time as before, they leave ``miss_valid`` and the miss port unknown (the check fails
with ``control X/Z: miss_valid ... in 2270 of 2842 samples``), which is why power-up needs both.

In ``lsu_apb`` the synchronizers of the core reset and core ready into ``pclk`` were reset by the APB reset,
so for two ``pclk`` edges after it STATUS read ``0x2`` and a counter read completed with 0. They now have no
reset. The ``clk`` side of the counter handshake is reset by the APB reset alone and the snapshot has no
reset, so a core reset no longer changes the snapshot while ``pclk`` may be capturing it.

The testbench's handler keeps its owed fills through a core reset alone and sends each with the data it
read when it took the request. ``reset_core`` goes on into eight stale-fill rounds (``rst_n`` low 4 to 9
cycles, and requests and fills at the reset edge) and the owed-count rounds, and ``reset_apb`` into reads
of ACCESSES (20) and MISSES (4) across APB resets of 4 to 6 cycles and STATUS reads in the first two cycles
after one. Both fail on the RTL of commit d868d13:

::

    BENCH FAIL cycle 5017: replay request port 1 addr 5400004c80 offered at edge 5017, before the block finished the last fill of ...
    BENCH FAIL cycle 15923: APB read of ACCESSES held through an APB reset of 4 pclk cycles: 00000000, expected 00000014

The new cases first ran as three runs of their own (``reset_stale_fill``, ``reset_owed_count``,
``reset_apb_read``, which still run alone), but sign-off allows twelve bench runs and failed its design
check on fifteen, so they run inside ``reset_core`` and ``reset_apb``. Three broken copies of the new miss
stage (no clear at a reset of both domains, no count of a fill or of a request at the reset edge) were each
caught.

The constraints
---------------

``constraints/lsu_bank.sdc`` and flat timing add ``set_timing_derate -cell_check 1.10``, early and late, on
both SRAM views, which times the data macro's 50 ps setup and hold at 55 ps (an early factor of 0.90 would
time hold at 45 ps).

The request partition's ``layout`` mode adds a maximum delay of the period less 100 ps from every register
of ``u_slots`` to the registers of ``u_slots``, the skids and the lanes and the clock gates there (2,079
startpoints to 8,219 registers and 50 gates at synthesis). Sign-off does not read it. Flat timing reports
the loop's worst slack at SS and fails under 100 ps.

The request partition
---------------------

The strip was placed at 0.58 as before (worst setup at placement +69.2 ps in the ``layout`` mode, which
holds the loop to 1,011 ps). In the first build its sizing at global route, with ``-skip_buffering`` as in
run 19, still took out 963 buffers and added 2,187, resized 8,512 cells and rebuilt 321 cones, since the
router's repair sizes every cell together before detailed routing. A third of the strip then asked for more
tracks than detailed routing can fill (up to 141% at (153.9, 51.3) µm), detailed routing left 1,351
violations and the ECO's reroute was still at 1,148 after five rounds: the build was stopped. The sizing now
comes from the tool settings (``tools/hooks/route_repair.tcl``) and works on the failing paths alone, with
no buffers and no cell moves.

.. list-table::
   :header-rows: 1

   * - build
     - sizing at global route
     - worst setup at global route, before and after
     - router violations after the route stage / the ECO
   * - first
     - every cell (``-skip_buffering``)
     - -168.6, then -18.6 ps
     - 1,351 / 1,148 at the fifth round: stopped
   * - second
     - failing paths alone (``-few_cells``)
     - -168.6, then -25.7 ps
     - 0 / 0

After the ECO the flow reads setup +5.5 ps against the loop's 1,011 ps and the other paths' full period, and
hold +13.7 ps. The flops' mean clock arrival is 322.7 ps (SS) and 193.1 ps (FF), against 368.2 and 226.3 ps
in run 19. The routed layout holds 53,445 cells, at 50.9% utilization and 11.2% SLVT.

Sign-off passes (``SIGNOFF PASS lsu_req: 26 passed``). The worst setup path is the budget of the input
``fill_line[33]`` at +1.9 ps, hold +6.7 ps (inside the lanes), the static drop 0.18%, power 6.80 mW. The
constraint audit over the 5,100 ports took 32 minutes; in the first full run its four checks failed only on
their pending rows, which nothing failed under any more, and the rows were removed for the second run.

The bank
--------

The bank was built again from its synthesis (11,469 cells) with the SRAMs' checks derated. Its flow reads
setup +23.4 ps and hold +9.8 ps after the last stage, and the routed layout holds 17,928 cells at 53.2%
utilization. Its flops' mean clock arrival is 185.5 ps (SS) and 111.5 ps (FF), against 175.8 and 105.5 ps
in run 19. Changing ``flow/route.tcl`` and the outline script's comment later made its stages run again,
and they wrote the same databases ("inputs unchanged" from the ECO on).

Sign-off passes (``SIGNOFF PASS lsu_bank: 27 passed``): setup +28.1 ps, hold +9.0 ps, static drop 0.28%,
20.26 mW, with the SRAM checks now at 55 ps. The floorplan check reads 48.1% placed utilization, the listed
miss of ``signoff/pending``.

The top
-------

The top was rebuilt from its floorplan on the new views of both partitions. Its clock stage now takes back
a delay buffer that leaves a partition's flops further from the top's registers than they were; in this
build each buffer brought its partition closer by the stage's own estimate, so all five stayed, and the
tree is the one the stage built before the change (forced to take every buffer back, the stage ran
through and left each leaf with none).

Global route read +32.5 ps and -7.0 ps of hold, and detailed routing closed with no violation. The repair
after the tree added 1,065 hold buffers and the ECO 558, and 1,215 of these 1,623 lie on the 512 bits of
``fill_data`` into ``u_fill.data``. The ECO also buffered 92 nets for slew (333 buffers, most on
``u_bank0``'s fill wires, which had reached 600 ps), and its reroute left 41 violations at the
notch corner, where the slew buffers of those wires stand close together. The last ECO stage routed again
around them: 5 markers, then 0 after two rounds of moves. A first run of that stage was stopped by hand
at 144 violations during its second reroute, before its marker rounds; the same build, run to its end,
closed. After the last stage the flow reads setup +46.4 ps and hold +14.3 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - this run
   * - router violations after the route stage / the ECO / the last stage
     - 0 / 30 / 0
     - 0 / 41 / 0
   * - flow's setup and hold after the last stage
     - +51.9 ps, +14.1 ps
     - +46.4 ps, +14.3 ps
   * - top's own cells
     - 23,673
     - 24,507
   * - partitions' flops against the top's registers on the routed layout, SS
     - -5.2 to +27.4 ps
     - -14.2 to +35.2 ps
   * - the same at FF
     - -1.6 to +16.3 ps
     - -8.3 to +21.4 ps

The clock stage measures with both corners loaded, and there the partitions' clock pins arrive about 11 ps
earlier at SS than in a session with the slow corner alone (``u_bank0``: 256.0 to 287.1 ps against 266.7 to
299.2 ps on the same database). Its estimate put ``u_bank3`` 16.2 ps after the top's registers, the routed
layout puts it 35.2 ps after. This stays open.

Flat timing
-----------

``make flat-timing`` reads, in ``func``:

::

    func   setup_slow_worst_ps                      40.4 u_bank1/u_pipe.ok_out[1]$_SDFF_PP1_/QN u_bank3/u_data.g_way[3].g_half[0].u_ram.u_macro/wmask_in[58]
    func   setup_slow_inside_partition_ps           72.9 u_req/g_port[1].u_port.first[105]$_DFF_P_/QN u_req/u_slots.g_record[5].stored_equal[23]$_DFF_P_/D
    func   hold_fast_worst_ps                       11.3 u_bank3/u_fill.vic_share[35]$_SDFF_PP0_/QN u_bank3/u_mirror.g_slot[5].data_q[50]$_DFF_P_/SI
    func   release_loop_slow_worst_ps               116.5 u_req/u_slots.blocked[3]$_SDFF_PP0_/QN u_req/u_slots.bus_first[22]$_DFFE_PP_/D
    func   release_loop_registers                   2079 to 8269

The worst setup path ends on an SRAM's write mask, now with its setup at 55 ps, as in run 19 (+39.2 ps
there, with 50 ps). The release loop keeps 116.5 ps, against 97.3 ps in run 19; run with
``LOOP_MARGIN_PS=120`` the same script stops with ``mode func misses the release loop's 120 ps by 3.5 ps``.
``shift`` meets setup and hold as well. 69 drivers have no parasitics in either mode.

Sign-off
--------

Each level's full run (``signoff run signoff/LEVEL.toml --record``) ran alone, in the order bank, request
partition, top:

::

    SIGNOFF PASS lsu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS lsu_req: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hudson_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    hudson_lsu:
    PASS  power        4 of 4 items passed, 856 s
            note: each lsu_req counts with the 6.801 mW of its own run
            note: each lsu_bank counts with the 20.26 mW of its own run
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 2320 s
            note: the deck ran on 174 of the die's 868 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``lsu_bank``
     - ``lsu_req``
     - ``hudson_lsu``
   * - setup slack, SS
     - +28.1 ps
     - +1.9 ps
     - +72.6 ps (on the partitions' views)
   * - hold slack, FF
     - +9.0 ps
     - +6.7 ps
     - +11.5 ps
   * - static IR drop
     - 0.28%
     - 0.18%
     - 2.19%, on the bump sources, with every partition
   * - power at the workload
     - 20.26 mW
     - 6.80 mW
     - 92.7 mW for the whole design
   * - coverage, lines and branches
     - 100%, 100%
     - 99.4%, 98.6%
     - 99.6%, 99.2%
   * - mutants, all and control
     - 90%, 95%
     - 93%, 100%
     - 97%, 100%

The top's power and drop now count the request partition (the run-19 figures, 85.6 mW and 2.18%, did
not). Three mutants survive: in the request partition's run ``bank_ready[3]`` stuck at 1 in ``core_ready``
and ``ask_misses`` stuck at 0 in the write branch of ``lsu_apb``, and in the top's run the condition
``landed[p] && (flight_index[p] == e)`` stuck at 0 in ``lsu_lanes.sv`` line 533. The first two change
nothing at the ports by reading (the banks leave their sweep together, and ``ask_misses`` is read only while
a counter read waits); the third has no test yet. The four-state reset check passes on the synthesized and
placed netlists of the top and the request partition and on the bank's final netlist, the scan shift test
passes through all 104 chains of the top (19,128 bits), and the floorplan check of the bank reads its
listed 48.1%.

Not run, and not covered
------------------------

The protocol models were not run again; they do not model a core reset. The top's DRC deck read its usual
sample of windows and no other draw was run. ``make gatesim-ones`` was not run on its own; sign-off's
``gatesim`` ran the bench on every level's netlists. The partitions' timing views carry no derate on their
inner paths, the SRAM checks included, so the top alone reads paths into a bank's SRAMs with 52.5 ps of
setup where flat timing reads 55 ps (review row F9). Two mutants of the request partition survive, both
judged by reading to change nothing at the ports, with no test or proof. The release loop's margin is held
in the request partition's layout only; the top's paths do not enter the loop.
