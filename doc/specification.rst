Hudson-LSU specification
========================

Hudson-LSU is the vector load/store unit and 32 KiB L1 data cache of one vector core. It takes up to four
accesses per cycle from vector issue, holds them in slots, releases clash-free batches of loads or of stores
to four cache banks, and returns load bytes to the vector register file. A miss sends a replay request to the
miss handler, which supplies the line as a fill and takes dirty victims as evictions. The missed access waits
inside the block and is released again once its line is present.

The design is built in ASAP7 for 900 MHz at SS 0.63 V 100 C (``clk`` period 1.111 ns). It has three levels,
each signed off on its own.

.. list-table::
   :header-rows: 1
   :widths: 14 20 50 16

   * - level
     - instances
     - contents
     - planned cells
   * - ``hudson_lsu``
     - top
     - result combine, fill register and per-bank fill stages, evict buffer, miss register stage, reset
       synchronizers
     - 10,000
   * - ``lsu_req``
     - ``u_req``
     - request ports and skids, slots with clash, same-row and age matrices, release loop, in-flight lanes,
       replay and fill control, APB registers, slot bus drivers
     - 22,000
   * - ``lsu_bank``
     - ``u_bank0`` to ``u_bank3``
     - mirror registers, merge, tag pipeline, dirty flops, data macros, byte extraction, cancel window,
       victim read
     - 18,000 each

One ``lsu_bank`` layout is placed four times. Its bank number comes from the input pins ``bank_id``, tied at
the top. The main parameters are set in the package ``lsu_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - parameter
     - value
     - meaning
   * - ``PORTS``
     - 4
     - request and result ports
   * - ``BANKS``
     - 4
     - cache banks, interleaved on address bits 5:4
   * - ``SLOTS``
     - 8
     - slots (define ``LSU_SLOTS``, accepted 6 to 12, fixed at the first synthesis)
   * - ``LANE_DEPTH``
     - 8
     - in-flight lane entries per port
   * - ``WINDOW``
     - 6
     - cancel window records per bank, each kept 6 cycles

The byte mask, the address clash on bits 11:4 and the bank interleave on bits 5:4 follow "multi-way
LOAD/STORE buffers and misalignment" (libre-riscv-dev mailing list, March 2020). The release of in-order
batches of loads or of stores, and the merging of accesses by ORing their masks, follow "load/store execution
queue idea" (libre-riscv-dev mailing list, May 2020).

Address map of an access
------------------------

An access has a 40-bit byte address, a size of 1, 2, 4 or 8 bytes at any alignment, a kind (load or store),
64-bit store data and an 8-bit id. Memory is little-endian.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - address bits
     - use
   * - 3:0
     - byte offset in a 16-byte row, turned into the byte mask
   * - 5:4
     - bank (row ``r`` is held in bank ``r[1:0]``)
   * - 11:4
     - clash key (8 bits)
   * - 12:6
     - set (128 sets)
   * - 39:13
     - tag (27 bits)
   * - 39:4
     - row ``r`` (36 bits), whose next row ``r + 1`` wraps at 36 bits
   * - 39:6
     - line (34 bits) of four rows, row ``k`` of the line in bank ``k``

The 32-bit mask of an access is ``m = ((1 << (1 << size)) - 1) << addr[3:0]``. Bits 15:0 belong to row ``r``
and bits 31:16 to row ``r + 1``. The access uses its second row only if ``m[31:16]`` is not zero. The two rows
of one access are always in two different banks.

Store data is rotated left by ``addr[2:0]`` bytes, so byte ``j`` of the rotated data is byte
``(j - addr[2:0]) mod 8`` of the store data. Byte lane ``L`` (0 to 15) of either row takes rotated byte
``L mod 8``, and a bank writes ``{rot, rot}`` under its 16-bit mask half without further shifting. A load
carries ``addr[2:0]`` in data bits 2:0 of its slot record, with the other data bits zero.

A bank extracts a load by taking, for each lane ``L`` under its mask half, row byte ``L`` into byte
``L mod 8`` of a 64-bit word, with the other bytes zero, and rotates the word right by ``addr[2:0]`` bytes.
The top ORs the words of all banks. Result bytes at and above the access size are therefore zero, with no
sign extension.

Pipeline
--------

Cycle numbers count edges from the edge that accepts a request at the port (edge 0). Work in cycle ``n``
ends in registers at edge ``n``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - level
     - work
   * - 0
     - ``lsu_req``
     - ``req_valid`` and ``req_ready`` both 1, and the request is written into its port's skid, as the head
       with its next row, last byte and rotated data when the skid holds nothing older (input delay 390 ps)
   * - 1
     - ``lsu_req``
     - mask of the skid head, its byte-range clash test and row-equal bits against every slot and the
       lower heads of its acceptance group, and the slot write
   * - 2
     - ``lsu_req``
     - release loop and release registers, and every bank's mirror captures the slot bus
   * - 3
     - ``lsu_bank``
     - release vector arrives, members' mirrored rows merged, tag macro read
   * - 4
     - ``lsu_bank``
     - tag compare, hit way and cancel check, ``ok_out`` registered
   * - 5
     - ``lsu_bank``
     - completion from the ``ok_in`` of all four banks, then data macro read (load) or masked write (store)
       of the hit way, dirty bit set, and window record of an access that did not complete
   * - 6
     - ``lsu_bank``
     - byte extraction, result and outcome registers
   * - 7
     - top, ``lsu_req``
     - top masks each bank's result by its own ``res_valid`` and ORs them into the ``ld`` registers, and
       ``lsu_req`` captures the outcomes
   * - 8
     - top port
     - ``ld_valid``, ``ld_data`` and ``ld_id`` driven from registers (output delay 445 ps)

A load that hits with no bank conflict and meets no older clashing access returns in cycle 8, against the
specification's limit of 11. The spare cycles are kept for register stages that placement may call for, and
each one added to the load path is recorded here. A clash adds a cycle for each release that the load waits
for.

.. list-table::
   :header-rows: 1
   :widths: 60 12

   * - load that hits
     - result in cycle
   * - alone, or in unit-stride streams on all four ports
     - 8
   * - blocked by a true or false clash with an older store accepted at the same edge
     - 9
   * - blocked as above while an unrelated load takes the release cycle ahead of the store
     - 10

A bank captures a newly written slot into its mirror at the next edge, which is the earliest edge that can
release it, and takes the release vector one cycle later. A slot released at an edge can therefore be written
again at that same edge. A slot is then busy for one cycle per access, four accesses per cycle need
four slots, and peak throughput is the same at every slot count. Four accesses per cycle are released whenever
a batch merges to one row per bank, which holds for unit-stride 8-byte streams, aligned or not.

Request partition
-----------------

Ports and skids
^^^^^^^^^^^^^^^

Each port has a two-entry skid, so ``req_ready`` is a register. It is 1 when the skid will hold at most one
entry after the edge and the core is ready, and it first rises two cycles after every bank's ``bank_ready`` is
1.
Requests accepted at an earlier edge are older. At one edge, the lower port is older.

The skid's first entry is the head register. As a request is written into it, the next row (``row0 + 1``),
the last byte of the access (``addr[3:0] + size - 1``, 5 bits) and the rotated store data are formed, so the
compares of cycle 1 start from registers. A copy of the head's ``row0`` serves the compares with slots 4 and
up, which halves the load on that register.

