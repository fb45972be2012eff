====================================
r14: the record run of release 1.0.2
====================================

Release 1.0.2 carries two fixes to release 1.0.1. A link that reported, was disabled and enabled again before the
window opened kept its old report and never reported again (review row W4, RTL commit ``13a75e0``). Sign-off's
shift mode held ``scan_en`` at 1 on the port, which stops the clock at every clock gate in OpenSTA, so it left the
5,127 flip-flops behind clock gates and the paths from ``scan_en`` untimed (review row C12). Commit ``df1948a``
moved the flow's reading into ``constraints/shift.sdc``, which now holds the scan flip-flops' SE pins at 1 and
leaves ``scan_en`` free with its budget. The views and the rows of ``runs/signoff.csv`` had to come from one build
of both changes before the release run.

The run
=======

The repository at commit ``df1948a`` was cloned into an empty folder beside the specification's limits, and
``make signoff RECORD=1 THREADS=12`` was run there with an empty ``build/``. It built the closed block, its leakage
recovery and the seven text views, ran ``signoff run --record`` on both configurations one after the other, and
ran every own script on both databases beside them. It took 5,884 s. Stage times on 12 threads:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        50       4_clock        155      7_eco          366
2_floorplan    10       5_1_grt        159      7_gds          9
2_power        9        5_2_route      2,709    views          203
3_global_place 127      5_3_extract    27       signoff        1,792
3_scan         10       5_3_vt         154      whole run      5,884
3_repair       35       6_final        89
3_place        16       6_gds          11
============== ======== ============== ======== ============== ========

``views`` is the sum of the eight view stages, and ``signoff`` the wall time of the two sign-off runs, which ran
one after the other with the own scripts beside them.

The floorplan gave the 113.94 x 170.91 um die of release 1.0.1. Global routing ended with no overflow and read
+0.1 ps of setup at SS and +5.0 ps of hold at FF. Detailed routing took seven iterations (16,300, 1,849, 1,159, 24,
1, 1 and 0 violations). The routed Vt stage read, on the wires extracted by ``5_3_extract``::

    routed: setup 14.04 ps, hold 0.57 ps, 286 hold ends under 6.0 ps
    slew swap: 6 drivers over 290 ps, 6 to SLVT, 2 drivers over it after
    setup swap: 26 cells to SLVT, setup 15.32 ps
    hold swap: 304 cells to RVT; setup 15.32 ps, hold 3.99 ps
    launching flip-flops: 20 to RVT; setup 15.32 ps, hold 6.00 ps, 0 hold ends under 6.0 ps

The flow's own timing of the closed block (``6_final_timing.rpt``), with shift read from the new
``constraints/shift.sdc``::

    func   slow  setup wns     15.3 ps tns        0.0 ps (0)   hold wns      8.4 ps tns        0.0 ps (0)
    func   fast  setup wns    261.9 ps tns        0.0 ps (0)   hold wns      6.0 ps tns        0.0 ps (0)
    shift  slow  setup wns   2190.4 ps tns        0.0 ps (0)   hold wns      8.4 ps tns        0.0 ps (0)
    shift  fast  setup wns   2601.8 ps tns        0.0 ps (0)   hold wns      5.7 ps tns        0.0 ps (0)

The leakage recovery moved the block to 86.2% RVT (SLVT 0.8%, LVT 13.0% of 51,781 cells) and took the standard
cells' TT leakage from 65.5 to 23.1 uW. Its own timing report::

    func   slow  setup wns     10.1 ps tns        0.0 ps (0)   hold wns     20.2 ps tns        0.0 ps (0)
    func   fast  setup wns    271.8 ps tns        0.0 ps (0)   hold wns      5.4 ps tns        0.0 ps (0)
    shift  slow  setup wns   2047.9 ps tns        0.0 ps (0)   hold wns     20.2 ps tns        0.0 ps (0)
    shift  fast  setup wns   2572.4 ps tns        0.0 ps (0)   hold wns      5.4 ps tns        0.0 ps (0)

The netlist holds 314 cells more than r13's (51,781 against 51,467) and 32 um2 more cell area (7,649.0 against
7,616.9 um2), on the same die.

Sign-off
========

The closed block (``signoff/stub_router.toml``) gave SIGNOFF PASS::

    PASS  rtl          7 of 7 items passed, 832 s
            note: not a full proof: 2 of 29839 compare points rest on 20000 random cycles (config_word[30], config_word[31])
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stub_router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recovered block (``signoff/stub_router_eco.toml``) passed every check but ``rebuilt``, which compared the
committed views of release 1.0.1 with the ones that this build wrote, as expected for a new netlist::

    FAIL  rebuilt      2 of 7 items passed, 1 s
            fail views/stub_router_SS.lib: 2593 entries differ from build/flow/views/stub_router_SS.lib: ...
            fail views/stub_router_func.sdc: differs from build/flow/views/stub_router_func.sdc
            fail views/stub_router_shift.sdc: differs from build/flow/views/stub_router_shift.sdc
    ...
    SIGNOFF FAIL stub_router_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

``frozen`` passed all 26 items. ``make views-commit`` of this build then gave the committed views (commit
``50a87d2``), together with the rows that ``--record`` wrote. The LEF and the pin file equal release 1.0.1's.

