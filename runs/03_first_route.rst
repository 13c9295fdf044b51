.. ============================================================================
.. 03_first_route.rst : first clock tree and routing, and the floorplan fix
.. ============================================================================

Run 03: first route of both levels
==================================

The clock trees, timing repair at both corners, global and detailed routing
and the GDS merge were run on both levels for the first time.

The partition timed clean (slow setup +48.3 ps, fast hold +6.7 ps after
extraction) but the router left 147 markers at its pin edges and 28 shorts
from VSS to the south pins at y = 0.036 um. The top on that partition could
not be routed: the router stalled near 5,000 markers.

Two floorplan faults caused both:

* the core filled the die, so the outer rails and the edge pins shared the
  die's edge, and the partition abstract's obstruction reached 23 nm past
  its edge over its own south pins,
* back-to-back macros stood 0.02 um apart, at both levels, so one macro's
  supply pins met the other's obstruction.

The core now sits inside the die (0.54 um in the partition, 0.864 um and
2.16 um at the top, which are whole steps of the block grid so that blocks
stay on their tracks), and back-to-back macros keep a gap of 0.216 um in the
partition and 0.432 um at the top. A first top fix used 0.54 um there too,
which moved every block off its tracks (DRT-0073 on 2,617 block pins); the
grid-step margins mended it.

The table gives the figures before and after the fix.

=================  ====================  ==================  ====================
Level              Router markers        Slow setup (ps)     Fast hold (ps)
=================  ====================  ==================  ====================
gemv_part before   147 and 28 shorts     +48.3               +6.7
gemv_part after    0                     +35.8               +8.1
gemv_engine before stopped near 5,000    not reached         not reached
gemv_engine after  0                     +46.3               +14.7
=================  ====================  ==================  ====================

These slacks are the layout tool's, from its own extraction, with both
corners loaded in one session. Sign-off's figures follow in run 04. Hold
repair put about 1,400 buffers in the partition and 5,000 at the top,
mostly on port paths, whose minimum input delays count from the mean clock
arrival while the port registers behind clock gates arrive about 80 ps later.
