Release 2.0: the block at 1.1 GHz on a new base
===============================================

Release 2.0 closes the block at 1.1 GHz as well as 1.0 GHz on a new layout with release 1.2's function. This record
gives each run that decided something on the way, in order.

Release 1.2 folded into the sources
-----------------------------------

At commit 0494c5c release 1.2's two patches became the sources: ``rtl/scg_regs.sv`` gains the ``done`` register and
``STATUS`` bit 2, ``rtl/scg_apb.sv`` the ``ID`` 0x5C470002, and ``tb/scg_tb.sv``, ``tb/scg_ref_pkg.sv`` and
``tests/bench/scg_tiles_tb.sv`` are release 1.2's bench, byte for byte the locked copies (``signoff lock``: 0 of 6
locked files missing or changed). The metal-only change stage left main at commit b8dfab7.

``signoff run signoff/scg.toml --only lock,design,bench,coverage,mutants -j 6`` on commit 0494c5c's sources, in the
working build:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - Folded sources
     - Release 1.2 (patched copy)
     - Moved
   * - Bench runs
     - 16 of 16 passed
     - 16 of 16
     - no
   * - Lines, branches
     - 99.27%, 99.02% (954 of 961, 302 of 305)
     - 99.3%, 99.0%
     - no
   * - The same by the design's own bench alone
     - 99.0%, 98.7%
     - not recorded in release 1.2's record
     - no figure to compare
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 100% (20 of 20)
     - 93.3%, 100%
     - no
   * - Control mutants by the design's own bench alone
     - 95.0%
     - 95.0%
     - no
   * - Survivors
     - 22 and 33 (the proofs of ``make proofs`` cover them); 110 set aside by sign-off's rule
     - the same
     - no
   * - Bench tile cycles (workload, random, back-pressure), gather latency
     - 1,025, 1,061, 1,070; 7
     - 1,025; 7
     - no

Nothing moved: the draw of mutants hit the same lines, and the uncovered lines are those of release 1.2.

CI (``.ci/run`` with ``THREADS=8``, an empty ``HOME`` and a clean clone of commit 9458937) passed 18 of 18 steps
in 7 min 32 s. On the folded sources, synthesis gave 49,578 cells with 12,875 registers (one more than release 1.1,
the ``done`` register), with the estimate meeting 1,000 ps by 2 ps; the flow ran through the floorplan, global
placement and scan stitching (chains of 1,597 and 1,598 stages and one of 77, datapath utilization 46.4%), the
stitched netlist was proven equal to the RTL, the scan shift and four-state simulations passed, and the early
sign-off run ended in ``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc passed.
