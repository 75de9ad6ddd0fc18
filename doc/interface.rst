=========
Interface
=========

The scheduler ``miq`` is seen through six interfaces on ``clk_core`` (dispatch, issue,
wakeup, store address, violation and flush) and a register port on ``clk_cfg``. Every
``clk_core`` input is registered at the pins before the logic uses it, except that the
next value of ``disp_ready`` counts the slots being accepted at the pins. Every output
except ``iss_valid`` comes straight from a flop, gated only by the registered reset of
its own domain. ``iss_valid`` also passes the south band's flush compare after its flops
(see Flush). This document says what can be seen at those pins, cycle by cycle, and is
written so that a reference model can be built from it without the RTL. The pipeline
behind the pins is described in the specification.

Counting cycles
===============

The edges of ``clk_core`` are numbered from the edge that samples a request, E0, so E1 is
the next rising edge and E-1 the one before. A value "sampled at Ek" was on the pins
just before Ek. A flop "registered at Ek" drives the pins in the cycle after Ek, and the
receiver samples it at Ek+1. Edges of ``clk_cfg`` are written F0, F1 and so on.

Vectors are packed with element i at ``[i*W +: W]``, element 0 in the low bits, for
every per-slot, per-port and per-bus field. Slot 0 of a dispatch group is its oldest op.
The sizes below are for ``ENTRIES`` = 96 (``ROWS`` = 12), as set in ``miq_pkg``.

Ports of ``miq``
================

Input budgets are the latest arrival and output budgets the time needed outside, both
counted from the mean clock arrival at the registers, in mode ``func``. The drive on
every input is ``BUFx2_ASAP7_75t_R`` (``BUFx8_ASAP7_75t_R`` on the clocks), and every
output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 10 8 20

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
   * - ``clk_core``
     - 1
     - in
     -
     - west
     - 1.111 ns period
   * - ``rst_core_n``
     - 1
     - in
     - asynchronous
     - west
     - none (synchronized)
   * - ``clk_cfg``
     - 1
     - in
     -
     - west
     - 10 ns period
   * - ``rst_cfg_n``
     - 1
     - in
     - asynchronous
     - west
     - none (synchronized)
   * - ``disp_valid``
     - 4
     - in
     - ``clk_core``
     - north
     - 400 ps in
   * - ``disp_ready``
     - 1
     - out
     - ``clk_core``
     - north
     - 400 ps out
   * - ``disp_payload``
     - 4 x 48
     - in
     - ``clk_core``
     - north
     - 400 ps in
   * - ``disp_base_tag``
     - 4 x 10
     - in
     - ``clk_core``
     - north
     - 400 ps in
   * - ``disp_base_ready``
     - 4
     - in
     - ``clk_core``
     - north
     - 400 ps in
   * - ``disp_port``
     - 4 x 2
     - in
     - ``clk_core``
     - north
     - 400 ps in
   * - ``disp_pc``
     - 4 x 11
     - in
     - ``clk_core``
     - north
     - 400 ps in
   * - ``iss_valid``
     - 3
     - out
     - ``clk_core``
     - south
     - 450 ps out
   * - ``iss_entry``
     - 3 x 7
     - out
     - ``clk_core``
     - south
     - 450 ps out
   * - ``iss_payload``
     - 3 x 48
     - out
     - ``clk_core``
     - south
     - 450 ps out
   * - ``wake_valid``
     - 6
     - in
     - ``clk_core``
     - east
     - 580 ps in
   * - ``wake_tag``
     - 6 x 10
     - in
     - ``clk_core``
     - east
     - 580 ps in
   * - ``sta_valid``
     - 2
     - in
     - ``clk_core``
     - east
     - 500 ps in
   * - ``sta_index``
     - 2 x 6
     - in
     - ``clk_core``
     - east
     - 500 ps in
   * - ``viol_valid``
     - 1
     - in
     - ``clk_core``
     - east
     - 500 ps in
   * - ``viol_pc``
     - 11
     - in
     - ``clk_core``
     - east
     - 500 ps in
   * - ``viol_distance``
     - 6
     - in
     - ``clk_core``
     - east
     - 500 ps in
   * - ``flush_valid``
     - 1
     - in
     - ``clk_core``
     - west
     - 560 ps in
   * - ``flush_rob_id``
     - 10
     - in
     - ``clk_core``
     - west
     - 560 ps in
   * - ``flush_sq_index``
     - 7
     - in
     - ``clk_core``
     - west
     - 560 ps in
   * - ``cfg_req``
     - 1
     - in
     - ``clk_cfg``
     - west
     - 4 ns in (40%)
   * - ``cfg_write``
     - 1
     - in
     - ``clk_cfg``
     - west
     - 4 ns in (40%)
   * - ``cfg_addr``
     - 4
     - in
     - ``clk_cfg``
     - west
     - 4 ns in (40%)
   * - ``cfg_wdata``
     - 32
     - in
     - ``clk_cfg``
     - west
     - 4 ns in (40%)
   * - ``cfg_ack``
     - 1
     - out
     - ``clk_cfg``
     - west
     - 4 ns out (40%)
   * - ``cfg_rdata``
     - 32
     - out
     - ``clk_cfg``
     - west
     - 4 ns out (40%)
   * - ``scan_en``
     - 1
     - in
     - both
     - west
     - held at 0 in ``func``, 4 ns in (40%) in ``shift``
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``
     - 71
     - in
     - ``clk_core``, the last chain ``clk_cfg``
     - west
     - 222 ps in (the last chain 2 ns) in ``func``, 4 ns in in ``shift``
   * - ``scan_out``
     - 71
     - out
     - ``clk_core``, the last chain ``clk_cfg``
     - west
     - 222 ps out (the last chain 2 ns) in ``func``, 4 ns out in ``shift``

