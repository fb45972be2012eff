==========================================================
r12: the record run of release 1.0.1, and r11 that stopped
==========================================================

Release 1.0.1 holds the crossbar fix of commit ``79b0122`` and the floorplan rule of commit ``6cbf4bd``. Its
views and the rows of ``runs/signoff.csv`` had to come from one build of both changes before the release run.

r11
===

Run r11 was one ``make signoff RECORD=1 THREADS=8`` from a clean clone of ``6cbf4bd``. It reached detailed routing
(its floorplan and global route are given in ``r10_record.rst``) and stopped there, when the session that ran it
ended. It gave no verdict and no figure beyond global route. Its databases up to ``5_1_grt`` were kept and served
below as a comparison.

r12: the run
============

The repository at commit ``352598e`` was cloned into an empty folder beside the specification's limits, and
``make gds eco views THREADS=14`` was run there with an empty ``build/``. Commits ``6cbf4bd`` to ``352598e``
change only records and the README, so the RTL, bench, constraints and flow are those of ``6cbf4bd``. This run
built the closed block, its leakage recovery and the seven text views, and it used 14 threads where r11 used eight.

Each database up to ``5_1_grt`` (``1_synth.v`` and ``2_floorplan`` to ``5_1_grt``) is byte for byte r11's, so the
stages up to global routing give the same result on eight threads and on 14. Detailed routing is not known to
do the same, so the release run uses 14 threads as well. Stage times on 14 threads, with nothing else on the
machine before the sign-off runs below:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        63       4_clock        264      7_eco          699
2_floorplan    13       5_1_grt        291      7_gds          17
2_power        11       5_2_route      3,551    views          337
3_global_place 184      5_3_extract    44       whole build    6,064
3_scan         12       5_3_vt         266
3_repair       54       6_final        146
3_place        24       6_gds          16
============== ======== ============== ======== ============== ========

``views`` is the sum of the eight view stages. The floorplan gave the 113.94 x 170.91 um die of release 1.0.
Global routing ended with no overflow, and detailed routing took six iterations (16,028, 1,776, 1,138, 49, 0 and 0
violations). The routed Vt stage read, on the wires extracted by ``5_3_extract``::

    routed: setup -10.09 ps, hold 0.80 ps, 355 hold ends under 6.0 ps
    slew swap: 3 drivers over 290 ps, 3 to SLVT, 1 drivers over it after
    setup swap: 78 cells to SLVT, setup 19.19 ps
    hold swap: 445 cells to RVT; setup 19.19 ps, hold 3.30 ps
    launching flip-flops: 18 to RVT; setup 19.19 ps, hold 5.98 ps, 2 hold ends under 6.0 ps

    6_final_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns     19.2 ps tns        0.0 ps (0)   hold wns     12.4 ps tns        0.0 ps (0)
    func   fast  setup wns    275.9 ps tns        0.0 ps (0)   hold wns      6.0 ps tns        0.0 ps (0)

The leakage recovery moved the block to 85.7% RVT (SLVT 0.8%, LVT 13.5% of 51,467 cells) and took the standard
cells' TT leakage from 65.3 to 23.5 uW, and the block's from 1,354.4 to 1,312.4 uW. Its own timing report::

    func   slow  setup wns     10.0 ps tns        0.0 ps (0)   hold wns     16.7 ps tns        0.0 ps (0)
    func   fast  setup wns    274.1 ps tns        0.0 ps (0)   hold wns      5.5 ps tns        0.0 ps (0)

Views and record
================

``make views-commit`` copied the seven text views into ``views/``. The LEF and the pin file equal release 1.0's,
as die, pins and macros did not move; the three timing models and the two constraint files differ, as the netlist
and the clock tree did.

The figures of ``runs/signoff.csv`` were then renewed on this build by ``signoff run signoff/stub_router.toml
--only bench,size,placement,routing,power,slack,constrained,exceptions --record`` and the same for
``signoff/stub_router_eco.toml``, one after the other, each with its own ``--out``. These are the checks whose
figures the file holds. Each of these runs ends SIGNOFF PARTIAL, since ``--only`` leaves the other checks out, and
every check in them passed. No full sign-off run was made on this build; the release run judges the same
content in full. The rows that moved from
release 1.0's (r08 and r09):

