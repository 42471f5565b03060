Minke-TRE interface
===================

This is what a user of the ``minke`` macro sees at its ports: the ring and result-chain words, the
configuration registers, the status words, and the outcome wherever two requests meet. It is written to be
verified from. The arithmetic behind the results is in the specification's Arithmetic section, and the reference
model (``model/minke_model.py``) computes every result and status bit from the same rules. Release 1.1 adds
the broadcast address (section *Broadcast configuration*), and everything else is the same in both releases.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. There is no other clock and no asynchronous input.

========== ===== ===== =====================================================================
Port       Dir   Bits  Function
========== ===== ===== =====================================================================
clk        in    1     the only clock, 941 ps in functional mode, 10 ns in scan shift
rst_n      in    1     synchronous reset, active low
ring_in    in    147   jet ring from the west neighbour (or the dispatcher)
ring_out   out   147   jet ring to the east neighbour, three cycles after ``ring_in``
res_in     in    31    result chain from the west neighbour
res_out    out   31    result chain to the east neighbour, three cycles after ``res_in``
scan_en    in    1     scan shift enable, 0 in functional mode
scan_in    in    8     scan chain inputs
scan_out   out   8     scan chain outputs (tied low in the RTL, wired when scan is inserted)
========== ===== ===== =====================================================================

Ring words
----------

One ring word moves one slot along the ring each cycle. A word with ``valid`` low is an empty slot. An empty
slot made by this engine is all zeros.

=========== =====================================================================================
Bits        Field
=========== =====================================================================================
146         valid
145:144     kind: 0 data beat, 1 jet header, 2 configuration, 3 enumeration
143:140     engine address (ignored in an enumeration beat)
139:136     beat index 0 to 7 in a data beat, register select in a configuration beat
135:0       payload: four constituents in a data beat, the register value in a configuration beat,
            the engine number in bits 3:0 of an enumeration beat
=========== =====================================================================================

Constituent k of a data beat sits at payload bits [34k+33:34k], with pT in [33:20] (unsigned, 0.25 GeV),
eta in [19:10] and phi in [9:0] (signed, pi/720 units, relative to the jet axis). A jet is a header followed by
its eight data beats in the next eight slots, beat b holding constituents 4b to 4b+3. Constituents are sorted by
descending pT and padded with zeros to 32 by the dispatcher. The engine does not check the order, so a jet
that is not sorted is processed as given.

Result words
------------

The result chain carries one 31-bit word a cycle. A word with ``valid`` low is an empty slot.

=========== ============================================== ==================================
Bits        Result (kind 0)                                Status (kind 1)
=========== ============================================== ==================================
30          valid                                          valid
29          0                                              1
28:25       engine number captured when the jet was taken  engine number (see below)
24:20       jet sequence number                            status code
19:10       tau2/tau1                                      status data [19:10]
9:0         tau3/tau2                                      status data [9:0]
=========== ============================================== ==================================

A ratio is an unsigned fraction in units of 1/1024: floor(1024 tau_num / tau_den), 1023 when
tau_num >= tau_den > 0, and 0 when tau_den is 0.

The sequence number counts taken headers modulo 32 from 0 after reset. Every taken header uses one number,
including a jet that is later dropped because its beats break sequence.

Status words
~~~~~~~~~~~~

====== ================= ============================================================================
Code   Name              Data
====== ================= ============================================================================
1      status reply      [19:12] headers refused for lack of room, [11:4] jets dropped, [3:2] round
                         count, [1] enable, [0] 1 (both counts modulo 256, cleared by reset)
2      jet dropped       [19:15] sequence number of the dropped jet, [14:12] the beat index that was
                         expected, [11:0] 0
3      invalid setting   [19:16] register select, [15:0] payload bits [15:0] of the configuration beat
====== ================= ============================================================================

The engine number in a status word is the engine's number when the word is made, except in a jet-dropped word,
which carries the number captured with the dropped jet's header.

A status word is queued in time for the chain slot that enters ``res_in`` three cycles after the ring word that
caused it entered ``ring_in``, or two cycles after it when that word breaks a jet.

Configuration registers
-----------------------

A configuration beat (kind 2) addressed to this numbered engine is taken, which means that it acts and leaves as
an empty slot. Its effect is seen by the word in the next slot, so a header right behind a beat that sets the
enable is judged with the new enable. In release 1.1 a beat to the broadcast address also acts, but it is not
taken (section *Broadcast configuration*).

