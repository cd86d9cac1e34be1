First route of the top
======================

The top was taken through its clock tree on the routed views of both partitions (``make
finish-hudson_lsu``, 8 threads), then routed on M2 to M7 with the partitions' GDS merged into its own.
Its global route does not close, so this pass lets global routing finish with overflow and stops detailed
routing after a few rounds, to give sign-off a layout to read. The layout is not meant to be used.

The tree builder reads each partition's insertion delay from its view. At SS on the extracted layout the
partitions' latest sinks lie within 15 ps of the mean of the top's 2,232 registers (``reports/
final_clock_balance_ss.rpt``)::

    top registers: 2232, mean 455.1, earliest 442.7, latest 486.6
    instance   early    late   slew view min view max min - top max - top
    u_bank0    245.4   275.7   24.7   126.5   179.4     -68.0     -15.1
    u_bank2    269.5   302.2   32.0   128.2   181.0     -41.0      11.8
    u_req       63.8    72.3   28.7   344.0   391.5     -43.0       4.5

Detailed routing first stopped at once on 1,342 pins of the mirrored banks without access (DRT-0073). A
mirrored copy lands its pins on the top's tracks only where twice the layer's track offset matches its
position modulo the pitch, and no position does so for M3 and M5 (MY) or for M4 and M6 (MX) together. The
bank now keeps its bus edge on M5 and its inner edge on M4, on every track.

The overflow lies where buses turn or cross partitions with no horizontal layer free:

* over ``u_bank2``, where the third slot bus copy runs on M7 to ``u_bank3`` from pins within 92 µm of the
  bank's edge, which leaves about 1,437 M7 tracks for 1,465 nets
* in the ``res`` strip, which takes the results of all four banks and the ``ld_*`` ports
* at the notch corner, where the request ports, the ``res`` strip and the results of ``u_bank0`` and
  ``u_bank1`` coming down over ``u_req`` meet
* in the channel above ``u_req``, along which ``u_bank0``'s fill, victim and scan nets run

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow (tracks)
   * - first
     - as placed, 7 µm channels
     - 84,937
   * - B
     - no buffers on the nets between ``u_req`` and ``u_bank3``
     - 68,172
   * - D
     - B, two rows on the notch's top edge, clock clusters of 40 µm
     - 45,868
   * - E
     - D and 12 µm channels (old bank pins, scratch run)
     - 13,969
   * - kept
     - E, bank pins on one layer a side on every track
     - 26,616
   * - kept
     - and a ``res`` strip of 13.8 µm in place of 6.9
     - 12,182

The last pass leaves 95,187 router violations after its capped detailed route, worst setup slack -149.9 ps and
hold -32.6 ps at global route. Spreading the bank's bus pins over its whole edge would give the crossing to
``u_bank3`` its 2,100 tracks. The notch corner and the ``res`` strip need more room or fewer wires, for
example the results of the upper banks brought down by ``u_req``'s edge rather than over it; a wider strip
takes the room from the register file's notch, which is now 22% of the bounding box.