====================== ===================== ===================== ===================== =====================
figure                 closed, r09           closed, r12           recovered, r09        recovered, r12
====================== ===================== ===================== ===================== =====================
``synth_cells``        43,095                43,299                43,095                43,299
``cell_area_um2``      7,651.22              7,616.87              7,651.22              7,616.87
``setup_slack_ns``     0.014994              0.019194              0.010014              0.009577
``hold_slack_ns``      0.005778              0.005984              0.005245              0.005514
``timed_endpoints``    40,218                40,202                40,218                40,202
``power_mw``           91.1561               91.1824               90.6375               90.6576
``wire_length_um``     314,065               314,874               314,065               314,874
====================== ===================== ===================== ===================== =====================

The other eleven figures of each name (the six bench figures, ``die_area_um2``, ``core_area_um2``, ``period_ns``,
``exceptions`` and ``excepted_endpoints``) kept their values. The r09 columns are the rows that the file held
before: r09's slack rows and r08's others, which r09's ``record`` check had found equal within its tolerance.

Own scripts
===========

``make -k own-checks-all THREADS=4`` ran on this build after the views, beside the partial sign-off runs, and every
own script passed on both databases. Every chain shifts, in the simulation and in the database: chains 0, 2, 4 and
6 hold 1,177 flip-flops and invert, chains 1, 3, 5 and 7 hold 1,178 and do not (9,420 flip-flops; release 1.0 had
eight chains of 1,178, none inverting, as the crossbar fix took four flip-flops out). No control output is unknown
from edge R + 2 to R + 501 with ``rst_n`` low at three edges, in ``1_synth.v``, ``6_final.v`` and
``eco/7_eco.v``. The Vt shares are SLVT 0.8%, LVT 98.3%, RVT 0.9% of 51,467 cells on the closed block and SLVT
0.8%, LVT 13.5%, RVT 85.7% after recovery. The core is 111.78 x 168.75 um (1.510:1), with 52.0% utilization at the
floorplan and 57.0% at the end. With extracted parasitics, one OpenROAD session a corner:

========= ========== ============================= ======== ========================== ==================
corner    database   insertion, 9,420 flip-flops   skew     683 port registers         from the mean
========= ========== ============================= ======== ========================== ==================
SS        closed     183.9 to 232.8 ps (208.2)     48.9 ps  208.2 to 215.6 ps          7.4 ps
SS        recovered  183.8 to 232.7 ps (208.1)     48.9 ps  208.1 to 215.4 ps          7.4 ps
TT        closed     131.2 to 167.2 ps (149.3)     36.1 ps  150.0 to 155.3 ps          6.0 ps
TT        recovered  131.1 to 167.2 ps (149.2)     36.1 ps  149.9 to 155.2 ps          6.0 ps
FF        closed     101.8 to 130.8 ps (116.6)     29.0 ps  117.7 to 121.8 ps          5.2 ps
FF        recovered  101.7 to 130.7 ps (116.6)     29.0 ps  117.7 to 121.7 ps          5.2 ps
========= ========== ============================= ======== ========================== ==================

The tree is 23 ps shorter at the mean than release 1.0's at SS (231.0 ps in r09) and spreads over 48.9 ps against
r09's 21.9 ps; r10, of the same RTL on the wider die, read 48.6 ps. A listing of every flip-flop's SS arrival on the
closed block (an OpenROAD session outside the flow with the clock-skew script's settings, not committed) shows the
spread between gated and free branches: the 4,293 flip-flops on the free leaves lie from 207.6 to 215.6 ps, while
the 1,316 that arrive before 195 ps are all behind clock gates (768 on the output buffers' entries, 198 on the link
inputs' skid buffers, 241 on transform-pipeline stages, 69 on the crossbar's port stubs, 40 on reorder-port
counters), and so are the 474 that arrive after 220 ps (reorder ports' counters, pipeline stage 5, the configuration
decoder). The tree builder balances gated against free branches coarsely; in r09 every flip-flop, gated or free, lay
within 21.9 ps. Setup and hold are met with this tree (above) and the port registers stay within 7.4 ps of the mean;
why the builder's result moved this far with four flip-flops less and the same die was not investigated further.

The picture of the recovered block is ``runs/pictures/r12_units.png``.
