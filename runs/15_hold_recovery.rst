.. ============================================================================
.. 15_hold_recovery.rst : hold cells recovered at their cause
.. ============================================================================

Run 15: hold cells at their cause
=================================

Release 1.0 placed 155,966 instances (cells and memories, flattened), 39,910
of them hold cells by ``tests/size``. This run found where the hold cells
came from, changed the layout flow at each cause, and judged each change on
layouts built to GDS from the same RTL. The RTL did not change. The trials
ran in scratch builds seeded with release 1.0's synthesis and placement; the
figures of the trials are the flow's own (its extraction, its timing) and
those of flat timing on the flow's parasitics, not the sign-off command's.
The release that carries the result is run 16.

Causes
------

Every figure below was read from release 1.0's build (commit ``ffc19b5``,
which run 14 rebuilt unchanged).

Hold cells by what they lead to. Strings of hold cells were followed from the
cell that drives their last load back to the first; a string counts once at
each load (``5_cts``, ``6_groute`` and ``7_eco`` logs for the counts a stage
inserted)::

    level        cells in strings   string ends   what the strings connect
    gemv_part    3,051              2,842         register QN to a scan input
    gemv_part    2,111              1,810         logic to a register D
    gemv_engine  12,574             6,125         register QN to a scan input
    gemv_engine  4,297 + 4,384      993 + 1,896   input port (and its logic) to D

1. **Scan hops across branches of the tree.** The chains were stitched by
   location after global placement, before any tree stood. Of the
   partition's 7,169 hops, 2,240 launched and captured on one clock leaf;
   every other hop is a hold path across the uncommon part of two clock
   paths, with the 5% derate on each. Confirmed: re-stitching by leaf alone
   took the partition's hold cells after the tree from 2,219 to 857 and the
   endpoints that missed hold from 3,287 to 1,969.
2. **Padding of ends that met hold.** The layout tool's hold repair also pads
   ends that meet the margin narrowly. At the top's global route it put in
   7,348 cells for 79 ends that missed, and 7,774 in the ECO for one; in the
   partition 1,344 for 317 and 1,046 for 14. This was not in the reading of
   the reports; the logs show it directly.
3. **The top's clock tree.** The reading "Latency 93.6 - 564.2 ps, skew
   470.7 ps" (CTS-0901) is refuted as a balance error: the 93.6 ps sinks are
   the four partition clock pins, behind which the partition adds its own
   insertion. Measured at the registers (``make insertion``, estimated
   parasitics, late arrivals), the top's registers and the partitions'
   registers were balanced in func at SS (583.0 against 583.0 ps), 19.0 ps
   apart at FF, and 23.5 ps (SS) and 30.0 ps (FF) apart in shift. The
   trunk of every tree held a port buffer (BUFx2) on the clock port, 31 to
   40 ps at SS in each level.
4. **The 10 ps margin everywhere.** It padded every path of both levels,
   where flat timing needs more than a level alone only at the partition
   edge and at the top's input ports (below).

Changes
-------

==  ====================================================================  ==================================
#   Change                                                                Files
==  ====================================================================  ==================================
1   Chains stitched again after the tree: each chain keeps its flops,     ``flow/scan_restitch.tcl``,
    ends, length, segments, phases, lockups and inversion; its flops      ``flow/scan_trace.tcl``
    follow one another by clock leaf. Chain files come from this stitch.