======== ============== ========= ======================================================================
Select   Register       Reset     Effect of the payload
======== ============== ========= ======================================================================
0        round count    3         bits [1:0] give the refit rounds R, 1 to 3. The value 0 is invalid
1        enable         0         bit [0]; a disabled engine takes no header
2        status         \-        the payload is ignored, and a status reply is queued
3 to 15  \-             \-        invalid
======== ============== ========= ======================================================================

Payload bits that the table does not name are ignored, so a round count is invalid when bits [1:0] are 0.

An invalid configuration beat is handled like a valid one, except that it changes no register and queues an
invalid-setting status word.
The round count is captured with each jet when its header is taken, so a change applies to later jets only.
Clearing the enable stops the engine from taking headers. A jet whose header is already taken completes and
returns its result.

Enumeration
-----------

An engine out of reset takes the number in payload bits [3:0] of every enumeration beat (kind 3) that passes
its middle stage, and forwards the beat with those bits replaced by the number plus one, modulo 16. The beat is
not taken. Numbered or not, every engine renumbers itself this way, so one enumeration beat from the dispatcher
numbers a whole row with consecutive numbers, starting from the number that it carries. A result keeps the number
captured with its jet. After reset the engine is unnumbered. An unnumbered engine acts on enumeration beats only
and forwards every other beat unchanged.

In release 1.1 the number 15 is reserved, because 15 is the broadcast address (section *Broadcast configuration*)
and an engine numbered 15 cannot be addressed alone. The dispatcher must therefore number a row of N engines
from at most 15 - N. A row of four, for example, can start from any number up to 11, and an enumeration beat
carrying 11 numbers it 11 to 14.

Broadcast configuration (release 1.1)
-------------------------------------

Release 1.1 lets the dispatcher set a register in all engines of a row with one beat, where release 1.0 needs
one beat per engine. In a configuration beat (kind 2), engine address 15 is the broadcast address. A broadcast
beat acts on every numbered engine that it passes and is taken by none, so it travels the whole ring unchanged.
At the end of the ring the dispatcher discards it, as it does any beat that no engine took. Headers, data beats
and enumeration beats with address 15 behave as in release 1.0, and so does a configuration beat with any other
address. In release 1.0 a configuration beat to address 15 is an ordinary beat, taken by an engine numbered 15.

=========================================== ==========================================================================
Broadcast beat at this engine               Outcome
=========================================== ==========================================================================
Numbered and out of reset                   Acts exactly as a configuration beat addressed to this engine, from the
                                            next slot on. It sets the round count or the enable, or queues a status
                                            reply or an invalid-setting word. The beat leaves on ``ring_out``
                                            unchanged three cycles later.
Unnumbered, or in reset                     Passes unchanged and does nothing.
In the first cycle after its reset ends     Passes unchanged and does nothing, because the engine is unnumbered
                                            until an enumeration beat reaches it.
In a beat slot of a jet that it is taking   The jet breaks and a jet-dropped status word is queued, as for any
                                            other word in that slot (section *Where requests meet*). The
                                            broadcast beat then acts and leaves unchanged.
Status request in a row of N engines        Every numbered engine queues a status reply with its engine number.
                                            An engine whose result queue has no free place discards its reply, as
                                            it does any status word, so up to N replies come back and a dispatcher
                                            must not wait for N.
Numbered 15 (see *Enumeration*)             Acts as at any other numbered engine and leaves unchanged. A beat
                                            meant for this engine alone therefore acts on the whole row.
=========================================== ==========================================================================

Normal operation
----------------

The ring and the result chain each pass through three registers, so every bit of ``ring_in`` appears on
``ring_out`` exactly three cycles later, and every bit of ``res_in`` on ``res_out`` exactly three cycles later,
unless the engine changes the word in its middle stage.

A header (kind 1) addressed to this engine is taken when the engine is numbered, enabled, out of reset and has
room for a whole jet (see Full banks). The header and each of the next eight beats leave as empty slots. The
beat in the slot k after the header (k = 1 to 8) is taken when it is a valid data beat addressed to this engine
with beat index k - 1. The jet is then stored, seeded, refitted R times and given its final pass. Its result
word is inserted into the first empty slot of the result chain that passes the engine's middle result stage, and
it leaves on ``res_out`` three cycles after it would have entered ``res_in``. Results leave in acceptance order.

For an isolated jet at R = 3 and four lanes, the result leaves ``res_out`` at most 200 cycles after the header
entered ``ring_in``. With jets offered back to back, the engine returns one result every 5 x ceil(32/LANES)
cycles at R = 3 (40 cycles at four lanes), and once its banks are full it takes jets at that rate. Beats and results of other engines pass unchanged.

