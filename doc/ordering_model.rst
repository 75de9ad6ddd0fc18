Memory-ordering model
=====================

The dependence edges are the scheduler's ordering protocol. A predicted load
gets an edge to one older store, and the edge must clear when that store's
address resolves or when the store is flushed together with the load. A lost
clear hangs the load, and a missed edge lets it issue before its store. Two
Murphi models under ``model/`` check these rules, run by
``make model`` with rumur (Debian package ``rumur``). The verifiers are
compiled with ``cc -O2 -mcx16`` and run on one thread.

Both models are at the smallest size at which requests collide: two
store-queue entries, three scheduler entries, and (in the pipeline model) two
dispatch slots. Two store-queue entries are enough for the store-queue index
to wrap and for a predicted distance to reach past the oldest store into a
free slot.

Each model holds two sides. The scheduler side is the north band's unresolved
vector and store tail and the tiles' rows (valid, ROB ID, dependence row, age
row). The core side is a small ROB with each op's kind, store pointer, entry
and state (waiting, issued, resolved), and for a predicted load the store
that it must wait for. The core side sends only what the interface allows and
checks everything that comes back.

Message model
-------------

``model/edges.m`` treats each message as one atomic step.

==================  ==========================================================
message             scheduler's action
==================  ==========================================================
store dispatch      takes the lowest free entry, sets its unresolved bit,
                    advances the tail
load dispatch       takes the lowest free entry; if predicted, sets an edge to
                    (store-queue index minus distance) mod 2 when that bit is
                    set
issue               any valid row without an edge leaves
resolution          clears the store's bit and its column in every row
flush               kills rows younger than ``flush_rob_id``, clears bits from
                    ``flush_sq_index`` up to the tail, and the tail takes
                    ``flush_sq_index``
==================  ==========================================================

