Global route on the tree database
=================================

The clock tree database of "Clock tree on the placed strip" went through
the stock global route stage with ``flow/route.mk``, on 6 cores: pin
access, global route on M2 to M7 with the platform's 0.25 layer
adjustment, repair of design and timing on global-route parasitics with
the margins of the tree stage (10 ps setup, 15 ps hold), antenna repair
and our slack report. Three runs are recorded here.

Unbuffered scan enable
----------------------

The first run started from a tree database in which ``scan_en`` was still
one net with 8,227 loads, since placement holds it at 0::

    [WARNING GRT-0281] Net scan_en has a large fanout of 8227 terminals.
        81000 |     +0.0% |       0 |       2 |             1 |       928

Global route itself passed in 139 s, but ``repair_design`` on global-route
parasitics stayed at the last 928 nets for 25 minutes, and we stopped it.
The tree stage now buffers ``scan_en`` on placement parasitics (636
buffers), and global route then took 25 to 27 s.

Congestion
----------

Both later runs converged with no overflow on any layer. The run on the
final tree gave::

    M2              759599        278958           36.72%             0 /  0 /  0
    M3              989998        251350           25.39%             0 /  0 /  0
    M4              766523        260698           34.01%             0 /  0 /  0
    M5              791951         32686            4.13%             0 /  0 /  0
    M6              563575        185421           32.90%             0 /  0 /  0
    M7              600330           724            0.12%             0 /  0 /  0
    Total          4471976       1009837           22.58%             0 /  0 /  0

The centre holds most cells at a placement density of 0.62, and it stays
within the routing resources left by the grid's M5 and M6 straps, so
neither the density nor the layer adjustment was changed. M5 and M7 carry
almost nothing because the router puts the short vertical nets on M3.
The total wire length is 716,375 um over 82,147 nets.

Timing and limits
-----------------

The second run used the tree with tap buffers but no repeaters on the
macro feeds, the third the final tree with repeaters.

================================== =====================  =====================
Figure                             Taps                   Taps and repeaters
================================== =====================  =====================
Setup WNS at SS, start of repair   -58.0 ps               -46.4 ps
Setup TNS at SS, start of repair   -6.16 ns               -2.95 ns
Endpoints under the setup margin   369                    318
Setup WNS at SS after setup repair +10.3 ps               +10.4 ps
Hold buffers added                 1,318                  756
Setup WNS / TNS at SS, end         -1.7 ps / -4.4 ps      -10.8 ps / -84.9 ps
Hold WNS at SS / FF, end           +21.5 / +14.5 ps       +22.7 / +14.7 ps
Setup WNS at FF, end               +236.7 ps              +239.7 ps
Slew limit                         one pin over           met, worst +22.5 ps
Stage time                         22.0 min               17.1 min
================================== =====================  =====================

In both runs the hold repair after the setup repair took back 12 to 21 ps
of setup, on paths that the setup repair had only just brought over its
margin. The repair log names the reduction term registers and the
packer's beat registers as its worst endpoints.

The slew limit that broke in the second run was at the input of the clock
buffer beside ``u_obs_buf1``, at the end of a feed of about 300 um from
its tap on the trunk::

    clock_buffer_u_obs_buf1/A             320.00  343.87  -23.87 (VIOLATED)

With a repeater every 60 um on the feeds, the worst slew on the third run
was 297.5 ps on a data pin, against the same 320 ps limit.

We judged the third run fit for detailed routing: no overflow, hold met
at both corners, and setup 10.8 ps short at SS on global-route
parasitics, which the extracted timing after detailed routing decides.
