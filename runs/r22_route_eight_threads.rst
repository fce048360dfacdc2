r22: the leaf split's detailed route at eight threads, and trial t2
====================================================================

``make signoff`` of commit 017060c in the clone and build folder of runs
r20 and r21 under ``/var/cache``, started at 18:09. The router's thread
count of the head (eight, against fourteen in r21) changed the route
stage's hash, so global routing ran again from r21's clock tree (same
result: no overflow, setup +46.7 ps after repair with the 45 ps margin,
175 hold buffers), and detailed routing started from it at 18:37.

Detailed route
--------------

::

  iteration   violations   elapsed      cpu         r21 (14 threads)
  0           26,910       66.2 min      8 h 38     26,910, 37.8 min
  1            5,099       92.6 min     12 h 08      5,099, 50.9 min
  2            4,577 at 40%, 32.8 min into the pass, when the run was stopped

  Viol/Layer (iteration 1) M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
  CutSpcTbl                 0     0     0     0   109     0    97     0    12     0     2     0
  EOL                       0   235     0    66     0    52     0     7     0     3     0     1
  Metal Spacing             6    91     0   296     0   176     0    84     0  1265     0     1
  Recheck                  12   239     0   217     0    39     0     2     0     0     0     0
  Short                     0   151     5    88     0    67     1    10     0    63     0     1
  eolKeepOut                0  1161     0   245     0   234     0    48     0     8     0     5

The violation counts after iterations 0 and 1 are exactly those of r21,
so at these passes the router's result did not depend on its thread
count, and fourteen threads were 1.8 times faster on iteration 1, the
heaviest pass (12 hours of processor time). Iteration 0 of this run ran
beside trial t2 (six threads) for its first 70%, which slowed it from
the 36.3 minutes of run r20 to 66.2; r21's 37.8 minutes at fourteen
threads is therefore no evidence that more threads do not help. After
iteration 1, a quarter of the violations are M6 spacing, which r19 placed
beside the supply stacks' pads.

At 21:54, with iteration 2 at 40%, the run was stopped: on r18's pace it
would not have finished routing before the session's landing, and a
stopped router keeps nothing. The cores went to a detailed route of trial
t2 at fourteen threads. No ECO and no sign-off ran.

Trial t2: fewer rail stacks and a shorter scan order
----------------------------------------------------

A clone of 017060c at six threads, synthesis to global route, with two
changes that are not on the head:

- ``pdn_post.tcl`` removes the rail stacks under every other M9 strap of
  each net, keeping on every rail segment the stacks under the
  even-numbered straps (10.8 um apart) and the stack nearest to each end
  of the segment. VDD keeps 3,460 of 5,298 rail stacks and VSS 3,872 of
  5,715 (26,098 vias removed). The stacks into the register files are
  unchanged.
- ``scan_stitch.tcl`` runs each clock group of a chain from south to north
  or back, whichever end is nearer to where the chain left the group
  before it, in place of always from south to north. The long hops of the
  chains were jumps from the top of one group to the bottom of the next.

::

  scan chains, on t2's placement     total length   hops over 30 um   longest
  order of the head                  53,495 um      281               96.1 um
  order of t2                        42,082 um       80               80.6 um

  global route (first pass)          r22            t2
  M6 resource reduction              31.33%         31.33%
  overflow                           0              0
  wirelength                         554,803 um     543,384 um
  M7 usage                           11.16%         9.46%

The global router reports the same derated M6 with 35% fewer stacks: its
31.3% is the platform's layer adjustment of 0.25 and the macros'
blockages, so it does not see the pads, and the run r20 record is
corrected. The effect on detailed routing, the one that matters, can only
be judged by a detailed route of t2. The clock tree of t2 left a hold
miss of 10.2 ps at ``u_merge.issued`` after its repair (RSZ-0064), where
r21's tree met hold; the 175 or so buffers of the global route's repair
were not reached. Hold buffers are not fewer with the new scan order
(4,141 named hold cells against 3,890 after the tree): the buffers come
from the skew between clone branches, not from the hops.

The trial was stopped before the global route's repair, since the
router of r22 ran 1.8 times slower beside it. The static drop of the
sparser grid was not measured. By hand, at 2 uA/um² of logic, a rail
fed every 10.8 um drops about 0.4 mV along the rail and 1.1 mV in its
stack, against 0.1 and 0.5 mV at 5.4 um; r18's sign-off read 11.8 mV
(1.69%) at its worst point, beside a register file, where the rail
stacks carry little of the current. A trial script of the drop (the
same solver, an area-proportional load) read drops of tens of percent on
r18's final database, where the sign-off read 1.69%, so its figures were
not used.

Detailed route of t2, at fourteen threads as in r21:

::

  iteration   t2                    r21
  0           26,240, 41.2 min      26,910, 37.8 min
  1            4,683, 56.4 min       5,099, 50.9 min
  M6 spacing after iteration 1: t2 1,222, r22 1,265

The sparser grid with the new scan order left 8% fewer violations after
the second pass, and the M6 spacing violations, which r19 placed beside
the pads, hardly changed. So the pads are not the main cause of the slow
convergence, and the grid change is not adopted on this evidence. The
scan order, for its shorter chains, is a candidate for the next full run;
its scan shift simulation has not been run. The trial was stopped after
iteration 1 at the session's end. Neither change is on the head; their
description above is complete enough to redo them.
