.. ============================================================================
.. 21_level_balance.rst : top clock balanced to the partitions
.. ============================================================================

Run 21: the top's clock balanced to the partitions
==================================================

At SS the top's core_clk registers were clocked 22 ps before the
partitions' registers in func and 18 to 25 ps before them in shift
(release 1.3, ``make insertion`` on estimated wires), and the top's worst
setup path at SS in func, from ``w1_tvalid`` into
``u_host.u_core_handshake.response_error``, had +19.5 ps with its capture
register clocked 61.6 ps before the register that the port's budget counts
from. The flow did not steer either figure. This run finds both causes,
changes the flow, and measures on the routed top with extracted parasitics.

Insertion report
----------------

``tests/insertion`` now reads the routed levels' SPEF
(``INSERTION_PARASITICS=extracted``), covers capture mode, and pairs each of
the top's clocks with the partitions on it. It used to time the partition
with a driven clock port, which counted the driver's delay and read the
partition's registers about 14 ps late at SS. The partition's views now
carry the mean insertion of its registers at each corner by the slew at its
clock port (``gemv_part_CORNER.insertion``, 229 to 231 ps at SS and 134 to
135 ps at FF), and the report places the partition's registers by them.
The LEF and Liberty views are unchanged byte for byte.

Causes
------

* Each clock mux is an OA222 that takes its clock on two pins. The tree
  builder fed the core mux's two core_clk pins from two different leaves,
  and a port budget gets no common-path credit. The reference register's
  late arrival took the slow pin and leaf, and the capture register's early
  arrival the fast one::

      reference: clkbuf_leaf_0_core_clk (BUFx4) 0.0655 -> u_clk_core/_03_/Y 0.1035 ... g_walk[0].u_walker.half_left[1]/CLK 0.4656
      capture:   clkbuf_leaf_1_core_clk 1.1622 -> u_clk_core/_03_/Y 1.1969 ... response_error/CLK 1.5150
      slack 0.0195

* Nothing set the partitions' branches on the top's registers. The tree
  builder balanced each branch to the partition's clock pin, not to the
  registers behind it, so each partition's gap followed its own pin slew
  and wire.

Fix
---

* Each clock mux takes its clock on one net, so both arrivals pass one leaf
  (``flow/balance_partitions.tcl``).
* ``flow/balance_levels.tcl``, after the tree: chains of delay cells of
  every threshold ahead of each partition's mux set its registers, by the
  views' insertion, on the top's registers, in func and on each test clock.
  The timing ECO times the routed top on extracted wires and grows or
  shortens the chains again, and may size a partition branch's own tree
  buffer where it drives nothing else, for steps below the smallest cell.
  The top's spare flops behind a partition's mux follow that partition.

Four attempts led there. A delay cell on the top's own branch ahead of the
core mux read within 5 ps on estimated wires but -12.3 ps (func, SS) and
-15.2 ps (test_clk0, SS) extracted, and moved the reference of every port
budget later, which cost setup (+11.2 ps). Chains on the partitions' side
alone, balanced on estimated wires, left partition 1 at -17.4 ps, since the
estimates read the top's tree 15 ps slow but partition 0's test branch only
7 ps. The retune on extracted wires in the ECO met every gap but partition 1
in func at SS (-10.0 ps); sizing the branch buffer there brought it to
-7.6 ps. Sizing it already at the tree stage met every gap too, but shifted
the inputs' hold repair and cost 26 ps of setup, so it runs in the ECO only.

Results
-------

The table gives the top's registers minus the partitions' registers, late
means in ps, extracted, on the build of this change with release 1.3's RTL.
Shift and capture read the same. test_clk3 clocks no register of the top,
and the only registers of the top on test_clk1 and test_clk2 are spare
flops behind a partition's mux.

=====================================  ======  ========================  ========================
Clock and partitions                   Corner  Before                    After
=====================================  ======  ========================  ========================
core_clk, func, partitions 0 to 3      SS      -0.5, +4.9, +7.7, +27.6   -2.2, -7.6, -7.3, -3.8
core_clk, func, partitions 0 to 3      FF      +5.8, +15.3, +9.0, +22.5  +5.3, +7.4, -0.4, +3.4
test_clk0, partition 0                 SS, FF  -15.5, -5.4               -1.2, +2.4
test_clk1, partition 1                 SS, FF  -0.1, -1.2                +1.1, -0.6
test_clk2, partition 2                 SS, FF  -14.2, -9.6               +1.1, -0.3
=====================================  ======  ========================  ========================

On the same build the ``w1_tvalid`` path moved to +100.3 ps in the flow's
extraction: the capture register's late arrival (441.2 ps) now sits on the
mean (441.0 ps), and the 65 ps left between its early arrival and the
reference's late arrival is the 5% derate each way, which port budgets get
no common-path credit for. The sign-off command's timing group passed with
setup +43.7 ps at SS in func and hold +7.8 ps at FF in every mode, the
worst setup now on ``w1_tdata[502]`` into the port register.

Port hold margin
----------------

Those worst paths carried 300 to 370 ps of hold cells at SS: the repairs
kept 12 ps of extra hold margin at the input ports in func
(``port_hold_extra``), which run 15 had set because flat timing took the
port reference over the partitions' registers too, then clocked apart from
the top's. With the levels balanced that margin is mostly padding. On the
build with the stream checks' RTL the top's setup at SS in func was
+32.6 ps, on ``w1_tvalid`` into the port data's clock gate, behind a hold
cell on the port's stem. With the margin at 4 ps in func and the top's
repairs aiming setup at 40 ps, the sign-off command's timing group read
+59.1 ps setup at SS and +8.3 ps hold at FF on that build, and flat timing
read hold +6 ps in func at FF but +2 ps in shift and capture, on
``scan_in[3]`` into the top's first chain flop, where the margin was 0. The
release build keeps 4 ps in every mode (run 22 gives its figures).

What was not run
----------------

The whole sign-off of either level was not run on these trial builds; run
22 is the release run of the change.
