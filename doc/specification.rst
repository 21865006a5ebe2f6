=========================
Deodar-ULS Specification
=========================

Deodar-ULS is the uplink scheduler at the northbound 100GbE fronthaul port of
a radio unit in a daisy chain. It forwards the uplink frames that arrive from
the unit below it (cut-through traffic) and inserts the unit's own local
sections, such as SRS, into the gaps, so that each section leaves before its
reception window at the DU closes. The block is flat, in ASAP7 at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C), with about 69,000 placed cells and 18
SRAM macros. Its top module is ``deodar_uls``.

This document describes how the block works inside and how its sizes were
chosen. What you see at the ports and registers is given in the Deodar-ULS
Interface, and what the chip must provide is given in the Deodar-ULS
Integration Notes.

Design and data flow
====================

Three paths meet at the north port. The cut-through path takes 512-bit frames
from the south MAC at 250 MHz, checks their Ethernet and eCPRI headers on the
first beat, and streams them through a bypass FIFO to the north MAC. The local
path takes compressed sections from the compression engine over a 256-bit
stream at 500 MHz, writes their payload into a banked reorder buffer and
their descriptors into per-queue lists, and hands them to the framer when the
scheduler picks them. The control path carries register accesses from the
register ring into the register file, which holds the addresses, the stream
table and the counters.

The core datapath carries one 128-bit word per ``clk_core`` cycle, which is
exactly the rate of one 512-bit beat per ``clk_qtr`` cycle and of one 256-bit
beat per ``clk_half`` cycle. The MAC and local front ends therefore gear down
to 128 bits on the way in, and the egress framer gears up to 512 bits on the
way out.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 12 20 48

   * - Unit
     - Cluster
     - Clocks
     - Function
   * - ``south_ingress``
     - PATH
     - ``clk_qtr``, ``clk_core``
     - Input register, header check on the first beat
   * - ``bypass_buffer``
     - PATH
     - ``clk_core``
     - Cut-through FIFO in four banks written one word per phase, frame
       accept or drop, frame records
   * - ``egress_framer``
     - PATH
     - ``clk_core``, ``clk_qtr``
     - Pick, merge, gear-up 128 to 512, with ``section_aligner`` (Ethernet
       and eCPRI headers, payload rotation) and ``north_output_register``
   * - ``local_ingress``
     - LOCAL
     - ``clk_half``, ``clk_core``
     - Beat buffer and gear-down 256 to 128 (``local_beat_buffer``), header
       parse, eAxC lookup, deadline add, byte rotation
   * - ``reorder_buffer``
     - LOCAL
     - ``clk_core``
     - Twelve payload banks, admission, write skid, read path, release of
       dropped blocks, with ``block_free_list`` (links and free list)
   * - ``deadline_scheduler``
     - LOCAL
     - ``clk_core``, ``clk_qtr``
     - Time bus register, expiry drops, with ``descriptor_store``,
       ``queue_head``, ``urgency_ranking_tree`` and ``command_fifo``
   * - ``register_file``
     - CONTROL
     - ``clk_core``
     - Configuration registers, status, counters
   * - ``ring_node``
     - CONTROL
     - ``clk_ring``
     - Ring flits, forwarding, one access at a time
   * - ``clock_generator``
     - CONTROL
     - ``clk_in``
     - Phase counter, divided clock gates, ``div_sync`` restart and reset hold, scan bypass muxes

SRAMs, clock gates, clock muxes and synchronizers are reached only through
the wrappers ``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``clock_mux``,
``bit_synchronizer`` and ``reset_synchronizer``. The queue count is the
parameter ``NUM_QUEUES`` (8 to 24, built at 8), and ``QUEUE_BITS`` is its
base-2 logarithm rounded up. Throughput does not depend on it.

Cut-through path
----------------

``south_ingress`` registers each beat, checks the header on the first beat,
and splits the beat into four words, one for each bypass bank. The frame is
accepted or dropped before its word 0 is written, and the accept rule
reserves room for a whole maximum frame, so an accepted frame is never cut by
overflow. ``egress_framer`` reads the frame
word by word, gears the words up to a beat and offers it on ``north_tx``. An
error that the south MAC reports at ``tlast`` is passed on as the north
``tuser``, because the frame is already on its way.

Local path
----------

``local_ingress`` parses the local header on the first beat, finds the queue
whose stream entry matches the eAxC, and computes the window close and the
length. The payload is rotated to the byte at which the queue's write pointer
stands and written into the reorder buffer one word per ``clk_core`` cycle. At
the end of the section, a descriptor is pushed onto the queue's list in
``deadline_scheduler``.

When the egress takes a head, the scheduler passes a take command to the
reorder buffer, whose read engine streams the section's words in order. The
framer builds the 22-byte header, rotates the payload behind it and gears it
up to the north beat. An expired head is dropped from its queue without a
command. The next take of that queue starts at the section start stored in
its descriptor, and the blocks of the dropped sections are given back beside
the read soon after the drop, whether or not a take of the queue follows.

Scheduling
----------

Each queue is a FIFO, because the sections of one stream arrive in
window-close order. The scheduler keeps the head of every queue and the
descriptor behind it in two registered slots (``queue_head``). The ranking
tree (``urgency_ranking_tree``) has three register stages: the key of each
head, the best head of each group of ceil(sqrt(``NUM_QUEUES``)) queues, and
the winner. The key, smallest first, is the invalid bit, the not-urgent bit
and the time left to the window close (deadline less ``time_now``). Equal keys
go to the lower queue number. The urgent flag is computed with the key and
carried through the tree, and the pick takes it from there, so urgency and
the window close are judged on the same ``time_now``, the one of the cycle
in which the head was keyed, three ``clk_core`` cycles before the pick. A
step of the time therefore never shows a head as urgent at a pick before
the tree has unranked it for its passed window close. Each queue's key is registered in ``queue_head``, so the tree sees a
head one cycle after it is loaded. The order that results at the north port is given in the Deodar-ULS
Interface, section Order of north frames.

A take or a drop pops a queue's head. The key stage keys the head in every
cycle, and in the cycle of a take it keys the descriptor in the slot behind
instead, so the key register holds the next head's key at the edge that pops
the queue. The take selects the slot's deadline ahead of the compares, and
the select comes from a one-hot register of the pick. The not-urgent bit of
the slot behind is the sign of ``time_now`` less the slot's urgency time, its
stored deadline less the stream's ``MARGIN`` as it stands in that cycle,
formed beside the head's urgency compare and selected after it, because the
urgency time is fixed only when a section becomes the head (the Deodar-ULS
Interface, section Order of north frames). The loop from a take to
the next take of the same queue then closes in four ``clk_core`` cycles,
which is the length of a one-beat frame at the north port.

.. list-table:: Pick loop, after a take at cycle t
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - t
     - The take pops the picked queue, its key register takes the key of the
       slot behind, and the refill of the freed slot is requested
   * - t + 1
     - The key of the next head is registered, and the group stage ranks it
   * - t + 2
     - The group winner is registered, and the final stage ranks it
   * - t + 3
     - The tree output shows the next head, and the egress picks it
       (``qtr_phase`` 2)
   * - t + 4
     - The take (``qtr_phase`` 3)

The egress picks once per ``clk_qtr`` cycle, in the cycle with ``qtr_phase``
2, and takes in the next cycle. A take commits to the registered pick
whatever the tree shows in its cycle. It pops the picked queue, and the
command is built from the picked queue and length and the start stored in
the head slot. The tree still holds the
taken head at its group and winner stages in cycles t + 1 and t + 2, but no
pick is made in those cycles. At the next pick the winner has been ranked
from keys registered after the take, so no section is picked twice and no
stage needs a mask.

