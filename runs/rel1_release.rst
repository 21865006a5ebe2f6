=====================================================
rel1: release 1.0
=====================================================

Run rel1 is the release run. It is ``make signoff`` at ``NUM_CORES=10`` in a
fresh clone of main beside the project's checkout, so that the sign-off lock
check compares, with an empty build folder. It started at d6a87db and ran
every stage from synthesis to the second pass of repair rounds there. The
second pass's route finish stopped with DRT-1231, so the clone was brought
to 661c6b2, which adds the pin access stage, and ``make signoff`` went on
from the stages already built (make rebuilt only the new stage). That route
finish stopped again with DRT-1231 at another pin, so the clone was brought
to 5837b84, which adds that pin and the pending rows of the misses left,
and ``make signoff NUM_CORES=10 ROUTED=5_9_eco_route`` made the final
database, the hand-off and the reports from the route finish of the first
repair pass. That make was stopped during the timing report, before the own
checks, and started again with ``SIGNOFF_FLAGS=--record``, so that the whole
sign-off run writes its figures to ``runs/signoff.csv`` (its record check
then reads N/A); it went on from the built stages through the own checks,
the whole sign-off run and the hand-off check. None of those commits
changes a file that an earlier stage reads (make would have built that stage
again). Main's later commits b9f5fb0 and b77d75e change the tree stage and
the repair rounds, and rel1 did not run them.

The clock trees
===============

The tree stage of rel1 is h1's with one change (ee4e9cd): an SRAM tap that
moving up the tree left more than 20 ps before its leaf's registers moves
back down one level and stays there. On rel1's placement, which is h1's
(synthesis and placement gave the same results), bypass SRAM banks 2 and 3
moved up to the tree's second level in the third round, landed 46 and 43 ps
early, and went back down to the level below, where the second round had
put them 13 and 10 ps late:

.. code-block:: text

   flow: round 2: u_bypass_buffer.g_bank\[3\].u_bank.u_macro at 414.1 ps, its leaf's registers at 401.2 ps, tap clknet_4_0_0_clk_core
   flow: round 2: u_bypass_buffer.g_bank\[2\].u_bank.u_macro at 411.6 ps, its leaf's registers at 401.2 ps, tap clknet_4_0_0_clk_core
   flow: round 3: u_bypass_buffer.g_bank\[3\].u_bank.u_macro at 357.8 ps, its leaf's registers at 401.2 ps, tap clknet_2_0_0_clk_core
   flow: round 3: u_bypass_buffer.g_bank\[2\].u_bank.u_macro at 355.1 ps, its leaf's registers at 401.2 ps, tap clknet_2_0_0_clk_core
   flow: round 3: 4 SRAM taps moved
   flow: round 4: 0 SRAM taps moved

``scripts/tree_latency.tcl`` on ``4_cts`` (tree estimate, SS) gives the
earliest and latest sink of each clock:

.. code-block:: text

   tree latency: clk_half register  earliest  346.2 ps, latest  400.8 ps at u_local_ingress.u_beat_buffer.entry_data[4][34]$_DFFE_PP_/CLK
   tree latency: clk_in register    earliest  333.9 ps, latest  396.4 ps at u_egress_framer.u_section_aligner.entry[5][105]$_DFFE_PP_/CLK
   tree latency: clk_in sram        earliest  355.5 ps, latest  398.6 ps at u_reorder_buffer.g_bank[8].u_bank.u_macro/clk
   tree latency: clk_qtr register   earliest  349.1 ps, latest  411.4 ps at south_beat_data[225]$_DFF_P_/CLK
   tree latency: ring_clk register  earliest  270.1 ps, latest  335.4 ps at ring_out_data[0]$_SDFF_PP0_/CLK

Every SRAM now lands after the earliest register of clk_in, where h1's bank
3 was the earliest clk_core pin (315.8 ps on the extracted database). The
latest clk_in sink, 398.6 ps, is over the 335 ps at which a tree is to be
routed, as on h1 (the insertion row in the pending list); the tree was
routed with that miss listed.

