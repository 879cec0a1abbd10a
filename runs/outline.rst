Outline at RTL freeze
=====================

Run: ``make place FLOW_DIE_SIZE=220`` and ``FLOW_DIE_SIZE=222`` on the netlist of the frozen RTL (commit
6478967), 4 threads, each into its own build folder.

The 217 um box of the first placement gave 50.0% datapath utilization on the netlist after the path fixes, and
the floorplan check failed it against 48% within 2 points. The placeable rows outside the channels grow by about
325 um2 for each micrometre of the box's side, and 8,951 um2 of cells at 48% need 18,650 um2 of rows.

=========== ============================ ================= ================= =============
Box (um)    Rows outside channels (um2)  Datapath          Overall           WNS (ps)
=========== ============================ ================= ================= =============
217         17,777                       50.0%             40.7%             not measured
220         18,603                       48.1%             39.3%             +89.6
222         19,199                       46.7%             38.3%             not measured
=========== ============================ ================= ================= =============

The box is frozen at 220 x 220 um (48,400 um2, of which the L without the neighbour's quarter is 36,300 um2).
Every item of the floorplan check passed at 220 um, including the pin sides from the committed pin order file,
whose spans fit the larger box unchanged.
