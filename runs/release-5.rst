release-5: release run of release 1.3, stopped by memory
========================================================

Release-5 is ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=6`` in a
clean clone with an empty home. The clone was made at 8fd5983, which holds
every input of the layout of release 1.3, and ``make kit synth layout``
rebuilt the layout there in 16 minutes with the default thread counts. The
DEF came out byte for byte the one of the working checkout (SHA-256
5cf2c20992639054...), and so did the synthesized netlist. The sign-off step
started there, and the clone was then brought to 2e97faa, which adds only
the figures that signoff-11 recorded in ``runs/signoff.csv`` and its record,
before the ``record`` check could read them.

The sign-off step, ``signoff run signoff/tce.toml -j 6 --release``, was
started while the last timing checks of signoff-11 still ran in the working
checkout. The mutant check's compiler was then killed by the kernel for
memory (``Out of memory: Killed process ... (cc1plus) ... anon-rss:14122476kB``)
and the check ended with::

  ERROR mutants      0 of 1 items passed, 1758 s
          error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

Lock, rebuilt, size, structure, placement, design, crossings, equiv, bench,
coverage, lvs, rtl, power, grid, parasitics, electrical, slack, corners,
macros, ir, routing, gatesim and drc passed. The run was stopped during its
timing audit, since an error leaves no release verdict. It is repeated as
release-6 with nothing else on the machine, as signoff-11 ran.
