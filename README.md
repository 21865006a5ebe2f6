# Deodar-ULS

Deodar-ULS is the uplink bypass-and-insert scheduler at the northbound 100GbE
fronthaul port of a radio unit in a daisy chain. It forwards the uplink frames
of the units below it (cut-through traffic) and inserts this unit's own
BFP-compressed sections into the gaps, each before its reception window at the
DU closes. The block is flat, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with 18
SRAM macros and five clocks (`clk_in`, the gated `clk_half` and `clk_qtr`,
`ring_clk` and `scan_clk`) in two modes (`func` and `shift`).

![Final layout, run rel14](runs/routed.png)

The final database of run rel14 (RTL of badd0fa, its last stages at
eae8819), drawn by `make runs/routed.png` with the cells and macros shown
and the wires and fill hidden: two macro rows on the north and south
edges, the MAC gearboxes in the west zone and the local ingress at the
east end. rel14 lays out release 1.3 without the mend of the owed walk
(Release 1.3).

## Sign-off status

**The block is not signed off.** Release 1.3's RTL is dd8c418, which adds
the mend of the owed walk (Release 1.3) to badd0fa. Its release run,
rel15, is `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` in a clean
clone of dd8c418 in the build cache. It reached its detailed route, which
this landing stopped (Status). A whole `make signoff` from synthesis takes
about seven hours at 12 threads, longer than a session, so it goes on in a
later session from the stages that the cache keeps.

The last layout that ran to the end is rel14, of badd0fa: release 1.3's
first sixteen mends, among them the serious one (an urgent head overtaken
by cut-through frames), without the mend of the owed walk. Its `make
signoff` began in a clean clone of 685c054 and was brought to 7ae154f and
then to eae8819 at stage boundaries; none of those commits changes a file
that an earlier stage reads. Its whole sign-off run read
**SIGNOFF OPEN: 26 checks pass and `size` is open** (`runs/rel14/signoff_summary.txt`).
- `clocks` passes: the clock pin slew at TT reads 46.336 ps, 0 of 14,947
  register clock pins over 60 ps. The clock leaf split copied the gate of
  `clk_half_30`, the leaf net at which `make signoff` of 685c054 stopped,
  and the check in its rule passed.
- `size` is open: the locked limits set the planned size at 50,000 cells,
  and the size check allows 1.5 times that in synthesized cells, buffers
  and ties aside. rel14 counts 81,756 (90,531 with buffers and ties)
  against 75,000. `NUM_QUEUES` 8 is the smallest accepted count and the
  design is neither padded nor cut, so the miss stands in `signoff/pending`
  as `deodar_uls:size`.
- `lock` reads not applicable, since rel14's clone stood in the build cache
  and not beside the checkout; `signoff lock` in the checkout compares the
  project's copy of the locked limits.

Every own check of rel14's `make signoff` passed (`runs/rel14/own_checks.txt`),
`make handoff-check` read 4 of 4 (`runs/rel14/handoff_check.txt`), and
`make signoff` ended with "every own check and the sign-off run passed".
`runs/signoff.csv` holds the figures
that rel14's whole sign-off run wrote (`--record`), of badd0fa's layout.
The figure at the top is rel14's final database.
Release 1.2's whole sign-off runs (rel4, rel6) read SIGNOFF PASS against
the limits locked at the time (`cells = 100,000`, a bar of 150,000).

## Release 1.3

Release 1.3 takes sixteen defects at the ports of release 1.2, and one
that the mend of the walker's waiting take brought in. All seventeen are
mended in the RTL at their cause, and each has a bench check that fails on
the RTL before its mend and passes after it, at 8 and 24 queues
(`runs/t1_port_mends.rst` for the first five,
`runs/rel8_rel9_release.rst` for the next three, `runs/b1_north_mends.rst`
for the four after them, `runs/b2_port_mends.rst` for the next four,
`runs/b3_owed_walk.rst` for the last). Where a later mend replaced an
earlier one, the table gives the present mend. The RTL of release 1.3 is
dd8c418; badd0fa holds the first sixteen mends.

The last four came with the two mends before them. Their mend makes the
local path from pick to port as short as the cut-through path, so that the
egress no longer holds cut-through beats while a section waits, and has the
idle scan walk the blocks of dropped sections soon after the drop, so that
they come back while the port stalls and no take waits for the walker
(`runs/b2_port_mends.rst`).

The last two, an urgent section waiting behind the discards of its own
queue and an expired head hiding its queue's next section, went in at
4309c0e, and 1236194 moved the walker's stop compare off the link
table read for timing (`runs/rel11_release.rst`). Their mend (stored section starts, a walker for the dropped
blocks, and drops that take no command) first added 278 um2 at synthesis
and took the floorplan check's starting utilization to 57.35%, over the
point that the fixed outline allows. Three changes that keep the function
brought it to 56.81%, under the 56.88% of ecd9b0c: one urgency register
per queue head in place of one per slot, one deadline-less-`MARGIN`
difference per queue that serves the unranked head and the slot behind a
ranked one, and take FIFO entries without reset (`runs/b1_north_mends.rst`,
section Within the outline). The first form of the mend,
`eco/drop_walker.patch`, applies to the RTL of ecd9b0c and is kept for the
record; no make target or CI step reads it. port_discard and port_hidden
are back in the sign-off's run list.

| defect | mend | bench run |
|---|---|---|
| an urgent head overtaken by cut-through frames while the command FIFO is short of room | the pick keeps cut-through frames behind an urgent winner that the tree shows | port_pick |
| `local_tready` throttled for sections that have room and a descriptor | room is judged per section at its header: its queue's count and its claim against the free blocks less the claims ahead; only a section that is not sure of its room, and those behind it, are held to two beats | port_room |
| an idle north cycle when the refill of the queue being sent lands late | the taken queue's refill has a path of its own, tried in the take cycle and waiting only for pushes; the reorder read engine's link request goes ahead of the free list's successor fetch | port_refill |
| a section waiting for admission not dropped by `rst_half_n` | a half reset withdraws the waiting ticket and counts it in `COUNT_LOCAL_RESET_DROP` | port_half_reset |
| the north back end one `clk_qtr` edge late on a core reset in `qtr_phase` 3 | the north back end's copy of the core reset loads the synchronizer's next state, and still never changes at a `clk_qtr` edge | port_reset |
| an urgent head waiting four `clk_qtr` cycles for command room behind a long frame | the command FIFO lets the oldest take leave ahead of older discards of other queues, and discards never take its last place | port_pick (the gap behind the long frame) |
| an idle north cycle where a run of one-beat cut-through frames ends and a waiting section follows | the local path from pick to port is as short as the cut-through path: a take passes the empty command FIFO and starts the read engine at its stored start, and a word passes the empty reorder output queue | port_gap |
| a head sent after a step of `time_ptp` passed its window close | the pick judges urgency from the head's key, which saw the same time as its window close | port_time_step |
| an urgent section waiting behind the discards of its own queue | each descriptor stores its section's start block and byte, the take carries them, and the read engine starts there; a walker beside the send gives the dropped blocks back | port_discard |
| an expired head hiding its queue's next section until a late drop | each queue drops its own expired head in `qtr_phase` 0 or 1 without a command; the command FIFO holds takes only | port_hidden |
| an idle north cycle behind a cut-through frame whose end comes late | as for the run of one-beat frames: a section picked with no beat left to issue still follows the frame at once | port_late_end |
| cut-through latency lengthened to 5 `clk_qtr` cycles by the hold for one-beat frames | no cut-through beat is held, also while a section waits, and the latency is 4 | port_latency |
| a cut-through frame pausing for one `clk_qtr` cycle mid-frame when a local section begins to wait | as for the run of one-beat frames: the egress holds no cut-through beat | port_pause (pauses) |
| cut-through latency of 5 `clk_qtr` cycles while a section waits | as above | port_pause (latency) |
| the third of three takes in a row behind dropped blocks waiting for the walker while the port idles | the idle scan walks a queue whose head lies behind dropped bytes up to the head's stored start; a take whose walk finds the walker and its waiting register busy starts at once and keeps its blocks, which a later take of its queue or the scan walks | port_walks, port_walk_handover |
| the blocks of dropped sections kept until the next take of their queue, so that a dropped symbol keeps the next out while the port stalls | as above: the scan walks them whether or not a take follows | port_dropped_symbol |
| a queue that owes a walk keeps the blocks of every section that it sends while its takes run back to back, so that `local_tready` falls for about 300 `clk_half` cycles | a later take of an owing queue hands the walk from the queue's stored read position up to its own start as soon as it finds the walker or the waiting register free | port_owed_walk |

