.. ============================================================================
.. 19_release_1_3.rst : release 1.3, a metal-only fix on release 1.2
.. ============================================================================

Run 19: release 1.3
===================

Release 1.3 is release 1.2's layout with a metal-only fix on the top for
review findings F1 and F2 (*GEMV Engine Design Review*, section 2). The
partition is release 1.2's, unchanged. This record gives the failing tests,
the rebuild of release 1.2, the fix, and the release run of commit
``d3ee606``.

Findings and failing tests
--------------------------

Both findings came from reading the RTL against *GEMV Engine Interface*.
The testbench was extended first, inside its existing runs (it holds the
twelve runs that the sign-off command allows), and run on release 1.2's
RTL, in Verilator under the sign-off command and in the simulator, two- and
four-state. Every old case still passed there; the new ones failed at every
phase tried::

    status after commit: case 1 at 5082.640 ns, COMMIT of half 0 OKAY at core phase 0.22, STATUS AHB_OKAY 00000001, expected 84, WRONG
    BENCH FAIL 8681.840 ns index_busy: STATUS read right after an OKAY COMMIT was wrong at core phases 0.13 0.22 0.31 0.37 0.46 0.52 0.61 0.72 0.75 0.86 0.95 0.05
    BENCH FAIL 6765.040 ns fabric_reset: recovery by commit_count after a fabric reset went wrong with the reset at delays (ns) 0.10 0.40 ... 4.60
    BENCH FAIL 8245.040 ns fabric_reset: recovery of a cut commit went wrong with the reset at delays (ns) 0.10 0.30 ... 3.10 after the first OKAY

* F1, ``index_busy``: twelve cases write an index, send ``COMMIT`` and read
  ``STATUS`` in the next transfer, one in each twelfth of the core period.
  Release 1.2 answered 0x01 or 0x81 (idle 1, no half in use, the old
  ``next_half``) in all twelve.
* F2, ``fabric_reset``: sixteen cases send two ``COMMIT`` transfers back to
  back and drop ``fabric_rst_n`` 0.1 to 4.6 ns after the second OKAY, and
  sixteen more drop it 0.1 to 3.1 ns after the first OKAY, inside the second
  ``COMMIT``'s data phase. A driver that follows the interface
  specification, section 10, computes the lost commits from
  ``STATUS.commit_count`` and repeats them, and every result is checked
  against the model. Release 1.2's count always reads 0, so the driver
  repeated commits that the core had taken.

With both commits answered, no commit was ever lost in simulation: an
answered commit reaches the core before the core sees the reset. The cut
cases therefore carry the rewrite path; on the fixed RTL the cut commit was
lost in 13 and taken in 3 of them in Verilator, and the run fails unless
both outcomes occur. An answered commit lost by a late synchronizer sample
cannot occur in simulation, so that path of the driver's steps is not
tested.

