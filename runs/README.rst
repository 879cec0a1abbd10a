Runs
====

Each row is one run that decided something. Slacks are at the slow corner (SS) in the functional mode, and hold
at the fast corner (FF), unless the row says otherwise. Placement rows use ideal clocks and placement wire
estimates. The other files of this folder are the records of the runs.

.. csv-table::
   :header: Run, Commit, Stage reached, Box (um), WNS (ps), TNS (ps), Hold WNS (ps), Overflow, DRC, Cell area (um2), Record
   :widths: 4, 8, 14, 6, 7, 7, 8, 8, 8, 9, 16

   1, 8474cd8, synthesis (estimate), none, -7.9, -54.2, not run, not run, not run, "18,956 with macros", first_synthesis.rst
   2, 9368359, detailed placement, 217, +79.2, 0, not run, 9 edges (by hand), not run, "9,457", first_placement.rst
   3, 9b3ae5b, synthesis (estimate), none, +25.5, 0, not run, not run, not run, "18,994 with macros", first_synthesis.rst
   4, c11b9b1, detailed placement, 220, +89.6, 0, not run, not run, not run, "9,560", outline.rst
   5, 75b5911, "routed, GDS, whole sign-off", 220, +59.3, 0, +6.1, 39 edges at global route, "3,225 router, 5 DRC", "10,470", first_signoff.rst
   6, 3859007, "routed, GDS, layout-only sign-off", 220, +92.3, 0, -3.8, "27 edges, all with free tracks", "0 router, 0 DRC", "10,531", final_signoff.rst
   7, 168e58b, "routed, ECO, GDS, whole sign-off (PASS)", 220, +92.3, 0, +2.0, "27 edges, all with free tracks", "0 router, 0 DRC", "10,531", final_signoff.rst
   8, "14b77da, before commit", "routed, layout-only sign-off (hold trial)", 220, +89.8, 0, +4.1, not recorded, 0 router, not recorded, closure_signoff.rst
   9, "62a671f, before commit", "routed, sign-off of drop, routing and slack (grid trial)", 220, +113.7, 0, +7.8, not recorded, 0 router, not recorded, closure_signoff.rst
   10, 7f8662d, "routed, ECO, GDS, make signoff, whole sign-off (PASS)", 220, +121.7, 0, +5.7, "121 edges, all with free tracks", "0 router, 0 DRC", "9,844", closure_signoff.rst
   11, 1a9a597, "release run on the build of row 10 (PASS)", 220, +121.7, 0, +5.7, "121 edges, all with free tracks", "0 router, 0 DRC", "9,844", release.rst
   12, "828a416 to 1bf5558, before commit", "routed, sign-off of power (five trial layouts of release 1.1)", 220, "+33.8 to +90.5 (flow)", 0, not recorded, not recorded, "0 router", not recorded, release_1_1.rst
   13, 05fedb8, "routed, ECO, GDS, make signoff, whole sign-off (PASS)", 220, +62.1, 0, +11.7, "87 edges, all with free tracks", "0 router, 0 DRC", "9,566", release_1_1.rst
   14, f1d8a79, "release run on the build of row 13 (PASS)", 220, +62.1, 0, +11.7, "87 edges, all with free tracks", "0 router, 0 DRC", "9,566", release_1_1.rst
   15, c08f219, "release run on the build of row 13, open routing target listed (PASS)", 220, +62.1, 0, +11.7, "87 edges, all with free tracks", "0 router, 0 DRC", "9,566", release_1_1.rst
   16, "37dde63 to a2a604f, before commit", "ECO on release 1.1's database: three routing attempts, sign-off of logic, timing, layout and decks (trial)", 220, "+55.2 (flow)", 0, "+8.1 to +8.2 (flow)", not run, "0 router", "9,566", release_1_2.rst
   17, 14c6da6, "ECO on release 1.1's database, GDS, make signoff, both whole sign-offs (PASS)", 220, +62.5, 0, +6.3, "87 edges, release 1.1's global route", "0 router, 0 DRC", "9,566", release_1_2.rst
   18, 8c51360, "release run of release 1.2 on the build of row 17 (PASS)", 220, +62.5, 0, +6.3, "87 edges, release 1.1's global route", "0 router, 0 DRC", "9,566", release_1_2.rst
   19, 0494c5c, "release 1.2 folded into the sources: function checks and CI through scan stitching", none, "+2 (synthesis estimate)", 0, not run, not run, not run, "49,578 cells synthesized", release_2_0.rst
   20, "ccac981 to 64a5eee, before commit", "routed, ECO, sign-off of slack, electrical and more (nine trial layouts at 0.909 ns)", 220, "+15.1 to +56.1 (flow)", 0, "+2.8 to +13.4 (flow)", "56 to 115 edges, all with free tracks", "0 router", not recorded, release_2_0.rst
   21, 64a5eee, "routed, ECO, GDS, make signoff, both whole sign-offs at 0.909 and 1.0 ns (PASS)", 220, "+66.3 (0.909 ns), +157.3 (1.0 ns)", 0, +4.2, "110 edges, all with free tracks", "0 router, 0 DRC", "9,634", release_2_0.rst
   22, e69613c, "release runs of both grades on the build of row 21 (PASS)", 220, "+66.3 (0.909 ns), +157.3 (1.0 ns)", 0, +4.2, "110 edges, all with free tracks", "0 router, 0 DRC", "9,634", release_2_0.rst
   23, "423055a to 74c2787, before commit", "routed, ECO, sign-off of slack and more (trial layouts of release 2.1, and release 2.1's placement on release 2.0's grid)", 220, "+36.0 to +64.8 (flow and sign-off)", 0, "+7.8 to +12.6", "7 to 24 edges at the first route, 2 to 19 after repair, all with free tracks", "0 router", not recorded, release_2_1.rst
   24, 74c2787, "routed, ECO, GDS, make signoff, both whole sign-offs at 0.909 and 1.0 ns (PASS)", 220, "+42.1 (0.909 ns), +133.1 (1.0 ns)", 0, "+11.9", "10 edges at the first route, 2 after repair, all with free tracks", "0 router, 0 DRC", "9,751", release_2_1.rst
   25, 209b9dc, "release runs of both grades on the build of row 24 (PASS)", 220, "+42.1 (0.909 ns), +133.1 (1.0 ns)", 0, +11.9, "10 edges at the first route, 2 after repair, all with free tracks", "0 router, 0 DRC", "9,751", release_2_1.rst
   26, 98d88b2, "make signoff after the response waiver's reason was restated: release 2.1's layout again, both whole sign-offs (PASS)", 220, "+42.1 (0.909 ns), +133.1 (1.0 ns)", 0, +11.9, "10 edges at the first route, 2 after repair, all with free tracks", "0 router, 0 DRC", "9,751", release_2_1.rst
   27, b421e66, "release runs of both grades on the build of row 26 (PASS)", 220, "+42.1 (0.909 ns), +133.1 (1.0 ns)", 0, +11.9, "10 edges at the first route, 2 after repair, all with free tracks", "0 router, 0 DRC", "9,751", release_2_1.rst
   28, "48fdc34, trials before commit", "synthesis and detailed placement of word queues of 12 and 16 words with a select in front of every entry (16: synthesis only), and of 11 words with two buses", 220, "-3.8 (11 words, placement at 0.909 ns)", not recorded, not run, not run, not run, "53,668, 56,816 and 50,056 cells synthesized; datapath 51.5% (12 words) and 48.4% (11 words)", release_2_2.rst
   29, b9bd31b, "routed, ECO, GDS, make signoff, both whole sign-offs at 0.909 and 1.0 ns (PASS)", 220, "+50.9 (0.909 ns), +141.9 (1.0 ns)", 0, +9.7, "2 edges at the first route, 1 after repair, with free tracks", "0 router, 0 DRC", "10,020", release_2_2.rst
   30, 577a250, "release runs of both grades on the build of row 29 (PASS)", 220, "+50.9 (0.909 ns), +141.9 (1.0 ns)", 0, +9.7, "2 edges at the first route, 1 after repair, with free tracks", "0 router, 0 DRC", "10,020", release_2_2.rst