Slots belong to ports statically (slot ``s`` to port ``s mod 4``). The heads enter the slots by acceptance
group. A queue of up to eight groups holds, for each edge that accepted a request, the mask of ports that
accepted one. Only the heads of the oldest group enter, and they enter together: either every port of the
group has an own slot that is free or being released at this edge, or none enters. A head goes into the
lowest-numbered own slot that is free or being released. This keeps the acceptance order in the slots without
age stamps, and each port picks its slot without arbitration against the others. Entry does not wait for the
release loop to run, so the slots keep filling while releasing is stopped.

Slot state
^^^^^^^^^^

A slot holds the slot record below, with its valid bit, size and ``addr[3:0]`` kept beside it. The slot bus
carries the records of all slots.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - field
     - bits
     - content
   * - ``row0``
     - 36
     - ``addr[39:4]``
   * - ``row1``
     - 36
     - ``row0 + 1``
   * - ``mask``
     - 32
     - byte mask (row 0 in 15:0, row 1 in 31:16)
   * - ``data``
     - 64
     - rotated store data, or ``addr[2:0]`` in bits 2:0 for a load
   * - ``store``
     - 1
     - 1 for a store
   * - ``port``
     - 2
     - request port
   * - ``id``
     - 8
     - request id
   * - total
     - 179
     -

The pair state below is registered at the slot-write edge. A slot written together with lower heads of its
group takes its bits against them from the compares between the heads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - register
     - meaning
   * - ``banks[s][b]``
     - slot ``s`` has a row in bank ``b``
   * - ``order``
     - one bit per slot pair, which of the two is older
   * - ``blocking[s][j]``
     - ``j`` is older, the two clash, and at least one is a store (cleared when ``j`` is released)
   * - ``equal[s][j]``
     - three row-equal bits, all 36 bits compared: ``row0`` of ``s`` with ``row0`` of ``j``, ``row0`` of
       ``s`` with ``row1`` of ``j``, and ``row1`` of ``s`` with ``row0`` of ``j``

Two accesses clash when some used row of one and some used row of the other have equal bits 11:4 and their
bytes in those rows overlap (row pairs 0-0, 0-1, 1-0 and 1-1). The bytes of an access in one row form a range,
so the overlap is tested from the first and last byte of each row, which gives the same result as the AND of
the 16-bit mask halves. Two second rows agree, in bits 11:4 or in all bits, exactly when the first rows do, so
three key compares cover the four pairs and ``row1 = row1`` needs no bit of its own.
A false clash (equal bits 11:4, different rows) costs a cycle but never correctness. The clash bit of a pair
is computed once, when the younger access is written. A new access is not blocked by an older one that is
released at its own write edge.

Release loop
^^^^^^^^^^^^

The release loop is the single-cycle loop of the design. Its inputs are registers, and it must close with at
least 100 ps of slack, kept for the ECO terms. The ``layout`` mode of ``lsu_req``'s constraints holds that
margin with a maximum delay of the period less 100 ps from the slot registers (``u_slots``) to the slot, skid
and lane registers and their clock gates. Flat timing across the hierarchy (``make flat-timing-func``)
reports the loop's worst slack at SS as ``release_loop_slow_worst_ps`` and fails under 100 ps. Sign-off
times the loop at the full period.

#. A slot is ready when it is valid, no ``blocking`` bit is set in its row, and releasing is not stopped
   (freeze or fill, below). A port whose lane entry at its write pointer is not free releases nothing.
#. The batch kind is load if any ready slot holds a load, otherwise store. In the ECO revision no load is
   ready in a store turn (see "ECO revision").
#. In each bank the leader is the oldest candidate with a row in that bank. Candidates whose row in that bank
   equals the leader's are granted with it. The row-equal bit used for a pair in a bank is the one that
   compares the two slots' rows in that bank.
#. An access is released only if every one of its rows is granted.
#. At most one access of each port is released, the oldest, so each result port takes at most one load per
   cycle.
#. The release registers take one ``SLOTS``-bit vector per bank (``rel_bank``). Released slots are freed,
   their ``blocking`` column is cleared, and each is written into its port's lane.

The stop and lane-full terms are registered per port a cycle ahead (``port_ok``). A failing outcome captured
at the last edge stops the release as well, and it is applied last, after both kinds have been resolved, so
no partition input reaches the loop unregistered.

A bank takes the row of a released group from its lowest-numbered member, since all members share it. No
leader vector crosses the partition boundary.

In-flight lanes
^^^^^^^^^^^^^^^

Each port has eight lane entries. An entry holds the full request (address, size, kind, rotated data, id), a
state (free, in flight or held), two missing-line bits and a bit that marks its replay request as still
queued. It is written at release at the port's write pointer. Every released access returns exactly one
outcome, which ``lsu_req`` captures from the four banks at edge 7 and combines in cycle 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - outcome
     - lane entry
   * - complete
     - freed
   * - not complete, a row missed
     - held with its missing lines set, pushed on the held FIFO, replay request queued
   * - not complete, nothing missed (cancelled)
     - held with no missing lines, pushed on the held FIFO

Missing-line bit 0 names the line of ``row0``, and is also set when ``row1`` missed and lies in that same
line. Bit 1 names the next line, set when ``row1`` missed and lies in it. The held FIFO has 32 entries and
takes up to four pushes a cycle, in port order.

Bank partition
--------------