Every head is also compared with its window close in every cycle. Each queue
drops its own expired head in a cycle with ``qtr_phase`` 0 or 1, whatever the
other queues, the command FIFO and the read engine do, so several queues can
drop in one cycle. A head is dropped in phase 0 when its key register shows
it expired, and in phase 1 only when the key register showed it expired in
phase 0 as well, because the pick in phase 2 ranks the keys registered two
cycles before it. The winner shown at the pick is therefore never a head that
is being dropped, and a take in phase 3 never meets a drop. A drop clears the
queue's key for one cycle, and the next head is keyed as the head in the
cycle after.

A drop gives no command. The queue keeps a flag that bytes were dropped ahead
of its next head, and the next take of the queue carries the flag to the
reorder buffer and clears it. The scheduler also tells the reorder buffer
which queues dropped, a cycle later, for its count of held sections. Every
drop is counted as ``COUNT_WINDOW_DROP``. Drops of several queues in one
cycle go into a backlog counter, which sends the register file one event
pulse a cycle until it is empty.

Takes wait in a five-entry FIFO in the order of the picks. A take that finds
the FIFO empty is offered to the reorder buffer in its own cycle, and it is
written into the FIFO only if the read engine cannot start it then. A head is
shown at the tree output only while its take fits, so the take that follows a
pick always fits. While the FIFO is full, an urgent winner still keeps
cut-through frames from the pick, and the egress picks nothing until a place
is free.

The descriptor macros (``descriptor_store``) write a push in the cycle after
``desc_push_valid`` and make one prefetch read per cycle. A push always has
its macro. The refill of a taken queue is granted in the take cycle on a
path of its own, whatever the other queues request, and it is read in that
cycle unless a push writes its macro, in which case it waits. Because every
section takes a local beat of its own, pushes come in at most two cycles in
a row, so the refill is read by t + 2 and its macro output fills the slot
behind by t + 3, before the next take at t + 4. The bound on pushes is
derived, not proved; a third push in a row would delay the slot by a cycle
and cost that queue one pick, with no loss or reordering. The other reads
go to the lowest queue that has a stored entry and a free head slot, in
cycles with no refill and no write on their macro. A drop frees its slot in its own cycle, and its refill
is read in this way. Each queue holds its head's urgency time in one
register, so the key stage of a head only compares with the time. The
register follows the head's deadline less ``MARGIN`` until the head is
ranked and then holds, and a pop loads it with the urgency time of the slot
behind, from that slot's deadline and ``MARGIN`` as they stand in the pop
cycle. A slot that fills after the take
that needs it is ranked through the head's own key two cycles after its fill,
and its queue then misses one pick.

Unit interfaces
---------------

The pick interface runs from ``deadline_scheduler`` to ``egress_framer`` in
the ``clk_core`` domain.

.. list-table:: Pick interface
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - Direction
     - Meaning
   * - ``head_valid``
     - out
     - A ranked head is shown and the take FIFO has room for its take
   * - ``head_urgent``
     - out
     - The head had reached its urgency time in the tree
   * - ``head_queue[QUEUE_BITS-1:0]``
     - out
     - Queue of the head
   * - ``head_length[12:0]``
     - out
     - Length L of the U-plane bytes
   * - ``head_error``
     - out
     - The section is bad
   * - ``head_take``
     - in
     - One-cycle pulse in the cycle after a local pick, pops the picked queue
   * - ``take_queue[QUEUE_BITS-1:0]``
     - in
     - With ``head_take``, the queue of the pick
   * - ``take_length[12:0]``
     - in
     - With ``head_take``, the length of the picked head

The ``head_*`` signals may change in any cycle. The two-way choice between
the head, by ``head_urgent``, and a ready cut-through frame forms the pick, which is made only in the cycle with
``qtr_phase`` 2 and is registered with the head's queue and length. A local
pick raises ``head_take`` in the next cycle, with ``take_queue`` and
``take_length`` from the pick register, whatever the tree shows then.

A cut-through frame is not picked while the tree shows an urgent winner,
whether ``head_valid`` is high or low. The egress takes a nonzero
``head_length`` as the sign of a winner, because the tree zeroes the fields
when it shows none and every queued section has at least one byte.

The reorder read stream runs from ``reorder_buffer`` to ``egress_framer``,
with valid and ready per 128-bit word.

.. list-table:: Reorder read stream
   :header-rows: 1
   :widths: 28 12 60

   * - Signal
     - Direction
     - Meaning
   * - ``rob_word_valid``
     - out
     - A word is offered, and it is held until taken
   * - ``rob_word_data[127:0]``
     - out
     - Byte j of the word is ``data[8j+7:8j]``
   * - ``rob_word_first``
     - out
     - First word of a section
   * - ``rob_word_offset[3:0]``
     - out
     - With ``rob_word_first``, the byte of the section's first U-plane byte
   * - ``rob_word_last``
     - out
     - Last word of a section
   * - ``rob_word_ready``
     - in
     - The egress takes the word, and may be lowered at any time

Sections come out in ``head_take`` order, each as ceil((offset + L) / 16)
words. Bytes outside the section in its first and last word are don't-care.
When the read engine is idle, the first word of a section is offered 3
``clk_core`` cycles after its ``head_take``, whatever the section before it
left, because every take starts at its stored start and needs no link. The
following words come one per cycle while ``rob_word_ready`` is high. When the
next command is already waiting, the read engine starts its section in the
cycle after the last word of the previous one. Up to four words are queued at
the output, because ``rob_word_ready`` may fall at any time. A word read while
that queue is empty is offered in the cycle of its read data.

The scheduler gives one command per take, in the order of the takes, on
``cmd_valid``, ``cmd_queue``, ``cmd_length``, ``cmd_start_block``,
``cmd_start_byte``, ``cmd_skip`` and ``cmd_ready``. The read engine raises
``cmd_ready`` while it is idle or issues the last word of its section, so a
command is taken in the cycle in which its section starts. The start is the
block and byte of the section's first U-plane byte, from its descriptor, and
``cmd_skip`` is the flag that sections of the queue were dropped since its
last take. ``dropped[NUM_QUEUES-1:0]`` marks the queues that dropped a head,
one cycle after the drop. For the idle scan, the scheduler shows for each
queue whether it has a head (``head_present``), its flag (``head_skipped``)
and the head's stored start (``head_start_block`` and ``head_start_byte``).
The reorder buffer names the queue that its scan checks on ``scan_queue``,
and ``scan_taking`` tells it in the same cycle whether a take of that queue
waits in the command FIFO or leaves the egress. The reorder buffer gives
the start of each section that it has written with ``section_done`` (``section_start_block`` and
``section_start_byte``). ``local_ingress`` pushes each descriptor at the end of
its section on ``desc_push_valid``, ``desc_push_queue``,
``desc_push_deadline``, ``desc_push_length``, ``desc_push_bad``,
``desc_push_start_block`` and ``desc_push_start_byte``, and a push is always
taken in its cycle. ``queue_space`` tells ``local_ingress`` which queues can take one more
descriptor. ``local_ingress`` asks the reorder buffer to admit a section
only while ``queue_space`` of its queue, as registered in the cycle before,
is high. Events reach the register file as one-cycle ``clk_core`` pulses
on ``event_pulse``, indexed by the ``COUNT_*`` constants of ``deodar_pkg``.
The pulses are registered beside the counters, so a counter sees an event
one cycle after it happens.

Pipeline
========

