Run r01: first synthesis at full size
=====================================

The full RTL was synthesized at 889 ps with the project's settings
(``flow/config.mk``: Yosys with ``read_slang``, ``CORNER = WC``, LVT, RVT and
SLVT cells, no adder map, ``-noabc`` ahead of the final ABC mapping) once with
``LANES = 2`` (``make synth``, the main build) and once with ``LANES = 1``
(the same configuration with ``VERILOG_TOP_PARAMS="LANES 1"`` in a separate
work folder). Both from commit e0d0bf4, whose RTL is unchanged for this purpose
in 0c116d2 apart from the default of ``LANES``.

Lines from the synthesis reports (``synth_stat.txt``)::

    LANES = 2:   115232 1.96E+04 cells     Chip area for module '\natrolite_sne': 19583.032480
    LANES = 1:   100382 1.78E+04 cells     Chip area for module '\natrolite_sne': 17789.867440

==========================  ===========  ===========
figure                      LANES = 2    LANES = 1
==========================  ===========  ===========
cells after synthesis       115,232      100,382
cell area (um2)             19,583       17,790
flip-flops                  10,667       9,538
SLVT cells                  20,073       16,788
==========================  ===========  ===========

Both counts are about twice the plan's estimate of 50,000 cells. The rotation
engine alone came to 33,000 to 38,000 cells in a separate synthesis of the
engine, against the plan's "about half" of 50,000, and the lanes with the
matrix former to about 20,000. The engine's ring holds eleven matrices with
their eigenvectors (about 4,200 flip-flops), and its constant multipliers and
three-input adders are wide.

Decision
--------

The rule of the plan sets LANES to whichever value comes nearest to 50,000
cells, so ``LANES = 1``. The throughput is then one normal every 16 cycles and
the latency 170 cycles. The locked ceiling of 100,000 planned cells allows 1.5
times that in the synthesized netlist, so the size check is not at risk, but
the estimate is missed by a factor of two. That is listed as open.

Not checked here: placed cell count and timing, which come from the placement
runs.
