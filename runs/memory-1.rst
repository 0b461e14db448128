memory-1: the memory of one sign-off run at each level
======================================================

The closing run of release 1.4 ran out of memory with nine sign-off runs side by side, some of them started by hand beside ``make signoff``, and every run in progress was killed. This run measures one whole sign-off run at each level, so that ``make signoff`` can limit how many share the machine.

Both runs were ``signoff run -j 4 signoff/NAME.toml --out DIR`` on the databases of ``signoff-7`` (commit ``775aaa1``), without ``--record`` or ``--release``. A sampler walked ``/proc`` every second and summed the resident memory (VmRSS) of the run's whole process tree. The top ran from 07:48 and the slice from 08:22, so they overlapped for the top's last 8 minutes, and other work loaded the machine (load about 20 on 15 cores), so the wall times are long.

=============  =======================  =========  ==================  =======================================  =============
Run            Verdict                  Wall time  Peak of the tree    Largest process at the peak              Where
=============  =======================  =========  ==================  =======================================  =============
``tcu_top``    SIGNOFF PASS, 30 passed  42.9 min   8.63 GiB, at 238 s  the sign-off command itself, 4.66 GiB    routing check
``tcu_slice``  SIGNOFF PASS, 29 passed  26.5 min   8.64 GiB, at 212 s  OpenROAD in the routing check, 4.32 GiB  routing check
=============  =======================  =========  ==================  =======================================  =============

Outside the routing check the tree holds 4 to 6 GiB, mostly the sign-off command's own process (about 4 GiB) and three or four DRC windows of about 0.4 GiB each. Both levels peak at the same figure, so one figure serves both. With a quarter more, rounded up, each run is given 11 GiB, and a machine of 47 GiB (MemTotal 49,487,516 kB) runs 47 / 11 = 4 at a time. Four runs at their peaks take 34.6 GiB. Every run peaks three to four minutes in, and the pairs start together, so all four can peak at once.

``make signoff`` now starts its ten runs through ``make signoff-runs`` with ``-j`` of ``SIGNOFF_SLOTS``, which is ``MEMORY_GIB / SIGNOFF_RUN_GIB`` and stops the run if it is not a positive integer. Each pair runs its slice and then its top, so the job count is the number of runs at a time. With a stand-in for the sign-off command on ``PATH`` that logs its start and end, the ten runs of ``make signoff-runs`` overlapped at most 4 at a time by default, 2 with ``MEMORY_GIB=24``, 1 with ``SIGNOFF_SLOTS=1`` and 5 with ``SIGNOFF_SLOTS=5``, each top after its own slice. ``MEMORY_GIB=8``, ``SIGNOFF_SLOTS=0``, ``SIGNOFF_SLOTS=abc`` and an empty ``MEMORY_GIB`` each stopped with a message.

Not run
-------

- A whole ``make signoff`` with the limit.
- The figure holds for ``-j 4``. A larger ``NUM_CORES`` runs more checks of one run at a time, and would need measuring again.
- Runs started by hand beside ``make signoff`` are not counted.