Steps on the cut-through path are counted in ``clk_core`` edges after the
``clk_qtr`` edge at which ``south_rx`` transfers the first beat of a frame
(edge 0). The latency is measured between the two port handshakes.

.. list-table:: Cut-through pipeline
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edge
   * - Input register takes beat 0 and its header check result
     - 0
   * - Frame accepted, word 0 written to bypass bank 0
     - 1
   * - Words 1 to 3 written to banks 1 to 3
     - 2 to 4
   * - Frame picked into the egress queue
     - 3
   * - Beat 0 becomes readable, then issued
     - 5, 6
   * - Words 0 to 3 read from banks 0 to 3
     - 7 to 10
   * - Gear-up slots hold all four words
     - 11
   * - Output register presents beat 0
     - 12
   * - North MAC takes beat 0
     - 16

Bank k is written in ``qtr_phase`` k and read in phase k + 2 or later, so a
write and a read never meet on one bank. A beat becomes readable at the
phase-0 edge after its write, which makes the bypass FIFO a beat-level
cut-through. A ``clk_core`` register that feeds a ``clk_qtr`` register must
be stable in the cycle with ``qtr_phase`` 3, and a ``clk_qtr`` register is
read by ``clk_core`` in a phase chosen for each crossing. Because the output
moves only on ``clk_qtr`` edges, the first ``clk_core`` stage added to this
path costs a whole ``clk_qtr`` cycle. The budget is derived in Sizes and
margins.

The local path is store-and-forward. ``local_ingress`` holds up to four
256-bit beats in a five-entry store on ``clk_half`` and moves them into two
beat slots on ``clk_core``, from which they are read out as words. The fifth
entry is kept for the marker that a half reset writes to cut an open
section. The store's write pointer has no reset of its own, because a half
reset alone keeps the stored beats. While the core is in reset as well, the
store is empty and the pointer restarts at zero, which also defines it from
power-up. The half domain reads the core reset through a copy that changes
only at the end of cycles with an even ``qtr_phase``, and the core side takes
the cleared pointer before it reads the store again. The header parse, the
stream lookup and the reorder admission take a few cycles each, while the
first beat waits.

Each beat's eAxC ID is matched against the stream table as the beat is
stored, and the lowest matching stream is kept with the beat. A section is
accepted, queued and judged for room on the match of its first beat, so a
``STREAM_EAXC`` write takes effect from the first beat stored after it.

Because admission comes later than the third beat of a section at full rate,
the header walk judges each header in the cycle in which it parses it. A
section is sure of its room when its queue holds at most D - 4 sections in
the reorder buffer's count, which leaves a descriptor for it behind the
three tickets that can wait ahead of it, and when its claim fits in the
free blocks, less those granted, less the claims of the accepted sections
that are not yet granted. Claims and room count units of 64 bytes: a
section of L bytes claims ceil((L + 191) / 64) units, which cover the new
192-byte blocks of L bytes at any start byte, and a free block is three
units. From a section
that is not sure, and from every section behind it, at most two beats are
held in the store and the slots until that section is granted. A header
that is parsed in the cycle after another is not judged sure, because the
claim of the first is then a cycle old. The descriptor is pushed once the reorder buffer has committed the
last word, and the new head reaches the ranking tree a few cycles later.

A sure section is taken while it waits for admission, and the wait is held
in the beat buffer. Count ``clk_core`` cycles from the ``clk_half`` edge
that takes the first beat of the section, so that beat k is taken at the
end of cycle 2k. The header is parsed in cycle 1, and its ticket requests
admission in cycle 3. The reorder buffer sizes the request in cycle 4 and
grants it in that cycle when start + L is at most 576 bytes, where start
is the queue's write position in its block, or 192 for a queue without a
part-filled block. A longer section needs three division steps and is
granted in cycle 7. A writer that is free starts the section in the next
cycle, cycle 5 or 8. When the section starts above byte 8 of a reorder
word, the first output word holds bytes of the first input word only, so
the first beat takes two cycles instead of one. The writer then takes one
beat every two cycles, which is the port's rate.

The store holds four beats and the slots hold two, but the store's ready
term counts from a copy of the read pointer that is taken once per
``clk_half`` cycle, and it allows for the beat that the registered ready
can still take. The port therefore runs at full rate only while the first
beat leaves the slots by the end of cycle 8, when the fifth beat is taken,
so that the buffer holds at most four beats in any cycle. A first beat that
leaves in cycle 9 or 10 holds ``local_tready`` low for one ``clk_half``
cycle, and every two cycles later add one more. In a section that follows
none, the first beat leaves by the end of cycle 9, and ``local_tready``
falls for one ``clk_half`` cycle only when the section is granted in cycle
7 and starts above byte 8 of a word.

A section that follows another starts once the writer has finished the
section before. The writer writes at most two words for each beat of that
section, one per cycle, so it finishes it no later, counted from the first
beat of the next section, than it started it, counted from its own first
beat. It therefore starts a section that follows another by cycle 8 as
well, and ``local_tready`` falls for up to one ``clk_half`` cycle in every
sure section. The other waits in the ready terms of the Deodar-ULS
Interface, such as padding or a reorder write that waits, add to this, also
when they occur in the section before.

The egress keeps a queue of up to three picked frames and makes the next pick
while at most two beats of earlier frames remain to be issued. This hides
the reorder read latency behind the frame in progress. Up to three issued
beats wait in the read stages, the gear-up slots and the output register,
so up to five beats of earlier frames remain to be sent at the port when the
next frame is picked.
``section_aligner`` holds up to six words from the reorder read stream, so
the read engine can finish a section early and hide its idle cycles before
the next one.

A cut-through frame becomes ready for the pick in the cycle with
``qtr_phase`` 2 after its first beat is written, which is the cycle in which
the egress picks. A frame that finds no earlier frame waiting is therefore
picked at edge 3, and its latency is 4 ``clk_qtr`` cycles against the bound
of 7. A cut-through beat is issued as soon as it is readable, also while a
local section waits.

A local section reaches the port in the same number of cycles as a
cut-through frame picked in the same cycle. Steps are counted in ``clk_core``
cycles from the pick (cycle 0, ``qtr_phase`` 2), for a section picked when the
read engine is idle.

.. list-table:: Local pipeline
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycle
   * - Take, which passes the empty command FIFO and starts the read engine
     - 1
   * - First word issued from the stored start
     - 2
   * - Bank read, and the entry issued in the framer (``qtr_phase`` 1)
     - 3
   * - Read data passes the empty output queue into the aligner
     - 4
   * - First word in the aligner's entry 0, header word loaded
       (``qtr_phase`` 3)
     - 5
   * - Second word in entry 0, first payload word taken into the gear-up
       slots (``qtr_phase`` 0)
     - 6

A section whose first byte lies at byte 7 to 15 of its first word takes that
word into the aligner's window when the header word is loaded, and it needs
the second word in the next cycle. Both come in time, so a section that is
picked with no beat of an earlier frame left to issue follows that frame with
no idle cycle. This is the case behind the last of a run of one-beat
cut-through frames, and behind a frame whose end arrives only with its last
beat, whose length becomes known just as that beat is issued.

Memories
========

.. list-table:: Memory groups
   :header-rows: 1
   :widths: 20 22 10 48

   * - Group
     - Macro
     - Count
     - Organisation
   * - Bypass FIFO
     - ``fakeram_256x128``
     - 4
     - Word k of each beat in bank k, one beat per row
   * - Reorder buffer
     - ``fakeram_256x128``
     - 12
     - Block r is row r of every bank, word k of a block in bank k
   * - Descriptors
     - ``fakeram_256x64``
     - 2
     - One descriptor per row

