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
     - result combine, fill and evict distribution, miss register stage, reset synchronizer, long-wire registers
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
     - ``req_valid`` and ``req_ready`` both 1, and the port skid captures the request (input delay 390 ps)
   * - 1
     - ``lsu_req``
     - mask, rows and rotation of the skid head, its clash, same-row and age bits against every slot and the
       other heads, and the slot write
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
     - top ORs the banks' results into the ``ld`` registers, and ``lsu_req`` captures the outcomes
   * - 8
     - top port
     - ``ld_valid``, ``ld_data`` and ``ld_id`` driven from registers (output delay 445 ps)

A load that hits with no bank conflict returns in cycle 8, against the specification's limit of 11. The three
spare cycles are kept for register stages that placement may call for, and each one added is recorded here.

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
entry after the edge, the core is out of reset and every bank has finished its tag sweep. Requests accepted at
an earlier edge are older. At one edge, the lower port is older.

Slots belong to ports statically (slot ``s`` to port ``s mod 4``), and the skid heads enter slots together: in
a cycle either every port that has a head writes it into a slot, or none does. A head goes into the
lowest-numbered own slot that is free or being released at this edge. This keeps the acceptance order in the
slots without age stamps, and each port picks its slot without arbitration against the others.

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

The matrices are registers written at the slot-write edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - register
     - meaning
   * - ``use[s][b]``
     - slot ``s`` has a row in bank ``b``
   * - ``age[s][j]``
     - slot ``j`` is older than slot ``s``
   * - ``blk[s][j]``
     - ``j`` is older, the two clash, and at least one is a store (cleared when ``j`` is released)
   * - ``same[s][j][b]``
     - ``s`` and ``j`` both have a row in bank ``b`` and the two rows are equal in all 36 bits

Two accesses clash when some used row of one and some used row of the other have equal bits 11:4 and their
16-bit mask halves AND to a non-zero value (row pairs 0-0, 0-1, 1-0 and 1-1). A false clash (equal bits 11:4,
different rows) costs a cycle but never correctness. The clash bit of a pair is computed once, when the
younger access is written. A new access is not blocked by an older one that is released at its own write
edge.

Release loop
^^^^^^^^^^^^

The release loop is the single-cycle loop of the design. Its inputs are registers, and it must close with at
least 100 ps of slack, kept for the ECO terms.

#. A slot is ready when it is valid, no ``blk`` bit is set in its row, and releasing is not stopped (freeze
   or fill, below). A port whose lane entry at its write pointer is not free releases nothing.
#. The batch kind is load if any ready slot holds a load, otherwise store.
#. In each bank the leader is the oldest candidate with a row in that bank. Candidates whose row in that bank
   equals the leader's are granted with it.
#. An access is released only if every one of its rows is granted.
#. At most one access of each port is released, the oldest, so each result port takes at most one load per
   cycle.
#. The release registers take one ``SLOTS``-bit vector per bank (``rel_bank``). Released slots are freed,
   their ``blk`` column is cleared, and each is written into its port's lane.

A bank takes the row of a released group from its lowest-numbered member, since all members share it. No
leader vector crosses the partition boundary.

In-flight lanes
^^^^^^^^^^^^^^^

Each port has eight lane entries. An entry holds the full request (address, size, kind, rotated data, id), a
state (free, in flight or held) and two missing-line bits. It is written at release at the port's write
pointer. Every released access returns exactly one outcome, combined by ``lsu_req`` from the four banks at
edge 7.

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
A slot position is captured at an edge only when its ``slot_new`` bit was 1 in the cycle before, through a
clock gate per slot.