A bank mirrors, for each slot, the row that lies in this bank (``row0`` if its bank bits equal ``bank_id``,
otherwise ``row1``), a bit saying it is ``row1``, that row's 16-bit mask half, the data, kind, port and id.
Only row bits 35:2 are kept, since bits 1:0 equal ``bank_id``. A slot position is captured at an edge only
when its ``slot_new`` bit was 1 in the cycle before, through a clock gate per slot. Slot position 0 of the bus
can show a record that has not entered (port 0's head while slot 0 is empty), and ``slot_new[0]`` is 0 then.

In cycle 3 the members of the bank access are the slots set in ``rel``. The bank takes the row of the
lowest-numbered member and reads both tag macros at its set. For each port it selects the member of that
port (at most one) and builds the merged store data lane by lane from the member whose mask covers it, since
store members never overlap. In cycle 4 a way hits when it is valid and its tag is equal. ``ok_out[s]`` is 1
for a slot that is not a member, and for a member when the access hits and is not cancelled. In cycle 5
``complete[s]`` is the AND of ``ok_in`` over the four banks, so a split access completes only when both of
its banks agree. A store group writes the hit way under the OR of the masks of its completing members. In
cycle 6 each port member gives its result (valid only for a complete load), its outcome (served, complete,
missed, and which row it was) and its id. ``res_data`` and ``res_id`` are 0 unless ``res_valid`` is 1, and
every outcome bit of a non-member is 0.

Top level
---------

The top ORs the four banks' results into the ``ld`` registers at edge 7, each bank's data and id masked by
that bank's own ``res_valid``. The mask stays local to each bank's wires, so no valid formed across the banks
fans out to the data. The top also holds the fill register, one fill stage per bank, the evict buffer, a
two-entry register stage between ``lsu_req``'s replay requests and the miss port, and the synchronizers of
both reset pins into ``clk``. Every output of the top comes from a register.

Ordering rules
--------------

These rules are the protocol of the block. Every load returns, for each of its bytes, the data of the
youngest older store to that byte, or the memory's content if there is none. Stores to one byte take effect in
age order.

#. Loads never block loads. A younger load is blocked by an older store that clashes with it, and a younger
   store by an older load or store that clashes with it. A block lasts until the older access is released,
   so a clash, true or false, costs one cycle.
#. Each cycle releases one kind, loads whenever a load is ready.
#. The bank pipeline is in order. Loads read and stores write in the same stage, after the banks of a split
   access have exchanged their hits, and only on a complete hit. A store therefore writes all of its rows or
   none.
#. A bank cancels an access to a row on which an older access missed or was cancelled within the cancel
   window, so a younger clashing access released after a failing one never completes ahead of it.
#. An access that misses or is cancelled never leaves the block. It stays held in its lane and is released
   again in order.

Cancel window
^^^^^^^^^^^^^

When some member of a bank access does not complete in cycle 5, the bank records the row in its window. The
window has six records, written in turn one each cycle (empty when nothing failed), so each record is kept
exactly six cycles. In cycle 4 an access is cancelled when its row equals a valid record or the record being
written at the end of this cycle, that is the row in cycle 5 while some member there is not complete. The
second comparison is needed because the record of an access that fails is written at the end of cycle 5, one
cycle too late for the access right behind it.

The window must cover every access released before the freeze below takes hold. The record is written at
edge 5 of the failing access, its outcome is captured at edge 7, and releasing is stopped from cycle 8, so the
last access released before the freeze reaches cycle 4 in cycle 9, four cycles after the record. Six records
leave two cycles spare, and each register stage added on the outcome path uses one of them.

A replayed access is never cancelled by the window. It is the oldest access in the block, so no record can
order it, and with a longer window or a shorter replay it would meet the record of its own earlier failure.
A replay also needs no cancel check of its own, because it is never released while an access released before
the freeze is in flight. The first held entry of a freeze always waits for a fill, since an entry cancelled by
it is held behind it, and a fill is taken only on an empty pipeline. This follows from the rules here and is
argued, not model-checked.

Freeze and serial replay
^^^^^^^^^^^^^^^^^^^^^^^^

No slot is released while the held FIFO is not empty, while an outcome captured at the last edge is not
complete, while a replay is in flight, or from the cycle a fill is taken until its missing lines are cleared.
Outcomes are captured at edge 7, so the freeze takes hold from cycle 8, and the release at edge 7 still goes
ahead. Held entries are replayed one at a time, in FIFO order, each waiting for its outcome. This keeps the
comparison of held entries against slots and their re-release arbitration out of the release loop, at the
cost of stalling every port during a miss. Misses are not in the throughput target.

The head of the held FIFO is eligible when it has no missing lines. A replay takes four cycles from the
choice of the head to its release.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - replay step
   * - ``n``
     - the head is eligible, no replay is in flight and no fill is taken, so it is chosen
   * - ``n + 1``
     - its lane entry is read through the entry read port that it shares with the miss port, and slot
       position 0 of the bus takes its address, data, kind, port and id
   * - ``n + 2``
     - its second row and mask are formed from registers and complete slot position 0
   * - ``n + 3``
     - it is released alone on the banks it uses, with ``rel_replay`` set and no slot released
   * - ``n + 4``
     - cycle 3 of the replay in the banks

``slot_new[0]`` is 1 in cycles ``n + 3`` and ``n + 4``. The banks therefore take the replay into their slot 0
mirror at its release edge, as they take a new slot, and take slot 0 back at the edge that ends the replay's
cycle 3. No other capture of slot 0 falls between these two edges, so the mirror keeps the replay until the
banks have read it. A request that enters slot 0 while the replay is being formed reaches the banks with the
capture at the end of cycle ``n + 4``.

A complete outcome frees the entry and pops the FIFO. Any other outcome leaves it at the head with its lines
updated and, if it missed, queues a new replay request.

Misses and replay requests
^^^^^^^^^^^^^^^^^^^^^^^^^^

Replay requests wait in a FIFO of 32 entries, one for each lane entry, in the order the misses are found. That
is release order, and port order among accesses released together, since the misses of one cycle enter the
FIFO in port order. It need not be age order, even among loads alone, because a load that waits for a bank
conflict, or behind an older access of its own port, is released after younger loads.

A miss waits a cycle in a register after its outcome is combined, then is written into the FIFO. The FIFO head
is taken into a pick register, its lane entry is read through the shared entry read port in the next cycle,
and the request is copied into the miss port registers (``mreq_*``). A replay read has the read port first. A
request is copied only into an empty miss port register, so at most one leaves ``lsu_req`` every two cycles,
and ``mreq_ready`` reaches nothing but that register's clock gate. A two-entry register stage in the top
drives the miss port. Each request names the access (address, size, kind, id, port) and its missing lines. The
miss handler must answer every replay request with a fill of each missing line.

The top's stage offers one request at a time. When the handler takes a request, the stage loads a two-bit
count of the fills owed, one for each line the request names, and each accepted fill lowers it by one. The
next request is offered only when the count is 0, no accepted fill is in progress (from its acceptance until
every bank has reported its victim) and ``fill_done`` is low. The count is kept through a core reset alone
(see "Core reset"). A request is also held while the evict buffer is valid and its line equals the request's
first line or the one after. ``fill_done`` rises after the fill's victim has been loaded into the evict
buffer, so the comparison always sees the eviction of the fill before. A request's two lines lie in
neighbouring sets, so neither of its fills can replace the other line. The offered request is copied into a
port register, so ``miss_*`` stay 0 while ``miss_valid`` is 0.

When a fill of line ``F`` is done, every held entry whose replay request has been copied into the miss port
registers clears missing-line bit 0 if its first line is ``F`` and bit 1 if its next line is ``F``. An entry
whose request is still in the FIFO or the pick register keeps its lines, so it becomes eligible only after its
own request has left, and its lane entry is not reused while the FIFO still points at it. Its lines are
cleared by a fill of the line that arrives after the request has left, which the miss handler always sends.
The fill that clears them can answer an earlier request while the entry's own request still waits in the miss
port registers or the top's stage. The access is then replayed and completes, and its request is still offered
and answered as any other.

Fills and evictions
-------------------

The top holds one fill register and one evict buffer. ``fill_ready`` is 1 when the fill register and the evict
buffer are both empty, every bank is ready and the core is out of reset. A registered fill raises
``fill_req`` to ``lsu_req``.

``lsu_req`` takes the fill when no replay is in flight and the head of the held FIFO is not eligible (the FIFO
is empty or its head waits for a line). An eligible entry behind the head does not hold the fill back.
``lsu_req`` then stops releasing (drain), and once every released access has returned its outcome it pulses
``fill_go``. The top then starts the fill, and each bank takes it through its own fill stage, a register for
``fill_start``, set, tag, way and the bank's 128-bit share, so every bank sees ``fill_start`` one cycle after
the top starts it. No access is between tag read and outcome during a fill.

With ``fill_start`` at edge ``K``, every bank reads both tag macros, the two data macros of the fill's way and
the way's dirty bit at the set in cycle ``K + 1``. At edge ``K + 2`` it registers the victim: tag, line valid,
whether the filled line is present in some way, its dirty bit and its 16-byte share. Unless the line is
present, the bank writes the way's tag field with the valid bit set, writes its share of the new line and
clears the dirty bit at edge ``K + 3``. The victim reads see the arrays before these writes. ``vic_*`` are 0
outside the cycle of ``vic_valid``. The top waits for ``vic_valid`` from every bank, loads the evict buffer
when the line is not present, the victim is valid and any bank's share is dirty, then pulses ``fill_done`` and
frees the fill register. A fill whose line is already present in some way is acknowledged and changes
nothing.

``lsu_req`` registers ``fill_done``, matches the line against the held entries in the next cycle, and clears
their missing lines at the edge that ends the cycle after. Releasing stays stopped until that edge. The held
head completed by one fill is therefore replayed before the next fill is taken. A held entry behind it that
the same fill completed can miss again if the next fill replaces its line, which costs a replay request but
never correctness.

Dirty bits are flops in each bank, one for each set and way, set by a store's write in cycle 5 and cleared by
a fill. The tag macros keep tags and valid bits only, because a single-port tag macro cannot take a write for
every store that hits a clean line when each bank meets a new line every cycle (a 16-byte-stride store
stream).

Resets
------

Core reset
^^^^^^^^^^

``rst_n`` resets the core domain alone: cache contents, dirty lines, slots, lanes, held and replay requests,
and the fill and evict buffers are discarded. The pin passes a two-flop synchronizer and one register for each
partition and strip, so the core reset reaches the core's flops at the third ``clk`` edge after ``rst_n``
falls and clears them at the fourth. From then on ``req_ready``, ``fill_ready``, ``ld_valid``, ``miss_valid``
and ``evict_valid`` are 0. After ``rst_n`` rises, each bank writes every set of both tag macros invalid (128
cycles) before ``bank_ready`` rises, and ``req_ready`` and ``fill_ready`` stay 0 until every bank is ready,
about 133 cycles after ``rst_n`` rises. The data macros are not cleared, because a way's data is used for a
result or an eviction only when its tag is valid. The APB side stays usable: STATUS shows the core reset and
counter reads complete after one wait state with 0. CTRL is a level crossing, so the core takes its value
again when it leaves reset.

The top's count of the fills owed by the miss handler is kept, because the handler answers the requests it
took before the reset, and those fills must come before the next request. A request taken, or a fill accepted,
at the edge where the reset takes effect is counted. The count is cleared whenever the top's synchronized
copies of ``rst_n`` and ``presetn`` are both low at one ``clk`` edge, however short the overlap. Each pin has
its own two-flop synchronizer, so pins that overlap, or change within a cycle of each other, can be seen
either way. The interface therefore allows overlapping resets only when they stay low together for at least
four cycles of each clock, which certainly clears the count, and otherwise asks for two ``clk`` cycles between
the end of one and the start of the other, so that no edge sees both low. Power-up applies both resets
together.

APB reset
^^^^^^^^^

``presetn`` resets the APB domain alone. CTRL takes its reset value and the core sees it within a few ``clk``
cycles. The core keeps working. ``apb_pready`` is 0 during the APB reset, so no transfer completes. The
synchronizers of the core reset and of READY into ``pclk`` have no reset, so they follow the core through an
APB reset, and STATUS and counter reads are right from the first transfer after it. The APB reset also reaches
the ``clk`` side of the counter handshake, which drops a read in progress. A core reset does not reach that
side, and the snapshot register has no reset. It is loaded once for each request and held until the request
falls, so a core reset never changes it while ``pclk`` may capture it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - macro
     - per bank
     - size (µm)
     - use
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 × 33.6
     - data, 1R1W with bit write mask and both clocks on ``clk``. Way ``w`` uses two macros, for bytes 7:0
       and 15:8 of the bank's row, addressed by set.
   * - ``fakeram7_128x64``
     - 2
     - 16.72 × 21.6
     - tags, single port, two ways in each word

A tag word holds its lower way in bits 27:0 and its upper way in bits 59:32 (macro 0 holds ways 0 and 1,
macro 1 ways 2 and 3). Each way field is ``{valid, tag[26:0]}`` with the valid bit at 27. Bits 31:28 and 63:60
are written zero. A fill rewrites its way's field and keeps the other way of the word.

Every macro, clock gate and synchronizer is reached through a wrapper (``lsu_data_ram``, ``lsu_tag_ram``,
``lsu_clock_gate``, ``lsu_sync``). The data wrapper turns the byte mask into the macro's bit mask. The kit
ships no simulation models with these ports, so the project keeps its own. A read and a write of one data
macro address at one edge read the old word. The tag macro holds its output during a write.

The macros' Liberty is a typical view (0.7 V, 25 C) only. Timing that rests on it is an estimate, so the
macros' delays and their setup and hold checks carry a 10% derate. A data macro read is 218 ps in that view
and is budgeted at 240 ps, and its 50 ps setup and hold are timed at 55 ps. For the power grid each SRAM is
taken at 1.5 mW. Sign-off adds that figure to each instance, so the views used for power are derived by a
committed script with the kit's placeholder clock-pin energies removed, and 1.5 mW is then the whole of each
SRAM's power.

Clocking and test
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns (func), 10 ns (shift)
     - everything but the APB registers
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB register block in ``lsu_req``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from the tester. The
constraints also have a ``layout`` mode, read only by the layout flow. It has the ``func`` clocks and leaves
``scan_en`` free, so that hold repair covers the shift paths as well as the functional ones. At the top,
``scan_en``, ``scan_in`` and ``scan_out`` are then given the shift period (a multicycle of 9 for setup and 8
for hold), because ``scan_en`` is held at 0 in functional capture and the scan ports carry data only in shift.
Sign-off times ``func`` and ``shift`` only. The partition budgets of each mode are given in "Partition port
budgets".

Resets and synchronizers
^^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. ASAP7's scan flop has no reset pin, so
every flop takes its reset synchronously. Each pin is sampled by a two-flop synchronizer, so assertion and
release both take effect a few edges later (two synchronizer stages, and for a partition one more register),
and the clock must run while the reset is low.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - where
     - path
   * - ``rst_n`` into ``clk``
     - top
     - ``lsu_sync``, then one register for each partition and strip
   * - ``presetn`` into ``clk``
     - top
     - ``lsu_sync`` (``u_apb_sync``), read only to clear the count of owed fills in a reset of both domains at
       once
   * - ``presetn`` into ``pclk``
     - ``lsu_req``
     - ``lsu_sync`` (the pin reaches ``lsu_req`` unsynchronized)
   * - core reset into ``pclk``
     - ``lsu_req``
     - ``lsu_sync`` without reset, for STATUS and for counter reads during a core reset
   * - APB reset into ``clk``
     - ``lsu_req``
     - ``lsu_sync`` without reset, which resets the ``clk`` side of the counter handshake
   * - CTRL into ``clk``, STATUS into ``pclk``
     - ``lsu_req``
     - ``lsu_sync`` on each bit (levels), READY's without reset
   * - ACCESSES and MISSES into ``pclk``
     - ``lsu_req``
     - four-phase request and acknowledge, value from a snapshot register

Clock gates
^^^^^^^^^^^

Clock gates are ``ICGx1`` cells behind ``lsu_clock_gate``, with the test enable tied to ``scan_en``. Each bank
gates its mirror registers per slot on ``slot_new``. Other enabled register groups may be gated as well.

Scan
^^^^

Every flop is a scan flop. Chains hold at most 300 flops, each chain stays in one clock domain, and no chain
ends on the first stage of a synchronizer. Chains are stitched in layout. In the RTL every ``scan_out`` bit of
a level's own chains is 0, and the top passes the partitions' scan ports straight through.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 18 30

   * - level
     - flops
     - chains
     - flops per chain
     - top ``scan_in`` and ``scan_out`` bits
   * - top's own
     - 1,600
     - 8
     - 200
     - 7:0
   * - ``u_req``
     - 7,600
     - 32
     - 238
     - 39:8
   * - ``u_bank0`` to ``u_bank3``
     - 3,200
     - 16 each
     - 200
     - 55:40, 71:56, 87:72, 103:88

Flop counts are the estimates derived under sizes and margins. At 12 slots ``u_req`` has about 8,900 flops,
278 per chain.

Chains are stitched after global placement. Each clock domain first gets the fewest chains that keep it under
300 flops a chain, and the spare chains go to the domain with the longest chains. The largest domain takes
the lowest chain numbers. The flops of a domain are then cut into horizontal strips of equal count, one strip
per chain, and each strip is walked away from the scan ports along its lower half and back along its upper
half, so both ends of a chain lie near the ports. ``u_req``'s APB flops on ``pclk`` take chain 31 (top bit
39) and its ``clk`` flops the other 31, so a ``clk`` chain holds about 268 flops at 8 slots and 286 at 12. A
chain that would end on a synchronizer's first stage ends on the last other flop of its strip instead.