Every macro is single-ported. Read data appears after the clock edge that
samples ``chip_enable`` high with ``write_enable`` low and is undefined in
every other cycle. The macros have no byte enables, so a partial word is
merged in registers before it is written. They have one Liberty view at
typical, so their timing carries a 10% derate, and every figure that rests on
it is an estimate.

Bypass FIFO
-----------

A frame always starts at word 0 of a beat, and beats are stored at
consecutive rows. When a frame ends, a frame record takes its last row, the
index of its last byte and its ``tuser``, and the framer uses the record to
finish the frame. The record count is given in the Deodar-ULS Interface,
section Bypass traffic.

Reorder buffer
--------------

The buffer holds 256 blocks of 192 bytes. Each queue owns one chain of
blocks, and its sections are packed back to back at byte level, so a section
can start at any byte of a block. Blocks come from a free list, and the links
stand in a 256-entry register table. A block goes back to the free list once
the queue's read has passed its last byte and the queue's write has left it,
so a block that holds bytes of two sections stays until both are
finished. A queue whose read has caught up with its write, and that neither
engine is using, gives its last block back, so an idle buffer holds no
blocks.

The writer rotates each word to the byte at which it lands, and writes and
reads move from bank to bank at one word per cycle. When a write would meet
the read on one bank, the read wins and the write waits one cycle in a
one-word skid register, with ``local_tready`` low for that cycle. A meet can
recur only after either side pauses or moves to another chain, so the local
port loses at most one cycle for each such event.

Every take starts at the section start that its descriptor stores, which is
never the end of a block, so the read engine starts without a link or a
fetch. Each queue's read position (its head block and byte) is still stored
where its last take stopped, for the walker, the idle scan and the drain, and
the read engine reads it in the take's cycle. When the last take of the queue
stopped on the last byte of a block and the new section starts in the next
block, the read engine gives the old block back one cycle after the take, in
a cycle in which its own run cannot leave a block.

A section dropped at its window close is never read. The blocks that the
dropped sections leave, from the queue's read position up to but not
including the block in which the next section starts, are given back by a
walker beside the send. The walker reads the link of each block on the table
port in cycles that neither the send nor the free list's fetch needs, and
gives one block back per ``clk_core`` cycle in which the send releases none.
It does not compare a link with the walk's stop in the cycle of its read,
which comes last out of the link table. It finds the stop a cycle later from
its own registers, still asks for the port in that cycle and gives nothing
back, so a walk ends one cycle after its last block.

The idle scan looks at one queue per ``clk_core`` cycle and starts most
walks soon after the drop. It walks a queue whose head in the scheduler lies
behind dropped bytes, from the read position up to the block of the head's
stored start, and moves the read position to that start. The walk also runs
while the north port stalls, and it never waits for a write of the queue,
because a write touches only the last block of the chain and the blocks
after it. It waits only while the walker is busy and while the queue has a
take that is not finished, which includes a take that is leaving the egress
or waits in the command FIFO. A take of an earlier section therefore never
has its blocks walked.

The next take of the queue carries ``cmd_skip`` and starts at its own stored
start, so the read engine does not step through the dropped bytes. When the
scan has not yet walked the queue, the take hands its walk to the walker, or
to a waiting register of its own when the walker is busy. When the walker
and the waiting register are both busy, the take still starts at once, but
its read gives back none of its blocks and leaves the queue's read position
where it was, and the queue is marked as owing a walk. The next take of an
owing queue reads in the same way only if it too finds both busy. Otherwise
it hands the walker or the waiting register the walk from the queue's stored
read position up to its own start, which covers the blocks of the takes that
kept theirs, and reads as any other take, so a queue whose takes follow back
to back owes a walk only while the walker and the waiting register stay
busy. The scan also walks an owing queue up to the start of its present head,
or drains it, once no take of it is left. No take ever waits for the walker.
The read has passed every byte of a walked block and the write has left it,
because the block lies before the start of a written section, and any take of
the queue that read it has issued its last word by the time the walk starts.

Sections that are dropped with no section behind them in the queue are
drained by the same scan. A queue that holds no section (none granted and
not yet taken or dropped), that has no unfinished take, and whose read stops
short of its write is drained: its read moves to the write end, and the
walker gives back the blocks before the last one, which the idle release
then takes. A queue with blocks still to be given back is never idle.

Descriptors
-----------

The two descriptor macros give 512 entries, 0 to 255 in the first and 256 to
511 in the second. Queue q owns entries q*D to (q+1)*D - 1, with D = 512 /
``NUM_QUEUES`` rounded down, and uses them as a ring. A queue holds at most D
sections, counting the two in its head slots, and ``queue_space`` falls when
it holds D.

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - deadline
     - Window close, symbol time plus the stream's window offset, modulo 2^24
   * - [36:24]
     - length
     - L, the number of U-plane bytes
   * - [37]
     - bad
     - The section was short, long or marked bad by ``local_tuser``
   * - [45:38]
     - start block
     - Reorder block that holds the first U-plane byte
   * - [53:46]
     - start byte
     - Byte of the first U-plane byte within that block, 0 to 191
   * - [63:54]
     - zero
     - Unused

The start is known when the descriptor is pushed, because the section has
then been written. Both head slots of ``queue_head`` hold it, and the take
selects it from the head slot by the one-hot take register. The other values
that a head needs are not stored. The queue is given by the entry's region,
the urgency time is computed from the stream's ``MARGIN`` when the head is
loaded, the eCPRI header fields are built by the framer, and the O-RAN
headers travel with the payload.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 34 12 38

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - ``clk_in`` after its scan bypass mux
     - 1.0 ns
     - Scheduler, every SRAM, core datapath, register file
   * - ``clk_half``
     - ``clk_core`` through a clock gate that passes every second pulse
     - 2.0 ns
     - Local front end
   * - ``clk_qtr``
     - ``clk_core`` through a clock gate that passes every fourth pulse
     - 4.0 ns
     - South front end, north back end, time bus
   * - ``clk_ring``
     - ``ring_clk`` after its scan bypass mux
     - 10.0 ns
     - Ring node, asynchronous to the others
   * - ``scan_clk``
     - Port ``scan_clk``
     - 10.0 ns
     - Every flop in shift mode

Divided clocks
--------------

``clk_half`` and ``clk_qtr`` are gated copies of ``clk_core``. Each is the
output of a ``clock_gate`` whose clock is ``clk_core`` and whose enable is a
flop of the phase counter. The gate passes every second (``clk_half``) or
every fourth (``clk_qtr``) ``clk_core`` pulse, so each divided rising edge
is a ``clk_core`` rising edge delayed by the gate, and each divided high
phase is exactly one ``clk_in`` high phase.

.. list-table:: Divided waveforms
   :header-rows: 1
   :widths: 16 16 20 48

   * - Clock
     - Period
     - High time (duty)
     - Edges of ``clk_in``
   * - ``clk_half``
     - 2.0 ns
     - 0.5 ns (25%)
     - rises at 1, falls at 2, rises again at 5
   * - ``clk_qtr``
     - 4.0 ns
     - 0.5 ns (12.5%)
     - rises at 1, falls at 2, rises again at 9

No register uses a falling divided edge. In shift mode ``scan_mode`` drives
the test enable of both gates, so the divided clocks carry every
``scan_clk`` pulse. The clock tree stage may copy a gate into several equal
cells lower in the tree. The copies share the enable and the test enable.

