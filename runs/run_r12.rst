Run R12: the frozen build of the RTL with the plan room repair
==============================================================

Run R12 is a new frozen build of the RTL with the fifth repair, the plan room behind a dropped
grant (``runs/rtl_repairs.rst``), and the closing ECO that removes nothing (commit 8d82904). Every
stage ran at eight threads in the build folder of the main checkout. It did not reach a final
database: its first attempt was stopped at the global route, and its second ended in the detailed
route. A trial of a change in the ingress, R13, ran beside it in a scratch build folder and was
stopped at the global route.

First attempt (RTL of commit 7ac2110)
-------------------------------------

Synthesis gave 50,082 cells. The flow's scripts were those of commit 3887e66.

=====================================  ==========================================================
stage                                  R12, first attempt
=====================================  ==========================================================
after detailed placement, ss           worst setup -0.08 ns (placement parasitics)
after the tree's repair, ss            clk_line +0.067 ns, clk_client +0.054 ns, clk_ring +0.112 ns
global route overflow                  956 (met3 420, met2 230, met4 223, met1 83)
global route, before repair, ss        clk_line -1.537 ns, clk_client -2.112 ns, clk_ring -2.472 ns
global route stage's repair_timing     -2.040 ns with the repair's margins after its first call
                                       (``u_axis_ingress.beat_byte_count[3]``); the second call
                                       stayed at -1.513 ns over 2,000 moves on 1,797 endpoints
=====================================  ==========================================================

The run was stopped there. A session of our own on the tree database read the path from
``u_grant_scheduler.time_now`` to the clock gates of the plan FIFO's entries at -0.35 ns at ss on
placement parasitics, and -1.38 ns (``g_entry[26]``) on a global route of that database: the
entries' clock gates were enabled from the pop, which depends on the start decision through the
purge. Commit 90938fc makes the copy a cycle after the pop, from registers.

Second attempt (RTL of commit 90938fc)
--------------------------------------

Synthesis gave 53,509 cells; the copy's select of each entry bit is a nor2 and an a21oi. The
flow's scripts were those of commit 3887e66 up to the antenna ECO.

=====================================  ==========================================================
stage                                  R12
=====================================  ==========================================================
placement repair, ss                   clk_line +0.006 ns, clk_client +0.008 ns
after detailed placement, ss           clk_line +0.026 ns, clk_client +0.022 ns
after the tree's repair, ss            clk_line +0.056 ns, clk_client +0.166 ns, clk_ring +0.898 ns
global route overflow                  1,194 (met3 386, met2 384, met4 271, met1 153)
global route, before repair, ss        clk_line -7.291 ns, clk_client -4.148 ns, clk_ring -1.507 ns
global route stage's repair_timing     -2.181 ns with the repair's margins after its first call
                                       (``beat_byte_count[3]``, 55 endpoints)
after the global route stage, ss       clk_line +0.092 ns, clk_client -1.564 ns, clk_ring
                                       +0.639 ns
detailed route                         4 violations after 64 iterations: shorts of ``net27753``
                                       with ``u_descriptor_0``'s obstruction on met1
=====================================  ==========================================================

The detailed route stage stops on violations left, and it did. ``net27753`` runs from
``wire27763``, a buf_16 below ``u_descriptor_0``, to the select pins of three mux4 cells in the
edge channel above it; the global route guided it on met1 and met2 140 um into the macro. A scan
of the global route database found 73 guides of 18 nets over the cores of the descriptor and
staging RAMs (taken 25 um inside the outline, as the ECO stages take them), on met1 to met4; the
detailed router routed the others. Commit 60f6184 gave the global router no capacity over the
cores; in a session of our own at four threads on R12's tree database the global route then left
16 guides of 4 nets over them and 1,131 overflows. R15 showed that the change did nothing: the
stage reproduced R12's global route exactly, since the cores have no capacity already and the
router crosses them where it allows congestion. The trial's session was not the stage's: it ran the
route without the stage's steps before it (among them the release of the scan ports), and a second
trial like it at eight threads, with routing obstructions over the cores on met1 to met4 in place
of the adjustment, gave the same 1,131 overflows and the same 16 guides of 4 nets, and a third,
without either change, gave them too: neither change has an effect on the global route. An
incremental global route of the 18 nets on R12's global route database, each with a load pin taken
off and on again, left their 73 guides as they were. How to keep these nets off the cores is open. The stage now only lists the guides over
a core (commits e07b7ad and f03ee5b).

