Runs
====

One row per run that decided something. Figures are at the slow corner (SS,
0.63 V, 100 C) unless a column says otherwise; "est." marks slack from
synthesis's own layout estimate or from placement with estimated wires and
ideal clocks, or timing on global routes where extraction refused the
layout. Rows named signoff give the sign-off command's timing, the others
the flow's own. Hold is at the fast corner (FF) where the column
says so. Extracted layouts are timed one corner at a time. Overflow is the
number of tracks by which the first global route exceeds the capacity
derated by 25%, and DRC is the count of violations that the router leaves.
Area is standard cells plus macros in um2. The records follow the table, and
route-r2 is described in the record of route-r3.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 8 8 8 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Netlist
   * - synth-e4
     - synthesis
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 45,397
     - ENGINES 4, 119,826 cells
   * - place-e4
     - placement
     - -145.4 est.
     - -145.4 est.
     - not run
     - not run
     - not run
     - 67.8% util.
     - ENGINES 4
   * - engines
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ENGINES 2, 3, 4
   * - synth-e3
     - synthesis
     - -156.8 est.
     - -23,035 est.
     - not run
     - not run
     - not run
     - 40,006
     - ENGINES 3, 99,221 cells
   * - route-r1
     - detailed route, stopped
     - +6.8 est.
     - 0 est.
     - +7.3 est.
     - 170
     - 922, and 868 not counted
     - 44,352
     - ENGINES 3, no clock gates, tables on their side
   * - route-r2
     - detailed route, stopped
     - -38.7 est.
     - -515 est.
     - +6.6 est.
     - 468
     - 19, and 868 not counted
     - 44,604
     - ENGINES 3, no clock gates, tables upright, macros abutting
   * - route-r3
     - final, GDS
     - +11.9
     - 0
     - +6.9 (FF)
     - 384
     - 0
     - 44,568
     - ENGINES 3, no clock gates, tables upright, 1 um between macros
   * - ci-2
     - final, GDS
     - +22.5
     - 0
     - +5.4
     - 331
     - 0
     - 43,662
     - ENGINES 3, 73,942 cells with 2,569 clock gates
   * - ci-3
     - final, GDS, equivalence
     - +15.5
     - 0
     - +6.2
     - 189
     - 0
     - 43,827
     - ENGINES 3, 73,918 cells; macro clocks off gated buffers
   * - signoff-1
     - sign-off, layout and timing groups
     - +45.0
     - 0
     - +3.6 (FF, shift)
     - not kept
     - 0
     - 43,281
     - frozen RTL, 74,346 cells; trees from the muxes, both modes, ECO stage
   * - ci-4
     - full CI, 22 of 22 steps
     - +15.7
     - 0
     - +3.2
     - not kept
     - 0
     - 43,190
     - frozen RTL; 80 um wire limit, scan-out buffers
   * - signoff-2
     - full sign-off, both modes
     - +22.7
     - 0
     - +2.6 (FF)
     - not kept
     - 3 DRC markers at sign-off
     - 43,190
     - the layout of ci-4's commits; rtl and drc fail
   * - ci-5
     - full CI, 21 of 22 steps
     - +17.2
     - 0
     - +4.4
     - not kept
     - 0
     - 43,190
     - routed from M2; clock spread 31.5 ps against 30
   * - ci-6
     - full CI, 25 of 25 steps
     - +24.1
     - 0
     - +7.1
     - not kept
     - 0
     - 43,407
     - double-spaced clock trunks, clock leaf sizing in the ECO stage
   * - trial-eco
     - sign-off, layout, timing and deck checks
     - +30.7
     - 0
     - +6.6 (FF)
     - not kept
     - 0 DRC markers at sign-off
     - 43,407
     - the layout of ci-6; clocks not judged
   * - signoff-3
     - full sign-off, SIGNOFF PASS
     - +30.7
     - 0
     - +6.6 (FF)
     - not kept
     - 0 DRC markers at sign-off
     - 43,407
     - release candidate, clean clone of d1558e1
   * - release-1.0
     - release run, SIGNOFF PASS with --release
     - +30.7
     - 0
     - +6.6 (FF)
     - not kept
     - 0 DRC markers at sign-off
     - 43,407
     - d1558e1; views and their checks pass
   * - ci-7
     - full CI, 25 of 25 steps
     - +24.1
     - 0
     - +7.1
     - not kept
     - 0
     - 43,407
     - 48894bd, the records of release 1.0
   * - scan-enable-1
     - ``scan_en`` tree in shift, slow corner
     - +5,228.3 (SE pins)
     - 0
     - not run
     - not run
     - not run
     - not measured
     - layout of d7c1e10, equal to release 1.0
   * - eco-1
     - ECO of release 1.1 on the routed release database
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - 1,396 cells added, 195 of them flops
   * - ci-8
     - full CI with the ECO, 28 of 28 steps
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - a4930fe
   * - signoff-1-1
     - make signoff of release 1.1, SIGNOFF FAIL (parasitics and rtl, from
       unescaped names)
     - not kept
     - not kept
     - not kept
     - not kept
     - 0 DRC markers at sign-off
     - not measured
     - clean clone of a4930fe; fix in e4a0d35 passes those checks alone
   * - signoff-1-2
     - make signoff of release 1.1, SIGNOFF PASS (29 checks)
     - +21.9
     - 0
     - +6.6 (FF)
     - not kept
     - 0 DRC markers at sign-off
     - 43,593
     - clean clone of 3116594; ECO 1,396 cells added, 3,490 nets rerouted
   * - release-1.1
     - release run, SIGNOFF PASS with --release (30 checks)
     - +21.9
     - 0
     - +6.6 (FF)
     - not kept
     - 0 DRC markers at sign-off
     - 43,593
     - 3116594; views of 1.1 and their checks pass
   * - ci-9
     - full CI in two lanes, 27 of 27 steps, 33.6 min alone
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - 0799960; both layouts equal those of signoff-1-2
   * - ci-10
     - full CI in four lanes, 27 of 27 steps, 28.1 min
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - 8ae951b; both layouts equal those of signoff-1-2
   * - ci-11
     - full CI with the grade's lanes, 40 of 42 steps, 36.9 min
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - 944d36d; release DEFs equal; model test and the grade's clock spread
       failed
   * - ci-12
     - full CI with the grade's lanes, 42 of 42 steps, 30.9 min
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - 20a1943; release DEFs equal, the grade's layout as fast-1
   * - ci-13
     - full CI, 41 of 42 steps passed, 1 open (listed), 34.2 min
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - ae6fd85; release DEFs equal, the grade's layout as fast-2
   * - signoff-2-0-1
     - make signoff-fast, sign-off in full on fast-1 (report so far)
     - +19.3
     - 0
     - +4.0 (FF)
     - not kept
     - pending
     - 43,747
     - 20a1943; project steps pass; electrical fails on pdcp_ready's
       missing port buffer, rtl on 2,182 unmatched registers under load;
       both pass on fast-2 run alone
   * - fast-trial-1
     - clock tree, release 1.1 at 813.8 ps
     - -65.8
     - -9,337
     - not run
     - not run
     - not run
     - 43,279 est.
     - patched RTL of 1.1, 75,035 cells, release floorplan
   * - fast-1
     - final, GDS, grade at 813.8 ps
     - +7.9
     - 0
     - +4.3 (FF)
     - 537
     - 0
     - 43,747
     - 20a1943; grade RTL, 72,199 cells, allocation region, release pins,
       tree without skew on purpose
   * - fast-2
     - final, GDS, grade at 813.8 ps
     - +16.3
     - 0
     - +6.9 (FF)
     - 307
     - 0
     - 43,838
     - ae6fd85; as fast-1 with a buffer kept on every port; clk_core spread
       30.9 ps, 0.9 ps over the aim
   * - fast-3
     - final, GDS, grade at 813.8 ps
     - +16.0
     - 0
     - +6.9 (FF)
     - 307
     - 0
     - 43,837
     - b81937e; fast-2's routed layout with the ECO stage's clock spread
       pass; clk_core spread 20.1 ps
   * - ci-14
     - full CI, 42 of 42 steps, 33.8 min
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - b81937e; release DEFs equal, the grade's layout as fast-3
   * - signoff-2-0-2
     - make signoff-fast, SIGNOFF PASS on fast-3
     - +24.1
     - 0
     - +6.6 (FF)
     - 307
     - 0
     - 43,837
     - b81937e; every project step and all 29 applicable sign-off checks
       pass
   * - release-2.0
     - sign-off with --release on release 2.0
     - +24.1
     - 0
     - +6.6 (FF)
     - 307
     - 0
     - 43,837
     - b81937e; SIGNOFF PASS, 30 checks, record 20 of 20
   * - macro-slew-1
     - clock slew at the 22 macro clock pins, TT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final layouts of releases 1.0, 1.1 and 2.0; at most 18.5 ps
   * - link-path-1
     - descriptor link path, bank read data to bank address
     - +40.3 (link path)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - final layouts of releases 1.0 (+65.8), 1.1 (+65.6) and 2.0
   * - ci-16
     - full CI, 47 of 47 steps, 24.9 min
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - 1f71a8f; release DEFs equal, the grade's layout as fast-3
   * - ci-17
     - full CI, 47 of 47 steps, 21.5 min
     - +14.7
     - 0
     - +7.1 (FF)
     - not kept
     - 0
     - not measured
     - cba948c; as ci-16
   * - ci-18
     - full CI, 59 of 59 steps, 35.8 min
     - +13.0
     - 0
     - +3.7 (FF)
     - not kept
     - 0
     - not measured
     - 38b1479; slack of release 2.1's layout; release DEFs equal, the
       grade's as fast-3, 2.1's as spare-1
   * - spare-1
     - final, GDS, release 2.1 at 813.8 ps
     - +13.0
     - 0
     - +3.7 (FF)
     - 250
     - 0
     - 43,454
     - 38b1479; the grade's netlist with 1,008 spare cells in 48 clusters;
       scan_clk spread in shift 26.6 ps
   * - signoff-2-1-1
     - make signoff-spare, SIGNOFF PASS on spare-1
     - +23.8
     - 0
     - +4.0 (FF)
     - 250
     - 0
     - 43,454
     - 1e0fbbe; 33 project steps pass, 29 sign-off checks pass; the
       trial's sign-off step stopped, run on the working folder
   * - spare-trial-1
     - metal-only change on a copy of spare-1
     - +13.0
     - 0
     - +3.7 (FF)
     - n/a
     - 0
     - 43,454
     - 38b1479; row R5 for AM on one spare flop and four gates, 11 nets
       rerouted, no cell changed
   * - ci-19
     - full CI, 59 of 59 steps, 44.4 min
     - +13.0
     - 0
     - +3.7 (FF)
     - not kept
     - 0
     - not measured
     - 2af90c1; the last CI with release 1.1's ECO layout and 2.1's
       metal-only stage
   * - ci-20
     - full CI, 56 of 58 steps, 38.8 min
     - +16.3
     - 0
     - +3.0 (FF)
     - not kept
     - 0
     - not measured
     - c15e63b; first CI with release 2.2, the spare check failed on a
       spare flop alone on its clock leaf
   * - rules-1
     - final, GDS, release 2.2 at 813.8 ps
     - +14.6
     - 0
     - +3.5 (FF)
     - 228
     - 0
     - not measured
     - c7f561a; the grade's RTL with mends W1 to W8, 73,345 cells,
       1,008 spare cells in 48 clusters
   * - signoff-2-2-1
     - sign-off of release 2.2, SIGNOFF FAIL: clock slew 65.7 ps at TT
     - +19.6
     - 0
     - +4.2 (FF)
     - 228
     - 0
     - 44,054
     - c7f561a; layout of rules-1; the 47 leaf buffers of the descriptor
       pool's region stood at its edge
   * - ci-21
     - full CI, 58 of 58 steps, 33.6 min
     - +14.6
     - 0
     - +3.5 (FF)
     - not kept
     - 0
     - not measured
     - c7f561a
   * - rules-2
     - final, GDS, release 2.2 at 813.8 ps
     - +14.7
     - 0
     - +3.9 (FF)
     - 173
     - 0
     - not measured
     - 81de491; leaf buffers in the region, one twin leaf buffer; worst
       clock pin slew at TT 55.4 ps in the flow's reading
   * - signoff-2-2-2
     - sign-off of release 2.2, SIGNOFF PASS, 29 checks
     - +21.6
     - 0
     - +6.4 (FF)
     - 173
     - 0
     - 43,998
     - 81de491; layout of rules-2; clock slew 33.9 ps at TT
   * - ci-22
     - full CI, 58 of 58 steps, 35.0 min
     - +14.7
     - 0
     - +3.9 (FF)
     - not kept
     - 0
     - not measured
     - 81de491
   * - ci-23
     - full CI, 58 of 58 steps, 33.7 min
     - +14.7
     - 0
     - +3.9 (FF)
     - not kept
     - 0
     - not measured
     - fb13708; build folder peak 10.5 GB
   * - release-2.2
     - sign-off with --release on release 2.2
     - +21.6
     - 0
     - +6.4 (FF)
     - 173
     - 0
     - 43,998
     - e106137 (sources of 81de491), build of signoff-2-2-2; SIGNOFF PASS,
       30 checks, record 20 of 20; mutants 26 of 30

Records
-------

.. toctree::
   :maxdepth: 1

   synth-e4
   engines
   synth-e3
   route-r1
   route-r3
   ci-2
   ci-3
   signoff-1
   ci-4
   signoff-2
   ci-5
   ci-6
   signoff-3
   release-1.0
   ci-7
   scan-enable-1
   eco-1
   ci-8
   signoff-1-1
   signoff-1-2
   release-1.1
   ci-9
   ci-10
   fast-trial-1
   fast-1
   ci-11
   ci-12
   ci-13
   signoff-2-0-1
   ci-14
   signoff-2-0-2
   release-2.0
   macro-slew-1
   link-path-1
   ci-16
   ci-17
   spare-1
   spare-trial-1
   ci-18
   signoff-2-1-1
   ci-19
   rules-1
   ci-20
   signoff-2-2-1
   ci-21
   rules-2
   signoff-2-2-2
   ci-22
   ci-23
   release-2.2
