.. ============================================================================
.. 08_flow_fixes.rst : the top after the flow fixes of run 07
.. ============================================================================

Run 08: the top after the flow fixes
====================================

Both levels were rebuilt in a second clean checkout with the fixes of run 07
(setup repair keeps every buffer, every unbuffered input gets a buffer,
repairs keep 15% of each slew limit in hand, and the first lockup latches
are taken as scan-only in the proof and the crossing search). Only the
top's equiv, crossings, electrical, clocks and slack checks were run.

The table compares the two runs.

==========================  ==============================  ==============================
Item                        Run 07                          Run 08
==========================  ==============================  ==============================
equiv                       16 latches differ               pass, 6 of 6
crossings                   2 unlisted, 1 qualified fail    pass, 12 of 12
port buffers                5 ports without                 pass
slew at SS                  23 pins, worst 0.377 ns         52 pins, worst 0.420 ns
hold, shift and capture SS  -174.6 ps, 24 endpoints         -95.9 ps, 19 endpoints
setup, every mode           met                             met
layout tool's setup, SS     +64.5 ps                        -9.4 ps
==========================  ==============================  ==============================

Three fixes took. Two did not:

* Slew got worse. The worst pins are on ``u_vector.u_wdata_gate`` and on the
  scan enable pins of ``u_vector.pin_address``. ``scan_en`` is held by case
  analysis in func, and the repair leaves such a net unbuffered unless it is
  asked to buffer case-held ports too (its ``-case_ports`` option), so the
  margin could not act there. That is the next change.
* Hold in the test modes improved but still misses on the same paths, from
  ``u_host.u_index_fifo.memory`` (fabric tree) into ``u_index.write_data``
  (core tree). The hold stage repairs them on placement estimates, and the
  routed trees differ by more than it allowed for. The next step is a hold
  repair of the test modes on the routed database, as a scripted ECO stage.

Keeping every buffer through setup repair cost the layout tool's own setup
figure 74 ps at SS; sign-off found setup met in every mode all the same.
