# Deodar-ULS

Deodar-ULS is the uplink bypass-and-insert scheduler at the northbound 100GbE
fronthaul port of a radio unit in a daisy chain. It forwards the uplink frames
of the units below it (cut-through traffic) and inserts this unit's own
BFP-compressed sections into the gaps, each before its reception window at the
DU closes. The block is flat, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 18
SRAM macros and five clocks (`clk_in`, the gated `clk_half` and `clk_qtr`,
`ring_clk` and `scan_clk`) in two modes (`func` and `shift`).

![Final layout, run h1](runs/routed.png)

The final database of run h1, drawn by `make runs/routed.png` with the
cells and macros shown and the wires and fill hidden: two macro rows on the
north and south edges, the MAC gearboxes in the west zone and the local
ingress at the east end. The route finish left no router violation.

## Targets and results

The design is not signed off. Run h1 (`runs/h1_gated_clocks.rst`) is the
first full pass of the revised clock generator, in which `clk_half` and
`clk_qtr` are gated copies of the core clock on one tree. It is `make
signoff` at 10 threads in a clone of main at 5dea0bb, seeded with the stage
databases up to the scan swap from a build of the same files. Bench figures
are from `signoff run --only lock,design,bench` on the RTL of ca8f6af, and
run g1 (`runs/g1_clean_pass.rst`, the previous clock generator) is given
for comparison. Figures in this README come from the commits up to the head
of main, on the runs that each row names.

| target | limit | h1 | g1 | source |
|---|---|---|---|---|
| setup at SS | slack >= 0 | +6.4 ps in func; shift +3,864 ps | +6.7 ps | whole sign-off run |
| hold at FF | slack >= 0 | -0.9 ps at 1 of 31,871 endpoints (func), -1.8 ps at 2 of 31,979 (shift) | -5.8 ps at 2 endpoints | whole sign-off run |
| hold at SS and TT | slack >= 0 | +29.9 / +14.5 ps (func), +28.8 / +14.5 ps (shift) | met | whole sign-off run |
| slew, capacitance | Liberty's limits | 8 pins over the 320 ps slew limit at SS (worst 374.5 ps), 1 pin at 24.67 fF against 23.04 | none over | whole sign-off run |
| clock pin slew | at most 60 ps at TT | met (sign-off clocks check) | 75.6 ps at 3 pins | whole sign-off run |
| router violations | none | 0 | 336 | route finish |
| DRC | no rule beyond a stock block's | met | 39 markers in 10 rules | whole sign-off run |
| LVS | clean | clean (metal traced to the cell pins; the kit has no device deck) | 28 shorts | whole sign-off run |
| static IR drop | at most 3% per rail | VDD 1.80%, VSS 2.23% | the same | whole sign-off run |
| clock skew within a domain | at most 80 ps | clk_core 112.1 / 91.8, clk_half 55.9 / 42.5, clk_qtr 83.8 / 70.4, ring_clk 47.5 / 40.0 ps (SS / FF) | clk_core 82.6 / 74.4 | `make clocks` on the extracted final database |
| insertion delay | 350 ps clk_in, 420 ps divided | clk_in 427.9 / 299.6, clk_half 402.1 / 273.6, clk_qtr 434.5 / 306.4 ps (SS / FF); 396.4, 403.5 and 411.3 ps at SS on the tree estimate | 455.4, 468.8, 494.6 at SS | `make clocks` |
| crossing arrival difference | at most 80 ps | worst 42.5 (clk_in to clk_half), 37.9 (clk_in to clk_qtr), 44.2 (clk_half to clk_in), 116.7 (clk_qtr to clk_in, at bypass SRAM banks 2 and 3) ps at SS; 33.0, 28.2, 38.5, 96.8 at FF; no path between clk_half and clk_qtr | 100.4 and 97.8 at SS | `make clocks` |
| hold cells | | 2,376 before routing (1,251 func, 1,125 shift), 4,378 in the final database | 11,318 before routing | flow logs, `scripts/cell_counts.tcl` |
| west zone density | about 70% in any 10 um window | 66.9% before routing, 74.7% in the final database | 94.8% | `make density` and `scripts/check_density.tcl` |
| north throughput, workload run | at least 100% | 100.00% | | bench run workload |
| cut-through latency | at most 7 clk_qtr cycles | 4 | | bench run cut_through |
| die area | at most 66,864 um2 | 66,863.1 um2 (core 254.178 x 254.340 um, aspect 1.001) | the same | fixed at RTL freeze |
| SRAM macros | 18 | 18 | 18 | floorplan check |
| SLVT share | at most 35% | 0% of 99,193 cells | 0% | `make final-vt-share` |
| four-state reset check | no control output unknown | 0 of 400 cycles unknown on the RTL and the synthesized netlist | the same | `make xcheck`, CI |
| scan shift through every chain | every chain flushes | 16 of 16 chains on the final netlist | 16 of 16 | `make scan-flush` |
| divided clocks | the rules of the Deodar-ULS Specification, section div_sync | 52 of 52 checks on the RTL, 36 of 36 on the final netlist | | `make dividers-rtl`, `make dividers` |
| structure, crossings, equivalence, RTL, gatesim, power, SDC, exceptions, constrained, corners, parasitics, grid, macros, placement, bench, coverage, mutants | every item | pass | pass | whole sign-off run |