The core also commits ops from the head of its ROB, which the scheduler does
not see. A flush names the first flushed op's position. It covers a flush of
no store (``flush_sq_index`` equal to the tail) and a flush of both stores
(``flush_sq_index`` with the tail's index and the other wrap bit).

A message that a state doesn't expect is an error. The scheduler side reports
a store dispatch away from the tail or onto a set bit, a resolution of a
store whose bit is clear, and a flush range wider than the store queue. The
core side reports an issue of an op that it does not hold as waiting in that
entry, and a load issued before its predicted store resolved.

Pipeline model
--------------

``model/pipeline.m`` fires one rule per ``clk_core`` edge. Each rule samples
a dispatch group (each slot idle, a store, or a predicted load with distance
0 or 1), a resolution on each store-queue index, and a flush, and updates
every flop from the values before the edge.

=======  =====================================================================
edge     action on the group sampled at E0
=======  =====================================================================
E0       slots accepted when ``disp_ready`` is high; entries are the lowest
         free ones (neither valid nor held by a group in flight), in slot order
C1       edge decision from the unresolved vector, with the stores of older
         slots of the same group and of the group ahead counted as
         unresolved, and a resolution sampled at E0 counted as resolved
E1       bundle registered; ops younger than a flush sampled at E0 are killed
         but keep their entries; the store tail counts the group's stores
E2       row written whole, without an op killed by a flush sampled at E1,
         with the edge cleared by a resolution sampled at E1; every other
         resident row clears the entry's age column; the group's stores set
         their unresolved bits
E3       pick: ``grant = req & ~|(req & age_row)`` per port; the grant clears
         the row
E4       issue flops, without an op younger than a flush sampled at E3 or E2
E5       the AGU samples the issue
=======  =====================================================================

A request flop is a valid row with an empty dependence row, so it is computed
rather than stored. ``disp_ready`` is registered as the number of free entries
minus the slots accepted at this edge, at least two.

Properties
----------

======================================================  ======================
property                                                models
======================================================  ======================
every edge points at a live, unresolved, older store    both
stores carry no edge                                    both
unresolved bits name live, unresolved stores            both (exact match in
                                                        the message model)
store tail matches the core                             message
each waiting op owns exactly its row                    message
a waiting load has its edge                             message
age rows follow program order                           pipeline
at most one grant per port                              pipeline (error)
a bundle never writes over a valid row                  pipeline (error)
every op drains once dispatch and flush stop            both (liveness)
======================================================  ======================

In the pipeline model a resolution or flush is applied one edge after it is
sampled, so the first and third properties exempt the store bits and rows
that a captured event is about to clear. The liveness property is checked
from every reachable state. A ghost rule may stop dispatch and flush, and the
property asks that the core then reaches an empty ROB by issue, resolution
and commit alone. That covers both "every edge clears" and deadlock, because
a load held by a stale edge or a lost op never leaves the ROB. Rumur's own
deadlock check (stuttering) is also on.

Decisions made in the models
----------------------------

The plan and the interface leave these open, and the models fix them. The
RTL must follow the first three.

* The unresolved bit of a store is set at E2, with its row write. That is why
  the group ahead's stores must count as unresolved in C1, and the model
  shows that the rule is needed (see below).
* The store tail counts a group's stores at E1. A flush sampled at E0 clears
  bits from ``flush_sq_index`` up to the tail counted with the stores of the
  group sampled at E0, and the tail then takes ``flush_sq_index``. The plain
  registered tail fails (finding 1).
* A resolution sampled at the edge where a store's bit is set can't happen,
  because a store resolves only after its own issue. The models let a
  resolution come at any edge after the AGU sampled the store.
* A flush may name any op in the ROB, including ops of the group sampled at
  the flush's own edge, since the interface kills only the younger ones.
* ROB IDs are 3 bits, and X is younger than the flush when (X - F) mod 8 lies
  in 1 to 4. The pipeline model keeps IDs relative to the ROB head (each
  commit lowers every stored ID by one), which loses nothing because the
  scheduler compares IDs only by difference.
* The core commits finished ops at once in the pipeline model, so
  store-queue entries are reused as early as possible. The message model
  commits at any time.

Sizes and results
-----------------

=========  ==========  =======  ==========  =========  ==============  ======
model      SQ entries  entries  slots       ROB ops    states          time
=========  ==========  =======  ==========  =========  ==============  ======
edges      2           3        1 (atomic)  4          1,036,416       48 s
pipeline   2           3        2           3          422,240         161 s
=========  ==========  =======  ==========  =========  ==============  ======

Times are for one thread at ``-O2``. Both pass with the decisions above.

What the models leave out
-------------------------

* Wakeups and base-register readiness. Every op is address-ready, so an
  entry waits only on its edge.
* The second load pipe. Loads use one port and stores the other, which keeps
  the one-grant-per-port check but not a choice of port.
* Unpredicted loads. An unpredicted load behaves like a predicted load whose
  target is resolved, which both models reach.
* The predictor table, its training and decay. A load's prediction and
  distance are free inputs, which covers every table state.
* Payloads other than the ROB ID and store-queue index, the register port and
  resets.
* In the pipeline model the ROB holds three ops, not four. At four the run
  passed 2.2 million states without finishing in ten minutes. The message
  model keeps four.
* Dispatch stalls are shown only as a group that is not presented, because a
  held group changes nothing in the ordering state.

Findings
--------

**Finding 1: flush range behind a store of the same edge.** A flush sampled
at the same edge as a group that holds a store older than the flush (the
interface allows this, since only younger ops of that group are killed) has
``flush_sq_index`` past the registered tail, because the core's pointer
already counts that store. Read from ``flush_sq_index`` up to the registered
tail, the range covers the whole ring and clears the bits of every live
older store. The pipeline model reports it in two edges, and a later
predicted load on such a store gets no edge and issues before the store.
The fix is to end the range at the tail counted with the stores of the group
sampled at the flush's edge, which the model uses. Bench test
``flush_with_older_store_same_edge``:

#. An older store S2 (ROB ID 3, index 2) is dispatched and stays unresolved.
   The predictor entry of load L's PC is trained to distance 1.
#. Edge E0: slot 0 is a store S3 (ROB ID 5, index 3), and a flush is
   sampled with ``flush_rob_id`` 5 and ``flush_sq_index`` 4 (no store is
   flushed).
#. Edge E2: load L (ROB ID 6, index 3) is dispatched.
#. Expected: L does not issue. After S2's resolution is sampled at edge Er,
   L is on the issue pins no earlier than the cycle after Er + 3. S3 still
   issues.

The checks below were made by breaking one rule in a scratch copy of a model
(never committed). Each broken copy failed, with the counterexample given,
and each is kept as a bench test of the rule it broke. Edges are counted from
the store's dispatch at E0, and ``sta`` is the store-address event.

==========================  ====================  ==============================
rule removed                reported              bench test (stimulus, expected)
==========================  ====================  ==============================
wrap bit in the flush       unresolved vector     ``flush_all_stores``: two
range (message model)       mismatch after a      stores dispatched, flush with
                            flush of both stores  ``flush_sq_index`` equal to
                                                  the tail's index and the other
                                                  wrap bit; a store dispatched
                                                  after it into the same entry
                                                  and a load predicted on it
                                                  wait for its ``sta`` and
                                                  issue after it
group-ahead store counts    load issued before    ``edge_group_ahead``: store
as unresolved               its store resolved    at E0, predicted load
                                                  (distance 0) at E1; the load
                                                  issues only after the store's
                                                  ``sta``
older slot of the same      load issued before    ``edge_same_group``: store in
group counts                its store resolved    slot 0 and predicted load in
                                                  slot 1 of one group; as above
C1 resolution bypass        edge to a resolved    ``sta_at_load_edge``: store
                            store                 issued, then its ``sta`` and
                                                  the predicted load at the
                                                  same edge; the load issues
                                                  within 5 cycles
C2 resolution bypass        edge to a resolved    ``sta_one_after_load``: the
                            store                 ``sta`` one edge after the
                                                  load's dispatch; the load
                                                  issues within 5 cycles
south band drops on a       issue of an op the    ``flush_at_request_edge``:
flush of the last two       core does not hold    a flush sampled at the edge
cycles                                            that sets the victim's
                                                  request flop; the victim is
                                                  on the pins at most in the
                                                  cycle after the flush's edge
==========================  ====================  ==============================

Running
-------

``make model`` regenerates and compiles both verifiers in ``build/model/``
and runs each under a 300 s limit. It fails when rumur is missing, when a
verifier reports an error, or when a run exceeds the limit. Each log is kept
as ``build/model/NAME.log``, and a counterexample trace is printed there in
full.
