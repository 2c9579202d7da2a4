================
PTRK interface
================

PTRK takes the matched filter's output and the burst control on its west
side and delivers soft symbols to the decoder front end on its east side, all
on clk_core. Configuration and status go through an AHB-Lite slave on
clk_fabric, on the south side. The arithmetic behind the ports and the numbers
that this description does not repeat are in the PTRK block specification,
cited below by section.

Ports
=====

================ ======= ===== ============ ===========================================
port             bits    dir   clock        function
================ ======= ===== ============ ===========================================
clk_core         1       in                 core clock, 82.5 MHz
rst_core_n       1       in    async        core reset, active low
clk_fabric       1       in                 AHB-Lite HCLK, 50 MHz
rst_fabric_n     1       in    async        fabric reset, active low
smp_data         48      in    clk_core     two samples, I/Q 12+12 each, earlier in 23:0
smp_valid        1       in    clk_core     word valid
bst_strobe       1       in    clk_core     first word of a burst (read with smp_valid)
bst_beam         8       in    clk_core     beam of the burst
bst_time         24      in    clk_core     time of the first word, in words
dec_sym          24      out   clk_core     soft symbol, I in 11:0, Q in 23:12
dec_flags        8       out   clk_core     symbol flags
dec_valid        1       out   clk_core     a new symbol is presented
dec_bp           2       in    clk_core     go (0), one more (1), stop (2, 3)
ahb_hsel         1       in    clk_fabric   AHB-Lite slave select
ahb_haddr        12      in    clk_fabric   byte address, bits 1:0 ignored
ahb_htrans       2       in    clk_fabric
ahb_hwrite       1       in    clk_fabric
ahb_hsize        3       in    clk_fabric   only 2 (word) is allowed
ahb_hwdata       32      in    clk_fabric
ahb_hready       1       in    clk_fabric
ahb_hrdata       32      out   clk_fabric
ahb_hreadyout    1       out   clk_fabric
ahb_hresp        1       out   clk_fabric   OKAY (0) or ERROR (1)
scan_en          1       in    both         scan shift enable
scan_mode        1       in    both         scan mode: reset synchronizers bypassed
scan_in          9       in    both         chain inputs, 7:0 for clk_core, 8 for clk_fabric
scan_out         9       out   both         chain outputs, numbered as scan_in
================ ======= ===== ============ ===========================================

Every output comes straight from a flip-flop. Every input reaches its first
flip-flop through at most a little decode logic. In functional operation
``scan_en`` and ``scan_mode`` are held low. The port budgets, the pin edges
and the scan modes are given in PTRK integration notes.

Sample input and burst control
==============================

Words
-----

A word is a cycle of clk_core with ``smp_valid`` high. It carries two samples
and lasts one nominal symbol period. The input cannot be stalled, and each
word is taken in its own cycle. Within a burst ``smp_valid`` is low in the
idle cycles of the carrier, and from the end of a dwell to the next strobe it
is low throughout.

Strobes
-------

A strobe is a cycle in which ``bst_strobe`` and ``smp_valid`` are both high.
Its word is the first word of a burst, ``bst_beam`` names the beam and
``bst_time`` gives the word's time. ``bst_beam`` and ``bst_time`` are read in
that cycle only, and ``bst_strobe`` is not read while ``smp_valid`` is low, so
a pulse on it without a word has no effect and is not counted.

============================================= ===================================
state of the core at the strobe               outcome
============================================= ===================================
configured and the beam enabled               accepted, counted in BURSTS
not configured, or the beam disabled          ignored, counted in IGNORED_STROBES
in reset, or in the two cycles after reset    ignored, not counted
============================================= ===================================

The core is configured once it has received the whole configuration after its
own reset (see Resets). An accepted or ignored strobe ends the running burst,
whose final state is then written back unless the burst broke a burst rule.

Time
----

``bst_time`` counts nominal symbol periods, through dark time too, and wraps
at 2^24. The block extends each strobe's time to 32 bits. The upper eight bits
count the strobes whose ``bst_time`` is lower than that of the strobe before.
Accepted and ignored strobes both count, and a core reset clears the count
and the comparison value. Because a wrap can only be seen at a strobe, a
strobe must come at least once in 2^24 words.

Within a burst the time advances by one at each word and not in idle cycles.
The time of a burst's last word is therefore the strobe's extended time plus
the burst's word count, minus one, and the elapsed dark time of the next
burst of that beam is measured from it.

