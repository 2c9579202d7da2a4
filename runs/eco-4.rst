eco-4: ECO 1 with buffered acquisition values and five routing passes
=====================================================================

Run eco-4 ran ``flow/eco.tcl`` with ``flow/eco1.tcl`` on release-2's base
database (route-10 again) at six threads, outside make, to judge two changes
to ECO 1 before a release run:

- each acquisition value that the covariance reset takes from
  ``u_core_regs`` now passes through a buffer placed beside its register,
  like the other far registers that ECO 1 reads, instead of driving the
  multiplexer in channel A straight from the register;
- the incremental detailed route runs five passes (``-droute_end_iter 4``)
  in place of three.

The run took 42 minutes while release-2 shared the machine. It added 171
cells (143 before, the other 28 being the new buffers) and moved none::

  eco: 171 cells added, 0 cells moved, 356 nets rerouted, 13846 fillers replaced

Results
-------

==========================================  ===============  ===============
figure (the ECO script's own reports)       release-2 eco1   eco-4
==========================================  ===============  ===============
router violations, pass by pass             22,840 / 19,978  23,615 / 20,435
                                            / 19,593         / 20,219 /
                                                             17,579 / 16,252
pins over the slew limit on changed nets    119              54
pins over the capacitance limit, same       26               8
worst slew, ss (ns)                         13.75            5.33
worst setup on changed paths, ss (ns)       -3.24            -2.48
==========================================  ===============  ===============

The fourth and fifth passes take the router's count from 20,219 to 16,252,
still more than twice the base's 7,533. The rip-up still reaches base nets
near the base's own markers.

The worst slew is still on the timing loop's ``p11`` entry
(``eco1_timing_p11_12/A1``). Its buffer is now beside the register, but the
net from the ``buf_4`` to the multiplexer carries 850 fF in the extraction
(``*D_NET *63990 0.849922``), since the router took it round the congestion
of channel A by the west and north edges of the die. A larger buffer cannot
remove that detour, and it goes with the global route's overflow.

Not checked
-----------

Eco-4 ran only the ECO script and its own reports. The sign-off command did
not judge its database, and ECO 2 was not run on it. Both changes are in
release-3, which judges them in a whole run.
