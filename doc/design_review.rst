=============
Design review
=============

The plan of the stub router was reviewed against its requirements before design work started, by working
concrete cases through it and recomputing its budgets. A second reading of the plan later added five cases on the
frame protocol (P1 to P5), the protocol models found three more (X1 to X3), and a probe of the testbench found one
weakness (W1), which a later bench run showed to be the input limit of the burst it was seen in. Draws of mutants
other than sign-off's default one later showed a second weakness of the bench (W2), and one run of the stronger
bench found a fault of the crossbar's round robin (W3), which was fixed in the RTL. A case worked against the
resynchronization later found that a link disabled and enabled again before the window opened kept its old report
(W4), which was also fixed in the RTL. A one-line fault that drops a reset in config_decoder, which passed every
run, showed that no run reset the block while a reply waited for tx0 (W5). Every other finding was fixed in the plan or the specification before or
while the RTL was written. The last column names the testbench run (``+test=NAME``) or the implementation run that
covers it.

========= ============================================================== ======== ============================================================== ==================================
finding   failing case                                                   severity fix                                                            covered by
========= ============================================================== ======== ============================================================== ==================================
R1        In-order A/B output queues block at the head. Two A heads meet serious  One output buffer per pipeline stores each stub once, with an  ``sector_order`` reaches a link
          on one port a third of the time at two pipelines, and links             index FIFO per sector. The two crossbar outputs of a pipeline  rate of 0.2 with no drops
          that send a crossing in azimuth order keep every head on one            present heads of different sectors.
          sector, slowing them to about 0.125 stubs per cycle.
R2        The window has no start after reset. A window at frame 0       serious  Each link drops items up to its first marker and reports it.   ``reset`` (skewed links, then
          holds links that were a frame apart, and one taken from the             The window opens one past the highest reported frame, and      traffic checked), the message
          first item misses a marker sent before the reset.                       items below the window are dropped and counted.                model
R3        A silent link, a skipped marker, or a link enabled after its   serious  Substitute markers for disabled links and for a programmable   ``silent_link``, ``disable``,
          marker leaves a frame that never completes. Every link, rx0             frame timeout, each counted. Timeouts set ``err``.             the message model
          too, is then held, so the packet that would disable the link
          cannot enter.
R4        Stubs of a disabled link still queued when the frame is        serious  Completion changes only through the substitute marker, which   ``disable``
          declared complete are written into the next frame of the slot           is placed behind the link's last admitted item.
          or lost uncounted.
R5        A registered ``txN_ready`` either loses a word when ready      serious  The ``txN_ready`` pin holds the output register and one spare  ``backpressure``
          falls or sends every other cycle, which makes a readout longer          entry. Every other register uses the registered copy.
          than the next frame's arrival and throttles links to 0.155.
R6        A 15 um spine cannot hold eight queues (about 2,580 um2        serious  Shared storage reduces the buffers. The spine is about 30 um   placement and global route of the
          against 2,475 um2), and the head buses need every M5 and M7             wide, and the buses may run over the odd buffer column.        full block (run records)
          track in that width.
M1        7,000 + 3,130 um2 on a 110 x 165 um core is 55.8% utilization. minor    The outline is derived from the synthesized area.              the floorplan check in CI
M2        ``rxN_ready`` and ``txN_valid`` stay high for one cycle after  minor    Both are cleared from the reset pin register, a cycle ahead of ``reset``, ``reset_min``
          ``rst_n`` is sampled low.                                               the units. The specification gives the exact cycles.
M3        Overlapping boundaries can put a stub into three sectors.      minor    Such boundary sets are refused and set ``err``. A stub in no   ``config``
                                                                                  sector is dropped and counted.
M4        Only three ports were said to be written at a time, but both   minor    Statement removed.                                             ``workload``
          slots are written around a frame boundary.
M5        The latency table omitted the table macro's own clock edge.    minor    The macro's input register is the edge-3 register.             ``latency``
M6        The rx buses were routed across the port column on M5 and M7,  minor    They cross on M6 over the buffers and on M2 to M6 between.     global route of the full block
          which are vertical.
P1        A board holding tx0_ready low for longer than the timeout      serious  A link's timer runs only while its frame is the oldest open    ``backpressure``
          during a readout lets every link time out on the next frame             frame, and pauses while an item of the link is held.
          while its items wait at the window. Link 0 can also time out
          behind a configuration reply that waits for tx0.
