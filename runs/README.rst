====
Runs
====

Each row is one run of the flow. Timing is from the
project's report stage on the placed database (estimated parasitics, slow
corner for setup and fast for hold, ideal clocks, 5% OCV, the specification's
uncertainty and a 10% derate on the SRAMs, whose views are typical only).
Overflow and DRC count are not measured before routing, so they read n/a.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - clk_in WNS (ps)
     - clk_in TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Design area (um2)
     - Placed cells
   * - p1
     - RTL of b84f249 with NUM_QUEUES 16, placement not timing driven
     - placement
     - -597.7
     - -271.4
     - -5.6
     - n/a
     - n/a
     - 38,406
     - 97,203
   * - p2
     - as p1, timing-driven placement
     - placement
     - -36.8
     - -1.4
     - -4.3
     - n/a
     - n/a
     - 37,972
     - 93,130
   * - p3
     - as p1 with NUM_QUEUES 8, placement not timing driven
     - placement
     - not reported
     - not reported
     - not reported
     - n/a
     - n/a
     - not reported
     - 72,945
   * - p4
     - commit 6139c25, NUM_QUEUES 8, timing-driven placement
     - placement
     - +35.1
     - 0.0
     - -6.0
     - n/a
     - n/a
     - 34,982
     - 70,976

   * - c8
     - commit 323d771 without clock gates, placement not timing driven, clock trees
     - clock trees
     - not reported
     - not reported
     - not reported
     - n/a
     - n/a
     - not reported
     - 91,949 before the trees
   * - r1
     - RTL of d372134, flow of 2cf2f74, ``make signoff`` from a clean clone
     - global routing, failed
     - -41.7 after the trees
     - -0.04
     - met before routing
     - 12,302 edges
     - n/a
     - not reported
     - 86,569 before 19,947 hold buffers
   * - r2
     - r1 from setup repair on, with a 5 ps hold margin
     - global routing, failed
     - -41.7 after the trees
     - -0.04
     - met before routing
     - 28,258 edges
     - n/a
     - not reported
     - 86,569 before 13,884 hold buffers
   * - r3
     - r1 from the scan stage on, placement not timing driven, 5 ps hold margin
     - global routing
     - -107.6 on global routes
     - -0.11
     - met before routing
     - 0
     - n/a
     - not reported
     - 91,903 before 12,492 hold buffers
   * - r4
     - r3's global routing with clock nets on M4 to M7
     - global routing
     - -66.5 on global routes
     - -0.07
     - met before routing
     - 0
     - n/a
     - not reported
     - as r3

   * - c10
     - r3's placement, tree candidate c10 (not taken)
     - global routing, failed
     - not reported
     - not reported
     - met before routing
     - 59 edges
     - n/a
     - not reported
     - as r3, with 9,271 hold buffers
   * - r5
     - r4's global routes, detailed routing at 8 threads
     - final database, GDS, whole sign-off run
     - -14.5 at SS (sign-off)
     - -0.03
     - -15.9 (shift, FF, sign-off)
     - 0
     - 1 router violation; 263 deck markers in 136 windows
     - 14,184
     - 106,506
   * - e1
     - r5's routed database, setup round on sign-off's extraction
     - detailed routing, stopped on DRT-1231 in iteration 2
     - +5.8 at SS, new wires estimated
     - not reported
     - not reported
     - not reported
     - 58 router violations after iteration 1
     - not reported
     - 106,536
   * - e2
     - r5's routed database, every repair round without the final detailed route
     - repair rounds, 2,300 nets unrouted
     - +5.8 at SS, new wires estimated
     - not reported
     - +5.0 at FF in both modes, new wires estimated
     - n/a
     - n/a
     - not reported
     - not reported
   * - e3
     - e2's databases, the chain's routing round (three attempts)
     - e3a and e3b stopped on DRT-1231 in iteration 2; e3c stopped by its
       limit after iteration 2
     - see r6
     - see r6
     - see r6
     - n/a
     - 191 router violations after e3c
     - not reported
     - 106,886
   * - r6
     - e3c's database with the grid repair, fill and GDS
     - final database, GDS, ``signoff run --only
       parasitics,slack,electrical,clocks``
     - +6.4 at SS (sign-off extraction)
     - 0.00
     - -4.7 (shift, FF, 3 endpoints; every other hold check met)
     - 0
     - 191 router violations; the sign-off routing and DRC checks not run
     - not reported
     - 106,886
   * - r7
     - e3c's database with the two far ring_clk leaf buffers moved, the
       route finish, the grid repair, fill and GDS
     - final database, GDS, whole sign-off run
     - +6.4 at SS (sign-off)
     - 0.00
     - +2.0 (shift, FF; every hold check met)
     - 0
     - 1 router violation (the descriptor SRAMs' M4 spacing); no deck
       marker in 136 windows
     - 14,213
     - 106,886
   * - r5g
     - r5's final database with the grid repair stage
     - final database, GDS, whole sign-off run
     - as r5
     - as r5
     - as r5
     - 0
     - 1 router violation; no deck marker in 136 windows
     - 14,184
     - 106,506

   * - f1
     - r5's macro placement, the flow of 617a717 with spread MAC pins, scan
       control repair, scan_clk repeaters, moved tree buffers and 8-row via
       stacks
     - global routing
     - +3.7 at SS on global routes
     - not reported
     - -10.4 (FF, global routes)
     - 0
     - n/a
     - not reported
     - as r3, with 11,195 hold buffers

   * - f2
     - the flow of 190c86c from the floorplan database of a clean clone of
       24de0c5: f1's changes and 1 um between the stacked descriptor SRAMs
     - global routing, then detailed routing stopped after iteration 1
       (``FLOW_ROUTE_ITERATIONS=1``, the stage of 6114a97)
     - +3.6 at SS on global routes
     - 0.0
     - not reported
     - 0 (20.5% usage)
     - 8,259 router violations after iteration 1
     - not reported
     - as r3, with 11,491 hold buffers
   * - g1
     - ``make signoff`` from a clean clone of ebcde8c (clk_in on its track,
       SRAM clock buffers BUFx12f, repair rounds on iteration 1's wires),
       12 threads, in ``g1_clean_pass.rst``
     - GDS, hand-off views, own checks and the whole sign-off run
     - +3.2 at SS on global routes
     - 0.0
     - -5.8 at FF after routing (sign-off)
     - 0 (20.5% usage)
     - 336 router violations, all at x 7 to 8 um, y 37 to 39 um
     - 34,617 after synthesis
     - 92,150 before the trees and repairs, 106,249 in the final database
   * - h1
     - ``make signoff`` in a clone of 5dea0bb at 10 threads, seeded up to
       the scan swap: gated divided clocks on one tree, scan order by leaf,
       two-pass hold repair; in ``h1_gated_clocks.rst``
     - GDS, hand-off views, own checks and the whole sign-off run
     - +3.6 at SS on global routes, +6.4 at SS after routing (sign-off)
     - 0.0
     - -0.9 (func) and -1.8 (shift) at FF after routing (sign-off)
     - 0 (19.9% usage)
     - none
     - 34,624 after synthesis
     - 92,384 before the trees and repairs, 99,211 in the final database
   * - rel1
     - release 1.0: ``make signoff`` in a fresh clone beside the checkout at
       10 threads, from d6a87db, then 661c6b2 and 5837b84 (final database
       from the first repair pass's route finish); in ``rel1_release.rst``
     - GDS, hand-off views, own checks and the whole sign-off run
     - -5.5 at SS on global routes, +8.4 at SS after routing (sign-off)
     - 0.0
     - -9.0 (func) and -23.1 (shift) at FF after routing (sign-off)
     - 0 (19.9% usage)
     - none
     - 34,624 after synthesis
     - 92,384 before the trees and repairs, 100,438 in the final database
   * - rel2
     - ``make`` in a fresh clone beside the checkout at 10 threads, from
       84c042a (SLVT clock cells), then 5b25cc6 (wide clock wires) and
       d083fa6; in ``rel2_clock_routing.rst``
     - route finish after the first repair pass; its extraction failed
     - -7.3 at SS on global routes
     - 0.0
     - +12.0 (func and shift) at FF on the first pass's estimate
     - 0 (20.1% usage)
     - 301 router markers after the route finish, 294 on wide clock nets
     - 34,624 after synthesis
     - 92,384 before the trees and repairs
   * - rel2m6
     - rel2's ``4_cts`` routed again with the clock nets on M6 and M7
       (154db6d); in ``rel2_clock_routing.rst``
     - detailed route, iterations 0 and 1
     - -7.5 at SS on global routes
     - 0.0
     - n/a
     - 0 (20.0% usage)
     - 5,885 after iteration 1, no Rect Only
     - 34,624 after synthesis
     - 92,384 before the trees and repairs
   * - rel3
     - release 1.1: ``make signoff`` in a fresh clone beside the checkout at
       10 threads, from 2c44c0b, then 18da482 and 7c4cdf6 (SLVT fillers,
       finish stage onwards); in ``rel3_release.rst``
     - GDS, hand-off views, own checks and the whole sign-off run (SIGNOFF PASS)
     - -7.5 at SS on global routes, +5.6 at SS after routing (sign-off)
     - 0.0
     - +6.9 (func) and +6.5 (shift) at FF after routing (sign-off)
     - 0 (20.0% usage)
     - none
     - 34,624 after synthesis
     - 92,384 before the trees and repairs, 98,132 in the final database
   * - pl1
     - 702b6f5, the pick loop with the head and the slot behind keyed in
       parallel; in ``pick_loop.rst``
     - placement
     - -100.9
     - not reported
     - not reported
     - n/a
     - n/a
     - 34,971 after synthesis
     - not reported
   * - pl3
     - 85706bc, one slot selected before the compares; in ``pick_loop.rst``
     - placement
     - -232.6
     - not reported
     - not reported
     - n/a
     - n/a
     - 34,840 after synthesis
     - not reported
   * - pl4
     - 8c79c7b, drops only in ``qtr_phase`` 0 and 1; in ``pick_loop.rst``
     - placement
     - -276.1
     - not reported
     - not reported
     - n/a
     - n/a
     - 34,816 after synthesis
     - not reported
   * - p10
     - cc91363, a drop clears the key for a cycle, at 10 threads; in
       ``pick_loop.rst``
     - first detailed route (6,727 violations after iteration 1)
     - -149.5 placed, -31.5 after the global route repair
     - -4.1 placed
     - not reported
     - 0
     - n/a
     - 34,820 after synthesis
     - not reported
   * - rel4
     - release 1.2: ``make signoff`` in a fresh clone of 7e4cf79 beside the
       checkout at 10 threads; placement in ``pick_loop.rst``, the rest in
       ``rel4_release.rst``
     - GDS, hand-off views, own checks and the whole sign-off run (SIGNOFF PASS)
     - -100.8 placed, -8.0 after the global route repair, +1.2 at SS after
       routing (sign-off)
     - -1.66 placed, 0.0 after routing
     - +2.4 at FF in both modes after routing (sign-off)
     - 0 (20.4% usage)
     - none
     - 34,847 after synthesis
     - 93,896 before the trees and repairs, 100,425 in the final database
   * - j5b
     - the second pass of repair rounds of b03d8ba (12 ps margins) on rel4's
       ``5_9_eco_route``, its route finish at 5 threads; ``eco_trials.rst``
     - second route finish
     - +2.4 at SS (sign-off extraction, the rounds' timing)
     - not reported
     - +3.1 at FF in both modes (the same)
     - not reported
     - none
     - not reported
     - not reported
   * - j6
     - the stages of 7540cb2 from rel4's ``5_2_route`` on, 10 threads;
       ``eco_trials.rst``
     - second pass of repair rounds; its route finish ended after two
       DRT-1231 stops
     - -1.3 at SS on the first route finish (sign-off extraction)
     - not reported
     - +2.6 (func), -2.9 (shift) at FF on the first route finish
     - not reported
     - none after the first route finish
     - not reported
     - not reported
   * - rel6
     - ``make signoff`` in a fresh clone of 7540cb2 beside the checkout at
       10 threads; ``eco_trials.rst``, README Release 1.2
     - GDS, hand-off views, own checks and the whole sign-off run (SIGNOFF PASS)
     - +3.1 at SS on ``5_17_eco2_route`` (sign-off extraction, ``scripts/stage_paths.tcl``)
     - not reported
     - +9.3 at FF in both modes (the same)
     - not reported
     - none
     - as rel4 (same synthesis)
     - not reported
   * - t0
     - ``make synth`` at 36c7b84 (release 1.2's RTL) and ``signoff run
       --only size``; ``t1_port_mends.rst``
     - synthesis: 80,819 cells, buffers and ties aside, against 75,000
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not reported
     - 89,696 synthesized (``synth_cells``)
   * - t1
     - ``make route`` at 8 threads in a fresh clone of the port mends
       (1fee22f); ``t1_port_mends.rst``
     - tree and hold repair; stopped in global routing
     - -116.6 at ``4_2_setup`` (``hold_half``), 26 endpoints below zero
     - not reported
     - +3.3 (func), +5.1 (shift), repair estimates
     - not reached
     - n/a
     - start utilization 57.08% in the floorplan check
     - 91,320 synthesized (``synth_cells``)
   * - t2
     - ``make floorplan`` of 844f759 (the patch's RTL); ``t1_port_mends.rst``
     - scan insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56.84% at the floorplan stage, 57.31% counted as the floorplan check
       counts
     - not reported
   * - t3
     - ``make synth floorplan`` of the port mends with the stored stream match and claims in 64-byte units (worktree); ``t3_port_area.rst``
     - scan insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56.59% at the floorplan stage, 57.05% counted as the floorplan check
       counts
     - not reported
   * - t4
     - ``make synth floorplan`` of t3 with pushes first and no held push (worktree); ``t3_port_area.rst``
     - scan insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56.50% at the floorplan stage, not counted counted as the floorplan check
       counts
     - not reported
   * - t5
     - ``make synth floorplan`` of t3 with a pending push counted as stored (worktree); ``t3_port_area.rst``
     - scan insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56.62% at the floorplan stage, 57.08% counted as the floorplan check
       counts
     - not reported
   * - t6
     - ``make synth floorplan`` of t5 with one return register for claims (worktree); ``t3_port_area.rst``
     - scan insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56.57% at the floorplan stage, 57.03% counted as the floorplan check
       counts
     - not reported
   * - t7
     - ``make synth floorplan`` of t6 with the refill tried in the take cycle, no held push (worktree); ``t3_port_area.rst``
     - scan insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56.55% at the floorplan stage, 57.01% counted as the floorplan check
       counts
     - not reported
   * - t8
     - ``make synth floorplan`` of t7 with one read address in the descriptor store (3564fe7); ``t3_port_area.rst``
     - scan insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 56.41% at the floorplan stage, 56.87% counted as the floorplan check
       counts
     - not reported

   * - rel8
     - ``make signoff NUM_CORES=12`` in a clean clone of c510c91; ``rel8_rel9_release.rst``
     - route finish of the first pass, stopped
     - +3.3 at global route, estimated wires
     - 0.0
     - n/a
     - 0
     - n/a
     - 34,838.7 with the macros (synthesis)
     - 94,152
   * - rel9
     - ``make signoff NUM_CORES=12`` in a clean clone of d8145c6, resumed in
       the next session and brought to aa4d785 before the finish stage;
       ``rel8_rel9_release.rst``, ``rel9/``
     - GDS, hand-off views, own checks and the whole sign-off run (SIGNOFF
       FAIL: clock pin slew at TT, 62.1 ps at 8 pins; size open)
     - +4.4 at global route, estimated wires; +12.887 at SS after routing
       (sign-off)
     - 0.0
     - +3.882 at FF in both modes after routing (sign-off)
     - 0
     - none
     - 34,910.8 with the macros (synthesis)
     - 94,964 placed, 100,849 in the final database
   * - rel9, split
     - the same clone at eab2bfb from ``5_18_clock_leaf`` on, ``make
       signoff`` resumed at 8 threads; ``rel8_rel9_release.rst``, ``rel9/``
     - whole ``make signoff`` (SIGNOFF OPEN: 26 checks pass, size open;
       clock pin slew 52.742 ps at TT; every own check and the hand-off
       check pass)
     - +12.344 at SS after routing (sign-off)
     - 0.0
     - +3.883 at FF after routing (sign-off)
     - 0
     - none
     - as rel9
     - 100,851 in the final database
   * - b1
     - bench, coverage and mutants on ecd9b0c with ``eco/drop_walker.patch``
       applied (four more north port mends); ``b1_north_mends.rst``
     - RTL checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rel10
     - ``make signoff NUM_CORES=12`` in a clean clone of ecd9b0c with
       ``eco/drop_walker.patch`` applied; ``b1_north_mends.rst``
     - placement, then stopped: the floorplan check's starting utilization
       reads 57.35%, over 57%
     - not reported
     - not reported
     - not reported
     - n/a
     - n/a
     - 35,189.1 with the macros (synthesis)
     - not reported
   * - a1 to a4
     - synthesis and floorplan of the discard and drop mend with the three
       area changes, 4 threads, scratch worktrees; ``b1_north_mends.rst``
     - floorplan (a1, a4), synthesis (a2, a3)
     - not reported
     - not reported
     - not reported
     - n/a
     - n/a
     - 35,005.4 (a1, 57.05%), 34,976.9 (a2), 35,019.5 (a3), 34,851.3 (a4,
       56.81%) with the macros
     - n/a
   * - rel11
     - ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone
       of 4309c0e, cores 0 to 11, from 09:55 (UTC) on 2026-12-31;
       ``rel11_release.rst``, ``rel11/``
     - global route, then stopped in the first detailed-route iteration:
       setup 51.8 ps short at global route
     - -49.0 after the tree stage's repair; -51.8 at global route, estimated
       wires
     - -0.2 at global route (16 endpoints)
     - +3.8 (func), +5.1 (shift) at FF after the hold repair
     - 0
     - n/a
     - 34,851.3 with the macros (synthesis)
     - 94,350 placed
   * - e12
     - ``make build/flow/results/5_1_global_route.odb NUM_CORES=12`` in a
       clean clone of 1236194, cores 0 to 11; ``rel11_release.rst``
     - global route
     - -14.6 after the tree stage's repair; -13.4 at global route, estimated
       wires
     - -0.1 at global route (15 endpoints)
     - +3.3 at FF after the hold repair (func)
     - 0
     - n/a
     - 34,806.7 with the macros (synthesis)
     - 94,219 placed
   * - rel13
     - ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone
       of f03c188 (the RTL and flow of 1236194), cores 0 to 11, from 22:26
       (UTC) on 2026-12-31; ``rel13_release.rst``
     - second route finish, stopped in its fourth try (three pins without
       access points)
     - -14.6 after the tree stage's repair; -13.4 at global route, estimated
       wires; -17.0 on the sign-off extraction of the detailed route
     - -0.1 at global route (15 endpoints)
     - +3.3 (func), +5.0 (shift) at FF after the hold repair
     - 0
     - 5,918 after detailed routing
     - 34,806.7 with the macros (synthesis)
     - 94,219 placed
   * - e13
     - CI's placed database of 8477edf (RTL of badd0fa, 4 threads), then
       ``make build/flow/results/5_1_global_route.odb NUM_CORES=3`` in the
       same clone, cores 12 to 14; ``b2_port_mends.rst``
     - global route
     - -255.0 at placement (report stage); -266.2 before and -21.3 after the
       tree stage's repair; -54.2 before and -11.8 after the global route
       repair
     - -90.4 at placement
     - -5.4 at placement; +3.0 at FF after the hold repair (func)
     - 0
     - n/a
     - not reported
     - not reported
   * - rel14
     - ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone
       of 685c054 (RTL of badd0fa), brought to 7ae154f before
       ``5_7_eco_func_typ`` and to eae8819 before the clock leaf split,
       cores 0 to 11, from 15:09 (UTC) on 2027-01-01, resumed at 21:53;
       ``rel14_release.rst``, ``rel14/``
     - final database, own checks and whole sign-off run: SIGNOFF OPEN
       (size open, 26 checks pass), setup +10.9 ps at SS, hold +3.9 ps at
       FF, 0 router violations
     - -266.2 before and -21.3 after the tree stage's repair; -54.2 before
       and -11.8 after the global route repair; -14.8 on the sign-off
       extraction of the detailed route
     - -0.02 at global route (2 endpoints)
     - +3.0 (func), +4.8 (shift) at FF after the hold repair
     - 0
     - 6,588 after detailed routing
     - 34,918.1 with the macros (synthesis)
     - 101,904 placed instances in the final database
   * - rel15
     - ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone
       of dd8c418 (release 1.3 with the mend of the owed walk), cores 0 to
       11, from 00:03 (UTC) on 2027-01-02; held at the start of its
       detailed route while rel14's sign-off run used the memory;
       ``rel14_release.rst``
     - detailed route, held at its start from 00:53 to 02:22 and stopped
       by the landing
     - -11.7 after the global route repair
     - not reported
     - +2.6 (func), +4.6 (shift) at FF after the hold repair
     - 0 (21.21% usage)
     - n/a
     - 34,838.6 with the macros (synthesis)
     - 94,212 at the floorplan
   * - l1
     - ``scripts/clock_leaf_trial.tcl`` (the clock leaf split of 16b2e1e
       with its routing left out) on rel14's ``5_1_global_route``, with no
       extraction and a 15 ps limit, scratch build folder, 3 threads;
       ``rel14_release.rst``
     - clock leaf split trial
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 351 copies (55 of gates)
   * - l2
     - as l1 with the stage of 7ae154f, on rel14's ``5_2_route`` and its
       sign-off extraction at TT, at 55 and 40 ps
     - clock leaf split trial
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none at 55 ps; 17 copies (4 of gates) at 40 ps
   * - v1
     - ``flow/vt_swap.tcl`` on rel9's ``5_9_eco_route``, scratch build
       folder, 3 threads; ``rel8_rel9_release.rst``
     - threshold swap trial
     - -9.5 before, +6.4 (5 ps margin) and +10.5 (10 ps) after, at SS on
       the sign-off extraction
     - not reported
     - +4.3 at FF in both modes, unchanged
     - n/a
     - n/a
     - n/a
     - n/a

From c8 on, rows give the clk_in figures of the stage reached, with the
clock trees built and estimated parasitics.

Records of the runs that decided something:

* ``p1_p2_placement.rst``: the first placements, and why global placement
  must be timing driven at this size.
* ``p3_queue_count.rst``: the cell count against NUM_QUEUES.
* ``eco_trials.rst``: the margins of the second repair pass and the clock
  nets that the repair rounds routed again.
* ``p4_placement.rst``: the placement that meets the 5% bound on every clock.
* ``c1_c8_clock_trees.rst``: how the clock trees are built, and why the
  inferred clock gates were dropped.
* ``r1_first_pass.rst``: the first passes of ``make signoff``, why they
  stopped in global routing, and the placement that routes.
* ``r5_first_routed.rst``: the first detailed routing, the scan port timing
  in the functional mode, the repair rounds on the routed database (e1,
  e2), the grid repair (r5g) and the whole sign-off runs.
* ``f1_pins_and_controls.rst``: the flow changes after r5, judged at global
  routing, and why the receive registers need hold buffers.
* ``r7_route_finish.rst``: the far ring_clk leaf buffers moved on the routed
  database, the route finish, and the whole sign-off run on r7.
* ``f2_main_flow.rst``: the flow of main through the router's first two
  iterations, the route finish's DRT-0206 at the ``clk_in`` pin and the pin
  repair, and f2's clock paths on the tree estimate.
* ``g1_clean_pass.rst``: the first ``make signoff`` from a clean clone to
  GDS and a whole sign-off run, and the hold buffer hotspot that the router
  could not clear.
* ``h1_gated_clocks.rst``: the gated divided clocks on one tree, the
  candidate trees and their insertion, the scan order and the two-pass
  hold repair, the routed database without violations and its whole
  sign-off run.
* ``rel1_release.rst``: the release run, the SRAM taps moved back down,
  both repair passes and the two route finish stops (DRT-1231), the own
  checks, the whole sign-off run and the hand-off, and an SLVT tree on the
  same placement judged at global routing.
* ``rel2_clock_routing.rst``: SLVT clock cells and the clock nets between
  tree cells at double width, which meet every insertion and skew limit
  after detailed routing but break the router's width and rectangle rules,
  and the same nets on M6 and M7 at the default width (rel2m6), which meet
  them with room (clk_in 315.9 ps at SS).
* ``rel3_release.rst``: release 1.1, the SLVT tree on M6 and M7 from a
  clean clone to a final database: both repair passes, the second route
  finish's DRT-1231 retry, the SLVT fillers, the own checks, the whole
  sign-off run (SIGNOFF PASS) and the hand-off.
* ``pick_loop.rst``: the one-beat pick loop of release 1.2, its candidates
  at synthesis and placement beside rel3, the pick loop paths, and the
  one_beat windows on the release 1.1 and 1.2 RTL.
* ``t1_port_mends.rst``: the five port mends and their bench runs, the size
  check on release 1.2's RTL, and the mended RTL at the floorplan and after
  the tree (t0 to t2).
* ``t3_port_area.rst``: the port mends brought within the outline's
  starting utilization, form by form (t3 to t8), and the refill order that
  needs no held push.
* ``rel7_release.rst``: release 1.3 from a clean clone of 3564fe7, up to
  the second repair pass; not run to the end.
* ``b1_north_mends.rst``: the four north port mends that followed rel9,
  their bench runs, the two forms of the cut-through mend that were
  dropped, and the discard and drop mend brought within the outline (a1 to
  a4).
* ``rel8_rel9_release.rst``: the last three north port mends of release
  1.3, the four-state check that stopped rel8 at c510c91 and its cause, and
  the release run rel9 (d8145c6, finished at aa4d785) with its threshold
  swap and whole sign-off run (SIGNOFF FAIL on one leaf net's clock slew),
  the trial v1, and the clock leaf split of eab2bfb with the whole
  sign-off run of the split layout (SIGNOFF OPEN, size open).
* ``b2_port_mends.rst``: the last four port mends of release 1.3, a local
  path as short as cut-through and the walk of dropped blocks at the drop,
  with their bench runs, before and after, and what the runs do not reach.
* ``rel13_release.rst``: the release run of 1236194's RTL at f03c188.
* ``rel14_release.rst``: the release run of badd0fa's RTL, the clock leaf
  split of divided clocks' gates, its check, the trials l1 to l3, the
  whole sign-off run of the split layout, and the start of rel15.
* ``b3_owed_walk.rst``: the walk that a queue owes while its takes run
  back to back, its mend and the bench run port_owed_walk, before and
  after, at 8 and 24 queues.
* ``rel4_release.rst``: release 1.2 from a clean clone at one commit to a
  final database: both repair passes, the second route finish's three
  DRT-1231 retries, the cell counts, the own checks, the whole sign-off run
  (SIGNOFF PASS), the worst paths beside release 1.1's, and the hand-off.
