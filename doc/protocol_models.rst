Protocol models
===============

The miss, park and replay protocol of the slice and the top, and the slice
pipeline that reads and writes the protocol state, are checked with two small
Murphi models in ``models/``. Both are explicit-state models checked by rumur.
They were written from the specification before the slice and miss handler RTL,
and every counterexample they gave is kept below as a testbench case.

Running the models
------------------

You run both models with::

    make model

which calls ``make -C models``. Each model is translated to C by rumur,
compiled with ``cc -O2 -mcx16 -lpthread`` and run with two threads. The
binaries and the full logs go to ``build/models/``. The run prints one line
per step and a ``PASS`` or ``FAIL`` line per model. A model fails on any
assertion, invariant or liveness error, on a deadlock, and on a run that does
not finish within 300 s. On a failure the rules of the error trace are printed
and the whole trace is in ``build/models/NAME.log``.

rumur comes from the Debian package ``rumur`` (``apt-get install rumur``). The
models are not run in CI.

Results
-------

Both runs are on the project machine with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - messages.m
     - 4,033,519
     - 16,687,551
     - 142 s
   * - pipeline.m
     - 8,936,461
     - 14,043,317
     - 51 s

Message model
-------------

``messages.m`` holds one slice, the top's lists, fetch and write-back engines,
one memory, the fabric and a host. Each slice operation is one atomic step, so
the model checks the protocol and leaves the cycle timing to the pipeline model.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - sets, ways
     - 1 set, 2 ways
   * - destinations, all in that set
     - 3
   * - request slots, MSHRs
     - 2, 2
   * - host requests live at once, per run
     - 3, 3
   * - sequence space
     - 2 (mod 2)
   * - initial credits, retry limit
     - 1, 1
   * - north queue, responses in the fabric
     - 1, 1
   * - park space over both lists
     - 2

The messages are: request, issue, response in any order, response loss,
reissue under a new seq, superseded drop, RETRY with the refusal flag and
resend, miss, park, fill (ok and error), victim write-back with the
read-after-write hold, replay, and the MSHR free report that closes a list. A
fill for an MSHR that is not in Fetch, a replay for an MSHR that is in Fetch or
has nothing parked, a park on a closed list, and a free with entries still
parked are errors.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - at most one way and one MSHR per destination, no cached copy while a
       fetch or a write-back of it is in flight, a pinned way is empty until
       its fill and then holds its MSHR's destination
   * - data
     - the owned copy (way, else write-back in flight, else memory) has the
       next_seq of the issue count, credits plus valid slots equal the initial
       credits, a clean victim equals memory
   * - order
     - a request issues only when every older live request to its
       destination has issued
   * - deadlock
     - from every state the model can reach a state with every MSHR free and
       every list closed, and one with every request completed; no state
       other than the final quiet one is without a move

Under the Transport Context Cache Interface, section Ordering and collisions,
the host resends refused requests in rounds. It sends the refused requests of a
destination again only when every request to the destination has completed,
oldest first and with resend set on the first, and a request refused again
waits for the next round. The model's host follows the looser rule that MC-1
led to, so every round is among its moves. It holds new requests to a
destination while that destination has a live request that has had a RETRY. It
resends a refused request once no older refused request of its destination is
waiting to be resent, and sets resend only on a request with no older live
request to its destination that has had a RETRY.

Left out
~~~~~~~~

* A write-back error. The specification loses that context and counts the
  error, so memory would hold a stale context.
* The fabric status (OK against FABRIC_ERROR), acked_seq and the age counter.
  A slot reaches its age at any moment.
* The credits of the top's FIFOs and the delay of the miss FIFO. The top takes
  a miss record in the step that makes it, and a fill is read and delivered in
  one step, because nothing can change a context while its MSHR is in Fetch.
* Runs with more than three requests. The first version had no budget and
  did not finish within the limit at 2 live requests (more than 30 million
  states in 10 minutes), so the run is cut to three requests in all. MC-1
  needs four requests and was found before that cut.

Pipeline model
--------------

``pipeline.m`` runs the slice pipeline P0 to P3 one clock edge per step. It
holds the tag word, the two way contexts, the request table rows, the slot
flops and the MSHRs, and a second copy of all of them as the one-at-a-time
reference. It contains only the stalls and bypasses of the specification:

* a start 2 cycles or 4 or more cycles after the previous one, never 3,
* the request start condition (a free MSHR and an unpinned way beyond those
  that operations in flight may take),
* forwarding of the context by set and way, the tag word by set and the row
  by slot, from the operation ahead,
* the forwarded tag word compared again, and the retire decision taken in P2
  on the forwarded row,
* both ways' contexts carried from P1 to P2, so that a victim chosen in P2 is
  written back with its own context,
* two-pass reissue, in which pass 2 cancels unless the slot is still valid with
  the seq of pass 1, and the slot is not reallocated between the passes,
* the MSHR match of P0, corrected in P2 as MC-2 and MC-3 require.