P2        A 3-bit frame number lets a link that rejoins eight frames     serious  Markers carry 12-bit frame numbers and each link tracks its    ``silent_link``
          late have its old stubs admitted into a newer frame.                    full expected frame. After a substitute marker the link drops
                                                                                  items until a marker shows that it has caught up.
P3        After reset, one silent link keeps the window shut and holds   serious  The window opens from the links that have reported once the    ``reset``
          rx0, so configuration cannot reach the block.                           timeout has counted from the end of reset. The silent link
                                                                                  resynchronizes at its first marker.
P4        A reset inside a configuration packet makes its continuation   serious  Control words carry a type that separates markers, headers     ``reset``
          words decode as markers or new requests.                                and continuation words. After reset, continuation words are
                                                                                  discarded until a header.
P5        Disabling a link sets ``err`` again in every frame, so the     minor    Substitute markers of a disabled link set no error.            ``disable``
          flag cannot report faults on the other links.
X1        The message model: a link that reports a lower frame than the  serious  A link behind F is timed as well. When its timer expires, e    ``reset``
          others after reset and then falls silent is never timed,                becomes F, and it is timed again there.
          because its timer runs only at e = F. Every link is held.
X2        The message model: a link disabled before the window opens     serious  When the window opens, a link in off takes e = F.              ``disable``
          supplies markers from one past its own report, so frame F
          never completes.
X3        The message model: after a skip of exactly eight frames, a     minor    None possible with three frame bits in a stub. The sender      ``silent_link``
          stub sent ahead of the new marker matches e and is admitted             must send the marker of a new frame first. The substitute
          into the older frame.                                                   markers of the skip set ``err``.
W1        A probe of the bench: when every pipeline holds a stub at the  minor    Not a fault of the design. The 0.70 was the input limit of     ``burst``
          head of all three sector FIFOs, the sector left out rotates             that burst: a third of its stubs are in sector 1, and each
          every cycle, so the sector 1 port writes about 0.70 stubs per           pipeline takes one stub per cycle. A burst whose every stub
          cycle.                                                                  holds sector 1 and sector 0 or 2 gives the sector 1 port 96
                                                                                  writes in 99 edges, and the bench requires 0.95. No RTL
                                                                                  change.
W2        Mutants of other draws survive. Sign-off's default draw is     serious  Runs written from the specification: every link state and      ``mutants`` at the default draw
          caught 30 of 30 and 20 of 20, but seeds 1, 2 and 7 fail                 transition on every link, frame numbers and timeouts in the    and seeds 1, 2, 3, 7, 19, 31 and
          (23 to 25 of 30, and 10 of 20 at seed 7). Most survivors lie            upper bits, exact counters, every table, module and opcode,    53; CI runs seed 1
          in rtl/link_input.sv.                                                   sparse and empty frames, and both pipelines at full rate on
                                                                                  each port. Every survivor that remains is listed with the
                                                                                  reason no run can see it, none proved.
W3        A run of the stronger bench, with every link sending stubs     serious  The pointer is set past the upper output of the winner's       ``full_bins`` (both pipelines at
          for one port at full rate: on ports 0 to 3 the round robin              pipeline (commit ``79b0122``). Both halves then send their     full rate on each port), r10
          gave pipeline 0 every contended cycle, so rx4 to rx7 sent 24            160 stubs over the same 284 edges on every port.
          of their 160 stubs while rx0 to rx3 sent all 160. After a
          grant on a pipeline's first output the pointer stopped one
          output short of the next pipeline.
W4        A link that reported B + 50 and was disabled and enabled again serious  A disabled link loses its report, and a link enabled before    ``disable`` (both cases, at
          before the window opened kept its report, which counted again           the window opens returns to sync and must report again (commit PIPELINES = 2 and 4), r14 and r15
          once it was enabled, and went to skip, so it never reported             ``13a75e0``). The specification says so under Link states.
          again. When the other links reported B, the window opened at B
          + 51, and frames B + 1 to B + 50 of every link were dropped
          below it. With the link silent instead, the window opened at
          once.
W5        A one-line fault that drops the reset of ``reply_valid`` in    serious  Not a fault of the design. ``reset_min`` resets the block for  ``reset_min``, with the fault in
          config_decoder passed every run. No run reset the block while           one edge while a register read's reply waits behind a readout  CI (``make bench-faults``)
          a reply waited for tx0, so a reply that outlived a reset and            with ``tx0_ready`` low; no word may reach tx0 after the reset
          reached tx0 after it went unseen.                                       before the reply to the next request. With the fault the run
                                                                                  sees two unexpected reply words. No RTL change.
