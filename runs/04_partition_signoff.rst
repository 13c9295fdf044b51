.. ============================================================================
.. 04_partition_signoff.rst : first whole sign-off run of the partition
.. ============================================================================

Run 04: first whole sign-off of the partition
=============================================

The routed partition of run 03 (after the floorplan fix) went through a
whole run of the sign-off command, in the three modes at the slow and fast
corners. It ended in SIGNOFF FAIL with two checks open out of 28::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
          bist_start, desc_valid, res_credit, wt_valid
    ERROR record       runs/signoff.csv has no row for gemv_part

Every other check passed, among them slack (54 of 54 items), clocks, sdc,
constrained, exceptions, equiv, rtl, gatesim, coverage, mutants, crossings,
routing, drc, lvs, power and ir. The main figures:

=========================  ===========  ===========================================
Figure                     Value        Note
=========================  ===========  ===========================================
setup slack                +42.1 ps     worst of all modes and corners
hold slack                 +6.0 ps      worst of all modes and corners
cell area                  4,320 um2    without fill, decap and taps
die area                   16,988 um2   167.78 x 101.25 um
power                      19.9 mW      dense workload, typical corner
drc                        0 judged     26,554 markers in 11 rules that stock blocks break
mutants                    passed       survivors: BIST compare enable, test-mode chip enable
=========================  ===========  ===========================================

Timing that touches the banks rests on their typical-only views and is an
estimate; the power and drop count each bank only as its Liberty states.

Cause and fix of the electrical miss: the placement stage never put a buffer
on the inputs, and repair added one only where a net needed it, so four
inputs with short nets drove logic straight from the pin. The placement
stage now runs ``buffer_ports`` on inputs and outputs before repair. The
record row is written by a run with ``--record``.

The two surviving mutants are listed with their reasons in the README. No
run can inject a fault into a bank from the ports, so the BIST compare is
never seen to fail, and the test-mode gate of the banks' chip enable shows
only as macro activity in shift, which no output carries.
