Runs
====

Every run below is on the full chip at ENTRIES 24 unless the commit says
otherwise. Setup is the slow corner's and hold the fast corner's. At
placement both are read with placement parasitics and ideal clocks, before
any timing repair; at global route with its parasitics and the built tree,
after repair; at sign-off by the sign-off command on extracted parasitics.
Overflow counts overflowing gcells at the end of global routing.

========================= ======== =========== ======== ========== ============ ========== ===== ======================
run                       commit   stage       WNS (ns) TNS (ns)   hold WNS     overflow   DRC   standard cells
========================= ======== =========== ======== ========== ============ ========== ===== ======================
synthesis, ENTRIES 32     d782643  synthesis   --       --         --           --         --    42,765 logic, 0.771 mm2
synthesis, ENTRIES 40     d782643  synthesis   --       --         --           --         --    49,650 logic, 0.874 mm2
synthesis, ENTRIES 24     d782643  synthesis   --       --         --           --         --    37,968 logic, 0.691 mm2
first placement           13bde94  placement   -3.72    -1775      -0.70        not routed --    49,197 cells, 0.907 mm2
timing round 7            dd5fd08  placement   -0.54    -12.1      not judged   not routed --    not recorded
CI run                    f8ea3c5  placement   -0.542   -12.1      -0.703       not routed --    51,132 cells, 0.955 mm2
CI run                    3d69548  placement   -1.576   -19.0      -0.703       not routed --    51,274 cells, 0.956 mm2
timing round 2, run 10    852e6b0  placement   -0.315   -5.3       not judged   not routed --    not recorded
density 0.62 (stopped)    0fd2e1b  global rt   --       --         --           7,896      --    ff6e3e4 RTL
full pass (trial)         0fd2e1b  global rt   -0.317   -1.9       -0.085       0          --    ff6e3e4 RTL
full pass (trial)         0fd2e1b  sign-off    -3.561   -217.9     -0.510       0          0     59,228 cells, 1.178 mm2
release placement         852e6b0  placement   -0.466   -1.70      -0.70        not routed --    51,440 cells, 0.969 mm2
release route (stopped)   acc2fdc  global rt   --       --         --           99         --    852e6b0 RTL
outline only (stopped)    75178cd+ global rt   --       --         --           27         --    852e6b0 RTL
wide channels (stopped)   75178cd+ global rt   --       --         --           53         --    852e6b0 RTL
density 0.50              3639d65+ global rt   -0.318   -3.0       -0.018       0          --    852e6b0 RTL
release run               3639d65  placement   -2.36    -34.4      not judged   not routed --    51,559 cells, 0.970 mm2
release run               3639d65  global rt   -0.224   -1.9       -0.162       0          --    59,508 cells
release run               bdb75ca  sign-off    -7.215   -33.2      -0.234       0          11    59,555 cells, 1.188 mm2
CI run                    da2df31  placement   -0.239   -1.1       -0.698       not routed --    51,596 cells, 1.039 mm2
release run 2             da2df31  global rt   -4.378   --         --           0          --    final guides, fitted RC
release run 2             da2df31  sign-off    -3.599   -20.8      -0.085       0          0     59,434 cells, 1.265 mm2
flow of e30342d           e30342d  global rt   -0.278   --         --           0          --    final guides, fitted RC
flow of e30342d           e30342d  sign-off    -0.416   -0.99      -0.035       0          --    timing checks only
post-route repair         e30342d+ sign-off    -0.197   -0.26      -0.028       0          --    release 2 layout, timing only
release run (stopped)     74af8ad  global rt   -0.278   --         -0.217       0          --    machine replaced in detailed route
always-on A (stopped)     21ec978  global rt   -2.306   --         -1.422       0          --    hand-built always-on tree
always-on C               52dc924  global rt   -1.643   --         -1.971       0          --    hand-built tree, far rule
always-on C               52dc924  post-route  -1.37    --         -1.51        0          --    repair round 1, first read
first stages (3 thr.)     48ef3d5  global rt   -0.449   --         -0.326       0          --    hold repair 2,668 s
far pins (stopped)        84471fb  global rt   -5.732   --         -0.855       0          --    final guides, round 1
release 1.0               01db181  global rt   -0.278   --         -0.217       0          --    hold repair 2,709 s
release 1.0               01db181  sign-off    -0.423   -1.03      -0.027       0          0     59,964 cells, 1.271 mm2
second repair round       56be681  post-route  -0.21    -0.24      +0.02        0          --    release 1.0 layout, flow's read
always-on buf_4 (stopped) 0ec249f  global rt   -1.839   -47.6      -1.803       0          --    start of repair
clocks M4/M5 (stopped)    4e5c91a  global rt   -1.928   -60.7      -1.916       0          --    start of repair
closure run               56be681  global rt   -0.396   --         -0.475       0          --    hold repair, step 42.5 min
closure run               02a85bc  post-route  -0.14    -0.60      +0.02        0          --    flow's closing read
closure run               02a85bc  sign-off    -0.135   -0.60      +0.022       0          0     60,188 cells, 1.283 mm2
second round on closure   6490bd3  post-route  -0.13    -0.34      +0.02        0          --    closure layout, flow's read
repair of 8333acc (crash) 8333acc  post-route  --       --         --           0          0     signal 11 in repair_antennas
closure run 2             8333acc  global rt   -0.396   --         -0.475       0          --    equal to the closure run of 02a85bc
closure run 2             09afa6c  post-route  -0.02    -0.03      +0.01        0          --    flow's closing read, two rounds
closure run 2             09afa6c  sign-off    -0.016   -0.026     +0.028       0          0     60,291 cells, 1.284 mm2
touch-up trial 1          0d832d1+ post-route  +0.09    0.00       +0.00        0          --    closure run 2 layout, flow's read
touch-up trial 2          1778902+ post-route  +0.11    0.00       +0.03        0          --    trial 1 layout, flow's read
touch-up trial 2          1778902+ sign-off    +0.112   0.00       +0.031       0          --    timing and electrical only
closure run 3             1778902  post-route  +0.09    0.00       +0.03        0          --    flow's closing read, 2 touch-ups
closure run 3             1778902  sign-off    +0.094   0.00       +0.032       0          0     60,313 cells, 1.285 mm2
split always-on head      2d1b23e  tree        --       --         --           not routed --    branches 5.60 mW (5.23 before)
closure run 4             1bdba35  post-route  +0.09    0.00       +0.03        0          --    equal to closure run 3
closure run 4 (rel. 1.1)  1bdba35  sign-off    +0.094   0.00       +0.032       0          0     60,313 cells, 1.285 mm2
FIFO mend alone (4 thr.)  3d9296c  global rt   -0.366   --         -0.540       0          --    first stages on a new machine
CI dry run                66b7aba  placement   -0.864   -5.1       -0.699       not routed --    54,817 cells, 1.077 mm2
closure run 5             66b7aba  global rt   -0.420   --         -0.292       0          --    mended RTL
closure run 5             66b7aba  post-route  +0.22    0.00       +0.03        0          --    flow's closing read, 1 touch-up
closure run 5             66b7aba  sign-off    +0.224   0.00       +0.030       0          0     63,623 cells, 1.331 mm2
age repairs alone         22e7dec  placement   -0.541   -1.9       -0.694       not routed --    55,744 cells, 1.088 mm2
CI dry run                d31d60c  placement   -0.563   -3.9       -0.698       not routed --    56,429 cells, 1.102 mm2
closure run 6 (stopped)   b326074  global rt   -0.517   --         -0.433       0          --    three repairs of 66b7aba
closure run 6 (stopped)   b326074  post-route  -0.11    -0.11      0.00         0          --    third round's read, not ended
closure run 7, try 1      d18242e  post-route  +0.16    0.00       0.00         0          --    EST-0104 in the gate step
closure run 7, try 2      800f91f  post-route  +0.08    0.00       0.00         0          --    flow's read with the diodes
closure run 7, try 2      800f91f  sign-off    +0.079   0.00       +0.001       0          1     65,675 cells, 1.359 mm2
bookkeeping a cycle later b8fd999  placement   +0.212   0.0        -0.699       not routed --    own folder, two threads
CI dry run                1b3134c  placement   +0.212   0.0        -0.699       not routed --    56,477 cells, 1.105 mm2
closure run 7             70a8ede  post-route  +0.08    0.00       0.00         0          --    touch-up stage's read
closure run 7, try 3      70a8ede  sign-off    +0.081   0.00       +0.001       0          --    stopped before DRC and LVS
closure run 7 (rel. 1.2)  92fcd2e  sign-off    +0.081   0.00       +0.001       0          0     65,683 cells, 1.359 mm2
closure run 8 (stopped)   7982d66  global rt   -0.470   --         -0.418       0          --    RTL of main, six threads
closure run 8 (stopped)   78ab23b  post-route  +0.06    0.00       -0.03        0          --    touch-up stage's read
closure run 8 (stopped)   78ab23b  sign-off    --       --         -0.031       0          --    hold at fast, 4 endpoints
CI dry run                26feeab  placement   -0.703   -19.0      -0.695       not routed --    56,749 cells, 1.108 mm2
closure run 9             26feeab  global rt   -0.056   --         -0.138       0          --    RTL of main, ten threads
closure run 9             26feeab  post-route  -0.07    -0.07      +0.02        0          --    repair's read with the diodes
closure run 9, try 1      26feeab  sign-off    -0.070   -0.07      +0.022       0          0     repair's database, no touch-up
closure run 9             143bc24  post-route  +0.01    0.00       +0.03        0          --    touch-up stage's read
closure run 9 (rel. 1.3)  143bc24  sign-off    +0.008   0.00       +0.032       0          0     66,328 cells, 1.377 mm2
CI dry run                1957a0d  placement   +0.177   0.0        -0.694       not routed --    56,531 cells, 1.107 mm2
closure run 10            1957a0d  global rt   -0.235   --         -0.833       0          --    RTL of main, ten threads
closure run 10            1957a0d  post-route  +0.12    0.00       -0.07        0          --    repair's read with the diodes
closure run 10            1957a0d  post-route  +0.12    0.00       +0.03        0          --    touch-up stage's read
closure run 10 (rel. 1.4) 1957a0d  sign-off    +0.118   0.00       +0.031       0          0     66,376 cells, 1.380 mm2
closure run 11 (stopped)  0d7b96d  placement   -0.954   -4.4       -0.694       not routed --    fitted wire RC, stopped at CTS
CI dry run                1d8dc77  placement   -1.620   -58.1      -0.697       not routed --    56,614 cells, 1.106 mm2
closure run 11            fc53910  global rt   -0.890   --         -0.316       0          --    RTL of main, ten threads
closure run 11            fc53910  post-route  +0.09    0.00       -0.05        0          --    repair's read with the diodes
closure run 11            fc53910  post-route  +0.09    0.00       +0.03        0          --    touch-up stage's read
closure run 11 (rel. 1.5) fc53910  sign-off    +0.093   0.00       +0.031       0          0     65,957 cells, 1.370 mm2
========================= ======== =========== ======== ========== ============ ========== ===== ======================