The payload is opaque except for two fields, which the scheduler reads.

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - bits
     - field
   * - ``[9:0]``
     - ROB ID, a 9-bit index with a wrap bit in bit 9
   * - ``[15:10]``
     - store-queue index: a store's own entry, or a load's youngest older store
   * - ``[47:16]``
     - opaque, issued unchanged

``disp_port`` is 0 for load pipe 0, 1 for load pipe 1 and 2 for the store-address pipe,
so port 2 marks a store. The sender never presents 3.

Dispatch
========

A slot transfers at an edge where ``disp_valid[s]`` is high and ``disp_ready`` (as driven
in the cycle before that edge) is high. The four slots of a group transfer at the same
edge, and a group may have holes. A slot's fields carry no meaning while its
``disp_valid[s]`` is low. While a slot is valid and not accepted, the sender holds all
its fields stable, except that ``disp_base_ready`` may rise and that the slot is
withdrawn after a flush (see the flush contract below). Stores are presented in
store-queue order, so each store's ``payload[15:10]`` equals the store tail modulo 64.
The tail is a 7-bit count (with a wrap bit) that is 0 after a core reset, rises by one
for each accepted store in slot order, and takes ``flush_sq_index`` at a flush.

Allocation
----------

Entries are numbered 0 to 95. The rule is exact, because ``iss_entry`` shows its
result. Let V\ :sub:`k` be the set of entries valid after Ek, A\ :sub:`k` the entries
given to the group accepted at Ek (every valid slot, whether a flush kills it or not)
and F\ :sub:`k` = not (V\ :sub:`k` or A\ :sub:`k` or A\ :sub:`k-1`).

* P\ :sub:`k`, registered at Ek, is the four lowest-numbered entries of F\ :sub:`k-1`.
* The group accepted at Ek gives its valid slots, in slot order, P\ :sub:`k`\ [0],
  P\ :sub:`k`\ [1] and so on. A group whose slots 1 and 3 are valid gives P\ :sub:`k`\ [0]
  to slot 1 and P\ :sub:`k`\ [1] to slot 3.
* ``disp_ready`` registered at Ek is 1 when the size of F\ :sub:`k-1` minus the number of slots
  accepted at Ek is at least 4, the core is out of reset, and the core took in its
  configuration at Ek-1 or before.