Every operation reads the SRAMs at the end of P0 and, apart from reissue pass
1, writes them at the end of P3. The slot flops and MSHRs are written when the
operation decides in P2. With the legal start spacing this is seen by the next
operation exactly as a write in P3 would be.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - sets, ways
     - 1 set, 2 ways
   * - destinations
     - 3
   * - request slots, MSHRs, host tags
     - 2, 2, 2
   * - requests per run
     - 3
   * - sequence space
     - 2
   * - initial credits, retry limit
     - 1, 0
   * - parked operations, responses in the fabric
     - 2, 1

Checks
~~~~~~

At its P2 every operation is decided twice: on the pipeline's view (P0 reads
plus forwarding) and on the reference, which has seen every earlier operation
complete. The outcome, slot, seq, MSHR, victim way, host tag and write-back
must match. Whenever the pipeline is empty, its SRAMs, flops and memory must
equal the reference. A host tag completed twice, an SRAM read and write on one
edge, two ways or two MSHRs for one destination, and an MSHR freed with
operations still parked are errors. Every run is finite, so a state other than
the final quiet one with no move is a lost operation or a deadlock.

Left out
~~~~~~~~

* Reissue under a new seq. With retry limit 1 the run did not finish within
  the limit (more than 53 million states in 300 s), so the limit is 0 and pass
  2 on a hit always ends in TIMEOUT. The message model covers the reissue.
* The refusal flag and resend. They travel with the context on the same
  forwarding path as credits.
* Fill errors, the AXI side and the top. A fill takes its context from memory
  at once.
* Forwarding by set. With one set the set always matches, so a fault in the
  set compare is not seen.
* Source priority. Any ready source may start, which covers the priority
  order. Aging and response loss happen only while the pipeline is empty.

Decisions
---------

The models had to settle these points, which the specification must state.

* Forwarding source. With starts two cycles apart, the operation ahead has
  left P3 when this operation is in P2. The model forwards the write of the
  operation that left P3 at the previous edge, which the RTL can hold in a
  register for one cycle or capture in P1.
* A reissue pass 2 that finds a live MSHR of its destination already filled
  waits for any MSHR to be freed. Waiting for a fill that has already
  happened would hang the slot.
* The parked mark of a slot is cleared when a response parked for it is
  replayed, whatever the outcome. A response that allocates an MSHR on a miss
  marks its slot parked too.
* At most one write-back per destination can be in flight, because the fetch
  is held until the B response. The 16-entry write table can still fill with
  other destinations, so the miss handler must stop taking miss records while
  the table is full.
* A response still in the fabric when its seq is used again is taken as lost,
  because the 24-bit seq space outlives any fabric delay.

Testbench cases
---------------

MC-1: a new request overtakes a refused one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the message model with the resend rule as first written (resend only
on the oldest refused request). The fault is in the interface rule. A request
resent with resend set clears the refusal flag when it issues, and a request
behind it that was refused meanwhile, or that had not yet been answered, is
then overtaken by a newer request that finds the flag clear.

Drive, with destination D not cached and its context holding 1 credit:

1. Send requests A, B and C to D, back to back, resend clear.
2. A misses, B and C park. After the fill A issues and takes the credit.
   B gets RETRY and sets the refusal flag.
3. Resend B with resend set before the completion of C arrives. C gets RETRY.
4. Return the response to A. Then B issues and clears the flag.
5. Return the response to B.
6. Send a new request E to D with resend clear.

With the first rule E issues while C is refused. With the corrected rule the
host holds E while C has had a RETRY and has not completed otherwise, resends
C with resend clear (B is older and has had a RETRY), and C issues before E.
The testbench host must follow the corrected rule, and the check is the issue
order A, B, C, E on ``fab_tx_``.

MC-2: two misses to one destination two cycles apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the MSHR match in P0 only. A decides its miss
in P2 in the cycle in which B runs its P0 match, so B's match misses A's new
MSHR, the forwarded tag word shows no hit, and B allocates a second MSHR for
the same destination. Two fetches follow and the ownership rule is broken.

Drive on one slice, with destination D not cached and both MSHRs free:

1. Start request A to D at cycle 0.
2. Start request B to D at cycle 2.

Expected: one fetch of D, B parked behind A on A's MSHR, and both replayed in
order after the fill.

MC-3: a request starts two cycles after the replay that frees its MSHR
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the pipeline model with the P0 match used as is. B's P0 match sees the
MSHR live, the replay ahead frees it in its P2 in the same cycle, and B parks on
a freed MSHR. The top has closed the list, so B is never replayed and its
host_tag never completes.

Drive on one slice, with destination D not cached:

1. Send request A to D. A misses and parks.
2. Return the fill. The replay of A starts at cycle t and frees the MSHR.
3. Start request B to D at cycle t + 2.

Expected: B hits the way filled for D (from the forwarded tag word) and issues
or gets RETRY. It is never parked.

The fix for MC-2 and MC-3 is placed in P2. The P0 match is corrected with the
MSHR change of the operation ahead: an allocation for the same dest_id becomes
a match on that MSHR, and a free of the matched MSHR makes it no match. This is
the same as matching again in P2 on the MSHR flops, but costs one dest_id
compare and one MSHR number compare in P2.
