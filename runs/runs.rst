Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um²)
   * - lane synthesis trials (sif_lane_first_pass)
     - 0170f02
     - placement
     - +0.394 (register paths)
     - 0 (register paths)
     - not repaired
     - not routed
     - not run
     - 436,438
   * - lane first pass (sif_lane_first_pass)
     - 0170f02
     - sign-off
     - +0.369
     - 0
     - −0.060
     - 0
     - 19
     - 491,213
   * - lane, decap in three quarters of the free rows (sif_lane_first_pass)
     - not committed
     - detailed route, stopped
     - −0.018 (global route)
     - −0.018 (global route)
     - +0.026 (global route)
     - 0
     - 1,235 router markers
     - 489,618
   * - lane second pass (sif_lane_first_pass)
     - 0d694e9
     - sign-off
     - +0.378
     - 0
     - −0.025
     - 0
     - 1
     - 493,773
   * - lane third pass (sif_lane_signoff)
     - 8a41c8e
     - sign-off, PASS
     - +0.142
     - 0
     - +0.049
     - 0
     - 0
     - 500,402
   * - top first pass (sif_first_pass)
     - 50081d3
     - sign-off, stopped in DRC
     - −0.437
     - −0.872
     - −0.042
     - 0
     - not judged
     - 353,841 (global route)
   * - lane hold and load ECO (sif_lane_eco)
     - 52bc6ea
     - sign-off
     - +0.134
     - 0
     - +0.004
     - 0
     - 1
     - 498,515
   * - top second pass (sif_second_pass)
     - a61f0a0
     - sign-off
     - +0.138
     - 0
     - +0.083
     - 0
     - 11 (M2Fil.c)
     - 367,300
   * - lane on the shared extraction (sif_extraction)
     - 8587d63
     - sign-off, PASS (recorded)
     - +0.142
     - 0
     - +0.049
     - 0
     - 0
     - 500,402
   * - top third pass, first whole run (sif_third_pass)
     - de2d9d1
     - sign-off, stopped (stale pending row)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 371,836
   * - top third pass, second whole run (sif_third_pass)
     - 3b45b88
     - sign-off, FAIL (scan_out[9] budget)
     - +0.194
     - 0
     - +0.071
     - 0
     - 0
     - 371,836
   * - top third pass, final whole run (sif_third_pass)
     - e7b8130
     - sign-off, PASS (recorded)
     - +0.194
     - 0
     - +0.071
     - 0
     - 0
     - 371,836
   * - release 1.0, lane (release_1.0)
     - 131d827
     - clean build, sign-off with --release, PASS
     - +0.142
     - 0
     - +0.049
     - 0
     - 0
     - 500,402
   * - release 1.0, top (release_1.0)
     - 131d827
     - clean build, sign-off with --release, PASS
     - +0.194
     - 0
     - +0.071
     - 0
     - 0
     - 371,836
   * - release 1.1 ECO, first edit (sif_eco1)
     - 2d4391d
     - sign-off, FAIL (slack, electrical, routing)
     - −0.261
     - −0.261
     - −0.007
     - 0
     - not run (stopped)
     - 371,836
   * - release 1.1 ECO, last gate and flops beside the late input (sif_eco1)
     - 39a2e98
     - sign-off on release 1.0's build, PASS
     - +0.025
     - 0
     - +0.006
     - 0
     - 0
     - 371,836
   * - release 1.1, lane, top and ECO in one invocation (release_1.1)
     - 0e06658
     - clean build, sign-off with --release at sif_lane, sif and sif_eco1, PASS
     - +0.025 (sif_eco1; sif_lane +0.142, sif +0.194)
     - 0
     - +0.006 (sif_eco1; sif_lane +0.049, sif +0.071)
     - 0
     - 0
     - 371,836 (top)
   * - release 1.2 ECO on release 1.1's build (sif_eco2)
     - 936a04b
     - sign-off with --record on release 1.1's build, PASS
     - +0.032
     - 0
     - +0.010
     - 0
     - 0
     - 371,836
   * - release 1.2, lane, top and both ECOs in one invocation (release_1.2)
     - 48c251a
     - clean build, sign-off with --release at sif_lane, sif, sif_eco1 and sif_eco2, PASS; one own check failed (digests, a file the run does not make)
     - +0.032 (sif_eco2; sif_eco1 +0.025, sif_lane +0.142, sif +0.194)
     - 0
     - +0.010 (sif_eco2; sif_eco1 +0.006, sif_lane +0.049, sif +0.071)
     - 0
     - 0
     - 371,836 (top)
   * - release 1.2, lane, top and both ECOs in one invocation (release_1.2)
     - e7d9c7a
     - clean build, sign-off with --release at sif_lane, sif, sif_eco1 and sif_eco2, PASS; every own check passed
     - +0.032 (sif_eco2; sif_eco1 +0.025, sif_lane +0.142, sif +0.194)
     - 0
     - +0.010 (sif_eco2; sif_eco1 +0.006, sif_lane +0.049, sif +0.071)
     - 0
     - 0
     - 371,836 (top)
   * - release 2.0 trial, accumulate slice at 8.000 ns (trial_2.0)
     - a70e074
     - placement
     - +1.254 (accumulate class), +0.498 (worst)
     - 0 (slice)
     - not repaired
     - not routed
     - not run
     - 28,720 (slice)
   * - release 2.0 trial, lane at 8.000 ns (trial_2.0)
     - a70e074
     - placement
     - −0.022
     - see record
     - not repaired
     - not routed
     - not run
     - 439,188
   * - release 2.0 trial, top at 8.000 ns on release 1.2's lane views (trial_2.0)
     - bc61098
     - placement
     - +0.274 (func classes)
     - see record
     - not repaired
     - not routed
     - not run
     - 318,485
   * - release 2.0 first pass, lane (first_pass_2.0)
     - b9280c6
     - sign-off with --record, FAIL (slew 4 ps over on 3 pins; gatesim assertion, fixed in 583f27c)
     - +0.106
     - 0
     - +0.039
     - 0
     - 0
     - 505,717
   * - release 2.0 first pass, top (first_pass_2.0)
     - 6365d7f
     - sign-off with --record, FAIL (levels only, from the lane's report)
     - +0.332 (flat +0.145)
     - 0
     - +0.079 (flat +0.039)
     - 0
     - 0
     - 384,685
   * - release 2.0 second pass, lane (second_pass_2.0)
     - d924a4c
     - sign-off with --record, PASS
     - +0.191
     - 0
     - +0.056
     - 0
     - 0
     - 503,908
   * - release 2.0 second pass, top (second_pass_2.0)
     - d924a4c
     - sign-off with --record, PASS
     - +0.120 (flat +0.120)
     - 0
     - +0.067 (flat +0.056)
     - 0
     - 0
     - 379,424
   * - release 2.0 release run, lane (release_2.0)
     - dccbc4d
     - sign-off with --release, PASS
     - +0.191
     - 0
     - +0.056
     - 0
     - 0
     - 503,908
   * - release 2.0 release run, top (release_2.0)
     - dccbc4d
     - sign-off with --release, PASS
     - +0.120 (flat +0.120)
     - 0
     - +0.067 (flat +0.056)
     - 0
     - 0
     - 379,424