The phase counter is a group of ``clk_core`` registers with no reset,
because every state is a legal phase and the divided clocks must run
through every reset. ``qtr_phase`` is 0 in the ``clk_core`` cycle that
starts at a ``clk_qtr`` rising edge, then 1, 2 and 3. ``clk_half`` rises at
the start of the cycles with ``qtr_phase`` 0 and 2, so ``qtr_phase[0]`` is
the ``clk_half`` phase. The ``clk_half`` enable is high in the cycles with
``qtr_phase`` 1 and 3 and the ``clk_qtr`` enable in the cycles with
``qtr_phase`` 3. The enable is captured by the gate's latch while
``clk_core`` is low and is timed as the gate's clock-gating check. The
gearboxes take ``qtr_phase`` from the same counter.

div_sync
--------

``div_sync`` is sampled by a ``clk_core`` register with no reset at an edge
E0, and the sample restarts the counter at E1.

.. list-table:: Restart after div_sync is sampled at E0
   :header-rows: 1
   :widths: 20 20 30 30

   * - Edge
     - ``qtr_phase``
     - Enables (half, qtr) after the edge
     - Divided clocks
   * - E1
     - 2
     - 0, 0
     - may rise once more in the old phase
   * - E2
     - 3
     - 1, 1
     -
   * - E3
     - 0
     - 0, 0
     - ``clk_half`` and ``clk_qtr`` rise

The first divided rising edge of the new phase therefore falls exactly three
``clk_in`` cycles after the sampling edge, and the following ones every two
(``clk_half``) or four (``clk_qtr``) cycles. A strobe that finds the counter
already in this phase (``qtr_phase`` 1 in the cycle after E0) changes
nothing. ``div_sync`` must be high for exactly one ``clk_in`` cycle, and
longer pulses are not allowed. Every high sample restarts the counter, so
the phase of a longer pulse follows its last cycle, and each later sample
is out of phase, which after bring-up holds both divided domains in reset.

A strobe out of phase takes effect at E1, but the enables in the cycle
before E1 still come from the old phase, so each gate can pass E1. The
``clk_qtr`` cycle that ends at E3 can then be as short as two ``clk_in``
periods. ``clk_half`` is never shorter than its period. To keep every
divided register from leaving reset on a short cycle, an out-of-phase sample
holds ``half_reset`` and ``qtr_reset`` asserted at every divided edge from
E1 through E11, the second ``clk_qtr`` edge after E3, whatever their inputs
do. The earliest release after such a strobe is then E13 for ``clk_half``
and E15 for ``clk_qtr``. A strobe in phase holds nothing.

An out-of-phase strobe is allowed only while both divided domains are in
reset. One that finds either domain out of reset at E1 pulses
``div_sync_unsafe``, which sets the sticky ``STATUS.DIV_SYNC_UNSAFE`` bit.
``rst_in_n`` never moves ``qtr_phase``.

Bring-up
--------

The counter has no defined value until the first strobe, so the divided
clocks are unknown in simulation and free-running in silicon before it.
Bring the block up in this order:

#. Run ``clk_in``.
#. Assert every reset input.
#. Pulse ``div_sync`` high for one ``clk_in`` cycle.
#. Keep every reset asserted for its minimum length after the pulse, then
   release the resets in any order.

Every testbench of the project follows this sequence, the four-state and
netlist runs included.

Crossings
---------

Every path among ``clk_core``, ``clk_half`` and ``clk_qtr`` is an ordinary
timed path, with no synchronizer, false path or clock group. A crossing is
therefore a direct register-to-register or register-mux-register path that
fits in one ``clk_in`` period. A multicycle path is used only where the RTL holds the data, and each one has its reason in the SDC and an assertion in the testbench.

A ``clk_core`` register that is read by ``clk_qtr`` or ``clk_half`` logic
must never change at a rising edge of that clock. In silicon the divided
clock captures the value from before the edge, while a zero-delay
simulation, in which the divided clock rises a delta after ``clk_core``,
shows the new one. Such registers are therefore updated only in cycles that
do not end at a divided edge, so that the bench and the silicon agree. An
example is the core reset copy that the north output register reads, which
holds across ``qtr_phase`` 3. It is loaded from the input of the output flop
of the core reset synchronizer, so it shows at each ``clk_qtr`` edge the
value that ``core_reset`` had in the cycle before. ``clk_ring`` crosses to ``clk_core`` only through the four-phase
handshake of the register access, with ``bit_synchronizer`` on the request and
on the acknowledge, and the request data held while the request is high.

Resets
======

Each reset input is active low and is asserted asynchronously. A
``reset_synchronizer`` in its own domain turns it into ``core_reset``,
``half_reset``, ``qtr_reset`` or ``ring_reset``, which is active high and
drives every synchronous reset of the domain. The synchronizer ends in a flop
without asynchronous clear, so the assertion and the release both reach every
flop of the domain, and the gating in the neighbour domains, on one clock
edge. The output rises at the first edge of its clock after the input falls
and falls at the third edge after the input rises. No other register has an
asynchronous reset, because the ASAP7 scan flops have none. Registers in one
of the three related domains read another's reset directly as a timed signal.

While any domain behind an input port is in reset, that port accepts nothing.
An output beat, once offered, stays unchanged until it is taken. The
Deodar-ULS Interface, section Stream rules, gives the ``tready`` terms.

Minimum lengths
---------------

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 25 25 50

   * - Input
     - Minimum low time
     - Edges of its own clock in reset
   * - ``rst_in_n``
     - 64 ns
     - at least 64
   * - ``rst_half_n``
     - 64 ns
     - at least 32
   * - ``rst_qtr_n``
     - 64 ns
     - at least 16
   * - ``rst_ring_n``
     - 8 ``ring_clk`` cycles (80 ns)
     - at least 8

A reset must clear the deepest pipeline that crosses its domain boundary. The
longest is the cut-through path, at up to 7 ``clk_qtr`` cycles. 64 ns holds
the ``clk_qtr`` domain in reset for at least 16 edges, more than twice that,
after the one edge that the output flop of the synchronizer takes to assert.
It also covers the four cycles in which the register access stages, which
have no reset, clear themselves. For ``rst_ring_n``, 8 cycles let
``reg_request`` fall and the core's ``reg_acknowledge`` fall in return
through its two-flop synchronizer while the node is still in reset. The node
also waits for the acknowledge to be low before it starts another access. Resets may overlap in any way and be released in any order.

In bring-up the minimum lengths count from the end of the ``div_sync``
pulse. An out-of-phase ``div_sync`` later on adds its own hold, so the
divided domains stay in reset at least through E11 of that strobe even when
their inputs were released earlier.

Reset of one domain alone
-------------------------