An entry leaves V at the edge of its grant, of its kill by a flush, or never enters it
when its op is killed before the write. An entry granted at Ek-1 is therefore free in
F\ :sub:`k-1` and can go to the group accepted at Ek. Because every accepted group stays
counted in A for two edges and is in V from its write on, ``disp_ready`` never accepts a
group that has no room. For example, with 88 entries valid and none ready, a group
accepted at Ek-1 and another at Ek fill the last eight entries, and ``disp_ready`` is
registered low at Ek.

Base readiness and the rename contract
--------------------------------------

Let an op be first presented in slot s at Ep (the first edge at which the slot is valid
with this op) and accepted at Ea. It enters the scheduler ready when ``disp_base_ready[s]``
is high at Ea, or when a wakeup with its base tag was sampled at any edge from Ep-1 to
Ea. Wakeups sampled at Ea+1 are applied when the entry is written, and later ones to
the resident entry, so an op is never left waiting on a wakeup sampled at Ep-1 or later.

Rename must reflect in ``disp_base_ready`` every wakeup sampled at Ep-2 or earlier, and
every wakeup sampled while the core ignores events after a core reset (up to Ex+2, see
below). An op held on the pins through a core reset counts as first presented at Ex+3.
That is the whole contract. In particular the sender never has to update
``disp_base_ready`` while a slot waits: the north band keeps one sticky bit per slot that
collects matching wakeups while the slot is valid and not accepted. The sticky bit of a
slot is cleared at an edge where the slot is accepted, where ``disp_valid[s]`` is low, or
where a flush is sampled that its op is younger than, so a slot that is withdrawn or
replaced after a flush starts afresh.

As examples, take a load with base tag 37 accepted at E0, first presented at E0. A wakeup
of 37 sampled at E0 or at E-1 makes it ready, and one sampled at E-2 must already be in
``disp_base_ready``. If instead the load is first presented at E-5 and waits with
``disp_ready`` low until E0, a wakeup of 37 sampled anywhere from E-6 to E0 makes it ready.

Dependence edge at dispatch
---------------------------

A load (port 0 or 1) is predicted when ``PRED_EN`` is set in the core and the counter of
its predictor entry is 2 or more. The entry is read in the cycle after Ea, at index
``pc[6:0] ^ {3'b000, pc[10:7]}`` of its ``disp_pc``, and its target store is
``(payload[15:10] - distance) mod 64``. The load gets an edge to that store when the
store is unresolved, which means any of the following:

* its bit is set in the unresolved-store vector (a store accepted before Ea-1 and not
  yet resolved or flushed),
* a store with that index sits in an older slot of the same group,
* a store with that index was accepted at Ea-1 and not killed by a flush sampled at
  Ea-1,

and no store-address event naming the index was sampled at Ea or Ea+1. A resolution
sampled at Ea+2 or later clears the edge at the next edge. Stores never get an edge.

Issue
=====

Each entry keeps one request flop per port. After Ek the request for port p of entry e is
set when e is valid, its base is ready, it has no dependence edge, its ``disp_port`` is p,
and it was not granted at Ek. The state after Ek takes in the entry's write (if Ek is its
write edge) and every event sampled at Ek-1.

The pick in the cycle after Ek grants, on each port, the oldest entry whose request is
set. Older means accepted at an earlier edge, or in a lower slot of the same group. The
grant is registered at Ek+1 and clears the entry's valid and request flops at that edge.
The tile muxes the payload in the next cycle, and the issue flops are registered at
Ek+2, so the op is on ``iss_*`` in the cycle after Ek+2 and the pipe samples it at Ek+3.
At most one op issues per port per cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40

   * - port
     - bits
     - meaning
   * - ``iss_valid[p]``
     - 1
     - an op issues on pipe p in this cycle
   * - ``iss_entry[p*7 +: 7]``
     - 7
     - its entry number, as given by allocation
   * - ``iss_payload[p*48 +: 48]``
     - 48
     - its payload, as dispatched