The full pass ran the flow of 0fd2e1b on the RTL of ff6e3e4 (the runs
marked "ff6e3e4 RTL"); its DRC figure is the detailed router's. The
release placement is the RTL of the second timing round at density 0.56,
and its global route was stopped after 115 rounds with 99 gcells over
(First full pass).


The CI run synthesized 39,632 logic cells (0.728 mm2, 9,492 flip-flops,
buffers and ties aside) and placed them at 52.9% of the core less the
keep-out (2540.2 x 2071.4 um). Its four scan chains hold 2,373 flip-flops
each.

The CI run of commit 3d69548 differs from f8ea3c5 only by the array's
rejection of offers with no copy pending, yet its worst setup path moved to
ingress's word index fanning out to the enables of all eight banks
(-1.576 ns, seven endpoints past -1.2 ns) and the policer's issue select
(-1.231 ns). Both groups were within 0.25 ns before, so they depend on
where placement puts ingress against the bank stack. They are the next
timing work, with a register in front of the bank decode and a fence that
keeps the policer and queue manager together.

A "+" after a commit marks a run of that commit's flow with the changes
that its record lists laid over it.

The run of 3d9296c took the FIFO mend alone to global route at four
threads, while the other RTL repairs were still being written, to check
the flow on a newly set up machine. The CI dry run of 66b7aba is ``make
ci`` on a clean clone with an empty home folder, and so is that of
d31d60c, whose RTL and flow are those of b326074. The placement of the age
repairs alone (22e7dec, six threads) is ``make place`` beside them.
Closure run 6 was stopped in its post-route repair at the end of the
session (Closure run of b326074). Closure run 7 took its databases up to
detailed route and ran the steps after it on four commits, each mending
what the one before left (Closure run of 92fcd2e). The trial of b8fd999
placed the grant bookkeeping a cycle later in a folder of its own at two
threads, and the CI dry run of 1b3134c has the same RTL and flow. Closure
run 8 laid that RTL out beside closure run 7 and was stopped in sign-off
(Closure run of 78ab23b). The sign-off row of release 1.2 combines the
release run, which the kernel ended during DRC, and a DRC run of its own
on the same GDS. Closure run 9 laid out the RTL on main from synthesis at
ten threads. Its first sign-off ran on the repair's database, because the
touch-up stage of 26feeab stopped, and its second on the database of the
mended stage of 143bc24 (Closure run of 143bc24). The CI dry run of
26feeab placed the same netlist as closure run 9. Closure run 10 laid out
the RTL of 1957a0d from synthesis at ten threads in one pass, and its CI
dry run placed the same netlist (Closure run of 1957a0d). Closure run 11
laid out the window guard repair of fc53910 at ten threads in one pass
after its first version (0d7b96d) was stopped at the clock tree, and the
CI dry run of 1d8dc77 placed the same netlist (Closure run of fc53910).