In cycle 3 the members of the bank access are the slots set in ``rel``. The bank takes the row of the
lowest-numbered member and reads both tag macros at its set. For each port it selects the member of that
port (at most one) and builds the merged store data lane by lane from the member whose mask covers it, since
store members never overlap. In cycle 4 a way hits when it is valid and its tag is equal. ``ok_out[s]`` is 1
for a slot that is not a member, and for a member when the access hits and is not cancelled. In cycle 5
``complete[s]`` is the AND of ``ok_in`` over the four banks, so a split access completes only when both of
its banks agree. A store group writes the hit way under the OR of the masks of its completing members. In
cycle 6 each port member gives its result (valid only for a complete load), its outcome (served, complete,
missed, and which row it was) and its id. Every result and outcome bit of a non-member is 0.

Top level
---------

The top ORs the four banks' results into the ``ld`` registers at edge 7. It holds the fill register, the
evict buffer, a two-entry register stage between ``lsu_req``'s replay requests and the miss port, and the
core reset synchronizer. Every output of the top comes from a register.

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

When some member of a bank access does not complete in cycle 5, the bank records the row in its window (six
records, each kept six cycles). In cycle 4 an access is cancelled when its row equals a valid record, or
equals the row now in cycle 5 while some member there is not complete. The second comparison is needed
because the record of an access that fails is written at the end of cycle 5, one cycle too late for the access
right behind it. Six cycles cover every access released before the freeze below takes hold.

A replayed access is never cancelled by the window, because it is the oldest access in the block and would
otherwise be cancelled by the record of its own earlier failure.

Freeze and serial replay
^^^^^^^^^^^^^^^^^^^^^^^^

No slot is released while the held FIFO is not empty, while an outcome captured this cycle is not complete,
or while a replay is in flight. Held entries are replayed one at a time, in FIFO order, each waiting for its
outcome. This keeps the comparison of held entries against slots and their re-release arbitration out of the
release loop, at the cost of stalling every port during a miss. Misses are not in the throughput target.

The head of the held FIFO is eligible when it has no missing lines. When it is eligible, no replay is in
flight and no fill is draining or in its window, it is loaded into the replay register. In the next cycle its
content is driven on slot position 0 of the slot bus with ``slot_new[0]`` set. In the cycle after, it is
released alone on the banks it uses, with ``rel_replay`` set and no slot released. In the following cycle
``slot_new[0]`` is set again, so the banks take slot 0 back. A complete outcome frees the entry and pops the
FIFO. Any other outcome leaves it at the head with its lines updated and, if it missed, queues a new replay
request.

Misses and replay requests
^^^^^^^^^^^^^^^^^^^^^^^^^^

Replay requests wait in a FIFO in the order their outcomes arrived, and leave on the miss port through a
two-entry register stage in the top. Each names the access (address, size, kind, id, port) and its missing
lines. The miss handler must answer every replay request with a fill of each missing line. When a fill of
line ``F`` is done, every held entry clears missing-line bit 0 if its first line is ``F`` and bit 1 if its
next line is ``F``.

Fills and evictions
-------------------

The top holds one fill register and one evict buffer. ``fill_ready`` is 1 when the fill register and the evict
buffer are both empty, every bank is ready and the core is out of reset. A registered fill raises
``fill_req`` to ``lsu_req``.

``lsu_req`` takes the fill when no replay is in flight and no held entry is eligible. It stops releasing
(drain), and once every released access has returned its outcome it pulses ``fill_go`` and keeps releasing
stopped until ``fill_done``. No access is therefore between tag read and outcome during a fill.

With ``fill_start`` at edge ``K``, every bank reads both tag macros and the two data macros of the fill's way
at the set in cycle ``K + 1``. At edge ``K + 2`` it registers the victim: tag, line valid, whether the filled
line is present in some way, its dirty bit and its 16-byte share. Unless the line is present, the bank writes
the way's tag field with the valid bit set, writes its share of the new line and clears the dirty bit, by edge
``K + 3``. The top loads the evict buffer when the line is not present, the victim is valid and any bank's
share is dirty. It then pulses ``fill_done`` and frees the fill register. A fill whose line is already present
in some way is acknowledged and changes nothing.

