.. ============================================================================
.. 05_test_mode_hold.rst : flat timing and hold of the top in test modes
.. ============================================================================

Run 05: flat timing of the engine and hold in the test modes
============================================================

The project's flat timing check (``tests/flat_timing``) timed the whole
engine in OpenSTA: the routed top of run 03 with its own extraction, and the
partition's netlist and SPEF from run 04 under all four copies. It read one
session per mode and corner. The top's netlist and SPEF were written for this
run with the sign-off command's extraction rules, because the top had no
sign-off run yet, so its figures are estimates.

The table gives the worst slack of each session, in ns.

=======  ======  ======  ========
Mode     Corner  Setup   Hold
=======  ======  ======  ========
func     slow    0.042   0.027
func     fast    0.272   -0.003
shift    slow    0.958   -0.235
shift    fast    1.036   -0.160
capture  slow    0.958   -0.235
capture  fast    1.036   -0.160
=======  ======  ======  ========

In shift and capture the top's core and fabric logic both run on
``test_clk0``, through two clock muxes whose trees arrived at about 0.47 ns
and 0.17 ns. Paths between the two, which are asynchronous in func and only
bounded there, became hold paths of one clock. The worst was::

    u_host.u_index_fifo.flush_delayed -> u_merge.g_part[1].stored[56]

The same skew gave -0.218 ns into each top lockup latch, whose clock arrived
0.29 ns after the last flop of its top segment. All 64 lockup latches between
partitions met hold (0.021 ns into a latch, 2.574 ns out of it, fast corner).

The layout flow repaired hold only with the func constraints. A stage after
the trees now repairs hold with the capture constraints and then the shift
constraints, each in a session of its own. On the same database it gave:

=========  ===============  ===============
Corner     Capture before   Capture after
=========  ===============  ===============
slow       -207.9 ps        +42.9 ps
fast       -149.1 ps        +16.6 ps
=========  ===============  ===============

The repair put in 481 buffers. Shift then read +42.9 ps and +16.6 ps
without further buffers. The func fast miss of -3 ps lies on
``u_part3/u_result_drain.res_data`` into ``u_merge.g_part[3].stored``, a
path that only the flat view sees, because the partition's model counts no
wire beyond its pins. It is listed as open. The flat check has not yet been
rerun on the layout with the new stage.