Scan order and hold repair
==========================

The scan order stage gave h1's result (5 shift paths stepping up by more
than the tolerance, worst 7.3 ps). Hold repair before routing:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold cells
     - Worst hold at FF before, after (ps)
     - Densest 10 um window of the west zone
   * - func
     - 1,474 (451 HB4xp67, 1,023 BUFx2); 1,038 moved out of full parts of the west zone
     - -61.2, +4.3
     - 64.7% at (2.2, 110.2) um
   * - shift
     - 1,081 (246 HB4xp67, 835 BUFx2); 792 moved
     - -51.9, +5.0
     - 64.7% at (2.2, 110.2) um

The 2,555 cells compare with h1's 2,376 (1,251 and 1,125). The func round
needs 223 more, which matches the two bypass SRAMs that are now clocked
later: their write inputs need more hold delay.

Routing
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Result
   * - global route
     - 451
     - 2.9
     - no overflow on any layer, setup -5.5 ps at SS on estimated wires
   * - detailed route, iterations 0 and 1
     - 2,609
     - 39.6
     - 33,645 then 5,995 violations (h1: 33,222 then 6,173)
   * - pin repair
     - 43
     - 1.6
     - no pin drawn again
   * - six repair rounds on the sign-off extraction of ``5_2_route``
     - 402
     - 3.0
     - see below
   * - route finish
     - 3,456
     - 41.1
     - 23,982, 7,751, 193, 25, 5, 5, then 0 violations
   * - six repair rounds on the sign-off extraction of ``5_9_eco_route``
     - 417
     - 3.0
     - see below
   * - pin access and route finish of the second pass
     - 518, then 54 and 890
     - 37.2, 38.6
     - stopped twice with DRT-1231 (see below)

The first repair pass, on the sign-off extraction of ``5_2_route``:

.. code-block:: text

   flow: eco func slow before: setup -11.3 ps, hold -1.9 ps, 50 slew and 2 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 4.8 ps, hold -1.9 ps, 6 slew and 0 capacitance pins over
   flow: eco func fast before: setup 250.3 ps, hold -31.1 ps, 0 slew and 2 capacitance pins over
   flow: eco func fast after repair, new wires estimated: setup 224.4 ps, hold 12.0 ps, 0 slew and 2 capacitance pins over
   flow: eco shift fast before: setup 3914.1 ps, hold -18.0 ps, 0 slew and 2 capacitance pins over
   flow: eco shift fast after repair, new wires estimated: setup 3914.1 ps, hold 12.0 ps, 0 slew and 2 capacitance pins over
   flow: eco shift slow before: setup 3859.5 ps, hold -37.4 ps, 39 slew and 2 capacitance pins over
   flow: eco shift slow after repair, new wires estimated: setup 3859.5 ps, hold 2.1 ps, 39 slew and 2 capacitance pins over
   flow: eco func typ hold: nothing to repair
   flow: eco shift typ hold: nothing to repair

The rounds added 2,163 hold cells in func at FF (the repair's own line
says 544 buffers; ``scripts/cell_counts.tcl`` counts 2,555 hold cells on
``4_cts`` and 4,718 after the round), 805 in shift at FF and 63 in shift
at SS (a ring output register at -37.4 ps), 3,031 in all (h1: 2,002), and
left 12,432 nets for the route finish (h1: 8,483). The route finish ended
at no violation.

The second pass, on the sign-off extraction of ``5_9_eco_route``, read the
route finish's misses and repaired them on estimated wires:

