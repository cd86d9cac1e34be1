SRAM power views
================

The bank's first sign-off (run 08) read 65.1 mW, of which 59.9 mW in its ten SRAMs, because sign-off adds the
specification's 1.5 mW to each SRAM on top of the kit Liberty's placeholder internal energies. The views that
sign-off reads for the SRAMs are now written by ``scripts/sram_power_views.py`` (``make power-views``), with
every ``internal_power`` value and the leakage set to zero and the timing tables left as they are; the script
refuses a view in which anything but a power figure changed. ``signoff run signoff/lsu_bank.toml --only
power,ir`` on the routed bank of commit 78bf490 then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - now
   * - power at the workload
     - 65.07 mW
     - 20.22 mW
   * - of which the SRAMs
     - 59.89 mW
     - 15.01 mW
   * - internal power of the cells
     - 46.82 mW
     - 3.24 mW
   * - static IR drop, VDD and VSS
     - 0.29%
     - 0.28% and 0.27% (limit 0.5%)

The SRAMs are three quarters of a bank's power. The 0.01 mW above 15 mW is switching power on their output
nets, which the report charges to the SRAMs. The kit ships one typical view of each SRAM, so the derived file
is also their only timing view, with the 10% derate the constraints give a typical-only view.

The top's supply sources are now the M9 strap segments under 16 µm bump pads on a 50 µm pitch for each rail,
VSS moved 25 µm in both directions from VDD, 21 pads a rail inside the L (``scripts/top_power_sources.py``).
The 21.6 µm strap pitch does not divide the bump pitch, so the pads sit over their straps at different
places; every pad covers a strap of its own rail at least 0.5 µm inside its edge.
