.. ============================================================================
.. README.rst : table of runs and their records
.. ============================================================================

Runs
====

Each row is one run that decided something. Slack is the worst over the
modes and corners that the run timed, in ps; DRC counts the router's
markers after detailed routing; area is the die. Every timing figure that
touches a memory macro rests on its typical-only view and is an estimate;
from run 17 on, that view is scaled to each corner by the kit's periphery
cells (specification, section 4.2).

The table lists the runs in order.

====  ===========  ====================  =========  ========  ==========  =========  ========  ===========  ================================
Run   Level        Stage reached         WNS (ps)   TNS (ps)  Hold (ps)   Overflow   DRC       Area (um2)   Record
====  ===========  ====================  =========  ========  ==========  =========  ========  ===========  ================================
01    both         synthesis             +4.5       0         not timed   n/a        n/a       n/a          ``01_first_synthesis.rst``
02    gemv_part    placement             0          0         -7.8        none       n/a       16,698       ``02_first_placement.rst``
02    gemv_engine  placement             -19.4      -19.4     -7.1        none       n/a       not read     ``02_first_placement.rst``
03    gemv_part    GDS, before fix       +48.3      0         +6.7        none       147       16,698       ``03_first_route.rst``
03    gemv_engine  detailed route        not read   not read  not read    none       ~5,000     not read     ``03_first_route.rst``
03    gemv_part    GDS, after fix        +35.8      0         +8.1        none       0         16,988       ``03_first_route.rst``
03    gemv_engine  GDS, after fix        +46.3      0         +14.7       none       0         115,642      ``03_first_route.rst``
04    gemv_part    sign-off              +42.1      0         +6.0        none       0         16,988       ``04_partition_signoff.rst``
05    gemv_engine  flat timing           +42        0         -235        n/a        n/a       115,642      ``05_test_mode_hold.rst``
06    both         IR, both loads        n/a        n/a       n/a         n/a        n/a       n/a          ``06_ir_drop.rst``
07    gemv_part    sign-off              +73.6      0         +8.6        none       0         16,988       ``07_whole_signoff.rst``
07    gemv_engine  sign-off              met        0         -174.6      none       0         115,642      ``07_whole_signoff.rst``
08    gemv_engine  sign-off, 5 checks    met        0         -95.9       none       0         115,642      ``08_flow_fixes.rst``
09    both         bench, mutants        n/a        n/a       n/a         n/a        n/a       n/a          ``09_bench_faults.rst``
10    gemv_part    sign-off              +59.1      0         +11.6       none       0         16,988       ``10_layout_closure.rst``
10    gemv_engine  sign-off              +16.0      0         +11.3       none       18+16     115,643      ``10_layout_closure.rst``
11    gemv_part    sign-off              +59.1      0         +11.6       none       0         16,988       ``11_second_build.rst``
11    gemv_engine  sign-off              +23.8      0         +11.3       none       18+16     115,643      ``11_second_build.rst``
11    both         flat timing           +36        0         +8          n/a        n/a       n/a          ``11_second_build.rst``
12    gemv_part    release, sign-off     +55.4      0         +11.5       none       0         16,988       ``12_release.rst``
12    gemv_engine  release, sign-off     +7.7       0         +16.7       none       0         115,643      ``12_release.rst``
13    gemv_part    sign-off, new bench   +55.4      0         +11.5       none       0         16,988       ``13_top_signoff.rst``
13    gemv_engine  sign-off, new bench   +7.7       0         +16.7       none       0         115,643      ``13_top_signoff.rst``
14    gemv_part    release 1.0.1         +55.4      0         +11.5       none       0         16,988       ``14_release_1_0_1.rst``
14    gemv_engine  release 1.0.1         +7.7       0         +16.7       none       0         115,643      ``14_release_1_0_1.rst``
15    both         trials, flow timing   +15.6      0         +3.2        none       0         n/a          ``15_hold_recovery.rst``
16    gemv_part    release 1.1           +55.6      0         +1.6        none       0         16,988       ``16_release_1_1.rst``
16    gemv_engine  release 1.1           +38.6      0         +2.4        none       0         115,643      ``16_release_1_1.rst``
17    gemv_part    trial, sign-off       +44.7      0         +6.7        none       0         16,982       ``17_release_1_2_trials.rst``
17    gemv_engine  trial, sign-off       +19.5      0         +6.8        none       0         115,643      ``17_release_1_2_trials.rst``
18    gemv_part    release 1.2           +44.7      0         +6.7        none       0         16,982       ``18_release_1_2.rst``
18    gemv_engine  release 1.2           +19.5      0         +6.8        none       0         115,643      ``18_release_1_2.rst``
19    gemv_part    release 1.3           +44.7      0         +6.7        none       0         16,982       ``19_release_1_3.rst``
19    gemv_engine  release 1.3           +19.5      0         +6.8        none       0         115,643      ``19_release_1_3.rst``
20    gemv_part    sign-off, IR, timing  +49.7      0         +7.7        none       0         16,982       ``20_rail_ends.rst``
21    gemv_engine  timing, trial builds  +43.7      0         +7.8        none       0         115,643      ``21_level_balance.rst``
22    gemv_part    release 2.0           +49.7      0         +7.7        none       0         16,982       ``22_release_2_0.rst``
22    gemv_engine  release 2.0           +64.1      0         +4.7        none       0         115,643      ``22_release_2_0.rst``
23    both         1 GHz, 2.0 timed      -62.0      n/a       n/a         n/a        n/a       n/a          ``23_release_3_0.rst``
23    gemv_part    release 3.0, 1 GHz    +43.4      0         +7.3        none       0         16,982       ``23_release_3_0.rst``
23    gemv_engine  release 3.0, 1 GHz    +32.3      0         +7.1        none       0         115,643      ``23_release_3_0.rst``
24    gemv_engine  trial builds, flow    -35.8      n/a       n/a         none       0         115,643      ``24_release_3_1.rst``
24    gemv_part    release 3.1, 1 GHz    +40.4      0         +7.2        none       0         16,982       ``24_release_3_1.rst``
24    gemv_engine  release 3.1, 1 GHz    +13.2      0         +5.9        none       0         115,643      ``24_release_3_1.rst``
====  ===========  ====================  =========  ========  ==========  =========  ========  ===========  ================================

Runs 02 and 03 report the layout tool's own timing; run 04 is the sign-off
command's. From run 10 on, DRC counts the markers of the sign-off command's
drc check (M4.S.2 and M9.W.5 in runs 10 and 11). Run 15's row gives the
layout tool's own timing of its third trial, the worst over both levels.
``signoff.csv`` holds the figures of the last recorded sign-off run of each
level (run 23), which the sign-off command compares against. Run 23's first
row is release 2.0's routed levels timed at 1.000 ns, the worst of both. Run 17's
figures were read off its reports before the machine that ran it was
replaced; its logs were not kept.

RTL freeze
----------

The RTL was frozen at commit ``dd73216``. The whole sign-off runs of runs
07, 10 to 14 and 16 to 18 called for no RTL change: each of their failures
lies in the layout flow, the grid, the sign-off configuration, the testbench
or an own script. Release 1.3 (run 19) changes the RTL for review findings
F1 and F2 alone, and release 2.0 (run 22) for the stream checks of F3 and
F4 alone, each shown failing by the testbench first, and the freeze stands
again from release 2.0's commit. Release 3.0 (run 23), the 1 GHz grade,
changed no RTL. Release 3.1 (run 24) changes it for review findings G1
and G2 alone, each shown failing by the testbench first. The landing checks measure coverage from the
freeze on.
