======================================================
r05: one make signoff for the closed block and its ECO
======================================================

Run r03 signed off the closed block and run r04 its leakage recovery, each by its own command. Since then the
specification's limits gained a goal on the outline (``die_area_um2`` at most 19,500 um2, the 113.94 x 170.91 um
die of RTL freeze), and ``make signoff`` was made to build and judge what ships. It now runs the flow to GDS, the
leakage recovery (``make eco``) and the hand-off views (``make views``), then ``signoff run`` on
``signoff/stub_router.toml`` and on ``signoff/stub_router_eco.toml``, and every own script on ``6_final`` and on
``eco/7_eco``. The target fails if any part fails. ``RECORD=1`` records both configurations, one run after the
other so that both write ``runs/signoff.csv`` in turn, and ``RELEASE=1`` gives ``--release`` to both.

Three changes to the flow came with it, each with the report that asked for it.

The four-state reset check now runs on the final netlists too. On the final netlist of run r02 five of the eight
``scan_out`` pins were unknown after reset, because each chain ends on a register that reset does not clear. The
scan stitch now takes each chain's last output through an AND gate with ``scan_en`` ahead of the port buffer, so
``scan_out`` is low in function, and the target check follows the gate. It failed on r02's ungated ``3_scan``
database and passes on a gated one.

Hold at FF was met by 0.4 ps in run r03. Global route ended that run at 1.6 ps against its 5 ps target, and in
run r02 detailed routing and extraction took 3.3 ps from the global-route estimate (5.0 to 1.7 ps). The
global-route stage repaired hold before setup, so its setup moves could take the hold fix back. It now repairs
setup first and then hold, to 10 ps at SS and FF in both modes.

A hold repair on the extracted wires of the routed database, as a stage between detailed routing and fill, was
tried first on r02's routed database. Its repair reached 5.0 ps (``repair_timing`` reported 28 hold buffers,
and 152 instances were new after it), every placed cell locked, but the incremental detailed route stood at 631,527
violations at 40% of its first pass and was stopped. That stage was dropped before this run.

The run
=======

The repository at commit ``5225461`` was cloned into an empty folder beside the specification's limits, and
``make signoff RECORD=1 THREADS=8`` was run there with an empty ``build/``. Stage times on eight threads:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        65       4_clock        393      7_eco          950
2_floorplan    14       5_1_grt        897      7_gds          23
2_power        13       5_2_route      7,569    views          440
3_global_place 180      6_final        237      signoff        3,908
3_scan         12       6_gds          26       whole run      14,817
3_repair       54
3_place        29
============== ======== ============== ======== ============== ========

A second clone of the same commit, built to the clock tree on eight threads, gave byte-identical ``1_synth.v`` and
databases from ``2_floorplan`` to ``4_clock``.

Global route ended with no overflow after inserting 1,688 delay cells (2,865 more came at the clock tree).
Detailed routing took six iterations (16,597, 1,836, 1,202, 20, 1 and 0 violations). The stage reports::

    5_1_grt_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns      0.0 ps tns        0.0 ps (0)   hold wns     11.4 ps tns        0.0 ps (0)
    func   fast  setup wns    296.9 ps tns        0.0 ps (0)   hold wns      9.3 ps tns        0.0 ps (0)

    6_final_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns      0.7 ps tns        0.0 ps (0)   hold wns     17.3 ps tns        0.0 ps (0)
    func   fast  setup wns    286.8 ps tns        0.0 ps (0)   hold wns     -1.1 ps tns       -1.1 ps (1)

    7_eco_timing (after the leakage recovery)
    func   slow  setup wns      2.3 ps tns        0.0 ps (0)   hold wns     25.5 ps tns        0.0 ps (0)
    func   fast  setup wns    272.9 ps tns        0.0 ps (0)   hold wns      8.6 ps tns        0.0 ps (0)

The leakage recovery moved the block to 88.5% RVT (SLVT 0.6%, LVT 10.9% of 52,659 cells) and took the standard
cells' TT leakage from 67.5 to 21.4 uW, and the block's from 1,356.7 to 1,310.4 uW.

Sign-off
========

