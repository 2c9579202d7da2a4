Synth-11: the repaired RTL
==========================

Five repairs changed the function after route-19 (rows R20 to R24 of the
design review): the covariance range, the update schedule inside the guard,
an enable write in the strobe's cycle, a burst ended by an ignored strobe,
and two context switches in flight. `make synth` on the merged RTL gives the
figures below. Route-19's RTL was synthesized again on the same machine and
Yosys for the comparison, since its own synth-10 figures came from another
Yosys build.

=================  =================  ==============
unit               route-19's RTL     repaired RTL
=================  =================  ==============
cells              63,568             67,537
area (um2)         444,719            473,435
utilization        44.03%             46.87%
=================  =================  ==============

Most of the growth is in ``u_context`` (22-bit covariance entries, their
stored form, the reciprocal bookkeeping, two restore banks and the theta
and f banks) and ``u_timing_nco`` (the psi and rate queue). Utilization
stays below the 48% of the frozen outline.

The bench passes all eleven runs, coverage passes, and the mutants reach
26 of 30 and 19 of 20 (bars 26 and 14). The context-switch probe gives 23
cycles at worst, the reset simulation and the scan-window check pass, and
the dark-time check gives a worst error vector magnitude of 0.222 against
its limit of 0.3. Not run: placement, routing and sign-off of this RTL,
equivalence and gate-level simulation.

Survivors of the mutant draw: ``u_timing_nco.queued_rate[2]`` stuck at 0
(the queue of the timing accumulator, new in these repairs), a constant bit
of the carrier NCO's frequency saturation, two in the status handshake's
quiet counter, and the missing reset of ``u_timing_nco.due``.
