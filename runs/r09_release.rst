==================================
r09: release 1.0, the release run
==================================

Run r08 signed off the closed block and its leakage recovery (``r08_closure.rst``). Two flow changes followed it
and were each judged only in parts, on r08's databases: commit ``b85095f`` holds the leakage recovery to 290 ps of
slew (r08b), and commit ``527d57f`` moves the launching flip-flops of scan inputs left under 6 ps of hold to RVT in
the routed Vt stage (r08c). Commit ``f7a5de4`` took the timing models from r08c's build. This run is the first
to build both changes together from a clean clone, and it is the release run of release 1.0.

The run
=======

The repository at commit ``66debe1`` was cloned into an empty folder beside the specification's limits, and
``make signoff RELEASE=1 THREADS=8`` was run there with an empty ``build/``. ``RELEASE=1`` gives both ``signoff
run`` invocations ``--release``. The Makefile refuses ``RECORD=1`` beside it, so the run wrote no
``runs/signoff.csv``, and its ``record`` check compared its figures with the rows of run r08. Stage times on eight
threads:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        64       4_clock        286      7_eco          972
2_floorplan    13       5_1_grt        265      7_gds          29
2_power        12       5_2_route      6,709    views          554
3_global_place 165      5_3_extract    62       signoff        2,627
3_scan         10       5_3_vt         430      whole run      12,525
3_repair       49       6_final        226
3_place        24       6_gds          17
============== ======== ============== ======== ============== ========

``views`` is the wall time from the end of the recovery's Vt report to the pin check, and ``signoff`` the wall time
of both sign-off runs, which ran side by side with the own scripts.

The databases up to ``5_1_grt`` are byte for byte those of r08, ``5_2_route.odb`` that of r08, and ``6_final.def``
that of r08c, as no input of those stages changed. Detailed routing again took seven iterations (16,259, 1,700,
1,201, 26, 1, 1 and 0 violations). The routed Vt stage read, on the wires extracted by ``5_3_extract``::

    routed: setup 8.99 ps, hold 0.21 ps, 314 hold ends under 6.0 ps
    setup swap: 50 cells to SLVT, setup 20.71 ps
    slew swap: 6 drivers over 290 ps, 6 to SLVT, 1 drivers over it after
    hold swap: 333 cells to RVT; setup 20.71 ps, hold 3.42 ps
    launching flip-flops: 7 to RVT; setup 20.71 ps, hold 6.00 ps, 0 hold ends under 6.0 ps

    6_final_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns     20.7 ps tns        0.0 ps (0)   hold wns      6.0 ps tns        0.0 ps (0)
    func   fast  setup wns    276.9 ps tns        0.0 ps (0)   hold wns      6.0 ps tns        0.0 ps (0)

The leakage recovery moved the block to 86.0% RVT (SLVT 0.8%, LVT 13.2% of 51,807 cells) and took the standard
cells' TT leakage from 65.4 to 23.2 uW, and the block's from 1,354.6 to 1,312.1 uW, as the memories take
1,289.0 uW. Its own timing report::

    func   slow  setup wns     10.0 ps tns        0.0 ps (0)   hold wns     10.6 ps tns        0.0 ps (0)
    func   fast  setup wns    272.5 ps tns        0.0 ps (0)   hold wns      5.2 ps tns        0.0 ps (0)

The seven text views that ``make views`` wrote from the recovered block (LEF, pin file, SS, TT and FF timing
models, func and shift constraints) are byte for byte the files committed under ``views/``.

Sign-off
========

Both configurations gave SIGNOFF PASS with ``--release``. The closed block's run (``signoff/stub_router.toml``),
its last lines::

    PASS  drc          3 of 3 items passed, 1798 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_128x64
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 17034 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1872 s
    PASS  rtl          7 of 7 items passed, 2505 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 2 of 29839 compare points rest on 20000 random cycles (config_word[30], config_word[31])
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recovered block's run (``signoff/stub_router_eco.toml``), its last lines::

    PASS  drc          3 of 3 items passed, 1810 s
    PASS  mutants      2 of 2 items passed, 1874 s
    PASS  rtl          7 of 7 items passed, 2533 s
            note: not a full proof: 2 of 29839 compare points rest on 20000 random cycles (config_word[30], config_word[31])
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router_eco: 31 passed; not applicable: antenna, levels, faults

On the recovered block ``rebuilt`` passed all seven committed views (LEF, pin file, constraints equal; no entry of
the three timing models differs) and ``frozen`` all 26 items (ports, logic, clock tree, placement, pins, pin
order, outline and every layer from V0 to V9 unchanged from the closed block). ``record`` passed on both against
the rows of run r08 in ``runs/signoff.csv``; only ``hold_slack_ns`` moved (closed block 3.4 to 5.8 ps, recovered
block 4.2 to 5.2 ps, within the 20 ps that ``record`` allows). ``lock`` and ``goals`` passed on both
(``die_area_um2`` 19,473.5 um2 against the goal of 19,500 um2). ``make signoff`` printed no error, and the make
log ends with the own scripts' report.

