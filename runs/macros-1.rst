macros-1: the kit's rules inside the macros
===========================================

The kit's deck, run on windows cut from route-23's GDS around the SRAM
macros with pin and fill shapes counted as metal, breaks cut rules inside
three state macros: via.1a (a via1 that is not a rectangle), via.1a_b (a
via1 longer than 0.15 um) and via3.2 (via3 cuts closer than 0.2 um).
Sign-off's drc holds the kit's macros as black boxes, so it reads none of
their cuts and reported none of these.

The machine had been replaced and the build folder was empty, so
``make synth``, ``make floorplan``, ``make global-route`` and ``make gds``
rebuilt route-23 from the committed flow. Synthesis gave 67,585 cells and
473,036 um2, the global route -3.40 ns and a TNS of -1,246.03 ns, and the
router's counts equal route-23's in all ten passes
(``macros-1/detailed-route.txt``). The passes took 2 hours 7 minutes at
fourteen threads, with nothing else on the machine for most of them::

  [INFO DRT-0199]   Number of violations = 7990.
  [INFO DRT-0199]   Number of violations = 6488.

Diagnosis
---------

``scripts/macro_drc.py`` (``make macro-drc``) cuts a window 5 um larger
than each macro out of the final GDS, adds the pin and fill datatypes of li1
and met1 to met5 to their drawing layers, runs ``sky130A_mr.drc`` with its
back-end rules on the windows, and counts the markers that lie inside a
macro. The windows cut through the wiring outside the macros, and the
markers there are left out. On the rebuilt route-23 it finds 738 markers
(``macros-1/macro-drc.txt``)::

  via.1a       u_state4.u_sram (764.310, 641.825)
  via.1a_b     u_state1.u_sram (820.450, 1400.705)
  via.1a_b     u_state1.u_sram (884.345, 1400.705)
  via3.2       u_state3.u_sram (76.870, 859.115)
  macro_drc FAIL: 738 markers inside the macros

Every cut fault lies at one of the router's shorts against a macro
(``macros-1/router-markers.txt``). At ``u_state1`` the nets
``u_state1.read0_pending`` and ``_036147_`` have met2 segments of 70 and
76 um inside the macro, which end in via1 cuts at y = 1400.6 um. Each of
those cuts overlaps a via1 cut of the macro's own, and the merged cut is
longer than 0.15 um. At ``u_state4`` the via1 of net ``net23853``
overlaps a macro cut at a corner, so their union is no rectangle. At
``u_state3`` net ``_032093_`` also shorts to VDD on met4::

  violation type: Short
  	srcs: inst:u_state1.u_sram net:u_state1.read0_pending
  	bbox = (820.3400, 1400.5000) - (820.4800, 1402.0600) on Layer met1

These are wires that detailed routing left over the macros' inner layers
while the global route overflows, the same that sign-off's LVS finds at
3,810 places along the 1 kbyte macros' edges. Route-19, whose global route
overflowed by 2,454, had 44 such places.

================================  ============================
rules inside the macros           markers (rebuilt route-23)
================================  ============================
via.1a, via.1a_a                  1, 1 (one cut in u_state4)
via.1a_b                          4 (edges of two cuts)
via.2                             5
via3.2                            1
m1.1, m1.2, m1.7                  12, 458, 28
m2.2, m2.7                        140, 1
m3.2, m3.7                        48, 2
m4.2, m4.7                        36, 1
================================  ============================

The check fails on its fault case, one via1 cut drawn 50 nm off a cut of
the kit's 1 kbyte macro (``tests/cases/macro_via_fault.py``,
``make macro-drc-fault``, in CI), with via.1a at that place. It passes on
the floorplan's GDS, and each macro alone passes the same rules. Its
figure stands in ``signoff/pending`` as ``macro_drc``, with the reason
that sign-off cannot read the macros' cuts.

Antennas
--------

Sign-off's configuration now names the run-time copies of the macro LEFs,
in which every input pin has a gate area of 0.06 um2. ``signoff run
--only antenna`` on the rebuilt route-23 gives 604 nets, as before, and its
report names 37 macro input pins (``macros-1/antenna.txt``).

The ECO script now checks every net that it changed once it is routed
(``flow/eco_antennas.tcl``). A failing net gets a diode beside each input
pin and is routed again, for up to three rounds. A scratch session ran that
section on the rebuilt route-23 with four of its antenna nets as the
changed nets and the routing left out. ``check_antennas -net`` returned 1
for each, five diodes took free spans, no cell moved and the placement
check passed. ECO 1 and ECO 2 have not run on route-23 with it.

A whole sign-off run on the rebuilt database (``signoff run
signoff/ptrk.toml -D variant=base -j 8``, 16 minutes) gave SIGNOFF OPEN
with 23 checks passed, ``macros`` among them with the LEF copies. All 15
figures that sign-off recorded for route-23 in ``runs/signoff.csv`` came
out the same, and ``record`` passed. The
open checks and their figures are route-23's: routing (6,210 markers),
antenna, drc (2,112), lvs, slack (-3.68 ns at ss), clocks and electrical
(``macros-1/signoff-base.txt``)::

  SIGNOFF OPEN ptrk-base (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Not run
-------

The ECO databases of route-23 were not built, so the macro check and the
ECOs' antenna rounds have no figures on them.
