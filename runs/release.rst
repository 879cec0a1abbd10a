Release run 1.0
===============

Release 1.0 is the layout that ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built in a clean clone of commit
7f8662d with an empty ``build/`` (``closure_signoff.rst``). That clone was then brought to commit 1a9a597, which
adds the record and documents only, and ``signoff run signoff/scg.toml --release -j 8`` ran on the same build in
45 min 36 s. ``signoff/pending`` held no item. At a release the extra bench does not count, and nothing may stand
open.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 956 s
   PASS  ir           2 of 2 items passed, 2396 s
   PASS  drc          3 of 3 items passed, 2576 s
   PASS  mutants      2 of 2 items passed, 2719 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the record of the closure run: setup +121.7 ps at SS, hold +5.7 ps at FF, drop 0.36%
(2.49 mV), 85.2 mW in the workload, 9,844 um2 of cells and 673,912 um of wire. The worst paths are those of the
closure run. The mutants check caught 28 of 30 over all modules (22 and 31 survive) and 19 of 20 in control logic,
where 104 survives because the tile counter bench that catches it does not count at a release and 105 was set
aside by sign-off's own rule.

Not run or not judged at this release, as sign-off states it:

- antenna rules, which the kit does not have
- the DRC deck outside 97 of the die's 484 windows, and 106,057 markers in 16 rules that stock blocks also break
- device extraction in LVS, for which the kit has no deck, and the SRAMs' layout, which the kit does not have
- timing, power and drop through the SRAMs beyond their typical-only view, which are estimates
- one of 41,871 equivalence compare points, ``ingress.survivors[1]``, rests on 20,000 random cycles
