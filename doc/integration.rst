==========================
PTRK integration notes
==========================

PTRK is delivered as one hard block, ``ptrk``, in sky130_fd_sc_hd with six
256x32 and two 512x32 SRAM macros of the kit inside, placed and routed flat.
It sits between the matched filter on its west side and the decoder front end
on its east side, with the AHB-Lite fabric to the south. Its ports and
registers are specified in PTRK interface, and its floorplan in PTRK physical
plan.

Clocks and resets
=================

=========== ============ =================== ============== ============= =============
clock       port         functional (func)   scan shift     setup uncert. hold uncert.
=========== ============ =================== ============== ============= =============
clk_core    clk_core     82.5 MHz, 12.121 ns 25 MHz, 40 ns  0.36 ns       0.05 ns
clk_fabric  clk_fabric   50 MHz, 20 ns       25 MHz, 40 ns  0.6 ns        0.05 ns
=========== ============ =================== ============== ============= =============

The two clocks are asynchronous in both modes, and the chip needs no phase or
frequency relation between them. All signals between the domains cross
inside the block, through a four-phase handshake or a two-stage synchronizer,
so the chip's clock trees need not be balanced against each other.

Each domain has its own active-low reset, ``rst_core_n`` on the west edge and
``rst_fabric_n`` on the south edge. A reset is asserted asynchronously and
released through a two-stage synchronizer in its own domain, so the domain's
clock must run while the reset is released. The resets need no order, and
either may be asserted alone at any time (PTRK block specification, Resets).
The fabric learns of a core reset through a synchronizer, so ``rst_core_n``
must stay low for at least three clk_fabric cycles while clk_fabric runs.
After power-up both resets are asserted together.

In scan mode the synchronizers are bypassed and the reset ports reach every
flip-flop directly, so both must be held high during shift.

Port budgets and edges
======================

The input and output figures are the neighbours' share of each period (the
external delay, with a minimum of 0 ns). The block's share is the rest of the
period less the setup uncertainty.

================================== ====== ========== ========== =========== ==============
ports                              edge   clock      input (ns) output (ns) inside (ns)
================================== ====== ========== ========== =========== ==============
``smp_*``, ``bst_*``               west   clk_core   4.8                    6.96
``dec_*``                          east   clk_core   6.1        6.1         5.66
``ahb_*``                          south  clk_fabric 10.0       10.0        9.4
``scan_*``, shift                  south  both       10.0       10.0        29.64 and 29.4
``clk_core``, ``rst_core_n``       west
``clk_fabric``, ``rst_fabric_n``   south
================================== ====== ========== ========== =========== ==============

The matched filter is adjacent on the west and keeps 4.8 ns. The decoder
sits across the die and takes 6.1 ns in both directions, which leaves 5.66 ns
for the path from ``dec_bp`` to the output register enable. In shift mode all
ports have 10 ns outside. All ports are constrained as driven by
``sky130_fd_sc_hd__buf_2`` and loaded with 10 fF, and the chip's drivers and
loads must be no weaker and no heavier. The outputs come straight from
flip-flops.

Budgets are counted from the mean clock arrival at the block's port
registers, so the chip's timing takes the block's insertion delay from the
Liberty view. The insertion delays are (measured: see runs/).

The pins are placed by the flow on the edges above, with the west and decoder
pins at the height of channel A and the AHB-Lite and scan pins at the west end
of the south edge, within 160 um of the west core edge, from the next layout
on (PTRK physical plan, Pins). Signals use met1 to met4 only. ``make pin-order``
writes the pin order of the final database to ``build/ptrk/pin_order.txt``,
with each pin's edge, its place along the edge counted from the south or west
end, its layer and its position, and the neighbours take their order from it. The pins are frozen with the base database and do not
move for the late changes.

Scan
====

===== ============= =========== ================ =======================================
mode  ``scan_mode`` ``scan_en`` clocks           use
===== ============= =========== ================ =======================================
func  0             0           82.5 and 50 MHz  normal operation
shift 1             1           25 MHz both      loading and unloading the chains
===== ============= =========== ================ =======================================

