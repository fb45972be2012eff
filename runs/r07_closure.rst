=============================================================
r07: routed Vt swaps, and the router's patches lost with them
=============================================================

Run r05 built the closed block, its leakage recovery and the hand-off views with one ``make signoff RECORD=1`` and
failed on both configurations: hold at FF by 1.1 ps on ``addr_in[5]`` of table 3, and 30 pins of one 85-pin repair
net over the slew limit (``r05_closure.rst``). Its setup at SS was +0.7 ps, against r03's +7.0 ps. This run judges
the flow changes made since then:

- The placement repair caps fanout at 32 (commit ``3ed6027``), so that no repair buffer drives a net like r05's
  ``net4254``.
- Global route repairs hold to 5 ps and then setup, as in r03 (commit ``3ed6027``).
- A stage ``5_3_vt`` between detailed routing and fill (commit ``f8cd316``) extracts the routed wires and swaps
  cells between Vt flavours of one footprint, so placement and wiring stay as routed. Functional setup paths under
  15 ps at SS take SLVT cells where the cell keeps 20 ps of hold at every corner, and a hold end that falls under
  6 ps gets its cells back. Then the data cells of hold paths under 6 ps, in both modes, take RVT where the cell
  keeps 100 ps of setup. The 6 ps follow the sign-off tool's closing notes, which report hold inside an ASAP7 block
  4 to 6 ps worse in flat chip timing than alone.

On r05's routed database the stage took setup at SS from +0.7 to +21.3 ps with 152 SLVT cells and hold at FF
from -1.1 to +6.1 ps with 8 RVT cells, read in its own session and not by sign-off.

A run r06 was started from commit ``040e9bf``, which had the routed hold swap alone (at 6 ps), and was stopped
during detailed routing once the setup swap was written, since its global route ended at +0.2 ps of setup at SS,
no better than r05's 0.0 ps, which had given +0.7 ps after routing. Its databases up to ``5_1_grt`` are byte for
byte those of this run, whose inputs to those stages are the same.

The run
=======

The repository at commit ``f8cd316`` was cloned into an empty folder beside the specification's limits, and
``make signoff RECORD=1 THREADS=8`` was run there with an empty ``build/``. Stage times on eight threads:

============== ======== ============== ======== ============== ========
stage          seconds  stage          seconds  stage          seconds
============== ======== ============== ======== ============== ========
1_synth        95       4_clock        353      7_eco          877
2_floorplan    20       5_1_grt        449      7_gds          19
2_power        21       5_2_route      7,537    views          about 400
3_global_place 261      5_3_vt         400      signoff        about 4,250
3_scan         12       6_final        245      whole run      15,091
3_repair       74       6_gds          17
3_place        37
============== ======== ============== ======== ============== ========

The clock tree inserted 2,886 delay cells and global route 294, and global route ended with no overflow at
+0.2 ps of setup at SS and +5.0 ps of hold at FF. Detailed routing took seven iterations (16,259, 1,700, 1,201, 26,
1, 1 and 0 violations). The routed Vt stage read, on the extracted wires::

    routed: setup 8.99 ps, hold 0.21 ps, 314 hold ends under 6.0 ps
    setup swap round 1: 3 ends under 15.0 ps, 44 cells to SLVT, setup 20.71 ps
    setup swap settle 1: 0 cells back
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

The seven ends left under 6 ps are scan inputs fed straight from the previous register's output, with no cell to
swap. The leakage recovery moved the block to 86.3% RVT (SLVT 0.8%, LVT 13.0% of 51,807 cells) and took the
standard cells' TT leakage from 65.4 to 23.0 uW, and the block's from 1,354.5 to 1,312.0 uW.

Sign-off
========

The closed block's run, in the order that the tool printed its failures::

    FAIL  slack        36 of 37 items passed, 420 s
            fail pending/hold/*/FF: nothing fails under the pending row stub_router:slack:hold/*/FF: remove the row
    FAIL  lvs          6 of 7 items passed, 425 s
            fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 2.856
            3.357 um, on M2 at 80.934 12.303 um, ... and 18 more
    FAIL  routing      4 of 17 items passed, 1090 s
            fail rules/Min_Area/M2: 14150 in .../routing/violations.txt ...
    FAIL  drc          2 of 7 items passed, 1241 s
            fail rule/V1.M2.EN.2: 10383 of 'enclosure of V1 by M2 on one side : 5nm' ...
    OPEN  electrical   11 of 13 items passed, 415 s
            fail slew/func/SS: 16 pins over; worst _62309_/B 0.3308 ns (at most 0.32) ...
    SIGNOFF FAIL stub_router (not signed off): 23 passed; failed: routing, drc, lvs, slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them ``lock`` and ``goals`` (``die_area_um2`` 19,473.5 um2), equivalence,