``iss_entry`` and ``iss_payload`` carry no meaning while ``iss_valid[p]`` is low. An op
accepted at E0 that is ready and free of edges, with no older requester on its port, is
written at E2, requests at E2, is granted at E3, is registered for issue at E4 and is
sampled by the pipe at E5. A wakeup or resolution sampled at E0 that makes a resident
entry eligible sets its request at E1, and the pipe samples the op at E4.

.. list-table:: Effects counted from the sampling edge E0
   :header-rows: 1
   :widths: 30 26 30

   * - sampled at E0
     - takes effect
     - seen at the pins
   * - group accepted
     - P at E0, entry written at E2, request at E2 at the earliest
     - pipe samples the op at E5 at the earliest
   * - ``disp_valid & disp_ready``
     - counted in ``disp_ready`` registered at E0
     - ``disp_ready`` in the cycle after E0
   * - wakeup
     - ready at E1 (residents and the write at E1), dispatch window as above
     - pipe samples the op at E4 at the earliest
   * - store address
     - column clear and unresolved bit clear at E1
     - pipe samples the waiting load at E4 at the earliest
   * - violation
     - predictor entry written at E1
     - loads accepted at E1 or later use it
   * - flush
     - kills at E1, unresolved vector and tail at E1
     - issues registered at E1 and E2 dropped, killed entries free for the group
       accepted at E2 (those of the group accepted at E0 for the group at E3)
   * - grant registered at E0
     - valid cleared at E0
     - entry free for the group accepted at E1

Store-address, wakeup and violation events
==========================================

A wakeup bus i carries a 10-bit tag when ``wake_valid[i]`` is high. Every entry whose
base tag matches any valid bus becomes ready, and so do ops in dispatch as described
above. Several buses may carry the same tag. A tag that matches nothing is ignored.

A store-address bus j names, when ``sta_valid[j]`` is high, a store whose address has
resolved. The store must have been dispatched and issued. Its bit in the unresolved-store
vector is cleared and its column is cleared in every entry at the next edge. Both buses
may name the same store.

While a bus's valid is low, its other fields carry no meaning and may hold any value; the
bench drives random values there (a stuck-at-one mutant of a store-address valid survived while
it drove zeros).

A violation (``viol_valid``) trains the predictor entry of ``viol_pc`` at the next edge:
its distance becomes ``viol_distance`` and its counter rises by one, saturating at 3.

Flush
=====

A flush carries ``flush_rob_id``, the last ROB ID to survive, and ``flush_sq_index``,
the pointer (with its wrap bit) of the oldest store that the flush kills or that is not
yet accepted at the flush's edge, which is the tail when no accepted store is killed.

An op X is younger than the flush when ``(X.rob_id - flush_rob_id) mod 1024`` is in 1 to
512. The op with ID ``flush_rob_id`` itself survives. This one function is used
everywhere, in the tiles, the north band, the south band and the reference model. It
stays right when the ROB is full. With the head at ID 5 and 512 ops live, the youngest
op is ID 516 (wrap bit 1, index 4). To flush the whole ROB, the head included, the sender
gives ``flush_rob_id`` = 4. Then ID 5 gives 1 and ID 516 gives 512, so every live op is
younger, while ID 4 itself gives 0 and is not.

A flush sampled at E0 kills at E1 every younger resident entry, every younger op of the
group accepted at E-1 (its entry is written at E1 as not valid) and every younger op of
the group accepted at E0. Ops accepted at E1 and later are taken as the correct path,
since the new path's ROB IDs are younger than the flush too.

Flush contract. The sender must have withdrawn or replaced every op younger than a
flush sampled at E0 by E1, so that no wrong-path op is on the dispatch pins at E1 or
later. The ops that the sender takes away were never accepted and have no effect.

