=============================================
Power ratio: what clock gating could reach
=============================================

Release 1.1 gives a virus to tracking ratio of 1.103 in standard-cell power,
against at least 1.3. Clock power is most of both workloads, so finer clock
gating of the lane registers was the remaining design change in view. This
record estimates the best ratio that any clock gating of the design could give
with the two workloads as defined. It is 1.161, so no gating reaches 1.3.

Method
======

``flow/power_gating.py`` (``make power-gating``) reads the same files as
``make power`` of run Z (commit 28d6ea6): each workload's SAIF from the
gate-level simulation of the final netlist, the instance power report and the
group report. For every flip-flop it takes the number of rising clock edges
at its clock pin and the number of changes of its output in the window. Two
figures are then formed for each workload.

* Ideal clock gating. Each flip-flop keeps its internal power only in the
  share of its clock edges in which its output changes, and the clock group
  (tree buffers and clock gates) draws nothing. A real gate saves less, since
  its own cell and the tree up to it still switch, and the flip-flop still
  draws some internal power from a changing D input.
* Data switching only. Combinational power plus the switching and leakage
  power of the flip-flops, with no clock or flip-flop internal power at all.

Both figures remove power that the two workloads share, so each can only
raise the ratio above what a real design would give.

Figures
=======

Run Z, typical corner, gate-level activity over each workload's 150 us
window, extracted parasitics (``build/flow/power/gating.txt``)::

  mW                               virus  tracking   ratio
  standard cells                  39.655    35.949   1.103
  flip-flop internal              16.260    14.409
    in cycles with a change        3.269     2.503
  clock group                     16.819    15.566
  ideal clock gating               9.845     8.477   1.161
  data switching only              6.574     5.972   1.101
  flip-flops 8959, output changes in 13.7% (virus) and 12.2% (tracking) of their clock edges

The 8,959 flip-flops change their output in about one clock edge in eight in
either workload. The data that drives the logic differs little between the
two runs. The tracking run's noise-like samples already toggle about half the
bits of the broadcast word, and both runs keep every lane's NCOs, code
generators and accumulators busy in the same cycles.

Result
======

The ratio stays under 1.3 with any clock gating, as long as the tracking run
keeps all 32 channels busy on noise-like samples and the virus stays within
its definition. Finer gating of the lane registers would add RTL after the
freeze and change every placement and clock tree for at most 0.06 of ratio, so
it was not done. The target stands in ``signoff/pending`` with the figure of
release 1.1 and this bound. Meeting it needs a change to the workload
definition or to the target, which is outside the design.

Not done
========

* No RTL or flow was changed, and no new flow run was made.
* The estimate takes the instance powers of run Z as they are. It counts no
  glitch power, since the simulation has no delays, and only the typical
  corner was read.
