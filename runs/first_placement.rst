First placement and the outline
===============================

Run: ``make place`` (floorplan, scan swap, global placement, scan stitch, repair, detailed placement)
on the netlist of the first synthesis, 4 threads, the functional constraints at the slow corner with
ideal clocks.

The trial box of 210 um put the datapath utilization, as the plan defines it, at 53.2%. The channels,
the short rows beside the macros and the blocked column hold little logic, so the band carries the
rest. The box was grown to 217 um, which gave 48.0% on a 48,637-cell netlist and 49.7% on the
50,108-cell netlist of the first synthesis. The box is resized once more at RTL freeze.

Without regions, bank 0 and bank 1 address registers were placed about 150 um from their macros and
bank 3's write data register spread from x = 15 to 110 um. Each bank's own cells and its word-select
gates are now held in the channel by an inclusive region.

Global placement rebuilt ``scan_en`` as a 12-level tree of buffers and inverters, and repair then
thinned a hand-built tree to 55 loads a net. The stitch stage now removes earlier buffering of
``scan_en``, builds its own four-level tree of at most 16 loads a net, and marks it don't-touch.

============================== ============ =========
Stage                          WNS (ps)     TNS (ps)
============================== ============ =========
global placement               +37          0
repair                         +63          0
detailed placement             +79.2        0
============================== ============ =========

The worst paths after detailed placement run from the word queue's occupancy through the packer
(+79.2 ps), from the reorder buffer's read base to the egress rows (+82.6 ps) and from the gather's
slot tail to the word queue (+85.5 ps). The read cycle from the bank 0 macro to the value register
had +118 ps with the macro's clock-to-output at 240 ps.

=============================================== =================
Figure (217 um box, 50,108-cell netlist)        Value
=============================================== =================
datapath utilization                            49.7%
overall utilization                             40.5%
channel utilization                             23.4%
standard-cell area with taps                    9,457 um2
macro area                                      11,236 um2
cells (with a 1,092-buffer scan_en tree)        55,590
taps and end caps                               3,510
SLVT share                                      1.4%
scan chains 0 to 7 on clk                       1,647 to 1,648
scan chain 8 on apb_pclk                        77
=============================================== =================

A global route made by hand on this placement (not part of the flow) used 29% of the routing
resources, with 9 overflowing edges and a worst spot of 103% at (72, 50) um.
