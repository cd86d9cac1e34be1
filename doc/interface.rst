Hudson-LSU interface
====================

``hudson_lsu`` is seen from outside through four request ports, four load result ports, a miss port, a fill
port, an evict port, an APB register port and scan. This document gives what is seen at those ports and
registers. The design behind them is described in the Hudson-LSU specification.

Edges are rising edges of the port's clock. A transfer on a valid/ready pair happens at every edge where both
are 1, and only then is the payload sampled. Edge 0 is the edge that accepts a request, and cycle ``n`` is the
cycle that ends at edge ``n``. Per-port signals are packed by port: port ``p`` of ``req_addr`` is
``req_addr[p*40 +: 40]``, and every other per-port vector is packed the same way with its own field width.
Memory is little-endian: byte ``k`` of a data field is bits ``[8k+7:8k]`` and belongs to address
``addr + k``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - width
     - content
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns in func mode, 10 ns in shift mode. It may stop, low, at any time with ``scan_en``
       0. The block then holds its state, and a counter read waits until ``clk`` runs.
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - 1 selects scan shift, and must be 0 in func mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 104 each
     - scan chains (below)
   * - ``req_valid``
     - in
     - 4
     - request offered, one bit per port
   * - ``req_ready``
     - out
     - 4
     - port can accept a request at the next edge
   * - ``req_addr``
     - in
     - 4 × 40
     - byte address
   * - ``req_size``
     - in
     - 4 × 2
     - 0, 1, 2, 3 for 1, 2, 4, 8 bytes
   * - ``req_store``
     - in
     - 4 × 1
     - 1 for a store, 0 for a load
   * - ``req_wdata``
     - in
     - 4 × 64
     - store data, bytes 0 to size − 1 used and the rest ignored (ignored for a load)
   * - ``req_id``
     - in
     - 4 × 8
     - request id, returned with a load result and in a replay request
   * - ``ld_valid``
     - out
     - 4
     - load result, one bit per port (there is no ready, and the receiver takes every result)
   * - ``ld_data``
     - out
     - 4 × 64
     - bytes 0 to size − 1 of the load, the rest 0
   * - ``ld_id``
     - out
     - 4 × 8
     - id of the load
   * - ``miss_valid``
     - out
     - 1
     - replay request offered
   * - ``miss_ready``
     - in
     - 1
     - miss handler takes the replay request
   * - ``miss_addr``
     - out
     - 40
     - address of the missed access
   * - ``miss_size``, ``miss_store``
     - out
     - 2, 1
     - size and kind of the missed access
   * - ``miss_id``, ``miss_port``
     - out
     - 8, 2
     - id and port of the missed access
   * - ``miss_lines``
     - out
     - 2
     - bit 0 is set when line ``miss_addr[39:6]``, and bit 1 when the next line (``miss_addr[39:6] + 1``,
       34-bit wrap), was missing when the access was looked up
   * - ``fill_valid``
     - in
     - 1
     - fill offered
   * - ``fill_ready``
     - out
     - 1
     - block can accept a fill at the next edge
   * - ``fill_addr``
     - in
     - [39:6]
     - line address
   * - ``fill_way``
     - in
     - 2
     - way to replace, chosen by the miss handler
   * - ``fill_data``
     - in
     - 512
     - the line, byte ``i`` at bits ``[8i+7:8i]``
   * - ``evict_valid``
     - out
     - 1
     - eviction offered
   * - ``evict_ready``
     - in
     - 1
     - miss handler takes the eviction
   * - ``evict_addr``
     - out
     - [39:6]
     - line address of the dirty victim
   * - ``evict_data``
     - out
     - 512
     - the whole victim line, byte ``i`` at bits ``[8i+7:8i]``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - register byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - transfer complete, error

Every output comes from a register. ``req_ready`` and ``fill_ready`` never depend on the valid inputs in the
same cycle.

Requests
--------