On the fixed RTL every run passes in both simulators. Before the release
run, coverage reached 98.5% of lines and 97.8% of branches, and the mutants
check caught 29 of 30 and 20 of 20 in control logic; in the release run
both checks passed again with the same single survivor. The survivor is mutant 25 (an inverted request bit of
the vector buffers' round-robin arbiter), which changes only the order of
grants and has survived since run 09. Three deliberate faults on the new
logic (``tests/faults``) each fail the bench: ``request_no_wait`` in
``index_busy``, ``count_stuck`` and ``count_swapped`` in ``fabric_reset``.

The RTL
-------

The RTL change is written as the metal fix builds it, so that the fix can
be proved equal to it. F1 is in the fabric domain: a handshake request
rises only with the index FIFO empty, no push and no commit pending, the
term that the BIST start check already forms (no register). F2 is in the
core domain: a two-bit count of ``commit_valid`` with a synchronous reset
by the core reset alone, as the spare flops have no reset pin, read in
``STATUS[9:8]``. These are the only RTL changes since the freeze at
``dd73216``.

Release 1.2 rebuilt
-------------------

``make base`` took commit ``7ec1517`` from git into ``build/base`` and ran
its own Makefile there at 4 threads, release 1.2's count (4 minutes). The
rebuild is run 18's layout byte for byte. SHA-256 of the rebuilt files and
of run 18's (the release clone of ``7ec1517``, still on this machine):

================  ===========  ====================  ====================
Level             File         Run 18                Rebuild
================  ===========  ====================  ====================
``gemv_part``     final.def    ``ad19b2f2b3ef4cea``  ``ad19b2f2b3ef4cea``
``gemv_part``     final.v      ``30766ee9aaf21f10``  ``30766ee9aaf21f10``
``gemv_part``     final.spef   ``6d51ee0209bfd6af``  ``6d51ee0209bfd6af``
``gemv_engine``   final.def    ``6bdd55570e3dcb70``  ``6bdd55570e3dcb70``
``gemv_engine``   final.v      ``157647d4e8169d60``  ``157647d4e8169d60``
``gemv_engine``   final.spef   ``07724fc5d6322afa``  ``07724fc5d6322afa``
================  ===========  ====================  ====================

The COMPONENTS sections alone hash to ``2a752af0f3312fc0`` (partition) and
``1ab26b0ca9dfcd8b`` (top) in both. ``tests/size`` on the rebuild counts
124,006 instances flattened, with 6,834 hold cells and 1,638 spares, as run
18, and the wire length is run 18's 456,673 um at the top, as the files are
equal. The partition that this release's own flow builds from the current
sources is the same again (``make check-unchanged``).

The fix
-------

``make metal-top`` (``flow/eco_metal.tcl``) read the rebuilt routed top,
joined 19 spares and routed incrementally; the router left no marker. The
spares, with their place (``8_metal.changes.rpt``) and their join distance:
for each net on the spare's pins, the distance to the nearest other cell on
that net, and the largest of these (Manhattan, between cell origins, read
from the routed DEF):

=================  =====  =======  ================  =========  ====================
Spare              Kind   Cluster  Place (um)        Join (um)  Output net
=================  =====  =======  ================  =========  ====================
spare_c11_nor2_1   NOR2   c11      (55.35, 283.10)   10.2       eco_fifo_idle_bc
spare_c05_inv_1    INV    c05      (49.65, 278.50)   10.2       eco_fifo_busy_bc
spare_c05_nor2_1   NOR2   c05      (49.79, 277.96)   5.9        eco_fifo_idle
spare_c17_aoi21_0  AOI21  c17      (118.91, 283.10)  116.3      eco_status_8_n
spare_c17_inv_1    INV    c17      (119.42, 283.37)  8.2        eco_status_8
spare_c17_inv_0    INV    c17      (119.20, 283.63)  8.6        eco_value_9_n
spare_c17_nand2_0  NAND2  c17      (117.94, 283.37)  45.6       eco_status_count_9_n
spare_c17_nand2_1  NAND2  c17      (118.26, 283.37)  6.5        eco_status_9
spare_c17_dff_1    DFF    c17      (118.15, 283.10)  1.8        eco_count_0_n
spare_c17_dff_0    DFF    c17      (118.58, 282.82)  45.7       eco_count_1_n
spare_c22_inv_0    INV    c22      (159.87, 279.05)  46.2       eco_count_0
spare_c22_inv_1    INV    c22      (160.03, 279.05)  45.7       eco_count_1
spare_c10_buf_0    BUF    c10      (50.41, 212.35)   76.0       eco_taken_1
spare_c11_buf_0    BUF    c11      (55.65, 283.10)   76.0       eco_taken_2
spare_c17_xor2_0   XOR2   c17      (118.67, 284.18)  45.6       eco_count_0_keep
spare_c17_nor2_0   NOR2   c17      (118.58, 283.37)  1.1        eco_count_0_d
spare_c22_nand2_0  NAND2  c22      (158.98, 279.05)  45.6       eco_count_carry_n
spare_c22_xor2_0   XOR2   c22      (159.11, 278.77)  44.7       eco_count_1_keep
spare_c17_nor2_1   NOR2   c17      (118.91, 283.37)  44.7       eco_count_1_d
=================  =====  =======  ================  =========  ====================

The long joins are the select of ``STATUS`` (``_09639_``, an AND2x4 whose
other loads, the gates of bits 0 to 7, stand about 110 um south), which the
STATUS gates must reach beside the mux, and the commit pulse, repeated in
hops of 76 um. Every gate of the count and of the STATUS bits lies in c17
or c22, 41 um apart on the north strip.

Every other pin that changed net (the spares' own input and output pins
are in the report in full)::

    _21799_/A2     _09460_   -> eco_fifo_idle     request's rise
    _19947_/E      _09460_   -> eco_fifo_idle     capture of the request's fields
    _19757_/A1     net8790   -> eco_status_8      response_data[8] capture mux
    _19761_/A1     net10955  -> eco_status_9      response_data[9] capture mux

The nets cut are thus ``_09460_`` (the inverse of the BIST start check,
which keeps its load in the state logic), ``net8790`` and ``net10955`` (the
value bits 8 and 9, which now reach the mux through the new gates), and the
tie nets of clusters c05, c10, c11, c17 and c22, from each used input. The
nets joined are ``_09436_``, ``_09457_`` and ``_09458_`` (the busy terms),
``_09639_`` (STATUS selected), ``_13539_`` (``commit_valid``), ``net6715``
(a copy of the inverted core reset), ``net8790`` and ``net10955``.

Three attempts came before this one, each judged on the stage's timing
report and, for the second, a sign-off electrical check:

#. Each gate took the spare nearest to the centre of all the pins of its
   fix. Bit 8's AOI21 landed 110 um from its mux, and the path from a
   partition's BIST result into ``response_data[8]`` fell to +9.1 ps at SS.
   The flops were taken without regard to their clock, and one count bit
   landed on a fabric-clock flop.
#. The count stood beside ``commit_valid``, with flops only from clusters on
   the core clock, and sent its inverse 190 um to the STATUS gates through
   INVx1 spares: four pins over the 0.32 ns slew limit at SS
   (``spare_c22_aoi21_0/A2 0.4958 ns``).
#. The count stood beside the STATUS gates, and the commit pulse was
   repeated through the spare buffers of c10 and c11; bit 9 took the AOI21
   of c22, 41 um away, behind a hold buffer that then drove the long wire,
   and ``response_data[9]`` fell from +224.6 to +50.6 ps at SS.

The fourth, built here, forms bit 9 from an inverter and two NAND2 of c17,
beside the mux, and passes the electrical check.

Layers, from ``runs/metal_layers.py`` on the two DEFs (shapes of the
signal nets; the supply nets, M1 to M9, are unchanged):

========  ===========  ===========  =======  =====  ====
Shapes    Release 1.2  Release 1.3  Removed  Added  Nets
========  ===========  ===========  =======  =====  ====
M2 patch  15071        15090        3        22     16
M2 wire   90555        90563        89       97     33
M3 patch  3748         3749         1        2      3
M3 wire   89264        89294        58       88     32
M4 patch  6190         6192         0        2      2
M4 wire   38873        38897        15       39     16
M5 patch  13292        13305        7        20     6
M5 wire   20478        20494        9        25     10
M6 patch  612          616          0        4      2
M6 wire   9769         9784         5        20     6
M7 patch  24           24           0        0      0
M7 wire   3613         3622         2        11     5
VIA12     85265        85284        53       72     33
VIA23     112748       112778       66       96     32
VIA34     48485        48510        16       41     16
VIA45     25213        25234        12       33     10
VIA56     12057        12068        6        17     6
VIA67     7116         7134         4        22     5
========  ===========  ===========  =======  =====  ====

The vias V1 to V6 and the signal wires of M2 to M7 changed on 33 nets; no
signal net has wire on M1, and M8 and M9 carry only the unchanged supply
straps. The cells, fill and taps are unchanged (``frozen``).

Slack at the registers that the fix feeds, in ps, from the stage's own
extraction before and after the fix (``runs/fix_paths.py`` on
``8_metal.paths.rpt``); the sign-off command's figures follow below:

=======  ========================================  ========  =======  ========  =======
Mode     Register                                  Setup SS  Hold FF  Setup SS  Hold FF
                                                   1.2       1.2      1.3       1.3
=======  ========================================  ========  =======  ========  =======
func     u_host.u_ahb_slave.request                +506.9    +37.2    +840.7    +105.5
func     u_host.u_ahb_slave.request_register[0]    +366.7    +89.8    +683.2    +120.3
func     u_host.u_ahb_slave.request_register[1]    +389.7    +79.3    +706.2    +125.0
func     u_host.u_ahb_slave.request_register[2]    +335.1    +100.7   +651.6    +150.5
func     u_host.u_ahb_slave.request_start          +315.8    +87.5    +396.6    +87.5
func     u_host.u_core_handshake.response_data[8]  +199.8    +49.3    +157.1    +49.4
func     u_host.u_core_handshake.response_data[9]  +224.6    +73.0    +164.9    +73.0
func     spare_c17_dff_1                           -         -        +507.8    +59.7
func     spare_c17_dff_0                           -         -        +459.0    +103.8
shift    u_host.u_ahb_slave.request                +5624.2   +44.7    +9241.1   +114.8
shift    u_host.u_ahb_slave.request_register[0]    +5483.8   +97.2    +9083.2   +120.3
shift    u_host.u_ahb_slave.request_register[1]    +5506.8   +86.7    +9106.2   +125.0
shift    u_host.u_ahb_slave.request_register[2]    +5452.2   +108.2   +9051.6   +150.5
shift    u_host.u_ahb_slave.request_start          +5432.9   +95.0    +5513.7   +95.0
shift    u_host.u_core_handshake.response_data[8]  +4078.4   +49.3    +4035.6   +49.4
shift    u_host.u_core_handshake.response_data[9]  +4103.1   +73.0    +4043.4   +73.0
shift    spare_c17_dff_1                           -         -        +9399.6   +59.7
shift    spare_c17_dff_0                           -         -        +9351.1   +103.8
capture  u_host.u_ahb_slave.request                +5624.2   +44.7    +9241.1   +114.8
capture  u_host.u_ahb_slave.request_register[0]    +5483.8   +97.2    +9083.2   +120.3
capture  u_host.u_ahb_slave.request_register[1]    +5506.8   +86.7    +9106.2   +125.0
capture  u_host.u_ahb_slave.request_register[2]    +5452.2   +108.2   +9051.6   +150.5
capture  u_host.u_ahb_slave.request_start          +5432.9   +95.0    +5513.7   +95.0
capture  u_host.u_core_handshake.response_data[8]  +4078.4   +49.3    +4035.6   +49.4
capture  u_host.u_core_handshake.response_data[9]  +4103.1   +73.0    +4043.4   +73.0
capture  spare_c17_dff_1                           -         -        +9399.6   +59.7
capture  spare_c17_dff_0                           -         -        +9351.1   +103.8
=======  ========================================  ========  =======  ========  =======

The request's paths gained slack because its rise no longer passes the
``ahb_hwdata[0]`` input term of the BIST start check. Bits 8 and 9 lose
43 and 60 ps of setup to the two gates ahead of their mux and keep more
than 150 ps; their hold is unchanged. The count registers have at least
+59.7 ps of hold.

The run
-------

Two clean clones came before the release run. The first, of ``6b34de4``,
stopped short: the fixed top no longer passes through synthesis, so
``build/syn/gemv_engine/synth.v`` was never made, and the top's size,
equiv and gatesim checks stopped on the missing file (``files.synth:
there is no file build/syn/gemv_engine/synth.v``); ``make signoff`` now
synthesizes the top (``c3efaeb``). Its partition ended SIGNOFF OPEN, with
its ``frozen`` check against release 1.2's routed DEF on the pending list
("frozen.start is the final layout itself", since the DEFs are equal), and
the top's ``levels`` check then read that partition as open (``report.json
says OPEN``). The partition's ``frozen`` check now starts from release
1.2's netlist (``d3ee606``), and the second clone, of ``c3efaeb``, was
stopped during the partition's sign-off. Every other step of the first
clone passed, among them the top's mutants, drc, crossings, lvs, electrical and slack.