Burst rules
-----------

A burst holds the words from its strobe up to the next strobe. Its minimum
length and the guard before the next strobe are set in PTRK block
specification, Burst rules. The rules apply to accepted bursts. A strobe that
ends an accepted burst too short or too soon is counted in PROTOCOL_ERRORS,
and an ignored strobe can be counted in IGNORED_STROBES as well. The burst it
ends still delivers its symbols to the decoder, but its state is not written
back and is never forwarded.

Discarded words
---------------

Words that belong to no accepted burst are discarded without a count:

* while ``rst_core_n`` is low, and in the two cycles after it rises
* from the end of a core reset to the first accepted strobe
* from an ignored strobe to the next accepted strobe

The words of an accepted burst always reach the interpolator. Their symbols
can still be dropped at a full buffer or as a tail (see Decoder port).

Decoder port
============

Backpressure
------------

The code shown on ``dec_bp`` in cycle k governs cycle k+1 only.

======== ========= ==============================================================
dec_bp   code      cycle k+1
======== ========= ==============================================================
0        go        a symbol may be presented
1        one more  a symbol may be presented if none has been presented since the
                   last cycle that go governed. A core reset counts as a cycle
                   that go governed.
2, 3     stop      no symbol is presented
======== ========= ==============================================================

One more therefore allows exactly one symbol in all the cycles up to the next
cycle that go governs, whatever codes come between. For example, with go in
cycle 1, one more in cycles 2 to 4 and go in cycle 5, a symbol may come in
cycle 2, at most one more in cycles 3 to 5, and any number from cycle 6. The
decoder must have room for the symbol that its code of cycle k still allows in
cycle k+1.

The block reads its buffers ahead of the code into a skid buffer, and a symbol
that the code holds back waits there. No symbol that has left a buffer is
lost.

Presentation
------------

``dec_valid`` is high in each cycle that presents a new symbol on ``dec_sym``
and ``dec_flags``. While it is low the two keep the last symbol presented.
A core reset clears ``dec_valid``, ``dec_sym`` and ``dec_flags``.

The symbols of accepted bursts come in burst order and, within a burst, in
index order, each once, except those dropped under the drop and tail rules of
PTRK block specification, Burst buffers and output. The time from a burst's
first word to its first symbol at the port is not fixed, because readout
waits until the burst is ready and the burst before it has drained. With zero
timing rate and the decoder at go, the block delivers one symbol per cycle
while ``smp_valid`` is high in every cycle, within the input limit of PTRK
block specification, Cubic interpolation.

Flags
-----

==== =============================================================================
bit  set on
==== =============================================================================
0    the first symbol of a burst
1    every pilot symbol, header field and pilot blocks
2    symbols 0 to 191 of every burst, which pass through the residual rotation,
     with a zero angle when the correction is zero
3    every symbol of a burst read out unrefined
4    the first symbol written after one or more symbols were dropped at a full
     buffer
5    the first symbol of a burst for which the unread tail of an earlier burst
     was dropped
6    every symbol of a burst read out refined whose header update passed the
     lock level
7    every symbol of a burst started from acquisition values
==== =============================================================================

Registers
=========

Registers are 32 bits wide at word-aligned byte addresses. Bits beyond a
register's width read as zero and ignore writes. A register marked core-side
answers ERROR while the fabric shows the core in reset.

======= ================= ====== ====== ========== =========================================
address name              bits   access reset      function
======= ================= ====== ====== ========== =========================================
0x000   ID                32     RO     0x5054524B block identification
0x004   STATUS            3      RO     0          bit 0 core in reset, bit 1 configuration
                                                   resend running, bit 2 transfer in flight
0x010   CARRIER_Q_PHASE   16     RW     0x0100     carrier phase noise, 2^-32 cycle^2 per word
0x014   CARRIER_Q_RATE    16     RW     0x0100     carrier rate noise, 2^-56 cycle^2 per
                                                   symbol^2 per word
