.. ============================================================================
.. 02_first_placement.rst : first placement of both levels
.. ============================================================================

Run 02: first placement of both levels
======================================

Both levels were placed on the designed floorplans with scan flops swapped
in and the chains stitched by location, and timed at the slow corner with
ideal clocks, 5% derates and 35 ps of setup uncertainty.

============  ========  ========  ==========  ============  ===========
Level         WNS (ps)  TNS (ps)  Hold (ps)   Utilization   Overflow
============  ========  ========  ==========  ============  ===========
gemv_part     0         0         -7.8        58.2%         none
gemv_engine   -19.4     -19.4     -7.1        not read      none
============  ========  ========  ==========  ============  ===========

Hold was not repaired at this stage. The partition's worst path ran from the
x-slice operand register through 24 cells of multiplier logic into a product
register, with +104.7 ps of slack, almost all of it cell delay.

The top's only failing path was a scan hop in mode func::

    g_chain[6].g_hop[1].u_lockup/u_latch (falling edge) -> u_part2/scan_in[6]
    6 buffers, no logic, about 420 ps of wire from p1's north edge to p2's

In func ``scan_en`` is held at 0, so no scan flop captures its scan input,
and this hop carries nothing. The func constraints now declare the paths into
the partitions' ``scan_in`` pins false, with that reason written beside the
exception. Shift and capture still time them in full. The next-worst top
paths met by 12 ps or more.