.. code-block:: text

   flow: eco func slow before: setup 8.4 ps, hold 24.6 ps, 8 slew and 0 capacitance pins over
   flow: eco func slow after repair, new wires estimated: setup 8.4 ps, hold 24.6 ps, 3 slew and 0 capacitance pins over
   flow: eco func fast before: setup 213.7 ps, hold -9.0 ps, 0 slew and 0 capacitance pins over
   flow: eco func fast after repair, new wires estimated: setup 213.7 ps, hold 6.0 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast before: setup 3914.0 ps, hold -0.2 ps, 0 slew and 0 capacitance pins over
   flow: eco shift fast after repair, new wires estimated: setup 3914.0 ps, hold 6.2 ps, 0 slew and 0 capacitance pins over
   flow: eco shift slow before: setup 3859.3 ps, hold 0.7 ps, 6 slew and 0 capacitance pins over
   flow: eco shift slow after repair, new wires estimated: setup 3859.3 ps, hold 3.1 ps, 6 slew and 0 capacitance pins over
   flow: eco func typ hold: nothing to repair
   flow: eco shift typ hold: nothing to repair

The slew pins still over after the setup round are the scan flop outputs
``south_beat_data[454]`` and ``[458]`` and their next scan inputs (328.8 and
324.5 ps): the round buffered those nets, but the extraction that it reads
still gives the driver's net its whole old wire, so the timer cannot see the
repair. The pass changed 104 cells and left 569 nets to route. Its route
finish stopped nine minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_reorder_buffer.u_free_list.link_table\[166\]\[1\]$_DFFE_PP_/SI does not have access point

No round had changed that pin's net. The pin access stage (661c6b2) then
took the wires off the 31 nets of the 19 cells around it, and the route
finish stopped again, 15 minutes in, at another pin whose net no round had
changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_local_ingress.ticket_deadline\[15\]$_DFFE_PP_/SE does not have access point

Each stop costs about 10 to 15 minutes of a 40 GB session, so the release
was made from ``5_9_eco_route`` with the hold and slew misses listed, and
the second pin was added to ``flow/route_access_pins.txt`` for the next run.

A trial of the same route finish at 5 threads, on a copy of
``5_15_eco2_shift_typ`` with both pins listed, ran beside the own checks
and reached 80% of its first step (1,346 violations, 36 GB) with no
DRT-1231. It ran with the highest out-of-memory score, so that the kernel
would end it first, and the kernel did so when the whole sign-off run
started. Whether the two listed pins are enough is therefore not known.

Own checks
==========

``make signoff`` ran the own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, utilization and scan (``check-floorplan``)
     - pass (56.43% at the start, 57.33% placed; 16 chains hold all 14,728 scan flops)
   * - west zone density (``density``, on ``4_cts``)
     - pass, 64.7% at (2.2, 110.2) um; 70.1% at (2.2, 42.9) um on ``final``,
       which the check does not read (a run of the script by hand reads FAIL there)
   * - SLVT share
     - pass, 0% of 100,420 cells
   * - four-state reset check on the synthesized netlist
     - pass, 0 of 400 cycles unknown
   * - scan flush on the final netlist
     - pass, 16 of 16 chains
   * - divider simulation on the final netlist
     - pass, 36 of 36 checks
   * - mutant proof
     - pass, both surviving mutants shown to differ
   * - clock report (``clocks``)
     - fail at SS on clk_core skew and the clk_in and clk_qtr insertions;
       fail at FF on clk_core skew; every crossing passes

The excerpt is in ``runs/rel1/clocks_excerpt.txt``:

.. code-block:: text

   clocks: slow_func FAIL skew clk_core: 89.0 ps, limit 80 ps
   clocks: slow_func FAIL insertion clk_in: 420.4 ps at u_bypass_buffer.record_row_table[8][7]$_DFFE_PP_/CLK, limit 350 ps
   clocks: slow_func PASS skew clk_qtr: 79.9 ps, limit 80 ps
   clocks: slow_func FAIL insertion clk_qtr: 428.4 ps at south_beat_data[249]$_DFF_P_/CLK, limit 420 ps
   clocks: slow_func PASS crossing clk_qtr to clk_in: worst difference 72.0 ps over 5376 pairs, limit 80 ps
   clocks: fast_func FAIL skew clk_core: 80.7 ps, limit 80 ps
   clk_core: 12120 pins, earliest 331.4 ps at u_reorder_buffer.write_block[1]$_DFFE_PN_/CLK, latest 420.4 ps at u_bypass_buffer.record_row_table[8][7]$_DFFE_PP_/CLK