========= ============================================================== ======== ============================================================== ==================================



Closure and hand-off findings
=============================

Reading the closed block of run r03 and its leakage recovery (run r04) gave eleven more findings, five on sign-off
(C1 to C5) and six on the hand-off (H1 to H6). Run r05, one ``make signoff RECORD=1`` from a clean clone, gave two
more (C6, C7), run r07 one (C8), the rework of r07's routed database one (C9), run r10, the first build
after the crossbar fix, one (C10), the record run r12 of release 1.0.1 one (C11), which is open, and a reading of
the shift constraints against the clock gates one (C12).

========= ============================================================== ======== ============================================================== ==================================
finding   case                                                           severity fix                                                            covered by
========= ============================================================== ======== ============================================================== ==================================
C1        The specification's limits gained a goal on the outline,       minor    The limits were copied again. ``goals`` judges                 r05, ``lock`` and ``goals`` on
          ``die_area_um2`` at most 19,500 um2.                                    ``die_area_um2`` on both configurations.                       both configurations
C2        ``runs/signoff.csv`` held run r02's figures for                minor    Both names' rows were written by the record run r05 and        r05, ``record``
          ``stub_router``, while the README quoted r03's.                         checked against the README and the run index.
C3        ``make signoff`` left the leakage recovery out, though the     serious  ``make signoff`` builds the recovery and the views and runs    r05
          recovered database is what ships.                                       ``signoff run`` on both configurations. ``RECORD=1`` records
                                                                                  both and ``RELEASE=1`` gives ``--release`` to both.
C4        The own scripts judged the closed block only, and the reset    serious  Scan shift, Vt shares and clock skew run on ``6_final`` and    r05, own scripts on both
          check only the synthesized netlist. On r02's final netlist              on ``eco/7_eco``, the reset check on the synthesized and both  databases
          five ``scan_out`` pins were unknown after reset, as each chain          final netlists. Each chain reaches ``scan_out`` through an
          ends on a data register that reset does not clear.                      AND with ``scan_en``, so the pin is low in function.
C5        Hold at FF was met by 0.4 ps (r03). In run r05, with hold      serious  Stage ``5_3_vt`` extracts the routed wires and moves the data  r07, r08: hold at FF +3.4 ps
          repaired to 10 ps after setup at global route, ``addr_in[5]``           cells of every hold path under 6 ps, in both modes, to RVT     at sign-off, 333 cells to RVT;
          of table 3 still ended at -1.1 ps, having lost over 10 ps in            where they keep 100 ps of setup, with placement and wiring     seven scan inputs stay under
          routing. Of the 20 worst ends six are macro inputs.                     kept. Global route returns to r03's repair (5 ps). A last      6 ps. r08c: +6.0 ps at FF on
                                                                                  step moves the launching flip-flop of a scan input left under  the closed block (TT 5.8 ps),
                                                                                  6 ps to RVT where setup keeps 15 ps (commit ``527d57f``).      +5.2 ps after recovery
                                                                                                                                                 r09 release run: the same
C6        Run r05 put a repair buffer's 85-pin net up to 22 ps over the  serious  The placement repair caps fanout at 32. In r07 that left a     r07 showed the capped net
          320 ps slew limit once extracted, on both databases.                    32-load BUFx2 at 330.8 ps, so ``5_3_vt`` also moves the        over; r08: worst slew 293.9 ps
                                                                                  driver of every net over 290 ps to SLVT.                       at SS, ``electrical`` passes on
                                                                                                                                                 both configurations
C7        Setup at SS was +0.7 ps in run r05, under r03's +7.0 ps less   serious  ``5_3_vt`` first moves the cells of functional setup paths     r07: +15.0 ps at SS at
          2 ps, and run r06 ended global route at +0.2 ps.                        under 15 ps at SS to SLVT where each keeps 20 ps of hold.      sign-off (44 SLVT cells)
C8        Stage ``5_3_vt`` extracted and wrote its database in one       serious  Extraction runs in a session of its own (``5_3_extract``)      r08: ``routing``, ``drc`` and
          session, which drops the router's patches: r07 had 20,240               that writes only the SPEF.                                     ``lvs`` pass on both
          router markers, 11,242 DRC markers and 23 wires missing from                                                                           configurations
          the stream.
