====
Runs
====

Every run that decided something has a record in this folder. Figures are from the run's own reports. Slack is at
the slow corner (SS) in func mode with 5% derates and 30 ps setup uncertainty; before the clock tree the clock is
ideal. Hold is the worst over the corners and both modes. Area is standard-cell area without macros or taps. Hold,
overflow and DRC are given once the stage that measures them has run.

===== ================================= ============== ========== ========= ========= ========== ========= ============
run   design                            stage          WNS (ps)   TNS (ps)  hold (ps) overflow   DRC       area (um2)
===== ================================= ============== ========== ========= ========= ========== ========= ============
r01a  PIPELINES = 4                     placement      +0.6       0.0       not run   not run    not run   10,745
r01b  PIPELINES = 3                     placement      -3.5       -17.6     not run   not run    not run   8,419
r01c  PIPELINES = 2                     placement      -2.2       -5.6      not run   not run    not run   6,949
r02   PIPELINES = 2, balanced tree      route          +16.0      0.0       +1.7      0          0         7,670
r03   frozen RTL, make signoff          route          +7.0       0.0       +0.4      0          0         7,682
r04   r03 after leakage recovery        ECO            +7.4       0.0       +4.5      0          0         7,682
r05   make signoff, closed block        route          +0.7       0.0       -1.1      0          0         7,820
r05   make signoff, after recovery      ECO            +2.3       0.0       +8.6      0          0         7,820
r07   make signoff, closed block        route          +15.0      0.0       +3.4      0          11,242    7,651
r07   make signoff, after recovery      ECO            +10.0      0.0       +4.2      0          11,242    7,651
r08   make signoff, closed block        route          +15.0      0.0       +3.4      0          0         7,651
r08   make signoff, after recovery      ECO            +10.0      0.0       +4.2      0          0         7,651
r08b  recovery of b85095f on r08        ECO            +10.0      0.0       +4.2      0          0         7,651
r08c  527d57f on r08's route, closed    route          +15.0      0.0       +5.8      0          0         7,651
r08c  527d57f on r08's route, recovered ECO            +10.0      0.0       +5.2      0          not run   7,651
r09   release run, closed block         route          +15.0      0.0       +5.8      0          0         7,651
r09   release run, after recovery       ECO            +10.0      0.0       +5.2      0          0         7,651
r10   79b0122, closed block             route          +15.3      0.0       +4.8      0          0         7,620
r10   79b0122, after recovery           ECO            +10.2      0.0       +4.7      0          0         7,620
r11   6cbf4bd, stopped in detail route  global route   +0.2       0.0       +4.8      0          not run   not run
r12   record run, closed block          route          +19.2      0.0       +6.0      0          not run   7,617
r12   record run, after recovery        ECO            +9.6       0.0       +5.5      0          not run   7,617
r13   release run, closed block         route          +19.2      0.0       +6.0      0          0         7,617
r13   release run, after recovery       ECO            +9.6       0.0       +5.5      0          0         7,617
r14   record run, closed block          route          +15.3      0.0       +5.6      0          0         7,649
r14   record run, after recovery        ECO            +10.1      0.0       +5.4      0          0         7,649
r15   release run, closed block         route          +15.3      0.0       +5.6      0          0         7,649
r15   release run, after recovery       ECO            +10.1      0.0       +5.4      0          0         7,649
===== ================================= ============== ========== ========= ========= ========== ========= ============

Records:

- ``r01_pipelines.rst``: trial synthesis and placement at each setting of PIPELINES, which set it to 2.
- ``r02_first_route.rst``: the clock tree balanced against the macros and clock gates, the first global and
  detailed route, the GDS and the first full sign-off run.
- ``r03_signoff.rst``: the last RTL changes, the RTL freeze and one ``make signoff`` from a clean clone, which
  gave SIGNOFF PASS with every own script passing.
- ``r04_leakage.rst``: the leakage recovery by Vt swaps on the closed block of r03, to 88.1% RVT.
- ``r05_closure.rst``: one ``make signoff`` that builds and judges the closed block, its leakage recovery and the
  hand-off views. Both configurations failed (hold at FF and slew on the closed block, slew after recovery), and
  the flow changes that answer them were committed after the run.
- ``r07_closure.rst``: the first run of the routed Vt stage (setup +15.0 ps at SS, hold +3.4 ps at FF), which
  lost the router's patches by extracting in the session that wrote its database, so both configurations failed
  routing, DRC and LVS, and a 32-load net missed the slew limit. The fix was judged on the run's routed database.
- ``r08_closure.rst``: one ``make signoff RECORD=1`` from a clean clone that gave SIGNOFF PASS on the closed block
  and on its leakage recovery, with every own script passing on both; and r08b, the recovery of commit
  ``b85095f`` (slew held to 290 ps) on r08's closed block, judged by a full sign-off run with the committed views
  under ``[[rebuilt]]``; and r08c, the routed Vt stage of commit ``527d57f`` (launching flip-flops of seven scan
  inputs to RVT) rerun from r08's routed database, judged by partial sign-off runs.
- ``r09_release.rst``: the release run of release 1.0, one ``make signoff RELEASE=1`` from a clean clone of
  ``66debe1``, the first full run of ``b85095f`` and ``527d57f`` together: SIGNOFF PASS with ``--release`` on the
  closed block and on its leakage recovery, ``rebuilt`` passing on the committed views, and every own script passing
  on both databases.
- ``mutant_draws.rst``: the stronger bench of release 1.0.1 judged by eight draws of mutants, three of them held
  out until their first run, with every survivor and its reason, and the bench run that found the crossbar fault.
- ``r10_record.rst``: one ``make signoff RECORD=1`` of ``79b0122``, the crossbar fix, which missed the outline
  goal on a die one grid step wider than release 1.0's, and the floorplan rule that answers it.
- ``r12_record.rst``: the record run of release 1.0.1 (``make gds eco views THREADS=14`` from a clean clone), which
  gave the committed views and renewed the rows of ``runs/signoff.csv`` by partial sign-off runs with
  ``--record``; and r11, its first try on eight threads, which stopped in detailed routing when its session ended.
- ``r13_release.rst``: the release run of release 1.0.1, one ``make signoff RELEASE=1 THREADS=14`` from a clean
  clone of ``24fb29c``: SIGNOFF PASS with ``--release`` on the closed block and on its leakage recovery, ``rebuilt``
  passing on the views of r12, every figure of ``runs/signoff.csv`` measured again, and every own script passing on
  both databases.
- ``r14_record.rst``: the record run of release 1.0.2, one ``make signoff RECORD=1 THREADS=12`` from a clean clone
  of ``df1948a`` (the re-enable fix and shift constraints that hold the scan flip-flops' SE pins): SIGNOFF PASS on
  the closed block, every check but ``rebuilt`` passing on the recovered block, whose new views it then gave, and
  every own script passing on both databases.
- ``r15_release.rst``: the release run of release 1.0.2, one ``make signoff RELEASE=1 THREADS=12`` from a clean
  clone of ``50a87d2``: every database of r14 built again byte for byte, SIGNOFF PASS with ``--release`` on the
  closed block and on its leakage recovery, ``rebuilt`` passing on the views of r14, every figure of
  ``runs/signoff.csv`` measured again, and every own script passing on both databases.
