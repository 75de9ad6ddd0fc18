Run top-r25: sign-off of both levels again with the stronger directed bench run
===============================================================================

top-r25 is ``make signoff SIGNOFF_ARGS=--record`` at commit 3330324, which adds two cases to the
bench's ``directed`` run (``tb/miq_tb_directed.svh``). Only the bench changed, so every layout step
was kept by its key and sign-off ran again on both levels over the databases of tile-r13 and
top-r24. The run started at 22:59 and ended at 23:56.

Cause and fix
-------------

The top's mutant check had four survivors in top-r23 and top-r24 (27 of 30 caught over all
modules, 19 of 20 in control logic). Two of them could be reached by a better test:

- An age bit of entry 84 (``u_tile7``, row 0) for entry 77, inverted. Entry 84 is used only with
  85 or more entries held, and the one full-queue case gave 77 and 84 different ports, so they
  never competed. ``case_refill_order`` fills all 96 entries, issues the odd ones, refills them with
  port-0 loads (checking that they land in the odd entries, as allocation's four-lowest-free rule
  says), and wakes all 96 on one port, oldest first. It runs twice, the second time one cycle
  later, since the mutant's bit is wrong on alternate cycles only.
- A term of ``u_alloc``'s count of open entries stuck at 0, which shows as ``disp_ready`` falling
  too early when entries 64 to 95 are all held and 11 or more lower entries are free.
  ``case_ready_count`` fills the queue, issues the oldest 24 entries and refills them in groups of
  four and three, so that ``disp_ready`` is judged at each free count down to its fall.

Both cases only add stimulus: the scoreboard's existing comparisons of issue and ``disp_ready``
against the model fail on the mutants. The mutant runs read:

.. code-block:: text

   BENCH FAIL test directed edge 1309: port 0 issues valid 0 ..., expected valid 1 entry 84 op 780
   BENCH FAIL test directed edge 1618: disp_ready is 0, expected 1 (79 entries held)

The other two survivors are not visible at the pins. ``u_cfg_core.take`` inverted makes the core
capture the transfer fields at every edge but the take edge, and those fields are stable across
both. The clock into the clock gate of ``u_tile0``'s row 11, inverted, loads that row's payload, tag
and port registers at the falling edge of the cycle that writes the row, with the values that they
take at the next rising edge. During that cycle the row's next-state logic chooses the written data
over the stored registers, and the row's request and grant flops are clear (allocation hands out
only entries that are not valid), so no flop reads the early value, and every output comes from a
flop. The bench's ``directed`` run grew from 1,598 to 2,139 cycles, and all twelve runs take 5.2 s
of simulation together.

Result
------

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): rtl/miq_clock_gate.sv:9: u_tile0.g_row[0].u_row.u_clock_gate.clk inverted at pin CLK of u_tile0.g_row[11].u_row.u_clock_gate.u_icg
           note: survivor 93 (control): rtl/miq_cfg_core.sv:50: u_cfg_core.take inverted as the condition of 'if (take) begin', in the logic of u_cfg_core.taken_pred_en
   SIGNOFF PASS miq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS miq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top's mutants
     - top-r24
     - top-r25
     - bar
   * - caught over all modules
     - 27 of 30
     - 29 of 30
     - 26
   * - caught in control logic
     - 19 of 20
     - 19 of 20
     - 14

The layouts, and with them every timing, power and layout figure, are those of top-r24 and
tile-r13; ``runs/signoff.csv`` did not change. The own checks gave the same figures: flat timing
fails as before (func SS setup -13.5 ps, TNS -31.9 ps, tile clock slew 133.9 ps), and the others
pass.

Release runs
------------

``signoff run --release`` on both levels, each in its own output folder, at the same commit and
on the same databases:

.. code-block:: text

   SIGNOFF PASS miq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS miq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