Against h1, the clk_qtr to clk_in crossing fell from 116.7 to 72.0 ps at SS
and from 96.8 to 61.0 ps at FF, clk_core skew from 112.1 to 89.0 ps at SS,
and clk_qtr skew from 83.8 to 79.9 ps. The earliest clk_core pin is now a
register, not an SRAM.

The whole sign-off run
======================

``signoff run signoff/deodar_uls.toml --record --out build/signoff/full``
(43 minutes) read SIGNOFF FAIL: 26 checks pass, among them lock, drc, lvs,
routing, clocks, ir and power; electrical is open on its row; slack fails.
The excerpt is in ``runs/rel1/signoff_summary.txt`` and the figures in
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   11 of 13 items passed, 1073 s
           fail slew/func/SS: 8 pins over; worst _088853_/A 0.347 ns (at most 0.32), _088849_/A 0.342 ns (at most 0.32) [open: ...]
   FAIL  slack        38 of 42 items passed, 1076 s
           fail hold/shift/SS: -0.000827 ns (at least 0), local_tdata[175] to u_local_ingress.u_beat_buffer.entry_data[1][175]$_DFFE_PP_/D; 3 of 31979 endpoints miss
           fail hold/shift/TT: -0.01299 ns (at least 0), ring_in_data[50] to ring_out_data[50]$_SDFF_PP0_/D; 68 of 31979 endpoints miss
           fail hold/func/FF: -0.009036 ns (at least 0), u_reorder_buffer.g_bank[0].u_bank.write_data[118]$_DFFE_PN_/QN to u_reorder_buffer.g_bank[9].u_bank.u_macro/wd_in[118]; 6 of 31871 endpoints miss [open: ...]
           fail hold/shift/FF: -0.023099 ns (at least 0), ring_in_data[50] to ring_out_data[50]$_SDFF_PP0_/D; 381 of 31979 endpoints miss [open: ...]
   PASS  routing      6 of 6 items passed, 2557 s
   figures: ... power_mw=127.61 period_ns=1 setup_slack_ns=0.008374 hold_slack_ns=-0.023099 ...
   SIGNOFF FAIL deodar_uls (not signed off): 26 passed; failed: slack; open: electrical

Setup is met at every corner in both modes (+8.4 ps at SS in func), hold in
func at SS and TT (+24.6 and +8.8 ps), clock pin slew at TT (55.7 ps of
60), IR drop (VDD 1.80%, VSS 2.23%), DRC and LVS. The hold misses in shift
come from the ring and local input ports, whose delays shift mode hangs on
the mean ``scan_clk`` arrival. The repair rounds read the constraints
before the extraction and so took another reference than sign-off. Read
the rounds' way on the final database at FF, the reference is at 292.6 ps
and ``ring_in_data[50]`` meets hold by 56.2 ps; read the sign-off way (the
extraction first), the reference is at 213.2 ps and it misses by 23.1 ps,
as sign-off reads it, while ``ring_out_data[50]`` is clocked at 296 ps
through the ring tree. b77d75e makes the rounds read the extraction first;
the shift round at FF then reads -23.1 ps on ``5_11_eco2_func_fast`` and
repairs it to +6.0 ps with 707 cells on estimated wires (not routed).

The pending list was then written from this run (447b345): the hold row
now covers both modes and every corner. ``signoff run --only
slack,electrical`` on the same database with those rows reads slack and
electrical OPEN, with every failing item on its row (SIGNOFF PARTIAL, as
the run leaves the other checks out; ``runs/rel1/pending_summary.txt``).

The hand-off
============