The chain list has one header line per chain followed by its flops from ``scan_in`` on, one a line.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - ``chain INDEX CLOCK LENGTH``
     - chain number, its clock and its number of flops
   * - ``SCAN_IN SCAN_OUT``
     - the level's ports at its ends, ``scan_in[INDEX]`` and ``scan_out[INDEX]``
   * - ``OUT_INVERTED``
     - 1 when ``scan_out`` gives the complement of the bit shifted in ``LENGTH`` cycles earlier
   * - flop line: ``NAME POLARITY``
     - instance name, and 1 where the flop holds the complement of the bit shifted in

Floorplan
---------

The top's outline is an L. Its bounding box has the vector register file's notch at the lower left. The
floorplan follows the data flow: requests enter ``u_req`` straight from the notch, the slot bus crosses one
channel into each near bank, and results reach the notch from both arms. Coordinates are in µm, as placed.

::

   y=272.8   +-------------------------+-----+-------------------------+--+
             | u_bank0 MY              |merge| u_bank1 R0              |  |
   y=212.4   +-------------------------+-----+-------------------------+  |
             |      channel, 11.9 um                                   |  |
   y=200.5   +---------------------------------------------------------+  |
   APB, scan |                        u_req R0                         |f |
   y=146.5   +---------------------------------------------------------+i |
   y=143.0   +-- request ports ----+---+---------------------------+   |l | <- miss,
                                   |   | channel, 12.0 um          |   |l |    fill,
                                   |   +---------------------------+   |  |    evict
               notch               |res| u_bank2 MX                |   |s |
               (register file)     |   +---------------------------+   |t |
                              load |   | channel, 11.8 um          |   |r |
                           results |   +---------------------------+   |i |
                                   |   | u_bank3 MX                |   |p |
   y=0                             +---+---------------------------+---+--+
             x=0               x=121.7 x=140.7                 x=275.5  x=303.1

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 48

   * - instance
     - orient
     - lower left (µm)
     - pins
   * - ``u_bank0``
     - MY
     - (6.936, 212.352)
     - bus edge at the bottom, results on the right edge
   * - ``u_bank1``
     - R0
     - (152.784, 212.352)
     - bus edge at the bottom, results on the left edge
   * - ``u_req``
     - R0
     - (6.912, 146.496)
     - Requests on the lower edge over the notch. Slot bus copies 0 and 1 on the upper edge under their
       banks, copy 2 on the lower edge over ``u_bank2``. Fill and miss on the lower edge right of
       ``u_bank2``. APB, scan and clocks on the left edge.
   * - ``u_bank2``
     - MX
     - (140.688, 74.040)
     - bus edge at the top, results on the left edge
   * - ``u_bank3``
     - MX
     - (140.688, 1.752)
     - bus edge at the top, results on the left edge