A request is accepted at an edge where ``req_valid[p]`` and ``req_ready[p]`` are both 1. The issuing side may
raise, hold or drop ``req_valid`` in any cycle. While ``req_ready[p]`` is 0 the port's inputs are ignored.
``req_ready`` drops when the port's two-entry skid is full, and it is 0 from a core reset until the tag sweep
ends.

An access covers the bytes ``addr`` to ``addr + size − 1`` at any alignment. It may cross a 16-byte row, a
64-byte line and the top of the address space, where it wraps to address 0. The block does not interpret
``req_id``. A requester that matches results to requests must keep the ids of its outstanding loads on one
port distinct.

Order
^^^^^

Requests accepted at an earlier edge are older. Of the requests accepted at one edge, the one on the lower
port is older. The block then behaves as if it performed every accepted access one at a time in that order:

* every load returns, for each of its bytes, the data of the youngest older store to that byte, or the
  memory's content if there is none
* stores to one byte take effect in age order

The memory's content is what the miss handler supplies in fills, and it includes every eviction the handler
has accepted. The order in which results appear is free, within a port as across ports, so results are matched
by id.

Load results
^^^^^^^^^^^^

Each accepted load gives exactly one result, ``ld_valid[p]`` for one cycle on the port that accepted it,
unless a core reset discards it. A store gives no result.

A load accepted at edge 0 that enters a slot at edge 1, hits, and meets no bank conflict, clash, fill or
miss shows ``ld_valid`` in cycle 8 (the result is sampled at edge 8). In a block with no other traffic every
hit load does so, and so does every load of the unit-stride streams below. The specification's limit for this
case is 11 cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - hit load, no bank conflict
     - ``ld_valid`` in cycle
   * - alone, or in unit-stride streams
     - 8
   * - clashing, truly or falsely, with an older store accepted at the same edge
     - 9
   * - as above, while another load that is ready takes the release cycle ahead of the store
     - 10

A load also waits for a bank conflict, an older access of its own port, a fill, and any miss in the block.
Loads are released ahead of stores, so under a sustained load stream a store, and a load that clashes with
it, can wait without bound in the base revision.

With every port offered unit-stride 8-byte accesses each cycle, aligned or not, the block accepts four
accesses per cycle in steady state (``bench_stream_accesses_per_cycle`` at least 4.0).

Misses, fills and evictions
---------------------------

Miss port
^^^^^^^^^

Each access that misses gives one replay request. An access that misses again when it is replayed gives
another. Requests leave in the order the misses are found, which is release order, and port order among
accesses released together. That need not be age order, even among loads alone.

``miss_valid`` stays 1 with its payload unchanged until the request is taken. The miss handler may hold
``miss_ready`` at 0 for any time. The block then keeps working, and the accesses that missed wait.

One request is outstanding at a time. After a request naming ``k`` lines is taken, ``miss_valid`` rises again
only when ``k`` fills have been accepted and the block has finished them, which is at least six cycles after the
last of those fills is accepted. A core reset alone does not end the outstanding request, whose fills are
still owed (see "Core reset alone"). A request is also held back while the evict buffer holds one of its
lines, that is while ``evict_valid`` is 1 and ``evict_addr`` equals ``miss_addr[39:6]`` or
``miss_addr[39:6] + 1``, and is offered after that eviction has been taken. Requests waiting behind it stay in
the block, in the order their misses were found.

A request can still be offered after its access has completed. When a fill for an earlier request brings the
lines of an access whose request already waits in the register stages in front of the miss port, the access is
replayed and completes. The handler answers that request as any other.

These rules let the handler read a line from its memory as soon as it takes the request, because only the
fills that are owed can change the cache until they arrive, and the two lines of one request lie in
neighbouring sets, so neither fill can replace the other line. A line that the request names either stays
absent until its fill, or is present and its fill changes nothing. With fills of two requests owed, a fill
could bring back a line that a store changed and that was then evicted again, and a request could
otherwise overtake the eviction of its own line.

Fill port
^^^^^^^^^

A fill is accepted at an edge where ``fill_valid`` and ``fill_ready`` are both 1. ``fill_ready`` is 1 only
when the previous fill has finished, no eviction is waiting on the evict port, the tag sweep is done and the
core is out of reset. The handler may raise, change or drop a fill before it is accepted.