A third clean clone, of ``d3ee606``, with the locked limits beside it, ran
``make signoff SIGNOFF_ARGS=--record`` at the Makefile's default of 4
threads: release 1.2 rebuilt, the fix, the views, then the sign-off and the
own checks, 1 h 37 min in all, and exited 0 with these lines::

    gemv_part            pass    1530 s  SIGNOFF PASS gemv_part: 29 passed; not applicable: antenna, rebuilt, leve ...
    gemv_engine          pass    3092 s  SIGNOFF PASS gemv_engine: 31 passed; not applicable: antenna, rebuilt, re ...
    gemv_part_shift      pass     587 s  SIGNOFF PARTIAL gemv_part-shift (not signed off): 2 passed; not run: lock ...
    gemv_engine_shift    pass     613 s  SIGNOFF PARTIAL gemv_engine-shift (not signed off): 2 passed; not run: lo ...
    scan_shift           pass      46 s  SCAN SHIFT PASS
    scan_checks          pass      21 s  SCAN CHECKS PASS: 256 checks at 64 scan_in and 64 scan_out pins
    cross_skew           pass     374 s  CROSS SKEW PASS
    slvt_share           pass      10 s  SLVT SHARE PASS
    latency              pass       0 s  LATENCY PASS
    four_state           pass       1 s  FOUR STATE PASS
    check_floorplan      pass       6 s  FLOORPLAN PASS: gemv_part and gemv_engine
    instance_count       pass       1 s  INSTANCES 124006 (cells and memories, flattened, without taps and fill)
    spares               pass       3 s  SPARES PASS: gemv_part and gemv_engine
    part_unchanged       pass       0 s  UNCHANGED PASS: gemv_part equals the released partition
    flat_timing          pass     778 s  FLAT TIMING PASS