0x018   CARRIER_R         16     RW     0x0100     carrier measurement noise, 2^-20 cycle^2
0x01C   TIMING_Q_PHASE    16     RW     0x0100     timing phase noise, 2^-32 symbol^2 per word
0x020   TIMING_Q_RATE     16     RW     0x0100     timing rate noise, 2^-56 per word
0x024   TIMING_R          16     RW     0x0100     timing measurement noise, 2^-20 symbol^2
0x028   CARRIER_P11_ACQ   14     RW     0x3FFF     acquisition covariance P11
0x02C   CARRIER_P22_ACQ   14     RW     0x3FFF     acquisition covariance P22
0x030   TIMING_P11_ACQ    14     RW     0x3FFF     acquisition covariance T11
0x034   TIMING_P22_ACQ    14     RW     0x3FFF     acquisition covariance T22
0x038   LOCK_LEVEL        16     RW     0x1000     least pilot magnitude M for an update
0x03C   TIMING_GAIN       16     RW     0x1000     timing detector gain, 2^-12
0x080   BEAM_ENABLE0      32     RW     0          beams 31 to 0
...     ...
0x09C   BEAM_ENABLE7      32     RW     0          beams 255 to 224
0x100   PROTOCOL_ERRORS   16     RO     0          strobes that broke a burst rule
0x104   IGNORED_STROBES   16     RO     0          strobes for disabled beams or before
                                                   configuration
0x108   DROPPED_SYMBOLS   16     RO     0          symbols dropped at a full buffer
0x10C   DROPPED_TAILS     16     RO     0          unread tails dropped for a new burst
0x110   BURSTS            16     RO     0          accepted strobes
0x114   CONTEXT_LATE      1      RW1C   0          eco12 only: bit 0 set by a burst read out
                                                   unrefined, cleared by writing 1
======= ================= ====== ====== ========== =========================================

The registers from 0x010 to 0x09C and from 0x100 to 0x110 are core-side, and
in variant eco12 so is CONTEXT_LATE. ID and STATUS answer whatever the state
of the core. Other addresses read as zero and ignore writes, with OKAY, and
so do writes to the read-only registers. In variants base and eco1, 0x114 is
such an address.

Configuration registers
-----------------------

The fabric keeps a copy of every configuration register (0x010 to 0x09C), and
reads return that copy. A write updates the copy when it completes, and a read
that follows it returns the new value at once. Each completed write is then
sent to the core as one transfer, and writing the value a register already
holds sends it again. The core uses a value from the cycle in which its
transfer arrives, which is not defined relative to the bus. Once STATUS bit 2
reads 0 after a write has completed, the core holds the written value.

A bit of a BEAM_ENABLE word written 0 disables the beam and clears its
state-valid bit in the core, whether or not it was enabled before.

Status counters
---------------

The counters live in the core, saturate at 0xFFFF and clear only with a core
reset. The core sends them to the fabric repeatedly, and a read returns the
latest values that the fabric has received. A read therefore lags the core by
up to two status transfers and never runs ahead of it. While the fabric shows
the core in reset its copy of the counters is cleared, and no value from
before a core reset is read after it.

Context-late flag
-----------------

In variant eco12, CONTEXT_LATE bit 0 is set when a burst is read out
unrefined (its symbols carry flag 3), which PTRK block specification, Late
changes, defines. The event reaches the fabric through the status handshake,
so a read lags it by up to two status transfers. A write with bit 0 high
clears the flag at the end of its data phase, and a write with bit 0 low has
no effect. An event that reaches the fabric in the cycle of a clearing write
leaves the flag set. The flag reads 0 after either reset alone, and while the
fabric shows the core in reset an access ends with ERROR.

AHB-Lite transfers
==================

A transfer is taken at the rising edge that ends its address phase (cycle n)
when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Its data phase
starts in cycle n+1 and lasts until ``ahb_hreadyout`` is high. The next
address phase may overlap the last cycle of a data phase, which lets
transfers run back to back.

================================ =========== ============= ================================
transfer                         cycle       ahb_hreadyout ahb_hresp, data
================================ =========== ============= ================================
write                            n+1         1             OKAY, ``ahb_hwdata`` taken
read                             n+1         0             OKAY
\                                n+2         1             OKAY, ``ahb_hrdata`` valid
configuration write that waits   n+1 to n+w  0             OKAY
\                                n+w+1       1             OKAY, ``ahb_hwdata`` taken
error                            n+1         0             ERROR
\                                n+2         1             ERROR
IDLE, BUSY, or not taken         n+1         1             OKAY
================================ =========== ============= ================================