Ops on the issue pins in the cycle right after E0 (sampled by the pipes at E1) were
registered before the flush was known and can be younger than it. The pipes drop them by
ROB ID. A row that a flush sampled at E0 kills drops a grant of E1, and the south band
holds ``iss_valid`` low in the cycle after E1 for an op registered at E1 that is younger
than that flush, so ops registered at E1 and E2 that are younger never raise
``iss_valid``. From the pipes' sample at E2 on, no issued op is younger than the flush,
apart from correct-path ops accepted after E0, which cannot reach the pins before E5.

At E1 the flush also clears the unresolved-store vector from ``flush_sq_index`` up to,
but not including, the tail, and the tail takes ``flush_sq_index``. The tail counts every
store accepted at E0 or before, and a store of the group accepted at E0 that the flush
kills sets nothing. Both pointers carry the wrap bit, so the number of flushed stores is
``(tail - flush_sq_index) mod 128``, from 0 to 64, and the cleared bits are
``(flush_sq_index + i) mod 64`` for i below that number.

* Flush of no store. Stores 10 to 12 are unresolved and the tail is 13 (wrap 0). A flush
  with ``flush_sq_index`` = 13 flushes 0 stores and clears nothing.
* Flush of every store. 64 stores are in flight, the oldest at index 13 with wrap 0, so
  the tail is 77 (index 13, wrap 1). A flush with ``flush_sq_index`` = 13 flushes 64
  stores, clears all 64 bits and sets the tail to 13.
* Flush with an older store waiting. The tail is 63 (wrap 0), and a group whose store at
  63 is older than the flush waits with ``disp_ready`` low. ``flush_sq_index`` is 63, so
  no store is flushed, and the waiting store is accepted later at 63.

A load with an edge to a flushed store is younger than that store, so the same flush
kills it.

Predictor
=========

