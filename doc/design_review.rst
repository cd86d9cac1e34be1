Design review
=============

The plan was reviewed before design work. Each finding below was shown with a concrete failing case, and the
plan was corrected, so the specification carries every fix. Runs named ``+test=NAME`` are runs of the top-level
testbench ``hudson_lsu_tb``. The pipeline model and the message model are the two protocol models described
in the Hudson-LSU specification, section "Protocol models".

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Store S to 0x03C hits in bank 3 and misses in bank 0. Bank 3 writes, S leaves for the miss port, and a
       younger store to 0x03C writes. The replay of S then overwrites it with older data. The load form
       returns a younger store's data to an older load.
     - serious
     - A missed access never leaves the block. It is held in its lane and replayed, and a store writes all of
       its rows or none. The miss port carries only the request for the line.
     - the pipeline model, and the split accesses of ``+test=miss`` in the store and load forms
   * - R2
     - A store to a clean line released one cycle before a fill window. The fill reads the tags before the
       dirty update, sees the line clean and overwrites the way the store has just written.
     - serious
     - A fill is taken only after every released access has returned its outcome, and dirty bits are flops
       set in the write stage.
     - the pipeline model, and ``+test=fill_race`` with a store released in each cycle before a fill to its
       line
   * - R3
     - 8-byte stores at a 16-byte stride into clean resident lines give each bank a new line every cycle. The
       two-entry tag write buffer never drains, a dirty update is dropped, and a modified line is later
       replaced without eviction.
     - serious
     - Dirty bits move to a flop array in each bank (128 sets by 4 ways). The tag macros keep tags and valid
       bits only.
     - ``+test=evict``, 128 stores at a 16-byte stride into clean lines followed by evictions of the stored
       lines
   * - R4
     - The tag macros are not cleared by reset. From an all-ones start every way is valid, the first fill
       sends a false eviction, and a load with an all-ones tag hits. From an unknown start ``ld_valid`` is
       unknown.
     - serious
     - After ``rst_n`` each bank writes all 128 sets invalid before ``req_ready`` and ``fill_ready`` rise.
     - ``make reset-check-LEVEL`` (four-state, every level, synthesized, placed and routed netlists), which
       fails with ``ld_valid`` unknown when the sweep is taken out, ``make gatesim-ones``, sign-off
       ``gatesim``, and ``+test=reset_core`` with an access in the first cycle after the sweep
   * - R5
     - A bank reuses the last tag result for a repeated row after a fill has replaced that way, and returns
       the new line's bytes as the old line's.
     - serious
     - Tag-result reuse is removed. With dirty bits in flops it is not needed for throughput.
     - pipeline model, which checks data across every fill
   * - R6
     - At 6 or 7 slots a slot written at one edge and freed at the next cannot be written again until the
       edge after, so six slots give three accesses per cycle.
     - serious
     - Banks capture the slot bus at the release edge and take the release vectors a cycle later, so a freed
       slot is written again at the release edge. A two-entry skid keeps ``req_ready`` registered.
     - ``make bench-slots``, the stream workload at ``SLOTS`` 6 and 12
   * - R7
     - An in-flight check on address bits 11:6 treats disjoint rows of one line as a clash, and unit-stride
       store streams fall to about 2.2 accesses per cycle.
     - serious
     - The in-flight check is removed. A block ends at release, and the bank's cancel window compares full
       row addresses.
     - ``+test=workload``, aligned and unaligned store streams, figure ``bench_stream_accesses_per_cycle``
   * - R8
     - A store and a load to one row accepted together. The load waits for the store's outcome and returns in
       cycle 13, over the limit of 11, and a false clash costs five cycles.
     - serious
     - A block lasts until the older access is released. Order after a miss comes from the cancel window and
       held lane entries.
     - ``+test=clash``, a true and a false clash, figure ``bench_max_load_latency_cycles``
   * - R9
     - ``rst_n`` pulsed alone resets the core's copy of the control register, and no write sends it again. An
       APB read of core status during a core reset returns a stale value or never completes.
     - moderate
     - Each reset is synchronized into the other domain, control values are sent as levels, and reads during
       a core reset complete with reset values.
     - ``+test=reset_core`` and ``+test=reset_apb``, each in mid-traffic with an access in the first cycle
       after the reset
   * - R10
     - With bump sites as point sources 50 µm apart, the top's 2% share of IR drop scales to about 3.2% over a
       bank from its SRAMs alone (15 mW in 7,830 µm²).
     - serious
     - The split is 2.5% at the top and 0.5% in each partition, and the sources are the strap segments under
       each 16 µm bump pad. The locked limits match.
     - sign-off ``ir`` at each level, the top's sources written by ``scripts/top_power_sources.py`` and
       checked against the outline in CI
   * - R11
     - At 12 slots the bus is 2,148 bits, more than the 2,100 M7 tracks across a 135 µm bank.
     - serious
     - ``SLOTS`` is fixed at the first synthesis, before the outline, and a count above 8 plans the crossing
       to ``u_bank3`` again. The third copy shares ``u_req``'s pins with ``u_bank2``'s, and bus pins use M3
       and M5.
     - top-level global routing with no overflow, and the floorplan check in CI
   * - R12
     - SDFHx1 at SS costs 130 to 165 ps, not 100, and paths between partitions lose about 30 ps of clock
       derate. Both ECOs add a gate level inside the release loop, which cannot be resynthesized then.
     - moderate
     - The budget is taken from the Liberty figures, and the release loop closes with at least 100 ps of
       slack kept for the ECO terms.
     - flat timing's release-loop figure ``release_loop_slow_worst_ps``, which fails under 100 ps, the loop
       constraint of ``lsu_req``'s layout mode, and the ECO revision's sign-off
   * - R13
     - Sign-off allows 1.5 times ``cells``, and ``cells`` is locked at twice the plan, so three times the
       plan passes.
     - moderate
     - No change. The limit is a ceiling at twice each level's estimate, because synthesis settings alone
       move the count by half. ``SLOTS`` steers the size, and the project's own count holds it to the planned cells.
     - the project's cell count per level at each synthesis, recorded in runs/
   * - R14
     - Sign-off adds 1.5 mW to each SRAM on top of the kit Liberty's clock-pin energy (about 6.3 mW for a
       data macro at 900 MHz), so the IR check no longer measures the stated load.
     - moderate
     - The views used for power are derived by a committed script with the placeholder energies removed, so
       1.5 mW is each SRAM's whole power.
     - sign-off ``power`` report on the routed bank, with 15.0 mW of macro power of 20.2 mW (run 10)