gate-level simulation, bench, coverage, mutants, IR drop (1.27%, 8.9 mV) and clocks.

The slack and electrical figures show what the stage gained: setup at SS is +15.0 ps on the closed block (r05:
+0.7 ps), on ``tx4_ready`` to ``tx4_data[10]``, and hold at FF +3.4 ps (r05: -1.1 ps), on the scan input of
``g_link[3].u_link_input.timer[10]``. ``slack`` failed only on the pending row for hold at FF, under which nothing
failed any more.

Three checks failed on a fault of the new stage. ``5_3_vt`` extracted the routed wires and wrote the database in
the same session, and extraction drops the detailed router's patches from the database that it reads, as the
sign-off tool's notes on routing say. ``6_final.def`` held no patch (r05's held 84,940 ``RECT`` patches), so the
router's checker found 20,240 markers (14,150 of them ``Min_Area`` on M2), the DRC deck 11,242, and LVS found 23
wires of the database missing from the stream.

The slew limit was missed at SS on 16 pins, up to 330.8 ps against 320 ps, all loads of ``net5866``. Its driver is
``fanout5867``, a BUFx2 with 32 loads that the fanout cap of the placement repair inserted; the placement estimate
gave it 207 ps. The cap removed r05's 85-pin net, but the repair drives the split nets with the smallest buffer.

The recovered block's run failed ``routing``, ``drc`` and ``lvs`` on the same lost patches, and its
``electrical`` on 8 pins of the same net, up to 323.0 ps at SS::

    OPEN  electrical   11 of 13 items passed, 378 s
            fail slew/func/SS: 8 pins over; worst _62309_/B 0.323 ns (at most 0.32) ...
    PASS  slack        36 of 36 items passed, 399 s
    PASS  frozen       26 of 26 items passed, 335 s
    FAIL  lvs          6 of 7 items passed, 542 s
    FAIL  drc          2 of 7 items passed, 1451 s
    FAIL  routing      4 of 17 items passed, 1515 s
    SIGNOFF FAIL stub_router_eco (not signed off): 25 passed; failed: routing, drc, lvs; open: electrical;
    not applicable: antenna, rebuilt, levels, faults, record

Its setup at SS is +10.0 ps, the recovery's floor, and hold at FF +4.2 ps. ``make signoff`` ended with exit status
2 after 15,091 s, because both sign-off runs failed. ``runs/signoff.csv`` holds this run for both names, written
by the two record runs.

Own scripts
===========

Every own script passed on both databases, from ``make own-checks-all`` beside the sign-off runs. Every chain
shifts (eight of 1,178 flip-flops, none inverting), and no control output is unknown from edge R + 2 to R + 501 in
the synthesized netlist, ``6_final.v`` or ``eco/7_eco.v``. The Vt shares are SLVT 0.8%, LVT 98.6%, RVT 0.6% on the
closed block, and SLVT 0.8%, RVT 86.3% after recovery. Utilization is 51.9% at the floorplan and 57.2% at the end.
On the closed block:

========= ============================= ======== ========================== ==================
corner    insertion, 9,424 flip-flops   skew     683 port registers         from the mean
========= ============================= ======== ========================== ==================
SS        220.2 to 242.1 ps             21.9 ps  229.6 to 236.3 ps          5.2 ps
TT        157.5 to 173.5 ps             16.1 ps  165.9 to 170.8 ps          4.5 ps
FF        122.1 to 135.6 ps             13.5 ps  130.6 to 134.3 ps          4.3 ps
========= ============================= ======== ========================== ==================

After recovery every figure lies within 0.2 ps of these.

Results
=======

