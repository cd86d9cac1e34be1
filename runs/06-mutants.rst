Mutants at every level
======================

``signoff run --only mutants`` was run at each level on the testbench of commit 75f453e, then on that of
commit aedf136. The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - control, before
     - all, after
     - control, after
   * - ``lsu_bank``
     - 23 or 24 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20
   * - ``lsu_req``
     - 25 of 30
     - 18 of 20
     - 28 of 30
     - 20 of 20
   * - ``hudson_lsu``
     - not run
     - not run
     - passed, 4 survivors (below)
     - passed

The bank's survivors showed that no run checked which lines are evicted, which line of a split access missed,
or the cancel window at each distance. The request partition's showed that queued replay requests with
``miss_ready`` held low, counter reads between register writes and a fill arriving during a replay were not
exercised. The testbench got a directed case for each (commit aedf136).

Survivors that no run at the top can reach: the reset value of the bank's ``vic_tag``, which is reloaded at every
edge and read only with a victim; the reset value of ``ok_out``, which lasts one cycle, about 130 cycles before
any access; port 3's copy of the row-1 flag of slot 2, which only port 2 uses; a fill share loaded in every cycle,
which is held steady from the fill start to the write; ``bank_ready[3]`` in the request partition, since all
banks end the tag sweep at the same edge; and a write branch of the counter request, believed equivalent.

At the top, run on the request partition's RTL before commit b9b2063, the bar was met with four survivors: a
compare input of slot 7 against head 0, a lane-line condition, a row-equal bit of slot 5 and the same-edge pair
mark. They have no test of their own yet, and stay listed in the README's open items.
