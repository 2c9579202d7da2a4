Mutants
=======

``signoff run signoff/ptrk.toml --only mutants`` on the pipelined RTL
(commit "RTL: deeper pipelines"), with the bench of commit "Testbench: beams
in every enable word":

::

  all: 90%, 27 of 30 caught (1 other proved equivalent, 1 set aside)
  control: 90%, 18 of 20 caught (5 set aside)

The same checks on the RTL of commit "RTL: register the input word and the
restored state beside the accumulators" (run signoff-rtl-1, ``--only
lock,design,bench,coverage,mutants,size,goals``) gave the same figures and the
same five survivors, with line coverage at 97.6% and branch coverage at 96.1%.
On commit "RTL: sixth rotator stage", a clean-clone run of ``make test``
caught 28 of 30 (93%; 2 others proved equivalent, among them the unreset
``u_state4.read1_pending``) and 18 of 20 control mutants (90%), with the
other four survivors of the table below.

On the frozen RTL (commit "RTL: expiry scan's next beam registered, off the
smp_valid path"), a clean-clone run of ``make test`` caught 27 of 30 (90%; 1
other proved equivalent, 1 set aside) and 18 of 20 control mutants (90%),
with line coverage at 97.4% and branch coverage at 96.0%. Its survivors are
four of the table below and one new one in the carrier accumulator.

On the RTL of synth-9 (the six area changes after the freeze,
``synthesis.rst``), ``signoff run signoff/ptrk.toml --only coverage,mutants``
caught 26 of 30 (86.7%) and 19 of 20 control mutants (95%), with line
coverage at 97.4% and branch coverage at 96.3%. One survivor was new: bit 6
of the Q channel's last tap inverted in the difference ``d5`` of
``u_farrow.u_channel_q``. Only the last tap position reads ``d5``, and that
position serves a symbol less than r past a word boundary, whose mu is at
most about 16, so the tap reaches the output only through the rounding of t1.
The ppm case now gives the four Q taps under each such symbol one level, so
c1 is zero and the inverted bit moves the symbol by one. With that case the
ppm run catches it, and ``--only lock,design,bench,coverage,mutants`` gave 27
of 30 (90%; 1 other proved equivalent, 1 set aside) and 19 of 20 control
mutants (95%, 5 set aside), with the same coverage and the four survivors of
the table below.

On the RTL of synth-10 (nine more area changes, ``synthesis.rst``),
``signoff run signoff/ptrk.toml --only lock,design,bench,coverage,mutants``
caught 27 of 30 (90%; 1 other proved equivalent, 1 set aside) and 19 of 20
control mutants (95%, 5 set aside), with line coverage at 97.4% and branch
coverage at 96.3%. The survivors are those of synth-9.

On the RTL of route-19 (the expiry scan on port 0), ``signoff run
signoff/ptrk.toml --only lock,design,bench,coverage,mutants`` caught 27 of 30
(90%; 1 set aside) and 19 of 20 control mutants (95%, 3 set aside), with line
coverage at 97.4% and branch coverage at 96.3%. The draw changed with the
RTL. Its survivors are four of the table below: the carrier accumulator's
saturation bound, the status side's quiet count, ``u_timing_nco.due`` and the
configuration side's idle check. ``u_state4.read1_pending`` no longer exists,
since the wrappers have no port-1 logic.

On the repaired RTL of synth-11 (two context switches in flight and the
other repairs of rows R20 to R24), the same command caught 26 of 30 and 19
of 20 control mutants. The new survivor was ``u_timing_nco.queued_rate[2]``
stuck at 0, in the second entry that holds a switch's restored psi and rate
while the switch before it is still loading. Every restore that passed
through that entry in case switch_short had bit 2 of its rate clear, so the
mutant changed no symbol. Case switch_queue in run switch queues a restore
of beam 24, whose rate is 370,900 after a first burst of 1,201 words, behind
a one-word burst of beam 25, runs it for 2,000 words, and restores the
written-back rate after 600,000 words of dark time. With the mutation made
by hand the run fails at symbol 1,415 of the queued burst. The command then
caught 27 of 30 (90%) and 19 of 20 control mutants (95%). The survivors are
the carrier accumulator's saturation bound, two in the status side's quiet
count and ``u_timing_nco.due``.

The first draw, before those bench changes, caught 25 of 30 and failed the
bar of 85%. Two survivors then had an effect at the ports and now fail a run.
A beam-enable word whose set bit was stuck (``u_context.u_beams``, word 5)
went unseen because every case used beams of a few enable words. Each run now
renumbers its beams so that every enable word holds a beam that is restored
from memory. A parameter write that never reached the core
(``u_core_regs``, ``config_index == k`` stuck at 0) went unseen because the
cases wrote five parameters with their reset values. The switch run now
replays its case once for each of them with another value and fails if no
symbol changes. That shows that the value reaches the core, not that its
effect is exact, since no case has model outputs for those values.

Survivors
---------

================================================  ==============================================
mutant                                            why no run fails
================================================  ==============================================
``u_timing_nco.due`` never reset                  Every strobe clears it one cycle after it is
                                                  registered, before any word or correction
                                                  reads it.
``u_state4.read1_pending`` never reset            Only the expiry scan reads the captured word,
                                                  and after a reset the scan reads again before
                                                  it uses one.
``ptrk_cdc_source`` quiet count, bit 2 inverted   The first status transfer after a core reset
(status side)                                     starts four cycles earlier. The interface
                                                  fixes no such timing, so no test may expect it.
``ptrk_cdc_source`` idle check stuck at 1         The source's pending state is never entered,
(configuration side)                              because a load is taken only in the idle state
                                                  with its quiet time complete. That state is
                                                  unreachable logic.
carrier accumulator's saturation bound one        Equivalent, but the proof did not finish
lower (``freq_sum > 524286``)                     within the tool's minute. At a sum of exactly
                                                  524,287 the saturated and the unsaturated next
                                                  phase are the same value.
carrier reciprocal reloads its divisor on every   The loops now share one divider. Made by hand
cycle                                             there, the reload puts the timing sum into
                                                  every divide and fails case prediction at
                                                  symbol 1. Made to follow the carrier sum only
                                                  while that sum is divided, it survives every
                                                  run. A sum change makes the divide run again,
                                                  so a gain step reads the wrong inverse only if
                                                  the sum changes twice within 34 cycles before
                                                  it, which takes two CARRIER_R writes.
================================================  ==============================================

The unreachable pending state of the configuration source is a fault of the
RTL against the rule that every cell serves the function. It changes no
output, and it is still in the RTL of route-23.
