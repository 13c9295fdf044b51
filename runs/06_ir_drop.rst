.. ============================================================================
.. 06_ir_drop.rst : static IR drop at both loads and both levels
.. ============================================================================

Run 06: static IR drop at the functional and the shift load
===========================================================

The sign-off command's power and ir checks ran at the typical corner for
both loads: the dense workload (banks at 3.5 mW each) and the new shift run,
which shifts an alternating pattern so every scan flop toggles each test
clock while test mode holds every macro idle (0.4 mW each). The partition is
fed at its M6 pins. The top is fed at its bumps: VDD and VSS alternate on the
50 um grid, and each 16 um pad feeds the M9 strap of its net under it.

Before this run no M9 strap of the top lay under any bump pad, so the real
bumps could not be given as feed points. The top grid now puts one 5 um M9
strap of each net under every pad column, and M8 was widened to 2.0 um at a
6.0 um pitch.

The table gives the results against the limits at the simulated load.

==============  ========  =============================  =======  ========
Level, load     Power     Drop VDD / VSS                 Limit    Result
==============  ========  =============================  =======  ========
part, func      33.98 mW  0.151% / 0.160%                0.4%     pass
part, shift     6.72 mW   0.036% / 0.037%                0.4%     pass
top, func       170.9 mW  2.008% / 2.093%                2.0%     fail
top, shift      none      not measured                   2.0%     error
==============  ========  =============================  =======  ========

The top's worst drops are 14.1 mV at ``u_part3`` and 14.6 mV at
``u_part1``. Two causes were found. First, the sign-off command adds the
configured macro power on top of what the macros' Liberty already states,
about 2.6 mW per bank at 900 MHz, so each bank counts about 6.1 mW instead of
3.5 mW, some 10 mW too much in every partition. Second, the M7 straps over
the partitions carry each partition's current from the centre of its M6 pin
strips. A solver of the same grid with the same powers read 2.004% (sign-off
2.008%); with M9 at 6.5 um and the M7 pitch halved to 5.4 um it read 1.58%.
Neither change has been made yet.

The top's shift load could not be measured: on the top's final netlist
chains 3 and 4 did not pass ``scan_in`` to ``scan_out`` within 6,000 shifts,
so the workload failed (the other 14 chains passed after 427 shifts). The
wiring of all 16 chains traces from port to port, so the fault is in
behaviour, and it is open.
