.. ============================================================================
.. 20_rail_ends.rst : partition rail ends beside the banks
.. ============================================================================

Run 20: partition rail ends beside the banks
============================================

Release 1.2 raised the partition's worst static VSS drop at the functional
load from 0.135% to 0.296% (run 18), against the specification's 0.4%.
This run finds the cause in the grid, fixes it in the partition's grid
script, and rebuilds the partition from its floorplan with the synthesized
netlist of release 1.3 unchanged.

Cause
-----

The drop sat on the VSS rail at y = 93.42 um, at the west end of the rows
east of bank 3. Two clock buffers abut on that rail, one in each row::

    clkbuf_leaf_50_clk      BUFx6f   (144.342, 93.420) N    9.8 uA   2.071 mV
    memory_clock_driver_3   BUFx12f  (144.342, 93.150) FS  23.4 uA   2.022 mV

The flow places each memory clock driver on the leaf buffer that it copies
(clock tree stage), and here the leaf also clocks six spare flops. The
currents are the power check's cell powers at 0.7 V. The sign-off
voltages along that rail fall from the row end eastward::

    144.612  2.071 mV   clkbuf_leaf_50_clk
    145.017  1.803 mV   filler
    145.476  1.400 mV   filler
    145.827  1.000 mV   _22868_

The rail is fed from one side only. The rows east of bank 3 start at
x = 144.223 um (M2) and 144.234 um (M1), at the edge of the bank's 2 um
halo. The core's VSS strap on M5 at x = 144.18 um (144.12 to 144.24) passes
43 nm short of the M2 rail's end, too little for a via, so the grid drops
its M2 to M5 stack only above and below the bank. Each of the 163 VSS rails
beside the bank is fed from the next strap, at x = 146.34 um, 2.1 um in
along an 18 nm rail. VDD's strap at 144.372 um lands on every rail end,
so VDD was not affected there. The same alignment leaves the 163 VDD
rails west of bank 0 (ending at 23.382 um, strap at 23.412 um) fed from
2.13 um in. Every other rail end lies within 1.4 um of a via. Release 1.1's
worst VSS drop was at the same row ends, at (145.6, 18.4) um.

Fix
---

The partition's grid script now looks, after the grid is built, for each
M2 rail end with a strap of the same net within 0.3 um past it. It draws
the rail on under that strap and copies the strap's own via stack (M2 to
M5, with the M3 fill that the grid puts in every stack) onto it. It joins
163 VDD rails (west of bank 0) and 163 VSS rails (east of bank 3). The first
build left the stacks without the M3 fill, and the router counted 652 Rect
Only markers on M3; with the fill it counts none.

The layout stages then ran again from the floorplan. The placement, the
tree and the repairs came out different from release 1.2's, while the
synthesized netlist is the same. Memory clock driver 3 again shares a VSS rail with its
leaf (``clkbuf_leaf_44_clk``, which clocks four spare flops), at
(147.312, 87.210) um, 3.1 um from the row end and between two straps.

Results
-------

The sign-off command's power and ir checks at the functional load gave
these figures. Before is release 1.2's layout, which the current flow
rebuilt byte for byte. The join alone is the release 1.2 layout with the
same joins added and nothing else changed.

=====================  ========  ==========  ==========  =============================================
Layout                 Power     VDD worst   VSS worst   Worst place
=====================  ========  ==========  ==========  =============================================
before                 24.22 mW  0.146%      0.296%      VSS: ``clkbuf_leaf_50_clk`` (144.612, 93.42)
join alone             24.22 mW  0.146%      0.124%      ``clkbuf_0__07766_`` (61.722, 68.85 / 69.12)
rebuilt with the fix   24.14 mW  0.127%      0.127%      both: ``memory_clock_driver_2`` (104.544, 89.37)
=====================  ========  ==========  ==========  =============================================

With the placement of release 1.2 kept, the join alone took the VSS drop
at ``clkbuf_leaf_50_clk`` from 2.071 to 0.628 mV and at
``memory_clock_driver_3`` from 2.022 to 0.677 mV. The worst of both rails
then moves to the rows east of bank 1, which the fix does not touch, and
VDD keeps its 0.146% there.

The worst drop of the rebuilt partition is now under memory clock driver
2, 1.9 um from the west row ends of bank 2, on rails fed from both sides.
Beside bank 3 the worst is 0.56 mV on VSS and 0.67 mV on VDD.
``runs/gemv_part_ir_before.png`` and ``runs/gemv_part_ir_after.png`` show
both maps (``flow/ir_map.py``, red at 0.4%).

At the shift load the rebuilt partition draws 5.20 mW (release 1.2:
5.22 mW), and its worst drop is 0.029% on VDD and 0.027% on VSS (release
1.2: 0.029% and 0.040%, the VSS worst again at ``clkbuf_leaf_50_clk``).

The partition's timing after the fix (sign-off timing group, 8 checks
passed) is listed below, worst of each mode, in ps.

=======  ==========  ==========  ==========  ==========
Mode     Setup SS    Hold FF     Setup 1.3   Hold 1.3
=======  ==========  ==========  ==========  ==========
func     +49.7       +7.7        +44.7       +6.7
shift    +1453.5     +7.7        +1498.1     +6.7
capture  +1453.5     +7.7        +1498.1     +6.7
=======  ==========  ==========  ==========  ==========

The router left no marker, and the sign-off grid, routing and drc checks
passed on the rebuilt partition. The drc check ran on 38 of the die's 187
windows, and its unjudged markers fall in the same 12 rules as release
1.2's (27,908 against 27,706). The spare report finds 294 spares in 21
full clusters of 14, every register within 21.9 um of one.

What was not run
----------------

The whole sign-off run of the partition and the top on the new partition
were not run. The partition's abstract and the top's IR
drop follow the rebuilt partition and were not measured here.