## Size

The requirements estimate about 50,000 placed instances. The smallest
accepted queue count (`NUM_QUEUES` 8) gives about 88,000 synthesized cells,
about 3,000 for each queue, and about 92,000 placed cells before the trees
and hold repair, which the plan takes as the planned size. The design is
neither padded nor cut to reach the estimate. `scripts/cell_counts.tcl`
counts each kind apart:

| | cells | source |
|---|---|---|
| requirements' estimate | about 50,000 placed instances | |
| planned size | about 88,000 synthesized, about 92,000 placed before the trees | the plan, from the first synthesis at `NUM_QUEUES` 8 |
| synthesized | 88,193 | h1's synthesis |
| placed before the trees | 92,384 (with the 18 macros) | h1, `3_place` |
| final, logic | 94,221 | h1, `final` |
| final, clock trees | 594 (tree buffers, clock gates and the SRAM taps) | h1, `final` |
| final, hold cells | 4,378 | h1, `final` |
| final, placed instances | 99,211 | h1, `final` |

## Status

Run h1 reads SIGNOFF FAIL in its whole sign-off run (43 minutes, both
modes, SS, TT and FF). 21 checks pass. Slack is open (hold at FF misses by
0.9 and 1.8 ps at three endpoints), electrical fails (8 slew pins and one
capacitance pin over, written to the pending list after the run), and
routing, drc, lvs and clocks failed only on the pending rows of run g1,
whose misses are gone. `signoff run --only drc,lvs,clocks,slack,electrical`
on h1 with the new rows reads drc, lvs and clocks PASS and slack and
electrical OPEN, with every failing item on its row (routing, whose only
failing item was g1's row, was not run again). The
project's clock report fails at SS on clk_core skew, on two insertions and
on the clk_qtr to clk_in crossings at two bypass SRAMs, and at FF on
clk_core skew and that crossing. Each miss has its row and figure in
`signoff/pending`.

Closed in this pass:
- The divided clocks are gated copies of the core clock on one tree
  (the Deodar-ULS Specification, sections Divided clocks, div_sync and
  Bring-up). The crossings among the three related clocks dropped from
  100.4 ps (g1) to at most 44.2 ps at SS except at two bypass SRAMs, and
  hold repair before routing from 11,318 to 2,376 cells.
- The west-edge hotspot is gone: the densest 10 um window of the west
  zone is 66.9% after hold repair (g1: 94.8%), the route finish left no
  router violation (g1: 336), and DRC and LVS pass (g1: 39 markers, 28
  shorts).
- Clock pin slew at TT passes (g1: 75.6 ps at 3 pins).
- The scan chains are ordered by leaf buffer after the trees (review R15):
  the shift round of hold repair before routing added 1,125 cells, where g1
  spent 4,976, and the scan flush passes on all 16 chains.
- The bring-up sequence (review R13) is followed by every bench, the
  four-state check and the divider simulation, which deposits each counter
  state. The reset hold after an out-of-phase `div_sync` (review R14) has
  its bench run (reset_hold) and passes.
- The hand-off (`make handoff`) builds the GDS, netlist, LEF, Liberty and
  SPEF at SS and FF, resolved SDCs for each mode and corner and the two pin
  orders; `make handoff-check` reads the SDCs in a plain timing session.
- CI runs its steps side by side in 8 to 9 minutes (14 minutes before).

Open (the sign-off and project misses among these have their rows and
figures in `signoff/pending`):
- Hold at FF: -0.9 ps at a bypass record table scan input (func) and
  -1.8 ps at `south_rx_tdata[329]` (shift), after the route finish that
  followed the hold rounds (+12.0 ps with new wires estimated). A repair
  round on the final database, scripted like the others, and a route
  finish of its nets are the next step.
- Electrical: 8 pins over the 320 ps slew limit at SS (worst 374.5 ps)
  and one pin at 24.67 fF against 23.04, on nets that the repair rounds
  left; the same round fixes them.
- The clock trees on the extracted database: clk_core skew 112.1 ps at SS,
  because the tree stage moved the taps of bypass SRAM banks 2 and 3 up
  the tree until they landed 50 to 110 ps before the registers (the stage
  moves a tap up while it is late, but never back down), and the routed
  core tree landing about 30 ps later than its estimate. The same SRAMs
  give the clk_qtr to clk_in crossing of 116.7 ps. Insertion is 427.9 ps
  on clk_in and 434.5 ps on clk_qtr at SS. On the tree estimate the
  latest `clk_in` sink was at 396.4 ps against the 335 ps at which a tree
  is to be routed. The tree stage now moves a tap back down one level
  when moving it up left its SRAM over 20 ps early (ee4e9cd); on h1's
  placement that takes bypass banks 2 and 3 from 46 and 43 ps early to 11
  and 13 ps late on the tree estimate, and it has not been routed. Nine
  candidate trees from 398 to 444 ps were built
  (`runs/h1_gated_clocks.rst`), and none came near it, since the port,
  the trunk and the mux take 122 ps and four BUFx24 levels 35 to 48 ps
  each. The tree was routed with this miss listed.
- The west zone is 74.7% full in its densest window on the final
  database, after the hold rounds on the routed database added 2,002
  cells there and elsewhere.
- The placed instance count (99,211) is about twice the requirements'
  estimate; the Size section gives the planned and measured counts.
- Back-to-back one-beat local frames from a single queue leave the north
  port idle about one cycle in four (100 frames in 132 clk_qtr cycles). The
  next head of a popped queue reaches the tree output at t + 4 and is
  taken at t + 5 (the Deodar-ULS Specification, section Scheduling). A
  candidate that keys the slot behind the head reached one beat per cycle
  once the queue drains from its own descriptors, but cost -91 ps at the
  tree's group stage at placement, still lost a north cycle whenever a
  descriptor push meets the refill read, and let a new mutant survive, so
  it was not taken.
- Two mutants survive, both holding the queue-space gate of
  `local_ingress` open. A bounded proof (`make mutant-proof`, 80 steps of
  half a `clk_core` cycle, SymbiYosys with abc bmc3) on `local_ingress`
  with the reorder buffer's admission handshake finds that both are
  granted one `clk_core` cycle earlier than the design once a full
  queue's entry is freed, and the bench's symbol run sees `local_tready`
  rise 2 ns sooner at the ports. They are therefore not equivalent. The
  proof assumes that the reorder buffer's count stays full while
  `queue_space` is low, which is not proved. The admission rule is stated
  in the Deodar-ULS Specification, section Unit interfaces, but a check of
  it has to reach inside the design, which the sign-off bench does not
  allow, so no bench check kills them. `formal/README.md` lists the
  assumptions.
- h1 is not a run from a clean clone beside the project's checkout: it was
  seeded up to the scan swap, and its lock check read N/A. The nets of its
  routed database were renamed once by hand-run script (the run record
  gives it), since the flow of that commit gave 188 nets the names of
  their buffers; the flow now names them apart.
- Release 1.0 has not been made: it follows the run that closes.

## RTL freeze

RTL freeze is declared at commit d372134. After freeze an RTL change needs a
reason from a report, a review or a failing test. The clock generator was
changed after freeze (ca8f6af), because run g1's clock report failed at SS
on every insertion and on the `clk_in` to `clk_qtr` crossings (100.4 ps),
and the hold repair of those crossings put about 11,300 buffers into the
design. The Deodar-ULS Design Review gives the revision's findings (R12 to
R15) and the tests or runs that cover each. The outline is fixed in
`flow/floorplan.tcl`: a core of 254.178 um by 254.340 um (aspect 1.001)
inside a die of 258.498 um by 258.660 um, from 12,300 um2 of cells (flops
counted at their scan size) and 23,876 um2 of macros at 56% utilization
(56.42% measured with taps, run r1). The locked limits hold the die at
most 66,864 um2.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the document
and vector checks, `signoff run --only lock,design,bench`, coverage, the
mutants, the divider simulation and the four-state reset check on the RTL
beside the flow through placement (not timing driven) and the four-state
reset check on the synthesized netlist, then the floorplan and scan check,
`signoff run --early` and the SLVT share on the placed database, within 10
threads. Each step writes its log to `build/ci/STEP.log` and prints a line
when it passes or fails, and the run ends with a table of the steps, the
log of each failed step and a non-zero exit if any step failed or was not
run. A clean clone of f165958 passed in 6 min 55 s on this machine with
nothing else running, and one of 9929be4 in 8 min 13 s beside a route
finish at 10 threads; the sequential CI of 66aa614 took 14 min 05 s on the
same machine.

