# Deodar-ULS

Deodar-ULS is the uplink bypass-and-insert scheduler at the northbound 100GbE
fronthaul port of a radio unit in a daisy chain. It forwards the uplink frames
of the units below it (cut-through traffic) and inserts this unit's own
BFP-compressed sections into the gaps, each before its reception window at the
DU closes. The block is flat, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 18
SRAM macros and five clocks (`clk_in`, the on-block `clk_half` and `clk_qtr`,
`ring_clk` and `scan_clk`) in two modes (`func` and `shift`).

![Final layout, run r7](runs/routed.png)

The final database of run r7 (RTL of commit d372134), drawn by `make
runs/routed.png` with the cells and macros shown and the wires and fill
hidden: two macro rows on the north and south edges, the MAC gearboxes in
the west zone and the local ingress at the east end.

## Targets and results

Bench figures are from `signoff run --only lock,design,bench` on the RTL of
commit d372134. Flow figures name their run: r1 (the first pass of `make
signoff`, RTL of d372134, which stopped in global routing), r2 (r1's
database after setup repair, with hold repair at a 5 ps margin), r3 (r1's
scan database placed without timing-driven placement, which the flow now
does by default, through global routing), r4 (r3's global routing with
clock nets on M4 to M7, as the flow now routes them), r5 (r4's detailed
routing, fill and the final views), r5g (r5's final database with the
grid repair stage of 48fe638 applied after fill), e3 (the routing round of
the repair chain on r5: two attempts that stopped on a router error and a
third, e3c, stopped by design after three iterations), r6 (e3c's database
with the grid repair, fill and GDS, 191 router violations left), r7 (e3c's
database with the two far ring_clk leaf buffers moved to their registers,
the route finished by the route finish stage, the grid repair, fill and
GDS), f1 (r5's macro placement through global routing with the flow
changes of 24de0c5) and f2 (the flow of 190c86c from the floorplan database
of a clean clone of 24de0c5 through global routing, with 1 um between the
stacked descriptor SRAMs). f1 and f2
were judged at global routing and not routed in detail. The clock figures
are from the project's clock report on r7's final database with the
hand-off SPEF of each corner, each corner in a session of its own. Sign-off
figures are from the whole `signoff run` in both modes on r7
(`runs/r7_route_finish.rst` and the excerpts in `runs/r7/`), and
`runs/signoff.csv` holds r7's figures; the whole runs on r5 and r5g are in
`runs/r5_first_routed.rst`.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, functional mode | slack >= 0 | +6.4 ps (whole sign-off run); -14.5 ps at 6 of 31,757 endpoints on r5g, before the repair rounds | r7, r5g |
| hold at FF and TT, functional mode | slack >= 0 | +3.1 ps at FF, +10.9 ps at TT, +23.0 ps at SS (whole sign-off run); -12.1 ps at 67 endpoints at FF on r5g | r7, r5g |
| hold in shift | slack >= 0 | +9.7, +5.5 and +2.0 ps at SS, TT and FF (whole sign-off run); -15.9 ps at 88 endpoints at FF on r5g | r7, r5g |
| slew, capacitance, fanout | Liberty's limits | none over at any corner in either mode (worst slew 319.2 ps of 320, capacitance 22.67 of 23.04 fF); 31 slew and 7 capacitance pins over on r5g | r7, r5g |
| clock pin slew | at most 60 ps at TT | 58.8 ps, 0 of 14,736 clock pins over (sign-off clocks check, 19 of 19 items); 77.6 ps at 14 ring_clk pins on r5g and r6, before the two far leaf buffers moved | r7, r6 |
| hold repair before routing | | 12,492 buffers at a 5 ps margin (r3), 11,195 (f1), 11,491 (f2) | r3, f1, f2 |
| north throughput, workload run | at least 100% | 100.00% | bench run workload |
| cut-through latency | at most 7 clk_qtr cycles | 4 | bench run cut_through |
| starting utilization | 56% | 56.42% | r1 floorplan check |
| outline aspect | 1.0 to 1.3 | 1.001 (core 254.178 x 254.340 um) | fixed at RTL freeze |
| SRAM macros | 18 | 18 | r1 floorplan check |
| placed instances | about 50,000 | 91,903 at NUM_QUEUES 8, before 12,492 hold buffers (r3); 106,886 with the trees and every repair (r6, r7) | r3, r7 |
| clock skew within a domain | at most 80 ps | clk_core 98.9 / 74.9 ps, clk_half 23.0 / 21.0, clk_qtr 33.8 / 34.2, ring_clk 34.4 / 29.6 (SS / FF, extracted) | `make clocks` on r7 |
| insertion delay | 350 ps clk_in, 420 ps divided | clk_in 455.1 / 299.2 ps, clk_half 460.1 / 289.2, clk_qtr 492.6 / 325.8 (SS / FF, extracted) | `make clocks` on r7 |
| crossing arrival difference | at most 80 ps | worst 96.7 (clk_in to clk_half), 111.2 (clk_in to clk_qtr), 96.5 and 117.9 (back) at SS; 59.5, 78.3, 59.4 and 82.3 at FF (extracted) | `make clocks` on r7 |
| SLVT share | at most 35% | 0% of 106,886 cells | `make final-vt-share` on r7 |
| four-state reset check | no control output unknown | 0 of 400 cycles unknown | CI, and r5's synthesized netlist |
| scan shift through every chain | every chain flushes | 16 of 16 chains (11 of 1,099 to 1,100 flops on clk_core, 567 and 568 on clk_qtr, 669 and 670 on clk_half, 155 on clk_ring) | `make scan-flush` on r7's final netlist |
| dividers | the divider rules of the specification | 23 of 23 checks | `make dividers` on r7's final netlist |
| gate-level bench and power | every run passes | gatesim 24 of 24 items, power 4 of 4 (sign-off) | r7 |
| static IR drop | at most 3% per rail | VDD 1.41%, VSS 1.69% at the workload's power (127.4 mW at TT, sign-off, fed over the M9 pins) | r7 |
| routing on M1 to M7, power on M8 and M9 | | grid on M1, M2, M5, M6, M8, M9 built; global routing on M2 to M7 with no overflow (20.4% usage on r3, 20.5% on f2); the route finish of r7 took r6's 191 router violations to 1, the M4 spacing at a descriptor SRAM that r5 also kept, which the sign-off routing check reports (no open and no short in 110,044 nets) | r3, r7, f2 |
| DRC, LVS, antennas | clean | DRC passes in the 136 of 676 windows that the deck drew (263 markers of M6.W.2 and V7.M7.EN.1 on r5, none since the grid repair; the flow now draws the stacks in 8 rows, checked on two clips only); LVS passes (metal traced to the cell pins; no device deck for the kit); antennas not applicable (no rules in the kit) | r7 |
| structure, crossings, equivalence, SDC, exceptions | every item | pass (sign-off) | r7 |

