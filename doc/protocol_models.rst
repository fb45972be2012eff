=====================
Frame protocol models
=====================

The frame protocol of the specification (sections Frames, Flow control and Reset) is checked with two Murphi
models before the RTL of frame_control, output_buffer, crossbar and reorder_port is written. The message model
covers the links, the window and frame completion. The pipeline model covers the output buffers, the crossbar and
the reorder ports cycle by cycle. Both are built and run by ``make -f model/murphi/Makefile model`` with rumur,
four threads and a limit of 300 s each. Build products go to ``build/model``. The target fails when a model
reports an error, a deadlock or a liveness failure, or does not finish.

The same target builds six mutants, each a model with one constant changed, and requires each to be refused for
its stated reason. They show that the checks can fail.


Message model
=============

The model (``frame_protocol.m``) contains two links, each with its own pipeline and an output FIFO of two entries
standing for the credits. Link 0 is always enabled. Link 1 can be disabled and enabled by configuration at any
time, and either sender can fall silent for good. Every sender sends at most one stub a frame, its marker, may
skip one frame without a marker, and may pause for several frames.

Frame numbers are modelled modulo 32 in place of 4096. The stub's frame bits (bits 25:23, modulo 8 in the design)
are modelled modulo 2, so a skip or lag of two frames in the model stands for one of eight in the design. Every
distance that the block compares is asserted to stay at least two away from the modulo limit, and senders are
assumed to stay within three frames of each other and four frames of F. All frame numbers are shifted by an even
amount after each step so that the reference frame is 0 or 1, which keeps slot and parity.

A reset in mid-traffic is modelled by the start states: the senders stand at any frame from 0 to 2 and at any
point of their frame, and the block starts with every link in sync and no window.

The model contains the link states sync, run, skip and off with the marker rules of section Link states, the
substitute markers for skipped frames, the frame timeout, the window gate (admit F and F + 1, hold F + 2, drop
below F), the resynchronization (window at the highest report plus one, opened when every enabled link has
reported or at the resynchronization timeout), the marker accounting of frame_control, completion, the readout
of the slot and the window advance.

=========================== ===================================================================================
check                       how
=========================== ===================================================================================
ownership                   an admitted stub carries the sender's frame as a ghost; admission, the reorder buffer
                            write and the readout assert that it is the frame it is counted in
no stub after completion    no stub or marker is admitted into, or written to, a completed frame; the readout
                            count equals the admitted count
order                       markers reach frame_control for F, then F + 1, once per link; a stub is written only
                            to the slot of F (before completion) or F + 1
unexpected messages         every link state handles every item; an unexpected marker at frame_control is an error
err                         asserted at every place that sets ``err``: the link is enabled and not in off
window reach                no link expects a frame past F + 2
deadlock                    stuck detection: a state with no enabled rule. The only quiet state allowed is every
                            sender silent before any report
progress                    liveness: from every state a frame can complete, unless every sender fell silent
                            before the window opened. Configuration can be frozen for good, so progress must
                            also be reachable without disabling a link
=========================== ===================================================================================

Result: 4,530,962 states, 27,490,130 rules fired, no error, in 163 s including the liveness check.


Pipeline model
==============

The model (``output_pipeline.m``) runs one rule per clock edge. It contains two pipelines, each with an
output_buffer of three shared entries with reference counts and one index FIFO per sector, the crossbar with a
round-robin arbiter and bin pointers per port, the write path to the reorder buffer (the grant register, the port
register and the write), marker pops, completion, readout and window advance. Each frame has two bins of one
stub, so a second stub for a bin is a full-bin drop. Credits start at three, are taken at admission and return
through two registers.

Pipeline 0 sends at most one stub a frame in sector 0 and 1 (stored once, in both FIFOs) or in sector 1 alone, in
either bin, and its markers. Pipeline 1 sends at most one stub a frame in sector 1, bin 0, and its markers, which
is enough to contend with pipeline 0 for a port and for a bin. Each edge chooses the items offered and a
``txN_ready`` common to all ports.

The model has two sectors, so four ports. A stub lies in at most two sectors, so two sectors give every storage
case. With two sectors both heads are always presented, so the rotation of the sector left out is not exercised.
Three sectors grew past the time limit: runs with one stub per frame and two or three entries were stopped after
230 s and 270 s, at 2.8 and 2.4 million states, without an error but without a result. The latency from
admission to the buffer write is one register in place of six, because the credits count every item in flight
whatever the latency.

=========================== ===================================================================================
check                       how
=========================== ===================================================================================
storage ownership           an entry is allocated only when free in the current and next state; its reference
                            count equals the FIFO slots that point at it; it is freed by its last pop only
credits                     credit, returning credits, the admitted item in flight and the entries in use add up to
                            the number of entries, so credits never go negative and the buffer never overflows
data                        a ghost count per port and bin is raised when a stub enters a sector FIFO and lowered
                            at its grant, written or dropped; a grant with a zero count is a stub written twice,
                            and a nonzero count at the advance is a lost stub. A granted stub must belong to the
                            FIFO's sector, and a reorder buffer cell is never written twice in a frame
