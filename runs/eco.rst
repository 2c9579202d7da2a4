Late changes
============

ECO 1 and ECO 2 were written as patches on a copy of the frozen RTL, bench
and cases (``make eco-rtl``), with their test changes in the same patches.
Nothing below comes from a routed database. The gate-level changes on
route-5's database, their equivalence to the patched RTL and the whole
sign-off runs of both variants are recorded in ``eco-1.rst``,
``eco-2.rst`` and ``eco-3.rst``.

Bench, coverage and mutants
---------------------------

On the current RTL (commit b3da7b7, with the five repairs), ``signoff run
signoff/ptrk.toml -D variant=VARIANT --only lock,design,bench,coverage,mutants
-j 2`` gave (``eco-7/signoff-function.txt``):

========  ======  ====================  ===============  ===============
variant   bench   bench                 lines, branches  mutants (all,
          items                                          control)
========  ======  ====================  ===============  ===============
eco1      16      pass, 1.0 symbol per  97.6%, 96.4%     90%, 95%
                  cycle
eco12     16      pass, 1.0 symbol per  98.3%, 97.1%     90%, 95%
                  cycle
========  ======  ====================  ===============  ===============

Both variants leave the same four survivors: the carrier accumulator's
saturation bound, the status side's quiet count, ``u_timing_nco.due`` never
reset and the configuration side's idle check, all explained in
``mutants.rst``.

For the frozen RTL:

Each variant was judged by ``signoff run signoff/ptrk.toml -D variant=VARIANT
--only lock,design,bench,coverage,mutants -j 3``, and base by the same command
with ``--only lock,design,bench`` after the sign-off configuration was split.
The lock check found no lock folder and was not applicable.

========  ======  ====================  ===============  ===============  ====================
variant   runs    bench                 lines, branches  mutants (all,    run time of the
                                                         control)         bench runs
========  ======  ====================  ===============  ===============  ====================
base      11      pass, 1.0 symbol per  not run          not run          --
                  cycle
eco1      12      pass, 1.0 symbol per  97.4%, 96.0%     90%, 90%         8.7 s
                  cycle
eco12     12      pass, 1.0 symbol per  98.1%, 96.8%     90%, 90%         8.9 s
                  cycle
========  ======  ====================  ===============  ===============  ====================

Both variants leave the five survivors that ``mutants.rst`` explains for the
frozen RTL, and no other. None of the fifty mutants of either draw fell in
the lines that the patches add, so the patches' own tests were also run
against designs that lack the change:

* ``make eco-dark-base`` runs the ECO 1 bench on the frozen RTL with the base
  expectations of case dark and passes (5,200 symbols compared). With the
  ECO 1 expectations, ``make eco-dark-base-fault`` fails as required::

    BENCH FAIL: case dark: symbol 2400 is flags 47 sym c3409d, expected flags 47 sym c3409c

  Symbol 2400 is the first of the burst after 2^20 + 1 dark words. The
  burst after exactly 2^20 words matches the base expectations, so the base
  design propagates at both lengths.
* In the model, a comparison of ``>=`` in place of ``>`` changes case dark
  from symbol 1,200 on, the first of the burst after exactly 2^20 words.
* ``make eco-late-fault`` runs the eco12 bench's flag checks on the eco1 RTL,
  which has no flag, and fails on the first read that expects the flag set.

The cycle in which an event reaches the fabric is not visible at the
ports, so the meeting of an event and a clear is tested statistically. While
twelve events arrive, the bench alternates a clearing write and a read of
CONTEXT_LATE, three cycles apart. A read can see the flag only when its event
arrived in the cycle of the clear just before it, and 6 of the 12 events did
so on eco12. With the clear given priority in a copy of the eco12 RTL, the
same run fails::

  BENCH FAIL: late: no event that met a clear in the same cycle was read back

Synthesis
---------

``make synth`` and ``make eco-synth VARIANT=eco1`` and ``eco12`` ran the
synthesis script of base on each copy. The base netlist reproduces synth-8
exactly (70,624 cells, 483,086 um2).

========  ==========  ===========  ============  ========================
variant   cells       area (um2)   flip-flops    flip-flops added
========  ==========  ===========  ============  ========================
base      70,624      483,086      7,895
eco1      70,761      484,908      7,895         none
eco12     70,720      484,007      7,898         ``u_cdc_status.late_pending``,
                                                 ``u_cdc_status.u_source.hold[80]``,
                                                 ``u_cdc_status.context_late``
========  ==========  ===========  ============  ========================

Every register of base keeps its name in both variants. A whole synthesis
maps the design afresh, so its differences are no measure of an ECO's size:
``u_context`` grew by 41 cells and 531 um2 in eco1 and by 1,562 um2 in eco12,
whose ``ptrk_context`` is the same as eco1's. Counted from the patch, ECO 1
is 84 two-input selections at the covariance registers' inputs (28 of them
to zero), a comparison of 30 elapsed-time bits, a decode of the switch
cycle and three OR terms, about 105 cells. ECO 2 is about a dozen cells
besides its three flip-flops.

Names in the synthesized netlist
--------------------------------

The gate-level change is written on the netlist, where Yosys names some of
the RTL's registers after the wire they drive or merges them into a register
that always holds the same value. These are the names, in base, eco1 and
eco12 alike, of the registers that the patches read or change:

============================================= ===============================================
RTL                                           netlist
============================================= ===============================================
``elapsed``, ``switch_cycle``, ``hold_acq``   ``u_context.elapsed[30:0]_reg``,
                                              ``u_context.switch_cycle[6:0]_reg``,
                                              ``u_context.hold_acq_reg``
``switch_accept``                             merged into ``u_context.burst_live_reg``
``strobe_valid``                              ``u_input.strobe_valid_reg``
``carrier_p11`` to ``timing_p22``             ``u_context.captured_word[155:72]_reg``, in the
                                              order of the state word (85:72 carrier P11 to
                                              155:142 timing T22)
``g_jobs[0].cov_pending``                     ``u_context.g_jobs[0].cov_pending_reg``
``config_*_acq``                              ``u_core_regs.config_*_acq[13:0]_reg``
``occupied``, ``ready``, ``refined_seen``,    ``u_burst_buf.NAME[1:0]_reg``,
``residual_known``, ``fill0[9]``,             ``u_burst_buf.fill0[9]_reg``,
``fill1[9]``, ``live``                        ``u_burst_buf.fill1[9]_reg``,
                                              ``u_burst_buf.live_reg``
``data_word[0]``, ``[1]``, ``[5]``            merged into ``u_regfile.data_index[0]``,
                                              ``[1]`` and ``[4]``
============================================= ===============================================
