make-signoff-r5: cut off during the column's sign-off run
=========================================================

``make signoff`` ran on a fresh clone of commit ae09659, with an empty build folder, from 00:04 UTC on a machine of
15 cores (tile 4 threads, column 6). The machine was shut down at about 02:40 UTC, while the column's sign-off run
was in progress, and its build folder went with it. The run has no result file. What had ended by then, as its step
lines read at the time:

- ``tile-build``: pass.
- ``signoff-tile``: pass, ``SIGNOFF PASS tile: 29 passed``.
- ``column-build``: pass.
- ``handoff``: pass, with a manifest of 23 files naming the run and commit ae09659.
- ``handoff-check``: pass, ``CHECK PASS handoff``.
- ``signoff-column``: not ended.
- The project's own checks: not run.

A release run of the sign-off command at the tile (``signoff run signoff/tile.toml --release``) on this build gave
``SIGNOFF PASS tile: 29 passed``. The column's release run had not ended.

The column's routing and drc groups, which failed in make-signoff-r4 on the lost patches, were not judged here.
make-signoff-r6 runs the same scripts again from a clean checkout; the figures of this run's builds that were read
before the shutdown are replaced there by that run's.
