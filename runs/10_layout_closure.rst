.. ============================================================================
.. 10_layout_closure.rst : both levels rebuilt with the closure fixes
.. ============================================================================

Run 10: both levels rebuilt with the closure fixes
==================================================

Both levels were rebuilt from a clean clone of commit ``f8b96ff`` by
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, with the locked limits
beside it. The layout figures below are the flow's own stage reports of that
build; the sign-off results follow in their own section. The build changed
the flow against run 08 in these ways:

* the test-mode trees are balanced after the clock tree stage
  (``flow/balance_trees.tcl``): buffers at the root of the fabric clock's
  tree bring its mean insertion delay in the test modes to the core tree's,
* scan enable and test mode, which case analysis holds in every mode, are
  buffered by a named step (``flow/control_nets.tcl``) in placement, the
  tree stage and global routing,
* each memory's clock pin gets a driver of its own, a copy of its nearest
  leaf driver, so that the memory pin load no longer sits on a leaf net,
* a scripted ECO stage on the routed database (``7_eco``, ``flow/eco.tcl``)
  repairs setup and hold of every mode at both corners together, re-timed
  after each round, and puts delay cells on the ends that it left short,
* the grid has M7 at a 5.4 um pitch and M9 straps of 6.5 um under the bumps,
  and the bump feed table is written by ``flow/bump_sources.tcl``,
* each macro counts the specification's power in each load.

Tree balance
------------

The table gives the mean insertion delay of the two trees of ``test_clk0``
in the shift mode, from ``build/gemv_engine/5_cts_balance.rpt``.

==========  ==============  ==============  ==========  ================
Corner      Fabric before   Core            Difference  Difference after
==========  ==============  ==============  ==========  ================
SS          258.0 ps        524.2 ps        266.2 ps    -8.0 ps
FF          155.6 ps        313.0 ps        157.3 ps    -2.8 ps
==========  ==============  ==============  ==========  ================

Eleven BUFx4 cells at the root of the fabric tree made up the difference.

Stage slacks
------------

The table gives the layout tool's worst slack of the top at each stage in ps,
over its func and test-mode scenes, from the stage reports.

=============  ==========  =========  ==========  =========  ===============  ===============
Stage          func setup  func hold  func setup  func hold  shift/capture    shift/capture
               SS          SS         FF          FF         hold SS          hold FF
=============  ==========  =========  ==========  =========  ===============  ===============
tree, before   -156.6      -102.0     +55.2       -64.8      -92.7            -59.2
repair
tree           -49.2       +40.7      +156.7      +15.1      +40.7            +15.2
global route   +3.5        +45.3      +195.8      +10.4      +45.3            +12.2
routed         -2.1        +43.9      +196.4      +14.1      +32.7            +8.7
ECO            +10.6       +48.2      +199.2      +14.2      +48.2            +14.2
=============  ==========  =========  ==========  =========  ===============  ===============

The partition ended at +49.8 ps setup at SS and +11.8 ps hold at FF, with
no stage below zero after the tree. The routed top had no router marker
after the ECO's last detailed route.

Sign-off
--------

The partition's whole run failed on one check, and the landing checks of the
same commit failed on one more:

* gatesim, the scan runs on the routed netlist::

      fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL
      19341.151 ns scan: the chains hold stitched flops, but no chain
      definitions could be read from '' (+chains)

  The partition is simulated in the top's RTL bench with all four
  partitions taken from its netlist, so each chain holds 4 x 449 flops
  (1,800 on chain 10), true, and the partition's runs named no definitions.
  ``flow/bench_chains.py`` now writes them from the partition's chain
  file, and the partition's scan run and shift load name them. The scan run
  on this netlist then passed, and a copy with chain 10's inversion flipped
  failed (``chain 10: 1800 flops true, but ... defines 1800 flops
  inverted``). The partition's shift load failed with it, for the same
  reason.
* the top's early constraint check in ``make ci``::

      fail crossings/func: core_clk to fabric_clk: no bound on the paths to
      u_host.u_ahb_slave.entry_address[3]$_SDFFE_PP0P_/SI,
      u_host.u_ahb_slave.read_data[20]$_SDFFE_PP0P_/SI and 5 more

  Cutting every path from ``scan_in`` in func had left the ports' crossing
  into the first fabric-clock flops of seven chains without a bound. Those
  paths hold about 300 ps of the hold delay that shift needs, so the core
  period of the other crossings does not fit them (-221 ps on this layout).
  They are now bounded by the test period, the only mode that captures SI,
  and only the paths into core-clock flops are cut. On this run's routed
  top the constrained, exceptions, sdc and crossings checks then passed.

Every other check of the partition passed: setup +59.1 ps and hold +11.6 ps
(FF), IR 0.165% at the functional load, power 24.2 mW, DRC, LVS, equiv and
routing clean.

The top's whole run ended in SIGNOFF FAIL on four checks: constrained (the
crossing above), gatesim, drc and levels (which fails while the partition's
run fails). It passed lock, size, structure, design, placement, equiv,
grid, crossings, rtl, electrical, parasitics, slack, corners, lvs, macros,
bench, routing, exceptions, clocks, sdc, ir, mutants and goals, with setup
+16.0 ps at SS, IR 1.016% at the functional load, and power 123.5 mW.

* gatesim failed the scan runs and the BIST fault run::

      fail final/test=scan,chains=scan_chains.txt: ... scan: chain 0: 426
      flops true, but build/gemv_engine/scan_chains.txt defines 2222 flops true
      fail final/test=bist: ... BIST_STATUS 80000000 with bank 1 of partition
      0 stuck, expected fail bit 1 alone

  Sign-off simulates the partitions as RTL, whose ``scan_out`` is its
  ``scan_in``, so the top's gate-level chains hold only its own 425 or 426
  flops; and the flattened netlist names the partition ``dut.u_u_part0``,
  so the fault scope ``dut.u_part0.`` matched no bank and the stuck bit never
  took. ``flow/bench_chains.py`` now writes the chains of the top's
  gate-level runs too, and the fault scope names the partition instance
  alone. On this run's netlist the scan run and three BIST seeds then
  passed, rebuilt by hand from the check's own commands.
* drc failed on two rules that stock blocks do not break::

      fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm'
      at (195.00, 130.52) in gemv_engine, ...
      fail rule/M9.W.5: 16 of 'Max. width of M9 : 2000nm' at (170.25,
      144.86) in gemv_engine, ...

  The M9 straps of 6.5 um, widened for IR, break the kit's maximum width
  of 2.0 um. Each pad now covers two straps of 2.0 um of each net, 1.2 um
  apart. The M4 pairs lie inside the partitions, at the pin edge of the
  flipped banks: a grid via on the end of a bank's M4 supply bar stands
  36 nm from the wire that the router draws out of the signal pin beside
  it. The partition's own run had not drawn a window there (38 of 187).
  The grid scripts now remove the M4 to M5 supply vias within 50 nm of any
  memory's signal pin column (218 in the partition), and every bar keeps the
  vias of its other straps.

Runs 11 and 12 rebuilt the top with the new constraints, so its layout
figures differ from these: run 10's top has 50,126 placed cells of its own,
19,824 of them hold buffers.