## Status

The design is not signed off. The whole sign-off run on r7, in both modes
at SS, TT and FF, ended in SIGNOFF FAIL: 25 checks pass, routing is open on
the router's one M4 spacing at a descriptor SRAM (listed in
`signoff/pending`), and slack failed only on its pending row for the
shift-mode hold at FF, which had nothing under it: every setup and hold
check passes (worst setup +6.4 ps at SS, worst hold +2.0 ps in shift at
FF). That row was removed after the run (974e3d3), and `signoff run --only
slack` on r7 with the rows of 974e3d3 reads slack PASS (42 of 42 items).
Electrical, clocks (clock pin slew 58.8 ps at TT against 60), DRC, LVS, IR
drop, gatesim and power pass. The project's own clock report on r7 still
fails: clk_core skew, insertion delay of every tree and the crossing
arrivals at SS, and one crossing direction at FF (listed in
`signoff/pending`). r7 is r6's last repair round with the two far ring_clk
leaf buffers moved (`make clock-eco`), the route finished by single router
steps (`make route-finish`, 83 minutes from 194 violations to 1), the grid
repair, fill and GDS; it was made by the scripts of c682541, from a
database that the repair chain of 93ea663 made on r5. The flow of main
(f1's changes, and 1 um between the stacked descriptor SRAMs since
bfa4759) has been run from the floorplan through global routing (f2: no
overflow, setup +3.6 ps on the global routes; two router iterations
since) and not yet routed to the end, so no single `make signoff` from a clean checkout has produced this
result. Figures in this README come from commits up to the head of main,
on the runs that each row names.