Held accesses completed by one fill are replayed before the next fill is taken, since a fill waits while a
held entry is eligible.

Dirty bits are flops in each bank, one for each set and way, set by a store's write in cycle 5 and cleared by
a fill. The tag macros keep tags and valid bits only, because a single-port tag macro cannot take a write for
every store that hits a clean line when each bank meets a new line every cycle (a 16-byte-stride store
stream).

Resets
------

Core reset
^^^^^^^^^^

``rst_n`` resets the core domain alone: cache contents, dirty lines, slots, lanes, held and replay requests,
and the fill and evict buffers are discarded. While the core domain is in reset, ``req_ready``,
``fill_ready``, ``ld_valid``, ``miss_valid`` and ``evict_valid`` are 0. After it ends, each bank writes every
set of both tag macros invalid (128 cycles) before ``bank_ready`` rises, and ``req_ready`` and ``fill_ready``
stay 0 until every bank is ready. The data macros are not cleared, because a way's data is used for a result or
an eviction only when its tag is valid. The APB side stays usable: STATUS shows the core reset and counter reads
complete at once with 0. CTRL is a level crossing, so the core takes its value again when it leaves reset.

APB reset
^^^^^^^^^

``presetn`` resets the APB domain alone. CTRL takes its reset value and the core sees it within a few
``clk`` cycles. The core keeps working. ``apb_pready`` is 0 during the APB reset, so no transfer completes.
The APB reset also reaches the ``clk`` side of the counter handshake, which drops a read in progress.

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

The macros' Liberty is a typical view (0.7 V, 25 C) only. Timing that rests on it is an estimate and carries
a 10% derate. A data macro read is 218 ps in that view and is budgeted at 240 ps, its setup at 55 ps. For the
power grid each SRAM is taken at 1.5 mW. Sign-off adds that figure to each instance, so the views used for
power are derived by a committed script with the kit's placeholder clock-pin energies removed, and 1.5 mW is
then the whole of each SRAM's power.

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

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz from the tester.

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
     - ``lsu_sync``, then one register for each partition
   * - ``presetn`` into ``pclk``
     - ``lsu_req``
     - ``lsu_sync`` (the pin reaches ``lsu_req`` unsynchronized)
   * - core reset into ``pclk``
     - ``lsu_req``
     - ``lsu_sync``, for STATUS and for counter reads during a core reset
   * - APB reset into ``clk``
     - ``lsu_req``
     - ``lsu_sync``, which clears the ``clk`` side of the counter handshake
   * - CTRL into ``clk``, STATUS into ``pclk``
     - ``lsu_req``
     - ``lsu_sync`` on each bit (levels)
   * - ACCESSES and MISSES into ``pclk``
     - ``lsu_req``
     - four-phase request and acknowledge, value from a holding register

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
channel into each near bank, and results reach the notch from both arms. Coordinates are in µm, from the first
sizes below.

::

   y=247.5   +------------------------+--------+------------------------+--------+
             | u_bank0 MY             | upper  | u_bank1 R0             |        |
             |                        | result |                        |        |
   y=185.5   +------------------------+--------+------------------------+        |
             |                     channel, 12 um                       |  fill  |
   y=173.5   +----------------------------------------------------------+  strip |
   APB, scan |                        u_req R0                          |        | <- miss,
   y=147.9   +----------------------------------------------------------+        |    fill,
   y=145.9   +-- request ports -------+--------+------------------------+        |    evict
                                      |        | channel, 12 um         |        |
               notch                  |        +------------------------+        |
               (register file)        |  res   | u_bank2 MX             |        |
                                      |  strip +------------------------+        |
                                 load |        | channel, 12 um         |        |
                              results |        +------------------------+        |
                                      |        | u_bank3 MX             |        |
   y=0                                +--------+------------------------+--------+
             x=0                    x=137    x=164                    x=299    x=317

