Closure run of 78ab23b (stopped)
================================

This run lays out the RTL on main, whose only change against release 1.2
is the eligibility array's grant bookkeeping a cycle after the start
decision (1b3134c). It ran beside the release run (Closure run of 92fcd2e)
as ``make signoff NUM_CORES=6 THREADS=6 SIGNOFF_ARGS=--record`` on a clone
of 7982d66, at the lowest priority from global route on. During its
post-route repair the clone was moved to 78ab23b, which adds the touch-up
stage and the denser fill and changes no file that the earlier stages
read, so the steps from the touch-up stage on are those of 78ab23b.

=============================== =========== ===========================================
stage                           minutes     note
=============================== =========== ===========================================
synthesis to clock tree         9
global route                    21          55 for the RTL of b326074 at 12 threads
detailed route                  30
post-route repair               91          five readings, then three diode repairs
touch-up stage                  1           nothing to mend
``signoff``                     stopped     slack failed, see below
=============================== =========== ===========================================

Global route read setup -0.470 ns and hold -0.418 ns after its repair
(-0.517 and -0.433 for the RTL of b326074), with no overflow, and the
detailed router ended with no violation. The repair read::

  ECO round 1: worst slack max -0.46, min -0.14
  ECO round 2: worst slack max -0.19, min -0.04
  ECO round 3: worst slack max -0.07, min -0.03
  ECO round 4: worst slack max 0.09, min -0.02
  ECO round 5: worst slack max 0.06, min -0.01

so it ended on its round limit with a hold miss of 0.01 ns, and after the
diode repairs it read +0.06 ns and -0.03 ns. The touch-up stage found no
antenna net and no slew or capacitance miss. Sign-off's slack check then
failed at fast in both modes::

  fail hold/func/fast_1p32V_m40C: -0.030878 ns (at least 0),
    u_core.u_queue_mgr.read_word[0]$_DFF_PN0_/Q to u_core.u_tx_ctrl_b.next_page_q[0]$_DFFE_PN0P_/D;
    4 of 21409 endpoints miss, by 0.06027 ns in all

Every other check that ended before the run was stopped passed, routing
aside. The run was stopped during its DRC, because its sign-off beside the
release run's took the machine's memory and the kernel ended the release
run's command (Closure run of 92fcd2e).

The hold repair of the post-route repair aims at 0.03 ns, yet each reroute
and the diodes took back up to 0.06 ns on these few paths. A hold repair in
the touch-up stage was tried on a copy of this run's final database at four
threads (0.05 ns margin, not committed). Its first pass inserted 104 hold
buffers and rerouted 222 nets, which brought back one antenna net, and its
second pass inserted two more, yet hold read -0.03 ns and then -0.04 ns
after the reroutes, while setup stayed at +0.05 ns. Which endpoints those were and why the
repair leaves them was not found, so the next run of this RTL must look at
those paths before it repairs. This run's databases stay in its
build folder, and a run on a clone of the same flow can start from them.
