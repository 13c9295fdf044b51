.. ============================================================================
.. 09_bench_faults.rst : stuck bit and test-mode access checks
.. ============================================================================

Run 09: mutants of the BIST compare and the test-mode chip enable
=================================================================

The partition's mutants check of the landing run left two survivors, both
in the partition's own draw::

    26,all,survived,,"rtl/common/mbist_march.sv:93: 'issuing & !op_write' stuck at 0, in the logic of u_mbist.check_valid"
    100,control,survived,,"rtl/part/bank_arbiter.sv:158: '!test_mode' stuck at 1, in the logic of u_bank_arbiter.bank_ce"

The first removes every BIST compare. Every macro model was fault-free, so
BIST always reported a pass and the bench could not tell. The second lets
the banks' chip enable through in test mode. No partition run raised
``test_mode``, and no check looked at macro activity.

The RTL is unchanged. The memory models share a package with the
testbench, which holds a count of accesses and an optional stuck bit in one
word of one macro. The macro is chosen by its path as ``%m`` prints it, so
the flattened names of a netlist match too. The bist run first runs BIST
with a stuck bit in a random bank of a random partition and requires
``BIST_STATUS`` to show that fail bit alone, and then runs the fault-free
BIST as before. The plain scan run starts BIST in functional mode, so that
the banks are still being accessed when shift begins. Both scan runs fail
if the access count grows while ``test_mode`` is 1. The partition's runs
gained the plain scan run, giving 11 runs there and 12 at the top.

The table compares the landing run of the same RTL with this run.

======================================  =====================  =====================
Figure                                  Before                 After
======================================  =====================  =====================
partition mutants, all                  29 of 30               30 of 30
partition mutants, control              19 of 20               20 of 20
mutant 26                               survived               caught by test=bist
mutant 100                              survived               caught by test=scan
top mutants, all / control              29 of 30, 20 of 20     29 of 30, 20 of 20
top coverage, lines / branches          98.25% / 97.52%        98.50% / 97.83%
partition coverage, lines / branches    99.23% / 98.23%        100% / 100%
bench, top                              pass (12 runs)         pass (12 runs)
bench, partition                        pass (10 runs)         pass (11 runs)
======================================  =====================  =====================

The two mutants now end their runs with::

    BENCH FAIL 4883.440 ns bist: BIST_STATUS 80000000 with bank 1 of partition 0 stuck, expected fail bit 1 alone
    BENCH FAIL 1341.151 ns scan: 516 macro accesses while test_mode was 1

All runs together took 14.5 s of simulation at the top and 13.5 s in the
partition, against 7.9 s and 7.7 s before, on a machine shared with other
work (the unchanged workload run alone went from 3.2 s to 5.0 s). Both stay
under the 40 s bound.

The top's remaining survivor (25, an inverted request bit in the vector
buffers' round-robin arbiter) is unchanged.

The stuck bit was also tried on the routed partition netlist, with all four
partitions as that netlist and the top as RTL, in a four-state simulation.
The bist run passed with the fault in bank 1 of partition 3, bank 3 of
partition 0 and bank 3 of partition 3, and the plain scan run passed with
chains of 1,797 to 1,801 shifts and no macro access in test mode. The
sign-off command's gate-level runs were not repeated, because the netlists
were not built in this run. The stuck bit of the index memory's model was
not used by any run.