.. list-table::
   :header-rows: 1
   :widths: 18 14 24 44

   * - instance
     - orient
     - lower left (µm)
     - pins
   * - ``u_bank0``
     - MY
     - (2, 185.5)
     - bus edge at the bottom, results on the right edge
   * - ``u_bank1``
     - R0
     - (164, 185.5)
     - bus edge at the bottom, results on the left edge
   * - ``u_req``
     - R0
     - (2, 147.9)
     - Requests on the lower edge left of ``x = 137``. Slot bus copies 0 and 1 on the upper edge under their
       banks, copy 2 on the lower edge over ``u_bank2``. APB and scan on the left edge, miss and fill control
       on the right edge.
   * - ``u_bank2``
     - MX
     - (164, 73.9)
     - bus edge at the top, results on the left edge
   * - ``u_bank3``
     - MX
     - (164, 2)
     - bus edge at the top, results on the left edge

A bank's layout has its bus edge at the bottom and its result edge at the left. The bus edge takes the slot
bus, release vector, completion exchange, fill and victim signals, outcomes and status, on M3 and M5. The
result edge drives the four ports' results on M4 and M6.

The top's own logic sits in three strips. The ``res`` strip along the vertical notch edge holds the final
result combine and the ``ld`` registers. The upper result strip between ``u_bank0`` and ``u_bank1`` ORs those
two banks' results, and the 292 combined wires cross ``u_req`` on M7 into the ``res`` strip. The ``fill``
strip along the outer long edge holds the fill register, the evict buffer and the miss register stage, and
sends each bank its share through the channel beside the bank's bus edge.

The top's ports follow the notch: requests on the horizontal notch edge, load results on the vertical notch
edge, miss, fill and evict on the outer long edge (``x = 317``), and APB, scan, clocks and resets on the far
short edge (``x = 0``, top arm). Plain channels between partitions are at
most 12 µm wide. Pins are placed by script from these rules.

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

Sizes and margins
-----------------

These are the first sizes. The figures that the first synthesis gives replace them before the outline is
fixed at RTL freeze.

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

A bank's macros take 8 × 8.36 × 33.6 + 2 × 16.72 × 21.6 = 2,247 + 722 = 2,969 µm². At 46% its core is
2,350 / 0.46 + 2,969 = 8,079 µm². Its width is set by the slot bus crossing below at 135 µm (2,500 sites),
so its height is 8,079 / 135 = 59.8 µm, rounded up to 222 rows of 0.27 µm (59.94 µm). The bank is then
135 × 59.94 µm at 2,350 / (8,092 − 2,969) = 45.9%.

``u_req`` spans the top arm under both upper banks, from ``x = 2`` to ``x = 299`` (297 µm). At 52% it needs
3,922 / 0.52 = 7,543 µm², so 25.4 µm, rounded up to 95 rows (25.65 µm) at 51.5%.

Outline
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - figure
     - sum (µm)
     - value
   * - width ``W``
     - 2 + 135 + 27 + 135 + 18
     - 317 µm
   * - notch width ``Xn``
     - 2 + 135
     - 137 µm
   * - notch height ``Hn``
     - 2 + 59.94 + 12 + 59.94 + 12
     - 145.9 µm
   * - height ``H``
     - 145.9 + 2 + 25.65 + 12 + 59.94 + 2
     - 247.5 µm
   * - notch share
     - 137 × 145.9 / (317 × 247.5)
     - 25.5% of the bounding box

The 2 µm margins keep partition halos off the outline and leave room for the buffer that sign-off asks for
on every port. The request ports' buffers sit in the 2 µm row under ``u_req``.