.. list-table:: Effect of one reset alone
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_in_n``
     - The core drops everything it holds (bypass frames, queued sections,
       descriptors, block chains) and clears the configuration registers.
       ``STATUS.CORE_RESET`` reads 1 and ``CONTROL.LOCAL_ENABLE`` reads 0
       afterwards, so the local port stays closed until the ring sets
       ``LOCAL_ENABLE`` again. The south front end drops the frame in
       progress and discards the rest of it up to its ``tlast``. If a north
       frame is open (a beat without ``tlast`` has been transferred), the
       north back end finishes the beat that it offers, if any, and then
       offers one closing beat with all-zero data, ``tlast`` 1,
       ``tuser`` 1 and ``tkeep`` 64'h1. The closing beat follows the offered
       beat whatever ``north_tx_tready`` or the reset do meanwhile, and it is
       not counted as a sent frame. After that the north back end offers
       nothing until the core is out of reset. With no frame open, it
       finishes the beat that it offers, if any, and offers nothing more. Cut-through forwarding resumes at once after the
       release, with new frames only. The rest of a local section in progress
       is discarded up to its ``tlast`` once the port has been opened again.
       ``time_now`` and the sequence counters start from 0.
   * - ``rst_qtr_n``
     - The south and north MAC sides reset. The core flushes the bypass
       buffer and counts one ``COUNT_SOUTH_RESET_DROP`` if it finds rows not
       yet read or an accepted frame still arriving, and it aborts a north
       frame in progress. Every local section that the egress has picked and
       not finished sending is consumed from the reorder buffer and counted
       once as ``COUNT_LOCAL_RESET_DROP``. These are at most six, because a
       section is picked while up to five beats of earlier frames remain to be
       sent (see Pipeline), and each of them can be a one-beat section. Sections still queued stay queued and are
       sent once the north side is out of reset. The time register keeps its
       value.
   * - ``rst_half_n``
     - The local front end resets. The core drops the section being received,
       without a descriptor, moves the queue's write pointer back to the
       section start, and counts ``COUNT_LOCAL_RESET_DROP``. A section being
       received that still waits for admission is withdrawn as soon as the
       header walk reaches the cut marker, during the reset, and it is never
       counted as ``COUNT_LOCAL_ACCEPTED``. A section whose ``tlast`` has
       been taken stays, also while it waits for admission. Sections already
       queued stay queued and are sent.
   * - ``rst_ring_n``
     - The ring node resets. A register access already handed to the core
       completes there, and its response is lost. The register values are
       kept.

``rst_qtr_n`` is asserted only together with the MAC client resets, and
``rst_half_n`` only together with the compression engine's stream reset, as
the Deodar-ULS Integration Notes require. Otherwise a frame would be left open
at a MAC, or the rest of an open section would be parsed as a new section.

Modes
=====

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_in``, ``clk_half``, ``clk_qtr``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every flop, divided clock gates held open

Only shift is a timed test mode. The scan chains are given in the
Deodar-ULS Integration Notes, section Scan.

Sizes and margins
=================

Bypass FIFO depth
-----------------

A 9,000-byte frame is ceil(9000 / 64) = 141 beats of 64 bytes
(``MAX_FRAME_BEATS``). The FIFO has 256 beats, the row count of the macro,
which is one maximum frame and 115 beats more. A frame is accepted only while
141 beats are free, so an accepted frame always fits, and a new frame is still
accepted while up to 115 beats of earlier frames wait behind local traffic.
The four banks hold 16 KiB.

Reorder buffer
--------------

One symbol of six eAxC streams at 273 PRBs, at 28 bytes a PRB, is 6 x 273 x
28 = 45,864 bytes. Packing at byte level leaves at most one part-filled block
per queue, which for six streams wastes at most 6 x 191 = 1,146 bytes. The
sum, 47,010 bytes, fits in 256 blocks of 192 bytes (49,152 bytes) with 2,142
bytes to spare. A block of 192 bytes is one 16-byte word in each of the 12
banks, so every block spreads its words over all banks and a read streams at
one word per cycle without waiting.

A section is admitted when its L bytes fit in the rest of the queue's
part-filled block plus the free blocks. The longest section, 8,191 bytes,
takes at most 43 blocks.

Descriptors
-----------

The two 256 x 64 macros give 512 descriptors, so each queue holds D = 64 at
the built count of 8 queues (32 at 16 queues). If you build the block with 24
queues, each holds 21 and 8 entries stay unused. One symbol of six streams
fits when the sections of each stream average at least five PRBs, since
273 / 64 is 4.3. The first layout carried the queue, both
times, the start block and byte and the header fields, which did not fit in
64 bits. The stored fields, with the start block and byte, need 54 bits, and
the rest is derived when the head is loaded, as given under Descriptors in
Memories.

Cut-through latency
-------------------

The bound is 7 ``clk_qtr`` cycles, which is 28 ``clk_core`` cycles between
the two port handshakes. The pipeline of the section Pipeline takes 16, that
is 4 ``clk_qtr`` cycles, which leaves 3 ``clk_qtr`` cycles for the stages that
timing closure adds. Each hop of a four-unit chain spends its latency from
the DU's window budget, which is why the margin is kept rather than spent on
deeper registers.

Expired sections
----------------

An expired section is not sent, but it can still cost north cycles, because
the next head of its queue is ranked only after the drop. When the next head
of the queue that is being sent has passed its window close at the take
(cycle t, with ``qtr_phase`` 3), its key is registered as expired at t + 1,
it is dropped at t + 1 (``qtr_phase`` 0), the key is clear at t + 2, and the
head after it is keyed as the head and reaches the tree output at t + 7,
where the pick of that cycle finds it. The pick at t + 3 finds no head of that
queue, so one north cycle is lost when nothing else waits. When the refill of
that head met a descriptor push, the head is ranked a cycle later and the pick
at t + 11 takes it, so two cycles are lost. A head that expires while it waits
is dropped in the next cycle with ``qtr_phase`` 0 or 1 after its key shows it
expired, whatever other queues drop and whatever the command FIFO and the read
engine hold. The section behind it is keyed as the head in the cycle after
the drop, or two cycles after its slot is filled if that comes later.

The drop takes no place in the command FIFO and no time of the read engine.
The next take of the queue starts at its stored start as fast as a take that
follows a sent section, whatever the walker holds, and the walker gives the
dropped blocks back at up to one a ``clk_core`` cycle beside the send. The
bound is two north cycles for each expired section, and the bench asserts it
in the runs with expiries and one beat per cycle in the runs without.

The pick
--------

The pick closes in one ``clk_core`` cycle into its own register, and the
take is formed from that register in the next cycle. A period of 1,000 ps
less 30 ps of setup uncertainty leaves 970 ps for each stage of the pick
loop (Scheduling). The stages and their worst setup slack at SS on the placed
database of run rel4, with placement parasitics and ideal clocks, before
the repair of the tree stage:

.. list-table:: Pick loop stages at SS, placed (run rel4)
   :header-rows: 1
   :widths: 30 50 20

   * - Stage
     - Logic
     - Slack
   * - Key registers
     - The slot select from the one-hot take register, a 24-bit subtraction
       of ``time_now`` from the deadline, the equality of the low bits, and
       the not-urgent sign from the urgency register or the slot's own sum
       with ``MARGIN``
     - +26.1 ps
   * - Group registers
     - The smallest of ceil(sqrt(``NUM_QUEUES``)) keys
     - +128.0 ps
   * - Winner registers
     - The smallest of the group winners
     - +151.5 ps
   * - Pick register
     - The choice of the winner, by its urgent flag, against the ready
       cut-through frame (rel4 also compared the winner's urgency time with
       ``time_now`` here)
     - +354.9 ps
   * - Slot ring and command FIFO from the take
     - The pop of the picked queue and the command write
     - +120.2 and +130.4 ps

The SRAM read path (clock to output 218 ps in the typical view, 240 ps with
derate, then the bank mux and a register) needs about 450 ps. In the reorder
buffer that register is an entry of the aligner's word queue, reached through
the bypass of the empty output queue, which adds two multiplexers and the
wire to the framer to that figure. Since rel4 the take also starts the read
engine through the empty command FIFO, so the last row of the table now ends
in the read engine's run registers. Neither has been timed on a placed
database. The sign-off judges every path on the final database; these placed
figures are the budget's check before routing.

Clock arrival plan
------------------

