eco-7: the ECO scripts on the repaired RTL, netlist only
========================================================

The five repairs after route-19 changed the registers that both ECO scripts
read and write, so the scripts that ran in eco-6 no longer matched their
patched RTL:

- The covariance entries 11 and 12 are 22-bit registers
  (``u_context.carrier_p11`` and the like) and no longer bits 72 to 155 of
  the captured word. Only the 14-bit entries 22 are still named after the
  captured word, bits 100 to 113 and 142 to 155.
- The elapsed time of a switch now sits in one of two restore banks
  (``u_context.bank_elapsed``, 62 bits), chosen by ``restore_bank``.
- ``restore_load`` is a register of its own (``in_flight[3]``, named
  ``u_context.restore_load_reg`` by synthesis), not a decode of the switch
  cycle, so a restore of the other switch in flight can fall in the cycle
  of the dark-time reset.
- A burst buffer also counts as ended when ``burst_end`` pulses, which ECO
  2's copy of ``ready_now`` must include.

``flow/eco1.tcl`` now decodes the dark time of each bank beside its
registers and picks the result with a mux on ``restore_bank``, clears the
upper eight bits of the wide entries and loads the acquisition values into
their low fourteen, and takes the fields' select from a second trunk that
``restore_load`` blocks, since the patched RTL gives the restore priority.
The clock-gate enables and the covariance job register keep the first
trunk. ``flow/eco2.tcl`` forms each buffer's ``ready_now`` with an
``o41a`` that adds ``burst_end``.

Run
---

Only the netlist edits were run, on route-21's global placement
(``3_3_place_gp.odb`` with its scan chains), by a harness that sources the
first part of ``flow/eco.tcl``, the change script, and writes the database
without legalizing or routing. ``signoff run signoff/ptrk.toml -D
variant=eco1 --only equiv`` (and ``eco12``) then judged the edited
netlists against the synthesis of the patched RTL (``make eco-synth``).

The first version of ``flow/eco1.tcl`` gave the dark-time reset priority
over the restore::

  FAIL  equiv        5 of 6 items passed, 85 s
          fail registers: 116 of 7472 registers' next states differ from the synthesised netlist: u_context.captured_word[100]_reg, ...

These are the 116 covariance bits. With the restore blocking the fields'
select, both variants pass::

  PASS  equiv        6 of 6 items passed, 34 s      (eco1)
  PASS  equiv        6 of 6 items passed, 38 s      (eco12)

ECO 1 adds 197 cells to the netlist and ECO 2 26, against 162 and 26 on
route-19. Of ECO 1's cells, 116 select the covariance bits (32 more than
for 14-bit entries), 30 decode the dark time and the switch cycle (the
second bank's decode and the mux 14 of them), 38 are taps beside far
registers, and 13 drive the two trunks, the fields' selects, the
clock-gate enables and the job register.
``--only gatesim`` on the ECO 1 netlist passed all 24 items (the twelve
bench runs on the synthesized and the final netlist, 773 s).

``--only rtl`` on the same netlist fails::

  FAIL  rtl          5 of 6 items passed, 431 s
          fail registers: 697 of 7668 registers' next states differ from the RTL: u_context.bank_elapsed[0], ...
          note: 4 registers of the final netlist have no partner: u_context.issue_bank_reg, u_context.post_bank_reg, u_context.stage1_bank_reg, u_context.stage2_bank_reg

The base fails the same way on the same placement (697 registers).
``in_flight[2]``, cycle 2 of an accepted switch, loads ``accept_now`` with
the same reset as ``strobe_accept``, and synthesis merges the two into
``strobe_accept_reg``. Every differing register is loaded under
``in_flight[2]`` or follows from one that is: the switch time, the wait
flags of the predict steps, the restore banks, the covariance entries, the
shared reciprocal and the job registers. Synthesis
also removes bit 1 of the two-bit bank registers in a one-engine build and
names the remaining flop after the whole register, so four flops keep no
partner by name. Renaming those four and ``restore_load_reg`` in a copy of
the database left 529 registers differing, and ``[[retimed]]`` for
``in_flight[2]`` changed nothing.

With ``in_flight[2]`` replaced by ``strobe_accept`` in a copy of the RTL,
the same netlist passes::

  PASS  rtl          7 of 7 items passed, 593 s
          note: not a full proof: 232 of 23159 compare points rest on 20000 random cycles (u_context.bank_timing_phase[10], ...

The RTL now takes cycle 2 of a switch from ``strobe_accept``, and
``in_flight`` holds cycles 3 to 6. The bench and coverage pass on it, the
context switch stays at 23 cycles, both ECO patches apply (one line of
offset), and its synthesis is compared with route-21's in
``runs/route-21.rst``.

On route-22's global placement (HEAD's RTL, ``runs/route-21.rst``) ECO 1
adds 183 cells and ECO 2 26, both variants pass ``equiv``, and eco1 passes
``rtl``::

  PASS  rtl          7 of 7 items passed, 688 s
          note: not a full proof: 240 of 23159 compare points rest on 20000 random cycles (u_context.bank_timing_phase[10], ...

Base's ``rtl`` on the same placement, with a configuration that differs
from ``signoff/ptrk.toml`` only in the database, ended in an error::

  ERROR rtl          0 of 1 items passed, 675 s
          error run: nothing behind [[retimed]] changed in the random cycles (u_context.corr_index[7]); check the design's clocks and each reset's level

``block_apply_index[7]``, which ``[[retimed]]`` lists, is loaded with 1 in
both of its cases (192 for the header, and 176 in the low nine bits of every
later block), so ``corr_index[7]`` behind it can change only once, from its
start value. Base's sign-off on a final database will show whether the error
stands.

Not run: legalization, routing and extraction of the changes, and every
layout check. These follow on a routed database of HEAD's RTL.
