============================================================
r08: closure, SIGNOFF PASS on the closed and recovered block
============================================================

Run r07 was the first to run the routed Vt stage ``5_3_vt`` and failed on both configurations, because the stage
extracted the routed wires in the session that wrote its database and so dropped the detailed router's patches,
and because one 32-load net missed the slew limit (``r07_closure.rst``). This run judges the two fixes that were
made on r07's routed database and not yet in a full run:

- Commit ``cda1d22``: the extraction runs in a session of its own, ``5_3_extract``, which writes only the SPEF
  that ``5_3_vt`` reads; and ``5_3_vt`` moves the driver of every net whose load pins read more than 290 ps of slew
  (10% under the 320 ps limit) to SLVT, where the driver keeps 20 ps of hold.
- Commit ``96d41e8``: the leakage recovery leaves the drivers of nets over 290 ps out of its candidates.

The run
=======

The repository at commit ``14c550c`` (``signoff/pending`` empty, every other file as at ``cc9e4ae``) was cloned
into an empty folder beside the specification's limits, and ``make signoff RECORD=1 THREADS=8`` was run there with
an empty ``build/``. Stage times on eight threads:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        87       4_clock        401      7_eco          944
2_floorplan    18       5_1_grt        408      7_gds          18
2_power        19       5_2_route      6,493    views          442
3_global_place 223      5_3_extract    57       signoff        3,717
3_scan         15       5_3_vt         348      whole run      13,518
3_repair       71       6_final        200
3_place        32       6_gds          16
============== ======== ============== ======== ============== ========

The databases up to ``5_1_grt`` are byte for byte those of r07, and ``5_2_route.odb`` and ``6_final.def`` are
byte for byte those of the rework of r07's routed database described in r07's record, since the inputs of those
stages did not change. The clock tree inserted 2,886 delay cells and global route 294. Detailed routing took seven
iterations (16,259, 1,700, 1,201, 26, 1, 1 and 0 violations). The routed Vt stage read, on the wires extracted by
``5_3_extract``::

    routed: setup 8.99 ps, hold 0.21 ps, 314 hold ends under 6.0 ps
    setup swap round 1: 3 ends under 15.0 ps, 44 cells to SLVT, setup 20.71 ps
    slew swap: 6 drivers over 290 ps, 6 to SLVT, 1 drivers over it after
    setup swap: 50 cells to SLVT, setup 20.71 ps
    hold swap round 1: 314 ends under 6.0 ps, 321 cells to RVT
    hold swap round 2: 19 ends under 6.0 ps, 12 cells to RVT
    hold swap round 3: 7 ends under 6.0 ps, 0 cells to RVT
    hold swap: 333 cells to RVT; setup 20.71 ps, hold 3.42 ps

    6_final_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns     20.7 ps tns        0.0 ps (0)   hold wns      6.0 ps tns        0.0 ps (0)
    func   fast  setup wns    276.9 ps tns        0.0 ps (0)   hold wns      3.4 ps tns        0.0 ps (0)

    7_eco_timing (after the leakage recovery)
    func   slow  setup wns     10.0 ps tns        0.0 ps (0)   hold wns     10.6 ps tns        0.0 ps (0)
    func   fast  setup wns    272.5 ps tns        0.0 ps (0)   hold wns      4.2 ps tns        0.0 ps (0)

The leakage recovery left one driver over 290 ps out of its 48,974 candidates, moved the block to 86.3% RVT (SLVT
0.8%, LVT 12.9% of 51,807 cells) and took the standard cells' TT leakage from 65.4 to 23.0 uW, and the block's from
1,354.6 to 1,312.0 uW.

Sign-off
========