Changes after the review
------------------------

The architecture was refined after the review. These changes were checked by the two protocol models and the
testbench rather than by a second review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case, or the case that checks it
     - severity
     - rule
     - covered by
   * - C1
     - With slots shared by all ports, each head's slot choice depends on the other ports' choices inside
       the slot-write cycle, and the acceptance order must be kept with age stamps.
     - moderate
     - Slot ``s`` belongs to port ``s mod 4``, and a head takes the lowest-numbered own slot that is free or
       released at this edge.
     - ``+test=workload`` and ``make bench-slots``, four accesses per cycle at 6, 8 and 12 slots
   * - C2
     - Port 0 holds an older request and then store S in its skid, and port 1 accepts load L at S's edge.
       With every head entering at once, L enters beside the older request, S enters a cycle later as the
       youngest, and L reads before S writes.
     - serious
     - Heads enter by acceptance group. Only the oldest group's heads enter, all of them or none.
     - the random traffic of ``+test=clash`` and ``+test=random``
   * - C3
     - Blocking younger slots per held entry compares every held entry with every slot and arbitrates the
       re-release inside the one-cycle release loop.
     - serious
     - While any entry is held no slot is released, and held entries are replayed one at a time in the
       order found, each waiting for its outcome.
     - the pipeline model, ``+test=miss``
   * - C4
     - Marking each bank's leader for the banks would add a second ``SLOTS``-bit vector per bank to the release
       registers and to the partition boundary.
     - moderate
     - A bank takes the row of a released group from its lowest-numbered member, since all members share it.
     - the pipeline model, merged groups in ``+test=workload``
   * - C5
     - An access fails in cycle 5 while a younger access to its row is in cycle 4. The failing access's
       record is written at the end of that cycle, too late, and the younger access completes first.
     - serious
     - Cycle 4 also compares with the record being written, the row in cycle 5 with an incomplete member.
     - the pipeline model, and the window probes of ``+test=clash`` at 1 to 6 cycles behind a failing split
       store
   * - C6
     - A replayed access that meets a window record, such as that of its own earlier failure, is cancelled
       again although no older access can still be in flight.
     - moderate
     - A replay is exempt from the cancel window.
     - the pipeline model, replays of cancelled accesses in ``+test=clash``
   * - C7
     - A split load needing lines A and A+1 misses, and a younger load needing only A misses a cycle later.
       The fill of A makes the younger entry eligible, no further fill is taken, and the head waits forever.
     - serious
     - A fill is taken when no replay is in flight and the held head is not eligible.
     - both models
   * - C8
     - Two loads miss on one line and queue two requests. One fill completes both, and the second request
       stays queued, one more with each such round.
     - serious
     - A held entry becomes eligible only after its own replay request has left the FIFO, and the FIFO
       has one entry per lane entry.
     - the message model, the misses behind a held miss port with unasked fills in ``+test=miss``
   * - C9
     - ``u_bank0``'s fill pins lie about 400 µm of wire from the fill strip, too far for the fill command
       and share in one cycle.
     - moderate
     - Each bank takes the fill through a register stage of its own, ``u_bank0``'s placed halfway along the
       wire, and the top waits for every bank's victim report.
     - ``+test=fill_race``, ``+test=evict``, the top's placed timing
   * - C10
     - A handler that reads memory for line B before it takes B's eviction returns B without the store.
     - serious
     - The data of a fill includes every eviction of its line that the handler accepted before it took the
       request. The block holds a request while the evict buffer holds its line (S1 below).
     - the message model, and the testbench's miss handler keeps the rule
   * - C11
     - A request entering slot 0 while a replay holds slot position 0 overwrites the banks' mirror before the
       replay's cycle 3.
     - serious
     - The slot 0 mirror keeps a replay until its cycle 3, and ``slot_new[0]`` takes slot 0 back only after
       the replay's release.
     - the pipeline model

