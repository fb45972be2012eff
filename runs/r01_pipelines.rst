========================================
r01: trial netlist and PIPELINES setting
========================================

The full RTL was synthesized and placed at each allowed setting of PIPELINES, with the flow of commit
``eff6b4c`` and the RTL of commit ``f52c2b0`` (PIPELINES given on the make command line, for example
``make place PIPELINES=2 THREADS=4``). Each run went through synthesis at SS with LVT cells, the floorplan at
52% starting utilization, the power grid, timing-driven global placement, the scan flip-flop swap, repair and
detailed placement. The clock was ideal.

Results
=======

========== =========== ============ ============ =========== ================ ========== ===========
PIPELINES  synth cells flip-flops   placed cells core (um)   utilization      WNS (ps)   TNS (ps)
========== =========== ============ ============ =========== ================ ========== ===========
2          43,270      9,426        45,696       112 x 170   53.5%            -2.2       -5.6
3          52,097      11,436       54,975       120 x 181   53.8%            -3.5       -17.6
4          68,578      14,065       71,927       128 x 193   53.5%            +0.6       0.0
========== =========== ============ ============ =========== ================ ========== ===========

The row for 4 is the first synthesis and placement of the full RTL (commit ``5dde6b4``). A later run at 4,
after the crossbar's round robin was reworked, placed 64,499 cells with a worst slack of -3.1 ps. Placed cells
exclude taps. The flip-flops of the output buffers (16 entries of about 80 bits per pipeline), the
transform pipelines and the link inputs are most of the difference between the settings.

Decision
========

PIPELINES is set to 2 (commit ``d80bc41``): 45,696 placed cells lie 4,304 below 50,000, against 4,975 above at 3
and at least 14,499 above at 4.
The clock tree and hold repair will add cells, which moves 2 closer and 3 further away. Every bench run passes at
2, and the sustained workload keeps 0.2 stubs per link per cycle with no drops (``signoff run ... --only
lock,design,bench``). The burst figure read 0.9922 at 2, against 1.0 at 4. The burst run measures one trailing
marker per pipeline, and two links of a pipeline now send the last markers, which adds one edge to the window. The
measurement is being made independent of PIPELINES.

Timing
======

At 2 the worst paths are the link timers and the credit counter of link_merge, 2 ps short after repair::

    endpoints under 50 ps of slack by unit (start -> end): count, worst ps, total ps
        6     -2.2       99.2  g_link[*].u_link_input -> g_pipeline[*].u_link_merge
      347     -1.9     8828.3  g_link[*].u_link_input -> g_link[*].u_link_input

This is within the 50 ps allowed at placement. The clock tree has not been built, so hold, the clock skew and the
port budgets against the mean arrival are not judged yet.

.. image:: pictures/r01_place_pipelines2.png
   :width: 400

The picture shows the placed block at PIPELINES = 2: the six reorder buffers in two staggered columns near the
west edge, and the four tables flush with the east edge.
