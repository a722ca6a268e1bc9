Global route on the tree database
=================================

The clock tree database of "Clock tree on the placed strip" went through
the stock global route stage with ``flow/route.mk``, on 6 cores: pin
access, global route on M2 to M7 with the platform's 0.25 layer
adjustment, repair of design and timing on global-route parasitics with
the margins of the tree stage (10 ps setup, 15 ps hold), antenna repair
and our slack report.

First attempt
-------------

The first attempt started from a tree database in which ``scan_en`` was
still one net with 8,227 loads, since placement holds it at 0::

    [WARNING GRT-0281] Net scan_en has a large fanout of 8227 terminals.
        81000 |     +0.0% |       0 |       2 |             1 |       928

Global route itself passed, but ``repair_design`` on global-route
parasitics stayed at the last 928 nets for 25 minutes, and we stopped it.
The tree stage now buffers ``scan_en`` on placement parasitics (636
buffers), and global route took 27 s in place of 139 s.

Congestion
----------

Global route converged with no overflow on any layer::

    M2              759591        279023           36.73%             0 /  0 /  0
    M3              989998        251750           25.43%             0 /  0 /  0
    M4              766523        260932           34.04%             0 /  0 /  0
    M5              791951         33545            4.24%             0 /  0 /  0
    M6              563575        185188           32.86%             0 /  0 /  0
    M7              600330           691            0.12%             0 /  0 /  0
    Total          4471968       1011129           22.61%             0 /  0 /  0

The centre holds most cells at a placement density of 0.62, and it stays
within the routing resources after the grid's M5 and M6 straps, so
neither the density nor the layer adjustment was changed. M5 and M7 carry
almost nothing because the router puts the short vertical nets on M3.
The total wire length is 717,277 um over 82,315 nets.

Timing
------

======================================  ==============  ====================
Figure                                  Start of stage  End of stage
======================================  ==============  ====================
Setup WNS at SS                         -58.0 ps        -1.7 ps
Setup TNS at SS                         -6.16 ns        -4.4 ps
Endpoints under the 10 ps setup margin  369             0 after setup repair
Hold WNS at SS / FF                     not reported    +21.5 / +14.5 ps
Hold buffers added                                      1,318
Setup WNS at FF                                         +236.7 ps
======================================  ==============  ====================

The setup repair reached +10.3 ps against its 10 ps margin, and the hold
repair that followed cost 12 ps of it. The stage took 22 minutes, of which
pin access took 4.6 and the timing repair 10.8.

One limit broke on global-route parasitics::

    clock_buffer_u_obs_buf1/A             320.00  343.87  -23.87 (VIOLATED)

This is the input of the clock buffer beside ``u_obs_buf1``, at the end of
a feed wire of about 300 um from its tap on the trunk. The tree stage now
puts a repeater on such feeds every 60 um (see "Clock tree on the placed
strip"). That change to ``flow/cts_repair.tcl`` was still under trial when
this record was written and is not part of the commit that carries it.
Detailed routing was started on this database and stopped at 70% of its
first pass (11,685 violations open after 17 minutes), to rebuild the tree
with the repeaters first.