order                       markers leave each FIFO for F, then F + 1; readout goes through bins 0 and 1 in
                            order, each word must have landed and belong to F, and no grant of F follows completion
deadlock                    stuttering detection: a state whose every clock edge leaves it unchanged
=========================== ===================================================================================

Result: 1,007,468 states, 5,462,816 rules fired, no error, in 60 s.


Findings
========

Both models pass only with two rules that the specification does not yet contain. The mutants below return to
the text as it stands and show each failure. Each scenario is written from the ports, for the testbench.

================== ==========================================================================================
mutant             scenario and result
================== ==========================================================================================
timeout_at_f_only  A lagging link that falls silent stops the block. After reset rx1 sends marker 99 and rx0
                   marker 100 (the other links are in step with rx0), so the window opens at F = 101 and rx1
                   runs with e = 100. rx1 then stops sending. Its timer counts only while e = F, so it never
                   counts, frame 101 never completes, and every other link is held at frame 103. Only a
                   configuration packet that disables rx1, or a reset, recovers. The model reports a deadlock.
                   Rule kept in the model: the timer counts while e is F or below, and on expiry the substitute
                   marker is for F and the link goes to skip with e = F + 1. The specification settles the case
                   in two steps instead: the first expiry below F moves e to F without a marker, and a second
                   expiry at F supplies the substitute. The model's single step reaches the same states with one
                   timeout fewer, so the deadlock result holds for both.
off_keeps_report   A link disabled between its report and the window opening stops the block. After reset rx1
                   sends marker 101, then rx1 is disabled by configuration, then rx0 (and the other links)
                   send marker 100. The window opens at F = 101 without rx1, whose supplied markers start at
                   e = 102. Frame 101 never gets a marker from rx1. The model reports a marker for F + 1 before
                   the marker for F. Rule kept in the model: when the window opens, every link in off takes
                   e = F.
skip_two_frames    Stubs after a skip of a multiple of eight frames land in the wrong frame. rx0 sends marker
                   10, skips frames 11 to 18 without markers, sends a stub with crossing bits 25:23 = 3 (frame
                   19), then marker 19. link_input still expects frame 11, whose low bits are also 3, so the
                   stub is admitted into frame 11 and read out there. ``err`` is set by the substitute markers
                   for 11 to 18 when marker 19 arrives, before frame 11 completes. The block cannot detect this,
                   so the model keeps skips below eight frames (one in the model).
gate_low_bits      A window gate that compares only bits 25:23 admits a lagging link's old stubs into F. After
                   reset rx1 reports eight frames below rx0 (two in the model) and sends its next stubs. Their
                   low bits match F, and the model reports a stub admitted into another frame. The full frame
                   number at the gate drops them, as the specification requires.
marker_bypass      A marker that leaves in the edge in which the stub ahead of it is granted makes the readout
                   address edge coincide with the write of that stub. Stub granted at edge k, marker gone at k,
                   completion at k + 1, readout address at k + 2, write at k + 2. The specification's rule (a
                   marker leaves the edge after it reaches the head) gives completion at k + 2 and the readout
                   address at k + 3, one edge after the write.
extra_credit       Four credits for three entries overflow the output buffer when pops stall.
================== ==========================================================================================


Decisions
=========

The models fix these points that the specification leaves open, each in the smallest way consistent with it.

- A link's expected frame e changes when an item leaves link_input through the window gate (admitted or dropped
  below the window), never when it enters the skid buffer. A held marker therefore still belongs to link_input,
  and a disable drops it and supplies that marker.
- A stub whose bits 25:23 differ from e is dropped, counted and sets the protocol cause of ``err``.
- Substitute markers inserted in skip count and set ``err`` as in run. Enabling a link whose sender is ahead of e
  therefore sets ``err`` when its first marker arrives.
- When the window opens, a link still in sync becomes skip with e = F.
- A link enabled before the window opens returns to sync and must report again.
- The highest report is taken by signed 12-bit difference, so the links must be skewed by less than 2048 frames.
- A substitute marker from a timeout is inserted only when a credit is free for it.
- The crossbar's round-robin over all outputs reduces to one over pipelines, because a pipeline presents at most
  one head of each sector. The pointer moves past the winner at every grant, a full-bin drop included.
- The sector left out rotates only in cycles in which all three heads hold a stub.
- The readout address edge is the read. A write landing at the same edge is not seen.
- F advances at the edge after every port of the slot has read its last reorder buffer word. The trailer's counts
  are taken at that point, and the slot's bin pointers are cleared at the advance.


What the models leave out
=========================

Configuration packets, table writes, link 0 disabled, more than two links or pipelines, the skid buffer and the
input rate, bins of more than one stub, three sectors and their rotation, counter values other than the stub
count, and the reset of the pipeline model (it starts empty). ``txN_ready`` is one input for all ports in the
pipeline model.
