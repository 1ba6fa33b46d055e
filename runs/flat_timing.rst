Flat timing against the top's sign-off
======================================

Flat timing reads the top's final netlist with all four partition copies as netlists,
each with the SPEF that sign-off extracted, and times every mode at the slow and fast
corners. On top-r14 after its second ECO round, with lane_pair-r13, it missed setup on
paths that lie wholly inside the top, while the top's own sign-off passed them::

    flat_timing: slack check=setup wns=-0.0974 tns=-0.1541 violators=6
    flat_timing: slack check=hold wns=-0.0001 tns=-0.0001 violators=1
    Startpoint: u_regs.replay_timeout[0]$_DFFE_PN0P_
    Endpoint: u_tracker.timer[7]$_DFF_PN0_

The same path in the top's sign-off report reads +0.035 ns. Since neither end of it is
in a partition, the difference could not come from the partitions' clock loads alone.
Taken stage by stage, every cell delay on the path differed by a few picoseconds, in
both directions, on the clock paths as well as the data path.

Cause
-----

The flow and the sign-off command read the cell Liberty of the flow's platform folder,
which is revision 0.1.3 of the kit's library. Flat timing read the copy in the kit's
own reference folder, which is revision 0.1.4. The two differ in about 7,000 lines,
mostly in the pins' capacitance ranges and the footprints. The launch clock arrived
0.037 ns later and the capture clock 0.024 ns earlier with 0.1.4, and the data path was
longer by about 0.07 ns.

Fix
---

Flat timing now reads the cell Liberty from the flow's platform folder, as the flow and
sign-off do. The SRAM views are the same in both folders apart from their headers.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Revision 0.1.4 (ns)
     - Revision 0.1.3 (ns)
     - Top's sign-off (ns)
   * - func and mbist setup, slow
     - -0.097
     - +0.037
     - +0.035
   * - func, shift and mbist hold, fast
     - -0.0001
     - +0.041
     - +0.051
   * - shift setup, slow
     - +10.86
     - +10.92
     - n/a
   * - worst hold across a partition boundary, fast
     - +0.085
     - +0.138
     - n/a

Both columns were run on the sign-off outputs of top-r14 (second ECO round) and
lane_pair-r13. With 0.1.3, the remaining 2 ps on the worst setup path comes from the
partitions' real clock loads in place of their Liberty pins.

Not done
--------

The design was not timed against revision 0.1.4 beyond this comparison. A chip team
that signs off with 0.1.4 should expect the top's worst setup path to read about 0.1 ns
worse, which is more than the margin of top-r14.

On top-r17 and lane_pair-r15
----------------------------

``make flat-timing`` on the sign-off outputs of the second release attempt::

    mode   corner check    WNS (ns)     TNS (ns)   boundary  seconds  result
    func   slow  setup      0.1279       0.0000     0.3989       56  PASS
    func   fast  hold       0.0107       0.0000     0.1428       53  PASS
    shift  slow  setup      9.5878       0.0000     9.5878       52  PASS
    shift  fast  hold       0.0107       0.0000     0.1428       55  PASS
    mbist  slow  setup      0.1279       0.0000     0.3989       53  PASS
    mbist  fast  hold       0.0107       0.0000     0.1428       61  PASS

The partitions' port registers are clocked 0.23 ns after the top's at the slow corner on
average, from -0.07 ns (u_pair3) to +0.53 ns (u_pair1). The worst boundary hold is
+0.143 ns at the fast corner, into u_pair1.

On top-r18 and lane_pair-r16
----------------------------

The release run's ``make flat-timing`` failed at the fast corner of every mode on the
endpoint that sign-off fails, u_host.in_seq[8] to u_host.entry_seq[0][8]::

    mode   corner check    WNS (ns)     TNS (ns)   boundary  seconds  result
    func   slow  setup      0.1540       0.0000     0.3798       63  PASS
    func   fast  hold      -0.0013      -0.0013     0.1545       69  FAIL (negative slack)
    shift  slow  setup      9.3934       0.0000     9.3934       63  PASS
    shift  fast  hold      -0.0013      -0.0013     0.1545       64  FAIL (negative slack)
    mbist  slow  setup      0.1540       0.0000     0.3798       62  PASS
    mbist  fast  hold      -0.0013      -0.0013     0.1545       65  FAIL (negative slack)

Flat timing and sign-off agree on that endpoint to the printed precision at the fast
corner (-0.001256 ns in sign-off). Hold across the partition boundaries passes with
+0.155 ns.
Flat timing was not run on trial top-e8.

Hold at the slow corner
-----------------------

Each slow session now judges hold as well as setup, since the specification binds hold
at the slow corner too. On the sign-off outputs of release 1.0 (top-r21 and
lane_pair-r19), ``scripts/flat_timing.sh`` gave::

    mode   corner check    WNS (ns)     TNS (ns)   boundary  seconds  result
    func   slow  setup      0.1123       0.0000     0.3522       94  PASS
    func   slow  hold       0.0139       0.0000     0.4612       94  PASS
    func   fast  hold       0.0089       0.0000     0.1267       93  PASS
    shift  slow  setup      9.4085       0.0000     9.4085       94  PASS
    shift  slow  hold       0.0139       0.0000     0.4612       94  PASS
    shift  fast  hold       0.0089       0.0000     0.1266       88  PASS
    mbist  slow  setup      0.1123       0.0000     0.3522       92  PASS
    mbist  slow  hold       0.0139       0.0000     0.4612       92  PASS
    mbist  fast  hold       0.0089       0.0000     0.1267       95  PASS

The new case in tests/cases/flat_timing_cases.sh adds 1 ns of hold uncertainty on
lane_clk, and the slow corner's hold row then fails (func, -0.936 ns) beside the fast
one's.
