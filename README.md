# Deodar-ULS

Deodar-ULS is the uplink bypass-and-insert scheduler at the northbound 100GbE
fronthaul port of a radio unit in a daisy chain. It forwards the uplink frames
of the units below it (cut-through traffic) and inserts this unit's own
BFP-compressed sections into the gaps, each before its reception window at the
DU closes. The block is flat, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 18
SRAM macros and five clocks (`clk_in`, the on-block `clk_half` and `clk_qtr`,
`ring_clk` and `scan_clk`) in two modes (`func` and `shift`).

![Placed layout, run p4](runs/placed.png)

The placed design of run p4 (commit 6139c25): two macro rows on the north
and south edges, the MAC gearboxes in the west zone and the local ingress at
the east end.

## Targets and results

Figures are from commit 6139c25: the bench runs through `signoff run --only
lock,design,bench` and run p4 of the flow, which stops after placement. Timing
there uses estimated parasitics and ideal clocks, so it is a placement figure,
not a sign-off one.

| target | limit | measured | source |
|---|---|---|---|
| clk_in setup at SS | slack >= 0 | +35.1 ps at placement | run p4 |
| clk_half, clk_qtr, ring_clk setup at SS | slack >= 0 | +146.1, +301.3, +294.0 ps at placement | run p4 |
| hold at SS and FF | slack >= 0 | -6.0 ps at FF before the clock tree (52 endpoints) | run p4 |
| north throughput, workload run | at least 100% | 100.00% | bench run workload |
| cut-through latency | at most 7 clk_qtr cycles | 4 | bench run cut_through |
| starting utilization | 56% | 56.44% (57.36% placed) | run p4 floorplan check |
| outline aspect | 1.0 to 1.3 | 1.000 (248.6 x 248.7 um core) | run p4 |
| SRAM macros | 18 | 18 | run p4 floorplan check |
| placed instances | about 50,000 | 70,976 at NUM_QUEUES 8 | run p4 |
| SLVT share | at most 35% | 0% (no repair stage yet) | CI placement |
| clock skew, insertion, crossing arrivals | 80 ps, 350 and 420 ps, 80 ps | not measured, no clock tree yet | |
| static IR drop | at most 3% per rail | not measured | |
| routing on M1 to M7, power on M8 and M9 | | grid on M1, M2, M5, M6, M8, M9 is built; signals not routed yet | |
| DRC, LVS, antennas | clean | not run | |


## Status

The design is not signed off: no whole `signoff run` has been made.

Closed:
- The full-size RTL (NUM_QUEUES 8) passes all twelve bench runs, with coverage
  over 90% of lines and branches and the mutant bars met.
- The constraints for both modes, and the flow through placement with the
  project's own floorplan, macro, pin, grid, scan-swap and placement stages.
- Placed setup timing at SS meets every clock (run p4), well inside the 5%
  bound that the trial netlist had to reach.
- CI runs the document and vector checks, the bench, coverage and mutants,
  the flow through placement (not timing driven, to stay near 20 minutes),
  the floorplan and scan check, `signoff run --early` and the SLVT share.

Open, each listed in `signoff/pending` where it has a figure:
- Clock trees, routing, GDS, the whole sign-off in both modes, and the
  project's skew, insertion, crossing-arrival, scan-flush and IR scripts.
- The four-state reset check (`make xcheck`) fails on the synthesized
  netlist: `north_tx_tvalid` is unknown after reset. It stays out of CI until
  the cause is fixed.
- The placed instance count is about 40% over the planned 50,000 at the
  smallest accepted queue count.
- Back-to-back one-beat local frames from a single queue leave the north port
  idle about one cycle in four (100 frames in 132 clk_qtr cycles), because a
  taken queue's next head needs more than four clk_in cycles to be picked.
- Six mutants survive in the last mutant run (queue descriptor-space checks,
  a queue head slot pointer, the free list and the descriptor read path),
  and each still needs a better test.
- RTL freeze is not declared, so the outline is not fixed yet.


## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the document and
vector checks, `signoff run --only lock,design,bench` and the mutants, the
flow through global placement, the floorplan and scan check on the placed
design, and `signoff run --early` on it.

`make signoff` rebuilds every result from a clean checkout and runs the
sign-off command with the project's own scripts. The flow ends at placement
for now, so that run cannot pass yet. Build results go to `build/`, which may
be a link to a cache folder.

The project needs these installed tools:

| tool | use |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform | synthesis, and the kit's views |
| OpenROAD and OpenSTA | the project's own flow stages |
| Yosys with slang | synthesis |
| Verilator, Icarus Verilog | the testbench, the four-state reset check |
| Python 3 with docutils | the reference model and the document check |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `deodar_uls` |
| `tb/` | the top-level testbench and its stream checkers |
| `model/` | the reference model that writes the bench vectors |
| `tests/cases/` | the generated vectors, committed with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the flow stages in Tcl |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records, layout pictures and report excerpts |