2   Hold repair pads only ends that miss the margin                       ``tools/hooks/repair_options.tcl``
3   No port buffer on the ports of each mode's clocks                     ``flow/place.tcl``
4   Hold margin 5 ps at every stage of both levels (was 10, ECO 10/5)     ``flow/*.cfg.tcl``
5   Flat-timing margins at the top only: early derate 0.79 on the         ``flow/edge_margins.tcl``,
    partitions' arcs and 12 ps of hold margin at the input ports in       ``constraints/gemv_engine.sdc``
    func, both for the repairs alone
6   Each partition mux's test-clock inputs delayed until, in shift, its   ``flow/balance_partitions.tcl``
    output trails the core mux as in func
7   ``hold_buffers_pct`` at the top 40 -> 20                              ``flow/gemv_engine.cfg.tcl``
==  ====================================================================  ==================================

Trials
------

Each trial was built to GDS at both levels and judged there, after global
route had shown no overflow; its flat timing used both levels' own SPEF.
Instances are flattened cells and memories without taps and fill
(``tests/size``), hold cells those that ``tests/size`` counts. Setup and
hold are the flow's final report, worst over modes, in ps.

=======  ==========  ==========  ===========  ===========  ===========  ====================================
Trial    Changes     Instances   Hold cells   Top setup    Hold FF      Flat hold at FF (func, shift)
                                              SS           part / top
=======  ==========  ==========  ===========  ===========  ===========  ====================================
1.0      none        155,966     39,910       +4.8         +11.8/+16.9  +3 / +11 (run 12, sign-off SPEF)
1        1, 2, 3     122,224     5,884        +15.5        +10.1/+6.9   -0.0 / -19
2        + 4, 5, 7   121,804     6,097        +23.7        +3.2/+3.7    +3 / (shift SS -17, stopped)
3        + 6         120,609     4,848        +15.6        +3.2/+3.3    +3 / (shift SS +20)
4        ECO 5 ps    121,599     5,297        +22.9        +5.1/+5.5    +5.1 / +5.1
=======  ==========  ==========  ===========  ===========  ===========  ====================================

Trial 1. The re-stitched chains shifted through all 16 chains in the
scan shift simulation, the scan checks and the cross-level skew check
passed. Flat timing failed at FF: in func by 0.0 ps on
``u_part3/u_result_drain.res_data[55]`` into ``u_merge.g_part[3].stored[55]``
(26.1 ps alone at the top), and in shift by 19 ps on ``ahb_hwdata`` inputs.
Comparing every end under 20 ps (func) and 30 ps (shift) flat with the
same end in each level alone:

==================  =======  ====================  ======================
Class               Ends     Worst flat (ps)       Alone minus flat (ps)
==================  =======  ====================  ======================
func: inside part   3,420    +10.1                 0.0 (max 0.1)
func: top only      670      +8.5                  0.0 (max 0.3)
func: part -> top   21       -0.5                  15.4 mean, 28.7 max
func: port -> top   1,014    +2.4                  8.9 mean, 9.9 max
shift: port -> top  1,485    -19.4                 23.8 mean, 24.3 max
==================  =======  ====================  ======================

So flat timing needs no margin inside either level, and needs one on the
paths from the partitions' outputs (the model's clock-to-output at FF is
about 15 ps longer than the flat path, and its output edge slows the top's
first cell) and at the input ports (their delays count from the mean clock
arrival, which flat timing takes over the partitions' registers as well).
The shift figure was the partitions' test clocks running early.

Trial 2. Changes 4, 5 and 7 with 26 ps at the ports in shift. Flat timing
in shift at SS failed by 17 ps on ``vec_tvalid``: the trial's tree put the
partition muxes 93 to 160 ps behind the core mux in func, and in shift the
test clocks reach the muxes with none of it, so the partitions' registers
ran 95.5 ps (SS) and 64.4 ps (FF) before the top's. The flat session was
stopped there.

Trial 3. Change 6 (``5_cts_balance_partitions.rpt``)::

    u_clk_part0  func gap    93.0 ps  shift gap     0.1 ps before,   103.4 ps after 4 buffers
    u_clk_part1  func gap   160.0 ps  shift gap    -2.7 ps before,   147.7 ps after 6 buffers
    u_clk_part2  func gap    58.3 ps  shift gap   -10.8 ps before,    62.9 ps after 3 buffers
    u_clk_part3  func gap   124.7 ps  shift gap   -10.4 ps before,   114.1 ps after 5 buffers

The top's registers against the partitions' registers (pin plus internal
insertion), late means from ``make insertion``:

==========  ==============  ==============  ==============  ==============
Build       func SS         func FF         shift SS        shift FF
==========  ==============  ==============  ==============  ==============
1.0         0.0 ps          +19.0 ps        +23.5 ps        +30.0 ps
trial 3     -23.3 ps        -2.5 ps         -21.1 ps        -3.2 ps
==========  ==============  ==============  ==============  ==============

Top registers' late mean at SS in func: 583.0 ps in 1.0, 526.4 ps in trial
3; the partition clock pins at 279.1 and 297.7 ps, each partition's own
registers at 304.0 and 252.0 ps behind its pin. One target holds in both
modes now, within 23 ps at SS and 3 ps at FF; the tree builder set the SS
figure, which the flow does not steer.

Flat timing of trial 3: func SS setup +29 ps, hold +20 ps; func FF setup
+232 ps, hold +3 ps, on ``write_word[104]`` into a memory's ``wd_in``
inside each partition, which the ECO's 3 ps margin had left there; shift
SS hold +20 ps. The partition-output paths read 20.8 ps worse flat than
alone (worst flat +22.5 ps) and the ports 12.9 ps (worst flat +5.0 ps) at
FF in func; in shift the ports read 5.6 ps better flat than alone. The
scan shift simulation and the scan checks passed on the trial's chains.

Trial 4 raised the ECO's margin to 5 ps at both levels, so that the paths
inside the levels keep 2 ps over release 1.0's +3 ps flat. Flat timing at
FF on the flow's SPEF, every end under 30 ps against each level alone:

==================  =======  ====================  ======================
Class               Ends     Worst flat (ps)       Alone minus flat (ps)
==================  =======  ====================  ======================
func: inside part   16,000   +5.1                  0.0 (max 0.1)
func: top only      4,357    +5.9                  0.0 (max 0.1)
func: part -> top   1        +22.8                 19.2
func: port -> top   69       +16.5                 2.8 mean, 11.0 max
shift: inside part  28,324   +5.1                  0.0 (max 0.1)
shift: top only     7,075    +5.9                  0.0 (max 0.2)
shift: port -> top  61       +21.6                 -3.6 mean, -3.4 max
==================  =======  ====================  ======================

Flat timing in func at SS read setup +33 ps and hold +20 ps. The scan
shift simulation and the scan checks passed on its chains. Trial 4
gave the ports 12 ps in shift as well; since the ports read better flat
than alone in shift, the release takes none there (``port_hold_extra``
``{func 12 shift 0 capture 0}``), a change made after this trial and first
built in run 16.

What was not run
----------------

The trials ran no sign-off command. Their flat timing read the flow's own
SPEF of each level, not the sign-off command's. The power of the trials was
not measured; run 16 gives it.