A bank's layout has its bus edge at the bottom and its result edge at the left. The slot bus takes the bus edge
from 6 to 132 µm on every M5 track it needs, and the outcomes, status, fill and victim signals take the free
tracks between its bits from 40 µm on. The result edge drives the four ports' results and the completion
exchange on M4. Each edge keeps one layer, because a mirrored copy lands its pins on the top's tracks only for
one layer of each direction.

The lower banks stand one bank channel left of ``u_bank1``. Placed exactly under it, the second and third bus
copies would leave ``u_req`` at the same places on both of its edges, and its global route overflowed there.
The top's own logic sits in two strips and two regions:

- The ``res`` strip, 13.8 µm wide along the vertical notch edge (``x`` from 125.1 to 139.0), holds the result
  combine and the ``ld`` registers. It lies under the channel between the upper banks, where their results
  come down over ``u_req`` on M7.
- The ``merge`` region in the channel between the upper banks holds the gates of the result combine that read
  only ``u_bank0`` and ``u_bank1`` (279 of its 597 gates). Synthesis merges those two banks first, so one wire
  a bit comes down over ``u_req`` instead of two.
- The ``fill`` strip, 10.4 µm wide along the outer long edge (``x`` from 289.3 to 299.7), runs the whole height
  beside ``u_bank1`` and ``u_req``. It holds the fill register, the evict buffer, the miss register stage and the
  fill stages of banks 1 to 3, and its wires reach the channels above and below ``u_req`` without crossing it.
- ``u_bank0``'s fill pins lie at its outer end, about 400 µm of wire from the fill strip, so its fill stage is
  held halfway, in the channel below ``u_req`` between ``x = 200`` and ``x = 240``. Its fill wires then cross
  ``u_req`` on M7, and the end of the channel above ``u_req`` at the fill strip carries only ``u_bank0``'s
  victim wires beside ``u_bank1``'s fill and victim wires. The stage's 165 wires to ``u_bank0`` are placed and
  routed without buffers, because placement's repair put their buffers on the straight line to ``u_bank0``,
  in the rows along the notch, whose global route then overflowed. Unbuffered they reach up to 557 ps of
  slew, so the routed top's ECO buffers those over the limit along their routed wires, and its last stage
  the one whose driver can't grow. One repeater each in the channel above ``u_req`` crowded its junction
  with the channel between the upper banks.

The top's ports follow the notch: requests on the horizontal notch edge, facing ``u_req``'s request pins,
load results on the vertical notch edge, miss, fill and evict on the outer long edge (``x = 303.1``), and
APB, scan, clocks and resets on the far short edge (``x = 0``, top arm). On the far short edge, ``u_req``'s
APB and scan ports face its pins, the scan ports of the lower banks lie just above the notch and run along
it, and the top's own and the upper banks' scan ports, clock and reset lie within the channel above ``u_req``.
The ports on the notch edges stand 48 nm inside them, because the router takes the notch as an obstruction.
The rows between the notch's top edge and ``u_req``'s halo (3.456 µm) hold the request ports' buffers, and
the left margin (6.9 µm) those of the APB and scan ports. Over the part of ``u_req`` that overhangs the notch,
M7 is kept from signal routing: no net of the top needs it there, and global routing used it as a way up from
the rows along the notch for nets that then crowded the notch corner.

Channels between partitions are 11.1 µm between the upper banks and 11.8 to 12.0 µm between rows, within the
12 µm allowed. Pins are placed by script from these rules.

Slot bus crossings
^^^^^^^^^^^^^^^^^^