============================ ================== ================== ================== ==================
figure                       r05 closed         r05 recovered      r07 closed         r07 recovered
============================ ================== ================== ================== ==================
routed standard cells        52,659             52,659             51,807             51,807
delay cells (tree, route)    2,865, 1,688       as r05 closed      2,886, 294         as r07 closed
standard-cell area           7,820 um2          7,820 um2          7,651 um2          7,651 um2
setup slack, func, SS        +0.7 ps            +2.3 ps            +15.0 ps           +10.0 ps
hold slack, func, FF         -1.1 ps            +8.6 ps            +3.4 ps            +4.2 ps
slew limit                   30 pins over       15 pins over       16 pins over       8 pins over
router markers, DRC markers  0, 0               0, 0               20,240, 11,242     20,240, 11,242
wire length                  309,240 um         309,240 um         314,065 um         314,065 um
static IR drop               1.26% (8.8 mV)     1.25% (8.8 mV)     1.27% (8.9 mV)     1.27% (8.9 mV)
RVT share                    0.0%               88.5%              0.6%               86.3%
TT leakage, standard cells   67.5 uW            21.4 uW            65.4 uW            23.0 uW
detailed route               7,569 s            none               7,537 s            none
============================ ================== ================== ================== ==================

Slack, slew, markers, IR drop and wire length are sign-off's, the rest are from the stage logs.

The rework, on this run's routed database
=========================================

Two changes answer the misses, and they were run from this run's ``5_2_route`` database through a new ``5_3_vt``,
``6_final`` and the stream, in a copy of its build folder on six threads, and judged by ``signoff run
signoff/stub_router.toml --only routing,lvs,drc,electrical,slack``. This is not a full run and is not recorded.

- The extraction runs in a session of its own, ``5_3_extract`` (``flow/lib/routed_extract.tcl``), which writes the
  SPEF and no database; ``5_3_vt`` reads the SPEF. ``6_final.def`` holds 84,229 patches again.
- After the setup swap, ``5_3_vt`` moves to SLVT the driver of every net whose load pins read more than 290 ps of
  slew (10% under the limit) at either corner, where the driver keeps 20 ps of hold. It moved six drivers, and one
  read over 290 ps after.

On the rework ``routing``, ``drc`` and ``lvs`` passed, with no router marker, no DRC marker and no wire missing
from the stream. The worst slew is 293.9 ps at SS on the same pin (``_62309_/B``), and setup (+15.0 ps at SS) and
hold (+3.4 ps at FF) are as in the run. ``electrical`` and ``slack`` failed only on the rows of ``signoff/pending``
under which nothing failed. The fix is commit ``cda1d22``.

The leakage recovery, with commit ``96d41e8``, was then run on the rework's closed block (997 s on six threads;
86.3% RVT, standard-cell TT leakage 65.4 to 23.0 uW, one driver over 290 ps left alone), streamed, and judged by
``signoff run signoff/stub_router_eco.toml --only electrical,slack,lvs,frozen``. ``slack`` (+10.0 ps of setup at SS,
+4.2 ps of hold at FF), ``frozen`` and ``lvs`` passed, and ``electrical`` failed only on its stale pending row. Its
worst slew is 317.5 ps at SS on ``g_link[5].u_link_input.expected[9]`` (``SE``, the ``scan_en`` tree), 2.5 ps
under the limit: the recovery moved a ``scan_en`` buffer to RVT, and its electrical check holds Liberty's limit with
no margin.

What this run settled, and what follows
=======================================

- The routed Vt swaps give setup and hold where r05 had none: +15.0 ps of setup at SS and +3.4 ps of hold at FF
  on the closed block, so setup is above r03's +7.0 ps.
- The stage as run here broke the layout by extracting in the session that wrote the database. The fix and the slew
  swap are committed after this run and judged on its routed database above; a full run from a clean clone must
  still show them.
- Neither configuration is signed off, and runs r03 and r04 remain the last runs that were.

What is thin or unchecked
=========================

- Every figure that touches the memories rests on their typical view with a 10% derate.
- On the rework the recovered block's worst slew is 317.5 ps against 320 ps, on the ``scan_en`` tree, because the
  recovery's electrical check has no margin.
- Seven scan inputs keep between 3.4 and 6 ps of hold at FF, under the 6 ps kept for flat chip timing, since no
  cell lies on their paths.
- The DRC deck ran on the windows that signoff chooses, not the whole die.