The table has 128 entries in flops, each with a 6-bit distance and a 2-bit counter,
indexed by ``pc[6:0] ^ {3'b000, pc[10:7]}``. Dispatch reads it in the cycle after the
acceptance edge Ea, so it sees every write made at Ea or before. Training happens on
violations, at the edge after the violation is sampled.

Decay. The core counts its own configured edges. When ``DECAY`` is not 0, every counter
above 0 falls by one at every edge E\ :sub:`c + n*DECAY` (n = 1, 2 and so on), where
E\ :sub:`c` is the edge at which the core took in its first configuration after its
reset, one edge before ``disp_ready`` is first registered high. The count is kept when
``DECAY`` changes. At each edge where the count plus one is at least the current ``DECAY``
the counters fall and the count returns to 0, so a smaller new value that the count has
passed causes a decay at the next edge. With ``DECAY`` = 0 the count stays at 0, and a
table clear also returns it to 0.

Table clear. A write of ``CTRL.CLEAR`` sets every counter to 0 at the ``clk_core`` edge
at which the core takes in the transfer that carries it. Distances keep their values,
because a distance is read only while its counter is 2 or more, and a training write
replaces it before that.

``PRED_EN`` only gates prediction. Training, decay and clear go on while it is 0.

Register port
=============

A transfer completes at a ``clk_cfg`` edge where ``cfg_req`` and ``cfg_ack`` are both
high. The requester holds ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
until then. At an edge F0 that samples ``cfg_req`` high while ``cfg_ack`` is low, the
block registers ``cfg_ack`` high, performs a write, or registers read data on
``cfg_rdata``. The requester samples ``cfg_ack`` at F1, which completes the transfer, and
``cfg_ack`` is registered low at F1. ``cfg_rdata`` carries the read data while
``cfg_ack`` is high after a read and is 0 in every other cycle. A requester that keeps
``cfg_req`` high after F1 starts the next transfer, which the block takes at F2, so
transfers can follow every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 8 12 40

   * - address
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0x0
     - CTRL
     - 0
     - RW
     - 1
     - ``PRED_EN``, loads may predict
   * - 0x0
     - CTRL
     - 1
     - W
     - 0
     - ``CLEAR``, writing 1 clears the predictor table, reads 0
   * - 0x1
     - DECAY
     - 15:0
     - RW
     - 0x0400
     - decay interval in ``clk_core`` cycles, 0 turns decay off
   * - 0x2
     - STATUS
     - 0
     - R
     - 0
     - ``SYNCED``, the core holds the values of every completed write
   * - 0x3 to 0xF
     -
     -
     -
     - 0
     - read 0, writes are ignored and have no effect on ``SYNCED``

Bits not listed read 0 and ignore writes. A write to STATUS is ignored and has no effect
on ``SYNCED``.

Crossing to the core. The ``clk_cfg`` side sends ``PRED_EN``, ``DECAY`` and a clear
request to the core in a loop of four-phase request and acknowledge transfers through
two-flop synchronizers. A ``CLEAR`` write is held pending until the next transfer is
loaded, and that transfer carries the clear. Several ``CLEAR`` writes carried by one
transfer give one clear, and a write made at the edge that loads a transfer waits for the
next one. A ``clk_cfg`` reset drops a pending clear, and neither reset makes a transfer
carry a clear. The three values of one transfer take effect at one ``clk_core`` edge.
``SYNCED`` reads 1 once the core has acknowledged a transfer that the ``clk_cfg`` side
started after the last write took effect and after the last ``clk_cfg`` reset ended.

The ``clk_core`` edge at which a written value takes effect is not fixed at the pins,
because the two clocks are asynchronous. It lies after the write completes and before a
read of STATUS can return ``SYNCED`` = 1, so a cycle-accurate model can't place it
exactly. The testbench writes CTRL or DECAY,
reads STATUS until ``SYNCED`` is 1, and only then dispatches loads or sends violations
whose outcome depends on the change. To check decay at an interval other than the reset
value, it writes ``DECAY`` and then resets the core, so that the count starts from the
known edge E\ :sub:`c`.

Clocks and resets
=================

``clk_core`` (1.111 ns) and ``clk_cfg`` (10 ns) are asynchronous to each other. Each
reset pin is asserted asynchronously. In its own domain it passes through a reset
synchronizer of two asynchronously reset flops and then through one ordinary register.
That registered reset is the only reset of the domain. It drives every synchronous reset
and gates ``disp_ready`` and ``iss_valid`` (core) or ``cfg_ack`` (cfg), so assertion and
release both reach the ports at a clock edge of their own domain, together with the
logic. No port output changes between clock edges because of a reset, so a neighbour that
is not in reset never samples a port output in the middle of a change.

Take a reset pin that falls more than a setup time before edge Ea of its clock. The
registered reset is asserted at Ea. A transfer at Ea itself still completes (the port
values before Ea were ordinary), and the ports are closed from the cycle after Ea. The
logic takes its reset values at Ea+1 and at every edge while the registered reset stays
low. A pin that falls within the setup window of Ea takes effect at Ea or Ea+1. Now let
the pin rise more than a setup time before edge Ex. The registered reset is released at
Ex+2, and Ex+3 is the first edge at which the domain's logic runs normally. For
``clk_cfg`` the same edges are written Fa and Fx.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * -
     - ``rst_core_n`` alone
     - ``rst_cfg_n`` alone
   * - its own ports
     - ``disp_ready`` and ``iss_valid`` low from the cycle after Ea until the core has
       its configuration again (``iss_valid`` until an op issues)
     - ``cfg_ack`` and ``cfg_rdata`` low from the cycle after Fa, requests not
       acknowledged
   * - its state
     - scheduler empty, predictor table and unresolved-store vector cleared, store tail
       0, decay count 0, no configuration
     - registers at their reset values, ``SYNCED`` 0
   * - inputs
     - Events sampled from Ea to Ex+2 are ignored. Wakeup, store-address and flush
       events sampled at Ex+3 or later take effect. The predictor is held clear until
       the core has its configuration, so violations sampled before E\ :sub:`c` do not
       train it.
     - ``cfg_req`` is ignored
   * - first access after it
     - the core takes the current register values in its first transfer after Ex+3 (at
       E\ :sub:`c`, Ex+4 at the earliest), registers ``disp_ready`` high at E\ :sub:`c+1`
       (Ex+5 at the earliest) and accepts a group at E\ :sub:`c+2` at the earliest
     - a request sampled at Fx+3 or later (or held through the reset) is acknowledged
       at that edge and completes one edge later, against the reset values
   * - what the other domain sees
     - The register port keeps working and keeps its values. The transfer loop waits
       for the core and resumes by itself, and ``SYNCED`` does not fall.
     - The core keeps running on the values it holds and keeps its predictor table.
       Once the reset ends, the reset values are sent to it.

A write that the block takes at the ``clk_cfg`` edge at which the reset is registered is
not acknowledged and is lost. A core reset shows at ``disp_ready``, never at
``SYNCED``.

With ``scan_mode`` high the pin replaces the output of the two synchronizer flops, so
test can control the resets directly. ``scan_mode`` is low in mode ``func``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 66

   * - requests
     - outcome
   * - dispatch and a wakeup of its base tag
     - The op is ready when the wakeup is sampled at Ep-1 or later. The north band covers
       Ep-1 to Ea, the write covers Ea+1, and the resident entry every later edge.
   * - dispatch and a store-address event for its target
     - No edge when the event is sampled at Ea or Ea+1, or earlier through the vector.
       From Ea+2 on, the edge is cleared at the edge after the event.
   * - store dispatch and a resolution of its own index
     - They cannot meet, because a store resolves only after it has issued.
   * - dispatch and flush
     - Ops accepted at E0 or before that are younger than the flush sampled at E0 are
       killed. Ops accepted at E1 or later are the correct path.
   * - dispatch stall and flush
     - The sticky bit of a younger waiting op is cleared at E0, and the sender withdraws
       the op.
   * - grant and flush
     - A younger op granted at E0 or E1 is dropped at the issue flops. One registered
       for issue at E0 reaches the pins, and the pipe drops it.
   * - grant and kill of the same entry
     - The entry leaves V at that edge either way, and the issue is dropped when the op
       is younger than the flush.
   * - two ops of one group on one port
     - The lower slot is older. At most one op is granted per port per cycle.
   * - allocation and a granted entry
     - An entry granted at Ek-1 may go to the group accepted at Ek and is written at
       Ek+2, after its payload was read.
   * - training and decay on one entry
     - Training wins for that entry, and the others decay.
   * - training and a read by dispatch
     - A load accepted at E0 sees the table before a violation sampled at E0, and a load
       accepted at E1 sees it trained.
   * - decay and a read by dispatch
     - A load accepted at Ek-1 sees the counters before a decay at Ek.
   * - table clear and training, or clear and decay
     - The clear wins, and the entry ends at 0.
   * - table clear and a read by dispatch
     - A load accepted one edge before the clear edge sees the old values, and one
       accepted at the clear edge sees the cleared table. Which loads those are depends
       on the crossing, so the order is free at the pins.
   * - two store-address buses with the same index
     - The same as one.
   * - several wakeup buses with the same tag
     - The same as one.
   * - flush and resolution of the same store
     - Both clear the bit, the same as either alone.
   * - flushes on consecutive edges
     - Each applies in full at the edge after its own, and the later one sees the state
       left by the earlier.
   * - register write and read of the same register
     - Transfers on the port are serial. A read that completes after a write returns
       the written value.
   * - core reset and a register transfer
     - The register port completes normally, and the core takes the values after its
       reset.
   * - cfg reset and dispatch or issue
     - No effect on the ``clk_core`` ports.

Ports of ``miq_tile``
=====================

The tile is hardened and integrated on its own, so its ports are part of the interface.
It has one clock (``clk``, tied to ``clk_core``), and every signal pin lies on its long
edge. Budgets are counted from the mean clock arrival at the tile's own registers. The
request budgets come from the pick-loop table of the specification, and the others from the
same table as described there. There are 921 pins in all at ``ENTRIES`` = 96.

.. list-table::
   :header-rows: 1
   :widths: 20 10 6 50 14

   * - port
     - width
     - dir
     - meaning
     - budget
   * - ``clk``
     - 1
     - in
     - ``clk_core``
     -
   * - ``rst_n``
     - 1
     - in
     - registered core reset, synchronous, active low
     - in by 40%
   * - ``tile_id``
     - 3
     - in
     - tile number, tied at the top
     - constant, in by 1%
   * - ``wr_valid``
     - 4
     - in
     - row write per slot, from the north band's bundle flops
     - in by 35%
   * - ``wr_entry``
     - 4 x 7
     - in
     - global entry of the slot
     - in by 35%
   * - ``wr_payload``
     - 4 x 48
     - in
     - payload
     - in by 35%
   * - ``wr_tag``
     - 4 x 10
     - in
     - base tag
     - in by 35%
   * - ``wr_tag_ready``
     - 4
     - in
     - base ready as decided in the north band
     - in by 35%
   * - ``wr_port``
     - 4 x 2
     - in
     - port
     - in by 35%
   * - ``wr_dep_valid``
     - 4
     - in
     - the op has a dependence edge
     - in by 35%
   * - ``wr_dep_index``
     - 4 x 6
     - in
     - store-queue index of the edge
     - in by 35%
   * - ``ev_wake_valid``, ``ev_wake_tag``
     - 6, 6 x 10
     - in
     - wakeups from the center band's capture flops
     - in by 40%
   * - ``ev_sta_valid``, ``ev_sta_index``
     - 2, 2 x 6
     - in
     - store-address events, captured
     - in by 40%
   * - ``ev_flush_valid``, ``ev_flush_rob_id``
     - 1, 10
     - in
     - flush, captured
     - in by 40%
   * - ``req_out``
     - 3 x 12
     - out
     - request flops, bit ``p*ROWS + row``
     - out by 20%
   * - ``req_in``
     - 3 x 96
     - in
     - every tile's requests, bit ``p*ENTRIES + e``
     - needed by 55%
   * - ``gnt_valid``
     - 3
     - out
     - the tile grants on port p
     - out by 55%
   * - ``gnt_entry``
     - 3 x 7
     - out
     - global entry of the grant
     - out by 55%
   * - ``gnt_payload``
     - 3 x 48
     - out
     - payload of the grant
     - out by 55%
   * - ``row_valid``
     - 12
     - out
     - valid flop of each local row
     - out by 20%
   * - ``scan_en``
     - 1
     - in
     - scan enable, also the test enable of the clock gates
     - held at 0 in ``func``, in by 40% in ``shift``
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - the tile's eight chains
     - in by 40%, out by 60%

Percentages are of the mode's period (1.111 ns in ``func``, 10 ns in ``shift``). "In by 35%"
means the signal arrives at the pin by 389 ps in ``func``, "out by 20%" that it leaves the pin
by 222 ps, and "needed by 55%" that the tile needs ``req_in`` by 611 ps.

The tile has no input registers. At each edge it writes the rows named by ``wr_entry``
in its own range (``tile_id*ROWS`` to ``tile_id*ROWS + ROWS - 1``) and applies the
``ev_*`` values of the cycle before that edge to resident rows and written rows alike. A
written row's age bits are all ones except for its own entry and the entries of younger
valid slots of the same bundle. Every written entry's column is cleared in every resident
row, never in a row written at the same edge. A flush on ``ev_flush_*`` clears the valid
of every younger row and writes a younger op as not valid. A resolution on ``ev_sta_*``
clears that column in every row and in the written rows (the C2 bypass). The top builds
``req_in`` by concatenating the eight tiles' ``req_out`` (entry ``e = t*ROWS + row``),
the tile's own included, and drives the same 288 bits into every tile. ``gnt_valid``,
``gnt_entry`` and ``gnt_payload`` come combinationally from the grant flops and payload
registers and are 0 on a port where the tile has no grant, so the south band merges the
tiles with an OR. A row that the flush of an edge kills takes no grant at that edge. ``rst_n`` resets only the valid, request and grant flops.