``u_req`` drives three copies of the slot bus from its slot registers: up into ``u_bank0`` and ``u_bank1``,
and down into ``u_bank2``. The third copy's nets continue on M7 over ``u_bank2`` to ``u_bank3``, so ``u_req``
has one pin per bit on that edge and both lower banks share it. Release vectors follow one cycle later from
the release registers.

Power and clock distribution
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Partitions route on M1 to M6 and keep their supply pins as M6 straps. The top routes signals on M1 to M7. Its
grid uses M8 and M9, with via stacks through M7 onto the partitions' M6 pins, and is fed at bump sites on M9,
each rail on a 50 µm pitch. Sign-off takes as power sources the strap segments under each 16 µm bump pad. The
bank grid is denser over the macro row.

The clock tree runs from ``clk`` on the far short edge as a balanced trunk to one clock pin on each partition
and to the top's strips. Each partition's latency is taken from its timing view, and the trunk is balanced
against it.

The tree builder sets each partition's pin against the latest sink of its view, and that alone left the
partitions' flops about 47 ps (SS) before the top's registers (run 17). The port budgets count from the mean
clock arrival over all registers, so the top's clock stage (``flow/cts_top.tcl``) then delays each partition
pin. The latency stage (``flow/latency.tcl``) measures the mean clock arrival of each routed partition's
flops behind its ``clk`` pin, at SS and FF. Buffers go ahead of the leaf buffer that drives the partition
pins, until the pin's arrival plus that mean lies within half a buffer of the mean over the top's registers.
Setup repair after the tree keeps placement's buffers, because removing them from the junction of the
channels above ``u_req`` left the detailed route there unfinished. That repair works on the failing paths
alone, since a repair of every cell after the tree crowded the same junction (review row F11). The routed
top of run 18 kept every partition's flops within 8.2 ps of its own registers at SS and FF. In run 19 they
lie within 27.4 ps (SS) and 16.3 ps (FF), both at ``u_bank3``: the stage adds a first buffer whenever a
partition's flops are early at all, and keeps it even where it takes them further from the mean than they
were, which the rule above does not allow. The clock balance reports
(``reports/final_clock_balance_*.rpt``) give the figures for each partition.

Partition layout
^^^^^^^^^^^^^^^^

A partition is taken from its placement to GDS in three stages, each with its own database: the clock tree,
routing, and the finish with fill and the merged layout (``make cts-LEVEL``, ``route-LEVEL``,
``finish-LEVEL``). Every port that switches has a buffer from placement on.

The clock tree is built from LVT buffers (x4 to x12) with a skew bound of 25 ps. The SRAMs' clock pins are
left out of it and then driven by one BUFx12 for each SRAM from the net behind the root buffer, because the
tree builder would otherwise put them on a separate macro tree that is clocked well before the registers.
A fakeregfile's two clock pins take 50 fF, which on a leaf net would clock it about 100 ps late. Once the tree is built the constraints are read again, so
that the port budgets count from the registers' mean arrival. Setup and hold are then repaired at SS and FF
together, with 10 ps of hold in hand. The SRAMs' hold time, 55 ps with its derate, is covered by hold buffers in the rows below
the macro row.

Signals are routed on M2 to M6, and M1 carries cell pins only. Global routing must end without overflow.
The rows are filled with the filler cells of all three flavours, without decap. Two details of the
floorplan serve the router. Each SRAM's west edge lies 12 nm past an M5 track, because a track further
inside its pins puts the access via's M4 enclosure against the SRAM's M4 supply bars, 48 nm from the edge.
The M6 straps end at the core, because at the die's edge they shut in the M6 pins of the result edge.
The M5 straps run at 2.7 µm, half the M6 pitch, which keeps the rails of the short rows beside the macros
close enough to a strap for the partition's share of the drop.

Sizes and margins
-----------------

The cell estimates below planned the block before synthesis. The partitions and the outline are sized from
the first synthesis, as placed.

Cell area
^^^^^^^^^

Flops are counted from the registers above at 8 slots, at the SDFHx1 area of 0.3645 µm². Other cells are
taken at 0.08 µm², between a NAND2xp5 (0.058 µm²) and an AO22x1 (0.131 µm²).

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 32 30

   * - level
     - cells
     - flops
     - area (µm²)
     - largest flop groups
   * - ``lsu_bank``
     - 18,000
     - 3,200
     - 3,200 × 0.3645 + 14,800 × 0.08 = 2,350
     - mirror 8 × 128, dirty 128 × 4, stage registers
   * - ``lsu_req``
     - 22,000
     - 7,600
     - 7,600 × 0.3645 + 14,400 × 0.08 = 3,922
     - lanes 32 × 119, slots 8 × 186, skids 8 × 116
   * - top's own
     - 10,000
     - 1,600
     - 1,600 × 0.3645 + 8,400 × 0.08 = 1,255
     - fill register 549, evict buffer 547, ``ld`` registers 292

Utilization is standard-cell area (logic, flops, buffers, clock tree, taps, but no fill or decap) over the
core area less the macros. The sign-off report counts macros and the bounding box, so the project's own script
reports this figure.

Partitions
^^^^^^^^^^

Outline widths are multiples of 1.728 µm and heights of 2.16 µm, so that a copy placed R0, MX or MY lands on
the routing tracks. Each core lies 1.08 µm inside its outline.

A bank's macros take 8 × 8.36 × 33.6 + 2 × 16.72 × 21.6 = 2,247 + 722 = 2,969 µm². Its standard cells take
2,145 µm² once scan flops, taps and the buffers of placement are added to the first synthesis. At 46% its
core needs 2,145 / 0.46 + 2,969 = 7,632 µm². Its width stays near the 135 µm that the slot bus crossing below
needs, at 134.784 µm, so its outline is 134.784 × 60.48 µm (a core of 132.624 × 58.32 µm), which leaves a
pair of rows for the hold buffers at the SRAM pins. The first placement fills 45.2% of it.

``u_req`` spans the top arm under both upper banks, 280.368 µm. Its standard cells take 6,527 µm² with the
port buffers of placement, which at 52% would need a core 45.36 µm high. The height is set instead by the
horizontal tracks at the middle of the strip (below), so the core is 278.208 × 51.84 µm and the outline
280.368 × 54.0 µm, which the placement fills to about 46%.

Every slot bit leaves the strip twice on its upper edge, once under ``u_bank0`` (``x`` below 135 µm) and once
under ``u_bank1`` (``x`` above 147 µm), so each of the 1,432 bus bits crosses the middle of the strip
horizontally, beside about 450 request bits on their way from the notch edge to the slots and the strip's own
wiring. A core 51.84 µm high gives 1,080 tracks on M4 and 810 on M6, of which the supply straps (a pair every
5.4 µm) take about 15%, so about 1,770 tracks on the two upper horizontal layers and 1,440 on M2, where the
rails and cell pins take most. At 47.52 µm the global route overflowed on 190 gcell edges, all between
``x`` = 100 and 160 µm, with M4 at 66% and M6 at 64% over the whole strip. At 54.0 µm it routes with no
overflow.

Outline
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - figure
     - sum (µm)
     - value
   * - width ``W``
     - 6.936 + 134.784 + 11.064 + 134.784 + 1.728 + 10.368 + 3.456
     - 303.12 µm
   * - notch width ``Xn``
     - 140.688 − 1.728 − 13.824 − 3.456
     - 121.68 µm
   * - notch height ``Hn``
     - 1.752 + 60.48 + 11.808 + 60.48 + 11.976 − 3.456
     - 143.04 µm
   * - height ``H``
     - 143.04 + 3.456 + 54.0 + 11.856 + 60.48 + 1.728
     - 274.56 µm
   * - notch share
     - 121.68 × 143.04 / (303.12 × 274.56)
     - 20.9% of the bounding box

