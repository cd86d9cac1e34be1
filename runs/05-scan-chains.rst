Scan chains stitched at placement
=================================

The scan swap after the floorplan left every SI pin open, and the equivalence check refused the placed bank
netlist, since an SI pin had no driver.

``flow/scan_stitch.tcl`` now stitches the chains in the placement stage, between global placement and the
first repair, and writes the chain list beside the placed netlist. Each level was placed with ``SLOTS`` at 8
and checked with ``check-floorplan-LEVEL``, ``equiv-LEVEL`` on ``place.v`` and ``scan-shift-LEVEL``. The
request partition was placed from RTL that was then being changed for timing, so its slack is not comparable
with earlier runs.

The first version cut each domain into vertical bands walked from the bottom row to the top. The bank's last
bands end about 130 um from the scan ports at its lower left corner, and ``scan_out[15]`` became the bank's
worst path, with a 476 ps slew at the port.

.. list-table::
   :header-rows: 1

   * - point on the path
     - arrival (ps)
   * - ``u_dirty.dirty[14]`` QN, the chain's last flop
     - 86.4
   * - buffer added by repair (BUFx3)
     - 170.1
   * - ``scan_out[15]``, required at 331.0
     - 312.7

Strips walked out and back keep both ends of every chain on the side of the ports, and the bank's worst path
is a functional output again.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - chains, flops each
     - worst setup slack at placement
     - ``place.v`` against the RTL
     - shift test
   * - ``lsu_bank``, before stitching
     - 3,164
     - none
     - 66.1 ps
     - refused (open SI)
     - none
   * - ``lsu_bank``, vertical bands
     - 3,164
     - 16, 197 to 198
     - 18.3 ps (``scan_out[15]``)
     - equal
     - pass
   * - ``lsu_bank``, strips
     - 3,164
     - 16, 197 to 198
     - 67.2 ps (``ok_out[2]``)
     - equal
     - pass, 2,052 bits
   * - ``lsu_req``, strips
     - 8,288 ``clk``, 45 ``pclk``
     - 31 of 267 to 268, 1 of 45
     - -32.5 ps (``slot_bus`` ports)
     - equal
     - pass, 4,339 bits
   * - ``hudson_lsu`` own, strips
     - 2,174
     - 8, 271 to 272
     - -200.8 ps (``scan_en`` to ``u_req``)
     - equal
     - pass, 104 chains with the partitions, 18,437 bits

The request partition's and the top's negative slacks lie on functional ports and on ``scan_en`` into
``u_req``, not on chain links or scan ports. A copy of the placed bank with one AND2 changed to an OR2 was found unequal, with
that gate among the suspects, and a copy with one SI pin left open failed the shift test with 128 bits wrong
on that chain.

Not checked yet: hold on the chain links and the shift mode's timing, which come with the clock tree and hold
repair, and the sign-off crossing check, which needs a routed layout. The constraints time every scan port of
``lsu_req`` on ``clk``, so the ``pclk`` chain (``scan_in[31]``, ``scan_out[31]``) crosses clocks at its ports
and is held only by the 1,111 ps maximum delay between the clocks.
