====================================
r13: release 1.0.1, the release run
====================================

Release 1.0.1 is release 1.0 with the crossbar fix of commit ``79b0122``, the floorplan rule of commit
``6cbf4bd`` and the stronger bench of commits up to ``f5b9e23`` (``mutant_draws.rst``). The record run r12 built
both changes from a clean clone, and its build gave the committed views and the rows of ``runs/signoff.csv``
(``r12_record.rst``). This run is the release run of release 1.0.1.

The run
=======

The repository at commit ``24fb29c`` was cloned into an empty folder beside the specification's limits, and
``make signoff RELEASE=1 THREADS=14`` was run there with an empty ``build/``. Commits ``e61d6b1`` (r12's views and
rows) and ``24fb29c`` (r12's record) change only views, records and documents, so RTL, bench, constraints and flow
are those of ``6cbf4bd``, and outside ``flow/lib/floorplan.tcl`` those of ``f5b9e23``, on which the draws below
were run. ``RELEASE=1`` gives both ``signoff run`` invocations ``--release``, and both reports say
``"release": true``. The Makefile refuses ``RECORD=1`` beside it, so the run wrote no ``runs/signoff.csv``, and
its ``record`` check compared its figures with the rows that r12's build wrote.

The machine that ran r12 had been replaced before this run, and nothing of r12's build folder was left. The same
14 threads took 4,412 s here against r12's 6,064 s for the build alone. Stage times:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        36       4_clock        155      7_eco          367
2_floorplan    10       5_1_grt        156      7_gds          8
2_power        8        5_2_route      1,885    views          192
3_global_place 99       5_3_extract    21       signoff        1,170
3_scan         9        5_3_vt         151      whole run      4,412
3_repair       31       6_final        85
3_place        15       6_gds          9
============== ======== ============== ======== ============== ========

``views`` is the sum of the eight view stages. ``signoff`` is the wall time from the end of the views to the end
of the own scripts: both sign-off runs and ``make own-checks-all`` ran side by side, and the two sign-off runs
ended 987 s and 1,034 s after the views. The whole run is the wall time from the start of ``make`` to the last
line of its log.

The floorplan gave the 113.94 x 170.91 um die of release 1.0, global routing ended with no overflow, and detailed
routing took six iterations with r12's violation counts (16,028, 1,776, 1,138, 49, 0 and 0). The routed Vt stage
printed the same lines as in r12::

    routed: setup -10.09 ps, hold 0.80 ps, 355 hold ends under 6.0 ps
    slew swap: 3 drivers over 290 ps, 3 to SLVT, 1 drivers over it after
    setup swap: 78 cells to SLVT, setup 19.19 ps
    hold swap: 445 cells to RVT; setup 19.19 ps, hold 3.30 ps
    launching flip-flops: 18 to RVT; setup 19.19 ps, hold 5.98 ps, 2 hold ends under 6.0 ps

    6_final_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns     19.2 ps tns        0.0 ps (0)   hold wns     12.4 ps tns        0.0 ps (0)
    func   fast  setup wns    275.9 ps tns        0.0 ps (0)   hold wns      6.0 ps tns        0.0 ps (0)

The leakage recovery moved the block to 85.7% RVT (SLVT 0.8%, LVT 13.5% of 51,467 cells) and took the standard
cells' TT leakage from 65.3 to 23.5 uW, and the block's from 1,354.4 to 1,312.4 uW, as the memories take
1,289.0 uW. Its own timing report::

    func   slow  setup wns     10.0 ps tns        0.0 ps (0)   hold wns     16.7 ps tns        0.0 ps (0)
    func   fast  setup wns    274.1 ps tns        0.0 ps (0)   hold wns      5.5 ps tns        0.0 ps (0)

The seven text views that ``make views`` wrote from the recovered block (LEF, pin file, SS, TT and FF timing
models, func and shift constraints) are byte for byte the files committed under ``views/`` from r12's build.
Every figure of ``runs/signoff.csv`` was measured again with the value that r12 recorded, to the six digits kept
there, and ``make picture`` on the recovered block wrote ``pictures/r12_units.png`` and its small copy byte for
byte. r12's databases could not be compared, since they were lost with its machine.

Sign-off
========

Both configurations gave SIGNOFF PASS with ``--release``. The closed block's run (``signoff/stub_router.toml``),
its last lines::

    PASS  drc          3 of 3 items passed, 675 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeregfile_128x64
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 16956 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 745 s
            note: survivor 24 (all): rtl/output_buffer.sv:213: g_pipeline[1].u_output_buffer.head_leaves[1] stuck at 0 in 'head_leaves[s] & (head_index[s] == INDEX_BITS'(e))', in the logic of g_pipeline[1].u_output_buffer.reference_clear
    PASS  rtl          7 of 7 items passed, 985 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 2 of 29839 compare points rest on 20000 random cycles (config_word[30], config_word[31])
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recovered block's run (``signoff/stub_router_eco.toml``), its last lines::

    PASS  gatesim      24 of 24 items passed, 687 s
    PASS  drc          3 of 3 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 792 s
            note: survivor 24 (all): rtl/output_buffer.sv:213: g_pipeline[1].u_output_buffer.head_leaves[1] stuck at 0 in 'head_leaves[s] & (head_index[s] == INDEX_BITS'(e))', in the logic of g_pipeline[1].u_output_buffer.reference_clear
    PASS  rtl          7 of 7 items passed, 1032 s
            note: not a full proof: 2 of 29839 compare points rest on 20000 random cycles (config_word[30], config_word[31])
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stub_router_eco: 31 passed; not applicable: antenna, levels, faults

