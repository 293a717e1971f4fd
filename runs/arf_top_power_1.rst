Top power grid against its 2% share of the drop
===============================================

The earlier figure of 2.2 to 2.7% for the top came from a 40 um bump pattern
and the database's own layer resistances. Sign-off feeds the grid at the
points of the ``[power]`` table instead (every M9 strap, every 40 um) and uses
its own resistances, which for ASAP7 are 0.401 ohm a square on M7 to M9 and
0.463 on M5. We repeated its analysis in a session of our own on the placed
top of the scratch lane views: the same resistances and feed points, each lane
drawing a fixed power, and the top's cells at their TT power with an activity
of 0.2 (15.5 mW in all).

Cause
-----

The drop is not in M8 or M9. With those layers and V8 set to almost no
resistance the worst lane still read 1.01% at 60 mW a lane. In the solver's
result each lane's current enters its M5 straps at three places, both ends and
the middle, and the strap is only 0.12 um wide (3.9 ohm/um). With M8 straps
2 um wide on an 8 um pitch, the north lanes' VDD entries and the south lanes'
VSS entries lay up to 2.8 um from the nearest via stack of their net. At the
top end of ``u_lane0`` 1.1 mA ran 2 um along each lane strap, 8.5 mV of the
16 mV that the solver reported with the lanes at 60 mW::

    Worstcase IR drop: 1.61e-02 V
    Percentage drop  : 2.30 %

Fix
---

M8 now repeats every 2.16 um (0.54 um straps and gaps), which is the step on
which the lanes are placed, with the ground straps centred 0.804 um above
each lane's south edge. ``flow/arf_top/pdn.tcl`` takes that offset from the
placed lanes. Every lane strap then has a stack of each net within 0.55 um of
its ends and middle. M9 and the feed points are unchanged. The same case now
reads::

    Worstcase IR drop: 1.09e-02 V
    Percentage drop  : 1.55 %

=================================  ==========  ==========  ==========
worst drop (top's own grid)        8 um M8     4.32 um M8  2.16 um M8
=================================  ==========  ==========  ==========
VDD, lanes at 45 mW                1.72%       0.95%       1.16%
VSS, lanes at 45 mW                1.86%       1.43% (a)   0.88%
VDD, lanes at 60 mW                2.30%                   1.55%
VSS, lanes at 60 mW                                        1.17%
=================================  ==========  ==========  ==========

(a) at a clock gate of the map in the spine; the lanes read 0.96%.

The lane's power is not known yet. Its placed scratch database gave 40.7 mW
at an activity of 0.1 and 45.8 mW at 0.2, with 20.3 mW for its six SRAMs
from the kit's Liberty, so 35 to 41 mW with each SRAM counted at 2.5 mW. We
take the 45 mW column as the estimate for the top: 1.16%, against the limit
of 2.0%.

Not checked here
----------------

These figures are estimates from our own session on a placed database, not
sign-off's ``ir`` check, which needs the routed top and the workload's power.
The narrower M8 straps and their V7 and V8 arrays have not been through the
DRC deck yet. The spine's cells read at most 0.85% at these activities.