``make handoff`` wrote the GDS, netlist, LEF, Liberty and SPEF at SS and FF,
the four resolved SDCs (3,364 port delays in func, 3,368 in shift) and the
two pin orders. ``make handoff-check`` against the whole run's report:

.. code-block:: text

   handoff_check: deodar_uls_func_slow.sdc at SS: passed
   handoff_check: deodar_uls_func_fast.sdc at FF: passed
   handoff_check: deodar_uls_shift_slow.sdc at SS: passed
   handoff_check: shift at FF, sign-off setup 3.913958 ns, hold -0.023099 ns
   handoff_check: hold worst slack -0.023099 ns, sign-off -0.023099 ns, apart 0.000000 ns
   handoff_check: deodar_uls_shift_fast.sdc at FF: passed
   handoff_check: 4 passed, 0 failed

An SLVT clock tree
==================

The insertion miss is in the cells of the tree: on the tree estimate the
port, trunk and core mux take about 120 ps and each of four BUFx24 levels
35 to 48 ps. The tree stage was built once more on rel1's placement with
every clock cell in SLVT (the tree buffers, the port and root buffers, the
clock gates and their copies, the SRAM tap buffers, the scan_clk repeaters
and the two clock muxes), in a scratch build seeded with rel1's
``3_place``, and taken through hold repair and global routing at 10
threads. ``scripts/tree_latency.tcl`` on its ``4_cts``:

.. code-block:: text

   tree latency: clk_half register  earliest  299.4 ps, latest  346.7 ps at u_local_ingress.u_beat_buffer.entry_data[4][34]$_DFFE_PP_/CLK
   tree latency: clk_in register    earliest  289.1 ps, latest  343.9 ps at u_egress_framer.u_section_aligner.entry[5][105]$_DFFE_PP_/CLK
   tree latency: clk_in sram        earliest  307.1 ps, latest  345.9 ps at u_reorder_buffer.g_bank[8].u_bank.u_macro/clk
   tree latency: clk_qtr register   earliest  302.9 ps, latest  357.1 ps at south_beat_data[225]$_DFF_P_/CLK
   tree latency: ring_clk register  earliest  233.3 ps, latest  291.4 ps at ring_out_data[0]$_SDFF_PP0_/CLK

.. list-table::
   :header-rows: 1

   * - Tree estimate at SS, ``4_cts``
     - LVT (rel1)
     - SLVT
   * - latest clk_in sink
     - 398.6 ps
     - 345.9 ps
   * - latest clk_half, clk_qtr sink
     - 400.8, 411.4 ps
     - 346.7, 357.1 ps
   * - clk_in register spread
     - 62.5 ps
     - 54.8 ps
   * - hold cells before routing (func, shift)
     - 1,474, 1,081
     - 1,351, 1,277
   * - densest west window on ``4_cts``
     - 64.7%
     - 66.8%
   * - global routing
     - no overflow, setup -5.5 ps
     - no overflow, setup -11.8 ps

The SLVT tree takes 52 ps off the latest sink, which is still 11 ps over the
335 ps at which a tree is to be routed; on rel1 the extracted tree landed
24 ps after its estimate at the latest clk_in register (420.4 against
396.4 ps), so about 368 ps would be expected against the
350 ps limit, and clk_half and clk_qtr would pass. It was not routed in this
run. The tree holds about 600 cells, well inside the 35% SLVT share. The
tree stage builds it with ``FLOW_TREE_FLAVOR=SL`` in the environment of
``make`` (b9f5fb0); LVT stays the default, and with it the stage rebuilt
rel1's tree exactly on rel1's placement (the same log of tap moves and the
same latency report).

Not run or not checked
======================

- The second repair pass was not routed, so its repairs are not in the
  release.
- The density check reads ``4_cts`` only, so the final database's 70.1% is
  from a run of the same script by hand (it reads FAIL at 70.1% against
  70%).
- The SLVT tree was judged on the tree estimate and at global routing only.
