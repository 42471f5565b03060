Status words against reservations
=================================

The interface gives the result queue eight places. A result reserves its place before its final pass, so it
always finds room, and a status word that finds no place neither filled nor reserved is discarded. Where a
reservation and a status word meet on the last place, the reservation wins. No bench run had sent a status request
while reservations stood in a queue that was not certainly full, so we added the ``reservations`` run (with
``settings`` and the checks of the first empty slot, doc/verification.rst). It holds the chain full of other
engines' words while isolated jets fill the queue, then sends status requests and invalid configuration beats with
two places left and with one.

Failure
-------

With the RTL of 969779c the run failed at four and at three lanes, in its last part. There the queue holds seven
results and one status word, the next jet waits for room, and a request goes into every slot while one empty chain
slot opens. A result was lost and another left twice:

.. code-block:: text

   ERROR cycle 3444: result of workload jet 8 (seq 8, R=3): expected engine 5 seq 8 ratios 576 457, seen engine 5 seq 14 ratios 345 538
   ERROR cycle 3454: status word 6a10000f inserted at 3451 with none expected
   2 errors in run reservations
   BENCH FAIL

A probe of ``u_results`` in a copy of the bench showed the sequence. When sequence 7 leaves, the queue holds seven
words and no reservation. In the next cycle the scheduler chooses the final pass of sequence 14 on ``can_reserve``,
and in the same cycle the queue accepts a status word into the last place, because the scheduler's ``reserve`` is
registered and reaches the queue one cycle after the choice (``pass_scheduler.sv``, the ``reserve`` register). The
reservation then arrives with all eight places filled, so nine are counted, and the result of sequence 14 is
written over the oldest word, sequence 8.

Fix
---

The queue now drops the status word again when a reservation arrives to a full queue
(``result_queue.sv``, ``evict``). Since two final passes are at least a pass of eight reads apart, only a status
word accepted in the cycle of the choice can have filled the last place, and it is the newest word, so it has not
left. The reservation wins, as the interface says. The result's place, the tail and the count follow from that
cycle on, and the word is never offered to the chain.

Making ``reserve`` combinational would have met the interface in the same way, but the choice arrives at the
``reserve`` register with 45 ps to spare at SS on the fourth pass's database, and the queue's accept logic and its
entry enables would have added several levels. The queue's own paths had room: the tail registers had 404 ps and
the entries 360 ps of setup slack at SS (OpenSTA on sign-off's netlist and SS parasitics of the fourth pass).

Result
------

With the fix every bench run passes at four and at three lanes, with the clock-gate monitor too, and the
ring-side unit bench passes. The latency run gives the same cycles as its record (182 at four lanes, 194 at three),
so the record stands. The fix changes the netlist, so the layout was built again from a clean checkout (run record
*Release 1.0*).