The flip-flops are mux-D scan flops on nine chains. Chains 0 to 7
(``scan_in[7:0]``, ``scan_out[7:0]``) are clocked by clk_core and chain 8 by
clk_fabric, and no chain mixes the domains. The clock gates take
``scan_en`` on their test-enable pins and are open during shift. The
chain lengths are (measured: see runs/).

Only func and shift are timed. Capture cycles, with ``scan_mode`` high and
``scan_en`` low, use the functional paths. Paths between the domains are not
timed, so each domain must be captured on its own.

Power
=====

The block has one supply, VDD and VSS at 1.8 V, to which the macros' own
supply pins are joined. Power and ground enter at the ends of the met5 straps
on the west and east edges of the block. The LEF shows the straps as power
pins, and the chip grid must connect to both ends of every strap. met5 carries
no signal.

The static IR drop inside the block is at most 3% of the supply on each rail,
measured from the strap ends at the typical corner with the power of the
testbench's workload. This limit is the block's share of the chip's IR-drop
budget, because the drops of the chip grid and the block grid add. The chip
grid must therefore deliver the supply to the strap ends within the rest of
that budget. Each SRAM macro is counted at 5 mW, 40 mW for the eight. The
block's power and its drop are (measured: see runs/).

Hand-off views
==============

The Makefile builds these views from the routed database of each variant.

=========== =====================================================================
view        use at the chip level
=========== =====================================================================
GDS         layout for chip assembly and the chip's DRC and LVS, macros included
LEF         abstract for the chip floorplan and router: outline, pins, routing
            obstructions on met1 to met4 and the met5 power straps
Liberty     timing model of the ports for chip timing, one for each corner
netlist     gate-level Verilog for chip simulation, equivalence and LVS
SPEF        extracted parasitics for each corner, for flat timing of the chip
            with the netlist
SDC         the block's constraints for func and shift: clocks, uncertainties,
            port budgets, drivers and loads
=========== =====================================================================

The kit characterizes the SRAM macros at the typical corner only (tt, 1.8 V,
25 C). The flow uses that model at all corners, and any figure that rests on
macro timing or power is an estimate. That covers the slack of paths to and
from the macros at ss and ff, and the arcs of the Liberty views that pass
through them. The macro power in the IR-drop analysis is the assumed 5 mW
each.

Late changes
============

Two changes are planned on the routed database after netlist freeze. Each is
a script on that database, with its RTL change as a patch, and each variant is
signed off on its own. Macros, pins and the clock tree stay frozen, at most
200 existing cells move for each change, and new flip-flops join existing
clock leaves and scan chains.

========= ======================================================== ===========================
variant   content                                                  status
========= ======================================================== ===========================
base      the frozen design                                        ships
eco1      base with ECO 1: when a beam has been dark for more       ships beside base, pending
          than 2^20 symbols, the prediction resets both loops'      approval of a longer
          covariances to acquisition values                         revisit time
eco12     eco1 with ECO 2: a sticky context-late status flag, set  next stepping
          when a burst becomes ready for readout before its state
          is refined, readable and clearable over AHB-Lite
========= ======================================================== ===========================

ECO 1 changes nothing at the boundary. Its GDS, netlist, SPEF and Liberty
replace those of base in the same footprint. ECO 2 adds CONTEXT_LATE at
0x114 to the AHB-Lite map (PTRK interface, Registers), which reads as an
unmapped address in base and eco1. Neither change moves a pin or alters the
LEF. Software that must run on every variant can clear and read CONTEXT_LATE
on all of them, and it reads zero where the flag does not exist.

The frozen RTL, bench and cases stay as they are, so that ``make`` rebuilds
base. ``make eco-rtl VARIANT=eco1`` copies them to ``build/eco/eco1`` and
applies ``eco/eco1/eco1.patch``, and ``VARIANT=eco12`` applies that patch and
then ``eco/eco12/eco2.patch``. A patch that does not apply without fuzz stops
the build. The copy holds its own ``design.json``, which names the patched
files, and ``make eco-synth`` synthesizes it into ``build/eco/VARIANT/synth``
with the synthesis script of base. The sign-off configuration is
``signoff/ptrk.toml`` with ``-D variant=eco1`` or ``eco12``.
