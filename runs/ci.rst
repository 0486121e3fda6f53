CI time
=======

CI runs ``make ci`` (``.ci/run``): the function checks of both levels, the partition flow through
global placement, ``signoff --early`` on both levels and the floorplan rules, as five parts side by
side. Each part prints the seconds from CI's start at its end (``ci: PART ended N s after the
start``). Both runs below were clean clones of main on this machine, with ``HOME`` empty and
``THREADS=8``, while other runs of the project used the machine too (noted), so they are upper
bounds.

=========  ==========  ============================================================================
commit     total       parts (seconds from the start) and load beside
=========  ==========  ============================================================================
8f04aa5    30 min 29 s early top 621, top function 890, floorplan 958, early partition 1,216,
                       partition function 1,829; beside the top's whole sign-off at 3 jobs
caa0d6f    19 min 41 s partition function 364, early top 644, top function 884, floorplan 896,
                       early partition 1,181; beside the top's whole sign-off at 3 jobs and the
                       partition's flow (p9) at 8 threads
5a36804    16 min 50 s partition function 396, early top 481, floorplan 869, top function 928,
                       early partition 1,005; at ``nice -n 10`` beside the top's detailed route
                       (t15) at 10 threads, on a new machine
cf757b7    10 min 29 s partition function 202, early top 254, floorplan 433, early partition 557,
                       top function 626; at ``nice -n 10`` beside the partition's route (p14) at 8
                       threads and a sign-off timing audit of t15
8ffae5c    15 min 30 s partition function 387, early top 454, floorplan 741, early partition 866,
                       top function 928; at ``nice -n 10`` beside the top's placement (t16) at 10
                       threads, the partition's flow (p17) at 8 threads and the partition's whole
                       sign-off run at 5 jobs
e8fc754    10 min 43 s partition function 183, early top 221, floorplan 395, early partition 504,
                       top function 641; at ``nice -n 10`` beside the top's detailed route (t16) at 10
                       threads
a7b47a5    15 min 17 s partition function 300, early top 387, floorplan 752, top function 910,
                       early partition 914; at ``nice -n 10`` beside the top's ECO route (t16f) at 8
                       threads and the hand-off views of t16e at 2
9a7b3fa    10 min 42 s partition function 171, early top 209, floorplan 388, early partition 502,
                       top function 640; at ``nice -n 10`` beside the top's whole sign-off run (t16g)
                       at 12 jobs in its SDC audits
6bd2ab9    12 min 52 s partition function 253, early top 332, floorplan 594, early partition 735,
                       top function 769; at ``nice -n 10`` beside the top's ECO route (t17) at 12
                       threads
=========  ==========  ============================================================================

The partition's function checks were the longest part at 8f04aa5: its bench compiled for 19
minutes there, and its mutant build for 10 more. Verilator copies a task's body into every call
site of a process, so the bench's main process, with about 450 register accesses inside status and
counter checks, became one C++ function of 6 MB. At caa0d6f the register access, the quiescence
wait and the counter check each run in a process of their own, which the callers start by an event,
and each run of the bench is a process of its own: the largest function is 0.3 MB and the bench
compiles in 40 s at 4 jobs. Its runs pass as before; the register accesses' random idle values
now come at other points of the simulator's one random stream, so the bench's figures moved
(loaded release rate 417 to 450, workload 384 to 362 cells per 1,000 cycles) and were recorded
again (``signoff run --only bench --record``).

The last clean-clone CI before these runs took 1,632 s (stop 8, commit a2a81ec).