`make signoff` rebuilds every result from a clean checkout to GDS, with the
hand-off views in `build/flow/handoff` (`make handoff`: GDS, routed netlist,
LEF abstract, Liberty and SPEF at SS and FF, the SDC of each mode and corner
with every port delay resolved to numbers, and the west and east pin
orders; `make clocks` adds the crossing-skew report), runs the own checks,
then the whole sign-off run, and then `make handoff-check`, which reads each
hand-off SDC in a plain timing session with only the hand-off netlist,
Liberty and SPEF and compares its worst setup and hold slack with the
sign-off run's. The Deodar-ULS Integration Notes say how a neighbour uses
each view. Build results go to `build/`, which may be a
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
violations stop falling. A second pass of the same rounds
(`5_10_eco2_func_slow` to `5_15_eco2_shift_typ`) times the sign-off
extraction of `5_9_eco_route` and repairs what the route finish left
(the setup round keeps 10% under the slew and capacitance limits, the
hold rounds at FF 6 ps), and its own route finish (`5_17_eco2_route`)
routes the nets that it changed, before fill. Ahead of that route finish,
`5_16_pin_access` takes the wires off the nets around each pin listed in
`flow/route_access_pins.txt`, at which a route finish stopped with no
access point (DRT-1231), so that they are routed again. The power grid draws each M5 to M8 via stack in 8 rows;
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
| SymbiYosys with yosys-abc | the bounded proof on the two surviving mutants (`make mutant-proof`) |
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