On the recovered block ``rebuilt`` passed all seven committed views (LEF, pin file, constraints equal; no entry of
the three timing models differs) and ``frozen`` all 26 items (ports, logic, clock tree, placement, pins, pin
order, outline and every layer from V0 to V9 unchanged from the closed block). ``record`` passed on both, every
figure equal to r12's row. ``lock`` and ``goals`` passed on both (``die_area_um2`` 19,473.5 um2 against the goal
of 19,500 um2). ``mutants`` on the default draw caught 29 of 30 and 20 of 20, with one mutant of each set proved
equivalent; survivor 24 is the one listed for the default draw in ``mutant_draws.rst``. ``make signoff`` printed
no error, and the make log ends with the own scripts' report.

Figures from the two reports:

=============================== ============================================ ============================================
figure                          closed block (``6_final``)                   recovered block (``eco/7_eco``)
=============================== ============================================ ============================================
verdict                         SIGNOFF PASS, 29 passed, 5 not applicable    SIGNOFF PASS, 31 passed, 3 not applicable
setup slack, func, SS           +19.2 ps,                                    +9.6 ps, ``tx2_ready`` to
                                ``g_link[0].u_link_input.skid_count[1]`` to  ``tx2_data[54]``
                                ``g_link[1].u_link_input.timer[4]``
setup slack, func, TT / FF      +192.7 / +278.5 ps                           +181.1 / +274.0 ps
hold slack, SS / TT / FF        +12.4 / +8.7 / +6.0 ps                       +16.7 / +13.2 / +5.5 ps
worst hold end                  FF: ``g_port[2].u_reorder_port.              FF: scan input of
                                write_stub[44]`` to ``port_stub[44]``        ``g_pipeline[0].u_output_buffer.
                                                                             entry[746]``
worst slew, SS                  292.3 ps (``_69938_/A2``)                    289.5 ps (``SE`` of
                                                                             ``g_pipeline[0].u_output_buffer.
                                                                             entry[102]``)
worst capacitance               20.43 of 23.04 fF at FF                      20.23 of 23.04 fF at FF
clock slew at registers, TT     26.8 ps (limit 60 ps)                        26.6 ps
port register skew, func        9.6 / 6.2 / 4.9 ps at SS / TT / FF           9.6 / 6.2 / 4.9 ps (limit 50 ps)
static IR drop, VSS / VDD       1.41% (9.89 mV) / 1.24% (8.69 mV)            1.41% (9.87 mV) / 1.24% (8.67 mV)
power, workload, TT             91.18 mW, estimate                           90.66 mW, estimate
router, DRC, LVS                0 violations; 0 markers judged on 44 of      as the closed block
                                216 windows; 0 opens, 0 shorts
signal nets, wire length        51,470, 314,874 um                           as the closed block
=============================== ============================================ ============================================

