Runs
====

One row per run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the func SDC. Before the clock tree, clocks are ideal
and parasitics come from placement, so slack there is a guide and no verdict.
Area is the standard-cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Record
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells / area
   * - ``synth_01_mult16.rst``
     - 16 multipliers, S = 5, first RTL, not committed
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 92,764 cells, about 11,400 um2 with 8,514 flops
   * - ``flow/01_first_global_placement.rst``
     - same
     - global placement
     - -362.9
     - -349.5
     - not run
     - not run
     - not run
     - 92,764 synthesized
   * - ``flow/02_first_placement.rst``
     - 14 multipliers, S = 6, first version (9d469c9)
     - detailed placement with repair
     - -152.3
     - -112.3
     - not run
     - not run
     - not run
     - 98,171 placed, 49.8% utilization
   * - ``flow/03_grid_drop.rst``
     - same
     - grid drop estimate
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 2.41% VDD at M6 10.8 um, 1.22% at 5.4 um
   * - ``flow/04_placement_with_grid_change.rst``
     - working tree copied before ae5c1a1, with the reduction and hop fixes
     - detailed placement with repair
     - +29.3
     - 0
     - not run
     - not run
     - not run
     - 74,171 placed, 47.2% utilization, 5.7% SLVT
   * - ``flow/05_placement_committed_rtl.rst``
     - 2ad858b
     - detailed placement with repair
     - +24.9
     - 0
     - not run
     - not run
     - not run
     - 74,920 synthesized, 72,529 placed, 47.1% utilization, 5.5% SLVT
   * - ``backend/01_clock_tree.rst``
     - placed database of record 04
     - clock tree with repair
     - +17.0
     - 0
     - +10.6 ps at FF
     - not run
     - not run
     - 6,250 hold buffers
   * - ``backend/02_global_route.rst``
     - same
     - global route with repair
     - -1.7
     - -0.004
     - +14.5 ps at FF
     - 0
     - not run
     - 1,318 more hold buffers, 717,277 um of wire
   * - ``backend/03_route_trial.rst``
     - same
     - detailed route, GDS, partial sign-off, ECO trial
     - -8.7 (+6.3 after the ECO)
     - -0.063
     - -16.5 ps at SS (unbuffered scan inputs)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - 197,256 instances with fill
   * - ``backend/04_full_run.rst``
     - frozen RTL (5793295), flow of 0658893
     - full make signoff: SIGNOFF PASS
     - +7.5
     - 0
     - +3.6 ps at FF, +10.5 ps at SS
     - 0
     - 0 in the sampled windows, LVS pass
     - 74,754 synthesized, 80,326 placed, 49.5% utilization, 5.0% SLVT
   * - ``backend/05_clean_checkout.rst``
     - frozen RTL, clean clone of 5f7684b, build made there by make release
     - make signoff --record: SIGNOFF PASS
     - +7.5
     - 0
     - +3.6 ps at FF, +10.5 ps at SS
     - 0
     - 0 in eleven draws, LVS pass
     - 74,754 synthesized, die 34,529 um2
   * - ``release_1.0.rst``
     - frozen RTL, release commit 5f7684b, clean clone, empty build folder
     - make release: SIGNOFF PASS under --release, 31 passed
     - +7.5
     - 0
     - +3.6 ps at FF
     - 0
     - 0 in the sampled windows, LVS pass
     - 74,754 synthesized, die 34,529 um2
   * - ``backend/06_chains_by_leaf.rst``
     - frozen RTL, chains restitched by clock leaf (6a397cf, ECO margin e978979)
     - make signoff --record: all but rebuilt passed (views then re-committed)
     - +10.6
     - 0
     - +5.1 ps at FF, +25.1 ps at SS
     - 0
     - 0 in the sampled windows, LVS pass
     - 75,140 placed, 1,427 hold buffers, 10,191.2 um2
   * - ``release_1.1.rst``
     - frozen RTL, release commit ae57225, clean clone, empty build folder
     - make release: SIGNOFF PASS under --release, 31 passed
     - +10.6
     - 0
     - +5.1 ps at FF
     - 0
     - 0 in the sampled windows, LVS pass
     - 75,140 placed, 1,427 hold buffers, 10,191.2 um2
   * - ``release_1.2.rst``, ECO runs
     - release 1.2 patch, ECO level (d9c7bff, e9290e0)
     - edit, route: stopped twice on DRT-1231; with neighbour nets rerouted, 0
       violations. Sign-off trial: electrical port_buffers failed, fixed in e9290e0
     - +10.1
     - 0
     - +5.6 ps at FF
     - 0
     - 0 in the sampled windows
     - 522 added, 413 removed, 0 moved
   * - ``release_1.2.rst``, record run
     - release 1.2 patch, ECO level (0cca427)
     - make signoff --record: SIGNOFF PASS at both levels (29 and 30 passed)
     - +10.4
     - 0
     - +5.6 ps at FF, +25.0 ps at SS
     - 0
     - 0 in the sampled windows, LVS pass
     - 75,247 placed, 520 added, 413 removed, 10,199.8 um2
   * - ``release_1.2.rst``, release runs
     - 13a9990, clean clone, empty build
     - make release: SIGNOFF FAIL at both levels on rebuilt only (30 and 31 passed);
       cause a make settings clash, fixed in a7a658c; views then byte-equal
     - not read
     - not read
     - +6.9 ps at FF on the base level (clash)
     - 0
     - 0 in the sampled windows, LVS pass
     - 75,253 cells in the ECO netlist
   * - ``release_1.2.rst``, release runs
     - 981e263, clean clone, empty build
     - make release: SIGNOFF PASS at both levels (31 and 32 passed); project check
       check-clear-assert-bad failed on a bench build time-out, fixed in 6865c28
     - +10.4 (ECO level), +10.6 (base)
     - 0
     - +5.6 ps at FF (ECO level), +5.1 (base)
     - 0
     - 0 in the sampled windows, LVS pass
     - 75,247 placed, 520 added, 413 removed
   * - ``release_1.2.rst``, release run (release 1.2)
     - 6865c28, clean clone, empty build
     - make release: SIGNOFF PASS at both levels (31 and 32 passed, faults 4/4 and
       5/5, rebuilt, frozen, record), every project check passed, 168 min
     - +10.4 (ECO level), +10.6 (base)
     - 0
     - +5.6 ps at FF (ECO level), +5.1 (base)
     - 0
     - 0 in the sampled windows, LVS pass
     - 75,247 placed, 520 added, 413 removed
   * - ``release_1.3.rst``, run 1
     - release 1.3 RTL (22a11df), 304 rows
     - sign-off groups: FAIL electrical (23 pins over the 320 ps slew limit at FF)
       and slack (hold -3.3 ps at FF, ``scan_in[3]``)
     - +14.4
     - 0
     - -3.3 ps at FF
     - 0
     - 0 in the sampled windows, LVS pass
     - 76,118 placed, 10,287.8 um2
   * - ``release_1.3.rst``, run 2
     - tree-stage fanout and scan_in hold repair (9094926), 304 rows
     - sign-off groups: slack, electrical, clocks, ir, power pass; goals FAIL (die
       34,754 um2)
     - +12.1
     - 0
     - +4.8 ps at FF
     - 0
     - not run
     - 76,368 placed, 10,285.2 um2
   * - ``release_1.3.rst``, run 3
     - outline held at 303 rows (4fecfce)
     - global route stopped: DPL-0036 on two wire buffers after the slew repair
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not counted
   * - ``release_1.3.rst``, run 3 (7b59553)
     - legalizer reach at global route (7b59553), 303 rows
     - signoff --record: SIGNOFF OPEN (28 passed; electrical open on 2 slew pins,
       343.8 ps against 320 at SS); every project check passed
     - +14.6
     - 0
     - +0.05 ps at FF (SRAM pin, estimate), +10.8 on registers
     - 0
     - 0 in the sampled windows, LVS pass
     - 76,443 placed, 10,286.7 um2
   * - ``release_1.3.rst``, run 4
     - slews repaired again after the global-route timing repair (e95aa14)
     - sign-off groups slack and electrical: electrical pass (no slew miss), slack
       FAIL (hold -0.226 ps at FF on an SRAM write-data pin)
     - +10.1
     - 0
     - -0.226 ps at FF (SRAM pin, estimate)
     - 0
     - not run
     - not counted
   * - ``release_1.3.rst``, record run
     - ECO hold swaps on an SRAM's clock branch (3601b0b), 303 rows
     - make signoff --record: SIGNOFF PASS (29 passed); every project check passed
     - +10.1
     - 0
     - +5.4 ps at FF (SRAM pin, estimate), +36.1 at SS
     - 0
     - 0 in the sampled windows, LVS pass
     - 76,454 placed, 10,289.3 um2
   * - ``release_1.3.rst``, release run
     - 01b238b in a clean clone, empty build folder
     - make release: SIGNOFF PASS under --release (30 passed, planted faults
       caught, views rebuilt byte-equal); every project check passed
     - +10.1
     - 0
     - +5.4 ps at FF (SRAM pin, estimate), +36.1 at SS
     - 0
     - 0 in the sampled windows, LVS pass
     - 76,454 placed, 10,289.3 um2

Records with a commit name the tree they ran on. Where a run used a copy of
the working tree taken between commits, the row says so, and the figure is
repeated on a committed tree before it counts toward sign-off.
