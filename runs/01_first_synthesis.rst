.. ============================================================================
.. 01_first_synthesis.rst : first synthesis of both levels and DOT_ROWS
.. ============================================================================

Run 01: first synthesis and the dot-product row count
=====================================================

Both levels were synthesized at the slow corner with the real clock
(1.111 ns) from the complete RTL, to count cells and to set ``DOT_ROWS``.
A copy of the partition with ``DOT_ROWS`` set to 1 was synthesized the same
way, from the same commit, for comparison only.

The table compares the counts with the plan's estimates.

===========================  ==========  ==========  ===========  ==========
Level                        Cells       Plan        SLVT share   Registers
===========================  ==========  ==========  ===========  ==========
``gemv_part``, DOT_ROWS 2    19,294      25,000      2.8%         7,185
``gemv_part``, DOT_ROWS 1    16,370      25,000      1.1%         not read
``gemv_engine`` (own logic)  17,003      15,000      0.1%         6,897
===========================  ==========  ==========  ===========  ==========

``DOT_ROWS`` stays at 2, which comes nearer 25,000 cells and keeps the
planned throughput. The partition is 23% under the plan's estimate, and the
top 13% over, mostly in the three-stage lane pipeline (three registers of
1,024 bits) and the four walkers' x-slice registers. Both are far under the
locked ceilings (50,000 and 30,000).

The synthesis estimate of slack was +4.5 ps for the partition and +9.2 ps
for the top against a build target 5% under the period. Before layout
buffering, the partition's 32-way fanout nets of the accumulator write data
read -662 ps, which placement then repaired (run 02).
