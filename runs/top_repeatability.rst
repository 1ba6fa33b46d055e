Top repeatability
=================

Release 1.0 (commit 5152a22) passed sign-off at both levels, but a second clean build
of the same sources failed at the top (hold -0.024 ns at the slow corner, and a record
count that differed). The partition repeated exactly in every build, with byte-identical
views. The top's databases parted after the clock tree stage, always at 12 threads, and
every stage after it differed.

Cause
-----

The tree step's hook (post_cts.tcl) collects the port registers, sorts them, and puts one
clock buffer ahead of each group of early ones. The sort was ``lsort -unique`` on the
Tcl handles of the instances. A handle's text holds the object's address, so the order
followed the process's memory layout, which moves with the clone's path and the
environment. The buffers came out in another order with other names, and detailed
placement legalized them differently.

The first detailed placement of the stage (before the hook) was identical in every run
below (legalized HPWL 1,678,109.2 um). The second one, after the hook, was not:

.. list-table::
   :header-rows: 1

   * - Run of the tree stage on one 3_place.odb (top-r21's)
     - Flow
     - Legalized HPWL after the hook (um)
   * - release 1.0 build top-r21, clone /work/release6
     - 5152a22
     - 1,680,418.4
   * - build top-r20, /work/main
     - 5152a22
     - 1,680,434.4
   * - three runs side by side, /work/main
     - 944616b
     - 1,680,376.4 (three equal databases)
   * - one run, a clone at a longer path
     - 944616b
     - 1,680,417.0
   * - three runs, clones at three paths
     - d0c4c94
     - 1,680,401.1 (three equal databases)

Fix
---

Commit d0c4c94 sorts the port registers by instance name. Every other sort in the flow's
scripts is on names or numbers, and no dict or array is keyed by a handle. The three
clones at different paths then wrote one 4_1_cts.odb (md5 641ddee8b006be49).

What was not shown here
-----------------------

These runs cover the tree stage alone. Whether every later stage repeats (hold repair,
global and detailed route, ECO, fill) is shown only by two whole builds at one commit,
compared with scripts/release_manifest.py. That comparison belongs to release 1.0.1 and
is recorded in the release record.