Figures from the two reports:

=============================== ============================================ ============================================
figure                          closed block (``6_final``)                   recovered block (``eco/7_eco``)
=============================== ============================================ ============================================
verdict                         SIGNOFF PASS, 29 passed, 5 not applicable    SIGNOFF PASS, 31 passed, 3 not applicable
setup slack, func, SS           +15.0 ps, ``tx4_ready`` to                   +10.0 ps,
                                ``tx4_data[10]``                             ``g_link[1].u_link_input.skid_count[0]`` to
                                                                             ``g_pipeline[0].local_address[0]``
setup slack, func, TT / FF      +189.2 / +275.1 ps                           +185.1 / +271.4 ps
hold slack, SS / TT / FF        +6.0 / +5.8 / +6.0 ps                        +10.6 / +8.6 / +5.2 ps
worst hold end                  TT: scan input of                            FF: scan input of
                                ``g_port[0].u_reorder_port.reply_data[61]``  ``g_port[3].u_reorder_port.port_stub[0]``
worst slew, SS                  293.9 ps (``_62309_/B``)                     290.0 ps (``SE`` of
                                                                             ``g_link[0].u_link_input.accepted_count[8]``)
worst capacitance               17.7 of 23.04 fF at FF                       17.4 of 23.04 fF at FF
clock slew at registers, TT     28.0 ps (limit 60 ps)                        27.9 ps
port register skew, func        6.3 / 5.9 / 6.3 ps at SS / TT / FF           6.2 / 6.0 / 6.2 ps (limit 50 ps)
static IR drop, VSS / VDD       1.27% (8.9 mV) / 1.06% (7.43 mV)             1.27% (8.87 mV) / 1.06% (7.42 mV)
power, workload, TT             91.16 mW, estimate                           90.64 mW, estimate
router, DRC, LVS                0 violations, 0 opens; 0 markers judged      as the closed block
                                on 44 of 216 windows; 0 opens, 0 shorts
signal nets, wire length        51,821, 314,065 um                           as the closed block
=============================== ============================================ ============================================

The run's sign-off reports are in ``build/signoff/stub_router`` and ``build/signoff/stub_router_eco`` of its build
folder.

Own scripts
===========

Every own script passed on both databases (``make own-checks-all`` beside the sign-off runs, its log
``own_checks.log`` in the flow folder). Every chain shifts (eight of 1,178 flip-flops, none inverting, in the
simulation and in the database), and no control output is unknown from edge R + 2 to R + 501 with ``rst_n`` low at
three edges, in ``1_synth.v``, ``6_final.v`` and ``eco/7_eco.v``. The Vt shares are SLVT 0.8%, LVT 98.5%, RVT 0.7%
of 51,807 cells on the closed block and SLVT 0.8%, LVT 13.2%, RVT 86.0% after recovery. The core is
111.78 x 168.75 um (1.510:1), with 51.9% utilization at the floorplan and 57.2% at the end. With extracted
parasitics, one OpenROAD session a corner:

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

These equal r08's to 0.1 ps. ``make picture`` on the recovered block wrote a file byte for byte equal to
``pictures/r08_units.png``, since the Vt swaps keep every placement, so the README keeps that picture.

After the run: the slack rows of the record
===========================================

``runs/signoff.csv`` held run r08's figures, and only the slack figures of r09 differ from them. On r09's build,
``signoff run signoff/stub_router.toml --only slack --record`` and then the same for
``signoff/stub_router_eco.toml`` (each with its own ``--out``, so that the release reports stay) renewed
``period_ns``, ``setup_slack_ns`` and ``hold_slack_ns`` of both names: ``hold_slack_ns`` 0.003425 to 0.005778 ns
on the closed block and 0.004189 to 0.005245 ns on the recovered block, ``setup_slack_ns`` of the recovered block
0.010013 to 0.010014 ns. Each of these runs ends SIGNOFF PARTIAL, since ``--only`` leaves the other checks out; the
release verdicts above are those of the full runs. Every other row still holds r08's value, which r09's ``record``
check found within its tolerance.

What is thin or unchecked
=========================

- Every figure that touches the memories rests on their typical view with a 10% derate.
- The block keeps 6 ps of hold for flat chip timing. The closed block meets it at SS (6.0 ps) and FF
  (6.0 ps) but reads 5.8 ps at TT, since ``5_3_vt`` judges hold at SS and FF only. The recovered block reads
  5.2 ps at FF, because the recovery's hold floor is 1 ps; a 6 ps floor was tried on r08c and did not settle.
- The DRC deck ran on 44 of the die's 216 windows, as signoff chooses them, not on the whole die.
- The ``rtl`` check rests on 20,000 random cycles for two compare points (``config_word[30]``,
  ``config_word[31]``), not on a proof.
