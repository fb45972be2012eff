======================================
Mutant draws of the stronger testbench
======================================

Release 1.0 passed ``mutants`` on the draw that sign-off makes by default, 30 of 30 and 20 of 20. Other draws,
made with ``signoff run signoff/stub_router.toml --only mutants --seed N`` on commit ``f5ccba9``, failed at seeds
1, 2 and 7. Most survivors lay in the link state machine and in frame arithmetic above the low bits, the rest in the
configuration path, the output buffers and the reorder ports.

The bench change
================

The bench gained a twelfth run and two longer ones, written from the specification as behaviours with exact
results (see the README's Testbench section):

- ``link_states`` takes every link through every state and transition, with frame numbers in the upper bits and
  across the wrap, marker jumps of up to 257 frames and timeouts of 33 and 2,049 cycles. Substitute and dropped
  counters and ``err`` are compared with exact values after each phase.
- ``config`` adds table reads from every table alternating between the pipelines, rx0 stubs of all 64 modules,
  every opcode, the timeout with each single bit, and every counter read back in a crossed order.
- ``full_bins`` adds sparse and empty frames on every port, full-bin drops of 16 to 272 in one frame, both
  pipelines at full rate on each port, buffer entries at two heads, and a reset with full queues.

The run of both pipelines at full rate on one port failed on the frozen RTL. On ports 0 to 3 rx0 to rx3 sent all
160 of their stubs between edges 7,109 and 7,263 while rx4 to rx7 sent 24, because the round-robin pointer stopped
one output short after a grant on a pipeline's first output::

    [7572] port 0 race: rx0 to rx3 sent 160 stubs from edge 7109 to 7263, rx4 to rx7 160 from edge 7109 to 7417
    ERROR at edge 7572: port 0: pipeline 1 sent 24 stubs while pipeline 0 sent 160; the round robin takes them in turn

Commit ``79b0122`` fixed the pointer (review row W3). With the fix both halves send 160 stubs over the same 284
edges on every port. The twelve runs took 1.4 s together at this point.

The draws
=========

Each draw is one ``signoff run signoff/stub_router.toml --only bench,coverage,mutants`` with its own ``--out``.
Bench and coverage passed in every one (100% of lines and branches). On commit ``6850e9f``:

=============== ============================================ ====================================== =======
draw            all (bar 85%)                                control (bar 70%)                      verdict
=============== ============================================ ====================================== =======
default         29 of 30 (1 proved equivalent)               20 of 20 (1 proved equivalent)         pass
seed 1          28 of 30 (2 proved equivalent, 1 set aside)  20 of 20 (2 proved equivalent)         pass
seed 2          28 of 30 (3 proved equivalent)               17 of 20 (1 proved equivalent)         pass
seed 3          29 of 30                                     20 of 20                               pass
seed 7          26 of 30 (1 proved equivalent, 1 set aside)  19 of 20                               pass
=============== ============================================ ====================================== =======

Before the change the same draws gave 30 of 30 and 20 of 20 (default), 25 and 17 (seed 1), 23 and 17 (seed 2),
28 and 18 (seed 3), and 25 and 10 (seed 7).

Held-out draws
==============

Seeds 19, 31 and 53 had not been run by anyone. They were chosen before any of them ran, and each was run once on
``6850e9f``, after the five draws above. The results as they came out:

=============== ============================================ ====================================== =======
draw            all (bar 85%)                                control (bar 70%)                      verdict
=============== ============================================ ====================================== =======
seed 19         29 of 30 (3 proved equivalent)               19 of 20 (1 proved equivalent)         pass
seed 31         27 of 30 (4 proved equivalent)               17 of 20                               pass
seed 53         26 of 30 (1 proved equivalent)               18 of 20 (1 proved equivalent)         pass
=============== ============================================ ====================================== =======

Four of their survivors showed behaviours that no run checked: a protocol error on one link while no other link
has one, a frame that waits for the marker of the link that erred, the catch-up of a link below F before its
timeout at F, and a marker that reaches its link in the cycle in which the timer expires. Commit ``6b25fd4`` added
them to ``link_states``. The eight draws were run again on it, and a survivor of seed 53 (mutant 106) then showed
that no run opened the window at frame 0, the value that the window register reads before it opens. Commit
``f5b9e23`` added that opening, and ``link_states`` then took 54 us of simulated time and 0.9 s (2.3 s for all twelve runs). The eight draws
were run once more on ``f5b9e23``. Seeds 19, 31 and 53 are no longer held out from the first of these runs on.

=============== ============================================ ====================================== =======
draw            all (bar 85%)                                control (bar 70%)                      verdict
=============== ============================================ ====================================== =======
default         29 of 30 (1 proved equivalent)               20 of 20 (1 proved equivalent)         pass
seed 1          28 of 30 (2 proved equivalent, 1 set aside)  20 of 20 (2 proved equivalent)         pass
seed 2          28 of 30 (3 proved equivalent)               17 of 20 (1 proved equivalent)         pass
seed 3          29 of 30                                     20 of 20                               pass
seed 7          26 of 30 (1 proved equivalent, 1 set aside)  19 of 20                               pass
seed 19         29 of 30 (3 proved equivalent)               20 of 20 (1 proved equivalent)         pass
seed 31         27 of 30 (4 proved equivalent)               17 of 20                               pass
seed 53         28 of 30 (1 proved equivalent)               20 of 20 (1 proved equivalent)         pass
=============== ============================================ ====================================== =======

On ``6b25fd4`` every draw gave the same, except seed 53 with 19 of 20 in control.

Survivors
=========

No survivor of ``f5b9e23`` is proved equivalent. Each stays listed as a weakness of the bench, with the reason why
no run that follows the specification can see it. The reasons rest on reading the RTL, not on a proof.

Three survivors take one entry of an output buffer out of use (default 24, seed 19 mutant 3, seed 53 mutant 25),
and one changes an entry that only a full buffer uses (seed 3 mutant 23). An item is lost only when all 16
entries are held at once, and no run held more than 13. That figure comes from a debug probe on the output buffers
in every run, which is not part of the bench. The round robin grants a waiting head within three cycles, and the
credit loop keeps about three items in flight, so 16 held entries may not be reachable at all. This is not proved.

======== ======================================================== ==========================================================
draw     mutant                                                   reason
======== ======================================================== ==========================================================
default  24: ``reference_clear`` of entry 4 ignores sector 1's    Entry 4 of pipeline 1 is never freed once sector 1 held
         head leaving (output buffer, pipeline 1)                 it, which leaves 15 usable entries (see above).
seed 19  3: entry 9 never counts as free (pipeline 0)             15 usable entries (see above).
seed 53  25: entry 0 is written with every item (pipeline 0)      An item in entry 0 is granted in the cycle after its
                                                                  write whenever entry 0 was free, so its copy is read
                                                                  before the next item lands. From then on entry 0 holds
                                                                  the latest item's reference and is never free again,
                                                                  which leaves 15 usable entries (see above).
seed 3   23: the marker bit of entry 14 stuck at 0 (output        Entry 14 is used only with 15 entries held at once.
         buffer, pipeline 0)
seed 1   9: the table macro's enable stuck at 1 (table 3)         The table data register loads only after a stub or table
seed 2   20: the same for both tables of pipeline 1               read, whose enable is high anyway. A load after a marker
seed 31  9: the same (table 1)                                    holds a real entry instead of an old one, but a marker's
                                                                  stub bits are never sent.
seed 1   11: reorder buffer write enable stuck at 1 (port 4)      The address and data registers load only on a real write,
seed 2   109: the same (port 1)                                   so the stuck enable rewrites the last word in its own
                                                                  place. Every readout reads places written in that frame
                                                                  after the rewrite. Mutant 11 also writes in shift mode,
                                                                  which the bench does not drive.
seed 2   6: ``same_entry`` of sectors 1 and 0 ignores head 0's    When both heads leave one entry in a cycle, the lower
         valid bit (output buffer, pipeline 0)                    sector's rule already keeps sector 1 from freeing it, and
                                                                  ``reference`` still holds sector 0's bit.
seed 2   96: the frame timer expires without a fresh window       The same substitute or catch-up happens one cycle earlier
         relation (rx3)                                           when the window moves or a disable starts, with the same
                                                                  counts and no error.
seed 2   98: a port's round-robin pointer also moves in idle      After an idle cycle the lowest output wins first. The
         cycles (port 5)                                          loser keeps requesting and wins the next cycle, so only
                                                                  the order of two stubs within a bin can change, which the
                                                                  specification leaves free.
seed 7   15: a link behind the window offers its candidate        A catch-up happens only while e lies below F, and the merge
         during a catch-up (rx5)                                  never takes a candidate of a link below the window.
seed 7   17: a link realigned at the opening of the window goes   The link is off for one cycle and then moves to skip with
         to off (rx1)                                             the same e, so only its timer starts a cycle later. The
                                                                  specification does not fix the opening to the cycle.
seed 7   21: a counter reply is loaded one cycle early            The reply is loaded again in the next cycle before tx0 can
                                                                  take it, because tx0's reply ready is low in the cycle
                                                                  after a reply is queued. Only the reply's latency changes,
                                                                  which the specification does not fix.
seed 7   25: ``state_timed`` stuck at 1 (rx6)                     It changes only sync and off. In sync the timer cannot run
seed 31  1: the same (rx3)                                        before the window opens; in off the supplied marker is
seed 53  13: the same in the timer's enable alone (rx7)           taken at once or held, and a held item stops the timer, so
                                                                  only the timer count shifts by a cycle or two, with no
                                                                  error.
seed 7   95: a stub in no sector is written into the output       Its entry keeps no reference and stays free, no queue takes
         buffer (pipeline 0)                                      it, credits are returned through the no-sector path, and
                                                                  the next item overwrites it.
seed 31  12: the skid count takes a word that the sender holds    ``rx5_ready`` stays low one cycle longer after the sender
         while ready is low (rx5)                                 was held, so only the rate at which a held link resumes
                                                                  changes. The specification fixes no rate above one stub
                                                                  every two cycles, which never holds a link.
seed 31  90: ``timer_reached`` stuck at 0 (rx1)                   The timer still expires through the compare of the next
seed 31  92: the same (rx4)                                       count, one cycle after an item stops being held, so only
                                                                  the expiry moves by a cycle.
seed 31  108: the settling count after a register write has its   The settling phase ends up to two cycles later. A register
         bit 1 inverted (configuration decoder)                   write has 16 cycles to take effect, and the next packet's
                                                                  latency is not fixed.
======== ======================================================== ==========================================================

Draws on the RTL of release 1.0.2
=================================

The RTL change of commit ``13a75e0`` (review row W4) changed the text of two expressions in ``frame_control`` and
``link_input``, and with it sign-off's draws. On that commit the default draw gave 29 of 30 and 20 of 20 in CI,
and seed 1 gave 27 of 30 (2 proved equivalent, 1 set aside) and 20 of 20. Seed 1 had drawn a new survivor, mutant
32 in ``output_buffer``: pipeline 0 never presents sector 1 on its second output while sector 0 has a head. Every
run that loaded ports 0 and 2 together did so from both pipelines, and the other pipeline kept both ports busy.
Commit ``f3f0727`` added to ``burst`` stubs in the overlap of sectors 0 and 1 from one pair of links at a time
(links 0 and 1, then 6 and 7, which share a pipeline whatever PIPELINES is). Both ports of the slot must then
write at 0.95 stubs per cycle or more. The RTL writes 48 stubs in 50 edges at PIPELINES = 2 and in 48 at
PIPELINES = 4, and the mutant, applied by hand to pipeline 0 alone, writes them in 96 edges on both ports.

Every draw was run again on ``f3f0727``:

=============== ============================================ ====================================== =======
draw            all (bar 85%)                                control (bar 70%)                      verdict
=============== ============================================ ====================================== =======
default         29 of 30 (1 proved equivalent)               20 of 20 (1 proved equivalent)         pass
seed 1          28 of 30 (2 proved equivalent, 1 set aside)  20 of 20 (2 proved equivalent)         pass
seed 2          28 of 30 (3 proved equivalent)               17 of 20 (1 proved equivalent)         pass
seed 3          29 of 30                                     20 of 20                               pass
seed 7          26 of 30 (1 proved equivalent, 1 set aside)  19 of 20                               pass
seed 19         29 of 30 (3 proved equivalent)               20 of 20 (1 proved equivalent)         pass
seed 31         27 of 30 (4 proved equivalent)               17 of 20                               pass
seed 53         28 of 30 (1 proved equivalent)               20 of 20 (1 proved equivalent)         pass
=============== ============================================ ====================================== =======

The figures equal those of ``f5b9e23``, and the 23 survivors are the mutants listed above. The default draw's
survivor, the same mutant, is numbered 25 in this draw in place of 24.

A lost reset outside the draws
==============================

A one-line fault that none of the draws holds passed every run of the bench on commit ``7ff8e2c``: the reset
branch of ``reply_valid`` in ``config_decoder`` (``rtl/config_decoder.sv`` line 463) left empty, so that a reply
that waits for tx0 at a reset survives it. No run reset the block while a reply waited (review row W5). Commit
``af0b687`` adds the case to ``reset_min``: ``tx0_ready`` is held low while port 0 offers a stub of a readout, a
register read is sent and served, and a one-edge reset follows. No word may reach tx0 after the reset before the
reply to the next request. On the fault the run ends with::

    ERROR at edge 2119: port 0: unexpected reply 9002000000000400
    ERROR at edge 2121: port 0: unexpected reply 9002010000000400
    BENCH FAIL 2 errors

The reply word of the read before the reset (register 0x02, the frame timeout, at its reset value 1,024) reaches
tx0 twice, as word 0 and as word 1, because ``reply_last`` is reset and ``reply_valid`` is not. The other eleven
runs pass on the fault (``signoff run signoff/stub_router.toml --only design,bench`` on a copy of the RTL and
bench of ``af0b687`` with the fault, by hand). ``make bench-faults`` repeats the check in CI: it builds the bench
with Verilator on the RTL as it is and on a copy with the fault, and requires ``reset_min`` to pass on the first and
fail on the second. On the bench of ``7ff8e2c`` the same script finds ``reset_min`` passing on the fault.

The new case also holds on the netlists. ``make eco THREADS=12`` from a clean clone of ``f02280e`` (RTL,
constraints and flow those of release 1.0.2) built the closed block and its leakage recovery in 61 minutes, and
sign-off's ``gatesim`` (``--only gatesim``, each configuration with its own ``--out``) passed 24 of 24 items on
both: all twelve runs on the synthesized netlist and on the final netlist (``6_final``, and ``eco/7_eco`` for the
recovered block), each from three random starts and from all ones.

Every draw was run again on ``af0b687``, each one ``signoff run signoff/stub_router.toml --only
bench,coverage,mutants -j 4`` with its own ``--out``, from a clean clone, three at a time:

=============== ============================================ ====================================== =======
draw            all (bar 85%)                                control (bar 70%)                      verdict
=============== ============================================ ====================================== =======
default         29 of 30 (1 proved equivalent)               20 of 20 (1 proved equivalent)         pass
seed 1          28 of 30 (2 proved equivalent, 1 set aside)  20 of 20 (2 proved equivalent)         pass
seed 2          28 of 30 (3 proved equivalent)               17 of 20 (1 proved equivalent)         pass
seed 3          29 of 30                                     20 of 20                               pass
seed 7          27 of 30 (2 proved equivalent, 1 set aside)  19 of 20                               pass
seed 19         29 of 30 (3 proved equivalent)               20 of 20 (1 proved equivalent)         pass
seed 31         27 of 30 (4 proved equivalent)               17 of 20                               pass
seed 53         28 of 30 (1 proved equivalent)               20 of 20 (1 proved equivalent)         pass
=============== ============================================ ====================================== =======

Bench and coverage passed in every draw. Every figure equals that of ``f3f0727`` except seed 7, where mutant 15
(a link behind the window offers its candidate during a catch-up, rx5), with the same text, was proved
equivalent: its proof log ends with "Networks are equivalent" after 6 s. In every earlier draw it counted as a
survivor. The logs of those proofs were not kept, so why they did not decide is not known; the bench does not
enter a proof. The other 22 survivors are the mutants listed above, with the same numbers, and the new case caught
none of them.