One tree serves ``clk_in``, ``clk_half`` and ``clk_qtr``. The plan puts
every register and SRAM clock pin at one arrival, 320 ps from the
``clk_in`` port at SS, which leaves 30 ps under the 350 ps cap. The tree
stage builds the core tree over the registers of all three clocks and then
puts a clock gate in place of each leaf buffer whose registers are divided.
Where a leaf mixes clocks, a gate beside the leaf buffer takes the divided
registers. A divided register is therefore clocked one gate delay, in place
of one buffer delay, after the core registers of its region, and the
crossings need no hold delay of their own.

.. list-table:: Stages of the core tree at SS on the tree estimate (SLVT clock cells)
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Delay
     - Note
   * - Port buffer (BUFx12f) and trunk to the core mux
     - about 75 ps
     - 125 um from the south edge to the middle of the core
   * - Core mux (AO22x2)
     - about 32 ps
     - drives the root BUFx24 beside it
   * - Four BUFx24 levels, each with its wire
     - 39 to 57 ps each
     - the last one drives up to 21 leaves
   * - Leaf (BUFx12f or clock gate) and its wire
     - 35 to 45 ps
     - up to 40 registers within 60 um

The estimate therefore lands the registers at about 290 to 345 ps. The
clock nets between tree cells (the trunk, the level nets and the SRAM tap
nets) are routed on M6 and M7, whose wires have about 60% of the
resistance of M4 and M5, and the leaf nets into the registers stay on the
lower layers. On M4 to M7 the level nets had cost up to 50 ps of wire
delay once routed. On M6 and M7 the extracted final database of run rel3
puts the ``clk_core`` registers and SRAM clock pins at 253.4 to 318.0 ps at
SS, so the 320 ps plan holds with 2 ps to spare and the 350 ps cap with
32 ps; ``clk_half`` and ``clk_qtr`` land at up to 313.6 and 323.3 ps,
against 420 ps.

Each SRAM clock pin has two buffers of its own. One sits beside the driver
of the tree net that it taps, so that the long wire out to the macro stays
off the tree, and one sits beside the clock pin. The tap starts one level
above the nearest register leaf and is moved up the tree until the SRAM
lands within 10 ps of that leaf's registers, and back down one level, for
good, if a move leaves it more than 20 ps before them. The skew within a domain is
measured over its registers and SRAM clock pins, not over the gates. When
you read the crossing-skew report, compare each launch and capture pair
against 80 ps.

Area and floorplan
------------------

A ``fakeram_256x128`` is 16.72 um by 84 um (1,404.48 um2) and a
``fakeram_256x64`` is 16.72 um by 42 um (702.24 um2). The 16 large and 2
small macros take 23,876 um2. The plan's estimate of about 7,000 um2 of cells
gave 55,136 um2 at 56% utilization, a core about 235 um square. The floorplan
stage now sizes the core from the synthesized cell area, with each flop
counted at the size of its scan twin: at NUM_QUEUES 8 that is 10,732 um2 of
cells, so the core is 248.6 um by 248.7 um (run p4). The outline, with its
aspect between 1.0 and 1.3, is fixed at RTL freeze.

Two macro rows, each 84 um tall, leave a band of 67 um between them. The
south row is the widest. Its west zone, nine macro columns, five pin channels
and a 10 um east zone need 25 + 9 x 16.72 + 5 x 10 + 10 = 235.5 um, which
fits inside the width that the utilization gives. The north row needs 25 + 8 x
16.72 + 4 x 10 = 198.8 um.

Pins per edge
-------------

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 14 56 10 20

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - West
     - ``south_rx_*`` (580), ``north_tx_*`` (580)
     - 1,160
     - 0.20 um
   * - East
     - ``local_*``
     - 292
     - 0.80 um
   * - North
     - ``time_*`` (65), ``ring_*`` (131)
     - 196
     - 1.20 um
   * - South
     - ``clk_in``, ``scan_clk``, ``div_sync``, ``rst_*``, ``scan_*``
     - 41
     -

The west edge pins are placed on M4, whose 48 nm pitch gives about four
tracks per pin, and the north edge pins on M5.

Floorplan
=========

Both macro rows lie flush with the north and south core edges. Every macro
has its pins on one long side, and each is oriented so that its pins face the
logic that uses them, with facing pairs across a 10 um pin channel. The south
row holds, from the west, the four bypass banks, the two descriptor macros
stacked in one column, and reorder banks 0 to 3. The north row holds reorder
banks 4 to 11.

A 25 um zone along the west edge holds the MAC port registers and gearboxes,
with the south RX pins on its lower half and the north TX pins on its upper
half. The band between the rows carries the data flow from the local ingress
at its east end, through the scheduler in the middle, to the merge and framer
at its west end beside the bypass banks. The reorder read mux lies in the band
below the middle of the north row, with a register stage beside each bank
pair. ``clk_in`` enters at the middle of the south edge, and the clock
generator sits beside it in the pin channel between the descriptor column and
reorder bank 0.

Signals route on M1 to M7, and they also run over the macros, whose
obstructions stop at M4. The power grid has followpins on M1 and M2, straps
on M5 and M6, and a mesh on M8 and M9, which brings the supply in through
block pins on M9. Logic cells are LVT, with SLVT only where timing repair
needs it. The cells of the clock paths (tree, port and root buffers, clock
gates, SRAM tap buffers, scan_clk repeaters and both clock muxes) are SLVT,
which takes the latest sink about 53 ps earlier than LVT on the tree
estimate; they are some 600 cells, well inside the 35% SLVT share.

Verification
============

