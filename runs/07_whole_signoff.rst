.. ============================================================================
.. 07_whole_signoff.rst : whole sign-off runs of both levels
.. ============================================================================

Run 07: whole sign-off of both levels
=====================================

Both levels were rebuilt from commit ``1a981fd`` in a clean checkout (with
every switching port buffered and the top's test-mode hold stage) and went
through a whole run of the sign-off command, in modes func, shift and
capture at SS and FF. The checkout had no copy of the locked limits beside
it, so the lock check printed N/A there; the landing checks run it on every
change.

Partition
---------

The partition passed every check::

    SIGNOFF PASS gemv_part: 26 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults, record

Its figures, which ``runs/signoff.csv`` now records:

=========================  ==============
Figure                     Value
=========================  ==============
setup slack                +73.6 ps
hold slack                 +8.6 ps
cell area                  4,358 um2
die area                   16,988 um2
power (dense workload)     34.3 mW
tile interval              8.054
=========================  ==============

Top
---

The top failed on seven checks. The lines of the report::

    FAIL  equiv     16 of 6902 registers' next states differ: g_chain[0].u_lockup_top.u_latch ...
    FAIL  rtl       the same 16 latches
    FAIL  crossings u_host.u_ahb_slave.entry_address[0] (fabric_clk) to g_chain[9].u_lockup_top.u_latch
    FAIL  electrical slew/func/SS: 23 pins over; worst u_vector.u_wdata_gate/load_slew25248/A 0.3771 ns (at most 0.32)
                     port_buffers: test_clk0, test_clk1, test_clk2, test_clk3, w1_tvalid
    FAIL  slack     hold/shift/SS: -0.17461 ns, u_host.u_index_fifo.memory[6][30] to u_index.write_data[30]
    FAIL  clocks    slew/func/TT: 83.673 ps (at most 60), u_vector.pin_we[0]/CLK
    FAIL  gatesim   final/test=scan: chain 3: scan_in stream not seen on scan_out within 6000 shifts
    ERROR power, ir  no report of the partition's run existed yet when they ran

Every other check passed: bench, coverage, design, size, structure,
placement, grid, routing, macros, lvs, parasitics, corners, sdc,
constrained and exceptions. Setup met in every mode.

Diagnosis of each:

* The 16 first lockup latches take the stitched top segment's last flop
  instead of ``scan_in``, as designed. They feed only the partitions' scan
  inputs, so the proof now holds their data pins at 0 in both designs, and
  the crossing search takes data from the top's fabric flops into them as
  scan-only.
* Hold in shift and capture: setup repair after global routing took out 204
  buffers, among them those of the test-mode hold stage, whose paths carry
  no hold check in func. Setup repair now keeps every buffer.
* Slew: the repairs met Liberty's 0.32 ns on their own estimates, and
  extraction read up to 0.377 ns. The repairs now keep 15% in hand.
* Port buffers: the test clocks are held by case analysis in func, so the
  port buffering passed them over, and setup repair took out the buffer of
  ``w1_tvalid``. A step after the port buffering now gives every unbuffered
  input its own buffer.
* Scan: chains 3 and 4 have 425 flops, the others 426. The scan flops' only
  output is inverted, so a chain with an odd count returns its input
  inverted, and the bench looks for it true. The chain definitions must give
  each chain's inversion, and the bench accept it.
* Clock slew: one register, ``u_vector.pin_we[0]``, sees 83.7 ps at the
  typical corner against 60 ps. Its cause has not been read yet.

The fixes of the first four were tried in a second checkout (run 08).

Once the partition's run had ended, the top's power, ir and levels checks
were run again on the same build, with the partition's power taken from its
run::

    PASS  power   4 of 4 items passed
    FAIL  ir      drop/VDD: 2.0219 % (at most 2), 14.2 mV at u_part3 (314.145, 224.484)
                  drop/VSS: 2.1086 % (at most 2), 14.8 mV at u_part1 (136.593, 224.1)
    PASS  levels  1 of 1 items passed

The drop is that of run 06 within a hundredth of a percent. Its causes and
the planned grid change are in run 06.
