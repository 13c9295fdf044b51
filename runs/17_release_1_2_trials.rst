.. ============================================================================
.. 17_release_1_2_trials.rst : release 1.2, the reads and runs before the release run
.. ============================================================================

Run 17: release 1.2 trials
==========================

This record covers the reads and the two whole runs that led to release
1.2's release run (run 18). The machine that made them was replaced before
their logs, databases and recorded figures were committed; what stands
here is what was read off them at the time. Run 18 rebuilt everything from
a clean clone and is the run that the release's figures come from.

Macro constraints on the release 1.1 layout
-------------------------------------------

The corner-scaled macro constraints (specification, section 4.2: delays
and checks scaled by 1.559 at SS and 0.689 at FF, with the 5% derate on
top and the 10% floor kept) were first read on the routed partition of
release 1.1, rebuilt from its commit, with ``signoff run
signoff/gemv_part.toml --only sdc,slack`` into a folder of its own: sdc
passed with 29 items, slack with 54. The layout had not changed, so the
paths below move only by the constraints. ``runs/macro_paths.py`` on that
run's paths gave the bank reads into the operand registers 83.4 ps of hold
at FF (95.7 ps under the flat 10% derate), since the fast macro now gives
its data earlier; every class kept positive slack in both checks.

First whole run, commit ``e8842e8``
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``e8842e8``
built both levels and signed off the partition (SIGNOFF PASS, setup at SS
+44.7 ps, hold at FF +6.7 ps). Two own checks then failed on causes in
their scripts, not in the design, and the run was stopped:

* ``scan_checks`` read the top's constraints without naming a corner;
  the constraints now scale the memory macros by corner and stopped with no
  corner given. The scan checks time at the slow corner, as their
  libraries are, and now say so (``SIGNOFF_ROLE=slow``).
* ``scan_shift`` took a spare tie-high cell whose output is open, written
  in the netlist with an empty connection, for a physical cell without a
  model, and stopped. It now keeps the models of unconnected spare cells.

Both were fixed in commit ``372b1b8``.

Second whole run, commit ``372b1b8``
------------------------------------

The same command in a clean clone of ``372b1b8`` ran at the Makefile's
default of 4 threads from start to end in about 2 h 55 min and exited 0.
Every line passed: the partition (SIGNOFF PASS, 28 passed, 2,619 s), the
top (SIGNOFF PASS, 29 passed, 4,811 s), both shift loads' power and IR,
scan shift, scan checks, cross skew (965 s), SLVT share, latency,
four-state, floorplan, instance count (INSTANCES 124006), spares and flat
timing (2,027 s). The release bars were started on that build; the machine
was replaced before they ended.

Its layout matched run 18's stage by stage where both were read: the
partition's final timing by the layout tool (setup +37.2 ps at SS, hold
+9.1 ps at FF) and the top's (+13.1 ps, +9.2 ps), and 19,277 synthesized
partition cells. Its sign-off figures are those that run 18 gives: the
flow is run with a fixed thread count and repeats.

Macro path classes before the change
------------------------------------

``runs/macro_paths.py`` on the sign-off paths of the release 1.1 rebuild,
under release 1.1's flat 10% macro derate; slack in ps, setup at SS and
hold at FF in func. Run 18 gives the same classes after the change.

===========  ===============================================  ===========  =========
Level        Class                                            Setup SS     Hold FF
===========  ===============================================  ===========  =========
gemv_part    address and control into the banks               +682.5       +11.6
gemv_part    write data into the banks                        +651.6       +5.2
gemv_part    bank reads into the operand registers            +400.4       +95.7
gemv_part    BIST compares                                    +126.1       +48.5
gemv_engine  address and control into the vector and index    +648.1       +7.3
             memories
gemv_engine  write data into the vector and index memories    +631.0       +5.7
gemv_engine  vector-buffer reads into the descriptors' x      +184.5       +36.2
gemv_engine  index reads into the walkers                     +296.8       +47.1
gemv_engine  BIST compares                                    +185.1       +43.1
===========  ===============================================  ===========  =========

What was not run
----------------

* The release bars of the second whole run did not end, and none of this
  run's reports were kept; the figures above were read from them while
  they stood.
