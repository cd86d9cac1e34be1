# Hudson-LSU

Hudson-LSU is the four-port vector load/store unit and 32 KiB four-bank L1 data cache of one vector core, in
ASAP7 at 900 MHz. It accepts four accesses per cycle (1, 2, 4 or 8 bytes at any alignment), holds them in eight
slots, releases clash-free batches of loads or of stores to four banks interleaved on address bits 5:4, and
returns load bytes to four 64-bit result ports. Misses leave as replay requests, lines arrive as fills and dirty
victims leave as evictions. It is built in three levels: the top `hudson_lsu`, the request partition `lsu_req`
and the bank partition `lsu_bank`, placed four times with 10 SRAMs each.

![The routed top level: the L outline with the four banks, the request strip and the top's strips](doc/images/hudson_lsu_final.png)

**State: both revisions are signed off at every level: the base in runs 20, 23 and 24, the ECO revision in
runs 22 to 24.** Run 20 signed off each level of the base design with `SIGNOFF PASS`. Run 21 built the ECO
revision: ECO A (store priority) and ECO B (one slot per bank access) as RTL and bench patches in `eco/`,
and their patch logic added by script to the routed request partition, with no base cell moved. Run 22
signed off the revision's request partition and top. Run 23 rebuilt every level of both revisions from the
checkout at commit ad54804, and passed every level's full run again, with the figures of runs 20 and 22. Run 24
was `make signoff` on a clean checkout of commit 732f998: it built both revisions, passed all six full runs
with the same figures, and then ended with exit status 2, because two of the project's own checks miss the
utilization targets (see Open). Figures
come from run 20 (the layouts built from commit aebeb79, which later commits rebuild unchanged), unless a
row names run 22 (the layouts of commit 7e44dd1, which patches the request partition). The runs are
recorded in `runs/`, with excerpts in `runs/20-owed-fills.rst`, `runs/21-eco-revision.rst`,
`runs/22-eco-top-hold.rst`, `runs/23-base-signoff.rst` and `runs/24-make-signoff.rst`.

| target (specification) | measured | source |
| --- | --- | --- |
| `clk` 900 MHz at SS with OCV, uncertainty 30 ps | routed worst setup slack +28.1 ps (bank), +1.9 ps (request), +72.6 ps (top, on the partitions' views); flat across the hierarchy +40.4 ps | sign-off `slack`, run 20; `make flat-timing`, run 20 |
| hold at FF, 8 ps uncertainty | +9.0 ps (bank), +6.7 ps (request), +11.5 ps (top); flat +11.3 ps | sign-off `slack`, run 20; `make flat-timing`, run 20 |
| release loop closes with at least 100 ps | +116.5 ps (`u_slots.blocked[3]` to `u_slots.bus_first[22]`) | `make flat-timing`, run 20 |
| four accesses per cycle on unit-stride 8-byte streams | 4.000 (aligned and unaligned loads and stores, 16-byte-stride stores), also at 6 and 12 slots | `+test=workload`, `make bench-slots` |
| load latency at most 11 cycles | 10 (8 for an isolated hit) | testbench, every run |
| port budgets 390 / 445 / 610 ps and 4 ns | constrained with `at_mean_arrival`; partition budgets in `constraints/budgets.rst` | sign-off `sdc`, `constrained` |
| utilization 46% bank, 52% request | routed 53.2% (a miss) and 50.9%; placed 48.1% and 46.3%, both more than 2 points off (misses) | `make layout-figures`, `make check-floorplan`, runs 20 and 24 |
| plain channels at most 12 um | 11.064 to 11.976 um | top outline, `make layout-figures` |
| routing layers M1 to M6 (partitions), M1 to M7 (top), supply M8 and M9 | set in the flow; routed within them | sign-off `routing` |
| static IR drop at most 3% (2.5% top, 0.5% each partition) | bank 0.28%, request 0.18%, top 2.19% on the bump sources with every partition's power | sign-off `ir`, run 20 |
| SRAM power 1.5 mW each | 15.0 mW of the bank's 20.26 mW; 92.7 mW for the whole design at the workload | sign-off `power`, run 20 |
| SLVT at most 25% of cells | 0.2% bank, 11.2% request, 7.3% top in the routed layouts | `scripts/count_cells.py`, `make layout-figures`, run 20 |
| about 104,000 placed cells, 40 SRAMs | 87,282 synthesized with the four banks (11,469 a bank, 34,888 request, 6,518 top), `SLOTS` = 8; 149,664 in the routed layouts (17,928 a bank, 53,445 request, 24,507 top), 40 SRAMs | `make synth`, `make layout-figures`, run 20 |
| scan chains of at most 300 flops, one clock domain each | 16 chains of 197 to 198 (bank), 32 of 45 to 270 (request), 8 of 279 to 280 (top); the shift test passes through all 104 chains (19,128 bits) | `make scan-shift-LEVEL`, run 20 |
| coverage 90% of lines and branches | 100% and 100% (bank), 99.4% and 98.6% (request), 99.6% and 99.2% (top) | sign-off `coverage`, run 20 |
| mutants (85% of 30, 70% of 20 control) | bank 90% and 95%, request 93% and 100%, top 97% and 100% | sign-off `mutants`, run 20 |
| ECO revision: at most 200 cells added and 500 moved per ECO and level; macros, outlines, pins and clock tree kept | request partition: ECO A 73 cells (5 flops), ECO B 194 cells (3 flops, 45 hold buffers on the APB inputs it reads), no base cell moved, resized or removed; the bank and the top's own layout unchanged | `make count-eco`, sign-off `frozen`, run 22 |
| ECO revision equal to the changed RTL, at the same targets | patched netlist equal to the ECO RTL; flat setup +21.7 ps, hold +6.2 ps, release loop +21.7 ps (the ECO terms spend 94.8 ps of its reserve); `lsu_bank-eco`, `lsu_req-eco` and `hudson_lsu-eco` `SIGNOFF PASS`: setup +4.4 ps and hold +4.3 ps in the request partition, setup +72.6 ps and hold +11.5 ps at the top | `make equiv-eco`, `make flat-timing-eco`, sign-off, run 22 |

## RTL and outlines

The RTL changed in run 20 (commits ff48f06 and 5b718d6) for the repairs above. The outlines are fixed:
`lsu_bank` 134.784 x 60.48 um, `lsu_req` 280.368 x 54.0 um, and the top's L 303.12 x 274.56 um with a notch
of 121.68 x 143.04 um (20.9% of the bounding box, a little under the quarter of the requirements, because
the fill strip runs the whole height at the outer edge).

## Closed

- Specification, interface and review tables (`doc/`), with the sizes and margins derived, including the
  cases of the second review (S1 to S5) and of the floorplan and closure rework (F1 to F11).
- Two Murphi protocol models (`protocol/`, `make model`), which pass with the miss port's rules (run 17:
  121,967 and 5,328,766 states, in 11 s and 126 s); each deliberately broken rule ends in an error trace
  (`make model-faults`); each finding is a rule of the specification and a testbench case. They were not run
  again on the RTL of run 20, and do not model a core reset.
- Full RTL at all three levels, and a self-checking testbench written from the interface document, with a
  reference model. All twelve runs pass in Verilator, with coverage, from random and all-ones starts, and at
  gate level.
- The miss port offers one replay request at a time and none while the evict buffer holds its line, so a
  handler may read memory when it takes a request. The count of owed fills is kept through a core reset
  alone, and cleared only by a reset of both domains, which power-up applies. Two resets that overlap must stay
  low together for four cycles of each clock, and otherwise lie two `clk` cycles apart. The runs `reset_core`
  and `reset_apb` check the stale-fill and owed-count cases and the APB reads across an APB reset, and fail
  on the RTL before run 20.
- The project's own checks: four-state reset simulation in the team's simulator at every level (`make reset-check-LEVEL`),
  gate simulation from all ones (`make gatesim-ones`), flat timing across the hierarchy with the release
  loop's margin, clock figures at the port registers, utilization, channels and SLVT share (`make figures`),
  each seen to fail on a bad input.
- SRAM power views with the kit's placeholder energies removed (`make power-views`), and the top's supply
  sources on the strap segments under 16 um bumps on a 50 um pitch. The SRAMs' setup and hold checks carry
  the same 10% derate as their delays.
- The bank partition: its bus pins span its whole edge, it routes with no violations, and its full
  `signoff run` passes every check (runs 20, 23 and 24).
- The request partition: placed at 0.58, sized at global route on the failing paths alone, and its release
  loop held to the period less 100 ps in layout; it routes with no violation and its full `signoff run`
  passes every check, the constraint audit over its 5,100 ports included (runs 20, 23 and 24).
- The top routes with no violation on the partitions' new views (run 20): its ECO left 41 router
  violations at the notch corner, where the slew buffers of `u_bank0`'s fill wires stand close together, and
  its last ECO stage cleared them in two rounds of moves. Its full `signoff run` passes every check (runs 20,
  23 and 24), with `levels` reading both partitions' own passing runs, and its power (92.7 mW) and static drop
  (2.19% on the bump sources) count every partition with its own run's power.
- The ECO revision (runs 21 to 24): ECO A and ECO B in `eco/rtl.patch`, their tests in `eco/tb.patch`
  (inside the `clash` and `apb` runs, failing on the base RTL), and `flow/eco_patch.tcl`, which adds the
  mapped patch logic to the routed request partition with its new flops on existing clock leaves and scan
  chains. Each APB input that the patch reads reaches the patch's loads through hold buffers (six for
  `apb_pwdata[1]`, which the base leaves unread, three for the others), so that no APB pin's hold
  requirement in the patched views exceeds the base's, against which the top's wires were repaired; the
  core reset's rose by 10 ps at FF, and the top meets it. The patched netlist is proved equal to the ECO
  RTL, its scan chains shift, its reset check passes, and every level passes its full run with
  `SIGNOFF PASS`: `lsu_bank-eco` (runs 21 to 24), `lsu_req-eco` (runs 22 to 24; its setup slack is the
  base's `out_complete` input budget, and it reads an IR drop of 0.18% and 6.82 mW) and `hudson_lsu-eco`
  (runs 22 to 24, with `frozen` and `levels`; 92.7 mW, IR drop 2.19% on the bump sources). Slack figures
  are in the table above.
- Flat timing across the hierarchy in both modes at SS and FF (`make flat-timing`): setup +40.4 ps (the hit
  exchange from `u_bank1` into an SRAM of `u_bank3`), hold +11.3 ps, release loop +116.5 ps (run 20). A
  negative worst slack, or a release loop under 100 ps, fails it.

## Open

- The top's clock stage keeps a delay buffer only where it brings a partition's flops closer to the top's
  registers, by its own estimate, which has both corners loaded. A session with the slow corner alone, as
  sign-off reads it, puts the partitions' clock pins about 11 ps later, and on the routed layout of run 20
  the partitions' flops lie from 14.2 ps before (`u_bank2`) to 35.2 ps after (`u_bank3`) the top's
  registers at SS (8.3 ps before to 21.4 ps after at FF), where the specification asks for half a buffer.
- The bank's routed utilization is 53.2% against the specification's 46% (hold and port buffers), so
  `make layout-figures` fails at `lsu_bank`; its placed 48.1% is a listed miss of the floorplan check
  (`signoff/pending`).
- The request partition's placed utilization is 46.3% against the specification's 52% with 2 points
  allowed, so `make check-floorplan` fails at `lsu_req` (run 24); the routed partition reads 50.9%, within 2
  points. `make signoff` therefore ends with `make signoff failed at: check-floorplan layout-figures`.
- The clock figures (`make clock-figures`, run 24) put the clock-pin slew of the bank's SRAMs at 100.6 ps at
  SS, over the 60 ps that sign-off applies at the typical corner, where the bank's run passes; nothing
  judges the SS figure.
- The notch takes 20.9% of the bounding box, against "about a quarter" in the requirements.
- The routed layouts hold 149,664 cells, 44% over the requirements' 104,000: most of the difference is
  buffers (port buffers at every partition port, hold buffers on the slot bus inputs and on the 512 fill data
  inputs, and the top's long wires).
- Sign-off's DRC deck samples each layout: the top's run reads 174 of its 868 windows. No run covers every
  window.
- The partitions' timing views carry no derate on their inner paths, so the top alone reads paths that end
  inside a partition better than flat timing does. The top keeps a margin for it, and flat timing is the
  check (review row F9).
- Three mutants survive sign-off's draws: in the request partition's run `bank_ready[3]` stuck at 1 in
  `core_ready` and `ask_misses` stuck at 0 in the write branch of `lsu_apb`, which by reading change nothing
  at the ports (the banks leave their sweep together, and `ask_misses` is read only while a counter read
  waits) with no test or proof, and in the top's run the condition at `rtl/lsu_lanes.sv` line 533 stuck at
  0, which no test catches yet.
- Flat timing counts the APB inputs from the mean `pclk` arrival at the registers inside `u_req`; the top's
  run sees no `pclk` register of its own and counts them from 0. On those pins flat timing therefore reads
  hold about 50 ps (FF) looser than the top's run, which is the check there (`runs/22-eco-top-hold.rst`).
- The ECO tests run only at 8 slots, the protocol models do not model either ECO, and the revision has had
  no independent design review of its own.
- Not started: the hand-off views and pin orders of either revision.

## Using the repository

The test command, which `.ci/run` calls, is

    make -k ci

It runs the lock, design, bench, mutant and coverage checks at every level and on the ECO revision's sources, synthesis and placement of the
bank, equivalence of the placed bank netlist with its RTL, `signoff run --early` at every level, the floorplan
check with its bad case, the bad cases of the figure scripts, the scan shift test, the check of the top's
supply sources against its outline and the bad case of the ECO cell count. Other targets:

| target | what it does |
| --- | --- |
| `make bench`, `make bench-slots` | the twelve testbench runs; the workload at 6 and 12 slots |
| `make model`, `make model-faults` | the two protocol models; every deliberately broken rule (outside CI) |
| `make synth` | synthesis of every level, with cell and SLVT counts |
| `make place`, `make images`, `make check-floorplan` | floorplan and placement of every level, pictures, floorplan check |
| `make equiv-LEVEL`, `make scan-shift-LEVEL` | equivalence with the RTL, scan shift test |
| `make finish-LEVEL`, `make final-images` | clock tree, routing, ECO, fill and GDS of a level (the top merges the partitions' GDS); pictures |
| `make reset-check-LEVEL`, `make gatesim-ones` | four-state reset simulation, gate simulation from all ones |
| `make figures` | flat timing, clock figures at the port registers, utilization, channels, SLVT share |
| `make power-views`, `make check-power-sources` | SRAM power views; the top's bump sources against its outline |
| `make eco-revision` | the ECO revision: patched sources, synthesis, the patch on the routed request partition, views, the top's GDS |
| `make equiv-eco`, `make scan-shift-eco`, `make count-eco`, `make flat-timing-eco`, `make reset-check-LEVEL-eco` | the project's own checks on the ECO revision |
| `make -j3 signoff` | every level of both revisions from the RTL to GDS, the six full `signoff run`s one at a time (the partitions' runs while the top is laid out), then the project's own checks; about 4.5 hours on 15 cores, and it exits non-zero while any run or check fails (run 24) |

Required tools: the installed `signoff` command (the project's sign-off, configured in `signoff/`), the team's
synthesis, layout, simulation and equivalence tools (see `tools/README.rst` for versions and which runs each
step), OpenROAD for pictures, Verilator for the testbench, and rumur for the protocol models. Build products go
to `build/`, which may be a link to a cache folder.

| folder | contents |
| --- | --- |
| `rtl/` | the design, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros and the clock gate cell |
| `tb/` | testbench and reference model |
| `protocol/` | Murphi models |
| `constraints/` | SDC of each level, and the derivation of the partitions' port budgets |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finish stages |
| `tools/` | tool commands, synthesis script and equivalence job |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | the project's own checks and figures: floorplan, cell count, scan shift, reset, flat timing, clocks, power sources |
| `doc/` | specification, interface, review table, pictures |
| `runs/` | run table and records |
| `eco/` | the ECO revision: RTL and bench patches, the patch logic mapped for the layout, its make rules |
| `tests/cases/` | inputs that the project's own checks must reject |