Both levels end in SIGNOFF PASS in this one run, with the lock check
passing: the partition with 29 checks passed, its ``frozen`` check among
them, and the top with 31, among them ``frozen``, ``equiv``, ``rtl``,
``gatesim`` (24 of 24, the new cases on the fixed netlist among them),
``levels`` and ``faults`` (3 of 3). The shift loads pass power and IR, and
every own check passes, ``part_unchanged`` among them. The run recorded its
figures into ``runs/signoff.csv``, which is committed with this record.

The top's ``frozen`` check::

    PASS  frozen       5 of 5 items passed
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
            pass ports: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

The 33 rerouted nets are exactly those whose pins the fix changed (the
layer comparison lists the same 33): the 19 new nets, the five tie nets,
the three nets cut from a load and the six existing nets that gained an
input. The router moved no other net's shapes. The partition's, against release 1.2's netlist::

    PASS  frozen       4 of 4 items passed
            pass netlist: 0 changes
            pass ports: 0 changes
            pass logic: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0

The release bars then ran on this build, each into a folder of its own
after its level's recording run: the partition's beside the top's
recording run, with 4 jobs, and the top's beside the flat timing step,
with 6 jobs::

    SIGNOFF PASS gemv_part: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gemv_engine: 32 passed; not applicable: antenna, rebuilt