The miss handler must:

#. take every replay request
#. answer every replay request, including one taken before a core reset alone, with one fill of each line
   named in ``miss_lines``, in either order when it names two, and send no other fill
#. choose the way in ``fill_way`` (any of 0 to 3)
#. present in a fill data that includes every eviction of that line accepted before the request was taken
#. take every eviction without waiting for a fill to be accepted

If the handler keeps these rules, every accepted access completes. A fill that answers no request would be
counted against the outstanding one and could replace a line that the handler has already read for it.

A fill of a line that is not present replaces the way ``fill_way`` of set ``fill_addr[12:6]``. If the victim
is valid and any of its bytes were written since it was filled, the whole victim line is offered on the evict
port. A clean or invalid victim is dropped without an eviction. A fill of a line that is already present in
some way is accepted and changes nothing, whatever its way and data.

Evict port
^^^^^^^^^^

``evict_valid`` stays 1 with its payload unchanged until the eviction is taken. No fill is accepted while an
eviction waits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - loads to one row or one byte, different ports
     - Never blocked by each other. Loads to the same row released in one cycle are merged into one bank
       access, and none is delayed by the others, unless CTRL.ONE_SLOT is 1 (ECO revision). Order free.
   * - load and store with overlapping bytes (true clash)
     - The younger is released one cycle after the older at the earliest. The load sees the store's data exactly when
       the store is older.
   * - two stores with overlapping bytes
     - The younger is released one cycle after the older at the earliest. Each byte ends with the younger store's data.
   * - false clash (address bits 11:4 equal, different rows, overlapping byte positions)
     - The younger waits one cycle if one of them is a store. The outcome is the same as with no clash.
   * - load and store to one row, disjoint bytes
     - No clash. The load goes first when both are ready, except in a store turn (ECO revision). Order free.
   * - stores to one row, disjoint bytes
     - No clash. They may be merged into one write. Order free.
   * - different rows in one bank
     - Bank conflict. The ready accesses go one a cycle, oldest first.
   * - two ready accesses of one port
     - The older goes first, the younger one cycle later.
   * - split access, one row hits and the other misses (the rows straddle a line)
     - Neither row completes: a load returns nothing yet, a store writes neither row. One replay request names
       only the missing line. After its fill the access is replayed and completes. If its other line has been
       replaced meanwhile, it misses again and gives a new replay request.
   * - access to a row on which an older access missed
     - The younger is cancelled and completes after the older one, so the older access's order is kept.
       Accesses to other rows already in the pipeline complete. Order free.
   * - any miss in the block
     - No further access is released until every held access has been replayed and completed. Held accesses
       are replayed one at a time in the order their misses or cancels were found. Accepting continues
       until the skids are full. Heads enter the slots by acceptance group, every port of a group at once,
       so a port can stop accepting while one of its own slots is free.
   * - fill to a set or line with accesses in flight
     - Cannot happen. Releases stop until every released access has returned its outcome, the fill is written,
       and the held accesses are then replayed in order. The next fill is taken once the first held access
       waits for a line, so a later held access that this fill completed can miss again and give a new
       replay request. Accesses accepted meanwhile see the filled line.
   * - fill of a line already present
     - Accepted, nothing written, no eviction. The present copy and its written bytes stay.
   * - fill whose victim is dirty
     - The victim line is offered on the evict port. The next fill waits until it is taken.
   * - two replay requests for one line
     - The second leaves only after the fill that answers the first is finished. Its own fill changes nothing
       if the line is still present, and otherwise brings the line with every eviction taken before the
       request (handler rule 4).
   * - miss of a line that waits in the evict buffer
     - The replay request waits until the eviction is taken, so the fill includes the evicted data.
   * - fill while a stream of hits goes on
     - Every port stops releasing from the first held access on (see "any miss in the block"), so the fill is
       taken once the accesses already released have returned their outcomes.
   * - APB counter read during a core reset
     - Completes after one wait state, with 0.

Resets
------