The Deodar-ULS Specification (Local path, Scheduling, Unit interfaces,
Pipeline, Reorder buffer, Memories, Sizes and margins, Expired sections)
and Interface (Stream rules, Local sections, Order of north frames)
describe the design as it now is. The cut-through latency is 4 `clk_qtr`
cycles (bound 7), also while a section waits.

RTL checks of dd8c418, in CI on a clean clone (Status): the sign-off
bench passed 12 of 12 entries with port_owed_walk behind deadlines,
coverage read lines 99.40% and branches 99.34%, the mutants 28 of 30
caught with the same two space-gate survivors, and `make bench-queues`,
`make xcheck-rtl`, `make dividers-rtl` and the four-state check on the
synthesized netlist passed. port_owed_walk fails on badd0fa at 8 and 24
queues and passes on dd8c418 (`runs/b3_owed_walk.rst`).

RTL checks of badd0fa: `signoff run --only lock,design,bench,coverage`
passed (bench 17 of 17 entries with the four new runs, `cut_through_cycles`
4, port_pause 0 pauses in 12 rounds with latency 4, port_walks 0 idle
cycles for 12 expired sections, port_dropped_symbol 6 of 6 sections taken
in 2,899 cycles; coverage lines 99.40%, branches 99.34%). The two mends
each passed `make bench-queues` at 8 and 24 queues, `make xcheck-rtl` (0
of 400 cycles unknown) and `make dividers-rtl` (52 of 52) before they were
merged, and the first merge of the two caught 28 of 30 mutants with the
two space-gate survivors of release 1.2. CI on a clean clone of this
landing is given in Status.

### Earlier layouts of release 1.3

rel9 laid out the RTL of d8145c6, before the last eight mends. It is `make
signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` in a fresh clone of d8145c6
in the build cache, with an empty build folder, on 12 threads pinned to
cores 0 to 11, from 16:26 (UTC) on 2026-12-30. Stops of the session ended
it twice, and each next session ran the same `make signoff` in the same
clone, which went on from its last stage. The second repair pass's setup
round reached only +0.4 ps estimated, and the second route finish read
-2.7 ps at SS, so aa4d785 added the threshold swap; its whole sign-off run
at aa4d785 failed on one leaf net's clock slew. eab2bfb added the split of
slow clock leaf nets (`5_18_clock_leaf`, `flow/clock_leaf.tcl`) and moved
the swap behind it (`5_19_vt_swap`). The split gave two leaf nets (62.1
and 59.1 ps) a copy of their buffer each for their far 20 registers, and
its detailed route ended with no violation (2,875 s, 43.9 GB at 12
threads). The swap then took setup from -2.4 to +12.3 ps (51 cells from
LVT to SLVT), and the whole sign-off run read SIGNOFF OPEN with only size
open (Sign-off status). Two earlier release runs of 1.3 did not end: rel7
at 3564fe7 (`runs/rel7_release.rst`), and rel8 at c510c91, stopped when the
four-state check failed on its RTL (`runs/rel8_rel9_release.rst`).

![Placed database, run rel9](runs/placed.png)

The placed database (`3_place`) of rel9 at d8145c6, drawn by `make
runs/placed.png` in rel9's clone: the same floorplan as release 1.2, with
the macro rows on the north and south edges, the MAC gearboxes in the west
zone and the local ingress at the east end.

rel9's figures (the flow's own reports up to the threshold swap, then the
sign-off run's), beside rel8's at c510c91 (`runs/rel8_rel9_release.rst`,
`runs/rel9/`):