The width is the two upper banks, the 11 µm channel between them, the left margin of 6.9 µm for the buffers
of ``u_req``'s APB and scan ports, and the fill strip beside ``u_bank1`` and ``u_req``. The lower banks stand
one bank channel left of ``u_bank1`` (below). The notch ends 1.728 µm short of the ``res`` strip, which is
13.824 µm wide because at 6.9 µm its vertical tracks could not take the results of four banks, and the notch's
edges lie 3.456 µm from the ``res`` strip and from ``u_req``, rows in which the ports' buffers sit. The height
stacks ``u_bank3``, ``u_bank2`` and ``u_req`` with channels just under 12 µm, the widest the specification
allows, then ``u_bank0`` and the top margin. Margins and channels are rounded to the placement grids of the
copies they border, which gives the odd thousandths. The notch takes 20.9% of the bounding box, a little under
the quarter of the plan, because the fill strip now runs the whole height at the outer edge.

Slot bus width
^^^^^^^^^^^^^^

A slot record is 36 + 36 + 32 + 64 + 1 + 2 + 8 = 179 bits, so the bus is 8 × 179 = 1,432 bits at 8 slots and
2,148 at 12. Over ``u_bank2`` M7 gives 134.784 / 0.064 = 2,106 tracks, of which the top's M7 supply straps
(two of 0.544 µm every 10.8 µm) take about 12%. The copy for ``u_bank3`` takes 1,432 bus bits and 8 ``slot_new``
bits, and with ``u_bank3``'s release vector, outcomes and completion exchange about 1,500. A bank's bus pins
therefore span 126 µm of its edge, 1,970 tracks or about 1,730 between the straps (87% taken). With the
first pin rule, which kept them within 92 µm, the crossing had 1,437 tracks for 1,465 nets and overflowed. At 9 slots the crossing would need
77% and at 12 slots 2,160 tracks, more than there are, so a count above 8 needs the crossing to ``u_bank3``
planned again.

IR drop
^^^^^^^

The specification's limit is 3% static drop per rail, 18.9 mV at 0.63 V. A cell inside a partition sees the
drop of the top's grid and of its partition's grid in series, so the limit is shared: 2.5% (15.8 mV) at the
top and 0.5% (3.2 mV) in each partition. A partition's grid only spreads current a few µm from the M6 pins
where the top's via stacks land, and its own drop is expected near 0.2%. The top's grid carries the whole
current over the 50 µm between bumps. The SRAMs alone put 10 × 1.5 mW = 15 mW over a bank's 8,152 µm², which
is 1.84 W/mm² (5.1 W/mm² over the macros). The kit's reference figure of 2.7% at 1.6 W/mm² with point sources
50 µm apart scales to 2.7 × 1.84 / 1.6 = 3.1%, more than the whole budget, so the sources are the strap
segments under each 16 µm pad, where the bumps contact the grid.

Cycle budget
^^^^^^^^^^^^

At SS an SDFHx1 costs 130 to 165 ps of clock-to-output and setup. Inside a partition a path has
1,111 − 165 − 30 = 916 ps after the worst flop and the 30 ps uncertainty, and 916 / 1.05 = 872 ps of logic
and wire after the 5% derate. Between partitions the clock branches below the trunk are not shared by launch
and capture, and 5% of about 600 ps of their latency costs another 30 ps, which leaves about 840 ps. The
release loop keeps 100 ps of slack, so its logic has about 770 ps. Every partition output is a register and
every partition input is captured in the first register behind the pin, so each top-level wire has a whole
cycle. The exceptions are the bank inputs ``rel``, ``rel_replay`` and ``ok_in``, used inside cycles 3 and 5.

Port budgets
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 18 34 24

   * - ports
     - budget outside
     - inside, before derate
     - first register
   * - ``req_*`` in
     - 390 ps
     - 1,111 − 390 − 30 = 691 ps
     - ``u_req`` skid
   * - ``ld_*`` out
     - 445 ps
     - 1,111 − 445 − 30 = 636 ps
     - ``res`` strip
   * - ``miss_*``, ``fill_*``, ``evict_*``
     - 610 ps each way
     - 1,111 − 610 − 30 = 471 ps
     - ``fill`` strip
   * - ``apb_*``
     - 4 ns each way
     - 10,000 − 4,000 − 30 = 5,970 ps
     - ``u_req``

The inside figures include the flop's clock-to-output or setup. The outer-edge ports keep the least, so they
are registered in the ``fill`` strip next to the pins.

Cell limits and threshold voltages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The locked cell limit of each level is twice its planned cells, because synthesis settings alone move the
count by half. The planned size is held by ``SLOTS`` and by the project's own count against the level table
above. SLVT cells are at most 25% of each level's cells, and the project's script counts them.

Figures from synthesis
----------------------

The first synthesis fixed ``SLOTS`` and replaced the estimates above with these figures, taken at SS with
``make synth`` and ``make place`` at the commit that the README names.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - ``SLOTS``
     - 8
   * - ``lsu_bank`` cells and flops
     - 11,492 cells and 3,164 flops synthesized, 15,276 placed, and 10 SRAMs
   * - ``lsu_req`` cells and flops
     - 34,659 cells and 8,413 flops synthesized, 44,004 placed
   * - ``hudson_lsu`` own cells and flops
     - 6,205 cells and 2,174 flops synthesized, 24,064 placed
   * - total cells (banks counted four times)
     - 86,832 synthesized, 129,172 placed, and 40 SRAMs
   * - SLVT share at each level
     - 0.7% (bank), 3.4% (request), 0.2% (top), at synthesis
   * - ``lsu_bank`` size
     - 134.784 by 60.48 um
   * - ``lsu_req`` size
     - 280.368 by 54.0 um
   * - outline (``W``, ``H``, ``Xn``, ``Hn``)
     - 287.568 by 274.56 um, notch 119.952 by 144.768 um

``SLOTS`` stays at 8. The synthesized total is 17% under the 104,000 cells of the requirements and the placed
total 24% over it, because placement buffers every partition port and the top's long wires take
about 15,000 buffers. At 6 slots the request
partition loses about 3,300 cells and each bank about 500. At 12 slots the request partition alone reaches
47,700 cells, over its ceiling of 44,000, and the slot bus of 2,148 bits no longer fits the M7 tracks over a
bank. The request partition is 57% over its planned 22,000 cells because its 32 lane entries and 38 compare
units are larger than the plan counted, and the bank is 36% under its planned 18,000.

ECO revision
------------

Both ECOs land in ``lsu_req``, and the ECO revision is the base design with both. The base layout leaves
placement room and clock-leaf capacity for about 200 cells near the release loop and the APB block, and the
release loop keeps 100 ps of slack for their terms. The RTL changes stand in ``eco/rtl.patch`` and the bench's
in ``eco/tb.patch``, which ``make eco-src`` applies to a copy of the sources.