``rst_n`` and ``presetn`` must each stay low for at least four cycles of their own clock, with that clock
running. Each takes effect a few edges after the pin changes, because it passes a two-flop synchronizer.
If ``rst_n`` and ``presetn`` are low at the same time, they stay low together for at least four cycles of each
clock. That is a reset of both domains, and the miss handler is reset with it. Otherwise the reset that ends
does so at least two ``clk`` cycles before the other begins, and each is a reset of one domain alone. At
power-up both must be low together. A reset of both domains also clears the block's count of the fills it is
owed, so the miss handler must answer no request taken before it.

Core reset alone
^^^^^^^^^^^^^^^^

Counting the first ``clk`` edge that samples ``rst_n`` low as edge 1, the core domain is reset at edge 4. Up
to and including that edge the block works normally, and every transfer it makes is genuine. After it:

* every access still in the block is discarded, with no result or replay request
* the cache contents are discarded, written bytes included, so the memory seen afterwards is the miss
  handler's, with every eviction it accepted before the reset took effect
* ``req_ready``, ``fill_ready``, ``ld_valid``, ``miss_valid`` and ``evict_valid`` are 0, so no port transfers
* the APB port keeps working: STATUS shows CORE_RESET, counter reads complete after one wait state with 0,
  CTRL can be written

After ``rst_n`` rises, the tag sweep takes 128 cycles. ``req_ready`` and ``fill_ready`` rise about
133 cycles after the first ``clk`` edge that samples ``rst_n`` high, and never later than 140. In that first
cycle a request or a fill is accepted as at any other time. The cache is empty, so the first access to every
line misses. Replay requests taken before the reset are still answered (handler rule 2), and those fills are
taken as ordinary fills. No replay request is offered until every fill owed for them has been accepted. The
fills owed include those of a request taken at the edge where the reset takes effect, less any fill accepted
at that edge. The core takes the current value of CTRL as it leaves reset, and the counters start from 0.

APB reset alone
^^^^^^^^^^^^^^^

While the APB domain is in reset, ``apb_pready`` is 0 and no APB transfer completes. A transfer held through
the reset completes after it as one whose access phase begins at the second ``pclk`` edge that samples
``presetn`` high. CTRL returns to its reset value, and the core sees the new value within three ``clk`` cycles
of the reset taking effect. Accesses, misses, fills and evictions go on as before, and the counters keep their
values. The first APB transfer after the reset completes as at any other time.

Outputs when not valid
----------------------

Every output is defined in every cycle, so each can be checked in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - output
     - value
   * - ``ld_data[p]``, ``ld_id[p]``
     - 0 while ``ld_valid[p]`` is 0
   * - ``miss_addr``, ``miss_size``, ``miss_store``, ``miss_id``, ``miss_port``, ``miss_lines``
     - 0 while ``miss_valid`` is 0
   * - ``evict_addr``, ``evict_data``
     - 0 while ``evict_valid`` is 0
   * - ``apb_prdata``
     - 0 except in the cycle that completes a read (``psel``, ``penable`` and ``pready`` 1, ``pwrite`` 0)
   * - ``apb_pslverr``
     - 0 except in a completing cycle with an error
   * - ``req_ready``, ``fill_ready``
     - 0 during a core reset and until the tag sweep ends
   * - ``scan_out``
     - 0 in the RTL

APB registers
-------------

The register block follows APB3. It decodes the access phase and registers ``apb_pready`` at its end, so every
transfer takes at least one wait state. Register words are selected by ``apb_paddr[11:2]``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - offset
     - register
     - access
     - reset
     - content
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0001
     - bit 0 COUNT_EN: the counters count when 1. Bit 1 ONE_SLOT (ECO revision, reset 0): each bank access
       serves one slot when 1 (see "ECO revision"). Bits 31:2 are reserved, read 0 and ignore writes, and
       so is bit 1 in the base revision.
   * - 0x004
     - STATUS
     - RO
     - see bits
     - bit 0 READY: the core is out of reset and the tag sweep is done. Bit 1 CORE_RESET: the core domain is
       in reset. Bits 31:2 read 0.
   * - 0x008
     - ACCESSES
     - RO
     - 0 at core reset
     - accesses completed, loads and stores, each counted once when it completes (32 bits, wrapping)
   * - 0x00C
     - MISSES
     - RO
     - 0 at core reset
     - replay requests issued (32 bits, wrapping)

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - transfer
     - completion
   * - write to any register, read of CTRL or STATUS
     - in the second access cycle, after one wait state
   * - read of ACCESSES or MISSES
     - after at most eight wait states with ``clk`` running, with the counter's value at some cycle during the
       transfer
   * - read of ACCESSES or MISSES during a core reset
     - in the second access cycle, with 0
   * - any transfer to an offset above 0x00C
     - in the second access cycle with ``apb_pslverr`` 1, a write having no effect and a read returning 0
   * - write to STATUS, ACCESSES or MISSES
     - completes without error and is ignored
   * - any transfer during an APB reset
     - waits with ``apb_pready`` 0 until the reset ends

Both counters reset only with the core domain. A change of COUNT_EN takes effect in the core within three
``clk`` cycles after the ``pclk`` edge that ends the write's first access cycle, and STATUS follows the core
within three ``pclk`` cycles. With COUNT_EN held at 1 and no access or replay request pending, ACCESSES equals
the number of accesses accepted since the core reset, and MISSES the number of transfers on the miss port.

ACCESSES counts an access at the second edge after its outcome reaches ``lsu_req``, which for a load is the
edge after its result is sampled (edge 9 for a hit load accepted at edge 0). MISSES counts a replay request at
the edge after the block passes it to the miss port's register stage, so while ``miss_ready`` is held at 0 it
can be up to two ahead of the transfers on the miss port.

ECO revision
------------

The ECO revision differs from the base in two behaviours and one register bit. Everything else, ports
included, is the same.

Store priority (ECO A). Each cycle releases loads whenever a load is ready. After 16 cycles in a row in which
both a load and a store were ready, the next cycle is a store turn: no load is released in it, and the ready
stores are released. The count restarts after the store turn, and in any cycle in which no load or no store
is ready. A store that is ready behind a continuous stream of ready loads is therefore released at most 17
cycles after it became ready.

One slot per bank access (ECO B). With CTRL.ONE_SLOT at 1, each bank access serves one slot. Loads to one row
released in the same cycle are not merged, and they go one a cycle, oldest first, as in a bank conflict. The
bit applies to accesses that enter the slots from the third ``clk`` cycle after the ``pclk`` edge that ends
the write's first access cycle. Accesses already in the slots keep the merge they had. Results are the same
either way.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. With ``scan_en`` at 1 the function is not
defined, and both domains are reset before functional use. Chains are stitched in layout, so they exist only
in the netlist. The scan flop has an inverted output alone, so every stage of a chain inverts. A bit shifted
in at ``scan_in[k]`` leaves at ``scan_out[k]`` after as many rising edges as the chain has flops, complemented
when that number is odd. The layout flow lists every chain's flops, length and polarity in ``scan_chains.txt``
beside each placed netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - level
   * - 7:0
     - 8
     - top's own
   * - 39:8
     - 32
     - ``u_req``
   * - 55:40, 71:56, 87:72, 103:88
     - 16 each
     - ``u_bank0``, ``u_bank1``, ``u_bank2``, ``u_bank3``

Partition ports
---------------

These ports are internal to the design. They are given for the partitions' own testbenches and timing views.
Every partition output comes from a register. Every partition input is captured in the first register
behind the pin, except the bank's ``rel``, ``rel_replay`` and ``ok_in``, which are used inside cycles 3 and 5.
A bank's result, outcome and victim outputs are 0 where they carry nothing. A slot bus position that holds
no access carries a stale record, or at position 0 port 0's next head, with its ``slot_new`` bit 0.

``lsu_req``
^^^^^^^^^^^