| stage | rel9 (d8145c6) | rel8 (c510c91) |
|---|---|---|
| synthesis | 34,910.8 um2 with the macros | 34,838.7 um2 |
| floorplan stage, starting utilization | 56.41% (cells 12,591 um2) | 56.30% (12,519 um2) |
| floorplan check (CI's placement) | 56.87% | 56.76% |
| placement | 94,964 cells, 14,697 flops, 10,282 taps | 94,152 cells, 14,697 flops |
| tree stage, setup after repair | +3.2 ps at SS | +10.3 ps |
| hold repair before routing, func | 1,475 cells; -45.1 ps at FF before, +3.5 ps after | 1,361 cells; -65.9, +3.9 |
| hold repair before routing, shift | 1,302 cells; -41.8 ps at FF before, +4.6 ps after | 1,261 cells; -33.0, +4.5 |
| west zone density before routing | 67.6% | 67.5% |
| global route | no overflow (20.4% usage); setup +4.4 ps at SS on estimated wires after repair | no overflow (20.3%); +3.3 ps |
| detailed route, iterations 0 and 1 | about 3,460 s at 12 threads, 41.0 GB | 3,919 s, 40.8 GB |
| first pass, on the sign-off extraction of `5_2_route` | setup -15.6 ps at SS before, +3.7 ps estimated after; hold -7.9 (func), -6.6 ps (shift) at FF before, +12.0 estimated after | setup -10.3, +5.3; hold -4.3, -0.4 |
| first route finish | 0 violations (11,209, 2,653, 42, 3, 3, 0) | stopped |
| second pass, on the sign-off extraction of the first route finish | setup -9.5 ps at SS before, +0.4 ps estimated after (short of the round's 12 ps target); hold +4.3 (func), +5.0 ps (shift) at FF before | |
| second route finish | 0 violations (2,574, 1,083, 7, 2, 2, 0), started again in the next session | |
| threshold swap (aa4d785), on the sign-off extraction of the second route finish | setup -2.7 ps at SS before, +12.9 ps after, 51 cells from LVT to SLVT | |
| final database at aa4d785 | 100,849 placed instances: 96,980 logic, 582 tree, 3,269 hold, 18 macros (`scripts/cell_counts.tcl`) | |
| whole sign-off run at aa4d785 | SIGNOFF FAIL: 25 pass, `clocks` fails (clock pin slew 62.1 ps at TT at 8 pins, limit 60), `size` open; setup +12.887 ps at SS, hold +3.882 ps at FF | |
| clock leaf split (eab2bfb), on the sign-off extraction of the second route finish | 2 leaf nets split, 18 register clock pins over 55 ps at TT before; detailed route 0 violations | |
| threshold swap after the split | setup -2.4 ps at SS before, +12.3 ps after, 51 cells | |
| whole sign-off run at eab2bfb | SIGNOFF OPEN: 26 pass, `size` open; clock pin slew 52.742 ps at TT, setup +12.344 ps at SS, hold +3.883 ps at FF; 100,851 placed instances (584 tree cells) | |

## Release 1.2

Release 1.2 takes one north beat in every `clk_qtr` cycle with
back-to-back one-beat frames, the one target that release 1.1 left open.
The next head of a popped queue is now taken four `clk_core` cycles after
the take, the length of a one-beat frame: the key stage keys the slot
behind the head in the take cycle, the egress picks once per `clk_qtr`
cycle in `qtr_phase` 2 and takes in phase 3, the take commits to the
registered pick, expired heads are dropped in phases 0 and 1, and each
queue's descriptor entries alternate between the two descriptor macros
(the Deodar-ULS Specification, section Scheduling; the Deodar-ULS Design
Review, rows R16 to R19).

**Release 1.2 read SIGNOFF PASS at commit 7e4cf79 against the limits of
that time; against the present limits it is open on size (Sign-off
status).** Its release run, rel4
(`runs/rel4_release.rst`), is `make signoff NUM_CORES=10
SIGNOFF_FLAGS=--record` in a fresh clone of 7e4cf79 beside the project's
checkout, with an empty build folder and the lock compared, on 10 threads
pinned to cores 0 to 9. Every stage from synthesis to the hand-off check
ran at that one commit, from 14:49 to 18:50 (UTC) on 2026-12-28. Its whole
sign-off run reads SIGNOFF PASS: 28 checks pass, and frozen, antenna,
rebuilt, levels, faults and record have nothing to judge (record because
`--record` wrote the figures to `runs/signoff.csv`). Every own check of
`make signoff` passes, `make handoff-check` reads 4 of 4, and `make
signoff` ends with "every own check and the sign-off run passed"
(`runs/rel4/`). To rebuild it, check out 7e4cf79 and run `make signoff
NUM_CORES=10` in a clean clone. Between 7e4cf79 and b03d8ba main changes
only the run records, the documents, this README, `runs/signoff.csv`, the
layout picture, the figures of the placed-instances row of
`signoff/pending` (a row of the project's own, which the sign-off does not
judge) and two report scripts (`scripts/pick_paths.tcl`,
`scripts/release_paths.tcl`) that no stage or check reads. b03d8ba and
7540cb2 change the repair rounds on the routed database, and with them
every stage from `5_3_eco_func_slow` on (below).

**A second release run of 1.2, rel6, reads SIGNOFF PASS at 7540cb2; its
figures are not yet recorded.** It is `make
signoff NUM_CORES=10 SIGNOFF_FLAGS=--record` in a fresh clone of 7540cb2
beside the checkout, with an empty build folder, from 20:29 (UTC) on
2026-12-28. 7540cb2 has the RTL of 7e4cf79 and changes only the repair
rounds: the second pass keeps 12 ps of setup at SS and of hold at FF
(was 5 and 6 ps), the rounds keep the wires of the clock nets of the
cells beside a changed cell, and the pin access stage lists the three
pins at which rel4's second route finish stopped (`runs/eco_trials.rst`
gives the trials behind each). Its stages up to `5_2_route` equal rel4's
(the same violation counts, 35,180 and 6,321). Its second route finish
stopped three times with DRT-1231, at three pins other than rel4's, and
the fourth try ended with no violation at 23:53. The timing of that
database on the sign-off extraction (`signoff run --only parasitics -D
stage=5_17_eco2_route`, timed by the flow's own reader, not by the
sign-off's slack check) reads setup +3.1 ps at SS (the same endpoint,
`u_egress_framer.slot[259]`; rel4 +1.2, rel3 +5.6) and hold +9.3 ps at
FF in both modes (a write-data input of bypass bank 1; rel4 +2.4, rel3
+6.5). rel6 went on to the end and read SIGNOFF PASS at 00:47 on 2026-12-29 (28
checks pass; frozen, antenna, rebuilt, levels, faults and record have
nothing to judge), with every own check passing and `make handoff-check`
4 of 4 (`runs/rel6/`). The sign-off's own slack check agrees with the
figures above: +3.138 ps setup (func, SS) and +9.329 ps hold (FF, both
modes). Its `--record` wrote the figures to its clone's
`runs/signoff.csv`, which main did not take; main's `runs/signoff.csv` and
layout picture are rel14's (Sign-off status), the table below is rel4's,
and release 1.2 is rel4 at 7e4cf79.

| target | limit | release 1.2 (rel4) | release 1.1 (rel3) | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN against the present limits (size); SIGNOFF PASS against those of the run | SIGNOFF PASS against those of the run | Sign-off status |
| synthesized cells, buffers and ties aside | at most 75,000 (1.5 times the planned 50,000) | 80,819 (miss) | not measured | run t0 on the same RTL, `signoff run --only size` |
| one-beat throughput, worst window without drops | 100% | 100.00% in each of the 8 windows | 68.97% (one queue: 100 frames in 132 cycles) | bench run one_beat in rel4's whole run; the same bench with the RTL of 0f2292b (`runs/pick_loop.rst`) |
| idle cycles where 7 sections expire between takes | at most 14 | 6 | 22 | the same |
| one-queue windows at 8 and 24 queues | 100% | pass | 100 frames in 132 cycles at both | `make bench-queues` on 49114f8 and in CI |
| north throughput, workload run | at least 100% | 100.00% | 100.00% | bench run workload |
| cut-through latency | at most 7 `clk_qtr` cycles | 4 | 4 | bench run cut_through |
| setup at SS | slack >= 0 | +1.2 ps (section aligner to egress slot); rel3's worst path +24.3 ps | +5.6 ps | whole sign-off run; `scripts/release_paths.tcl` |
| hold at FF | slack >= 0 | +2.4 ps in both modes (bypass bank 3 address); rel3's worst path +15.4 ps | +6.9 ps (func), +6.5 ps (shift) | the same |
| hold at SS and TT | slack >= 0 | +28.6 and +14.4 ps | +32.6 and +17.3 ps | whole sign-off run |
| slew, capacitance | Liberty's limits | no pin over; worst slew 302 ps (limit 320), worst load 18.39 fF | no pin over; 319 ps, 19.09 fF | whole sign-off run |
| clock pin slew | at most 60 ps at TT | 47.3 ps | 50.9 ps | whole sign-off run |
| router violations | none | 0 | 0 | route finish |
| DRC, LVS | met, clean | met, clean (metal traced to the cell pins) | the same | whole sign-off run |
| static IR drop | at most 3% per rail | VDD 1.80%, VSS 2.23% | VDD 1.86%, VSS 2.23% | whole sign-off run |
| clock skew within a domain | at most 80 ps | clk_core 57.5 / 51.7 ps (SS / FF) | 64.6 / 55.9 ps | `make clocks` |
| insertion delay | 350 ps clk_in, 420 ps divided | clk_in 313.0, clk_half 310.7, clk_qtr 318.6 ps at SS | 318.0, 313.6, 323.3 ps | `make clocks` |
| crossing arrival difference | at most 80 ps | worst 41.3 ps (clk_qtr to clk_in, SS) | 57.0 ps | `make clocks` |
| start utilization | within a point of 56% | 56.78% | 56.43% | floorplan check |
| west zone density | about 70% in any 10 um window | 66.5% before routing, 69.3% in the final database | 66.8%, 67.2% | `make density`, `scripts/check_density.tcl` |
| synthesized cells | | 89,714 in the synthesis log (the sign-off's size figure counts 89,696) | 88,193 (88,175) | synthesis log, the figures line of `runs/rel4/signoff_summary.txt` and `runs/rel3/signoff_summary.txt` |
| placed instances, final | about 50,000 | 100,425 (95,926 logic, 592 tree, 3,889 hold, 18 macros) | 98,132 | `scripts/cell_counts.tcl` |
| SLVT share | at most 35% | 0.6% of 100,407 cells | 0.6% | `make final-vt-share` |
| four-state reset, scan flush, dividers | every check | pass; 16 of 16 chains; 36 of 36 | the same | own checks |
| power | | 128.8 mW on the workload run at TT | 128.6 mW | whole sign-off run |
| mutants, coverage | the locked bars | 28 of 30 (the two space-gate survivors), lines 99.75%, branches 99.59% | 28 of 30, 99.75%, 99.73% | whole sign-off run |

What stays open on release 1.2:

| item | figure (rel4) | cause |
|---|---|---|
| size check | 80,819 synthesized cells, buffers and ties aside, against 75,000 (run t0) | the smallest accepted queue count; see Size (`signoff/pending`, `deodar_uls:size`) |
| five defects at the ports | mended in release 1.3 (3564fe7) | see Release 1.3 |
| placed instances | 100,425 in the final database (about 50,000 in the requirements) | the smallest accepted queue count gives about 89,700 synthesized cells; see Size (`signoff/pending`) |
| two surviving mutants | 28 of 30 caught (the bar is 26) | as on release 1.1 (Status) |
| worst setup and hold slack below rel3's | +1.2 ps setup, +2.4 ps hold at FF | new worst paths (the section aligner into the egress slots, and a bypass macro address input whose view is typical only); release 1.1's worst paths improved. The rounds at 7540cb2 read +3.1 ps setup and +9.3 ps hold on rel6's routed database (above), so hold is past rel3's and setup is not: the route finish takes about 9 ps back from the setup round's estimate on the path into `slot[259]`, whose last net runs 82 um (`runs/eco_trials.rst`). rel6 reads SIGNOFF PASS with these figures; its full record is not yet in `runs/` |
| DRT-1231 stops in the second route finish | rel4: 3 retries, about 49 minutes | rel4's pins are listed in `flow/route_access_pins.txt` from b03d8ba; rel6 stopped at three other pins and recovered each time |

## Release 1.1

Release 1.1 is main at 0f2292b: check out that commit and run `make
signoff NUM_CORES=10` in a clean clone to rebuild it. Its release run was
rel3 (`runs/rel3_release.rst`): `make signoff
NUM_CORES=10 SIGNOFF_FLAGS=--record` in a fresh clone of main beside the
project's checkout, with an empty build folder and the lock compared. It
ran from synthesis to the route finish of the second repair pass at
2c44c0b. The finish stage then stopped, since it listed no filler for the
implant of the SLVT clock cells (DPL-0050), so the clone was brought to
18da482 (the slew row leaves the pending list) and 7c4cdf6 (SLVT fillers),
and the same `make signoff` went on from the stages already built: make
rebuilt the finish stage and everything after it, and neither commit
changes a file that an earlier stage reads. Main after 7c4cdf6 changes only
the run records, the figures in the documents, this README and the pending
list. The figures of this
README are from rel3 unless a row names another run.

**Release 1.1 is signed off.** Its whole sign-off run (31 minutes, both
modes, SS, TT and FF, lock compared and passing) reads SIGNOFF PASS: 28
checks pass, and frozen, antenna, rebuilt, levels, faults and record have
nothing to judge (record because `--record` wrote the figures to
`runs/signoff.csv` instead of comparing them). Every own check of `make
signoff` passes: floorplan and utilization, west zone density, SLVT share,
four-state reset check, scan flush (16 of 16 chains), divider simulation
(36 of 36 checks on the final netlist), the project's clock report at SS and
FF, and the mutant proof; `make handoff-check` reads all four hand-off SDCs
with the same worst setup and hold slack as sign-off (4 of 4), and `make
signoff` ends with "every own check and the sign-off run passed"
(`runs/rel3/signoff_summary.txt`, `runs/rel3/own_checks.txt`,
`runs/rel3/handoff_check.txt`).

What stays open is below. The first two are rows of the project's own in
`signoff/pending` (the sign-off judges only rows keyed by its checks); the
mutant check passes its bar, and its two survivors are listed as a
weakness:

| row | figure (rel3) | cause |
|---|---|---|
| placed instances | 98,132 in the final database (about 50,000 in the requirements) | the smallest accepted queue count gives about 88,000 synthesized cells; see Size |
| one-beat throughput | 100 back-to-back one-beat frames of one queue in 132 `clk_qtr` cycles | the next head of a popped queue is taken at t + 5; the one candidate fix cost -91 ps at placement, lost a north cycle elsewhere and let a new mutant survive, so it was not taken |
| two surviving mutants | 28 of 30 caught (the bar is 26), control 20 of 20 | both hold the queue-space gate of `local_ingress` open; they admit one `clk_core` cycle sooner after a full queue's entry is freed (the bounded proof of `make mutant-proof`), which no port-level rule of the documents forbids; see Status |

Hand-off views, in `build/flow/handoff` after `make handoff` (the
Deodar-ULS Integration Notes say how a neighbour uses each):

| view | file |
|---|---|
| layout | `deodar_uls.gds` |
| routed netlist | `deodar_uls.v` |
| abstract | `deodar_uls.lef` |
| timing models | `deodar_uls_slow.lib`, `deodar_uls_fast.lib` |
| parasitics | `deodar_uls_slow.spef`, `deodar_uls_fast.spef` |
| constraints, port delays resolved | `deodar_uls_func_slow.sdc`, `deodar_uls_func_fast.sdc`, `deodar_uls_shift_slow.sdc`, `deodar_uls_shift_fast.sdc` |
| pin orders | `deodar_uls_west_pins.csv`, `deodar_uls_east_pins.csv` |
| crossing-skew report | `deodar_uls_crossings.rpt` (from `make clocks`) |

Release 1.0 was run rel1 (`runs/rel1_release.rst`) and was not signed off:
its whole sign-off run read SIGNOFF FAIL on hold (func -9.0 ps and shift
-23.1 ps at FF) with 8 slew pins over at SS, and its clock report failed at
SS on the clk_in and clk_qtr insertions (420.4 and 428.4 ps) and on clk_core
skew (89.0 ps). Release 1.1 closes each of those at its cause (Status).

## Targets and results

The figures of the last finished layout, run rel14 (RTL of badd0fa): its
whole sign-off run (`runs/rel14/signoff_summary.txt`, the figures in
`runs/signoff.csv`) and the own checks of its `make signoff`
(`runs/rel14/own_checks.txt`), unless the source says otherwise. rel14 does
not hold the mend of the owed walk; the bench rows are also given for the
present RTL (dd8c418, CI on a clean clone). Run rel9 (the RTL of d8145c6)
and run rel4 (release 1.2 at 7e4cf79) are given for comparison; release
1.1's figures (rel3) are in `runs/rel3_release.rst`.

| target | limit | rel14 (badd0fa) | rel9 (d8145c6) | rel4 (release 1.2) | source |
|---|---|---|---|---|---|
| setup at SS | slack >= 0 | +10.9 ps (func); shift +3,879.0 ps | +12.3 ps | +1.2 ps | whole sign-off run |
| hold at FF | slack >= 0 | +3.9 ps (func and shift) | +3.9 ps | +2.4 ps | whole sign-off run, `make handoff-check` |
| hold at SS | slack >= 0 | +31.6 ps (func and shift) | +34.8 ps (func) | not recorded here | whole sign-off run, `make handoff-check` |
| slew, capacitance | Liberty's limits | no pin over (electrical, 13 of 13; worst slew 312.8 ps against 320 at SS) | no pin over | no pin over | whole sign-off run |
| clock pin slew | at most 60 ps at TT | 46.3 ps, 0 of 14,947 register pins over | 52.7 ps | met | whole sign-off run (clocks check) |
| router violations | none | 0 | 0 | 0 | route finishes, clock leaf split |
| DRC | no rule beyond a stock block's | met | met | met | whole sign-off run |
| LVS | clean | clean (metal traced to the cell pins; the kit has no device deck) | clean | clean | whole sign-off run |
| static IR drop | at most 3% per rail | VDD 1.93%, VSS 2.23% | VDD 1.80%, VSS 2.23% | met | whole sign-off run (ir) |
| clock skew within a domain | at most 80 ps | clk_core 79.1 / 59.3, clk_half 55.5 / 45.3, clk_qtr 46.3 / 43.8, ring_clk 30.3 / 26.9 ps (SS / FF) | clk_core 55.5 / 47.5 ps | clk_core 57.5 / 51.7 ps | `make clocks` |
| insertion delay | 350 ps clk_in, 420 ps divided | clk_in 323.5 / 226.1, clk_half 326.8 / 232.4, clk_qtr 318.1 / 227.6 ps (SS / FF) | clk_in 320.9 / 225.0 ps | clk_in 313.0 / 221.9 ps | `make clocks` |
| crossing arrival difference | at most 80 ps | clk_in to clk_half 45.3, clk_in to clk_qtr -30.0, clk_half to clk_in -46.4, clk_qtr to clk_in 42.7 ps at SS; 39.9, 27.4, -39.0, -39.9 at FF | within 50.5 ps | within 41.3 ps | `make clocks` |
| hold cells | | 2,359 before routing (1,741 func, 618 shift), 3,918 in the final database | 3,269 final | 3,889 final | flow logs, `scripts/cell_counts.tcl` |
| west zone density | about 70% in any 10 um window | 66.4% | 67.6% | 66.5% | `make density` |
| north throughput, workload run | at least 100% | 100% (badd0fa and dd8c418) | 100% | 100% | bench |
| cut-through latency | at most 7 clk_qtr cycles | 4 (badd0fa and dd8c418, also while a section waits) | 5 | 4 | bench runs cut_through and port_latency |
| die area | at most 66,864 um2 | 66,863.1 um2 (core 254.178 x 254.340 um, aspect 1.001) | the same | the same | fixed at RTL freeze |
| SRAM macros | 18 | 18 | 18 | 18 | floorplan check |
| SLVT share | at most 35% | 0.6% of 101,886 cells | 0.6% | 0.6% | `make final-vt-share` |
| four-state reset check | no control output unknown | 0 of 400 cycles unknown on the synthesized netlist (dd8c418: on the RTL and on CI's synthesized netlist) | the same | the same | `make xcheck`, `make xcheck-rtl` |
| scan shift through every chain | every chain flushes | 16 of 16 chains on the final netlist | 16 of 16 | 16 of 16 | `make scan-flush` |
| divided clocks | the rules of the Deodar-ULS Specification, section div_sync | 36 of 36 on the final netlist | the same | the same | `make dividers` |
| power | | 129.7 mW on the workload run | 128.4 mW | | whole sign-off run |
| placed instances | about 50,000 | 101,904 | 100,851 | 100,425 | `scripts/cell_counts.tcl` (`placed_instances` in `signoff/pending`) |
| synthesized cells | at most 75,000, buffers and ties aside | 81,756 (90,531 with them): open | 81,212: open | 80,819 (run t0) | whole sign-off run (size; `deodar_uls:size` in `signoff/pending`) |
| structure, crossings, equivalence, RTL, gatesim, power, SDC, exceptions, constrained, corners, parasitics, grid, macros, placement, routing, clocks, bench, coverage, mutants, design, goals | every item | pass | pass | pass | whole sign-off run |

## Size

The requirements estimate about 50,000 placed instances, and the locked
limits take 50,000 as the planned size. The sign-off's size check allows
1.5 times that, 75,000 synthesized cells with buffers and ties aside. The
smallest accepted queue count (`NUM_QUEUES` 8) gives about 89,700
synthesized cells, about 3,000 for each queue (80,819 without buffers and
ties, run t0), and about 92,000 placed cells before the trees and hold
repair, so the size check fails (`deodar_uls:size` in `signoff/pending`).
The design is neither padded nor cut to reach the estimate. Release 1.3's
RTL of badd0fa (rel14) counts 81,756 synthesized cells without buffers and
ties (90,531 with them) and 101,904 placed instances in the final database
(97,373 logic, 595 tree, 3,918 hold, 18 macros); dd8c418 synthesizes to
34,838.6 um2 with the macros (run rel15), against 34,918.1 um2 for badd0fa.
The RTL of d8145c6 (rel9 at eab2bfb) counts 81,212 synthesized cells without
buffers and ties (90,663 with them, the sign-off's size check) and 100,851
placed instances in the final database (96,980 logic, 584 tree, 3,269
hold, 18 macros; 94,964 cells at placement). The RTL of 4309c0e
synthesizes to 89,953 cells with 14,957 flops (34,851.3 um2 with the
macros, against 90,681 cells, 14,697 flops and 34,913.2 um2 for ecd9b0c),
and 1236194 to 34,806.7 um2 (run e12); their sign-off size figure comes
with a release run. The table gives release
1.1's counts (rel3); release 1.2's pick loop adds about 1,500 cells, and
rel4 counts 89,714 synthesized, 93,896 placed before the trees and 100,425
placed instances in the final database (95,926 logic, 592 tree, 3,889
hold, 18 macros). `scripts/cell_counts.tcl` counts each kind apart:

| | cells | source |
|---|---|---|
| requirements' estimate | about 50,000 placed instances | |
| planned size | about 88,000 synthesized, about 92,000 placed before the trees | the plan, from the first synthesis at `NUM_QUEUES` 8 |
| synthesized | 88,193 (the sign-off's size figure counts 88,175) | rel3's synthesis log, the figures line of `runs/rel3/signoff_summary.txt` |
| placed before the trees | 92,384 (with the 18 macros) | rel3, `3_place` |
| after the trees and hold repair | 97,228 (590 tree cells, 2,628 hold cells) | rel3, `4_cts` |
| final, logic | 94,275 | rel3, `final` |
| final, clock trees | 594 (tree buffers, clock gates and the SRAM taps) | rel3, `final` |
| final, hold cells | 3,245 (2,628 before routing) | rel3, `final` and `4_cts` |
| final, placed instances | 98,132 | rel3, `final` |

## Status

The block is not signed off. Release 1.3's present RTL (dd8c418) mends all
seventeen of its port defects and passes its RTL checks (Release 1.3). The
last finished layout, rel14, is of badd0fa, release 1.3 without the mend of
the owed walk; its whole `make signoff` read SIGNOFF OPEN with only the size check open, and every own check passed (Sign-off
status). Run rel4, the release run of 1.2, read SIGNOFF PASS against the
limits of its time, and every own check passed; so did run rel3 for
release 1.1.

rel14 is `make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record` in a clean
clone of 685c054 in the build cache, on cores 0 to 11 from 15:09 (UTC) on
2027-01-01 (`runs/rel14_release.rst`, `runs/rel14/`). Its stages up to the
first repair rounds' `5_7_eco_func_typ` are those of 685c054, those up to
the second route finish of 7ae154f, and the clock leaf split and after of
eae8819, which changes only the README and runs/.

| stage | rel14 |
|---|---|
| synthesis | 34,918.1 um2 with the macros |
| floorplan stage, starting utilization | 56.45% |
| tree stage, setup repair | -266.2 ps at SS before, -21.3 ps after on 44 endpoints (`u_register_file.event_count[31]`) |
| hold repair before routing | func 1,741 cells, +3.0 ps at FF after; shift 618 cells, +4.8 ps after |
| global route | no overflow (21.29% usage); setup -54.2 ps before and -11.8 ps after the repair, on 2 endpoints |
| detailed route, iterations 0 and 1 | 6,588 violations left, 4,440 s at 12 threads, 41.4 GB |
| first pass, on the sign-off extraction of `5_2_route` | setup -14.8 ps at SS before, +5.6 ps estimated after |
| first route finish | 0 violations (17,100, 5,704, 57, 2, 1, 1, 0), 4,604 s |
| second pass, on the sign-off extraction of the first route finish | setup +2.6 ps at SS before, +7.8 ps estimated after; hold +6.6 (func), -3.9 ps (shift) at FF before, +12.0 ps estimated after |
| second route finish | 0 violations (4,287, 1,717, 23, 0), no DRT-1231 stop, 4,131 s |
| clock leaf split, on the sign-off extraction of the second route finish | 17 register clock pins over 55 ps at TT, all on `clk_half_30` (up to 61.5 ps), a gate-driven leaf net; the gate copied for the far 20 registers, 5 nets to route again; detailed route to 0 violations in 3,473 s (43.1 GB); the check in the stage's rule passed |
| threshold swap | setup +1.9 ps at SS before, +10.9 ps after, 62 cells swapped |
| own checks | all passed (`runs/rel14/own_checks.txt`); clk_core skew 79.1 ps at SS against 80 |
| whole sign-off run | SIGNOFF OPEN: 26 checks pass and `size` is open |

The clock leaf split copies a leaf net's driver, a tree buffer or a
divided clock's gate, and the check after it compares the clocks at the
sinks of each copy with those of the kept half (Building and testing).
On rel14's databases with their routing left out (`scripts/clock_leaf_trial.tcl`):
- trial l1 (`5_1_global_route`, no extraction, limit 15 ps): 351 nets
  split, 55 of them driven by gates; the check passes 351 of 351, and
  fails 55 with every copy renamed outside the constraints' pattern, whose
  registers are then reached by clk_in. The stage of 685c054 stops on the
  same input at the first gate-driven net (`clk_qtr_27`);
- trial l2 (`5_2_route`, its sign-off extraction at TT): no pin over 55
  ps; at 40 ps, 17 nets split, 4 of them gates (`clk_half_30` worst at
  53.7 ps), and the check passes 17 of 17;
- trial l3 (`5_17_eco2_route`, its sign-off extraction at TT, the input
  of rel14's own split): 17 register clock pins over 55 ps, all on
  `clk_half_30` (up to 61.5 ps, over sign-off's 60), whose gate is copied
  for the far 20 registers; the check passes, and fails with the copy
  renamed.

rel14's own clock leaf split made the same copy, and the check in the stage's rule passed on its routed database.

rel15 is the same `make signoff` in a clean clone of dd8c418, from 00:03 on
2027-01-02. It reached global route with no overflow (21.21% usage) and
-11.7 ps of setup after the repair, against rel14's -11.8 ps, at 34,838.6
um2 of synthesis and 56.33% starting utilization. Its processes were held
at the start of the detailed route while rel14's whole sign-off run used
the memory, and the landing stopped it in that detailed route
(`runs/rel14_release.rst`, section rel15).

Open:
- The layout of release 1.3's present RTL (dd8c418): rel15 stopped in its detailed route, so its setup, hold, clock slew, DRC, LVS, IR drop, clock, scan flush, divider and equivalence figures are not known. A later session runs the same `make signoff` in the same clone if the build cache survives (make goes on from `5_1_global_route`), or in a new clean clone from synthesis. Until then the hand-off views of the last finished layout (rel14) carry the defect of the owed walk, which is not serious.
- rel14 is not a run at one commit: its stages were built at 685c054, 7ae154f and eae8819, whose differences touch no file that an earlier stage reads.
- clk_core skew on rel14 is 79.1 ps at SS against its 80 ps limit (rel9 55.5 ps); the cause of its earliest pin (`u_reorder_buffer.access_row[7]`, 244.3 ps) was not traced.
- Two kinds of path that did not change in the RTL came out about 50 ps
  worse in rel11 than in rel9: the section aligner's entries from the
  clock generator's `half_enable` (whose clock arrives about 167 ps after
  the capture's) and the register file's event counters through a chain
  of 15 OR3 gates from `event_seen` (clock about 85 ps after the
  capture's); not traced further (`runs/rel11_release.rst`).
- The size check and the placed instance count (Size).
- The two surviving mutants (below).
- The threshold swap is the only step that met setup on rel9 and rel14:
  the second repair pass's setup round reached +0.4 ps estimated on rel9,
  short of its 12 ps target, because it could buffer none of the nets on
  the worst paths (RSZ-0075), and rel14's clock leaf split left +1.9 ps
  at SS before the swap took it to +10.9 ps.
- The detailed route takes about twice rel4's time (4,440 s on 12 threads
  in rel14, about 3,460 s in rel9, 1,980 s on 10 in rel4); the cause was
  not looked into. The clock leaf split's own detailed route of 5 nets took
  3,473 s and 43.1 GB in rel14.
- The weaknesses of the bench listed below.

Closed since rel1, each at its cause:
- Clock insertion and skew. The tree cells are SLVT (84c042a), and the
  clock nets between tree cells (trunk, level nets, SRAM tap nets) route on
  M6 and M7 (154db6d), whose wires have about 60% of the resistance of M4
  and M5 at the default width. On the extracted final database clk_in
  lands at 318.0 ps (rel1 420.4), clk_qtr at 323.3 ps (428.4) and clk_core
  skew is 64.6 ps (89.0) at SS. A first try with the same nets at double
  width met the limits after detailed routing but breaks the width table
  and rectangle rules of M4 to M7, and left 294 markers after its route
  finish (run rel2, `runs/rel2_clock_routing.rst`); it was dropped.
- Hold in both modes. The repair rounds read the extraction before the
  constraints (b77d75e), so shift mode takes the same reference for its
  port delays as sign-off and the rounds now see the ring and local input
  ports (rel1's rounds read -0.2 ps where sign-off read -23.1 ps). With the
  balanced tree the rounds on the routed database need 617 hold cells
  (rel1: 3,031), and the second pass's route finish, which rel1 never
  completed, lands at +6.9 ps (func) and +6.5 ps (shift) at FF.
- Slew at SS. The second repair pass keeps 10% under the limits on the
  first route finish's own extraction and repaired its one pin; its route
  finish leaves none (worst 319 ps against 320).
- The route finish stops at a pin without an access point (DRT-1231). The
  stage now takes the wires off around the named pin and routes again, at
  most four times (e224c1f). rel3's second route finish stopped once, at
  `u_reorder_buffer.output_above[392]`, and went on by itself to no
  violation.
- West zone density: 66.8% before routing and 67.2% on the final database
  (rel1 70.1%), with the fewer hold cells.
- Fill beside SLVT cells: the finish stage lists the SLVT fillers
  (7c4cdf6).

Items of earlier releases, as they stood then:
- Worst slack on release 1.2: setup +1.2 ps at SS (rel3 +5.6) into
  `u_egress_framer.slot[259]`, and hold +2.4 ps at FF (rel3 +6.5), both
  met; rel6 read +3.1 and +9.3 ps with the clock wires kept in the repair
  rounds (`runs/eco_trials.rst`). rel9 reads +12.9 and +3.9 ps on release
  1.3 after the threshold swap.
- Route finish stops at pins without access points (DRT-1231): rel4's
  second route finish stopped at three pins, now listed in
  `flow/route_access_pins.txt` (b03d8ba); rel6's stopped at three other
  pins and recovered each time. rel9's two route finishes did not stop.
- One-beat throughput, open on release 1.1 and closed in release 1.2
  (rel4, `runs/pick_loop.rst`).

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
  assumptions. The symbol run also checks the one port-level rule of the
  documents that bears on the freed entry, a lower bound of 4 `clk_in`
  cycles from the time word that frees it to the waiting section's third
  beat. The design takes 14 to 174 cycles and both mutants 14 to 172, so
  they still survive (28 of 30 caught); only a requirement that fixes the
  latency would let a port check kill them.
- The tree was routed with its tree estimate (345.9 ps at the latest
  clk_in sink) 11 ps over the 335 ps at which a tree is to be routed, on
  the strength of the global-route estimate with the M6 and M7 nets
  (335.6 ps) and of run rel2m6's routed figures; the extracted final
  database meets every limit.
- The worst slew on the final database is 319 ps against 320 ps at SS, the
  nearest sign-off figure to its limit.

Weaknesses of release 1.3's checks, found by reasoning or while the bench
runs were written, and not yet answered by a test:
- The bench entries that begin with symbol and one_beat fail at 24 queues
  (8 errors each), on badd0fa and on the RTL of f03c188 alike; the cause
  was not traced. The sign-off bench runs at 8 queues, and `make
  bench-queues` checks only the one-queue windows at 8 and 24; the runs
  behind them (port_walk_handover, port_pause) pass alone at 24 queues.
- No run reaches the direct hand-over of a walk to an idle walker on the
  present RTL, since the idle scan always walks first; port_walk_handover
  reaches the waiting register and the kept blocks (`runs/b2_port_mends.rst`).
- port_owed_walk reaches the owing state in one of its six rounds at 8
  queues and two at 24; the others pass on the RTL before the mend too.
  It turns off the bench's north and order checks for its own sections,
  judging them at the local port and by the counters, and it does not
  check after its rounds that every block has come back. No run has a
  take of an owing queue hand its walk to the waiting register while the
  walker walks the same queue (`runs/b3_owed_walk.rst`).
- No run has a scan walk refused only because a take of the queue is in
  the command FIFO while the walker is free; with that check removed,
  every run still passes. A later head expiring while an earlier take of
  its queue waits in the command FIFO is not built as a run.
- The argument that a walk at the drop never gives back a block before
  every read of it has finished, and loses none, rests on the
  Specification (Reorder buffer) and on a shadow model of the block states
  that was bound into the bench outside the repository; the bench checks
  only that every block is free at the end of its runs.
- The refill of a taken queue relies on descriptor pushes coming at most
  two cycles in a row. That bound is derived, not proved; the Deodar-ULS
  Specification says that a third push in a row would cost that queue one
  pick.
- port_room and port_half_reset turn off the bench's north and stream
  checks for their own traffic.
- The bench does not mark, between the fall of `rst_in_n` and the port's
  closing beat, the cut-through frames that a core reset drops; port_reset
  marks them itself.
- A section that first shows in the last cycle of a run of cut-through
  frames can still leave one idle cycle; no run tests it.
- The long random runs did not catch the late drop of an expired head on
  the RTL before its mend; only port_hidden shows it.
- The order check takes an expired head as dropped 48 `clk_in` cycles
  after its window close or after it surely shows, and judges no pick
  against that queue until then, while the RTL drops it in the next
  `clk_core` cycle with `qtr_phase` 0 or 1 after its key shows it expired.
  A pick in that time that passes over the section behind the expired head
  is not caught by the order check; port_hidden checks the one case of an
  urgent section behind a long frame.
- The rule that only a ranked head is popped, on which the one urgency
  difference per queue rests, is argued in the comments of `queue_head`
  and was checked by a bounded equivalence run outside the repository
  (`runs/b1_north_mends.rst`); no check in the repository asserts it.
- The pick judges urgency and window close on `time_now` as it stood three
  `clk_core` cycles before (the Deodar-ULS Interface, Order of north
  frames). A head that is already urgent at its key and whose window close
  passes in those three cycles, by a step of the time or by the time
  itself, can still be picked. port_time_step covers only steps that take a
  waiting, not yet urgent head past its window close, always behind
  cut-through frames, forward only.
- port_gap uses one-beat frames only, with `north_tx_tready` always high,
  and checks the change from cut-through to local traffic, not the change
  back. The bench's idle count starts a section 64 `clk_in` cycles after it
  is queued and a cut-through frame 28 cycles after its first beat, so a
  gap inside those times is not counted. port_pick checks only the one
  boundary behind the long frame.
- port_refill, port_gap and port_time_step run only behind the run before
  them in their bench entry, whose vector memories they use.
- The bound of one `clk_half` cycle for which `local_tready` falls while
  the writer waits for the admission of a section is derived from the
  pipeline and is not checked by the bench. A probe outside the repository
  saw it reached, and never passed, in sure sections that follow none and
  in sure sections that follow another.

## RTL freeze

RTL freeze is declared at commit d372134. After freeze an RTL change needs a
reason from a report, a review or a failing test. The clock generator was
changed after freeze (ca8f6af), because run g1's clock report failed at SS
on every insertion and on the `clk_in` to `clk_qtr` crossings (100.4 ps),
and the hold repair of those crossings put about 11,300 buffers into the
design. The Deodar-ULS Design Review gives the revision's findings (R12 to
R15) and the tests or runs that cover each. The pick loop of the
scheduler, the descriptor store and the egress was changed after freeze for
release 1.2 (702b6f5 to 4b5cf26), because back-to-back one-beat frames of
one queue filled only 100 of 132 north cycles on release 1.1 (its one-beat
row of `signoff/pending`, and the bench run one_beat at 68.97%); the review
rows R16 to R19 give the revision's findings and what covers each. The
outline did not change. The mends of sixteen defects at the ports, each
found by a bench run that fails on the RTL before it, are one RTL change
after freeze for release 1.3 (3564fe7 for the first five, c510c91 for the
next three, d8145c6 for the reset term that the four-state check asked
for, ecd9b0c, 4309c0e and 1236194 for the next four, badd0fa for the last
four), in the fixed outline, to be laid out once (Release 1.3). The first form of
the first five, `eco/port_mends.patch`, applies to 35cf0f1 and is kept for
the record only; no make target or CI step reads it, and the layout of
release 1.3 is a new run from synthesis. The outline is fixed in
`flow/floorplan.tcl`: a core of 254.178 um by 254.340 um (aspect 1.001)
inside a die of 258.498 um by 258.660 um, from 12,300 um2 of cells (flops
counted at their scan size) and 23,876 um2 of macros at 56% utilization
(56.42% measured with taps, run r1). The locked limits hold the die at
most 66,864 um2.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the document
and vector checks, the route finish retry test, `signoff run --only lock,design,bench`,
coverage, the mutants, the divider simulation and the four-state reset check on the RTL
beside the flow through placement (not timing driven) and the four-state
reset check on the synthesized netlist, then the floorplan and scan check,
`signoff run --early` and the SLVT share on the placed database, within 10
threads. Each step writes its log to `build/ci/STEP.log` and prints a line
when it passes or fails, and the run ends with a table of the steps, the
log of each failed step and a non-zero exit if any step failed or was not
run. `make bench-queues` (the one-queue one-beat windows at 8 and 24
queues, each on its own build) runs after the RTL checks. A clean clone of
dd8c418 passed all 15 steps in 27 min 20 s on three cores (12 to 14), with
an empty home folder, beside rel14's own checks and rel15's `make signoff`
on cores 0 to 11.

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
changed nets, and the nets of the cells beside them except their clock
nets, with new guides; the route finish (`5_9_eco_route`) then
routes those nets and repairs the regions with violations in single
router steps that keep the wires, for at most 20 steps or until the
violations stop falling. A second pass of the same rounds
(`5_10_eco2_func_slow` to `5_15_eco2_shift_typ`) times the sign-off
extraction of `5_9_eco_route` and repairs what the route finish left
(the setup round at SS keeps 12 ps of slack and 10% under the slew and
capacitance limits, the hold rounds at FF 12 ps, since the route finish
after them took about 4 to 5 ps back on run rel4), and its own route finish (`5_17_eco2_route`)
routes the nets that it changed. The clock leaf split
(`5_18_clock_leaf`, `flow/clock_leaf.tcl`) then reads the sign-off
extraction of `5_17_eco2_route` at TT and gives every leaf net with a
register clock pin over 55 ps (sign-off's limit is 60 ps at TT) a copy of
its driver on the same input nets for the half of its registers further
from the driver, and routes the changed nets again. The driver is a tree
buffer or a divided clock's gate at a leaf; a gate's copy takes the gate's
clock, enable and test enable, and its name begins with the gate's name,
which is how the constraints find the gates that give clk_half and
clk_qtr. Any other driver stops the stage. A check in a session of its own
(`scripts/clock_leaf_check.tcl`) then reads the written database with the
functional constraints and fails the stage, removing the database, unless
the registers moved to each copy are clocked as those that stayed.
`scripts/clock_leaf_trial.tcl` runs the split with its routing left out,
for a look at what it would do on any routed stage; no make target reads
it. Last before fill, the
threshold swap (`5_19_vt_swap`, `flow/vt_swap.tcl`) times the sign-off
extraction of `5_18_clock_leaf` at SS and swaps the cells on the functional paths under
10 ps of setup from LVT to the SLVT cell of the same outline and pins
(checked for each swap), so that no wire moves and that extraction stays
the one sign-off reads; it lists the swapped cells in
`build/flow/reports/vt_swap.txt` and writes a database that meets the
margin unchanged. Ahead of the second route finish,
`5_16_pin_access` takes the wires off the nets around each pin listed in
`flow/route_access_pins.txt`, at which a route finish stopped with no
access point (DRT-1231), so that they are routed again. Both route
finishes run through `flow/route_finish.sh`: when the router stops with
DRT-1231, it adds the named pin to the stage's own list
(`build/flow/results/STAGE_access_pins.txt`), takes the wires off around
the listed pins from the stage's input and runs the route finish again, at
most four times, and fails on any other error or on a pin met twice
(`make route-finish-test` tries it with a stand-in router, in CI). The power grid draws each M5 to M8 via stack in 8 rows;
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