ECO A, store priority. ``lsu_slots`` counts in ``store_wait`` (4 bits) the cycles in a row in which both a load
and a store are ready, so that loads are chosen and the stores wait. At the sixteenth such cycle it sets
``store_turn`` for one cycle. In that cycle no load is ready, so the release loop releases stores. The count
restarts after the store turn and in every cycle without a ready load or without a ready store. In the loop
the term masks the load slots' ready bits, ahead of the kind choice, so it adds one gate to the loop's start.
A store turn that a failing outcome stops releases nothing, and the count then starts again.

ECO B, one slot per bank access. CTRL bit 1 (ONE_SLOT) passes a two-flop synchronizer into ``clk``. While it
is 1, a slot written into the slot array stores no row-equal bits, so in every bank it is granted only as its
bank's leader. Each bank access then serves one slot, and accesses that would have merged go one a cycle,
oldest first, as in a bank conflict. Slots written before the bit reached the core keep the bits they stored.

Both are added to the routed base partition by ``flow/eco_patch.tcl`` and are not synthesized with the rest.
The patch logic of each ECO (``eco/store_priority_patch.sv``, ``eco/one_slot_patch.sv``) is written on the
scan flops' inverted outputs and mapped on its own. The script places each new flop beside a base flop of its
clock, on that flop's clock leaf and scan enable, and after it in its scan chain. For ECO A it moves the loads
of the eight ``blocked`` outputs to the patch term and keeps the scan path to the next flop on the flop's own
output. For ECO B it puts an AND gate between each compare result and the record flops that store it, one gate
for each compare net, driven through a buffer for each twelve gates. The base cells are locked while the new
cells are legalized, fill is placed again, and every net with a new pin is routed again. The equivalence check
proves the patched netlist equal to the changed RTL.

Protocol models
---------------

Two Murphi models check the ordering, miss, replay and fill rules for ownership, data, order and deadlock.
Both are explicit-state models written at the smallest size at which requests collide, so every reachable
state of that size is visited. ``make model`` runs them outside CI and fails on an error, a deadlock, a cover
that is never reached, or a run past 300 s. ``make model-faults`` builds each model once for each of its fault
cases, which break one rule each, and passes only when every build ends in an error trace. The fault cases
are listed in the models' own document, "Protocol models".

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - model
     - scope
     - states
     - time
   * - message
     - two lane entries, four lines of one set of two ways, the replay request queue, the miss port's
       request rules, the fill and evict ports and a miss handler that reads memory when it takes a request
       and answers in any order and into any way, with each access reduced to a lookup
     - 121,967
     - 13 s
   * - pipeline
     - two ports, two banks, one slot and one lane entry per port, two lines of two rows in one set, cycle
       by cycle from slot entry through the release loop and cycles 3 to 6 to the outcome at edge 7, with
       the cancel window, freeze, serial replay and fill sequence
     - 5,328,766
     - 135 s

Times are with two verifier threads. The message model treats a message that a state does not expect as an
error, and also checks that from every state all held entries can complete. The pipeline model checks that
banks read the mirror of the released access, that a store writes all of its rows or none, that loads return
the last older store's data, that no access completes ahead of an older one it truly clashes with, and that
no fill replaces a line a store in flight reaches.

Findings
^^^^^^^^

Each finding below is a counterexample of a model that the rule beside it closes. The rules are part of this
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - id
     - counterexample
     - rule
   * - M1
     - Port 1 loads 8 bytes at 0x103C (lines 0x1000 and 0x1040), and a load at 0x1030 from port 0 misses
       one cycle later. The handler fills 0x1000 first, the younger entry becomes eligible, no further fill
       is taken while it is, and the head waits for 0x1040 forever.
     - A fill is taken when ``fill_req`` is 1, no replay is in flight and the held head is not eligible.
       Only the head is then sure to be replayed before the next fill.
   * - M2
     - Ports 0 and 1 load 0x2000 and 0x2008 together, both miss and queue two requests. The handler takes
       one, its fill completes both, and the second request stays queued. Each such round adds one request
       to the queue, with no bound.
     - A held entry becomes eligible only after its own replay request has left the FIFO. The FIFO needs
       one entry per lane entry (32).
   * - M3
     - A handler that reads memory for line B before it takes B's eviction returns B without the store that
       made it dirty.
     - The data of a fill includes every eviction of its line that the handler accepted before it took the
       request (with M5 and M6 below, the handler may read memory when it takes a request).
   * - M4
     - A request that enters slot 0 while a replay is driven on slot position 0 is captured before the
       replay's cycle 3, and the banks execute it in place of the replay.
     - The slot 0 mirror keeps the replay until its cycle 3, and ``slot_new[0]`` takes slot 0 back only in
       the cycle after the replay's release.
   * - M5
     - Line L is dirty, a fill of M replaces it and L waits in the evict buffer. A load of L misses and its
       request leaves at once. A handler that reads L when it takes the request gets the old data, and the
       fill brings it back clean.
     - A request is held while the evict buffer holds one of its lines. A fill includes every eviction of
       its line taken before the request.
   * - M6
     - Requests for L, M and L leave together, and the handler reads all three lines at once. The first
       fill of L completes a store, the fill of M evicts L, and the second fill of L writes the old data.
     - One request is outstanding at a time: the next is offered when the fill of the last one is done.
   * - M7
     - An older store misses on L, and a younger access that needs L and M misses on both. The store's fill
       completes the store and L is dirty. The younger request still names L and M, and the handler reads the
       old L. The fill of M evicts L, the handler takes the eviction, and the fill of L writes the old data.
     - In the model every line shares one set. In the design an access's two lines lie in neighbouring
       sets, so the fill of M cannot replace L, and a request keeps both lines. The model keeps requests for
       one line each (its switch ``FAULT_REQUEST_NAMES_TWO_LINES`` off) to stand in for that.

The pipeline model fails with a cancel window of 3 cycles and passes with 4, the bound derived in "Cancel
window". The design keeps 6.

Decisions
^^^^^^^^^

The models needed choices that the design follows, each stated in its own section above: the freeze takes
hold from cycle 8 and the release at edge 7 goes ahead, releasing stays stopped until the missing lines of a
fill are cleared, a fill's victim reads see the arrays before the fill writes them, a read and a write of one
data word at one edge return the old word, and a replay has no cancel check.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline model is cut down to run in about two minutes. It leaves out:

* a third access in the block at once, so cancel chains and leader choice among three candidates are not
  covered
* a second slot or lane entry per port, the skids and slot entry by acceptance group
* fills of lines already present, and slow ``miss_ready`` and ``evict_ready``, which the message model covers
* data wider than one bit, on two byte groups per row, and dirty state per bank (one bit per way is kept)
* accesses other than its six shapes
* liveness, which the message model checks as a path from every state
* the ECO revision

The message model has no cycle timing, takes a fill as one step, and treats the top's miss register stage as
part of the queue. It therefore does not cover a request whose access a fill for an earlier request has
already completed (see "Misses and replay requests"). No data goes wrong there, because one request is
outstanding at a time, so that request's fill finds the line present and changes nothing, or brings it with
every eviction taken before the request.

The pipeline model has shorter replay and fill sequences than the RTL. It takes three cycles from the choice
of the held head to its release and drives the replay on the bus a cycle before the release, and it clears
missing lines at the edge that ends the ``fill_done`` cycle. The RTL takes the four cycles of "Freeze and
serial replay", captures the replay at its release edge, and clears the lines two cycles later. Every added
cycle lies where releasing is stopped, so the window bound and the rules above keep their margins, but the
RTL's own timing of these sequences is checked by the testbench only.
