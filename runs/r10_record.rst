===============================================
r10: the crossbar fix, a record run that failed
===============================================

Commit ``79b0122`` changed the crossbar's round-robin pointer (review row W3), so the block had to be built again
before release 1.0.1 could be released. This run is one ``make signoff RECORD=1 THREADS=8`` from a clean clone of
``79b0122`` beside the specification's limits, with an empty ``build/``. It failed on the outline goal, because the
new netlist crossed a rounding step of the floorplan, and the fix of that rule is committed after it.

The run
=======

Stage times on eight threads (the bench and the mutant draws shared the machine during detailed routing):

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        73       4_clock        287      7_eco          675
2_floorplan    13       5_1_grt        372      7_gds          23
2_power        11       5_2_route      6,691    views          397
3_global_place 183      5_3_extract    65       signoff        2,877
3_scan         10       5_3_vt         361      whole run      12,278
3_repair       56       6_final        144
3_place        26       6_gds          14
============== ======== ============== ======== ============== ========

``views`` is the sum of the eight view stages, and ``signoff`` the rest of the run: both sign-off runs, one after the
other as ``RECORD=1`` makes them, with the own scripts beside them. Global routing ended with no overflow, and detailed routing took
seven iterations (16,490, 1,817, 1,164, 19, 1, 1 and 0 violations). The routed Vt stage read::

    routed: setup 12.81 ps, hold -1.62 ps, 279 hold ends under 6.0 ps
    setup swap: 38 cells to SLVT, setup 15.26 ps
    slew swap: 4 drivers over 290 ps, 4 to SLVT, 1 drivers over it after
    hold swap: 354 cells to RVT; setup 15.26 ps, hold 1.92 ps
    launching flip-flops: 6 to RVT; setup 15.26 ps, hold 4.77 ps, 1 hold ends under 6.0 ps

The leakage recovery moved the block to 85.9% RVT (SLVT 0.7%, LVT 13.4% of 51,503 cells) and took the standard
cells' TT leakage from 64.8 to 22.7 uW. Its own timing report::

    func   slow  setup wns     10.2 ps tns        0.0 ps (0)   hold wns     19.1 ps tns        0.0 ps (0)
    func   fast  setup wns    274.6 ps tns        0.0 ps (0)   hold wns      4.7 ps tns        0.0 ps (0)

Sign-off
========

The closed block::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 19659 (at most 19500)
    SIGNOFF FAIL stub_router (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recovered block::

    FAIL  rebuilt      0 of 7 items passed, 1 s
    FAIL  goals        4 of 5 items passed, 0 s
    SIGNOFF FAIL stub_router_eco (not signed off): 28 passed; failed: rebuilt, goals; not applicable: antenna, levels, faults, record

``rebuilt`` compares the views that the run built with release 1.0's in ``views/``, so it must fail on any new
netlist. Here every file differs, the LEF and pin file too, because the die changed (below).

Every other check passed. On the closed block setup was +15.3 ps at SS, hold +4.8, +9.8 and +14.3 ps at FF, TT and
SS, and IR drop 1.32% (9.27 mV) at 91.04 mW; on the recovered block setup +10.2 ps, hold +4.7, +10.4 and +19.1 ps,
and IR drop 1.32% (9.25 mV) at 90.52 mW. Power and IR drop are estimates on the memories. Both had 0 router
violations and 0 judged DRC markers.

Every own script passed on both databases: all eight chains shift, no control output is unknown after reset in
the three netlists, SLVT is 0.7%, RVT 85.9% after recovery, the floorplan held 51.5% and the port registers lay
within 5.7 ps of the mean arrival at SS.

Cause and fix
=============

The floorplan takes the core from the synthesized area of cells and macros at 52% utilization and rounds the die
width to the 0.54 um grid. The crossbar fix and synthesis gave 9,809.3 um2 against r09's 9,791.7 um2, which moved
the rounded width from 113.94 to 114.48 um. The die grew to 114.48 x 171.72 um (19,658.5 um2), over the outline goal
of 19,500 um2, and its core held 51.5%. Because the height follows the die and not the core, rounding the width can
miss the utilization by half a point. Commit ``6cbf4bd`` takes whichever of the two grid widths brings the core
nearest 52%. For r10's netlist that is 113.94 x 170.91 um at 52.0%, the outline of release 1.0, and r09's netlist
keeps its die under either rule. A floorplan of r10's netlist with the fix gave::

    cell area 9809.3 um2, die 113.94 x 170.91 um

The pins, macros and every later stage follow the die, so the views of r10 differ from the committed ones in every
file, and they are not committed. ``runs/signoff.csv`` keeps the rows of r08 and r09, since r10 did not sign off.

=============================== ========================= =========================
figure                          r09 (release 1.0)         r10 (79b0122)
=============================== ========================= =========================
cells and macros at floorplan   9,791.7 um2               9,809.3 um2
die                             113.94 x 170.91 um        114.48 x 171.72 um
setup at SS, closed block       +15.0 ps                  +15.3 ps
hold at FF, closed block        +6.0 ps                   +4.8 ps
RVT after recovery              86.0%                     85.9%
outline goal                    met                       missed
=============================== ========================= =========================

The picture of the recovered block is ``runs/pictures/r10_units.png``.

Run r11, one ``make signoff RECORD=1`` from a clean clone of ``6cbf4bd``, which holds the crossbar fix, the
stronger bench and the floorplan rule, was started after r10. Its floorplan gave the 113.94 x 170.91 um die, and at
global route it read as r09 did at that stage::

    func   slow  setup wns      0.2 ps tns        0.0 ps (0)   hold wns      9.3 ps tns        0.0 ps (0)
    func   fast  setup wns    271.0 ps tns        0.0 ps (0)   hold wns      4.8 ps tns        0.0 ps (0)

with no overflow. It had not finished when this record was written, so it has no record of its own yet.