Hold at FF on the recovered block, +5.5 ps, is under the 6 ps that the block keeps for flat chip timing, as in
release 1.0 (+5.2 ps in r09); sign-off's limit of 0 ps is met. The static drop rose from release 1.0's 1.27% to
1.41% on ``VSS`` at nearly the same power, within the 2% per rail. The worst points in sign-off's
``ir/VSS.voltage.csv`` are four BUFx12 clock buffers placed together at x = 47.1 to 47.4 um, y = 116.9 to
118.3 um: the register tree's ``clkbuf_1_1_0_clk_regs`` and the three memory clock buffers that it drives
(``clkbuf_macro_66619`` and ``_76620`` to the write and read clocks of port 1's reorder buffer,
``clkbuf_macro_86621`` to the write clock of port 2's). The clock stage places each memory's clock buffer at the
driver of the branch that feeds it, so buffers with one feed stand together. They stand at the west end of rows
that begin at the halo of port 1's reorder buffer (x = 37.48 to 45.84 um, y = 110.16 to 143.76 um). Where release 1.0's worst
point lay was not compared, since r09's build was lost with its machine. The port register skew above is sign-off's figure, measured from its own mean; the
clock-skew script's figure is in the next section.

Own scripts
===========

Every own script passed on both databases (``make own-checks-all`` beside the sign-off runs, its log
``own_checks.log`` in the flow folder). Every chain shifts, in the simulation and in the database: chains 0, 2, 4
and 6 hold 1,177 flip-flops and invert, chains 1, 3, 5 and 7 hold 1,178 and do not (9,420 flip-flops). No control
output is unknown from edge R + 2 to R + 501 with ``rst_n`` low at three edges, in ``1_synth.v``, ``6_final.v``
and ``eco/7_eco.v``. The Vt shares are SLVT 0.8%, LVT 98.3%, RVT 0.9% of 51,467 cells on the closed block and SLVT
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

These are r12's figures to 0.1 ps. The tree's spread between gated and free branches (48.9 ps at SS against r09's
21.9 ps) is described in ``r12_record.rst`` and listed as review row C11.

Where the spread comes from
===========================

After the release run, ``make clock-gates`` (``scripts/clock_gate_offsets.tcl``, a report without a verdict, added
after this run) was run on r13's closed block at SS. It takes the mean clock arrival of each of the 97 clock gates'
flip-flops against that of the 4,293 flip-flops on the register tree's free leaves, first with extracted parasitics
and then with the placement estimate (``set_wire_rc -clock -layer M5``) on which the clock stage balances the
gates::

    SS, extracted: 4293 free flip-flops, 207.6 to 215.6 ps (mean 212.0)
    SS, estimated: 4293 free flip-flops, 305.6 to 323.1 ps (mean 315.7)
    SS, extracted: 97 gates, their flip-flops' mean from -28.1 to +20.7 ps of the free mean
    SS, estimated: 97 gates, their flip-flops' mean from -13.2 to +23.0 ps of the free mean

Run on ``4_clock.odb`` (``CLOCKED_DB=build/flow/4_clock.odb``), it gave every gate's estimated figure of
``6_final`` to 0.1 ps, so the tree did not change after the clock stage. Two things add up to the spread:

- The clock stage's balance puts a 20 ps delay buffer in front of a gate whose flip-flops arrive 10 ps or more
  before the free ones, for up to four rounds, and does nothing for late gates. On the estimate it left the gates
  from -13.2 to +23.0 ps, 26 of them 12 ps or more late. The counters of reorder ports 0 to 2 and the
  configuration reply stay late after extraction (+18.4 to +20.7 ps) and make the late end of the spread.
- The estimate puts the free flip-flops 103.7 ps later than extraction does, and its error differs from branch to
  branch: extraction moves the gates by -26.9 to +9.8 ps against the free mean. The earliest after extraction
  (-16.5 to -28.1 ps) are twelve of pipeline 1's output-buffer entries, its transform stages 4 to 7, the skid
  buffers of links 4, 6 and 7, crossbar port 5 and the counters of reorder port 5, which read -13.2 to +2.9 ps on
  the estimate.

Balancing on extracted or global-route parasitics, and delaying the free tree for late gates, would answer both;
neither was tried, and release 1.0.1's tree stays as built. r09's build was lost with its machine, so why release
1.0 came out at 21.9 ps was not compared.

The bench and the draws
=======================

The RTL and bench of this run are those on which the draws of ``mutant_draws.rst`` were last run (commit
``f5b9e23``); only ``flow/lib/floorplan.tcl`` differs outside views, records and documents. Each draw there is one
``signoff run signoff/stub_router.toml --only bench,coverage,mutants`` with its own ``--out``, and bench and
coverage passed in each (100% of lines and branches):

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

Seeds 19, 31 and 53 were held out until their first run, on commit ``6850e9f``, where they gave 29 and 19, 27 and
17, and 26 and 18 of 30 and 20, all passing. Four of their survivors then led to new checks in ``link_states``, so
they are no longer held out. The release run's own ``mutants`` check is the default draw above, repeated with the
same result. Every survivor is listed with its reason in ``mutant_draws.rst``; none is proved.

DRC beyond the release run's windows
====================================

The drc check runs the deck on 44 of the die's 216 windows, which it draws; ``--seed`` draws others. After the
release run, ``signoff run signoff/stub_router_eco.toml --only drc --seed N -j 4`` was run on r13's recovered
block, the layout that ships, for seeds 1 to 24, three at a time, each with its own ``--out``. Every one passed
(0 markers judged, 16,585 to 17,959 markers in the 15 rules that stock blocks break too, 448 to 571 s each).
Seeds 25 to 27 were stopped unfinished, since each round of three draws then added one or two windows, and give no
result. Each run is SIGNOFF PARTIAL, since ``--only`` leaves the other checks out.

Which windows the 25 draws covered was read from the clipped window files of each output folder by
``scripts/drc_windows.py`` (a report without a verdict, added after this run; its map marks a window # when a draw
covered it and . when none did, and M where a memory covers a quarter of it or more)::

    covered 179 of 216 windows
     17 # .M#M. . # # # # # .M.M
     16 # #M#M# # # # # # # .M.M
     15 # #M#M# # # # # # # .M.M
     14 # #M.M# #M# # # # # # . 
     13 # # # # .M# # # # # # . 
     12 # #M.M# #M# # # # # # . 
     11 # #M#M# #M# # # # # #M.M
     10 # #M.M# # # # # # # .M.M
      9 # #M#M# #M# # # # # #M.M
      8 # # # # #M# # # # # # . 
      7 # # # # .M# # # # # # . 
      6 # #M#M# #M# # # # # #M#M
      5 # #M#M# # # # # # # #M.M
      4 # #M.M# #M# # # # # .M.M
      3 # # # # .M# # # # # # . 
      2 # # # # .M# # # # # #M.M
      1 # # # # #M# # # # # .M.M
      0 # # # # . # . # # # .M.M
    not covered: 37; over a memory: 27; at the die's edge: 10; other: []

The draws appear to favour windows with cells: of the 37 that none covered, 27 lie over a memory and the other ten on the
die's east, south or north edge. The deck has therefore not run on those 37 windows of the shipped layout. The
closed block was judged on the release run's 44 windows only.

What is thin or unchecked
=========================

- Every figure that touches the memories rests on their typical view with a 10% derate.
- The block keeps 6 ps of hold for flat chip timing. The closed block meets it at every corner (+6.0 ps at FF), and
  the recovered block, which ships, reads +5.5 ps at FF, because the recovery's hold floor is 1 ps.
- The DRC deck ran on 44 of the die's 216 windows in the release run, as signoff draws them; 24 more draws on the
  recovered block passed and bring it to 179 windows. The other 37, over memories or at the die's edge, were not
  judged.
- The ``rtl`` check rests on 20,000 random cycles for two compare points (``config_word[30]``,
  ``config_word[31]``), not on a proof.
- The timing models carry no OCV derate.
- 23 survivors of the eight draws stay as weaknesses of the bench, each with a reason from reading the RTL and none
  proved (``mutant_draws.rst``).
- The clock tree spreads over 48.9 ps at SS between gated and free branches, against 21.9 ps in release 1.0: the
  gate balance works on a placement estimate whose error differs by branch, and leaves late gates alone (above,
  review row C11). No fix was tried.
