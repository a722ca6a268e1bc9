Grid drop on the first placement
================================

We ran the flow's own drop analysis (``flow/grid_drop.tcl``, the recipe of
``make grid-drop``) on the placed database of the first placement with
repair, at the slow corner (0.63 V),
with the default switching activity and placement parasitics, feeding each
net from all its M9 straps.
The design drew 85.4 mW, of which 17.0 mW were the six SRAMs. The clock tree
was not built yet, so its power is missing.

With the M6 straps at a pitch of 10.8 um the drop came close to the 3% limit::

    Net              : VDD
    Worstcase IR drop: 1.52e-02 V
    Percentage drop  : 2.41 %
    Net              : VSS
    Percentage drop  : 2.51 %

The worst points lay in the top row of the centre (x about 177 um, y 85.59
um). The nearest M6 VDD strap ran 9.5 um lower, so the current reached the
top rows only through the narrow M5 straps. The centre draws most of the
power in a small area, which makes the drop there the largest.

We removed the grid from the same database (``pdngen -ripup``), built it
again from ``flow/pdn.tcl`` with M6 at the platform's pitch of 5.4 um and
analysed it the same way. That pitch is now set in ``flow/pdn.tcl``.

==============================  ===========  ==========
Figure                          M6 at 10.8   M6 at 5.4
==============================  ===========  ==========
Worst drop on VDD               15.2 mV      7.7 mV
Worst drop on VDD, of 0.63 V    2.41%        1.22%
Worst drop on VSS, of 0.63 V    2.51%        1.23%
Average drop on VDD             4.9 mV       2.3 mV
M6 tracks taken by the grid     7%           14%
==============================  ===========  ==========

This is an estimate. Sign-off measures the drop at the typical corner with
the bench's workload, the routed parasitics, the clock tree and 3 mW for
each SRAM. The flow's placement, timing and the routing of the centre with
the denser M6 grid were not run again here.