From commit a5c6229 on, placement and global route read the wire RC fitted
to sign-off's extraction, which is about 0.5 ns more pessimistic at
placement than the platform's (Wire parasitics and repair on the final
guides).

The always-on, first-stage, far-pin, buf_4 and M4/M5 runs are trials on
branch commits whose flow differs from the release flow only as their
records say. The closure run carried stages of three commits (Closure run
of 02a85bc); the second repair round ran on release 1.0's routed database. The
release 1.0 hold figure is shift mode's at fast, since func hold is met at
every corner. The touch-up trials ran the repair of 0d832d1 and then of
1778902 as touch-up rounds alone, each on the result before (Post-route
repair).

Records: Entry count trial, Placement timing, Clock tree, First full pass,
Release route, Release run, Post-route repair, Placement repair buffers,
Wire parasitics and repair on the final guides, Quarter-load power, Metal
fill over the logic, Second release run, Workload power on the repaired
release layout, Always-on clock branch, Hold repair at global route, Release
1.0 with its generated power tables (Workload power) and pinout (Pinout of
release 1.5, the same since release 1.0), Clock leaf drivers, Closure run of 02a85bc, Closure run of
09afa6c, Closure run of 1778902, Closure run of 1bdba35 (release 1.1),
Closure run of 66b7aba (the mended RTL), Closure run of b326074 (stopped),
Closure run of 92fcd2e (release 1.2), Closure run of 78ab23b (stopped),
Closure run of 143bc24 (release 1.3), Closure run of 1957a0d (release
1.4), Closure run of fc53910 (release 1.5). The
split always-on head is a tree-stage trial on the placed database of
closure run 3 (Always-on clock branch).
