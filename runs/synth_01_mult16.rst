First synthesis at 16 multipliers
=================================

The first synthesis of the full RTL ran the flow's Yosys script at the slow
corner (``make synth``, ``MULT_COUNT`` = 16, S = 5). Its statistics
(``synth_stat.txt``)::

    92764 1.72E+04 cells
     8514 2.48E+03   DFFHQNx1_ASAP7_75t_L
        5    1.312   ICGx1_ASAP7_75t_L
        2 3.03E+03   fakeram7_64x256
        4 2.75E+03   fakeram_256x64

The block was 92,764 cells against the plan's estimate of 50,000, with 6,075
buffers and 7,162 inverters among them. A synthesis of one multiplier alone
gave 3,012 to 3,246 cells, so the 16 multipliers are about 51,000 cells, more
than half of the block.

The plan sets the multiplier count to the allowed value (14, 15, 16, 19 or 20)
whose block comes nearest 50,000 cells. Every count above 16 adds cells, and
each multiplier removed takes away about 3,200. We therefore moved to 14
multipliers, the smallest allowed count, which gives a six-cycle schedule
(S = 6). The specification's schedule, read offsets and timeline were
redrawn for it, and the arithmetic did not change.

==============================  ===========  ============
Figure                          16, S = 5    14, S = 6
==============================  ===========  ============
Cells (Yosys, flat)             92,764       74,211
Flops                           8,514        7,907
Record cycles (bench)           5            6
Latency cycles (bench)          60           61
==============================  ===========  ============

The 74,211 cells at 14 multipliers come from a Yosys run of the same script
outside the flow, on the first RTL at S = 6. Even at 14 the block stays far
above 50,000 cells, so the specification's cell estimate is corrected to the
figure of the latest synthesis in ``runs/index.rst``, and no function was cut.