The strip widths follow their wire bundles. The upper result strip is 27 µm, because its 292 wires cross
``u_req`` on M7 alone at 70% of the 0.064 µm tracks (292 × 0.064 / 0.7 = 26.7 µm). Two banks' fill and
victim shares are 4 × 128 = 512 wires, and with the fill address, way and victim status about 560. The
``fill`` strip carries them at half of the 64.2 tracks per µm that M3, M5 and M7 give together
(560 / 32.1 = 17.4 µm), so it is 18 µm wide. A 12 µm channel has 12 × 64.2 = 770 horizontal tracks on M2,
M4 and M6. The channel above ``u_req`` carries the shares of ``u_bank0`` and ``u_bank1`` (about 560 wires,
73%) and is the densest. The other two carry one bank's share (about 300 wires, 39%).

Slot bus width
^^^^^^^^^^^^^^

A slot record is 36 + 36 + 32 + 64 + 1 + 2 + 8 = 179 bits, so the bus is 8 × 179 = 1,432 bits at 8 slots and
2,148 at 12. Over ``u_bank2`` M7 gives 135 / 0.064 = 2,109 tracks. The copy for ``u_bank3`` takes 1,432 bus
bits and 8 ``slot_new`` bits (68%), and with ``u_bank3``'s release vector, outcomes and completion exchange
about 1,500 (71%). The rest is left for the M7 landing of the top's grid. At 9 slots the crossing would need
77% and at 12 slots 2,160 tracks, more than there are. If the first synthesis calls for more than 8 slots, the
crossing to ``u_bank3`` is planned again before the outline is fixed.

IR drop
^^^^^^^

The specification's limit is 3% static drop per rail, 18.9 mV at 0.63 V. A cell inside a partition sees the
drop of the top's grid and of its partition's grid in series, so the limit is shared: 2.5% (15.8 mV) at the
top and 0.5% (3.2 mV) in each partition. A partition's grid only spreads current a few µm from the M6 pins
where the top's via stacks land, and its own drop is expected near 0.2%. The top's grid carries the whole
current over the 50 µm between bumps. The SRAMs alone put 10 × 1.5 mW = 15 mW over a bank's 8,092 µm², which
is 1.85 W/mm² (5.1 W/mm² over the macros). The kit's reference figure of 2.7% at 1.6 W/mm² with point sources
50 µm apart scales to 2.7 × 1.85 / 1.6 = 3.1%, more than the whole budget, so the sources are the strap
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

The first synthesis fixes ``SLOTS`` and replaces the estimates above with these figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - ``SLOTS``
     - pending first synthesis
   * - ``lsu_bank`` cells and flops
     - pending first synthesis
   * - ``lsu_req`` cells and flops
     - pending first synthesis
   * - ``hudson_lsu`` own cells and flops
     - pending first synthesis
   * - total cells (banks counted four times)
     - pending first synthesis
   * - SLVT share at each level
     - pending first synthesis
   * - ``lsu_bank`` size
     - pending first synthesis
   * - ``lsu_req`` size
     - pending first synthesis
   * - outline (``W``, ``H``, ``Xn``, ``Hn``)
     - pending first synthesis

ECO provisions
--------------

Both ECOs land in ``lsu_req``. The first gives release priority to a store batch that has waited 16 cycles,
with a 4-bit counter and a term in the batch-kind choice of the release loop. The second adds an APB bit,
synchronized to ``clk``, that limits each bank access to one slot, with a term in the merge grant. CTRL bit 1
is reserved for it. The base layout leaves placement room and clock-leaf capacity for about 200 cells near
the release loop and the APB block, and the release loop keeps its 100 ps of slack.

Protocol models
---------------

Two Murphi models check the protocol. The message model covers replay requests, fills and evictions between
the block and the miss handler, and treats a message that a state does not expect as an error. The pipeline
model follows the release loop, the bank stages, the cancel window, the freeze, serial replay and the fill
window cycle by cycle. Both check ownership, data, order and deadlock, and ``make model`` runs them outside
CI. Their findings, the choices their writer had to make, and what each model leaves out are listed in this
section. The findings are pending the first model run.
