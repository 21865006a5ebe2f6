# Space gate mutant proof

The mutant run of the sign-off leaves two survivors in `local_ingress`, and
both hold its queue-space gate open. The gate is the term
`space_sample[admit_queue]` of `admit_valid`, and `space_sample` is read
nowhere else, so each survivor can be written as a new expression for
`admit_valid`:

| survivor | mutation | `admit_valid` of the mutant |
|---|---|---|
| 1 | `space_sample[admit_queue]` stuck at 1 | `request_valid` |
| 26 | `space_sample[6]` stuck at 1 | `request_valid && (space_sample[admit_queue] \|\| admit_queue == 6)` |

The expressions are in `formal/mutants/`. Run the proof with
`scripts/mutant_proof.sh` from the repository root, with `FLOW_HOME` set.
It takes about 7 minutes on 2 threads and prints `MUTANT PROOF PASS` only
when every mutant has been shown to differ both in the miter and at the
block's ports. You can give it other expression files as arguments.

## Miter

The miter (`space_gate_miter.sv`) holds one `local_ingress` at the built
count of 8 queues, with the admission handshake of `reorder_buffer` around
it. The mutant is shadowed rather than copied: its gate feeds only
`admit_valid`, and `admit_valid` reaches the rest of the unit only through
the grant. The miter therefore keeps a second admission handshake for the
mutant, and the two designs hold the same state until the grants differ.
The grants are asserted equal. A grant that differs shows at
`accepted_event` in the next cycle and moves every later step of the
section.

The proof is a bounded model check (`abc bmc3` through SymbiYosys) over
global steps of half a `clk_core` cycle. These assumptions apply:

| assumption | source |
|---|---|
| `clk_half` passes the `clk_core` edges after which `qtr_phase` is 0 or 2 | Specification, Divided clocks |
| Both resets are asserted from power-up and released together at a `clk_half` edge, and every flop starts at 0 | a legal start, narrower than the block allows |
| A local beat is held until it is taken, `tkeep` is all ones except at `tlast`, where it is contiguous from bit 0 with at least one bit set, and the payload bytes are 0 | Interface, Stream rules, and a narrowing |
| The configuration is free but constant | a narrowing |
| The grant is `size_valid && size_room && admit_valid` and one free term, `size_valid` follows `admit_valid` a cycle later until the grant, `admit_offset` is the sized start byte, and `size_room` is registered from the full count | `reorder_buffer` RTL; the free term stands for block fit, sizing, the waiting slot and aborts |
| `queue_crowded` and `room_units` are free, registered, and crowded and empty in reset | `reorder_buffer` RTL; free values add traces |
| `queue_space` falls only at the edge after a push to its queue | `descriptor_store` RTL (the owned count rises only at a push) |
| The full count rises only at the edge after a grant to its queue, at any fill level | `reorder_buffer` RTL (the held count rises only at a grant) |
| The full count stays full while `queue_space` is low | the argument of the open item; it is not proved |
| `section_done` answers only a section end that has been written | `reorder_buffer` RTL |

Narrowings and the unproved count rule only remove traces, so they cannot
create a difference. The free grant term and the free fill level add
traces, so the check also runs the symbol run of the bench on the whole
block, from reset with the real neighbours, and compares the ports of the
original and each mutant (`tb/port_trace.sv`).

## Results

| run | result |
|---|---|
| unchanged gate, 80 steps (40 `clk_core` cycles) | equal; this covers reset, two one-beat sections through parse, admission, write and push, and the wait for a freed entry |
| survivor 1 | grant differs at step 45 (`clk_core` cycle 22) |
| survivor 26 | grant differs at step 45 (`clk_core` cycle 22) |
| survivor 1, symbol run | passes; the outputs part at 73,030 ns, with every input equal up to then |
| survivor 26, symbol run | the same |
| `tests/cases/mutant_proof_equal.vh` (the gate with its terms swapped) | fails as it must: no difference in 80 steps, and equal port traces |

In the counterexample a one-beat section of queue 2 is pushed and fills
the queue, and its entry is freed again one cycle later, so `queue_space`
rises in the same cycle as the full count falls. The next section of queue
2 asks for admission in that cycle, while the registered copy of the flag
still reads low. The mutant sizes the request at once and is granted in the
next cycle. The original sizes it one cycle later and is granted one cycle
later. In the symbol run the section that waits for a full queue 6 is let
in early after a window drop, and the local port opens one `clk_half`
cycle sooner.