The self-checking top-level testbench is written from this specification and
the Deodar-ULS Interface. You select one of the runs below with ``+test=NAME``,
and the Deodar-ULS Design Review refers to them by name.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it shows
   * - workload
     - Sustained mixed traffic, prints ``FIGURE north_throughput_pct`` and
       gives the activity for power
   * - cut_through
     - Latency with no local section in flight, prints ``FIGURE
       cut_through_cycles``
   * - deadlines
     - Window close order, margin override, streams of different margins,
       local traffic only, window drops
   * - stalls
     - ``north_tx_tready`` stalls, one while the time bus moves on by more
       than 2^23 ns
   * - errors
     - Header errors, overflow, cut frames, short and long sections, and
       every stream's eAxC ID with the IDs one bit away
   * - symbol
     - One symbol of six streams at 273 PRBs split into many sections, full
       descriptor queues and a full reorder buffer, and a full queue whose
       entries are freed one at a time by window drops
   * - one_beat
     - Measured windows of one-beat frames (a header and at most 42 bytes
       of payload): one queue after a stall and while the port runs, two
       queues in turn, sections between one-beat cut-through frames,
       descriptor pushes to the macro of the running queue at each
       ``clk_in`` offset, an empty lower queue with the same window close,
       a ``MARGIN`` write behind a head, ``north_tx_tready`` low for one
       to four cycles, and sections that pass their window close between
       takes. Also rejected one-beat sections among accepted ones. Prints
       ``FIGURE one_beat_throughput_pct``
   * - one_queue
     - The two one-queue windows of one_beat alone, for a build at
       another ``NUM_QUEUES`` (``scripts/bench_queues.sh``)
   * - ring
     - Register accesses, forwarding, a second request while one is pending
   * - ring_reset
     - ``rst_ring_n`` held for 12 ``ring_clk`` cycles, 0 to 5 cycles after a
       read request, with a flit to forward and a request in every cycle.
       ``ring_out`` carries nothing in reset, no request from before or
       during the reset is answered, and the node works again after it
   * - dividers
     - ``div_sync`` from every state of the phase counter, with every reset
       asserted, then the reset_hold run in the same simulation
       (``+then=reset_hold``)
   * - reset_hold
     - Out-of-phase and in-phase ``div_sync`` strobes in the last cycles of
       the divided resets. The divided domains leave reset no earlier than
       E13 and E15 at the ports, and ``STATUS.DIV_SYNC_UNSAFE`` is set
       exactly when a domain was out of reset at E1
   * - resets_alone
     - Each reset alone in mid-traffic, and an access in the first cycle
       after it ends
   * - resets_together
     - Resets together at their minimum length from a random start state
   * - reset_phases
     - Each reset in each cycle of a transfer between clocks
   * - port_pick
     - An urgent head of queue 0 and 40 heads that pass their window close
       arrive while ``north_tx_tready`` holds an 8,000-byte section in
       mid-frame, with eight cut-through frames. After the release the
       urgent section must follow the long one directly, in the next
       ``clk_qtr`` cycle
   * - port_reset
     - ``rst_in_n`` in each ``qtr_phase`` during back-to-back one- and
       two-beat cut-through frames. The beats taken while the core is in
       reset must be the offered beat and, if a frame is then open, the
       closing beat
   * - port_room
     - ``local_tready`` stays high for sections of an empty queue beside a
       queue that holds D - 3 sections, and for a 1,000-byte section with 70
       blocks free. A section that waits for a full queue or for blocks has
       at most two beats taken
   * - port_half_reset
     - A section that waits for blocks is dropped and counted at a
       ``rst_half_n`` pulse, and four sections of another queue are taken
       at once after it
   * - port_refill
     - Six rounds of 300 one-beat sections, 70% to the queue with the later
       window close. The north port must carry a beat in every ``clk_qtr``
       cycle of each round
   * - port_gap
     - Twelve rounds of 120 one-beat cut-through frames with twelve one-beat
       sections that wait behind them. The north port must carry a beat in
       every ``clk_qtr`` cycle while a frame waits, also where the
       cut-through run ends
   * - port_time_step
     - Ten rounds in which one section waits behind one-beat cut-through
       frames and ``time_ptp`` steps forward past its window close. The
       section must be dropped and counted as ``COUNT_WINDOW_DROP``, never
       sent
   * - port_discard
     - Three rounds in which an 8,000-byte section of the last queue is held
       in mid-frame while three 4,000-byte sections of the queue below pass
       their window close, with an urgent section of that queue behind them
       and eight cut-through frames. After the release the urgent section
       must follow the long one directly, and the north port may be idle
       with traffic waiting for at most 2 ``clk_qtr`` cycles for each
       expired section
   * - port_hidden
     - As port_discard, with one short expired head ahead of the urgent
       section, 40 heads of the lower queues that pass their window close
       and twelve cut-through frames. In every round the urgent section must
       go before the cut-through frames
   * - port_late_end
     - Twelve rounds of a 13-beat cut-through frame whose last eight beats
       come 3 to 8 ``clk_qtr`` cycles apart, with four one-beat sections
       that wait behind it. The first section must follow the frame's last
       beat in the next ``clk_qtr`` cycle
   * - port_latency
     - 300 cut-through frames of 1 to 40 beats after gaps of 0 to 30
       ``clk_qtr`` cycles, with no local traffic. Prints ``FIGURE
       cut_through_cycles``, which must be at most 4
   * - port_pause
     - Twelve rounds of a cut-through frame of 40 to 80 beats and one of 2
       to 20 beats right behind it, both without ``tvalid`` gaps, with a
       short section that arrives 60 to 120 ``clk_in`` cycles after the
       first beat and waits behind them. The north port must carry a beat
       in every ``clk_qtr`` cycle from the first beat to the section, and
       each frame's first-beat latency must be at most 4 ``clk_qtr`` cycles
   * - port_walks
     - Four rounds in which three queues each hold a section of 6,000 to
       8,191 bytes that passes its window close while a cut-through frame
       holds the stalled port, with a short section behind it. After the
       release the three queues are taken in a row, and the north port may
       be idle with traffic waiting for at most 2 ``clk_qtr`` cycles for
       each expired section. ``COUNT_WINDOW_DROP`` must count the 12
   * - port_dropped_symbol
     - One symbol of six streams at 273 PRBs (six 7,644-byte sections)
       passes its window close while a cut-through frame holds the stalled
       port, with a short section behind each. Once ``COUNT_WINDOW_DROP``
       counts the six, the next symbol must be taken within 6,000
       ``clk_in`` cycles with the port still stalled, which is about twice
       its 2,880 cycles at the local port's rate
   * - port_walk_handover
     - Four rounds in which three queues each hold a section of 6,000 to
       8,191 bytes and two short urgent sections behind it. The long
       sections pass their window close together while a cut-through frame
       still runs on the free port, so that the short sections are taken
       before the idle scan has walked the dropped blocks. Every short
       section must be sent, ``COUNT_WINDOW_DROP`` must count the 12, and the
       north port may be idle with traffic waiting for at most 2
       ``clk_qtr`` cycles for each expired section. At the end, seven
       sections of one queue that need all 256 blocks must be taken while a
       cut-through frame holds the stalled port

The sign-off takes at most twelve runs, so ring_reset runs behind ring,
reset_hold behind dividers, port_pick, port_reset, port_refill, port_gap and
port_latency behind cut_through, port_room, port_half_reset and
port_time_step behind errors, port_walks behind stalls, port_walk_handover
behind symbol, port_pause behind one_beat, port_discard behind resets_alone, port_hidden behind
resets_together, and port_late_end and port_dropped_symbol behind
reset_phases. Each of them
brings the block up again. You can also run each of them alone, for example
with ``+test=reset_hold``, except port_refill, port_gap and port_time_step,
which write their sections into the ends of the vector memories of the run
before.

``north_throughput_pct`` is the number of north beats as a percentage of the
``clk_qtr`` cycles in the measured window, with ``north_tx_tready`` high and
traffic waiting, and it must be at least 100. ``cut_through_cycles`` is the
worst first-beat latency in ``clk_qtr`` cycles. The sign-off holds it to the
bound of 7, and the port_latency run fails above the 4 of the pipeline
(Sizes and margins, Cut-through latency).

Every run checks the order of north frames (the Deodar-ULS Interface,
section Order of north frames) where the verdict does not depend on the
moment of the pick. A frame is judged against the heads that were surely
ranked over the whole span in which it can have been picked. That span
starts where at most 5 beats of earlier frames were still to be sent at
the port, the issue limit of two plus the three issued beats in flight. A
section
that is not urgent fails for going ahead of a ready cut-through frame only
where it arrived after at most two beats were left and the frame ahead had
ended. A head past its window close is taken as dropped 48 ``clk_in``
cycles after its window close or after it surely shows, whichever is
later, and the section behind it is then judged as the head. Because the
span is counted in beats at the port, stalls of ``north_tx_tready`` do not
stop the check, but a step of ``time_ptp`` by 2^22 ns or more, forward or
back, does.

``one_beat_throughput_pct`` is the worst over the one-beat windows of the
run without window drops. A window runs from the first north beat of its
frames to the last, and its figure is the number of beats as a percentage of
the ``clk_qtr`` cycles with ``north_tx_tready`` high and data waiting. A section waits from 64
``clk_in`` cycles after its ``tlast`` was taken until it is sent or its
window close has passed, and a cut-through frame from 28 cycles after its
first beat was taken. Every such cycle must carry a beat, so the figure must
be 100. Where sections pass their window close between takes, the bench
allows 2 idle cycles for each section dropped (Sizes and margins, Expired
sections), and those windows count in ``one_beat_drop_idle_cycles``, not in
``one_beat_throughput_pct``. Cycles with
``north_tx_tready`` low are not counted.