Closed:
- The full-size RTL (NUM_QUEUES 8) passes all twelve bench runs, with
  coverage of 99.75% of lines and 99.73% of branches, 28 of 30 mutants caught
  and 20 of 20 in control logic. RTL freeze is declared below.
- The four-state reset check passes on the synthesized netlist and runs in
  CI.
- The flow runs from synthesis through the clock trees, timing repair one
  corner at a time, global and detailed routing, fill, GDS and the hand-off
  views (`make final handoff`). Every stage before the repair rounds on the
  routed database has run on the frozen RTL (r3 to r5), and the grid repair
  stage on r5's final database (r5g).
- Whole sign-off runs in both modes, at SS, TT and FF, were made on r5,
  r5g and r7. On r7 they pass size, design, bench, coverage, mutants,
  equiv, rtl, structure, crossings, goals, gatesim, power, IR drop,
  placement, grid, macros, LVS, DRC, parasitics, corners, electrical,
  clocks, sdc, constrained and exceptions; antenna, levels, faults, lock,
  frozen, rebuilt and record (written, not compared, with `--record`) are
  not applicable. `runs/signoff.csv` holds r7's figures.
- Sign-off timing on a routed result: on r7 every setup and hold check
  passes in both modes at SS, TT and FF (worst setup +6.4 ps at SS, worst
  hold +2.0 ps in shift at FF), with no slew or capacitance pin over its
  limit and clock pin slew at TT within 60 ps (58.8 ps). The repair rounds
  on the routed database (`flow/eco.tcl`), which time the wires from the
  sign-off extraction, took r5g's 6 setup and 172 hold endpoints and its 31
  slew and 7 capacitance pins to none; the far ring_clk leaf buffers, moved on the
  routed database (`make clock-eco`), took the clock pin slew from 77.6 to
  58.8 ps and the shift-mode hold at FF from -4.7 to +2.0 ps.
- A detailed route that stopped with violations can be finished in single
  router steps that keep the wires (`make route-finish`,
  `runs/r7_route_finish.rst`): on r7 it took 194 violations to 1 in 83
  minutes at 8 threads. Its first two steps visit every region (59
  minutes, as the router's own first two iterations did on e3c); the rest
  repair only where violations are, and the stage stops once they stop
  falling. The detailed routing stage can now stop after a given iteration
  (`FLOW_ROUTE_ITERATIONS`), for the route finish to take on.
- The power grid's via stacks no longer break M6.W.2 and V7.M7.EN.1 (263
  markers on r5, none on r5g and r7 in the 136 of 676 windows that the deck
  drew),
  through a repair stage on the routed database (`make grid-repair`). The
  flow now has pdngen draw each stack in 8 rows, which the deck passed on
  two clips of r5's pin database; the IR drop of that grid and a whole DRC
  run on it are open.
- The flow of 24de0c5 (MAC pins spread along the west edge, `scan_clk`
  repeated to the ring mux, scan control nets seen by the slew repair, tree
  buffers moved to far registers, 8-row via stacks) was judged at global
  routing on r5's macro placement (f1): no slew pin (11 on r4), hold at FF
  -10.4 ps (-15.1), 11 clock pins over 60 ps at TT (20), 11,195 hold
  buffers (12,492), no overflow. A clean clone of 24de0c5 ran `make` from
  synthesis to global routing in about 40 minutes at 4 threads and gave the same
  clock tree database bit for bit and the same figures.