Sign-off's shift mode now times every flip-flop. Its worst setup paths in shift start at ``scan_en`` and end at
``scan_out`` and at the clock gates' and memories' enables, and its worst hold paths are those of functional mode:

=============================== =========================================== ===========================================
figure                          closed block (``6_final``)                  recovered block (``eco/7_eco``)
=============================== =========================================== ===========================================
setup slack, func, SS / TT / FF +15.3 / +188.0 / +274.2 ps                  +10.1 / +183.3 / +271.8 ps
hold slack, func, SS / TT / FF  +8.4 / +7.7 / +5.6 ps                       +20.2 / +13.0 / +5.4 ps
hold slack, shift, SS / TT / FF +8.4 / +7.7 / +5.6 ps                       +20.2 / +13.0 / +5.4 ps
setup, shift, SS, to registers  +2,955.7 ps, ``scan_en`` to the write       +2,792.4 ps, ``scan_en`` to the SE pin of
                                enable of port 1's reorder buffer           port 0's counter clock gate
output setup, shift, SS         +2,190.4 ps, ``scan_en`` to ``scan_out[5]`` +2,047.9 ps, ``scan_en`` to ``scan_out[6]``
worst hold end, FF              ``rx0_valid`` to link 0's ``pin_valid``     ``g_port[3].u_reorder_port.write_stub[45]``
                                                                            to ``port_stub[43]`` (scan input)
worst slew, SS                  312.8 ps (``_51685_/A``, limit 320 ps)      309.4 ps (same pin)
clock slew at registers, TT     30.1 ps (limit 60 ps)                       29.7 ps
port register skew, SS          8.8 ps (limit 50 ps)                        8.8 ps
static IR drop, VDD / VSS       1.25% (8.73 mV) / 1.13% (7.92 mV)           1.24% (8.70 mV) / 1.13% (7.90 mV)
power, workload, TT             91.12 mW, estimate                          90.59 mW, estimate
router, DRC, LVS                0 violations; 0 markers judged on 44 of     as the closed block
                                216 windows; 0 opens, 0 shorts
timed endpoints                 40,309 (r13: 40,202)                        40,309
=============================== =========================================== ===========================================

Every figure that rests on the memories is an estimate. Hold at FF is under the 6 ps that the block keeps for flat
chip timing on both databases, +5.6 ps closed and +5.4 ps recovered, while the flow's own report of the closed
block read +6.0 ps; sign-off's limit of 0 ps is met. The worst static drop points are the memory clock buffers
``clkbuf_macro_116459`` and ``clkbuf_macro_66454`` at x = 47.5 um, y = 118 um, beside port 1's reorder buffer, as in
r13, at a lower drop (1.25% against 1.41%).

Own scripts
===========

Every own script passed on both databases. Every chain shifts, in the simulation and in the database: chains 0, 2,
4 and 6 hold 1,177 flip-flops and invert, chains 1, 3, 5 and 7 hold 1,178 and do not (9,420 flip-flops). No control
output is unknown from edge R + 2 to R + 501 with ``rst_n`` low at three edges, in ``1_synth.v``, ``6_final.v`` and
``eco/7_eco.v``. The Vt shares are SLVT 0.8%, RVT 86.2% of 51,781 cells after recovery. The core is 111.78 x
168.75 um, with 51.9% utilization at the floorplan and 57.1% at the end. With extracted parasitics, one OpenROAD
session a corner:

========= ========== ============================= ======== ========================== ==================
corner    database   insertion, 9,420 flip-flops   skew     683 port registers         from the mean
========= ========== ============================= ======== ========================== ==================
SS        closed     200.1 to 235.6 ps (216.6)     35.5 ps  213.7 to 217.8 ps          2.9 ps
SS        recovered  200.0 to 235.5 ps (216.5)     35.5 ps  213.7 to 217.7 ps          2.8 ps
TT        closed     142.7 to 168.9 ps (155.5)     26.2 ps  154.0 to 157.0 ps          1.5 ps
TT        recovered  142.6 to 168.8 ps (155.4)     26.2 ps  154.0 to 156.9 ps          1.5 ps
FF        closed     110.7 to 131.4 ps (121.4)     20.8 ps  120.7 to 123.1 ps          1.7 ps
FF        recovered  110.6 to 131.4 ps (121.3)     20.8 ps  120.7 to 123.1 ps          1.7 ps
========= ========== ============================= ======== ========================== ==================

The tree spreads over 35.5 ps at SS against r13's 48.9 ps. No change was made to the clock stage, so review row
C11 stays open. The clock-gate report (``scripts/clock_gate_offsets.tcl`` at SS, as ``make clock-gates`` runs it)
on the closed block, after the run::

    SS, extracted: 4293 free flip-flops, 213.0 to 218.4 ps (mean 216.1)
    SS, estimated: 4293 free flip-flops, 320.8 to 342.6 ps (mean 330.2)
    SS, extracted: 97 gates, their flip-flops' mean from -16.0 to +19.5 ps of the free mean
    SS, estimated: 97 gates, their flip-flops' mean from -10.6 to +16.2 ps of the free mean

The gates lie closer to the free mean than in r13 (-28.1 to +20.7 ps extracted, -13.2 to +23.0 ps estimated), on
both parasitics. Why was not investigated.

The picture of the recovered block is ``runs/pictures/r14_units.png``.
