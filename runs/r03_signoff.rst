==========================================
r03: frozen RTL, make signoff from a clone
==========================================

Run r02 left one miss of the project's own scripts. The four-state simulation of the synthesized netlist read
``tx0_last`` to ``tx5_last`` as X at edge R + 2, and known from edge R + 3 on, while every other checked output was
0 or 1 from edge R + 2.

``tx_last`` was a data register of the tx output stage, loaded whenever ``tx_valid`` is low, and at that edge it
took words of the spare entry and the stage above, which the unit reset clears only at the same edge. It is now
cleared with ``tx_valid`` from the reset pin register (commit ``6c31193``), and the specification's Reset section
lists ``txN_last`` beside ``txN_valid``.

Weakness W1 of the design review was measured before any change. A new case of the ``burst`` run sends 96 stubs to
port 3, each of them in sector 1 and in sector 0 or 2, so that the three sector heads of each pipeline compete for its two outputs. Port 3
wrote 96 stubs in 99 edges (0.9697 per cycle), and with sector 1 always left out the same case gave 0.9143 and
failed the bench's bar of 0.95. The 0.70 of W1 was the input limit of the earlier burst, in which a third of the
stubs are in sector 1 and each pipeline takes one stub per cycle, so the RTL was not changed.

The run
=======

The repository at commit ``6c31193`` was cloned into an empty folder and ``make signoff RECORD=1 THREADS=8`` was run
there: synthesis, floorplan, power grid, placement, scan, clock tree, global and detailed route, fill, final views,
the GDS, ``signoff run signoff/stub_router.toml -j 8 --record`` and the own scripts. Nothing was taken from outside
the clone. Stage times on eight threads:

============== ======== ============== ========
stage          seconds  stage          seconds
============== ======== ============== ========
1_synth        72       4_clock        433
2_floorplan    15       5_1_grt        413
2_power        14       5_2_route      7,453
3_global_place 241      6_final        153
3_scan         13       6_gds          16
3_repair       61       signoff        about 1,700
3_place        37       own scripts    about 1,200
============== ======== ============== ========

Detailed routing needed seven iterations (16,121, 1,729, 1,122, 40, 4, 4 and 0 violations). Hold repair inserted
2,868 delay cells at the tree stage and 343 at global route (3,211 in all, 2.8% and 0.3% of area); global route
ended with no overflow::

    5_1_grt_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns      0.2 ps tns        0.0 ps (0)   hold wns      6.0 ps tns        0.0 ps (0)
    func   fast  setup wns    300.0 ps tns        0.0 ps (0)   hold wns      1.6 ps tns        0.0 ps (0)

    6_final_timing: slow SS, fast FF, both with 5% derates
    func   slow  setup wns      7.0 ps tns        0.0 ps (0)   hold wns      7.8 ps tns        0.0 ps (0)
    func   fast  setup wns    295.2 ps tns        0.0 ps (0)   hold wns      0.4 ps tns        0.0 ps (0)

Sign-off
========

The last lines of the sign-off run::

    PASS  slack        36 of 36 items passed, 369 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  rtl          7 of 7 items passed, 1689 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stub_router: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts all passed: eight chains of 1,178 flip-flops shift, no control output is unknown from edge R + 2 to
R + 501, SLVT is 0.7% of 51,308 cells, utilization is 51.9% at the floorplan and 57.3% at the end, and the port
registers lie within 6.2 ps of the mean arrival at every corner.

========================== ============================== ==============================
figure                     r02                            r03
========================== ============================== ==============================
synthesized cells          43,115                         43,095
die                        114.48 x 171.72 um             113.94 x 170.91 um
standard-cell area         7,670 um2                      7,682 um2
setup slack, func, SS      +16.0 ps                       +7.0 ps
hold slack, func, FF       +1.7 ps                        +0.4 ps
hold slack, func, SS       +6.3 ps                        +7.8 ps
delay cells                3,090                          3,211
wire length                310,941 um                     307,981 um
clock skew, all registers  26 ps (signoff)                33 ps (signoff), 31.1 ps at SS
port registers from mean   7.9 ps (signoff)               8.0 ps (signoff)
static IR drop             1.54%                          1.25% (8.8 mV on VSS)
power at TT (workload)     91.2 mW                        91.2 mW
DRC, LVS                   clean                          clean
four-state reset           fails                          passes
========================== ============================== ==============================

The die shrank by 0.54 um in x and 0.81 um in y, because the floorplan is sized from the synthesized area and the
new netlist rounds to a smaller core on the placement grid.

What is thin or unchecked
=========================

- Hold at FF is met by 0.37 ps, on ``addr_in[5]`` of table 3 from ``g_pipeline[1].local_address[5]``. The flow
  repairs hold to 5 ps at global route, and detailed routing took the rest. The macros have only a typical view,
  so this figure is an estimate.
- The DRC deck ran on 44 of the die's 216 windows, as signoff draws them. 17,059 markers lie in 15 rules that
  stock blocks break too and are not judged.
- The ``rtl`` check proved 9,420 of 9,422 register next states. The two bits ``config_word[30]`` and
  ``config_word[31]`` rest on 64 random runs of 20,000 cycles.
- ``equiv`` and ``rtl`` compare with ``scan_en`` low, and leave the scan outputs out. The chains are checked by the
  own scan shift simulation.
