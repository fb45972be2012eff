====================================
r15: release 1.0.2, the release run
====================================

Release 1.0.2 is release 1.0.1 with the re-enable fix of commit ``13a75e0`` (review row W4), shift constraints
that hold the scan flip-flops' SE pins instead of ``scan_en`` (commit ``df1948a``, review row C12) and the bench
of commit ``f3f0727``. The record run r14 built both changes from a clean clone, and its build gave the committed
views and the rows of ``runs/signoff.csv`` (``r14_record.rst``). This run is the release run of release 1.0.2.

The run
=======

The repository at commit ``50a87d2`` was cloned into an empty folder beside the specification's limits, and
``make signoff RELEASE=1 THREADS=12`` was run there with an empty ``build/``. Between ``df1948a``, which r14
built, and ``50a87d2`` the flow's inputs changed only in ``constraints/shift.sdc``, where a comment moved next to
the case analysis that it explains; the bench gained the overlap bursts of ``f3f0727``, and views, records and
documents changed. ``RELEASE=1`` gives both ``signoff run`` invocations ``--release``, and both reports say
``"release": true``. The run wrote no ``runs/signoff.csv``, and its ``record`` check compared its figures with the
rows that r14's build wrote.

It took 5,227 s on 12 threads, against r14's 5,884 s, in which the two sign-off runs had gone one after the other.
Stage times:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        32       4_clock        153      7_eco          423
2_floorplan    8        5_1_grt        117      7_gds          13
2_power        7        5_2_route      2,484    views          236
3_global_place 104      5_3_extract    24       signoff        1,322
3_scan         7        5_3_vt         145      whole run      5,227
3_repair       32       6_final        94
3_place        16       6_gds          10
============== ======== ============== ======== ============== ========

``views`` is the sum of the eight view stages. ``signoff`` is the rest of the run: both sign-off runs and ``make
own-checks-all`` side by side, the longest check being ``rtl`` (1,182 s and 1,191 s). The whole run is the wall
time of ``make``.

Every database of r14 was built again byte for byte: ``1_synth.v`` and the databases from ``2_floorplan`` to
``6_final`` and ``eco/7_eco``, with the same netlists and DEF. The SPEF differs only in its date line, and the two
streams only in their time stamps (KLayout's ``LayoutDiff`` finds their geometry equal). The stage logs print r14's
lines, among them detailed routing's seven iterations (16,300, 1,849, 1,159, 24, 1, 1 and 0 violations) and::

    routed: setup 14.04 ps, hold 0.57 ps, 286 hold ends under 6.0 ps
    launching flip-flops: 20 to RVT; setup 15.32 ps, hold 6.00 ps, 0 hold ends under 6.0 ps
    after recovery: 51781 cells, SLVT 0.8%, LVT 13.0%, RVT 86.2%, TT leakage 1312.0 uW (standard cells 23.1 uW, macros 1289.0 uW)

The seven text views that ``make views`` wrote are byte for byte the files committed under ``views/`` from r14's
build.

Sign-off
========

Both configurations gave SIGNOFF PASS with ``--release``. The closed block's run (``signoff/stub_router.toml``),
its last lines::

    PASS  rtl          7 of 7 items passed, 1182 s
            note: not a full proof: 2 of 29839 compare points rest on 20000 random cycles (config_word[30], config_word[31])
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recovered block's run (``signoff/stub_router_eco.toml``), its last lines::

    PASS  rtl          7 of 7 items passed, 1191 s
            note: not a full proof: 2 of 29839 compare points rest on 20000 random cycles (config_word[30], config_word[31])
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router_eco: 31 passed; not applicable: antenna, levels, faults

On the recovered block ``rebuilt`` passed all seven committed views and ``frozen`` all 26 items. ``record`` passed
on both, every figure equal to r14's row. ``mutants`` on the default draw caught 29 of 30 and 20 of 20, with one
mutant of each set proved equivalent; survivor 25 is the one listed for the default draw in ``mutant_draws.rst``.
``drc`` ran the deck on 44 of the die's 216 windows and judged no marker (16,879 markers lie in the 15 rules that
stock blocks break too). Every figure of both reports equals r14's, so the table of ``r14_record.rst`` holds for
this run:

