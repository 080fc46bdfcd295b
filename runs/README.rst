Runs
====

One row a run of the flow that decided something. Placement runs use ideal
clocks and estimated wires. Slack is the slow corner's, hold the fast
corner's, both before the clock tree, where hold is not repaired. Overflow
and DRC counts need a routed layout; the routability column gives the
placer's estimate of the fullest tile instead.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - routability
     - DRC
     - cell area (um2)
   * - first placement, 16 columns
     - working tree before dab5490
     - slice
     - 5_place
     - +5.7
     - 0
     - -10.1
     - routable
     - not routed
     - 6,045
   * - first placement, 16 columns
     - working tree before dab5490
     - top
     - 5_place
     - -369.8
     - -2,577
     - -9.5
     - routable
     - not routed
     - 2,710
   * - chains through the slices first
     - 943addd
     - slice
     - 5_place
     - +16.0
     - 0
     - -10.1
     - peak 94%
     - not routed
     - 6,032
   * - chains through the slices first
     - 943addd
     - top
     - 5_place
     - +4.0
     - 0
     - -9.4
     - peak 121%, 1% of the die over 100%
     - not routed
     - 2,369
   * - 12 columns
     - 30b55f1
     - slice
     - 5_place
     - +15.8
     - 0
     - -10.0
     - routable
     - not routed
     - 5,410
   * - 12 columns
     - 30b55f1
     - top
     - 5_place
     - +4.1
     - 0
     - -9.5
     - routable
     - not routed
     - 2,430
   * - first routing, 12 columns
     - deba80c
     - slice
     - 9_final, GDS
     - +22.8 (sign-off)
     - 0
     - +4.6 (sign-off, every mode)
     - overflow 0
     - 0
     - 5,955
   * - memory clocks on ungated branches
     - fc5afd9
     - slice
     - 9_final, GDS
     - +25.2 (sign-off)
     - 0
     - +4.7 (sign-off, every mode)
     - overflow 0
     - 0
     - 5,942

   * - top, stock tree with the slices on its nearest nets
     - working tree before 1567cd3
     - top
     - 6_cts
     - -69.9
     - -452.5
     - -73.6
     - routable
     - not routed
     - 2,611
   * - top, chains to the slices and a root delay
     - 1567cd3
     - top
     - 9_final, GDS
     - +72.7 (flow)
     - 0
     - -4.3 (flow)
     - overflow 0
     - 0
     - 3,364
   * - engine ports buffered in a strip, latches on the root delay
     - 6b5fec2
     - top
     - 9_final, GDS
     - +3.8 (flow)
     - 0
     - +6.1 (flow)
     - overflow 0
     - 0
     - not recorded
   * - whole sign-off of the slice, SIGNOFF PASS
     - 24d9623
     - slice
     - sign-off
     - +45.0
     - 0
     - +3.9
     - overflow 0
     - 0 (sampled windows)
     - 5,918
   * - whole sign-off of the top, hold in shift missed
     - 24d9623
     - top
     - sign-off, stopped after ir
     - not recorded
     - 0
     - -5.8 (shift, FF)
     - overflow 0
     - not run
     - not recorded
   * - whole sign-off of the top, mux input on the core tree
     - 2f54c80
     - top
     - sign-off
     - +38.3
     - 0
     - +0.1 (shift, FF)
     - overflow 0
     - 12 (M4.S.2)
     - 3,395
   * - top DRC draw after the slice's strap fix
     - d8026cf
     - top
     - sign-off drc only
     - not run
     - not run
     - not run
     - overflow 0
     - 0
     - not recorded
   * - whole sign-off of the slice, spare cells and RTL fixes
     - 899f3cc
     - slice
     - sign-off
     - +16.9
     - 0
     - +3.2
     - overflow 0
     - 0 (36 windows)
     - 6,077
   * - whole sign-off of the slice, latch buffer, SIGNOFF PASS
     - 1f6a70c
     - slice
     - sign-off
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - whole sign-off of the top, stopped in faults
     - 1f6a70c
     - top
     - sign-off
     - not recorded
     - 0
     - -0.4 (shift, FF)
     - overflow 0
     - 0
     - not recorded
   * - whole sign-off of the slice, build from empty, faults fail on the stale top chain map
     - a920ba0
     - slice
     - sign-off
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - whole sign-off of the top, build from empty, rebuilt fails on the stale top views
     - a920ba0
     - top
     - sign-off
     - +16.6
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - whole sign-off of the slice after the chain map, SIGNOFF PASS
     - d7ee18f
     - slice
     - sign-off
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - whole sign-off of the slice, final layouts, SIGNOFF PASS
     - d870064
     - slice
     - sign-off
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - whole sign-off of the top, final layouts, SIGNOFF PASS
     - d870064
     - top
     - sign-off
     - +16.6
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - release run of the slice, SIGNOFF PASS
     - 1eb92a9
     - slice
     - sign-off --release
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - release run of the top, SIGNOFF PASS
     - 1eb92a9
     - top
     - sign-off --release
     - +16.6
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - DRC draws of the release 1.1 ECO top, seeds 1 and 2 (an earlier ECO
       layout)
     - 277dcfc
     - top ECO
     - sign-off drc only
     - not run
     - not run
     - not run
     - not recorded
     - 0 (393 windows)
     - 3,327
   * - release 1.1 ECO, spares renamed after their logic
     - 13fe72a
     - top ECO
     - sign-off frozen and goals
     - not timed
     - not timed
     - not timed
     - routed again
     - 0 (router)
     - 3,327
   * - release 1.1 ECO, spares kept by name, new flops in chains 0 and 3
     - 277dcfc
     - top ECO
     - ECO check, target check
     - +7.8
     - 0
     - +4.0
     - routed again
     - 0 (router)
     - 3,327
   * - release 1.1 ECO, read terms before the flags' OR
     - working tree after 277dcfc
     - top ECO
     - ECO check
     - -54.0
     - -54.0
     - +4.1
     - routed again
     - 0 (router)
     - 3,327
   * - release 1.1 ECO, one new flop in each of seven chains
     - 7c6bea7
     - top ECO
     - ECO check, own checks
     - +9.0
     - 0
     - +4.1
     - routed again
     - 0 (router)
     - 3,327
   * - whole sign-off of the ECO top, stopped by the memory limit
     - 7c6bea7
     - top ECO
     - sign-off, to gatesim
     - not reached
     - not reached
     - not reached
     - overflow 0
     - not reached
     - 3,327
   * - whole sign-off of the ECO top, SIGNOFF FAIL (electrical: slew 0.342 ns
       on IDCODE's capture term)
     - 7c6bea7
     - top ECO
     - sign-off, to corners
     - passed
     - passed
     - passed
     - overflow 0
     - not reached
     - 3,327
   * - whole sign-off of the slice with --record, SIGNOFF PASS
     - 7c6bea7
     - slice
     - sign-off
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - whole sign-off of the ECO top with --record, SIGNOFF FAIL (faults: the
       disk filled), 31 checks passed
     - 6b330c1
     - top ECO
     - sign-off
     - +17.4
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - faults of the ECO top alone, 6 of 6 passed
     - 9741474
     - top ECO
     - sign-off faults
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - 3,327
   * - release run of the slice, SIGNOFF PASS
     - fef34d8
     - slice
     - sign-off --release
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - release run of the 1.0 top, SIGNOFF PASS
     - fef34d8
     - top
     - sign-off --release
     - +16.6
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - release 1.1: make signoff --release from a clean clone, slice, SIGNOFF PASS
     - 62c2d87
     - slice
     - sign-off --release
     - +16.8
     - 0
     - +5.2
     - overflow 0
     - 0 (36 windows)
     - 6,075
   * - release 1.1: the same command, 1.0 top, SIGNOFF PASS
     - 62c2d87
     - top
     - sign-off --release
     - +16.6
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - release 1.1: the same command, ECO top, SIGNOFF PASS (33 passed, record 219 of 219)
     - 62c2d87
     - top ECO
     - sign-off --release
     - +17.4
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - whole sign-off of the ECO top with --record beside the release run, killed by the out-of-memory killer after 56 minutes (18 checks passed)
     - 62c2d87
     - top ECO
     - sign-off, stopped
     - not timed
     - not timed
     - not timed
     - not recorded
     - not run
     - 3,327
   * - whole sign-off of the ECO top with --record, SIGNOFF PASS (record equal to the committed one)
     - 62c2d87
     - top ECO
     - sign-off
     - +17.4
     - 0
     - +3.9
     - overflow 0
     - 0 (250 windows)
     - 3,327
   * - DRC draw of the final ECO GDS, seed 3, PASS (394 windows with the
       default draw: 16 of 72 channel, 79 of 104 strip)
     - 62c2d87
     - top ECO
     - sign-off drc
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 (250 windows)
     - 3,327
   * - 16 columns, first whole runs (12.5 um top grid, latches at the
       root delay's end)
     - working tree after f6b421b
     - slice and top
     - sign-off
     - slice +20.0, top passed
     - 0
     - slice +3.5
     - overflow 0
     - 0 (default draws)
     - 6,570 (slice)
   * - 16 columns, top grid of 10 um pairs, latches one root delay earlier
     - working tree after 2d521f1
     - top
     - sign-off (stopped at clocks)
     - passed
     - 0
     - not read
     - overflow 0
     - not reached
     - not read
   * - 16 columns, whole run with --record, requester fix
     - build inputs of 774eaba
     - slice
     - sign-off
     - +37.7
     - 0
     - +4.3
     - overflow 0
     - 0 (36 windows)
     - 6,554
   * - 16 columns, whole run with --record, 10 um grid, latches one root
       delay earlier with a trim buffer
     - build inputs of 774eaba
     - top
     - sign-off
     - +35.7
     - 0
     - +3.1
     - overflow 0
     - 0 (default draw)
     - 3,471

   * - release 1.2, repaired RTL
     - 7b5dfcc
     - slice
     - sign-off
     - +36.5
     - 0
     - +4.5
     - overflow 0
     - 0 (default draw)
     - 6,349
   * - release 1.2, repaired RTL; IR 2.598% and SE slew 0.3207 ns missed
     - 7b5dfcc
     - top
     - sign-off
     - +38.2
     - 0
     - +4.6
     - overflow 0
     - 0 (default draw)
     - 3,419
   * - derivative, repaired RTL
     - 7b5dfcc
     - slice 16
     - sign-off
     - +14.3
     - 0
     - +2.6
     - overflow 0
     - 0 (default draw)
     - 6,921
   * - derivative, repaired RTL; one clock pin at 75.3 ps of slew
     - 7b5dfcc
     - top 16
     - sign-off
     - +49.5
     - 0
     - +2.9
     - overflow 0
     - 0 (default draw)
     - 3,752
   * - release 1.3, repaired RTL
     - c285472
     - slice
     - sign-off
     - +23.3
     - 0
     - +3.3
     - overflow 0
     - 0 (default draw)
     - 6,556
   * - derivative 1.3, repaired RTL
     - 706ce66
     - slice 16
     - sign-off
     - +27.8
     - 0
     - +2.3
     - overflow 0
     - 0 (default draw)
     - 7,343
   * - release 1.3, repaired RTL
     - edeed73
     - top
     - sign-off
     - +15.6
     - 0
     - +2.2
     - overflow 0
     - 0 (default draw)
     - 3,275
   * - derivative 1.3; ECO latches within 64 ps of its own mean
     - abd7607
     - top 16
     - sign-off
     - +43.3
     - 0
     - +5.2
     - overflow 0
     - 0 (default draw)
     - 3,283
   * - release 1.4, repaired RTL
     - fc106de
     - slice
     - sign-off
     - +15.8
     - 0
     - +4.0
     - overflow 0
     - 0 (default draw)
     - 6,698
   * - derivative 1.4, repaired RTL
     - 562412c
     - slice 16
     - sign-off
     - +27.4
     - 0
     - +4.1
     - overflow 0
     - 0 (default draw)
     - 7,491
   * - release 1.4; tree and latches as in fafa002 and 562412c
     - 562412c
     - top
     - sign-off
     - +48.9
     - 0
     - +4.1
     - overflow 0
     - 0 (default draw)
     - 3,299
   * - derivative 1.4; tree held to the latest slice
     - fafa002
     - top 16
     - sign-off
     - +35.6
     - 0
     - +4.1
     - overflow 0
     - 0 (default draw)
     - 3,310


Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - what it decided
   * - ``repairs-1.4.rst``
     - release 1.4's repairs, their tests before and after, the three
       layers still below the rate method, the mutant tests, the top tree's
       slice lag, and the whole runs of both products
   * - ``repairs-1.3.rst``
     - release 1.3's repairs, their tests before and after, the tests of
       surviving mutants, the slices' latch balancing in the ECO, and the
       whole runs of both products
   * - ``repairs.rst``
     - release 1.2's repairs, their tests before and after, the layouts of
       both products and their whole runs
   * - ``clock-mux.rst``
     - kit cells in the APB clock mux and the reset bypass
   * - ``workload-start.rst``
     - the slices' start hold, and the workload layer without top padding
   * - ``mutation-netlist.rst``
     - constant selects in the row fetch allocator
   * - ``top-placement.rst``
     - taps at both ends of every row piece, and the top chains through
       the slices first
   * - ``window-columns.rst``
     - twelve window columns
   * - ``slice-routing.rst``
     - pins off the M5 straps and a gap between stacked macros
   * - ``whole-signoff.rst``
     - the first whole sign-off runs of both levels, the slice's wildcard
       fault name and the top's open DRC markers
   * - ``top-routing.rst``
     - the top's clock tree around the slices' insertion delay, memories on
       the core clock's nets, the engine ports' buffer strip, and the open
       conflict between scan_out's budget and the port registers' skew
   * - ``slice-pin-access.rst``
     - the slice's M5 straps clear of the memories' pin edges, which removed
       the top's M4.S.2 markers
   * - ``rate-fixes.rst``
     - the rate check without allowance, the layer-start hold, the
       kernel-row release, and the bank-conflict cases
   * - ``peak-window.rst``
     - the workload's write order, so that the peak window holds four bank
       grants a cycle
   * - ``spares-eco.rst``
     - spare cells in both levels, the top tree's mux pin taken once, and
       the ECO stage
   * - ``mutants.rst``
     - the surviving mutants' tests and proofs
   * - ``final-signoff.rst``
     - the whole sign-off runs of the final layouts, the chain-end latches'
       extra buffer, the top ECO's hold margin, the chain map and top views
       from a build from empty, flat timing on the hand-off SDC, and the
       DRC draws
   * - ``release-1.0.rst``
     - the release runs of both levels
   * - ``test-mode-power.rst``
     - power and IR drop in shift and capture, the capture pattern that
       sign-off takes, and the slices' power in the top's test-mode runs
   * - ``mbist-power.rst``
     - power and IR drop in mbist, from a bench run whose window holds every
       BIST engine's run
   * - ``release-2.0.rst``
     - release 1.1's levels from a clean checkout at release 2.0, and the
       derivative's release runs
   * - ``derivative-16.rst``
     - the 16-column derivative: the top's grid and chain-end latches, the
       rate cases at 16 columns, and its whole runs
   * - ``eco-1.1.rst``
     - release 1.1's metal-only ECO of the top: the spares, the chains, the
       routing and timing before and after, and its sign-off
   * - ``eco-drc.rst``
     - the DRC draws of the ECO top's GDS
   * - ``release-1.1.rst``
     - the release runs of release 1.1