- The project's own checks exist and were each seen to fail on a bad input:
  clock skew, insertion and crossing arrivals at SS and FF with the
  crossing report (`make clocks`), the scan shift simulation through all 16
  chains (`make scan-flush`), the divider simulation (`make dividers`), the
  floorplan, utilization and scan check, the SLVT share and the four-state
  reset check. `make signoff` runs them all with the sign-off command. On
  r7 the scan flush, dividers and SLVT share pass, and the clock check
  fails (below); the four-state check passes on the synthesized netlist
  (CI) and the floorplan check on r5's placement.

Open (the sign-off and project misses among these have their rows and
figures in `signoff/pending`):
- No single `make signoff` from a clean checkout has produced a routed,
  signed-off result: r7 came from r5's database through the repair chain,
  the clock move and the route finish, made by commits 93ea663 to c682541
  over several runs. The flow of main (f1's changes, 1 um between the
  stacked descriptor SRAMs) reaches global routing with no overflow and
  setup +3.6 ps (f2); its detailed route and repair chain have not run to
  the end. f2's detailed routing was stopped after iteration 1
  (`FLOW_ROUTE_ITERATIONS=1`, 8,259 router violations, 97 minutes), so
  that a later route finish can take it on.
- The router left 1 violation on r5 after all 64 iterations and 1 on r7
  after the route finish, the same M4 spacing between the two abutting
  descriptor SRAMs, which the sign-off routing check reports (routing
  OPEN). The macro placement now leaves 1 um between them (bfa4759),
  which the macro placement stage ran with (f2) but no detailed route has
  checked.
- Hold repair spends about 12,500 buffers (r3), and 11,195 with the MAC
  pins spread along the west edge (f1), 3,552 of them still in the channel
  between the south macro row and the west edge, beside the `south_rx`
  receive registers. On f1's tree those registers are clocked within 8 ps
  of the clk_qtr mean arrival that the input delays count from, and their
  input paths miss hold by about 25 ps at FF before repair, from the late
  derate on the unshared part of the tree, the uncertainty and the hold
  time against one input buffer (`runs/f1_pins_and_controls.rst`).
  Clocking them about 25 ps early, within the port register bound of the
  clock check, is the next step; hanging their leaf buffers one level up
  slowed the whole clk_qtr tree and was not kept. A tree that met every
  crossing limit on the tree estimate and saved 3,221 buffers (run c10 in
  `runs/c1_c8_clock_trees.rst`) overflowed global routing beside the packed
  pins, so it was not taken.
- On r7's extracted wires (as on r5) the clk_qtr flops are clocked up to
  117.9 ps after the clk_core flops at SS (82.3 ps at FF), every tree is
  over its insertion cap at SS (455.1 to 492.6 ps), and the clk_core skew
  is 98.9 ps at SS, from a local ingress skid register at 356.2 ps to the
  clock pin of reorder SRAM bank 8 at 455.1 ps. At FF every figure but the
  clk_qtr to clk_core crossings is within its limit.
  About 100 ps of the insertion lies before the divider tap and 40 ps in
  the two delay buffers behind it.
- The placed instance count is well over the planned 50,000 at the smallest
  accepted queue count, and dropping inferred clock gates added about
  16,000 cells.
- Back-to-back one-beat local frames from a single queue leave the north port
  idle about one cycle in four (100 frames in 132 clk_qtr cycles).
- Two mutants survive, both holding the queue-space gate of
  `local_ingress` open (`space_sample` stuck at 1). The gate never holds
  back an admission on its own: a queue's descriptor count never exceeds
  the reorder buffer's count of granted sections for that queue, and when
  the descriptor entries are full that count stops the same grant. With the
  gate stuck open, a section that waits for a full queue is sized early and
  let in 1 to 4 `clk_core` cycles sooner after an entry frees, which the
  specification leaves open, so no check at the ports can tell the mutants
  apart. The `symbol` run now fills queue 6 behind a held cut-through frame
  and frees its entries one at a time by window drops, and checks the
  section counts, the waiting section's beats and the accepted and
  window-drop counters at each step; it passes and both mutants still
  survive.
