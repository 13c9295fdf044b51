.. ============================================================================
.. 11_second_build.rst : both levels with the fixes of run 10
.. ============================================================================

Run 11: both levels with the fixes of run 10
============================================

Both levels were rebuilt from a clean clone of commit ``a736e2d`` by
``make signoff THREADS=8 SIGNOFF_ARGS=--record``, with the locked limits
beside it. That commit has the scan_in bound of the top's func constraints
and the chain definitions of both levels' gate-level runs, but not yet the
M9 width and the pin-edge vias of run 10's DRC, which came later (commit
``14b7e42``), so the top's drc was expected to fail again.

Layout
------

The partition's layout is run 10's. The top's flow, with the new
constraints, balanced the test-mode trees from 219.2 ps apart to -5.8 ps at
SS and from 134.7 ps to 3.2 ps at FF with nine buffers, and ended at +21.4 ps
setup at SS and +11.7 ps hold at FF in every mode. It holds 44,679 placed
cells of its own, 15,517 of them hold buffers, against 50,126 and 19,824 in
run 10.

Sign-off
--------

The partition's whole run failed on one item of gatesim::

    fail final/test=scan,chains=scan_chains_bench.txt: fails from ones:
    BENCH FAIL 19331.151 ns scan: chain 0: 1795 flops true, but
    build/gemv_part/scan_chains_bench.txt defines 1796 flops true

The three seeded starts passed with the definitions; the start from all
ones saw every chain one flop short. That start sets ``scan_shift`` to 1 at
time 0, and the bench's test clocks, which waited for it to rise, started
there, before the bench cleared it, so their phase no longer matched the
shift loop's sampling. The clocks now wait for the clear first (commit
``ffc19b5``). The scan run from all ones then passed on this netlist, with
the simulation rebuilt by hand from the check's own commands.

Both shift loads passed power and ir:

==============  ============  ============  ============
Level           Power (mW)    Macros (mW)   IR drop
==============  ============  ============  ============
``gemv_part``   5.30          1.64          0.035%
``gemv_engine`` 7.11          1.23          0.125%
==============  ============  ============  ============

The own checks that ran beside the top passed: scan shift through all 16
chains of the routed netlists, scan checks (256 checks at 64 ``scan_in`` and
64 ``scan_out`` pins), cross-level skew, SLVT share, latency, four-state,
floorplan check and instance count.

The top's whole run ended in SIGNOFF FAIL on drc and levels alone. drc
failed again on run 10's M4.S.2 and M9.W.5 markers, whose fixes this
commit did not hold, and levels failed because the partition's run had
failed. Every other check passed, gatesim among them (24 of 24 items, the
scan and BIST fault runs included), with setup +23.8 ps and hold +11.3 ps,
IR 1.016% at the functional load and power 122.9 mW.

Flat timing failed in every session before timing anything::

    Error: cannot read file build/signoff/gemv_part/parasitics/SS.spef.

The file was there. The script now gives the timer absolute paths (commit
``03ae2af``), and run by hand on this run's layouts it then timed all six
sessions:

======================  ==========  ==========
Mode, corner            Setup (ns)  Hold (ns)
======================  ==========  ==========
func, SS                +0.036      +0.030
func, FF                +0.237      +0.008
shift, SS               +0.935      +0.030
shift, FF               +1.020      +0.011
capture, SS             +0.935      +0.030
capture, FF             +1.020      +0.011
======================  ==========  ==========

The script ended ``FLAT TIMING PASS``. The hold figure at FF in func,
+8 ps, is the closest: the partition's own hold there is +11.6 ps.