``ahb_hrdata`` is defined only in the last cycle of a read. A transfer ends
with ERROR and has no effect when ``ahb_hsize`` is not 2, or when it addresses
a core-side register while the fabric shows the core in reset. A write to a
configuration register waits while an earlier configuration transfer or the
configuration resend is in flight. The number of wait states w is not fixed,
because it depends on both clocks. If the fabric sees the core enter reset
while a write waits, the write ends with the two ERROR cycles instead and has
no effect. Reads and the other writes never wait beyond the cycles shown.

While ``ahb_hready`` is low the bus is in another slave's data phase, and no
transfer is taken. The slave's own data phase does not depend on
``ahb_hready``.

Resets
======

Each reset port is asserted asynchronously and released through a two-stage
synchronizer. The first two rising edges of the domain's clock after the port
rises still find the logic in reset, and the third is the first at which it
acts. A port that rises close to an edge can add one edge.

+--------------------------------+------------------------------------------------------+
| event                          | behaviour at the ports                               |
+================================+======================================================+
| ``rst_core_n`` low             | ``dec_valid`` falls at once and stays low. Words and |
|                                | strobes are ignored. Core-side registers answer      |
|                                | ERROR from the cycle in which the fabric shows the   |
|                                | core in reset (STATUS bit 0), within three           |
|                                | clk_fabric cycles.                                   |
+--------------------------------+------------------------------------------------------+
| the two clk_core cycles after  | Words and strobes are ignored, and strobes are not   |
| ``rst_core_n`` rises           | counted.                                             |
+--------------------------------+------------------------------------------------------+
| from then until the resend has | Core-side registers answer ERROR until the fabric    |
| finished                       | shows the core out of reset. The fabric then resends |
|                                | the whole configuration (STATUS bit 1), and          |
|                                | configuration writes wait until it ends. Strobes are |
|                                | ignored and counted.                                 |
+--------------------------------+------------------------------------------------------+
| ``rst_fabric_n`` low, and the  | ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and |
| two clk_fabric cycles after it | ``ahb_hrdata`` is zero, so a transfer completes with |
| rises                          | OKAY and has no effect. Bursts of enabled beams go   |
|                                | on.                                                  |
+--------------------------------+------------------------------------------------------+
| after a fabric reset           | The fabric sends its reset values to the core        |
|                                | (STATUS bit 1), and configuration writes wait until  |
|                                | that ends. The core accepts strobes of a beam until  |
|                                | the resent enable word disables it.                  |
+--------------------------------+------------------------------------------------------+

A core reset alone clears the core's configuration, enables, state-valid
bits, counters, pipeline and buffers. The state memories keep their contents,
but all states are invalid, and the next burst of any beam starts from
acquisition values. A fabric reset alone ends any transfer in flight, and the core keeps
what it had received until the resend replaces it. If the core enters reset
during a resend, the resend stops, and a whole new one follows when the core
leaves reset.

Requests that meet
==================

Where two requests can meet on one beam, register or resource, the outcome is
as follows. Where the order is free, both outcomes are correct and a test
must accept either.