- Detailed routing of the block takes about 5 hours and 40 GB from global
  routes, and about 30 minutes and 40 GB for each router pass that visits
  every region, so two detailed routes cannot run side by side on this
  machine.

## RTL freeze

RTL freeze is declared at commit d372134. After freeze an RTL change needs a
reason from a report, a review or a failing test. The outline is fixed in
`flow/floorplan.tcl`: a core of 254.178 um by 254.340 um (aspect 1.001)
inside a die of 258.498 um by 258.660 um, from 12,300 um2 of cells (flops
counted at their scan size) and 23,876 um2 of macros at 56% utilization
(56.42% measured with taps, run r1).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the document and
vector checks, `signoff run --only lock,design,bench`, coverage and the
mutants, the flow through placement (not timing driven, to stay near 20
minutes), the floorplan and scan check, `signoff run --early`, the SLVT share
and the four-state reset check on the synthesized netlist.

`make signoff` rebuilds every result from a clean checkout to GDS, with the
hand-off views (`make handoff`: LEF abstract, Liberty and SPEF at SS and FF,
netlist, both SDC files and the crossing-skew report), runs the own checks
and then the whole sign-off run. Build results go to `build/`, which may be a
link to a cache folder. Detailed routing runs in two parts: the router's
own schedule for its first two iterations, which visit every region and
leave every net routed (`5_2_route_iter1`, then a pin check that redraws
any pin off its track, `5_2_route`), and, after the repair rounds, the
route finish. The repair rounds on the routed database (`make eco`) time
the wires from the sign-off command's own extraction of `5_2_route`
(`signoff run --only parasitics -D stage=5_2_route`) and leave their
changed nets with new guides; the route finish (`5_9_eco_route`) then
routes those nets and repairs the regions with violations in single
router steps that keep the wires, for at most 20 steps or until the
violations stop falling, before fill. The power grid draws each M5 to M8 via stack in 8 rows;
`make grid-repair` repairs the taller stacks of databases drawn before that
limit (runs r5g, r6 and r7), and is not part of the chain. Two more stages
serve an older or unfinished routed database and are not part of the
chain either: `make clock-eco` moves tree buffers that stand over 40 um
from their registers, as the tree stage now does, and `make route-finish`
runs the route finish on any routed stage (`ROUTE_FINISH_FROM`,
`ROUTE_FINISH_TO`, `ROUTE_FINISH_STEPS`); `make final ROUTED=NAME`
takes a stage of theirs to fill and GDS. r7's stages are `make clock-eco
CLOCK_ECO_FROM=5_8_eco_shift_typ`, `make route-finish`, `make grid-repair
GRID_FROM=5_8b_route_finish` and `make final ROUTED=5_9_grid` (the first
two ran as their rules' command lines, before the rules were added). The whole
flow needs about 45 GB of memory in detailed routing, so run nothing large
beside it.

The project needs these installed tools:

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform | synthesis, the GDS stream, and the kit's views |
| OpenROAD and OpenSTA | the project's own flow stages and clock report |
| Yosys with slang | synthesis |
| Verilator, Icarus Verilog | the testbench, the four-state reset check, the scan shift and divider simulations |
| KLayout | the GDS stream |
| Python 3 with docutils | the reference model and the document check |
| ImageMagick (`convert`) | the layout pictures |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `deodar_uls` |
| `tb/` | the top-level testbench, its stream checkers, and the benches of the own netlist checks |
| `model/` | the reference model that writes the bench vectors |
| `tests/cases/` | the generated vectors, committed with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the flow stages in Tcl |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |
