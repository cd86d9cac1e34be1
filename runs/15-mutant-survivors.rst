Mutant survivors
================

``signoff run --only mutants`` was run at each level on the testbench of commit 85a0a79, which left eleven
survivors that the bench could reach and seven that it cannot. The testbench of commit ed65f43 adds a directed
probe for each reachable one, and the same draw was run again on it.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
   * - ``lsu_req``
     - 27 of 30
     - 17 of 20
     - 28 of 30
     - 20 of 20
   * - ``lsu_bank``
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - ``hudson_lsu``
     - 26 of 30
     - 18 of 20
     - 29 of 30
     - 20 of 20

The new probes and what they caught:

* ``clash`` run: a load that waits in a second slot must still merge with its row (``lsu_slots``, the
  ``together`` term of slots 7 and 5); a load of bytes beside an older store's, in the store's row, is not held
  (``lsu_compare``, port 1's head against slot 7); a cancelled head is replayed before a rival fill is taken
  (``lsu_lanes``, fill taken during a replay); loads piled up behind a miss leave in age order and on time
  (``lsu_slots``, ``together`` and the equal-bit select).
* ``miss`` run: a fifth miss that follows four others by one edge keeps its lane entry until its own replay
  request leaves, in every lane entry of every port (``lsu_lanes``, clearing of the pending bit).
* ``evict`` run: every dirty flop of every bank is set alone once before its line is replaced (``lsu_dirty``).
  The run now takes 89,298 cycles, and the watchdog allows 200,000.

No port can see the seven that survive, so they have no test:

* ``lsu_req``, ``bank_ready[3]`` held at 1: all four banks leave reset through one synchronizer and finish the
  same 128-cycle tag sweep at the same edge, so the four bits are always equal.
* ``lsu_req``, the miss counter's request bit cleared by a write: it is read only while the request is high,
  no transfer can start then, and the edge that raises it also loads it from the address.
* ``lsu_bank``, the reset value of ``vic_tag``: it is loaded with 0 at the first edge after reset and read
  only with a victim, which the same reset holds off for longer.
* ``lsu_bank``, slot 2's row-1 flag held at 1 in bank 0: that slot uses its first row in bank 0 only when its
  second row lies in the same line, ``lsu_req`` maps a miss on either row of one line to the same bit, and the
  flag drives nothing else.
* ``lsu_bank``, the reset value of ``ok_out``: it is loaded for non-members at the first edge after reset, and
  ``ok_in`` is read only for members, of which there are none before the tag sweep ends.
* ``lsu_bank``, the fill share target loaded in every cycle: it is read only by the fill's data write, and the
  fill register that it copies holds its value from acceptance until after that write.
* ``hudson_lsu``, a landing in the same cycle as a fill's line clear (``lsu_lanes``): a fill starts only once
  every released access and replay has landed, and nothing is released or replayed before the line clear.

The twelve runs pass in 10.1 s together.