The partition's took about 2,400 s and its record check passed 19 of 19
items; the top's took about 3,070 s, with ``faults`` 3 of 3 and its record
check 22 of 22 against the figures that this run recorded. Both reports
carry ``"release": true``.

Before and after
----------------

Release 1.2 (run 18) against release 1.3 (this run), from the sign-off
command's reports of both ``make signoff`` runs and ``tests/size``, as
``runs/compare_release.py`` printed them. Slack in ps, worst of each mode
and corner; IR is the worst static drop of the two rails, in % of the
supply, at the load named.

===========  =======  ======  =========  =========  ========  ========
Level        Mode     Corner  Setup 1.2  Setup 1.3  Hold 1.2  Hold 1.3
===========  =======  ======  =========  =========  ========  ========
gemv_part    func     SS      +44.7      +44.7      +17.5     +17.5
gemv_part    func     FF      +281.2     +281.2     +6.7      +6.7
gemv_part    shift    SS      +1498.1    +1498.1    +17.5     +17.5
gemv_part    shift    FF      +1731.0    +1731.0    +6.7      +6.7
gemv_part    capture  SS      +1498.1    +1498.1    +17.5     +17.5
gemv_part    capture  FF      +1731.0    +1731.0    +6.7      +6.7
gemv_engine  func     SS      +19.5      +19.5      +25.3     +25.3
gemv_engine  func     FF      +201.8     +201.8     +6.8      +6.8
gemv_engine  shift    SS      +958.7     +958.7     +25.3     +25.3
gemv_engine  shift    FF      +1040.2    +1040.2    +6.8      +6.8
gemv_engine  capture  SS      +958.7     +958.7     +25.3     +25.3
gemv_engine  capture  FF      +1040.2    +1040.2    +6.8      +6.8
===========  =======  ======  =========  =========  ========  ========