## What this settles

The mutants are not equal to the original. In the miter and in every
bench run they still wait for a free descriptor, held back by the full
count of the reorder buffer, and only admit sooner. That they do so in
every case rests on the count rule above, which is not proved.

The Deodar-ULS Specification, section Unit interfaces, states the gate
itself:

> `local_ingress` asks the reorder buffer to admit a section only while
> `queue_space` of its queue, as registered in the cycle before, is high.

Both mutants break that sentence, and a check of it at the internal
signals, sampled at the falling edge of `clk_core`, fails them in the
symbol run (and survivor 1 in the one_beat run too). That check reaches
inside the design, which the sign-off bench does not allow, so it is not
part of the bench.

## Rules at the ports

At the ports, the documents fix the order of events around a freed entry,
but not the cycle at which admission resumes. These are the rules that
bear on it, and both mutants obey each one:

| rule | source | why the mutants obey it |
|---|---|---|
| An accepted section waits until its queue has a free descriptor and the reorder buffer has room | Interface, Local sections | the reorder buffer's own count keeps them waiting until the entry has been freed |
| While a section waits, at most two of its beats are taken | Interface, Local sections | they take the same two beats, and the third only after admission |
| A head is dropped only once its window close has passed by `time_now`, the last valid time word | Interface, Order of north frames and Time bus | the gate acts after the drop, so the drop comes in the same cycle as in the original |
| Admission is asked only on `queue_space` as registered in the cycle before | Specification, Unit interfaces | at the ports this sentence and the stated registers give only a lower bound (below) |
| The header parse, the stream lookup and the reorder admission take a few cycles each | Specification, Pipeline | no cycle count is given |
| `local_tready` is low while the beat buffer holds four beats, among other terms, and is registered on `clk_half` | Interface, Stream rules | the mutants hold it low in the same states, only for a shorter time |

The fourth rule and the registers that the documents name give a lower
bound. The time word is registered at its `clk_qtr` edge, so the freed
entry can count in the cycle that this edge starts. The space is registered
at the next edge before the ask, and `local_tready` is registered on
`clk_half`. The third beat of a section that waited for a freed entry can
therefore be taken no sooner than 4 `clk_in` cycles after the edge that
takes the time word past the freed head's window close.

The symbol run checks that bound (`RELEASE_MIN_CYCLES` in
`tb/deodar_uls_tb.sv`) in both of its phases in which a full queue 6 is
freed by window drops while a held cut-through frame keeps every head
unpicked. Each phase also fails if fewer sections were checked than
entries were freed. The measured latencies, in `clk_in` cycles, are from
`+verilator+seed+1`, with the local port judging the room of each section
at its header:

| section | phase | original | survivors 1 and 26 |
|---|---|---|---|
| 740 | four heads close together | 14 | 14 |
| 741 | four heads close together | 44 | 44 |
| 742 | four heads close together | 74 | 74 |
| 743 | four heads close together | 104 | 104 |
| 998 | one entry freed at a time | 18 | 14 |
| 999 | one entry freed at a time | 18 | 14 |
| 1000 | one entry freed at a time | 18 | 14 |
| 1001 | one entry freed at a time | 18 | 14 |

In the first phase the four heads close together, so sections 741 to 743
also wait for the sections in front of them. Every design meets the bound
with at least 10 cycles to spare. Note that the original itself takes 14
cycles for section 740, which is also the shortest latency of the mutants,
so no single lower bound that the original always meets can fail the
mutants on these inputs. A bound that does would have to differ from case
to case, and the documents give no such rule. Only a new requirement that fixes the latency, such as the
`clk_half` edge at which `local_tready` rises after the drop, would let a
check of the ports kill them, and the two survivors therefore stay listed.

The bad-input results below were taken before the room of each section was
judged at its header, and they have not been repeated since. You can see the
check fail on two bad inputs. Copy `tb/` to a scratch
folder, apply a script from `tests/cases/` with `sed -i -f`, and run the
symbol run on the copy:

| input | applied to | result |
|---|---|---|
| `tests/cases/release_bound_late.sed` (bound of 17 cycles) | `deodar_uls_tb.sv` | BENCH FAIL: section 740 at 16 cycles and section 999 at 14 cycles |
| `tests/cases/release_closes_late.sed` (closes taken 200 ns late) | `deodar_uls_runs.svh` | BENCH FAIL: all eight sections take their third beat before the time word that frees their entry |