Second review
-------------

A second reading of the plan found five more cases. Each was checked on the design as it then stood, by a
directed test, the message model or a layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - S1
     - Line L is dirty and a fill of M moves it to the evict buffer while ``evict_ready`` is low. A load of L
       misses, and its replay request leaves at once. A handler that reads L when it takes the request
       returns the old data, and the cache then holds the old L, clean.
     - serious
     - Fixed. A request is held while the evict buffer holds one of its lines, and a fill includes every
       eviction of its line taken before the request.
     - the message model (fault ``FAULT_REQUEST_BEFORE_EVICTION``), and the miss-behind-eviction case of
       ``+test=evict`` with a handler that reads memory when it takes a request
   * - S2
     - L and M share a set and are absent. Loads of L and M and a store to L miss together, and requests
       for L, M and L leave at once. The first fill of L lets the store complete, the fill of M evicts L,
       and the second fill of L writes data read before the store.
     - serious
     - Fixed. One request is outstanding at a time, and the handler sends no fill but the ones it owes, so
       only the owed fills can change the cache while the handler holds data it has read.
     - the message model (fault ``FAULT_REQUEST_BEFORE_FILLS_DONE``), and the second-fill case of
       ``+test=fill_race`` with a handler that reads memory when it takes a request
   * - S3
     - A store to 0x0000 and a load from 0x1000 clash falsely, both miss and are held. If B's line returns
       first, the plan's rules would wait for B's release before the next fill while B waits for A.
     - serious
     - Already handled. A fill is taken whenever the held head is not eligible (C7), and with one request
       at a time the handler sees B's request only after A's fill. Fills of an access's two lines may
       still come in either order.
     - both models, and the false-clash cases with late fills in ``+test=clash``
   * - S4
     - A load misses while ports 1 to 3 keep sending loads that hit. The fill waits for every released access
       to return its outcome, and new accesses are released every cycle.
     - serious
     - Already handled. From the first held access on, nothing is released until every held access has
       completed (the freeze of the specification's "Freeze and serial replay"), so the outcomes drain and
       the fill is taken.
     - the hit-stream case of ``+test=fill_race``
   * - S5
     - The request strip at 23 µm has 838 horizontal tracks on M4 and M6, and all 1,432 bus bits cross its
       middle.
     - serious
     - Fixed in the floorplan. The strip was 47.52 µm at the first placement, and its global route then
       overflowed on 190 gcell edges, all between ``x`` = 100 and 160 µm. It is now 54.0 µm high and routes
       with no overflow (see the specification, "Partitions").
     - the request partition's global route

Floorplan and closure rework
----------------------------

The first full pass showed that the top did not route on the plan's arrangement. Cases F1 to F7 come from
its global route congestion, read by gcell and by the nets behind each place, and each fix was judged at
global route (run records 12 and 14). F8 and F9 come from flat timing across the hierarchy, where it read
the routed design worse than the top alone on the partitions' views (run records 17 and 18). F10 and F11
come from the rebuild of every level from the repository on a new machine (run record 19).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - F1
     - ``u_bank3``'s bus copy crosses ``u_bank2`` on M7 from pins within 92 µm of the bank's edge: 1,437
       tracks for 1,465 nets.
     - serious
     - Fixed. The bus pins span 126 µm of the edge, about 1,730 tracks between the top's straps.
     - the top's global route, the bank's sign-off
   * - F2
     - The results of ``u_bank0`` and ``u_bank1`` (584 wires) come down over ``u_req`` on M7 and turn at the
       notch corner, beside the fill and victim wires of ``u_bank0``.
     - serious
     - Fixed. The result gates that read only the upper banks sit in the channel between them, so 292 wires
       come down, the ``res`` strip lies under that channel, and M7 over ``u_req``'s overhang is kept from
       the detours that crowded the corner.
     - the top's global route
   * - F3
     - The fill and victim wires of both upper banks leave the fill strip at the end of the channel above
       ``u_req``, 648 wires through about 680 tracks.
     - serious
     - Fixed. The fill strip runs beside ``u_req`` and ``u_bank1``, and ``u_bank0``'s fill stage lies below
       ``u_req``, so its fill wires cross ``u_req`` on M7.
     - the top's global route
   * - F4
     - With the lower banks under ``u_bank1``, bus copies 1 and 2 leave ``u_req`` at the same places on both
       of its edges.
     - moderate
     - Fixed. The lower banks stand one bank channel left of ``u_bank1``.
     - the request partition's global route
   * - F5
     - One row between the notch and ``u_req`` holds the buffers of about 470 request ports, which land up
       to 17 µm from their ports and send their wires through the notch.
     - moderate
     - Fixed. The rows along the notch are 3.456 µm high, and the far short edge's margin 6.9 µm.
     - the top's global route
   * - F6
     - ``u_bank0`` is mirrored, so bus copy 0 runs along ``u_req``'s upper edge in the opposite order to copy
       1: the two pins of bit 1,431 lie 275 µm apart, and a slot register drives up to about 220 µm to the
       farther one. The routed strip missed its copy-0 budget by up to 110 ps on 148 outputs, which no
       repair on the routed wires could win back.
     - serious
     - Fixed in the budgets. Copies 0 and 1 cross only the 12 µm channel, so the strip takes 631 ps of the
       cycle for them (531 ps for copy 2, which runs on to ``u_bank3``), and ``bank_ready`` 431 ps; the
       banks' budgets are unchanged (``constraints/budgets.rst``).
     - the request partition's sign-off, the top's timing on the partitions' views (run 16)
   * - F7
     - Placement's repair buffers ``u_bank0``'s 165 fill-stage wires on their straight line, which runs over
       ``u_req``, so legalization drops the buffers into the rows between the notch and ``u_req``; with 300
       of them there the top's global route overflowed by 1,007 tracks.
     - serious
     - Fixed. The wires are placed unbuffered and the routed top's ECO buffers those over the slew limit;
       the global route closes. Where they climb the first M7 track beside the blockage over ``u_req``'s
       overhang, the ECO left one router violation and one pin over the slew limit (run 16); the top's last
       ECO stage buffers that pin and moves the buffers beside the violation out of its way.
     - the top's global route and sign-off (runs 16 and 17)
   * - F8
     - The port budgets count from the mean clock arrival. The top alone takes it over its own registers,
       which its tree clocks about 47 ps (SS) after the partitions' flops; across the hierarchy the mean lies
       among the partitions' flops. The top then met its L2 inputs' hold alone and missed it flat, by up to
       19 ps at 548 inputs, and its outputs' setup read 101 ps worse flat.
     - serious
     - Fixed at the cause. The top's clock stage delays each partition's pin until the partition's flops,
       by the mean that the latency stage measures inside it, meet the top's registers; the routed top of
       run 18 held them within 8.2 ps at SS and FF, and that of run 19 within 27.4 ps, where the one delay
       buffer ahead of ``u_bank3`` takes it past the mean. The repair at the ports with moved budgets (run
       17) is gone.
     - flat timing across the hierarchy, both modes, SS and FF; the top's sign-off (run 18)
   * - F9
     - A partition's timing view carries no derate on its inner paths, and the top derates only at its
       pins. Flat timing reads the hit exchange from ``u_bank1`` into ``u_bank3``'s SRAM write mask 29 ps
       worse than the top alone, and missed it by 1.7 ps once the partitions were clocked later (run 18).
     - moderate
     - Fixed in the top's last ECO stage, which repairs setup to 45 ps on the routed top, where only three of
       ``u_bank3``'s ``ok_in`` pins had less.
     - flat timing across the hierarchy (run 18)
   * - F10
     - At a placement density of 0.62 the request strip's placer leaves both ends of the strip nearly empty
       and packs the rest, so that detailed routing keeps 33,044 violations after global route has closed,
       and the slot registers reach copy 0's far pins over x1 inverters (172 ps late at global route).
     - serious
     - Fixed. The strip is placed at 0.58, and its drivers are sized again on the global routes, with no new
       buffers in the crowded middle of its upper edge.
     - the request partition's detailed route and sign-off (run 19)
   * - F11
     - After the top's tree, the router's setup repair sizes every cell together unless told to work on the
       failing paths: for one endpoint 32 ps short it resized 6,597 cells and added 1,482 buffers, most in
       the junction of the channels above ``u_req`` and at the notch corner, and the top no longer routed.
     - serious
     - Fixed. The repair after the tree works on the failing paths alone (2 cells resized).
     - the top's detailed route and sign-off (run 19)
