022 Release 1.1 signed off again under release 1.2's lock (stopped)
====================================================================

Release 1.1's configuration had not been signed off in full under the lock of release
1.2: its run of run 021 passed nine checks and was stopped by the kernel's out-of-memory
killer. ``make signoff_release_1_1 SIGNOFF_ARGS=--record`` was started again on the build
of run 021 at commit f129bfa, with the command's default number of cores.

The run passed lock, design, bench, structure and placement and was again stopped by the
out-of-memory killer, 26 minutes in::

    Out of memory: Killed process 16127 (python3) total-vm:13185268kB, anon-rss:8428568kB

The sign-off's own process held 8 to 21 GB, and its timing, rtl and drc steps ran beside
it in parallel, up to eight timers of 2 to 3 GB and a Yosys of 8 GB. Beside it ran the
first spare-cell insertion (1.5 GB), the spare plan (about 1 GB) and a sign-off run of
release 1.3's frozen check, which reads two final DEFs. The stopped run left its timers
running, which were ended by hand; ``runs/signoff.csv`` was not written.

Since then every whole sign-off runs with ``-j 8`` (``SIGNOFF_ARGS="--record -j 8"``),
which held the sign-off at about 30 GB with room for small runs beside it. Releases 1.0
and 1.1 are still not signed off again in full under the lock of release 1.2; their final
DEFs rebuild byte for byte (run 021) and their own checks pass.