=============================== =========================================== ===========================================
figure                          closed block (``6_final``)                  recovered block (``eco/7_eco``)
=============================== =========================================== ===========================================
verdict                         SIGNOFF PASS, 29 passed, 5 not applicable   SIGNOFF PASS, 31 passed, 3 not applicable
setup slack, func, SS / TT / FF +15.3 / +188.0 / +274.2 ps                  +10.1 / +183.3 / +271.8 ps
hold slack, SS / TT / FF        +8.4 / +7.7 / +5.6 ps, func and shift       +20.2 / +13.0 / +5.4 ps, func and shift
setup, shift, SS                +2,190.4 ps, ``scan_en`` to ``scan_out[5]`` +2,047.9 ps, ``scan_en`` to ``scan_out[6]``
static IR drop, VDD / VSS       1.25% (8.73 mV) / 1.13% (7.92 mV)           1.24% (8.70 mV) / 1.13% (7.90 mV)
power, workload, TT             91.12 mW, estimate                          90.59 mW, estimate
clock slew at registers, TT     30.1 ps (limit 60 ps)                       29.7 ps
worst slew, SS                  312.8 ps (limit 320 ps)                     309.4 ps
=============================== =========================================== ===========================================

Every figure that rests on the memories is an estimate. Hold at FF, +5.6 ps closed and +5.4 ps recovered, is
under the 6 ps that the block keeps for flat chip timing; sign-off's limit of 0 ps is met in both modes.

Own scripts
===========

Every own script passed on both databases (``make own-checks-all`` beside the sign-off runs), with r14's figures:
every chain shifts (chains 0, 2, 4 and 6 hold 1,177 flip-flops and invert, chains 1, 3, 5 and 7 hold 1,178 and do
not), no control output is unknown from edge R + 2 to R + 501 in ``1_synth.v``, ``6_final.v`` and ``eco/7_eco.v``,
86.2% RVT after recovery, 51.9% utilization at the floorplan, and at SS a clock skew of 35.5 ps with the 683 port
registers within 2.9 ps of the mean (2.8 ps after recovery).

DRC beyond the release run's windows
====================================

The drc check runs the deck on 44 of the die's 216 windows, which it draws. Beside and after this run,
``signoff run signoff/stub_router_eco.toml -D flow=build/flow --only drc --seed N -j 2`` was run on r14's recovered
block for seeds 1 to 8 and 13 to 18, each with its own ``--out``. Its stream has the geometry of r15's (KLayout's
``LayoutDiff`` finds them equal), so these draws judge the layout that ships. Every one passed (0 markers judged,
16,520 to 17,879 markers in the rules that stock blocks break too, 759 to 956 s each). Each run is SIGNOFF
PARTIAL, since ``--only`` leaves the other checks out. Seeds 9 to 12 were not run.

With the release draw they cover 172 of the 216 windows (``scripts/drc_windows.py``; # marks a covered window, .
one that no draw covered, M a memory over a quarter of it or more)::

    covered 172 of 216 windows
     17 # .M.M. # # # # # # .M.M
     16 # #M#M# # # # # # . .M.M
     15 # #M#M# # # # # # # .M.M
     14 # #M.M# #M# # # # # # .
     13 # # # # .M# # # # # . .
     12 # #M.M# #M# # # # # # .
     11 # #M#M# #M# # # # # .M.M
     10 # #M.M# # # # # # # .M.M
      9 # #M#M# #M# # # # # .M.M
      8 # # # # .M# # # # # # .
      7 # # # # .M# # # # # # .
      6 # .M.M# #M# # # # # #M#M
      5 # #M#M# # # # # # # #M.M
      4 # .M.M# #M# # # # # .M.M
      3 # # # # .M# # # # # # .
      2 # # # # .M# # # # # #M.M
      1 # # # # #M# # # # . .M.M
      0 # # # # # # # # # # .M.M
    not covered: 44; over a memory: 34; at the die's edge: 7; other: [(9, 1), (9, 16), (10, 13)]

The 44 windows left were not judged: 34 lie over memories, seven at the die's edge, and three in the core.