C9        The leakage recovery held Liberty's 320 ps slew limit with no  minor    The recovery holds every pin to the 290 ps threshold of        r08b: worst slew 290.0 ps
          margin, and on r07's reworked closed block left 317.5 ps on             ``5_3_vt`` (``set_max_transition``, set again at each reading  at SS after the recovery of
          the ``scan_en`` tree.                                                   of a mode's constraints), commit ``b85095f``.                  ``b85095f``; a full run of
                                                                                                                                                 it is r09, with 290.0 ps
C10       Run r10 missed the 19,500 um2 outline goal with a 114.48 x     serious  The floorplan takes whichever of the two grid widths brings    floorplan of r10's netlist; r12
          171.72 um die. The crossbar fix gave 9,809.3 um2 of cells and           the core nearest 52% (commit ``6cbf4bd``), which gives 113.94  and the release run r13: 113.94 x
          macros against 9,791.7, and rounding the die width to the 0.54          x 170.91 um at 52.0% for r10's netlist.                        170.91 um (19,473.5 um2),
          um grid then took the next step, with the core at 51.5%.                                                                               ``goals`` passes on both
                                                                                                                                                 configurations
C11       The clock tree of release 1.0.1 (r12, r13) spreads over 48.9   minor    None in release 1.0.1 or 1.0.2; setup and hold are met, and    r12, r13 and r14, clock-skew
          ps at SS, against 21.9 ps in r09, with four flip-flops less on          the port registers stay within 7.4 ps of the mean, under the   script at SS, TT and FF; ``make
          the same die. The flip-flops on free leaves arrive from 207.6           50 ps bar. ``make clock-gates`` on r13 found the cause: the    clock-gates`` on r13
          to 215.6 ps; every one before 195 ps or after 220 ps is behind          clock stage balances gates on the placement estimate, which    (``r13_release.rst``)
          a clock gate.                                                           left them at -13.2 to +23.0 ps of the free mean and never
                                                                                  delays the free tree for late gates, and extraction moves them
                                                                                  by -26.9 to +9.8 ps. Balancing on extracted parasitics was not
                                                                                  tried; the row stays open. The tree of release 1.0.2 (r14)
                                                                                  spreads over 35.5 ps with no change to the clock stage, its
                                                                                  gates at -16.0 to +19.5 ps of the free mean.
C12       Sign-off read shift mode with ``scan_en`` held at 1 on the     serious  ``constraints/shift.sdc`` holds the scan flip-flops' SE pins   CI (``check-flow``,
          port. OpenSTA passes no clock edge through a clock gate whose           at 1 and leaves ``scan_en`` free with its budget, so sign-off, ``test-check-flow``), r14 and r15
          SE is held at 1, so the 5,127 of r13's 9,420 flip-flops that            the flow and the views read one file. The flow check reads it  in shift mode
          sit behind gates were not timed in shift, nor were the paths            as sign-off does and fails on the port held at 1
          from ``scan_en`` to the gates and to ``scan_out``. The flow             (``test-check-flow``).
          timed shift from a replacement of its own.
H1        The views were written from the closed block, not the          serious  ``make views`` reads ``eco/7_eco``. Its parasitics are those   r05 views
          recovered database that ships.                                          of ``6_final``, since the recovery keeps every wire.
H2        No pin file was handed over.                                   minor    ``stub_router.pins`` lists every signal port with direction,   ``make test-views``
                                                                                  edge, layer, centre and size. The views step fails unless the
                                                                                  links run rx0, tx0 ... rx5, tx5, rx6, rx7 north to south on
                                                                                  M4 and M6.
H3        The timing models gave 10,697 um2 as area and ``VDD`` and      minor    A step of the views script sets the die area and makes the     r05 views, read back by OpenSTA
          ``VSS`` as input pins.                                                  supplies pg_pin groups with a voltage map.                     and Yosys
H4        Shift mode had no hand-off constraints.                        minor    ``stub_router_shift.sdc`` is written beside the functional     r05 views
                                                                                  one, each with its reference register by name.
H5        The hand-off could not be compared with a later build.         minor    ``make views-commit`` copies the text views to ``views/``,     r08b: ``rebuilt`` passes on
                                                                                  which ``[[rebuilt]]`` of the recovery's configuration names.   the seven committed views
                                                                                                                                                 and r09 on the views it built
H6        The layout picture showed no design at the README's width.     minor    ``make picture`` colours the cells by unit over the macros and r05 picture
                                                                                  pins.
========= ============================================================== ======== ============================================================== ==================================