Where requests meet
-------------------

=========================================== ==========================================================================
Case                                        Outcome
=========================================== ==========================================================================
Header finds no room (full banks)           Not taken. The header and its beats pass unchanged, return to the
                                            dispatcher, and the refused count rises by one.
Header while the engine is disabled         Not taken and not counted. The jet passes unchanged.
Header while unnumbered or in reset         Not taken and not counted. The jet passes unchanged.
Data beat that no jet expects               Passes unchanged, even when addressed to this engine.
A beat slot of a jet holds anything else    The jet breaks: it is dropped and a jet-dropped status word is queued
than the expected beat                      with its sequence number. The word in that slot is then handled on its own
                                            merits (a header for this engine may be taken). At three lanes such a
                                            header is refused and counted while the dropped jet's words are still in
                                            the write queues (see *Full banks*). The remaining beats of the dropped
                                            jet are not expected, so they pass unchanged.
Configuration beat during a jet's beats     It occupies a beat slot, so the jet breaks as above, and the
                                            configuration beat acts. It is taken unless it is a broadcast beat
                                            (release 1.1).
Enumeration beat during a jet's beats       As above: the jet breaks and the engine renumbers itself. Beats that
                                            follow carry the old address and pass unchanged.
Configuration during traffic                Acts at once. A new round count applies to jets taken later, and jets in
                                            flight keep the count captured with their headers.
Enumeration during traffic                  Acts at once. Jets in flight keep their captured numbers. Headers must
                                            then carry the new number.
Bank write against a pass read or a         Internal to the engine and invisible at the ports. The write goes first
read-back for the seeder                    and the pass waits a cycle. A read-back waits for a cycle in which its
                                            bank is neither written nor streamed.
Result against a status word in one cycle   The result enters the result queue first, the status word next.
Result queue                                Holds 8 words. Results reserve their places before their final pass, so a
                                            result always finds room. A status word that finds no place that is
                                            neither filled nor reserved is discarded. A reservation and a status
                                            word that meet on the last place: the reservation wins. If a word
                                            leaves the queue in that cycle, both are kept.
Two status words made in one cycle          Both are queued, in either order.
Status reply and a refusal or drop          A reply counts every refusal and drop caused by a word that passed the
                                            middle stage at least four slots ahead of the request. For closer words
                                            the order is free. A word behind the request is never counted.
Result slot already full on the chain       The word waits in the queue for the next empty slot. The chain's own
                                            words always pass unchanged.
=========================================== ==========================================================================

Full banks
~~~~~~~~~~

Each lane has two banks of 256 words. A stored jet occupies one slot in one bank of every lane. At four lanes
each bank holds 32 jets, so the engine holds 64 stored jets. At three lanes each bank holds 16 jets, so the
engine holds 32, and a header is also refused while any lane's write queue still holds words of the previous jet.
The queues need up to three cycles after a jet's last beat to drain, so at three lanes a dispatcher leaves three
slots between a jet's last beat and the next header for the same engine.
A jet stops occupying its slot once its result has entered the result queue. A dropped jet frees its slot at once,
and the next stored jet reuses it.

Reset
-----

``rst_n`` is registered at the pin, and every unit takes a further registered copy. The engine therefore acts on
a word that enters ``ring_in`` or ``res_in`` in cycle t only if ``rst_n`` was high in cycle t. Words that enter
while ``rst_n`` is low pass unchanged, and nothing is taken, enumerated or inserted for them. The ring and chain
registers have no reset, so a reset of one engine never breaks its neighbours' traffic.

Reset clears the jet queue, the contexts, the result queue, the sequence number, the number, the enable and the
round count (to 3). It never clears the SRAM contents. A jet cut by the reset is lost without a word, and its
remaining beats pass unchanged. A word that enters in the first cycle with ``rst_n`` high is handled normally,
so an enumeration beat in that cycle numbers the engine.

At power-up the ring and chain registers hold random words. While ``rst_n`` is low they are passed on, not
cleared. A row of N engines is clean only after the first engine's ``ring_in`` and ``res_in`` have carried empty
slots for at least 3N cycles, so a row-wide reset must hold ``rst_n`` low for at least 3N + 2 cycles with empty
slots at the first engine (14 cycles for a row of four). A reset of one engine alone needs one cycle.

Scan
----

With ``scan_en`` high, every register of the engine shifts through eight chains from ``scan_in[k]`` to
``scan_out[k]``, whose lengths differ by at most one. The chains invert between cells. SRAM contents are not on
a chain. Scan shift runs at 100 MHz. A functional run starts with a reset after any shift.