The two ``signoff run`` calls took 3,908 s together, one after the other with ``--record``, and the own scripts
ran beside them. The last lines of each::

    FAIL  electrical   7 of 13 items passed, 276 s
            fail slew/func/SS: 13 pins over; worst _52539_/B 0.3245 ns (at most 0.32)
            fail slew/func/FF: 30 pins over; worst _52539_/B 0.3421 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 293 s
            fail hold/func/FF: -0.001124 ns (at least 0), g_pipeline[1].local_address[5]$_DFF_P_/QN to
            g_table[3].u_table_ram.u_macro/addr_in[5]; 1 of 19705 endpoints miss, by 0.001124 ns in all
    PASS  rtl          7 of 7 items passed, 1959 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL stub_router (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    FAIL  electrical   11 of 13 items passed, 272 s
            fail slew/func/FF: 15 pins over; worst _52539_/B 0.3311 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 283 s
    PASS  frozen       26 of 26 items passed, 430 s
    PASS  rtl          7 of 7 items passed, 1875 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL stub_router_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna,
    rebuilt, levels, faults, record

The shift-mode items failed alike (hold at FF, slew). ``lock`` and ``goals`` passed on both, with
``die_area_um2`` at 19,473.5 um2. Every other check passed on both, among them DRC, LVS, equivalence, gate-level
simulation, bench, coverage, mutants, IR drop and clocks, and ``frozen`` showed the recovery kept placement and
wiring. ``make signoff`` ended with exit status 2 after 14,817 s, because both sign-off runs failed. Every pin over
the slew limit, at every corner and on both databases, is a load of net ``net4254``, driven by the repair buffer
``place4254`` (BUFx10) with 85 pins in the output buffer of pipeline 1. The misses stand in ``signoff/pending``.

Hold at FF
==========

The one end under zero on the closed block is the one that r03 met by 0.4 ps, ``addr_in[5]`` of table 3 from
``g_pipeline[1].local_address[5]``. Its path at FF, read in OpenROAD on ``6_final`` with its SPEF::

    171.39 ^ g_pipeline[1].local_address[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    219.51 ^ g_pipeline[1].local_address[5]$_DFF_P_/QN
    228.90 v _42628_/Y (INVx1_ASAP7_75t_L)
    253.78 v place4704/Y (BUFx2_ASAP7_75t_L)
    255.66 v g_table[3].u_table_ram.u_macro/addr_in[5]   data arrival
    206.78 ^ g_table[3].u_table_ram.u_macro/clk          clock 211.26, uncertainty 8, pessimism -12.48
    256.78                                              hold 50.00 (the memory's typical view)
     -1.12 slack; setup slack of the same pin 827.62 ps

The memory's clock pin arrives 40 ps after the launching register, and its view asks for 50 ps of hold. Global
route had left at least 9.3 ps on every end at FF, so this pin lost more than 10 ps between the global-route
estimate and the extracted wires, and a larger margin at global route does not reach it. The 20 worst hold ends
at FF on ``6_final``, from sign-off's tables:

================================================================ ==========
end at FF, func                                                  slack (ps)
================================================================ ==========
``g_table[3].u_table_ram.u_macro/addr_in[5]``                    -1.1
``g_port[1].u_reorder_port.u_reorder_ram.u_macro/wdata_in[12]``  +3.8
``g_port[1].u_reorder_port.u_reorder_ram.u_macro/wdata_in[32]``  +4.8
11 scan inputs (SI) of output buffer, reorder port and frame     +6.0 to
control registers                                                +7.5
3 more ``wdata_in`` pins of reorder buffer 1                     +6.8 to
                                                                 +7.4
3 data inputs (``item_stub[11]``, ``counter_value[13]``,         +6.7 to
``local_write_data[16]``)                                        +7.6
================================================================ ==========

Six of the 20 are macro inputs, eleven are scan inputs and three are data inputs, so the margin does not fall at
macro inputs alone. Only the first is under 3 ps.

Own scripts
===========

Every own script passed on both databases, from ``make own-checks-all`` beside the sign-off runs. Every chain
shifts (eight of 1,178 flip-flops, none inverting), and no control output is unknown from edge R + 2 to R + 501 in
the synthesized netlist, ``6_final.v`` or ``eco/7_eco.v``. The Vt shares are SLVT 0.6%, LVT 99.4% on the closed
block, and SLVT 0.6%, RVT 88.5% after recovery. Utilization is 51.9% at the floorplan and 58.1% at the end.

========= ============================= ======== ========================== ==================
corner    insertion, 9,424 flip-flops   skew     683 port registers         from the mean
========= ============================= ======== ========================== ==================
SS        219.9 to 251.0 ps             31.1 ps  231.9 to 237.3 ps          6.2 ps
TT        157.0 to 179.9 ps             22.9 ps  167.6 to 171.5 ps          5.3 ps
FF        121.8 to 140.0 ps             18.2 ps  131.9 to 134.9 ps          4.8 ps
========= ============================= ======== ========================== ==================

These are the closed block's figures. After recovery every figure lies within 0.2 ps of them, since the clock tree
was not swapped.

Results
=======

============================ ============== ============== ================== ==================
figure                       r03 closed     r04 recovered  r05 closed         r05 recovered
============================ ============== ============== ================== ==================
synthesized cells            43,095         43,095         43,095             43,095
routed standard cells        51,308         51,308         52,659             52,659
delay cells (tree, route)    2,868, 343     as r03         2,865, 1,688       as r05 closed
standard-cell area           7,682 um2      7,682 um2      7,820 um2          7,820 um2
die                          19,473.5 um2   19,473.5 um2   19,473.5 um2       19,473.5 um2
setup slack, func, SS        +7.0 ps        +7.4 ps        +0.7 ps            +2.3 ps
hold slack, func, FF         +0.4 ps        +4.5 ps        -1.1 ps            +8.6 ps
slew limit                   met            met            30 pins over       15 pins over at FF
wire length                  307,981 um     307,981 um     309,240 um         309,240 um
static IR drop               1.25%          1.25%          1.26% (8.8 mV)     1.25% (8.8 mV)
RVT share                    0.0%           88.1%          0.0%               88.5%
TT leakage, standard cells   67.2 uW        21.5 uW        67.5 uW            21.4 uW
detailed route               7,453 s        none           7,569 s            none
============================ ============== ============== ================== ==================

Slack, slew, IR drop and wire length are sign-off's, the rest are from the stage logs.

What this run settled, and what follows
=======================================

- The outline goal is met on both configurations (die 113.94 x 170.91 um, 19,473.5 um2 against 19,500).
- ``runs/signoff.csv`` holds this run for both names, written by the two record runs.
- Neither configuration signed off: the closed block missed hold at FF by 1.1 ps and the slew limit on one net,
  the recovered block the slew limit on the same net at FF. r03 and r04 remain the last runs that signed off.
- Setup at SS is +0.7 ps on the closed block and +2.3 ps after the recovery, below the +5.0 ps that r03's +7.0 ps
  less 2 ps asks for. The critical ends are the rx4 skid registers (``g_link[4].u_link_input.skid_data[0][*]``),
  which take link input with its 400 ps budget. r03 ended at +7.0 ps with the same constraints and 1,342 fewer
  delay cells.

Three flow changes were committed after this run, and the next full run judges them:

- A stage ``5_3_hold`` between detailed routing and fill moves the data cells of every hold path under 3 ps at SS
  or FF, in both modes, to their RVT twin where their setup slack is at least 100 ps. The flavours share
  footprints, so placement and wiring stay as routed. On this run's ``5_2_route`` database it moved two cells and
  left no end under 3 ps.
- Global route goes back to r03's repair (hold to 5 ps, then setup), since 10 ps cost 1,342 more delay cells than
  r03 and did not protect the pin that failed.
- The placement repair caps fanout at 32. The slew misses above all lie on one net of 85 pins, driven by a repair
  buffer (``place4254``, BUFx10) in the output buffer of pipeline 1, which neither the placement nor the
  global-route estimate showed over the limit. A global-route ``repair_design`` with a 10% slew margin was tried
  on this run's ``4_clock`` database and found nothing to repair. On the ``3_scan`` database the cap splits 251
  nets with 721 buffers (+0.5% area), and placement setup stays met.

What is thin or unchecked
=========================

- Every figure that touches the memories rests on their typical view with a 10% derate.
- The DRC deck ran on the windows that signoff chooses, not the whole die.
- The three changes above have not run through detailed routing yet.