``clk``, ``pclk``, ``scan_en`` and the request and APB ports are as at the top. ``scan_in`` and ``scan_out``
are 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 44

   * - port
     - dir
     - width
     - content
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, synchronous, active low
   * - ``presetn``
     - in
     - 1
     - APB reset pin, synchronized inside
   * - ``slot_bus_0``, ``_1``, ``_2``
     - out
     - ``SLOTS`` × 179 each
     - slot records, slot ``s`` at ``[s*179 +: 179]`` (copy 0 to bank 0, 1 to bank 1, 2 to banks 2 and 3)
   * - ``slot_new_0``, ``_1``, ``_2``
     - out
     - ``SLOTS`` each
     - slot position written in the previous cycle, and bit 0 also in the cycle a replay is released and the
       cycle after it
   * - ``rel_bank``
     - out
     - 4 × ``SLOTS``
     - slots released to bank ``b`` at ``[b*SLOTS +: SLOTS]``
   * - ``rel_replay``
     - out
     - 4
     - the release to bank ``b`` is a replay
   * - ``out_served``, ``out_complete``, ``out_miss``, ``out_row1``
     - in
     - 16 each
     - outcome of bank ``b`` for port ``p`` at bit ``b*4 + p``
   * - ``bank_ready``
     - in
     - 4
     - bank has finished its tag sweep
   * - ``fill_req``
     - in
     - 1
     - a fill is registered in the top and the evict buffer is free
   * - ``fill_go``
     - out
     - 1
     - one-cycle pulse, every released access has returned its outcome
   * - ``fill_done``, ``fill_line``
     - in
     - 1, 34
     - pulse when the fill is written, with its line
   * - ``mreq_valid``, ``mreq_ready``
     - out, in
     - 1 each
     - replay request handshake to the top's miss register stage
   * - ``mreq_addr``, ``mreq_size``, ``mreq_store``, ``mreq_id``, ``mreq_port``, ``mreq_lines``
     - out
     - 40, 2, 1, 8, 2, 2
     - replay request, as on the miss port

``lsu_bank``
^^^^^^^^^^^^

``clk`` and ``scan_en`` are as at the top, ``scan_in`` and ``scan_out`` are 16 bits wide, and ``rst_n`` is
the synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 8 18 44

   * - port
     - dir
     - width
     - content
   * - ``bank_id``
     - in
     - 2
     - bank number, tied at the top
   * - ``slot_bus``, ``slot_new``
     - in
     - ``SLOTS`` × 179, ``SLOTS``
     - slot bus copy
   * - ``rel``, ``rel_replay``
     - in
     - ``SLOTS``, 1
     - members of this cycle's bank access, and whether it is a replay
   * - ``ok_out``
     - out
     - ``SLOTS``
     - 1 for a slot that is not a member, or a member that hit and was not cancelled
   * - ``ok_in``
     - in
     - 4 × ``SLOTS``
     - ``ok_out`` of bank ``b`` at ``[b*SLOTS +: SLOTS]``, its own included
   * - ``res_valid``, ``res_data``, ``res_id``
     - out
     - 4, 4 × 64, 4 × 8
     - per-port result, data zero outside the bytes this bank served, data and id 0 unless ``res_valid``
   * - ``out_served``, ``out_complete``, ``out_miss``, ``out_row1``
     - out
     - 4 each
     - per-port outcome
   * - ``fill_start``
     - in
     - 1
     - pulse that starts a fill, from the bank's own fill stage in the top
   * - ``fill_set``, ``fill_tag``, ``fill_way``, ``fill_share``
     - in
     - 7, 27, 2, 128
     - fill set, tag, way and this bank's 16 bytes of the line
   * - ``vic_valid``
     - out
     - 1
     - one pulse for each ``fill_start``, when the victim fields are valid (every ``vic_*`` output is 0
       outside it)
   * - ``vic_present``, ``vic_line_valid``, ``vic_dirty``
     - out
     - 1 each
     - the filled line is present, the victim is valid, the victim's share is dirty
   * - ``vic_tag``, ``vic_share``
     - out
     - 27, 128
     - victim tag and this bank's 16 bytes of it
   * - ``bank_ready``
     - out
     - 1
     - tag sweep done
