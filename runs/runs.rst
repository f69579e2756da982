Runs
====

One row for each run that decided something. Slack is setup slack at ss_100C_1v60: with placement
parasitics and ideal clocks up to detailed placement, propagated clocks after the tree, global-route
parasitics at global route. Hold is the worst hold slack over both corners. Overflow is after
global routing. Area is the utilization of the L core (cells, taps and macros). Each run has its
record in this folder.

=================================  ========  ============  ========  ========  =====  ========  ===  =========  ====================
run                                commit    stage         WNS (ns)  TNS (ns)  hold   overflow  DRC  area       record
=================================  ========  ============  ========  ========  =====  ========  ===  =========  ====================
stand-in top, 2,400 cells          a628e56   det. place    -0.069    -0.10     n/a    n/a       n/a  39.3%      flow_bringup.rst
closing-note synthesis, LLID 4     f2adfda*  repair        -13.482   -7282.9   n/a    n/a       n/a  about 60%  placement_timing.rst
speed script, adder map, LLID 2    c820319*  repair        -1.551    -12.0     n/a    n/a       n/a  56%        placement_timing.rst
no adder map, LLID 2               3f8b4f5   repair        +0.002    0         n/a    n/a       n/a  56.5%      placement_timing.rst
outline 3,350 um, LLID 2           1fdf858   det. place    -0.092    -0.83     n/a    n/a       n/a  46.6%      placement_timing.rst
main run, LLID 2 by default        4d305f9   det. place    -0.188    -1.40     n/a    n/a       n/a  46.5%      placement_timing.rst
trial to the tree, 3,360 um        4fd0f78*  tree repair   +0.070    0         +0.04  n/a       n/a  47.8%      clock_tree.rst
trial global route, density 0.65   4fd0f78*  global route  n/a       n/a       n/a    stalled   n/a  n/a        routing.rst
density 0.5, two rounds            4fd0f78*  global place  n/a       n/a       n/a    16,753    n/a  n/a        routing.rst
density 0.4, two rounds, 3,390 um  efe85b8*  global place  n/a       n/a       n/a    1,372     n/a  n/a        routing.rst
frozen RTL, chains across the die  0ddade7   global route  -2.153    n/a       n/a    124,056   n/a  48.4%      routing.rst
frozen RTL, chains along the rows  0ddade7   global route  -0.445    n/a       n/a    417       n/a  n/a        routing.rst
edge registers, strips, padding 2  11ce18e   global route  -1.662    n/a       -0.35  2,645     n/a  46.3%      routing.rst
the same                           11ce18e   det. route    n/a       n/a       n/a    n/a       0    n/a        routing.rst
the same, signed off               0600859   final         -3.662    -580.5    -0.75  n/a       0    48.2%      signoff.rst
mended grid, second build          9e4815e   global route  -4.608    n/a       n/a    2,713     n/a  n/a        routing.rst
the same                           9e4815e   final         -5.511    n/a       n/a    n/a       0    n/a        routing.rst
placer modes on, density 0.4       9e4815e*  global route  -1.636    -82.85    n/a    644       n/a  n/a        placement.rst
the same, density 0.55             9e4815e*  global route  -1.866    -231.15   n/a    762       n/a  n/a        placement.rst
density 0.4, met3 margin 5%        9e4815e*  global route  -1.086    -71.15    n/a    459       n/a  n/a        placement.rst
repaired at global route           9e4815e*  global route  -0.003    0         +0.05  459       n/a  n/a        placement.rst
gate leaves, latency trim          9e4815e*  tree repair   +0.048    -2.02     +0.04  n/a       n/a  n/a        clock_gates.rst
closing run, clean checkout        22cd5ad   final         -1.212    -16.59    -0.02  1,077     0    n/a        signoff.rst
new build, no post-route stage     78259b3   final         -0.613    -2.76     -0.01  869       0    n/a        signoff.rst
post-route repair                  bf7e5fc   eco repair    +0.089    0         +0.05  n/a       n/a  n/a        routing.rst
post-route route, fresh guides     bf7e5fc   post-route    n/a       n/a       n/a    906       0    n/a        routing.rst
the same, signed off               7abdf6a   final         -0.980    -7.03     +0.02  906       0    n/a        signoff.rst
release run, from detailed route   3de2cf8   final         -0.613    -2.76     -0.01  869       0    n/a        signoff.rst
antenna rounds, release route      f31a6ec*  det. route    -0.595    n/a       +0.07  869       0    n/a        route_repair.rst
R1, FEC margin, antenna rounds     f31a6ec   global route  +0.084    0         n/a    869       n/a  n/a        route_repair.rst
R1, signed off                     55e51d1   final         +0.155    0         +0.01  869       0    36.2%      route_repair.rst
R1 post-route stage                a4ed1c6*  post-route    n/a       n/a       n/a    n/a       165  n/a        route_repair.rst
kit ECO, repair at global route    73757f2*  global route  +0.054    n/a       +0.08  884       n/a  n/a        kit_eco.rst
R2, clock buffers before route     8bcb5c5   global route  +0.083    0         n/a    967       n/a  n/a        route_repair.rst
R2                                 2601f3a   det. route    n/a       n/a       n/a    n/a       0    n/a        run_r2.rst
R2, signed off                     2601f3a   final         +0.080    0         +0.02  n/a       0    36.2%      run_r2.rst
R2, post-route stage (--only)      9ee87ff*  final         +0.073    n/a       +0.05  n/a       0    n/a        run_r2.rst
R2, kit-update ECO                 2ea2516   final         -0.063    -0.063    -0.03  880       0    37%        kit_eco.rst
clocks on met1 to met4, R2's tree  2601f3a*  global route  -0.552    n/a       n/a    15        n/a  n/a        global_route_overflow.rst
R3, isolate and trim at GR         1518225   global route  +0.250    0         n/a    942       n/a  n/a        run_r3.rst
R3, post-route trim, --only        83c0840   final         n/a       n/a       -0.16  942       0    n/a        run_r3.rst
R4, trim faults mended             d5e1cb4   global route  +0.220    n/a       n/a    925       n/a  n/a        run_r4.rst
R4, signed off                     8ca7fa0   final         +0.265    0         +0.05  925       0    36.4%      run_r4.rst
R5, local clock nets, GR trim      cc0edd0   global route  +0.240    n/a       n/a    911       n/a  n/a        run_r4.rst
R4, kit-update ECO, release 1.0    2fd5a78   final         +0.095    0         +0.05  902       0    37.3%      kit_eco.rst
R6, routed trim, first trial       5f717f1   post-route    +0.266    n/a       +0.05  925       0    n/a        run_r6.rst
R6, routed trim, off late nets     3482af8   final         +0.265    0         +0.04  925       0    36.4%      run_r6.rst
R6, release 1.1 record            c280e7a   final         +0.265    0         +0.04  925       0    36.4%      run_r6.rst
R6, kit-update ECO, release 1.1    c280e7a   final         +0.087    0         +0.05  905       0    37%        kit_eco.rst
R7, RTL repairs, SRAM pins 0.75    370ac01   global route  +0.090    n/a       n/a    730       n/a  n/a        run_r7.rst
R7, post-route route stalled       370ac01   post-route    +0.057    n/a       +0.05  730       1    n/a        run_r7.rst
R7, whole block routed again       370ac01   final         -0.132    n/a       n/a    730       0    n/a        run_r7.rst
R7, plain GR of changed nets       feb396f   post-route    +0.057    n/a       +0.05  730       0    n/a        run_r7.rst
R7, antenna buffers, sign-off      5c9be67   final         +0.058    0         +0.04  730       0    n/a        run_r7.rst
R8, own ring state chain           1b8db2d   global route  +0.070    n/a       n/a    979       n/a  n/a        run_r8.rst
R8, antenna ECO, sign-off          974d753   final         +0.127    0         +0.04  979       0    36.6%      run_r8.rst
R9, repaired RTL (afecedc)         a03c695   global route  +0.053    n/a       n/a    749       n/a  n/a        run_r9.rst
R9, first sign-off, slew miss      a03c695   final         +0.141    0         +0.05  749       0    36.5%      run_r9.rst
R9, slew repair on extraction      ee5533c   final         +0.141    0         +0.05  749       0    36.5%      run_r9.rst
R10, first attempt, gate clones    8477c41   global route  -4.525    n/a       n/a    733       n/a  n/a        run_r10.rst
R10, no cloning at global route    668c815   global route  -0.396    n/a       n/a    733       n/a  n/a        run_r10.rst
R10, sign-off                      668c815   final         -0.611    -2.864    n/a    733       0    n/a        run_r10.rst
R11, closing ECO, sign-off         fb2d661   final         +0.107    0         +0.04  733       0    36.9%      run_r11.rst
R11, kit ECO                       fb2d661   ECO glob. rt  n/a       n/a       n/a    n/a       n/a  n/a        run_r11.rst
R11 scratch, closing ECO keeps     8d82904   ECO           -0.831    n/a       +0.05  n/a       0    n/a        kit_eco.rst
R12, first attempt, copy at pop    7ac2110   global route  -1.513    n/a       n/a    956       n/a  n/a        run_r12.rst
R12, copy from registers           90938fc   global route  -1.564    n/a       n/a    1,194     4    n/a        run_r12.rst
R13, ingress count (trial)         8d82904*  global route  -8.636    n/a       n/a    12,380    n/a  n/a        run_r12.rst
R14, ingress count, core capacity  e07b7ad   global route  -10.858   n/a       n/a    12,163    n/a  n/a        run_r12.rst
R15, R12 with core capacity       e07b7ad   global route  -7.291    n/a       n/a    1,194     n/a  n/a        run_r12.rst
R16, R12's RTL rebuilt            0ff8d88   global route  -1.294    n/a       n/a    1,214     n/a  n/a        run_r18.rst
R17, ingress count again          a2d7274   global route  -9.937    n/a       n/a    12,301    n/a  n/a        run_r18.rst
R18, lower channel kept free      a667ddd   global route  +0.052    n/a       n/a    705       n/a  n/a        run_r18.rst
R18, signed off                   5c6b1db   final         +0.129    0         +0.04  705       0    37.0%      run_r18.rst
R19, R11's RTL, this flow         b5cb048*  global route  -0.407    n/a       n/a    703       n/a  n/a        run_r18.rst
=================================  ========  ============  ========  ========  =====  ========  ===  =========  ====================

\* The RTL of that commit, with the trial flow settings that the record gives. Those settings were
never committed as such.