``clk_client`` after the global route stage is the ingress byte count again:
``u_axis_ingress.skid_count`` through the skid buffer's select, the tkeep population count and a
1.5 mm wire to ``beat_byte_count[3]``. A session of our own on the tree database placed
``skid_count`` at (70, 1,547) um, the population count along the bottom edge channel (210 to
750 um, y 27 to 38 um) and ``beat_byte_count[3]`` at (754, 1,822) um; the select fans out to all
150 bits of the beat along the 2 mm port edge. On R10 the same path read -0.611 ns at sign-off,
and the closing ECO's sizing took it to +0.136 ns; on the scratch kit-update ECO of R11 it read
-0.831 ns (``runs/kit_eco.rst``).

R13: the ingress count ahead of the select (trial)
--------------------------------------------------

R13 ran the RTL of commit 90938fc with the ingress taking each beat's byte count from its input
register, the change of commit 26d1ad8 (the same change, first committed over commit 8d82904 for
the trial), and the flow of commit 8d82904, in a scratch build folder at eight threads, beside
R12's detailed route.

=====================================  ==========================================================
stage                                  R13
=====================================  ==========================================================
synthesis                              52,312 cells
after the tree's repair, ss            clk_line +0.052 ns, clk_client +0.080 ns, clk_ring +0.324 ns
global route overflow                  12,380 (met2 8,211, met1 2,239, met4 1,006, met3 924)
global route, before repair, ss        clk_line -8.636 ns, clk_client -2.447 ns, clk_ring -2.457 ns
=====================================  ==========================================================

It was stopped in the global route stage's repair. Of its overflow, 11,910 lies in the lower left,
0 to 1,200 um by 0 to 600 um, around and below ``u_staging_2`` and ``u_staging_3``, where R12 had
less than 400. Both placements hold about 5,000 standard cells in that area (5,010 and 5,148). The
cause is not found; the ingress change moves the population count from after the skid buffer's
select to before it and stores 5 bits in each skid entry in place of 16, and whether the overflow
follows it or the placement's own spread has not been shown.

R14
---

Run R14 (the RTL of commit 26d1ad8, that is R13's, and the flow of commit e07b7ad) started from
synthesis in the main build folder. Synthesis gave 52,312 cells, as R13's. On its detailed
placement, sign-off's function checks (``--only lock,design,bench,goals,mutants,coverage,placement``)
passed, 7 of 7: bench 17 of 17, lines 99.08% and branches 98.44%, mutants 27 of 30 and control 19
of 20, the survivors those of commit 8477c41.

=====================================  ==========================================================
stage                                  R14
=====================================  ==========================================================
after the tree's repair, ss            clk_line +0.043 ns, clk_client +0.101 ns, clk_ring +0.324 ns
global route overflow                  12,163
global route, before repair, ss        clk_line -10.858 ns, clk_client -2.639 ns, clk_ring
                                       -2.532 ns
=====================================  ==========================================================

It was stopped in the global route stage's repair. With two builds of the ingress change at about
12,000 overflows and two without it at about 1,000, commit dbf9837 takes the change out again; how
it moves the congestion into the lower left is not found. The input registers, which synthesis
names ``input_beat`` with the change, sat at a mean height of 1,237 um on R14's tree database
against 656 um on R12's, and the 16 tkeep registers in the lower-left corner (x 9 to 130 um, y 27
to 68 um).

R15
---

Run R15 (the RTL of commit dbf9837, which is that of commit 90938fc, and the flow of commit
e07b7ad) ran from synthesis in the main build folder. Every stage up to the tree matched R12's
(53,509 cells; +0.056 ns and +0.166 ns after the tree's repair), and its global route matched R12's
exactly: 1,194 overflows, clk_line -7.291 ns, clk_client -4.148 ns and clk_ring -1.507 ns before
repair, and the same derated routing resources. The capacity adjustment over the SRAM cores had
changed nothing, and the detailed route would have repeated R12's, so R15 was stopped in the
global route stage's repair.