The closed block's run (``signoff/stub_router.toml``), its last lines::

    PASS  routing      5 of 5 items passed, 1231 s
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1266 s
    PASS  rtl          7 of 7 items passed, 1883 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stub_router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recovered block's run (``signoff/stub_router_eco.toml``), its last lines::

    PASS  frozen       26 of 26 items passed, 405 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  ir           2 of 2 items passed, 943 s
    PASS  routing      5 of 5 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1163 s
    PASS  mutants      2 of 2 items passed, 1184 s
    PASS  rtl          7 of 7 items passed, 1768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stub_router_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` and ``goals`` passed on both (``die_area_um2`` 19,473.5 um2 against the goal of 19,500 um2). On the
closed block, setup at SS is +15.0 ps (``tx4_ready`` to ``tx4_data[10]``), hold at FF +3.4 ps (the scan input of
``g_link[3].u_link_input.timer[10]``), the worst slew 293.9 ps at SS (``_62309_/B``), no router marker, no DRC
marker on the windows that signoff chooses, no wire missing from the stream, and a static drop of 1.27% (8.9 mV,
``VSS``) at 91.2 mW. On the recovered block, setup at SS is +10.0 ps, hold at FF +4.2 ps and the worst slew
317.5 ps at SS, on the ``SE`` pin of ``g_link[5].u_link_input.expected[9]`` in the ``scan_en`` tree, as on the
rework of r07. ``make signoff`` ended with exit status 0 after 13,518 s. ``runs/signoff.csv`` holds this run for
both names, written by the two record runs.

Own scripts
===========

Every own script passed on both databases, from ``make own-checks-all`` beside the sign-off runs. Every chain
shifts (eight of 1,178 flip-flops, none inverting), and no control output is unknown from edge R + 2 to R + 501 in
the synthesized netlist, ``6_final.v`` or ``eco/7_eco.v``. The Vt shares are SLVT 0.8%, LVT 98.6%, RVT 0.6% on the
closed block, and SLVT 0.8%, RVT 86.3% after recovery. Utilization is 51.9% at the floorplan and 57.2% at the end.
With extracted parasitics, one OpenROAD session a corner:

========= ========== ============================= ======== ========================== ==================
corner    database   insertion, 9,424 flip-flops   skew     683 port registers         from the mean
========= ========== ============================= ======== ========================== ==================
SS        closed     220.2 to 242.1 ps (231.1)     21.9 ps  229.6 to 236.3 ps          5.2 ps
SS        recovered  220.1 to 242.0 ps (231.0)     21.9 ps  229.5 to 236.2 ps          5.2 ps
TT        closed     157.5 to 173.5 ps (166.2)     16.1 ps  165.9 to 170.8 ps          4.5 ps
TT        recovered  157.4 to 173.5 ps (166.2)     16.0 ps  165.9 to 170.7 ps          4.5 ps
FF        closed     122.1 to 135.6 ps (130.1)     13.5 ps  130.6 to 134.3 ps          4.3 ps
FF        recovered  122.0 to 135.5 ps (130.0)     13.5 ps  130.5 to 134.3 ps          4.3 ps
========= ========== ============================= ======== ========================== ==================

The mean insertion over all flip-flops is in brackets; the last column is the port register furthest from it,
against a bar of 50 ps.

Results
=======

============================ ================== ================== ================== ==================
figure                       r07 closed         r07 recovered      r08 closed         r08 recovered
============================ ================== ================== ================== ==================
verdict                      SIGNOFF FAIL       SIGNOFF FAIL       SIGNOFF PASS       SIGNOFF PASS
routed standard cells        51,807             51,807             51,807             51,807
delay cells (tree, route)    2,886, 294         as r07 closed      2,886, 294         as r08 closed
standard-cell area           7,651 um2          7,651 um2          7,651 um2          7,651 um2
setup slack, func, SS        +15.0 ps           +10.0 ps           +15.0 ps           +10.0 ps
hold slack, func, FF         +3.4 ps            +4.2 ps            +3.4 ps            +4.2 ps
worst slew, SS               330.8 ps           323.0 ps           293.9 ps           317.5 ps
router markers, DRC markers  20,240, 11,242     20,240, 11,242     0, 0               0, 0
wire length                  314,065 um         314,065 um         314,065 um         314,065 um
static IR drop               1.27% (8.9 mV)     1.27% (8.9 mV)     1.27% (8.9 mV)     1.27% (8.9 mV)
RVT share                    0.6%               86.3%              0.6%               86.3%
TT leakage, standard cells   65.4 uW            23.0 uW            65.4 uW            23.0 uW
============================ ================== ================== ================== ==================

Slack, slew, markers, IR drop and wire length are sign-off's, the rest are from the stage logs.

After the run: r08b, the recovery with a slew margin
====================================================

The recovered block kept 317.5 ps of slew on the ``scan_en`` tree, 2.5 ps under the limit, because the recovery
held Liberty's 320 ps with no margin, as the rework in r07's record had shown. Commit ``b85095f`` holds the
recovery to the 290 ps threshold of ``5_3_vt``: ``set_max_transition`` tightens the limit in the recovery's
session and is set again each time a mode's constraints are read, so a swap whose driver puts a pin over 290 ps
is undone. It was tried on the rework's closed block first (1,116 s on four threads, 160 more swaps undone in the
first round), and ``signoff --only electrical,slack,frozen`` passed there with a worst slew of 290 ps at SS.

The repository at ``b85095f`` was then cloned, r08's build folder up to ``6_gds`` was copied into it, and ``make eco
views THREADS=4`` ran only the recovery (1,102 s), the stream and the views; no earlier stage was redone, since
every stage's inputs hashed as in r08. This is r08b. It is not a clean-clone run, and its sign-off did not write ``runs/signoff.csv``. The recovery
reached 86.0% RVT (SLVT 0.8%, LVT 13.2%) and took the standard cells' TT leakage from 65.4 to 23.2 uW (r08:
86.3%, 23.0 uW). Its seven text views were byte for byte those of r08, which were copied into ``views/`` and named
under ``[[rebuilt]]`` of ``signoff/stub_router_eco.toml``. ``signoff run signoff/stub_router_eco.toml -j 3`` on
r08b's build, with those entries, gave::

    PASS  bench        14 of 14 items passed, 1813 s
    PASS  exceptions   3 of 3 items passed, 2507 s
    PASS  clocks       10 of 10 items passed, 2507 s
    PASS  constrained  19 of 19 items passed, 2507 s
    PASS  sdc          20 of 20 items passed, 2509 s
    PASS  gatesim      22 of 22 items passed, 2597 s
    PASS  drc          3 of 3 items passed, 2611 s
    PASS  mutants      2 of 2 items passed, 2741 s
    PASS  rtl          7 of 7 items passed, 3022 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router_eco: 31 passed; not applicable: antenna, levels, faults

``rebuilt`` found the seven committed views equal to those that r08b's build wrote (for the timing models, no
entry differs), and ``record`` found the recovered block's figures within its tolerances of ``runs/signoff.csv`` at
``b85095f``, which still held run r07's rows. Setup at SS is +10.0 ps and hold at FF +4.2 ps, as in r08; the worst slew is 290.0 ps at SS,
on the ``SE`` pin of ``g_link[0].u_link_input.accepted_count[8]`` (r08: 317.5 ps), and the static drop 1.27%
(8.87 mV, ``VSS``) at 90.64 mW.

Every own script passed on r08b's recovered block (``make -k own-checks`` with its database, netlist and the RVT
bar): every chain shifts, no control output is unknown from edge R + 2 to R + 501 in ``eco/7_eco.v``, the Vt
shares are as above, utilization 57.2%, and the clock figures equal those of r08's recovered block at every corner.

After the run: r08c, the hold margin at seven scan inputs
=========================================================

Seven hold ends kept 3.4 to 6 ps at FF on r08's closed block, under the 6 ps that the block keeps for flat chip
timing. Each is a scan input fed straight from the previous flip-flop, such as ``g_link[3].u_link_input.timer[10]``
from ``timer[7]``, so the only cell on the path is the launching flip-flop, whose setup slack (43.9 ps for
``timer[7]``) lies under the 100 ps floor of the hold swap. As RVT, ``timer[7]`` gives that end 12.2 ps of hold and
keeps 18.4 ps of setup, read in an OpenROAD session on r08's closed block.

Commit ``527d57f`` adds a last step to ``5_3_vt``: the launching flip-flop of each end still under 6 ps takes RVT
where every path through it keeps the 15 ps setup swap margin and no hold end at its inputs falls under 6 ps, and
the swap is undone otherwise. It was run from r08's routed database (a clone of ``527d57f`` with r08's build
folder copied in, so that ``make gds`` redid only ``5_3_extract``, ``5_3_vt``, ``6_final`` and the stream, on four
threads). This is r08c, not a clean-clone run::

    hold swap: 333 cells to RVT; setup 20.71 ps, hold 3.42 ps
    launching flip-flops: 7 to RVT; setup 20.71 ps, hold 6.00 ps, 0 hold ends under 6.0 ps

``signoff run signoff/stub_router.toml --only slack,electrical,routing,lvs,drc,clocks`` passed all six on r08c's
closed block: setup +15.0 ps at SS as in r08, hold +6.0 ps at FF (r08: +3.4 ps), 5.8 ps at TT and 6.0 ps at SS.
The stage judges hold at SS and FF only, so the TT figure is under the 6 ps margin. The leakage recovery of
``b85095f`` on it (879 s) reached 86.0% RVT and 23.2 uW of standard-cell TT leakage, as r08b, and ended at
+10.0 ps of setup at SS and +5.2 ps of hold at FF in its own timing report (r08b: +4.2 ps), since its hold floor is
1 ps. A hold floor of 6 ps was tried on the same closed block and the recovery stopped with one end in each mode
that its settle step could not bring back over the floor (the log does not name it), so the floor stays at 1 ps.
``signoff run signoff/stub_router_eco.toml --only slack,electrical,frozen,lvs,rebuilt`` on r08c's recovered
block passed all
five, with the views committed here under ``[[rebuilt]]``: setup +10.0 ps at SS, hold +5.2 ps at FF and 8.6 ps at
TT, and a worst slew of 290.0 ps at SS.

The three timing models that r08c's build wrote differ from r08's in a few arcs (12 lines of the FF model), and the
LEF, pin file and constraints are the same. The committed views are r08c's, so that ``rebuilt`` compares the
release run's build with views of the flow that it runs.

What this run settled, and what follows
=======================================

- One ``make signoff RECORD=1`` from a clean clone builds and signs off both the closed block and its leakage
  recovery, with every own script passing on both databases. The router's patches reach the stream again, and the
  slew swap of ``5_3_vt`` keeps the closed block under 294 ps.
- Setup at SS (+15.0 ps) is above r03's +7.0 ps, and hold at FF (+3.4 ps) above r03's +0.4 ps.
- The database that ships is built by ``5_3_vt`` of ``527d57f`` and the recovery of ``b85095f``, judged here in
  parts by r08b and r08c. The release run, one ``make signoff RELEASE=1`` from a clean clone of the release
  commit, is still to be made, and is the first full run of both changes.

What is thin or unchecked
=========================

- Every figure that touches the memories rests on their typical view with a 10% derate.
- In r08, seven scan inputs kept between 3.4 and 6 ps of hold at FF, under the 6 ps kept for flat chip timing.
  On r08c's closed block they have 6.0 ps, but hold at TT is 5.8 ps, and the recovered block has 5.2 ps at FF,
  because the recovery's hold floor is 1 ps and a 6 ps floor did not settle.
- The DRC deck ran on 44 of the die's 216 windows, as signoff chooses them, not on the whole die.
- The ``rtl`` check rests on 20,000 random cycles for two compare points (``config_word[30]``,
  ``config_word[31]``), not on a proof.