===========  =====  ==============  ==============  ======  ======
Level        Load   Power 1.2 (mW)  Power 1.3 (mW)  IR 1.2  IR 1.3
===========  =====  ==============  ==============  ======  ======
gemv_part    func   24.22           24.22           0.296%  0.296%
gemv_part    shift  5.22            5.22            0.040%  0.040%
gemv_engine  func   122.48          122.48          1.124%  1.124%
gemv_engine  shift  6.66            6.66            0.140%  0.140%
===========  =====  ==============  ==============  ======  ======

=================  =============  =============  ========  ========  ==========  ==========
Level              Instances 1.2  Instances 1.3  Hold 1.2  Hold 1.3  Spares 1.2  Spares 1.3
=================  =============  =============  ========  ========  ==========  ==========
gemv_part          22,547         22,547         785       785       294         294
gemv_engine (own)  33,818         33,818         3,694     3,694     462         462
flattened          124,006        124,006        6,834     6,834     1,638       1,638
=================  =============  =============  ========  ========  ==========  ==========

Every sign-off figure of both levels equals release 1.2's: the fix's paths
keep more than 150 ps of setup and 49 ps of hold, far from each level's
worst path. The top's power in func reads 122.48 mW as before (the fix's
gates switch only on commits and STATUS reads), and its wire grew from
456,673 to 457,435 um (0.17%).

Flat timing
-----------

The flat timing step of this run (``tests/flat_timing``)::

    FLAT func slow setup 0.028 hold 0.025
    FLAT func fast setup 0.222 hold 0.007
    FLAT shift slow setup 0.959 hold 0.025 into_max 4.617 into_min 0.036 from_max 4.188 from_min 2.626
    FLAT shift fast setup 1.040 hold 0.004 into_max 4.785 into_min 0.012 from_max 4.579 from_min 2.541
    FLAT capture slow setup 0.959 hold 0.025
    FLAT capture fast setup 1.040 hold 0.004
    FLAT TIMING PASS

Against release 1.2's flat step (run 18), worst slack in ps:

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup 1.2  Setup 1.3  Hold 1.2  Hold 1.3
=======  ======  =========  =========  ========  ========
func     SS      +32        +28        +25       +25
func     FF      +219       +222       +7        +7
shift    SS      +959       +959       +25       +25
shift    FF      +1040      +1040      +4        +4
capture  SS      +959       +959       +25       +25
capture  FF      +1040      +1040      +4        +4
=======  ======  =========  =========  ========  ========

Flat hold at FF stays +7 ps in func and +4 ps in shift and capture. Flat
setup at SS in func reads 4 ps less, on the same input port paths as in
release 1.2 (``w1_tvalid`` into ``u_host.u_core_handshake.response_error``,
+28 ps; ``w0_tdata[340]``, +30 ps): their port delays count from the mean
clock arrival of the ``core_clk`` registers (``at_mean_arrival`` in the
top's constraints), and the flat step places that 4 ps later (the input
external delay of ``w0_tdata[340]`` ends at 1.057 ns, against 1.053). The
cause of that shift in the flat mean was not traced; the top alone reads
the same +19.5 ps as in release 1.2.

What was not run
----------------

* No metastable synchronizer sample is simulated, so the driver's steps for
  an answered commit lost after a fabric reset are not exercised.
* Mutant 25 (the vector buffers' round-robin arbiter) survives, as since
  run 09: it changes only the order of grants, which no port shows.
* The partition's places, base layers, pins and outline are compared by
  ``tests/unchanged`` byte for byte, not by the sign-off command's
  ``frozen`` check, which refuses a start equal to the final layout.
* DRC ran on the sign-off command's sampled windows only (232 of 1,160 at
  the top).
* Findings F3 and F4 have no test and no fix.