+------------------------------------+----------------------------------------------------------+
| requests                           | outcome                                                  |
+====================================+==========================================================+
| a strobe for beam b while the      | The outgoing context is forwarded, so the restored state |
| outgoing context of beam b waits   | is the outgoing one and never the memory word. The       |
| for its write-back or is being     | write-back still completes.                              |
| written                            |                                                          |
+------------------------------------+----------------------------------------------------------+
| a strobe for beam b that ends a    | The same rule applies, and the ending burst's final      |
| burst of beam b                    | state is forwarded.                                      |
+------------------------------------+----------------------------------------------------------+
| a strobe for beam b that ends a    | The ended burst is neither written nor forwarded. The    |
| burst of b which broke a burst     | restored state is the outgoing context if that belongs   |
| rule                               | to b and b has not been disabled since it was taken,     |
|                                    | else the memory word if b's state is valid, else         |
|                                    | acquisition values.                                      |
+------------------------------------+----------------------------------------------------------+
| an AHB write to a parameter        | The order is free. Each engine step reads the value that |
| register and the core's use of     | the core holds when the step runs, so a burst can use    |
| that register                      | the old value in some steps and the new one in later     |
|                                    | steps. An update takes R through the reciprocal of S,    |
|                                    | which can hold the R of up to 34 cycles before (PTRK     |
|                                    | block specification, Update schedule).                   |
+------------------------------------+----------------------------------------------------------+
| an AHB write to a BEAM_ENABLE word | The order is free. The strobe is accepted or ignored by  |
| and a strobe for one of its beams  | the enable that the core holds in the strobe's cycle. A  |
|                                    | write that reaches the core in that cycle (cycle 1 of    |
|                                    | the switch) comes after the strobe. Acceptance, the      |
|                                    | restored state and the capture and forwarding of the     |
|                                    | ended burst follow the bits from before the write. A     |
|                                    | burst of a beam that the write disables, ended or new,   |
|                                    | is then not written back, and the beam's state-valid bit |
|                                    | is cleared.                                              |
+------------------------------------+----------------------------------------------------------+
| a disable and an enable of the     | The second write waits until the first transfer ends, so |
| same beam in quick succession      | both reach the core in the order written. The state-     |
|                                    | valid bit is cleared, and the beam's next burst starts   |
|                                    | from acquisition values.                                 |
|                                    |                                                          |
+------------------------------------+----------------------------------------------------------+
| a disable of beam b while a burst  | The burst runs on and delivers its symbols. It is not    |
| of b runs                          | written back and its state is not forwarded, so the      |
|                                    | beam's next burst starts from acquisition values.        |
+------------------------------------+----------------------------------------------------------+
| a disable of beam b after the      | The write-back and any forwarding of that state are      |
| strobe that ends b's burst and     | cancelled, and b's next burst starts from acquisition    |
| before its write-back              | values. A forwarding that this strobe chose for its own  |
|                                    | burst of b stands, since that burst started before the   |
|                                    | disable.                                                 |
+------------------------------------+----------------------------------------------------------+
| a new burst and a buffer that      | The tail is dropped and counted in DROPPED_TAILS, and    |
| still holds the unread tail of the | the new burst's first symbol carries flag 5. Symbols     |
| burst before last                  | that have left the buffer are still delivered.           |
+------------------------------------+----------------------------------------------------------+
| a derotated symbol and a full      | The symbol is dropped and counted in DROPPED_SYMBOLS,    |
| buffer                             | and the next symbol written carries flag 4.              |
+------------------------------------+----------------------------------------------------------+
| the decoder's code and the symbols | The code of cycle k governs cycle k+1 only. Symbols held |
| already read from a buffer         | back wait in the skid buffer, and none is lost.          |
+------------------------------------+----------------------------------------------------------+
| an AHB access and the              | A configuration write waits until the resend ends and is |
| configuration resend               | sent after it. Reads and other writes proceed as usual.  |
+------------------------------------+----------------------------------------------------------+
| a core reset and an AHB write      | A write that completed before the fabric showed the core |
|                                    | in reset stays in the fabric's copy and reaches the core |
|                                    | in the resend, even if its own transfer was lost. A      |
|                                    | write that is waiting then ends with ERROR and has no    |
|                                    | effect, and a later one gets ERROR.                      |
+------------------------------------+----------------------------------------------------------+
| a status counter's change and an   | The order is free. The read returns the count from       |
| AHB read of that counter           | before or after the change.                              |
+------------------------------------+----------------------------------------------------------+
| the expiry scan's flag write and a | The write-back stands. The scan drops its write if the   |
| write-back of the same beam        | write-back came after the scan read the beam, and a      |
|                                    | later write-back overwrites the flag.                    |
+------------------------------------+----------------------------------------------------------+
| the expiry scan and a strobe for   | The order is free. The expired flag and an elapsed time  |
| the same beam                      | of 2^31 words or more give the same saturated elapsed    |
|                                    | time, so the prediction is the same.                     |
+------------------------------------+----------------------------------------------------------+
| a write to a ``*_ACQ`` register    | The order is free (eco1, eco12). The reset takes the     |
| and a dark-time reset              | value that the core holds in cycle 4 of the switch.      |
+------------------------------------+----------------------------------------------------------+
| a context-late event and a write   | The flag stays set (eco12).                              |
| of 1 to CONTEXT_LATE in one        |                                                          |
| clk_fabric cycle                   |                                                          |
+------------------------------------+----------------------------------------------------------+
| a context-late event and a core    | The event is lost with the core reset, and the flag      |
| reset                              | reads 0 after it (eco12).                                |
+------------------------------------+----------------------------------------------------------+
